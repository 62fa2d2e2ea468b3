#!/usr/bin/env python3
# Clock power breakdown

import argparse
import collections
import csv
import json
import re
import sys
import time

import numpy

GATES = ["u_deramp/u_gate/u_cell", "u_engine/u_lane0/u_gate/u_cell", "u_engine/u_lane1/u_gate/u_cell",
         "u_peak/u_gate/u_cell", "u_regfile/u_gate/u_cell"]
TREES = ["clk"] + GATES + ["aclk"]
SINKS = ("flop", "sram", "gate")
KINDS = ["trunk", "tree", "leaf", "dummy", "delay", "lead", "far", "balance", "gate", "other"]
KIND_NAMES = {"tree": "tree buffers", "leaf": "leaf buffers", "dummy": "dummy loads", "delay": "delay buffers",
              "lead": "SRAM lead buffers", "far": "far-sink buffers", "balance": "aclk balance buffers",
              "gate": "clock gates", "trunk": "clk trunk buffers", "other": "other cells"}
START = time.time()


def progress(message):
    print(f"Clock power: {message} ({time.time() - START:.1f} s)", flush=True)


def fail(message):
    print(f"Clock power: FAIL: {message}", flush=True)
    sys.exit(1)


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                instances[fields[0]] = (fields[1], *map(float, fields[2:6]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    return instances


def read_groups(path):
    groups = collections.defaultdict(set)
    finished = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, group, name = line.split(maxsplit=2)
                groups[group].add(name.strip())
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not groups["clock"]:
        fail(f"{path} is incomplete")
    return groups


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            # Undo the Tcl escapes of the quoted name (\[, \], \$)
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def supply_voltage(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{path} gives no nom_voltage")


def rmst_length(points):
    """Length of the rectilinear minimum spanning tree over the points, by Prim's method."""
    if len(points) < 2:
        return 0.0
    xy = numpy.array(points, dtype=float)
    reached = numpy.zeros(len(xy), dtype=bool)
    reached[0] = True
    distance = numpy.abs(xy[:, 0] - xy[0, 0]) + numpy.abs(xy[:, 1] - xy[0, 1])
    total = 0.0
    for _ in range(len(xy) - 1):
        distance[reached] = numpy.inf
        index = int(numpy.argmin(distance))
        total += distance[index]
        reached[index] = True
        distance = numpy.minimum(distance, numpy.abs(xy[:, 0] - xy[index, 0]) + numpy.abs(xy[:, 1] - xy[index, 1]))
    return total


def mw(watts):
    return f"{watts * 1e3:9.3f}"


def kind_of(name, cell, load_kinds):
    if cell.startswith("sg13g2_slgcp"):
        return "gate"
    if re.search(r"(^|/)clkload\d+$", name):
        return "dummy"
    if re.search(r"(^|/)delaybuf_\d+_", name):
        return "delay"
    if name.endswith("_clock_lead"):
        return "lead"
    if re.search(r"(^|/)clock_leaf_\d+$", name):
        return "far"
    if re.match(r"aclk_(balance|trim)_\d+$", name):
        return "balance"
    if re.match(r"clk_(root|trunk_)\d+$", name):
        return "trunk"
    if re.search(r"(^|/)clkbuf_", name):
        return "leaf" if load_kinds and load_kinds <= set(SINKS) else "tree"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of one layout")
    parser.add_argument("--tables", required=True, help="folder written by clock_tree.tcl")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty, for the supply")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)

    # Read the sign-off's reports and the clock tables
    figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
    instances = read_instances(f"{args.signoff}/power/instances.tsv")
    groups = read_groups(f"{args.signoff}/power/clocks.log")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    volts = supply_voltage(args.liberty)
    nets = read_tsv(f"{args.tables}/nets.tsv")
    pins = read_tsv(f"{args.tables}/pins.tsv")
    flops = read_tsv(f"{args.tables}/flops.tsv")
    progress(f"read {len(instances)} instances, {len(activity)} activities, {len(nets)} clock nets, {len(pins)} clock pins")

    def toggles(instance, pin):
        key = instance.replace("\\", "").replace("/", ".") + ("." + pin if pin else "")
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][0]

    def switching(cap_pf, rate):
        return 0.5 * cap_pf * 1e-12 * volts * volts * rate

    # Sort the clock cells into trees, levels and kinds
    loads = collections.defaultdict(list)
    for pin in pins:
        loads[pin["net"]].append(pin)
    cells = {}
    for net in nets:
        if net["driver_cell"] == "port":
            continue
        load_kinds = {pin["kind"] for pin in loads[net["net"]] if pin["kind"] in SINKS + ("buffer",)
                      and not re.search(r"(^|/)clkload\d+$", pin["instance"])}
        kind = kind_of(net["driver"], net["driver_cell"], load_kinds if net["net"] != "-" else set())
        cells[net["driver"]] = dict(net, kind=kind)
    clock_group = groups["clock"]
    missing = clock_group - set(cells)
    extra = set(cells) - clock_group
    for name in clock_group | set(cells):
        if name not in instances:
            fail(f"{name} is not in instances.tsv")
    if missing or extra:
        fail(f"the traced clock cells differ from the sign-off's clock group: {len(missing)} not traced "
             f"({' '.join(sorted(missing)[:5])}), {len(extra)} not in the group ({' '.join(sorted(extra)[:5])})")

    # 1. Clock power as signed off
    total = [sum(instances[name][index] for name in clock_group) for index in (1, 2, 3, 4)]
    difference = total[3] * 1e3 - figures["clock_power_mw"]
    say(f"Generated by scripts/clock_power.py from {args.signoff} and {args.tables}")
    say()
    say(f"Power at the typical corner ({volts} V) with the activity of the sign-off's workload, clock arrivals at the slow corner")
    say()
    say("1. Clock power as signed off (cells with a clock on an output pin)")
    say(f"{'':28} {'mW':>9}")
    say(f"{'internal':28} {mw(total[0])}")
    say(f"{'switching':28} {mw(total[1])}")
    say(f"{'leakage':28} {mw(total[2])}")
    say(f"{'total':28} {mw(total[3])}")
    say(f"{'report.json clock_power_mw':28} {figures['clock_power_mw']:9.3f}")
    say(f"{len(clock_group)} cells in the group, {len(cells)} traced from the ports, "
        f"{len(missing)} of the group not traced, {len(extra)} traced but not in the group")
    if abs(difference) > 0.01:
        fail(f"clock group sums to {total[3] * 1e3:.3f} mW, report.json says {figures['clock_power_mw']:.3f} mW")
    progress(f"clock group {total[3] * 1e3:.3f} mW matches report.json within {abs(difference):.4f} mW")

    # 2. By tree
    rate_clk = toggles("clk", "")
    say()
    say("2. By tree (gated branches include their gate; flop clock arrivals from the port at the slow corner, slow SPEF, no OCV derate)")
    say(f"{'tree':32} {'enable':>6} {'bufs':>5} {'dummy':>5} {'flops':>5} {'depth':>5} "
        f"{'min ns':>7} {'mean ns':>7} {'max ns':>7} {'skew ns':>7} {'int mW':>9} {'sw mW':>9}")
    net_tree = {net["net"]: net for net in nets}
    tree_sums = [0.0, 0.0]
    srams = []
    for tree in TREES:
        members = [cell for cell in cells.values() if cell["tree"] == tree]
        registers = [pin for pin in pins if pin["tree"] == tree and pin["kind"] in ("flop", "sram")]
        if not all(pin["arrival_slow_ns"] for pin in registers):
            fail(f"register clock pins of {tree} have no slow arrival")
        arrivals = [float(pin["arrival_slow_ns"]) for pin in registers if pin["kind"] == "flop"]
        for pin in registers:
            if pin["kind"] == "sram":
                srams.append((tree, pin))
        depth = max(int(net_tree[pin["net"]]["depth"]) for pin in registers)
        internal = sum(instances[cell["driver"]][1] for cell in members)
        switched = sum(instances[cell["driver"]][2] for cell in members)
        tree_sums[0] += internal
        tree_sums[1] += switched
        enable = "-"
        if tree in GATES:
            enable = f"{toggles(tree, 'GCLK') / toggles(tree, 'CLK'):6.3f}"
        say(f"{tree:32} {enable:>6} {sum(cell['kind'] != 'gate' for cell in members):5d} "
            f"{sum(cell['kind'] == 'dummy' for cell in members):5d} {len(arrivals):5d} {depth:5d} "
            f"{min(arrivals):7.3f} {numpy.mean(arrivals):7.3f} {max(arrivals):7.3f} {max(arrivals) - min(arrivals):7.3f} "
            f"{mw(internal)} {mw(switched)}")
    say(f"{'all trees':32} {'':>6} {'':>5} {'':>5} {'':>5} {'':>5} {'':>7} {'':>7} {'':>7} {'':>7} "
        f"{mw(tree_sums[0])} {mw(tree_sums[1])}")
    say("Enable is the gate's GCLK toggle rate over its CLK toggle rate. Depth counts clock cells from the port, "
        "or from the gate output for a gated branch, to the deepest register or SRAM clock pin.")
    sram_arrivals = [float(pin["arrival_slow_ns"]) for _, pin in srams]
    say(f"SRAM clock pins, clocked ahead of their registers on purpose: {len(srams)} on "
        f"{' '.join(sorted({tree for tree, _ in srams}))}, {min(sram_arrivals):.3f} to {max(sram_arrivals):.3f} ns.")
    for port in ("clk", "aclk"):
        means = [float(pin["arrival_slow_ns"]) for pin in pins if pin["kind"] == "flop" and (pin["tree"] == "aclk") == (port == "aclk")]
        say(f"Mean flop arrival on {port}: {numpy.mean(means):.3f} ns, report.json "
            f"clock_arrival_{port}_func_slow_1p08V_125C_ns {figures[f'clock_arrival_{port}_func_slow_1p08V_125C_ns']:.3f} ns.")
    progress("trees done")

    # 3. By kind, level and cell
    say()
    say("3. Clock cells by kind, then by level from the port and cell")
    say("A leaf buffer drives only register, SRAM and gate clock pins, besides dummy loads and antenna diodes.")
    say(f"{'kind':22} {'count':>5} {'int mW':>9} {'sw mW':>9}")
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_level = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for cell in cells.values():
        _, internal, switched, _, _ = instances[cell["driver"]]
        for table, key in ((by_kind, cell["kind"]), (by_level, (cell["kind"], "aclk" if cell["tree"] == "aclk" else "clk", int(cell["level"]), cell["driver_cell"]))):
            table[key][0] += 1
            table[key][1] += internal
            table[key][2] += switched
    for kind in KINDS:
        if kind in by_kind:
            count, internal, switched = by_kind[kind]
            say(f"{KIND_NAMES[kind]:22} {count:5d} {mw(internal)} {mw(switched)}")
    leaves_with_dummies = sum(1 for cell in cells.values() if cell["kind"] == "leaf"
                              and any(re.search(r"(^|/)clkload\d+$", pin["instance"]) for pin in loads[cell["net"]]))
    say(f"{leaves_with_dummies} of the leaf buffers also drive dummy loads.")
    say()
    say(f"{'kind':22} {'port':>4} {'level':>5} {'cell':16} {'count':>5} {'int mW':>9} {'sw mW':>9}")
    for key in sorted(by_level, key=lambda key: (KINDS.index(key[0]), key[1] == "aclk", key[2], key[3])):
        count, internal, switched = by_level[key]
        say(f"{KIND_NAMES[key[0]]:22} {key[1]:>4} {key[2]:5d} {key[3]:16} {count:5d} {mw(internal)} {mw(switched)}")
    progress("kinds and levels done")

    # 4. Switching split into sink pins and wire
    split = collections.defaultdict(float)
    ports = collections.defaultdict(float)
    wire_cap = 0.0
    routed = 0.0
    for net in nets:
        if net["net"] == "-":
            continue
        wire_cap += float(net["wire_cap_pf"])
        routed += float(net["routed_um"])
        if net["driver_cell"] == "port":
            rate, target = toggles(net["driver"], ""), ports
        else:
            rate, target = toggles(net["driver"], net["driver_pin"]), split
        target["wire"] += switching(float(net["wire_cap_pf"]), rate)
        for pin in loads[net["net"]]:
            kind = pin["kind"]
            if kind == "buffer" and re.search(r"(^|/)clkload\d+$", pin["instance"]):
                kind = "dummy"
            target[kind] += switching(float(pin["cap_pf"]), rate)
    signed_switching = sum(instances[name][2] for name in cells)
    computed = sum(split.values())
    say()
    say(f"4. Switching power by load, P = 1/2 x C x V^2 x toggles per second, V = {volts} V")
    say("C is the Liberty pin capacitance of each load (typical, larger of rise and fall) and the wire "
        "capacitance of the typical SPEF, whose totals hold no pin capacitance (PIN_CAP NONE).")
    say(f"{'load':28} {'clock cells mW':>14} {'port nets mW':>13}")
    names = {"flop": "flop clock pins", "sram": "SRAM clock pins", "gate": "clock gate pins",
             "buffer": "buffer input pins (live)", "dummy": "dummy load input pins", "other": "other (antenna diodes)",
             "wire": "wire"}
    for kind in ("flop", "sram", "gate", "buffer", "dummy", "other", "wire"):
        say(f"{names[kind]:28} {mw(split[kind]):>14} {mw(ports[kind]):>13}")
    say(f"{'total':28} {mw(computed):>14} {mw(sum(ports.values())):>13}")
    say(f"{'signed switching, clock cells':28} {mw(signed_switching):>14}")
    say(f"Difference {(computed - signed_switching) * 1e3:+.3f} mW ({(computed / signed_switching - 1) * 100:+.2f} %). "
        "The port nets (clk, aclk) are driven from outside, so their power is in no cell of the sign-off.")
    progress(f"per-net switching {computed * 1e3:.3f} mW against {signed_switching * 1e3:.3f} mW signed")

    # 5. Spare flops
    spare = re.compile(r"^spare_r\d+_c\d+_sdfrbpq_1_\d+$")
    spare_pins = [pin for pin in pins if pin["kind"] == "flop" and spare.match(pin["instance"])]
    spare_nets = collections.defaultdict(list)
    for pin in spare_pins:
        spare_nets[pin["net"]].append(pin)
    pin_power = sum(switching(float(pin["cap_pf"]), toggles(pin["instance"], pin["pin"])) for pin in spare_pins)
    wire_power = 0.0
    extra_length = 0.0
    only_spares = []
    for name, found in spare_nets.items():
        net = net_tree[name]
        places = [(float(pin["x_um"]), float(pin["y_um"])) for pin in loads[name]]
        kept = [(float(pin["x_um"]), float(pin["y_um"])) for pin in loads[name] if not spare.match(pin["instance"])]
        root = [(float(net["x_um"]), float(net["y_um"]))]
        length = rmst_length(root + places) - rmst_length(root + kept)
        extra_length += length
        per_um = float(net["wire_cap_pf"]) / max(float(net["routed_um"]), 1e-9)
        wire_power += switching(length * per_um, toggles(net["driver"], net["driver_pin"]))
        if not any(pin["kind"] in SINKS and not spare.match(pin["instance"]) for pin in loads[name]):
            only_spares.append(net["driver"])
    spare_flops = {row["instance"]: row for row in flops if spare.match(row["instance"])}
    spare_total = sum(instances[name][4] for name in spare_flops)
    spare_clock_pin = sum(float(row["clock_pin_internal_w"]) for row in spare_flops.values())
    in_sequential = sum(name in groups["sequential"] for name in spare_flops)
    say()
    say("5. Spare flops")
    say(f"{len(spare_flops)} spare flops, {len(spare_pins)} of them on {len(spare_nets)} clock nets, "
        f"{in_sequential} in the sequential group")
    say(f"{'':44} {'mW':>9}")
    say(f"{'clock pin switching in the leaf buffers':44} {mw(pin_power)}")
    say(f"{'wire switching in the leaf buffers':44} {mw(wire_power)}")
    say(f"{'own internal power (sequential group)':44} {mw(spare_total)}")
    say(f"{'own clock pin internal power (Liberty)':44} {mw(spare_clock_pin)}")
    say(f"The wire share is the growth of each net's rectilinear minimum spanning tree when its spare pins are "
        f"added ({extra_length:.0f} um in all), times that net's routed capacitance per um. "
        f"The leaf buffers' internal power that the added load causes is not separated.")
    say(f"{len(only_spares)} clock cells drive spare flops and no other sink: {' '.join(sorted(only_spares)) or '-'}")
    progress("spares done")

    # 6. Floor
    per_um = wire_cap / routed
    say()
    say("6. Floor: sink clock pins and a minimum spanning tree of wire to them")
    say(f"Wire capacitance {per_um * 1e3:.4f} fF/um, the typical wire capacitance of all clock nets "
        f"({wire_cap:.2f} pF) over their routed length ({routed / 1e3:.1f} mm).")
    say(f"{'tree':32} {'sinks':>5} {'toggles/s':>10} {'RMST mm':>8} {'routed mm':>9} {'pins mW':>9} {'wire mW':>9}")
    floor_pins = 0.0
    floor_wire = 0.0
    for tree in TREES:
        sinks = [pin for pin in pins if pin["tree"] == tree and pin["kind"] in SINKS]
        root = next(net for net in nets if net["tree"] == tree and int(net["depth"]) == 0 and net["net"] != "-")
        rate = toggles(root["driver"], "" if root["driver_cell"] == "port" else root["driver_pin"])
        length = rmst_length([(float(root["x_um"]), float(root["y_um"]))] +
                             [(float(pin["x_um"]), float(pin["y_um"])) for pin in sinks])
        tree_routed = sum(float(net["routed_um"]) for net in nets if net["tree"] == tree and net["net"] != "-")
        pins_power = sum(switching(float(pin["cap_pf"]), toggles(pin["instance"], pin["pin"])) for pin in sinks)
        wire_floor = switching(length * per_um, rate)
        floor_pins += pins_power
        floor_wire += wire_floor
        say(f"{tree:32} {len(sinks):5d} {rate:10.4g} {length / 1e3:8.2f} {tree_routed / 1e3:9.2f} {mw(pins_power)} {mw(wire_floor)}")
    say(f"{'floor':32} {'':5} {'':10} {'':8} {'':9} {mw(floor_pins)} {mw(floor_wire)}")
    say(f"Floor {mw(floor_pins + floor_wire).strip()} mW against {mw(total[3]).strip()} mW signed. Each tree's spanning "
        "tree joins its root (port or gate output pin) and its sink pins by Prim's method with rectilinear "
        "distance between pin centres. It runs longer than a Steiner tree (by at most half) and ignores "
        "blockages and slew limits, so the floor is an estimate, not a bound.")
    progress("floor done")

    # 7. The rest of the block
    macros = {name for name, row in instances.items() if row[0].startswith("RM_IHPSG13")}
    sequential = groups["sequential"] - macros
    flop_names = {row["instance"] for row in flops}
    signed_flops = sum(instances[name][1] for name in flop_names)
    recomputed = sum(float(row["internal_w"]) for row in flops)
    clock_pin = sum(float(row["clock_pin_internal_w"]) for row in flops)
    say()
    say("7. Power of the block")
    say(f"{'':44} {'report.json mW':>14} {'instances.tsv mW':>16}")
    say(f"{'total':44} {figures['power_mw']:14.3f} {sum(row[4] for row in instances.values()) * 1e3:16.3f}")
    say(f"{'clock':44} {figures['clock_power_mw']:14.3f} {total[3] * 1e3:16.3f}")
    say(f"{'sequential (registers less SRAMs)':44} {figures['sequential_power_mw']:14.3f} "
        f"{sum(instances[name][4] for name in sequential) * 1e3:16.3f}")
    say(f"{'macro (SRAMs)':44} {figures['macro_power_mw']:14.3f} {sum(instances[name][4] for name in macros) * 1e3:16.3f}")
    rest = set(instances) - clock_group - sequential - macros
    say(f"{'combinational (the rest)':44} {figures['combinational_power_mw']:14.3f} "
        f"{sum(instances[name][4] for name in rest) * 1e3:16.3f}")
    say()
    say(f"Flop internal power: {signed_flops * 1e3:.3f} mW signed over {len(flop_names)} flops, "
        f"{recomputed * 1e3:.3f} mW as recomputed ({(recomputed / signed_flops - 1) * 100:+.3f} %).")
    say(f"Of it the clock pins take {clock_pin * 1e3:.3f} mW ({clock_pin / recomputed * 100:.1f} % of the flops' internal "
        f"power, {clock_pin * 1e3 / figures['sequential_power_mw'] * 100:.1f} % of the sequential group), from the Liberty "
        "internal_power tables of each flop's CLK pin, with every other pin's toggle rate set to zero.")
    differing = sum(abs(float(row["internal_w"]) - instances[row["instance"]][1]) > 1e-9 for row in flops)
    say(f"{differing} flops differ from the signed internal power by more than 1 nW.")
    if differing:
        say("Their pins are likely driven by an SRAM read with the PDK's typical views, whose clocked read arcs make "
            "the timer drop the set activity. The sign-off's own typical SRAM views (power/macro*.lib) avoid it.")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    progress(f"breakdown written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
