// Two flops behind a clock gate and one ungated, on the clock root mux
module raffia_dpd (clk_dpd, scan_clk, test_mode, scan_en, enable, d, q);
  input clk_dpd, scan_clk, test_mode, scan_en, enable, d;
  output q;
  wire test_mode_n, clk_root, clk_gated, q0, q1, q2;

  INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_clk_dpd_mux (.A1(clk_dpd), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));

  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_root), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_gated), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_gated), .D(q1), .QN(q2));
  BUFx2_ASAP7_75t_R u_out (.A(q2), .Y(q));
endmodule
