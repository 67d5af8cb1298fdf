// A free spare flop whose QN reaches the next scan input and, through a buffer, a NAND2
module spares_flop_read (a, clk, scan_en, scan_in, y, q);
  input a;
  input clk;
  input scan_en;
  input scan_in;
  output y;
  output q;
  wire f0_qn;
  wire n1;
  wire spare_g01_low;
  wire spare_g01_flop0_qn;

  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(f0_qn));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .D(f0_qn), .SE(scan_en), .SI(spare_g01_flop0_qn), .QN(q));
  BUFx2_ASAP7_75t_R u_buf (.A(spare_g01_flop0_qn), .Y(n1));
  NAND2x1_ASAP7_75t_R u_nand (.A(n1), .B(a), .Y(y));

  TIELOx1_ASAP7_75t_R spare_g01_tielo0 (.L(spare_g01_low));
  NAND2x1_ASAP7_75t_R spare_g01_nand20 (.A(spare_g01_low), .B(spare_g01_low));
  SDFHx1_ASAP7_75t_R spare_g01_flop0 (.CLK(clk), .D(spare_g01_low), .SE(scan_en), .SI(f0_qn),
    .QN(spare_g01_flop0_qn));
endmodule
