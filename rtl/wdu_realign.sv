module wdu_realign (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         bitmap_head_valid,
  input  logic [63:0]  bitmap_head,
  input  logic [6:0]   bitmap_head_count,
  input  logic         bitmap_head_last,
  input  logic         bitmap_head_tag,
  output logic         bitmap_pop,

  input  logic [3:0]   value_count,
  input  logic         value_arriving,
  input  logic [767:0] value_head,
  input  logic [2:0]   value_head_tag,
  output logic [1:0]   value_pop,

  input  logic [383:0] prefix_index,

  input  logic         stall,
  output logic         realign_valid,
  output logic [511:0] realign_data,
  output logic [63:0]  realign_bitmap,
  output logic [383:0] realign_index,

  input  logic         expand_busy,
  output logic         busy
);

  localparam int POINTER_COPIES = 16;
  localparam int LANES_PER_COPY = 64 / POINTER_COPIES;

  logic [4:0]   pointer_q;
  logic [4:0]   pointer_select_q [POINTER_COPIES];
  logic [4:0]   pointer_next;
  logic [6:0]   byte_end;
  logic [1:0]   whole_words;
  logic [1:0]   words_needed;
  logic         words_present;
  logic         issue;
  logic         draining_q;

  logic [7:0]   head_byte [96];
  logic [7:0]   shift16 [80];
  logic [7:0]   shift8 [72];
  logic [7:0]   shift4 [68];
  logic [7:0]   shift2 [66];
  logic [7:0]   shift1 [64];

  logic         valid_clk;
  logic         data_clk;
  logic         realign_valid_q;
  logic [511:0] realign_data_q;
  logic [63:0]  realign_bitmap_q;
  logic [383:0] realign_index_q;

  function automatic int copy_of_lane(input int lane);
    return (lane / LANES_PER_COPY < POINTER_COPIES) ? lane / LANES_PER_COPY : POINTER_COPIES - 1;
  endfunction

  // pointer loop
  assign byte_end = 7'(pointer_q) + bitmap_head_count;
  assign whole_words = byte_end[6:5];
  assign words_needed = whole_words + 2'(byte_end[4:0] != 5'd0);
  assign words_present = 4'(words_needed) <= value_count;
  assign issue = bitmap_head_valid && words_present && !stall && (draining_q || !value_arriving);

  // a drain that starts from an empty bitmap queue waits until the value
  // stream has stopped reading, so that rows denser than 32 bytes later on
  // find the whole value queue ahead of them
  always_ff @(posedge clk) begin
    if (reset || !bitmap_head_valid)
      draining_q <= 1'b0;
    else if (issue)
      draining_q <= 1'b1;
  end

  // the fill's last row also drops the padding of its last word
  assign bitmap_pop = issue;
  assign value_pop = !issue ? 2'd0 : bitmap_head_last ? words_needed : whole_words;
  assign pointer_next = !issue ? pointer_q : bitmap_head_last ? 5'd0 : byte_end[4:0];

  // the rotator selects run from their own copies to keep the loop fanout low
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= 5'd0;
      for (int c = 0; c < POINTER_COPIES; c++) begin
        pointer_select_q[c] <= 5'd0;
      end
    end else begin
      pointer_q <= pointer_next;
      for (int c = 0; c < POINTER_COPIES; c++) begin
        pointer_select_q[c] <= pointer_next;
      end
    end
  end

  // rotator, 96 to 64 bytes
  always_comb begin
    for (int l = 0; l < 96; l++) begin
      head_byte[l] = value_head[8 * l +: 8];
    end
    for (int l = 0; l < 80; l++) begin
      shift16[l] = pointer_select_q[copy_of_lane(l)][4] ? head_byte[l + 16] : head_byte[l];
    end
    for (int l = 0; l < 72; l++) begin
      shift8[l] = pointer_select_q[copy_of_lane(l)][3] ? shift16[l + 8] : shift16[l];
    end
    for (int l = 0; l < 68; l++) begin
      shift4[l] = pointer_select_q[copy_of_lane(l)][2] ? shift8[l + 4] : shift8[l];
    end
    for (int l = 0; l < 66; l++) begin
      shift2[l] = pointer_select_q[copy_of_lane(l)][1] ? shift4[l + 2] : shift4[l];
    end
    for (int l = 0; l < 64; l++) begin
      shift1[l] = pointer_select_q[copy_of_lane(l)][0] ? shift2[l + 1] : shift2[l];
    end
  end

  // R registers
  wdu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!stall),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  wdu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (!stall && bitmap_head_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      realign_valid_q <= 1'b0;
    end else begin
      realign_valid_q <= issue;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int l = 0; l < 64; l++) begin
      realign_data_q[8 * l +: 8] <= shift1[l];
    end
    realign_bitmap_q <= bitmap_head;
    realign_index_q <= prefix_index;
  end

  assign realign_valid = realign_valid_q;
  assign realign_data = realign_data_q;
  assign realign_bitmap = realign_bitmap_q;
  assign realign_index = realign_index_q;

  assign busy = realign_valid_q || expand_busy;

  // every word a row uses belongs to its own fill, judged from a reset outside
  // test mode on
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en || scan_mode) reset_seen <= 1'b0;
    else if (reset) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen && issue) begin
      for (int w = 0; w < 3; w++) begin
        if (w < int'(words_needed)) begin
          assert (value_head_tag[w] == bitmap_head_tag);
        end
      end
    end
  end

endmodule
