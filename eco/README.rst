Release 1.1
===========

Release 1.1 adds the host fence of *Ilminster-RFE Interface*, section
PORT_FENCE: a write of register 0x08 fences each port whose bit is set,
FENCE_STATUS_0 to FENCE_STATUS_2 gain bit 19 for a host fence, and Invalid
Field starts above index 0x08. The patched sources are synthesized and laid out
by release 1.0's flow scripts and settings in their own build folder, with
release 1.0's outline and every pin at its position and layer in release 1.0's
abstract, so release 1.1 drops into release 1.0's slot.

Sources
-------

``host_fence.patch`` holds the change of the RTL, the reference model and the
testbench. ``make eco-src`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco/src`` and applies it there, so release 1.0's sources stay
buildable. ``design.json`` in this folder names the patched copies for the
1.1 sign-off configuration, ``signoff/ilminster_rfe_1_1.toml``.

The RTL change is the smallest that the register needs. The host request is
taken from the register write valid, index and data in the cycle of the write,
not from the registered decode, so that the fence pulse comes one cycle later
and a PORT_STATUS read in the next descriptor slot already shows the port
down.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it builds or runs
   * - ``make eco-src``
     - the patched sources under ``build/eco/src``
   * - ``make eco-synth``
     - synthesis of the patched RTL
   * - ``make eco-final``
     - release 1.1 through placement, clock tree, routing and the ECO stage to the final database and GDS
   * - ``make eco-handoff``
     - the hand-off views of release 1.1
   * - ``make eco-own-checks``
     - outline, SLVT share, port register spread, pins against release 1.0's abstract, scan chains, memory test map, netlist simulation and macro enables
   * - ``make eco-handoff-views``
     - copies the views into ``handoff/1.1`` for a commit

Gate-level patch
----------------

Release 1.1 was first made as a functional ECO on release 1.0's routed
database, which kept the released placement, clock tree and most of the
wiring. The script and its checks stay in this folder, outside the build and
CI: ``make eco-final`` at commit fdfaf2a runs the patch on release 1.0's
layout of that commit (final DEF ``fd84c4163ce88ca77934a70414a8bd20``), and at
commit abdfed8 on the layout first released (``4b3693c52fe74937ad1200208d887f30``).
On later layouts of release 1.0 the repair stage folds the fence request of a
port into the gate that forms the fence input, so the net that the patch
widens no longer exists. The rest of this section describes the patch as it
ran.

``host_fence.tcl`` reads release 1.0's final database, refuses it unless its
DEF has the released digest, and adds the logic below by hand. It finds every
object by query from register names and connectivity. The request net of a
port is the output of the AND3 ahead of the fence register's input that reads
the error request register and, within five gates, the timeout request
register, and the status clear is the AND2 that reads the
``write_fence_status`` register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Group
     - Cells
     - Logic
   * - Write decode
     - 3
     - AND5, NOR2 and NAND3 give the inverted host write, ``reg_write_valid`` with index 0x08, from the head registers.
   * - Fence request
     - 3
     - One OA21 a port widens the port's request net with the host request. Every load of the old net moves to the new one, so the fence pulse, the fence count and the cause bits all see the host fence.
   * - Cause bit 3
     - 15
     - A scan register a port (``fence_cause[p][3]``, the name that synthesis gives it) with NOR2, NOR2, AO21 and AND2 ahead of it: load the host request with the fence pulse, keep it otherwise, clear it on reset or a FENCE_STATUS write.
   * - Read bit 19
     - 9
     - Three inverters, three NOR3, an OR3, an AND4 and an AO31 add the cause bit of indexes 0x05 to 0x07 to bit 19 of the registered read data.
   * - Index check
     - 3
     - Two NOR3 and an AO21 let ``head_register_ok`` pass index 0x08 too.

That is 33 cells, three of them registers, and the sign-off configuration of
release 1.1 bounded the added cells to this count at those commits.

Each new register is clocked from the leaf net of cause bit 0 of its port,
which no clock gate drives (``scripts/check_clock_source.py``), and follows that bit
in its scan chain, with the same scan enable. All three cause bits 0 lie on
chain 6, which grows from 1,474 to 1,477 registers, against 1,473 to 1,474 for
the others. The script rewrites the chain list to match.

The new cells are placed at the mean of their neighbours and legalized with
every released cell locked, after the fill is removed. The 70 nets whose pins
changed lose their wires and are routed again incrementally. The patched
database is then passed to the ECO stage of the flow (``flow/eco.tcl``), which
repairs only what its reports call for, and to the final stage, which places
the fill again.
