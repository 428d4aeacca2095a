module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  // no contents: the read data are free in every cycle
  (* anyseq *) output logic [255:0] rd_out
);
endmodule
