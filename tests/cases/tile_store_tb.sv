module tile_store_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         row_valid;
  logic [1:0]   next_rows_valid;
  logic [511:0] row_data;
  logic         row_ready;
  logic         tile_rd_en;
  logic [6:0]   tile_rd_addr;
  logic         tile_rd_valid;
  logic [511:0] tile_rd_data;
  logic [1:0]   tile_ready;
  logic [1:0]   tile_release;
  logic [15:0]  read_error_count;
  logic [15:0]  release_error_count;
  logic [31:0]  row_count;

  wdu_tile_store dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .row_valid           (row_valid),
    .next_rows_valid     (next_rows_valid),
    .row_data            (row_data),
    .row_ready           (row_ready),
    .tile_rd_en          (tile_rd_en),
    .tile_rd_addr        (tile_rd_addr),
    .tile_rd_valid       (tile_rd_valid),
    .tile_rd_data        (tile_rd_data),
    .tile_ready          (tile_ready),
    .tile_release        (tile_release),
    .read_error_count    (read_error_count),
    .release_error_count (release_error_count),
    .row_count           (row_count)
  );

  always #1 clk = !clk;

  // row source
  // three stages as in the expansion unit: R, E1 and W move together and hold
  // while W is not taken
  typedef enum int { ARRAY_SAMPLE, ARRAY_ONCE, ARRAY_SHORT, ARRAY_HOLD, ARRAY_LATE, ARRAY_RANDOM } array_t;

  array_t      array_kind;
  int unsigned gap_pct;
  int unsigned cycle = 0;
  int unsigned errors = 0;

  bit          r_valid, e1_valid, w_valid;
  int unsigned r_seq, e1_seq, w_seq;
  int unsigned next_seq = 0;

  function automatic logic [511:0] row_pattern(int unsigned seq);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32 * i +: 32] = seq * 32'h9e37_79b9 + i * 32'h0101_0101;
    return data;
  endfunction

  assign row_valid = w_valid;
  assign next_rows_valid = {r_valid, e1_valid};
  assign row_data = row_pattern(w_seq);

  always @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      e1_valid <= 1'b0;
      w_valid <= 1'b0;
    end else if (!(w_valid && !row_ready)) begin
      bit take;
      take = $urandom_range(99) >= gap_pct;
      w_valid <= e1_valid;
      w_seq <= e1_seq;
      e1_valid <= r_valid;
      e1_seq <= r_seq;
      r_valid <= take;
      r_seq <= next_seq;
      if (take) next_seq <= next_seq + 1;
    end
  end

  // rises as the array sees them, and the fill that each tile holds: fills go
  // to tiles 0, 1, 0, 1 and so on
  int unsigned rises [2] = '{0, 0};
  int unsigned rise_cycle [$];
  bit [1:0]    ready_before = 2'b00;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned current_fill(int t);
    return 2 * (rises[t] - 1) + t;
  endfunction

  // array
  int          held = -1;
  int unsigned row_next = 0;
  int unsigned done_tiles = 0;
  int          waiting [$];
  int          late_step = 0;
  int unsigned reads = 0;
  int unsigned expect_at [$];
  logic [511:0] expect_data [$];

  task automatic issue_read(int t, int unsigned row);
    tile_rd_en = 1'b1;
    tile_rd_addr = {t[0], 6'(row)};
    reads++;
    expect_at.push_back(cycle + 3);
    expect_data.push_back(row_pattern(64 * current_fill(t) + row));
  endtask

  always @(negedge clk) begin
    tile_rd_en = 1'b0;
    tile_rd_addr = '0;
    tile_release = 2'b00;
    for (int t = 0; t < 2; t++)
      if (tile_ready[t] && !ready_before[t]) begin
        rises[t]++;
        rise_cycle.push_back(cycle);
      end
    if (!reset) begin
      case (array_kind)
        // samples tile_ready at the rising edge, reads every row once from the
        // next cycle and releases with the last read
        ARRAY_SAMPLE: begin
          if (held < 0 && ready_before[done_tiles % 2]) begin
            held = done_tiles % 2;
            row_next = 0;
          end
          if (held >= 0) begin
            issue_read(held, row_next);
            row_next++;
            if (row_next == 64) begin
              tile_release[held] = 1'b1;
              held = -1;
              done_tiles++;
            end
          end
        end
        // as above from the first ready cycle
        ARRAY_ONCE: begin
          if (held < 0 && tile_ready[done_tiles % 2]) begin
            held = done_tiles % 2;
            row_next = 0;
          end
          if (held >= 0) begin
            issue_read(held, row_next);
            row_next++;
            if (row_next == 64) begin
              tile_release[held] = 1'b1;
              held = -1;
              done_tiles++;
            end
          end
        end
        // as ARRAY_SAMPLE, but every third tile is released in its first ready
        // cycle together with a read of its 64th row, in place of that cycle's
        // read of the tile being read
        ARRAY_SHORT: begin
          for (int t = 0; t < 2; t++)
            if (tile_ready[t] && !ready_before[t]) begin
              if ((rises[0] + rises[1]) % 3 == 1) begin
                issue_read(t, 63);
                tile_release[t] = 1'b1;
              end else begin
                waiting.push_back(t);
              end
            end
          if (held < 0 && waiting.size() > 0 && ready_before[waiting[0]]) begin
            held = waiting.pop_front();
            row_next = 0;
          end
          if (held >= 0 && tile_rd_en === 1'b0) begin
            issue_read(held, row_next);
            row_next++;
            if (row_next == 64) begin
              tile_release[held] = 1'b1;
              held = -1;
            end
          end
        end
        // reads its tile in every cycle until the other tile is ready, then
        // releases it and reads the other one in the same cycle
        ARRAY_HOLD, ARRAY_LATE: begin
          if (held < 0 && tile_ready[done_tiles % 2]) begin
            held = done_tiles % 2;
            row_next = 0;
          end
          if (held >= 0 && tile_ready[1 - held]) begin
            if (array_kind == ARRAY_LATE && late_step == 0) begin
              // one more read of the held tile, then the release with a read
              late_step = 1;
            end else if (array_kind == ARRAY_LATE && late_step == 1) begin
              issue_read(held, row_next % 64);
              tile_release[held] = 1'b1;
              held = -1;
              done_tiles++;
              late_step = 0;
            end else begin
              tile_release[held] = 1'b1;
              held = 1 - held;
              row_next = 0;
              done_tiles++;
            end
          end
          if (held >= 0 && tile_rd_en === 1'b0) begin
            issue_read(held, row_next % 64);
            row_next++;
          end
        end
        // reads and releases ready tiles at random, releases with or without a read
        ARRAY_RANDOM: begin
          for (int t = 0; t < 2; t++) begin
            if (tile_ready[t] && tile_rd_en === 1'b0 && $urandom_range(99) < 70) issue_read(t, $urandom_range(63));
            if (tile_ready[t] && $urandom_range(99) < 2) tile_release[t] = 1'b1;
          end
        end
      endcase
    end
    ready_before = tile_ready;
  end

  // responses
  always @(posedge clk) begin
    if (!reset) begin
      if (expect_at.size() > 0 && expect_at[0] == cycle) begin
        if (tile_rd_valid !== 1'b1) begin
          $display("ERROR cycle %0d: no response", cycle);
          errors++;
        end else if (tile_rd_data !== expect_data[0]) begin
          $display("ERROR cycle %0d: wrong row", cycle);
          errors++;
        end
        void'(expect_at.pop_front());
        void'(expect_data.pop_front());
      end else if (tile_rd_valid === 1'b1) begin
        $display("ERROR cycle %0d: response without a read", cycle);
        errors++;
      end
    end
  end

  initial begin
    string kind;
    automatic int unsigned seed = 1;
    automatic int unsigned cycles = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("array=%s", kind)) kind = "random";
    if (!$value$plusargs("gap=%d", gap_pct)) gap_pct = 0;
    case (kind)
      "sample": array_kind = ARRAY_SAMPLE;
      "once":   array_kind = ARRAY_ONCE;
      "short":  array_kind = ARRAY_SHORT;
      "hold":   array_kind = ARRAY_HOLD;
      "late":   array_kind = ARRAY_LATE;
      default:  array_kind = ARRAY_RANDOM;
    endcase
    repeat (5) @(posedge clk);
    reset = 1'b0;
    repeat (cycles) @(posedge clk);
    begin
      int unsigned intervals [int unsigned];
      automatic string text = "";
      for (int i = 1; i < rise_cycle.size(); i++) intervals[rise_cycle[i] - rise_cycle[i - 1]]++;
      foreach (intervals[k]) text = {text, $sformatf(" %0d:%0d", k, intervals[k])};
      $display("array %s gap %0d%%: %0d tiles, %0d rows, %0d reads checked, intervals%s", kind, gap_pct,
               rise_cycle.size(), row_count, reads, text);
      if (rise_cycle.size() < 10) begin
        $display("ERROR drain stopped after %0d tiles", rise_cycle.size());
        errors++;
      end
      if (gap_pct == 0 && array_kind inside {ARRAY_SAMPLE, ARRAY_ONCE, ARRAY_HOLD})
        foreach (intervals[k]) if (k != 64) begin
          $display("ERROR %0d intervals of %0d cycles", intervals[k], k);
          errors++;
        end
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
