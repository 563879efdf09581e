#!/usr/bin/env python3
"""Metal-only ECO patch: each changed register input rebuilt from its old net and a few nets that exist.

The changed inputs and new registers are found as flow/eco_patch.py finds them. A spare-cell ECO cannot copy
whole cones, so each changed input is written as its old function with a term added or taken away,
new = old | (l1 & l2 ...) or new = old & !(l1 & l2 ...), where every literal is an existing net of the base,
a port or a new register, in either polarity. The literals are chosen on patterns drawn around solver models
of the term, and the solver then proves the term equal to their conjunction.
"""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import MASK, PATTERNS, Netlist, Solver, parse_liberty, tcl_name  # noqa: E402

MAX_LITERALS = 4
ROUNDS = 12
FLIP_SHIFT = 3
LEAF_OVERRIDE = {}
_random_leaf = eco_patch.leaf_value


def leaf_text(key):
    if key[0] == "net":
        return "net " + key[1]
    return "cell %s %s %s" % key[1:]


def overridden_leaf(key):
    text = leaf_text(key)
    if text in LEAF_OVERRIDE:
        return LEAF_OVERRIDE[text]
    return _random_leaf(key)


eco_patch.leaf_value = overridden_leaf


def reset_values(*netlists):
    for netlist in netlists:
        netlist.values = {}


def z3_run(script):
    run = subprocess.run(["z3", "-in"], input=script, capture_output=True, text=True)
    return run.stdout


def cone(netlist, net, tag, lines, leaves, done):
    return netlist.smt(net, tag, lines, leaves, done)


def model_of(base, patched, base_net, patched_net, mode, literals, blocked):
    """A model of the term (new and not old, or old and not new), not covered by the literals' conjunction if
    given; None when there is none"""
    lines, leaves, done = [], set(), {}
    old = cone(base, base_net, "b", lines, leaves, done)
    new = cone(patched, patched_net, "p", lines, leaves, done)
    term = "(and %s (not %s))" % ((new, old) if mode == "or" else (old, new))
    literal_symbols = [literal_smt(base, literal, lines, leaves, done) for literal in literals]
    declarations = ["(declare-const |%s| Bool)" % leaf for leaf in sorted(leaves)]
    if literals:
        conjunction = "(and %s)" % " ".join(literal_symbols) if len(literal_symbols) > 1 else literal_symbols[0]
        goal = "(distinct %s %s)" % (term, conjunction)
    else:
        goal = term
    script = ["(set-option :timeout 20000)"] + declarations + lines + ["(assert %s)" % goal]
    for model in blocked:
        script.append("(assert (not (and %s)))" % " ".join(
            "|%s|" % leaf if value else "(not |%s|)" % leaf for leaf, value in sorted(model.items())
            if leaf in leaves))
    script += ["(check-sat)", "(get-value (%s))" % " ".join("|%s|" % leaf for leaf in sorted(leaves))]
    answer = z3_run("\n".join(script) + "\n")
    verdict = answer.split("\n", 1)[0].strip()
    if verdict == "unsat":
        return None
    if verdict != "sat":
        sys.exit("eco2_patch: the solver gave no answer (%s)" % verdict)
    return {leaf: value == "true" for leaf, value in re.findall(r"\(\|([^|]*)\| (true|false)\)", answer)}


def literal_smt(base, literal, lines, leaves, done):
    polarity, kind, name = literal
    if kind == "leaf":
        leaves.add(name)
        symbol = "|%s|" % name
    else:
        symbol = cone(base, name, "b", lines, leaves, done)
    return symbol if polarity else "(not %s)" % symbol


def patterns_around(model, seed):
    """Patterns drawn near a model: each of its leaves flipped with a probability of 1/8"""
    generator = random.Random(seed)
    LEAF_OVERRIDE.clear()
    for leaf, value in model.items():
        flips = MASK
        for _ in range(FLIP_SHIFT):
            flips &= generator.getrandbits(PATTERNS)
        LEAF_OVERRIDE[leaf] = (MASK if value else 0) ^ (flips & ~1)


def literal_value(base, literal):
    polarity, kind, name = literal
    if kind == "leaf":
        value = LEAF_OVERRIDE.get(name)
        if value is None:
            value = _random_leaf(("cell",) + tuple(None if part == "None" else part
                                                  for part in name.split(" ", 3)[1:]))
    else:
        value = base.value(name)
    return value if polarity else ~value & MASK


def rectify(base, patched, base_net, patched_net, candidates, mode, log):
    """The literals whose conjunction is the term, proved; exits when none of at most MAX_LITERALS serve"""
    usable = list(candidates)
    values = {}
    offsets = []
    literals = []
    for round_index in range(ROUNDS):
        model = model_of(base, patched, base_net, patched_net, mode, literals, [])
        if model is None:
            if literals:
                return literals
            sys.exit("eco2_patch: %s has no %s term" % (patched_net, mode))

        # Patterns near the model; a literal stays usable while it holds on every onset pattern
        patterns_around(model, round_index)
        reset_values(base, patched)
        old = base.value(base_net)
        new = patched.value(patched_net)
        term = new & ~old & MASK if mode == "or" else old & ~new & MASK
        offsets.append(~term & MASK)
        kept = []
        for literal in usable:
            value = literal_value(base, literal)
            if value & term == term:
                values.setdefault(literal, []).append(value)
                kept.append(literal)
            else:
                values.pop(literal, None)
        usable = kept

        # Greedy cover of the offset patterns
        uncovered = list(offsets)
        literals = []
        while any(uncovered) and len(literals) < MAX_LITERALS and usable:
            gains = [(sum(bin(~value & left & MASK).count("1") for value, left in zip(values[literal], uncovered)),
                      literal[0], literal) for literal in usable]
            gain, _, best = max(gains, key=lambda item: item[:2])
            if gain == 0:
                break
            literals.append(best)
            uncovered = [left & value for value, left in zip(values[best], uncovered)]
        log.append("  round %d: %d onset patterns, %d usable literals, %d offset patterns left, %d literals" % (
            round_index, bin(term).count("1"), len(usable), sum(bin(left).count("1") for left in uncovered),
            len(literals)))
    sys.exit("eco2_patch: %s not rebuilt from %d literals in %d rounds" % (patched_net, MAX_LITERALS, ROUNDS))


def source_text(base, literal_or_net):
    """A net as the stage names it: the base cell pin that drives it, a port, or a new register's output"""
    kind, name = literal_or_net
    if kind == "leaf":
        _, register, pin, _ = name.split(" ")
        return "cell %s %s" % (tcl_name(register), pin)
    driver = base.driver.get(name)
    if driver is None:
        return "net %s" % tcl_name(name)
    instance, pin, bit = driver
    if bit is not None:
        sys.exit("eco2_patch: %s comes from a bus pin" % name)
    return "base %s %s %s" % (tcl_name(instance), pin, tcl_name(name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base", help="synthesized netlist of the layout that the ECO starts from")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--placed", required=True, help="DEF of the routed start, whose cells the literals must drive")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patched-units", nargs="+", required=True)
    arguments = parser.parse_args()

    outputs, functions = parse_liberty(arguments.liberty)
    base = Netlist(arguments.base, outputs, functions)
    patched = Netlist(arguments.patched, outputs, functions)
    if set(base.ports) != set(patched.ports):
        sys.exit("eco2_patch: the ports differ: %s" % sorted(set(base.ports) ^ set(patched.ports)))
    patched.intern = base.intern
    solver = Solver(base, patched)
    new_cells, gone_cells, changed = eco_patch.compare(base, patched, solver, arguments.patched_units)
    if gone_cells:
        sys.exit("eco2_patch: registers removed by the patch are not handled: %s" % gone_cells)
    base_points = base.endpoints()
    patched_points = patched.endpoints()

    # Literals: nets driven by cells that the routed start still holds, ports, and the new registers' outputs
    placed = set()
    with open(arguments.placed) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                placed.add(line.split()[1].replace("\\", ""))
    candidates = []
    for net in sorted(set(base.driver) | set(base.loads)):
        driver = base.driver.get(net)
        if driver is None:
            if re.sub(r"\[\d+\]$", "", net) not in base.ports:
                continue
        elif driver[0] not in placed or driver[2] is not None:
            continue
        candidates += [(1, "net", net), (0, "net", net)]
    new_leaves = []
    for name in new_cells:
        cell, pins = patched.instances[name]
        for pin in outputs[cell]:
            if pins.get(pin):
                new_leaves += [(1, "leaf", "cell %s %s None" % (name, pin)), (0, "leaf", "cell %s %s None" % (name, pin))]

    log = []
    lines = ["# Generated by flow/eco2_patch.py from %s and %s; do not edit" % (arguments.base, arguments.patched)]

    # New registers, their data from the base's nets or from another new register
    for name in new_cells:
        cell, pins = patched.instances[name]
        lines.append("eco2_register %s %s" % (tcl_name(name), cell))
        for pin, nets in sorted(pins.items()):
            if pin in outputs[cell] or not nets:
                continue
            net = nets[0]
            if pin in ("CLK", "RESET_B"):
                siblings = sorted(load[0] for load in patched.loads[net]
                                  if load[1] == pin and load[0] in base.instances and load[0] not in new_cells)
                if not siblings:
                    sys.exit("eco2_patch: %s/%s has no existing register on its net %s" % (name, pin, net))
                lines.append("eco2_tree_pin %s %s {%s}" % (tcl_name(name), pin,
                                                             " ".join(tcl_name(sibling) for sibling in siblings)))
                continue
            driver = patched.driver.get(net)
            if driver is not None and driver[0] in new_cells:
                source = ("leaf", "cell %s %s None" % (driver[0], driver[1]))
            else:
                twins = [candidate for candidate in candidates if candidate[0] == 1
                         and base.value(candidate[2]) == patched.value(net)
                         and solver.equal(candidate[2], net)] if driver is not None else []
                if driver is None:
                    source = ("net", net)
                elif twins:
                    source = ("net", twins[0][2])
                else:
                    sys.exit("eco2_patch: %s/%s reads logic that the base lacks" % (name, pin))
            lines.append("eco2_register_pin %s %s %s" % (tcl_name(name), pin, source_text(base, source)))

    # Changed inputs: the old net with a term added or taken away
    gates = 0
    for point in changed:
        name, pin, bit = point
        if name == "port" or bit is not None:
            sys.exit("eco2_patch: %s/%s is not a register input that this stage handles" % (name, pin))
        base_net, patched_net = base_points[point], patched_points[point]
        lines_before = len(log)
        for mode in ("or", "andnot"):
            check = model_of(base, patched, base_net, patched_net, "andnot" if mode == "or" else "or", [], [])
            if check is None:
                break
        else:
            sys.exit("eco2_patch: %s/%s gains and loses ones, which needs a multiplexer" % (name, pin))
        log.append("%s/%s: new = old %s" % (name, pin, "| term" if mode == "or" else "& !term"))
        literals = rectify(base, patched, base_net, patched_net, candidates + new_leaves, mode, log)
        log.insert(lines_before + 1, "  term = %s" % " & ".join(
            ("" if polarity else "!") + (text.split(" ")[1] if kind == "leaf" else text)
            for polarity, kind, text in literals))
        lines.append("eco2_rectify %s %s {%s} %s {%s}" % (
            tcl_name(name), pin, source_text(base, ("net", base_net)), mode,
            " ".join("{%d %s}" % (polarity, source_text(base, (kind, text))) for polarity, kind, text in literals)))
        gates += len(literals)

    with open(arguments.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as out:
        out.write("# Generated by flow/eco2_patch.py\n")
        out.write("Metal-only ECO patch from %s to %s\n\n" % (arguments.base, arguments.patched))
        out.write("registers added     %d\n" % len(new_cells))
        out.write("registers removed   %d\n" % len(gone_cells))
        out.write("endpoints changed   %d\n" % len(changed))
        out.write("literals            %d\n" % gates)
        out.write("solver queries      %d, %d undecided (taken as different)\n\n" % (solver.queries, solver.undecided))
        for name in new_cells:
            out.write("added     %s (%s)\n" % (name, patched.instances[name][0]))
        out.write("\n".join(log) + "\n")
    print(open(arguments.report).read().split("\n\n", 1)[1])


if __name__ == "__main__":
    main()
