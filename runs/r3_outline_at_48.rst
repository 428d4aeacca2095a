R3: outline at 48% starting utilization
=======================================

The outline is now derived from the synthesized netlist. The core height is set by the tallest macro column (the
210 um buffer columns), rounded up to whole rows plus one row for the macros' track grid. The width follows from
the cells after the scan swap, the estimated taps and the macros at 48%.

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
     - Aspect
   * - Core
     - 179.496
     - 210.330
     - 37,753
     - 1.172
   * - Die
     - 183.600
     - 214.650
     - 39,410
     - 1.169

Starting utilization came out at 47.95%, below 48% because the tap estimate (187.5 um2) exceeded the placed taps
(158 um2). Placement after the R2 fixes:

::

   wns max -30.69
   tns max -579.01

All ten worst paths lie inside ``u_fetch`` (``f2_bitmap_q`` to ``bitmap_entry_count_q``, -30.7 to -25.3 ps),
followed by the ingress popcount (-24.8 ps) and fetch to realign (-4.5 ps). This is within the 45 ps (5% of the
period) that placement was to reach, so no RTL change followed. With two timing corners loaded from the next run
on, placement met timing (R4, R5).

The floorplan stage's own repair had swapped 5,945 flops to RVT before any stage set the barred cells. The flow
now sets them before the floorplan, and every flop stays LVT.
