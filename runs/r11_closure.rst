R11: closure
============

R11 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``b749996``. Later
commits change only documents, records and the hand-off defaults. Both configurations gave SIGNOFF PASS, and the
project's own checks passed on both layouts. The frozen sign-off took 1,332 s and the ECO's 1,293 s.

::

   PASS  slack        36 of 36 items passed, 258 s
   PASS  rtl          7 of 7 items passed, 555 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  drc          3 of 3 items passed, 1095 s
   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   start 3: XCHECK PASS
   SCAN FLUSH PASS: 489 bits through each of 16 chains
   targets: passed
   clock-targets: passed
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-check: PASS

The fixes since R7 that this run carries are the lane order of the expansion unit's shift flags (the ``rtl`` check
passes with no ``[[retimed]]`` listing), the sized macro branches (R8), the frozen outline and a buffer on every port
(R9), and the 20 ps hold margin (R10).

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
     - R11
   * - Setup at SS
     - +25.3 ps
     - +37.5 ps
     - +32.9 ps (``u_fetch.bitmap_entry_q[0][33]`` to ``u_realign.realign_index_q[382]``)
   * - Hold at FF
     - +7.9 ps
     - +0.5 ps
     - +9.3 ps (``dma_data[32]`` to ``u_ingress.beat_q[32]``)
   * - Drop, VDD
     - 6.22% (39.2 mV)
     - 1.01% (6.34 mV)
     - 1.02% (6.41 mV) at ``clkbuf_3_7__f_clk`` (135.5, 204.4)
   * - Drop, VSS
     - 5.28% (33.2 mV)
     - 0.57% (3.59 mV)
     - 0.64% (4.03 mV)
   * - Macros ahead of the registers
     - 49.7 ps at least
     - 56.6 to 61.6 ps
     - 51.6 to 64.6 ps
   * - Clock skew, port skew
     - 30.8 ps, 18.8 ps
     -
     - 24.0 ps, 9.6 ps
   * - Placed cells
     - 35,483
     -
     - 40,223
   * - Global-route overflow
     - 98 tracks (flow run)
     - 49 tracks (flow run)
     - 76 tracks, none short, 0 router violations

The drop's worst point lies in the strip north of the tile column, as derived in ``doc/spec.rst`` (Power grid). The
repairs inserted 7,471 hold buffers after the tree and 840 after global route (3,563 and 1,335 in R10 with a 10 ps
margin), which accounts for most of the 4,740 cells added since R6.

``signoff run --release`` was then run on the same layouts, one configuration at a time, with the figures that R11
had written to ``runs/signoff.csv``:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
