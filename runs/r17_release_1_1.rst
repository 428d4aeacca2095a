R17: release 1.1
================

R17 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``76d0cff``, which
carries the hold repair of R16 (``runs/r12_hold_causes.rst``). It took 56 minutes: the frozen sign-off 1,558 s and
the ECO's 1,477 s. Both configurations gave SIGNOFF PASS with every goal met, and the project's own checks passed on
both layouts. The layout equals R16's, since the flow runs at a fixed thread count.

::

   PASS  slack        36 of 36 items passed, 253 s
   PASS  ir           2 of 2 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   start 3: XCHECK PASS
   SCAN FLUSH PASS: 489 bits through each of 16 chains
   hold cells 1239, limit 4150
   global-route overflow 66 tracks, limit 76
   targets: passed
   clock-targets: passed
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-check: PASS

Hold cells came from the three repair steps as follows: 606 after the clock tree (572 endpoints), 188 after global
route (2 endpoints) and 444 after detailed routing (86 endpoints, 2,229 nets routed again with no router violation),
with one more in the setup repair. R11 had 7,471 after the tree and 840 after global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (release 1.0)
     - R17
   * - Cells named ``hold*``
     - 8,311
     - 1,239
   * - Placed cells
     - 40,223
     - 33,226
   * - Cell area
     - 5,813.7 um2
     - 5,235.9 um2
   * - Setup at SS
     - +32.9 ps
     - +44.9 ps (``u_ingress.beat_q[136]`` to ``u_ingress.popcount_q[3]``)
   * - Hold at FF
     - +9.3 ps
     - +8.9 ps (``u_act.rank1_q[162]`` to the scan input of ``u_act.rank1_q[211]``)
   * - Clock skew, port skew
     - 24.0 ps, 9.6 ps
     - 31.0 ps, 16.6 ps (limit 45 ps)
   * - Clock-pin slew at TT
     - 43.1 ps
     - 40.4 ps
   * - Macros ahead of the registers
     - 51.6 to 64.6 ps
     - 55.1 to 62.7 ps
   * - Drop, VDD and VSS
     - 1.02% (6.41 mV), 0.64%
     - 0.79% (4.97 mV), 0.54%
   * - Global-route overflow
     - 76 tracks
     - 66 tracks
   * - Wire length
     - 522,194 um
     - 519,601 um
   * - DRC, router violations
     - 0, 0
     - 0, 0

Power at the workload (``test=workload,seed=1``, SS), by class of cell:

.. list-table::
   :header-rows: 1

   * - Class
     - R11
     - R17
     - Change
   * - Combinational
     - 6.430 mW
     - 5.347 mW
     - -1.083 mW
   * - Sequential
     - 5.046 mW
     - 5.061 mW
     - +0.014 mW
   * - Clock tree
     - 1.370 mW
     - 1.344 mW
     - -0.026 mW
   * - Macros
     - 68.139 mW
     - 68.133 mW
     - -0.006 mW
   * - Total
     - 80.985 mW
     - 79.885 mW
     - -1.100 mW

Most of the saving is in the combinational class, where the hold buffers count: the 7,072 cells that are no longer
there loaded the flops' outputs and switched with the functional data. Leakage fell from 1.561 to 1.553 mW only,
because the delay cells are RVT like the buffers they replace, and the flops are unchanged.

The worst hold path is now a scan path across two clock nets of rank 1, and the worst setup path is the ingress
popcount, as in R13, with 45 ps in hand after setup repair with its 30 ps margin.

Kit-update ECO
--------------

The ECO started from R17's frozen database. As on R11's layout, no instance is banned, since the layout holds no
SLVT cell, and the updated views left setup at +32.5 ps and hold at +9.0 ps in the flow's own timer, above the
ECO's margins of 10 and 5 ps. The stage replaced, repaired and moved nothing, so the layout equals the frozen one
apart from the merge.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R11's ECO
     - R17's ECO
   * - Setup at SS
     - +28.5 ps
     - +34.1 ps
   * - Hold at FF
     - +10.6 ps
     - +9.0 ps
   * - Power at the workload
     - 81.34 mW
     - 80.23 mW
   * - Drop, VDD and VSS
     - 1.05%, 0.66%
     - 0.81%, 0.56%
   * - Moved share
     - 0%
     - 0% (0 moved, 0 added, 0 removed)

``make handoff`` then wrote the views of the ECO layout in 55 s with every check passing (``doc/integration.rst``
has its figures). From a clean checkout of commit ``332ed55`` and an empty build folder, ``make handoff`` built the
layout, the ECO and the views in 5 min 51 s and wrote the same ``check.txt``. ``.ci/run`` passed on a clean clone of
that commit with an empty home folder (7 passed, 0 failed, in 8 min 16 s).

``signoff run --release`` was then run on the same layouts, one configuration at a time, with the figures that R17
had written to ``runs/signoff.csv`` and ``tb/pending`` empty:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
