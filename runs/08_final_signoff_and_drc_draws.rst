Whole sign-off of commit d3734cf and seven draws of the DRC windows
==================================================================

Whole sign-off
--------------

Every check of the sign-off command, three modes, SS, TT and FF, ran on the
build of the working repository at commit d3734cf (``signoff run
signoff/ilminster_rfe.toml``, without ``--record``). The layout is the one
that the sign-off of commit ba349a3 judged; the commits since then changed
documents, the macro models of the testbench (a list of faults in
``+mbist_fault``), the fault run of the design description and the project's
own checks, not the RTL, the constraints or the flow. The run took 50
minutes, beside the runs of the project's own checks.

.. code-block:: text

   PASS lock, size, design, structure, bench, placement, coverage, equiv,
        crossings, lvs, gatesim, rtl, drc, mutants, grid, macros, power,
        parasitics, electrical, slack, corners, exceptions, constrained,
        clocks, sdc, ir, routing, goals, record
   N/A  frozen, antenna, rebuilt, levels, faults
   record   17 of 17 items passed
   figures: bench_payload_beats_per_kcycle=1000 bench_descriptors_per_kcycle=250
            bench_mbist_cycles=2566 synth_cells=70935 die_area_um2=65474
            core_area_um2=63264 cell_area_um2=14146 wire_length_um=1.1983e+06
            power_mw=115.8 period_ns=1.0666 setup_slack_ns=0.068695
            hold_slack_ns=0.002922 timed_endpoints=1.5976e+05 exceptions=2
            excepted_endpoints=0
   SIGNOFF PASS ilminster_rfe: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Lines from the checks' items:

.. code-block:: text

   setup/func/SS     0.068695 ns, u_pipeline.group_upper[4] to u_pipeline.pick_context[0]
   hold/func/FF      0.002922 ns, pass_in[147] to u_pass_through.west_stage[147]
   hold/func/SS      0.012815 ns, u_egress_local.u_buffer2.u_macro/rd_out[229] to rdata[229]
   port_skew/func/SS 0.014039 ns (at most 0.05333), 0 of 3943 port registers over
   slew/func/TT      32.939 ps (at most 60), 0 of 23581 pins over
   ir drop/VDD       1.4954 % (at most 2), 9.42 mV at (131.085, 220.59)
   ir drop/VSS       1.0452 % (at most 2), 6.58 mV at u_volume_table.u_volume.u_macro
   coverage lines    99.813 %, 1069 of 1071
   coverage branches 99.32 %, 438 of 441
   mutants all       100 %, 30 of 30 caught (1 other proved equivalent)
   mutants control   90 %, 18 of 20 caught
   power total       115.8 mW on the run test=workload, mode func, corner SS
   routing opens     0 of 91494 signal nets open

The two control survivors are those of the testbench guide; the project's
macro enable check catches both (see the macro enable record). The project's
own checks ran on the same build (``make own-checks``, 46 seconds): the
floorplan and scan target check, the SLVT share (5.6% of 82,506 placed cells),
the clock report (skew 29.7 ps at SS and 20.9 ps at FF after routing, every
port register within 30 ps of the mean), the scan shift, four-state and memory
test simulations of the routed netlist, the macro enable check, and the
self-tests of both. All passed.

Draws of the DRC windows
------------------------

The drc check runs the kit's deck on 138 of the die's 690 windows, drawn by
``--seed``. Seeds 1 (the whole run above) and 2 to 7 (``signoff run --only drc
--seed N``, on the same GDS) all passed, with 140,577 to 147,630 markers in
the 13 rules that stock blocks break too. ``scripts/drc_windows.py`` places
each window clip of the seven runs on the die's 30 x 23 grid:

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py --windows 690 --def build/flow/final.def \
       --lef-dir $FLOW_HOME/platforms/asap7/lef <the seven drc folders>
   signoff/ilminster_rfe/drc: 138 windows, 138 new, 138 so far
   signoff-drc2/drc: 138 windows, 77 new, 215 so far
   signoff-drc3/drc: 138 windows, 52 new, 267 so far
   signoff-drc4/drc: 138 windows, 42 new, 309 so far
   signoff-drc5/drc: 138 windows, 31 new, 340 so far
   signoff-drc6/drc: 138 windows, 18 new, 358 so far
   signoff-drc7/drc: 138 windows, 21 new, 379 so far
   union: 379 of 690 windows (30 x 23)
   macros: 19 placed, 91 windows wholly on them, of which the union holds 8
   others: 371 of 599 windows that are not wholly on macros

The draws overlap far more than uniform draws would, so each new seed adds
fewer windows: 311 windows, 228 of them beside or between the macros' black
boxes, have not been through the deck. The script fails when a clip does not
sit on the grid: given the whole GDS as its only clip, it stopped with
``vias in (0.036,0.036;291.078,224.864) lie in no window of the grid``.

Clean rebuild of commit e0e86d9
-------------------------------

``make signoff`` then ran in a fresh clone of commit e0e86d9 with an empty
build folder, in 52 minutes: synthesis, the whole flow to GDS, the hand-off
views, the project's own checks (the macro enable check and its self-test
among them) and the whole sign-off. The synthesized netlist and the final DEF
have the same MD5 sums as the build judged above (``final.def``
``d3c915a05f78e61942e3ca97aed3b1af``). The clone has no copy of the locked
limits beside it, so its lock check had nothing to compare.

.. code-block:: text

   enable: enable-check PASS
   enable: enable-selftest PASS, every broken copy failed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
