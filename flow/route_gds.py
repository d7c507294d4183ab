#!/usr/bin/env python3
"""GDS merge of the final DEF."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
TOP = "ilminster_rfe"
MACROS = ("fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64", "fakeram7_128x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default=r"fakeram.*", help="cells that may stay empty: the SRAMs have no layout")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / f"lef/{macro}.lef" for macro in MACROS]
    cell_gds = [platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
    for path in [Path(args.def_file), platform / "KLayout/asap7.lyt", *lefs, *cell_gds]:
        if not path.is_file():
            print(f"FAIL cannot merge: {path} does not exist")
            return 1

    # Read the DEF with the platform's layer map. The LEF paths are given whole, since the technology file's
    # own path counts from the DEF's folder and a miss only loses the vias with a warning.
    technology = db.Technology()
    technology.load(str(platform / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(TOP)
    if top is None:
        print(f"FAIL the DEF has no cell {TOP}")
        return 1

    # Replace the cells' LEF views by the library's layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        print(f"reading {path.name}")
        layout.read(str(path))

    # Copy the design alone into a fresh layout, which drops the library's unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(TOP)
    merged_top.copy_tree(top)

    # Every cell must have a layout, the SRAMs aside
    allowed = re.compile(args.allow_empty)
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != TOP]
    missing = [name for name in empty if not allowed.fullmatch(name)]
    for name in sorted(set(empty) - set(missing)):
        print(f"note: {name} has no layout and stays a black box")
    for name in missing:
        print(f"FAIL {name} has no layout")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != TOP and cell.parent_cells() == 0]
    for name in orphans:
        print(f"FAIL {name} is placed nowhere")
    if missing or orphans:
        return 1

    # Copy the top's pin shapes onto the drawn metal, so that the wire to each port is whole on its own layer
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawn = merged.layer(info.layer, DRAWN_DATATYPE)
            for shape in merged_top.shapes(index).each():
                merged_top.shapes(drawn).insert(shape)
                copied += 1
    print(f"copied {copied} pin shapes onto the drawn layers")

    merged.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells, "
          f"{merged_top.child_instances()} instances in {TOP}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
