#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_views.py  Small hand-off view sets for the view agreement check
# ----------------------------------------------------------------------------

# Writes one folder of views for a block of eleven ports, laid out as the
# flow writes them, and copies of it with one fault each.

import os
import shutil
import sys

out = sys.argv[1]
WIDTH, HEIGHT = 20.0, 10.0
CORNERS = ("slow", "typical", "fast")

# edge, layer, from, to, ports with their directions
ORDER = [
    ("south", "M5", 0.2, 0.4, [("clk", "input"), ("rst_n", "input"), ("ready", "output")]),
    ("west", "M4", 0.2, 0.8, [(f"din[{bit}]", "input") for bit in range(4)]),
    ("east", "M4", 0.2, 0.8, [(f"dout[{bit}]", "output") for bit in range(4)]),
]
BUSES = {"din": ("input", 3, 0), "dout": ("output", 3, 0)}
SCALARS = [("clk", "input"), ("rst_n", "input"), ("ready", "output")]


def pin_order():
    lines = ["# edge  layer  from   to     ports", ""]
    for edge, layer, start, end, ports in ORDER:
        names = [name for name, _ in ports]
        if names[0].startswith("din"):
            names = ["din[0:3]"]
        elif names[0].startswith("dout"):
            names = ["dout[0:3]"]
        lines.append(f"{edge:7} {layer:6} {start:.3f}  {end:.3f}  {' '.join(names)}")
    return "\n".join(lines) + "\n"


def pin_rect(edge, fraction):
    if edge in ("south", "north"):
        x = WIDTH * fraction
        y0 = 0.0 if edge == "south" else HEIGHT - 0.3
        return (x - 0.012, y0, x + 0.012, y0 + 0.3)
    y = HEIGHT * fraction
    x0 = 0.0 if edge == "west" else WIDTH - 0.3
    return (x0, y - 0.012, x0 + 0.3, y + 0.012)


def lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO mpv", "  FOREIGN mpv 0 0 ;", "  ORIGIN 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for edge, layer, start, end, ports in ORDER:
        for index, (name, direction) in enumerate(ports):
            rect = pin_rect(edge, start + (end - start) * (index + 0.5) / len(ports))
            lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                      f"      LAYER {layer} ;", "        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                      "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 5.0), ("VSS", "GROUND", 6.0)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for y0 in (0.0, HEIGHT - 1.0):
            lines += ["    PORT", "      LAYER M7 ;", f"        RECT  {x:.3f} {y0:.3f} {x + 0.544:.3f} {y0 + 1.0:.3f} ;", "    END"]
        lines.append(f"  END {name}")
    lines.append("  OBS")
    for level in range(1, 8):
        lines += [f"    LAYER M{level} ;", f"     RECT  0 0 {WIDTH:g} {HEIGHT:g} ;"]
    lines += ["  END", "END mpv", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def netlist(supplies):
    names = [name for name, _ in SCALARS] + (["VDD", "VSS"] if supplies else []) + list(BUSES)
    lines = [f"module mpv ({','.join(chr(10) + '    ' + name for name in names).lstrip()});"]
    lines += [f" {direction} {name};" for name, direction in SCALARS]
    if supplies:
        lines += [" inout VDD;", " inout VSS;"]
    lines += [f" {direction} [{high}:{low}] {name};" for name, (direction, high, low) in BUSES.items()]
    lines += ["", " wire _0_;", "", " BUFx2_ASAP7_75t_L buffer (.A(rst_n),", "    .Y(ready));", "endmodule"]
    return "\n".join(lines) + "\n"


def liberty(corner):
    voltage = {"slow": 0.63, "typical": 0.70, "fast": 0.77}[corner]
    lines = [f"library (mpv_{corner}) {{", '  comment                        : "";', "  time_unit : \"1ps\";",
             "  capacitive_load_unit (1,fF);", f"  nom_voltage : {voltage:.2f};", f"  voltage_map (VDD, {voltage:.2f});",
             "  voltage_map (VSS, 0);", "  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
             '    index_1("1.44000,  2.88000");', "  }"]
    for name, (_, high, low) in BUSES.items():
        lines += [f'  type ("{name}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {high - low + 1};", f"    bit_from : {high};", f"    bit_to : {low};", "  }"]
    # The model writer leaves the semicolon off the area
    lines += ['  cell ("mpv") {', "    area : 200.000 ", "    is_macro_cell : true;"]
    for name, direction in SCALARS:
        lines += [f'    pin("{name}") {{', f"      direction : {direction};", "      capacitance : 0.8000;"]
        if name == "ready":
            lines += ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                      "        cell_rise(template_1) {", '          index_1("1.44000,  2.88000");',
                      '          values("100.00000,101.00000");', "        }", "      }"]
        lines.append("    }")
    for name, (direction, high, low) in BUSES.items():
        lines += [f'    bus("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};"]
        for bit in range(high, low - 1, -1):
            lines += [f'    pin("{name}[{bit}]") {{', f"      direction : {direction};", "      capacitance : 0.7000;", "    }"]
        lines.append("    }")
    for name, pg_type in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        lines += [f'    pg_pin("{name}") {{', f"      pg_type : {pg_type};", f'      voltage_name : "{name}";', "    }"]
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def write(folder, name, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def edit(folder, name, old, new):
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise SystemExit(f"write_views: '{old}' is not once in {path}")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


clean = os.path.join(out, "clean")
shutil.rmtree(out, ignore_errors=True)
write(clean, "mpv.pins", pin_order())
write(out, "source.pins", pin_order())
write(clean, "mpv.lef", lef())
write(clean, "mpv.v", netlist(False))
write(clean, "mpv_lvs.v", netlist(True))
for corner in CORNERS:
    write(clean, f"mpv_{corner}.lib", liberty(corner))


def case(name):
    folder = os.path.join(out, name)
    shutil.copytree(clean, folder)
    return folder


# din[2] moved from the west edge to the north edge
rect = "{:.3f} {:.3f} {:.3f} {:.3f}".format(*pin_rect("west", 0.2 + 0.6 * 2.5 / 4))
moved = "{:.3f} {:.3f} {:.3f} {:.3f}".format(*pin_rect("north", 0.5))
edit(case("edge"), "mpv.lef", rect, moved)

# dout[1] on M3 where the pin order gives M4
edit(case("layer"), "mpv.lef", "  PIN dout[1]\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;",
     "  PIN dout[1]\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M3 ;")

# rst_n an output in the slow model
edit(case("direction"), "mpv_slow.lib", '    pin("rst_n") {\n      direction : input;',
     '    pin("rst_n") {\n      direction : output;')

# No fast model
os.remove(os.path.join(case("missing"), "mpv_fast.lib"))

# A statement that no abstract holds
edit(case("unparsed"), "mpv.lef", "  PIN clk\n", "  PIN clk\n    WIDGET 3 ;\n")

# A timing netlist whose module has no port
write(case("empty"), "mpv.v", "module mpv ();\n wire _0_;\nendmodule\n")

# The typical model's din bus one bit short
edit(case("bus"), "mpv_typical.lib", '  type ("din") {\n    base_type : array;\n    data_type : bit;\n    bit_width : 4;\n    bit_from : 3;',
     '  type ("din") {\n    base_type : array;\n    data_type : bit;\n    bit_width : 3;\n    bit_from : 2;')
edit(os.path.join(out, "bus"), "mpv_typical.lib", '    pin("din[3]") {\n      direction : input;\n      capacitance : 0.7000;\n    }\n', "")

# A pin order copy that is not the source's
edit(case("copy"), "mpv.pins", "0.200  0.400", "0.250  0.400")

print(f"write_views: clean and 8 faulty view sets in {out}")
