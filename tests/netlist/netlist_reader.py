"""Flat gate-level netlist reader"""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        # pin -> (list of bit keys, start offset, end offset) of the connection text
        self.pins = {}


class Netlist:
    """One flat module: ports, bus widths, instances and the bits each pin touches.

    A bit key is (name, index) for a bit of a bus and (name, None) for a scalar. Escaped names are kept
    without the backslash, as the language treats them."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self._parse()

    # Split the module into statements
    def _tokens(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise ValueError(f"{self.path}: unreadable text at offset {position}")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            yield kind, value, match.start(), match.end()
        if position != len(self.text):
            raise ValueError(f"{self.path}: unreadable text at offset {position}")

    def _parse(self):
        statement = []
        for token in self._tokens():
            statement.append(token)
            if token[0] == "symbol" and token[1] == ";":
                self._statement(statement)
                statement = []
            elif token[0] == "name" and token[1] == "endmodule":
                statement = []
        if self.module is None:
            raise ValueError(f"{self.path}: no module")

    def _statement(self, tokens):
        kind, word = tokens[0][0], tokens[0][1]
        if word == "module":
            if self.module is not None:
                raise ValueError(f"{self.path}: more than one module, the reader takes a flat netlist")
            self.module = tokens[1][1]
            return
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            width = None
            rest = tokens[1:-1]
            if rest and rest[0][1] == "[":
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                width = (msb, lsb)
                rest = rest[5:]
            for token in rest:
                if token[1] == ",":
                    continue
                if width:
                    self.ranges[token[1]] = width
                if word in ("input", "output", "inout"):
                    self.ports[token[1]] = word
            return
        # Each bit of an assignment becomes a buffer named "assign"
        if word == "assign":
            equals = next(number for number, token in enumerate(tokens) if token[1] == "=")
            targets = self._bits(tokens[1:equals])
            sources = self._bits(tokens[equals + 1:-1])
            if len(targets) != len(sources):
                raise ValueError(f"{self.path}: assignment of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                instance = Instance("assign", f"assign {len(self.instances)}", tokens[0][2])
                instance.end = tokens[-1][3]
                instance.pins = {"A": ([source], None, None), "Y": ([target], None, None)}
                self.instances[instance.name] = instance
            return
        if kind in ("name", "escaped") and len(tokens) > 3:
            if tokens[1][1] == "#":
                raise ValueError(f"{self.path}: parameterised instance {tokens[2][1]}")
            instance = Instance(word, tokens[1][1], tokens[0][2])
            instance.end = tokens[-1][3]
            index = 3
            while index < len(tokens) - 2:
                if tokens[index][1] != ".":
                    index += 1
                    continue
                pin = tokens[index + 1][1]
                depth = 0
                first = index + 2
                last = first
                while True:
                    value = tokens[last][1]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    last += 1
                bits = self._bits(tokens[first + 1:last])
                instance.pins[pin] = (bits, tokens[first + 1][2] if last > first + 1 else tokens[last][2],
                                      tokens[last][2])
                index = last + 1
            self.instances[instance.name] = instance
            return
        raise ValueError(f"{self.path}: statement not read: {' '.join(t[1] for t in tokens[:6])}")

    # Expand a connection into bit keys, most significant first
    def _bits(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index][0], tokens[index][1]
            if value in ("{", "}", ","):
                index += 1
                continue
            if kind == "number":
                size, _, digits = value.partition("'")
                width = int(size) if digits else 32
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()] if digits else 10
                text = digits[1:] if digits else value
                number = int(text.replace("_", ""), base) if not re.search("[xXzZ?]", text) else None
                for bit in range(width - 1, -1, -1):
                    bits.append(("constant", None if number is None else (number >> bit) & 1))
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                high = int(tokens[index + 2][1])
                if tokens[index + 3][1] == ":":
                    low = int(tokens[index + 4][1])
                    step = -1 if high >= low else 1
                    bits.extend((value, bit) for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append((value, high))
                    index += 4
                continue
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                bits.extend((value, bit) for bit in range(high, low + step, step))
            else:
                bits.append((value, None))
            index += 1
        return bits

    def connections(self, outputs):
        """Return drivers {bit: (instance, pin)} and loads {bit: [(instance, pin)]}.

        outputs maps a cell to its output pins. A cell missing from it is an error."""
        drivers = {}
        loads = {}
        for instance in self.instances.values():
            if instance.cell not in outputs:
                raise ValueError(f"no model for cell {instance.cell} ({instance.name})")
            for pin, (bits, _, _) in instance.pins.items():
                for bit in bits:
                    if pin in outputs[instance.cell]:
                        drivers[bit] = (instance, pin)
                    else:
                        loads.setdefault(bit, []).append((instance, pin))
        return drivers, loads

    def replace_pin(self, text_edits, instance_name, pin, connection):
        """Queue an edit that reconnects one pin of an instance."""
        instance = self.instances[instance_name]
        _, start, end = instance.pins[pin]
        text_edits.append((start, end, connection))

    def write(self, target, text_edits):
        """Write a copy of the netlist with the queued edits applied."""
        pieces = []
        position = 0
        for start, end, replacement in sorted(text_edits):
            if start < position:
                raise ValueError("overlapping netlist edits")
            pieces.append(self.text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(self.text[position:])
        Path(target).write_text("".join(pieces))


def bit_text(bit):
    """Write a bit key as netlist text."""
    name, index = bit
    if name == "constant":
        return "1'bx" if index is None else f"1'b{index}"
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
    text = name if plain else f"\\{name} "
    return text if index is None else f"{text}[{index}]"
