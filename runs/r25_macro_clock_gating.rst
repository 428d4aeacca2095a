R25: macro clock gating, first builds
=====================================

R25 takes the gated macro clocks and the gated register block from the RTL to routed layouts of both grades. It
needed three changes beside the RTL: a buffer at each macro gate, so that the macro lead could be trimmed as before,
a bound of its own on the path from ``presetn`` to the APB outputs in the constraints, and synthesis at high effort. Every layout below was timed
by the flow's own report (``make layout-report STAGE=6_final``) and checked by ``make clock-targets``. The last
1.1 GHz layout was also timed and powered by sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` groups,
and the last 1.25 GHz layout by ``slack`` and ``power``.

Macro lead
----------

The clock script first moved each gate to its macro's clock pin and hung it on the branch directly, choosing among
``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC`` and ``ICGx8DC`` per macro to trim each macro's clock lead. The four sizes differ too little
for that, and the northmost bitmap macro missed the window on the routed 1.1 GHz layout::

   macro u_buffers.u_bitmap0.u_macro: clock at 232.8 ps, 49.0 ps ahead of the register mean
   FAIL macro u_buffers.u_bitmap0.u_macro is clocked 49.0 ps ahead of the registers, outside 50 to 70 ps

Each gate now keeps its ``ICGx5`` and gets a buffer at its clock pin, sized from ``BUFx2`` to ``BUFx12`` as the
macro buffers were before. The gate and its buffer take 90.4 ps at SS by the clock script's estimate, and the tile
branch's tap is chosen that much earlier.

.. list-table::
   :header-rows: 1

   * - Lead at the macro pins (SS, routed)
     - 1.1 GHz
     - 1.25 GHz
   * - Gate sized, no buffer
     - 49.0 to 63.3 ps (one miss)
     - not built
   * - Buffer ahead of an ``ICGx5``
     - 57.3 to 62.7 ps
     - 54.1 to 62.0 ps

The new check that each macro pin is driven by its own gate of at least ``ICGx5`` was run on a copy of the routed
1.1 GHz database in which the pin of ``u_tile0_lo`` was moved from its gate's output to the gate's clock net. It
failed as it must::

   FAIL macro u_tiles.u_tile0_lo.u_macro is clocked 90.6 ps ahead of the registers, outside 50 to 70 ps
   FAIL macro u_tiles.u_tile0_lo.u_macro has no clock gate at its clock pin

``make macro-clocks``, which counts each macro's clock edges against its accesses in the workload, failed the same
way on RTL whose tile wrapper clocked the macro from ``clk``: ``macro clock rose with ce_in at 0``.

Reset inputs
------------

The first layout of the gated RTL failed setup by 4.4 ns on 195 endpoints, all APB outputs, and missed by up to
389 ps on ``clk`` paths that repair had left alone::

   apb_prdata[29] (output)              -4091.00  333.50 -4424.50 (VIOLATED)
   u_ingress.popcount_q[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1138.30 1526.97 -388.67 (VIOLATED)

Synthesis had built the test-mode reset select of ``presetn`` as a multiplexer with its consensus term,
``(~scan_mode | ~presetn) & (scan_mode | x) & (~presetn | x)``. With ``scan_mode`` at 0, ``presetn`` no longer
changes the output, but the timer disables no arc of the third term, so ``presetn`` kept a path to ``apb_pready`` and
``apb_prdata``. The bound of one ``clk`` period from the reset inputs then applied to it, less the 5 ns APB output
delay. The register block's new gates changed how synthesis mapped the select. Release 1.2 had it in an AO32 whose
``presetn`` term is cut by ``scan_mode``.

Three fixes were tried. An ``AO22`` cell instantiated for the select removed the path, but synthesis then no longer
traced the resets through it. The realign pointer registers were mapped with their reset in the data path, the
netlist missed its estimate by 109 ps, and the layout closed at +2.2 ps. It was dropped.

The second fix bounded the reset inputs only on paths into registers
(``set_max_delay -from $reset_inputs -to [all_registers -data_pins]``), and left the paths to outputs to the port
budgets. The layouts below the first row of the next table were built with it. The early sign-off in the test
command then failed on the constraints, since a reset input timed against a clock with its hold cut must be bounded
by a ``set_max_delay`` from the port, and an input timed against a clock needs its own port budget::

   FAIL  constrained  18 of 19 items passed, 57 s
           fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): presetn, rst_n
   FAIL  sdc          19 of 21 items passed, 58 s
           fail input_delay/func: presetn: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

The bound of one ``clk`` period from the reset inputs is back on every path. ``presetn`` to the three APB outputs
has a bound of its own, one ``pclk`` period, so that with the 5 ns APB output delay it has the budget of any APB
output. In shift mode that path is real (the select passes ``presetn`` directly), and in functional mode it is the
redundant term above. The early sign-off passed on both grades' placed layouts with it (``constrained`` 19 of 19,
``sdc`` 21 of 21, 11 exceptions). The reason is written beside it in ``constraints/wdu_common.sdc``. The redundant
term also gave ``presetn`` a path into every register of the register block, which sign-off's crossing check failed
in R26; the select became a library cell there (``runs/r26_reset_select_crossing.rst``).

Synthesis effort
----------------

With the narrower bound, the netlist missed its estimate by 71 ps at 909 ps, against 49 ps for release 1.2's RTL.
Synthesis of the RTL with one change at a time put most of this on the new wrappers (73 ps with them alone). High
effort brought the estimate to 52 ps.

.. list-table::
   :header-rows: 1

   * - Routed layout (flow report, SS setup / FF hold)
     - 1.1 GHz
     - 1.25 GHz
   * - First build (reset bound on outputs)
     - -4424.5 / +9.9 ps
     - -4513.6 / +9.3 ps
   * - Reset bound into registers, normal effort
     - +24.1 / +7.0 ps, 33,206 cells
     - +16.5 / +8.6 ps, 33,880 cells
   * - Reset bound into registers, high effort
     - +46.0 / +7.9 ps, 32,509 cells
     - +4.2 / +5.7 ps, 34,335 cells

At 1.25 GHz the high-effort netlist closed worse in the flow's report. Its worst path is the ``dma_ready`` output
(+4.2 ps), a port path that does not follow the netlist, and sign-off read +11.7 ps. High effort was kept for both
grades, because the 1.1 GHz layout and its ECO need the 25 ps setup goal of release 1.1. At normal effort sign-off
read +29.4 ps and the ECO's own timing with the raised capacitance +19.6 ps. At high effort the ECO's timing read
+38.0 ps.

With the reset bound back on every path (the last fix above), the layouts were built again from synthesis. The flow's
report read +42.2 ps at 1.1 GHz and -5.8 ps at 1.25 GHz, on ``u_fetch.bitmap_read_slot_q[5]`` to
``u_realign.realign_index_q[383]``, a popcount path of 727 ps whose capture register, behind the realign data gate,
is clocked 40 ps earlier than its launch register. Sign-off's ``slack`` group read +1.7 ps setup and +8.9 ps hold on
that 1.25 GHz layout. The same 1.25 GHz build at normal effort read -14.4 ps in the flow's report, so high effort
stays in both grades. The setup margin at 1.25 GHz is narrow. Why it fell by 10 ps from the build with the narrower bound, whose
internal paths had the same constraints, was not studied.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.1 GHz, normal effort
     - 1.25 GHz, high effort
   * - Setup, SS
     - +29.4 ps
     - +11.7 ps
   * - Hold, FF
     - +6.7 ps
     - +6.6 ps
   * - Power
     - 60.55 mW
     - 61.18 mW
   * - Macro power
     - 48.31 mW
     - not read

Each macro's power fell from 2.81 mW to 0.83 mW at 1.1 GHz, 40 mW of fixed figures aside. The enable of every macro
gate kept 186 to 303 ps of setup slack at 909 ps and 129 to 262 ps at 800 ps in the flow's report, so no enable
needed a register ahead of it.

Not checked in R25: the rest of sign-off, the ECO sign-off configurations and the hand-off views. R26 does these.
