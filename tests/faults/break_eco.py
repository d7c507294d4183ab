#!/usr/bin/env python3
"""Broken copies of the host fence ECO's results"""

import argparse
import re
import sys
from pathlib import Path

REGISTER = r"\u_port_control.fence_cause[0][3]$_DFFE_PP_ "
LIST_NAME = r"u_port_control.fence_cause\[0\]\[3\]$_DFFE_PP_"
GATED = r"\u_pipeline.head_register_ok$_DFF_P_ "


def clock_of(text, instance):
    start = text.index(instance)
    match = re.compile(r"\.CLK\(([^)]*)\)").search(text, start)
    return match


def gated_clock(path):
    """Clock the port 0 host cause register from the head clock gate's output."""
    text = path.read_text()
    gated = clock_of(text, GATED).group(1).strip()
    target = clock_of(text, REGISTER)
    print(f"break_eco: {REGISTER.strip()} moves from {target.group(1).strip()} to {gated}")
    path.write_text(text[:target.start(1)] + gated + text[target.end(1):])


def chain_without_register(path):
    """Drop the port 0 host cause register from the scan chain list, with the header still counting it."""
    lines = path.read_text().splitlines()
    kept = [line for line in lines if line.strip() != LIST_NAME]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"break_eco: {LIST_NAME} is not listed once in {path}")
    print(f"break_eco: {LIST_NAME} dropped from {path}")
    path.write_text("\n".join(kept) + "\n")


CASES = {"gated-clock": gated_clock, "chain-without-register": chain_without_register}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("file", help="the routed netlist or the chain list, changed in place")
    options = parser.parse_args()
    CASES[options.case](Path(options.file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
