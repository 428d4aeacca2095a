`timescale 1ns/1ps

module wdu_macro_clock_tb;
  import wdu_model_pkg::*;

  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_CTRL        = 12'h004;
  localparam bit [11:0] A_STATUS      = 12'h008;
  localparam bit [11:0] A_GOOD_FILLS  = 12'h00C;
  localparam bit [11:0] A_FILL_ERRORS = 12'h010;
  localparam bit [11:0] A_TILE_ERRORS = 12'h014;
  localparam bit [11:0] A_ROWS        = 12'h018;
  localparam bit [11:0] A_CONFIG      = 12'h01C;

  localparam bit [31:0] ID_VALUE     = 32'h5744_0001;
  localparam bit [31:0] CONFIG_VALUE = 32'd8;

  // macro instances
  localparam int NMACROS = 10;
  localparam string MACRO_NAMES[NMACROS] = '{
    "u_buffers.u_bitmap0", "u_buffers.u_value_lo0", "u_buffers.u_value_hi0",
    "u_buffers.u_bitmap1", "u_buffers.u_value_lo1", "u_buffers.u_value_hi1",
    "u_tiles.u_tile0_lo", "u_tiles.u_tile0_hi", "u_tiles.u_tile1_lo", "u_tiles.u_tile1_hi"};
  localparam bit [NMACROS-1:0] BUF0  = 10'b00_0000_0111;
  localparam bit [NMACROS-1:0] BUF1  = 10'b00_0011_1000;
  localparam bit [NMACROS-1:0] TILE0 = 10'b00_1100_0000;
  localparam bit [NMACROS-1:0] TILE1 = 10'b11_0000_0000;
  localparam bit [NMACROS-1:0] ALL   = 10'b11_1111_1111;

  // ports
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
  logic [31:0]  apb_pwdata = 32'hFFFF_FFFF;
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

  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 0.909;
  real         clk_high_ns;
  real         clk_low_ns;
  real         watchdog_us = 300.0;
  int unsigned errors = 0;
  bit          finished = 1'b0;
  int unsigned cyc = 0;
  int unsigned pcyc = 0;
  int unsigned beats_accepted = 0;
  int unsigned fills_ended = 0;
  int unsigned tiles_ready_count = 0;
  int unsigned reads_checked = 0;
  int unsigned ready_reads[2] = '{0, 0};
  int unsigned first_cycle_reads = 0;
  wdu_ref      model = new();
  bit          stop_early = 1'b0;   // a run with many failures ends early

  function automatic void fail(string msg);
    if (finished) return;
    errors++;
    $display("BENCH FAIL [%s] cycle %0d (%0t): %s", test_name, cyc, $realtime, msg);
    $error("[%s] %s", test_name, msg);
    if (errors >= 30) stop_early = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (wdu_macro_monitor_pkg::errors >= 100) stop_early = 1'b1;
    if (stop_early && !finished) finish_run();
  end

  function automatic void note(string msg);
    $display("[%s] cycle %0d: %s", test_name, cyc, msg);
  endfunction

  // the verdict comes in the middle of a low half of clk, where no monitor acts, so that it is the last line
  task automatic finish_run();
    int unsigned monitor_errors;
    if (finished) return;
    @(negedge clk);
    #(clk_low_ns / 2);
    if (finished) return;
    monitor_errors = wdu_macro_monitor_pkg::errors;
    if (monitor_errors != 0) fail($sformatf("the macro clock monitors flagged %0d failures", monitor_errors));
    finished = 1'b1;
    $display("[%s] %0d clk cycles, %0d beats accepted, %0d tiles ready, %0d reads checked, %0d macro clock edges, %0d errors",
             test_name, cyc, beats_accepted, tiles_ready_count, reads_checked,
             wdu_macro_monitor_pkg::total_edges(), errors);
    if (wdu_macro_monitor_pkg::send_monitors != 0)
      $display("[%s] control_send changed %0d times at a launch or in a shift, held against CTRL at %0d pclk edges with the request raised, %0d waiting for the acknowledge, %0d in reset",
               test_name, wdu_macro_monitor_pkg::send_changes, wdu_macro_monitor_pkg::held_raised,
               wdu_macro_monitor_pkg::held_waiting, wdu_macro_monitor_pkg::held_reset);
    // the clocks stop and the run ends, so that the verdict is the last line
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
  endtask

  // clocks; each monitor samples just ahead of its clock's rising edge, inputs change on falling edges

  localparam real SAMPLE_SKEW_NS = 0.05;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_SKEW_NS = 0.5;

  initial begin
    int unsigned period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    #(clk_low_ns);
    while (!finished) begin
      clk = 1'b1;
      cyc++;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns - SAMPLE_SKEW_NS);
      clk_sample();
      #(SAMPLE_SKEW_NS);
    end
  end

  initial begin
    int unsigned phase_ps;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = (seed * 7919 + 3) % 10000;
    #(phase_ps / 1000.0 + 1.0);
    while (!finished) begin
      pclk = 1'b1;
      pcyc++;
      #(PCLK_PERIOD_NS / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2 - PCLK_SKEW_NS);
      pclk_sample();
      #(PCLK_SKEW_NS);
    end
  end

  // the middle of the low half of the current clk cycle: every count of the monitors for the cycle is in
  task automatic mid_low();
    @(negedge clk);
    #(clk_low_ns / 2);
  endtask

  task automatic wait_cycles(int unsigned n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // a change in the clk domain reaches the registers within 300 ns, and CTRL the clk domain within 300 ns
  task automatic settle();
    #(330.0);
  endtask

  task automatic settle_both();
    #(660.0);
  endtask

  // reset state per the interface: in reset from the second rising edge sampled low up to the second sampled high

  bit          rst_s_prev = 1'b1;
  bit          rst_s_cur = 1'b1;
  bit          clk_in_reset = 1'b0;
  bit          clk_armed = 1'b0;
  int unsigned clk_reset_end = 0;
  real         clk_reset_end_ns = 0.0;
  bit          prst_s_prev = 1'b1;
  bit          prst_s_cur = 1'b1;
  bit          pclk_in_reset = 1'b0;
  bit          pclk_armed = 1'b0;
  real         pclk_reset_end_ns = 0.0;

  // ports are judged except between the start of a scan shift and the reset that follows it
  bit          judge_clk = 1'b1;
  bit          judge_pclk = 1'b1;

  // clk-domain monitor and model

  typedef struct {
    int unsigned due;
    row_t        data;
    bit          optional;
    int unsigned tile;
    int unsigned row;
  } response_t;

  response_t   responses[$];
  bit [1:0]    ready_prev = '0;
  bit [1:0]    release_prev = '0;
  bit          dma_took = 1'b0;
  bit          dma_abort = 1'b0;

  // traffic seen while scan_en was 1
  int unsigned shift_beats = 0;
  int unsigned shift_reads = 0;
  int unsigned shift_tiles = 0;
  bit [1:0]    shift_ready_prev = '0;

  task automatic clk_sample();
    bit loose;
    bit rst_now;
    rst_now = (rst_n === 1'b1);
    loose = clk_in_reset || !rst_now || !rst_s_cur;

    if (clk_in_reset) begin
      judge_clk = 1'b1;
      if (dma_ready !== 1'b0) fail($sformatf("dma_ready %b in reset", dma_ready));
      if (tile_ready !== 2'b00) fail($sformatf("tile_ready %b in reset", tile_ready));
      if (tile_rd_valid !== 1'b0) fail($sformatf("tile_rd_valid %b in reset", tile_rd_valid));
      if (tile_rd_data !== '0) fail("tile_rd_data not 0 in reset");
      clk_armed = 1'b1;
      model.reset();
      responses.delete();
      ready_prev = '0;
      release_prev = '0;
      dma_took = 1'b0;
      err_on_clk_reset();
    end else if (!judge_clk) begin
      // scan shift: count the traffic, judge nothing
      dma_took = (dma_valid === 1'b1) && (dma_ready === 1'b1);
      if (dma_took) shift_beats++;
      if (tile_rd_en === 1'b1) shift_reads++;
      for (int t = 0; t < 2; t++) begin
        if (!shift_ready_prev[t] && tile_ready[t] === 1'b1) shift_tiles++;
        shift_ready_prev[t] = (tile_ready[t] === 1'b1);
      end
    end else if (clk_armed) begin
      sample_dma(loose);
      sample_tiles(loose);
    end

    rst_s_prev = rst_s_cur;
    rst_s_cur  = rst_now;
    if (!rst_s_cur && !rst_s_prev) clk_in_reset = 1'b1;
    else if (rst_s_cur && rst_s_prev && clk_in_reset) begin
      clk_in_reset = 1'b0;
      clk_reset_end = cyc + 1;
      clk_reset_end_ns = $realtime;
      ctrl_change_ns = $realtime;
    end
  endtask

  task automatic sample_dma(bit loose);
    beat_t beat;
    if (!loose && $isunknown(dma_ready)) fail("dma_ready unknown");
    dma_took = (dma_valid === 1'b1) && (dma_ready === 1'b1);
    if (!dma_took) return;
    beat.kind = dma_kind;
    beat.last = dma_last;
    beat.data = dma_data;
    beats_accepted++;
    if (model.accept(beat)) begin
      fills_ended++;
      if (!model.last_good) err_event(0);
    end
  endtask

  task automatic sample_tiles(bit loose);
    response_t r;
    int unsigned errors_before;
    bit [1:0]    readable;

    // a read or release is judged by tile_ready in the request cycle alone
    for (int t = 0; t < 2; t++) readable[t] = tile_ready[t] === 1'b1;

    if (!loose && ($isunknown(tile_ready) || $isunknown(tile_rd_valid)))
      fail($sformatf("tile port unknown: tile_ready %b tile_rd_valid %b", tile_ready, tile_rd_valid));

    if (responses.size() > 0 && responses[0].due == cyc) begin
      r = responses.pop_front();
      if (tile_rd_valid === 1'b1) begin
        reads_checked++;
        if (tile_rd_data !== r.data)
          fail($sformatf("tile %0d row %0d read wrong: expected %h... seen %h...", r.tile, r.row,
                         r.data[511:448], tile_rd_data[511:448]));
      end else begin
        if (!(r.optional || loose))
          fail($sformatf("no tile_rd_valid three cycles after the read of tile %0d row %0d", r.tile, r.row));
        if (tile_rd_data !== '0) fail("tile_rd_data not 0 without tile_rd_valid");
      end
    end else begin
      if (tile_rd_valid !== 1'b0) fail("tile_rd_valid without a read three cycles earlier");
      if (tile_rd_data !== '0) fail("tile_rd_data not 0 without tile_rd_valid");
    end

    for (int t = 0; t < 2; t++) begin
      if (release_prev[t] && tile_ready[t] !== 1'b0 && !loose)
        fail($sformatf("tile_ready[%0d] still 1 the cycle after its release", t));
      if (ready_prev[t] && tile_ready[t] === 1'b0 && !release_prev[t] && !loose)
        fail($sformatf("tile_ready[%0d] fell without a release", t));
      if (!ready_prev[t] && tile_ready[t] === 1'b1) begin
        string msg;
        msg = model.tile_ready_rise(t);
        if (msg != "") fail(msg);
        tiles_ready_count++;
      end
    end

    if (tile_rd_en === 1'b1) begin
      r.tile = tile_rd_addr[6];
      r.row = tile_rd_addr[5:0];
      r.due = cyc + 3;
      r.optional = loose;
      errors_before = model.read_errors;
      r.data = model.read(r.tile, r.row, readable[r.tile]);
      if (model.read_errors != errors_before) err_event(1);
      else ready_reads[r.tile]++;
      if (readable[r.tile] && !ready_prev[r.tile]) first_cycle_reads++;
      responses.push_back(r);
    end

    release_prev = '0;
    for (int t = 0; t < 2; t++) begin
      if (tile_release[t] === 1'b1) begin
        model.release_tile(t, readable[t]);
        if (readable[t]) release_prev[t] = 1'b1;
        else err_event(2);
      end
    end
    ready_prev = tile_ready;
  endtask

  // STATUS error bits as the pclk domain must hold them: must[b] is 1 when the bit has to read 1, unknown[b] when
  // either value is allowed (an error within 300 ns of presetn or of a clear, or counters changed by rst_n)

  bit [2:0]    err_must = '0;
  bit [2:0]    err_unknown = '0;
  real         err_time[3] = '{-1.0e9, -1.0e9, -1.0e9};
  bit          exp_ctrl = 1'b0;
  real         ctrl_change_ns = 0.0;   // CTRL changed, or a reset made the clk domain take it again

  function automatic void err_event(int b);
    err_time[b] = $realtime;
    if (pclk_in_reset || presetn !== 1'b1 || $realtime < pclk_reset_end_ns + 300.0) err_unknown[b] = 1'b1;
    else err_must[b] = 1'b1;
  endfunction

  function automatic void err_on_clk_reset();
    err_unknown = 3'b111;
  endfunction

  function automatic void err_clear(bit [2:0] bits);
    for (int b = 0; b < 3; b++) begin
      if (!bits[b]) continue;
      err_must[b] = 1'b0;
      err_unknown[b] = ($realtime < err_time[b] + 300.0) ? 1'b1 : 1'b0;
    end
  endfunction

  // pclk-domain monitor

  bit          apb_done = 1'b0;
  bit [31:0]   apb_rdata_sampled;
  bit          apb_err_sampled;
  event        pclk_sampled;

  task automatic pclk_sample();
    bit loose;
    bit prst_now;
    prst_now = (presetn === 1'b1);
    loose = pclk_in_reset || !prst_now || !prst_s_cur || !judge_pclk;

    if (pclk_in_reset) begin
      judge_pclk = 1'b1;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b in reset", apb_pready));
      if (apb_prdata !== '0) fail("apb_prdata not 0 in reset");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr not 0 in reset");
      pclk_armed = 1'b1;
      if (exp_ctrl) ctrl_change_ns = $realtime;
      exp_ctrl = 1'b0;
      err_must = '0;
      err_unknown = '0;
    end else if (pclk_armed && !loose) begin
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1)
        fail($sformatf("apb_pready %b in an access phase", apb_pready));
      if (!(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0) && apb_prdata !== '0)
        fail($sformatf("apb_prdata %h outside the access phase of a read", apb_prdata));
      if (!(apb_psel === 1'b1 && apb_penable === 1'b1) && apb_pslverr !== 1'b0)
        fail("apb_pslverr 1 outside an access phase");
    end

    apb_done = pclk_armed && !pclk_in_reset && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    apb_rdata_sampled = apb_prdata;
    apb_err_sampled = apb_pslverr;

    if (apb_done && judge_pclk) begin
      bit unmapped;
      unmapped = apb_paddr[11:5] != 7'd0;
      if (apb_pslverr !== unmapped)
        fail($sformatf("access to %03h: pslverr %b, expected %b", apb_paddr, apb_pslverr, unmapped));
      if (!apb_pwrite && unmapped && apb_prdata !== '0)
        fail($sformatf("read of unmapped %03h gave %h", apb_paddr, apb_prdata));
      if (apb_pwrite && !unmapped) begin
        if (apb_paddr[4:2] == A_CTRL[4:2]) begin
          if (exp_ctrl != apb_pwdata[0]) ctrl_change_ns = $realtime;
          exp_ctrl = apb_pwdata[0];
        end
        if (apb_paddr[4:2] == A_STATUS[4:2]) err_clear(apb_pwdata[2:0]);
      end
    end

    prst_s_prev = prst_s_cur;
    prst_s_cur  = prst_now;
    if (!prst_s_cur && !prst_s_prev) pclk_in_reset = 1'b1;
    else if (prst_s_cur && prst_s_prev && pclk_in_reset) begin
      pclk_in_reset = 1'b0;
      pclk_reset_end_ns = $realtime;
    end
    -> pclk_sampled;
  endtask

  // APB master. Outside a write of CTRL, apb_pwdata bit 0 is the inverse of CTRL, so that a CTRL register which
  // loaded from the bus outside its writes would show.

  bit apb_busy = 1'b0;

  function automatic bit [31:0] idle_wdata();
    return {31'($urandom()), ~exp_ctrl};
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : idle_wdata();
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(pclk_sampled); while (!apb_done);
    rdata = apb_rdata_sampled;
    err = apb_err_sampled;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = $urandom_range(1);
    apb_paddr   = $urandom();
    apb_pwdata  = idle_wdata();
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_err = 1'b0);
    bit [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err !== expect_err) fail($sformatf("write of %03h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_err = 1'b0);
    bit err;
    apb_access(1'b0, addr, 32'h0, data, err);
    if (err !== expect_err) fail($sformatf("read of %03h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic check_reg(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h%s reads %h, expected %h (mask %h)", addr, what, data, expected, mask));
  endtask

  task automatic set_enable(bit value);
    apb_write(A_CTRL, {31'b0, value});
  endtask

  // STATUS in a quiet state: ENABLED as CTRL once both crossings have had their 300 ns each, TILE_READY as the
  // port, the error bits as they must be
  task automatic check_status(bit [1:0] buffer_full, bit busy, string what, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] expected;
    while ($realtime < ctrl_change_ns + 640.0) #(10.0);
    expected = {22'b0, exp_ctrl, busy, tile_ready, buffer_full, 1'b0, err_must};
    mask &= ~{29'b0, err_unknown};
    check_reg(A_STATUS, expected, mask, what);
  endtask

  task automatic check_counts(string what);
    check_reg(A_GOOD_FILLS, {16'b0, model.good_fills}, 32'hFFFF_FFFF, what);
    check_reg(A_FILL_ERRORS, {16'b0, model.fill_errors}, 32'hFFFF_FFFF, what);
    check_reg(A_TILE_ERRORS, {model.release_errors, model.read_errors}, 32'hFFFF_FFFF, what);
    check_reg(A_ROWS, model.rows_written, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_fixed(string what);
    check_reg(A_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    check_reg(A_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, what);
    check_reg(A_CTRL, {31'b0, exp_ctrl}, 32'hFFFF_FFFF, what);
  endtask

  // DMA driver

  beat_t       dma_queue[$];

  always @(negedge clk) begin
    if (dma_abort) begin
      dma_abort = 1'b0;
      dma_took = 1'b0;
      dma_queue.delete();
      dma_valid = 1'b0;
    end
    if (dma_took) begin
      dma_took = 1'b0;
      if (dma_queue.size() > 0) void'(dma_queue.pop_front());
      dma_valid = 1'b0;
    end
    if (dma_valid !== 1'b1) begin
      if (dma_queue.size() > 0) begin
        dma_valid = 1'b1;
        dma_kind  = dma_queue[0].kind;
        dma_last  = dma_queue[0].last;
        dma_data  = dma_queue[0].data;
      end else begin
        dma_valid = 1'b0;
        dma_kind  = $urandom_range(1);
        dma_last  = $urandom_range(1);
        for (int i = 0; i < 8; i++) dma_data[32*i +: 32] = $urandom();
      end
    end
  end

  task automatic send(wdu_fill f);
    foreach (f.beats[k]) dma_queue.push_back(f.beats[k]);
  endtask

  task automatic send_beats(beat_t beats[$]);
    foreach (beats[k]) dma_queue.push_back(beats[k]);
  endtask

  function automatic wdu_fill fill_total(int unsigned rows, int unsigned total, order_t order = ORDER_RANDOM);
    wdu_fill f = new();
    f.add_random_rows(rows, total);
    f.build(order);
    return f;
  endfunction

  function automatic order_t random_order();
    case ($urandom_range(2))
      0: return ORDER_BITMAPS_FIRST;
      1: return ORDER_VALUES_FIRST;
      default: return ORDER_RANDOM;
    endcase
  endfunction

  // 64 rows with one value word too many
  function automatic void bad_fill(ref beat_t beats[$]);
    wdu_fill f = fill_total(64, $urandom_range(200, 40), ORDER_RANDOM);
    beat_t extra;
    extra.kind = VALUE;
    extra.last = 1'b0;
    for (int i = 0; i < 8; i++) extra.data[32*i +: 32] = $urandom();
    beats = f.beats;
    beats.insert($urandom_range(beats.size() - 1), extra);
    foreach (beats[k]) beats[k].last = 1'b0;
    beats[beats.size() - 1].last = 1'b1;
  endfunction

  task automatic wait_fills(int unsigned count, int unsigned limit = 20000);
    int unsigned start = cyc;
    while (fills_ended < count) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%0d fills ended, %0d expected", fills_ended, count));
        return;
      end
    end
    wait_cycles(12);
  endtask

  task automatic wait_tiles(int unsigned count, int unsigned limit = 20000);
    int unsigned start = cyc;
    while (tiles_ready_count < count) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%0d tiles ready, %0d expected", tiles_ready_count, count));
        return;
      end
    end
  endtask

  // tile port: a queue of explicit operations, or an automatic reader that reads every row of each ready tile in
  // random order with random gaps and then releases it

  typedef struct {
    bit          en;
    bit [6:0]    addr;
    bit [1:0]    release_bits;
    int unsigned gap;
    int          rise;
  } tile_op_t;

  tile_op_t     tile_ops[$];
  int unsigned  tile_op_wait = 0;
  bit           auto_reader = 1'b0;
  int unsigned  auto_gap_pct = 30;
  int           auto_order[$];
  int           auto_current = -1;
  int           auto_rows[$];
  bit [1:0]     auto_seen = '0;
  bit           reader_stop = 1'b0;

  // the reader acts on tile_ready as sampled at the rising edge
  bit [1:0]     ready_sampled = '0;

  always @(posedge clk)
    for (int t = 0; t < 2; t++) ready_sampled[t] <= (tile_ready[t] === 1'b1);

  // the first cycle of tile_ready[t]: 1 now, 0 at the last rising edge
  function automatic bit ready_rose(int t);
    return tile_ready[t] === 1'b1 && !ready_sampled[t];
  endfunction

  always @(negedge clk) begin
    tile_rd_en = 1'b0;
    tile_rd_addr = $urandom();
    tile_release = '0;

    if (reader_stop) begin
      reader_stop = 1'b0;
      tile_ops.delete();
      tile_op_wait = 0;
      auto_order.delete();
      auto_current = -1;
      auto_seen = '0;
    end

    if (tile_op_wait > 0) begin
      tile_op_wait--;
    end else if (tile_ops.size() > 0) begin
      // an op with rise set waits for the first cycle of that tile's bit, which no real array can see in time
      if (tile_ops[0].rise < 0 || ready_rose(tile_ops[0].rise)) begin
        tile_op_t op;
        op = tile_ops.pop_front();
        tile_rd_en = op.en;
        if (op.en) tile_rd_addr = op.addr;
        tile_release = op.release_bits;
        tile_op_wait = op.gap;
      end
    end else if (auto_reader && !clk_in_reset) begin
      for (int t = 0; t < 2; t++) begin
        if (ready_sampled[t] && !auto_seen[t]) begin
          auto_seen[t] = 1'b1;
          auto_order.push_back(t);
        end
        if (!ready_sampled[t]) auto_seen[t] = 1'b0;
      end
      if (auto_current < 0 && auto_order.size() > 0) begin
        auto_current = auto_order.pop_front();
        auto_rows.delete();
        for (int i = 0; i < 64; i++) auto_rows.push_back(i);
        auto_rows.shuffle();
      end
      if (auto_current >= 0 && $urandom_range(99) >= auto_gap_pct) begin
        tile_rd_en = 1'b1;
        tile_rd_addr = {auto_current[0], 6'(auto_rows.pop_front())};
        if (auto_rows.size() == 0) begin
          tile_release[auto_current] = 1'b1;
          auto_current = -1;
        end
      end else if (auto_current < 0 && !judge_clk && $urandom_range(3) == 0) begin
        // in a shift, requests go on whatever the tiles hold
        tile_rd_en = 1'b1;
      end
    end
  end

  task automatic tile_op(bit en, bit [6:0] addr, bit [1:0] release_bits = 2'b00, int unsigned gap = 0,
                         int rise = -1);
    tile_op_t op;
    op.en = en;
    op.addr = addr;
    op.release_bits = release_bits;
    op.gap = gap;
    op.rise = rise;
    tile_ops.push_back(op);
  endtask

  task automatic wait_ops_done();
    while (tile_ops.size() > 0 || tile_op_wait > 0) @(negedge clk);
    wait_cycles(6);
  endtask

  // every row of tile t once in random order, a few twice, with gaps of up to max_gap cycles
  task automatic read_tile_gapped(int t, int unsigned max_gap, bit [1:0] release_bits = 2'b00);
    int rows[$];
    for (int i = 0; i < 64; i++) rows.push_back(i);
    rows.shuffle();
    repeat (4) rows.insert($urandom_range(rows.size()), $urandom_range(63));
    foreach (rows[i])
      tile_op(1'b1, {t[0], 6'(rows[i])}, (i == rows.size() - 1) ? release_bits : 2'b00,
              ($urandom_range(3) == 0) ? 0 : $urandom_range(max_gap));
  endtask

  function automatic bit reader_idle();
    return tile_ops.size() == 0 && tile_op_wait == 0 && auto_order.size() == 0 && auto_current < 0;
  endfunction

  // every accepted good fill read out and released
  task automatic wait_drained(int unsigned limit = 40000);
    int unsigned start = cyc;
    while (dma_queue.size() > 0 || dma_valid === 1'b1 || model.current.size() > 0 ||
           model.pending.size() > 0 || !reader_idle() || responses.size() > 0 || tile_ready !== 2'b00) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("not drained: %0d beats queued, %0d rows waiting, tile_ready %b",
                       dma_queue.size(), model.pending.size(), tile_ready));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic abort_traffic();
    dma_abort = 1'b1;
    reader_stop = 1'b1;
    auto_reader = 1'b0;
    @(negedge clk);
    @(negedge clk);
  endtask

  // the monitors' counters

  int mon_id[NMACROS];

  typedef struct {
    longint unsigned accesses[NMACROS];
    longint unsigned writes[NMACROS];
    longint unsigned edges[NMACROS];
    longint unsigned idle_edges[NMACROS];
    longint unsigned shift_edges[NMACROS];
    longint unsigned shift_pins[NMACROS];
    longint unsigned shift_cycles[NMACROS];
    longint unsigned shift_write_pins[NMACROS];
    int unsigned     ready_reads[2];
    longint unsigned scan_cycles;
    longint unsigned test_cycles;
    int unsigned     cycle;
  } mon_snap_t;

  function automatic bit ends_with(string s, string suffix);
    if (s.len() < suffix.len()) return 1'b0;
    return s.substr(s.len() - suffix.len(), s.len() - 1) == suffix;
  endfunction

  // the path as the simulator prints it, with the escapes of a flattened instance name removed
  function automatic string plain_path(string s);
    string p = "";
    for (int k = 0; k < s.len(); k++)
      if (s[k] != "\\" && s[k] != " ") p = {p, string'(s[k])};
    return p;
  endfunction

  // one watcher on the top, one monitor on each of the ten macros
  task automatic find_monitors();
    if (wdu_macro_monitor_pkg::tops != 1)
      fail($sformatf("%0d top watchers bound, 1 expected", wdu_macro_monitor_pkg::tops));
    if (wdu_macro_monitor_pkg::macros != NMACROS)
      fail($sformatf("%0d macro monitors bound, %0d macros in the design", wdu_macro_monitor_pkg::macros, NMACROS));
    for (int m = 0; m < NMACROS; m++) begin
      mon_id[m] = -1;
      for (int i = 0; i < wdu_macro_monitor_pkg::macros; i++)
        if (ends_with(plain_path(wdu_macro_monitor_pkg::path[i]), {".dut.", MACRO_NAMES[m], ".u_macro.u_macro_monitor"}))
          mon_id[m] = i;
      if (mon_id[m] < 0) fail({"no macro monitor on ", MACRO_NAMES[m], ".u_macro"});
    end
    if (wdu_macro_monitor_pkg::send_monitors > 1)
      fail($sformatf("%0d control_send monitors bound, 1 expected", wdu_macro_monitor_pkg::send_monitors));
  endtask

  function automatic mon_snap_t snap();
    mon_snap_t s;
    for (int m = 0; m < NMACROS; m++) begin
      int i = mon_id[m];
      if (i < 0) i = 0;
      s.accesses[m]       = wdu_macro_monitor_pkg::accesses[i];
      s.writes[m]         = wdu_macro_monitor_pkg::writes[i];
      s.edges[m]          = wdu_macro_monitor_pkg::edges[i];
      s.idle_edges[m]     = wdu_macro_monitor_pkg::idle_edges[i];
      s.shift_edges[m]    = wdu_macro_monitor_pkg::shift_edges[i];
      s.shift_pins[m]     = wdu_macro_monitor_pkg::shift_pins[i];
      s.shift_cycles[m]   = wdu_macro_monitor_pkg::shift_cycles[i];
      s.shift_write_pins[m] = wdu_macro_monitor_pkg::shift_write_pins[i];
    end
    s.ready_reads = ready_reads;
    s.scan_cycles = wdu_macro_monitor_pkg::scan_cycles;
    s.test_cycles = wdu_macro_monitor_pkg::test_cycles;
    s.cycle = cyc;
    return s;
  endfunction

  // no macro of the set accessed or clocked between two snapshots
  function automatic void expect_untouched(mon_snap_t a, mon_snap_t b, bit [NMACROS-1:0] set, string what);
    for (int m = 0; m < NMACROS; m++) begin
      if (!set[m]) continue;
      if (b.accesses[m] != a.accesses[m] || b.edges[m] != a.edges[m])
        fail($sformatf("%s: %s accessed %0d times, clocked %0d times", what, MACRO_NAMES[m],
                       b.accesses[m] - a.accesses[m], b.edges[m] - a.edges[m]));
    end
  endfunction

  // every macro of the set written between two snapshots
  function automatic void expect_written(mon_snap_t a, mon_snap_t b, bit [NMACROS-1:0] set, string what);
    for (int m = 0; m < NMACROS; m++)
      if (set[m] && b.writes[m] == a.writes[m]) fail($sformatf("%s: %s not written", what, MACRO_NAMES[m]));
  endfunction

  // the tile macros accessed once for each read of a ready tile, and (unless a fill is under way) no buffer macro
  function automatic void expect_reads_only(mon_snap_t a, mon_snap_t b, string what, bit buffers_idle = 1'b1);
    for (int t = 0; t < 2; t++) begin
      int unsigned reads = b.ready_reads[t] - a.ready_reads[t];
      for (int h = 0; h < 2; h++) begin
        int m = 6 + 2 * t + h;
        if (b.accesses[m] - a.accesses[m] != reads || b.writes[m] != a.writes[m])
          fail($sformatf("%s: %s accessed %0d times (%0d writes) for %0d reads of a ready tile", what,
                         MACRO_NAMES[m], b.accesses[m] - a.accesses[m], b.writes[m] - a.writes[m], reads));
      end
    end
    if (buffers_idle) expect_untouched(a, b, BUF0 | BUF1, what);
  endfunction

  // over the whole run: every macro accessed, clocked exactly in its access cycles
  function automatic void expect_clean_totals(string what);
    mon_snap_t s = snap();
    for (int m = 0; m < NMACROS; m++) begin
      int i = (mon_id[m] < 0) ? 0 : mon_id[m];
      if (s.accesses[m] == 0) fail($sformatf("%s: %s never accessed", what, MACRO_NAMES[m]));
      if (s.idle_edges[m] != 0) fail($sformatf("%s: %s clocked %0d times without an access", what, MACRO_NAMES[m], s.idle_edges[m]));
      if (s.edges[m] != s.accesses[m])
        fail($sformatf("%s: %s has %0d accesses and %0d clock edges", what, MACRO_NAMES[m], s.accesses[m], s.edges[m]));
      if (wdu_macro_monitor_pkg::missed_edges[i] != 0 || wdu_macro_monitor_pkg::unknown_cycles[i] != 0)
        fail($sformatf("%s: %s has %0d accesses without an edge and %0d unjudged cycles", what, MACRO_NAMES[m],
                       wdu_macro_monitor_pkg::missed_edges[i], wdu_macro_monitor_pkg::unknown_cycles[i]));
    end
    if (wdu_macro_monitor_pkg::errors != 0)
      fail($sformatf("%s: the monitors flagged %0d failures", what, wdu_macro_monitor_pkg::errors));
  endfunction

  // resets

  task automatic wait_out_of_reset();
    while (clk_in_reset || pclk_in_reset || rst_n !== 1'b1 || presetn !== 1'b1 || !clk_armed || !pclk_armed)
      @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic clk_reset(int unsigned cycles);
    @(negedge clk);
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

  // both resets asserted together; rst_n, the shorter, ends first
  task automatic both_resets(int unsigned clk_cycles, int unsigned pclk_cycles);
    fork
      begin
        rst_n = 1'b0;
        repeat (clk_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        if (presetn !== 1'b0) @(negedge pclk);
        presetn = 1'b0;
        repeat (pclk_cycles) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_out_of_reset();
  endtask

  task automatic power_up();
    both_resets(6, 5);
    find_monitors();
    settle();
  endtask

  // idle and access

  // n cycles with no DMA, no tile request and no release: no macro may be accessed or clocked
  task automatic idle_gap(int unsigned n, string what, bit [1:0] buffer_full, bit expect_dma_ready_low);
    mon_snap_t a, b;
    int unsigned start;
    bit          done = 1'b0;
    mid_low();
    a = snap();
    start = cyc;
    fork
      while (cyc - start < n) begin
        @(negedge clk);
        if (expect_dma_ready_low && dma_ready !== 1'b0) fail({what, ": dma_ready 1 with both buffers full"});
      end
      begin
        // the registers are read meanwhile: a pclk access touches no macro
        settle();
        check_status(buffer_full, 1'b0, {" in ", what});
        check_counts({" in ", what});
      end
    join
    mid_low();
    b = snap();
    expect_untouched(a, b, ALL, what);
    note($sformatf("%s: %0d idle cycles, no macro accessed or clocked", what, cyc - start));
  endtask

  task automatic test_idle();
    wdu_fill   fa, fb, fc;
    mon_snap_t s0, s1, s2;
    int        t;

    power_up();
    check_fixed(" after power-up");
    check_status(2'b00, 1'b0, " after power-up");
    check_counts(" after power-up");

    fa = fill_total(64, $urandom_range(1500, 600), random_order());
    fb = fill_total(64, $urandom_range(2500, 1200), random_order());
    fc = fill_total(128, $urandom_range(4000, 1500), random_order());

    // fill A goes to buffer 0 with ENABLE clear; buffer 1 and the tiles are left alone
    mid_low();
    s0 = snap();
    send(fa);
    wait_fills(1);
    wait_cycles(20);
    mid_low();
    s1 = snap();
    expect_untouched(s0, s1, BUF1 | TILE0 | TILE1, "fill into buffer 0");
    expect_written(s0, s1, BUF0, "fill into buffer 0");

    // fill B goes to buffer 1
    send(fb);
    wait_fills(2);
    wait_cycles(20);
    mid_low();
    s2 = snap();
    expect_untouched(s1, s2, BUF0 | TILE0 | TILE1, "fill into buffer 1");
    expect_written(s1, s2, BUF1, "fill into buffer 1");
    if (tiles_ready_count != 0) fail("a tile became ready with ENABLE clear");

    // both buffers full, drain stopped, no DMA
    idle_gap(1500, "both buffers full with ENABLE clear", 2'b11, 1'b1);

    // both fills drain into the two tiles, which are then held. Each tile is read three times from its first ready
    // cycle on, row 63 first, and in tile 0's third ready cycle tile 1, not yet ready, is read and released. Every
    // read of a ready tile reaches the tile's two macros once, the 64th write that these reads hold still comes, and
    // the two errors reach no macro.
    begin
      int unsigned read_errors = model.read_errors;
      int unsigned release_errors = model.release_errors;
      int unsigned first_reads = first_cycle_reads;
      for (int k = 0; k < 2; k++) begin
        tile_op(1'b1, {k[0], 6'd63}, 2'b00, 0, k);
        tile_op(1'b1, {k[0], 6'($urandom_range(62))});
        if (k == 0) tile_op(1'b1, {1'b1, 6'($urandom_range(63))}, 2'b10);
        tile_op(1'b1, {k[0], 6'($urandom_range(62))});
      end
      mid_low();
      s0 = snap();
      set_enable(1'b1);
      wait_tiles(2);
      wait_ops_done();
      wait_cycles(40);
      mid_low();
      s1 = snap();
      if (tile_ready !== 2'b11) fail($sformatf("tile_ready %b after reads from the first ready cycles, 11 expected", tile_ready));
      if (first_cycle_reads - first_reads != 2)
        fail($sformatf("%0d reads in a first ready cycle, 2 expected", first_cycle_reads - first_reads));
      if (model.read_errors - read_errors != 1 || model.release_errors - release_errors != 1)
        fail($sformatf("%0d read and %0d release errors while tile 1 was not ready, 1 and 1 expected",
                       model.read_errors - read_errors, model.release_errors - release_errors));
      for (int m = 6; m < NMACROS; m++) begin
        int tt = (m - 6) / 2;
        int unsigned reads = s1.ready_reads[tt] - s0.ready_reads[tt];
        if (reads != 3 || s1.writes[m] - s0.writes[m] != 64 ||
            s1.accesses[m] - s0.accesses[m] != s1.writes[m] - s0.writes[m] + reads)
          fail($sformatf("reads from the first ready cycle of tile %0d: %s accessed %0d times (%0d writes), %0d reads of a ready tile, 64 writes and 3 reads expected",
                         tt, MACRO_NAMES[m], s1.accesses[m] - s0.accesses[m], s1.writes[m] - s0.writes[m], reads));
        if (s1.edges[m] - s0.edges[m] != s1.accesses[m] - s0.accesses[m] || s1.idle_edges[m] != s0.idle_edges[m])
          fail($sformatf("reads from the first ready cycle of tile %0d: %s clocked %0d times for %0d accesses, %0d times without one",
                         tt, MACRO_NAMES[m], s1.edges[m] - s0.edges[m], s1.accesses[m] - s0.accesses[m],
                         s1.idle_edges[m] - s0.idle_edges[m]));
      end
    end
    idle_gap(1500, "both tiles held, nothing waiting", 2'b00, 1'b0);

    // fill C waits in buffer 0 with ENABLE clear while both tiles are held
    set_enable(1'b0);
    settle_both();
    mid_low();
    s0 = snap();
    send(fc);
    wait_fills(3);
    wait_cycles(20);
    mid_low();
    s1 = snap();
    expect_untouched(s0, s1, BUF1 | TILE0 | TILE1, "fill C into buffer 0 with both tiles held");
    idle_gap(1200, "both tiles held, fill C waiting with ENABLE clear", 2'b01, 1'b0);

    // reads of the held tiles with gaps: each read reaches its tile's two macros once
    for (int k = 0; k < 2; k++) begin
      t = (k == 0) ? 1 : 0;
      mid_low();
      s0 = snap();
      read_tile_gapped(t, 25);
      wait_ops_done();
      mid_low();
      s1 = snap();
      expect_reads_only(s0, s1, $sformatf("reads of tile %0d with gaps", t));
    end

    // a read in the cycle of tile 0's release is served; later reads of tile 0 are errors and reach no macro
    mid_low();
    s0 = snap();
    tile_op(1'b1, {1'b0, 6'($urandom_range(63))}, 2'b01, 7);
    repeat (4) tile_op(1'b1, {1'b0, 6'($urandom_range(63))}, 2'b00, $urandom_range(20));
    wait_ops_done();
    wait_cycles(20);
    mid_low();
    s1 = snap();
    expect_reads_only(s0, s1, "reads of a released tile with ENABLE clear");
    if (s1.ready_reads[0] - s0.ready_reads[0] != 1) fail("the read in the release cycle was not served");
    settle();
    check_status(2'b01, 1'b0, " after reads of a tile that is not ready");
    check_counts(" after reads of a tile that is not ready");

    // fill C drains: its first tile into tile 0, which is read with gaps; its second waits for tile 1
    set_enable(1'b1);
    wait_tiles(3);
    wait_cycles(40);
    mid_low();
    s0 = snap();
    read_tile_gapped(0, 30);
    wait_ops_done();
    mid_low();
    s1 = snap();
    // the rest of fill C has started and may sit in the pipeline, so its buffer is not judged here
    expect_reads_only(s0, s1, "reads of tile 0 while fill C waits for tile 1", 1'b0);
    tile_op(1'b0, 7'd0, 2'b10, 0);
    wait_ops_done();
    wait_tiles(4);
    wait_cycles(40);
    read_tile_gapped(1, 30, 2'b00);
    tile_op(1'b1, {1'b1, 6'($urandom_range(63))}, 2'b11, 0);
    wait_ops_done();
    if (model.pending.size() != 0 || tile_ready !== 2'b00) fail("rows or tiles left at the end");

    // all drained: nothing is accessed
    wait_cycles(40);
    idle_gap(800, "all drained", 2'b00, 1'b0);
    check_fixed(" at the end");
    expect_clean_totals("idle and access");
  endtask

  // scan shift in traffic

  task automatic shift_episode(int episode);
    mon_snap_t   a, b, c, d;
    int unsigned hold;
    int unsigned start;
    int unsigned tile_writes;
    longint unsigned buffer_write_pins, tile_write_pins;
    wdu_fill     f;

    // traffic: fills on the DMA port, a drain running, the reader requesting rows with gaps
    auto_reader = 1'b1;
    auto_gap_pct = 30;
    repeat (6) send(fill_total(256, $urandom_range(8192, 6000), random_order()));
    start = cyc;
    tile_writes = 0;
    forever begin
      mon_snap_t s;
      int unsigned w;
      mid_low();
      s = snap();
      w = 0;
      for (int m = 6; m < NMACROS; m++) w += s.writes[m];
      // a row has just been written into a tile, and the DMA has beats left for the whole shift
      if (w != tile_writes && tile_writes != 0 && dma_queue.size() > 400 && tiles_ready_count > 0) break;
      tile_writes = w;
      if (cyc - start > 20000) begin
        fail("no drain under way to shift into");
        break;
      end
    end

    // scan_en and scan_mode rise in the low half (first episode) or the high half (second) of a cycle
    if (episode % 2 == 1) begin
      @(posedge clk);
      #(clk_high_ns / 2);
    end
    judge_clk = 1'b0;
    judge_pclk = 1'b0;
    shift_beats = 0;
    shift_reads = 0;
    shift_tiles = 0;
    shift_ready_prev = tile_ready;
    if (episode % 2 == 0) a = snap();
    scan_en = 1'b1;
    scan_mode = 1'b1;
    if (episode % 2 == 1) begin
      mid_low();
      a = snap();
    end
    hold = $urandom_range(500, 300);
    note($sformatf("shift %0d: scan_en at 1 for %0d cycles", episode, hold));
    wait_cycles(hold);
    // held on until the drain has filled a tile, so that the ports show it ran during the shift
    start = cyc;
    while (shift_tiles == 0 && cyc - start < 3000) @(negedge clk);
    mid_low();
    b = snap();
    if (episode % 2 == 1) begin
      @(posedge clk);
      #(clk_high_ns / 2);
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;

    for (int m = 0; m < NMACROS; m++) begin
      if (b.edges[m] != a.edges[m] || b.accesses[m] != a.accesses[m] || b.shift_edges[m] != a.shift_edges[m] ||
          b.shift_pins[m] != a.shift_pins[m])
        fail($sformatf("shift %0d: %s clocked %0d times, accessed %0d times, enabled in %0d cycles with scan_en at 1",
                       episode, MACRO_NAMES[m], b.edges[m] - a.edges[m], b.accesses[m] - a.accesses[m],
                       b.shift_pins[m] - a.shift_pins[m]));
    end
    buffer_write_pins = 0;
    tile_write_pins = 0;
    for (int m = 0; m < 6; m++) buffer_write_pins += b.shift_write_pins[m] - a.shift_write_pins[m];
    for (int m = 6; m < NMACROS; m++) tile_write_pins += b.shift_write_pins[m] - a.shift_write_pins[m];
    note($sformatf("shift %0d: %0d cycles, %0d beats accepted, %0d tile reads requested, %0d tiles ready, we_in at 1 with ce_in at 0 in %0d buffer and %0d tile macro cycles",
                   episode, b.cycle - a.cycle, shift_beats, shift_reads, shift_tiles, buffer_write_pins, tile_write_pins));
    if (shift_beats == 0) fail("no DMA beat accepted during the shift");
    if (shift_reads == 0) fail("no tile read requested during the shift");
    if (shift_tiles == 0) fail("no tile became ready during the shift, so no drain ran");

    // every shift cycle seen at the top and judged at each macro
    if (b.scan_cycles - a.scan_cycles != b.cycle - a.cycle || b.test_cycles - a.test_cycles != b.cycle - a.cycle)
      fail($sformatf("shift %0d: %0d cycles, the top watcher saw scan_en at 1 in %0d and scan_mode too in %0d",
                     episode, b.cycle - a.cycle, b.scan_cycles - a.scan_cycles, b.test_cycles - a.test_cycles));
    for (int m = 0; m < NMACROS; m++)
      if (b.shift_cycles[m] - a.shift_cycles[m] != b.cycle - a.cycle)
        fail($sformatf("shift %0d: %s judged %0d of %0d shift cycles", episode, MACRO_NAMES[m],
                       b.shift_cycles[m] - a.shift_cycles[m], b.cycle - a.cycle));

    // both resets, as after a real shift
    wait_cycles($urandom_range(20, 2));
    abort_traffic();
    both_resets($urandom_range(8, 4), $urandom_range(6, 4));
    settle();
    check_fixed(" after the shift and the resets");
    check_counts(" after the shift and the resets");
    check_status(2'b00, 1'b0, " after the shift and the resets");

    // a complete fill, drained and read with every row checked
    set_enable(1'b1);
    mid_low();
    c = snap();
    begin
      int unsigned checked = reads_checked;
      f = fill_total(128, $urandom_range(6000, 1000), random_order());
      send(f);
      auto_reader = 1'b1;
      wait_drained();
      auto_reader = 1'b0;
      if (reads_checked - checked < 128) fail($sformatf("%0d rows read after the shift", reads_checked - checked));
    end
    mid_low();
    d = snap();
    expect_written(c, d, BUF0 | TILE0 | TILE1, "fill after the shift");
    expect_untouched(c, d, BUF1, "fill after the shift");
    for (int m = 0; m < NMACROS; m++)
      if (d.idle_edges[m] != c.idle_edges[m]) fail($sformatf("%s clocked without an access after the shift", MACRO_NAMES[m]));
    settle();
    check_counts(" after the fill that followed the shift");
    check_status(2'b00, 1'b0, " after the fill that followed the shift");
  endtask

  task automatic test_shift();
    power_up();
    set_enable(1'b1);
    for (int episode = 0; episode < 2; episode++) shift_episode(episode);
    expect_clean_totals("shift");
  endtask

  // registers

  // CTRL must keep its value through accesses of other registers whose write data has bit 0 set to its inverse
  task automatic ctrl_survives_other_writes(string what);
    bit [31:0] w = {31'h7FFF_FFF8 & 31'($urandom()), ~exp_ctrl};
    apb_write(A_ID, w);
    apb_write(A_GOOD_FILLS, w);
    apb_write(A_STATUS, w & 32'hFFFF_FFF8);
    apb_write(A_CONFIG, w);
    apb_write(12'h020, w, 1'b1);
    apb_write(12'h804, w, 1'b1);
    check_reg(A_CTRL, {31'b0, exp_ctrl}, 32'hFFFF_FFFF, what);
  endtask

  // a fill of 64 rows waits in its buffer while ENABLE is clear, and drains after it is set
  task automatic fill_waits_then_drains(string what);
    int unsigned tiles = tiles_ready_count;
    int unsigned buffer = model.good_fills % 2;
    send(fill_total(64, $urandom_range(3000), random_order()));
    wait_fills(fills_ended + 1);
    wait_cycles(300);
    if (tiles_ready_count != tiles) fail({what, ": a fill drained with ENABLE clear"});
    settle();
    check_status(2'(1 << buffer), 1'b0, {" with a fill waiting ", what});
    set_enable(1'b1);
    wait_tiles(tiles + 1, 2000);
    read_last_tile();
  endtask

  // the tile that became ready last, read with short gaps and released
  task automatic read_last_tile();
    int t = (model.stream_rows / 64 + 1) % 2;
    read_tile_gapped(t, 3, 2'(1 << t));
    wait_ops_done();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit        err;
    beat_t     beats[$];

    power_up();

    // reset values
    check_fixed(" after power-up");
    check_status(2'b00, 1'b0, " after power-up");
    check_counts(" after power-up");

    // CTRL: written, read back, kept through other writes, bits 31 to 1 read 0
    apb_write(A_CTRL, 32'hFFFF_FFFF);
    check_reg(A_CTRL, 32'h1, 32'hFFFF_FFFF, " after writing all ones");
    ctrl_survives_other_writes(" after writes of other registers");
    settle_both();
    check_status(2'b00, 1'b0, " with ENABLE set");
    apb_write(A_CTRL, 32'hFFFF_FFFE);
    check_reg(A_CTRL, 32'h0, 32'hFFFF_FFFF, " after writing 0");
    ctrl_survives_other_writes(" after writes of other registers");
    settle_both();
    check_status(2'b00, 1'b0, " with ENABLE clear");

    // each error bit set by its own error, held, and cleared by a 1 alone
    tile_op(1'b1, {1'b1, 6'($urandom_range(63))});
    wait_ops_done();
    settle();
    check_status(2'b00, 1'b0, " after a read error");
    tile_op(1'b0, 7'd0, 2'b01);
    wait_ops_done();
    settle();
    check_status(2'b00, 1'b0, " after a release error");
    bad_fill(beats);
    send_beats(beats);
    wait_fills(fills_ended + 1);
    settle();
    check_status(2'b00, 1'b0, " after a bad fill");
    check_counts(" after one error of each kind");
    if (err_must !== 3'b111) fail($sformatf("error bits expected %b after three errors", err_must));
    apb_write(A_STATUS, 32'h0);
    check_status(2'b00, 1'b0, " after writing 0 to STATUS");
    apb_write(A_STATUS, 32'h2);
    check_status(2'b00, 1'b0, " after clearing READ_ERR");
    apb_write(A_STATUS, 32'h5);
    check_status(2'b00, 1'b0, " after clearing FILL_ERR and RELEASE_ERR");
    // a second error of one kind sets its bit again
    tile_op(1'b1, {1'b0, 6'($urandom_range(63))});
    wait_ops_done();
    settle();
    check_status(2'b00, 1'b0, " after a second read error");
    apb_write(A_STATUS, 32'h7);

    // buffers, tiles, ROWS and ENABLED through a drain
    fill_waits_then_drains("after power-up");
    settle();
    check_counts(" after a drain");
    check_status(2'b00, 1'b0, " after a drain");

    // presetn alone, with error bits set, CTRL at 1 and an access waiting through the reset
    set_enable(1'b1);
    tile_op(1'b0, 7'd0, 2'b10);
    bad_fill(beats);
    send_beats(beats);
    wait_fills(fills_ended + 1);
    settle_both();
    check_status(2'b00, 1'b0, " before presetn");
    fork
      pclk_reset($urandom_range(8, 4));
      begin
        @(negedge pclk);
        @(negedge pclk);
        apb_read(A_CTRL, data);
        if (data !== 32'h0) fail($sformatf("a read of CTRL across presetn gave %h", data));
      end
    join
    wait_out_of_reset();
    check_reg(A_CTRL, 32'h0, 32'hFFFF_FFFF, " after presetn");
    settle_both();
    check_status(2'b00, 1'b0, " after presetn");
    check_counts(" after presetn");
    // errors more than 300 ns after presetn set their bits again
    tile_op(1'b1, {1'b0, 6'($urandom_range(63))});
    tile_op(1'b0, 7'd0, 2'b11);
    bad_fill(beats);
    send_beats(beats);
    wait_fills(fills_ended + 1);
    settle();
    check_status(2'b00, 1'b0, " after errors that followed presetn");
    check_counts(" after errors that followed presetn");
    apb_write(A_STATUS, 32'h7);
    fill_waits_then_drains("after presetn");

    // rst_n alone: CTRL stays, the clk domain takes it again, counters restart
    settle();
    fork
      clk_reset($urandom_range(12, 4));
      begin
        @(negedge pclk);
        apb_read(A_CTRL, data);
        if (data !== 32'h1) fail($sformatf("a read of CTRL across rst_n gave %h", data));
      end
    join
    wait_out_of_reset();
    // dma_ready rises within 300 ns of the end of the reset with both buffers free
    begin
      real start = $realtime;
      while (dma_ready !== 1'b1 && $realtime < start + 330.0) @(negedge clk);
      if (dma_ready !== 1'b1) fail("dma_ready not 1 within 300 ns of the end of rst_n");
    end
    check_reg(A_CTRL, 32'h1, 32'hFFFF_FFFF, " after rst_n");
    settle_both();
    check_status(2'b00, 1'b0, " after rst_n");
    check_counts(" after rst_n");
    apb_write(A_STATUS, 32'h7);
    settle();
    check_status(2'b00, 1'b0, " after rst_n and a clear");

    // rst_n held long while CTRL is written 0 and then 1 and 0 again: the clk domain ends with ENABLE = 0
    fork
      clk_reset($urandom_range(400, 150));
      begin
        repeat ($urandom_range(3)) @(negedge pclk);
        apb_write(A_CTRL, 32'h0);
        apb_write(A_CTRL, 32'h1);
        apb_write(A_CTRL, 32'h0);
      end
    join
    wait_out_of_reset();
    settle_both();
    check_reg(A_CTRL, 32'h0, 32'hFFFF_FFFF, " after CTRL writes during rst_n");
    apb_write(A_STATUS, 32'h7);
    settle();
    check_status(2'b00, 1'b0, " after CTRL writes during rst_n");
    fill_waits_then_drains("after CTRL writes during rst_n");

    // both resets together
    tile_op(1'b1, {1'b1, 6'($urandom_range(63))});
    wait_ops_done();
    fork
      both_resets($urandom_range(10, 4), $urandom_range(7, 4));
      begin
        @(negedge pclk);
        apb_read(A_STATUS, data);
      end
    join
    settle_both();
    check_fixed(" after both resets");
    check_status(2'b00, 1'b0, " after both resets");
    check_counts(" after both resets");

    // CTRL changed while a control transfer is in flight: writes back to back, ending at 0 or at 1, each
    // with a fill waiting; the last value reaches the clk domain, and a fill drains completely or not at all
    for (int k = 0; k < 8; k++) begin
      bit last = k % 2;
      bit drained;
      int unsigned tiles = tiles_ready_count;
      int unsigned buffer = model.good_fills % 2;
      send(fill_total(64, $urandom_range(3000), random_order()));
      wait_fills(fills_ended + 1);
      repeat (k % 4) @(negedge pclk);
      for (int w = 0; w < 2 + k / 2; w++) begin
        apb_write(A_CTRL, {31'b0, ~last ^ w[0]});
        repeat ($urandom_range(2)) @(negedge pclk);
      end
      apb_write(A_CTRL, {31'b0, last});
      check_reg(A_CTRL, {31'b0, last}, 32'hFFFF_FFFF, " after CTRL writes in flight");
      settle_both();
      wait_cycles(200);
      settle();
      drained = tiles_ready_count != tiles;
      check_counts(" after CTRL writes in flight");
      if (last && !drained) fail("a fill did not drain with ENABLE set");
      if (tiles_ready_count > tiles + 1) fail("more tiles than the fill holds");
      check_status(drained ? 2'b00 : 2'(1 << buffer), 1'b0, $sformatf(" after CTRL writes in flight ending at %0d", last));
      begin
        string outcome = drained ? "drained" : "waited";
        note($sformatf("CTRL writes in flight, round %0d, ending at %0d: the fill %s", k, last, outcome));
      end
      if (!drained) begin
        set_enable(1'b1);
        wait_tiles(tiles + 1, 2000);
      end
      read_last_tile();
      apb_write(A_CTRL, 32'h0);
      settle_both();
    end
    check_fixed(" at the end");
    check_status(2'b00, 1'b0, " at the end");
    check_counts(" at the end");
    expect_clean_totals("registers");

    // CTRL written in both halves of a round, while control_send had to hold
    if (wdu_macro_monitor_pkg::send_monitors != 0 &&
        (wdu_macro_monitor_pkg::held_raised == 0 || wdu_macro_monitor_pkg::held_waiting == 0))
      fail($sformatf("CTRL differed from control_send at %0d edges with the request raised and %0d waiting for the acknowledge, so its hold went unjudged",
                     wdu_macro_monitor_pkg::held_raised, wdu_macro_monitor_pkg::held_waiting));
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[%s] seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "idle":      test_idle();
      "shift":     test_shift();
      "registers": test_registers();
      default:     fail({"unknown test ", test_name});
    endcase
    wait_cycles(8);
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while (!finished && $realtime < watchdog_us * 1000.0) #(1000.0);
    if (!finished) begin
      fail($sformatf("watchdog after %0.0f us", watchdog_us));
      finish_run();
    end
  end

endmodule
