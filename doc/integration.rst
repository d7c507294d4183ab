Ilminster-RFE Integration Notes
===============================

Ilminster-RFE is delivered as a hard block for the DPU, which places two of
them, one per network port. This page gives what you need to place, connect,
time and test the block at chip level. The ports and their behaviour are in
*Ilminster-RFE Interface*, and the design is in *Ilminster-RFE Specification*.


Release 1.1
-----------

Release 1.1 adds the host fence: a write of register PORT_FENCE (index 0x08)
fences the ports whose bits are set, and bit 19 of FENCE_STATUS_0 to
FENCE_STATUS_2 records a host fence as the last cause. *Ilminster-RFE
Interface*, section PORT_FENCE, describes both. Release 1.0 answers index 0x08
with Invalid Field, so software can tell the releases apart by that write.

Release 1.1 is laid out from its own sources by release 1.0's flow and
settings. For chip integration:

- Ports, outline, port budgets and memories are those of release 1.0, and
  every signal pin of the LEF abstract equals release 1.0's in position, layer
  and shape (``make check-pins-final`` compares them). Its obstructions
  follow its own routing.
- Its scan chains are its own: 16 chains of 1,517 or 1,518 flip-flops, listed
  in ``handoff/1.1/scan_chains.txt``.
- Its Liberty models come from its own layout, so its arcs differ from
  release 1.0's (``scripts/liberty_diff.py``): at SS by 39.7 ps on average and
  up to 190.9 ps for a clock-to-output arc (``local_desc_data[97]``), and by
  33.4 and 29.3 ps on average for setup and hold constraints; at FF by 17.6,
  13.7 and 12.5 ps. The clock insertion delay at a clock slew of 20 ps is 224
  to 381 ps at SS and 137 to 222 ps at FF, against 208 to 383 ps and 129 to
  219 ps for release 1.0. Time the chip with release 1.1's views for a release
  1.1 instance.
- The memory test map is unchanged.

The views of release 1.1 are committed in ``handoff/1.1/`` and built by
``make eco-handoff`` into ``build/eco/handoff``. Those of release 1.0 stay in
``handoff/``. The table under Hand-off views holds for both.


Compact derivative (release 2.0)
--------------------------------

The compact derivative is release 1.1's function on a smaller outline, for a
die that gives each instance a slot of at most 52,380 um2. Software sees
release 1.1: the same registers, formats and host fence. For chip
integration:

- Outline: die 260.928 x 200.610 um (52,344.8 um2, 1.3:1), against
  291.114 x 224.910 um for releases 1.0 and 1.1. The core is inset by 2.16 um.
- Pins: the same ports on the same edges in the same order (north host, south
  local then ``clk`` then reset and test, east ``remote1`` then ``pass_out``
  then ``remote0``, west ``pass_in``), with new positions. All east pins are
  on M4 at 96 nm; the west pins are on M4; north and south on M5 or M7, and
  ``clk`` on the M5 track at x = 130.476 um. *Ilminster-RFE Specification*,
  section Compact derivative, gives the regions, and the LEF abstract in
  ``handoff/compact/`` gives every pin.
- Bumps: 7 x 5 micro-bumps at 40 um pitch centred on the die, 18 VDD and 17
  VSS in a checkerboard, the lower left one VDD at (10.464, 20.305) um; about
  10.9 mA a VDD bump and 11.5 mA a VSS bump at the workload's power (123.2 mW
  at SS). Static drop within the block is 1.48% on VDD and 1.22% on VSS at SS
  (``handoff/compact/ir_report.txt``).
- Liberty: ``handoff/compact/ilminster_rfe_ss.lib`` and ``_ff.lib``, written
  as release 1.1's (mode func, without ``set_driving_cell``, one corner a
  session). The port budgets and the modes are unchanged.
- Clock insertion delay from ``clk`` at a clock slew of 20 ps (the models'
  ``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge), against
  release 1.1:

  .. list-table::
     :header-rows: 1
     :widths: 20 20 20 20 20

     * - Corner
       - Earliest, 2.0
       - Earliest, 1.1
       - Latest, 2.0
       - Latest, 1.1
     * - SS
       - 276 ps
       - 224 ps
       - 469 ps
       - 381 ps
     * - FF
       - 171 ps
       - 137 ps
       - 264 ps
       - 222 ps

  The tree of the compact layout is built again, so its insertion delay
  differs: balance the chip's clock to the compact figures for a compact
  instance.
- Scan: 16 chains of 1,517 or 1,518 flip-flops, as in release 1.1, listed in
  ``handoff/compact/scan_chains.txt``; the memory test map is
  ``handoff/compact/mbist_map.txt``.

The views of the compact design are committed in ``handoff/compact/`` and
built by ``make compact-handoff`` into ``build/compact/handoff``; ``make
compact-final`` builds its GDS, netlist, SPEF and SDC.


Speed grade (release 3.0)
-------------------------

The speed grade is release 1.1's function clocked at 1.000 GHz, for a DPU
variant that clocks the block from its 1 GHz fabric clock. Software sees
release 1.1. It drops into release 1.0's slot. For chip integration:

- Clock: ``clk`` at 1.000 GHz (period 1,000.0 ps) in func and mbist, and
  100 MHz in shift, as before. The outside port budgets keep their
  picoseconds (*Ilminster-RFE Specification*, section Speed grade, gives the
  hops that remain in the block).
- Outline and pins: release 1.0's. Die 291.114 x 224.910 um; every signal pin
  at its release 1.0 position, on its layer and with its shape, and ``clk`` on
  the same M5 track. The signal pins of the speed grade's LEF abstract
  (``handoff/fast/``) equal release 1.0's pin by pin (``make
  check-pins-final`` of the speed grade compares them); its obstructions
  follow its own routing. The chip's floorplan, bumps
  and routing to the block stay as they are.
- Liberty: ``handoff/fast/ilminster_rfe_ss.lib`` and ``_ff.lib``, written as
  release 1.1's (mode func, without ``set_driving_cell``, one corner a
  session), at 1.000 GHz. The layout is new, so the arcs differ from release
  1.1's (``scripts/liberty_diff.py``, on the tables' entries where both views
  use the same index points and on the least entry elsewhere): at SS by
  51.9 ps on average and up to 195.0 ps for a clock-to-output arc
  (``remote1_data_data[266]``), and by 40.9 and 45.9 ps on average for setup
  and hold constraints (up to 212.1 and 190.7 ps, at ``remote1_ack_data[1]``);
  at FF by 26.0 ps on average for clock-to-output arcs and 23.0 and 29.3 ps for
  setup and hold constraints. Time the chip with the speed grade's views, not
  release 1.1's.
- Clock insertion delay from ``clk`` at a clock slew of 20 ps (the models'
  ``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge), against
  release 1.1:

  .. list-table::
     :header-rows: 1
     :widths: 20 20 20 20 20

     * - Corner
       - Earliest, 3.0
       - Earliest, 1.1
       - Latest, 3.0
       - Latest, 1.1
     * - SS
       - 247 ps
       - 224 ps
       - 435 ps
       - 381 ps
     * - FF
       - 153 ps
       - 137 ps
       - 249 ps
       - 222 ps

  The tree is built again and is longer: balance the chip's clock to these
  figures for a speed grade instance.
- Power and bumps: 131.1 mW on the workload at SS (release 1.1: 122.1 mW),
  about 208 mA from each rail at 0.63 V, so each of the 21 VDD and 21 VSS
  bumps carries about 9.9 mA (release 1.1: 9.2 mA), 7% more. The chip's bump
  and package drop comes on top of the block's static drop of 1.44% on VDD
  and 1.28% on VSS at SS (``handoff/fast/ir_report.txt``, with the macro powers
  of the requirements scaled to 1.000 GHz), and must be budgeted at this
  current.
- Scan: 16 chains of 1,517 or 1,518 flip-flops, listed in
  ``handoff/fast/scan_chains.txt``; the memory test map is
  ``handoff/fast/mbist_map.txt``.

The views of the speed grade are committed in ``handoff/fast/`` and built by
``make fast-handoff`` into ``build/fast/handoff``; ``make fast-final`` builds
its GDS, netlist, SPEF and SDC (``constraints/fast/``).


Pins
----

The pins sit on the edges that face the block's neighbours. Each edge is read
in ascending coordinate, west to east on the north and south edges and south
to north on the east and west edges. The interfaces follow each other in that
direction, and within an interface the ports follow the module's port list,
with each bus from bit 0 upwards.

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - Edge
     - Direction
     - Interfaces in order
     - Layer and pins
   * - north
     - west to east
     - ``host_desc``, ``host_pay``, ``host_cpl``
     - M5, 774
   * - south
     - west to east
     - ``local_desc``, ``local_data``, ``local_ack``, then ``clk``, then
       ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_start``,
       ``mbist_done``, ``mbist_fail``
     - M5, 711, 1 and 55
   * - east
     - south to north
     - ``remote1_*``, ``pass_out``, ``remote0_*``
     - M4, 711, 528 and 711
   * - west
     - south to north
     - ``pass_in``
     - M4, 528

Pins of one layer stand 96 nm apart at least (two tracks). The pin plan in
*Ilminster-RFE Specification* (Floorplan, Pin order) gives the region of each
interface, and the LEF abstract gives every pin's layer and rectangle.
``make check-pins-final`` holds the final DEF and the LEF abstract to that
order. M8 and M9 over the block carry its power mesh, so the chip cannot route
signals across the block above M7.


Clock and reset
---------------

``clk`` is the only clock. It must run at 937.5 MHz (1.0666 ns) in functional
and MBIST operation and at 100 MHz in scan shift, with the block timed for
32 ps of setup and 8 ps of hold uncertainty. The block builds its own clock
tree from the ``clk`` pin, and its Liberty model gives the insertion delay to
balance against at chip level.

``rst_n`` is synchronous and active low, and it resets the whole block. Hold it
low for at least 4 cycles of a running clock. The block's inputs are ready
within 300 cycles of ``rst_n`` rising. Reset the replicas together with the
block, because contexts restart after a reset and an old ack could match a new
write. The pass-through bus is not reset.


Port budgets
------------

Every output and every input other than a ready is registered at its pin. The
ready inputs (``host_cpl_ready`` and each egress interface's ``desc_ready`` and
``data_ready``) are used in the cycle they arrive and drive a few gate levels
inside the block. The budgets below are the
delays outside the block, from the clock edge at the block's ``clk`` pin, and
every minimum is 0 ps. Each port is driven by a BUFx2 and sees a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Input delay
     - Output delay
   * - ``host_*``
     - 480 ps
     - 430 ps
   * - ``local_*``
     - 430 ps
     - 430 ps
   * - ``remote0_*``, ``remote1_*``
     - 535 ps
     - 535 ps
   * - ``pass_in``
     - 585 ps
     -
   * - ``pass_out``
     -
     - 585 ps
   * - ``rst_n``, ``mbist_start`` (func and mbist)
     - 430 ps
     -
   * - ``mbist_done``, ``mbist_fail`` (func and mbist)
     -
     - 430 ps
   * - ``scan_in``, ``scan_out`` (func and mbist)
     - 430 ps
     - 430 ps
   * - ``scan_in``, ``scan_out`` (shift)
     - 2,000 ps
     - 2,000 ps
   * - ``rst_n``, ``mbist_start`` (shift)
     - 2,000 ps
     -

``scan_en`` is held at 0 in func and mbist and at 1 in shift by case analysis,
so it is not timed as a path. ``pass_out`` follows ``pass_in`` by exactly two
cycles, and the neighbour's budget depends on that latency.


Memory BIST
-----------

To test the memories, keep ``rst_n`` high and ``scan_en`` low, raise
``mbist_start`` and hold it high. ``mbist_done`` rises when all five controllers
have finished, in about 2,600 cycles and always within 40,000. Read
``mbist_fail`` while ``mbist_done`` is high. A set bit names a failing macro,
as mapped in *Ilminster-RFE Interface*, section Memory BIST. Then lower
``mbist_start``, after which the block resets and initialises itself. The
functional ports take no transfer during the test.


Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
balanced within 10% of the mean length, with ``scan_en`` as the shift enable of
the scan flip-flops and the test enable of the clock gates. Shift at up to
100 MHz with ``scan_en`` high. The chain list in ``handoff/scan_chains.txt``
gives the order of each chain from ``scan_in`` to ``scan_out``. The scan
flip-flops have only an inverted output. In release 1.0 every chain but chain 15
inverts the data that it shifts, and in releases 1.1, 2.0 and 3.0 every chain
but chains 3, 7, 11 and 15 (counted by ``make check-handoff-maps``).


Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff``. The text views that integration reads are committed in
``handoff/``, each with a first line that names the make target that wrote it,
and the whole sign-off proves each equal to the view rebuilt from the routed
database (``[[rebuilt]]`` in the sign-off configuration). The GDS, the netlist
and the SPEF are too large to commit. The sign-off's drc and lvs checks cover
the GDS, and its equivalence check proves the netlist equal to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Use, and what proves it
   * - LEF abstract
     - ``handoff/ilminster_rfe.lef``
     - Outline, pins in the order above and obstructions. Rebuilt by the
       sign-off, and ``make check-pins-final`` holds its pins to the pin plan
       and to the final DEF.
   * - Liberty, SS and FF
     - ``handoff/ilminster_rfe_ss.lib``, ``handoff/ilminster_rfe_ff.lib``
     - Timing model of the block at each corner. Rebuilt by the sign-off,
       within 1% or 0.5 ps.
   * - Scan chain list
     - ``handoff/scan_chains.txt``
     - The 16 chains with their flip-flops in shift order.
       ``make check-handoff-maps`` traces each chain in the netlist.
   * - MBIST map
     - ``handoff/mbist_map.txt``
     - The macro and controller of each ``mbist_fail`` bit.
       ``make check-handoff-maps`` holds it to the 19 macros of the netlist and
       to the RTL's connections.
   * - IR report
     - ``handoff/ir_report.txt``, ``handoff/ir_drop.png``
     - Static drop per rail at the slow corner, below
   * - GDS
     - ``build/flow/final.gds``
     - Layout for the chip merge, checked by the sign-off's drc and lvs
   * - Netlist
     - ``build/handoff/ilminster_rfe.v``
     - Gate-level netlist with scan inserted, proved equal to the RTL by the
       sign-off's equivalence check
   * - SPEF, SS and FF
     - ``build/handoff/ilminster_rfe_*.spef``
     - Parasitics of the routed block for flat chip timing
   * - SDC, one per mode
     - ``build/handoff/sdc/``
     - The constraints of func, mbist and shift, the same files as
       ``constraints/``

The Liberty models time mode func: ``scan_en`` is held at 0, so the shift
paths, the scan inputs' shift budgets and the mbist mode's settings are not
in them. Time shift and mbist at chip level flat, with the netlist, the SPEF
and the SDC of the mode. The models are written without ``set_driving_cell``
on the ports, so that the clock port's driver is not counted into every arc,
and each corner in a session of its own.

The clock insertion delay from ``clk`` to the registers is given in the models
as ``min_clock_tree_path`` and ``max_clock_tree_path`` of pin ``clk``. Balance
the chip's clock against these figures, at a clock slew of 20 ps on ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Earliest arrival (early derate)
     - Latest arrival (late derate)
   * - SS
     - 208 ps
     - 383 ps
   * - FF
     - 129 ps
     - 219 ps


Power
-----

The block takes its supply from fine-pitch copper pillar bumps (micro-bumps)
on a 40 um square grid centred on its area (7 x 6 bumps, the first at 25.557,
12.455 um from the lower left corner), VDD and VSS alternating in a
checkerboard with VDD at the lower left, each bump a 16 um square pad on M9
over the block's M9 straps. C4 bumps, at 130 um pitch and more, cannot give
this grid. The chip's bump map must put its bumps there, or the block's drop
must be analysed again from the bumps it does get. Its static drop is signed
off within 2% of 0.63 V per rail, measured from those bumps, with each 64x256
macro at 2.0 mW and every other macro at 1.0 mW. Drops of the block and of the
chip's supply network add, so this 2% is the block's share, and the package
and bump network must stay within the rest of the chip's IR-drop budget.

``handoff/ir_report.txt`` gives the source model, the macro powers, the worst
drop of each rail and where it lies, and the drop by 40 um tile, and
``handoff/ir_drop.png`` maps the drop of both rails. As information for the
bump map, and not as sign-off figures, the report also gives the drop of the
same layout and grid fed from coarser grids of the same pattern:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Bump pitch
     - VDD
     - VSS
     - Within 2%
   * - 40 um (the sign-off grid)
     - 1.36%
     - 1.07%
     - yes
   * - 50 um
     - 1.60%
     - 1.49%
     - yes
   * - 80 um
     - 3.05%
     - 2.66%
     - no
   * - 160 um
     - 9.30%
     - 9.08%
     - no

To stay within 2%, the block needs bumps of both rails at 50 um pitch or
finer over its whole area, each with a 16 um pad over the M9 straps of its
net. Pitches between 50 and 80 um were not analysed.
