// Commit handshake on clk_dpd and the clk_dpd copy of the committed word
//
// The request toggle from the pclk side passes a two-flop synchronizer, and the edge where it differs
// from the acknowledge flop loads the copy from the pclk-domain word and toggles the acknowledge back.
// The word is held while the commit is pending, so it is stable whenever the copy loads. presetn has
// its own synchronizer in this domain, which clears the copy and the handshake on one edge.
module dpd_config_sync #(
  parameter int BRANCHES = 4
) (
  input  logic                      clk,
  input  logic                      presetn,
  input  logic                      test_mode,
  input  logic                      scan_en,

  input  logic                      commit_req,
  output logic                      commit_ack,
  input  logic                      committed_loaded,
  input  logic                      committed_bank,
  input  logic [5*BRANCHES-1:0]     committed_sample_lag,
  input  logic [5*(BRANCHES-1)-1:0] committed_mag_lag,

  output logic                      cfg_loaded,
  output logic                      cfg_bank,
  output logic [5*BRANCHES-1:0]     cfg_sample_lag,
  output logic [5*(BRANCHES-1)-1:0] cfg_mag_lag
);

  logic rst_n;
  logic req_synced;
  logic load;
  logic copy_clk;

  // Configuration reset
  dpd_reset_sync u_cfg_rst_sync (
    .clk       (clk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // Request edge and acknowledge
  dpd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (req_synced)
  );

  assign load = req_synced ^ commit_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= req_synced;
    end
  end

  // Committed copy
  dpd_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      cfg_bank <= 1'b0;
      cfg_sample_lag <= '0;
      cfg_mag_lag <= '0;
    end else begin
      cfg_loaded <= committed_loaded;
      cfg_bank <= committed_bank;
      cfg_sample_lag <= committed_sample_lag;
      cfg_mag_lag <= committed_mag_lag;
    end
  end

  // Qualified crossing, the word settles at least one clock ahead of its load. The pin is in the
  // disable condition because the synchronized reset is undefined for two edges after power-up.
  property word_stable_at_load;
    @(posedge clk) disable iff (!presetn || !rst_n)
      load |-> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag});
  endproperty

  assert property (word_stable_at_load);

endmodule
