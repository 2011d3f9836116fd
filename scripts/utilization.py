#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys


class InputError(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    macro = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # A macro names its site too, with a closing semicolon
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and macro is None:
                macro = {"kind": words[0], "name": words[1], "class": "", "size": None}
            elif macro is not None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and words[0] == "SIZE" and macro["size"] is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "END" and len(words) >= 2 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise InputError(f"{path}:{number}: {macro['name']} has no SIZE")
                table = masters if macro["kind"] == "MACRO" else sites
                table[macro["name"]] = macro
                macro = None


def kind_of(master):
    cell_class = master["class"]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class == "CORE WELLTAP":
        return "tap"
    if cell_class == "CORE SPACER":
        return "fill"
    if cell_class.startswith("CORE"):
        return "cell"
    return "other"


# DEF
def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def read_def(path):
    design = {"units": None, "rows": [], "components": [], "declared": None}
    with open(path) as source:
        section = None
        pending = []
        for line in source:
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(pending)
                    pending = []
                    words = text.split()
                    if len(words) < 3 or words[0] != "-":
                        raise InputError(f"{path}: cannot read component {text!r}")
                    design["components"].append((words[1], words[2]))
                continue
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                try:
                    row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "nx": 1, "ny": 1,
                           "sx": 0, "sy": 0}
                    if "DO" in words:
                        at = words.index("DO")
                        row["nx"], row["ny"] = int(words[at + 1]), int(words[at + 3])
                    if "STEP" in words:
                        at = words.index("STEP")
                        row["sx"], row["sy"] = int(words[at + 1]), int(words[at + 2])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot read row {stripped!r}")
                design["rows"].append(row)
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
                design["declared"] = int(stripped.split()[1])
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not design["rows"]:
        raise InputError(f"{path}: no rows, so no core area")
    if design["declared"] != len(design["components"]):
        raise InputError(f"{path}: {design['declared']} components declared, {len(design['components'])} read")
    return design


# Core area as the layout tool takes it: the bounding box of all rows
def core_box(design, sites):
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        site = sites.get(row["site"])
        if site is None:
            raise InputError(f"no LEF site {row['site']}")
        width, height = site["size"]
        span_x = row["sx"] * (row["nx"] - 1) / units + width if row["nx"] > 1 else width
        span_y = row["sy"] * (row["ny"] - 1) / units + height if row["ny"] > 1 else height
        x = row["x"] / units
        y = row["y"] / units
        boxes.append((x, y, x + span_x, y + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description="Core utilization of a placed DEF against a target.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--target", type=float, required=True, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, in points")
    parser.add_argument("--at-most", action="store_true", help="pass at or below the target instead of near it")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_file] + arguments.lef:
            if not os.path.isfile(path):
                raise InputError(f"no file {path}")
        masters = {}
        sites = {}
        for path in arguments.lef:
            read_lef(path, masters, sites)
        design = read_def(arguments.def_file)
        x0, y0, x1, y1 = core_box(design, sites)
        area = collections.Counter()
        count = collections.Counter()
        for name, master_name in design["components"]:
            master = masters.get(master_name)
            if master is None:
                raise InputError(f"component {name}: no LEF macro {master_name}")
            kind = kind_of(master)
            if kind == "other":
                raise InputError(f"component {name}: {master_name} has LEF class {master['class']!r}")
            count[kind] += 1
            area[kind] += master["size"][0] * master["size"][1]
    except InputError as error:
        sys.exit(f"utilization: {error}")

    core = (x1 - x0) * (y1 - y0)
    used = area["cell"] + area["tap"] + area["macro"]
    share = 100.0 * used / core
    print(f"def {arguments.def_file}, {len(design['components'])} components, {len(design['rows'])} rows")
    print(f"lef {len(arguments.lef)} files, {len(masters)} macros")
    print(f"core ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) um, {x1 - x0:.2f} x {y1 - y0:.2f} um, {core:.1f} um2")
    for kind in ("cell", "tap", "macro", "fill"):
        note = " (left out)" if kind == "fill" else ""
        print(f"{kind:<6} {count[kind]:>8} instances {area[kind]:>12.1f} um2{note}")
    print(f"without taps {100.0 * (area['cell'] + area['macro']) / core:.2f}%")
    if arguments.at_most:
        passed = share <= arguments.target
        rule = f"at most {arguments.target:g}%"
    else:
        passed = abs(share - arguments.target) <= arguments.tolerance
        rule = f"target {arguments.target:g}% +- {arguments.tolerance:g}"
    print(f"utilization {share:.2f}% (cells, taps and macros over the core), {rule}: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
