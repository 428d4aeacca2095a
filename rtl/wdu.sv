module wdu #(
  parameter int VQ_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic         dma_kind,
  input  logic         dma_last,
  input  logic [255:0] dma_data,

  input  logic         tile_rd_en,
  input  logic [6:0]   tile_rd_addr,
  output logic         tile_rd_valid,
  output logic [511:0] tile_rd_data,
  output logic [1:0]   tile_ready,
  input  logic [1:0]   tile_release,

  input  logic [543:0] act_in,
  output logic [543:0] act_out,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // the chains are stitched after placement, so the rtl leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic         reset;
  logic         preset;

  logic         control_valid;
  logic         drain_enable;

  logic         bitmap_write;
  logic         bitmap_write_buffer;
  logic [7:0]   bitmap_write_address;
  logic [63:0]  bitmap_write_data;
  logic         value_write;
  logic         value_write_buffer;
  logic [7:0]   value_write_address;
  logic [255:0] value_write_data;

  logic         bitmap_read;
  logic         bitmap_read_buffer;
  logic [7:0]   bitmap_read_address;
  logic [63:0]  bitmap_read_data;
  logic         value_read;
  logic         value_read_buffer;
  logic [7:0]   value_read_address;
  logic [255:0] value_read_data;

  logic         fill_done;
  logic         fill_done_buffer;
  logic [1:0]   fill_done_tiles;
  logic [8:0]   fill_done_words;
  logic [1:0]   buffer_busy;
  logic [1:0]   buffer_full;

  logic         bitmap_head_valid;
  logic [63:0]  bitmap_head;
  logic [6:0]   bitmap_head_count;
  logic         bitmap_head_last;
  logic         bitmap_head_tag;
  logic         bitmap_pop;
  logic [3:0]   value_count;
  logic         value_arriving;
  logic [767:0] value_head;
  logic [2:0]   value_head_tag;
  logic [1:0]   value_pop;
  logic [383:0] prefix_index;

  logic         realign_valid;
  logic [511:0] realign_data;
  logic [63:0]  realign_bitmap;
  logic [383:0] realign_index;
  logic         stall;

  logic         row_valid;
  logic [1:0]   next_rows_valid;
  logic [511:0] row_data;
  logic         row_ready;

  logic         expand_busy;
  logic         realign_busy;
  logic         fetch_busy;

  logic [15:0]  good_fill_count;
  logic [15:0]  bad_fill_count;
  logic [15:0]  read_error_count;
  logic [15:0]  release_error_count;
  logic [31:0]  row_count;

  // resets
  wdu_reset_sync u_rst_sync_clk (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (reset)
  );

  // the pclk select fans out to every register of the register block and to
  // apb_pready, so its form is fixed (see wdu_reset_sync)
  wdu_reset_sync #(
    .CELL_SELECT (1'b1)
  ) u_rst_sync_pclk (
    .clk        (pclk),
    .reset_in_n (presetn),
    .scan_mode  (scan_mode),
    .reset_out  (preset)
  );

  // dma side
  wdu_ingress u_ingress (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .control_valid        (control_valid),
    .dma_valid            (dma_valid),
    .dma_ready            (dma_ready),
    .dma_kind             (dma_kind),
    .dma_last             (dma_last),
    .dma_data             (dma_data),
    .bitmap_write         (bitmap_write),
    .bitmap_write_buffer  (bitmap_write_buffer),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .value_write          (value_write),
    .value_write_buffer   (value_write_buffer),
    .value_write_address  (value_write_address),
    .value_write_data     (value_write_data),
    .fill_done            (fill_done),
    .fill_done_buffer     (fill_done_buffer),
    .fill_done_tiles      (fill_done_tiles),
    .fill_done_words      (fill_done_words),
    .buffer_busy          (buffer_busy),
    .good_fill_count      (good_fill_count),
    .bad_fill_count       (bad_fill_count),
    .buffer_full          (buffer_full)
  );

  wdu_buffers u_buffers (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .bitmap_write         (bitmap_write),
    .bitmap_write_buffer  (bitmap_write_buffer),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .value_write          (value_write),
    .value_write_buffer   (value_write_buffer),
    .value_write_address  (value_write_address),
    .value_write_data     (value_write_data),
    .bitmap_read          (bitmap_read),
    .bitmap_read_buffer   (bitmap_read_buffer),
    .bitmap_read_address  (bitmap_read_address),
    .bitmap_read_data     (bitmap_read_data),
    .value_read           (value_read),
    .value_read_buffer    (value_read_buffer),
    .value_read_address   (value_read_address),
    .value_read_data      (value_read_data)
  );

  // decompression pipeline
  wdu_fetch #(
    .VQ_DEPTH (VQ_DEPTH)
  ) u_fetch (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .enable              (drain_enable),
    .fill_done           (fill_done),
    .fill_done_buffer    (fill_done_buffer),
    .fill_done_tiles     (fill_done_tiles),
    .fill_done_words     (fill_done_words),
    .buffer_busy         (buffer_busy),
    .bitmap_read         (bitmap_read),
    .bitmap_read_buffer  (bitmap_read_buffer),
    .bitmap_read_address (bitmap_read_address),
    .bitmap_read_data    (bitmap_read_data),
    .value_read          (value_read),
    .value_read_buffer   (value_read_buffer),
    .value_read_address  (value_read_address),
    .value_read_data     (value_read_data),
    .bitmap_head_valid   (bitmap_head_valid),
    .bitmap_head         (bitmap_head),
    .bitmap_head_count   (bitmap_head_count),
    .bitmap_head_last    (bitmap_head_last),
    .bitmap_head_tag     (bitmap_head_tag),
    .bitmap_pop          (bitmap_pop),
    .value_count         (value_count),
    .value_arriving      (value_arriving),
    .value_head          (value_head),
    .value_head_tag      (value_head_tag),
    .value_pop           (value_pop),
    .pipeline_busy       (realign_busy),
    .busy                (fetch_busy)
  );

  wdu_popcount u_popcount (
    .bitmap       (bitmap_head),
    .prefix_index (prefix_index)
  );

  wdu_realign u_realign (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bitmap_head_valid (bitmap_head_valid),
    .bitmap_head       (bitmap_head),
    .bitmap_head_count (bitmap_head_count),
    .bitmap_head_last  (bitmap_head_last),
    .bitmap_head_tag   (bitmap_head_tag),
    .bitmap_pop        (bitmap_pop),
    .value_count       (value_count),
    .value_arriving    (value_arriving),
    .value_head        (value_head),
    .value_head_tag    (value_head_tag),
    .value_pop         (value_pop),
    .prefix_index      (prefix_index),
    .stall             (stall),
    .realign_valid     (realign_valid),
    .realign_data      (realign_data),
    .realign_bitmap    (realign_bitmap),
    .realign_index     (realign_index),
    .expand_busy       (expand_busy),
    .busy              (realign_busy)
  );

  wdu_expand u_expand (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .realign_valid   (realign_valid),
    .realign_data    (realign_data),
    .realign_bitmap  (realign_bitmap),
    .realign_index   (realign_index),
    .stall           (stall),
    .row_valid       (row_valid),
    .next_rows_valid (next_rows_valid),
    .row_data        (row_data),
    .row_ready       (row_ready),
    .busy            (expand_busy)
  );

  // tile side
  wdu_tile_store u_tiles (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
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

  // register block
  wdu_regs #(
    .VQ_DEPTH (VQ_DEPTH)
  ) u_regs (
    .pclk                (pclk),
    .preset              (preset),
    .presetn             (presetn),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .reset               (reset),
    .good_fill_count     (good_fill_count),
    .bad_fill_count      (bad_fill_count),
    .read_error_count    (read_error_count),
    .release_error_count (release_error_count),
    .row_count           (row_count),
    .buffer_full         (buffer_full),
    .tile_ready          (tile_ready),
    .busy                (fetch_busy),
    .drain_enable        (drain_enable),
    .control_valid       (control_valid)
  );

  // activation bus
  wdu_act_pipe u_act (
    .clk     (clk),
    .act_in  (act_in),
    .act_out (act_out)
  );

  assign scan_out = 16'd0;

endmodule
