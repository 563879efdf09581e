#!/usr/bin/env python3
"""Nets whose wires differ per mask layer between two routed DEFs, and the layers of a cut-only ECO stage."""

import argparse
import csv
import re
import sys
from collections import defaultdict

import klayout.db as db

LOW_TOP = "Metal3"


class InputError(Exception):
    pass


# Technology and cells
class Lef:
    def __init__(self):
        self.order = []
        self.widths = {}
        self.vias = {}
        self.macros = {}

    def read(self, path, units):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        index = 0
        while index < len(lines):
            words = lines[index].split()
            keyword = words[0].upper() if words else ""
            if keyword == "LAYER" and len(words) == 2:
                index = self.layer(lines, index, words[1], units)
            elif keyword == "VIA" and len(words) >= 2:
                index = self.via(lines, index, words[1], units)
            elif keyword == "MACRO" and len(words) == 2:
                index = self.macro(lines, index, words[1], units)
            index += 1

    def layer(self, lines, index, name, units):
        kind = None
        while not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[index]):
            index += 1
            match = re.match(r"\s*TYPE\s+(\w+)\s*;", lines[index])
            if match:
                kind = match.group(1)
            match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", lines[index])
            if match and name not in self.widths:
                self.widths[name] = round(float(match.group(1)) * units)
        if (kind == "ROUTING" or kind == "CUT" and self.order) and name not in self.order:
            self.order.append(name)
        return index

    def via(self, lines, index, name, units):
        shapes = defaultdict(list)
        layer = None
        while not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[index]):
            index += 1
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        self.vias[name] = dict(shapes)
        return index

    def macro(self, lines, index, name, units):
        pins = {}
        size = None
        pin = None
        layer = None
        while not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[index]):
            index += 1
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["OBS"]:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin is not None:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                pins[pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[:1] == ["POLYGON"] and pin is not None:
                raise InputError("macro %s pin %s has a polygon, which this script does not read" % (name, pin))
        if size is None:
            raise InputError("macro %s has no SIZE" % name)
        self.macros[name] = (size, pins)
        return index

    def metals(self):
        return [layer for layer in self.order if layer in self.widths]


# Routed DEF
class Def:
    def __init__(self, path, lef):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise InputError("%s has no UNITS DISTANCE MICRONS" % path)
        self.units = int(units.group(1))
        self.vias = dict(lef.vias)
        self.vias.update(self.generated_vias(self.section(text, "VIAS", required=False)))
        self.components = self.read_components(self.section(text, "COMPONENTS"))
        self.rules = self.section(text, "NONDEFAULTRULES", required=False)
        self.special = self.section(text, "SPECIALNETS", required=False)
        self.nets = self.split_nets(self.section(text, "NETS"))
        if not self.nets:
            raise InputError("%s has an empty NETS section" % path)

    def section(self, text, name, required=True):
        match = re.search(r"^%s\s+\d+\s*;\n(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
        if not match:
            if required:
                raise InputError("%s has no %s section" % (self.path, name))
            return ""
        return match.group(1)

    def generated_vias(self, text):
        vias = {}
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or "+ VIARULE" not in statement:
                raise InputError("%s: via %s is not a via rule array, which this script does not read"
                                 % (self.path, " ".join(words[:2])))
            fields = {}
            for part in statement.split("+")[1:]:
                items = part.split()
                fields[items[0]] = items[1:]
            try:
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                bottom, cut, top = fields["LAYERS"]
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            except (KeyError, ValueError) as error:
                raise InputError("%s: via %s cannot be read (%s)" % (self.path, words[1], error))
            if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
                raise InputError("%s: via %s has an origin, offset or pattern" % (self.path, words[1]))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x = -width // 2 + column * (cut_x + space_x)
                    y = -height // 2 + row * (cut_y + space_y)
                    cuts.append((x, y, x + cut_x, y + cut_y))
            vias[words[1]] = {
                bottom: [(-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)],
                cut: cuts,
                top: [(-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)],
            }
        return vias

    def read_components(self, text):
        components = {}
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
        for statement in text.split(";"):
            match = pattern.search(statement)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        return components

    def split_nets(self, text):
        nets = {}
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise InputError("%s: NETS statement %r cannot be read" % (self.path, " ".join(words[:4])))
            nets[words[1]] = statement
        return nets

    def net(self, name):
        """Pins, wiring elements and rule of one net"""
        words = self.nets[name].split()
        pins = set()
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            pins.add(tuple(words[index + 1:end]))
            index = end + 1
        rule = None
        elements = []
        while index < len(words):
            if words[index] != "+":
                raise InputError("%s: net %s: unexpected %r" % (self.path, name, words[index]))
            keyword = words[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(name, words, index, elements)
            elif keyword == "NONDEFAULTRULE":
                rule = words[index]
                index += 1
            else:
                while index < len(words) and words[index] != "+":
                    index += 1
        return pins, elements, rule

    def wiring(self, name, words, index, elements):
        layer = None
        taper = False
        last = None
        while index < len(words) and words[index] != "+":
            word = words[index]
            if word == "NEW":
                layer, taper, last = None, False, None
                index += 1
            elif layer is None:
                layer = word
                index += 1
            elif word in ("TAPER",):
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                raise InputError("%s: net %s: %s is not read by this script" % (self.path, name, word))
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) != 2:
                    raise InputError("%s: net %s: point %s is not read by this script" % (self.path, name, values))
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    if x != last[0] and y != last[1]:
                        raise InputError("%s: net %s: diagonal wire on %s" % (self.path, name, layer))
                    elements.append(("wire", layer, min(last[0], x), min(last[1], y), max(last[0], x),
                                     max(last[1], y), taper))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                    raise InputError("%s: net %s: patch cannot be read" % (self.path, name))
                elements.append(("rect", layer, last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                 last[1] + values[3], last[0], last[1]))
                index += 7
            elif word in self.vias:
                if last is None:
                    raise InputError("%s: net %s: via %s without a point" % (self.path, name, word))
                elements.append(("via", word, last[0], last[1]))
                layer = self.via_other(word, layer)
                index += 1
            else:
                raise InputError("%s: net %s: unknown word %r in the wiring" % (self.path, name, word))
        return index

    def via_other(self, via, layer):
        layers = list(self.vias[via])
        if layer not in layers:
            raise InputError("%s: via %s does not reach %s" % (self.path, via, layer))
        return layers[-1] if layer == layers[0] else layers[0]


def via_layers(vias, name):
    return list(vias[name])


def element_shapes(element, vias, widths):
    """Boxes of one wiring element, by layer"""
    if element[0] == "wire":
        kind, layer, x1, y1, x2, y2, taper = element
        half = widths["default" if taper else "rule"][layer] // 2
        return {layer: [(x1 - half, y1 - half, x2 + half, y2 + half)]}
    if element[0] == "rect":
        kind, layer, x1, y1, x2, y2, anchor_x, anchor_y = element
        return {layer: [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]}
    kind, name, x, y = element
    return {layer: [(a + x, b + y, c + x, d + y) for a, b, c, d in boxes] for layer, boxes in vias[name].items()}


def net_regions(elements, vias, widths):
    regions = defaultdict(db.Region)
    for element in elements:
        for layer, boxes in element_shapes(element, vias, widths).items():
            for box in boxes:
                regions[layer].insert(db.Box(*box))
    for region in regions.values():
        region.merge()
    return regions


def rule_widths(lef, design, rule):
    """Wire widths of a net's rule, and the default ones that a tapered wire takes"""
    widths = dict(lef.widths)
    if rule:
        match = re.search(r"-\s+%s\b(.*?);" % re.escape(rule), design.rules, re.S)
        if not match:
            raise InputError("%s: non-default rule %s is not in the DEF" % (design.path, rule))
        for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", match.group(1)):
            widths[layer] = int(width)
    return {"rule": widths, "default": lef.widths}


# Pin shapes of a placed cell
def pin_boxes(design, lef, instance, pin):
    if instance == "PIN":
        return None
    if instance not in design.components:
        raise InputError("%s: no component %s" % (design.path, instance))
    master, x, y, orient = design.components[instance]
    if master not in lef.macros:
        raise InputError("no LEF macro %s" % master)
    (width, height), pins = lef.macros[master]
    if pin not in pins:
        raise InputError("macro %s has no pin %s" % (master, pin))
    boxes = defaultdict(list)
    for layer, (x1, y1, x2, y2) in pins[pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        else:
            raise InputError("component %s has orientation %s, which this script does not read" % (instance, orient))
        boxes[layer].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    return dict(boxes)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return dx + dy


# Route graph: wires split at every point of the same layer that lies on them, vias between their two metals
def route_graph(elements, vias):
    points = defaultdict(set)
    for element in elements:
        if element[0] == "wire":
            points[element[1]].update({(element[2], element[3]), (element[4], element[5])})
        elif element[0] == "via":
            layers = via_layers(vias, element[1])
            points[layers[0]].add((element[2], element[3]))
            points[layers[-1]].add((element[2], element[3]))
        else:
            points[element[1]].add((element[6], element[7]))
    edges = []
    for number, element in enumerate(elements):
        if element[0] == "wire":
            kind, layer, x1, y1, x2, y2, taper = element
            inner = sorted(point for point in points[layer]
                           if x1 <= point[0] <= x2 and y1 <= point[1] <= y2 and (x1 == x2 or y1 == y2))
            for first, second in zip(inner, inner[1:]):
                piece = ("wire", layer, first[0], first[1], second[0], second[1], taper)
                edges.append((number, piece, (layer,) + first, (layer,) + second))
        elif element[0] == "via":
            layers = via_layers(vias, element[1])
            edges.append((number, element, (layers[0], element[2], element[3]), (layers[-1], element[2], element[3])))
    return edges


def prune(edges, patches, protected):
    """Edges left when every branch that ends in no protected edge is cut back"""
    alive = set(range(len(edges)))
    at_node = defaultdict(set)
    for index, (number, piece, first, second) in enumerate(edges):
        at_node[first].add(index)
        at_node[second].add(index)
    changed = True
    while changed:
        changed = False
        for node, incident in at_node.items():
            live = incident & alive
            if len(live) == 1:
                index = next(iter(live))
                if index not in protected:
                    alive.discard(index)
                    changed = True
    live_nodes = {node for node, incident in at_node.items() if incident & alive}
    kept_patches = {number for number, node in patches if node in live_nodes}
    return alive, kept_patches


# Roles from the edit list
def read_edits(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not rows or set(rows[0]) != {"cell", "master", "pin", "net", "role"}:
        raise InputError("%s is not an edit list (cell,master,pin,net,role)" % path)
    return rows


def short(name):
    """Instance name without the unit path and the synthesis suffix, for the role column"""
    return re.sub(r"\$_\w+$", "", name.replace("\\", "")).split(".")[-1]


def net_role(name, before_pins, after_pins, in_before, edits, released):
    if name in released:
        return "tie net of used spares"
    uses = [row for row in edits if row["net"] == name]
    if not in_before:
        drivers = [row for row in uses if row["pin"] in ("Y", "X", "Q")]
        if not drivers:
            return "new"
        driver = drivers[0]
        if driver["role"].startswith("gate of "):
            return "new, %s/%s, patch of %s" % (driver["cell"], driver["pin"], short(driver["role"][8:].rsplit("/", 1)[0]))
        return "new, %s/%s, register %s" % (driver["cell"], driver["pin"], short(driver["role"]))
    lost = before_pins - after_pins
    endpoints = [instance for instance, pin in lost if pin == "D" and not instance.startswith("spare_")]
    if endpoints:
        return "old data net of %s" % short(endpoints[0])
    pins = {row["pin"] for row in uses}
    for pin, role in (("CLK", "clock leaf"), ("RESET_B", "reset buffer net"), ("SCE", "scan enable buffer net"),
                      ("SCD", "scan chain net"), ("D", "data into the new registers")):
        if pin in pins:
            return role
    if uses:
        return "literal of a patch gate"
    return "not in the edit list"


def pin_text(pins):
    return " ".join("%s/%s" % pin for pin in sorted(pins)).replace("\\", "") or "-"


def pin_centre(design, lef, instance, pin):
    boxes = pin_boxes(design, lef, instance, pin)
    if boxes is None:
        raise InputError("port %s of a changed net is not read by this script" % pin)
    x1, y1, x2, y2 = next(box for box_list in boxes.values() for box in box_list)
    return (x1 + x2) // 2, (y1 + y2) // 2


def touching(shapes, boxes):
    """Layers on which a piece's shapes overlap a pin's"""
    return {layer for layer, pin_list in boxes.items() for box in shapes.get(layer, []) for pin_box in pin_list
            if overlaps(box, pin_box)}


def estimate_net(row, before, after, lef):
    """Layers of the cut branches, of the shapes on freed pins alone, and of the new wires of one net"""
    cut_layers, open_layers, new_layers, notes = set(), set(), set(), []
    low = lef.order[:lef.order.index(LOW_TOP) + 1]
    # Metal1 to Metal2 with its via, for a pin access or a bridge over a freed pin
    access = low[:3]
    kept_shapes = []
    if row["in_before"]:
        elements = row["elements"]
        edges = route_graph(elements, before.vias)
        patches = [(number, (element[1], element[6], element[7])) for number, element in enumerate(elements)
                   if element[0] == "rect"]
        shapes = [element_shapes(piece, before.vias, row["widths"]) for number, piece, first, second in edges]
        protected = set()
        for instance, pin in row["pins_after"] & before.net(row["name"])[0]:
            boxes = pin_boxes(before, lef, instance, pin)
            if boxes is None:
                raise InputError("net %s has port %s, which this estimate does not read" % (row["name"], pin))
            on_pin = {index for index, piece in enumerate(shapes) if touching(piece, boxes)}
            if not on_pin:
                raise InputError("net %s: no wire of %s reaches %s/%s" % (row["name"], before.path, instance, pin))
            protected |= on_pin
        alive, kept = prune(edges, patches, protected)
        if row["lost"]:
            for index in set(range(len(edges))) - alive:
                cut_layers.update(shapes[index])
            cut_layers.update(elements[number][1] for number, node in patches if number not in kept)
            for instance, pin in sorted(row["lost"]):
                boxes = pin_boxes(before, lef, instance, pin)
                for piece in shapes:
                    if touching(piece, boxes):
                        open_layers.update(piece)
                if any(touching(shapes[index], boxes) for index in alive):
                    notes.append("kept wire runs over %s/%s" % (instance, pin))
                    cut_layers.update(access)
                    open_layers.update(access)
        kept_shapes = [shapes[index] for index in alive]

    # New connections: a pin access, and Metal3 unless a kept Metal1 to Metal2 piece lies in the pin's column
    for instance, pin in sorted(row["gained"]):
        centre = pin_centre(after, lef, instance, pin)
        new_layers.update(access)
        reach = None
        column = False
        for piece in kept_shapes:
            for layer, box_list in piece.items():
                if layer not in low:
                    continue
                for box in box_list:
                    reach = min(reach, distance(box, centre)) if reach is not None else distance(box, centre)
                    column |= layer in access and box[0] - 480 <= centre[0] <= box[2] + 480 \
                        and distance(box, centre) <= 2000
        if not column:
            new_layers.update(low)
        if reach is not None and reach > 20000:
            notes.append("%s/%s %.0f um from the kept wire" % (short(instance), pin, reach / 1000))
    if not row["in_before"]:
        centres = [pin_centre(after, lef, instance, pin) for instance, pin in row["pins_after"]]
        span = (max(x for x, y in centres) - min(x for x, y in centres)
                + max(y for x, y in centres) - min(y for x, y in centres))
        if max(x for x, y in centres) - min(x for x, y in centres) <= 480:
            new_layers -= set(low[3:])
        notes.append("pins span %.0f um" % (span / 1000))
    return cut_layers, open_layers, new_layers, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before", help="routed DEF of the base layout")
    parser.add_argument("after", help="routed DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--edits", required=True, help="edit list of the ECO stage")
    parser.add_argument("--touched", required=True, help="nets that the ECO stage routed again")
    parser.add_argument("--gds-report", required=True, help="report of the GDS mask count of the same two layouts")
    parser.add_argument("--report", help="write the tables here")
    arguments = parser.parse_args()

    try:
        return compare(arguments)
    except InputError as error:
        print("mask_nets: %s" % error, file=sys.stderr)
        return 2


def compare(arguments):
    lef = Lef()
    for path in arguments.lef:
        lef.read(path, 1000)
    if not lef.metals():
        raise InputError("%s holds no routing layer" % arguments.lef[0])
    before = Def(arguments.before, lef)
    after = Def(arguments.after, lef)
    if before.units != 1000 or after.units != 1000:
        raise InputError("the DEFs are not in 1000 units a micron")
    edits = read_edits(arguments.edits)
    released = {row["net"] for row in edits if row["role"] == "released"}
    try:
        with open(arguments.touched) as handle:
            touched = set(handle.read().split())
    except OSError as error:
        raise InputError("cannot read %s: %s" % (arguments.touched, error))
    gds_layers = {}
    try:
        with open(arguments.gds_report) as handle:
            for line in handle:
                match = re.match(r"(\S+)\s+\d+/\d+\s+(\d+) shapes or instances differ", line)
                if match:
                    gds_layers[match.group(1)] = int(match.group(2))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (arguments.gds_report, error))

    problems = []
    if before.rules != after.rules:
        problems.append("the non-default rules differ")
    if before.special != after.special:
        problems.append("the special nets differ, and this script compares regular nets only")

    # Nets whose statements differ, then their shapes per layer
    names = sorted(set(before.nets) | set(after.nets))
    differing = [name for name in names if before.nets.get(name) != after.nets.get(name)]
    layers = lef.order
    rows = []
    by_layer = defaultdict(list)
    for name in differing:
        in_before = name in before.nets
        pins_before, elements_before, rule = before.net(name) if in_before else (set(), [], None)
        pins_after, elements_after, rule_after = after.net(name) if name in after.nets else (set(), [], None)
        if in_before and name in after.nets and rule != rule_after:
            problems.append("net %s changed its non-default rule" % name)
        widths = rule_widths(lef, before, rule or rule_after)
        regions_before = net_regions(elements_before, before.vias, widths)
        regions_after = net_regions(elements_after, after.vias, widths)
        changed = {}
        for layer in layers:
            old = regions_before.get(layer, db.Region())
            new = regions_after.get(layer, db.Region())
            removed = (old - new).count()
            added = (new - old).count()
            if removed or added:
                changed[layer] = (removed, added)
                by_layer[layer].append(name)
        role = net_role(name, pins_before, pins_after, in_before, edits, released)
        rows.append({
            "name": name, "role": role, "lost": pins_before - pins_after, "gained": pins_after - pins_before,
            "changed": changed, "in_before": in_before, "pins_after": pins_after, "elements": elements_before,
            "widths": widths,
        })
        if name not in touched and changed:
            problems.append("net %s changed but is not among the touched nets" % name)

    lines = ["Nets whose wires differ, %s against %s" % (arguments.after, arguments.before), ""]
    lines.append("%-24s %-62s %-5s %-6s %s" % ("net", "role", "lost", "gained", "layers (polygons removed/added)"))
    for row in rows:
        lines.append("%-24s %-62s %5d %6d %s" % (
            row["name"], row["role"][:62], len(row["lost"]), len(row["gained"]),
            " ".join("%s %d/%d" % (layer, *row["changed"][layer]) for layer in layers if layer in row["changed"])))
    lines += ["", "Pins lost and gained"]
    for row in rows:
        if row["lost"]:
            lines.append("  %-22s lost   %s" % (row["name"], pin_text(row["lost"])))
        if row["gained"]:
            lines.append("  %-22s gained %s" % (row["name"], pin_text(row["gained"])))

    lines += ["", "%-10s %4s %5s  %s" % ("layer", "gds", "nets", "nets whose wires differ on the layer")]
    for layer in layers:
        if layer in by_layer or layer in gds_layers:
            lines.append("%-10s %4s %5d  %s" % (layer, gds_layers.get(layer, "-"), len(by_layer[layer]),
                                                 " ".join(by_layer[layer])))
    def_set = {layer for layer in by_layer}
    routing = set(layers)
    gds_set = {layer for layer in gds_layers if layer in routing}
    if def_set != gds_set:
        problems.append("layers differ between the DEF nets (%s) and the GDS count (%s)" % (
            " ".join(sorted(def_set, key=layers.index)), " ".join(sorted(gds_set, key=layers.index))))
    non_routing = sorted(set(gds_layers) - routing)
    if non_routing:
        problems.append("the GDS count has layers outside the routing stack: %s" % " ".join(non_routing))

    # Estimate of a stage that cuts only the branches to freed pins
    lines += ["", "Estimate, no run: every held wire kept, the branch to each freed pin cut back to the nearest remaining",
              "pin or branch point (cut), or only the shapes on the freed pin taken off (open), and new connections routed",
              "on Metal1 to %s" % LOW_TOP, ""]
    lines.append("%-24s %-34s %-20s %-26s %s" % ("net", "cut", "open", "new wire", "notes"))
    estimate = defaultdict(set)
    opened = defaultdict(set)
    for row in rows:
        cut_layers, open_layers, new_layers, notes = estimate_net(row, before, after, lef)
        for layer in cut_layers | new_layers:
            estimate[layer].add(row["name"])
        for layer in open_layers | new_layers:
            opened[layer].add(row["name"])
        lines.append("%-24s %-34s %-20s %-26s %s" % (
            row["name"], " ".join(sorted(cut_layers, key=layers.index)) or "-",
            " ".join(sorted(open_layers, key=layers.index)) or "-",
            " ".join(sorted(new_layers, key=layers.index)) or "-", "; ".join(notes)))

    lines += ["", "%-10s %4s %5s  %s" % ("layer", "cut", "open", "nets of the cut estimate on the layer")]
    for layer in layers:
        if layer in estimate or layer in opened:
            lines.append("%-10s %4d %5d  %s" % (layer, len(estimate.get(layer, ())), len(opened.get(layer, ())),
                                                 " ".join(sorted(estimate.get(layer, ())))))
    estimated = sorted(estimate, key=layers.index)
    open_set = sorted(opened, key=layers.index)
    lines += ["", "mask_nets: %d nets differ on %d layers (%s), %s the GDS count; estimate %d layers with cut branches "
              "(%s), %d opened at the pins (%s)" % (
                  len(rows), len(def_set), " ".join(sorted(def_set, key=layers.index)),
                  "as in" if def_set == gds_set else "unlike", len(estimated), " ".join(estimated), len(open_set),
                  " ".join(open_set))]
    for problem in problems:
        lines.append("FAIL %s" % problem)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
