// Two spare groups: the used NOR2 stays, the free spares go and both chains close over the free flops
module spares_kept (a, b, clk, scan_en, scan_in, y, q);
  input a;
  input b;
  input clk;
  input scan_en;
  input scan_in;
  output y;
  output q;
  wire n1;
  wire f0_qn;
  wire f1_qn;
  wire f1_buffered;
  wire spare_g01_low;
  wire spare_g01_flop0_qn;
  wire spare_g01_flop1_qn;
  wire spare_g02_low;
  wire spare_g02_flop0_qn;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in), .QN(f0_qn));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .D(f0_qn), .SE(scan_en), .SI(spare_g01_flop1_qn), .QN(f1_qn));
  BUFx2_ASAP7_75t_R u_scan_buf (.A(spare_g02_flop0_qn), .Y(f1_buffered));
  SDFHx1_ASAP7_75t_R u_f2 (.CLK(clk), .D(f1_qn), .SE(scan_en), .SI(f1_buffered), .QN(q));

  TIELOx1_ASAP7_75t_R spare_g01_tielo0 (.L(spare_g01_low));
  TIEHIx1_ASAP7_75t_R spare_g01_tiehi0 ();
  NAND2x1_ASAP7_75t_R spare_g01_nand20 (.A(spare_g01_low), .B(spare_g01_low));
  NOR2x1_ASAP7_75t_R spare_g01_nor20 (.A(f0_qn), .B(n1), .Y(y));
  SDFHx1_ASAP7_75t_R spare_g01_flop0 (.CLK(clk), .D(spare_g01_low), .SE(scan_en), .SI(f0_qn),
    .QN(spare_g01_flop0_qn));
  SDFHx1_ASAP7_75t_R spare_g01_flop1 (.CLK(clk), .D(spare_g01_low), .SE(scan_en), .SI(spare_g01_flop0_qn),
    .QN(spare_g01_flop1_qn));

  TIELOx1_ASAP7_75t_R spare_g02_tielo0 (.L(spare_g02_low));
  INVx1_ASAP7_75t_R spare_g02_inv0 (.A(spare_g02_low));
  SDFHx1_ASAP7_75t_R spare_g02_flop0 (.CLK(clk), .D(spare_g02_low), .SE(scan_en), .SI(f1_qn),
    .QN(spare_g02_flop0_qn));
endmodule
