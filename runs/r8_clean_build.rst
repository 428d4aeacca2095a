R8: first clean build after the grid change, and the tile branch overshoot
==========================================================================

R8 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``0bf9dda``. The frozen
block passed every class but ``record``, which failed only because the pending row for the two missing latency
figures was still listed. The run wrote them (activation latency 2 cycles, tile read latency 3 cycles), and the row
was removed. The ``rtl`` check passed with no ``[[retimed]]`` listing.

::

   PASS  rtl          7 of 7 items passed, 306 s
   PASS  ir           2 of 2 items passed, 1079 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/listed: nothing fails under the pending row wdu:record:listed: remove the row
   SIGNOFF FAIL wdu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's clock check failed on three tile macros:

::

   FAIL macro u_tiles.u_tile0_hi.u_macro is clocked 48.9 ps ahead of the registers, outside 50 to 70 ps
   FAIL macro u_tiles.u_tile0_lo.u_macro is clocked 48.0 ps ahead of the registers, outside 50 to 70 ps
   FAIL macro u_tiles.u_tile1_hi.u_macro is clocked 44.5 ps ahead of the registers, outside 50 to 70 ps

The tile branch takes the tap that leaves the tiles latest, but no later than 5 ps after the target. In this build
no tap of the 24 nearest fell within half a stage of the target, so two BUFx4 delay stages were added, and the second
overshot by 11.9 ps. Sizing the macros' own buffers brought the tiles to 51.5 to 54.9 ps ahead after the tree, and
routing took another 4 to 7 ps. R7 had needed no delay stage for the tiles, which is why it did not show the fault.

The fix sizes every buffer of each branch, driver and delay stages, to the remaining miss, in two passes, before
the macro buffers are sized. A flow run from R8's placement then ended both branches within 0.3 ps of the target,
and the routed macros were 52.8 to 63.9 ps ahead.

The ECO of R8's layout gave the same picture: every class of ``signoff/wdu_eco.toml`` passed but ``record``, whose
pending row was stale, with no instance moved, 77 resized and 252 added, and ``u_tile1_hi`` 46.7 ps ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Setup at SS
     - +37.5 ps
     - +31.0 ps
   * - Hold at FF
     - +0.5 ps
     - +2.9 ps (``scan_in[8]`` to ``u_act.rank2_q[175]``)
   * - Drop, VDD
     - 1.01% (6.34 mV)
     - 0.94% (5.92 mV) at (139.5, 204.9)
   * - Drop, VSS
     - 0.57% (3.59 mV)
     - 0.64% (4.01 mV) at (135.2, 204.7)
   * - Global-route overflow
     - 49 tracks (flow run)
     - 103 tracks
   * - Tile macros ahead of the registers
     - 56.6 to 61.6 ps
     - 44.5 to 50.8 ps
