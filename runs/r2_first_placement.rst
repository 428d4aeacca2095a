R2: first placement
===================

The first placement ran on a 190 x 220 um outline at 43% utilization. At 48% and the plan's aspect ratio the core
would have been too short for the 210 um buffer columns, and R3 derives the outline from the column height instead. Scan flops and clock gates were
in, timing at SS with 5% OCV and 30 ps of uncertainty.

::

   wns max -311.1
   tns max -8935

The three worst groups of paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``apb_paddr`` through the read mux to ``apb_prdata``
     - -311
     - A combinational port-to-port path with 5 ns of input delay and 5 ns of output delay in a 10 ns period
   * - ``tile_release[0]`` to ``u_tiles.release_error_count_q``
     - -94
     - 365 ps of input delay, then a compare and a 16-bit increment in 20 levels
   * - ``u_fetch.bitmap_read_slot_q`` to ``u_realign.realign_index_q``
     - -11
     - Queue head select, popcount adder chain and index register

The register block now loads its read data and slave error in the APB setup phase, so the access phase drives
them from flops and no port path crosses the block. The tile store registers the release error before counting
it. The fetch-to-realign path was left for placement with the final outline.
