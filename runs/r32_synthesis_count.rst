R32: synthesis cell count between release 1.3 and 1.4
=====================================================

R32 ran ``make synth`` and ``make synth GRADE=1g25`` on R27's commit ``5e52070`` (release 1.3) and R31's commit
``5a32ac4`` (release 1.4) in detached worktrees, two side by side, in 26 to 33 s each (the netlist, then the synthesis
that keeps units apart for ``units.rpt``). Script and constraints are the same at both; the only RTL change is
``b0a8872``, which drives the 16 bits of the ID's revision field from tie cells. Both commits repeat their recorded
totals: the log, which counts the 10 RAM macros, gives 26,714 and 26,782 on ``5e52070`` (R27: 26,704 and 26,772
without them) and 25,906 and 26,396 on ``5a32ac4`` (R31: 25,896 and 26,386), whose netlists are byte for byte R31's.
Registers (7,249) and each unit's flops are alike in all runs.

The netlist is flat and its logic has no unit names, so its columns count each logic cell for the unit whose flops,
macros or ties it reaches, and logic reaching only outputs or several units as top level; on the netlists that keep
units apart this gives every ``units.rpt`` figure within 9 cells. ``units.rpt`` comes from a separate synthesis at the
default effort, whose totals rise where the netlist's fall. Figures are R27 commit / release commit (difference),
macros included; "other" is ``u_tiles``, ``u_act``, ``u_ingress``, ``u_buffers`` and the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Netlist, 1.1 GHz
     - Netlist, 1.25 GHz
     - ``units.rpt``, 1.1 GHz
     - ``units.rpt``, 1.25 GHz
   * - ``u_realign``
     - 8,163 / 8,240 (+77)
     - 8,554 / 8,157 (-397)
     - 8,262 / 8,202 (-60)
     - 8,295 / 8,399 (+104)
   * - ``u_expand``
     - 6,451 / 6,351 (-100)
     - 6,418 / 6,406 (-12)
     - 6,373 / 6,448 (+75)
     - 6,379 / 6,386 (+7)
   * - ``u_fetch``
     - 4,059 / 4,077 (+18)
     - 4,250 / 4,153 (-97)
     - 4,224 / 4,267 (+43)
     - 4,102 / 4,229 (+127)
   * - ``u_regs``
     - 815 / 863 (+48)
     - 816 / 860 (+44)
     - 878 / 908 (+30)
     - 817 / 861 (+44)
   * - other
     - 4,437 / 4,432 (-5)
     - 4,427 / 4,429 (+2)
     - 4,406 / 4,497 (+91)
     - 4,428 / 4,447 (+19)
   * - top level
     - 2,789 / 1,943 (-846)
     - 2,317 / 2,391 (+74)
     - 1,819 / 1,843 (+24)
     - 2,536 / 2,574 (+38)
   * - Total
     - 26,714 / 25,906 (-808)
     - 26,782 / 26,396 (-386)
     - 25,962 / 26,165 (+203)
     - 26,557 / 26,896 (+339)

In short, the count moved because synthesis is sensitive to a small change of structure: at 1.1 GHz the 16 tie
cells tipped its choice between two builds, and at 1.25 GHz they shifted ``u_realign`` and ``u_fetch``. Equivalence of
each netlist with its RTL holds in both releases, so only the cells' places are given here.

At 1.1 GHz the cause is the effort that synthesis keeps. The script asks for high effort, under which synthesis builds
at effort 3 and at effort 2 and keeps the build its layout estimate rates better. On the R27 commit the log reports
that the effort-3 build stands (effort 2 rated 11.5% worse), on the release commit the effort-2 build (effort 3 rated
5.7% worse). Extra runs at medium effort alone gave 26,190 cells on the R27 commit (clock missed by an estimated 118
ps) and the release netlist itself (25,906, missed by 42 ps): effort 3 added 524 of the 808 cells, and 284 lie between
the two effort-2 builds, whose inputs differ only by ``b0a8872``. Most cells left the top level: the reset gating of
``tile_rd_data`` (512 bits of ``output_data_q & !reset``) takes 1,169 cells in R27's effort-3 build, 668 in its
effort-2 build and 565 on the release commit, nearly one NOR2 a bit; logic shared by ``u_fetch`` and ``u_realign``,
mostly inverters, fell from 473 to 204. The latest path moved from the clock reset synchronizer to ``dma_ready`` onto
``u_ingress.ready_q`` to ``dma_ready``.

At 1.25 GHz both commits keep the effort-2 build with the balanced goal (effort 3 rated 12.9% and 7.8% worse), so no
choice of effort or goal differs. Cells left ``u_realign`` (-397) and ``u_fetch`` (-97), units that ``b0a8872`` does
not touch, against +74 at top level, where the ``tile_rd_data`` gating grew from 817 to 937. Only the release's log
reports that the clock is out of reach, so that synthesis aims at what is in reach and the netlist shifts with small
changes of the clock; the estimated miss grew from 106 to 133 ps, on a latest path from the clock reset synchronizer
to ``tile_rd_data`` in both. With tools, script, constraints, effort and goal the same, this is how synthesis answered
the small RTL change; the logs say no more. In both grades 16 of ``u_regs``' extra cells are the ties.

Not checked: placement and later stages; why the ties change the builds; effort 3 alone, which high effort does not
give; 1.25 GHz at medium effort alone; timing reports beyond the log; the ``units.rpt`` synthesis's own differences;
R27's own netlist, which is not kept.
