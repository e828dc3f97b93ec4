// Raffia-DPD, two-lane predistortion actuator
//
// The datapath predistorts two samples per clk_dpd cycle with a fixed latency of 16 clocks, reading
// its gain tables from the active bank. The APB registers on pclk write the shadow bank and commit
// new lags with a bank swap, which a toggle handshake carries to the clk_dpd side. In scan, test_mode
// puts scan_clk on both clock roots and holds both internal resets inactive.
module raffia_dpd #(
  parameter int BRANCHES = 4
) (
  input  logic        clk_dpd,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_dpd_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  // Read by nothing until the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        cfr_valid,
  input  logic [15:0] cfr_i0,
  input  logic [15:0] cfr_q0,
  input  logic [15:0] cfr_i1,
  input  logic [15:0] cfr_q1,
  output logic        dac_valid,
  output logic [15:0] dac_i0,
  output logic [15:0] dac_q0,
  output logic [15:0] dac_i1,
  output logic [15:0] dac_q1,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  logic                      clk_dpd_root;
  logic                      pclk_root;
  logic                      dpd_rst_n;
  logic                      apb_rst_n;

  logic                      commit_req;
  logic                      commit_ack;
  logic                      committed_loaded;
  logic                      committed_bank;
  logic [5*BRANCHES-1:0]     committed_sample_lag;
  logic [5*(BRANCHES-1)-1:0] committed_mag_lag;

  logic                      cfg_loaded;
  logic                      cfg_bank;
  logic [5*BRANCHES-1:0]     cfg_sample_lag;
  logic [5*(BRANCHES-1)-1:0] cfg_mag_lag;

  logic [BRANCHES-1:0]       tbl_wen;
  logic [5:0]                tbl_waddr;
  logic [39:0]               tbl_wdata;
  logic [39:0]               tbl_wmask;

  // Clock roots
  dpd_clock_mux u_clk_dpd_mux (
    .clk_func    (clk_dpd),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (clk_dpd_root)
  );

  dpd_clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (pclk_root)
  );

  // Reset synchronizers
  dpd_reset_sync u_rst_dpd_sync (
    .clk       (clk_dpd_root),
    .rst_pin_n (rst_dpd_n),
    .test_mode (test_mode),
    .rst_n     (dpd_rst_n)
  );

  dpd_reset_sync u_prst_sync (
    .clk       (pclk_root),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // APB registers
  dpd_apb_regs #(
    .BRANCHES (BRANCHES)
  ) u_apb_regs (
    .clk                  (pclk_root),
    .rst_n                (apb_rst_n),
    .scan_en              (scan_en),
    .paddr                (apb_paddr),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .commit_req           (commit_req),
    .commit_ack           (commit_ack),
    .committed_loaded     (committed_loaded),
    .committed_bank       (committed_bank),
    .committed_sample_lag (committed_sample_lag),
    .committed_mag_lag    (committed_mag_lag),
    .tbl_wen              (tbl_wen),
    .tbl_waddr            (tbl_waddr),
    .tbl_wdata            (tbl_wdata),
    .tbl_wmask            (tbl_wmask)
  );

  // Configuration on clk_dpd
  dpd_config_sync #(
    .BRANCHES (BRANCHES)
  ) u_config_sync (
    .clk                  (clk_dpd_root),
    .presetn              (presetn),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .commit_req           (commit_req),
    .commit_ack           (commit_ack),
    .committed_loaded     (committed_loaded),
    .committed_bank       (committed_bank),
    .committed_sample_lag (committed_sample_lag),
    .committed_mag_lag    (committed_mag_lag),
    .cfg_loaded           (cfg_loaded),
    .cfg_bank             (cfg_bank),
    .cfg_sample_lag       (cfg_sample_lag),
    .cfg_mag_lag          (cfg_mag_lag)
  );

  // Datapath
  dpd_datapath #(
    .BRANCHES (BRANCHES)
  ) u_datapath (
    .clk            (clk_dpd_root),
    .rst_n          (dpd_rst_n),
    .scan_en        (scan_en),
    .cfr_valid      (cfr_valid),
    .cfr_i0         (cfr_i0),
    .cfr_q0         (cfr_q0),
    .cfr_i1         (cfr_i1),
    .cfr_q1         (cfr_q1),
    .cfg_loaded     (cfg_loaded),
    .cfg_bank       (cfg_bank),
    .cfg_sample_lag (cfg_sample_lag),
    .cfg_mag_lag    (cfg_mag_lag),
    .pclk           (pclk_root),
    .tbl_wen        (tbl_wen),
    .tbl_waddr      (tbl_waddr),
    .tbl_wdata      (tbl_wdata),
    .tbl_wmask      (tbl_wmask),
    .dac_valid      (dac_valid),
    .dac_i0         (dac_i0),
    .dac_q0         (dac_q0),
    .dac_i1         (dac_i1),
    .dac_q1         (dac_q1)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
