#!/usr/bin/env python3
"""Copy a flat netlist with one input pin of one cell inverted, for the equivalence proof's planted-fault test."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: plant_inverter.py NETLIST COPY INSTANCE PIN")
    source, target, instance, pin = sys.argv[1:]
    text = open(source).read()

    # Instance by its name, or for a register by the name that synthesis gave it with the cell type after '$'
    name = r"\\?%s(?:\$\S*)?" % re.escape(instance)
    cells = list(re.finditer(r"^\s*\w+\s+(%s)\s*\((.*?)\);" % name, text, flags=re.M | re.S))
    if len(cells) != 1:
        sys.exit("plant_inverter: %d cells named %s in %s" % (len(cells), instance, source))
    cell = cells[0]
    pins = list(re.finditer(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin), cell.group(2)))
    if len(pins) != 1 or not pins[0].group(1):
        sys.exit("plant_inverter: %s has no connected pin %s" % (cell.group(1), pin))
    net = pins[0].group(1)
    if net.startswith("\\"):
        net += " "

    # The pin moves to a new net, which an added inverter drives from the old one. Both are declared ahead of the
    # cell, since a net that is used before its declaration is declared twice.
    start = cell.start(2) + pins[0].start(1)
    end = cell.start(2) + pins[0].end(1)
    text = text[:start] + "planted_fault_net " + text[end:]
    head = text.rindex("\n", 0, cell.start()) + 1
    text = (text[:head] + " wire planted_fault_net;\n sg13g2_inv_1 planted_fault (.A(%s), .Y(planted_fault_net));\n"
            % net + text[head:])
    open(target, "w").write(text)
    print("plant_inverter: %s/%s now takes the inverse of %s" % (cell.group(1).strip(), pin, net.strip()))


if __name__ == "__main__":
    main()
