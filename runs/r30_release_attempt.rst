R30: release attempt, stopped on two A1 faults
==============================================

R30 was a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``34ab88c``. make built
A1's netlists, both grades' layouts, ECOs and metal patches in about 8 minutes, then signed off the 1.1 GHz grade.
The A0 block and its ECO passed. A1 failed two sign-off groups and one of the project's checks, each for a reason
that the earlier A1 runs had not reached, and the run was stopped at the start of the 1.25 GHz sign-off, since both
faults lie in files that the two grades share::

   SIGNOFF PASS wdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wdu_a1 (not signed off): 27 passed; failed: coverage, mutants; not applicable: antenna, rebuilt, levels, faults, record
   ERROR coverage     1 of 2 items passed, 198 s
           error run: run test=idle,seed=1,verilator+error+limit+10000 of wdu_macro_clock_tb does not pass: BENCH FAIL [idle] cycle 466 (423922): register 000 after power-up reads 57440002, expected 57440001 (mask ffffffff)
   check-floorplan floorplan: passed
   FAIL core aspect 1.3118062563067607 is over 1.2

Causes and fixes
----------------

The A1 bench patch gave the locked bench A1's ``ID``, but the macro clock bench, which sign-off runs as an extra
bench in the coverage and mutant groups, kept A0's. The x-check bench has the same check. ``eco/a1/bench.patch`` now
gives both A1's value, ``make a1-xcheck`` runs the four-state check on A1's RTL, and ``make a1-checks`` in CI adds
sign-off's coverage group on A1, which runs its extra benches. The earlier partial A1 sign-off (R29) had not reached
coverage. With the fix, coverage passed 3 of 3 on A1, and the mutant group passed with 93.3%, its two survivors (12
and 20) being those of A0.

The A1 database is read from the spliced DEF, which carries no core area. OpenDB then takes the rows' extent, which
starts east of the pin channel west of the first macro column, 160.542 um wide instead of 179.280 um, and the
floorplan check inside ``make targets`` failed on the aspect. The finish stage now sets the tapeout database's core
area again (``eco/a1/core.tcl``), and the check passes on R30's A1 layout with a core of 179.280 x 210.600 um.

``make a1-checks`` also read the updated kit views without building them, so CI from a clean
checkout would have failed there. It now builds them first (12 s).

Passed on the 1.1 GHz A1 layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Patch report
     - 158 nets touched, 2,646.9 um of wire added; worst setup through a patched cell +31.1 ps at SS, hold +49.6 ps at FF
   * - Spare report
     - 42 groups, every flop in place, 45 spares used
   * - Scan flush
     - 489 bits through each of 16 chains
   * - Saturation bench
     - pass on A1's RTL (0.50 s) and on the patched netlist (6.96 s)
   * - Clock targets
     - pass
   * - Sign-off, whole-design slack
     - setup +41.8 ps at SS, hold +8.0 ps at FF; power 60.94 mW

Not run in R30: the 1.25 GHz sign-offs and the project's checks in that grade, which release run R31 covers. As a
trial before R31, the 1.25 GHz A1 layout of R30's build was signed off alone after the bench fix (commit
``5a32ac4``, without ``--record``). Every group passed but the record, which has no row for A1 until a run with
``--record`` writes one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wdu_1g25_a1: run once with --record, and commit it
   SIGNOFF FAIL wdu_1g25_a1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

It gave setup +11.4 ps at SS, hold +8.1 ps at FF, 61.59 mW (macros 48.32 mW), and 0 cells moved or resized.
