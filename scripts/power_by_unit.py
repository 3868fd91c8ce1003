# ----------------------------------------------------------------------------
# power_by_unit.py  Signoff instance power summed by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import re

# Named cells keep their unit's prefix; numbered gates and repair buffers
# have lost it in flat synthesis and are summed apart
UNITS = [
    ("clock tree", r"^(clkbuf|clkload|delaybuf|port_clock_buffer)|\.u_icg$"),
    ("SRAM macros", r"\.u_macro$"),
    ("ring stage 0", r"^u_ring\.g_stage\\?\[0\\?\]"),
    ("ring stage 1", r"^u_ring\.g_stage\\?\[1\\?\]"),
    ("ring stage 2", r"^u_ring\.g_stage\\?\[2\\?\]"),
    ("ring stage 3", r"^u_ring\.g_stage\\?\[3\\?\]"),
    ("ring, other", r"^u_ring\."),
    ("ingress", r"^u_ingress\."),
    ("merge", r"^u_merge\."),
    ("select", r"^u_select\."),
    ("result", r"^u_result\."),
    ("queue control", r"^u_queue_ctrl\."),
    ("bus stages", r"^u_passthru\."),
    ("numbered gates and repair buffers", r""),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a signoff run")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="power that signoff adds to each macro")
    arguments = parser.parse_args()

    totals = collections.OrderedDict((name, [0.0, 0]) for name, _ in UNITS)
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            if float(row["total_w"]) <= 0.0:
                continue
            for unit, pattern in UNITS:
                if re.search(pattern, name):
                    totals[unit][0] += float(row["total_w"]) * 1e3
                    totals[unit][1] += 1
                    break
    macros = totals["SRAM macros"][1]
    totals["SRAM macros"][0] += arguments.macro_mw * macros
    grand = sum(power for power, _ in totals.values())
    print(f"{'unit':30} {'cells':>7} {'mW':>8} {'share':>7}")
    for unit, (power, count) in totals.items():
        print(f"{unit:30} {count:7d} {power:8.2f} {100 * power / grand:6.1f}%")
    print(f"{'total':30} {'':7} {grand:8.2f}  (SRAM macros include {arguments.macro_mw} mW each)")


if __name__ == "__main__":
    main()
