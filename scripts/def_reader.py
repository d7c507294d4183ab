"""DEF and LEF reading for the project's layout checks."""

import re
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class FormatError(Exception):
    """A file that the checks cannot read."""


def plain(name):
    """Drop DEF escapes so that names from DEF and from the flow compare equal."""
    return name.replace("\\", "")


def read_lef_sizes(lef_dir):
    """Width and height in um of every MACRO in the LEF files of a folder."""
    sizes = {}
    files = sorted(Path(lef_dir).glob("*.lef"))
    if not files:
        raise FormatError(f"no LEF files in {lef_dir}")
    for path in files:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


class Def:
    """The parts of a DEF that the checks use: die, rows, components, pins and nets."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise FormatError(f"{path} does not exist")
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        self._read()

    def _read(self):
        text = self.path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise FormatError(f"{self.path}: no UNITS or DIEAREA line")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            x, y, _, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))
        self._read_components(self._section(text, "COMPONENTS"))
        self._read_pins(self._section(text, "PINS"))
        self._read_nets(self._section(text, "NETS"))

    def _section(self, text, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise FormatError(f"{self.path}: no {name} section")
        return match.group(2)

    def _statements(self, body):
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if statement:
                if not statement.startswith("- "):
                    raise FormatError(f"{self.path}: cannot read '{statement[:80]}'")
                yield statement[2:]

    def _read_components(self, body):
        pattern = re.compile(r"^(\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for statement in self._statements(body):
            match = pattern.match(statement)
            if not match:
                words = statement.split()
                if len(words) == 2 or (len(words) >= 2 and "UNPLACED" in words):
                    self.components[plain(words[0])] = {"master": words[1], "status": "UNPLACED"}
                    continue
                raise FormatError(f"{self.path}: cannot read component '{statement[:80]}'")
            name, master, status, x, y, orient = match.groups()
            self.components[plain(name)] = {
                "master": master, "status": status,
                "x": int(x) / self.units, "y": int(y) / self.units, "orient": orient,
            }

    def _read_pins(self, body):
        for statement in self._statements(body):
            name = plain(statement.split()[0])
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            if not layer or not place:
                self.pins[name] = {"placed": False}
                continue
            dx0, dy0, dx1, dy1 = (int(value) for value in layer.groups()[1:])
            x, y = int(place.group(2)), int(place.group(3))
            if place.group(4) not in ("N", "S", "FN", "FS"):
                raise FormatError(f"{self.path}: pin {name} has orientation {place.group(4)}")
            self.pins[name] = {
                "placed": True, "layer": layer.group(1),
                "direction": direction.group(1) if direction else "",
                "box": tuple(value / self.units for value in (x + dx0, y + dy0, x + dx1, y + dy1)),
            }

    def _read_nets(self, body):
        connection = re.compile(r"\( (\S+) (\S+) \)")
        for statement in self._statements(body):
            name = plain(statement.split()[0])
            head = statement.split(" + ")[0]
            members = [(plain(inst), pin) for inst, pin in connection.findall(head)]
            self.nets[name] = members
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                self.wire_layers.add(layer)

    def is_macro(self, name, sizes_by_master=None):
        master = self.components[name]["master"]
        return master.startswith("fakeram")

    def box(self, name, sizes):
        """Placed bounding box of a component in um."""
        component = self.components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)
