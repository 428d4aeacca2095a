R23: release 1.2
================

R23 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``ec8800f``, which
carries the 1.25 GHz grade (R18 to R20) and the keep-out in front of the tile pins (R21, R22). make built both
grades' layouts and ECOs two at a time, then ran the four sign-off configurations one after the other:
59 min 18 s in all, of which each sign-off took 12 to 15 minutes. Three configurations gave SIGNOFF PASS with every
goal met. The 1.25 GHz ECO met every goal and failed one item, ``frozen:logic`` (below). The project's own checks
passed on all four layouts. The layouts equal R22's (the same DEF and database of each), since the flow runs at a fixed thread count.

::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wdu_1g25_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
   hold cells 1155, limit 4150                      (1.1 GHz)
   global-route overflow 45 tracks, limit 76        (1.1 GHz)
   hold cells 1498, limit 4150                      (1.25 GHz)
   global-route overflow 43 tracks, limit 76        (1.25 GHz)
   slvt share 3.53 % of logic cells, limit 25 %     (1.25 GHz)
   SCAN FLUSH PASS: 489 bits through each of 16 chains   (each of the four layouts)

Worst paths at 800 ps
---------------------

Sign-off's worst setup path of the 1.25 GHz layout, at SS::

   Startpoint: dma_valid (input port clocked by clk)
   Endpoint: u_ingress.bitmap_beats_q[3]$_DFFE_PP_
                               0.5000    0.7762 ^ input external delay
      1    3.4916    0.0257    0.0111    0.7874 ^ dma_valid (in)
      3   10.9181    0.0296    0.0280    0.8154 ^ input918/Y (BUFx6f_ASAP7_75t_L)
      1    1.0953    0.0182    0.0340    0.8494 ^ _45358_/Y (AND3x2_ASAP7_75t_SL)
      3    3.6193    0.0162    0.0203    0.8697 ^ _45435_/Y (AND2x4_ASAP7_75t_SL)
      4    3.4708    0.0239    0.0269    0.8966 ^ _45540_/Y (AO21x2_ASAP7_75t_SL)
      9    5.2101    0.0198    0.0132    0.9097 v _45541_/Y (INVx3_ASAP7_75t_SL)
      1    0.5156    0.0169    0.0383    0.9481 v _45550_/Y (AO332x1_ASAP7_75t_SL)
      1    0.5351    0.0122    0.0209    0.9690 v _45551_/Y (AND2x2_ASAP7_75t_SL)
                     0.0415    0.0031    1.0345 ^ u_ingress.bitmap_beats_q[3]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
                              -0.0300    1.0045   clock uncertainty
                              -0.0127    0.9918   library setup time
                                         0.0228   slack (MET)

The path is the beat counter's increment behind the accept, with every gate swapped to SLVT, and its register is
clocked 42 ps before the mean arrival that the input delay counts from. The next group is the bitmap queue read into
the prefix popcount (``u_fetch.bitmap_read_slot_q[4]`` to ``u_realign.realign_index_q[383]``, +23.7 ps). The slack
of each kind of path is tabled in ``doc/spec.rst`` (Timing budgets, 1.25 GHz grade). The pointer loop keeps
+117.2 ps, and the paths out of the macros +363.9 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.1 GHz, R17
     - 1.1 GHz, R23
     - 1.25 GHz, R23
   * - Setup at SS
     - +44.9 ps
     - +59.2 ps (``u_fetch.bitmap_read_slot_q[4]`` to ``u_realign.realign_index_q[383]``)
     - +22.8 ps (``dma_valid`` to ``u_ingress.bitmap_beats_q[3]``)
   * - Hold at FF
     - +8.9 ps
     - +8.8 ps (scan input of ``u_fetch.bitmap_entry_q[1][28]``)
     - +7.9 ps (scan input of ``u_act.rank1_q[492]``)
   * - Clock skew, port skew
     - 31.0 ps, 16.6 ps
     - 21.3 ps, 11.5 ps (limit 45.5 ps)
     - 17.6 ps, 9.2 ps (limit 40 ps)
   * - Clock-pin slew at TT
     - 40.4 ps
     - 41.6 ps
     - 46.5 ps
   * - Macros ahead of the registers
     - 55.1 to 62.7 ps
     - 52.7 to 60.7 ps
     - 56.1 to 64.6 ps
   * - Drop, VDD and VSS
     - 0.79%, 0.54%
     - 0.90%, 0.57%
     - 0.86%, 0.55%
   * - Hold cells
     - 1,239
     - 1,155
     - 1,498
   * - Placed cells, cell area
     - 33,226, 5,235.9 um2
     - 32,623, 5,251.8 um2
     - 33,848, 5,330.3 um2
   * - Global-route overflow
     - 66 tracks
     - 45 tracks
     - 43 tracks
   * - Wire length
     - 519,601 um
     - 526,057 um
     - 520,933 um
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

Power at each grade's workload (``test=workload,seed=1``, SS), by class of cell. The 1.25 GHz grade runs the
workload at 0.8 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 GHz, R17
     - 1.1 GHz, R23
     - 1.25 GHz, R23
     - 1.25 GHz ECO, R23
   * - Combinational
     - 5.347 mW
     - 5.608 mW
     - 6.052 mW
     - 6.341 mW
   * - Sequential
     - 5.061 mW
     - 5.313 mW
     - 5.456 mW
     - 5.492 mW
   * - Clock tree
     - 1.344 mW
     - 1.439 mW
     - 1.405 mW
     - 1.436 mW
   * - Macros
     - 68.133 mW
     - 68.130 mW
     - 68.991 mW
     - 69.002 mW
   * - Total
     - 79.885 mW
     - 80.489 mW
     - 81.904 mW
     - 82.270 mW
   * - Of which leakage
     - 1.553 mW
     - 1.559 mW
     - 1.670 mW
     - 1.666 mW

The 1.1 GHz grade rose by 0.60 mW from R17. Its sequential and clock shares rose by 0.35 mW, which fits the beat
register's 256 flops now being clocked in every cycle with ``dma_ready`` set, and its combinational share by
0.26 mW, with 6,456 um more wire at the lower placement density. The two causes were not measured apart. The ECO of the 1.1 GHz grade reads 80.84 mW, within
the 80.98 mW goal.

Threshold voltages of the 1.25 GHz layouts, from ``make vt-mix`` (leakage and power of the logic cells, macros
aside):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - LVT cells
     - 15,858 (46.85%)
     - 16,038 (47.38%)
   * - RVT cells
     - 16,794 (49.62%)
     - 16,794 (49.62%)
   * - SLVT cells
     - 1,196 (3.53%)
     - 1,016 (3.00%)
   * - SLVT sequential cells
     - 0
     - 0
   * - SLVT inverters and buffers of x1 or weaker
     - 180
     - 0
   * - Other SLVT cells
     - 1,016
     - 1,016
   * - Leakage, LVT, RVT, SLVT
     - 0.279, 0.022, 0.080 mW
     - 0.280, 0.022, 0.076 mW

SLVT is 3.5% of the cells and a fifth of the logic's leakage.

Kit-update ECO
--------------

The 1.1 GHz layout holds no SLVT cell, and the ECO replaced, repaired and moved nothing, as in R17: setup +54.3 ps,
hold +8.8 ps, 80.84 mW and a drop of 0.92% and 0.59% at sign-off.

The 1.25 GHz layout held 180 SLVT ``INVx1`` cells, all chosen by the last setup pass, and no other banned cell. The
swap step gave each its LVT twin in place (``eco: replaced 180 INVx1_ASAP7_75t_SL by INVx1_ASAP7_75t_L``). Timed
afterwards with the updated views, setup was +13.7 ps and hold +8.5 ps in the ECO's own timer, above its margins of
10 and 5 ps, so the repair steps changed nothing. The cost of each part of the update on the worst setup path, with
the flow's extractor and the kit's full Liberty at SS:

.. list-table::
   :header-rows: 1

   * - Layout and rules
     - Setup at SS
   * - Frozen, kit's rules
     - +16.7 ps
   * - Frozen, capacitance raised 10%
     - +15.0 ps
   * - Banned cells replaced, kit's rules
     - +16.3 ps
   * - Banned cells replaced, capacitance raised 10%
     - +13.7 ps

At sign-off the replacement and the higher capacitance together cost 6.7 ps of setup:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, 1.25 GHz)
     - Frozen
     - ECO
   * - Setup at SS
     - +22.8 ps (``dma_valid`` to ``u_ingress.bitmap_beats_q[3]``)
     - +16.1 ps (``u_ingress.beat_q[14]`` to ``u_ingress.popcount_q[5]``)
   * - Hold at FF
     - +7.9 ps
     - +8.1 ps
   * - Power at the workload
     - 81.90 mW
     - 82.27 mW
   * - Drop, VDD and VSS
     - 0.86%, 0.55%
     - 0.88%, 0.55%
   * - Clock skew, port skew, slew at TT
     - 17.6 ps, 9.2 ps, 46.5 ps
     - 18.6 ps, 10.0 ps, 47.1 ps
   * - Moved share
     -
     - 0% (0 moved, 0 added, 0 removed, 180 resized)

Sign-off's ``frozen`` check failed its ``logic`` item on this layout::

   FAIL  frozen       2 of 3 items passed, 165 s
         fail logic: 5824 changes: _28556_ (removed), _28564_ (removed), _28568_ (removed), _28569_ (removed),
         _28590_ (removed) and 5819 more

The same check counted 180 cells resized, none removed and none moved. It reads the frozen layout with the
configuration's Liberty, that is the updated views, in which the banned ``INVx1_ASAP7_75t_SL`` has no view, so each
of the 180 inverters counts as removed and every logic cone through one differs. With the 180 instances listed under
``frozen.except`` in a trial configuration, 5,644 cones still differed (``act_out[302] (its cell or an input
differs)`` and the like). Giving the check the banned cells' views back would undo the kit update, and a start
database without them would hide the ECO's change, so the item is listed in ``tb/pending`` as a fault of the
command. Sign-off's equivalence of the ECO netlist with the RTL passed, and ``make eco-check`` now holds every frozen
cell whose master changed to its cell family (the name without drive and threshold voltage). It passed on this
layout, and failed on a copy of the frozen places in which one of the inverters was recorded as a ``NAND2x1``.


Release runs, hand-off and CI
-----------------------------

``signoff run --release`` was then run on the same layouts and checkout, one configuration at a time, with the
figures that R23 had written to ``runs/signoff.csv`` and the 'tool:' row in ``tb/pending``:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wdu_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   FAIL  frozen       2 of 3 items passed, 157 s   (open on its 'tool:' row, which --release does not allow)
   SIGNOFF FAIL wdu_1g25_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

``make handoff`` and ``make handoff GRADE=1g25`` wrote both grades' views with every check passing, from R22's ECO
layouts, whose databases and DEF files equal R23's (``doc/integration.rst`` has the figures). The 1.25 GHz views
needed the SLVT Liberty in the hand-off's library list first (commit ``c59ef67``): without it the timing model
stopped on 1,016 cells with no timing view. ``.ci/run`` passed on a clean clone of commit ``73f771b`` with an empty
home folder, 8 passed and 0 failed in 6 min 40 s, the 1.25 GHz placement and early sign-off included.
