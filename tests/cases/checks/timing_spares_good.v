// The good case with a spare group, whose flop has every input tied
module raffia_dpd (clk_dpd, pclk, scan_clk, test_mode, scan_en, d, q);
  input clk_dpd, pclk, scan_clk, test_mode, scan_en, d;
  output q;
  wire test_mode_n, clk_root, pclk_root, clk_leaf, pclk_leaf;
  wire t0, t0_next, q1, q2, q3, p0;

  INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_clk_dpd_mux (.A1(clk_dpd), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(clk_root));
  AO22x1_ASAP7_75t_R u_pclk_mux (.A1(pclk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(pclk_root));
  BUFx4_ASAP7_75t_R u_clk_leaf (.A(clk_root), .Y(clk_leaf));
  BUFx4_ASAP7_75t_R u_pclk_leaf (.A(pclk_root), .Y(pclk_leaf));

  SDFHx1_ASAP7_75t_R trap_state_reg_0 (.CLK(clk_leaf), .D(t0_next), .SE(scan_en), .SI(d), .QN(t0));
  XOR2xp5_ASAP7_75t_R u_decay (.A(t0), .B(d), .Y(t0_next));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk_leaf), .D(t0), .SE(scan_en), .SI(t0), .QN(q1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk_leaf), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R r3 (.CLK(clk_root), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_R p0_reg (.CLK(pclk_leaf), .D(d), .SE(scan_en), .SI(q3), .QN(p0));
  BUFx2_ASAP7_75t_R u_out (.A(p0), .Y(q));

  // spare group
  wire spare_g00_low, spare_g00_high;
  TIELOx1_ASAP7_75t_R spare_g00_tielo_0 (.L(spare_g00_low));
  TIEHIx1_ASAP7_75t_R spare_g00_tiehi_0 (.H(spare_g00_high));
  NAND2x1_ASAP7_75t_R spare_g00_nand2_0 (.A(spare_g00_low), .B(spare_g00_low), .Y());
  NOR2x1_ASAP7_75t_R spare_g00_nor2_0 (.A(spare_g00_high), .B(spare_g00_high), .Y());
  BUFx4_ASAP7_75t_R spare_g00_buf_0 (.A(spare_g00_low), .Y());
  SDFHx1_ASAP7_75t_R spare_g00_sdfh_0 (.CLK(spare_g00_low), .D(spare_g00_low), .SE(spare_g00_low), .SI(spare_g00_low), .QN());
endmodule
