// The patched netlist: the first register takes the AND or c, and the
// second is resynthesized without its buffer.
module block(clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  AND2x2_ASAP7_75t_R _1_ (.A(b), .B(a), .Y(n1));
  OR2x2_ASAP7_75t_R _2_ (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \first$_DFFE_PP_  (.CLK(clk), .D(n2), .QN(y));
  DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk), .D(c), .QN(z));
endmodule
