R31: release 1.4
================

R31 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``5a32ac4``: the spare
groups and revision ties of A0 (R28), revision A1 as a metal-only patch of each grade's tapeout database (R29), and
the two fixes that R30 called for. make synthesized A1 in both grades, built both grades' layouts, ECOs and metal
patches in about 5 minutes, then ran the six sign-off configurations one after the other with the project's own
checks, in 99 minutes in all. Every layout's DEF equals the one that R30 built from ``34ab88c``, byte for byte. Five
configurations gave SIGNOFF PASS with every goal met. The 1.25 GHz A0 ECO met every goal, and its one failed item
is the 'tool:' row of ``tb/pending``::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wdu_1g25_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  frozen       2 of 3 items passed, 171 s
           fail logic: 2633 changes: _27858_ (removed), _27865_ (removed), _27964_ (removed), _28008_ (removed), _28066_ (removed) and 2628 more [open: tool: ...]
   eco: 34387 frozen logic cells, 0 moved, 0 removed, 132 resized in place; 0 cells added     (1.25 GHz ECO)
   eco-check: PASS

The 'tool:' row was tried again with sign-off 1.6d. The ECO replaced 126 banned SLVT ``INVx1`` cells, and the
frozen check still counts each of them as removed, so the fault of the command stands and the row stays as written.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Checks, all passed
   * - A0 blocks, both grades
     - ``xcheck`` (four starts), ``scan-flush``, ``targets``, ``clock-targets``, ``macro-clocks``, ``vt-mix``,
       ``spare-report``, ``spare-report-fault``
   * - A0 ECOs, both grades
     - ``eco-check``, ``scan-flush``, ``targets``, ``clock-targets``, ``vt-mix``, ``spare-report``
   * - A1, both grades
     - ``metal-report`` at SS and FF, ``spare-report``, ``scan-flush``, ``a1-xcheck``, ``saturation`` on A1's RTL,
       ``saturation-netlist`` on the patched netlist, ``targets``, ``clock-targets``, ``vt-mix``

::

   spares: 42 groups of 42 expected, 966 cells (23 a group) and 42 flops (1 a group) found
   pitch: 29.54 um between grid columns and 28.43 um between grid rows as placed, 28.81 and 28.35 um in the grid   (1.1 GHz)
   pitch: 29.56 um between grid columns and 28.50 um between grid rows as placed, 28.81 and 28.35 um in the grid   (1.25 GHz)
   registers: 7249, the farthest u_realign.realign_bitmap_q\[26\]$_DFF_P_ lies 17.35 um from spare_02_04        (1.1 GHz)
   spare-report-fault: no_group.odb fails with 'FAIL group spare_02_05 is missing'
   spare-report-fault: swapped.odb fails with 'FAIL spare_00_00_nand20 is NAND2x1p5_ASAP7_75t_L, the mix gives NAND2x1_ASAP7_75t_L'
   scan flops: 7241 in 16 chains, spare flops: 42 outside them
   SCAN FLUSH PASS: 489 bits through each of 16 chains                      (each of the six layouts)
   a1: 160 nets to route (47 new), 35082 nets held, 45 spares used          (1.1 GHz)
   a1: 153 nets to route (42 new), 36008 nets held, 40 spares used          (1.25 GHz)
   wire: 158 nets touched, 2646.9 um added                                  (1.1 GHz)
   slack: worst setup through a patched cell at SS 31.1 ps
   slack: worst hold through a patched cell at FF 49.6 ps
   wire: 151 nets touched, 3082.5 um added                                  (1.25 GHz)
   slack: worst setup through a patched cell at SS 50.6 ps
   slack: worst hold through a patched cell at FF 59.1 ps
   saturation: build/metal/results/asap7/wdu/metal/6_final.v: exit 0, 'BENCH PASS', 6.59 s
   saturation: build/metal_1g25/results/asap7/wdu/metal/6_final.v: exit 0, 'BENCH PASS', 11.02 s

The patch report lists every touched net with its layers and wire before and after. Of the touched nets none gained
wiring on M6 or above, and the two in each grade that had such wiring kept it and were joined by a branch, one on M4
and one on M2 at 1.25 GHz, both on M4 at 1.1 GHz.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power (macros)
     - Placed cells
     - Hold cells
     - Overflow
   * - ``wdu``
     - +57.6 ps
     - +8.0 ps
     - 60.57 mW (48.32)
     - 33,459
     - 1,289
     - 49 tracks
   * - ``wdu_eco``
     - +43.9 ps
     - +8.0 ps
     - 60.93 mW (48.33)
     - 33,459
     - 1,289
     - 49 tracks
   * - ``wdu_a1``
     - +41.8 ps
     - +8.0 ps
     - 60.94 mW (48.33)
     - 33,459
     - 1,289
     - 49 tracks
   * - ``wdu_1g25``
     - +15.5 ps
     - +7.5 ps
     - 61.22 mW (48.31)
     - 34,387
     - 1,154
     - 48 tracks
   * - ``wdu_1g25_eco``
     - +11.2 ps
     - +8.1 ps
     - 61.58 mW (48.32)
     - 34,387
     - 1,154
     - 48 tracks
   * - ``wdu_1g25_a1``
     - +11.4 ps
     - +8.1 ps
     - 61.59 mW (48.32)
     - 34,387
     - 1,154
     - 48 tracks

Against release 1.3 (R27), the 1.1 GHz block gained 4.0 ps of setup and 1.1 ps of hold, and its ECO lost 3.8 ps of
setup. Synthesis gave 25,896 cells at 1.1 GHz and 26,386 at 1.25 GHz, against R27's 26,704 and 26,772. The only RTL
change between them is the revision field, and the cause of the difference was not looked into. The spares add 1,008
placed cells, and power rose by 0.16 mW at 1.1 GHz and 0.01 mW at 1.25 GHz. A1 costs 2.1 ps of whole-design setup
at 1.1 GHz against its start, the A0 ECO, and gains 0.2 ps at 1.25 GHz.

Hand-off
--------

``make handoff`` and ``make handoff-a1`` were run on R31's layouts in both grades, one at a time, in 40 to 52 s each,
and every check passed (``handoff: views agree with the database``). Their figures are in the integration notes.
A1's abstract holds the same lines as A0's, with the supply pins in another order.

Release
-------

``signoff run --release`` was run afterwards on R31's layouts and checkout, one configuration at a time, with
``runs/signoff.csv`` as R31 wrote it and ``tb/pending`` holding the one 'tool:' row, both as committed in
``3f8306c``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/wdu.toml``
     - SIGNOFF PASS wdu: 29 passed, the record among them (22 of 22 figures); not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``signoff/wdu_eco.toml``
     - SIGNOFF PASS wdu_eco: 30 passed, the record among them (23 of 23 figures); not applicable: antenna, rebuilt,
       levels, faults
   * - ``signoff/wdu_a1.toml``
     - SIGNOFF PASS wdu_a1: 30 passed, the record among them (23 of 23 figures); not applicable: antenna, rebuilt,
       levels, faults
   * - ``signoff/wdu_1g25.toml``
     - SIGNOFF PASS wdu_1g25: 29 passed, the record among them (22 of 22 figures); not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``signoff/wdu_1g25_eco.toml``
     - SIGNOFF FAIL wdu_1g25_eco: 29 passed, the record among them (23 of 23 figures); failed: frozen, on its
       'tool:' row, since a release allows no open item; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff/wdu_1g25_a1.toml``
     - SIGNOFF PASS wdu_1g25_a1: 30 passed, the record among them (23 of 23 figures); not applicable: antenna,
       rebuilt, levels, faults
