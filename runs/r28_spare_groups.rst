R28: spare groups and revision ties in both grades
==================================================

R28 built both grades to GDS and through the kit-update ECO in the working folder with the spare groups and the
revision ties in their base layers (commits ``b0a8872`` to ``0f3a1bf``), side by side with ``make -j 2``, in about
8 minutes. Sign-off was run with ``--only`` on the groups that the spares could move, and the spare report on three
stages of the 1.1 GHz layout.

Build
-----

The grid gave 42 groups of 23 combinational cells. The places that fell in a macro were dropped, and those that
missed a row moved to the nearest free place within a quarter pitch. The revision ties are instantiated in
``wdu_revision`` and marked ``dont_touch`` before the floorplan's tie repair, which would otherwise take them as
ordinary ties. ``ID`` still reads 0x57440001, and the locked testbench passed on the new RTL. The spare flops were
added after the clock tree, in the hook before the final detailed placement, and the stitch, the restitch and the
chain count skipped them::

   scan flops: 7241 in 16 chains, spare flops: 42 outside them

The spare report passed on the placed (without flops), clock-tree and final databases::

   42 groups, pitch 29.54/28.43 um as placed, coverage 19.1 um

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks run
     - Setup at SS
     - Hold at FF
   * - ``wdu``
     - slack, structure: pass
     - +57.6 ps
     - +8.0 ps
   * - ``wdu_1g25_eco``
     - slack: pass
     - +11.2 ps
     - +8.1 ps

Release 1.3 (R27) had +53.6 ps and +6.9 ps at 1.1 GHz. The spares take about 3% of the placed cells, and the slack
moved within what a new placement moves it. Not run here: the other groups of sign-off and the 1.25 GHz frozen
layout's slack, which the release run R31 covers.
