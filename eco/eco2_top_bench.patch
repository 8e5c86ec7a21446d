--- a/tb/top/vihuela_tb.sv
+++ b/tb/top/vihuela_tb.sv
@@ -470,7 +470,7 @@
     logic [255:0] line;
     logic [31:0]  stuck;
     for (int i = 0; i < LINES; i++) case_lines[i] = '0;
-    $readmemh({"build/eco1/src/tests/cases/top/", name, ".hex"}, case_lines);
+    $readmemh({"build/eco2/src/tests/cases/top/", name, ".hex"}, case_lines);
     case_name = name;
     line = case_lines[AT_HEAD];
     case_enable  = line[7:0];
@@ -1453,6 +1453,277 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // BIST results while the BIST runs
+  // ----------------------------------------------------------------------
+
+  // March access, counted from 0, of the first (n = 0) or second failing
+  // read of a stuck bit. A bit stuck at 1 fails the r0 reads of elements
+  // 1, 3 and 5, and one stuck at 0 the r1 reads of elements 2 and 4.
+  function automatic int failing_access(input int group, input int n);
+    int address;
+    address = stuck_address[group];
+    if (stuck_value[group] == 0) return n == 0 ? 768 + 2 * address : 1792 + 2 * (255 - address);
+    return n == 0 ? 256 + 2 * address : 1280 + 2 * (255 - address);
+  endfunction
+
+  // An accepted ring access ends within 8 ring cycles, so the core edge at
+  // which a command or a read is performed lies between the ring edge at
+  // which node 8 took it and 8 ring cycles later. These windows hold the
+  // BIST command's edge W and that of a CLEAR written during the BIST.
+  realtime    bist_from_ns  = 0.0;
+  realtime    bist_to_ns    = 0.0;
+  realtime    clear_from_ns = -1.0;
+  realtime    clear_to_ns   = -1.0;
+  logic [7:0] held_map      = 8'h00;
+  bit         held_done     = 1'b0;
+  logic [7:0] shown_map     = 8'h00;
+
+  // The March presents access k in cycle W + k at the earliest. Its start
+  // is given at most the 64 cycles that the bist run's end check leaves
+  // (BIST_DONE within 2,624 cycles of the command), so access k is
+  // presented by cycle W + 64 + k. The read is performed at the next edge,
+  // the checker registers its compare at the edge after, and the map bit
+  // is set two edges later. One more edge covers a read that samples the
+  // register at the edge that sets it.
+  int bist_start_slack = 64;
+
+  function automatic realtime bit_earliest(input int access);
+    return bist_from_ns + real'(access + 4) * period_ns;
+  endfunction
+
+  function automatic realtime bit_latest(input int access);
+    return bist_to_ns + real'(bist_start_slack + access + 5) * period_ns;
+  endfunction
+
+  function automatic bit cleared_by(input realtime from_ns);
+    return clear_from_ns >= 0.0 && from_ns > clear_to_ns;
+  endfunction
+
+  function automatic bit clearing_by(input realtime to_ns);
+    return clear_from_ns >= 0.0 && to_ns >= clear_from_ns;
+  endfunction
+
+  // Map bits that a read sampled between from_ns and to_ns must show, and
+  // those that it may show. A CLEAR while the BIST collects leaves the map
+  // and BIST_FAIL as they are, so it has no part here.
+  function automatic void map_window(input realtime from_ns, input realtime to_ns, output logic [7:0] must,
+                                     output logic [7:0] may);
+    for (int g = 0; g < 8; g++) begin
+      must[g] = held_map[g] || (stuck_map[g] && from_ns >= bit_latest(failing_access(g, 0)));
+      may[g]  = held_map[g] || (stuck_map[g] && to_ns >= bit_earliest(failing_access(g, 0)));
+    end
+  endfunction
+
+  // what is wrong with a STATUS read sampled between from_ns and to_ns
+  function automatic string status_window(input logic [15:0] status, input realtime from_ns,
+                                          input realtime to_ns);
+    logic [7:0]  must;
+    logic [7:0]  may;
+    logic [15:0] expected;
+    logic [15:0] care;
+    bit          ended_may;
+    bit          ended_must;
+    string       wrong;
+    map_window(from_ns, to_ns, must, may);
+    ended_may  = to_ns >= bist_from_ns + 2560.0 * period_ns;
+    ended_must = from_ns > bist_to_ns + 2624.0 * period_ns;
+
+    // BIST_DONE, SESSION_DONE and the error bits go with the CLEAR, LOADED
+    // with the BIST
+    expected = expected_status(PHASE_IDLE);
+    care     = 16'hFFE3;
+    if (cleared_by(from_ns)) expected[8:6] = 3'b000;
+    else if (clearing_by(to_ns)) care[8:6] = 3'b000;
+    if (flag_loaded) care[BIT_LOADED] = 1'b0;
+
+    wrong = "";
+    if ((status & care) !== (expected & care))
+      wrong = {wrong, $sformatf(" bits %h should read %h", care, expected & care)};
+    if (status[BIT_BIST_BUSY] ? ended_must : !ended_may)
+      wrong = {wrong, $sformatf(" BIST_BUSY should be %b", !status[BIT_BIST_BUSY])};
+    if (status[BIT_BIST_DONE] ? !((held_done && !cleared_by(from_ns)) || ended_may)
+                              : ((held_done && !clearing_by(to_ns)) || ended_must))
+      wrong = {wrong, $sformatf(" BIST_DONE should be %b", !status[BIT_BIST_DONE])};
+    if (status[BIT_BIST_FAIL] ? may == 8'h00 : must != 8'h00)
+      wrong = {wrong, $sformatf(" BIST_FAIL should be %b", !status[BIT_BIST_FAIL])};
+    return wrong;
+  endfunction
+
+  localparam int CLEAR_NONE = 0, CLEAR_BEFORE = 1, CLEAR_AFTER = 2;
+
+  // Node 8 takes one request of a batch every 13 ring cycles, since the
+  // poll of each access and the next request share a revolution.
+  real batch_step_ns = 130.0;
+  int  watch_entries = 21;
+
+  // One batch to node 8: the command in entry 0, then BIST_FAIL_MAP and
+  // STATUS by turns, with a CLEAR in entry clear_entry unless that is 0.
+  // The reads that tell the outcome are those after the CLEAR, or after
+  // the command where an earlier BIST has left a map, and before the next
+  // bit that the March can set.
+  task automatic do_watch_bist(input logic [15:0] bits, input int clear_entry, input int clear_case,
+                               input string what);
+    logic [15:0] data;
+    logic [7:0]  must;
+    logic [7:0]  may;
+    realtime     from_ns;
+    realtime     to_ns;
+    realtime     telling_from_ns;
+    realtime     telling_to_ns;
+    int          first_earliest;
+    int          first_latest;
+    int          second_earliest;
+    int          telling_maps;
+    int          telling_status;
+    int          next_read;
+    int          misses;
+    bit          map_found;
+    bit          seen_map;
+    bit          seen_fail;
+    string       wrong;
+    string       bound;
+    string       after_clear;
+
+    flush_accesses();
+    u_ring.batch_node[0]  = TOP_NODE;
+    u_ring.batch_op[0]    = OP_WRITE;
+    u_ring.batch_addr[0]  = TOP_COMMAND;
+    u_ring.batch_wdata[0] = bits;
+    next_read = TOP_BIST_FAIL_MAP;
+    for (int i = 1; i < watch_entries; i++) begin
+      u_ring.batch_node[i] = TOP_NODE;
+      if (i == clear_entry) begin
+        u_ring.batch_op[i]    = OP_WRITE;
+        u_ring.batch_addr[i]  = TOP_COMMAND;
+        u_ring.batch_wdata[i] = CMD_CLEAR;
+      end else begin
+        u_ring.batch_op[i]    = OP_READ;
+        u_ring.batch_addr[i]  = 6'(next_read);
+        u_ring.batch_wdata[i] = 16'h0;
+        next_read = next_read == TOP_BIST_FAIL_MAP ? TOP_STATUS : TOP_BIST_FAIL_MAP;
+      end
+    end
+
+    held_map  = (bits & CMD_CLEAR) != 0 ? 8'h00 : shown_map;
+    held_done = (bits & CMD_CLEAR) != 0 ? 1'b0 : flag_bist_done;
+    if ((bits & CMD_CLEAR) != 0) begin
+      flag_session_done = 1'b0;
+      flag_command_error = 1'b0;
+      flag_protocol_error = 1'b0;
+    end
+    clear_from_ns = -1.0;
+    clear_to_ns   = -1.0;
+    u_ring.run_batch(watch_entries);
+
+    bist_from_ns = u_ring.time_of_edge(u_ring.batch_accept[0]);
+    bist_to_ns   = u_ring.time_of_edge(u_ring.batch_accept[0] + 8);
+    if (clear_entry > 0) begin
+      clear_from_ns = u_ring.time_of_edge(u_ring.batch_accept[clear_entry]);
+      clear_to_ns   = u_ring.time_of_edge(u_ring.batch_accept[clear_entry] + 8);
+    end
+
+    // the CLEAR where it was meant to be, and at an edge of the collection
+    first_earliest  = 2560;
+    first_latest    = 0;
+    second_earliest = 2560;
+    for (int g = 0; g < 8; g++) begin
+      if (!stuck_map[g]) continue;
+      if (failing_access(g, 0) < first_earliest) first_earliest = failing_access(g, 0);
+      if (failing_access(g, 0) > first_latest) first_latest = failing_access(g, 0);
+      if (failing_access(g, 1) < second_earliest) second_earliest = failing_access(g, 1);
+    end
+    if (clear_entry > 0 && (clear_from_ns < bist_to_ns + 3.0 * period_ns ||
+                            clear_to_ns >= bist_from_ns + 2560.0 * period_ns))
+      fail($sformatf("%s: the CLEAR may come %0.1f to %0.1f ns after the command's earliest edge, outside the collection",
+                     what, clear_from_ns - bist_from_ns, clear_to_ns - bist_from_ns));
+    telling_from_ns = clear_entry > 0 ? clear_to_ns : bist_to_ns;
+    telling_to_ns   = -1.0;
+    case (clear_case)
+      CLEAR_BEFORE: begin
+        if (clear_to_ns >= bist_from_ns + real'(first_earliest) * period_ns)
+          fail($sformatf("%s: the CLEAR may come %0.1f ns after the command's earliest edge, not before the first failing read (access %0d)",
+                         what, clear_to_ns - bist_from_ns, first_earliest));
+        telling_to_ns = bit_earliest(first_earliest);
+      end
+      CLEAR_AFTER: begin
+        if (clear_from_ns < bit_latest(first_latest))
+          fail($sformatf("%s: the CLEAR may come %0.1f ns after the command's earliest edge, before the bit of the first failing read (access %0d) is set",
+                         what, clear_from_ns - bist_from_ns, first_latest));
+        telling_to_ns = bit_earliest(second_earliest);
+      end
+      default: if (shown_map != 8'h00) telling_to_ns = bit_earliest(first_earliest);
+    endcase
+
+    bound = $sformatf("first failing reads set their bits from %0.1f to %0.1f ns",
+                      bit_earliest(first_earliest) - bist_from_ns, bit_latest(first_latest) - bist_from_ns);
+    after_clear = "";
+    if (clear_entry > 0) after_clear = " after the CLEAR";
+
+    // each read against its window, the first miss of each BIST in full
+    misses = 0;
+    telling_maps   = 0;
+    telling_status = 0;
+    map_found = 1'b0;
+    seen_map  = 1'b0;
+    seen_fail = 1'b0;
+    for (int i = 1; i < watch_entries; i++) begin
+      if (i == clear_entry) continue;
+      data    = u_ring.batch_rdata[i];
+      from_ns = u_ring.time_of_edge(u_ring.batch_accept[i]);
+      to_ns   = u_ring.time_of_edge(u_ring.batch_accept[i] + 8);
+      if (verbose)
+        $display("%s: %s %h sampled %0.1f to %0.1f ns after the command's earliest edge", what,
+                 u_ring.batch_addr[i] == TOP_STATUS ? "STATUS" : "BIST_FAIL_MAP", data, from_ns - bist_from_ns,
+                 to_ns - bist_from_ns);
+      if (from_ns > telling_from_ns && to_ns < telling_to_ns) begin
+        if (u_ring.batch_addr[i] == TOP_STATUS) telling_status++;
+        else telling_maps++;
+      end
+      if (u_ring.batch_addr[i] == TOP_BIST_FAIL_MAP) begin
+        map_window(from_ns, to_ns, must, may);
+        if (data[15:8] !== 8'h00 || (data[7:0] & ~may) !== 8'h00 || (must & ~data[7:0]) !== 8'h00) begin
+          if (misses == 0)
+            fail($sformatf("%s: BIST_FAIL_MAP %h sampled %0.1f to %0.1f ns after the command's earliest edge, must show %h and may show %h (%s)",
+                           what, data, from_ns - bist_from_ns, to_ns - bist_from_ns, must, may, bound));
+          misses++;
+        end
+        map_found = data === {8'h00, stuck_map} && from_ns > telling_from_ns;
+      end else begin
+        wrong = status_window(data, from_ns, to_ns);
+        if (wrong != "") begin
+          if (misses == 0)
+            fail($sformatf("%s: STATUS %h sampled %0.1f to %0.1f ns after the command's earliest edge:%s (%s)", what,
+                           data, from_ns - bist_from_ns, to_ns - bist_from_ns, wrong, bound));
+          misses++;
+        end
+        if (data[BIT_BIST_BUSY] === 1'b1) begin
+          if (map_found) seen_map = 1'b1;
+          if (data[BIT_BIST_FAIL] === 1'b1 && from_ns > telling_from_ns) seen_fail = 1'b1;
+        end
+        map_found = 1'b0;
+      end
+    end
+
+    if (misses > 1)
+      fail($sformatf("%s: %0d of %0d reads outside their windows", what, misses,
+                     watch_entries - (clear_entry > 0 ? 2 : 1)));
+
+    // the failing SRAMs seen before the end
+    if (!seen_map)
+      fail($sformatf("%s: BIST_FAIL_MAP never reads %h%s while BIST_BUSY is 1", what, stuck_map, after_clear));
+    if (!seen_fail)
+      fail($sformatf("%s: BIST_FAIL never reads 1%s while BIST_BUSY is 1", what, after_clear));
+    if (telling_to_ns >= 0.0 && (telling_maps == 0 || telling_status == 0))
+      fail($sformatf("%s: %0d BIST_FAIL_MAP and %0d STATUS reads fall between %0.1f and %0.1f ns after the command's earliest edge, where the outcome shows",
+                     what, telling_maps, telling_status, telling_from_ns - bist_from_ns, telling_to_ns - bist_from_ns));
+    if (clear_entry > 0) begin
+      flag_session_done = 1'b0;
+      flag_command_error = 1'b0;
+      flag_protocol_error = 1'b0;
+    end
+  endtask
+
+  // ----------------------------------------------------------------------
   // Steps
   // ----------------------------------------------------------------------
 
@@ -1477,6 +1748,7 @@
   localparam int STEP_REPEAT_SESSION      = 17;
   localparam int STEP_SPREAD_CONTROL      = 18;
   localparam int STEP_FIRST_CONTROL       = 19;
+  localparam int STEP_WATCH_BIST          = 20;
 
   bit          step_pending = 1'b0;
   int          step_id      = 0;
@@ -1515,6 +1787,7 @@
         STEP_REPEAT_SESSION: do_repeat_session(step_limit);
         STEP_SPREAD_CONTROL: do_spread_control(step_kind, step_offset, step_real_a);
         STEP_FIRST_CONTROL: do_first_control(step_kind);
+        STEP_WATCH_BIST: do_watch_bist(step_value, step_offset, step_kind, step_text);
         default: fail($sformatf("no step %0d", step_id));
       endcase
       step_pending = 1'b0;
@@ -1631,6 +1904,15 @@
     step(STEP_FIRST_CONTROL);
   endtask
 
+  task automatic watch_bist(input logic [15:0] bits, input int clear_entry, input int clear_case,
+                            input string what);
+    step_value = bits;
+    step_offset = clear_entry;
+    step_kind = clear_case;
+    step_text = what;
+    step(STEP_WATCH_BIST);
+  endtask
+
   // ----------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------
@@ -1833,6 +2115,52 @@
     expect_top(TOP_BIST_FAIL_MAP, 16'h0, 16'hFFFF, "BIST_FAIL_MAP after the last CLEAR");
   endtask
 
+  // The run's stuck bit seen over the ring while the BIST runs, and a CLEAR
+  // written in a BIST before and after its first failing read. Every whole
+  // BIST finds the same SRAMs, so the map that an earlier BIST leaves
+  // differs from the running one's only before that read.
+  task automatic run_bist_running();
+    int first;
+    int clear_entry;
+    if (stuck_map == 8'h00) fail("the bist_running run gives no stuck SRAM bit, so no checker compare can fail");
+    reset_block(100.0, 100.0);
+    shown_map = 8'h00;
+
+    // found while BIST_BUSY is 1
+    watch_bist(CMD_BIST, 0, CLEAR_NONE, "first BIST");
+    wait_bist("first BIST");
+    expect_bist_result("first BIST");
+    shown_map = stuck_map;
+
+    // CLEAR right after the command: the earlier BIST's bits stay
+    watch_bist(CMD_BIST, 1, CLEAR_BEFORE, "BIST with a CLEAR before its first failing read");
+    wait_bist("BIST with a CLEAR before its first failing read");
+    expect_bist_result("BIST with a CLEAR before its first failing read");
+
+    // CLEAR in the first entry after every first failing read has set its bit
+    first = 0;
+    for (int g = 0; g < 8; g++)
+      if (stuck_map[g] && failing_access(g, 0) > first) first = failing_access(g, 0);
+    clear_entry = 1 + int'($floor((80.0 + real'(bist_start_slack + first + 5) * period_ns) / batch_step_ns));
+    watch_bist(CMD_BIST, clear_entry, CLEAR_AFTER, "BIST with a CLEAR after its first failing read");
+    wait_bist("BIST with a CLEAR after its first failing read");
+    expect_bist_result("BIST with a CLEAR after its first failing read");
+
+    // no CLEAR since the last BIST, whose bits stand from the start
+    watch_bist(CMD_BIST, 0, CLEAR_NONE, "second BIST without CLEAR");
+    wait_bist("second BIST without CLEAR");
+    expect_bist_result("second BIST without CLEAR");
+
+    // a CLEAR with the command empties the map before the March finds the bits again
+    watch_bist(CMD_CLEAR | CMD_BIST, 0, CLEAR_NONE, "BIST with CLEAR");
+    wait_bist("BIST with CLEAR");
+    expect_bist_result("BIST with CLEAR");
+
+    command(CMD_CLEAR);
+    expect_status(PHASE_IDLE, "after the last CLEAR");
+    expect_top(TOP_BIST_FAIL_MAP, 16'h0, 16'hFFFF, "BIST_FAIL_MAP after the last CLEAR");
+  endtask
+
   // Stuck bits in the SRAMs that the bist run leaves whole: the BIST finds
   // exactly these, and the sessions see them as fails of the expected
   // slices. The session then repeats until COMPARE_COUNT saturates in
@@ -2396,6 +2724,7 @@
       "one_tile":     run_one_tile();
       "idle":         run_idle();
       "bist":         run_bist();
+      "bist_running": run_bist_running();
       "resets":       run_resets(1'b0);
       "random_start": run_resets(1'b1);
       "gaps":         run_gaps();
