#!/usr/bin/env python3
"""Hand-off manifest, and a rebuilt hand-off compared with a committed one."""

import argparse
import hashlib
import os
import re
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

MANIFEST = "MANIFEST.tsv"
COLUMNS = ["path", "bytes", "sha256", "compare", "content_sha256", "run", "commit"]

# Files whose bytes change on every rebuild, and what is masked before
# their content is hashed. Every other file must come back byte for byte.
MASKS = {
    ".spef": "spef-date",
    ".gds": "gds-dates",
}
HEADER = """\
# Sardine-BIN hand-off
# run {run}
# commit {commit}
#
# A rebuild from the same databases gives the same bytes, except in these
# files, which are compared by content_sha256 instead of sha256:
#   *.spef  compare spef-date: the header line that starts with '*DATE ' is
#           replaced by '*DATE' before hashing. It holds the extraction time.
#   *.gds   compare gds-dates: the twelve 2-byte date words of every BGNLIB
#           and BGNSTR record (modification and access time) are zeroed
#           before hashing. The streamer writes its run time there.
# Every other file is compared by sha256 (compare exact). DEF, netlists,
# LEF, SDC (written without a time stamp), Liberty (write_timing_model
# writes no date) and the text files carry no time stamp.
# Check a rebuilt hand-off with: python3 scripts/handoff_compare.py compare MANIFEST.tsv DIR
"""


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def mask_spef(data):
    lines = data.split(b"\n")
    for index, line in enumerate(lines[:20]):
        if line.startswith(b"*DATE "):
            lines[index] = b"*DATE"
            return b"\n".join(lines)
    raise ValueError("no *DATE line in the SPEF header")


def mask_gds(data):
    out = bytearray(data)
    at = 0
    seen = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"broken GDS record at byte {at}")
        record = kind >> 8
        if record in (0x01, 0x05):
            if length != 28:
                raise ValueError(f"BGNLIB or BGNSTR of {length} bytes at byte {at}")
            out[at + 4:at + 28] = bytes(24)
            seen += 1
        at += length
        if record == 0x04:
            break
    if not seen:
        raise ValueError("no BGNLIB record in the GDS")
    return bytes(out)


def gds_cells(path):
    """Each structure's distinct elements, sorted, since a merge may reorder or repeat them."""
    data = Path(path).read_bytes()
    cells = {}
    at = 0
    name = None
    elements = []
    element_start = None
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            raise ValueError(f"broken GDS record at byte {at} of {path}")
        record = kind >> 8
        if record == 0x06:
            name = data[at + 4:at + length].rstrip(b"\0").decode()
            elements = []
        elif record in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D):
            element_start = at
        elif record == 0x11:
            elements.append(data[element_start:at + length])
        elif record == 0x07:
            cells[name] = sorted(set(elements))
        elif record == 0x04:
            break
        at += length
    return cells


def contains(big, smalls, names=None):
    """Every structure of each small GDS, or those named, is in the big one with the same elements."""
    cells = gds_cells(big)
    failures = 0
    for small in smalls:
        own = gds_cells(small)
        if names:
            if not set(names) & own.keys():
                print(f"FAIL {small} holds none of {', '.join(names)}")
                failures += 1
                continue
            own = {name: elements for name, elements in own.items() if name in names}
        missing = sorted(name for name in own if name not in cells)
        changed = sorted(name for name in own if name in cells and cells[name] != own[name])
        for name in missing:
            print(f"FAIL {big} lacks {name} of {small}")
        for name in changed:
            print(f"FAIL {name} in {big} differs from {small}")
        failures += len(missing) + len(changed)
        print(f"handoff_compare: {len(own) - len(missing) - len(changed)} of {len(own)} cells of {small} as they are in {big}")
    return 1 if failures else 0


def compare_kind(path):
    return MASKS.get(Path(path).suffix, "exact")


def content_hash(path, kind):
    data = Path(path).read_bytes()
    if kind == "spef-date":
        data = mask_spef(data)
    elif kind == "gds-dates":
        data = mask_gds(data)
    elif kind != "exact":
        raise ValueError(f"unknown compare kind {kind}")
    return sha256(data)


def files_of(folder):
    folder = Path(folder)
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = Path(root, name)
            relative = path.relative_to(folder).as_posix()
            if relative != MANIFEST:
                found.append(relative)
    return sorted(found)


def write_manifest(folder, run, commit):
    folder = Path(folder)
    rows = []
    for relative in files_of(folder):
        path = folder / relative
        kind = compare_kind(relative)
        data = path.read_bytes()
        rows.append([relative, str(len(data)), sha256(data), kind, content_hash(path, kind), run, commit])
    if not rows:
        raise SystemExit(f"handoff_compare: {folder} holds no file")
    with open(folder / MANIFEST, "w") as file:
        file.write(HEADER.format(run=run, commit=commit))
        file.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"handoff_compare: {len(rows)} files in {folder / MANIFEST}")


def read_manifest(path):
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise SystemExit(f"handoff_compare: {path}:{number}: columns {fields}, expected {COLUMNS}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"handoff_compare: {path}:{number}: unread line: {line[:80]}")
        rows[fields[0]] = dict(zip(COLUMNS, fields))
    if not rows:
        raise SystemExit(f"handoff_compare: {path} lists no file")
    return rows


def compare(manifest, folder):
    rows = read_manifest(manifest)
    folder = Path(folder)
    present = set(files_of(folder))
    failures = []
    agreed = 0
    for relative, row in sorted(rows.items()):
        path = folder / relative
        if relative not in present:
            failures.append(f"missing  {relative}")
            continue
        kind = row["compare"]
        if kind == "exact":
            same = sha256(path.read_bytes()) == row["sha256"]
        else:
            try:
                same = content_hash(path, kind) == row["content_sha256"]
            except ValueError as error:
                failures.append(f"unread   {relative}: {error}")
                continue
        print(f"{'same' if same else 'DIFFERS':8} {kind:10} {relative}")
        if same:
            agreed += 1
        else:
            failures.append(f"differs  {relative} ({kind})")
    for relative in sorted(present - rows.keys()):
        failures.append(f"extra    {relative}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"handoff_compare: {agreed} of {len(rows)} files agree, "
          f"{len(failures)} failures: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# Self-test on generated files

def gds_bytes(stamp, shape_x):
    def record(kind, payload=b""):
        return struct.pack(">HH", 4 + len(payload), kind) + payload
    date = struct.pack(">12h", *(stamp * 2))
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, date),
        record(0x0206, b"LIB\0"),
        record(0x0305, struct.pack(">dd", 0.001, 1e-9)),
        record(0x0502, date),
        record(0x0606, b"TOP\0"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 8)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, struct.pack(">10i", 0, 0, shape_x, 0, shape_x, 10, 0, 10, 0, 0)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def spef_bytes(date, capacitance):
    return (f'*SPEF "ieee 1481-1999"\n*DESIGN "top"\n*DATE "{date}"\n*C_UNIT 1 PF\n\n'
            f"*D_NET n1 {capacitance}\n*CONN\n*END\n").encode()


def build_case(folder, date, stamp, net="n1", capacitance="0.25", shape_x=100):
    folder = Path(folder)
    (folder / "top").mkdir(parents=True, exist_ok=True)
    (folder / "top/top.v").write_text(f"module top (a);\n  input a;\n  wire {net};\nendmodule\n")
    (folder / "top/top_typ.spef").write_bytes(spef_bytes(date, capacitance))
    (folder / "top/top.gds").write_bytes(gds_bytes(stamp, shape_x))


def selftest():
    script = Path(__file__).resolve()
    cases = [
        ("same databases, new time stamps", {}, 0),
        ("a netlist line changed", {"net": "n2"}, 1),
        ("a SPEF value changed", {"capacitance": "0.26"}, 1),
        ("a GDS shape moved", {"shape_x": 101}, 1),
        ("a file missing", {"drop": "top/top.v"}, 1),
        ("a file added", {"add": "top/extra.txt"}, 1),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as temp:
        committed = Path(temp, "committed")
        build_case(committed, "10:00:00 Monday January 5, 2026", (2026, 1, 5, 10, 0, 0))
        write_manifest(committed, "selftest", "0" * 40)
        for index, (title, change, expected) in enumerate(cases):
            rebuilt = Path(temp, f"rebuilt{index}")
            options = {key: value for key, value in change.items() if key not in ("drop", "add")}
            build_case(rebuilt, "16:30:00 Friday February 13, 2026", (2026, 2, 13, 16, 30, 0), **options)
            if "drop" in change:
                (rebuilt / change["drop"]).unlink()
            if "add" in change:
                (rebuilt / change["add"]).write_text("extra\n")
            result = subprocess.run([sys.executable, str(script), "compare", str(committed / MANIFEST), str(rebuilt)],
                                    capture_output=True, text=True)
            print(f"--- {title}: compare exits {result.returncode}, expected {expected}")
            print(result.stdout.rstrip())
            if result.returncode != expected:
                failures += 1
                print(f"selftest: WRONG, {title}")
    print(f"handoff_compare selftest: {len(cases) - failures} of {len(cases)} cases as expected: "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="hand-off manifest and comparison")
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("manifest")
    making.add_argument("folder")
    making.add_argument("--run", required=True)
    making.add_argument("--commit", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("manifest")
    comparing.add_argument("folder")
    containing = commands.add_parser("contains")
    containing.add_argument("big")
    containing.add_argument("smalls", nargs="+")
    containing.add_argument("--cells", nargs="+", help="only these structures")
    commands.add_parser("selftest")
    args = parser.parse_args()
    if args.command == "manifest":
        write_manifest(args.folder, args.run, args.commit)
        return 0
    if args.command == "compare":
        return compare(args.manifest, args.folder)
    if args.command == "contains":
        return contains(args.big, args.smalls, args.cells)
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
