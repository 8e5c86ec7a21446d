// ------------------------------------------------------------------------
// vihuela_tile_tb.sv    Self-checking testbench of the hardened tile
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module vihuela_tile_tb;

  // ----------------------------------------------------------------------
  // Sizes and case file format
  // ----------------------------------------------------------------------

  localparam int LINE_BITS   = 384;
  localparam int MAX_LINES   = 8192;
  localparam int DEPTH       = 22;
  localparam int SLOTS       = 32;
  localparam int HISTORY     = 16;
  localparam int RACE_CYCLES = 4;
  localparam int LIVE_LAG    = 4;
  localparam int DRAIN_WAIT  = 8;
  localparam int WAIT_LIMIT  = 200000;

  localparam logic [7:0] TAG_CONFIG     = 8'h01;
  localparam logic [7:0] TAG_WORD       = 8'h02;
  localparam logic [7:0] TAG_FLIP       = 8'h03;
  localparam logic [7:0] TAG_SYNC       = 8'h04;
  localparam logic [7:0] TAG_CHECK      = 8'h05;
  localparam logic [7:0] TAG_RECORD     = 8'h06;
  localparam logic [7:0] TAG_READY      = 8'h07;
  localparam logic [7:0] TAG_DRAIN      = 8'h08;
  localparam logic [7:0] TAG_WRITE      = 8'h09;
  localparam logic [7:0] TAG_READ       = 8'h0A;
  localparam logic [7:0] TAG_RESET      = 8'h0B;
  localparam logic [7:0] TAG_SELECT     = 8'h0C;
  localparam logic [7:0] TAG_SATURATE   = 8'h0D;
  localparam logic [7:0] TAG_LIVE       = 8'h0E;
  localparam logic [7:0] TAG_WAIT       = 8'h0F;
  localparam logic [7:0] TAG_WAIT_WORDS = 8'h10;
  localparam logic [7:0] TAG_END        = 8'h11;
  localparam logic [7:0] TAG_CLEAR_LAST = 8'h12;
  localparam logic [7:0] TAG_RAISE      = 8'h13;

  // register map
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

  localparam int REQ_WRITE = 0;
  localparam int REQ_READ  = 1;
  localparam int REQ_LIVE  = 2;
  localparam int REQ_CHECK = 3;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [63:0] SATURATE_MULTIPLIER = 64'h9E3779B97F4A7C15;

  // ----------------------------------------------------------------------
  // Device under test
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
  int  cyc     = 0;
  bit  started = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // ----------------------------------------------------------------------
  // Spec functions
  // ----------------------------------------------------------------------

  function automatic logic [63:0] ring_step(logic [63:0] state);
    return {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
  endfunction

  function automatic logic [255:0] phase_shift(logic [63:0] state);
    logic [255:0] value;
    int quarter;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      quarter = bit_index / 64;
      value[bit_index] = state[bit_index % 64]
                       ^ state[(bit_index + 21 + quarter) % 64]
                       ^ state[(bit_index + 43 + 2 * quarter) % 64];
    end
    return value;
  endfunction

  function automatic logic [255:0] byte_mask(logic [31:0] mask);
    logic [255:0] value;
    for (int byte_index = 0; byte_index < 32; byte_index++)
      value[8*byte_index +: 8] = {8{mask[byte_index]}};
    return value;
  endfunction

  function automatic logic [63:0] fold(logic [255:0] error);
    return error[63:0] ^ error[127:64] ^ error[191:128] ^ error[255:192];
  endfunction

  function automatic logic [31:0] sticky_bits(logic [255:0] error);
    logic [31:0] value;
    for (int byte_index = 0; byte_index < 32; byte_index++)
      value[byte_index] = |error[8*byte_index +: 8];
    return value;
  endfunction

  function automatic logic [255:0] random_slice();
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) value[32*lane +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  typedef struct {
    bit           valid;
    int           t;
    int           latency;
    int           late;
    logic [15:0]  frame;
    logic [7:0]   index;
    logic [255:0] golden;
    logic [255:0] expected;
    logic [255:0] read_flip;
  } flight_t;

  typedef struct {
    logic [63:0]  word;
    logic [15:0]  frame;
    logic [7:0]   index;
    bit           first;
    int           gap;
    bit           has_golden;
    logic [255:0] golden;
    logic [255:0] read_flip;
    logic [255:0] expect_flip;
  } word_t;

  typedef struct {
    int          kind;
    logic [5:0]  addr;
    logic [15:0] data;
    logic [15:0] expected;
    bit          in_flight;
  } request_t;

  logic [LINE_BITS-1:0] lines [MAX_LINES];
  string                test_name;
  int                   errors;

  // stimulus
  flight_t      flight [SLOTS];
  word_t        pending [$];
  bit           head_loaded;
  int           gap_left;
  int           words_sent;
  int           saturate_left;
  int           saturate_k;
  int           saturate_length;
  logic [15:0]  saturate_base;
  logic [255:0] saturate_flip;
  logic [63:0]  ring_state;
  bit           ring_seeded;

  // register image and comparator scoreboard
  logic [3:0]   r_control;
  logic [63:0]  r_seed;
  logic [31:0]  r_mask [8];
  logic [63:0]  sb_signature;
  logic [31:0]  sb_sticky;
  int           sb_compares;
  int           sb_overflows;
  logic [319:0] sb_log [$];
  int           sb_beat;
  logic [319:0] drained [$];
  logic [319:0] expected_records [$];

  // snapshots for reads during traffic
  int           snap_cycle     [HISTORY];
  logic [63:0]  snap_signature [HISTORY];
  logic [31:0]  snap_sticky    [HISTORY];
  int           snap_compares  [HISTORY];
  int           snap_overflows [HISTORY];

  // register port
  request_t     requests [$];
  int           last_request;
  bit           effect_valid;
  int           effect_cycle;
  logic [5:0]   effect_addr;
  logic [15:0]  effect_data;
  bit           effect_in_flight;
  bit           read_valid;
  int           read_cycle;
  request_t     read_request;
  bit           held_valid;
  logic [15:0]  held_rdata;
  logic [15:0]  check_values [64];

  // drain sink
  int           ready_mode;
  int           ready_percent;
  int           drain_budget;
  bit           prev_valid;
  bit           prev_ready;
  logic [63:0]  prev_data;
  bit           prev_last;
  int           starve;
  int           clear_edge;
  int           last_start;
  int           last_removal;
  int           last_full_fail;

  // frame outputs
  logic [255:0] prev_wdata;
  logic [15:0]  prev_waddr;
  logic [15:0]  prev_raddr;
  int           last_compare;
  int           last_word_t;
  int           last_word_latency;
  logic         busy_seen;

  // READ_LATENCY raised in flight
  bit           raise_armed;
  int           raise_base;
  int           raise_word;
  int           raise_edge;
  int           raise_t;
  logic [15:0]  raise_control;
  bit           results_free;

  // reset
  int           reset_left;
  int           ignored_request_cycle;
  int           ignored_word_cycle;

  // stimulus latency figure
  int           figure_t0;
  logic [15:0]  figure_frame;
  logic [255:0] figure_golden;
  int           figure_latency;

  // longest burst of back-to-back frame writes, for the power window
  int           burst_length;
  realtime      burst_from_ns;
  int           window_length;
  realtime      window_from_ns;
  realtime      window_to_ns;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  int seen [string];

  // a fault that persists is reported once, and counted at the end
  function automatic void fail(string message);
    if (seen.exists(message)) begin
      seen[message]++;
      return;
    end
    seen[message] = 1;
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, message);
    if (errors >= 30) $fatal(1, "BENCH FAIL too many errors in %s", test_name);
  endfunction

  function automatic void report_repeats();
    foreach (seen[message])
      if (seen[message] > 1) $display("BENCH FAIL %0d cycles in all: %s", seen[message], message);
  endfunction

  // A scenario that the bench cannot judge is a bench fault, never a pass.
  function automatic void bench_fault(string message);
    fail({"bench: ", message});
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------

  function automatic int flights_held();
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) if (flight[slot].valid) count++;
    return count;
  endfunction

  function automatic logic [15:0] sb_status();
    logic [15:0] value = '0;
    value[0]   = |sb_sticky;
    value[1]   = (sb_log.size() != 0);
    value[7:2] = 6'(sb_log.size());
    value[8]   = (sb_overflows != 0);
    return value;
  endfunction

  function automatic void sb_clear_counters();
    sb_signature = '0;
    sb_sticky    = '0;
    sb_compares  = 0;
    sb_overflows = 0;
  endfunction

  function automatic void reset_state();
    for (int slot = 0; slot < SLOTS; slot++) flight[slot].valid = 1'b0;
    r_control = '0;
    r_seed    = '0;
    for (int t = 0; t < 8; t++) r_mask[t] = '0;
    sb_clear_counters();
    sb_log.delete();
    sb_beat       = 0;
    ring_seeded   = 1'b0;
    effect_valid  = 1'b0;
    read_valid    = 1'b0;
    raise_armed   = 1'b0;
    results_free  = 1'b0;
    held_valid    = 1'b1;
    held_rdata    = '0;
    prev_valid    = 1'b0;
    prev_ready    = 1'b0;
    starve        = 0;
    prev_wdata    = '0;
    prev_waddr    = '0;
    prev_raddr    = '0;
    head_loaded   = 1'b0;
    gap_left      = 0;
    last_compare  = cyc;
    last_word_t   = -1;
  endfunction

  function automatic void take_snapshot(int at);
    int slot = at % HISTORY;
    snap_cycle[slot]     = at;
    snap_signature[slot] = sb_signature;
    snap_sticky[slot]    = sb_sticky;
    snap_compares[slot]  = sb_compares;
    snap_overflows[slot] = sb_overflows;
  endfunction

  // compare of a word whose readback is on frame_rdata in cycle n
  function automatic void compare_event(int n);
    logic [255:0] error;
    logic [319:0] record;
    logic [2:0]   ftype;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (flight[slot].valid && flight[slot].t + 6 + flight[slot].late == n) begin
        // A word that saw READ_LATENCY raised may be sampled at any edge up
        // to its new one, so only its count is known.
        if (results_free) begin
          if (sb_compares < 16'hFFFF) sb_compares++;
          flight[slot].valid = 1'b0;
          if (last_compare < flight[slot].t + 7 + flight[slot].latency)
            last_compare = flight[slot].t + 7 + flight[slot].latency;
          last_word_t       = flight[slot].t;
          last_word_latency = flight[slot].late;
          continue;
        end
        ftype = flight[slot].frame[15:13];
        error = (frame_rdata ^ flight[slot].expected) & ~byte_mask(r_mask[ftype]);
        sb_signature = ring_step(sb_signature) ^ fold(error);
        sb_sticky    = sb_sticky | sticky_bits(error);
        if (sb_compares < 16'hFFFF) sb_compares++;
        if (error != '0) begin
          record = {error, 34'b0, 3'b0, ftype, flight[slot].index, flight[slot].frame};
          if (sb_log.size() >= DEPTH) begin
            if (sb_overflows < 16'hFFFF) sb_overflows++;
            last_full_fail = n + 1;
          end else begin
            if (sb_log.size() == DEPTH - 1 && last_removal >= n + 1 - RACE_CYCLES)
              bench_fault("a fail meets a fail log that has just freed its last entry");
            sb_log.push_back(record);
          end
        end
        flight[slot].valid = 1'b0;
        last_compare      = n + 1;
        last_word_t       = flight[slot].t;
        last_word_latency = flight[slot].latency;
      end
    end
  endfunction

  function automatic void apply_write(int n, logic [5:0] addr, logic [15:0] data, bit in_flight);
    bit configures = (addr == CONTROL) || (addr >= SEED0 && addr < SEED0 + 4)
                  || (addr >= MASK_BASE && addr < MASK_BASE + 16);
    if (in_flight) begin
      if (addr != CONTROL || data[1:0] != r_control[1:0] || data[3:2] <= r_control[3:2])
        bench_fault($sformatf("CONTROL %h written in flight over %h, not a raise of READ_LATENCY",
                              data[3:0], r_control));
      for (int slot = 0; slot < SLOTS; slot++)
        if (flight[slot].valid) flight[slot].late = int'(data[3:2]) + 1;
    end else begin
      if ((configures || (addr == COMMAND && data[0])) && (flights_held() != 0))
        bench_fault($sformatf("register 0x%02h written while words are in flight", addr));
      if (configures && sb_log.size() != 0)
        bench_fault($sformatf("register 0x%02h written while the tile is busy", addr));
    end
    if (addr == CONTROL) r_control = data[3:0];
    else if (addr == COMMAND && data[0]) begin
      // Only a record with a beat already taken is in progress. One whose
      // first beat is offered but not taken is removed with the rest.
      if (sb_beat > 0) begin
        while (sb_log.size() > 1) void'(sb_log.pop_back());
      end else begin
        sb_log.delete();
      end
      sb_clear_counters();
      results_free = 1'b0;
      clear_edge = n;
      if (last_start == n) bench_fault("a first beat is taken at the edge of a CLEAR");
    end
    else if (addr >= SEED0 && addr < SEED0 + 4) r_seed[16*(addr-SEED0) +: 16] = data;
    else if (addr >= MASK_BASE && addr < MASK_BASE + 16)
      r_mask[(addr - MASK_BASE) / 2][16*((addr - MASK_BASE) % 2) +: 16] = data;
  endfunction

  // The lag from a compare to its registers is not fixed, so a read during
  // traffic may show any value from LIVE_LAG cycles before its sample edge
  // to the one just after it.
  function automatic bit live_matches(logic [5:0] addr, logic [15:0] value, int sample);
    int slot;
    bit hit = 1'b0;
    for (int at = sample - LIVE_LAG; at <= sample + 1; at++) begin
      slot = at % HISTORY;
      if (at >= 0 && snap_cycle[slot] == at) begin
        if (addr == COMPARE_COUNT) hit |= (value == 16'(snap_compares[slot]));
        else if (addr == OVERFLOW_COUNT) hit |= (value == 16'(snap_overflows[slot]));
        else if (addr >= SIGNATURE0 && addr < SIGNATURE0 + 4)
          hit |= (value == snap_signature[slot][16*(addr-SIGNATURE0) +: 16]);
        else if (addr == STICKY0) hit |= (value == snap_sticky[slot][15:0]);
        else if (addr == STICKY1) hit |= (value == snap_sticky[slot][31:16]);
        else if (addr == STATUS)
          hit |= (value[0] == (snap_sticky[slot] != 0)) && (value[8] == (snap_overflows[slot] != 0))
              && (value[7:2] <= DEPTH) && (value[15:9] == 0);
      end
    end
    return hit;
  endfunction

  // ----------------------------------------------------------------------
  // Checks of one cycle's outputs
  // ----------------------------------------------------------------------

  function automatic void check_reset_outputs();
    if (frame_we !== 1'b0 || frame_re !== 1'b0 || frame_wdata !== '0 || frame_waddr !== '0
        || frame_raddr !== '0 || reg_rdata !== '0 || drain_valid !== 1'b0 || drain_data !== '0
        || drain_last !== 1'b0 || busy !== 1'b0 || scan_out !== '0)
      fail($sformatf("outputs not 0 after a reset edge: we %b re %b waddr %h raddr %h rdata %h drain %b/%h/%b busy %b",
                     frame_we, frame_re, frame_waddr, frame_raddr, reg_rdata, drain_valid, drain_data,
                     drain_last, busy));
  endfunction

  function automatic void check_frame_outputs(int n);
    int write_slot = (n - 5) % SLOTS;
    int read_slot  = (n - 6) % SLOTS;
    bit write_due  = (n >= 5) && flight[write_slot].valid && flight[write_slot].t == n - 5;
    bit read_due   = (n >= 6) && flight[read_slot].valid && flight[read_slot].t == n - 6;

    if (frame_we !== write_due)
      fail($sformatf("frame_we %b, expected %b", frame_we, write_due));
    else if (write_due) begin
      if (frame_waddr !== flight[write_slot].frame)
        fail($sformatf("frame_waddr %h, expected %h", frame_waddr, flight[write_slot].frame));
      if (frame_wdata !== flight[write_slot].golden)
        fail($sformatf("frame_wdata of frame %h index %0d: %h, expected %h", flight[write_slot].frame,
                       flight[write_slot].index, frame_wdata, flight[write_slot].golden));
    end else if (frame_waddr !== prev_waddr || frame_wdata !== prev_wdata)
      fail("frame_waddr or frame_wdata changed without frame_we");

    if (frame_re !== read_due)
      fail($sformatf("frame_re %b, expected %b", frame_re, read_due));
    else if (read_due) begin
      if (frame_raddr !== flight[read_slot].frame)
        fail($sformatf("frame_raddr %h, expected %h", frame_raddr, flight[read_slot].frame));
    end else if (frame_raddr !== prev_raddr)
      fail("frame_raddr changed without frame_re");

    prev_wdata = frame_wdata;
    prev_waddr = frame_waddr;
    prev_raddr = frame_raddr;

    // Checked at the falling edge, so the burst runs from the rising edge
    // before its first write to the one after its last. The first of two
    // equal bursts is kept.
    if (frame_we === 1'b1) begin
      if (burst_length == 0) burst_from_ns = $realtime - period_ns / 2.0;
      burst_length++;
      if (burst_length > window_length) begin
        window_length  = burst_length;
        window_from_ns = burst_from_ns;
        window_to_ns   = $realtime + period_ns / 2.0;
      end
    end else burst_length = 0;

    if (figure_t0 >= 0 && figure_latency < 0) begin
      if (frame_we === 1'b1 && frame_waddr === figure_frame && frame_wdata === figure_golden)
        figure_latency = n - figure_t0;
      else if (n - figure_t0 > 20) begin
        fail("the first word never reached frame_wdata");
        figure_latency = 0;
      end
    end
  endfunction

  // A word holds busy from the edge that samples it (t + 1) until the edge
  // after its readback sample (t + 8 + READ_LATENCY), where busy must fall
  // if nothing else is held. An entry leaves the log at the edge that takes
  // its last beat or at the edge of a CLEAR, and busy must follow in the
  // same edge.
  function automatic void check_busy(int n);
    bit expected = (sb_log.size() != 0) || n <= last_compare;
    for (int slot = 0; slot < SLOTS; slot++)
      if (flight[slot].valid && n >= flight[slot].t + 1 && n <= flight[slot].t + 7 + flight[slot].latency)
        expected = 1'b1;
    if (expected && busy !== 1'b1) fail("busy low while a word or an entry is held");
    // with free slice results the log may hold entries that the bench cannot see
    else if (!expected && busy !== 1'b0 && !results_free) begin
      if (last_word_t < 0) fail("busy high with no word and no entry since the reset");
      else fail($sformatf("busy not 0 at edge t + %0d of the last word (READ_LATENCY %0d, fall due at t + %0d, no entry held)",
                          n - last_word_t, last_word_latency, 8 + last_word_latency));
    end
  endfunction

  function automatic void check_register_output(int n);
    if (read_valid && read_cycle == n) begin
      held_rdata = reg_rdata;
      held_valid = 1'b1;
      read_valid = 1'b0;
      case (read_request.kind)
        REQ_READ:
          if (reg_rdata !== read_request.expected)
            fail($sformatf("register 0x%02h read %h, expected %h", read_request.addr, reg_rdata,
                           read_request.expected));
        REQ_CHECK:
          check_values[read_request.addr] = reg_rdata;
        REQ_LIVE: begin
          if (!live_matches(read_request.addr, reg_rdata, n - 2))
            fail($sformatf("register 0x%02h read %h during traffic, no recent value matches",
                           read_request.addr, reg_rdata));
          if (read_request.addr == STATUS && reg_rdata[1] !== busy_seen)
            fail($sformatf("STATUS.BUSY %b during traffic, busy %b at the sample edge", reg_rdata[1], busy_seen));
        end
        default: ;
      endcase
    end else if (held_valid && !(read_valid && read_cycle == n + 1) && reg_rdata !== held_rdata)
      fail($sformatf("reg_rdata changed to %h without a read", reg_rdata));
  endfunction

  function automatic void check_drain(int n);
    logic [63:0] beat;
    if (results_free) begin
      prev_valid = (drain_valid === 1'b1);
      prev_data  = drain_data;
      prev_last  = drain_last;
      starve     = 0;
      return;
    end
    // only a CLEAR may withdraw a beat that was offered and not taken
    if (prev_valid && !prev_ready && n != clear_edge) begin
      if (drain_valid !== 1'b1 || drain_data !== prev_data || drain_last !== prev_last)
        fail("drain beat changed before it was taken");
    end
    if (drain_valid === 1'b1) begin
      if (sb_log.size() == 0) begin
        fail($sformatf("drain_valid with an empty fail log, beat %h", drain_data));
      end else begin
        beat = sb_log[0][64*sb_beat +: 64];
        if (drain_data !== beat || drain_last !== (sb_beat == 4))
          fail($sformatf("drain beat %0d: %h last %b, expected %h last %b", sb_beat, drain_data,
                         drain_last, beat, sb_beat == 4));
      end
    end else if (drain_valid !== 1'b0) fail("drain_valid unknown");
    if (sb_log.size() != 0 && drain_valid !== 1'b1) starve++;
    else starve = 0;
    if (starve > DRAIN_WAIT) begin
      fail("fail log holds an entry that never reaches drain_valid");
      starve = 0;
    end
    prev_valid = (drain_valid === 1'b1);
    prev_data  = drain_data;
    prev_last  = drain_last;
  endfunction

  // ----------------------------------------------------------------------
  // Drivers of one cycle's inputs
  // ----------------------------------------------------------------------

  function automatic void drive_idle_stimulus();
    stim_valid = 1'b0;
    stim_first = 1'($urandom);
    stim_word  = random_word();
    stim_frame = 16'($urandom);
    stim_index = 8'($urandom);
  endfunction

  function automatic void send_word(int n, word_t word);
    logic [255:0] slice;
    int slot = n % SLOTS;
    if (select !== 1'b1) bench_fault("word presented while select is 0");
    if (!word.first && !ring_seeded) bench_fault("word without stim_first after reset");
    ring_state  = ring_step(word.first ? r_seed : ring_state) ^ word.word;
    ring_seeded = 1'b1;
    case (r_control[1:0])
      2'd1:    slice = 256'b1 << word.index;
      2'd2:    slice = ~(256'b1 << word.index);
      default: slice = phase_shift(ring_state);
    endcase
    if (word.has_golden && slice !== word.golden)
      bench_fault($sformatf("bench and model disagree on the slice of word %0d", words_sent));
    if (flight[slot].valid) bench_fault("more words in flight than the bench tracks");
    flight[slot].valid     = 1'b1;
    flight[slot].t         = n;
    flight[slot].latency   = int'(r_control[3:2]) + 1;
    flight[slot].late      = flight[slot].latency;
    flight[slot].frame     = word.frame;
    flight[slot].index     = word.index;
    flight[slot].golden    = word.has_golden ? word.golden : slice;
    flight[slot].expected  = flight[slot].golden ^ word.expect_flip;
    flight[slot].read_flip = word.read_flip;
    if (figure_t0 < 0) begin
      figure_t0     = n;
      figure_frame  = word.frame;
      figure_golden = flight[slot].golden;
    end
    stim_valid = 1'b1;
    stim_first = word.first;
    stim_word  = word.word;
    stim_frame = word.frame;
    stim_index = word.index;
    if (raise_armed && raise_t < 0 && words_sent == raise_base + raise_word) raise_t = n;
    words_sent++;
  endfunction

  function automatic void drive_stimulus(int n);
    word_t word;
    if (rst) begin
      drive_idle_stimulus();
      if (n == ignored_word_cycle) begin
        stim_valid = 1'b1;
        stim_first = 1'b1;
      end
      return;
    end
    if (pending.size() != 0 && !head_loaded) begin
      gap_left    = pending[0].gap;
      head_loaded = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
      drive_idle_stimulus();
    end else if (pending.size() != 0) begin
      send_word(n, pending.pop_front());
      head_loaded = 1'b0;
    end else if (saturate_left > 0) begin
      word.word        = saturate_k * SATURATE_MULTIPLIER;
      word.index       = 8'(saturate_k % saturate_length);
      word.first       = (saturate_k % saturate_length) == 0;
      word.frame       = 16'(saturate_base + saturate_k);
      word.gap         = 0;
      word.has_golden  = 1'b0;
      word.golden      = '0;
      word.read_flip   = '0;
      word.expect_flip = saturate_flip;
      send_word(n, word);
      saturate_k++;
      saturate_left--;
    end else begin
      drive_idle_stimulus();
    end
  endfunction

  function automatic void drive_expected(int n);
    int slot = (n - 6) % SLOTS;
    if (n >= 6 && flight[slot].valid && flight[slot].t == n - 6) begin
      expect_slice = flight[slot].expected;
      fabric_flip  = flight[slot].read_flip;
    end else begin
      expect_slice = random_slice();
      fabric_flip  = '0;
    end
    fabric_latency = 3'(r_control[3:2]) + 3'd1;
  endfunction

  function automatic void drive_register_port(int n);
    request_t request;
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 6'($urandom);
    reg_wdata = 16'($urandom);
    if (rst) begin
      if (n == ignored_request_cycle && n - last_request >= 3) begin
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = SEED0;
        reg_wdata = 16'hBEEF;
        last_request = n;
      end
      return;
    end
    if (raise_armed && raise_t >= 0 && n == raise_t + raise_edge - 2) begin
      if (n - last_request < 3 || effect_valid || read_valid)
        bench_fault("register port not free for the raise of READ_LATENCY");
      raise_armed      = 1'b0;
      reg_req          = 1'b1;
      reg_write        = 1'b1;
      reg_addr         = CONTROL;
      reg_wdata        = raise_control;
      last_request     = n;
      effect_valid     = 1'b1;
      effect_cycle     = n + 2;
      effect_addr      = CONTROL;
      effect_data      = raise_control;
      effect_in_flight = 1'b1;
      return;
    end
    if (n - last_request < 3) return;
    if (requests.size() == 0) return;
    request   = requests.pop_front();
    reg_req   = 1'b1;
    reg_write = (request.kind == REQ_WRITE);
    reg_addr  = request.addr;
    reg_wdata = request.data;
    last_request = n;
    if (request.kind == REQ_WRITE) begin
      effect_valid     = 1'b1;
      effect_cycle     = n + 2;
      effect_addr      = request.addr;
      effect_data      = request.data;
      effect_in_flight = 1'b0;
    end else begin
      read_valid   = 1'b1;
      read_cycle   = n + 2;
      read_request = request;
    end
  endfunction

  function automatic bit decide_ready(int n);
    if (drain_budget > 0) return 1'b1;
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_RANDOM: return ($urandom_range(99) < ready_percent);
      default:      return 1'b0;
    endcase
  endfunction

  function automatic void drain_event(int n);
    bit ready = decide_ready(n);
    drain_ready = ready;
    prev_ready  = ready;
    if (rst || !(ready && drain_valid === 1'b1) || sb_log.size() == 0) return;
    if (drain_budget > 0) drain_budget--;
    if (sb_beat == 0) last_start = n + 1;
    sb_beat++;
    if (sb_beat == 5) begin
      drained.push_back(sb_log.pop_front());
      sb_beat       = 0;
      last_removal  = n + 1;
      if (last_full_fail >= n + 1 - RACE_CYCLES)
        bench_fault("an entry leaves just as a fail finds the log full");
    end
  endfunction

  // ----------------------------------------------------------------------
  // One cycle, run at the falling edge
  // ----------------------------------------------------------------------

  function automatic void cycle_work();
    int  n = cyc;
    bit  reset_edge = (rst === 1'b1);

    if (reset_edge) reset_state();
    if (effect_valid && effect_cycle == n) begin
      effect_valid = 1'b0;
      apply_write(n, effect_addr, effect_data, effect_in_flight);
    end

    if (reset_edge) check_reset_outputs();
    else begin
      check_frame_outputs(n);
      check_busy(n);
      check_register_output(n);
      check_drain(n);
      if (scan_out !== '0) fail("scan_out not 0");
    end
    busy_seen = busy;

    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
    end else rst = 1'b0;

    if (rst) sb_clear_counters();
    else compare_event(n);
    drain_event(n);
    take_snapshot(n + 1);

    drive_stimulus(n);
    drive_expected(n);
    drive_register_port(n);
    scan_in = 24'($urandom);
  endfunction

  // ----------------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------------

  int   max_cycles;
  event cycle_done;

  // The sequencer below waits for this event, so it always runs after the
  // cycle's own work and in the same time step. Nothing runs before the
  // bench state is set up, whatever the start state.
  always @(negedge clk) if (started && cyc > 0) begin
    cycle_work();
    if (cyc > max_cycles) $fatal(1, "BENCH FAIL watchdog: %s still running at cycle %0d", test_name, cyc);
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_until_requests_done(string what);
    int start = cyc;
    while (requests.size() != 0 || effect_valid || read_valid) begin
      tick();
      if (cyc - start > WAIT_LIMIT) $fatal(1, "BENCH FAIL watchdog: %s", what);
    end
  endtask

  task automatic wait_quiet(bit drain);
    int start = cyc;
    if (drain && ready_mode == READY_LOW && drain_budget == 0 && sb_log.size() != 0)
      bench_fault("waiting for a drain with ready held low");
    do begin
      tick();
      if (cyc - start > WAIT_LIMIT) $fatal(1, "BENCH FAIL watchdog: tile never went quiet");
    end while (pending.size() != 0 || saturate_left != 0 || flights_held() != 0
               || requests.size() != 0 || effect_valid || read_valid
               || (drain && sb_log.size() != 0));
    repeat (RACE_CYCLES + 2) tick();
  endtask

  function automatic word_t word_from_line(logic [LINE_BITS-1:0] line);
    word_t word;
    word.golden      = line[255:0];
    word.word        = line[319:256];
    word.frame       = line[335:320];
    word.index       = line[343:336];
    word.first       = line[344];
    word.gap         = int'(line[359:352]);
    word.has_golden  = 1'b1;
    word.read_flip   = '0;
    word.expect_flip = '0;
    return word;
  endfunction

  // queue the word at line index and its flips, and give the last line used
  function automatic int queue_word(int index);
    word_t word = word_from_line(lines[index]);
    while (lines[index + 1][383:376] == TAG_FLIP) begin
      index++;
      if (lines[index][256]) word.read_flip   = word.read_flip ^ lines[index][255:0];
      if (lines[index][257]) word.expect_flip = word.expect_flip ^ lines[index][255:0];
    end
    pending.push_back(word);
    return index;
  endfunction

  function automatic void queue_request(int kind, logic [5:0] addr, logic [15:0] data, logic [15:0] expected);
    request_t request;
    request.kind     = kind;
    request.addr     = addr;
    request.data     = data;
    request.expected  = expected;
    request.in_flight = 1'b0;
    requests.push_back(request);
  endfunction

  task automatic do_config(logic [LINE_BITS-1:0] line);
    queue_request(REQ_WRITE, CONTROL, line[15:0], '0);
    for (int lane = 0; lane < 4; lane++)
      queue_request(REQ_WRITE, SEED0 + 6'(lane), line[16 + 16*lane +: 16], '0);
    for (int t = 0; t < 8; t++) begin
      queue_request(REQ_WRITE, MASK_BASE + 6'(2*t), line[80 + 32*t +: 16], '0);
      queue_request(REQ_WRITE, MASK_BASE + 6'(2*t + 1), line[96 + 32*t +: 16], '0);
    end
    wait_until_requests_done("configuration writes");
  endtask

  task automatic do_check(logic [LINE_BITS-1:0] line, int number);
    logic [63:0] signature;
    logic [31:0] sticky;
    logic [15:0] expect_value;
    logic [15:0] bench_value;
    logic [5:0]  addresses [9];
    addresses = '{SIGNATURE0, SIGNATURE0 + 6'd1, SIGNATURE0 + 6'd2, SIGNATURE0 + 6'd3,
                  STICKY0, STICKY1, COMPARE_COUNT, OVERFLOW_COUNT, STATUS};
    for (int k = 0; k < 9; k++) queue_request(REQ_CHECK, addresses[k], '0, '0);
    wait_until_requests_done("check reads");
    for (int k = 0; k < 9; k++) begin
      case (k)
        0, 1, 2, 3: begin
          expect_value = line[16*k +: 16];
          bench_value  = sb_signature[16*k +: 16];
        end
        4: begin expect_value = line[79:64];   bench_value = sb_sticky[15:0];  end
        5: begin expect_value = line[95:80];   bench_value = sb_sticky[31:16]; end
        6: begin expect_value = line[111:96];  bench_value = 16'(sb_compares);  end
        7: begin expect_value = line[127:112]; bench_value = 16'(sb_overflows); end
        default: begin expect_value = line[143:128]; bench_value = sb_status(); end
      endcase
      if (check_values[addresses[k]] !== expect_value)
        fail($sformatf("check %0d: register 0x%02h is %h, model %h", number, addresses[k],
                       check_values[addresses[k]], expect_value));
      if (bench_value !== expect_value)
        bench_fault($sformatf("check %0d: scoreboard has %h for register 0x%02h, model %h", number,
                              bench_value, addresses[k], expect_value));
    end
    if (drained.size() != int'(line[159:144]) || expected_records.size() != int'(line[159:144]))
      fail($sformatf("check %0d: %0d records drained, %0d expected", number, drained.size(),
                     int'(line[159:144])));
    for (int k = 0; k < drained.size() && k < expected_records.size(); k++)
      if (drained[k] !== expected_records[k])
        fail($sformatf("check %0d: record %0d is %h, model %h", number, k, drained[k], expected_records[k]));
    drained.delete();
    expected_records.delete();
  endtask

  task automatic do_reset(logic [LINE_BITS-1:0] line, inout int index);
    int target = words_sent + int'(line[15:0]);
    int start  = cyc;
    while (words_sent < target) begin
      tick();
      if (cyc - start > WAIT_LIMIT) $fatal(1, "BENCH FAIL watchdog: reset trigger");
    end
    repeat (int'(line[31:16])) tick();

    pending.delete();
    head_loaded   = 1'b0;
    gap_left      = 0;
    saturate_left = 0;
    requests.delete();
    reset_left         = int'(line[39:32]);
    ignored_request_cycle = line[40] ? cyc + 1 : -1;
    ignored_word_cycle    = line[40] ? cyc + reset_left : -1;

    // what follows is presented in the first cycle after the reset
    if (lines[index + 1][383:376] == TAG_READ) begin
      index++;
      queue_request(REQ_READ, lines[index][21:16], '0, lines[index][15:0]);
    end else if (lines[index + 1][383:376] == TAG_WRITE) begin
      index++;
      queue_request(REQ_WRITE, lines[index][21:16], lines[index][15:0], '0);
    end
    while (lines[index + 1][383:376] == TAG_WORD) index = queue_word(index + 1);

    do tick(); while (reset_left > 0 || rst);
  endtask

  // With ready held high, a CLEAR requested in the cycle after beat 2 is
  // taken acts at the edge that takes beat 4, as the next record would start.
  task automatic do_clear_at_last_beat();
    int start = cyc;
    if (ready_mode != READY_HIGH) bench_fault("CLEAR at a last beat needs ready held high");
    wait_until_requests_done("register port before CLEAR");
    while (!(sb_beat == 3 && cyc - last_request >= 2)) begin
      tick();
      if (cyc - start > WAIT_LIMIT) $fatal(1, "BENCH FAIL watchdog: no record to CLEAR at");
    end
    queue_request(REQ_WRITE, COMMAND, 16'h0001, '0);
    wait_until_requests_done("CLEAR at a last beat");
  endtask

  // The CONTROL write of the line is presented in cycle t + edge - 2 of the
  // chosen word, so it takes effect at edge t + edge. Slice results of the
  // step are free, and a CLEAR ends it.
  task automatic do_raise(logic [LINE_BITS-1:0] line, inout int index);
    int          start;
    int          old_latency = int'(r_control[3:2]) + 1;
    logic [15:0] status;

    if (flights_held() != 0 || pending.size() != 0 || saturate_left != 0 || sb_log.size() != 0)
      bench_fault("a raise of READ_LATENCY starts with words or entries held");
    if (ready_mode != READY_LOW || drain_budget != 0)
      bench_fault("a raise of READ_LATENCY needs ready held low");
    if (int'(line[23:16]) < 2) bench_fault("a raise of READ_LATENCY before its word is presented");
    wait_until_requests_done("register port before a raise");

    raise_control = line[15:0];
    raise_edge    = int'(line[23:16]);
    raise_word    = int'(line[31:24]);
    raise_base    = words_sent;
    raise_t       = -1;
    raise_armed   = 1'b1;
    results_free  = 1'b1;
    while (lines[index + 1][383:376] == TAG_WORD) index = queue_word(index + 1);

    start = cyc;
    do begin
      tick();
      if (cyc - start > WAIT_LIMIT) $fatal(1, "BENCH FAIL watchdog: raise of READ_LATENCY");
    end while (pending.size() != 0 || flights_held() != 0 || effect_valid);
    if (raise_armed) bench_fault("the raise of READ_LATENCY was never written");
    repeat (RACE_CYCLES) tick();

    // count and CONTROL
    queue_request(REQ_CHECK, COMPARE_COUNT, '0, '0);
    queue_request(REQ_READ, CONTROL, '0, raise_control);
    queue_request(REQ_CHECK, STATUS, '0, '0);
    wait_until_requests_done("reads after a raise");
    if (check_values[COMPARE_COUNT] !== line[47:32])
      fail($sformatf("READ_LATENCY %0d raised to %0d at edge t + %0d of word %0d: COMPARE_COUNT %0d, model %0d",
                     old_latency, int'(raise_control[3:2]) + 1, raise_edge, raise_word,
                     check_values[COMPARE_COUNT], line[47:32]));
    if (16'(sb_compares) !== line[47:32])
      bench_fault($sformatf("scoreboard counts %0d compares after a raise, model %0d", sb_compares, line[47:32]));
    status = check_values[STATUS];
    if (status[1] !== (status[7:2] != 0) || status[15:9] !== '0)
      fail($sformatf("STATUS %h after a raise of READ_LATENCY: BUSY does not follow LOG_COUNT", status));

    queue_request(REQ_WRITE, COMMAND, 16'h0001, '0);
    wait_until_requests_done("CLEAR after a raise");
  endtask

  task automatic run_case();
    logic [LINE_BITS-1:0] line;
    int index = 0;
    int checks = 0;
    int start;
    forever begin
      line = lines[index];
      case (line[383:376])
        TAG_CONFIG: do_config(line);
        TAG_WORD: index = queue_word(index);
        TAG_SYNC: wait_quiet(line[0]);
        TAG_CHECK: begin
          do_check(line, checks);
          checks++;
        end
        TAG_RECORD: expected_records.push_back(line[319:0]);
        TAG_READY: begin
          ready_mode    = int'(line[1:0]);
          ready_percent = int'(line[15:8]);
          drain_budget  = 0;
        end
        TAG_DRAIN: begin
          drain_budget = int'(line[15:0]);
          start = cyc;
          while (drain_budget > 0) begin
            tick();
            if (cyc - start > WAIT_LIMIT) $fatal(1, "BENCH FAIL watchdog: drain");
          end
          ready_mode = READY_LOW;
        end
        TAG_WRITE: begin
          queue_request(REQ_WRITE, line[21:16], line[15:0], '0);
          wait_until_requests_done("register write");
        end
        TAG_READ: begin
          queue_request(REQ_READ, line[21:16], '0, line[15:0]);
          wait_until_requests_done("register read");
        end
        TAG_RESET: do_reset(line, index);
        TAG_SELECT: begin
          if (!line[0] && stim_valid === 1'b1) bench_fault("select dropped under a word");
          select = line[0];
        end
        TAG_SATURATE: begin
          saturate_left   = int'(line[31:0]);
          saturate_length = int'(line[47:32]);
          saturate_base   = line[63:48];
          saturate_flip   = line[319:64];
          saturate_k      = 0;
        end
        TAG_LIVE: queue_request(REQ_LIVE, line[21:16], '0, '0);
        TAG_CLEAR_LAST: do_clear_at_last_beat();
        TAG_RAISE: do_raise(line, index);
        TAG_WAIT: repeat (int'(line[15:0])) tick();
        TAG_WAIT_WORDS: begin
          start = words_sent + int'(line[15:0]);
          while (words_sent < start) tick();
        end
        TAG_END: return;
        default: begin
          bench_fault($sformatf("unknown line %0d in the case file", index));
          return;
        end
      endcase
      index++;
      if (index >= MAX_LINES) begin
        bench_fault("case file has no end line");
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    int seed;
    errors             = 0;
    rst                = 1'b1;
    reset_left         = 3;
    ignored_request_cycle = -1;
    ignored_word_cycle    = -1;
    select             = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    drain_ready        = 1'b0;
    fabric_flip        = '0;
    fabric_latency     = 3'd1;
    words_sent         = 0;
    saturate_left      = 0;
    ready_mode         = READY_LOW;
    ready_percent      = 0;
    drain_budget       = 0;
    last_request       = -100;
    clear_edge         = -100;
    last_start         = -100;
    last_removal       = -100;
    last_full_fail     = -100;
    figure_t0          = -1;
    figure_latency     = -1;
    burst_length       = 0;
    window_length      = 0;
    busy_seen          = 1'b0;
    for (int k = 0; k < HISTORY; k++) snap_cycle[k] = -1;
    reset_state();
    drive_idle_stimulus();
    expect_slice = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 300000;
    for (int k = 0; k < MAX_LINES; k++) lines[k] = '0;
    $readmemh($sformatf("tests/cases/tile/%s.hex", test_name), lines);
    if (lines[0][383:376] == 8'h00) $fatal(1, "BENCH FAIL no case file for test %s", test_name);
    started = 1'b1;

    repeat (4) tick();
    run_case();
    wait_quiet(1'b0);

    if (drained.size() != 0 || expected_records.size() != 0)
      bench_fault("records left after the last check");
    if (figure_latency < 0) fail("no word reached frame_wdata");
    else $display("FIGURE stim_latency_cycles %0d", figure_latency);
    if (figure_latency >= 0 && figure_latency != 5) fail($sformatf("stimulus latency %0d cycles", figure_latency));
    if (window_length > 0) begin
      $display("FIGURE compare_start_ns %0.1f", window_from_ns);
      $display("FIGURE compare_end_ns %0.1f", window_to_ns);
    end
    $display("%s: %0d words, %0d cycles, %0d errors", test_name, words_sent, cyc, errors);
    if (errors != 0) begin
      report_repeats();
      $fatal(1, "BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
