R10: input hold at FF
=====================

R10 is a whole ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on commit ``d2c411b``. The clock
stage gave ``dma_valid`` and ``scan_en`` their buffers back after the repair, and the ``electrical`` class passed.
The ``slack`` class failed on one endpoint, and the run was stopped after 349 s, once ``lvs`` and ``crossings`` had
also passed.

::

   FAIL  slack        34 of 36 items passed, 275 s
           fail hold/func/FF: -0.001727 ns (at least 0), dma_data[167] to u_ingress.beat_q[167]$_DFF_P_/D; 1 of 16259 endpoints miss, by 0.001727 ns in all
           fail hold/shift/FF: -0.001727 ns (at least 0), dma_data[167] to u_ingress.beat_q[167]$_DFF_P_/D; 1 of 16254 endpoints miss, by 0.001727 ns in all

The input's early arrival counts from the reference register, clocked at 136.1 ps at FF, and ``u_ingress.beat_q``
sits behind the ingress clock gate and is clocked at 155.9 ps. The path holds one input buffer (35 ps from the port
to D), against 20 ps of offset, 10 ps of uncertainty and a hold time of 6.8 ps. The repair after global route had
met every hold check with 10 ps in hand, and after detailed routing the flow's own report read +0.48 ps on this path
and sign-off -1.7 ps. The loss is in the routed clock, which the global route had estimated shorter. R7 and R8 had
shown the same path at +0.5 and +2.9 ps.

The hold margin of the repairs ahead of detailed routing is now 20 ps (``HOLD_SLACK_MARGIN``). A trial from R10's
placement gave the following in the flow's own final report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 10 ps (R10)
     - Margin 20 ps (trial)
   * - Worst hold, fast corner
     - +0.48 ps (``dma_data[167]``)
     - +11.83 ps (``dma_data[32]``)
   * - Worst setup, slow corner
     - +23.10 ps
     - +27.04 ps
   * - Hold buffers, tree stage and global route
     - 3,563 and 1,335
     - 7,471 and 840
   * - Global-route overflow
     - 81 tracks
     - 76 tracks
