Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) in func unless a column says otherwise. Hold is at the fast
corner. Each row names the record that gives its cause and reports.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - Trial synthesis
     - 28e83f4
     - synthesis, 128 and 256 contexts
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 70,935 and 95,675 cells
   * - First placement, 256 contexts
     - 28e83f4 (RTL before the clock gates on the free list)
     - placement, ideal clocks
     - 0 (+95 worst end)
     - 0
     - not timed
     - 0 at the estimate
     - not run
     - 307.26 x 237.33 um
   * - First placement, 128 contexts
     - 28e83f4
     - placement, ideal clocks
     - 0 (+96.6 worst end)
     - 0
     - not timed
     - not run
     - not run
     - 291.11 x 224.91 um
   * - First sign-off, run A
     - f194d3b
     - routed, GDS, whole sign-off
     - +33.5 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - none
     - 10,041 grid markers
     - 291.11 x 224.91 um
   * - Rebuilt grid, run B
     - d699e28
     - routed, GDS, ir, drc, lvs, grid, slack, electrical
     - +47.5 (sign-off)
     - 0
     - +4.1 (sign-off, FF)
     - none
     - none
     - 291.11 x 224.91 um
   * - Static drop closed, chains by leaf
     - ba349a3
     - routed, GDS, ir, drc, lvs, grid, slack, electrical, routing
     - +68.7 (sign-off)
     - 0
     - +2.9 (sign-off, FF)
     - none
     - none
     - 291.11 x 224.91 um
   * - Whole sign-off, SIGNOFF PASS
     - ba349a3
     - routed, GDS, whole sign-off, recorded
     - +68.7 (sign-off)
     - 0
     - +2.9 (sign-off, FF)
     - none
     - none
     - 291.11 x 224.91 um
   * - Clean rebuild, ``make signoff``
     - 88c645e
     - synthesis to GDS from a clean clone, hand-off, own checks, whole sign-off
     - +68.7 (sign-off)
     - 0
     - +2.9 (sign-off, FF)
     - none
     - none
     - 291.11 x 224.91 um
   * - Macro enable check
     - e52d376
     - RTL simulation, twelve runs and two broken copies
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
   * - Whole sign-off, SIGNOFF PASS, and seven DRC draws
     - d3734cf
     - whole sign-off on the layout of ba349a3, drc seeds 1 to 7
     - +68.7 (sign-off)
     - 0
     - +2.9 (sign-off, FF)
     - none
     - none in 379 of 690 windows
     - 291.11 x 224.91 um
   * - Clean rebuild, ``make signoff``
     - e0e86d9
     - synthesis to GDS from a clean clone, hand-off, own checks, whole sign-off
     - +68.7 (sign-off)
     - 0
     - +2.9 (sign-off, FF)
     - none
     - none
     - 291.11 x 224.91 um
   * - Pin order, timing correlation and the ECO stage
     - 93377f8
     - routed, GDS, slack, electrical, clocks
     - +42.6 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - none (87 gcell edges into the reserve)
     - not run
     - 291.11 x 224.91 um
   * - Pin order, timing correlation and the ECO stage: whole sign-off, SIGNOFF PASS, and thirteen DRC draws
     - 35234ec
     - whole sign-off, recorded, drc seeds 2 to 13
     - +42.6 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - none
     - none in 444 of 690 windows
     - 291.11 x 224.91 um
   * - Pin order, timing correlation and the ECO stage: release run
     - 7f1e5a7
     - synthesis to GDS from a clean clone, hand-off, own checks, whole sign-off with ``--release``
     - +42.6 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - none
     - none
     - 291.11 x 224.91 um
   * - Host fence ECO, release 1.1
     - aac811a
     - gate-level patch on the routed layout of release 1.0, ECO stage, whole sign-off of the 1.1 configuration, recorded, drc seeds 2 to 11
     - +42.5 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - none
     - none in 426 of 690 windows
     - 291.11 x 224.91 um, 33 cells added
   * - Host fence ECO, release 1.1: release run
     - aac811a
     - synthesis to GDS of release 1.0, the ECO and release 1.1 from a clean clone, hand-off, own checks, whole sign-off of both with ``--release``
     - +42.5 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - none
     - none
     - 291.11 x 224.91 um, 33 cells added
   * - Compact floorplan: stacked shape
     - 79593f1
     - placement, global route of the placement, clock tree, global route, detailed route
     - +34.5 (flow, routed)
     - 0
     - -2.2 (flow, FF, before the ECO stage)
     - none (7,490 gcell edges into the reserve)
     - 0 router violations
     - 260.93 x 200.61 um
   * - Compact floorplan: rows shape
     - 79593f1
     - placement, global route of the placement, clock tree, global route, detailed route
     - -7.3 (flow, global routes after repair)
     - -7.3
     - -2.3 (flow, FF, global routes after repair)
     - none (532 gcell edges into the reserve)
     - 56 router violations at the south edge
     - 260.93 x 200.61 um
   * - Compact closure: whole sign-off, recorded, SIGNOFF PASS
     - 3fbb5d6
     - synthesis of the 1.1 sources to GDS on the compact outline, hand-off, own checks, whole sign-off, recorded, drc seeds 2 to 14
     - +37.1 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - none
     - none in 425 of 567 windows
     - 260.93 x 200.61 um
   * - Compact closure: release run of the compact design
     - 96b6388
     - synthesis of the 1.1 sources to GDS on the compact outline from a clean clone, hand-off, own checks, whole sign-off with ``--release``
     - +37.1 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - none
     - none
     - 260.93 x 200.61 um
   * - Release run of release 2.0: ``make signoff`` of all three configurations
     - d8bb3f2
     - synthesis, release 1.0's layout, the 1.1 ECO and the compact layout from a clean clone, hand-off, own checks, the whole sign-off of each with ``--release``; compact drc seeds 15 to 21 and 41 to 44
     - +42.6, +42.5 and +37.1 (sign-off, 1.0, 1.1 and compact)
     - 0
     - +6.5, +6.5 and +5.6 (sign-off, FF)
     - none
     - none; compact: none in 401 of 567 windows
     - 291.11 x 224.91 um; compact 260.93 x 200.61 um
   * - Speed grade closure: first layout at 1.000 ns, sign-off slack and electrical
     - settings of 98b91d8 without the pass-through box, ECO margins 3 and 8 ps
     - synthesis of the 1.1 sources at 1.000 ns to GDS in release 1.0's outline and pins; ``--only slack,electrical``
     - +25.1 (sign-off)
     - 0
     - +4.5 (sign-off, FF); +1.9 at SS
     - none (118 tracks of the reserve on 85 gcell edges)
     - 0 router violations
     - 291.11 x 224.91 um
   * - Speed grade closure: final layout, whole sign-off, recorded, SIGNOFF PASS
     - 98b91d8 (recorded at 4a8df23)
     - synthesis to GDS with the pass-through box and ECO margins 12 and 11 ps, hand-off, own checks, whole sign-off, recorded
     - +31.9 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - none (162 tracks of the reserve on 113 gcell edges)
     - none in 273 of 690 windows (the run's draw and seeds 2 and 3)
     - 291.11 x 224.91 um
   * - Design faults: release 1.0 built again from the mended sources, whole sign-off, recorded, SIGNOFF PASS
     - d4d879a (recorded at cb62d9a, and again on the final testbench with the files of e54fc71)
     - synthesis to GDS with every pin from release 1.0's abstract, hand-off, own checks, whole sign-off, recorded; the same layout rebuilt bit for bit by the flow of 66eb15a
     - +53.3 (sign-off)
     - 0
     - +6.0 (sign-off, FF)
     - none (router)
     - none in 138 of 690 windows (the run's draw)
     - 291.11 x 224.91 um
   * - Design faults: release 1.1 laid out from its patched sources, whole sign-off, recorded, SIGNOFF PASS
     - 2f9b590 (recorded at c7eb657)
     - synthesis to GDS by release 1.0's flow with release 1.0's pins, hand-off, own checks, whole sign-off, recorded
     - +38.9 (sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - none (router)
     - none in 138 of 690 windows (the run's draw)
     - 291.11 x 224.91 um
   * - Design faults: release 2.0 built again
     - d4d879a
     - layout of the 1.1 netlist to GDS on the compact outline, hand-off, own checks; sign-off's electrical check failed (no buffer at ``remote0_data_ready``)
     - +34.5 (flow)
     - 0
     - +9.0 (flow, FF)
     - none (router)
     - not run
     - 260.93 x 200.61 um
   * - Port buffers kept: release 2.0 built again, whole sign-off, recorded, SIGNOFF PASS
     - a4501d9 (recorded at 3cf0021)
     - layout to GDS with the port buffer step, hand-off, own checks, whole sign-off, recorded; releases 1.0, 1.1 and 3.0 rebuilt bit for bit
     - +43.1 (sign-off)
     - 0
     - +4.7 (sign-off, FF)
     - none (router)
     - none in 114 of 567 windows (the run's draw)
     - 260.93 x 200.61 um
   * - Design faults: release 3.0 built again, whole sign-off, recorded, SIGNOFF PASS
     - d4d879a (recorded at f4b8036; testbench checks again on the final testbench, ``--only``)
     - synthesis to GDS, hand-off, own checks, whole sign-off, recorded; the same layout rebuilt bit for bit by the flow of 66eb15a
     - +38.1 (sign-off)
     - 0
     - +7.9 (sign-off, FF)
     - none (router)
     - none in 138 of 690 windows (the run's draw)
     - 291.11 x 224.91 um
   * - Spread ack rate: workload run with ack delays spread below the covered round trip
     - 0ef68d0 (before) and 8785aa9 (oldest-first picks)
     - RTL simulation, all twelve runs at 128 and 256 contexts and on the 1.1 sources
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 975 and 243 before, 1,000 and 250 after, beats and descriptors per 1,000 cycles
   * - Spread ack rate: release 1.0 built again, whole sign-off, recorded, faults check failed
     - 0ea1a7e
     - synthesis to GDS, hand-off, own checks, whole sign-off; the larger_die fault's message also came from the clean copy, where the listed utilization miss printed as FAIL
     - +72.4 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - none (router)
     - none in 138 of 690 windows (the run's draw)
     - 291.11 x 224.91 um
   * - Spread ack rate: release 1.0 built again, whole sign-off, recorded, SIGNOFF PASS
     - 8785aa9 (sign-off on c02ef86's files)
     - synthesis to GDS, hand-off, own checks, whole sign-off, recorded
     - +72.4 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - none (router)
     - none in 138 of 690 windows (the run's draw)
     - 291.11 x 224.91 um
   * - Spread ack rate: release 2.0 built again, whole sign-off, recorded, SIGNOFF PASS
     - 8785aa9 (sign-off on e098247's files)
     - synthesis to GDS, hand-off, own checks, whole sign-off, recorded
     - +35.6 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - none (router)
     - none in 114 of 567 windows (the run's draw)
     - 260.93 x 200.61 um
   * - Spread ack rate: release 3.0 built again, whole sign-off, recorded, SIGNOFF PASS
     - 8785aa9 (sign-off on fa4e52d's files)
     - synthesis to GDS, hand-off, own checks, whole sign-off, recorded
     - +14.3 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - none (router)
     - none in 138 of 690 windows (the run's draw)
     - 291.11 x 224.91 um
   * - Spread ack rate: release 1.1 built again, whole sign-off, recorded, SIGNOFF PASS
     - 8785aa9 (sign-off on b80ec72's files)
     - synthesis of the patched sources to GDS, hand-off, own checks, whole sign-off, recorded
     - +54.0 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - none (router)
     - none in 138 of 690 windows (the run's draw)
     - 291.11 x 224.91 um
