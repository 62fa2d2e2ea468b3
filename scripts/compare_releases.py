#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports"""

import argparse
import json
import sys

# Figures of the sign-off report, by group, with their units and decimals
FIGURES = [
    ("Power", [
        ("power_mw", "block power", "mW", 3),
        ("clock_power_mw", "clock network", "mW", 3),
        ("sequential_power_mw", "sequential", "mW", 3),
        ("combinational_power_mw", "combinational", "mW", 3),
        ("macro_power_mw", "SRAM macros", "mW", 3),
        ("internal_power_mw", "internal", "mW", 3),
        ("switching_power_mw", "switching", "mW", 3),
        ("leakage_power_mw", "leakage", "mW", 3),
    ]),
    ("Timing", [
        (f"{kind}_slack_{mode}_{corner}_ns", f"{kind} slack, {mode}, {corner.split('_')[0]}", "ns", 3)
        for mode in ("func", "shift")
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
        for kind in ("setup", "hold")
    ]),
    ("Clocks", [
        (f"clock_arrival_{clock}_func_{corner}_ns", f"{clock} insertion delay, {corner.split('_')[0]}", "ns", 3)
        for clock in ("clk", "aclk")
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")
    ] + [
        ("clock_skew_ns", "clock skew", "ns", 3),
        ("port_skew_ns", "port register spread", "ns", 3),
        ("clock_slew_ps", "largest clock slew", "ps", 1),
    ]),
    ("Layout", [
        ("placed_cells", "placed cells", "", 0),
        ("cell_area_um2", "standard cell area", "um2", 0),
        ("utilisation_pct", "utilization as the command counts it", "%", 2),
        ("wire_length_um", "wire length", "um", 0),
        ("vias", "vias", "", 0),
        ("ir_drop_pct", "static IR drop", "%", 3),
        ("drc_violations", "DRC violations", "", 0),
    ]),
]


def figures(path):
    with open(path) as report:
        return json.load(report)["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    args = parser.parse_args()
    before = figures(args.before)
    after = figures(args.after)

    # Every figure must be in both reports
    missing = [key for _, rows in FIGURES for key, *_ in rows if key not in before or key not in after]
    if missing:
        print(f"compare_releases: FAIL: figures missing from a report: {', '.join(missing)}", file=sys.stderr)
        return 1

    rows = [("figure", "unit", args.before_name, args.after_name, "change")]
    for group, entries in FIGURES:
        rows.append((f"*{group}*", "", "", "", ""))
        for key, label, unit, decimals in entries:
            old = before[key]
            new = after[key]
            rows.append((label, unit, f"{old:,.{decimals}f}", f"{new:,.{decimals}f}", f"{new - old:+,.{decimals}f}"))

    # Print a simple table
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
