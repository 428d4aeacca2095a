R11: kit-update ECO
===================

The ECO of run R11 started from R11's frozen routed database (commit ``b749996``) and ran ``make eco`` as part of
``make signoff``. The updated kit removes 49 cells (the 42 SLVT sequential cells and the SLVT inverters and buffers
of x1 drive and weaker) and raises wire capacitance by 10% on M1 to M7.

The frozen layout was timed with the updated views first (``make eco-before``, the flow's own extraction and timer,
one session a mode and corner). Nothing failed. The layout holds no SLVT cell at all, because the flow's threshold
voltages are LVT and RVT, so no instance is banned. The 10% of capacitance cost 4.4 ps of setup at sign-off (32.9 ps
frozen, 28.5 ps with the updated views), against 22 ps left in the flow's timer. The expected failures in the realign rotator and the expansion network did not appear. The worst
setup path does end in the realign unit, at +21.9 ps.

The ECO stage therefore replaced nothing and repaired nothing. Its hold repair runs only where an endpoint misses
5 ps, and the worst hold was 11.6 ps. The fill was placed again and the GDS merged, which leaves every frozen
instance where it was.

.. list-table::
   :header-rows: 1

   * - Figure (updated views)
     - Before the ECO
     - After the ECO
   * - WNS, func, SS
     - +21.9 ps
     - +21.9 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Worst hold, func, FF
     - +11.9 ps
     - +11.9 ps
   * - Slew, capacitance and fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - Banned instances
     - 0
     - 0
   * - Cells added, resized, moved
     -
     - 0, 0, 0 of 40,223 frozen logic cells
   * - Moved share (``make eco-check``, sign-off goal ``moved_share``)
     -
     - 0.00% (limit 5%)
   * - SLVT share
     - 0.00%
     - 0.00% (limit 25%)

The worst paths are the same before and after: setup ``u_fetch.bitmap_entry_q[0][33]`` to
``u_realign.realign_index_q[382]`` (+21.9 ps at SS) and hold ``dma_data[32]`` to ``u_ingress.beat_q[32]`` (+11.9 ps
at FF). The figures above are the flow's timer with the updated extraction rules. Sign-off of the ECO layout, with
the updated Liberty and rules as second ``[[corner]]`` entries, gave the following against the frozen block.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Frozen (``wdu``)
     - ECO (``wdu_eco``)
   * - Setup at SS
     - +32.9 ps
     - +28.5 ps
   * - Hold at FF
     - +9.3 ps
     - +10.6 ps
   * - Wire capacitance at SS
     - 84.6 pF
     - 93.1 pF
   * - Drop, VDD
     - 1.02%
     - 1.05%
   * - Power
     - 81.0 mW
     - 81.3 mW
   * - Moved share
     -
     - 0

::

   PASS  frozen       3 of 3 items passed, 269 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco: 40223 frozen logic cells, 0 moved, 0 removed, 0 resized in place; 0 cells added
   eco: moved share 0.00 % (limit 5 %), slvt 0.00 % of 40223 cells (limit 25 %)

On R8's layout, whose hold margin was 10 ps, the same stage added 252 hold buffers and resized 77 cells, and moved
none. The swap and repair paths of the stage are therefore exercised only on such layouts, and no banned instance
has yet been replaced on a real layout.
