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

  // control_send of the register block
  int unsigned     send_monitors = 0;    // monitors bound into wdu_regs
  longint unsigned send_changes = 0;    // changes of control_send at a launch or in a shift
  longint unsigned held_raised = 0;     // pclk edges with CTRL not yet sent and control_request raised
  longint unsigned held_waiting = 0;    // the same, with the request down and control_ack still seen high
  longint unsigned held_reset = 0;      // the same, with preset asserted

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

// control_send may change only at a rising edge of pclk whose send gate was opened by a launch (preset, the
// request and the synchronized acknowledge all low) or by scan_en. It has no reset, so changes are judged from the
// first pclk edge that finds preset asserted, which also clears the request and the acknowledge synchronizer.
module wdu_control_send_monitor (
  input logic pclk,
  input logic preset,
  input logic scan_en,
  input logic control_enable,
  input logic control_request,
  input logic control_ack_synced,
  input logic control_send
);

  string       name;
  bit          armed = 1'b0;
  realtime     armed_time = -1.0;

  // preset and scan_en as they were before the current time step. Both follow bench inputs (preset through its
  // test-mode select), which may change in the time step of a pclk edge.
  logic        preset_value;
  logic        preset_start;
  realtime     preset_time = -1.0;
  logic        scan_value;
  logic        scan_start;
  realtime     scan_time = -1.0;

  // the last rising edge of pclk, with the registers of the crossing as they were before it
  realtime     edge_time = -1.0;
  bit          edge_open = 1'b0;
  logic        edge_preset;
  logic        edge_request;
  logic        edge_ack;
  logic        edge_enable;
  logic        send_value;

  initial begin
    name = $sformatf("%m");
    wdu_macro_monitor_pkg::send_monitors++;
  end

  function automatic void fail(string msg);
    wdu_macro_monitor_pkg::errors++;
    $error("CONTROL SEND FAIL %s at %0t: %s", name, $realtime, msg);
  endfunction

  function automatic bit gate_open(logic reset, logic test, logic request, logic ack);
    return test === 1'b1 || (reset === 1'b0 && request === 1'b0 && ack === 1'b0);
  endfunction

  function automatic logic preset_before();
    return ($realtime == preset_time) ? preset_start : preset;
  endfunction

  function automatic logic scan_before();
    return ($realtime == scan_time) ? scan_start : scan_en;
  endfunction

  // the gate counts as open if either order of an input change and the edge would open it
  always @(preset) begin
    if ($realtime != preset_time) begin
      preset_start = preset_value;
      preset_time  = $realtime;
    end
    preset_value = preset;
    if ($realtime == edge_time && gate_open(preset, scan_en, edge_request, edge_ack)) edge_open = 1'b1;
  end

  always @(scan_en) begin
    if ($realtime != scan_time) begin
      scan_start = scan_value;
      scan_time  = $realtime;
    end
    scan_value = scan_en;
    if ($realtime == edge_time && gate_open(preset, scan_en, edge_request, edge_ack)) edge_open = 1'b1;
  end

  // pclk: the crossing's registers still hold their values from before the edge
  always @(posedge pclk) begin
    if (pclk === 1'b1) begin
      edge_time    = $realtime;
      edge_preset  = preset_before();
      edge_request = control_request;
      edge_ack     = control_ack_synced;
      edge_enable  = control_enable;
      edge_open    = gate_open(edge_preset, scan_before(), edge_request, edge_ack) ||
                     gate_open(preset, scan_en, edge_request, edge_ack);
      if (armed && !edge_open && control_enable !== control_send) begin
        if (edge_preset === 1'b1)       wdu_macro_monitor_pkg::held_reset++;
        else if (edge_request === 1'b1) wdu_macro_monitor_pkg::held_raised++;
        else                            wdu_macro_monitor_pkg::held_waiting++;
      end
      if (!armed && edge_preset === 1'b1) begin
        armed = 1'b1;
        armed_time = $realtime;
      end
    end
  end

  function automatic string round_phase();
    if (edge_preset === 1'b1) return "with preset asserted";
    if (edge_request === 1'b1) return "while control_request is raised";
    if (edge_ack === 1'b1) return "while control_request waits for control_ack to fall";
    return $sformatf("with preset %b, control_request %b and control_ack_synced %b", edge_preset, edge_request, edge_ack);
  endfunction

  always @(control_send) begin
    if (armed && $realtime > armed_time && control_send !== send_value) begin
      if ($realtime != edge_time)
        fail($sformatf("control_send changed from %b to %b between pclk edges", send_value, control_send));
      else if (!edge_open)
        fail($sformatf("control_send changed from %b to %b at a pclk edge without a launch, %s (CTRL %b)",
                       send_value, control_send, round_phase(), edge_enable));
      else
        wdu_macro_monitor_pkg::send_changes++;
    end
    send_value = control_send;
  end

  final begin
    if ($test$plusargs("macro_clock_report"))
      $display("CONTROL SEND %m changes %0d held_raised %0d held_waiting %0d held_reset %0d",
               wdu_macro_monitor_pkg::send_changes, wdu_macro_monitor_pkg::held_raised,
               wdu_macro_monitor_pkg::held_waiting, wdu_macro_monitor_pkg::held_reset);
  end

endmodule

// Only the top and the macro models keep their names when the design is flattened, so their binds hold for both
// forms. The monitor of control_send needs the names inside wdu_regs and is left out of a flattened design.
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

bind wdu_regs wdu_control_send_monitor u_control_send_monitor (
  .pclk               (pclk),
  .preset             (preset),
  .scan_en            (scan_en),
  .control_enable     (control_enable),
  .control_request    (control_request),
  .control_ack_synced (control_ack_synced),
  .control_send       (control_send)
);
