Design faults and the layouts built again
=========================================

Three faults broke rules of *Ilminster-RFE Interface* and *Ilminster-RFE
Specification* on legal input, in the RTL of every release, at 128 and at 256
contexts. This record gives their causes, the mends, the testbench parts that
show them, and the four layouts built again from the mended sources. Timing is
at SS in func unless a column says otherwise.

Payload beats held behind a full port
-------------------------------------

The egress port lowered ``buffer_space`` once more than 60 words were kept, so
its own path took 126 beats, and the payload pin register raised
``host_pay_ready`` on room in its skid and on owed beats alone. It took the last
two beats for a full port and kept them, so every later write's beats waited
behind them whatever its mask, and the ack timer of the write that filled the
port was armed only when the port drained or was fenced.

A wider ``SPACE_LIMIT`` would still let the pins take beats that then wait for
a port. Each egress port now reports its free words (a started word counted as
used), its write phase and its open half word. Before the pins take a beat, the
fan-out counts the words that the beats between the pins and the buffers and
that beat take at each port of their writes, by the cycle each arrives in, and
the pins take it only when every such port has them. Every beat taken enters
its buffers two cycles after the pins, the fan-out never stalls a beat (an
assertion in ``fanout``), a port holds its full 64 words, and the buffer
overflow assertion of ``egress_port`` holds with half words in every bench run.

Stale acks matching reused contexts
-----------------------------------

The FIFO free list returned a context after as many allocations as there were
free contexts. With the others held one context cycled alone and repeated its
index and generation after 16 allocations, so local's repeat of an old ack
completed the sixteenth write with local in its success mask.

Contexts are now taken in index order from the last one taken, passing over
held ones, and a context is offered again no sooner than 4 x ``CONTEXTS``
cycles after its previous allocation, so a generation comes round only after
16 x 4 x ``CONTEXTS`` cycles (8,192 at 128 contexts) whatever number is held.
The ack collector stamps each allocation in slots of 4 cycles, which is exact
because allocations come only in C3, and a cooled bit per context, set by the
timer scan, keeps the stamp from wrapping. Three versions failed on the way:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Version
     - Result
   * - FIFO free list, spacing stamped in cycles
     - workload 996 beats and 246 descriptors per 1,000 cycles, below 247: the FIFO reuses contexts out of allocation order, so many come back just short of 4 x ``CONTEXTS`` cycles
   * - Strict index order without passing held contexts
     - three checks of the backpressure and fence runs fail, which reuse freed contexts beside held ones
   * - Index order passing held ones, stamps in cycles
     - 997 and 248; the stamp was checked two cycles before the allocation, so a context in steady use waited one more slot each time
   * - Index order passing held ones, stamps in slots (kept)
     - 1,000 and 250, no payload stall; ack collector 2,988 um2

Fence requests that an answer should withdraw
---------------------------------------------

The timeout request was registered from the scanned context's waiting mask and
fenced the port whatever acks were accepted in the three cycles before the
fence pulse. Each stage of the request now drops the ports that an ack accepted
for that context answers. The blocked-port request, formed in the cycle of the
eighth tick, is withdrawn by a transfer in the cycle that presents it.

Testbench
---------

The bench may have twelve runs at most, so each case ends an existing run: the
full-port cases the backpressure run, the repeated ack the acks run, and the
fence races the fence run. On the RTL of commit abdfed8 they fail:

.. code-block:: text

   ERROR ... cid 0x5f0d (seq 4) took 0 of its 64 beats in 300 cycles while local holds 128 beats of earlier writes
   ERROR ... local read as up 1612 cycles after the last beat of cid 0x5f3b (seq 50) was taken ... within 1168
   ERROR ... completion of cid 0x3553 (seq 145) shows success 001 but only 000 had a success ack accepted
   ERROR ... DROPPED_ACKS_0 reads 0 after local repeated its ack of context 127 generation 0, expected 1
   ERROR ... ack of W against its timeout fence: 3 offsets (-15 -14 -13) gave both outcomes, at most one may
   ERROR ... beat on local against its blocked-port fence: 2 offsets (-2 -1) gave both outcomes, at most one may

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Before the mend
     - After
   * - Write that sends nothing to a full port
     - 0 of 64 beats in 300 cycles (9 of 9 cases)
     - 64 beats in 64 cycles, 7 cycles after its descriptor
   * - Ack timeout of the write that fills local (bound 1,168 cycles)
     - 1,600 to 1,624 cycles
     - 951 to 1,024 cycles
   * - Repeat of local's ack after 16 reuses
     - accepted, completes the sixteenth write
     - dropped and counted
   * - Ack cycles with both outcomes
     - 3 (-15 to -13)
     - none
   * - Transfer cycles of a blocked port with both outcomes
     - 2 (-2, -1)
     - 1 (-1, the cycle of the fence pulse)

All twelve runs pass on the release 1.0 sources and on the patched 1.1
sources, with assertions on, and at 256 contexts; ``fullport`` variant with
local 3 beats short of 128 lies inside the bound on both RTLs, so it only
guards.

A copy of the mended RTL whose payload pins take beats without the ports'
room check (``pay_room`` removed from ``pay_allow`` in ``ingress``) passed
every run of that testbench: none of its cases offered beats for a port that
had no room. The full-port part therefore gained a fourth case (commit
0e3fbc1): with a port stopped after 128 beats, a write to that same port may
have at most two beats taken in 300 cycles, the one word that the port's output
registers hold beside its buffer, and all of them once the port drains. On
the copy without the room check, with the RTL's assertions removed, the case
fails with 64 of 64 beats taken and the buffer overwritten; with them on, the
buffer overflow assertion of ``egress_port`` stops the run. The mended RTL
takes 2 beats at each of the three ports and passes all twelve runs at 128 and
256 contexts and on the 1.1 sources. The RTL of commit abdfed8 takes none
there, so the case guards the mend and does not show the original fault.

The mend also left two mutants that no run at the ports catches (the
testbench's document gives them): a retire step that ends without the order
table's retire done, and the payload skid's second entry. The macro enable
check now binds monitors into the ack collector and the pin registers, since
sign-off's bench may not reach inside the block: no context may be freed
before its ordering entry is retired, and the payload pin register may never
hold two parked beats. All twelve runs pass with them; the check's self-test
fails on the retire mutant as a patch (``acks`` run, context 0 at cycle 398)
and on a copy whose pins ignore the room check and whose fan-out waits for a
full port (``backpressure`` run, the payload register holding two beats at
cycle 29,918).

Layouts
-------

Release 1.0, built again with its frozen pin regions, placed 2,196 of its
4,021 pins elsewhere than its released abstract, because the pin placer follows
the netlist. Its settings now take every pin from ``handoff/ilminster_rfe.lef``,
as the speed grade's do. The gate-level patch of release 1.1 then found no
request net to widen on the new layout: the repair stage folds each port's
request into the gate that forms the fence input, differently on each build.
Release 1.1 is therefore laid out anew from its patched sources by release 1.0's
flow and settings with release 1.0's pins. The mended design synthesizes to
74,839 cells at release 1.0's period (70,935 before the mend), and fills release
1.0's frozen outline to 52.8%; the first mend, with stamps in cycles and a hold
multiplexer on each, filled it to 53.3% and failed the floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Release
     - Final DEF (md5)
     - Setup, hold FF, hold SS (flow)
     - Power, drop VDD and VSS (IR)
     - Own checks
   * - 1.0
     - ``264ca26003b6db59e726ba7efe8d28bd``
     - +49.3, +8.2, +19.7 ps
     - 117.1 mW, 1.35%, 1.04%
     - pass
   * - 1.1
     - ``e6442a804b9dffee110aeaa1a8cd1950``
     - +38.0, +8.1, +8.3 ps
     - 117.3 mW, 1.50%, 1.04%
     - pass
   * - 2.0
     - ``01e89e826cb323bed61e2505a5dccffb`` (``d510cddb8cd07507660422b0857caf41`` before the port buffer step below)
     - +38.5, +9.2, +9.8 ps (+34.5, +9.0, +11.3 before)
     - 118.0 mW, 1.58%, 1.22%
     - pass (utilization 66.3% against 65.3%, at the check's 1% edge)
   * - 3.0
     - ``553b56ed90062f3503978c19f223ceee``
     - +28.3, +11.1, +15.7 ps
     - 125.1 mW, 1.47%, 1.11%
     - pass

Every final detailed route ended with no violation. The first flow runs on
intermediate sources are not listed; one of them, release 1.0 with the
picker's search and the generation read in one cycle, read +33.1 ps in the
flow with that path the worst, which the registered candidate and the
registered search mask then removed.

Sign-off
--------

Release 1.0's recorded whole sign-off (``signoff run
signoff/ilminster_rfe.toml --record``, 48 minutes) ended in SIGNOFF PASS with 30
checks passed and 30 of 30 faults caught:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   setup/func/SS 0.053296 ns (at least 0), remote1_data_ready to u_port_control.fence_cause[2][1]$_DFFE_PP_/D
   hold/func/FF  0.006045 ns (at least 0), u_egress_local.u_buffer2.rdata[74]$_DFF_P_/QN to u_egress_local.hold_data[74]$_DFF_P_/D
   PASS  mutants      2 of 2 items passed
   all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS ilminster_rfe: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup path is the new withdrawal of the blocked-port request, from
``remote1_data_ready`` to the fence cause register. Of the five surviving
mutants, two are the memory test path survivors of earlier releases. The stuck
bit in the wrapped search of the free contexts is now caught by the
backpressure run (commit b17c6d1, after this sign-off). The payload skid's
second entry is no longer filled, since the fan-out never stalls a beat, and a
retire that skips its wait for the ordering clear is no longer seen, since a
freed context reaches the allocation head a few cycles later at the earliest
and only after its reuse spacing; no proof was run for either.

The speed grade's recorded whole sign-off (``signoff run
signoff/ilminster_rfe_fast.toml --record``, 51 minutes, memory in use up to
37.4 GB) ended in SIGNOFF PASS with 30 checks passed and 6 of 6 faults caught:
setup +38.1 ps at 1.000 ns, with the payload pins' new room check the worst
path (``u_fanout.read_pointer[0]`` to ``u_ingress.u_pay_skid.pin_ready``), hold
+7.9 ps at FF and +14.8 ps at SS, port register spread 15.1 ps, 125.1 mW, drop
1.47% and 1.11%, DRC in 138 of 690 windows. It ran on the testbench before the
wrapped-pick part, and its mutation check left the same five survivors.

Releases 1.1 and 2.0 had ``signoff run CONFIG --only slack,electrical`` on
their new layouts. Release 1.1 passed both checks: setup +38.9 ps (from
``remote1_data_ready`` to the hold register's clock gate of ``remote1``), hold
+5.0 ps at FF and +9.9 ps at SS. Release 2.0 passed slack (+33.2 ps, hold +5.9
and +15.4 ps) and failed electrical:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: remote0_data_ready
   SIGNOFF FAIL ilminster_rfe_compact (not signed off): 1 passed; failed: electrical

In the final netlist of release 2.0 an AND2, an OR2 and a hold buffer
(``rebuffer24276``, ``HB1xp67``) read ``remote0_data_ready`` directly, with no
input buffer ahead of them, while release 1.0's port drives a ``BUFx6f``.

Port buffers kept through repair
--------------------------------

The port buffer was gone already in the placed netlist of release 2.0: the
placement stage's setup repair (``Removed 1241 buffers``) had taken out the
buffer that ``buffer_ports`` put behind ``remote0_data_ready``. A scan of every
stage's database for signal ports whose net meets a cell other than a buffer or
an inverter found, besides the clock and ``scan_en`` before the tree:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layout and stage
     - Ports meeting logic
   * - 1.0, 1.1 and 3.0, placed, after the tree and final
     - none
   * - 2.0, placed
     - ``pass_in[106]`` (buffered again by the tree stage's repair) and ``remote0_data_ready``
   * - 2.0, after the tree and final
     - ``remote0_data_ready``

Release 1.0's passing layout has inverters alone behind some ``pass_in`` ports,
so the scan counts inverters as buffers, as sign-off's check does. The flow
(commit 66eb15a, ``flow/port_buffers.tcl``) now runs that scan after the repairs
of placement, the clock tree and the global routes, gives each port found a
``BUFx4f`` beside its pin, held out of later repair, and stops the ECO stage if a
port is still bare; the ECO stage's check fails on the old final database of
release 2.0 (``1 ports meet logic with no buffer: remote0_data_ready``).
Release 2.0 rebuilt with it got buffers on ``remote0_data_ready`` and
``pass_in[106]`` at placement and none later, and reads setup +38.5 ps and hold
+9.2 ps at FF and +9.8 ps at SS in the flow. Releases 1.0 and 1.1, rebuilt in
a clean clone of that commit, and release 3.0, rebuilt in the working
checkout, gave their final DEFs bit for bit (``264ca260...``, ``e6442a80...``,
``553b56ed...``), so their layouts and sign-offs stand.

Whole sign-offs of the final layouts
------------------------------------

Each release then had a recorded whole sign-off (``signoff run CONFIG
--record``) on its final layout, one at a time.

Release 1.1 (layout ``e6442a80...``, the files of commit 66eb15a, on the
testbench before the fourth full-port case) ran from 11:35 to 12:51 UTC on
2026-12-25 beside the layout rebuilds above, 76 minutes, and ended in SIGNOFF
PASS with 30 checks passed (antenna, levels, faults and record not
applicable; its configuration lists no faults of its own). Setup +38.9 ps
(``remote1_data_ready`` to the clock gate of ``remote1``'s hold register), hold
+5.0 ps at FF and +9.9 ps at SS, 117.3 mW, drop 1.50% and 1.04%, port register
spread 17.6 ps, DRC in 138 of 690 windows, mutants 93.3% and 85% with five
survivors: the two memory test path ones, the retire step, the payload skid's
second entry, and the stuck bit in the wrap-around search (survivor 6). Its
design, bench, coverage, mutants and gatesim checks then ran again on the final
testbench (``signoff run signoff/ilminster_rfe_1_1.toml --only
design,bench,coverage,mutants,gatesim --out build/signoff-1_1-bench``, 14:49 to
15:09 UTC): all five passed, SIGNOFF PARTIAL, mutants 96.7% and 85% with four
survivors, survivor 6 now caught. That run went on beside a whole sign-off of
release 1.0, and the machine ran out of memory: the out-of-memory killer ended
the 1.0 run's main process (26.7 GB) ten minutes in, so release 1.0 was
started again alone.

Release 2.0's first whole run (files of commit a4501d9, layout
``01e89e82...``) passed 29 checks and ended in SIGNOFF FAIL on its rtl check:
the kernel's out-of-memory killer ended that check's Yosys (6.4 GB) while a CI
run went on beside it. Run again alone from 13:57 to 14:47 UTC (49 minutes,
largest process 22.2 GB), it ended in SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   setup/func/SS 0.043138 ns (at least 0), remote0_data_ready to u_egress_remote0.u_hold_gate.u_icg/ENA
   hold/func/SS  0.014347 ns (at least 0), u_egress_remote0.u_buffer3.u_macro/rd_out[93] to u_egress_remote0.u_buffer3.rdata[93]$_DFF_P_/D
   PASS  mutants      2 of 2 items passed
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  faults       8 of 8 items passed
   SIGNOFF PASS ilminster_rfe_compact: 30 passed; not applicable: frozen, antenna, levels, record

Hold at FF is +4.7 ps, power 118.0 mW, drop 1.58% and 1.22%, port register
spread 17.4 ps, DRC in 114 of 567 windows. The four survivors are the two
memory test path ones, the retire step and the payload skid's second entry.

Release 1.0 (layout ``264ca260...``, the files of commit e54fc71, the final
testbench) ran alone from 15:11 to 16:16 UTC, 65 minutes, largest process
26.1 GB, and ended in SIGNOFF PASS with 30 checks passed and 30 of 30 faults
caught. Its layout figures equal those of its run at commit cb62d9a: setup
+53.3 ps, hold +6.0 ps at FF and +21.9 ps at SS, 117.1 mW, drop 1.35% and
1.04%, port register spread 17.9 ps, DRC in 138 of 690 windows. Mutants 96.7%
and 85%, with the four survivors of release 2.0's run; survivor 6 is caught.

The speed grade's whole sign-off stands from commit f4b8036 (its layout is
unchanged, ``553b56ed...``), on the testbench before the wrapped-pick part.
Its design, bench, coverage, mutants and gatesim checks ran again on the
final testbench, alone, from 16:18 to 16:32 UTC (``signoff run
signoff/ilminster_rfe_fast.toml --only design,bench,coverage,mutants,gatesim
--out build/signoff-fast-bench``): all five passed, SIGNOFF PARTIAL, coverage
99.8% and 99.4%, mutants 96.7% and 85% with the same four survivors.

CI
--

``.ci/run`` with an empty HOME passed in a clean clone of commit c60b90f in
25 minutes 23 seconds (16:33 to 16:58 UTC), with nothing else running. It also
passed at commit 2ee9ee5 in 32 minutes 16 seconds (13:04 to 13:37 UTC),
beside the first whole sign-off of release 2.0 above. Earlier it passed at commit 293059c in 23 minutes 53
seconds beside two hand-off IR runs. The first attempt, at f44abaf, failed the
design check: the bench had fifteen runs, and sign-off allows twelve.

Not run
-------

No release run of the four configurations (``make signoff``) was made on
these sources. The DRC of each final layout covered the windows of one draw,
the run's own. Releases 1.1 and 3.0 have no whole sign-off on the final
testbench, only the partial runs of their testbench checks.
