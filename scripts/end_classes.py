#!/usr/bin/env python3
"""Counts of setup ends below 0 ps and below a margin, by class and by unit, from an end list of the flow or
from the sign-off command's timing facts (timing/MODE/CORNER/sta.tsv of a run folder, with --sta).

The flow's report_stage writes REPORTS/<stage>_ends_ss.txt: every setup end at SS below 30 ps, one line each,
"slack_ps start_kind end_kind startpoint endpoint", where a kind is port, sram or cell. An end's class is
port hop (either end a port), SRAM read (the start an SRAM pin), SRAM input (the end an SRAM pin) or register to
register. Its unit is the top-level instance of its inner end (the end, or the start where the end is a port).
A line that can't be read, a list without its closing count or a count that differs from the lines fails.
In the sign-off facts, an end's slack is a "slack max setup" row (ns) and an SRAM pin is a "macro_pin" row; facts
without any setup row fail.
"""

import argparse
import re
import sys
from collections import Counter

CLASSES = ("port hop", "SRAM read", "SRAM input", "register to register")
KINDS = ("port", "sram", "cell")
CLOSING = re.compile(r"^# end of list: (\d+) ends$")


class ListError(Exception):
    pass


def end_class(start_kind, end_kind):
    if start_kind == "port" or end_kind == "port":
        return "port hop"
    if start_kind == "sram":
        return "SRAM read"
    if end_kind == "sram":
        return "SRAM input"
    return "register to register"


def unit_of(pin):
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "(top)"


def read_ends(path):
    ends = []
    closing = None
    limit = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("#"):
                match = CLOSING.match(line)
                if match:
                    closing = int(match.group(1))
                elif number == 1:
                    found = re.search(r"below (\S+) ps", line)
                    if not found:
                        raise ListError(f"{path}:{number}: no limit in the heading")
                    limit = float(found.group(1))
                else:
                    raise ListError(f"{path}:{number}: unreadable comment: {line}")
                continue
            if closing is not None:
                raise ListError(f"{path}:{number}: a line after the closing count")
            fields = line.split()
            if len(fields) != 5 or fields[1] not in KINDS or fields[2] not in KINDS:
                raise ListError(f"{path}:{number}: unreadable line: {line}")
            try:
                slack = float(fields[0])
            except ValueError:
                raise ListError(f"{path}:{number}: unreadable slack: {line}") from None
            ends.append((slack, fields[1], fields[2], fields[3], fields[4]))
    if limit is None:
        raise ListError(f"{path}: no heading")
    if closing is None:
        raise ListError(f"{path}: no closing count, the list is cut short")
    if closing != len(ends):
        raise ListError(f"{path}: the closing count is {closing}, the list has {len(ends)} ends")
    return limit, ends


def read_sta(path, limit):
    """Every setup end of the sign-off's facts, worst first, in the end list's form (the counts take those below
    the limit)."""
    macro_pins = set()
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) == 2:
                macro_pins.add(fields[1])
            elif fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
                if len(fields) != 7:
                    raise ListError(f"{path}:{number}: unreadable slack row")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise ListError(f"{path}:{number}: unreadable slack {fields[4]}") from None
                rows.append((slack, fields[6], fields[5]))
    if not rows:
        raise ListError(f"{path}: no setup slack rows")

    def kind(pin):
        if "/" not in pin:
            return "port"
        return "sram" if pin in macro_pins else "cell"
    ends = [(slack, kind(start), kind(end), start, end) for slack, start, end in sorted(rows)]
    return limit, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="an end list of the flow, or the sign-off's sta.tsv with --sta")
    parser.add_argument("--sta", action="store_true", help="read the sign-off's timing facts")
    parser.add_argument("--margin", type=float, default=30.0, help="second count's limit in ps (at most the list's)")
    parser.add_argument("--worst", type=int, default=10, help="worst ends to show")
    args = parser.parse_args()

    try:
        limit, ends = read_sta(args.ends, args.margin) if args.sta else read_ends(args.ends)
    except (ListError, OSError) as error:
        print(f"FAIL cannot run: {error}")
        return 1
    if args.margin > limit:
        print(f"FAIL cannot run: the list holds ends below {limit} ps, not all below {args.margin} ps")
        return 1

    below_zero = Counter()
    below_margin = Counter()
    units_zero = Counter()
    units_margin = Counter()
    for slack, start_kind, end_kind, start, end in ends:
        kind = end_class(start_kind, end_kind)
        unit = unit_of(start if end_kind == "port" else end)
        if slack < args.margin:
            below_margin[kind] += 1
            units_margin[unit] += 1
        if slack < 0:
            below_zero[kind] += 1
            units_zero[unit] += 1

    print(f"setup ends at SS in {args.ends}")
    print(f"{'class':22s} {'below 0':>8s} {'below ' + format(args.margin, 'g'):>10s}")
    for kind in CLASSES:
        print(f"{kind:22s} {below_zero[kind]:8d} {below_margin[kind]:10d}")
    print(f"{'all':22s} {sum(below_zero.values()):8d} {sum(below_margin.values()):10d}")
    print(f"{'unit':22s} {'below 0':>8s} {'below ' + format(args.margin, 'g'):>10s}")
    for unit in sorted(units_margin, key=lambda name: (-units_margin[name], name)):
        print(f"{unit:22s} {units_zero[unit]:8d} {units_margin[unit]:10d}")
    print("worst ends")
    for slack, start_kind, end_kind, start, end in ends[: args.worst]:
        print(f"  {slack:8.2f} ps  {end_class(start_kind, end_kind):20s} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
