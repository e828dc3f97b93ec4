// Input samples delayed to E14, tapped at E6 to E14 for the sample select
module dpd_sample_history (
  input  logic                  clk,
  input  logic [1:0][31:0]      sample_e0,
  output logic [8:0][1:0][31:0] sample_taps
);

  logic [13:0][1:0][31:0] sample_e1_to_e14;

  // Shift one pair per clock, valid or not
  always_ff @(posedge clk) begin
    sample_e1_to_e14 <= {sample_e1_to_e14[12:0], sample_e0};
  end

  // Newest pair first, E6 to E14
  assign sample_taps = sample_e1_to_e14[13:5];

endmodule
