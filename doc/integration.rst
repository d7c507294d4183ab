Ilminster-RFE Integration Notes
===============================

Ilminster-RFE is delivered as a hard block for the DPU, which places two of
them, one per network port. This page gives what you need to place, connect,
time and test the block at chip level. The ports and their behaviour are in
*Ilminster-RFE Interface*, and the design is in *Ilminster-RFE Specification*.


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

Each input and output is registered at its pin. The budgets below are the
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
100 MHz with ``scan_en`` high. The flow writes the chain list, with the length
and order of each chain, beside the netlist.


Hand-off views
--------------

The Makefile builds the views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - Layout for the chip merge
   * - LEF abstract
     - Outline, pins in the order above, and obstructions for chip placement and routing
   * - Liberty, SS and FF
     - Timing model of the block at each corner
   * - Netlist
     - Gate-level netlist with scan inserted, for chip simulation and equivalence
   * - SPEF
     - Parasitics of the routed block for flat chip timing
   * - SDC, one per mode
     - The constraints of func, mbist and shift, for chip timing
   * - Scan chain list
     - Chains with their flip-flops in shift order
   * - MBIST map
     - Macros of each controller and their ``mbist_fail`` bits
   * - IR report
     - Static drop per rail at the slow corner


Power
-----

The block takes its supply from C4 bumps on a 40 um square grid centred on its
area (7 x 6 bumps, the first at 25.557, 12.455 um from the lower left corner),
VDD and VSS alternating in a checkerboard with VDD at the lower left, each bump
a 16 um square pad on M9 over the block's M9 straps. The chip's bump map must
put its bumps there, or the block's drop must be analysed again from the
bumps it does get. Its static drop is signed off within 2% of 0.63 V per rail,
measured from those bumps, with each 64x256 macro at 2.0 mW and
every other macro at 1.0 mW. Drops of the block and of the chip's supply
network add, so this 2% is the block's share, and the package and bump network
must stay within the rest of the chip's IR-drop budget.
