#!/usr/bin/env python3
"""Congestion map of a global route."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4  # pixels per micron
COLOURS = [(255, 210, 0), (255, 120, 0), (220, 0, 0), (140, 0, 140)]


def read_def(path, lef_dir):
    """Die size and macro boxes, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = {}
    for lef in Path(lef_dir).glob("fakeram*.lef"):
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text())
        sizes[lef.stem] = (float(match.group(1)), float(match.group(2)))
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return die, macros


def read_congestion(path):
    """Boxes over their reserved capacity, with the tracks they lack."""
    boxes = []
    congestion = None
    for line in Path(path).read_text().splitlines():
        match = re.search(r"congestion:(-?\d+)", line)
        if match:
            congestion = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and congestion is not None:
            boxes.append((*[float(value) for value in match.groups()], congestion))
            congestion = None
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.congestion):
        if not Path(path).is_file():
            print(f"FAIL cannot draw: {path} does not exist")
            return 1
    die, macros = read_def(args.def_file, args.lef_dir)
    boxes = read_congestion(args.congestion)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour):
        left, bottom, right, top = (int(value * SCALE) for value in box)
        for y in range(max(bottom, 0), min(top + 1, height)):
            row = (height - 1 - y) * width
            for x in range(max(left, 0), min(right + 1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Draw macros grey, then each crowded gcell by the tracks it lacks
    print(f"drawing {len(macros)} macros and {len(boxes)} crowded gcells")
    for macro in macros:
        fill(macro, (170, 170, 170))
    for *box, congestion in sorted(boxes, key=lambda entry: entry[4]):
        fill(box, COLOURS[min(max(congestion, 1), 8).bit_length() - 1])
    write_png(args.out, width, height, pixels)
    print(f"wrote {args.out}: {width} x {height} pixels, {SCALE} per micron")
    return 0


if __name__ == "__main__":
    sys.exit(main())
