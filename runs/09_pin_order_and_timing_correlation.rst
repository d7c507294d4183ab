Pin order, timing correlation and the ECO stage
===============================================

The layout was closed again at commit 93377f8 with the pins in the order of the
specification's pin plan, the constraints read after the parasitics in every
stage that times extracted wires, and the last repairs in an ECO stage of their
own. ``make final`` took 2 minutes 10 seconds from synthesis, and its final DEF
has the MD5 sum ``4b3693c52fe74937ad1200208d887f30``. The layout of commit
ba349a3 was rebuilt from that commit in a separate work tree for the
comparison, bit for bit (``d3c915a05f78e61942e3ca97aed3b1af``).

Pin order
---------

``flow/pins.tcl`` gave each interface a region of an edge and let the pin
placer choose positions by wire length. The regions of ``remote1``,
``pass_out`` and ``remote0`` overlapped on the east edge, nothing set the order
of bits, and each group spread over two layers. The integration notes stated an
order that no run supported. The new pin order check reads the final DEF of
commit ba349a3 as follows:

.. code-block:: text

   $ python3 scripts/check_pin_order.py --def <ba349a3>/final.def --netlist build/syn/ilminster_rfe.v
   pass_out and remote0 interleave on the east edge (574 pins between 130.476 and 161.936 um)
   host_desc_data[1] at 117.516 um is not beyond host_desc_data[0] at 117.648 um
   FAIL 2514 violations of the pin plan (7 layer, 1891 order, 612 region, 4 interleave)

Each interface is now one ordered group (``set_io_pin_constraint -group
-order``) in a region that no other group of its edge overlaps, with its pins
sorted by the netlist's port list and bit. The pin placer puts a group on one
layer, so the regions were sized for the east edge's 1,950 pins at two M4
tracks. ``clk`` is placed on the M5 track nearest the middle of the south edge
(145.548 um) inside the die, where the clock tree stage used to move it. The
check passes on the placed DEF, the final DEF and the LEF abstract:

.. code-block:: text

   east edge, south to north
     remote1    711 pins  M4       9.516 to   77.676 um  pitch 0.096 um
     pass_out   528 pins  M4      90.348 to  140.940 um  pitch 0.096 um
     remote0    711 pins  M4     143.052 to  211.212 um  pitch 0.096 um
   PASS every signal pin follows the pin plan

Its self-test swaps two bits, moves a pin to the wrong edge and layer,
interleaves two groups, drops a pin and breaks a line, and in the LEF moves and
drops a pin. Every broken copy fails. The same faults are named in the sign-off
configuration.

What the order cost, from the flow's logs and the sign-off of each layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ba349a3
     - 93377f8
   * - Global route wire length
     - 1,414,226 um
     - 1,441,328 um (+1.9%)
   * - Gcell edges into the layers' reserve
     - 151 (166 tracks)
     - 87 (121 tracks)
   * - Routed wire length
     - 1,198,279 um
     - 1,218,193 um (+1.7%)
   * - Setup at SS, sign-off
     - +68.7 ps, ``u_pipeline.group_upper[4]`` to ``pick_context[0]``
     - +42.6 ps, ``remote0_desc_ready`` to ``u_egress_remote0.desc_count[2]``
   * - Worst port path, setup at SS, sign-off
     - +80.9 ps, ``remote1_data_ready`` to a clock gate enable
     - +42.6 ps, as above
   * - Hold at FF, sign-off
     - +2.9 ps
     - +6.5 ps
   * - Hold buffers
     - 3,061
     - 1,403

The ready inputs of the remote interfaces now sit at fixed places in their
groups, further from the counters and clock gates that they feed, and took
most of the setup slack that the order cost. No gcell edge lacks a real track
in either layout.

Timing correlation
------------------

The flow's slack was compared with sign-off's at the 20 worst setup and the 20
worst hold endpoints of each corner in func (``scripts/timing_correlation.py
pick`` on sign-off's timing facts, ``flow/correlate.tcl`` for the flow's slack,
``timing_correlation.py table`` for the table). Three set-ups of the flow were
timed on the same database:

* constraints first: the constraints read before the parasitics, as the flow
  read them up to commit 1f595dc,
* flow: the constraints read after the parasitics, as every stage now reads
  them,
* sign-off SPEF: as the flow, with sign-off's own parasitics read instead of
  the flow's extraction.

On the layout of commit ba349a3 (sign-off run of commit d3734cf), flow minus
sign-off in ps:

.. code-block:: text

   Constraints first        hold  FF: mean  +3.85, least  +1.54, most  +7.27 over 20 endpoints
   Constraints first        hold  SS: mean  -0.15, least  -0.78, most  +3.28 over 20 endpoints
   Constraints first        setup FF: mean -10.22, least -35.56, most  -1.96 over 20 endpoints
   Constraints first        setup SS: mean  -9.54, least -19.16, most  -0.70 over 20 endpoints
   Flow                     hold  FF: mean  +1.60, least  -0.97, most  +3.51 over 20 endpoints
   Flow                     hold  SS: mean  -0.35, least  -0.86, most  -0.06 over 20 endpoints
   Flow                     setup FF: mean  -9.49, least -39.32, most  +0.27 over 20 endpoints
   Flow                     setup SS: mean  -9.91, least -19.16, most  -1.46 over 20 endpoints
   Sign-off SPEF            hold  FF: mean  +0.26, least  -0.12, most  +0.56 over 20 endpoints
   Sign-off SPEF            hold  SS: mean  +0.07, least  -0.04, most  +0.08 over 20 endpoints
   Sign-off SPEF            setup FF: mean  -5.94, least -24.46, most  +0.67 over 20 endpoints
   Sign-off SPEF            setup SS: mean  -1.26, least -10.40, most  +0.05 over 20 endpoints

The worst hold path at FF shows the first cause. Its launch clock is the input
budget's reference pin, which the constraints choose as the register clock pin
nearest the mean clock arrival when they are read. Read before the parasitics,
they chose it from unextracted wires, and the flow's launch edge came 6.9 ps
later than sign-off's:

.. code-block:: text

   pass_in[147] to u_pass_through.west_stage[147], hold at FF
                                   launch clock   capture clock   slack
   sign-off                        198.4 ps       231.8 ps        +2.9 ps
   flow, constraints first         203.3 ps       229.9 ps        +10.3 ps
   flow, sign-off SPEF, first      205.3 ps       231.8 ps        +9.9 ps
   flow, sign-off SPEF, after      198.0 ps       231.8 ps        +2.6 ps

The second cause is the extraction. The router's extraction gives the same wire
more capacitance than sign-off's (0.233 fF against 0.206 fF on ``pass_in[147]``,
read from the same final DEF in both), so data paths look slower: hold reads
high and setup low. With sign-off's SPEF read into the flow, hold agrees within
0.6 ps. The remaining setup differences with sign-off's SPEF lie in single
stages (up to 4.7 ps on one OA331 gate with the same load and slew) and at the
output ports at FF. The flow reads them lower than sign-off, which errs on the
safe side, and their cause was not found.

Every stage that times extracted wires now reads the constraints after the
parasitics (``read_extracted_timing`` in ``flow/route_common.tcl``). On the
closed layout (sign-off run ``--only slack,electrical,clocks`` of commit
93377f8), flow minus sign-off in ps:

.. code-block:: text

   Constraints first        hold  FF: mean  +2.50, least  +0.97, most +10.43 over 20 endpoints
   Constraints first        hold  SS: mean +12.81, least  -2.16, most +20.36 over 20 endpoints
   Constraints first        setup FF: mean  -9.51, least -15.28, most  -6.96 over 20 endpoints
   Constraints first        setup SS: mean -15.21, least -23.83, most  -9.81 over 20 endpoints
   Flow                     hold  FF: mean  +1.66, least  +0.97, most  +3.56 over 20 endpoints
   Flow                     hold  SS: mean  +2.90, least  -2.16, most  +7.97 over 20 endpoints
   Flow                     setup FF: mean  -0.17, least  -5.94, most  +2.37 over 20 endpoints
   Flow                     setup SS: mean  -7.89, least -23.83, most  +2.71 over 20 endpoints
   Sign-off SPEF            hold  FF: mean  +0.00, least  -0.15, most  +0.15 over 20 endpoints
   Sign-off SPEF            hold  SS: mean  +1.49, least  -0.09, most  +2.22 over 20 endpoints
   Sign-off SPEF            setup FF: mean  -0.25, least  -4.35, most  +0.12 over 20 endpoints
   Sign-off SPEF            setup SS: mean  -1.08, least -12.04, most  +2.32 over 20 endpoints

The flow reads hold up to 3.6 ps above sign-off at FF and up to 8.0 ps above it
at SS, on pass-through inputs that sign-off reads at 14.7 ps and more there.
It reads setup up to 2.7 ps above sign-off. The specification's repair margins
derive the ECO stage's margins from these figures: hold 8 ps and setup 3 ps.
The full table of the closed layout follows at the end of this record.

ECO stage
---------

The last repairs on extracted wires moved from ``flow/route.tcl`` into
``flow/eco.tcl``, which reads ``5_routed.odb``, times it at both corners,
writes ``6_eco_input`` reports and the misses that call for repair, repairs only
those (each round routes and extracts again), and writes ``6_eco.odb`` with its
own reports. Fill moved to the final stage. On the closed layout:

.. code-block:: text

   ECO: repairing hold -13.74 ps at SS, hold -5.61 ps at FF (margins: setup 3 ps, hold 8 ps)
   ECO: 73 cells added
   ECO: detailed routing holds 0 violations
   ECO: left after the stage: none
   6_eco SS setup: worst slack 38.90 ps, TNS 0.0 ps, 0 failing ends
   6_eco SS hold: worst slack 13.10 ps, TNS 0.0 ps, 0 failing ends
   6_eco FF hold: worst slack 8.11 ps, TNS 0.0 ps, 0 failing ends

The setup margin went from 0 to 3 ps after the correlation on the closed
layout. The stage, run again with it from the same ``5_routed.odb``, wrote the
same final DEF, since no setup end was below 3 ps.

Whole sign-off
--------------

Every check of the sign-off command ran on the build of the working repository
at commit 35234ec, with the lock of the frozen outline, in 55 minutes
(``signoff run signoff/ilminster_rfe.toml --record``). It wrote the figures of
``runs/signoff.csv``.

.. code-block:: text

   PASS lock, rebuilt, size, design, structure, bench, coverage, equiv,
        crossings, gatesim, placement, rtl, drc, mutants, grid, lvs,
        parasitics, electrical, slack, corners, power, macros, exceptions,
        clocks, constrained, sdc, ir, routing, goals, faults
   N/A  frozen, antenna, levels, record (15 figures written)
   faults   30 of 30 items passed (4 faults are planted only at a release)
   SIGNOFF PASS ilminster_rfe: 30 passed; not applicable: frozen, antenna, levels, record

Lines from the checks' items:

.. code-block:: text

   setup/func/SS      0.042589 ns, remote0_desc_ready to u_egress_remote0.desc_count[2]
   hold/func/FF       0.006469 ns, u_egress_remote0.u_buffer2.rdata[84] to u_egress_remote0.hold_data[84]
   hold/func/SS       0.011482 ns, remote0_data_ready to u_egress_remote0.data_ready_sampled
   setup/shift/SS     7.6398 ns, scan_in[0] to u_egress_local.pack_low[468]
   port_skew/func/SS  0.017891 ns (at most 0.05333), 0 of 3947 port registers over
   slew/func/TT       38.351 ps (at most 60), 0 of 23581 pins over
   drop/VDD           1.5271 % (at most 2), 9.62 mV at clock_sram19770 (214.002, 187.11)
   drop/VSS           1.043 % (at most 2), 6.57 mV at u_volume_table.u_volume.u_macro
   power total        115.3 mW on the run test=workload, mode func, corner SS
   routing opens      0 of 89831 signal nets open
   mutants all        100 %, 30 of 30 caught (1 others proved equivalent)
   mutants control    90 %, 18 of 20 caught
   rebuilt            handoff/ilminster_rfe.lef: equals build/handoff/ilminster_rfe.lef
   rebuilt            handoff/ilminster_rfe_ss.lib: 0 entries differ from build/handoff/ilminster_rfe_ss.lib
   rebuilt            handoff/ir_report.txt: equals build/handoff/ir_report.txt

The project's own checks ran on the same build (``make own-checks``, 77
seconds) and all passed: the floorplan and scan target check, the SLVT share
(6.5% of 82,682 placed cells), the clock reports after the tree, routing and
the ECO stage (skew 33.0 ps at SS and 26.6 ps at FF after the ECO stage), the
pin order check of the final DEF and the LEF abstract, the scan chain and
memory test map checks of the hand-off views, the netlist simulations (shift,
four-state, memory test with 2,566 cycles) and the macro enable check, each
with its self-test. CI (``bash .ci/run`` with an empty ``HOME``) passed in a
fresh clone of commit 35234ec in 13 minutes 37 seconds.

Draws of the DRC windows
------------------------

Seeds 2 to 13 (``signoff run --only drc --seed N``) ran on the same GDS as the
whole run, and all passed. ``scripts/drc_windows.py`` places their window clips
on the die's 30 x 23 grid:

.. code-block:: text

   signoff/ilminster_rfe/drc: 138 windows, 138 new, 138 so far
   signoff-new-drc2/drc: 138 windows, 82 new, 220 so far
   signoff-new-drc3/drc: 138 windows, 56 new, 276 so far
   signoff-new-drc4/drc: 138 windows, 42 new, 318 so far
   signoff-new-drc5/drc: 138 windows, 28 new, 346 so far
   signoff-new-drc6/drc: 138 windows, 16 new, 362 so far
   signoff-new-drc7/drc: 138 windows, 22 new, 384 so far
   signoff-new-drc8/drc: 138 windows, 11 new, 395 so far
   signoff-new-drc9/drc: 138 windows, 19 new, 414 so far
   signoff-new-drc10/drc: 138 windows, 11 new, 425 so far
   signoff-new-drc11/drc: 138 windows, 7 new, 432 so far
   signoff-new-drc12/drc: 138 windows, 7 new, 439 so far
   signoff-new-drc13/drc: 138 windows, 5 new, 444 so far
   union: 444 of 690 windows (30 x 23)
   macros: 19 placed, 91 windows wholly on them, of which the union holds 13
   others: 431 of 599 windows that are not wholly on macros

The draws of the earlier layout do not count, since every wire near the pins
moved. 246 windows have not been through the deck on this layout, 168 of them
not wholly on macros, and each new seed adds fewer than the last.

Release run
-----------

``make signoff`` ran in a fresh clone of commit 7f1e5a7 with an empty build
folder, beside the locked limits. It rebuilt the netlist and the final DEF bit
for bit (``09460d72edd250f249ee0ac136b579d8`` and
``4b3693c52fe74937ad1200208d887f30``), built the hand-off views with the IR
report, passed every own check with its self-test, and ran the whole sign-off
with ``--release``. All checks passed except ``faults``, and the record
compared 17 of 17 figures. The faults check stopped with an error on 15 of its
34 faults, because the machine's disk filled while sign-off copied the project
for each fault:

.. code-block:: text

   way2_bist_enable_stuck error the project could not be copied: [Errno 28] No space left on device
   ERROR faults       19 of 34 items passed, 191 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL ilminster_rfe (not signed off): 30 passed; failed: faults

Scratch folders of earlier runs (46 GB) were removed, and the last step of
``make signoff``, ``signoff run signoff/ilminster_rfe.toml --release``, was
repeated in the same clone on the build that ``make signoff`` had made:

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, bench, placement, coverage,
         equiv, crossings, lvs, gatesim, rtl, power, grid, drc, mutants,
         parasitics, electrical, slack, corners, macros, exceptions, clocks,
         constrained, sdc, ir, routing, goals, faults, record
   N/A   frozen, antenna, levels
   PASS  faults       34 of 34 items passed, 176 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe: 31 passed; not applicable: frozen, antenna, levels

The repeated run took 54 minutes. Nothing was open, the four release-only
faults of the netlist simulations were planted and caught, and the figures
equal the record of the whole sign-off above.

Not checked
-----------

The correlation covers mode func only, since mbist times the same paths and
shift's setup is 7.5 ns clear. The cause of the flow's lower setup at the output
ports at FF was not found. DRC has been run on 444 of the 690 windows of this
layout.

Full correlation table of the closed layout
-------------------------------------------

Slack in ps at sign-off and in the three set-ups of the flow, and the
difference, flow minus sign-off (``timing_correlation.py table``):

.. list-table::
   :header-rows: 1
   :widths: 6 5 33 8 8 8 8 8 8 8

   * - Check
     - Corner
     - Endpoint
     - Sign-off (ps)
     - Constraints first (ps)
     - Constraints first - sign-off
     - Flow (ps)
     - Flow - sign-off
     - Sign-off SPEF (ps)
     - Sign-off SPEF - sign-off
   * - setup
     - SS
     - u_egress_remote0.desc_count[2]\$_DFF_P_/D
     - 42.6
     - 25.6
     - -17.0
     - 38.9
     - -3.7
     - 44.8
     - +2.3
   * - setup
     - SS
     - u_completion.queue_count[2]\$_DFF_P_/D
     - 81.0
     - 64.9
     - -16.1
     - 78.2
     - -2.8
     - 83.2
     - +2.2
   * - setup
     - SS
     - u_egress_remote0.desc_read_pointer[1]\$_DFFE_PP_/D
     - 84.4
     - 71.5
     - -12.9
     - 84.8
     - +0.5
     - 86.6
     - +2.2
   * - setup
     - SS
     - u_egress_remote1.desc_count[2]\$_DFF_P_/D
     - 86.2
     - 74.1
     - -12.1
     - 87.4
     - +1.2
     - 88.5
     - +2.3
   * - setup
     - SS
     - u_egress_remote0.desc_count[1]\$_DFF_P_/D
     - 88.0
     - 71.8
     - -16.2
     - 85.1
     - -2.9
     - 90.3
     - +2.3
   * - setup
     - SS
     - u_egress_remote0.u_desc_out_gate.u_icg/ENA
     - 90.4
     - 74.8
     - -15.6
     - 88.1
     - -2.3
     - 92.7
     - +2.3
   * - setup
     - SS
     - u_egress_remote1.buffer_space\$_DFF_P_/D
     - 90.7
     - 79.2
     - -11.5
     - 79.2
     - -11.5
     - 90.6
     - -0.1
   * - setup
     - SS
     - u_pipeline.pick_context[0]\$_DFF_P_/D
     - 97.4
     - 73.5
     - -23.8
     - 73.5
     - -23.8
     - 85.3
     - -12.0
   * - setup
     - SS
     - u_ingress.u_pay_skid.pin_ready\$_DFF_P_/D
     - 97.8
     - 85.8
     - -12.0
     - 85.8
     - -12.0
     - 97.3
     - -0.4
   * - setup
     - SS
     - u_egress_remote1.u_hold_gate.u_icg/ENA
     - 97.9
     - 84.1
     - -13.8
     - 84.1
     - -13.8
     - 96.3
     - -1.6
   * - setup
     - SS
     - u_ack_collector.free_generation[2]\$_DFF_P_/D
     - 100.0
     - 83.6
     - -16.4
     - 83.6
     - -16.4
     - 98.9
     - -1.2
   * - setup
     - SS
     - u_egress_remote1.blocked_ticks[0]\$_DFFE_PP_/D
     - 100.1
     - 88.9
     - -11.1
     - 102.2
     - +2.2
     - 101.9
     - +1.8
   * - setup
     - SS
     - u_ack_collector.write_cpl_status[7]\$_DFFE_PP_/D
     - 100.5
     - 78.1
     - -22.4
     - 78.1
     - -22.4
     - 90.5
     - -10.0
   * - setup
     - SS
     - u_ack_collector.write_cpl_status[9]\$_DFFE_PP_/D
     - 100.6
     - 78.3
     - -22.3
     - 78.3
     - -22.3
     - 90.6
     - -10.0
   * - setup
     - SS
     - u_ack_collector.free_generation[3]\$_DFF_P_/D
     - 100.9
     - 84.5
     - -16.4
     - 84.5
     - -16.4
     - 99.8
     - -1.2
   * - setup
     - SS
     - u_egress_remote1.blocked_ticks[3]\$_DFFE_PP_/D
     - 101.5
     - 90.8
     - -10.8
     - 104.0
     - +2.5
     - 103.3
     - +1.8
   * - setup
     - SS
     - u_egress_remote1.blocked_ticks[2]\$_DFFE_PP_/D
     - 102.5
     - 91.9
     - -10.6
     - 105.2
     - +2.7
     - 104.3
     - +1.8
   * - setup
     - SS
     - u_egress_remote1.blocked_ticks[1]\$_DFFE_PP_/D
     - 102.7
     - 92.0
     - -10.7
     - 105.4
     - +2.7
     - 104.5
     - +1.8
   * - setup
     - SS
     - u_ack_collector.retire_context[0]\$_DFF_P_/D
     - 104.2
     - 94.3
     - -9.8
     - 94.3
     - -9.8
     - 104.0
     - -0.1
   * - setup
     - SS
     - u_egress_remote1.issue_pointer[3]\$_DFFE_PP_/D
     - 107.1
     - 84.5
     - -22.7
     - 97.8
     - -9.4
     - 101.4
     - -5.7
   * - hold
     - SS
     - u_egress_remote0.data_ready_sampled\$_DFF_P_/D
     - 11.5
     - 25.5
     - +14.0
     - 13.1
     - +1.6
     - 13.5
     - +2.0
   * - hold
     - SS
     - u_pass_through.west_stage[309]\$_DFF_P_/D
     - 14.7
     - 32.9
     - +18.2
     - 20.5
     - +5.8
     - 16.7
     - +2.0
   * - hold
     - SS
     - u_pass_through.west_stage[428]\$_DFF_P_/D
     - 17.6
     - 38.0
     - +20.4
     - 25.6
     - +8.0
     - 19.7
     - +2.1
   * - hold
     - SS
     - u_pass_through.west_stage[513]\$_DFF_P_/D
     - 18.0
     - 37.8
     - +19.7
     - 25.4
     - +7.3
     - 20.1
     - +2.0
   * - hold
     - SS
     - u_pass_through.west_stage[509]\$_DFF_P_/D
     - 19.3
     - 36.2
     - +16.9
     - 23.8
     - +4.5
     - 21.4
     - +2.1
   * - hold
     - SS
     - u_completion.host_cpl_data[122]\$_DFFE_PP_/D
     - 20.6
     - 36.7
     - +16.0
     - 24.3
     - +3.7
     - 22.3
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[107]\$_DFFE_PP_/D
     - 20.7
     - 36.8
     - +16.1
     - 24.4
     - +3.7
     - 22.4
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[103]\$_DFFE_PP_/D
     - 20.7
     - 36.8
     - +16.1
     - 24.4
     - +3.7
     - 22.4
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[99]\$_DFFE_PP_/D
     - 20.8
     - 36.9
     - +16.1
     - 24.5
     - +3.7
     - 22.5
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[108]\$_DFFE_PP_/D
     - 20.9
     - 36.9
     - +16.1
     - 24.6
     - +3.7
     - 22.6
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[120]\$_DFFE_PP_/D
     - 21.0
     - 37.1
     - +16.1
     - 24.7
     - +3.7
     - 22.7
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[100]\$_DFFE_PP_/D
     - 21.2
     - 37.2
     - +16.1
     - 24.9
     - +3.7
     - 22.9
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[106]\$_DFFE_PP_/D
     - 21.7
     - 37.8
     - +16.1
     - 25.4
     - +3.7
     - 23.4
     - +1.7
   * - hold
     - SS
     - u_completion.host_cpl_data[97]\$_DFFE_PP_/D
     - 21.7
     - 37.8
     - +16.0
     - 25.4
     - +3.7
     - 23.4
     - +1.7
   * - hold
     - SS
     - u_fanout.g_port[1].port_beat[374]\$_DFF_P_/SI
     - 22.7
     - 21.2
     - -1.5
     - 21.2
     - -1.5
     - 22.9
     - +0.2
   * - hold
     - SS
     - u_pass_through.west_stage[426]\$_DFF_P_/D
     - 22.8
     - 38.9
     - +16.1
     - 26.5
     - +3.7
     - 24.9
     - +2.1
   * - hold
     - SS
     - u_egress_local.port_data_data[42]\$_DFF_P_/SI
     - 24.1
     - 38.3
     - +14.2
     - 25.9
     - +1.8
     - 26.3
     - +2.2
   * - hold
     - SS
     - u_order_table.u_way0.rdata[1]\$_DFF_P_/D
     - 24.3
     - 22.2
     - -2.1
     - 22.2
     - -2.1
     - 24.2
     - -0.1
   * - hold
     - SS
     - u_order_table.u_way0.rdata[3]\$_DFF_P_/D
     - 24.3
     - 22.1
     - -2.2
     - 22.1
     - -2.2
     - 24.2
     - -0.1
   * - hold
     - SS
     - u_order_table.u_way0.rdata[2]\$_DFF_P_/D
     - 24.4
     - 22.2
     - -2.2
     - 22.2
     - -2.2
     - 24.3
     - -0.1
   * - setup
     - FF
     - u_egress_remote0.desc_count[2]\$_DFF_P_/D
     - 265.6
     - 254.7
     - -10.9
     - 264.1
     - -1.6
     - 265.7
     - +0.0
   * - setup
     - FF
     - u_egress_remote1.desc_count[2]\$_DFF_P_/D
     - 268.5
     - 259.7
     - -8.7
     - 269.1
     - +0.6
     - 268.5
     - +0.0
   * - setup
     - FF
     - u_egress_remote1.blocked_ticks[0]\$_DFFE_PP_/D
     - 275.9
     - 267.9
     - -8.0
     - 277.2
     - +1.3
     - 275.7
     - -0.2
   * - setup
     - FF
     - u_egress_remote1.blocked_ticks[3]\$_DFFE_PP_/D
     - 276.5
     - 268.6
     - -7.9
     - 277.9
     - +1.4
     - 276.3
     - -0.2
   * - setup
     - FF
     - u_egress_remote1.blocked_ticks[2]\$_DFFE_PP_/D
     - 277.0
     - 269.2
     - -7.8
     - 278.5
     - +1.5
     - 276.8
     - -0.2
   * - setup
     - FF
     - u_egress_remote1.blocked_ticks[1]\$_DFFE_PP_/D
     - 277.1
     - 269.2
     - -7.9
     - 278.5
     - +1.5
     - 276.9
     - -0.2
   * - setup
     - FF
     - u_egress_remote1.u_hold_gate.u_icg/ENA
     - 283.3
     - 275.4
     - -7.9
     - 284.8
     - +1.5
     - 283.3
     - +0.0
   * - setup
     - FF
     - u_egress_remote1.desc_count[1]\$_DFF_P_/D
     - 283.6
     - 275.1
     - -8.5
     - 284.4
     - +0.8
     - 283.6
     - +0.0
   * - setup
     - FF
     - u_egress_remote0.u_hold_gate.u_icg/ENA
     - 284.8
     - 275.5
     - -9.3
     - 284.8
     - +0.0
     - 284.8
     - -0.0
   * - setup
     - FF
     - u_egress_remote0.u_desc_out_gate.u_icg/ENA
     - 285.7
     - 275.5
     - -10.1
     - 284.9
     - -0.8
     - 285.7
     - +0.0
   * - setup
     - FF
     - u_egress_remote0.desc_count[1]\$_DFF_P_/D
     - 286.4
     - 275.6
     - -10.8
     - 284.9
     - -1.5
     - 286.4
     - +0.0
   * - setup
     - FF
     - u_pass_through.west_stage[377]\$_DFF_P_/D
     - 286.5
     - 278.5
     - -8.1
     - 287.8
     - +1.3
     - 286.6
     - +0.0
   * - setup
     - FF
     - u_pass_through.west_stage[234]\$_DFF_P_/D
     - 287.2
     - 280.3
     - -7.0
     - 289.6
     - +2.4
     - 287.3
     - +0.1
   * - setup
     - FF
     - u_pass_through.west_stage[164]\$_DFF_P_/D
     - 287.5
     - 279.4
     - -8.1
     - 288.8
     - +1.3
     - 287.5
     - +0.0
   * - setup
     - FF
     - u_egress_remote0.issue_pointer[1]\$_DFFE_PP_/D
     - 289.0
     - 278.6
     - -10.4
     - 287.9
     - -1.1
     - 288.7
     - -0.3
   * - setup
     - FF
     - u_egress_remote0.desc_read_pointer[1]\$_DFFE_PP_/D
     - 290.5
     - 281.4
     - -9.1
     - 290.7
     - +0.2
     - 290.5
     - +0.1
   * - setup
     - FF
     - u_pass_through.west_stage[151]\$_DFF_P_/D
     - 290.6
     - 275.3
     - -15.3
     - 284.6
     - -5.9
     - 290.6
     - +0.0
   * - setup
     - FF
     - u_pass_through.west_stage[175]\$_DFF_P_/D
     - 290.7
     - 278.3
     - -12.4
     - 287.7
     - -3.0
     - 290.8
     - +0.1
   * - setup
     - FF
     - u_egress_remote1.issue_pointer[3]\$_DFFE_PP_/D
     - 290.8
     - 276.6
     - -14.2
     - 286.0
     - -4.9
     - 286.5
     - -4.4
   * - setup
     - FF
     - u_pass_through.west_stage[116]\$_DFF_P_/D
     - 290.9
     - 283.1
     - -7.9
     - 292.4
     - +1.5
     - 290.9
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[84]\$_DFF_P_/D
     - 6.5
     - 8.2
     - +1.7
     - 8.2
     - +1.7
     - 6.5
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[115]\$_DFF_P_/D
     - 6.5
     - 8.1
     - +1.6
     - 8.1
     - +1.6
     - 6.5
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.g_desc[3].entry_data[36]\$_DFF_P_/SI
     - 6.7
     - 10.3
     - +3.6
     - 10.3
     - +3.6
     - 6.8
     - +0.1
   * - hold
     - FF
     - u_egress_remote0.hold_data[99]\$_DFF_P_/D
     - 6.8
     - 8.2
     - +1.4
     - 8.2
     - +1.4
     - 6.8
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[353]\$_DFF_P_/D
     - 6.8
     - 8.1
     - +1.3
     - 8.1
     - +1.3
     - 6.8
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[173]\$_DFF_P_/D
     - 6.8
     - 8.1
     - +1.3
     - 8.1
     - +1.3
     - 6.8
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[352]\$_DFF_P_/D
     - 6.9
     - 8.1
     - +1.3
     - 8.1
     - +1.3
     - 6.8
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.port_desc_data[69]\$_DFF_P_/SI
     - 6.9
     - 9.6
     - +2.7
     - 9.6
     - +2.7
     - 6.9
     - +0.0
   * - hold
     - FF
     - u_pass_through.west_stage[462]\$_DFF_P_/D
     - 6.9
     - 17.2
     - +10.3
     - 8.8
     - +2.0
     - 7.0
     - +0.1
   * - hold
     - FF
     - u_egress_remote0.hold_data[158]\$_DFF_P_/D
     - 6.9
     - 8.8
     - +1.9
     - 8.8
     - +1.9
     - 6.9
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[89]\$_DFF_P_/D
     - 7.0
     - 8.3
     - +1.3
     - 8.3
     - +1.3
     - 6.9
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[232]\$_DFF_P_/D
     - 7.0
     - 8.5
     - +1.5
     - 8.5
     - +1.5
     - 7.0
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[183]\$_DFF_P_/D
     - 7.0
     - 8.2
     - +1.1
     - 8.2
     - +1.1
     - 7.0
     - -0.0
   * - hold
     - FF
     - u_egress_remote0.hold_data[163]\$_DFF_P_/D
     - 7.1
     - 8.6
     - +1.5
     - 8.6
     - +1.5
     - 7.1
     - -0.0
   * - hold
     - FF
     - u_egress_remote1.pack_high[430]\$_DFF_P_/SI
     - 7.1
     - 8.5
     - +1.4
     - 8.5
     - +1.4
     - 7.1
     - +0.0
   * - hold
     - FF
     - u_ingress.u_pay_skid.sampled_valid\$_DFF_P_/D
     - 7.1
     - 17.5
     - +10.4
     - 9.2
     - +2.1
     - 7.1
     - -0.0
   * - hold
     - FF
     - u_egress_remote1.u_buffer2.rdata[198]\$_DFF_P_/SI
     - 7.1
     - 9.2
     - +2.2
     - 9.2
     - +2.2
     - 7.2
     - +0.2
   * - hold
     - FF
     - u_egress_remote1.pack_low[506]\$_DFF_P_/SI
     - 7.1
     - 8.1
     - +1.0
     - 8.1
     - +1.0
     - 7.2
     - +0.0
   * - hold
     - FF
     - u_egress_remote0.u_buffer3.rdata[136]\$_DFF_P_/SI
     - 7.1
     - 8.6
     - +1.4
     - 8.6
     - +1.4
     - 7.0
     - -0.2
   * - hold
     - FF
     - u_egress_remote0.hold_data[266]\$_DFF_P_/D
     - 7.2
     - 8.1
     - +1.0
     - 8.1
     - +1.0
     - 7.1
     - -0.0
