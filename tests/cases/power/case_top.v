// written by tests/cases/power/make_power_cases.py
module case_top (core_clk, scan_en, enable, sram_enable, din, q);
  input core_clk;
  input scan_en;
  input enable;
  input sram_enable;
  input [15:0] din;
  output [15:0] q;
  wire gclk;
  wire sram_clock;
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  ICGx1_ASAP7_75t_R u_sram_gate (.CLK(core_clk), .ENA(sram_enable), .SE(scan_en), .GCLK(sram_clock));
  fakeram7_256x256 u_sram (.clk(sram_clock), .ce_in(sram_enable), .we_in(scan_en));
  case_block u_block (.clk(gclk), .d(din), .q(q));
endmodule
