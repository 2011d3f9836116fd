#!/usr/bin/env python3
import argparse
import os
import sys


class InputError(Exception):
    pass


# LEF CLASSES
def read_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    classes[name] = ""
                elif name is not None and words[0] == "CLASS" and classes[name] == "":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return classes


def standard_cell(cell_class):
    return cell_class.startswith("CORE") and cell_class != "CORE WELLTAP"


# DEF COMPONENTS
# The master of each component, and its point and orientation when placed
def read_components(path):
    components = {}
    declared = None
    with open(path) as source:
        section = False
        pending = []
        for line in source:
            stripped = line.strip()
            if not section:
                if stripped.startswith("COMPONENTS "):
                    section = True
                    declared = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(pending).split()
            pending = []
            if len(words) < 3 or words[0] != "-":
                raise InputError(f"{path}: cannot read component {' '.join(words)!r}")
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    try:
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}: cannot read the place of {words[1]}")
            components[words[1]] = (words[2], place)
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise InputError(f"{path}: {declared} components declared, {len(components)} read")
    return components


# CELLS THAT THE ECO STAGE NAMES
def read_intended(path):
    intended = {"relocated": [], "hold": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in intended:
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            intended[words[0]].append(words[1])
    return intended


# SELECTION
# Only standard cells of the base are excepted. A macro or tap that moved or
# vanished is reported and left for sign-off's frozen check to fail.
def select(base, eco, classes, intended):
    named = set(intended["relocated"]) | set(intended["hold"])
    groups = {"relocated": [], "hold": [], "repaired": []}
    refused = []
    for name, (master, place) in sorted(base.items()):
        if master not in classes:
            raise InputError(f"component {name}: no LEF macro {master}")
        changed = name not in eco or eco[name][1] != place
        if not changed and name not in named:
            continue
        if not standard_cell(classes[master]):
            if changed:
                refused.append((name, master, classes[master]))
            continue
        if name in intended["relocated"]:
            groups["relocated"].append(name)
        elif name in intended["hold"]:
            groups["hold"].append(name)
        else:
            groups["repaired"].append(name)
    return groups, refused


# Sign-off prints names without the netlist's escapes
def unescaped(name):
    return name.replace("\\", "")


def write_toml(path, groups):
    titles = {
        "relocated": "Relocated with the stream port",
        "hold": "Hold cells of the base, taken out of the stream port's logic",
        "repaired": "Standard cells moved or taken out by repair",
    }
    with open(path, "w") as toml:
        toml.write("[frozen]\n")
        toml.write("reason = \"the stream port's registers, their port cells and the logic that only they read "
                   "move to the north strip, the base's hold cells in that logic are taken out, and repair "
                   "moved or took out other standard cells\"\n")
        toml.write("except = [\n")
        for group, title in titles.items():
            toml.write(f"    # {title}\n")
            for name in groups[group]:
                toml.write(f"    \"{unescaped(name)}\",\n")
        toml.write("]\n")


def main():
    parser = argparse.ArgumentParser(description="Frozen placement exceptions of the ECO revision.")
    parser.add_argument("--base", required=True, help="DEF of the base revision's signed-off database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--intended", required=True, help="cells that the ECO stage relocated or took out")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        for path in [arguments.base, arguments.eco, arguments.intended] + arguments.lef:
            if not os.path.isfile(path):
                raise InputError(f"no file {path}")
        classes = read_classes(arguments.lef)
        base = read_components(arguments.base)
        eco = read_components(arguments.eco)
        groups, refused = select(base, eco, classes, read_intended(arguments.intended))
    except InputError as error:
        sys.exit(f"frozen_except: {error}")

    write_toml(arguments.output, groups)
    for name, master, cell_class in refused:
        print(f"frozen_except: {unescaped(name)} ({master}, {cell_class}) moved or removed, not excepted")
    print(f"frozen_except: {len(groups['relocated'])} relocated, {len(groups['hold'])} hold and "
          f"{len(groups['repaired'])} repaired cells excepted, {len(refused)} other cells left to the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
