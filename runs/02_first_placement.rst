First placement at 128 contexts
===============================

The flow ran from synthesis through global placement, chain stitching,
detailed placement and repair (``make place``, commit 28e83f4) on the outline
that the synthesized area gives at 52% utilization and 1.3:1. Timing is at
the slow corner with ideal clocks, 5% derate (10% on the SRAM views) and
32 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - 256 contexts (first trial)
     - 128 contexts
   * - Die
     - 307.26 x 237.33 um
     - 291.11 x 224.91 um
   * - Utilization at the floorplan / placed
     - 52.0% / 57%
     - 52.0% / 56.6%
   * - Placed cells, taps left out
     - 116,507
     - 82,189 (taps included)
   * - func and mbist setup WNS / TNS
     - 0 / 0 ps (worst end +95 ps)
     - 0 / 0 ps (worst end +96.6 ps)
   * - SLVT share
     - 8.5%
     - 6.8%
   * - Scan chains
     - 16 of 1,765 or 1,766
     - 16 of 1,473 or 1,474

The worst ends at 128 contexts are the pass-through's east stage to
``pass_out`` (+96.6 ps) and an ack pin register to the ack collector's match
register (+100 ps)::

    Startpoint: u_pass_through.pass_out[340]$_DFF_P_
    Endpoint: pass_out[340] (output port clocked by clk)
              96.63   slack (MET)

No RTL change was needed for placed timing. The first trial, at 256
contexts, reported 32 failing scan pin paths (up to -1,207 ps) because the
scan flip-flop's SI setup check is timed whatever ``scan_en`` holds, so the
2,000 ps shift budget on ``scan_in`` and ``scan_out`` applied in func too.
The scan pins now take the south edge budget of 430 ps in func and mbist, and
those paths meet it.

Global routing of the 256-context trial ended with no overflow, but 3.6% of
the die was above the capacity that detailed routing can fill, worst in the
mid-height channel between the two remote groups. Clock tree, hold and
routing had not run at this point.
