#!/usr/bin/env python3
"""Clock source of named registers."""

import argparse
import re
import sys

from netlist_reader import FormatError, read_netlist

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
CLOCK_PORT = "clk"

# A register that the head clock gate clocks, for the self-test
GATED_REGISTER = "u_pipeline.head_register_ok$_DFF_P_"


def drivers(netlist):
    aliases = {}
    for left, right in netlist.assigns:
        if left is not None and right is not None:
            aliases[left] = right
    driven = {}
    for instance, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        driven[net] = (instance, cell)
    return aliases, driven


def trace(netlist, aliases, driven, register):
    """Follow a register's clock pin back to the clock port through buffers and inverters alone."""
    if register not in netlist.instances:
        return None, [f"{register} is not in the netlist"]
    cell, pins = netlist.instances[register]
    nets = pins.get("CLK") or []
    if len(nets) != 1 or nets[0] is None:
        return None, [f"{register} ({cell}) has no connected CLK pin"]
    leaf = nets[0]
    net = leaf
    stages = []
    while True:
        while net in aliases:
            net = aliases[net]
        if net == CLOCK_PORT:
            return leaf, []
        if net not in driven:
            return leaf, [f"{register}: clock net {net} has no driver and is not the clock port"]
        instance, cell = driven[net]
        if cell.startswith("ICG"):
            return leaf, [f"{register} is gated: {instance} ({cell}) drives its clock net {net}"]
        if not re.match(r"(BUF|INV|CKINV|HB)", cell):
            return leaf, [f"{register}: its clock passes through {instance} ({cell}), which is no buffer"]
        stages.append(instance)
        if len(stages) > 64:
            return leaf, [f"{register}: no clock port within 64 stages"]
        net = netlist.instances[instance][1].get("A", [None])[0]
        if net is None:
            return leaf, [f"{register}: buffer {instance} has no connected input"]


def check(netlist, pairs):
    aliases, driven = drivers(netlist)
    failures = []
    for register, reference in pairs:
        leaf, faults = trace(netlist, aliases, driven, register)
        failures.extend(faults)
        if faults:
            continue
        if reference:
            reference_leaf, reference_faults = trace(netlist, aliases, driven, reference)
            failures.extend(reference_faults)
            if not reference_faults and reference_leaf != leaf:
                failures.append(f"{register} is on {leaf}, its reference {reference} on {reference_leaf}")
                continue
        print(f"{register}: leaf {leaf}, ungated from {CLOCK_PORT}" + (f", shared with {reference}" if reference else ""))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--register", action="append", default=[], metavar="NAME[=REFERENCE]",
                        help="register that must be clocked from an ungated leaf, and a register that must share it")
    parser.add_argument("--self-test", action="store_true", help="show that the check fails on a gated register")
    args = parser.parse_args()

    pairs = []
    for item in args.register:
        register, _, reference = item.partition("=")
        pairs.append((register, reference or None))
    if not pairs:
        print("FAIL cannot run: no register named")
        return 1
    try:
        print(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
    except FormatError as error:
        print(f"FAIL cannot run: {error}")
        return 1

    if args.self_test:
        failures = check(netlist, [(GATED_REGISTER, None)])
        if not any("is gated" in failure for failure in failures):
            print(f"FAIL self-test: {GATED_REGISTER} was not found gated")
            return 1
        print(f"self-test: {failures[0]}")
        print("PASS the check fails on a gated register")
        return 0

    failures = check(netlist, pairs)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(pairs)} registers are clocked from ungated leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
