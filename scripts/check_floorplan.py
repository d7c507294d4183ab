#!/usr/bin/env python3
"""Floorplan and scan target check on the floorplan and placed DEF files."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from def_reader import Def, FormatError, read_lef_sizes, ORIENTATIONS

PIN_SIDES = [
    ("host_*", "north"),
    ("local_*", "south"), ("scan_*", "south"), ("mbist_*", "south"), ("clk", "south"), ("rst_n", "south"),
    ("remote0_*", "east"), ("remote1_*", "east"), ("pass_out*", "east"),
    ("pass_in*", "west"),
]
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
MACRO_COUNT = 19
GROUPS = ["u_egress_local.", "u_egress_remote0.", "u_egress_remote1.", "u_order_table."]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOLERANCE = 0.01


def read_settings(path):
    """Scalar 'set name value' lines of the flow's settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (\S+)$", line.strip())
        if match:
            try:
                settings[match.group(1)] = float(match.group(2))
            except ValueError:
                settings[match.group(1)] = match.group(2)
    for name in ("core_utilization", "core_aspect", "core_margin", "macro_halo", "east_band",
                 "scan_chains", "scan_balance", "signal_layer_top"):
        if name not in settings:
            raise FormatError(f"{path} does not set {name}")
    return settings


def read_chains(path):
    """Chains as lists of instance names, with their ports."""
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+) (\S+) (\S+) length (\d+)$", line)
        if match:
            chains.append({"index": int(match.group(1)), "in": match.group(2), "out": match.group(3),
                           "length": int(match.group(4)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            raise FormatError(f"{path}: cannot read '{line}'")
    return chains


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def read_pending(path, key):
    """Listed misses of this check, item name to the figure that its row gives."""
    listed = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 2)
        if len(fields) < 2 or not fields[0].startswith(key + "/"):
            continue
        listed[fields[0][len(key) + 1:]] = fields[1]
    return listed


class Checker:
    def __init__(self, listed=None, key=None):
        self.failures = 0
        self.passes = 0
        self.waived = 0
        self.listed = listed or {}
        self.key = key
        self.seen = set()

    def result(self, name, ok, detail):
        figure = detail.split()[0] if detail else ""
        if ok:
            print(f"PASS {name}: {detail}")
            self.passes += 1
        elif name in self.listed and self.listed[name] == figure:
            print(f"LISTED {name}: {detail}, a miss listed in the pending list as {self.key}/{name}")
            self.waived += 1
            self.seen.add(name)
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1

    def close(self):
        # A listed miss that no longer fails, or fails with another figure, must be listed again
        for name, figure in self.listed.items():
            if name not in self.seen:
                print(f"FAIL pending row {self.key}/{name}: listed at {figure}, but the check does not fail "
                      f"with that figure; mend or remove the row")
                self.failures += 1


def core_box(design, settings):
    margin = settings["core_margin"]
    return (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)


def check_outline(check, design, settings, sizes):
    core = core_box(design, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design.components.items():
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        if component["master"] not in sizes:
            raise FormatError(f"no LEF size for {component['master']}")
        area = sizes[component["master"]][0] * sizes[component["master"]][1]
        if design.is_macro(name):
            macro_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    check.result("utilization", abs(utilization - settings["core_utilization"]) <= TOLERANCE,
                 f"{100 * utilization:.1f}% of a {width:.2f} x {height:.2f} um core at the floorplan "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target {100 * settings['core_utilization']:.0f}%)")
    aspect = width / height
    check.result("aspect", abs(aspect - settings["core_aspect"]) <= TOLERANCE,
                 f"core {aspect:.3f}:1, target {settings['core_aspect']}:1")
    if "die_area_max" in settings:
        # A design with a die area limit: the die within it, and the die itself at the aspect ratio
        die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
        die_area = die_width * die_height
        if "die_area_min" in settings:
            # A design held to a given outline (the speed grade to release 1.0's): the die within both bounds
            check.result("die area", settings["die_area_min"] - 1e-6 <= die_area <= settings["die_area_max"] + 1e-6,
                         f"die {die_width:.3f} x {die_height:.3f} um, {die_area:.1f} um2, "
                         f"bounds {settings['die_area_min']:.0f} to {settings['die_area_max']:.0f} um2")
        else:
            check.result("die area", die_area <= settings["die_area_max"] + 1e-6,
                         f"die {die_width:.3f} x {die_height:.3f} um, {die_area:.1f} um2, limit {settings['die_area_max']:.0f} um2")
        die_aspect = die_width / die_height
        check.result("die aspect", abs(die_aspect - settings["core_aspect"]) <= TOLERANCE,
                     f"die {die_aspect:.4f}:1, target {settings['core_aspect']}:1")
    if design.rows:
        row_box = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
                   max(r[0] + r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)
        inside = all(row_box[i] >= core[i] - 1e-6 for i in (0, 1)) and all(row_box[i] <= core[i] + 1e-6 for i in (2, 3))
        check.result("rows", inside, f"rows span {row_box[0]:.2f},{row_box[1]:.2f} to {row_box[2]:.2f},{row_box[3]:.2f}")
    else:
        check.result("rows", False, "the DEF has no rows")


def check_macros(check, design, settings, sizes):
    core = core_box(design, settings)
    macros = sorted(name for name in design.components if design.is_macro(name))
    check.result("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} macros, {MACRO_COUNT} expected")
    boxes = {}
    for name in macros:
        component = design.components[name]
        if component.get("status") not in ("FIXED", "FIRM", "PLACED"):
            check.result(f"macro {name}", False, "not placed")
            continue
        boxes[name] = design.box(name, sizes)
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        check.result(f"orientation {name}", orient in ("R0", "MY"), orient)
    inside = [name for name, box in boxes.items()
              if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    check.result("macros inside the core", not inside, ", ".join(inside) or "all")
    clashes = [f"{a} and {b}" for i, a in enumerate(macros) for b in macros[i + 1:]
               if a in boxes and b in boxes and overlap(boxes[a], boxes[b])]
    check.result("macro overlaps", not clashes, ", ".join(clashes) or "none")
    band_edge = core[2] - settings["east_band"]
    in_band = [name for name, box in boxes.items() if box[2] > band_edge + 1e-6]
    check.result("east band", not in_band, f"no macro east of x = {band_edge:.2f}" if not in_band else ", ".join(in_band))

    # Each group faces its channel: mirrored macros west of unmirrored ones
    for prefix in GROUPS + ["u_context_table.|u_volume_table."]:
        members = [name for name in boxes if any(name.startswith(part) for part in prefix.split("|"))]
        west = [boxes[name][2] for name in members if design.components[name]["orient"] == "FN"]
        east = [boxes[name][0] for name in members if design.components[name]["orient"] == "N"]
        ok = bool(west) and bool(east) and max(west) < min(east)
        check.result(f"group {prefix.rstrip('.')}", ok, "pins face the channel" if ok else "the columns do not face each other")
    return boxes


def check_halos(check, design, settings, sizes, boxes):
    halo = settings["macro_halo"]
    keep_outs = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    intruders = []
    for name, component in design.components.items():
        if design.is_macro(name) or component.get("status") == "UNPLACED":
            continue
        box = design.box(name, sizes)
        for macro, keep_out in keep_outs.items():
            if overlap(box, keep_out):
                intruders.append(f"{name} in the halo of {macro}")
                break
    unplaced = [name for name, component in design.components.items() if component.get("status") == "UNPLACED"]
    check.result("unplaced cells", not unplaced, f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    check.result("halos", not intruders, f"{halo} um kept free round every macro" if not intruders
                 else f"{len(intruders)} cells, first {intruders[0]}")


def side_of(design, box):
    x0, y0, x1, y1 = design.die
    if box[1] <= y0 + 1e-6:
        return "south"
    if box[3] >= y1 - 1e-6:
        return "north"
    if box[0] <= x0 + 1e-6:
        return "west"
    if box[2] >= x1 - 1e-6:
        return "east"
    return "inside"


def check_pins(check, design):
    wrong = []
    layers = []
    unmatched = []
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            unmatched.append(name)
            continue
        if not pin["placed"]:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(design, pin["box"])
        if side != wanted:
            wrong.append(f"{name} on the {side} edge, not {wanted}")
        if pin["layer"] not in PIN_LAYERS:
            layers.append(f"{name} on {pin['layer']}")
    count = len(design.pins) - len({"VDD", "VSS"} & set(design.pins))
    check.result("pin names", not unmatched, f"{count} signal pins" if not unmatched else f"no edge for {', '.join(unmatched[:5])}")
    check.result("pin sides", not wrong, "every pin on its edge" if not wrong else f"{len(wrong)} wrong, first {wrong[0]}")
    check.result("pin layers", not layers, "M4 to M7" if not layers else f"{len(layers)} wrong, first {layers[0]}")


def check_routing(check, design, settings):
    top = settings["signal_layer_top"]
    check.result("signal top layer setting", top == "M7", f"signal_layer_top {top}")
    above = sorted(design.wire_layers - SIGNAL_LAYERS)
    detail = "no signal wires yet" if not design.wire_layers else f"signal wires on {', '.join(sorted(design.wire_layers))}"
    check.result("signal routing layers", not above, detail)


def build_pin_nets(design):
    pin_net = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    return pin_net


def buffered_reach(design, pin_net, net, even_only=False):
    """Nets reached from a net through buffers and inverters, the net itself included.
    With even_only, only nets behind an even number of inverters count."""
    seen = {(net, 0)}
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN" or pin != "A":
                continue
            master = design.components.get(inst, {}).get("master", "")
            if master.startswith(("BUF", "HB", "CKBUF")):
                step = 0
            elif master.startswith(("INV", "CKINV")):
                step = 1
            else:
                continue
            onward = pin_net.get((inst, "Y"))
            state = (onward, parity ^ step)
            if onward and state not in seen:
                seen.add(state)
                pending.append(state)
    return {name for name, parity in seen if parity == 0 or not even_only}


def check_scan(check, design, settings, chains):
    expected = int(settings["scan_chains"])
    check.result("chain count", len(chains) == expected, f"{len(chains)} chains, {expected} expected")
    if not chains:
        return
    lengths = [len(chain["flops"]) for chain in chains]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths)
    check.result("chain balance", spread <= settings["scan_balance"],
                 f"lengths {min(lengths)} to {max(lengths)}, at most {100 * spread:.1f}% from the mean of {mean:.1f}")
    declared = [chain for chain in chains if chain["length"] != len(chain["flops"])]
    check.result("chain lengths as listed", not declared, "every header matches its list" if not declared
                 else f"chain {declared[0]['index']} lists {len(declared[0]['flops'])} of {declared[0]['length']}")

    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    missing = scan_flops - set(listed)
    foreign = set(listed) - scan_flops
    repeated = len(listed) - len(set(listed))
    check.result("chain cover", not missing and not foreign and not repeated,
                 f"{len(scan_flops)} scan flip-flops, {len(missing)} left out, {len(foreign)} not scan flip-flops, {repeated} repeated")
    plain_flops = [name for name, component in design.components.items()
                   if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    check.result("no plain flip-flops", not plain_flops, f"{len(plain_flops)} left" + (f", first {plain_flops[0]}" if plain_flops else ""))

    pin_net = build_pin_nets(design)
    broken = []
    for chain in chains:
        previous = pin_net.get(("PIN", chain["in"]))
        for flop in chain["flops"]:
            scan_input = pin_net.get((flop, "SI"))
            if previous is None or scan_input not in buffered_reach(design, pin_net, previous):
                broken.append(f"chain {chain['index']} at {flop}")
                break
            previous = pin_net.get((flop, "QN"))
        else:
            out_net = pin_net.get(("PIN", chain["out"]))
            if previous is None or out_net not in buffered_reach(design, pin_net, previous):
                broken.append(f"chain {chain['index']} at {chain['out']}")
    check.result("chain wiring", not broken, "every chain runs from scan_in to scan_out" if not broken
                 else f"{len(broken)} broken, first {broken[0]}")

    enable = pin_net.get(("PIN", "scan_en"))
    reach = buffered_reach(design, pin_net, enable, even_only=True) if enable else set()
    loose = [name for name, component in design.components.items()
             if re.match(r"^(SDFH|ICG)", component["master"]) and pin_net.get((name, "SE")) not in reach]
    check.result("scan enable", not loose, "every scan flip-flop and clock gate takes scan_en" if not loose
                 else f"{len(loose)} not on scan_en, first {loose[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--settings", required=True, help="the flow's settings file")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--key", help="this release's key in the pending list; a failing item listed there "
                        "with the figure that it reads is a listed miss")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list")
    args = parser.parse_args()

    try:
        listed = read_pending(args.pending, args.key) if args.key else {}
    except OSError as error:
        print(f"FAIL cannot run: {error}")
        print("0 passed, 1 failed")
        return 1
    check = Checker(listed, args.key)
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef_dir)
        print(f"reading {args.floorplan}")
        floorplan = Def(args.floorplan)
        check_outline(check, floorplan, settings, sizes)
        print(f"reading {args.placed}")
        placed = Def(args.placed)
        boxes = check_macros(check, placed, settings, sizes)
        check_halos(check, placed, settings, sizes, boxes)
        check_pins(check, placed)
        check_routing(check, placed, settings)
        print(f"reading {args.chains}")
        check_scan(check, placed, settings, read_chains(args.chains))
    except (FormatError, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        print(f"{check.passes} passed, {check.failures + 1} failed")
        return 1
    check.close()
    print(f"{check.passes} passed, {check.failures + check.waived} failed"
          + (f", {check.waived} of them listed in the pending list" if check.waived else ""))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
