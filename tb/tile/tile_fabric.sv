// ------------------------------------------------------------------------
// tile_fabric.sv    Frame store of one column group
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module tile_fabric (
  input  logic         clk,
  input  logic         we,
  input  logic [15:0]  waddr,
  input  logic [255:0] wdata,
  input  logic         re,
  input  logic [15:0]  raddr,
  input  logic [255:0] flip,
  input  logic [2:0]   latency,
  output logic [255:0] rdata
);

  logic [255:0] frames [int];
  logic [255:0] data_pipe  [4];
  logic         valid_pipe [4];
  logic [255:0] noise;
  int           stage;

  function automatic logic [255:0] random_slice();
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) value[32*lane +: 32] = $urandom;
    return value;
  endfunction

  initial begin
    for (int k = 0; k < 4; k++) begin
      data_pipe[k]  = '0;
      valid_pipe[k] = 1'b0;
    end
    noise = random_slice();
  end

  // Writes land before the read of the same edge, so a frame read in the
  // cycle after its write returns the new data.
  always @(posedge clk) begin
    logic [255:0] value;
    if (we === 1'b1) frames[int'(waddr)] = wdata;
    if (re === 1'b1 && frames.exists(int'(raddr))) value = frames[int'(raddr)] ^ flip;
    else value = random_slice();
    for (int k = 3; k > 0; k--) begin
      data_pipe[k]  <= data_pipe[k-1];
      valid_pipe[k] <= valid_pipe[k-1];
    end
    data_pipe[0]  <= value;
    valid_pipe[0] <= (re === 1'b1);
    noise         <= random_slice();
  end

  // data and noise alike stay put for a whole cycle
  always_comb begin
    stage = (latency >= 3'd1 && latency <= 3'd4) ? int'(latency) - 1 : 0;
    rdata = valid_pipe[stage] ? data_pipe[stage] : noise;
  end

endmodule
