#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layers.py  GDS layers checked against the kit's layer map
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--tech", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"))
parser.add_argument("--top-metal", type=int, default=7)
args = parser.parse_args()


def finish(passed, text):
    print(f"gds_layers: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

# The layer properties give a name to every drawn, pin, label, net and
# blockage purpose. The LEF/DEF map in the technology file names the die
# area, which the properties leave blank, so it fills the gaps.
def read_layer_map(tech_path):
    names = {}
    tech = ElementTree.parse(tech_path).getroot()
    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        raise ValueError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", entry.findtext("name") or "")
        if source and name:
            names[(int(source[1]), int(source[2]))] = f"{name[1]} {name[2]}".strip()
    for text in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names, properties_path


# Vias V7 and up, metals M8 and up, and pads lie above the top metal
def above_top_metal(name):
    base = re.split(r"[\s.]", name)[0]
    level = re.fullmatch(r"([MV])(\d+)", base)
    if level:
        return int(level[2]) > args.top_metal or (level[1] == "V" and int(level[2]) >= args.top_metal)
    return base.lower().startswith("pad")


if not os.path.isfile(args.tech):
    finish(False, f"no technology file {args.tech}")
try:
    names, properties_path = read_layer_map(args.tech)
except (OSError, ValueError, ElementTree.ParseError) as error:
    finish(False, f"layer map not read: {error}")
if not names:
    finish(False, f"no layers in {properties_path}")

# ----------------------------------------------------------------------------
# Shapes by layer
# ----------------------------------------------------------------------------

if not os.path.isfile(args.gds):
    finish(False, f"no GDS {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    finish(False, f"{args.gds} not read: {error}")

# Shapes are counted in each cell's own definition, not flattened
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes:
        key = (info.layer, info.datatype)
        counts[key] = counts.get(key, 0) + shapes

print(f"{'layer':<22} {'gds':>8} {'shapes':>12}")
unmapped = []
too_high = []
for key in sorted(counts):
    name = names.get(key)
    if name is None:
        unmapped.append(f"{key[0]}/{key[1]}")
    elif above_top_metal(name):
        too_high.append(f"{name} ({key[0]}/{key[1]})")
    print(f"{name or '(not in map)':<22} {f'{key[0]}/{key[1]}':>8} {counts[key]:>12}")

faults = []
if not counts:
    faults.append("no shapes")
if too_high:
    faults.append(f"shapes above M{args.top_metal} on {', '.join(too_high)}")
if unmapped:
    faults.append(f"layers not in the layer map: {', '.join(unmapped)}")
if faults:
    finish(False, f"{args.gds}: {'; '.join(faults)}")
finish(True, f"{args.gds}: {sum(counts.values())} shapes on {len(counts)} mapped layers, none above M{args.top_metal}")
