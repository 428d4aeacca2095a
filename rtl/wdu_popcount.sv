module wdu_popcount (
  input  logic [63:0]  bitmap,
  output logic [383:0] prefix_index
);

  logic [2:0] local_index [64];
  logic [3:0] group_count [8];
  logic [4:0] pair_count [4];
  logic [5:0] quad_count;
  logic [5:0] group_offset [8];

  // counts inside each byte
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      local_index[8 * g] = 3'd0;
      for (int i = 1; i < 8; i++) begin
        local_index[8 * g + i] = local_index[8 * g + i - 1] + 3'(bitmap[8 * g + i - 1]);
      end
      group_count[g] = 4'(local_index[8 * g + 7]) + 4'(bitmap[8 * g + 7]);
    end
  end

  // byte offsets as a sparse prefix tree
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_count[p] = 5'(group_count[2 * p]) + 5'(group_count[2 * p + 1]);
    end
    quad_count = 6'(pair_count[0]) + 6'(pair_count[1]);
    group_offset[0] = 6'd0;
    group_offset[1] = 6'(group_count[0]);
    group_offset[2] = 6'(pair_count[0]);
    group_offset[3] = 6'(pair_count[0]) + 6'(group_count[2]);
    group_offset[4] = quad_count;
    group_offset[5] = quad_count + 6'(group_count[4]);
    group_offset[6] = quad_count + 6'(pair_count[2]);
    group_offset[7] = quad_count + 6'(pair_count[2]) + 6'(group_count[6]);
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      prefix_index[6 * i +: 6] = group_offset[i / 8] + 6'(local_index[i]);
    end
  end

endmodule
