`timescale 1ns/1ps

module wdu_tb;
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

  localparam int unsigned RESET_MIN_CYCLES = 4;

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
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 0.909;
  real         pclk_period_ns = 10.0;
  real         pclk_stretch_ns = 0.0;
  real         clk_high_ns;
  real         clk_low_ns;
  real         watchdog_us = 200.0;
  int unsigned reset_cycles = RESET_MIN_CYCLES;
  string       power_up_order = "both";
  int unsigned errors = 0;
  bit          finished = 1'b0;
  int unsigned cyc = 0;
  int unsigned pcyc = 0;
  int unsigned beats_accepted = 0;
  int unsigned tiles_ready_count = 0;
  int unsigned reads_checked = 0;
  int unsigned first_cycle_reads = 0;
  int unsigned first_cycle_releases = 0;
  int unsigned act_count = 0;
  int unsigned act_matches[1:3] = '{0, 0, 0};
  int unsigned read_latency_max = 0;
  wdu_ref      model = new();

  // a scan shift holds the functional inputs or drives them at random
  bit          shift_inputs_random = 1'b1;
  bit          shift_edge_prev = 1'b0;

  // a tile that becomes ready while this is set belongs to a fill that started
  // to drain without ENABLE
  bit          drain_forbidden = 1'b0;

  // the clk domain holds ENABLE at 0 from the second clk edge that samples
  // presetn low. A fill cannot start before dma_ready shows it checked, so
  // drain_latency, measured from that cycle to its tile_ready, gives the
  // earliest cycle in which the fill behind a later tile_ready can have started.
  bit          enable_hold_armed = 1'b0;
  int unsigned enable_hold_from = 0;
  int unsigned drain_latency = 0;
  bit          presetn_s_prev = 1'b1;
  bit          presetn_s_cur = 1'b1;

  task automatic fail(string msg);
    if (finished) return;
    errors++;
    $display("BENCH FAIL [%s] cycle %0d (%0t): %s", test_name, cyc, $realtime, msg);
    if (errors >= 20) finish_run();
  endtask

  task automatic note(string msg);
    $display("[%s] cycle %0d: %s", test_name, cyc, msg);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("[%s] %0d clk cycles, %0d beats accepted, %0d tiles ready, %0d reads checked, %0d errors",
             test_name, cyc, beats_accepted, tiles_ready_count, reads_checked, errors);
    if (first_cycle_reads + first_cycle_releases > 0)
      $display("[%s] %0d reads and %0d releases in a tile's first ready cycle", test_name, first_cycle_reads,
               first_cycle_releases);

    // latencies as observed: the activation delay that matched in every cycle, the longest read
    for (int delay = 1; delay <= 3; delay++) begin
      if (act_count > 3 && act_matches[delay] == act_count - 3) begin
        $display("FIGURE activation_latency_cycles %0d", delay);
      end
    end
    if (reads_checked > 0) $display("FIGURE tile_read_latency_cycles %0d", read_latency_max);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
  endtask

  // clocks; the clk monitor runs just ahead of each rising edge
  localparam real SAMPLE_SKEW_NS = 0.05;
  localparam real PCLK_SKEW_NS = 0.5;

  // a new period takes effect from the next rising edge
  task automatic set_clk_period(real ns);
    int unsigned period_ps;
    period_ps   = $rtoi(ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    set_clk_period(period_ns);
    #(clk_low_ns);
    // the run ends when the clocks stop, so that the verdict is the last line
    while (!finished) begin
      clk = 1'b1;
      cyc++;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns - SAMPLE_SKEW_NS);
      clk_monitor();
      #(SAMPLE_SKEW_NS);
    end
  end

  initial begin
    int unsigned phase_ps;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = $urandom(seed + 7) % 10000;
    #(phase_ps / 1000.0 + 1.0);
    while (!finished) begin
      pclk = 1'b1;
      pcyc++;
      #(pclk_period_ns / 2);
      pclk = 1'b0;
      #(pclk_period_ns / 2 - PCLK_SKEW_NS + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
      pclk_monitor();
      #(PCLK_SKEW_NS);
    end
  end

  // reset state per the specification: in reset from the second rising
  // edge sampled low up to the second rising edge sampled high
  bit          rst_s_prev = 1'b1;
  bit          rst_s_cur = 1'b1;
  bit          clk_in_reset = 1'b0;
  bit          clk_armed = 1'b0;
  int unsigned clk_reset_end = 0;
  bit          prst_s_prev = 1'b1;
  bit          prst_s_cur = 1'b1;
  bit          pclk_in_reset = 1'b0;
  bit          pclk_armed = 1'b0;
  int unsigned pclk_reset_end = 0;
  real         pclk_reset_end_ns = 0.0;

  // reset lengths in rising edges of the reset's own clock; the bench
  // changes both resets on falling edges only
  int unsigned rst_low_edges = 0;
  int unsigned prst_low_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_low_edges++;
    end else begin
      if (rst_low_edges != 0 && rst_low_edges < RESET_MIN_CYCLES)
        fail($sformatf("rst_n held low for %0d clk cycles, the minimum is %0d", rst_low_edges, RESET_MIN_CYCLES));
      rst_low_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      prst_low_edges++;
    end else begin
      if (prst_low_edges != 0 && prst_low_edges < RESET_MIN_CYCLES)
        fail($sformatf("presetn held low for %0d pclk cycles, the minimum is %0d", prst_low_edges, RESET_MIN_CYCLES));
      prst_low_edges = 0;
    end
  end

  // activation bus
  bit [543:0]  act_hist1, act_hist2, act_hist3;

  always @(negedge clk) begin
    if (scan_en !== 1'b1 || shift_inputs_random)
      for (int i = 0; i < 17; i++) act_in[32*i +: 32] = $urandom();
  end

  // clk-domain monitor and model
  typedef struct {
    int unsigned due;
    int unsigned requested;
    row_t        data;
    bit          optional;
    int unsigned tile;
    int unsigned row;
  } response_t;

  response_t   responses[$];
  bit [1:0]    ready_prev = '0;
  bit [1:0]    release_prev = '0;
  int          released_at[2] = '{-1000, -1000};
  int unsigned bitmap_quiet = 0;
  bit          last_quiet = 1'b0;
  bit          dma_took = 1'b0;
  int unsigned ready_deadline = 0;
  int unsigned tile_event_cycle[$];
  int unsigned tile_event_both[$];
  int unsigned tile_event_both_ready[$];
  int unsigned both_count = 0;
  int unsigned both_ready_cycles = 0;
  int unsigned fills_ended = 0;
  bit          check_wait = 1'b0;
  int unsigned checked_at = 0;

  // counter history for reads during traffic
  localparam int HIST = 1024;
  bit [15:0]   hist_good[HIST];
  bit [15:0]   hist_ferr[HIST];
  bit [15:0]   hist_rerr[HIST];
  bit [15:0]   hist_relerr[HIST];
  bit [31:0]   hist_rows[HIST];
  bit [1:0]    hist_ready[HIST];

  // STATUS error bits as the pclk domain should hold them
  bit [2:0]    exp_err_bits = '0;
  bit          err_bits_known = 1'b1;
  bit [2:0]    err_bits_either = '0;
  bit          exp_ctrl = 1'b0;

  // an error while presetn is asserted, or less than 300 ns after its end,
  // need not set its bit
  task automatic note_error(int unsigned bit_index);
    if (pclk_in_reset || presetn !== 1'b1) return;
    if ($realtime < pclk_reset_end_ns + 300.0) err_bits_either[bit_index] = 1'b1;
    else exp_err_bits[bit_index] = 1'b1;
  endtask

  function automatic int unsigned snapshot_cycles();
    return $rtoi(320.0 / period_ns) + 4;
  endfunction

  task automatic clk_monitor();
    bit loose;
    bit rst_now;
    rst_now = (rst_n === 1'b1);
    loose = clk_in_reset || !rst_now || !rst_s_cur;

    // nothing is judged after a scan shift until a reset has acted, and the
    // activation ranks hold shifted data until two edges have passed
    if (scan_en !== 1'b0 || scan_mode !== 1'b0) clk_armed = 1'b0;
    if (shift_edge_prev) begin
      act_count = 0;
      act_matches = '{0, 0, 0};
    end
    shift_edge_prev = (scan_en !== 1'b0);

    // activation bus: two ranks, no reset
    if (act_count >= 2 && act_out !== act_hist2)
      fail($sformatf("act_out differs from act_in two cycles earlier (bits differing %0d)",
                     $countones(act_out ^ act_hist2)));
    if (act_count >= 3) begin
      if (act_out === act_hist1) act_matches[1]++;
      if (act_out === act_hist2) act_matches[2]++;
      if (act_out === act_hist3) act_matches[3]++;
    end
    act_hist3 = act_hist2;
    act_hist2 = act_hist1;
    act_hist1 = act_in;
    act_count++;

    if (clk_in_reset) begin
      if (dma_ready !== 1'b0) fail($sformatf("dma_ready %b in reset", dma_ready));
      if (tile_ready !== 2'b00) fail($sformatf("tile_ready %b in reset", tile_ready));
      if (tile_rd_valid !== 1'b0) fail($sformatf("tile_rd_valid %b in reset", tile_rd_valid));
      if (tile_rd_data !== '0) fail("tile_rd_data not 0 in reset");
      clk_armed = 1'b1;
      model.reset();
      responses.delete();
      ready_prev = '0;
      release_prev = '0;
      released_at = '{-1000, -1000};
      bitmap_quiet = 0;
      last_quiet = 1'b0;
      check_wait = 1'b0;
      ready_deadline = 0;
      err_bits_known = 1'b0;
    end else if (clk_armed) begin
      sample_dma(loose);
      sample_tiles(loose);
    end

    hist_good[cyc % HIST]   = model.good_fills;
    hist_ferr[cyc % HIST]   = model.fill_errors;
    hist_rerr[cyc % HIST]   = model.read_errors;
    hist_relerr[cyc % HIST] = model.release_errors;
    hist_rows[cyc % HIST]   = model.rows_written;
    hist_ready[cyc % HIST]  = tile_ready;

    // edge about to come
    rst_s_prev = rst_s_cur;
    rst_s_cur  = rst_now;
    if (!rst_s_cur && !rst_s_prev) clk_in_reset = 1'b1;
    else if (rst_s_cur && rst_s_prev && clk_in_reset) begin
      clk_in_reset = 1'b0;
      clk_reset_end = cyc + 1;
    end
    presetn_s_prev = presetn_s_cur;
    presetn_s_cur = (presetn === 1'b1);
    if (enable_hold_armed && enable_hold_from == 0 && !presetn_s_cur && !presetn_s_prev)
      enable_hold_from = cyc + 1;
  endtask

  task automatic sample_dma(bit loose);
    beat_t beat;
    if (!loose) begin
      if ($isunknown(dma_ready)) fail("dma_ready unknown");
      if (bitmap_quiet > 0 && dma_ready === 1'b1)
        fail("dma_ready 1 within three cycles of an accepted bitmap beat");
      if (last_quiet && dma_ready === 1'b1)
        fail("dma_ready 1 in the cycle after a dma_last beat");
    end
    if (bitmap_quiet > 0) bitmap_quiet--;
    last_quiet = 1'b0;
    if (ready_deadline != 0 && dma_ready === 1'b1) begin
      ready_deadline = 0;
    end else if (ready_deadline != 0 && cyc >= ready_deadline) begin
      if (!loose && cyc > clk_reset_end + snapshot_cycles())
        fail("dma_ready not 1 within nine cycles after a fill ended with its next buffer free");
      ready_deadline = 0;
    end

    if (check_wait && dma_ready === 1'b1) begin
      check_wait = 1'b0;
      checked_at = cyc;
    end

    dma_took = (dma_valid === 1'b1) && (dma_ready === 1'b1);
    if (!dma_took) return;
    beat.kind = dma_kind;
    beat.last = dma_last;
    beat.data = dma_data;
    beats_accepted++;
    if (beat.kind == BITMAP) bitmap_quiet = 3;
    if (model.accept(beat)) begin
      last_quiet = 1'b1;
      check_wait = 1'b1;
      fills_ended++;
      if (!model.last_good) note_error(0);
      // the next fill's buffer is known to be free
      if (!model.last_good || model.pending.size() == model.last_rows) ready_deadline = cyc + 9;
    end
  endtask

  task automatic sample_tiles(bit loose);
    response_t r;
    bit [15:0] read_errors_before;
    bit [1:0]  readable;

    // a read or release is judged by tile_ready in the request cycle alone
    for (int t = 0; t < 2; t++) readable[t] = tile_ready[t] === 1'b1;

    if ($isunknown(tile_ready) || $isunknown(tile_rd_valid)) begin
      if (!loose) fail($sformatf("tile port unknown: tile_ready %b tile_rd_valid %b", tile_ready, tile_rd_valid));
    end

    // responses
    if (responses.size() > 0 && responses[0].due == cyc) begin
      r = responses.pop_front();
      if (tile_rd_valid === 1'b1) begin
        reads_checked++;
        if (cyc - r.requested > read_latency_max) read_latency_max = cyc - r.requested;
        if (tile_rd_data !== r.data)
          fail($sformatf("tile %0d row %0d read wrong (byte differences %0d, first expected %h seen %h)",
                         r.tile, r.row, count_byte_diffs(tile_rd_data, r.data), r.data[63:0], tile_rd_data[63:0]));
      end else begin
        if (!(r.optional || loose))
          fail($sformatf("no tile_rd_valid three cycles after the read of tile %0d row %0d", r.tile, r.row));
        if (tile_rd_data !== '0) fail("tile_rd_data not 0 without tile_rd_valid");
      end
    end else begin
      if (tile_rd_valid !== 1'b0) fail("tile_rd_valid without a read three cycles earlier");
      if (tile_rd_data !== '0) fail("tile_rd_data not 0 without tile_rd_valid");
    end

    // tile states
    for (int t = 0; t < 2; t++) begin
      if (release_prev[t] && tile_ready[t] !== 1'b0 && !loose)
        fail($sformatf("tile_ready[%0d] still 1 the cycle after its release", t));
      if (ready_prev[t] && tile_ready[t] === 1'b0 && !release_prev[t] && !loose)
        fail($sformatf("tile_ready[%0d] fell without a release", t));
      if (!ready_prev[t] && tile_ready[t] === 1'b1) begin
        string msg;
        msg = model.tile_ready_rise(t);
        if (msg != "") fail(msg);
        if (drain_forbidden) fail($sformatf("tile %0d became ready, but no fill may start to drain now", t));
        if (enable_hold_armed && enable_hold_from != 0 && cyc >= enable_hold_from + drain_latency)
          fail($sformatf("tile %0d became ready, so its fill started in cycle %0d or later, but presetn holds ENABLE at 0 from cycle %0d",
                         t, cyc - drain_latency, enable_hold_from));
        // the next fill's rows go in from the cycle after the release, and the
        // bit rises with the 63rd at the earliest
        if (int'(cyc) < released_at[t] + 63)
          fail($sformatf("tile %0d ready again %0d cycles after its release", t, int'(cyc) - released_at[t]));
        tiles_ready_count++;
        tile_event_cycle.push_back(cyc);
        tile_event_both.push_back(both_count);
        tile_event_both_ready.push_back(both_ready_cycles);
      end
    end
    // new request
    if (tile_rd_en === 1'b1) begin
      r.tile = tile_rd_addr[6];
      r.row = tile_rd_addr[5:0];
      r.due = cyc + 3;
      r.requested = cyc;
      r.optional = loose;
      read_errors_before = model.read_errors;
      r.data = model.read(r.tile, r.row, readable[r.tile]);
      if (model.read_errors != read_errors_before) note_error(1);
      if (readable[r.tile] && !ready_prev[r.tile]) first_cycle_reads++;
      responses.push_back(r);
    end

    // cycles in which the array holds both tiles; at a hand-over at full rate
    // the next tile's bit is already 1 in the cycle of the old tile's release
    if (tile_ready === 2'b11 && tile_release === 2'b00) both_count++;
    if (tile_ready === 2'b11) both_ready_cycles++;

    release_prev = '0;
    for (int t = 0; t < 2; t++) begin
      if (tile_release[t] === 1'b1) begin
        model.release_tile(t, readable[t]);
        if (readable[t]) begin
          release_prev[t] = 1'b1;
          released_at[t] = cyc;
          if (!ready_prev[t]) first_cycle_releases++;
        end else begin
          note_error(2);
        end
      end
    end
    ready_prev = tile_ready;
  endtask

  function automatic int unsigned count_byte_diffs(logic [511:0] seen, row_t expected);
    int unsigned n = 0;
    for (int i = 0; i < 64; i++) if (seen[8*i +: 8] !== expected[8*i +: 8]) n++;
    return n;
  endfunction

  // pclk-domain monitor
  bit          apb_done = 1'b0;
  bit [31:0]   apb_rdata_sampled;
  bit          apb_err_sampled;
  event        pclk_sampled;

  task automatic pclk_monitor();
    bit loose;
    bit prst_now;
    prst_now = (presetn === 1'b1);
    loose = pclk_in_reset || !prst_now || !prst_s_cur;
    if (scan_en !== 1'b0 || scan_mode !== 1'b0) pclk_armed = 1'b0;

    if (pclk_in_reset) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b in reset", apb_pready));
      if (apb_prdata !== '0) fail("apb_prdata not 0 in reset");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr not 0 in reset");
      pclk_armed = 1'b1;
      exp_ctrl = 1'b0;
      exp_err_bits = '0;
      err_bits_either = '0;
    end else if (pclk_armed && !loose && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready %b in an access phase", apb_pready));
    end

    // read data only in the access phase of a read, and an error only in an access phase
    if (pclk_armed && !loose) begin
      if (!(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0) && apb_prdata !== '0)
        fail($sformatf("apb_prdata %h outside the access phase of a read", apb_prdata));
      if (!(apb_psel === 1'b1 && apb_penable === 1'b1) && apb_pslverr !== 1'b0)
        fail("apb_pslverr 1 outside an access phase");
    end

    apb_done = pclk_armed && !pclk_in_reset && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    apb_rdata_sampled = apb_prdata;
    apb_err_sampled = apb_pslverr;

    // every completed access: the error response, and the registers whose value is known here
    if (apb_done) begin
      bit unmapped;
      bit known;
      bit [31:0] expected;
      unmapped = apb_paddr[11:5] != 7'd0;
      if (apb_pslverr !== unmapped)
        fail($sformatf("access to %03h: pslverr %b, expected %b", apb_paddr, apb_pslverr, unmapped));
      known = 1'b1;
      if (unmapped) expected = 32'h0;
      else if (apb_paddr[4:2] == A_ID[4:2]) expected = ID_VALUE;
      else if (apb_paddr[4:2] == A_CTRL[4:2]) expected = {31'b0, exp_ctrl};
      else if (apb_paddr[4:2] == A_CONFIG[4:2]) expected = CONFIG_VALUE;
      else known = 1'b0;
      if (!apb_pwrite && known && apb_prdata !== expected)
        fail($sformatf("read of %03h in pclk cycle %0d gave %h, expected %h", apb_paddr, pcyc, apb_prdata, expected));
    end
    if (apb_done && apb_pwrite && !apb_pslverr) begin
      if (apb_paddr[11:2] == A_CTRL[11:2]) exp_ctrl = apb_pwdata[0];
      if (apb_paddr[11:2] == A_STATUS[11:2]) begin
        exp_err_bits &= ~apb_pwdata[2:0];
        err_bits_either &= ~apb_pwdata[2:0];
        if (apb_pwdata[2:0] == 3'b111) err_bits_known = 1'b1;
      end
    end

    prst_s_prev = prst_s_cur;
    prst_s_cur  = prst_now;
    if (!prst_s_cur && !prst_s_prev) pclk_in_reset = 1'b1;
    else if (prst_s_cur && prst_s_prev && pclk_in_reset) begin
      pclk_in_reset = 1'b0;
      pclk_reset_end = pcyc + 1;
      pclk_reset_end_ns = $realtime;
    end
    -> pclk_sampled;
  endtask

  // APB master; one process makes every access, callers queue requests
  typedef struct {
    bit          write;
    bit [11:0]   addr;
    bit [31:0]   wdata;
    int unsigned start_pcyc;
  } apb_request_t;

  apb_request_t apb_requests[$];
  bit [32:0]    apb_results[int unsigned];
  int unsigned  apb_done_pcyc[int unsigned];
  int unsigned  apb_issued = 0;
  int unsigned  apb_completed = 0;

  initial begin
    apb_request_t q;
    forever begin
      while (apb_requests.size() == 0) @(negedge pclk);
      q = apb_requests.pop_front();
      while (pcyc < q.start_pcyc) @(negedge pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = q.write;
      apb_paddr   = q.addr;
      apb_pwdata  = q.write ? q.wdata : $urandom();
      @(negedge pclk);
      apb_penable = 1'b1;
      do @(pclk_sampled); while (!apb_done);
      apb_results[apb_completed] = {apb_err_sampled, apb_rdata_sampled};
      apb_done_pcyc[apb_completed] = pcyc;
      apb_completed++;
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = $urandom_range(1);
      apb_paddr   = $urandom();
    end
  end

  task automatic apb_access_at(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit err, output int unsigned done_pcyc,
                               input int unsigned start_pcyc = 0);
    apb_request_t q;
    int unsigned ticket = apb_issued++;
    q.write = write;
    q.addr = addr;
    q.wdata = wdata;
    q.start_pcyc = start_pcyc;
    apb_requests.push_back(q);
    while (apb_completed <= ticket) @(negedge pclk);
    {err, rdata} = apb_results[ticket];
    done_pcyc = apb_done_pcyc[ticket];
    apb_results.delete(ticket);
    apb_done_pcyc.delete(ticket);
  endtask

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, input int unsigned start_pcyc = 0);
    int unsigned done_pcyc;
    apb_access_at(write, addr, wdata, rdata, err, done_pcyc, start_pcyc);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_err = 0);
    bit [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err !== expect_err) fail($sformatf("write of %03h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_err = 0);
    bit err;
    apb_access(1'b0, addr, 32'h0, data, err);
    if (err !== expect_err) fail($sformatf("read of %03h: pslverr %b, expected %b", addr, err, expect_err));
    if (expect_err && data !== 32'h0) fail($sformatf("read of unmapped %03h gave %h", addr, data));
  endtask

  task automatic check_reg(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h%s reads %h, expected %h (mask %h)", addr, what, data, expected, mask));
  endtask

  // snapshots reach the registers within 300 ns
  task automatic settle();
    #(320.0);
  endtask

  // every register against the model in a quiet state
  task automatic check_regs(bit [1:0] buffer_full = '0, bit busy = 1'b0, bit check_rows = 1'b1,
                            bit [31:0] status_mask = 32'h0000_03F7);
    bit [11:0] addrs[8] = '{A_ID, A_CTRL, A_GOOD_FILLS, A_FILL_ERRORS, A_TILE_ERRORS, A_ROWS, A_CONFIG, A_STATUS};
    bit [31:0] expected[8];
    bit [31:0] masks[8] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF,
                            32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0};
    settle();
    expected = '{ID_VALUE, {31'b0, exp_ctrl}, {16'b0, model.good_fills}, {16'b0, model.fill_errors},
                 {model.release_errors, model.read_errors}, model.rows_written, CONFIG_VALUE,
                 {22'b0, exp_ctrl, busy, tile_ready, buffer_full, 1'b0, exp_err_bits}};
    if (!check_rows) masks[5] = '0;
    if (!err_bits_known) status_mask &= ~32'h7;
    masks[7] = status_mask;
    masks[7][2:0] &= ~err_bits_either;
    for (int i = 0; i < 8; i++) check_reg(addrs[i], expected[i], masks[i], " (register check)");
  endtask

  // clear the sticky bits once counters are settled
  task automatic clear_err_bits();
    settle();
    apb_write(A_STATUS, 32'h7);
    err_bits_known = 1'b1;
    exp_err_bits = '0;
  endtask

  // a register read during traffic must match some state of the last 320 ns
  task automatic check_reg_window(bit [11:0] addr);
    bit [31:0] data;
    int unsigned now_cyc, lo_cyc;
    bit ok;
    apb_read(addr, data);
    now_cyc = cyc - 1;
    lo_cyc = (now_cyc > snapshot_cycles()) ? now_cyc - snapshot_cycles() : 0;
    if (clk_reset_end > lo_cyc || clk_in_reset || rst_n !== 1'b1) return;
    case (addr)
      A_GOOD_FILLS:  ok = data[15:0] >= hist_good[lo_cyc % HIST] && data[15:0] <= hist_good[now_cyc % HIST];
      A_FILL_ERRORS: ok = data[15:0] >= hist_ferr[lo_cyc % HIST] && data[15:0] <= hist_ferr[now_cyc % HIST];
      A_TILE_ERRORS: ok = data[15:0] >= hist_rerr[lo_cyc % HIST] && data[15:0] <= hist_rerr[now_cyc % HIST] &&
                          data[31:16] >= hist_relerr[lo_cyc % HIST] && data[31:16] <= hist_relerr[now_cyc % HIST];
      A_ROWS:        ok = data >= hist_rows[lo_cyc % HIST] && data <= hist_rows[now_cyc % HIST] + 64;
      A_STATUS: begin
        ok = 1'b0;
        for (int unsigned c = lo_cyc; c <= now_cyc; c++) if (hist_ready[c % HIST] == data[7:6]) ok = 1'b1;
      end
      A_ID:          ok = data == ID_VALUE;
      A_CONFIG:      ok = data == CONFIG_VALUE;
      default:       ok = 1'b1;
    endcase
    if (!ok) fail($sformatf("register %03h read %h during traffic, outside the states of the last 300 ns (cycles %0d to %0d)",
                            addr, data, lo_cyc, now_cyc));
  endtask

  task automatic set_enable(bit value, bit wait_crossing = 1'b1);
    apb_write(A_CTRL, {31'b0, value});
    if (wait_crossing) settle();
  endtask

  // DMA driver
  beat_t       dma_queue[$];
  int unsigned dma_gap_pct = 0;
  int unsigned dma_start_cyc = 0;

  bit dma_abort = 1'b0;

  always @(negedge clk) begin
    if (scan_en === 1'b1) begin
      if (shift_inputs_random) begin
        dma_valid = $urandom_range(1);
        dma_kind  = $urandom_range(1);
        dma_last  = $urandom_range(1);
        for (int i = 0; i < 8; i++) dma_data[32*i +: 32] = $urandom();
      end
    end else begin
      dma_port_step();
    end
  end

  task automatic dma_port_step();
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
      if (dma_queue.size() > 0 && cyc >= dma_start_cyc && $urandom_range(99) >= dma_gap_pct) begin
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
  endtask

  task automatic send(wdu_fill f);
    foreach (f.beats[k]) dma_queue.push_back(f.beats[k]);
  endtask

  task automatic send_beats(beat_t beats[$]);
    foreach (beats[k]) dma_queue.push_back(beats[k]);
  endtask

  // drop the fill under way; call while rst_n is low
  task automatic abort_traffic();
    dma_abort = 1'b1;
    tile_ops.delete();
    @(negedge clk);
  endtask

  task automatic wait_dma_idle(int unsigned limit = 20000);
    int unsigned start = cyc;
    while (dma_queue.size() > 0 || dma_valid === 1'b1) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("DMA port stalled with %0d beats left", dma_queue.size()));
        dma_queue.delete();
        return;
      end
    end
    repeat (10) @(negedge clk);
  endtask

  // array model reading the tiles
  // READER_ONCE reads rows 0 to 63 from the first ready cycle and releases with
  // row 63; READER_HOLD and READER_LATE_RELEASE hold a tile and read it in every
  // cycle until the other tile's bit is 1
  typedef enum int { READER_EAGER, READER_SLOW, READER_MANUAL, READER_AT_RISE, READER_ONCE, READER_HOLD,
                     READER_LATE_RELEASE } reader_mode_t;

  typedef struct {
    int unsigned at;
    bit          en;
    bit [6:0]    addr;
    bit [1:0]    release_bits;
    int          rise;
  } tile_op_t;

  reader_mode_t reader_mode = READER_EAGER;
  bit           reader_hold = 1'b0;
  int unsigned  reader_release_at = 0;
  bit           reader_flush = 1'b0;
  int unsigned  reader_noise_pct = 0;
  int           reader_order[$];
  int           reader_current = -1;
  int unsigned  reader_index = 0;
  int           reader_row_order[$];
  int           reader_held[$];
  int unsigned  reader_hold_until[$];
  bit [1:0]     reader_seen = '0;
  int unsigned  reader_idle_until = 0;
  int unsigned  reader_rise_tiles = 0;
  bit           reader_leaving = 1'b0;
  int unsigned  reader_late_reads = 0;
  tile_op_t     tile_ops[$];

  // the array acts on tile_ready as sampled at the rising edge
  bit [1:0]     ready_sampled = '0;

  always @(posedge clk)
    for (int t = 0; t < 2; t++) ready_sampled[t] <= (tile_ready[t] === 1'b1);

  // the first cycle of tile_ready[t]: 1 now, 0 at the last rising edge
  function automatic bit ready_rose(int t);
    return tile_ready[t] === 1'b1 && !ready_sampled[t];
  endfunction

  // modes that act on the current cycle's tile_ready
  function automatic bit reader_at_rise();
    return reader_mode inside {READER_AT_RISE, READER_ONCE, READER_HOLD, READER_LATE_RELEASE};
  endfunction

  function automatic bit reader_holding();
    return reader_mode inside {READER_HOLD, READER_LATE_RELEASE};
  endfunction

  function automatic bit reader_idle();
    return reader_order.size() == 0 && reader_current < 0 && reader_held.size() == 0 && tile_ops.size() == 0;
  endfunction

  function automatic bit reader_may_release(int unsigned hold_until);
    if (reader_flush) return 1'b1;
    if (reader_release_at != 0)
      return model.pending.size() >= reader_release_at &&
             (reader_held.size() + reader_order.size() + (reader_current >= 0)) == 2;
    if (reader_hold) return 1'b0;
    return cyc >= hold_until;
  endfunction

  always @(negedge clk) begin
    if (scan_en === 1'b1) begin
      if (shift_inputs_random) begin
        tile_rd_en = $urandom_range(1);
        tile_rd_addr = $urandom();
        tile_release = $urandom();
        scan_in = $urandom();
      end
    end else begin
      tile_reader_step();
    end
  end

  task automatic tile_reader_step();
    tile_rd_en = 1'b0;
    tile_rd_addr = $urandom();
    tile_release = '0;

    if (clk_in_reset) begin
      reader_order.delete();
      reader_current = -1;
      reader_held.delete();
      reader_hold_until.delete();
      reader_seen = '0;
      reader_leaving = 1'b0;
    end

    if (reader_mode == READER_MANUAL) begin
      // an op with rise set waits for the first cycle of that tile's bit
      if (tile_ops.size() > 0 && cyc >= tile_ops[0].at && (tile_ops[0].rise < 0 || ready_rose(tile_ops[0].rise))) begin
        tile_op_t op;
        op = tile_ops.pop_front();
        tile_rd_en = op.en;
        if (op.en) tile_rd_addr = op.addr;
        tile_release = op.release_bits;
      end
    end else if (!clk_in_reset) begin
      // READER_AT_RISE and the modes after it act on the current cycle's
      // tile_ready, which no real array can, so that their first read falls
      // in the tile's first ready cycle
      for (int t = 0; t < 2; t++) begin
        bit seen = reader_at_rise() ? tile_ready[t] === 1'b1 : ready_sampled[t];
        if (seen && !reader_seen[t]) begin
          reader_seen[t] = 1'b1;
          reader_order.push_back(t);
        end
        if (!seen) reader_seen[t] = 1'b0;
      end

      if (reader_holding()) begin
        holding_reader_step();
        return;
      end

      if (reader_held.size() > 0 && reader_may_release(reader_hold_until[0])) begin
        tile_release[reader_held[0]] = 1'b1;
        void'(reader_held.pop_front());
        void'(reader_hold_until.pop_front());
      end

      if (reader_current < 0 && reader_order.size() > 0 && cyc >= reader_idle_until) begin
        reader_current = reader_order.pop_front();
        reader_index = 0;
        reader_row_order.delete();
        for (int i = 0; i < 64; i++) reader_row_order.push_back(i);
        if (reader_mode == READER_SLOW) begin
          reader_row_order.shuffle();
          if ($urandom_range(3) == 0) reader_row_order.push_back($urandom_range(63));
        end
        // row 63 among the first four reads, so that it is read before the
        // 64th write has reached the memory
        if (reader_mode == READER_AT_RISE) begin
          void'(reader_row_order.pop_back());
          reader_row_order.shuffle();
          reader_row_order.insert(reader_rise_tiles % 4, 63);
          reader_rise_tiles++;
        end
      end

      if (reader_current >= 0) begin
        if (reader_mode != READER_SLOW || $urandom_range(99) >= 30) begin
          tile_rd_en = 1'b1;
          tile_rd_addr = {reader_current[0], 6'(reader_row_order[reader_index])};
          reader_index++;
          if (reader_index == reader_row_order.size()) begin
            if (reader_mode != READER_SLOW && !reader_hold && reader_release_at == 0) begin
              tile_release[reader_current] = 1'b1;
            end else begin
              reader_held.push_back(reader_current);
              reader_hold_until.push_back(cyc + (reader_mode == READER_SLOW ? $urandom_range(150) : 0));
            end
            reader_current = -1;
            if (reader_mode == READER_SLOW) reader_idle_until = cyc + $urandom_range(40);
          end
        end
      end else if (reader_noise_pct != 0 && $urandom_range(99) < reader_noise_pct) begin
        // stray reads and releases of tiles not seen ready. Those that fall in
        // a tile's first ready cycle are served.
        int t;
        t = $urandom_range(1);
        if (!ready_sampled[t] && !reader_seen[t]) begin
          if ($urandom_range(1)) begin
            tile_rd_en = 1'b1;
            tile_rd_addr = {t[0], 6'($urandom_range(63))};
          end else if (tile_release[t] == 1'b0) begin
            tile_release[t] = 1'b1;
          end
        end
      end
    end
  endtask

  // rows 0 to 63 of the held tile and round again. Once the other tile's bit
  // is 1, READER_HOLD releases the held tile and reads row 0 of the other in
  // that cycle; READER_LATE_RELEASE reads the held tile one more cycle,
  // releases it with a read in the next and starts on the other in the third.
  task automatic holding_reader_step();
    if (reader_flush) begin
      if (reader_current >= 0 && tile_ready[reader_current] === 1'b1) tile_release[reader_current] = 1'b1;
      reader_current = -1;
      reader_leaving = 1'b0;
      return;
    end
    if (reader_leaving) begin
      if (holding_read(1'b1)) reader_late_reads++;
      reader_current = -1;
      reader_leaving = 1'b0;
      return;
    end
    if (reader_current >= 0 && reader_order.size() > 0) begin
      if (reader_mode == READER_LATE_RELEASE) begin
        reader_leaving = 1'b1;
      end else begin
        if (tile_ready[reader_current] === 1'b1) tile_release[reader_current] = 1'b1;
        reader_current = -1;
      end
    end
    if (reader_current < 0 && reader_order.size() > 0) begin
      reader_current = reader_order.pop_front();
      reader_index = 0;
    end
    if (reader_current >= 0) void'(holding_read(1'b0));
  endtask

  // a read of the held tile, with its release when asked; only while its bit is 1
  function automatic bit holding_read(bit with_release);
    int t = reader_current;
    if (tile_ready[t] !== 1'b1) return 1'b0;
    tile_rd_en = 1'b1;
    tile_rd_addr = {t[0], 6'(reader_index)};
    reader_index = (reader_index + 1) % 64;
    if (with_release) tile_release[t] = 1'b1;
    return 1'b1;
  endfunction

  task automatic tile_op(int unsigned at, bit en, bit [6:0] addr, bit [1:0] release_bits, int rise = -1);
    tile_op_t op;
    op.at = at;
    op.en = en;
    op.addr = addr;
    op.release_bits = release_bits;
    op.rise = rise;
    tile_ops.push_back(op);
  endtask

  task automatic wait_cycles(int unsigned n);
    repeat (n) @(negedge clk);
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

  // no beat taken for the given number of cycles
  task automatic wait_dma_quiet(int unsigned quiet_cycles, int unsigned limit = 20000);
    int unsigned start = cyc;
    int unsigned since = cyc;
    int unsigned beats = beats_accepted;
    while (cyc - since < quiet_cycles) begin
      @(negedge clk);
      if (beats_accepted != beats) begin
        beats = beats_accepted;
        since = cyc;
      end
      if (cyc - start > limit) begin
        fail("DMA port never went quiet");
        return;
      end
    end
  endtask

  // every row of every accepted good fill has been read and its tile released
  task automatic wait_drained(int unsigned limit = 30000);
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

  task automatic wait_out_of_reset();
    while (clk_in_reset || pclk_in_reset || rst_n !== 1'b1 || presetn !== 1'b1 || !clk_armed || !pclk_armed)
      @(negedge clk);
    wait_cycles(2);
  endtask

  // call on the clk falling edge where rst_n rises: a read and a release in the
  // last cycle in reset are ignored, those in the first cycle after it are
  // errors, and a fill offered from that cycle is taken once CTRL has crossed
  task automatic accesses_after_clk_reset(bit with_fill);
    int unsigned first_out = cyc + 2;
    int unsigned accepted = beats_accepted;
    int unsigned deadline;
    reader_mode_t mode = reader_mode;
    reader_mode = READER_MANUAL;
    tile_op(first_out - 1, 1'b1, 7'($urandom_range(127)), 2'($urandom_range(3)));
    tile_op(first_out, 1'b1, 7'($urandom_range(127)), 2'($urandom_range(3, 1)));
    if (with_fill) begin
      dma_start_cyc = first_out;
      send(fill_total(64, $urandom_range(96), random_order()));
      deadline = first_out + snapshot_cycles();
      while (beats_accepted == accepted) begin
        @(negedge clk);
        // CTRL crosses only once the pclk domain is out of reset as well
        if (pclk_in_reset || presetn !== 1'b1) deadline = cyc + snapshot_cycles();
        if (cyc > deadline) begin
          fail("no beat accepted within 300 ns of the end of the resets");
          break;
        end
      end
    end
    wait_ops_done();
    reader_mode = mode;
  endtask

  // call on the pclk falling edge where presetn rises: the setup phase falls in
  // the last cycle in reset and the access completes in the first cycle after it
  task automatic access_after_pclk_reset(bit write);
    bit [31:0] data;
    bit err;
    int unsigned done_pcyc;
    int unsigned first_out = pcyc + 2;
    apb_access_at(write, A_CTRL, 32'h1, data, err, done_pcyc, first_out - 1);
    if (done_pcyc != first_out)
      fail($sformatf("%s of CTRL ended in pclk cycle %0d, the first cycle after presetn is %0d",
                     write ? "write" : "read", done_pcyc, first_out));
  endtask

  // the power-up reset from the flops' start state; a reset applied alone leaves
  // the other domain as it started until that domain's own reset
  task automatic power_up(int unsigned clk_cycles = 6, int unsigned pclk_cycles = 5, string order = "both",
                          bit accesses = 1'b0);
    // a reset that starts between two edges is held by counting its rising
    // edges, so that a power-up later in a run is as long as one at time 0
    case (order)
      "clk_first": begin
        presetn = 1'b1;
        rst_n = 1'b0;
        while (rst_low_edges < clk_cycles) @(negedge clk);
        rst_n = 1'b1;
        // the pclk domain has not been reset, so CTRL is not yet defined
        if (accesses) accesses_after_clk_reset(1'b0);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (pclk_cycles) @(negedge pclk);
        presetn = 1'b1;
        if (accesses) access_after_pclk_reset($urandom_range(1));
      end
      "pclk_first": begin
        rst_n = 1'b1;
        presetn = 1'b0;
        while (prst_low_edges < pclk_cycles) @(negedge pclk);
        presetn = 1'b1;
        if (accesses) access_after_pclk_reset($urandom_range(1));
        @(negedge clk);
        rst_n = 1'b0;
        repeat (clk_cycles) @(negedge clk);
        rst_n = 1'b1;
        if (accesses) accesses_after_clk_reset(1'b1);
      end
      default: begin
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
          begin
            while (rst_low_edges < clk_cycles) @(negedge clk);
            rst_n = 1'b1;
            if (accesses) accesses_after_clk_reset(1'b1);
          end
          begin
            while (prst_low_edges < pclk_cycles) @(negedge pclk);
            presetn = 1'b1;
            if (accesses) access_after_pclk_reset($urandom_range(1));
          end
        join
      end
    endcase
    wait_out_of_reset();
    exp_err_bits = '0;
    // errors right after the resets need not set their bits
    err_bits_known = !accesses;
  endtask

  // power-up at the minimum reset length with first-cycle accesses, then any
  // fill taken in them drained
  task automatic power_up_min();
    power_up(reset_cycles, reset_cycles, power_up_order, 1'b1);
    set_enable(1'b1);
    wait_drained();
    clear_err_bits();
    check_regs();
  endtask

  // fill builders
  function automatic wdu_fill fill_total(int unsigned rows, int unsigned total, order_t order = ORDER_RANDOM);
    wdu_fill f = new();
    f.add_random_rows(rows, total);
    f.build(order);
    return f;
  endfunction

  function automatic wdu_fill fill_uniform(int unsigned rows, int unsigned per_row, order_t order = ORDER_RANDOM);
    wdu_fill f = new();
    for (int r = 0; r < rows; r++) f.add_random_row(per_row);
    f.build(order);
    return f;
  endfunction

  // random tile count and density, at most 256 value words
  function automatic wdu_fill fill_random(order_t order = ORDER_RANDOM);
    wdu_fill f = new();
    int unsigned rows = 64 * $urandom_range(4, 1);
    int unsigned style = $urandom_range(3);
    int unsigned total = 0;
    for (int r = 0; r < rows; r++) begin
      int unsigned n;
      case (style)
        0: n = $urandom_range(8);
        1: n = $urandom_range(64);
        2: n = $urandom_range(40, 24);
        default: n = ($urandom_range(3) == 0) ? 64 : $urandom_range(20);
      endcase
      if (total + n > 8192) n = 0;
      total += n;
      f.add_random_row(n);
    end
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

  // tiles first to last, each ready exactly 64 cycles after the one before
  task automatic check_tile_intervals(int unsigned first, int unsigned last, string what);
    for (int unsigned i = first + 1; i <= last && i < tile_event_cycle.size(); i++)
      if (tile_event_cycle[i] - tile_event_cycle[i - 1] != 64)
        fail($sformatf("%s: tile %0d ready %0d cycles after the one before, 64 expected",
                       what, i - first, tile_event_cycle[i] - tile_event_cycle[i - 1]));
    if (tile_event_cycle.size() <= last)
      fail($sformatf("%s: %0d tiles ready, %0d expected", what, tile_event_cycle.size() - first, last - first + 1));
  endtask

  // intervals between successive rises from tile first on
  function automatic string interval_list(int unsigned first, int unsigned count);
    string list = "";
    for (int unsigned i = first + 1; i < first + count && i < tile_event_cycle.size(); i++)
      list = {list, (i == first + 1) ? "" : " ", $sformatf("%0d", tile_event_cycle[i] - tile_event_cycle[i - 1])};
    return list;
  endfunction

  // every one of them must be 64 cycles; one line gives them all
  task automatic check_interval_list(int unsigned first, int unsigned count, string what);
    bit bad = 1'b0;
    for (int unsigned i = first + 1; i < first + count && i < tile_event_cycle.size(); i++)
      if (tile_event_cycle[i] - tile_event_cycle[i - 1] != 64) bad = 1'b1;
    if (bad) fail($sformatf("%s: tiles ready at intervals of %s cycles, every one 64 expected", what,
                            interval_list(first, count)));
  endtask

  // rate between the first and last tile-ready events since index first
  function automatic real tile_rate(int unsigned first, int unsigned last);
    int unsigned span = tile_event_cycle[last] - tile_event_cycle[first] -
                        (tile_event_both[last] - tile_event_both[first]);
    return 1000.0 * 64.0 * (last - first) / span;
  endfunction

  task automatic wait_good(int unsigned count, int unsigned limit = 20000);
    int unsigned start = cyc;
    while (model.good_fills < count) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%0d good fills accepted, %0d expected", model.good_fills, count));
        return;
      end
    end
    wait_cycles(12);
  endtask

  // background register reads during traffic
  bit apb_traffic_stop = 1'b0;

  task automatic apb_traffic(bit toggle_enable);
    bit [11:0] addrs[7] = '{A_ID, A_STATUS, A_GOOD_FILLS, A_FILL_ERRORS, A_TILE_ERRORS, A_ROWS, A_CONFIG};
    while (!apb_traffic_stop) begin
      if (toggle_enable && $urandom_range(7) == 0) begin
        set_enable(1'b0, 1'b0);
        #($urandom_range(600, 100) * 1.0);
        set_enable(1'b1, 1'b0);
      end else begin
        check_reg_window(addrs[$urandom_range(6)]);
      end
      #($urandom_range(200) * 1.0);
    end
  endtask

  task automatic test_workload();
    wdu_fill fills[4];
    int unsigned accepted;
    int unsigned span;
    power_up();
    reader_mode = READER_EAGER;
    foreach (fills[i]) fills[i] = fill_total(256, 8192, ORDER_RANDOM);

    // both buffers filled with ENABLE clear
    send(fills[0]);
    send(fills[1]);
    wait_good(2);
    send(fills[2]);
    accepted = beats_accepted;
    check_regs(2'b11, 1'b0);
    if (beats_accepted != accepted) fail("a beat was accepted while both buffers held fills");
    if (tiles_ready_count != 0) fail("a tile became ready with ENABLE clear");

    // drain while the DMA refills the buffers
    set_enable(1'b1, 1'b0);
    send(fills[3]);
    apb_traffic_stop = 1'b0;
    fork
      apb_traffic(1'b0);
      begin
        wait_tiles(8);
        wait_drained();
        apb_traffic_stop = 1'b1;
      end
    join
    if (tiles_ready_count != 16) fail($sformatf("%0d tiles from four 256-row fills", tiles_ready_count));
    // both fills wait in their buffers and the array samples tile_ready, so
    // tiles 0 to 7 come at one row per cycle
    check_tile_intervals(0, 7, "workload at 50% density");
    if (tile_event_cycle.size() >= 8) begin
      span = tile_event_cycle[7] - tile_event_cycle[0] - (tile_event_both[7] - tile_event_both[0]);
      note($sformatf("t0 %0d t7 %0d both-ready cycles %0d (both bits at 1 in %0d)", tile_event_cycle[0],
                     tile_event_cycle[7], tile_event_both[7] - tile_event_both[0],
                     tile_event_both_ready[7] - tile_event_both_ready[0]));
      $display("FIGURE rows_per_kcycle %0.1f", 1000.0 * 448.0 / span);
    end
    check_regs();
  endtask

  task automatic test_density();
    int unsigned densities[5] = '{0, 25, 50, 75, 100};
    power_up();
    reader_mode = READER_EAGER;
    foreach (densities[i]) begin
      int unsigned d = densities[i];
      int unsigned rows = (d <= 50) ? 256 : 128;
      int unsigned per_row = d * 64 / 100;
      int unsigned tiles = 2 * rows / 64;
      int unsigned first = tiles_ready_count;
      real expected = (per_row <= 32) ? 1000.0 : 1000.0 * 32.0 / per_row;
      real rate;

      send(fill_uniform(rows, per_row, random_order()));
      send(fill_uniform(rows, per_row, random_order()));
      wait_good(model.good_fills + 2);
      if (tiles_ready_count != first) fail("drain started with ENABLE clear");
      set_enable(1'b1, 1'b0);
      wait_tiles(first + tiles);
      rate = tile_rate(first, first + tiles - 1);
      $display("FIGURE rows_per_kcycle_d%0d %0.1f", d, rate);
      if (rate < 0.98 * expected || rate > 1.02 * expected)
        fail($sformatf("%0d%% density: %0.1f rows per kilocycle, %0.1f expected", d, rate, expected));

      // up to 50% the array reads each tile whole from the cycle after it has
      // sampled its bit at 1, so every tile must follow the one before by exactly 64 cycles
      if (per_row <= 32) check_tile_intervals(first, first + tiles - 1, $sformatf("%0d%% density", d));
      wait_drained();
      set_enable(1'b0);
    end
    dense_tile_ends();

    // arrays that read from the first ready cycle must not slow the drain
    array_cases(READER_HOLD, 1'b1);
    array_cases(READER_ONCE, 1'b1);
    check_regs();
  endtask

  // a run of rows above 32 bytes, with after other rows behind it at the end of the tile
  typedef struct {
    int unsigned run;
    int unsigned bytes;
    int unsigned after;
  } dense_end_t;

  function automatic string dense_end_text(dense_end_t shape);
    int unsigned last = 63 - shape.after;
    if (shape.run == 1) return $sformatf("row %0d of %0d bytes", last, shape.bytes);
    return $sformatf("rows %0d to %0d of %0d bytes", last - shape.run + 1, last, shape.bytes);
  endfunction

  // rows other than the run have 16 bytes, or up to 32 at random
  function automatic void add_tile(wdu_fill f, bit dense, dense_end_t shape, bit sparse_random);
    int unsigned run_end = 64 - shape.after;
    for (int r = 0; r < 64; r++) begin
      if (dense && r >= run_end - shape.run && r < run_end) f.add_random_row(shape.bytes);
      else f.add_random_row(sparse_random ? $urandom_range(32) : 16);
    end
  endfunction

  // a tile with rows above 32 bytes comes late, and the tile after it may
  // wait for value words, so neither interval is checked. From then on rows
  // go in at one per cycle, and the array releases the dense tile before the
  // drain comes back to it, so every interval between two tiles without such
  // rows must be 64 cycles.
  task automatic dense_tile_ends();
    dense_end_t shapes[$];
    int unsigned checked = 0;
    int unsigned checked_after_dense = 0;

    for (int run = 0; run < 3; run++)
      for (int bytes = 48; bytes <= 64; bytes += 16)
        for (int after = 0; after < 3; after++) begin
          dense_end_t shape;
          shape.run = (run == 0) ? 1 : (run == 1) ? 2 : 16;
          shape.bytes = bytes;
          shape.after = after;
          shapes.push_back(shape);
        end

    // each shape is the first dense end in one round of each layout and the
    // second in two others; a space separates the two fills
    for (int round = 0; round < 2 * shapes.size(); round++) begin
      string layout = (round % 2 == 0) ? "DSSD SSSS" : "SDS SSDS";
      dense_end_t shape[2];
      bit sparse_random = (round + round / 2) % 2;
      string other = "16";
      bit dense[$];
      string text[$];
      int unsigned first = tiles_ready_count;
      int unsigned dense_count = 0;
      wdu_fill f = new();

      if (sparse_random) other = "up to 32";
      shape[0] = shapes[round / 2];
      shape[1] = shapes[(round / 2 + shapes.size() / 2) % shapes.size()];
      for (int i = 0; i <= layout.len(); i++) begin
        if (i == layout.len() || layout[i] == " ") begin
          f.build(random_order());
          send(f);
          f = new();
        end else begin
          bit is_dense = (layout[i] == "D");
          add_tile(f, is_dense, shape[dense_count], sparse_random);
          dense.push_back(is_dense);
          text.push_back(is_dense ? dense_end_text(shape[dense_count]) : "");
          if (is_dense) dense_count++;
        end
      end

      // both fills in their buffers before the drain starts
      wait_good(model.good_fills + 2);
      if (tiles_ready_count != first) fail("drain started with ENABLE clear");
      set_enable(1'b1, 1'b0);
      wait_tiles(first + dense.size());
      if (tile_event_cycle.size() < first + dense.size()) return;

      for (int j = 1; j < dense.size(); j++) begin
        int unsigned interval = tile_event_cycle[first + j] - tile_event_cycle[first + j - 1];
        if (dense[j - 1] || dense[j]) continue;
        checked++;
        if (j >= 2 && dense[j - 2]) checked_after_dense++;
        if (interval != 64) begin
          string cause = "no dense tile before it in the round";
          for (int k = j - 2; k >= 0; k--)
            if (dense[k]) begin
              cause = $sformatf("tile %0d has %s", k, text[k]);
              break;
            end
          fail($sformatf("dense tile ends, round %0d (%s, other rows %s bytes): tile %0d ready %0d cycles after tile %0d, 64 expected; %s",
                         round, layout, other, j, interval, j - 1, cause));
        end
      end
      wait_drained();
      set_enable(1'b0);
    end
    note($sformatf("dense tile ends: %0d intervals checked, %0d of them the first after a dense tile's hand-over",
                   checked, checked_after_dense));
  endtask

  function automatic string reader_name(reader_mode_t mode);
    case (mode)
      READER_HOLD:         return "HOLD";
      READER_ONCE:         return "ONCE";
      READER_LATE_RELEASE: return "LATE-RELEASE";
      default:             return mode.name();
    endcase
  endfunction

  // two fills of four tiles in both buffers with ENABLE at 0, then ENABLE
  // written 1; the scoreboard checks every read, and with check_intervals
  // every interval between the eight tiles must be 64 cycles
  task automatic array_case(reader_mode_t mode, int unsigned per_row, bit check_intervals);
    string what = $sformatf("%s array, %0d-byte rows", reader_name(mode), per_row);
    int unsigned first = tiles_ready_count;
    int unsigned events = tile_event_cycle.size();
    int unsigned reads = reads_checked;
    int unsigned late_reads = reader_late_reads;
    int unsigned first_reads = first_cycle_reads;
    bit [15:0] read_errors = model.read_errors;
    bit [15:0] release_errors = model.release_errors;
    int unsigned start;
    bit stopped = 1'b0;

    reader_mode = mode;
    send(fill_uniform(256, per_row, random_order()));
    send(fill_uniform(256, per_row, random_order()));
    wait_good(model.good_fills + 2);
    if (tiles_ready_count != first) fail({what, ": drain started with ENABLE clear"});
    set_enable(1'b1, 1'b0);

    // ENABLE crosses within 300 ns, then eight tiles at 128 cycles or less
    start = cyc;
    while (tiles_ready_count < first + 8) begin
      @(negedge clk);
      if (cyc - start > 3000) begin
        int unsigned last = (tile_event_cycle.size() > events) ? tile_event_cycle[$] : start;
        fail($sformatf("%s: %0d of 8 tiles ready %0d cycles after ENABLE was written, none since cycle %0d: %s",
                       what, tiles_ready_count - first, cyc - start, last,
                       $sformatf("the drain stopped, tile_ready %b, %0d rows waiting", tile_ready, model.pending.size())));
        stopped = 1'b1;
        break;
      end
    end
    if (check_intervals) check_interval_list(events, 8, what);

    // hand-over done, the last tile read past row 63, then released
    if (reader_holding()) begin
      while (reader_leaving || reader_order.size() > 0) @(negedge clk);
      wait_cycles(100);
      reader_flush = 1'b1;
      while (reader_current >= 0) @(negedge clk);
      @(negedge clk);
      reader_flush = 1'b0;
    end
    reader_mode = READER_EAGER;
    wait_drained();
    set_enable(1'b0);

    note($sformatf("%s: %0d tiles, %0d reads checked%s", what, tiles_ready_count - first, reads_checked - reads,
                   (mode == READER_LATE_RELEASE) ? $sformatf(", %0d of them in a release cycle after the other tile was ready",
                                                             reader_late_reads - late_reads) : ""));
    // not checked: a read in the release cycle may delay the tile's next rise
    if (!check_intervals && !stopped)
      note($sformatf("%s: tiles ready at intervals of %s cycles", what, interval_list(events, 8)));
    if (model.read_errors != read_errors || model.release_errors != release_errors)
      fail($sformatf("%s: %0d read and %0d release errors counted, none expected", what,
                     model.read_errors - read_errors, model.release_errors - release_errors));
    if (stopped) return;
    // the array's own reads: its first reads of tiles and its late releases
    if (first_cycle_reads - first_reads != ((mode == READER_LATE_RELEASE) ? 1 : 8))
      fail($sformatf("%s: %0d reads in a tile's first ready cycle, %0d expected", what, first_cycle_reads - first_reads,
                     (mode == READER_LATE_RELEASE) ? 1 : 8));
    if (mode == READER_LATE_RELEASE && reader_late_reads - late_reads != 7)
      fail($sformatf("%s: %0d tiles released with a read after the other tile was ready, 7 expected", what,
                     reader_late_reads - late_reads));
  endtask

  task automatic array_cases(reader_mode_t mode, bit check_intervals);
    int unsigned sizes[5] = '{0, 8, 16, 24, 32};
    foreach (sizes[i]) array_case(mode, sizes[i], check_intervals);
  endtask

  // 64 rows whose last row ends at byte pointer end_ptr
  function automatic wdu_fill fill_end_ptr(int unsigned end_ptr, int unsigned last_count);
    wdu_fill f = new();
    int unsigned counts[64];
    int unsigned sum = 0;
    for (int r = 0; r < 62; r++) begin
      counts[r] = $urandom_range(6);
      sum += counts[r];
    end
    counts[62] = ((end_ptr + 3200 - sum - last_count) % 32) + ($urandom_range(1) ? 32 : 0);
    counts[63] = last_count;
    foreach (counts[r]) f.add_random_row(counts[r]);
    f.build(ORDER_RANDOM);
    return f;
  endfunction

  task automatic test_pointer();
    wdu_fill f;
    power_up();
    set_enable(1'b1);
    reader_mode = READER_EAGER;

    // next buffer empty
    for (int p = 0; p < 32; p++) begin
      f = fill_end_ptr(p, (p % 2 == 0) ? $urandom_range(64, 33) : $urandom_range(32));
      send(f);
      wait_drained();
    end
    send(fill_total(64, 0, ORDER_BITMAPS_FIRST));
    wait_drained();
    note($sformatf("next buffer empty: %0d rows checked", model.rows_written));

    // next buffer full: tiles are held until the following fill is in
    reader_release_at = 128;
    for (int p = 0; p < 32; p++) begin
      f = fill_end_ptr(p, (p % 2 == 1) ? $urandom_range(64, 33) : $urandom_range(32));
      send(f);
      while (dma_queue.size() > 600) wait_cycles(1);
    end
    send(fill_total(64, $urandom_range(200), ORDER_RANDOM));
    wait_dma_idle();
    wait_cycles(20);
    reader_flush = 1'b1;
    wait_drained();
    reader_flush = 1'b0;
    reader_release_at = 0;
    check_regs();
  endtask

  task automatic test_tail();
    wdu_fill f;
    power_up();
    set_enable(1'b1);
    reader_mode = READER_EAGER;

    // fills ending in bitmap beats, next buffer empty
    send(fill_total(256, 4000, ORDER_VALUES_FIRST));
    wait_drained();
    repeat (6) begin
      send(fill_random(ORDER_VALUES_FIRST));
      wait_drained();
    end
    // and back to back
    repeat (4) send(fill_random(ORDER_VALUES_FIRST));
    wait_drained();

    // one weight in row 63, its value beat right after the sixteenth bitmap beat
    for (int i = 0; i < 8; i++) begin
      bitmap_t b = '0;
      f = new();
      repeat (63) f.add_row('0);
      b[(i == 0) ? 0 : (i == 1) ? 63 : $urandom_range(63)] = 1'b1;
      f.add_row(b);
      f.build((i % 4 == 3) ? ORDER_VALUES_FIRST : ORDER_BITMAPS_FIRST);
      send(f);
      if (i % 2 == 0) wait_drained();
    end
    wait_drained();
    check_regs();
  endtask

  task automatic make_bad(int unsigned kind, ref beat_t beats[$], output string what);
    wdu_fill f;
    beat_t extra;
    extra.kind = VALUE;
    extra.last = 1'b0;
    for (int i = 0; i < 8; i++) extra.data[32*i +: 32] = $urandom();
    beats.delete();
    case (kind)
      0: begin
        what = "63 value words for 64";
        f = fill_total(64, $urandom_range(2048, 2017));
        beats = f.beats;
        begin
          int value_index[$];
          foreach (beats[k]) if (beats[k].kind == VALUE) value_index.push_back(k);
          beats.delete(value_index[$urandom_range(value_index.size() - 1)]);
        end
      end
      1: begin
        what = "65 value words for 64";
        f = fill_total(64, $urandom_range(2048, 2017));
        beats = f.beats;
        beats.insert($urandom_range(beats.size() - 1), extra);
      end
      2: begin
        what = "65 bitmap beats";
        f = fill_total(260, $urandom_range(600, 100));
        beats = f.beats;
      end
      3: begin
        what = "80 rows";
        f = fill_total(80, $urandom_range(400, 50));
        beats = f.beats;
      end
      4: begin
        what = "no bitmap beats";
        beats.push_back(extra);
        beats.push_back(extra);
      end
      5: begin
        what = "257 value words";
        f = fill_total(256, $urandom_range(8224, 8193));
        beats = f.beats;
      end
      6: begin
        what = "300 value beats";
        f = fill_total(64, $urandom_range(320, 290), ORDER_BITMAPS_FIRST);
        beats = f.beats;
        repeat (290) beats.push_back(extra);
      end
      7: begin
        what = "bitmaps without value words";
        f = fill_total(64, $urandom_range(500, 1), ORDER_BITMAPS_FIRST);
        beats = f.beats;
        while (beats[beats.size() - 1].kind == VALUE) void'(beats.pop_back());
      end
      default: begin
        what = "value word for an all-zero fill";
        f = fill_total(64, 0, ORDER_BITMAPS_FIRST);
        beats = f.beats;
        beats.push_back(extra);
      end
    endcase
    foreach (beats[k]) beats[k].last = 1'b0;
    beats[beats.size() - 1].last = 1'b1;
  endtask

  task automatic test_malformed();
    beat_t beats[$];
    string what;
    power_up();
    set_enable(1'b1);
    reader_mode = READER_EAGER;

    for (int kind = 0; kind < 9; kind++) begin
      int unsigned errors_before = model.fill_errors;
      make_bad(kind, beats, what);
      if (fill_is_good(beats)) fail({"bench built a good fill for ", what});
      note({"bad fill: ", what});
      send_beats(beats);
      wait_dma_idle();
      if (model.fill_errors != errors_before + 1) fail({"fill not taken as bad: ", what});
      check_regs();
      if (exp_err_bits[0] !== 1'b1) fail("model lost FILL_ERR");
      apb_write(A_STATUS, 32'h0);
      check_reg(A_STATUS, 32'h1, 32'h1, " STATUS.FILL_ERR after writing 0");
      apb_write(A_STATUS, 32'h1);
      check_reg(A_STATUS, 32'h0, 32'h7, " STATUS after clearing FILL_ERR");
      send(fill_random(random_order()));
      wait_drained();
    end

    // FILL_ERRORS is 16 bits and wraps, so its top bit needs 32768 bad fills;
    // a lone value beat is the shortest bad fill, three cycles each
    begin
      beat_t lone;
      int unsigned flood_start = cyc;
      lone.kind = VALUE;
      lone.last = 1'b1;
      for (int k = 0; k < 32768; k++) begin
        for (int i = 0; i < 8; i++) lone.data[32*i +: 32] = $urandom();
        dma_queue.push_back(lone);
      end
      wait_dma_idle(120000);
      note($sformatf("%0d bad fills in %0d cycles, FILL_ERRORS %0d", 32768, cyc - flood_start, model.fill_errors));
      check_regs();
      clear_err_bits();
    end

    // a bad fill leaves its buffer to the next one
    set_enable(1'b0);
    send(fill_random(random_order()));
    make_bad($urandom_range(8), beats, what);
    send_beats(beats);
    send(fill_random(random_order()));
    wait_dma_idle();
    check_regs(2'b11, 1'b0);
    set_enable(1'b1);
    wait_drained();
    check_regs();
  endtask

  task automatic test_sparse();
    power_up();
    set_enable(1'b1);
    reader_mode = READER_EAGER;
    for (int i = 0; i < 14; i++) begin
      int unsigned rows = (i % 2 == 0) ? 256 : 64;
      int unsigned total = (i % 5 == 4) ? 0 : $urandom_range(32, 1);
      send(fill_total(rows, total, random_order()));
    end
    wait_drained();
    check_regs();
  endtask

  // a scan shift at 10 ns on both clocks in the middle of traffic, then both
  // resets; no assertion may fire, and the block must work again afterwards
  task automatic scan_shift_in_traffic(bit random_inputs);
    int unsigned shift_cycles = $urandom_range(400, 50);
    int unsigned tiles = tiles_ready_count;
    int unsigned good = model.good_fills;
    reader_mode_t mode = reader_mode;

    // two sparse fills wait in the buffers behind two held tiles; once the
    // tiles are released the shift starts within the first of them, while
    // value words of the second are already prefetched, so that rows flow
    // across a fill boundary during the shift
    reader_mode = READER_EAGER;
    reader_hold = 1'b1;
    set_enable(1'b1);
    repeat (4) send(fill_uniform(64, $urandom_range(16, 1), random_order()));
    wait_tiles(tiles + 2);
    wait_good(good + 4);
    while (reader_held.size() < 2) wait_cycles(1);
    reader_hold = 1'b0;
    wait_cycles($urandom_range(60, 20));

    // shift
    @(negedge clk);
    shift_inputs_random = random_inputs;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    set_clk_period(10.0);
    dma_queue.delete();
    tile_ops.delete();
    repeat (shift_cycles) @(negedge clk);
    if (random_inputs) note($sformatf("%0d shift cycles, inputs at random", shift_cycles));
    else note($sformatf("%0d shift cycles, inputs held", shift_cycles));

    // functional mode, then both resets in one instant
    scan_en = 1'b0;
    scan_mode = 1'b0;
    set_clk_period(period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    abort_traffic();
    repeat (reset_cycles - 1) @(negedge clk);
    rst_n = 1'b1;
    while (prst_low_edges < reset_cycles) @(negedge pclk);
    presetn = 1'b1;
    wait_out_of_reset();
    clear_err_bits();

    set_enable(1'b1);
    send(fill_random(random_order()));
    wait_drained();
    check_regs();
    reader_mode = mode;
  endtask

  task automatic test_stress();
    beat_t beats[$];
    string what;
    power_up();
    set_enable(1'b1);
    reader_mode = READER_SLOW;
    reader_noise_pct = 3;
    dma_gap_pct = 30;
    apb_traffic_stop = 1'b0;
    fork
      apb_traffic(1'b1);
      begin
        for (int i = 0; i < 24; i++) begin
          if ($urandom_range(9) == 0) begin
            make_bad($urandom_range(8), beats, what);
            send_beats(beats);
          end else begin
            send(fill_random(random_order()));
          end
          while (dma_queue.size() > 400) wait_cycles(1);
        end
        wait_dma_idle(60000);
        apb_traffic_stop = 1'b1;
      end
    join
    reader_noise_pct = 0;
    dma_gap_pct = 0;
    set_enable(1'b1);
    wait_drained(60000);
    check_regs();

    // scan shifts in traffic, with the inputs held and then at random
    scan_shift_in_traffic(1'b0);
    scan_shift_in_traffic(1'b1);
  endtask

  task automatic wait_ops_done();
    while (tile_ops.size() > 0) @(negedge clk);
    wait_cycles(6);
  endtask

  // returns once the array has seen tile t ready at a rising edge
  task automatic wait_tile_ready(int t, int unsigned limit = 5000);
    int unsigned start = cyc;
    while (!(tile_ready[t] === 1'b1 && ready_sampled[t])) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("tile %0d never became ready", t));
        return;
      end
    end
  endtask

  task automatic read_tile(int t, bit [1:0] release_bits = 2'b00);
    for (int r = 0; r < 64; r++) tile_op(0, 1'b1, {t[0], 6'(r)}, (r == 63) ? release_bits : 2'b00);
  endtask

  task automatic test_tileport();
    power_up();
    reader_mode = READER_MANUAL;

    // the first snapshot after presetn only records the counts
    settle();

    // tiles not ready after reset
    tile_op(0, 1'b1, {1'b0, 6'd5}, 2'b00);
    tile_op(0, 1'b1, {1'b1, 6'd63}, 2'b01);
    tile_op(0, 1'b0, 7'd0, 2'b10);
    tile_op(0, 1'b1, {1'b0, 6'd0}, 2'b11);
    wait_ops_done();
    check_regs();
    apb_write(A_STATUS, 32'h2);
    check_reg(A_STATUS, 32'h4, 32'h7, " STATUS after clearing READ_ERR");
    apb_write(A_STATUS, 32'h4);
    check_reg(A_STATUS, 32'h0, 32'h7, " STATUS after clearing RELEASE_ERR");
    set_enable(1'b1);

    for (int round = 0; round < 3; round++) begin
      int t = model.stream_rows / 64 % 2;
      bit [6:0] mine = {t[0], 6'd0};
      bit [6:0] other = {~t[0], 6'd0};

      // two tiles ready, a third fill waiting for a tile and a fourth in the other buffer
      repeat (4) send(fill_uniform(64, $urandom_range(64), random_order()));
      wait_tile_ready(t);
      wait_tile_ready(1 - t);
      wait_dma_idle();
      wait_cycles(60);

      // read in the release cycle; reads after the release are errors
      read_tile(t);
      tile_op(0, 1'b1, mine | 7'($urandom_range(63)), 2'b00);
      tile_op(0, 1'b1, mine | 7'($urandom_range(63)), 2'(1 << t));
      tile_op(0, 1'b1, mine | 7'($urandom_range(63)), 2'b00);
      tile_op(0, 1'b1, other | 7'($urandom_range(63)), 2'b00);
      tile_op(0, 1'b1, mine | 7'($urandom_range(63)), 2'(1 << (1 - t)));
      tile_op(0, 1'b1, other | 7'($urandom_range(63)), 2'b00);
      tile_op(0, 1'b1, mine | 7'(63), 2'b00);
      wait_ops_done();

      // the waiting fills go into the released tiles
      wait_tile_ready(t);
      read_tile(t);
      wait_tile_ready(1 - t);
      read_tile(1 - t);
      wait_ops_done();

      // both released in one cycle, with a read of one of them
      tile_op(0, 1'b1, mine | 7'($urandom_range(63)), 2'b11);
      tile_op(0, 1'b1, other | 7'($urandom_range(63)), 2'b00);
      wait_ops_done();
      if (model.pending.size() != 0 || tile_ready !== 2'b00) fail("tiles left after the round");
      check_regs();
    end

    first_ready_cycles();
    reads_from_first_ready_cycle();

    // reads in the release cycle as the drain comes back to the tile
    set_enable(1'b0);
    array_cases(READER_LATE_RELEASE, 1'b0);
    reader_mode = READER_MANUAL;
    check_regs();
  endtask

  // reads and releases from a tile's first ready cycle, each case on a fresh
  // 64-row fill. The first op acts on the current cycle's tile_ready, which no
  // real array can. Every read must return its row, a release must free the
  // tile from the next cycle, and no error may be counted.
  task automatic first_ready_cycles();
    int unsigned reads_before = first_cycle_reads;
    int unsigned releases_before = first_cycle_releases;
    int unsigned reads_planned = 0;
    int unsigned releases_planned = 0;

    for (int k = 0; k < 8; k++) begin
      int t = model.stream_rows / 64 % 2;
      int rows[$];
      int release_at;
      int x = $urandom_range(62);
      bit [15:0] read_errors = model.read_errors;
      bit [15:0] release_errors = model.release_errors;
      // up to 50% density the bit rises with the 63rd write, above it in a gap before the 64th
      int unsigned per_row = (k % 2 == 1) ? $urandom_range(64, 33) : $urandom_range(32, 1);
      int unsigned start;
      string plan = "";

      // row read in each cycle from the first ready cycle, -1 for none
      case (k)
        0: rows = '{63, 62, x};
        1: rows = '{63, x};
        // a pause of one and of two cycles
        2, 3: begin
          rows = '{x};
          repeat (k - 1) rows.push_back(-1);
          rows.push_back(63);
        end
        4: rows = '{63};
        5: rows = '{-1};
        6: rows = '{62};
        default: rows = '{62, 63};
      endcase
      release_at = rows.size() - 1;
      if (rows[0] >= 0) reads_planned++;
      if (release_at == 0) releases_planned++;

      foreach (rows[i]) begin
        tile_op(0, rows[i] >= 0, {t[0], 6'(rows[i] < 0 ? 0 : rows[i])}, (i == release_at) ? 2'(1 << t) : 2'b00,
                (i == 0) ? t : -1);
        plan = {plan, (i == 0) ? "" : " ", (rows[i] < 0) ? "-" : $sformatf("%0d", rows[i])};
      end
      send(fill_uniform(64, per_row, random_order()));
      start = cyc;
      while (!ready_rose(t)) begin
        @(negedge clk);
        if (cyc - start > 5000) begin
          fail($sformatf("tile %0d never became ready", t));
          return;
        end
      end
      note($sformatf("tile %0d ready, %0d bytes a row: rows read from the first ready cycle %s, released with the last",
                     t, per_row, plan));

      // the bit up to the cycle after the release, and each response three cycles after its request
      for (int i = 0; i < rows.size() + 3; i++) begin
        if (i > 0) @(negedge clk);
        if (i == release_at + 1 && tile_ready[t] !== 1'b0)
          fail($sformatf("tile_ready[%0d] still 1 in the cycle after its release in ready cycle %0d", t, release_at + 1));
        if (i >= 3 && rows[i - 3] >= 0) begin
          row_t row = model.tile[t][rows[i - 3]];
          if (row == '0) fail($sformatf("tile %0d row %0d is all zeros, so its read proves nothing", t, rows[i - 3]));
          if (tile_rd_valid !== 1'b1 || tile_rd_data !== row)
            fail($sformatf("read of tile %0d row %0d in ready cycle %0d: tile_rd_valid %b, %0d bytes wrong",
                           t, rows[i - 3], i - 2, tile_rd_valid, count_byte_diffs(tile_rd_data, row)));
        end
      end

      wait_ops_done();
      if (model.read_errors != read_errors || model.release_errors != release_errors)
        fail($sformatf("%0d read and %0d release errors counted from the first ready cycle of tile %0d, none expected",
                       model.read_errors - read_errors, model.release_errors - release_errors, t));
      // READ_ERRORS, RELEASE_ERRORS, ROWS and the STATUS bits
      check_regs();
    end

    // the ops of the first ready cycles landed there
    if (first_cycle_reads - reads_before != reads_planned || first_cycle_releases - releases_before != releases_planned)
      fail($sformatf("%0d reads and %0d releases seen in first ready cycles, %0d and %0d planned",
                     first_cycle_reads - reads_before, first_cycle_releases - releases_before,
                     reads_planned, releases_planned));
  endtask

  // the array reads every row of each tile one per cycle from its first ready
  // cycle and releases the tile with its last read; every row must be right
  // and every tile must complete, at any rate
  task automatic reads_from_first_ready_cycle();
    int unsigned tiles = tiles_ready_count;
    int unsigned reads = reads_checked;
    int unsigned first_reads = first_cycle_reads;
    bit [15:0] read_errors = model.read_errors;
    bit [15:0] release_errors = model.release_errors;

    reader_mode = READER_AT_RISE;
    send(fill_uniform(256, $urandom_range(32, 1), random_order()));
    send(fill_uniform(128, $urandom_range(64, 33), random_order()));
    wait_tiles(tiles + 6);
    wait_drained();
    reader_mode = READER_MANUAL;
    note($sformatf("reader from the first ready cycle: %0d tiles, %0d reads checked, %0d of them in a first ready cycle",
                   tiles_ready_count - tiles, reads_checked - reads, first_cycle_reads - first_reads));

    if (tiles_ready_count - tiles != 6 || reads_checked - reads != 6 * 64 || first_cycle_reads - first_reads != 6)
      fail($sformatf("reader from the first ready cycle: %0d tiles, %0d reads, %0d in a first ready cycle; 6, 384 and 6 expected",
                     tiles_ready_count - tiles, reads_checked - reads, first_cycle_reads - first_reads));
    if (model.read_errors != read_errors || model.release_errors != release_errors)
      fail($sformatf("reader from the first ready cycle: %0d read and %0d release errors counted, none expected",
                     model.read_errors - read_errors, model.release_errors - release_errors));
    check_regs();
  endtask

  task automatic test_regs();
    bit [11:0] unmapped[$] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h104, 12'h400, 12'h404, 12'h808, 12'hFFC};
    bit [31:0] data;
    int unsigned buffer;
    power_up();
    reader_mode = READER_MANUAL;

    // reset values
    check_reg(A_ID, ID_VALUE);
    check_reg(A_CTRL, 32'h0);
    check_reg(A_STATUS, 32'h0);
    check_reg(A_GOOD_FILLS, 32'h0);
    check_reg(A_FILL_ERRORS, 32'h0);
    check_reg(A_TILE_ERRORS, 32'h0);
    check_reg(A_ROWS, 32'h0);
    check_reg(A_CONFIG, CONFIG_VALUE);

    // unmapped addresses
    repeat (4) unmapped.push_back(12'($urandom_range(4095, 32)));
    foreach (unmapped[i]) apb_read(unmapped[i], data, 1'b1);
    foreach (unmapped[i]) apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h404, 32'h1, 1'b1);
    apb_write(12'h808, 32'h7, 1'b1);
    check_reg(A_CTRL, 32'h0, 32'hFFFF_FFFF, " CTRL after unmapped writes");

    // address bits 1 and 0
    check_reg(12'h001, ID_VALUE);
    check_reg(12'h002, ID_VALUE);
    check_reg(12'h003, ID_VALUE);
    check_reg(12'h01F, CONFIG_VALUE);
    apb_write(12'h007, 32'h1);
    check_reg(A_CTRL, 32'h1);
    apb_write(12'h005, 32'hFFFF_FFFE);
    check_reg(A_CTRL, 32'h0);

    // CTRL
    apb_write(A_CTRL, 32'hFFFF_FFFF);
    check_reg(A_CTRL, 32'h1, 32'hFFFF_FFFF, " CTRL bits 31 to 1");
    check_regs();
    apb_write(A_CTRL, 32'h0);
    check_regs();

    // read-only registers and fields ignore writes
    apb_write(A_ID, ~ID_VALUE);
    apb_write(A_GOOD_FILLS, 32'hFFFF_FFFF);
    apb_write(A_FILL_ERRORS, 32'hFFFF_FFFF);
    apb_write(A_TILE_ERRORS, 32'hFFFF_FFFF);
    apb_write(A_ROWS, 32'hFFFF_FFFF);
    apb_write(A_CONFIG, 32'hFFFF_FFF0);
    apb_write(A_STATUS, 32'hFFFF_FFF8);
    check_regs();

    // error bits, W1C
    tile_op(0, 1'b1, {1'b1, 6'd17}, 2'b00);
    tile_op(0, 1'b0, 7'd0, 2'b01);
    wait_ops_done();
    begin
      beat_t beats[$];
      string what;
      make_bad(3, beats, what);
      send_beats(beats);
      wait_dma_idle();
    end
    check_regs();
    check_reg(A_STATUS, 32'h7, 32'h7, " error bits");
    apb_write(A_STATUS, 32'h0);
    check_reg(A_STATUS, 32'h7, 32'h7, " STATUS after writing 0");
    apb_write(A_STATUS, 32'h2);
    check_reg(A_STATUS, 32'h5, 32'h7, " STATUS after clearing READ_ERR");
    apb_write(A_STATUS, 32'hFFFF_FFFD);
    check_reg(A_STATUS, 32'h0, 32'h7, " STATUS after clearing the others");
    check_regs();

    // BUFFER_FULL with ENABLE clear
    buffer = model.good_fills % 2;
    send(fill_uniform(64, $urandom_range(64), random_order()));
    wait_good(model.good_fills + 1);
    check_regs(2'(1 << buffer), 1'b0);
    send(fill_uniform(64, $urandom_range(64), random_order()));
    wait_good(model.good_fills + 1);
    check_regs(2'b11, 1'b0);

    // both tiles held and the next fill waiting: TILE_READY, BUSY
    reader_mode = READER_EAGER;
    reader_hold = 1'b1;
    set_enable(1'b1, 1'b0);
    wait_tiles(2);
    while (reader_held.size() < 2) wait_cycles(1);
    buffer = model.good_fills % 2;
    send(fill_uniform(64, $urandom_range(64, 1), random_order()));
    wait_good(model.good_fills + 1);
    wait_cycles(50);
    check_regs(2'(1 << buffer), 1'b1);
    reader_hold = 1'b0;
    wait_drained();
    check_regs();

    // ENABLE cleared by CTRL behind a fill that holds both tiles
    enable_cleared_behind_fill(1'b0);
  endtask

  // rst_n alone in traffic; a DMA beat, a tile read and a release in the first cycle after it
  task automatic clk_reset_in_traffic(int unsigned length);
    int unsigned first_out;
    int unsigned accepted;
    wdu_fill g = fill_random(random_order());
    reader_mode_t mode = reader_mode;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length - 1) @(negedge clk);
    abort_traffic();
    reader_mode = READER_MANUAL;
    rst_n = 1'b1;
    // CTRL belongs to the pclk domain and keeps its value
    fork
      begin
        bit [31:0] data;
        bit err;
        apb_access(1'b0, A_CTRL, 32'h0, data, err);
      end
    join_none
    first_out = cyc + 2;
    tile_op(first_out - 1, 1'b1, {1'b0, 6'd3}, 2'b01);
    tile_op(first_out, 1'b1, {1'b1, 6'd9}, 2'b01);
    dma_start_cyc = first_out;
    accepted = beats_accepted;
    send(g);
    while (beats_accepted == accepted) begin
      @(negedge clk);
      if (cyc > first_out + snapshot_cycles()) begin
        fail("no beat accepted within 300 ns of the end of rst_n");
        break;
      end
    end
    wait_ops_done();
    reader_mode = mode;
  endtask

  // a fill whose last tile waits for a free one, and a second fill checked
  // behind it; once ENABLE is cleared by a CTRL write or by presetn the first
  // fill must still finish and the second must wait
  task automatic enable_cleared_behind_fill(bit by_reset);
    wdu_fill first = new();
    wdu_fill second = new();
    int unsigned good;
    int unsigned tiles;

    // the first fill goes to buffer 0 and the second to buffer 1
    set_enable(1'b1);
    reader_mode = READER_EAGER;
    if (model.good_fills % 2 == 1) begin
      send(fill_total(64, $urandom_range(256), random_order()));
      wait_drained();
    end
    repeat (64) first.add_random_row(8);
    repeat (128) first.add_row('0);
    first.build(random_order());
    repeat (64) second.add_random_row(16);
    second.build(random_order());

    // both tiles held by the first fill, the second checked
    reader_hold = 1'b1;
    good = model.good_fills;
    tiles = tiles_ready_count;
    send(first);
    send(second);
    wait_tiles(tiles + 2);
    wait_good(good + 2);
    while (reader_held.size() < 2) wait_cycles(1);
    wait_cycles(200);

    if (by_reset) pclk_reset(reset_cycles);
    else apb_write(A_CTRL, 32'h0);
    #(1000.0);
    check_reg(A_STATUS, 32'h0, 32'h0000_0200, " STATUS.ENABLED after ENABLE was cleared");

    // the first fill's last tile follows the release, then nothing more
    reader_hold = 1'b0;
    wait_tiles(tiles + 3);
    drain_forbidden = 1'b1;
    while (!reader_idle()) wait_cycles(1);
    wait_cycles(200);
    check_regs(2'b10, 1'b1);

    drain_forbidden = 1'b0;
    set_enable(1'b1, 1'b0);
    wait_drained();
    check_regs();
  endtask

  // both resets in one instant, presetn held for 100 to 300 cycles, and a fill
  // offered from the end of rst_n; the clk domain must take ENABLE = 0, so the
  // fill waits for ENABLE to be written again. At power-up both resets are
  // already low from time 0.
  task automatic resets_together_enable_clear(bit at_power_up);
    int unsigned pclk_cycles = $urandom_range(300, 100);
    drain_forbidden = 1'b1;
    if (!at_power_up) begin
      @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    abort_traffic();
    repeat (reset_cycles - 1) @(negedge clk);
    rst_n = 1'b1;
    dma_start_cyc = cyc + 2;
    send(fill_total(64, $urandom_range(2048), random_order()));
    while (prst_low_edges < pclk_cycles) @(negedge pclk);
    presetn = 1'b1;
    note($sformatf("presetn held %0d pclk cycles", pclk_cycles));

    // the fill is taken but not drained
    wait_out_of_reset();
    wait_good(1, 2000);
    settle();
    check_reg(A_STATUS, 32'h0000_0010, 32'h0000_02F0, " STATUS after both resets");
    wait_cycles(150);
    check_reg(A_STATUS, 32'h0000_0010, 32'h0000_02F0, " STATUS after both resets");

    drain_forbidden = 1'b0;
    set_enable(1'b1, 1'b0);
    wait_drained();
    clear_err_bits();
    check_regs();
  endtask

  task automatic hold_both_tiles_and_stall();
    reader_mode = READER_EAGER;
    reader_hold = 1'b1;
    send(fill_uniform(64, $urandom_range(64), random_order()));
    send(fill_uniform(64, $urandom_range(64), random_order()));
    wait_tiles(tiles_ready_count + 2);
    while (reader_held.size() < 2) wait_cycles(1);
    send(fill_total(128, $urandom_range(8192, 4000), random_order()));
    send(fill_random(random_order()));
    wait_good(model.good_fills + 2);
    wait_cycles(100);
  endtask

  task automatic test_resets();
    resets_together_enable_clear(1'b1);
    power_up_min();
    reader_mode = READER_EAGER;

    // rst_n alone in traffic, register reads included
    for (int round = 0; round < 2; round++) begin
      repeat (6) send(fill_random(random_order()));
      apb_traffic_stop = 1'b0;
      fork
        apb_traffic(1'b0);
        begin
          wait_cycles($urandom_range(1500, 300));
          clk_reset_in_traffic(round == 0 ? reset_cycles : $urandom_range(12, 5));
          apb_traffic_stop = 1'b1;
        end
      join
      wait_drained();
      check_regs();
      clear_err_bits();
      send(fill_random(random_order()));
      wait_drained();
      check_regs();
    end

    // presetn alone in traffic, with an error counted while it is asserted
    for (int round = 0; round < 2; round++) begin
      bit [31:0] data;
      bit err;
      int unsigned errors_before;
      repeat (4) send(fill_random(random_order()));
      wait_cycles($urandom_range(800, 200));
      @(negedge pclk);
      presetn = 1'b0;
      fork
        if (round == 0) begin
          apb_access(1'b0, A_ID, 32'h0, data, err);
          if (data !== ID_VALUE || err !== 1'b0) fail($sformatf("ID read across presetn gave %h", data));
        end
        begin
          while (!pclk_in_reset) @(negedge clk);
          errors_before = model.read_errors;
          reader_noise_pct = 100;
          while (model.read_errors == errors_before) @(negedge clk);
          reader_noise_pct = 0;
          if (round == 0) begin
            // released on a pclk falling edge even when the error came late
            do @(negedge pclk); while (prst_low_edges < reset_cycles);
          end else begin
            repeat (4) @(negedge pclk);
          end
          presetn = 1'b1;
          if (round == 1) access_after_pclk_reset(1'b0);
        end
      join
      // fills keep arriving until both buffers hold one that has not started,
      // and the counts are compared only once the port has been idle a while
      wait_cycles(300);
      wait_dma_quiet(snapshot_cycles());
      check_regs(2'b00, 1'b0, 1'b0, 32'h0000_0207);
      set_enable(1'b1);
      wait_drained();
      check_regs();
    end

    // both at their minimum length, with the accesses of the first cycle after each
    repeat (4) send(fill_random(random_order()));
    wait_cycles($urandom_range(1200, 200));
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (reset_cycles - 1) @(negedge clk);
        abort_traffic();
        rst_n = 1'b1;
        accesses_after_clk_reset(1'b1);
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (reset_cycles) @(negedge pclk);
        presetn = 1'b1;
        access_after_pclk_reset(1'b1);
      end
    join
    wait_out_of_reset();
    wait_drained();
    clear_err_bits();
    check_regs();
    send(fill_random(random_order()));
    wait_drained();
    check_regs();

    // both tiles held, pipeline stalled, then reset
    for (int round = 0; round < 2; round++) begin
      hold_both_tiles_and_stall();
      if (round == 0) check_regs(2'b11, 1'b1, 1'b0, 32'h0000_03C0);
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (reset_cycles - 1) @(negedge clk);
          abort_traffic();
          rst_n = 1'b1;
        end
        if (round == 1) pclk_reset(reset_cycles);
      join
      reader_hold = 1'b0;
      wait_out_of_reset();
      if (round == 1) set_enable(1'b1);
      send(fill_random(random_order()));
      send(fill_random(random_order()));
      wait_drained();
      check_regs();
      clear_err_bits();
      check_regs();
    end

    // ENABLE cleared by presetn behind a fill that holds both tiles
    enable_cleared_behind_fill(1'b1);

    // both resets in one instant with ENABLE = 1 in the clk domain
    set_enable(1'b1);
    wait_drained();
    resets_together_enable_clear(1'b0);
  endtask

  task automatic test_reset_sweep();
    bit [31:0] data;
    bit err;
    power_up_min();
    reader_mode = READER_EAGER;

    // rst_n in each cycle of a DMA burst, which starts with the CTRL crossing
    for (int i = 0; i < 72; i++) begin
      bit enable = (i % 4 != 3);
      wdu_fill burst = fill_total(64, $urandom_range(256, 160), ORDER_RANDOM);
      wdu_fill good = fill_total(64, $urandom_range(300), random_order());
      int unsigned count_then;
      int unsigned tiles_before;
      int unsigned first_out;
      apb_write(A_CTRL, {31'b0, enable});
      @(negedge clk);
      dma_start_cyc = cyc + 1;
      send(burst);
      repeat (i + 1) @(negedge clk);
      rst_n = 1'b0;
      repeat (reset_cycles - 1) @(negedge clk);
      abort_traffic();
      rst_n = 1'b1;
      first_out = cyc + 2;
      dma_start_cyc = first_out;
      send(good);
      tiles_before = tiles_ready_count;
      count_then = beats_accepted;
      while (beats_accepted == count_then) begin
        @(negedge clk);
        if (cyc > first_out + snapshot_cycles()) begin
          fail("no beat accepted within 300 ns of the end of rst_n");
          break;
        end
      end
      wait_good(1, 1000);
      count_then = tiles_before;
      if (enable) begin
        wait_tiles(count_then + 1, 600);
        wait_drained();
      end else begin
        wait_cycles(150);
        if (tiles_ready_count != count_then) fail("a fill drained after rst_n with ENABLE clear");
      end
    end

    // presetn in each cycle around an APB access: ID read, CTRL written to the
    // other value, CTRL read while 1; the monitor judges each by the cycle it ends in
    for (int offset = 0; offset < 18; offset++) begin
      int kind = offset % 3;
      bit write = kind == 1;
      bit ctrl_then = (kind == 2) || ($urandom_range(1) == 1);
      apb_write(A_CTRL, {31'b0, ctrl_then});
      fork
        begin
          repeat (offset / 3) @(negedge pclk);
          presetn = 1'b0;
          repeat (reset_cycles) @(negedge pclk);
          presetn = 1'b1;
        end
        begin
          @(negedge pclk);
          apb_access(write, (kind == 0) ? A_ID : A_CTRL, {31'b0, !ctrl_then}, data, err);
        end
      join
      wait_out_of_reset();
      check_reg(A_CTRL, {31'b0, exp_ctrl}, 32'hFFFF_FFFF, " CTRL after presetn");
      // ENABLED follows CTRL through both crossings
      settle();
      settle();
      check_reg(A_STATUS, {22'b0, exp_ctrl, 9'b0}, 32'h0000_0207, " STATUS.ENABLED after presetn");
    end

    // presetn across the crossing of CTRL.ENABLE = 1
    for (int offset = 0; offset < 5; offset++) begin
      int unsigned count_then;
      apb_write(A_CTRL, 32'h1);
      repeat (offset) @(negedge pclk);
      presetn = 1'b0;
      repeat (reset_cycles) @(negedge pclk);
      presetn = 1'b1;
      wait_out_of_reset();
      settle();
      check_reg(A_CTRL, 32'h0);
      settle();
      check_reg(A_STATUS, 32'h0, 32'h0000_0207, " STATUS.ENABLED after presetn");
      count_then = tiles_ready_count;
      send(fill_total(64, $urandom_range(200), random_order()));
      wait_good(model.good_fills + 1);
      wait_cycles(150);
      if (tiles_ready_count != count_then) fail("a fill drained after presetn cleared ENABLE");
      set_enable(1'b1, 1'b0);
      wait_drained();
    end
    check_regs();

    presetn_enable_hold();
    check_regs();
  endtask

  // presetn from this falling edge for the minimum length, then CTRL and
  // STATUS.ENABLED must read 0 until CTRL is written again
  task automatic presetn_from_here();
    presetn = 1'b0;
    while (prst_low_edges < reset_cycles) @(negedge pclk);
    presetn = 1'b1;
    wait_out_of_reset();
    settle();
    check_reg(A_CTRL, 32'h0, 32'hFFFF_FFFF, " CTRL after presetn");
    check_reg(A_STATUS, 32'h0, 32'h0000_0200, " STATUS.ENABLED after presetn");
  endtask

  // presetn asserted in each clk cycle around two events: a fill checked with
  // ENABLE at 1, and CTRL.ENABLE = 1 reaching the clk domain while a fill
  // waits. No fill may start from the second edge that samples presetn low,
  // so every fill that drains before CTRL is written again must have started
  // before it, and each sweep must see both outcomes.
  task automatic presetn_enable_hold();
    int unsigned drained;

    // drain latency from the first cycle with dma_ready after the check
    set_enable(1'b1);
    wait_drained();
    send(fill_uniform(64, 16, ORDER_VALUES_FIRST));
    wait_tiles(tiles_ready_count + 1);
    drain_latency = tile_event_cycle[$] - checked_at;
    note($sformatf("drain latency %0d cycles", drain_latency));
    wait_drained();

    for (int phase = 0; phase < 2; phase++) begin
      // pclk moved half a clk cycle
      if (phase == 1) begin
        pclk_stretch_ns = period_ns / 2;
        repeat (2) @(negedge pclk);
      end

      // fill checked as presetn is asserted
      drained = 0;
      for (int offset = 0; offset < 12; offset++) begin
        int unsigned ended = fills_ended;
        int unsigned tiles = tiles_ready_count;
        enable_hold_from = 0;
        enable_hold_armed = 1'b1;
        send(fill_uniform(64, 16, ORDER_VALUES_FIRST));
        while (fills_ended == ended) @(negedge clk);
        repeat (offset) @(negedge clk);
        presetn_from_here();
        if (tiles_ready_count != tiles) drained++;
        enable_hold_armed = 1'b0;
        set_enable(1'b1);
        wait_drained();
      end
      note($sformatf("fill checked around presetn: %0d of 12 drained before CTRL was written again", drained));
      if (drained == 0 || drained == 12) fail("presetn sweep around the fill check saw one outcome only");

      // ENABLE = 1 crossing as presetn is asserted
      drained = 0;
      for (int offset = 0; offset < 76; offset++) begin
        int unsigned tiles;
        restart_crossings();
        send(fill_uniform(64, 16, ORDER_VALUES_FIRST));
        wait_good(1, 1000);
        tiles = tiles_ready_count;
        enable_hold_from = 0;
        enable_hold_armed = 1'b1;
        apb_write(A_CTRL, 32'h1);
        repeat (offset) @(negedge clk);
        presetn_from_here();
        if (tiles_ready_count != tiles) drained++;
        enable_hold_armed = 1'b0;
        set_enable(1'b1, 1'b0);
        wait_drained();
      end
      note($sformatf("ENABLE crossing around presetn: %0d of 76 drained before CTRL was written again", drained));
      if (drained == 0 || drained == 76) fail("presetn sweep around the ENABLE crossing saw one outcome only");
    end
  endtask

  // both resets together start both crossings afresh, so that the rounds which
  // follow repeat from one iteration to the next
  task automatic restart_crossings();
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    abort_traffic();
    while (prst_low_edges < reset_cycles) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_out_of_reset();
  endtask

  task automatic check_counts(bit [31:0] status, bit [31:0] status_mask);
    check_reg(A_GOOD_FILLS, {16'b0, model.good_fills}, 32'hFFFF_FFFF, " (counts)");
    check_reg(A_FILL_ERRORS, {16'b0, model.fill_errors}, 32'hFFFF_FFFF, " (counts)");
    check_reg(A_TILE_ERRORS, {model.release_errors, model.read_errors}, 32'hFFFF_FFFF, " (counts)");
    check_reg(A_STATUS, status, status_mask, " (counts)");
  endtask

  task automatic test_reset_phase();
    power_up_min();
    reader_mode = READER_EAGER;

    // rst_n in each clk cycle of the first CTRL and status rounds after a restart,
    // with CTRL.ENABLE = 1 crossing; a DMA fill and tile accesses in its first cycle
    for (int offset = 0; offset < 120; offset++) begin
      restart_crossings();
      fork
        apb_write(A_CTRL, 32'h1);
        begin
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (reset_cycles - 1) @(negedge clk);
          abort_traffic();
          rst_n = 1'b1;
          accesses_after_clk_reset(1'b1);
        end
      join
      fork
        wait_drained();
        begin
          wait_good(1, 1000);
          settle();
          check_counts({22'b0, exp_ctrl, 9'b0}, 32'h0000_0200);
        end
      join
    end

    // presetn in each pclk cycle of the same rounds, with CTRL.ENABLE = 1 crossing
    // and a fill on the DMA port; an access of CTRL in its first cycle
    for (int offset = 0; offset < 16; offset++) begin
      bit write = offset % 2;
      restart_crossings();
      send(fill_total(64, $urandom_range(96), random_order()));
      fork
        apb_write(A_CTRL, 32'h1);
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          presetn = 1'b0;
          repeat (reset_cycles) @(negedge pclk);
          presetn = 1'b1;
          access_after_pclk_reset(write);
        end
      join
      wait_good(1, 1000);
      settle();
      settle();
      check_counts({22'b0, exp_ctrl, 9'b0}, 32'h0000_0200);
      set_enable(1'b1);
      wait_drained();
    end
    check_regs();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "density":     test_density();
      "pointer":     test_pointer();
      "tail":        test_tail();
      "malformed":   test_malformed();
      "sparse":      test_sparse();
      "stress":      test_stress();
      "tileport":    test_tileport();
      "regs":        test_regs();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_phase": test_reset_phase();
      default:       fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    // the reset tests take the power-up order from the seed unless told
    if (!$value$plusargs("power_up=%s", power_up_order))
      power_up_order = (seed % 3 == 1) ? "clk_first" : (seed % 3 == 2) ? "pclk_first" : "both";
    void'($urandom(seed));
    $display("[%s] seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    run_test();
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
