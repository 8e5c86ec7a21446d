diff -ru a/rtl/tile/tile_registers.sv b/rtl/tile/tile_registers.sv
--- a/rtl/tile/tile_registers.sv
+++ b/rtl/tile/tile_registers.sv
@@ -21,6 +21,7 @@
     output logic [15:0]  mask_data,
     input  logic         status_fail,
     input  logic         status_busy,
+    input  logic         delay_occupied,
     input  logic [5:0]   status_log_count,
     input  logic         status_overflowed,
     input  logic [15:0]  overflow_count,
@@ -91,6 +92,11 @@
     // ------------------------------------------------------------------
 
     logic control_clk;
+    logic latency_kept;
+
+    // A lower READ_LATENCY taken while the delay line holds a word would skip
+    // that word's compare, so the field keeps its value then.
+    assign latency_kept = delay_occupied && request_data[3:2] < latency_code;
 
     clock_gate u_control_gate (
         .clk         (clk),
@@ -105,7 +111,7 @@
             latency_code <= '0;
         end else begin
             source       <= request_data[1:0];
-            latency_code <= request_data[3:2];
+            latency_code <= latency_kept ? latency_code : request_data[3:2];
         end
     end
 
diff -ru a/rtl/tile/vihuela_tile.sv b/rtl/tile/vihuela_tile.sv
--- a/rtl/tile/vihuela_tile.sv
+++ b/rtl/tile/vihuela_tile.sv
@@ -77,6 +77,7 @@
     logic [31:0]  sticky;
     logic [15:0]  compare_count;
     logic [255:0] mask_value;
+    logic         delay_occupied;
 
     tile_registers u_registers (
         .clk               (tile_clk),
@@ -97,6 +98,7 @@
         .mask_data         (mask_data),
         .status_fail       (status_fail),
         .status_busy       (busy),
+        .delay_occupied    (delay_occupied),
         .status_log_count  (log_count),
         .status_overflowed (overflowed),
         .overflow_count    (overflow_count),
@@ -161,7 +163,6 @@
     logic [255:0] compare_expect;
     logic [15:0]  compare_frame;
     logic [7:0]   compare_index;
-    logic         delay_occupied;
 
     delay_line #(
         .WIDTH (16 + 8 + 256),
