#!/usr/bin/env python3
"""Clock skew and port register check."""

import argparse
import random
import statistics
import sys
import tempfile
from pathlib import Path

KINDS = ("port", "core", "gate", "macro")


class ReportError(Exception):
    pass


def read_arrivals(path):
    """Arrivals in ps by corner, kind and clock pin, from the flow's clock arrival file."""
    corners = {}
    corner = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "corner" and len(fields) == 2:
            corner = corners.setdefault(fields[1], {kind: {} for kind in KINDS})
            continue
        if corner is None or len(fields) != 3 or fields[0] not in KINDS:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        try:
            corner[fields[0]][fields[1]] = float(fields[2])
        except ValueError:
            raise ReportError(f"{path}:{number}: no arrival time in '{line}'") from None
    return corners


def check(path, corners_needed, limit):
    """Print skew, insertion delay and port register spread; return the list of failures."""
    corners = read_arrivals(path)
    failures = []
    for name in corners_needed:
        if name not in corners:
            failures.append(f"corner {name} is missing from {path}")
            continue
        sinks = corners[name]
        registers = {**sinks["port"], **sinks["core"]}
        if not registers or not sinks["port"]:
            failures.append(f"corner {name} lists no registers or no port registers")
            continue
        times = list(registers.values())
        mean = statistics.fmean(times)
        print(f"corner {name}: {len(times)} registers, insertion min {min(times):.1f} mean {mean:.1f} "
              f"max {max(times):.1f} ps, skew {max(times) - min(times):.1f} ps")

        # Spread of the port registers against the mean of all registers
        offsets = {pin: time - mean for pin, time in sinks["port"].items()}
        worst = max(offsets, key=lambda pin: abs(offsets[pin]))
        print(f"  port registers {len(offsets)}: {min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps "
              f"against the mean, worst {worst} at {offsets[worst]:+.1f} ps")
        for kind, label in (("gate", "clock gates"), ("macro", "SRAMs")):
            if sinks[kind]:
                values = [time - mean for time in sinks[kind].values()]
                print(f"  {label} {len(values)}: {min(values):+.1f} to {max(values):+.1f} ps against the mean")

        far = sorted((pin for pin, offset in offsets.items() if abs(offset) > limit), key=lambda pin: -abs(offsets[pin]))
        for pin in far[:10]:
            print(f"  FAIL {pin} is {offsets[pin]:+.1f} ps from the mean")
        if far:
            failures.append(f"corner {name}: {len(far)} port registers more than {limit:g} ps from the mean")
    return failures


def self_test(path, corners_needed, limit):
    """The check must pass on the flow's report and fail once one port register moves 40 ps off the mean."""
    print(f"self-test on {path}")
    failures = check(path, corners_needed, limit)
    if failures:
        print("FAIL self-test: the flow's own report does not pass, so the bad copy proves nothing")
        return 1

    # Move one port register 40 ps past the mean in a copy
    corners = read_arrivals(path)
    corner = corners_needed[0]
    registers = {**corners[corner]["port"], **corners[corner]["core"]}
    mean = statistics.fmean(registers.values())
    moved = random.Random(1).choice(sorted(corners[corner]["port"]))
    lines = []
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["corner"]:
            current = fields[1]
        if current == corner and len(fields) == 3 and fields[1] == moved:
            line = f"{fields[0]} {fields[1]} {mean + 40.0:.3f}"
        lines.append(line)
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "moved.txt"
        bad.write_text("\n".join(lines) + "\n")
        print(f"moved {moved} at {corner} to 40 ps after the mean")
        moved_failures = check(bad, corners_needed, limit)

        # An unreadable line must fail as well
        broken = Path(folder) / "broken.txt"
        broken.write_text("\n".join(lines[:3] + ["port half a line"] + lines[3:]) + "\n")
        try:
            read_arrivals(broken)
            unreadable = False
        except ReportError as error:
            print(f"unreadable line refused: {error}")
            unreadable = True

    if moved_failures and unreadable:
        print("PASS self-test: the check fails on a port register 40 ps off the mean and on an unreadable line")
        return 0
    print("FAIL self-test: a bad report passed")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock arrival file written by the clock tree or routing stage")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limit", type=float, default=30.0, help="largest offset of a port register, ps")
    parser.add_argument("--self-test", action="store_true", help="show that the check fails on bad copies")
    args = parser.parse_args()

    if not Path(args.report).is_file():
        print(f"FAIL cannot run: {args.report} does not exist")
        return 1
    try:
        if args.self_test:
            return self_test(args.report, args.corners, args.limit)
        failures = check(args.report, args.corners, args.limit)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every port register within {args.limit:g} ps of the mean at {' and '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
