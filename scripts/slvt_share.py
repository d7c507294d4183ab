#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF."""

import argparse
import re
import sys
from collections import Counter

from def_reader import Def, FormatError

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share allowed")
    args = parser.parse_args()

    try:
        design = Def(args.def_file)
    except (FormatError, OSError) as error:
        print(f"FAIL cannot run: {error}")
        return 1

    counts = Counter()
    unknown = []
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith("fakeram") or PHYSICAL_ONLY.match(master):
            continue
        match = THRESHOLD.search(master)
        if not match:
            unknown.append(master)
            continue
        counts[NAMES[match.group(1)]] += 1
    if unknown:
        print(f"FAIL cannot run: no threshold in {len(unknown)} cells, first {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL cannot run: no standard cells")
        return 1

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:7d} {100 * counts[flavour] / total:6.1f}%")
    share = counts["SLVT"] / total
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} SLVT share: {100 * share:.1f}% of {total} cells, at most {100 * args.limit:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
