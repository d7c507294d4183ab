Ilminster-RFE Specification
===========================

Ilminster-RFE is the write-replication fan-out engine of a 400 GbE NVMe-oF
target DPU, which carries two of them, one per network port. Each mirrored
write arrives as a 128-bit descriptor on ``host_desc`` and a stream of 512-bit
payload beats on ``host_pay``. The block looks up the volume's replica mask and
quorum, holds back a write whose 4 KiB block already has a write in flight,
allocates a write context, and sends a descriptor and the beats to each live
replica port: ``local`` on the south edge, ``remote0`` and ``remote1`` on the
east edge. When the volume's quorum of replicas has acknowledged, one NVMe
completion goes back on ``host_cpl``. A 528-bit bus of the RDMA receive path
crosses the block from west to east through exactly two register stages.

The block is flat, synchronous to one clock ``clk`` at 937.5 MHz, and built on
ASAP7 with about 50,000 cells and 19 SRAM macros, memory BIST and full scan.
The ports, formats, registers and the outcome wherever requests meet are given
in *Ilminster-RFE Interface*, which the testbench follows. This document gives
the design behind them and the plan for its implementation.

The clock follows from the payload rate. 400 Gb/s over 512-bit beats is
781.25 million beats per second, and 20% for headers and bubbles brings it to
937.5 MHz at one beat per cycle. One descriptor per slot of 4 cycles gives the
same rate for writes of 4 beats, the shortest write that the sustained rate is
planned for.


Units
-----

The top ``ilminster_rfe`` instantiates all units flat. Each unit is one module
in its own file, and the common sizes, field positions and status codes are in
``rfe_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - Unit
     - Instance
     - Job
     - Memories
   * - ``reset_pipeline``
     - ``u_reset_pipeline``
     - Samples ``rst_n`` through two registers and holds the functional logic in reset during the memory test
     -
   * - ``ingress``
     - ``u_ingress``
     - Registers both host streams at the north pins and passes descriptors to the descriptor pipeline and beats to the fan-out
     -
   * - ``descriptor_pipeline``
     - ``u_pipeline``
     - Runs the 4-cycle descriptor slot, decodes configuration descriptors and register accesses, and builds the completions of configuration and refused descriptors
     -
   * - ``volume_table``
     - ``u_volume_table``
     - One 64-bit entry per volume
     - 1 x 128x64
   * - ``order_table``
     - ``u_order_table``
     - In-flight 4 KiB blocks in four skewed ways and an overflow store, lookup, compare, insert and retire
     - 4 x 256x32
   * - ``context_table``
     - ``u_context_table``
     - Write contexts as one 128-bit word each, and the free contexts
     - 2 x 256x64
   * - ``fanout``
     - ``u_fanout``
     - Queues issued writes and copies each beat to the ports of the write's beat mask
     -
   * - ``egress_port``
     - ``u_egress_local``, ``u_egress_remote0``, ``u_egress_remote1``
     - Descriptor queue, 128-beat buffer, output registers and the blocked-port check of one replica port
     - 4 x 64x256 each
   * - ``ack_collector``
     - ``u_ack_collector``
     - Takes the three ack streams, keeps the per-context ack state in flip-flops, counts the quorum and requests retire
     -
   * - ``completion``
     - ``u_completion``
     - Queues completions and drives ``host_cpl``
     -
   * - ``port_control``
     - ``u_port_control``
     - Port up and fence state, the coarse timer and ack timeouts, the registers and counters
     -
   * - ``pass_through``
     - ``u_pass_through``
     - Two register stages from ``pass_in`` to ``pass_out``
     -
   * - ``mbist_controller``
     - ``u_mbist_order``, ``u_mbist_context``, ``u_mbist_local``, ``u_mbist_remote0``, ``u_mbist_remote1``
     - March C- on one group of macros
     -
   * - ``sram_128x64``, ``sram_256x32``, ``sram_256x64``, ``sram_64x256``
     - ``u_volume``, ``u_way0`` to ``u_way3``, ``u_context_lo``, ``u_context_hi``, ``u_buffer0`` to ``u_buffer3``
     - Macro wrapper with the BIST collar and the read capture register
     - the macro, ``u_macro``
   * - ``clock_gate``
     -
     - Wrapper of the kit's integrated clock gate, with ``scan_en`` as its test enable
     -

Each SRAM sits behind its wrapper. The collar is one 2:1 multiplexer ahead of
each macro input, selected by a register in the BIST controller. The macro's
read data goes straight to a capture register in the wrapper, which the
functional logic and the BIST controller both read. A read issued in cycle *t*
is in that register during *t* + 2, and a write in cycle *t* is seen by a read in
*t* + 1.


Descriptor slot
---------------

The descriptor pipeline takes one descriptor per slot of four cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - C0
     - Read the volume entry and one entry of each ordering way, each way at its own index
   * - C1
     - The macros deliver the read data into their capture registers
   * - C2
     - Compare the four tags and the overflow store, choose a free way or overflow slot, take the next free context, and check the reasons to wait
   * - C3
     - Write the ordering entry and the context word, push the egress descriptors, issue the write to the fan-out, send a completion that is due at once, and apply a configuration or register write

A WRITE waits when an in-flight entry matches its volume and block in any way or
in the overflow store, when its four candidate entries and the overflow store
are all taken, when no context is free, when the descriptor queue of a live port
is full, or when the fan-out's issue queue is full. A configuration or refused
descriptor waits while the completion queue is full. A descriptor that waits
stays at the head and repeats its lookup in the next slot, and nothing passes
it, so each port sees writes in host order.

A configuration write lands in C3, and the next slot's C0 reads the new entry.
The ordering macros are idle in C1 and C2, so the retire of a finished write
clears its entry in one of those cycles. The compare in C2 uses the way data
read in C0 and the overflow store as it stood at the start of C2, so a clear in
C1 or C2 of the slot that reads the same entry is not seen. The write then
waits one more slot and never passes.

The live mask of a write is sampled in C2 as its volume mask AND the port up
mask, and the wait checks use it. In C3 it is taken again as the C2 mask AND the
port up mask of that cycle, and the descriptor push, the beat mask, the live
mask given to the ack collector and the failed mask all use the C3 mask. This
keeps a fence between C2 and C3 from pushing a descriptor to the fenced port.
The ports of the volume mask that are not in the C3 mask count as failed at
issue.

A WRITE with an illegal offset or length or an invalid volume takes no
context, is issued to the fan-out with an empty mask so that its beats are
consumed and dropped, and completes with an error from the head. A WRITE whose
live mask is empty at C2 still waits for a matching ordering entry and a free
context like any write, then takes neither and completes with Invalid
Namespace in the same way. If the mask becomes empty only at C3, the write
keeps the context chosen at C2, completes with Invalid Namespace and retires at
once. A WRITE whose C3 mask cannot reach the quorum is issued, and its Write
Fault completion is sent at once.

Ordering table
~~~~~~~~~~~~~~

The ordering table is skewed-associative. Each of the four way macros is
indexed by its own hash of the volume and 4 KiB block number, and the tag is a
further hash of the same key. A 32-bit entry holds a valid bit, the context
index and a partial tag in the remaining bits. A write to a block always finds
the entry of an earlier write to that block, because that entry sits at the
index that way computes from the same key. A different block can match a
partial tag only by chance, which makes a write wait but can never let two
writes to one block pass each other.

The key is the 55-bit value {volume, block}, taken as seven bytes with byte 0
holding block bits [7:0] and byte 6 holding the volume. The index of way *w*
(0 to 3) is the XOR of the seven bytes, byte *i* rotated left by
*i* x (2\ *w* + 1) mod 8 bits. The 23-bit partial tag is key bits [22:0] XOR
key bits [45:23] XOR key bits [54:46]. The hashes are computed once, when a
descriptor enters the head, and kept for its repeated lookups.

A write takes the first free one of its four candidate entries. When all four
are taken, it goes into the overflow store, 8 entries in flip-flops that hold
the full key and are compared in C2 with the four ways. The retire of an
overflow entry takes its slot from the context word, so the store holds no
context index. With all 128 contexts in flight the four ways are an eighth full
on average, and the chance that four independent candidates are all taken is
at most 0.125 to the fourth power, about 0.02%, since the product is largest
when the ways are equally full. More than 8 writes in the overflow store at once
is then far rarer than a one in a million event, and it costs only a wait.

The context word records the way or overflow slot and the index of the entry,
so a retire clears exactly that entry.

Contexts
~~~~~~~~

A write context is one 128-bit word spread over the two 256x64 macros, which
are read and written together.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - host command ID
   * - [26:16]
     - ordering location: bit 10 set for the overflow store, bits [9:8] the way, bits [7:0] the index or overflow slot
   * - [31:28]
     - generation
   * - [38:32]
     - volume
   * - [41:39], [44:42]
     - live mask, failed mask
   * - [46:45]
     - quorum
   * - [53:47], [59:54]
     - length, offset
   * - [111:64]
     - block number

``CONTEXTS`` is 128. The trial synthesis at 128 and 256 contexts gave 70,935
and 95,675 cells, and 128, the accepted size nearest the planned 50,000 cells,
was chosen. The design is about half as large again as that estimate, mostly
in the ack collector's per-context state and the egress data registers, and the
README gives its current count. The macros allow
up to 256. At 128 contexts the store covers a replica round trip of 8,192
cycles at one 4 KiB write per 64 cycles, and 512 cycles at one 4-beat write per
slot.

The context table keeps a free flag and the next generation of every context,
and the initialisation sweep frees all contexts at generation 0. Free contexts
are taken in index order from the last one taken, passing over held ones. A
context is freed only when its ordering entry has been cleared, its completion
has been accepted on ``host_cpl`` and its last beat has been buffered at every
live port or dropped, and its generation is incremented on the way. A held completion
port therefore backs up into context allocation instead of overwriting a
command ID. The beat condition is needed because ``beats_done`` names the
context by index alone, so a context reused before the old write's last beat
arrived could be armed by that beat and time out the replicas of the new write.

Generation width
~~~~~~~~~~~~~~~~

The generation is 4 bits. A context is freed only when each of its live ports
has answered or been fenced. A later ack from a port that answered is a repeat,
and a later ack from a fenced port is dropped until bring-up, which software
performs only after it has resynchronised the replica. Acks already on the wire
can still arrive after a bring-up, and the generation and answered checks drop
them, as they do a repeated or stray ack from a replica that is in error.
The ack collector stamps every allocation, and the context table offers a freed
context again no sooner than 4 x ``CONTEXTS`` cycles after its previous
allocation (512 cycles at 128 contexts), the time of ``CONTEXTS`` allocations at
the full descriptor rate. Its generation therefore comes round only after
16 x 4 x ``CONTEXTS`` cycles, so such an ack can match a reused context with the
same generation only when at least 8,192 cycles at 128 contexts (the time of
2,048 allocations at the full rate) fall between the allocation that it answers
and its arrival, whatever number of contexts is held. While every context is in
use, the index order reuses each one after exactly ``CONTEXTS`` allocations, so
the spacing costs no rate as long as each context is free again within
4 x ``CONTEXTS`` cycles of its allocation. Completions and retires are served
oldest first (section Acks, completion and fencing), so that a context is freed
a bounded time after its last ack even when acks come back out of allocation
order, and the frees keep that pace whenever the round trips lie within what
the contexts cover. A context still held when the index order reaches it is
passed over, and the next one then waits out its own spacing, which costs
about one slot. The spacing also delays allocation while some contexts stay
held and the others are reused sooner: a single free context, for example, is
offered once every 512 cycles at 128 contexts.


Fan-out and egress
------------------

The fan-out keeps a queue of issued writes, each with its beat count, its beat
mask and whether it holds a context. The
payload moves only after the write's C3. Each beat goes to each port of the
head write's beat mask, and ``host_pay_ready`` is high only while that write
needs beats and all ports of its beat mask have room. A write with an empty mask
consumes its beats at one per cycle. Each egress port reports its free words,
counting a started word as used. Before the payload pins take a beat, the
fan-out counts the words that the beats between the pins and the buffers and
that beat can take at each port of their writes, from the cycle in which each
will arrive there. The pins take the beat only when every such port has that
many words free. Every beat that the block takes therefore enters the buffers
of its ports two cycles after the pins take it, and a full port holds back only the
beats of its own writes. The pins take no beat while a write with no beats
lies among the next three, because popping it delays the beats behind it. The beat is registered once per port group
to split the fan-out to three ports and twelve buffer macros.

Each egress port packs its beat stream into 1,024-bit words of two beats
without regard to write boundaries. It writes one word into its four 64x256
macros (256 bits each) on even cycles and reads one on odd cycles, so the
single-port macros carry one beat per cycle each way. A half-filled word is
written only when the next beat has not arrived by its write cycle. That can
happen only after a bubble in the input, so no rate is lost. Each half word
keeps a last flag of its own for ``<port>_data_last``, and beats always leave in
order. The buffer holds 128 beats, 64 words. Its output registers hold one
more word, the beat on the data pins and the other half of its word, so a port
that takes no beats holds 130.

When port *p* is fenced, the fan-out clears bit *p* of the beat mask of each
write in its queue, including the one whose beats are moving, and the egress
port flushes its descriptor queue and buffer. For every write that holds a
context, the fan-out reports ``beats_done`` once the last beat has entered the
buffer path of all ports still in its beat mask, or has been dropped because
that mask is empty.


Acks, completion and fencing
----------------------------

The ack collector keeps, per context and in flip-flops, the live mask, the
quorum, an answered bit and a success bit per replica, the generation, a
completed flag and the timer state. The three ack streams can update the same or
different contexts in one cycle, and acks for one context in one cycle are
merged. The collector sends a completion once the successes reach the quorum,
or a Write Fault once the quorum can no longer be reached. It asks the
descriptor pipeline to retire the context when every live replica has answered
or been fenced, and frees the context when that retire is done, the completion
has been accepted and ``beats_done`` has been reported. The 256-entry state is
read through a pipelined multiplexer because the read and the update do not fit
one cycle.

Completions and retires are served oldest first: each pick takes the first due
context after the last allocated one in index order, else the first due one,
which is the order of allocation while contexts are allocated in index order.
Each is served about once a slot (a completion reads its write's command ID
through the context table's shared port, and a retire reads the ordering
location there and clears it in the ordering table), which matches the
descriptor rate; in oldest-first order a burst of decisions then delays no
context beyond the time that the contexts cover while the round trips lie
within it.

``port_control`` holds the port up mask, the fence logic, the tick counter, the
register file and the counters. A tick is a pulse every TIMEOUT_TICK cycles.
A context's ack timer is armed by ``beats_done``, so a blocked port or a host
that withholds payload cannot time out the healthy replicas of a write. A scan
over the contexts, one per cycle, fences each live replica that has not
answered once a context has seen 8 ticks since arming. The timeout fires
between 7 and 8 ticks after arming plus up to ``CONTEXTS`` cycles of scan. An
egress port that has held data for 8 ticks without a transfer asks for its own
fence, and an accepted error ack fences its port. A request formed before
an event that answers it is withdrawn for that port up to the cycle before the
fence pulse. An ack accepted for the scanned context drops its port from the
timeout request, and a transfer on a blocked port drops that port's request,
so an ack or a transfer before the fence pulse keeps the port up. A fence pulse in cycle *t*
applies to everything issued in cycle *t* or earlier, and the port is down from
*t* + 1. A request is taken only while its port is up and not in its fence
pulse, so each fence is one pulse and is counted once. FENCE_STATUS keeps the
requests of that cycle as the cause bits, so two causes in one cycle set both.

From release 1.1 a write to PORT_FENCE fences each port whose bit is set, as a
fourth cause (FENCE_STATUS bit 19). Its request is taken straight from the
register write in C3 of the slot, not from the registered decode that the other
registers use. The fence pulse then comes in C0 of the next slot and
``port_up`` falls in its C1, where that slot's register read is formed. The
host fence is therefore visible from the next slot. A CONFIG_READ of
PORT_STATUS there shows the port down, and a WRITE there, whose live mask is
taken in C2, is issued without it. The completion of the PORT_FENCE write
leaves the head in the same C3 and is offered on ``host_cpl`` two cycles later
at the earliest, the first cycle in which the port's egress valids are low.

A fence keeps host order at a slow replica, because no later write reaches it
while an earlier one may still be outstanding there. A write to PORT_STATUS
brings the port back up after software has resynchronised the replica.


Reset
-----

``rst_n`` passes through a two-register pipeline and resets the whole block,
which is one clock domain. Only control state is reset (valids, pointers,
counters and state machines), never data, and no register has an asynchronous
reset. After reset an initialisation sweep of 256 cycles clears the volume
table and the four ordering ways in parallel and frees every context. The
valid and ready outputs stay low until the sweep ends. The two pass-through
stages have no reset. While ``mbist_start`` is high the functional logic is
held in reset, and when it falls the block runs the same sweep.

A macro is enabled only in a cycle that reads or writes it for the function
or the memory test, since each access costs the macro's read or write energy.
Three rising edges in a row with ``rst_n`` sampled low put the functional
logic and the memory test in reset, so from the next rising edge no macro
acts, up to and including the first edge at which ``rst_n`` is sampled high
again.


Memory BIST
-----------

Five controllers test the 19 macros in parallel, each group from a controller
in the channel of its group:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Controller
     - Macros
     - Words
   * - ``u_mbist_order``
     - four ordering ways, 256x32
     - 256
   * - ``u_mbist_context``
     - two context macros, 256x64, and the volume macro, 128x64
     - 256 (volume 128)
   * - ``u_mbist_local``
     - four ``local`` buffer macros, 64x256
     - 64
   * - ``u_mbist_remote0``
     - four ``remote0`` buffer macros, 64x256
     - 64
   * - ``u_mbist_remote1``
     - four ``remote1`` buffer macros, 64x256
     - 64

March C- runs ten operations per word: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0). Each operation takes one cycle, so the
longest group of 256 words takes 2,560 operation cycles, about 2,600 with the
read pipeline and the turns between elements, against the limit of 40,000.
The controller drives the collar from registers and compares from the
wrapper's capture register, so the test runs at speed through the same read
path as the function. A controller that has finished its last element
leaves its macros disabled, so no macro acts at a rising edge that follows
one with ``mbist_start`` and ``mbist_done`` sampled high.


Scan
----

Every flip-flop is a scan flip-flop without asynchronous reset, and every
clock gate is the kit's integrated clock gate with ``scan_en`` as its test
enable. The scan ports stand in the RTL with ``scan_in`` unconnected and
``scan_out`` tied low. The flow swaps the flip-flops for scan flip-flops after
the floorplan and stitches 16 chains by location after global placement, each
within 10% of the mean length, and writes the chain list. The pass-through
stages and the port registers are on the chains like the other flip-flops.

Once the clock tree is built, the flow orders each chain again, keeping its
members and its first and last flip-flop. It visits the flip-flops one clock
net at a time, in the order in which the stitched chain first reaches each
net, so that a shift path seldom joins two leaves of the tree. A shift path has
no logic, and where the capturing leaf is clocked later it needs hold buffers.
A chain stitched by location alone crosses between leaves many times, and its
shift paths then take a large share of the hold buffers. The flow writes the
new order as a second chain list, which the netlist checks and the hand-off
use.


Clock
-----

One clock tree from ``clk`` at the middle of the south edge feeds all
registers, clock gates and SRAM clock pins. The SRAM clock pins hang on the
register tree, not on a tree of their own. Registers on port paths must arrive
within 30 ps of the mean arrival at every corner, so the tree is balanced over
the whole die. There is no divided or generated clock.

The SRAM views are typical only and ask for 50 ps of hold at every corner. A
scan flip-flop and the collar give about 40 ps at FF, which with the 8 ps of
hold uncertainty leaves each SRAM input 15 to 25 ps short. The plan meets this
with hold buffers in the macro channels, between the collar and the macro pin.
The buffers spend setup slack on paths that have the whole cycle less one
multiplexer, and the SRAM clock pins stay on the register tree instead of
being clocked early by a fixed amount. The macros have 3,557 inputs (12 x 264, 4 x 42, 2 x 74
and 73). HB4xp67 adds about 34 to 42 ps at FF for a light load, so one per
input covers the shortfall, which gives about 3,560 buffers and 360 um2 at
most. The clock tree stage hangs each SRAM clock pin, through a buffer of its
own, on the input of its nearest leaf buffer or of one above it: the lowest
that gives 15 ps of hold at FF while setup at SS keeps 100 ps. So the SRAM is
clocked a little ahead of the registers that feed it, and most inputs meet
hold without a buffer. The stage counts the hold buffers in front of SRAM
inputs alone. That count follows the tree and varies from layout to layout.


Power grid
----------

Standard-cell rows get M1 and M2 followpins. Each of M5 to M9 carries straps
of both nets, each layer joined only to the next, so that no via stack crosses
a layer whose pad would break the maximum width of M4 or M6.

=====  ==========  ================  ==========================================
Layer  Width (um)  Pitch a net (um)  Joined to
=====  ==========  ================  ==========================================
M1     0.018       row               M2
M2     0.018       row               M1, M5
M5     0.216       5.4               M2, M6
M6     0.288       10.8              M5, M7
M7     0.544       10.8              M6, M8
M8     1.6         5.4               M7, M9
M9     1.6         5.4               M8, bumps
=====  ==========  ================  ==========================================

Over each SRAM, 0.216 um M5 straps at 2.16 um cross its M4 supply pins and join
the M6 straps above. M8 and M9 carry power only.

Two parts of the drop set these sizes. The followpins are 0.018 um wide, so a
cell's current runs along its rail to the nearest M5 strap of its net at about
28 ohm/um. A cluster of clock buffers that draws 60 uA 2.7 um from a strap
loses about 4.5 mV on its rail, which is why the M5 straps stand twice as close
as those of M6. From each bump the current spreads through M9 and M8 first, and
M9 has 0.4 ohm a square, so the mesh is as wide as the deck's spacing of 1.0 um
between wide straps allows.

The feed points are fine-pitch copper pillar bumps (micro-bumps) on a 40 um
square grid centred on the die, VDD and VSS alternating in a checkerboard, each
a 16 um square pad on M9 that feeds the M9 straps under it along the 16 um it
covers. C4 bumps, at 130 um pitch and more, cannot give this grid. The frozen
die of 291.1 x 224.9 um holds 7 x 6 whole pads, 21 on each rail, whose outer
rows and columns stand 12.5 um and 25.6 um inside the die edges. The grid is
centred because the chip's bump map continues past the block's edges, so that
cells at the edges
lie no further from a bump row than cells inside the grid.

Static drop must stay within 2% per rail (12.6 mV at 0.63 V) at the slow
corner, with each 64x256 macro at 2.0 mW and every other macro at 1.0 mW, which
puts 31 mW in the macros. In a hierarchy the IR-drop limit is shared out
between levels, because their drops add. The 2% is this block's share, measured
from its bumps, and the chip keeps the rest of its budget for the package and
bump network.


Floorplan
---------

The outline is a rectangle 1.3 times wider than high at 52% starting
utilisation. It is fixed at RTL freeze from the synthesized cell area and the
macro area. RTL freeze is declared at the RTL of commit 28e83f4: the frozen
outline is a die of 291.114 x 224.910 um (65,474 um2) around a core of
286.794 x 220.590 um, 52% utilized by the synthesized cells and the macros at
1.3:1. The figures below from before the freeze are planning figures.

.. list-table:: Macro area from the platform LEF sizes
   :header-rows: 1
   :widths: 20 30 10 20 20

   * - Macro
     - Size (um)
     - Count
     - Each (um2)
     - Total (um2)
   * - 128x64
     - 16.72 x 21.6
     - 1
     - 361.2
     - 361.2
   * - 256x32
     - 8.36 x 42.0
     - 4
     - 351.1
     - 1,404.5
   * - 256x64
     - 16.72 x 42.0
     - 2
     - 702.2
     - 1,404.5
   * - 64x256
     - 33.25 x 46.8
     - 12
     - 1,556.1
     - 18,673.2
   * - all
     -
     - 19
     -
     - 21,843.3

At 50,000 cells, with about 30% of them scan flip-flops (SDFHx1 is
0.36 um2) and the rest averaging about 0.08 um2, the cells take about
8,300 um2. With the macros that is 30,150 um2, which at 52% needs
58,000 um2, a die of roughly 275 x 211 um. Trial synthesis replaces the cell
estimate.

Macros have all their pins on one short edge on M4 and block M1 to M4 only, so
they are placed at R0 (pins west) or MY (pins east) and nothing else. A group is
two facing columns, MY on the left and R0 on the right, around a channel that
holds the collars, the capture registers, the group's logic and its BIST
controller. The plan places the groups from the data flow:

* the four ordering ways form a 2 x 2 block in the north, west of centre, with
  the four-way compare in its channel,
* the two context macros and the volume macro form a facing pair beside it,
* the ``local`` buffers form a 2 x 2 block in the south-west,
* the ``remote0`` buffers form a 2 x 2 block in the north-east,
* the ``remote1`` buffers form a 2 x 2 block in the south-east,
* a band about 20 um wide along the east edge holds the east port registers and
  no macro.

Beats leave the ingress at the north centre as single 512-bit beats to each
group, and each group pairs them locally. The pass-through crosses at mid-height
through a channel between the north control row and the ``local`` group, and
between the two remote groups. Its first stage sits at the west edge and its
second in the east band, so the middle hop has a whole cycle for wires on M4
and M6 with repeaters in the channel.

::

          host_desc       host_pay       host_cpl
   +----------------------------------------------------+
   |           +--------+ +---------+   +----------+ e  |
   |           | order  | | context |   | remote0  | a  |
   |           | ways   | | volume  |   | buffers  | s  |
   |           +--------+ +---------+   +----------+ t  |
   | stage 1 ===== pass-through channel ========= stage 2
   | +----------+                       +----------+ b  |
   | | local    |                       | remote1  | a  |
   | | buffers  |                       | buffers  | n  |
   | +----------+                       +----------+ d  |
   +----------------------------------------------------+
        local streams, test pins, clk, rst_n

Pins are placed by edge. The counts follow from the port list:

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Length per pin
   * - north
     - ``host_desc`` (130), ``host_pay`` (514), ``host_cpl`` (130)
     - 774
     - 355 nm
   * - south
     - ``local`` streams (711), ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_start``, ``mbist_done``, ``mbist_fail`` (56)
     - 767
     - 359 nm
   * - east
     - ``remote0`` and ``remote1`` streams (711 each), ``pass_out`` (528)
     - 1,950
     - 108 nm
   * - west
     - ``pass_in``
     - 528
     - 400 nm

The east edge is the tightest. Its 1,950 pins fit on M4 alone, two tracks
(96 nm) apart, in 187 um of its 221 um between the corner keep-outs.

Pin order
~~~~~~~~~

Each edge is read in ascending coordinate: west to east on the north and south
edges, south to north on the east and west edges. The interfaces of an edge
follow each other in that direction, each in a region of its own, so that no
two interfaces interleave. Within an interface the ports follow the module's
port list (each channel's ``valid``, ``ready``, data bits and ``last``), and a
bus runs from bit 0 upwards in the edge's direction.

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 10 28

   * - Edge
     - Interface, in order
     - Region along the edge (um)
     - Pins
     - Order within the interface
   * - north
     - host
     - 58.223 to 232.891
     - 774
     - ``host_desc``, ``host_pay``, ``host_cpl``
   * - south
     - local
     - 12.160 to 141.557
     - 711
     - ``local_desc``, ``local_data``, ``local_ack``
   * - south
     - ``clk``
     - 145.548
     - 1
     -
   * - south
     - reset and test
     - 149.557 to 173.984
     - 55
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
   * - east
     - remote1
     - 2.000 to 80.000
     - 711
     - ``remote1_desc``, ``remote1_data``, ``remote1_ack``
   * - east
     - pass-through out
     - 82.000 to 141.000
     - 528
     - ``pass_out[0]`` to ``pass_out[527]``
   * - east
     - remote0
     - 143.000 to 222.910
     - 711
     - ``remote0_desc``, ``remote0_data``, ``remote0_ack``
   * - west
     - pass-through in
     - 112.455 to 213.664
     - 528
     - ``pass_in[0]`` to ``pass_in[527]``

The east edge keeps ``remote1`` low and ``remote0`` high because their buffer
groups sit in the south-east and north-east corners, and the pass-through
outputs between them face the channel that the pass-through crosses.

Every interface lies on one layer, with its pins at least two tracks apart.
The pin placer picks the layer and the position inside the region for the
shortest wires, so the north and south pins may use M5 or M7 and the east and
west pins M4 or M6, and the pitch is 96 nm on M4 and M5 and 128 nm on M6 and
M7. ``clk`` is on M5 on the track nearest the middle of the south edge. VDD and
VSS are pins on M9 over the block's straps. ``make check-pins`` holds the
placed DEF to this order, and ``make check-pins-final`` holds the final DEF and
the LEF abstract to it.


Budgets
-------

The clock period is 1,066.6 ps. After 32 ps of setup uncertainty 1,034.6 ps
are left, and with the 5% derate on cells and nets about 985 ps of path delay
fits between two flip-flops, roughly 18 to 22 gate levels. The typical-only
SRAM views take a 10% derate.

Each port budget leaves a hop inside the block from the pin to the first
register, or from the last register to the pin, of the period less the
uncertainty and the outside budget. Every output and every input other than
a ready is registered at its pin, with no logic between pin and register. The
ready inputs (``host_cpl_ready`` and the ``desc_ready`` and ``data_ready`` of
each egress interface) are used in the cycle they arrive, so each drives a few
gate levels in its hop (credit counters, read pointers and clock gate enables,
12 to 145 registers each), and these hops are the block's tightest setup paths.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Outside budget
     - Hop in the block
     - After 5% derate
   * - host inputs, north
     - 480 ps
     - 554.6 ps
     - 528 ps
   * - host outputs, north
     - 430 ps
     - 604.6 ps
     - 576 ps
   * - ``local``, south, both ways
     - 430 ps
     - 604.6 ps
     - 576 ps
   * - ``remote0`` and ``remote1``, east, both ways
     - 535 ps
     - 499.6 ps
     - 476 ps
   * - ``pass_in``, west, and ``pass_out``, east
     - 585 ps
     - 449.6 ps
     - 428 ps

Port registers must arrive within 30 ps of the mean clock arrival for these
hops to hold.

An SRAM read gives data 218 ps after the clock at SS, 240 ps with the derate,
into the capture register with nothing in between. The address and data inputs
need 50 ps of setup (55 ps derated) after one register and the collar
multiplexer, which leaves room for the hold buffers.

The cell count is planned at about 50,000. A count by unit with 256 contexts of
ack state, collars, hold buffers, port buffers and repeaters comes to about
68,000 at 256 contexts and 54,000 at 128. Trial synthesis counted the cells of
each unit at both values (70,935 at 128, 95,675 at 256) and set ``CONTEXTS`` to
128, the value nearest 50,000. The placement reports what repair adds. At most
35% of the cells may be SLVT.

Repair margins
~~~~~~~~~~~~~~

The flow repairs timing on its own extraction, with both corners loaded in one
session, while sign-off extracts the layout again and times each mode and
corner in a session of its own. The two are compared at the 20 worst setup
and the 20 worst hold endpoints of each corner, and two differences between
them set the flow's settings.

* The port budgets count from the register clock pin nearest the mean clock
  arrival, which the constraints pick when they are read. Constraints read
  before the parasitics pick that pin from unextracted wires, and the flow
  then reads fast-corner hold of port paths above sign-off. Every stage that
  times extracted wires therefore reads the constraints after the parasitics.
* The router's extraction and sign-off's give the same wires different
  capacitance, so the flow and sign-off read different slack on the same
  path.

The ECO stage therefore repairs hold to 8 ps and setup to 3 ps, to cover the
difference between the router's extraction and sign-off's parasitics and still
leave sign-off positive slack. The README's targets table gives each release's
figures, and the run records give its runs and the differences that they found.
The margins of the earlier stages (setup 10 ps and hold 5 ps after the clock
tree, setup 5 ps and hold 3 ps on the global routes) only keep the paths near
their goal until the wires are known.

Port buffers
~~~~~~~~~~~~

Every signal port meets a buffer or an inverter, never logic. The placement
stage puts a buffer behind each input and ahead of each output, and its setup
repair may remove one again. After the repairs of placement, the clock tree and
the global routes, the flow therefore gives each port that meets logic a buffer
of its own beside its pin (``BUFx4f``, SLVT), held out of later repair, and the
ECO stage stops if any port is left without one. The clock and ``scan_en`` get
theirs with the tree.

Test pins
~~~~~~~~~

The test and reset pins come from the chip's test controller on the south edge
and have these budgets. Each port has a BUFx2 driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Mode
     - Pin
     - Budget
   * - func, mbist
     - ``rst_n``, ``mbist_start`` in
     - 430 ps maximum, 0 minimum
   * - func, mbist
     - ``mbist_done``, ``mbist_fail`` out
     - 430 ps maximum, 0 minimum
   * - func, mbist
     - ``scan_en``
     - held at 0 by case analysis
   * - func, mbist
     - ``scan_in`` in, ``scan_out`` out
     - 430 ps maximum, 0 minimum
   * - shift (10 ns)
     - ``scan_en``
     - held at 1 by case analysis
   * - shift
     - ``scan_in`` in, ``scan_out`` out
     - 2,000 ps
   * - shift
     - ``rst_n``, ``mbist_start`` in
     - 2,000 ps
   * - shift
     - all other ports
     - its functional budget

``rst_n``, ``mbist_start``, ``mbist_done`` and ``mbist_fail`` are registered at
the pin like the ``local`` ports and share the south edge with them, so they take
the same 430 ps and close with the same hop. ``scan_en`` is static within a
mode, so it is fixed by case analysis and needs only a buffer tree. In
functional and MBIST modes the scan paths cannot toggle, but the ASAP7 scan
flip-flop checks setup on its scan input whatever its enable holds, so the
first and last hop of each chain are timed at the south edge budget of 430 ps.
In shift the 2,000 ps
leave 8 ns of the 10 ns period for the chain hops in the block, far more than
they need, and give the chip a round figure for its test routing.


Compact derivative (release 2.0)
--------------------------------

The compact derivative is release 1.1's function on an outline one fifth
smaller, for a second DPU die that gives each of its two instances a slot of
at most 52,380 um2 (80% of release 1.0's die), 1.3 times wider than high. Its
RTL is release 1.1's (``rtl/`` with the host fence patch), synthesized with
release 1.0's settings into the same netlist that release 1.1's equivalence
check reads. The 19 macros, the ports and their pin order, the clock, the
modes, the uncertainty, the port budgets, the SLVT share, the layers, the drop
limit at the stated macro powers, the memory test, the scan balance and the
rates are those of the requirements, as for release 1.0. It is a new
implementation, not an ECO: floorplan, grid, scan, placement, clock tree and
routing are redone by the same flow scripts with the settings file
``flow/settings_compact.tcl``, in the build folder ``build/compact``. Release
1.0's settings file keeps the literal outline and pin regions that built it.

Outline
~~~~~~~

The die is 260.928 x 200.610 um (52,344.8 um2, 1.3007:1) around a core of
727 rows of 0.27 um and 4,752 sites of 0.054 um, 256.608 x 196.290 um, with
the margin of 2.16 um of release 1.0. It is a die of whole rows and sites
within the slot's area at 1.3:1. The synthesized cells (11,023 um2) and the
macros (21,843 um2) fill 65.2% of the core at the floorplan, against 52% in
release 1.0.

Arrangement
~~~~~~~~~~~

Release 1.0's arrangement does not fit as it stands. A 2 x 2 buffer group is
90.5 x 93.6 um, so three side by side need 271.5 um of the 236.6 um west of the
east band: two groups must stack, and in 196.3 um of core they leave a gap of
8.35 um between them (4.0 um of rows between the halos). Two shapes were
considered:

* **stacked**: the ``remote1`` and ``remote0`` groups as 2 x 2 groups stacked
  against the east band, the ``local`` group in the south-west and the control
  group (the context pair facing the volume table, then the ordering ways) in
  the north-west, with a strip of 10.8 um along the west edge for the
  pass-through's first stage;
* **rows**: each buffer group as a row of two facing pairs (181 x 46.8 um with
  a gap of 4.32 um between the pairs), ``remote0`` in the north, ``remote1``
  in the middle and ``local`` in the south, east-aligned against the east
  band, and the control macros in a column west of the rows.

The rows shape needs less of the routing reserve, because its channels between
the rows run the whole width. But its ``local`` row covers the south edge,
where the 711 ``local`` pins must enter through the pair channel between
x = 85 and 110 um, which crowds the detailed routes there. The stacked shape
uses its reserve over the east columns of the remote groups, whose egress
buses cross them on M6 to the east band, and in the gap between the groups.
The stacked shape is the chosen arrangement.

Data flow sets the stacked arrangement. The east pins keep the order of the
pin plan, ``remote1`` low, ``pass_out`` in the middle and ``remote0`` high, so
the remote groups stand against the east band in the south-east and
north-east, their egress registers in the band beside their pins. The
``local`` pins are on the south edge, so its group is in the south-west. The
host pins are on the north edge, so the control group, whose lookups the
descriptor path makes first, is in the north-west, and the ingress, the
descriptor path, the fan-out and the completion take the middle column
between the western groups and the remote stack, where the beats reach all
three groups. The pass-through enters on the west edge beside the channel
between the ``local`` and control groups, has its first stage in the west
strip, crosses that channel and the middle column, and reaches its second
stage in the east band through the gap between the remote groups and on M6
over them. The macros, each at its lower left corner (um):

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Macros
     - Orientation
     - x
     - y
   * - ``u_egress_local`` buffers 0, 1
     - MY
     - 12.960
     - 2.160, 49.248
   * - ``u_egress_local`` buffers 2, 3
     - R0
     - 70.416
     - 2.160, 49.248
   * - ``u_egress_remote1`` buffers 0, 1
     - MY
     - 147.744
     - 2.160, 49.248
   * - ``u_egress_remote1`` buffers 2, 3
     - R0
     - 205.200
     - 2.160, 49.248
   * - ``u_egress_remote0`` buffers 0, 1
     - MY
     - 147.744
     - 104.112, 151.200
   * - ``u_egress_remote0`` buffers 2, 3
     - R0
     - 205.200
     - 104.112, 151.200
   * - ``u_context_table`` lo, hi
     - MY
     - 12.960
     - 113.616, 155.952
   * - ``u_volume_table``
     - R0
     - 44.064
     - 176.688
   * - ``u_order_table`` ways 0, 1
     - MY
     - 69.120
     - 113.616, 155.952
   * - ``u_order_table`` ways 2, 3
     - R0
     - 95.904
     - 113.616, 155.952

The positions follow from the settings: the remote groups' west column at the
site of 0.432 um at or below x = core right - east band (20 um) - 90.5 um, less
one step; ``remote1`` on the core's bottom and ``remote0`` with its top at or
below the core's top; the ``local`` group and the context pair on the west
strip; the volume table across the context channel of 14 um; the ordering ways
8 um east of it with their channel of 18 um. The macros block M1 to M4 only,
so the M5 to M7 tracks over the stacked pair stay open to the buses; the grid
adds no strap there beyond release 1.0's pitches, and the repeaters of the
pass-through and the remote buses stand in the middle column, the gap and the
group channels.

Density
~~~~~~~

Net of the macro halos, 24,145 um2 of the core is open to standard cells. The
placement density setting bounds the local density that global placement aims
at, so it must lie above the whole fill and leave room for the cells that the
clock tree and the repairs add where they are needed. Release 1.0 sets 0.62.
The compact setting is 0.70, well above the whole fill, because the group
channels, where the collars and capture registers of each macro must stand,
fill far more densely than the core as a whole, and a setting at the whole
fill would leave them no room. ``make compact-channels`` writes the density of
each channel after placement.

Pins
~~~~

The east edge holds 1,950 pins on 196.61 um between the corner keep-outs of
2 um. With each interface on one layer at two tracks a pin, only M4 fits: the
three regions take 187.20 um at 96 nm a pin, and the 9.41 um left are the two
gaps of 4.705 um between them. Any interface on M6 (128 nm a pin) would
overflow the edge. The pin regions are computed from the edge lengths and the
pin counts (``flow/pins_computed.tcl``); the order of the pin plan holds on
every edge, and all horizontal pins are on M4.

.. list-table:: Compact pin plan
   :header-rows: 1
   :widths: 10 30 22 10 28

   * - Edge
     - Interface, in order
     - Region along the edge (um)
     - Pins
     - Rule
   * - north
     - host
     - 52.186 to 208.742
     - 774
     - 0.2 to 0.8 of the die width, M5 or M7
   * - south
     - local
     - 12.160 to 126.464
     - 711
     - core left + 10 um to the middle - 4 um, M5 or M7
   * - south
     - ``clk``
     - 130.464
     - 1
     - the M5 track nearest the middle
   * - south
     - reset and test
     - 134.464 to 148.544
     - 55
     - from the middle + 4 um, two M7 tracks a pin twice over
   * - east
     - remote1
     - 2.000 to 70.256
     - 711
     - 96 nm a pin on M4 from the keep-out
   * - east
     - pass-through out
     - 74.961 to 125.649
     - 528
     - 96 nm a pin on M4 after a gap of 4.705 um
   * - east
     - remote0
     - 130.354 to 198.610
     - 711
     - 96 nm a pin on M4 up to the keep-out
   * - west
     - pass-through in
     - 54.144 to 155.520
     - 528
     - twice 96 nm a pin on M4, centred on the channel between the
       ``local`` and control groups

``make check-pins`` and ``make check-pins-final`` of the compact design hold
its placed DEF, final DEF and LEF abstract to this plan
(``scripts/check_pin_order.py --plan compact``).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The bumps stay on the 40 um grid centred on the die. The smaller die holds 7 x
5 whole 16 um pads instead of 7 x 6, 18 VDD and 17 VSS in the checkerboard,
whose outer columns and rows stand 10.5 um and 20.3 um inside the die edges.
Against release 1.0's 21 bumps on each rail, each VDD bump carries about 17%
more current and each VSS bump 24% more from the bump count alone, and the
higher power density of the smaller die adds to that. The straps keep release
1.0's widths and pitches (the power grid table above), no strap is added over
the stacked pair, and the bump pattern is the one change. A drop scaled from release 1.0's
layout by the power density is only an estimate. The drop over the cells
follows the density, but the worst point of a layout can be set by the
floorplan instead, such as the end of an M1 rail at a macro's halo that the
grid reaches from one side only. Sign-off's drop check of the compact layout
holds the static drop to the 2% limit at the stated macro powers.

Timing and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~

Setup must meet 1,035 ps after uncertainty at SS, and hold must be met at SS
and at FF in every mode. The flow's final timing is compared with sign-off's
timing of the compact layout at the 20 worst setup and hold endpoints of each
corner in func (``make compact-correlation``). The compact ECO stage repairs
hold to 9 ps and setup to 7 ps (release 1.0: 8 ps and 3 ps) to cover the
difference between the flow's extraction and sign-off's parasitics on this
layout. The pass-through's middle hop, from the first stage in the west strip
to the second in the east band, has a whole cycle. The README's targets table
gives each release's figures, and the run records give its runs, among them
the comparison of the two shapes and the correlation with sign-off.


Speed grade (release 3.0)
-------------------------

The speed grade is release 1.1's function at 1.000 GHz, for a DPU variant that
clocks the block from its 1 GHz fabric clock, so that no clock crossing sits
between the fabric and the block. It drops into release 1.0's slot: the same
outline (die 291.114 x 224.910 um, 65,474 um2), the same 19 macros, ports,
pins, pin order and pin positions, and the same grid and bumps. Its level is
``ilminster_rfe_fast``, its configuration ``signoff/ilminster_rfe_fast.toml``
with the limits of that name. Its RTL and testbench are release 1.1's (``rtl/``
with the host fence patch); no RTL change was needed. It is a new
implementation, not an ECO: synthesis at the new period, floorplan, scan,
placement, clock tree and routing are redone by the flow scripts of release
1.0 with the settings file ``flow/settings_fast.tcl``, in the build folder
``build/fast``. Every other target is the requirements': the uncertainty
(32 ps setup, 8 ps hold), the outside port budgets in picoseconds, the SLVT
cap, the layers, the drop limit, the memory test's cycle limit, the scan
balance, the port register spread of 30 ps and the rates per 1,000 cycles.
The static drop takes the macro powers scaled by 1,000/937.5 and rounded up
(2.14 mW for a 64x256 macro, 1.07 mW for the others).

Constraints
~~~~~~~~~~~

Sign-off reads each mode's constraints in a session of its own, without the
flow's settings, so the period cannot come from the settings. The speed grade
has its own files, ``constraints/fast/func.sdc`` (clock of 1,000.0 ps),
``mbist.sdc`` (the functional constraints, as in release 1.0) and
``shift.sdc`` (100 MHz, as in release 1.0), which source the shared port
budgets of ``constraints/interfaces.sdc``. The settings file names the folder
(``constraints_dir``), the make files pass it to every stage, and the
configuration names the three files. Release 1.0's files are unchanged.

Budgets
~~~~~~~

After 32 ps of setup uncertainty 968 ps are left, about 920 ps of path delay
with the 5% derate, some 17 to 21 gate levels. The outside budgets keep their
picoseconds, so every hop between a pin and its register loses the whole
66.6 ps. The hop in the block is the period less the uncertainty and the
outside budget.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Interface
     - Outside budget
     - Hop in the block
   * - host inputs, north
     - 480 ps
     - 488 ps
   * - host outputs, north
     - 430 ps
     - 538 ps
   * - ``local``, south, both ways
     - 430 ps
     - 538 ps
   * - ``remote0`` and ``remote1``, east, both ways
     - 535 ps
     - 433 ps
   * - ``pass_in``, west, and ``pass_out``, east
     - 585 ps
     - 383 ps

The data path of a hop has less than the hop, because the budgets count from
the reference register's late-derated clock arrival while the capture register
is clocked early-derated, and the register's setup time comes off too. For an
output the data path runs from the launching register's clock pin, so its
clock-to-output time is in it. ``make fast-port-hops`` reports the data path
of the worst hop of each interface, net of the clock tree, in the flow's
timing of the final layout at SS. The ready hops of the east edge are the ones
that the plan expects to bind. An SRAM read (240 ps derated into its capture
register) and the SRAM input setup (55 ps derated) are unchanged in absolute
terms.

Pins and outline
~~~~~~~~~~~~~~~~

The pin order check of release 1.0 allows any offset within a region and either
layer of an edge, so a re-implementation could move pins and still pass. The
speed grade therefore places each signal pin at its position, on its layer and
with its shape in release 1.0's LEF abstract (``handoff/ilminster_rfe.lef``,
``pin_regions reference`` in the settings), and ``clk`` on the same M5 track.
The pin check compares the placed DEF, the final DEF and the speed grade's LEF
with release 1.0's abstract pin by pin (``--reference``): a pin moved by two
tracks within its region passes the plan but fails this comparison, in the
check's self-test and in the sign-off fault ``fast_lef_pin_moved``. The
floorplan check holds the die area between 65,470 and 65,480 um2.

Closure
~~~~~~~

The design is judged on propagated-clock timing. The clock tree stage reads
the constraints again once the tree stands, and every stage writes its setup
ends below 30 ps at SS with the kinds of both ends. ``make fast-ends`` counts
them by class (port hop, SRAM read, SRAM input, register to register) and by
unit. Timing with ideal clocks at placement justifies no change.

The plan has the pass-through's first stage at the west edge. Left free, the
placer pulls that stage towards the second, and hold repair then puts delay
cells at the pin end of the long wires, which costs setup on the ``pass_in``
hops. The settings therefore hold its registers in a box 20 x 72 um at the
west edge beside the pins (``pass_in_stage_box``, an inclusive placement
region).

Of the plan's levers, the speed grade uses synthesis at the period and the
flow's own cell choice. No ready input's loads are moved or cloned and no
register is skewed, so the mean clock arrival that the port budgets count from
stays where it is. ``make check-slvt-final`` reports the SLVT share of the
final layout against the cap of 35%.

The flow's timing is compared with sign-off's at the 20 worst setup and hold
endpoints of each corner in func (``make fast-correlation``). The speed
grade's ECO stage repairs hold to 11 ps and setup to 12 ps (release 1.0: 8 ps
and 3 ps) to cover the difference between the flow's extraction and sign-off's
parasitics at the new period. The README's targets table gives each release's
figures, and the run records give its runs.

Power and bumps
~~~~~~~~~~~~~~~

The speed grade keeps release 1.0's grid and its 21 VDD and 21 VSS bumps.
Power rises about in step with the clock, so each bump carries more current
than in release 1.0. Sign-off's drop check holds the static drop to the 2%
limit with the macro powers scaled to 1.000 GHz.


Verification
------------

A Python reference model of the descriptor, ordering, ack and completion
behaviour comes before the RTL. The ordering protocol is checked in Murphi
before ``order_table`` and ``ack_collector`` are written, with two models that
``make model`` runs outside CI. The message model has two writes to one block,
two contexts and three replicas, with a timeout, a late ack, a replica that
reorders its outstanding writes, fencing and bring-up. Any message that a state
does not expect is an error. The pipeline model runs the lookup, insert and
retire of the descriptor slot cycle by cycle, with the ordering ways, the
overflow store, the context store and the free list, and only the stalls and
bypasses stated above. Both check that a replica never holds two outstanding
writes to one block, that writes reach each replica in host order, that each
descriptor completes exactly once with its own command ID, and that nothing
deadlocks.

The self-checking testbench is written from *Ilminster-RFE Interface* and has
twelve runs, chosen with ``+test=NAME``. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - workload
     - Sustained traffic at the design point: random volumes and blocks, odd and even lengths, always-ready egress and acks after about 85% of the round trip that ``CONTEXTS`` covers, with 4-beat and 64-beat phases, and a 4-beat phase whose ack delays are spread uniformly from about 25% to 85% of that round trip. Prints ``payload_beats_per_kcycle`` and ``descriptors_per_kcycle`` as the lowest window's rates and the stalls by cause
   * - packing
     - Alternating 3- and 5-beat writes, and 5-, 7- and 63-beat writes, each phase at one beat per cycle, input bubbles that leave half words, and ``<port>_data_last`` at each port
   * - mbist
     - The memory test of all 19 macros with no fault, ``mbist_done`` and ``mbist_fail``, the reset that follows, ``mbist_cycles``, and a host fence offered during the test and taken in the first slot after it
   * - mbist_fault
     - The same test with ``+mbist_fault=u_egress_remote1.u_buffer2,u_order_table.u_way1``, a fault in each of two groups, which must set ``mbist_fail[17]`` and ``mbist_fail[1]`` alone
   * - ordering
     - Back-to-back writes to one block, same block numbers in different volumes, full candidate sets and the overflow store, retire against lookup, and host order at each port
   * - config
     - Volume entry writes and reads, refused entries, every register, unknown registers from 0x09, invalid opcodes, fields and namespaces, configuration against writes to that volume, and a host fence of each port read back in the next slot
   * - acks
     - Three acks for one context in one cycle, repeated, stray, late, wrong-generation and wrong-port acks with their counts, and error acks
   * - fence
     - Ack timeout with a later write to the same block and a late ack, a blocked port with a second volume that does not use it, a fence in the middle of a write, timer arming behind a blocked port, and bring-up. Host fences in mid-traffic, of a port that is down, followed by a bring-up, and in the same cycle as an error ack, a blocked port and an ack timeout
   * - backpressure
     - ``host_cpl_ready`` low for 2,000 cycles in mid-traffic, random egress readies, and each command ID completing once with the right ID
   * - reset
     - Reset in mid-traffic, all valids and readies low through reset and the sweep, an access in the first cycle after reset and after the memory test, and a host fence in the first slot after reset
   * - passthrough
     - ``pass_out`` against ``pass_in`` two cycles earlier in all phases
   * - random
     - A random mix of all descriptors, ack timing, faults and back-pressure under a scoreboard

The testbench sees the ports alone. The macro enable rules of the Reset and
Memory BIST sections are checked apart from it: every run of the testbench is
repeated on the RTL with a monitor bound into each macro model, which fails
the run when a macro is enabled in reset or after ``mbist_done``.

The same testbench runs on the synthesized and routed netlists. A scan shift
simulation passes a pattern through every chain of the stitched netlist, and a
short four-state simulation checks that no control output is unknown after
reset.

The layout and the hand-off views have checks of their own, each with a
self-test on broken copies, and the sign-off configuration names the faults of
every self-test:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds
   * - ``make check-floorplan``
     - the placed design to the floorplan and scan targets (utilization,
       keep-outs, pin sides, macro orientation, chains, routing layers)
   * - ``make check-pins``, ``make check-pins-final``
     - the placed DEF, the final DEF and the LEF abstract to the pin plan
   * - ``make check-clocks``
     - every port register within 30 ps of the mean clock arrival after the
       tree, routing and the ECO stage
   * - ``make check-handoff-maps``
     - the scan chain list to the chains traced in the hand-off netlist, and
       the memory test map to the netlist's macros and the RTL's fail bits


Protocol model findings
-----------------------

The message model (``model/murphi/messages.m``) follows two writes A and B to
one 4 KiB block through the descriptor path, the fan-out, three replicas with a
quorum of two and the ack collector. It has two contexts, a completion queue of
one entry and a host that may hold ``host_cpl_ready`` low. A port can be fenced
at any point and brought up whenever it is down, and a replica applies its
complete writes in any order or answers with an error. The pipeline model
(``model/murphi/pipeline.m``) runs the slot cycle by cycle with two ways of one
entry, an overflow store of one entry, four contexts on a FIFO free list and
three keys, so every key collides in every way. ``make model`` runs both
outside CI, and you need the ``rumur`` model checker and a C compiler for it.

The run recorded in the protocol models' notes, with four threads on the
shared build machine, gave these results:

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - Model
     - States
     - Time
     - Result
   * - messages
     - 4,367,075
     - 167 s (65 s search, the rest liveness)
     - no error, 8 of 8 cover cases reached
   * - pipeline
     - 1,725,792
     - 39 s
     - no error, 5 of 5 cover cases reached

With any one of its protocol rules switched off, each model finds a
counterexample within a second.

The message model was cut down to finish within five minutes. A has two beats
and B one, each buffer and replica input holds one entry, and the generation
has one bit, so a generation wrap is not covered. Timers may fire at any point
where their guard holds, and acks are taken one at a time, so the merge of acks
in one cycle is left to the testbench. Configuration, invalid descriptors, the
counters and reset are not modelled. The pipeline model leaves out the ack
side (a retire may be asked at any time after issue), the volume lookup, the
latency of the context word read and the waits on a full descriptor queue or
issue queue.

The first message run, with a context freed once its ordering entry was
cleared and its completion accepted, found a counterexample. A write whose live
replicas are all fenced before its last beat arrives retires, completes and
frees its context while the fan-out still waits for its beats. If that
context is allocated again before those beats arrive, the old write's last beat
arms the timer of the new write, and a host that holds back payload can then time out healthy
replicas. The free rule in section Contexts gained the beat condition as a
result. The reuse spacing of section Generation width makes the case rare, but
it is not excluded while the issue queue of the fan-out can hold as many writes as there
are contexts.

The models also settled these rules, which are stated in the sections above:

* the second sample of the live mask in C3 and the handling of a mask that is
  empty or below the quorum there (section Descriptor slot),
* the wait of a write whose live mask is empty at C2 (section Descriptor slot),
* the C2 compare that does not see a clear in the same slot (section
  Descriptor slot),
* resynchronisation before bring-up, and the acks that may still arrive after
  it (section Generation width).

A retire clears the way or overflow slot recorded in its context word, one
clear per slot in C1 or C2. The model serves retire requests oldest first. The
RTL keeps them in a bitmap of pending contexts and serves the first after the
last allocated context in index order, the oldest while contexts are allocated
in index order, because a queue in exact age order of every context costs far
more cells, and the order of retires does not change what any write may do. Each counterexample is
repeated as a case of the testbench, and those that do not depend on cycle
timing also run against the reference model.
