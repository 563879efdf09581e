#!/usr/bin/env python3
"""Joins the per-corner clock gate reports of one stage into one reStructuredText table."""

import re
import sys
from pathlib import Path

ROW = re.compile(r"^(u_\S+)\s+(new|old)\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(\S+)\s*(.*)$")


def read_report(path):
    rows = {}
    if not path.is_file():
        sys.exit(f"clock_gate_table: no report {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 4 or not lines[-1].startswith("gates "):
        sys.exit(f"clock_gate_table: {path} has no closing count line")
    for line in lines[4:-2]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"clock_gate_table: unparsed line in {path}: {line}")
        name, kind, loads, sinks, load, slew, sink_slew, setup, hold, flags = match.groups()
        rows[name.replace("\\", "")] = dict(kind=kind, loads=int(loads), sinks=int(sinks), load=float(load),
                                            slew=float(slew), sink_slew=float(sink_slew), setup=setup,
                                            hold=hold, flags=flags)
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_gate_table.py REPORT_FOLDER STAGE")
    folder, stage = Path(sys.argv[1]), sys.argv[2]
    corners = {corner: read_report(folder / f"clock_gates_{stage}_{corner}.rpt") for corner in ("slow", "typ", "fast")}
    names = sorted(corners["slow"])
    if sorted(corners["typ"]) != names or sorted(corners["fast"]) != names:
        sys.exit("clock_gate_table: the corners list different gates")

    header = ["gate", "kind", "sinks", "load fF", "slew slow ps", "sink slew typ ps", "setup slow", "hold slow",
              "setup fast", "hold fast"]
    table = []
    for name in names:
        slow, typ, fast = corners["slow"][name], corners["typ"][name], corners["fast"][name]
        table.append([name, slow["kind"], str(slow["sinks"]), f"{slow['load']:.1f}", f"{slow['slew']:.0f}",
                      f"{typ['sink_slew']:.0f}", slow["setup"], slow["hold"], fast["setup"], fast["hold"]])
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    flagged = sum(1 for corner in corners.values() for row in corner.values() if row["flags"])
    print()
    print(f"{len(names)} gates; worst load {max(r['load'] for c in corners.values() for r in c.values()):.1f} fF; "
          f"flagged rows {flagged}")
    return 1 if flagged else 0


if __name__ == "__main__":
    sys.exit(main())
