// The last flop of chain 0 has its scan enable tied off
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

  INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_clk_dpd_mux (.A1(clk_dpd), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(clk_root));
  AO22x1_ASAP7_75t_R u_pclk_mux (.A1(pclk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(pclk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(d), .SE(scan_en), .GCLK(gated));

  SDFHx1_ASAP7_75t_R a_reg_0 (.CLK(clk_root), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  BUFx2_ASAP7_75t_R hold1 (.A(a0), .Y(a1));
  SDFHx1_ASAP7_75t_SL a_reg_1 (.CLK(gated), .D(a0), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_R a_reg_2 (.CLK(clk_root), .D(d), .SE(test_mode_n), .SI(a2), .QN(a3));
  BUFx2_ASAP7_75t_R u_out_0 (.A(a3), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R b_reg_0 (.CLK(pclk_root), .D(rst_dpd_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx2_ASAP7_75t_L b_reg_1 (.CLK(pclk_root), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R u_out_1 (.A(b1), .Y(scan_out[1]));
endmodule
