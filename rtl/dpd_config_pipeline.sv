// Loaded bit and sample lags carried from E7 to their use at E8 and E10
//
// The committed bank and magnitude lags act at the E7 select, but the loaded bit is needed again
// when the table word is registered at E9, and the sample lags at the E10 sample select. Both are
// therefore captured at E7 together with the pair and travel with it, so that each pair sees
// exactly one configuration.
module dpd_config_pipeline #(
  parameter int BRANCHES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  valid_e6,
  input  logic                  valid_e7,
  input  logic                  valid_e8,
  input  logic                  valid_e9,
  input  logic                  cfg_loaded,
  input  logic [5*BRANCHES-1:0] cfg_sample_lag,
  output logic                  loaded_e8,
  output logic [5*BRANCHES-1:0] sample_lag_e10
);

  logic                  clk_e7;
  logic                  clk_e8;
  logic                  clk_e9;
  logic                  clk_e10;
  logic                  loaded_e7;
  logic [5*BRANCHES-1:0] sample_lag_e7;
  logic [5*BRANCHES-1:0] sample_lag_e8;
  logic [5*BRANCHES-1:0] sample_lag_e9;

  // Stage clocks, valid pairs only
  dpd_clock_gate u_gate_e7 (
    .clk         (clk),
    .enable      (valid_e6),
    .test_enable (scan_en),
    .gated_clk   (clk_e7)
  );

  dpd_clock_gate u_gate_e8 (
    .clk         (clk),
    .enable      (valid_e7),
    .test_enable (scan_en),
    .gated_clk   (clk_e8)
  );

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

  // Capture with the pair at E7
  always_ff @(posedge clk_e7) begin
    loaded_e7 <= cfg_loaded;
    sample_lag_e7 <= cfg_sample_lag;
  end

  always_ff @(posedge clk_e8) begin
    loaded_e8 <= loaded_e7;
    sample_lag_e8 <= sample_lag_e7;
  end

  always_ff @(posedge clk_e9) begin
    sample_lag_e9 <= sample_lag_e8;
  end

  always_ff @(posedge clk_e10) begin
    sample_lag_e10 <= sample_lag_e9;
  end

endmodule
