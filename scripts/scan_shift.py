#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

CHAIN_COUNT = 8
CLOCK_OF_CHAIN = ["clk"] * 7 + ["aclk"]
FAULT_CHAIN = 3

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
TESTBENCH = Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"(?:^|(?<=\s))(?://[^\n]*|/\*.*?\*/)", re.DOTALL)


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


# Pin directions of the cell models
def pin_directions(paths):
    directions = {}
    for path in paths:
        text = COMMENT.sub(" ", path.read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", module.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2))
                for name in re.findall(r"\w+", names):
                    pins[name] = declaration.group(1)
            directions[module.group(1)] = pins
    return directions


class Netlist:
    """Flat gate-level netlist"""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.read()

    # Net aliases from assign statements
    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def read(self):
        self.text = COMMENT.sub(" ", Path(self.path).read_text())
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            self.tokens.append(match.group(0))
            self.offsets.append(match.start())
        self.index = 0
        while self.index < len(self.tokens):
            word = self.take()
            if word == "module":
                if self.top is not None:
                    self.fail("a second module; a flat netlist is needed")
                self.top = self.name()
                self.skip_past(";")
            elif word in ("input", "output", "inout", "wire"):
                self.declare(word)
            elif word == "assign":
                self.assign()
            elif word != "endmodule":
                self.instance(word)
        if self.top is None:
            raise CheckError(f"{self.path} holds no module")
        del self.text, self.tokens, self.offsets

    def fail(self, what):
        line = self.text.count("\n", 0, self.offsets[max(self.index - 1, 0)]) + 1
        raise CheckError(f"{self.path} line {line}: {what}")

    def take(self):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path} ends inside a statement")
        word = self.tokens[self.index]
        self.index += 1
        return word

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ""

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail(f"'{found}' where '{word}' belongs")

    def skip_past(self, word):
        while self.take() != word:
            pass

    def name(self):
        word = self.take()
        if word.startswith("\\"):
            return word[1:]
        if not re.match(r"[A-Za-z_]", word):
            self.fail(f"'{word}' where a name belongs")
        return word

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.expect("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def declare(self, kind):
        bits = self.bit_range()
        while True:
            name = self.name()
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if kind != "wire":
                for net in names:
                    self.ports[net] = kind
            if self.take() == ";":
                return

    def assign(self):
        left = self.nets()
        self.expect("=")
        right = self.nets()
        self.expect(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        for first, second in zip(left, right):
            self.join(first, second)

    # Net expression as a list of bits, most significant first
    def nets(self):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.nets()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"'{separator}' inside a concatenation")
        if re.match(r"\d+'", word):
            self.take()
            value = re.match(r"(\d+)'([bBhHdDoO])(.*)", word)
            width = int(value.group(1))
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.group(2).lower()]
            number = int(value.group(3).replace("_", ""), base)
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = self.name()
        if word.startswith("\\"):
            return [name]
        bits = self.bit_range()
        return [name] if bits is None else [f"{name}[{bit}]" for bit in bits]

    def instance(self, cell):
        name = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on instance {name}")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.nets()
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        self.cells[name] = cell
        self.pins[name] = pins

    # Drivers and loads of every net
    def connect(self, directions):
        self.drivers = {}
        self.loads = {}
        for port, kind in self.ports.items():
            net = self.find(port)
            if kind == "input":
                self.drivers.setdefault(net, []).append(("port", port))
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, cell in self.cells.items():
            if cell not in directions:
                raise CheckError(f"no cell model for {cell} (instance {name})")
            for pin, nets in self.pins[name].items():
                if pin not in directions[cell]:
                    raise CheckError(f"{cell} has no pin {pin} (instance {name})")
                for net in nets:
                    net = self.find(net)
                    if directions[cell][pin] == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_storage(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


# Input pin, output pin and inversion of buffers, delay cells and inverters
def pass_through(cell):
    if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", cell):
        return "A", "X", 0
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "A", "Y", 1
    return None


# Source of a net behind buffers, and behind clock gates when asked
def trace_back(netlist, net, gates=False):
    parity = 0
    for _ in range(1000):
        if net is None:
            return ("unconnected", "", parity)
        if net in ("const0", "const1"):
            return ("constant", net[-1], parity)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return ("undriven" if not drivers else "several drivers", net, parity)
        name, pin = drivers[0]
        if name == "port":
            return ("port", pin, parity)
        cell = netlist.cells[name]
        through = pass_through(cell)
        if through:
            parity ^= through[2]
            net = netlist.net(name, through[0])
        elif gates and cell == "sg13g2_slgcp_1":
            net = netlist.net(name, "CLK")
        else:
            return (cell, name, parity)
    return ("loop", net, parity)


# Scan inputs and ports reached through buffers
def loads_ahead(netlist, net, parity):
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                found.append(("port", pin, parity))
                continue
            cell = netlist.cells[name]
            through = pass_through(cell)
            if is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", name, parity))
            elif through and pin == through[0]:
                output = netlist.net(name, through[1])
                if output is not None:
                    stack.append((output, parity ^ through[2]))
    return found


def trace_chain(netlist, chain, owner):
    record = {"flops": [], "parity": 0, "problems": [], "complete": False}
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if scan_in not in netlist.ports or scan_out not in netlist.ports:
        record["problems"].append(f"no port {scan_in} or {scan_out}")
        return record

    # Walk forward from scan_in
    outputs = [(netlist.find(scan_in), 0)]
    while True:
        ahead = []
        for net, parity in outputs:
            ahead += loads_ahead(netlist, net, parity)
        flops = [item for item in ahead if item[0] == "flop"]
        ports = [item for item in ahead if item[0] == "port" and item[1].startswith("scan_out")]
        if len(flops) == 1 and not ports:
            name = flops[0][1]
            parity = flops[0][2]
            if name in owner:
                record["problems"].append(f"{name} is reached twice (chain {owner[name]})")
                break
            owner[name] = chain
            record["flops"].append(name)
            outputs = []
            for pin, inversion in (("Q", 0), ("Q_N", 1)):
                net = netlist.net(name, pin)
                if net is not None:
                    outputs.append((net, parity ^ inversion))
            continue
        if not flops and len(ports) == 1 and ports[0][1] == scan_out:
            record["parity"] = ports[0][2]
            record["complete"] = True
            return record
        last = record["flops"][-1] if record["flops"] else scan_in
        targets = ", ".join(f"{kind} {name}" for kind, name, _ in flops + ports) or "nothing"
        record["problems"].append(f"{last} feeds {targets}")
        break

    # Walk back from scan_out to the break
    tail = []
    net = netlist.find(scan_out)
    while True:
        kind, name, _ = trace_back(netlist, net)
        if is_scan_flop(kind) and name not in owner:
            owner[name] = chain
            tail.insert(0, name)
            net = netlist.net(name, "SCD")
            continue
        record["problems"].append(f"{tail[0] if tail else scan_out} is fed from {kind} {name}")
        break
    record["flops"] += tail
    return record


def check_structure(netlist, chains, owner):
    problems = []

    # Check the clock of every chain
    clocks = {}
    for name, cell in netlist.cells.items():
        if not is_scan_flop(cell):
            continue
        kind, root, parity = trace_back(netlist, netlist.net(name, "CLK"), gates=True)
        if kind != "port":
            clocks[name] = f"{kind} {root}".strip()
        elif parity:
            clocks[name] = f"inverted {root}"
        else:
            clocks[name] = root
    for chain, record in enumerate(chains):
        found = {}
        for name in record["flops"]:
            found[clocks[name]] = found.get(clocks[name], 0) + 1
        record["clocks"] = found
        wrong = {clock: count for clock, count in found.items() if clock != CLOCK_OF_CHAIN[chain]}
        if wrong:
            problems.append(f"chain {chain} holds flops clocked from {wrong}")

    # Find flops off every chain. Spare flops must be off them, with the scan enable tied low, except
    # those that a metal fix took into use: their output drives a load, and they must be chained like
    # every other scan flop.
    spares = []
    used_spares = []
    for name, cell in netlist.cells.items():
        if is_scan_flop(cell) and name.startswith("spare_"):
            output = netlist.net(name, "Q")
            (used_spares if output is not None and netlist.loads.get(output) else spares).append(name)
    if used_spares:
        say(f"{len(used_spares)} spare flops in use by a metal fix: {', '.join(sorted(used_spares))}")
    scan_flops = [name for name, cell in netlist.cells.items() if is_scan_flop(cell) and name not in spares]
    others = [name for name, cell in netlist.cells.items() if is_storage(cell) and not is_scan_flop(cell)]
    chained_spares = [name for name in spares if name in owner]
    enabled_spares = []
    for name in spares:
        kind, root, parity = trace_back(netlist, netlist.net(name, "SCE"))
        low = (kind == "sg13g2_tielo" and parity == 0) or (kind == "sg13g2_tiehi" and parity == 1)
        if not low:
            enabled_spares.append(f"{name}/SCE from {kind} {root}")
    if spares:
        say(f"{len(spares)} spare flops, {len(chained_spares)} in a chain, {len(enabled_spares)} with a scan enable not tied low")
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are in a chain, for example {chained_spares[0]}")
    if enabled_spares:
        problems.append(f"{len(enabled_spares)} spare flops have a scan enable not tied low, for example {enabled_spares[0]}")
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, for example {loose[0]}")
    if others:
        problems.append(f"{len(others)} flops or latches have no scan input, for example {others[0]}")

    # Check scan enables of flops and clock gates
    enables = [name for name, cell in netlist.cells.items() if (is_scan_flop(cell) and name not in spares) or cell == "sg13g2_slgcp_1"]
    wrong = [name for name in enables if trace_back(netlist, netlist.net(name, "SCE")) != ("port", "scan_en", 0)]
    if wrong:
        problems.append(f"{len(wrong)} scan enables do not follow scan_en, for example {wrong[0]}")

    # Check that reset and set pins are tied inactive
    held = 0
    free = []
    for name in scan_flops:
        for pin in ("RESET_B", "SET_B"):
            if pin not in netlist.pins[name]:
                continue
            kind, root, parity = trace_back(netlist, netlist.net(name, pin))
            high = (kind == "sg13g2_tiehi" and parity == 0) or (kind == "sg13g2_tielo" and parity == 1)
            high = high or (kind == "constant" and int(root) ^ parity == 1)
            if high:
                held += 1
            else:
                free.append(f"{name}/{pin} from {kind} {root}")
    say(f"{len(scan_flops)} scan flops, {len(enables)} scan enables on scan_en, "
        f"{held} reset pins tied inactive, {len(free)} not")
    if free:
        problems.append(f"{len(free)} reset pins are not tied inactive, for example {free[0]}")
    return problems


# Broken copy of the netlist
def plant_fault(netlist, chains, kind, work):
    text = Path(netlist.path).read_text()
    flops = chains[FAULT_CHAIN]["flops"]
    if len(flops) < 3:
        raise CheckError(f"chain {FAULT_CHAIN} is too short to plant a fault")

    # Locate the scan data connection of an instance
    def scan_data(name):
        pattern = (r"\s" + re.escape(netlist.cells[name]) + r"\s+\\?" + re.escape(name)
                   + r"\s+\([^;]*?\.SCD\s*\((\s*\\\S+\s+|[^)]*)\)")
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"cannot find the scan input of {name} in {netlist.path}")
        return match.span(1)

    # Tie one scan input low
    if kind == "tie":
        position = len(flops) // 2
        start, end = scan_data(flops[position])
        text = text[:start] + "planted_low" + text[end:]
        header = text.index(";", text.index("module")) + 1
        text = text[:header] + "\n wire planted_low;\n" + text[header:]
        closing = text.rindex("endmodule")
        text = text[:closing] + " sg13g2_tielo planted_tie (.L_LO(planted_low));\n" + text[closing:]
        say(f"planted fault: scan input of {flops[position]}, flop {position + 1} of chain {FAULT_CHAIN}, tied low")

    # Exchange two scan inputs
    else:
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        spans = sorted([scan_data(first), scan_data(second)])
        first_net = text[spans[0][0]:spans[0][1]]
        second_net = text[spans[1][0]:spans[1][1]]
        text = text[:spans[0][0]] + second_net + text[spans[0][1]:spans[1][0]] + first_net + text[spans[1][1]:]
        say(f"planted fault: scan inputs of {first} and {second} in chain {FAULT_CHAIN} exchanged")

    planted = work / "planted.v"
    planted.write_text(text)
    return planted


# Delay every flop output by 0.1 ns in a copy of the cell models.
# The models have no delays, so a flop late in a deep clock tree would see its
# neighbour's new Q within the same time step and lose a bit.
def delayed_cells(work):
    source = CELL_MODELS / "sg13g2_stdcell.v"
    patched = 0

    def delay(module):
        nonlocal patched
        body, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(0.1) (\1,", module.group(0))
        patched += count > 0
        return body

    text = re.sub(r"\bmodule\s+sg13g2_s?df\w*.*?\bendmodule\b", delay, source.read_text(), flags=re.DOTALL)
    if patched == 0:
        raise CheckError(f"found no flop output to delay in {source}")
    target = work / "sg13g2_stdcell_delayed.v"
    target.write_text(f"// Generated by scan_shift.py from {source}, with 0.1 ns on every flop output\n" + text)
    say(f"cell models: Q delayed in {patched} flop models")
    return target


# Random bits, then a walking one, each as long as the chain
def make_streams(lengths):
    cycles = max(3 * max(lengths) + 2, 64)
    streams = []
    for chain, length in enumerate(lengths):
        length = max(length, 1)
        draw = random.Random(1000 + chain)
        bits = [draw.getrandbits(1) for _ in range(length)]
        bits += [1] + [0] * length
        bits += [draw.getrandbits(1) for _ in range(cycles - len(bits))]
        streams.append(bits)
    return cycles, streams


def simulate(netlist_path, srams, work, cycles, streams, timeout):
    stimulus = work / "stimulus.hex"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            value = sum(streams[chain][cycle] << chain for chain in range(CHAIN_COUNT))
            handle.write(f"{value:02x}\n")

    # Compile
    sources = [TESTBENCH, netlist_path, delayed_cells(work), CELL_MODELS / "sg13g2_udp.v"]
    sources += [SRAM_MODELS / f"{sram}.v" for sram in srams]
    sources += [SRAM_MODELS / core for core in SRAM_CORES]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing {source}")
    program = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(program)]
    command += [str(source) for source in sources]
    say(f"compiling with iverilog ({len(srams)} SRAM models)")
    started = time.time()
    with open(work / "compile.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"iverilog ran past {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'compile.log'}")
    say(f"compiled in {time.time() - started:.0f} s")

    # Shift with the resets inactive and asserted, side by side
    runs = {}
    for label, level in (("inactive", 1), ("asserted", 0)):
        response = work / f"response_{label}.txt"
        log = open(work / f"simulate_{label}.log", "w")
        command = ["vvp", "-n", str(program), f"+stimulus={stimulus}", f"+response={response}",
                   f"+cycles={cycles}", f"+reset_level={level}"]
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        runs[label] = (process, log, response)
    say(f"shifting {cycles} cycles at 40 ns, resets inactive and asserted")
    started = time.time()
    responses = {}
    for label, (process, log, response) in runs.items():
        try:
            code = process.wait(timeout=max(1, timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            for other, _, _ in runs.values():
                other.kill()
            raise CheckError(f"simulation ran past {timeout} s")
        log.close()
        text = Path(log.name).read_text()
        if code != 0 or f"done after {cycles} cycles" not in text or re.search(r"(?i)\b(error|fatal)\b", text):
            raise CheckError(f"simulation with resets {label} failed (exit {code}), see {log.name}")
        lines = response.read_text().split()
        if len(lines) != cycles or any(len(line) != CHAIN_COUNT for line in lines):
            raise CheckError(f"{response} holds {len(lines)} lines, not {cycles}")
        responses[label] = lines
        say(f"resets {label}: done in {time.time() - started:.0f} s")
    return responses


# Every bit out against the bit that went in a chain length earlier
def compare(chain, length, parity, streams, lines):
    mismatches = []
    column = CHAIN_COUNT - 1 - chain
    for cycle in range(length, len(lines)):
        expected = str(streams[chain][cycle - length] ^ parity)
        found = lines[cycle][column]
        if found != expected:
            mismatches.append((cycle, expected, found))
    return len(lines) - length, mismatches


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a gate-level netlist")
    parser.add_argument("netlist", help="flat gate-level netlist of katahdin_bsp")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the simulator's files")
    parser.add_argument("--plant-fault", nargs="?", const="tie", choices=["tie", "swap"],
                        help=f"break chain {FAULT_CHAIN} in a copy of the netlist first (tie: one scan "
                        "input tied low, swap: two scan inputs exchanged)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for compiling and for shifting")
    arguments = parser.parse_args()
    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")

    # Read the cell models and the netlist
    if not Path(arguments.netlist).is_file():
        raise CheckError(f"no netlist at {arguments.netlist}")
    models = [CELL_MODELS / "sg13g2_stdcell.v"] + sorted(SRAM_MODELS.glob("RM_IHPSG13_*_c*.v"))
    directions = pin_directions(models)
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    netlist.connect(directions)
    say(f"{netlist.top}: {len(netlist.cells)} instances, {len(netlist.ports)} port bits")

    # Trace every chain, in the broken copy when asked
    owner = {}
    chains = [trace_chain(netlist, chain, owner) for chain in range(CHAIN_COUNT)]
    if arguments.plant_fault:
        netlist = Netlist(plant_fault(netlist, chains, arguments.plant_fault, work))
        netlist.connect(directions)
        owner = {}
        chains = [trace_chain(netlist, chain, owner) for chain in range(CHAIN_COUNT)]
    for chain, record in enumerate(chains):
        state = "complete" if record["complete"] else "broken"
        say(f"chain {chain}: {len(record['flops'])} flops traced, {state}")
    problems = check_structure(netlist, chains, owner)
    for chain, record in enumerate(chains):
        problems += [f"chain {chain}: {problem}" for problem in record["problems"]]
        if not record["flops"]:
            problems.append(f"chain {chain} holds no flops")

    # Shift through every chain
    lengths = [len(record["flops"]) for record in chains]
    cycles, streams = make_streams(lengths)
    srams = sorted({cell for cell in netlist.cells.values() if cell.startswith("RM_IHPSG13")})
    responses = simulate(netlist.path, srams, work, cycles, streams, arguments.timeout)

    # Report by chain
    print(f"{'chain':>5} {'clock':>12} {'length':>6} {'inverted':>8} {'checked':>8} "
          f"{'mismatches (resets inactive, asserted)':>40}")
    for chain, record in enumerate(chains):
        length = lengths[chain]
        clock = ",".join(record["clocks"]) or "-"
        counts = []
        checked = 0
        for label in ("inactive", "asserted"):
            if not length:
                counts.append("-")
                continue
            checked, mismatches = compare(chain, length, record["parity"], streams, responses[label])
            counts.append(len(mismatches))
            if mismatches:
                cycle, expected, found = mismatches[0]
                problems.append(f"chain {chain}: {len(mismatches)} of {checked} bits wrong with resets "
                                f"{label}, first at cycle {cycle} ({found} for {expected})")
        inverted = "yes" if record["parity"] else "no"
        print(f"{chain:>5} {clock:>12} {length:>6} {inverted:>8} {checked:>8} {counts[0]:>20} {counts[1]:>19}")

    for problem in problems:
        say(f"FAIL: {problem}")
    say(f"run time {time.time() - started:.0f} s")
    if problems:
        print("SCAN SHIFT FAIL", flush=True)
        return 1
    print("SCAN SHIFT PASS", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL: {error}")
        print("SCAN SHIFT FAIL", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAIL", flush=True)
        sys.exit(1)
