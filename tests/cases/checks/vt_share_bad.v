// Three SLVT cells of nine
module raffia_dpd (a, b, y);
  input a, b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R u3 (.A(n2), .B(b), .Y(n3));
  NAND2xp5_ASAP7_75t_SL u4 (.A(n3), .B(b), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL \u_datapath.u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R u8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u9 (.A(n8), .Y(y));
  fakeregfile_64x64 u_macro ();
endmodule
