"""Structural Verilog reading for the project's hand-off checks."""

import re
from pathlib import Path

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/"
                   r"|(\\\S+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|(\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class FormatError(Exception):
    """A netlist that the checks cannot read."""


def plain(name):
    """Drop the escapes of OpenDB names (rdata\\[3\\]) so that they compare equal to netlist names."""
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    """One flat module: ports, instances with their cell and pin nets, and assign aliases."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.loads = {}

    def port_bits(self, direction):
        bits = []
        for name, port_direction in self.directions.items():
            if port_direction == direction:
                bits.extend(self.expand(name))
        return bits

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def index_loads(self):
        """Map every net to the (instance, pin) pairs that it connects."""
        self.loads = {}
        for instance, (_, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is not None:
                        self.loads.setdefault(net, []).append((instance, pin))


class _Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, word, number, symbol = match.groups()
            if escaped:
                self.items.append(("name", escaped[1:]))
            elif word:
                self.items.append(("name", word))
            elif number:
                self.items.append(("number", number))
            elif symbol:
                self.items.append(("symbol", symbol))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise FormatError(f"{self.path}: expected '{value}' but found '{text}' (token {self.position})")

    def name(self):
        kind, text = self.take()
        if kind != "name":
            raise FormatError(f"{self.path}: expected a name but found '{text}' (token {self.position})")
        return text

    def skip_past(self, value):
        while True:
            kind, text = self.take()
            if kind == "end":
                raise FormatError(f"{self.path}: no '{value}' before the end of the file")
            if text == value:
                return


def _number(text):
    if "'" in text:
        return None
    return int(text)


def _reference(tokens, netlist):
    """Read one net expression and return its bits, most significant first; None marks a constant."""
    kind, text = tokens.peek()
    if text == "{":
        tokens.take()
        bits = []
        while True:
            bits.extend(_reference(tokens, netlist))
            kind, text = tokens.take()
            if text == "}":
                return bits
            if text != ",":
                raise FormatError(f"{tokens.path}: unexpected '{text}' in a concatenation")
    if kind == "number":
        tokens.take()
        width = text.split("'")[0]
        return [None] * (int(width) if width else 1)
    if text == ")":
        return []
    name = tokens.name()
    if tokens.peek()[1] != "[":
        return netlist.expand(name)
    tokens.take()
    first = _number(tokens.take()[1])
    if tokens.peek()[1] == ":":
        tokens.take()
        second = _number(tokens.take()[1])
        tokens.expect("]")
        step = -1 if first >= second else 1
        return [f"{name}[{bit}]" for bit in range(first, second + step, step)]
    tokens.expect("]")
    return [f"{name}[{first}]"]


def read_netlist(path, top=None):
    """Read the flat module (the last one, or top) of a structural Verilog netlist."""
    path = Path(path)
    if not path.is_file():
        raise FormatError(f"{path} does not exist")
    tokens = _Tokens(path.read_text(), path)
    modules = {}
    while tokens.peek()[0] != "end":
        if tokens.take()[1] != "module":
            continue
        netlist = Netlist(tokens.name())
        tokens.skip_past(";")
        while True:
            kind, word = tokens.take()
            if kind == "end":
                raise FormatError(f"{path}: module {netlist.name} has no endmodule")
            if word == "endmodule":
                break

            # Declarations with an optional range
            if word in DECLARATIONS:
                bounds = None
                if tokens.peek()[1] == "[":
                    tokens.take()
                    msb = _number(tokens.take()[1])
                    tokens.expect(":")
                    lsb = _number(tokens.take()[1])
                    tokens.expect("]")
                    bounds = (msb, lsb)
                while True:
                    name = tokens.name()
                    if bounds:
                        netlist.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        netlist.directions[name] = word
                    if tokens.take()[1] == ";":
                        break
                continue

            # Continuous assigns become aliases, bit by bit
            if word == "assign":
                left = _reference(tokens, netlist)
                tokens.expect("=")
                right = _reference(tokens, netlist)
                tokens.expect(";")
                if len(left) != len(right):
                    raise FormatError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
                netlist.assigns.extend(zip(left, right))
                continue

            # Cell instances with named pins
            if kind != "name":
                raise FormatError(f"{path}: unexpected '{word}' in module {netlist.name}")
            cell = word
            if tokens.peek()[1] == "#":
                tokens.take()
                tokens.skip_past(")")
            instance = tokens.name()
            tokens.expect("(")
            pins = {}
            while tokens.peek()[1] != ")":
                tokens.expect(".")
                pin = tokens.name()
                tokens.expect("(")
                pins[pin] = _reference(tokens, netlist)
                tokens.expect(")")
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.expect(")")
            tokens.expect(";")
            if instance in netlist.instances:
                raise FormatError(f"{path}: instance {instance} appears twice")
            netlist.instances[instance] = (cell, pins)
        modules[netlist.name] = netlist
    if not modules:
        raise FormatError(f"{path} contains no module")
    if top is None:
        netlist = list(modules.values())[-1]
    elif top in modules:
        netlist = modules[top]
    else:
        raise FormatError(f"{path} has no module {top}")
    if not netlist.instances:
        raise FormatError(f"{path}: module {netlist.name} contains no instances")
    netlist.index_loads()
    return netlist
