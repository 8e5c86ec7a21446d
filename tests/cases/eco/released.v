// Small released netlist for the ECO cone tests: two registers, one of them
// fed by an AND of two inputs.
module block(clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire ab;
  wire c_buffered;
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(ab));
  BUFx2_ASAP7_75t_R u_buffer (.A(c), .Y(c_buffered));
  DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk), .D(ab), .QN(y));
  DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk), .D(c_buffered), .QN(z));
endmodule
