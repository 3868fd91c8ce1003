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
