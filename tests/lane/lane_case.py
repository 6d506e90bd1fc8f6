#!/usr/bin/env python3
"""Writes the stimulus and the expected contributions of the lane smoke test."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pwt_model as pm  # noqa: E402


def packed(rng, bits):
    """One 64-bit table word of two coefficients with parts below 2^bits."""
    word = 0
    for half in range(2):
        re = rng.randint(-(1 << bits), (1 << bits) - 1)
        im = rng.randint(-(1 << bits), (1 << bits) - 1)
        word |= pm.pack16(re, im) << (32 * half)
    return word


def coefficients(rng, bits):
    return [(rng.randint(-(1 << bits), (1 << bits) - 1), rng.randint(-(1 << bits), (1 << bits) - 1)) for _ in range(8)]


def entries(rng, count, slots):
    return [(rng.randrange(32), rng.choice(slots)) for _ in range(count)]


def basic(rng, lane):
    """Parsing corner cases, both entries of a pair on one slot, deferred entries, zero results."""
    stream = [pm.close_beat(5, 0x1111)]
    stream.append((0, 0x1234))
    stream.append((1, 3))
    counts = [5, 20, 3, 0, 33, 1]
    lists = [entries(rng, c, range(8)) for c in counts]
    lists[lane] = [(3, 2), (7, 2), (12, 6)]
    stream += pm.source_beats(0xA001, counts, coefficients(rng, 12), lists)
    stream.append(pm.close_beat(2, 0x2222))
    cut = pm.source_beats(0xA002, [0, 0, 9, 0, 0, 0], coefficients(rng, 12), [[], [], entries(rng, 9, [4]), [], [], []])
    stream += cut[:2]
    counts = [2, 2, 0, 2, 2, 2]
    stream += pm.source_beats(0xA003, counts, coefficients(rng, 12), [entries(rng, c, range(8)) for c in counts])
    counts = [0, 0, 17, 0, 40, 0]
    lists = [entries(rng, c, range(8)) for c in counts]
    lists[lane] = entries(rng, 17, [2, 2, 2, 6, 1])
    stream += pm.source_beats(0xA004, counts, coefficients(rng, 12), lists)
    stream.append(pm.close_beat(6, 0x3333))
    counts = [0, 0, 40, 0, 0, 0]
    lists = [[], [], entries(rng, 40, range(8)), [], [], []]
    stream += pm.source_beats(0xA005, counts, coefficients(rng, 12), lists)
    for slot, tag in ((2, 0x4444), (2, 0x5555), (1, 0x6666), (0, 0x7777), (3, 0x8888)):
        stream.append(pm.close_beat(slot, tag))
    return stream


def sustained(rng, lane, sources):
    """Full lists in every direction, one CLOSE per SOURCE, 16 entries of the next
    SOURCE on the slot just closed."""
    stream = []
    for n in range(sources):
        reused = (n + 7) % 8
        lists = []
        for direction in range(6):
            others = [s for s in range(8) if s != reused]
            picked = entries(rng, 16, others) + entries(rng, 16, [reused] if n else others)
            rng.shuffle(picked)
            lists.append(picked)
        stream += pm.source_beats(0xB000 + n, [32] * 6, coefficients(rng, 12), lists)
        stream.append(pm.close_beat(n % 8, 0xC000 + n))
    return stream


def mixed(rng, lane, messages):
    """Random SOURCEs and bursts of CLOSEs on few slots, with large values."""
    stream = []
    for n in range(messages):
        if rng.random() < 0.4:
            for _ in range(rng.choice([1, 1, 2, 6])):
                stream.append(pm.close_beat(rng.randrange(8), rng.randrange(1 << 16)))
        else:
            counts = [rng.choice([0, 1, 2, 17, 32, 40]) for _ in range(6)]
            slots = rng.sample(range(8), rng.randint(1, 3))
            lists = [entries(rng, c, slots) for c in counts]
            stream += pm.source_beats(n, counts, coefficients(rng, rng.choice([12, 15])), lists)
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["basic", "sustained", "mixed"])
    parser.add_argument("out")
    parser.add_argument("--lane", type=int, default=2)
    parser.add_argument("--sources", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    words = [packed(rng, 11) for _ in range(6 * 256)]
    shift = 0x09 << 24 | 0x06 << 16 | 0x0C << 8 | 0x0D
    if args.case == "basic":
        stream = basic(rng, args.lane)
    elif args.case == "mixed":
        stream = mixed(rng, args.lane, 4 * args.sources)
    else:
        stream = sustained(rng, args.lane, args.sources)

    # expected contributions of this lane with two translators and with one
    expected = {}
    for translators in (2, 1):
        model = pm.Lane(args.lane, translators)
        for index, word in enumerate(words):
            model.tables.write(index // 256, index % 256, word)
        model.shift = shift
        model.run = 1
        framer = pm.Framer()
        beats = []
        for first, data in stream:
            message = framer.push(first, data)
            if message is None:
                continue
            kind = message[0] & 3
            if kind == pm.MSG_SOURCE:
                coeffs = [pm.unpack16(message[1 + i // 4] >> (32 * (i % 4))) for i in range(8)]
                beat = 3
                for direction in range(6):
                    count = (message[0] >> (8 * direction + 32)) & 0x3F
                    if direction == args.lane:
                        picked = []
                        for i in range(min(count, 32)):
                            byte = (message[beat + i // 16] >> (8 * (i % 16))) & 0xFF
                            picked.append((byte & 0x1F, byte >> 5))
                        model.source(coeffs, picked)
                    beat += (count + 15) // 16
            elif kind == pm.MSG_CLOSE:
                slot = (message[0] >> 8) & 7
                tag = (message[0] >> 16) & 0xFFFF
                saturated, result = model.close(slot)
                beats.extend(data for _, data in pm.result_beats(tag, slot, saturated, False, result))
        expected[translators] = (beats, model.count(), model.status)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "tables.memh"), "w") as out:
        out.writelines(f"{word:016x}\n" for word in words)
    with open(os.path.join(args.out, "stream.memh"), "w") as out:
        out.writelines(f"{first:01x}{data & (1 << 128) - 1:032x}\n" for first, data in stream)
    for translators, (beats, count, status) in expected.items():
        with open(os.path.join(args.out, f"expect{translators}.memh"), "w") as out:
            out.writelines(f"{beat:032x}\n" for beat in beats)
        with open(os.path.join(args.out, f"params{translators}.memh"), "w") as out:
            values = [len(stream), len(beats), shift, args.lane, count, status, int(args.case == "sustained")]
            out.writelines(f"{value:08x}\n" for value in values)
        print(f"{args.case}: {len(stream)} beats, {len(beats) // 3} results, "
              f"{translators} translator(s), COUNT {count:08x}, STATUS {status:02x}")


if __name__ == "__main__":
    main()
