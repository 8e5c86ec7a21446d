--- a/rtl/top/bist_checker.sv
+++ b/rtl/top/bist_checker.sv
@@ -44,7 +44,7 @@
             started        <= start;
             mismatch       <= word_mismatch;
             mismatch_valid <= check;
-            if (started) begin
+            if (start) begin
                 failed <= 1'b0;
             end else if (mismatch_valid & (|mismatch)) begin
                 failed <= 1'b1;
--- a/rtl/top/session_sequencer.sv
+++ b/rtl/top/session_sequencer.sv
@@ -165,6 +165,7 @@
     // ------------------------------------------------------------------
 
     logic       bist_end;
+    logic       bist_collect;
     logic [1:0] phase_next;
     logic       status_clk;
     logic       setup_clk;
@@ -197,7 +198,8 @@
         endcase
     end
 
-    assign bist_end = bist_busy & (&bist_finished);
+    assign bist_end     = bist_busy & (&bist_finished);
+    assign bist_collect = bist_busy & ~bist_start;
 
     clock_gate u_status_gate (
         .clk         (clk),
@@ -257,16 +259,15 @@
                 bist_done <= 1'b0;
             end
 
-            if (bist_end & (|bist_failed)) begin
-                bist_fail <= 1'b1;
-            end else if (clear) begin
-                bist_fail <= 1'b0;
-            end
-
-            if (bist_end) begin
+            // A checker's fail is taken from the second cycle of its BIST,
+            // once the checkers have dropped the last BIST's fails. A CLEAR
+            // during the BIST keeps the fails that it has found so far.
+            if (clear) begin
+                bist_fail     <= bist_collect & (|bist_failed);
+                bist_fail_map <= bist_collect ? bist_failed : '0;
+            end else if (bist_collect) begin
+                bist_fail     <= bist_fail | (|bist_failed);
                 bist_fail_map <= bist_fail_map | bist_failed;
-            end else if (clear) begin
-                bist_fail_map <= '0;
             end
 
             if (drain_end) begin
