# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, source):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{source}:{line}: unexpected '{value}'")
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, line


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(32))]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [] if digits else ["0"]
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * 4
            else:
                bits += list(f"{int(digit, 16):04b}")
    elif base == "o":
        bits = []
        for digit in digits:
            bits += [digit] * 3 if digit in "xz?" else list(f"{int(digit, 8):03b}")
    else:
        bits = list(f"{int(digits):b}")
    bits = bits[-width:]
    bits = ["0"] * (width - len(bits)) + bits
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.port_order:
            if direction is None or self.directions.get(port) == direction:
                result += self.bits(port)
        return result


class Instance:
    def __init__(self, cell, name, connections, line):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.line = line


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text, source))
        self.position = 0
        self.source = source

    def peek(self, ahead=0):
        if self.position + ahead < len(self.items):
            return self.items[self.position + ahead][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value, line = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}:{line}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][2]
        return -1

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.source}:{self.line()}: expected module, found '{word}'")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.source}:{self.line()}: parameters in module {module.name}")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    raise NetlistError(f"{self.source}:{self.line()}: ANSI ports in module {module.name}")
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"{self.source}:{self.line()}: bad declaration of {name}")

    def assign(self, module):
        self.take("assign")
        while True:
            line = self.line()
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right, line))
            if self.take() == ";":
                return

    def instance(self, module):
        line = self.line()
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.source}:{line}: parameters on instance of {cell}")
        name = self.take()
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = self.expression() if self.peek() != ")" else None
                self.take(")")
            else:
                connections[position] = self.expression()
                position += 1
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections, line))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    break
            return ("concat", parts)
        kind, value, line = self.items[self.position]
        self.position += 1
        if kind == "number":
            return ("const", value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return ("slice", value, high, low)
            self.take("]")
            return ("bit", value, high)
        return ("name", value)


def expand(module, expression):
    """Bits of an expression, most significant first."""
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits += expand(module, part)
        return bits
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(expression[1])


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
            modules[name] = module
    return modules

