#!/usr/bin/env python3
"""Functional ECO patch: the logic that differs between two synthesized netlists, as edits to a routed database.

Resynthesis maps untouched logic differently, so the two netlists are compared by function, with every
register, macro and port as a shared free variable. An input pin whose cone has the same structure in both is
unchanged. Otherwise both are simulated on the same random values, and a pin whose values differ has changed;
where they agree, a SAT solver decides. A changed pin's cone is copied from the patched netlist down to nets
that the base netlist already has, each such reuse proved by the solver as well.
"""

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# A net is reused only when its values are this far from constant, since a rare function can equal
# another by chance on random patterns
DISTINCT = 64
BUFFER = re.compile(r"sg13g2_buf_\d+$")
COMMUTATIVE = re.compile(r"sg13g2_(n?and|n?or|xn?or)[234]_\d+$")
COMBINATIONAL_NAME = re.compile(r"^_\d+_$")
# A new register takes its clock and reset from the net of an existing one on the same tree
TREE_PINS = ("CLK", "RESET_B")


def parse_liberty(paths):
    """Output pins and their logic functions, by cell"""
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
                    FORMULAS[(cell, pin)] = parse_formula(match.group(1))
    return outputs, functions


FORMULAS = {}


def parse_formula(text):
    """A Liberty function as a nested tuple: ('not', x), ('and', ...), ('or', ...), ('xor', a, b), pin names"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = expression()
            take()
            return inner
        return token

    def term():
        parts = [primary()]
        while peek() == "*":
            take()
            parts.append(primary())
        return parts[0] if len(parts) == 1 else ("and",) + tuple(parts)

    def xor_term():
        left = term()
        while peek() == "^":
            take()
            left = ("xor", left, term())
        return left

    def expression():
        parts = [xor_term()]
        while peek() == "+":
            take()
            parts.append(xor_term())
        return parts[0] if len(parts) == 1 else ("or",) + tuple(parts)

    return expression()


def smt_formula(formula, pins):
    if isinstance(formula, str):
        if formula in ("0", "1"):
            return "false" if formula == "0" else "true"
        return pins[formula]
    operator = formula[0]
    return "(%s %s)" % (operator, " ".join(smt_formula(part, pins) for part in formula[1:]))


def compile_function(function):
    text = function.strip()
    if text in ("0", "1"):
        return compile("0" if text == "0" else "MASK", function, "eval")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), text)
    return compile("(%s) & MASK" % text, function, "eval")


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Instances as name -> (cell, {pin: [nets, msb first]}), and the ports"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, flags=re.M):
        body = re.sub(r"\[\d+:\d+\]", "", body)
        for name in body.split(","):
            ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*?)\)\s*(?:,|$)", body, flags=re.S):
            pins[pin] = [normal(net) for net in split_bits(nets)] if nets.strip() else []
        instances[normal(name)] = (cell, pins)
    return instances, ports


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, outputs, functions):
        self.instances, self.ports = parse_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    key = (name, pin, bit if len(nets) > 1 else None)
                    if pin in outputs.get(cell, ()):
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        self.values = {}
        self.signatures = {}
        self.intern = {}

    def is_combinational(self, name):
        return bool(COMBINATIONAL_NAME.match(name))

    def value(self, net):
        """The net's values on the shared random patterns; every named cell's output is a free variable"""
        if net in self.values:
            return self.values[net]
        driver = self.driver.get(net)
        if driver is None:
            result = leaf_value(("net", net))
        else:
            name, pin, bit = driver
            cell, pins = self.instances[name]
            if not self.is_combinational(name):
                result = leaf_value(("cell", name, pin, bit))
            else:
                inputs = {input_pin: self.value(nets[0]) for input_pin, nets in pins.items()
                          if input_pin not in self.outputs[cell] and nets}
                result = eval(self.functions[(cell, pin)], {"MASK": MASK}, {"v": inputs})
        self.values[net] = result
        return result

    def signature(self, net):
        """A number for the structure of the logic that drives a net, shared through self.intern"""
        if net in self.signatures:
            return self.signatures[net]
        driver = self.driver.get(net)
        if driver is None:
            key = ("net", net)
        else:
            name, pin, bit = driver
            cell, pins = self.instances[name]
            if not self.is_combinational(name):
                key = ("cell", name, pin, bit)
            elif BUFFER.match(cell):
                result = self.signature(pins["A"][0])
                self.signatures[net] = result
                return result
            else:
                inputs = [(input_pin, self.signature(nets[0])) for input_pin, nets in sorted(pins.items())
                          if input_pin not in self.outputs[cell] and nets]
                if COMMUTATIVE.match(cell):
                    inputs = sorted(value for _, value in inputs)
                key = (re.sub(r"_\d+$", "", cell), pin, tuple(inputs))
        result = self.intern.setdefault(key, len(self.intern))
        self.signatures[net] = result
        return result

    def leaf(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "net " + net
        name, pin, bit = driver
        if not self.is_combinational(name):
            return "cell %s %s %s" % (name, pin, bit)
        return None

    def smt(self, net, tag, lines, leaves, done):
        """SMT-LIB definitions of a net's cone; returns the net's symbol"""
        if (tag, net) in done:
            return done[(tag, net)]
        leaf = self.leaf(net)
        if leaf is not None:
            leaves.add(leaf)
            done[(tag, net)] = "|%s|" % leaf
            return done[(tag, net)]
        symbol = "|%s %s|" % (tag, net)
        name, pin, bit = self.driver[net]
        cell, pins = self.instances[name]
        operands = {input_pin: self.smt(nets[0], tag, lines, leaves, done) for input_pin, nets in pins.items()
                    if input_pin not in self.outputs[cell] and nets}
        lines.append("(define-fun %s () Bool %s)" % (symbol, smt_formula(FORMULAS[(cell, pin)], operands)))
        done[(tag, net)] = symbol
        return symbol

    def endpoints(self):
        """Every input pin of a named cell and every output port bit, with the net that it reads"""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_combinational(name):
                continue
            for pin, nets in pins.items():
                if pin in self.outputs.get(cell, ()):
                    continue
                for bit, net in enumerate(reversed(nets)):
                    points[(name, pin, bit if len(nets) > 1 else None)] = net
        for net in list(self.driver) + list(self.loads):
            if re.sub(r"\[\d+\]$", "", net) in self.ports and self.ports[re.sub(r"\[\d+\]$", "", net)] == "output":
                points[("port", net, None)] = net
        return points


class Solver:
    """Asks whether base nets and patched nets can differ, many pairs to one solver run"""

    def __init__(self, base, patched):
        self.base = base
        self.patched = patched
        self.queries = 0
        self.undecided = 0

    def query(self, base_net, patched_net):
        lines = []
        leaves = set()
        done = {}
        left = self.base.smt(base_net, "b", lines, leaves, done)
        right = self.patched.smt(patched_net, "p", lines, leaves, done)
        declarations = ["(declare-const |%s| Bool)" % leaf for leaf in sorted(leaves)]
        return "\n".join(["(push)"] + declarations + lines + ["(assert (distinct %s %s))" % (left, right),
                                                              "(check-sat)", "(pop)"])

    def equal_many(self, pairs):
        if not pairs:
            return []
        script = "(set-option :timeout 5000)\n" + "\n".join(self.query(*pair) for pair in pairs) + "\n"
        run = subprocess.run(["z3", "-in"], input=script, capture_output=True, text=True)
        answers = run.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            sys.exit("eco_patch: the solver gave %d answers to %d queries: %s" % (len(answers), len(pairs),
                                                                                 run.stdout[-300:]))
        self.queries += len(pairs)
        self.undecided += answers.count("unknown")
        return [answer == "unsat" for answer in answers]

    def equal(self, base_net, patched_net):
        return self.equal_many([(base_net, patched_net)])[0]


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def distinct(value):
    ones = bin(value).count("1")
    return DISTINCT <= ones <= PATTERNS - DISTINCT


def compare(base, patched, solver, patched_units):
    """Registers added and removed, and the register inputs and output ports whose function changed"""
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    new_cells = sorted(name for name in patched.instances
                       if not patched.is_combinational(name) and name not in base.instances)
    gone_cells = sorted(name for name in base.instances
                        if not base.is_combinational(name) and name not in patched.instances)
    changed = []
    to_prove = []
    for point, net in sorted(patched_points.items()):
        if point[0] in new_cells:
            continue
        if point not in base_points:
            changed.append(point)
        elif base.signature(base_points[point]) == patched.signature(net):
            continue
        elif base.value(base_points[point]) != patched.value(net):
            changed.append(point)
        elif point[0].startswith(tuple(patched_units)):
            to_prove.append(point)
    proved = solver.equal_many([(base_points[point], patched_points[point]) for point in to_prove])
    changed = sorted(changed + [point for point, equal in zip(to_prove, proved) if not equal])
    return new_cells, gone_cells, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base", help="netlist that the routed database was built from")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the routed database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patched-units", nargs="+", required=True,
                        help="instance prefixes of the units that the patch touches; an input pin elsewhere whose "
                             "values agree is taken as unchanged, which the final equivalence check confirms")
    arguments = parser.parse_args()

    outputs, functions = parse_liberty(arguments.liberty)
    base = Netlist(arguments.base, outputs, functions)
    patched = Netlist(arguments.patched, outputs, functions)
    if set(base.ports) != set(patched.ports):
        sys.exit("eco_patch: the ports differ: %s" % sorted(set(base.ports) ^ set(patched.ports)))

    base_points = base.endpoints()
    patched_points = patched.endpoints()
    patched.intern = base.intern
    solver = Solver(base, patched)

    def same(base_net, patched_net):
        if base.signature(base_net) == patched.signature(patched_net):
            return True
        if base.value(base_net) != patched.value(patched_net):
            return False
        return solver.equal(base_net, patched_net)

    # Base nets by value; a net driven by a gate is preferred to a buffer's, which the layout may have removed
    base_by_value = {}
    for net in list(base.driver) + list(base.loads):
        value = base.value(net)
        driver = base.driver.get(net)
        buffered = driver is not None and BUFFER.match(base.instances[driver[0]][0])
        if value not in base_by_value or (not buffered and base_by_value[value][1]):
            base_by_value[value] = (net, buffered)

    new_cells, gone_cells, changed = compare(base, patched, solver, arguments.patched_units)

    # Copy each changed cone down to the nets whose values the base already has
    copied = {}
    new_nets = {}
    edits = []

    def source_of(net):
        value = patched.value(net)
        if value in base_by_value and (distinct(value) or value in (0, MASK)) \
                and same(base_by_value[value][0], net):
            base_net = base_by_value[value][0]
            driver = base.driver.get(base_net)
            if driver is None:
                return ("net", base_net)
            name, pin, bit = driver
            if bit is not None:
                return ("net", base_net)
            return ("base", name, pin, base_net)
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit("eco_patch: %s has no driver in the patched netlist and no twin in the base" % net)
        name, pin, bit = driver
        cell, pins = patched.instances[name]
        if not patched.is_combinational(name):
            if bit is not None:
                sys.exit("eco_patch: %s comes from a bus pin of %s, which the base lacks" % (net, name))
            return ("cell", name, pin)
        if BUFFER.match(cell):
            return source_of(pins["A"][0])
        if net not in new_nets:
            new_nets[net] = "%s_net_%d" % (arguments.prefix, len(new_nets))
            copy = "%s_cell_%d" % (arguments.prefix, len(copied))
            copied[name] = copy
            edits.append(("cell", copy, cell))
            edits.append(("drive", copy, pin, new_nets[net]))
            for input_pin, nets in sorted(pins.items()):
                if input_pin in outputs[cell] or not nets:
                    continue
                edits.append(("load", copy, input_pin, source_of(nets[0])))
        return ("new", new_nets[net])

    for name in new_cells:
        edits.append(("register", name, patched.instances[name][0]))
    new_points = sorted(point for point in patched_points if point[0] in new_cells)
    for point in changed + new_points:
        name, pin, bit = point
        if name in new_cells and pin in TREE_PINS:
            net = patched_points[point]
            siblings = sorted(load[0] for load in patched.loads[net]
                              if load[1] == pin and load[0] in base.instances and load[0] not in new_cells)
            if not siblings:
                sys.exit("eco_patch: %s/%s has no existing register on its net %s" % (name, pin, net))
            edits.append(("sibling", point, siblings[:16]))
        else:
            edits.append(("endpoint", point, source_of(patched_points[point])))

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by flow/eco_patch.py from %s and %s; do not edit\n"
                  % (arguments.base, arguments.patched))
        for edit in edits:
            kind = edit[0]
            if kind == "cell":
                out.write("eco_cell %s %s\n" % (edit[1], edit[2]))
            elif kind == "register":
                out.write("eco_register %s %s\n" % (tcl_name(edit[1]), edit[2]))
            elif kind == "drive":
                out.write("eco_drive %s %s %s\n" % (edit[1], edit[2], edit[3]))
            elif kind == "load":
                out.write("eco_load %s %s %s\n" % (edit[1], edit[2], source_text(edit[3])))
            elif kind == "sibling":
                (name, pin, bit), siblings = edit[1], edit[2]
                out.write("eco_tree_pin %s %s {%s}\n" % (tcl_name(name), pin, " ".join(tcl_name(x) for x in siblings)))
            elif kind == "endpoint":
                (name, pin, bit), source = edit[1], edit[2]
                if name == "port":
                    sys.exit("eco_patch: output port %s changes, which this stage does not handle" % pin)
                pin_name = pin if bit is None else "%s[%d]" % (pin, bit)
                out.write("eco_endpoint %s %s %s\n" % (tcl_name(name), pin_name, source_text(source)))

    cells_by_master = defaultdict(int)
    for name in copied:
        cells_by_master[patched.instances[name][0]] += 1
    with open(arguments.report, "w") as out:
        out.write("# Generated by flow/eco_patch.py\n")
        out.write("ECO patch from %s to %s, %d random patterns\n\n" % (arguments.base, arguments.patched, PATTERNS))
        out.write("registers added     %d\n" % len(new_cells))
        out.write("registers removed   %d\n" % len(gone_cells))
        out.write("endpoints changed   %d\n" % len(changed))
        out.write("gates copied        %d\n" % len(copied))
        out.write("nets added          %d\n" % len(new_nets))
        out.write("solver queries      %d, %d undecided (taken as different)\n\n" % (solver.queries, solver.undecided))
        for master, count in sorted(cells_by_master.items()):
            out.write("copied    %-20s %d\n" % (master, count))
        for name in new_cells:
            out.write("added     %s (%s)\n" % (name, patched.instances[name][0]))
        for name in gone_cells:
            out.write("removed   %s\n" % name)
        for name, pin, bit in changed:
            out.write("changed   %s/%s%s\n" % (name, pin, "" if bit is None else "[%d]" % bit))
    if gone_cells:
        sys.exit("eco_patch: registers removed by the patch are not handled: %s" % gone_cells)
    print(open(arguments.report).read().split("\n\n")[1])


def source_text(source):
    kind = source[0]
    if kind == "base":
        return "base %s %s %s" % (tcl_name(source[1]), source[2], tcl_name(source[3]))
    if kind == "net":
        return "net %s" % tcl_name(source[1])
    if kind == "cell":
        return "cell %s %s" % (tcl_name(source[1]), source[2])
    return "new %s" % source[1]


if __name__ == "__main__":
    main()
