#!/usr/bin/env python3
"""Pin order check"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from def_reader import Def, FormatError, plain

# Pin plans of the specification: release 1.0 (and 1.1, which keeps its pins), and the compact derivative
TOP = "ilminster_rfe"
PIN_COUNT = 4019
SUPPLIES = {"VDD", "VSS"}

# Release 1.0: die, and groups of each edge in order along it, with their regions in um
RELEASE_DIE = (291.114, 224.910)
RELEASE_EDGES = {
    "north": [("host", ["host_*"], 58.223, 232.891)],
    "south": [
        ("local", ["local_*"], 12.160, 141.557),
        ("clk", ["clk"], 145.557, 145.557),
        ("test", ["rst_n", "scan_*", "mbist_*"], 149.557, 173.984),
    ],
    "east": [
        ("remote1", ["remote1_*"], 2.000, 80.000),
        ("pass_out", ["pass_out*"], 82.000, 141.000),
        ("remote0", ["remote0_*"], 143.000, 222.910),
    ],
    "west": [("pass_in", ["pass_in*"], 112.455, 213.664)],
}
RELEASE_EDGE_LAYERS = {"north": ("M5", "M7"), "south": ("M5", "M7"), "east": ("M4", "M6"), "west": ("M4", "M6")}

# Compact derivative: the specification's compact pin plan. The east edge is on M4 alone, each region two
# M4 tracks (96 nm) a pin, with the 9.41 um left between the corner keep-outs as two gaps of 4.705 um.
COMPACT_DIE = (260.928, 200.610)
COMPACT_EDGES = {
    "north": [("host", ["host_*"], 52.186, 208.742)],
    "south": [
        ("local", ["local_*"], 12.160, 126.464),
        ("clk", ["clk"], 130.464, 130.464),
        ("test", ["rst_n", "scan_*", "mbist_*"], 134.464, 148.544),
    ],
    "east": [
        ("remote1", ["remote1_*"], 2.000, 70.256),
        ("pass_out", ["pass_out*"], 74.961, 125.649),
        ("remote0", ["remote0_*"], 130.354, 198.610),
    ],
    "west": [("pass_in", ["pass_in*"], 54.144, 155.520)],
}
COMPACT_EDGE_LAYERS = {"north": ("M5", "M7"), "south": ("M5", "M7"), "east": ("M4",), "west": ("M4", "M6")}

PLANS = {
    "release-1.0": (RELEASE_DIE, RELEASE_EDGES, RELEASE_EDGE_LAYERS),
    "compact": (COMPACT_DIE, COMPACT_EDGES, COMPACT_EDGE_LAYERS),
}
DIE, EDGES, EDGE_LAYERS = PLANS["release-1.0"]
GROUP_LAYERS = {"clk": "M5"}

# Track grid along the edge, offset and step in um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PITCH_TRACKS = 2
DIRECTIONS = {"north": "west to east", "south": "west to east", "east": "south to north", "west": "south to north"}
LIST_LIMIT = 20
LEF_TOLERANCE = 0.0005


class PinDef(Def):
    """Units, die and pins of a DEF, without its components and nets."""

    def _read(self):
        text = self.path.read_text()
        end = text.find("\nEND PINS")
        if end >= 0:
            text = text[:end + len("\nEND PINS") + 1]
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise FormatError(f"{self.path}: no UNITS or DIEAREA line")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self._read_pins(self._section(text, "PINS"))


def read_ports(path):
    """Signal pins of the top module, in the order of its port list and bits ascending."""
    path = Path(path)
    if not path.is_file():
        raise FormatError(f"{path} does not exist")
    text = path.read_text()
    header = re.search(rf"^\s*module\s+{TOP}\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise FormatError(f"{path}: no port list for module {TOP}")
    names = [name.strip() for name in header.group(1).split(",")]
    if not all(names):
        raise FormatError(f"{path}: cannot read the port list of {TOP}")

    # Widths from the port declarations of the module
    end = text.find("endmodule", header.end())
    body = text[header.end():end if end >= 0 else len(text)]
    declarations = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    ranges = {}
    for msb, lsb, declared in declarations.findall(body):
        for name in declared.split(","):
            ranges[name.strip()] = (int(msb), int(lsb)) if msb else None
    missing = [name for name in names if name not in ranges]
    if missing:
        raise FormatError(f"{path}: no declaration for port {missing[0]}")

    ports = []
    for name in names:
        if name in SUPPLIES:
            continue
        if ranges[name] is None:
            ports.append((name, [name]))
        else:
            low, high = sorted(ranges[name])
            ports.append((name, [f"{name}[{bit}]" for bit in range(low, high + 1)]))
    return ports


def read_lef(path):
    """Size of the block and the layer shapes of each pin, in um."""
    path = Path(path)
    if not path.is_file():
        raise FormatError(f"{path} does not exist")
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if in_obstruction:
            in_obstruction = words != ["END"]
            continue
        if pin is None:
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise FormatError(f"{path}:{number}: cannot read '{line.strip()}'")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = plain(words[1])
                pins[pin] = {"use": "SIGNAL", "shapes": []}
                layer = None
            elif words[0] == "OBS":
                in_obstruction = True
            continue
        if words[0] == "END" and len(words) == 2 and plain(words[1]) == pin:
            pin = None
        elif words[0] == "USE" and len(words) == 2:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            try:
                rect = tuple(float(value) for value in words[1:])
            except ValueError:
                raise FormatError(f"{path}:{number}: cannot read '{line.strip()}'") from None
            pins[pin]["shapes"].append((layer, rect))
        elif words[0] not in ("DIRECTION", "PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            raise FormatError(f"{path}:{number}: cannot read '{line.strip()}'")
    if size is None or not pins:
        raise FormatError(f"{path}: no SIZE or no PIN")
    return size, pins


class Report:
    def __init__(self):
        self.violations = []

    def add(self, rule, text):
        self.violations.append((rule, text))

    def rules(self):
        counts = {}
        for rule, _ in self.violations:
            counts[rule] = counts.get(rule, 0) + 1
        return counts

    def listing(self):
        """Violations to print, LIST_LIMIT at most, shared out evenly between the rules."""
        counts = self.rules()
        quota = {rule: 0 for rule in counts}
        while sum(quota.values()) < min(LIST_LIMIT, len(self.violations)):
            for rule in counts:
                if quota[rule] < counts[rule] and sum(quota.values()) < LIST_LIMIT:
                    quota[rule] += 1
        lines = []
        for rule, text in self.violations:
            if quota[rule]:
                quota[rule] -= 1
                lines.append(text)
        return lines


def plan_groups():
    for edge, groups in EDGES.items():
        for name, patterns, begin, end in groups:
            yield edge, name, patterns, begin, end


def assign_groups(ports, report):
    """Pins of every group of the plan, in the order they must follow along the edge."""
    members = {name: [] for _, name, _, _, _ in plan_groups()}
    for port, bits in ports:
        groups = [name for _, name, patterns, _, _ in plan_groups()
                  if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if len(groups) != 1:
            report.add("plan", f"port {port} is in {len(groups)} groups of the plan, not exactly one")
            continue
        members[groups[0]].extend(bits)
    for name, pins in members.items():
        if not pins:
            report.add("plan", f"no port of the netlist is in group {name}")
    return members


def microns(place, units):
    return f"{place / 2 / units:.3f}"


def check(def_path, netlist_path, lef_path=None, show=print, reference_path=None):
    """Check the DEF pins (and the LEF abstract) against the pin plan; return the report."""
    report = Report()
    show(f"reading netlist {netlist_path}")
    ports = read_ports(netlist_path)
    expected = [pin for _, bits in ports for pin in bits]
    show(f"  {len(expected)} signal pins in {len(ports)} ports of {TOP}")
    if not expected:
        raise FormatError(f"{netlist_path}: {TOP} has no signal ports")
    if len(expected) != PIN_COUNT:
        report.add("plan", f"the netlist has {len(expected)} signal pins, the plan {PIN_COUNT}")
    members = assign_groups(ports, report)

    show(f"reading DEF {def_path}")
    design = PinDef(def_path)
    units = design.units
    width, height = round(design.die[2] * units), round(design.die[3] * units)
    signal_pins = {name: pin for name, pin in design.pins.items() if name not in SUPPLIES}
    show(f"  {len(signal_pins)} signal pins, die {design.die[2]:.3f} x {design.die[3]:.3f} um")
    if not signal_pins:
        raise FormatError(f"{def_path}: no signal pins")
    if design.die[:2] != (0.0, 0.0) or (width, height) != tuple(round(size * units) for size in DIE):
        report.add("die", f"the DEF die is {design.die}, the plan 0 0 {DIE[0]:.3f} {DIE[1]:.3f}")

    # Pin set against the netlist
    for name in expected:
        if name not in signal_pins:
            report.add("pins", f"{name} is missing from the DEF")
        elif not signal_pins[name]["placed"]:
            report.add("pins", f"{name} is not placed")
    for name in sorted(set(signal_pins) - set(expected)):
        report.add("pins", f"{name} in the DEF is not a signal port of the netlist")

    # Edge, place and layer of every placed pin
    # A place along an edge is kept as twice the pin centre in database units, so that it stays an integer.
    placement = {}
    for name, pin in signal_pins.items():
        if not pin["placed"]:
            continue
        x0, y0, x1, y1 = (round(value * units) for value in pin["box"])
        gaps = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
        edge = min(gaps, key=gaps.get)
        outside = max(-x0, -y0, x1 - width, y1 - height)
        if outside > 0:
            report.add("touch", f"{name} extends {outside / units:.3f} um outside the die")
        elif gaps[edge] > 0:
            report.add("touch", f"{name} does not reach the die edge ({gaps[edge] / units:.3f} um short)")
        along = x0 + x1 if edge in ("north", "south") else y0 + y1
        placement[name] = (edge, along, pin["layer"])

    for edge, group, _, begin, end in plan_groups():
        placed = [name for name in members[group] if name in placement]
        on_edge = [name for name in placed if placement[name][0] == edge]
        for name in placed:
            if placement[name][0] != edge:
                report.add("edge", f"{name} is on the {placement[name][0]} edge, the plan puts {group} on the {edge}")

        # One layer per group, allowed on its edge
        layers = {}
        for name in on_edge:
            layers.setdefault(placement[name][2], []).append(name)
        for layer, names in layers.items():
            if layer not in EDGE_LAYERS[edge]:
                for name in names:
                    report.add("layer", f"{name} is on {layer}, the {edge} edge takes {' or '.join(EDGE_LAYERS[edge])}")
        if len(layers) > 1:
            counts = ", ".join(f"{len(names)} on {layer}" for layer, names in sorted(layers.items()))
            report.add("layer", f"group {group} is not on one layer ({counts})")
        if group in GROUP_LAYERS and set(layers) - {GROUP_LAYERS[group]}:
            report.add("layer", f"{group} is on {' and '.join(sorted(layers))}, the plan puts it on {GROUP_LAYERS[group]}")

        # Track grid and region along the edge
        for name in on_edge:
            _, along, layer = placement[name]
            if layer in TRACKS:
                offset, step = (round(value * units) for value in TRACKS[layer])
                if (along - 2 * offset) % (2 * step):
                    report.add("grid", f"{name} at {microns(along, units)} um is off the {layer} track grid")
            low, high = 2 * round(begin * units), 2 * round(end * units)
            if begin == end:
                # Accept a fixed pin on the track nearest its planned centre, because that centre need not lie on the grid.
                tolerance = round(TRACKS[GROUP_LAYERS[group]][1] * units)
                low, high = low - tolerance, high + tolerance
            if not low <= along <= high:
                report.add("region", f"{name} at {microns(along, units)} um is outside the {group} region {begin:.3f} to {end:.3f}")

        # Order within the group
        for before, after in zip(on_edge, on_edge[1:]):
            if placement[after][1] <= placement[before][1]:
                report.add("order", f"{after} at {microns(placement[after][1], units)} um is not beyond "
                                    f"{before} at {microns(placement[before][1], units)} um")

    # Groups of an edge in their order, without interleaving
    def places_on(group, edge):
        return [placement[name][1] for name in members[group] if name in placement and placement[name][0] == edge]

    for edge, groups in EDGES.items():
        names = [group[0] for group in groups]
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                first_places, second_places = places_on(first, edge), places_on(second, edge)
                if not first_places or not second_places:
                    continue
                last, start = max(first_places), min(second_places)
                if last >= start:
                    crossing = sum(place >= start for place in first_places) + sum(place <= last for place in second_places)
                    report.add("interleave", f"{first} and {second} interleave on the {edge} edge ({crossing} pins "
                                             f"between {microns(start, units)} and {microns(last, units)} um)")

    # Pitch of all pins on one layer of an edge
    by_layer = {}
    for name, (edge, along, layer) in placement.items():
        by_layer.setdefault((edge, layer), []).append((along, name))
    for (edge, layer), places in by_layer.items():
        if layer not in TRACKS:
            continue
        places.sort()
        limit = 2 * PITCH_TRACKS * round(TRACKS[layer][1] * units)
        for (first_place, first), (second_place, second) in zip(places, places[1:]):
            distance = second_place - first_place
            if distance < limit:
                report.add("pitch", f"{first} and {second} on {layer} of the {edge} edge are {microns(distance, units)} um apart, "
                                    f"less than {microns(limit, units)}")

    # Table of the groups
    for edge, groups in EDGES.items():
        show(f"{edge} edge, {DIRECTIONS[edge]}")
        for group, *_ in groups:
            names = [name for name in members[group] if placement.get(name, ("",))[0] == edge]
            if not names:
                show(f"  {group:9s} no pins on this edge")
                continue
            layers = sorted({placement[name][2] for name in names})
            places = sorted(placement[name][1] for name in names)
            pitches = []
            for layer in layers:
                same = sorted(placement[name][1] for name in names if placement[name][2] == layer)
                pitches += [second - first for first, second in zip(same, same[1:])]
            pitch = f"{microns(min(pitches), units)} um" if pitches else "-"
            show(f"  {group:9s} {len(names):4d} pins  {'+'.join(layers):5s} {microns(places[0], units):>8s} to "
                 f"{microns(places[-1], units):>8s} um  pitch {pitch}")

    if lef_path:
        compare_lef(lef_path, design, signal_pins, report, show)
    if reference_path:
        compare_reference(reference_path, "DEF", signal_pins, report, show)
        if lef_path:
            _, lef_pins = read_lef(lef_path)
            lef_signals = {}
            for name, pin in lef_pins.items():
                if name in SUPPLIES or pin["use"] in ("POWER", "GROUND") or len(pin["shapes"]) != 1:
                    continue
                layer, rect = pin["shapes"][0]
                lef_signals[name] = {"placed": True, "layer": layer, "box": rect}
            compare_reference(reference_path, "LEF", lef_signals, report, show)
    return report


def compare_reference(reference_path, source, pins, report, show):
    """Every signal pin must lie where and on the layer that the reference abstract puts it (the speed grade
    against release 1.0's abstract, so that the block drops into release 1.0's slot)."""
    show(f"reading reference LEF {reference_path} for the {source} pins")
    _, reference_pins = read_lef(reference_path)
    reference = {name: pin for name, pin in reference_pins.items()
                 if name not in SUPPLIES and pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(reference) - set(pins)):
        report.add("reference", f"{name} of the reference is missing from the {source}")
    for name in sorted(set(pins) - set(reference)):
        report.add("reference", f"{name} of the {source} is not in the reference")
    same = 0
    for name in sorted(set(reference) & set(pins)):
        shapes = reference[name]["shapes"]
        pin = pins[name]
        if len(shapes) != 1:
            report.add("reference", f"{name} has {len(shapes)} shapes in the reference, not one")
            continue
        layer, rect = shapes[0]
        if not pin["placed"]:
            report.add("reference", f"{name} is not placed in the {source}")
            continue
        if layer != pin["layer"] or any(abs(got - want) > LEF_TOLERANCE for got, want in zip(rect, pin["box"])):
            report.add("reference", f"{name} differs from the reference in the {source}: {source} {pin['layer']} "
                                    f"{' '.join(f'{value:g}' for value in pin['box'])}, reference {layer} "
                                    f"{' '.join(f'{value:g}' for value in rect)}")
            continue
        same += 1
    show(f"  {same} of {len(reference)} signal pins of the {source} at their reference position and layer")


def compare_lef(lef_path, design, signal_pins, report, show):
    """Every signal pin of the abstract must have the layer and rectangle of the DEF pin."""
    show(f"reading LEF {lef_path}")
    size, lef_pins = read_lef(lef_path)
    lef_signals = {name: pin for name, pin in lef_pins.items()
                   if name not in SUPPLIES and pin["use"] not in ("POWER", "GROUND")}
    show(f"  {len(lef_signals)} signal pins, size {size[0]:.3f} x {size[1]:.3f} um")
    if any(abs(got - want) > LEF_TOLERANCE for got, want in zip(size, design.die[2:])):
        report.add("lef", f"the LEF size {size[0]:.3f} x {size[1]:.3f} differs from the DEF die")
    for name in sorted(set(signal_pins) - set(lef_signals)):
        report.add("lef", f"{name} is missing from the LEF")
    for name in sorted(set(lef_signals) - set(signal_pins)):
        report.add("lef", f"{name} in the LEF is not a pin of the DEF")
    for name in sorted(set(lef_signals) & set(signal_pins)):
        shapes = lef_signals[name]["shapes"]
        pin = signal_pins[name]
        if len(shapes) != 1:
            report.add("lef", f"{name} has {len(shapes)} shapes in the LEF, not one")
            continue
        layer, rect = shapes[0]
        if not pin["placed"]:
            continue
        if layer != pin["layer"] or any(abs(got - want) > LEF_TOLERANCE for got, want in zip(rect, pin["box"])):
            report.add("lef", f"{name} differs from the DEF: LEF {layer} {' '.join(f'{value:g}' for value in rect)}, "
                              f"DEF {pin['layer']} {' '.join(f'{value:g}' for value in pin['box'])}")


def verdict(report, show=print):
    counts = report.rules()
    if not counts:
        show("PASS every signal pin follows the pin plan")
        return 0
    listing = report.listing()
    for text in listing:
        show(f"  {text}")
    total = len(report.violations)
    if len(listing) < total:
        show(f"  ... {total - len(listing)} more")
    summary = ", ".join(f"{count} {rule}" for rule, count in counts.items())
    show(f"FAIL {total} violations of the pin plan ({summary})")
    return 1


# Broken copies for the self-test

PIN_STATEMENT = re.compile(r"^[ \t]*- (\S+) .*?;\n", re.M | re.S)
LAYER_PART = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE_PART = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class DefCopy:
    """The header and pins of a DEF, to be edited and written out."""

    def __init__(self, path):
        text = Path(path).read_text()
        die = re.search(r"^DIEAREA .*\n", text, re.M)
        pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", text, re.M | re.S)
        if not die or not pins:
            raise FormatError(f"{path}: no DIEAREA or PINS section to copy")
        self.header = text[:die.end()]
        self.statements = [match.group(0) for match in PIN_STATEMENT.finditer(pins.group(1))]
        self.names = [plain(match.group(1)) for match in PIN_STATEMENT.finditer(pins.group(1))]
        size = [int(value) for value in die.group(0).replace("(", " ").replace(")", " ").split()[1:5]]
        self.width = size[2]
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise FormatError(f"{path}: no UNITS DISTANCE MICRONS to copy with")
        self.units = int(units.group(1))

    def index(self, name):
        return self.names.index(name)

    def geometry(self, name):
        statement = self.statements[self.index(name)]
        layer, place = LAYER_PART.search(statement), PLACE_PART.search(statement)
        return layer, place

    def set_geometry(self, name, layer_text, place_text):
        position = self.index(name)
        statement = LAYER_PART.sub(lambda _: layer_text, self.statements[position], count=1)
        self.statements[position] = PLACE_PART.sub(lambda _: place_text, statement, count=1)

    def swap(self, first, second):
        (first_layer, first_place), (second_layer, second_place) = self.geometry(first), self.geometry(second)
        self.set_geometry(first, second_layer.group(0), second_place.group(0))
        self.set_geometry(second, first_layer.group(0), first_place.group(0))

    def remove(self, name):
        position = self.index(name)
        del self.statements[position]
        del self.names[position]

    def write(self, path):
        body = "".join(self.statements)
        Path(path).write_text(f"{self.header}\nPINS {len(self.statements)} ;\n{body}END PINS\n\nEND DESIGN\n")
        return path


def self_test(def_path, netlist_path, lef_path, work, reference_path=None):
    """The clean input must pass, and every broken copy must fail with its own message."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"self-test in {work}")
    results = []

    def quiet(_text):
        pass

    def run_case(name, marker, def_file, netlist_file=netlist_path, lef_file=None):
        try:
            report = check(def_file, netlist_file, lef_file, show=quiet, reference_path=reference_path)
            texts = [text for _, text in report.violations]
        except FormatError as error:
            texts = [f"cannot read: {error}"]
        if marker is None:
            ok = not texts
            detail = "no violations" if ok else f"{len(texts)} violations, first: {texts[0]}"
        else:
            hits = [text for text in texts if marker in text]
            ok = bool(hits)
            detail = f"'{hits[0]}'" if ok else (f"no '{marker}' among {len(texts)} violations" if texts else "no violations")
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        results.append(ok)
        return ok

    clean_passes = run_case("clean input", None, def_path, lef_file=lef_path)
    if not clean_passes:
        print("FAIL self-test: the clean input does not pass, so the broken copies prove nothing")
        return 1

    ports = read_ports(netlist_path)
    members = assign_groups(ports, Report())
    clean = DefCopy(def_path)
    run_case("clean copy", None, clean.write(work / "clean.def"))

    # Swap two bits of the first bus in the port list
    bus = next(bits for _, bits in ports if len(bits) > 2)
    copy = DefCopy(def_path)
    copy.swap(bus[1], bus[2])
    run_case(f"swapped bits {bus[1]} and {bus[2]}", f"{bus[2]} at", copy.write(work / "swapped_bits.def"))

    # Mirror one pin of the west edge onto the east edge
    west_pins = members[EDGES["west"][0][0]]
    moved = west_pins[len(west_pins) // 2]
    copy = DefCopy(def_path)
    layer, place = copy.geometry(moved)
    x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
    copy.set_geometry(moved, f"+ LAYER {layer.group(1)} ( {-x1} {y0} ) ( {-x0} {y1} )",
                      f"+ PLACED ( {copy.width - int(place.group(2))} {place.group(3)} ) N")
    run_case(f"{moved} on the east edge", f"{moved} is on the east edge", copy.write(work / "wrong_edge.def"))

    # Put one pin of the north edge on a layer of the east and west edges
    moved = members[EDGES["north"][0][0]][3]
    copy = DefCopy(def_path)
    layer, place = copy.geometry(moved)
    wrong_layer = EDGE_LAYERS["east"][0]
    copy.set_geometry(moved, layer.group(0).replace(f"LAYER {layer.group(1)} ", f"LAYER {wrong_layer} "), place.group(0))
    run_case(f"{moved} on {wrong_layer}", f"{moved} is on {wrong_layer}", copy.write(work / "wrong_layer.def"))

    # Where the plan keeps the east edge off M6, put one east pin there
    if "M6" not in EDGE_LAYERS["east"]:
        moved = members[EDGES["east"][1][0]][5]
        copy = DefCopy(def_path)
        layer, place = copy.geometry(moved)
        copy.set_geometry(moved, layer.group(0).replace(f"LAYER {layer.group(1)} ", "LAYER M6 "), place.group(0))
        run_case(f"{moved} on M6", f"{moved} is on M6, the east edge takes M4", copy.write(work / "east_on_m6.def"))

    # Exchange the last pin of one east group with the first of the next
    first_group, second_group = EDGES["east"][0][0], EDGES["east"][1][0]
    copy = DefCopy(def_path)
    copy.swap(members[first_group][-1], members[second_group][0])
    run_case(f"{first_group} and {second_group} interleaved", f"{first_group} and {second_group} interleave",
             copy.write(work / "interleaved.def"))

    # Drop one pin
    dropped = members[EDGES["south"][-1][0]][0]
    copy = DefCopy(def_path)
    copy.remove(dropped)
    run_case(f"{dropped} missing", f"{dropped} is missing from the DEF", copy.write(work / "missing_pin.def"))

    # Break the syntax of one pin statement
    copy = DefCopy(def_path)
    position = copy.index(bus[0])
    copy.statements[position] = copy.statements[position].replace("- ", "", 1)
    run_case("unreadable pin statement", "cannot read", copy.write(work / "unreadable.def"))

    # Against a reference abstract: one pin moved two tracks along its edge in the DEF, within its region and order
    if reference_path:
        moved = members[EDGES["north"][0][0]][len(members[EDGES["north"][0][0]]) // 2]
        copy = DefCopy(def_path)
        layer, place = copy.geometry(moved)
        step = PITCH_TRACKS * TRACKS[layer.group(1)][1]
        shift = round(step * copy.units)
        copy.set_geometry(moved, layer.group(0),
                          f"+ {place.group(1)} ( {int(place.group(2)) + shift} {place.group(3)} ) {place.group(4)}")
        run_case(f"{moved} moved in the DEF against the reference", f"{moved} differs from the reference in the DEF",
                 copy.write(work / "moved_from_reference.def"))

    # A netlist without the module header
    broken_netlist = work / "no_header.v"
    broken_netlist.write_text(f"module {TOP}_shell;\nendmodule\n")
    run_case("netlist without the port list", "no port list", def_path, netlist_file=broken_netlist)

    # Abstract with one east pin moved two tracks along the edge, and with it dropped
    if lef_path:
        text = Path(lef_path).read_text()
        pin = members[EDGES["east"][-1][0]][0]
        block = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", text, re.M | re.S)
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", block.group(0)) if block else None
        if not rect:
            print(f"FAIL self-test: no PIN {pin} with a RECT in {lef_path}")
            return 1
        shift = PITCH_TRACKS * TRACKS[EDGE_LAYERS["east"][0]][1]
        shifted = " ".join(f"{float(value) + (shift if index % 2 else 0):.3f}" for index, value in enumerate(rect.groups()))
        moved_block = block.group(0).replace(rect.group(0), f"RECT  {shifted}")
        (work / "moved.lef").write_text(text.replace(block.group(0), moved_block))
        run_case(f"{pin} moved in the LEF", f"{pin} differs from the DEF", def_path, lef_file=work / "moved.lef")
        if reference_path:
            run_case(f"{pin} moved in the LEF against the reference", f"{pin} differs from the reference in the LEF",
                     def_path, lef_file=work / "moved.lef")
        (work / "dropped.lef").write_text(text.replace(block.group(0), ""))
        run_case(f"{pin} dropped from the LEF", f"{pin} is missing from the LEF", def_path, lef_file=work / "dropped.lef")

    failed = results.count(False)
    if failed:
        print(f"FAIL self-test: {failed} of {len(results)} cases")
        return 1
    print(f"PASS self-test: the clean input and its copy pass, and all {len(results) - 2} broken inputs fail")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", choices=sorted(PLANS), default="release-1.0", help="pin plan of the design")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the port order")
    parser.add_argument("--lef", help="abstract of the block, compared pin by pin with the DEF")
    parser.add_argument("--reference", help="abstract whose pin positions and layers every pin must keep (release 1.0's)")
    parser.add_argument("--self-test", action="store_true", help="show that the check fails on broken copies")
    parser.add_argument("--work", default="build/flow/pin_order", help="folder for the broken copies")
    args = parser.parse_args()
    global DIE, EDGES, EDGE_LAYERS
    DIE, EDGES, EDGE_LAYERS = PLANS[args.plan]
    print(f"pin plan {args.plan}")

    try:
        if args.self_test:
            return self_test(args.def_path, args.netlist, args.lef, args.work, args.reference)
        report = check(args.def_path, args.netlist, args.lef, reference_path=args.reference)
    except FormatError as error:
        print(f"FAIL cannot read: {error}")
        return 1
    return verdict(report)


if __name__ == "__main__":
    sys.exit(main())
