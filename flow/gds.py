#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py  Final layout streamed on the seven-layer stack
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--black-boxes", default="fakeram.*")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the seven-layer LEF
# ----------------------------------------------------------------------------

# The kit's layer map gives pins datatype 251 and labels datatype 2. Its LEF
# list names the nine-layer technology LEF relative to the DEF's folder, so
# it is replaced here by absolute paths, and no other LEF is picked up from
# that folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

# Fence regions are placement data with no mask layer
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# Cell views from the LEF make way for the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(args.top)
stream_top.copy_tree(top)

errors = []
black_box = re.compile(args.black_boxes)
for cell in stream.each_cell():
    if cell.is_empty() and not black_box.fullmatch(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# Nothing may lie above M7: V7 (75), M8 (80), V8 (85), M9 (90), V9 (95), Pad (96)
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.layer in (75, 80, 85, 90, 95, 96) and not stream_top.begin_shapes_rec(index).at_end():
        errors.append(f"shapes on layer {info.layer}/{info.datatype}")

if errors:
    sys.exit("gds: " + "\ngds: ".join(errors))

stream.write(args.out)
print(f"gds: {args.out} written, {sum(1 for _ in stream.each_cell())} cells")
