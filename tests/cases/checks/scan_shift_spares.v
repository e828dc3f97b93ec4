// The good case with an unused spare group and a used spare flop at the end of chain 1
module raffia_dpd (clk_dpd, pclk, scan_clk, test_mode, scan_en, rst_dpd_n, scan_in, scan_out, d);
  input clk_dpd;
  input pclk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input rst_dpd_n;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire test_mode_n, clk_root, pclk_root, gated, a0, a1, a2, a3, b0, b1, b2;
  wire spare_g00_low, spare_g00_high, spare_g01_low, spare_g01_high;

  INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_clk_dpd_mux (.A1(clk_dpd), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(clk_root));
  AO22x1_ASAP7_75t_R u_pclk_mux (.A1(pclk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(pclk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(d), .SE(scan_en), .GCLK(gated));

  SDFHx1_ASAP7_75t_R a_reg_0 (.CLK(clk_root), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  BUFx2_ASAP7_75t_R hold1 (.A(a0), .Y(a1));
  SDFHx1_ASAP7_75t_SL a_reg_1 (.CLK(gated), .D(a0), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_R a_reg_2 (.CLK(clk_root), .D(a2), .SE(scan_en), .SI(a2), .QN(a3));
  BUFx2_ASAP7_75t_R u_out_0 (.A(a3), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R b_reg_0 (.CLK(pclk_root), .D(rst_dpd_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx2_ASAP7_75t_L b_reg_1 (.CLK(pclk_root), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R spare_g01_sdfh_0 (.CLK(pclk_root), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_R u_out_1 (.A(b2), .Y(scan_out[1]));

  TIELOx1_ASAP7_75t_R spare_g00_tielo_0 (.L(spare_g00_low));
  TIEHIx1_ASAP7_75t_R spare_g00_tiehi_0 (.H(spare_g00_high));
  NAND2x1_ASAP7_75t_R spare_g00_nand2_0 (.A(spare_g00_low), .B(spare_g00_low), .Y());
  INVx1_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_low), .Y());
  SDFHx1_ASAP7_75t_R spare_g00_sdfh_0 (.CLK(spare_g00_low), .D(spare_g00_low), .SE(spare_g00_low), .SI(spare_g00_low), .QN());

  TIELOx1_ASAP7_75t_R spare_g01_tielo_0 (.L(spare_g01_low));
  TIEHIx1_ASAP7_75t_R spare_g01_tiehi_0 (.H(spare_g01_high));
  NOR2x1_ASAP7_75t_R spare_g01_nor2_0 (.A(spare_g01_high), .B(spare_g01_high), .Y());
endmodule
