Ilminster-RFE Interface
=======================

Ilminster-RFE receives mirrored NVMe writes from the host side of the DPU and
sends each of them, in host order, to up to three replicas: the local media
(``local``) and two remote targets (``remote0`` and ``remote1``). It returns one
NVMe completion for each descriptor, and for a write it does so once the
volume's quorum of replicas has acknowledged. A 528-bit bus of the RDMA receive
path also crosses the block from west to east. This page gives what you see at
the ports and in the registers, which is what the testbench checks.

The block has one clock, ``clk``, at 937.5 MHz (1.0666 ns) in functional and
MBIST operation and 100 MHz in scan shift. All ports are sampled or driven on
the rising edge of ``clk``. In the tables a port index *p* is 0 for ``local``,
1 for ``remote0`` and 2 for ``remote1``, and a mask is 3 bits wide with bit *p*
standing for port *p* (``{remote1, remote0, local}``).


Ports
-----

The valid and ready outputs of the block come straight from registers, and
none of them depends combinationally on an input.

.. list-table:: Host interface (north edge)
   :header-rows: 1
   :widths: 26 8 7 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_desc_valid``
     - in
     - 1
     - Host descriptor offered
   * - ``host_desc_ready``
     - out
     - 1
     - Block can take a host descriptor (high in an idle operational block)
   * - ``host_desc_data``
     - in
     - 128
     - Host descriptor (see Host descriptor)
   * - ``host_pay_valid``
     - in
     - 1
     - Payload beat offered
   * - ``host_pay_ready``
     - out
     - 1
     - Block can take a payload beat
   * - ``host_pay_data``
     - in
     - 512
     - One 64-byte payload beat
   * - ``host_cpl_valid``
     - out
     - 1
     - Completion offered
   * - ``host_cpl_ready``
     - in
     - 1
     - Host can take a completion
   * - ``host_cpl_data``
     - out
     - 128
     - NVMe completion queue entry (see Completion)

.. list-table:: Replica interfaces (``local`` on the south edge, ``remote0`` and ``remote1`` on the east edge)
   :header-rows: 1
   :widths: 26 8 7 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``<port>_desc_valid``
     - out
     - 1
     - Egress descriptor offered
   * - ``<port>_desc_ready``
     - in
     - 1
     - Replica can take an egress descriptor
   * - ``<port>_desc_data``
     - out
     - 128
     - Egress descriptor (see Egress descriptor and data)
   * - ``<port>_data_valid``
     - out
     - 1
     - Egress beat offered
   * - ``<port>_data_ready``
     - in
     - 1
     - Replica can take an egress beat
   * - ``<port>_data_data``
     - out
     - 512
     - One 64-byte beat
   * - ``<port>_data_last``
     - out
     - 1
     - Asserted with the last beat of each write
   * - ``<port>_ack_valid``
     - in
     - 1
     - Ack offered
   * - ``<port>_ack_ready``
     - out
     - 1
     - Block can take an ack (high whenever the block is operational)
   * - ``<port>_ack_data``
     - in
     - 64
     - Ack (see Ack)

Here ``<port>`` is ``local``, ``remote0`` or ``remote1``, which gives 30 ports in
all.

.. list-table:: Pass-through, test, clock and reset
   :header-rows: 1
   :widths: 26 8 7 8 51

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``pass_in``
     - in
     - 528
     - west
     - RDMA receive bus in
   * - ``pass_out``
     - out
     - 528
     - east
     - ``pass_in`` delayed by exactly 2 cycles
   * - ``clk``
     - in
     - 1
     - south
     - The only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low
   * - ``mbist_start``
     - in
     - 1
     - south
     - Held high for the whole memory test
   * - ``mbist_done``
     - out
     - 1
     - south
     - All five BIST controllers have finished
   * - ``mbist_fail``
     - out
     - 19
     - south
     - Sticky fail bit per macro (see Memory BIST)
   * - ``scan_en``
     - in
     - 1
     - south
     - 1 in scan shift, 0 in functional and MBIST operation
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs


Valid and ready
---------------

All streams follow one rule. A transfer takes place on a rising edge of
``clk`` at which both valid and ready are high. Once a source raises valid, it
must keep valid high and the data stable until that transfer. A sink may raise
and lower ready at any time, whether valid is high or not. The block follows
the rule on its output streams with one exception. When a replica port is
fenced, its descriptor and data valids fall without a transfer (see Fenced
port).

The two host input streams are independent. The block takes the beats of a
write only after it has issued that write, so the host must offer a write's
descriptor without waiting for its beats to be accepted.


Host descriptor
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [3:0]
     - Opcode: 1 is WRITE, 2 is CONFIG_WRITE, 3 is CONFIG_READ, any other value is invalid
   * - [7:4]
     - Reserved, ignored
   * - [23:8]
     - Command ID, returned in the completion
   * - [30:24]
     - Volume (0 to 127), or the register index for a register access
   * - [31]
     - Space, for CONFIG_WRITE and CONFIG_READ only: 0 selects the volume table entry, 1 a register. Ignored for WRITE
   * - [79:32]
     - WRITE: 4 KiB block number (48 bits)
   * - [85:80]
     - WRITE: offset of the first beat within the block, in 64-byte beats (0 to 63)
   * - [92:86]
     - WRITE: length in beats. A legal write has a length of 1 to 64 and offset plus length of at most 64
   * - [95:32]
     - CONFIG_WRITE: 64-bit data (volume entry or register value)
   * - [127:93]
     - Reserved, ignored (for CONFIG_WRITE, [127:96])

For a CONFIG_READ, bits [127:32] are ignored.


Payload
-------

The payload stream carries, for each WRITE descriptor and in descriptor order,
exactly as many beats as its length field gives, taken as the raw 7-bit value
(0 to 127). This holds for illegal and refused writes too, whose beats the
block consumes and drops. CONFIG_WRITE, CONFIG_READ and invalid opcodes carry
no beats. The payload stream has no last flag, so a host that sends the wrong
number of beats shifts all later writes.

``host_pay_ready`` is high only while the block holds an issued write that still
needs beats and every live port of that write has room in its buffer. A write
whose beats are dropped takes them at one per cycle.


Volume table entry
------------------

The volume table has 128 entries of 64 bits, one per volume. All entries read
as zero after reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [0]
     - Valid
   * - [3:1]
     - Replica mask ``{remote1, remote0, local}``
   * - [5:4]
     - Quorum, 1 to 3
   * - [7:6]
     - Reserved, stored and read back as written
   * - [23:8]
     - Namespace ID at ``local``
   * - [39:24]
     - Namespace ID at ``remote0``
   * - [55:40]
     - Namespace ID at ``remote1``
   * - [63:56]
     - Reserved, stored and read back as written

A CONFIG_WRITE of an entry with valid set and a quorum of 0 or above the number
of ones in the replica mask is refused. The entry keeps its old value and the
completion has status Invalid Field. An entry with valid clear is always
accepted.


Registers
---------

Registers are reached with CONFIG_WRITE and CONFIG_READ descriptors whose space
bit is 1. The index is in bits [30:24]. A CONFIG_READ returns the 64-bit value
in DW0 and DW1 of the completion, with unused bits zero. Write data bits that
the table does not list are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - PORT_STATUS
     - R/W
     - 0x7
     - Read: [2:0] mask of ports that are up. Write: each 1 in [2:0] brings that port up, and each 0 does nothing
   * - 0x01
     - TIMEOUT_TICK
     - R/W
     - 8192
     - [19:0] cycles per tick of the coarse timer. A value below 64 acts as 64 and reads back as written
   * - 0x02 to 0x04
     - DROPPED_ACKS_0 to DROPPED_ACKS_2
     - R, write clears
     - 0
     - [31:0] acks dropped on port *p* (index 0x02 + *p*), saturating
   * - 0x05 to 0x07
     - FENCE_STATUS_0 to FENCE_STATUS_2
     - R, write clears
     - 0
     - [15:0] number of times port *p* (index 0x05 + *p*) was fenced, saturating. [16] last cause was an ack timeout, [17] last cause was a blocked port, [18] last cause was an error ack, [19] last cause was a host fence
   * - 0x08
     - PORT_FENCE
     - W, reads 0
     - 0
     - Write: each 1 in [2:0] fences that port (see PORT_FENCE), and each 0 does nothing

A CONFIG_WRITE or CONFIG_READ with space 1 and an index above 0x08 gets status
Invalid Field and changes nothing, and a CONFIG_READ there returns zero in DW0
and DW1. Any write to a counter register clears the
whole register, whatever its data. The cause bits describe the most recent
fence, so a new fence clears the bits of older causes. A cause that arrives
while its port is down or already being fenced does nothing and is not
counted. Where two causes fence a port in the same cycle, the fence is counted
once and both bits are set.

PORT_FENCE
~~~~~~~~~~

PORT_FENCE and bit 19 of the FENCE_STATUS registers are there from release
1.1. Release 1.0 answers index 0x08 with Invalid Field, like any unknown
register.

A write to PORT_FENCE fences each port whose bit is set, with every effect
listed under Fenced port and with the host fence as its cause. It follows the
rules of the other causes, so it does nothing for a port that is down or
already being fenced, and in the same cycle as another cause of that port it
sets both cause bits. The write lands in C3 of its slot, and the fence follows
in the next cycle. The descriptor in the next slot therefore sees the port
down, also when you offer the two descriptors back to back. A CONFIG_READ of
PORT_STATUS there returns the port's bit as 0, and a WRITE there is issued
without the port and counts it as failed at issue.

The completion of the PORT_FENCE write is offered on ``host_cpl`` at the
earliest in the cycle after the fence. By then the port's descriptor and data
valids are low, and they stay low until the port is brought up. No transfer
takes place on the port in the cycle in which you accept the completion or
later, and no descriptor later in host order reaches the port. Writes issued
before the fence may still transfer on the port up to the cycle before the
completion is first offered.


Completion
----------

Every descriptor gets exactly one completion on ``host_cpl``. The order of
completions between descriptors is free.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [31:0]
     - DW0. CONFIG_READ: data [31:0]. Issued WRITE: [2:0] success mask, [5:3] failed mask, other bits 0. Otherwise 0
   * - [63:32]
     - DW1. CONFIG_READ: data [63:32]. Otherwise 0
   * - [95:64]
     - DW2, 0 (the SQ head and SQ ID are filled in outside the block)
   * - [111:96]
     - Command ID from the descriptor
   * - [112]
     - Phase tag, 0 (filled in outside the block)
   * - [120:113]
     - Status code (SC)
   * - [123:121]
     - Status code type (SCT)
   * - [125:124]
     - 0
   * - [126]
     - More, 0
   * - [127]
     - Do not retry (DNR)

An issued WRITE is one that received a context. Its success mask holds the
replicas whose success ack had been accepted when the completion was formed.
The masks are taken between the cycle in which the quorum is reached or becomes
unreachable and the cycle in which the completion is first offered, so an ack
accepted in between may or may not show.
Its failed mask holds the replicas of the volume mask that were down at issue,
returned an error ack or were fenced before the completion was formed. A WRITE
that received no context has DW0 equal to zero.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Status
     - SCT
     - SC
     - DNR
     - Given for
   * - Success
     - 0
     - 0x00
     - 0
     - A WRITE whose successes reached the quorum, and each accepted configuration access
   * - Invalid Opcode
     - 0
     - 0x01
     - 1
     - An opcode other than 1, 2 or 3
   * - Invalid Field
     - 0
     - 0x02
     - 1
     - A WRITE with an illegal offset or length, a refused volume entry, or an unknown register
   * - Invalid Namespace
     - 0
     - 0x0B
     - 1
     - A WRITE to a volume whose entry is not valid, or whose replicas are all down
   * - Write Fault
     - 2
     - 0x80
     - 0
     - A WRITE whose successes can no longer reach the quorum

A WRITE is checked in this order, and the first check that fails gives its
status: offset and length, volume entry valid, live mask not empty. A WRITE
that fails any of them sends nothing to a replica. A WRITE whose live mask is
empty still waits for an earlier write to its block and for a free context,
like any write.

A WRITE that passes them is issued with a live mask equal to its volume mask
AND the port up mask in the cycle of issue, so a port fenced between the
lookup and the issue counts as failed. If that mask is empty, the write
completes with Invalid Namespace. If the ports of the live mask cannot reach
the quorum, the write is still sent to them, and its Write Fault completion goes
out at once. Otherwise the completion goes out as soon as the successes reach the
quorum (Success) or a failure makes the quorum unreachable (Write Fault),
whichever comes first.


Egress descriptor and data
--------------------------

An issued write sends one descriptor and its beats to each port of its live
mask.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [15:0]
     - Context tag: [11:0] context index, zero-extended, and [15:12] generation
   * - [31:16]
     - Namespace ID of this replica, from the volume entry
   * - [79:32]
     - Block number
   * - [85:80]
     - Offset
   * - [92:86]
     - Length
   * - [95:93]
     - 0
   * - [111:96]
     - Host command ID
   * - [118:112]
     - Volume
   * - [127:119]
     - 0

The data stream of a port carries the beats of its writes in host order, each
beat unchanged, with ``<port>_data_last`` asserted on the last beat of each
write. The descriptor and data streams of a port run independently, so the
beats of a write can leave before or after its descriptor. The replica pairs
the n-th descriptor with the n-th group of beats that ends in a last flag. The
context tag is opaque to the replica, which must return it unchanged in its
ack.


Ack
---

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [15:0]
     - Context tag exactly as sent in the egress descriptor
   * - [23:16]
     - Status: 0 is success, any other value is an error
   * - [63:24]
     - Ignored

An ack from port *p* is accepted when all of these hold:

* port *p* is up,
* the context index is below ``CONTEXTS``,
* the context is outstanding and its generation equals the tag's,
* port *p* is in the context's live mask and has not yet answered or been
  fenced for that context.

Any other ack is dropped and counted in the DROPPED_ACKS register of port
*p*. An accepted ack with an error status counts as a failure and fences port
*p*.


Reset and initialisation
------------------------

``rst_n`` is synchronous and active low, and it resets the whole block. Hold it
low for at least 4 cycles with ``clk`` running. It passes through a two-stage
register pipeline, so the block responds to it two cycles late. Within 4 cycles
of ``rst_n`` going low, all valid and ready outputs are low, and they stay low
while ``rst_n`` is low.

After ``rst_n`` rises, the block runs an initialisation sweep of 256 cycles that
clears the volume table and the ordering table and frees every context. The valid and ready outputs stay low until the sweep ends. Then
``host_desc_ready`` and the three ``<port>_ack_ready`` rise together, within 300
cycles of ``rst_n`` rising, and the block is fully operational in that first
cycle. A descriptor or ack offered in that cycle is accepted. After a reset
all ports are up, the registers hold their reset values and the counters are
zero.

A reset drops all writes in flight and all completions not yet accepted.
Beats, descriptors and acks offered while the block is in reset are not taken.
Because contexts and generations restart after a reset, an ack from before it
can match a new write. The replicas must therefore be reset with the block, and
a replica must discard any descriptor or partial write it received before the
reset.

The pass-through bus is not reset. It keeps its 2-cycle delay through reset,
initialisation and the memory test.


Memory BIST
-----------

The chip's test controller raises ``mbist_start`` and holds it high for the whole
test, with ``rst_n`` high and ``scan_en`` low. While ``mbist_start`` is high, the
functional logic is held in reset, so all functional valid and ready outputs
are low. The five BIST controllers run March C- on their macros in parallel.
``mbist_done`` rises when all five have finished, within 40,000 cycles of the
first rising edge with ``mbist_start`` high (the design takes about 2,600), and
stays high while ``mbist_start`` stays high.

Each ``mbist_fail`` bit is sticky. It is valid while ``mbist_done`` is high and
holds until ``rst_n`` is asserted or ``mbist_start`` rises again. If ``rst_n``
is asserted during the test, the controllers stop, ``mbist_done`` and
``mbist_fail`` clear, and the test starts again once ``rst_n`` is high with
``mbist_start`` still high. When ``mbist_start`` falls, ``mbist_done`` falls
within 3 cycles, and the block goes through the reset and initialisation
sequence above, with the readies rising within 300 cycles of ``mbist_start``
falling. Hold ``mbist_start`` low for at least 4 cycles between two tests.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Controller
     - Macros
     - Words
     - ``mbist_fail`` bits
   * - ``u_mbist_order``
     - ``u_order_table.u_way0`` to ``u_way3`` (256x32)
     - 256
     - [3:0]
   * - ``u_mbist_context``
     - ``u_context_table.u_context_lo``, ``u_context_table.u_context_hi`` (256x64), ``u_volume_table.u_volume`` (128x64)
     - 256, 256, 128
     - [4], [5], [6]
   * - ``u_mbist_local``
     - ``u_egress_local.u_buffer0`` to ``u_buffer3`` (64x256)
     - 64
     - [10:7]
   * - ``u_mbist_remote0``
     - ``u_egress_remote0.u_buffer0`` to ``u_buffer3`` (64x256)
     - 64
     - [14:11]
   * - ``u_mbist_remote1``
     - ``u_egress_remote1.u_buffer0`` to ``u_buffer3`` (64x256)
     - 64
     - [18:15]

Within a group the bits follow the order of the list, so
``u_egress_remote1.u_buffer2`` is ``mbist_fail[17]``. The macro models of the
testbench take the plusarg ``+mbist_fault=<text>``, or a comma-separated list
of such texts. A model whose hierarchical name contains one of them keeps bit 0
of word 5 stuck at 1, and the test must then set exactly the fail bits of those
macros.


Scan
----

The block has 16 scan chains, inserted by the flow after the floorplan and
stitched by location after global placement. In the RTL ``scan_in`` is not
connected and ``scan_out`` is tied low. Shift runs at 100 MHz with ``scan_en``
high. In functional and MBIST operation ``scan_en`` must be low. The flow writes
the chain list with the netlist.


Pass-through
------------

``pass_out`` equals ``pass_in`` delayed by exactly two cycles. The value
sampled on ``pass_in`` at rising edge *n* appears on ``pass_out`` after rising
edge *n* + 1 and is sampled by the neighbour at edge *n* + 2. The bus has no
valid or ready and is never stalled.


Sustained rate
--------------

The block takes one descriptor per slot of 4 cycles and one payload beat per
cycle. The workload run of the testbench measures both on the host streams
over its sustained part, with all egress streams always ready and acks
returned after a round trip near what ``CONTEXTS`` covers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Ideal
   * - ``payload_beats_per_kcycle``
     - at least 990
     - 1,000
   * - ``descriptors_per_kcycle``
     - at least 247
     - 250
   * - ``mbist_cycles``
     - at most 40,000
     - about 2,600

In an idle block with the egress ports ready, a configuration completion is
offered within 16 cycles of its descriptor being taken, a write's egress
descriptors and last beats leave within 16 cycles of their transfer on the host
streams, and a write's completion is offered within 16 cycles of the ack that
decides it.


Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address
or resource. Where the outcome is left open, it says that the order is free,
and the testbench must accept any order.

Descriptors
~~~~~~~~~~~

Descriptors are handled strictly in host order. A descriptor that must wait
stays at the head of the descriptor path and repeats its lookup in the next
slot, and nothing passes it. Each port therefore receives its descriptors and
beats in host order.

Same 4 KiB block
~~~~~~~~~~~~~~~~

Two writes meet on a block when they have the same volume and block number. A
later write waits until the ordering entry of the earlier one is cleared, which
happens when every port of the earlier write's live mask has answered or been
fenced. A replica therefore never holds two outstanding writes to one block.
Writes to different blocks, or to the same block number in different volumes,
do not wait for each other, but they still leave each port in host order.

A write can also wait behind an unrelated write whose partial tag matches, or
when its four candidate ordering entries and the overflow store are all taken.
These waits change only timing, never order.

A write also waits while no context is free, while the descriptor queue of a
live port is full, or while the fan-out cannot take another write. Free
contexts are taken in index order, and a context is offered again no sooner
than 4 x ``CONTEXTS`` cycles after its previous allocation (512 at 128
contexts).

Same context
~~~~~~~~~~~~

Acks for one context that arrive on several ports in one cycle are merged and
applied together, so a completion formed in that cycle shows all of them. An
ack that reaches the quorum on a context whose other replicas are still
outstanding sends the completion, and the later acks of that context are still
accepted and produce no second completion.

These acks are dropped and counted on the port they arrive at:

* a second ack from a port that has already answered,
* an ack whose context index is ``CONTEXTS`` or above, or whose context is not
  outstanding,
* a late ack whose generation differs from the context's,
* an ack from a port that is not in the context's live mask, including a port
  that was down at issue,
* any ack from a port that is down.

Configuration and writes to that volume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CONFIG_WRITE of a volume entry lands in cycle C3 of its slot, and the
descriptor in the next slot reads the new entry. Because descriptors are
handled in host order, the writes before the configuration use the old entry
and the writes after it use the new one. A write already issued
keeps its live mask and quorum until it retires.

A CONFIG_READ returns the entry or register as it stands in its own slot.

Registers against events
~~~~~~~~~~~~~~~~~~~~~~~~~

A read of a counter in the cycle it counts returns either value, so the order
is free. A write that clears a counter in the cycle it counts may lose that
count. A write to PORT_STATUS that brings up a port in the cycle that port is
fenced leaves the port either up or down, so the order is free, and software
must read PORT_STATUS back after a bring-up. A new TIMEOUT_TICK value takes
effect at the end of the current tick, which may therefore have either length.

Retire against lookup
~~~~~~~~~~~~~~~~~~~~~

Clearing an ordering entry uses a cycle of the slot in which the ordering
macros are idle. When a write to the same block is looked up in the slot where
the entry is cleared, it sees the entry still set and waits one extra slot. It
never passes the earlier write.

Completion back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~

A context is freed only when its ordering entry has been cleared, its
completion has been accepted on ``host_cpl`` and its last beat has been
buffered at every live port or dropped. The beat condition keeps a reused
context from being armed by the old write's last beat, which could otherwise
time out the replicas of the new write. While
``host_cpl_ready`` is low, completions queue inside the block, contexts stay
taken, and writes wait at the head once no context is free. Configuration and
error completions also wait at the head while the completion queue is full. No
completion is lost, duplicated or given another descriptor's command ID.
Acks are still accepted and timeouts still run while the host holds
``host_cpl_ready`` low.

Fenced port
~~~~~~~~~~~

A port is fenced by an ack timeout, by an error ack, by being blocked (see
below) or by a write to PORT_FENCE (see PORT_FENCE). A fence of port *p* in
cycle *t* has these effects:

* port *p* is down from cycle *t* + 1,
* its descriptor queue and its buffer are flushed, and its descriptor and data
  valids fall without a transfer,
* *p* is removed from the beat mask of every write issued in cycle *t* or
  earlier, including a write whose beats are still arriving, so no later beat
  of those writes reaches *p*,
* every outstanding context in which *p* is live and has not answered counts
  *p* as failed,
* writes issued after cycle *t* skip *p* and count it as failed at issue,
* every ack from *p* is dropped and counted until *p* is brought up,
* the FENCE_STATUS register of port *p* counts the fence and records its cause.

Seen from the host, a write issued close to the fence has *p* in its failed
mask in either case. An ack that arrives on *p* in the cycle of its fence is
either applied or dropped and counted, so the order is free. Only a write to PORT_STATUS with bit *p* set brings the port
up, and writes issued after that include *p* again.

After a fence, the receiver must discard any descriptor it accepted and any
partial write before the port is brought up, because beats of writes issued
before the fence are never sent after it. Software resynchronises the replica
before it brings the port up. Acks already on the wire can still arrive after
the bring-up, and the generation and answered checks drop and count them. Such
an ack can match a reused context only when it arrives at least
16 x 4 x ``CONTEXTS`` cycles (8,192 at 128 contexts) after the allocation that
it answers.

Ack timeout
~~~~~~~~~~~

A context's ack timer is armed when the last beat of its write has entered the
buffer of every live port, not at issue. A blocked port or a host that
withholds payload therefore cannot time out the healthy replicas of a write.
The timeout is 8 ticks of TIMEOUT_TICK cycles. It fires between 7 and 8 ticks
after arming, plus up to ``CONTEXTS`` cycles while the timer scan reaches the
context. When it fires, each live port of that context that has not answered
is fenced, with cause ack timeout. With the reset value of TIMEOUT_TICK the
timeout is between 57,344 and 65,536 cycles plus the scan. The window is counted
at the ports, from the cycle in which the write's last beat is taken on
``host_pay`` to the fence, within 16 cycles.

Error ack
~~~~~~~~~

An accepted ack with an error status counts that replica as failed for its
context and fences the port, with cause error ack. The other outstanding
contexts of that port then count it as failed as well. An ack taken on that
port in the cycle after the error ack is still applied, and from the second
cycle after it acks on that port are dropped.

Blocked port
~~~~~~~~~~~~

A port that holds a descriptor or a beat to send and takes no transfer on
either its descriptor or its data stream for 8 ticks (between 7 and 8 ticks
of TIMEOUT_TICK cycles) is fenced, with cause blocked port. The ticks count
only while the port holds something to send, so time spent idle does not count.
The window is counted from the port's last transfer, or from the first cycle in
which it holds something to send, to the fence, within 16 cycles. The payload
stream then moves again for writes of other ports.

Reset and memory test against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset or a rising ``mbist_start`` in the middle of traffic drops all writes
in flight, as in Reset and initialisation. The first access after the readies
rise is accepted.
