#!/usr/bin/env python3
"""Power feed points under the C4 bumps"""

import argparse
import re
import sys

BUMP_PITCH_UM = 40.0
PAD_UM = 16.0
FEED_STEP_UM = 2.0


def read_straps(path, layer):
    """Return the die size and each supply net's straps on one layer, in um."""
    units = None
    die = None
    straps = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                wire = re.search(rf"\b{layer}\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if wire and net:
                    width, x0, y0, x1, y1 = wire.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps.setdefault(net, []).append([float(value) for value in (width, x0, y0, x1, y1)])
    if units is None or die is None or not straps:
        raise SystemExit(f"bump_sources: {path} has no units, die area or {layer} straps")
    scale = 1.0 / units
    die_um = (die[2] * scale, die[3] * scale)
    return die_um, {net: [[value * scale for value in strap] for strap in found] for net, found in straps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the top straps
    (width, height), straps = read_straps(arguments.def_file, arguments.layer)
    for net in (arguments.power, arguments.ground):
        if net not in straps:
            sys.exit(f"bump_sources: no {arguments.layer} strap of {net}")
    print(f"bump_sources: die {width:.2f} x {height:.2f} um, {len(straps[arguments.power])} + "
          f"{len(straps[arguments.ground])} straps on {arguments.layer}")

    # Centre the bump grid on the die, keeping whole pads inside it
    columns = int((width - PAD_UM) // BUMP_PITCH_UM) + 1
    rows = int((height - PAD_UM) // BUMP_PITCH_UM) + 1
    x_first = (width - (columns - 1) * BUMP_PITCH_UM) / 2
    y_first = (height - (rows - 1) * BUMP_PITCH_UM) / 2
    print(f"bump_sources: {columns} x {rows} bumps, first at ({x_first:.3f}, {y_first:.3f}) um")

    # Feed each strap of the pad's net along the length that the pad covers
    steps = int(PAD_UM // FEED_STEP_UM)
    feed = [-PAD_UM / 2 + index * FEED_STEP_UM for index in range(steps + 1)]
    points = {arguments.power: [], arguments.ground: []}
    bumps = {arguments.power: 0, arguments.ground: 0}
    for column in range(columns):
        for row in range(rows):
            x = x_first + column * BUMP_PITCH_UM
            y = y_first + row * BUMP_PITCH_UM
            net = arguments.power if (column + row) % 2 == 0 else arguments.ground
            bumps[net] += 1
            for _, x0, y0, x1, y1 in straps[net]:
                vertical = x0 == x1
                if vertical and abs(x0 - x) <= PAD_UM / 2 and min(y0, y1) <= y <= max(y0, y1):
                    points[net] += [[arguments.layer, round(x0, 3), round(y + step, 3)] for step in feed]
                elif not vertical and abs(y0 - y) <= PAD_UM / 2 and min(x0, x1) <= x <= max(x0, x1):
                    points[net] += [[arguments.layer, round(x + step, 3), round(y0, 3)] for step in feed]

    # Write the sources
    for net in points:
        if not points[net]:
            sys.exit(f"bump_sources: no feed point found for {net}")
        print(f"bump_sources: {net}: {bumps[net]} bumps, {len(points[net])} feed points")
    with open(arguments.output, "w") as handle:
        handle.write("# Power feed points under the C4 bumps, written by scripts/bump_sources.py from the routed DEF\n\n")
        handle.write("[power]\n")
        for net, found in points.items():
            text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in found)
            handle.write(f"sources.{net} = [{text}]\n")


if __name__ == "__main__":
    main()
