R5: macro gaps, early macro clocks and the first whole sign-off
===============================================================

Stacked macros stand 96 nm apart, and the outline grew by one row to hold the gaps (core 179.280 x 210.600 um, die
183.384 x 214.920 um, starting utilization 47.92%). The six buffer macros take their clock from a branch of their
own off the root, sized so that they lead the register mean by about 60 ps. The tile macros take the nearest tap of
the register tree. The layout report script now annotates the extracted parasitics, which it had computed but not
read back, so every routed figure before this run was timed without wire delay.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells (RVT / LVT / SLVT)
     - Note
   * - place
     - +24.0
     - -8.6 (ideal clocks)
     - 31,407 (20,436 / 10,961 / 0)
     -
   * - cts
     - +22.9
     - +10.0
     - 34,594
     - clk latency 262.7 ps, spread 22.4 ps
   * - global route
     - +20.2
     - +10.0
     - 36,108
     - 103 tracks over on 101 edges, none short of a track
   * - final, extracted
     - +29.5
     - +8.3
     - 36,108
     - 0 router violations

Macro clock lead over the register mean, extracted, in ps:

.. list-table::
   :header-rows: 1

   * - Macro
     - SS
     - FF
   * - ``u_bitmap0``, ``u_bitmap1``
     - 59.9, 59.3
     - 39.6, 38.8
   * - ``u_value_lo0``, ``u_value_lo1``
     - 64.3, 61.8
     - 44.0, 41.5
   * - ``u_value_hi0``, ``u_value_hi1``
     - 57.5, 55.4
     - 37.2, 35.1
   * - ``u_tile0_lo``, ``u_tile1_lo``
     - 48.9, 51.2
     - 28.7, 23.8
   * - ``u_tile0_hi``, ``u_tile1_hi``
     - 53.1, 54.4
     - 25.5, 30.5

The worst hold into a macro at FF is +19.7 ps (``u_tile1_lo`` ``wd_in[29]``), so the 50 ps hold of the macros is
covered, although ``u_tile0_lo`` leads by 1 ps less than the 50 ps that the plan's "about 60 ps" allows.

Whole sign-off
--------------

The whole ``signoff run`` on this layout took 28 minutes. Lines from its report:

::

   PASS  size         2 of 2 items passed
           note: the design has 26663 of the 96000 cells planned
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        1 of 1 items passed
   FAIL  bench        12 of 15 items passed
           fail run/test=tileport,seed=8: BENCH FAIL [tileport] cycle 220022 (200000000): watchdog after 200 us
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload,seed=1: ... register 01c CONFIG reads 00000008, expected 00000006
   FAIL  rtl          4 of 6 items passed
           note: 512 registers of the final netlist have no partner: u_fetch.g_value_entry[6].entry_q[0], ...
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 77 of 'Max. vertical width of M6 : 640nm' at (99.55, 69.21) in wdu, ...
   FAIL  structure    5 of 6 items passed
           fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 160 crossings with no [[crossing]] entry
   ERROR power        error run: power.workload is plusargs, or one of the bench's runs

Figures: setup slack +39.7 ps (SS), hold slack +8.1 ps (FF), clock latency 245.6 ps, clock skew 24.2 ps, clock
slew at TT 41.1 ps, port skew 14.0 ps, 36,098 placed cells, 0 router violations, bench rows per kilocycle 993.3
(goal 990).

Causes and fixes:

* The flow synthesized ``VQ_DEPTH`` = 8 while the RTL default was still 6. The gate-level runs read ``CONFIG`` as 8
  against the testbench's 6, and the RTL comparison found the two extra value queue entries without a partner.
  The top now defaults to 8.
* The unread inputs (``apb_paddr[1:0]`` and the write data bits that no register takes) and the five crossings are
  now listed in the configuration with their reasons, and the power workload is named by its run.
* Three testbench runs (``tileport``, ``regs``, ``resets``) end on the watchdog, so coverage and mutants could not
  run either.
* The 77 M6 markers lie in the activation band, where the grid's via stacks and their M6 landings are edited.

Not checked in this run: power and IR drop (the workload was misnamed), coverage and mutants (bench).
