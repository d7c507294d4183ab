#!/usr/bin/env python3
"""Cell count by unit of a flat netlist whose instance names keep the unit's instance name."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")


class FormatError(Exception):
    """A netlist that the count cannot read."""


def read_areas(lib_dir):
    areas = {}
    if lib_dir is None:
        return areas
    files = sorted(Path(lib_dir).glob("*.lib"))
    if not files:
        raise FormatError(f"no Liberty files in {lib_dir}")
    for path in files:
        cell = None
        for line in path.read_text().splitlines():
            match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"^\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def statements(text):
    """Statements of the one module in the file, without comments and attributes."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        raise FormatError(f"{len(modules)} modules in the netlist; a flat netlist has one")
    body = text[text.index("module"):]
    end = body.rfind("endmodule")
    if end < 0:
        raise FormatError("no endmodule")
    body = body[:end]
    parts = [" ".join(part.split()) for part in body.split(";")]
    return [part for part in parts if part]


def unit_of(name):
    name = name.lstrip("\\")
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    return "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", default=None, help="Liberty files for cell areas")
    args = parser.parse_args()

    try:
        areas = read_areas(args.lib_dir)
        parts = statements(Path(args.netlist).read_text())
    except (FormatError, OSError) as error:
        print(f"FAIL cannot run: {error}")
        return 1

    cells = defaultdict(int)
    registers = defaultdict(int)
    macros = defaultdict(int)
    area = defaultdict(float)
    for part in parts[1:]:
        if DECLARATION.match(part) or part.startswith("assign "):
            continue
        match = INSTANCE.match(part)
        if not match:
            print(f"FAIL cannot run: cannot read '{part[:80]}'")
            return 1
        master, name = match.groups()
        unit = unit_of(name)
        if master.startswith("fakeram"):
            macros[unit] += 1
            continue
        cells[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1
        if areas:
            if master not in areas:
                print(f"FAIL cannot run: no area for {master}")
                return 1
            area[unit] += areas[master]

    if not cells:
        print("FAIL cannot run: no cells in the netlist")
        return 1
    header = f"{'unit':22s} {'cells':>8s} {'registers':>10s} {'macros':>7s}" + (f" {'area um2':>10s}" if areas else "")
    print(header)
    for unit in sorted(cells, key=lambda item: -cells[item]):
        line = f"{unit:22s} {cells[unit]:8d} {registers[unit]:10d} {macros[unit]:7d}"
        if areas:
            line += f" {area[unit]:10.1f}"
        print(line)
    total = f"{'total':22s} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(macros.values()):7d}"
    if areas:
        total += f" {sum(area.values()):10.1f}"
    print(total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
