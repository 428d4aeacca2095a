module wdu_reset_sync #(
  // the test-mode select is a library cell, so that synthesis cannot add the
  // consensus term through which reset_in_n would still reach reset_out with
  // scan_mode at 0
  parameter bit CELL_SELECT = 1'b0
) (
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

  generate
    if (CELL_SELECT) begin : g_cell_select
      AO22x2_ASAP7_75t_L u_select (
        .Y  (reset_out),
        .A1 (scan_mode),
        .A2 (~reset_in_n),
        .B1 (~scan_mode),
        .B2 (~stage2_q)
      );
    end else begin : g_select
      assign reset_out = scan_mode ? ~reset_in_n : ~stage2_q;
    end
  endgenerate

endmodule
