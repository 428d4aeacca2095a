module wdu_expand (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         realign_valid,
  input  logic [511:0] realign_data,
  input  logic [63:0]  realign_bitmap,
  input  logic [383:0] realign_index,
  output logic         stall,

  output logic         row_valid,
  output logic [1:0]   next_rows_valid,
  output logic [511:0] row_data,
  input  logic         row_ready,

  output logic         busy
);

  logic         occupied [6][64];
  logic [5:0]   index [6][64];
  logic         shift [6][64];

  logic [7:0]   e1_level [4][64];
  logic [7:0]   e2_level [4][64];

  logic         valid_clk;
  logic         e1_clk;
  logic         e2_clk;
  logic         e1_valid_q;
  logic [7:0]   e1_data_q [64];
  logic [63:0]  e1_bitmap_q;
  // kept packed, since some readers number an unpacked [3][64] of bits from lane 63 down and then
  // pair these flops with the wrong lanes
  logic [63:0]  e1_shift_q [3];
  logic         row_valid_q;
  logic [511:0] row_data_q;

  assign stall = row_valid_q && !row_ready;

  // shift controls
  // they come from compacting the set positions towards 0, lowest distance bit first.
  // after levels 0..j-1 an element at position a has a = k mod 2^j for its index k,
  // so bit j of its distance a - k is a[j] ^ k[j] and no subtractor is needed
  always_comb begin
    for (int a = 0; a < 64; a++) begin
      occupied[0][a] = realign_bitmap[a];
      index[0][a] = realign_index[6 * a +: 6];
    end
    for (int j = 0; j < 6; j++) begin
      for (int a = 0; a < 64; a++) begin
        shift[j][a] = occupied[j][a] && (index[j][a][j] != 1'(a >> j));
      end
      if (j < 5) begin
        for (int a = 0; a < 64; a++) begin
          if (a + (1 << j) < 64 && shift[j][a + (1 << j)]) begin
            occupied[j + 1][a] = 1'b1;
            index[j + 1][a] = index[j][a + (1 << j)];
          end else begin
            occupied[j + 1][a] = occupied[j][a] && !shift[j][a];
            index[j + 1][a] = index[j][a];
          end
        end
      end
    end
  end

  // E1 levels, shifts of 32, 16 and 8
  always_comb begin
    for (int a = 0; a < 64; a++) begin
      e1_level[3][a] = realign_data[8 * a +: 8];
    end
    for (int j = 5; j >= 3; j--) begin
      for (int a = 0; a < 64; a++) begin
        if (a >= (1 << j) && shift[j][a]) begin
          e1_level[j - 3][a] = e1_level[j - 2][a - (1 << j)];
        end else begin
          e1_level[j - 3][a] = e1_level[j - 2][a];
        end
      end
    end
  end

  // E1 registers
  wdu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!stall),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  wdu_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (!stall && realign_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      e1_valid_q <= 1'b0;
      row_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= realign_valid;
      row_valid_q <= e1_valid_q;
    end
  end

  always_ff @(posedge e1_clk) begin
    for (int a = 0; a < 64; a++) begin
      e1_data_q[a] <= e1_level[0][a];
      for (int j = 0; j < 3; j++) begin
        e1_shift_q[j][a] <= shift[j][a];
      end
    end
    e1_bitmap_q <= realign_bitmap;
  end

  // E2 levels, shifts of 4, 2 and 1, then zero fill
  always_comb begin
    for (int a = 0; a < 64; a++) begin
      e2_level[3][a] = e1_data_q[a];
    end
    for (int j = 2; j >= 0; j--) begin
      for (int a = 0; a < 64; a++) begin
        if (a >= (1 << j) && e1_shift_q[j][a]) begin
          e2_level[j][a] = e2_level[j + 1][a - (1 << j)];
        end else begin
          e2_level[j][a] = e2_level[j + 1][a];
        end
      end
    end
  end

  // E2 registers
  wdu_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (!stall && e1_valid_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    for (int a = 0; a < 64; a++) begin
      row_data_q[8 * a +: 8] <= e1_bitmap_q[a] ? e2_level[0][a] : 8'd0;
    end
  end

  assign row_valid = row_valid_q;
  assign next_rows_valid = {realign_valid, e1_valid_q};
  assign row_data = row_data_q;
  assign busy = e1_valid_q || row_valid_q;

endmodule
