"""Print the testbench's runs, one line of plusargs each, from the design description.

Usage: bench_runs.py DESIGN_JSON

The macro enable check repeats every run that the sign-off command runs, so it reads the same list.
"""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bench_runs.py DESIGN_JSON")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit("bench_runs: the design description lists no runs")
    for run in runs:
        print(run)


if __name__ == "__main__":
    main()
