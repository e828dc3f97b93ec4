// Predistortion datapath on clk_dpd
//
// Two samples enter every clock and their predistorted values leave exactly 16 clocks later.
// For each branch and lane the magnitude of a lagged sample, or the trap state in the long-term
// memory branch, addresses a gain table, and the interpolated gain multiplies a lagged copy of
// the sample. The branch products are summed, rounded and saturated, and an invalid pair travels
// as zeros and leaves as zero data.
module dpd_datapath #(
  parameter int BRANCHES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cfr_valid,
  input  logic [15:0]               cfr_i0,
  input  logic [15:0]               cfr_q0,
  input  logic [15:0]               cfr_i1,
  input  logic [15:0]               cfr_q1,

  input  logic                      cfg_loaded,
  input  logic                      cfg_bank,
  input  logic [5*BRANCHES-1:0]     cfg_sample_lag,
  input  logic [5*(BRANCHES-1)-1:0] cfg_mag_lag,

  input  logic                      pclk,
  input  logic [BRANCHES-1:0]       tbl_wen,
  input  logic [5:0]                tbl_waddr,
  input  logic [39:0]               tbl_wdata,
  input  logic [39:0]               tbl_wmask,

  output logic                      dac_valid,
  output logic [15:0]               dac_i0,
  output logic [15:0]               dac_q0,
  output logic [15:0]               dac_i1,
  output logic [15:0]               dac_q1
);

  logic [16:0]                    valid_stage;
  logic [1:0][31:0]               sample_e0;
  logic [1:0][14:0]               magnitude_e2;
  logic [1:0][12:0]               level_e2;
  logic [12:0]                    trap_level_e6;
  logic [8:0][1:0][12:0]          level_taps;
  logic [8:0][1:0][31:0]          sample_taps;
  logic                           loaded_e8;
  logic [5*BRANCHES-1:0]          sample_lag_e10;
  logic [1:0][BRANCHES-1:0][29:0] product_i_e13;
  logic [1:0][BRANCHES-1:0][29:0] product_q_e13;
  logic [1:0][15:0]               sample_i_e15;
  logic [1:0][15:0]               sample_q_e15;
  logic [1:0][15:0]               sample_i_e16;
  logic [1:0][15:0]               sample_q_e16;

  // Valid pipeline, bit k is the valid of stage Ek
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[15:0], cfr_valid};
    end
  end

  // Input register, {Q, I} per lane, zero for invalid pairs
  always_ff @(posedge clk) begin
    if (!rst_n || !cfr_valid) begin
      sample_e0 <= '0;
    end else begin
      sample_e0 <= {cfr_q1, cfr_i1, cfr_q0, cfr_i0};
    end
  end

  // Magnitude per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_magnitude
    dpd_magnitude u_magnitude (
      .clk          (clk),
      .sample_i_e0  (sample_e0[lane][15:0]),
      .sample_q_e0  (sample_e0[lane][31:16]),
      .magnitude_e2 (magnitude_e2[lane])
    );

    // Level, table index [12:8] and fraction [7:0]
    assign level_e2[lane] = magnitude_e2[lane][14:2];
  end

  // Trap state
  dpd_trap_state u_trap_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .magnitude_e2  (magnitude_e2),
    .trap_level_e6 (trap_level_e6)
  );

  // Histories
  dpd_index_history u_index_history (
    .clk        (clk),
    .level_e2   (level_e2),
    .level_taps (level_taps)
  );

  dpd_sample_history u_sample_history (
    .clk         (clk),
    .sample_e0   (sample_e0),
    .sample_taps (sample_taps)
  );

  // Loaded bit and sample lags beside the pair
  dpd_config_pipeline #(
    .BRANCHES (BRANCHES)
  ) u_config_pipeline (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid_e6       (valid_stage[6]),
    .valid_e7       (valid_stage[7]),
    .valid_e8       (valid_stage[8]),
    .valid_e9       (valid_stage[9]),
    .cfg_loaded     (cfg_loaded),
    .cfg_sample_lag (cfg_sample_lag),
    .loaded_e8      (loaded_e8),
    .sample_lag_e10 (sample_lag_e10)
  );

  // Branches, the last one indexed by the trap state
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [12:0]        level_e6;
      logic [5:0]         address_e7;
      logic [7:0]         fraction_e8;
      logic [39:0]        table_word;
      logic signed [12:0] gain_i_e11;
      logic signed [12:0] gain_q_e11;
      logic [31:0]        lagged_sample;

      if (branch < BRANCHES - 1) begin : g_magnitude_index
        dpd_lag_select #(
          .WIDTH (13),
          .LANE  (lane)
        ) u_index_select (
          .taps     (level_taps),
          .lag      (cfg_mag_lag[5*branch+:5]),
          .selected (level_e6)
        );
      end else begin : g_trap_index
        assign level_e6 = trap_level_e6;
      end

      dpd_table_address u_table_address (
        .clk         (clk),
        .scan_en     (scan_en),
        .valid_e6    (valid_stage[6]),
        .valid_e7    (valid_stage[7]),
        .bank        (cfg_bank),
        .level_e6    (level_e6),
        .address_e7  (address_e7),
        .fraction_e8 (fraction_e8)
      );

      dpd_gain_table u_table (
        .rclk  (clk),
        .ren   (valid_stage[7]),
        .raddr (address_e7),
        .rdata (table_word),
        .pclk  (pclk),
        .wen   (tbl_wen[branch]),
        .waddr (tbl_waddr),
        .wdata (tbl_wdata),
        .wmask (tbl_wmask)
      );

      dpd_interpolate #(
        .UNLOADED_GAIN_I (branch == 0 ? 12'sd1024 : 12'sd0)
      ) u_interpolate (
        .clk         (clk),
        .scan_en     (scan_en),
        .valid_e8    (valid_stage[8]),
        .valid_e9    (valid_stage[9]),
        .valid_e10   (valid_stage[10]),
        .word        (table_word),
        .fraction_e8 (fraction_e8),
        .loaded_e8   (loaded_e8),
        .gain_i_e11  (gain_i_e11),
        .gain_q_e11  (gain_q_e11)
      );

      dpd_lag_select #(
        .WIDTH (32),
        .LANE  (lane)
      ) u_sample_select (
        .taps     (sample_taps),
        .lag      (sample_lag_e10[5*branch+:5]),
        .selected (lagged_sample)
      );

      dpd_complex_multiply u_complex_multiply (
        .clk           (clk),
        .scan_en       (scan_en),
        .valid_e10     (valid_stage[10]),
        .valid_e11     (valid_stage[11]),
        .valid_e12     (valid_stage[12]),
        .gain_i_e11    (gain_i_e11),
        .gain_q_e11    (gain_q_e11),
        .lagged_sample (lagged_sample),
        .product_i_e13 (product_i_e13[lane][branch]),
        .product_q_e13 (product_q_e13[lane][branch])
      );
    end
  end

  // Branch sum, round and saturate per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_output
    logic signed [31:0] sum_i_e14;
    logic signed [31:0] sum_q_e14;

    dpd_branch_sum #(
      .BRANCHES (BRANCHES)
    ) u_branch_sum (
      .clk           (clk),
      .scan_en       (scan_en),
      .valid_e13     (valid_stage[13]),
      .product_i_e13 (product_i_e13[lane]),
      .product_q_e13 (product_q_e13[lane]),
      .sum_i_e14     (sum_i_e14),
      .sum_q_e14     (sum_q_e14)
    );

    dpd_round_saturate u_round_saturate (
      .clk          (clk),
      .scan_en      (scan_en),
      .valid_e14    (valid_stage[14]),
      .sum_i_e14    (sum_i_e14),
      .sum_q_e14    (sum_q_e14),
      .sample_i_e15 (sample_i_e15[lane]),
      .sample_q_e15 (sample_q_e15[lane])
    );
  end

  // Output registers, zero data for invalid pairs. They stay ungated, so that the data
  // falls to zero on the first invalid pair.
  always_ff @(posedge clk) begin
    if (!rst_n || !valid_stage[15]) begin
      sample_i_e16 <= '0;
      sample_q_e16 <= '0;
    end else begin
      sample_i_e16 <= sample_i_e15;
      sample_q_e16 <= sample_q_e15;
    end
  end

  assign dac_valid = valid_stage[16];
  assign dac_i0 = sample_i_e16[0];
  assign dac_q0 = sample_q_e16[0];
  assign dac_i1 = sample_i_e16[1];
  assign dac_q1 = sample_q_e16[1];

endmodule
