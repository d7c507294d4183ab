"""Count the distinct DRC windows that several draws of the sign-off drc check have run.

Usage: drc_windows.py --windows N [--def FINAL_DEF --lef-dir DIR] [--cells FILE] [--prior LIST] [--list LIST]
                      DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc folder of one sign-off run (build/signoff-NAME/drc), which holds the clip of
each window that the deck ran on as windowK.gds. The die is cut into N windows on the grid whose pitch is
nearest to square. A clip keeps whole cells and wires that cross its edge but cuts the via layers at it, so
the bounding box of its via layers (V1 to V8 of the kit's GDS layer map) lies within its window and up to
1 um around it. The window is the grid window that holds the box's centre; a box that reaches further out
of that window fails the script.
It prints the windows of each draw, the new ones that each draw adds, and the union. Given the final DEF
and the folder of the macros' LEF, it also counts the windows that lie wholly on macros, where only wires
and the grid pass over the macros' black boxes, and how many of the other windows the union holds.
Given --cells, a file of "name master x y" lines with each cell's lower left corner in um (as the ECO patch
writes 5_patch_cells.txt), it prints the windows that hold those corners and which of them the union holds.
A line that can't be read, or a corner off the die, fails the script.
--list writes the union as one "column row" line a window, under a first line "# windows N grid CxR" and lines
of comment that start with "#", so that
draws whose folders are gone can still count; --prior reads such a list into the union first, and fails on a
list of another window count or grid, or a line that can't be read.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = 235
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
TOLERANCE_UM = 1.0


def grid_of(count, width, height):
    """Columns and rows whose product is count and whose pitch is nearest to square"""
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        ratio = max(width / columns, height / rows) / min(width / columns, height / rows)
        if best is None or ratio < best[0]:
            best = (ratio, columns, rows)
    return best[1], best[2]


def read_clip(path):
    """Die size and the centre of the clip's window"""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
    top = tops[0]
    die = None
    window = db.DBox()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        layer = layout.get_info(index).layer
        if layer == BOUNDARY_LAYER:
            die = box
        elif layer in VIA_LAYERS:
            window += box
    if die is None or window.empty():
        sys.exit(f"drc_windows: {path} has no die boundary or no vias")
    return die, window


def macro_boxes(def_path, lef_dir):
    """Placed boxes of the DEF's macros, in um, with their sizes from the LEF folder"""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        sys.exit(f"drc_windows: no units in {def_path}")
    scale = float(units.group(1))
    boxes = []
    pattern = r"- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, master, x, y, orient in re.findall(pattern, text):
        lef = os.path.join(lef_dir, master + ".lef")
        with open(lef) as handle:
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", handle.read())
        if not size:
            sys.exit(f"drc_windows: no size in {lef}")
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        boxes.append(db.DBox(left, bottom, left + width, bottom + height))
    if not boxes:
        sys.exit(f"drc_windows: no macros in {def_path}")
    return boxes


def on_macros(cell, boxes):
    """Whether the window lies wholly on the macros"""
    rest = db.Region(db.Box(cell.to_itype(0.001)))
    for box in boxes:
        rest -= db.Region(db.Box(box.to_itype(0.001)))
    return rest.is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as the drc check states")
    parser.add_argument("--def", dest="def_path", help="final DEF, to find the windows that lie on macros")
    parser.add_argument("--lef-dir", help="folder of the macros' LEF files")
    parser.add_argument("--cells", help="cells whose windows are listed, one 'name master x y' a line")
    parser.add_argument("--prior", help="a window list that an earlier --list wrote, counted into the union")
    parser.add_argument("--list", help="file to write the union's windows to")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    union = set()
    grid = None
    cells = {}
    prior_grid = None
    if args.prior:
        with open(args.prior) as handle:
            lines = handle.read().splitlines()
        header = re.fullmatch(r"# windows (\d+) grid (\d+)x(\d+)", lines[0]) if lines else None
        if not header or int(header.group(1)) != args.windows:
            sys.exit(f"drc_windows: {args.prior} is no window list of {args.windows} windows")
        prior_grid = (int(header.group(2)), int(header.group(3)))
        for number, line in enumerate(lines[1:], 2):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                sys.exit(f"drc_windows: {args.prior}:{number}: cannot read '{line}'")
            column, row = int(fields[0]), int(fields[1])
            if column >= prior_grid[0] or row >= prior_grid[1]:
                sys.exit(f"drc_windows: {args.prior}:{number}: window {column} {row} is off the grid")
            union.add((column, row))
        print(f"{args.prior}: {len(union)} windows of earlier draws")
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            sys.exit(f"drc_windows: no window clips in {folder}")
        draw = set()
        for clip in clips:
            die, box = read_clip(clip)
            x, y = box.center().x, box.center().y
            if grid is None:
                columns, rows = grid_of(args.windows, die.width(), die.height())
                pitch_x = die.width() / columns
                pitch_y = die.height() / rows
                grid = (columns, rows)
            column = int((x - die.left) // pitch_x)
            row = int((y - die.bottom) // pitch_y)
            cell = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                           die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
            if not (0 <= column < columns and 0 <= row < rows) or not box.inside(cell.enlarged(db.DVector(TOLERANCE_UM, TOLERANCE_UM))):
                sys.exit(f"drc_windows: {clip}: vias in {box} lie in no window of the grid")
            draw.add((column, row))
            cells[(column, row)] = cell
        if len(draw) != len(clips):
            sys.exit(f"drc_windows: {folder} has {len(clips)} clips but {len(draw)} distinct windows")
        added = len(draw - union)
        union |= draw
        print(f"{folder}: {len(draw)} windows, {added} new, {len(union)} so far")
    if prior_grid is not None and prior_grid != grid:
        sys.exit(f"drc_windows: {args.prior} has a grid of {prior_grid[0]} x {prior_grid[1]}, the clips {grid[0]} x {grid[1]}")
    print(f"union: {len(union)} of {args.windows} windows ({grid[0]} x {grid[1]})")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# windows {args.windows} grid {grid[0]}x{grid[1]}\n")
            handle.write("# written by scripts/drc_windows.py --list: the union of the drc draws that it was given, one\n"
                         "# 'column row' line a window, counted from the die's lower left; do not edit\n")
            handle.write("".join(f"{column} {row}\n" for column, row in sorted(union)))
    if args.def_path:
        if not args.lef_dir:
            sys.exit("drc_windows: --def needs --lef-dir")
        boxes = macro_boxes(args.def_path, args.lef_dir)
        macro_only = set()
        for column in range(columns):
            for row in range(rows):
                cell = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                               die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
                if on_macros(cell, boxes):
                    macro_only.add((column, row))
        others = args.windows - len(macro_only)
        print(f"macros: {len(boxes)} placed, {len(macro_only)} windows wholly on them, of which the union holds "
              f"{len(union & macro_only)}")
        print(f"others: {len(union - macro_only)} of {others} windows that are not wholly on macros")
    if args.cells:
        held = {}
        with open(args.cells) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    name, x, y = fields[0], float(fields[2]), float(fields[3])
                    if len(fields) != 4:
                        raise ValueError
                except (ValueError, IndexError):
                    sys.exit(f"drc_windows: {args.cells}:{number}: cannot read '{line.rstrip()}'")
                column = int((x - die.left) // pitch_x)
                row = int((y - die.bottom) // pitch_y)
                if not (0 <= column < columns and 0 <= row < rows):
                    sys.exit(f"drc_windows: {args.cells}:{number}: {name} at {x} {y} um is off the die")
                held.setdefault((column, row), []).append(name)
        if not held:
            sys.exit(f"drc_windows: {args.cells} names no cell")
        for window in sorted(held):
            state = "in the union" if window in union else "not drawn"
            print(f"cells: window column {window[0]} row {window[1]}: {len(held[window])} cells, {state}")
        drawn = sum(len(names) for window, names in held.items() if window in union)
        print(f"cells: {sum(len(names) for names in held.values())} cells in {len(held)} windows, "
              f"{len(set(held) & union)} of those windows in the union ({drawn} cells)")


if __name__ == "__main__":
    main()
