Avarua-WDU specification
========================

Avarua-WDU is the bitmap-sparse weight decompression unit of one NPU compute cluster. The cluster DMA writes
compressed weight fills into two ping-pong buffers. The unit expands each 64-entry row into a dense 64-byte row and
writes it into a double-buffered tile store, which the matrix array reads at 512 bits per cycle. The cluster's
544-bit activation bus crosses the block from north to south through two register ranks.

The block is built on ASAP7 at 1.1 GHz (909 ps) at the slow corner (SS, 0.63 V, 100 C). It holds about 48,000
standard cells and ten SRAM macros, and is implemented as one flat level, ``wdu``. A faster speed grade runs ``clk``
at 1.25 GHz (800 ps) from the same RTL, outline, pins, macro places and power grid, and is built and signed off
alongside (``make GRADE=1g25``). What is seen at the ports and
registers is given in the interface chapter. This chapter gives the internal organization, floorplan, clocking,
power and test structure, and derives the main sizes and margins.

Data format
-----------

A fill holds ``T`` whole tiles (``T`` from 1 to 4), that is ``64T`` rows. Each row has a 64-bit bitmap, and the
nonzero bytes (FP8 or INT8, which the unit does not interpret) are packed in row order and bit order within a row,
contiguously across rows and tiles, from byte 0 of value word 0. A value word is 32 bytes and the last word of a fill
is padded. A fill therefore holds at most 256 rows and 8,192 nonzero bytes, which is 256 rows at 50% mean density or
128 rows at 100%.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - Unit
     - Module
     - Instance
     - Function
   * - DMA ingress
     - ``wdu_ingress``
     - ``u_ingress``
     - Accepts beats, stages bitmap beats (one macro word a cycle), writes value words, checks each fill, selects the
       buffer to fill
   * - Buffer bank
     - ``wdu_buffers``
     - ``u_buffers``
     - Six SRAM wrappers with write and read steering
   * - Fetch
     - ``wdu_fetch``
     - ``u_fetch``
     - Reads the draining buffer as two independent streams into the bitmap queue and the value queue
   * - Realign
     - ``wdu_realign``
     - ``u_realign``
     - Byte pointer, word-pop decision and a 96-to-64-byte rotator over the three head value words
   * - Popcount
     - ``wdu_popcount``
     - ``u_popcount``
     - Parallel prefix popcount giving 64 scatter indices
   * - Expansion
     - ``wdu_expand``
     - ``u_expand``
     - Six-level expansion network with zero fill
   * - Tile store
     - ``wdu_tile_store``
     - ``u_tiles``
     - Two tiles of 64 rows in four macros, write side, read port, tile states
   * - Register block
     - ``wdu_regs``
     - ``u_regs``
     - APB slave on ``pclk``, control and status crossings
   * - Activation pipe
     - ``wdu_act_pipe``
     - ``u_act``
     - Two ranks of 544 flops with no reset and no enable

SRAMs, clock gates, synchronizers and reset synchronizers stand behind wrappers (``wdu_sram_256x64``,
``wdu_sram_256x128``, ``wdu_sram_64x256``, ``wdu_clock_gate``, ``wdu_sync``, ``wdu_reset_sync``).

Pipeline
--------

A row passes seven stages from the read of its bitmap to its write into the tile store.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F0
     - Read issue. A bitmap read is issued whenever the bitmap queue has credit and the fill has rows left. A value
       word read is issued whenever the value queue has credit and the fill has words left.
   * - F1
     - Macro access. The value queue is written at the end of F1.
   * - F2
     - Popcount of the bitmap, then the bitmap queue is written with the bitmap, its count and the last-row flag.
   * - R
     - Pointer update, word-pop decision, rotation of the three head value words, prefix indices.
   * - E1
     - Expansion levels 1 to 3.
   * - E2
     - Expansion levels 4 to 6 and zero fill.
   * - W
     - Write into the tile store.

The bitmap stream and the value stream are independent, so the value stream runs ahead of the bitmaps at any
density. Each stream keeps, for each buffer, a pending flag that is set when a good fill becomes full and cleared
when that stream has finished the fill. A stream starts a buffer only on its own flag, and a buffer is free for the
DMA when both flags are clear. Every queue entry carries the fill it belongs to.

In R, a row issues when the words that it needs, ``ceil((ptr + count) / 32)``, are in the value queue. A row that is
not its fill's last pops ``floor((ptr + count) / 32)`` words (0, 1 or 2) and leaves ``ptr`` at
``(ptr + count) mod 32``. The last row of a fill pops ``ceil((ptr + count) / 32)`` words (0 to 3), which discards the
padding, and loads ``ptr`` with 0. The pointer accumulate, the word-pop decision and the select fanout complete in
one cycle. The rotator is driven from a registered and replicated copy of the pointer, and its 64-byte output is
registered together with the bitmap and the prefix indices.

A drain that starts from an empty bitmap queue issues its first row only once the value stream has stopped reading,
so that the whole value queue stands ahead of the rows. At 50% mean density the stream delivers exactly what the rows
use, so without this start the queue would hold only the two or three words that the bitmap pipeline's extra cycle
gives it, and a run of rows above 32 bytes would stall R.

A row whose W stage cannot write holds R, E1 and E2 through their clock gates. Only a write tile that the array has
not yet released holds W, and it does not hold the 62nd to 64th rows of a tile that is already marked ready. The
row in the realign output register is therefore written exactly two cycles later once the 62nd row has reached W.
The tile is marked ready when that row is its 64th, so ``tile_ready`` rises one cycle before the 64th write. The
array samples ``tile_ready`` at a clock edge and reads in the next cycle at the earliest, the cycle of the 64th
write. A read takes one cycle to reach the macros, so the array's first read of a tile reaches them in the cycle
after the 64th write, and its last read, made together with the release, reaches them before the drain comes back
to that tile. Each tile's macros then carry 64 writes and 64 reads in every 128 cycles with no idle cycle, which is
what one row per cycle needs.

A read that reaches a tile's macros in the cycle in which W writes that tile sends W's row to a one-row holding
register (``hold_data_q``, with its tile and row), so the drain goes on. This happens to the 64th row when the array
reads from the first ready cycle, which an array that samples ``tile_ready`` does not do, and to the first row of a
fill when a read requested together with the tile's release reaches the macros as the drain comes back to the tile.
The register writes its row into the macros in the first cycle in which its tile is not read and W writes no row into
the macros itself, and it can take W's row in the same cycle. A read of the held row is answered from the register
(``forward_q``) and leaves the macros free for that write. A held row that has not been written is dropped in the
cycle after its tile's release, because the tile's next fill may be written from then on. For the same reason a 64th
row that meets a read made together with the tile's release in its first ready cycle goes to the register only to
answer that read, and is never written. One read reaches the macros per cycle, so a row that meets a read of one tile
can always be written while the register drains into the other. The only case with two rows for one tile's macros is a
held row of the write tile through the tile's last writes. A read in the first ready cycle would then meet the 64th
row with the register full, so in that case ``tile_ready`` rises with the 64th write instead. W waits for the register
in no other case, and an assertion in the RTL fails if it does.

The value queue depth ``VQ_DEPTH`` is the sizing parameter of the block (6 to 8 entries). It is set at the first
synthesis to the value whose cell count is nearest the planned 48,000. Synthesis gave 24,709, 25,471 and 25,943
cells at 6, 7 and 8 entries, so ``VQ_DEPTH`` is 8, the default of the top module.

Throughput
~~~~~~~~~~

A row at density ``d`` needs ``64d`` value bytes, and the value stream delivers one 32-byte word per cycle. The rate
is therefore one row per cycle up to 50% density and ``0.5 / d`` rows per cycle above it (0.667 at 75%, 0.5 at
100%). The move from one fill to the next and from one tile to the next costs no cycle when the next fill is in its
buffer and the next tile is free. Rows with more than 32 nonzero bytes draw on the words queued ahead, at most
``VQ_DEPTH`` less the two or three that a row needs, so a long dense run after a sparse one is slower. A full fill at 50% density is 320 beats, and bitmap beats are taken at most one in
four cycles, so the DMA port is slower than the drain and the rate is stated from filled buffers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 22 12

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Power
   * - ``u_buffers/u_bitmap0``, ``u_bitmap1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Bitmaps of buffer 0 and 1
     - 2 mW each
   * - ``u_buffers/u_value_lo0``, ``u_value_hi0``, ``u_value_lo1``, ``u_value_hi1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Value words, bytes 0 to 15 and 16 to 31
     - 4 mW each
   * - ``u_tiles/u_tile0_lo``, ``u_tile0_hi``, ``u_tile1_lo``, ``u_tile1_hi``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - Tile rows, bytes 0 to 31 and 32 to 63
     - 5 mW each

All ten macros are single-port with one cycle of read latency, and their area is 13,250 um2. Their pins lie on one
edge, on M4. The Liberty views are typical only (clock to output 218 ps, setup and hold 50 ps), so they carry a 10%
derate and every figure that rests on them is an estimate. The project models each macro in its own behavioural
model, because the kit ships only an empty model of the 64x256 macro and its other models OR their writes.

A buffer is written only while it is being filled and read only while it drains. A tile's macros are written only
while the tile is being filled, or by the holding register. A read of a tile that is not ready never reaches its
macros. A row that would be written into a tile's macros in the cycle in which a read reaches them goes to the
holding register instead, so no macro sees a read and a write in one cycle.

Macro clock gating
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``wdu_sram_256x64``, ``wdu_sram_256x128``, ``wdu_sram_64x256``) has the ports ``clk``,
``scan_en``, ``enable``, ``write``, ``address``, ``write_data`` and ``read_data``, and holds its macro as ``u_macro``
behind a clock gate of its own (``wdu_macro_clock_gate``, an ``ICGx5_ASAP7_75t_L``). A cycle accesses the macro when
``enable`` is 1 and ``scan_en`` is 0. That access term drives both the gate's enable and the macro's ``ce_in``, so
the macro's clock pin rises exactly in the cycles that access it, and its behaviour does not rest on the gate alone.
The macro holds ``rd_out`` and its array when it is not accessed, so the gate changes no function.

The gate is never opened by reset and its test enable is tied to 0. While ``scan_en`` is 1 no macro is enabled or
clocked, so a scan shift neither reads nor writes a macro, whatever the shifted flops hold. The macros are accessed
in about a quarter of the cycles of the workload, and each idle cycle saves the 1.345 pJ that the macro's Liberty
charges for each clock edge.

Power budget
~~~~~~~~~~~~

Power by class at the workload at SS, as sign-off reports it for the frozen blocks of run R27 (``make signoff`` of
commit ``5e52070``), against release 1.2 (run R23), whose macros were clocked in every cycle. The macro figures
hold the 40 mW that the specification fixes for the ten instances (2, 4 and 5 mW each) and the Liberty power of the
macros. The goals are those of the sign-off configurations.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 1.1 GHz, R23
     - 1.1 GHz, R27
     - 1.25 GHz, R23
     - 1.25 GHz, R27
   * - Macros
     - 68.13
     - 48.31
     - 68.99
     - 48.31
   * - Sequential
     - 5.31
     - 5.24
     - 5.46
     - 5.43
   * - Combinational
     - 5.61
     - 5.56
     - 6.05
     - 6.11
   * - Clock tree
     - 1.44
     - 1.30
     - 1.41
     - 1.35
   * - Total
     - 80.49
     - 60.41
     - 81.90
     - 61.21
   * - Goal, total and macros
     -
     - at most 69.0 and 57.0
     -
     - at most 70.5 and 58.0

Each macro's Liberty part fell from 2.80 to 2.82 mW to 0.82 to 0.84 mW at 1.1 GHz, and from 2.89 to 2.91 mW to the
same 0.82 to 0.84 mW at 1.25 GHz, about 1.98 and 2.07 mW per macro. What is left of it is the access energy and the
leakage. The ECO layouts draw 60.77 mW (1.1 GHz) and 61.58 mW (1.25 GHz).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 909 ps, 800 ps in the 1.25 GHz grade
     - Everything but the register block
   * - ``pclk``
     - 10 ns
     - Register block, asynchronous to ``clk``

The functional mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. The scan shift mode ``shift`` holds both at 1
and runs both clocks at 10 ns. Setup uncertainty is 30 ps and hold uncertainty 10 ps on every clock in both modes.
Timing is signed off at SS with 5% OCV, and hold also at FF.

Each reset is synchronized to its own clock by two flops, both when it is asserted and when it is released. An
asynchronously asserted reset would drop ``dma_ready`` or ``apb_pready`` at any point of the cycle, inside the setup
window of the logic that samples it. All other registers use the synchronized reset synchronously, because no ASAP7
scan flop has an asynchronous clear. ``wdu_clock_gate`` ORs the synchronized reset into its enable, so that a reset
also reaches registers whose gate is closed. In test mode the synchronizers are bypassed and the reset ports act
directly. ``presetn`` is also sampled on ``clk`` by a two-flop synchronizer of its own (``u_regs.u_presetn_sync``),
which the ``clk`` reset clears to ``presetn`` low. While it shows ``presetn`` low the ``clk`` domain holds ``ENABLE``
at 0 and takes no control round. The ``pclk`` reset synchronizer and a round launched before it took effect are
slower than a whole ``clk`` reset, so without this copy a round from before ``presetn`` could set ``ENABLE`` after
resets asserted together.

The test-mode select of the ``presetn`` synchronizer is a library cell, an ``AO22x2_ASAP7_75t_L`` instantiated in
``wdu_reset_sync`` (parameter ``CELL_SELECT``), with ``scan_mode`` and the inverted ``presetn`` on one pair of inputs.
Written as a multiplexer, it was mapped with its consensus term, ``(~scan_mode | ~presetn) & (scan_mode | x) &
(~presetn | x)``, whose third term case analysis on ``scan_mode`` does not cut. ``presetn`` then reached every register
of the register block and ``apb_pready`` in the functional mode, an unsynchronized crossing by structure though not by
function. The ``rst_n`` select is still written as a multiplexer: its mapping has no such term, which sign-off's
crossing check shows on each layout. Synthesis does not carry the case value of ``scan_mode`` through the
instantiated cell, so ``presetn`` to the APB outputs has a bound of its own, one ``pclk`` period, with its reason in
``constraints/wdu_common.sdc``.

The control set (``CTRL.ENABLE``) crosses from ``pclk`` to ``clk`` by a four-phase request and acknowledge handshake
that repeats without end. Each round sends the current value again, so the ``pclk`` side recovers from a ``clk``
reset without help, and ``dma_ready`` stays 0 after a ``clk`` reset until the first round has landed. Status and
counters cross from ``clk`` to ``pclk`` the same way, as snapshots. One round takes at most two synchronizer delays
on each side plus one cycle of each clock, about 50 ns, which sets the 300 ns bound given in the interface chapter
with margin for a round in progress.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset takes effect at the second rising edge at which it is sampled low, and every register of its domain is
cleared in the first cycle in reset. The other domain needs no clearing, because the handshakes recover on their
own and the ``clk`` domain's copy of ``presetn`` holds ``ENABLE`` at 0. Four cycles of the domain's own clock therefore cover the synchronizer, one cycle in reset and one cycle of
margin for a reset edge that falls inside the synchronizer's setup window.

Floorplan
---------

The core is a rectangle within 1.2:1 at 48% starting utilization, fixed at RTL freeze. Data flows from west to east
and the activation bus from north to south.

::

   north (act_in, M5 and M7)
   +----+-------+----+-------+--------+-------------------+---------+----+
   |    |       |    |       |        | rank 1            |         |    |
   | W  | BUF 0 | ch | BUF 1 | fetch  | realign, popcount,| TILE    | E  |
   | IO | (MY)  |    | (MY)  | queues | expansion         | column  | IO |
   |    |       |    |       |        | activation band   | (MY)    |    |
   |    |       |    |       |        | rank 2            |         |    |
   +----+-------+----+-------+--------+-------------------+---------+----+
   south (act_out, M5 and M7)

All ten macros are mirrored (MY), so their pins face east towards the logic that reads them. Read paths are then
short, and write data crosses over the macros on M6. Buffer 0 (``u_bitmap0``, ``u_value_lo0``, ``u_value_hi0``,
210.19 um stacked) forms the western column and buffer 1 the second, each with a pin channel of 18 um east of it,
which leaves a row of tapped cells after the 2 um row halo on each side. The four tile macros form one column at the
east side (187.49 um stacked, ``tile0_lo``, ``tile1_lo``, ``tile0_hi``, ``tile1_hi`` from north to south, so each
half's read mux is local), with a 16 um channel east of it for the read-port registers. The channels in front of the
buffer macros' pins carry soft placement blockages, and so does the first 8 um of the east channel. Each tile macro
brings about 520 pins out on its 46.8 um edge, and the read port's ports lie on 36 um of the east edge for each half
against the 94 um that the half's two macros span, so the read logic gathers beside the pins. Without the strip, and
at a placement density of 0.62, global route ended with 79 to 96 tracks of overflow on M6 along that edge; with the
strip and a density of 0.55 it ends with 43 to 45 (``runs/r21_tile_pin_congestion.rst``). Stacked macros stand two 48 nm tracks apart, because the lowest
pin of each macro lies 48 nm above its edge and the wide M4 obstruction of the macro below needs 72 nm of spacing.

Pins are placed by interface: DMA, APB, clocks, resets and scan on the west edge, the tile read port on the east
edge, ``act_in`` on the north edge and ``act_out`` on the south edge, both inside the activation band.

Sizes
~~~~~

The core area follows from the macro area and the synthesized cell area at 48% starting utilization, counted as the
cells after the scan swap, the taps and the macros over the core at the floorplan stage. The plan's estimate of
6,500 um2 of cells gave (13,250 + 6,500) / 0.48 = 41,100 um2. Synthesis gave 4,684 um2 of cells after the scan swap,
so the core is smaller, and its height is set by the tallest macro column instead: three buffer macros stacked
96 nm apart (210.19 um), rounded up to whole rows of 0.27 um plus one row for the macros' track grid, give 780 rows
and 210.60 um. The width then follows from the area at 48%.

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
     - Aspect
   * - Core
     - 179.280
     - 210.600
     - 37,756
     - 1.175
   * - Die
     - 183.384
     - 214.920
     - 39,413
     - 1.172

The starting utilization was 47.92% at the freeze, slightly below 48% because the taps are estimated before they
are placed. This outline is frozen with the RTL and given to the floorplan as ``FROZEN_DIE_AREA``, so a later netlist
keeps it and only the utilization moves (47.94% with the current netlist).

The activation band spans 85 to 165 um of the planned 190 um die, scaled to the die width, which gives 77.2 um over
the realign and expansion logic and the west part of the tile column. M7 has a pitch of 64 nm, so the band holds
1,206 vertical tracks, 905 after the router's 25% reserve. The M7 landings of the power stacks block about 110 of
them, which leaves about 795 for 544 wires. M5 carries overflow. No other long signal uses M7 in the band, and the decompressor's west-to-east buses use M4 and M6.
Signals stay on M1 to M7, and M8 and M9 carry power only.

Rank 1 of the activation pipe is placed within 10 um of the north edge and rank 2 within 10 um of the south edge, so
the wires between them run the height of the block in one cycle.

Power grid
----------

M1 and M2 carry the cell rails, M5 (vertical) carries straps, and M8 (horizontal) and M9 (vertical) carry the top
straps that form the block's supply pins. M6 and M8 run the same way, so M8 reaches M5 through stacked vias (V5 to
V7, with small M6 and M7 landings) where it crosses an M5 strap. Each macro's M4 rails are joined by wide M5 straps
over it, and these have stacks of their own up to M8. There are no M7 straps, because M7 carries the activation bus.
There are no M6 straps either. Once every macro strap has its own stack, the current reaches M5 vertically and M6
straps would carry little of it. Removing them frees only about 15 M6 tracks over each tile macro for the write data,
because the 10.8 um M8 pitch doubles the rows of M6 landings there.

The static drop limit is 2% of the supply (12.6 mV at 0.63 V) on each rail. The limit is the block's own share. The
chip's grid above the block pins has its own share, because the drops of the two levels add. The block is fed at its
M9 pins, so the drop is counted from M9 down.

Currents
~~~~~~~~

Sign-off charges each macro its Liberty power plus the figure of the specification, and the logic its power in the
workload run (run R6). The grid is sized for the macros clocked in every cycle, as in R6. With the macro clocks
gated the Liberty part of each macro falls from about 2.8 mW to about 0.8 mW, so the table below is the sizing case
and the drop is smaller. The macros draw 85% of the current, each through its own M4 rails, so the grid over the macros
is sized first. The bitmap macro has the highest current per area, but the tile macro has the highest current and the
longest M5 run past its last stack, and gives the larger drop.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
     - Area (um2)
     - Current per area (uA/um2)
   * - 256x64 bitmap macro (2 mW + 2.8 mW)
     - 4.8
     - 7.6
     - 702
     - 10.9
   * - 256x128 value macro (4 mW + 2.8 mW)
     - 6.8
     - 10.8
     - 1,404
     - 7.7
   * - 64x256 tile macro (5 mW + 2.8 mW)
     - 7.8
     - 12.4
     - 1,556
     - 8.0
   * - Logic, whole core less macros
     - 12.3
     - 19.5
     - 24,500
     - 0.8

Resistances
~~~~~~~~~~~

Sign-off takes the kit's sheet and cut resistances, whatever the flow's own RC settings say.

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet (ohm/sq)
     - Cut (ohm)
     - Shape in this grid
     - Resistance
   * - M1, M2 rails
     - 1.268, 0.832
     - 17.2 (V1)
     - 18 nm rails, 0.54 um pitch
     - 27.8 ohm/um in parallel
   * - M4 macro rails
     - 0.487
     -
     - 96 nm, from the macro's LEF
     - 5.1 ohm/um
   * - M5 core straps
     - 0.463
     - 11.8 (V5)
     - 0.216 um, 5.4 um pitch
     - 2.1 ohm/um
   * - M5 macro straps
     - 0.463
     - 11.8 (V5)
     - 0.408 um, 5.4 um pitch
     - 1.13 ohm/um
   * - V5 to V7 stack, core
     -
     - 11.8, 8.2, 8.2
     - 2 x 6 cuts on each level
     - 2.3 ohm
   * - V5 to V7 stack, macro
     -
     - 11.8, 8.2, 8.2
     - 6 rows x 4 columns on each level
     - 1.2 ohm
   * - M8 straps
     - 0.401
     - 6.3 (V8)
     - 1.6 um, 10.8 um pitch
     - 0.25 ohm/um
   * - M9 straps, supply pins
     - 0.401
     -
     - 1.6 um, 10.8 um pitch
     - fed at the pins

Straps and drop
~~~~~~~~~~~~~~~

Over a tile macro (33.25 um by 46.8 um, 62 M4 rails for each net), 12.4 mA enters through about 26 stacks (six VDD
straps under four or five M8 straps), and each strap carries about 2.1 mA. For a load spread evenly along a segment,
the drop is one eighth of the segment's current times its resistance between two feed points, and one half at a
free end. The worst point of the macro lies at the end of a strap, past the last stack.

.. list-table::
   :header-rows: 1

   * - Segment
     - Derivation
     - Drop (mV)
   * - M8, between M9 straps
     - about 1 mA over 10.8 um at 0.25 ohm/um, one eighth
     - 0.3
   * - Stack, M8 to M5
     - 0.48 mA through 1.2 ohm
     - 0.6
   * - M5 macro strap, end run past the last stack
     - 2.1 mA x 9.2 / 46.8 = 0.41 mA over 9.2 um (``tile0_hi``) at 1.13 ohm/um, one half
     - 2.1
   * - M4 macro rail, between straps
     - 0.2 mA a rail x 5.4 / 33.2 = 33 uA over 5.4 um at 5.1 ohm/um, one eighth
     - 0.1
   * - Total at the end of a strap
     -
     - 3.1

Between two stacks the M5 term is 0.48 mA over 10.8 um at 1.13 ohm/um, one eighth, or 0.7 mV, so the end run
decides. The M4 term is small because each rail is fed every 5.4 um. Sign-off measured 3.3 to 3.9 mV at the tile
macros and 3.5 to 3.6 mV at the bitmap macros, whose three straps carry 2.5 mA each (run R8). With the previous
grid the macros had no stacks and took their current sideways along 0.288 um M6 straps (7.1 ohm for each 5.4 um),
which gave 39 mV at the north-west bitmap macro.

In the logic, a core stack feeds 5.4 um by 10.8 um (10.8 by 10.8 in the activation band), about 90 uA at the average
current, so its stack and strap drops stay under 0.5 mV. Denser logic, such as the activation ranks along the north
and south edges of the band, draws several times the average.

The worst point of the whole grid lies in the strip between the top halo of the tile column and the north core edge,
about 9.5 um high and inside the band, where rank 1 of the activation pipe stands. The M8 rows on either side of the
strip lie over the tile macro and on the core edge, and the band keeps stacks on every other core strap only, so
the nearest core stack stands about 18 um west of the worst point and the current covers the rest of the way on the
M1 and M2 rails. Sign-off's current file of run R8, joined to the grid's resistors, gives the drop along that path.

.. list-table::
   :header-rows: 1

   * - Segment
     - Drop (mV)
   * - M9 to the stack's M5 (M8, V5 to V8)
     - 0.8
   * - V1 to V4, at the stack and at an unstacked strap
     - 0.6
   * - M5, along an unstacked strap
     - 0.8
   * - M1 and M2 rails and the V1 cuts between them, about 18 um
     - 3.7
   * - Total (``input443`` at 139.5, 204.9 um)
     - 5.9

The strip keeps its thinned stacks, since the bus needs those M7 tracks, and the point stays at less than half of
the limit.

M8 and M9 carry power only, so their pitch is chosen for the drop alone. Halving it to 10.8 um halves the M5 runs
between stacks. Outside the macros the stacks are split into two copies of six rows (twelve cuts), because M6 must
not exceed 640 nm in height under a stack. Over the macros the stacks stand on 0.408 um straps (the widest that the deck's M5 width rule allows), whose columns
of cuts give about 24 cuts a level in one six-row copy, so only one M6 landing crosses each M8 strap and the write data
keeps its M6 tracks over the tile macros.

In the activation band the core stacks stand on every other M5 strap, so that the bus keeps its M7 tracks. Over the
tile macros in the band every strap has a stack with a wide M7 landing. Together the landings block about 110 of
the band's M7 tracks (see Floorplan).

Clock tree
----------

``clk`` enters at the middle of the west edge. Flops and clock buffers are LVT. The macros' clock pins are taken
from a branch about 60 ps ahead of the registers, which covers their 50 ps hold time without hold buffers and adds
that time to the read paths. Registers on port paths at all four edges must lie within 5% of the period of the mean
arrival (45 ps at 909 ps, 40 ps at 800 ps), and clock-pin slew at TT stays under 60 ps. Because the macros are
clocked early, every port path starts or ends at a flop, never at a macro pin.

Macro branch
~~~~~~~~~~~~

Each macro is clocked through its own gate (see Memories), which drives the 25 fF macro clock pin directly. The gate
is an ``ICGx5_ASAP7_75t_L``, because an ``ICGx2`` gives about 99 ps of rise slew into that load at TT and the
``ICGx5`` about 44 ps. Before the tree is built, the clock script takes the gates' clock pins off the clock net, so
that the tree builder balances the registers alone, and leaves each macro pin on its gate. Taking the macro pin off
instead would hang it on the tree directly and bypass the gate, with no change of function. Once the tree is built,
each gate is moved to 1 um east of its macro's clock pin, since placement leaves it 13 um or more away behind the
soft blockages of the macro columns, and a buffer 1 um further east feeds it.

The two buffer columns hang on a branch of their own from the root buffer, with its driver at their middle, and the
tile column on a branch from the tree tap near the column that is early enough. Delay buffers ahead of each branch
driver bring the branch to its target, and the buffer at each gate is sized from ``BUFx2`` to ``BUFx12`` to bring
each macro to it. The target is the macro clock lead at the pin, 60 ps ahead of the register mean at SS, with the gate's
own delay included. At SS the gate takes about 63 ps from its clock pin to the macro pin and its buffer about 27 ps
more, so a gate's clock pin is reached about 120 ps ahead of the register mean. ``make clock-targets`` checks the routed layout: every
lead lies within 50 to 70 ps, and every macro clock pin is driven by its own gate of at least ``ICGx5``, with an
enable that is not tied.

The gate's enable is timed by the gate's setup against its own clock pin, which is early by the macro clock lead and the gate's
delay. With a setup of about 54 ps, 30 ps of uncertainty and OCV on both branches, a register-launched enable has
about 695 ps at 909 ps and about 585 ps at 800 ps. Every enable is launched by a register (the ingress write stage,
the fetch issue, the tile store's access and row registers) and passes two or three gates of steering and the
``scan_en`` term. In R27's routed layouts the enables keep 129.7 to 279.9 ps of setup slack at 909 ps and 135.8 to
225.5 ps at 800 ps (``make layout-report STAGE=6_final``, its ``macro`` lines), so no select is computed a cycle
early.

Clock gates (``ICGx*_ASAP7_75t_L``, test enable on ``scan_en``) gate the value queue entries, the realign and
expansion registers, the ingress beat register and the tile read-port output register. The beat register's gate is
open in every cycle in which ``dma_ready`` is set, not only in those with a beat. Only beats that were accepted are
read from the register, and the gate's enable then comes from a register instead of ``dma_valid``, which arrives
500 ps into the cycle while the gate is clocked about 140 ps ahead of the registers. The expansion output
registers feed the tile macros directly, so the tile write side has no data register of its own. The activation
ranks are not gated.

In the register block, the ``pclk`` registers that load on an enable stand behind ``pclk`` gates: ``CTRL`` (gated by
its APB write), the control set being sent (``control_send``, gated by the launch of a request) and the status copy
(``status_copy``, gated by an accepted snapshot). The gate of ``control_send`` has no reset term, because that
register is not reset and must hold while a request is raised. The ``clk`` receivers of the two handshakes load on
one-cycle ``clk`` pulses and stay on ``clk``, and the three error bits load on every ``pclk`` edge and stay ungated.

Scan
----

The block has full scan in sixteen chains. Chains 0 to 14 hold the ``clk`` flops (about 450 each) and chain 15 the
``pclk`` flops, so no chain crosses a clock domain and no lockup latch is needed. Flops are swapped to ``SDFH``
after the floorplan and stitched by location after the first global placement, so that placement sees the chains.
``SDFH`` has only an inverted output, so the chains invert. The reset synchronizers, the first stage of every
synchronizer and the spare flops are left out of the chains. The block has 7,241 scan flops and 42 spare flops.

Once the clock tree is built, the chains are stitched again. The flops are grouped by the net at their clock pin
(a leaf buffer's output or a clock gate's), the groups are taken in vertical strips of equal flop count, snaking
through each strip, and each group in nearest-neighbour order. The sequence is cut into the fifteen ``clk`` chains,
and the ``pclk`` groups form chain 15. A shift path then starts and ends on one clock net, except where it passes
from one group to the next (about 190 places). This matters for hold. An ``SDFHx1`` gives its output about 30 ps
after the clock at FF, and the scan input needs 7.5 ps of hold plus 10 ps of uncertainty, so a path within one net
has about 13 ps in hand. With the chains stitched by place alone, neighbours sat on different branches whose
arrivals differed by up to 24 ps, and most shift paths needed a hold buffer (5,130 of 8,311 in release 1.0).

Timing budgets
--------------

One cycle is 909 ps, less 30 ps of uncertainty and 5% OCV.

An SRAM read gives data 240 ps after its clock (218 ps derated by 10%, an estimate because the view is typical
only), so a path from a macro to a queue register has about 600 ps for wire and two mux levels, and no arithmetic.
For this reason the bitmap popcount has a stage of its own (F2) after the macro access. The pointer loop (add,
compare against the words present, pop, and the enable fanout to the queue) is the tightest loop and must close at
placement with its fanout duplicated.

Port delays count from the mean clock arrival at the registers, so the insertion delay cancels. A port register's
own offset from the mean (at most 45 ps) and its clock to output (about 95 ps derated for ``SDFHx1``) do not.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Output: wire after the register
     - Input: wire before the register
   * - DMA
     - 500 ps
     - 909 - 500 - 30 - 45 - 95 = 239 ps
     - 909 - 500 - 30 = 379 ps, less setup and offset
   * - Activation
     - 410 ps
     - about 315 ps after OCV
     - 469 ps, less setup and offset
   * - Tile read
     - 365 ps
     - 909 - 365 - 30 - 45 - 95 = 374 ps, about 370
     - 514 ps, less setup and offset

Hold is the converse for inputs. An input's early arrival counts from the register nearest the mean, and a port
register behind a clock gate can be clocked up to 45 ps later, so the input wire must be that much slower, plus
10 ps of uncertainty and the hold time. The activation rank 1 and the ingress beat register are such registers. Each
needs 20 to 40 ps of delay behind its port buffer at FF, which is one delay cell (``HB4xp67``, about 30 to 40 ps
at FF) where release 1.0 used chains of three to five ``BUFx2`` cells.

Hold is repaired in three steps, each with its own margin:

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics
     - Margin
     - Reason
   * - After the clock tree
     - estimated from placement
     - 5 ps
     - Most misses are repaired here, with the kit's delay cells, after setup repair.
   * - After global route
     - estimated from global routes
     - -0.1 ps
     - Only real misses are repaired, since ends that meet hold narrowly are left to the next step.
   * - After detailed routing
     - extracted
     - 5 ps
     - The routed clock reaches some registers about 10 ps later than global route estimated (the ingress beat
       register behind its gate), and sign-off gave up to 2.2 ps less hold than the flow's extraction (0.2 to 2.2 ps in R10, R15 and R17).

Setup repair aims 30 ps past the uncertainty. The margin was set when gated and free branches of the tree landed up
to 38 ps apart once routed (``u_ingress.stage_row_q`` to ``u_ingress.popcount_q`` with no setup margin). The tree
now balances them. In R23's routed layouts the registers' clock arrivals at SS lie within 18.5 ps (1.1 GHz) and
17.4 ps (1.25 GHz), and the mean arrival behind each clock gate is within 7.3 ps of the mean of all registers
(``make layout-report STAGE=6_final``). The margin is kept because of the 1.25 GHz grade's SLVT pass. With a margin
of 15 ps (R24) that pass left 7,093 SLVT cells instead of 1,196, and sign-off setup fell from +22.8 to +14.3 ps,
while the 1.1 GHz grade gave up 16 ps of setup to save 91 of its 32,623 cells.

1.25 GHz grade
~~~~~~~~~~~~~~

At 800 ps the cycle is 109 ps shorter, and the port delays stay in picoseconds, so the port paths lose the whole
difference. The limit on a port register's offset from the mean falls to 40 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Output: wire after the register
     - Input: wire before the register
   * - DMA
     - 500 ps
     - 800 - 500 - 30 - 40 - 95 = 135 ps
     - 800 - 500 - 30 = 270 ps, less setup and offset
   * - Activation
     - 410 ps
     - 800 - 410 - 30 - 40 - 95 = 225 ps, about 210 after OCV
     - 360 ps, less setup and offset
   * - Tile read
     - 365 ps
     - 800 - 365 - 30 - 40 - 95 = 270 ps
     - 405 ps, less setup and offset

The DMA inputs are the tightest. A clock gate whose enable comes from a DMA input has 270 ps, less the time by which
the gate is clocked ahead of its registers (about 140 ps) and its setup (55 ps). In R18 that left 72 ps, where the
port, its buffer and two gates took 121 ps, so the beat register's gate takes ``ready_q`` (Clock tree). The DMA input buffers are moved to their pins after the clock tree
(``PORT_BUFFERS_AT_PINS``), so that the wire from a pin to its register lies on a net that repair may buffer. With
the buffers where placement put them, up to 125 um from their pins, the port nets carried that wire and missed by up
to 40 ps.

An SRAM read leaves a path from a macro to a queue register about 490 ps for wire and two mux levels. How far the
macros are clocked ahead of the registers does not depend on the period. It covers their 50 ps of hold and 10 ps of uncertainty, less the clock to
output of the register that drives a macro input (about 25 ps at FF), so it stays at 60 ps, held to 50 to 70 ps by
``make clock-targets``. The paths into the macros lose those 60 ps, which leaves them 800 - 60 - 55 - 30 = 655 ps
for clock to output, wire and logic.

The slack of each kind of path on the 1.25 GHz layout at sign-off's SS extraction (run R23):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``dma_valid`` to the ingress counters
     - +22.8 ps
   * - Bitmap queue read to ``u_realign.realign_index_q`` (queue multiplexer and prefix popcount)
     - +23.7 ps
   * - ``dma_data`` to ``u_ingress.beat_q``
     - +37.0 ps
   * - Expansion network
     - +48.8 ps
   * - ``dma_ready``
     - +58.8 ps
   * - Pointer loop into ``u_realign.pointer_q``
     - +117.2 ps
   * - ``u_realign.pointer_q`` to the value queue's pop and to the rotator's select copies
     - +177.3 ps, +207.1 ps
   * - Macro reads, and paths into the macros
     - +363.9 ps, +166.0 ps
   * - Activation rank 1 from ``act_in``, ``act_out`` from rank 2
     - +133.1 ps, +178.4 ps

Setup repair keeps its 30 ps margin in this grade, and the last pass swaps combinational cells to SLVT where a path
still misses it (Threshold voltages).

Threshold voltages
------------------

LVT is the base flavour, and flops and clock cells are LVT in both grades. RVT may be used by repair where slack
allows. SLVT stays at or below 25% of all cells, for the chip's leakage budget.

The 1.1 GHz grade closes on LVT and RVT, and its flow reads no SLVT Liberty. The 1.25 GHz grade reads the SLVT views
but keeps every SLVT cell out of placement, the clock tree and the ordinary repairs. After the setup repair that
follows the clock tree, one more pass may only swap a combinational cell to its SLVT twin of the same footprint, on
a path that still misses the setup margin. SLVT is thus used only by timing repair, on the worst paths and never on
flops or clock cells. The swap does not avoid the cells that the kit update later bans, since the ban belongs to the
ECO.

Kit update
----------

After sign-off the kit bans a set of SLVT cells and raises wire capacitance by 10% on M1 to M7, with resistance
unchanged. The change is made as an ECO on the frozen routed database (``6_final.odb`` of the frozen flow), whose RTL,
constraints and flow scripts stay as they are. Each grade has its own ECO and sign-off configuration with the
block's locked limits, ``signoff/wdu_eco.toml`` on ``build/eco`` and ``signoff/wdu_1g25_eco.toml`` on
``build/eco_1g25``. The steps and margins below are the same for both, and each times its grade's period. The kit update changes no RTL and no test, so it has no patch in ``eco/``.

Updated views
~~~~~~~~~~~~~

``make eco-kit`` writes the updated views into ``build/eco/kit`` from the installed platform, so that no kit file is
committed. The banned cells are found in the kit's SLVT Liberty files, and are every cell that holds a flip-flop, a
latch, a state table or an integrated clock gate, and every inverter or buffer whose drive is x1 or weaker. An inverter
or a buffer is a cell with one input and one output whose function is the input or its negation. Its drive is read from
the kit's naming, so x1 matches ``INVx1`` and the fractional drives ``INVxp67``, ``INVxp33`` and ``HB1xp67`` to
``HB4xp67``, since a weaker cell cannot be allowed where x1 is not. The smallest SLVT buffer is ``BUFx2``, so no plain
buffer is banned. The list holds 49 cells: 42 sequential cells, of which 9 are the multi-bit flops of libraries that
neither the flow nor sign-off reads, and 7 inverters and buffers. It is written to ``build/eco/kit/banned.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - Liberty, SS, TT and FF
     - The AO, INVBUF, OA, SEQ and SIMPLE files of LVT, RVT and SLVT without the banned cells. The SLVT SEQ files hold
       no cell after the ban and are left out.
   * - ``setRC.tcl``
     - ``set_layer_rc`` capacitance of M1 to M7, and the ``set_wire_rc`` signal and clock values, which average those
       layers, times 1.10
   * - ``rcx_patterns.rules``
     - Coupling and fringe capacitance of every OVER, UNDER, OVERUNDER and DIAGUNDER table of metals 1 to 7 times
       1.10. The RESOVER tables and the resistance column are unchanged.

The flow's don't-use list already bars every fractional drive (``*xp*``) and every x1.5 drive (``*x1p*``) in all
flavours, as well as clock gates, latches and every flop but ``DFFHQN`` and ``SDFH``. The 1.1 GHz flow reads no SLVT
Liberty, so its frozen layout holds no SLVT cell. The 1.25 GHz flow swaps combinational cells to SLVT on its worst
paths, and the ban then finds the SLVT ``INVx1`` cells among them, which the swap step gives their LVT twins. The ban removes the cells from the Liberty itself, so it holds
whatever the list says, and it adds the SLVT ``INVx1``, ``DFFHQN`` and ``SDFH`` cells to what the list bars. The ECO
keeps the 1.1 GHz flow's list for its own repairs in both grades, so it may use the SLVT cells that remain.

ECO steps
~~~~~~~~~

``make eco`` runs the steps below through the layout shell with 8 threads (``ECO_THREADS``). Each step reads the
database of the one before and writes its own under ``build/eco/results/asap7/wdu/eco``, so that make starts again
from the step whose script or input changed. The ECO never builds the frozen layout, and stops when its database is
missing. Each editing step opens an incremental global route before its edits,
legalizes with every unchanged cell locked, removes the wires of the nets whose pins changed or moved, closes the
incremental route and routes those nets in detail. A swap to a twin of the same size and pin shapes keeps its wires.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Database
     - Script
     - Work
   * - ``1_swap.odb``
     - ``eco/swap.tcl``
     - Records the frozen places and fill cells, removes the fill, and gives each banned instance its LVT twin (RVT
       where no LVT twin exists)
   * - ``2_repair_func.odb``
     - ``eco/repair.tcl``
     - Functional mode at SS and FF with parasitics extracted by the updated rules: slew and capacitance, then setup,
       then hold, by sizing, threshold swaps and buffers
   * - ``3_repair_shift.odb``
     - ``eco/repair.tcl``
     - The same in shift mode, where only hold can bind
   * - ``6_final.odb``
     - ``eco/finish.tcl``
     - Fill of the frozen kinds in every flavour present, supply connections, DEF and netlist
   * - ``6_final.gds``
     - The flow's ``do-gds``
     - The GDS merged as the frozen flow merges it, with the SLVT cell views added

The clock tree is kept as built, so clock nets and their drivers are not touched by repair. Repair aims at 10 ps of
setup slack and 5 ps of hold slack, and runs only where the worst slack is below that. These margins cover the
difference between the ECO's own timing and sign-off's. On the ECO layout of run R11 the ECO's timing read 6.6 ps
less setup slack than sign-off (21.9 against 28.5 ps) and 1.3 ps more hold slack (11.9 against 10.6 ps). ``make eco-before`` and ``make eco-after`` time the frozen and the ECO layout with the updated views,
in both modes at SS, TT and FF, and count slew, capacitance and fanout violations and banned instances.

Limits
~~~~~~

The frozen instances are the logic cells of the frozen layout, that is every cell of LEF class CORE (tie cells
included) except taps, fill and decap cells. The macros are not counted. A frozen instance counts as moved when its
place or orientation changed or when it was removed. A cell resized or swapped in place counts as unmoved. At most 5% of the frozen instances may move, which
sign-off computes from its own figures as (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed).
Macros, taps, pins and the outline must not move. No banned cell may remain, and SLVT stays at or below 25% of the
logic cells. A frozen cell whose master changed must keep its cell family, that is its name without drive and
threshold voltage (``INVx1_ASAP7_75t_SL`` may become ``INVx1_ASAP7_75t_L`` or ``INVx2_ASAP7_75t_SL``). Sign-off's
own check of the frozen logic cannot judge a replaced banned cell, since it reads the frozen layout with the updated
views, so ``make eco-check`` holds this rule in its place.

``make eco-check`` holds the ECO layout to these limits against the places recorded from the frozen database. The
sign-off configuration keeps the pins, outline and logic of the frozen layout through its ``[frozen]`` table, and
bounds the moved share by a goal. The table starts from the frozen DEF, which the frozen flow writes from its final
database, because sign-off reads an older database schema than the layout shell writes. No sign-off figure counts
banned cells, but a banned instance has no Liberty in the updated views, so the structure and frozen checks fail on
it ("corner TT has no Liberty for ..."). ``make eco-signoff`` runs the whole sign-off of the ECO layout and then
the scan flush, the targets and the clock targets on it.

Spare cells and revisions
-------------------------

The base layers carry spare cells and a revision field that a metal change can set, so that a functional fix after
tapeout needs new masks for the lower metal layers only. Revision A0 is the function described in the interface
chapter, built from the RTL with the spares and the revision ties in its base layers. Its tapeout database in each
grade is the kit-update ECO layout, since the kit update applies to every mask set from now on. Revision A1 is that
database with a metal-only patch that makes the three error counters saturate.

Spare groups
~~~~~~~~~~~~

Spare cells stand in groups on a regular grid over every standard-cell area, the pin channel of the western macro
column and the strips along the north, south and east edges included. The grid is anchored 6 um inside the outermost
rows and divided evenly at a pitch of at most 30 um, which gives 6 columns and 8 rows at 28.81 by 28.35 um. A
place that misses the rows moves to the nearest free one within a quarter pitch, and a place deep in a macro is
dropped, which leaves 42 groups. As placed, neighbouring groups stand at most 29.54 um apart across columns and
28.43 um across rows, every point of the rows lies within 19.1 um of a group, and every register within 17.4 um
(spare report of the 1.1 GHz layout, run R31).

Each group fills two rows, and every cell is LVT, so the kit update bans none of them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - Polarity, and a register's true output, since the flops have only an inverted one
   * - ``BUFx2``
     - 1
     - Buffering a long new branch
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Gating an enable or an increment
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - Gating a data bit or a select without an inverter
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - A compare or an adder bit
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - A two-way multiplexer
   * - ``NOR4xp75``
     - 4
     - An all-ones detect of 16 register bits, on their inverted outputs
   * - ``NAND4xp75``, ``AND4x1``
     - 1 each
     - The last stage of that detect, in either polarity
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - Constants, and the tie of every spare input
   * - ``DFFHQNx1``
     - 1
     - A new state bit

The mix follows from the work that a register or counter fix usually needs: a 16-bit compare, a gated enable and a
multiplexer input, each within one group, with inverters and a buffer for polarity and distance. The four NOR4 and
the 4-input cell of one group decode 16 bits in two levels. The groups hold 1,008 cells in all, 966 combinational
cells and 42 flops, about 3% of the placed cells.

The combinational spares are placed after global placement, legalized by the detailed placement of the next stage
and made ``dont_touch`` from the start. Every input is tied to the group's ``TIELO`` and every output is open. A
``dont_touch`` flop stops the clock tree builder, so the flops are placed after the tree is built, beside their
group's ``TIELO``, which ties their clock and data input, and are made ``dont_touch`` there. No later stage, the
kit-update ECO included, sizes, buffers or removes a spare. Every spare name begins with ``spare_``, followed by the
group's column and row (``spare_02_04_nand20``). The scan stitch, the restitch after the tree and the chain count
skip that prefix, so no spare flop is in a scan chain.

Revision ties
~~~~~~~~~~~~~

Bits 15 to 0 of ``ID`` are driven by sixteen instantiated tie cells, one a bit (``wdu_revision``), so that a
revision sets the field by moving a load from one tie to another. Synthesis keeps them as instantiated, and the
floorplan marks them ``dont_touch`` before its tie repair, which would otherwise merge them. Placement puts each within 0.4 um
of the read multiplexer gate that it drives (1.1 GHz tapeout layout of run R31). A0's ties give 0x0001.

Revision A1
~~~~~~~~~~~

A1 makes ``FILL_ERRORS``, ``READ_ERRORS`` and ``RELEASE_ERRORS`` stop at 0xFFFF, and sets each ``STATUS`` error
bit while the register block's copy of its counter is 0xFFFF. The interface chapter gives both revisions as seen at
the registers. The change needs no state, so the patch uses no spare flop and leaves the clock tree as it is.

* ``FILL_ERRORS`` and ``READ_ERRORS`` take no increment at 0xFFFF.
* ``RELEASE_ERRORS`` adds up to two release terms in a cycle. With ``high`` for bits 15 to 1 all ones, the first
  term is dropped when ``high`` and bit 0 are 1, and the second when ``high`` and either bit 0 or the first term are
  1. The sum's 16 bits are not touched.
* The status term is decoded from ``status_copy`` in the ``pclk`` domain and ORed into the bit at the read
  multiplexer. A term decoded from the ``clk`` counters would cross clocks without a synchronizer, and a set term on
  the sticky flop would hold the bit at 1 after a ``clk`` reset had cleared the counter, since ``rst_n`` does not
  reset that flop.

A1's RTL, model and testbench are patches of A0's (``eco/a1``), which make applies to copies under ``build/a1``.
Synthesis of the patched RTL gives A1's reference netlist in each grade, which equivalence compares with the patched
layout.

Metal-only patch
~~~~~~~~~~~~~~~~

The patch is the difference between A0 and A1 written by hand onto spare cells near the changed logic, as a list of
disconnect and connect operations for each grade (``eco/a1/patch_wdu.tcl`` and ``patch_wdu_1g25.tcl``). Gates of A0
are named as synthesis named them in that grade's netlist, so each list belongs to one tapeout database. The lists
hold these changes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Mapping
   * - ``ID`` 0x0002
     - The loads of bits 0 and 1 move to the other polarity's tie.
   * - Counter detects
     - Four ``NOR4`` on the inverted register outputs and one 4-input cell of the same group give ``full`` (or its
       complement), one group for each counter.
   * - ``FILL_ERRORS``
     - The hold term of the counter's enable is ORed with ``full`` outside reset.
   * - ``READ_ERRORS``
     - The increment that enters the carry chain and bit 0's next value are gated by the detect.
   * - ``RELEASE_ERRORS``
     - With bits 15 to 1 all ones, the carry of the full adder that adds both terms to bit 0 is dropped and its sum
       takes the carry instead.
   * - ``STATUS`` bits
     - Three detects of ``status_copy``, each ANDed or ORed into the read multiplexer's input for its bit.

The stage starts from the grade's tapeout DEF in a scratch session. Before its first operation it holds that layout
to the list's digest, which names every instance that the list reads with its master, place, orientation and the
net on each pin, and every net that it touches with its pins, and it stops on the first difference. After the list
has run, the objects that it read must be exactly those of the digest. Every net that the list does not touch becomes
special, its wiring fixed, so the router works around it and moves nothing. Touched nets lose their wiring and are
routed again on M2 to M5. The list's taps are chosen on nets wired on M1 to M5 in the tapeout DEF. A net with wiring
on M6 or above keeps that wiring as held wiring. It may gain a load, whose branch is routed to a pin laid on the
net's nearest shape on M2 to M5, but may lose none, and the stage stops if it would. The routed wiring of the touched
nets is then spliced into the tapeout DEF, branches joined to their nets, and the result must read back with no open,
dead end or ring. No cell is added, removed, moved or resized, and fill stays, so the base layers and M6 to M9 with
V5 to V8 are those of A0. Sign-off's frozen check holds them against the tapeout DEF.

Patch timing
~~~~~~~~~~~~

The patched layout is timed at the updated kit like every other layout. No cell can be resized, so a path that the
patch makes too slow is mended only by the choice of spares. The patch report (``make metal-report``) gives the
slack at SS and FF of every path through a patched cell. The first choice of spares at 1.1 GHz left a path
through a patched cell 44.9 ps short of setup at SS. The lists as they stand take each gate from a group beside the logic
that it joins, as the comments in each list give.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Grade
     - Spares used
     - Nets touched
     - Wire added
     - Held nets branched
     - Worst setup through the patch, SS
     - Worst hold through the patch, FF
   * - 1.1 GHz
     - 45
     - 158
     - 2,646.9 um
     - 2
     - +31.1 ps
     - +49.6 ps
   * - 1.25 GHz
     - 40
     - 151
     - 3,082.5 um
     - 2
     - +50.6 ps
     - +59.1 ps

The worst path at 1.1 GHz runs through the read counter's increment gate (``spare_02_04_and20``). The STATUS terms
are on ``pclk`` paths and keep more than 4 ns. The figures come from the patch report of run R31, at the updated kit
with the patched layout's own parasitics.
