#!/usr/bin/env python3
"""Cell counts by unit"""

import re
import sys


def read_modules(path):
    """Return each module's own cells as {module: {cell type: (count, area)}}."""
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===", line)
            if header:
                name = None if header.group(1) == "design hierarchy" else header.group(1)
                if name:
                    modules[name] = {}
                continue
            entry = re.match(r"^\s+(\d+)\s+([-\d.E+]+)\s+(\S+)$", line)
            if name and entry and entry.group(2) != "-" and entry.group(3) != "cells":
                modules[name][entry.group(3)] = (int(entry.group(1)), float(entry.group(2)))
    return modules


def unit_of(module, top):
    """Name the top-level instance that holds a module, from the instance path that Slang puts in its name."""
    if "$" not in module:
        return "(top)"
    path = module.split("$", 1)[1].split(".")
    return path[1] if len(path) > 1 and path[0] == top else "(top)"


def classify(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if re.match(r"sg13g2_s?df", cell):
        return "flops"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "buffers"
    if cell.startswith("sg13g2_"):
        return "logic"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py SYNTH_STAT_REPORT")
    modules = read_modules(sys.argv[1])
    top = next(name for name in modules if "$" not in name)
    columns = ("logic", "flops", "buffers", "ties", "macros")
    units = {}
    for module, cells in modules.items():
        unit = units.setdefault(unit_of(module, top), {column: 0 for column in columns + ("area",)})
        for cell, (count, area) in cells.items():
            kind = classify(cell)
            if kind is None:
                continue
            unit[kind] += count
            if kind != "macros":
                unit["area"] += area

    # Print the table, largest unit first
    print(f"{'unit':<12} {'cells':>7} {'logic':>7} {'flops':>7} {'buffers':>7} {'ties':>5} {'macros':>6} {'area um2':>10}")
    total = {column: 0 for column in columns + ("area",)}
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["area"]):
        cells = unit["logic"] + unit["flops"] + unit["buffers"] + unit["ties"]
        print(f"{name:<12} {cells:>7} {unit['logic']:>7} {unit['flops']:>7} {unit['buffers']:>7} "
              f"{unit['ties']:>5} {unit['macros']:>6} {unit['area']:>10.0f}")
        for column in total:
            total[column] += unit[column]
    cells = total["logic"] + total["flops"] + total["buffers"] + total["ties"]
    print(f"{'total':<12} {cells:>7} {total['logic']:>7} {total['flops']:>7} {total['buffers']:>7} "
          f"{total['ties']:>5} {total['macros']:>6} {total['area']:>10.0f}")
    print("Cells exclude the SRAMs; buffers are mostly Yosys's and ABC's, which the floorplan step removes.")


if __name__ == "__main__":
    main()
