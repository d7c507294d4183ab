#!/usr/bin/env python3
"""Standard-cell density in each channel of a floorplan, from the channel record and a placed DEF.

The density of a channel is the area of the standard cells inside it over the part of it that lies
outside every macro's halo, taps and fill left out. A cell counts with the part of it that lies in
the channel. The whole core is reported the same way, and a channel that has no free area, a cell
without a LEF size or a line that can't be read fails the run."""

import argparse
import re
import sys
from pathlib import Path

from def_reader import Def, FormatError, read_lef_sizes

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CHANNEL_LINE = re.compile(r"^channel (\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) (.+)$")


def read_channels(path):
    channels = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = CHANNEL_LINE.match(line)
        if not match:
            raise FormatError(f"{path}: cannot read '{line}'")
        name, x0, y0, x1, y1, role = match.groups()
        box = tuple(float(value) for value in (x0, y0, x1, y1))
        if box[2] <= box[0] or box[3] <= box[1]:
            raise FormatError(f"{path}: channel {name} has an empty box")
        channels.append((name, box, role))
    if not channels:
        raise FormatError(f"{path}: no channels")
    return channels


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def union_area_inside(box, keep_outs, step=0.054):
    """Area of the box covered by any of the keep-outs, on a grid of the site width (keep-outs may overlap)."""
    inside = [k for k in keep_outs if overlap_area(box, k) > 0]
    if not inside:
        return 0.0
    xs = sorted({box[0], box[2]} | {min(max(v, box[0]), box[2]) for k in inside for v in (k[0], k[2])})
    ys = sorted({box[1], box[3]} | {min(max(v, box[1]), box[3]) for k in inside for v in (k[1], k[3])})
    covered = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(k[0] <= cx <= k[2] and k[1] <= cy <= k[3] for k in inside):
                covered += (x1 - x0) * (y1 - y0)
    return covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channels", required=True, help="channel record written at the floorplan")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--margin", type=float, required=True, help="core margin in um")
    args = parser.parse_args()
    try:
        channels = read_channels(args.channels)
        sizes = read_lef_sizes(args.lef_dir)
        design = Def(args.def_path)
        core = (design.die[0] + args.margin, design.die[1] + args.margin,
                design.die[2] - args.margin, design.die[3] - args.margin)
        keep_outs, cells = [], []
        for name, component in design.components.items():
            if component["master"] not in sizes:
                raise FormatError(f"no LEF size for {component['master']}")
            box = design.box(name, sizes)
            if design.is_macro(name):
                keep_outs.append((box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo))
            elif not PHYSICAL_ONLY.match(component["master"]) and component.get("status") != "UNPLACED":
                cells.append(box)
        if not keep_outs or not cells:
            raise FormatError(f"{args.def_path}: {len(keep_outs)} macros and {len(cells)} placed cells")
    except (FormatError, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 1

    failed = 0
    print(f"{'channel':22s} {'box (um)':>33s} {'free um2':>9s} {'cells um2':>9s} {'density':>7s}  holds")
    for name, box, role in channels + [("core", core, "the whole core")]:
        free = (box[2] - box[0]) * (box[3] - box[1]) - union_area_inside(box, keep_outs)
        used = sum(overlap_area(box, cell) for cell in cells)
        if free <= 0:
            print(f"FAIL {name}: no free area outside the halos")
            failed += 1
            continue
        print(f"{name:22s} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f}  {free:9.1f} {used:9.1f} "
              f"{100 * used / free:6.1f}%  {role}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
