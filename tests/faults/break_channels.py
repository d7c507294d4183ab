#!/usr/bin/env python3
"""Broken channel record of a floorplan, for the channel density check"""

import argparse
import sys
from pathlib import Path


def unreadable_line(text):
    return text + "channel half a line\n", "a line cut short appended"


def empty_box(text):
    lines = text.splitlines(keepends=True)
    fields = lines[0].split()
    fields[4] = fields[2]
    lines[0] = " ".join(fields) + "\n"
    return "".join(lines), f"channel {fields[1]} given no width"


CASES = {"unreadable-line": unreadable_line, "empty-box": empty_box}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("file", help="channel record, changed in place")
    options = parser.parse_args()
    path = Path(options.file)
    text, detail = CASES[options.case](path.read_text())
    path.write_text(text)
    print(f"break_channels: {options.case}: {detail}, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
