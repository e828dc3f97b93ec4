diff -ruN a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv
+++ b/rtl/dpd_datapath.sv
@@ -158,15 +158,17 @@
       );
 
       dpd_gain_table u_table (
-        .rclk  (clk),
-        .ren   (valid_stage[7]),
-        .raddr (address_e7),
-        .rdata (table_word),
-        .pclk  (pclk),
-        .wen   (tbl_wen[branch]),
-        .waddr (tbl_waddr),
-        .wdata (tbl_wdata),
-        .wmask (tbl_wmask)
+        .rclk    (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .ren     (valid_stage[7]),
+        .raddr   (address_e7),
+        .rdata   (table_word),
+        .pclk    (pclk),
+        .wen     (tbl_wen[branch]),
+        .waddr   (tbl_waddr),
+        .wdata   (tbl_wdata),
+        .wmask   (tbl_wmask)
       );
 
       dpd_interpolate #(
diff -ruN a/rtl/dpd_gain_table.sv b/rtl/dpd_gain_table.sv
--- a/rtl/dpd_gain_table.sv
+++ b/rtl/dpd_gain_table.sv
@@ -1,7 +1,16 @@
-// Gain table, one 64x64 macro
+// Gain table, one 64x64 macro behind its own read and write clock gates
+//
+// The read gate passes the edge that ends E7 only for a valid read whose address differs from the
+// one read at the edge before, or that follows an edge without a read. Otherwise the macro's read
+// register keeps its word. That is the word a read would return, because writes go to the shadow
+// bank, are refused while a commit is pending, and a commit changes the address's bank bit. The
+// one write that can reach the bank in use completes during presetn, while the loaded bit is clear
+// and the word is not used. The write gate passes only the falling pclk edge that takes a write.
 
 module dpd_gain_table (
   input  logic        rclk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [39:0] rdata,
@@ -12,20 +21,55 @@
   input  logic [39:0] wmask
 );
 
-  logic        wclk;
+  logic        read_last;
+  logic [5:0]  address_last;
+  logic        read_enable;
+  logic        read_clock;
+  logic        pclk_inverted;
+  logic        write_clock;
   logic [23:0] rdata_unused;
 
+  // Address read at the edge before
+  always_ff @(posedge rclk) begin
+    if (!rst_n) begin
+      read_last <= 1'b0;
+      address_last <= '0;
+    end else begin
+      read_last <= ren;
+      address_last <= raddr;
+    end
+  end
+
+  assign read_enable = ren && (!read_last || raddr != address_last);
+
+  // Read clock
+  dpd_clock_gate u_read_gate (
+    .clk         (rclk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clock)
+  );
+
+  // Write clock
   // The write registers launch on the rising pclk edge and the macro takes
-  // them on the falling one, with half a period of setup and of hold.
-  assign wclk = ~pclk;
+  // them on the falling one, with half a period of setup and of hold. The
+  // gate on the inverted clock samples the enable while pclk is high.
+  assign pclk_inverted = ~pclk;
+
+  dpd_clock_gate u_write_gate (
+    .clk         (pclk_inverted),
+    .enable      (wen),
+    .test_enable (scan_en),
+    .gated_clk   (write_clock)
+  );
 
   // Word bits 63:40 are not used
   fakeregfile_64x64 u_macro (
-    .rclk      (rclk),
+    .rclk      (read_clock),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out ({rdata_unused, rdata}),
-    .wclk      (wclk),
+    .wclk      (write_clock),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  ({24'd0, wdata}),
