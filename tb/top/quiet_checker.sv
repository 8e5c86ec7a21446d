// ------------------------------------------------------------------------
// quiet_checker.sv    Output rules of the core reset and scan shift
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module quiet_checker (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       scan_clk,
  input  logic       core_rst_n,
  input  logic       scan_mode,
  input  logic       s_axis_tready,
  input  logic       m_axis_tvalid,
  input  logic [7:0] fabric_we,
  input  logic [7:0] fabric_re,
  input  logic       ring_out_valid
);

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  int     errors = 0;
  longint edge_count = 0;

  // edges A and B of the latest core reset
  bit     core_in_reset = 1'b0;
  longint reset_edge    = NEVER;
  longint release_edge  = NEVER;
  realtime release_time = 0.0;
  int     resets_seen   = 0;

  // how long after B the block must still be quiet
  int     quiet_after_release = 8;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL quiet @%0t: %s", $realtime, message);
    if (errors >= 20) begin
      $error("BENCH FAIL quiet: too many errors");
      $finish;
    end
  endtask

  // ----------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------

  always @(posedge core_clk) begin
    edge_count++;

    if (core_rst_n !== 1'b1 && !core_in_reset) begin
      core_in_reset = 1'b1;
      reset_edge    = edge_count;
      release_edge  = NEVER;
      resets_seen++;
    end else if (core_rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 1'b0;
      release_edge  = edge_count;
      release_time  = $realtime;
    end

    if (scan_mode !== 1'b1 && reset_edge != NEVER &&
        (release_edge == NEVER || edge_count <= release_edge + quiet_after_release)) begin
      if (edge_count >= reset_edge + 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("s_axis_tready %b, m_axis_tvalid %b at edge A+%0d of a core reset",
                       s_axis_tready, m_axis_tvalid, edge_count - reset_edge));
      if (edge_count >= reset_edge + 5 && (fabric_we !== 8'h00 || fabric_re !== 8'h00))
        fail($sformatf("frame strobes %h %h at edge A+%0d of a core reset", fabric_we, fabric_re,
                       edge_count - reset_edge));
    end
  end

  // ----------------------------------------------------------------------
  // Scan shift
  // ----------------------------------------------------------------------

  task automatic check_scan(input string where);
    if (scan_mode === 1'b1 &&
        (fabric_we !== 8'h00 || fabric_re !== 8'h00 || m_axis_tvalid !== 1'b0 ||
         s_axis_tready !== 1'b0 || ring_out_valid !== 1'b0))
      fail($sformatf("in scan_mode at %s: fabric_we %h fabric_re %h m_axis_tvalid %b s_axis_tready %b ring_out_valid %b",
                     where, fabric_we, fabric_re, m_axis_tvalid, s_axis_tready, ring_out_valid));
  endtask

  always @(posedge core_clk)  check_scan("core_clk rise");
  always @(negedge core_clk)  check_scan("core_clk fall");
  always @(posedge ring_clk)  check_scan("ring_clk rise");
  always @(posedge scan_clk)  check_scan("scan_clk rise");
  always @(negedge scan_clk)  check_scan("scan_clk fall");

endmodule
