#!/usr/bin/env python3
# Netlist copies for the equivalence check

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

# Each gate maps to the gate that differs from it in one function, with the same pins
SWAPS = [("AND2x", "OR2x"), ("NAND2x", "NOR2x"), ("XOR2x", "XNOR2x")]


def fail(message):
    print(f"equiv_netlist: error: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def module_span(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"module {top} not found")
    end = re.search(r"^\s*endmodule\b", text[start.start():], re.M)
    if not end:
        fail(f"module {top} has no endmodule")
    return start.start(), start.start() + end.start()


def remove_ports(text, top, ports):
    begin, end = module_span(text, top)
    body = text[begin:end]

    # Take the port out of the module header
    header = re.match(r"\s*module\s+\S+\s*\((.*?)\)\s*;", body, re.S)
    if not header:
        fail(f"cannot read the port list of {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{top} has no port {port}")
        names.remove(port)
    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    body = new_header + body[header.end():]

    # Turn the output into a wire, or drop it where a wire is declared already
    for port in ports:
        output = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        if not output.search(body):
            fail(f"{top} has no output declaration for {port}")
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
        if wire.search(body):
            body = output.sub("", body, count=1)
        else:
            body = output.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire', '', 1)}{port};",
                              body, count=1)
        print(f"removed output {port} from {top}")
    return text[:begin] + body + text[end:]


def drop_pinless(text):
    # Drop instances without connections, such as taps and fillers, which no library describes
    counts = {}

    def drop(match):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        return ""

    text = re.sub(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", drop, text, flags=re.M)
    for cell, count in sorted(counts.items()):
        print(f"dropped {count} instances of {cell} without connections")
    return text


def swap_for(cell):
    for first, second in SWAPS:
        if cell.startswith(first):
            return second + cell[len(first):]
        if cell.startswith(second):
            return first + cell[len(second):]
    return None


def mutate(text, index):
    # Collect the nets that feed flip-flops
    flop_inputs = set()
    gates = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        if re.match(r"S?DFF|SDFH", cell) and "D" in connections:
            flop_inputs.add(connections["D"])
        elif swap_for(cell) and "Y" in connections:
            gates.append((match, cell, name, connections["Y"]))
    if not flop_inputs:
        fail("no flip-flop found")

    # Change one gate that drives a flip-flop, so the difference is seen at a register
    candidates = [gate for gate in gates if gate[3] in flop_inputs]
    if not candidates:
        fail("no two-input gate drives a flip-flop")
    match, cell, name, output = candidates[index % len(candidates)]
    new_cell = swap_for(cell)
    start = match.start(1)
    print(f"changed {name} from {cell} to {new_cell} (drives {output}, {index % len(candidates)} of {len(candidates)})")
    return text[:start] + new_cell + text[start + len(cell):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--mutate", type=int, metavar="INDEX")
    args = parser.parse_args()

    text = read(args.netlist)
    text = drop_pinless(text)
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.mutate is not None:
        text = mutate(text, args.mutate)
    write(args.output, text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
