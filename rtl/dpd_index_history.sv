// Magnitude levels of the pairs at E2 to E10, for the index select
module dpd_index_history (
  input  logic                  clk,
  input  logic [1:0][12:0]      level_e2,
  output logic [8:0][1:0][12:0] level_taps
);

  logic [7:0][1:0][12:0] level_e3_to_e10;

  // Shift one pair per clock, valid or not
  always_ff @(posedge clk) begin
    level_e3_to_e10 <= {level_e3_to_e10[6:0], level_e2};
  end

  // Newest pair first
  assign level_taps = {level_e3_to_e10, level_e2};

endmodule
