First sign-off of the routed design, and the power grid rebuilt
===============================================================

Two runs of the sign-off command on routed layouts, both built by ``make
final`` from a clean build folder.

Run A: the whole sign-off, commit f194d3b
-----------------------------------------

Every check, three modes, SS, TT and FF. The run took 47 minutes.
Excerpt of its report:

.. code-block:: text

   PASS  lock, size, design, bench, coverage, equiv, crossings, placement,
         gatesim, rtl, lvs, mutants, grid, parasitics, electrical, slack,
         corners, power, macros, exceptions, clocks, constrained, sdc,
         routing, goals
   FAIL  structure    fail unread_input: 156 unread inputs not listed under [[allow]]
   FAIL  drc          fail rule/M4.W.2: 398 ... fail rule/M6.W.2: 398 ...
                      fail rule/V6.S.1-2-3: 9189 ... fail rule/V7.M7.EN.1: 71
   FAIL  ir           fail drop/VDD: 46.39 % (at most 2), 292 mV at u_order_table.u_way0.u_macro
                      fail drop/VSS: 82.841 % (at most 2), 522 mV at u_order_table.u_way0.u_macro
   ERROR record       runs/signoff.csv has no row for ilminster_rfe
   figures: synth_cells=70935 die_area_um2=65474 power_mw=115.89 period_ns=1.0666
            setup_slack_ns=0.033542 hold_slack_ns=0.003624 wire_length_um=1.2211e+06

Other figures of run A: coverage 99.8% of lines and 99.3% of branches;
mutants 28 of 30 caught (93.3%), control mutants 18 of 20 (90%); clock
skew 34 ps, port registers within 16 ps of the mean at SS (limit 53 ps);
clock slew at most 31 ps; 115.9 mW on the workload run at SS, 82.0 mW of it
in the macros.

Causes read from the markers and the grid:

- The DRC markers all lay in the grid's via stacks, from the M3 tie straps
  up to M8 and from the SRAMs' M4 pins straight up to M9. A stack under a
  1.6 um M8 strap grows pads on M4 and M6 taller than the deck's 0.48 and
  0.64 um maximum widths, and the default V6 arrays stand closer than 45 nm.
- The SRAMs were joined to the mesh only through those stacks, with few
  cuts, so the drop at each macro was most of the supply.
- The unread inputs are the descriptor's reserved bits and the ignored ack
  bits of the interface description. They are now listed under [[allow]]
  with that reason (commit 965399b), and the structure check passes on run
  A's netlist.

Run B: the rebuilt grid, commit d699e28
---------------------------------------

The grid now has a strap layer on each of M5 to M9, each joined only to the
next, with cut pitches that keep the via spacings, and M5 straps at a
2.16 um pitch across each SRAM's M4 supply pins. ``--only
ir,drc,lvs,grid,slack,electrical``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed (138 of the die's 690 windows)
   PASS  grid         7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   FAIL  ir           fail drop/VDD: 3.5751 % (at most 2), 22.5 mV at clkbuf_leaf_57_clk (123.984, 218.97)
                      fail drop/VSS: 3.3795 % (at most 2), 21.3 mV at u_ingress.u_pay_skid.sampled_data[353]$_DFF_P_ (130.545, 218.7)
   figures: period_ns=1.0666 setup_slack_ns=0.047503 hold_slack_ns=0.004069

The flow's own reports for run B's layout: 0 routing violations; setup
+25.8 ps at SS and hold +7.1 ps at FF on extracted wires; 6,290 hold
buffers, against 3,434 with the old grid. The cause of the rise has not
been read from the paths yet.

What limits the drop now: the worst points lie at the north edge of the
die, 2 to 6 um inside it, where the nearest bumps are 20 um in and the
current reaches the edge rows through the M9 straps alone. The next step is
a denser M9 and M8 near the edges or an edge row of bumps, as the
specification's bump pattern allows; it has not been tried.

The routed picture is ``runs/routed.png`` (and ``runs/routed_small.png``),
drawn from run B's final DEF by ``flow/image.tcl``.
