Integration notes
=================

Avarua-WDU is delivered as one hard block, ``wdu``, for each of the 64 compute clusters. This chapter lists what the
cluster around it must provide and what it may rely on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``clk``
     - 1.1 GHz
     - Cluster clock
     - Enters at the middle of the west edge. Port budgets count from the mean arrival at the port registers.
   * - ``pclk``
     - 100 MHz
     - APB clock
     - Asynchronous to ``clk``. Both crossings are inside the register block.

In scan shift both clocks run at 100 MHz, with ``scan_en`` and ``scan_mode`` at 1.

Resets
------

``rst_n`` and ``presetn`` are active low and may be driven asynchronously. Each is synchronized to its own clock on
assertion and on release, so the block takes two cycles of its clock to enter and to leave reset. Each must be held
low for at least four cycles of its clock, with the clock running. The two may be applied in any order, alone or
together. While the ``clk`` domain is in reset, ``dma_ready`` and ``tile_ready`` are 0, and while the ``pclk``
domain is in reset, ``apb_pready`` is 0.

Port timing
-----------

Every input is assumed driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - DMA (``dma_*``)
     - west
     - ``clk``
     - 500 ps
     - 500 ps
   * - APB (``apb_*``)
     - west
     - ``pclk``
     - 5 ns
     - 5 ns
   * - Scan (``scan_*``)
     - west
     - shift clocks
     - 40% of the period
     - 40% of the period
   * - Activation in (``act_in``)
     - north
     - ``clk``
     - 410 ps
     -
   * - Activation out (``act_out``)
     - south
     - ``clk``
     -
     - 410 ps
   * - Tile read (``tile_*``)
     - east
     - ``clk``
     - 365 ps
     - 365 ps

Every port path starts or ends at a flop. No port is wired to a macro pin or through combinational logic to another
port.

Latencies
---------

``act_out`` repeats ``act_in`` exactly two cycles later, through resets. Tile-read data follows its request by three
cycles. The array schedule may rely on both numbers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on M9 vertical straps at the top of the block's grid. M8 carries
horizontal straps below them. The cluster's grid connects on M9 over the whole block. Signals use M1 to M7 only. The
block's own static drop limit is 2% of the supply on each rail with its pins held at the nominal supply, and the
drop of the cluster grid above the pins adds to that figure. The current layout does not yet meet it (see the
README).

Test
----

Full scan in sixteen chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``pclk``. Every chain inverts, because the scan flops have only an inverted output.
