module wdu_regs #(
  parameter int VQ_DEPTH = 6
) (
  input  logic        pclk,
  input  logic        preset,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] good_fill_count,
  input  logic [15:0] bad_fill_count,
  input  logic [15:0] read_error_count,
  input  logic [15:0] release_error_count,
  input  logic [31:0] row_count,
  input  logic [1:0]  buffer_full,
  input  logic [1:0]  tile_ready,
  input  logic        busy,
  output logic        drain_enable,
  output logic        control_valid
);

  localparam logic [15:0] DEVICE = 16'h5744;
  localparam logic [15:0] REVISION = 16'h0001;

  typedef struct packed {
    logic        restarted;
    logic        enabled;
    logic        busy;
    logic [1:0]  tile_ready;
    logic [1:0]  buffer_full;
    logic [31:0] rows;
    logic [15:0] release_errors;
    logic [15:0] read_errors;
    logic [15:0] fill_errors;
    logic [15:0] good_fills;
  } snapshot_t;

  // apb decode
  logic       access;
  logic       write_access;
  logic       mapped;
  logic [2:0] register_index;
  logic       unused_bits;

  assign access = apb_psel & apb_penable & ~preset;
  assign write_access = access & apb_pwrite & mapped;
  assign mapped = apb_paddr[11:5] == 7'd0;
  assign register_index = apb_paddr[4:2];

  // control register and sticky error bits
  logic      control_enable;
  logic      fill_error;
  logic      read_error;
  logic      release_error;
  logic      status_capture;
  logic      status_accept;
  logic      status_primed;
  snapshot_t status_held;
  snapshot_t status_copy;
  logic      new_fill_error;
  logic      new_read_error;
  logic      new_release_error;
  logic      clear_fill_error;
  logic      clear_read_error;
  logic      clear_release_error;
  logic      write_status;

  assign write_status = write_access & (register_index == 3'd2);
  assign clear_fill_error = write_status & apb_pwdata[0];
  assign clear_read_error = write_status & apb_pwdata[1];
  assign clear_release_error = write_status & apb_pwdata[2];

  logic write_control;
  logic control_clk;

  assign write_control = write_access & (register_index == 3'd1);

  wdu_clock_gate u_control_gate (
    .clk         (pclk),
    .enable      (write_control),
    .reset       (preset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (preset)
      control_enable <= 1'b0;
    else
      control_enable <= apb_pwdata[0];
  end

  // counters are compared against zero after a clk reset, so the drop to zero
  // is not taken for an error while errors counted since then still are
  always_comb begin
    new_fill_error = 1'b0;
    new_read_error = 1'b0;
    new_release_error = 1'b0;
    if (status_accept & status_primed) begin
      if (status_held.restarted) begin
        new_fill_error = status_held.fill_errors != 16'd0;
        new_read_error = status_held.read_errors != 16'd0;
        new_release_error = status_held.release_errors != 16'd0;
      end else begin
        new_fill_error = status_held.fill_errors != status_copy.fill_errors;
        new_read_error = status_held.read_errors != status_copy.read_errors;
        new_release_error = status_held.release_errors != status_copy.release_errors;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      fill_error <= 1'b0;
      read_error <= 1'b0;
      release_error <= 1'b0;
    end else begin
      fill_error <= new_fill_error | (fill_error & ~clear_fill_error);
      read_error <= new_read_error | (read_error & ~clear_read_error);
      release_error <= new_release_error | (release_error & ~clear_release_error);
    end
  end

  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:3], status_copy.restarted};

  // revision field, from tie cells beside the read mux
  logic [15:0] revision;

  wdu_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // read mux
  logic [31:0] read_data;

  always_comb begin
    case (register_index)
      3'd0: read_data = {DEVICE, revision};
      3'd1: read_data = {31'd0, control_enable};
      3'd2: read_data = {22'd0, status_copy.enabled, status_copy.busy, status_copy.tile_ready,
                         status_copy.buffer_full, 1'b0, release_error, read_error, fill_error};
      3'd3: read_data = {16'd0, status_copy.good_fills};
      3'd4: read_data = {16'd0, status_copy.fill_errors};
      3'd5: read_data = {status_copy.release_errors, status_copy.read_errors};
      3'd6: read_data = status_copy.rows;
      default: read_data = {28'd0, 4'(VQ_DEPTH)};
    endcase
  end

  // read data and error are registered in the setup phase, because the
  // address arrives 5 ns into the cycle and the data is due 5 ns before its end;
  // they also load while reset stretches the access phase, so the access that
  // completes after reset returns the reset values
  logic [31:0] read_data_q;
  logic        slave_error_q;
  logic        read_load;

  assign read_load = apb_psel & (~apb_penable | preset);

  always_ff @(posedge pclk) begin
    if (read_load & ~apb_pwrite & mapped)
      read_data_q <= read_data;
    else
      read_data_q <= 32'd0;
  end

  always_ff @(posedge pclk) begin
    slave_error_q <= read_load & ~mapped;
  end

  assign apb_pready = ~preset;
  assign apb_prdata = preset ? 32'd0 : read_data_q;
  assign apb_pslverr = slave_error_q & ~preset;

  // control crossing, pclk side
  logic control_request;
  logic control_send;
  logic control_ack_synced;
  logic control_launch;

  assign control_launch = ~preset & ~control_request & ~control_ack_synced;

  always_ff @(posedge pclk) begin
    if (preset)
      control_request <= 1'b0;
    else if (control_launch)
      control_request <= 1'b1;
    else if (control_ack_synced)
      control_request <= 1'b0;
  end

  // held data has no reset and changes only as a request is raised, so its
  // gate has no reset term and stays shut while presetn is asserted
  logic send_clk;

  wdu_clock_gate u_send_gate (
    .clk         (pclk),
    .enable      (control_launch),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    control_send <= control_enable;
  end

  // control crossing, clk side
  logic control_request_synced;
  logic control_ack;
  logic control_capture;
  logic pclk_running;

  wdu_sync u_control_request_sync (
    .clk(clk),
    .reset(reset),
    .data_in(control_request),
    .data_out(control_request_synced)
  );

  // presetn is taken straight from its port, because the pclk reset
  // synchronizer and a round launched before it took effect are slower than a
  // whole clk reset. Its copy resets to presetn low, and it passes its first
  // high sample in the same cycle as the request synchronizer.
  wdu_sync u_presetn_sync (
    .clk(clk),
    .reset(reset),
    .data_in(presetn),
    .data_out(pclk_running)
  );

  assign control_capture = control_request_synced & ~control_ack & pclk_running;

  // the copy also masks the held value at once, since the flop clears only
  // one edge later
  logic enable;

  assign drain_enable = enable & pclk_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_ack <= 1'b0;
      enable <= 1'b0;
      control_valid <= 1'b0;
    end else begin
      control_ack <= control_request_synced;
      if (!pclk_running) begin
        enable <= 1'b0;
      end else if (control_capture) begin
        enable <= control_send;
        control_valid <= 1'b1;
      end
    end
  end

  wdu_sync u_control_ack_sync (
    .clk(pclk),
    .reset(preset),
    .data_in(control_ack),
    .data_out(control_ack_synced)
  );

  // status crossing, clk side
  logic       status_request;
  logic       status_ack_synced;
  logic       status_launch;
  logic       restart_pending;
  logic [5:0] holdoff_count;
  logic       holdoff_done;
  logic       status_request_synced;
  logic       status_ack;

  // after a clk reset the first request waits 64 cycles, longer than the pclk
  // side takes to capture a request that the reset cut short, so the snapshot
  // never changes under a capture
  assign holdoff_done = &holdoff_count;

  always_ff @(posedge clk) begin
    if (reset)
      holdoff_count <= 6'd0;
    else if (!holdoff_done)
      holdoff_count <= holdoff_count + 6'd1;
  end

  assign status_launch = holdoff_done & ~status_request & ~status_ack_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
      restart_pending <= 1'b1;
    end else if (status_launch) begin
      status_request <= 1'b1;
      restart_pending <= 1'b0;
    end else if (status_ack_synced) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_held.restarted <= restart_pending;
      status_held.enabled <= drain_enable;
      status_held.busy <= busy;
      status_held.tile_ready <= tile_ready;
      status_held.buffer_full <= buffer_full;
      status_held.rows <= row_count;
      status_held.release_errors <= release_error_count;
      status_held.read_errors <= read_error_count;
      status_held.fill_errors <= bad_fill_count;
      status_held.good_fills <= good_fill_count;
    end
  end

  wdu_sync u_status_ack_sync (
    .clk(clk),
    .reset(reset),
    .data_in(status_ack),
    .data_out(status_ack_synced)
  );

  // status crossing, pclk side
  wdu_sync u_status_request_sync (
    .clk(pclk),
    .reset(preset),
    .data_in(status_request),
    .data_out(status_request_synced)
  );

  assign status_capture = status_request_synced & ~status_ack;

  always_ff @(posedge pclk) begin
    if (preset)
      status_ack <= 1'b0;
    else
      status_ack <= status_request_synced;
  end

  // a request still raised from before presetn may carry counts from while
  // presetn was asserted, so captures are used only after the request has been
  // seen low once the synchronizer holds real samples again
  logic [1:0] status_settle;
  logic       status_idle_seen;

  always_ff @(posedge pclk) begin
    if (preset) begin
      status_settle <= 2'b00;
      status_idle_seen <= 1'b0;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
      if (status_settle[1] & ~status_request_synced)
        status_idle_seen <= 1'b1;
    end
  end

  assign status_accept = status_capture & status_idle_seen;

  // the first accepted snapshot after presetn only primes the previous counts
  logic copy_clk;

  wdu_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (status_accept),
    .reset       (preset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (preset) begin
      status_primed <= 1'b0;
      status_copy <= '0;
    end else begin
      status_primed <= 1'b1;
      status_copy <= status_held;
    end
  end

endmodule
