#!/usr/bin/env python3
# Enable cones of the integrated clock gates in a flat gate-level netlist, and what drives their test enables
"""Usage: enable_cones.py NETLIST --liberty FILE... --reference NETLIST --patch FILE --out TABLE [--flops FILE]

Gates found in the reference netlist are counted as old, the others as new. Each new gate's wrapper instance
must be one that the patch adds."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
TEST_ENABLE = "test_mode"


class ParseError(Exception):
    pass


# Liberty: pin directions, output functions and whether a cell holds state
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]:!*^+&|\'-]+|[(){};,]')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
        tokens = LIBERTY_TOKEN.findall(text)
        stack = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
                continue
            if token == ";":
                position += 1
                continue
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == "(":
                close = tokens.index(")", position)
                arguments = [argument.strip('"') for argument in tokens[position + 2:close] if argument != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    stack.append((token, arguments[0] if arguments else ""))
                    position = close + 2
                    parent = stack[-2] if len(stack) > 1 else ("", "")
                    if token == "cell":
                        cells[arguments[0]] = {"pins": {}, "functions": {}, "state": False, "memory": False}
                    elif token in ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory") \
                            and parent[0] == "cell":
                        cells[parent[1]]["state"] = True
                        cells[parent[1]]["memory"] |= token == "memory"
                else:
                    position = close + 1
                continue
            if following == ":":
                value = tokens[position + 2].strip('"')
                position += 3
                if stack and stack[-1][0] == "cell" and token == "clock_gating_integrated_cell":
                    cells[stack[-1][1]]["state"] = True
                # Pins and buses of the cell itself: a scan flop's test_cell and a bus's bits are passed over
                if len(stack) < 2 or stack[-2][0] != "cell" or stack[-1][0] not in ("pin", "bus"):
                    continue
                cell = stack[-2][1]
                pin = re.sub(r"\[.*", "", stack[-1][1])
                if token == "direction":
                    cells[cell]["pins"].setdefault(pin, value)
                elif token == "function":
                    cells[cell]["functions"][pin] = value
                continue
            raise ParseError(f"{path}: unexpected token {token!r}")
        if stack:
            raise ParseError(f"{path}: unbalanced braces")
    return cells


# Verilog: one flat module of cell instances, wires and plain assigns
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def fail(self, message):
        context = " ".join(self.tokens[self.position:self.position + 8])
        raise ParseError(f"{self.path}: {message} at token {self.position} ({context})")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        if self.next() != token:
            self.position -= 1
            self.fail(f"expected {token!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self):
        token = self.next()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.position -= 1
            self.fail("expected a name")
        return token

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.next() != "module":
                self.position -= 1
                self.fail("expected module")
            modules += 1
            if modules > 1:
                self.fail("more than one module (a flat netlist is expected)")
            self.module = self.name()
            self.expect("(")
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.next()
            self.next()
            self.expect(";")
            while self.peek() != "endmodule":
                self.item()
            self.next()
        if modules == 0:
            raise ParseError(f"{self.path}: no module")

    def bounds(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        low = high
        if self.peek() == ":":
            self.next()
            low = int(self.next())
        self.expect("]")
        return high, low

    def item(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.next()
            span = self.bounds()
            while True:
                name = self.name()
                self.ranges[name] = span
                if keyword != "wire":
                    self.ports[name] = keyword
                if self.next() == ";":
                    break
                self.position -= 1
                self.expect(",")
            return
        if keyword == "assign":
            self.next()
            left = self.expression()
            self.expect("=")
            right = self.expression()
            self.expect(";")
            if len(left) != len(right):
                self.fail("assign of unequal widths")
            self.assigns.extend(zip(left, right))
            return
        master = self.name()
        if self.peek() == "#":
            self.fail("parameterized instance")
        instance = self.name()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.next()
        self.expect(";")
        if instance in self.instances:
            self.fail(f"instance {instance} twice")
        self.instances[instance] = (master, pins)

    def expression(self):
        if self.peek() == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    self.position -= 1
                    self.fail("expected , or }")
        token = self.peek()
        if re.match(r"\d+'", token):
            self.next()
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] not in "bB" or len(digits) != int(width):
                self.fail("only binary constants of their full width are read")
            return [f"1'b{digit}" for digit in digits]
        name = self.name()
        span = self.bounds() if self.peek() == "[" else None
        if span is None:
            declared = self.ranges.get(name)
            if declared is None:
                return [name]
            span = declared
        elif span[0] == span[1] and self.ranges.get(name) is None:
            self.fail(f"bit select of {name}, which is no bus")
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        for name, direction in netlist.ports.items():
            for bit in self.bits(name):
                if direction == "input":
                    self.drive(bit, ("port", name))
                else:
                    self.loads[bit].append(("port", name))
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    raise ParseError(f"{netlist.path}: {master} ({instance}) has pins but no Liberty")
                continue
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise ParseError(f"{netlist.path}: {master} has no pin {pin} ({instance})")
                for bit in bits:
                    if direction == "output":
                        self.drive(bit, (instance, pin))
                    else:
                        self.loads[bit].append((instance, pin))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))
            self.loads[right].append(("assign", left))

    def bits(self, name):
        span = self.netlist.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def drive(self, net, driver):
        if net in self.drivers:
            raise ParseError(f"{self.netlist.path}: net {net} has two drivers")
        self.drivers[net] = driver

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def kind(self, instance):
        cell = self.cells[self.master(instance)]
        if cell["state"]:
            return "macro" if cell["memory"] else "flop"
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        if not all(cell["functions"].get(pin) for pin, direction in cell["pins"].items() if direction == "output"):
            raise ParseError(f"{self.master(instance)} ({instance}) has an output with neither function nor state")
        if not inputs:
            return "tie"
        return "buffer" if len(inputs) == 1 else "logic"

    def source(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        driver = self.drivers.get(net)
        if driver is None:
            raise ParseError(f"{self.netlist.path}: net {net} has no driver")
        return driver

    def test_enable(self, net):
        # Back through buffers and inverters to a port; an odd count of inverters is reported, not followed
        inverted = False
        stages = 0
        while True:
            where, pin = self.source(net)
            if where in ("port", "constant"):
                return pin, stages, inverted
            if where == "assign":
                net = pin
                continue
            master, pins = self.netlist.instances[where]
            if self.kind(where) != "buffer":
                return f"{where} ({master})", stages, inverted
            source = next(name for name, direction in self.cells[master]["pins"].items() if direction == "input")
            function = self.cells[master]["functions"][pin].replace(" ", "")
            if function not in (source, f"!{source}", f"!({source})"):
                return f"{where} ({master})", stages, inverted
            inverted ^= function.startswith("!")
            stages += 1
            net = pins[source][0]

    def cone(self, net):
        cells = set()
        sources = defaultdict(set)
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            where, pin = self.source(net)
            if where == "constant":
                sources["tie"].add(pin)
                continue
            if where == "port":
                sources["port"].add(pin)
                continue
            if where == "assign":
                pending.append(pin)
                continue
            kind = self.kind(where)
            if kind in ("flop", "macro", "tie"):
                sources[kind].add(where if kind != "macro" else f"{where}.{pin}:{net}")
                continue
            cells.add(where)
            master, pins = self.netlist.instances[where]
            for name, bits in pins.items():
                if self.cells[master]["pins"][name] == "input":
                    pending.extend(bits)
        return cells, sources


def scan_pin(graph, instance, pin):
    # Scan data and scan enable pins of a flop are observed only in shift
    return graph.kind(instance) == "flop" and pin in ("SCD", "SCE")


def enable_only_flops(graph, gate_enables):
    # A flop whose every functional path ends at a clock gate's enable pin
    memo = {}

    def only_enables(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        result = True
        for where, pin in graph.loads.get(net, []):
            if where == "port":
                result = False
            elif where == "assign":
                result = only_enables(pin)
            elif (where, pin) in gate_enables or scan_pin(graph, where, pin):
                continue
            elif graph.kind(where) in ("buffer", "logic"):
                master, pins = graph.netlist.instances[where]
                outputs = [bit for name, bits in pins.items()
                           if graph.cells[master]["pins"][name] == "output" for bit in bits]
                result = all(only_enables(bit) for bit in outputs)
            else:
                result = False
            if not result:
                break
        memo[net] = result
        return result

    flops = []
    for instance, (master, pins) in graph.netlist.instances.items():
        if master not in graph.cells or graph.kind(instance) != "flop" or master == GATE_CELL:
            continue
        outputs = [bit for name, bits in pins.items()
                   if graph.cells[master]["pins"][name] == "output" for bit in bits]
        if outputs and all(graph.loads.get(bit) for bit in outputs) and all(only_enables(bit) for bit in outputs):
            flops.append(instance)
    return sorted(flops)


def gate_names(netlist):
    return sorted(name for name, (master, _) in netlist.instances.items() if master == GATE_CELL)


def wrapper(name):
    parts = name.lstrip("\\").split(".")
    return parts[-2] if len(parts) > 1 else parts[-1]


def patch_wrappers(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\+\s*clock_gate\s+(\w+)\s*\(", line)
        if match:
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist)
        reference = Netlist(arguments.reference)
        graph = Graph(netlist, cells)
    except (ParseError, OSError, ValueError) as error:
        print(f"enable_cones: {error}")
        return 1

    faults = []
    gates = gate_names(netlist)
    if not gates:
        print(f"enable_cones: no {GATE_CELL} in {arguments.netlist}")
        return 1
    old = set(gate_names(reference))
    added = patch_wrappers(arguments.patch)
    new_wrappers = {wrapper(gate) for gate in gates if gate not in old}
    for name in sorted(new_wrappers - added):
        faults.append(f"new gate wrapper {name} is not added by {arguments.patch}")
    for name in sorted(added - new_wrappers):
        faults.append(f"{arguments.patch} adds {name}, which no new gate has")
    for gate in sorted(old - set(gates)):
        faults.append(f"{gate} of the reference is missing")

    rows = []
    unions = {"old": set(), "new": set()}
    sources = {"old": defaultdict(set), "new": defaultdict(set)}
    gate_enables = set()
    try:
        for gate in gates:
            group = "old" if gate in old else "new"
            pins = netlist.instances[gate][1]
            if len(pins.get("SCE", [])) != 1 or len(pins.get("GATE", [])) != 1:
                faults.append(f"{gate}: SCE or GATE unconnected")
                continue
            driver, stages, inverted = graph.test_enable(pins["SCE"][0])
            if driver != TEST_ENABLE or inverted:
                faults.append(f"{gate}: SCE comes from {driver}{' inverted' if inverted else ''}, not {TEST_ENABLE}")
            gate_enables.add((gate, "GATE"))
            cone, cone_sources = graph.cone(pins["GATE"][0])
            unions[group] |= cone
            for kind, names in cone_sources.items():
                sources[group][kind] |= names
            buffers = sum(graph.kind(cell) == "buffer" for cell in cone)
            rows.append((gate.lstrip("\\"), "2.1" if group == "old" else "new", f"{driver}/{stages}",
                         len(cone), buffers, len(cone_sources["flop"]), len(cone_sources["macro"]),
                         ",".join(sorted(cone_sources["port"])) or "-", len(cone_sources["tie"])))
        flops = enable_only_flops(graph, gate_enables)
    except ParseError as error:
        print(f"enable_cones: {error}")
        return 1

    everything = unions["old"] | unions["new"]
    every_source = {kind: sources["old"][kind] | sources["new"][kind] for kind in ("flop", "macro", "port", "tie")}
    width = max(len(row[0]) for row in rows)
    header = ("gate", "set", "SCE from/stages", "cells", "buffers", "flops", "SRAM bits", "ports", "ties")
    lines = [f"Enable cones of {len(gates)} clock gates in {arguments.netlist}",
             f"old: in {arguments.reference}; new: added by {arguments.patch}",
             "cells are the combinational cells of a cone; buffers counts the one-input cells among them", ""]
    lines.append(f"{header[0]:<{width}}  {header[1]:<4} {header[2]:<16} " + " ".join(f"{h:>9}" for h in header[3:]))
    for row in rows:
        lines.append(f"{row[0]:<{width}}  {row[1]:<4} {row[2]:<16} " + " ".join(f"{v:>9}" for v in row[3:]))
    lines += ["", f"{'union (each cell once)':<28} {'gates':>6} {'cells':>7} {'buffers':>8} {'flops':>7} {'SRAM bits':>10}"]
    for label, group_cells, group_sources, count in (
            ("2.1 gates", unions["old"], sources["old"], sum(row[1] == "2.1" for row in rows)),
            ("new gates", unions["new"], sources["new"], sum(row[1] == "new" for row in rows)),
            ("all gates", everything, every_source, len(rows))):
        buffers = sum(graph.kind(cell) == "buffer" for cell in group_cells)
        lines.append(f"{label:<28} {count:>6} {len(group_cells):>7} {buffers:>8} "
                     f"{len(group_sources['flop']):>7} {len(group_sources['macro']):>10}")
    lines.append(f"{'shared by 2.1 and new gates':<28} {'':>6} {len(unions['old'] & unions['new']):>7}")
    lines += ["", f"ports in the cones: {', '.join(sorted(every_source['port'])) or 'none'}",
              f"flops whose every functional load is in an enable cone: {len(flops)}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if arguments.flops:
        Path(arguments.flops).write_text("".join(flop.lstrip("\\") + "\n" for flop in flops))

    print("\n".join(lines[-8:]))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"enable_cones: {len(gates)} gates ({sum(row[1] == '2.1' for row in rows)} of 2.1), "
          f"{len(everything)} cells in the union of their enable cones, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
