#!/usr/bin/env python3
"""Correlation of this flow's slack with sign-off's at the same endpoints.

pick:  reads sign-off's timing facts (timing/MODE/CORNER/sta.tsv of a sign-off run) and writes the N worst
       setup and N worst hold endpoints of each corner, one "setup|hold CORNER ENDPOINT" a line.
table: joins that list with the flow's slack at the same endpoints (flow/correlate.tcl, one file a flow
       set-up) and prints a table in reStructuredText with the differences, flow minus sign-off, in ps.

Any line that cannot be read, a missing endpoint or an empty list stops the script with an error.
"""

import argparse
import statistics
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}


class CorrelationError(Exception):
    pass


def read_facts(path):
    """Worst slack of each endpoint, by check, from the slack rows of a sign-off sta.tsv."""
    worst = {"setup": {}, "hold": {}}
    rows = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7 or fields[1] not in CHECKS:
            raise CorrelationError(f"{path}:{number}: cannot read slack row {line!r}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise CorrelationError(f"{path}:{number}: slack {fields[4]!r} is not a number")
        check = CHECKS[fields[1]]
        endpoint = fields[5]
        if endpoint not in worst[check] or slack < worst[check][endpoint][0]:
            worst[check][endpoint] = (slack, fields[6], fields[2])
        rows += 1
    if not rows:
        raise CorrelationError(f"{path}: no slack rows")
    return worst


def pick(args):
    lines = []
    for corner, path in zip(args.corners, args.facts):
        worst = read_facts(path)
        for check in ("setup", "hold"):
            ranked = sorted(worst[check].items(), key=lambda item: item[1][0])[: args.count]
            if len(ranked) < args.count:
                raise CorrelationError(f"{path}: only {len(ranked)} {check} endpoints")
            lines += [f"{check} {corner} {endpoint}" for endpoint, _ in ranked]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} endpoints to {args.output}")


def read_flow(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.replace("{", "").replace("}", "").split()
        if len(words) != 4:
            raise CorrelationError(f"{path}:{number}: cannot read {line!r}")
        check, corner, endpoint, slack = words
        slacks[(check, corner, endpoint)] = float(slack) / 1000.0  # the flow reports ps
    if not slacks:
        raise CorrelationError(f"{path}: no slack lines")
    return slacks


def table(args):
    facts = {corner: read_facts(path) for corner, path in zip(args.corners, args.facts)}
    flows = [read_flow(path) for path in args.flow]
    names = args.names or [Path(path).stem for path in args.flow]
    if len(names) != len(flows):
        raise CorrelationError("give one name for each flow file")
    keys = []
    for line in Path(args.endpoints).read_text().splitlines():
        if line.strip():
            check, corner, endpoint = line.split()
            keys.append((check, corner, endpoint))
    if not keys:
        raise CorrelationError(f"{args.endpoints}: no endpoints")
    header = ["Check", "Corner", "Endpoint", "Sign-off (ps)"]
    for name in names:
        header += [f"{name} (ps)", f"{name} - sign-off"]
    rows = []
    differences = {}
    for check, corner, endpoint in keys:
        signoff_slack = facts[corner][check].get(endpoint)
        if signoff_slack is None:
            raise CorrelationError(f"{endpoint} has no {check} slack at {corner} in sign-off's facts")
        row = [check, corner, endpoint.replace("$", "\\$"), f"{1000 * signoff_slack[0]:.1f}"]
        for name, flow in zip(names, flows):
            if (check, corner, endpoint) not in flow:
                raise CorrelationError(f"{endpoint} ({check}, {corner}) is missing from the flow's {name}")
            value = flow[(check, corner, endpoint)]
            difference = 1000 * (value - signoff_slack[0])
            differences.setdefault((name, check, corner), []).append(difference)
            row += [f"{1000 * value:.1f}", f"{difference:+.1f}"]
        rows.append(row)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    print()
    print("Differences, flow minus sign-off, in ps:")
    print()
    print(".. code-block:: text")
    print()
    for (name, check, corner), values in sorted(differences.items()):
        print(f"   {name:24s} {check:5s} {corner}: mean {statistics.mean(values):+6.2f}, "
              f"least {min(values):+6.2f}, most {max(values):+6.2f} over {len(values)} endpoints")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    picker = commands.add_parser("pick")
    picker.add_argument("--corners", nargs="+", required=True)
    picker.add_argument("--facts", nargs="+", required=True, help="sta.tsv of each corner, in the same order")
    picker.add_argument("--count", type=int, default=20)
    picker.add_argument("--output", required=True)
    joiner = commands.add_parser("table")
    joiner.add_argument("--corners", nargs="+", required=True)
    joiner.add_argument("--facts", nargs="+", required=True)
    joiner.add_argument("--endpoints", required=True)
    joiner.add_argument("--flow", nargs="+", required=True, help="outputs of flow/correlate.tcl")
    joiner.add_argument("--names", nargs="*")
    args = parser.parse_args()
    if len(args.corners) != len(args.facts):
        parser.error("give one --facts file for each corner")
    try:
        pick(args) if args.command == "pick" else table(args)
    except (CorrelationError, OSError) as error:
        print(f"timing_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
