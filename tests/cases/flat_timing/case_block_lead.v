// written by tests/cases/flat_timing/make_flat_cases.py
module case_block (clk, expect_slice, q);
  input clk;
  input [3:0] expect_slice;
  output [3:0] q;
  wire [16:1] clock;
  BUFx2_ASAP7_75t_R u_clock_0 (.A(clk), .Y(clock[1]));
  BUFx2_ASAP7_75t_R u_clock_1 (.A(clock[1]), .Y(clock[2]));
  BUFx2_ASAP7_75t_R u_clock_2 (.A(clock[2]), .Y(clock[3]));
  BUFx2_ASAP7_75t_R u_clock_3 (.A(clock[3]), .Y(clock[4]));
  BUFx2_ASAP7_75t_R u_clock_4 (.A(clock[4]), .Y(clock[5]));
  BUFx2_ASAP7_75t_R u_clock_5 (.A(clock[5]), .Y(clock[6]));
  BUFx2_ASAP7_75t_R u_clock_6 (.A(clock[6]), .Y(clock[7]));
  BUFx2_ASAP7_75t_R u_clock_7 (.A(clock[7]), .Y(clock[8]));
  BUFx2_ASAP7_75t_R u_clock_8 (.A(clock[8]), .Y(clock[9]));
  BUFx2_ASAP7_75t_R u_clock_9 (.A(clock[9]), .Y(clock[10]));
  BUFx2_ASAP7_75t_R u_clock_10 (.A(clock[10]), .Y(clock[11]));
  BUFx2_ASAP7_75t_R u_clock_11 (.A(clock[11]), .Y(clock[12]));
  BUFx2_ASAP7_75t_R u_clock_12 (.A(clock[12]), .Y(clock[13]));
  BUFx2_ASAP7_75t_R u_clock_13 (.A(clock[13]), .Y(clock[14]));
  BUFx2_ASAP7_75t_R u_clock_14 (.A(clock[14]), .Y(clock[15]));
  BUFx2_ASAP7_75t_R u_clock_15 (.A(clock[15]), .Y(clock[16]));
  DFFHQNx1_ASAP7_75t_R u_expect_0 (.CLK(clock[16]), .D(expect_slice[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_expect_1 (.CLK(clock[16]), .D(expect_slice[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_expect_2 (.CLK(clock[16]), .D(expect_slice[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_expect_3 (.CLK(clock[16]), .D(expect_slice[3]), .QN(q[3]));
endmodule
