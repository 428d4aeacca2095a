module fill_time_check (
  input logic       clk,
  input logic       reset,
  input logic       fill_done,
  input logic       fill_done_buffer,
  input logic [1:0] buffer_busy
);

  logic       target_q;
  logic [4:0] wait_q;
  logic [1:0] busy_q;
  logic       done_q;
  logic       done_buffer_q;
  logic       armed = 1'b0;

  // cycles since the last fill or since the next fill's buffer was last busy, as the proof environment counts them
  always_ff @(posedge clk) begin
    if (reset) armed <= 1'b1;
    busy_q <= buffer_busy;
    done_q <= fill_done;
    done_buffer_q <= fill_done_buffer;
    if (reset) begin
      target_q <= 1'b0;
      wait_q <= 5'd0;
    end else begin
      if (fill_done) target_q <= !fill_done_buffer;
      if (fill_done || buffer_busy[target_q]) wait_q <= 5'd0;
      else if (wait_q != 5'd31) wait_q <= wait_q + 5'd1;
    end
  end

  // the fetch unit marks a buffer busy only in the cycle after a fill to it is done
  for (genvar b = 0; b < 2; b++) begin : g_busy
    always_comb if (armed && !reset) assume (!(buffer_busy[b] && !busy_q[b]) || (done_q && done_buffer_q == b[0]));
  end

  always_comb if (armed && !reset && fill_done) assert (fill_done_buffer == target_q && wait_q == 5'd31 && !buffer_busy[target_q]);

endmodule

bind wdu_ingress fill_time_check u_fill_time (.clk(clk), .reset(reset), .fill_done(fill_done),
  .fill_done_buffer(fill_done_buffer), .buffer_busy(buffer_busy));
