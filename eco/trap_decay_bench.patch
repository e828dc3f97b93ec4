diff -ruN a/tb/raffia_dpd_tb.sv b/tb/raffia_dpd_tb.sv
--- a/tb/raffia_dpd_tb.sv	2026-12-23 20:07:54.900327185 +0000
+++ b/tb/raffia_dpd_tb.sv	2026-12-23 20:07:55.143135661 +0000
@@ -28,13 +28,24 @@
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
+  localparam logic [11:0] ADDRESS_TRAP = 12'h00C;
   localparam logic [31:0] ID_VALUE = {24'h524450, 8'(BRANCHES)};
 
+  // decay shift k of the trap state
+  localparam logic [3:0] DECAY_SHIFT_RESET = 4'd10;
+  localparam int DECAY_SHIFT_MIN = 6;
+  localparam int DECAY_SHIFT_MAX = 13;
+  localparam int TRAJECTORIES = 16;
+  localparam int LANDING_OPEN = 0;
+  localparam int LANDING_EARLY = 1;
+  localparam int LANDING_LATE = 2;
+
   typedef struct packed {
     logic loaded;
     logic bank;
     logic [BRANCHES-1:0][4:0] sample_lag;
     logic [BRANCHES-1:0][4:0] magnitude_lag;
+    logic [3:0] decay_shift;
   } configuration_t;
 
   typedef struct packed {
@@ -45,10 +56,28 @@
     int number;
   } candidate_t;
 
+  // A change of k reaches the trap update of the pair captured at e1 only if the copy loads at
+  // e3, so T is followed along one trajectory per landing until an output tells them apart.
+  typedef struct packed {
+    logic [25:0] trap;
+    logic [3:0] decay_shift;
+    int applied;
+    int split;
+    bit late;
+  } trajectory_t;
+
+  typedef struct packed {
+    int number;
+    int base;
+    logic [3:0] decay_shift;
+    int landing;
+  } decay_change_t;
+
   typedef enum int {
     REGISTER_ID,
     REGISTER_STATUS,
     REGISTER_COMMIT,
+    REGISTER_TRAP,
     REGISTER_LAG,
     REGISTER_GAIN,
     REGISTER_SLOPE,
@@ -59,12 +88,15 @@
     TRAFFIC_IDLE,
     TRAFFIC_RANDOM,
     TRAFFIC_PROBE,
+    TRAFFIC_TRAIL,
     TRAFFIC_VECTORS
   } traffic_mode_t;
 
   typedef enum int {
     TABLE_RANDOM,
     TABLE_TRAP,
+    TABLE_DECAY,
+    TABLE_DECAY_SHIFTED,
     TABLE_SATURATION
   } table_style_t;
 
@@ -149,6 +181,9 @@
   int traffic_valid_percent = 100;
   int traffic_amplitude = 32767;
   int traffic_extreme_percent = 0;
+  int trail_floor = 0;
+  logic [25:0] trap_guide = 26'd0;
+  logic [3:0] guide_shift = DECAY_SHIFT_RESET;
   logic [15:0] probe_i [2];
   logic [15:0] probe_q [2];
 
@@ -163,8 +198,12 @@
   logic signed [15:0] history_q [HISTORY][2];
   logic [14:0] history_magnitude [HISTORY][2];
   bit history_valid [HISTORY];
-  logic [25:0] trap_history [HISTORY];
-  logic [25:0] trap_state;
+  bit history_reset [HISTORY];
+  trajectory_t trajectories [$];
+  decay_change_t decay_changes [$];
+  int trap_early_landings = 0;
+  int trap_late_landings = 0;
+  bit trap_landings_required = 1'b0;
   candidate_t candidates [$];
   real clk_edge_time = 0.0;
   int switches_seen = 0;
@@ -216,6 +255,7 @@
   int commits_made = 0;
   logic [4:0] shadow_sample_lag [BRANCHES];
   logic [4:0] shadow_magnitude_lag [BRANCHES];
+  logic [3:0] shadow_decay_shift = DECAY_SHIFT_RESET;
 
   // Decision held for the current pclk cycle
   bit held_valid = 1'b0;
@@ -317,11 +357,12 @@
     return 15'(sum);
   endfunction
 
-  function automatic logic [25:0] trap_next(input logic [25:0] state, input logic [14:0] largest);
+  function automatic logic [25:0] trap_next(input logic [25:0] state, input logic [14:0] largest,
+                                           input logic [3:0] decay_shift);
     logic [25:0] jump;
     jump = {1'b0, largest, 10'd0};
     if (jump > state) return jump;
-    return state - (state >> 10);
+    return state - (state >> decay_shift);
   endfunction
 
   function automatic int interpolate(input logic [11:0] gain, input logic [7:0] slope, input int fraction);
@@ -342,12 +383,12 @@
     return (sample >>> 1) & (HISTORY - 1);
   endfunction
 
-  // Output pair {i0, q0, i1, q1} of the pair captured at edge pair, under setting
-  function automatic logic [63:0] expected_pair(input int pair, input configuration_t setting,
+  // Output pair {i0, q0, i1, q1} of the pair captured at edge pair, under setting, with trap the
+  // trap state after that pair's update
+  function automatic logic [63:0] expected_pair(input int pair, input configuration_t setting, input logic [25:0] trap,
                                                 output bit usable, output bit [3:0] features);
     logic [63:0] result;
     logic [39:0] word;
-    logic [25:0] trap;
     logic [14:0] level;
     int sample;
     int source;
@@ -362,7 +403,6 @@
     usable = 1'b1;
     features = 4'd0;
     result = 64'd0;
-    trap = trap_history[pair & (HISTORY - 1)];
     for (int lane = 0; lane < 2; lane++) begin
       sample = 2 * pair + lane;
       sum_i = 0;
@@ -410,6 +450,7 @@
   function automatic configuration_t passthrough();
     configuration_t setting;
     setting = '0;
+    setting.decay_shift = DECAY_SHIFT_RESET;
     return setting;
   endfunction
 
@@ -419,12 +460,14 @@
     for (int branch = 0; branch < BRANCHES; branch++)
       text = {text, $sformatf(" %0d/%0d", lag_value(setting.sample_lag[branch]),
                               (branch == LONG_TERM) ? 0 : lag_value(setting.magnitude_lag[branch]))};
+    text = {text, $sformatf(" k %0d", setting.decay_shift)};
     return text;
   endfunction
 
   // base is the last clk_dpd edge before the change
   function automatic void push_candidate(input configuration_t setting, input int base, input bit commit);
     candidate_t entry;
+    decay_change_t change;
     entry.setting = setting;
     entry.commit = commit;
     entry.earliest = base + SWITCH_EARLIEST;
@@ -432,6 +475,12 @@
     entry.number = candidates_pushed;
     candidates_pushed = candidates_pushed + 1;
     candidates.push_back(entry);
+    change.number = entry.number;
+    change.base = base;
+    change.decay_shift = setting.decay_shift;
+    change.landing = LANDING_OPEN;
+    decay_changes.push_back(change);
+    guide_shift = setting.decay_shift;
   endfunction
 
   // The last clk_dpd edge before the present time. When a pclk edge falls on a clk_dpd edge, the
@@ -466,6 +515,7 @@
     if (word == ADDRESS_ID) return REGISTER_ID;
     if (word == ADDRESS_STATUS) return REGISTER_STATUS;
     if (word == ADDRESS_COMMIT) return REGISTER_COMMIT;
+    if (word == ADDRESS_TRAP) return REGISTER_TRAP;
     if (word >= 12'h010 && word < lag_address(BRANCHES)) begin
       branch = int'(word - 12'h010) / 4;
       return REGISTER_LAG;
@@ -482,6 +532,10 @@
     return lag_value(field) >= -8 && lag_value(field) <= 8;
   endfunction
 
+  function automatic bit decay_in_range(input logic [3:0] field);
+    return int'(field) >= DECAY_SHIFT_MIN && int'(field) <= DECAY_SHIFT_MAX;
+  endfunction
+
   function automatic void apb_decision(input logic write, input logic [11:0] address, input logic [31:0] data,
                                        input bit pending, output bit error, output logic [31:0] read_data);
     register_kind_t kind;
@@ -507,6 +561,10 @@
           if (branch != LONG_TERM) read_data[12:8] = shadow_magnitude_lag[branch];
         end
       end
+      REGISTER_TRAP: begin
+        if (write) error = pending || !decay_in_range(data[3:0]);
+        else read_data[3:0] = shadow_decay_shift;
+      end
       REGISTER_COMMIT, REGISTER_GAIN, REGISTER_SLOPE: begin
         if (write) error = pending;
       end
@@ -526,6 +584,7 @@
         shadow_sample_lag[branch] = data[4:0];
         if (branch != LONG_TERM) shadow_magnitude_lag[branch] = data[12:8];
       end
+      REGISTER_TRAP: shadow_decay_shift = data[3:0];
       REGISTER_COMMIT: begin
         if (data[0]) begin
           model_bank = ~model_bank;
@@ -540,6 +599,7 @@
             committed.sample_lag[lag_branch] = shadow_sample_lag[lag_branch];
             if (lag_branch != LONG_TERM) committed.magnitude_lag[lag_branch] = shadow_magnitude_lag[lag_branch];
           end
+          committed.decay_shift = shadow_decay_shift;
           // the clk_dpd side is held in reset while presetn is low, so such a commit never arrives
           if (presetn === 1'b1 && preset_seen_high) push_candidate(committed, edge_before_now(), 1'b1);
         end
@@ -659,14 +719,14 @@
     history_i[slot][1] = valid ? cfr_i1 : 16'd0;
     history_q[slot][1] = valid ? cfr_q1 : 16'd0;
 
-    // magnitudes and trap state
+    // magnitudes, and the trap state that paces the trailing traffic
     magnitude_0 = magnitude(history_i[slot][0], history_q[slot][0]);
     magnitude_1 = magnitude(history_i[slot][1], history_q[slot][1]);
     history_magnitude[slot][0] = magnitude_0;
     history_magnitude[slot][1] = magnitude_1;
-    if (reset_now) trap_state = 26'd0;
-    else trap_state = trap_next(trap_state, (magnitude_0 > magnitude_1) ? magnitude_0 : magnitude_1);
-    trap_history[slot] = trap_state;
+    history_reset[slot] = reset_now;
+    if (reset_now) trap_guide = 26'd0;
+    else trap_guide = trap_next(trap_guide, (magnitude_0 > magnitude_1) ? magnitude_0 : magnitude_1, guide_shift);
 
     if (latency_armed && valid && latency_capture < 0) latency_capture = cycle;
 
@@ -675,6 +735,147 @@
     preset_seen_high = (presetn === 1'b1);
   end
 
+  // Trap state of the pair leaving now, along every trajectory that the outputs still allow
+
+  // A commit overridden by a presetn clear within a cycle of its own landing may never load
+  function automatic bit change_overridden(input int change);
+    for (int later = change + 1; later < decay_changes.size(); later++)
+      if (decay_changes[later].base <= decay_changes[change].base + 1) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void advance_trap(input int pair);
+    int slot;
+    int count;
+    logic [14:0] largest;
+    trajectory_t copy;
+    bit waited;
+    slot = pair & (HISTORY - 1);
+    largest = (history_magnitude[slot][0] > history_magnitude[slot][1]) ? history_magnitude[slot][0]
+                                                                          : history_magnitude[slot][1];
+
+    // changes of k that reach this update
+    foreach (decay_changes[change]) begin
+      count = trajectories.size();
+      for (int path = 0; path < count; path++) begin
+        if (trajectories[path].applied >= decay_changes[change].number) continue;
+        if (pair == decay_changes[change].base + 1 && decay_changes[change].landing != LANDING_LATE) begin
+          if (decay_changes[change].landing == LANDING_OPEN) begin
+            copy = trajectories[path];
+            copy.split = decay_changes[change].number;
+            copy.late = 1'b1;
+            trajectories.push_back(copy);
+            trajectories[path].split = decay_changes[change].number;
+            trajectories[path].late = 1'b0;
+          end
+          trajectories[path].decay_shift = decay_changes[change].decay_shift;
+          trajectories[path].applied = decay_changes[change].number;
+        end else if (pair == decay_changes[change].base + 2) begin
+          if (change_overridden(change)) begin
+            copy = trajectories[path];
+            copy.applied = decay_changes[change].number;
+            trajectories.push_back(copy);
+          end
+          trajectories[path].decay_shift = decay_changes[change].decay_shift;
+          trajectories[path].applied = decay_changes[change].number;
+        end
+      end
+    end
+
+    // update, then join trajectories that meet
+    foreach (trajectories[path]) begin
+      if (history_reset[slot]) trajectories[path].trap = 26'd0;
+      else trajectories[path].trap = trap_next(trajectories[path].trap, largest, trajectories[path].decay_shift);
+    end
+    for (int path = trajectories.size() - 1; path > 0; path--) begin
+      for (int other = 0; other < path; other++) begin
+        if (trajectories[other].trap == trajectories[path].trap
+            && trajectories[other].decay_shift == trajectories[path].decay_shift
+            && trajectories[other].applied == trajectories[path].applied) begin
+          if (trajectories[other].split != trajectories[path].split || trajectories[other].late != trajectories[path].late)
+            trajectories[other].split = -1;
+          trajectories.delete(path);
+          break;
+        end
+      end
+    end
+    if (trajectories.size() > TRAJECTORIES) begin
+      report_error($sformatf("bench: %0d trap-state trajectories", trajectories.size()));
+      while (trajectories.size() > TRAJECTORIES) void'(trajectories.pop_back());
+    end
+
+    // changes that every trajectory has taken and none waits to tell apart
+    for (int change = decay_changes.size() - 1; change >= 0; change--) begin
+      if (pair <= decay_changes[change].base + 2) continue;
+      waited = 1'b0;
+      foreach (trajectories[path]) if (trajectories[path].split == decay_changes[change].number) waited = 1'b1;
+      if (!waited) decay_changes.delete(change);
+    end
+  endfunction
+
+  // An output that tells the landings of a change of k apart leaves one side of its split
+  function automatic void note_trap_landings();
+    bit early;
+    bit late;
+    bit joined;
+    joined = 1'b0;
+    foreach (trajectories[path]) if (trajectories[path].split < 0) joined = 1'b1;
+    foreach (decay_changes[change]) begin
+      if (decay_changes[change].landing != LANDING_OPEN) continue;
+      early = 1'b0;
+      late = 1'b0;
+      foreach (trajectories[path]) begin
+        if (trajectories[path].split != decay_changes[change].number) continue;
+        if (trajectories[path].late) late = 1'b1;
+        else early = 1'b1;
+      end
+      if (joined || early == late) continue;
+      decay_changes[change].landing = early ? LANDING_EARLY : LANDING_LATE;
+      if (early) trap_early_landings = trap_early_landings + 1;
+      else trap_late_landings = trap_late_landings + 1;
+    end
+  endfunction
+
+  // The outputs showed where a configuration landed, and k landed with it
+  function automatic void settle_landing(input int number, input bit late);
+    int kept;
+    foreach (decay_changes[change]) begin
+      if (decay_changes[change].number != number) continue;
+      if (decay_changes[change].landing != LANDING_OPEN) begin
+        if (decay_changes[change].landing != (late ? LANDING_LATE : LANDING_EARLY))
+          report_error($sformatf("the trap state took k %0d at e%0d, the configuration at e%0d",
+                                 decay_changes[change].decay_shift, late ? 3 : 4, late ? 4 : 3));
+        return;
+      end
+      decay_changes[change].landing = late ? LANDING_LATE : LANDING_EARLY;
+      kept = 0;
+      foreach (trajectories[path])
+        if (trajectories[path].split != number || trajectories[path].late == late) kept = kept + 1;
+      if (kept == 0) begin
+        report_error($sformatf("no trap-state trajectory fits k %0d landing at e%0d with its configuration",
+                               decay_changes[change].decay_shift, late ? 4 : 3));
+        return;
+      end
+      for (int path = trajectories.size() - 1; path >= 0; path--)
+        if (trajectories[path].split == number && trajectories[path].late != late) trajectories.delete(path);
+      return;
+    end
+  endfunction
+
+  // Whether some trajectory gives seen under setting
+  function automatic bit fits_any(input int pair, input configuration_t setting, input logic [63:0] seen,
+                                  output bit usable);
+    bit [3:0] features;
+    bit fits;
+    fits = 1'b0;
+    usable = 1'b1;
+    foreach (trajectories[path]) begin
+      if (expected_pair(pair, setting, trajectories[path].trap, usable, features) === seen) fits = 1'b1;
+      if (!usable) return 1'b0;
+    end
+    return fits;
+  endfunction
+
   // Output check, every clk_dpd cycle
 
   function automatic void check_outputs();
@@ -687,6 +888,8 @@
     logic [63:0] seen;
     logic [63:0] value;
     string text;
+    bit fits [TRAJECTORIES];
+    int fitting;
 
     pair = cycle - LATENCY;
     expect_valid = (pair > last_reset_cycle) && history_valid[pair & (HISTORY - 1)];
@@ -722,18 +925,23 @@
       return;
     end
 
-    // configurations allowed for this pair
+    // configurations allowed for this pair, along each trap-state trajectory
     matched = -1;
     text = "";
     for (int index = 0; index < candidates.size(); index++) begin
       if (candidates[index].earliest > cycle) break;
-      value = expected_pair(pair, candidates[index].setting, usable, features);
-      if (!usable) begin
-        report_error($sformatf("bench: table entry not loaded for %s", describe(candidates[index].setting)));
-        return;
+      fitting = 0;
+      foreach (trajectories[path]) begin
+        value = expected_pair(pair, candidates[index].setting, trajectories[path].trap, usable, features);
+        if (!usable) begin
+          report_error($sformatf("bench: table entry not loaded for %s", describe(candidates[index].setting)));
+          return;
+        end
+        text = {text, $sformatf(" %h (%s, T %0d)", value, describe(candidates[index].setting), trajectories[path].trap)};
+        fits[path] = (value === seen);
+        if (fits[path]) fitting = fitting + 1;
       end
-      text = {text, $sformatf(" %h (%s)", value, describe(candidates[index].setting))};
-      if (value === seen) begin
+      if (fitting > 0) begin
         matched = index;
         break;
       end
@@ -742,6 +950,11 @@
       report_error($sformatf("pair captured at edge %0d: dac %h, expected%s", pair, seen, text));
       return;
     end
+    if (fitting < trajectories.size()) begin
+      for (int path = trajectories.size() - 1; path >= 0; path--)
+        if (!fits[path]) trajectories.delete(path);
+      note_trap_landings();
+    end
 
     // Landings of a commit or a presetn clear. At e13 only a copy loaded or cleared at e3 shows.
     // One that an older setting hides there is watched, and has landed at e4 once it shows. It is
@@ -750,6 +963,7 @@
       if (candidates[matched].number == late_watch[index].number) begin
         if (late_watch[index].commit) late_landings = late_landings + 1;
         else preset_late_clears = preset_late_clears + 1;
+        settle_landing(late_watch[index].number, 1'b1);
         late_watch.delete(index);
       end else if (candidates[matched].number > late_watch[index].number) begin
         late_watch.delete(index);
@@ -760,23 +974,22 @@
       if (matched == index) begin
         if (candidates[index].commit) early_landings = early_landings + 1;
         else preset_early_clears = preset_early_clears + 1;
+        settle_landing(candidates[index].number, 1'b0);
       end else if (matched < index) begin
-        value = expected_pair(pair, candidates[index].setting, usable, features);
-        if (usable && value !== seen) late_watch.push_back(candidates[index]);
+        if (!fits_any(pair, candidates[index].setting, seen, usable) && usable) late_watch.push_back(candidates[index]);
       end
     end
     if (matched > 0) begin
       switches_seen = switches_seen + 1;
       switch_unconfirmed = 1'b0;
     end else if (switch_unconfirmed) begin
-      value = expected_pair(pair, replaced_setting, usable, features);
-      if (!usable || value !== seen) begin
+      if (!fits_any(pair, replaced_setting, seen, usable) || !usable) begin
         switches_seen = switches_seen + 1;
         switch_unconfirmed = 1'b0;
       end
     end
     repeat (matched) void'(candidates.pop_front());
-    void'(expected_pair(pair, candidates[0].setting, usable, features));
+    void'(expected_pair(pair, candidates[0].setting, trajectories[0].trap, usable, features));
 
     // saturation and interpolation coverage
     if (seen[63:48] == 16'h7FFF) rails_seen[0] = 1'b1;
@@ -793,6 +1006,7 @@
 
   always @(negedge clk_dpd) begin : output_checker
     int pair;
+    if (cycle > LATENCY) advance_trap(cycle - LATENCY);
     if (dpd_armed) check_outputs();
 
     // rst_dpd_n clear. The pair captured at e1 - 14 is dropped when e1 samples the pin low, and
@@ -878,6 +1092,7 @@
         shadow_sample_lag[branch] = 5'd0;
         shadow_magnitude_lag[branch] = 5'd0;
       end
+      shadow_decay_shift = DECAY_SHIFT_RESET;
     end
 
     expect_ready = (preset_sync_second === 1'b1);
@@ -939,6 +1154,7 @@
 
   always @(negedge clk_dpd) begin : traffic_driver
     bit valid;
+    int amplitude;
     logic [67:0] line;
     traffic_random = xorshift(traffic_random);
     valid = (traffic_mode != TRAFFIC_IDLE) && (int'(traffic_random % 100) < traffic_valid_percent);
@@ -968,6 +1184,19 @@
         cfr_i1 = probe_i[1];
         cfr_q1 = probe_q[1];
       end
+      TRAFFIC_TRAIL: begin
+        // Magnitudes stay at half the trap level or below, so T decays without a jump. An odd
+        // amplitude puts lane 0 on a rounding step at entry 0 of TABLE_DECAY, where one fraction
+        // LSB of the trap level moves the output.
+        amplitude = int'(trap_guide >> 11);
+        if (amplitude > 0) amplitude = amplitude | 1;
+        if (amplitude < trail_floor) amplitude = trail_floor;
+        cfr_valid = valid;
+        cfr_i0 = 16'(amplitude);
+        cfr_q0 = 16'd0;
+        cfr_i1 = 16'(-(amplitude / 2));
+        cfr_q1 = 16'(amplitude / 2);
+      end
       default: begin
         // an invalid pair carries junk, which must not reach anything
         cfr_valid = valid;
@@ -1137,6 +1366,14 @@
             slope_i = (branch == LONG_TERM) ? 55 : 0;
             slope_q = (branch == LONG_TERM) ? 35 : 0;
           end
+          TABLE_DECAY, TABLE_DECAY_SHIFTED: begin
+            // with slope -128 every fraction above 0 takes 1 off gain 512
+            gain_i = (branch != LONG_TERM) ? 0 : (entry == 0) ? 512 : 200 + 55 * entry;
+            gain_q = (branch != LONG_TERM || entry == 0) ? 0 : -600 + 35 * entry;
+            slope_i = (branch != LONG_TERM) ? 0 : (entry == 0) ? -128 : 55;
+            slope_q = (branch != LONG_TERM || entry == 0) ? 0 : 35;
+            if (style == TABLE_DECAY_SHIFTED && branch == LONG_TERM && entry > 0) gain_q = gain_q + 150;
+          end
           TABLE_SATURATION: begin
             case (branch)
               0: begin
@@ -1244,6 +1481,15 @@
     expect_status(1'b0, 1'b0, 1'b0);
   endtask
 
+  // Both resets together, so that a second run starts from a reset block
+  task automatic restart_bench();
+    drain();
+    @(negedge pclk);
+    presetn = 1'b0;
+    rst_dpd_n = 1'b0;
+    wait_pclk(6);
+  endtask
+
   task automatic drain();
     set_traffic(TRAFFIC_IDLE, 0, 0, 0);
     wait_clk(LATENCY + 4);
@@ -1358,7 +1604,7 @@
 
   task automatic run_apb();
     logic [31:0] data;
-    logic [11:0] unmapped [12];
+    logic [11:0] unmapped [10];
     start_bench();
 
     // reset values and read-only registers
@@ -1371,12 +1617,21 @@
     expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
     expect_status(1'b0, 1'b0, 1'b0);
 
+    // TRAP, unmapped in release 1.0
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_000A);
+    expect_transfer(1'b0, 12'h00E, 32'd0, 1'b0, 32'h0000_000A);
+    expect_transfer(1'b1, 12'h00F, 32'hFFFF_FFF0, 1'b1, 32'd0);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h5A5A_5A57, 1'b0, 32'd0);
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_0007);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h5A5A_5A5A, 1'b0, 32'd0);
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'h0000_000A);
+
     // unmapped offsets, read and write
-    unmapped = '{12'h00C, 12'h00E, 12'h000, 12'h000, 12'h0FC, 12'h100, 12'h3FC, 12'h3FF, 12'h000, 12'h000, 12'hF00, 12'hFFC};
-    unmapped[2] = lag_address(BRANCHES);
-    unmapped[3] = lag_address(BRANCHES) + 12'h003;
-    unmapped[8] = gain_address(BRANCHES, 0);
-    unmapped[9] = slope_address(BRANCHES, 31);
+    unmapped = '{12'h000, 12'h000, 12'h0FC, 12'h100, 12'h3FC, 12'h3FF, 12'h000, 12'h000, 12'hF00, 12'hFFC};
+    unmapped[0] = lag_address(BRANCHES);
+    unmapped[1] = lag_address(BRANCHES) + 12'h003;
+    unmapped[6] = gain_address(BRANCHES, 0);
+    unmapped[7] = slope_address(BRANCHES, 31);
     foreach (unmapped[index]) begin
       expect_transfer(1'b0, unmapped[index], 32'd0, 1'b1, 32'd0);
       expect_transfer(1'b1, unmapped[index], random_word(), 1'b1, 32'd0);
@@ -1920,6 +2175,233 @@
     drain();
   endtask
 
+  task automatic write_decay_shift(input int decay_shift);
+    apb_write(ADDRESS_TRAP, (random_word() & 32'hFFFF_FFF0) | 32'(decay_shift));
+  endtask
+
+  task automatic expect_decay_shift(input int decay_shift);
+    expect_transfer(1'b0, ADDRESS_TRAP, 32'd0, 1'b0, 32'(decay_shift));
+  endtask
+
+  // A jump to the magnitude level, then traffic that trails the decay
+  task automatic jump_and_trail(input int level, input int floor);
+    set_probe(0, level, 0);
+    set_probe(1, 0, 0);
+    set_traffic(TRAFFIC_PROBE, 100, 0, 0);
+    wait_clk(2);
+    trail_floor = floor;
+    set_traffic(TRAFFIC_TRAIL, 100, 0, 0);
+  endtask
+
+  // The reference must itself rest where the specification says
+  task automatic expect_rest(input int decay_shift);
+    if (trajectories.size() != 1 || trajectories[0].trap != 26'((1 << decay_shift) - 1))
+      report_error($sformatf("bench: trap state %0d at k %0d, expected to rest at %0d",
+                             trajectories[0].trap, decay_shift, (1 << decay_shift) - 1));
+  endtask
+
+  task automatic run_trap_decay();
+    start_bench();
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+    commit_configuration();
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+    write_decay_shift(6);
+    commit_configuration();
+
+    // k = 6 from full scale to rest at 63, level 0
+    jump_and_trail(32767, 0);
+    wait_clk(1200);
+    expect_rest(6);
+
+    // k = 13 from the rest at k = 6, which holds, then from 24.0 to rest at 8191, level 1
+    write_decay_shift(13);
+    commit_configuration();
+    wait_clk(100);
+    expect_rest(6);
+    jump_and_trail(24, 7);
+    wait_clk(13000);
+    expect_rest(13);
+
+    // k = 13 from full scale
+    jump_and_trail(32767, 7);
+    wait_clk(3000);
+
+    // every other k for a short decay from full scale
+    for (int decay_shift = 7; decay_shift <= 12; decay_shift++) begin
+      write_decay_shift(decay_shift);
+      commit_configuration();
+      jump_and_trail(32767, 0);
+      wait_clk(300);
+    end
+    drain();
+  endtask
+
+  task automatic run_trap_commit();
+    int decay_shifts [8];
+    int changes;
+    decay_shifts = '{6, 10, 13, 10, 6, 10, 13, 10};
+    start_bench();
+
+    // both banks alike, so that only the trap state shows where a commit lands
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+    commit_configuration();
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+    commit_configuration();
+    set_traffic(TRAFFIC_TRAIL, 100, 0, 0);
+    wait_clk(40);
+
+    // each change of k from T near 16384.0 on both landings. The TRAP write comes well before the
+    // COMMIT, so a k taken from the shadow shows too.
+    trap_landings_required = 1'b1;
+    landings_required = 1'b1;
+    changes = 0;
+    foreach (decay_shifts[step]) begin
+      set_landing((step % 2 == 1) ^ (step >= 4));
+      jump_and_trail(16384, 0);
+      wait_clk(random_int(0, 6));
+      write_decay_shift(decay_shifts[step]);
+      wait_clk(random_int(10, 30));
+      commit_configuration();
+      changes = changes + 1;
+      wait_clk(150);
+    end
+
+    // banks that differ, so the configuration shows the landing and k must land with it
+    for (int step = 0; step < 4; step++) begin
+      load_tables(0, ENTRIES - 1, (step % 2 == 0) ? TABLE_DECAY_SHIFTED : TABLE_DECAY);
+      set_landing(step >= 2);
+      jump_and_trail(16384, 0);
+      write_decay_shift((step % 2 == 0) ? 6 : 13);
+      commit_configuration();
+      wait_clk(150);
+    end
+    drain();
+
+    if (trap_early_landings + trap_late_landings != changes)
+      report_error($sformatf("%0d of %0d changes of k told apart by the trap state",
+                             trap_early_landings + trap_late_landings, changes));
+  endtask
+
+  task automatic run_trap_register();
+    start_bench();
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+    commit_configuration();
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+
+    // T decays at k = 10 while TRAP changes, so a k taken from the shadow shows in the outputs
+    jump_and_trail(32767, 0);
+    expect_decay_shift(10);
+    expect_transfer(1'b0, ADDRESS_TRAP + 12'h003, 32'd0, 1'b0, 32'h0000_000A);
+
+    // every value in range, written with junk in bits 31:4
+    for (int decay_shift = DECAY_SHIFT_MIN; decay_shift <= DECAY_SHIFT_MAX; decay_shift++) begin
+      expect_transfer(1'b1, ADDRESS_TRAP, (random_word() & 32'hFFFF_FFF0) | 32'(decay_shift), 1'b0, 32'd0);
+      expect_decay_shift(decay_shift);
+    end
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'hFFFF_FFF7, 1'b0, 32'd0);
+    expect_decay_shift(7);
+    expect_transfer(1'b1, ADDRESS_TRAP + 12'h002, 32'h0000_0019, 1'b0, 32'd0);
+    expect_decay_shift(9);
+
+    // values outside 6 to 13 refused, whatever bits 31:4 hold
+    for (int value = 0; value < 16; value++) begin
+      if (value >= DECAY_SHIFT_MIN && value <= DECAY_SHIFT_MAX) continue;
+      expect_transfer(1'b1, ADDRESS_TRAP, (random_word() & 32'hFFFF_FFF0) | 32'(value), 1'b1, 32'd0);
+      expect_decay_shift(9);
+    end
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0006 << 4, 1'b1, 32'd0);
+    expect_decay_shift(9);
+
+    // refused while a commit is pending, and the commit carries the old value
+    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0006, 1'b1, 32'd0);
+    expect_decay_shift(9);
+    wait_commit_done();
+    jump_and_trail(32767, 0);
+    wait_clk(300);
+
+    // first cycle after presetn alone, and a write that waits through it
+    pulse_presetn(4);
+    while (apb_pready !== 1'b1) @(negedge pclk);
+    apb_free_time = $realtime;
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_000C, 1'b0, 32'd0);
+    expect_decay_shift(12);
+    fork
+      pulse_presetn(4);
+      begin
+        wait_pclk(3);
+        expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_0008, 1'b0, 32'd0);
+        if (apb_wait_cycles < 2) report_error("a TRAP write went through while the pclk domain was in reset");
+      end
+    join
+    expect_decay_shift(8);
+    commit_configuration();
+    jump_and_trail(32767, 0);
+    wait_clk(300);
+
+    // first cycle after rst_dpd_n alone, with the pclk side running
+    pulse_dpd_reset(6);
+    expect_transfer(1'b1, ADDRESS_TRAP, 32'h0000_000B, 1'b0, 32'd0);
+    expect_decay_shift(11);
+    commit_configuration();
+    jump_and_trail(32767, 0);
+    wait_clk(300);
+    drain();
+  endtask
+
+  task automatic run_trap_reset();
+    start_bench();
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+    commit_configuration();
+    load_tables(0, ENTRIES - 1, TABLE_DECAY);
+    write_decay_shift(6);
+    commit_configuration();
+
+    // presetn alone in mid-decay at k = 6. The datapath then decays at k = 10 in pass-through,
+    // which the outputs show once a COMMIT of the reset TRAP loads a table bank again.
+    jump_and_trail(32767, 0);
+    wait_clk(100);
+    pulse_presetn(4);
+    wait_ready();
+    expect_decay_shift(10);
+    expect_status(1'b0, 1'b0, 1'b0);
+    wait_clk(100);
+    commit_configuration();
+    wait_clk(300);
+
+    // rst_dpd_n alone in mid-decay at k = 13, which clears T and keeps k
+    write_decay_shift(13);
+    commit_configuration();
+    jump_and_trail(32767, 0);
+    wait_clk(100);
+    pulse_dpd_reset(6);
+    expect_decay_shift(13);
+    wait_clk(20);
+    jump_and_trail(16384, 0);
+    wait_clk(400);
+
+    // both together in mid-decay at k = 7, then a jump in pass-through and a COMMIT of k = 10
+    write_decay_shift(7);
+    commit_configuration();
+    jump_and_trail(32767, 0);
+    wait_clk(100);
+    @(negedge pclk);
+    presetn = 1'b0;
+    rst_dpd_n = 1'b0;
+    #(6.0 * period_ns);
+    rst_dpd_n = 1'b1;
+    wait_pclk(4);
+    presetn = 1'b1;
+    wait_ready();
+    expect_decay_shift(10);
+    expect_status(1'b0, 1'b0, 1'b0);
+    jump_and_trail(32767, 0);
+    wait_clk(100);
+    commit_configuration();
+    wait_clk(300);
+    drain();
+  endtask
+
   // Main
 
   initial begin : main
@@ -1929,6 +2411,7 @@
     end
     candidates.delete();
     push_candidate(passthrough(), -SWITCH_LATEST, 1'b0);
+    trajectories.push_back('{trap: 26'd0, decay_shift: DECAY_SHIFT_RESET, applied: 0, split: -1, late: 1'b0});
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
     test_random = xorshift(32'h9E37_79B9 ^ 32'(seed));
@@ -1938,16 +2421,32 @@
     case (test_name)
       "workload": run_workload();
       "lags": run_lags();
-      "commit": run_commit();
-      "apb": run_apb();
+      "commit": begin
+        run_commit();
+        restart_bench();
+        run_trap_commit();
+      end
+      "apb": begin
+        run_apb();
+        restart_bench();
+        run_trap_register();
+      end
       "dpd_reset": run_dpd_reset();
       "apb_reset": begin
         run_apb_reset();
         read_across_presetn();
       end
-      "both_resets": run_both_resets();
+      "both_resets": begin
+        run_both_resets();
+        restart_bench();
+        run_trap_reset();
+      end
       "handshake_reset": run_handshake_reset();
-      "trap": run_trap();
+      "trap": begin
+        run_trap();
+        restart_bench();
+        run_trap_decay();
+      end
       "saturation": run_saturation();
       "vectors": run_vectors();
       "random": begin
@@ -1963,6 +2462,12 @@
       if (early_landings == 0 || late_landings == 0)
         report_error("the commits did not land at both e3 and e4");
     end
+    if (trap_landings_required) begin
+      $display("FIGURE trap_early_landings %0d", trap_early_landings);
+      $display("FIGURE trap_late_landings %0d", trap_late_landings);
+      if (trap_early_landings == 0 || trap_late_landings == 0)
+        report_error("the trap state did not show changes of k landing at both e3 and e4");
+    end
     if (clears_required) begin
       $display("FIGURE presetn_early_clears %0d", preset_early_clears);
       $display("FIGURE presetn_late_clears %0d", preset_late_clears);
