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

The picture is the routed speed grade of commit 2f9b590 (`make
fast-image`); `runs/fast_routed.png` is the full-size picture, and
`runs/routed.png` and `runs/compact_routed.png` (the layout of commit a4501d9,
`make compact-image`) show releases 1.0 and 2.0.

## Releases

The RTL froze at commit 28e83f4. Since then it has had the mends of three
faults (the design review's rows F1 to F3), in `rtl/` itself, and the host fence
of release 1.1, which stands as a patch that the build applies to copies of
`rtl/`, `tb/` and `model/`, so that every release builds from one checkout.

| Release | What it is | Level and configuration | Clock |
| --- | --- | --- | --- |
| 1.0 | the block | `ilminster_rfe`, `signoff/ilminster_rfe.toml` | 937.5 MHz |
| 1.1 | 1.0 with the host fence (register PORT_FENCE), laid out from its own sources in release 1.0's outline and pins | `signoff/ilminster_rfe_1_1.toml` | 937.5 MHz |
| 2.0 | 1.1's function on a compact outline of at most 52,380 um2 | `ilminster_rfe_compact`, `signoff/ilminster_rfe_compact.toml` | 937.5 MHz |
| 3.0 | the speed grade: 1.1's function at 1.000 GHz in release 1.0's outline, pins and bumps | `ilminster_rfe_fast`, `signoff/ilminster_rfe_fast.toml` | 1.000 GHz |

All four build from this checkout. [doc/releases.md](doc/releases.md) gives
each release's runs, digests and comparisons, and [runs/](runs/README.rst) the
run records; `runs/15_design_faults.rst` records the mends and the layouts
built again from the mended sources.

## Targets and results

Every layout was built from the RTL of commit f44abaf. The flow of commit
66eb15a, which keeps a buffer at every port through repair, rebuilt releases
1.0, 1.1 and 3.0 bit for bit and release 2.0 anew; the hand-off views of
commits d4d879a, 2f9b590 and a4501d9 come from these layouts. A figure marked
"sign-off" comes from a recorded whole sign-off of that layout (`signoff run
CONFIG --record`, SIGNOFF PASS): release 1.0's on commit e54fc71's files, 1.1's
on commit 66eb15a's, 2.0's on commit a4501d9's and the speed grade's on commit
f4b8036's. Releases 1.0 and 2.0 ran on the final testbench. Release 1.1's ran
on the testbench before its fourth full-port case (commit 0e3fbc1), and the
speed grade's also before its wrapped-pick part; the design, bench, coverage,
mutation and gate-level checks of both then ran again on the final testbench
(`signoff run --only`, all passed), and their coverage and mutant figures
are from those runs. "Own" marks the project's own checks of that layout.

| Target | Limit | 1.0 | 1.1 | 2.0 | 3.0 |
| --- | --- | --- | --- | --- | --- |
| Clock, func and mbist | the release's | 937.5 MHz (1.0666 ns) | 937.5 MHz | 937.5 MHz | 1.000 GHz (1.000 ns) |
| Setup at SS, func and mbist | the period less 32 ps of uncertainty | +53.3 ps | +38.9 ps | +43.1 ps | +38.1 ps |
| Hold, every mode, FF and SS | 0 or better, 8 ps of uncertainty | +6.0 and +21.9 ps | +5.0 and +9.9 ps | +4.7 and +14.3 ps | +7.9 and +14.8 ps |
| Shift at 100 MHz | setup and hold | setup +7.6 ns | setup +7.6 ns | setup +7.6 ns | setup +7.6 ns |
| Sustained payload and descriptor rates | at least 990 and 247 per 1,000 cycles | 1,000 and 250 | 1,000 and 250 | 1,000 and 250 | 1,000 and 250 |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 | 2,566 | 2,566 | 2,566 |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | 99.8% and 99.4% | 99.8% and 99.4% | 99.8% and 99.4% |
| Mutants, all and control | 85% and 70% | 96.7% and 85% (four survivors) | 96.7% and 85% (four survivors) | 96.7% and 85% (four survivors) | 96.7% and 85% (four survivors) |
| Macro enables and internal rules (own) | none in reset or after the memory test; the two rules below | 12 of 12 runs clean | 12 of 12 | 12 of 12 | 12 of 12 |
| Cells, synthesized | ceiling 100,000 (3.0: 100,000 at size ratio 1.0) | 74,839 | 74,679 | 74,679 (1.1's netlist) | 74,837 |
| Die | 1.x and 3.0: 65,470 to 65,480 um2; 2.0: at most 52,380 um2 at 1.3:1 | 291.114 x 224.910 um, 65,474 um2 | the same | 260.928 x 200.610 um, 52,344.8 um2 | 291.114 x 224.910 um |
| Starting utilization (own) | 52% within 1% (2.0: its derived 65.3%) | 52.8% | 52.8% | 66.3% | 52.8% |
| Port register spread at SS | within 30 ps of the mean | 17.9 ps | 17.6 ps | 17.4 ps | 15.1 ps |
| SLVT share (own), placed and final | at most 35% | 6.0% and 1.5% | 6.4% and 1.5% | 1.1% and 2.6% | 7.2% and 2.6% |
| Scan (own) | 16 chains within 10% | 1,508 to 1,509 | 1,508 to 1,509 | 1,508 to 1,509 | 1,508 to 1,509 |
| Pins (own) | the pin plan; 1.0, 1.1 and 3.0: release 1.0's abstract | every pin at its released position and layer | the same | compact plan | the same |
| Port buffers | a buffer or inverter at every port | pass | pass | pass | pass |
| Routing | M1 to M7, M8 and M9 power, no violation | 0 | 0 | 0 | 0 |
| DRC and LVS | pass | pass; DRC in 138 of 690 windows | pass; DRC in 138 of 690 windows | pass; DRC in 114 of 567 windows | pass; DRC in 138 of 690 windows |
| Static IR drop, VDD and VSS | 2% per rail | 1.35% and 1.04% | 1.50% and 1.04% | 1.58% and 1.22% | 1.47% and 1.11% |
| Power on the workload at SS | reported | 117.1 mW | 117.3 mW | 118.0 mW | 125.1 mW |
| Hand-off views | equal to a rebuild | equal | equal | equal | equal |
| Equivalence | netlist equal to the RTL | proved | proved | proved | proved |

Every column's figures come from its sign-off run, except those marked own.

The design is 50% over its planned 50,000 cells at the smallest accepted
context count (74,839, against 70,935 before the mends; the ack collector's
reuse stamps take most of the difference); the trial synthesis record gives the
count by unit. The block is flat, so flat timing across a hierarchy does not
apply to it.

## Closed and open

Closed:

- The three faults of the RTL: a full port no longer holds beats in the
  payload pin register, a repeated or late ack can no longer match a context
  that one context cycling alone has brought round, and an ack or a transfer
  before a fence pulse withdraws that fence. The backpressure, acks and fence
  runs of the testbench fail on the RTL before the mend (commit abdfed8), and
  all twelve runs pass on release 1.0's sources at 128 and 256 contexts and on
  release 1.1's at 128. The specification and interface state the mechanisms.
  A fourth full-port case holds the payload pins' room check, which no run
  tested before: a copy without it fails that case.
- All four layouts are built again from these sources, and each has a
  recorded whole sign-off ending in SIGNOFF PASS with 30 checks passed:
  release 1.0 (30 of 30 faults), 1.1, 2.0 (8 of 8 faults) and 3.0 (6 of 6
  faults). The project's own checks pass on each, and the hand-off views are
  committed.
- Release 2.0's port buffer: the placement stage's repair had removed the
  buffer of `remote0_data_ready`, which failed sign-off's electrical check.
  The flow now gives any port that meets logic a buffer of its own after each
  repair and stops the ECO stage on a bare port; releases 1.0, 1.1 and 3.0
  rebuild bit for bit with it.
- CI runs `signoff run --early` on the placed DEF of releases 1.0, 2.0 and 3.0,
  each with its own output folder, and proves the placed netlists of all
  three equal to their RTL (below).
- The interface states the port behaviour that it left open (completion masks,
  reads above 0x08, blocked-port ticks, memory test with a reset, idle
  latencies and the windows of the fences).

`signoff/pending` is empty.

Open, and known weak points:

- The release run of all four configurations (`make signoff`, with the
  release bars, from a clean clone) has not been run on these sources; each
  configuration's recorded whole sign-off above took 49 to 76 minutes here.
- The whole sign-offs of releases 1.1 and 3.0 ran on earlier testbenches
  (1.1 before the fourth full-port case, 3.0 also before the wrapped-pick
  part); only their design, bench, coverage, mutation and gate-level checks
  ran again on the final testbench. Their whole runs' mutation checks left
  five survivors, among them the stuck bit in the wrap-around search of the
  free contexts (survivor 6), which the final testbench catches.
- The gate-level ECO of release 1.1 no longer applies: on every rebuild of
  release 1.0 the repair stage folds the fence request into a different gate.
  Release 1.1 is laid out anew instead; the patch script stays in `eco/` and
  runs at commits fdfaf2a and abdfed8 (`eco/README.rst`).
- Mutants: four survivors on the final testbench, within the bars. Two are
  the memory test path survivors of earlier releases. Two came with the
  mend: the payload pin register's second skid entry, which the mended pins
  never fill because the fan-out no longer stalls a beat, and a retire step
  that skips the wait for its ordering entry's clear, which the reuse spacing
  keeps from being seen at the ports. Sign-off bars a bench that reaches
  inside the block, so the macro enable check holds both rules with bound
  monitors and fails on each mutant as a patch (`tb/README.rst`). No proof
  was run that the skid mutant changes no output.
- Hold at FF passes by 4.7 ps on release 2.0, 5.0 ps on 1.1, 6.0 ps on
  1.0 and 7.9 ps on 3.0 at sign-off.
- DRC: each whole sign-off samples a fifth of the windows; each new layout
  has had one draw (the run's own), none with further seeds.
- The mbist_fault run's write after its memory test goes through the planted
  stuck bit of remote1's buffer, and passes only because that bit already
  holds 1 in the beat that lands there: with the beats a cycle later it
  failed once during the mend.
- The reuse spacing delays a context that comes back sooner than 4 x
  `CONTEXTS` cycles after its previous allocation. While many contexts stay
  held, the others are reused at most once per 512 cycles at 128 contexts.
- Dynamic drop has not been analysed for any release.
- The design is 50% over the planned cell count.
- Release 2.0: the rows shape of the floorplan was not carried past its first
  detailed route, whose 56 violations lie where the `local` pins enter.
- `make -j`: the checks that read the hand-off views depend on them, and
  `make signoff` and `make ci` build their parts one after another under
  `-j`; a whole parallel build has not been run.
- The reference model counts no cycles, so it does not model the reuse
  spacing, and its test of a host fence in the same cycle as another cause
  calls the fence with both causes at once; the cycle-exact cases run in the
  bench's fence run.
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
sources), the macro enable and internal rules check and its self-test, and for each of releases
1.0, 2.0 and 3.0 its flow through placement with its floorplan and pin checks
and their self-test, the equivalence of its placed netlist with its RTL, and
`signoff run --early` on its placed DEF, each in its own output folder; for
2.0 and 3.0 also their lock checks, 2.0's channel density and 3.0's synthesis
at 1.000 ns; and the self-test of the static drop listing. CI (`.ci/run`,
empty HOME) passed in a clean clone of commit c60b90f in 25 minutes 23
seconds with nothing else running, against an aim of about 20 minutes.

| Target | What it builds or runs |
| --- | --- |
| `make signoff` | every level of all four releases from a clean checkout, their own checks, and the whole sign-off of each with the release bars, one after another |
| `make signoff-1.0`, `signoff-1.1`, `signoff-compact`, `signoff-fast` | one release alone, to its whole sign-off with the release bars |
| `make place`, `final`, `handoff`, `own-checks` | release 1.0: placement, the layout to GDS, the hand-off views with the IR report, the project's own checks |
| `make eco-final`, `eco-handoff`, `eco-own-checks` | release 1.1: its layout to GDS, its views and checks |
| `make compact-final`, `compact-handoff`, `compact-own-checks` | release 2.0, likewise |
| `make fast-synth`, `fast-place`, `fast-cts`, `fast-final`, `fast-handoff`, `fast-own-checks` | release 3.0, stage by stage |
| `make fast-ends` | the speed grade's setup ends below 0 and 30 ps by class and unit at each timing stage |
| `make fast-port-hops` | each interface's worst hop net of the clock tree |
| `make fast-correlation` | the flow's final timing against a sign-off run (`FAST_CORRELATION_RUN`); `compact-correlation` likewise |
| `make handoff-views`, `eco-handoff-views`, `compact-handoff-views`, `fast-handoff-views` | copy a release's views into `handoff/` for a commit |
| `make route-image`, `compact-image`, `fast-image` | the layout pictures |
| `make ir-hotspots` | the worst points of the static drop in a sign-off output folder (`IR_HOTSPOTS_RUN`) |
| `make model` | the two protocol models, outside CI |

## Documents

- `doc/specification.rst`: the design, its plan, floorplan, clocking and budgets, with a section for each derivative
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/releases.md`: each release's runs, digests and comparisons
- `handoff/`: the hand-off views of release 1.0; `handoff/1.1/`, `handoff/compact/` and `handoff/fast/` those of releases 1.1, 2.0 and 3.0
- `eco/README.rst`: release 1.1, its host fence patch and make targets, and the gate-level patch that made it first
- `tb/README.rst`: the testbench runs
- `model/README.rst`: the protocol models and the reference model
- `runs/README.rst`: the run table and records
- `tools/README.rst`: the tools, their versions and which runs each step
