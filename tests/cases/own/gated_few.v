// Three flops behind a clock gate and five on the free-running clock
module gated_few (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output [7:0] q;
  wire gated;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_gated_0 (.CLK(gated), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_gated_1 (.CLK(gated), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_gated_2 (.CLK(gated), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_free_0 (.CLK(clk), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_free_1 (.CLK(clk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_free_2 (.CLK(clk), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_free_3 (.CLK(clk), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_free_4 (.CLK(clk), .D(d), .QN(q[7]));
endmodule
