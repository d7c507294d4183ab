Static drop closed, and scan chains ordered by clock leaf
=========================================================

Run B of the first sign-off left static drop at 3.58% (VDD) and 3.38% (VSS)
against 2%, and 6,290 hold buffers where the older grid had needed 3,434.
Three changes to the bump model and the grid were each judged with ``signoff
run --only ir`` (and drc, grid, lvs, slack, electrical and routing on the
last), on layouts built by ``make final`` from a clean build folder.

Static drop
-----------

============================================  ==================================  ==================================
Layout                                        VDD                                 VSS
============================================  ==================================  ==================================
Run B, commit d699e28                         3.58%, 22.5 mV, north edge          3.38%, 21.3 mV, north edge
Bump grid centred, pads fed along 16 um       2.54%, 16.0 mV at (104.4, 190.9)    2.18%, 13.7 mV at (38.4, 64.8)
M8 at 5.4 um, M9 1.6 um, M5 0.312 um          1.44%, 9.1 mV at (124.3, 219.5)     2.37%, 14.9 mV at (38.1, 34.0)
M5 0.216 um at 5.4 um, commit ba349a3         1.50%, 9.4 mV at (131.2, 220.6)     1.05%, 6.6 mV at the volume SRAM
============================================  ==================================  ==================================

The first step corrected the bump model rather than the grid. The bump grid
was anchored 20 um from the die's south-west corner, so that a whole row of
pads did not fit at the north edge and the last row stood 45 um inside it.
The chip's bump map runs on past the block, so the grid is now centred on the
die (7 x 6 pads, 21 a rail, the outer row 12.5 um inside the edge). Each pad
now feeds every strap of its net along the 16 um that it covers (nine points a
strap) where it had fed three points.

The worst points then sat beside clusters of clock buffers, 16 to 18 um from a
bump. Two resistances add there. The current from each bump spreads through
M9 (0.4 ohm a square) and M8 first, and M9 used only 37% of its area. The
second step widened M9 to 1.6 um and doubled the M8 straps, which brought VDD
under the limit. VSS rose at the channel between the four local egress SRAMs,
on a layout whose placement had also moved. There the worst cells were a
cluster of clock buffers (about 40 uW in 100 um2), whose rails could run up to
5.4 um to the nearest M5 strap of VSS, and the 0.018 um followpins have about
28 ohm/um. The third step halved the M5 pitch
to 5.4 um a net, at 0.216 um, which halves that run.

Excerpt of the last run (``--only ir,drc,grid,slack,electrical,lvs,routing,antenna``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 471 s
   PASS  grid         7 of 7 items passed, 498 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  electrical   19 of 19 items passed, 831 s
   PASS  slack        54 of 54 items passed, 834 s
   FAIL  ir           2 of 4 items passed, 885 s
           fail pending/drop/VDD: nothing fails under the pending row ilminster_rfe:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row ilminster_rfe:ir:drop/VSS: remove the row
   figures: wire_length_um=1.1983e+06 period_ns=1.0666 setup_slack_ns=0.068695 hold_slack_ns=0.002922

The ir check failed only because the drop rows were still pending. They are
removed in commit ba349a3. The global route of this layout used 166 tracks of
the layers' reserve on 151 gcell edges, against 2,642 on 2,332 before, and
detailed routing left no violation.

Hold buffers
------------

The netlist of run B was read buffer by buffer: each chain of hold buffers was
followed to its endpoint. 3,378 of the 6,290 hold buffers stood on shift
paths, from a scan flip-flop's QN to the next one's SI, and the older grid's
layout had 1,549 there. A shift path has no logic, so it misses hold wherever
the capturing flip-flop hangs on a later leaf of the tree. The chains were
stitched by location before the tree existed, and 13,236 of their links joined
two leaves. How often that happens follows the tree, which the grid change
had moved, so the count swung between two layouts.

The clock tree stage now orders each chain again by leaf, with the same
members and ends (``flow/scan_reorder.tcl``). On the same layout:

==========================  ===========  ==============
Figure                      Stitched     Ordered by leaf
==========================  ===========  ==============
Links between leaves        13,236       1,362
Hold buffers                6,153        3,318
Setup at SS, routed         +21.2 ps     +50.1 ps
Hold at FF, routed          +7.1 ps      +7.1 ps
==========================  ===========  ==============

With the final grid the layout has 3,061 hold buffers. The scan shift
simulation passes on the routed netlist with the new chain list, and the
netlist checks' self-test still fails each broken netlist.

Not checked
-----------

The drop figures are static, at the activity of the workload run, as the
sign-off command measures them. Dynamic drop was not analysed. The drc check
samples 138 of the die's 690 windows.
