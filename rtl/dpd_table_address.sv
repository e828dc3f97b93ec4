// Gain table address at E7 and the fraction held beside the table read
module dpd_table_address (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid_e6,
  input  logic        valid_e7,
  input  logic        bank,
  input  logic [12:0] level_e6,
  output logic [5:0]  address_e7,
  output logic [7:0]  fraction_e8
);

  logic       clk_e7;
  logic       clk_e8;
  logic [7:0] fraction_e7;

  // Stage clocks, valid pairs only
  dpd_clock_gate u_gate_e7 (
    .clk         (clk),
    .enable      (valid_e6),
    .test_enable (scan_en),
    .gated_clk   (clk_e7)
  );

  dpd_clock_gate u_gate_e8 (
    .clk         (clk),
    .enable      (valid_e7),
    .test_enable (scan_en),
    .gated_clk   (clk_e8)
  );

  // Bank and index, fraction
  always_ff @(posedge clk_e7) begin
    address_e7 <= {bank, level_e6[12:8]};
    fraction_e7 <= level_e6[7:0];
  end

  // Fraction during the table read
  always_ff @(posedge clk_e8) begin
    fraction_e8 <= fraction_e7;
  end

endmodule
