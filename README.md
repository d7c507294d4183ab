# Ilminster-RFE

Ilminster-RFE is the write-replication fan-out engine of a 400 GbE NVMe-oF
target DPU. It takes each mirrored NVMe write (a 128-bit descriptor and a
stream of 512-bit payload beats), keeps writes to one 4 KiB block in host
order, copies the write to up to three replicas (the local media on the south
edge, two remote targets on the east edge), counts their acks against the
volume's quorum and returns one NVMe completion. A 528-bit pass-through bus of
the RDMA receive path crosses the block in exactly two register stages. The
block is flat, synchronous to one clock of 937.5 MHz, and implemented on ASAP7
with 19 SRAM macros, memory BIST and full scan.

![Placed layout at 128 contexts](runs/placed_small.png)

The picture is the placed design of commit 28e83f4 (`make flow-image`); the
full-size picture is `runs/placed.png`.

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/](runs/README.rst). The design is **not signed off**: only the groups
listed as passed below have been run with the sign-off command.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, func and mbist, SS 0.63 V 100 C | 1.0666 ns, setup uncertainty 32 ps | WNS 0 ps, worst end +96.6 ps, placed, ideal clocks | first placement, 28e83f4 |
| Hold, FF | uncertainty 8 ps | not yet timed with a clock tree | |
| Sustained payload rate | at least 990 beats per 1,000 cycles | 1,000 | bench run workload, 28e83f4 |
| Sustained descriptor rate | at least 247 per 1,000 cycles | 250 | bench run workload, 28e83f4 |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 on the RTL | bench run mbist, 28e83f4 |
| Cells | about 50,000 planned, ceiling 100,000 | 70,935 synthesized at `CONTEXTS` = 128, 82,189 placed with taps | trial synthesis, 28e83f4 |
| SLVT share | at most 35% of cells | 6.8% placed | first placement, 28e83f4 |
| Outline | 52% starting utilization, 1.3:1 | 52.0%, 291.11 x 224.91 um (1.294:1) | first placement, 28e83f4 |
| Scan | 16 chains within 10% | 16 chains of 1,473 or 1,474 | first placement, 28e83f4 |
| Layers | M1 to M7 signal, M8 and M9 power | set in the flow, not yet routed | |
| Static IR drop | 2% per rail | not yet run | |
| Sign-off | SIGNOFF PASS in func, mbist, shift at SS and FF | lock, design, bench, coverage pass; the rest not yet run | |

The design is 42% over its planned 50,000 cells at the smallest accepted
context count. The trial synthesis record gives the count by unit.

## What is closed and what is open

Closed: the specification and interface, the protocol models, the reference
model, the RTL of every unit, the testbench with its twelve runs, the
constraints of the three modes, synthesis, and the flow through placement
with scan chains, which meets setup at the slow corner with ideal clocks.

Open: clock tree, hold, routing, GDS, the full sign-off run, power and IR
drop, the netlist simulations (scan shift, four-state reset, netlist MBIST),
and the hand-off views. Once a whole sign-off run has been made, each of its
misses will stand in `signoff/pending` with its figure.

## Using the repository

You need the installed sign-off command `signoff`, Verilator 5, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. `make model`
also needs the Murphi model checker rumur.

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants`, synthesis and the flow through placement, the
floorplan and scan target check, the equivalence check of the placed netlist
against the RTL, and `signoff run --early` on the placed design.

| Target | What it builds or runs |
| --- | --- |
| `make synth` | synthesized netlist, cells by unit |
| `make place` | floorplan, grid, pins, scan, placement, placed timing |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make model` | the two protocol models, outside CI |
| `make signoff` | every level from a clean checkout and the whole sign-off |

## Documents

- `doc/specification.rst`: the design, its plan, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and the reference model
- `runs/README.rst`: the run table and records
