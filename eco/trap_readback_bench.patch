diff -ruN a/tb/raffia_dpd_tb.sv b/tb/raffia_dpd_tb.sv
--- a/tb/raffia_dpd_tb.sv	2026-12-24 03:46:05.661094730 +0000
+++ b/tb/raffia_dpd_tb.sv	2026-12-24 03:46:05.667575084 +0000
@@ -204,6 +204,14 @@
   int trap_early_landings = 0;
   int trap_late_landings = 0;
   bit trap_landings_required = 1'b0;
+
+  // Decay shift in use, found from the outputs: one trap state for each k from a jump on
+  bit decay_search = 1'b0;
+  bit decay_search_started = 1'b0;
+  int decay_search_pairs = 0;
+  logic [25:0] decay_search_trap [DECAY_SHIFT_MAX+1];
+  bit [DECAY_SHIFT_MAX:0] decay_search_fits;
+
   candidate_t candidates [$];
   real clk_edge_time = 0.0;
   int switches_seen = 0;
@@ -256,6 +264,8 @@
   logic [4:0] shadow_sample_lag [BRANCHES];
   logic [4:0] shadow_magnitude_lag [BRANCHES];
   logic [3:0] shadow_decay_shift = DECAY_SHIFT_RESET;
+  logic [3:0] committed_decay_shift = DECAY_SHIFT_RESET;
+  int pending_trap_reads = 0;
 
   // Decision held for the current pclk cycle
   bit held_valid = 1'b0;
@@ -563,7 +573,10 @@
       end
       REGISTER_TRAP: begin
         if (write) error = pending || !decay_in_range(data[3:0]);
-        else read_data[3:0] = shadow_decay_shift;
+        else begin
+          read_data[3:0] = shadow_decay_shift;
+          read_data[11:8] = committed_decay_shift;
+        end
       end
       REGISTER_COMMIT, REGISTER_GAIN, REGISTER_SLOPE: begin
         if (write) error = pending;
@@ -600,6 +613,7 @@
             if (lag_branch != LONG_TERM) committed.magnitude_lag[lag_branch] = shadow_magnitude_lag[lag_branch];
           end
           committed.decay_shift = shadow_decay_shift;
+          committed_decay_shift = shadow_decay_shift;
           // the clk_dpd side is held in reset while presetn is low, so such a commit never arrives
           if (presetn === 1'b1 && preset_seen_high) push_candidate(committed, edge_before_now(), 1'b1);
         end
@@ -782,6 +796,18 @@
       end
     end
 
+    // Every k starts from the first jump above all trajectories, where T does not depend on k
+    if (decay_search && !decay_search_started) begin
+      decay_search_started = !history_reset[slot];
+      foreach (trajectories[path]) if ({1'b0, largest, 10'd0} <= trajectories[path].trap) decay_search_started = 1'b0;
+      for (int decay_shift = DECAY_SHIFT_MIN; decay_shift <= DECAY_SHIFT_MAX; decay_shift++)
+        decay_search_trap[decay_shift] = {1'b0, largest, 10'd0};
+    end else if (decay_search_started) begin
+      for (int decay_shift = DECAY_SHIFT_MIN; decay_shift <= DECAY_SHIFT_MAX; decay_shift++)
+        decay_search_trap[decay_shift] = history_reset[slot] ? 26'd0
+                                       : trap_next(decay_search_trap[decay_shift], largest, 4'(decay_shift));
+    end
+
     // update, then join trajectories that meet
     foreach (trajectories[path]) begin
       if (history_reset[slot]) trajectories[path].trap = 26'd0;
@@ -876,6 +902,20 @@
     return fits;
   endfunction
 
+  // Drops every k whose trap state does not give the output, while one configuration is in use
+  function automatic void search_decay_shift(input int pair, input logic [63:0] seen);
+    bit usable;
+    bit [3:0] features;
+    if (!decay_search_started || candidates.size() != 1) return;
+    for (int decay_shift = DECAY_SHIFT_MIN; decay_shift <= DECAY_SHIFT_MAX; decay_shift++) begin
+      if (!decay_search_fits[decay_shift]) continue;
+      if (expected_pair(pair, candidates[0].setting, decay_search_trap[decay_shift], usable, features) !== seen)
+        decay_search_fits[decay_shift] = 1'b0;
+      if (!usable) report_error("bench: table entry not loaded for the decay shift search");
+    end
+    decay_search_pairs = decay_search_pairs + 1;
+  endfunction
+
   // Output check, every clk_dpd cycle
 
   function automatic void check_outputs();
@@ -924,6 +964,7 @@
       if (seen !== 64'd0) report_error($sformatf("dac data %h while dac_valid is 0", seen));
       return;
     end
+    search_decay_shift(pair, seen);
 
     // configurations allowed for this pair, along each trap-state trajectory
     matched = -1;
@@ -1067,6 +1108,8 @@
       held_address = apb_paddr;
       held_data = apb_pwdata;
       apb_decision(apb_pwrite, apb_paddr, apb_pwdata, model_pending, held_error_first, held_read_first);
+      if (apb_pwrite !== 1'b1 && {apb_paddr[11:2], 2'b00} == ADDRESS_TRAP && model_pending && !pending_uncertain)
+        pending_trap_reads = pending_trap_reads + 1;
       if (pending_uncertain)
         apb_decision(apb_pwrite, apb_paddr, apb_pwdata, !model_pending, held_error_second, held_read_second);
       else begin
@@ -1093,6 +1136,7 @@
         shadow_magnitude_lag[branch] = 5'd0;
       end
       shadow_decay_shift = DECAY_SHIFT_RESET;
+      committed_decay_shift = DECAY_SHIFT_RESET;
     end
 
     expect_ready = (preset_sync_second === 1'b1);
@@ -1617,14 +1661,16 @@
     expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
     expect_status(1'b0, 1'b0, 1'b0);
 
-    // TRAP, unmapped in release 1.0
-    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_000A);
-    expect_transfer(1'b0, 12'h00E, 32'd0, 1'b0, 32'h0000_000A);
+    // TRAP, unmapped in release 1.0, with the committed k in [11:8]
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_0A0A);
+    expect_transfer(1'b0, 12'h00E, 32'd0, 1'b0, 32'h0000_0A0A);
     expect_transfer(1'b1, 12'h00F, 32'hFFFF_FFF0, 1'b1, 32'd0);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0F07, 1'b0, 32'd0);
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_0A07);
     expect_transfer(1'b1, ADDRESS_TRAP, 32'h5A5A_5A57, 1'b0, 32'd0);
-    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_0007);
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_0A07);
     expect_transfer(1'b1, ADDRESS_TRAP, 32'h5A5A_5A5A, 1'b0, 32'd0);
-    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_000A);
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_0A0A);
 
     // unmapped offsets, read and write
     unmapped = '{12'h000, 12'h000, 12'h0FC, 12'h100, 12'h3FC, 12'h3FF, 12'h000, 12'h000, 12'hF00, 12'hFFC};
@@ -2179,8 +2225,50 @@
     apb_write(ADDRESS_TRAP, (random_word() & 32'hFFFF_FFF0) | 32'(decay_shift));
   endtask
 
-  task automatic expect_decay_shift(input int decay_shift);
-    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'(decay_shift));
+  // TRAP holds the shadow k in [3:0] and the committed one in [11:8]
+  task automatic expect_trap(input int shadow, input int committed);
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, {20'd0, 4'(committed), 4'd0, 4'(shadow)});
+  endtask
+
+  task automatic read_committed_shift(output logic [3:0] committed);
+    logic [31:0] data;
+    apb_read(ADDRESS_TRAP, data);
+    committed = data[11:8];
+  endtask
+
+  // Call before the jump that starts the search
+  task automatic start_decay_search();
+    decay_search = 1'b1;
+    decay_search_started = 1'b0;
+    decay_search_pairs = 0;
+    decay_search_fits = '0;
+    for (int decay_shift = DECAY_SHIFT_MIN; decay_shift <= DECAY_SHIFT_MAX; decay_shift++)
+      decay_search_fits[decay_shift] = 1'b1;
+  endtask
+
+  // The one k left by the outputs must be the one that TRAP[11:8] read
+  task automatic expect_decay_in_use(input logic [3:0] committed);
+    int found;
+    int fitting;
+    decay_search = 1'b0;
+    found = -1;
+    fitting = 0;
+    for (int decay_shift = DECAY_SHIFT_MIN; decay_shift <= DECAY_SHIFT_MAX; decay_shift++) begin
+      if (decay_search_fits[decay_shift]) begin
+        found = decay_shift;
+        fitting = fitting + 1;
+      end
+    end
+    if (!decay_search_started || decay_search_pairs < 100)
+      report_error($sformatf("bench: %0d output pairs to find the decay shift from", decay_search_pairs));
+    else if (fitting == 0)
+      report_error("the outputs fit no decay shift from 6 to 13");
+    else if (fitting > 1)
+      report_error($sformatf("bench: the outputs fit %0d decay shifts, %0d among them", fitting, found));
+    else if (found != int'(committed))
+      report_error($sformatf("TRAP[11:8] reads %0d, the outputs show the trap state decaying with k %0d",
+                             committed, found));
+    decay_search_started = 1'b0;
   endtask
 
   // A jump to the magnitude level, then traffic that trails the decay
@@ -2201,6 +2289,7 @@
   endtask
 
   task automatic run_trap_decay();
+    logic [3:0] committed;
     start_bench();
     load_tables(0, ENTRIES - 1, TABLE_DECAY);
     commit_configuration();
@@ -2208,10 +2297,15 @@
     write_decay_shift(6);
     commit_configuration();
 
-    // k = 6 from full scale to rest at 63, level 0
+    // k = 6 from full scale to rest at 63, level 0. Each decay from full scale also finds k from
+    // the outputs and holds it against TRAP[11:8], read with another k in the shadow.
+    write_decay_shift(12);
+    read_committed_shift(committed);
+    start_decay_search();
     jump_and_trail(32767, 0);
     wait_clk(1200);
     expect_rest(6);
+    expect_decay_in_use(committed);
 
     // k = 13 from the rest at k = 6, which holds, then from 24.0 to rest at 8191, level 1
     write_decay_shift(13);
@@ -2223,15 +2317,23 @@
     expect_rest(13);
 
     // k = 13 from full scale
+    write_decay_shift(6);
+    read_committed_shift(committed);
+    start_decay_search();
     jump_and_trail(32767, 7);
     wait_clk(3000);
+    expect_decay_in_use(committed);
 
     // every other k for a short decay from full scale
     for (int decay_shift = 7; decay_shift <= 12; decay_shift++) begin
       write_decay_shift(decay_shift);
       commit_configuration();
+      write_decay_shift(DECAY_SHIFT_MIN + DECAY_SHIFT_MAX - decay_shift);
+      read_committed_shift(committed);
+      start_decay_search();
       jump_and_trail(32767, 0);
       wait_clk(300);
+      expect_decay_in_use(committed);
     end
     drain();
   endtask
@@ -2290,32 +2392,34 @@
 
     // T decays at k = 10 while TRAP changes, so a k taken from the shadow shows in the outputs
     jump_and_trail(32767, 0);
-    expect_decay_shift(10);
-    expect_transfer(1'b0, ADDRESS_TRAP + 12'h003, 32'd0, 1'b0, 32'h0000_000A);
+    expect_trap(10, 10);
+    expect_transfer(1'b0, ADDRESS_TRAP + 12'h003, 32'd0, 1'b0, 32'h0000_0A0A);
 
     // every value in range, written with junk in bits 31:4
     for (int decay_shift = DECAY_SHIFT_MIN; decay_shift <= DECAY_SHIFT_MAX; decay_shift++) begin
       expect_transfer(1'b1, ADDRESS_TRAP, (random_word() & 32'hFFFF_FFF0) | 32'(decay_shift), 1'b0, 32'd0);
-      expect_decay_shift(decay_shift);
+      expect_trap(decay_shift, 10);
     end
     expect_transfer(1'b1, ADDRESS_TRAP, 32'hFFFF_FFF7, 1'b0, 32'd0);
-    expect_decay_shift(7);
+    expect_trap(7, 10);
     expect_transfer(1'b1, ADDRESS_TRAP + 12'h002, 32'h0000_0019, 1'b0, 32'd0);
-    expect_decay_shift(9);
+    expect_trap(9, 10);
 
     // values outside 6 to 13 refused, whatever bits 31:4 hold
     for (int value = 0; value < 16; value++) begin
       if (value >= DECAY_SHIFT_MIN && value <= DECAY_SHIFT_MAX) continue;
       expect_transfer(1'b1, ADDRESS_TRAP, (random_word() & 32'hFFFF_FFF0) | 32'(value), 1'b1, 32'd0);
-      expect_decay_shift(9);
+      expect_trap(9, 10);
     end
     expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0006 << 4, 1'b1, 32'd0);
-    expect_decay_shift(9);
+    expect_trap(9, 10);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0605, 1'b1, 32'd0);
+    expect_trap(9, 10);
 
     // refused while a commit is pending, and the commit carries the old value
     expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
     expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0006, 1'b1, 32'd0);
-    expect_decay_shift(9);
+    expect_trap(9, 9);
     wait_commit_done();
     jump_and_trail(32767, 0);
     wait_clk(300);
@@ -2325,7 +2429,7 @@
     while (apb_pready !== 1'b1) @(negedge pclk);
     apb_free_time = $realtime;
     expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_000C, 1'b0, 32'd0);
-    expect_decay_shift(12);
+    expect_trap(12, 10);
     fork
       pulse_presetn(4);
       begin
@@ -2334,7 +2438,7 @@
         if (apb_wait_cycles < 2) report_error("a TRAP write went through while the pclk domain was in reset");
       end
     join
-    expect_decay_shift(8);
+    expect_trap(8, 10);
     commit_configuration();
     jump_and_trail(32767, 0);
     wait_clk(300);
@@ -2342,11 +2446,40 @@
     // first cycle after rst_dpd_n alone, with the pclk side running
     pulse_dpd_reset(6);
     expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_000B, 1'b0, 32'd0);
-    expect_decay_shift(11);
+    expect_trap(11, 8);
     commit_configuration();
     jump_and_trail(32767, 0);
     wait_clk(300);
+
+    // A write moves the shadow alone, whatever it holds in [11:8], and only a COMMIT moves the
+    // committed k. The read right after the COMMIT is decided while the commit is pending.
+    expect_trap(11, 11);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0F07, 1'b0, 32'd0);
+    expect_trap(7, 11);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'hFFFF_F7F6, 1'b0, 32'd0);
+    expect_trap(6, 11);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0B0D, 1'b0, 32'd0);
+    expect_trap(13, 11);
+    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
+    expect_trap(13, 13);
+    wait_commit_done();
+    expect_trap(13, 13);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0D08, 1'b0, 32'd0);
+    expect_trap(8, 13);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0A0E, 1'b1, 32'd0);
+    expect_trap(8, 13);
+    jump_and_trail(32767, 0);
+    wait_clk(300);
+    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
+    expect_trap(8, 8);
+    expect_status(1'b1, 1'b0, model_bank);
+    expect_trap(8, 8);
+    jump_and_trail(32767, 0);
+    wait_clk(300);
     drain();
+
+    if (pending_trap_reads != 2)
+      report_error($sformatf("%0d TRAP reads decided while a commit was pending, expected 2", pending_trap_reads));
   endtask
 
   task automatic run_trap_reset();
@@ -2361,9 +2494,11 @@
     // which the outputs show once a COMMIT of the reset TRAP loads a table bank again.
     jump_and_trail(32767, 0);
     wait_clk(100);
+    write_decay_shift(8);
+    expect_trap(8, 6);
     pulse_presetn(4);
     wait_ready();
-    expect_decay_shift(10);
+    expect_trap(10, 10);
     expect_status(1'b0, 1'b0, 1'b0);
     wait_clk(100);
     commit_configuration();
@@ -2372,10 +2507,12 @@
     // rst_dpd_n alone in mid-decay at k = 13, which clears T and keeps k
     write_decay_shift(13);
     commit_configuration();
+    write_decay_shift(9);
     jump_and_trail(32767, 0);
     wait_clk(100);
+    expect_trap(9, 13);
     pulse_dpd_reset(6);
-    expect_decay_shift(13);
+    expect_trap(9, 13);
     wait_clk(20);
     jump_and_trail(16384, 0);
     wait_clk(400);
@@ -2383,8 +2520,10 @@
     // both together in mid-decay at k = 7, then a jump in pass-through and a COMMIT of k = 10
     write_decay_shift(7);
     commit_configuration();
+    write_decay_shift(12);
     jump_and_trail(32767, 0);
     wait_clk(100);
+    expect_trap(12, 7);
     @(negedge pclk);
     presetn = 1'b0;
     rst_dpd_n = 1'b0;
@@ -2393,7 +2532,7 @@
     wait_pclk(4);
     presetn = 1'b1;
     wait_ready();
-    expect_decay_shift(10);
+    expect_trap(10, 10);
     expect_status(1'b0, 1'b0, 1'b0);
     jump_and_trail(32767, 0);
     wait_clk(100);
