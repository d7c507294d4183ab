#!/usr/bin/env python3
"""Broken block pins"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_pin_order
from check_pin_order import EDGE_LAYERS, EDGES, PITCH_TRACKS, PLANS, TRACKS, DefCopy, Report, assign_groups, read_ports


def swapped_bits(copy, ports, _):
    bus = next(bits for _, bits in ports if len(bits) > 2)
    copy.swap(bus[1], bus[2])
    return f"{bus[1]} and {bus[2]} swapped"


def wrong_edge(copy, _, members):
    # Mirror one pin of the west edge onto the east edge
    west_pins = members[EDGES["west"][0][0]]
    moved = west_pins[len(west_pins) // 2]
    layer, place = copy.geometry(moved)
    x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
    copy.set_geometry(moved, f"+ LAYER {layer.group(1)} ( {-x1} {y0} ) ( {-x0} {y1} )",
                      f"+ PLACED ( {copy.width - int(place.group(2))} {place.group(3)} ) N")
    return f"{moved} mirrored onto the east edge"


def wrong_layer(copy, _, members):
    moved = members[EDGES["north"][0][0]][3]
    layer, place = copy.geometry(moved)
    wrong = EDGE_LAYERS["east"][0]
    copy.set_geometry(moved, layer.group(0).replace(f"LAYER {layer.group(1)} ", f"LAYER {wrong} "), place.group(0))
    return f"{moved} moved to {wrong}"


def east_on_m6(copy, _, members):
    # One pass_out pin on M6, which the compact plan keeps off the east edge
    moved = members[EDGES["east"][1][0]][5]
    layer, place = copy.geometry(moved)
    copy.set_geometry(moved, layer.group(0).replace(f"LAYER {layer.group(1)} ", "LAYER M6 "), place.group(0))
    return f"{moved} moved to M6"


def interleaved(copy, _, members):
    first, second = members[EDGES["east"][0][0]][-1], members[EDGES["east"][1][0]][0]
    copy.swap(first, second)
    return f"{first} and {second} exchanged"


def missing_pin(copy, _, members):
    dropped = members[EDGES["south"][-1][0]][0]
    copy.remove(dropped)
    return f"{dropped} removed"


def unreadable_pin(copy, ports, _):
    name = next(bits for _, bits in ports if len(bits) > 2)[0]
    position = copy.index(name)
    copy.statements[position] = copy.statements[position].replace("- ", "", 1)
    return f"the statement of {name} cut short"


DEF_CASES = {
    "swapped-bits": swapped_bits,
    "wrong-edge": wrong_edge,
    "wrong-layer": wrong_layer,
    "interleaved": interleaved,
    "east-on-m6": east_on_m6,
    "missing-pin": missing_pin,
    "unreadable-pin": unreadable_pin,
}
LEF_CASES = ("lef-moved", "lef-dropped")


def break_def(path, case, ports, members):
    copy = DefCopy(path)
    detail = DEF_CASES[case](copy, ports, members)

    # Put the changed pins back in place of the old section
    text = path.read_text()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", text, re.M | re.S)
    pins = f"PINS {len(copy.statements)} ;\n{''.join(copy.statements)}END PINS\n"
    path.write_text(text[:section.start()] + pins + text[section.end():])
    return detail


def break_lef(path, case, members):
    # Move one east pin two tracks along the edge, or drop it
    text = path.read_text()
    pin = members[EDGES["east"][-1][0]][0]
    block = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", block.group(0)) if block else None
    if not rect:
        raise SystemExit(f"break_pins: no PIN {pin} with a RECT in {path}")
    if case == "lef-dropped":
        path.write_text(text.replace(block.group(0), ""))
        return f"{pin} dropped"
    shift = PITCH_TRACKS * TRACKS[EDGE_LAYERS["east"][0]][1]
    shifted = " ".join(f"{float(value) + (shift if index % 2 else 0):.3f}" for index, value in enumerate(rect.groups()))
    path.write_text(text.replace(block.group(0), block.group(0).replace(rect.group(0), f"RECT  {shifted}")))
    return f"{pin} moved {shift:.3f} um along the edge"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(DEF_CASES) + list(LEF_CASES))
    parser.add_argument("file", help="DEF or LEF of the block, changed in place")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the port order")
    parser.add_argument("--plan", choices=sorted(PLANS), default="release-1.0", help="pin plan of the design")
    options = parser.parse_args()
    global DIE, EDGES, EDGE_LAYERS
    DIE, EDGES, EDGE_LAYERS = PLANS[options.plan]
    check_pin_order.DIE, check_pin_order.EDGES, check_pin_order.EDGE_LAYERS = DIE, EDGES, EDGE_LAYERS

    path = Path(options.file)
    print(f"break_pins: reading {options.netlist} and {path}")
    ports = read_ports(options.netlist)
    members = assign_groups(ports, Report())
    if options.case in LEF_CASES:
        detail = break_lef(path, options.case, members)
    else:
        detail = break_def(path, options.case, ports, members)
    print(f"break_pins: {options.case}: {detail}, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
