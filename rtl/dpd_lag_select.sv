// 17-to-1 select of a lagged sample or level for one lane
//
// The taps hold nine pairs, newest first, with this lane's own pair in the middle (taps[4]). A lag
// from -8 to +8 picks the sample that many places earlier in the stream, and because a lane-1
// sample is one place later than lane 0, the two lanes map the same lag onto different taps.
module dpd_lag_select #(
  parameter int WIDTH = 13,
  parameter int LANE = 0
) (
  input  logic [8:0][1:0][WIDTH-1:0] taps,
  input  logic signed [4:0]          lag,
  output logic [WIDTH-1:0]           selected
);

  logic [16:0][WIDTH-1:0] candidates;
  logic [4:0]             option;

  // Candidate per lag, option = lag + 8
  for (genvar choice = 0; choice < 17; choice++) begin : g_candidate
    localparam int Offset = LANE + 8 - choice;
    localparam int Pair = Offset >>> 1;
    assign candidates[choice] = taps[4 - Pair][Offset & 1];
  end

  // Codes 17 to 31 never occur, since the register interface refuses such lags. They are
  // folded onto 1 to 15, so that no read falls outside the array.
  assign option = lag + 5'sd8;
  assign selected = option == 5'd16 ? candidates[16] : candidates[option[3:0]];

endmodule
