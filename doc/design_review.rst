Ilminster-RFE Design Review
===========================

The plan was worked through against the requirements with concrete cases at
full load, at its limits, on errors and across mode changes, and its budgets
were recomputed. Each row below is a fault shown with its failing case. The fix
is in *Ilminster-RFE Specification* and *Ilminster-RFE Interface*, and the last
column names the bench run (``+test=NAME``) or the flow check that must show it.
Rows R10 to R12 came from a second reading of the fixed plan, and row R13 from a
counterexample of the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A set-associative ordering table with 256 random blocks in flight has a full set 1.9% of the time. The write that finds it waits at the head for about a fifth of a round trip with everything behind it, and the rate falls to about 0.74 beat per cycle at a 16,384-cycle round trip (0.44 at 512 contexts).
     - serious
     - Four skewed ways, each with its own index hash, and an overflow store of 8 entries in flip-flops compared in C2. The context word records the way or slot so that retire clears exactly that entry.
     - Bench run workload at the design point with 4-beat and 64-beat phases, acks after about 85% of the covered round trip, ``payload_beats_per_kcycle`` at least 990, ``descriptors_per_kcycle`` at least 247, stalls counted by cause.
   * - R2
     - Beat pairing restarted at each write. Back-to-back 5-beat writes take 3 buffer words for 5 beats, so a port moves 5 beats in 6 cycles (0.83 beat per cycle), and alternating 3- and 5-beat writes give 0.8.
     - serious
     - Pack beats across write boundaries with a last flag per half word, and write a half word only when the next beat has not arrived by its write cycle. Beats leave in order.
     - Bench run packing: alternating 3 and 5 beats, then 5, 7 and 63 beats, each phase at least 990 beats per 1,000 cycles, ``<port>_data_last`` checked at each port.
   * - R3
     - A context was freed once its replicas had answered, whether its completion had gone out or not. With ``host_cpl_ready`` low for 1,200 cycles contexts are reused and their command IDs overwritten, so completions are lost or carry another write's ID. Quorum and the last ack in one cycle show the same fault.
     - serious
     - The ordering entry is cleared when every replica has answered or been fenced, but the context is freed only after its completion is accepted. Configuration and error completions wait at the head while the completion queue is full. The free list is a FIFO.
     - Bench run backpressure with ``host_cpl_ready`` low for 2,000 cycles in mid-traffic, then random, each command ID completed once with the right ID and not before its quorum. Bench run acks with three acks for one context in one cycle.
   * - R4
     - A slow replica misses the timeout on write A, the context retires and the block's ordering entry is cleared. Write B to the same block reaches that replica while A is still outstanding there, and the replica may apply B first. A late ack can also match a reused context whose generation has wrapped and give a false quorum.
     - serious
     - A timeout fences the port: it goes down, is flushed and skipped by later writes, its acks are dropped and counted, and only a PORT_STATUS write brings it up. Acks from ports outside the context's live mask are dropped. The generation is 4 bits, as derived in *Ilminster-RFE Specification*, section Generation width.
     - Message model of ``make model`` with a timeout, a late ack and a replica that reorders its outstanding writes. Bench run fence with ``remote1`` holding A's ack past the timeout, B to the same block never issued on ``remote1``, and the late ack dropped and counted.
   * - R5
     - With ``remote1_data_ready`` held low its buffer fills, and the payload stalls for all writes, including those of a volume that does not use ``remote1``, for good.
     - serious
     - A port that holds data and takes no transfer for 8 ticks is fenced as in R4, and its queue and buffer are flushed.
     - Bench run fence with two volumes, one without ``remote1``, and ``remote1``'s ready held low from mid-run. The other volume's writes all succeed and the rate recovers after the fence.
   * - R6
     - Each macro has its pins on one short edge, so a row of control macros along the north edge cannot face south without R90, which the placer does not take.
     - serious
     - Macros at R0 or MY only. The four ordering ways form a 2 x 2 block around the compare, and the context and volume macros form a facing pair beside it.
     - CI floorplan check of orientations, overlaps and die bounds, seen to fail once on a turned macro, and the flow through global placement with no illegal macro.
   * - R7
     - A south edge with the ``local`` buffers in a row of four, the ``remote1`` group and the east band leaves 41.5 um of rows for three channels that need about 1,000 to 1,200 um2 of logic each, 76% to 94% dense before taps and clock buffers.
     - serious
     - The ``local`` buffers form a 2 x 2 block in the south-west, like the remote groups.
     - Floorplan and global placement with the density of each channel reported, and global route with no overflow at the channel mouths.
   * - R8
     - A count by unit with 256 contexts of ack state, collars, SRAM hold buffers, port buffers and repeaters gives about 68,000 cells at 256 contexts and 54,000 at 128, against the planned 50,000.
     - serious
     - Trial synthesis counts the cells of each unit at two values of ``CONTEXTS`` and sets it nearest 50,000. Per-context logic is kept small, and the die is sized from the synthesized area.
     - Run record of the first synthesis with a table of cells by unit at two ``CONTEXTS`` values, and the placed count after repair.
   * - R9
     - The typical-only SRAM views ask 50 ps of hold at every corner. A scan flip-flop and the collar give about 40 ps at FF, so each of about 3,560 SRAM inputs misses hold by 15 to 25 ps.
     - minor
     - Hold buffers in the macro channels, about one per SRAM input, counted in the clock plan of the specification.
     - Placed and routed timing at FF in all modes, with the SRAM hold paths listed before and after repair.
   * - R10
     - A port fenced in the middle of a write would, after bring-up, receive the rest of that write's beats (or of writes issued before the fence), which the replica would pair with a later descriptor and write at the wrong address.
     - serious
     - A fence removes the port from the beat mask of every write already issued, including the one in progress. The receiver discards any descriptor and partial write it holds before the port is brought up.
     - Bench run fence with a fence between two beats of a write, then bring-up and later writes checked at that port.
   * - R11
     - One blocked replica would fence the healthy ones. A context's timer started at issue, but its beats could not move past the full buffer of the blocked port, so the healthy replicas never received the whole write and timed out.
     - serious
     - The ack timer is armed when the last beat has entered the buffer of every live port. A blocked port is caught by its own timeout on taking no transfer while holding data.
     - Bench run fence with one port held not ready and a second held ready, only the blocked port fenced.
   * - R12
     - A replica that returns an error ack would stay in service with stale data, and nothing would record it.
     - serious
     - An accepted error ack counts that replica as failed and fences its port. FENCE_STATUS counts the fence and records the cause.
     - Bench runs acks and fence, with FENCE_STATUS read back.
   * - R13
     - All live replicas of a write are fenced before its last beat arrives, so it retires, completes and frees its context while the fan-out still waits for its beats. The context is allocated again, and the old write's last beat reports ``beats_done`` for it and arms the new write's timer, so a host that holds back payload times out healthy replicas.
     - serious
     - A context is freed only when its ordering entry is cleared, its completion has been accepted and its last beat has been buffered at every live port or dropped. The ack collector already keeps the armed bit per context.
     - Message model of ``make model`` with the ``FREE_AFTER_BEATS`` rule, which gives this counterexample when switched off. Bench run fence with A's last beat held back past the fence of all its ports and the issue of B to the same block. A's context is not handed out again before that beat, and no replica of B is fenced while the host holds B's payload.

Change 1.1
----------

The host fence of release 1.1 (register PORT_FENCE) was read against
*Ilminster-RFE Interface* and the RTL and testbench of release 1.0. Each row
is a finding of that reading, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The testbench took ``REG_LAST`` as its last counter register. Its loops write random data to every index from 0x02 to ``REG_LAST`` and expect a write to the first unknown index to succeed as a counter clear. With ``REG_LAST`` at 0x08 those writes fence random ports, and the Invalid Field boundary is no longer tested.
     - serious
     - The bench has its own last counter index (``REG_LAST_COUNTER``, 0x07) for its counter loops, and unknown indexes start at 0x09. Its scoreboard models PORT_FENCE: the port is down in host order from the write, FENCE_STATUS counts the fence with bit 19, and earlier writes become uncertain on the port as in a fence window.
     - Bench run config: index 0x09 read and written gets Invalid Field, 0x08 reads 0, writes of 0 and of bits above [2:0] fence nothing, each port fenced alone with the counters read back. A hand mutant with ``REG_LAST`` left at 0x07 fails every run that writes 0x08.
   * - C2
     - With the host request decoded from the registered write, a CONFIG_READ of PORT_STATUS in the next slot is formed in C1 while ``port_up`` still shows the port up, although a WRITE in that slot is already issued without it. Software that reads PORT_STATUS back to confirm the fence sees it fail.
     - serious
     - The host request is taken from the register write valid, index and data in the write's own cycle (C3), not from the registered decode, so the fence pulse comes in the next cycle and ``port_up`` falls before the next slot's C1. *Ilminster-RFE Interface*, section PORT_FENCE, states that the descriptor in the next slot sees the port down.
     - Bench run config offers PORT_FENCE and a CONFIG_READ of PORT_STATUS back to back for each port, with the completions exactly 4 cycles apart and the port's bit read as 0, and a WRITE in the next slot completes with the port failed and never reaches it. Runs mbist and reset repeat this in the first slot after the memory test and after reset. A hand mutant with the registered request fails config, mbist and reset.
   * - C3
     - The configuration completion can be accepted on ``host_cpl`` in the cycle in which the fenced port's valids are still high, so a last transfer on that port can coincide with the acceptance.
     - minor
     - With the request of C2 the case does not occur: the completion is first offered in the cycle after the fence, the first in which the port's valids are low. The interface now states that the valids stay low from then until a bring-up, that no transfer takes place in or after the cycle in which the completion is accepted, and that no later descriptor reaches the port. The fence run measured exactly one cycle between the last transfer and the first offer in mid-traffic, so the order has no spare cycle.
     - A bench check in every cycle of every run: while the completion of a PORT_FENCE write is offered, and until a bring-up of the port is taken, the port's descriptor and data valids are low. Bench run fence (``fence_host_mid_traffic``) fences a busy port. The hand mutant with the registered request fails this check in runs fence and random.
   * - C4
     - A leaf net of the clock tree may come from a clock gate (the context table's entry gates, the head gate, the egress gates). A new status register on a gated leaf loses updates while its gate is off.
     - minor
     - Each new cause register is clocked from the leaf net that clocks cause bit 0 of its port, found by query in the released database. ``scripts/check_clock_source.py`` traces each new register's clock pin to ``clk`` through buffers alone and holds it to the leaf of cause bit 0.
     - ``make check-clock-source`` on the routed ECO netlist, and its self-test, which fails on a register behind the head clock gate. Sign-off's equiv check proves every register's clock equal to the resynthesised RTL's.
   * - C5
     - Each new register lengthens a scan chain, whose list, balance and shift timing change with it.
     - minor
     - The new registers are scan flip-flops, each stitched after cause bit 0 of its port with the same scan enable. The patch rewrites the chain list, and the hand-off list is written from the ECO database.
     - ``make check-handoff-maps`` traces the 16 chains in the ECO netlist (chain 6 grows to 1,477, spread 0.20% of the mean). ``make netsim`` shifts a pattern through every chain of the routed ECO netlist. ``make eco-links`` reports the new scan links in shift mode: hold at FF at least 31.5 ps.

Compact derivative
------------------

The plan of the compact derivative (release 1.1's function on a die of at most
52,380 um2 at 1.3:1) was read against the requirements and the signed-off
implementation's floorplan, pin, grid and drop figures, for faults against the
budgets and at the limits of the new outline. The specification's "Compact
derivative (release 2.0)" section carries the fixes. Each row is a finding of
that reading, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The east edge has about 196.7 um between the corner keep-outs for 1,950 pins. With each interface on one layer at two tracks a pin, all on M4 take 187.2 um (9.5 um left), while ``pass_out`` on M6 takes 204.1 um and ``remote1`` on M6 210.0 um, so the edge overflows. The plan had put the east interfaces on M4 and M6.
     - serious
     - The east edge is on M4 alone. Each region is sized at 96 nm a pin from its pin count, and the 9.41 um left between the keep-outs of 2 um are the two gaps of 4.705 um (``flow/pins_computed.tcl``).
     - ``make check-pins`` of the compact placed DEF and ``make check-pins-final`` of its final DEF and LEF abstract (``--plan compact``): every east pin inside the die, on M4, on its track and in its region and order. The self-test and the sign-off faults ``compact_east_pin_on_m6``, ``compact_pins_interleaved`` and ``compact_lef_pin_moved`` fail as they should.
   * - D2
     - Three 2 x 2 buffer groups (90.5 x 93.6 um each) need 271.5 um of the 236.6 um west of the east band, so two are stacked, leaving about 9 um between them for the 528-bit pass-through and the groups' logic. Moving the groups cannot remove the pinch, and the only other way across is M6 over the macros, where no repeater can stand.
     - serious
     - The specification states the chosen arrangement with coordinates and its derivation. Both shapes went to global route: the stacked 2 x 2 groups with the buses over them on M5 to M7 and no strap added there, and buffer groups as rows of two facing pairs. The stacked shape is chosen.
     - ``make compact-shapes``: both shapes placed, with a global route of the placed design, the clock tree and the routing stage's global route, with the congestion maps (the compact floorplan record). The stacked shape routed with no overflow and no violation, and the middle hop of the pass-through has +258 ps of setup slack at SS in sign-off's timing of the compact layout.
   * - D3
     - The timing paragraph of the plan named hold at FF only. Release 1.0's ECO stage repaired up to 13.7 ps of hold at SS, and sign-off reads +11.4 ps there.
     - minor
     - Hold at SS and at FF in every mode, as the requirements state. The compact ECO stage repairs both corners to its margins, re-derived from its own correlation with sign-off.
     - Sign-off slack and corners checks of ``signoff/ilminster_rfe_compact.toml`` at both corners in func, mbist and shift.
   * - D4
     - Pin regions computed from the edge lengths for both designs would give release 1.0's east regions as 78.4, 58.2 and 78.4 um long instead of its literal 2 to 80, 82 to 141 and 143 to 222.91 um, so release 1.0's DEF digest, its LEF and the 1.1 frozen check of pins would fail.
     - minor
     - Release 1.0's settings keep the literal regions and outline that built it (``pin_regions frozen`` in ``flow/settings.tcl``); only the compact settings compute their regions.
     - The release run: release 1.0's netlist and final DEF rebuilt bit for bit (``4b3693c52fe74937ad1200208d887f30``), and the 1.1 ECO started from that digest.
   * - D5
     - The 49% standard-cell density of the plan left out the macro halos (about 4,000 um2): 14,150 um2 of cells in 24,500 um2 is 58%, against a placement density setting of 0.62 and about 38% in release 1.0.
     - minor
     - The specification states the density net of the halos (56.6% at placement of 24,145 um2 open to cells) and derives the placement density setting again (0.70).
     - ``make compact-channels``: the density of each channel after placement, in the compact floorplan record.
   * - D6
     - A 7 x 5 checkerboard at 40 um gives 18 VDD and 17 VSS bumps, so the current per bump rises by 17% on VDD and 24% on VSS, not a fifth on both. Release 1.0's 9.62 mV scaled by power density is about 12.0 mV against 12.6 mV.
     - minor
     - The specification states the bump count and the current per rail. The grid keeps both rails within 2% with release 1.0's straps, so the bump pattern is the one change and no strap is added over the stacked pair.
     - Sign-off ir check of the compact layout (1.39% on VDD and 1.21% on VSS) and the compact IR report with its drop map (``handoff/compact/ir_report.txt``). The release run record of release 2.0 shows why the drop stayed below the scaled 12.0 mV: release 1.0's worst point is a rail end, which does not scale with the density (``scripts/ir_hotspots.py``).


Speed grade
-----------

The plan of the speed grade (release 1.1's function at 1.000 GHz in release
1.0's slot, outside port budgets kept in picoseconds) was read against the
requirements, the proposed limits and the signed-off implementation's reports,
for faults in ordinary operation, at mode changes and limits, and against the
budgets. The specification's "Speed grade (release 3.0)" section carries the
fixes. Each row is a finding of that reading, with the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Release 1.0's placed timing shifted to 1.0 ns has seven ends below zero, four in the ack collector, while its routed sign-off shifted the same way has one, the ``remote0_desc_ready`` hop at -24.0 ps. Placement uses ideal clocks, while the port budget counts from the reference register's late-derated insertion and the capture register is clocked early, so the ready hop has about 358 ps of data path at 1.0 ns, not 433 ps. Placement counts point at the wrong paths and could prompt a needless RTL change.
     - serious
     - The design is judged on propagated-clock timing: the clock tree stage with the constraints read after the tree, and sign-off's slack on the first routed build. Every timing stage writes its setup ends below 30 ps with the kinds of both ends, counted by class and unit (``scripts/end_classes.py``, ``make fast-ends``). The specification states each port hop net of the tree. Placement counts justify nothing, and no RTL change was made.
     - The speed grade's run record: after the tree, before its repair, 33 ends below 0 ps and 61 below 30 ps on the first layout (4 and 9 on the final one), none after the tree's repair; sign-off's slack on the first routed build +25.1 ps with one end below 30 ps, and on the final layout +31.9 ps with none (``make fast-port-hops`` for the hops net of the tree). The fault ``fast_end_list_cut`` shows that the count refuses a list cut short.
   * - E2
     - The SLVT check read only the placed DEF. Release 1.0 has 6.5% SLVT at placement but 0.8% in its final DEF, since the clock tree stage swaps most of placement's SLVT repair buffers, so the cap binds the signed-off layout, which no check counted.
     - serious
     - Every design's own checks count the share on its final DEF as well as its placed one (``make check-slvt-final``). Baseline 0.8%; planned at most about 10%.
     - The own checks of all four configurations; the speed grade's final DEF has 1.2% SLVT (6.0% at placement). The sign-off fault ``fast_final_slvt_heavy`` (every other RVT or LVT cell of the final DEF made SLVT) fails the check.
   * - E3
     - Four configurations one after another take about 5.5 hours, and a second clean-clone run of three took 6 h 13 min, so four may take 8 hours. Two whole sign-offs side by side on 15 cores, 48 GB and no swap risk the memory killer.
     - serious
     - Measure one sign-off's peak memory and disk (``scripts/usage_monitor.py`` samples both around each sign-off of the release run); run two at a time only if two fit, never two faults checks together; start the release run early in a session.
     - The speed grade's whole sign-off, with its timeline, peak memory and disk, in its run record. The release run of all four configurations is not yet run (README, weak points).
   * - E4
     - ``cells = 100000`` was commented as a ceiling, but the size check allows 1.5 times the setting.
     - minor
     - The speed grade's limits set ``size_ratio = 1.0``, so 100,000 synthesized cells is the ceiling.
     - Sign-off size check of the speed grade: 70,941 synthesized cells, within the ceiling of 100,000.
   * - E5
     - Useful skew moves the port budgets' reference, the register nearest the mean arrival: 2,000 internal registers made 40 ps later move the mean about 3.4 ps, which comes off every input hop and off the port register spread.
     - minor
     - Useful skew on a few internal registers only, with every ready hop timed again and the mean's shift reported after each change.
     - No register was skewed, so the mean did not move (the speed grade's run record). The clock report of every stage holds the port registers within 30 ps of the mean (12.4 ps at SS and 11.0 ps at FF after the ECO stage), and the sign-off fault ``fast_port_register_late`` fails it.
   * - E6
     - The pin order check accepts either layer of an edge and any offset within a region, and the pin placer chooses the positions, so a re-implementation can move pins while passing, and the block no longer drops into release 1.0's slot.
     - minor
     - Each pin is placed at its release 1.0 position, layer and shape, read from release 1.0's LEF abstract, and the pin check compares the placed and final DEF and the LEF with that abstract pin by pin (``--reference``).
     - ``make check-pins``, ``check-pins-final`` and ``check-pins-selftest`` of the speed grade: 4,019 of 4,019 pins at their reference position and layer; the self-test's pin moved two tracks within its region fails only the comparison, and the sign-off fault ``fast_lef_pin_moved`` fails it.
   * - E7
     - ``func.sdc`` holds the period (1,066.6 ps), ``mbist.sdc`` sources it, and sign-off reads them without the flow's settings, so "the period from the design's settings" and "release 1.0's constraints unchanged" cannot both hold.
     - minor
     - The speed grade has its own constraint files per mode in ``constraints/fast/``, named in its configuration and, as a folder, in its settings; release 1.0's stay as they are.
     - Releases 1.0, 1.1 and 2.0 rebuilt bit for bit with the changed flow (``4b3693c52fe74937ad1200208d887f30``, ``31a8ac9e5eca909fca8de2870ac38e51``, ``993ad2e3c7e299410053a8ed321cb74f``); the speed grade's sign-off timing in func, mbist and shift at every corner.
   * - E8
     - At about 124 mW each VDD bump carries about 9.4 mA instead of 8.7 mA (+7.5%), and the chip's bump and package drop adds to the block's.
     - minor
     - The integration notes state the current per bump.
     - The speed grade's IR report (``handoff/fast/ir_report.txt``) and the integration notes' speed grade section.


RTL faults
----------

Three faults were found in the RTL of every release, at 128 and at 256
contexts, on legal input, and a fourth in the mend of F2. Each row gives the
failing case and the mend, which *Ilminster-RFE Specification* and
*Ilminster-RFE Interface* now state.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - local takes no data, and two 64-beat writes on local offer their 128 beats. The egress port's own path took 126, and the payload pin register took the last two and kept them for the full port. Every later write's beats then waited, whatever its mask, and the ack timer of the write that filled local was armed only when local drained or was fenced (12.2 to 13.2 ticks to the fence instead of at most 8).
     - serious
     - Each egress port reports its free words, and the pins take a beat only once the fan-out has counted room at every port of the writes of the beats in flight and of that beat, so every beat taken reaches its buffers two cycles after the pins and a port holds its full 64 words.
     - ``backpressure``, its full-port part, whose fourth case holds the pins' room check for a write to the full port itself; the macro enable check's monitor that the payload pin register never holds two parked beats.
   * - F2
     - remote1 holds every context but one. That context cycled alone through the FIFO free list and came back with its index and generation after 16 allocations, so local's repeat of an old ack completed the sixteenth write with local in its success mask, though local never acknowledged it.
     - serious
     - Free contexts are taken in index order, passing over held ones, and a context is offered again no sooner than 4 x ``CONTEXTS`` cycles after its previous allocation, so a generation comes round only after 16 x 4 x ``CONTEXTS`` cycles whatever number of contexts is held.
     - ``acks``, its reused-context part; the macro enable check's monitor that no context is freed before its ordering entry is retired.
   * - F3
     - An ack accepted for a context in the three cycles between the timeout scan's read of its waiting mask and the fence pulse was applied, and the port was still fenced with cause ack timeout. A transfer on a blocked port in the cycle that presented its request did not stop that fence either.
     - moderate
     - Every stage of the timeout request drops the ports that an ack accepted for that context answers, and a transfer withdraws the blocked-port request, so only the cycle of the fence pulse may go either way.
     - ``fence``, its last part.
   * - F4
     - 4-beat writes to three replicas at quorum 2, one a slot, with each ack due 130 to 435 cycles after issue, within the 512 cycles that 128 contexts cover. The testbench's spread phase moved 975 beats and 243 descriptors per 1,000 cycles (987 and 246 at 256 contexts with 261 to 870 cycles). Completions, taken lowest index first, and retires, round robin, were each served about once a slot, so a burst of decisions backed them up; contexts were freed after the index order had passed them, and each pass cost a slot.
     - moderate
     - Completions and retires are served oldest first, from the context after the last allocated one in index order, so no context waits behind later ones while a backlog drains.
     - ``workload``, its spread phase, at 128 and 256 contexts.
