Whole sign-off of commit ba349a3
================================

Every check of the sign-off command, three modes, SS, TT and FF, on the layout
that ``make final`` built from a clean build folder at commit ba349a3, run
with ``--record``. The run took 57 minutes beside a CI run of a fresh clone.
It wrote the figures below to ``runs/signoff.csv``, which is the command's own
output and is committed as written.

.. code-block:: text

   PASS lock, size, design, structure, bench, coverage, equiv, crossings,
        gatesim, rtl, placement, drc, lvs, mutants, power, grid, macros,
        parasitics, electrical, slack, corners, exceptions, clocks,
        constrained, sdc, ir, routing, goals
   N/A  frozen, rebuilt, antenna, levels, faults, record
        (record: 15 figures were written to runs/signoff.csv, not compared)
   figures: bench_payload_beats_per_kcycle=1000 bench_descriptors_per_kcycle=250
            bench_mbist_cycles=2566 synth_cells=70935 die_area_um2=65474
            core_area_um2=63264 cell_area_um2=14146 wire_length_um=1.1983e+06
            power_mw=115.8 period_ns=1.0666 setup_slack_ns=0.068695
            hold_slack_ns=0.002922 timed_endpoints=1.5976e+05 exceptions=2
            excepted_endpoints=0
   SIGNOFF PASS ilminster_rfe: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Lines from the checks' items:

.. code-block:: text

   setup/func/SS     0.068695 ns, u_pipeline.group_upper[4] to u_pipeline.pick_context[0]
   hold/func/SS      0.012815 ns, u_egress_local.u_buffer2.u_macro/rd_out[229] to rdata[229]
   port_skew/func/SS 0.014039 ns (at most 0.05333), 0 of 3943 port registers over
   slew/func/TT      32.939 ps (at most 60)
   ir drop/VDD       1.4954 % (at most 2), 9.42 mV at (131.085, 220.59)
   ir drop/VSS       1.0452 % (at most 2), 6.58 mV at u_volume_table.u_volume.u_macro
   coverage lines    99.813 %, 1069 of 1071
   coverage branches 99.32 %, 438 of 441
   mutants all       96.667 %, 29 of 30 caught
   mutants control   90 %, 18 of 20 caught
   power total       115.8 mW on the run test=workload, mode func, corner SS
   routing           0 opens, 0 shorts, 0 violations, 0 nets above M7

The worst hold at FF is +2.9 ps. The flow repairs hold to a 5 ps margin on
its own extraction, and sign-off reads about 4 ps less, so this margin is
thin and a later change to the layout must be judged on sign-off's figure.

The project's own checks ran on the same build (``make handoff own-checks``):
the floorplan and scan target check (45 items), the SLVT share (5.6% of
82,506 placed cells), the clock report of the routed tree (skew 29.7 ps at SS
and 20.9 ps at FF, every port register within 30 ps of the mean), the scan
shift simulation through all 16 chains of the routed netlist, the four-state
reset check on the synthesized and routed netlists, the netlist memory test
(2,566 cycles, and the planted fault sets exactly its macro's fail bit), and
the self-test in which each of these checks fails on its broken netlist. All
passed.

Three mutants survive in the memory test path (see the testbench guide). The
drc check samples 138 of the die's 690 windows.

After the run
-------------

Of the three surviving mutants, the ordering group's data generator stuck at
1 could be shown at the ports. The fault run now plants a stuck-at-1 bit in
``u_order_table.u_way1`` as well as in ``u_egress_remote1.u_buffer2``
(commit 88f2d0c), and ``signoff run --only lock,design,bench,mutants,coverage``
on that commit gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 338 s
         100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
         90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The netlist memory test, which plants a single fault, passes with the new
models, and its self-test still fails on a missing fault.
