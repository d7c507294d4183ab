"""Scan chain trace of a stitched netlist"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells
import netlist_reader

MACRO_OUTPUTS = {"fakeram7_64x256": {"rd_out"}, "fakeram7_256x32": {"rd_out"},
                 "fakeram_256x64": {"rd_out"}, "fakeram7_128x64": {"rd_out"}, "assign": {"Y"}}
BUFFER = re.compile(r"^(BUF|HB|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def read_chain_list(path):
    """Return [(index, length, [flop names])] from the stitch step's chain list."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)", line)
        if header:
            index, scan_in, scan_out, length = map(int, header.groups())
            if not index == scan_in == scan_out:
                raise SystemExit(f"{path}:{number}: chain {index} joins scan_in[{scan_in}] to scan_out[{scan_out}]")
            chains.append((index, length, []))
        elif line.startswith("  ") and chains:
            chains[-1][2].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
        else:
            raise SystemExit(f"{path}:{number}: line not read: {line}")
    for index, length, flops in chains:
        if len(flops) != length:
            raise SystemExit(f"{path}: chain {index} says length {length} and lists {len(flops)} flip-flops")
    return chains


def next_stage(bit, loads, chain_index):
    """Follow buffers and inverters from a bit to the scan inputs and scan_out bits it reaches.

    Returns [(instance name or 'scan_out', inversions)]."""
    reached = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == ("scan_out", chain_index):
            reached.append(("scan_out", inversions))
        for instance, pin in loads.get(current, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                reached.append((instance.name, inversions))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = instance.pins["Y"][0][0]
                pending.append((output, inversions + (1 if INVERTER.match(instance.cell) else 0)))
    return reached


def enable_source(bit, drivers, memory):
    """Follow buffers and inverters back from a bit; return (source bit, inversions)."""
    path = []
    while bit not in memory:
        driver = drivers.get(bit)
        if driver is None or driver[1] != "Y" or not (BUFFER.match(driver[0].cell) or INVERTER.match(driver[0].cell)):
            memory[bit] = (bit, 0)
            break
        path.append((bit, 1 if INVERTER.match(driver[0].cell) else 0))
        bit = driver[0].pins["A"][0][0]
    source, inversions = memory[bit]
    for step, inverted in reversed(path):
        inversions += inverted
        memory[step] = (source, inversions)
    return source, inversions


def trace(netlist, loads, index, expected):
    """Walk one chain from scan_in to scan_out; return (flop names in order, inversions)."""
    order = []
    inversions = 0
    bit = ("scan_in", index)
    while True:
        reached = next_stage(bit, loads, index)
        if len(reached) != 1:
            where = order[-1] if order else f"scan_in[{index}]"
            names = ", ".join(name for name, _ in reached) or "nothing"
            raise ValueError(f"chain {index}: {where} reaches {names}")
        name, stage_inversions = reached[0]
        inversions += stage_inversions
        if name == "scan_out":
            return order, inversions
        if len(order) > expected + 1:
            raise ValueError(f"chain {index}: longer than {expected} flip-flops, or a loop")
        flop = netlist.instances[name]
        order.append(name)
        inversions += 1
        bit = flop.pins["QN"][0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--count", type=int, default=16, help="number of chains expected")
    parser.add_argument("--plusargs", required=True, help="argument file to write for the testbench")
    options = parser.parse_args()

    print(f"scan_chains: reading {options.netlist}")
    netlist = netlist_reader.Netlist(options.netlist)
    outputs = kit_cells.output_pins(options.models)
    outputs.update(MACRO_OUTPUTS)
    drivers, loads = netlist.connections(outputs)
    chains = read_chain_list(options.chains)
    problems = []
    if [index for index, _, _ in chains] != list(range(options.count)):
        problems.append(f"chain list holds chains {[index for index, _, _ in chains]}, expected 0..{options.count - 1}")
    flops = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance.cell))
    listed = sum(length for _, length, _ in chains)
    print(f"scan_chains: {flops} scan flip-flops in the netlist, {listed} in the chain list")
    if flops != listed:
        problems.append(f"the netlist has {flops} scan flip-flops and the chain list {listed}")

    # Every scan enable from scan_en, through buffers or an even number of inverters
    memory = {}
    wrong = {}
    for instance in netlist.instances.values():
        if SCAN_FLOP.match(instance.cell):
            source, inversions = enable_source(instance.pins["SE"][0][0], drivers, memory)
            if source != ("scan_en", None) or inversions % 2:
                wrong.setdefault((source, inversions % 2), []).append(instance.name)
    for (source, odd), names in wrong.items():
        problems.append(f"{len(names)} scan flip-flops (first {names[0]}) take SE from "
                        f"{netlist_reader.bit_text(source)}{' inverted' if odd else ''}")
    print(f"scan_chains: scan enables checked, {sum(len(names) for names in wrong.values())} not from scan_en")

    lines = []
    for index, length, names in chains:
        try:
            order, inversions = trace(netlist, loads, index, length)
        except ValueError as error:
            problems.append(str(error))
            continue
        if order != names:
            first = next((position for position, pair in enumerate(zip(order, names)) if pair[0] != pair[1]),
                         min(len(order), len(names)))
            problems.append(f"chain {index}: netlist order leaves the chain list at position {first} "
                            f"({len(order)} traced, {length} listed)")
        print(f"scan_chains: chain {index} traced, {len(order)} flip-flops, {inversions} inversions")
        lines.append(f"+chain{index}_length={len(order)}")
        lines.append(f"+chain{index}_inversions={inversions}")

    for problem in problems:
        print(f"scan_chains: ERROR {problem}")
    Path(options.plusargs).write_text("\n".join(lines) + "\n")
    if problems:
        print("scan_chains: FAIL")
        sys.exit(1)
    print(f"scan_chains: PASS, {len(chains)} chains match the chain list")


if __name__ == "__main__":
    main()
