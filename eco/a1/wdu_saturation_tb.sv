`timescale 1ns/1ps

module wdu_saturation_tb;

  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_CTRL        = 12'h004;
  localparam bit [11:0] A_STATUS      = 12'h008;
  localparam bit [11:0] A_FILL_ERRORS = 12'h010;
  localparam bit [11:0] A_TILE_ERRORS = 12'h014;

  localparam bit [31:0] ID_VALUE = 32'h5744_0002;
  localparam bit [15:0] COUNT_TOP = 16'hFFFF;
  localparam int unsigned RESET_MIN_CYCLES = 4;
  localparam int unsigned FAIL_LIMIT = 40;

  // errors added once the counters are at the top
  localparam int unsigned HOLD_FILLS = 1000;
  localparam int unsigned HOLD_READS = 3000;
  localparam int unsigned HOLD_PAIRS = 1000;
  localparam int unsigned HOLD_SINGLES = 1000;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         dma_valid = 1'b0;
  logic         dma_ready;
  logic         dma_kind = 1'b1;
  logic         dma_last = 1'b1;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  real         period_ns = 0.909;
  real         pclk_period_ns = 10.0;
  real         watchdog_us = 600.0;
  int unsigned seed = 1;
  int unsigned failures = 0;
  bit          finished = 1'b0;
  int unsigned cyc = 0;

  // errors sent in the run
  int unsigned fills_total = 0;
  int unsigned reads_total = 0;
  int unsigned pairs_total = 0;
  int unsigned singles_total = 0;

  task automatic fail(string check, string msg);
    if (finished) return;
    failures++;
    $display("BENCH FAIL [%s] cycle %0d (%0t): %s", check, cyc, $realtime, msg);
    if (failures >= FAIL_LIMIT) finish_run();
  endtask

  task automatic note(string msg);
    $display("[saturation] cycle %0d: %s", cyc, msg);
  endtask

  // the clocks stop with the verdict, so that it is the last line
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("[saturation] %0d clk cycles, %0d bad fills, %0d error reads, %0d double and %0d single releases",
             cyc, fills_total, reads_total, pairs_total, singles_total);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("saturation bench failed");
    end
  endtask

  // clocks; the clk monitor runs just ahead of each rising edge, the APB
  // master samples just ahead of each pclk rising edge
  localparam real SAMPLE_SKEW_NS = 0.05;
  localparam real PCLK_SKEW_NS = 0.5;

  initial begin
    int unsigned period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    #(low_ns);
    while (!finished) begin
      clk = 1'b1;
      cyc++;
      #(high_ns);
      clk = 1'b0;
      #(low_ns - SAMPLE_SKEW_NS);
      clk_monitor();
      #(SAMPLE_SKEW_NS);
    end
  end

  initial begin
    #(3.7);
    while (!finished) begin
      pclk = 1'b1;
      #(pclk_period_ns / 2);
      pclk = 1'b0;
      #(pclk_period_ns / 2);
    end
  end

  // error traffic: drivers change on the falling edge up to their targets, and
  // the monitor counts what the rising edge takes
  int unsigned fills_target = 0;
  int unsigned reads_target = 0;
  int unsigned pairs_target = 0;
  int unsigned singles_target = 0;
  int unsigned fills_done = 0;
  int unsigned reads_done = 0;
  int unsigned pairs_done = 0;
  int unsigned singles_done = 0;

  always @(negedge clk) begin
    dma_valid = fills_done < fills_target;
    for (int i = 0; i < 8; i++) dma_data[32*i +: 32] = $urandom();
    tile_rd_en = reads_done < reads_target;
    tile_rd_addr = $urandom();
    if (pairs_done < pairs_target) tile_release = 2'b11;
    else if (singles_done < singles_target) tile_release = $urandom_range(1) ? 2'b01 : 2'b10;
    else tile_release = 2'b00;
  end

  // port checks, on only while the clk domain is out of reset
  bit          watching = 1'b0;
  int unsigned response_due[$];

  task automatic clk_monitor();
    if (!watching) return;

    if (tile_ready !== 2'b00) fail("tile_port", $sformatf("tile_ready %b with no good fill sent", tile_ready));

    if (dma_valid === 1'b1 && dma_ready === 1'b1) begin
      fills_done++;
      fills_total++;
    end else if (dma_valid === 1'b1 && dma_ready !== 1'b0) begin
      fail("dma_port", $sformatf("dma_ready %b", dma_ready));
    end

    // a read of a tile that is not ready answers with zeros three cycles later
    if (response_due.size() > 0 && response_due[0] == cyc) begin
      void'(response_due.pop_front());
      if (tile_rd_valid !== 1'b1)
        fail("tile_port", $sformatf("tile_rd_valid %b three cycles after a read", tile_rd_valid));
      else if (tile_rd_data !== '0)
        fail("tile_port", "tile_rd_data not 0 for a read of a tile that is not ready");
    end else if (tile_rd_valid !== 1'b0) begin
      fail("tile_port", $sformatf("tile_rd_valid %b without a read three cycles earlier", tile_rd_valid));
    end
    if (tile_rd_en === 1'b1) begin
      reads_done++;
      reads_total++;
      response_due.push_back(cyc + 3);
    end

    if (tile_release === 2'b11) begin
      pairs_done++;
      pairs_total++;
    end else if (tile_release !== 2'b00) begin
      singles_done++;
      singles_total++;
    end
  endtask

  task automatic wait_cycles(int unsigned n);
    repeat (n) @(negedge clk);
  endtask

  task automatic add_errors(int unsigned fills, int unsigned reads, int unsigned pairs, int unsigned singles = 0);
    @(negedge clk);
    fills_target += fills;
    reads_target += reads;
    pairs_target += pairs;
    singles_target += singles;
  endtask

  function automatic bit traffic_done();
    return fills_done >= fills_target && reads_done >= reads_target &&
           pairs_done >= pairs_target && singles_done >= singles_target;
  endfunction

  task automatic wait_traffic(string check, int unsigned limit);
    int unsigned start = cyc;
    while (!traffic_done()) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail(check, $sformatf("error traffic stalled after %0d cycles: %0d of %0d bad fills, %0d of %0d reads, %0d of %0d double releases",
                              limit, fills_done, fills_target, reads_done, reads_target, pairs_done, pairs_target));
        fills_target = fills_done;
        reads_target = reads_done;
        pairs_target = pairs_done;
        singles_target = singles_done;
        return;
      end
    end
    wait_cycles(8);
  endtask

  // APB master
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error);
    int unsigned waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(pclk_period_ns / 2 - PCLK_SKEW_NS);
    while (apb_pready !== 1'b1 && waits < 16) begin
      @(negedge pclk);
      #(pclk_period_ns / 2 - PCLK_SKEW_NS);
      waits++;
    end
    if (apb_pready !== 1'b1) fail("apb", $sformatf("no apb_pready for the access to %03h", addr));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    apb_access(1'b0, addr, 32'h0, data, error);
    if (error !== 1'b0) fail("apb", $sformatf("read of %03h gave pslverr %b", addr, error));
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error !== 1'b0) fail("apb", $sformatf("write of %03h gave pslverr %b", addr, error));
  endtask

  // snapshots reach the registers within 300 ns
  task automatic settle();
    #(320.0);
  endtask

  // register checks
  bit exp_enabled = 1'b0;

  task automatic check_id(string check);
    bit [31:0] data;
    apb_read(A_ID, data);
    if (data !== ID_VALUE) fail(check, $sformatf("ID reads %h, expected %h", data, ID_VALUE));
  endtask

  task automatic check_counts(string check, bit [15:0] fills, bit [15:0] reads, bit [15:0] releases);
    bit [31:0] data;
    apb_read(A_FILL_ERRORS, data);
    if (data !== {16'h0, fills}) fail(check, $sformatf("FILL_ERRORS reads %h, expected %h", data, {16'h0, fills}));
    apb_read(A_TILE_ERRORS, data);
    if (data[15:0] !== reads) fail(check, $sformatf("READ_ERRORS reads %h, expected %h", data[15:0], reads));
    if (data[31:16] !== releases)
      fail(check, $sformatf("RELEASE_ERRORS reads %h, expected %h", data[31:16], releases));
  endtask

  // no buffer holds a fill and no tile is ready in any of these checks
  task automatic check_status(string check, bit [2:0] error_bits, string when);
    string names[3] = '{"FILL_ERR", "READ_ERR", "RELEASE_ERR"};
    bit [31:0] data;
    bit [31:0] others;
    apb_read(A_STATUS, data);
    for (int i = 0; i < 3; i++)
      if (data[i] !== error_bits[i]) fail(check, $sformatf("STATUS.%s reads %b %s, expected %b", names[i], data[i], when, error_bits[i]));
    others = {22'b0, exp_enabled, 9'b0};
    if ((data & 32'h0000_03F0) !== others)
      fail(check, $sformatf("STATUS reads %h %s, expected %h in bits 9 to 4", data, when, others));
  endtask

  // every read while the counters are held must give the top
  task automatic poll_counts_at_top(string check);
    bit [31:0] data;
    int unsigned polls = 0;
    int unsigned bad[3] = '{0, 0, 0};
    bit [15:0] first_bad[3];
    string names[3] = '{"FILL_ERRORS", "READ_ERRORS", "RELEASE_ERRORS"};
    bit [15:0] seen[3];
    while (!traffic_done()) begin
      apb_read(A_FILL_ERRORS, data);
      seen[0] = data[15:0];
      apb_read(A_TILE_ERRORS, data);
      seen[1] = data[15:0];
      seen[2] = data[31:16];
      for (int i = 0; i < 3; i++) begin
        if (seen[i] !== COUNT_TOP) begin
          if (bad[i] == 0) first_bad[i] = seen[i];
          bad[i]++;
        end
      end
      polls++;
    end
    for (int i = 0; i < 3; i++)
      if (bad[i] != 0)
        fail(check, $sformatf("%s moved off %h under further errors in %0d of %0d reads, first reading %h",
                              names[i], COUNT_TOP, bad[i], polls, first_bad[i]));
    note($sformatf("%0d reads of the counters while errors went on at the top", polls));
  endtask

  // resets, each changed on a falling edge of its own clock
  task automatic clk_reset(int unsigned cycles);
    @(negedge clk);
    watching = 1'b0;
    response_due.delete();
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pclk_reset(int unsigned cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // dma_ready rises once CTRL has crossed after the clk reset
  task automatic wait_dma_ready(string check);
    int unsigned start = cyc;
    wait_cycles(3);
    while (dma_ready !== 1'b1) begin
      @(negedge clk);
      if (cyc - start > 2000) begin
        fail(check, "dma_ready not 1 within 2000 cycles of the end of rst_n");
        return;
      end
    end
    watching = 1'b1;
  endtask

  task automatic run();
    int unsigned start;
    real fill_cycles;

    // power-up
    fork
      begin
        repeat (2 * RESET_MIN_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_MIN_CYCLES + 1) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_dma_ready("power_up");
    settle();
    check_id("id");
    check_counts("power_up", 16'h0, 16'h0, 16'h0);
    check_status("power_up", 3'b000, "after power-up");
    apb_write(A_CTRL, 32'h1);
    exp_enabled = 1'b1;

    // up to one below the top, all three at once
    start = cyc;
    add_errors(32'(COUNT_TOP) - 1, 32'(COUNT_TOP) - 1, (32'(COUNT_TOP) - 1) / 2);
    while (fills_done < fills_target && cyc - start < 8 * 65536) @(negedge clk);
    fill_cycles = real'(cyc - start) / fills_done;
    wait_traffic("flood", 8 * 65536);
    note($sformatf("%0d bad fills, %0d error reads and %0d double releases in %0d cycles, %0.2f cycles a bad fill",
                   fills_done, reads_done, pairs_done, cyc - start, fill_cycles));
    settle();
    check_counts("below_top", COUNT_TOP - 1, COUNT_TOP - 1, COUNT_TOP - 1);
    check_status("below_top", 3'b111, "after the flood");
    apb_write(A_STATUS, 32'h7);
    check_status("below_top", 3'b000, "after a clear below the top");

    // the last step, RELEASE_ERRORS by two in one cycle
    add_errors(1, 1, 1);
    wait_traffic("double_release", 100);
    settle();
    check_counts("double_release", COUNT_TOP, COUNT_TOP, COUNT_TOP);
    check_status("double_release", 3'b111, "after reaching the top");

    // held at the top by further errors of every kind
    add_errors(HOLD_FILLS, HOLD_READS, HOLD_PAIRS, HOLD_SINGLES);
    poll_counts_at_top("hold");
    wait_traffic("hold", 8 * HOLD_FILLS + 1000);
    settle();
    check_counts("hold", COUNT_TOP, COUNT_TOP, COUNT_TOP);
    apb_write(A_STATUS, 32'h7);
    check_status("clear_at_top", 3'b111, "after a clear at the top");
    apb_write(A_STATUS, 32'h7);
    settle();
    check_status("clear_at_top", 3'b111, "300 ns after a second clear at the top");

    // presetn alone: the error bits read 1 again once the first snapshot lands
    pclk_reset(RESET_MIN_CYCLES);
    exp_enabled = 1'b0;
    settle();
    settle();
    check_id("id");
    check_counts("presetn", COUNT_TOP, COUNT_TOP, COUNT_TOP);
    check_status("presetn", 3'b111, "after presetn alone");
    apb_write(A_CTRL, 32'h1);
    exp_enabled = 1'b1;
    settle();

    // rst_n alone, at its minimum length, clears the counters
    clk_reset(RESET_MIN_CYCLES);
    wait_dma_ready("rst_n");
    settle();
    check_counts("rst_n", 16'h0, 16'h0, 16'h0);
    apb_write(A_STATUS, 32'h7);
    check_status("rst_n", 3'b000, "after rst_n and a clear");
    check_id("id");

    // counting again from zero, below the top
    add_errors(1, 1, 1);
    wait_traffic("restart", 100);
    settle();
    check_counts("restart", 16'h1, 16'h1, 16'h2);
    check_status("restart", 3'b111, "after one error of each kind");
    apb_write(A_STATUS, 32'h7);
    check_status("restart", 3'b000, "after a clear below the top");
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("[saturation] seed %0d, clk period %0.3f ns", seed, period_ns);
    run();
    wait_cycles(8);
    finish_run();
  end

  initial begin
    while (!finished && $realtime < watchdog_us * 1000.0) #(1000.0);
    if (!finished) begin
      fail("watchdog", $sformatf("run not finished after %0.0f us", watchdog_us));
      finish_run();
    end
  end

endmodule
