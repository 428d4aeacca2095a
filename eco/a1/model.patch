--- a/model/wdu_model.sv
+++ b/model/wdu_model.sv
@@ -18,6 +18,26 @@
   localparam int unsigned MAX_BITMAP_BEATS = 64;
   localparam int unsigned MAX_VALUE_BEATS  = 256;
 
+  // a1: the ID register, and the count at which the error counters stop
+  localparam bit [31:0] WDU_ID          = 32'h5744_0002;
+  localparam bit [15:0] ERROR_COUNT_MAX = 16'hFFFF;
+
+  // a1: an error count stops at 0xffff; two errors in one cycle count as two
+  // calls, which gives the RTL's 0xfffe + 2 = 0xffff
+  function automatic bit [15:0] count_error(bit [15:0] count);
+    return (count == ERROR_COUNT_MAX) ? count : count + 16'd1;
+  endfunction
+
+  // a1: STATUS bits 2..0 as read, the sticky bits or'ed with 1 where the
+  // register block's copy of the counter is 0xffff; the copy is the status
+  // snapshot that FILL_ERRORS and TILE_ERRORS read, so pass the counts such a
+  // read gives at the same time: settled counts, or those of the read's window
+  function automatic bit [2:0] status_err_bits(bit [2:0] sticky, bit [15:0] fill_errors,
+                                               bit [15:0] read_errors, bit [15:0] release_errors);
+    return sticky | {release_errors == ERROR_COUNT_MAX, read_errors == ERROR_COUNT_MAX,
+                     fill_errors == ERROR_COUNT_MAX};
+  endfunction
+
   function automatic int unsigned popcount64(bitmap_t b);
     int unsigned n = 0;
     for (int i = 0; i < 64; i++) n += b[i];
@@ -250,7 +270,7 @@
         good_fills++;
       end else begin
         last_rows = 0;
-        fill_errors++;
+        fill_errors = count_error(fill_errors);
       end
       current.delete();
       return 1;
@@ -282,14 +302,19 @@
 
     function row_t read(int unsigned t, int unsigned row, bit ready);
       if (!ready) begin
-        read_errors++;
+        read_errors = count_error(read_errors);
         return '0;
       end
       return tile[t][row];
     endfunction
 
     function void release_tile(int unsigned t, bit ready);
-      if (!ready) release_errors++;
+      if (!ready) release_errors = count_error(release_errors);
+    endfunction
+
+    // a1: STATUS bits 2..0 from the model's counts, for a read once they have settled
+    function bit [2:0] status_err_bits_settled(bit [2:0] sticky);
+      return status_err_bits(sticky, fill_errors, read_errors, release_errors);
     endfunction
   endclass
 
