# Writes a GDS of inverters whose inputs carry Metal2 plates of given antenna ratios, for the strict antenna check.
# Run with klayout -zz -r, giving cells (the kit's cell GDS), out and ratios ("210 300").
# The inputs have no driver and no diode, so each plate's ratio is its whole metal area over the gate area.

import pya

GATE_AREA = 0.2418  # sg13g2_inv_1 input A, from the cell LEF
PIN_A = (0.31, 1.52, 0.625, 1.85)
VIA_SIZE = 0.19
STRAP_WIDTH = 0.5
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = pya.Layout()
layout.read(cells)
layout.dbu = 0.001
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_plates")
metal1 = layout.layer(*METAL1)
via1 = layout.layer(*VIA1)
metal2 = layout.layer(*METAL2)


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


# Each inverter stands 40 um from the last, its plate rising north from the input pin
for index, ratio in enumerate(float(value) for value in ratios.split()):
    x = 40.0 * index
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(x, 0.0)))
    pin_middle_x = x + (PIN_A[0] + PIN_A[2]) / 2
    pin_middle_y = (PIN_A[1] + PIN_A[3]) / 2
    half = VIA_SIZE / 2
    top.shapes(via1).insert(box(pin_middle_x - half, pin_middle_y - half, pin_middle_x + half, pin_middle_y + half))

    # Pin metal counts too: the plate makes up the rest of the ratio
    pin_area = (PIN_A[2] - PIN_A[0]) * (PIN_A[3] - PIN_A[1])
    plate_area = ratio * GATE_AREA - pin_area
    strap_bottom = pin_middle_y - STRAP_WIDTH / 2
    height = plate_area / STRAP_WIDTH
    top.shapes(metal2).insert(box(pin_middle_x - STRAP_WIDTH / 2, strap_bottom,
                                  pin_middle_x + STRAP_WIDTH / 2, strap_bottom + height))

layout.write(out)
