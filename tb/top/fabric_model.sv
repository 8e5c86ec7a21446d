// ------------------------------------------------------------------------
// fabric_model.sv    Frame memory of the eight column groups
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module fabric_model (
  input  logic          core_clk,
  input  logic [2047:0] fabric_wdata,
  input  logic [127:0]  fabric_waddr,
  input  logic [7:0]    fabric_we,
  input  logic [127:0]  fabric_raddr,
  input  logic [7:0]    fabric_re,
  output logic [2047:0] fabric_rdata
);

  // ----------------------------------------------------------------------
  // Session set-up, written by the bench before a compare
  // ----------------------------------------------------------------------

  logic [255:0] expect_slice [2048];
  logic [255:0] inject       [2048];
  int           read_latency [8];
  logic [7:0]   enable      = 8'h00;
  logic [15:0]  frame_base  = 16'h0;
  bit           armed       = 1'b0;
  bit           hold_check  = 1'b0;
  bit           cut_allowed = 1'b0;
  bit           checking    = 1'b0;
  bit           noise       = 1'b1;

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  int     errors = 0;
  longint edge_count = 0;
  int     writes [8];
  int     reads  [8];
  longint write_edge [2048];
  longint first_read = -1;
  longint last_read  = -1;
  int     read_total = 0;

  logic [255:0] store [int];
  logic [255:0] due_data  [8][8];
  longint       due_edge  [8][8];

  logic [7:0]   last_we = 8'h00;
  logic [7:0]   last_re = 8'h00;
  logic [15:0]  last_waddr [8];
  logic [15:0]  last_raddr [8];
  logic [255:0] last_wdata [8];

  logic [31:0] random_state = 32'h6b43_a9b5;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h6b43_a9b5 ^ (value * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 32'h1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL fabric @%0t: %s", $realtime, message);
    if (errors >= 20) begin
      $error("BENCH FAIL fabric: too many errors");
      $finish;
    end
  endtask

  initial begin
    fabric_rdata = '0;
    for (int g = 0; g < 8; g++) begin
      read_latency[g] = 1;
      writes[g] = 0;
      reads[g]  = 0;
      last_waddr[g] = 16'h0;
      last_raddr[g] = 16'h0;
      last_wdata[g] = '0;
      for (int s = 0; s < 8; s++) due_edge[g][s] = -1;
    end
    for (int i = 0; i < 2048; i++) begin
      expect_slice[i] = '0;
      inject[i] = '0;
      write_edge[i] = -1;
    end
  end

  task automatic begin_session();
    store.delete();
    for (int g = 0; g < 8; g++) begin
      writes[g] = 0;
      reads[g]  = 0;
    end
    for (int i = 0; i < 2048; i++) write_edge[i] = -1;
    first_read = -1;
    last_read  = -1;
    read_total = 0;
    armed = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Write and readback checks
  // ----------------------------------------------------------------------

  always @(posedge core_clk) begin
    logic [15:0]  waddr;
    logic [15:0]  raddr;
    logic [255:0] wdata;
    logic [255:0] data;
    int           word;
    edge_count++;

    for (int g = 0; g < 8; g++) begin
      waddr = fabric_waddr[16*g +: 16];
      raddr = fabric_raddr[16*g +: 16];
      wdata = fabric_wdata[256*g +: 256];

      if (checking && $isunknown({fabric_we[g], fabric_re[g]}))
        fail($sformatf("group %0d strobes unknown: we %b re %b", g, fabric_we[g], fabric_re[g]));

      if (checking && fabric_we[g] === 1'b1) begin
        word = int'(16'(waddr - frame_base));
        if (!armed || !enable[g]) begin
          fail($sformatf("group %0d writes frame %h outside an enabled compare", g, waddr));
        end else if (word != writes[g]) begin
          fail($sformatf("group %0d write %0d has frame %h, expected %h", g, writes[g], waddr,
                         16'(frame_base + writes[g])));
        end else if (wdata !== expect_slice[256*g + word]) begin
          fail($sformatf("group %0d word %0d frame data %h, expected %h", g, word, wdata,
                         expect_slice[256*g + word]));
        end
        if (armed && word < 256 && word >= 0) write_edge[256*g + word] = edge_count;
        store[65536*g + int'(waddr)] = wdata;
        writes[g]++;
      end

      // a reset or scan entry may cut the readback of the last write
      if (checking && last_we[g] && fabric_re[g] !== 1'b1 && !cut_allowed)
        fail($sformatf("group %0d does not read back frame %h one cycle after its write", g,
                       last_waddr[g]));

      if (checking && fabric_re[g] === 1'b1) begin
        if (!last_we[g] || raddr !== last_waddr[g])
          fail($sformatf("group %0d reads frame %h without writing it in the cycle before", g, raddr));
        if (!armed || !enable[g])
          fail($sformatf("group %0d reads frame %h outside an enabled compare", g, raddr));
        word = int'(16'(raddr - frame_base));
        data = store.exists(65536*g + int'(raddr)) ? store[65536*g + int'(raddr)] : '0;
        if (word >= 0 && word < 256) data ^= inject[256*g + word];
        due_data[g][int'((edge_count + read_latency[g] - 1) % 8)] = data;
        due_edge[g][int'((edge_count + read_latency[g] - 1) % 8)] = edge_count + read_latency[g] - 1;
        reads[g]++;
        read_total++;
        if (first_read < 0) first_read = edge_count;
        last_read = edge_count;
      end

      if (checking && hold_check) begin
        if (fabric_we[g] !== 1'b1 && (wdata !== last_wdata[g] || waddr !== last_waddr[g]))
          fail($sformatf("group %0d write address or data changes without fabric_we", g));
        if (fabric_re[g] !== 1'b1 && raddr !== last_raddr[g])
          fail($sformatf("group %0d read address changes without fabric_re", g));
      end

      last_we[g]    = fabric_we[g] === 1'b1;
      last_re[g]    = fabric_re[g] === 1'b1;
      last_waddr[g] = waddr;
      last_raddr[g] = raddr;
      last_wdata[g] = wdata;
    end
  end

  // ----------------------------------------------------------------------
  // Readback, with noise in every cycle the tile does not sample
  // ----------------------------------------------------------------------

  always @(negedge core_clk) begin
    int slot;
    slot = int'(edge_count % 8);
    for (int g = 0; g < 8; g++) begin
      if (due_edge[g][slot] == edge_count) begin
        fabric_rdata[256*g +: 256] = due_data[g][slot];
        due_edge[g][slot] = -1;
      end else if (noise) begin
        for (int w = 0; w < 8; w++) fabric_rdata[256*g + 32*w +: 32] = next_random();
      end else begin
        fabric_rdata[256*g +: 256] = '0;
      end
    end
  end

endmodule
