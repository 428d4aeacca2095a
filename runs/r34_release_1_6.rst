R34: release 1.6
================

R34 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``38b4a28``: release
1.5's design and bench with the targets that compare the two surviving mutants with the design from reset
(``runs/r35_surviving_mutants.rst``). make synthesized A1 in both grades, built both grades' layouts, ECOs and metal
patches, and ran the six sign-off configurations one after the other with the project's own checks, in 4,775 s
(80 minutes) in all. The CI command ran at low priority beside it. Five configurations gave SIGNOFF PASS with every
goal met, and the 1.25 GHz A0 ECO failed only its 'tool:' row::

   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN wdu_1g25_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
           fail logic: 2633 changes: _27858_ (removed), _27865_ (removed), _27964_ (removed), _28008_ (removed), _28066_ (removed) and 2628 more [open: tool: ...]
   eco: replaced 126 INVx1_ASAP7_75t_SL by INVx1_ASAP7_75t_L                                  (1.25 GHz ECO)
   eco: 34387 frozen logic cells, 0 moved, 0 removed, 132 resized in place; 0 cells added

The 'tool:' row, tried again with sign-off 1.6d, gave R33's figures, and its reason stands.

Release runs
------------

``signoff run --release`` then ran on R34's layouts and checkout, one configuration at a time, each with its own
output folder, in 777 to 872 s each::

   SIGNOFF PASS wdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wdu_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wdu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL wdu_1g25_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wdu_1g25_a1: 31 passed; not applicable: antenna, rebuilt, levels

The record check matched 22 of 22 figures in each A0 block and 23 of 23 in each ECO and A1, and the faults ran again
and were caught. The 1.25 GHz A0 ECO fails at a release on its 'tool:' row, since a release allows no open item, and
stays unreleased. The other five configurations are released.

Same layouts
------------

Every DEF equals R33's byte for byte: both A0 blocks with their placed DEFs, both ECOs, and both A1 layouts with
their routed scratch DEFs, 16 files in all. ``runs/signoff.csv`` as R34 wrote it equals R33's. Of the 109 to 115
figures of each configuration's report only ``rtl_simulation_s`` differs, so release 1.5's figures hold. The
layout picture is unchanged, since it is drawn from the same DEF.

Bench and mutants
-----------------

The bench is unchanged. Its twelve runs took 1.98 s together on A0's RTL and 1.89 s on A1's (sign-off's
``rtl_simulation_s``), against the 40 s limit. The mutant check gave the same result in all six configurations,
both revisions and both grades::

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   survivor 12 (all): rtl/wdu_sync.sv:14: ... in the logic of u_regs.u_control_request_sync.stage1_q
   survivor 20 (all): rtl/wdu_fetch.sv:418: 'value_count_q != 4'd0' stuck at 0 in 'assign busy = f1_bitmap_valid_q', in the logic of u_fetch.busy

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Survivor
     - Outcome
     - Source
   * - 12
     - Within the interface: ``dma_ready`` and ``STATUS.ENABLED`` one cycle earlier after a ``clk`` reset
     - Case worked in R35; ``make mutant-proof-12`` finds the difference at ``dma_ready`` in 24.0 s
   * - 20
     - Not proved: changes ``STATUS.BUSY`` only in a state argued unreachable
     - ``make mutant-proof-20``: no answer on the whole design (987 s) or on the three units in their
       environment (184 s)

Faults and project checks
-------------------------

Sign-off's ``faults`` check caught every entry: 8 of 8 in the 1.1 GHz block (104 s), 5 of 5 in the 1.25 GHz block
and 4 of 4 in each A1. The project's own checks passed on all six layouts, as listed in R33, among them::

   a1: start layout matches eco/a1/start_wdu.txt, 273 instances and nets
   a1: start layout matches eco/a1/start_wdu_1g25.txt, 267 instances and nets
   spares: 42 groups of 42 expected, 966 cells (23 a group) and 42 flops (1 a group) found
   eco: 33459 frozen logic cells, 0 moved, 0 removed, 0 resized in place; 0 cells added    (1.1 GHz ECO)

CI
--

``.ci/run`` passed on clean clones of ``38b4a28`` (461 s) and ``791490f`` (596 s), 9 of 9 steps each.
