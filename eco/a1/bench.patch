--- a/tb/wdu_tb.sv
+++ b/tb/wdu_tb.sv
@@ -12,7 +12,7 @@
   localparam bit [11:0] A_ROWS        = 12'h018;
   localparam bit [11:0] A_CONFIG      = 12'h01C;
 
-  localparam bit [31:0] ID_VALUE     = 32'h5744_0001;
+  localparam bit [31:0] ID_VALUE     = 32'h5744_0002;
   localparam bit [31:0] CONFIG_VALUE = 32'd8;
 
   localparam int unsigned RESET_MIN_CYCLES = 4;
@@ -596,10 +596,14 @@
     bit [31:0] expected[8];
     bit [31:0] masks[8] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF,
                             32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0};
+    bit [2:0] err_bits;
     settle();
+    // the sticky bits, and 1 where a counter is at 0xFFFF
+    err_bits = exp_err_bits | {model.release_errors == 16'hFFFF, model.read_errors == 16'hFFFF,
+                               model.fill_errors == 16'hFFFF};
     expected = '{ID_VALUE, {31'b0, exp_ctrl}, {16'b0, model.good_fills}, {16'b0, model.fill_errors},
                  {model.release_errors, model.read_errors}, model.rows_written, CONFIG_VALUE,
-                 {22'b0, exp_ctrl, busy, tile_ready, buffer_full, 1'b0, exp_err_bits}};
+                 {22'b0, exp_ctrl, busy, tile_ready, buffer_full, 1'b0, err_bits}};
     if (!check_rows) masks[5] = '0;
     if (!err_bits_known) status_mask &= ~32'h7;
     masks[7] = status_mask;
@@ -1330,7 +1334,7 @@
       wait_drained();
     end
 
-    // FILL_ERRORS is 16 bits and wraps, so its top bit needs 32768 bad fills;
+    // FILL_ERRORS is 16 bits and stops at 0xFFFF, so its top bit needs 32768 bad fills;
     // a lone value beat is the shortest bad fill, three cycles each
     begin
       beat_t lone;
--- a/tb/wdu_macro_clock_tb.sv
+++ b/tb/wdu_macro_clock_tb.sv
@@ -12,7 +12,7 @@
   localparam bit [11:0] A_ROWS        = 12'h018;
   localparam bit [11:0] A_CONFIG      = 12'h01C;
 
-  localparam bit [31:0] ID_VALUE     = 32'h5744_0001;
+  localparam bit [31:0] ID_VALUE     = 32'h5744_0002;
   localparam bit [31:0] CONFIG_VALUE = 32'd8;
 
   // macro instances
--- a/tb/wdu_xcheck_tb.sv
+++ b/tb/wdu_xcheck_tb.sv
@@ -257,7 +257,7 @@
     tile_release = 2'b00;
 
     apb_read(12'h000, data);
-    if (data !== 32'h5744_0001) fail($sformatf("ID reads 0x%08h", data));
+    if (data !== 32'h5744_0002) fail($sformatf("ID reads 0x%08h", data));
     apb_read(12'h008, data);
     apb_read(12'h018, data);
     repeat (8) @(posedge clk);
