Interface
=========

Avarua-WDU takes compressed weight fills from the cluster DMA, expands every 64-entry row into a dense 64-byte row,
and holds the rows in two tiles of 64 rows that the matrix array reads. It also carries the cluster's activation bus
through two register ranks. This chapter gives everything that can be seen at the ports and registers, and is the
reference for the testbench and the reference model. Two revisions exist. A1 differs from A0 only in ``ID``, in
the three error counters, which stop at 0xFFFF instead of wrapping, and in the ``STATUS`` error bits, as given under
Registers.

Ports
-----

All ports are sampled or driven on the rising edge of their clock. Bit 0 is the least significant bit, and byte ``i``
of a bus occupies bits ``8i+7`` down to ``8i``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Main clock, 909 ps
   * - ``rst_n``
     - in
     -
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     -
     - Reset of the ``pclk`` domain, active low
   * - ``dma_valid``
     - in
     - clk
     - A beat is offered
   * - ``dma_ready``
     - out
     - clk
     - The beat is accepted in this cycle if ``dma_valid`` is 1
   * - ``dma_kind``
     - in
     - clk
     - 0 for a bitmap beat, 1 for a value beat
   * - ``dma_last``
     - in
     - clk
     - The beat ends a fill
   * - ``dma_data[255:0]``
     - in
     - clk
     - Beat data
   * - ``tile_rd_en``
     - in
     - clk
     - Read request
   * - ``tile_rd_addr[6:0]``
     - in
     - clk
     - Bit 6 selects the tile, bits 5 to 0 the row
   * - ``tile_rd_valid``
     - out
     - clk
     - Read data is valid, three cycles after the request
   * - ``tile_rd_data[511:0]``
     - out
     - clk
     - The row, byte ``i`` being weight ``i``
   * - ``tile_ready[1:0]``
     - out
     - clk
     - Tile ``t`` can be read and released
   * - ``tile_release[1:0]``
     - in
     - clk
     - Frees tile ``t``
   * - ``act_in[543:0]``
     - in
     - clk
     - Activation bus from the north
   * - ``act_out[543:0]``
     - out
     - clk
     - Activation bus to the south
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - Read data
   * - ``apb_pready``
     - out
     - pclk
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - pclk
     - Error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - Test mode, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - Scan chain outputs

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The scan chains are added by the layout flow, so in
the RTL ``scan_in`` is unused and ``scan_out`` is 0.
While ``scan_en`` is 1 no buffer or tile macro is read, written or clocked, so the contents of both buffers and
both tiles are left as they were. What the logic holds after a shift is undefined, and both domains must be reset
before functional use.

Fills
-----

A fill is a sequence of beats on the DMA port that ends with a beat carrying ``dma_last``. It holds ``T`` tiles of
compressed rows, ``T`` from 1 to 4, so 64, 128, 192 or 256 rows. A transfer takes place in each cycle in which
``dma_valid`` and ``dma_ready`` are both 1. ``dma_ready`` does not depend on ``dma_valid`` or on the beat.

A bitmap beat (``dma_kind`` = 0) carries the bitmaps of four rows. Beat ``k`` of a fill holds row ``4k+j`` in bits
``64j+63`` down to ``64j``. Bit ``i`` of a row's bitmap is set when weight ``i`` of the row is nonzero.

A value beat (``dma_kind`` = 1) carries one value word of 32 bytes. The nonzero bytes of a fill are packed in row
order, and in bit order within a row, from byte 0 of the first value word onwards, with no gap between rows or
tiles. The rest of the last word is padding and is ignored. A fill whose bitmaps are all zero carries no value
words, and its last bitmap beat carries ``dma_last``.

Bitmap beats and value beats of one fill may come in any order relative to each other. Bitmap beats are taken in
row order and value beats in word order.

A fill is good when, counted over all its accepted beats, it has ``B`` bitmap beats, ``V`` value beats and ``N``
set bitmap bits, with

* ``B`` equal to 16, 32, 48 or 64,
* ``V`` equal to ``ceil(N / 32)``, and
* ``V`` at most 256.

Any other fill is bad. Beats past a buffer's capacity (a 65th bitmap beat or a 257th value beat) are accepted, not
stored, and make the fill bad. A bad fill is discarded: it is never drained, ``FILL_ERRORS`` is incremented and
``STATUS.FILL_ERR`` is set. The fill after it is handled as if the bad fill had not been sent.

The fill is checked after its last beat has been accepted and its last bitmaps have been counted. ``dma_ready`` is 0
from the cycle after the ``dma_last`` beat until the check is complete, which takes at most 8 cycles.

Buffers and dma_ready
~~~~~~~~~~~~~~~~~~~~~

The unit holds two buffers. Good fills are written to buffer 0, 1, 0, 1 and so on from reset, and a bad fill leaves
its buffer to the next fill. A buffer is free again once every row of its fill has left it for the expansion
pipeline, no later than the cycle in which the fill's last tile becomes ready. ``dma_ready`` is 0 in each of these
cases:

* the ``clk`` domain is in reset, or the control registers have not yet been transferred after its reset ended
  (at most 300 ns after both resets have ended, see Clocks and resets);
* the three cycles after an accepted bitmap beat (bitmap beats are taken at most one in four cycles);
* from the cycle after an accepted ``dma_last`` beat until the fill has been checked;
* the buffer that the next fill goes to held a fill in the cycle before.

``dma_ready`` is 1 in every other cycle. Fills are accepted whatever the value of ``CTRL.ENABLE``.

Drain
-----

A fill starts to drain only while ``CTRL.ENABLE`` is 1 (as seen in the ``clk`` domain, ``STATUS.ENABLED``). Once its
first row has been taken, a fill always drains completely, even if ``ENABLE`` is cleared. Fills drain in the order
in which they were accepted.

Each row of a fill becomes one dense row. Byte ``i`` of the dense row is the next packed nonzero byte when bitmap
bit ``i`` is set, and 0 when it is clear. Rows go into the tile store in order. Row ``r`` of the stream of all good
fills since reset goes to tile ``floor(r / 64) mod 2``, row ``r mod 64``. Because a fill holds whole tiles, the first
row of every fill is row 0 of a tile.

From a full buffer, rows are written at one per cycle while no row has more than 32 nonzero bytes (50% density), and
at 32 value bytes per cycle above that (0.667 rows per cycle at 75%, 0.5 at 100%). The move from one fill to the
next, and from one tile to the next, costs no cycle when the next fill is in its buffer and the next tile is free. An
array that samples ``tile_ready`` at each rising edge, requests a tile's rows one per cycle from the cycle after it
has seen the tile's bit at 1, and releases the tile with its last read, does not slow the drain, and at one row per
cycle a tile becomes ready every 64 cycles. The port budgets allow no faster reaction to ``tile_ready``. An array
that reads from the first cycle of the bit, in the same way, and an array that reads its tile in every cycle until
the other tile's bit is 1 and then releases it, also get a tile every 64 cycles.
``STATUS.BUSY`` is 1 while any row or value word is inside the unit between the buffers and the tile store.

Tile read port
--------------

``tile_ready[t]`` rises one cycle before the 64th row of tile ``t`` is written, which at full rate is the cycle of the
63rd row's write. It stays 1 until the array releases the tile by a cycle with ``tile_release[t]`` at 1, and is 0 from
the cycle after the release. The next 64 rows of the row stream are then written into that tile. From a release to the
next rise of the same bit there are at least 63 cycles. A read of the tile requested in the cycle of the release can
delay the next rise by one cycle, to the cycle of the 64th row's write. A release of a tile whose ``tile_ready`` bit
is 0 is ignored, increments ``RELEASE_ERRORS`` and sets ``STATUS.RELEASE_ERR``.

A read is requested by a cycle with ``tile_rd_en`` at 1 and the tile and row on ``tile_rd_addr``. For a request in
cycle ``n``, ``tile_rd_valid`` is 1 in cycle ``n + 3`` with the row on ``tile_rd_data``. A request can be made in
every cycle, and responses come in request order. ``tile_rd_valid`` is 0 in every cycle without a response, and
``tile_rd_data`` is then 0.

Whether a read is allowed depends on ``tile_ready`` in the cycle of the request:

* ``tile_ready[t]`` is 1: the row is returned. This includes a read in the same cycle as the release of the tile,
  which is served from the tile before any later row is written into it, a read in the first cycle of
  ``tile_ready[t]``, and reads in every cycle. No read holds the drain.
* ``tile_ready[t]`` is 0: the response is a row of zeros, with ``tile_rd_valid`` at 1, ``READ_ERRORS`` is
  incremented and ``STATUS.READ_ERR`` is set. The request never reaches the tile's memory.

A release and a read request of the other tile in one cycle are independent. Both bits of ``tile_release`` may be
set in one cycle.

Activation bus
--------------

``act_out`` in cycle ``n + 2`` equals ``act_in`` in cycle ``n``, on every bit and in every cycle. The two register
ranks have no reset and no enable, so the bus runs through resets of either domain. ``act_out`` is unknown until
two clock edges have passed after power-up.

Registers
---------

The register block is an APB slave on ``pclk`` with 32-bit registers at word addresses. Accesses have no wait
state: in an access phase (``apb_psel`` and ``apb_penable`` at 1) ``apb_pready`` is 1, and a read returns its data
in that cycle. An address outside the map gives ``apb_pslverr`` = 1, reads 0 and writes nothing. A write to a
read-only register or field is ignored without an error. Outside the access phase of a read ``apb_prdata`` is 0, and
outside an access phase ``apb_pslverr`` is 0, so the cluster can OR the responses of its slaves.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x57440001 (A0), 0x57440002 (A1)
     - Bits 31 to 16: block identifier 0x5744. Bits 15 to 0: revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: fills may start to drain
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - See below
   * - 0x00C
     - ``GOOD_FILLS``
     - RO
     - 0
     - Bits 15 to 0: good fills accepted, wrapping
   * - 0x010
     - ``FILL_ERRORS``
     - RO
     - 0
     - Bits 15 to 0: bad fills discarded, wrapping (A0) or stopping at 0xFFFF (A1)
   * - 0x014
     - ``TILE_ERRORS``
     - RO
     - 0
     - Bits 15 to 0 ``READ_ERRORS``, bits 31 to 16 ``RELEASE_ERRORS``, both wrapping (A0) or stopping at 0xFFFF
       (A1)
   * - 0x018
     - ``ROWS``
     - RO
     - 0
     - Bits 31 to 0: rows written to the tile store, wrapping
   * - 0x01C
     - ``CONFIG``
     - RO
     - 8
     - Bits 3 to 0: depth of the value queue

Bits that the tables do not name read 0.

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Bits
     - Name
     - Access
     - Meaning
   * - 0
     - ``FILL_ERR``
     - W1C
     - A bad fill was discarded
   * - 1
     - ``READ_ERR``
     - W1C
     - A tile that was not ready was read
   * - 2
     - ``RELEASE_ERR``
     - W1C
     - A tile that was not ready was released
   * - 5:4
     - ``BUFFER_FULL``
     - RO
     - Buffer ``b`` holds a good fill that has not yet fully drained
   * - 7:6
     - ``TILE_READY``
     - RO
     - Copy of ``tile_ready``
   * - 8
     - ``BUSY``
     - RO
     - Rows or value words are in flight
   * - 9
     - ``ENABLED``
     - RO
     - ``ENABLE`` as the ``clk`` domain holds it

Writing 1 to a W1C bit clears it, and writing 0 leaves it. The three error bits are set by the ``pclk`` domain when
it sees the matching counter change. A counter cleared by a reset of the ``clk`` domain does not set its bit. An error
less than 300 ns before a reset of the ``clk`` domain need not set its bit. After a reset of the ``pclk`` domain, the
counters and the RO fields of ``STATUS`` read 0 until the first snapshot arrives, within 300 ns. That snapshot only
records the counts, so an error that occurs while ``presetn`` is asserted, or less than 300 ns after it ends, is
counted but need not set its bit.

In revision A1 the error counters stop at 0xFFFF. An error that would take a counter past 0xFFFF leaves it at
0xFFFF, so two releases of tiles that are not ready, in one cycle at 0xFFFE, give 0xFFFF. A saturated counter no
longer changes, so its ``STATUS`` bit also reads 1 while the register block's copy of the counter is 0xFFFF. A W1C
write clears the sticky bit, but the bit reads 1 until a reset of the ``clk`` domain clears the counter and the
cleared count reaches the registers. After a reset of the ``pclk`` domain alone, the bit of a saturated counter reads
1 again once the first snapshot has arrived, within 300 ns. ``GOOD_FILLS`` and ``ROWS`` wrap in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A0
     - A1
   * - ``ID``
     - 0x57440001
     - 0x57440002
   * - ``FILL_ERRORS``, ``READ_ERRORS``, ``RELEASE_ERRORS``
     - Wrap from 0xFFFF to 0
     - Stop at 0xFFFF
   * - ``STATUS.FILL_ERR``, ``READ_ERR``, ``RELEASE_ERR``
     - The sticky bit
     - The sticky bit, or 1 while the counter's copy is 0xFFFF
   * - Everything else
     - As above
     - As A0

The counters and the RO fields of ``STATUS`` are snapshots taken in the ``clk`` domain. A change there is returned by
every read whose access phase starts 300 ns or more after it, and a counter changes within 10 cycles of the event
that it counts. ``CTRL.ENABLE`` reaches the ``clk`` domain within 300 ns of the write. A value that is overwritten
less than 300 ns later need not reach it.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both must run during their own reset. Either may stop outside it. The
snapshots and the ``CTRL`` transfer then wait, and the 300 ns bounds count from the moment both clocks run.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is synchronized to its clock, both
when it is asserted and when it is released: the logic is in reset from the second rising edge at which the reset is
sampled low up to the second rising edge at which it is sampled high. A reset must be held low for at least four
cycles of its clock. The two resets may be asserted in any order, alone or together.

While the ``clk`` domain is in reset:

* ``dma_ready``, ``tile_ready`` and ``tile_rd_valid`` are 0, and ``tile_rd_en`` and ``tile_release`` are ignored;
* the activation bus keeps running.

After it:

* both buffers and both tiles are empty, the queues and the pipeline are empty, and the counters are 0;
* a fill, a tile read or a tile release that was under way when the reset took effect is lost, and is not counted;
* the ``clk`` domain takes ``CTRL`` from the ``pclk`` domain again, and ``dma_ready`` stays 0 until it has.

While the ``pclk`` domain is in reset, ``apb_pready`` is 0, so an access waits until the reset ends, and
``apb_prdata`` and ``apb_pslverr`` are 0. While ``presetn`` is asserted, the ``clk`` domain holds ``ENABLE`` at 0
and takes no ``CTRL`` transfer, from the second rising edge of ``clk`` at which ``presetn`` is sampled low up to the
second at which it is sampled high. After the reset, ``CTRL`` and the ``STATUS`` error bits are 0 and the ``clk``
domain receives ``ENABLE`` = 0. A fill that has started to drain still drains completely.

In test mode (``scan_mode`` = 1) the reset synchronizers are bypassed and ``rst_n`` and ``presetn`` act directly on
the logic, so that the scan patterns control the resets.
