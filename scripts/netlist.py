import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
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


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an integer, found {value!r}")
        return int(value)

    def modules(self):
        result = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.identifier())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        _, keyword = self.take()
        bit_range = None
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bit_range = (msb, lsb)
        while True:
            name = self.identifier()
            if bit_range is not None:
                module.ranges[name] = bit_range
            if keyword != "wire":
                module.directions[name] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on {cell} are not supported")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek() == ")":
                pins[pin] = []
            else:
                pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # an expression as a list of bit names, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "number":
            return constant_bits(value, self)
        if kind not in ("name", "escaped"):
            self.fail(f"unexpected {value!r} in a connection")
        if self.peek() != "[":
            return module.bits(value) if kind == "name" else [value]
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.integer()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text, parser):
    match = re.fullmatch(r"(\d+)'[sS]?([bB])([01xXzZ_]+)", text)
    if not match:
        parser.fail(f"constant {text!r} is not a sized binary number")
    width = int(match.group(1))
    digits = match.group(3).replace("_", "").lower()
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# port directions of the cell models, from their module headers
def read_model_ports(paths):
    ports = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:reg\s+)?(\[[^\]]*\])?\s*([^;]*);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            directions = {}
            for declared in declaration.finditer(match.group(3)):
                for pin in declared.group(3).split(","):
                    directions[pin.strip()] = declared.group(1)
            for pin in re.finditer(r"(input|output|inout)\s*(?:reg\s+)?(?:\[[^\]]*\])?\s*(\w+)", match.group(2)):
                directions[pin.group(2)] = pin.group(1)
            ports[match.group(1)] = {"directions": directions, "body": match.group(3)}
    return ports
