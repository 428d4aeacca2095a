module wdu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage1_q;
  logic stage2_q;

  // assertion is synchronized as well as release, so a ready output never
  // falls inside the setup window of the far side
  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
  end

  assign reset_out = scan_mode ? ~reset_in_n : ~stage2_q;

endmodule
