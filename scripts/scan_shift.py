#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import liberty_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_TOP = "manatee_ddc_scan_tb"
BENCH = "tb/scan/manatee_ddc_scan_tb.sv"
CELL_MODELS = ["tb/fourstate/ICGx1_ASAP7_75t_L.sv"]
PASS_LINE = "SCAN SHIFT PASS"
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class CheckError(Exception):
    pass


def simulator_command(given):
    """The four-state simulator, as the tools' make include names it."""
    if given:
        return shlex.split(given)
    if os.environ.get("SIM"):
        return shlex.split(os.environ["SIM"])
    include = os.path.join(ROOT, "tools", "tools.mk")
    if os.path.isfile(include):
        with open(include) as settings:
            for line in settings:
                match = re.match(r"\s*SIM\s*[:?]?=\s*(.+)", line)
                if match:
                    return shlex.split(match.group(1))
    raise CheckError("no simulator command (SIM, --simulator or tools/tools.mk)")


def modules_in(path):
    with open(path) as source:
        return set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))


def pin_directions(group):
    directions = {}
    for kind in ("pin", "bus"):
        for pin in group.find(kind):
            directions[pin.arguments[0]] = pin.attributes.get("direction")
            for inner in pin.find("pin"):
                directions[inner.arguments[0]] = inner.attributes.get("direction")
    return directions


# NETLIST
class Design:
    def __init__(self, top, groups):
        self.top = top
        self.groups = groups
        self.cells = {}
        self.driver = {}
        self.multiple = set()
        for name, group in groups.items():
            if THRESHOLD.search(name):
                self.cells[name] = liberty_models.Cell(group)
        directions = {name: pin_directions(group) for name, group in groups.items()}
        for bit in top.port_bits("input"):
            self.driver[bit] = ("port", bit)
        # An assign lines its bits up from the right, as Verilog does
        for left, right in top.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.add_driver(target, ("assign", source))
        for instance in top.instances:
            cell_pins = directions.get(instance.cell)
            if cell_pins is None:
                continue
            for pin, bits in instance.pins.items():
                if cell_pins.get(pin) in ("output", "inout"):
                    for bit in bits:
                        self.add_driver(bit, (instance, pin))

    def add_driver(self, bit, driver):
        if bit[0] == gate_netlist.CONSTANT:
            return
        if bit in self.driver:
            self.multiple.add(bit)
        self.driver[bit] = driver

    def trace(self, index):
        """Scan flops from scan_in[index] to scan_out[index], and the inversions on the way."""
        bit = ("scan_out", index)
        flops = []
        inversions = 0
        seen = set()
        while True:
            name = gate_netlist.bit_name(bit)
            if bit[0] == gate_netlist.CONSTANT:
                return flops[::-1], inversions, f"tied to {name}"
            if bit in self.multiple:
                return flops[::-1], inversions, f"net {name} has several drivers"
            driver = self.driver.get(bit)
            if driver is None:
                return flops[::-1], inversions, f"net {name} has no driver"
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                if bit == ("scan_in", index):
                    return flops[::-1], inversions, None
                return flops[::-1], inversions, f"reaches input {name}"
            instance, pin = driver
            if id(instance) in seen:
                return flops[::-1], inversions, f"loops at {instance.name}"
            seen.add(id(instance))
            cell = self.cells.get(instance.cell)
            if cell is None:
                return flops[::-1], inversions, f"net {name} is driven by {instance.cell} {instance.name}"
            scan = cell.scan_output()
            step = cell.pass_through()
            if scan and scan[0] == pin:
                flops.append(instance)
                inversions += scan[1]
                next_pin = "SI"
            elif step and step[1] == pin:
                inversions += step[2]
                next_pin = step[0]
            else:
                return flops[::-1], inversions, f"net {name} is driven by {instance.cell} {instance.name}"
            bits = instance.pins.get(next_pin) or []
            if len(bits) != 1:
                return flops[::-1], inversions, f"{next_pin} of {instance.name} is not connected"
            bit = bits[0]


def write_models(design, given_modules, path):
    written = 0
    with open(path, "w") as models:
        models.write("`timescale 1ns/1ps\n\n")
        for name in sorted({instance.cell for instance in design.top.instances}):
            if name in given_modules or not THRESHOLD.search(name):
                continue
            if name in design.cells:
                models.write(liberty_models.verilog_model(design.cells[name]))
            else:
                # Taps, fillers and decaps have no Liberty and no signal pins
                models.write(f"module {name} ();\nendmodule\n")
            models.write("\n")
            written += 1
    return written


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="manatee_ddc")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--kit-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="names the macros")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--simulator", help="simulator command (default: SIM of tools/tools.mk)")
    parser.add_argument("--trace-only", action="store_true", help="count the chains and simulate nothing")
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except (CheckError, gate_netlist.NetlistError, liberty_models.LibertyError, OSError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        print("scan shift FAIL: the check could not run")
        return 2


def run(arguments):
    if not os.path.isfile(arguments.netlist):
        raise CheckError(f"no netlist {arguments.netlist}")
    modules = gate_netlist.read(arguments.netlist)
    top = gate_netlist.top_module(modules, arguments.top)
    if len(modules) > 1:
        raise CheckError(f"{arguments.netlist} holds {len(modules)} modules; the check reads a flat netlist")
    with open(arguments.design) as source:
        macros = json.load(source).get("macros") or []
    macro_models = [os.path.join("models", f"{macro}.sv") for macro in macros]
    for path in CELL_MODELS + macro_models + [BENCH]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CheckError(f"missing {path}")
    print(f"netlist {arguments.netlist}, top {top.name}, {len(top.instances)} instances")

    used = {instance.cell for instance in top.instances}
    thresholds = sorted({THRESHOLD.search(name).group(1) for name in used if THRESHOLD.search(name)})
    libraries = liberty_models.kit_liberty(arguments.kit_dir, thresholds)
    groups = liberty_models.read_cells(libraries, used)
    unknown = sorted(name for name in used - set(groups) if not THRESHOLD.search(name) and name not in macros)
    if unknown:
        raise CheckError(f"cells with neither Liberty nor a model: {', '.join(unknown)}")
    design = Design(top, groups)
    print(f"liberty {len(libraries)} files ({', '.join(thresholds)}), {len(groups)} of {len(used)} cell types")

    # CHAINS
    for port in ("scan_in", "scan_out"):
        width = len(top.bits(port))
        if width != arguments.chains:
            raise CheckError(f"{port} has {width} bits, {arguments.chains} chains expected")
    lengths = []
    inverted = []
    problems = []
    on_chain = set()
    print(f"{'chain':>5} {'length':>7} {'inversions':>10}  first and last flop")
    for index in range(arguments.chains):
        flops, inversions, problem = design.trace(index)
        lengths.append(len(flops))
        inverted.append(inversions % 2)
        on_chain.update(id(flop) for flop in flops)
        ends = f"{flops[0].name} .. {flops[-1].name}" if flops else "-"
        print(f"{index:>5} {len(flops):>7} {inversions:>10}  {ends}")
        if problem:
            problems.append(f"chain {index} broken {len(flops)} flops before scan_out: {problem}")
        elif not flops:
            problems.append(f"chain {index} holds no flop")

    scan_flops = [instance for instance in top.instances
                  if instance.cell in design.cells and design.cells[instance.cell].scan_output()]
    other_flops = collections.Counter(instance.cell for instance in top.instances
                                      if instance.cell in design.cells and design.cells[instance.cell].storage
                                      and not design.cells[instance.cell].scan_output()
                                      and not design.cells[instance.cell].gating)
    left_off = [instance.name for instance in scan_flops if id(instance) not in on_chain]
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, "
          f"other storage cells {sum(other_flops.values())} "
          f"({', '.join(f'{name} {count}' for name, count in sorted(other_flops.items())) or 'none'})")
    if left_off:
        problems.append(f"{len(left_off)} scan flops on no chain, such as {', '.join(left_off[:3])}")
    for problem in problems:
        print(problem)

    if arguments.trace_only:
        verdict = not problems
        print(f"scan chains {'pass' if verdict else 'FAIL'} (traced, not simulated)")
        return 0 if verdict else 1

    # SIMULATION
    os.makedirs(arguments.out, exist_ok=True)
    given = set()
    for path in CELL_MODELS:
        given |= modules_in(os.path.join(ROOT, path))
    models_path = os.path.join(arguments.out, "cells.v")
    written = write_models(design, given, models_path)
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as chains:
        chains.write(f"localparam int CHAINS = {arguments.chains};\n")
        chains.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        chains.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        listing.write(os.path.abspath(models_path) + "\n")
        for path in CELL_MODELS + macro_models + [BENCH]:
            listing.write(os.path.join(ROOT, path) + "\n")
        listing.write(os.path.abspath(arguments.netlist) + "\n")
    print(f"models: {written} cells from Liberty, {len(given)} given, {len(macro_models)} macros")

    command = simulator_command(arguments.simulator) + ["-f", file_list, "--top", BENCH_TOP]
    log_path = os.path.join(arguments.out, "sim.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=3 * 3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"the simulator did not run: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    report = [line for line in lines if line.startswith(("chain ", "shifted ", "SCAN SHIFT"))]
    print("\n".join(report))
    if not any(line.startswith("shifted ") for line in lines):
        print("\n".join(lines[-20:]))
        print(f"the bench did not finish (exit {result.returncode})")
    simulated = result.returncode == 0 and PASS_LINE in lines
    verdict = simulated and not problems
    print(f"scan shift {'pass' if verdict else 'FAIL'}, log {log_path}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
