#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

ALLOWED_ORIENTATIONS = {"N", "FS", "S", "FN"}
TAP_CLASSES = {"WELLTAP", "ENDCAP"}
ROW_HEIGHT = 0.27
REPEATERS = ("BUF", "INV", "HB", "CKINV")
UTILIZATION_TOLERANCE = 2.0


# SETTINGS AND LEF

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for words in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                            text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = words
        design["rows"].append((int(x) / units, int(y) / units, int(count_x), int(step_x) / units))

    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        component = {"master": master, "placed": False, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["placed"] = True
                component["x"] = int(words[index + 2]) / units
                component["y"] = int(words[index + 3]) / units
                component["orientation"] = words[index + 5]
            elif word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                component["halo"] = [int(value) / units for value in values]
        design["components"][name] = component

    for words in statements(text, "PINS"):
        pin = {"layers": set()}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["x"] = int(words[index + 2]) / units
                pin["y"] = int(words[index + 3]) / units
            elif word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][words[1]] = pin

    for words in statements(text, "NETS"):
        connections = []
        layers = set()
        for index, word in enumerate(words):
            if word == "(" and index + 2 < len(words) and words[index + 2] != ")" \
                    and not re.match(r"-?\d+$", words[index + 1]):
                connections.append((words[index + 1], words[index + 2]))
            elif word in ("ROUTED", "NEW"):
                layers.add(words[index + 1])
        design["nets"][words[1]] = {"connections": connections, "layers": layers}

    block = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if block:
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(0)):
            design["blockages"].append([int(value) / units for value in rect])
    return design


def core_box(design):
    """The rows' outline, which is the core as the floorplan made it."""
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] * row[3] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    return left, bottom, right, top


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_block(master):
    return master["class"].startswith("BLOCK")


def is_tap(master):
    return any(kind in master["class"] for kind in TAP_CLASSES)


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-4s %-22s %s" % ("ok" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def check_utilization(report, design, masters, settings):
    left, bottom, right, top = core_box(design)
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not is_tap(master):
            area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / ((right - left) * (top - bottom))
    target = 100.0 * float(settings["core_utilization"])
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  "%.1f%% of the core at the floorplan, target %.0f%% +- %.0f"
                  % (utilization, target, UTILIZATION_TOLERANCE))
    aspect = (right - left) / (top - bottom)
    report.result("outline", abs(aspect - float(settings["core_aspect"])) < 0.02,
                  "core %.2f x %.2f um, width over height %.3f" % (right - left, top - bottom, aspect))


def check_macros(report, design, masters, settings):
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in design["components"].items()
              if is_block(masters[component["master"]])}
    turned = [name for name, component in macros.items()
              if component["orientation"] not in ALLOWED_ORIENTATIONS]
    report.result("macro orientation", not turned,
                  "%d macros, %d turned by 90 degrees %s" % (len(macros), len(turned), " ".join(turned[:3])))

    thin = [name for name, component in macros.items()
            if component["halo"] is None or min(component["halo"]) < halo - 1e-6]
    report.result("macro halos", not thin and macros,
                  "%d macros without a halo of %.1f um %s" % (len(thin), halo, " ".join(thin[:3])))

    zones = [(name, box_of(component, masters)) for name, component in macros.items()]
    zones = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in zones]
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if is_block(master) or not component["placed"]:
            continue
        box = box_of(component, masters)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders.append("%s near %s" % (name, macro))
                break
    report.result("keep-outs", not intruders,
                  "%d cells within %.1f um of a macro %s" % (len(intruders), halo, " ".join(intruders[:3])))
    return zones


def check_north_strip(report, design, settings, zones):
    left, bottom, right, top = core_box(design)
    strip = (right - float(settings["east_band_fraction"]) * (right - left),
             top - float(settings["north_strip_depth"]), right, top)
    inside = [name for name, zone in zones if overlaps(zone, strip)]
    blocked = [box for box in design["blockages"] if overlaps(box, strip)]
    report.result("north strip free", not inside and not blocked,
                  "x %.1f-%.1f, y %.1f-%.1f um: %d macros or halos, %d blockages %s"
                  % (strip[0], strip[2], strip[1], strip[3], len(inside), len(blocked), " ".join(inside[:3])))


def pin_side(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    die = design["die"]
    misplaced = []
    for side in ("west", "south", "east"):
        patterns = settings["pins_" + side]
        for name, pin in design["pins"].items():
            bare = name.replace("\\", "")
            if pin.get("use") in ("POWER", "GROUND"):
                continue
            if "x" not in pin or not any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns):
                continue
            if pin_side(pin, die) != side:
                misplaced.append("%s on %s" % (bare, pin_side(pin, die)))
    unplaced = [name for name, pin in design["pins"].items()
                if "x" not in pin and pin.get("use") not in ("POWER", "GROUND")]
    report.result("pin sides", not misplaced and not unplaced,
                  "%d pins on the wrong side, %d unplaced %s" % (len(misplaced), len(unplaced), " ".join(misplaced[:3])))

    sample = [pin["y"] for name, pin in design["pins"].items() if "x" in pin and name.startswith("smp_")]
    middle = (die[1] + die[3]) / 2.0
    centre = sum(sample) / len(sample) if sample else float("nan")
    report.result("sample pins centred", bool(sample) and abs(centre - middle) <= 0.05 * (die[3] - die[1]),
                  "mean y %.1f um, middle of the west edge %.1f um" % (centre, middle))


def check_layers(report, design, settings):
    top = int(settings["signal_layer_top"].lstrip("M"))
    bottom = int(settings["signal_layer_bottom"].lstrip("M"))
    report.result("signal layer setting", top == 7 and bottom >= 1,
                  "signals on %s to %s" % (settings["signal_layer_bottom"], settings["signal_layer_top"]))
    high = set()
    for pin in design["pins"].values():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        high |= {layer for layer in pin["layers"] if layer.startswith("M") and int(layer[1:]) > top}
    for net in design["nets"].values():
        high |= {layer for layer in net["layers"] if layer.startswith("M") and int(layer[1:]) > top}
    report.result("signal layers used", not high,
                  "signal pins and wires above %s: %s" % (settings["signal_layer_top"], " ".join(sorted(high)) or "none"))


def check_scan(report, design, masters, settings):
    chain_count = int(settings["scan_chains"])
    hclk_count = int(settings["scan_chains_hclk"])
    scan_prefix = settings["scan_cell_map"][1]
    components = design["components"]

    # Pin to net, and the driver of every net
    net_of = {}
    driver = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            net_of[(instance, pin)] = net_name
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net_name] = ("PIN", pin)
                continue
            master = masters[components[instance]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver[net_name] = (instance, pin)

    def clock_root(instance):
        pin = "CLK"
        for _ in range(64):
            net = net_of.get((instance, pin))
            if net is None or net not in driver:
                return None
            instance, output = driver[net]
            if instance == "PIN":
                return output
            inputs = masters[components[instance]["master"]]["pins"]
            pin = "CLK" if "CLK" in inputs else "A"
        return None

    sinks = defaultdict(list)
    for (instance, pin), net in net_of.items():
        sinks[net].append((instance, pin))

    # Repair puts buffers and inverters into the links; the chain goes through them
    def next_in_chain(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[instance]["master"]
                if pin == "SI":
                    found.append((instance, pin))
                elif master.startswith(REPEATERS) and masters[master]["pins"].get(pin) == "INPUT":
                    output = net_of.get((instance, "Y"))
                    if output is not None:
                        pending.append(output)
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith(scan_prefix)}
    on_chain = set()
    problems = []
    domains = defaultdict(int)
    for index in range(chain_count):
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        end = ("PIN", "scan_out[%d]" % index)
        chain = []
        following = next_in_chain(net) if net else []
        while len(following) == 1 and following[0] != end:
            flop = following[0][0]
            if flop == "PIN" or flop in on_chain:
                problems.append("chain %d loops or leaves at %s" % (index, flop))
                break
            chain.append(flop)
            on_chain.add(flop)
            net = net_of.get((flop, "QN"))
            following = next_in_chain(net) if net else []
        if not chain or following != [end]:
            problems.append("chain %d does not run from scan_in to scan_out" % index)
            continue
        roots = {clock_root(flop) for flop in chain}
        if len(roots) != 1:
            problems.append("chain %d mixes clocks %s" % (index, sorted(map(str, roots))))
        domains[roots.pop()] += 1
    missing = scan_flops - on_chain
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if domains.get("hclk", 0) != hclk_count:
        problems.append("%d chains on hclk, %d expected" % (domains.get("hclk", 0), hclk_count))
    report.result("scan chains", not problems,
                  "%d flops on %d chains by clock %s %s" % (len(on_chain), chain_count, dict(domains), "; ".join(problems[:3])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    placed = read_def(arguments.placed_def)
    floorplan = read_def(arguments.floorplan_def) if arguments.floorplan_def else placed

    report = Report()
    check_utilization(report, floorplan, masters, settings)
    zones = check_macros(report, placed, masters, settings)
    check_north_strip(report, placed, settings, zones)
    check_pins(report, placed, settings)
    check_layers(report, placed, settings)
    check_scan(report, placed, masters, settings)
    print("floorplan check: %d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
