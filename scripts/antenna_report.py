#!/usr/bin/env python3
# Strict antenna report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="List the gates in a report of the strict antenna deck")
parser.add_argument("report", help="lyrdb written by the deck")
parser.add_argument("--log", required=True, help="the deck's log, which must show the run ended")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    print("ANTENNA STRICT FAIL")
    sys.exit(1)


# Make sure the deck ran every rule to its end
with open(arguments.log) as stream:
    log = stream.read()
for rule in ("rule Ant.a", "Ant.b_TopMetal2", "Ant.d_TopVia2", "rule Ant.g", "rule Ant.i"):
    if f"Executing {rule}" not in log:
        fail(f"the deck's log does not show {rule}")

# Read the items, a rule and a gate polygon each, with the ratios that the deck computed
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"can't read {arguments.report}: {error}")
items = root.find("items")
if items is None:
    fail(f"{arguments.report} has no items section")

# The cumulative ratio that each rule holds to its limit
ratio_of = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
gates = {}
for item in items:
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygons = [value for value in values if value.startswith("polygon: ")]
    if len(polygons) != 1:
        fail(f"an item of {category} has {len(polygons)} polygons")
    ratios = {}
    for value in values:
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if found:
            ratios[found.group(1)] = float(found.group(2))
        elif not value.startswith("polygon: "):
            fail(f"unparsed value in an item of {category}: {value}")
    rule = re.fullmatch(r"Ant\.b_(\w+)", category)
    figure = ratios.get(ratio_of.get(rule.group(1), ""), None) if rule else None
    points = [tuple(map(float, point.split(","))) for point in polygons[0][len("polygon: ("):-1].split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    gates.setdefault((round(x, 3), round(y, 3)), []).append((category, figure))

# Print each gate by the first rule that it breaks, and the worst cumulative metal ratio of all
worst = None
for (x, y), rules in sorted(gates.items()):
    category, figure = rules[0]
    metal = [entry for entry in rules if entry[1] is not None]
    text = f"{category} at ({x:.3f}, {y:.3f})"
    if metal:
        highest = max(metal, key=lambda entry: entry[1])
        text += f", cumulative metal ratio {highest[1]:.1f} at {highest[0]}"
        if worst is None or highest[1] > worst[1]:
            worst = highest
    print(f"antenna: {text}, {len(rules)} rules broken")

print(f"antenna: {len(gates)} gates over a limit in {len(items)} items")
if gates:
    if worst:
        print(f"antenna: worst cumulative metal ratio {worst[1]:.1f} ({worst[0]}), limit 200")
    print("ANTENNA STRICT FAIL")
    sys.exit(1)
print("ANTENNA STRICT PASS")
