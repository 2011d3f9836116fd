#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
MACROS = ("fakeram", "fakeregfile")
COLUMNS = ("cells", "flops", "async_flops", "slvt", "clock_gates", "macros")


def unit_of(instance):
    name = instance.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "(top level)"


def count(path):
    units = collections.defaultdict(collections.Counter)
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, instance = match.groups()
            tally = units[unit_of(instance)]
            if cell.startswith(MACROS):
                tally["macros"] += 1
                continue
            tally["cells"] += 1
            if cell.startswith(("DFF", "SDF")):
                tally["flops"] += 1
            if cell.startswith("DFFASR"):
                tally["async_flops"] += 1
            if cell.startswith("ICG"):
                tally["clock_gates"] += 1
            if cell.endswith("_SL"):
                tally["slvt"] += 1
    return units


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by top-level instance.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of SLVT cells")
    arguments = parser.parse_args()

    units = count(arguments.netlist)
    if not units:
        sys.exit(f"{arguments.netlist}: no cell instances found")
    total = collections.Counter()
    print(f"{'unit':<24}" + "".join(f"{column:>12}" for column in COLUMNS))
    for unit in sorted(units, key=lambda name: -units[name]["cells"]):
        total.update(units[unit])
        print(f"{unit:<24}" + "".join(f"{units[unit][column]:>12}" for column in COLUMNS))
    print(f"{'total':<24}" + "".join(f"{total[column]:>12}" for column in COLUMNS))
    share = 100.0 * total["slvt"] / max(total["cells"], 1)
    print(f"slvt share {share:.1f}% of {total['cells']} cells")
    if arguments.max_slvt_pct is not None and share > arguments.max_slvt_pct:
        sys.exit(f"SLVT share {share:.1f}% exceeds {arguments.max_slvt_pct}%")


if __name__ == "__main__":
    main()
