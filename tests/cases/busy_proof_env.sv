module busy_proof_env #(
  parameter int VQ_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        fill_request,
  input  logic [1:0]  fill_tiles,
  input  logic [13:0] fill_bytes,
  input  logic [6:0]  row_bytes,
  input  logic        tile_rd_en,
  input  logic [6:0]  tile_rd_addr,
  input  logic [1:0]  tile_release,
  output logic        busy
);

  // stands in for the ingress and the bitmap macros: each good fill's row
  // counts add up to its byte count, and its rows are read in order
  logic         fill_done;
  logic         fill_target_q;
  logic [4:0]   fill_wait_q;
  logic [13:0]  fill_limit;
  logic [13:0]  fill_byte_count;
  logic [8:0]   fill_words;
  logic [1:0]   buffer_busy;

  logic [13:0]  bytes_left_q [2];
  logic [8:0]   rows_left_q [2];
  logic [13:0]  row_low;
  logic [6:0]   row_high;
  logic [6:0]   row_count;
  logic [6:0]   row_count_q;

  logic         bitmap_read;
  logic         bitmap_read_buffer;
  logic [7:0]   bitmap_read_address;
  logic [63:0]  bitmap_read_data;
  logic         value_read;
  logic         value_read_buffer;
  logic [7:0]   value_read_address;

  logic         bitmap_head_valid;
  logic [63:0]  bitmap_head;
  logic [6:0]   bitmap_head_count;
  logic         bitmap_head_last;
  logic         bitmap_head_tag;
  logic         bitmap_pop;
  logic [3:0]   value_count;
  logic [767:0] value_head;
  logic [2:0]   value_head_tag;
  logic [1:0]   value_pop;

  logic         realign_valid;
  logic [511:0] realign_data;
  logic [63:0]  realign_bitmap;
  logic [383:0] realign_index;
  logic         stall;
  logic         row_valid;
  logic [511:0] row_data;
  logic         row_ready;
  logic         tile_rd_valid;
  logic [511:0] tile_rd_data;
  logic [1:0]   tile_ready;
  logic [15:0]  read_error_count;
  logic [15:0]  release_error_count;
  logic [31:0]  row_count_written;
  logic         expand_busy;
  logic         pipeline_busy;

  // fills go to buffer 0, 1, 0, 1, each once the buffer is free
  assign fill_done = fill_request && !reset && !buffer_busy[fill_target_q] && fill_wait_q == 5'd31;
  assign fill_limit = fill_tiles == 2'd0 ? 14'd4096 : 14'd8192;
  assign fill_byte_count = fill_bytes > fill_limit ? fill_limit : fill_bytes;
  assign fill_words = 9'((fill_byte_count + 14'd31) >> 5);

  // the ingress takes no beat for a buffer that still holds a fill, and the
  // sixteen bitmap beats of a fill come at most one in four cycles, so a fill
  // ends more than 60 cycles after its buffer is free and after the last fill
  always_ff @(posedge clk) begin
    if (reset || fill_done || buffer_busy[fill_target_q]) begin
      fill_wait_q <= 5'd0;
    end else if (fill_wait_q != 5'd31) begin
      fill_wait_q <= fill_wait_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_target_q <= 1'b0;
    end else if (fill_done) begin
      fill_target_q <= !fill_target_q;
    end
  end

  // row counts: every row keeps the rest of the fill within 64 bytes a row,
  // so the last row takes exactly what is left
  assign row_low = bytes_left_q[bitmap_read_buffer] > {rows_left_q[bitmap_read_buffer] - 9'd1, 6'd0}
                 ? bytes_left_q[bitmap_read_buffer] - {rows_left_q[bitmap_read_buffer] - 9'd1, 6'd0}
                 : 14'd0;
  assign row_high = bytes_left_q[bitmap_read_buffer] < 14'd64 ? 7'(bytes_left_q[bitmap_read_buffer]) : 7'd64;
  assign row_count = 14'(row_bytes) < row_low ? 7'(row_low) : row_bytes > row_high ? row_high : row_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        bytes_left_q[b] <= 14'd0;
        rows_left_q[b] <= 9'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_done && fill_target_q == b[0]) begin
          bytes_left_q[b] <= fill_byte_count;
          rows_left_q[b] <= {fill_tiles, 6'd0} + 9'd64;
        end else if (bitmap_read && bitmap_read_buffer == b[0]) begin
          bytes_left_q[b] <= bytes_left_q[b] - 14'(row_count);
          rows_left_q[b] <= rows_left_q[b] - 9'd1;
        end
      end
    end
  end

  // macro read data one cycle after the read, as a thermometer code
  always_ff @(posedge clk) begin
    row_count_q <= row_count;
  end

  assign bitmap_read_data = row_count_q == 7'd64 ? '1 : (64'd1 << row_count_q) - 64'd1;

  // units under proof
  wdu_fetch #(
    .VQ_DEPTH (VQ_DEPTH)
  ) u_fetch (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .enable              (enable),
    .fill_done           (fill_done),
    .fill_done_buffer    (fill_target_q),
    .fill_done_tiles     (fill_tiles),
    .fill_done_words     (fill_words),
    .buffer_busy         (buffer_busy),
    .bitmap_read         (bitmap_read),
    .bitmap_read_buffer  (bitmap_read_buffer),
    .bitmap_read_address (bitmap_read_address),
    .bitmap_read_data    (bitmap_read_data),
    .value_read          (value_read),
    .value_read_buffer   (value_read_buffer),
    .value_read_address  (value_read_address),
    .value_read_data     (256'd0),
    .bitmap_head_valid   (bitmap_head_valid),
    .bitmap_head         (bitmap_head),
    .bitmap_head_count   (bitmap_head_count),
    .bitmap_head_last    (bitmap_head_last),
    .bitmap_head_tag     (bitmap_head_tag),
    .bitmap_pop          (bitmap_pop),
    .value_count         (value_count),
    .value_head          (value_head),
    .value_head_tag      (value_head_tag),
    .value_pop           (value_pop),
    .pipeline_busy       (pipeline_busy),
    .busy                (busy)
  );

  wdu_realign u_realign (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .bitmap_head_valid (bitmap_head_valid),
    .bitmap_head       (bitmap_head),
    .bitmap_head_count (bitmap_head_count),
    .bitmap_head_last  (bitmap_head_last),
    .bitmap_head_tag   (bitmap_head_tag),
    .bitmap_pop        (bitmap_pop),
    .value_count       (value_count),
    .value_head        (value_head),
    .value_head_tag    (value_head_tag),
    .value_pop         (value_pop),
    .prefix_index      (384'd0),
    .stall             (stall),
    .realign_valid     (realign_valid),
    .realign_data      (realign_data),
    .realign_bitmap    (realign_bitmap),
    .realign_index     (realign_index),
    .expand_busy       (expand_busy),
    .busy              (pipeline_busy)
  );

  wdu_expand u_expand (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .realign_valid  (realign_valid),
    .realign_data   (realign_data),
    .realign_bitmap (realign_bitmap),
    .realign_index  (realign_index),
    .stall          (stall),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_ready      (row_ready),
    .busy           (expand_busy)
  );

  // the tile store's back-pressure, with the array's reads and releases free
  wdu_tile_store u_tiles (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .row_valid           (row_valid),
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
    .row_count           (row_count_written)
  );

endmodule
