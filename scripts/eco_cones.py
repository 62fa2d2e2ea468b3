#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import json
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def progress(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    print(f"eco_cones: FAIL: {message}", flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name, body, cell_types, modules):
        self.name = name
        self.inputs = {}
        self.outputs = set()
        for port, entry in body["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                if entry["direction"] == "input":
                    self.inputs[bit] = (port, index)
                else:
                    self.outputs.add(bit)
        self.cells = {}
        self.driver = {}
        self.children = {}
        self.child_kind = {}
        for cell, entry in body["cells"].items():
            kind = entry["type"]
            if kind in modules or cell_types.get(kind, {}).get("_block"):
                self.child_kind[cell] = kind
                directions = cell_types[kind] if kind in cell_types else \
                    {pin: port["direction"] for pin, port in modules[kind]["ports"].items()}
                for pin, bits in entry["connections"].items():
                    if directions[pin] == "output":
                        for index, bit in enumerate(bits):
                            self.children[bit] = (cell, pin, index)
                continue
            if kind not in cell_types:
                fail(f"{name}: cell {cell} is a {kind}, which no Liberty file gives")
            directions = cell_types[kind]
            pins = {}
            for pin, bits in entry["connections"].items():
                if len(bits) != 1:
                    fail(f"{name}: {cell}/{pin} has {len(bits)} bits")
                pins[pin] = bits[0]
                if directions[pin] == "output":
                    self.driver[bits[0]] = (cell, pin)
            self.cells[cell] = (kind, pins)

    # Name a net bit that ends a cone: a constant, a module input, the output of a child module or
    # a macro, or a register's
    def leaf_key(self, bit):
        if bit in ("0", "1", "x", "z"):
            return ("const", bit)
        if bit in self.inputs:
            return ("input",) + self.inputs[bit]
        if bit in self.children:
            return ("child",) + self.children[bit]
        if bit not in self.driver:
            fail(f"{self.name}: net bit {bit} has no driver")
        cell, pin = self.driver[bit]
        if self.is_register(cell):
            return ("register", cell, pin)
        return None

    # Give each net bit below the roots a result, its inputs' results first
    def post_order(self, roots, done, evaluate):
        for root in roots:
            stack = [root]
            while stack:
                current = stack[-1]
                if current in done:
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is None:
                    cell, pin = self.driver[current]
                    pins = self.cells[cell][1]
                    waiting = [pins[name] for name in pins if name != pin and pins[name] not in done]
                    if waiting:
                        stack.extend(waiting)
                        continue
                done[current] = evaluate(current, key)
                stack.pop()
        return done

    # Flip-flops and clock gates
    def is_register(self, cell):
        return "CLK" in self.cells[cell][1]

    def inputs_of(self, cell, directions):
        kind, pins = self.cells[cell]
        return sorted(pin for pin in pins if directions[kind][pin] != "output")


# Give every net a number that is equal exactly where two nets have the same structure: the same
# cell types and pins back to registers, module inputs and constants. Buffers are transparent, since
# the flow removes synthesis buffers before placement.
class Shapes:
    def __init__(self, cell_types):
        self.cell_types = cell_types
        self.numbers = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def of_module(self, module):
        def evaluate(bit, key):
            if key is not None:
                return self.number(key)
            cell, pin = module.driver[bit]
            kind, pins = module.cells[cell]
            if BUFFER.match(kind):
                return shape[pins["A"]]
            inputs = module.inputs_of(cell, self.cell_types)
            return self.number((kind, pin) + tuple((name, shape[pins[name]]) for name in inputs))

        shape = {}
        return module.post_order(list(module.driver) + list(module.inputs) + list(module.children), shape, evaluate)


# Find the cell pin of the signed database that drives a module's input, through the levels above it.
# A load pin inside the module would not serve, since timing repair swaps like pins of a gate.
class Hierarchy:
    def __init__(self, modules, cell_types, database):
        self.modules = modules
        self.cell_types = cell_types
        self.database = database
        self.parent = {}
        self.drivers = {}
        for name, body in modules.items():
            for cell, entry in body["cells"].items():
                if entry["type"] in modules:
                    self.parent[entry["type"]] = (name, cell)

    def driver_index(self, module):
        if module not in self.drivers:
            index = {}
            body = self.modules[module]
            for port, entry in body["ports"].items():
                if entry["direction"] == "input":
                    for position, bit in enumerate(entry["bits"]):
                        index[bit] = ("input", port, position)
            for cell, entry in body["cells"].items():
                kind = entry["type"]
                if kind in self.modules:
                    ports = self.modules[kind]["ports"]
                    directions = {port: ports[port]["direction"] for port in ports}
                else:
                    directions = self.cell_types[kind]
                for pin, bits in entry["connections"].items():
                    if directions.get(pin) == "output":
                        for position, bit in enumerate(bits):
                            index[bit] = ("cell", cell, pin, position)
            self.drivers[module] = index
        return self.drivers[module]

    def source(self, module, port, position):
        if module not in self.modules:
            return None
        bit = self.modules[module]["ports"][port]["bits"][position]
        while True:
            if bit in ("0", "1", "x", "z"):
                return None
            found = self.driver_index(module).get(bit)
            if found is None:
                return None
            if found[0] == "input":
                kind, port, position = found
                if module not in self.parent:
                    return ("port", port, str(position))
                module, cell = self.parent[module]
                bit = self.modules[module]["cells"][cell]["connections"][port][position]
                continue
            kind, cell, pin, position = found
            cell_kind = self.modules[module]["cells"][cell]["type"]
            if cell_kind in self.modules:
                module = cell_kind
                bit = self.modules[module]["ports"][pin]["bits"][position]
            elif BUFFER.match(cell_kind):
                bit = self.modules[module]["cells"][cell]["connections"]["A"][0]
            else:
                target = database_name(instance_prefix(module), cell)
                return ("pin", target, pin) if target in self.database else None


# Read each cell's output functions from Liberty, as Python expressions on integers
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell is not None and pin is not None:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[A-Za-z0-9_~&|^() ]+", text):
                        fail(f"{path}: function of {cell}/{pin} not understood: {found.group(1)}")
                    smt = smt_function(found.group(1), f"{path}: {cell}/{pin}")
                    text = {"1": "-1", "0": "0"}.get(text.strip(), text)
                    functions[(cell, pin)] = (compile(text, f"{cell}/{pin}", "eval"), smt)
    return functions


# Turn a Liberty function into an SMT-LIB term with the pin names in braces
def smt_function(text, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    if "".join(tokens) != text.replace(" ", ""):
        fail(f"{where}: function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(not {operand()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                fail(f"{where}: unbalanced parentheses in {text}")
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return "{" + token + "}"

    def chain(operator, symbol, lower):
        terms = [lower()]
        while peek() == symbol:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"

    def exclusive():
        return chain("xor", "^", operand)

    def conjunction():
        return chain("and", "*", exclusive)

    def disjunction():
        return chain("or", "+", conjunction)

    term = disjunction()
    if position != len(tokens):
        fail(f"{where}: function not understood: {text}")
    return term


# Write SMT-LIB terms for net bits of two netlists over shared leaves, with some bits of the
# changed netlist held at constants, and ask z3 whether each claim can fail
class Smt:
    def __init__(self, old, new, functions, leaf_names=None):
        self.modules = {"o": old, "n": new, "m": new}
        self.functions = functions
        self.leaf_names = {} if leaf_names is None else leaf_names

    # Give the claims' net bits as terms: tag o for the signed netlist, n for the changed one and
    # m for the changed one with the held bits at their constants
    def holds(self, claims, held):
        lines = ["(set-option :produce-models false)"]
        declared = set()
        terms = {"o": {}, "n": {}, "m": {bit: "true" if value else "false" for bit, value in held.items()}}

        def define(tag, bit):
            module = self.modules[tag]
            done = terms[tag]

            def evaluate(current, key):
                if key is not None:
                    if key[0] == "const":
                        return "true" if key[1] == "1" else "false"
                    name = self.leaf_names.setdefault(key, f"leaf{len(self.leaf_names)}")
                    if name not in declared:
                        declared.add(name)
                        lines.append(f"(declare-const {name} Bool)")
                    return name
                cell, pin = module.driver[current]
                kind, pins = module.cells[cell]
                body = self.functions[(kind, pin)][1]
                for name in pins:
                    if name != pin:
                        body = body.replace("{" + name + "}", done[pins[name]])
                if "{" in body:
                    fail(f"{module.name}: {cell} leaves a pin of {kind}/{pin} unconnected")
                lines.append(f"(define-fun {tag}{current} () Bool {body})")
                return f"{tag}{current}"

            module.post_order([bit], done, evaluate)
            return done[bit]

        queries = [f"(push 1) (assert (not {claim(define)})) (check-sat) (pop 1)" for claim in claims]
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines + queries) + "\n",
                                capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(claims) or set(answers) - {"sat", "unsat"}:
            fail(f"z3 gave no answer to every claim: {result.stdout[-300:]} {result.stderr[-300:]}")
        return [answer == "unsat" for answer in answers]


# Prove or refute that pairs of register inputs have equal functions, in one z3 run
def prove_equal(old, new, pairs, functions, leaf_names):
    claims = [lambda define, old_bit=old_bit, new_bit=new_bit: f"(= {define('o', old_bit)} {define('n', new_bit)})"
              for old_bit, new_bit in pairs]
    return Smt(old, new, functions, leaf_names).holds(claims, {})


# Simulate a module on random words, each leaf (register output, module input, child output) taking
# the same value in both netlists, so that equal values mean equal functions with high likelihood
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    generator = random.Random(repr(key))
    return generator.getrandbits(WIDTH)


def simulate(module, functions):
    def evaluate(bit, key):
        if key is not None:
            if key[0] == "const":
                return MASK if key[1] == "1" else 0
            return leaf_value(key)
        cell, pin = module.driver[bit]
        kind, pins = module.cells[cell]
        if (kind, pin) not in functions:
            fail(f"{module.name}: no Liberty function for {kind}/{pin}")
        inputs = {name: value[pins[name]] for name in pins if name != pin}
        return eval(functions[(kind, pin)][0], {}, inputs) & MASK

    value = {}
    return module.post_order(list(module.driver), value, evaluate)


# Sort the inputs of registers that both netlists have: one of equal structure is unchanged, one
# whose simulated values differ is changed, and z3 decides the rest, which are returned apart
def sort_register_inputs(old, new, registers, shapes, values, cell_types, where):
    old_shape, new_shape = shapes
    old_value, new_value = values
    differing = []
    undecided = []
    for cell in registers:
        kind, pins = new.cells[cell]
        old_kind, old_pins = old.cells[cell]
        if kind != old_kind or set(pins) != set(old_pins):
            fail(f"{where}register {cell} is a {kind} now and was a {old_kind}")
        for pin in new.inputs_of(cell, cell_types):
            if new_shape[pins[pin]] == old_shape[old_pins[pin]]:
                continue
            if new_value[pins[pin]] != old_value[old_pins[pin]]:
                differing.append((cell, pin))
            else:
                undecided.append((cell, pin))
    return differing, undecided


# Add the output bits of other structure to the undecided register inputs, and give the net bits
# of both netlists that z3 must compare for each of them
def undecided_pairs(old, new, old_ports, new_ports, shapes, undecided):
    old_shape, new_shape = shapes
    for port, entry in new_ports.items():
        if entry["direction"] == "input":
            continue
        for index, bit in enumerate(entry["bits"]):
            old_bit = old_ports[port]["bits"][index]
            if new_shape.get(bit) != old_shape.get(old_bit):
                undecided.append((port, index))
    pairs = []
    for cell, pin in undecided:
        if cell in new.cells:
            pairs.append((old.cells[cell][1][pin], new.cells[cell][1][pin]))
        else:
            pairs.append((old_ports[cell]["bits"][pin], new_ports[cell]["bits"][pin]))
    return pairs


def load_netlist(path):
    with open(path) as stream:
        design = json.load(stream)
    cell_types = {}
    modules = {}
    for name, body in design["modules"].items():
        if body.get("attributes", {}).get("blackbox"):
            directions = {port: entry["direction"] for port, entry in body["ports"].items()}
            if name.startswith("RM_IHPSG13"):
                directions["_block"] = True
            cell_types[name] = directions
        else:
            modules[name] = body
    return cell_types, modules


def instance_prefix(module_name):
    # A module of the hierarchical synthesis is named after its instance path, as in
    # bsp_pair$katahdin_bsp.u_peak.u_pair, and the flat database names its cells u_peak/u_pair/CELL
    if "$" not in module_name:
        return ""
    path = module_name.split("$", 1)[1].split(".")[1:]
    return "".join(part + "/" for part in path)


def database_name(prefix, cell):
    return prefix + re.sub(r"([\[\]])", r"\\\1", cell)


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next-state logic a functional change "
                                     "alters and write the database edits that give them their new cones.")
    parser.add_argument("old", help="synthesized netlist of the signed design, as Yosys JSON")
    parser.add_argument("new", help="synthesized netlist of the changed RTL, as Yosys JSON")
    parser.add_argument("instances", help="the signed database's instances, one 'name master' a line")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--tag", required=True, help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="edits to write, for flow/eco_patch.tcl")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--plant-fault", metavar="MODULE",
                        help="turn the first 2-input NAND of MODULE in the new netlist into an AND")
    options = parser.parse_args()

    progress(f"reading {options.old} and {options.new}")
    old_types, old_modules = load_netlist(options.old)
    new_types, new_modules = load_netlist(options.new)
    cell_types = {**old_types, **new_types}

    # Plant a fault where the change has none, which the comparison must find
    if options.plant_fault:
        cells = new_modules[options.plant_fault]["cells"]
        cell = next(name for name, entry in sorted(cells.items()) if entry["type"] == "sg13g2_nand2_1")
        cells[cell]["type"] = "sg13g2_and2_1"
        cells[cell]["connections"]["X"] = cells[cell]["connections"].pop("Y")
        progress(f"plant: {options.plant_fault} cell {cell} is an AND now")
    if set(old_modules) != set(new_modules):
        fail(f"modules differ: {sorted(set(old_modules) ^ set(new_modules))}")

    database = {}
    with open(options.instances) as stream:
        for line in stream:
            name, master = line.split()
            database[name] = master
    progress(f"{len(database)} instances in the signed database")

    # Compare each module's registers and outputs by function
    functions = read_functions(options.liberty)
    shapes = Shapes(cell_types)
    leaf_names = {}
    changed = []
    for name in sorted(new_modules):
        old = Module(name, old_modules[name], cell_types, old_modules)
        new = Module(name, new_modules[name], cell_types, new_modules)
        old_shape = shapes.of_module(old)
        new_shape = shapes.of_module(new)
        old_value = simulate(old, functions)
        new_value = simulate(new, functions)
        old_registers = {cell for cell in old.cells if old.is_register(cell)}
        new_registers = {cell for cell in new.cells if new.is_register(cell)}
        if new_registers - old_registers:
            fail(f"{name}: registers new to the change: {sorted(new_registers - old_registers)}")
        differing, undecided = sort_register_inputs(old, new, sorted(new_registers), (old_shape, new_shape),
                                                    (old_value, new_value), cell_types, f"{name}: ")
        outputs_changed = []
        pairs = undecided_pairs(old, new, old_modules[name]["ports"], new_modules[name]["ports"],
                                (old_shape, new_shape), undecided)
        if undecided:
            proved = prove_equal(old, new, pairs, functions, leaf_names)
            for (cell, pin), equal in zip(undecided, proved):
                if equal:
                    continue
                if cell in new.cells:
                    differing.append((cell, pin))
                else:
                    outputs_changed.append(f"{cell}[{pin}]")
            progress(f"{name}: {len(undecided)} register inputs and outputs of other structure, "
                     f"{proved.count(True)} of them proved unchanged")
        removed = sorted(old_registers - new_registers)
        if differing or removed or outputs_changed:
            changed.append((old, new, old_shape, new_shape, differing, removed, outputs_changed))
            progress(f"{name}: {len(differing)} register inputs changed, {len(removed)} registers removed")
    if len(changed) == 0:
        fail("the two netlists have the same structure")
    for old, new, old_shape, new_shape, differing, removed, outputs_changed in changed:
        if outputs_changed:
            fail(f"{new.name}: module outputs changed, and only register inputs are handled: {outputs_changed}")

    hierarchy = Hierarchy(old_modules, cell_types, database)

    # Build each changed register input from the signed database's nets where their structure is
    # unchanged, and from copies of the new netlist's cells elsewhere
    cells = []
    nets = []
    connections = []
    reconnections = []
    removals = []
    kept = Counter()
    for old, new, old_shape, new_shape, differing, removed, outputs_changed in changed:
        prefix = instance_prefix(new.name)

        # Find a net of the signed database for each shape of the old netlist
        existing = {}
        for bit, number in old_shape.items():
            if number in existing:
                continue
            handle = None
            if bit in old.driver:
                cell, pin = old.driver[bit]
                kind = old.cells[cell][0]
                if not BUFFER.match(kind) and database_name(prefix, cell) in database:
                    handle = ("pin", database_name(prefix, cell), pin)
            elif bit in old.inputs:
                handle = hierarchy.source(old.name, *old.inputs[bit])
            elif bit in old.children:
                cell, pin, index = old.children[bit]
                handle = hierarchy.source(old.child_kind[cell], pin, index)
            if handle is not None:
                existing[number] = handle

        built = {}

        def build(bit):
            number = new_shape[bit]
            if number in built:
                return built[number]
            if number in existing:
                kept[existing[number][0]] += 1
                built[number] = existing[number]
                return built[number]
            if bit in ("0", "1", "x", "z") or bit in new.inputs or bit not in new.driver:
                fail(f"{new.name}: no net of the signed database has the structure of net bit {bit}")
            cell, pin = new.driver[bit]
            kind, pins = new.cells[cell]
            if new.is_register(cell):
                fail(f"{new.name}: register {cell} has no twin in the signed database")
            if BUFFER.match(kind):
                built[number] = build(pins["A"])
                return built[number]
            inputs = {name: build(pins[name]) for name in new.inputs_of(cell, cell_types)}
            instance = f"{prefix}{options.tag}_{len(cells)}"
            net = ("net", f"{prefix}{options.tag}_net_{len(nets)}")
            cells.append((instance, kind))
            nets.append(net[1])
            connections.append((instance, pin, net))
            for name, source in inputs.items():
                connections.append((instance, name, source))
            built[number] = net
            return net

        for cell, pin in differing:
            source = build(new.cells[cell][1][pin])
            target = database_name(prefix, cell)
            if target not in database:
                fail(f"register {target} is not in the signed database")
            reconnections.append((target, pin, source))
        for cell in removed:
            target = database_name(prefix, cell)
            if target not in database:
                fail(f"removed register {target} is not in the signed database")
            removals.append(target)

    # Write the edits as Tcl lists
    def reference(source):
        return "{" + " ".join(tcl_word(part) for part in source) + "}"

    def tcl_word(text):
        return "{" + text + "}"

    lines = ["# Generated by scripts/eco_cones.py; do not edit", ""]
    lines.append("set eco_cells {")
    lines += [f"  {{{tcl_word(name)} {kind}}}" for name, kind in cells]
    lines.append("}")
    lines.append("set eco_nets {")
    lines += [f"  {tcl_word(name)}" for name in nets]
    lines.append("}")
    lines.append("set eco_connections {")
    lines += [f"  {{{tcl_word(instance)} {pin} {reference(source)}}}" for instance, pin, source in connections]
    lines.append("}")
    lines.append("set eco_reconnections {")
    lines += [f"  {{{tcl_word(instance)} {pin} {reference(source)}}}" for instance, pin, source in reconnections]
    lines.append("}")
    lines.append("set eco_removed_registers {")
    lines += [f"  {tcl_word(name)}" for name in removals]
    lines.append("}")
    Path(options.tcl).write_text("\n".join(lines) + "\n")

    # Summarize
    report = [f"changed modules: {', '.join(old.name for old, *rest in changed)}",
              f"register inputs changed: {len(reconnections)}",
              f"registers removed: {len(removals)} {' '.join(removals)}",
              f"cells added: {len(cells)}",
              f"nets taken from the signed database: {sum(kept.values())}"]
    for kind, count in sorted(Counter(kind for name, kind in cells).items()):
        report.append(f"  {kind}: {count}")
    report.append("changed register inputs:")
    report += [f"  {instance}/{pin}" for instance, pin, source in reconnections]
    Path(options.report).write_text("\n".join(report) + "\n")
    for line in report[:5]:
        progress(line)


if __name__ == "__main__":
    main()
