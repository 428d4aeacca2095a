R12 to R16: hold repair at its causes
=====================================

Release 1.0's layout (R11) holds 8,311 cells named ``hold*``, a fifth of its placed logic. R10 had raised the hold
margin from 10 to 20 ps for one input path, and the margin then applied to every endpoint: 7,471 buffers were
inserted after the clock tree (the repair stopped at its buffer limit) and 840 after global route. R12 to R16 are
runs of the flow from an empty build folder with the same netlist, outline, pins and macro places, each changing
how hold is repaired. They are judged at the clock tree and global route and with the flow's own extraction of the
routed layout; R15 also had sign-off's timing group.

Classes
-------

Each chain of hold cells was followed from its last cell to the pin it drives, on the final database of R11 and of
R16. Chains count the endpoints, cells count each chain's cells.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - R11 chains
     - R11 cells
     - R16 chains
     - R16 cells
   * - Scan input of ``u_fetch`` flops
     - 2,383
     - 2,514
     - 53
     - 53
   * - Scan input of ``u_act``, ``u_expand``, ``u_tiles``, ``u_realign``, ``u_ingress``, ``u_regs`` flops
     - 2,763
     - 2,847
     - 45
     - 51
   * - D of ``u_act`` rank 1 (from ``act_in``)
     - 539
     - 1,976
     - 544
     - 575
   * - D of ``u_ingress.beat_q`` (from ``dma_data``)
     - 254
     - 372
     - 254
     - 386
   * - Other D pins and macro write data
     - 353
     - 650
     - 185
     - 187
   * - Cells named ``hold*`` in the final DEF
     -
     - 8,311
     -
     - 1,239

Scan paths. A shift path from a flop's ``QN`` to its neighbour's ``SI`` has about 13 ps of hold in hand when both
flops sit on one clock net: 30 ps of clock to output at FF against 7.5 ps of hold and 10 ps of uncertainty. The
chains were stitched by place in vertical strips, without regard to the clock tree, so neighbours often sat on
different branches. In R11 a typical path had 24 ps of skew against it and needed two buffers::

   130.5 ^ u_fetch.bitmap_entry_q[1][57]$_DFFE_PP_/CLK   (clkbuf_leaf_24_clk)
   190.5 v u_fetch.bitmap_entry_q[1][59]$_DFFE_PP_/SI    (after hold9265, hold9266)
   154.3 ^ u_fetch.bitmap_entry_q[1][59]$_DFFE_PP_/CLK   (clkbuf_leaf_56_clk)
    24.6   slack (MET)

The fix stitches the chains again once the tree is built, group by group along the clock nets
(``flow/scan_restitch.tcl``, derived in the specification's Scan section). In R16 the same flop takes its scan input
from a neighbour on its own leaf, with no hold cell::

   127.3 ^ u_fetch.bitmap_entry_q[3][54]$_DFFE_PP_/CLK   (clkbuf_leaf_7_clk)
   158.7 v u_fetch.bitmap_entry_q[1][59]$_DFFE_PP_/SI
   146.1 ^ u_fetch.bitmap_entry_q[1][59]$_DFFE_PP_/CLK   (clkbuf_leaf_7_clk)
    13.6   slack (MET)

The 98 scan paths that still need a cell are those where the chain passes from one clock net to the next.

Activation and DMA inputs. These paths start at 0 ps of input delay from the mean clock arrival, pass one port
buffer (about 12 ps at FF) and end at a register clocked at or after the mean, so each needs 20 to 40 ps more. The
cause is the port budget and cannot be removed, but the delay can be one cell. R11 built it from three to five
``BUFx2`` cells; R16 uses one ``HB4xp67`` (42 ps here) for most rank 1 bits::

   146.7 v input78/Y (BUFx2_ASAP7_75t_R)
   189.1 v hold10634/Y (HB4xp67_ASAP7_75t_R)
   146.8 ^ u_act.rank1_q[11]$_DFF_P_/CLK
    26.3   slack (MET)

The beat register lies behind the ingress clock gate, about 10 ps later than the mean, and its ports keep one to
two cells each. Many are ``HB1xp67`` cells from the routed stage, which pads ends that meet its margin narrowly.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R12
     - Chains stitched again after the tree, hold margin 5 ps, the kit's delay cells freed in the whole flow
     - Stopped after the tree. Port buffering in placement took ``HB1xp67`` for 1,862 ports, and later repairs drove
       outputs from delay cells, which the port check refuses. The repair after the tree had inserted 910 cells
       (753 endpoints). Delay cells are since freed only for hold repair.
   * - R13
     - Delay cells for hold repair only, ports buffered before the repair and kept from it
     - 658 cells after the tree and 1,012 ``BUFx2`` after global route (314 endpoints, worst -8.2 ps). Setup
       +12.9 ps (``u_ingress.stage_row_q[1]`` to ``u_ingress.popcount_q[4]``, launched at 263.4 ps and captured at
       225.1 ps), hold -6.2 ps at FF on ``dma_data[49]``, 7 endpoints failing
   * - R14
     - R13 with a hold repair on the extracted layout after detailed routing, margin 3 ps
     - 9 endpoints repaired with 149 cells and 1,268 nets routed again, 0 router violations. Hold +9.6 ps, setup
       +13.0 ps
   * - R15
     - Setup repair with a 30 ps margin, ahead of hold repair. Ports buffered again after setup repair, which had
       replaced the ``scan_out[10]`` buffer by an inverter (``rebuffer5711``, ``INVx3``) in the first try.
     - 606 cells after the tree, 705 after global route for 35 endpoints whose worst was -0.4 ps, none after
       routing (hold +4.1 ps there). Setup +37.7 ps and hold +3.0 ps. Sign-off's timing checks on this layout gave
       setup +40.3 ps and hold +2.0 ps at FF, with parasitics, electrical, slack and corners passing; the run was
       stopped before its clock and constraint checks
   * - R16
     - Global route repairs misses only (margin -0.1 ps), the routed stage keeps 5 ps
     - 606 cells after the tree, 188 after global route (2 endpoints), 444 after routing (86 endpoints, 2,229 nets
       routed again, 0 router violations). 1,239 hold cells, 33,226 logic cells, setup +38.9 ps, hold +9.1 ps,
       overflow 66 tracks. The scan flush passed through all 16 chains.

Global route's repair pads every end that meets the margin narrowly, which cost 705 cells for 35 small misses in
R15. With a margin just under 0 it repairs misses only, and the routed stage, on extracted wires, decides the rest.
R16's settings are those of commit ``aac7153``, whose clean build is R17.

The targets script counts the ``hold*`` cells and reads the overflow from global route's congestion table. Run on
R11's layout it fails as it should::

   hold cells 8311, limit 4150
   FAIL 8311 hold cells, over 4150
   global-route overflow 76 tracks, limit 76
   targets: FAIL, problems found: 1

and given a log without a congestion table it reports ``FAIL no congestion table``.

Not checked on these runs: the IR drop, DRC and the ECO, which R17 covers.
