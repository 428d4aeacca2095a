module wdu_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         control_valid,

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic         dma_kind,
  input  logic         dma_last,
  input  logic [255:0] dma_data,

  output logic         bitmap_write,
  output logic         bitmap_write_buffer,
  output logic [7:0]   bitmap_write_address,
  output logic [63:0]  bitmap_write_data,
  output logic         value_write,
  output logic         value_write_buffer,
  output logic [7:0]   value_write_address,
  output logic [255:0] value_write_data,

  output logic         fill_done,
  output logic         fill_done_buffer,
  output logic [1:0]   fill_done_tiles,
  output logic [8:0]   fill_done_words,
  input  logic [1:0]   buffer_busy,

  output logic [15:0]  good_fill_count,
  output logic [15:0]  bad_fill_count,
  output logic [1:0]   buffer_full
);

  localparam int BITMAP_CAPACITY = 64;
  localparam int VALUE_CAPACITY = 256;

  logic         ready_q;
  logic         accept;
  logic         accept_bitmap;
  logic         accept_value;
  logic         beat_clk;
  logic [255:0] beat_q;
  logic [1:0]   holdoff_q;
  logic         target_q;
  logic         last_pending_q;

  logic [6:0]   bitmap_beats_q;
  logic [8:0]   value_beats_q;
  logic [14:0]  nonzero_q;

  logic         stage_active_q;
  logic [1:0]   stage_row_q;
  logic [7:0]   bitmap_address_q;
  logic [63:0]  stage_row_data;
  logic [1:0]   pair_count [32];
  logic [2:0]   nibble_count [16];
  logic [3:0]   byte_count [8];
  logic [4:0]   half_word_count [4];
  logic [5:0]   word_count [2];
  logic [6:0]   row_popcount;
  logic [6:0]   popcount_q;
  logic         popcount_valid_q;

  logic         value_write_q;
  logic [7:0]   value_address_q;

  logic         check;
  logic [9:0]   words_needed;
  logic         bitmap_beats_good;
  logic         value_beats_good;
  logic         fill_good;

  logic         fill_done_q;
  logic         fill_done_buffer_q;
  logic [1:0]   fill_done_tiles_q;
  logic [8:0]   fill_done_words_q;
  logic [15:0]  good_fill_count_q;
  logic [15:0]  bad_fill_count_q;

  // handshake
  // reset masks the port in its first cycle, before ready_q has cleared
  assign dma_ready = ready_q && !reset;
  assign accept = dma_valid && dma_ready;
  assign accept_bitmap = accept && !dma_kind;
  assign accept_value = accept && dma_kind;

  // ready for the next cycle
  // last_pending_q keeps it low through the fill_done cycle, while buffer_busy
  // does not yet show the new fill
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= control_valid
              && !accept_bitmap
              && !holdoff_q[1]
              && !(accept && dma_last)
              && !last_pending_q
              && !buffer_busy[target_q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff_q <= 2'd0;
    end else if (accept_bitmap) begin
      holdoff_q <= 2'd3;
    end else if (holdoff_q != 2'd0) begin
      holdoff_q <= holdoff_q - 2'd1;
    end
  end

  // beat register
  // it takes the port's data in every cycle with ready_q set, and only a beat that was accepted is read, so the
  // gate's enable comes from a register and not from dma_valid, which arrives late in the cycle
  wdu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= dma_data;
  end

  // bitmap staging, one macro row a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_active_q <= 1'b0;
      stage_row_q <= 2'd0;
    end else if (accept_bitmap) begin
      stage_active_q <= bitmap_beats_q < 7'(BITMAP_CAPACITY);
      stage_row_q <= 2'd0;
    end else if (stage_active_q) begin
      stage_active_q <= stage_row_q != 2'd3;
      stage_row_q <= stage_row_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_bitmap) begin
      bitmap_address_q <= {bitmap_beats_q[5:0], 2'b00};
    end else if (stage_active_q) begin
      bitmap_address_q <= bitmap_address_q + 8'd1;
    end
  end

  always_comb begin
    case (stage_row_q)
      2'd0: stage_row_data = beat_q[63:0];
      2'd1: stage_row_data = beat_q[127:64];
      2'd2: stage_row_data = beat_q[191:128];
      default: stage_row_data = beat_q[255:192];
    endcase
  end

  assign bitmap_write = stage_active_q;
  assign bitmap_write_buffer = target_q;
  assign bitmap_write_address = bitmap_address_q;
  assign bitmap_write_data = stage_row_data;

  // value words go straight to the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      value_write_q <= 1'b0;
    end else begin
      value_write_q <= accept_value && value_beats_q < 9'(VALUE_CAPACITY);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_value) begin
      value_address_q <= value_beats_q[7:0];
    end
  end

  assign value_write = value_write_q;
  assign value_write_buffer = target_q;
  assign value_write_address = value_address_q;
  assign value_write_data = beat_q;

  // row popcount, accumulated a cycle later
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pair_count[i] = 2'(stage_row_data[2 * i]) + 2'(stage_row_data[2 * i + 1]);
    end
    for (int i = 0; i < 16; i++) begin
      nibble_count[i] = 3'(pair_count[2 * i]) + 3'(pair_count[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      byte_count[i] = 4'(nibble_count[2 * i]) + 4'(nibble_count[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      half_word_count[i] = 5'(byte_count[2 * i]) + 5'(byte_count[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      word_count[i] = 6'(half_word_count[2 * i]) + 6'(half_word_count[2 * i + 1]);
    end
    row_popcount = 7'(word_count[0]) + 7'(word_count[1]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      popcount_valid_q <= 1'b0;
    end else begin
      popcount_valid_q <= stage_active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_active_q) begin
      popcount_q <= row_popcount;
    end
  end

  // fill counters, saturating past capacity
  always_ff @(posedge clk) begin
    if (reset || check) begin
      bitmap_beats_q <= 7'd0;
      value_beats_q <= 9'd0;
      nonzero_q <= 15'd0;
    end else begin
      if (accept_bitmap && bitmap_beats_q <= 7'(BITMAP_CAPACITY)) begin
        bitmap_beats_q <= bitmap_beats_q + 7'd1;
      end
      if (accept_value && value_beats_q <= 9'(VALUE_CAPACITY)) begin
        value_beats_q <= value_beats_q + 9'd1;
      end
      if (popcount_valid_q) begin
        nonzero_q <= nonzero_q + 15'(popcount_q);
      end
    end
  end

  // fill check once the last staged rows are counted
  always_ff @(posedge clk) begin
    if (reset) begin
      last_pending_q <= 1'b0;
    end else if (accept && dma_last) begin
      last_pending_q <= 1'b1;
    end else if (check) begin
      last_pending_q <= 1'b0;
    end
  end

  assign check = last_pending_q && !stage_active_q && !popcount_valid_q;
  assign words_needed = 10'((16'(nonzero_q) + 16'd31) >> 5);
  assign bitmap_beats_good = bitmap_beats_q[3:0] == 4'd0
                          && bitmap_beats_q != 7'd0
                          && bitmap_beats_q <= 7'(BITMAP_CAPACITY);
  assign value_beats_good = value_beats_q <= 9'(VALUE_CAPACITY)
                         && 10'(value_beats_q) == words_needed;
  assign fill_good = bitmap_beats_good && value_beats_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done_q <= 1'b0;
      target_q <= 1'b0;
      good_fill_count_q <= 16'd0;
      bad_fill_count_q <= 16'd0;
    end else begin
      fill_done_q <= check && fill_good;
      if (check && fill_good) begin
        target_q <= !target_q;
        good_fill_count_q <= good_fill_count_q + 16'd1;
      end
      if (check && !fill_good) begin
        bad_fill_count_q <= bad_fill_count_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      fill_done_buffer_q <= target_q;
      fill_done_tiles_q <= 2'(bitmap_beats_q[6:4] - 3'd1);
      fill_done_words_q <= value_beats_q;
    end
  end

  assign fill_done = fill_done_q;
  assign fill_done_buffer = fill_done_buffer_q;
  assign fill_done_tiles = fill_done_tiles_q;
  assign fill_done_words = fill_done_words_q;

  // status
  assign good_fill_count = good_fill_count_q;
  assign bad_fill_count = bad_fill_count_q;
  assign buffer_full = buffer_busy | ({2{fill_done_q}} & {fill_done_buffer_q, !fill_done_buffer_q});

endmodule
