R24: clock spread, setup margin and activation-input hold
=========================================================

R24 looks again at two open points of release 1.2 on R23's layouts: the spread between gated and free branches of
the tree, which the 30 ps setup-repair margin was set for, and the hold cells ahead of activation rank 1, which
are more numerous at 1.25 GHz. It adds a trial build of both grades with a setup-repair margin of 15 ps, taken to
GDS and timed by sign-off's ``slack``, ``clocks`` and ``electrical`` groups. The trial is not adopted. Both grades
built again with the margin at 30 ps, the new comment on it in ``flow/config.mk`` and the new layout report gave
databases and DEF files equal to R23's, and GDS files that differ only in their time stamps.

Clock arrival by clock gate
---------------------------

``make layout-report`` now gives the slow-corner arrival of the registers behind each clock gate. On R23's routed
databases (``STAGE=6_final``, extracted wires)::

   clk slow: 7097 registers, latency mean 258.3, 249.1 to 267.6 ps, spread 18.5 ps          (1.1 GHz)
   clk slow: behind root, 2108 registers, -2.5 ps from the mean, -9.2 to +3.4 ps
   clk slow: behind u_tiles.u_output_gate.u_icg, 512 registers, +7.3 ps from the mean, +3.9 to +9.3 ps
   clk slow: 7097 registers, latency mean 257.3, 246.9 to 264.2 ps, spread 17.4 ps          (1.25 GHz)
   clk slow: behind root, 2108 registers, -6.0 ps from the mean, -10.4 to +2.9 ps
   clk slow: behind u_realign.u_data_gate.u_icg, 897 registers, +4.8 ps from the mean, +0.6 to +6.9 ps

.. list-table::
   :header-rows: 1

   * - Registers (slow corner, routed)
     - 1.1 GHz, from the mean
     - 1.25 GHz, from the mean
   * - Free (2,108)
     - -2.5 ps
     - -6.0 ps
   * - Expansion, first and second stage (761, 512)
     - +2.5, +1.5 ps
     - +2.9, +1.9 ps
   * - Value-queue entries 0 to 7 (256 each)
     - -1.7 to +1.2 ps
     - -0.5 to +4.5 ps
   * - Ingress beat register (256)
     - -1.6 ps
     - +1.3 ps
   * - Realign data (897)
     - -0.5 ps
     - +4.8 ps
   * - Tile read-port output (512)
     - +7.3 ps
     - +5.2 ps
   * - All registers, first to last
     - 18.5 ps
     - 17.4 ps

The tree no longer lands gated branches 38 ps apart from free ones: every group's mean lies within 7.3 ps of the mean
of all registers. After the clock tree (``STAGE=4_cts``, wires estimated from placement) the spread was 15.6 and 15.3
ps. A timer session outside the project's scripts, on the clock-tree databases and on sign-off's routed databases with
the flow's extraction, compared each register's arrival after the tree with its routed arrival: with the common shift
taken out (18.9 and 17.8 ps), each register moved by -9.7 to +7.1 ps, and 90% of them by -6.5 to +4.6 ps.

Setup margin of 15 ps
---------------------

With the spread gone, the trial lowered ``SETUP_SLACK_MARGIN`` from 30 to 15 ps in both grades and changed nothing
else. Figures are sign-off's for the trial and R23's for 30 ps. Cells and flavours are counted from the DEF, overflow
and router violations are the flow's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, 30 ps (R23)
     - 1.1 GHz, 15 ps
     - 1.25 GHz, 30 ps (R23)
     - 1.25 GHz, 15 ps
   * - Setup at SS
     - +59.2 ps
     - +43.1 ps
     - +22.8 ps
     - +14.3 ps
   * - Hold at FF
     - +8.8 ps
     - +8.9 ps
     - +7.9 ps
     - +6.2 ps
   * - Cells
     - 32,623
     - 32,532
     - 33,848
     - 33,346
   * - SLVT cells
     - 0
     - 0
     - 1,196
     - 7,093
   * - Hold cells
     - 1,155
     - 1,229
     - 1,498
     - 1,242
   * - Clock skew, port skew
     - 21.3, 11.5 ps
     - 18.0, 7.0 ps
     - 17.6, 9.2 ps
     - 25.4, 12.9 ps
   * - Global-route overflow
     - 45 tracks
     - 44 tracks
     - 43 tracks
     - 33 tracks
   * - Router violations
     - 0
     - 0
     - 0
     - 0

At 1.1 GHz the lower margin saved 91 cells (0.3%) for 16 ps of setup. At 1.25 GHz the ordinary repair after the tree
did less, and the SLVT pass that follows it, one call of the repair, then went round five times, with 5,142, 1,407,
1,142, 929 and 8,742 swaps by the log's count. It stopped on a port path, ``dma_valid`` into
``u_ingress.bitmap_address_q[4]``, at -12.7 ps in the flow's timer. It left 7,093 SLVT cells, 21% of the cells against
the 25% limit, where R23's single pass left 1,196. The margin therefore stays at 30 ps, and the flow settings and the
specification now give this reason instead of the spread. Power, drop and the other sign-off groups were not run on
the trial, so its leakage was not measured.

Hold ahead of activation rank 1
-------------------------------

Rank 1 takes 549 hold cells at 1.1 GHz and 905 at 1.25 GHz. The chains from each ``act_in`` port buffer to its
rank-1 flop, counted on each grade's saved databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 GHz
     - 1.25 GHz
   * - After the clock tree
     - 530 ``HB4xp67``, 14 ``HB3xp67``
     - 452 ``HB3xp67``, 90 ``HB4xp67``, 2 ``HB2xp67``
   * - After global route
     - unchanged
     - 116 chains gain a ``BUFx2``
   * - Routed
     - 5 chains gain a second cell
     - 243 chains gain an ``HB1xp67``, 361 chains have two cells

Both grades need about the same delay there. In a timer session on the clock-tree databases, ``u_act.rank1_q[7]`` was
clocked 25.0 and 24.9 ps at FF after the register from whose arrival its input delay counts. The hold repair after the
tree gave that input an ``HB4xp67`` at 1.1 GHz and an ``HB3xp67`` at 1.25 GHz. Setup was not the limit, since the same
input kept 198.9 ps of setup at 1.25 GHz. The same session put each delay cell in turn ahead of three rank-1 flops:

.. list-table::
   :header-rows: 1

   * - Hold at FF after the tree
     - ``HB2xp67``
     - ``HB3xp67``
     - ``HB4xp67``
   * - ``act_in[7]``, ``[58]``, ``[300]``, 1.1 GHz
     - -5.8, -5.4, -1.8 ps
     - +4.2, +4.7, +8.3 ps
     - +15.2, +15.8, +19.4 ps
   * - ``act_in[7]``, ``[58]``, ``[300]``, 1.25 GHz
     - -6.3, -1.2, -5.3 ps
     - +3.9, +9.3, +4.8 ps
     - +15.1, +20.8, +16.0 ps

An ``HB3xp67`` meets the 5 ps margin of that repair narrowly or not at all, and the routed wires then took a few
picoseconds back, so the later repairs added a second cell where it had been chosen. At 1.1 GHz the repair took
``HB4xp67`` even where ``HB3xp67`` left 8.3 ps, so its choice does not follow the margin alone, and why it chose the
smaller cell in the faster grade was not found. Nothing was changed for it: the extra 356 cells are 1.1% of the cells,
and hold at FF is met in both grades.
