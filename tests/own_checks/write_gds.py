#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_gds.py  Small layouts for the GDS layer check
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def write(name, layers):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("own_check_top")
    for offset, (layer, datatype) in enumerate(layers):
        box = db.DBox(0.0, 0.144 * offset, 2.0, 0.144 * offset + 0.072)
        top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(os.path.join(out, name + ".gds"))


# Metals and vias M1 to M7, a pin and the outline
clean = [(19, 0), (20, 0), (21, 0), (30, 0), (60, 0), (65, 0), (70, 0), (70, 251), (100, 0)]

write("clean", clean)
write("m8", clean + [(80, 0)])
write("via7", clean + [(75, 0)])
write("unmapped", clean + [(123, 7)])
write("empty", [])


# ----------------------------------------------------------------------------
# Spacing by edge length on M1 to M3
# ----------------------------------------------------------------------------

# Boxes in nm on one layer each: (layer, datatype, x0, y0, x1, y1)
def write_boxes(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("own_check_top")
    for layer, datatype, x0, y0, x1, y1 in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    layout.write(os.path.join(out, name + ".gds"))


# A long M1 rail, with a wire of 18 nm whose tip stands 25 nm below it (tip
# to side), two long M2 wires 18 nm apart, and two M3 pads with 30 nm edges
# facing 27 nm apart
spacing_clean = [
    (19, 0, 0, 0, 1000, 18), (19, 0, 200, -525, 218, -25),
    (20, 0, 0, 0, 1000, 18), (20, 0, 0, 36, 1000, 54),
    (30, 0, 0, 0, 60, 30), (30, 0, 87, 0, 147, 30),
]
write_boxes("spacing_clean", spacing_clean)
# The tip on M1 moved 5 nm up, to 20 nm from the rail: M1.S.2
write_boxes("spacing_tip", [box if box[2] != 200 else (19, 0, 200, -520, 218, -20) for box in spacing_clean])
# The second M3 pad moved 2 nm west, to 25 nm: M3.S.3
write_boxes("spacing_mid", [box if box[2] != 87 else (30, 0, 85, 0, 145, 30) for box in spacing_clean])
