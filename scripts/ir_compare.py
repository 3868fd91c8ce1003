# ----------------------------------------------------------------------------
# ir_compare.py  Two static drop results of signoff compared
# ----------------------------------------------------------------------------

# Reads signoff's ir/RAIL.voltage.csv and ir/RAIL.current.csv of two runs
# and prints, for each: the grid's conductors counted by layer and via
# (from the current file's edges), the current they carry, the node
# voltages' spread, and the worst node; then the drop in a window around a
# point in both runs. Any file that can't be read stops the script.

import argparse
import collections
import csv
import sys


def read_currents(path):
    edges = collections.Counter()
    amps = collections.Counter()
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7:
            sys.exit(f"ir_compare: {path} has an unknown header {header}")
        for row in reader:
            key = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
            edges[key] += 1
            amps[key] += abs(float(row[6]))
    if not edges:
        sys.exit(f"ir_compare: {path} has no edge")
    return edges, amps


def read_voltages(path):
    nodes = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            nodes.append((row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not nodes:
        sys.exit(f"ir_compare: {path} has no node")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="ir folder of the first run")
    parser.add_argument("second", help="ir folder of the second run")
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="window centre in um")
    parser.add_argument("--reach", type=float, default=10.0, help="window half-width in um")
    arguments = parser.parse_args()

    results = []
    for folder in (arguments.first, arguments.second):
        edges, amps = read_currents(f"{folder}/{arguments.rail}.current.csv")
        nodes = read_voltages(f"{folder}/{arguments.rail}.voltage.csv")
        results.append((folder, edges, amps, nodes))

    keys = sorted(set(results[0][1]) | set(results[1][1]))
    print(f"{'conductor':10} {'edges 1':>9} {'edges 2':>9} {'sum |I| 1 (mA)':>15} {'sum |I| 2 (mA)':>15}")
    for key in keys:
        print(f"{key:10} {results[0][1][key]:9d} {results[1][1][key]:9d} {1e3 * results[0][2][key]:15.2f} {1e3 * results[1][2][key]:15.2f}")
    for index, (folder, _, _, nodes) in enumerate(results, 1):
        values = sorted(node[4] for node in nodes)
        if arguments.rail == "VDD":
            worst = min(nodes, key=lambda node: node[4])
        else:
            worst = max(nodes, key=lambda node: node[4])
        print(f"run {index} ({folder}): {len(nodes)} nodes, voltage from {values[0]:.5f} to {values[-1]:.5f} V, "
              f"worst {worst[0]} on {worst[1]} at ({worst[2]:.2f}, {worst[3]:.2f}) with {worst[4]:.5f} V")
    if arguments.at:
        x, y = arguments.at
        for index, (folder, _, _, nodes) in enumerate(results, 1):
            near = [node for node in nodes if abs(node[2] - x) <= arguments.reach and abs(node[3] - y) <= arguments.reach]
            if not near:
                print(f"run {index}: no node within {arguments.reach} um of ({x}, {y})")
                continue
            values = [node[4] for node in near]
            print(f"run {index}: {len(near)} nodes within {arguments.reach} um of ({x}, {y}), "
                  f"voltage {min(values):.5f} to {max(values):.5f} V, mean {sum(values) / len(values):.5f} V")


if __name__ == "__main__":
    main()
