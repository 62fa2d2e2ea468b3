#!/usr/bin/env python3
"""Spare-cell cluster pitch from wire delay at the slow corner"""

import argparse
import re
import sys


def read_cell_tables(liberty, cells):
    """Read each cell's worst rise or fall delay table and its input capacitance"""
    text = open(liberty).read()
    tables = {}
    for cell in cells:
        start = re.search(r"\bcell \(\"?%s\"?\) \{" % re.escape(cell), text)
        if not start:
            sys.exit(f"FAIL: {cell} is not in {liberty}")
        end = text.find("\n  cell (", start.end())
        body = text[start.end():end if end > 0 else len(text)]
        capacitance = max(float(value) for value in re.findall(r"\n\s+capacitance : ([0-9.]+);", body))
        delays = []
        for kind in ("cell_rise", "cell_fall"):
            for match in re.finditer(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S):
                slews = [float(value) for value in match.group(1).split(",")]
                loads = [float(value) for value in match.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
                delays.append((slews, loads, rows))
        if not delays:
            sys.exit(f"FAIL: no delay table for {cell} in {liberty}")
        tables[cell] = (capacitance, delays)
    return tables


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_delay(table, slew, load):
    slews, loads, rows = table
    row, row_fraction = interpolate(slews, slew)
    column, column_fraction = interpolate(loads, load)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_fraction
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_fraction
    return low + (high - low) * row_fraction


def stage_delay(tables, cell, length_um, load_pf, rc, slew_ns):
    """Cell delay into a wire of the given length and a pin load, plus the wire's Elmore delay"""
    resistance, capacitance = rc
    wire_cap = capacitance * length_um
    cell_delay = max(table_delay(table, slew_ns, wire_cap + load_pf) for table in tables[cell][1])
    wire_delay = resistance * length_um * (wire_cap / 2 + load_pf)
    return cell_delay + wire_delay


def read_signal_rc(path):
    text = open(path).read()
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        sys.exit(f"FAIL: no set_wire_rc -signal line in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True, help="the flow's layer parasitics, fitted to extraction at the slow corner")
    parser.add_argument("--slack", type=float, help="setup slack of a path that a fix changes, ns")
    parser.add_argument("--reach", type=int, help="report the slack that a fix this far from its cluster needs, um")
    parser.add_argument("--reserve", type=float, default=0.2, help="slack kept for the error of this estimate against extraction, ns")
    parser.add_argument("--derate", type=float, default=0.05, help="the sign-off's late derate on cells and wires")
    parser.add_argument("--inside", type=float, default=40.0, help="wire from a spare gate to the cluster's buffer, um")
    parser.add_argument("--gates", default="sg13g2_inv_1,sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_nand2b_1,sg13g2_nor2b_1,"
                        "sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_a22oi_1,sg13g2_xor2_1,sg13g2_xnor2_1,sg13g2_mux2_1")
    args = parser.parse_args()

    buffer, logic = "sg13g2_buf_4", "sg13g2_nand2_1"
    gates = args.gates.split(",")
    tables = read_cell_tables(args.liberty, [buffer, logic] + gates)
    rc = read_signal_rc(args.rc)
    slew = 0.1
    print(f"spare pitch: wire {rc[0] * 1000:.3f} ohm/um and {rc[1] * 1000:.4f} fF/um, input slew {slew} ns, slow corner")
    print(f"spare pitch: cells and wires late by {args.derate:.0%}, {args.inside:.0f} um from the spare gate to the cluster's buffer")

    # The slowest spare gate into the wire to the cluster's buffer
    local = {gate: stage_delay(tables, gate, args.inside, tables[buffer][0], rc, slew) for gate in gates}
    gate = max(local, key=local.get)
    print(f"spare pitch: slowest spare gate {gate}, {local[gate]:.3f} ns into {args.inside:.0f} um")

    # A fix takes a signal out to the cluster over a wire driven by the logic's own cell, through
    # the spare gate and the cluster's buffer, and back over a wire of the same length
    print(f"{'wire um':>8} {'out ns':>8} {'gate ns':>8} {'back ns':>8} {'added ns':>9} {'needs ns':>9}")
    base = stage_delay(tables, logic, 0, tables[logic][0], rc, slew)
    longest = 0
    for length in range(0, 401, 10):
        out = stage_delay(tables, logic, length, tables[gate][0], rc, slew)
        back = stage_delay(tables, buffer, length, tables[logic][0], rc, slew)
        added = (1 + args.derate) * (out + local[gate] + back) - base
        print(f"{length:8d} {out:8.3f} {local[gate]:8.3f} {back:8.3f} {added:9.3f} {added + args.reserve:9.3f}")
        if args.reach is not None and length == args.reach:
            print(f"spare pitch: a fix {length} um from its cluster needs {added + args.reserve:.3f} ns of slack, reserve {args.reserve} ns included")
        if args.slack is not None and added + args.reserve <= args.slack:
            longest = length
    if args.slack is not None:
        print(f"spare pitch: slack {args.slack:.3f} ns, reserve {args.reserve:.3f} ns, longest wire within it {longest} um")
        if longest == 0:
            print("SPARE PITCH FAIL: no wire length fits the slack")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
