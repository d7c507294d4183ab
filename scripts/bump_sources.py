#!/usr/bin/env python3
"""Power feed points under the copper pillar bumps"""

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


def bump_grid(width, height, pitch=BUMP_PITCH_UM):
    """Return the bumps as (x, y, side) on a grid centred on the die with whole pads inside it.

    The nets alternate in a checkerboard, and side is 0 for the net of the lower left bump, 1 for the other."""
    columns = int((width - PAD_UM) // pitch) + 1
    rows = int((height - PAD_UM) // pitch) + 1
    x_first = (width - (columns - 1) * pitch) / 2
    y_first = (height - (rows - 1) * pitch) / 2
    return [(x_first + column * pitch, y_first + row * pitch, (column + row) % 2)
            for column in range(columns) for row in range(rows)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pitch", type=float, default=BUMP_PITCH_UM, help="bump pitch in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.pitch < PAD_UM:
        sys.exit(f"bump_sources: a pitch of {arguments.pitch:g} um is below the {PAD_UM:g} um pad")

    # Read the top straps
    (width, height), straps = read_straps(arguments.def_file, arguments.layer)
    for net in (arguments.power, arguments.ground):
        if net not in straps:
            sys.exit(f"bump_sources: no {arguments.layer} strap of {net}")
    print(f"bump_sources: die {width:.2f} x {height:.2f} um, {len(straps[arguments.power])} + "
          f"{len(straps[arguments.ground])} straps on {arguments.layer}")

    # Centre the bump grid on the die, keeping whole pads inside it
    grid = bump_grid(width, height, arguments.pitch)
    columns = len({x for x, _, _ in grid})
    rows = len({y for _, y, _ in grid})
    x_first, y_first, _ = grid[0]
    print(f"bump_sources: {columns} x {rows} bumps at {arguments.pitch:g} um, first at ({x_first:.3f}, {y_first:.3f}) um")

    # Feed each strap of the pad's net along the length that the pad covers
    steps = int(PAD_UM // FEED_STEP_UM)
    feed = [-PAD_UM / 2 + index * FEED_STEP_UM for index in range(steps + 1)]
    points = {arguments.power: [], arguments.ground: []}
    bumps = {arguments.power: 0, arguments.ground: 0}
    for x, y, side in grid:
        net = (arguments.power, arguments.ground)[side]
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
        if arguments.pitch == BUMP_PITCH_UM:
            handle.write("# Power feed points under the copper pillar bumps, written by scripts/bump_sources.py from the routed DEF\n\n")
        else:
            handle.write(f"# Power feed points under bumps at {arguments.pitch:g} um pitch, written by scripts/bump_sources.py "
                         "from the routed DEF\n# For information runs only: the sign-off feeds the block at "
                         f"{BUMP_PITCH_UM:g} um\n\n")
        handle.write("[power]\n")
        for net, found in points.items():
            text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in found)
            handle.write(f"sources.{net} = [{text}]\n")


if __name__ == "__main__":
    main()
