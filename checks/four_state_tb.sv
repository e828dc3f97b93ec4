// Four-state reset check: every register and memory starts at X
`timescale 1ns / 1ps

module four_state_tb;
  logic clk_dpd = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dpd_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic cfr_valid = 1'b0;
  logic [15:0] cfr_i0 = '0;
  logic [15:0] cfr_q0 = '0;
  logic [15:0] cfr_i1 = '0;
  logic [15:0] cfr_q1 = '0;
  wire dac_valid;
  wire [15:0] dac_i0;
  wire [15:0] dac_q0;
  wire [15:0] dac_i1;
  wire [15:0] dac_q1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  raffia_dpd dut (
    .clk_dpd(clk_dpd), .pclk(pclk), .scan_clk(scan_clk), .rst_dpd_n(rst_dpd_n), .presetn(presetn),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .cfr_valid(cfr_valid), .cfr_i0(cfr_i0), .cfr_q0(cfr_q0), .cfr_i1(cfr_i1), .cfr_q1(cfr_q1),
    .dac_valid(dac_valid), .dac_i0(dac_i0), .dac_q0(dac_q0), .dac_i1(dac_i1), .dac_q1(dac_q1),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr));

  always #0.5 clk_dpd = ~clk_dpd;
  always #5 pclk = ~pclk;

  initial $timeformat(-9, 1, " ns", 1);

  // checking starts once both resets have been held for their minimum lengths and released
  bit checking = 1'b0;
  int unknown_dac = 0;
  int unknown_apb = 0;
  int dac_cycles = 0;
  int apb_cycles = 0;
  string first = "";

  always @(negedge clk_dpd) begin
    if (checking) begin
      dac_cycles++;
      if ($isunknown({dac_valid, dac_i0, dac_q0, dac_i1, dac_q1})) begin
        unknown_dac++;
        if (first == "")
          first = $sformatf("dac_valid %b dac_i0 %h dac_q0 %h dac_i1 %h dac_q1 %h at %0t",
                            dac_valid, dac_i0, dac_q0, dac_i1, dac_q1, $time);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_cycles++;
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        unknown_apb++;
        if (first == "")
          first = $sformatf("apb_pready %b apb_pslverr %b apb_prdata %h at %0t",
                            apb_pready, apb_pslverr, apb_prdata, $time);
      end
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 16) begin
      @(negedge pclk);
      waited++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // samples while the APB side works
  initial begin
    wait (checking);
    repeat (8) @(negedge clk_dpd);
    repeat (200) begin
      @(negedge clk_dpd);
      cfr_valid = ($urandom_range(0, 7) != 0);
      cfr_i0 = $urandom;
      cfr_q0 = $urandom;
      cfr_i1 = $urandom;
      cfr_q1 = $urandom;
    end
    @(negedge clk_dpd);
    cfr_valid = 1'b0;
  end

  // both resets at their minimum lengths, then reads, a lag write and a failing access
  initial begin
    repeat (6) @(negedge clk_dpd);
    rst_dpd_n = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    checking = 1'b1;
    apb_transfer(1'b0, 12'h000, '0);
    apb_transfer(1'b0, 12'h004, '0);
    apb_transfer(1'b1, 12'h010, 32'h0000_0102);
    apb_transfer(1'b0, 12'h010, '0);
    apb_transfer(1'b1, 12'h000, 32'h1);
    apb_transfer(1'b0, 12'h0fc, '0);
    repeat (8) @(negedge pclk);
    if (unknown_dac || unknown_apb)
      $display("four_state: FAIL, unknown in %0d of %0d clk_dpd and %0d of %0d pclk cycles, first %s",
               unknown_dac, dac_cycles, unknown_apb, apb_cycles, first);
    else
      $display("four_state: PASS, no control output unknown over %0d clk_dpd and %0d pclk cycles after reset",
               dac_cycles, apb_cycles);
    $finish;
  end
endmodule
