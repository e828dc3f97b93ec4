// Gate-level stand-in with the top's ports, whose dac_valid flop is cleared in reset
module raffia_dpd (clk_dpd, pclk, scan_clk, rst_dpd_n, presetn, test_mode, scan_en, scan_in, scan_out,
  cfr_valid, cfr_i0, cfr_q0, cfr_i1, cfr_q1, dac_valid, dac_i0, dac_q0, dac_i1, dac_q1,
  apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr);
  input clk_dpd;
  input pclk;
  input scan_clk;
  input rst_dpd_n;
  input presetn;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input cfr_valid;
  input [15:0] cfr_i0;
  input [15:0] cfr_q0;
  input [15:0] cfr_i1;
  input [15:0] cfr_q1;
  output dac_valid;
  output [15:0] dac_i0;
  output [15:0] dac_q0;
  output [15:0] dac_i1;
  output [15:0] dac_q1;
  input [11:0] apb_paddr;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;

  wire zero;
  wire dpd_first_n;
  wire dpd_reset_n;
  wire valid_next;
  wire valid_n;
  wire apb_first_n;

  TIELOx1_ASAP7_75t_R tie (.L(zero));

  DFFHQNx1_ASAP7_75t_R dpd_sync_first (.D(rst_dpd_n), .CLK(clk_dpd), .QN(dpd_first_n));
  DFFHQNx1_ASAP7_75t_R dpd_sync_second (.D(dpd_first_n), .CLK(clk_dpd), .QN(dpd_reset_n));

  AND2x2_ASAP7_75t_L valid_gate (.A(cfr_valid), .B(dpd_reset_n), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R valid_flop (.D(valid_next), .CLK(clk_dpd), .QN(valid_n));
  INVx1_ASAP7_75t_SL valid_inverter (.A(valid_n), .Y(dac_valid));

  DFFHQNx1_ASAP7_75t_R apb_sync_first (.D(presetn), .CLK(pclk), .QN(apb_first_n));
  DFFHQNx1_ASAP7_75t_R apb_sync_second (.D(apb_first_n), .CLK(pclk), .QN(apb_pready));

  assign scan_out = {16{zero}};
  assign dac_i0 = {16{zero}};
  assign dac_q0 = {16{zero}};
  assign dac_i1 = {16{zero}};
  assign dac_q1 = {16{zero}};
  assign apb_prdata = {32{zero}};
  assign apb_pslverr = zero;
endmodule
