--- a/rtl/top/march_bist.sv
+++ b/rtl/top/march_bist.sv
@@ -18,7 +18,8 @@
     output logic       check,
     output logic       expect_bit,
 
-    output logic       finished
+    output logic       finished,
+    output logic       started
 );
 
     // Elements: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
@@ -55,7 +56,6 @@
     logic [1:0] check_delay;
     logic [1:0] expect_delay;
     logic [4:0] tail;
-    logic       started;
     logic       state_clk;
 
     clock_gate u_state_gate (
--- a/rtl/top/session_sequencer.sv
+++ b/rtl/top/session_sequencer.sv
@@ -41,6 +41,7 @@
     output logic        bist_start,
     input  logic [7:0]  bist_finished,
     input  logic [7:0]  bist_failed,
+    input  logic        bist_started,
 
     // drain
     input  logic [7:0]  tile_busy,
@@ -165,6 +166,7 @@
     // ------------------------------------------------------------------
 
     logic       bist_end;
+    logic       bist_collect;
     logic [1:0] phase_next;
     logic       status_clk;
     logic       setup_clk;
@@ -199,6 +201,11 @@
 
     assign bist_end = bist_busy & (&bist_finished);
 
+    // The checkers drop the last BIST's fails at the edge that ends the
+    // second cycle of a BIST, in which a March sequencer's started register
+    // is 1, so fails are taken from the third cycle to the last.
+    assign bist_collect = bist_busy & ~bist_start & ~bist_started;
+
     clock_gate u_status_gate (
         .clk         (clk),
         .enable      (command_write | load_done | words_done | protocol_error | record_sent |
@@ -257,15 +264,12 @@
                 bist_done <= 1'b0;
             end
 
-            if (bist_end & (|bist_failed)) begin
-                bist_fail <= 1'b1;
-            end else if (clear) begin
-                bist_fail <= 1'b0;
-            end
-
-            if (bist_end) begin
+            // A CLEAR while the fails are collected leaves them.
+            if (bist_collect) begin
+                bist_fail     <= bist_fail | (|bist_failed);
                 bist_fail_map <= bist_fail_map | bist_failed;
             end else if (clear) begin
+                bist_fail     <= 1'b0;
                 bist_fail_map <= '0;
             end
 
--- a/rtl/top/vihuela.sv
+++ b/rtl/top/vihuela.sv
@@ -173,6 +173,9 @@
     logic             bist_start;
     logic [7:0]       bist_finished;
     logic [7:0]       bist_failed;
+    /* verilator lint_off UNUSEDSIGNAL */
+    logic [7:0]       bist_started;
+    /* verilator lint_on UNUSEDSIGNAL */
     logic [7:0]       tile_busy;
     logic             collector_idle;
     logic             record_sent;
@@ -206,6 +209,9 @@
         .bist_start     (bist_start),
         .bist_finished  (bist_finished),
         .bist_failed    (bist_failed),
+        // The eight March sequencers start together, and group 4's lies
+        // next to the status registers.
+        .bist_started   (bist_started[4]),
         .tile_busy      (tile_busy),
         .collector_idle (collector_idle),
         .record_sent    (record_sent)
@@ -372,7 +378,8 @@
             .pattern    (bist_pattern),
             .check      (bist_check),
             .expect_bit (bist_expect),
-            .finished   (bist_finished[g])
+            .finished   (bist_finished[g]),
+            .started    (bist_started[g])
         );
 
         bist_checker u_checker (
