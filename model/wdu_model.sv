`timescale 1ns/1ps

package wdu_model_pkg;

  typedef bit [255:0] word_t;
  typedef bit [63:0]  bitmap_t;
  typedef bit [511:0] row_t;

  typedef struct packed {
    bit    kind;
    bit    last;
    word_t data;
  } beat_t;

  localparam bit BITMAP = 1'b0;
  localparam bit VALUE  = 1'b1;

  localparam int unsigned MAX_BITMAP_BEATS = 64;
  localparam int unsigned MAX_VALUE_BEATS  = 256;

  function automatic int unsigned popcount64(bitmap_t b);
    int unsigned n = 0;
    for (int i = 0; i < 64; i++) n += b[i];
    return n;
  endfunction

  function automatic int unsigned popcount256(word_t w);
    int unsigned n = 0;
    for (int i = 0; i < 256; i++) n += w[i];
    return n;
  endfunction

  // bitmap with exactly count bits set at random positions
  function automatic bitmap_t random_bitmap(int unsigned count);
    bitmap_t b = '0;
    int unsigned placed = 0;
    if (count >= 64) return '1;
    while (placed < count) begin
      int unsigned i = $urandom_range(63);
      if (!b[i]) begin
        b[i] = 1'b1;
        placed++;
      end
    end
    return b;
  endfunction

  // good/bad decision over every accepted beat of a fill
  function automatic bit fill_is_good(const ref beat_t beats[$]);
    int unsigned bitmap_beats = 0;
    int unsigned value_beats = 0;
    int unsigned set_bits = 0;
    foreach (beats[k]) begin
      if (beats[k].kind == BITMAP) begin
        bitmap_beats++;
        set_bits += popcount256(beats[k].data);
      end else begin
        value_beats++;
      end
    end
    return (bitmap_beats inside {16, 32, 48, 64}) &&
           (value_beats == (set_bits + 31) / 32) &&
           (value_beats <= MAX_VALUE_BEATS);
  endfunction

  // dense rows of the stored part of a fill
  function automatic void expand_beats(const ref beat_t beats[$], ref row_t rows[$]);
    bitmap_t     bitmaps[$];
    byte unsigned stream[$];
    int unsigned bitmap_beats = 0;
    int unsigned value_beats = 0;
    int unsigned ptr = 0;

    foreach (beats[k]) begin
      if (beats[k].kind == BITMAP) begin
        if (bitmap_beats < MAX_BITMAP_BEATS)
          for (int j = 0; j < 4; j++) bitmaps.push_back(beats[k].data[64*j +: 64]);
        bitmap_beats++;
      end else begin
        if (value_beats < MAX_VALUE_BEATS)
          for (int j = 0; j < 32; j++) stream.push_back(beats[k].data[8*j +: 8]);
        value_beats++;
      end
    end

    foreach (bitmaps[r]) begin
      row_t row = '0;
      for (int i = 0; i < 64; i++) begin
        if (bitmaps[r][i]) begin
          row[8*i +: 8] = (ptr < stream.size()) ? stream[ptr] : 8'h00;
          ptr++;
        end
      end
      rows.push_back(row);
    end
  endfunction

  // beat orders
  typedef enum int {
    ORDER_BITMAPS_FIRST,
    ORDER_VALUES_FIRST,
    ORDER_RANDOM
  } order_t;

  class wdu_fill;
    bitmap_t      bitmaps[$];
    byte unsigned values[$];
    beat_t        beats[$];

    function void add_row(bitmap_t b);
      bitmaps.push_back(b);
      for (int i = 0; i < popcount64(b); i++) values.push_back(8'($urandom_range(255, 1)));
    endfunction

    function void add_random_row(int unsigned count);
      add_row(random_bitmap(count));
    endfunction

    // exactly total set bits spread at random over rows rows
    function void add_random_rows(int unsigned rows, int unsigned total);
      bitmap_t b[] = new[rows];
      int unsigned placed = 0;
      if (total > rows * 64) total = rows * 64;
      foreach (b[r]) b[r] = '0;
      while (placed < total) begin
        int unsigned r = $urandom_range(rows - 1);
        int unsigned i = $urandom_range(63);
        if (!b[r][i]) begin
          b[r][i] = 1'b1;
          placed++;
        end
      end
      foreach (b[r]) add_row(b[r]);
    endfunction

    function int unsigned rows();
      return bitmaps.size();
    endfunction

    function int unsigned set_bits();
      int unsigned n = 0;
      foreach (bitmaps[r]) n += popcount64(bitmaps[r]);
      return n;
    endfunction

    function int unsigned words();
      return (set_bits() + 31) / 32;
    endfunction

    function beat_t bitmap_beat(int unsigned k);
      beat_t b;
      b.kind = BITMAP;
      b.last = 1'b0;
      b.data = '0;
      for (int j = 0; j < 4; j++)
        if (4*k + j < bitmaps.size()) b.data[64*j +: 64] = bitmaps[4*k + j];
      return b;
    endfunction

    // padding bytes are random and must be ignored
    function beat_t value_beat(int unsigned w);
      beat_t b;
      b.kind = VALUE;
      b.last = 1'b0;
      for (int j = 0; j < 8; j++) b.data[32*j +: 32] = $urandom();
      for (int j = 0; j < 32; j++)
        if (32*w + j < values.size()) b.data[8*j +: 8] = values[32*w + j];
      return b;
    endfunction

    function void build(order_t order = ORDER_RANDOM);
      int unsigned nb = (bitmaps.size() + 3) / 4;
      int unsigned nv = words();
      int unsigned kb = 0;
      int unsigned kv = 0;
      beats.delete();
      while (kb < nb || kv < nv) begin
        bit take_bitmap;
        case (order)
          ORDER_BITMAPS_FIRST: take_bitmap = (kb < nb);
          ORDER_VALUES_FIRST:  take_bitmap = (kv >= nv);
          default:             take_bitmap = (kv >= nv) || (kb < nb && $urandom_range(nb + nv - 1) < nb);
        endcase
        if (take_bitmap) beats.push_back(bitmap_beat(kb++));
        else             beats.push_back(value_beat(kv++));
      end
      mark_last();
    endfunction

    function void mark_last();
      foreach (beats[k]) beats[k].last = 1'b0;
      if (beats.size() > 0) beats[beats.size() - 1].last = 1'b1;
    endfunction

    function bit good();
      return fill_is_good(beats);
    endfunction

    function void dense(ref row_t rows[$]);
      expand_beats(beats, rows);
    endfunction
  endclass

  // unit state as seen at the ports: fills, row stream, tiles, counters
  class wdu_ref;
    beat_t       current[$];
    row_t        pending[$];
    row_t        tile[2][64];
    bit          loaded[2];
    int unsigned stream_rows;
    int unsigned next_tile;
    bit          last_good;
    int unsigned last_rows;

    bit [15:0]   good_fills;
    bit [15:0]   fill_errors;
    bit [15:0]   read_errors;
    bit [15:0]   release_errors;
    bit [31:0]   rows_written;

    function new();
      reset();
    endfunction

    function void reset();
      current.delete();
      pending.delete();
      loaded = '{0, 0};
      stream_rows = 0;
      next_tile = 0;
      last_good = 0;
      last_rows = 0;
      good_fills = 0;
      fill_errors = 0;
      read_errors = 0;
      release_errors = 0;
      rows_written = 0;
    endfunction

    // returns 1 when the beat ends a fill
    function bit accept(beat_t b);
      current.push_back(b);
      if (!b.last) return 0;
      last_good = fill_is_good(current);
      if (last_good) begin
        row_t rows[$];
        expand_beats(current, rows);
        last_rows = rows.size();
        foreach (rows[r]) pending.push_back(rows[r]);
        good_fills++;
      end else begin
        last_rows = 0;
        fill_errors++;
      end
      current.delete();
      return 1;
    endfunction

    // row r of the good-fill stream
    static function int unsigned tile_of_row(int unsigned r);
      return (r / 64) % 2;
    endfunction

    static function int unsigned slot_of_row(int unsigned r);
      return r % 64;
    endfunction

    // 64 rows move into tile t when it becomes ready
    function string tile_ready_rise(int unsigned t);
      if (t != tile_of_row(stream_rows))
        return $sformatf("tile %0d became ready, tile %0d expected next", t, tile_of_row(stream_rows));
      if (pending.size() < 64)
        return $sformatf("tile %0d became ready with only %0d rows of good fills waiting", t, pending.size());
      for (int i = 0; i < 64; i++) begin
        tile[t][slot_of_row(stream_rows)] = pending.pop_front();
        stream_rows++;
      end
      loaded[t] = 1;
      rows_written += 64;
      return "";
    endfunction

    function row_t read(int unsigned t, int unsigned row, bit ready);
      if (!ready) begin
        read_errors++;
        return '0;
      end
      return tile[t][row];
    endfunction

    function void release_tile(int unsigned t, bit ready);
      if (!ready) release_errors++;
    endfunction
  endclass

endpackage
