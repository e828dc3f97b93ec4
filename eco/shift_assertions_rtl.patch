diff -ruN a/rtl/dpd_apb_regs.sv b/rtl/dpd_apb_regs.sv
--- a/rtl/dpd_apb_regs.sv
+++ b/rtl/dpd_apb_regs.sv
@@ -11,6 +11,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
+  input  logic                      test_mode,
 
   // Byte offset and data bits 31:24 are ignored
   /* verilator lint_off UNUSEDSIGNAL */
@@ -226,13 +227,15 @@
   assign tbl_wmask = {{16{slope_write}}, {24{~slope_write}}};
 
   // Handshake invariants
+  // These hold in functional operation only. In test mode the registers run on scan_clk with their
+  // gates open while shifting and hold no configuration, so the checks are off while test_mode is 1.
   property word_held_while_pending;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
       pending |=> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag});
   endproperty
 
   property write_enable_one_cycle;
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
       |tbl_wen |=> tbl_wen == '0;
   endproperty
 
diff -ruN a/rtl/dpd_config_sync.sv b/rtl/dpd_config_sync.sv
--- a/rtl/dpd_config_sync.sv
+++ b/rtl/dpd_config_sync.sv
@@ -82,7 +82,7 @@
   // Qualified crossing, the word settles at least one clock ahead of its load. The pin is in the
   // disable condition because the synchronized reset is undefined for two edges after power-up.
   property word_stable_at_load;
-    @(posedge clk) disable iff (!presetn || !rst_n)
+    @(posedge clk) disable iff (!presetn || !rst_n || test_mode)
       load |-> $stable({committed_loaded, committed_bank, committed_sample_lag, committed_mag_lag});
   endproperty
 
diff -ruN a/rtl/raffia_dpd.sv b/rtl/raffia_dpd.sv
--- a/rtl/raffia_dpd.sv
+++ b/rtl/raffia_dpd.sv
@@ -100,6 +100,7 @@
     .clk                  (pclk_root),
     .rst_n                (apb_rst_n),
     .scan_en              (scan_en),
+    .test_mode            (test_mode),
     .paddr                (apb_paddr),
     .psel                 (apb_psel),
     .penable              (apb_penable),
