#!/usr/bin/env python3
"""Writes a copy of a GDS with one box added on Metal3 and one standard cell instance moved one site east."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.Box(100000, 100000, 100200, 102000))

for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("sg13g2_inv_"):
        instance.transform(db.Trans(480, 0))
        break
else:
    sys.exit("plant_change: no inverter instance in " + source)
layout.write(target)
