#!/usr/bin/env python3
"""Broken end lists of the flow, for the count of setup ends by class"""

import argparse
import sys
from pathlib import Path


def cut(lines):
    # Drop the closing count and the last end, as a list written by a stage that stopped would be
    body = [line for line in lines if not line.startswith("# end of list")]
    return body[:-1] if len(body) > 1 else body, "closing count and last end dropped"


def unknown_kind(lines):
    changed = list(lines)
    for index, line in enumerate(changed):
        if not line.startswith("#"):
            fields = line.split()
            fields[1] = "latch"
            changed[index] = " ".join(fields)
            return changed, f"line {index + 1} given an unknown kind"
    return None, "no end to change"


CASES = {"cut": cut, "unknown-kind": unknown_kind}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("file", help="end list, changed in place")
    options = parser.parse_args()
    path = Path(options.file)
    lines = path.read_text().splitlines()
    changed, detail = CASES[options.case](lines)
    if changed is None or changed == lines:
        print(f"break_end_list: {options.case} changed nothing ({detail})")
        return 1
    path.write_text("\n".join(changed) + "\n")
    print(f"break_end_list: {options.case}: {detail}, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
