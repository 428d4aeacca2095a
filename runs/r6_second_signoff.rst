R6: second whole sign-off
=========================

The layout was rebuilt from the floorplan with the grid's via stacks capped at six cut rows (R5 had left a 54 x
1536 nm M6 landing at every M8-to-M5 stack, which broke M6.W.2), the RTL default ``VQ_DEPTH`` of 8 and the
configuration entries that R5 lacked. The whole run took 23 minutes and wrote ``runs/signoff.csv``. Lines from its
report:

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.216 % (at most 2), 39.2 mV at u_buffers.u_bitmap0.u_macro (10.412, 191.76)
           fail drop/VSS: 5.2776 % (at most 2), 33.2 mV at u_buffers.u_bitmap0.u_macro (10.412, 191.376)
   PASS  mutants      2 of 2 items passed
           note: survivor 12 (all): rtl/wdu_sync.sv:14: ... reset stuck at 0 ...
           note: survivor 19 (all): rtl/wdu_fetch.sv:418: 'value_count_q != 4'd0' stuck at 0 ...
           note: survivor 95 (control): rtl/wdu_regs.sv:143: '~apb_penable | preset' stuck at 1 ...
           note: survivor 106 (control): rtl/wdu_ingress.sv:267: u_ingress.bad_fill_count_q[15] stuck at 0 ...
   PASS  drc          3 of 3 items passed
           note: 39744 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  rtl          5 of 6 items passed
           fail registers: 678 of 7257 registers' next states differ from the RTL: u_expand.e1_shift_q[0][10], ...
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  bench        15 of 16 items passed
           fail pending/test=resets,seed=12: nothing fails under the pending row ...: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - Setup slack, SS
     - +39.7 ps
     - +25.3 ps
   * - Hold slack, FF
     - +8.1 ps
     - +7.9 ps
   * - Clock latency, skew
     - 245.6 ps, 24.2 ps
     - 246.3 ps, 30.8 ps
   * - Port skew
     - 14.0 ps
     - 18.8 ps
   * - Clock-pin slew at TT
     - 41.1 ps
     - 43.2 ps
   * - DRC beyond stock
     - 77 (M6.W.2)
     - 0
   * - Placed cells
     - 36,098
     - 35,483
   * - Power
     - not run
     - 80.4 mW (68.1 mW of it the macros, an estimate)
   * - Static drop
     - not run
     - 6.22% VDD, 5.28% VSS

The bench failure is a stale pending row for a run that the configuration does not hold. The row was removed.

The 678 differing registers all lie in ``u_expand`` (``row_data_q`` and ``e1_shift_q``), where synthesis
restructures the expansion network. The equivalence check of the placed netlist against the RTL (``make equivalence``)
proves the two equal, so the module is listed under ``[[retimed]]``, whose registers the check then judges by its
random runs. A run of that check alone afterwards passed (7 of 7 items), with 36 of 24,508 compare points
resting on 20,000 random cycles.

The static drop is three times the limit, worst at the bitmap macro in the north-west corner of the buffer column,
and stands in ``signoff/pending``. Its cause is not yet analyzed. The project's own checks on this layout:
``make scan-flush`` passed (489 bits through each of the 16 chains), ``make clock-targets`` failed on
``u_tile1_lo``, clocked 49.7 ps ahead of the registers against the 50 ps floor, and ``make targets`` failed because
the bench printed no latency figures, which it now does.
