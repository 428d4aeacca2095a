module wdu_tile_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         row_valid,
  input  logic [1:0]   next_rows_valid,
  input  logic [511:0] row_data,
  output logic         row_ready,

  input  logic         tile_rd_en,
  input  logic [6:0]   tile_rd_addr,
  output logic         tile_rd_valid,
  output logic [511:0] tile_rd_data,
  output logic [1:0]   tile_ready,
  input  logic [1:0]   tile_release,

  output logic [15:0]  read_error_count,
  output logic [15:0]  release_error_count,
  output logic [31:0]  row_count
);

  logic         write_fire;
  logic         write_tile_q;
  logic [5:0]   write_row_q;
  logic         tile_early;
  logic [1:0]   tile_ready_q;
  logic [1:0]   release_valid;
  logic [1:0]   release_error;

  logic         request_tile;
  logic         request_allowed;
  logic         request_error;
  logic         access_valid_q;
  logic         access_error_q;
  logic         access_tile_q;
  logic [5:0]   access_row_q;
  logic         response_valid_q;
  logic         response_allowed_q;
  logic         response_tile_q;
  logic         forward;
  logic         forward_q;

  logic         hold_valid_q;
  logic         hold_tile_q;
  logic [5:0]   hold_row_q;
  logic [511:0] hold_data_q;
  logic         hold_clk;
  logic         hold_hit;
  logic         hold_live;
  logic         hold_load;
  logic         hold_drain;
  logic         write_direct;
  logic         early_blocked;
  logic         tile_late_q;
  logic [1:0]   release_q;
  logic [1:0]   read_busy;
  logic [5:0]   write_address;
  logic [511:0] write_data;

  logic [1:0]   read_select;
  logic [1:0]   write_select;
  logic [1:0]   macro_enable;
  logic [5:0]   macro_address [2];
  logic [255:0] read_data_lo [2];
  logic [255:0] read_data_hi [2];
  logic [511:0] response_data;
  logic         output_enable;
  logic         output_clk;
  logic         output_valid_q;
  logic [511:0] output_data_q;

  logic [15:0]  read_error_count_q;
  logic [15:0]  release_error_count_q;
  logic [31:0]  row_count_q;

  // write side
  // a row whose tile is being read goes to the holding register instead, and
  // the register writes it back in a cycle in which the tile's macros are free.
  // The drain waits only while the register holds a row of the write tile and
  // that tile is read, which the ready rule below keeps from happening. A tile
  // made ready early still takes its last two rows.
  assign row_ready = !reset
                  && (!tile_ready_q[write_tile_q] || write_row_q >= 6'd62)
                  && !(read_busy[write_tile_q] && hold_live && hold_tile_q == write_tile_q);
  assign write_fire = row_valid && row_ready;
  assign hold_load = write_fire && read_busy[write_tile_q];
  assign write_direct = write_fire && !read_busy[write_tile_q];

  // the write bus carries either the write stage's row or the held row
  assign hold_drain = hold_live && !read_busy[hold_tile_q] && !write_direct;
  assign write_address = hold_drain ? hold_row_q : write_row_q;
  assign write_data = hold_drain ? hold_data_q : row_data;

  // nothing holds rows 62 to 64 of a tile before it is ready, so the row in the
  // realign register is written two cycles later. The tile is made ready when
  // that row is its 64th, so the bit rises in the cycle before the 64th write.
  // An array that samples tile_ready then reads from the 64th write on, and its
  // last read of a tile reaches the macros before the drain comes back to it.
  assign tile_early = next_rows_valid[1]
                   && 7'(write_row_q) + 7'(row_valid) + 7'(next_rows_valid[0]) == 7'd63;

  // with a row of the write tile still held through the 63rd and 64th writes, a
  // read in the first ready cycle would meet the 64th row with the register
  // full, so the bit rises a cycle later, with the 64th write
  assign early_blocked = hold_live && hold_tile_q == write_tile_q && row_valid && next_rows_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_tile_q <= 1'b0;
      write_row_q <= 6'd0;
    end else if (write_fire) begin
      write_row_q <= write_row_q + 6'd1;
      if (write_row_q == 6'd63) begin
        write_tile_q <= !write_tile_q;
      end
    end
  end

  // holding register
  // a held row of a tile released in the previous cycle is dropped, since
  // the tile's next fill may be written from then on
  assign hold_live = hold_valid_q && !release_q[hold_tile_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
    end else if (hold_drain || !hold_live) begin
      hold_valid_q <= 1'b0;
    end
  end

  wdu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_tile_q <= write_tile_q;
    hold_row_q <= write_row_q;
    hold_data_q <= row_data;
  end

  // tile states, the ready flops are the port registers
  assign release_valid = reset ? 2'b00 : tile_release & tile_ready_q;
  assign release_error = reset ? 2'b00 : tile_release & ~tile_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_ready_q <= 2'b00;
      tile_late_q <= 1'b0;
      release_q <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        tile_ready_q[t] <= (tile_ready_q[t] && !release_valid[t])
                        || (((tile_early && !early_blocked) || tile_late_q) && write_tile_q == t[0]);
      end
      tile_late_q <= tile_early && early_blocked;
      release_q <= release_valid;
    end
  end

  assign tile_ready = tile_ready_q & {2{!reset}};

  // read request, judged by the ready flop in the request cycle
  assign request_tile = tile_rd_addr[6];
  assign request_allowed = tile_rd_en && !reset && tile_ready_q[request_tile];
  assign request_error = tile_rd_en && !reset && !tile_ready_q[request_tile];

  // a read of the held row is answered from the register and leaves the macros
  // free. A read made in the tile's first ready cycle reaches the macros
  // together with the 64th row, which then goes to the register, and a read of
  // that row is answered from the register in the next cycle.
  assign hold_hit = access_valid_q && hold_valid_q && hold_tile_q == access_tile_q && hold_row_q == access_row_q;
  assign forward = hold_hit
                || (access_valid_q && access_tile_q == write_tile_q && access_row_q == 6'd63
                    && write_fire && write_row_q == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid_q <= 1'b0;
      access_error_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_allowed_q <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      access_valid_q <= request_allowed;
      access_error_q <= request_error;
      response_valid_q <= access_valid_q || access_error_q;
      response_allowed_q <= access_valid_q;
      forward_q <= forward;
    end
  end

  always_ff @(posedge clk) begin
    access_tile_q <= request_tile;
    access_row_q <= tile_rd_addr[5:0];
    response_tile_q <= access_tile_q;
  end

  // macro steering
  assign read_busy[0] = access_valid_q && !access_tile_q && !hold_hit;
  assign read_busy[1] = access_valid_q && access_tile_q && !hold_hit;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      read_select[t] = read_busy[t];
      write_select[t] = (write_direct && write_tile_q == t[0]) || (hold_drain && hold_tile_q == t[0]);
      macro_enable[t] = read_select[t] || write_select[t];
      macro_address[t] = write_select[t] ? write_address : access_row_q;
    end
  end

  wdu_sram_64x256 u_tile0_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (write_select[0]),
    .address    (macro_address[0]),
    .write_data (write_data[255:0]),
    .read_data  (read_data_lo[0])
  );

  wdu_sram_64x256 u_tile0_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (write_select[0]),
    .address    (macro_address[0]),
    .write_data (write_data[511:256]),
    .read_data  (read_data_hi[0])
  );

  wdu_sram_64x256 u_tile1_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (write_select[1]),
    .address    (macro_address[1]),
    .write_data (write_data[255:0]),
    .read_data  (read_data_lo[1])
  );

  wdu_sram_64x256 u_tile1_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (write_select[1]),
    .address    (macro_address[1]),
    .write_data (write_data[511:256]),
    .read_data  (read_data_hi[1])
  );

  // read mux and output register
  always_comb begin
    if (!response_allowed_q || reset) begin
      response_data = 512'd0;
    end else if (forward_q) begin
      response_data = hold_data_q;
    end else if (response_tile_q) begin
      response_data = {read_data_hi[1], read_data_lo[1]};
    end else begin
      response_data = {read_data_hi[0], read_data_lo[0]};
    end
  end

  // the gate also opens the cycle after a response, to return the data to zero
  assign output_enable = response_valid_q || output_valid_q;

  wdu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= response_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= response_valid_q;
    end
  end

  // the reset takes effect on the port in its first cycle, before the flops clear
  assign tile_rd_valid = output_valid_q && !reset;
  assign tile_rd_data = output_data_q & {512{!reset}};

  // counters
  // the release error is registered first, because the port input with its
  // 365 ps delay leaves no time for a 16-bit increment in the same cycle
  logic [1:0] release_error_q;

  always_ff @(posedge clk) begin
    if (reset)
      release_error_q <= 2'b00;
    else
      release_error_q <= release_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_error_count_q <= 16'd0;
      release_error_count_q <= 16'd0;
      row_count_q <= 32'd0;
    end else begin
      read_error_count_q <= read_error_count_q + 16'(access_error_q);
      release_error_count_q <= release_error_count_q + 16'(release_error_q[0]) + 16'(release_error_q[1]);
      row_count_q <= row_count_q + 32'(write_fire);
    end
  end

  assign read_error_count = read_error_count_q;
  assign release_error_count = release_error_count_q;
  assign row_count = row_count_q;

  // single-port macros, judged from a reset outside test mode on
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en || scan_mode) reset_seen <= 1'b0;
    else if (reset) reset_seen <= 1'b1;
  end

  tile_write_stall: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(row_valid && (!tile_ready_q[write_tile_q] || write_row_q >= 6'd62) && !row_ready));
  tile_port_conflict: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (read_select & write_select) == 2'b00);

endmodule
