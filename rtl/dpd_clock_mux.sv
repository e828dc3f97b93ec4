// Clock root mux between the functional and the scan clock

module dpd_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // Kit cells by name, so that synthesis keeps the mux as one fixed cell
  // at the root of the tree. The kit has no MUX2.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
