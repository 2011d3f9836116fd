#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

# Scan outputs are tied low in the RTL and carry the chains in the netlist,
# so both sides lose them and scan_en is held low.
SCAN_OUTPUTS = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCKS = ("sample_clk", "hclk")
# Both resets held low; 16 sample clocks cover the synchronizer and the
# registered reset fan-out, so every register of either design is set
RESETS = {"sample_rst_n": 0, "hresetn": 0}
RESET_CYCLES = 16
# Findings of the reference whose x the netlist may fill with any value
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def without_port(text, port):
    header = re.search(r"module\s+\w+\s*\(([^;]*)\)\s*;", text)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;")
    if not declaration.search(text):
        sys.exit(f"no output {port} in the netlist")
    return declaration.sub(lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a gate netlist equal to the RTL.")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--hints", help="the synthesis stages folder")
    parser.add_argument("--wall", type=int, default=3600, help="seconds before giving up")
    arguments = parser.parse_args()

    top = os.environ["TOP"]
    rtl_files = os.environ["RTL_FILES"].split()
    libraries = os.environ["STD_LIBS"].split() + os.environ["MACRO_LIBS"].split()
    threads = os.environ.get("THREADS", "8")

    # The checker refuses paths through links and inputs beside its job
    out_dir = os.path.realpath(arguments.out_dir)
    shutil.rmtree(out_dir, ignore_errors=True)
    inputs = os.path.join(out_dir, "in")
    os.makedirs(inputs)

    # NETLIST
    # Netlist and hints are copied at once, so that a synthesis that starts
    # meanwhile cannot mix two builds.
    with open(arguments.netlist) as source:
        netlist = without_port(source.read(), SCAN_OUTPUTS)
    if arguments.hints:
        shutil.copytree(arguments.hints, os.path.join(inputs, "hints"))
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    # REFERENCE
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", top, "-o", reference, "--findings", os.path.join(inputs, "findings.txt"),
               "--remove-port", SCAN_OUTPUTS, "--threads", threads]
    for library in libraries:
        command += ["--lib", library]
    subprocess.run(command + rtl_files, check=True)

    # An x of the RTL, such as a read past the end of a table, is a free choice
    # for synthesis, so it may take any value in the netlist too.
    with open(os.path.join(inputs, "findings.txt")) as findings:
        open_values = [line.strip() for line in findings if line.split(" ", 1)[0] in OPEN_VALUES]
    for finding in open_values:
        print(f"reference finding: {finding}")
    golden_x = "dont_care" if open_values else "free"

    # JOB
    # control_rule is off because two clocks are compared; glitches and
    # crossings are left to the crossing check of sign-off.
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(os.path.realpath(library) for library in libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        "reset: {" + ", ".join(f"{port}: {level}" for port, level in RESETS.items()) + "}",
        f"reset_cycles: {RESET_CYCLES}",
        "control_rule: off",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if arguments.hints:
        job.append("hints: ['in/hints']")
    with open(os.path.join(out_dir, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out_dir, capture_output=True, text=True)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    print(verdicts[-1].split("[eqcheck] ", 1)[-1] if verdicts else result.stdout + result.stderr)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
