Host fence ECO, release 1.1
===========================

Release 1.1 adds the host fence of *Ilminster-RFE Interface*, section
PORT_FENCE: a write of register 0x08 fences each port whose bit is set,
FENCE_STATUS_0 to FENCE_STATUS_2 gain bit 19 for a host fence, and Invalid
Field starts above index 0x08. The block fenced a port only by itself until
now, after an ack timeout, an error ack or a blocked port, each after 8 ticks
of TIMEOUT_TICK (61 to 70 us at the reset value), so software that learnt of a
lost replica outside the block had to wait for the timeout. The change was
made as a functional ECO on the routed database of release 1.0, not as a new
implementation. ``eco/README.rst`` describes the patch.

Sources and bench
-----------------

The change of the RTL, the reference model, the protocol model and the
testbench is one patch, ``eco/host_fence.patch``, that ``make eco-src`` applies
to copies under ``build/eco/src``. ``rtl/``, ``tb/``, ``model/`` and the flow
of release 1.0 are unchanged. The RTL change is the register decode, a host
request ORed into each port's fence request, the fence cause widened from three
bits to four and bit 19 of the FENCE_STATUS read. The host request is taken
from the register write valid, index and data in the write's own cycle, so that
a PORT_STATUS read in the next descriptor slot shows the port down (finding C2
of the design review's "Change 1.1" section).

The reading of the change against the interface specification and the
released RTL and testbench gave the findings C1 to C5. Each has its row, fix
and covering test or run in *Ilminster-RFE Design Review*, section Change 1.1.

Gate-level patch
----------------

``make eco-patch`` ran ``eco/host_fence.tcl`` on ``build/flow/final.odb``,
rebuilt by ``make final`` from the unchanged sources of this checkout. Its log
(``build/eco/flow/patch.log``):

.. code-block:: text

   start: release 1.0, DEF digest 4b3693c52fe74937ad1200208d887f30, 896212 instances
   port 0: request u_port_control._0436_, fence u_port_control._1256_, status kept u_port_control._0789_
   port 1: request u_port_control._0438_, fence u_port_control._1145_, status kept u_port_control._0683_
   port 2: request u_port_control._0437_, fence u_port_control._1257_, status kept u_port_control._0713_
   port 0: u_port_control.fence_cause\[0\]\[3\]$_DFFE_PP_ on clknet_leaf_38_clk, scan after cause bit 0
   port 1: u_port_control.fence_cause\[1\]\[3\]$_DFFE_PP_ on clknet_leaf_35_clk, scan after cause bit 0
   port 2: u_port_control.fence_cause\[2\]\[3\]$_DFFE_PP_ on clknet_leaf_36_clk, scan after cause bit 0
   patch: 33 cells added, 70 nets touched
   max displacement            6.7 u
   patch: detailed routing left 0 violations on 70 nets

The 33 cells are the ones of the patch plan in ``eco/README.rst``: three SDFHx1
scan registers and 30 gates, placed between x = 95.6 and 129.9 um and y = 146.6
and 192.2 um, next to ``u_port_control``. The largest move, 6.7 um, is that of
a new cell from the mean of its neighbours to a legal site; no released cell
moved. The 70 nets whose pins changed lost their wires and were routed again;
the detailed router ended with no violation. Total wire length is now
1,219,156 um.

The ECO stage (``flow/eco.tcl`` with ``ECO_INPUT=5_patched``) found nothing to
repair on the flow's own extraction:

.. code-block:: text

   6_eco_input SS setup: worst slack 38.90 ps, TNS 0.0 ps, 0 failing ends
   6_eco_input SS hold: worst slack 13.10 ps, TNS 0.0 ps, 0 failing ends
   6_eco_input FF setup: worst slack 264.09 ps, TNS 0.0 ps, 0 failing ends
   6_eco_input FF hold: worst slack 8.11 ps, TNS 0.0 ps, 0 failing ends
   ECO: the reports call for no repair; the database is written unchanged
   ECO: detailed routing holds 0 violations

The final stage placed the fill again and wrote the ECO layout, whose DEF has
the MD5 sum ``31a8ac9e5eca909fca8de2870ac38e51``. ``make final handoff
own-checks eco-own-checks eco-handoff`` took 30 minutes 28 seconds in this
build, from an empty build folder, and rebuilt release 1.0's final DEF with its
released digest. The hand-off views built from the ECO layout equal those
committed in ``handoff/1.1``.

The project's own checks of the ECO layout (``make eco-own-checks``) passed:
the pin order of the final DEF and the LEF abstract, the scan chain and memory
test map checks of the hand-off views with their self-tests, the netlist
simulations of the ECO netlist (shift through all 16 chains, four-state after
reset, memory test), the macro enable check on the patched RTL (12 runs), the
clock source of the new registers and the scan links of the new registers:

.. code-block:: text

   u_port_control.fence_cause[0][3]$_DFFE_PP_: leaf clknet_leaf_38_clk, ungated from clk, shared with u_port_control.fence_cause[0][0]$_DFFE_PP_
   u_port_control.fence_cause[1][3]$_DFFE_PP_: leaf clknet_leaf_35_clk, ungated from clk, shared with u_port_control.fence_cause[1][0]$_DFFE_PP_
   u_port_control.fence_cause[2][3]$_DFFE_PP_: leaf clknet_leaf_36_clk, ungated from clk, shared with u_port_control.fence_cause[2][0]$_DFFE_PP_
   PASS 3 registers are clocked from ungated leaves
   self-test: u_pipeline.head_register_ok$_DFF_P_ is gated: u_pipeline.u_head_gate.u_icg (ICGx1_ASAP7_75t_L) drives its clock net u_pipeline._0178_
   PASS the check fails on a gated register
   scan links of the new registers: 6 scan inputs, worst slack 31.501068 ps
   eco-links-selftest: the report fails on release 1.0 as it should

CI (``bash .ci/run`` with an empty ``HOME``) passed in a fresh clone of commit
c9c49eb in 17 minutes 9 seconds, beside the sign-off run below, with the
bench, coverage and mutants of both configurations.

Whole sign-off
--------------

Every check of the sign-off command ran on the same build, in the configuration
of release 1.1 (``signoff/ilminster_rfe_1_1.toml``, which includes the locked
limits and adds the frozen check, the goals on its figures and three faults of
its own), in 47 minutes 20 seconds (``signoff run
signoff/ilminster_rfe_1_1.toml --record``). It wrote the 15 figures of
``ilminster_rfe-1_1`` in ``runs/signoff.csv``, at commit aac811a.

.. code-block:: text

   PASS lock, rebuilt, size, structure, bench, design, crossings, coverage,
        equiv, frozen, placement, grid, lvs, gatesim, rtl, macros, drc,
        mutants, parasitics, electrical, slack, corners, power, ir,
        exceptions, clocks, constrained, sdc, routing, goals, faults
   N/A  antenna, levels, record (15 figures written)
   SIGNOFF PASS ilminster_rfe-1_1: 31 passed; not applicable: antenna, levels, record

A first start of the same run was ended by the kernel's out-of-memory killer
after 4 minutes, while a DRC draw ran beside it; since then no DRC draw runs
beside a whole sign-off.

Lines from the checks' items:

.. code-block:: text

   frozen    ports, pins, pin_order, outline, placement, clock_tree: 0 changes
             (clock_tree: frozen.except allows 3 changes, the three new registers)
   goals     cells_added 33 (at most 33), cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
   figure    nets_rerouted 72
   equiv     23584 of 23584 registers' next states proved equal to the synthesised netlist
   rtl       23584 of 23584 registers' next states proved equal to the RTL (the patched copy)
   faults    eco_wrong_start: the command exited with 2 and printed 'the start layout is not release 1.0'
             eco_gated_clock: the command exited with 1 and printed 'is gated'
             eco_chain_without_register: the command exited with 1 and printed 'differs from the netlist'
   rebuilt   handoff/1.1/ilminster_rfe.lef: equals build/eco/handoff/ilminster_rfe.lef
             handoff/1.1/ilminster_rfe_ss.lib, _ff.lib: 0 entries differ
             handoff/1.1/scan_chains.txt, mbist_map.txt, ir_report.txt: equal
   setup/func/SS   0.042461 ns, remote0_desc_ready to u_egress_remote0.desc_count[2]
   hold/func/FF    0.006469 ns, u_egress_remote0.u_buffer2.rdata[84] to u_egress_remote0.hold_data[84]
   hold/func/SS    0.011443 ns, remote0_data_ready to u_egress_remote0.data_ready_sampled
   setup/shift/SS  7.6396 ns, scan_in[0] to u_egress_local.pack_low[468]
   port_skew/func/SS  0.017844 ns (at most 0.05333), 0 of 3947 port registers over
   drop/VDD        1.5271 % (at most 2), 9.62 mV at clock_sram19770
   drop/VSS        1.043 % (at most 2), 6.57 mV at u_volume_table.u_volume.u_macro
   power total     115.3 mW on the run test=workload, mode func, corner SS
   routing opens   0 of 89864 signal nets open, 0 violations, 0 shorts
   coverage        lines 99.814 %, branches 99.32 %
   mutants         all 100 %, control 90 % (18 of 20 caught)

The 72 rerouted nets are the 70 that the patch touched and two neighbours,
``u_port_control._0030_`` and ``_0242_``, whose wires the detailed router
moved to make room. The worst paths are those of release 1.0; the new logic is
on none of them.

Draws of the DRC windows
------------------------

Seeds 2 to 11 (``signoff run signoff/ilminster_rfe_1_1.toml --only drc --seed
N --out build/eco/signoff-drcN``) ran on the GDS of the ECO layout, each in 7
to 9 minutes, and all passed. ``scripts/drc_windows.py`` places their window
clips on the die's 30 x 23 grid, and with ``--cells`` it lists the windows that
hold the 33 added cells (``build/eco/flow/reports/5_patch_cells.txt``):

.. code-block:: text

   build/eco/signoff-drc2/drc: 138 windows, 138 new, 138 so far
   build/eco/signoff-drc3/drc: 138 windows, 87 new, 225 so far
   build/eco/signoff-drc4/drc: 138 windows, 55 new, 280 so far
   build/eco/signoff-drc5/drc: 138 windows, 40 new, 320 so far
   build/eco/signoff-drc6/drc: 138 windows, 22 new, 342 so far
   build/eco/signoff-drc7/drc: 138 windows, 26 new, 368 so far
   build/eco/signoff-drc8/drc: 138 windows, 16 new, 384 so far
   build/eco/signoff-drc9/drc: 138 windows, 22 new, 406 so far
   build/eco/signoff-drc10/drc: 138 windows, 13 new, 419 so far
   build/eco/signoff-drc11/drc: 138 windows, 7 new, 426 so far
   union: 426 of 690 windows (30 x 23)
   macros: 19 placed, 91 windows wholly on them, of which the union holds 12
   others: 414 of 599 windows that are not wholly on macros
   cells: 33 cells in 12 windows, 12 of those windows in the union (33 cells)

The twelfth draw was stopped by hand when it had to make room for the whole
sign-off, and is not counted. The whole run's own draw (138 windows, passed) is
not in the union either, since its clips were not kept beside the draws'. The
``--cells`` option was seen to fail on a line that it can't read and on a cell
off the die.

.. image:: eco_region_small.png

The picture (``make eco-image``, full size in ``runs/eco_region.png``) shows
the ECO's region of the 1.1 layout, x = 87.6 to 139.2 um and y = 138.6 to
200.5 um, with wires hidden and the 33 added cells highlighted. The added cells
lie in two columns of standard cells on either side of a macro of the ordering
table, near the released cells that they connect to.

Release run
-----------

``make signoff`` ran in a fresh clone of commit aac811a with an empty build
folder, beside the locked limits, in 2 hours 10 minutes 40 seconds (the build,
the hand-off views and the own checks of both releases 35 minutes, the sign-off
of release 1.0 42 minutes, that of release 1.1 54 minutes). It rebuilt
release 1.0's netlist and final DEF bit for bit
(``09460d72edd250f249ee0ac136b579d8`` and
``4b3693c52fe74937ad1200208d887f30``) and the ECO layout of the build above
(``31a8ac9e5eca909fca8de2870ac38e51``). The disk kept 105 GB free before the
sign-off runs and 101 GB after the first. Nothing else ran on the machine.

.. code-block:: text

   signoff 1.6d: ilminster_rfe (block, asap7)
   PASS  faults       34 of 34 items passed, 43 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: ilminster_rfe-1_1 (block, asap7)
   PASS  lock, rebuilt, size, structure, bench, crossings, design, equiv,
         coverage, frozen, placement, gatesim, lvs, rtl, drc, grid, macros,
         mutants, parasitics, electrical, slack, corners, power, exceptions,
         clocks, constrained, sdc, ir, routing, goals, faults, record
   N/A   antenna, levels
   PASS  frozen       7 of 7 items passed, 271 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 11 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilminster_rfe-1_1: 32 passed; not applicable: antenna, levels

Every figure of the 1.1 run equals that of the recorded run above, the RTL
simulation time aside. The FAIL lines of the make log before the sign-off runs
are those of the coarse-pitch drop runs of the IR report and of the self-tests,
which are meant to fail.

ECO against release 1.0
-----------------------

From the report of each sign-off of the release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed cells, fill aside
     - 84,589
     - 84,622
   * - Registers
     - 23,581
     - 23,584
   * - Cells added, removed, moved, resized
     -
     - 33, 0, 0, 0
   * - Nets rerouted
     -
     - 72
   * - Routed wire length
     - 1,218,193 um
     - 1,219,156 um
   * - Vias
     - 992,153
     - 992,745
   * - Setup at SS, func
     - +42.589 ps
     - +42.461 ps
   * - Setup at FF, func
     - +265.644 ps
     - +265.837 ps
   * - Hold at SS
     - +11.482 ps
     - +11.443 ps
   * - Hold at FF
     - +6.469 ps
     - +6.469 ps
   * - Port register spread at SS
     - 17.891 ps
     - 17.844 ps
   * - Power, workload at SS
     - 115.257 mW
     - 115.261 mW
   * - Leakage
     - 2.6804 mW
     - 2.6804 mW
   * - Static IR drop, VDD and VSS
     - 1.527% and 1.043%
     - 1.527% and 1.043%
   * - Timed endpoints
     - 159,762
     - 159,780
   * - Synthesised cells (files.synth)
     - 70,935
     - 70,865

The resynthesised 1.1 netlist, which only equivalence reads, has 70 cells fewer
than release 1.0's, since synthesis maps the changed logic afresh; the layout is
release 1.0's netlist with the 33 cells of the patch.

Not checked
-----------

- DRC has been run on 426 of the 690 windows of the ECO layout, every window
  that holds an added cell among them. The rerouted nets reach further, and
  the windows that only their wires cross were not listed.
- Dynamic drop has not been analysed, as in release 1.0.
- The reference model counts no cycles, so its test of a host fence in the
  same cycle as another cause calls the fence with both causes directly. The
  cycle-exact cases run in the bench (``fence`` run, section "Host fence
  against other causes" of the testbench guide).
- A host fence can meet a blocked-port fence only when the tick of
  TIMEOUT_TICK can fall in the slot cycle in which a register write is taken,
  which a TIMEOUT_TICK that is a multiple of 4 never gives. The bench test of
  that case runs at TIMEOUT_TICK = 65, not at the reset value.
- Sign-off's equivalence checks compare with ``scan_en`` at 0. The scan links
  of the new registers are covered by the shift simulation of the ECO netlist
  and the scan chain check, not by a proof.
