Compact floorplan: two shapes to global route
=============================================

The compact derivative (release 2.0) puts release 1.1's function on a die of
at most 52,380 um2 at 1.3:1. Its settings (``flow/settings_compact.tcl``) give
a die of 260.928 x 200.610 um (52,344.8 um2, 1.3007:1) around a core of
256.608 x 196.290 um, 65.2% utilized at the floorplan by the synthesized cells
of the 1.1 netlist (11,023 um2) and the macros (21,843 um2). Two shapes of the
plan were carried to global route with the same netlist, settings and
scripts, each in a folder of its own (``build/compact/shape_stacked`` and
``build/compact/shape_rows``), at four threads each side by side:

* ``make compact-shapes``: floorplan, placement, a global route of the placed
  design with the routing stage's layer reserve (``flow/congestion.tcl``),
  the clock tree, and the routing stage's own global route with its timing
  (``GLOBAL_ONLY=1``), with a congestion map of each global route;
* ``make compact-shapes-route``: the routing stage in full on both, at six
  threads each, to see which routes in detail.

The shapes are ``MACRO_ARRANGEMENT=stacked`` (``flow/macros_stacked.tcl``) and
``MACRO_ARRANGEMENT=rows`` (``flow/macros_rows.tcl``). The runs used the
scripts of commit 79593f1, except that the channel record's group boxes of the
stacked shape were then 0.29 um short at their tops, which changes no
placement; the density table below is from the rebuilt compact flow.

The shapes
----------

Stacked: the ``remote1`` and ``remote0`` 2 x 2 groups stacked against the
east band (west column at x = 147.744 um, bottoms at 2.160 and 104.112 um),
the ``local`` group in the south-west and the control group (context pair,
volume table, ordering ways) in the north-west, both from x = 12.960 um, so
that a strip of 10.8 um along the west edge holds the pass-through's first
stage. The gap between the stacked groups is 8.35 um, 4.0 um of rows between
the halos.

Rows: each buffer group as a row of two facing pairs (MY, 24 um channel, R0),
the pairs 4.32 um apart, east-aligned against the east band from x = 52.272
um; ``local`` on the core's bottom, ``remote0`` with its top at the core's top
and ``remote1`` between them, with channels of about 27.7 um between the rows.
The ordering ways stand in the north-west corner and the context pair with the
volume table in the south-west corner, and the pass-through enters between
them.

Comparison
----------

Timing at SS in func. "Reserve" counts the gcell edges whose use reaches into
the share of each layer that the routing stage keeps for detailed routing
(M2 45%, M3 35%, M4 to M7 15%); no edge of either shape lacked a real track.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stacked
     - Rows
   * - Placement, worst setup slack, ideal clocks
     - +32.0 ps
     - +73.4 ps
   * - Global route of the placement: overflow into the reserve, by layer
     - 11,299 (M2 3,382, M4 530, M6 7,349)
     - 1,701 (M2 438, M3 546, M6 426)
   * - Global route of the placement: die above 100% of what detailed routing can fill
     - 22.1%
     - 12.2%
   * - Clock tree stage: setup SS, hold SS, hold FF
     - +47.4, +6.5, +5.3 ps
     - +43.9, +7.2, +5.1 ps
   * - Routing stage's global route: gcell edges into the reserve (tracks)
     - 7,490 (9,338)
     - 532 (999)
   * - Routing stage's global route: setup SS before repair
     - -185.6 ps, 41 ends
     - -161.8 ps, 109 ends
   * - Hold before repair, SS and FF
     - -26.5 and -21.0 ps
     - -36.6 and -23.1 ps (1,035 ends at FF)
   * - After repair on the global routes: setup SS, hold FF
     - -27.5 ps (3 ends), +3.4 ps
     - -7.3 ps (1 end), -2.3 ps
   * - Detailed routing
     - 0 violations
     - 56 violations (35 shorts, 14 end-of-line keep-outs, 7 end-of-line spacings)
   * - Extracted after routing: setup SS, hold SS, hold FF
     - +34.5, +9.3, -2.2 ps
     - not extracted (the router's extraction refused the shorts)

Congestion maps of the stacked shape (placement, then the routing stage's
global route, ``flow/route_map.py``): each gcell whose use reaches into the
reserve is coloured by the tracks it takes from it, yellow 1, orange 2 or 3,
red 4 to 7, purple 8 or more, and the macros are grey:

.. image:: compact_stacked_congestion_placed.png
.. image:: compact_stacked_congestion_global.png

And of the rows shape:

.. image:: compact_rows_congestion_placed.png
.. image:: compact_rows_congestion_global.png

What the maps show
------------------

Stacked: the crowded gcells lie over the east column of each remote group
(x = 205 to 238 um) and in the gap between the groups. The egress buses of
each remote group leave its channel westward of that column and cross it on
M6 to the port registers in the east band, since the macros block M1 to M4;
the pass-through's second half joins them at the gap. The channels of the
middle column and the west are nearly clear. None of it lacks a real track,
and the detailed router cleared it.

Rows: the channels between the rows, which run the whole width, carry the
pass-through and the buses with room to spare, so the reserve is barely
touched. The one hot spot is at the south edge between x = 80 and 119 um,
where all 711 ``local`` pins enter under the ``local`` row: its macros cover
the south edge from x = 52 um, so the pins' wires converge on the pair channel
at x = 85 to 110 um, and the 56 violations of detailed routing all lie there
(x 80 to 119 um, y 0 to 19 um). Moving the ``local`` pins would break neither
the plan's order nor its edge, but the pins face macros along most of the
south edge in this shape wherever they go.

Choice
------

The stacked shape is chosen: it routes in detail with no violation, which
the rows shape did not, and it keeps release 1.0's data flow. The rows shape's
better setup on its repaired global routes (-7.3 against -27.5 ps) did not
reach a routed layout to confirm it. Rows
would need the ``local`` row lifted off the south edge, which takes height
from the channels that make its global route easy. The specification's
"Compact derivative (release 2.0)" section states the arrangement with its
coordinates.

Density
-------

Net of the macro halos, 24,145 um2 of the core is open to standard cells;
the placed cells (13,660 um2, scan and port buffers included) fill 56.6% of
it, against 36.5% of 37,251 um2 in release 1.0's placement (the same script
with the whole core as one channel), with the placement density setting at
0.70. ``make compact-channels`` on the placed compact design
(``build/compact/flow/3_placed.def``):

.. code-block:: text

   channel                                         box (um)  free um2 cells um2 density  holds
   west_strip                2.16    2.16   12.96  198.45     1724.6     442.3   25.6%  pass-through stage 1
   mid_west                 12.96   96.05  104.26  113.62     1358.9     769.3   56.6%  pass-through, local and control logic
   middle                  104.26    2.16  147.74  198.45     7780.9    4315.5   55.5%  ingress, descriptor path, fan-out, completion
   pinch                   147.74   96.05  238.45  104.11      425.5     246.2   57.9%  pass-through and remote logic between the stacked groups
   east_band               238.45    2.16  258.77  198.45     3572.3    1922.1   53.8%  east port registers
   local_group              46.21    2.16   70.42   96.05     1867.1    1325.4   71.0%  collars, capture registers and BIST of local
   remote1_group           180.99    2.16  205.20   96.05     1867.1    1155.6   61.9%  collars, capture registers and BIST of remote1
   remote0_group           180.99  104.11  205.20  198.00     1867.1    1228.3   65.8%  collars, capture registers and BIST of remote0
   ways_group               77.48  113.62   95.90  198.45     1196.5     756.1   63.2%  ordering compare
   context_group            29.68  113.62   44.06  198.45      985.3     648.6   65.8%  context and volume collars
   core                      2.16    2.16  258.77  198.45    24144.8   13659.5   56.6%  the whole core
