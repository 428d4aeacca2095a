R26: release attempt, an unsynchronized reset path
==================================================

R26 was a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``917cc3c``: the gated
macros and register block of R25, with the reset inputs bounded to one ``clk`` period on every path again and
``presetn`` to the APB outputs bounded to one ``pclk`` period. Both grades' layouts and ECOs were built, and their
DEF files equal those built before in the working folder from the same inputs. The 1.1 GHz block and its ECO each
failed one check, ``crossings``, and passed all the others, the power goals among them. The run was stopped during
the 1.25 GHz sign-off, since its layout has the same cause.

::

   FAIL  crossings    6 of 7 items passed, 76 s
           fail unlisted/func: 152 crossings with no [[crossing]] entry: presetn (asynchronous) to u_regs.u_status_request_sync.stage2_q (pclk). Mend the design, or list them (drafts in .../signoff/wdu/crossings/unlisted.toml)
               scheme = "?"; from = ["presetn"]
   SIGNOFF FAIL wdu (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wdu_eco (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record

Cause
-----

The check searches the final netlist of each mode with its case analysis. The test-mode select of the ``presetn``
synchronizer, ``reset_out = scan_mode ? ~reset_in_n : ~stage2_q``, was mapped into one ``OA222x2`` with the
multiplexer's consensus term::

   OA222x2_ASAP7_75t_L _27655_ .Y(apb_pready), .A1(_08942_), .A2(presetn), .B1(scan_mode), .B2(_08954_), .C1(presetn), .C2(_08954_)

With ``scan_mode`` at 0 the term ``presetn | stage2`` changes nothing, but no case analysis cuts it, so ``presetn``
reached ``apb_pready`` and, through it, the synchronous clear of every one of the 152 ``pclk`` registers. This is the
same term that gave the 4.4 ns miss of R25. The bench cannot see it, since the term is redundant. Release 1.2's
netlist had the select in an ``AO32`` whose ``presetn`` input ``scan_mode`` cuts, and passed the check.

Fix
---

Listing the crossing would have described a path that the function does not have, under a scheme (``other``) that
the check takes on its reason alone. The design was mended instead. The select of the ``presetn`` synchronizer is
now an ``AO22x2_ASAP7_75t_L`` instantiated in ``wdu_reset_sync`` (parameter ``CELL_SELECT``, set only for ``pclk``),
``(scan_mode & ~presetn) | (~scan_mode & ~stage2_q)``. The ``rst_n`` select stays a multiplexer, whose mapping had no
such term and passed the check. R25 had tried such a cell once and dropped it for a worse netlist (see its record).
With the cell in the ``pclk`` synchronizer alone, synthesis timed ``presetn`` through it to the APB outputs, took
that as its latest path, and missed its own estimate of the 909 ps clock by 107 ps, against 50 ps for the netlist of
``917cc3c``. Synthesis does not carry the case value of ``scan_mode`` through an instantiated cell, and a ``set_disable_timing``
of the cell's ``A2`` arc did not change its estimate. With the bound of one ``pclk`` period from ``presetn`` to the
APB outputs kept in the constraints, the estimate missed by 59 ps, on ``u_rst_sync_clk.stage2_q`` to
``dma_ready``. The locked bench (17 runs), the x-check from four starts and ``make macro-clocks`` passed on the new
RTL.

.. list-table::
   :header-rows: 1

   * - Built in the working folder
     - 1.1 GHz
     - 1.25 GHz
   * - Flow report, setup at SS, ``917cc3c``
     - +42.2 ps
     - -5.8 ps
   * - Sign-off setup / hold, ``917cc3c``
     - +45.4 / +7.6 ps (R26)
     - +1.7 / +8.9 ps
   * - Flow report, setup at SS, cell select
     - +47.3 ps
     - +6.2 ps
   * - Sign-off ``crossings``, cell select
     - 7 of 7 passed
     - 7 of 7 passed
   * - Sign-off setup / hold, cell select
     - +53.6 / +6.9 ps
     - +11.1 / +7.2 ps

The rest of R26
---------------

The 1.1 GHz layout of ``917cc3c`` met the power goals (60.55 mW against 69.0, R23 80.49 mW), and its ECO had
nothing to replace, repair or move (0 moved, 0 removed, 0 resized, 0 added). On that layout ``make xcheck``,
``scan-flush``, ``targets``, ``clock-targets``, ``macro-clocks`` and ``vt-mix`` passed, and ``eco-check`` passed on
its ECO. These figures are of a netlist that R27 replaced, and are given only as what the run showed.

Not checked: the 1.25 GHz sign-offs of ``917cc3c``, stopped as above.
