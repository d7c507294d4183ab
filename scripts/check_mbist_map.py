#!/usr/bin/env python3
"""Memory test map against the netlist and the RTL."""

import argparse
import re
import sys
from pathlib import Path

from netlist_reader import FormatError, plain, read_netlist

BITS = 19
TOP = "ilminster_rfe"
CONTROLLER = "mbist_controller"
MACRO_CELL = re.compile(r"fakeram\w*$")
READ_PIN = "rd_out"


def read_map(path):
    """Rows of the flow's map: {bit: [(controller, macro, cell, line), ...]}."""
    path = Path(path)
    if not path.is_file():
        raise FormatError(f"{path} does not exist")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit():
            raise FormatError(f"{path}:{number}: cannot read '{line}'")
        rows.setdefault(int(fields[0]), []).append((plain(fields[1]), plain(fields[2]), fields[3], number))
    if not rows:
        raise FormatError(f"{path} maps no bits")
    return rows


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise FormatError("unbalanced parentheses in the RTL")


def split_top(text):
    """Split at the commas that are outside every bracket."""
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def read_rtl(folder):
    """Modules of the RTL sources with their ports, instances, assigns and plain register copies."""
    files = sorted(Path(folder).glob("*.sv"))
    if not files:
        raise FormatError(f"no SystemVerilog sources in {folder}")
    text = ""
    for path in files:
        text += re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S) + "\n"
    constants = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        modules[name] = {"body": body}
    known = re.compile(r"\b(" + "|".join(sorted(set(modules) | {CONTROLLER})) + r"|fakeram\w*)\s*(#\s*\()?")
    for module in modules.values():
        body = module["body"]
        module["outputs"] = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)",
                                           body))
        module["assigns"] = [(left, right) for left, right in
                             re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body)]
        module["copies"] = re.findall(r"([\w.\[\]:]+)\s*<=\s*([\w.\[\]:]+)\s*;", body)
        module["instances"] = []
        for match in known.finditer(body):
            position = match.end()
            parameters = {}
            if match.group(2):
                close = balanced(body, position - 1)
                for item in split_top(body[position:close - 1]):
                    found = re.match(r"\.(\w+)\s*\((.*)\)$", item, re.S)
                    if found:
                        parameters[found.group(1)] = found.group(2).strip()
                position = close
            instance = re.compile(r"\s*(\w+)\s*\(").match(body, position)
            if not instance:
                continue
            close = balanced(body, instance.end() - 1)
            ports = {}
            for item in split_top(body[instance.end():close - 1]):
                found = re.match(r"\.(\w+)\s*\((.*)\)$", item, re.S)
                if found:
                    ports[found.group(1)] = found.group(2).strip()
            module["instances"].append({"type": match.group(1), "name": instance.group(1),
                                        "parameters": parameters, "ports": ports})
    return modules, constants


def normal(expression, constants):
    """Expression without spaces and with package constants replaced by their values."""
    expression = re.sub(r"\s+", "", expression)
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda match: str(constants.get(match.group(1), match.group(1))),
                  expression)


def read_macros(modules, constants, module_name, expression, prefix, depth=0):
    """SRAM macros, as (instance path, cell), whose read data reaches expression in a module."""
    module = modules.get(module_name)
    if module is None or depth > 12:
        return []
    found = []
    for instance in module["instances"]:
        for port, connection in instance["ports"].items():
            if normal(connection, constants) != expression:
                continue
            if MACRO_CELL.match(instance["type"]) and port == READ_PIN:
                found.append((prefix + instance["name"], instance["type"]))
            elif instance["type"] in modules and port in modules[instance["type"]]["outputs"]:
                found += read_macros(modules, constants, instance["type"], port, prefix + instance["name"] + ".",
                                     depth + 1)
    for left, right in module["assigns"] + module["copies"]:
        if normal(left, constants) == expression:
            found += read_macros(modules, constants, module_name, normal(right, constants), prefix, depth + 1)
    return found


def rtl_assignment(folder):
    """Fail bits of the RTL: {bit: (controller, macro path, cell, fail index)}, and the lines that say what was not
    derived."""
    modules, constants = read_rtl(folder)
    if TOP not in modules:
        raise FormatError(f"no module {TOP} in {folder}")
    controllers = [instance for instance in modules[TOP]["instances"] if instance["type"] == CONTROLLER]
    if not controllers:
        raise FormatError(f"module {TOP} instantiates no {CONTROLLER}")
    assignment = {}
    gaps = []
    for controller in controllers:
        name = controller["name"]
        fail = normal(controller["ports"].get("fail", ""), constants)
        rdata = normal(controller["ports"].get("rdata", ""), constants)
        macros = controller["parameters"].get("MACROS")
        bits = re.fullmatch(r"mbist_fail\[(\d+)(?::(\d+))?\]", fail)
        if not bits or not rdata or not (macros or "").isdigit():
            gaps.append(f"{name}: fail '{fail}', rdata '{rdata}' or MACROS '{macros}' cannot be read")
            continue
        high = int(bits.group(1))
        low = int(bits.group(2)) if bits.group(2) else high
        if high - low + 1 != int(macros):
            gaps.append(f"{name}: {high - low + 1} fail bits for {macros} macros")
            continue

        # Element m of rdata is compared into fail[m]
        for element in range(int(macros)):
            found = read_macros(modules, constants, TOP, f"{rdata}[{element}]", "")
            if len(found) != 1:
                gaps.append(f"bit {low + element} ({name} rdata[{element}]): {len(found)} macros found in the RTL")
                continue
            assignment[low + element] = (name, *found[0], element)
    return assignment, gaps


def fail_register(netlist, port):
    """Name of the register that drives a port through buffers and inverters."""
    net = port
    for _ in range(32):
        drivers = [(instance, pin) for instance, pin in netlist.loads.get(net, []) if pin in ("Y", "Q", "QN")]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        instance, pin = drivers[0]
        cell, pins = netlist.instances[instance]
        if not re.match(r"(BUF|HB|INV)", cell):
            return re.sub(r"\$\w*$", "", instance)
        net = (pins.get("A") or [None])[0]
    return "a chain of more than 32 buffers"


def check(netlist, map_path, rtl_folder, expected=BITS):
    """Print the map against the netlist and the RTL and return the list of failures."""
    print(f"reading {map_path}")
    rows = read_map(map_path)
    failures = []

    # Every bit exactly once
    for bit in sorted(rows):
        if len(rows[bit]) > 1:
            failures.append(f"bit {bit} is mapped {len(rows[bit])} times (lines "
                            + ", ".join(str(row[3]) for row in rows[bit]) + ")")
        if not 0 <= bit < expected:
            failures.append(f"bit {bit} is outside 0 to {expected - 1}")
    for bit in range(expected):
        if bit not in rows:
            failures.append(f"bit {bit} is missing from the map")

    # Macros of the map against the netlist
    macros = {name: cell for name, (cell, _) in netlist.instances.items() if MACRO_CELL.match(cell)}
    print(f"netlist: {len(macros)} SRAM macros in {netlist.name}")
    if not macros:
        failures.append("the netlist contains no SRAM macros")
    named = {}
    for bit, entries in sorted(rows.items()):
        for controller, macro, cell, _ in entries:
            named.setdefault(macro, []).append(bit)
            if macro not in macros:
                failures.append(f"bit {bit} names {macro}, which is not a macro of the netlist")
            elif macros[macro] != cell:
                failures.append(f"bit {bit} names {macro} as {cell}, but the netlist has {macros[macro]}")
    for macro in sorted(macros):
        if macro not in named:
            failures.append(f"macro {macro} is not in the map")
        elif len(named[macro]) > 1:
            failures.append(f"macro {macro} is mapped to bits {named[macro]}")

    # Controllers must exist as cells of the netlist
    controllers = sorted({entry[0] for entries in rows.values() for entry in entries})
    for controller in controllers:
        cells = sum(1 for name in netlist.instances if name.startswith(controller + "."))
        print(f"netlist: {cells} cells in {controller}")
        if not cells:
            failures.append(f"controller {controller} has no cells in the netlist")

    # Fail register behind each mbist_fail port
    registers = {}
    for bit in range(expected):
        registers[bit] = fail_register(netlist, f"mbist_fail[{bit}]")
        print(f"netlist: mbist_fail[{bit}] is driven by {registers[bit]}")
        for controller, _, _, _ in rows.get(bit, []):
            if not registers[bit].startswith(controller + ".fail["):
                failures.append(f"bit {bit} names controller {controller} but the netlist drives it "
                                f"from {registers[bit]}")

    # Controller and bit of each macro from the RTL
    print(f"reading the RTL in {rtl_folder}")
    assignment, gaps = rtl_assignment(rtl_folder)
    for gap in gaps:
        failures.append(f"RTL not derived: {gap}")
    print(f"RTL: {len(assignment)} fail bits traced from the controllers' rdata to the macros' {READ_PIN}")
    print("not checked: the netlist logic from each macro's rd_out to its fail register, "
          "and which controller drives the macros' enables, addresses and write data")
    for bit in range(expected):
        entries = rows.get(bit, [])
        want = assignment.get(bit)
        if want is None:
            print(f"bit {bit}: not derived from the RTL, so its macro and controller are not checked")
            failures.append(f"bit {bit} is not derived from the RTL")
            continue
        print(f"bit {bit}: RTL {want[0]} {want[1]} {want[2]}, map "
              + ("; ".join(" ".join(entry[:3]) for entry in entries) if entries else "none"))
        for controller, macro, cell, _ in entries:
            if macro != want[1]:
                failures.append(f"bit {bit} names {macro} but the RTL assigns it to {want[1]}")
            if controller != want[0]:
                failures.append(f"bit {bit} names controller {controller} but the RTL connects {want[0]}")
            if cell != want[2]:
                failures.append(f"bit {bit} names cell {cell} but the RTL instantiates {want[2]}")
        if registers[bit] != f"{want[0]}.fail[{want[3]}]":
            failures.append(f"the netlist drives mbist_fail[{bit}] from {registers[bit]}, "
                            f"but the RTL connects {want[0]}.fail[{want[3]}]")
    for bit in sorted(set(assignment) - set(range(expected))):
        failures.append(f"the RTL drives mbist_fail[{bit}], outside 0 to {expected - 1}")
    return failures


def write_broken(map_path, folder, case):
    """Copy the map with one fault: two macros swapped, a row dropped, or a wrong controller."""
    lines = Path(map_path).read_text().splitlines()
    rows = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    if case == "swapped":
        # Swap two macros of the same cell and controller, so that only the RTL comparison can see it
        for first, second in zip(rows, rows[1:]):
            one, two = lines[first].split(), lines[second].split()
            if one[1] == two[1] and one[3] == two[3]:
                one[2], two[2] = two[2], one[2]
                lines[first], lines[second] = " ".join(one), " ".join(two)
                break
        else:
            raise FormatError(f"{map_path}: no two rows share a controller and a cell")
    elif case == "missing":
        del lines[rows[len(rows) // 2]]
    elif case == "controller":
        fields = lines[rows[0]].split()
        others = sorted({lines[number].split()[1] for number in rows} - {fields[1]})
        if not others:
            raise FormatError(f"{map_path}: only one controller to choose from")
        fields[1] = others[0]
        lines[rows[0]] = " ".join(fields)
    elif case == "empty":
        lines = [line for line in lines if line.startswith("#")]
    path = Path(folder) / f"mbist_map_{case}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def self_test(netlist, map_path, rtl_folder, folder):
    """The clean inputs must pass and every broken copy of the map must fail with its own message."""
    Path(folder).mkdir(parents=True, exist_ok=True)
    cases = [
        ("clean", None),
        ("swapped", "but the RTL assigns it to"),
        ("missing", "is missing from the map"),
        ("controller", "but the RTL connects"),
        ("empty", "maps no bits"),
    ]
    results = []
    for case, expected in cases:
        path = write_broken(map_path, folder, case) if expected else map_path
        print(f"--- {case}: {path}")
        try:
            failures = check(netlist, path, rtl_folder)
        except FormatError as error:
            failures = [str(error)]
        for failure in failures:
            print(f"  failure: {failure}")
        ok = not failures if expected is None else any(expected in failure for failure in failures)
        print(f"{'PASS' if ok else 'FAIL'} {case}: " + (f"{len(failures)} failure" + "s" * (len(failures) > 1) if failures else "no failures"))
        results.append(ok)

    # Fail bits that the RTL parse cannot follow must not pass
    rtl_copy = Path(folder) / "rtl_indirect"
    rtl_copy.mkdir(exist_ok=True)
    for source in Path(rtl_folder).glob("*.sv"):
        text = source.read_text()
        if source.name == f"{TOP}.sv":
            text = re.sub(r"\.fail(\s*)\(mbist_fail\[3:0\]\)", r".fail\1(order_fail)", text, count=1)
        (rtl_copy / source.name).write_text(text)
    print(f"--- rtl: {rtl_copy} with the first controller's fail bits behind a signal of their own")
    failures = check(netlist, map_path, rtl_copy)
    for failure in failures:
        print(f"  failure: {failure}")
    ok = any("RTL not derived" in failure for failure in failures)
    print(f"{'PASS' if ok else 'FAIL'} rtl: " + (f"{len(failures)} failure" + "s" * (len(failures) > 1) if failures else "no failures"))
    results.append(ok)

    # A map line that cannot be read must stop the check
    path = Path(folder) / "mbist_map_unreadable.txt"
    path.write_text(Path(map_path).read_text() + "19 u_mbist_order\n")
    try:
        read_map(path)
        print("FAIL unreadable: the map was read")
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
    parser.add_argument("--map", required=True, help="memory test map written by the flow")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL sources")
    parser.add_argument("--self-test", action="store_true", help="show that the check fails on broken copies")
    parser.add_argument("--work", default="build/handoff_tests", help="folder for the broken copies")
    args = parser.parse_args()

    try:
        print(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        if args.self_test:
            return self_test(netlist, args.map, args.rtl_dir, args.work)
        failures = check(netlist, args.map, args.rtl_dir)
    except FormatError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {BITS} fail bits map one to one onto the netlist's SRAMs as the RTL connects them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
