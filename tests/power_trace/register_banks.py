#!/usr/bin/env python3
"""Register banks of an RTL copy and the idle-edge probe that watches them in the top-level bench.

Yosys elaborates the copy flat. A bank is the group of flops that one always block (one generate scope,
one instance) writes on one clock under one enable, as the enable extraction of Yosys finds it. The probe
is bound into the bench and counts, for every bank, its clock edges and the edges at which no bit of
the bank changes, over the whole run and over the event-free pulses 1 to 2 and 17 to 18.
"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

BENCH = "rivulet_das_tb"
BLACK_BOXES = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist", "sg13g2_slgcp_1"]
ROOT_CLOCKS = {"clk_core_root": "clk_core", "clk_adc_root": "clk_adc", "clk_out_root": "clk_out",
               "clk_apb_root": "clk_apb"}


def elaborate(files, work):
    """Flat netlist after proc (register names) and after enable extraction (enables)"""
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as out:
        out.write("\n".join(files) + "\n")
    script = os.path.join(work, "banks.ys")
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    with open(script, "w") as out:
        out.write(f"read_slang --top rivulet_das --ignore-assertions {boxes} -f {listing}\n"
                  "hierarchy -top rivulet_das\nproc\nopt_clean\n"
                  f"write_json {work}/proc.json\n"
                  "opt_dff -nosdff\nopt_clean\n"
                  f"write_json {work}/enables.json\n")
    log = os.path.join(work, "banks.log")
    result = subprocess.run(["yosys", "-q", "-s", script, "-l", log], env=dict(os.environ, TMPDIR="/tmp"),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f"register_banks: elaboration failed, see {log}")
    with open(os.path.join(work, "proc.json")) as proc, open(os.path.join(work, "enables.json")) as enables:
        return json.load(proc)["modules"]["rivulet_das"], json.load(enables)["modules"]["rivulet_das"]


def public_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    return names


def net_name(names, bit):
    """Shortest public name of a net, top level first"""
    if not isinstance(bit, int):
        return None
    candidates = sorted(names.get(bit, []), key=lambda item: (item[0].count("."), len(item[0]), item[0]))
    if not candidates:
        return None
    name, index = candidates[0]
    width, offset = _widths[name]
    return name if width == 1 else f"{name}[{index + offset}]"


_widths = {}


def src_line(cell):
    source = cell["attributes"].get("src", "")
    match = re.search(r"([^/]+\.sv):(\d+)", source)
    return f"{match.group(1)}:{match.group(2)}" if match else "?"


def find_banks(proc, enables):
    for name, net in enables["netnames"].items():
        _widths[name] = (len(net["bits"]), net.get("offset", 0))
    names = public_names(enables)

    # Register of every flop bit: the variable (or array element) that proc named its driver after. The two
    # netlists number their nets apart, so a bit is found again by its public names.
    proc_names = public_names(proc)
    register_of_name = {}
    for cell_name, cell in proc["cells"].items():
        if "dff" not in cell["type"]:
            continue
        if not cell_name.startswith("$driver$"):
            sys.exit(f"register_banks: flop {cell_name} has no register name")
        register = cell_name[len("$driver$"):]
        width = len(cell["connections"]["Q"])
        for index, bit in enumerate(cell["connections"]["Q"]):
            for public in proc_names[bit]:
                register_of_name[public] = (register, index, width)
    register_of = {}
    for bit, publics in names.items():
        for public in publics:
            if public in register_of_name:
                register_of[bit] = register_of_name[public]
                break

    banks = collections.OrderedDict()
    for cell_name in sorted(enables["cells"]):
        cell = enables["cells"][cell_name]
        if "dff" not in cell["type"]:
            continue
        clock = net_name(names, cell["connections"]["CLK"][0])
        enable_bit = cell["connections"].get("EN", [None])[0]
        enable = ""
        if enable_bit is not None:
            enable = net_name(names, enable_bit) or "(expression)"
            if not cell["parameters"].get("EN_POLARITY", "1").endswith("1"):
                enable = "!" + enable
        line = src_line(cell)
        for bit in cell["connections"]["Q"]:
            register, index, width = register_of[bit]
            scope = re.sub(r"\.[^.]*$", "", register) if "." in register else ""
            key = (line, scope, clock, enable, enable_bit)
            bank = banks.setdefault(key, collections.OrderedDict())
            bank.setdefault(register, [width, []])[1].append(index)

    # Clock gates: each gated clock net and the clock it gates
    gated_from = {}
    for cell in enables["cells"].values():
        if cell["type"] == "sg13g2_slgcp_1":
            gated_from[net_name(names, cell["connections"]["GCLK"][0])] = net_name(names, cell["connections"]["CLK"][0])

    def root_of(clock):
        while clock in gated_from:
            clock = gated_from[clock]
        return clock

    rows = []
    for (line, scope, clock, enable, _), registers in banks.items():
        unit = scope.split(".")[0] if scope else "top"
        unit = unit[2:] if unit.startswith("u_") else unit
        short = [register[len(scope) + 1:] if scope else register for register in registers]
        flops = sum(len(bits) for _, bits in registers.values())
        name = f"{scope}.{short[0]}" if scope else short[0]
        if len(short) > 1:
            name += f"+{len(short) - 1}"
        rows.append({"bank": name, "unit": unit, "clock": ROOT_CLOCKS.get(clock, clock), "clock_net": clock,
                     "root_net": root_of(clock),
                     "flops": flops, "enable": enable, "source": line, "registers": registers})
    rows.sort(key=lambda row: (row["unit"], row["source"], row["bank"]))
    seen = collections.Counter(row["bank"] for row in rows)
    for row in rows:
        if seen[row["bank"]] > 1:
            row["bank"] += "@" + row["source"].split(":")[1]
    return rows


def probe(rows, path):
    lines = ["// Generated by tests/power_trace/register_banks.py: idle clock edges of every register bank", "",
             "module idle_probe;", "",
             "  localparam int BANKS = %d;" % len(rows), "",
             "  // Pulse windows from the ADC marker as the block samples it",
             "  int markers = 0;", "  realtime marker_time [0:31];", "  bit steady = 1'b0;", "",
             f"  always @(posedge {BENCH}.clk_adc) begin",
             f"    if ({BENCH}.adc_marker === 1'b1) begin",
             "      if (markers < 32) marker_time[markers] = $realtime;",
             "      markers++;",
             "      if (markers == 2 || markers == 18) steady = 1'b1;",
             "      if (markers == 4) steady = 1'b0;",
             "    end", "  end", "",
             "  // No marker 19 is sent, so the second window closes two marker periods after marker 17",
             "  initial begin",
             "    wait (markers == 18);",
             "    #(2.0 * (marker_time[2] - marker_time[1]));",
             "    steady = 1'b0;", "  end", "",
             "  longint edges [BANKS];", "  longint idle [BANKS];",
             "  longint steady_edges [BANKS];", "  longint steady_idle [BANKS];", ""]
    for number, row in enumerate(rows):
        parts = []
        for register, (width, bits) in row["registers"].items():
            reference = f"{BENCH}.dut.{register}"
            if len(bits) == width:
                parts.append(reference)
            else:
                flat = f"flat_{number}_{len(parts)}"
                lines.append(f"  logic [{width - 1}:0] {flat};")
                lines.append(f"  assign {flat} = {reference};")
                parts.extend(f"{flat}[{bit}]" for bit in sorted(bits, reverse=True))
        lines += [f"  // {row['bank']} ({row['flops']} flops, {row['source']})",
                  f"  logic [{row['flops'] - 1}:0] bank_{number}, last_{number};",
                  f"  bit seen_{number}, in_window_{number};",
                  f"  assign bank_{number} = {{{', '.join(parts)}}};",
                  f"  always @(posedge {BENCH}.dut.{row['clock_net']}) begin",
                  f"    if (seen_{number} && bank_{number} === last_{number}) begin",
                  f"      idle[{number}]++;",
                  f"      if (in_window_{number}) steady_idle[{number}]++;",
                  "    end",
                  f"    edges[{number}]++;",
                  f"    if (steady) steady_edges[{number}]++;",
                  f"    last_{number} = bank_{number};",
                  f"    seen_{number} = 1'b1;",
                  f"    in_window_{number} = steady;",
                  "  end", ""]
    lines += ["  final begin",
              "    for (int k = 0; k < markers && k < 32; k++) $display(\"IDLE_MARKER %0d %0.3f\", k, marker_time[k]);",
              "    $display(\"IDLE_END %0.3f\", $realtime);",
              "    for (int b = 0; b < BANKS; b++)",
              "      $display(\"IDLE_BANK %0d %0d %0d %0d %0d\", b, edges[b], idle[b], steady_edges[b], steady_idle[b]);",
              "  end", "", "endmodule", "", f"bind {BENCH} idle_probe u_idle_probe();", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", help="source list of the copy (design files, one a line)")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models that the RTL instantiates")
    parser.add_argument("--out", required=True, help="output folder: banks.json, idle_probe.sv")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.files) as listing:
        files = [line.strip() for line in listing if line.strip() and not line.startswith(("-", "+"))]
    with tempfile.TemporaryDirectory(dir=args.out) as work:
        proc, enables = elaborate(files + args.models, work)
    rows = find_banks(proc, enables)
    with open(os.path.join(args.out, "banks.json"), "w") as out:
        json.dump(rows, out, indent=1)
    probe(rows, os.path.join(args.out, "idle_probe.sv"))
    print(f"{len(rows)} banks, {sum(row['flops'] for row in rows)} flops")


if __name__ == "__main__":
    main()
