// written by tests/cases/flat_timing/make_flat_cases.py
module case_block (clk, expect_slice, q);
  input clk;
  input [3:0] expect_slice;
  output [3:0] q;
  wire [2:1] clock;
  BUFx2_ASAP7_75t_R u_clock_0 (.A(clk), .Y(clock[1]));
  BUFx2_ASAP7_75t_R u_clock_1 (.A(clock[1]), .Y(clock[2]));
  DFFHQNx1_ASAP7_75t_R u_expect_0 (.CLK(clock[2]), .D(expect_slice[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_expect_1 (.CLK(clock[2]), .D(expect_slice[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_expect_2 (.CLK(clock[2]), .D(expect_slice[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_expect_3 (.CLK(clock[2]), .D(expect_slice[3]), .QN(q[3]));
endmodule
