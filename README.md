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

The picture is the routed design of commit ba349a3 (`flow/image.tcl` on the
final DEF), which is the layout signed off at commit d3734cf; the full-size
picture is `runs/routed.png`.

**RTL freeze** is declared at commit 28e83f4, the last change of `rtl/`. The
outline that the 52% starting utilization and 1.3:1 gave is frozen in the
floorplan: die 291.114 x 224.910 um (65,474 um2), core 286.794 x 220.590 um.
From here an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

The design is **signed off**: the whole sign-off run of commit d3734cf ended
in SIGNOFF PASS (29 checks passed, the lock and the record among them). The
layout is the one that commit ba349a3 built, whose whole sign-off run wrote
the figures of `runs/signoff.csv`; `make signoff` from a clean clone of commit
e0e86d9 rebuilt the same netlist and DEF bit for bit, passed the project's own
checks and again ended in SIGNOFF PASS. The design RTL, the constraints and the flow have not changed since.
Each figure below names its run in the last column, and the records in
[runs/](runs/README.rst) give the reports.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, func and mbist, SS 0.63 V 100 C | 1.0666 ns, uncertainty 32 ps | +68.7 ps | whole sign-off, d3734cf |
| Hold, all modes and corners | 0 or better | +2.9 ps (FF), +12.8 ps (SS) | whole sign-off, d3734cf |
| Shift at 100 MHz | setup and hold | setup +7.6 ns, hold as above | whole sign-off, d3734cf |
| Sustained payload rate | at least 990 beats per 1,000 cycles | 1,000 | bench run workload |
| Sustained descriptor rate | at least 247 per 1,000 cycles | 250 | bench run workload |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 on the RTL and on the routed netlist | bench run mbist; netlist memory test |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | whole sign-off, d3734cf |
| Mutants | 85% all, 70% control | 100% and 90% (two control survivors, listed below) | whole sign-off, d3734cf |
| Macro enables | none in reset or after the memory test | 12 of 12 runs clean; both surviving control mutants caught | own check, d3734cf |
| Cells | about 50,000 planned, ceiling 100,000 | 70,935 synthesized at `CONTEXTS` = 128 | whole sign-off, d3734cf |
| Clock tree | port registers within 30 ps of the mean | 14 ps at SS, skew 29.7 ps, slew 33 ps | whole sign-off and clock report, d3734cf |
| SLVT share | at most 35% of cells | 5.6% placed | own check, d3734cf |
| Outline | 52% starting utilization, 1.3:1 | 52.0%, 291.114 x 224.910 um (1.294:1) | own check, d3734cf |
| Scan | 16 chains within 10% | 16 chains of 1,473 or 1,474, shift simulation passes | own checks, d3734cf |
| Routing | M1 to M7 signal, M8 and M9 power, no violations | 0 opens, shorts or violations | whole sign-off, d3734cf |
| DRC and LVS | no marker beyond stock; every pin on its net | pass; DRC in 379 of 690 windows over seven draws | whole sign-off and drc seeds 2 to 7, d3734cf |
| Static IR drop | 2% per rail | 1.50% VDD, 1.05% VSS | whole sign-off, d3734cf |
| Power | reported | 115.8 mW on the workload at SS | whole sign-off, d3734cf |

The design is 42% over its planned 50,000 cells at the smallest accepted
context count. The trial synthesis record gives the count by unit.

This block is flat: flat timing across a hierarchy does not apply to it.

## What is closed and what is open

Closed: the specification and interface, the protocol models, the reference
model, the RTL of every unit (frozen), the testbench with its twelve runs,
coverage and mutants, the constraints of the three modes, synthesis, scan,
the clock tree, routing, GDS, equivalence of the netlist with the RTL, the
hand-off views, every check of the sign-off command (SIGNOFF PASS on commit
d3734cf, with the record of commit ba349a3 compared) and the project's own
checks on the same build, the macro enable check among them.
`signoff/pending` is empty.

Open and known weak points:

- Hold at FF passes by 2.9 ps at sign-off. The flow repairs to 5 ps on its
  own extraction and sign-off reads about 4 ps less, so a change to the
  layout must be judged on sign-off's figure.
- Two control mutants survive sign-off's mutation check in the memory test
  path: extra reads of an ordering way after the memory test and of the volume
  macro in reset, which change no port. Sign-off bars a bench that reaches
  inside the block, and its proof that would set such mutants aside ends at
  its time limit at this size. The project's macro enable check
  (`make enable-check`) holds the macro enables to the specification's rule
  and fails on both mutants (`make enable-selftest`), but the mutation figure
  still counts them. The testbench guide gives the details. A third, the
  ordering group's data generator stuck at 1, survived the whole sign-off run
  and is now caught, since the fault run plants a stuck-at-1 bit in an
  ordering way as well.
- The design is 42% over the planned cell count, as above.
- The drc check samples 138 of the die's 690 windows. Seven draws passed
  and together cover 379 windows (`scripts/drc_windows.py`); 311, 228 of
  them not wholly on macros, have not been through the deck. Each draw
  adds fewer new windows than the last.
- Dynamic drop has not been analysed.

## Using the repository

You need the installed sign-off command `signoff`, Verilator 5, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. `make model`
also needs the Murphi model checker rumur.

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, the macro enable check and its
self-test, synthesis and the flow through placement, the
floorplan and scan target check, the equivalence check of the placed netlist
against the RTL, and `signoff run --early` on the placed design.

| Target | What it builds or runs |
| --- | --- |
| `make synth` | synthesized netlist, cells by unit |
| `make place` | floorplan, grid, pins, scan, placement, placed timing |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make enable-check` | the testbench runs on the RTL with the macro enable monitor |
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
