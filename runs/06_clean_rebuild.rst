Clean rebuild and sign-off of commit 88c645e
============================================

``make signoff`` ran in a fresh clone of commit 88c645e with an empty build
folder: synthesis, the whole flow to GDS, the hand-off views, the project's own
checks and the whole sign-off, in 48 minutes beside a CI run of another clone.
The clone has no copy of the locked limits beside it, so the lock check had
nothing to compare there. It passes in the working repository (``signoff
lock``, and the lock check of the run of commit ba349a3).

The rebuild reproduced the earlier build exactly: the synthesized netlist and
the final DEF have the same MD5 sums (``d3c915a05f78e61942e3ca97aed3b1af`` for
``final.def``) as those that the sign-off of commit ba349a3 judged, since every
stage runs with a fixed thread count.

.. code-block:: text

   PASS size, design, structure, bench, coverage, equiv, crossings, placement,
        gatesim, rtl, grid, power, drc, lvs, mutants, macros, parasitics,
        electrical, slack, corners, ir, exceptions, clocks, constrained, sdc,
        routing, goals, record
   N/A  lock, frozen, antenna, rebuilt, levels, faults
   record   17 of 17 items passed (every figure within its tolerance of runs/signoff.csv)
   mutants  100 % (at least 85), 30 of 30 caught; control 90 %, 18 of 20 caught
   SIGNOFF PASS ilminster_rfe: 28 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults

The own checks in the same run passed: floorplan and scan targets, SLVT share,
the clock report, the scan shift, four-state and memory test simulations of the
routed netlist, and their self-test on broken netlists. The CI run of the
same commit (``.ci/run`` in a fresh clone with an empty HOME) passed in about
20 minutes.

Two more draws of the drc check's windows ran on the same layout (``signoff
run --only drc --seed 2`` and ``--seed 3``). Each passed on its 138 windows,
with 145,305 and 140,577 markers in the 13 rules that stock blocks break too.
How far the three draws overlap was not read, so at most 414 of the 690
windows have been through the deck.
