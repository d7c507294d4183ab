#!/usr/bin/env python3
"""Shows that each of the project's layout checks fails on a bad input, made from the flow's own results."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


def run(command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_failure(name, command, marker, results):
    code, output = run(command)
    ok = code != 0 and marker in output
    print(f"{'PASS' if ok else 'FAIL'} {name}: exit {code}, " + (f"'{marker}' reported" if marker in output else f"no '{marker}'"))
    results.append(ok)


def expect_success(name, command, results):
    code, output = run(command)
    ok = code == 0
    print(f"{'PASS' if ok else 'FAIL'} {name}: exit {code}")
    if not ok:
        print(output[-2000:])
    results.append(ok)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/flow", help="folder of the flow's DEF files and chain list")
    parser.add_argument("--netlist", default="build/syn/ilminster_rfe.v")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--work", default="build/flow/tests", help="folder for the bad inputs")
    args = parser.parse_args()

    results_dir = Path(args.results)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    floorplan = results_dir / "1_floorplan.def"
    placed = results_dir / "3_placed.def"
    chains = results_dir / "scan_chains.txt"
    settings = SCRIPTS.parent / "flow" / "settings.tcl"
    for path in (floorplan, placed, chains, Path(args.netlist)):
        if not path.is_file():
            print(f"FAIL cannot run: {path} does not exist")
            print("0 passed, 1 failed")
            return 1

    def floorplan_check(floorplan_def, placed_def, chain_list):
        return [str(SCRIPTS / "check_floorplan.py"), "--floorplan", str(floorplan_def), "--placed", str(placed_def),
                "--settings", str(settings), "--chains", str(chain_list), "--lef-dir", args.lef_dir]

    results = []
    placed_text = placed.read_text()
    print("checking the flow's own results")
    expect_success("floorplan check on the flow's results", floorplan_check(floorplan, placed, chains), results)
    expect_success("SLVT share on the flow's results", [str(SCRIPTS / "slvt_share.py"), str(placed)], results)
    expect_success("cell count on the flow's netlist", [str(SCRIPTS / "cells_by_unit.py"), args.netlist], results)

    print("writing a placed DEF with one macro turned by 90 degrees")
    turned = re.sub(r"^(    - u_egress_local\.u_buffer0\.u_macro fakeram7_64x256 \+ \S+ \( -?\d+ -?\d+ \)) \S+ ;",
                    r"\1 E ;", placed_text, count=1, flags=re.M)
    if turned == placed_text:
        print("FAIL cannot make the turned macro")
        results.append(False)
    else:
        (work / "turned_macro.def").write_text(turned)
        expect_failure("turned macro", floorplan_check(floorplan, work / "turned_macro.def", chains),
                       "FAIL orientation u_egress_local.u_buffer0.u_macro", results)

    print("writing a placed DEF with a host pin on the south edge")
    moved = re.sub(r"(    - host_desc_valid \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+)) (-?\d+) \)",
                   r"\1 0 )", placed_text, count=1, flags=re.S)
    (work / "moved_pin.def").write_text(moved)
    expect_failure("pin on the wrong edge", floorplan_check(floorplan, work / "moved_pin.def", chains),
                   "FAIL pin sides", results)

    print("writing a placed DEF with a cell in a macro's halo")
    intruder = re.sub(r"^(    - \S+ (?:INV|BUF)\S+ \+ (?:SOURCE \S+ \+ )?PLACED) \( -?\d+ -?\d+ \)",
                      r"\1 ( 36000 20000 )", placed_text, count=1, flags=re.M)
    (work / "halo_intruder.def").write_text(intruder)
    expect_failure("cell in a halo", floorplan_check(floorplan, work / "halo_intruder.def", chains),
                   "FAIL halos", results)

    print("writing a floorplan DEF with a larger die")
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", floorplan.read_text(), re.M)
    larger = floorplan.read_text().replace(die.group(0), f"DIEAREA ( 0 0 ) ( {int(die.group(1)) + 40000} {die.group(2)} ) ;")
    (work / "larger_die.def").write_text(larger)
    expect_failure("utilization off target", floorplan_check(work / "larger_die.def", placed, chains),
                   "FAIL utilization", results)

    print("writing a chain list with one chain cut short")
    lines = chains.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    cut = lines[:starts[0] + 1] + lines[starts[0] + 1:starts[1]][:-200] + lines[starts[1]:]
    (work / "short_chain.txt").write_text("\n".join(cut) + "\n")
    expect_failure("unbalanced chains", floorplan_check(floorplan, placed, work / "short_chain.txt"),
                   "FAIL chain balance", results)

    print("writing a placed DEF with half the cells in SLVT")
    count = 0

    def to_slvt(match):
        nonlocal count
        count += 1
        return match.group(1) + ("_SL" if count % 2 else match.group(2))
    slvt = re.sub(r"(_ASAP7_75t)(_(?:R|L))(?= \+)", to_slvt, placed_text)
    (work / "slvt_heavy.def").write_text(slvt)
    expect_failure("SLVT over its share", [str(SCRIPTS / "slvt_share.py"), str(work / "slvt_heavy.def")],
                   "FAIL SLVT share", results)

    print("writing a netlist with a line that the count cannot read")
    netlist_text = Path(args.netlist).read_text()
    broken = netlist_text.replace("endmodule", "  always @(posedge clk) q <= d;\nendmodule", 1)
    (work / "unreadable.v").write_text(broken)
    expect_failure("unreadable netlist", [str(SCRIPTS / "cells_by_unit.py"), str(work / "unreadable.v")],
                   "FAIL cannot run", results)

    expect_failure("missing DEF", [str(SCRIPTS / "slvt_share.py"), str(work / "missing.def")], "FAIL cannot run", results)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
