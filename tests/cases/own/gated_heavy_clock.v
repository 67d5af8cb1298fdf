// A clock gate that drives its flops through a net far too heavy for a 40 ps slew
module gated_heavy_clock (clk, scan_en, enable, d, q0, q1);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q0;
  output q1;
  wire gated;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(gated), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(gated), .D(d), .QN(q1));
endmodule
