# ----------------------------------------------------------------------------
# power_split.py  Signoff instance power split by unit, kind and origin
# ----------------------------------------------------------------------------

# Reads the power by instance of a signoff run (power/instances.tsv: the
# instance, its cell, and its internal, switching, leakage and total power in
# watts) and splits it three ways:
#   - by unit, from the instance names that flat synthesis keeps;
#   - by kind (internal, switching, leakage), in each unit;
#   - by origin: the clock tree, the SRAM macros, the register banks, the
#     cells of the synthesized netlist, and the cells that each repair added,
#     known by the names that the flow's repair steps give them.
# With the final SPEF and the Liberty files, each driver's switching power is
# also split between the wire and the pins that it drives, in proportion to
# the extracted wire capacitance and the pins' input capacitance. The SPEF
# must carry wire capacitance only (PIN_CAP NONE, as OpenROAD writes it).
# Any row that can't be read stops the script with an error.

import argparse
import collections
import csv
import gzip
import re
import sys

from power_by_unit import UNITS

# Origins, tried in this order. Names are those of OpenROAD's resizer and
# tree builder and of the flow's own ECO procedures.
ORIGINS = [
    ("SRAM macros", lambda name, cell: cell.startswith("fakeram")),
    ("fill and tap cells", lambda name, cell: re.match(r"^(FILLER|TAPCELL|DECAP)", cell)),
    ("clock tree and gates", lambda name, cell: re.search(r"^(clkbuf|clkload|delaybuf|port_clock_buffer)|\.u_icg$", name) or cell.startswith("ICG")),
    ("register banks", lambda name, cell: re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", cell)),
    ("hold buffers", lambda name, cell: re.match(r"^hold\d+$", name)),
    ("wire and slew buffers", lambda name, cell: re.match(r"^(wire|max_length|load_slew|max_cap|slew_\d+_buffer)\d*", name)),
    ("setup rebuffering and clones", lambda name, cell: re.match(r"^(rebuffer|split|clone|gate_clone|sizeup)\d*", name)),
    ("port buffers and ties", lambda name, cell: re.match(r"^(input|output|port_tie_)\d+", name) or cell.startswith("TIE")),
]


def unescape(name):
    return name.replace("\\", "")


def synthesized_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        sys.exit(f"power_split: no cell found in {path}")
    return cells


def pin_caps(paths):
    caps = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1))
    if not caps:
        sys.exit("power_split: no pin capacitance found in the Liberty files")
    return caps


def wire_shares(spef, caps, scale):
    """Share of each driver's load that is wire, in the SPEF's units."""
    names = {}
    loads = collections.defaultdict(lambda: [0.0, 0.0])
    unknown = collections.Counter()
    wire = 0.0
    driver = None
    with open(spef) as handle:
        section = ""
        for line in handle:
            if line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" not in line:
                sys.exit("power_split: the SPEF counts pin capacitance; need PIN_CAP NONE")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                wire = float(fields[2])
                driver = None
                pins = 0.0
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = unescape(fields[1])
                continue
            if section == "net" and line.startswith("*I "):
                fields = line.split()
                inst_ref, pin = fields[1].rsplit(":", 1)
                inst = names.get(inst_ref, inst_ref)
                cell = fields[4] if len(fields) > 4 and fields[3] == "*D" else None
                if fields[2] == "O":
                    driver = inst
                elif cell is not None:
                    cap = caps.get((cell, re.sub(r"\[\d+\]$", "", pin)))
                    if cap is None:
                        unknown[(cell, pin)] += 1
                    else:
                        pins += cap * scale
                continue
            if section == "net" and line.startswith("*END"):
                if driver is not None:
                    loads[driver][0] += wire
                    loads[driver][1] += pins
                section = "between"
    if unknown:
        top = ", ".join(f"{c}/{p}" for (c, p), _ in unknown.most_common(5))
        sys.exit(f"power_split: {sum(unknown.values())} load pins have no Liberty capacitance ({top})")
    return {inst: (w / (w + p) if w + p > 0 else 0.0) for inst, (w, p) in loads.items()}


def table(title, rows, grand):
    print(f"\n{title}")
    print(f"{'':34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for label, (count, internal, switching, leakage) in rows.items():
        total = internal + switching + leakage
        print(f"{label:34} {count:7d} {internal:9.2f} {switching:9.2f} {leakage:8.3f} {total:8.2f} {100 * total / grand:5.1f}%")
    sums = [sum(values[i] for values in rows.values()) for i in range(4)]
    print(f"{'total (mW)':34} {sums[0]:7d} {sums[1]:9.2f} {sums[2]:9.2f} {sums[3]:8.3f} {sum(sums[1:]):8.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a signoff run")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--spef", help="final SPEF, for the wire share of switching power")
    parser.add_argument("--lib", nargs="*", default=[], help="Liberty files with the cells' pin capacitance")
    parser.add_argument("--cap-scale", type=float, default=1e-3,
                        help="Liberty capacitance unit in the SPEF's unit (fF to pF: 1e-3)")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="power that signoff adds to each macro")
    arguments = parser.parse_args()

    synth = synthesized_cells(arguments.synth)
    shares = {}
    if arguments.spef:
        shares = wire_shares(arguments.spef, pin_caps(arguments.lib), arguments.cap_scale)

    by_unit = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0]) for name, _ in UNITS)
    by_origin = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0]) for name, _ in ORIGINS)
    for extra in ("synthesized logic, own size", "synthesized logic, resized", "other added cells"):
        by_origin[extra] = [0, 0.0, 0.0, 0.0]
    wire = collections.defaultdict(float)
    rows = 0
    with open(arguments.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not needed <= set(reader.fieldnames or []):
            sys.exit(f"power_split: {arguments.instances} lacks columns {sorted(needed - set(reader.fieldnames or []))}")
        for row in reader:
            rows += 1
            name = unescape(row["instance"])
            cell = row["cell"]
            power = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            if abs(sum(power) - float(row["total_w"]) * 1e3) > 1e-6 + 1e-3 * abs(sum(power)):
                sys.exit(f"power_split: the kinds of {name} do not add up to its total")
            if cell.startswith("fakeram"):
                power[0] += arguments.macro_mw
            for unit, pattern in UNITS:
                if re.search(pattern, row["instance"]) or re.search(pattern, name):
                    break
            origin = None
            for label, test in ORIGINS:
                if test(name, cell):
                    origin = label
                    break
            if origin is None:
                if name in synth:
                    origin = "synthesized logic, own size" if synth[name] == cell else "synthesized logic, resized"
                else:
                    origin = "other added cells"
            for target in (by_unit[unit], by_origin[origin]):
                target[0] += 1
                for i in range(3):
                    target[i + 1] += power[i]
            if name in shares:
                wire[origin] += power[1] * shares[name]
    if rows == 0:
        sys.exit(f"power_split: {arguments.instances} has no rows")
    grand = sum(sum(values[1:]) for values in by_unit.values())

    print(f"Power by instance from {arguments.instances}; SRAM macros include {arguments.macro_mw} mW each, counted as internal")
    table("By unit (mW)", by_unit, grand)
    table("By origin (mW)", by_origin, grand)
    if shares:
        print("\nSwitching power into signal wire, by origin of the driver (mW)")
        for label in by_origin:
            switching = by_origin[label][2]
            print(f"{label:34} {wire[label]:8.2f} of {switching:8.2f}")
        print(f"{'total':34} {sum(wire.values()):8.2f} of {sum(v[2] for v in by_origin.values()):8.2f}")


if __name__ == "__main__":
    main()
