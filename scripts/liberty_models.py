import glob
import gzip
import os
import re


class LibertyError(Exception):
    pass


# READING
# Tables make up nearly all of a cell's text and are never needed here
TABLE = re.compile(r"\b(values|index_\d)\s*\((?:[^()\"]|\"[^\"]*\")*\)\s*;")
TOKEN = re.compile(r"\"(?:[^\"\\]|\\.)*\"|[A-Za-z0-9_.!\-+*&|^'\[\]]+|[(){}:;,]")
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, position, kind, arguments):
    group = Group(kind, arguments)
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token in (";", ","):
            position += 1
            continue
        name = token
        position += 1
        following = tokens[position] if position < len(tokens) else None
        if following == ":":
            value = tokens[position + 1]
            group.attributes[name] = value.strip('"')
            position += 2
        elif following == "(":
            end = tokens.index(")", position)
            values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, values)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, values)
        else:
            raise LibertyError(f"cannot read the Liberty text at {name!r} in {kind} {arguments}")
    raise LibertyError(f"{kind} {arguments} is not closed")


BRACE_OR_STRING = re.compile(r"[{}]|\"[^\"]*\"")


def cell_text(text, start):
    depth = 0
    for match in BRACE_OR_STRING.finditer(text, start):
        character = match.group()
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:match.end()]
    raise LibertyError("a cell group is not closed")


def read_cells(paths, wanted):
    """Groups of the wanted cells, from the first file that holds each."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = TABLE.sub("", cell_text(text, match.start()))
            tokens = TOKEN.findall(body.replace("\\\n", " "))
            brace = tokens.index("{")
            cell, _ = parse_group(tokens, brace + 1, "cell", [name])
            cells[name] = cell
    return cells


THRESHOLD_FILES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def kit_liberty(kit_dir, thresholds=("L", "SL"), corner="SS"):
    """The kit's standard-cell Liberty files of some thresholds and one corner, and the macros'."""
    directory = os.path.join(kit_dir, "lib", "NLDM")
    paths = []
    for threshold in thresholds:
        if threshold not in THRESHOLD_FILES:
            raise LibertyError(f"no threshold {threshold} in the kit")
        paths += sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{THRESHOLD_FILES[threshold]}_{corner}_*.lib*")))
    paths += sorted(glob.glob(os.path.join(directory, "fake*.lib")))
    if not paths:
        raise LibertyError(f"no Liberty files in {directory}")
    return paths


# EXPRESSIONS
# Liberty operators: ! and ' invert, ^ is xor, * & and juxtaposition are and,
# + and | are or
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()])")


def expression_tree(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tree, rest = _or(tokens)
    if rest:
        raise LibertyError(f"cannot read the function {text!r}")
    return tree


def _or(tokens):
    left, tokens = _and(tokens)
    while tokens and tokens[0] in ("+", "|"):
        right, tokens = _and(tokens[1:])
        left = ("or", left, right)
    return left, tokens


def _and(tokens):
    left, tokens = _xor(tokens)
    while tokens and (tokens[0] in ("*", "&") or tokens[0] not in ("+", "|", ")", "^")):
        if tokens[0] in ("*", "&"):
            tokens = tokens[1:]
        right, tokens = _xor(tokens)
        left = ("and", left, right)
    return left, tokens


def _xor(tokens):
    left, tokens = _unary(tokens)
    while tokens and tokens[0] == "^":
        right, tokens = _unary(tokens[1:])
        left = ("xor", left, right)
    return left, tokens


def _unary(tokens):
    if not tokens:
        raise LibertyError("a function ends too early")
    if tokens[0] == "!":
        operand, tokens = _unary(tokens[1:])
        node = ("not", operand)
    elif tokens[0] == "(":
        node, tokens = _or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise LibertyError("unbalanced parentheses in a function")
        tokens = tokens[1:]
    elif tokens[0] in ("0", "1"):
        node = ("constant", tokens[0])
        tokens = tokens[1:]
    elif tokens[0][0].isalpha() or tokens[0][0] == "_":
        node = ("name", tokens[0])
        tokens = tokens[1:]
    else:
        raise LibertyError(f"unexpected {tokens[0]!r} in a function")
    while tokens and tokens[0] == "'":
        node = ("not", node)
        tokens = tokens[1:]
    return node, tokens


def verilog_of(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1])} {operator} {verilog_of(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return int(tree[1])
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(names_in(child) for child in tree[1:]))


# CELLS
class Cell:
    """Pins, functions and storage of one Liberty cell."""

    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = []
        self.outputs = {}
        self.internal = []
        self.storage = []
        self.gating = group.attributes.get("clock_gating_integrated_cell")
        self.gating_pins = {}
        self.statetable = bool(group.find("statetable"))
        for pin in group.find("pin"):
            name = pin.arguments[0]
            direction = pin.attributes.get("direction")
            function = pin.attributes.get("function") or pin.attributes.get("state_function")
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if pin.attributes.get(role) == "true":
                    self.gating_pins[role] = name
            if direction == "input":
                self.inputs.append(name)
            elif direction in ("output", "inout"):
                self.outputs[name] = expression_tree(function) if function else None
            elif direction == "internal":
                self.internal.append(name)
        for kind in ("ff", "latch"):
            for storage in group.find(kind):
                self.storage.append((kind, storage))
        if group.find("bus") or group.find("bundle"):
            raise LibertyError(f"{self.name}: buses are not modelled")

    def state_names(self):
        names = set()
        for _, storage in self.storage:
            names.update(storage.arguments)
        return names

    def scan_output(self):
        """(pin, inverted) of a scan flop's output in shift, or None."""
        if len(self.storage) != 1 or self.storage[0][0] != "ff" or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        storage = self.storage[0][1]
        state, complement = storage.arguments[0], storage.arguments[1]
        next_state = expression_tree(storage.attributes["next_state"])
        stored = []
        for scan_in in (0, 1):
            values = {name: 0 for name in self.inputs}
            values.update(SE=1, SI=scan_in)
            stored.append(evaluate(next_state, values))
        for pin, function in self.outputs.items():
            if function is None:
                continue
            outputs = [evaluate(function, {state: value, complement: 1 - value}) for value in stored]
            if outputs == [0, 1]:
                return pin, False
            if outputs == [1, 0]:
                return pin, True
        return None

    def pass_through(self):
        """(input, output, inverted) of a buffer or an inverter, or None."""
        if self.storage or self.statetable or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        (pin, function), = self.outputs.items()
        if function is None:
            return None
        values = [evaluate(function, {self.inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return self.inputs[0], pin, False
        if values == [1, 0]:
            return self.inputs[0], pin, True
        return None


def verilog_model(cell):
    """A zero-delay four-state model of the cell."""
    ports = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]

    if cell.gating:
        if cell.gating != "latch_posedge_precontrol":
            raise LibertyError(f"{cell.name}: clock gate kind {cell.gating} is not modelled")
        clock = cell.gating_pins["clock_gate_clock_pin"]
        enable = cell.gating_pins["clock_gate_enable_pin"]
        test = cell.gating_pins.get("clock_gate_test_pin")
        out = cell.gating_pins["clock_gate_out_pin"]
        either = f"{enable} | {test}" if test else enable
        lines += ["  reg enable_latch;",
                  f"  always @(*) if (!{clock}) enable_latch = {either};",
                  f"  assign {out} = {clock} & enable_latch;",
                  "endmodule", ""]
        return "\n".join(lines)
    if cell.statetable:
        raise LibertyError(f"{cell.name}: a statetable cell needs a model of its own")

    for index, (kind, storage) in enumerate(cell.storage):
        state, complement = storage.arguments[0], storage.arguments[1]
        attributes = storage.attributes
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        events = []
        if kind == "ff":
            lines.append(f"  wire clocked_{index} = {verilog_of(expression_tree(attributes['clocked_on']))};")
            events.append(f"posedge clocked_{index}")
            data = verilog_of(expression_tree(attributes["next_state"]))
        else:
            lines.append(f"  wire enable_{index} = {verilog_of(expression_tree(attributes['enable']))};")
            data = verilog_of(expression_tree(attributes["data_in"]))
        if clear:
            lines.append(f"  wire clear_{index} = {verilog_of(expression_tree(clear))};")
            events.append(f"posedge clear_{index}")
        if preset:
            lines.append(f"  wire preset_{index} = {verilog_of(expression_tree(preset))};")
            events.append(f"posedge preset_{index}")
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(attributes.get("clear_preset_var1", "L"), "1'bx")
        body = []
        # flip-flops update in the nonblocking region, latches at once
        assign = "<=" if kind == "ff" else "="
        if clear and preset:
            body.append(f"if (clear_{index} && preset_{index}) {state} {assign} {both};")
        if clear:
            body.append(f"{'else ' if body else ''}if (clear_{index}) {state} {assign} 1'b0;")
        if preset:
            body.append(f"{'else ' if body else ''}if (preset_{index}) {state} {assign} 1'b1;")
        if kind == "ff":
            body.append(f"{'else ' if body else ''}{state} <= {data};")
            lines.append(f"  always @({' or '.join(events)}) begin")
        else:
            body.append(f"{'else ' if body else ''}if (enable_{index}) {state} = {data};")
            lines.append("  always @(*) begin")
        lines += [f"    {line}" for line in body]
        lines.append("  end")

    known = set(cell.inputs) | cell.state_names()
    for pin, function in cell.outputs.items():
        if function is None:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        unknown = names_in(function) - known
        if unknown:
            raise LibertyError(f"{cell.name}: function of {pin} names {sorted(unknown)}")
        lines.append(f"  assign {pin} = {verilog_of(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)
