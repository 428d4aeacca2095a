R37: release 1.7
================

R37 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``54ea1c7``: release
1.7's RTL, bench, A1 patch lists and hand-off extraction. make synthesized A1 in both grades, built both grades'
layouts, ECOs and metal patches, and ran the six sign-off configurations one after the other with the project's own
checks, in 4,831 s (80 minutes) in all. CI ran beside it at low priority.

Release changes
---------------

Four defects found at the ports and in the hand-off flow, and the drain rate:

* A fill counted as started on the first read of either stream, and the value stream runs ahead into the next
  fill's words while the bitmaps wait for a tile. That fill then drained after ``ENABLE`` was cleared. A fill is now
  started by its first bitmap read alone (``rtl/wdu_fetch.sv``); its prefetched words wait in the value queue, and
  ``STATUS.BUSY`` reads 1 meanwhile.
* With both resets asserted together, the ``clk`` domain left its reset before ``presetn`` had passed the ``pclk``
  reset synchronizer and took the control round then in flight, with the old ``ENABLE`` = 1. ``presetn`` now also
  enters a two-flop synchronizer on ``clk`` (``u_regs.u_presetn_sync``), cleared to "presetn low" by the ``clk``
  reset, and the ``clk`` domain's ``ENABLE`` is the held flop masked by it. The crossing is listed in every
  sign-off configuration, and the SDC's bound on ``presetn`` paths now names it.
* The checks in the fetch, realign, buffer and tile store units were armed for good by the first reset, so a scan
  shift in traffic fired the realign check. Each is now disarmed while ``scan_en`` or ``scan_mode`` is 1 and until
  the next reset outside test mode.
* A1's hand-off SPEF and the Liberty timed on it had no via resistance, because A1's database is read from the
  technology LEF and a DEF. The hand-off extraction now sets the kit's cut resistance itself and clears what an
  earlier extraction left on the technology vias, and the hand-off check compares each SPEF with the database's
  vias at the kit's values.
* Rate: a tile released together with the array's last read of it was written one cycle late, so tiles came every
  64 and 65 cycles (993.3 rows per kilocycle) against the new goal of 1000. The tile store now makes a tile ready in
  the cycle of its 64th write when the 63rd write has another row behind it in E1.

The tile store change alone gave 997.8 rows per kilocycle in the workload on seeds 1 to 12 but two. Each window held
one bubble, where a run of rows above 32 bytes found only two or three words in the value queue: at 50% mean density
the value stream delivers exactly what the rows use, so the queue never fills once rows issue, and its eight entries
stood mostly empty. A drain that starts from an empty bitmap queue now issues its first row only once the value
stream has stopped reading (``rtl/wdu_realign.sv``, ``value_arriving``), so the whole queue stands ahead of the rows.
With both changes seeds 1 to 16 give 1000.0.

Each defect has a test in the project's testbench that fails on the RTL before its mend and passes after it: a scan
shift in traffic (stress run), ``ENABLE`` cleared by a ``CTRL`` write and by ``presetn`` alone behind a fill that
holds both tiles (regs and resets runs), both resets together in mid-run and from an all-ones power-up (resets run,
now with ``+verilator+rand+reset+1``), and tiles exactly 64 cycles apart up to 50% density with an array that reads
each tile from its first ready cycle (density run). The bench's bound on a tile's ready time after its release
follows the interface (64 cycles, was 65). On the RTL before the mends the bench failed four runs::

   fail run/test=density,seed=2 | BENCH FAIL [density] cycle 1198: 0% density: tile 2 of 8 ready 65 cycles after the one before, 64 expected
   fail run/test=stress,seed=7 | %Error: wdu_realign.sv:160: Assertion failed in wdu_tb.dut.u_realign.unnamedblk10: 'assert' failed.
   fail run/test=regs,seed=9 | BENCH FAIL [regs] cycle 9699: tile 1 became ready, but no fill may start to drain now
   fail run/test=resets,seed=10,verilator+rand+reset+1 | BENCH FAIL [resets] cycle 202: tile 0 became ready, but no fill may start to drain now

Review
------

The RTL changes were reviewed once after they were written (``doc/design_review.rst``, Release 1.7), and the review
found one more fault in the ``presetn`` hold (RV-1): the held ``ENABLE`` flop cleared one edge after its copy of
``presetn`` fell, so a fill checked at the second sampling edge, or a control round captured there, could still
start to drain. The ``clk`` domain's ``ENABLE`` is now the held flop masked by the copy (``0909ab3``), and the
reset-sweep run sweeps ``presetn`` across a fill's check and across a ``CTRL`` write at two ``pclk`` phases. Before
the mend it failed once a case and phase::

   BENCH FAIL [reset_sweep] cycle 51250 (46586655): tile 0 became ready, so its fill started in cycle 51175 or later, but presetn holds ENABLE at 0 from cycle 51175

RV-2, the rate with a registered array (a tile every 65 cycles), is stated in the interface and left open. RV-3 was
a case missing from the interface's list of cycles with ``dma_ready`` at 0.

A1 patch lists
--------------

Each RTL change renamed synthesis's gates, so the lists were written twice, each time from the changed registers'
gates and nets in the new tapeout DEF, with the wiring layers of every tap read first. The first 1.1 GHz list of the
first layout put one fill-count gate (``spare_02_07_and20``) 32 um from the enable it feeds, and its path kept
+20.9 ps, under the +25 ps goal; a gate of ``spare_02_06`` gave +44.2 ps. The lists of this run gate the fill
count's event term, the read count's carry out of bit 0 and the release count's adder, as before. In the 1.25 GHz
grade the enable's nets run on M6 and M7 and may lose no load, so the gate stands on an input of the cell that forms
the enable::

   a1: start layout matches eco/a1/start_wdu.txt, 264 instances and nets
   a1: 150 nets to route (39 new), 35722 nets held, 39 spares used
   wire: 150 nets touched, 3017.6 um added
   slack: worst setup through a patched cell at SS 91.8 ps
   slack: worst hold through a patched cell at FF 74.0 ps
   a1: start layout matches eco/a1/start_wdu_1g25.txt, 264 instances and nets
   a1: 151 nets to route (40 new), 37197 nets held, 39 spares used
   wire: 150 nets touched, 3151.5 um added
   slack: worst setup through a patched cell at SS 75.6 ps
   slack: worst hold through a patched cell at FF 69.2 ps
   saturation: build/metal/results/asap7/wdu/metal/6_final.v: exit 0, 'BENCH PASS', 5.05 s
   saturation: build/metal_1g25/results/asap7/wdu/metal/6_final.v: exit 0, 'BENCH PASS', 4.45 s

Sign-off
--------

::

   SIGNOFF PASS wdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS wdu_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN wdu_1g25_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_1g25_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
           fail logic: 5646 changes: _28522_ (removed), _28539_ (removed), _28917_ (removed), _28975_ (removed), _28992_ (removed) and 5641 more [open: tool: ...]
   eco: replaced 146 INVx1_ASAP7_75t_SL by INVx1_ASAP7_75t_L                                  (1.25 GHz ECO)
   eco: 35571 frozen logic cells, 0 moved, 0 removed, 146 resized in place; 0 cells added

The 'tool:' row, tried again with sign-off 1.6d, fails for the reason that ``tb/pending`` gives, now with 146
replaced inverters. The mutant check gave the same result in all six configurations::

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   survivor 12 (all): rtl/wdu_sync.sv:14: ... in the logic of u_regs.u_control_request_sync.stage1_q
   20,all,caught,"test=regs,seed=9","rtl/wdu_fetch.sv:423: 'value_count_q != 4'd0' stuck at 0 in 'assign busy = f1_bitmap_valid_q', ..."

Coverage is 100% of lines and branches. The twelve runs took 3.7 s together on A0's RTL (``rtl_simulation_s``).

Release runs
------------

``signoff run --release`` then ran on R37's layouts and the checkout of ``543c594`` (``54ea1c7`` with the recorded
figures), one configuration at a time, each with its own output folder, in 664 to 859 s each::

   SIGNOFF PASS wdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wdu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wdu_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wdu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL wdu_1g25_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wdu_1g25_a1: 31 passed; not applicable: antenna, rebuilt, levels

The record check matched 23 of 23 figures in each A0 block and 24 of 24 in each ECO and A1, and the faults ran again
and were caught. The 1.25 GHz A0 ECO fails at a release on its 'tool:' row, since a release allows no open item, and
stays unreleased. The other five configurations are released.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (1.1 GHz block, and 1.25 GHz block)
     - R34 (release 1.6)
     - R37 (release 1.7)
   * - Rows per kilocycle in the workload
     - 993.3
     - 1000.0
   * - Setup at SS
     - +57.6 ps, +15.5 ps
     - +46.2 ps, +20.9 ps
   * - Setup at SS, ECO and A1 at 1.1 GHz
     - +43.9 ps, +41.8 ps
     - +43.1 ps, +43.1 ps
   * - Hold at FF
     - +8.0 ps, +7.5 ps
     - +8.1 ps, +8.2 ps
   * - Cells after synthesis, placed
     - 25,896 and 33,459; 26,386 and 34,387
     - 26,742 and 34,099; 27,202 and 35,571
   * - Cell area
     - 5,386.1 um2, 5,474.2 um2
     - 5,389.2 um2, 5,504.8 um2
   * - Hold cells, global-route overflow
     - 1,289 and 49; 1,154 and 48
     - 1,260 and 31; 1,588 and 62
   * - Power at the workload
     - 60.57 mW, 61.22 mW
     - 60.64 mW, 61.38 mW
   * - Static IR drop, VDD
     - 0.92%, 0.90%
     - 0.92%, 1.10%
   * - Mutants caught, all
     - 28 of 30
     - 29 of 30

Project checks and hand-off
---------------------------

The project's own checks passed on all six layouts, among them::

   SCAN FLUSH PASS: 489 bits through each of 16 chains
   scan flops: 7243 in 16 chains, spare flops: 42 outside them
   spares: 42 groups of 42 expected, 966 cells (23 a group) and 42 flops (1 a group) found
   hold cells 1260, limit 4150                 (1.1 GHz; 1588 at 1.25 GHz)
   global-route overflow 31 tracks, limit 76   (1.1 GHz; 62 at 1.25 GHz)
   slvt share 2.87 % of logic cells, limit 25 %   (1.25 GHz block; 0.00 % at 1.1 GHz)
   eco-check: PASS

``make handoff`` and ``make handoff-a1`` rebuilt the views of both revisions in both grades from layouts equal to
R37's (every final DEF compared equal), each check passing; the A1 SPEF at 1.1 GHz now holds::

   spef ss: resistors of one via, 0 at 8.2 ohm, 0 at 11.8 ohm, 7053 at 17.2 ohm
   spef ss: routed nets hold 17046.6 kohm, 0 of them less than their vias
   handoff: views agree with the database

The check was seen to fail on the SPEF that the extraction before the mend wrote from an A1 database, on the first
layout of this release (commit ``00b27f6``), not on R37's::

   FAIL spef ss: no resistor is one via at the kit's value (8.2, 11.8, 17.2 ohm)
   handoff: 3 checks failed

CI
--

``.ci/run`` passed on clean clones of ``a9bdb38`` (506 s) and ``54ea1c7`` (426 s), 9 of 9 steps each.

Not run
-------

The induction proof of mutant 20 fails on release 1.7's RTL (3 of 45 lemmas), as expected, since the state that it
proved unreachable is now reached; it stays in the tree for commit ``a2a26a9``. The rate with a registered array
(RV-2) is measured only in the review's scratch bench, not by the project's testbench.
