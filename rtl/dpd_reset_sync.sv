// Reset pin synchronizer, held inactive in scan

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  dpd_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (synced_n)
  );

  // Forced inactive in scan, or a zero shifted through the second stage
  // would reset the whole domain in the middle of a shift.
  assign rst_n = synced_n | test_mode;

endmodule
