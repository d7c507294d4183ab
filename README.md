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

The picture is the routed design of commit 35234ec (`make route-image`), the
layout of release 1.0; the full-size picture is `runs/routed.png`.

**RTL freeze** is declared at commit 28e83f4, the last change of `rtl/`. The
outline that the 52% starting utilization and 1.3:1 gave is frozen in the
floorplan: die 291.114 x 224.910 um (65,474 um2), core 286.794 x 220.590 um.
From here an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Each figure comes from the whole sign-off run of commit 35234ec (`signoff
run signoff/ilminster_rfe.toml --record`), unless its row names another run.
`make signoff` from a clean clone of the release commit repeats that run with
the release bars (see below). The records in [runs/](runs/README.rst) give the
reports.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, func and mbist, SS 0.63 V 100 C | 1.0666 ns, uncertainty 32 ps | +42.6 ps | whole sign-off, 35234ec |
| Hold, all modes and corners | 0 or better | +6.5 ps (FF), +11.5 ps (SS) | whole sign-off, 35234ec |
| Shift at 100 MHz | setup and hold | setup +7.6 ns, hold as above | whole sign-off, 35234ec |
| Sustained payload rate | at least 990 beats per 1,000 cycles | 1,000 | whole sign-off (bench run workload), 35234ec |
| Sustained descriptor rate | at least 247 per 1,000 cycles | 250 | whole sign-off (bench run workload), 35234ec |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 on the RTL and on the routed netlist | whole sign-off (bench run mbist), 35234ec |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | whole sign-off, 35234ec |
| Mutants | 85% all, 70% control | 100% and 90% (two control survivors, listed below) | whole sign-off, 35234ec |
| Macro enables | none in reset or after the memory test | 12 of 12 runs clean; both surviving control mutants caught | own check with the whole sign-off, 35234ec |
| Cells | about 50,000 planned, ceiling 100,000 | 70,935 synthesized at `CONTEXTS` = 128 | whole sign-off, 35234ec |
| Clock tree | port registers within 30 ps of the mean | 18 ps at SS, skew 33 ps, slew 38 ps | whole sign-off and clock report, 35234ec |
| SLVT share | at most 35% of cells | 6.5% placed | own check with the whole sign-off, 35234ec |
| Outline | die 65,470 to 65,480 um2 (frozen), 52% starting utilization, 1.3:1 | 65,474 um2, 291.114 x 224.910 um, 52.0% | whole sign-off and own check, 35234ec |
| Scan | 16 chains within 10% | 16 chains of 1,473 or 1,474, traced in the netlist, shift simulation passes | own checks with the whole sign-off, 35234ec |
| Pin order | the specification's pin plan | every pin of the final DEF and the LEF abstract in order | own check with the whole sign-off, 35234ec |
| Routing | M1 to M7 signal, M8 and M9 power, no violations | 0 opens, shorts or violations | whole sign-off, 35234ec |
| DRC and LVS | no marker beyond stock; every pin on its net | pass; DRC in 444 of 690 windows over thirteen draws | whole sign-off and drc seeds 2 to 13, 35234ec |
| Static IR drop | 2% per rail | 1.53% VDD, 1.04% VSS | whole sign-off, 35234ec |
| Power | reported | 115.3 mW on the workload at SS | whole sign-off, 35234ec |
| Hand-off views | equal to the views rebuilt from the routed layout | LEF, Liberty at SS and FF, scan chain list, memory test map and IR report equal | whole sign-off (rebuilt), 35234ec |

The design is 42% over its planned 50,000 cells at the smallest accepted
context count. The trial synthesis record gives the count by unit.

This block is flat: flat timing across a hierarchy does not apply to it.

## Release 1.0

Release 1.0 is commit 7f1e5a7; the commits after it add records and documents
only. `make signoff` in a fresh clone of that commit, with an empty build
folder, rebuilt the netlist and the final DEF bit for bit, built the hand-off
views, passed the project's own checks and ran the whole sign-off with
`--release`. Its faults check stopped on 15 of 34 faults when the machine's
disk filled, so its last step was repeated in the same clone once scratch
folders were removed, and ended in **SIGNOFF PASS** (31 checks passed, nothing
open, all 34 faults caught, the record compared). The pin order and timing
correlation record gives both runs. The figures of the table are those of the
recorded run, which the release run compared and matched.

Closed: the specification and interface, the protocol models, the reference
model, the RTL of every unit (frozen at commit 28e83f4), the testbench with its
twelve runs, coverage and mutants, the constraints of the three modes,
synthesis, scan, the clock tree, the pin order, routing, the ECO stage, GDS,
equivalence of the netlist with the RTL, the hand-off views with the IR
report, every check of the sign-off command and the project's own checks.
`signoff/pending` is empty.

Open, and known weak points:

- Hold at FF passes by 6.5 ps at sign-off. The ECO stage repairs to 8 ps on
  the flow's own extraction, which reads fast-corner hold up to 3.6 ps above
  sign-off (the timing correlation record).
- The pin order cost 26 ps of setup: the ready inputs of the remote
  interfaces now lie further from the counters and clock gates that they feed.
- Two control mutants survive sign-off's mutation check in the memory test
  path: extra reads of an ordering way after the memory test and of the volume
  macro in reset, which change no port. Sign-off bars a bench that reaches
  inside the block, and its proof that would set such mutants aside ends at
  its time limit at this size. The project's macro enable check
  (`make enable-check`) holds the macro enables to the specification's rule
  and fails on both mutants, but the mutation figure still counts them. The
  testbench guide gives the details.
- The design is 42% over the planned cell count, as above.
- The drc check samples 138 of the die's 690 windows a run. Thirteen draws
  passed on this layout and together cover 444 windows
  (`scripts/drc_windows.py`); 168 of the rest are not wholly on macros and
  have not been through the deck.
- Dynamic drop has not been analysed. The IR report gives the static drop at
  40, 50, 80 and 160 um bump pitch; the block needs bumps at 50 um pitch or
  finer to stay within 2%.
- With sign-off's own parasitics, the flow's timer read setup up to 24 ps
  lower than sign-off at output ports at FF on the layout of commit ba349a3
  (4.4 ps on this layout). It errs on the safe side, and its cause was not
  found.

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
floorplan and scan target check, the pin order check and its self-test, the
equivalence check of the placed netlist against the RTL, and `signoff run
--early` on the placed design.

| Target | What it builds or runs |
| --- | --- |
| `make synth` | synthesized netlist, cells by unit |
| `make place` | floorplan, grid, pins, scan, placement, placed timing |
| `make check-floorplan` | the floorplan and scan target check |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make enable-check` | the testbench runs on the RTL with the macro enable monitor |
| `make model` | the two protocol models, outside CI |
| `make check-pins` | the pin order check of the placed DEF |
| `make final` | clock tree, routing, ECO stage, final database, DEF, netlist and GDS |
| `make eco` | the ECO stage alone, on the routed database |
| `make handoff` | abstract, timing models per corner, parasitics, constraints, test maps, IR report |
| `make handoff-views` | copies the text views into `handoff/` for a commit |
| `make own-checks` | the project's checks beside the sign-off, with their self-tests |
| `make signoff` | every level from a clean checkout and the whole sign-off with the release bars |

## Documents

- `doc/specification.rst`: the design, its plan, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `handoff/`: the hand-off views that integration reads, generated by `make handoff`
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and the reference model
- `runs/README.rst`: the run table and records
