R7: power grid from the macros up, and a clock branch for the tiles
===================================================================

R7 is a whole ``make signoff`` from a clean build of commit ``085dc15``. It took 27 minutes.

Static drop
-----------

In R6 the drop was 6.22% on VDD (39.2 mV) at ``u_buffers.u_bitmap0``. The sign-off's ``ir/VDD.current.csv`` was
joined to the resistor list of the same grid, and the drop was followed from the M9 pins to the worst node. It
builds up as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - R6 (mV)
   * - M9 to M8 and along M8
     - 0.9
   * - Stack, M8 to M5, outside the macro
     - 6.1
   * - M6 straps, sideways over the macro (7.1 ohm a 5.4 um step)
     - 20.1
   * - M5 straps over the macro, M5 to M4
     - 7.4
   * - M4 macro rail
     - 1.8

The rest, about 3 mV, lies in the lower vias and rails along the same path.

The macros had no way up to M8, so their current ran sideways along the M6 straps. The fix gives each macro wide M5
straps with whole stacks to M8, halves the M8 and M9 pitch to 10.8 um, widens the core M5 straps to 0.216 um and
drops the M6 straps, whose tracks the write data over the tile macros needs. ``doc/spec.rst`` (Power grid) derives
it. Intermediate grids were judged at global route with the sign-off's drop script run on the layout: 0.81% with
every strap stacked, but 207 to 265 tracks of global-route overflow (M6 landings over the tile macros), and 3.06% when
the logic's stacks were thinned instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Drop, VDD
     - 6.22% (39.2 mV)
     - 1.01% (6.34 mV) at ``clkbuf_leaf_49_clk`` (139.7, 204.9)
   * - Drop, VSS
     - 5.28% (33.2 mV)
     - 0.57% (3.59 mV)
   * - Setup at SS
     - +25.3 ps
     - +37.5 ps
   * - Hold at FF
     - +7.9 ps
     - +0.5 ps (``dma_data[163]`` to ``u_ingress.beat_q[163]``)
   * - Global-route overflow
     - 98 tracks
     - 49 tracks (flow run of the same scripts)

Macro clocks
------------

The tile macros now hang on a branch of their own, driven from the tap that leaves them nearest a 60 ps lead.
``make clock-targets`` on R7: all ten macros 56.6 to 61.6 ps ahead of the register mean (R6: ``u_tile1_lo`` 49.7 ps).

Report lines
------------

::

   FAIL  ir           2 of 4 items passed, 943 s
           fail pending/drop/VDD: nothing fails under the pending row wdu:ir:drop/VDD: remove the row
   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_activation_latency_cycles, bench_tile_read_latency_cycles
   SIGNOFF FAIL wdu (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The pending rows have been removed since. The rtl check passed with ``u_expand.*`` still listed as retimed; the
listing was removed after the cause was found (the declaration of the shift flags), and no whole run has been made
since.
