#!/usr/bin/env python3
"""Signal pins of a DEF or an abstract LEF against a committed pin plan: edge, layer and offset of each, exactly."""

import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")


def unparsable(path, text):
    kind = "abstract" if path.lower().endswith(".lef") else "DEF"
    print(f"FAIL {path}: {text}")
    print(f"check_pin_plan: the {kind} could not be read, nothing checked")
    sys.exit(2)


def read_plan(path):
    plan = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        print("check_pin_plan: no plan, nothing checked")
        sys.exit(2)
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#") or line == "name,edge,layer,offset_um":
            continue
        fields = line.split(",")
        try:
            name, edge, layer, offset = fields
            offset = float(offset)
        except ValueError:
            edge = None
        if edge not in EDGES or name in plan:
            print(f"FAIL {path} line {number} is no row of name, edge, layer and offset, or plans a pin again: {line}")
            print("check_pin_plan: the plan could not be read, nothing checked")
            sys.exit(2)
        plan[name] = (edge, layer, offset)
    if not plan:
        print(f"FAIL {path} plans no pins")
        print("check_pin_plan: the plan could not be read, nothing checked")
        sys.exit(2)
    return plan


def transform(rect, orient):
    """A pin shape's corners relative to its placed point, turned by its orientation."""
    x1, y1, x2, y2 = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        unparsable(path, error.strerror)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not units or not die or not section:
        unparsable(path, "no UNITS, rectangular DIEAREA or PINS section")
    die = tuple(int(value) for value in die.groups())

    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        unparsable(path, f"PINS says {section.group(1)} pins and holds {len(entries)}")
    pins = {}
    for entry in entries:
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            unparsable(path, f"cannot read the pin entry '{entry[:60]}'")
        name = name.group(1).replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            entry)
        places = re.findall(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b", entry)
        shapes = []
        for layer, place in zip(layers, places):
            x1, y1, x2, y2 = transform([int(value) for value in layer[1:]], place[3])
            shapes.append((layer[0], (x1 + int(place[1]), y1 + int(place[2]), x2 + int(place[1]), y2 + int(place[2]))))
        pins[name] = {"shapes": shapes, "layers": len(layers), "places": len(places)}
    return int(units.group(1)), die, pins


def read_lef(path):
    """Signal pins of the one macro of an abstract, in database units, with the outline as the die."""
    try:
        text = open(path).read()
    except OSError as error:
        unparsable(path, error.strerror)
    text = re.sub(r"#[^\n]*", "", text)
    units = re.search(r"^\s*UNITS\b.*?\bDATABASE\s+MICRONS\s+(\d+)\s*;.*?^\s*END\s+UNITS\b", text, re.M | re.S)
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not units or len(macros) != 1:
        unparsable(path, f"no UNITS DATABASE MICRONS, or {len(macros)} macros where one is wanted")
    units = int(units.group(1))
    body = macros[0][1]

    def dbu(value):
        return round(float(value) * units)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        unparsable(path, f"macro {macros[0][0]} has no SIZE")
    # Shapes are shifted by the origin onto the outline, which then spans 0,0 to the size
    shift = (dbu(origin.group(1)), dbu(origin.group(2))) if origin else (0, 0)
    die = (0, 0, dbu(size.group(1)), dbu(size.group(2)))

    pins = {}
    for name, entry in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", entry, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        others = 0
        for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\b", entry, re.M | re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = words[3:] if words[1] == "MASK" else words[1:]
                    try:
                        x1, y1, x2, y2 = (dbu(value) for value in numbers)
                    except ValueError:
                        unparsable(path, f"cannot read the shape '{statement.strip()}' of pin {name}")
                    shapes.append((layer, (min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                                           max(x1, x2) + shift[0], max(y1, y2) + shift[1])))
                elif words[0] != "CLASS":
                    others += 1
        name = name.replace("\\", "")
        if name in pins:
            unparsable(path, f"pin {name} is given twice")
        pins[name] = {"shapes": shapes, "layers": len(shapes) + others, "places": len(shapes)}
    return units, die, pins


def edge_of(rect, die):
    """Die edges that the shape lies against."""
    x1, y1, x2, y2 = rect
    dx1, dy1, dx2, dy2 = die
    return [edge for edge, touches in
            (("west", x1 == dx1), ("east", x2 == dx2), ("south", y1 == dy1), ("north", y2 == dy2)) if touches]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="pin plan, rows of name, edge, layer and offset in um")
    parser.add_argument("layout", metavar="DEF_OR_LEF",
                        help="placed or routed DEF of the design, or its abstract (a name ending in .lef)")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    kind = "abstract" if args.layout.lower().endswith(".lef") else "DEF"
    units, die, pins = (read_lef if kind == "abstract" else read_def)(args.layout)
    faults = []
    for name in sorted(set(plan) - set(pins)):
        faults.append(f"missing: {name} is planned on the {plan[name][0]} edge and is no pin of the {kind}")
    for name in sorted(set(pins) - set(plan)):
        faults.append(f"extra: {name} is a signal pin of the {kind} and is not in the plan")

    for name in sorted(set(plan) & set(pins)):
        edge, layer, offset = plan[name]
        pin = pins[name]
        if pin["places"] == 0:
            faults.append(f"unplaced: {name} has no {'rectangle' if kind == 'abstract' else 'placed location'}")
            continue
        if len(pin["shapes"]) != 1 or pin["layers"] != pin["places"]:
            if kind == "abstract":
                faults.append(f"shapes: {name} has {pin['layers']} port shapes, planned one rectangle")
            else:
                faults.append(f"shapes: {name} has {pin['layers']} shapes at {pin['places']} places, planned one")
            continue
        found_layer, rect = pin["shapes"][0]
        if found_layer != layer:
            faults.append(f"layer: {name} is on {found_layer}, planned {layer}")
        edges = edge_of(rect, die)
        if edges != [edge]:
            where = f"on the {' and '.join(edges)} edge" if edges else "on no die edge"
            faults.append(f"edge: {name} lies {where}, planned {edge}")
            continue

        # Offsets in half database units, so that a centre between two units still compares exactly
        along = rect[0] + rect[2] if edge in ("north", "south") else rect[1] + rect[3]
        wanted = 2 * round(offset * units)
        if along != wanted:
            faults.append(f"moved: {name} on the {edge} edge is at {along / 2 / units:.3f} um, planned {offset:.3f} um")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_pin_plan: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, {len(pins)} signal pins in {args.layout} against "
              f"{len(plan)} in {args.plan}")
        sys.exit(1)
    print(f"check_pin_plan: all {len(plan)} signal pins of {args.layout} on their planned edge, layer and offset")


if __name__ == "__main__":
    main()
