// written by tests/cases/flat_timing/make_flat_cases.py
module case_top (core_clk, ce, we, addr, q);
  input core_clk;
  input ce;
  input we;
  input [7:0] addr;
  output [3:0] q;
  wire clock_root;
  wire sram_clock;
  wire [255:0] read_data;
  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(clock_root));
  BUFx4_ASAP7_75t_R u_sram_buffer (.A(clock_root), .Y(sram_clock));
  fakeram7_256x256 u_sram (.clk(sram_clock), .ce_in(ce), .we_in(we), .addr_in(addr),
    .rd_out(read_data));
  case_block u_block (.clk(clock_root), .expect_slice(read_data[3:0]), .q(q));
endmodule
