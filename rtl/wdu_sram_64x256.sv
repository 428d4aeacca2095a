module wdu_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic access;
  logic macro_clk;

  // a shift must neither clock nor write the macro
  assign access = enable & ~scan_en;

  wdu_macro_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .gated_clk (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(access),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
