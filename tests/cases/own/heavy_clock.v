// A clock buffer that drives its flops through a net far too heavy for a 40 ps slew
module heavy_clock (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire leaf;

  BUFx2_ASAP7_75t_R u_root (.A(clk), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(leaf), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(leaf), .D(d), .QN(q1));
endmodule
