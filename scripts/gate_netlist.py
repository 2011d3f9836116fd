import gzip
import re

# Net bits are (name, index) pairs, index None for a scalar; escaped names
# keep their backslash. A constant bit is ("'", "0"), ("'", "1"), ("'", "x")
# or ("'", "z").
CONSTANT = "'"

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
TOKEN = re.compile(r"\\\S+|(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|\S")

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "reg", "wand", "wor")
# Directives that netlisters write and that change nothing here
DIRECTIVE = re.compile(r"^[ \t]*`(timescale|default_nettype|celldefine|endcelldefine)\b[^\n]*", re.M)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        declared = self.ranges.get(name)
        if declared is None:
            return [(name, None)]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.port_order:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width = 32
        value = bin(int(text))[2:]
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
        if per_digit == 0:
            value = bin(int(digits))[2:] if digits.isdigit() else digits[0] * width
        else:
            value = ""
            for digit in digits:
                if digit in "xz?":
                    value += ("z" if digit == "?" else digit) * per_digit
                else:
                    value += bin(int(digit, 16))[2:].zfill(per_digit)
    fill = value[0] if value[:1] in ("x", "z") else "0"
    value = value[-width:].rjust(width, fill)
    return [(CONSTANT, bit) for bit in value]


def kind_of(token):
    first = token[0]
    if first == "\\":
        return "escaped"
    if first.isdigit() or first == "'":
        return "number"
    if first.isalpha() or first == "_":
        return "name"
    return "punct"


class Parser:
    def __init__(self, text, path):
        self.path = path
        text = COMMENT.sub(" ", DIRECTIVE.sub("", text))
        # A stray character stays a token of its own, which no rule accepts
        self.tokens = TOKEN.findall(text)
        self.index = 0

    def fail(self, message):
        near = " ".join(self.tokens[max(self.index - 3, 0):self.index + 3])
        raise NetlistError(f"{self.path}: {message} (near: {near})")

    def peek(self, ahead=0):
        position = self.index + ahead
        if position < len(self.tokens):
            return self.tokens[position]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        value = self.peek()
        if value is None or kind_of(value) not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    # EXPRESSIONS
    # Only what structural netlists hold: names, selects, constants, concatenations
    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek(1) == "{" and self.peek().isdigit():
                    count = self.integer()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if value is not None and kind_of(value) == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)

    # STATEMENTS
    def declaration(self, module, keyword):
        if keyword in DIRECTIONS and self.peek() in NET_KINDS:
            self.take()
        if self.peek() == "signed":
            self.take()
        declared = self.range_()
        while True:
            name = self.identifier()
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                if name not in module.port_order:
                    module.port_order.append(name)
            if declared is not None:
                module.ranges[name] = declared
            if self.peek() == "=" and keyword not in DIRECTIONS:
                self.take("=")
                module.assigns.append((module.bits(name), self.expression(module)))
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DIRECTIONS:
                    return
                continue
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: only named connections are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def header(self, module):
        if self.peek() == "#":
            self.fail(f"module {module.name}: parameters are not read")
        if self.peek() != "(":
            self.take(";")
            return
        self.take("(")
        while self.peek() != ")":
            value = self.peek()
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
            else:
                name = self.identifier()
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def module(self):
        module = Module(self.identifier())
        self.header(module)
        while True:
            value = self.peek()
            if value is None:
                self.fail(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            self.take()
            if value in DIRECTIONS or value in NET_KINDS:
                self.declaration(module, value)
                self.take(";")
            elif value == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind_of(value) in ("name", "escaped") and value not in ("always", "initial",
                                                                                           "specify", "generate"):
                self.instance(module, value)
            else:
                self.index -= 1
                self.fail(f"module {module.name}: cannot read a statement starting with {value!r}")

    def netlist(self):
        modules = {}
        while self.peek() is not None:
            value = self.take()
            if value != "module":
                self.index -= 1
                self.fail(f"expected module, found {value!r}")
            module = self.module()
            modules[module.name] = module
        return modules


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def read(path):
    """Modules of a structural Verilog netlist, by name."""
    modules = Parser(read_text(path), path).netlist()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name} in the netlist")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


def bit_name(bit):
    name, index = bit
    if name == CONSTANT:
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"
