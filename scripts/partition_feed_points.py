#!/usr/bin/env python3
"""Writes the [power] feed points of signoff/bin_partition.common.toml.

The partition is fed where the top's TopMetal2 strap pairs cross its own
TopMetal1 straps. The phases are those that u_part0 sees in the top's grid
(flow/config/sardine_bin.tcl and flow/config/pdn.tcl); the block below the
marker line in the configuration is replaced.
"""
import sys

PARTITION = (1375.20, 1387.26)   # die of bin_partition, um
TOPMETAL1_PITCH = 75.6           # partition straps, one pair per pitch
TOPMETAL1_FIRST = {"VSS": 23.68, "VDD": 61.48}
TOPMETAL2_PITCH = 151.2          # top straps over the partitions
TOPMETAL2_FIRST = {"VDD": 102.04, "VSS": 130.04}
MARKER = "# Supply feed points"


def points(net):
    xs, ys = [], []
    x = TOPMETAL1_FIRST[net]
    while x < PARTITION[0]:
        xs.append(round(x, 2))
        x += TOPMETAL1_PITCH
    y = TOPMETAL2_FIRST[net]
    while y < PARTITION[1]:
        ys.append(round(y, 2))
        y += TOPMETAL2_PITCH
    return [(x, y) for y in ys for x in xs]


def table():
    lines = [
        MARKER + " for the drop, where the top's TopMetal2 strap pairs",
        "# (8 um wide, 151.2 um apart, VSS 28 um above VDD) cross the partition's",
        "# TopMetal1 straps, at the phase that u_part0 sees. Power comes from the",
        "# bench's workload run. Written by scripts/partition_feed_points.py.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        cells = [f'["TopMetal1", {x:.2f}, {y:.2f}]' for x, y in points(net)]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(cells), 4):
            lines.append("    " + ", ".join(cells[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "signoff/bin_partition.common.toml"
    text = open(path).read()
    start = text.find(MARKER)
    if start < 0:
        sys.exit(f"{path}: no line starting '{MARKER}'")
    open(path, "w").write(text[:start] + table())


if __name__ == "__main__":
    main()
