--- a/rtl/top/fail_collector.sv
+++ b/rtl/top/fail_collector.sv
@@ -33,8 +33,12 @@
     // from a local flop. A beat goes straight from the tile's drain
     // register into a two-entry queue at the centre, and the credit comes
     // back one cycle after the queue pops it. The head of a queue is always
-    // its first entry.
+    // its first entry. A group takes no beat from the edge that takes a
+    // record's last beat from its tile until the edge after that beat
+    // leaves on m_axis, so the collector holds beats of at most one record
+    // of each group.
     logic [7:0]       take;
+    logic [7:0]       record_left;
     logic [7:0]       pop;
     logic [7:0]       head_valid;
     logic [7:0][63:0] head_data;
@@ -56,13 +60,30 @@
         logic        control_clk;
         logic        first_clk;
         logic        second_clk;
+        logic [1:0]  credits_next;
+        logic        closing;
+        logic        closing_next;
+        logic        ready;
 
-        assign drain_ready[g] = credits != 2'd0;
+        assign drain_ready[g] = ready;
         assign take[g]        = drain_valid[g] & drain_ready[g];
 
+        always_comb begin
+            credits_next = credits;
+            if (take[g] & ~credit_return) begin
+                credits_next = credits - 2'd1;
+            end else if (credit_return & ~take[g]) begin
+                credits_next = credits + 2'd1;
+            end
+        end
+
+        assign closing_next = (take[g] & drain_last[g]) | (closing & ~record_left[g]);
+
+        // ready is (credits != 0) & ~closing, registered from their next
+        // values, so that the tile's drain_ready comes from one flop.
         clock_gate u_credit_gate (
             .clk         (clk),
-            .enable      (take[g] | credit_return | rst),
+            .enable      (take[g] | credit_return | record_left[g] | rst),
             .test_enable (scan_en),
             .gated_clk   (credit_clk)
         );
@@ -70,10 +91,12 @@
         always_ff @(posedge credit_clk) begin
             if (rst) begin
                 credits <= 2'd2;
-            end else if (take[g] & ~credit_return) begin
-                credits <= credits - 2'd1;
-            end else if (credit_return & ~take[g]) begin
-                credits <= credits + 2'd1;
+                closing <= 1'b0;
+                ready   <= 1'b1;
+            end else begin
+                credits <= credits_next;
+                closing <= closing_next;
+                ready   <= (credits_next != 2'd0) & ~closing_next;
             end
         end
 
@@ -156,7 +179,9 @@
     logic        up_ready;
     logic [63:0] beat_data;
     logic        beat_last;
+    logic [7:0]  last_hot;
     logic        arbiter_clk;
+    logic        last_clk;
 
     // Round-robin: after_last marks the groups above the one whose record
     // started last. The first of them with a record wins, else the first
@@ -230,6 +255,27 @@
         end
     end
 
+    // last_hot names the group whose record's last beat was sent last.
+    // That beat leaves on m_axis before another record's last beat is sent,
+    // since a record has five beats and the output buffer holds two, so
+    // record_sent in the cycle after it leaves names the same group.
+    clock_gate u_last_gate (
+        .clk         (clk),
+        .enable      (record_end | rst),
+        .test_enable (scan_en),
+        .gated_clk   (last_clk)
+    );
+
+    always_ff @(posedge last_clk) begin
+        if (rst) begin
+            last_hot <= 8'd0;
+        end else begin
+            last_hot <= source_hot;
+        end
+    end
+
+    assign record_left = {8{record_sent}} & last_hot;
+
     // ------------------------------------------------------------------
     // Output buffer
     // ------------------------------------------------------------------
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -326,9 +326,11 @@
         reg_wdata <= hold_wdata;
     end
 
+    // read_hold loads in step 2 alone, so a reset of the target leaves a
+    // read's data as read until the ring side takes it or drops the access.
     clock_gate u_read_gate (
         .clk         (core_clk),
-        .enable      ((active & (step == 2'd2)) | target_rst),
+        .enable      (active & (step == 2'd2)),
         .test_enable (scan_en),
         .gated_clk   (read_clk)
     );
