// APB3 registers, commit handshake and table write drivers on pclk
//
// Every transfer is judged at the end of its setup phase, and the error flag and read data wait in
// flops for the access phase, whose edge performs the write only if no error was found. COMMIT copies
// the shadow lags into the committed word, swaps the bank and toggles a request to the clk_dpd side,
// and the commit stays pending until the acknowledge toggle comes back. A table write is registered at
// the access edge and taken by both lanes' macros of its branch on the following falling edge.
module dpd_apb_regs #(
  parameter int BRANCHES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Byte offset and data bits 31:24 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               paddr,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [31:0]               pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  output logic                      commit_req,
  input  logic                      commit_ack,
  output logic                      committed_loaded,
  output logic                      committed_bank,
  output logic [5*BRANCHES-1:0]     committed_sample_lag,
  output logic [5*(BRANCHES-1)-1:0] committed_mag_lag,

  output logic [BRANCHES-1:0]       tbl_wen,
  output logic [5:0]                tbl_waddr,
  output logic [39:0]               tbl_wdata,
  output logic [39:0]               tbl_wmask
);

  localparam logic [23:0] BLOCK_CODE = 24'h524450;

  logic [9:0]                      word;
  logic                            id_select;
  logic                            status_select;
  logic                            commit_select;
  logic [BRANCHES-1:0]             lag_select;
  logic [BRANCHES-1:0]             table_select;
  logic                            mapped;
  logic                            lags_in_range;
  logic                            write_refused;
  logic                            error;
  logic [BRANCHES-1:0][12:0]       lag_readback;
  logic [31:0]                     read_value;

  logic                            ack_synced;
  logic                            pending;
  logic                            transfer_open;
  logic                            access_write;
  logic                            lag_write;
  logic                            commit_write;
  logic                            table_write;

  logic                            lag_clk;
  logic                            commit_clk;
  logic                            table_clk;
  logic [BRANCHES-1:0][4:0]        shadow_sample_lag;
  logic [BRANCHES-2:0][4:0]        shadow_mag_lag;
  logic [23:0]                     table_data;
  logic                            slope_write;

  // Signed 5-bit lag field within -8..+8
  function automatic logic lag_in_range(input logic [4:0] value);
    if (value[4]) begin
      return value[3];
    end
    return value[3:0] <= 4'd8;
  endfunction

  // Address decode
  assign word = paddr[11:2];
  assign id_select = word == 10'd0;
  assign status_select = word == 10'd1;
  assign commit_select = word == 10'd2;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_decode
    assign lag_select[b] = word == 10'(4 + b);
    assign table_select[b] = paddr[11:8] == 4'(4 + b);
  end

  assign mapped = id_select | status_select | commit_select | (|lag_select) | (|table_select);

  // Commit handshake
  dpd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (commit_ack),
    .q   (ack_synced)
  );

  assign pending = commit_req ^ ack_synced;

  // Transfer outcome
  assign lags_in_range = lag_in_range(pwdata[4:0]) & (lag_in_range(pwdata[12:8]) | lag_select[BRANCHES-1]);
  assign write_refused = pending | id_select | status_select | ((|lag_select) & ~lags_in_range);
  assign error = ~mapped | (pwrite & write_refused);

  // Read data
  for (genvar b = 0; b < BRANCHES - 1; b++) begin : g_lag_readback
    assign lag_readback[b] = {shadow_mag_lag[b], 3'd0, shadow_sample_lag[b]};
  end

  assign lag_readback[BRANCHES-1] = {8'd0, shadow_sample_lag[BRANCHES-1]};

  always_comb begin
    read_value = '0;
    if (id_select) begin
      read_value = {BLOCK_CODE, 8'(BRANCHES)};
    end
    if (status_select) begin
      read_value = {29'd0, committed_loaded, pending, committed_bank};
    end
    for (int b = 0; b < BRANCHES; b++) begin
      if (lag_select[b]) begin
        read_value = {19'd0, lag_readback[b]};
      end
    end
  end

  // Decision flops for the access phase. The pclk domain stalls transfers with pready low while in
  // reset, so the decision is also taken in every wait state, from the registers' reset values.
  assign pready = rst_n;
  assign transfer_open = psel & ~(penable & pready);

  always_ff @(posedge clk) begin
    if (transfer_open) begin
      pslverr <= error;
      prdata <= pwrite ? '0 : read_value;
    end else begin
      pslverr <= 1'b0;
      prdata <= '0;
    end
  end

  // Access edge
  assign access_write = psel & penable & pready & pwrite & ~pslverr;
  assign lag_write = access_write & (|lag_select);
  assign commit_write = access_write & commit_select & pwdata[0];
  assign table_write = access_write & (|table_select);

  // Shadow lags
  dpd_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (lag_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      if (!rst_n) begin
        shadow_sample_lag[b] <= '0;
      end else if (lag_select[b]) begin
        shadow_sample_lag[b] <= pwdata[4:0];
      end
    end
    for (int b = 0; b < BRANCHES - 1; b++) begin
      if (!rst_n) begin
        shadow_mag_lag[b] <= '0;
      end else if (lag_select[b]) begin
        shadow_mag_lag[b] <= pwdata[12:8];
      end
    end
  end

  // Committed word and request toggle
  dpd_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      committed_loaded <= 1'b0;
      committed_bank <= 1'b0;
      committed_sample_lag <= '0;
      committed_mag_lag <= '0;
      commit_req <= 1'b0;
    end else begin
      committed_loaded <= 1'b1;
      committed_bank <= ~committed_bank;
      committed_sample_lag <= shadow_sample_lag;
      committed_mag_lag <= shadow_mag_lag;
      commit_req <= ~commit_req;
    end
  end

  // Table write enables, high for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wen <= '0;
    end else begin
      tbl_wen <= table_select & {BRANCHES{table_write}};
    end
  end

  // Table write address, data and mask
  dpd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_waddr <= {~committed_bank, paddr[7:3]};
    table_data <= pwdata[23:0];
    slope_write <= paddr[2];
  end

  // GAIN data lies in word bits 23:0 and SLOPE data in 39:24. Both copies are driven from the same
  // flops, and the mask picks the one that is written.
  assign tbl_wdata = {table_data[15:0], table_data};
  assign tbl_wmask = {{16{slope_write}}, {24{~slope_write}}};

  // Handshake invariants
  property word_held_while_pending;
    @(posedge clk) disable iff (!rst_n)
      pending |=> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag});
  endproperty

  property write_enable_one_cycle;
    @(posedge clk) disable iff (!rst_n)
      |tbl_wen |=> tbl_wen == '0;
  endproperty

  assert property (word_held_while_pending);

  assert property (write_enable_one_cycle);

endmodule
