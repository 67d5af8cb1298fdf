// A free spare NAND2 of group g02 with its A input on the tie-low net of group g01
module spares_other_tie (a, clk, scan_en, scan_in, q);
  input a;
  input clk;
  input scan_en;
  input scan_in;
  output q;
  wire f0_qn;
  wire spare_g01_low;
  wire spare_g01_flop0_qn;
  wire spare_g02_low;

  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(f0_qn));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .D(f0_qn), .SE(scan_en), .SI(spare_g01_flop0_qn), .QN(q));

  TIELOx1_ASAP7_75t_R spare_g01_tielo0 (.L(spare_g01_low));
  NAND2x1_ASAP7_75t_R spare_g01_nand20 (.A(spare_g01_low), .B(spare_g01_low));
  SDFHx1_ASAP7_75t_R spare_g01_flop0 (.CLK(clk), .D(spare_g01_low), .SE(scan_en), .SI(f0_qn),
    .QN(spare_g01_flop0_qn));

  TIELOx1_ASAP7_75t_R spare_g02_tielo0 (.L(spare_g02_low));
  NAND2x1_ASAP7_75t_R spare_g02_nand20 (.A(spare_g01_low), .B(spare_g02_low));
  INVx1_ASAP7_75t_R spare_g02_inv0 (.A(spare_g02_low));
endmodule
