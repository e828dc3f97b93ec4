// dac_i0[1] zeroed by dac_valid after its flop
module raffia_dpd (clk, d, valid, dac_valid, dac_i0);
  input clk;
  input [1:0] d;
  input valid;
  output dac_valid;
  output [1:0] dac_i0;
  wire q0, q1, qv, n1;
  DFFHQNx1_ASAP7_75t_R \u_datapath.sample_i_e16[0]$_DFF_P_  (.QN(q0), .CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_R \u_datapath.sample_i_e16[1]$_DFF_P_  (.QN(q1), .CLK(clk), .D(d[1]));
  DFFHQNx1_ASAP7_75t_R \u_datapath.valid_stage[16]$_DFF_P_  (.QN(qv), .CLK(clk), .D(valid));
  INVx1_ASAP7_75t_R u1 (.A(q0), .Y(dac_i0[0]));
  NOR2x1_ASAP7_75t_R u2 (.A(q1), .B(qv), .Y(n1));
  BUFx2_ASAP7_75t_R u3 (.A(n1), .Y(dac_i0[1]));
  INVx1_ASAP7_75t_R u4 (.A(qv), .Y(dac_valid));
endmodule
