module wdu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // reset opens the gate so that synchronous resets reach gated registers
  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
