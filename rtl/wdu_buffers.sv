module wdu_buffers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         bitmap_write,
  input  logic         bitmap_write_buffer,
  input  logic [7:0]   bitmap_write_address,
  input  logic [63:0]  bitmap_write_data,
  input  logic         value_write,
  input  logic         value_write_buffer,
  input  logic [7:0]   value_write_address,
  input  logic [255:0] value_write_data,

  input  logic         bitmap_read,
  input  logic         bitmap_read_buffer,
  input  logic [7:0]   bitmap_read_address,
  output logic [63:0]  bitmap_read_data,
  input  logic         value_read,
  input  logic         value_read_buffer,
  input  logic [7:0]   value_read_address,
  output logic [255:0] value_read_data
);

  logic [1:0]   bitmap_write_select;
  logic [1:0]   bitmap_read_select;
  logic [1:0]   value_write_select;
  logic [1:0]   value_read_select;
  logic [1:0]   bitmap_enable;
  logic [1:0]   value_enable;
  logic [7:0]   bitmap_address [2];
  logic [7:0]   value_address [2];
  logic [63:0]  bitmap_data [2];
  logic [127:0] value_data_lo [2];
  logic [127:0] value_data_hi [2];
  logic         bitmap_read_buffer_q;
  logic         value_read_buffer_q;

  // per-buffer steering
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bitmap_write_select[b] = bitmap_write && (bitmap_write_buffer == b[0]);
      bitmap_read_select[b] = bitmap_read && (bitmap_read_buffer == b[0]);
      value_write_select[b] = value_write && (value_write_buffer == b[0]);
      value_read_select[b] = value_read && (value_read_buffer == b[0]);
      bitmap_enable[b] = bitmap_write_select[b] || bitmap_read_select[b];
      value_enable[b] = value_write_select[b] || value_read_select[b];
      bitmap_address[b] = bitmap_write_select[b] ? bitmap_write_address : bitmap_read_address;
      value_address[b] = value_write_select[b] ? value_write_address : value_read_address;
    end
  end

  // buffer 0
  wdu_sram_256x64 u_bitmap0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bitmap_enable[0]),
    .write      (bitmap_write_select[0]),
    .address    (bitmap_address[0]),
    .write_data (bitmap_write_data),
    .read_data  (bitmap_data[0])
  );

  wdu_sram_256x128 u_value_lo0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (value_enable[0]),
    .write      (value_write_select[0]),
    .address    (value_address[0]),
    .write_data (value_write_data[127:0]),
    .read_data  (value_data_lo[0])
  );

  wdu_sram_256x128 u_value_hi0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (value_enable[0]),
    .write      (value_write_select[0]),
    .address    (value_address[0]),
    .write_data (value_write_data[255:128]),
    .read_data  (value_data_hi[0])
  );

  // buffer 1
  wdu_sram_256x64 u_bitmap1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bitmap_enable[1]),
    .write      (bitmap_write_select[1]),
    .address    (bitmap_address[1]),
    .write_data (bitmap_write_data),
    .read_data  (bitmap_data[1])
  );

  wdu_sram_256x128 u_value_lo1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (value_enable[1]),
    .write      (value_write_select[1]),
    .address    (value_address[1]),
    .write_data (value_write_data[127:0]),
    .read_data  (value_data_lo[1])
  );

  wdu_sram_256x128 u_value_hi1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (value_enable[1]),
    .write      (value_write_select[1]),
    .address    (value_address[1]),
    .write_data (value_write_data[255:128]),
    .read_data  (value_data_hi[1])
  );

  // read data steering
  always_ff @(posedge clk) begin
    bitmap_read_buffer_q <= bitmap_read_buffer;
    value_read_buffer_q <= value_read_buffer;
  end

  assign bitmap_read_data = bitmap_read_buffer_q ? bitmap_data[1] : bitmap_data[0];
  assign value_read_data = value_read_buffer_q ? {value_data_hi[1], value_data_lo[1]} : {value_data_hi[0], value_data_lo[0]};

  // single-port macros, judged from a reset outside test mode on
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en || scan_mode) reset_seen <= 1'b0;
    else if (reset) reset_seen <= 1'b1;
  end

  bitmap_port_conflict: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (bitmap_write_select & bitmap_read_select) == 2'b00);
  value_port_conflict: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (value_write_select & value_read_select) == 2'b00);

endmodule
