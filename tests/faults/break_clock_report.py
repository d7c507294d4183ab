#!/usr/bin/env python3
"""Broken clock arrival files"""

import argparse
import random
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from clock_report import read_arrivals

CORNER = "SS"
OFFSET_PS = 40.0


def moved_register(path):
    # Move one port register 40 ps past the mean of all registers
    corner = read_arrivals(path)[CORNER]
    mean = statistics.fmean({**corner["port"], **corner["core"]}.values())
    moved = random.Random(1).choice(sorted(corner["port"]))
    lines = []
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["corner"]:
            current = fields[1]
        if current == CORNER and len(fields) == 3 and fields[1] == moved:
            line = f"{fields[0]} {fields[1]} {mean + OFFSET_PS:.3f}"
        lines.append(line)
    return lines, f"{moved} at {CORNER} moved to {OFFSET_PS:g} ps after the mean"


def unreadable_line(path):
    lines = path.read_text().splitlines()
    return lines[:3] + ["port half a line"] + lines[3:], "line 4 cut short"


CASES = {"moved-register": moved_register, "unreadable-line": unreadable_line}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("report", help="clock arrival file, changed in place")
    options = parser.parse_args()

    path = Path(options.report)
    print(f"break_clock_report: reading {path}")
    lines, detail = CASES[options.case](path)
    path.write_text("\n".join(lines) + "\n")
    print(f"break_clock_report: {options.case}: {detail}, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
