Trial synthesis at two context counts
=====================================

The whole RTL was synthesized at the slow corner with ``CONTEXTS`` at 128 and
at 256 (``make synth-sizes``, commit 28e83f4), with every register kept under
its own name and the clock gates of the RTL kept. Cells are counted by unit
from the flat netlist, whose cell names carry their unit's instance path
(``scripts/cells_by_unit.py``). Buffers and ties are included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 128
     - Cells at 256
     - Registers at 128
     - Registers at 256
   * - ``u_ack_collector``
     - 19,900
     - 40,421
     - 3,017
     - 5,842
   * - ``u_egress_local``, ``u_egress_remote0``, ``u_egress_remote1``
     - 8,354, 8,841, 8,800
     - 8,820, 8,830, 8,809
     - 3,960 each
     - 3,960 each
   * - ``u_context_table``
     - 3,176
     - 5,916
     - 1,709
     - 3,377
   * - ``u_fanout``
     - 3,190
     - 3,226
     - 1,711
     - 1,720
   * - ``u_pipeline``
     - 1,911
     - 3,111
     - 463
     - 614
   * - ``u_ingress``
     - 2,543
     - 2,545
     - 1,838
     - 1,838
   * - ``u_order_table``
     - 1,924
     - 1,916
     - 763
     - 763
   * - ``u_pass_through``
     - 1,584
     - 1,584
     - 1,056
     - 1,056
   * - ``u_completion``, ``u_port_control``
     - 1,348, 1,329
     - 1,404, 1,352
     - 524, 298
     - 533, 298
   * - five MBIST controllers
     - 3,606
     - 3,660
     - 180
     - 180
   * - ``u_volume_table``, ``u_reset_pipeline``, top level
     - 4,429
     - 4,051
     - 142
     - 142
   * - total
     - 70,935
     - 95,675
     - 23,581
     - 28,243

The ack collector's per-context state (live mask, quorum, answered and
success bits, generation, timer stamp and the request flags) and its three
read multiplexers grow with the count, so it takes 40% of the cells at 256.
The egress ports are flip-flop heavy (packing, hold and output registers of
1,024 and 512 bits) and do not change with the count.

``CONTEXTS`` was set to 128, the accepted size nearest the planned 50,000
cells. The design is still 42% over that estimate at 128. The cells go to
per-context state and to the data path registers that the sustained rate
needs, and none of them was cut to reach the estimate. At 128 contexts the
context store covers a replica round trip of 8,192 cycles at one 4 KiB write
per 64 cycles.

An earlier synthesis of the same units at 256 contexts, before the free list
and ordering keys were clock-gated, gave 102,325 cells, above the locked
ceiling of 100,000 cells of the limits.
