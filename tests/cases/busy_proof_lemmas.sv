module busy_proof_lemmas #(
  parameter logic [63:0] CHECK = '1,
  parameter logic [63:0] ASSUME = '0,
  parameter logic [63:0] ASSUME_PAST = '0
) (
  input logic clk,
  input logic reset
);

  // fills done, read by the bitmap stream, read by the value stream and popped, counted mod 4;
  // rows, words and bytes of each buffer's fill not yet popped
  logic [1:0] n_fill, n_bm, n_val, n_pop;
  logic [8:0] g_rows [2];
  logic [8:0] g_words [2];
  logic [13:0] g_bytes [2];

  wire fill_done = busy_proof_env.fill_done;
  wire ft = busy_proof_env.fill_target_q;
  wire bm_last_read = u_fetch.bitmap_read && u_fetch.bitmap_last_row;
  wire val_done = u_fetch.value_skip || (u_fetch.value_read && u_fetch.value_last_word);
  wire pop = u_fetch.bitmap_pop;
  wire pop_last = pop && u_fetch.bitmap_head_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      n_fill <= 2'd0;
      n_bm <= 2'd0;
      n_val <= 2'd0;
      n_pop <= 2'd0;
      for (int b = 0; b < 2; b++) begin
        g_rows[b] <= 9'd0;
        g_words[b] <= 9'd0;
        g_bytes[b] <= 14'd0;
      end
    end else begin
      n_fill <= n_fill + 2'(fill_done);
      n_bm <= n_bm + 2'(bm_last_read);
      n_val <= n_val + 2'(val_done);
      n_pop <= n_pop + 2'(pop_last);
      for (int b = 0; b < 2; b++) begin
        if (fill_done && ft == b[0]) begin
          g_rows[b] <= {busy_proof_env.fill_tiles, 6'd0} + 9'd64;
          g_words[b] <= busy_proof_env.fill_words;
          g_bytes[b] <= busy_proof_env.fill_byte_count;
        end else if (pop && u_fetch.bitmap_head_tag == b[0]) begin
          g_rows[b] <= g_rows[b] - 9'd1;
          g_words[b] <= g_words[b] - 9'(u_fetch.value_pop);
          g_bytes[b] <= g_bytes[b] - 14'(u_fetch.bitmap_head_count);
        end
      end
    end
  end

  // bytes of the fill after each row in flight, taken when the row is read
  logic [13:0] rem_f1, rem_f2;
  logic [13:0] rem_q [6];

  always_ff @(posedge clk) begin
    if (u_fetch.bitmap_read) rem_f1 <= busy_proof_env.bytes_left_q[u_fetch.bitmap_buffer_q] - 14'(busy_proof_env.row_count);
    if (u_fetch.f1_bitmap_valid_q) rem_f2 <= rem_f1;
    for (int e = 0; e < 6; e++) begin
      if (u_fetch.f2_bitmap_valid_q && u_fetch.bitmap_write_slot_q[e]) rem_q[e] <= rem_f2;
    end
  end

  // rows in flight, oldest first: bitmap queue from its read slot, then F2, then F1
  logic [2:0] ridx;
  logic       r_valid [8];
  logic       r_tag [8];
  logic       r_last [8];
  logic [6:0] r_cnt [8];
  logic [3:0] rows_total;

  always_comb begin
    ridx = 3'd0;
    for (int s = 0; s < 6; s++) if (u_fetch.bitmap_read_slot_q[s]) ridx = 3'(s);
    rows_total = 4'(u_fetch.bitmap_entries_q) + 4'(u_fetch.f2_bitmap_valid_q) + 4'(u_fetch.f1_bitmap_valid_q);
    for (int k = 0; k < 8; k++) begin
      int s;
      s = int'(ridx) + k;
      if (s >= 6) s = s - 6;
      if (s >= 6) s = s - 6;
      r_valid[k] = 1'b0;
      r_tag[k] = 1'b0;
      r_last[k] = 1'b0;
      r_cnt[k] = 7'd0;
      if (k < int'(u_fetch.bitmap_entries_q)) begin
        r_valid[k] = 1'b1;
        r_tag[k] = u_fetch.bitmap_entry_tag_q[s];
        r_last[k] = u_fetch.bitmap_entry_last_q[s];
        r_cnt[k] = u_fetch.bitmap_entry_count_q[s];
      end else if (k == int'(u_fetch.bitmap_entries_q) && u_fetch.f2_bitmap_valid_q) begin
        r_valid[k] = 1'b1;
        r_tag[k] = u_fetch.f2_bitmap_tag_q;
        r_last[k] = u_fetch.f2_bitmap_last_q;
        r_cnt[k] = u_fetch.f2_bitmap_count;
      end else if (k == int'(u_fetch.bitmap_entries_q) + int'(u_fetch.f2_bitmap_valid_q) && u_fetch.f1_bitmap_valid_q) begin
        r_valid[k] = 1'b1;
        r_tag[k] = u_fetch.f1_bitmap_tag_q;
        r_last[k] = u_fetch.f1_bitmap_last_q;
        r_cnt[k] = busy_proof_env.row_count_q;
      end
    end
  end

  logic [3:0] bitmap_write_index;
  always_comb begin
    bitmap_write_index = 4'(ridx) + 4'(u_fetch.bitmap_entries_q);
    if (bitmap_write_index >= 4'd6) bitmap_write_index = bitmap_write_index - 4'd6;
  end

  // words in flight, oldest first: value queue from its read slot, then F1
  logic [2:0] vidx;
  logic       w_valid [9];
  logic       w_tag [9];
  logic [3:0] words_total;
  logic       entry_tag [8];

  assign entry_tag[0] = u_fetch.g_value_entry[0].entry_tag_q;
  assign entry_tag[1] = u_fetch.g_value_entry[1].entry_tag_q;
  assign entry_tag[2] = u_fetch.g_value_entry[2].entry_tag_q;
  assign entry_tag[3] = u_fetch.g_value_entry[3].entry_tag_q;
  assign entry_tag[4] = u_fetch.g_value_entry[4].entry_tag_q;
  assign entry_tag[5] = u_fetch.g_value_entry[5].entry_tag_q;
  assign entry_tag[6] = u_fetch.g_value_entry[6].entry_tag_q;
  assign entry_tag[7] = u_fetch.g_value_entry[7].entry_tag_q;

  logic [2:0] widx;
  always_comb begin
    widx = 3'd0;
    vidx = 3'd0;
    for (int s = 0; s < 8; s++) if (u_fetch.value_read_slot_q[0][s]) vidx = 3'(s);
    words_total = u_fetch.value_count_q + 4'(u_fetch.f1_value_valid_q);
    for (int k = 0; k < 9; k++) begin
      w_valid[k] = 1'b0;
      w_tag[k] = 1'b0;
      if (k < int'(u_fetch.value_count_q)) begin
        w_valid[k] = 1'b1;
        widx = vidx + 3'(k);
        w_tag[k] = entry_tag[widx];
      end else if (k == int'(u_fetch.value_count_q) && u_fetch.f1_value_valid_q) begin
        w_valid[k] = 1'b1;
        w_tag[k] = u_fetch.f1_value_tag_q;
      end
    end
  end

  // per buffer counts
  wire pb = n_pop[0];
  wire [1:0] live_fills = n_fill - n_pop;
  logic [3:0] rows_of [2];
  logic [3:0] words_of [2];
  logic [3:0] rows_pb_prefix;
  logic [3:0] words_pb_prefix;
  logic       rows_sorted, words_sorted;
  logic       lasts_right;
  logic       counts_fit;
  logic       rems_right;
  logic       slot_valid [6];
  logic       youngest_valid, youngest_tag;
  logic [2:0] ywi;
  always_comb begin
    logic [4:0] sum;
    sum = 5'(ridx) + 5'(u_fetch.bitmap_entries_q) + 5'd5;
    if (sum >= 5'd12) sum = sum - 5'd12;
    else if (sum >= 5'd6) sum = sum - 5'd6;
    ywi = 3'(sum);
  end
  logic [14:0] first_bytes [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rows_of[b] = 4'd0;
      words_of[b] = 4'd0;
    end
    rows_pb_prefix = 4'd0;
    words_pb_prefix = 4'd0;
    rows_sorted = 1'b1;
    words_sorted = 1'b1;
    // counts by queue slot
    for (int e = 0; e < 6; e++) begin
      logic [3:0] offset;
      offset = 4'(e) + 4'd6 - 4'(ridx);
      if (offset >= 4'd6) offset = offset - 4'd6;
      if (offset < 4'(u_fetch.bitmap_entries_q)) begin
        rows_of[u_fetch.bitmap_entry_tag_q[e]] = rows_of[u_fetch.bitmap_entry_tag_q[e]] + 4'd1;
      end
    end
    if (u_fetch.f2_bitmap_valid_q) begin
      rows_of[u_fetch.f2_bitmap_tag_q] = rows_of[u_fetch.f2_bitmap_tag_q] + 4'd1;
    end
    if (u_fetch.f1_bitmap_valid_q) begin
      rows_of[u_fetch.f1_bitmap_tag_q] = rows_of[u_fetch.f1_bitmap_tag_q] + 4'd1;
    end
    for (int e = 0; e < 8; e++) begin
      if (3'(3'(e) - vidx) < 3'(u_fetch.value_count_q) || u_fetch.value_count_q == 4'd8) begin
        words_of[entry_tag[e]] = words_of[entry_tag[e]] + 4'd1;
      end
    end
    if (u_fetch.f1_value_valid_q) begin
      words_of[u_fetch.f1_value_tag_q] = words_of[u_fetch.f1_value_tag_q] + 4'd1;
    end
    for (int k = 0; k < 8; k++) begin
      if (r_valid[k]) begin
        if (r_tag[k] == pb && rows_pb_prefix == 4'(k)) rows_pb_prefix = rows_pb_prefix + 4'd1;
        if (r_tag[k] == pb && rows_pb_prefix != 4'(k + 1)) rows_sorted = 1'b0;
      end
    end
    for (int k = 0; k < 9; k++) begin
      if (w_valid[k]) begin
        if (w_tag[k] == pb && words_pb_prefix == 4'(k)) words_pb_prefix = words_pb_prefix + 4'd1;
        if (w_tag[k] == pb && words_pb_prefix != 4'(k + 1)) words_sorted = 1'b0;
      end
    end
    // within a fill a row's remainder is the next row's count and remainder; the youngest row
    // of a fill has the fill's bytes left, and a fill's oldest row gives its bytes not popped
    rems_right = 1'b1;
    for (int b = 0; b < 2; b++) first_bytes[b] = 15'(busy_proof_env.bytes_left_q[b]);
    for (int e = 0; e < 6; e++) begin
      logic [3:0] off;
      logic       nv, ntag, pv, ptag;
      logic [6:0] ncnt;
      logic [13:0] nrem;
      off = 4'(e) + 4'd6 - 4'(ridx);
      if (off >= 4'd6) off = off - 4'd6;
      slot_valid[e] = off < 4'(u_fetch.bitmap_entries_q);
      if (off + 4'd1 < 4'(u_fetch.bitmap_entries_q)) begin
        nv = 1'b1;
        ntag = u_fetch.bitmap_entry_tag_q[(e + 1) % 6];
        ncnt = u_fetch.bitmap_entry_count_q[(e + 1) % 6];
        nrem = rem_q[(e + 1) % 6];
      end else if (u_fetch.f2_bitmap_valid_q) begin
        nv = 1'b1;
        ntag = u_fetch.f2_bitmap_tag_q;
        ncnt = u_fetch.f2_bitmap_count;
        nrem = rem_f2;
      end else if (u_fetch.f1_bitmap_valid_q) begin
        nv = 1'b1;
        ntag = u_fetch.f1_bitmap_tag_q;
        ncnt = busy_proof_env.row_count_q;
        nrem = rem_f1;
      end else begin
        nv = 1'b0;
        ntag = 1'b0;
        ncnt = 7'd0;
        nrem = 14'd0;
      end
      pv = off != 4'd0;
      ptag = u_fetch.bitmap_entry_tag_q[(e + 5) % 6];
      if (slot_valid[e]) begin
        if (nv && ntag == u_fetch.bitmap_entry_tag_q[e]) begin
          if (15'(rem_q[e]) != 15'(ncnt) + 15'(nrem)) rems_right = 1'b0;
        end else begin
          if (rem_q[e] != busy_proof_env.bytes_left_q[u_fetch.bitmap_entry_tag_q[e]]) rems_right = 1'b0;
        end
        if (!pv || ptag != u_fetch.bitmap_entry_tag_q[e]) begin
          first_bytes[u_fetch.bitmap_entry_tag_q[e]] = 15'(u_fetch.bitmap_entry_count_q[e]) + 15'(rem_q[e]);
        end
      end
    end
    youngest_valid = u_fetch.bitmap_entries_q != 3'd0;
    youngest_tag = u_fetch.bitmap_entry_tag_q[ywi];
    if (u_fetch.f2_bitmap_valid_q) begin
      if (u_fetch.f1_bitmap_valid_q && u_fetch.f1_bitmap_tag_q == u_fetch.f2_bitmap_tag_q) begin
        if (15'(rem_f2) != 15'(busy_proof_env.row_count_q) + 15'(rem_f1)) rems_right = 1'b0;
      end else begin
        if (rem_f2 != busy_proof_env.bytes_left_q[u_fetch.f2_bitmap_tag_q]) rems_right = 1'b0;
      end
      if (!youngest_valid || youngest_tag != u_fetch.f2_bitmap_tag_q) begin
        first_bytes[u_fetch.f2_bitmap_tag_q] = 15'(u_fetch.f2_bitmap_count) + 15'(rem_f2);
      end
    end
    if (u_fetch.f1_bitmap_valid_q) begin
      if (rem_f1 != busy_proof_env.bytes_left_q[u_fetch.f1_bitmap_tag_q]) rems_right = 1'b0;
      if (u_fetch.f2_bitmap_valid_q ? u_fetch.f2_bitmap_tag_q != u_fetch.f1_bitmap_tag_q
                                    : (!youngest_valid || youngest_tag != u_fetch.f1_bitmap_tag_q)) begin
        first_bytes[u_fetch.f1_bitmap_tag_q] = 15'(busy_proof_env.row_count_q) + 15'(rem_f1);
      end
    end
    counts_fit = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (r_valid[k] && r_cnt[k] > 7'd64) counts_fit = 1'b0;
    end
    lasts_right = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (r_valid[k] && r_last[k] != (r_tag[k] == pb && 4'(k + 1) == rows_pb_prefix && n_bm == n_pop + 2'd1)) begin
        lasts_right = 1'b0;
      end
    end
  end

  // the fill each buffer holds
  logic       live [2];
  logic [1:0] fill_of [2];
  logic [8:0] total_rows [2];
  logic [8:0] fill_word_count [2];
  logic [8:0] rows_unread [2];
  logic [8:0] words_unread [2];
  logic [4:0] pointer_of [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_of[b] = (b[0] == pb) ? n_pop : n_pop + 2'd1;
      live[b] = (b[0] == pb) ? live_fills != 2'd0 : live_fills == 2'd2;
      total_rows[b] = {u_fetch.fill_tiles_q[b], 6'd0} + 9'd64;
      fill_word_count[b] = u_fetch.fill_has_words_q[b] ? 9'(u_fetch.fill_last_word_q[b]) + 9'd1 : 9'd0;
      if (2'(fill_of[b] - n_pop) < 2'(n_bm - n_pop)) rows_unread[b] = 9'd0;
      else if (fill_of[b] == n_bm) rows_unread[b] = total_rows[b] - 9'(u_fetch.bitmap_address_q);
      else rows_unread[b] = total_rows[b];
      if (2'(fill_of[b] - n_pop) < 2'(n_val - n_pop)) words_unread[b] = 9'd0;
      else if (fill_of[b] == n_val) words_unread[b] = fill_word_count[b] - 9'(u_fetch.value_address_q);
      else words_unread[b] = fill_word_count[b];
      pointer_of[b] = (b[0] == pb) ? u_realign.pointer_q : 5'd0;
    end
  end

  // cycles of work left in the older fill once both streams have passed it
  logic [4:0] drain_measure;
  always_comb begin
    drain_measure = 5'(rows_of[pb])
                  + ((u_fetch.f1_bitmap_valid_q && u_fetch.f1_bitmap_tag_q == pb) ? 5'd2 : 5'd0)
                  + ((u_fetch.f2_bitmap_valid_q && u_fetch.f2_bitmap_tag_q == pb) ? 5'd1 : 5'd0)
                  + ((u_fetch.f1_value_valid_q && u_fetch.f1_value_tag_q == pb) ? 5'd1 : 5'd0);
  end

  // judged from the first reset edge on, which includes the reset state
  logic armed = 1'b0;
  always_ff @(posedge clk) if (reset) armed <= 1'b1;
  wire on = armed;

  wire [3:0] W = words_total;
  wire [3:0] R = rows_total;
  wire bb = u_fetch.bitmap_buffer_q;
  wire vb = u_fetch.value_buffer_q;

  localparam int LEMMAS = 45;
  localparam int PROPERTY = 42;
  logic [LEMMAS-1:0] ok, ok_q;

  always_comb begin
    ok = '1;
    if (on) begin
      // sequence
      ok[0] = ok[0] & (2'(n_fill - n_pop) <= 2'd2);
      ok[1] = ok[1] & (2'(n_bm - n_pop) <= 2'(n_fill - n_pop));
      ok[2] = ok[2] & (2'(n_val - n_pop) <= 2'(n_fill - n_pop));
      ok[3] = ok[3] & (2'(n_bm - n_pop) <= 2'd1);
      ok[4] = ok[4] & (ft == n_fill[0] && bb == n_bm[0] && vb == n_val[0]);
      ok[5] = ok[5] & (u_fetch.pending_bitmap_q[bb] == (n_fill != n_bm) && u_fetch.pending_bitmap_q[!bb] == (2'(n_fill - n_bm) == 2'd2));
      ok[6] = ok[6] & (u_fetch.pending_value_q[vb] == (n_fill != n_val) && u_fetch.pending_value_q[!vb] == (2'(n_fill - n_val) == 2'd2));
      ok[7] = ok[7] & ((n_val != n_fill || u_fetch.value_address_q == 8'd0)
                              && (n_bm != n_fill || u_fetch.bitmap_address_q == 8'd0));
      ok[8] = ok[8] & (live_fills != 2'd0 || u_realign.pointer_q == 5'd0);

      // credits and queues
      ok[9] = ok[9] & (4'(u_fetch.bitmap_credit_used_q) == 4'(u_fetch.f1_bitmap_valid_q) + 4'(u_fetch.f2_bitmap_valid_q)
                                 + 4'(u_fetch.bitmap_entries_q) + 4'(u_fetch.bitmap_pop_q));
      ok[10] = ok[10] & (5'(u_fetch.value_credit_used_q) == 5'(u_fetch.f1_value_valid_q) + 5'(u_fetch.value_count_q)
                                + 5'(u_fetch.value_pop_q));
      ok[11] = ok[11] & (u_fetch.value_credit_used_q <= 4'd8 && u_fetch.bitmap_credit_used_q <= 3'd6);
      ok[12] = ok[12] & (u_fetch.bitmap_entries_q <= 3'd6 && u_fetch.value_count_q <= 4'd8);
      ok[13] = ok[13] & (u_fetch.bitmap_read_slot_q == 6'(1 << ridx)
                              && u_fetch.bitmap_write_slot_q == 6'(1 << bitmap_write_index));
      ok[14] = ok[14] & (u_fetch.value_read_slot_q[0] == 8'(1 << vidx)
                             && u_fetch.value_read_slot_q[1] == u_fetch.value_read_slot_q[0]
                             && u_fetch.value_read_slot_q[2] == u_fetch.value_read_slot_q[0]
                             && u_fetch.value_read_slot_q[3] == u_fetch.value_read_slot_q[0]
                             && u_fetch.value_write_slot_q == 8'(1 << 3'(vidx + 3'(u_fetch.value_count_q))));
      ok[15] = ok[15] & (counts_fit);
      ok[16] = ok[16] & (rems_right);
      ok[17] = ok[17] & (!u_fetch.f1_bitmap_valid_q || busy_proof_env.row_count_q <= 7'd64);

      // in-flight rows and words, in fill order
      ok[18] = ok[18] & (rows_sorted && rows_of[pb] == rows_pb_prefix);
      ok[19] = ok[19] & (words_sorted && words_of[pb] == words_pb_prefix);
      ok[20] = ok[20] & (lasts_right);
      ok[21] = ok[21] & (n_bm == n_pop + 2'd1 ? 9'(rows_of[!pb]) == 9'(u_fetch.bitmap_address_q) : rows_of[!pb] == 4'd0);
      ok[22] = ok[22] & (n_bm != n_pop + 2'd1 || live_fills != 2'd0);
      ok[23] = ok[23] & (words_of[!pb] == 4'd0 || n_val != n_pop);

      // accounting per buffer
      for (int b = 0; b < 2; b++) begin
        if (!live[b]) begin
          ok[24] = ok[24] & (g_rows[b] == 9'd0 && g_words[b] == 9'd0 && g_bytes[b] == 14'd0
                          && rows_of[b] == 4'd0 && words_of[b] == 4'd0
                          && busy_proof_env.bytes_left_q[b] == 14'd0 && busy_proof_env.rows_left_q[b] == 9'd0);
        end else begin
          ok[25] = ok[25] & (10'(g_rows[b]) == 10'(rows_unread[b]) + 10'(rows_of[b]));
          ok[26] = ok[26] & (busy_proof_env.rows_left_q[b] == rows_unread[b]);
          ok[27] = ok[27] & (b[0] != pb || 15'(g_bytes[b]) == first_bytes[b]);
          ok[44] = ok[44] & (g_bytes[b] <= 14'd8192);
          ok[43] = ok[43] & (b[0] == pb || 15'(g_bytes[b]) == first_bytes[b]);
          ok[28] = ok[28] & (10'(g_words[b]) == 10'(words_unread[b]) + 10'(words_of[b]));
          ok[29] = ok[29] & (15'(g_words[b]) * 15'd32 >= 15'(pointer_of[b]) + 15'(g_bytes[b])
                          && 15'(g_words[b]) * 15'd32 < 15'(pointer_of[b]) + 15'(g_bytes[b]) + 15'd32
                          || (g_words[b] == 9'd0 && pointer_of[b] == 5'd0 && g_bytes[b] == 14'd0));
          ok[30] = ok[30] & (15'(busy_proof_env.bytes_left_q[b]) <= {busy_proof_env.rows_left_q[b], 6'd0});
          ok[31] = ok[31] & (g_rows[b] != 9'd0 && g_rows[b] <= total_rows[b] && g_words[b] <= fill_word_count[b]);
          ok[32] = ok[32] & (fill_word_count[b] <= 9'd256
                  && (fill_of[b] != n_val || 9'(u_fetch.value_address_q) < fill_word_count[b]
                      || (fill_word_count[b] == 9'd0 && u_fetch.value_address_q == 8'd0)));
          ok[33] = ok[33] & (fill_of[b] != n_bm || 9'(u_fetch.bitmap_address_q) < total_rows[b]);
        end
      end

      // drain of the older fill once its buffer is free, against the least fill time
      ok[34] = ok[34] & (!(live_fills == 2'd2 && (n_bm == n_pop || n_val == n_pop)) || busy_proof_env.fill_wait_q == 5'd0);
      ok[35] = ok[35] & (!(live_fills == 2'd2 && n_bm != n_pop && n_val != n_pop)
                       || 6'(drain_measure) + 6'(busy_proof_env.fill_wait_q) <= 6'd12);

      // tile rows follow the popped rows
      ok[36] = ok[36] & (u_tiles.write_row_q == 6'((live[pb] ? total_rows[pb] - g_rows[pb] : 9'd0)
                                                  - 9'(u_realign.realign_valid_q) - 9'(u_expand.e1_valid_q)
                                                  - 9'(u_expand.row_valid_q)));
      ok[37] = ok[37] & (u_tiles.write_row_q == 6'd0
                          || (!u_tiles.tile_ready_q[u_tiles.write_tile_q]
                              && !(u_tiles.access_valid_q && u_tiles.access_tile_q == u_tiles.write_tile_q)));

      // started flags
      for (int b = 0; b < 2; b++) begin
        if (live[b]) begin
          ok[38] = ok[38] & (u_fetch.started_q[b] == (rows_unread[b] != total_rows[b] || words_unread[b] != fill_word_count[b]));
        end
      end
      ok[39] = ok[39] & (!(live_fills == 2'd2 && n_bm == n_pop && !u_fetch.started_q[pb])
                                 || (R == 4'd0 && W == 4'd0 && !u_fetch.started_q[!pb]));

      // the states around the property
      ok[40] = ok[40] & (!(W != 4'd0 && R == 4'd0)
                            || (u_realign.realign_valid_q && u_fetch.pending_bitmap_q[bb] && u_fetch.started_q[bb]));
      ok[41] = ok[41] & (!(W == 4'd0 && R == 4'd0 && u_fetch.pending_value_q[vb] && u_fetch.fill_has_words_q[vb])
                             || (u_fetch.pending_bitmap_q[bb] && (!u_fetch.started_q[vb] || u_fetch.started_q[bb])));

      // the property: value words in flight come with a row in flight
      ok[42] = ok[42] & (!(u_fetch.value_count_q != 4'd0 && !u_fetch.f1_bitmap_valid_q && !u_fetch.f2_bitmap_valid_q
                        && !u_fetch.bitmap_head_valid && !u_fetch.f1_value_valid_q && !busy_proof_env.pipeline_busy));
    end
  end

  // each lemma is asserted, assumed in every step, or assumed one clock edge late; the last lets
  // one check take a later lemma as true before the edge and not after it
  always_ff @(posedge clk) ok_q <= ok;

  for (genvar i = 0; i < LEMMAS; i++) begin : g_lemma
    if (CHECK[i]) begin : g_check
      always_comb assert (ok[i]);
    end else if (ASSUME[i]) begin : g_assume
      always_comb assume (ok[i]);
    end else if (ASSUME_PAST[i]) begin : g_assume_past
      always_comb assume (ok_q[i]);
    end
  end

endmodule

