#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py  Drop map of one rail from a signoff ir file
# ----------------------------------------------------------------------------
#
# usage: python3 scripts/ir_map.py VOLTAGE_CSV --def DEF --lef LEF [LEF ...]
#            [--supply 0.7] [--bin 1.08] [--scale 4] [--out PNG]
#
# VOLTAGE_CSV is ir/NET.voltage.csv of a signoff run. The drop of each cell's
# supply pin is binned on the die, and each bin shows its worst cell. Macros
# are drawn from the DEF and the macro LEFs, grey, with their pin's drop in mV.
# The net is taken as a ground when its voltages lie nearer 0 than the supply.
# Needs only numpy: the PNG is written directly.

import argparse
import csv
import re
import struct
import zlib

import numpy

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def draw_text(image, text, x, y, color, size=2):
    for character in text.upper():
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row_index, row in enumerate(rows):
            for column_index, bit in enumerate(row):
                if bit == "1":
                    top = y + row_index * size
                    left = x + column_index * size
                    image[top:top + size, left:left + size] = color
        x += 6 * size


def text_width(text, size=2):
    return 6 * size * len(text) - size

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

# Dark blue for no drop through green and yellow to red at the worst
ANCHORS = numpy.array([
    [0.00, 20, 30, 110],
    [0.25, 30, 110, 200],
    [0.50, 40, 180, 120],
    [0.75, 240, 210, 40],
    [1.00, 200, 20, 20],
])


def colours(values):
    values = numpy.clip(values, 0.0, 1.0)
    channels = [numpy.interp(values, ANCHORS[:, 0], ANCHORS[:, index]) for index in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = float(match.group(3)) / units
                y0 = float(match.group(4)) / units
                macros.append((match.group(1), x0, y0, x0 + width, y0 + height))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, macros


def read_voltages(path):
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                         float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Drop map of one rail from a signoff ir voltage file")
    parser.add_argument("csv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=1.08, help="bin size in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels per um")
    parser.add_argument("--net", default=None, help="name in the title; default from the file name")
    parser.add_argument("--out", default="doc/mpv_ir.png")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, macros = read_def(arguments.def_path, sizes)
    rows = read_voltages(arguments.csv)
    voltages = numpy.array([row[3] for row in rows])
    ground = numpy.median(voltages) < arguments.supply / 2
    drops = voltages if ground else arguments.supply - voltages
    net = arguments.net or re.sub(r"\.voltage\.csv$", "", arguments.csv.split("/")[-1])
    macro_names = {name for name, *_ in macros}

    # Worst cell drop in each bin
    die_x0, die_y0, die_x1, die_y1 = die
    columns = int(numpy.ceil((die_x1 - die_x0) / arguments.bin))
    bin_rows = int(numpy.ceil((die_y1 - die_y0) / arguments.bin))
    grid = numpy.full((bin_rows, columns), numpy.nan)
    macro_drop = {}
    for (name, x, y, _), drop in zip(rows, drops):
        if name in macro_names:
            macro_drop[name] = max(drop, macro_drop.get(name, -1.0))
            continue
        column = min(max(int((x - die_x0) / arguments.bin), 0), columns - 1)
        row = min(max(int((y - die_y0) / arguments.bin), 0), bin_rows - 1)
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop

    # Empty bins between cells take the worst of their neighbours, twice over
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + down:1 + down + bin_rows, 1 + across:1 + across + columns]
                              for down in (-1, 0, 1) for across in (-1, 0, 1)])
        with numpy.errstate(all="ignore"):
            neighbours = numpy.nanmax(numpy.where(numpy.isnan(around), -numpy.inf, around), axis=0)
        grid = numpy.where(numpy.isnan(grid) & numpy.isfinite(neighbours), neighbours, grid)

    worst_index = int(numpy.argmax(drops))
    worst_name, worst_x, worst_y, _ = rows[worst_index]
    worst = float(drops[worst_index])
    top = max(worst, 1e-9)

    # Canvas: title, map, scale and axis labels
    scale = arguments.scale
    map_width = int(round((die_x1 - die_x0) * scale))
    map_height = int(round((die_y1 - die_y0) * scale))
    left, right, above, below = 60, 150, 50, 40
    image = numpy.full((above + map_height + below, left + map_width + right, 3), 255, numpy.uint8)

    pixel_x = (numpy.arange(map_width) + 0.5) / scale
    pixel_y = (map_height - numpy.arange(map_height) - 0.5) / scale
    bin_column = numpy.minimum((pixel_x / arguments.bin).astype(int), columns - 1)
    bin_row = numpy.minimum((pixel_y / arguments.bin).astype(int), bin_rows - 1)
    values = grid[bin_row[:, None], bin_column[None, :]]
    canvas = colours(numpy.nan_to_num(values, nan=0.0) / top)
    canvas[numpy.isnan(values)] = (235, 235, 235)
    image[above:above + map_height, left:left + map_width] = canvas

    def to_pixel(x, y):
        return left + int(round((x - die_x0) * scale)), above + int(round((die_y1 - y) * scale))

    # Macros
    for name, x0, y0, x1, y1 in macros:
        west, south = to_pixel(x0, y0)
        east, north = to_pixel(x1, y1)
        image[north:south, west:east] = (120, 120, 120)
        image[north:north + 2, west:east] = (0, 0, 0)
        image[south - 2:south, west:east] = (0, 0, 0)
        image[north:south, west:west + 2] = (0, 0, 0)
        image[north:south, east - 2:east] = (0, 0, 0)
        if name in macro_drop:
            label = f"{1e3 * macro_drop[name]:.1f}"
            size = 2 if east - west > text_width(label, 2) + 4 else 1
            draw_text(image, label, (west + east - text_width(label, size)) // 2, (north + south) // 2 - 3 * size,
                      (255, 255, 255), size)

    # Worst point
    column, row = to_pixel(worst_x, worst_y)
    image[max(row - 12, 0):row + 13, max(column - 1, 0):column + 2] = (0, 0, 0)
    image[max(row - 1, 0):row + 2, max(column - 12, 0):column + 13] = (0, 0, 0)

    # Frame and axes every 50 um
    image[above - 1, left - 1:left + map_width + 1] = 0
    image[above + map_height, left - 1:left + map_width + 1] = 0
    image[above - 1:above + map_height + 1, left - 1] = 0
    image[above - 1:above + map_height + 1, left + map_width] = 0
    for tick in numpy.arange(0.0, die_x1 + 1e-6, 50.0):
        column, row = to_pixel(tick, die_y0)
        image[row:row + 6, column] = 0
        label = f"{tick:.0f}"
        draw_text(image, label, column - text_width(label) // 2, row + 10, (0, 0, 0))
    for tick in numpy.arange(0.0, die_y1 + 1e-6, 50.0):
        column, row = to_pixel(die_x0, tick)
        image[row, column - 6:column] = 0
        label = f"{tick:.0f}"
        draw_text(image, label, column - 10 - text_width(label), row - 7, (0, 0, 0))
    draw_text(image, "UM", left + map_width - 20, above + map_height + 26, (0, 0, 0))

    # Scale in mV
    bar_x = left + map_width + 30
    bar_height = map_height
    steps = numpy.linspace(1.0, 0.0, bar_height)
    image[above:above + bar_height, bar_x:bar_x + 24] = colours(steps)[:, None, :]
    for fraction in numpy.linspace(0.0, 1.0, 6):
        row = above + int(round((1.0 - fraction) * (bar_height - 1)))
        image[row, bar_x + 24:bar_x + 30] = 0
        draw_text(image, f"{1e3 * fraction * top:.1f}", bar_x + 34, max(row - 7, 0), (0, 0, 0))
    draw_text(image, "MV", bar_x, above + bar_height + 12, (0, 0, 0))

    title = (f"{net} drop, worst {1e3 * worst:.1f} mV ({100 * worst / arguments.supply:.2f}%) "
             f"at ({worst_x:.1f}, {worst_y:.1f}) um")
    draw_text(image, title, left, 14, (0, 0, 0))

    write_png(arguments.out, image)
    print(f"ir_map: {net} worst {1e3 * worst:.2f} mV at {worst_name} ({worst_x:.1f}, {worst_y:.1f}), {arguments.out}")


if __name__ == "__main__":
    main()
