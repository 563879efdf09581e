#!/usr/bin/env python3
"""Verdict of the reset race benches: every point passes, or, for a design with the race or with a port that
answers the reset late, the points fail only for the reasons that it gives."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Reasons that the race of a domain reset against the pointer, counter and port registers gives
RACE_REASONS = {
    "capture": {"pointer_unwritten", "pointer_jump", "write_pointer_mixed", "write_port"},
    "output": {"word_counter_mixed", "word_counter_disagrees", "read_pointer_mixed", "wrong_word", "closing_word"},
}
# Reasons of a port that takes the output reset only at a clock edge
PORT_REASONS = {"output": {"valid_in_reset", "transfer_in_reset", "port_moved_in_reset"}}
# At least one of these must show where the race or the late port is expected
KEY_REASONS = {
    "capture": {"pointer_unwritten"},
    "output": {"word_counter_mixed", "read_pointer_mixed"},
}
PORT_KEY_REASONS = {"output": {"valid_in_reset"}}

POINT = re.compile(r"^POINT (\w+) source=(\w+) target=(\S+) offset_ps=(\S+) .*result=(ok|FAIL:(\S+))$")
PLAN = re.compile(r"^RACE (\w+) plan (\d+) points")
SUMMARY = re.compile(r"^RACE (\w+) (\d+) points, (\d+) failed$")


def offsets_text(offsets):
    """Offsets in ps as runs, such as 30-180."""
    values = sorted(int(o) for o in offsets if o != "-")
    runs = []
    for value in values:
        if runs and value - runs[-1][1] <= 10:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    text = [f"{a}" if a == b else f"{a}-{b}" for a, b in runs]
    if "-" in offsets:
        text.append("lost")
    return ", ".join(text)


def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        return None, f"{path}: {error.strerror}"
    plan = [m for m in map(PLAN.match, lines) if m]
    summary = [m for m in map(SUMMARY.match, lines) if m]
    points = [m for m in map(POINT.match, lines) if m]
    final = [line for line in lines if line in ("RACE PASS", "RACE FAIL")]
    if len(plan) != 1 or len(summary) != 1 or len(final) != 1:
        return None, f"{path}: no complete run (plan, summary and result lines missing)"
    unit = plan[0].group(1)
    planned = int(plan[0].group(2))
    if int(summary[0].group(2)) != planned or len(points) != planned:
        return None, f"{path}: {len(points)} points reported, {planned} planned"
    return (unit, points), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", choices=("pass", "race", "port"), required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    good = True
    for path in args.logs:
        result, error = read_log(path)
        if error:
            print(f"reset race: {error}")
            good = False
            continue
        unit, points = result
        failed = [p for p in points if p.group(5) != "ok"]
        reasons = Counter(r for p in failed for r in p.group(6).split(","))
        print(f"{unit}: {len(points)} points, {len(failed)} failed")

        groups = defaultdict(list)
        for p in failed:
            groups[(p.group(2), p.group(3), p.group(6))].append(p.group(4))
        for (source, target, why), offsets in groups.items():
            print(f"  {source:8s} {target:15s} {offsets_text(offsets):14s} {why}")

        if args.expect == "pass":
            good &= not failed
            continue
        allowed = (RACE_REASONS if args.expect == "race" else PORT_REASONS).get(unit, set())
        keys = (KEY_REASONS if args.expect == "race" else PORT_KEY_REASONS).get(unit, set())
        unexpected = set(reasons) - allowed
        if not failed:
            print("  every point passed")
            good = False
        elif unexpected:
            print(f"  failures for other reasons than the {args.expect}: {', '.join(sorted(unexpected))}")
            good = False
        elif not set(reasons) & keys:
            print(f"  none of the points shows {' or '.join(sorted(keys)) or 'a key reason'}")
            good = False

    wanted = {"pass": "every point must pass", "race": "the race must show, and nothing else",
              "port": "the late port must show, and nothing else"}[args.expect]
    print(f"reset race: {'PASS' if good else 'FAIL'} ({wanted})")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
