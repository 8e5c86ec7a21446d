--- a/rtl/tile/fail_log.sv
+++ b/rtl/tile/fail_log.sv
@@ -57,6 +57,7 @@
     logic                  record_started;
     logic                  beat_load;
     logic                  entries_kept;
+    logic                  control_clk;
 
     // A fail at the edge that frees an entry still finds the log full.
     assign log_full        = entry_count == COUNT_BITS'(DEPTH);
@@ -74,6 +75,17 @@
     assign record_started = drain_valid && (!beat_select[1] || drain_ready);
     assign beat_load      = (!drain_valid || drain_ready) && record_ready && !(clear && record_starting);
 
+    // The pointers and selects change only at a clear, a fail, the last beat
+    // of a record or a beat load. log_valid stands in the enable for the
+    // later log_write, which it covers.
+
+    clock_gate u_control_gate (
+        .clk         (clk),
+        .enable      (clear | log_valid | last_taken | beat_load | rst),
+        .test_enable (scan_en),
+        .gated_clk   (control_clk)
+    );
+
     // log_write comes late from the fail detect, so it only selects between
     // counts that are formed from the register.
     always_comb begin
@@ -88,7 +100,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge control_clk) begin
         if (rst) begin
             entry_count <= '0;
         end else begin
@@ -96,7 +108,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge control_clk) begin
         if (rst) begin
             write_slot <= '0;
         end else if (clear) begin
@@ -106,7 +118,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge control_clk) begin
         if (rst) begin
             oldest_slot <= '0;
         end else if (last_taken) begin
@@ -114,7 +126,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge control_clk) begin
         if (rst) begin
             read_select <= DEPTH'(1);
             beat_select <= 5'd1;
--- a/rtl/tile/readback_comparator.sv
+++ b/rtl/tile/readback_comparator.sv
@@ -35,6 +35,7 @@
     logic [15:0]  error_frame;
     logic [7:0]   error_index;
     logic         error_clk;
+    logic         mask_clk;
 
     assign compare_type = compare_frame[15:13];
 
@@ -56,17 +57,32 @@
     always_ff @(posedge error_clk) begin
         if (rst) begin
             raw_error   <= '0;
-            error_mask  <= '0;
             error_frame <= '0;
             error_index <= '0;
         end else begin
             raw_error   <= frame_rdata ^ compare_expect;
-            error_mask  <= type_mask;
             error_frame <= compare_frame;
             error_index <= compare_index;
         end
     end
 
+    // The mask changes only with the frame type or a mask write.
+
+    clock_gate u_mask_gate (
+        .clk         (clk),
+        .enable      ((compare_valid && type_mask != error_mask) | rst),
+        .test_enable (scan_en),
+        .gated_clk   (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk) begin
+        if (rst) begin
+            error_mask <= '0;
+        end else begin
+            error_mask <= type_mask;
+        end
+    end
+
     // ------------------------------------------------------------------
     // Byte mask and fail detect
     // ------------------------------------------------------------------
--- a/rtl/tile/signature_register.sv
+++ b/rtl/tile/signature_register.sv
@@ -19,9 +19,12 @@
     assign error_fold        = error_vector[63:0] ^ error_vector[127:64] ^ error_vector[191:128] ^ error_vector[255:192];
     assign signature_stepped = {signature[62:0], signature[63] ^ signature[62] ^ signature[60] ^ signature[59]};
 
+    // The step of a zero signature is zero, so the register is clocked only
+    // while it or the folded error is not zero.
+
     clock_gate u_signature_gate (
         .clk         (clk),
-        .enable      (update | clear | rst),
+        .enable      ((update && (|signature || |error_fold)) | clear | rst),
         .test_enable (scan_en),
         .gated_clk   (signature_clk)
     );
--- a/rtl/tile/sticky_fail.sv
+++ b/rtl/tile/sticky_fail.sv
@@ -25,7 +25,7 @@
 
     clock_gate u_sticky_gate (
         .clk         (clk),
-        .enable      (update | clear | rst),
+        .enable      ((update && |(byte_fail & ~sticky)) | clear | rst),
         .test_enable (scan_en),
         .gated_clk   (sticky_clk)
     );
