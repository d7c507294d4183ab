"""List the worst points of the static drop that a sign-off ir check found, and what lies around each.

Usage: ir_hotspots.py --supply V [--count N] [--window UM] RUN_FOLDER
       ir_hotspots.py --self-test

RUN_FOLDER is the output folder of a sign-off run that ran the ir check (signoff run CONFIG --only ir --out
FOLDER, or a whole sign-off). The script reads ir/NET.voltage.csv of VDD and VSS, one line a cell pin with its
voltage (names compared without the backslashes of escaped names), and power/instances.tsv, the power of each instance on the workload. For each rail it prints the
percentiles of the drop over the cells that draw power, then the N worst distinct points: drop, instance,
cell, the power of the cells in a square of WINDOW um centred on the point, and the drop of the rail 2 um
to either side of the point along the same row (the nearest pins within 0.1 um of its y). A rail end that a
strap reaches only from one side shows as a steep fall along the row in a square of little power. A line that
can't be read fails the script. --self-test writes a small run folder, reads it, and shows that a line that
can't be read, a missing file and a folder without powered cells fail.
"""

import argparse
import csv
import os
import subprocess
import sys
import tempfile


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:1] != ["Instance"] or header[-1] != "Voltage":
            sys.exit(f"ir_hotspots: {path} has no Instance ... Voltage header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"ir_hotspots: {path}:{number} has {len(row)} fields")
            try:
                points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                sys.exit(f"ir_hotspots: {path}:{number} can't be read: {row}")
    if not points:
        sys.exit(f"ir_hotspots: {path} holds no points")
    return points


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[0] != "instance" or "total_w" not in header:
            sys.exit(f"ir_hotspots: {path} has no instance ... total_w header")
        column = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                power[row[0].replace("\\", "")] = (row[1], float(row[column]))
            except (IndexError, ValueError):
                sys.exit(f"ir_hotspots: {path}:{number} can't be read: {row}")
    return power


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def drop_mv(net, supply, volt):
    """VDD drops below the supply, VSS rises above 0 V"""
    return (supply - volt) * 1e3 if net == "VDD" else volt * 1e3


def report(net, points, power, supply, count, window):
    drops = [drop_mv(net, supply, volt) for _, _, _, volt in points]
    live = [d for (name, _, _, _), d in zip(points, drops) if power.get(name, ("", 0.0))[1] > 0.0]
    if not live:
        sys.exit(f"ir_hotspots: no {net} point belongs to a cell that draws power")
    print(f"{net}: {len(points)} pins, {len(live)} of cells that draw power")
    print(f"  drop over those cells, mV: P50 {percentile(live, 0.5):.2f}  P90 {percentile(live, 0.9):.2f}"
          f"  P99 {percentile(live, 0.99):.2f}  worst {max(live):.2f}")
    print(f"  worst points (drop over all pins, mV), power in a {window:g} um square, drop 2 um west and east on the row:")
    order = sorted(range(len(points)), key=lambda index: drops[index], reverse=True)
    shown = []
    for index in order:
        name, x, y, _ = points[index]
        if any(abs(x - sx) < window and abs(y - sy) < window for sx, sy in shown):
            continue
        shown.append((x, y))
        half = window / 2
        square = sum(power.get(other, ("", 0.0))[1] for other, ox, oy, _ in points
                     if abs(ox - x) <= half and abs(oy - y) <= half)
        row = [(ox, drop_mv(net, supply, ov)) for _, ox, oy, ov in points if abs(oy - y) <= 0.1]
        sides = []
        for target in (x - 2.0, x + 2.0):
            near = min(row, key=lambda item: abs(item[0] - target))
            sides.append(f"{near[1]:.2f}" if abs(near[0] - target) <= 0.5 else "none")
        cell = power.get(name, ("?", 0.0))[0]
        print(f"  {drops[index]:6.2f}  ({x:8.3f}, {y:8.3f})  {name} {cell}  {square * 1e3:.3f} mW"
              f"  west {sides[0]}  east {sides[1]}")
        if len(shown) == count:
            break


def write_run(folder, vdd_lines, power_lines):
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    with open(os.path.join(folder, "ir", "VDD.voltage.csv"), "w") as handle:
        handle.write(header + "".join(f"{line}\n" for line in vdd_lines))
    with open(os.path.join(folder, "ir", "VSS.voltage.csv"), "w") as handle:
        handle.write(header + "a,VSS,M1,1.0,1.08,0.002\nb,VSS,M1,1.5,1.08,0.001\nf,VSS,M1,3.0,1.08,0.0005\n")
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        handle.write("".join(f"{line}\n" for line in power_lines))


def self_test():
    good_vdd = ["a,VDD,M1,1.0,1.08,0.621", "b,VDD,M1,1.5,1.08,0.625", "f,VDD,M1,3.0,1.08,0.628"]
    good_power = ["a\tINVx1\t0\t0\t0\t1e-6", "b\tINVx1\t0\t0\t0\t2e-6", "f\tFILLER\t0\t0\t0\t0.0"]
    cases = [
        ("good", good_vdd, good_power, 0, "9.00  (   1.000,    1.080)  a INVx1"),
        ("unreadable", good_vdd[:2] + ["c,VDD,M1,2.0,oops,0.62"], good_power, 1, "can't be read"),
        ("unpowered", good_vdd, [line.replace("1e-6", "0.0").replace("2e-6", "0.0") for line in good_power], 1,
         "no VDD point belongs to a cell that draws power"),
        ("missing", None, good_power, 1, "is missing"),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for name, vdd, power, code, marker in cases:
            folder = os.path.join(work, name)
            write_run(folder, vdd or [], power)
            if vdd is None:
                os.remove(os.path.join(folder, "ir", "VDD.voltage.csv"))
            result = subprocess.run([sys.executable, __file__, "--supply", "0.63", folder],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            ok = result.returncode == code and marker in output
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}, "
                  + (f"'{marker}' reported" if marker in output else f"no '{marker}' in: {output.strip()[-300:]}"))
    print(f"self-test: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--supply", type=float)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--window", type=float, default=20.0)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("run", nargs="?")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    if args.supply is None or args.run is None:
        parser.error("--supply and RUN_FOLDER are needed")
    power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    for net in ("VDD", "VSS"):
        path = os.path.join(args.run, "ir", f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"ir_hotspots: {path} is missing")
        report(net, read_voltages(path), power, args.supply, args.count, args.window)


if __name__ == "__main__":
    main()
