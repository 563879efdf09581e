#!/usr/bin/env python3
"""Expected clock-pin saving of each new clock gate of revision 2.2, from the idle-edge probe run on the 2.2
copy: the edges of its root clock at which the gate stayed closed, times the flops behind it."""
import argparse
import collections
import json
import sys

import idle_table


def read_log(path, banks):
    counts = {}
    markers = {}
    end_ns = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "IDLE_BANK":
            counts[int(words[1])] = [int(word) for word in words[2:6]]
        elif words and words[0] == "IDLE_MARKER":
            markers[int(words[1])] = float(words[2])
        elif words and words[0] == "IDLE_END":
            end_ns = float(words[1])
    if end_ns is None or len(counts) != len(banks) or "BENCH PASS" not in open(path).read():
        sys.exit(f"gate_table: {path} is not a passing probe run of these banks")
    return counts, markers, end_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="banks.json of the 2.1 copy")
    parser.add_argument("banks", help="banks.json of the 2.2 copy")
    parser.add_argument("log", help="the probe's log of the workload run on the 2.2 copy")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slew", type=float, default=0.15)
    parser.add_argument("--out", required=True, help="table in Markdown")
    args = parser.parse_args()

    reference = json.load(open(args.reference))
    banks = json.load(open(args.banks))
    counts, markers, end_ns = read_log(args.log, banks)
    period = markers[2] - markers[1]
    steady_ns = (markers[3] - markers[1]) + 2 * period

    flop_energy = idle_table.clock_pin_energy(args.liberty, idle_table.FLOP, "CLK",
                                              {"(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)"}, args.slew)
    gate_energy = idle_table.clock_pin_energy(args.liberty, idle_table.GATE, "CLK", set(), args.slew)

    # Edges of every clock net, whole and steady, from any bank on it
    edges = {}
    for number, bank in enumerate(banks):
        edges[bank["clock_net"]] = (counts[number][0], counts[number][2])
    old_clocks = {bank["clock_net"] for bank in reference}
    gates = collections.OrderedDict()
    for number, bank in enumerate(banks):
        clock = bank["clock_net"]
        if clock == bank["root_net"] or clock in old_clocks:
            continue
        gate = gates.setdefault(clock, {"root": bank["root_net"], "flops": 0, "registers": []})
        gate["flops"] += bank["flops"]
        gate["registers"].append(bank["bank"])
    if not gates:
        sys.exit("gate_table: no new gate in the 2.2 copy")

    rows = []
    for clock, gate in gates.items():
        root_whole, root_steady = edges[gate["root"]]
        open_whole, open_steady = edges[clock]
        # fJ x edges / ns gives uW
        gross_whole = gate["flops"] * flop_energy * (root_whole - open_whole) / end_ns / 1000.0
        gross_steady = gate["flops"] * flop_energy * (root_steady - open_steady) / steady_ns / 1000.0
        cost_whole = gate_energy * root_whole / end_ns / 1000.0
        cost_steady = gate_energy * root_steady / steady_ns / 1000.0
        rows.append((clock, gate, 1 - open_whole / root_whole, 1 - open_steady / root_steady,
                     gross_whole, gross_steady, gross_whole - cost_whole, gross_steady - cost_steady))
    rows.sort(key=lambda row: -row[5])

    with open(args.out, "w") as out:
        out.write("# Clock gates of revision 2.2: expected clock-pin saving, workload run\n\n")
        out.write(f"Flop clock pin {flop_energy:.2f} fJ a cycle, gate clock pin {gate_energy:.2f} fJ a cycle "
                  f"(net figures subtract the gate's own clock pin); run {end_ns:,.1f} ns, steady windows "
                  f"{steady_ns:,.1f} ns.\n\n")
        out.write("| Gated clock | Root | Flops | Closed whole | Closed steady | mW whole | mW steady | "
                  "net mW whole | net mW steady | Registers |\n")
        out.write("|---|---|---|---|---|---|---|---|---|---|\n")
        for clock, gate, closed_whole, closed_steady, whole, steady, net_whole, net_steady in rows:
            out.write(f"| {clock} | {gate['root']} | {gate['flops']} | {closed_whole:.1%} | {closed_steady:.1%} | "
                      f"{whole:.3f} | {steady:.3f} | {net_whole:.3f} | {net_steady:.3f} | "
                      f"{', '.join(gate['registers'])} |\n")
        totals = [sum(row[k] for row in rows) for k in (4, 5, 6, 7)]
        out.write(f"\n{len(rows)} gates, {sum(row[1]['flops'] for row in rows)} flops: {totals[0]:.2f} mW whole, "
                  f"{totals[1]:.2f} mW steady; net of the gates' clock pins {totals[2]:.2f} and {totals[3]:.2f} mW.\n")
    print(f"{len(rows)} gates, {sum(row[1]['flops'] for row in rows)} flops: {totals[0]:.2f} mW whole, "
          f"{totals[1]:.2f} mW steady (net {totals[2]:.2f}, {totals[3]:.2f})")


if __name__ == "__main__":
    main()
