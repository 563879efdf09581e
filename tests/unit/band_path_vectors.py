#!/usr/bin/env python3
"""Write cycle stimulus and expected slots for the transpose, 8-point pass and band select benches."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import rivulet_model as model  # noqa: E402

SEG = 128
BAND = 32
LEAD = 7
TAIL = 400
FULL = (-32768, 32767)
CORNERS = (-32768, -32767, -1, 0, 1, 32767)

TAG_SEG_VALID = 1 << 0
TAG_ABORT = 1 << 3
TAG_KC_LSB = 13

# Carrier bins and slot kinds; valid and empty slots alternate in the middle
PLAN = [
    (0, "valid", "random"),
    (15, "valid", "corners"),
    (16, "empty", None),
    (17, "valid", "random"),
    (112, "empty", None),
    (112, "valid", "corners"),
    (127, "valid", "random"),
    (127, "empty", None),
    (5, "valid", "random"),
    (64, "discarded", "random"),
    (33, "valid", "corners"),
    (98, "empty", None),
    (16, "valid", "random"),
    (17, "empty", None),
    (127, "valid", "corners"),
]


def slot_words(kind, rng):
    if kind == "random":
        return [(rng.randint(*FULL), rng.randint(*FULL)) for _ in range(SEG)]
    if kind == "corners":
        return [(rng.choice(CORNERS), rng.choice(CORNERS)) for _ in range(SEG)]
    return [(0, 0)] * SEG


def slot_tag(k_c, state, rng):
    tag = (k_c << TAG_KC_LSB) | (rng.getrandbits(9) << 4) | (rng.getrandbits(4) << 20)
    if state == "valid":
        return tag | TAG_SEG_VALID
    if state == "discarded":
        return tag | TAG_ABORT
    return k_c << TAG_KC_LSB if rng.random() < 0.5 else 0


def transpose_order(words, k_c):
    """Twiddle output (column n2 outer, position q inner) read back by groups."""
    base = k_c % 16
    out = []
    for group in range(16):
        k1 = (model.bitrev4(group) + base) % 16
        for n2 in range(8):
            out.append(words[16 * n2 + model.bitrev4(k1)])
    return out


def pass8_order(words):
    out = []
    for group in range(16):
        out.extend(model.fft8(words[8 * group:8 * group + 8]))
    return out


def band_order(words, k_c):
    spectrum = [None] * SEG
    base = k_c % 16
    for group in range(16):
        k1 = (model.bitrev4(group) + base) % 16
        for position in range(8):
            spectrum[k1 + 16 * model.bitrev3(position)] = words[8 * group + position]
    return model.band_stream(spectrum, k_c)


def stimulus_line(data, tag=0, valid=0, start=0, strobe=0):
    re, im = data
    word = model.to_word(re, im)
    return (strobe << 58) | (start << 57) | (valid << 56) | (tag << 32) | word


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cycles = LEAD + SEG * len(PLAN) + TAIL
    streams = {name: [stimulus_line((0, 0))] * cycles for name in ("transpose", "pass8", "band")}
    expected = {"transpose": [], "pass8": [], "band": []}
    slots = {"transpose": [], "pass8": [], "band": []}

    for index, (k_c, state, kind) in enumerate(PLAN):
        tag = slot_tag(k_c, state, rng)
        carried = state != "empty"
        valid = 1 if state == "valid" else 0
        words = slot_words(kind, rng)
        first = LEAD + SEG * index

        # Transpose input: the strobe falls anywhere in the slot, the ends included
        strobe_at = rng.choice([0, SEG - 1, rng.randrange(SEG)])
        for beat in range(SEG):
            streams["transpose"][first + beat] = stimulus_line(
                words[beat] if carried else (0, 0), tag=tag if beat == strobe_at else 0,
                valid=1 if carried else 0, start=1 if beat == 0 else 0,
                strobe=1 if beat == strobe_at else 0)

        transposed = transpose_order(words, k_c) if valid else [(0, 0)] * SEG
        spectrum_words = pass8_order(transposed)
        band = band_order(spectrum_words, k_c)

        for beat in range(SEG):
            streams["pass8"][first + beat] = stimulus_line(
                transposed[beat], tag=tag, valid=valid, start=1 if beat == 0 else 0)
            streams["band"][first + beat] = stimulus_line(
                spectrum_words[beat], tag=tag, valid=valid, start=1 if beat == 0 else 0)

        expected["transpose"].extend(model.to_word(*w) for w in transposed)
        expected["pass8"].extend(model.to_word(*w) for w in spectrum_words)
        expected["band"].extend(model.to_word(*w) for w in band)
        for name in slots:
            slots[name].append((valid << 24) | tag)

    for name in streams:
        write_hex(os.path.join(args.out, name + "_in.hex"), streams[name], 16)
        write_hex(os.path.join(args.out, name + "_expected.hex"), expected[name], 8)
        write_hex(os.path.join(args.out, name + "_slots.hex"), slots[name], 7)
    with open(os.path.join(args.out, "sizes.txt"), "w") as handle:
        handle.write("+slots=%d +cycles=%d\n" % (len(PLAN), cycles))


if __name__ == "__main__":
    main()
