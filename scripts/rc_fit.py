# ----------------------------------------------------------------------------
# rc_fit.py  Layer RC fitted to the extracted nets of a route
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def plain(name):
    return name.replace("\\", "")


# Routed length of every signal net by layer, in um
def read_def(path):
    lengths = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for block in text[start:end].split(";")[1:]:
        tokens = block.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = plain(tokens[1])
        per_layer = numpy.zeros(len(LAYERS))
        layer = None
        last = None
        if "ROUTED" not in tokens:
            continue
        index = tokens.index("ROUTED")
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer in LAYERS:
                    per_layer[LAYERS.index(layer)] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
                continue
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            index += 1
        if per_layer.sum() > 0:
            lengths[name] = per_layer
    return lengths


# Wire capacitance (fF) and resistance (ohm) of every net
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = plain(value)
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                net = names.get(fields[1], plain(fields[1]))
                nets[net] = [float(fields[2]) * cap_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * res_scale
    return nets


def fit(rows, values):
    solution, *_ = numpy.linalg.lstsq(rows, values, rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="also write the fitted values as set_layer_rc and set_wire_rc commands")
    arguments = parser.parse_args()

    lengths = read_def(arguments.def_path)
    nets = read_spef(arguments.spef)
    common = [name for name in lengths if name in nets and lengths[name][1:].sum() > 2.0]
    if len(common) < 1000:
        sys.exit(f"rc_fit: only {len(common)} nets found in both the DEF and the SPEF")

    rows = numpy.array([lengths[name] for name in common])
    capacitance = numpy.array([nets[name][0] for name in common])
    resistance = numpy.array([nets[name][1] for name in common])
    used = [index for index in range(len(LAYERS)) if rows[:, index].sum() > 100.0]
    cap_per_um = fit(rows[:, used], capacitance)
    res_per_um = fit(rows[:, used], resistance)
    total_length = rows.sum()

    with open(arguments.out, "w") as out:
        out.write("# Layer capacitance fitted to the extracted nets of a route, by scripts/rc_fit.py\n")
        out.write(f"# {len(common)} nets, {total_length / 1000:.1f} mm of wire\n")
        out.write(f"# {'layer':6} {'share':>7} {'fF/um':>8} {'ohm/um':>8}\n")
        for position, index in enumerate(used):
            share = rows[:, index].sum() / total_length
            out.write(f"# {LAYERS[index]:6} {100 * share:6.1f}% {cap_per_um[position]:8.4f} {res_per_um[position]:8.2f}\n")
        out.write(f"# signal wire: {capacitance.sum() / total_length:.4f} fF/um, "
                  f"{resistance.sum() / total_length:.2f} ohm/um over routed length\n")
    print(open(arguments.out).read(), end="")

    if arguments.tcl:
        with open(arguments.tcl, "w") as out:
            out.write("# " + "-" * 76 + "\n")
            out.write("# layer_rc.tcl  Wire RC fitted to an extracted route\n")
            out.write("# " + "-" * 76 + "\n\n")
            out.write("# Generated by scripts/rc_fit.py from the DEF and SPEF of a detailed route\n")
            out.write(f"# ({len(common)} nets, {total_length / 1000:.1f} mm). Units: kohm/um and fF/um.\n\n")
            for position, index in enumerate(used):
                out.write(f"set_layer_rc -layer {LAYERS[index]} -resistance {res_per_um[position] / 1e3:.5e} "
                          f"-capacitance {cap_per_um[position]:.5e}\n")
            out.write("\n# Placement estimates: the route's total over its length, vias included\n")
            out.write(f"set_wire_rc -signal -resistance {resistance.sum() / total_length / 1e3:.5e} "
                      f"-capacitance {capacitance.sum() / total_length:.5e}\n")


if __name__ == "__main__":
    main()
