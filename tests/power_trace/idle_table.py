#!/usr/bin/env python3
"""Idle-edge table of the register banks from the probe's log, with the clock-pin power that exact gating
would save, over the whole run and over the event-free pulses 1 to 2 and 17 to 18."""
import argparse
import bisect
import csv
import json
import re
import sys

FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"


def cell_text(liberty, cell):
    text = open(liberty).read()
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def pin_text(cell, pin):
    start = cell.index(f"pin ({pin})")
    end = cell.find("\n    pin (", start + 1)
    return cell[start:end if end > 0 else len(cell)]


def table_value(group, kind, slew):
    """A passive (one-index) table of an internal_power group at the input slew"""
    match = re.search(kind + r" \((\w+)\) \{(.*?)\n\s*\}", group, re.S)
    values = [float(v) for v in re.findall(r"[-0-9.e]+", re.search(r"values \(([^)]*)\)", match.group(2)).group(1))]
    if match.group(1) == "scalar":
        return values[0]
    index = [float(v) for v in re.findall(r"[-0-9.e]+", re.search(r'index_1 \("([^"]*)"', match.group(2)).group(1))]
    position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (slew - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def clock_pin_energy(liberty, cell, pin, conditions, slew):
    """Energy in fJ of one clock cycle (rise and fall) at the pin: the groups whose when condition is listed,
    averaged, plus the group without one, which the sign-off's power analysis adds in every state"""
    groups = pin_text(cell_text(liberty, cell), pin).split("internal_power ()")[1:]
    default = 0.0
    matched = []
    for group in groups:
        when = re.search(r'when : "([^"]*)"', group)
        energy = (table_value(group, "rise_power", slew) + table_value(group, "fall_power", slew)) * 1000.0
        if when is None:
            default = energy
        elif when.group(1) in conditions:
            matched.append(energy)
    return default + (sum(matched) / len(matched) if matched else 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("banks", help="banks.json of register_banks.py")
    parser.add_argument("log", help="the probe's log of the workload run")
    parser.add_argument("--liberty", required=True, help="typical-corner cell Liberty")
    parser.add_argument("--slew", type=float, default=0.15, help="clock slew at the flops in ns")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--note", required=True, help="ranked table in Markdown")
    args = parser.parse_args()

    banks = json.load(open(args.banks))
    markers = {}
    counts = {}
    end_ns = None
    for line in open(args.log):
        words = line.split()
        if not words:
            continue
        if words[0] == "IDLE_MARKER":
            markers[int(words[1])] = float(words[2])
        elif words[0] == "IDLE_END":
            end_ns = float(words[1])
        elif words[0] == "IDLE_BANK":
            counts[int(words[1])] = [int(word) for word in words[2:6]]
    if end_ns is None or len(counts) != len(banks) or not all(p in markers for p in (1, 2, 3, 17)):
        sys.exit(f"idle_table: {args.log} lacks the probe's results (run end, every bank, markers 1 to 3 and 17)")
    if "BENCH PASS" not in open(args.log).read():
        sys.exit(f"idle_table: the workload run in {args.log} did not pass")

    period = markers[2] - markers[1]
    windows = [(markers[1], markers[3]), (markers[17], markers[17] + 2 * period)]
    steady_ns = sum(end - start for start, end in windows)

    flop_energy = clock_pin_energy(args.liberty, FLOP, "CLK",
                                   {"(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)"}, args.slew)
    gate_energy = clock_pin_energy(args.liberty, GATE, "CLK", set(), args.slew)

    rows = []
    for number, bank in enumerate(banks):
        edges, idle, steady_edges, steady_idle = counts[number]
        rows.append({
            "bank": bank["bank"], "unit": bank["unit"], "clock": bank["clock"], "flops": bank["flops"],
            "enable": bank["enable"], "source": bank["source"], "edges": edges, "idle_edges_whole": idle,
            "idle_edges_steady": steady_idle, "edges_steady": steady_edges,
            "idle_share_whole": round(idle / edges, 4) if edges else 0.0,
            "idle_share_steady": round(steady_idle / steady_edges, 4) if steady_edges else 0.0,
            # fJ x edges / ns gives uW
            "saving_whole_mw": round(bank["flops"] * flop_energy * idle / end_ns / 1000.0, 4),
            "saving_steady_mw": round(bank["flops"] * flop_energy * steady_idle / steady_ns / 1000.0, 4),
        })
    rows.sort(key=lambda row: (-row["saving_steady_mw"], -row["saving_whole_mw"], row["bank"]))
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    with open(args.note, "w") as out:
        out.write("# Idle clock edges of the register banks, workload run of revision 2.1\n\n")
        out.write("Generated by tests/power_trace/idle_table.py (make lp-idle-edges).\n\n")
        out.write(f"Run end {end_ns:,.1f} ns. Markers as the block samples them: " +
                  ", ".join(f"{k}: {markers[k]:,.1f}" for k in sorted(markers)) + " ns.\n")
        out.write(f"Steady windows (pulses 1 to 2 and 17 to 18): {windows[0][0]:.1f} to {windows[0][1]:.1f} ns and "
                  f"{windows[1][0]:.1f} to {windows[1][1]:.1f} ns ({steady_ns:,.1f} ns).\n")
        out.write(f"Clock-pin energy of {FLOP} at a {args.slew} ns slew, D equal to Q: {flop_energy:.2f} fJ a cycle; "
                  f"{GATE} clock pin {gate_energy:.2f} fJ a cycle (not subtracted below).\n\n")
        out.write("| Rank | Bank | Clock | Flops | Enable | Edges | Idle whole | Idle steady | mW whole | mW steady |\n")
        out.write("|---|---|---|---|---|---|---|---|---|---|\n")
        for rank, row in enumerate(rows[:30], 1):
            out.write(f"| {rank} | {row['bank']} | {row['clock']} | {row['flops']} | {row['enable'] or '-'} | "
                      f"{row['edges']} | {row['idle_share_whole']:.1%} | {row['idle_share_steady']:.1%} | "
                      f"{row['saving_whole_mw']:.3f} | {row['saving_steady_mw']:.3f} |\n")
        total_whole = sum(row["saving_whole_mw"] for row in rows)
        total_steady = sum(row["saving_steady_mw"] for row in rows)
        out.write(f"\nAll {len(rows)} banks, {sum(row['flops'] for row in rows)} flops, gated exactly: "
                  f"{total_whole:.2f} mW whole run, {total_steady:.2f} mW steady.\n")
    print(f"{len(rows)} banks; flop clock pin {flop_energy:.2f} fJ, gate clock pin {gate_energy:.2f} fJ a cycle; "
          f"all gated exactly: {total_whole:.2f} mW whole, {total_steady:.2f} mW steady")


if __name__ == "__main__":
    main()
