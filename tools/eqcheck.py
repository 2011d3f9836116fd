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

    # REFERENCE
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", top, "-o", reference, "--findings", os.path.join(inputs, "findings.txt"),
               "--remove-port", SCAN_OUTPUTS, "--threads", threads]
    for library in libraries:
        command += ["--lib", library]
    subprocess.run(command + rtl_files, check=True)

    # NETLIST
    with open(arguments.netlist) as source:
        netlist = without_port(source.read(), SCAN_OUTPUTS)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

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
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        "control_rule: off",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if arguments.hints:
        job.append(f"hints: {quoted([os.path.realpath(arguments.hints)])}")
    with open(os.path.join(out_dir, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out_dir, capture_output=True, text=True)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    print(verdicts[-1].split("[eqcheck] ", 1)[-1] if verdicts else result.stdout + result.stderr)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
