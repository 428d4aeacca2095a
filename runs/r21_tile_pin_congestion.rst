R21 and R22: overflow at the tile pins
======================================

After R20 the global router ended with 96 tracks of overflow in the 1.1 GHz grade and 79 in the 1.25 GHz grade,
against the target of 76. R21 is eleven builds of both grades to global route, each changing the floorplan or the
placement density. R22 built both grades to GDS and through the ECO with the fix, and ran the whole sign-off of the
1.25 GHz layout.

Cause
-----

Nearly all of the overflow was horizontal, on M6, at x = 160 to 170 um and y = 85 to 140 um, that is over the last
5 um of the tile macros and the first 5 um of the east channel. Congestion report of the 1.1 GHz build, counted in
bins of 10 by 20 um::

     27 160,120      13 160,40      10 160,20       8 160,80       3 160,140

The nets with M6 guides in the box x = 160 to 170, y = 115 to 140 um:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - Write data of the low half, to ``u_tile0_lo`` and ``u_tile1_lo``
     - 145
   * - Read data of ``u_tile1_lo`` and ``u_tile0_lo`` to the read port's multiplexers
     - 228
   * - Other nets of the east channel's cells
     - 158

Each tile macro brings about 520 pins out on its east edge (46.8 um). The ports ``tile_rd_data[255:0]`` lie at
y = 107 to 143 um, while the two macros of the low half span y = 107 to 201 um, so the read port's logic gathers at
the ports and its wires run along the pin edge. The channel itself was not full (at most 41% of its area in any
15 um bin), but its cells stood right against the pins.

Trials
------

.. list-table::
   :header-rows: 1

   * - Change
     - 1.1 GHz
     - 1.25 GHz
   * - None (R20)
     - 96
     - 79
   * - Soft blockage over the first 4 um of the east channel
     - 72
     - 76
   * - Placement density 0.55
     - 69
     - 80
   * - Soft blockage over the first 8 um
     - 48
     - 74
   * - 4 um and density 0.55
     - 47
     - 60
   * - 8 um and density 0.55
     - 45
     - 43
   * - 8 um, without the DMA port buffers at their pins
     -
     - 54

Overflow in tracks at global route. Raising the router's congestion iterations from 30 to 100 on the 1.1 GHz
build of R20 ended at the same 96 tracks, since the router had stopped gaining after its sixth report. Without the port buffers at their pins, the fast grade's last setup pass swapped
19.1% of the cells to SLVT to close the DMA inputs, so that setting stays. With the 8 um strip alone, the fast grade
kept a second hotspot over the buffer columns (x = 30 to 50 um, y = 160 to 180 um), which the lower density removed.

The lower density costs the fast grade some slack: at global route, with estimated wires, its worst path
(``u_rst_sync_clk.stage2_q`` to ``dma_ready``) read -15.2 ps against +2.7 ps before, and every other end stayed
above +7.5 ps.

Fix and result
--------------

``flow/floorplan.tcl`` puts a soft blockage over the first 8 um of the east channel, and ``PLACE_DENSITY`` is 0.55
(commit 727969e). The floorplan check holds the strip, and failed on the earlier floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz before
     - 1.1 GHz after
     - 1.25 GHz before
     - 1.25 GHz after
   * - Global-route overflow
     - 96 tracks
     - 45 tracks
     - 79 tracks
     - 43 tracks
   * - Setup after routing (flow's extraction)
     - +47.7 ps
     - +52.4 ps
     - +34.6 ps
     - +16.1 ps
   * - Hold after routing (flow's extraction)
     - +6.5 ps
     - +8.7 ps
     - +7.8 ps
     - +9.3 ps
   * - Banned cells replaced by the ECO
     - 0
     - 0
     - 163
     - 180
   * - Setup after the ECO (its own timing, updated views)
     -
     - +46.4 ps
     - +24.1 ps
     - +13.7 ps

Router violations were 0 in every routed build.

The whole sign-off of R22's 1.25 GHz layout (``signoff/wdu_1g25.toml``) passed 28 checks and failed only the
record, since ``runs/signoff.csv`` had no row of that configuration yet: setup +22.8 ps, hold +7.9 ps, power
81.90 mW at the 1.25 GHz workload. The worst setup paths were ``dma_valid`` into ``u_ingress.bitmap_beats_q``
and the bitmap queue read into ``u_realign.realign_index_q`` (+23.7 ps). A power run of the 1.1 GHz layout gave
80.49 mW.
