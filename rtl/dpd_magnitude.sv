// Magnitude estimate of one lane, max + 3/8 min clipped to 15 bits
module dpd_magnitude (
  input  logic        clk,
  input  logic [15:0] sample_i_e0,
  input  logic [15:0] sample_q_e0,
  output logic [14:0] magnitude_e2
);

  logic [15:0] absolute_i_e1;
  logic [15:0] absolute_q_e1;
  logic        i_is_larger;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [14:0] smaller_three_eighths;
  logic [15:0] estimate;

  // Absolute values, |-32768| = 32768 fits the unsigned result
  always_ff @(posedge clk) begin
    absolute_i_e1 <= sample_i_e0[15] ? -sample_i_e0 : sample_i_e0;
    absolute_q_e1 <= sample_q_e0[15] ? -sample_q_e0 : sample_q_e0;
  end

  // Max + 3/8 min
  assign i_is_larger = absolute_i_e1 >= absolute_q_e1;
  assign larger = i_is_larger ? absolute_i_e1 : absolute_q_e1;
  assign smaller = i_is_larger ? absolute_q_e1 : absolute_i_e1;
  assign smaller_three_eighths = 15'(({2'b00, smaller} + {1'b0, smaller, 1'b0}) >> 3);
  assign estimate = larger + {1'b0, smaller_three_eighths};

  // Clip at 32767, the estimate reaches 45056 at full scale
  always_ff @(posedge clk) begin
    magnitude_e2 <= estimate[15] ? 15'h7fff : estimate[14:0];
  end

endmodule
