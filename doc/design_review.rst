Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and reviewed again
later from the same material. Each finding below was worked through a concrete case. The fix is part of the
specification, and the test or run named in the last column covers it. Runs of the testbench are named by their
plusargs (``test=NAME``). Fault entries are named as in the ``[[fault]]`` tables of ``signoff/``: sign-off plants each in a
copy of the project and its build on every run, and requires the named check to fail.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A fill's last row ends inside a padded word (64 rows, 2,032 bytes, row 63 at pointer 20 with 60 nonzeros). A
       pop of at most two words leaves padding and a nonzero pointer, so the next fill is shifted. A last row that
       waits for three words hangs when the next buffer is empty.
     - serious
     - Queue entries carry their fill and a last-row flag. A row issues when ``ceil((ptr+count)/32)`` words are
       present. The last row pops that many words (0 to 3) and loads the pointer with 0.
     - ``test=pointer``: last rows ending at every pointer value, next buffer empty and full
   * - DR-2
     - The workload counted cycles spent waiting for the DMA, which is slower than the drain, so back-to-back fills
       reached only 800 to 900 rows per kilocycle whatever the pipeline did.
     - serious
     - ``CTRL.ENABLE`` starts draining. The workload fills both buffers first and measures between the first and the
       eighth tile-ready event, less the cycles with both tiles held.
     - ``test=workload``, figure ``rows_per_kcycle``, goal 1000
   * - DR-3
     - A value read issued only beside a bitmap read starves above 50% density: at 100% each row needs two words, and
       with a bitmap queue of four the fourth row waits for a word that is never fetched.
     - serious
     - Bitmap and value reads are two independent streams, each on its own queue's credit.
     - ``test=density``: 75% and 100% fills at 0.667 and 0.5 rows per cycle
   * - DR-4
     - A fill that ends in bitmap beats is still being written from the staging register after ``dma_last``, while
       the fetch already reads the same single-port bitmap macro.
     - serious
     - A buffer counts as full only when the staging register and the write pipeline are empty.
     - ``test=tail``: fills that end with bitmap beats, drain enabled
   * - DR-5
     - A malformed fill (63 value words for 64, 65 words, 65 bitmap beats, 80 rows) hangs the drain or shifts every
       later fill, and nothing reports it.
     - serious
     - The ingress counts beats and set bits, checks each fill, drops beats past capacity, and discards a bad fill
       with a sticky error bit and a count. All-zero fills carry no value words.
     - ``test=malformed``: malformed fills, each followed by a good fill
   * - DR-6
     - A synchronous reset does not reach registers whose clock gate is closed. With both tiles held, the pipeline
       keeps a stale row through ``rst_n`` and writes it after the reset.
     - serious
     - ``wdu_clock_gate`` ORs the synchronized reset into its enable.
     - ``test=resets``: reset with both tiles held and the pipeline stalled
   * - DR-7
     - After one domain's reset alone the two copies of the control register differ, and an APB write that waits for
       ``clk`` stalls the bus while ``rst_n`` is held.
     - serious
     - APB writes complete on ``pclk``. The control set is sent again in every handshake round, and ``dma_ready``
       stays 0 after a ``clk`` reset until it has landed.
     - ``test=resets``: each reset alone in traffic, then readback and a fill
   * - DR-8
     - Output budgets of 379, 514 and 469 ps left out the port register's clock to output and its offset from the
       mean arrival.
     - serious
     - Budgets restated with 95 ps of clock to output and 45 ps of offset, about 240 ps of wire after the DMA output
       register.
     - Placement and sign-off timing of every port group
   * - DR-9
     - M6 and M8 both run horizontally, so via stacks from M6 to M8 cannot exist, and any way down from M8 puts metal
       on M7, where the activation bus used 86% of a 55 um band.
     - serious
     - M8 reaches M5 straps through stacked vias, with no M7 straps. The band is widened to about 80 um, the stacks in
       it stand on every other M5 strap, and the drop at its middle is checked.
     - Global-route congestion map of the band, IR map
   * - DR-10
     - A macro read (240 ps derated) followed by a 64-bit popcount and a 7-bit add is about 40 ps over one cycle at SS.
     - moderate
     - The popcount has its own stage, F2, before the bitmap queue, and a row takes seven cycles.
     - Placed timing at SS
   * - DR-11
     - A port completes a transfer in the cycle its reset asserts, because the ready flop clears only at the next edge.
     - moderate
     - The reset is synchronized on assertion as well (RR-4), and the ready outputs are 0 from the first cycle in
       reset, which is the same cycle in which the logic behind them is cleared.
     - ``test=reset_sweep``: reset asserted in each cycle of a DMA burst and of an APB access
   * - DR-12
     - The delay from ``tile_release`` to the next tile write was not fixed. Three extra cycles a tile give 977 rows
       per kilocycle.
     - moderate
     - The release clears the tile's ready flop directly, and the next write follows one cycle later.
     - ``test=workload``
   * - DR-13
     - A read of a tile that is not ready, or after an early release, meets a write in one single-port macro.
     - moderate
     - Such a read returns zeros with ``tile_rd_valid``, never reaches the macros, and sets an error bit.
     - ``test=tileport``: tile-port protocol errors
   * - RR-1
     - The array sends its last read of a tile together with the tile's release. The read reaches the macro in the
       next cycle, in which the plan let the first row of the next fill be written into the same macro.
     - serious
     - A read in the release cycle is served. The write side waits while a read of its tile is in the macro access
       stage, so the next write follows one cycle later.
     - ``test=tileport``: release in the cycle of the last read, with rows waiting
   * - RR-2
     - With very sparse fills the value stream finishes both buffers and starts again on buffer 0, whose bitmaps are
       still draining, and reads the old fill's word as the next fill's first word.
     - serious
     - A pending flag per buffer and per stream, set when a fill becomes full and cleared when that stream finishes
       it. A stream starts a buffer only on its own flag.
     - ``test=sparse``: sparse fills back to back
   * - RR-3
     - A 64-row fill with one nonzero weight in row 63 ends with a value beat right after its last bitmap beat. A check
       made when ``dma_last`` is accepted sees a popcount of 0 and discards a good fill.
     - serious
     - The check is made after the last staged bitmap has been counted, and ``dma_ready`` is 0 from ``dma_last`` until
       then.
     - ``test=tail``: the sparse fill with its value beat right after the last bitmap beat
   * - RR-4
     - ``rst_n`` asserted asynchronously in mid-traffic drops ``dma_ready`` inside the DMA's setup window, so its
       flops can disagree about a beat. ``apb_pready`` has the same fault with ``presetn``.
     - serious
     - Both resets are synchronized on assertion and release, and the ready gates and register resets take the
       clocked signal. The minimum reset length includes the synchronizer.
     - ``test=reset_sweep``: reset asserted in each cycle of a DMA burst and of an APB access

Power grid change
-----------------

The grid that feeds each macro from M8 (``doc/spec.rst``, Power grid) was reviewed once against the requirements and
the specification by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 26 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - GR-1
     - The worst point is not derived. The strips between the tile column's halo and the core edge, in the band, have
       stacks on every other strap only, and a hand estimate at 3.6 times the average current gives about 4.7 mV
       there, against under 0.5 mV claimed for a logic stack.
     - moderate
     - No grid change, since the bus needs those M7 tracks. The derivation now has the strip case, with the drop by
       segment along the measured path (5.9 mV, of which 3.7 mV on the M1 and M2 rails).
     - R8 ir: 5.92 mV at (139.5, 204.9), in that strip
   * - GR-2
     - The macro table puts a whole rail's 0.2 mA through 2.7 um of M4, and leaves out the M5 run past the last stack
       at each macro end (9.2 um on ``tile0_hi``, about 1.7 mV).
     - minor
     - The table now has the end run (2.1 mV) and the M4 term between straps (0.1 mV), 3.1 mV in all.
     - R8 ir: 3.3 to 3.9 mV at the tile macros
   * - GR-3
     - The grid is said to be sized from the tile macro for its current per area, but the bitmap macro has the
       highest (10.9 against 8.0 uA/um2).
     - minor
     - The text now sizes from the tile macro for its current and its end run, and gives both measured figures.
     - R8 ir: 3.5 to 3.6 mV at the bitmap macros
   * - GR-4
     - 0.504 um M5 straps break the deck's 480 nm M5 width rule, passed only as a stock class.
     - minor
     - Straps made 0.408 um.
     - R8 drc: no M5 width marker
   * - GR-5
     - Stale figures: core stacks now have two columns of cuts and block about five M7 tracks each; the band is 77.2 um
       (1,206 tracks). Recomputed, 797 tracks remain after the reserve for 544 wires.
     - minor
     - Text updated: 1,206 tracks, 905 after the reserve, about 110 blocked by landings, about 795 left.
     - R8 routing, 0 violations
   * - GR-6
     - Dropping the M6 straps gains only about 15 M6 tracks over a tile macro, since the halved M8 pitch doubles the
       landing rows.
     - minor
     - Reason restated: the stacks make M6 straps unnecessary for the drop, and the tracks gained are few.
     - R8 ir and routing
   * - GR-7
     - The hand-off notes give ten M8 and nine M9 pin straps per net (now 20 and 17) and no contact pitch for the
       cluster's grid, whose own drop along an M9 strap grows as the square of that pitch.
     - minor
     - Counts and a maximum contact pitch to be given in ``doc/integration.rst`` (open).
     -

Macro clock gating
------------------

The change that clocks each macro only in the cycles that access it (``doc/spec.rst``, Memories and Clock tree) was
reviewed once before design work, from the requirements, the plan and the design as built, by working cases through
ordinary operation, resets, scan, the ECO and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MG-1
     - An ``ICGx2`` in the wrapper drives a 25 fF macro clock pin with about 99 ps of rise slew at TT, over the 60 ps
       limit on all ten pins. Placed by global placement, the gate would also stand 13 um or more away, behind the
       soft blockages around the macro columns.
     - serious
     - Macro gates are ``ICGx5`` and are placed at the macro's clock pin by the clock script.
     - R27 clocks and electrical in both grades; layout report clock-pin slew; ``make clock-targets`` gate size
   * - MG-2
     - The clock script took every macro clock pin off the tree before it was built and hung it on the macro branch
       afterwards. Unchanged, it would bypass the new gates, and neither the testbench nor equivalence would notice.
     - serious
     - The script takes the gate's clock pin off the tree instead, and a check of the routed layout shows each macro
       pin driven by its own gate.
     - ``make clock-targets`` on each routed layout; R27 power by macro; fault entries ``macro_gate_bypassed_in_layout``
       (``make clock-targets``) and ``tile_macro_gate_bypassed`` (macro clock bench) in both A0 blocks (R33)
   * - MG-3
     - The enable budget was given as about 620 ps at 800 ps. The gate's clock is early by the macro clock lead plus its own delay,
       and its setup is about 54 ps, which leaves about 550 to 585 ps.
     - moderate
     - Budget restated with ``ICGx5``: about 585 ps at 800 ps and 695 ps at 909 ps.
     - R27 slack in both grades; enable slack of every macro gate in the layout report, listed in the R27 record
   * - MG-4
     - The register block's copy of ``CTRL`` and its status snapshot are ``clk`` registers that load on one-cycle
       ``clk`` pulses. Behind ``pclk`` gates they would catch a pulse about once in eleven, and ``enable`` would change
       on ``pclk`` without a synchronizer. A reset term on the gate of ``control_send`` would clock that unreset
       register during ``presetn``.
     - moderate
     - Only ``pclk`` registers (``CTRL``, ``control_send``, ``status_copy``) are gated, and the gate of
       ``control_send`` has no reset term.
     - ``test=resets``, ``test=reset_sweep``, ``test=reset_phase`` and ``test=regs``; macro clock bench
       ``test=registers``; R27 crossings; fault entry ``control_send_gate_open`` (the ``control_send`` monitor of the
       macro clock bench) in both A0 blocks (R33)
   * - MG-5
     - The saving was estimated from about half of the cycles accessed. Counted through the workload (1,024 accesses
       per macro in about 4,000 cycles), the macros are accessed in about a quarter of their cycles, and the estimate
       also counted the macros' 1.3 mW of leakage as clock energy.
     - moderate
     - Estimate restated as 15 to 20 mW at 1.1 GHz.
     - R27 power by class and by macro, before and after, in both grades; macro clock edges against accesses in the
       workload

Spare cells and revision A1
---------------------------

The change that puts spare groups and revision ties into the base layers and makes revision A1 as a metal-only patch
(specification, Spare cells and revisions) was reviewed once before design work, from the requirements, the plan
and the tapeout databases of release 1.3, by working the patch, the clock tree, the scan chains and the saturation
test through concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME-1
     - A saturation detect taps the counter outputs, which also run to the register block, across the logic and in
       part on M6. Its wiring removed and routed again, such a net loses its M6 shapes, and the held-layer item of
       the frozen check fails.
     - serious
     - Taps are chosen on nets wired on M1 to M5 in the tapeout DEF. A net with upper-layer wiring keeps its A0
       wiring as held wiring, and only its new branch is routed.
     - R31 frozen check of A1 with M6 to M9 and V5 to V8 held, in both grades; the patch report's layers of each
       touched net before and after; fault entry ``start_gate_moved`` in both A1 configurations, which
       shows the metal stage stopping on a start layout other than the DEF that the taps were read from (R33)
   * - ME-2
     - A ``dont_touch`` spare flop stops the clock tree builder whether or not its clock is tied, so neither grade's
       A0 would reach a routed layout.
     - serious
     - Spare flops are placed after the tree is built and made ``dont_touch`` there.
     - R31 A0 builds of both grades; ``make spare-report`` shows every group's flop after routing and after the
       kit-update ECO; fault entries ``spare_group_deleted`` and ``spare_resized`` in both A0 blocks and both A1
       layouts (R33)
   * - ME-3
     - Driving the three counters to 0xFFFF through the ports takes about 200,000 cycles. The locked testbench already
       has twelve runs near the 40 second limit, and gate-level simulation and mutants repeat every run.
     - serious
     - The A1 testbench patch changes expected values only. Saturation has a testbench of its own, run by sign-off as
       an extra bench on A1's RTL and by ``make saturation-netlist`` on the patched netlist.
     - ``wdu_saturation_tb`` in the A1 sign-off of both grades (R31); fault entry ``fill_errors_wrap_in_a1``, which
       puts A0's wrapping ``FILL_ERRORS`` back into A1's sources, in both A1 configurations (R33)
   * - ME-4
     - The scan stitch collects every scan flop, and the chain count expects every one in a chain. A spare scan flop
       with a tied clock stops the stitch, or fails the chain count that CI runs.
     - serious
     - Spares carry the prefix ``spare_``, which the stitch, the restitch and the chain count skip. The README counts
       scan flops and spare flops apart.
     - ``make check-floorplan`` in CI; ``make scan-flush`` on A0 and A1 in both grades (R31); fault entries
       ``scan_chain_cut`` and ``spare_flop_in_chain`` in the 1.1 GHz block (R33)
   * - ME-5
     - Six 16-input detects from 2-input cells take about 100 spares, six or seven groups' worth in the register
       block alone, and the farthest would sit 45 to 50 um away, possibly beyond a macro column. One tie cell per
       group also leaves only one of AOI22 and OAI22 usable.
     - serious
     - Each group holds four NOR4, a NAND4 and an AND4, and both tie polarities. The status term decodes
       ``status_copy``, and the release increment is gated without touching the sum. The patch takes 45 spares at
       1.1 GHz and 40 at 1.25 GHz.
     - ``make spare-report``; the patch report's spares used and the slack of every path through them (R31)
   * - ME-6
     - A status set term on the sticky flop would keep the bit at 1 after a ``clk`` reset had cleared a saturated
       counter, since ``rst_n`` does not reset that ``pclk`` flop.
     - moderate
     - The saturation term is ORed into the bit at the read multiplexer, and the flop stays as in A0.
     - The reset case of ``wdu_saturation_tb``: after ``rst_n`` alone and a W1C clear, each bit reads 0

Release 1.7
-----------

The RTL changes of release 1.7 (specification, Pipeline and Clocks and resets) were reviewed once after they were
written, from the requirements, the interface and the change, by working cases through the RTL cycle by cycle and in
scratch simulations. The start of a fill by its first bitmap read, the assertions disarmed in test mode and the drain
that waits for the value stream showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - ``presetn`` is sampled low at two ``clk`` edges, but the held ``ENABLE`` flop clears only at the third. A fill
       checked at the second edge takes its first bitmap in the next cycle and drains after ``presetn`` has ended,
       and a control round captured at the second edge sets ``ENABLE`` for one cycle, so a waiting fill drains
       although ``CTRL`` then reads 0.
     - moderate
     - The ``clk`` domain's ``ENABLE`` is the held flop masked by the copy of ``presetn``, 0 from the second edge.
     - Reset-sweep run of the testbench: ``presetn`` asserted in each cycle around a fill's check and around a
       ``CTRL`` write, at two ``pclk`` phases
   * - RV-2
     - A registered array, which can request a tile's rows only from the cycle after ``tile_ready`` rises, releases
       the tile with its last read one cycle later too. That read reaches the memory in the cycle in which the drain
       comes back to the tile, so tiles come every 65 cycles (984.6 rows per kilocycle). The port budgets leave no
       time for an array that answers ``tile_ready`` in the same cycle.
     - moderate
     - Mended in release 1.8. The tile is made ready one cycle before its 64th write, so an array that samples
       ``tile_ready`` gets a tile every 64 cycles.
     - Workload and density runs of the testbench, whose array samples ``tile_ready`` (every tile 64 cycles after
       the one before)
   * - RV-3
     - ``dma_ready`` is registered, so it stays 0 in the cycle after the next fill's buffer is freed, which the list
       of cases in which it is 0 did not name.
     - minor
     - The interface names the cycle after a buffer is freed.
     - Interface, Buffers and dma_ready

Release 1.8
-----------

The tile store change of release 1.8 (specification, Pipeline, and interface, Tile read port) was reviewed twice
after it was written, from the requirements, the interface and the change, by working cases through the RTL cycle by
cycle in unit simulations of the expansion unit and the tile store and in scratch copies of the testbench. The first
review found RV-4 to RV-9 in the change as first written (``4849571``), which made a read or a release in the first
ready cycle a protocol error. The locked four-state bench reads in that cycle, so ``ccd703e`` serves such a read
again, holding the 64th row in W and answering a read of it from W, and the second review found RV-10 to RV-12. At
full rate with an array that samples ``tile_ready`` every tile came 64 cycles after the one before (780 intervals),
and no read met a write. Gaps in the last rows of a tile, reads and releases in each cycle around a tile's rise and
release, every order of reads from the first ready cycle (390 forwarded responses), ``clk`` resets started in each
cycle of a tile, scan shift in traffic, 75% and 100% density and A1's RTL patch showed no other fault.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-4
     - The testbench's array read from the first ready cycle, so its rate was not that of an array that the port
       budgets allow, and its bound from a release to the next rise of the tile was 64 cycles where the RTL gives 63.
     - moderate
     - The testbench's array samples ``tile_ready``, and the bound is 63 cycles as the interface states.
     - Every run of the testbench
   * - RV-5
     - With a sampling array both ``tile_ready`` bits are 1 for one cycle at each hand-over. Counted in H, these
       cycles give 1013.6 rows per kilocycle for tiles 64 cycles apart, and the same figure for tiles 65 cycles
       apart, so the rate goal could no longer catch the loss.
     - moderate
     - H counts only cycles in which both bits are 1 and neither tile is released, that is cycles in which the
       array holds both tiles. The workload run also checks that tiles 0 to 7 come exactly 64 cycles apart.
     - Workload run of the testbench
   * - RV-6
     - ``tile_ready`` rose early only when the 62nd to 64th writes came in consecutive cycles. After a gap before the
       63rd or 64th row it rose after the 64th write, and a sampling array then held the drain 1 or 2 cycles at the
       next hand-over (66 cycles between tiles after a tile whose last rows were 64 bytes long).
     - moderate
     - The tile is made ready when its 64th row is in the realign output register, so ``tile_ready`` rises one
       cycle before the 64th write whatever the gaps.
     - Density run of the testbench: tiles that end with dense rows, then tiles exactly 64 cycles apart
   * - RV-7
     - The port table said that ``tile_ready`` means 64 complete rows, but at full rate the bit rises with 62 rows
       written.
     - minor
     - The port table says that the tile can be read and released.
     - Interface, Ports
   * - RV-8
     - The interface did not give the shortest time from a release to the next rise of the tile, which the testbench
       checks.
     - minor
     - The interface gives it: 63 cycles, or 64 with a read in the release cycle.
     - Interface, Tile read port; testbench bound
   * - RV-9
     - The specification named only the array's hold of the write tile as a hold of W, but a read of the write tile
       in its macro cycle also holds it.
     - minor
     - The specification names both holds.
     - Specification, Pipeline
   * - RV-10
     - A read in the first ready cycle holds the 64th row in W until a cycle without a read of the tile. An array
       that reads the tile in every cycle from that cycle and releases it only once the other tile is ready stops
       the drain for good, since the other tile then never fills. Release 1.7 had no such case.
     - moderate
     - Mended in release 1.9. A row that meets a read of its tile at the macros goes to a one-row holding register,
       which writes it back when the tile's macros are free, and a read of the held row is answered from the
       register. No read holds W (review of release 1.9).
     - Tileport and density runs of the testbench: an array that holds a tile and reads it in every cycle until the
       other is ready, and one that reads each row once from the first ready cycle, every tile 64 cycles apart;
       ``make tile-store-bench``
   * - RV-11
     - The integration notes still called a read or release in the first ready cycle a protocol error.
     - minor
     - The integration notes follow the interface.
     - Integration notes, Latencies
   * - RV-12
     - The interface and the specification said that the next fill's rows go into a released tile, which is wrong
       for fills of three and four tiles, whose later tiles are in the same fill.
     - minor
     - Both say that the next 64 rows of the row stream, or the first row written after the release, go there.
     - Interface, Tile read port; specification, Memories

Release 1.9
-----------

The holding register of release 1.9 (specification, Pipeline, and interface, Tile read port) was reviewed once after
it was written, from the requirements, the plans, the interface and the change, by working cases through the RTL
cycle by cycle. The review ran the unit bench of the tile store (``make tile-store-bench``), directed and random
arrays of its own (about 343,000 responses checked, 2,650 of them answered from the register, 556 ``clk`` resets),
and a bounded formal check of a copy reduced to 8 rows of 8 bits, in which the macros are behavioural memories and
the row stream, reads, releases and resets are free. It found HR-1 and HR-2. With HR-1 mended, the formal check found
no failure up to depth 46, where it was stopped, so it is not a proof. The arrays of the review read no tile whose bit
was 0, so the zero response was not exercised there.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HR-1
     - A release in a tile's first ready cycle together with a read of that tile sent the tile's 64th row to the
       register as a live row. At full rate the register never drained it, and a read of row 63 of the tile's next
       fill was answered with it.
     - serious
     - A 64th row that meets a read made with its tile's release is loaded to answer that read only, and is never
       written.
     - ``make tile-store-bench``, array ``short``, which fails on the change as first written (``06a86ae``)
   * - HR-2
     - The interface promised at least 64 cycles from a release with a read to the next rise of the tile. When that
       read is answered from the register, W writes the first row of the next fill directly and the tile rises 63
       cycles after the release.
     - minor
     - The interface gives at least 63 cycles, and says that a read in the release cycle can delay the rise by one
       cycle.
     - Interface, Tile read port; the testbench's bound of 63 cycles
