// ------------------------------------------------------------------------
// stream_source.sv    Input stream source with optional gaps
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module stream_source (
  input  logic         core_clk,
  input  logic         s_axis_tready,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  output logic         s_axis_tuser
);

  // ----------------------------------------------------------------------
  // Set-up of one stream
  // ----------------------------------------------------------------------

  logic [127:0] beats [4096];
  int  count        = 0;
  int  gap_percent  = 0;
  int  gap_period   = 0;
  int  flag_error_beat = -1;
  int  overrun      = 0;
  bit  ready_every_cycle = 1'b0;
  bit  one_in_two   = 1'b0;
  bit  close_at_end = 1'b0;

  // beats from this index on wait until the bench raises it; -1 for none
  int  beat_limit   = -1;

  // tready may be 1 only while the bench has opened the input
  bit  ready_allowed = 1'b0;
  bit  idle_check    = 1'b0;

  // between streams: random data, and random tvalid for scan shift
  bit  noise         = 1'b1;
  bit  toggle_valid  = 1'b0;

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  int     errors = 0;
  longint edge_count = 0;
  longint accept_edge [4096];
  int     taken   = 0;
  bit     running = 1'b0;
  longint first_accept = -1;
  longint last_accept  = -1;

  int     presented    = -1;
  int     overrun_left = 0;
  longint cycle_index  = 0;

  event   finished;

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h2545_f491 ^ (value * 32'hc2b2_ae35);
    if (random_state == 0) random_state = 32'h1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL source @%0t: %s", $realtime, message);
    if (errors >= 20) begin
      $error("BENCH FAIL source: too many errors");
      $finish;
    end
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    for (int i = 0; i < 4096; i++) begin
      beats[i] = '0;
      accept_edge[i] = -1;
    end
  end

  // ----------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------

  task automatic start();
    taken        = 0;
    presented    = -1;
    overrun_left = overrun;
    cycle_index  = 0;
    first_accept = -1;
    last_accept  = -1;
    for (int i = 0; i < 4096; i++) accept_edge[i] = -1;
    running = 1'b1;
  endtask

  task automatic wait_end(input longint limit_cycles);
    longint start_edge = edge_count;
    while (running) begin
      @(posedge core_clk);
      if (edge_count - start_edge > limit_cycles) begin
        fail($sformatf("stream stalls after %0d of %0d beats", taken, count));
        running = 1'b0;
      end
    end
  endtask

  task automatic stop();
    running = 1'b0;
    presented = -1;
  endtask

  // ----------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------

  always @(negedge core_clk) begin
    bit present;
    if (!running) begin
      s_axis_tvalid = toggle_valid ? 1'(next_random()) : 1'b0;
      if (noise) begin
        s_axis_tdata = {next_random(), next_random(), next_random(), next_random()};
        s_axis_tuser = 1'(next_random());
        s_axis_tlast = 1'(next_random());
      end
    end else if (taken < count) begin
      if (!(s_axis_tvalid && presented == taken)) begin
        if (gap_period > 0) present = (cycle_index % gap_period) == 0;
        else present = (next_random() % 100) >= gap_percent;
        if (beat_limit >= 0 && taken >= beat_limit) present = 1'b0;
        if (present) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = beats[taken];
          s_axis_tuser  = (taken == 0) ^ (taken == flag_error_beat);
          s_axis_tlast  = (taken == count - 1) ^ (taken == flag_error_beat);
          presented     = taken;
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata  = {next_random(), next_random(), next_random(), next_random()};
          presented     = -1;
        end
      end
    end else if (overrun_left > 0) begin
      // valid held past the last beat: the block must not take it
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {next_random(), next_random(), next_random(), next_random()};
      s_axis_tuser  = 1'b0;
      s_axis_tlast  = 1'b0;
      presented     = -2;
      overrun_left--;
    end else begin
      s_axis_tvalid = 1'b0;
      presented     = -1;
      running       = 1'b0;
      -> finished;
    end
    cycle_index++;
  end

  // ----------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------

  always @(posedge core_clk) begin
    edge_count++;

    if (idle_check && !ready_allowed && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b while the input is closed", s_axis_tready));

    if (running && taken < count && ready_every_cycle && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is %b in a load cycle, beat %0d", s_axis_tready, taken));

    if (running && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (presented == -2) begin
        fail($sformatf("a beat past the last of %0d is taken", count));
      end else if (presented == taken) begin
        if (one_in_two && last_accept == edge_count - 1)
          fail($sformatf("beats %0d and %0d are taken in consecutive cycles", taken - 1, taken));
        accept_edge[taken] = edge_count;
        if (first_accept < 0) first_accept = edge_count;
        last_accept = edge_count;
        taken++;
        if (taken == count && close_at_end) ready_allowed = 1'b0;
      end
    end
  end

endmodule
