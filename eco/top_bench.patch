--- a/tb/top/ring_master.sv
+++ b/tb/top/ring_master.sv
@@ -429,6 +429,16 @@
   // requests to one node meet BUSY.
   bit          batch_eager = 1'b0;
 
+  // A tolerant batch may meet resets: it gives each access its outcome as
+  // serve_access would, where a plain batch fails on any but DONE.
+  bit          batch_tolerant = 1'b0;
+  int          batch_outcome [BATCH];
+  longint      batch_accept  [BATCH];
+
+  function automatic bit reset_since(input longint accepted);
+    return core_reset_last_edge >= accepted || core_low || ring_reset_edge >= accepted;
+  endfunction
+
   task automatic serve_batch(input int count);
     int     state [BATCH];
     int     request_id [BATCH];
@@ -444,6 +454,8 @@
       state[i] = 0;
       batch_busy[i] = 0;
       batch_rdata[i] = 16'h0;
+      batch_outcome[i] = OUT_STUCK;
+      batch_accept[i] = -1;
     end
 
     forever begin
@@ -466,15 +478,21 @@
           wait_frame(poll_id[i]);
           status = frame_header_back[poll_id[i]][3:1];
           if (frame_state[poll_id[i]] == 4) begin
-            fail($sformatf("poll of node %0d lost", batch_node[i]));
+            if (!batch_tolerant) fail($sformatf("poll of node %0d lost", batch_node[i]));
+            batch_outcome[i] = OUT_LOST;
             state[i] = 2;
           end else if (status == ST_DONE) begin
             batch_rdata[i] = frame_data_back[poll_id[i]];
+            batch_outcome[i] = OUT_DONE;
             state[i] = 2;
           end else if (status == ST_BUSY) begin
-            if (strict_timing && node_edge(poll_id[i], batch_node[i]) - accept_edge[i] > 8)
+            if (strict_timing && node_edge(poll_id[i], batch_node[i]) - accept_edge[i] > 8 &&
+                !(batch_tolerant && reset_since(accept_edge[i])))
               fail($sformatf("node %0d poll BUSY %0d ring cycles after acceptance", batch_node[i],
                              node_edge(poll_id[i], batch_node[i]) - accept_edge[i]));
+          end else if (batch_tolerant && (status == ST_DROPPED || status == ST_NO_RESULT)) begin
+            batch_outcome[i] = status == ST_DROPPED ? OUT_DROPPED : OUT_NO_RESULT;
+            state[i] = 2;
           end else begin
             fail($sformatf("poll of node %0d address %h answered %0d", batch_node[i],
                            batch_addr[i], status));
@@ -487,14 +505,19 @@
         if (state[i] == 0 && requested[i]) begin
           wait_frame(request_id[i]);
           status = frame_header_back[request_id[i]][3:1];
+          batch_accept[i] = node_edge(request_id[i], batch_node[i]);
           if (frame_state[request_id[i]] == 4) begin
-            fail($sformatf("request to node %0d lost", batch_node[i]));
+            if (!batch_tolerant) fail($sformatf("request to node %0d lost", batch_node[i]));
+            batch_outcome[i] = OUT_LOST;
             state[i] = 2;
           end else if (status == ST_ACCEPTED) begin
             accept_edge[i] = node_edge(request_id[i], batch_node[i]);
             state[i] = 1;
           end else if (status == ST_BUSY) begin
             batch_busy[i]++;
+          end else if (batch_tolerant && status == ST_DROPPED) begin
+            batch_outcome[i] = OUT_DROPPED;
+            state[i] = 2;
           end else begin
             fail($sformatf("request %0d to node %0d address %h answered %0d", batch_op[i],
                            batch_node[i], batch_addr[i], status));
--- a/tb/top/vihuela_tb.sv
+++ b/tb/top/vihuela_tb.sv
@@ -470,7 +470,7 @@
     logic [255:0] line;
     logic [31:0]  stuck;
     for (int i = 0; i < LINES; i++) case_lines[i] = '0;
-    $readmemh({"tests/cases/top/", name, ".hex"}, case_lines);
+    $readmemh({"build/eco1/src/tests/cases/top/", name, ".hex"}, case_lines);
     case_name = name;
     line = case_lines[AT_HEAD];
     case_enable  = line[7:0];
@@ -1158,6 +1158,15 @@
     return n;
   endfunction
 
+  // the ring takes headers from D + 2, the target serves 4 cycles after its release
+  function automatic longint first_serve_edge(input int kind, input int node, input realtime start);
+    longint serve_edge;
+    serve_edge = first_ring_edge_after(start + 40.0) + 2 + node;
+    if (kind != KIND_RING && first_ring_edge_after(start + 60.0 + 5.0 * period_ns) + 4 > serve_edge)
+      serve_edge = first_ring_edge_after(start + 60.0 + 5.0 * period_ns) + 4;
+    return serve_edge;
+  endfunction
+
   // An access timed to the first cycle at which the node must serve
   // again is served, and returns the value the reset left.
   task automatic do_first_access(input int kind, input int node, input logic [5:0] addr,
@@ -1172,10 +1181,7 @@
                      kind == KIND_CORE ? "core" : kind == KIND_RING ? "ring" : "core and ring");
     between_edges();
     start = $realtime;
-    // the ring takes headers from D + 2, the target serves 4 cycles after its release
-    serve_edge = first_ring_edge_after(start + 40.0) + 2 + node;
-    if (kind != KIND_RING && first_ring_edge_after(start + 60.0 + 5.0 * period_ns) + 4 > serve_edge)
-      serve_edge = first_ring_edge_after(start + 60.0 + 5.0 * period_ns) + 4;
+    serve_edge = first_serve_edge(kind, node, start);
     fork
       pulse(kind != KIND_RING, kind != KIND_CORE, 60.0, 40.0, 0.0);
       begin
@@ -1191,6 +1197,262 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Resets that meet CONTROL writes in a compare
+  // ----------------------------------------------------------------------
+
+  // Session "lower" runs every tile at READ_LATENCY 4, and its compare takes
+  // a beat every four cycles, so that each delay line holds a word at every
+  // edge from the first readback to the last. A lower value written then
+  // must be dropped while SOURCE is taken. SOURCE toggles between 0 and 3,
+  // which act alike, so the session stays whole and CONTROL shows whether
+  // the write was performed.
+  int lower_period     = 4;
+  int lower_compares   = 0;
+  int first_write_tile = 1;
+  int control_first    = -2;
+
+  task automatic start_paced_compare();
+    opt_compare_period = lower_period;
+    opt_skip_phase_read = 1'b1;
+    do_start_compare();
+    opt_compare_period = 0;
+    opt_skip_phase_read = 1'b0;
+    while (u_fabric.reads[0] < 4) @(posedge core_clk);
+  endtask
+
+  // One batch writes the eight tiles' CONTROL, node 7 first, so that the
+  // headers reach their nodes in consecutive ring cycles. The reset then
+  // starts first_offset + n ring cycles after node n saw its request, and
+  // one reset meets the writes at eight offsets.
+  task automatic do_spread_control(input int kind, input int first_offset, input real phase_ns);
+    logic [15:0] held [8];
+    logic [15:0] value [8];
+    logic [15:0] kept [8];
+    logic [15:0] later;
+    logic [15:0] count;
+    int          outcome [8];
+    longint      accept_edge [8];
+    int          sent;
+    int          reads_cut;
+    int          reads_after;
+    longint      header_edge;
+    longint      reset_edge;
+    realtime     accept_time;
+    realtime     serve_by;
+    string       what;
+    bit          core;
+    int          poll_id [8];
+
+    core = kind != KIND_RING;
+    for (int t = 0; t < tile_count; t++)
+      if (shadow[t][TILE_CONTROL][3:2] !== case_register[t][TILE_CONTROL][3:2])
+        queue_access(t, OP_WRITE, TILE_CONTROL, case_register[t][TILE_CONTROL]);
+    flush_accesses();
+
+    for (int n = 0; n < 8; n++) begin
+      held[n]  = shadow[n][TILE_CONTROL];
+      value[n] = {12'h0, 2'((first_offset + n + 30) % 3), held[n][1:0] ^ 2'b11};
+      kept[n]  = {12'h0, held[n][3:2], value[n][1:0]};
+    end
+    start_paced_compare();
+
+    for (int i = 0; i < 8; i++) begin
+      u_ring.batch_node[i]  = 7 - i;
+      u_ring.batch_op[i]    = OP_WRITE;
+      u_ring.batch_addr[i]  = TILE_CONTROL;
+      u_ring.batch_wdata[i] = value[7 - i];
+    end
+    sent = u_ring.frames_sent;
+    u_ring.batch_tolerant = 1'b1;
+    fork
+      u_ring.run_batch(8);
+      begin
+        wait (u_ring.frames_sent > sent);
+        header_edge = u_ring.edge_count + 1;
+        reset_edge = header_edge + 14 + first_offset;
+        while (u_ring.edge_count < reset_edge) @(u_ring.tick);
+        #(phase_ns);
+        reads_cut = u_fabric.reads[0];
+        pulse(core, kind != KIND_CORE, 60.0, 40.0, 0.0);
+
+        // every access has ended 8 ring cycles after its node took it
+        while (u_ring.edge_count < header_edge + 40) @(u_ring.tick);
+        reads_after = u_fabric.reads[0];
+      end
+    join
+    u_ring.batch_tolerant = 1'b0;
+    for (int i = 0; i < 8; i++) begin
+      outcome[u_ring.batch_node[i]] = u_ring.batch_outcome[i];
+      accept_edge[u_ring.batch_node[i]] = u_ring.batch_accept[i];
+    end
+    do_recover(core);
+
+    what = $sformatf("%s reset in a compare, %0d to %0d ring cycles after nodes 0 to 7 take a lower READ_LATENCY",
+                     kind == KIND_CORE ? "core" : kind == KIND_RING ? "ring" : "core and ring",
+                     first_offset, first_offset + 7);
+    if (reads_cut == 0 || (!core && reads_after >= 256))
+      fail($sformatf("%s: no word in flight around the writes (%0d and %0d frames read)", what, reads_cut,
+                     reads_after));
+    for (int n = 0; n < 8; n++)
+      if (accept_edge[n] + 8 > header_edge + 40)
+        fail($sformatf("%s: node %0d took its request at ring edge %0d, too late for the words in flight", what, n,
+                       accept_edge[n]));
+    if (!core) begin
+      do_finish_compare();
+      check_fabric();
+      check_latency();
+      check_sink();
+      lower_compares += 256;
+    end
+
+    for (int t = 0; t < tile_count; t++) begin
+      queue_access(t, OP_READ, TILE_CONTROL, 16'h0);
+      queue_access(t, OP_READ, TILE_COMPARE_COUNT, 16'h0);
+    end
+    queue_access(TOP_NODE, OP_READ, TOP_STATUS, 16'h0);
+    flush_accesses();
+    if (readback[TOP_NODE][TOP_STATUS] !== expected_status(PHASE_IDLE))
+      fail($sformatf("%s: STATUS %h, expected %h", what, readback[TOP_NODE][TOP_STATUS],
+                     expected_status(PHASE_IDLE)));
+
+    serve_by = core_released_at + 5.0 * period_ns + 50.0;
+    for (int n = 0; n < 8; n++) begin
+      later = readback[n][TILE_CONTROL];
+      count = readback[n][TILE_COMPARE_COUNT];
+      accept_time = u_ring.time_of_edge(accept_edge[n]);
+      what = $sformatf("%s reset %0d ring cycles after node %0d takes a lower READ_LATENCY in a compare",
+                       kind == KIND_CORE ? "core" : kind == KIND_RING ? "ring" : "core and ring",
+                       reset_edge - accept_edge[n], n);
+      if (verbose)
+        $display("%s: outcome %0d, node edge %0d at %0.1f ns, core release %0.1f ns, CONTROL %h", what,
+                 outcome[n], accept_edge[n], accept_time, core_released_at, later);
+
+      if (core) begin
+        // performed after the release, with the tile idle, the value is taken whole
+        if (outcome[n] == OUT_DONE && accept_time > core_released_at) begin
+          if (later !== value[n]) fail($sformatf("%s: DONE after the reset, CONTROL %h, not %h", what, later, value[n]));
+        end else if (later !== 16'h0) begin
+          fail($sformatf("%s: outcome %0d, CONTROL %h after the reset, not 0", what, outcome[n], later));
+        end
+        if (count !== 16'h0) fail($sformatf("%s: COMPARE_COUNT %0d after the reset, not 0", what, count));
+        if (outcome[n] != OUT_DONE && accept_time > serve_by)
+          fail($sformatf("%s: request %0.1f ns after the release ends with outcome %0d", what,
+                         accept_time - core_released_at, outcome[n]));
+        if (kind == KIND_CORE && (outcome[n] == OUT_NO_RESULT || outcome[n] == OUT_LOST))
+          fail($sformatf("%s: a core reset alone loses the access (outcome %0d)", what, outcome[n]));
+        shadow[n][TILE_CONTROL] = later === value[n] ? value[n] : 16'h0;
+      end else begin
+        if (outcome[n] == OUT_DROPPED)
+          fail($sformatf("%s: DROPPED although the tile was never in reset", what));
+        if (later[3:2] !== held[n][3:2])
+          fail($sformatf("%s: CONTROL %h, READ_LATENCY taken lower with words in flight", what, later));
+        else if (outcome[n] == OUT_DONE && later !== kept[n])
+          fail($sformatf("%s: DONE but CONTROL %h, not %h", what, later, kept[n]));
+        else if (later !== kept[n] && later !== held[n])
+          fail($sformatf("%s: CONTROL %h, neither %h nor %h", what, later, held[n], kept[n]));
+        if (count !== 16'(lower_compares))
+          fail($sformatf("%s: COMPARE_COUNT %0d after %0d compares", what, count, lower_compares / 256));
+        shadow[n][TILE_CONTROL] = later === kept[n] ? kept[n] : held[n];
+      end
+      if (outcome[n] == OUT_STUCK) fail($sformatf("%s: the access never ends", what));
+    end
+
+    // a lost result leaves the node idle
+    for (int n = 0; n < tile_count; n++) begin
+      poll_id[n] = -1;
+      if (outcome[n] == OUT_LOST || outcome[n] == OUT_NO_RESULT)
+        u_ring.send({4'(n), 2'(OP_POLL), 6'h00, 3'd0, 1'b0}, 16'h1234, poll_id[n]);
+    end
+    for (int n = 0; n < tile_count; n++) begin
+      if (poll_id[n] < 0) continue;
+      u_ring.wait_frame(poll_id[n]);
+      if (u_ring.frame_state[poll_id[n]] != 3 || u_ring.frame_header_back[poll_id[n]][3:1] != 3'd5)
+        fail($sformatf("%s: poll of node %0d after a lost result answered %0d, expected 5", what, n,
+                       u_ring.frame_header_back[poll_id[n]][3:1]));
+    end
+  endtask
+
+  // A CONTROL write in the first cycle at which the node serves after the
+  // reset, then a session at the READ_LATENCY that the tile holds. After a
+  // ring reset the compare still runs, so a lower value is dropped. After a
+  // core reset the field is at its reset value and the write raises it.
+  task automatic do_first_control(input int kind);
+    logic [15:0] held;
+    logic [15:0] value;
+    logic [15:0] expected;
+    logic [15:0] data;
+    logic [15:0] unused;
+    int          node;
+    int          outcome;
+    int          reads_after;
+    longint      accept_edge;
+    longint      serve_edge;
+    realtime     start;
+    string       what;
+
+    node = first_write_tile;
+    what = $sformatf("CONTROL write to node %0d in the first cycle after a %s reset", node,
+                     kind == KIND_CORE ? "core" : kind == KIND_RING ? "ring" : "core and ring");
+    if (kind == KIND_RING) begin
+      command(CMD_CLEAR);
+      clear_tiles();
+      lower_compares = 0;
+      held = shadow[node][TILE_CONTROL];
+      value = {12'h0, 2'd0, held[1:0] ^ 2'b11};
+      expected = {12'h0, held[3:2], value[1:0]};
+      start_paced_compare();
+    end else begin
+      value = case_register[node][TILE_CONTROL];
+      expected = value;
+    end
+
+    between_edges();
+    start = $realtime;
+    serve_edge = first_serve_edge(kind, node, start);
+    fork
+      pulse(kind != KIND_RING, kind != KIND_CORE, 60.0, 40.0, 0.0);
+      begin
+        while (u_ring.edge_count < serve_edge - node - 1) @(u_ring.tick);
+        u_ring.access(node, OP_WRITE, TILE_CONTROL, value, unused, outcome, accept_edge);
+        if (outcome != OUT_DONE)
+          fail($sformatf("%s: outcome %0d, expected DONE", what, outcome));
+        if (accept_edge < serve_edge || accept_edge > serve_edge + 1)
+          fail($sformatf("%s: bench reached the node at ring edge %0d, meant %0d", what, accept_edge, serve_edge));
+      end
+    join
+    reads_after = u_fabric.reads[0];
+    do_recover(kind != KIND_RING);
+
+    if (kind == KIND_RING) begin
+      if (reads_after >= 256) fail($sformatf("%s: the compare ended before the write", what));
+      do_finish_compare();
+      lower_compares += 256;
+    end
+    tile_read(node, TILE_CONTROL, data);
+    if (data !== expected) fail($sformatf("%s: CONTROL %h after writing %h, expected %h", what, data, value, expected));
+    shadow[node][TILE_CONTROL] = expected;
+
+    if (kind == KIND_RING) begin
+      do_check_session(8'h00);
+
+      // with the tile idle the lower value is taken, and the next session runs at it
+      value = {12'h0, 2'd1, expected[1:0]};
+      tile_write(node, TILE_CONTROL, value);
+      tile_read(node, TILE_CONTROL, data);
+      if (data !== value) fail($sformatf("CONTROL %h after writing %h with the tile idle", data, value));
+      command(CMD_CLEAR);
+      clear_tiles();
+    end else begin
+      do_session_prepare();
+      do_session_load();
+    end
+    do_start_compare();
+    do_finish_compare();
+    lower_compares = 256;
+    do_check_session(8'h00);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Steps
   // ----------------------------------------------------------------------
 
@@ -1213,6 +1475,8 @@
   localparam int STEP_SWEEP_COMMAND       = 15;
   localparam int STEP_FIRST_ACCESS        = 16;
   localparam int STEP_REPEAT_SESSION      = 17;
+  localparam int STEP_SPREAD_CONTROL      = 18;
+  localparam int STEP_FIRST_CONTROL       = 19;
 
   bit          step_pending = 1'b0;
   int          step_id      = 0;
@@ -1249,6 +1513,8 @@
         STEP_SWEEP_COMMAND: do_sweep_command(step_offset, step_real_a);
         STEP_FIRST_ACCESS: do_first_access(step_kind, step_node, step_addr, step_value);
         STEP_REPEAT_SESSION: do_repeat_session(step_limit);
+        STEP_SPREAD_CONTROL: do_spread_control(step_kind, step_offset, step_real_a);
+        STEP_FIRST_CONTROL: do_first_control(step_kind);
         default: fail($sformatf("no step %0d", step_id));
       endcase
       step_pending = 1'b0;
@@ -1353,6 +1619,18 @@
     step(STEP_FIRST_ACCESS);
   endtask
 
+  task automatic spread_control(input int kind, input int first_offset, input real phase_ns);
+    step_kind = kind;
+    step_offset = first_offset;
+    step_real_a = phase_ns;
+    step(STEP_SPREAD_CONTROL);
+  endtask
+
+  task automatic first_control(input int kind);
+    step_kind = kind;
+    step(STEP_FIRST_CONTROL);
+  endtask
+
   // ----------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------
@@ -1805,6 +2083,26 @@
     check_rest("after both resets in a load");
     expect_status(PHASE_IDLE, "after both resets in a load");
     run_session("one");
+
+    if (!random_start) begin
+      if (verbose) $display("resets: CONTROL writes in a compare from %0.1f ns", $realtime);
+      load_case("lower");
+      session_prepare();
+      session_load();
+      lower_compares = 0;
+
+      // Each core reset loses the load, and the ring resets use the one that
+      // the session after the core reset leaves. A ring reset also loses the
+      // result that waits for its poll, so that sweep goes on for eight more
+      // cycles.
+      spread_control(KIND_CORE, control_first, 6.1);
+      first_control(KIND_CORE);
+      spread_control(KIND_RING, control_first, 3.0);
+      spread_control(KIND_RING, control_first + 8, 6.1);
+      first_control(KIND_RING);
+      spread_control(KIND_BOTH, control_first, 3.0);
+      first_control(KIND_BOTH);
+    end
   endtask
 
   task automatic run_gaps();
--- a/model/gen_top_cases.py
+++ b/model/gen_top_cases.py
@@ -331,7 +331,19 @@
     return s.build()
 
 
-SESSIONS = [full_session, one_session, pair_session, walk_session, flood_session, stuck_session]
+def lower_session(seed):
+    """Every group at READ_LATENCY 4, for the resets that meet CONTROL writes."""
+    s = Session("lower", seed, 0xFF, 0x0000)
+    s.controls = [control(vm.SOURCE_RING, 4)] * vm.GROUPS
+    for group in range(vm.GROUPS):
+        s.inject[(group, 5 + 29 * group)] = flip(7 * group, 255 - group)
+        s.inject[(group, 250 - 13 * group)] = byte_flip(group, 31 - group)
+    s.inject[(3, 128)] = s.rng.getrandbits(256)
+    return s.build()
+
+
+SESSIONS = [full_session, one_session, pair_session, walk_session, flood_session, stuck_session,
+            lower_session]
 
 
 def write_all(folder, seed):
