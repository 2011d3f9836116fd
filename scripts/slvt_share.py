#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_SUFFIX = "_SL"
# Taps, fillers and decaps carry no logic and stay out of the share
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(modules, module, counts, multiplier=1):
    for instance in module.instances:
        if instance.cell in modules:
            count_cells(modules, modules[instance.cell], counts, multiplier)
            continue
        match = STANDARD_CELL.search(instance.cell)
        if not match:
            counts["macro " + instance.cell] += multiplier
        elif PHYSICAL_ONLY.match(instance.cell):
            counts["physical"] += multiplier
        else:
            counts["threshold " + match.group(1)] += multiplier
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--limit-pct", type=float, default=32.0, help="highest share allowed")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        sys.exit(f"slvt_share: no netlist {arguments.netlist}")
    try:
        modules = gate_netlist.read(arguments.netlist)
        top = gate_netlist.top_module(modules, arguments.top)
    except gate_netlist.NetlistError as error:
        sys.exit(f"slvt_share: {error}")

    counts = count_cells(modules, top, collections.Counter())
    by_threshold = {key.split()[1]: value for key, value in counts.items() if key.startswith("threshold ")}
    cells = sum(by_threshold.values())
    if cells == 0:
        sys.exit(f"slvt_share: no standard cells in {top.name}")
    slvt = by_threshold.get(SLVT_SUFFIX.lstrip("_"), 0)
    share = 100.0 * slvt / cells

    print(f"netlist {arguments.netlist}, top {top.name}, {len(modules)} module(s)")
    print(f"standard cells {cells}, physical-only cells left out {counts['physical']}")
    print("by threshold: " + ", ".join(f"{name} {by_threshold[name]}" for name in sorted(by_threshold)))
    macros = {key.split()[1]: value for key, value in counts.items() if key.startswith("macro ")}
    print("macros: " + (", ".join(f"{name} {macros[name]}" for name in sorted(macros)) or "none"))
    verdict = "pass" if share <= arguments.limit_pct else "FAIL"
    print(f"SLVT share {share:.2f}% ({slvt} of {cells}), limit {arguments.limit_pct:g}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
