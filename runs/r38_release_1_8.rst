R38: release 1.8
================

R38 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``d259d90``: release
1.8's tile store, testbench and A1 patch lists. make synthesized A1 in both grades, built both grades' layouts, ECOs
and metal patches, and ran the six sign-off configurations one after the other with the project's own checks, in
5,213 s (87 minutes) in all. A first attempt on ``1767ebf`` was stopped after 20 minutes, when the four-state
bench failed on its RTL (below).

Release change
--------------

Release 1.7 made a tile ready in the cycle of its 64th write, and measured the rate with an array that read each
tile from the first cycle of its ``tile_ready`` bit. The tile read port's budgets (365 ps of output delay on
``tile_ready`` and 365 ps of input delay on ``tile_rd_en`` at 909 ps) leave no path from one to the other within a
cycle, so a real array samples ``tile_ready`` at a clock edge and reads from the next cycle. Its last read of a tile,
made with the release, then reached the single-port tile macros in the cycle in which the drain came back to write
that tile, so tiles came 64 and 65 cycles apart (993.3 rows per kilocycle). Each tile's macros must carry 64 writes
and 64 reads in every 128 cycles, and the sampling array left one of those cycles idle after each 64th write.

The tile store now makes a tile ready when its 64th row is in the realign output register. Nothing holds the last
three rows of a tile before it is ready, so that row is written two cycles later, and ``tile_ready`` rises one cycle
before the 64th write (the 62nd and 63rd writes at full rate). The sampling array's first read then reaches the
macros in the cycle after the 64th write and its last read before the drain comes back, and every tile comes 64
cycles after the one before.

The change went through three versions:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Commit
     - Tile store
     - Found
   * - ``4849571``
     - Ready with the 62nd write when two rows are behind it, else with the 63rd, else after the 64th. A read or
       release in the first ready cycle is a protocol error.
     - Review: after a gap in the last rows the bit rose late and the sampling array held the drain 1 or 2 cycles
       (66 cycles between tiles).
   * - ``6f8a154``
     - Ready when the 64th row is in the realign register, whatever the gaps. First-cycle reads still an error.
     - CI: the locked four-state bench reads rows 0, 1, 37 and 63 from the first ready cycle, and failed.
   * - ``ccd703e``
     - First-cycle reads served again. Such a read holds the 64th row in W while reads of the tile reach the
       macros, and a read of that row is answered from W (``forward_q``).
     - Review: an array that reads the tile in every cycle from its first ready cycle and waits for the other tile
       before it releases stops the drain for good (RV-10, left open).

Each version was tested in the project's testbench, whose array now samples ``tile_ready``. On release 1.7's RTL
the workload and density runs fail at the new interval check and the workload gives 993.3::

   BENCH FAIL [workload] workload at 50% density: tile 2 ready 65 cycles after the one before, 64 expected
   FIGURE rows_per_kcycle 993.3

The density run's tiles that end with dense rows fail on ``4849571``, and the tileport run's reads in the first ready
cycle fail on ``6f8a154``; both pass on ``ccd703e``::

   BENCH FAIL [density] cycle 31510 (28642590): dense tile ends, round 12 (DSSD SSSS, other rows 16 bytes): tile 5 ready 66 cycles after tile 4, 64 expected; tile 3 has rows 48 to 63 of 64 bytes
   read of tile 0 row 63 in ready cycle 1: tile_rd_valid 1, 19 bytes wrong
   tile_ready[0] still 1 in the cycle after its release in ready cycle 1

The locked four-state bench failed on ``6f8a154`` in CI's A1 checks, at its read of row 0 in the first ready cycle::

   start unknown: ERROR: build/a1/src/tb/wdu_xcheck_tb.sv:85: cycle 256: tile_rd_data differs from the expected row

The testbench's bound from a release to the next rise of the same tile is 63 cycles, was 64, since the interface now
gives 63 (the next 64 rows written from the cycle after the release, the bit rising one cycle before the last). The
testbench's H, the cycles that the workload's figure leaves out because the array holds both tiles, now counts
only cycles with both ``tile_ready`` bits at 1 in which neither tile is released. With a sampling array both bits are
1 for one cycle at each hand-over, and counting those would have given 1013.6 for tiles 64 cycles apart.

Review
------

The change was reviewed twice (``doc/design_review.rst``, Release 1.8). The first review found the late rise after a
gap (RV-6), the figure's H (RV-5), the bench's bound (RV-4) and three wording faults. The second found that an array
that reads a tile in every cycle from its first ready cycle, and holds it until the other tile is ready, stops the
drain for good, since the 64th row waits for a cycle without a read (RV-10). Only an array that reads on its own
schedule can make that first read, the interface now tells it to leave a cycle without a read, and a 512-bit
register for the waiting row, about 1,500 cells beside the tile pins, was not built in this release. RV-10 stays
open.

A1 patch lists
--------------

Each of the three RTL versions renamed synthesis's gates, so the lists were written three times from the changed
registers' gates and nets in the new tapeout DEF, with the wiring layers of every tap read first. The fill counts
now gate their hold, the read counts their carry or error term, and the release counts their adder, as before. In
the 1.1 GHz grade the read error bit's net runs on M6 and may lose no load, so the status term is gated at the read
multiplexer's output instead (C1 | (C2 & ~full) as (C1 | C2) & (C1 | ~full)). A first 1.1 GHz list of ``6f8a154``
gated the fill count's enable, which synthesis had made a hold, and sign-off's equivalence failed on all sixteen bits
of ``FILL_ERRORS``; the hold with the full count ORed in passes::


   a1: start layout matches eco/a1/start_wdu.txt, 284 instances and nets
   a1: 155 nets to route (42 new), 36314 nets held, 41 spares used
   wire: 154 nets touched, 3402.9 um added
   slack: worst setup through a patched cell at SS 34.5 ps
   slack: worst hold through a patched cell at FF 83.8 ps
   a1: start layout matches eco/a1/start_wdu_1g25.txt, 279 instances and nets
   a1: 151 nets to route (40 new), 36334 nets held, 40 spares used
   wire: 151 nets touched, 3656.8 um added
   slack: worst setup through a patched cell at SS 62.6 ps
   slack: worst hold through a patched cell at FF 71.1 ps
   saturation: build/metal/results/asap7/wdu/metal/6_final.v: exit 0, 'BENCH PASS', 4.37 s

Sign-off
--------

::

   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN wdu_1g25_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
           fail logic: 2731 changes: _28098_ (removed), _28172_ (removed), _28173_ (removed), _28174_ (removed), _28178_ (removed) and 2726 more [open: tool: ...]
   eco: replaced 436 INVx1_ASAP7_75t_SL by INVx1_ASAP7_75t_L                                  (1.25 GHz ECO)
   eco: 34710 frozen logic cells, 0 moved, 0 removed, 436 resized in place; 0 cells added

The 'tool:' row, tried again with sign-off 1.6d, fails for the reason that ``tb/pending`` gives, now with 436
replaced inverters. The mutant check gave the same result in all six configurations, with the same survivor as in
R37::

   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: survivor 12 (all): rtl/wdu_sync.sv:14: ... in the logic of u_regs.u_control_request_sync.stage1_q
   note: control: 100.0% by the design's own bench alone, which is what binds at a release

Coverage is 100% of lines and branches. The twelve tests took 4.1 s together on A0's RTL (``rtl_simulation_s``).

Release runs
------------

``signoff run --release`` then ran on R38's layouts and the checkout of ``381641d`` (``d259d90`` with the recorded
figures), one configuration at a time, each with its own output folder, in 714 to 814 s each::

   SIGNOFF PASS wdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wdu_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wdu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wdu_1g25_a1: 31 passed; not applicable: antenna, rebuilt, levels

The record check matched 23 of 23 figures in each A0 block and 24 of 24 in each ECO and A1, and the faults ran again
and were caught. The 1.25 GHz A0 ECO was not given a release run, since R38 left its 'tool:' row open and a release
allows no open item; it stays unreleased. The other five configurations are released.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (1.1 GHz block, and 1.25 GHz block)
     - R37 (release 1.7)
     - R38 (release 1.8)
   * - Rows per kilocycle in the workload, array that samples ``tile_ready``
     - 993.3 (R37's RTL, measured with release 1.8's sampling array)
     - 1000.0
   * - Setup at SS
     - +46.2 ps, +20.9 ps
     - +43.2 ps, +27.1 ps
   * - Setup at SS, ECO and A1 at 1.1 GHz
     - +43.1 ps, +43.1 ps
     - +38.9 ps, +38.9 ps
   * - Hold at FF
     - +8.1 ps, +8.2 ps
     - +6.3 ps, +8.4 ps
   * - Cells after synthesis, placed
     - 26,742 and 34,099; 27,202 and 35,571
     - 26,022 and 34,674; 26,654 and 34,710
   * - Cell area
     - 5,389.2 um2, 5,504.8 um2
     - 5,435.8 um2, 5,471.5 um2
   * - Hold cells, global-route overflow
     - 1,260 and 31; 1,588 and 62
     - 1,529 and 23; 1,211 and 45
   * - Power at the workload
     - 60.64 mW, 61.38 mW
     - 60.64 mW, 61.23 mW
   * - Static IR drop, VDD
     - 0.92%, 1.10%
     - 0.93%, 0.85%
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30

Project checks and hand-off
---------------------------

The project's own checks passed on all six layouts, among them::

   SCAN FLUSH PASS: 490 bits through each of 16 chains
   scan flops: 7244 in 16 chains, spare flops: 42 outside them
   spares: 42 groups of 42 expected, 966 cells (23 a group) and 42 flops (1 a group) found
   hold cells 1529, limit 4150                 (1.1 GHz; 1211 at 1.25 GHz)
   global-route overflow 23 tracks, limit 76   (1.1 GHz; 45 at 1.25 GHz)
   slvt share 6.70 % of logic cells, limit 25 %   (1.25 GHz block; 0.00 % at 1.1 GHz)
   eco-check: PASS

``make handoff`` and ``make handoff-a1`` built the views of both revisions in both grades from R38's layouts, each
check passing; the A1 SPEF at 1.1 GHz holds::

   spef ss: resistors of one via, 0 at 8.2 ohm, 0 at 11.8 ohm, 7699 at 17.2 ohm
   spef ss: routed nets hold 17558.1 kohm, 0 of them less than their vias
   handoff: views agree with the database

The layouts in a working checkout with the same RTL, layout scripts and patch lists, built before R38, gave final
DEFs equal to R38's in all six configurations.

CI
--

``.ci/run`` passed on a clean clone of ``d259d90`` (464 s) and of ``80e1b45`` (469 s), 9 of 9 steps each. On
``1767ebf``, which holds the RTL of ``6f8a154``, it failed at A1's checks on the four-state bench, which led to
``ccd703e``.

Not run
-------

The induction proof of mutant 20 was not run on this RTL; it stays in the tree for commit ``a2a26a9``. The case of
RV-10 (an array that reads a tile in every cycle from its first ready cycle and waits for the other tile) was run only
in the review's scratch simulation, since the project's testbench holds no such array. Sign-off's ``rtl`` check notes
that 36 of 24,629 compare points, bits of the fetch unit's bitmap entry counts, rest on 20,000 random cycles rather
than a proof, as it did in R37.
