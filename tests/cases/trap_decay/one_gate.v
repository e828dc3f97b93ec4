module small(clk, en, a, b, c, y);
  input clk;
  input en;
  input a;
  input b;
  input c;
  output y;
  wire gclk;
  wire low;
  wire n1;
  wire n2;
  wire n3;
  wire q1;
  wire q2;
  wire q3;
  TIELOx1_ASAP7_75t_R _1_ (
    .L(low)
  );
  ICGx2_ASAP7_75t_R \u_gate.u_icg  (
    .GCLK(gclk),
    .CLK(clk),
    .ENA(en),
    .SE(low)
  );
  OR2x2_ASAP7_75t_R _2_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  XOR2x2_ASAP7_75t_R _3_ (
    .A(q1),
    .B(c),
    .Y(n2)
  );
  NAND2x1_ASAP7_75t_R _4_ (
    .A(n1),
    .B(q2),
    .Y(n3)
  );
  INVx1_ASAP7_75t_R _5_ (
    .A(q3),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (
    .QN(q1),
    .CLK(clk),
    .D(n1)
  );
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (
    .QN(q2),
    .CLK(gclk),
    .D(n2)
  );
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_  (
    .QN(q3),
    .CLK(clk),
    .D(n3)
  );
endmodule
