#!/usr/bin/env python3
"""Largest changes between two timing models of the block"""

import argparse
import re
import sys


def read_arcs(path):
    """Give {(pin, related pin, timing type, table): first value} of a block's Liberty model"""
    arcs = {}
    pin = related = kind = table = None
    with open(path) as model:
        for line in model:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", text)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\("([^",]+)', text)
            if match and table:
                arcs[(pin, related, kind, table)] = float(match.group(1))
                table = None
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()
    before = read_arcs(args.before)
    after = read_arcs(args.after)
    print(f"compare_models: {len(before)} arcs before, {len(after)} after")

    # Every arc must be in both models
    only = sorted(set(before) ^ set(after))
    if not before or only:
        print(f"compare_models: FAIL: {len(only)} arcs in one model only, first {only[:3]}")
        return 1

    # Delays and constraints at the smallest load or slew, largest changes first
    changes = sorted(((after[arc] - before[arc], arc) for arc in before if "transition" not in arc[3]),
                     key=lambda item: -abs(item[0]))
    print(f"{'pin':<20} {'from':<6} {'type':<14} {'table':<16} {'before':>8} {'after':>8} {'change':>8}")
    for change, arc in changes[:args.count]:
        pin, related, kind, table = arc
        print(f"{pin:<20} {related:<6} {kind:<14} {table:<16} {before[arc]:8.3f} {after[arc]:8.3f} {change:+8.3f}")

    # Largest change of each port group
    groups = {}
    for change, arc in changes:
        group = re.sub(r"\[\d+\]$", "", arc[0]) + " " + arc[2]
        if group not in groups or abs(change) > abs(groups[group]):
            groups[group] = change
    print("compare_models: largest change by port and arc type (ns):")
    for group, change in sorted(groups.items(), key=lambda item: -abs(item[1])):
        print(f"  {group:<36} {change:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
