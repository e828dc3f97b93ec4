// Round half up and saturate one lane's sum to a 16-bit sample
module dpd_round_saturate (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid_e14,
  input  logic signed [31:0] sum_i_e14,
  input  logic signed [31:0] sum_q_e14,
  output logic signed [15:0] sample_i_e15,
  output logic signed [15:0] sample_q_e15
);

  logic clk_e15;

  // Sums stay below 2^30 in size, so adding the half LSB cannot overflow 32 bits
  function automatic logic signed [15:0] round_saturate(input logic signed [31:0] sum);
    logic signed [21:0] rounded;
    rounded = 22'((sum + 32'sd512) >>> 10);
    if (rounded > 22'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -22'sd32768) begin
      return 16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // Stage clock, valid pairs only
  dpd_clock_gate u_gate_e15 (
    .clk         (clk),
    .enable      (valid_e14),
    .test_enable (scan_en),
    .gated_clk   (clk_e15)
  );

  always_ff @(posedge clk_e15) begin
    sample_i_e15 <= round_saturate(sum_i_e14);
    sample_q_e15 <= round_saturate(sum_q_e14);
  end

endmodule
