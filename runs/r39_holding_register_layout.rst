R39: layout of the holding register
===================================

Release 1.9 adds a one-row holding register to the tile store (512 flops behind a clock gate) and a 512-bit
multiplexer in front of the tile macros' write pins. R39 is nine builds of both grades to GDS, each judged at global
route and after detailed routing, to place them. Every build was deterministic at 8 threads, and router violations
were 0 in each.

Cause
-----

The first build, with the placement left to global placement, ended global routing with 80 tracks of overflow at
1.1 GHz and 96 at 1.25 GHz, against the goal of 76 (R38: 23 and 45). The 1.25 GHz layout ended routing 9.8 ps short of
setup, on two DMA input paths (``dma_valid`` to ``u_ingress.value_beats_q``), and its floorplan check failed on the
starting utilization (48.75% against 48 +- 0.5 on the frozen outline).

Nearly all of the overflow was horizontal, in two places: over the last and first few um of the tile column on its
east side (the pin edge that R21 opened), and at its west side, x = 130 to 140 um, next to the write multiplexers.
The macros block M1 to M4, so every horizontal route onto the column changes to M6 there. The M6 pitch is 64 nm, and
a gcell edge of 0.57 um carried 6 routes. Global placement put each bit's multiplexer west of the column, at the
mean height of its two write pins, and about two thirds of the holding flops east of it, next to the read port that
also takes the held row. Such a bit crosses the column three times (the expansion row to the flop, the held row back
to the multiplexer, the multiplexer's row out to the pins), where release 1.8 crossed once.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Placement of the write multiplexers and holding flops
     - Overflow 1.1 GHz
     - Overflow 1.25 GHz
     - Setup 1.1 GHz
     - Setup 1.25 GHz
   * - Global placement alone (``06a86ae``)
     - 80
     - 96
     - +34.5
     - -9.8
   * - Both in the east channel, at the mean height of the bit's two pins
     - 797
     - 1,128
     - +26.1
     - -16.6
   * - Both in the east channel, spread in pin order over each half's two macros
     - 147
     - 201
     - +39.8
     - +2.9
   * - Both west of the column, spread in pin order
     - 569
     - 750
     - +30.7
     - -7.2
   * - Multiplexers spread in pin order where global placement put them, flops left
     - 247
     - 202
     - +35.6
     - -22.7
   * - Global placement alone, HR-1 mended (``44a902e``)
     - 91
     - 91
     - +41.6
     - +4.0
   * - As above, with a 4 um soft blockage west of the tile column
     - 73
     - 77
     - +44.8
     - +10.5
   * - As above, with 8 um
     - 68
     - 105
     - +36.8
     - +7.8
   * - 4 um, and each holding flop moved beside its write multiplexer after global placement
     - 64
     - 56
     - +50.0
     - +19.1

Overflow in tracks at global route. Setup in ps after detailed routing, with the flow's extraction and before the
routed repair. In the east channel the vertical runs between a multiplexer and its two pins, 47 um apart, crowded the
8 um that the pin strip leaves. Moved west as a block, the multiplexers and flops stood against the column's edge at
a density that global placement never reaches.

Fix
---

``flow/floorplan.tcl`` keeps the last 4 um before the tile column free with a soft blockage, which the floorplan
check now holds and which it failed on the earlier floorplan. ``flow/tile_write.tcl``, run after global placement,
moves each holding flop, with any inverter or buffer between it, beside its write multiplexer, so a bit crosses the
column twice. ``flow/routed_repair.tcl`` (formerly ``routed_hold.tcl``) also repairs a setup miss left after routing,
by sizing alone, before the hold repair. It did not run in the final builds, whose setup was positive after routing.

With the outline frozen at the RTL freeze, the floorplan check holds the die to ``FROZEN_DIE_AREA`` and reports the
starting utilization, 48.62% at 1.1 GHz and 48.78% at 1.25 GHz on the final netlists, rather than holding it to
48 +- 0.5. It was seen to fail on an outline 0.4 um narrower.
