#!/usr/bin/env python3
"""Writes the model's test cases in this folder, with expected outputs worked out from the interface page."""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
MASK32 = 0xFFFF_FFFF


def decode(baselines, amplitudes, stamp, flood_word, crystal_word):
    corners = [max(((amplitudes >> (12 * i)) & 0xFFF) - baselines[i], 0) for i in range(4)]
    a, b, c, d = corners
    total = a + b + c + d
    if total == 0:
        return ("ZERO", 0, 0, 0, 0, 0)
    x = min(63, (64 * (b + d)) // total)
    y = min(63, (64 * (c + d)) // total)
    code = (flood_word >> (8 * (x % 8))) & 0xFF
    if code > 0x3F:
        return ("GAP", x, y, code, 0, 0)
    gain = crystal_word & 0xFFFF
    offset = (crystal_word >> 16) & 0xFFFF
    low = (crystal_word >> 32) & 0xFFFF
    high = (crystal_word >> 48) & 0xFFFF
    energy = min(0xFFFF, (total * gain) // 4096)
    if offset & 0x8000:
        offset -= 0x10000
    corrected = (stamp + offset) & MASK32
    kind = "WINDOW" if energy < low or energy > high else "SINGLE"
    return (kind, x, y, code, energy, corrected)


def word_address(baselines, amplitudes):
    corners = [max(((amplitudes >> (12 * i)) & 0xFFF) - baselines[i], 0) for i in range(4)]
    total = sum(corners)
    if total == 0:
        return 0
    x = min(63, (64 * (corners[1] + corners[3])) // total)
    y = min(63, (64 * (corners[2] + corners[3])) // total)
    return y * 8 + x // 8


def decode_cases(rng):
    lines = ["# decode baselines(4) amplitudes time word_address flood_word crystal_word : kind x y code energy time"]
    cases = []

    # Hand-picked edges: zero energy, both clamps, gap codes, window edges, negative offset across the wrap
    cases.append(([0, 0, 0, 0], 0, 0x10, 0x0505050505050505, 0x0000_0000_0000_1000))
    cases.append(([100, 100, 100, 100], (100 << 36) | (50 << 24) | (99 << 12) | 7, 0x20, 0, 0))
    cases.append(([0, 0, 0, 0], 4095 << 36, 0x1234, 0x3F << 56, 0xFFFF_0000_0000_FFFF))
    cases.append(([0, 0, 0, 0], 4095, 0x1234, 0xFF, 0xFFFF_0000_0000_1000))
    cases.append(([0, 0, 0, 0], 4095, 0x1234, 0x40, 0xFFFF_0000_0000_1000))
    cases.append(([0, 0, 0, 0], 1000, 0x1234, 0x07, 0x0BB8_03E8_0000_1000))
    cases.append(([0, 0, 0, 0], 999, 0x1234, 0x07, 0x0BB8_03E8_0000_1000))
    cases.append(([0, 0, 0, 0], 3000, 0x1234, 0x07, 0x0BB8_03E8_0000_1000))
    cases.append(([0, 0, 0, 0], 3001, 0x1234, 0x07, 0x0BB8_03E8_0000_1000))
    cases.append(([0, 0, 0, 0], 2000, 0x0000_4000, 0x07, 0xFFFF_0000_8000_1000))
    cases.append(([0, 0, 0, 0], 2000, 0xFFFF_C000, 0x07, 0xFFFF_0000_7FFF_1000))
    cases.append(([0, 0, 0, 0], (4095 << 36) | (4095 << 24) | (4095 << 12) | 4095, 0, 0x3F << 56, 0xFFFF_0000_0000_FFFF))

    for _ in range(400):
        baselines = [rng.choice([0, rng.randrange(0, 600)]) for _ in range(4)]
        amplitudes = 0
        for i in range(4):
            amplitudes |= rng.randrange(0, 4096) << (12 * i)
        codes = [rng.choice([rng.randrange(0, 64), rng.randrange(0, 64), 0xFF, rng.randrange(0x40, 0x100)])
                 for _ in range(8)]
        flood_word = sum(code << (8 * k) for k, code in enumerate(codes))
        gain = rng.choice([0x1000, rng.randrange(0, 0x10000), 0xFFFF])
        offset = rng.choice([0, 0x7FFF, 0x8000, rng.randrange(0, 0x10000)])
        low = rng.choice([0, rng.randrange(0, 0x4000)])
        high = rng.choice([0xFFFF, rng.randrange(low, 0x10000)])
        crystal_word = (high << 48) | (low << 32) | (offset << 16) | gain
        cases.append((baselines, amplitudes, rng.randrange(0, 1 << 32), flood_word, crystal_word))

    for baselines, amplitudes, stamp, flood_word, crystal_word in cases:
        kind, x, y, code, energy, corrected = decode(baselines, amplitudes, stamp, flood_word, crystal_word)
        lines.append("decode %03x %03x %03x %03x %012x %08x %d %016x %016x : %s %d %d %02x %04x %08x" % (
            *baselines, amplitudes, stamp, word_address(baselines, amplitudes), flood_word, crystal_word,
            kind, x, y, code, energy, corrected))
    return lines


class Feeder:
    """Epoch bookkeeping of the feeder, in the order in which words leave the port."""

    def __init__(self, register):
        self.shift = max(register & 0x1F, 4)
        self.enable = bool(register & 0x100)
        self.marked = 0
        self.wraps = 0
        self.pending = None
        self.last_marker = 0

    def field(self, stamp):
        return stamp >> self.shift

    def extended(self, field, wraps):
        return ((wraps << (32 - self.shift)) + field) & MASK32

    def single(self, stamp):
        field = self.field(stamp)
        distance = (field - self.marked) % (1 << (32 - self.shift))
        if 1 <= distance <= (1 << (31 - self.shift)) - 1:
            if field < self.marked:
                self.wraps += 1
            self.marked = field
            if self.enable:
                self.pending = self.extended(field, self.wraps)
        return field & 0x3F

    def marker_word(self):
        return (1 << 63) | ((self.marked & 0x3F) << 48) | self.pending

    def send(self):
        self.last_marker = self.pending
        self.pending = None

    def rebuild(self, tag):
        base = (self.last_marker & ~0x3F) | tag
        candidates = [(base + step * 64) & MASK32 for step in (-1, 0, 1)]

        def distance(value):
            difference = (value - self.last_marker) & MASK32
            return min(difference, (1 << 32) - difference)

        return min(candidates, key=distance)


def epoch_cases(rng):
    lines = ["# epoch REGISTER starts a sequence; single TIME : TAG MARKER|-; send : WORD; rebuild TAG : EPOCH"]

    # Interface page example with S = 8
    feeder = Feeder(0x108)
    lines.append("epoch 0108")
    for stamp in (0x1F0, 0x210):
        tag = feeder.single(stamp)
        lines.append("single %08x : %d %s" % (stamp, tag, "-" if feeder.pending is None else "%08x" % feeder.pending))
    lines.append("send : %016x" % feeder.marker_word())
    feeder.send()

    for register, count, step in ((0x103, 300, 7), (0x106, 300, 40), (0x108, 300, 150), (0x118, 200, 1 << 22),
                                  (0x018, 50, 1 << 22), (0x10A, 300, 1500)):
        feeder = Feeder(register)
        lines.append("epoch %04x" % register)
        stamp = rng.randrange(0, 1 << 32)
        for _ in range(count):
            stamp = (stamp + rng.randrange(0, step) - step // 8) & MASK32
            if rng.random() < 0.05:
                stamp = rng.randrange(0, 1 << 32)
            tag = feeder.single(stamp)
            lines.append("single %08x : %d %s" % (stamp, tag,
                                                  "-" if feeder.pending is None else "%08x" % feeder.pending))
            if feeder.pending is not None and rng.random() < 0.4:
                lines.append("send : %016x" % feeder.marker_word())
                feeder.send()
                probe = rng.randrange(0, 64)
                lines.append("rebuild %d : %08x" % (probe, feeder.rebuild(probe)))
    return lines


def older(a, b):
    return ((a - b) & MASK32) >= 1 << 31


def pair_pick(valid0, time0, valid1, time1):
    if not valid0 and not valid1:
        return -1
    if not valid0:
        return 1
    if not valid1:
        return 0
    return 1 if older(time1, time0) else 0


def tournament(valid, stamps):
    low = pair_pick(valid[0], stamps[0], valid[1], stamps[1])
    high = pair_pick(valid[2], stamps[2], valid[3], stamps[3])
    if high >= 0:
        high += 2
    if low < 0:
        return high
    if high < 0:
        return low
    return high if pair_pick(True, stamps[low], True, stamps[high]) == 1 else low


def merge_cases(rng):
    lines = ["# pick2 V0 T0 V1 T1 : WINNER; pick4 V0 T0 .. V3 T3 : WINNER (-1 for none)"]
    lines.append("pick4 1 00000000 1 60000000 1 c0000000 0 00000000 : %d" % tournament(
        [1, 1, 1, 0], [0, 0x6000_0000, 0xC000_0000, 0]))
    lines.append("pick2 1 00000005 1 00000005 : 0")
    lines.append("pick4 1 00000005 1 00000005 1 00000005 1 00000005 : 0")
    lines.append("pick4 0 00000000 0 00000000 0 00000000 0 00000000 : -1")
    for _ in range(300):
        base = rng.randrange(0, 1 << 32)
        stamps = [rng.choice([base, (base + rng.randrange(-50, 50)) & MASK32, rng.randrange(0, 1 << 32)])
                  for _ in range(4)]
        valid = [rng.random() < 0.8 for _ in range(4)]
        lines.append("pick2 %d %08x %d %08x : %d" % (valid[0], stamps[0], valid[1], stamps[1],
                                                      pair_pick(valid[0], stamps[0], valid[1], stamps[1])))
        lines.append("pick4 %s : %d" % (" ".join("%d %08x" % (v, t) for v, t in zip(valid, stamps)),
                                         tournament(valid, stamps)))
    return lines


def frame_cases(rng):
    lines = ["# frame NODE REGISTER WRITE DATA : FRAME; answer SENT REFUSED READ_DATA : RETURNED; sat COUNT ADD : RESULT"]
    for _ in range(100):
        node = rng.randrange(0, 8)
        register = rng.randrange(0, 32)
        write = rng.randrange(0, 2)
        data = rng.randrange(0, 1 << 16)
        sent = (node << 29) | (register << 24) | (write << 23) | data
        lines.append("frame %d %d %d %04x : %08x" % (node, register, write, data, sent))
        refused = rng.randrange(0, 2)
        read_data = rng.randrange(0, 1 << 16)
        if node > 4:
            returned = sent
        else:
            returned = sent | (1 << 17) | (refused << 16)
            if not write:
                returned = (returned & ~0xFFFF) | (0 if refused else read_data)
        lines.append("answer %08x %d %04x : %08x" % (sent, refused, read_data, returned))
    for count, add in ((0, 1), (0xFFFE, 1), (0xFFFF, 1), (0xFFF0, 100), (5, 0)):
        lines.append("sat %04x %d : %04x" % (count, add, min(0xFFFF, count + add)))
    return lines


def main():
    folder = Path(sys.argv[sys.argv.index("--out") + 1]) if "--out" in sys.argv else HERE
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261225)
    for name, lines in (("decode.txt", decode_cases(rng)), ("epoch.txt", epoch_cases(rng)),
                        ("merge.txt", merge_cases(rng)), ("frames.txt", frame_cases(rng))):
        text = "# Generated by gen_cases.py; do not edit\n" + "\n".join(lines) + "\n"
        (folder / name).write_text(text)


if __name__ == "__main__":
    main()
