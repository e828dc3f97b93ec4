diff -ruN a/rtl/dpd_apb_regs.sv b/rtl/dpd_apb_regs.sv
--- a/rtl/dpd_apb_regs.sv	2026-12-24 03:13:10.184468233 +0000
+++ b/rtl/dpd_apb_regs.sv	2026-12-24 03:13:10.378143662 +0000
@@ -72,6 +72,7 @@
   logic [BRANCHES-2:0][4:0]        shadow_mag_lag;
   logic [3:0]                      shadow_decay_shift;
   logic [7:0]                      decoded_decay_select;
+  logic [3:0]                      committed_decay_shift;
   logic [23:0]                     table_data;
   logic                            slope_write;
 
@@ -132,7 +133,7 @@
       read_value = {29'd0, committed_loaded, pending, committed_bank};
     end
     if (trap_select) begin
-      read_value = {28'd0, shadow_decay_shift};
+      read_value = {20'd0, committed_decay_shift, 4'd0, shadow_decay_shift};
     end
     for (int b = 0; b < BRANCHES; b++) begin
       if (lag_select[b]) begin
@@ -225,6 +226,17 @@
     end
   end
 
+  // Committed decay shift for the TRAP read-back
+  // Select bit i stands for k = 6 + i. With one bit set, k[3] is 0 only for k = 6 and 7, so it is
+  // taken from those two bits alone, which keeps the encoder to a handful of gates.
+  assign committed_decay_shift[3] = ~(committed_decay_select[0] | committed_decay_select[1]);
+  assign committed_decay_shift[2] = committed_decay_select[0] | committed_decay_select[1]
+                                  | committed_decay_select[6] | committed_decay_select[7];
+  assign committed_decay_shift[1] = committed_decay_select[0] | committed_decay_select[1]
+                                  | committed_decay_select[4] | committed_decay_select[5];
+  assign committed_decay_shift[0] = committed_decay_select[1] | committed_decay_select[3]
+                                  | committed_decay_select[5] | committed_decay_select[7];
+
   // Table write enables, high for one cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -260,6 +272,12 @@
                            committed_decay_select});
   endproperty
 
+  // The read-back encoder relies on this. The check starts at the third edge with rst_n high,
+  // because the reset synchronizer's output is undefined for two edges after power-up.
+  property committed_select_one_hot;
+    @(posedge clk) rst_n && $past(rst_n) && $past(rst_n, 2) |-> $onehot(committed_decay_select);
+  endproperty
+
   property write_enable_one_cycle;
     @(posedge clk) disable iff (!rst_n)
       |tbl_wen |=> tbl_wen == '0;
@@ -269,4 +287,6 @@
 
   assert property (write_enable_one_cycle);
 
+  assert property (committed_select_one_hot);
+
 endmodule
