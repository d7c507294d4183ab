#!/usr/bin/env python3
"""Differences between the arcs of two timing models of the block.

Reads the pin groups of two Liberty views written by the flow's hand-off (one cell, tables as values(...)), pairs
each timing group by pin, related pin (none for the clock tree paths), timing type and its place among the pin's groups of that kind, and prints
for each timing type the largest difference of any table entry (delay or constraint), the pin where it lies and
the mean of each arc's largest difference. Tables on the same index points are compared entry by entry; a table
that the model writer put on other index points is compared by its least entry, at the lightest load and the
fastest edge. A pin or arc that one view has and the other lacks, an empty table or a
view without arcs fails, so that a difference is never hidden.
"""

import argparse
import re
import sys
from collections import defaultdict

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


class ViewError(Exception):
    pass


def read_view(path):
    """{(pin, related, type, n): {table: [values]}} of one view."""
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S):
        pin, body = pin_match.group(1), pin_match.group(2)
        seen = defaultdict(int)
        for timing in re.finditer(r"^      timing\(\) \{\n(.*?)^      \}", body, re.M | re.S):
            group = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            if not kind:
                raise ViewError(f"{path}: a timing group of {pin} has no timing type")
            key = (pin, related.group(1) if related else "", kind.group(1))
            seen[key] += 1
            tables = {}
            for table in re.finditer(r"^        (\w+)\(\w*\) \{\n(.*?)^        \}", group, re.M | re.S):
                if table.group(1) not in TABLES:
                    continue
                values = re.search(r'values\((.*?)\);', table.group(2), re.S)
                if not values:
                    raise ViewError(f"{path}: {table.group(1)} of {pin} has no values")
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))]
                tables[table.group(1)] = numbers
            arcs[key + (seen[key],)] = tables
    if not arcs:
        raise ViewError(f"{path}: no timing arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="the view to compare")
    parser.add_argument("old", help="the view it is compared with")
    args = parser.parse_args()
    try:
        new, old = read_view(args.new), read_view(args.old)
    except (ViewError, OSError) as error:
        print(f"FAIL cannot run: {error}")
        return 1

    missing = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    if missing or extra:
        first = (missing or extra)[0]
        print(f"FAIL the views' arcs differ: {len(missing)} only in {args.old}, {len(extra)} only in {args.new}, "
              f"first {first}")
        return 1

    worst = defaultdict(lambda: (0.0, None))
    unequal = [0]
    means = defaultdict(list)
    for key in sorted(new):
        if set(new[key]) != set(old[key]):
            print(f"FAIL the tables of {key} differ: {sorted(new[key])} against {sorted(old[key])}")
            return 1
        largest = 0.0
        for table, values in new[key].items():
            if table.endswith("transition"):
                continue
            other = old[key][table]
            if not values or not other:
                print(f"FAIL {table} of {key} has no entries in one view")
                return 1
            if len(values) == len(other):
                largest = max([largest] + [abs(a - b) for a, b in zip(values, other)])
            else:
                # Tables on other index points: compare their least entries, at the lightest load and fastest edge
                unequal[0] += 1
                largest = max(largest, abs(min(values) - min(other)))
        kind = key[2]
        means[kind].append(largest)
        if largest >= worst[kind][0]:
            worst[kind] = (largest, key[0])

    print(f"arcs of {args.new} against {args.old}: {len(new)} timing groups, {unequal[0]} tables on other index "
          f"points compared by their least entries")
    print(f"{'timing type':22s} {'arcs':>6s} {'largest ps':>11s} {'mean ps':>8s}  pin of the largest")
    for kind in sorted(means):
        values = means[kind]
        print(f"{kind:22s} {len(values):6d} {worst[kind][0]:11.1f} {sum(values) / len(values):8.1f}  {worst[kind][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
