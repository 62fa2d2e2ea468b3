#!/usr/bin/env python3
"""Metal-only ECO cones"""

import argparse
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402
from eco_cones import BUFFER, Module, Shapes, Smt, prove_equal, read_functions, simulate  # noqa: E402


def progress(message):
    print(f"metal_cones: {message}", flush=True)


def fail(message):
    print(f"metal_cones: FAIL: {message}", flush=True)
    sys.exit(1)


eco_cones.progress = progress
eco_cones.fail = fail


# Give each leaf random words in three equal parts, with ones at a likelihood of 1/2, 1/10 and 9/10.
# Decoders such as a register address match are then seen true and false often enough that two nets
# of equal values most likely have equal functions, which z3 then decides.
def biased_leaf_value(key):
    generator = random.Random(repr(key))
    third = eco_cones.WIDTH // 3
    value = 0
    for position, likelihood in ((0, 0.5), (third, 0.1), (2 * third, 0.9)):
        length = third if position < 2 * third else eco_cones.WIDTH - 2 * third
        for bit in range(length):
            if generator.random() < likelihood:
                value |= 1 << (position + bit)
    return value


eco_cones.leaf_value = biased_leaf_value


# Read the spare cluster's cells from the spare plan, as master and count
def spare_mix(path):
    text = Path(path).read_text()
    found = re.search(r"set ::spare_mix \{([^}]*)\}", text)
    if not found:
        fail(f"{path} has no ::spare_mix")
    words = found.group(1).split()
    return {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}


# Flatten a hierarchical netlist into one module whose cells carry the flat database's names.
# Net bits are renumbered, and a submodule's port bits are joined to the bits they connect to.
def flatten(modules, cell_types, top):
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    def join(first, second):
        first, second = find(first), find(second)
        if first == second:
            return
        # A constant always stands for the joined bits
        if isinstance(second, str) and second.startswith("const"):
            first, second = second, first
        parent[second] = first

    counter = [0]

    def fresh():
        counter[0] += 1
        return counter[0]

    cells = {}

    def walk(name, prefix, bitmap):
        body = modules[name]

        def flat(bit):
            if bit in ("0", "1", "x", "z"):
                return f"const{bit}"
            if bit not in bitmap:
                bitmap[bit] = fresh()
            return bitmap[bit]

        for cell, entry in body["cells"].items():
            kind = entry["type"]
            if kind in modules:
                child = {}
                ports = modules[kind]["ports"]
                for pin, bits in entry["connections"].items():
                    for index, bit in enumerate(bits):
                        child_bit = ports[pin]["bits"][index]
                        outer = flat(bit)
                        if child_bit in ("0", "1", "x", "z"):
                            join(f"const{child_bit}", outer)
                        elif child_bit in child:
                            join(child[child_bit], outer)
                        else:
                            child[child_bit] = outer
                walk(kind, prefix + cell + "/", child)
                continue
            connections = {pin: [flat(bit) for bit in bits] for pin, bits in entry["connections"].items()}
            cells[eco_cones.database_name(prefix, cell)] = {"type": kind, "connections": connections}

    top_body = modules[top]
    bitmap = {}
    ports = {}
    for port, entry in top_body["ports"].items():
        bits = []
        for bit in entry["bits"]:
            if bit in ("0", "1", "x", "z"):
                bits.append(f"const{bit}")
            else:
                if bit not in bitmap:
                    bitmap[bit] = fresh()
                bits.append(bitmap[bit])
        ports[port] = {"direction": entry["direction"], "bits": bits}
    walk(top, "", bitmap)

    def final(bit):
        root = find(bit)
        if isinstance(root, str):
            return root[len("const"):]
        return root

    for entry in ports.values():
        entry["bits"] = [final(bit) for bit in entry["bits"]]
    for entry in cells.values():
        entry["connections"] = {pin: [final(bit) for bit in bits] for pin, bits in entry["connections"].items()}
    return {"ports": ports, "cells": cells}


# Map a patch of kit cells onto the spare gates with ABC, from the cells' Liberty functions
def remap(patch_cells, assigns, inputs, outputs, liberty, allowed, work):
    lines = ["module patch ("]
    ports = [f"  input {name}" for name in inputs] + [f"  output {name}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = set()
    for name, kind, pins in patch_cells:
        wires.update(net for net in pins.values() if net not in inputs and net not in outputs and not net.startswith("1'b") and not net.startswith("~"))
    lines += [f"  wire {net};" for net in sorted(wires)]
    for name, kind, pins in patch_cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
        lines.append(f"  {kind} {name} ({connections});")
    lines += [f"  assign {target} = {expression};" for target, expression in assigns]
    lines.append("endmodule")
    source = Path(work) / "metal_patch.v"
    source.write_text("\n".join(lines) + "\n")
    mapped = Path(work) / "metal_patch_mapped.json"
    library_cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', Path(liberty).read_text(), re.M)
    dont_use = " ".join(f"-dont_use {cell}" for cell in library_cells if cell not in allowed)
    script = (f"read_liberty -wb -ignore_miss_func {liberty}; read_verilog {source}; hierarchy -top patch; flatten -wb; techmap; "
              f"opt -purge; abc -liberty {liberty} {dont_use}; opt_clean -purge; write_json {mapped}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not map the patch onto spare gates: {result.stderr[-500:]}")
    design = json.loads(mapped.read_text())["modules"]["patch"]
    names = {}
    input_of = {}
    for port, entry in design["ports"].items():
        names[entry["bits"][0]] = port
        if entry["direction"] == "input":
            input_of[entry["bits"][0]] = port
    for net, entry in design["netnames"].items():
        for bit in entry["bits"]:
            names.setdefault(bit, None)
    cells = []
    for cell, entry in design["cells"].items():
        if entry["type"] not in allowed:
            fail(f"the mapped patch has a {entry['type']}, which is no spare gate")
        cells.append((entry["type"], {pin: bits[0] for pin, bits in entry["connections"].items()}))
    # A patch output that is an input or a constant needs no gate
    direct = {}
    for port, entry in design["ports"].items():
        if entry["direction"] == "output":
            bit = entry["bits"][0]
            if bit in ("0", "1") or bit in input_of:
                direct[port] = bit if bit in ("0", "1") else input_of[bit]
    return cells, names, direct


def main():
    parser = argparse.ArgumentParser(description="Find what a functional change adds to a signed layout and map "
                                     "it onto the layout's spare gates and flops, for the metal-only ECO stage.")
    parser.add_argument("old", help="synthesized netlist of the signed design, as Yosys JSON")
    parser.add_argument("new", help="synthesized netlist of the changed RTL, as Yosys JSON")
    parser.add_argument("layout", help="netlist of the spare layout that the fix is made on, as Yosys JSON")
    parser.add_argument("--liberty", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--spare-plan", required=True, help="the spare plan, flow/spare_plan.tcl")
    parser.add_argument("--edits", required=True, help="edits to write, as JSON for flow/metal_eco.tcl")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--low-slack", metavar="FILE",
                        help="driver pins with less setup slack than a fix at the clusters' reach needs, one 'cell pin slack' a line")
    parser.add_argument("--plant-fault", metavar="MODULE",
                        help="turn the first 2-input NAND of MODULE in the new netlist into an AND")
    parser.add_argument("--plant-enable", action="store_true",
                        help="hold each added register's clock-gate enable low in its proof, which must then fail")
    options = parser.parse_args()

    progress(f"reading {options.old} and {options.new}")
    old_types, old_modules = eco_cones.load_netlist(options.old)
    new_types, new_modules = eco_cones.load_netlist(options.new)
    cell_types = {**old_types, **new_types}
    if options.plant_fault:
        name = options.plant_fault
        cells = new_modules[name]["cells"]
        cell = next(cell for cell, entry in sorted(cells.items()) if entry["type"] == "sg13g2_nand2_1")
        cells[cell]["type"] = "sg13g2_and2_1"
        cells[cell]["connections"]["X"] = cells[cell]["connections"].pop("Y")
        progress(f"plant: {name} cell {cell} is an AND now")

    layout_types, layout_modules = eco_cones.load_netlist(options.layout)
    cell_types.update(layout_types)

    old_flat = flatten(old_modules, cell_types, "katahdin_bsp")
    new_flat = flatten(new_modules, cell_types, "katahdin_bsp")
    old = Module("katahdin_bsp", old_flat, cell_types, {})
    new = Module("katahdin_bsp", new_flat, cell_types, {})
    layout = Module("katahdin_bsp", flatten(layout_modules, cell_types, "katahdin_bsp"), cell_types, {})
    progress(f"flat netlists: {len(old.cells)} and {len(new.cells)} cells synthesized, {len(layout.cells)} in the layout")

    # Compare the registers, register inputs and outputs by structure, then by value, then with z3
    functions = read_functions([options.liberty])
    shapes = Shapes(cell_types)
    old_shape = shapes.of_module(old)
    new_shape = shapes.of_module(new)
    old_value = simulate(old, functions)
    new_value = simulate(new, functions)
    old_registers = {cell for cell in old.cells if old.is_register(cell)}
    new_registers = {cell for cell in new.cells if new.is_register(cell)}
    added = sorted(new_registers - old_registers)
    if old_registers - new_registers:
        fail(f"registers that the change removes, which a metal-only fix cannot: {sorted(old_registers - new_registers)}")
    differing, undecided = eco_cones.sort_register_inputs(old, new, sorted(old_registers), (old_shape, new_shape),
                                                          (old_value, new_value), cell_types, "")
    pairs = eco_cones.undecided_pairs(old, new, old_flat["ports"], new_flat["ports"], (old_shape, new_shape), undecided)
    if undecided:
        proved = prove_equal(old, new, pairs, functions, {})
        for (cell, pin), equal in zip(undecided, proved):
            if equal:
                continue
            if cell not in new.cells:
                fail(f"output {cell}[{pin}] changes, and only register inputs are rewired")
            differing.append((cell, pin))
        progress(f"{len(undecided)} register inputs and outputs of other structure, {proved.count(True)} proved unchanged")
    progress(f"{len(differing)} register inputs changed, {len(added)} registers added")
    units = Counter(cell.rsplit("/", 1)[0] for cell, pin in differing)
    progress("changed register inputs by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    if not differing and not added:
        fail("the two netlists have the same function")

    # From here on the layout's own netlist stands for the signed design: its registers carry the
    # synthesized names, and repair has resized, buffered and patched its logic since synthesis.
    # Index its nets by structure and by simulated value, buffers and spares left out.
    for cell, pin in differing:
        if cell not in layout.cells:
            fail(f"register {cell} is not in the layout")
    layout_shape = shapes.of_module(layout)
    layout_value = simulate(layout, functions)
    loads = Counter()
    for cell, (kind, pins) in layout.cells.items():
        for pin in layout.inputs_of(cell, cell_types):
            loads[pins[pin]] += 1
    # Of the nets with one function (a net and its buffered copies), the one with the fewest loads is
    # tapped, so that the fix stays within the fanout limit of 8 wherever a copy has room. A net whose
    # driver has less slack than a fix at the reach needs comes last: in run R22 the base's fix loaded
    # the registered core reset, and the design's worst path went from +0.504 to +0.410 ns.
    low_slack = set()
    if options.low_slack:
        for line in Path(options.low_slack).read_text().splitlines():
            cell, pin, slack = line.split()
            low_slack.add(("pin", cell, pin))
        progress(f"{len(low_slack)} driver pins with too little slack to tap while another net gives the function")
    handles = []
    for bit, number in layout_shape.items():
        if bit in layout.driver:
            cell, pin = layout.driver[bit]
            if not cell.startswith("spare_") and (not BUFFER.match(layout.cells[cell][0]) or loads[bit] < 8):
                handles.append((bit, number, ("pin", cell, pin)))
        elif bit in layout.children:
            cell, pin, index = layout.children[bit]
            handles.append((bit, number, ("pin", cell, pin)))
    existing = {}
    by_value = {}
    for bit, number, handle in sorted(handles, key=lambda item: (item[2] in low_slack, loads[item[0]], str(item[0]))):
        existing.setdefault(number, handle)
        if bit in layout_value:
            by_value.setdefault(layout_value[bit], []).append((bit, handle))

    # Walk each new cone down to nets of the signed netlist, taken by structure or, once z3 agrees,
    # by function; an added register's output is a leaf of the patch
    targets = [(cell, pin) for cell, pin in differing]
    for cell in added:
        targets += [(cell, pin) for pin in new.inputs_of(cell, cell_types) if pin != "CLK"]
    refused = set()

    # Take the first net of a simulated value that z3 has not refuted for this bit and that has the
    # slack to be tapped. Nets that only look equal, such as rare decodes, are tried four at most.
    def pick(value, tag, bit):
        tried = 0
        for old_bit, handle in by_value.get(value, []):
            if (tag, bit, old_bit) in refused:
                tried += 1
                if tried == 4:
                    return None
                continue
            if handle not in low_slack:
                return old_bit, handle
        return None

    while True:
        patch = {}
        candidates = []
        inverse_candidates = []
        leaves = {}
        aliases = {}

        def visit(bit):
            if bit in patch or bit in leaves:
                return
            if bit in ("0", "1"):
                leaves[bit] = ("const", bit)
                return
            # A tie cell stays a constant, and no tie cell elsewhere is tapped. Only a cell with no
            # inputs counts: a net that is 0 in every simulated word can still be a rare decode,
            # and taking one for a constant dropped IRQ_ENABLE's write in run R21.
            if bit in new.driver and not new.inputs_of(new.driver[bit][0], cell_types):
                leaves[bit] = ("const", "1" if new_value[bit] else "0")
                return
            number = new_shape[bit]
            if number in existing and existing[number] not in low_slack:
                leaves[bit] = existing[number]
                return
            if bit in new.driver and new.driver[bit][0] in added:
                leaves[bit] = ("flop", new.driver[bit][0], new.driver[bit][1])
                return
            value = new_value.get(bit)
            same = None if value is None else pick(value, "same", bit)
            if same:
                old_bit, handle = same
                candidates.append((old_bit, bit))
                leaves[bit] = handle
                return
            inverse = None if value is None else pick(value ^ eco_cones.MASK, "inverse", bit)
            if inverse:
                old_bit, handle = inverse
                inverse_candidates.append((old_bit, bit))
                leaves[bit] = ("inverse",) + handle
                return
            # Tap a net with too little slack only where no other net gives the function
            if number in existing:
                leaves[bit] = existing[number]
                return
            if bit not in new.driver:
                fail(f"net bit {bit} of the changed netlist has no driver and no twin in the signed netlist")
            cell, pin = new.driver[bit]
            if new.is_register(cell):
                fail(f"register {cell} has no twin in the signed database")
            kind, pins = new.cells[cell]
            # A tie cell is a constant, and a buffer stands for its input
            if not new.inputs_of(cell, cell_types):
                leaves[bit] = ("const", "1" if new_value[bit] else "0")
                return
            if BUFFER.match(kind):
                aliases[bit] = pins["A"]
                visit(pins["A"])
                return
            patch[bit] = (cell, kind, pins)
            for name in new.inputs_of(cell, cell_types):
                visit(pins[name])

        for cell, pin in targets:
            visit(new.cells[cell][1][pin])
        if not candidates and not inverse_candidates:
            break
        claims = [lambda define, old_bit=old_bit, new_bit=new_bit: f"(= {define('o', old_bit)} {define('n', new_bit)})"
                  for old_bit, new_bit in candidates]
        claims += [lambda define, old_bit=old_bit, new_bit=new_bit: f"(= (not {define('o', old_bit)}) {define('n', new_bit)})"
                   for old_bit, new_bit in inverse_candidates]
        proved = Smt(layout, new, functions).holds(claims, {})
        newly = {("same", new_bit, old_bit) for (old_bit, new_bit), equal in zip(candidates, proved) if not equal}
        newly |= {("inverse", new_bit, old_bit) for (old_bit, new_bit), equal in zip(inverse_candidates, proved[len(candidates):]) if not equal}
        progress(f"{len(candidates) + len(inverse_candidates)} nets taken by function, {proved.count(True)} of them proved equal")
        if not newly:
            break
        refused |= newly

    # Hold cells of each changed input's new cone at constants wherever the input's old net still
    # gives the new function through one gate, OR where the old function implies the new one, AND
    # where the new implies the old and XOR otherwise, so that the patch keeps only what the change adds
    smt = Smt(layout, new, functions)

    def resolve(bit):
        while bit in aliases:
            bit = aliases[bit]
        return bit

    def cone(root, held):
        order = []
        seen = set()
        queue = [resolve(root)]
        while queue:
            bit = resolve(queue.pop(0))
            if bit in seen or bit not in patch:
                continue
            seen.add(bit)
            order.append(bit)
            if bit in held:
                continue
            cell, kind, pins = patch[bit]
            queue += [pins[name] for name in new.inputs_of(cell, cell_types)]
        return order

    reductions = {}
    for cell, pin in differing:
        old_bit = layout.cells[cell][1][pin]
        new_bit = resolve(new.cells[cell][1][pin])
        implies_new, implies_old = smt.holds([lambda define: f"(=> {define('o', old_bit)} {define('n', new_bit)})",
                                              lambda define: f"(=> {define('n', new_bit)} {define('o', old_bit)})"], {})
        form = "or" if implies_new else "and" if implies_old else "xor"

        def claim(define):
            return f"(= ({form} {define('o', old_bit)} {define('m', new_bit)}) {define('n', new_bit)})"

        held = {}
        tried = set()
        before = len(cone(new_bit, held))
        while True:
            waiting = [bit for bit in cone(new_bit, held) if bit not in held and bit not in tried]
            if not waiting:
                break
            node = waiting[0]
            tried.add(node)
            for value in (False, True):
                trial = {**held, node: value}
                if smt.holds([claim], trial)[0]:
                    held = trial
                    break
        after = len([bit for bit in cone(new_bit, held) if bit not in held])
        reductions[(cell, pin)] = (form, held)
        progress(f"{cell}/{pin}: {form} with its old net, {before} cells of the new cone, {after} kept")

    # Write the patch as kit cells between its leaves and targets, and let ABC map it onto spare gates
    mix = spare_mix(options.spare_plan)
    flops = [master for master in mix if any(pin == "CLK" for pin in cell_types.get(master, {}))]
    # ABC needs a buffer among its cells, so the spare buffer stays in the set
    allowed = {master for master in mix if master not in flops}
    inputs = {}
    reference_of = {}
    for bit, reference in sorted(leaves.items(), key=lambda item: str(item[0])):
        handle = reference[1:] if reference[0] == "inverse" else reference
        if handle[0] != "const" and handle not in inputs:
            inputs[handle] = f"leaf_{len(inputs)}"
            reference_of[inputs[handle]] = handle
    patch_cells = []
    assigns = []
    outputs = {}
    for index, (cell, pin) in enumerate(targets):
        output = f"target_{index}"
        outputs[(cell, pin)] = output
        root = new.cells[cell][1][pin]
        form, held = reductions.get((cell, pin), (None, {}))

        def patch_net(bit):
            bit = resolve(bit)
            if bit in held:
                return "1'b1" if held[bit] else "1'b0"
            if bit in ("0", "1"):
                return f"1'b{bit}"
            if bit in patch:
                return f"t{index}_n{bit}"
            if leaves[bit][0] == "const":
                return f"1'b{leaves[bit][1]}"
            if leaves[bit][0] == "inverse":
                return "~" + inputs[leaves[bit][1:]]
            return inputs[leaves[bit]]

        for bit in cone(root, held):
            if bit in held:
                continue
            patch_cell, kind, pins = patch[bit]
            patch_cells.append((f"t{index}_c{len(patch_cells)}", kind, {name: patch_net(net) for name, net in pins.items()}))
        if form is None:
            assigns.append((output, patch_net(root)))
        else:
            old_net = f"old_{index}"
            inputs[("dnet", cell, pin)] = old_net
            reference_of[old_net] = ("dnet", cell, pin)
            operator = {"or": "|", "and": "&", "xor": "^"}[form]
            assigns.append((output, f"{old_net} {operator} {patch_net(root)}"))
    work = tempfile.mkdtemp(prefix="metal_cones_")
    progress(f"patch of {len(patch_cells)} cells from the changed netlist, {len(inputs)} leaves, {len(outputs)} targets")
    # A target that is a constant, such as an added register's reset pin, keeps its tie and needs no gate
    constants = {target: expression[3] for target, expression in assigns if expression in ("1'b0", "1'b1")}
    assigns = [(target, expression) for target, expression in assigns if target not in constants]
    cells, names, direct = remap(patch_cells, assigns, list(inputs.values()),
                                 [name for name in outputs.values() if name not in constants], options.liberty, allowed, work)
    direct.update(constants)

    # Turn the mapped patch into edits: gates, added flops and the register inputs that move

    def reference(bit):
        if bit in ("0", "1"):
            return ["const", bit]
        name = names.get(bit)
        if name in reference_of:
            return list(reference_of[name])
        return ["net", f"n{bit}" if name is None or not name.startswith("target_") else name]

    gates = []
    for index, (kind, pins) in enumerate(cells):
        directions = cell_types[kind]
        gates.append({"id": f"g{index}", "master": kind,
                      "inputs": {pin: reference(bit) for pin, bit in pins.items() if directions[pin] != "output"},
                      "outputs": {pin: reference(bit)[1] for pin, bit in pins.items() if directions[pin] == "output"}})

    # Name the register inputs that each gate serves, following its output forward
    readers = {}
    for gate in gates:
        for reference in gate["inputs"].values():
            if reference[0] == "net":
                readers.setdefault(reference[1], []).append(gate)
    target_names = {name: f"{cell}/{pin}" for (cell, pin), name in outputs.items()}

    def served(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        found = {target_names[net]} if net in target_names else set()
        for reader in readers.get(net, []):
            for output in reader["outputs"].values():
                found |= served(output, seen)
        return found

    for gate in gates:
        gate["serves"] = sorted(set().union(*(served(net, set()) for net in gate["outputs"].values())))

    def target_reference(cell, pin):
        name = outputs[(cell, pin)]
        if name in direct:
            value = direct[name]
            return ["const", value] if value in ("0", "1") else list(reference_of[value])
        return ["net", name]

    moves = [{"instance": cell, "pin": pin, "source": target_reference(cell, pin)} for cell, pin in differing]
    added_flops = []
    for cell in added:
        kind, pins = new.cells[cell]
        clock = pins["CLK"]
        gate = None
        walk = clock
        while walk in new.driver:
            driver, driver_pin = new.driver[walk]
            if BUFFER.match(new.cells[driver][0]):
                walk = new.cells[driver][1]["A"]
                continue
            gate = driver
            break
        # An added register may take an ungated leaf where it keeps its value whenever its clock
        # gate's enable is low, which z3 shows from the changed netlist
        ungated = False
        if gate is not None and "GATE" in new.cells[gate][1]:
            enable = new.cells[gate][1]["GATE"]
            data = pins["D"]
            state = pins["Q"]
            held = {enable: False} if options.plant_enable else {}
            ungated = smt.holds([lambda define: f"(or {define('m', enable)} (= {define('m', data)} {define('m', state)}))"], held)[0]
            progress(f"{cell}: {'keeps' if ungated else 'does not keep'} its value while {gate}'s enable is low")
        added_flops.append({"register": cell, "master": kind, "clock_gate": gate, "ungated_allowed": ungated,
                            "inputs": {pin: target_reference(cell, pin)
                                       for pin in new.inputs_of(cell, cell_types) if pin != "CLK"}})

    Path(options.edits).write_text(json.dumps({"flops": added_flops, "gates": gates, "moves": moves}, indent=1) + "\n")

    tapped = {tuple(reference) for gate in gates for reference in gate["inputs"].values() if reference[0] in ("pin", "dnet")}
    tapped |= {tuple(reference) for flop in added_flops for reference in flop["inputs"].values() if reference[0] in ("pin", "dnet")}
    # Count the loads that each tapped net has now, against the fanout limit of 8
    net_of_pin = {}
    for cell, (kind, pins) in layout.cells.items():
        for pin, bit in pins.items():
            net_of_pin[(cell, pin)] = bit
    full = sorted(f"{cell}/{pin} ({loads[net_of_pin[(cell, pin)]]})" for kind, cell, pin in tapped
                  if kind == "pin" and loads[net_of_pin.get((cell, pin))] >= 8)
    report = [f"register inputs changed: {len(differing)}",
              f"registers added: {len(added)} {' '.join(added)}",
              f"cells of the changed netlist in the patch: {len(patch_cells)}",
              "register inputs rebuilt from their old nets: " + ", ".join(f"{cell}/{pin} ({form})" for (cell, pin), (form, held) in reductions.items()),
              f"spare gates after mapping: {len(gates)}",
              f"nets of the signed database that the patch taps: {len(tapped)}",
              f"tapped nets that have 8 loads or more already: {len(full)} {' '.join(full)}"]
    for kind, count in sorted(Counter(gate['master'] for gate in gates).items()):
        report.append(f"  {kind}: {count}")
    modules = Counter(move["instance"].rsplit("/", 1)[0] for move in moves)
    report.append("changed register inputs by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(modules.items())))
    report.append("changed register inputs:")
    report += [f"  {move['instance']}/{move['pin']}" for move in moves]
    Path(options.report).write_text("\n".join(report) + "\n")
    for line in report:
        progress(line)


if __name__ == "__main__":
    main()
