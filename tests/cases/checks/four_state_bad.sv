// Stand-in with the top's ports whose dac_valid toggles from an unreset value
module raffia_dpd (
  input logic clk_dpd, input logic pclk, input logic scan_clk,
  input logic rst_dpd_n, input logic presetn, input logic test_mode, input logic scan_en,
  input logic [15:0] scan_in, output logic [15:0] scan_out,
  input logic cfr_valid, input logic [15:0] cfr_i0, input logic [15:0] cfr_q0,
  input logic [15:0] cfr_i1, input logic [15:0] cfr_q1,
  output logic dac_valid, output logic [15:0] dac_i0, output logic [15:0] dac_q0,
  output logic [15:0] dac_i1, output logic [15:0] dac_q1,
  input logic [11:0] apb_paddr, input logic apb_psel, input logic apb_penable, input logic apb_pwrite,
  input logic [31:0] apb_pwdata, output logic [31:0] apb_prdata, output logic apb_pready,
  output logic apb_pslverr);

  logic [15:0] table_words [0:63];
  logic [15:0] sample_i0;
  logic [1:0] dpd_sync;
  logic [1:0] apb_sync;

  assign scan_out = '0;

  always_ff @(posedge clk_dpd) begin
    dpd_sync <= {dpd_sync[0], rst_dpd_n};
    sample_i0 <= cfr_i0;
    if (!dpd_sync[1]) begin
      dac_valid <= dac_valid;
      dac_i0 <= '0;
    end else begin
      dac_valid <= dac_valid ^ cfr_valid;
      dac_i0 <= cfr_valid ? sample_i0 : '0;
    end
  end
  assign dac_q0 = '0;
  assign dac_i1 = '0;
  assign dac_q1 = '0;

  always_ff @(posedge pclk) begin
    apb_sync <= {apb_sync[0], presetn};
    if (apb_psel && apb_penable && apb_pwrite)
      table_words[apb_paddr[7:2]] <= apb_pwdata[15:0];
    if (!apb_sync[1]) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= (apb_psel && !apb_penable && !apb_pwrite) ? {20'h52445, apb_paddr} : '0;
      apb_pslverr <= apb_psel && !apb_penable && apb_paddr == 12'h0fc;
    end
  end
  assign apb_pready = apb_sync[1];
endmodule
