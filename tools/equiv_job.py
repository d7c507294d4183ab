#!/usr/bin/env python3
# Job file of the equivalence check

import argparse
import os
import sys


def fail(message):
    print(f"equiv_job: error: {message}", file=sys.stderr)
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def check_input(folder, path):
    # The checker refuses links and inputs that lie in its own folder
    full = os.path.join(folder, path)
    if not os.path.exists(full):
        fail(f"{full} does not exist")
    if os.path.realpath(full) != os.path.abspath(full):
        fail(f"{full} passes through a symbolic link")
    if os.path.dirname(os.path.normpath(path)) in ("", "."):
        fail(f"{path} must lie in a folder below {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder the check runs in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="relative to the folder")
    parser.add_argument("--netlist", required=True, help="relative to the folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--hints", help="folder of synthesis stages, relative to the folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600, help="budget in seconds")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Check the inputs
    folder = os.path.abspath(args.folder)
    if os.path.realpath(folder) != folder:
        fail(f"{folder} passes through a symbolic link")
    boxes = args.reference + ".boxes"
    for path in (args.reference, boxes, args.netlist) + ((args.hints,) if args.hints else ()):
        check_input(folder, path)
    if not args.lib:
        fail("no library given")
    libraries = [os.path.realpath(lib) for lib in args.lib]
    for lib in libraries:
        if not os.path.isfile(lib):
            fail(f"library {lib} does not exist")
    if not args.clock:
        fail("no clock given")
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = value

    # Write the job
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    output = os.path.join(folder, args.output)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {output} ({len(libraries)} libraries, clocks {' '.join(args.clock)})")


if __name__ == "__main__":
    main()
