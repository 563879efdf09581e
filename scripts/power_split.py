#!/usr/bin/env python3
# Generates the net-class capacitance, wire, pin and power tables of run record compact power
"""Usage: power_split.py NAME=LAYOUT_DIR,SIGNOFF_DIR NAME=LAYOUT_DIR,SIGNOFF_DIR [--nets FILE]

LAYOUT_DIR holds the routed final.def and final.spef, SIGNOFF_DIR the --out folder of a sign-off power run
on that layout, or a whole sign-off folder, whose frozen check may also have read the base release's DEF.
Differences are the second layout less the first."""

import collections
import hashlib
import json
import re
import sys
from pathlib import Path

LIBERTY = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
VOLTS = 1.2
DOMAINS = ["clk_core", "clk_adc", "clk_out", "clk_apb", "scan_clk"]
RESET_PORTS = ["por_n", "apb_presetn"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfr|dll|dlh|sdfb|dfrb|sdfr)")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)")


def plain(name):
    return name.replace("\\", "")


# Liberty
def expand(name):
    match = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
    return [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]


def read_liberty(paths):
    # Pins of a cell or of its buses; a scan flop's test_cell group holds pins of its own, which are skipped
    pins = {}
    for path in paths:
        cell = pin = bus = bus_type = None
        bus_pins = 0
        bus_capacitance = 0.0
        depth = cell_depth = pin_depth = bus_depth = 0
        direction = bus_direction = None
        capacitance = 0.0
        for line in open(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
            if match:
                cell, cell_depth = match.group(1), depth
            match = re.match(r"bus\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
            if match and cell and depth == cell_depth + 1:
                bus, bus_depth, bus_direction, bus_capacitance, bus_type, bus_pins = \
                    match.group(1), depth, None, 0.0, None, 0
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
            if match and cell and (depth == cell_depth + 1 or (bus and depth == bus_depth + 1)):
                pin, pin_depth = match.group(1), depth
                direction, capacitance = (bus_direction, bus_capacitance) if bus else (None, 0.0)
            if bus and not pin and depth == bus_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match:
                    bus_direction = match.group(1)
                match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", text)
                if match:
                    bus_capacitance = float(match.group(1))
                match = re.match(r"bus_type\s*:\s*\"?\w*?_(\d+)_(\d+)", text)
                if match:
                    bus_type = (int(match.group(1)), int(match.group(2)))
            if pin and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match:
                    direction = match.group(1)
                match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", text)
                if match:
                    capacitance = float(match.group(1))
            depth += text.count("{") - text.count("}")
            if pin and depth <= pin_depth:
                for name in expand(pin):
                    pins[(cell, name)] = (direction, capacitance)
                bus_pins += 1 if bus else 0
                pin = None
            if bus and depth <= bus_depth:
                if not bus_pins and bus_type:
                    for name in expand(f"{bus}[{bus_type[0]}:{bus_type[1]}]"):
                        pins[(cell, name)] = (bus_direction, bus_capacitance)
                bus = None
            if cell and depth <= cell_depth:
                cell = None
    return pins


# DEF: cells, ports, nets with their pins and wire length per layer
def read_def(path):
    cells, ports, nets, places = {}, {}, {}, {}
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if not section:
            for name in ("COMPONENTS", "PINS", "NETS"):
                if text.startswith(name + " "):
                    section = name
            continue
        if text.startswith("END " + section):
            section = None
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            fields = joined.split()
            cells[plain(fields[1])] = fields[2]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
            if match:
                places[plain(fields[1])] = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", joined)
            if match:
                ports[plain(match.group(2))] = plain(match.group(1))
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
                if place:
                    places["PIN " + plain(match.group(1))] = (int(place.group(1)) / 1000.0,
                                                               int(place.group(2)) / 1000.0)
        else:
            name = plain(joined.split()[1])
            head, _, routing = joined.partition("+ ROUTED")
            connections = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])]
            use = re.search(r"\+ USE (\w+)", head)
            nets[name] = {
                "pins": connections,
                "use": use.group(1) if use else "SIGNAL",
                "length": wire_length(routing),
            }
    return cells, ports, nets, places


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def wire_length(routing):
    length = collections.Counter()
    for piece in re.split(r"\bNEW\b", routing):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                index += 6
                continue
            if tokens[index] == "(":
                end = tokens.index(")", index)
                points.append(tokens[index + 1:end])
                index = end + 1
                continue
            index += 1
        last = None
        for point in points:
            x, y = point[0], point[1]
            if last:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = float(x), float(y)
            last = (x, y)
    return {layer: value / 1000.0 for layer, value in length.items()}


# SPEF: total and coupling capacitance of each net
def read_spef(path):
    names, caps, coupling = {}, {}, {}
    in_map = in_caps = False
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, plain(key))
                caps[net] = float(total)
                coupling[net] = 0.0
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps:
                fields = line.split()
                if len(fields) == 4:
                    coupling[net] += float(fields[3])
    return caps, coupling


# Activity of each driver pin or port, transitions per second
def read_activity(path):
    rates = {}
    for match in re.finditer(r'set "::so::activity\((.+?)\)" \{(\S+) (\S+)\}', Path(path).read_text()):
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_loads(path):
    loads = {}
    for match in re.finditer(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", Path(path).read_text()):
        loads[match.group(2)] = float(match.group(1))
    return loads


def read_instance_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (float(internal), float(switching), float(leakage))
    return power


def start_def(signoff_dir):
    # An ECO level's frozen check also reads its base release's DEF, which the check's own script names
    script = signoff_dir / "frozen" / "start.tcl"
    if not script.exists():
        return None
    match = re.search(r'^set ::so::file "(.+)"$', script.read_text(), re.M)
    if not match:
        sys.exit(f"power_split: {script} names no start DEF")
    return match.group(1)


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


class Layout:
    def __init__(self, name, layout_dir, signoff_dir):
        self.name = name
        layout_dir, signoff_dir = Path(layout_dir), Path(signoff_dir)
        self.signoff_dir = signoff_dir
        self.def_path = layout_dir / "final.def"
        self.cells, self.ports, self.nets, self.places = read_def(layout_dir / "final.def")
        self.layout_caps, self.layout_coupling = read_spef(layout_dir / "final.spef")
        self.signoff_caps, _ = read_spef(signoff_dir / "parasitics" / "typ_1p20V_25C.spef")
        self.activity = read_activity(signoff_dir / "activity" / "activity.tcl")
        self.loads = read_loads(signoff_dir / "power" / "ports.sdc")
        self.instance_power = read_instance_power(signoff_dir / "power" / "instances.tsv")
        self.libs = [LIBERTY] + sorted((signoff_dir / "power").glob("macro*.lib"))

    def annotate(self, pins):
        self.pin_lib = pins
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inst_nets = collections.defaultdict(list)
        for net, data in self.nets.items():
            for inst, pin in data["pins"]:
                if inst == "PIN":
                    continue
                direction = pins.get((self.cells.get(inst), pin), (None, 0.0))[0]
                self.inst_nets[inst].append((pin, net, direction))
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))
        self.classify()

    def pin_cap(self, net):
        total = 0.0
        for inst, pin in self.nets[net]["pins"]:
            if inst == "PIN":
                total += self.loads.get(pin, 0.0)
                continue
            direction, cap = self.pin_lib.get((self.cells.get(inst), pin), (None, 0.0))
            if direction != "output":
                total += cap
        return total

    def tree(self, roots, through):
        # Forward through buffers, inverters, muxes and clock gates from the root nets
        seen = {}
        for root, label in roots:
            stack = [root]
            while stack:
                net = stack.pop()
                if net in seen or net not in self.nets:
                    continue
                seen[net] = label
                for inst, pin in self.sinks[net]:
                    cell = self.cells.get(inst, "")
                    if not through.match(cell) or pin in ("S", "GATE", "SCE"):
                        continue
                    for out_pin, out_net, direction in self.inst_nets[inst]:
                        if direction == "output":
                            stack.append(out_net)
        return seen

    def classify(self):
        port_net = {port: net for net, port in self.ports.items()}
        self.net_class = {}

        # Clock trees by domain, functional clocks before the test clock
        clock = self.tree([(port_net[d], "clock " + d) for d in DOMAINS if d in port_net], PASS_THROUGH)
        buffers = re.compile(r"sg13g2_(buf|inv|dlygate)")
        scan_enable = self.tree([(port_net["scan_en"], "scan_en tree")], buffers)
        test_mode = self.tree([(port_net["test_mode"], "test_mode tree")], buffers)
        reset_roots = [(port_net[p], "reset tree") for p in RESET_PORTS if p in port_net]
        for net, (inst, pin) in self.driver.items():
            if inst.endswith("u_test_mux.u_mux"):
                reset_roots.append((net, "reset tree"))
        reset = self.tree(reset_roots, buffers)

        # Units by name, then spread over unnamed gates and nets
        label = {}
        for net in self.nets:
            if unit_of(net):
                label[net] = unit_of(net)
        inst_label = {inst: unit_of(inst) for inst in self.cells if unit_of(inst)}
        for _ in range(30):
            changed = 0
            for inst, connections in self.inst_nets.items():
                if inst in inst_label:
                    continue
                votes = collections.Counter(label[n] for _, n, _ in connections if n in label)
                if votes:
                    inst_label[inst] = votes.most_common(1)[0][0]
                    changed += 1
            for net, data in self.nets.items():
                if net in label:
                    continue
                votes = collections.Counter(inst_label[i] for i, _ in data["pins"] if i in inst_label)
                if votes:
                    label[net] = votes.most_common(1)[0][0]
                    changed += 1
            if not changed:
                break
        self.inst_label = inst_label

        for net, data in self.nets.items():
            driver = self.driver.get(net, ("", ""))[0]
            cell = self.cells.get(driver, "")
            if data["use"] in ("POWER", "GROUND"):
                continue
            if "tie" in cell:
                kind = "tie, spare groups" if driver.startswith("spare_") else "tie, netlist"
            elif driver.startswith("spare_"):
                kind = "spare outputs"
            elif net in clock:
                kind = clock[net]
            elif data["use"] == "CLOCK":
                kind = "clock other"
            elif net in scan_enable:
                kind = "scan_en tree"
            elif net in test_mode:
                kind = "test_mode tree"
            elif net in reset:
                kind = "reset tree"
            elif net in self.ports:
                kind = "port nets"
            else:
                kind = "signal " + label.get(net, "top")
            self.net_class[net] = kind

    def rows(self):
        result = collections.defaultdict(lambda: collections.Counter())
        for net, kind in self.net_class.items():
            row = result[kind]
            wire = self.layout_caps.get(net, 0.0)
            signoff_wire = self.signoff_caps.get(net, 0.0)
            pin = self.pin_cap(net)
            driver = self.driver.get(net)
            if driver:
                rate = self.activity.get(f"{driver[0]}.{driver[1]}", 0.0)
            else:
                rate = self.activity.get(self.ports.get(net, ""), 0.0)
            switched = 0.5 * 1e-12 * VOLTS ** 2 * rate * 1e3
            flop = bool(driver and SEQUENTIAL.match(self.cells.get(driver[0], "")))
            row["nets"] += 1
            row["wire_pf"] += wire
            row["coupling_pf"] += self.layout_coupling.get(net, 0.0)
            row["wire_switching_mw"] += signoff_wire * switched
            row["pin_switching_mw"] += pin * switched
            row["flop_switching_mw"] += (signoff_wire + pin) * switched if flop else 0.0
            if flop:
                row["flop_nets"] += 1
                row["flop_wire_pf"] += wire
                row["flop_length_um"] += sum(self.nets[net]["length"].values())
                row["flop_metal5_um"] += self.nets[net]["length"].get("Metal5", 0.0)
                points = [self.places.get(f"PIN {pin}" if inst == "PIN" else inst) for inst, pin in self.nets[net]["pins"]]
                row["flop_hpwl_um"] += half_perimeter([point for point in points if point])
            row["signoff_wire_pf"] += signoff_wire
            row["pin_pf"] += pin
            row["switching_mw"] += (signoff_wire + pin) * switched
            length = self.nets[net]["length"]
            row["length_um"] += sum(length.values())
            for layer, value in length.items():
                row[layer] += value
        return result

    def instance_rows(self):
        # Power of each cell under the class of the net that it drives; flops and macros under the clock
        # domain of their clock pin
        result = collections.defaultdict(lambda: collections.Counter())
        for inst, (internal, switching, leakage) in self.instance_power.items():
            cell = self.cells.get(inst, "")
            if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_antenna"):
                continue
            kind = None
            outputs = []
            for pin, net, direction in self.inst_nets.get(inst, []):
                if direction == "output":
                    outputs.append(net)
                if pin in ("CLK", "CLKA", "CLKB", "CLK_A", "CLK_B") and "slgcp" not in cell:
                    kind = "on " + self.net_class.get(net, "?").replace("clock ", "")
            if inst.startswith("spare_"):
                kind = "spare cells"
            elif cell.startswith("RM_IHPSG13"):
                kind = "SRAM macros"
            elif kind is None:
                kind = self.net_class.get(outputs[0], "?") if outputs else "no output"
                kind = kind.replace("clock ", "clock tree ").replace("signal ", "gates of ")
                kind = kind if kind.startswith(("clock", "gates")) else "drivers of " + kind
            elif SEQUENTIAL.match(cell):
                kind = "flops " + kind
            else:
                kind = "other clocked cells " + kind
            row = result[kind]
            row["cells"] += 1
            row["internal_mw"] += internal * 1e3
            row["switching_mw"] += switching * 1e3
            row["leakage_mw"] += leakage * 1e3
        return result


def table(title, header, lines):
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in lines:
        out.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    out += [rule, ""]
    print("\n".join(out))


def main(argv):
    layouts = []
    nets_file = None
    arguments = iter(argv)
    for argument in arguments:
        if argument == "--nets":
            nets_file = next(arguments)
            continue
        name, paths = argument.split("=", 1)
        layout_dir, signoff_dir = paths.split(",")
        layouts.append(Layout(name, layout_dir, signoff_dir))
    if len(layouts) < 2:
        sys.exit(__doc__)
    pins = read_liberty(sorted({lib for layout in layouts for lib in layout.libs}))
    for layout in layouts:
        layout.annotate(pins)

    names = [layout.name for layout in layouts]
    rows = [layout.rows() for layout in layouts]
    kinds = sorted(set().union(*rows), key=lambda k: (-max(r[k]["wire_pf"] for r in rows), k))

    def compare(title, key, scale, digits, kinds_shown):
        lines = []
        totals = [0.0] * len(rows)
        for kind in kinds_shown:
            values = [r[kind][key] * scale for r in rows]
            totals = [t + v for t, v in zip(totals, values)]
            lines.append([kind] + [f"{v:,.{digits}f}" for v in values] + [f"{values[-1] - values[0]:+,.{digits}f}"])
        lines.append(["total"] + [f"{t:,.{digits}f}" for t in totals] + [f"{totals[-1] - totals[0]:+,.{digits}f}"])
        table(title, ["class"] + names + ["difference"], lines)

    compare("Nets per class", "nets", 1, 0, kinds)
    compare("Wire capacitance per class, layout SPEF (pF)", "wire_pf", 1, 2, kinds)
    compare("Coupling part of the wire capacitance, layout SPEF (pF)", "coupling_pf", 1, 2, kinds)
    compare("Wire capacitance per class, sign-off typical SPEF (pF)", "signoff_wire_pf", 1, 2, kinds)
    compare("Pin capacitance per class, typical Liberty and port loads (pF)", "pin_pf", 1, 2, kinds)
    compare("Wire length per class (um)", "length_um", 1, 0, kinds)
    compare("Switching power per class, 0.5 C V2 with the workload's activity (mW)", "switching_mw", 1, 3, kinds)
    compare("Switching power on wire capacitance (mW)", "wire_switching_mw", 1, 3, kinds)
    compare("Switching power on pin capacitance (mW)", "pin_switching_mw", 1, 3, kinds)
    compare("Switching power on nets that flops drive (mW)", "flop_switching_mw", 1, 3, kinds)

    lines = []
    for label, key in (("wire length (um)", "length_um"), ("wire capacitance, layout SPEF (pF)", "wire_pf"),
                       ("coupling part (pF)", "coupling_pf"), ("wire capacitance, sign-off typical (pF)", "signoff_wire_pf")):
        values = [sum(r[k][key] for k in r) for r in rows]
        lines.append([label] + [f"{v:,.2f}" for v in values] + [f"{values[-1] - values[0]:+,.2f}"])
    per_um = [sum(r[k]["wire_pf"] for k in r) / sum(r[k]["length_um"] for k in r) * 1e3 for r in rows]
    lines.append(["layout SPEF per um (fF)"] + [f"{v:.4f}" for v in per_um] + [f"{per_um[-1] - per_um[0]:+.4f}"])
    coupling = [sum(r[k]["coupling_pf"] for k in r) / sum(r[k]["wire_pf"] for k in r) * 100 for r in rows]
    lines.append(["coupling share (%)"] + [f"{v:.1f}" for v in coupling] + [f"{coupling[-1] - coupling[0]:+.1f}"])
    table("Wire totals", ["figure"] + names + ["difference"], lines)

    lines = []
    for label, key in (("nets", "flop_nets"), ("half perimeter (um)", "flop_hpwl_um"), ("routed length (um)", "flop_length_um"),
                       ("of it on Metal5 (um)", "flop_metal5_um"), ("wire capacitance, layout SPEF (pF)", "flop_wire_pf"),
                       ("switching power (mW)", "flop_switching_mw")):
        values = [sum(r[k][key] for k in r) for r in rows]
        digits = 3 if key == "flop_switching_mw" else 0 if "um" in key or key == "flop_nets" else 2
        lines.append([label] + [f"{v:,.{digits}f}" for v in values] + [f"{values[-1] - values[0]:+,.{digits}f}"])
    table("Nets that flops drive", ["figure"] + names + ["difference"], lines)

    lines = []
    for layer in LAYERS:
        values = [sum(r[k][layer] for k in r) for r in rows]
        lines.append([layer] + [f"{v:,.0f}" for v in values] + [f"{values[-1] - values[0]:+,.0f}"])
    table("Wire length per layer, every signal and clock net (um)", ["layer"] + names + ["difference"], lines)

    for layer in ("Metal5", "Metal4", "Metal3", "Metal2"):
        compare(f"{layer} wire length per class (um)", layer, 1, 0, kinds)

    # Flops keep their names and their activity in both layouts, so their output nets pair up one to one
    first, last = layouts[0], layouts[-1]
    flop_nets = []
    for layout in (first, last):
        nets = {}
        for net, (inst, pin) in layout.driver.items():
            if SEQUENTIAL.match(layout.cells.get(inst, "")) and not inst.startswith("spare_"):
                rate = layout.activity.get(f"{inst}.{pin}", 0.0)
                cap = layout.signoff_caps.get(net, 0.0) + layout.pin_cap(net)
                nets[inst] = (layout.layout_caps.get(net, 0.0), 0.5 * cap * 1e-12 * VOLTS ** 2 * rate * 1e3, rate,
                              layout.nets[net]["length"].get("Metal5", 0.0))
        flop_nets.append(nets)
    paired = set(flop_nets[0]) & set(flop_nets[1])
    same_rate = sum(1 for f in paired if abs(flop_nets[0][f][2] - flop_nets[1][f][2]) <= 1e-3 * max(1.0, flop_nets[0][f][2]))
    by_unit = collections.defaultdict(collections.Counter)
    for flop in paired:
        before, after = flop_nets[0][flop], flop_nets[1][flop]
        row = by_unit[unit_of(flop) or "top"]
        row["flops"] += 1
        row["wire_pf"] += after[0] - before[0]
        row["metal5_um"] += after[3] - before[3]
        row["power_mw"] += after[1] - before[1]
        row["grew_mw"] += max(after[1] - before[1], 0.0)
        row["shrank_mw"] += min(after[1] - before[1], 0.0)
    lines = []
    total = collections.Counter()
    for unit in sorted(by_unit, key=lambda u: (-by_unit[u]["power_mw"], u)):
        row = by_unit[unit]
        total.update(row)
        lines.append([unit, f"{row['flops']:,}", f"{row['wire_pf']:+.2f}", f"{row['metal5_um']:+,.0f}",
                      f"{row['grew_mw']:+.3f}", f"{row['shrank_mw']:+.3f}", f"{row['power_mw']:+.3f}"])
    lines.append(["total", f"{total['flops']:,}", f"{total['wire_pf']:+.2f}", f"{total['metal5_um']:+,.0f}",
                  f"{total['grew_mw']:+.3f}", f"{total['shrank_mw']:+.3f}", f"{total['power_mw']:+.3f}"])
    table(f"Flop output nets paired by flop name, {last.name} less {first.name} ({len(paired):,} pairs, "
          f"{same_rate:,} with the same activity)",
          ["unit", "flops", "wire pF", "Metal5 um", "nets that grew mW", "nets that shrank mW", "switching mW"], lines)

    # Clock tree cells by master
    mixes = []
    for layout in layouts:
        mix = collections.defaultdict(collections.Counter)
        for net, kind in layout.net_class.items():
            driver = layout.driver.get(net)
            if not kind.startswith("clock") or not driver:
                continue
            internal, switching, _ = layout.instance_power.get(driver[0], (0.0, 0.0, 0.0))
            row = mix[(kind.replace("clock ", ""), layout.cells[driver[0]])]
            row["cells"] += 1
            row["power_mw"] += (internal + switching) * 1e3
        mixes.append(mix)
    lines = []
    for key in sorted(set().union(*mixes)):
        rows_here = [m[key] for m in mixes]
        lines.append([f"{key[0]} {key[1]}"] + [f"{r['cells']:,}" for r in rows_here]
                     + [f"{r['power_mw']:.3f}" for r in rows_here]
                     + [f"{rows_here[-1]['power_mw'] - rows_here[0]['power_mw']:+.3f}"])
    table("Clock tree cells by master, with their internal and switching power (mW)",
          ["domain and master"] + [f"cells {n}" for n in names] + [f"power {n}" for n in names] + ["difference"], lines)

    groups = [layout.instance_rows() for layout in layouts]
    group_kinds = sorted(set().union(*groups),
                         key=lambda k: (-max(g[k]["internal_mw"] + g[k]["switching_mw"] for g in groups), k))
    lines = []
    sums = [collections.Counter() for _ in groups]
    for kind in group_kinds:
        cells = [g[kind] for g in groups]
        totals = [c["internal_mw"] + c["switching_mw"] + c["leakage_mw"] for c in cells]
        for s, c in zip(sums, cells):
            s.update(c)
        lines.append([kind] + [f"{c['cells']:,}" for c in cells]
                     + [f"{c['internal_mw']:.3f} / {c['switching_mw']:.3f}" for c in cells]
                     + [f"{totals[-1] - totals[0]:+.3f}"])
    lines.append(["total"] + [f"{s['cells']:,}" for s in sums]
                 + [f"{s['internal_mw']:.3f} / {s['switching_mw']:.3f}" for s in sums]
                 + [f"{sum(sums[-1][k] for k in ('internal_mw', 'switching_mw', 'leakage_mw')) - sum(sums[0][k] for k in ('internal_mw', 'switching_mw', 'leakage_mw')):+.3f}"])
    table("Sign-off power per cell group, internal / switching (mW)",
          ["group"] + [f"cells {n}" for n in names] + [f"power {n}" for n in names] + ["difference"], lines)

    # Clock domains: their flops, other clocked cells and tree, from the groups above
    lines = []
    for domain in DOMAINS:
        kinds = [f"flops on {domain}", f"other clocked cells on {domain}", f"clock tree {domain}"]
        cells = [sum(g[k]["cells"] for k in kinds) for g in groups]
        totals = [sum(g[k][key] for k in kinds for key in ("internal_mw", "switching_mw", "leakage_mw")) for g in groups]
        lines.append([domain] + [f"{c:,}" for c in cells] + [f"{t:.3f}" for t in totals] + [f"{totals[-1] - totals[0]:+.3f}"])
    table("Sign-off power per clock domain, its flops, other clocked cells and clock tree (mW)",
          ["domain"] + [f"cells {n}" for n in names] + [f"power {n}" for n in names] + ["difference"], lines)

    # The cell table must add up to the sign-off's own figures, or the folders do not belong together
    failed = False
    for layout, group_sum in zip(layouts, sums):
        figures = json.loads((layout.signoff_dir / "report.json").read_text())["checks"]["power"]["figures"]
        for key in ("internal_power_mw", "switching_power_mw"):
            recorded = figures[key]["value"]
            summed = group_sum[key.replace("_power", "")]
            print(f"{layout.name} {key}: cells {summed:.4f}, sign-off {recorded:.4f}")
            if abs(summed - recorded) > 1e-3 * recorded:
                failed = True
        report = json.loads((layout.signoff_dir / "report.json").read_text())
        start = start_def(layout.signoff_dir)
        signed = [digest for path, digest in report["inputs"].items()
                  if path.endswith(".def") and not (start and start.endswith("/" + path))]
        measured = hashlib.sha256(layout.def_path.read_bytes()).hexdigest()
        print(f"{layout.name} {layout.def_path}: sha256 {measured[:12]}, sign-off read {[d[:12] for d in signed]}"
              + (f", frozen check's start {start}" if start else ""))
        if signed != [measured]:
            failed = True
    if failed:
        sys.exit("power_split: a sign-off folder was not made on its layout, or its cell table does not add up to its figures")

    if nets_file:
        with open(nets_file, "w") as out:
            out.write("layout\tnet\tclass\tdriver\tdriver_cell\tlayout_wire_pf\tsignoff_wire_pf\tpin_pf\trate_per_s\t"
                      + "\t".join(LAYERS) + "\n")
            for layout in layouts:
                for net, kind in layout.net_class.items():
                    driver = layout.driver.get(net)
                    rate = layout.activity.get(f"{driver[0]}.{driver[1]}", 0.0) if driver else \
                        layout.activity.get(layout.ports.get(net, ""), 0.0)
                    out.write("\t".join([layout.name, net, kind, driver[0] if driver else "PIN",
                                         layout.cells.get(driver[0], "") if driver else "PIN",
                                         f"{layout.layout_caps.get(net, 0.0):.6g}",
                                         f"{layout.signoff_caps.get(net, 0.0):.6g}",
                                         f"{layout.pin_cap(net):.6g}", f"{rate:.6g}"]
                                        + [f"{layout.nets[net]['length'].get(l, 0.0):.3f}" for l in LAYERS]) + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
