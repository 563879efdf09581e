#!/usr/bin/env python3
"""Vectors for the gauge_diff and unwrapper testbench, from the reference model.

Writes into the folder given as the first argument:
  slots.hex   one slot a line: tag, then the 32 CORDIC angles of its beats
  gauge.hex   expected gauge phases: channel, phase
  rates.hex   expected rates: channel, rate
  events.hex  expected frame events: 1 primed for a start, 2 abort count for an end
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import rivulet_model as model  # noqa: E402

SEGMENTS = 43
BAND = 32

TAG_SEG_VALID = 1 << 0
TAG_FIRST = 1 << 1
TAG_LAST = 1 << 2
TAG_ABORT = 1 << 3


def tag(segment=0, valid=False, first=False, last=False, abort=False, prime=False, missed=0, gm1=3):
    value = segment << 4
    value |= TAG_SEG_VALID if valid else 0
    value |= TAG_FIRST if first else 0
    value |= TAG_LAST if last else 0
    value |= TAG_ABORT if abort else 0
    value |= (1 << 10) if prime else 0
    value |= missed << 11
    value |= 32 << 13
    value |= gm1 << 20
    return value


def angles_for(g, G):
    """Angles whose gauge difference over G gives g exactly."""
    angles = []
    for c, phase in enumerate(g):
        previous = angles[c - G] if c >= G else 0
        angles.append((phase + previous) & 0xFFFF)
    return angles


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)

    # Per-channel rate and start phase; a few channels near the rate limits
    rate = [rng.randint(-3000, 3000) for _ in range(model.CHANNELS)]
    for c in rng.sample(range(model.CHANNELS), 40):
        rate[c] = rng.choice([-1, 1]) * rng.randint(25000, 32767)
    phase0 = [rng.randint(0, 0xFFFF) for _ in range(model.CHANNELS)]
    spiky = rng.sample(range(model.CHANNELS), 60)
    # Steps close to four times the floor deviation, to test the outlier bound itself
    edge = {c: rng.randint(240, 275) for c in rng.sample(range(model.CHANNELS), 200)}

    # Frame plan: (prime, missed, abort_segment or None, gm1)
    # A run of quiet frames takes the deviation of most channels down to its floor of 64
    plan = [(True, 0, None, 3)] + [(False, 0, None, 3)] * 30 + [
        (False, 0, 20, 3),
        (False, 0, None, 3),
        (False, 0, None, 3),
        (False, 1, None, 3),
        (False, 0, 0, 3),
        (False, 0, None, 3),
        (False, 0, 35, 3),
        (False, 1, 7, 3),
        (False, 0, None, 3),
        (False, 2, None, 3),
        (False, 0, None, 3),
        (True, 0, None, 0),
        (False, 0, None, 0),
        (True, 0, None, 15),
        (False, 0, None, 15),
        (False, 0, None, 15),
    ]

    unwrap = model.Unwrapper()
    slots = []
    gauge_lines = []
    rate_lines = []
    event_lines = []
    cases = {0: 0, 1: 0, 2: 0, "outlier": 0}

    for index, (prime, missed, abort_segment, gm1) in enumerate(plan):
        G = gm1 + 1
        g = []
        for c in range(model.CHANNELS):
            noise = 6 if index < 31 else 40
            value = phase0[c] + index * rate[c] + rng.randint(-noise, noise)
            if index == 31 and c in edge:
                value += edge[c] * rng.choice([-1, 1])
            elif c in spiky and rng.random() < 0.6:
                value += rng.choice([-1, 1]) * rng.randint(9000, 30000)
            g.append(value & 0xFFFF)
        angles = angles_for(g, G)

        count = model.CHANNELS
        if abort_segment is not None:
            count = 0 if abort_segment == 0 else 24 * abort_segment + 4

        # Empty slots between frames
        for _ in range(rng.randint(0, 2)):
            slots.append((0, [rng.randint(0, 0xFFFF) for _ in range(BAND)]))

        for s in range(SEGMENTS):
            first = (s == 0)
            if abort_segment is not None and s == abort_segment:
                slots.append((tag(s, first=first, abort=True, prime=prime, missed=missed, gm1=gm1),
                              [rng.randint(0, 0xFFFF) for _ in range(BAND)]))
                break
            beats = []
            for j in range(BAND):
                c = model.keep(s, j)
                beats.append(angles[c] if c is not None else rng.randint(0, 0xFFFF))
            slots.append((tag(s, valid=True, first=first, last=(s == SEGMENTS - 1),
                              prime=prime, missed=missed, gm1=gm1), beats))
            if rng.random() < 0.1:
                slots.append((0, [rng.randint(0, 0xFFFF) for _ in range(BAND)]))

        expected_g = model.gauge(angles, G)
        assert expected_g == g
        for c in range(count):
            gauge_lines.append(f"{c:03x} {g[c]:04x}")

        # Tally the recursion cases that this frame exercises
        H1, H2 = model.frame_history(unwrap.H1, unwrap.H2, unwrap.K, prime, missed)
        for c in range(count):
            age = model.channel_age(c, H1, H2)
            run_before = model.unpack_state(unwrap.memory[c])[3]
            run_after = model.unpack_state(model.unwrap_channel(g[c], unwrap.memory[c], age)[1])[3]
            cases[age] += 1
            if age == 1 and run_after == run_before + 1:
                cases["outlier"] += 1

        words = unwrap.run_frame(g, count, prime, missed)
        for c in range(count):
            word = words[c // 2]
            rate_lines.append(f"{c:03x} {(word >> (16 * (c % 2))) & 0xFFFF:04x}")

        primed = 1 if (prime or missed >= 2) else 0
        event_lines.append(f"1 {primed} 000")
        event_lines.append(f"2 {1 if abort_segment is not None else 0} {count:03x}")

    slots.append((0, [0] * BAND))
    slots.append((0, [0] * BAND))

    with open(os.path.join(out_dir, "slots.hex"), "w") as f:
        for value, beats in slots:
            f.write(f"{value:06x} " + " ".join(f"{b:04x}" for b in beats) + "\n")
    for name, lines in (("gauge.hex", gauge_lines), ("rates.hex", rate_lines), ("events.hex", event_lines)):
        with open(os.path.join(out_dir, name), "w") as f:
            f.write("\n".join(lines) + "\n")
    print(f"{len(slots)} slots, {len(gauge_lines)} channels, {len(event_lines)} events; "
          f"age 0: {cases[0]}, age 1: {cases[1]} ({cases['outlier']} outliers), age 2: {cases[2]}")


if __name__ == "__main__":
    main()
