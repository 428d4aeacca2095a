`timescale 1ns/1ps

module wdu_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 16;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         dma_ready;
  logic         tile_rd_valid;
  logic [511:0] tile_rd_data;
  logic [1:0]   tile_ready;
  logic [543:0] act_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // shift mode, resets held inactive and every functional input at 0
  wdu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .dma_valid     (1'b0),
    .dma_ready     (dma_ready),
    .dma_kind      (1'b0),
    .dma_last      (1'b0),
    .dma_data      (256'd0),
    .tile_rd_en    (1'b0),
    .tile_rd_addr  (7'd0),
    .tile_rd_valid (tile_rd_valid),
    .tile_rd_data  (tile_rd_data),
    .tile_ready    (tile_ready),
    .tile_release  (2'd0),
    .act_in        (544'd0),
    .act_out       (act_out),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int length[CHAINS];
  int inverted[CHAINS];
  bit pattern[CHAINS][];
  int compared[CHAINS];
  int mismatches[CHAINS];

  // chain lengths and inversions as the chain script found them in the netlist
  task automatic read_chains();
    string path;
    string clock;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    bit seen[CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FLUSH FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FLUSH FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %s\n", chain, chain_length, chain_inverted, clock) == 4) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN FLUSH FAIL: %s names chain %0d", path, chain);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      seen[chain] = 1'b1;
    end
    if (!$feof(file)) $fatal(1, "SCAN FLUSH FAIL: %s has a line that is not read", path);
    $fclose(file);
    foreach (seen[k])
      if (!seen[k] || length[k] <= 0) $fatal(1, "SCAN FLUSH FAIL: chain %0d is missing or empty in %s", k, path);
  endtask

  initial begin
    int seed;
    int longest;
    int bits;
    int errors;

    read_chains();
    seed = 1;
    longest = 0;
    errors = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (length[k]) longest = length[k] > longest ? length[k] : longest;
    bits = longest + EXTRA_BITS;
    foreach (pattern[k]) begin
      pattern[k] = new[bits];
      for (int i = 0; i < bits; i++) pattern[k][i] = $urandom_range(1);
      scan_in[k] = pattern[k][0];
    end

    // after rising edge e the last flop of a chain of length L holds bit e + 1 - L
    for (int edge_count = 0; edge_count < longest + bits; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        index = edge_count + 1 - length[k];
        if (index >= 0 && index < bits) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][index] ^ inverted[k][0])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              $display("chain %0d: bit %0d came out as %b, expected %b", k, index, scan_out[k],
                       pattern[k][index] ^ inverted[k][0]);
          end
        end
        scan_in[k] = edge_count + 1 < bits ? pattern[k][edge_count + 1] : 1'($urandom_range(1));
      end
    end

    $display("chain  length  inverted  compared  mismatches");
    foreach (length[k]) begin
      $display("%5d  %6d  %8d  %8d  %10d", k, length[k], inverted[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] != bits) errors++;
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d bits through each of %0d chains", bits, CHAINS);
    end else begin
      $error("%0d chains failed", errors);
      $display("SCAN FLUSH FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
