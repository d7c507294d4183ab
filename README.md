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

The picture is the routed speed grade of commit 664a6ff (`make
fast-image`); `runs/fast_routed.png` is the full-size picture, and
`runs/routed.png` and `runs/compact_routed.png` (commit 68fcc9e, `make
route-image` and `make compact-image`) show releases 1.0 and 2.0.

## Releases

The RTL froze at commit 28e83f4. Since then it has had the mends of four
faults (the design review's rows F1 to F4), in `rtl/` itself, and the host fence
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
run records; `runs/15_design_faults.rst` records the first three mends, and
`runs/16_spread_ack_rate.rst` the fourth and the layouts built again from its
sources.

## Targets and results

Every layout was built by the flow from the RTL of commit 8785aa9, and the
hand-off views of commits ff668c5 (1.0), 4b62a54 (1.1), 68fcc9e (2.0) and
664a6ff (3.0) come from these layouts. Every figure not marked "own" comes from
a recorded whole sign-off of that layout (`signoff run CONFIG --record`) on the
final testbench: release 1.0's on commit c02ef86's files, 2.0's on commit e098247's, the speed grade's on commit fa4e52d's and 1.1's on commit b80ec72's, all SIGNOFF PASS with 30 checks passed. "Own" marks the project's own checks of that
layout, run on the same layouts.

| Target | Limit | 1.0 | 1.1 | 2.0 | 3.0 |
| --- | --- | --- | --- | --- | --- |
| Clock, func and mbist | the release's | 937.5 MHz (1.0666 ns) | 937.5 MHz | 937.5 MHz | 1.000 GHz (1.000 ns) |
| Setup at SS, func and mbist | the period less 32 ps of uncertainty | +72.4 ps | +54.0 ps | +35.6 ps | +14.3 ps |
| Hold, every mode, FF and SS | 0 or better, 8 ps of uncertainty | +4.9 and +11.4 ps | +5.9 and +17.0 ps | +6.2 and +10.0 ps | +7.8 and +17.5 ps |
| Shift at 100 MHz | setup and hold | setup +7.6 ns | setup +7.6 ns | setup +7.6 ns | setup +7.6 ns |
| Sustained payload and descriptor rates | at least 990 and 247 per 1,000 cycles | 1,000 and 250 | 1,000 and 250 | 1,000 and 250 | 1,000 and 250 |
| MBIST, all 19 macros | at most 40,000 cycles | 2,566 | 2,566 | 2,566 | 2,566 |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | 99.8% and 99.4% | 99.8% and 99.4% | 99.8% and 99.4% |
| Mutants, all and control | 85% and 70% | 96.7% and 85% (four survivors) | 96.7% and 85% (four survivors) | 96.7% and 85% (four survivors) | 96.7% and 85% (four survivors) |
| Macro enables and internal rules (own) | none in reset or after the memory test; the two rules below | 12 of 12 runs clean | 12 of 12 | 12 of 12 | 12 of 12 |
| Cells, synthesized | ceiling 100,000 (3.0: 100,000 at size ratio 1.0) | 76,007 | 75,940 | 75,940 (1.1's netlist) | 76,049 |
| Die | 1.x and 3.0: 65,470 to 65,480 um2; 2.0: at most 52,380 um2 at 1.3:1 | 291.114 x 224.910 um, 65,474 um2 | the same | 260.928 x 200.610 um, 52,344.8 um2 | 291.114 x 224.910 um |
| Starting utilization (own) | 52% within 1% (2.0: its derived 65.3%) | 53.0% (listed miss) | 53.0% | 66.6% (listed miss) | 53.0% |
| Port register spread at SS | within 30 ps of the mean | 15.4 ps | 18.7 ps | 21.0 ps | 19.4 ps |
| SLVT share (own), placed and final | at most 35% | 0.7% and 0.9% | 6.7% and 0.9% | 5.5% and 2.3% | 6.3% and 2.8% |
| Scan (own) | 16 chains within 10% | 1,517 to 1,518 | 1,517 to 1,518 | 1,517 to 1,518 | 1,517 to 1,518 |
| Pins (own) | the pin plan; 1.0, 1.1 and 3.0: release 1.0's abstract | every pin at its released position and layer | the same | compact plan | the same |
| Port buffers | a buffer or inverter at every port | pass | pass | pass | pass |
| Routing | M1 to M7, M8 and M9 power, no violation | 0 | 0 | 0 | 0 |
| DRC and LVS | pass | pass; DRC in 138 of 690 windows | pass; DRC in 138 of 690 windows | pass; DRC in 114 of 567 windows | pass; DRC in 138 of 690 windows |
| Static IR drop, VDD and VSS | 2% per rail | 1.36% and 1.07% | 1.66% and 1.51% | 1.48% and 1.22% | 1.44% and 1.28% |
| Power on the workload at SS | reported | 122.1 mW | 122.1 mW | 123.2 mW | 131.1 mW |
| Hand-off views | equal to a rebuild | equal | equal | equal | equal |
| Equivalence | netlist equal to the RTL | proved | proved | proved | proved |

Every column's figures come from its sign-off run, except those marked own.

The design is 52% over its planned 50,000 cells at the smallest accepted
context count (76,007, against 70,935 before the mends; the ack collector's
reuse stamps and its oldest-first completion pick take most of the difference); the trial synthesis record gives the
count by unit. The block is flat, so flat timing across a hierarchy does not
apply to it.

## Closed and open

Closed:

- The four faults of the RTL: a full port no longer holds beats in the
  payload pin register, a repeated or late ack can no longer match a context
  that one context cycling alone has brought round, an ack or a transfer
  before a fence pulse withdraws that fence, and completions and retires are
  served oldest first, so that contexts come free before the index order
  reaches them again. The backpressure, acks and fence runs of the testbench
  fail on the RTL before the first three mends (commit abdfed8), and the
  workload run's spread phase (4-beat writes, acks due 25.5% to 85% of the
  covered round trip) moved 975 beats and 243 descriptors per 1,000 cycles
  before the fourth (commit 0ef68d0) and 1,000 and 250 after it. All twelve
  runs pass on release 1.0's sources at 128 and 256 contexts and on release
  1.1's at 128. The specification and interface state the mechanisms.
- All four layouts are built again from the RTL of commit 8785aa9, and
  releases 1.0 (30 of 30 faults), 1.1 (no faults listed for it), 2.0 (8 of 8
  faults) and 3.0 (6 of 6 faults) each have a recorded whole sign-off on the
  final testbench ending in SIGNOFF PASS with 30 checks passed. The project's
  own checks pass on each but for the listed utilization below, and the
  hand-off views are committed.
- Every port meets a buffer: the flow gives any port that meets logic a buffer
  of its own after each repair and stops the ECO stage on a bare port.
- CI runs `signoff run --early` on the placed DEF of releases 1.0, 2.0 and 3.0,
  each with its own output folder, and proves the placed netlists of all
  three equal to their RTL (below).
- The interface states the port behaviour that it left open (completion masks,
  reads above 0x08, blocked-port ticks, memory test with a reset, idle
  latencies and the windows of the fences).

`signoff/pending` lists two misses of the project's own floorplan check, which
the check prints as LISTED and which fail it if their figure changes:

- Starting utilization of release 1.0: 53.0% (53.003%) against 52% within 1
  point, and of release 2.0: 66.6% against its derived 65.3% within 1 point.
  The outlines are fixed since RTL freeze, and the oldest-first picks added
  138 um2 of cells (release 1.0: 11,551 to 11,689 um2). Releases 1.1 and 3.0
  read 53.0% and pass.

Open, and known weak points:

- The release run of all four configurations (`make signoff`, with the
  release bars, from a clean clone) has not been run on these sources; each
  configuration's whole sign-off took 43 to 81 minutes here.
- The gate-level ECO of release 1.1 no longer applies: on every rebuild of
  release 1.0 the repair stage folds the fence request into a different gate.
  Release 1.1 is laid out anew instead; the patch script stays in `eco/` and
  runs at commits fdfaf2a and abdfed8 (`eco/README.rst`).
- Mutants: four survivors, within the bars. Two are the memory test path
  survivors of earlier releases. Two came with the first mends: the payload
  pin register's second skid entry, which the mended pins never fill because
  the fan-out no longer stalls a beat, and a retire step that skips the wait
  for its ordering entry's clear, which the reuse spacing keeps from being
  seen at the ports. Sign-off bars a bench that reaches inside the block, so
  the macro enable check holds both rules with bound monitors and fails on
  each mutant as a patch (`tb/README.rst`). No proof was run that the skid
  mutant changes no output.
- Setup of the speed grade passes by 14.3 ps at sign-off (12.6 ps in the
  flow), the thinnest setup margin of the four layouts.
- Hold at FF passes by 4.9 ps on release 1.0, 5.9 ps on 1.1, 6.2 ps on 2.0 and 7.8 ps on 3.0 at sign-off.
- DRC: each whole sign-off samples a fifth of the windows. Each new layout
  has had four draws (the whole run's and seeds 2 to 4), all clean, which
  together ran the deck on 314 (1.0), 317 (1.1), 279 of 567 (2.0) and 317
  (3.0) of the 690 windows; the rest have not been through it.
- The mbist_fault run's write after its memory test goes through the planted
  stuck bit of remote1's buffer, and passes only because that bit already
  holds 1 in the beat that lands there: with the beats a cycle later it
  failed once during the mend.
- The reuse spacing delays a context that comes back sooner than 4 x
  `CONTEXTS` cycles after its previous allocation. While many contexts stay
  held, the others are reused at most once per 512 cycles at 128 contexts. At
  the full rate a context still held 4 x `CONTEXTS` cycles after its
  allocation costs a slot: with ack delays spread to 95% of the covered round
  trip, beyond what the contexts cover once the block's own latency is added,
  the spread phase moves 897 beats per 1,000 cycles (90%: 1,000), with one
  seed. The workload run with the spread phase as built passes with seeds 2 to
  9 at 128 contexts, 2 to 7 at 256 and 2 to 5 on release 1.1's sources (1,000
  beats and 250 descriptors each) besides the default seed 1; no wider search
  of the draws was made.
- The fence run's part on a port that takes beats but no descriptor now holds
  the payload back for its first 160 cycles: on the mended RTL its window
  reached the legal ack timeout of its first write, which fenced the port. The
  part checks only that data transfers keep a port from being fenced as
  blocked.
- Dynamic drop has not been analysed for any release.
- The design is 52% over the planned cell count.
- Release 2.0: the rows shape of the floorplan was not carried past its first
  detailed route, whose 56 violations lie where the `local` pins enter.
- `make -j`: the checks that read the hand-off views depend on them, and
  `make signoff` and `make ci` build their parts one after another under
  `-j`; a whole parallel build has not been run.
- The reference model counts no cycles, so it does not model the reuse
  spacing or the service order, and its test of a host fence in the same cycle
  as another cause calls the fence with both causes at once; the cycle-exact
  cases run in the bench's fence run.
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
empty HOME) passed in a clean clone of commit fbd3ccd in 23 minutes 24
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
