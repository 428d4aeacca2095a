module wdu_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // drives one macro clock pin directly, so it is sized for that pin's slew limit;
  // reset never opens it and the test enable is tied off, so in shift the macro
  // sees an edge only in a cycle that accesses it
  ICGx5_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
