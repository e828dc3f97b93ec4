// Trap-state tracker for the long-term memory branch
//
// The trap state T (16 integer and 10 fraction bits) jumps to the larger lane magnitude of the
// pair at E2 when that exceeds it, and otherwise decays by T >> 10, which is a time constant of
// about 1 us. Its integer part is then delayed to E6 beside its pair and split into a table index
// and fraction exactly like a magnitude.
module dpd_trap_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][14:0] magnitude_e2,
  output logic [12:0]      trap_level_e6
);

  logic [25:0] trap_state;
  logic [14:0] peak;
  logic [25:0] decayed;
  logic [12:0] trap_level_e4;
  logic [12:0] trap_level_e5;

  // Larger lane magnitude
  assign peak = magnitude_e2[0] > magnitude_e2[1] ? magnitude_e2[0] : magnitude_e2[1];

  // Decay by a 1024th
  assign decayed = trap_state - {10'd0, trap_state[25:10]};

  // Compare, decay and select must settle in one clock, so this loop has no multicycle path.
  // The jump value has no fraction bits, so comparing against the integer part alone is exact.
  // Invalid pairs enter as zero and can never raise T, so the compare needs no valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trap_state <= '0;
    end else if ({1'b0, peak} > trap_state[25:10]) begin
      trap_state <= {1'b0, peak, 10'd0};
    end else begin
      trap_state <= decayed;
    end
  end

  // Integer part [14:2] to E6
  always_ff @(posedge clk) begin
    trap_level_e4 <= trap_state[24:12];
    trap_level_e5 <= trap_level_e4;
    trap_level_e6 <= trap_level_e5;
  end

endmodule
