#!/usr/bin/env python3
"""Macros that read a register of a synthesized netlist at its flip-flops' Q pins, for the benches."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="dut")
    parser.add_argument("netlist")
    parser.add_argument("registers", nargs="+", help="NAME:WIDTH")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    lines = []
    for register in args.registers:
        name, width = register.split(":")
        width = int(width)
        pattern = re.compile(r"^\s*sg13g2_\w+\s+(\\" + re.escape(name) + r"\[(\d+)\]\S*)\s+\(\s*\.Q\(", re.M)
        bits = {}
        for match in pattern.finditer(text):
            bits.setdefault(int(match.group(2)), []).append(match.group(1))
        if sorted(bits) != list(range(width)) or any(len(flops) != 1 for flops in bits.values()):
            sys.exit(f"register_probes: {name} is not {width} flip-flops with a Q pin in {args.netlist}")
        pins = ", ".join(f"{args.scope}.{bits[bit][0]} .Q" for bit in reversed(range(width)))
        lines.append(f"`define PROBE_{name.upper()} {{{pins}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
