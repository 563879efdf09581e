#!/usr/bin/env python3
"""Kit cell models with a fixed delay on every output, for the netlists of the reset race check."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\(", re.M)
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\\?[\w.$\[\]]+\s*\(", re.M)
PORTS = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_modules(text):
    """Each module of the kit file with its text, from its timescale line to endcelldefine."""
    modules = {}
    for match in MODULE.finditer(text):
        start = text.rfind("`timescale", 0, match.start())
        end = text.find("endmodule", match.end())
        if start < 0 or end < 0:
            sys.exit(f"delay_cells: module {match.group(1)} has no timescale or end")
        modules[match.group(1)] = text[start:end + len("endmodule")]
    return modules


def wrapper(name, body, delay):
    inputs, outputs = [], []
    for kind, names in PORTS.findall(body):
        (inputs if kind == "input" else outputs).extend(n.strip() for n in names.split(","))
    if not outputs:
        sys.exit(f"delay_cells: {name} has no output")
    ports = outputs + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  wire {port}_cell;" for port in outputs]
    connections = [f".{port}({port}_cell)" for port in outputs] + [f".{port}({port})" for port in inputs]
    lines.append(f"  kit_{name} u_cell ({', '.join(connections)});")
    lines += [f"  assign #{delay} {port} = {port}_cell;" for port in outputs]
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's sg13g2_stdcell.v")
    parser.add_argument("--delay-ps", type=int, default=20)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used |= set(CELL.findall(Path(netlist).read_text()))
    if not used:
        sys.exit("delay_cells: no kit cell in the netlists")

    modules = kit_modules(Path(args.kit).read_text())
    missing = sorted(used - modules.keys())
    if missing:
        sys.exit(f"delay_cells: not in the kit: {' '.join(missing)}")

    # Kit models under a prefix, then a wrapper of the kit's name around each
    parts = []
    for name in sorted(used):
        parts.append(MODULE.sub(lambda m: f"module kit_{m.group(1)} (", modules[name], count=1) + "\n`endcelldefine\n")
    parts.append("`timescale 1ps/1ps")
    for name in sorted(used):
        parts.append(wrapper(name, modules[name], args.delay_ps))
    Path(args.out).write_text("\n".join(parts) + "\n")
    print(f"delay_cells: {len(used)} cells at {args.delay_ps} ps")


if __name__ == "__main__":
    main()
