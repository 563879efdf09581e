#!/usr/bin/env python3
"""Counts the mask layers whose shapes differ between two GDS files of one design.

The top cells are compared: their own shapes layer by layer, and their instances by cell and placement. A
differing instance counts every layer that its cell holds, so a moved via counts its cut and both metals, and a
moved standard cell its base layers. Cells of the same name are taken as equal, since both files are streamed
from the same kit views; that is checked by comparing each such cell's shape count per layer.
"""

import argparse
import sys
from collections import Counter

import klayout.db as db

# GDS layer numbers of the kit's masks, from the platform's layer map
MASKS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell",
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
ROUTING = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
           "TopVia2", "TopMetal2"}


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("mask_count: %s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def cell_layers(layout, cell_index, cache):
    """Layers with shapes in a cell and below it"""
    if cell_index in cache:
        return cache[cell_index]
    cell = layout.cell(cell_index)
    found = set()
    for layer_index in layout.layer_indexes():
        if not cell.shapes(layer_index).is_empty():
            info = layout.get_info(layer_index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, cache)
    cache[cell_index] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="write the table of differing layers here")
    arguments = parser.parse_args()

    before, before_top = load(arguments.before)
    after, after_top = load(arguments.after)
    if before_top.name != after_top.name:
        sys.exit("mask_count: top cells %s and %s differ" % (before_top.name, after_top.name))

    # Child cells of one name must hold the same shapes in both
    differing = Counter()
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index():
            continue
        other = after.cell_by_name(cell.name) if after.has_cell(cell.name) else None
        if other is None:
            continue
        for layer_index in before.layer_indexes():
            info = before.get_info(layer_index)
            other_index = after.find_layer(info)
            other_count = after.cell(other).shapes(other_index).size() if other_index is not None else 0
            if cell.shapes(layer_index).size() != other_count:
                sys.exit("mask_count: cell %s differs on %d/%d" % (cell.name, info.layer, info.datatype))

    # Own shapes of the top cells
    layers = {(before.get_info(index).layer, before.get_info(index).datatype) for index in before.layer_indexes()}
    layers |= {(after.get_info(index).layer, after.get_info(index).datatype) for index in after.layer_indexes()}
    for layer, datatype in sorted(layers):
        before_index = before.find_layer(layer, datatype)
        after_index = after.find_layer(layer, datatype)
        before_region = db.Region(before_top.shapes(before_index)) if before_index is not None else db.Region()
        after_region = db.Region(after_top.shapes(after_index)) if after_index is not None else db.Region()
        changed = (before_region ^ after_region).count()
        if changed:
            differing[(layer, datatype)] += changed

    # Instances of the top cells, by cell name and placement
    def instances(layout, top):
        found = Counter()
        for instance in top.each_inst():
            found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
        return found

    before_instances = instances(before, before_top)
    after_instances = instances(after, after_top)
    cache_before, cache_after = {}, {}
    moved = 0
    for side, layout, own, other, cache in ((0, before, before_instances, after_instances, cache_before),
                                             (1, after, after_instances, before_instances, cache_after)):
        for key, count in own.items():
            extra = count - other.get(key, 0)
            if extra <= 0:
                continue
            moved += extra
            for layer in cell_layers(layout, layout.cell_by_name(key[0]), cache):
                differing[layer] += extra

    masks = sorted({MASKS.get(layer, "GDS %d" % layer) for layer, datatype in differing})
    lines = ["%-10s %3d/%-3d %8d shapes or instances differ" % (MASKS.get(layer, "GDS %d" % layer), layer, datatype,
                                                                count)
             for (layer, datatype), count in sorted(differing.items())]
    base = [mask for mask in masks if mask not in ROUTING]
    summary = "mask_count: %d mask layers differ (%s), %d top-cell instances differ" % (
        len(masks), " ".join(masks) or "none", moved)
    if base:
        summary += "; base layers among them: %s" % " ".join(base)
    text = "\n".join(lines + [summary]) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
    print(text, end="")
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
