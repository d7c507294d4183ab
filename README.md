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

![Routed layout at 128 contexts](runs/routed_small.png)

The picture is the routed design of commit d699e28 (`flow/image.tcl` on the
final DEF); the full-size picture is `runs/routed.png`.

**RTL freeze** is declared at commit 28e83f4, the last change of `rtl/`. The
outline that the 52% starting utilization and 1.3:1 gave is frozen in the
floorplan: die 291.114 x 224.910 um (65,474 um2), core 286.794 x 220.590 um.
From here an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/](runs/README.rst). The design is **not signed off**: the last whole
sign-off run failed on static drop, grid DRC, unread inputs and its record
row; the first three have since been mended or improved as below, and the
static drop is still over its limit.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, func and mbist, SS 0.63 V 100 C | 1.0666 ns, uncertainty 32 ps | +47.5 ps sign-off slack | sign-off run B, d699e28 |
| Hold, all modes and corners | 0 or better | +4.1 ps sign-off slack (FF) | sign-off run B, d699e28 |
| Shift at 100 MHz | setup and hold | setup +7.6 ns, hold as above | sign-off run A, f194d3b |
| Sustained payload rate | at least 990 beats per 1,000 cycles | 1,000 | bench run workload, sign-off run A |
| Sustained descriptor rate | at least 247 per 1,000 cycles | 250 | bench run workload, sign-off run A |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 on the RTL | bench run mbist, sign-off run A |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | sign-off run A, f194d3b |
| Mutants | 85% all, 70% control | 93.3% and 90% (two survivors each, listed below) | sign-off run A, f194d3b |
| Cells | about 50,000 planned, ceiling 100,000 | 70,935 synthesized at `CONTEXTS` = 128 | sign-off run A, f194d3b |
| Clock tree | port registers within 30 ps of the mean | 16 ps at SS, skew 34 ps, slew 31 ps | sign-off run A, f194d3b |
| SLVT share | at most 35% of cells | 6.8% placed | first placement, 28e83f4 |
| Outline | 52% starting utilization, 1.3:1 | 52.0%, 291.114 x 224.910 um (1.294:1) | first placement, 28e83f4 |
| Scan | 16 chains within 10% | 16 chains of 1,473 or 1,474 | first placement, 28e83f4 |
| Routing | M1 to M7 signal, M8 and M9 power, no violations | 0 router violations; routing check passes | sign-off run A; flow, d699e28 |
| DRC and LVS | no marker beyond stock; every pin on its net | pass | sign-off run B, d699e28 |
| Static IR drop | 2% per rail | **3.58% VDD, 3.38% VSS** (open) | sign-off run B, d699e28 |
| Power | reported | 115.9 mW on the workload at SS | sign-off run A, f194d3b |

The design is 42% over its planned 50,000 cells at the smallest accepted
context count. The trial synthesis record gives the count by unit.

This block is flat: flat timing across a hierarchy does not apply to it.

## What is closed and what is open

Closed: the specification and interface, the protocol models, the reference
model, the RTL of every unit (frozen), the testbench with its twelve runs,
coverage and mutants, the constraints of the three modes, synthesis, scan,
the clock tree, routing, GDS, equivalence of the netlist with the RTL, and
in the sign-off command every check of run A but structure, drc, ir and
record. Structure passes on run A's netlist with the reserved bits listed
(commit 965399b); drc, lvs, grid, slack and electrical pass on the rebuilt
grid (run B).

Open, each in `signoff/pending` where the sign-off command judges it:

- Static drop: 3.58% on VDD and 3.38% on VSS against 2%, at the north edge.
- The record row of `runs/signoff.csv`, which needs a whole passing run.
- No whole sign-off run has been made on commit d699e28 or later: run B
  covered ir, drc, lvs, grid, slack and electrical only.
- Hold buffers rose from 3,434 to 6,290 with the new grid; the cause has
  not been read.
- Mutant survivors: in the memory test data generator
  (`rtl/mbist_controller.sv` line 101), in the reset output of the top
  (`rtl/ilminster_rfe.sv` line 260), in the 256x32 wrapper's test select
  (`rtl/sram_256x32.sv` line 24), and in the volume table's reset enable
  (`rtl/volume_table.sv` line 32). The bench has no run that fails on them
  yet.
- `make handoff` and the netlist simulations (scan shift, four-state reset,
  netlist MBIST) ran in an earlier build of the same flow; they have not
  been rerun on the rebuilt grid.
- `.ci/run` has not been run from a fresh clone since coverage joined the
  bench step.

## Using the repository

You need the installed sign-off command `signoff`, Verilator 5, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. `make model`
also needs the Murphi model checker rumur.

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, synthesis and the flow through placement, the
floorplan and scan target check, the equivalence check of the placed netlist
against the RTL, and `signoff run --early` on the placed design.

| Target | What it builds or runs |
| --- | --- |
| `make synth` | synthesized netlist, cells by unit |
| `make place` | floorplan, grid, pins, scan, placement, placed timing |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make model` | the two protocol models, outside CI |
| `make final` | clock tree, routing, final database, DEF, netlist and GDS |
| `make handoff` | abstract, timing models per corner, parasitics, constraints, test maps |
| `make signoff` | every level from a clean checkout and the whole sign-off |

## Documents

- `doc/specification.rst`: the design, its plan, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and the reference model
- `runs/README.rst`: the run table and records
