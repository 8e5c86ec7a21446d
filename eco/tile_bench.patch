diff -u a/model/gen_tile_cases.py b/model/gen_tile_cases.py
--- a/model/gen_tile_cases.py
+++ b/model/gen_tile_cases.py
@@ -42,6 +42,10 @@
 TAG_CLEAR_LAST = 0x12  # CLEAR at the edge that takes the last beat of the oldest record
 TAG_RAISE = 0x13      # 15:0 CONTROL, 23:16 edge after the word, 31:24 word of those
                       # that follow, 47:32 COMPARE_COUNT after them; a CLEAR ends it
+TAG_TIMED = 0x14      # 15:0 CONTROL written, 19:16 CONTROL held after it, 47:32 its edge
+                      # from the first cycle of the words that follow, 55:48 rst length,
+                      # 63:56 rst start after the request (signed), 64 request in the
+                      # first cycle after the rst of the line before
 
 READY_LOW, READY_HIGH, READY_RANDOM = 0, 1, 2
 
@@ -52,6 +56,21 @@
     return (k * SATURATE_MULTIPLIER) & vm.WORD_MASK
 
 
+def arrival_times(gaps):
+    """Cycle of each word after its gaps, counted from the first cycle."""
+    times = []
+    cycle = 0
+    for gap in gaps:
+        cycle += gap
+        times.append(cycle)
+        cycle += 1
+    return times
+
+
+def acts_as(source):
+    return source if source in (vm.SOURCE_WALKING_ONE, vm.SOURCE_WALKING_ZERO) else vm.SOURCE_RING
+
+
 # ------------------------------------------------------------------------
 # Case builder
 # ------------------------------------------------------------------------
@@ -220,6 +239,52 @@
             self.model.count_compare()
         self.model.clear()
 
+    def timed(self, frames, gaps, writes, flips=None):
+        """A session with CONTROL writes at given edges, each as (control,
+        edge) with the edge counted from the session's first cycle."""
+        times = arrival_times(gaps)
+        writes = sorted(writes, key=lambda write: write[1])
+        assert writes[0][1] >= 2, self.name
+        for before, after in zip(writes, writes[1:]):
+            assert after[1] - before[1] >= 3, self.name
+        for control, edge in writes:
+            # the slice at which SOURCE applies is free
+            assert acts_as(control & 0x3) == acts_as(self.model.source), self.name
+            held = self.model.holds_word(times, edge)
+            value = self.model.write_in_flight(vm.CONTROL, control, held)
+            self.emit(TAG_TIMED, control | (value << 16) | (edge << 32))
+        return self.session(frames, gaps=gaps, flips=flips)
+
+    def timed_reset(self, frames, gaps, control, edge, start, length, after=None):
+        """A CONTROL write at a given edge, with rst high for `length` cycles
+        from `start` cycles after its request, and an optional write in the
+        first cycle after rst ends.  Words due from rst on are not sent."""
+        assert self.ready_mode == READY_LOW and not self.model.log, self.name
+        times = arrival_times(gaps)
+        request = edge - 2
+        first_reset = request + start
+        assert request >= 0 and first_reset >= 0 and length >= 1, self.name
+        sent = sum(1 for cycle in times if cycle < first_reset)
+        value = control
+        if start >= 2:
+            held = self.model.holds_word(times[:sent], edge)
+            value = self.model.write_in_flight(vm.CONTROL, control, held)
+        self.emit(TAG_TIMED, control | (value << 16) | (edge << 32) | (length << 48)
+                  | ((start & 0xFF) << 56))
+        if after is not None:
+            assert start + length >= 3, self.name
+            self.emit(TAG_TIMED, after | (after << 16) | (1 << 64))
+        for k in range(sent):
+            self.word_line(self.rng.getrandbits(64), frames[k], k, k == 0, gaps[k])
+
+        # a request sampled while rst is 1 is ignored, and rst wins at the write's edge
+        self.model.reset()
+        if start == -length:
+            self.model.write(vm.CONTROL, control)
+        if after is not None:
+            self.model.write(vm.CONTROL, after)
+        self.pending_fails = 0
+
     def reset(self, after_words, delay, length, ignored=True):
         self.emit(TAG_RESET, after_words | (delay << 16) | (length << 32) | (int(ignored) << 40))
         self.model.reset()
@@ -653,8 +718,71 @@
     return case
 
 
+def case_lower(seed):
+    case = Case("lower", seed)
+    rng = case.rng
+    case.select(1)
+    case.config(case.control(0, 1), rng.getrandbits(64), [0, 0xF0, 0, 0, 0, 0, 0x0F000000, 0])
+    case.ready(READY_RANDOM, 60)
+    frame = 0x0C00
+
+    def flips_for(count, chance):
+        flips = {}
+        for k in range(count):
+            if rng.random() < chance:
+                flips[k] = (case.random_flip(), 0) if rng.random() < 0.5 else (0, case.random_flip())
+        return flips
+
+    # every pair of values, the edge in each cycle of a word's flight
+    for old in range(1, 5):
+        for new in range(1, 5):
+            for edge in range(9 + old):
+                for count in (1, rng.randint(2, 5)):
+                    case.write(vm.CONTROL, case.control(rng.choice((0, 3)), old))
+                    at = rng.randrange(count)
+                    gaps = [rng.choice([0, 0, 1, 2, 3]) for _ in range(count)]
+                    gaps[0] += 2
+                    write = (case.control(rng.choice((0, 3)), new), arrival_times(gaps)[at] + edge)
+                    case.timed(based_frames(frame, count), gaps, [write], flips_for(count, 0.12))
+                    case.read(vm.CONTROL)
+                    frame += count
+            case.settle()
+
+    # long sessions under random traffic, written every few cycles
+    for block in range(3):
+        count = 96
+        gaps = [rng.choice([0, 0, 0, 1, 2, 5, 9]) for _ in range(count)]
+        times = arrival_times(gaps)
+        writes = []
+        edge = rng.randint(2, 6)
+        while edge < times[-1] + 13:
+            writes.append((case.control(rng.choice((0, 3)), rng.randint(1, 4)), edge))
+            edge += rng.randint(3, 9)
+        case.timed(based_frames(frame, count), gaps, writes, flips_for(count, 0.1))
+        case.read(vm.CONTROL)
+        case.settle()
+        frame += count
+
+    # rst in each cycle of a lower in flight, and a write just after rst
+    for length in (1, 2, 3):
+        for start in range(-length, 3):
+            case.ready(READY_LOW)
+            case.config(case.control(0, 4), rng.getrandbits(64))
+            gaps = [6] + [rng.choice([0, 1]) for _ in range(5)]
+            edge = arrival_times(gaps)[1] + 9
+            after = case.control(3, 3) if start + length >= 3 else None
+            case.timed_reset(based_frames(frame, 6), gaps, case.control(3, 2), edge, start, length, after)
+            case.read(vm.CONTROL)
+            case.read(vm.SEED0)
+            case.ready(READY_RANDOM, 60)
+            case.session(based_frames(frame + 6, 12), flips=flips_for(12, 0.25))
+            case.settle()
+            frame += 18
+    return case
+
+
 CASES = [case_workload, case_walking, case_masks, case_overflow, case_signature,
-         case_registers, case_bubbles, case_latency, case_reset, case_raise]
+         case_registers, case_bubbles, case_latency, case_reset, case_raise, case_lower]
 
 
 def write_all(directory, seed=1, verbose=False):
diff -u a/tb/tile/tile_fabric.sv b/tb/tile/tile_fabric.sv
--- a/tb/tile/tile_fabric.sv
+++ b/tb/tile/tile_fabric.sv
@@ -29,6 +29,7 @@
   endfunction
 
   initial begin
+    stage = 0;
     for (int k = 0; k < 4; k++) begin
       data_pipe[k]  = '0;
       valid_pipe[k] = 1'b0;
@@ -52,10 +53,11 @@
     noise         <= random_slice();
   end
 
+  // READ_LATENCY is taken at the edge, as the tile takes it, so a change
+  // moves the read data only from that edge on.
+  always @(posedge clk) stage <= (latency >= 3'd1 && latency <= 3'd4) ? int'(latency) - 1 : 0;
+
   // data and noise alike stay put for a whole cycle
-  always_comb begin
-    stage = (latency >= 3'd1 && latency <= 3'd4) ? int'(latency) - 1 : 0;
-    rdata = valid_pipe[stage] ? data_pipe[stage] : noise;
-  end
+  assign rdata = valid_pipe[stage] ? data_pipe[stage] : noise;
 
 endmodule
diff -u a/tb/tile/vihuela_tile_tb.sv b/tb/tile/vihuela_tile_tb.sv
--- a/tb/tile/vihuela_tile_tb.sv
+++ b/tb/tile/vihuela_tile_tb.sv
@@ -39,6 +39,7 @@
   localparam logic [7:0] TAG_END        = 8'h11;
   localparam logic [7:0] TAG_CLEAR_LAST = 8'h12;
   localparam logic [7:0] TAG_RAISE      = 8'h13;
+  localparam logic [7:0] TAG_TIMED      = 8'h14;
 
   // register map
   localparam logic [5:0] CONTROL        = 6'h00;
@@ -57,6 +58,10 @@
   localparam int REQ_LIVE  = 2;
   localparam int REQ_CHECK = 3;
 
+  localparam int WRITE_PLAIN = 0;
+  localparam int WRITE_RAISE = 1;
+  localparam int WRITE_TIMED = 2;
+
   localparam int READY_LOW    = 0;
   localparam int READY_HIGH   = 1;
   localparam int READY_RANDOM = 2;
@@ -231,9 +236,16 @@
     logic [255:0] golden;
     logic [255:0] read_flip;
     logic [255:0] expect_flip;
+    int           due;
   } word_t;
 
   typedef struct {
+    int          cycle;
+    logic [15:0] data;
+    logic [3:0]  held;
+  } timed_t;
+
+  typedef struct {
     int          kind;
     logic [5:0]  addr;
     logic [15:0] data;
@@ -286,7 +298,8 @@
   int           effect_cycle;
   logic [5:0]   effect_addr;
   logic [15:0]  effect_data;
-  bit           effect_in_flight;
+  int           effect_kind;
+  logic [3:0]   effect_held;
   bit           read_valid;
   int           read_cycle;
   request_t     read_request;
@@ -326,6 +339,11 @@
   logic [15:0]  raise_control;
   bit           results_free;
 
+  // CONTROL writes at planned cycles, and rst planned against them
+  timed_t       timed [$];
+  int           reset_at;
+  int           reset_length;
+
   // reset
   int           reset_left;
   int           ignored_request_cycle;
@@ -452,6 +470,9 @@
           last_word_latency = flight[slot].late;
           continue;
         end
+        if (frame_rdata !== (flight[slot].golden ^ flight[slot].read_flip))
+          bench_fault($sformatf("fabric returns no readback of frame %h at READ_LATENCY %0d",
+                                flight[slot].frame, flight[slot].late));
         ftype = flight[slot].frame[15:13];
         error = (frame_rdata ^ flight[slot].expected) & ~byte_mask(r_mask[ftype]);
         sb_signature = ring_step(sb_signature) ^ fold(error);
@@ -476,22 +497,41 @@
     end
   endfunction
 
-  function automatic void apply_write(int n, logic [5:0] addr, logic [15:0] data, bit in_flight);
-    bit configures = (addr == CONTROL) || (addr >= SEED0 && addr < SEED0 + 4)
-                  || (addr >= MASK_BASE && addr < MASK_BASE + 16);
-    if (in_flight) begin
+  function automatic void apply_write(int n, logic [5:0] addr, logic [15:0] data, int kind,
+                                     logic [3:0] held);
+    bit         configures = (addr == CONTROL) || (addr >= SEED0 && addr < SEED0 + 4)
+                          || (addr >= MASK_BASE && addr < MASK_BASE + 16);
+    bit         occupied   = 1'b0;
+    logic [3:0] control    = data[3:0];
+    if (kind == WRITE_RAISE) begin
       if (addr != CONTROL || data[1:0] != r_control[1:0] || data[3:2] <= r_control[3:2])
         bench_fault($sformatf("CONTROL %h written in flight over %h, not a raise of READ_LATENCY",
                               data[3:0], r_control));
       for (int slot = 0; slot < SLOTS; slot++)
         if (flight[slot].valid) flight[slot].late = int'(data[3:2]) + 1;
+    end else if (kind == WRITE_TIMED) begin
+      // A word past t + 7 that is not yet compared is held in the delay line.
+      for (int slot = 0; slot < SLOTS; slot++)
+        if (flight[slot].valid && flight[slot].t + 7 <= n) occupied = 1'b1;
+      if (occupied && data[3:2] < r_control[3:2]) control[3:2] = r_control[3:2];
+      if (control !== held)
+        bench_fault($sformatf("CONTROL %h written over %h at edge %0d: bench holds %h, model %h",
+                              data[3:0], r_control, n, control, held));
+      control = held;
+      if (control[3:2] != r_control[3:2])
+        for (int slot = 0; slot < SLOTS; slot++)
+          if (flight[slot].valid) begin
+            flight[slot].latency = int'(control[3:2]) + 1;
+            flight[slot].late    = flight[slot].latency;
+          end
     end else begin
       if ((configures || (addr == COMMAND && data[0])) && (flights_held() != 0))
         bench_fault($sformatf("register 0x%02h written while words are in flight", addr));
-      if (configures && sb_log.size() != 0)
+      // CONTROL with only entries held changes nothing that they carry
+      if (configures && addr != CONTROL && sb_log.size() != 0)
         bench_fault($sformatf("register 0x%02h written while the tile is busy", addr));
     end
-    if (addr == CONTROL) r_control = data[3:0];
+    if (addr == CONTROL) r_control = control;
     else if (addr == COMMAND && data[0]) begin
       // Only a record with a beat already taken is in progress. One whose
       // first beat is offered but not taken is removed with the rest.
@@ -704,6 +744,8 @@
     if (word.has_golden && slice !== word.golden)
       bench_fault($sformatf("bench and model disagree on the slice of word %0d", words_sent));
     if (flight[slot].valid) bench_fault("more words in flight than the bench tracks");
+    if (word.due >= 0 && word.due != n)
+      bench_fault($sformatf("word %0d presented in cycle %0d, planned for %0d", words_sent, n, word.due));
     flight[slot].valid     = 1'b1;
     flight[slot].t         = n;
     flight[slot].latency   = int'(r_control[3:2]) + 1;
@@ -757,6 +799,7 @@
       word.golden      = '0;
       word.read_flip   = '0;
       word.expect_flip = saturate_flip;
+      word.due         = -1;
       send_word(n, word);
       saturate_k++;
       saturate_left--;
@@ -774,15 +817,46 @@
       expect_slice = random_slice();
       fabric_flip  = '0;
     end
-    fabric_latency = 3'(r_control[3:2]) + 3'd1;
+
+    // The fabric takes READ_LATENCY at the edge, as the tile does, so it is
+    // given the value that the tile holds in the next cycle.
+    if (rst) fabric_latency = 3'd1;
+    else if (effect_valid && effect_cycle == n + 1 && effect_addr == CONTROL)
+      fabric_latency = 3'(effect_held[3:2]) + 3'd1;
+    else fabric_latency = 3'(r_control[3:2]) + 3'd1;
   endfunction
 
   function automatic void drive_register_port(int n);
     request_t request;
+    timed_t   write;
     reg_req   = 1'b0;
     reg_write = 1'($urandom);
     reg_addr  = 6'($urandom);
     reg_wdata = 16'($urandom);
+    if (timed.size() != 0 && timed[0].cycle < n) begin
+      bench_fault($sformatf("CONTROL write planned for cycle %0d not sent", timed[0].cycle));
+      void'(timed.pop_front());
+    end
+    if (timed.size() != 0 && timed[0].cycle == n) begin
+      write = timed.pop_front();
+      if (n - last_request < 3 || effect_valid || read_valid)
+        bench_fault($sformatf("register port not free for the CONTROL write of cycle %0d", n));
+      reg_req      = 1'b1;
+      reg_write    = 1'b1;
+      reg_addr     = CONTROL;
+      reg_wdata    = write.data;
+      last_request = n;
+      // a request sampled while rst is 1 is ignored
+      if (!rst) begin
+        effect_valid = 1'b1;
+        effect_cycle = n + 2;
+        effect_addr  = CONTROL;
+        effect_data  = write.data;
+        effect_kind  = WRITE_TIMED;
+        effect_held  = write.held;
+      end
+      return;
+    end
     if (rst) begin
       if (n == ignored_request_cycle && n - last_request >= 3) begin
         reg_req   = 1'b1;
@@ -806,7 +880,8 @@
       effect_cycle     = n + 2;
       effect_addr      = CONTROL;
       effect_data      = raise_control;
-      effect_in_flight = 1'b1;
+      effect_kind      = WRITE_RAISE;
+      effect_held      = raise_control[3:0];
       return;
     end
     if (n - last_request < 3) return;
@@ -822,7 +897,8 @@
       effect_cycle     = n + 2;
       effect_addr      = request.addr;
       effect_data      = request.data;
-      effect_in_flight = 1'b0;
+      effect_kind      = WRITE_PLAIN;
+      effect_held      = request.data[3:0];
     end else begin
       read_valid   = 1'b1;
       read_cycle   = n + 2;
@@ -867,7 +943,7 @@
     if (reset_edge) reset_state();
     if (effect_valid && effect_cycle == n) begin
       effect_valid = 1'b0;
-      apply_write(n, effect_addr, effect_data, effect_in_flight);
+      apply_write(n, effect_addr, effect_data, effect_kind, effect_held);
     end
 
     if (reset_edge) check_reset_outputs();
@@ -880,6 +956,10 @@
     end
     busy_seen = busy;
 
+    if (n == reset_at) begin
+      if (pending.size() != 0) bench_fault("words planned after the start of rst");
+      reset_left = reset_length;
+    end
     if (reset_left > 0) begin
       rst = 1'b1;
       reset_left--;
@@ -948,6 +1028,7 @@
     word.has_golden  = 1'b1;
     word.read_flip   = '0;
     word.expect_flip = '0;
+    word.due         = -1;
     return word;
   endfunction
 
@@ -1119,6 +1200,48 @@
     wait_until_requests_done("CLEAR after a raise");
   endtask
 
+  // The CONTROL writes of the lines are requested two cycles before their
+  // edges, which count from the first cycle after the lines are read. The
+  // words that follow are planned from the same cycle, so that each write
+  // meets them where the model expects.
+  task automatic do_timed(inout int index);
+    int     start = cyc + 1;
+    int     due   = start;
+    timed_t write;
+
+    if (flights_held() != 0 || pending.size() != 0 || saturate_left != 0 || results_free
+        || requests.size() != 0 || effect_valid || read_valid || rst)
+      bench_fault("a planned CONTROL write starts with words or requests held");
+    timed.delete();
+    reset_at = -1;
+    forever begin
+      write.data = lines[index][15:0];
+      write.held = lines[index][19:16];
+      if (lines[index][64]) write.cycle = reset_at + reset_length;
+      else write.cycle = start + int'(lines[index][47:32]) - 2;
+      if (lines[index][55:48] != 0) begin
+        reset_length = int'(lines[index][55:48]);
+        reset_at     = write.cycle + int'($signed(lines[index][63:56]));
+      end
+      if (write.cycle < start || (timed.size() != 0 && write.cycle < timed[$].cycle + 3))
+        bench_fault($sformatf("CONTROL write planned for cycle %0d cannot be sent", write.cycle));
+      timed.push_back(write);
+      if (lines[index + 1][383:376] != TAG_TIMED) break;
+      index++;
+    end
+    while (lines[index + 1][383:376] == TAG_WORD) begin
+      index = queue_word(index + 1);
+      pending[$].due = due + pending[$].gap;
+      due = pending[$].due + 1;
+    end
+
+    do begin
+      tick();
+      if (cyc - start > WAIT_LIMIT) $fatal(1, "BENCH FAIL watchdog: planned CONTROL writes");
+    end while (timed.size() != 0 || pending.size() != 0 || flights_held() != 0 || effect_valid
+               || cyc < reset_at || reset_left > 0 || rst);
+  endtask
+
   task automatic run_case();
     logic [LINE_BITS-1:0] line;
     int index = 0;
@@ -1172,6 +1295,7 @@
         TAG_LIVE: queue_request(REQ_LIVE, line[21:16], '0, '0);
         TAG_CLEAR_LAST: do_clear_at_last_beat();
         TAG_RAISE: do_raise(line, index);
+        TAG_TIMED: do_timed(index);
         TAG_WAIT: repeat (int'(line[15:0])) tick();
         TAG_WAIT_WORDS: begin
           start = words_sent + int'(line[15:0]);
@@ -1202,6 +1326,8 @@
     reset_left         = 3;
     ignored_request_cycle = -1;
     ignored_word_cycle    = -1;
+    reset_at           = -1;
+    reset_length       = 0;
     select             = 1'b0;
     scan_en            = 1'b0;
     scan_in            = '0;
@@ -1236,7 +1362,7 @@
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 300000;
     for (int k = 0; k < MAX_LINES; k++) lines[k] = '0;
-    $readmemh($sformatf("tests/cases/tile/%s.hex", test_name), lines);
+    $readmemh($sformatf("build/eco1/src/tests/cases/tile/%s.hex", test_name), lines);
     if (lines[0][383:376] == 8'h00) $fatal(1, "BENCH FAIL no case file for test %s", test_name);
     started = 1'b1;
 
