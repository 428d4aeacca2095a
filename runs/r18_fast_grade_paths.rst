R18 to R20: the 1.25 GHz grade, paths at 800 ps
===============================================

R18 to R20 are builds of the 1.25 GHz grade (``make GRADE=1g25``) from an empty build folder, each with the fixes
that the one before called for. R18 is release 1.1's flow with ``clk`` at 800 ps and nothing else changed. Paths were
read at global route with the timer on the saved database, propagated clocks and wires estimated from placement. R20
was taken to GDS, through the ECO and through sign-off's timing and power groups.

R18: release 1.1's flow at 800 ps
---------------------------------

Setup at global route was -50.2 ps with 279 ends below 30 ps of slack, in three groups:

.. list-table::
   :header-rows: 1

   * - Paths
     - Ends under 30 ps
     - Worst
     - Cause
   * - ``dma_valid`` to the beat register's clock gate and to the ingress counters
     - 47
     - -50.2 ps
     - The gate's enable was ``dma_valid`` and ``dma_ready``, 500 ps into the cycle, and the gate is clocked 144 ps
       before the registers
   * - ``dma_data`` to ``u_ingress.beat_q``
     - in the 47 above
     - -39.7 ps
     - The port buffers stood up to 125 um from their pins (68 um on average) and the port nets, which repair may
       not touch, carried the wire
   * - ``u_fetch`` bitmap queue read to ``u_realign.realign_index_q``
     - 149
     - -32.6 ps
     - 22 cells of logic (queue read mux and prefix popcount), 685 ps, all LVT

The gate's enable path, as the timer gave it::

  Startpoint: dma_valid (input port clocked by clk)
  Endpoint: u_ingress.u_beat_gate.u_icg (rising clock gating-check end-point clocked by clk)
                        500.0  806.4 ^ input external delay
       1    5.1   35.6   14.1  820.6 ^ dma_valid (in)
       2   14.7   35.2   33.8  854.3 ^ rebuffer2498/Y (BUFx6f_ASAP7_75t_L)
       1    2.1   14.1   44.2  898.5 ^ remap7385/Y (AND2x4_ASAP7_75t_L)
       1    4.8   19.4   27.1  925.6 ^ remap10222/Y (OR2x6_ASAP7_75t_L)
                  20.4    2.3  927.9 ^ u_ingress.u_beat_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                  61.2   12.7  962.1 ^ u_ingress.u_beat_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                        -30.0  932.1   clock uncertainty
                        -54.4  877.7   library setup time
                               -50.2   slack (VIOLATED)

The input delay counts from the mean register arrival (306.4 ps), while the gate's clock pin sees the edge at
162.1 ps. Beside the 500 ps input delay, 30 ps of uncertainty and 54 ps of gate setup, that left 72 ps for the
port's wire and two gates.

R19: SLVT swap and port buffers at their pins
---------------------------------------------

The flow of the fast grade then read the SLVT views with every SLVT cell barred, except in one setup pass after the
clock tree's repair that may only swap combinational cells to SLVT, and it moved the DMA input buffers to their pins
before that repair. The tree builder was also allowed to copy clock gates, and copied none, so that setting was
dropped. The realign paths closed (+14.3 ps) with 1,201 SLVT cells (3.6%), and the ingress paths improved to
-13.3 ps, but the gate's enable still missed by 39.5 ps, now with only the port, a ``BUFx6f`` and one ``AO21x2``
before it. Global-route overflow rose to 110 tracks.

R20: the gate opens on ``ready_q``
----------------------------------

After the port and its buffer the path was one gate long. What remained was the 144 ps by which the gate is
clocked ahead of the mean, and that time is the gate's own delay and the tree below it, which keep the beat register
at the mean arrival. Clocking the gate 40 ps later would have moved the register, a port register, to about 25 ps
after the mean (by reasoning from the arrivals above, not tried). The beat register is read only in the cycles after an accepted beat: the
bitmap stage reads it for four cycles after a bitmap beat, during which ``dma_ready`` is 0 for three cycles, and
a value write reads it in the next cycle. It can therefore take the port's data in every cycle in which
``ready_q`` is set, and the gate's enable became ``ready_q`` (commit 7043e7b). The testbench passed unchanged, 17
runs. The 1.1 GHz grade takes the same RTL.

.. list-table::
   :header-rows: 1

   * - Figure at 800 ps
     - R18
     - R19
     - R20
   * - Setup at global route (estimated wires)
     - -50.2 ps
     - -39.5 ps
     - +2.7 ps
   * - Ends under 30 ps at global route
     - 279
     - 116
     - 49
   * - SLVT cells
     - 0
     - 1,201
     - 1,201 (3.53%)
   * - Global-route overflow
     - 68 tracks
     - 110 tracks
     - 79 tracks
   * - Setup after routing (flow's extraction)
     -
     -
     - +34.6 ps (least period 765.4 ps)
   * - Setup and hold at sign-off (timing groups only)
     -
     -
     - +35.4 ps, +8.2 ps
   * - Power at the workload, 1.25 GHz
     -
     -
     - 81.79 mW

At sign-off the worst setup paths of R20 were ``dma_data`` into ``u_ingress.beat_q`` (+35.4 ps) and
``dma_kind`` into ``u_ingress.bitmap_beats_q`` (+36.0 ps). The ECO replaced 163 ``INVx1_ASAP7_75t_SL`` cells by
their LVT twins, the first banned instances that it has met, and timed setup at +24.1 ps and hold at +8.5 ps with
the updated views, so its repair had nothing to do.

R20 missed one target: global-route overflow was 79 tracks against 76, and the 1.1 GHz grade rebuilt
with the new RTL came to 96. R21 and R22 take that up.
