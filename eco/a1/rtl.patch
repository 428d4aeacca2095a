--- a/rtl/wdu_ingress.sv
+++ b/rtl/wdu_ingress.sv
@@ -265,7 +265,8 @@
         target_q <= !target_q;
         good_fill_count_q <= good_fill_count_q + 16'd1;
       end
-      if (check && !fill_good) begin
+      // a1: stops at 0xffff
+      if (check && !fill_good && bad_fill_count_q != 16'hFFFF) begin
         bad_fill_count_q <= bad_fill_count_q + 16'd1;
       end
     end
--- a/rtl/wdu_regs.sv
+++ b/rtl/wdu_regs.sv
@@ -27,7 +27,7 @@
 );
 
   localparam logic [15:0] DEVICE = 16'h5744;
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
 
   typedef struct packed {
     logic        restarted;
@@ -142,12 +142,23 @@
   // read mux
   logic [31:0] read_data;
 
+  // a1: the error bits also read as 1 while the copy of their counter is at
+  // 0xffff, where the counter stops and no new error reaches the sticky bit
+  logic fill_errors_full;
+  logic read_errors_full;
+  logic release_errors_full;
+
+  assign fill_errors_full = status_copy.fill_errors == 16'hFFFF;
+  assign read_errors_full = status_copy.read_errors == 16'hFFFF;
+  assign release_errors_full = status_copy.release_errors == 16'hFFFF;
+
   always_comb begin
     case (register_index)
       3'd0: read_data = {DEVICE, revision};
       3'd1: read_data = {31'd0, control_enable};
       3'd2: read_data = {22'd0, status_copy.enabled, status_copy.busy, status_copy.tile_ready,
-                         status_copy.buffer_full, 1'b0, release_error, read_error, fill_error};
+                         status_copy.buffer_full, 1'b0, release_error | release_errors_full,
+                         read_error | read_errors_full, fill_error | fill_errors_full};
       3'd3: read_data = {16'd0, status_copy.good_fills};
       3'd4: read_data = {16'd0, status_copy.fill_errors};
       3'd5: read_data = {status_copy.release_errors, status_copy.read_errors};
--- a/rtl/wdu_tile_store.sv
+++ b/rtl/wdu_tile_store.sv
@@ -216,14 +216,23 @@
       release_error_q <= release_error;
   end
 
+  // a1: the error counters stop at 0xffff; at 0xfffe and 0xffff a release
+  // term is dropped where it would pass 0xffff, the second after the first
+  logic       release_count_high;
+  logic [1:0] release_error_gated;
+
+  assign release_count_high = &release_error_count_q[15:1];
+  assign release_error_gated[0] = release_error_q[0] && !(release_count_high && release_error_count_q[0]);
+  assign release_error_gated[1] = release_error_q[1] && !(release_count_high && (release_error_count_q[0] || release_error_gated[0]));
+
   always_ff @(posedge clk) begin
     if (reset) begin
       read_error_count_q <= 16'd0;
       release_error_count_q <= 16'd0;
       row_count_q <= 32'd0;
     end else begin
-      read_error_count_q <= read_error_count_q + 16'(access_error_q);
-      release_error_count_q <= release_error_count_q + 16'(release_error_q[0]) + 16'(release_error_q[1]);
+      read_error_count_q <= read_error_count_q + 16'(access_error_q && read_error_count_q != 16'hFFFF);
+      release_error_count_q <= release_error_count_q + 16'(release_error_gated[0]) + 16'(release_error_gated[1]);
       row_count_q <= row_count_q + 32'(write_fire);
     end
   end
