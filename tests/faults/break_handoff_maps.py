#!/usr/bin/env python3
"""Broken hand-off test maps"""

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_mbist_map
import check_scan_chains

CASES = {
    "chains": ["swapped", "dropped", "length", "empty", "unreadable"],
    "map": ["swapped", "missing", "controller", "empty", "unreadable"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(CASES), help="scan chain list or memory test map")
    parser.add_argument("case")
    parser.add_argument("file", help="the list or map, changed in place")
    options = parser.parse_args()
    if options.case not in CASES[options.kind]:
        parser.error(f"the {options.kind} cases are {', '.join(CASES[options.kind])}")

    path = Path(options.file)
    print(f"break_handoff_maps: reading {path}")
    text = path.read_text()

    # Spoil one line as the self-test does, or let the check's own writer make the broken copy
    if options.case != "unreadable":
        module = check_scan_chains if options.kind == "chains" else check_mbist_map
        os.replace(module.write_broken(path, path.parent, options.case), path)
    elif options.kind == "chains":
        path.write_text(text.replace("\n  ", "\n  half a line ", 1))
    else:
        path.write_text(text + "19 u_mbist_order\n")

    old, new = Counter(text.splitlines()), Counter(path.read_text().splitlines())
    print(f"break_handoff_maps: {options.kind} {options.case}: {sum((old - new).values())} lines removed, "
          f"{sum((new - old).values())} added, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
