#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_TOP = "manatee_ddc_fourstate_tb"
BENCH_FILES = ["tb/fourstate/ICGx1_ASAP7_75t_L.sv", "tb/fourstate/manatee_ddc_fourstate_tb.sv"]
PASS_LINE = "FOURSTATE PASS"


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
    sys.exit("fourstate_check: no simulator command (SIM, --simulator or tools/tools.mk)")


def source_files(design_path, rtl_dir):
    with open(design_path) as source:
        design = json.load(source)
    if design.get("top") != "manatee_ddc":
        sys.exit(f"fourstate_check: the bench drives manatee_ddc, {design_path} names {design.get('top')}")
    files = []
    for path in design["files"]:
        if rtl_dir:
            path = os.path.join(rtl_dir, os.path.basename(path))
        files.append(path)
    for macro in design.get("macros") or []:
        files.append(os.path.join("models", f"{macro}.sv"))
    files += BENCH_FILES
    missing = [path for path in files if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        sys.exit("fourstate_check: missing " + ", ".join(missing))
    return files, design.get("inc") or []


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL from unknown: no control output "
                                                 "may be unknown once both resets have acted.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl-dir", help="take each design file by its name from this copy instead")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "fourstate"))
    parser.add_argument("--simulator", help="simulator command (default: SIM of tools/tools.mk)")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        sys.exit(f"fourstate_check: no {arguments.design}")
    files, include_dirs = source_files(arguments.design, arguments.rtl_dir)
    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as listing:
        for directory in include_dirs:
            listing.write(f"+incdir+{os.path.join(ROOT, directory)}\n")
        for path in files:
            listing.write(os.path.join(ROOT, path) + "\n")
    rtl_count = sum(1 for path in files if path.endswith(".sv") and not path.startswith(("tb/", "models/")))
    print(f"sources: {arguments.design}, {rtl_count} RTL files from {arguments.rtl_dir or 'its own folders'}, "
          f"{len(files) - rtl_count - len(BENCH_FILES)} macro models, bench {BENCH_TOP}")

    command = simulator_command(arguments.simulator) + ["-f", file_list, "--top", BENCH_TOP]
    log_path = os.path.join(arguments.out, "sim.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"fourstate_check: the simulator did not run: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("resets released", "checked ", "unknown ", "UNKNOWN ", "FOURSTATE")):
            print(line)
    passed = result.returncode == 0 and PASS_LINE in lines
    if not any(line.startswith("checked ") for line in lines):
        print("\n".join(lines[-20:]))
        print(f"the bench did not finish (exit {result.returncode}), log {log_path}")
    print(f"four-state check {'pass' if passed else 'FAIL'}, log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
