Release run of release 2.0
==========================

``make signoff`` of the three configurations in one run: release 1.0, the
1.1 ECO on release 1.0's layout and the compact derivative, each to its whole
sign-off with ``--release``.

The run
-------

``make signoff`` ran in a fresh clone of commit d8bb3f2 with an empty build
folder, beside the locked limits, from 00:45:42 to 04:50:50 UTC on 2026-12-24
(4 hours 5 minutes). Nothing else ran on the machine beside the sign-off runs; the
static drop analysis below read their output folders afterwards.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Finished (UTC)
   * - Synthesis of ``rtl/``, release 1.0's layout to GDS
     - 00:49
   * - Release 1.0's hand-off views with the IR report, its own checks
     - 01:08
   * - The 1.1 sources, the ECO on release 1.0's layout, its GDS
     - 01:09
   * - Release 1.1's hand-off views with the IR report, synthesis of the 1.1 sources, its own checks
     - 01:28
   * - The compact layout to GDS on the 1.1 netlist
     - 01:31
   * - The compact hand-off views with the IR report, its own checks
     - 01:46
   * - Sign-off of ``signoff/ilminster_rfe.toml`` (release 1.0)
     - 02:50 (63 min)
   * - Sign-off of ``signoff/ilminster_rfe_1_1.toml`` (release 1.1)
     - 03:52 (62 min)
   * - Sign-off of ``signoff/ilminster_rfe_compact.toml`` (release 2.0)
     - 04:50 (58 min)

The builds rebuilt every layout bit for bit:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Release
     - Netlist (md5)
     - Final DEF (md5)
   * - 1.0
     - ``09460d72edd250f249ee0ac136b579d8``
     - ``4b3693c52fe74937ad1200208d887f30``
   * - 1.1
     - ``e6caa6bc704642c846b78918ad0a10c5`` (synthesis of the 1.1 sources, which equivalence holds the ECO layout to)
     - ``31a8ac9e5eca909fca8de2870ac38e51``
   * - 2.0, compact
     - the same 1.1 netlist
     - ``993ad2e3c7e299410053a8ed321cb74f``

The disk kept 113 GB free before the sign-off runs. The FAIL lines of the
make log before the sign-off runs are those of the coarse-pitch drop runs of
the IR reports (80 and 160 um, which the reports show over the limit) and of
the self-tests, which are meant to fail.

Verdicts
--------

The last lines of each sign-off:

.. code-block:: text

   signoff 1.6d: ilminster_rfe (block, asap7)
   PASS  ir           2 of 2 items passed, 3293 s
   PASS  routing      6 of 6 items passed, 3748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       34 of 34 items passed, 58 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: ilminster_rfe-1_1 (block, asap7)
   PASS  frozen       7 of 7 items passed, 349 s
   PASS  ir           2 of 2 items passed, 3286 s
   PASS  routing      6 of 6 items passed, 3697 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 14 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe-1_1: 32 passed; not applicable: antenna, levels

   signoff 1.6d: ilminster_rfe_compact (block, asap7)
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  clocks       15 of 15 items passed, 3111 s
   PASS  routing      6 of 6 items passed, 3397 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 16 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe_compact: 31 passed; not applicable: frozen, antenna, levels
   make exit 0

Figures
-------

From the report of each sign-off of this run:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0, compact
   * - Checks passed
     - 31 (frozen, antenna and levels not applicable)
     - 32 (antenna and levels not applicable)
     - 31 (frozen, antenna and levels not applicable)
   * - Faults caught
     - 34 of 34
     - 3 of 3
     - 8 of 8
   * - Record figures compared
     - 17 of 17
     - 17 of 17
     - 17 of 17
   * - Die
     - 291.114 x 224.910 um, 65,474 um2
     - 291.114 x 224.910 um, 65,474 um2
     - 260.928 x 200.610 um, 52,344.8 um2
   * - Setup at SS, func and mbist
     - +42.6 ps
     - +42.5 ps
     - +37.1 ps
   * - Setup at FF, func
     - +265.6 ps
     - +265.8 ps
     - +202.7 ps
   * - Hold at SS
     - +11.5 ps
     - +11.4 ps
     - +11.8 ps
   * - Hold at FF
     - +6.5 ps
     - +6.5 ps
     - +5.6 ps
   * - Shift setup at SS
     - +7.615 ns
     - +7.616 ns
     - +7.575 ns
   * - Port register spread at SS
     - 17.9 ps
     - 17.8 ps
     - 27.9 ps
   * - Clock skew and slew
     - 34.1 and 38.4 ps
     - 34.1 and 38.4 ps
     - 48.9 and 31.8 ps
   * - Synthesized cells
     - 70,935
     - 70,865
     - 70,865
   * - Placed cells (fill aside)
     - 84,589
     - 84,622
     - 87,338
   * - Utilization of the final layout
     - 57.1%
     - 57.1%
     - 71.9%
   * - Routed wire length
     - 1,218,193 um
     - 1,219,156 um
     - 1,303,583 um
   * - Power, workload at SS
     - 115.26 mW
     - 115.26 mW
     - 116.76 mW
   * - Static IR drop, worst rail
     - 1.53% (9.62 mV, VDD)
     - 1.53% (9.62 mV, VDD)
     - 1.39% (8.74 mV, VDD)
   * - Coverage, lines and branches
     - 99.8% and 99.3%
     - 99.8% and 99.3%
     - 99.8% and 99.3%
   * - Mutants, all and control
     - 100% and 90%
     - 100% and 90%
     - 100% and 90%
   * - MBIST cycles
     - 2,566
     - 2,566
     - 2,566

Every figure of releases 1.0 and 1.1 equals that of their release runs of
commit aac811a, and every figure of the compact design that of its release
run of commit 96b6388, the RTL simulation time aside.

Static drop against the scaled estimate
---------------------------------------

The compact plan scaled release 1.0's worst VDD drop, 9.62 mV, by the power
density (116.8 mW on 52,345 um2 against 115.3 mW on 65,474 um2, 1.267 times)
to about 12.0 mV; the compact layout reads 8.74 mV. ``make ir-hotspots
IR_HOTSPOTS_RUN=build/signoff/ilminster_rfe`` and ``..._compact``
(``scripts/ir_hotspots.py --supply 0.63``) read the voltage files of the ir
check and the instance power of the power check in the output folders of the
sign-offs of release 1.0 and of the compact design of this run, after the
run; an excerpt, with cell names shortened:

.. code-block:: text

   release 1.0, VDD: P50 2.15  P90 3.37  P99 4.84  worst 9.62 mV
     9.62  ( 213.894,  187.110)  FILLER_684_3920   0.441 mW in 20 um  west none  east 7.71
     8.48  (  90.872,  211.680)  u_volume_table.u_volume.u_macro fakeram7_128x64  2.658 mW
     8.16  ( 232.146,    2.430)  clkbuf_6_9__f_clk   0.219 mW  west 6.59  east none
     7.10  ( 111.316,  201.744)  u_order_table.u_way1.u_macro fakeram7_256x32  2.713 mW
   compact, VDD: P50 2.78  P90 3.95  P99 5.70  worst 8.74 mV
     8.74  (  52.424,  187.488)  u_volume_table.u_volume.u_macro fakeram7_128x64  2.659 mW
     7.08  ( 100.084,  134.784)  u_order_table.u_way2.u_macro fakeram7_256x32  2.843 mW
     7.05  ( 145.287,  197.370)  FILLER_723_2650   0.562 mW  west 6.62  east none
     6.92  (  49.437,    2.430)  FILLER_1_875   0.300 mW  west none  east 5.92

Release 1.0's worst point is not where the power is. It is the west end of a
row that starts 0.4 um west of it, at the edge of a macro's halo, in a 20 um
square that draws 0.44 mW, and the drop along that rail falls by 1.9 mV in the
2 um to the east: the end of an M1 rail that the grid reaches from one side
only. Its drop is set by the rail's length from the nearest via stack, which
the floorplan decides, not by the power density, so scaling it by the density
overstated the compact figure. The compact floorplan has no row end as far
from the grid; its worst row ends read 7.05 and 6.92 mV. The drop over the
cells does follow the density: the median rose by 29% on VDD and 31% on VSS,
against 27% for the density, and the 99th percentile by 18% and 38%. The
worst VDD point of the compact layout is the volume macro, which the check
gives one point, at 8.74 mV against 8.48 mV in release 1.0 (3% more), with
its own 2.66 mW on the same straps.

So a scaled estimate of the static drop should scale a percentile of the
drop over the cells, not the worst point; scaled so, release 1.0's P99 of
4.84 mV gives 6.1 mV, against the 5.70 mV read. Dynamic drop was not
analysed.

DRC draws on the compact layout
-------------------------------

After the run, eleven draws of the drc check on its compact layout (final DEF
``993ad2e3c7e299410053a8ed321cb74f``), ``signoff run
signoff/ilminster_rfe_compact.toml --only drc --seed N --out
build/drc-compact-N`` for N = 15 to 21 and 41 to 44, each with its own
``--out``, none beside a whole sign-off, three and then two at a time, all
passed (3 of 3 items each). ``scripts/drc_windows.py --windows 567 --def
build/compact/flow/final.def --lef-dir $FLOW_HOME/platforms/asap7/lef --list
runs/compact_drc_windows.txt`` on the release run's own draw and the eleven:

.. code-block:: text

   signoff/ilminster_rfe_compact/drc: 114 windows, 114 new, 114 so far
   drc-compact-15/drc: 114 windows, 75 new, 189 so far
   drc-compact-16/drc: 114 windows, 53 new, 242 so far
   drc-compact-17/drc: 114 windows, 45 new, 287 so far
   drc-compact-18/drc: 114 windows, 22 new, 309 so far
   drc-compact-19/drc: 114 windows, 21 new, 330 so far
   drc-compact-20/drc: 114 windows, 18 new, 348 so far
   drc-compact-21/drc: 114 windows, 10 new, 358 so far
   drc-compact-41/drc: 114 windows, 10 new, 368 so far
   drc-compact-42/drc: 114 windows, 13 new, 381 so far
   drc-compact-43/drc: 114 windows, 13 new, 394 so far
   drc-compact-44/drc: 114 windows, 7 new, 401 so far
   union: 401 of 567 windows (27 x 21)
   macros: 19 placed, 104 windows wholly on them, of which the union holds 35
   others: 366 of 463 windows that are not wholly on macros

The thirteen earlier draws of the compact closure record (seeds 2 to 14, with
the recorded run's own draw: 425 windows, 386 of the others) ran on the same
layout, but their folders were not kept, so the two unions can't be joined:
at least 425 windows have been through the deck, and how many of the 401
above are new is not known. ``runs/compact_drc_windows.txt`` holds this
union, so that later draws can count it in with ``--prior``. The draws' own
output folders were not kept.
