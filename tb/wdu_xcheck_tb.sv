`timescale 1ns/1ps

module wdu_xcheck_tb;

  localparam int ROWS = 64;
  localparam int WORDS = ROWS * 8 / 32;
  localparam int CYCLE_LIMIT = 3000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         dma_valid = 1'b0;
  logic         dma_ready;
  logic         dma_kind = 1'b0;
  logic         dma_last = 1'b0;
  logic [255:0] dma_data = '0;
  logic         tile_rd_en = 1'b0;
  logic [6:0]   tile_rd_addr = '0;
  logic         tile_rd_valid;
  logic [511:0] tile_rd_data;
  logic [1:0]   tile_ready;
  logic [1:0]   tile_release = '0;
  logic [543:0] act_in = '0;
  logic [543:0] act_out;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  wdu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_kind      (dma_kind),
    .dma_last      (dma_last),
    .dma_data      (dma_data),
    .tile_rd_en    (tile_rd_en),
    .tile_rd_addr  (tile_rd_addr),
    .tile_rd_valid (tile_rd_valid),
    .tile_rd_data  (tile_rd_data),
    .tile_ready    (tile_ready),
    .tile_release  (tile_release),
    .act_in        (act_in),
    .act_out       (act_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks, 909 ps and 10 ns
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end
  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  int unsigned errors = 0;
  int unsigned clk_checks = 0;
  int unsigned pclk_checks = 0;
  int unsigned cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $error("cycle %0d: %s", cycle, message);
  endtask

  // reset takes effect at the second rising edge that samples it low
  int unsigned rst_low_edges = 0;
  int unsigned presetn_low_edges = 0;
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;

  // the design's assertions are kept off until its reset has taken effect, because a random start state breaks
  // them at the first edge
  initial $assertoff(0, dut);

  // every check reads the values held since the previous rising edge
  always @(posedge clk) begin
    cycle++;
    if (clk_checking) begin
      clk_checks++;
      if ($isunknown(dma_ready)) fail("dma_ready is unknown");
      if ($isunknown(tile_ready)) fail($sformatf("tile_ready is %b", tile_ready));
      if ($isunknown(tile_rd_valid)) fail("tile_rd_valid is unknown");
      if (tile_rd_valid === 1'b1 && $isunknown(tile_rd_data)) fail("tile_rd_data is unknown while tile_rd_valid is 1");
    end
    if (!rst_n) rst_low_edges++;
    if (rst_low_edges >= 2 && !clk_checking) begin
      clk_checking = 1'b1;
      $asserton(0, dut);
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("traffic did not finish within %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  always @(posedge pclk) begin
    if (pclk_checking) begin
      pclk_checks++;
      if ($isunknown(apb_pready)) fail("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown");
    end
    if (!presetn) presetn_low_edges++;
    if (presetn_low_edges >= 2) pclk_checking = 1'b1;
  end

  // fill data, row r sets bits 8j + r mod 8
  function automatic logic [63:0] bitmap(int row);
    return 64'h0101_0101_0101_0101 << (row % 8);
  endfunction

  function automatic logic [7:0] value_byte(int index);
    return 8'(index * 37 + 11);
  endfunction

  function automatic logic [511:0] dense_row(int row);
    logic [511:0] data = '0;
    for (int j = 0; j < 8; j++) data[8 * (8 * j + row % 8) +: 8] = value_byte(8 * row + j);
    return data;
  endfunction

  // dma beats, driven on the falling edge
  task automatic send_beat(logic kind, logic last, logic [255:0] data);
    @(negedge clk);
    dma_valid = 1'b1;
    dma_kind = kind;
    dma_last = last;
    dma_data = data;
    do @(posedge clk); while (dma_ready !== 1'b1);
    @(negedge clk);
    dma_valid = 1'b0;
    dma_last = 1'b0;
  endtask

  task automatic send_fill();
    logic [255:0] data;
    for (int beat = 0; beat < ROWS / 4; beat++) begin
      for (int j = 0; j < 4; j++) data[64 * j +: 64] = bitmap(4 * beat + j);
      send_beat(1'b0, 1'b0, data);
    end
    for (int word = 0; word < WORDS; word++) begin
      for (int b = 0; b < 32; b++) data[8 * b +: 8] = value_byte(32 * word + b);
      send_beat(1'b1, word == WORDS - 1, data);
    end
  endtask

  // apb accesses, driven on the falling edge of pclk
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h gave apb_pslverr %b", address, error));
  endtask

  // tile reads and their responses three cycles later
  logic [511:0] expected_rows[$];
  int unsigned responses = 0;

  task automatic tile_read(int row);
    @(negedge clk);
    tile_rd_en = 1'b1;
    tile_rd_addr = 7'(row);
    expected_rows.push_back(dense_row(row));
    @(negedge clk);
    tile_rd_en = 1'b0;
  endtask

  always @(posedge clk) begin
    if (clk_checking && tile_rd_valid === 1'b1) begin
      if (expected_rows.size() == 0) begin
        fail("tile_rd_valid without a request");
      end else begin
        if (tile_rd_data !== expected_rows[0]) fail("tile_rd_data differs from the expected row");
        void'(expected_rows.pop_front());
        responses++;
      end
    end
  end

  task automatic finish_run();
    $display("xcheck: %0d clk and %0d pclk cycles checked, %0d tile reads returned", clk_checks, pclk_checks,
             responses);
    if (errors == 0) $display("XCHECK PASS");
    else             $display("XCHECK FAIL: %0d checks failed", errors);
    $finish;
  endtask

  // both resets for four cycles of their own clock
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  initial begin
    logic [31:0] data;
    logic error;
    static int rows[4] = '{0, 1, 37, 63};

    wait (rst_n && presetn);
    apb_access(1'b1, 12'h004, 32'd1, data, error);
    if (error !== 1'b0) fail("write of CTRL gave an error");
    send_fill();

    wait (tile_ready[0] === 1'b1);
    foreach (rows[i]) tile_read(rows[i]);
    repeat (4) @(negedge clk);
    if (expected_rows.size() != 0) fail($sformatf("%0d tile reads got no response", expected_rows.size()));
    @(negedge clk);
    tile_release = 2'b01;
    @(negedge clk);
    tile_release = 2'b00;

    apb_read(12'h000, data);
    if (data !== 32'h5744_0001) fail($sformatf("ID reads 0x%08h", data));
    apb_read(12'h008, data);
    apb_read(12'h018, data);
    repeat (8) @(posedge clk);
    finish_run();
  end

endmodule
