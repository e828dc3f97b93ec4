module small(clk, scan_en, scan_in, psel, a, x, w, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input psel;
  input [3:0] a;
  input x;
  input w;
  output [2:0] y;
  output scan_out;
  wire clknet_0;
  wire na0;
  wire na1;
  wire d1;
  wire decode;
  wire read_d;
  wire mask_d;
  wire keep_d;
  wire read_qn;
  wire mask_qn;
  wire keep_qn;
  wire spare_g00_low;
  wire spare_g00_high;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
  INVx1_ASAP7_75t_R _10_ (.A(a[0]),
    .Y(na0));
  INVx1_ASAP7_75t_R _11_ (.A(a[1]),
    .Y(na1));
  AND4x1_ASAP7_75t_R _12_ (.A(a[3]),
    .B(a[2]),
    .C(na1),
    .D(na0),
    .Y(d1));
  AND2x2_ASAP7_75t_R _13_ (.A(d1),
    .B(psel),
    .Y(decode));
  AND2x2_ASAP7_75t_R _14_ (.A(decode),
    .B(x),
    .Y(read_d));
  AND2x2_ASAP7_75t_R _15_ (.A(d1),
    .B(x),
    .Y(mask_d));
  XOR2x2_ASAP7_75t_R _16_ (.A(a[0]),
    .B(w),
    .Y(keep_d));
  SDFHx1_ASAP7_75t_R \read_q$_DFF_P_  (.CLK(clknet_0),
    .D(read_d),
    .QN(read_qn),
    .SE(scan_en),
    .SI(scan_in));
  SDFHx1_ASAP7_75t_R \mask_q$_DFF_P_  (.CLK(clknet_0),
    .D(mask_d),
    .QN(mask_qn),
    .SE(scan_en),
    .SI(read_qn));
  SDFHx1_ASAP7_75t_R \keep_q$_DFF_P_  (.CLK(clknet_0),
    .D(keep_d),
    .QN(keep_qn),
    .SE(scan_en),
    .SI(mask_qn));
  INVx1_ASAP7_75t_R _17_ (.A(read_qn),
    .Y(y[0]));
  INVx1_ASAP7_75t_R _18_ (.A(mask_qn),
    .Y(y[1]));
  INVx1_ASAP7_75t_R _19_ (.A(keep_qn),
    .Y(y[2]));
  BUFx2_ASAP7_75t_R output1 (.A(keep_qn),
    .Y(scan_out));
  TIELOx1_ASAP7_75t_R spare_g00_tielo_0 (.L(spare_g00_low));
  TIEHIx1_ASAP7_75t_R spare_g00_tiehi_0 (.H(spare_g00_high));
  NAND2x1_ASAP7_75t_R spare_g00_nand2_0 (.A(spare_g00_low),
    .B(spare_g00_low));
  NOR2x1_ASAP7_75t_R spare_g00_nor2_0 (.A(spare_g00_high),
    .B(spare_g00_high));
  AOI22x1_ASAP7_75t_R spare_g00_aoi22_0 (.A1(spare_g00_low),
    .A2(spare_g00_low),
    .B1(spare_g00_low),
    .B2(spare_g00_low));
  INVx1_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_low));
  SDFHx1_ASAP7_75t_R spare_g00_sdfh_0 (.CLK(spare_g00_low),
    .D(spare_g00_low),
    .SE(spare_g00_low),
    .SI(spare_g00_low));
endmodule
