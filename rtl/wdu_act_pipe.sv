module wdu_act_pipe (
  input  logic         clk,
  input  logic [543:0] act_in,
  output logic [543:0] act_out
);

  logic [543:0] rank1_q;
  logic [543:0] rank2_q;

  // no reset and no enable, so the bus keeps running through either reset
  always_ff @(posedge clk) begin
    rank1_q <= act_in;
    rank2_q <= rank1_q;
  end

  assign act_out = rank2_q;

endmodule
