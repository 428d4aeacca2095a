R33: release 1.5
================

R33 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``abe26da``: release
1.4's design with the fault entries of every A0 block and A1 layout, and the A1 metal stage's guard on its start
layout. make synthesized A1 in both grades and built both grades' layouts, ECOs and metal patches in about 5
minutes, then ran the six sign-off configurations one after the other with the project's own checks, in 5,706 s
(95 minutes) in all. The CI command ran at low priority beside the first sign-off. Five configurations gave SIGNOFF
PASS with every goal met, and the 1.25 GHz A0 ECO failed only its 'tool:' row::

   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN wdu_1g25_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
           fail logic: 2633 changes: _27858_ (removed), _27865_ (removed), _27964_ (removed), _28008_ (removed), _28066_ (removed) and 2628 more [open: tool: ...]
   eco: replaced 126 INVx1_ASAP7_75t_SL by INVx1_ASAP7_75t_L                                  (1.25 GHz ECO)
   eco: 34387 frozen logic cells, 0 moved, 0 removed, 132 resized in place; 0 cells added

The 'tool:' row was tried again with sign-off 1.6d and gave the same figures as R31, so the fault of the command
stands, and ``tb/pending`` now gives R33's figures with the same reason.

Same layouts
------------

Every DEF equals R31's byte for byte: both A0 blocks, both ECOs and both A1 layouts. The GDS files differ only in
their library and structure time stamps (one ``BGNLIB`` and 218 ``BGNSTR`` records in each of the two compared,
the 1.1 GHz block and A1), with the same record count. ``runs/signoff.csv`` as R33 wrote it equals R31's, and of
the 109 to 115 figures of each configuration's report only the RTL simulation's run time differs. The layout picture
drawn from R33's DEF equals the committed one.

Faults
------

Each fault is planted by sign-off in a copy of the project and its build, and must make a passing check or test
fail. All were caught. The 1.1 GHz block's took 134 s, mostly the crossing check on the planted netlist (49 s) and on
a clean copy (63 s), after a synthesis of 19 s, and the others 4 to 6 s::

   PASS  faults       8 of 8 items passed, 134 s                                              (wdu)
           pass control_send_gate_open: the command exited with 2 and printed 'CONTROL SEND FAIL'
           pass tile_macro_gate_bypassed: the command exited with 2 and printed 'MACRO CLOCK FAIL'
           pass macro_gate_bypassed_in_layout: the command exited with 2 and printed 'has no clock gate at its clock pin'
           pass spare_group_deleted: the command exited with 2 and printed 'is missing'
           pass spare_resized: the command exited with 2 and printed 'the mix gives'
           pass scan_chain_cut: the command exited with 2 and printed 'breaks or forks'
           pass spare_flop_in_chain: the command exited with 2 and printed 'breaks or forks'
           pass presetn_select_mux: caught by crossings:unlisted/func: 152 crossings with no [[crossing]] entry: presetn (asynchronous) to u_regs.u_status_request_sync.stage2_q (pclk)
   PASS  faults       5 of 5 items passed, 6 s                                                (wdu_1g25)
   PASS  faults       4 of 4 items passed, 4 s                                                (wdu_a1, wdu_1g25_a1)
           pass fill_errors_wrap_in_a1: the command exited with 2 and printed 'BENCH FAIL ['
           pass start_gate_moved: the command exited with 2 and printed 'the patch list must be written again'

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Entry
     - Fault
     - Caught by
   * - ``control_send_gate_open``
     - The send gate of ``control_send`` held open in the RTL (both A0 blocks)
     - The ``control_send`` monitor of the macro clock bench (``make macro-clock-bench``)
   * - ``tile_macro_gate_bypassed``
     - The tile macros clocked straight from ``clk`` in their wrapper (both A0 blocks)
     - The macro clock monitors of the same bench
   * - ``macro_gate_bypassed_in_layout``
     - The clock pin of ``u_tiles.u_tile0_hi.u_macro`` moved onto its gate's clock net in the routed database (both
       A0 blocks)
     - ``make clock-targets``, which also finds that macro clocked 91.7 ps ahead of the registers, outside 50 to 70 ps
   * - ``spare_group_deleted``, ``spare_resized``
     - The middle spare group deleted with its tie nets, or the first group's ``NAND2x1`` given ``NAND2x1p5`` (both
       A0 blocks and both A1 layouts)
     - ``make spare-report``
   * - ``scan_chain_cut``, ``spare_flop_in_chain``
     - The scan input of the first scan flop in the routed netlist tied low, or fed through a spare flop (1.1 GHz
       block)
     - ``make scan-flush``, whose chain trace stops after 59 flops of chain 3 and finds 414 scan flops in no chain
   * - ``presetn_select_mux``
     - The ``presetn`` reset select written back as a multiplexer, synthesized and written unplaced as the layout's
       DEF (1.1 GHz block)
     - Sign-off's crossing check, as in R26
   * - ``fill_errors_wrap_in_a1``
     - The hunk of A1's RTL patch that stops ``FILL_ERRORS`` dropped, so that the counter wraps again (both A1
       configurations)
     - The saturation bench (``make saturation``), on its hold check
   * - ``start_gate_moved``
     - The first A0 gate of the patch list's digest moved by one site in the tapeout DEF (both A1 configurations)
     - The metal stage's start-layout check (``make metal-guard``), which names ``_30150_`` at 1.1 GHz and ``_31106_`` at 1.25 GHz

Every fault was caught on the first try, so no bench or check had to be made stronger. The spare flop stitched into
a chain is caught as a break, since the chain trace follows only scan inputs, and a spare flop has none. The one-off
targets that showed some of these checks failing (``spare-report-fault``, ``fault-control-send``,
``saturation-a0``) are gone. The fault entries first ran against R31's build, with the same results.

Project checks
--------------

All passed, on every layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Checks
   * - A0 blocks, both grades
     - ``xcheck`` (four starts), ``scan-flush``, ``targets``, ``clock-targets``, ``macro-clocks``, ``vt-mix``,
       ``spare-report``
   * - A0 ECOs, both grades
     - ``eco-check``, ``scan-flush``, ``targets``, ``clock-targets``, ``vt-mix``, ``spare-report``
   * - A1, both grades
     - ``metal-report`` at SS and FF, ``spare-report``, ``scan-flush``, ``a1-xcheck``, ``saturation`` on A1's RTL,
       ``saturation-netlist`` on the patched netlist, ``targets``, ``clock-targets``, ``vt-mix``

::

   a1: start layout matches eco/a1/start_wdu.txt, 273 instances and nets
   a1: start layout matches eco/a1/start_wdu_1g25.txt, 267 instances and nets
   spares: 42 groups of 42 expected, 966 cells (23 a group) and 42 flops (1 a group) found
   registers: 7249, the farthest u_realign.realign_bitmap_q\[26\]$_DFF_P_ lies 17.35 um from spare_02_04    (1.1 GHz)
   SCAN FLUSH PASS: 489 bits through each of 16 chains                                    (each of the six layouts)
   wire: 158 nets touched, 2646.9 um added                                                (1.1 GHz A1)
   slack: worst setup through a patched cell at SS 31.1 ps
   slack: worst hold through a patched cell at FF 49.6 ps
   wire: 151 nets touched, 3082.5 um added                                                (1.25 GHz A1)
   slack: worst setup through a patched cell at SS 50.6 ps
   slack: worst hold through a patched cell at FF 59.1 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power (macros)
     - Placed cells
   * - ``wdu``
     - +57.6 ps
     - +8.0 ps
     - 60.57 mW (48.32)
     - 33,459
   * - ``wdu_eco``
     - +43.9 ps
     - +8.0 ps
     - 60.93 mW (48.33)
     - 33,459
   * - ``wdu_a1``
     - +41.8 ps
     - +8.0 ps
     - 60.94 mW (48.33)
     - 33,459
   * - ``wdu_1g25``
     - +15.5 ps
     - +7.5 ps
     - 61.22 mW (48.31)
     - 34,387
   * - ``wdu_1g25_eco``
     - +11.2 ps
     - +8.1 ps
     - 61.58 mW (48.32)
     - 34,387
   * - ``wdu_1g25_a1``
     - +11.4 ps
     - +8.1 ps
     - 61.59 mW (48.32)
     - 34,387

Release
-------

``signoff run --release`` was run on R33's layouts and checkout, one configuration at a time, with
``runs/signoff.csv`` as R33 wrote it (equal to the committed file) and ``tb/pending`` as in ``abe26da``. Each run
repeated the fault entries, and the record matched every figure::

   SIGNOFF PASS wdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels                          956 s
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults                      820 s
   SIGNOFF PASS wdu_a1: 31 passed; not applicable: antenna, rebuilt, levels                               720 s
   SIGNOFF PASS wdu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels                     855 s
   SIGNOFF FAIL wdu_1g25_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults   817 s
   SIGNOFF PASS wdu_1g25_a1: 31 passed; not applicable: antenna, rebuilt, levels                          799 s
   PASS  record       22 of 22 items passed (the blocks), 23 of 23 (the others)

The 1.25 GHz A0 ECO fails at a release on its 'tool:' row, since a release allows no open item, and stays
unreleased. The other five configurations are released.

``make handoff`` and ``make handoff-a1`` were then run in both grades on R33's layouts, each in 28 to 36 s, and
each ended with ``handoff: views agree with the database``. The views are not committed.
