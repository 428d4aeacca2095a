R40 and R41: release 1.9
========================

R40 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``e4b4a08``: release 1.9's
tile store, testbench, layout scripts and A1 patch lists. make synthesized A1 in both grades, built both grades'
layouts, ECOs and metal patches, and ran the six sign-off configurations one after the other with the project's own
checks, in 5,941 s (99 minutes). Four configurations passed, and the 1.25 GHz ECO and A1 failed the electrical check
(below). R41 is ``make signoff GRADE=1g25 SIGNOFF_ARGS=--record`` of ``c6cb354``, which mends the ECO's repair, in the
same build folder: make rebuilt the 1.25 GHz ECO and A1 layouts from the unchanged block and signed off the three
1.25 GHz configurations again, in 2,651 s (44 minutes).

Release change
--------------

Release 1.8 made a tile ready one cycle before its 64th write, and a read made in that first ready cycle reached the
single-port macros together with the 64th row, which then waited in the write stage, with the expansion pipeline
behind it, until a cycle without a read of the tile. An array that read the tile in every cycle from that cycle and
waited for the other tile before releasing it stopped the drain for good (RV-10), and an array that read each row
once from the first ready cycle got a tile every 128 cycles. Release 1.8 had told such arrays to leave a cycle
without a read.

The tile store now sends a row that meets a read of its tile at the macros to a one-row holding register (512 flops
behind a clock gate, with its tile and row). The register writes the row back in a cycle in which the tile's macros
are free and the write stage writes nothing itself, and a read of the held row is answered from the register and
leaves the macros free. The macros' write bus carries the write stage's row or the held row. One read reaches the
macros per cycle, so a row that meets a read of one tile can always be taken while the register drains into the
other. The one case with two rows for one tile's macros, a held row of the write tile through its last writes, makes
the tile ready with its 64th write instead of the cycle before. An assertion fails on any write held by a read.

The project's testbench gained three arrays that act on the current cycle's ``tile_ready``, with two fills of four
tiles in each buffer at rows of 0 to 32 bytes: one that reads each row once from the first ready cycle, one that holds
a tile and reads it in every cycle until the other is ready, each with every tile interval checked at 64 cycles, and
one that releases a tile with a read one cycle after the other is ready. On release 1.8's RTL they fail::

   BENCH FAIL [density] cycle 85605 (77814945): HOLD array, 16-byte rows: 1 of 8 tiles ready 3001 cycles after ENABLE was written, none since cycle 82731: the drain stopped, tile_ready 01, 448 rows waiting
   BENCH FAIL [density] cycle 107390 (97617510): ONCE array, 32-byte rows: tiles ready at intervals of 128 128 128 128 128 128 128 cycles, every one 64 expected
   BENCH FAIL [tileport] cycle 26861 (24416649): LATE-RELEASE array, 16-byte rows: 1 of 8 tiles ready 3001 cycles after ENABLE was written, none since cycle 23987: the drain stopped, tile_ready 01, 448 rows waiting

``make tile-store-bench`` runs the tile store alone against six arrays in 30 runs, checking every read's data and,
for three arrays with no gaps, every tile interval at 64. On release 1.8's tile store the hold and late arrays stop
the drain after one tile and the once array gets 128-cycle tiles; on ``06a86ae`` the ``short`` array reads a wrong row
(HR-1 below). The late array gets 65-cycle tiles on the new RTL, since each of its releases with a read delays the
next rise by one cycle, as the interface allows.

Review
------

The holding register was reviewed once (``doc/design_review.rst``, Release 1.9). HR-1: a release in a tile's first
ready cycle with a read of the tile sent the 64th row to the register as a live row, which at full rate was never
written back and answered a read of row 63 of the tile's next fill. ``44a902e`` loads such a row only to answer that
read. HR-2: a read with a release can be answered from the register, and the next rise then comes 63 cycles after
the release, where the interface had promised 64; the interface now gives at least 63.

Layout
------

R39 (``runs/r39_holding_register_layout.rst``) placed the register: a 4 um soft blockage west of the tile column, and
each holding flop moved beside its write multiplexer after global placement. The floorplan check holds the die to the
frozen outline, on which the starting utilization is now 48.62% at 1.1 GHz and 48.78% at 1.25 GHz.

A1 patch lists
--------------

The RTL change renamed synthesis's gates, so both lists were written again from the tapeout DEFs of ``27bd3a1``, with
the wiring layers of every net that loses a load read first. The fill counts' gate is their enable in both grades
(``en & ~(full & ~reset)``), the 1.1 GHz read count gates its carry out of bit 0 and the 1.25 GHz one ORs full into
its inverted carry, and the release counts are handled at their adders as before. A first 1.25 GHz choice of spares
left a read-count path 0.8 ps short of setup through the group north of the counters; swapping the read and release
detects between the two groups gave +11.7 ps on the earlier layout and +40.0 ps on R41's. Release 1.8's lists and
digests are kept in ``eco/a1/release_1_8`` for commit ``d259d90``::

   a1: start layout matches eco/a1/start_wdu.txt, 282 instances and nets
   a1: 153 nets to route (42 new), 38497 nets held, 40 spares used
   wire: 151 nets touched, 3512.6 um added
   slack: worst setup through a patched cell at SS 70.9 ps
   slack: worst hold through a patched cell at FF 64.1 ps
   a1: start layout matches eco/a1/start_wdu_1g25.txt, 281 instances and nets
   wire: 151 nets touched, 3750.7 um added                 (R41)
   slack: worst setup through a patched cell at SS 40.0 ps (R41)
   slack: worst hold through a patched cell at FF 83.1 ps  (R41)
   saturation: build/metal/results/asap7/wdu/metal/6_final.v: exit 0, 'BENCH PASS', 4.17 s

Sign-off
--------

R40::

   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL wdu_1g25_eco (not signed off): 27 passed; failed: electrical; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wdu_1g25_a1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, record
           fail slew/func/SS: 16 pins over; worst u_tiles.u_hold_gate.u_icg/SE 0.3402 ns (at most 0.32), u_act.rank1_q[132]$_DFF_P_/SE 0.3386 ns (at most 0.32)

The 16 pins are the loads of one scan enable net (``rebuffer2427``, a ``BUFx2``), among them the holding register's
clock gate and flops. In the frozen 1.25 GHz layout its worst slew was 0.3198 ns, and the kit update's 10% more wire
capacitance took it over. The ECO's ``repair_design`` passed it by: the layout tool's timer gives a net that case
analysis holds constant (``scan_en`` is 0 in ``func`` and 1 in ``shift``) no slew, 47 ps on that pin, and with the
constant lifted it gives 350 ps, while sign-off's timer checks the slew of such nets. ``c6cb354`` lifts the constants
of ``scan_en`` and ``scan_mode`` while the ECO's design-rule repair runs. The 1.25 GHz ECO then adds one buffer and
routes 47 nets again, and the 1.1 GHz ECO's DEF is unchanged.

R41::

   SIGNOFF PASS wdu_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN wdu_1g25_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
           fail logic: 4446 changes: _29709_ (removed), _29727_ (removed), _29728_ (removed), _29730_ (removed), _29733_ (removed) and 4441 more [open: tool: ...]
   eco: replaced 216 INVx1_ASAP7_75t_SL by INVx1_ASAP7_75t_L                                  (1.25 GHz ECO)
   eco: 36862 frozen logic cells, 0 moved, 0 removed, 218 resized in place; 1 cells added

The 'tool:' row, tried again with sign-off 1.6d, fails for the reason that ``tb/pending`` gives, now with 216 replaced
inverters. The mutant check caught 29 of 30 in every configuration, with the same survivor (mutant 12) as in R38, and
20 of 20 of the control draw; by the design's own bench alone, which binds at a release, the control draw is 95.0%
(R38: 100%), above its bar of 70%. Coverage is 100% of lines and branches. Sign-off's ``rtl`` check leaves 36 of its
26,198 compare points, bits of the fetch unit's bitmap entry counts, to 20,000 random cycles, as in R38.

Project checks and hand-off
---------------------------

The project's own checks passed on all six layouts of R40 and on R41's two new ones, among them::

   SCAN FLUSH PASS: 524 bits through each of 16 chains
   scan flops: 7767 in 16 chains, spare flops: 42 outside them
   spares: 42 groups of 42 expected, 966 cells (23 a group) and 42 flops (1 a group) found
   hold cells 1668, limit 4150                 (1.1 GHz; 1703 at 1.25 GHz)
   global-route overflow 64 tracks, limit 76   (1.1 GHz; 56 at 1.25 GHz)
   slvt share 4.54 % of logic cells, limit 25 %   (1.25 GHz block; 0.00 % at 1.1 GHz)
   start unknown: XCHECK PASS
   eco-check: PASS

``make handoff`` and ``make handoff-a1`` built the views of both revisions in both grades from R40's 1.1 GHz and R41's
1.25 GHz layouts, each check passing; the 1.1 GHz A0 SPEF holds::

   spef ss: resistors of one via, 0 at 8.2 ohm, 0 at 11.8 ohm, 8043 at 17.2 ohm
   spef ss: routed nets hold 18448.1 kohm, 0 of them less than their vias
   handoff: views agree with the database

Every DEF of R40 equals the one that the working checkout built from the same scripts before the run, and R41's 1.1
GHz ECO DEF, rebuilt with ``c6cb354``'s repair in the working checkout, equals R40's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (1.1 GHz block, and 1.25 GHz block)
     - R38 (release 1.8)
     - R40 (release 1.9)
   * - Rows per kilocycle in the workload
     - 1000.0
     - 1000.0
   * - Setup at SS
     - +43.2 ps, +27.1 ps
     - +56.9 ps, +20.0 ps
   * - Setup at SS, ECO and A1 at 1.1 GHz
     - +38.9 ps, +38.9 ps
     - +52.4 ps, +52.4 ps
   * - Hold at FF
     - +6.3 ps, +8.4 ps
     - +6.2 ps, +7.7 ps
   * - Cells after synthesis, placed
     - 26,022 and 34,674; 26,654 and 34,710
     - 28,203 and 36,011; 28,340 and 36,862
   * - Cell area
     - 5,435.8 um2, 5,471.5 um2
     - 5,713.6 um2, 5,806.6 um2
   * - Hold cells, global-route overflow
     - 1,529 and 23; 1,211 and 45
     - 1,668 and 64; 1,703 and 56
   * - Starting utilization on the frozen outline
     - 47.80%, 48.03%
     - 48.62%, 48.78%
   * - Power at the workload
     - 60.64 mW, 61.23 mW
     - 60.83 mW, 61.57 mW
   * - Static IR drop, VDD
     - 0.93%, 0.85%
     - 0.85%, 0.91%
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30

Release runs
------------

``signoff run --release`` then ran on R40's 1.1 GHz and R41's 1.25 GHz layouts and the checkout of ``697fcb4``
(``c6cb354`` with the recorded figures), one configuration at a time, each with its own output folder, in 931 to
1,069 s each::

   SIGNOFF PASS wdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wdu_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wdu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wdu_1g25_a1: 31 passed; not applicable: antenna, rebuilt, levels

The record check matched 23 of 23 figures in each A0 block and 24 of 24 in each ECO and A1, and the faults ran again
and were caught. The 1.25 GHz A0 ECO was not given a release run, since its 'tool:' row is open and a release allows
no open item; it stays unreleased. The other five configurations are released.

CI
--

``.ci/run`` passed on a clean clone of ``697fcb4`` with an empty HOME, 10 of 10 steps in 480 s, the tile store unit
bench among them.

Not run
-------

The induction proof of mutant 20 was not run on this RTL; it stays in the tree for commit ``a2a26a9``. The formal
check of the holding register in the review was bounded (depth 46 on a copy of 8 rows of 8 bits) and is not a proof.
The zero response to a read of a tile that is not ready was not exercised by the review's arrays; the project's
testbench covers it in its tileport run.
