// Boundary test of dpd_round_saturate: every rounding edge next to both saturation limits, on both
// lanes of the unit. The reference is the rounding rule of the specification (round half up, then
// saturate to 16 bits), computed here in integers.

module round_saturate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  int errors = 0;
  int checked = 0;

  dpd_round_saturate dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .valid_e14    (1'b1),
    .sum_i_e14    (sum_i),
    .sum_q_e14    (sum_q),
    .sample_i_e15 (sample_i),
    .sample_q_e15 (sample_q)
  );

  function automatic longint expected(input longint sum);
    longint rounded;
    rounded = (sum + 512) >>> 10;
    if (rounded > 32767) return 32767;
    if (rounded < -32768) return -32768;
    return rounded;
  endfunction

  // One sum on the I lane and its negation on the Q lane, then both swapped
  task automatic apply(input longint sum);
    for (int swap = 0; swap < 2; swap++) begin
      sum_i = 32'(swap ? -sum : sum);
      sum_q = 32'(swap ? sum : -sum);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      checked = checked + 2;
      if (longint'(sample_i) != expected(swap ? -sum : sum)) begin
        errors = errors + 1;
        if (errors <= 10) $display("ERROR I lane: sum %0d gave %0d, %0d expected", sum_i, sample_i, expected(swap ? -sum : sum));
      end
      if (longint'(sample_q) != expected(swap ? sum : -sum)) begin
        errors = errors + 1;
        if (errors <= 10) $display("ERROR Q lane: sum %0d gave %0d, %0d expected", sum_q, sample_q, expected(swap ? sum : -sum));
      end
    end
  endtask

  initial begin
    // each rounded value from 32700 to 32800 and from -32800 to -32700, at both ends of its
    // rounding interval and in its middle
    for (longint value = 32700; value <= 32800; value++) begin
      apply(value * 1024 - 512);
      apply(value * 1024);
      apply(value * 1024 + 511);
    end
    // far beyond the limits, and around zero
    apply(64'sd536870911);
    apply(64'sd33554432);
    apply(0);
    apply(511);
    apply(512);
    $display("round_saturate: %0d samples checked, %0d errors", checked, errors);
    if (errors == 0) $display("ROUND SATURATE PASS");
    else $display("ROUND SATURATE FAIL");
    $finish;
  end

endmodule
