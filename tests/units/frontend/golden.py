#!/usr/bin/env python3
"""Golden MLP and voxel arithmetic, writes test vectors for the unit benches.

Usage: golden.py OUTDIR [SEED]
Writes mlp_vectors.hex, voxel_vectors_128.hex and voxel_vectors_64.hex.
"""

import random
import sys

RECIP = [(2**21 + (64 + m) // 2) // (64 + m) for m in range(64)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


STATS = {"zero_length": 0, "clamped": 0, "negative": 0}


def mlp(a, b, tof, scale):
    d = [b[i] - a[i] for i in range(3)]
    s = [a[i] + b[i] for i in range(3)]
    u = [abs(x) for x in d]
    hi = max(u)
    length = hi + ((sum(u) - hi) >> 2)
    if length == 0:
        STATS["zero_length"] += 1
        length = 1
    e = length.bit_length() - 1
    m = ((length << 6) >> e) & 63
    t = tof * scale
    f = (t * RECIP[m]) >> (7 + e)
    if f < -2048 or f > 2047:
        STATS["clamped"] += 1
    f = max(-2048, min(2047, f))
    point = [(s[i] + ((d[i] * f) >> 11)) >> 1 for i in range(3)]
    if min(point) < 0:
        STATS["negative"] += 1
    return point


def voxel(p, origin, shift, buckets):
    shift_xy = min(shift & 15, 7)
    shift_z = min(shift >> 4, 7)
    ix = (p[0] - origin[0]) >> shift_xy
    iy = (p[1] - origin[1]) >> shift_xy
    iz = (p[2] - origin[2]) >> shift_z
    if not (0 <= ix < 64 and 0 <= iy < 64 and 0 <= iz < 2 * buckets):
        return None
    quarter = buckets // 2
    owner = iz // quarter
    izq = iz % quarter
    tile = (izq >> 3) * 16 + (iy >> 4) * 4 + (ix >> 4)
    vox = (izq & 7) * 256 + (iy & 15) * 16 + (ix & 15)
    return owner, tile, vox


def mlp_cases(rng):
    edge = [-8192, -8191, -1, 0, 1, 8190, 8191]
    cases = []
    # Crystals at one point (L = 0)
    for _ in range(40):
        a = [rng.randint(-8192, 8191) for _ in range(3)]
        cases.append((a, list(a), rng.randint(-512, 511), rng.randint(0, 255)))
    # Extreme coordinates, TOF and scale
    for _ in range(400):
        a = [rng.choice(edge) for _ in range(3)]
        b = [rng.choice(edge) for _ in range(3)]
        cases.append((a, b, rng.choice([-512, -511, -1, 0, 1, 511]), rng.choice([0, 1, 16, 255])))
    # Short LORs with large TOF, so the fraction clamps
    for _ in range(400):
        a = [rng.randint(-8192, 8191) for _ in range(3)]
        b = [min(8191, max(-8192, x + rng.randint(-4, 4))) for x in a]
        cases.append((a, b, rng.randint(-512, 511), rng.randint(100, 255)))
    # Scanner-like geometry
    for _ in range(3000):
        a = [rng.randint(-400, 400), rng.randint(-400, 400), rng.randint(-1000, 1000)]
        b = [rng.randint(-400, 400), rng.randint(-400, 400), rng.randint(-1000, 1000)]
        cases.append((a, b, rng.randint(-100, 100), rng.choice([16, rng.randint(0, 255)])))
    # Anything
    for _ in range(3000):
        a = [rng.randint(-8192, 8191) for _ in range(3)]
        b = [rng.randint(-8192, 8191) for _ in range(3)]
        cases.append((a, b, rng.randint(-512, 511), rng.randint(0, 255)))
    return cases


def write_mlp(path, rng):
    count = 0
    with open(path, "w") as out:
        for a, b, tof, scale in mlp_cases(rng):
            p = mlp(a, b, tof, scale)
            fields = a + b
            word = 0
            for value in fields:
                word = (word << 14) | (value & 0x3FFF)
            word = (word << 10) | (tof & 0x3FF)
            expect = ((p[0] & 0xFFFF) << 32) | ((p[1] & 0xFFFF) << 16) | (p[2] & 0xFFFF)
            line = (word << 64) | (scale << 56) | expect
            out.write("%040x\n" % line)
            count += 1
    return count


def write_voxel(path, rng, buckets):
    lines = []
    configs = [((-128, -128, 0), 0x22)]
    for _ in range(15):
        origin = tuple(rng.randint(-8192, 8191) for _ in range(3))
        configs.append((origin, rng.randint(0, 255)))
    configs.append(((0, 0, 0), 0x00))
    configs.append(((-8192, 8191, -8192), 0xFF))
    inside = 0
    for origin, shift in configs:
        shift_xy = min(shift & 15, 7)
        shift_z = min(shift >> 4, 7)
        for _ in range(400):
            # Points near every face of the field of view
            ix = rng.choice([-1, 0, 1, 15, 16, 31, 32, 47, 48, 62, 63, 64, rng.randint(-100, 200)])
            iy = rng.choice([-1, 0, 1, 15, 16, 62, 63, 64, rng.randint(-100, 200)])
            iz = rng.choice([-1, 0, 7, 8, buckets // 2 - 1, buckets // 2, buckets - 1,
                             buckets, 2 * buckets - 1, 2 * buckets, rng.randint(-50, 300)])
            p = [origin[0] + (ix << shift_xy) + rng.randint(0, (1 << shift_xy) - 1),
                 origin[1] + (iy << shift_xy) + rng.randint(0, (1 << shift_xy) - 1),
                 origin[2] + (iz << shift_z) + rng.randint(0, (1 << shift_z) - 1)]
            if rng.random() < 0.1:
                p = [rng.randint(-32768, 32767) for _ in range(3)]
            p = [max(-32768, min(32767, x)) for x in p]
            result = voxel(p, origin, shift, buckets)
            if result is None:
                flag, owner, record = 0, 0, 0
            else:
                owner, tile, vox = result
                flag = 1
                record = (1 << 31) | (tile << 24) | (vox << 13)
                inside += 1
            line = 0
            for value in p:
                line = (line << 16) | (value & 0xFFFF)
            for value in origin:
                line = (line << 16) | (value & 0x3FFF)
            line = (line << 8) | shift
            line = (line << 4) | flag
            line = (line << 4) | owner
            line = (line << 32) | record
            lines.append("%036x\n" % line)
    with open(path, "w") as out:
        out.writelines(lines)
    return len(lines), inside


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    count = write_mlp(outdir + "/mlp_vectors.hex", rng)
    print("mlp: %d vectors, %d with L = 0, %d clamped, %d with a negative coordinate"
          % (count, STATS["zero_length"], STATS["clamped"], STATS["negative"]))
    for buckets in (128, 64):
        total, inside = write_voxel("%s/voxel_vectors_%d.hex" % (outdir, buckets), rng, buckets)
        print("voxel %d buckets: %d vectors, %d inside" % (buckets, total, inside))


if __name__ == "__main__":
    main()
