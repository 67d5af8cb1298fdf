// A spare NOR2 taken into use on its A input only, with B left on the tie-low net
module spares_partly_used (a, b, clk, scan_en, scan_in, q);
  input a;
  input b;
  input clk;
  input scan_en;
  input scan_in;
  output q;
  wire n1;
  wire f0_qn;
  wire spare_g01_low;
  wire spare_g01_flop0_qn;

  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .D(b), .SE(scan_en), .SI(scan_in), .QN(f0_qn));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(spare_g01_flop0_qn), .QN(q));

  TIELOx1_ASAP7_75t_R spare_g01_tielo0 (.L(spare_g01_low));
  NOR2x1_ASAP7_75t_R spare_g01_nor20 (.A(a), .B(spare_g01_low), .Y(n1));
  NAND2x1_ASAP7_75t_R spare_g01_nand20 (.A(spare_g01_low), .B(spare_g01_low));
  SDFHx1_ASAP7_75t_R spare_g01_flop0 (.CLK(clk), .D(spare_g01_low), .SE(scan_en), .SI(f0_qn),
    .QN(spare_g01_flop0_qn));
endmodule
