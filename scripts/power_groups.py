#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Workload power of two signoff runs, side by side by group
# ----------------------------------------------------------------------------
#
# Usage: power_groups.py BEFORE.tsv AFTER.tsv [--names NAME_BEFORE NAME_AFTER]
# Each file is power/instances.tsv of a signoff power run (instance, cell,
# internal, switching, leakage and total watts). Cells are grouped by cell
# and instance name: XOR and XNOR gates, scan registers, clock tree and
# gates, hold buffers, SRAMs (their Liberty power only; the fixed power per
# macro is not in the file), wire and slew buffers, and the rest.
import argparse
import collections
import csv
import sys


def group(instance, cell):
    if cell.startswith(("XNOR2", "XOR2")):
        return "XOR/XNOR gates"
    if cell.startswith("SDF"):
        return "registers"
    if instance.startswith(("clkbuf", "delaybuf")) or cell.startswith("ICG"):
        return "clock tree and gates"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith("fakeram"):
        return "SRAM (Liberty)"
    if instance.startswith(("wire", "max_length", "slew", "load_slew", "split")):
        return "wire/slew buffers"
    return "other logic, ties, fill"


def load(path):
    groups = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            sys.exit(f"power_groups: {path} has no total_w column")
        for row in reader:
            entry = groups[group(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += float(row["total_w"]) * 1e3
    if not groups:
        sys.exit(f"power_groups: {path} lists no instance")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    a = load(args.before)
    b = load(args.after)
    n1, n2 = args.names
    print(f"{'group':26s} {n1 + ' cells':>12s} {'mW':>8s} {n2 + ' cells':>12s} {'mW':>8s} {'delta':>7s}")
    total_a = total_b = 0.0
    for key in sorted(set(a) | set(b)):
        print(f"{key:26s} {a[key][0]:12d} {a[key][1]:8.2f} {b[key][0]:12d} {b[key][1]:8.2f} {b[key][1] - a[key][1]:7.2f}")
        total_a += a[key][1]
        total_b += b[key][1]
    print(f"{'total of the rows':26s} {'':12s} {total_a:8.2f} {'':12s} {total_b:8.2f} {total_b - total_a:7.2f}")


if __name__ == "__main__":
    main()
