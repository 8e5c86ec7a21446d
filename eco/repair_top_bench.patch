--- a/tb/top/ring_master.sv
+++ b/tb/top/ring_master.sv
@@ -434,6 +434,7 @@
   bit          batch_tolerant = 1'b0;
   int          batch_outcome [BATCH];
   longint      batch_accept  [BATCH];
+  bit          batch_taken   [BATCH];
 
   function automatic bit reset_since(input longint accepted);
     return core_reset_last_edge >= accepted || core_low || ring_reset_edge >= accepted;
@@ -456,6 +457,7 @@
       batch_rdata[i] = 16'h0;
       batch_outcome[i] = OUT_STUCK;
       batch_accept[i] = -1;
+      batch_taken[i] = 1'b0;
     end
 
     forever begin
@@ -512,6 +514,7 @@
             state[i] = 2;
           end else if (status == ST_ACCEPTED) begin
             accept_edge[i] = node_edge(request_id[i], batch_node[i]);
+            batch_taken[i] = 1'b1;
             state[i] = 1;
           end else if (status == ST_BUSY) begin
             batch_busy[i]++;
--- a/tb/top/stream_sink.sv
+++ b/tb/top/stream_sink.sv
@@ -26,8 +26,10 @@
   // fails of a full log never leave, so records may be skipped
   bit  allow_skips   = 1'b0;
 
-  // tready falls once this many records of the session have arrived
-  int  hold_after    = -1;
+  // tready falls once this many records of the session have arrived, or
+  // once beats_taken reaches hold_after_beats
+  int  hold_after       = -1;
+  int  hold_after_beats = -1;
 
   // expected records, grouped, each group in compare order
   logic [63:0]  expect_beat0 [2048];
@@ -169,6 +171,7 @@
 
     if (active && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
       beats_taken++;
+      if (beats_taken == hold_after_beats) hold_low = 1'b1;
       record[beat] = m_axis_tdata;
       if (m_axis_tlast !== (beat == 4))
         fail($sformatf("m_axis_tlast is %b on beat %0d of a record", m_axis_tlast, beat));
--- a/tb/top/vihuela_tb.sv
+++ b/tb/top/vihuela_tb.sv
@@ -1724,6 +1724,204 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Ring reads cut by a core reset
+  // ----------------------------------------------------------------------
+
+  // One batch writes 0xA5A5 to every tile's SEED0 and to FRAME_BASE and then
+  // reads each back, node 8 first, so that the nine read headers reach
+  // their nodes in consecutive ring cycles. One core reset then meets the
+  // reads at nine offsets 10 ns apart, the first lead_ns after node 8 took
+  // its read.
+  localparam logic [15:0] READ_MARK = 16'hA5A5;
+  localparam int          READ_FROM = -80;
+
+  int    read_offset_last = 60;
+  string read_wrong   [9][256];
+  bit    read_covered [9][64];
+
+  function automatic logic [5:0] marked_register(input int node);
+    return node == TOP_NODE ? TOP_FRAME_BASE : TILE_SEED0;
+  endfunction
+
+  task automatic do_spread_read(input int lead_ns);
+    logic [15:0] data;
+    int          node;
+    int          entry;
+    int          sent;
+    int          offset;
+    int          outcome;
+    longint      node_edge;
+    bit          taken;
+    string       wrong;
+
+    for (int i = 0; i < 9; i++) begin
+      node = TOP_NODE - i;
+      u_ring.batch_node[i]      = node;
+      u_ring.batch_op[i]        = OP_WRITE;
+      u_ring.batch_addr[i]      = marked_register(node);
+      u_ring.batch_wdata[i]     = READ_MARK;
+      u_ring.batch_node[9 + i]  = node;
+      u_ring.batch_op[9 + i]    = OP_READ;
+      u_ring.batch_addr[9 + i]  = marked_register(node);
+      u_ring.batch_wdata[9 + i] = 16'h0;
+    end
+
+    // the reads follow the nine writes and their polls
+    sent = u_ring.frames_sent;
+    u_ring.batch_tolerant = 1'b1;
+    fork
+      u_ring.run_batch(18);
+      begin
+        wait (u_ring.frames_sent > sent + 18);
+        node_edge = u_ring.edge_count + 1 + TOP_NODE;
+        while (u_ring.edge_count < node_edge) @(u_ring.tick);
+        #(real'(lead_ns));
+        pulse(1'b1, 1'b0, 60.0, 40.0, 0.0);
+      end
+    join
+    u_ring.batch_tolerant = 1'b0;
+    do_recover(1'b1);
+
+    // Offsets count from the ring edge at which the node took the read. A
+    // reset after it leaves DROPPED or the value written, and one before it
+    // may also leave the reset value.
+    for (int i = 0; i < 9; i++) begin
+      node = TOP_NODE - i;
+      if (u_ring.batch_outcome[i] != OUT_DONE)
+        fail($sformatf("write of %h to node %0d ahead of its read ended with outcome %0d", READ_MARK, node,
+                       u_ring.batch_outcome[i]));
+      entry   = 9 + i;
+      outcome = u_ring.batch_outcome[entry];
+      data    = u_ring.batch_rdata[entry];
+      taken   = u_ring.batch_taken[entry];
+      offset  = int'(core_asserted_at - u_ring.time_of_edge(u_ring.batch_accept[entry]));
+      wrong   = "";
+      if (outcome == OUT_DONE && data !== READ_MARK && (offset >= 0 || data !== 16'h0))
+        wrong = $sformatf("DONE with %h", data);
+      else if (outcome != OUT_DONE && outcome != OUT_DROPPED)
+        wrong = $sformatf("outcome %0d", outcome);
+      else if (offset >= 0 && !taken)
+        wrong = "DROPPED without being ACCEPTED";
+      if (verbose)
+        $display("core reset %0d ns after node %0d takes a read: taken %b outcome %0d data %h", offset, node,
+                 taken, outcome, data);
+      if (offset - READ_FROM < 0 || offset - READ_FROM > 255) begin
+        fail($sformatf("core reset %0d ns after node %0d takes a read, outside the sweep", offset, node));
+        continue;
+      end
+      read_wrong[node][offset - READ_FROM] = wrong;
+      if (taken && offset >= 0 && offset < 64) read_covered[node][offset] = 1'b1;
+    end
+  endtask
+
+  // runs of equal misses, as " 18 to 34 ns DONE with 0000"
+  function automatic string read_misses(input int node, output int count);
+    string text;
+    int    first;
+    text  = "";
+    first = 0;
+    count = 0;
+    for (int at = 0; at < 256; at++) begin
+      if (read_wrong[node][at] == "") continue;
+      count++;
+      if (at == 0 || read_wrong[node][at - 1] != read_wrong[node][at]) first = at;
+      if (at == 255 || read_wrong[node][at + 1] != read_wrong[node][at])
+        text = {text, $sformatf(" %0d to %0d ns %s,", first + READ_FROM, at + READ_FROM, read_wrong[node][at])};
+    end
+    return text;
+  endfunction
+
+  // ----------------------------------------------------------------------
+  // Tile CLEAR in a drain
+  // ----------------------------------------------------------------------
+
+  // The output is held from the compare's start, lets exactly 'beats'
+  // beats go in the drain and is held again while the tile takes its CLEAR
+  // over the ring. The record under way is the one with a beat on m_axis:
+  // after 0 or 5 beats its first beat may not have been taken yet, and
+  // m_axis_tvalid tells.
+  int clear_group  = 2;
+  int clear_settle = 100;
+
+  task automatic do_clear_drain(input int beats);
+    logic [15:0] status;
+    int          beats_before;
+    int          beats_held;
+    int          records_before;
+    int          records_after;
+    int          beats_after;
+    int          expected_beats;
+    int          guard;
+    bit          shown;
+    string       what;
+
+    what = $sformatf("tile %0d CLEAR in a drain after %0d beats", clear_group, beats);
+    do_session_prepare();
+    do_start_compare();
+    u_source.wait_end(20000);
+    if (u_source.taken != 128)
+      fail($sformatf("%s: compare took %0d beats, not 128", what, u_source.taken));
+    do_wait_phase(PHASE_DRAIN, 50, {"with the output held, ", what});
+
+    // exactly 'beats' beats
+    beats_before = u_sink.beats_taken;
+    if (beats > 0) begin
+      u_sink.hold_after_beats = beats_before + beats;
+      u_sink.hold_low = 1'b0;
+      for (guard = 0; guard < 1000 && !u_sink.hold_low; guard++) @(posedge core_clk);
+      u_sink.hold_after_beats = -1;
+      u_sink.hold_low = 1'b1;
+    end
+    repeat (clear_settle) @(posedge core_clk);
+    if (u_sink.beats_taken - beats_before != beats)
+      fail($sformatf("%s: %0d beats taken before the CLEAR", what, u_sink.beats_taken - beats_before));
+
+    shown = m_axis_tvalid === 1'b1;
+    records_before = u_sink.received[clear_group];
+    tile_write(clear_group, TILE_COMMAND, 16'h0001);
+    if ((m_axis_tvalid === 1'b1) != shown)
+      fail($sformatf("%s: m_axis_tvalid changes during the CLEAR, so the record under way is unknown", what));
+    if (beats % 5 != 0 && !shown)
+      fail($sformatf("%s: no beat on m_axis in the middle of a record", what));
+    if (records_before != beats / 5)
+      fail($sformatf("%s: %0d records before the CLEAR, not %0d", what, records_before, beats / 5));
+    expected_beats = shown ? 5 - beats % 5 : 0;
+
+    // only the record under way may stay in the log
+    tile_read(clear_group, TILE_STATUS, status);
+    if (status[15:9] !== 7'h0 || status[8] !== 1'b0 || status[0] !== 1'b0 ||
+        status[1] !== (status[7:2] != 6'd0) || int'(status[7:2]) > (shown ? 1 : 0))
+      fail($sformatf("%s: STATUS %h after it, expected LOG_COUNT %s with BUSY to match, FAIL and OVERFLOWED 0",
+                     what, status, shown ? "0 or 1" : "0"));
+
+    beats_held = u_sink.beats_taken;
+    u_sink.hold_low = 1'b0;
+    do_wait_phase(PHASE_IDLE, 600, {"after ", what});
+    flag_session_done = 1'b1;
+    u_source.ready_allowed = 1'b0;
+    u_sink.active = 1'b0;
+    u_fabric.armed = 1'b0;
+
+    beats_after   = u_sink.beats_taken - beats_held;
+    records_after = u_sink.received[clear_group] - records_before;
+    if (verbose)
+      $display("%s: m_axis_tvalid %b, STATUS %h after it, then %0d beats in %0d records", what, shown, status,
+               beats_after, records_after);
+    if (records_after != (shown ? 1 : 0) || beats_after != expected_beats)
+      fail($sformatf("%s: group %0d sends %0d beats in %0d records after it, expected %0d, the rest of the record under way",
+                     what, clear_group, beats_after, records_after, expected_beats));
+
+    tile_read(clear_group, TILE_STATUS, status);
+    if (status !== 16'h0)
+      fail($sformatf("%s: STATUS %h at the end of the drain, not 0", what, status));
+    check_fabric();
+    check_latency();
+    expect_top(TOP_RECORD_COUNT, 16'(u_sink.total_received), 16'hFFFF, {"RECORD_COUNT after ", what});
+    expect_status(PHASE_IDLE, {"after ", what});
+    check_tiles(8'hFF);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Steps
   // ----------------------------------------------------------------------
 
@@ -1749,6 +1947,8 @@
   localparam int STEP_SPREAD_CONTROL      = 18;
   localparam int STEP_FIRST_CONTROL       = 19;
   localparam int STEP_WATCH_BIST          = 20;
+  localparam int STEP_SPREAD_READ         = 21;
+  localparam int STEP_CLEAR_DRAIN         = 22;
 
   bit          step_pending = 1'b0;
   int          step_id      = 0;
@@ -1788,6 +1988,8 @@
         STEP_SPREAD_CONTROL: do_spread_control(step_kind, step_offset, step_real_a);
         STEP_FIRST_CONTROL: do_first_control(step_kind);
         STEP_WATCH_BIST: do_watch_bist(step_value, step_offset, step_kind, step_text);
+        STEP_SPREAD_READ: do_spread_read(step_offset);
+        STEP_CLEAR_DRAIN: do_clear_drain(step_limit);
         default: fail($sformatf("no step %0d", step_id));
       endcase
       step_pending = 1'b0;
@@ -1913,6 +2115,16 @@
     step(STEP_WATCH_BIST);
   endtask
 
+  task automatic spread_read(input int lead_ns);
+    step_offset = lead_ns;
+    step(STEP_SPREAD_READ);
+  endtask
+
+  task automatic clear_drain(input int beats);
+    step_limit = beats;
+    step(STEP_CLEAR_DRAIN);
+  endtask
+
   // ----------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------
@@ -2488,6 +2700,50 @@
     check_session(8'h40);
   endtask
 
+  // Every node from 0 to read_offset_last ns, in 1 ns steps, and the
+  // nodes served first up to 80 ns further
+  task automatic run_read_reset();
+    string misses;
+    string gaps;
+    int    count;
+    reset_block(100.0, 100.0);
+    for (int node = 0; node <= TOP_NODE; node++) begin
+      for (int at = 0; at < 256; at++) read_wrong[node][at] = "";
+      for (int at = 0; at < 64; at++) read_covered[node][at] = 1'b0;
+    end
+    for (int lead = 0; lead <= read_offset_last - READ_FROM; lead++) spread_read(lead);
+
+    for (int node = 0; node <= TOP_NODE; node++) begin
+      misses = read_misses(node, count);
+      if (count != 0)
+        fail($sformatf("node %0d: a core reset after the node takes a read of register %h holding %h gives%s where DROPPED or DONE with %h is expected",
+                       node, marked_register(node), READ_MARK, misses, READ_MARK));
+      gaps = "";
+      for (int at = 0; at <= read_offset_last; at++)
+        if (!read_covered[node][at]) gaps = {gaps, $sformatf(" %0d", at)};
+      if (gaps != "")
+        fail($sformatf("node %0d took no read that a core reset followed by%s ns", node, gaps));
+    end
+  endtask
+
+  // Group 2 alone, with zeros in the SRAMs, so every word fails and the log
+  // stays full through the drain
+  int clear_beats_last = 6;
+
+  task automatic run_clear_drain();
+    reset_block(100.0, 100.0);
+    load_case("flood");
+    case_enable = 8'(1 << clear_group);
+    session_prepare();
+    opt_load_zeros = 1'b1;
+    session_load();
+    opt_load_zeros = 1'b0;
+    opt_every_slice_fails = 1'b1;
+    opt_hold_drain = 1'b1;
+    for (int beats = 0; beats <= clear_beats_last; beats++) clear_drain(beats);
+    default_options();
+  endtask
+
   task automatic run_two_groups();
     reset_block(100.0, 100.0);
     run_session("pair");
@@ -2734,6 +2990,8 @@
       "scan_mode":    run_scan_mode();
       "sram_faults":  run_sram_faults();
       "record_count": run_record_count();
+      "read_reset":   run_read_reset();
+      "clear_drain":  run_clear_drain();
       default:        fail($sformatf("no run named %s", name));
     endcase
   endtask
