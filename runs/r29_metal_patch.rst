R29: revision A1 as a metal-only patch
======================================

R29 applied the A1 patch lists to the tapeout databases of R28 (commit ``c31bb9d``) in the working folder and ran
the patch report in both grades. The whole A1 sign-off at 1.1 GHz had passed lock, placement, size, structure, grid,
crossings, frozen, design, parasitics, electrical, corners, slack, equiv, lvs, rtl, routing and 16 of 16 bench runs
when the session ended, and its other checks were not read. A sign-off of the 1.25 GHz patch with ``--only`` on
frozen, equiv, structure, slack and crossings was started and not read. The release runs R30 and R31 cover both. The metal
stage takes about 10 s in each grade.

First choice of spares
----------------------

The first list at 1.1 GHz left a path through a patched cell 44.9 ps short of setup at SS in the patch report.
No cell can be resized in a metal-only patch, so the list was rewritten with other spares, and the committed list is
the second. The record of that run did not keep the failing path's name.

Patch as it stands
------------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Spares used
     - Nets touched
     - Wire added
     - Worst setup through the patch, SS
     - Worst hold through the patch, FF
   * - 1.1 GHz, first list
     -
     -
     -
     - -44.9 ps
     - not read
   * - 1.1 GHz
     - 45
     - 158
     - 2,647 um
     - +31.1 ps
     - +49.6 ps
   * - 1.25 GHz
     - 40
     - 151
     - 3,082 um
     - +50.6 ps
     - +59.1 ps

Two nets in each grade had wiring on M6 or M7 and gained a load: a bit of ``status_copy`` and a bit of the release
counter. Each kept its A0 wiring, and its new branch was routed to a pin on its nearest wire on M2 to M5 and joined
there. The release status bit at 1.1 GHz is taken after the read multiplexer's OA332 gate (``_30177_``) instead of at its register
output, because that output runs on M6 and M7 and would lose a load. Sign-off's frozen check at 1.1 GHz, with M6 to M9 and V5 to V8
held, passed, as did ``make a1-checks`` (A1's design and bench checks, the saturation bench on A1 and on A0, and the
``control_send`` fault) in 35 s.
