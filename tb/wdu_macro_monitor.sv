`timescale 1ns/1ps

package wdu_macro_monitor_pkg;

  localparam int MAX_MACROS = 16;

  int unsigned     errors = 0;          // failures flagged by all monitors together
  int unsigned     tops = 0;            // top watchers bound into wdu
  int unsigned     macros = 0;          // macro monitors in the design
  string           path[MAX_MACROS];    // each macro monitor's instance path

  // the top of the design, published by the top watcher
  event            clk_rise;            // rising edge of the free clk
  event            clk_fall;            // falling edge of the free clk
  bit              armed = 1'b0;        // rst_n has been low for four clk edges
  bit              cycle_armed = 1'b0;  // armed at the last rising edge of clk
  logic            scan_en;             // the port as it is now
  logic            cycle_scan;          // scan_en just before the last rising edge of clk
  longint unsigned scan_cycles = 0;     // armed clk edges with scan_en 1
  longint unsigned test_cycles = 0;     // of those, with scan_mode 1

  // per macro monitor, from the first reset on
  longint unsigned cycles[MAX_MACROS];          // rising edges of the free clk
  longint unsigned accesses[MAX_MACROS];        // of those, with ce_in at 1
  longint unsigned writes[MAX_MACROS];          // of the accesses, with we_in at 1
  longint unsigned edges[MAX_MACROS];           // rising edges of the macro's clock pin
  longint unsigned idle_edges[MAX_MACROS];      // macro clock edges in cycles without an access
  longint unsigned missed_edges[MAX_MACROS];    // accesses without a macro clock edge
  longint unsigned unknown_cycles[MAX_MACROS];  // cycles left unjudged for an unknown pin
  longint unsigned shift_cycles[MAX_MACROS];    // free clk edges with scan_en 1
  longint unsigned shift_edges[MAX_MACROS];     // macro clock edges with scan_en 1
  longint unsigned shift_pins[MAX_MACROS];      // free clk edges with scan_en 1 and ce_in at 1
  longint unsigned shift_write_pins[MAX_MACROS]; // free clk edges with scan_en 1, ce_in at 0 and we_in at 1

  function automatic int add_macro(string name);
    int id = macros;
    if (id >= MAX_MACROS) return -1;
    macros++;
    path[id] = name;
    cycles[id] = 0;
    accesses[id] = 0;
    writes[id] = 0;
    edges[id] = 0;
    idle_edges[id] = 0;
    missed_edges[id] = 0;
    unknown_cycles[id] = 0;
    shift_cycles[id] = 0;
    shift_edges[id] = 0;
    shift_pins[id] = 0;
    shift_write_pins[id] = 0;
    return id;
  endfunction

  function automatic longint unsigned total_edges();
    longint unsigned n = 0;
    for (int i = 0; i < macros; i++) n += edges[i];
    return n;
  endfunction

endpackage

// Arms the monitors at the first reset of the clk domain, once rst_n has been sampled low at four rising edges of
// clk: the two synchronizer stages and the first cycle in reset, in which every register of the domain is cleared.
module wdu_macro_top_watch (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic scan_mode
);

  int unsigned low_edges = 0;

  initial wdu_macro_monitor_pkg::tops++;

  // copied at time 0 as well, because in a random-start run of Verilator the copy kept its random value until
  // scan_en first changed
  initial wdu_macro_monitor_pkg::scan_en = scan_en;
  always @(scan_en) wdu_macro_monitor_pkg::scan_en = scan_en;

  // the ports are inputs of the bench, which never changes them at a rising edge of clk
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges++;
      if (low_edges >= 4) wdu_macro_monitor_pkg::armed = 1'b1;
    end else begin
      low_edges = 0;
    end
    wdu_macro_monitor_pkg::cycle_armed = wdu_macro_monitor_pkg::armed;
    wdu_macro_monitor_pkg::cycle_scan = scan_en;
    if (wdu_macro_monitor_pkg::armed && scan_en === 1'b1) begin
      wdu_macro_monitor_pkg::scan_cycles++;
      if (scan_mode === 1'b1) wdu_macro_monitor_pkg::test_cycles++;
    end
    -> wdu_macro_monitor_pkg::clk_rise;
  end

  always @(negedge clk) -> wdu_macro_monitor_pkg::clk_fall;

endmodule

module wdu_macro_monitor (
  input logic clk,    // the macro's clock pin
  input logic ce_in,
  input logic we_in
);

  int          id = -1;
  string       name;

  // The pins as they were before the current time step. A pin driven from the clk domain's registers changes in
  // the time step of the clk edge, and the gate's latch closed on its earlier value.
  logic        ce_value;
  logic        ce_start;
  realtime     ce_time = -1.0;
  logic        we_value;
  logic        we_start;
  realtime     we_time = -1.0;

  // the cycle that began at the last rising edge of the free clk
  bit          cycle_armed = 1'b0;
  logic        cycle_ce = 1'b0;
  logic        cycle_scan = 1'b0;
  // macro clock edges since the last falling edge of the free clk, so that the edge at a rising edge and any edge
  // in the low half before it fall into the window of that rising edge
  int unsigned window_edges = 0;
  bit          window_unknown = 1'b0;

  initial begin
    name = $sformatf("%m");
    id = wdu_macro_monitor_pkg::add_macro(name);
    if (id < 0) fail("more macro monitors than the package holds");
  end

  function automatic void fail(string msg);
    wdu_macro_monitor_pkg::errors++;
    $error("MACRO CLOCK FAIL %s at %0t: %s", name, $realtime, msg);
  endfunction

  always @(ce_in) begin
    if ($realtime != ce_time) begin
      ce_start = ce_value;
      ce_time  = $realtime;
    end
    ce_value = ce_in;
  end

  always @(we_in) begin
    if ($realtime != we_time) begin
      we_start = we_value;
      we_time  = $realtime;
    end
    we_value = we_in;
  end

  function automatic logic ce_before();
    return ($realtime == ce_time) ? ce_start : ce_in;
  endfunction

  function automatic logic we_before();
    return ($realtime == we_time) ? we_start : we_in;
  endfunction

  // free clk
  always @(wdu_macro_monitor_pkg::clk_rise) begin
    logic we;
    cycle_armed = wdu_macro_monitor_pkg::cycle_armed && id >= 0;
    cycle_ce    = ce_before();
    cycle_scan  = wdu_macro_monitor_pkg::cycle_scan;
    we          = we_before();
    if (cycle_armed) begin
      wdu_macro_monitor_pkg::cycles[id]++;
      if (cycle_ce === 1'b1) begin
        wdu_macro_monitor_pkg::accesses[id]++;
        if (we === 1'b1) wdu_macro_monitor_pkg::writes[id]++;
      end
      if (cycle_scan === 1'b1) begin
        wdu_macro_monitor_pkg::shift_cycles[id]++;
        // we_in alone is counted, not flagged: with ce_in at 0 and no edge the macro writes nothing
        if (cycle_ce === 1'b1) begin
          wdu_macro_monitor_pkg::shift_pins[id]++;
          fail($sformatf("ce_in %b (we_in %b) while scan_en is 1", cycle_ce, we));
        end else if (cycle_ce === 1'b0 && we === 1'b1) begin
          wdu_macro_monitor_pkg::shift_write_pins[id]++;
        end
      end
    end
  end

  // macro clock pin
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      logic ce;
      ce = ce_before();
      window_edges++;
      if (wdu_macro_monitor_pkg::armed && id >= 0) begin
        if (ce === 1'b0) fail("macro clock rose with ce_in at 0");
        else if (ce !== 1'b1) window_unknown = 1'b1;
        if (wdu_macro_monitor_pkg::scan_en === 1'b1) begin
          wdu_macro_monitor_pkg::shift_edges[id]++;
          fail("macro clock rose while scan_en is 1");
        end
      end
    end else begin
      window_unknown = 1'b1;
    end
  end

  // one judgement a cycle, in its falling half: the macro clock rose if and only if ce_in was 1 for the cycle
  always @(wdu_macro_monitor_pkg::clk_fall) begin
    if (cycle_armed) begin
      wdu_macro_monitor_pkg::edges[id] += window_edges;
      if (window_unknown || $isunknown(cycle_ce)) begin
        wdu_macro_monitor_pkg::unknown_cycles[id]++;
      end else if (cycle_ce === 1'b1) begin
        if (window_edges == 0) begin
          wdu_macro_monitor_pkg::missed_edges[id]++;
          fail("access cycle without a macro clock edge");
        end else if (window_edges > 1) begin
          wdu_macro_monitor_pkg::idle_edges[id] += window_edges - 1;
          fail($sformatf("%0d macro clock edges in one access cycle", window_edges));
        end
      end else if (window_edges != 0) begin
        wdu_macro_monitor_pkg::idle_edges[id] += window_edges;
        fail($sformatf("macro clock rose in a cycle without an access (ce_in %b scan_en %b)", cycle_ce, cycle_scan));
      end
    end
    window_edges = 0;
    window_unknown = 1'b0;
  end

  final begin
    if ($test$plusargs("macro_clock_report") && id >= 0)
      $display("MACRO %m cycles %0d accesses %0d edges %0d idle_edges %0d",
               wdu_macro_monitor_pkg::cycles[id], wdu_macro_monitor_pkg::accesses[id],
               wdu_macro_monitor_pkg::edges[id], wdu_macro_monitor_pkg::idle_edges[id]);
  end

endmodule

// Only the top and the macro models keep their names when the design is flattened, so the binds go there.
bind wdu wdu_macro_top_watch u_macro_top_watch (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .scan_mode (scan_mode)
);

bind fakeram_256x64 wdu_macro_monitor u_macro_monitor (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram_256x128 wdu_macro_monitor u_macro_monitor (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_64x256 wdu_macro_monitor u_macro_monitor (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
