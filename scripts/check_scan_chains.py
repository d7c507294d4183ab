#!/usr/bin/env python3
"""Scan chain list against the netlist."""

import argparse
import re
import statistics
import sys
from pathlib import Path

from netlist_reader import FormatError, plain, read_netlist

CHAINS = 16
BALANCE = 0.10
HEADER = re.compile(r"chain (\d+) (\S+) (\S+) length (\d+)$")


def passes_signal(cell):
    """Buffers and hold buffers keep the scan data, inverters flip it."""
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return None


def is_scan_flop(cell, pins):
    return cell.startswith("SDF") or "SI" in pins


def read_chain_list(path):
    """Chains of the flow's list: {index: {"start", "end", "length", "flops"}}."""
    path = Path(path)
    if not path.is_file():
        raise FormatError(f"{path} does not exist")
    chains = {}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise FormatError(f"{path}:{number}: chain {index} is listed twice")
            chain = {"start": header.group(2), "end": header.group(3), "length": int(header.group(4)), "flops": []}
            chains[index] = chain
        elif chain is not None and re.match(r"\s+\S+$", line):
            chain["flops"].append(plain(line.strip()))
        else:
            raise FormatError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise FormatError(f"{path} lists no chains")
    return chains


def scan_loads(netlist, net, aliases, outputs):
    """SI pins and scan_out ports that a net reaches through buffers and inverters, with the inverter count."""
    found = []
    seen = set()
    todo = [(net, 0)]
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, inversions))
        for alias in aliases.get(net, []):
            todo.append((alias, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if pin == "SI" and is_scan_flop(cell, pins):
                found.append(("flop", instance, inversions))
                continue
            kind = passes_signal(cell)
            if kind and pin == "A":
                for output in pins.get("Y", []):
                    if output is not None:
                        todo.append((output, inversions + (kind == "inverter")))
    return found


def trace_chains(netlist):
    """Follow each chain from scan_in[i] to scan_out[i]; return the chains and the faults met on the way."""
    aliases = {}
    for left, right in netlist.assigns:
        if left is not None and right is not None:
            aliases.setdefault(right, []).append(left)
    outputs = {bit for bit in netlist.port_bits("output") if re.fullmatch(r"scan_out\[\d+\]", bit)}
    starts = sorted((bit for bit in netlist.port_bits("input") if re.fullmatch(r"scan_in\[\d+\]", bit)),
                    key=lambda bit: int(bit[8:-1]))
    chains = {}
    faults = []
    for start in starts:
        index = int(start[8:-1])
        flops = []
        seen = set()
        inverters = 0
        end = None
        net = start
        while end is None:
            loads = scan_loads(netlist, net, aliases, outputs)
            if len(loads) != 1:
                names = ", ".join(item for _, item, _ in loads[:4])
                faults.append(f"chain {index}: {len(loads)} scan loads after {len(flops)} flip-flops ({names})")
                break
            kind, item, inversions = loads[0]
            inverters += inversions
            if kind == "port":
                end = item
                break
            if item in seen:
                faults.append(f"chain {index}: loops back to {item}")
                break
            flops.append(item)
            seen.add(item)
            flop_pins = netlist.instances[item][1]
            if flop_pins.get("QN"):
                net = flop_pins["QN"][0]
                inverters += 1
            elif flop_pins.get("Q"):
                net = flop_pins["Q"][0]
            else:
                faults.append(f"chain {index}: {item} has no connected output")
                break
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {end} instead of scan_out[{index}]")
        chains[index] = {"start": start, "end": end, "flops": flops, "inversions": inverters}
    return chains, faults


def compare(listed, traced, index):
    """Describe the first place where the listed chain leaves the traced one, or None."""
    for position, (want, have) in enumerate(zip(listed, traced)):
        if want != have:
            return f"chain {index} differs from the netlist at position {position}: list has {want}, netlist has {have}"
    if len(listed) != len(traced):
        return f"chain {index} differs from the netlist in length: list has {len(listed)}, netlist has {len(traced)}"
    return None


def check(netlist, chains_path, expected=CHAINS, limit=BALANCE):
    """Print the chains and return the list of failures."""
    print(f"reading {chains_path}")
    listed = read_chain_list(chains_path)
    failures = []

    # Trace the chains in the netlist
    traced, faults = trace_chains(netlist)
    failures.extend(faults)
    print(f"traced {len(traced)} chains from the scan_in ports of {netlist.name}")
    if len(traced) != expected:
        failures.append(f"the netlist has {len(traced)} scan_in ports, not {expected}")
    if sorted(listed) != list(range(expected)):
        failures.append(f"the list has chains {sorted(listed)}, not 0 to {expected - 1}")

    # Compare the list with the traced chains
    for index in sorted(set(listed) | set(traced)):
        chain = listed.get(index)
        trace = traced.get(index)
        if chain is None:
            failures.append(f"chain {index} is in the netlist but not in the list")
            continue
        if chain["length"] != len(chain["flops"]):
            failures.append(f"chain {index} header says length {chain['length']} but lists "
                            f"{len(chain['flops'])} flip-flops")
        if chain["start"] != f"scan_in[{index}]" or chain["end"] != f"scan_out[{index}]":
            failures.append(f"chain {index} header runs from {chain['start']} to {chain['end']}")
        if trace is None:
            failures.append(f"chain {index} is in the list but the netlist has no scan_in[{index}]")
            continue
        difference = compare(chain["flops"], trace["flops"], index)
        if difference:
            failures.append(difference)
        parity = "odd" if trace["inversions"] % 2 else "even"
        print(f"chain {index}: {len(trace['flops'])} flip-flops from {trace['start']} to {trace['end']}, "
              f"{trace['inversions']} inversions ({parity}), list "
              + ("agrees" if not difference and chain["length"] == len(chain["flops"]) else "DIFFERS"))

    # Every scan flip-flop in exactly one chain
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell, pins)}
    for source, chains in (("list", {index: chain["flops"] for index, chain in listed.items()}),
                           ("netlist", {index: trace["flops"] for index, trace in traced.items()})):
        owners = {}
        for index, flops in chains.items():
            for flop in flops:
                owners.setdefault(flop, []).append(index)
        repeated = sorted(flop for flop, indices in owners.items() if len(indices) > 1)
        unknown = sorted(set(owners) - scan_flops)
        missing = sorted(scan_flops - set(owners))
        print(f"{source}: {len(owners)} of {len(scan_flops)} scan flip-flops in chains")
        for flop in repeated[:5]:
            print(f"  {flop} is in chains {owners[flop]}")
        for flop in unknown[:5]:
            print(f"  {flop} is not a scan flip-flop of the netlist")
        for flop in missing[:5]:
            print(f"  {flop} is in no chain")
        if repeated:
            failures.append(f"{len(repeated)} flip-flops are in more than one chain of the {source}")
        if unknown:
            failures.append(f"{len(unknown)} flip-flops of the {source} are not scan flip-flops of the netlist")
        if missing:
            failures.append(f"{len(missing)} scan flip-flops are in no chain of the {source}")

    # Balance of the chain lengths
    lengths = [len(chain["flops"]) for _, chain in sorted(listed.items())]
    if lengths:
        mean = statistics.fmean(lengths)
        spread = max(abs(length - mean) for length in lengths) / mean if mean else 1.0
        print(f"lengths {' '.join(str(length) for length in lengths)}")
        print(f"mean {mean:.1f}, shortest {min(lengths)}, longest {max(lengths)}, "
              f"spread {100 * spread:.2f}% of the mean (limit {100 * limit:g}%)")
        if spread > limit:
            failures.append(f"chain lengths spread {100 * spread:.1f}% from the mean, more than {100 * limit:g}%")
    return failures


def write_broken(chains_path, folder, case):
    """Copy the chain list with one fault: swapped, dropped or length."""
    lines = Path(chains_path).read_text().splitlines()
    headers = [number for number, line in enumerate(lines) if HEADER.match(line)]
    first = headers[1] if len(headers) > 1 else headers[0]
    if int(HEADER.match(lines[first]).group(4)) < 10:
        raise FormatError(f"{chains_path}: chain at line {first + 1} is too short to break")
    if case == "swapped":
        lines[first + 5], lines[first + 6] = lines[first + 6], lines[first + 5]
    elif case == "dropped":
        del lines[first + 9]
    elif case == "length":
        header = HEADER.match(lines[first])
        lines[first] = f"chain {header.group(1)} {header.group(2)} {header.group(3)} length {int(header.group(4)) + 1}"
    elif case == "empty":
        lines = ["# no chains"]
    path = Path(folder) / f"scan_chains_{case}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def self_test(netlist, chains_path, folder):
    """The clean inputs must pass and every broken copy of the list must fail with its own message."""
    Path(folder).mkdir(parents=True, exist_ok=True)
    cases = [
        ("clean", None, None),
        ("swapped", "swapped", "differs from the netlist at position 4"),
        ("dropped", "dropped", "differs from the netlist at position 8"),
        ("length", "length", "header says length"),
        ("empty", "empty", "lists no chains"),
    ]
    results = []
    for name, case, expected in cases:
        path = write_broken(chains_path, folder, case) if case else chains_path
        print(f"--- {name}: {path}")
        try:
            failures = check(netlist, path)
        except FormatError as error:
            failures = [str(error)]
        for failure in failures:
            print(f"  failure: {failure}")
        if expected is None:
            ok = not failures
        else:
            ok = any(expected in failure for failure in failures)
        print(f"{'PASS' if ok else 'FAIL'} {name}: " + (f"{len(failures)} failure" + "s" * (len(failures) > 1) if failures else "no failures"))
        results.append(ok)

    # A list line that cannot be read must stop the check
    path = Path(folder) / "scan_chains_unreadable.txt"
    path.write_text(Path(chains_path).read_text().replace("\n  ", "\n  half a line ", 1))
    try:
        read_chain_list(path)
        print("FAIL unreadable: the list was read")
        results.append(False)
    except FormatError as error:
        print(f"PASS unreadable: {error}")
        results.append(True)

    if all(results):
        print(f"PASS self-test: {len(results)} cases")
        return 0
    print(f"FAIL self-test: {results.count(False)} of {len(results)} cases")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed or hand-off netlist")
    parser.add_argument("--chains", required=True, help="scan chain list written by the flow")
    parser.add_argument("--self-test", action="store_true", help="show that the check fails on broken copies")
    parser.add_argument("--work", default="build/handoff_tests", help="folder for the broken copies")
    args = parser.parse_args()

    try:
        print(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        if args.self_test:
            return self_test(netlist, args.chains, args.work)
        failures = check(netlist, args.chains)
    except FormatError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {CHAINS} scan chains agree with the netlist flip-flop for flip-flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
