#!/usr/bin/env python3
"""Write the first-pass and twiddle unit vectors (input beats and expected output beats) as hex files."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import rivulet_model as model  # noqa: E402

BEATS = 128
IDLE = 5
FULL = (-32768, 32767)
CORNERS = (-32768, 32767)
EDGES = (-32768, -32767, -1, 0, 1, 32766, 32767)

# Slot kinds in stream order, None is an empty slot
PLAN = ["random", "corners", None, "samples", None, None, "low", "mixed", "corners",
        "high", None, "alternate", "random", "corners", None]


def slot_data(kind, rng):
    if kind is None or kind == "random":
        return [(rng.randint(*FULL), rng.randint(*FULL)) for _ in range(BEATS)]
    if kind == "corners":
        return [(rng.choice(CORNERS), rng.choice(CORNERS)) for _ in range(BEATS)]
    if kind == "samples":
        return [(rng.randint(-2048, 2047) * 16, rng.randint(-2048, 2047) * 16) for _ in range(BEATS)]
    if kind == "low":
        return [(-32768, -32768)] * BEATS
    if kind == "high":
        return [(32767, 32767)] * BEATS
    if kind == "alternate":
        return [(-32768, 32767) if b % 2 else (32767, -32768) for b in range(BEATS)]
    if kind == "mixed":
        return [(rng.choice(EDGES) if rng.random() < 0.3 else rng.randint(*FULL),
                 rng.choice(EDGES) if rng.random() < 0.3 else rng.randint(*FULL)) for _ in range(BEATS)]
    raise ValueError(kind)


def pass16_slot(data):
    result = [None] * BEATS
    for n2 in range(8):
        column = data[16 * n2:16 * n2 + 16]
        out = model.fft16(column)
        for q in range(16):
            result[16 * n2 + q] = out[q]
    return result


def twiddle_slot(data):
    return [model.twiddle(b >> 4, model.bitrev4(b & 15), data[b]) for b in range(BEATS)]


def line(start, valid, value):
    return "%09x" % ((start << 33) | (valid << 32) | model.to_word(*value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["fft_pass16", "twiddle"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    transform = pass16_slot if args.unit == "fft_pass16" else twiddle_slot
    stimulus = []
    expected = []

    # Idle cycles before the first slot start
    for _ in range(IDLE):
        stimulus.append(line(0, 0, (rng.randint(*FULL), rng.randint(*FULL))))
        expected.append(line(0, 0, (0, 0)))

    # Expected lines follow the input beats, shifted by the latency in the testbench
    for kind in PLAN:
        data = slot_data(kind, rng)
        valid = 0 if kind is None else 1
        result = transform(data) if valid else [(0, 0)] * BEATS
        for b in range(BEATS):
            stimulus.append(line(int(b == 0), valid, data[b]))
            expected.append(line(int(b == 0), valid, result[b]))

    prefix = os.path.join(args.out, args.unit)
    with open(prefix + "_in.hex", "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(prefix + "_expected.hex", "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(prefix + "_length.hex", "w") as handle:
        handle.write("%x\n" % len(stimulus))


if __name__ == "__main__":
    main()
