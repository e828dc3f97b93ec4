  // Edge count of checks/gated_edges.sh, pasted into a run-time copy of the macro model. Index 0 of
  // each count is the load phase and index 1 the traffic phase, which starts at the first clk_dpd
  // rising edge that samples cfr_valid high.

  int unsigned rclk_edges [2] = '{0, 0};
  int unsigned rclk_expected [2] = '{0, 0};
  int unsigned wclk_edges [2] = '{0, 0};
  int unsigned wclk_expected [2] = '{0, 0};
  int unsigned clock_edges [2] = '{0, 0};
  int unsigned start_unknowns = 0;
  int unsigned unknown_edges = 0;
  int unsigned unknown_pins = 0;
  bit traffic = 1'b0;
  logic read_held = 1'b0;
  logic [5:0] address_held = '0;
  logic read_before = 1'b0;
  logic [5:0] address_before = '0;

  function automatic int edge_phase();
    return (traffic || raffia_dpd_tb.cfr_valid === 1'b1) ? 1 : 0;
  endfunction

  // Macro clock pins
  always @(posedge rclk) begin
    if (rclk === 1'b1) rclk_edges[edge_phase()]++;
    else if (raffia_dpd_tb.rst_dpd_n === 1'b1) unknown_edges++;
    else start_unknowns++;
  end

  // A write falls on pclk, clear of every clk_dpd edge, so the phase flag alone places it.
  always @(posedge wclk) begin
    if (wclk === 1'b1) wclk_edges[traffic]++;
    else if (raffia_dpd_tb.presetn === 1'b1) unknown_edges++;
    else start_unknowns++;
  end

  // Read pins before the edge
  // The pins are taken at the falling clk_dpd edge, half a period after the flops that drive them,
  // because at the rising edge itself a zero-delay netlist may already show the next value.
  always @(negedge raffia_dpd_tb.clk_dpd) begin
    read_held = ren_in;
    address_held = raddr_in;
  end

  // Reads that the gate must pass
  always @(posedge raffia_dpd_tb.clk_dpd) begin
    clock_edges[edge_phase()]++;
    if (raffia_dpd_tb.rst_dpd_n !== 1'b1) begin
      read_before = 1'b0;
    end else begin
      if (read_held !== 1'b0 && read_held !== 1'b1) unknown_pins++;
      else if (read_held && $isunknown(address_held)) unknown_pins++;
      if (read_held === 1'b1 && (read_before !== 1'b1 || address_held !== address_before))
        rclk_expected[edge_phase()]++;
      read_before = read_held;
      address_before = address_held;
    end
    if (raffia_dpd_tb.cfr_valid === 1'b1) traffic = 1'b1;
  end

  // Writes that the gate must pass
  always @(negedge raffia_dpd_tb.pclk) begin
    if (wen_in === 1'b1) wclk_expected[traffic]++;
    else if (wen_in !== 1'b0 && raffia_dpd_tb.presetn === 1'b1) unknown_pins++;
  end

  final begin
    $display("gated_edges: counts %m rclk %0d %0d expected %0d %0d wclk %0d %0d expected %0d %0d clk_dpd %0d %0d unknown %0d %0d %0d",
             rclk_edges[0], rclk_edges[1], rclk_expected[0], rclk_expected[1], wclk_edges[0], wclk_edges[1],
             wclk_expected[0], wclk_expected[1], clock_edges[0], clock_edges[1], start_unknowns, unknown_edges,
             unknown_pins);
  end
