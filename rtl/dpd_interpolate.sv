// Linear interpolation of one branch's gain between two table entries
//
// The table word arrives after the E8 edge and is registered at E9 with its fraction. Until the
// first commit it is replaced there by a gain of 1.0 in branch 0 and zero elsewhere, with zero
// slope, so that the block passes samples through. E10 holds the fraction times each slope
// (unsigned by signed), and E11 adds that product, shifted down by 8 bits with floor rounding,
// to the gain.
module dpd_interpolate #(
  parameter logic signed [11:0] UNLOADED_GAIN_I = 12'sd0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid_e8,
  input  logic               valid_e9,
  input  logic               valid_e10,
  input  logic [39:0]        word,
  input  logic [7:0]         fraction_e8,
  input  logic               loaded_e8,
  output logic signed [12:0] gain_i_e11,
  output logic signed [12:0] gain_q_e11
);

  logic               clk_e9;
  logic               clk_e10;
  logic               clk_e11;
  logic [39:0]        unloaded_word;
  logic [39:0]        word_e9;
  logic [7:0]         fraction_e9;
  logic signed [8:0]  fraction;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic signed [11:0] gain_i_e10;
  logic signed [11:0] gain_q_e10;
  logic signed [15:0] step_i_e10;
  logic signed [15:0] step_q_e10;

  // Stage clocks, valid pairs only
  dpd_clock_gate u_gate_e9 (
    .clk         (clk),
    .enable      (valid_e8),
    .test_enable (scan_en),
    .gated_clk   (clk_e9)
  );

  dpd_clock_gate u_gate_e10 (
    .clk         (clk),
    .enable      (valid_e9),
    .test_enable (scan_en),
    .gated_clk   (clk_e10)
  );

  dpd_clock_gate u_gate_e11 (
    .clk         (clk),
    .enable      (valid_e10),
    .test_enable (scan_en),
    .gated_clk   (clk_e11)
  );

  // Table word, fixed until the first commit. The select sits after the macro, where the stage
  // has time to spare, rather than ahead of the slope multipliers.
  assign unloaded_word = {28'd0, UNLOADED_GAIN_I};

  always_ff @(posedge clk_e9) begin
    word_e9 <= loaded_e8 ? word : unloaded_word;
    fraction_e9 <= fraction_e8;
  end

  // Fraction times slope, the product fits 16 bits
  assign fraction = {1'b0, fraction_e9};
  assign step_i = 16'(fraction * 17'(signed'(word_e9[31:24])));
  assign step_q = 16'(fraction * 17'(signed'(word_e9[39:32])));

  always_ff @(posedge clk_e10) begin
    gain_i_e10 <= word_e9[11:0];
    gain_q_e10 <= word_e9[23:12];
    step_i_e10 <= step_i;
    step_q_e10 <= step_q;
  end

  // Interpolated gain, 13 bits
  always_ff @(posedge clk_e11) begin
    gain_i_e11 <= 13'(gain_i_e10) + 13'(step_i_e10 >>> 8);
    gain_q_e11 <= 13'(gain_q_e10) + 13'(step_q_e10 >>> 8);
  end

endmodule
