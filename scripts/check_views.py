#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Agreement of the hand-off views on ports and pins
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

EDGES = ("north", "south", "east", "west")


class ViewError(Exception):
    """A view that can't be read"""


def read_file(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def expand_range(word):
    """base[a:b] stands for its bits in that order"""
    match = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    base, first, last = match[1], int(match[2]), int(match[3])
    step = 1 if first <= last else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------

def read_pin_order(path):
    """{port: (edge, layer)} from lines 'edge layer from to ports...'"""
    pins = {}
    faults = []
    for number, line in enumerate(read_file(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        try:
            float(words[2])
            float(words[3])
            readable = words[0] in EDGES and len(words) >= 5
        except (IndexError, ValueError):
            readable = False
        if not readable:
            raise ViewError(f"{path} line {number}: cannot read '{text}'")
        for word in words[4:]:
            for port in expand_range(word):
                if port in pins:
                    faults.append(f"{path}: {port} is listed twice")
                pins[port] = (words[0], words[1])
    return pins, faults


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}      # name: {"direction", "use", "rects": [(layer, x0, y0, x1, y1)]}


NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def read_lef(path, design):
    """The macro of the design: size, origin and pins. Every line must be one
    of the statements that an abstract holds."""
    lef = Lef()
    macros = []
    context = ["top"]
    pin = None
    layer = None
    for number, line in enumerate(read_file(path).splitlines(), 1):
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue
        where = context[-1]
        fault = f"{path} line {number}: cannot read '{text}' in {where}"
        if where == "top":
            if re.fullmatch(r"(VERSION \S+|BUSBITCHARS \"..\"|DIVIDERCHAR \".\"|NAMESCASESENSITIVE \w+) ;", text):
                continue
            if text == "UNITS":
                context.append("units")
            elif match := re.fullmatch(r"MACRO (\S+)", text):
                macros.append(match[1])
                context.append("macro")
            elif text == "END LIBRARY":
                context.append("end")
            else:
                raise ViewError(fault)
        elif where == "units":
            if text == "END UNITS":
                context.pop()
            elif not re.fullmatch(rf"(DATABASE MICRONS|TIME NANOSECONDS|CAPACITANCE PICOFARADS|RESISTANCE OHMS"
                                  rf"|POWER MILLIWATTS|CURRENT MILLIAMPS|VOLTAGE VOLTS|FREQUENCY MEGAHERTZ) {NUMBER} ;", text):
                raise ViewError(fault)
        elif where == "macro":
            if match := re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text):
                if macros[-1] == design:
                    lef.size = (float(match[1]), float(match[2]))
            elif match := re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", text):
                if macros[-1] == design:
                    lef.origin = (float(match[1]), float(match[2]))
            elif re.fullmatch(r"(CLASS [\w ]+|FOREIGN \S+( \S+ \S+)?( \w+)?|SYMMETRY[\w ]*|SITE \S+|PROPERTY .*) ;", text):
                continue
            elif match := re.fullmatch(r"PIN (\S+)", text):
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                if macros[-1] == design:
                    if match[1] in lef.pins:
                        raise ViewError(f"{path} line {number}: pin {match[1]} appears twice")
                    lef.pins[match[1]] = pin
                context.append("pin")
            elif text == "OBS":
                context.append("obs")
            elif text == f"END {macros[-1]}":
                context.pop()
            else:
                raise ViewError(fault)
        elif where == "pin":
            if match := re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) ;", text):
                pin["direction"] = match[1].split()[0].lower()
            elif match := re.fullmatch(r"USE (SIGNAL|CLOCK|POWER|GROUND|ANALOG|SCAN|RESET|TIEOFF) ;", text):
                pin["use"] = match[1]
            elif re.fullmatch(r"(SHAPE \w+|ANTENNA\w+ .*|TAPERRULE \S+|MUSTJOIN \S+|PROPERTY .*) ;", text):
                continue
            elif text == "PORT":
                layer = None
                context.append("port")
            elif re.fullmatch(r"END \S+", text):
                context.pop()
            else:
                raise ViewError(fault)
        elif where == "port":
            if match := re.fullmatch(r"LAYER (\S+)( SPACING \S+| DESIGNRULEWIDTH \S+)? ;", text):
                layer = match[1]
            elif match := re.fullmatch(rf"RECT (?:MASK \d+ )?({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", text):
                if layer is None:
                    raise ViewError(f"{path} line {number}: RECT before any LAYER")
                pin["rects"].append((layer, *(float(match[i]) for i in range(1, 5))))
            elif re.fullmatch(r"CLASS \w+ ;", text):
                continue
            elif text == "END":
                context.pop()
            else:
                raise ViewError(fault)
        elif where == "obs":
            if re.fullmatch(rf"(LAYER \S+( SPACING \S+| DESIGNRULEWIDTH \S+)?|RECT (MASK \d+ )?({NUMBER} ?){{4}}) ;", text):
                continue
            elif text == "END":
                context.pop()
            else:
                raise ViewError(fault)
        else:
            raise ViewError(f"{path} line {number}: '{text}' after END LIBRARY")
    if context[-1] != "end":
        raise ViewError(f"{path}: ends inside {context[-1]}, with no END LIBRARY")
    if design not in macros:
        raise ViewError(f"{path}: no MACRO {design}")
    if lef.size is None or min(lef.size) <= 0:
        raise ViewError(f"{path}: MACRO {design} has no SIZE")
    return lef


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

def verilog_name(word):
    word = word.strip()
    return word[1:].strip() if word.startswith("\\") else word


def read_netlist(path, design):
    """{port: direction} of the design's module, bus bits expanded"""
    text = read_file(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(design)}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {design} with a port list")
    header, body = match[2], match[3]
    if re.search(r"\b(input|output|inout)\b", header):
        raise ViewError(f"{path}: module {design} declares its ports in the header, which this check does not read")
    listed = [verilog_name(word) for word in header.split(",") if word.strip()]
    ports = {}
    for statement in body.split(";"):
        if not re.match(r"\s*(input|output|inout)\b", statement):
            continue
        statement = " ".join(statement.split())
        declaration = re.fullmatch(r"(input|output|inout)(?: (?:wire|reg|logic|signed|unsigned))*"
                                   r"(?: ?\[(\d+):(\d+)\])? ?(.+)", statement)
        if not declaration:
            raise ViewError(f"{path}: cannot read '{statement}'")
        direction, first, last = declaration[1], declaration[2], declaration[3]
        for word in declaration[4].split(","):
            name = verilog_name(word)
            if not re.fullmatch(r"[^\s,;()]+", name):
                raise ViewError(f"{path}: cannot read port '{word.strip()}' in '{statement}'")
            if name not in listed:
                raise ViewError(f"{path}: {name} is declared {direction} but not in the port list of {design}")
            bits = expand_range(f"{name}[{first}:{last}]") if first is not None else [name]
            for bit in bits:
                ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports} | set(ports)
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise ViewError(f"{path}: no direction for {', '.join(undeclared[:5])}")
    return ports


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'[ \t\r]*(?:(\\\r?\n)|(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def liberty_tokens(path, text):
    """(kind, value, line) of every word, string, mark and line end; a
    backslash at a line's end joins it to the next"""
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment[0].count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ViewError(f"{path} line {line}: cannot read '{text[position:position + 40].strip()}'")
        if match[2]:
            tokens.append(("newline", "\n", line))
        elif not match[1]:
            kind = "string" if match[3] else "punct" if match[4] else "word"
            tokens.append((kind, match[match.lastindex], line))
        line += match[0].count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse_liberty(path, text):
    """The library group, as groups with their simple attributes"""
    tokens = liberty_tokens(path, text)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise ViewError(f"{path} line {line}: {message}")

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "", 0)

    def statements(group, closing):
        nonlocal position
        while True:
            kind, value, _ = peek()
            if kind == "newline" or (kind == "punct" and value == ";"):
                position += 1
                continue
            if kind == "end":
                if closing:
                    fail(f"group {group.kind} is not closed")
                return
            if kind == "punct" and value == "}":
                if not closing:
                    fail("'}' with no open group")
                position += 1
                return
            if kind != "word":
                fail(f"cannot read '{value}'")
            name = value
            position += 1
            kind, value, _ = peek()
            if kind == "punct" and value == ":":
                position += 1
                words = []
                while peek()[0] not in ("newline", "end") and peek()[1] != ";":
                    if peek()[1] in "{}":
                        fail(f"cannot read the value of {name}")
                    words.append(peek()[1].strip('"'))
                    position += 1
                if not words:
                    fail(f"{name} has no value")
                group.attrs[name] = " ".join(words)
            elif kind == "punct" and value == "(":
                position += 1
                args = []
                while peek()[1] != ")":
                    if peek()[0] in ("end",) or peek()[1] in "{};":
                        fail(f"cannot read the arguments of {name}")
                    if peek()[0] in ("word", "string"):
                        args.append(peek()[1].strip('"'))
                    position += 1
                position += 1
                while peek()[0] == "newline":
                    position += 1
                if peek()[1] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statements(child, True)
                elif peek()[1] == ";" or peek()[0] in ("word", "end") or peek()[1] == "}":
                    continue
                else:
                    fail(f"cannot read '{peek()[1]}' after {name}(...)")
            else:
                fail(f"cannot read '{name} {value}'")

    top = Group("file", [])
    statements(top, False)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def read_liberty(path, design):
    """({port: direction}, {supply pins}) of the design's cell"""
    library = parse_liberty(path, read_file(path))
    cells = [group for group in library.groups if group.kind == "cell" and group.args[:1] == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells {design}, expected one")
    types = {group.args[0]: group for group in library.groups if group.kind == "type" and group.args}
    ports = {}
    supplies = set()

    def direction_of(group, default=None):
        direction = group.attrs.get("direction", default)
        if direction not in ("input", "output", "inout", "internal"):
            raise ViewError(f"{path}: pin {group.args[0] if group.args else '?'} has direction {direction}")
        return direction

    for group in cells[0].groups:
        if group.kind == "pg_pin":
            supplies.add(group.args[0])
        elif group.kind == "pin":
            for name in group.args:
                ports[name] = direction_of(group)
        elif group.kind == "bus":
            base = group.args[0]
            bus_type = types.get(group.attrs.get("bus_type", ""))
            if bus_type is None:
                raise ViewError(f"{path}: bus {base} has no type")
            try:
                first, last = int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])
            except (KeyError, ValueError):
                raise ViewError(f"{path}: type of bus {base} has no bit_from and bit_to")
            bits = expand_range(f"{base}[{first}:{last}]")
            bus_direction = group.attrs.get("direction")
            for bit in bits:
                ports[bit] = bus_direction
            for member in group.groups:
                if member.kind != "pin":
                    continue
                for name in member.args:
                    names = expand_range(name if name.startswith(base) else f"{base}[{name}]")
                    for bit in names:
                        if bit not in bits:
                            raise ViewError(f"{path}: pin {bit} lies outside bus {base}[{first}:{last}]")
                        ports[bit] = direction_of(member, bus_direction)
            for bit in bits:
                if ports[bit] not in ("input", "output", "inout", "internal"):
                    raise ViewError(f"{path}: bus bit {bit} has no direction")
        elif group.kind == "bundle":
            raise ViewError(f"{path}: bundle {group.args[0]}, which this check does not read")
    return ports, supplies


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edge_of(rect, die, slack=0.0005):
    """The die edges that a rectangle touches, if it lies inside the die"""
    _, x0, y0, x1, y1 = rect
    left, bottom, right, top = die
    if x0 < left - slack or y0 < bottom - slack or x1 > right + slack or y1 > top + slack:
        return None
    touched = set()
    if abs(y0 - bottom) <= slack:
        touched.add("south")
    if abs(y1 - top) <= slack:
        touched.add("north")
    if abs(x0 - left) <= slack:
        touched.add("west")
    if abs(x1 - right) <= slack:
        touched.add("east")
    return touched


def main():
    parser = argparse.ArgumentParser(description="Agreement of the hand-off views on ports and pins")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--design", default="mpv")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--source-pins", help="pin order file that the views' copy must equal")
    args = parser.parse_args()

    design = args.design
    folder = args.views
    files = {
        "lef": os.path.join(folder, f"{design}.lef"),
        "timing netlist": os.path.join(folder, f"{design}.v"),
        "LVS netlist": os.path.join(folder, f"{design}_lvs.v"),
        "pins": os.path.join(folder, f"{design}.pins"),
    }
    libraries = {corner: os.path.join(folder, f"{design}_{corner}.lib") for corner in args.corners}
    faults = []
    views = {}          # view name: {port: direction}, signal ports only
    lef = None
    pin_order = None

    def load(reader):
        try:
            return reader()
        except ViewError as error:
            faults.append(str(error))
            return None

    lef = load(lambda: read_lef(files["lef"], design))
    timing = load(lambda: read_netlist(files["timing netlist"], design))
    lvs = load(lambda: read_netlist(files["LVS netlist"], design))
    order = load(lambda: read_pin_order(files["pins"]))
    if order is not None:
        pin_order, order_faults = order
        faults.extend(order_faults)
    if args.source_pins:
        try:
            if read_file(files["pins"]) != read_file(args.source_pins):
                faults.append(f"{files['pins']} differs from {args.source_pins}")
        except ViewError as error:
            faults.append(str(error))

    # Supply pins: those of the LEF and of every model, which must all be the
    # same, and supply ports of the LVS netlist
    models = {}
    for corner, path in libraries.items():
        result = load(lambda path=path: read_liberty(path, design))
        if result is not None:
            models[os.path.basename(path)] = result
    lef_supplies = set()
    if lef is not None:
        lef_supplies = {name for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    supplies = lef_supplies.union(*(pg_pins for _, pg_pins in models.values()))
    if not supplies:
        faults.append("no supply pin in the LEF or the models")
    if lef is not None:
        name = os.path.basename(files["lef"])
        views[name] = {pin_name: pin["direction"] for pin_name, pin in lef.pins.items() if pin_name not in supplies}
        if lef_supplies != supplies:
            faults.append(f"{name}: supply pins {' '.join(sorted(lef_supplies)) or 'none'}, expected {' '.join(sorted(supplies))}")
    if timing is not None:
        views[os.path.basename(files["timing netlist"])] = timing
    if lvs is not None:
        name = os.path.basename(files["LVS netlist"])
        views[name] = {port: direction for port, direction in lvs.items() if port not in supplies}
        missing = sorted(supplies - set(lvs))
        if missing:
            faults.append(f"{name}: no supply port {', '.join(missing)}")
        for supply in sorted(supplies & set(lvs)):
            if lvs[supply] != "inout":
                faults.append(f"{name}: supply port {supply} is {lvs[supply]}, not inout")
            if supply in lef_supplies and lef.pins[supply]["direction"] != lvs[supply]:
                faults.append(f"{name}: supply port {supply} is {lvs[supply]}, the LEF has {lef.pins[supply]['direction']}")
    for name, (ports, pg_pins) in models.items():
        views[name] = ports
        if pg_pins != supplies:
            faults.append(f"{name}: supply pins {' '.join(sorted(pg_pins)) or 'none'}, expected {' '.join(sorted(supplies))}")

    # Names and directions of the signal ports
    for name, ports in views.items():
        if not ports:
            faults.append(f"{name}: no signal port")
    if pin_order is not None and not pin_order:
        faults.append(f"{files['pins']}: no port")
    names = set().union(*views.values()) if views else set()
    if pin_order is not None:
        names |= set(pin_order)
    for port in sorted(names):
        lacking = [name for name, ports in views.items() if port not in ports]
        if pin_order is not None and port not in pin_order:
            lacking.append(os.path.basename(files["pins"]))
        if lacking:
            faults.append(f"{port}: missing from {', '.join(lacking)}")
        directions = {name: ports[port] for name, ports in views.items() if port in ports}
        if len(set(directions.values())) > 1:
            faults.append(f"{port}: direction differs: " + ", ".join(f"{direction} in {name}" for name, direction in directions.items()))

    # Edge and layer of every LEF signal pin
    if lef is not None and pin_order is not None:
        left, bottom = -lef.origin[0], -lef.origin[1]
        die = (left, bottom, left + lef.size[0], bottom + lef.size[1])
        for port, pin in sorted(lef.pins.items()):
            if port in supplies or port not in pin_order:
                continue
            edge, layer = pin_order[port]
            if not pin["rects"]:
                faults.append(f"{port}: no shape in {os.path.basename(files['lef'])}")
            for rect in pin["rects"]:
                touched = edge_of(rect, die)
                place = f"{rect[0]} ({rect[1]:g} {rect[2]:g} {rect[3]:g} {rect[4]:g})"
                if rect[0] != layer:
                    faults.append(f"{port}: LEF shape on {place}, the pin order gives {layer}")
                if touched is None:
                    faults.append(f"{port}: LEF shape on {place} lies outside the die")
                elif edge not in touched:
                    faults.append(f"{port}: LEF shape on {place} is not on the {edge} edge"
                                  + (f" but on the {' and '.join(sorted(touched))}" if touched else ""))

    checked = ", ".join(list(views) + ([os.path.basename(files["pins"])] if pin_order is not None else []))
    for fault in faults:
        print(fault)
    if faults:
        print(f"check_views: FAIL {len(faults)} item{'' if len(faults) == 1 else 's'} in {folder} (read: {checked or 'nothing'})")
        return 1
    print(f"check_views: PASS {len(names)} signal ports and {len(supplies)} supplies agree in {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
