// Sum of one lane's branch products
module dpd_branch_sum #(
  parameter int BRANCHES = 4
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         valid_e13,
  input  logic [BRANCHES-1:0][29:0]    product_i_e13,
  input  logic [BRANCHES-1:0][29:0]    product_q_e13,
  output logic signed [31:0]           sum_i_e14,
  output logic signed [31:0]           sum_q_e14
);

  logic               clk_e14;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  // Stage clock, valid pairs only
  dpd_clock_gate u_gate_e14 (
    .clk         (clk),
    .enable      (valid_e13),
    .test_enable (scan_en),
    .gated_clk   (clk_e14)
  );

  // Exact sum, 32 bits hold four full-scale products
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      sum_i = sum_i + 32'(signed'(product_i_e13[branch]));
      sum_q = sum_q + 32'(signed'(product_q_e13[branch]));
    end
  end

  always_ff @(posedge clk_e14) begin
    sum_i_e14 <= sum_i;
    sum_q_e14 <= sum_q;
  end

endmodule
