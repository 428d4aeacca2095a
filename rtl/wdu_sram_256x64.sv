module wdu_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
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

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(access),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
