diff -ruN a/rtl/dpd_apb_regs.sv b/rtl/dpd_apb_regs.sv
--- a/rtl/dpd_apb_regs.sv
+++ b/rtl/dpd_apb_regs.sv
@@ -12,6 +12,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
+  input  logic                      test_mode,
 
   // Byte offset and data bits 31:24 are ignored
   /* verilator lint_off UNUSEDSIGNAL */
@@ -254,14 +255,16 @@
   assign tbl_wmask = {{16{slope_write}}, {24{~slope_write}}};
 
   // Handshake invariants
+  // These hold in functional operation only. In test mode the registers run on scan_clk with their
+  // gates open while shifting and hold no configuration, so the checks are off while test_mode is 1.
   property word_held_while_pending;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
       pending |=> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag,
                            committed_decay_select});
   endproperty
 
   property write_enable_one_cycle;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
       |tbl_wen |=> tbl_wen == '0;
   endproperty
 
diff -ruN a/rtl/dpd_config_sync.sv b/rtl/dpd_config_sync.sv
--- a/rtl/dpd_config_sync.sv
+++ b/rtl/dpd_config_sync.sv
@@ -86,13 +86,13 @@
   // Qualified crossing, the word settles at least one clock ahead of its load. The pin is in the
   // disable condition because the synchronized reset is undefined for two edges after power-up.
   property word_stable_at_load;
-    @(posedge clk) disable iff (!presetn || !rst_n)
+    @(posedge clk) disable iff (!presetn || !rst_n || test_mode)
       load |-> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag,
                         committed_decay_select});
   endproperty
 
   property decay_select_one_hot;
-    @(posedge clk) disable iff (!presetn || !rst_n)
+    @(posedge clk) disable iff (!presetn || !rst_n || test_mode)
       $onehot(cfg_decay_select);
   endproperty
 
diff -ruN a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv
+++ b/rtl/dpd_datapath.sv
@@ -11,6 +11,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
+  input  logic                      test_mode,
 
   input  logic                      cfr_valid,
   input  logic [15:0]               cfr_i0,
@@ -88,6 +89,7 @@
   dpd_trap_state u_trap_state (
     .clk           (clk),
     .rst_n         (rst_n),
+    .test_mode     (test_mode),
     .magnitude_e2  (magnitude_e2),
     .decay_select  (cfg_decay_select),
     .trap_level_e6 (trap_level_e6)
diff -ruN a/rtl/dpd_trap_state.sv b/rtl/dpd_trap_state.sv
--- a/rtl/dpd_trap_state.sv
+++ b/rtl/dpd_trap_state.sv
@@ -8,6 +8,7 @@
 module dpd_trap_state (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
   input  logic [1:0][14:0] magnitude_e2,
   input  logic [7:0]       decay_select,
   output logic [12:0]      trap_level_e6
@@ -65,16 +66,17 @@
 
   // Copy and select
   // The copy is checked by induction from a reset, so that an unknown or random state at power-up
-  // is not reported before the first reset.
+  // is not reported before the first reset. Both checks are off in test mode.
   property copy_equals_state;
-    @(posedge clk)
+    @(posedge clk) disable iff (test_mode)
       $past(!rst_n || trap_state_copy == trap_state[25:6]) |-> trap_state_copy == trap_state[25:6];
   endproperty
 
-  // The select is checked from the third edge with rst_n high, because the reset synchronizer's
-  // output is undefined for two edges after power-up.
+  // The select is checked from the third edge with rst_n high outside test mode, because the reset
+  // synchronizer's output is undefined for two edges after power-up and after a shift.
   property select_one_hot;
-    @(posedge clk) rst_n && $past(rst_n) && $past(rst_n, 2) |-> $onehot(decay_select);
+    @(posedge clk) disable iff (test_mode)
+      rst_n && $past(rst_n && !test_mode) && $past(rst_n && !test_mode, 2) |-> $onehot(decay_select);
   endproperty
 
   assert property (copy_equals_state);
diff -ruN a/rtl/raffia_dpd.sv b/rtl/raffia_dpd.sv
--- a/rtl/raffia_dpd.sv
+++ b/rtl/raffia_dpd.sv
@@ -103,6 +103,7 @@
     .clk                    (pclk_root),
     .rst_n                  (apb_rst_n),
     .scan_en                (scan_en),
+    .test_mode              (test_mode),
     .paddr                  (apb_paddr),
     .psel                   (apb_psel),
     .penable                (apb_penable),
@@ -153,6 +154,7 @@
     .clk              (clk_dpd_root),
     .rst_n            (dpd_rst_n),
     .scan_en          (scan_en),
+    .test_mode        (test_mode),
     .cfr_valid        (cfr_valid),
     .cfr_i0           (cfr_i0),
     .cfr_q0           (cfr_q0),
