// ------------------------------------------------------------------------
// vihuela_tile_directed_tb.sv    Directed corner runs of the tile
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module vihuela_tile_directed_tb;

  // ----------------------------------------------------------------------
  // Sizes and register map
  // ----------------------------------------------------------------------

  localparam int DEPTH      = 22;
  localparam int WORDS      = 8192;
  localparam int WAIT_LIMIT = 4000;
  localparam int MAX_ERRORS = 20;

  localparam logic [5:0] CONTROL        = 6'h00;
  localparam logic [5:0] COMMAND        = 6'h01;
  localparam logic [5:0] STATUS         = 6'h02;
  localparam logic [5:0] OVERFLOW_COUNT = 6'h03;
  localparam logic [5:0] SEED0          = 6'h04;
  localparam logic [5:0] SIGNATURE0     = 6'h08;
  localparam logic [5:0] STICKY0        = 6'h0C;
  localparam logic [5:0] STICKY1        = 6'h0D;
  localparam logic [5:0] COMPARE_COUNT  = 6'h0E;
  localparam logic [5:0] MASK_BASE      = 6'h10;

  // ----------------------------------------------------------------------
  // Device under test and fabric
  // ----------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic         select;
  logic         stim_valid;
  logic         stim_first;
  logic [63:0]  stim_word;
  logic [15:0]  stim_frame;
  logic [7:0]   stim_index;
  logic [255:0] expect_slice;
  logic         reg_req;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         drain_valid;
  logic         drain_ready;
  logic [63:0]  drain_data;
  logic         drain_last;
  logic         busy;
  logic [255:0] frame_wdata;
  logic [15:0]  frame_waddr;
  logic         frame_we;
  logic [15:0]  frame_raddr;
  logic         frame_re;
  logic [255:0] frame_rdata;

  logic [255:0] fabric_flip;
  logic [2:0]   fabric_latency;

  vihuela_tile dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .select       (select),
    .stim_valid   (stim_valid),
    .stim_first   (stim_first),
    .stim_word    (stim_word),
    .stim_frame   (stim_frame),
    .stim_index   (stim_index),
    .expect_slice (expect_slice),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .busy         (busy),
    .frame_wdata  (frame_wdata),
    .frame_waddr  (frame_waddr),
    .frame_we     (frame_we),
    .frame_raddr  (frame_raddr),
    .frame_re     (frame_re),
    .frame_rdata  (frame_rdata)
  );

  // The fabric's latency follows the READ_LATENCY that the reference holds,
  // so a tile that holds another value samples noise.
  tile_fabric fabric (
    .clk     (clk),
    .we      (frame_we),
    .waddr   (frame_waddr),
    .wdata   (frame_wdata),
    .re      (frame_re),
    .raddr   (frame_raddr),
    .flip    (fabric_flip),
    .latency (fabric_latency),
    .rdata   (frame_rdata)
  );

  // ----------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------

  real period_ns;
  int  cycle   = 0;
  bit  started = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Tile function
  // ----------------------------------------------------------------------

  function automatic logic [63:0] ring_step(logic [63:0] state);
    return {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
  endfunction

  function automatic logic [255:0] phase_shift(logic [63:0] state);
    logic [255:0] value;
    int q;
    for (int i = 0; i < 256; i++) begin
      q = i / 64;
      value[i] = state[i % 64] ^ state[(i + 21 + q) % 64] ^ state[(i + 43 + 2 * q) % 64];
    end
    return value;
  endfunction

  function automatic logic [255:0] byte_mask(logic [31:0] mask);
    logic [255:0] value;
    for (int j = 0; j < 32; j++) value[8*j +: 8] = {8{mask[j]}};
    return value;
  endfunction

  function automatic logic [63:0] fold(logic [255:0] error);
    return error[63:0] ^ error[127:64] ^ error[191:128] ^ error[255:192];
  endfunction

  function automatic logic [31:0] byte_fails(logic [255:0] error);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) value[j] = |error[8*j +: 8];
    return value;
  endfunction

  function automatic logic [255:0] random_slice();
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) value[32*lane +: 32] = $urandom;
    return value;
  endfunction

  // a few random nonzero bytes, which the expected slice carries as errors
  function automatic logic [255:0] random_flip(int bytes);
    logic [255:0] value = '0;
    for (int k = 0; k < bytes; k++) value[8*$urandom_range(0, 31) +: 8] = 8'($urandom_range(1, 255));
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Reference state
  // ----------------------------------------------------------------------

  typedef struct {
    int           t;
    logic [63:0]  value;
    logic [15:0]  frame;
    logic [7:0]   index;
    logic [63:0]  state;
    logic [3:0]   sources;
    logic [255:0] golden;
    logic [255:0] flip;
    int           compared;
  } word_t;

  word_t        words [WORDS];
  int           word_count;
  int           live [$];

  int           model_latency;
  logic [1:0]   model_source;
  logic [63:0]  model_seed;
  logic [31:0]  model_mask [8];
  logic [63:0]  model_ring;
  bit           ring_known;
  logic [63:0]  model_signature;
  logic [31:0]  model_sticky;
  int           model_compares;
  int           model_overflows;
  logic [319:0] log_records [$];
  int           log_visible [$];
  int           drain_beat;
  int           first_beat_edge;
  int           withdrawn_edge;
  int           last_reset;
  int           last_compare;
  int           records_drained;

  // register request sampled at the last edge
  bit           sampled_valid;
  bit           sampled_write;
  logic [5:0]   sampled_addr;
  logic [15:0]  sampled_data;
  bit           rdata_may_change;

  // outputs of the previous cycle
  bit           prev_valid;
  logic [255:0] prev_wdata;
  logic [15:0]  prev_waddr;
  logic [15:0]  prev_raddr;
  logic [15:0]  prev_rdata;

  int           last_request;
  bit           ready_random;
  string        test_name;
  int           errors;
  int           max_cycles;
  event         cycle_done;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  int seen [string];

  // a fault that persists is reported once
  function automatic void fail(string message);
    if (seen.exists(message)) return;
    seen[message] = 1;
    errors++;
    if (errors <= MAX_ERRORS) $display("BENCH FAIL cycle %0d, %s: %s", cycle, test_name, message);
  endfunction

  // A sequence that the bench cannot judge is a bench fault, never a pass.
  function automatic void bench_fault(string message);
    fail({"bench: ", message});
  endfunction

  task automatic finish_run();
    $display("%s: %0d words, %0d records drained, %0d cycles, %0d errors", test_name, word_count,
             records_drained, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Reference of one edge
  // ----------------------------------------------------------------------

  // Called after edge n, while the inputs still hold what was presented in
  // cycle n - 1, which is what that edge sampled.

  function automatic bit word_held(int n);
    foreach (live[k])
      if (words[live[k]].t + 7 <= n && n < words[live[k]].t + 7 + model_latency) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void reset_model(int n);
    live.delete();
    model_latency   = 1;
    model_source    = '0;
    model_seed      = '0;
    for (int k = 0; k < 8; k++) model_mask[k] = '0;
    ring_known      = 1'b0;
    model_signature = '0;
    model_sticky    = '0;
    model_compares  = 0;
    model_overflows = 0;
    log_records.delete();
    log_visible.delete();
    drain_beat      = 0;
    sampled_valid   = 1'b0;
    last_reset      = n;
  endfunction

  function automatic void take_beat(int n);
    if (log_records.size() == 0) begin
      fail("a drain beat was taken with no record held");
      return;
    end
    if (drain_beat == 0) first_beat_edge = n;
    drain_beat++;
    if (drain_beat == 5) begin
      void'(log_records.pop_front());
      void'(log_visible.pop_front());
      drain_beat = 0;
      records_drained++;
    end
  endfunction

  function automatic void compare_word(int id, int n);
    logic [255:0] error = words[id].flip & ~byte_mask(model_mask[words[id].frame[15:13]]);
    model_signature = ring_step(model_signature) ^ fold(error);
    model_sticky    = model_sticky | byte_fails(error);
    if (model_compares < 16'hFFFF) model_compares++;
    if (error != '0) begin
      if (log_records.size() >= DEPTH) begin
        if (model_overflows < 16'hFFFF) model_overflows++;
        if (drain_ready !== 1'b0 || ready_random) bench_fault("a fail meets a full log that is draining");
      end else begin
        log_records.push_back({error, 34'd0, 3'd0, words[id].frame[15:13], words[id].index, words[id].frame});
        log_visible.push_back(n + 1);
      end
    end
    words[id].compared = n;
    last_compare = n;
  endfunction

  function automatic void clear_model(int n);
    if (last_compare >= n - 1) bench_fault("a CLEAR meets a compare");
    if (drain_beat == 1 && first_beat_edge == n) bench_fault("a first beat is taken at the edge of a CLEAR");
    model_signature = '0;
    model_sticky    = '0;
    model_compares  = 0;
    model_overflows = 0;
    if (drain_beat > 0) begin
      while (log_records.size() > 1) begin
        void'(log_records.pop_back());
        void'(log_visible.pop_back());
      end
    end else begin
      if (log_records.size() != 0) withdrawn_edge = n;
      log_records.delete();
      log_visible.delete();
    end
  endfunction

  function automatic void apply_write(int n, logic [5:0] addr, logic [15:0] data);
    int requested = int'(data[3:2]) + 1;
    bit configures = (addr >= SEED0 && addr < SEED0 + 4) || addr[5:4] == 2'b01;
    if (configures && live.size() != 0) bench_fault($sformatf("register 0x%02h written with words in flight", addr));
    if (addr == CONTROL) begin
      model_source = data[1:0];
      if (requested >= model_latency || !word_held(n)) model_latency = requested;
    end else if (addr == COMMAND) begin
      if (data[0]) clear_model(n);
    end else if (addr >= SEED0 && addr < SEED0 + 4) begin
      model_seed[16*(addr - SEED0) +: 16] = data;
    end else if (addr[5:4] == 2'b01) begin
      model_mask[addr[3:1]][16*addr[0] +: 16] = data;
    end
  endfunction

  function automatic void model_edge(int n);
    bit request_now = (reg_req === 1'b1);
    int id;
    rdata_may_change = 1'b0;
    if (rst === 1'b1) begin
      reset_model(n);
      return;
    end

    if (prev_valid && drain_ready === 1'b1) take_beat(n);

    foreach (live[k]) begin
      id = live[k];
      if (words[id].compared < 0 && n == words[id].t + 7 + model_latency) compare_word(id, n);
      else if (words[id].compared < 0 && n >= words[id].t + 11)
        bench_fault($sformatf("the reference never compared word %0d", id));
    end

    if (sampled_valid) begin
      if (sampled_write) apply_write(n, sampled_addr, sampled_data);
      else rdata_may_change = 1'b1;
    end

    sampled_valid = request_now;
    sampled_write = (reg_write === 1'b1);
    sampled_addr  = reg_addr;
    sampled_data  = reg_wdata;
  endfunction

  // ----------------------------------------------------------------------
  // Checks of one cycle's outputs
  // ----------------------------------------------------------------------

  function automatic logic [255:0] slice_of(int id, int source);
    logic [255:0] value = '0;
    case (source)
      1: value[words[id].index] = 1'b1;
      2: begin
        value = '1;
        value[words[id].index] = 1'b0;
      end
      default: value = phase_shift(words[id].state);
    endcase
    return value;
  endfunction

  // SOURCE may apply from any edge of the word's way to the fabric, so each
  // value held in cycles t to t + 4 is accepted.
  function automatic void check_frame(int n);
    int  writer = -1;
    int  reader = -1;
    bit  matched;
    foreach (live[k]) begin
      if (words[live[k]].t + 5 == n) writer = live[k];
      if (words[live[k]].t + 6 == n) reader = live[k];
    end

    if (frame_we !== (writer >= 0)) fail($sformatf("frame_we %b, expected %b", frame_we, writer >= 0));
    else if (writer >= 0) begin
      if (frame_waddr !== words[writer].frame)
        fail($sformatf("frame_waddr %h, expected %h", frame_waddr, words[writer].frame));
      matched = 1'b0;
      for (int s = 3; s >= 0; s--) begin
        if (words[writer].sources[s] && frame_wdata === slice_of(writer, s)) matched = 1'b1;
        if (words[writer].sources[s] && !matched) words[writer].golden = slice_of(writer, s);
      end
      if (matched) words[writer].golden = frame_wdata;
      else fail($sformatf("frame_wdata of word %0d is %h, expected %h (SOURCE values %b)", writer,
                          frame_wdata, words[writer].golden, words[writer].sources));
    end else if (frame_waddr !== prev_waddr || frame_wdata !== prev_wdata)
      fail("frame_waddr or frame_wdata changed without frame_we");

    if (frame_re !== (reader >= 0)) fail($sformatf("frame_re %b, expected %b", frame_re, reader >= 0));
    else if (reader >= 0) begin
      if (frame_raddr !== words[reader].frame)
        fail($sformatf("frame_raddr %h, expected %h", frame_raddr, words[reader].frame));
    end else if (frame_raddr !== prev_raddr)
      fail("frame_raddr changed without frame_re");
  endfunction

  // busy from the cycle after a word is sampled up to its compare edge, and
  // while the log holds an entry
  function automatic bit busy_expected(int n);
    foreach (live[k])
      if (n >= words[live[k]].t + 1 && (words[live[k]].compared < 0 || n <= words[live[k]].compared)) return 1'b1;
    return log_visible.size() != 0 && log_visible[0] <= n;
  endfunction

  function automatic void check_drain(int n);
    logic [63:0] beat;
    if (drain_valid === 1'b1) begin
      if (log_records.size() == 0 || log_visible[0] > n) fail("drain_valid with no record held");
      else begin
        beat = log_records[0][64*drain_beat +: 64];
        if (drain_data !== beat || drain_last !== (drain_beat == 4))
          fail($sformatf("record %0d beat %0d is %h with drain_last %b, expected %h", records_drained,
                         drain_beat, drain_data, drain_last, beat));
      end
    end else if (drain_valid !== 1'b0) fail("drain_valid unknown");
    else if (prev_valid && drain_ready !== 1'b1 && withdrawn_edge != n)
      fail("a drain beat was withdrawn before it was taken");
  endfunction

  function automatic void check_outputs(int n);
    bit expected;
    if (last_reset == n) begin
      if (frame_we !== 1'b0 || frame_re !== 1'b0 || frame_wdata !== '0 || frame_waddr !== '0
          || frame_raddr !== '0 || reg_rdata !== '0 || drain_valid !== 1'b0 || drain_data !== '0
          || drain_last !== 1'b0 || busy !== 1'b0)
        fail("outputs not 0 after a reset edge");
    end else begin
      check_frame(n);
      expected = busy_expected(n);
      if (busy !== expected) fail($sformatf("busy %b, expected %b", busy, expected));
      check_drain(n);
      if (!rdata_may_change && reg_rdata !== prev_rdata) fail("reg_rdata changed without a read");
    end
    if (scan_out !== '0) fail("scan_out not 0 with scan_en at 0");

    prev_valid = (drain_valid === 1'b1);
    prev_wdata = frame_wdata;
    prev_waddr = frame_waddr;
    prev_raddr = frame_raddr;
    prev_rdata = reg_rdata;

    foreach (live[k])
      if (n <= words[live[k]].t + 4) words[live[k]].sources[model_source] = 1'b1;
    for (int k = live.size() - 1; k >= 0; k--)
      if (words[live[k]].compared >= 0 && n >= words[live[k]].compared) live.delete(k);
  endfunction

  // ----------------------------------------------------------------------
  // Inputs of one cycle
  // ----------------------------------------------------------------------

  // Idle inputs carry noise, which the tile must ignore.
  function automatic void drive_defaults(int n);
    stim_valid   = 1'b0;
    stim_first   = 1'($urandom);
    stim_word    = {$urandom, $urandom};
    stim_frame   = 16'($urandom);
    stim_index   = 8'($urandom);
    reg_req      = 1'b0;
    reg_write    = 1'($urandom);
    reg_addr     = 6'($urandom);
    reg_wdata    = 16'($urandom);
    scan_in      = 24'($urandom);
    expect_slice = random_slice();
    foreach (live[k])
      if (words[live[k]].t + 6 == n) expect_slice = words[live[k]].golden ^ words[live[k]].flip;
    fabric_latency = 3'(model_latency);
    if (ready_random) drain_ready = 1'($urandom);
  endfunction

  always @(negedge clk) if (started) begin
    model_edge(cycle);
    check_outputs(cycle);
    drive_defaults(cycle);
    if (errors >= MAX_ERRORS) finish_run();
    if (cycle > max_cycles) abort($sformatf("watchdog: still running at cycle %0d", cycle));
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // ----------------------------------------------------------------------
  // Stimulus and register port
  // ----------------------------------------------------------------------

  task automatic present_word(bit first, logic [2:0] frame_type, logic [255:0] flip);
    int id = word_count;
    if (id >= WORDS) abort("bench: word store full");
    if (select !== 1'b1) bench_fault("a word is presented while the tile is not selected");
    if (!first && !ring_known) bench_fault("the first word after a reset has no stim_first");
    words[id].t        = cycle;
    words[id].value    = {$urandom, $urandom};
    words[id].frame    = {frame_type, 13'(id)};
    words[id].index    = 8'(id);
    words[id].state    = ring_step(first ? model_seed : model_ring) ^ words[id].value;
    words[id].sources  = '0;
    words[id].sources[model_source] = 1'b1;
    words[id].golden   = '0;
    words[id].flip     = flip;
    words[id].compared = -1;
    model_ring = words[id].state;
    ring_known = 1'b1;
    live.push_back(id);
    word_count++;
    stim_valid = 1'b1;
    stim_first = first;
    stim_word  = words[id].value;
    stim_frame = words[id].frame;
    stim_index = words[id].index;
  endtask

  task automatic present_request(bit write, logic [5:0] addr, logic [15:0] data);
    if (cycle < last_request + 3) bench_fault("register requests closer than three cycles");
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = addr;
    reg_wdata    = data;
    last_request = cycle;
  endtask

  task automatic request_slot();
    while (cycle < last_request + 3) tick();
  endtask

  task automatic write_register(logic [5:0] addr, logic [15:0] data);
    request_slot();
    present_request(1'b1, addr, data);
  endtask

  task automatic read_register(logic [5:0] addr, output logic [15:0] value);
    request_slot();
    present_request(1'b0, addr, 16'($urandom));
    tick();
    tick();
    value = reg_rdata;
  endtask

  function automatic logic [15:0] control_value(int latency, logic [1:0] source);
    return {12'd0, 2'(latency - 1), source};
  endfunction

  // rst at 1 for length cycles from this one; returns in the cycle after
  // the last edge that samples it
  task automatic reset_tile(int length);
    rst = 1'b1;
    repeat (length) tick();
    rst = 1'b0;
  endtask

  function automatic bit quiet(bit drain);
    return live.size() == 0 && !sampled_valid && cycle > last_request + 2
        && (!drain || log_records.size() == 0);
  endfunction

  task automatic wait_quiet(bit drain);
    int start = cycle;
    if (drain && drain_ready !== 1'b1 && !ready_random && log_records.size() != 0)
      bench_fault("waiting for a drain with drain_ready low");
    while (!quiet(drain)) begin
      tick();
      if (cycle - start > WAIT_LIMIT)
        abort(drain ? $sformatf("the fail log never drained (%0d records left, select %b)", log_records.size(), select)
                    : $sformatf("the tile never went quiet (select %b)", select));
    end
    repeat (3) tick();
  endtask

  task automatic drain_log();
    drain_ready = 1'b1;
    wait_quiet(1'b1);
    drain_ready = 1'b0;
  endtask

  // exactly count beats, each taken in a cycle that offers one
  task automatic take_beats(int count);
    int beats = 0;
    int start = cycle;
    while (beats < count) begin
      drain_ready = (drain_valid === 1'b1);
      if (drain_ready) beats++;
      tick();
      if (cycle - start > WAIT_LIMIT) abort($sformatf("only %0d of %0d drain beats offered", beats, count));
    end
    drain_ready = 1'b0;
  endtask

  // Results are read with the tile quiet and the drain held, so that every
  // reference value stands at the sample edge.
  task automatic check_results(string label);
    logic [5:0]  addresses [9];
    logic [15:0] expected;
    logic [15:0] value;
    addresses = '{SIGNATURE0, SIGNATURE0 + 6'd1, SIGNATURE0 + 6'd2, SIGNATURE0 + 6'd3,
                  STICKY0, STICKY1, COMPARE_COUNT, OVERFLOW_COUNT, STATUS};
    for (int k = 0; k < 9; k++) begin
      read_register(addresses[k], value);
      case (k)
        0, 1, 2, 3: expected = model_signature[16*k +: 16];
        4:          expected = model_sticky[15:0];
        5:          expected = model_sticky[31:16];
        6:          expected = 16'(model_compares);
        7:          expected = 16'(model_overflows);
        default:    expected = {7'd0, model_overflows != 0, 6'(log_records.size()), log_records.size() != 0,
                                model_sticky != '0};
      endcase
      if (value !== expected)
        fail($sformatf("%s: register 0x%02h is %h, reference %h", label, addresses[k], value, expected));
    end
  endtask

  task automatic burst(int count, int fail_every);
    for (int k = 0; k < count; k++) begin
      present_word(k == 0, 3'(k), (fail_every > 0 && k % fail_every == 0) ? '0 : random_flip(1 + k % 3));
      tick();
    end
  endtask

  // ----------------------------------------------------------------------
  // Run reset_raise_lower
  // ----------------------------------------------------------------------

  // A word presented in cycle t0 is removed by a reset whose last edge is
  // t0 + d. READ_LATENCY is then raised and lowered with the lower write's
  // edge inside t0 + 7 to t0 + 6 + raised, the span that the removed word
  // would have had. The lower value must be taken. With held_after set, a
  // word presented at the reset's last edge is in the delay line at the
  // lower write's edge, and the lower value must be dropped.
  //
  // Two writes three cycles apart fit into that span only with the reset
  // at t0 + 2 to t0 + 5, so the removed word is still on its way to the
  // fabric and never reaches the tile's delay line itself.
  task automatic reset_case(int number, int d, int length, int raised, int lowered, int offset,
                            int raise_delay, bit held_after);
    int          t0;
    int          reset_edge;
    int          raise_edge;
    int          lower_edge;
    int          first_after;
    int          taken;
    logic [15:0] value;
    string       label;

    request_slot();
    t0          = cycle;
    reset_edge  = t0 + d;
    raise_edge  = reset_edge + 2 + raise_delay;
    lower_edge  = t0 + offset;
    first_after = held_after ? reset_edge : (lower_edge - 6 > reset_edge ? lower_edge - 6 : reset_edge);
    taken       = held_after ? raised : lowered;
    label       = $sformatf("case %0d (reset of %0d cycles to edge t0 + %0d, READ_LATENCY 1 raised to %0d at t0 + %0d, lowered to %0d at t0 + %0d%s)",
                            number, length, d, raised, raise_edge - t0, lowered, offset,
                            held_after ? ", a later word held" : "");
    if (length < 1 || length > d - 1 || lower_edge < raise_edge + 3 || offset < 7 || offset > 6 + raised)
      bench_fault({label, ": sequence out of its span"});

    present_word(1'b1, 3'(number), random_flip(4));
    while (cycle < reset_edge - length) tick();
    reset_tile(length);
    if (last_reset != reset_edge || cycle != reset_edge) bench_fault({label, ": reset misplaced"});

    forever begin
      if (cycle == raise_edge - 2) present_request(1'b1, CONTROL, control_value(raised, 2'd0));
      if (cycle == lower_edge - 2) present_request(1'b1, CONTROL, control_value(lowered, 2'd0));
      if (cycle >= first_after && cycle < first_after + 6)
        present_word(cycle == first_after, 3'(cycle), (cycle % 3 == 0) ? '0 : random_flip(2));
      if (cycle >= lower_edge && cycle >= first_after + 5) break;
      tick();
    end

    if (model_latency != taken) bench_fault({label, ": the reference disagrees with the rule"});
    read_register(CONTROL, value);
    if (value !== control_value(taken, 2'd0))
      fail($sformatf("%s: CONTROL %h, expected %h", label, value, control_value(taken, 2'd0)));
    wait_quiet(1'b0);
    check_results(label);
    drain_log();
  endtask

  task automatic run_reset_raise_lower();
    int number = 0;
    int first_offset;
    select = 1'b1;
    for (int d = 2; d <= 5; d++)
      for (int raised = 2; raised <= 4; raised++)
        for (int lowered = 1; lowered < raised; lowered++) begin
          first_offset = d + 5 > 7 ? d + 5 : 7;
          for (int offset = first_offset; offset <= 6 + raised; offset++) begin
            reset_case(number, d, 1 + number % (d - 1), raised, lowered, offset,
                       number % (offset - d - 4), 1'b0);
            number++;
          end
        end
    for (int raised = 3; raised <= 4; raised++)
      for (int lowered = 1; lowered < raised; lowered++)
        for (int offset = 9; offset <= 6 + raised; offset++) begin
          reset_case(number, 2, 1, raised, lowered, offset, 0, 1'b1);
          number++;
        end
    $display("%s: %0d reset sequences", test_name, number);
    check_results("after the last sequence");
  endtask

  // ----------------------------------------------------------------------
  // Run lower_held
  // ----------------------------------------------------------------------

  // With no reset, READ_LATENCY held at held is lowered with the write's
  // edge at t + 7 + offset of a word presented in cycle t. Offsets 0 to
  // held - 1 find the word in the delay line, and the field must be kept
  // while SOURCE takes its new value. Offsets -1 and held find it outside.
  task automatic held_case(int number, int held, int lowered, int offset);
    logic [1:0]  source_before = 2'(number % 3);
    logic [1:0]  source_after  = 2'((number + 1) % 3);
    bit          dropped       = offset >= 0 && offset < held;
    int          taken         = dropped ? held : lowered;
    int          t;
    int          lower_edge;
    logic [15:0] value;
    string       label;

    label = $sformatf("case %0d (READ_LATENCY %0d lowered to %0d at edge t + %0d of a word)", number, held,
                      lowered, 7 + offset);
    write_register(CONTROL, control_value(held, source_before));
    t          = cycle + 2;
    lower_edge = t + 7 + offset;
    tick();
    tick();
    present_word(number == 0, 3'(number), random_flip(3));
    while (cycle < lower_edge + 2) begin
      tick();
      if (cycle == lower_edge - 2) present_request(1'b1, CONTROL, control_value(lowered, source_after));
      if (cycle >= lower_edge - 1 && cycle <= lower_edge + 1)
        present_word(1'b0, 3'(cycle), cycle % 2 ? random_flip(2) : '0);
    end

    if (model_latency != taken) bench_fault({label, ": the reference disagrees with the rule"});
    read_register(CONTROL, value);
    if (value !== control_value(taken, source_after))
      fail($sformatf("%s: CONTROL %h, expected %h", label, value, control_value(taken, source_after)));
    wait_quiet(1'b0);
    check_results(label);
    drain_log();
  endtask

  task automatic run_lower_held();
    int number = 0;
    select = 1'b1;
    write_register(MASK_BASE + 6'd6, 16'h0F0F);
    write_register(MASK_BASE + 6'd11, 16'hC003);
    for (int k = 0; k < 4; k++) write_register(SEED0 + 6'(k), 16'($urandom));
    for (int held = 2; held <= 4; held++)
      for (int lowered = 1; lowered < held; lowered++)
        for (int offset = -1; offset <= held; offset++) begin
          held_case(number, held, lowered, offset);
          number++;
        end
    $display("%s: %0d lower writes", test_name, number);
    check_results("after the last lower write");
  endtask

  // ----------------------------------------------------------------------
  // Run drain_unselected
  // ----------------------------------------------------------------------

  // select falls in the cycle after a burst's last word and no register
  // request is made, so only busy keeps the tile's clock running while the
  // words finish and the log drains.
  task automatic run_drain_unselected();
    select      = 1'b1;
    drain_ready = 1'b0;
    for (int k = 0; k < 4; k++) write_register(SEED0 + 6'(k), 16'($urandom));
    write_register(MASK_BASE + 6'd4, 16'h00FF);
    write_register(CONTROL, control_value(3, 2'd0));
    request_slot();

    // entries held, then drained unselected
    burst(16, 8);
    select = 1'b0;
    wait_quiet(1'b0);
    repeat (20) tick();
    drain_log();
    repeat (10) tick();
    check_results("after a drain with the tile not selected");

    // drain during the burst, going on unselected
    select      = 1'b1;
    drain_ready = 1'b1;
    write_register(CONTROL, control_value(2, 2'd0));
    request_slot();
    burst(12, 5);
    select = 1'b0;
    wait_quiet(1'b1);
    drain_ready = 1'b0;
    check_results("after a drain that went on unselected");

    // a full log with overflows, drained unselected with random ready
    select = 1'b1;
    write_register(CONTROL, control_value(1, 2'd0));
    request_slot();
    burst(DEPTH + 4, 0);
    select = 1'b0;
    wait_quiet(1'b0);
    check_results("with the log full");
    ready_random = 1'b1;
    wait_quiet(1'b1);
    ready_random = 1'b0;
    drain_ready  = 1'b0;
    repeat (10) tick();
    check_results("after a full log drained unselected");
  endtask

  // ----------------------------------------------------------------------
  // Run clear_last_slot
  // ----------------------------------------------------------------------

  // CLEAR at edge c + 2, with the drain ready in cycle c + 1 if at_last
  task automatic clear_log(string label, bit at_last);
    request_slot();
    present_request(1'b1, COMMAND, 16'h0001);
    tick();
    if (at_last) begin
      if (drain_valid !== 1'b1 || drain_last !== 1'b1) bench_fault({label, ": no last beat before the CLEAR"});
      drain_ready = 1'b1;
    end
    tick();
    drain_ready = 1'b0;
    repeat (3) tick();
  endtask

  // The log is filled once, all but the record of its last slot drain, and
  // a CLEAR acts after taken beats of that record (with at_last, at the edge
  // that takes its fifth). New fails must go to the slot after it, or to the
  // last slot again when no beat of that record was taken. A second CLEAR
  // then acts once the oldest entry has wrapped past the last slot.
  task automatic run_clear_last_slot();
    int    taken;
    bit    at_last;
    string label;
    for (int round = 0; round < 6; round++) begin
      taken   = round < 5 ? round : 4;
      at_last = round == 5;
      label   = $sformatf("round %0d (CLEAR after %0d beats of the last slot's record%s)", round, taken,
                          at_last ? ", its fifth at the CLEAR's edge" : "");
      select      = 1'b1;
      drain_ready = 1'b0;
      request_slot();
      reset_tile(2);
      write_register(CONTROL, control_value(1 + round % 4, 2'd0));
      request_slot();
      burst(DEPTH, 0);
      wait_quiet(1'b0);
      check_results({label, ", log full"});
      take_beats(5 * (DEPTH - 1));
      take_beats(taken);

      clear_log(label, at_last);
      check_results({label, ", after the CLEAR"});
      drain_log();
      burst(6, 4);
      wait_quiet(1'b0);
      check_results({label, ", fails after the CLEAR"});

      // second CLEAR, with a record started in odd rounds
      take_beats(round % 2 ? 7 : 5);
      clear_log(label, 1'b0);
      check_results({label, ", after the second CLEAR"});
      drain_log();
      burst(5, 0);
      wait_quiet(1'b0);
      check_results({label, ", fails after the second CLEAR"});
      drain_log();
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    int seed;
    errors          = 0;
    word_count      = 0;
    records_drained = 0;
    last_request    = -100;
    last_compare    = -100;
    first_beat_edge = -100;
    withdrawn_edge  = -100;
    last_reset      = -100;
    ready_random    = 1'b0;
    prev_valid      = 1'b0;
    prev_wdata      = '0;
    prev_waddr      = '0;
    prev_raddr      = '0;
    prev_rdata      = '0;
    model_ring      = '0;
    reset_model(-100);
    rst          = 1'b1;
    select       = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    drain_ready  = 1'b0;
    fabric_flip  = '0;
    fabric_latency = 3'd1;
    stim_valid   = 1'b0;
    stim_first   = 1'b0;
    stim_word    = '0;
    stim_frame   = '0;
    stim_index   = '0;
    expect_slice = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "lower_held";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 40000;
    started = 1'b1;

    repeat (3) tick();
    rst = 1'b0;
    repeat (2) tick();

    case (test_name)
      "reset_raise_lower": run_reset_raise_lower();
      "lower_held":        run_lower_held();
      "drain_unselected":  run_drain_unselected();
      "clear_last_slot":   run_clear_last_slot();
      default:             bench_fault({"no run named ", test_name});
    endcase
    wait_quiet(1'b0);
    finish_run();
  end

endmodule
