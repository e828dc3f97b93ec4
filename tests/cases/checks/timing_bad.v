// A leaf behind fourteen buffers and a flop clocked around the scan mux
module raffia_dpd (clk_dpd, pclk, scan_clk, test_mode, scan_en, d, q);
  input clk_dpd, pclk, scan_clk, test_mode, scan_en, d;
  output q;
  wire test_mode_n, clk_root, pclk_root, clk_leaf, pclk_leaf;
  wire t0, t0_next, q1, q2, q3, p0;
  wire late_0, late_1, late_2, late_3, late_4, late_5, late_6, late_7, late_8, late_9, late_10, late_11, late_12, late_13, late_14;

  INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_clk_dpd_mux (.A1(clk_dpd), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(clk_root));
  AO22x1_ASAP7_75t_R u_pclk_mux (.A1(pclk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(pclk_root));
  BUFx4_ASAP7_75t_R u_clk_leaf (.A(clk_root), .Y(clk_leaf));
  BUFx4_ASAP7_75t_R u_late_root (.A(clk_root), .Y(late_0));
  BUFx2_ASAP7_75t_R u_delay_0 (.A(late_0), .Y(late_1));
  BUFx2_ASAP7_75t_R u_delay_1 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(late_5), .Y(late_6));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(late_6), .Y(late_7));
  BUFx2_ASAP7_75t_R u_delay_7 (.A(late_7), .Y(late_8));
  BUFx2_ASAP7_75t_R u_delay_8 (.A(late_8), .Y(late_9));
  BUFx2_ASAP7_75t_R u_delay_9 (.A(late_9), .Y(late_10));
  BUFx2_ASAP7_75t_R u_delay_10 (.A(late_10), .Y(late_11));
  BUFx2_ASAP7_75t_R u_delay_11 (.A(late_11), .Y(late_12));
  BUFx2_ASAP7_75t_R u_delay_12 (.A(late_12), .Y(late_13));
  BUFx2_ASAP7_75t_R u_delay_13 (.A(late_13), .Y(late_14));
  BUFx4_ASAP7_75t_R u_pclk_leaf (.A(pclk_root), .Y(pclk_leaf));

  SDFHx1_ASAP7_75t_R trap_state_reg_0 (.CLK(clk_leaf), .D(t0_next), .SE(scan_en), .SI(d), .QN(t0));
  XOR2xp5_ASAP7_75t_R u_decay (.A(t0), .B(d), .Y(t0_next));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk_leaf), .D(t0), .SE(scan_en), .SI(t0), .QN(q1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(late_14), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R r3 (.CLK(clk_dpd), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_R p0_reg (.CLK(pclk_leaf), .D(d), .SE(scan_en), .SI(q3), .QN(p0));
  BUFx2_ASAP7_75t_R u_out (.A(p0), .Y(q));
endmodule
