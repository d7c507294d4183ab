#!/usr/bin/env python3
"""Broken floorplan and placement inputs"""

import argparse
import re
import sys
from pathlib import Path

TURNED_MACRO = "u_egress_local.u_buffer0.u_macro"
MOVED_PIN = "host_desc_valid"
HALO_MACRO = "u_egress_local.u_buffer0.u_macro"
HALO_GAP_UM = 1.0
SHORT_BY = 200


def units_of(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def turned_macro(text, _):
    pattern = rf"^(    - {re.escape(TURNED_MACRO)} \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) \S+ ;"
    return re.subn(pattern, r"\1 E ;", text, count=1, flags=re.M), f"{TURNED_MACRO} turned to E"


def pin_south(text, _):
    pattern = rf"(    - {re.escape(MOVED_PIN)} \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+) -?\d+ \)"
    return re.subn(pattern, r"\1 0 )", text, count=1, flags=re.S), f"{MOVED_PIN} moved to the south edge"


def cell_in_halo(text, options):
    macro = re.search(rf"^    - {re.escape(HALO_MACRO)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    pattern = r"^(    - (\S+) (?:INV|BUF)\S+ \+ (?:SOURCE \S+ \+ )?PLACED) \( -?\d+ -?\d+ \)"
    cell = re.search(pattern, text, re.M)
    if not macro or not cell:
        return (text, 0), f"no {HALO_MACRO} or no placed inverter or buffer"

    # Read the macro width from the kit LEF
    master, x, y, orient = macro.group(1), int(macro.group(2)), int(macro.group(3)), macro.group(4)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", (Path(options.lef_dir) / f"{master}.lef").read_text(), re.M)
    width = float(size.group(2) if orient in ("E", "W", "FE", "FW") else size.group(1))

    # Place the cell just east of the macro, inside its halo
    units = units_of(text)
    place = f"( {x + round((width + HALO_GAP_UM) * units)} {y + round(HALO_GAP_UM * units)} )"
    return re.subn(pattern, rf"\1 {place}", text, count=1, flags=re.M), f"{cell.group(2)} placed at {place}"


def larger_die(text, _):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    wider = int(die.group(1)) + units_of(text) * 40
    new = f"DIEAREA ( 0 0 ) ( {wider} {die.group(2)} ) ;"
    return (text.replace(die.group(0), new), 1), f"die widened to {new}"


def short_chain(text, _):
    # Drop the last flip-flops of chain 0 and keep its header
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    kept = lines[:starts[1] - SHORT_BY] + lines[starts[1]:]
    return ("\n".join(kept) + "\n", 1), f"chain 0 cut by {SHORT_BY} flip-flops"


def slvt_heavy(text, _):
    # Swap every other RVT or LVT cell for its SLVT twin
    count = 0

    def to_slvt(match):
        nonlocal count
        count += 1
        return match.group(1) + ("_SL" if count % 2 else match.group(2))
    changed = re.sub(r"(_ASAP7_75t)(_(?:R|L))(?= \+)", to_slvt, text)
    return (changed, count), f"{(count + 1) // 2} of {count} cells made SLVT"


def unreadable_netlist(text, _):
    return (text.replace("endmodule", "  always @(posedge clk) q <= d;\nendmodule", 1), 1), "behavioural line added"


CASES = {
    "turned-macro": turned_macro,
    "pin-south": pin_south,
    "cell-in-halo": cell_in_halo,
    "larger-die": larger_die,
    "short-chain": short_chain,
    "slvt-heavy": slvt_heavy,
    "unreadable-netlist": unreadable_netlist,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("file", help="DEF, chain list or netlist, changed in place")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef", help="kit LEF folder, for macro sizes")
    options = parser.parse_args()

    path = Path(options.file)
    print(f"break_placement: reading {path}")
    (text, changes), detail = CASES[options.case](path.read_text(), options)
    if not changes:
        print(f"break_placement: {options.case} changed nothing ({detail})")
        return 1
    path.write_text(text)
    print(f"break_placement: {options.case}: {detail}, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
