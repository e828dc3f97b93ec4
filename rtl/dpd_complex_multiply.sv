// Interpolated gain times lagged sample, complex, in two stages
//
// The lagged sample from the E10 select is registered at E11 beside the multipliers. E12 holds
// the real and the imaginary part of the product in carry-save form, each from one adder tree
// over both of its real products, and E13 adds each sum and carry pair at full width.
module dpd_complex_multiply (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid_e10,
  input  logic               valid_e11,
  input  logic               valid_e12,
  input  logic signed [12:0] gain_i_e11,
  input  logic signed [12:0] gain_q_e11,
  input  logic [31:0]        lagged_sample,
  output logic signed [29:0] product_i_e13,
  output logic signed [29:0] product_q_e13
);

  logic               clk_e11;
  logic               clk_e12;
  logic               clk_e13;
  logic signed [15:0] sample_i_e11;
  logic signed [15:0] sample_q_e11;
  logic [29:0]        real_sum;
  logic [29:0]        real_carry;
  logic [29:0]        imaginary_sum;
  logic [29:0]        imaginary_carry;
  logic [29:0]        real_sum_e12;
  logic [29:0]        real_carry_e12;
  logic [29:0]        imaginary_sum_e12;
  logic [29:0]        imaginary_carry_e12;

  // Stage clocks, valid pairs only
  dpd_clock_gate u_gate_e11 (
    .clk         (clk),
    .enable      (valid_e10),
    .test_enable (scan_en),
    .gated_clk   (clk_e11)
  );

  dpd_clock_gate u_gate_e12 (
    .clk         (clk),
    .enable      (valid_e11),
    .test_enable (scan_en),
    .gated_clk   (clk_e12)
  );

  dpd_clock_gate u_gate_e13 (
    .clk         (clk),
    .enable      (valid_e12),
    .test_enable (scan_en),
    .gated_clk   (clk_e13)
  );

  // Lagged sample, {Q, I}
  always_ff @(posedge clk_e11) begin
    sample_i_e11 <= lagged_sample[15:0];
    sample_q_e11 <= lagged_sample[31:16];
  end

  // Real part, gain I * sample I - gain Q * sample Q
  dpd_product_tree #(
    .SUBTRACT (1'b1)
  ) u_real_tree (
    .gain_a   (gain_i_e11),
    .sample_a (sample_i_e11),
    .gain_b   (gain_q_e11),
    .sample_b (sample_q_e11),
    .sum      (real_sum),
    .carry    (real_carry)
  );

  // Imaginary part, gain I * sample Q + gain Q * sample I
  dpd_product_tree #(
    .SUBTRACT (1'b0)
  ) u_imaginary_tree (
    .gain_a   (gain_i_e11),
    .sample_a (sample_q_e11),
    .gain_b   (gain_q_e11),
    .sample_b (sample_i_e11),
    .sum      (imaginary_sum),
    .carry    (imaginary_carry)
  );

  always_ff @(posedge clk_e12) begin
    real_sum_e12 <= real_sum;
    real_carry_e12 <= real_carry;
    imaginary_sum_e12 <= imaginary_sum;
    imaginary_carry_e12 <= imaginary_carry;
  end

  // Carry-propagate adds, exact modulo 2^30
  always_ff @(posedge clk_e13) begin
    product_i_e13 <= real_sum_e12 + real_carry_e12;
    product_q_e13 <= imaginary_sum_e12 + imaginary_carry_e12;
  end

endmodule
