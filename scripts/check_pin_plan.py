#!/usr/bin/env python3
"""Signal pins of a DEF against a committed pin plan: edge, layer and offset of each, exactly."""

import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")


def unparsable(path, text):
    print(f"FAIL {path}: {text}")
    print("check_pin_plan: the DEF could not be read, nothing checked")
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


def edge_of(rect, die):
    """Die edges that the shape lies against."""
    x1, y1, x2, y2 = rect
    dx1, dy1, dx2, dy2 = die
    return [edge for edge, touches in
            (("west", x1 == dx1), ("east", x2 == dx2), ("south", y1 == dy1), ("north", y2 == dy2)) if touches]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="pin plan, rows of name, edge, layer and offset in um")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of the design")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    units, die, pins = read_def(args.def_file)
    faults = []
    for name in sorted(set(plan) - set(pins)):
        faults.append(f"missing: {name} is planned on the {plan[name][0]} edge and is no pin of the DEF")
    for name in sorted(set(pins) - set(plan)):
        faults.append(f"extra: {name} is a signal pin of the DEF and is not in the plan")

    for name in sorted(set(plan) & set(pins)):
        edge, layer, offset = plan[name]
        pin = pins[name]
        if pin["places"] == 0:
            faults.append(f"unplaced: {name} has no placed location")
            continue
        if len(pin["shapes"]) != 1 or pin["layers"] != pin["places"]:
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
        print(f"check_pin_plan: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, {len(pins)} signal pins in {args.def_file} against "
              f"{len(plan)} in {args.plan}")
        sys.exit(1)
    print(f"check_pin_plan: all {len(plan)} signal pins of {args.def_file} on their planned edge, layer and offset")


if __name__ == "__main__":
    main()
