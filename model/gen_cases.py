#!/usr/bin/env python3
"""Writes tests/cases/mlp_vectors.hex from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sardine_model as model

SEED = 20480
LIMIT = 8191
MOST_NEGATIVE = -8192


def clip(value):
    return max(MOST_NEGATIVE, min(LIMIT, value))


def hand_cases():
    yield (0, 0, 0), (0, 0, 0), 0
    yield (-100, 0, 500), (100, 0, 500), 0
    yield (-100, 0, 500), (100, 0, 500), 10
    yield (-10, 0, 0), (10, 0, 0), 500
    yield (-10, 0, 0), (10, 0, 0), -500
    yield (127, -128, 1023), (127, -128, 1023), 0
    yield (128, 0, 0), (128, 0, 0), 0
    yield (0, 0, -1), (0, 0, -1), 0


def same_crystal(rng):
    # L = 0 reads as 1, so the point is the crystal itself for any TOF
    for _ in range(60):
        a = (rng.randint(-140, 140), rng.randint(-140, 140), rng.randint(-20, 1040))
        yield a, a, rng.choice((0, 1, -1, 511, -512, rng.randint(-512, 511)))
    for a in ((MOST_NEGATIVE,) * 3, (LIMIT,) * 3, (-1, -1, -1)):
        yield a, a, 511


def edge_points():
    # Midpoint events (TOF 0) on both sides of each field-of-view and tile edge
    xy_edges = (-129, -128, -127, -125, -65, -64, -1, 0, 63, 64, 124, 125, 126, 127, 128, 129)
    z_edges = (-2, -1, 0, 1, 3, 4, 255, 256, 511, 512, 767, 768, 1020, 1023, 1024, 1027)
    spans = ((150, 0, 0), (0, 150, 0), (90, 90, 0), (60, 60, 120))
    index = 0
    for x in xy_edges:
        for y in (-128, 0, 127):
            for z in (0, 517, 1023):
                half = spans[index % len(spans)]
                index += 1
                yield (x - half[0], y - half[1], z - half[2]), (x + half[0], y + half[1], z + half[2]), 0
    for y in xy_edges:
        for x in (-128, 5, 127):
            yield (x, y - 200, 300), (x, y + 200, 300), 0
    for z in z_edges:
        for x, y in ((-128, -128), (0, 0), (127, 127), (-60, 70)):
            yield (x - 300, y + 10, z), (x + 300, y - 10, z), 0


def clamp_cases(rng):
    # Short and long LORs with TOF at and around the clamp limits
    for length in (1, 2, 3, 5, 8, 16, 31, 63, 64, 100, 255, 1000, 4095, 8191):
        for tof in (511, -512, 510, -511):
            a = (-length // 2, rng.randint(-50, 50), 400)
            b = (a[0] + length, a[1], 400)
            yield a, b, tof
    # TOF just inside and just outside the clamp for a 400 mm LOR at scale 16
    for tof in range(96, 106):
        for sign in (1, -1):
            yield (-200, 7, 600), (200, 7, 600), sign * tof


def scanner_events(rng, count):
    # Crystals on a 410 mm ring around the axis, axial span a little past the image
    radius = 410
    for _ in range(count):
        theta = rng.uniform(0, 2 * math.pi)
        spread = rng.uniform(-1.2, 1.2)
        a = (round(radius * math.cos(theta)), round(radius * math.sin(theta)), rng.randint(-60, 1080))
        phi = theta + math.pi + spread
        b = (round(radius * math.cos(phi)), round(radius * math.sin(phi)), clip(a[2] + rng.randint(-400, 400)))
        tof = max(-512, min(511, int(rng.gauss(0, 40))))
        yield a, b, tof


def wide_events(rng, count):
    # Full 14-bit range, mostly outside the view, with the extreme corners
    for corner_a, corner_b in (((MOST_NEGATIVE,) * 3, (LIMIT,) * 3), ((LIMIT,) * 3, (MOST_NEGATIVE,) * 3),
                               ((MOST_NEGATIVE, LIMIT, 0), (LIMIT, MOST_NEGATIVE, 1023))):
        for tof in (-512, 0, 511):
            yield corner_a, corner_b, tof
    for _ in range(count):
        a = tuple(rng.randint(MOST_NEGATIVE, LIMIT) for _ in range(3))
        b = tuple(rng.randint(MOST_NEGATIVE, LIMIT) for _ in range(3))
        yield a, b, rng.randint(-512, 511)


def through_view(rng, count):
    # LORs whose midpoint is inside the view, with any TOF
    for _ in range(count):
        middle = (rng.randint(-128, 127), rng.randint(-128, 127), rng.randint(0, 1023))
        half = (rng.randint(-600, 600), rng.randint(-600, 600), rng.randint(-300, 300))
        a = tuple(clip(middle[i] - half[i]) for i in range(3))
        b = tuple(clip(middle[i] + half[i]) for i in range(3))
        yield a, b, rng.randint(-512, 511)


def generate():
    rng = random.Random(SEED)
    groups = [
        hand_cases(),
        same_crystal(rng),
        edge_points(),
        clamp_cases(rng),
        scanner_events(rng, 940),
        through_view(rng, 500),
        wide_events(rng, 150),
    ]
    for group in groups:
        yield from group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "mlp_vectors.hex")
    parser.add_argument("--out", default=os.path.normpath(default))
    parser.add_argument("--buckets", type=int, default=64, help="BUCKETS of bin_partition")
    args = parser.parse_args()

    regs = model.Registers()
    lines = []
    coverage = {"in view": 0, "outside": 0, "L = 0": 0, "clamp high": 0, "clamp low": 0,
                "negative crystal": 0, "owner 0": 0, "owner 1": 0, "owner 2": 0, "owner 3": 0}
    for a, b, tof in generate():
        word = model.make_event(a, b, tof)
        assert model.split_event(word) == (a, b, tof)
        record, owner = model.event_record(word, 0, regs, args.buckets)
        lines.append("%024x %08x %x" % (word, record, owner))

        raw, _ = model.mlp_fraction(a, b, tof, regs.tof_scale)
        coverage["in view" if record else "outside"] += 1
        coverage["L = 0"] += a == b
        coverage["clamp high"] += raw > 2047
        coverage["clamp low"] += raw < -2048
        coverage["negative crystal"] += min(a + b) < 0
        if record:
            coverage["owner %d" % owner] += 1

    with open(args.out, "w") as out:
        out.write("// generated by model/gen_cases.py (sardine_model.py); EVENT96 RECORD32 DEST, "
                  "reset registers, BUCKETS %d, source link 0, %d events\n" % (args.buckets, len(lines)))
        out.write("\n".join(lines) + "\n")

    print("%d events written to %s" % (len(lines), args.out))
    for key, value in coverage.items():
        print("  %-18s %d" % (key, value))
    missing = [key for key, value in coverage.items() if value == 0]
    if missing:
        print("coverage missing: %s" % ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
