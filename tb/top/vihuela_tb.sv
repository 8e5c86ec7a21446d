// ------------------------------------------------------------------------
// vihuela_tb.sv    Self-checking testbench of the top level
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module vihuela_tb;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  real   period_ns = 1.0;
  string test = "workload";
  int    seed_value = 1;
  bit    verbose = 1'b0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit   scan_clock_on = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // 10 ns with an odd phase, so no ring edge meets a core edge
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #1.7;
    forever begin
      #5.0;
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic [127:0]  s_axis_tdata;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic          s_axis_tlast;
  logic          s_axis_tuser;
  logic [63:0]   m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic          m_axis_tlast;
  logic [15:0]   ring_in_data;
  logic          ring_in_valid;
  logic [15:0]   ring_out_data;
  logic          ring_out_valid;
  logic          scan_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [209:0]  scan_in   = '0;
  logic [209:0]  scan_out;
  logic [2047:0] fabric_wdata;
  logic [127:0]  fabric_waddr;
  logic [7:0]    fabric_we;
  logic [127:0]  fabric_raddr;
  logic [7:0]    fabric_re;
  logic [2047:0] fabric_rdata;

  vihuela dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fabric_wdata   (fabric_wdata),
    .fabric_waddr   (fabric_waddr),
    .fabric_we      (fabric_we),
    .fabric_raddr   (fabric_raddr),
    .fabric_re      (fabric_re),
    .fabric_rdata   (fabric_rdata)
  );

  // ----------------------------------------------------------------------
  // Bench models
  // ----------------------------------------------------------------------

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  fabric_model u_fabric (
    .core_clk     (core_clk),
    .fabric_wdata (fabric_wdata),
    .fabric_waddr (fabric_waddr),
    .fabric_we    (fabric_we),
    .fabric_raddr (fabric_raddr),
    .fabric_re    (fabric_re),
    .fabric_rdata (fabric_rdata)
  );

  stream_source u_source (
    .core_clk      (core_clk),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser)
  );

  stream_sink u_sink (
    .core_clk      (core_clk),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  quiet_checker u_quiet (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .fabric_we      (fabric_we),
    .fabric_re      (fabric_re),
    .ring_out_valid (ring_out_valid)
  );

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL tb @%0t: %s", $realtime, message);
    if (errors >= 20) begin
      $error("BENCH FAIL tb: too many errors");
      $finish;
    end
  endtask

  function automatic int total_errors();
    return errors + u_ring.errors + u_fabric.errors + u_source.errors + u_sink.errors +
           u_quiet.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (total != 0) begin
      $error("BENCH FAIL %s: %0d errors", test, total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 600.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %0.0f us", test, limit_us);
    $error("BENCH FAIL watchdog");
    $finish;
  end

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  // Loop bounds are variables where the body waits on the ring: the
  // simulator unrolls constant loops and copies every task inside them.
  int tile_count     = 8;
  int register_count = 32;
  int sweep_first    = -12;
  int sweep_last     = 12;
  int sweep_step     = 1;
  int bist_polls     = 400;

  localparam int TOP_NODE = 8;

  localparam logic [5:0] TOP_COMMAND       = 6'h00;
  localparam logic [5:0] TOP_STATUS        = 6'h01;
  localparam logic [5:0] TOP_TILE_ENABLE   = 6'h02;
  localparam logic [5:0] TOP_FRAME_BASE    = 6'h03;
  localparam logic [5:0] TOP_BIST_FAIL_MAP = 6'h04;
  localparam logic [5:0] TOP_RECORD_COUNT  = 6'h05;

  localparam logic [5:0] TILE_CONTROL       = 6'h00;
  localparam logic [5:0] TILE_COMMAND       = 6'h01;
  localparam logic [5:0] TILE_STATUS        = 6'h02;
  localparam logic [5:0] TILE_OVERFLOW      = 6'h03;
  localparam logic [5:0] TILE_SEED0         = 6'h04;
  localparam logic [5:0] TILE_SIGNATURE0    = 6'h08;
  localparam logic [5:0] TILE_STICKY0       = 6'h0C;
  localparam logic [5:0] TILE_STICKY1       = 6'h0D;
  localparam logic [5:0] TILE_COMPARE_COUNT = 6'h0E;
  localparam logic [5:0] TILE_MASK0         = 6'h10;

  localparam logic [15:0] CMD_LOAD    = 16'h0001;
  localparam logic [15:0] CMD_COMPARE = 16'h0002;
  localparam logic [15:0] CMD_BIST    = 16'h0004;
  localparam logic [15:0] CMD_CLEAR   = 16'h0008;

  localparam int PHASE_IDLE = 0, PHASE_LOAD = 1, PHASE_COMPARE = 2, PHASE_DRAIN = 3;

  // STATUS bits of the top
  localparam int BIT_BIST_BUSY = 2, BIT_BIST_DONE = 3, BIT_BIST_FAIL = 4, BIT_LOADED = 5;
  localparam int BIT_SESSION_DONE = 6, BIT_COMMAND_ERROR = 7, BIT_PROTOCOL_ERROR = 8;

  localparam int OP_READ = 0, OP_WRITE = 1, OP_POLL = 2;

  // flags the bench expects in STATUS
  bit flag_loaded = 1'b0;
  bit flag_session_done = 1'b0;
  bit flag_bist_done = 1'b0;
  bit flag_command_error = 1'b0;
  bit flag_protocol_error = 1'b0;
  bit flag_bist_fail = 1'b0;

  // tile registers as last written, reset values after a core reset
  logic [15:0] shadow [8][32];

  function automatic logic [15:0] expected_status(input int phase);
    logic [15:0] value;
    value = 16'(phase);
    value[BIT_BIST_DONE]      = flag_bist_done;
    value[BIT_BIST_FAIL]      = flag_bist_fail;
    value[BIT_LOADED]         = flag_loaded;
    value[BIT_SESSION_DONE]   = flag_session_done;
    value[BIT_COMMAND_ERROR]  = flag_command_error;
    value[BIT_PROTOCOL_ERROR] = flag_protocol_error;
    return value;
  endfunction

  task automatic top_write(input logic [5:0] addr, input logic [15:0] data);
    u_ring.write(TOP_NODE, addr, data);
  endtask

  task automatic top_read(input logic [5:0] addr, output logic [15:0] data);
    u_ring.read(TOP_NODE, addr, data);
  endtask

  task automatic expect_top(input logic [5:0] addr, input logic [15:0] value, input logic [15:0] care,
                            input string what);
    logic [15:0] data;
    top_read(addr, data);
    if ((data & care) !== (value & care))
      fail($sformatf("%s: top register %h reads %h, expected %h (bits %h)", what, addr, data, value, care));
  endtask

  task automatic expect_status(input int phase, input string what);
    expect_top(TOP_STATUS, expected_status(phase), 16'hFFFF, what);
  endtask

  task automatic tile_write(input int tile, input logic [5:0] addr, input logic [15:0] data);
    u_ring.write(tile, addr, data);
    if (addr < 32 && addr != TILE_COMMAND) shadow[tile][addr] = data;
  endtask

  task automatic tile_read(input int tile, input logic [5:0] addr, output logic [15:0] data);
    u_ring.read(tile, addr, data);
  endtask

  task automatic command(input logic [15:0] bits);
    top_write(TOP_COMMAND, bits);
    if (bits & CMD_CLEAR) begin
      flag_bist_done = 1'b0;
      flag_bist_fail = 1'b0;
      flag_session_done = 1'b0;
      flag_command_error = 1'b0;
      flag_protocol_error = 1'b0;
    end
  endtask

  // a command that the block must refuse
  task automatic refused_command(input logic [15:0] bits, input string what);
    top_write(TOP_COMMAND, bits);
    flag_command_error = 1'b1;
    expect_top(TOP_STATUS, 16'h0080, 16'h0080, {"COMMAND_ERROR after ", what});
  endtask

  task automatic read_status(output logic [15:0] value);
    top_read(TOP_STATUS, value);
  endtask

  task automatic forget_tiles();
    for (int t = 0; t < 8; t++)
      for (int a = 0; a < 32; a++) shadow[t][a] = 16'h0;
  endtask

  // Accesses queue up and go out in batches that share ring revolutions.
  // A read lands in readback[node][address].
  logic [15:0] readback [9][64];
  int          queued = 0;

  task automatic flush_accesses();
    if (queued == 0) return;
    u_ring.run_batch(queued);
    for (int i = 0; i < queued; i++)
      if (u_ring.batch_op[i] == OP_READ) readback[u_ring.batch_node[i]][u_ring.batch_addr[i]] = u_ring.batch_rdata[i];
    queued = 0;
  endtask

  task automatic queue_access(input int node, input int op, input logic [5:0] addr, input logic [15:0] data);
    if (queued == u_ring.BATCH) flush_accesses();
    u_ring.batch_node[queued]  = node;
    u_ring.batch_op[queued]    = op;
    u_ring.batch_addr[queued]  = addr;
    u_ring.batch_wdata[queued] = data;
    queued++;
    if (op == OP_WRITE && node < 8 && addr < 32 && addr != TILE_COMMAND) shadow[node][addr[4:0]] = data;
  endtask

  task automatic read_tiles(input logic [5:0] addr, output logic [15:0] values [8]);
    for (int t = 0; t < tile_count; t++) queue_access(t, OP_READ, addr, 16'h0);
    flush_accesses();
    for (int t = 0; t < 8; t++) values[t] = readback[t][addr];
  endtask

  task automatic write_tiles(input logic [5:0] addr, input logic [15:0] values [8], input logic [7:0] which);
    for (int t = 0; t < tile_count; t++) if (which[t]) queue_access(t, OP_WRITE, addr, values[t]);
    flush_accesses();
  endtask

  task automatic clear_tiles();
    for (int t = 0; t < tile_count; t++) queue_access(t, OP_WRITE, TILE_COMMAND, 16'h0001);
    flush_accesses();
  endtask

  // Reset values of every register, the block idle. The short form reads
  // one register of each kind.
  bit reset_values_short = 1'b0;

  task automatic do_check_reset_values(input string what);
    logic [15:0] top_reset [6];
    top_reset = '{16'h0000, 16'h0000, 16'h00FF, 16'h0000, 16'h0000, 16'h0000};
    for (int addr = 0; addr < 6; addr++) queue_access(TOP_NODE, OP_READ, 6'(addr), 16'h0);
    for (int addr = 0; addr < register_count; addr++) begin
      if (addr == 15) continue;
      if (reset_values_short && !(addr inside {0, 2, 3, 4, 8, 12, 14, 16, 31})) continue;
      for (int t = 0; t < tile_count; t++) queue_access(t, OP_READ, 6'(addr), 16'h0);
    end
    flush_accesses();
    for (int addr = 0; addr < 6; addr++)
      if (readback[TOP_NODE][addr] !== top_reset[addr])
        fail($sformatf("%s: top register %h reads %h, not its reset value %h", what, addr,
                       readback[TOP_NODE][addr], top_reset[addr]));
    for (int addr = 0; addr < register_count; addr++) begin
      if (addr == 15) continue;
      if (reset_values_short && !(addr inside {0, 2, 3, 4, 8, 12, 14, 16, 31})) continue;
      for (int t = 0; t < 8; t++)
        if (readback[t][addr] !== 16'h0)
          fail($sformatf("%s: tile %0d register %h reads %h, not its reset value 0", what, t, addr,
                         readback[t][addr]));
    end
    reset_values_short = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Stuck SRAM bits
  // ----------------------------------------------------------------------

  // The SRAM models take the run's +sram_stuckN plusargs themselves. The
  // bench reads them as well, in the form group[G]:ADDRESS:BIT:VALUE, to
  // know the BIST result and to check them against the session vectors.
  logic [7:0] stuck_map = 8'h00;
  int         stuck_address [8];
  int         stuck_bit [8];
  int         stuck_value [8];

  task automatic read_stuck_bits();
    string spec;
    int    group;
    int    address;
    int    bit_number;
    int    value;
    for (int n = 0; n < 8; n++) begin
      if (!$value$plusargs($sformatf("sram_stuck%0d=%%s", n), spec)) continue;
      if ($sscanf(spec, "group[%d]:%d:%d:%d", group, address, bit_number, value) != 4 ||
          group < 0 || group > 7 || stuck_map[group]) begin
        fail($sformatf("sram_stuck%0d=%s does not name one more SRAM as group[G]:ADDRESS:BIT:VALUE", n, spec));
        continue;
      end
      stuck_map[group]     = 1'b1;
      stuck_address[group] = address;
      stuck_bit[group]     = bit_number;
      stuck_value[group]   = value;
    end
  endtask

  // ----------------------------------------------------------------------
  // Session vectors
  // ----------------------------------------------------------------------

  localparam int AT_SLICES = 'h000;
  localparam int AT_BEATS  = 'h800;
  localparam int AT_HEAD   = 'h880;
  localparam int AT_STUCK  = 'h881;
  localparam int AT_CONFIG = 'h888;
  localparam int AT_EXPECT = 'h898;
  localparam int AT_INJECT = 'h8A0;
  localparam int AT_EDIT   = 'hAA0;
  localparam int AT_RECORD = 'hAC0;
  localparam int AT_REPEAT = 'hDC0;
  localparam int LINES     = 'hDC8;

  logic [255:0] case_lines [LINES];
  string        case_name = "";
  logic [7:0]   case_enable;
  logic [15:0]  case_base;
  int           case_injects;
  int           case_edits;
  int           case_records;
  int           case_log_depth;
  int           case_sessions;
  logic [15:0]  case_register [8][32];
  logic [15:0]  expect_tile_status [8];
  logic [15:0]  expect_overflow [8];
  logic [63:0]  expect_signature [8];
  logic [31:0]  expect_sticky [8];
  logic [15:0]  expect_compares [8];
  int           expect_fails [8];

  task automatic read_expectations(input int at);
    logic [255:0] line;
    for (int t = 0; t < 8; t++) begin
      line = case_lines[at + t];
      expect_tile_status[t] = line[15:0];
      expect_overflow[t]    = line[31:16];
      expect_signature[t]   = line[95:32];
      expect_sticky[t]      = line[127:96];
      expect_compares[t]    = line[143:128];
      expect_fails[t]       = int'(line[159:144]);
    end
  endtask

  task automatic do_load_case(input string name);
    logic [255:0] line;
    logic [31:0]  stuck;
    for (int i = 0; i < LINES; i++) case_lines[i] = '0;
    $readmemh({"tests/cases/top/", name, ".hex"}, case_lines);
    case_name = name;
    line = case_lines[AT_HEAD];
    case_enable  = line[7:0];
    case_base    = line[23:8];
    case_injects = int'(line[35:24]);
    case_edits   = int'(line[47:36]);
    case_records = int'(line[59:48]);
    case_log_depth = int'(line[67:60]);
    case_sessions  = int'(line[79:68]);
    if (case_enable === 8'h00 || $isunknown(line[79:0]))
      fail($sformatf("session vectors %s are missing or empty", name));

    // the vectors hold the stuck bits that their expected slices assume
    line = case_lines[AT_STUCK];
    for (int g = 0; g < 8; g++) begin
      stuck = line[32*g +: 32];
      if (!case_enable[g]) continue;
      if (stuck[31] !== stuck_map[g] ||
          (stuck_map[g] && (int'(stuck[7:0]) != stuck_address[g] || int'(stuck[15:8]) != stuck_bit[g] ||
                            int'(stuck[16]) != stuck_value[g])))
        fail($sformatf("session %s assumes SRAM %0d %s, the run gives %s", name, g,
                       stuck[31] ? $sformatf("stuck at word %0d bit %0d value %0d", stuck[7:0], stuck[15:8], stuck[16])
                                 : "without a stuck bit",
                       stuck_map[g] ? $sformatf("word %0d bit %0d value %0d", stuck_address[g], stuck_bit[g],
                                                stuck_value[g])
                                    : "none"));
    end

    for (int t = 0; t < 8; t++) begin
      for (int a = 0; a < 32; a++) case_register[t][a] = 16'h0;
      line = case_lines[AT_CONFIG + 2*t];
      case_register[t][TILE_CONTROL] = line[15:0];
      for (int lane = 0; lane < 4; lane++) case_register[t][TILE_SEED0 + lane] = line[16 + 16*lane +: 16];
      line = case_lines[AT_CONFIG + 2*t + 1];
      for (int r = 0; r < 16; r++) case_register[t][TILE_MASK0 + r] = line[16*r +: 16];
    end
    read_expectations(AT_EXPECT);
  endtask

  // ----------------------------------------------------------------------
  // Session steps
  // ----------------------------------------------------------------------

  // options of the next session
  int  opt_load_gap      = 0;
  int  opt_compare_gap   = 0;
  int  opt_compare_period = 0;
  int  opt_ready_percent = 100;
  bit  opt_allow_overflow = 1'b0;
  int  opt_load_flag_error = -1;
  int  opt_compare_flag_error = -1;
  bit  opt_keep_session_registers = 1'b0;
  bit  opt_hold_drain = 1'b0;
  bit  opt_skip_phase_read = 1'b0;
  bit  opt_load_zeros = 1'b0;
  bit  opt_every_slice_fails = 1'b0;
  bit  opt_pace_by_records = 1'b0;
  int  opt_compare_limit = 20000;

  longint stream_to_write = -1;
  int     load_cycles = 0;
  int     compare_bits_per_cycle = 0;
  logic [7:0]  session_enable;
  logic [15:0] session_base;
  logic [15:0] block_enable = 16'h00FF;
  logic [15:0] block_base = 16'h0000;

  task automatic default_options();
    opt_load_gap = 0;
    opt_compare_gap = 0;
    opt_compare_period = 0;
    opt_ready_percent = 100;
    opt_allow_overflow = 1'b0;
    opt_load_flag_error = -1;
    opt_compare_flag_error = -1;
    opt_keep_session_registers = 1'b0;
    opt_hold_drain = 1'b0;
    opt_skip_phase_read = 1'b0;
    opt_load_zeros = 1'b0;
    opt_every_slice_fails = 1'b0;
    opt_pace_by_records = 1'b0;
    opt_compare_limit = 20000;
  endtask

  task automatic configure_tiles();
    logic [15:0] value;
    for (int a = 0; a < register_count; a++) begin
      if (!(a == TILE_CONTROL || (a >= TILE_SEED0 && a < TILE_SEED0 + 4) || a >= TILE_MASK0)) continue;
      for (int t = 0; t < tile_count; t++) begin
        value = case_register[t][a];
        if (shadow[t][a] !== value) queue_access(t, OP_WRITE, 6'(a), value);
      end
    end
    flush_accesses();
  endtask

  task automatic do_session_prepare();
    command(CMD_CLEAR);
    configure_tiles();
    clear_tiles();
    if (!opt_keep_session_registers) begin
      top_write(TOP_TILE_ENABLE, {8'h00, case_enable});
      top_write(TOP_FRAME_BASE, case_base);
      block_enable = {8'h00, case_enable};
      block_base = case_base;
    end
    session_enable = block_enable[7:0];
    session_base = block_base;
    if (session_enable !== case_enable || session_base !== case_base)
      fail($sformatf("session %s expects TILE_ENABLE %h FRAME_BASE %h, the block holds %h %h",
                     case_name, case_enable, case_base, session_enable, session_base));
  endtask

  task automatic load_beats_of_case();
    logic [255:0] slice;
    logic [255:0] edit_line;
    int           group;
    int           index;
    for (int g = 0; g < 8; g++) begin
      for (int s = 0; s < 256; s++) begin
        slice = case_lines[AT_SLICES + 256*g + s];
        for (int i = 0; i < case_edits; i++) begin
          edit_line = case_lines[AT_EDIT + 2*i];
          group = int'(edit_line[2:0]);
          index = int'(edit_line[15:8]);
          if (group == g && index == s) slice ^= case_lines[AT_EDIT + 2*i + 1];
        end
        u_source.beats[512*g + 2*s]     = slice[127:0];
        u_source.beats[512*g + 2*s + 1] = slice[255:128];
      end
    end
  endtask

  task automatic do_start_load();
    if (opt_load_zeros) begin
      for (int n = 0; n < 4096; n++) u_source.beats[n] = '0;
    end else begin
      load_beats_of_case();
    end
    u_source.count = 4096;
    u_source.gap_percent = opt_load_gap;
    u_source.gap_period = 0;
    u_source.flag_error_beat = opt_load_flag_error;
    u_source.overrun = 4;
    u_source.ready_every_cycle = 1'b1;
    u_source.one_in_two = 1'b0;
    u_source.close_at_end = 1'b1;
    u_source.ready_allowed = 1'b1;
    command(CMD_LOAD);
    expect_top(TOP_STATUS, 16'(PHASE_LOAD), 16'h0003, "PHASE right after LOAD");
    u_source.start();
  endtask

  task automatic do_finish_load();
    u_source.wait_end(40000);
    if (u_source.taken != 4096)
      fail($sformatf("load took %0d beats, not 4096", u_source.taken));
    load_cycles = int'(u_source.last_accept - u_source.first_accept + 1);
    if (opt_load_gap == 0 && load_cycles != 4096)
      fail($sformatf("load with tvalid held took %0d cycles, not 4096", load_cycles));
    if (opt_load_flag_error >= 0) flag_protocol_error = 1'b1;
    flag_loaded = 1'b1;
    expect_status(PHASE_IDLE, "after the load");
  endtask

  task automatic do_session_load();
    do_start_load();
    do_finish_load();
  endtask

  // With the SRAMs loaded with zeros the expected slice is 0, so the error
  // vector of each word is its frame data and injection, masked by the
  // frame type. The run needs a record from every word.
  task automatic expect_every_slice(input int group, inout int first);
    logic [255:0] error;
    logic [31:0]  mask;
    logic [15:0]  frame;
    int           mask_at;
    if (!session_enable[group]) return;
    for (int k = 0; k < 256; k++) begin
      frame = session_base + 16'(k);
      mask_at = TILE_MASK0 + 2 * int'(frame[15:13]);
      mask = {shadow[group][mask_at + 1], shadow[group][mask_at]};
      error = u_fabric.expect_slice[256*group + k] ^ u_fabric.inject[256*group + k];
      for (int j = 0; j < 32; j++) if (mask[j]) error[8*j +: 8] = 8'h00;
      if (error === '0) begin
        fail($sformatf("group %0d word %0d does not fail with a zero expected slice", group, k));
        continue;
      end
      u_sink.expect_beat0[first] = {34'h0, 3'(group), frame[15:13], 8'(k), frame};
      u_sink.expect_error[first] = error;
      first++;
      u_sink.expect_count[group]++;
    end
  endtask

  task automatic do_start_compare();
    logic [255:0] line;
    int           first;
    int           group;
    for (int i = 0; i < 2048; i++) begin
      u_fabric.expect_slice[i] = case_lines[AT_SLICES + i];
      u_fabric.inject[i] = '0;
    end
    for (int i = 0; i < case_injects; i++) begin
      line = case_lines[AT_INJECT + 2*i];
      u_fabric.inject[256*int'(line[2:0]) + int'(line[15:8])] = case_lines[AT_INJECT + 2*i + 1];
    end
    for (int g = 0; g < 8; g++) u_fabric.read_latency[g] = int'(shadow[g][TILE_CONTROL][3:2]) + 1;
    u_fabric.enable = session_enable;
    u_fabric.frame_base = session_base;
    u_fabric.begin_session();

    first = 0;
    for (int g = 0; g < 8; g++) begin
      u_sink.expect_first[g] = first;
      u_sink.expect_count[g] = 0;
      if (opt_every_slice_fails) begin
        expect_every_slice(g, first);
        continue;
      end
      for (int r = 0; r < case_records; r++) begin
        line = case_lines[AT_RECORD + 2*r];
        group = int'(line[29:27]);
        if (group == g) begin
          u_sink.expect_beat0[first] = line[63:0];
          u_sink.expect_error[first] = case_lines[AT_RECORD + 2*r + 1];
          first++;
          u_sink.expect_count[g]++;
        end
      end
    end
    u_sink.allow_skips = opt_allow_overflow;
    u_sink.ready_percent = opt_ready_percent;
    u_sink.hold_low = opt_hold_drain;
    u_sink.begin_session();

    for (int m = 0; m < 128; m++) u_source.beats[m] = case_lines[AT_BEATS + m][127:0];
    u_source.count = 128;
    u_source.gap_percent = opt_compare_gap;
    u_source.gap_period = opt_compare_period;
    u_source.flag_error_beat = opt_compare_flag_error;
    u_source.overrun = 8;
    u_source.ready_every_cycle = 1'b0;
    u_source.one_in_two = 1'b1;
    u_source.close_at_end = 1'b0;
    u_source.ready_allowed = 1'b1;
    command(CMD_COMPARE);
    if (!opt_skip_phase_read)
      expect_top(TOP_STATUS, 16'(PHASE_COMPARE), 16'h0003, "PHASE right after COMPARE");
    u_source.start();
  endtask

  // Paced input: no enabled group has more words in flight than its log
  // holds, counting every word taken and not yet sent as a record, so no
  // log can overflow whatever the output's pace.
  always @(posedge core_clk) begin
    int fewest;
    if (opt_pace_by_records && u_source.running) begin
      fewest = -1;
      for (int g = 0; g < 8; g++)
        if (session_enable[g] && (fewest < 0 || u_sink.received[g] < fewest)) fewest = u_sink.received[g];
      u_source.beat_limit = (case_log_depth + fewest) / 2;
    end else begin
      u_source.beat_limit = -1;
    end
  end

  task automatic do_wait_phase(input int phase, input int limit, input string what);
    logic [15:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (int'(status[1:0]) == phase) return;
    end
    fail($sformatf("PHASE never reaches %0d %s", phase, what));
  endtask

  task automatic do_finish_compare();
    u_source.wait_end(opt_compare_limit);
    if (u_source.taken != 128)
      fail($sformatf("compare took %0d beats, not 128", u_source.taken));
    if (opt_compare_flag_error >= 0) flag_protocol_error = 1'b1;
    do_wait_phase(PHASE_IDLE, 600, "at the end of the compare");
    flag_session_done = 1'b1;
    u_source.ready_allowed = 1'b0;
    u_sink.active = 1'b0;
    u_fabric.armed = 1'b0;
  endtask

  // stream acceptance to fabric_we, the same in every group and session
  task automatic check_latency();
    longint delay;
    for (int g = 0; g < 8; g++) begin
      if (!session_enable[g]) continue;
      for (int k = 0; k < 256; k++) begin
        delay = u_fabric.write_edge[256*g + k] - u_source.accept_edge[k/2] - (k % 2);
        if (u_fabric.write_edge[256*g + k] < 0 || u_source.accept_edge[k/2] < 0) begin
          fail($sformatf("group %0d word %0d was never written", g, k));
          return;
        end
        if (stream_to_write < 0) stream_to_write = delay;
        if (delay != stream_to_write) begin
          fail($sformatf("group %0d word %0d is written %0d cycles after its beat, word 0 of the first session %0d",
                         g, k, delay, stream_to_write));
          return;
        end
      end
    end
  endtask

  task automatic check_fabric();
    longint span;
    for (int g = 0; g < 8; g++) begin
      int words = session_enable[g] ? 256 : 0;
      if (u_fabric.writes[g] != words || u_fabric.reads[g] != words)
        fail($sformatf("group %0d wrote %0d and read %0d frames, expected %0d", g, u_fabric.writes[g],
                       u_fabric.reads[g], words));
    end
    span = u_fabric.last_read - u_fabric.first_read + 1;
    compare_bits_per_cycle = span > 0 ? int'((256 * longint'(u_fabric.read_total)) / span) : 0;
  endtask

  task automatic check_sink();
    for (int g = 0; g < 8; g++) begin
      if (!opt_allow_overflow &&
          (u_sink.received[g] != u_sink.expect_count[g] ||
           u_sink.position[g] != u_sink.expect_first[g] + u_sink.expect_count[g]))
        fail($sformatf("group %0d sent %0d records of %0d", g, u_sink.received[g], u_sink.expect_count[g]));
    end
  endtask

  task automatic check_records();
    check_sink();
    expect_top(TOP_RECORD_COUNT, 16'(u_sink.total_received), 16'hFFFF, "RECORD_COUNT");
  endtask

  // Tile registers after the session. Where overflow is allowed, the
  // overflow count must cover every record that did not leave.
  task automatic check_tiles(input logic [7:0] cleared);
    logic [15:0] status;
    logic [15:0] overflow;
    logic [15:0] expected;
    logic [63:0] signature;
    logic [31:0] sticky;
    for (int t = 0; t < tile_count; t++) begin
      queue_access(t, OP_READ, TILE_STATUS, 16'h0);
      queue_access(t, OP_READ, TILE_OVERFLOW, 16'h0);
      for (int lane = 0; lane < 4; lane++) queue_access(t, OP_READ, 6'(TILE_SIGNATURE0 + lane), 16'h0);
      queue_access(t, OP_READ, TILE_STICKY0, 16'h0);
      queue_access(t, OP_READ, TILE_STICKY1, 16'h0);
      queue_access(t, OP_READ, TILE_COMPARE_COUNT, 16'h0);
    end
    flush_accesses();

    for (int t = 0; t < 8; t++) begin
      status    = readback[t][TILE_STATUS];
      overflow  = readback[t][TILE_OVERFLOW];
      signature = {readback[t][TILE_SIGNATURE0 + 3], readback[t][TILE_SIGNATURE0 + 2],
                   readback[t][TILE_SIGNATURE0 + 1], readback[t][TILE_SIGNATURE0]};
      sticky    = {readback[t][TILE_STICKY1], readback[t][TILE_STICKY0]};
      if (cleared[t]) begin
        if (status !== 16'h0 || overflow !== 16'h0 || signature !== 64'h0 || sticky !== 32'h0 ||
            readback[t][TILE_COMPARE_COUNT] !== 16'h0)
          fail($sformatf("tile %0d cleared in the drain: STATUS %h OVERFLOW_COUNT %h SIGNATURE %h STICKY %h COMPARE_COUNT %h",
                         t, status, overflow, signature, sticky, readback[t][TILE_COMPARE_COUNT]));
        continue;
      end
      if (opt_allow_overflow) begin
        expected = {expect_tile_status[t][15:9], overflow != 16'h0, expect_tile_status[t][7:0]};
        if (status !== expected)
          fail($sformatf("tile %0d STATUS %h, expected %h", t, status, expected));
        if (session_enable[t] && int'(overflow) + u_sink.received[t] != expect_fails[t])
          fail($sformatf("tile %0d sent %0d records and counted %0d overflows of %0d fails", t,
                         u_sink.received[t], overflow, expect_fails[t]));
      end else if (status !== expect_tile_status[t] || overflow !== expect_overflow[t]) begin
        fail($sformatf("tile %0d STATUS %h OVERFLOW_COUNT %h, expected %h %h", t, status, overflow,
                       expect_tile_status[t], expect_overflow[t]));
      end
      if (signature !== expect_signature[t])
        fail($sformatf("tile %0d SIGNATURE %h, expected %h", t, signature, expect_signature[t]));
      if (sticky !== expect_sticky[t])
        fail($sformatf("tile %0d STICKY %h, expected %h", t, sticky, expect_sticky[t]));
      if (readback[t][TILE_COMPARE_COUNT] !== expect_compares[t])
        fail($sformatf("tile %0d COMPARE_COUNT %h, expected %h", t, readback[t][TILE_COMPARE_COUNT],
                       expect_compares[t]));
    end
  endtask

  task automatic do_check_session(input logic [7:0] cleared);
    check_fabric();
    check_latency();
    check_records();
    expect_status(PHASE_IDLE, {"after session ", case_name});
    check_tiles(cleared);
  endtask

  task automatic do_run_session(input string name);
    do_load_case(name);
    do_session_prepare();
    do_session_load();
    do_start_compare();
    do_finish_compare();
    do_check_session(8'h00);
  endtask

  // The loaded session, count times over without a CLEAR. The first is
  // checked in full, the others by their frames and records, and the
  // tiles and RECORD_COUNT once more at the end.
  task automatic do_repeat_session(input int count);
    longint total;
    do_start_compare();
    do_finish_compare();
    do_check_session(8'h00);
    total = u_sink.total_received;
    opt_skip_phase_read = 1'b1;
    for (int n = 1; n < count; n++) begin
      do_start_compare();
      do_finish_compare();
      check_fabric();
      check_latency();
      check_sink();
      total += u_sink.total_received;
    end
    opt_skip_phase_read = 1'b0;
    if (total != longint'(count) * case_records)
      fail($sformatf("%0d sessions of %s sent %0d records, not %0d", count, case_name, total,
                     longint'(count) * case_records));
    expect_top(TOP_RECORD_COUNT, total > 65535 ? 16'hFFFF : 16'(total), 16'hFFFF,
               $sformatf("RECORD_COUNT after %0d sessions", count));
    expect_status(PHASE_IDLE, $sformatf("after %0d sessions of %s", count, case_name));
    if (count == case_sessions) begin
      read_expectations(AT_REPEAT);
      check_tiles(8'h00);
      read_expectations(AT_EXPECT);
    end else begin
      fail($sformatf("session vectors %s hold no expectations for %0d sessions", case_name, count));
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  realtime core_asserted_at = 0.0;
  realtime core_released_at = 0.0;
  realtime ring_released_at = 0.0;

  task automatic checks_for_reset();
    u_source.ready_every_cycle = 1'b0;
    u_fabric.hold_check  = 1'b0;
    u_fabric.cut_allowed = 1'b1;
    u_sink.hold_rule     = 1'b0;
  endtask

  // the block runs again; the models drop what the reset cut off
  task automatic do_recover(input bit core);
    u_ring.wait_ready();
    while (core_rst_n !== 1'b1) @(posedge core_clk);
    repeat (24) @(posedge core_clk);
    if (core) begin
      u_source.stop();
      u_source.ready_allowed = 1'b0;
      u_sink.active = 1'b0;
      u_sink.flush();
      u_sink.hold_low = 1'b0;
      u_fabric.armed = 1'b0;
      forget_tiles();
      flag_loaded = 1'b0;
      flag_session_done = 1'b0;
      flag_bist_done = 1'b0;
      flag_bist_fail = 1'b0;
      flag_command_error = 1'b0;
      flag_protocol_error = 1'b0;
      block_enable = 16'h00FF;
      block_base = 16'h0000;
    end
    u_fabric.checking    = 1'b1;
    u_fabric.hold_check  = 1'b1;
    u_fabric.cut_allowed = 1'b0;
    u_sink.hold_rule     = 1'b1;
    u_sink.idle_check    = 1'b1;
    u_source.idle_check  = 1'b1;
  endtask

  // The pulses start now, which the caller has put between clock edges,
  // the ring's delayed by ring_delay_ns, or the core's if that is negative.
  task automatic pulse(input bit core, input bit ring, input real core_ns, input real ring_ns,
                       input real ring_delay_ns);
    checks_for_reset();
    fork
      begin
        if (core) begin
          if (ring_delay_ns < 0.0) #(-ring_delay_ns);
          core_rst_n = 1'b0;
          core_asserted_at = $realtime;
          #(core_ns);
          core_rst_n = 1'b1;
          core_released_at = $realtime;
        end
      end
      begin
        if (ring) begin
          if (ring_delay_ns > 0.0) #(ring_delay_ns);
          ring_rst_n = 1'b0;
          #(ring_ns);
          ring_rst_n = 1'b1;
          ring_released_at = $realtime;
        end
      end
    join
  endtask

  task automatic between_edges();
    @(posedge core_clk);
    #(0.4 * period_ns);
  endtask

  task automatic do_reset_block(input real core_ns, input real ring_ns);
    between_edges();
    pulse(1'b1, 1'b1, core_ns, ring_ns, 0.0);
    do_recover(1'b1);
  endtask

  // control outputs known and at rest once both resets have acted
  task automatic check_rest(input string what);
    repeat (4) begin
      @(posedge core_clk);
      if (fabric_we !== 8'h00 || fabric_re !== 8'h00 || m_axis_tvalid !== 1'b0 ||
          s_axis_tready !== 1'b0 || ring_out_valid !== 1'b0)
        fail($sformatf("%s: fabric_we %h fabric_re %h m_axis_tvalid %b s_axis_tready %b ring_out_valid %b",
                       what, fabric_we, fabric_re, m_axis_tvalid, s_axis_tready, ring_out_valid));
    end
  endtask

  localparam int KIND_CORE = 0, KIND_RING = 1, KIND_BOTH = 2;
  localparam int OUT_DONE = 0, OUT_DROPPED = 1, OUT_NO_RESULT = 2, OUT_LOST = 3, OUT_STUCK = 4;

  // A write crosses a reset that starts 'offset' ring cycles after the
  // node saw the request.  The register afterwards tells whether the
  // write was performed, and when.
  task automatic do_sweep_write(input int kind, input int node, input logic [5:0] addr, input int offset,
                             input real phase_ns);
    logic [15:0] value;
    logic [15:0] earlier;
    logic [15:0] later;
    logic [15:0] unused;
    int          outcome;
    int          sent;
    longint      accept_edge;
    longint      header_edge;
    realtime     accept_time;
    realtime     serve_by;
    string       what;
    bit          core;

    core   = kind != KIND_RING;
    value  = 16'hA500 ^ 16'(offset * 16'h0101) ^ 16'(kind << 12);
    earlier = 16'h0;
    what   = $sformatf("%s reset %0d ring cycles after node %0d takes a write",
                       kind == KIND_CORE ? "core" : kind == KIND_RING ? "ring" : "core and ring", offset, node);
    if (!core) begin
      earlier = ~value;
      u_ring.write(node, addr, earlier);
    end

    // Offsets from -2 on start the reset after the request is sent. Earlier
    // ones start it first and send the request so that the node sees it
    // -offset cycles into the reset, which reaches past the release.
    sent = u_ring.frames_sent;
    if (offset > -3) begin
      fork
        u_ring.access(node, OP_WRITE, addr, value, unused, outcome, accept_edge);
        begin
          wait (u_ring.frames_sent > sent);
          header_edge = u_ring.edge_count + 1;
          while (u_ring.edge_count < header_edge + node + offset) @(u_ring.tick);
          #(phase_ns);
          pulse(core, kind != KIND_CORE, 60.0, 40.0, 0.0);
        end
      join
    end else begin
      @(u_ring.tick);
      header_edge = u_ring.edge_count + 1 - offset - node;
      fork
        begin
          #(phase_ns);
          pulse(core, kind != KIND_CORE, 60.0, 40.0, 0.0);
        end
        begin
          while (u_ring.edge_count < header_edge - 1) @(u_ring.tick);
          u_ring.access(node, OP_WRITE, addr, value, unused, outcome, accept_edge);
        end
      join
    end
    do_recover(core);

    u_ring.read(node, addr, later);
    accept_time = u_ring.time_of_edge(accept_edge);
    serve_by = core_released_at + 5.0 * period_ns + 50.0;
    if (verbose)
      $display("%s: outcome %0d, node edge %0d at %0.1f ns, core release %0.1f ns, register %h",
               what, outcome, accept_edge, accept_time, core_released_at, later);

    if (core) begin
      if (outcome == OUT_DONE && accept_time > core_released_at) begin
        if (later !== value) fail($sformatf("%s: DONE after the reset, register %h, not %h", what, later, value));
      end else if (later !== 16'h0) begin
        fail($sformatf("%s: outcome %0d, register %h after the reset, not 0", what, outcome, later));
      end
      if (outcome != OUT_DONE && accept_time > serve_by)
        fail($sformatf("%s: request %0.1f ns after the release ends with outcome %0d", what,
                       accept_time - core_released_at, outcome));
      if (kind == KIND_CORE && (outcome == OUT_NO_RESULT || outcome == OUT_LOST))
        fail($sformatf("%s: a core reset alone loses the access (outcome %0d)", what, outcome));
    end else begin
      if (outcome == OUT_DROPPED)
        fail($sformatf("%s: DROPPED although the tile was never in reset", what));
      if (outcome == OUT_DONE && later !== value)
        fail($sformatf("%s: DONE but register %h, not %h", what, later, value));
      if (later !== value && later !== earlier)
        fail($sformatf("%s: register %h, neither %h nor %h", what, later, earlier, value));
    end
    if (outcome == OUT_STUCK) fail($sformatf("%s: the access never ends", what));

    // a lost result leaves the node idle
    if (outcome == OUT_LOST || outcome == OUT_NO_RESULT) expect_poll(node, 3'd5, what);
  endtask

  task automatic expect_poll(input int node, input logic [2:0] status, input string what);
    int id;
    u_ring.send({4'(node), 2'(OP_POLL), 6'h00, 3'd0, 1'b0}, 16'h1234, id);
    u_ring.wait_frame(id);
    if (u_ring.frame_state[id] != 3 || u_ring.frame_header_back[id][3:1] != status)
      fail($sformatf("%s: poll of node %0d answered %0d, expected %0d", what, node,
                     u_ring.frame_header_back[id][3:1], status));
  endtask

  // LOAD crossing a ring reset: performed once at most, never twice
  task automatic do_sweep_command(input int offset, input real phase_ns);
    logic [15:0] unused;
    logic [15:0] status;
    int          outcome;
    int          sent;
    longint      accept_edge;
    longint      header_edge;
    string       what;
    what = $sformatf("ring reset %0d ring cycles after node 8 takes LOAD", offset);
    u_source.ready_allowed = 1'b1;
    sent = u_ring.frames_sent;
    fork
      u_ring.access(TOP_NODE, OP_WRITE, TOP_COMMAND, CMD_LOAD, unused, outcome, accept_edge);
      begin
        wait (u_ring.frames_sent > sent);
        header_edge = u_ring.edge_count + 1;
        while (u_ring.edge_count < header_edge + TOP_NODE + offset) @(u_ring.tick);
        #(phase_ns);
        pulse(1'b0, 1'b1, 60.0, 40.0, 0.0);
      end
    join
    do_recover(1'b0);
    read_status(status);
    if (status[BIT_COMMAND_ERROR])
      fail($sformatf("%s: COMMAND_ERROR, the command was performed twice", what));
    if (outcome == OUT_DONE && int'(status[1:0]) != PHASE_LOAD)
      fail($sformatf("%s: DONE but PHASE %0d", what, status[1:0]));
    if (outcome == OUT_DROPPED)
      fail($sformatf("%s: DROPPED although the core was never in reset", what));
    if (int'(status[1:0]) != PHASE_LOAD && int'(status[1:0]) != PHASE_IDLE)
      fail($sformatf("%s: PHASE %0d", what, status[1:0]));

    // a core reset ends the load
    between_edges();
    pulse(1'b1, 1'b0, 60.0, 40.0, 0.0);
    do_recover(1'b1);
  endtask

  // rising edge n of ring_clk, counted as the ring master counts them
  function automatic realtime ring_edge_time(input longint n);
    return u_ring.time_of_edge(u_ring.edge_count) + 10.0 * real'(n - u_ring.edge_count);
  endfunction

  function automatic longint first_ring_edge_after(input realtime at);
    longint n = u_ring.edge_count;
    while (ring_edge_time(n) < at) n++;
    return n;
  endfunction

  // An access timed to the first cycle at which the node must serve
  // again is served, and returns the value the reset left.
  task automatic do_first_access(input int kind, input int node, input logic [5:0] addr,
                              input logic [15:0] expected);
    logic [15:0] data;
    int          outcome;
    longint      accept_edge;
    longint      serve_edge;
    realtime     start;
    string       what;
    what = $sformatf("first access to node %0d after a %s reset", node,
                     kind == KIND_CORE ? "core" : kind == KIND_RING ? "ring" : "core and ring");
    between_edges();
    start = $realtime;
    // the ring takes headers from D + 2, the target serves 4 cycles after its release
    serve_edge = first_ring_edge_after(start + 40.0) + 2 + node;
    if (kind != KIND_RING && first_ring_edge_after(start + 60.0 + 5.0 * period_ns) + 4 > serve_edge)
      serve_edge = first_ring_edge_after(start + 60.0 + 5.0 * period_ns) + 4;
    fork
      pulse(kind != KIND_RING, kind != KIND_CORE, 60.0, 40.0, 0.0);
      begin
        while (u_ring.edge_count < serve_edge - node - 1) @(u_ring.tick);
        u_ring.access(node, OP_READ, addr, 16'h0, data, outcome, accept_edge);
        if (outcome != OUT_DONE || data !== expected)
          fail($sformatf("%s: outcome %0d data %h, expected DONE with %h", what, outcome, data, expected));
        if (accept_edge < serve_edge || accept_edge > serve_edge + 1)
          fail($sformatf("%s: bench reached the node at ring edge %0d, meant %0d", what, accept_edge, serve_edge));
      end
    join
    do_recover(kind != KIND_RING);
  endtask

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  // The larger steps run in a process of their own and are called by
  // number, so that each is expanded once however often the runs use it.
  localparam int STEP_RUN_SESSION         = 1;
  localparam int STEP_LOAD_CASE           = 2;
  localparam int STEP_PREPARE             = 3;
  localparam int STEP_START_LOAD          = 4;
  localparam int STEP_FINISH_LOAD         = 5;
  localparam int STEP_SESSION_LOAD        = 6;
  localparam int STEP_START_COMPARE       = 7;
  localparam int STEP_FINISH_COMPARE      = 8;
  localparam int STEP_CHECK_SESSION       = 9;
  localparam int STEP_CHECK_RESET_VALUES  = 10;
  localparam int STEP_WAIT_PHASE          = 11;
  localparam int STEP_RECOVER             = 12;
  localparam int STEP_RESET_BLOCK         = 13;
  localparam int STEP_SWEEP_WRITE         = 14;
  localparam int STEP_SWEEP_COMMAND       = 15;
  localparam int STEP_FIRST_ACCESS        = 16;
  localparam int STEP_REPEAT_SESSION      = 17;

  bit          step_pending = 1'b0;
  int          step_id      = 0;
  string       step_text    = "";
  int          step_kind    = 0;
  int          step_node    = 0;
  int          step_offset  = 0;
  int          step_limit   = 0;
  logic [5:0]  step_addr    = 6'h0;
  logic [15:0] step_value   = 16'h0;
  logic [7:0]  step_mask    = 8'h0;
  real         step_real_a  = 0.0;
  real         step_real_b  = 0.0;
  bit          step_flag    = 1'b0;

  initial begin
    forever begin
      wait (step_pending);
      case (step_id)
        STEP_RUN_SESSION: do_run_session(step_text);
        STEP_LOAD_CASE: do_load_case(step_text);
        STEP_PREPARE: do_session_prepare();
        STEP_START_LOAD: do_start_load();
        STEP_FINISH_LOAD: do_finish_load();
        STEP_SESSION_LOAD: do_session_load();
        STEP_START_COMPARE: do_start_compare();
        STEP_FINISH_COMPARE: do_finish_compare();
        STEP_CHECK_SESSION: do_check_session(step_mask);
        STEP_CHECK_RESET_VALUES: do_check_reset_values(step_text);
        STEP_WAIT_PHASE: do_wait_phase(step_kind, step_limit, step_text);
        STEP_RECOVER: do_recover(step_flag);
        STEP_RESET_BLOCK: do_reset_block(step_real_a, step_real_b);
        STEP_SWEEP_WRITE: do_sweep_write(step_kind, step_node, step_addr, step_offset, step_real_a);
        STEP_SWEEP_COMMAND: do_sweep_command(step_offset, step_real_a);
        STEP_FIRST_ACCESS: do_first_access(step_kind, step_node, step_addr, step_value);
        STEP_REPEAT_SESSION: do_repeat_session(step_limit);
        default: fail($sformatf("no step %0d", step_id));
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic step(input int id);
    step_id = id;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  task automatic run_session(input string name);
    step_text = name;
    step(STEP_RUN_SESSION);
  endtask

  task automatic load_case(input string name);
    step_text = name;
    step(STEP_LOAD_CASE);
  endtask

  task automatic session_prepare();
    step(STEP_PREPARE);
  endtask

  task automatic start_load();
    step(STEP_START_LOAD);
  endtask

  task automatic finish_load();
    step(STEP_FINISH_LOAD);
  endtask

  task automatic session_load();
    step(STEP_SESSION_LOAD);
  endtask

  task automatic start_compare();
    step(STEP_START_COMPARE);
  endtask

  task automatic finish_compare();
    step(STEP_FINISH_COMPARE);
  endtask

  task automatic check_session(input logic [7:0] cleared);
    step_mask = cleared;
    step(STEP_CHECK_SESSION);
  endtask

  task automatic check_reset_values(input string what);
    step_text = what;
    step(STEP_CHECK_RESET_VALUES);
  endtask

  task automatic wait_phase(input int phase, input int limit, input string what);
    step_kind = phase;
    step_limit = limit;
    step_text = what;
    step(STEP_WAIT_PHASE);
  endtask

  task automatic recover(input bit core);
    step_flag = core;
    step(STEP_RECOVER);
  endtask

  task automatic repeat_session(input int count);
    step_limit = count;
    step(STEP_REPEAT_SESSION);
  endtask

  task automatic reset_block(input real core_ns, input real ring_ns);
    step_real_a = core_ns;
    step_real_b = ring_ns;
    step(STEP_RESET_BLOCK);
  endtask

  task automatic sweep_write(input int kind, input int node, input logic [5:0] addr, input int offset,
                             input real phase_ns);
    step_kind = kind;
    step_node = node;
    step_addr = addr;
    step_offset = offset;
    step_real_a = phase_ns;
    step(STEP_SWEEP_WRITE);
  endtask

  task automatic sweep_command(input int offset, input real phase_ns);
    step_offset = offset;
    step_real_a = phase_ns;
    step(STEP_SWEEP_COMMAND);
  endtask

  task automatic first_access(input int kind, input int node, input logic [5:0] addr,
                             input logic [15:0] expected);
    step_kind = kind;
    step_node = node;
    step_addr = addr;
    step_value = expected;
    step(STEP_FIRST_ACCESS);
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  task automatic set_seeds();
    u_ring.seed(seed_value);
    u_fabric.seed(seed_value);
    u_source.seed(seed_value);
    u_sink.seed(seed_value);
  endtask

  // Compare window of a session, from the edge that raises the first frame
  // write strobe to the edge that ends the last. The power runs take it
  // from the two FIGURE lines.
  realtime strobes_from_ns = -1.0;
  realtime strobes_to_ns   = -1.0;

  always @(negedge core_clk)
    if ((|fabric_we) === 1'b1) begin
      if (strobes_from_ns < 0.0) strobes_from_ns = $realtime - period_ns / 2.0;
      strobes_to_ns = $realtime + period_ns / 2.0;
    end

  task automatic report_compare_window();
    if (strobes_from_ns < 0.0) begin
      fail("no frame write strobe marks the compare window");
      return;
    end
    $display("FIGURE compare_start_ns %0.1f", strobes_from_ns);
    $display("FIGURE compare_end_ns %0.1f", strobes_to_ns);
  endtask

  task automatic run_workload();
    reset_block(100.0, 100.0);
    run_session("full");
    report_compare_window();
    if (u_sink.first_record_edge < 0 || u_sink.first_record_edge > u_fabric.write_edge[256*5 + 255])
      fail("the record of word 0 does not leave during the compare");
    $display("FIGURE compare_bits_per_cycle %0d", compare_bits_per_cycle);
    $display("FIGURE load_cycles %0d", load_cycles);
    if (compare_bits_per_cycle != 2048)
      fail($sformatf("compare reads %0d bits per cycle, not 2048", compare_bits_per_cycle));
    if (load_cycles != 4096)
      fail($sformatf("load takes %0d cycles, not 4096", load_cycles));
  endtask

  task automatic run_one_tile();
    reset_block(100.0, 100.0);
    run_session("one");
    report_compare_window();
  endtask

  // every output of the block, for the idle check
  function automatic logic [2613:0] outputs();
    return {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, ring_out_data, ring_out_valid,
            scan_out, fabric_wdata, fabric_waddr, fabric_we, fabric_raddr, fabric_re};
  endfunction

  task automatic check_still(input int cycles, input string what);
    logic [2613:0] held;
    logic [2613:0] now;
    held = outputs();
    repeat (cycles) begin
      @(posedge core_clk);
      now = outputs();
      if (now !== held) begin
        for (int bit_index = 0; bit_index < 2614; bit_index++)
          if (now[bit_index] !== held[bit_index]) begin
            fail($sformatf("output bit %0d of the idle check changes %s, %b to %b", bit_index, what,
                           held[bit_index], now[bit_index]));
            break;
          end
        return;
      end
    end
  endtask

  task automatic run_idle();
    u_ring.noise = 1'b0;
    u_fabric.noise = 1'b0;
    u_source.noise = 1'b0;
    // outputs settle by core edge A + 5 and ring edge C + 2
    repeat (3) @(posedge ring_clk);
    repeat (2) @(posedge core_clk);
    check_still(300, "in reset");
    between_edges();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_released_at = $realtime;
    recover(1'b1);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    check_still(3000, "while idle");
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    expect_status(PHASE_IDLE, "after the idle time");
  endtask

  // BIST_FAIL_MAP and BIST_FAIL after a BIST of the run's SRAMs
  task automatic expect_bist_result(input string what);
    flag_bist_done = 1'b1;
    flag_bist_fail = stuck_map != 8'h00;
    expect_status(PHASE_IDLE, {"after ", what});
    expect_top(TOP_BIST_FAIL_MAP, {8'h00, stuck_map}, 16'hFFFF, {"BIST_FAIL_MAP after ", what});
  endtask

  // BIST_DONE may still stand from an earlier BIST, so the end is BIST_BUSY
  // falling
  task automatic wait_bist(input string what);
    logic [15:0] status;
    bit          done;
    done = 1'b0;
    for (int i = 0; i < bist_polls && !done; i++) begin
      read_status(status);
      done = status[BIT_BIST_DONE] && !status[BIT_BIST_BUSY];
    end
    if (!done) fail({what, " never ends"});
  endtask

  // The run's stuck bit sits in SRAM 6 and must show in BIST_FAIL_MAP
  // alone. A lost reset of a checker's start flag cannot be seen at the
  // ports: the flag only clears the checker's result, which the same reset
  // clears, and it copies the BIST start, which is 0 from the reset's
  // first edge.
  task automatic run_bist();
    logic [15:0] status;
    realtime     sent_at;
    realtime     done_at;
    realtime     read_sent;
    bit          done;
    if (stuck_map == 8'h00) fail("the bist run gives no stuck SRAM bit, so no checker compare can fail");
    reset_block(100.0, 100.0);
    load_case("one");
    session_prepare();
    session_load();

    sent_at = $realtime;
    command(CMD_BIST);
    done_at = $realtime;
    read_status(status);
    if (!status[BIT_BIST_BUSY] || status[BIT_BIST_DONE] || status[1:0] != 2'(PHASE_IDLE))
      fail($sformatf("STATUS %h right after BIST, expected BIST_BUSY", status));

    refused_command(CMD_LOAD, "LOAD during the BIST");
    refused_command(CMD_COMPARE, "COMPARE during the BIST");
    refused_command(CMD_BIST, "BIST during the BIST");

    // 2,560 accesses at one a cycle
    done = 1'b0;
    for (int i = 0; i < 400 && !done; i++) begin
      read_sent = $realtime;
      read_status(status);
      if (status[BIT_BIST_DONE]) begin
        done = 1'b1;
        if ($realtime < sent_at + 2560.0 * period_ns)
          fail($sformatf("BIST_DONE %0.1f ns after the command, before 2,560 accesses", $realtime - sent_at));
      end else begin
        if (!status[BIT_BIST_BUSY])
          fail($sformatf("STATUS %h during the BIST without BIST_BUSY", status));
        if (read_sent > done_at + (2560.0 + 64.0) * period_ns)
          fail("BIST_DONE missing 2,624 cycles after the command");
      end
    end
    if (!done) fail("BIST never ends");
    flag_loaded = 1'b0;
    expect_bist_result("the BIST");

    refused_command(CMD_COMPARE, "COMPARE after a BIST, with LOADED clear");
    expect_status(PHASE_IDLE, "after the refused COMPARE");
    command(CMD_CLEAR);
    expect_status(PHASE_IDLE, "after CLEAR");
    expect_top(TOP_BIST_FAIL_MAP, 16'h0, 16'hFFFF, "BIST_FAIL_MAP after CLEAR");

    // a core reset stops the BIST, and the next one runs whole
    command(CMD_BIST);
    repeat (700) @(posedge core_clk);
    between_edges();
    pulse(1'b1, 1'b0, 60.0, 40.0, 0.0);
    recover(1'b1);
    expect_status(PHASE_IDLE, "after a core reset in the BIST");
    expect_top(TOP_BIST_FAIL_MAP, 16'h0, 16'hFFFF, "BIST_FAIL_MAP after a core reset in the BIST");
    command(CMD_BIST);
    wait_bist("BIST after a core reset");
    expect_bist_result("the BIST that follows a core reset");

    // a second BIST before any CLEAR
    command(CMD_BIST);
    wait_bist("second BIST without CLEAR");
    expect_bist_result("a second BIST without CLEAR");
    command(CMD_CLEAR);

    run_session("one");

    // CLEAR together with BIST
    command(CMD_CLEAR | CMD_BIST);
    wait_bist("BIST with CLEAR");
    flag_loaded = 1'b0;
    expect_bist_result("BIST with CLEAR");
    expect_top(TOP_RECORD_COUNT, 16'h0, 16'hFFFF, "RECORD_COUNT after CLEAR");
    command(CMD_CLEAR);
    expect_status(PHASE_IDLE, "after the last CLEAR");
    expect_top(TOP_BIST_FAIL_MAP, 16'h0, 16'hFFFF, "BIST_FAIL_MAP after the last CLEAR");
  endtask

  // Stuck bits in the SRAMs that the bist run leaves whole: the BIST finds
  // exactly these, and the sessions see them as fails of the expected
  // slices. The session then repeats until COMPARE_COUNT saturates in
  // every tile (256 sessions of 256 slices).
  //
  // RECORD_COUNT reaches 0x3000 here (48 records a session). The
  // record_count test takes it to its saturation with sessions that fail in
  // every word. OVERFLOW_COUNT would need more than 256 sessions of
  // overflowing logs and is left unsaturated.
  task automatic run_sram_faults();
    if (stuck_map == 8'h00) fail("the sram_faults run gives no stuck SRAM bit");
    reset_block(100.0, 100.0);
    command(CMD_BIST);
    wait_bist("BIST");
    expect_bist_result("the BIST");
    command(CMD_CLEAR);
    expect_status(PHASE_IDLE, "after CLEAR");
    expect_top(TOP_BIST_FAIL_MAP, 16'h0, 16'hFFFF, "BIST_FAIL_MAP after CLEAR");

    load_case("stuck");
    session_prepare();
    session_load();
    repeat_session(case_sessions);
  endtask

  // Tile results after a number of sessions without a CLEAR, each with a
  // record from every word
  task automatic expect_every_slice_tiles(input int sessions);
    logic [255:0] error;
    logic [63:0]  signature;
    logic [31:0]  sticky;
    int           first;
    for (int g = 0; g < 8; g++) begin
      signature = '0;
      sticky = '0;
      first = u_sink.expect_first[g];
      for (int n = 0; n < sessions; n++) begin
        for (int k = 0; k < u_sink.expect_count[g]; k++) begin
          error = u_sink.expect_error[first + k];
          signature = {signature[62:0], signature[63] ^ signature[62] ^ signature[60] ^ signature[59]} ^
                      error[63:0] ^ error[127:64] ^ error[191:128] ^ error[255:192];
          if (n == 0) for (int j = 0; j < 32; j++) sticky[j] |= |error[8*j +: 8];
        end
      end
      expect_tile_status[g] = {15'h0, sticky != 32'h0};
      expect_overflow[g]    = 16'h0;
      expect_signature[g]   = signature;
      expect_sticky[g]      = sticky;
      expect_compares[g]    = u_sink.expect_count[g] == 0 ? 16'h0 : 16'(sessions * 256);
    end
  endtask

  // RECORD_COUNT through its saturation. The SRAMs are loaded with zeros,
  // so every word of every enabled group fails, and a session of all eight
  // groups sends 2,048 records. The input is paced by the records sent, so
  // the logs stay full but never overflow with tready held high. The 32
  // sessions of all groups pass 65,535 records, and one more of group 0
  // alone adds 256 at an eighth of the cost.
  int record_sessions = 32;

  task automatic run_record_count();
    longint sent;
    int     session_records;
    default_options();
    reset_block(100.0, 100.0);
    load_case("flood");
    session_prepare();
    opt_load_zeros = 1'b1;
    session_load();
    if (verbose) $display("record_count: loaded at %0.1f ns", $realtime);

    opt_every_slice_fails = 1'b1;
    opt_pace_by_records = 1'b1;
    opt_compare_limit = 100000;
    opt_skip_phase_read = 1'b1;
    sent = 0;
    for (int n = 0; n <= record_sessions; n++) begin
      start_compare();
      session_records = u_sink.expect_first[7] + u_sink.expect_count[7];

      // group 0 alone in the next compare
      if (n == record_sessions - 1) top_write(TOP_TILE_ENABLE, 16'h0001);

      // the sink stops one record below the saturation and at it
      if (sent < 65534 && sent + session_records >= 65535) begin
        u_sink.hold_after = int'(65534 - sent);
        wait (u_sink.hold_low);
        expect_top(TOP_RECORD_COUNT, 16'hFFFE, 16'hFFFF, "RECORD_COUNT after 65,534 records");
        u_sink.hold_after++;
        u_sink.hold_low = 1'b0;
        wait (u_sink.hold_low);
        expect_top(TOP_RECORD_COUNT, 16'hFFFF, 16'hFFFF, "RECORD_COUNT after 65,535 records");
        u_sink.hold_after = -1;
        u_sink.hold_low = 1'b0;
      end

      finish_compare();
      check_fabric();
      check_latency();
      check_sink();
      sent += u_sink.total_received;
      if (verbose)
        $display("record_count: session %0d sent %0d records, first at edge %0d, the block idle at %0.1f ns", n,
                 u_sink.total_received, u_sink.first_record_edge, $realtime);

      if (n == record_sessions - 1) begin
        expect_every_slice_tiles(record_sessions);
        check_tiles(8'h00);
        block_enable = 16'h0001;
        session_enable = 8'h01;
      end
    end
    default_options();

    $display("FIGURE records_sent %0d", sent);
    if (sent <= 65535)
      fail($sformatf("%0d sessions sent %0d records, too few to saturate RECORD_COUNT", record_sessions + 1, sent));
    expect_top(TOP_RECORD_COUNT, 16'hFFFF, 16'hFFFF, $sformatf("RECORD_COUNT after %0d records", sent));
    expect_status(PHASE_IDLE, $sformatf("after %0d sessions", record_sessions + 1));

    command(CMD_CLEAR);
    expect_top(TOP_RECORD_COUNT, 16'h0, 16'hFFFF, "RECORD_COUNT after CLEAR");
    expect_status(PHASE_IDLE, "after CLEAR");
  endtask

  task automatic run_resets(input bit random_start);
    logic [15:0] status;
    if (random_start) begin
      repeat (40) @(posedge core_clk);
      between_edges();
      pulse(1'b1, 1'b1, 60.0, 40.0, 0.0);
      recover(1'b1);
      check_rest("after both resets from a random start");
    end else begin
      reset_block(60.0, 40.0);
      check_rest("after both resets");
    end
    check_reset_values("after reset");

    // each reset alone and both overlapping in either order, at minimum lengths
    between_edges();
    pulse(1'b1, 1'b0, 60.0, 40.0, 0.0);
    recover(1'b1);
    check_rest("after a core reset alone");
    between_edges();
    pulse(1'b0, 1'b1, 60.0, 40.0, 0.0);
    recover(1'b0);
    check_rest("after a ring reset alone");
    between_edges();
    pulse(1'b1, 1'b1, 60.0, 40.0, 33.0);
    recover(1'b1);
    check_rest("after a core reset overlapped by a later ring reset");
    between_edges();
    pulse(1'b1, 1'b1, 60.0, 40.0, -27.0);
    recover(1'b1);
    check_rest("after a ring reset overlapped by a later core reset");
    reset_values_short = 1'b1;
    check_reset_values("after resets in either order");

    // a beat offered in every cycle around each release, never taken
    u_source.toggle_valid = 1'b1;

    if (verbose) $display("resets: sweeps from %0.1f ns", $realtime);

    // the cycles of a request and its crossing, and of requests that meet
    // the release; sparser from a random start
    sweep_step = random_start ? 3 : 1;
    for (int offset = sweep_first; offset <= sweep_last; offset += sweep_step) begin
      sweep_write(KIND_CORE, 4, TILE_SEED0, offset, (offset % 2) ? 3.0 : 6.1);
      sweep_write(KIND_BOTH, 4, TILE_SEED0, offset, 3.0);
      if (offset >= -3 && offset <= sweep_last - 3)
        sweep_write(KIND_RING, 4, TILE_SEED0, offset, (offset % 2) ? 6.1 : 3.0);
    end
    for (int offset = sweep_first; offset <= sweep_last - 2; offset += sweep_step + 1) begin
      sweep_write(KIND_CORE, TOP_NODE, TOP_FRAME_BASE, offset, 3.0);
      if (offset >= -2) sweep_command(offset, 6.1);
    end
    forget_tiles();

    first_access(KIND_CORE, 2, TILE_CONTROL, 16'h0);
    first_access(KIND_CORE, TOP_NODE, TOP_TILE_ENABLE, 16'h00FF);
    first_access(KIND_RING, 3, TILE_CONTROL, 16'h0);
    first_access(KIND_RING, TOP_NODE, TOP_TILE_ENABLE, 16'h00FF);
    first_access(KIND_BOTH, 6, TILE_CONTROL, 16'h0);
    u_source.toggle_valid = 1'b0;

    if (verbose) $display("resets: traffic from %0.1f ns", $realtime);

    if (!random_start) begin
      // core reset during a load
      load_case("one");
      session_prepare();
      start_load();
      while (u_source.taken < 1000) @(posedge core_clk);
      between_edges();
      pulse(1'b1, 1'b0, 60.0, 40.0, 0.0);
      recover(1'b1);
      expect_status(PHASE_IDLE, "after a core reset in a load");
      expect_top(TOP_RECORD_COUNT, 16'h0, 16'hFFFF, "after a core reset in a load");

      // ring reset during a compare leaves the session whole
      load_case("full");
      session_prepare();
      session_load();
      start_compare();
      while (u_source.taken < 30) @(posedge core_clk);
      between_edges();
      pulse(1'b0, 1'b1, 60.0, 40.0, 0.0);
      recover(1'b0);
      finish_compare();
      check_session(8'h00);

      // core reset during a drain held by the sink
      session_prepare();
      session_load();
      opt_hold_drain = 1'b1;
      start_compare();
      u_source.wait_end(20000);
      wait_phase(PHASE_DRAIN, 50, "with the output held");
      between_edges();
      pulse(1'b1, 1'b0, 60.0, 40.0, 0.0);
      recover(1'b1);
      default_options();
      expect_status(PHASE_IDLE, "after a core reset in a drain");
      expect_top(TOP_RECORD_COUNT, 16'h0, 16'hFFFF, "after a core reset in a drain");
    end

    // core reset during a compare
    load_case("one");
    session_prepare();
    session_load();
    start_compare();
    while (u_source.taken < 40) @(posedge core_clk);
    between_edges();
    pulse(1'b1, 1'b0, 60.0, 40.0, 0.0);
    recover(1'b1);
    reset_values_short = 1'b1;
    check_reset_values("after a core reset in a compare");

    // both resets during a load, then a whole session
    load_case("one");
    session_prepare();
    start_load();
    while (u_source.taken < 2500) @(posedge core_clk);
    between_edges();
    pulse(1'b1, 1'b1, 60.0, 40.0, 17.0);
    recover(1'b1);
    check_rest("after both resets in a load");
    expect_status(PHASE_IDLE, "after both resets in a load");
    run_session("one");
  endtask

  task automatic run_gaps();
    reset_block(100.0, 100.0);
    opt_load_gap = 30;
    opt_compare_gap = 45;
    run_session("full");
    opt_load_gap = 0;
    opt_compare_gap = 70;
    run_session("walk");
  endtask

  task automatic run_backpressure();
    logic [15:0] status [8];
    logic [15:0] overflow [8];
    logic [15:0] values [8];
    int          earlier;
    reset_block(100.0, 100.0);
    load_case("flood");
    session_prepare();
    session_load();
    opt_allow_overflow = 1'b1;
    opt_ready_percent = 40;
    start_compare();
    while (u_source.taken < 5) @(posedge core_clk);
    u_sink.hold_low = 1'b1;
    u_source.wait_end(20000);
    wait_phase(PHASE_DRAIN, 50, "with the output held");

    // every log full and counting overflows
    read_tiles(TILE_STATUS, status);
    read_tiles(TILE_OVERFLOW, overflow);
    for (int t = 0; t < 8; t++)
      if (int'(status[t][7:2]) != case_log_depth || !status[t][8] || !status[t][1] || overflow[t] == 16'h0)
        fail($sformatf("tile %0d with a full log of %0d entries: STATUS %h OVERFLOW_COUNT %h", t,
                       case_log_depth, status[t], overflow[t]));

    // CLEAR in the drain: the record under way ends, the rest go
    earlier = u_sink.received[6];
    for (int t = 0; t < 8; t++) values[t] = 16'h0001;
    write_tiles(TILE_COMMAND, values, 8'h40);
    read_tiles(TILE_STATUS, status);
    if (status[6][7:2] > 6'd1)
      fail($sformatf("tile 6 holds %0d entries after CLEAR", status[6][7:2]));

    u_sink.hold_low = 1'b0;
    u_sink.ready_percent = 30;
    wait_phase(PHASE_IDLE, 600, "after the drain");
    flag_session_done = 1'b1;
    u_source.ready_allowed = 1'b0;
    u_sink.active = 1'b0;
    u_fabric.armed = 1'b0;
    if (u_sink.received[6] - earlier > 1)
      fail($sformatf("tile 6 sends %0d records after CLEAR", u_sink.received[6] - earlier));
    check_session(8'h40);
  endtask

  task automatic run_two_groups();
    reset_block(100.0, 100.0);
    run_session("pair");
  endtask

  task automatic run_ring_writes();
    logic [15:0] data;
    logic [15:0] values [8];
    logic [15:0] previous;
    logic [15:0] next_enable;
    logic [15:0] next_base;
    int          id;
    bit          middle;
    reset_block(100.0, 100.0);

    // frames no node serves
    for (int node = 9; node < 2 * tile_count; node++) begin
      u_ring.send({4'(node), 2'(OP_WRITE), 6'h04, 3'd0, 1'b1}, 16'hBEEF, id);
      u_ring.wait_frame(id);
    end
    u_ring.send({4'd4, 2'd3, 6'h04, 3'd0, 1'b0}, 16'hBEEF, id);
    u_ring.wait_frame(id);
    // headers not NEW pass every node, which performs nothing
    for (int node = 0; node <= TOP_NODE; node++) begin
      for (int i = 0; i < 4; i++) begin
        u_ring.send({4'(node), 2'(OP_WRITE), node == TOP_NODE ? TOP_FRAME_BASE : TILE_SEED0 + 6'd1,
                     3'((node + 2 * i) % 7 + 1), 1'b0}, 16'hBEEF, id);
        u_ring.wait_frame(id);
      end
    end
    for (int t = 0; t < tile_count; t++) queue_access(t, OP_READ, TILE_SEED0 + 6'd1, 16'h0);
    flush_accesses();
    for (int t = 0; t < 8; t++)
      if (readback[t][TILE_SEED0 + 1] !== 16'h0)
        fail($sformatf("a header not NEW wrote SEED1 of tile %0d: %h", t, readback[t][TILE_SEED0 + 1]));
    expect_top(TOP_FRAME_BASE, 16'h0, 16'hFFFF, "after headers not NEW");
    expect_poll(5, 3'd5, "poll of an idle node");

    // unlisted fields and read-only registers
    tile_write(1, TILE_CONTROL, 16'hFFFF);
    tile_read(1, TILE_CONTROL, data);
    if (data !== 16'h000F) fail($sformatf("CONTROL reads %h after writing FFFF", data));
    tile_write(1, TILE_CONTROL, 16'h0);
    foreach (values[i]) values[i] = 16'hFFFF;
    write_tiles(TILE_STATUS, values, 8'h02);
    write_tiles(TILE_OVERFLOW, values, 8'h02);
    write_tiles(TILE_SIGNATURE0, values, 8'h02);
    write_tiles(TILE_STICKY1, values, 8'h02);
    write_tiles(TILE_COMPARE_COUNT, values, 8'h02);
    write_tiles(6'h0F, values, 8'h02);
    write_tiles(6'h2A, values, 8'h02);
    foreach (values[i]) values[i] = 16'h0;
    for (int a = 0; a < 2 * register_count; a++) begin
      if (a == TILE_COMMAND || (a >= 2 && a <= 3) || (a >= 8 && a <= 15) || a >= 32) begin
        tile_read(1, 6'(a), data);
        if (data !== 16'h0) fail($sformatf("tile 1 register %h reads %h, not 0", a, data));
      end
    end
    top_write(TOP_TILE_ENABLE, 16'hFFFF);
    expect_top(TOP_TILE_ENABLE, 16'h00FF, 16'hFFFF, "TILE_ENABLE after writing FFFF");
    top_write(TOP_STATUS, 16'hFFFF);
    top_write(TOP_BIST_FAIL_MAP, 16'hFFFF);
    top_write(TOP_RECORD_COUNT, 16'hFFFF);
    top_write(6'h3F, 16'hFFFF);
    expect_status(PHASE_IDLE, "after writing STATUS");
    expect_top(TOP_BIST_FAIL_MAP, 16'h0, 16'hFFFF, "after writing BIST_FAIL_MAP");
    expect_top(TOP_RECORD_COUNT, 16'h0, 16'hFFFF, "after writing RECORD_COUNT");
    expect_top(6'h06, 16'h0, 16'hFFFF, "unlisted address 06");
    expect_top(6'h3F, 16'h0, 16'hFFFF, "unlisted address 3F");

    // commands out of place
    refused_command(CMD_COMPARE, "COMPARE before any load");
    refused_command(CMD_LOAD | CMD_COMPARE, "LOAD with COMPARE");
    expect_status(PHASE_IDLE, "after refused commands");
    command(CMD_CLEAR);
    expect_status(PHASE_IDLE, "after CLEAR");

    // Back-to-back writes to one tile: BUSY, then a retry. A request that
    // finds the acknowledge of the node's last access still up cannot be
    // made from the ring in func, because the acknowledge is gone two ring
    // edges after the result and a poll and the next request take four.
    u_ring.batch_node[0] = 3;  u_ring.batch_op[0] = OP_WRITE;  u_ring.batch_addr[0] = TILE_SEED0;     u_ring.batch_wdata[0] = 16'h1111;
    u_ring.batch_node[1] = 3;  u_ring.batch_op[1] = OP_WRITE;  u_ring.batch_addr[1] = TILE_SEED0 + 1; u_ring.batch_wdata[1] = 16'h2222;
    u_ring.batch_node[2] = 3;  u_ring.batch_op[2] = OP_WRITE;  u_ring.batch_addr[2] = TILE_SEED0 + 2; u_ring.batch_wdata[2] = 16'h3333;
    u_ring.batch_eager = 1'b1;
    u_ring.run_batch(3);
    u_ring.batch_eager = 1'b0;
    if (u_ring.batch_busy[1] == 0 || u_ring.batch_busy[2] == 0)
      fail("back-to-back writes to tile 3 were not answered BUSY");
    for (int lane = 0; lane < tile_count - 5; lane++) begin
      tile_read(3, 6'(TILE_SEED0 + lane), data);
      if (data !== 16'(16'h1111 * (lane + 1)))
        fail($sformatf("tile 3 SEED%0d %h after back-to-back writes", lane, data));
      shadow[3][TILE_SEED0 + lane] = data;
    end

    // the next session's TILE_ENABLE and FRAME_BASE, written during this one
    load_case("one");
    next_enable = {8'h00, case_enable};
    next_base   = case_base;

    load_case("full");
    session_prepare();
    opt_load_flag_error = 1000;
    start_load();
    refused_command(CMD_COMPARE, "COMPARE during a load");
    refused_command(CMD_LOAD, "LOAD during a load");
    finish_load();
    expect_top(TOP_STATUS, 16'h0180, 16'h0180, "PROTOCOL_ERROR after a load beat with tuser");

    opt_compare_period = 20;
    opt_compare_flag_error = 64;
    opt_hold_drain = 1'b1;
    start_compare();
    refused_command(CMD_LOAD, "LOAD during a compare");
    refused_command(CMD_BIST, "BIST during a compare");
    top_write(TOP_TILE_ENABLE, next_enable);
    top_write(TOP_FRAME_BASE, next_base);
    tile_write(1, 6'(TILE_MASK0 + 10), 16'h1234);
    previous = 16'h0;
    middle = 1'b0;
    while (u_source.running) begin
      tile_read(0, TILE_COMPARE_COUNT, data);
      if (data < previous || data > 16'd256)
        fail($sformatf("COMPARE_COUNT reads %0d during the compare, after %0d", data, previous));
      if (data > 16'd0 && data < 16'd256) middle = 1'b1;
      previous = data;
    end
    if (!middle) fail("no COMPARE_COUNT read fell inside the compare");
    u_source.wait_end(20000);
    wait_phase(PHASE_DRAIN, 50, "with the output held");
    refused_command(CMD_COMPARE, "COMPARE during a drain");
    u_sink.hold_low = 1'b0;
    finish_compare();
    check_session(8'h00);
    tile_read(1, 6'(TILE_MASK0 + 10), data);
    if (data !== 16'h1234) fail($sformatf("MASK written during the compare reads %h", data));
    block_enable = next_enable;
    block_base = next_base;
    expect_top(TOP_TILE_ENABLE, next_enable, 16'hFFFF, "TILE_ENABLE written in the compare");
    expect_top(TOP_FRAME_BASE, next_base, 16'hFFFF, "FRAME_BASE written in the compare");

    // back-to-back writes after the session
    u_ring.batch_node[0] = 0;  u_ring.batch_op[0] = OP_WRITE;  u_ring.batch_addr[0] = TILE_MASK0;     u_ring.batch_wdata[0] = 16'hA5A5;
    u_ring.batch_node[1] = 0;  u_ring.batch_op[1] = OP_WRITE;  u_ring.batch_addr[1] = TILE_MASK0 + 1; u_ring.batch_wdata[1] = 16'h5A5A;
    u_ring.batch_eager = 1'b1;
    u_ring.run_batch(2);
    u_ring.batch_eager = 1'b0;
    if (u_ring.batch_busy[1] == 0) fail("back-to-back writes to tile 0 after its session were not answered BUSY");
    tile_read(0, TILE_MASK0, data);
    if (data !== 16'hA5A5) fail($sformatf("tile 0 MASK_LO[0] %h", data));
    tile_read(0, TILE_MASK0 + 1, data);
    if (data !== 16'h5A5A) fail($sformatf("tile 0 MASK_HI[0] %h", data));
    shadow[0][TILE_MASK0] = 16'hA5A5;
    shadow[0][TILE_MASK0 + 1] = 16'h5A5A;
    shadow[1][TILE_MASK0 + 10] = 16'h1234;

    default_options();
    opt_keep_session_registers = 1'b1;
    run_session("one");
  endtask

  // shift with every clock, input and reset moving; the block is reset after it
  task automatic shift(input int cycles);
    u_fabric.checking = 1'b0;
    u_source.idle_check = 1'b0;
    u_sink.idle_check = 1'b0;
    u_sink.hold_rule = 1'b0;
    u_sink.active = 1'b0;
    u_sink.hold_low = 1'b0;
    u_source.stop();
    u_source.toggle_valid = 1'b1;
    u_ring.toggle_valid = 1'b1;
    u_sink.ready_percent = 50;
    between_edges();
    scan_mode = 1'b1;
    scan_clock_on = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      scan_en = cycle % 7 != 3;
      for (int w = 0; w < 7; w++) scan_in[30*w +: 30] = 30'(u_fabric.next_random());
      if (cycle == cycles / 4) core_rst_n = 1'b0;
      if (cycle == cycles / 4 + 10) ring_rst_n = 1'b0;
      if (cycle == cycles / 2) core_rst_n = 1'b1;
      if (cycle == cycles / 2 + 5) ring_rst_n = 1'b1;
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    #(2.3);
    scan_mode = 1'b0;
    scan_clock_on = 1'b0;
    u_source.toggle_valid = 1'b0;
    u_ring.toggle_valid = 1'b0;
    u_sink.ready_percent = 100;
  endtask

  task automatic run_scan_mode();
    reset_block(100.0, 100.0);

    // shift entered in the middle of a compare, strobes under way in every
    // group
    load_case("full");
    session_prepare();
    session_load();
    start_compare();
    while (u_source.taken < 20) @(posedge core_clk);
    shift(160);
    reset_block(60.0, 40.0);
    check_rest("after scan_mode in a compare and both resets");

    // shift entered in a drain, a record waiting at the output
    load_case("full");
    session_prepare();
    session_load();
    opt_hold_drain = 1'b1;
    start_compare();
    u_source.wait_end(20000);
    wait_phase(PHASE_DRAIN, 50, "with the output held");
    default_options();
    shift(160);
    reset_block(60.0, 40.0);
    check_rest("after scan_mode in a drain and both resets");
    check_reset_values("after scan_mode and both resets");
    run_session("one");
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "one_tile":     run_one_tile();
      "idle":         run_idle();
      "bist":         run_bist();
      "resets":       run_resets(1'b0);
      "random_start": run_resets(1'b1);
      "gaps":         run_gaps();
      "backpressure": run_backpressure();
      "two_groups":   run_two_groups();
      "ring_writes":  run_ring_writes();
      "scan_mode":    run_scan_mode();
      "sram_faults":  run_sram_faults();
      "record_count": run_record_count();
      default:        fail($sformatf("no run named %s", name));
    endcase
  endtask

  initial begin
    bit    random_start;
    string names [$];
    int    first;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    random_start = test == "random_start";
    core_rst_n = random_start;
    ring_rst_n = random_start;
    forget_tiles();
    default_options();
    set_seeds();
    read_stuck_bits();

    // Tests named together, as in test=backpressure,record_count, run in
    // one simulation, which keeps the bench within its twelve runs. A test
    // that ends with errors ends the run.
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i < test.len() && test.getc(i) != ",") continue;
      names.push_back(test.substr(first, i - 1));
      first = i + 1;
    end
    foreach (names[n]) begin
      if (total_errors() != 0) break;
      run_test(names[n]);
    end

    repeat (20) @(posedge core_clk);
    finish_run();
  end

endmodule
