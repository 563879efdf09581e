#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for the equivalence check."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text = re.sub(r"(module\s+\w+\s*\([^;]*?)\b%s\s*,\s*" % re.escape(port), r"\1", text, count=1)
        text = re.sub(r"(module\s+\w+\s*\([^;]*?),\s*%s\s*\)" % re.escape(port), r"\1)", text, count=1)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, flags=re.M)
        if count != 1:
            sys.exit("drop_ports: no output %s in %s" % (port, source))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
