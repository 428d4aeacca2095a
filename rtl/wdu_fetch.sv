module wdu_fetch #(
  parameter int VQ_DEPTH = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         enable,

  input  logic         fill_done,
  input  logic         fill_done_buffer,
  input  logic [1:0]   fill_done_tiles,
  input  logic [8:0]   fill_done_words,
  output logic [1:0]   buffer_busy,

  output logic         bitmap_read,
  output logic         bitmap_read_buffer,
  output logic [7:0]   bitmap_read_address,
  input  logic [63:0]  bitmap_read_data,
  output logic         value_read,
  output logic         value_read_buffer,
  output logic [7:0]   value_read_address,
  input  logic [255:0] value_read_data,

  output logic         bitmap_head_valid,
  output logic [63:0]  bitmap_head,
  output logic [6:0]   bitmap_head_count,
  output logic         bitmap_head_last,
  output logic         bitmap_head_tag,
  input  logic         bitmap_pop,

  output logic [3:0]   value_count,
  output logic         value_arriving,
  output logic [767:0] value_head,
  output logic [2:0]   value_head_tag,
  input  logic [1:0]   value_pop,

  input  logic         pipeline_busy,
  output logic         busy
);

  localparam int BITMAP_DEPTH = 6;
  localparam int HEAD_COPIES = 4;
  localparam int SLICE_BITS = 256 / HEAD_COPIES;

  // fill bookkeeping
  logic [1:0]   pending_bitmap_q;
  logic [1:0]   pending_value_q;
  logic [1:0]   started_q;
  logic [1:0]   fill_tiles_q [2];
  logic [7:0]   fill_last_word_q [2];
  logic [1:0]   fill_has_words_q;

  // bitmap stream
  logic         bitmap_buffer_q;
  logic [7:0]   bitmap_address_q;
  logic         bitmap_may_start;
  logic         bitmap_last_row;
  logic [2:0]   bitmap_credit_used_q;
  logic         bitmap_pop_q;

  // value stream
  logic         value_buffer_q;
  logic [7:0]   value_address_q;
  logic         value_may_start;
  logic         value_skip;
  logic         value_last_word;
  logic [3:0]   value_credit_used_q;
  logic [1:0]   value_pop_q;

  // bitmap pipeline F1, F2
  logic         f1_bitmap_valid_q;
  logic         f1_bitmap_last_q;
  logic         f1_bitmap_tag_q;
  logic         f2_bitmap_valid_q;
  logic         f2_bitmap_last_q;
  logic         f2_bitmap_tag_q;
  logic [63:0]  f2_bitmap_q;
  logic [6:0]   f2_bitmap_count;

  // bitmap queue
  logic [63:0]  bitmap_entry_q [BITMAP_DEPTH];
  logic [6:0]   bitmap_entry_count_q [BITMAP_DEPTH];
  logic         bitmap_entry_last_q [BITMAP_DEPTH];
  logic         bitmap_entry_tag_q [BITMAP_DEPTH];
  logic [BITMAP_DEPTH-1:0] bitmap_write_slot_q;
  logic [BITMAP_DEPTH-1:0] bitmap_read_slot_q;
  logic [2:0]   bitmap_entries_q;

  // value queue
  logic         f1_value_valid_q;
  logic         f1_value_tag_q;
  logic [VQ_DEPTH-1:0] value_write_slot_q;
  logic [VQ_DEPTH-1:0] value_read_slot_q [HEAD_COPIES];
  logic [255:0] value_entry [VQ_DEPTH];
  logic         value_entry_tag [VQ_DEPTH];
  logic [3:0]   value_count_q;

  function automatic logic [VQ_DEPTH-1:0] rotate_slot(input logic [VQ_DEPTH-1:0] slot, input int amount);
    logic [VQ_DEPTH-1:0] result;
    for (int e = 0; e < VQ_DEPTH; e++) begin
      result[(e + amount) % VQ_DEPTH] = slot[e];
    end
    return result;
  endfunction

  function automatic logic [BITMAP_DEPTH-1:0] advance_bitmap_slot(input logic [BITMAP_DEPTH-1:0] slot);
    return {slot[BITMAP_DEPTH-2:0], slot[BITMAP_DEPTH-1]};
  endfunction

  // buffer state
  assign buffer_busy = pending_bitmap_q | pending_value_q;

  always_ff @(posedge clk) begin
    if (fill_done) begin
      fill_tiles_q[fill_done_buffer] <= fill_done_tiles;
      fill_last_word_q[fill_done_buffer] <= 8'(fill_done_words - 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_has_words_q <= 2'b00;
    end else if (fill_done) begin
      fill_has_words_q[fill_done_buffer] <= fill_done_words != 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_bitmap_q <= 2'b00;
      pending_value_q <= 2'b00;
      started_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_done && fill_done_buffer == b[0]) begin
          pending_bitmap_q[b] <= 1'b1;
          pending_value_q[b] <= 1'b1;
          started_q[b] <= 1'b0;
        end else begin
          if (bitmap_read && bitmap_last_row && bitmap_buffer_q == b[0]) begin
            pending_bitmap_q[b] <= 1'b0;
          end
          if ((value_skip || (value_read && value_last_word)) && value_buffer_q == b[0]) begin
            pending_value_q[b] <= 1'b0;
          end
          if (bitmap_read && bitmap_buffer_q == b[0]) begin
            started_q[b] <= 1'b1;
          end
        end
      end
    end
  end

  // bitmap read issue
  // a fill whose first bitmap has been read must finish even after enable
  // drops. The value stream runs ahead into the next fill's words, so its
  // reads do not start a fill.
  assign bitmap_may_start = enable || started_q[bitmap_buffer_q];
  assign bitmap_last_row = bitmap_address_q == {fill_tiles_q[bitmap_buffer_q], 6'h3f};
  assign bitmap_read = pending_bitmap_q[bitmap_buffer_q]
                    && bitmap_may_start
                    && bitmap_credit_used_q < 3'(BITMAP_DEPTH) + 3'(bitmap_pop_q);
  assign bitmap_read_buffer = bitmap_buffer_q;
  assign bitmap_read_address = bitmap_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bitmap_buffer_q <= 1'b0;
      bitmap_address_q <= 8'd0;
    end else if (bitmap_read) begin
      if (bitmap_last_row) begin
        bitmap_buffer_q <= !bitmap_buffer_q;
        bitmap_address_q <= 8'd0;
      end else begin
        bitmap_address_q <= bitmap_address_q + 8'd1;
      end
    end
  end

  // credits return from a registered copy of the pop, which keeps the pointer loop off the read enables
  always_ff @(posedge clk) begin
    if (reset) begin
      bitmap_pop_q <= 1'b0;
      bitmap_credit_used_q <= 3'd0;
    end else begin
      bitmap_pop_q <= bitmap_pop;
      bitmap_credit_used_q <= bitmap_credit_used_q + 3'(bitmap_read) - 3'(bitmap_pop_q);
    end
  end

  // value read issue
  assign value_may_start = enable || started_q[value_buffer_q];
  assign value_last_word = value_address_q == fill_last_word_q[value_buffer_q];
  assign value_skip = pending_value_q[value_buffer_q] && !fill_has_words_q[value_buffer_q];
  assign value_read = pending_value_q[value_buffer_q]
                   && fill_has_words_q[value_buffer_q]
                   && value_may_start
                   && value_credit_used_q < 4'(VQ_DEPTH) + 4'(value_pop_q);
  assign value_read_buffer = value_buffer_q;
  assign value_read_address = value_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      value_buffer_q <= 1'b0;
      value_address_q <= 8'd0;
    end else if (value_skip) begin
      value_buffer_q <= !value_buffer_q;
    end else if (value_read) begin
      if (value_last_word) begin
        value_buffer_q <= !value_buffer_q;
        value_address_q <= 8'd0;
      end else begin
        value_address_q <= value_address_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      value_pop_q <= 2'd0;
      value_credit_used_q <= 4'd0;
    end else begin
      value_pop_q <= value_pop;
      value_credit_used_q <= value_credit_used_q + 4'(value_read) - 4'(value_pop_q);
    end
  end

  // bitmap F1 and F2
  always_ff @(posedge clk) begin
    if (reset) begin
      f1_bitmap_valid_q <= 1'b0;
      f2_bitmap_valid_q <= 1'b0;
    end else begin
      f1_bitmap_valid_q <= bitmap_read;
      f2_bitmap_valid_q <= f1_bitmap_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_read) begin
      f1_bitmap_last_q <= bitmap_last_row;
      f1_bitmap_tag_q <= bitmap_buffer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_bitmap_valid_q) begin
      f2_bitmap_q <= bitmap_read_data;
      f2_bitmap_last_q <= f1_bitmap_last_q;
      f2_bitmap_tag_q <= f1_bitmap_tag_q;
    end
  end

  // F2 popcount
  always_comb begin
    logic [3:0] group_count [8];
    logic [4:0] pair_count [4];
    logic [5:0] quad_count [2];
    for (int g = 0; g < 8; g++) begin
      group_count[g] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        group_count[g] = group_count[g] + 4'(f2_bitmap_q[8 * g + i]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      pair_count[p] = 5'(group_count[2 * p]) + 5'(group_count[2 * p + 1]);
    end
    for (int q = 0; q < 2; q++) begin
      quad_count[q] = 6'(pair_count[2 * q]) + 6'(pair_count[2 * q + 1]);
    end
    f2_bitmap_count = 7'(quad_count[0]) + 7'(quad_count[1]);
  end

  // bitmap queue
  always_ff @(posedge clk) begin
    for (int e = 0; e < BITMAP_DEPTH; e++) begin
      if (f2_bitmap_valid_q && bitmap_write_slot_q[e]) begin
        bitmap_entry_q[e] <= f2_bitmap_q;
        bitmap_entry_count_q[e] <= f2_bitmap_count;
        bitmap_entry_last_q[e] <= f2_bitmap_last_q;
        bitmap_entry_tag_q[e] <= f2_bitmap_tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bitmap_write_slot_q <= BITMAP_DEPTH'(1);
      bitmap_read_slot_q <= BITMAP_DEPTH'(1);
      bitmap_entries_q <= 3'd0;
    end else begin
      if (f2_bitmap_valid_q) begin
        bitmap_write_slot_q <= advance_bitmap_slot(bitmap_write_slot_q);
      end
      if (bitmap_pop) begin
        bitmap_read_slot_q <= advance_bitmap_slot(bitmap_read_slot_q);
      end
      bitmap_entries_q <= bitmap_entries_q + 3'(f2_bitmap_valid_q) - 3'(bitmap_pop);
    end
  end

  always_comb begin
    bitmap_head = 64'd0;
    bitmap_head_count = 7'd0;
    bitmap_head_last = 1'b0;
    bitmap_head_tag = 1'b0;
    for (int e = 0; e < BITMAP_DEPTH; e++) begin
      bitmap_head = bitmap_head | ({64{bitmap_read_slot_q[e]}} & bitmap_entry_q[e]);
      bitmap_head_count = bitmap_head_count | ({7{bitmap_read_slot_q[e]}} & bitmap_entry_count_q[e]);
      bitmap_head_last = bitmap_head_last | (bitmap_read_slot_q[e] & bitmap_entry_last_q[e]);
      bitmap_head_tag = bitmap_head_tag | (bitmap_read_slot_q[e] & bitmap_entry_tag_q[e]);
    end
  end

  assign bitmap_head_valid = bitmap_entries_q != 3'd0;

  // value F1
  always_ff @(posedge clk) begin
    if (reset) begin
      f1_value_valid_q <= 1'b0;
    end else begin
      f1_value_valid_q <= value_read;
    end
  end

  always_ff @(posedge clk) begin
    if (value_read) begin
      f1_value_tag_q <= value_buffer_q;
    end
  end

  // value queue entries
  // the macro data goes straight to the entry flops, so each entry has its own gate
  for (genvar e = 0; e < VQ_DEPTH; e++) begin : g_value_entry
    logic         entry_clk;
    logic [255:0] entry_q;
    logic         entry_tag_q;

    wdu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (f1_value_valid_q && value_write_slot_q[e]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= value_read_data;
      entry_tag_q <= f1_value_tag_q;
    end

    assign value_entry[e] = entry_q;
    assign value_entry_tag[e] = entry_tag_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      value_write_slot_q <= VQ_DEPTH'(1);
    end else if (f1_value_valid_q) begin
      value_write_slot_q <= rotate_slot(value_write_slot_q, 1);
    end
  end

  // value queue head, replicated read slot
  always_ff @(posedge clk) begin
    for (int c = 0; c < HEAD_COPIES; c++) begin
      if (reset) begin
        value_read_slot_q[c] <= VQ_DEPTH'(1);
      end else begin
        case (value_pop)
          2'd1: value_read_slot_q[c] <= rotate_slot(value_read_slot_q[c], 1);
          2'd2: value_read_slot_q[c] <= rotate_slot(value_read_slot_q[c], 2);
          2'd3: value_read_slot_q[c] <= rotate_slot(value_read_slot_q[c], 3);
          default: value_read_slot_q[c] <= value_read_slot_q[c];
        endcase
      end
    end
  end

  always_comb begin
    logic [VQ_DEPTH-1:0] slot;
    value_head = 768'd0;
    for (int w = 0; w < 3; w++) begin
      for (int c = 0; c < HEAD_COPIES; c++) begin
        slot = rotate_slot(value_read_slot_q[c], w);
        for (int e = 0; e < VQ_DEPTH; e++) begin
          value_head[256 * w + SLICE_BITS * c +: SLICE_BITS] = value_head[256 * w + SLICE_BITS * c +: SLICE_BITS]
                                                             | ({SLICE_BITS{slot[e]}} & value_entry[e][SLICE_BITS * c +: SLICE_BITS]);
        end
      end
    end
  end

  always_comb begin
    logic [VQ_DEPTH-1:0] slot;
    value_head_tag = 3'd0;
    for (int w = 0; w < 3; w++) begin
      slot = rotate_slot(value_read_slot_q[0], w);
      for (int e = 0; e < VQ_DEPTH; e++) begin
        value_head_tag[w] = value_head_tag[w] | (slot[e] & value_entry_tag[e]);
      end
    end
  end

  // value count, the pop selects among precomputed sums
  always_ff @(posedge clk) begin
    if (reset) begin
      value_count_q <= 4'd0;
    end else begin
      case (value_pop)
        2'd1: value_count_q <= value_count_q + 4'(f1_value_valid_q) - 4'd1;
        2'd2: value_count_q <= value_count_q + 4'(f1_value_valid_q) - 4'd2;
        2'd3: value_count_q <= value_count_q + 4'(f1_value_valid_q) - 4'd3;
        default: value_count_q <= value_count_q + 4'(f1_value_valid_q);
      endcase
    end
  end

  assign value_count = value_count_q;
  assign value_arriving = f1_value_valid_q;

  assign busy = f1_bitmap_valid_q
             || f2_bitmap_valid_q
             || bitmap_head_valid
             || f1_value_valid_q
             || value_count_q != 4'd0
             || pipeline_busy;

  // queue bounds
  // judged only after a first reset cycle, because a random start state breaks
  // them before reset has acted. A shift leaves the state undefined until the
  // next reset, so test mode disarms them.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en || scan_mode) reset_seen <= 1'b0;
    else if (reset) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!bitmap_pop || bitmap_head_valid);
      assert (4'(value_pop) <= value_count_q);
      assert (value_credit_used_q <= 4'(VQ_DEPTH));
      assert (bitmap_credit_used_q <= 3'(BITMAP_DEPTH));
    end
  end

endmodule
