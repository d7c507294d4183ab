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
layout of release 1.0; the full-size picture is `runs/routed.png`. Release 1.1
is that layout with 33 cells added by a functional ECO; `runs/eco_region.png`
(`make eco-image`) shows them in their region.

**RTL freeze** is declared at commit 28e83f4, the last change of `rtl/`. The
outline that the 52% starting utilization and 1.3:1 gave is frozen in the
floorplan: die 291.114 x 224.910 um (65,474 um2), core 286.794 x 220.590 um.
From here an RTL change needs a reason from a report, a review or a failing
test. The one change since, the host fence of release 1.1, stands as a patch in
`eco/` that the build applies to copies of `rtl/`, `tb/` and `model/`, so that
release 1.0 stays buildable from the same checkout.

## Targets and results

Each figure comes from the release run of release 2.0: `make signoff` in a
clean clone of commit d8bb3f2, which rebuilt all three layouts bit for bit and
ended in SIGNOFF PASS with `--release` for each configuration. This table
gives release 1.1, from that run's sign-off of `signoff/ilminster_rfe_1_1.toml`;
every figure in it equals that of release 1.1's own release run (commit
aac811a). A row that names another run takes its figure from that run. The
records in [runs/](runs/README.rst) give the reports.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, func and mbist, SS 0.63 V 100 C | 1.0666 ns, uncertainty 32 ps | +42.5 ps | release run 2.0, d8bb3f2 |
| Hold, all modes and corners | 0 or better | +6.5 ps (FF), +11.4 ps (SS) | release run 2.0, d8bb3f2 |
| Shift at 100 MHz | setup and hold | setup +7.6 ns, hold as above | release run 2.0, d8bb3f2 |
| Sustained payload rate | at least 990 beats per 1,000 cycles | 1,000 | release run 2.0 (bench run workload), d8bb3f2 |
| Sustained descriptor rate | at least 247 per 1,000 cycles | 250 | release run 2.0 (bench run workload), d8bb3f2 |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 on the RTL and on the routed netlist | release run 2.0 (bench run mbist, netlist simulation), d8bb3f2 |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | release run 2.0, d8bb3f2 |
| Mutants | 85% all, 70% control | 100% and 90% (two control survivors, listed below) | release run 2.0, d8bb3f2 |
| Macro enables | none in reset or after the memory test | 12 of 12 runs clean; both surviving control mutants caught | own check in the release run 2.0, d8bb3f2 |
| Cells | about 50,000 planned, ceiling 100,000 | 70,865 synthesized from the 1.1 RTL at `CONTEXTS` = 128 (70,935 for release 1.0); the layout is release 1.0's with 33 cells added | release run 2.0, d8bb3f2 |
| Clock tree | port registers within 30 ps of the mean | 18 ps at SS, skew 34 ps, slew 38 ps | release run 2.0, d8bb3f2 |
| SLVT share | at most 35% of cells | 6.5% placed in release 1.0; the 33 added cells are RVT | own check in release run 2.0, d8bb3f2 |
| Outline | die 65,470 to 65,480 um2 (frozen), 52% starting utilization, 1.3:1 | 65,474 um2, 291.114 x 224.910 um, 52.0% | release run 2.0, d8bb3f2 |
| Scan | 16 chains within 10% | 16 chains of 1,473 to 1,477 (0.20% from the mean), traced in the ECO netlist, shift simulation passes | own checks in the release run 2.0, d8bb3f2 |
| Pin order | the specification's pin plan | every pin of the final DEF and the LEF abstract in order | own check in the release run 2.0, d8bb3f2 |
| Routing | M1 to M7 signal, M8 and M9 power, no violations | 0 opens, shorts or violations | release run 2.0, d8bb3f2 |
| DRC and LVS | no marker beyond stock; every pin on its net | pass; DRC in 426 of 690 windows over ten draws, all 12 windows of the added cells among them | release run 2.0, d8bb3f2; drc seeds 2 to 11 on the same layout |
| Static IR drop | 2% per rail | 1.53% VDD, 1.04% VSS | release run 2.0, d8bb3f2 |
| Power | reported | 115.3 mW on the workload at SS | release run 2.0, d8bb3f2 |
| Hand-off views | equal to the views rebuilt from the routed layout | LEF, Liberty at SS and FF, scan chain list, memory test map and IR report of `handoff/1.1` equal | release run 2.0 (rebuilt), d8bb3f2 |
| ECO, frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.0 kept | 0 changes beyond the three new registers; 33 cells added (at most 33), 0 removed, moved or resized, 72 nets rerouted | release run 2.0 (frozen, goals), d8bb3f2 |
| ECO, equivalence | the ECO netlist equals the 1.1 RTL | 23,584 of 23,584 registers and 2,611 outputs proved, against the resynthesised RTL and the RTL | release run 2.0 (equiv, rtl), d8bb3f2 |

The design is 42% over its planned 50,000 cells at the smallest accepted
context count. The trial synthesis record gives the count by unit.

This block is flat: flat timing across a hierarchy does not apply to it.

## Release 2.0, compact derivative

Release 2.0 is release 1.1's function on an outline one fifth smaller, for a
DPU die that gives each of its two instances a slot of at most 52,380 um2 at
1.3:1. It is a new implementation of the 1.1 netlist (the RTL of `rtl/` with
the host fence patch, synthesized with release 1.0's settings) by the same
flow scripts with the settings file `flow/settings_compact.tcl`, in
`build/compact`. Its sign-off configuration is
`signoff/ilminster_rfe_compact.toml`, which includes the locked limits
`signoff/ilminster_rfe_compact.limits.toml`, and its hand-off views are in
`handoff/compact/`.

![Routed compact layout](runs/compact_routed_small.png)

The picture is the routed compact design of commit 3fbb5d6 (`make compact-image`); the
full-size picture is `runs/compact_routed.png`. The remote buffer groups are
stacked against the east band, the local group is in the south-west and the
control macros in the north-west. The compact floorplan record compares this
arrangement with the rows of facing pairs at global route, and the compact
closure record gives the stages, the repairs and the correlation with
sign-off.

The release run of release 2.0 is `make signoff` in a fresh clone of commit
d8bb3f2 with an empty build folder, beside the locked limits. In 4 hours 5
minutes it synthesized both sources, rebuilt release 1.0's layout, the 1.1 ECO
and the compact layout bit for bit (final DEFs
`4b3693c52fe74937ad1200208d887f30`, `31a8ac9e5eca909fca8de2870ac38e51` and
`993ad2e3c7e299410053a8ed321cb74f`), built the hand-off views of all three,
passed the project's own checks of each with their self-tests, and ran the
whole sign-off of each configuration with `--release`. All three ended in
**SIGNOFF PASS**: release 1.0 with 31 checks and 34 of 34 faults, release 1.1
with 32 checks and 3 of 3 faults, and the compact design with 31 checks
passed (frozen, antenna and levels not applicable), all 8 faults of the
compact configuration caught and 17 of 17 record figures compared; each
compared its record. Each figure below comes from that run's sign-off of
`signoff/ilminster_rfe_compact.toml`, unless its row names another; every one
equals that of the compact design's own release run (`make signoff-compact`,
commit 96b6388).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Die area | at most 52,380 um2, 1.3:1 | 52,344.8 um2, 260.928 x 200.610 um, 1.3007:1 | release run 2.0, d8bb3f2 (goals); own floorplan check |
| Setup, func and mbist, SS | 1.0666 ns, uncertainty 32 ps | +37.1 ps | release run 2.0, d8bb3f2 |
| Hold, all modes, SS and FF | 0 or better | +5.6 ps (FF), +11.8 ps (SS) | release run 2.0, d8bb3f2 |
| Shift at 100 MHz | setup and hold | setup +7.6 ns, hold as above | release run 2.0, d8bb3f2 |
| Sustained payload and descriptor rates | at least 990 and 247 per 1,000 cycles | 1,000 and 250 | release run 2.0, d8bb3f2 (bench) |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 on the RTL and on the routed netlist | release run 2.0, d8bb3f2 (bench); own netlist simulation |
| Coverage and mutants | 90%; 85% all and 70% control | 99.8% and 99.3%; 100% and 90% (the two control survivors of release 1.1) | release run 2.0, d8bb3f2 |
| Macro enables | none in reset or after the memory test | 12 of 12 runs clean | own check in release run 2.0, d8bb3f2 (`make compact-own-checks`) |
| Cells | ceiling 100,000 | 70,865 synthesized (release 1.1's netlist), 87,338 placed | release run 2.0, d8bb3f2 |
| Clock tree | port registers within 30 ps of the mean | 27.9 ps at SS, skew 48.9 ps, slew 31.8 ps | release run 2.0, d8bb3f2; own clock report |
| SLVT share | at most 35% of cells | 6.8% placed | own check in release run 2.0, d8bb3f2 (`make compact-own-checks`) |
| Scan | 16 chains within 10% | 16 chains of 1,474, traced in the hand-off netlist, shift simulation passes | own checks in release run 2.0, d8bb3f2 (`make compact-own-checks`) |
| Pin order | the compact pin plan, east edge on M4 alone | every pin of the placed and final DEF and of the LEF abstract in order, all 1,950 east pins on M4 | own check in release run 2.0, d8bb3f2 (`make compact-own-checks`) |
| Routing | M1 to M7 signal, M8 and M9 power, no violations | 0 opens, shorts or violations | release run 2.0, d8bb3f2 |
| DRC and LVS | no marker beyond stock; every pin on its net | pass; DRC in 425 of 567 windows over fourteen earlier draws (386 of the 463 not wholly on macros), and in 401 (366) over the release run's draw and eleven more; the two unions can't be joined | release run 2.0, d8bb3f2; drc seeds 2 to 14, 15 to 21 and 41 to 44 on the same layout |
| Static IR drop | 2% per rail | 1.39% VDD, 1.21% VSS | release run 2.0, d8bb3f2 |
| Power | reported | 116.8 mW on the workload at SS | release run 2.0, d8bb3f2 |
| Hand-off views | equal to the views rebuilt from the routed layout | LEF, Liberty at SS and FF, scan chain list, memory test map and IR report of `handoff/compact` equal | release run 2.0, d8bb3f2 (rebuilt) |
| Equivalence | the final netlist equals the 1.1 netlist and RTL | 23,584 registers proved against both | release run 2.0, d8bb3f2 (equiv, rtl) |

Against release 1.1, from the recorded sign-offs of both:

| Figure | Release 1.1 | Release 2.0 |
| --- | --- | --- |
| Die | 291.114 x 224.910 um, 65,474 um2 | 260.928 x 200.610 um, 52,344.8 um2 (79.9%) |
| Core utilization at the floorplan | 52.0% | 65.2% |
| Utilization of the final layout | 57.1% | 71.9% |
| Standard cells, net of the macro halos, at placement | 36.5% (release 1.0's placement, setting 0.62) | 56.6% (setting 0.70) |
| Placed cells (fill aside) | 84,622 | 87,338 |
| Routed wire length | 1,219,156 um | 1,303,583 um (+6.9%) |
| Setup at SS | +42.5 ps | +37.1 ps |
| Hold at FF and SS | +6.5 and +11.4 ps | +5.6 and +11.8 ps |
| Power | 115.3 mW | 116.8 mW |
| Bumps at 40 um | 7 x 6, 21 VDD and 21 VSS | 7 x 5, 18 VDD and 17 VSS |
| Static IR drop, VDD and VSS | 1.53% and 1.04% | 1.39% and 1.21% |
| Clock insertion at SS, earliest and latest | 238 and 394 ps | 219 and 420 ps |

Closed: the compact outline within its die area at 1.3:1, the arrangement
chosen from both shapes at global route, the pin plan with the east edge on
M4 alone, the bumps and grid, the placement density derived again, scan, the
clock tree, routing, the ECO stage with margins from the compact layout's own
correlation with sign-off, fill, GDS, the hand-off views, every check of the
compact configuration and the project's own checks of the compact layout.
Rows D1 to D6 of the design review's "Compact derivative" section name their
tests and runs. `signoff/pending` is empty.

Also closed: `make signoff` in a clean clone, which ran the three
configurations with `--release` in one run and ended in SIGNOFF PASS for each
(the release run of release 2.0 above).

Open: the weak points below, which hold for release 2.0 with its own figures:
hold at FF passes by 5.6 ps, and DRC has run on at least 425 of the compact
die's 567 windows, not all.

## Release 1.1

Release 1.1 is commit aac811a. `make signoff` in a fresh clone of that commit, with an empty
build folder, beside the locked limits, ran for 2 hours 11 minutes: it rebuilt
release 1.0's netlist and final DEF bit for bit
(`09460d72edd250f249ee0ac136b579d8`, `4b3693c52fe74937ad1200208d887f30`),
applied the host fence patch and the ECO on that layout (final DEF
`31a8ac9e5eca909fca8de2870ac38e51`), built the hand-off views of both releases,
passed the project's own checks of both with their self-tests, and ran the
whole sign-off of each configuration with `--release`. Both ended in
**SIGNOFF PASS**: release 1.0 with 31 checks passed, all 34 faults caught and
17 of 17 record figures compared; release 1.1 with 32 checks passed, the frozen
check and equivalence among them, its 3 faults caught and 17 of 17 record
figures compared. Nothing was open, and the disk kept 101 GB free. The host
fence ECO record in `runs/` gives the run.

The release run of release 2.0 (commit d8bb3f2) rebuilt the 1.1 layout bit
for bit and its sign-off of the 1.1 configuration passed again with
`--release`, 32 checks, every figure equal to this run's; the tables here give
figures from either run.

What changed: register PORT_FENCE (index 0x08) fences each port whose bit is
set, FENCE_STATUS_0 to FENCE_STATUS_2 gain bit 19 for a host fence, and an
index above 0x08 gets Invalid Field (*Ilminster-RFE Interface*, section
PORT_FENCE). The change is a patch of the RTL, the reference model, the
protocol model and the testbench (`eco/host_fence.patch`), and on the layout a
hand-written gate-level patch (`eco/host_fence.tcl`) on the routed database of
release 1.0, which make rebuilds from the unchanged sources and checks against
the released DEF digest. Nothing was resynthesised or placed again. The
design review's "Change 1.1" section gives the findings C1 to C5 and the test
or run that covers each; those tests pass in the bench of the release run.

The ECO against release 1.0, from the two sign-offs of the release run:

| Figure | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Placed cells (fill aside) | 84,589 | 84,622 (33 added, 0 removed, moved or resized) |
| Nets rerouted | | 72 (70 touched by the patch, 2 neighbours) |
| Routed wire length | 1,218,193 um | 1,219,156 um (+0.08%) |
| Setup at SS, func | +42.6 ps | +42.5 ps |
| Setup at FF, func | +265.6 ps | +265.8 ps |
| Hold at SS | +11.5 ps | +11.4 ps |
| Hold at FF | +6.5 ps | +6.5 ps |
| Port register spread at SS | 17.9 ps | 17.8 ps |
| Power, workload at SS | 115.26 mW | 115.26 mW |
| Static IR drop, VDD and VSS | 1.53% and 1.04% | 1.53% and 1.04% |

Closed: everything listed as closed for release 1.0 below, the host fence in
the specification, the interface and the reference and protocol models, the
patched RTL and bench with coverage and mutants at the bars, the gate-level
patch, the ECO stage, the hand-off views of release 1.1 and every check of the
1.1 configuration, with the frozen check and equivalence among them.
`signoff/pending` is empty.

Open: the weak points below. The block has no spare cells, since every cell
serves the function, so a further functional change is again an ECO on all
layers that keeps the placement of the released cells.

## Release 1.0

Release 1.0 is commit 7f1e5a7. `make signoff` in a fresh clone of that commit
rebuilt the netlist and the final DEF bit for bit and ended in **SIGNOFF PASS**
with `--release` (31 checks, all 34 faults caught, the record compared), after
its last step was repeated once scratch folders were removed, since the disk had
filled during the faults check. The pin order and timing correlation record
gives both runs. Its views stay in `handoff/`, its configuration is
`signoff/ilminster_rfe.toml`, and its rows of `runs/signoff.csv` are those of
`ilminster_rfe`.

The release run of release 2.0 (commit d8bb3f2) rebuilt release 1.0's
netlist and final DEF bit for bit and its sign-off passed again with
`--release`: 31 checks, all 34 faults caught, 17 of 17 record figures
compared.

To rebuild and sign off release 1.0 alone, run `make signoff-1.0` in this
checkout: the build of `rtl/`, `tb/` and the flow is release 1.0's, and the
sign-off compares its record. `make signoff` runs it too, before release 1.1.

Closed in release 1.0: the specification and interface, the protocol models,
the reference model, the RTL of every unit (frozen at commit 28e83f4), the
testbench with its twelve runs, coverage and mutants, the constraints of the
three modes, synthesis, scan, the clock tree, the pin order, routing, the ECO
stage, GDS, equivalence of the netlist with the RTL, the hand-off views with the
IR report, every check of the sign-off command and the project's own checks.

## Open, and known weak points

- Release 2.0: hold at FF passes by 5.6 ps at sign-off. The compact ECO stage
  repairs to 9 ps on the flow's extraction, which reads fast-corner hold up to
  4.1 ps above sign-off on the final layout.
- Release 2.0: the drc check samples 114 of the compact die's 567 windows a
  run. Thirteen draws (seeds 2 to 14) with the recorded run's own draw passed
  and cover 425 windows; the release run's draw and eleven more (seeds 15 to
  21 and 41 to 44) passed and cover 401. The earlier draws' folders were not
  kept, so the two unions can't be joined: at least 425 windows, and at least
  386 of the 463 not wholly on macros, have been through the deck. The later
  union is in `runs/compact_drc_windows.txt`.
- Release 2.0: dynamic drop has not been analysed on the compact layout. Its
  static drop came out below the estimate scaled from release 1.0 (8.74 mV
  against about 12.0 mV on VDD) because that estimate scaled release 1.0's
  worst point, the end of an M1 rail at a macro's halo, whose drop the
  floorplan sets and the power density does not; the release run record of
  release 2.0 gives the points (`make ir-hotspots`).
- Release 2.0: the rows shape of the floorplan was not carried past its first
  detailed route, whose 56 violations lie where the `local` pins enter.
- `make -j` is not supported: the hand-off map checks do not depend on the
  phony hand-off target, so a parallel make can start them before the views
  exist. Serial make works.

- Hold at FF passes by 6.5 ps at sign-off in both releases. The ECO stage
  repairs to 8 ps on the flow's own extraction, which reads fast-corner hold up
  to 3.6 ps above sign-off (the timing correlation record).
- The pin order cost 26 ps of setup: the ready inputs of the remote
  interfaces now lie further from the counters and clock gates that they feed.
- Two control mutants survive sign-off's mutation check in the memory test
  path, in both releases: extra reads of an ordering way after the memory test
  and of the volume macro in reset, which change no port. Sign-off bars a bench
  that reaches inside the block, and its proof that would set such mutants
  aside ends at its time limit at this size. The project's macro enable check
  (`make enable-check`, and on the 1.1 sources in `make eco-own-checks`) holds
  the macro enables to the specification's rule and fails on both mutants, but
  the mutation figure still counts them. The testbench guide gives the
  details.
- The design is 42% over the planned cell count, as above.
- The drc check samples 138 of the die's 690 windows a run. On the 1.1 layout
  ten draws passed and together cover 426 windows (`scripts/drc_windows.py`),
  every window that holds an added cell among them; 185 of the rest are not
  wholly on macros and have not been through the deck. On the 1.0 layout
  thirteen draws covered 444 windows.
- Dynamic drop has not been analysed. The IR report gives the static drop at
  40, 50, 80 and 160 um bump pitch; the block needs bumps at 50 um pitch or
  finer to stay within 2%.
- With sign-off's own parasitics, the flow's timer read setup up to 24 ps
  lower than sign-off at output ports at FF on the layout of commit ba349a3
  (4.4 ps on the 1.0 layout). It errs on the safe side, and its cause was not
  found.
- The reference model counts no cycles, so its test of a host fence in the
  same cycle as another cause calls the fence with both causes at once; the
  cycle-exact cases run in the bench's fence run. A host fence meets a
  blocked-port fence only at a TIMEOUT_TICK that is not a multiple of 4, so the
  bench tests that case at 65, not at the reset value.
- The scan links of the three new registers are checked by the shift
  simulation, the chain trace and a timing report (hold at FF 31.5 ps), not by
  an equivalence proof, which compares with `scan_en` at 0.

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
--early` on the placed design. For release 1.1 it applies the host fence patch
to copies of the sources and runs the patched reference model's tests and
`signoff run signoff/ilminster_rfe_1_1.toml --only
lock,design,bench,mutants,coverage`. For the compact derivative it runs the
lock check of its configuration, its flow through placement on the 1.1
netlist, its floorplan check, the pin order check of the compact plan with
its self-test, the equivalence check of its placed netlist against the 1.1
RTL, and the channel density. Last, the self-test of the static drop
listing (`make ir-hotspots-selftest`).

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
| `make signoff` | every level of releases 1.0, 1.1 and 2.0 from a clean checkout, and the whole sign-off of each with the release bars |
| `make signoff-1.0` | release 1.0 alone, as it was signed off |
| `make eco-src` | the sources of release 1.1: copies of `rtl/`, `tb/` and `model/` with the host fence patch |
| `make eco-synth` | synthesis of the 1.1 RTL, which equivalence holds the ECO layout to |
| `make eco-patch` | the gate-level patch on release 1.0's routed database |
| `make eco-final` | the ECO stage, final database, timing by mode and GDS of release 1.1 |
| `make eco-handoff` | the hand-off views of release 1.1 |
| `make eco-own-checks` | the project's checks of the 1.1 layout: pins, hand-off maps, netlist simulation, macro enables, clock source and scan links of the new registers |
| `make eco-handoff-views` | copies the 1.1 views into `handoff/1.1/` for a commit |
| `make eco-image` | the picture of the ECO's region |
| `make signoff-1.1` | release 1.1 alone: release 1.0's layout, the ECO and the 1.1 sign-off with the release bars |
| `make compact-place` | the compact design's floorplan, grid, pins, scan and placement, on the 1.1 netlist |
| `make compact-shapes` | both floorplan shapes of the compact design to global route, with congestion maps; `make compact-shapes-route` routes both in detail |
| `make compact-final` | the compact design to GDS: clock tree, routing, ECO stage, final database, DEF, netlist and GDS |
| `make compact-channels` | the standard-cell density in each channel of the compact floorplan |
| `make compact-handoff` | the hand-off views of the compact design |
| `make compact-own-checks` | the project's checks of the compact layout, with their self-tests |
| `make compact-correlation` | the flow's final timing against a sign-off run of the compact layout |
| `make compact-paths` | the worst setup and hold paths of the compact layout |
| `make compact-handoff-views` | copies the compact views into `handoff/compact/` for a commit |
| `make compact-power-sources` | the bump feed points of the compact die |
| `make compact-image` | the picture of the routed compact layout |
| `make ir-hotspots` | the worst points of the static drop in a sign-off output folder (`IR_HOTSPOTS_RUN`), with the power around each |
| `make signoff-compact` | the compact design alone, to its whole sign-off with the release bars |

## Documents

- `doc/specification.rst`: the design, its plan, floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `handoff/`: the hand-off views of release 1.0 that integration reads, generated by `make handoff`; `handoff/1.1/` holds those of release 1.1, from `make eco-handoff`
- `handoff/compact/`: the hand-off views of the compact derivative (release 2.0), from `make compact-handoff`
- `eco/README.rst`: the host fence patch of release 1.1, its cells and make targets
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and the reference model
- `runs/README.rst`: the run table and records
