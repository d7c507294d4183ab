Compact closure
===============

The compact derivative (release 2.0) in its chosen stacked arrangement, from
``make compact-final`` to the whole sign-off of
``signoff/ilminster_rfe_compact.toml``. Release 1.1's netlist (70,865 cells,
synthesized from the 1.1 sources with release 1.0's settings) is placed,
scanned, clocked and routed again on the compact outline by the flow scripts
of release 1.0 with ``flow/settings_compact.tcl``. Timing is at SS in func
unless a column says otherwise; the flow's figures are from its own
extraction, with both corners loaded.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage (flow)
     - Setup SS
     - Hold SS
     - Hold FF
     - Failing ends
   * - Clock tree, after repair
     - +47.4 ps
     - +6.5 ps
     - +5.3 ps
     - none
   * - Global routes, before repair
     - -185.6 ps
     - -26.5 ps
     - -21.0 ps
     - 41 setup, 320 hold SS, 105 hold FF
   * - Global routes, after repair
     - -27.5 ps
     - +6.2 ps
     - +3.4 ps
     - 3 setup
   * - Routed and extracted
     - +34.5 ps
     - +9.3 ps
     - -2.2 ps
     - 1 hold FF
   * - ECO stage (setup margin 7 ps, hold margin 9 ps)
     - +34.5 ps
     - +9.3 ps
     - +9.2 ps
     - none

The clock tree stage added 3,087 cells in its repairs, 10 of them hold
buffers in front of SRAM inputs alone (one at each of ten buffer macros), and
the final layout has 2,434 hold buffers.

Violations by class
-------------------

Setup on the global routes (41 ends at -185.6 ps at most, before repair).
The global routes' estimate is pessimistic here as in release 1.0, whose
global routes read -51.9 ps and whose final layout +42.6 ps. The routing
stage's repair on the global routes took the miss to 3 ends at -27.5 ps, and
the extracted wires of the detailed routes read +34.5 ps. The global-route
database keeps no routes, so the paths behind the 41 ends were not read one
by one. After routing the worst setup path is an input to a counter, as in
release 1.0: ``remote0_desc_ready`` to ``u_egress_remote0.desc_count[2]``,
whose input budget of 535 ps leaves the ready's fan-out and the counter's
increment about 500 ps (+34.5 ps in the flow, +37.1 ps at sign-off).

Hold on the global routes (320 ends at SS, 105 at FF). Repaired there with
the routing stage's margin of 3 ps, to +6.2 ps at SS and +3.4 ps at FF.

Hold at FF after routing (one end, -2.16 ps). The scan link from
``u_egress_remote1.u_buffer1.rdata[93]`` to ``rdata[105]``, two capture
registers of one buffer that the chain joins across a short wire. The ECO
stage repaired it. With release 1.0's margins (setup 3 ps, hold 8 ps) it added
136 cells and the flow read +8.1 ps at FF, which sign-off's timing of that
layout read as +5.1 ps. The correlation of that layout with sign-off then gave
the compact margins:

.. code-block:: text

   Flow                     hold  FF: mean  +2.99, least  +2.19, most  +4.44 over 20 endpoints
   Flow                     hold  SS: mean  -1.19, least  -3.28, most  +8.17 over 20 endpoints
   Flow                     setup FF: mean  -0.28, least  -5.15, most  +3.87 over 20 endpoints
   Flow                     setup SS: mean  -2.10, least  -9.41, most  +6.44 over 20 endpoints

So the compact ECO stage repairs hold to 9 ps and setup to 7 ps
(``flow/settings_compact.tcl``; the specification's compact section). With
them it added 204 cells, the flow reads +9.2 ps at FF, and the whole sign-off
reads +5.6 ps at FF (``u_egress_local.hold_data[280]``) and +11.8 ps at SS
(``u_egress_remote1.u_buffer1.rdata[127]``, the macro's read data into its
capture register). On the final layout, ``make compact-correlation`` against
that sign-off run gives:

.. code-block:: text

   Flow                     hold  FF: mean  +3.08, least  +2.06, most  +4.09 over 20 endpoints
   Flow                     hold  SS: mean  -1.23, least  -3.28, most  +7.39 over 20 endpoints
   Flow                     setup FF: mean  -1.02, least  -5.89, most  +3.13 over 20 endpoints
   Flow                     setup SS: mean  -2.88, least -10.18, most  +5.67 over 20 endpoints

Electrical, clock and routing: none at any stage. The port registers arrive
within 27.9 ps of the mean at SS (limit 30 ps in the specification, 53 ps in
sign-off's clocks check), with the latest at ``u_pass_through.pass_out[403]``
in the east band. Detailed routing and the ECO stage's routing left no
violation.

Pass-through. The middle hop, from the first stage in the west strip to the
second in the east band, has +258 ps of setup slack at SS in sign-off's
timing (``u_pass_through.pass_out[452]``), so it meets a whole cycle across
the gap between the stacked groups and the M6 tracks over them.

Sign-off
--------

The whole sign-off of ``signoff/ilminster_rfe_compact.toml`` with
``--record`` at commit 3fbb5d6 ended in SIGNOFF PASS: 30 checks passed, and
frozen, antenna (no antenna rules in the kit), levels and record (written,
not compared) not applicable. Its figures:

.. code-block:: text

   bench_payload_beats_per_kcycle=1000 bench_descriptors_per_kcycle=250 bench_mbist_cycles=2566
   synth_cells=70865 die_area_um2=52345 core_area_um2=50370 cell_area_um2=14150 wire_length_um=1.3036e+06
   power_mw=116.76 period_ns=1.0666 setup_slack_ns=0.037062 hold_slack_ns=0.005611
   timed_endpoints=1.5978e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ilminster_rfe_compact: 30 passed; not applicable: frozen, antenna, levels, record

It also read: hold +11.8 ps at SS, port register spread 27.9 ps, clock skew
48.9 ps, clock slew 31.8 ps, static drop 1.39% on VDD and 1.21% on VSS,
utilization of the final layout 71.9%, coverage 99.8% of lines and 99.3% of
branches, mutants 100% and 90% in control (the two control survivors of
release 1.1, which the macro enable check catches), 8 of 8 faults of the
compact configuration caught, and the hand-off views equal to their rebuild.

The project's own checks (``make compact-own-checks``) passed on the same
layout: outline and die area, utilization at the floorplan, macro
orientation and halos, scan chains (16 of 1,474), SLVT share (6.8%), port
register spread after the tree, after routing and after the ECO stage, the
pin order of the placed and final DEF and of the LEF with its self-test, the
hand-off scan chain list and memory test map with their self-tests, the
netlist simulations (shift through every chain, four states after reset,
memory test with and without a planted fault) and the macro enable check
(12 of 12 runs).

Release run
-----------

``make signoff-compact`` in a fresh clone of commit 96b6388, with an empty
build folder beside the locked limits, ran from 21:34 to 22:53 UTC. It
synthesized the 1.1 sources (netlist ``e6caa6bc704642c846b78918ad0a10c5``,
the same as this checkout's), rebuilt the compact layout bit for bit (final
DEF ``993ad2e3c7e299410053a8ed321cb74f``), built the hand-off views with the
IR report, passed ``make compact-own-checks`` with its self-tests, and ran
the whole sign-off with ``--release``. Its last lines:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  slack        54 of 54 items passed, 979 s
   PASS  gatesim      24 of 24 items passed, 1097 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  clocks       15 of 15 items passed, 2938 s
   PASS  routing      6 of 6 items passed, 3087 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 46 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe_compact: 31 passed; not applicable: frozen, antenna, levels
   make exit 0

Its figures equal those of the recorded run above. Releases 1.0 and 1.1 were
not part of this run; in this checkout, at the 2.0 flow scripts, ``make
final`` rebuilt release 1.0's final DEF bit for bit
(``4b3693c52fe74937ad1200208d887f30``) and ``make eco-final`` release 1.1's
(``31a8ac9e5eca909fca8de2870ac38e51``).

DRC draws
---------

Thirteen draws of the drc check on the compact layout (final DEF
``993ad2e3c7e299410053a8ed321cb74f``), ``signoff run
signoff/ilminster_rfe_compact.toml --only drc --seed N`` for N = 2 to 14,
each with its own ``--out`` and none beside a whole sign-off, all passed
(3 of 3 items each). A draw for seed 4 that was started beside the release
run's sign-off was stopped and run again alone. ``scripts/drc_windows.py
--windows 567`` on the recorded run's own draw and the thirteen:

.. code-block:: text

   union: 425 of 567 windows (27 x 21)
   macros: 19 placed, 104 windows wholly on them, of which the union holds 39
   others: 386 of 463 windows that are not wholly on macros

The release run's own draw took the same windows as the recorded run's.
