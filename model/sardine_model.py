#!/usr/bin/env python3
"""Sardine-BIN reference model: MLP and voxel arithmetic, records, per-tile
histograms, the DDR image with its trailers, and the memory-port rate budget."""

import argparse
import sys

# Event word fields
KIND_IDLE = 0
KIND_COINCIDENCE = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

OP_WRITE = 0x01
OP_START = 0x02
OP_DRAIN = 0x03

TRAILER_BASE = 0x180000
TOP_TRAILER = 0x180010
TRAILER_MAGIC = 0x5342494E

TILE_VOXELS = 2048
TILE_BEATS = 256
COUNT_MAX = 65535
RING_LINES = 2048
REQUEST_BEATS = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def recip(m):
    return (2 ** 21 + (64 + m) // 2) // (64 + m)


RECIP = [recip(m) for m in range(64)]


# Register file

class Registers:
    GEOMETRY = (0x01, 0x02, 0x03, 0x04, 0x05)

    def __init__(self):
        self.tof_scale = 16
        self.x_origin = -128
        self.y_origin = -128
        self.z_origin = 0
        self.voxel_shift = 0x22
        self.replay_threshold = 4096
        self.replay_control = 1

    @property
    def shift_xy(self):
        return min(self.voxel_shift & 15, 7)

    @property
    def shift_z(self):
        return min(self.voxel_shift >> 4, 7)

    @property
    def threshold(self):
        # Values below 4 read as 4 (the contract states it for 0 only).
        return min(max(self.replay_threshold, 4), 8188)

    def write(self, address, data):
        if address == 0x01:
            self.tof_scale = data & 0xFF
        elif address == 0x02:
            self.x_origin = signed(data, 14)
        elif address == 0x03:
            self.y_origin = signed(data, 14)
        elif address == 0x04:
            self.z_origin = signed(data, 14)
        elif address == 0x05:
            self.voxel_shift = data & 0xFF
        elif address == 0x06:
            self.replay_threshold = data & 0x1FFF
        elif address == 0x07:
            self.replay_control = data & 1
        else:
            return False
        return True


# Event words

def make_event(a, b, tof, kind=KIND_COINCIDENCE):
    word = kind << 94
    for position, value in zip((80, 66, 52, 38, 24, 10), tuple(a) + tuple(b)):
        word |= (value & 0x3FFF) << position
    return word | (tof & 0x3FF)


def make_config(opcode, address=0, data=0):
    return (KIND_CONFIG << 94) | (opcode << 80) | (address << 72) | ((data & 0xFFFFFFFF) << 40)


def split_event(word):
    a = tuple(signed(field(word, high, high - 13), 14) for high in (93, 79, 65))
    b = tuple(signed(field(word, high, high - 13), 14) for high in (51, 37, 23))
    return a, b, signed(word, 10)


# MLP and voxel arithmetic

def mlp_fraction(a, b, tof, tof_scale):
    """Q12 position along the LOR before and after the clamp."""
    u, v, w = (abs(b[i] - a[i]) for i in range(3))
    hi = max(u, v, w)
    length = hi + ((u + v + w - hi) >> 2)
    if length == 0:
        length = 1

    e = length.bit_length() - 1
    m = ((length << 6) >> e) & 63
    t = tof * tof_scale
    s = (t * RECIP[m]) >> (7 + e)
    return s, max(-2048, min(2047, s))


def mlp_point(a, b, tof, tof_scale):
    _, s = mlp_fraction(a, b, tof, tof_scale)
    return tuple((a[i] + b[i] + (((b[i] - a[i]) * s) >> 11)) >> 1 for i in range(3))


def voxelize(point, regs, buckets=128):
    """Return (owner, tile, voxel) or None outside the field of view."""
    px, py, pz = point
    ix = (px - regs.x_origin) >> regs.shift_xy
    iy = (py - regs.y_origin) >> regs.shift_xy
    iz = (pz - regs.z_origin) >> regs.shift_z
    if not (0 <= ix < 64 and 0 <= iy < 64 and 0 <= iz < 2 * buckets):
        return None

    quarter = buckets // 2
    owner = iz // quarter
    izq = iz % quarter
    tile = (izq >> 3) * 16 + (iy >> 4) * 4 + (ix >> 4)
    voxel = (izq & 7) * 256 + (iy & 15) * 16 + (ix & 15)
    return owner, tile, voxel


def make_record(tile, voxel, link, valid=1):
    return (valid << 31) | ((tile & 0x7F) << 24) | ((voxel & 0x7FF) << 13) | ((link & 3) << 11)


def split_record(record):
    return field(record, 31, 31), field(record, 30, 24), field(record, 23, 13), field(record, 12, 11)


def event_record(word, link, regs, buckets=128):
    """Record and destination for a coincidence word; (0, 0) outside the field of view."""
    a, b, tof = split_event(word)
    target = voxelize(mlp_point(a, b, tof, regs.tof_scale), regs, buckets)
    if target is None:
        return 0, 0
    owner, tile, voxel = target
    return make_record(tile, voxel, link), owner


# Block model

def beat_words(words):
    value = 0
    for i, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * i)
    return value


def image_address(part, tile, beat):
    # Image region is {4'h1, 3'b000, part, tile, beat}: 23 bits of index under a 4-bit tag.
    return (1 << 20) | (part << 15) | (tile << 8) | beat


class Partition:
    def __init__(self, index):
        self.index = index
        self.frame_number = 0
        self.detector_resets = 0
        # Link 0 coincidences dropped while the frame is closed. A start moves
        # the count into the trailer word, so a trailer reports the drops
        # ahead of its own start.
        self.closed_drops = 0
        self.dropped_closed = 0
        self.clear_frame()

    def clear_frame(self):
        self.counts = {}
        self.tiles_used = set()
        self.taken = 0
        self.outside_fov = 0
        self.dropped_config = 0
        self.binned = 0
        self.saturated = 0

    def add(self, tile, voxel):
        self.tiles_used.add(tile)
        counts = self.counts.setdefault(tile, [0] * TILE_VOXELS)
        self.binned += 1
        if counts[voxel] == COUNT_MAX:
            self.saturated += 1
        else:
            counts[voxel] += 1

    def trailer(self):
        used = sum(1 << tile for tile in self.tiles_used)
        return [
            [(used >> (32 * i)) & 0xFFFFFFFF for i in range(4)],
            [self.taken, self.outside_fov, self.dropped_closed, self.dropped_config],
            [self.binned, self.saturated, 0, 0],
            [0, self.frame_number, self.detector_resets, 0],
        ]


# Trailer words that depend on timing: buckets replayed, tile swaps, ring-full cycles.
TRAILER_FREE = {(2, 2), (2, 3), (3, 0)}

CLOSED, OPEN, STARTING, DRAINING = 0, 1, 2, 3


class Binner:
    """Feed every accepted link word with word(link, data) in acceptance order.
    Words on links 1 to 3 after a drain packet and before link 0's next word are
    still in the frame (their ready falls a few cycles later)."""

    def __init__(self, buckets=128):
        self.buckets = buckets
        self.ddr = {}
        self.mask = {}
        self.core_reset()

    def core_reset(self):
        self.regs = Registers()
        self.parts = [Partition(k) for k in range(4)]
        self.state = CLOSED
        self.frame_number = 0
        self.executed = 0
        self.ignored = 0
        self.frames = 0

    def detector_reset(self):
        for part in self.parts:
            part.detector_resets += 1

    def word(self, link, data):
        if link == 0 and self.state == DRAINING:
            self.finish_drain()
        kind = data >> 94
        part = self.parts[link]
        if kind == KIND_IDLE:
            return
        if link != 0 and self.state not in (OPEN, DRAINING):
            raise ValueError("link %d word accepted while the frame is closed" % link)
        if kind == KIND_RESERVED or (kind == KIND_CONFIG and link != 0):
            part.dropped_config += 1
            return
        if kind == KIND_CONFIG:
            self.config(data)
            return
        if self.state == CLOSED:
            part.closed_drops += 1
            return

        part.taken += 1
        record, owner = event_record(data, link, self.regs, self.buckets)
        if record == 0:
            part.outside_fov += 1
            return
        _, tile, voxel, _ = split_record(record)
        self.parts[owner].add(tile, voxel)

    def config(self, data):
        opcode = field(data, 87, 80)
        if opcode == OP_WRITE:
            address = field(data, 79, 72)
            value = field(data, 71, 40)
            if address in Registers.GEOMETRY and self.state != CLOSED:
                self.ignored += 1
            elif self.regs.write(address, value):
                self.executed += 1
            else:
                self.ignored += 1
        elif opcode == OP_START and self.state == CLOSED:
            self.frame_number += 1
            self.executed = 0
            self.ignored = 0
            for part in self.parts:
                part.frame_number = self.frame_number
                part.detector_resets = 0
                part.clear_frame()
                part.dropped_closed = part.closed_drops
                part.closed_drops = 0
            self.executed += 1
            self.state = OPEN
        elif opcode == OP_DRAIN and self.state == OPEN:
            self.executed += 1
            self.state = DRAINING
        else:
            self.ignored += 1

    def finish_drain(self):
        if self.state != DRAINING:
            return
        full = (1 << 128) - 1
        for part in self.parts:
            for tile in part.tiles_used:
                counts = part.counts[tile]
                for beat in range(TILE_BEATS):
                    lanes = 0
                    for lane in range(8):
                        lanes |= counts[beat * 8 + lane] << (16 * lane)
                    address = image_address(part.index, tile, beat)
                    self.ddr[address] = lanes
                    self.mask[address] = full
            for beat, words in enumerate(part.trailer()):
                address = TRAILER_BASE + 4 * part.index + beat
                self.ddr[address] = beat_words(words)
                self.mask[address] = beat_words(
                    [0 if (beat, i) in TRAILER_FREE else 0xFFFFFFFF for i in range(4)])
        words = [self.frame_number, self.executed, self.ignored, TRAILER_MAGIC]
        self.ddr[TOP_TRAILER] = beat_words(words)
        self.mask[TOP_TRAILER] = full
        self.state = CLOSED
        self.frames += 1

    def finish(self):
        self.finish_drain()

    def histogram(self, part, tile):
        return list(self.parts[part].counts.get(tile, [0] * TILE_VOXELS))


# Early-replay candidate

class EarlyReplay:
    """The packer's early-replay candidate, fed in cycle order with change()
    for each line-count change (+1 for a closed line, -1 or -2 for a replay
    chunk) and scan() for each pipeline slot that the scan gets. The caller
    gives scan slots only while REPLAY_CONTROL is 1 and the frame is open, and
    calls take() when part_memory_if would take the candidate. A change and a
    scan in one cycle are given change first, because the scan reads the
    count through the pipeline's forwarding.

    Release 1.1 sets the candidate only at the end of a clean pass and drops
    it on any change. Release 1.0 set it at the end of every pass and held it,
    with the scan stopped, until it was taken."""

    def __init__(self, buckets=64, release="1.1"):
        self.lines = [0] * buckets
        self.release = release
        self.next = 0
        self.clean = False
        self.best = None
        self.candidate = None

    def change(self, bucket, delta):
        self.lines[bucket] += delta
        if self.release != "1.0":
            self.clean = False
            self.candidate = None

    def scan(self):
        if self.candidate is not None:
            return
        bucket = self.next
        if bucket == 0:
            self.clean = True
            self.best = None
        # strictly more, so the lowest-numbered bucket wins a tie
        if self.lines[bucket] > 0 and (self.best is None or self.lines[bucket] > self.lines[self.best]):
            self.best = bucket
        self.next = (bucket + 1) % len(self.lines)
        if self.next == 0:
            if self.release == "1.0" or self.clean:
                self.candidate = self.best
            self.best = None

    def scans(self, count):
        for _ in range(count):
            self.scan()

    def frame_start(self):
        self.lines = [0] * len(self.lines)
        self.clean = False
        self.candidate = None

    def take(self):
        bucket = self.candidate
        self.candidate = None
        return bucket


# Port-rate budget

def port_budget(threshold=4096, share=0.375):
    """Rates for a steady stream in which every replay of T records needs a swap."""
    t = threshold
    lines = t / 4
    requests = -(-lines // REQUEST_BEATS)
    swap_requests = TILE_BEATS // REQUEST_BEATS

    port_beats = 0.5 + 2 * TILE_BEATS / t
    flush_words = 5 / 4
    replay_header_words = requests / t
    swap_words = 4 * TILE_BEATS + 2 * swap_requests
    mo_words = flush_words + replay_header_words + swap_words / t
    mi_words = 1 + 4 * TILE_BEATS / t

    def swap_cycles(rate):
        # mo_ left over after the flushes and replay headers paces the swap
        spare = 1 - rate * (flush_words + replay_header_words)
        return swap_words / spare if spare > 0 else float("inf")

    def accumulator_busy(rate):
        return rate * (t + swap_cycles(rate)) / t

    low, high = 0.0, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        if accumulator_busy(middle) <= 1:
            low = middle
        else:
            high = middle

    mo_limit = 1 / mo_words
    mi_limit = 1 / mi_words
    return {
        "threshold": t,
        "port_beats_per_record": port_beats,
        "port_events_per_cycle": 1 / port_beats,
        "mo_words_per_record": mo_words,
        "mi_words_per_record": mi_words,
        "mo_limit_records_per_cycle": mo_limit,
        "mi_limit_records_per_cycle": mi_limit,
        "accumulator_limit_records_per_cycle": low,
        "partition_limit_records_per_cycle": min(mo_limit, mi_limit, low),
        "swap_mo_words": swap_words,
        "swap_cycles_idle": swap_words,
        "share_records_per_cycle": share,
        "swap_cycles_at_share": swap_cycles(share),
        "accumulator_busy_at_share": accumulator_busy(share),
    }


# Self-test

def selftest():
    regs = Registers()
    failures = 0

    def check(name, got, want):
        nonlocal failures
        status = "ok" if got == want else "FAIL"
        if got != want:
            failures += 1
        if isinstance(want, int) and want > 255:
            got, want = hex(got), hex(want)
        print("%-36s %-4s got %s want %s" % (name, status, got, want))

    # Hand-worked MLP cases at reset register values
    cases = [
        ("same crystal, L = 0", (0, 0, 0), (0, 0, 0), 0, (0x8A000000, 0)),
        ("midpoint, quarter 1", (-100, 0, 500), (100, 0, 500), 0, (0xFAA00000, 1)),
        ("TOF 10, s = 204", (-100, 0, 500), (100, 0, 500), 10, (0xFAA04000, 1)),
        ("clamp at 2047", (-10, 0, 0), (10, 0, 0), 500, (0x8A004000, 0)),
        ("clamp at -2048", (-10, 0, 0), (10, 0, 0), -500, (0x8901A000, 0)),
        ("last voxel in view", (127, -128, 1023), (127, -128, 1023), 0, (0xF3E1E000, 3)),
        ("x one past the view", (128, 0, 0), (128, 0, 0), 0, (0, 0)),
        ("z below the view", (0, 0, -1), (0, 0, -1), 0, (0, 0)),
    ]
    for name, a, b, tof, want in cases:
        check(name, event_record(make_event(a, b, tof), 0, regs), want)

    check("RECIP[0], [36], [63]", (RECIP[0], RECIP[36], RECIP[63]), (32768, 20972, 16513))
    check("s for L = 200, t = 160", mlp_fraction((-100, 0, 0), (100, 0, 0), 10, 16), (204, 204))
    check("s clamps high", mlp_fraction((-10, 0, 0), (10, 0, 0), 500, 16), (102398, 2047))
    check("s clamps low", mlp_fraction((-10, 0, 0), (10, 0, 0), -500, 16), (-102399, -2048))
    check("px for s = 204", mlp_point((-100, 0, 0), (100, 0, 0), 10, 16)[0], 9)

    # Source link in the record
    record, owner = event_record(make_event((0, 0, 0), (0, 0, 0), 0), 2, regs)
    check("source link 2", split_record(record)[3], 2)

    # Saturation and trailers over one frame
    binner = Binner()
    binner.word(0, make_event((0, 0, 0), (0, 0, 0), 0))
    binner.word(0, make_config(OP_START))
    binner.word(0, make_config(OP_WRITE, 0x01, 32))
    binner.word(0, make_config(OP_WRITE, 0x06, 0))
    binner.word(0, make_config(OP_WRITE, 0x40, 1))
    same = make_event((0, 0, 0), (0, 0, 0), 0)
    for _ in range(COUNT_MAX + 2):
        binner.word(0, same)
    binner.word(1, make_event((128, 0, 0), (128, 0, 0), 0))
    binner.word(2, make_config(OP_START))
    binner.word(3, (KIND_RESERVED << 94))
    binner.word(0, make_config(OP_DRAIN))
    binner.word(3, make_event((-100, 0, 500), (100, 0, 500), 0))
    binner.finish()

    check("count saturates", binner.histogram(0, 10)[0], COUNT_MAX)
    check("quarter 1 count", binner.histogram(1, 122)[1280], 1)
    check("threshold 0 reads 4", binner.regs.threshold, 4)
    part0 = binner.parts[0].trailer()
    check("partition 0 beat 1", part0[1], [COUNT_MAX + 2, 0, 1, 0])
    check("partition 0 beat 2 fixed words", part0[2][:2], [COUNT_MAX + 2, 2])
    check("partition 0 used map", part0[0], [1 << 10, 0, 0, 0])
    check("partition 1 beat 1", binner.parts[1].trailer()[1], [1, 1, 0, 0])
    check("partition 2 config drop", binner.parts[2].trailer()[1][3], 1)
    check("partition 3 reserved drop", binner.parts[3].trailer()[1][3], 1)
    check("top trailer", binner.ddr[TOP_TRAILER],
          beat_words([1, 3, 2, TRAILER_MAGIC]))
    check("image beat 0 lane 0", binner.ddr[image_address(0, 10, 0)] & 0xFFFF, COUNT_MAX)

    # Drops outside a frame go to the trailer of the next frame
    def dropped_word(binner, part=0):
        return field(binner.ddr[TRAILER_BASE + 4 * part + 1], 95, 64)

    binner = Binner()
    event = make_event((-100, 0, 500), (100, 0, 500), 0)
    for _ in range(2):
        binner.word(0, event)
    binner.word(0, make_config(OP_START))
    binner.word(0, event)
    binner.word(0, make_config(OP_DRAIN))
    for _ in range(3):
        binner.word(0, event)
    binner.word(0, make_event((128, 0, 0), (128, 0, 0), 0))
    binner.word(0, make_config(OP_DRAIN))
    binner.word(0, KIND_RESERVED << 94)
    binner.word(0, 0)
    binner.word(0, make_config(OP_WRITE, 0x01, 16))
    check("dropped before frame 1", dropped_word(binner), 2)
    binner.word(0, make_config(OP_START))
    binner.word(0, event)
    binner.word(0, make_config(OP_START))
    binner.word(0, make_config(OP_DRAIN))
    binner.word(0, make_config(OP_START))
    check("dropped between frames 1 and 2", dropped_word(binner), 4)
    binner.word(0, make_config(OP_DRAIN))
    binner.word(0, event)
    check("nothing dropped ahead of frame 3", dropped_word(binner), 0)
    check("other partitions drop nothing", [dropped_word(binner, k) for k in (1, 2, 3)], [0, 0, 0])
    binner.core_reset()
    binner.word(0, make_config(OP_START))
    binner.word(0, make_config(OP_DRAIN))
    binner.finish()
    check("core reset clears the drops", dropped_word(binner), 0)

    # Early replay. Bucket 12 is found fullest, reaches the threshold of 8
    # lines and is replayed as due, then buckets 30 and 5 fill and bucket 12
    # gets one line back (or none) before the partition falls idle.
    def stale_case(release, refill):
        early = EarlyReplay(64, release)
        early.change(12, 3)
        early.scans(64)
        found = early.candidate
        early.change(12, 5)
        for _ in range(4):
            early.change(12, -2)
        early.scans(40)
        for bucket, lines in ((30, 3), (5, 2), (12, refill)):
            for _ in range(lines):
                early.change(bucket, 1)
        early.scans(128)
        taken = early.take()
        return found, taken, early.lines[taken] if taken is not None else None

    check("early: 1.0 keeps a stale candidate", stale_case("1.0", 1), (12, 12, 1))
    check("early: 1.0 takes an empty ring", stale_case("1.0", 0), (12, 12, 0))
    check("early: 1.1 takes the fullest", stale_case("1.1", 1), (12, 30, 3))
    check("early: 1.1 after an emptied ring", stale_case("1.1", 0), (12, 30, 3))

    early = EarlyReplay(64)
    for bucket, lines in ((63, 5), (47, 5), (16, 3)):
        early.change(bucket, lines)
    early.scans(20)
    early.change(16, 1)
    early.scans(63)
    check("early: no candidate from a pass with a change", early.candidate, None)
    early.scans(64)
    check("early: lowest-numbered of the fullest", early.take(), 47)
    check("early: nothing held after the take", early.take(), None)
    early.scans(64)
    early.frame_start()
    check("early: a frame start drops the candidate", early.take(), None)

    worst = 0
    for position in range(64):
        early = EarlyReplay(64)
        early.change(9, 1)
        early.scans(position)
        early.change(9, 1)
        slots = 0
        while early.candidate is None:
            early.scan()
            slots += 1
        worst = max(worst, slots)
    check("early: candidate within 128 slots of a change", worst <= 128, True)

    # Port budget at T = 4096
    budget = port_budget(4096)
    check("port bound at T = 4096", budget["port_events_per_cycle"], 1.6)
    check("mi_ words per record", budget["mi_words_per_record"], 1.25)
    check("mo_ words per record", budget["mo_words_per_record"], 1.25 + 1 / 16 + 1152 / 4096)

    print("selftest %s, %d failures" % ("PASS" if failures == 0 else "FAIL", failures))
    return failures == 0


# Command line

def run_file(path, buckets):
    """Input lines: LINK WORD96 in hex, or 'detreset'; '//' starts a comment."""
    binner = Binner(buckets)
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if not line:
                continue
            tokens = line.split()
            if tokens[0] == "detreset":
                binner.detector_reset()
            else:
                binner.word(int(tokens[0], 16), int(tokens[1], 16))
    binner.finish()
    return binner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--budget", type=int, metavar="T", help="print the port-rate figures for threshold T")
    parser.add_argument("--share", type=float, default=0.375, help="records per cycle into one partition")
    parser.add_argument("--run", metavar="WORDS", help="link words to bin, one 'LINK WORD96' a line")
    parser.add_argument("--image", metavar="OUT", help="write 'ADDR DATA MASK' lines for the DDR image and trailers")
    parser.add_argument("--buckets", type=int, default=128)
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    if args.budget:
        for key, value in port_budget(args.budget, args.share).items():
            print("%-38s %s" % (key, round(value, 4) if isinstance(value, float) else value))
        return 0
    if args.run:
        binner = run_file(args.run, args.buckets)
        out = open(args.image, "w") if args.image else sys.stdout
        out.write("// generated by model/sardine_model.py from %s\n" % args.run)
        for address in sorted(binner.ddr):
            out.write("%06x %032x %032x\n" % (address, binner.ddr[address], binner.mask[address]))
        if args.image:
            out.close()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
