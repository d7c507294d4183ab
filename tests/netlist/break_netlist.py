"""Broken netlist copies for the self-test"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells
import netlist_reader
import scan_chains


def load(path, models):
    print(f"break_netlist: reading {path}")
    netlist = netlist_reader.Netlist(path)
    outputs = kit_cells.output_pins(models)
    outputs.update(scan_chains.MACRO_OUTPUTS)
    drivers, _ = netlist.connections(outputs)
    return netlist, drivers


def flop_behind(port, drivers):
    """Follow buffers and inverters back from an output port bit to the flip-flop that drives it."""
    bit = (port, None)
    while True:
        driver = drivers.get(bit)
        if driver is None:
            raise SystemExit(f"break_netlist: nothing drives {netlist_reader.bit_text(bit)}")
        instance, pin = driver
        if pin == "QN":
            return instance
        if pin != "Y" or not (scan_chains.BUFFER.match(instance.cell) or scan_chains.INVERTER.match(instance.cell)):
            raise SystemExit(f"break_netlist: {port} comes from {instance.cell} {instance.name}, not a flip-flop")
        bit = instance.pins["A"][0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--chains", help="chain list, for the scan faults")
    parser.add_argument("--swap", nargs=3, type=int, metavar=("CHAIN", "FIRST", "SECOND"),
                        help="swap the scan inputs of two flip-flops of a chain (positions from 0)")
    parser.add_argument("--tie-scan-in", type=int, metavar="CHAIN",
                        help="tie the scan input of the chain's first flip-flop to 0")
    parser.add_argument("--cut-reset", metavar="PORT",
                        help="feed the flip-flop behind an output port from its own output, so no reset reaches it")
    options = parser.parse_args()

    netlist, drivers = load(options.netlist, options.models)
    edits = []

    # Scan faults at positions of the chain list
    if options.swap or options.tie_scan_in is not None:
        if not options.chains:
            raise SystemExit("break_netlist: scan faults need --chains")
        chains = {index: names for index, _, names in scan_chains.read_chain_list(options.chains)}
    if options.swap:
        chain, first, second = options.swap
        names = chains[chain][first], chains[chain][second]
        inputs = [netlist.instances[name].pins["SI"][0] for name in names]
        texts = [" ".join(netlist_reader.bit_text(bit) for bit in bits) for bits in inputs]
        netlist.replace_pin(edits, names[0], "SI", texts[1])
        netlist.replace_pin(edits, names[1], "SI", texts[0])
        print(f"break_netlist: chain {chain}, swapped the scan inputs of {names[0]} and {names[1]}")
    if options.tie_scan_in is not None:
        name = chains[options.tie_scan_in][0]
        netlist.replace_pin(edits, name, "SI", "1'b0")
        print(f"break_netlist: chain {options.tie_scan_in}, scan input of {name} tied to 0")

    # Reset cut on an output register
    if options.cut_reset:
        flop = flop_behind(options.cut_reset, drivers)
        output = netlist_reader.bit_text(flop.pins["QN"][0][0])
        netlist.replace_pin(edits, flop.name, "D", output)
        print(f"break_netlist: {options.cut_reset} register {flop.name} now loads its own output {output}")

    if not edits:
        raise SystemExit("break_netlist: no fault chosen")
    netlist.write(options.output, edits)
    print(f"break_netlist: wrote {options.output}")


if __name__ == "__main__":
    main()
