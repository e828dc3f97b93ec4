--- a/tb/raffia_dpd_tb.sv
+++ b/tb/raffia_dpd_tb.sv
@@ -568,6 +568,11 @@
   longint clock_first_edge_ps = 0;
   longint clock_last_edge_ps = 0;
 
+  // Clocks held low for a scan shift. A held clk_dpd edge still counts in clock_edges, so that the
+  // edges after the hold stay on the grid that clock_dpd_check expects.
+  bit functional_clocks_held = 1'b0;
+  bit scan_clock_held = 1'b0;
+
   function automatic void clock_error(input string message);
     report_error(message);
     $display("BENCH FAIL");
@@ -585,7 +590,8 @@
              clock_period_ps - clock_low_ps);
     forever begin
       #(real'(clock_low_ps) / 1000.0);
-      clk_dpd = 1'b1;
+      if (functional_clocks_held) clock_edges = clock_edges + 1;
+      else clk_dpd = 1'b1;
       #(real'(clock_period_ps - clock_low_ps) / 1000.0);
       clk_dpd = 1'b0;
     end
@@ -646,7 +652,7 @@
       pclk = 1'b0;
       delay = pclk_on_clk_edge ? to_clk_edge($realtime + PCLK_HALF_NS) : 0.0;
       #(PCLK_HALF_NS + delay);
-      pclk = 1'b1;
+      if (!functional_clocks_held) pclk = 1'b1;
       #(PCLK_HALF_NS - delay);
     end
   end
@@ -654,7 +660,7 @@
   initial begin : clock_scan
     #(SCAN_PHASE_NS);
     forever begin
-      scan_clk = ~scan_clk;
+      scan_clk = scan_clock_held ? 1'b0 : ~scan_clk;
       #(SCAN_HALF_NS);
     end
   end
@@ -1976,6 +1982,136 @@
     drain();
   endtask
 
+  // Scan shift
+
+  localparam int SHIFT_RANDOM_CYCLES = 320;
+  localparam int SHIFT_FILL_CYCLES = 300;
+  localparam int SHIFT_WATCH_CYCLES = 20;
+
+  // scan_in, APB and samples for one shift cycle
+  function automatic void shift_inputs(input logic [15:0] chain_inputs);
+    logic [31:0] control;
+    logic [31:0] lane_0;
+    logic [31:0] lane_1;
+    control = random_word();
+    lane_0 = random_word();
+    lane_1 = random_word();
+    scan_in = chain_inputs;
+    apb_psel = control[0];
+    apb_penable = control[1];
+    apb_pwrite = control[2];
+    apb_paddr = control[15:4];
+    apb_pwdata = random_word();
+    cfr_valid = control[3];
+    cfr_i0 = lane_0[31:16];
+    cfr_q0 = lane_0[15:0];
+    cfr_i1 = lane_1[31:16];
+    cfr_q1 = lane_1[15:0];
+  endfunction
+
+  function automatic void check_shift_ready(input string edge_name);
+    if (apb_pready !== 1'b1)
+      report_error($sformatf("apb_pready %b at a %s scan_clk edge in shift", apb_pready, edge_name));
+  endfunction
+
+  function automatic void check_scan_out(input logic [15:0] settled, input int shift);
+    if (scan_out !== settled)
+      report_error($sformatf("scan_out %h in shift cycle %0d, %h after the chains filled", scan_out, shift, settled));
+  endfunction
+
+  task automatic run_scan_shift();
+    logic [15:0] chain_inputs;
+    logic [15:0] settled;
+    start_bench();
+
+    // functional clocks stopped low
+    wait_pclk(1);
+    wait_clk(1);
+    functional_clocks_held = 1'b1;
+
+    // The state after a shift is undefined until the internal resets act, so both checkers stay off
+    // until the model's synchronizers see the resets again. The shift also writes into both banks.
+    dpd_armed = 1'b0;
+    apb_armed = 1'b0;
+    foreach (table_known[bank, branch, entry]) table_known[bank][branch][entry] = 2'b00;
+
+    // shift mode entered with every clock low
+    // The pins change midway between the steps of the scan_clk generator, clear of its edges.
+    @(negedge scan_clk);
+    scan_clock_held = 1'b1;
+    #(SCAN_HALF_NS / 2.0);
+    test_mode = 1'b1;
+    #(SCAN_HALF_NS);
+    scan_en = 1'b1;
+    shift_inputs(16'(random_word()));
+    #(SCAN_HALF_NS);
+    scan_clock_held = 1'b0;
+
+    // random shift, then a constant scan_in
+    // On a stitched netlist every chain output is constant once scan_in has held for longer than
+    // the chain, 299 flops at most, and the RTL ties scan_out low, so only constancy is checked.
+    chain_inputs = 16'(random_word());
+    for (int shift = 0; shift < SHIFT_RANDOM_CYCLES + SHIFT_FILL_CYCLES + SHIFT_WATCH_CYCLES; shift++) begin
+      @(posedge scan_clk);
+      check_shift_ready("rising");
+      if (shift >= SHIFT_RANDOM_CYCLES + SHIFT_FILL_CYCLES) check_scan_out(settled, shift);
+      @(negedge scan_clk);
+      check_shift_ready("falling");
+      if (shift == SHIFT_RANDOM_CYCLES + SHIFT_FILL_CYCLES - 1) begin
+        settled = scan_out;
+        if ($isunknown(settled)) report_error($sformatf("scan_out %h after the chains filled", settled));
+      end else if (shift >= SHIFT_RANDOM_CYCLES + SHIFT_FILL_CYCLES) begin
+        check_scan_out(settled, shift);
+      end
+      shift_inputs((shift < SHIFT_RANDOM_CYCLES - 1) ? 16'(random_word()) : chain_inputs);
+    end
+
+    // back to functional operation, reset pins before test_mode
+    scan_clock_held = 1'b1;
+    #(SCAN_HALF_NS / 2.0);
+    scan_en = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    cfr_valid = 1'b0;
+    #(SCAN_HALF_NS);
+    presetn = 1'b0;
+    rst_dpd_n = 1'b0;
+    #(SCAN_HALF_NS);
+    test_mode = 1'b0;
+    #(SCAN_HALF_NS);
+    functional_clocks_held = 1'b0;
+
+    // both resets at their minimum lengths
+    fork
+      begin
+        wait_pclk(4);
+        presetn = 1'b1;
+      end
+      begin
+        wait_clk(6);
+        rst_dpd_n = 1'b1;
+      end
+    join
+    wait_ready();
+    if (!dpd_armed || !apb_armed) report_error("bench: the checks did not restart with the resets");
+    expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
+    expect_status(1'b0, 1'b0, 1'b0);
+
+    // tables and lags loaded again, both banks
+    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
+    write_random_lags();
+    commit_configuration();
+    set_traffic(TRAFFIC_RANDOM, 100, 32767, 5);
+    wait_clk(200);
+    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
+    write_random_lags();
+    commit_configuration();
+    wait_clk(300);
+    drain();
+    expect_status(1'b1, 1'b0, 1'b0);
+    expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
+  endtask
+
   // Main
 
   initial begin : main
@@ -2010,6 +2146,7 @@
         cycle_limit = 40000;
         run_random();
       end
+      "scan_shift": run_scan_shift();
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
 
