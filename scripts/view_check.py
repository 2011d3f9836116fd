#!/usr/bin/env python3
"""Compare the hand-off's slow and fast timing views of the block.

A timing view written in a session that holds both corners can carry the
slow corner's clock-to-output delays in its fast view, which hides hold
misses at the chip's top. This check reads the two Liberty views that
make handoff writes and fails unless:

- both views hold the same output pins with the same clock-to-output arcs
  (timing_type rising_edge or falling_edge), and there is at least one;
- every such arc's smallest delay (its table at the lowest input slew and
  load) is in the fast view at most RATIO times the slow view's.

The ratio is 0.9: in release1 the sample clock's latency at the clock pins
was 213.2 ps at FF against 339.4 ps at SS (0.63), and a fast view with the
slow corner's delays would read 1.0. Setup and hold arcs of the inputs are
not compared.
"""
import argparse
import re
import sys

RATIO = 0.9
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
VALUES_START = re.compile(r'^\s*values\s*\((.*)$')


class ViewError(Exception):
    pass


def parse_groups(path):
    """Return a tree of (kind, name, attributes, children) from a Liberty file."""
    root = ("root", "", {}, [])
    stack = [root]
    values = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if values is not None:
                values.append(line)
                if ");" in line:
                    stack[-1][2]["values"] = "".join(values)
                    values = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith(("/*", "*", "//")):
                continue
            match = GROUP_OPEN.match(line)
            if match:
                group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                continue
            if stripped == "}":
                if len(stack) == 1:
                    raise ViewError(f"{path}:{number}: closing brace without a group")
                stack.pop()
                continue
            match = VALUES_START.match(line)
            if match:
                values = [match.group(1)]
                if ");" in line:
                    stack[-1][2]["values"] = "".join(values)
                    values = None
                continue
            match = ATTRIBUTE.match(line)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip('"')
                continue
            # Complex attributes on one line, such as capacitance ranges
            if re.match(r'^\s*\w+\s*\(.*\)\s*;\s*$', line):
                continue
            raise ViewError(f"{path}:{number}: line not understood: {stripped[:60]}")
    if len(stack) != 1 or values is not None:
        raise ViewError(f"{path}: file ends inside a group")
    return root


def smallest(values_text, where):
    numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', values_text)
    if not numbers:
        raise ViewError(f"{where}: a delay table without values")
    return min(float(number) for number in numbers)


def clock_to_output_arcs(path):
    root = parse_groups(path)
    cells = [group for group in root[3] if group[0] == "library"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} library groups, not one")
    blocks = [group for group in cells[0][3] if group[0] == "cell"]
    if len(blocks) != 1:
        raise ViewError(f"{path}: {len(blocks)} cells, not one")
    pins = []
    for group in blocks[0][3]:
        if group[0] == "pin":
            pins.append((group, group[2].get("direction")))
        elif group[0] == "bus":
            # A bus's pins may take their direction from the bus
            for member in group[3]:
                if member[0] == "pin":
                    pins.append((member, member[2].get("direction", group[2].get("direction"))))
    arcs = {}
    for pin, direction in pins:
        if direction != "output":
            continue
        count = {}
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            if kind not in CLOCK_TO_OUTPUT:
                continue
            related = timing[2].get("related_pin", "")
            key_base = (pin[1], related, kind)
            index = count.get(key_base, 0)
            count[key_base] = index + 1
            for table in timing[3]:
                if table[0] in DELAY_TABLES:
                    where = f"{path}: pin {pin[1]} {table[0]}"
                    if "values" not in table[2]:
                        raise ViewError(f"{where}: no values")
                    arcs[key_base + (index, table[0])] = smallest(table[2]["values"], where)
    return arcs


def compare(slow_path, fast_path, ratio=RATIO):
    slow = clock_to_output_arcs(slow_path)
    fast = clock_to_output_arcs(fast_path)
    problems = []
    if not slow:
        problems.append(f"{slow_path}: no clock-to-output arc")
    if not fast:
        problems.append(f"{fast_path}: no clock-to-output arc")
    for key in sorted(set(slow) ^ set(fast)):
        side = "slow" if key in slow else "fast"
        problems.append(f"arc {key} is only in the {side} view")
    worst = None
    for key in sorted(set(slow) & set(fast)):
        if slow[key] <= 0:
            problems.append(f"arc {key}: slow delay {slow[key]} is not positive")
            continue
        share = fast[key] / slow[key]
        if worst is None or share > worst[0]:
            worst = (share, key)
        if share > ratio:
            problems.append(f"arc {key}: fast {fast[key]:.2f} against slow "
                            f"{slow[key]:.2f} ({share:.2f} > {ratio})")
    return len(set(slow) & set(fast)), worst, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("slow", help="the slow corner's Liberty view")
    parser.add_argument("fast", help="the fast corner's Liberty view")
    arguments = parser.parse_args()
    try:
        count, worst, problems = compare(arguments.slow, arguments.fast)
    except (OSError, ViewError) as error:
        print(f"view check: FAIL: {error}")
        return 1
    for problem in problems[:20]:
        print(f"view check: {problem}")
    if len(problems) > 20:
        print(f"view check: and {len(problems) - 20} more")
    if worst is not None:
        print(f"view check: {count} clock-to-output arcs compared; largest fast/slow "
              f"{worst[0]:.3f} on {worst[1][0]} ({worst[1][4]})")
    if problems:
        print("view check: FAIL")
        return 1
    print("view check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
