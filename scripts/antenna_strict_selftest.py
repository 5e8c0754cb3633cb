#!/usr/bin/env python3
# Spoiled input for the strict antenna check: a small layout of the kit's cells
#
# Three sg13g2_inv_1 gates each get 310 um2 of Metal1 on their input (a ratio of about 1,300 over
# the pin's 0.24 um2 of gate). The plate of the second one also reaches the pin of an
# sg13g2_antennanp on Metal1, and that of the third reaches such a diode only through Metal2, so
# that the diode joins the third gate after its Metal1 is etched. The first and third gates break
# the strict rule; the kit's own deck passes the third. Writes the layout's GDS and the box around
# each gate's plate, in um, one line each: NAME X1 Y1 X2 Y2.
#
# antenna_strict_selftest.py CELL_GDS OUT_GDS OUT_BOXES

import sys

import klayout.db as kdb

cell_gds, out_gds, out_boxes = sys.argv[1:4]
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = kdb.Layout()
layout.read(cell_gds)
dbu = layout.dbu
top = layout.create_cell("antenna_selftest")
metal1 = layout.layer(*METAL1)
via1 = layout.layer(*VIA1)
metal2 = layout.layer(*METAL2)


def um(x1, y1, x2, y2):
    return kdb.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))


def place(name, x, y):
    index = layout.cell_by_name(name)
    top.insert(kdb.CellInstArray(index, kdb.Trans(round(x / dbu), round(y / dbu))))


boxes = []
for name, x0, diode in (("bare", 0.0, ""), ("protected", 100.0, "metal1"), ("late", 200.0, "metal2")):
    # The inverter, and a strip from the left into its input pin (0.31 to 0.625, 1.52 to 1.85)
    place("sg13g2_inv_1", x0, 0.0)
    top.shapes(metal1).insert(um(x0 - 6.0, 1.6, x0 + 0.5, 1.77))
    # The plate, away from the cell's rails
    top.shapes(metal1).insert(um(x0 - 26.0, 10.0, x0 - 6.0, 25.5))
    top.shapes(metal1).insert(um(x0 - 6.2, 1.6, x0 - 6.0, 10.0))
    if diode:
        # The diode above the plate, its pin (0.405 to 1.05, 0.57 to 1.16) reached from the left
        place("sg13g2_antennanp", x0 - 15.0, 30.0)
        top.shapes(metal1).insert(um(x0 - 20.0, 30.7, x0 - 14.4, 30.9))
        if diode == "metal1":
            top.shapes(metal1).insert(um(x0 - 20.0, 25.5, x0 - 19.8, 30.8))
        else:
            # A Metal1 stub on the plate and one on the diode's strip, joined by Metal2
            top.shapes(metal1).insert(um(x0 - 20.0, 25.5, x0 - 19.6, 27.0))
            top.shapes(metal1).insert(um(x0 - 20.0, 29.0, x0 - 19.6, 30.8))
            top.shapes(via1).insert(um(x0 - 19.9, 26.5, x0 - 19.7, 26.7))
            top.shapes(via1).insert(um(x0 - 19.9, 29.2, x0 - 19.7, 29.4))
            top.shapes(metal2).insert(um(x0 - 20.0, 26.4, x0 - 19.6, 29.5))
    boxes.append(f"{name} {x0 - 27.0:.2f} -1.0 {x0 + 2.0:.2f} 32.0")

# Write the top and the cells that it uses
options = kdb.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out_gds, options)
with open(out_boxes, "w") as stream:
    stream.write("\n".join(boxes) + "\n")
print(f"Wrote {out_gds} and {out_boxes}")
