diff -ruN a/rtl/dpd_apb_regs.sv b/rtl/dpd_apb_regs.sv
--- a/rtl/dpd_apb_regs.sv	2026-12-23 19:16:28.587036002 +0000
+++ b/rtl/dpd_apb_regs.sv	2026-12-23 19:16:41.461349057 +0000
@@ -2,9 +2,10 @@
 //
 // Every transfer is judged at the end of its setup phase, and the error flag and read data wait in
 // flops for the access phase, whose edge performs the write only if no error was found. COMMIT copies
-// the shadow lags into the committed word, swaps the bank and toggles a request to the clk_dpd side,
-// and the commit stays pending until the acknowledge toggle comes back. A table write is registered at
-// the access edge and taken by both lanes' macros of its branch on the following falling edge.
+// the shadow lags and decay shift into the committed word, swaps the bank and toggles a request to
+// the clk_dpd side, and the commit stays pending until the acknowledge toggle comes back. A table
+// write is registered at the access edge and taken by both lanes' macros of its branch on the
+// following falling edge.
 module dpd_apb_regs #(
   parameter int BRANCHES = 4
 ) (
@@ -30,6 +31,7 @@
   output logic                      committed_bank,
   output logic [5*BRANCHES-1:0]     committed_sample_lag,
   output logic [5*(BRANCHES-1)-1:0] committed_mag_lag,
+  output logic [7:0]                committed_decay_select,
 
   output logic [BRANCHES-1:0]       tbl_wen,
   output logic [5:0]                tbl_waddr,
@@ -43,10 +45,12 @@
   logic                            id_select;
   logic                            status_select;
   logic                            commit_select;
+  logic                            trap_select;
   logic [BRANCHES-1:0]             lag_select;
   logic [BRANCHES-1:0]             table_select;
   logic                            mapped;
   logic                            lags_in_range;
+  logic                            shift_in_range;
   logic                            write_refused;
   logic                            error;
   logic [BRANCHES-1:0][12:0]       lag_readback;
@@ -57,6 +61,7 @@
   logic                            transfer_open;
   logic                            access_write;
   logic                            lag_write;
+  logic                            trap_write;
   logic                            commit_write;
   logic                            table_write;
 
@@ -65,6 +70,8 @@
   logic                            table_clk;
   logic [BRANCHES-1:0][4:0]        shadow_sample_lag;
   logic [BRANCHES-2:0][4:0]        shadow_mag_lag;
+  logic [3:0]                      shadow_decay_shift;
+  logic [7:0]                      decoded_decay_select;
   logic [23:0]                     table_data;
   logic                            slope_write;
 
@@ -81,13 +88,15 @@
   assign id_select = word == 10'd0;
   assign status_select = word == 10'd1;
   assign commit_select = word == 10'd2;
+  assign trap_select = word == 10'd3;
 
   for (genvar b = 0; b < BRANCHES; b++) begin : g_decode
     assign lag_select[b] = word == 10'(4 + b);
     assign table_select[b] = paddr[11:8] == 4'(4 + b);
   end
 
-  assign mapped = id_select | status_select | commit_select | (|lag_select) | (|table_select);
+  assign mapped = id_select | status_select | commit_select | trap_select | (|lag_select)
+                | (|table_select);
 
   // Commit handshake
   dpd_sync #(
@@ -102,7 +111,9 @@
 
   // Transfer outcome
   assign lags_in_range = lag_in_range(pwdata[4:0]) & (lag_in_range(pwdata[12:8]) | lag_select[BRANCHES-1]);
-  assign write_refused = pending | id_select | status_select | ((|lag_select) & ~lags_in_range);
+  assign shift_in_range = (pwdata[3:0] >= 4'd6) & (pwdata[3:0] <= 4'd13);
+  assign write_refused = pending | id_select | status_select | ((|lag_select) & ~lags_in_range)
+                       | (trap_select & ~shift_in_range);
   assign error = ~mapped | (pwrite & write_refused);
 
   // Read data
@@ -120,6 +131,9 @@
     if (status_select) begin
       read_value = {29'd0, committed_loaded, pending, committed_bank};
     end
+    if (trap_select) begin
+      read_value = {28'd0, shadow_decay_shift};
+    end
     for (int b = 0; b < BRANCHES; b++) begin
       if (lag_select[b]) begin
         read_value = {19'd0, lag_readback[b]};
@@ -145,13 +159,14 @@
   // Access edge
   assign access_write = psel & penable & pready & pwrite & ~pslverr;
   assign lag_write = access_write & (|lag_select);
+  assign trap_write = access_write & trap_select;
   assign commit_write = access_write & commit_select & pwdata[0];
   assign table_write = access_write & (|table_select);
 
-  // Shadow lags
+  // Shadow lags and decay shift
   dpd_clock_gate u_lag_gate (
     .clk         (clk),
-    .enable      (lag_write | ~rst_n),
+    .enable      (lag_write | trap_write | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (lag_clk)
   );
@@ -171,6 +186,17 @@
         shadow_mag_lag[b] <= pwdata[12:8];
       end
     end
+    if (!rst_n) begin
+      shadow_decay_shift <= 4'd10;
+    end else if (trap_select) begin
+      shadow_decay_shift <= pwdata[3:0];
+    end
+  end
+
+  // Decay shift, one-hot from k = 6
+  // The committed word carries it one-hot, so that it crosses to clk_dpd flop to flop like the rest.
+  for (genvar i = 0; i < 8; i++) begin : g_decay_decode
+    assign decoded_decay_select[i] = shadow_decay_shift == 4'(6 + i);
   end
 
   // Committed word and request toggle
@@ -187,12 +213,14 @@
       committed_bank <= 1'b0;
       committed_sample_lag <= '0;
       committed_mag_lag <= '0;
+      committed_decay_select <= 8'b0001_0000;
       commit_req <= 1'b0;
     end else begin
       committed_loaded <= 1'b1;
       committed_bank <= ~committed_bank;
       committed_sample_lag <= shadow_sample_lag;
       committed_mag_lag <= shadow_mag_lag;
+      committed_decay_select <= decoded_decay_select;
       commit_req <= ~commit_req;
     end
   end
@@ -228,7 +256,8 @@
   // Handshake invariants
   property word_held_while_pending;
     @(posedge clk) disable iff (!rst_n)
-      pending |=> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag});
+      pending |=> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag,
+                           committed_decay_select});
   endproperty
 
   property write_enable_one_cycle;
diff -ruN a/rtl/dpd_config_sync.sv b/rtl/dpd_config_sync.sv
--- a/rtl/dpd_config_sync.sv	2026-12-23 19:16:28.587574277 +0000
+++ b/rtl/dpd_config_sync.sv	2026-12-23 19:16:41.461893021 +0000
@@ -18,11 +18,13 @@
   input  logic                      committed_bank,
   input  logic [5*BRANCHES-1:0]     committed_sample_lag,
   input  logic [5*(BRANCHES-1)-1:0] committed_mag_lag,
+  input  logic [7:0]                committed_decay_select,
 
   output logic                      cfg_loaded,
   output logic                      cfg_bank,
   output logic [5*BRANCHES-1:0]     cfg_sample_lag,
-  output logic [5*(BRANCHES-1)-1:0] cfg_mag_lag
+  output logic [5*(BRANCHES-1)-1:0] cfg_mag_lag,
+  output logic [7:0]                cfg_decay_select
 );
 
   logic rst_n;
@@ -71,11 +73,13 @@
       cfg_bank <= 1'b0;
       cfg_sample_lag <= '0;
       cfg_mag_lag <= '0;
+      cfg_decay_select <= 8'b0001_0000;
     end else begin
       cfg_loaded <= committed_loaded;
       cfg_bank <= committed_bank;
       cfg_sample_lag <= committed_sample_lag;
       cfg_mag_lag <= committed_mag_lag;
+      cfg_decay_select <= committed_decay_select;
     end
   end
 
@@ -83,9 +87,17 @@
   // disable condition because the synchronized reset is undefined for two edges after power-up.
   property word_stable_at_load;
     @(posedge clk) disable iff (!presetn || !rst_n)
-      load |-> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag});
+      load |-> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag,
+                        committed_decay_select});
+  endproperty
+
+  property decay_select_one_hot;
+    @(posedge clk) disable iff (!presetn || !rst_n)
+      $onehot(cfg_decay_select);
   endproperty
 
   assert property (word_stable_at_load);
 
+  assert property (decay_select_one_hot);
+
 endmodule
diff -ruN a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv	2026-12-23 19:16:28.587643709 +0000
+++ b/rtl/dpd_datapath.sv	2026-12-23 19:16:28.597172927 +0000
@@ -22,6 +22,7 @@
   input  logic                      cfg_bank,
   input  logic [5*BRANCHES-1:0]     cfg_sample_lag,
   input  logic [5*(BRANCHES-1)-1:0] cfg_mag_lag,
+  input  logic [7:0]                cfg_decay_select,
 
   input  logic                      pclk,
   input  logic [BRANCHES-1:0]       tbl_wen,
@@ -88,6 +89,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .magnitude_e2  (magnitude_e2),
+    .decay_select  (cfg_decay_select),
     .trap_level_e6 (trap_level_e6)
   );
 
diff -ruN a/rtl/dpd_trap_state.sv b/rtl/dpd_trap_state.sv
--- a/rtl/dpd_trap_state.sv	2026-12-23 19:16:28.588711601 +0000
+++ b/rtl/dpd_trap_state.sv	2026-12-23 19:16:28.597442661 +0000
@@ -1,38 +1,58 @@
 // Trap-state tracker for the long-term memory branch
 //
 // The trap state T (16 integer and 10 fraction bits) jumps to the larger lane magnitude of the
-// pair at E2 when that exceeds it, and otherwise decays by T >> 10, which is a time constant of
-// about 1 us. Its integer part is then delayed to E6 beside its pair and split into a table index
-// and fraction exactly like a magnitude.
+// pair at E2 when that exceeds it, and otherwise decays by T >> k, where the one-hot decay_select
+// gives k from 6 to 13. The shift select reads a copy of T's upper bits, so that T's own flops keep
+// the load they had with a fixed shift. The integer part is then delayed to E6 beside its pair and
+// split into a table index and fraction exactly like a magnitude.
 module dpd_trap_state (
   input  logic             clk,
   input  logic             rst_n,
   input  logic [1:0][14:0] magnitude_e2,
+  input  logic [7:0]       decay_select,
   output logic [12:0]      trap_level_e6
 );
 
   logic [25:0] trap_state;
+  logic [25:6] trap_state_copy;
   logic [14:0] peak;
+  logic        jump;
+  logic [19:0] decay_step;
   logic [25:0] decayed;
+  logic [25:0] next_state;
   logic [12:0] trap_level_e4;
   logic [12:0] trap_level_e5;
 
   // Larger lane magnitude
   assign peak = magnitude_e2[0] > magnitude_e2[1] ? magnitude_e2[0] : magnitude_e2[1];
 
-  // Decay by a 1024th
-  assign decayed = trap_state - {10'd0, trap_state[25:10]};
+  // Decay step, bit i of decay_select shifts by 6 + i
+  always_comb begin
+    decay_step = '0;
+    for (int i = 0; i < 8; i++) begin
+      decay_step = decay_step | ({20{decay_select[i]}} & (trap_state_copy >> i));
+    end
+  end
 
-  // Compare, decay and select must settle in one clock, so this loop has no multicycle path.
+  // Decayed state
+  assign decayed = trap_state - {6'd0, decay_step};
+
+  // Jump or decay
   // The jump value has no fraction bits, so comparing against the integer part alone is exact.
   // Invalid pairs enter as zero and can never raise T, so the compare needs no valid.
+  assign jump = {1'b0, peak} > trap_state[25:10];
+  assign next_state = jump ? {1'b0, peak, 10'd0} : decayed;
+
+  // Compare, decay and select must settle in one clock, so this loop has no multicycle path.
+  // trap_state_copy always equals trap_state[25:6] and drives only the shift select. Synthesis
+  // keeps every register, so the two are not merged.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       trap_state <= '0;
-    end else if ({1'b0, peak} > trap_state[25:10]) begin
-      trap_state <= {1'b0, peak, 10'd0};
+      trap_state_copy <= '0;
     end else begin
-      trap_state <= decayed;
+      trap_state <= next_state;
+      trap_state_copy <= next_state[25:6];
     end
   end
 
@@ -43,4 +63,22 @@
     trap_level_e6 <= trap_level_e5;
   end
 
+  // Copy and select
+  // The copy is checked by induction from a reset, so that an unknown or random state at power-up
+  // is not reported before the first reset.
+  property copy_equals_state;
+    @(posedge clk)
+      $past(!rst_n || trap_state_copy == trap_state[25:6]) |-> trap_state_copy == trap_state[25:6];
+  endproperty
+
+  // The select is checked from the third edge with rst_n high, because the reset synchronizer's
+  // output is undefined for two edges after power-up.
+  property select_one_hot;
+    @(posedge clk) rst_n && $past(rst_n) && $past(rst_n, 2) |-> $onehot(decay_select);
+  endproperty
+
+  assert property (copy_equals_state);
+
+  assert property (select_one_hot);
+
 endmodule
diff -ruN a/rtl/raffia_dpd.sv b/rtl/raffia_dpd.sv
--- a/rtl/raffia_dpd.sv	2026-12-23 19:16:28.588766982 +0000
+++ b/rtl/raffia_dpd.sv	2026-12-23 19:16:49.262594951 +0000
@@ -2,8 +2,9 @@
 //
 // The datapath predistorts two samples per clk_dpd cycle with a fixed latency of 16 clocks, reading
 // its gain tables from the active bank. The APB registers on pclk write the shadow bank and commit
-// new lags with a bank swap, which a toggle handshake carries to the clk_dpd side. In scan, test_mode
-// puts scan_clk on both clock roots and holds both internal resets inactive.
+// new lags and a new trap decay shift with a bank swap, which a toggle handshake carries to the
+// clk_dpd side. In scan, test_mode puts scan_clk on both clock roots and holds both internal resets
+// inactive.
 module raffia_dpd #(
   parameter int BRANCHES = 4
 ) (
@@ -52,11 +53,13 @@
   logic                      committed_bank;
   logic [5*BRANCHES-1:0]     committed_sample_lag;
   logic [5*(BRANCHES-1)-1:0] committed_mag_lag;
+  logic [7:0]                committed_decay_select;
 
   logic                      cfg_loaded;
   logic                      cfg_bank;
   logic [5*BRANCHES-1:0]     cfg_sample_lag;
   logic [5*(BRANCHES-1)-1:0] cfg_mag_lag;
+  logic [7:0]                cfg_decay_select;
 
   logic [BRANCHES-1:0]       tbl_wen;
   logic [5:0]                tbl_waddr;
@@ -97,75 +100,79 @@
   dpd_apb_regs #(
     .BRANCHES (BRANCHES)
   ) u_apb_regs (
-    .clk                  (pclk_root),
-    .rst_n                (apb_rst_n),
-    .scan_en              (scan_en),
-    .paddr                (apb_paddr),
-    .psel                 (apb_psel),
-    .penable              (apb_penable),
-    .pwrite               (apb_pwrite),
-    .pwdata               (apb_pwdata),
-    .prdata               (apb_prdata),
-    .pready               (apb_pready),
-    .pslverr              (apb_pslverr),
-    .commit_req           (commit_req),
-    .commit_ack           (commit_ack),
-    .committed_loaded     (committed_loaded),
-    .committed_bank       (committed_bank),
-    .committed_sample_lag (committed_sample_lag),
-    .committed_mag_lag    (committed_mag_lag),
-    .tbl_wen              (tbl_wen),
-    .tbl_waddr            (tbl_waddr),
-    .tbl_wdata            (tbl_wdata),
-    .tbl_wmask            (tbl_wmask)
+    .clk                    (pclk_root),
+    .rst_n                  (apb_rst_n),
+    .scan_en                (scan_en),
+    .paddr                  (apb_paddr),
+    .psel                   (apb_psel),
+    .penable                (apb_penable),
+    .pwrite                 (apb_pwrite),
+    .pwdata                 (apb_pwdata),
+    .prdata                 (apb_prdata),
+    .pready                 (apb_pready),
+    .pslverr                (apb_pslverr),
+    .commit_req             (commit_req),
+    .commit_ack             (commit_ack),
+    .committed_loaded       (committed_loaded),
+    .committed_bank         (committed_bank),
+    .committed_sample_lag   (committed_sample_lag),
+    .committed_mag_lag      (committed_mag_lag),
+    .committed_decay_select (committed_decay_select),
+    .tbl_wen                (tbl_wen),
+    .tbl_waddr              (tbl_waddr),
+    .tbl_wdata              (tbl_wdata),
+    .tbl_wmask              (tbl_wmask)
   );
 
   // Configuration on clk_dpd
   dpd_config_sync #(
     .BRANCHES (BRANCHES)
   ) u_config_sync (
-    .clk                  (clk_dpd_root),
-    .presetn              (presetn),
-    .test_mode            (test_mode),
-    .scan_en              (scan_en),
-    .commit_req           (commit_req),
-    .commit_ack           (commit_ack),
-    .committed_loaded     (committed_loaded),
-    .committed_bank       (committed_bank),
-    .committed_sample_lag (committed_sample_lag),
-    .committed_mag_lag    (committed_mag_lag),
-    .cfg_loaded           (cfg_loaded),
-    .cfg_bank             (cfg_bank),
-    .cfg_sample_lag       (cfg_sample_lag),
-    .cfg_mag_lag          (cfg_mag_lag)
+    .clk                    (clk_dpd_root),
+    .presetn                (presetn),
+    .test_mode              (test_mode),
+    .scan_en                (scan_en),
+    .commit_req             (commit_req),
+    .commit_ack             (commit_ack),
+    .committed_loaded       (committed_loaded),
+    .committed_bank         (committed_bank),
+    .committed_sample_lag   (committed_sample_lag),
+    .committed_mag_lag      (committed_mag_lag),
+    .committed_decay_select (committed_decay_select),
+    .cfg_loaded             (cfg_loaded),
+    .cfg_bank               (cfg_bank),
+    .cfg_sample_lag         (cfg_sample_lag),
+    .cfg_mag_lag            (cfg_mag_lag),
+    .cfg_decay_select       (cfg_decay_select)
   );
 
   // Datapath
   dpd_datapath #(
     .BRANCHES (BRANCHES)
   ) u_datapath (
-    .clk            (clk_dpd_root),
-    .rst_n          (dpd_rst_n),
-    .scan_en        (scan_en),
-    .cfr_valid      (cfr_valid),
-    .cfr_i0         (cfr_i0),
-    .cfr_q0         (cfr_q0),
-    .cfr_i1         (cfr_i1),
-    .cfr_q1         (cfr_q1),
-    .cfg_loaded     (cfg_loaded),
-    .cfg_bank       (cfg_bank),
-    .cfg_sample_lag (cfg_sample_lag),
-    .cfg_mag_lag    (cfg_mag_lag),
-    .pclk           (pclk_root),
-    .tbl_wen        (tbl_wen),
-    .tbl_waddr      (tbl_waddr),
-    .tbl_wdata      (tbl_wdata),
-    .tbl_wmask      (tbl_wmask),
-    .dac_valid      (dac_valid),
-    .dac_i0         (dac_i0),
-    .dac_q0         (dac_q0),
-    .dac_i1         (dac_i1),
-    .dac_q1         (dac_q1)
+    .clk              (clk_dpd_root),
+    .rst_n            (dpd_rst_n),
+    .scan_en          (scan_en),
+    .cfr_valid        (cfr_valid),
+    .cfr_i0           (cfr_i0),
+    .cfr_q0           (cfr_q0),
+    .cfr_i1           (cfr_i1),
+    .cfr_q1           (cfr_q1),
+    .cfg_loaded       (cfg_loaded),
+    .cfg_bank         (cfg_bank),
+    .cfg_sample_lag   (cfg_sample_lag),
+    .cfg_mag_lag      (cfg_mag_lag),
+    .cfg_decay_select (cfg_decay_select),
+    .pclk             (pclk_root),
+    .tbl_wen          (tbl_wen),
+    .tbl_waddr        (tbl_waddr),
+    .tbl_wdata        (tbl_wdata),
+    .tbl_wmask        (tbl_wmask),
+    .dac_valid        (dac_valid),
+    .dac_i0           (dac_i0),
+    .dac_q0           (dac_q0),
+    .dac_i1           (dac_i1),
+    .dac_q1           (dac_q1)
   );
 
   // Scan outputs until the chains are stitched
