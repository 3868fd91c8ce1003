#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_spacing.py  M1 to M3 spacing by edge length, over the whole die
# ----------------------------------------------------------------------------

# The ASAP7 design rule manual (table 3.12.1, M1-M3 design rules) sets the
# spacing of two facing M1, M2 or M3 edges by their lengths: 18 nm when both
# are over 36 nm (M1.S.1), 25 nm from a long edge to one of 36 nm or less
# (tip to side, M1.S.2), 27 nm between two of 24 to 36 nm (M1.S.3), and
# 31 nm when both are under 24 nm or one is under 24 nm and the other 24 to
# 36 nm (M1.S.4, M1.S.5). The flow's KLayout deck keeps a marker of its
# 18 nm and 25 nm checks only where no edge of the other class touches it, so
# a gap between a short edge and a long one is never reported; the
# sign-off DRC, which runs that deck, reads only some windows of the die.
# This check measures every facing pair of edges on the three layers over
# the whole die, with each edge's full length in the merged layer, and fails
# on any gap below its class's spacing.

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--report", help="file for every marker, one a line")
parser.add_argument("--show", type=int, default=20, help="markers printed")
args = parser.parse_args()

# The kit's layer map: drawn M1, M2 and M3
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

# Edge length classes in nm: long over 36, mid 24 to 36, short under 24
LONG_NM = 36
SHORT_NM = 24
LARGEST_NM = 31


def length_class(length_nm):
    if length_nm > LONG_NM:
        return "long"
    if length_nm >= SHORT_NM:
        return "mid"
    return "short"


# Spacing in nm and rule for each pair of classes
SPACING = {
    ("long", "long"): (18, "S.1"),
    ("long", "mid"): (25, "S.2"),
    ("long", "short"): (25, "S.2"),
    ("mid", "mid"): (27, "S.3"),
    ("short", "short"): (31, "S.4"),
    ("mid", "short"): (31, "S.5"),
}


# Middle of the stretch where two facing edges overlap, in um
def place(first, second):
    box_a, box_b = first.bbox(), second.bbox()
    if first.dy() == 0 and second.dy() == 0:
        low, high = max(box_a.left, box_b.left), min(box_a.right, box_b.right)
        x, y = (low + high) / 2, (box_a.bottom + box_b.bottom) / 2
    elif first.dx() == 0 and second.dx() == 0:
        low, high = max(box_a.bottom, box_b.bottom), min(box_a.top, box_b.top)
        x, y = (box_a.left + box_b.left) / 2, (low + high) / 2
    else:
        box = box_a + box_b
        x, y = (box.left + box.right) / 2, (box.bottom + box.top) / 2
    return (x / 1000 / nm, y / 1000 / nm)


def finish(passed, text):
    print(f"gds_spacing: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


if not os.path.isfile(args.gds):
    finish(False, f"no GDS {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    finish(False, f"{args.gds} not read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    finish(False, f"{args.gds} has {len(tops)} top cells, not one")
top = tops[0]
nm = 0.001 / layout.dbu

markers = []
counts = {}
shapes_read = 0
for name, (layer, datatype) in LAYERS.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        finish(False, f"{args.gds}: no {name} ({layer}/{datatype}) shapes")
    region = db.Region(top.begin_shapes_rec(index))
    shapes_read += region.count()
    region.merge()
    # Whole edges, so that each edge of a pair comes with its full length
    pairs = region.space_check(int(round(LARGEST_NM * nm)), True, db.Region.Projection)
    checked = 0
    for pair in pairs.each():
        checked += 1
        first = pair.first.length() / nm
        second = pair.second.length() / nm
        classes = tuple(sorted((length_class(first), length_class(second)), key=["long", "mid", "short"].index))
        spacing, rule = SPACING[classes]
        gap = pair.distance() / nm
        if gap < spacing - 1e-6:
            key = f"{name}.{rule}"
            counts[key] = counts.get(key, 0) + 1
            markers.append((key, gap, spacing, first, second) + place(pair.first, pair.second))
    print(f"{name}: {region.count()} merged polygons, {checked} facing edge pairs under {LARGEST_NM} nm")

if args.report:
    with open(args.report, "w") as report:
        report.write("rule gap_nm spacing_nm edge1_nm edge2_nm x_um y_um\n")
        for marker in markers:
            report.write("%s %.1f %d %.1f %.1f %.3f %.3f\n" % marker)

for marker in markers[:args.show]:
    print("%-7s gap %.1f nm < %d nm, edges %.1f and %.1f nm, at (%.3f, %.3f) um" % marker)
if shapes_read == 0:
    finish(False, f"{args.gds}: no shapes on M1 to M3")
if markers:
    finish(False, f"{args.gds}: {len(markers)} gaps below the spacing of their edge lengths: "
           + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
finish(True, f"{args.gds}: every facing edge pair on M1 to M3 keeps the spacing of its edge lengths "
       f"({shapes_read} shapes over the whole die)")
