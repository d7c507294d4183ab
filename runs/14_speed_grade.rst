Speed grade closure
===================

The speed grade (release 3.0): release 1.1's sources synthesized at 1.000 ns
and laid out anew in release 1.0's outline and pins by the flow scripts of
release 1.0 with ``flow/settings_fast.tcl``, in ``build/fast``. Timing is at SS
in func unless a column says otherwise; the flow's figures are from its own
timing (placement parasitics up to the clock tree stage, its extraction after
routing), with both corners loaded. The end counts come from the end lists
that every timing stage writes (``REPORTS/<stage>_ends_ss.txt``) and from
sign-off's timing facts, counted by ``scripts/end_classes.py`` (``make
fast-ends``).

Synthesis
---------

``make fast-synth``: 70,941 standard cells (70,960 with the 19 macros; the
sign-off's size check counts 70,941) and 23,584 registers from the 1.1 sources
at the 1.000 ns period with release 1.0's settings otherwise, against 70,865
for release 1.1's netlist at 1,066.6 ps (+76). The units' counts follow release
1.1's within the same margin (``build/fast/syn/cells_by_unit.txt``); the ack
collector has 19,765 cells, each egress port about 8,900. The ideal-clock
slack that synthesis prints (-392.6 ps) is by wires estimated from fan-out
alone and reads -385.8 ps for release 1.0's netlist at its own period; it
decides nothing. The equivalence of this netlist with the 1.1 RTL runs in CI
(``make fast-ci``).

First layout: release 1.0's floorplan and settings
--------------------------------------------------

Commit dc0cb46's flow with the speed grade's constraints and pins and release
1.0's floorplan, grid, bumps, placement density and repair settings. The first
routed build used release 1.0's ECO margins (setup 3 ps, hold 8 ps).

Placement, with ideal clocks, read no end below zero in func or mbist. The
first propagated-clock timing is the clock tree stage's, once the tree stands
and the constraints are read again, before its repair
(``4_cts_built_ends_ss.txt``, rebuilt into ``build/fast/first_flow`` from the
settings of that layout):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Below 0 ps
     - Below 30 ps
   * - Port hop
     - 5
     - 15
   * - SRAM read
     - 0
     - 0
   * - SRAM input
     - 0
     - 0
   * - Register to register
     - 28
     - 46
   * - All (worst -113.4 ps)
     - 33
     - 61

By unit: ``u_egress_remote1`` 29 and 39, ``u_egress_remote0`` 3 and 8,
``u_egress_local`` 1 and 2, ``u_ack_collector`` 0 and 7, ``u_pass_through``
0 and 3, ``u_mbist_remote1`` and ``u_pipeline`` 0 and 1. 27 of the 28
register-to-register ends are the fan-out of ``u_egress_remote1.hold_valid``
to the port data registers (worst -113.4 ps), the 28th is
``u_egress_remote1.read_pointer``; the five port hops are the ready inputs
``remote0_data_ready`` (two), ``remote0_desc_ready``, ``remote1_desc_ready``
and ``local_desc_ready``. The stage's own repair (setup margin 10 ps) cleared
them all: after it no end is below 30 ps (worst +30.5 ps, a register-to-register
path in ``u_pipeline``). The ack collector, which release 1.0's placed timing
shifted to 1.0 ns put below zero, has no end below 0 ps here.

Stages of the first layout (flow):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Failing ends
   * - Clock tree, before repair
     - -113.4 ps
     - -93.0 ps
     - -61.1 ps
     - 33 setup, 806 hold SS, 1,500 hold FF
   * - Clock tree, after repair
     - +30.5 ps
     - +9.1 ps
     - +5.4 ps
     - none
   * - Global routes, before repair
     - -18.3 ps
     - -7.0 ps
     - -8.5 ps
     - 7 setup, 249 hold SS, 21 hold FF
   * - Routed and extracted
     - +41.9 ps
     - -4.5 ps
     - -4.9 ps
     - 2 hold SS, 4 hold FF
   * - ECO stage (setup margin 3 ps, hold margin 8 ps)
     - +24.5 ps
     - +9.0 ps
     - +8.1 ps
     - none

Sign-off's slack and electrical checks on this first routed build
(``signoff run signoff/ilminster_rfe_fast.toml --only slack,electrical``, 15
minutes) passed: setup +25.1 ps at SS, hold +1.9 ps at SS and +4.5 ps at FF,
54 of 54 slack items and 19 of 19 electrical items. One end was below 30 ps
and none below 0 ps: the port hop ``pass_in[320]`` to
``u_pass_through.west_stage[320]``, and the next ten were ``pass_in`` hops
too. The worst hold ends were ``pass_in[371]`` at SS and the fan-out's
``u_egress_remote1.pack_high`` registers at FF.

Closure by class
----------------

Repair margins. ``make fast-correlation`` compared the flow's final timing
with that sign-off run at the 20 worst setup and hold endpoints of each corner
in func. The flow read hold up to 4.05 ps above sign-off at FF and up to
7.09 ps at SS (``pass_in[371]``, 9.0 against 1.9 ps), and setup up to
11.88 ps above it at SS (``pass_in[216]``), with a spread of -11.2 to +11.9 ps
over the ``pass_in`` hops. The ECO stage's margins became 11 ps of hold and
12 ps of setup. With them the ECO stage of the same routed layout added 214
cells and left setup at +13.0 ps in the flow.

Port hops, ``pass_in``. Cause: the path of ``pass_in[151]`` at +13.0 ps runs
from the pin through a port buffer that hold repair had turned into a delay
cell (``HB1xp67``, 155 ps, 311 ps of slew into 13.5 fF of wire) and two
inverters to the register. The placer had pulled the 528 registers of the
pass-through's first stage towards the second stage: they lay a median of
149 um and up to 221 um from their pins (Manhattan distance in the placed
DEF), so each hop was a long wire, and the hold delay that the hop needs at
its pin end added its slow edge to that wire. Holding the input buffers'
cells in the ECO stage (a trial, not kept) only moved the delay cell: it then
stood at the pin as a new buffer and the worst hop read +16.2 ps. Fix: the
specification puts the first stage at the west edge, so the settings hold its
registers in a box of 20 x 72 um at the west edge beside the pins
(``pass_in_stage_box``, an inclusive placement region in ``flow/place.tcl``).
After it the registers lie a median of 21.7 um and at most 53.8 um from their
pins, and the ``pass_in`` hops have +81.8 ps in the flow's final timing.

Ready hops and the remaining classes. With the box, the tree came out with
26.7 ps of skew at SS (37.3 ps before) and a mean insertion of 360.9 ps
(402.2 ps). The tightest ends are the ready hops of the remote interfaces,
as the plan expected. On the final layout the global routes, before their
repair, put 6 SRAM input ends below 0 ps and 40 below 30 ps (from
``u_mbist_remote0.bist_sel``, the collar's select, through the collar
multiplexers to the write data of ``u_egress_remote0.u_buffer3``), with 2 and 19
register-to-register ends and 5 port hops below 30 ps; the global route's
repair cleared them all, and after routing and after the ECO stage no end of
any class is below 30 ps. No SRAM read end was below 30 ps at any stage.

Levers not used. SLVT cells came from the flow's own repair: 6.0% of the cells
at placement, 0.7% after the clock tree stage, 1.2% in the final layout. No
ready input's loads were moved or cloned, no register was skewed, and the
capture registers of the ready hops were not moved in the tree, since no ready
hop was below 30 ps at sign-off. The mean clock arrival therefore moved by
nothing that the flow chose, and the port registers stay within 12.4 ps of the
mean at SS and 11.0 ps at FF.

Final layout
------------

The layout with the box, commit of this record. Its end counts after the tree,
before repair: 4 below 0 ps (all port hops: ``remote0_data_ready`` to the
hold gate's enable at -20.7 ps, ``local_data_ready`` -5.2 ps,
``remote1_desc_ready`` -1.8 ps, and ``remote1_desc_data[6]`` out at -1.2 ps)
and 9 below 30 ps (7 port hops, 2 register to register in the ack
collector); by unit ``u_egress_remote1`` 2 and 4, ``u_egress_remote0`` 1 and
2, ``u_egress_local`` 1 and 1, ``u_ack_collector`` 0 and 2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Failing ends
   * - Clock tree, before repair
     - -20.7 ps
     - -77.2 ps
     - -48.2 ps
     - 4 setup, 1,199 hold SS, 1,502 hold FF
   * - Clock tree, after repair
     - +5.0 ps
     - +14.4 ps
     - +5.3 ps
     - none
   * - Global routes, before repair
     - -16.1 ps
     - +5.4 ps
     - -3.5 ps
     - 8 setup (6 SRAM input, 2 register to register), 7 hold FF
   * - Global routes, after repair
     - +30.3 ps
     - +11.8 ps
     - +3.5 ps
     - none
   * - Routed and extracted
     - +63.6 ps
     - -0.02 ps
     - +0.1 ps
     - 1 hold SS
   * - ECO stage (setup margin 12 ps, hold margin 11 ps)
     - +34.4 ps
     - +19.9 ps
     - +11.1 ps
     - none; no end below 30 ps

The ECO stage added 140 cells. The final layout has 86,372 cells (fill aside),
2,910 hold buffers, 614 of them in front of SRAM inputs alone, and no routing
violation. The global route used 162 tracks of the reserve on 113 gcell
edges, none lacking a real track.

Sign-off's slack and electrical checks on it passed: setup +31.9 ps at SS
(``remote1_desc_ready`` to ``u_egress_remote1.desc_count[2]``), hold +21.0 ps
at SS and +7.7 ps at FF, no end below 30 ps. The next ends are the ready hops
``remote1_desc_ready`` to the descriptor gate's enable (+42.2 ps) and
``remote0_desc_ready`` to ``desc_count[2]`` (+43.2 ps). Correlated again on
this layout, the flow reads hold up to 4.5 ps above sign-off at FF and 0.6 to
1.7 ps below it at SS, and setup up to 5.2 ps above it, so the margins of
11 ps and 12 ps still cover the differences.

Port hops net of the clock tree (``make fast-port-hops``, the flow's timing
of the final layout at SS): the specification's speed grade section gives the
table. The east ready hops have 349.3 ps for their data path against a nominal
hop of 433 ps.

Whole sign-off
--------------

``signoff run signoff/ilminster_rfe_fast.toml --record`` in the working
checkout, on the final layout (final DEF ``2e8335c594d305a5e04932c5fdd7f974``,
the settings of commit 98b91d8), from 16:12 to 17:33 UTC on 2026-12-24, ended
in SIGNOFF PASS: 30 checks passed, frozen, antenna, levels and record not
applicable (the record check wrote its 15 figures, committed at 4a8df23), and
all 6 faults of the speed grade caught. From its report:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  size         2 of 2 items passed        synth_cells=70941
   PASS  equiv        6 of 6 items passed        2611 of 2611 outputs, 23584 of 23584 registers
   PASS  mutants      2 of 2 items passed        100 % all, 90 % control (survivors 98 and 102)
   PASS  drc          3 of 3 items passed        the deck ran on 138 of the die's 690 windows
   PASS  slack        54 of 54 items passed      setup_slack_ns=0.03193 hold_slack_ns=0.007684
   PASS  clocks       15 of 15 items passed      port skew 0.012584 ns at SS, clock skew 0.026 ns, slew 32.7 ps
   PASS  ir           2 of 2 items passed        VDD 1.7286 %, VSS 1.1067 %
   PASS  power        3 of 3 items passed        123.3 mW on test=workload, mode func, corner SS
   PASS  goals        5 of 5 items passed        die_area_um2 65474 within 65470 to 65480
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS ilminster_rfe_fast: 30 passed; not applicable: frozen, antenna, levels, record

Memory and disk, sampled every 20 s by ``scripts/usage_monitor.py`` (log
``build/signoff-usage-fast-record.log``): the memory in use peaked at 35.2 GB
of the machine's 47 GB six minutes in, while most checks run side by side, and
80% of the samples lie between 21.6 and 28.8 GB (median 26.9 GB); the largest single process
reached 23.5 GB; the disk's used space peaked at 30.9 GB of 252 GB. Two whole
sign-offs would need about 70 GB at their peaks, so ``make signoff`` runs the
four configurations one after another and records each run's samples in
``build/signoff-usage-NAME.log``.

DRC draws
---------

The drc check runs the deck on 138 of the die's 690 windows a run. Two more
draws on the final layout's GDS, ``signoff run signoff/ilminster_rfe_fast.toml
--only drc --seed N --out build/fast/drc-seedN`` for seeds 2 and 3, side by
side and beside no whole sign-off, passed (3 of 3 items each, 0 violations).
``scripts/drc_windows.py`` counts the union of those two and the recorded
run's draw: 273 of 690 windows, 272 of the 599 windows not wholly on macros
(138, then 83 and 52 new). The list is committed as
``runs/fast_drc_windows.txt`` for later draws to extend with ``--prior``. 417
windows, 327 of them not wholly on macros, have not been through the deck.

Release run of the speed grade
------------------------------

``make signoff-fast`` in a fresh clone of commit 4a8df23 with an empty build
folder, from 17:37 to 20:13 UTC on 2026-12-24 (2 h 36 min). CI (``.ci/run``)
ran in another clean clone beside it until about 18:30, and the two DRC draws
until 18:21, so its build phase shared the machine; its sign-off ran alone
from 18:39. It synthesized the 1.1 sources at 1.000 ns (netlist
``715e7450a4d2f686a4f97f9eef6845be``, equal to the working checkout's), rebuilt
the layout bit for bit (final DEF ``2e8335c594d305a5e04932c5fdd7f974``), built
the hand-off views with the IR report (done at 18:37), passed the own checks
with their self-tests, and ran ``signoff run signoff/ilminster_rfe_fast.toml
--release``, which took 94.4 minutes and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ilminster_rfe_fast: 31 passed; not applicable: frozen, antenna, levels
   usage_monitor: exit status 0 after 94.4 min; peak memory in use 33.6 GB, largest process 24.6 GB,
   process tree 33.3 GB, disk used 56.6 GB

The disk figure is the machine's used space, with the working checkout's and
the CI clone's build folders on the same disk.
