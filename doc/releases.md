# Ilminster-RFE releases

The runs, digests and figures of each release, newest first. The README gives
one table of the targets across the releases and what is open; this document
gives each release's sign-off runs and its comparison with the release it
derives from. The records in [runs/](../runs/README.rst) give the reports.

## All releases built again for the oldest-first service order

Completions and retires are now served oldest first (the design review's row
F4, and the record `runs/16_spread_ack_rate.rst`), so that the sustained rate
holds with ack delays spread below the covered round trip. Every layout was
built again by the flow from the RTL of commit 8785aa9, with the flow and
settings of the layouts below, and releases 1.0, 1.1 and 3.0 take every pin
from release 1.0's abstract as before.

| Release | Synthesized cells | Final DEF (md5) | Setup, hold at FF and SS in the flow | Power, static drop VDD and VSS |
| --- | --- | --- | --- | --- |
| 1.0 | 76,007 | `b42faa8d6eb63c0aeed1d672ab19691c` | +52.8, +8.3, +14.1 ps | 122.1 mW, 1.36% and 1.07% |
| 1.1 | 75,940 | `f0baa3cfb34527b6aa2b80635e46d824` | +35.0, +8.2, +17.2 ps | 122.1 mW, 1.66% and 1.51% |
| 2.0 | 75,940 (1.1's netlist) | `8aecc14942fad1a97fc334ca2671d363` | +32.5, +9.1, +16.7 ps | 123.2 mW, 1.48% and 1.22% |
| 3.0 | 76,049 | `2355ff816635e911a84afb8e91d1c05d` | +12.6, +11.1, +15.3 ps | 131.1 mW, 1.44% and 1.28% |

The flow's timing is its own after the ECO stage (`final_func`), with both
corners loaded; power and drop come from the sign-off's power and ir checks in
each release's hand-off IR report. Every layout routed with no violation. The
project's own checks pass on all four layouts but for the floorplan
utilization of releases 1.0 (53.0%) and 2.0 (66.6%), which stands in
`signoff/pending`.

Every release then had a recorded whole sign-off (`signoff run CONFIG
--record`) on the final testbench, one at a time with nothing else running,
all SIGNOFF PASS with 30 checks passed. Release 1.1's run lists no faults.

| Release | Commit of the files | Setup, hold at FF and SS | Mutants, all and control | Faults | Time |
| --- | --- | --- | --- | --- | --- |
| 1.0 | c02ef86 | +72.4 ps, +4.9, +11.4 ps | 96.7% and 85% | 30 of 30 | 46.7 min |
| 1.1 | b80ec72 | +54.0 ps, +5.9, +17.0 ps | 96.7% and 85% | none listed | 80.9 min |
| 2.0 | e098247 | +35.6 ps, +6.2, +10.0 ps | 96.7% and 85% | 8 of 8 | 42.7 min |
| 3.0 | fa4e52d | +14.3 ps, +7.8, +17.5 ps | 96.7% and 85% | 6 of 6 | 69.9 min |

Release 1.0's first whole run on this layout, at commit 0ea1a7e, failed its
faults check (29 of 30), because the floorplan check printed the listed
utilization miss as a failure on the clean copy too; the check now prints it
as LISTED. Three more DRC draws of each layout (seeds 2 to 4) passed with 0
violations. No release run of the four configurations was made on these
sources; CI passed in a clean clone of commit fbd3ccd.

## All releases built again from the first mended sources

Three faults of the RTL that every release builds from were mended (the design
review's rows F1 to F3, and the record `runs/15_design_faults.rst`): the payload
pins take a beat only once its ports have room, contexts are reused in index
order no sooner than 4 x `CONTEXTS` cycles after their previous allocation, and
a fence request is withdrawn by an ack or a transfer that answers it before the
fence pulse. Every layout was built again by the flow from the mended sources,
and release 1.1 is now laid out from its own patched sources like the others,
not patched at gate level. Releases 1.0, 1.1 and 3.0 take every pin from
release 1.0's abstract. The sections below give the runs of the layouts before
the mend (commit abdfed8 and earlier).

| Release | Synthesized cells | Final DEF (md5) | Setup, hold at FF and SS in the flow | Power, static drop VDD and VSS |
| --- | --- | --- | --- | --- |
| 1.0 | 74,839 | `264ca26003b6db59e726ba7efe8d28bd` | +49.3, +8.2, +19.7 ps | 117.1 mW, 1.35% and 1.04% |
| 1.1 | 74,679 | `e6442a804b9dffee110aeaa1a8cd1950` | +38.0, +8.1, +8.3 ps | 117.3 mW, 1.50% and 1.04% |
| 2.0 | 74,679 (1.1's netlist) | `01e89e826cb323bed61e2505a5dccffb` | +38.5, +9.2, +9.8 ps | 118.0 mW, 1.58% and 1.22% |
| 3.0 | 74,837 | `553b56ed90062f3503978c19f223ceee` | +28.3, +11.1, +15.7 ps | 125.1 mW, 1.47% and 1.11% |

The flow's timing is its own after the ECO stage (`final_func`), with both
corners loaded; power and drop come from the sign-off's power and ir checks in
each release's hand-off IR report. The project's own checks pass on all four
layouts (`make own-checks`, `eco-own-checks`, `compact-own-checks`,
`fast-own-checks`).

Release 2.0's first layout from the mended sources (final DEF
`d510cddb8cd07507660422b0857caf41`) failed sign-off's electrical check,
because the placement stage's repair had removed the buffer of
`remote0_data_ready`. The flow of commit 66eb15a gives any port that meets
logic a buffer of its own after each repair; it built release 2.0's layout
above and rebuilt releases 1.0, 1.1 and 3.0 bit for bit.

Each release then had a recorded whole sign-off (`signoff run CONFIG
--record`), all SIGNOFF PASS with 30 checks passed:

| Release | Commit of the files | Testbench | Setup, hold at FF and SS | Mutants, all and control | Faults | Time |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | e54fc71 | final | +53.3, +6.0, +21.9 ps | 96.7% and 85% | 30 of 30 | 65 min |
| 1.1 | 66eb15a | before the fourth full-port case | +38.9, +5.0, +9.9 ps | 93.3% and 85% (96.7% and 85% on the final testbench, `--only` run) | none listed | 76 min |
| 2.0 | a4501d9 | final | +43.1, +4.7, +14.3 ps | 96.7% and 85% | 8 of 8 | 49 min |
| 3.0 | f4b8036 | before the wrapped-pick part | +38.1, +7.9, +14.8 ps | 93.3% and 85% (96.7% and 85% on the final testbench, `--only` run) | 6 of 6 | 51 min |

Release 1.0's earlier whole sign-off on this layout, on the testbench before
its wrapped-pick part (commit cb62d9a), also passed with the same layout
figures. No release run of the four configurations was made on these
sources.

## Release 3.0, speed grade

Release 3.0 is release 1.1's function at 1.000 GHz in release 1.0's slot: the
same outline, pins, pin order and pin positions, grid and bumps, for a DPU
variant that clocks the block from its 1 GHz fabric clock. It is a new
implementation of the 1.1 sources (synthesized at the 1.000 ns period with
release 1.0's settings otherwise) by the same flow scripts with the settings
file `flow/settings_fast.tcl` and the constraints of `constraints/fast/`, in
`build/fast`. Its sign-off configuration is `signoff/ilminster_rfe_fast.toml`,
which includes the locked limits `signoff/ilminster_rfe_fast.limits.toml`, and
its hand-off views are in `handoff/fast/`. The speed grade closure record in
`runs/` gives the stages, the end counts by class and unit, the closure of the
`pass_in` hops and the correlation with sign-off.

The recorded whole sign-off of the speed grade (run B: `signoff run
signoff/ilminster_rfe_fast.toml --record` in the working checkout, on the
layout that the settings of commit 98b91d8 build, final DEF
`2e8335c594d305a5e04932c5fdd7f974`) ran from 16:12 to 17:33 UTC on
2026-12-24 (80.5 minutes) and ended in **SIGNOFF PASS**: 30 checks passed
(frozen, antenna, levels and record not applicable), all 6 faults of the
speed grade caught, and its 15 record figures written to `runs/signoff.csv`
(commit 4a8df23). The machine's memory in use peaked at 35.2 GB of 47 GB
(six minutes in, while most checks run side by side; the largest single
process reached 23.5 GB at 17 minutes),
and the disk's used space at 30.9 GB of 252 GB (`scripts/usage_monitor.py`).

A fresh clone of commit 4a8df23 with an empty build folder ran `make
signoff-fast` from 17:37 to 20:13 UTC (2 h 36 min): it rebuilt the speed grade bit for bit
(netlist `715e7450a4d2f686a4f97f9eef6845be`, final DEF
`2e8335c594d305a5e04932c5fdd7f974`), built its hand-off views, passed its own
checks with their self-tests, and ended in SIGNOFF PASS with `--release`:
31 checks passed, 6 of 6 faults caught, 17 of 17 record figures compared.

Releases 1.0, 1.1 and 2.0 rebuilt bit for bit with the flow as changed for the
speed grade (commit dc0cb46: final DEFs `4b3693c52fe74937ad1200208d887f30`,
`31a8ac9e5eca909fca8de2870ac38e51` and `993ad2e3c7e299410053a8ed321cb74f`, and
release 1.0's netlist `09460d72edd250f249ee0ac136b579d8`). The release run of
all four configurations in one clean clone (`make signoff`) has not been run;
the README lists it as open.

Against release 1.1, from the sign-offs of both (setup, hold, spread, skew,
power, drop, wire length), the own checks (cells, SLVT), the flow's final
report (hold buffers) and the hand-off models (insertion):

| Figure | Release 1.1 | Release 3.0 |
| --- | --- | --- |
| Clock | 937.5 MHz | 1.000 GHz |
| Synthesized cells | 70,865 | 70,941 |
| Final cells (fill aside) | 84,622 | 86,372 |
| SLVT, placed and final | 6.5% and 0.8% (release 1.0's placement) | 6.0% and 1.2% |
| Hold buffers in the final layout | not counted here | 2,910, 614 of them in front of SRAM inputs alone |
| Routed wire length | 1,219,156 um | 1,231,511 um |
| Setup at SS | +42.5 ps at 1,066.6 ps | +31.9 ps at 1,000.0 ps |
| Hold at SS and FF | +11.4 and +6.5 ps | +21.0 and +7.7 ps |
| Port register spread at SS | 17.8 ps | 12.6 ps |
| Clock skew | 34 ps | 26.0 ps |
| Clock insertion at SS, earliest and latest (models, 20 ps slew) | 238 and 394 ps | 224 and 368 ps |
| Power on the workload at SS | 115.3 mW | 123.3 mW |
| Static IR drop, VDD and VSS | 1.53% and 1.04% | 1.73% and 1.11% |
| Current per bump, each rail | 8.7 mA | 9.3 mA |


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

![Routed compact layout](../runs/compact_routed_small.png)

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

Open: the weak points that the README lists, which hold for release 2.0 with its own figures:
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

Open: the weak points that the README lists. The block has no spare cells, since every cell
serves the function, so a further functional change is again an ECO on all
layers that keeps the placement of the released cells.

### Release 1.1, targets and results

Each figure comes from the release run of release 2.0: `make signoff` in a
clean clone of commit d8bb3f2, which rebuilt all three layouts bit for bit and
ended in SIGNOFF PASS with `--release` for each configuration. This table
gives release 1.1, from that run's sign-off of `signoff/ilminster_rfe_1_1.toml`;
every figure in it equals that of release 1.1's own release run (commit
aac811a). A row that names another run takes its figure from that run. The
records in [runs/](../runs/README.rst) give the reports.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, func and mbist, SS 0.63 V 100 C | 1.0666 ns, uncertainty 32 ps | +42.5 ps | release run 2.0, d8bb3f2 |
| Hold, all modes and corners | 0 or better | +6.5 ps (FF), +11.4 ps (SS) | release run 2.0, d8bb3f2 |
| Shift at 100 MHz | setup and hold | setup +7.6 ns, hold as above | release run 2.0, d8bb3f2 |
| Sustained payload rate | at least 990 beats per 1,000 cycles | 1,000 | release run 2.0 (bench run workload), d8bb3f2 |
| Sustained descriptor rate | at least 247 per 1,000 cycles | 250 | release run 2.0 (bench run workload), d8bb3f2 |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 on the RTL and on the routed netlist | release run 2.0 (bench run mbist, netlist simulation), d8bb3f2 |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | release run 2.0, d8bb3f2 |
| Mutants | 85% all, 70% control | 100% and 90% (two control survivors, listed in the README) | release run 2.0, d8bb3f2 |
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
