import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])(.+)")


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict                          # pin name to a list of nets, bit 0 first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)   # bus name to (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target net, source net)

    def width(self, port):
        if port not in self.ranges:
            return 1
        msb, lsb = self.ranges[port]
        return abs(msb - lsb) + 1

    def bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = 1 if msb >= lsb else -1
        return [f"{port}[{bit}]" for bit in range(lsb, msb + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unexpected text {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position][1] if position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.index < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def declaration(self, module, word):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if word != "wire":
                module.directions[name] = word
            if self.take() == ";":
                break

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()
                depth += (value == "(") - (value == ")")
                if value == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, cell, pins))

    def expression(self, module):
        # Bits are returned least significant first
        if self.peek() == "{":
            self.take("{")
            parts = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                parts.append(self.expression(module))
            self.take("}")
            bits = []
            for part in reversed(parts):
                bits.extend(part)
            return bits
        value = self.take()
        if "'" in value:
            size, base, digits = CONSTANT.fullmatch(value).groups()
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
            number = int(re.sub(r"[xXzZ?_]", "0", digits), radix)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size or 32))]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = 1 if msb >= lsb else -1
                return [f"{value}[{bit}]" for bit in range(lsb, msb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()
