R27: release 1.3
================

R27 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``5e52070``: the macro
clocks gated by access and the register block gated (R25), and the reset select of ``pclk`` as a library cell (R26).
make built both grades' layouts and ECOs two at a time, then ran the four sign-off configurations one after the
other, in about 57 minutes. Three configurations gave SIGNOFF PASS with every goal met, the power goals of release
1.3 among them. The 1.25 GHz ECO met every goal, and its one failed item is the 'tool:' row of ``tb/pending``. The
project's own checks passed on all four layouts::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wdu_1g25_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  frozen       2 of 3 items passed, 160 s
           fail logic: 6196 changes: _28226_ (removed), _28377_ (removed), _28442_ (removed), _28503_ (removed), _28544_ (removed) and 6191 more [open: tool: ...]
   hold cells 1210, limit 4150                      (1.1 GHz)
   global-route overflow 34 tracks, limit 76        (1.1 GHz)
   hold cells 1473, limit 4150                      (1.25 GHz)
   global-route overflow 36 tracks, limit 76        (1.25 GHz)
   slvt share 2.83 % of logic cells, limit 25 %     (1.25 GHz; 2.45 % after the ECO)
   SCAN FLUSH PASS: 489 bits through each of 16 chains   (each of the four layouts)
   macro-clocks: passed                             (both grades)

Power
-----

By class, from sign-off's power group at the workload at SS (``scripts/power_table.py`` on R23's and R27's sign-off
folders). R23 is release 1.2, whose macros were clocked in every cycle.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 1.1 GHz R23
     - 1.1 GHz R27
     - 1.1 GHz ECO R23
     - 1.1 GHz ECO R27
     - 1.25 GHz R23
     - 1.25 GHz R27
     - 1.25 GHz ECO R23
     - 1.25 GHz ECO R27
   * - Macros
     - 68.13
     - 48.31
     - 68.14
     - 48.32
     - 68.99
     - 48.31
     - 69.00
     - 48.32
   * - Sequential
     - 5.31
     - 5.24
     - 5.35
     - 5.28
     - 5.46
     - 5.43
     -
     - 5.46
   * - Combinational
     - 5.61
     - 5.56
     - 5.88
     - 5.83
     - 6.05
     - 6.11
     -
     - 6.42
   * - Clock tree
     - 1.44
     - 1.30
     - 1.47
     - 1.33
     - 1.41
     - 1.35
     -
     - 1.38
   * - Total
     - 80.49
     - 60.41
     - 80.84
     - 60.77
     - 81.90
     - 61.21
     - 82.27
     - 61.58
   * - Goal, total and macros
     - 80.98
     - 69.0, 57.0
     -
     - 69.0, 57.0
     -
     - 70.5, 58.0
     -
     - 70.5, 58.0

The classes of R23's 1.25 GHz ECO were not read into this table. By macro (1.1 GHz, frozen block)::

   macro                      before mW    after mW    change
   u_buffers.u_bitmap0            2.809       0.827    -1.981
   u_buffers.u_bitmap1            2.803       0.822    -1.981
   u_buffers.u_value_hi0          2.812       0.830    -1.982
   u_buffers.u_value_hi1          2.804       0.822    -1.981
   u_buffers.u_value_lo0          2.817       0.833    -1.983
   u_buffers.u_value_lo1          2.807       0.825    -1.982
   u_tiles.u_tile0_hi             2.820       0.835    -1.985
   u_tiles.u_tile0_lo             2.821       0.841    -1.979
   u_tiles.u_tile1_hi             2.819       0.841    -1.978
   u_tiles.u_tile1_lo             2.819       0.835    -1.984

At 1.25 GHz each macro fell from 2.890 to 2.909 mW to 0.821 to 0.843 mW, 2.066 to 2.070 mW each. These figures leave
out the 40 mW that the specification fixes for the ten instances. The saving, 20.1 mW at 1.1 GHz and 20.7 mW at
1.25 GHz, is a quarter of the block's power and above the 15 to 20 mW that the plan estimated. The logic classes
moved by up to 0.14 mW each, most in the clock tree; the combinational class grew by 0.06 mW at 1.25 GHz.

Macro clock edges
-----------------

``make macro-clocks`` runs the locked bench's workload on the RTL with the macro monitors bound in and counts, for
each macro, the rising edges of its clock pin against the cycles in which ``ce_in`` is 1. In both grades every
macro had as many edges as accesses, and none without an access::

   MACRO wdu_tb.dut.u_buffers.u_bitmap0.u_macro.u_macro_monitor cycles 3961 accesses 1024 edges 1024 idle_edges 0
   ...                                                          (the ten macros alike, 909 ps)
   MACRO wdu_tb.dut.u_tiles.u_tile1_hi.u_macro.u_macro_monitor cycles 4100 accesses 1024 edges 1024 idle_edges 0
   ...                                                          (the ten macros alike, 800 ps)

So each macro is clocked in 26% (1.1 GHz) and 25% (1.25 GHz) of the workload's cycles. An edge without an access
cannot occur in this RTL, since the gate's enable and ``ce_in`` are the same term.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.1 GHz
     - 1.1 GHz ECO
     - 1.25 GHz
     - 1.25 GHz ECO
   * - Setup at SS, ``func``
     - +53.6 ps
     - +47.7 ps
     - +11.1 ps
     - +9.0 ps
   * - Hold at FF
     - +6.9 ps
     - +8.0 ps
     - +7.2 ps
     - +7.3 ps
   * - Setup at SS, ``shift``
     - +4.16 ns
     - +4.13 ns
     - +4.13 ns
     - +4.09 ns
   * - Clock skew, port skew
     - 17.6, 10.2 ps
     - 18.0, 9.8 ps
     - 21.7, 12.5 ps
     - 21.7, 12.4 ps
   * - Clock-pin slew at TT
     - 43.7 ps
     - 44.4 ps
     - 48.8 ps
     - 49.8 ps
   * - Macro lead (``make clock-targets``)
     - 56.6 to 61.1 ps
     - 59.2 to 64.9 ps
     - 54.5 to 63.8 ps
     - 57.8 to 68.4 ps
   * - Static drop, VDD and VSS
     - 0.90%, 0.54%
     - 0.92%, 0.56%
     - 0.90%, 0.57%
     - 0.93%, 0.58%

The worst setup path at 1.25 GHz is ``dma_valid`` into the ingress beat counter
(``u_ingress.bitmap_beats_q[3]``, +11.1 ps), as in R23, whose register is clocked 25 ps before the mean arrival that
the input delay counts from. The next is the bitmap queue read into the prefix popcount
(``u_fetch.bitmap_read_slot_q[2]`` to ``u_realign.realign_index_q[382]``, +14.9 ps). The enable of every
macro gate meets the gate's clock-gating check with room in both grades, by the flow's report of the routed frozen
layouts (``make layout-report STAGE=6_final``, its ``macro`` lines)::

   macro u_tiles.u_tile1_hi.u_macro enable setup slow 129.7 ps enable hold fast 176.4 ps slow 50.2 ps ahead fast 27.6 ps ahead   (909 ps)
   macro u_buffers.u_value_hi1.u_macro enable setup slow 135.8 ps enable hold fast 208.4 ps slow 55.6 ps ahead fast 41.7 ps ahead   (800 ps)

.. list-table::
   :header-rows: 1

   * - Gate enable slack (flow report)
     - 1.1 GHz
     - 1.25 GHz
   * - Setup at SS, least and most
     - 129.7, 279.9 ps (``u_tile1_hi``, ``u_value_lo0``)
     - 135.8, 225.5 ps (``u_value_hi1``, ``u_tile0_hi``)
   * - Hold at FF, least and most
     - 130.4, 207.3 ps
     - 117.8, 208.4 ps

The macro clock lead in the layout report (49 to 57 ps) is read from the flow's own parasitics and is lower than that of
``make clock-targets`` (54 to 68 ps), which reads the extracted SPEF; the window is judged on the latter.

ECOs
----

The 1.1 GHz layout holds no SLVT cell, so its ECO had nothing to replace, repair or move (0 moved, 0 removed, 0
resized, 0 added; sign-off's frozen check 0 changes). At 1.25 GHz the ECO gave 157 SLVT ``INVx1`` cells their LVT
twins, where R23's layout had 180. Timed with the updated views, the layout then missed setup by 2.9 ps, and the
ECO's repair resized 31 more cells and moved 2 (+6.9 ps in its own timing, 40 nets routed again)::

   eco: replaced 157 INVx1_ASAP7_75t_SL by INVx1_ASAP7_75t_L
   eco: before repair, setup -2.9 ps, hold 7.5 ps
   eco: after repair, setup 6.9 ps, hold 7.5 ps (wires of changed nets estimated)
   eco: 33877 frozen logic cells, 2 moved, 0 removed, 188 resized in place; 0 cells added

Sign-off's frozen check counted 190 resized, 2 moved and 93 nets rerouted, a moved share of 0.006%. Its logic item
fails as described in ``tb/pending``.

Hand-off
--------

``make handoff`` and ``make handoff GRADE=1g25`` wrote every view from R27's ECO layouts with their checks passing,
in 33 s and 35 s. ``doc/integration.rst`` carries the figures.

Not checked
-----------

The power figures rest on the macros' typical views and on activity from a run without cell delays, as sign-off's
notes say. The macro clock edges are counted on the RTL, not on the routed netlist. Equivalence of the placed
netlist with the RTL (``make equivalence``) ran on the 1.1 GHz placed netlist in the test command, not on R27's
layouts; sign-off's own ``rtl`` and ``equiv`` checks passed on all four.
