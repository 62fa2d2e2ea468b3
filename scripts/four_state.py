#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tb" / "four_state_tb.sv"
TOP = "katahdin_bsp"
PLANT_OUTPUT = "pk_valid"
FLOATING_NET = "four_state_floating_d"

# Delay every flop and SRAM output by 0.1 ns. The kit's models have no delay from clock
# to output, so a flop behind more clock buffers would otherwise see its neighbour's new
# value in the same edge and lose a bit.
OUTPUT_DELAY_NS = 0.1

COMPILE_TIMEOUT_S = 300
RUN_TIMEOUT_S = 300

# The kit's flop models carry edge paths that Icarus cannot time, which only matters to
# a timed run
KNOWN_WARNING = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")

# Icarus 12 does not connect the delayed copies of clock and data that the
# kit's timing checks declare, and the models read only those copies
UNDRIVEN_WARNING = re.compile(r"delayed signal .* will not be driven")

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]+);", re.M)


def step(text):
    print(f"four_state: {text}", flush=True)


def fail(text):
    print(f"FOUR-STATE FAIL: {text}", flush=True)
    sys.exit(1)


def module_text(text, name):
    """Return the body of one module, or None."""
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    return match.group(0) if match else None


def ports_of(body):
    """Return [(direction, range, name)] in declaration order."""
    ports = []
    for direction, width, names in DECLARATION.findall(body):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


class Kit:
    def __init__(self, pdk_root):
        libraries = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
        self.cell_dir = libraries / "sg13g2_stdcell" / "verilog"
        self.sram_dir = libraries / "sg13g2_sram" / "verilog"
        self.cell_file = self.cell_dir / "sg13g2_stdcell.v"
        self.udp_file = self.cell_dir / "sg13g2_udp.v"
        for path in (self.cell_file, self.udp_file, self.sram_dir):
            if not path.exists():
                fail(f"kit model missing: {path}")
        self.cell_text = self.cell_file.read_text()

    def model(self, cell):
        """Return (body, files, sequential) for one cell type."""
        if cell.startswith("RM_IHPSG13_"):
            macro_file = self.sram_dir / f"{cell}.v"
            if not macro_file.exists():
                fail(f"no kit model for {cell}")
            body = module_text(macro_file.read_text(), cell)
            files = [macro_file] + [self.core_file(name) for name in sorted(set(re.findall(r"\b(SRAM_\w+)\s*#", body)))]
            return body, files, True
        body = module_text(self.cell_text, cell)
        if body is None:
            fail(f"no kit model for {cell}")
        return body, [], re.search(r"\bihp_dff", body) is not None

    def core_file(self, name):
        for path in sorted(self.sram_dir.glob("*.v")):
            if re.search(r"^\s*module\s+" + name + r"\b", path.read_text(), re.M):
                return path
        fail(f"no kit file defines {name}")


def wrapper(cell, body):
    """Return a module that delays every output of a kit cell."""
    ports = ports_of(body)
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = [f"module four_state_{cell} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width} {name};" if width else f"  {direction} {name};")
    for width, name in outputs:
        lines.append(f"  wire {width} {name}_undelayed;" if width else f"  wire {name}_undelayed;")
    connections = [f".{name}({name}_undelayed)" if direction == "output" else f".{name}({name})"
                   for direction, _, name in ports]
    lines.append(f"  {cell} kit_cell ({', '.join(connections)});")
    for _, name in outputs:
        lines.append(f"  assign #{OUTPUT_DELAY_NS} {name} = {name}_undelayed;")
    lines.append("endmodule")
    return "\n".join(lines)


def plant_fault(text, instances, kit, sequential):
    """Float the D input of the flop behind PLANT_OUTPUT and return the new text."""
    directions = {}
    outputs = {}
    for cell, name, pins, _ in instances:
        if cell not in directions:
            directions[cell] = {port: direction for direction, _, port in ports_of(kit.model(cell)[0])}
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output":
                outputs[net] = (cell, name, pins)
    aliases = dict(ASSIGN.findall(text))

    # Walk back through buffers and inverters to the register
    net = PLANT_OUTPUT
    chain = []
    for _ in range(20):
        net = aliases.get(net, net)
        if net not in outputs:
            fail(f"plant: nothing drives {net}")
        cell, name, pins = outputs[net]
        chain.append(name.strip())
        if cell in sequential:
            break
        if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
            fail(f"plant: {net} comes from a {cell}, not a register")
        net = pins["A"]
    else:
        fail(f"plant: no register found behind {PLANT_OUTPUT}")
    if "D" not in pins:
        fail(f"plant: the register {name.strip()} has no D pin")

    # Rewrite that one instance
    start, end = next(span for _, instance_name, _, span in instances if instance_name == name)
    statement = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({FLOATING_NET})", text[start:end], count=1)
    text = text[:start] + statement + text[end:]
    header = re.search(r"^\s*module\s+" + TOP + r"\b[^;]*;", text, re.M | re.S)
    text = text[:header.end()] + f"\n wire {FLOATING_NET};" + text[header.end():]
    step(f"plant: {PLANT_OUTPUT} comes from {' <- '.join(chain)}; its D now reads the undriven net {FLOATING_NET}")
    return text


def run_logged(command, log_path, timeout, echo):
    """Run a command, echo the lines that pass a filter, and return (code, lines)."""
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo(line):
                print(line.rstrip("\n"), flush=True)
        code = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        fail(f"{command[0]} ran past {timeout} s (log {log_path})")
    return code, lines


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gate-level netlist")
    parser.add_argument("netlist", help="gate-level netlist of katahdin_bsp")
    parser.add_argument("--work", default="build/four_state", help="folder for the simulation files")
    parser.add_argument("--bench", type=Path, default=BENCH, help="testbench, another for an ECO's patched copy")
    parser.add_argument("--plant-fault", action="store_true",
                        help=f"float the D input of the register behind {PLANT_OUTPUT} in a copy of the netlist")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"netlist not found: {netlist}")
    if not arguments.bench.is_file():
        fail(f"testbench not found: {arguments.bench}")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Kit(os.environ["PDK_ROOT"])
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    step(f"netlist {netlist}, work folder {work}")

    # Read the netlist
    text = netlist.read_text()
    if module_text(text, TOP) is None:
        fail(f"module {TOP} not found in {netlist}")
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{netlist} holds more than the one module {TOP}")
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {pin: " ".join(net.split()) for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.span()))
    if not instances:
        fail(f"no cell instances found in {netlist}")
    counts = {}
    for cell, _, _, _ in instances:
        counts[cell] = counts.get(cell, 0) + 1
    step(f"{len(instances)} instances of {len(counts)} cell types")

    # Find the models and wrap the sequential cells
    model_files = [kit.cell_file, kit.udp_file]
    sequential = {}
    for cell in sorted(counts):
        cell_body, files, is_sequential = kit.model(cell)
        model_files += [path for path in files if path not in model_files]
        if is_sequential:
            sequential[cell] = cell_body
    flops = sum(counts[cell] for cell in sequential if not cell.startswith("RM_"))
    macros = sum(counts[cell] for cell in sequential if cell.startswith("RM_"))
    if flops == 0 or macros == 0:
        fail(f"{flops} flops and {macros} SRAM macros found in {netlist}")
    step(f"{flops} flops and {macros} SRAM macros get a {OUTPUT_DELAY_NS} ns output delay")
    wrappers = work / "four_state_cells.v"
    wrappers.write_text(
        "// Delayed flop and SRAM outputs, written by scripts/four_state.py\n\n`timescale 1ns / 10ps\n\n"
        + "\n\n".join(wrapper(cell, sequential[cell]) for cell in sorted(sequential)) + "\n")

    # Plant the fault
    if arguments.plant_fault:
        text = plant_fault(text, instances, kit, sequential)
        instances = []
        for match in INSTANCE.finditer(text):
            if match.group(1) != "module":
                instances.append((match.group(1), match.group(2), None, match.span()))

    # Point the sequential instances at their wrappers
    pieces = []
    position = 0
    for cell, _, _, (start, _) in instances:
        if cell in sequential:
            pieces.append(text[position:start])
            statement_start = text.index(cell, start)
            pieces.append(text[start:statement_start] + "four_state_" + cell)
            position = statement_start + len(cell)
    pieces.append(text[position:])
    simulated = work / ("katahdin_bsp_fault.v" if arguments.plant_fault else "katahdin_bsp.v")
    simulated.write_text("".join(pieces))

    # Compile the simulation
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    step(f"compiling with {version[0] if version else 'iverilog'}")
    image = work / "four_state.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(image),
               str(arguments.bench), str(wrappers), str(simulated)] + [str(path) for path in model_files]
    compile_started = time.monotonic()
    code, lines = run_logged(command, work / "compile.log", COMPILE_TIMEOUT_S,
                             lambda line: not KNOWN_WARNING.search(line) and not UNDRIVEN_WARNING.search(line))
    known = sum(1 for line in lines if KNOWN_WARNING.search(line))
    if code != 0 or not image.exists():
        fail(f"iverilog exited with {code} (log {work / 'compile.log'})")
    undriven = sum(1 for line in lines if UNDRIVEN_WARNING.search(line))
    if undriven:
        fail(f"this iverilog leaves {undriven} delayed timing-check signals of the kit undriven, so no flop loads")
    step(f"compiled in {time.monotonic() - compile_started:.0f} s ({known} kit path-delay notes ignored)")

    # Run the simulation
    step("simulating with vvp")
    run_started = time.monotonic()
    code, lines = run_logged(["vvp", "-n", str(image)], work / "simulation.log", RUN_TIMEOUT_S, lambda line: True)
    step(f"simulated in {time.monotonic() - run_started:.0f} s, {time.monotonic() - started:.0f} s in all")
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if code != 0:
        fail(f"vvp exited with {code} (log {work / 'simulation.log'})")
    if len(verdicts) != 1:
        fail(f"the testbench gave {len(verdicts)} verdicts (log {work / 'simulation.log'})")
    if not verdicts[0].startswith("BENCH PASS"):
        fail(verdicts[0][len("BENCH FAIL"):].strip(" :"))
    print(f"FOUR-STATE PASS: every control output known after each reset ({netlist})", flush=True)


if __name__ == "__main__":
    main()
