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
  wire low;
  wire z;
  wire d1b;
  wire ndecode;
  wire either;
  wire read_d;
  wire mask_d;
  wire keep_d;
  wire read_qn;
  wire mask_qn;
  wire keep_qn;
  TIELOx1_ASAP7_75t_L _30_ (
    .L(low)
  );
  BUFx2_ASAP7_75t_L _31_ (
    .Y(scan_out),
    .A(low)
  );
  NOR2x1_ASAP7_75t_R _20_ (
    .Y(z),
    .A(a[0]),
    .B(a[1])
  );
  AND3x1_ASAP7_75t_R _21_ (
    .Y(d1b),
    .A(a[3]),
    .B(a[2]),
    .C(z)
  );
  NAND2x1_ASAP7_75t_R _22_ (
    .Y(ndecode),
    .A(d1b),
    .B(psel)
  );
  NOR2x1_ASAP7_75t_R _23_ (
    .Y(either),
    .A(x),
    .B(w)
  );
  NOR2x1_ASAP7_75t_R _29_ (
    .Y(read_d),
    .A(ndecode),
    .B(either)
  );
  AND2x2_ASAP7_75t_R _24_ (
    .Y(mask_d),
    .A(d1b),
    .B(w)
  );
  XOR2x2_ASAP7_75t_R _25_ (
    .Y(keep_d),
    .A(a[0]),
    .B(w)
  );
  DFFHQNx1_ASAP7_75t_R \read_q$_DFF_P_  (
    .QN(read_qn),
    .CLK(clk),
    .D(read_d)
  );
  DFFHQNx1_ASAP7_75t_R \mask_q$_DFF_P_  (
    .QN(mask_qn),
    .CLK(clk),
    .D(mask_d)
  );
  DFFHQNx1_ASAP7_75t_R \keep_q$_DFF_P_  (
    .QN(keep_qn),
    .CLK(clk),
    .D(keep_d)
  );
  INVx1_ASAP7_75t_R _26_ (
    .Y(y[0]),
    .A(read_qn)
  );
  INVx1_ASAP7_75t_R _27_ (
    .Y(y[1]),
    .A(mask_qn)
  );
  INVx1_ASAP7_75t_R _28_ (
    .Y(y[2]),
    .A(keep_qn)
  );
endmodule
