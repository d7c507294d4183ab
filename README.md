# Ilminster-RFE

Ilminster-RFE is the write-replication fan-out engine of a 400 GbE NVMe-oF
target DPU. It takes each mirrored NVMe write (a 128-bit descriptor and a
stream of 512-bit payload beats), keeps writes to one 4 KiB block in host
order, copies the write to up to three replicas (the local media on the south
edge, two remote targets on the east edge), counts their acks against the
volume's quorum and returns one NVMe completion. A 528-bit pass-through bus of
the RDMA receive path crosses the block in exactly two register stages. The
block is flat, synchronous to one clock, and implemented on ASAP7 with 19 SRAM
macros, memory BIST and full scan.

![Routed speed grade](runs/fast_routed_small.png)

The picture is the routed speed grade of commit 98b91d8 (`make
fast-image`); `runs/fast_routed.png` is the full-size picture, and
`runs/routed.png` and `runs/compact_routed.png` show releases 1.0 and 2.0.

## Releases

The RTL froze at commit 28e83f4. Its one change since, the host fence of
release 1.1, stands as a patch that the build applies to copies of `rtl/`,
`tb/` and `model/`, so that every release builds from one checkout.

| Release | What it is | Level and configuration | Clock |
| --- | --- | --- | --- |
| 1.0 | the block, RTL frozen at commit 28e83f4 | `ilminster_rfe`, `signoff/ilminster_rfe.toml` | 937.5 MHz |
| 1.1 | 1.0 with the host fence (register PORT_FENCE), a functional ECO on 1.0's routed layout | `signoff/ilminster_rfe_1_1.toml` | 937.5 MHz |
| 2.0 | 1.1's function on a compact outline of at most 52,380 um2 | `ilminster_rfe_compact`, `signoff/ilminster_rfe_compact.toml` | 937.5 MHz |
| 3.0 | the speed grade: 1.1's function at 1.000 GHz in release 1.0's outline, pins and bumps | `ilminster_rfe_fast`, `signoff/ilminster_rfe_fast.toml` | 1.000 GHz |

All four build from this checkout (`eco/host_fence.patch` gives the host
fence of releases 1.1 to 3.0). [doc/releases.md](doc/releases.md) gives each
release's runs, digests and comparisons, and [runs/](runs/README.rst) the run
records.

## Targets and results

Figures of releases 1.0, 1.1 and 2.0 come from the release run of release 2.0
(run A: `make signoff` in a clean clone of commit d8bb3f2, SIGNOFF PASS with
`--release` for all three); where release 1.0 and 1.1 differ, the cell gives
1.1 and then 1.0. Figures of release 3.0 come from the recorded whole sign-off of the speed grade (run B: `signoff run
signoff/ilminster_rfe_fast.toml --record` on the layout of commit 98b91d8,
SIGNOFF PASS with 30 checks and 6 of 6 faults, recorded at commit 4a8df23), and the clean-clone release run of the speed grade alone (run C:
`make signoff-fast` in a fresh clone of commit 4a8df23, SIGNOFF PASS with
`--release`) gave the same figures. A figure marked
"own" comes from the project's own checks of the same layout; the final SLVT
shares of releases 1.0, 1.1 and 2.0 come from the SLVT check of their final
DEFs as rebuilt bit for bit at commit dc0cb46.

| Target | Limit | 1.0 and 1.1 | 2.0 | 3.0 |
| --- | --- | --- | --- | --- |
| Clock, func and mbist | the release's | 937.5 MHz (1.0666 ns) | 937.5 MHz | 1.000 GHz (1.000 ns) |
| Setup at SS 0.63 V 100 C, func and mbist | the period less 32 ps of uncertainty | +42.5 ps (1.0: +42.6) | +37.1 ps | +31.9 ps |
| Hold, every mode, SS and FF | 0 or better, 8 ps of uncertainty | +11.4 and +6.5 ps | +11.8 and +5.6 ps | +21.0 and +7.7 ps |
| Shift at 100 MHz | setup and hold | setup +7.6 ns | setup +7.6 ns | setup +7.6 ns |
| Sustained payload and descriptor rates | at least 990 and 247 per 1,000 cycles | 1,000 and 250 | 1,000 and 250 | 1,000 and 250 |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 (RTL and routed netlist) | 2,566 | 2,566 (RTL and routed netlist) |
| Coverage, lines and branches | 90% | 99.8% and 99.3% | 99.8% and 99.3% | 99.8% and 99.3% |
| Mutants, all and control | 85% and 70% | 100% and 90% (two control survivors) | 100% and 90% | 100% and 90% (the same two survivors) |
| Macro enables (own) | none in reset or after the memory test | 12 of 12 runs clean | 12 of 12 | 12 of 12 |
| Cells, synthesized | ceiling 100,000 (3.0: 100,000 at size ratio 1.0) | 70,865 (1.0: 70,935) | 70,865 | 70,941 |
| Cells, final layout, fill aside (own) | reported | 84,622 (1.0: 84,589) | 87,338 | 86,372 |
| Die | 1.x and 3.0: 65,470 to 65,480 um2; 2.0: at most 52,380 um2 at 1.3:1 | 291.114 x 224.910 um, 65,474 um2 | 260.928 x 200.610 um, 52,344.8 um2 | 291.114 x 224.910 um, 65,474 um2 |
| Port register spread at SS | within 30 ps of the mean | 17.8 ps (1.0: 17.9) | 27.9 ps | 12.6 ps |
| SLVT share (own), placed and final | at most 35% | 6.5% and 0.8% | 6.8% and 2.9% | 6.0% and 1.2% |
| Scan (own) | 16 chains within 10% | 1,473 to 1,477 | 1,474 | 1,474 |
| Pins (own) | the pin plan; 3.0: release 1.0's positions | in plan | compact plan, east edge on M4 | 4,019 of 4,019 at release 1.0's position and layer |
| Routing | M1 to M7, M8 and M9 power, no violation | 0 | 0 | 0 |
| DRC and LVS | pass | pass; DRC in 426 of 690 windows (1.1) | pass; DRC in at least 425 of 567 windows | pass; DRC in 273 of 690 windows over three draws |
| Static IR drop, VDD and VSS | 2% per rail | 1.53% and 1.04% | 1.39% and 1.21% | 1.73% and 1.11% |
| Power on the workload at SS | reported | 115.3 mW | 116.8 mW | 123.3 mW |
| Hand-off views | equal to a rebuild | equal | equal | equal |
| Equivalence | netlist equal to the RTL | proved | proved | proved (23,584 registers, 2,611 outputs) |

The design is 42% over its planned 50,000 cells at the smallest accepted
context count; the trial synthesis record gives the count by unit. The block
is flat, so flat timing across a hierarchy does not apply to it.

## Closed and open

Closed and signed off: releases 1.0, 1.1 and 2.0, each with SIGNOFF PASS and
`--release` in run A, their layouts rebuilt bit for bit (final DEFs
`4b3693c52fe74937ad1200208d887f30`, `31a8ac9e5eca909fca8de2870ac38e51`,
`993ad2e3c7e299410053a8ed321cb74f`). The review rows R1 to R13, C1 to C5 and
D1 to D6 (`doc/design_review.rst`) name their tests and runs, and those pass.

Release 3.0: the speed grade meets every target at 1.000 GHz in release 1.0's outline
and pin positions, and its recorded whole sign-off (run B) ended in SIGNOFF
PASS. Closed with it: synthesis at the period with equivalence to the 1.1 RTL,
the constraints of its three modes, pins from release 1.0's abstract and their
comparison with it, placement with the pass-through's first stage beside its
pins, scan, the clock tree, routing, the ECO stage with margins from its own
correlation with sign-off, fill, GDS, the hand-off views in `handoff/fast/`,
the project's own checks with the SLVT share of every final DEF, and review
rows E1 to E8, whose tests and runs pass; E3's release run is open (below).
A fresh clone of commit 4a8df23 with an empty build folder ran `make
signoff-fast` from 17:37 to 20:13 UTC (2 h 36 min): it rebuilt the speed grade bit for bit
(netlist `715e7450a4d2f686a4f97f9eef6845be`, final DEF
`2e8335c594d305a5e04932c5fdd7f974`), built its hand-off views, passed its own
checks with their self-tests, and ended in SIGNOFF PASS with `--release`:
31 checks passed, 6 of 6 faults caught, 17 of 17 record figures compared.

`signoff/pending` is empty.

Open, and known weak points:

- Release 3.0: the release run of all four configurations in one clean-clone
  `make signoff` has not been run. One whole sign-off of the speed grade used
  up to 35.2 GB of the machine's 47 GB (the speed grade's run record), so
  two can't run side by side, and `make signoff` runs the four one after
  another: about 1 h 30 min of builds and four sign-offs of 60 to 90 minutes,
  5.5 to 8 hours, to be started at the beginning of a session.
- Hold at FF passes by 5.6 ps (2.0), 6.5 ps (1.0 and 1.1) and 7.7 ps (3.0) at
  sign-off. Each ECO stage repairs to margins derived from its own layout's
  correlation with sign-off.
- DRC: the drc check samples a fifth of the windows a run. On the 1.1 layout
  ten draws cover 426 of 690 windows (185 of the rest not wholly on macros are
  unchecked); on the compact layout at least 425 of 567; on the speed grade
  three draws (the recorded run's and seeds 2 and 3) cover 273 of 690
  windows, 272 of the 599 not wholly on macros (`runs/fast_drc_windows.txt`).
- Two control mutants survive sign-off's mutation check in the memory test
  path, in every release: extra reads of an ordering way after the memory test
  and of the volume macro in reset, which change no port. Sign-off bars a
  bench that reaches inside the block, and its proof that would set such
  mutants aside ends at its time limit at this size. The project's macro
  enable check holds the macro enables to the specification's rule and fails
  on both mutants, but the mutation figure still counts them.
- The design is 42% over the planned cell count.
- Dynamic drop has not been analysed for any release. The static drop of the
  speed grade is 1.73% on VDD with release 1.0's bumps at 40 um; at 50 um it
  would be 1.99%, so the block needs bumps at 50 um pitch or finer.
- The ECO stage of the speed grade took setup from +63.6 to +34.4 ps in the
  flow while it repaired hold: its repair resized the port buffer of
  `remote1_desc_ready` from `BUFx6f` (SLVT) to `BUFx2` (RVT), 31 ps on that
  ready hop. A trial that held the input port buffers' cells in the ECO stage
  read +37.9 ps, the next path then binding; it was not carried into the
  layout, which sign-off passes at +31.9 ps.
- Release 2.0: the rows shape of the floorplan was not carried past its first
  detailed route, whose 56 violations lie where the `local` pins enter.
- `make -j`: the checks that read the hand-off views now depend on them, and
  `make signoff` and `make ci` build their parts one after another under
  `-j`; a whole parallel build has not been run.
- With sign-off's own parasitics, the flow's timer read setup up to 24 ps
  lower than sign-off at output ports at FF on one layout of release 1.0
  (4.4 ps on its final layout). It errs on the safe side, and its cause was
  not found.
- The reference model counts no cycles, so its test of a host fence in the
  same cycle as another cause calls the fence with both causes at once; the
  cycle-exact cases run in the bench's fence run. A host fence meets a
  blocked-port fence only at a TIMEOUT_TICK that is not a multiple of 4, so
  the bench tests that case at 65, not at the reset value.
- The scan links of release 1.1's three new registers are checked by the shift
  simulation, the chain trace and a timing report, not by an equivalence
  proof, which compares with `scan_en` at 0.
- The make rules redo a stage when an input is newer, not when its content
  changes.

## Using the repository

You need the installed sign-off command `signoff`, Verilator 5, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
`make model` also needs the Murphi model checker rumur.

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` of releases 1.0 and 1.1 (on the patched
sources), the macro enable check and its self-test, release 1.0's synthesis
and flow through placement with its floorplan, pin order and equivalence
checks and `signoff run --early`; for the compact design its lock check, its
flow through placement on the 1.1 netlist, its floorplan and pin checks, the
equivalence of its placed netlist with the 1.1 RTL and its channel density;
for the speed grade its lock check, its synthesis at 1.000 ns, the equivalence
of that netlist with the 1.1 RTL, and its flow through placement with its
floorplan check and its pin checks against the pin plan and against release
1.0's abstract, with their self-test; and the self-test of the static drop
listing.

| Target | What it builds or runs |
| --- | --- |
| `make signoff` | every level of all four releases from a clean checkout, their own checks, and the whole sign-off of each with the release bars, one after another |
| `make signoff-1.0`, `signoff-1.1`, `signoff-compact`, `signoff-fast` | one release alone, to its whole sign-off with the release bars |
| `make place`, `final`, `handoff`, `own-checks` | release 1.0: placement, the layout to GDS, the hand-off views with the IR report, the project's own checks |
| `make eco-final`, `eco-handoff`, `eco-own-checks` | release 1.1: the ECO on release 1.0's layout, its views and checks |
| `make compact-final`, `compact-handoff`, `compact-own-checks` | release 2.0, likewise |
| `make fast-synth`, `fast-place`, `fast-cts`, `fast-final`, `fast-handoff`, `fast-own-checks` | release 3.0, stage by stage |
| `make fast-ends` | the speed grade's setup ends below 0 and 30 ps by class and unit at each timing stage |
| `make fast-port-hops` | each interface's worst hop net of the clock tree |
| `make fast-correlation` | the flow's final timing against a sign-off run (`FAST_CORRELATION_RUN`); `compact-correlation` likewise |
| `make handoff-views`, `eco-handoff-views`, `compact-handoff-views`, `fast-handoff-views` | copy a release's views into `handoff/` for a commit |
| `make route-image`, `compact-image`, `fast-image` | the layout pictures |
| `make ir-hotspots` | the worst points of the static drop in a sign-off output folder (`IR_HOTSPOTS_RUN`) |
| `make model` | the two protocol models, outside CI |

Under `make -j` the checks that read the hand-off views wait for them, and
`make signoff` and `make ci` build their parts one after another, since the
configurations' own makes share folders; a whole parallel build has not been
run. CI (`.ci/run`, empty HOME) passed in a clean clone of commit 4a8df23 in
53 minutes, beside a release run and two DRC draws on the same machine; alone
it took 17 to 24 minutes before the speed grade's steps were added, and its
time alone with them has not been measured.

## Documents

- `doc/specification.rst`: the design, its plan, floorplan, clocking and budgets, with a section for each derivative
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/releases.md`: each release's runs, digests and comparisons
- `handoff/`: the hand-off views of release 1.0; `handoff/1.1/`, `handoff/compact/` and `handoff/fast/` those of releases 1.1, 2.0 and 3.0
- `eco/README.rst`: the host fence patch of release 1.1, its cells and make targets
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and the reference model
- `runs/README.rst`: the run table and records
- `tools/README.rst`: the tools, their versions and which runs each step
