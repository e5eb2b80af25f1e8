--- a/rtl/prach_combiner.sv
+++ b/rtl/prach_combiner.sv
@@ -193,6 +193,7 @@
   prach_pdp_ram u_pdp (
     .clk          (gated_clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .read_enable  (prefetch | peak_rd_req),
     .read_address (prefetch ? prefetch_word : peak_rd_addr),
     .read_data    (stored_word),
--- a/rtl/prach_pdp_ram.sv
+++ b/rtl/prach_pdp_ram.sv
@@ -2,6 +2,7 @@
 module prach_pdp_ram (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -44,10 +45,11 @@
   end
 
   // MACRO CLOCK GATES
-  // Each port is clocked only on the edges where it samples its enable high, in scan shift too.
+  // Each port is clocked only on the edges where it samples its enable high. Scan shift closes
+  // both gates.
   prach_clock_gate u_read_gate (
     .clk        (clk),
-    .enable     (ren),
+    .enable     (ren & ~scan_en),
     .test_enable(1'b0),
     .reset      (1'b0),
     .gated_clk  (read_clk)
@@ -55,7 +57,7 @@
 
   prach_clock_gate u_write_gate (
     .clk        (clk),
-    .enable     (wen),
+    .enable     (wen & ~scan_en),
     .test_enable(1'b0),
     .reset      (1'b0),
     .gated_clk  (write_clk)
--- a/rtl/prach_sram_256x64.sv
+++ b/rtl/prach_sram_256x64.sv
@@ -46,11 +46,11 @@
   end
 
   // MACRO CLOCK GATE
-  // The macro is clocked only on the edges where it samples its chip enable high, in scan shift
-  // too. Its test pin stays low, so that shift does not clock it on every edge.
+  // The macro is clocked only on the edges where it samples its chip enable high. Scan shift
+  // closes the gate, so that shifted data is never written and the macro stays still.
   prach_clock_gate u_macro_gate (
     .clk        (clk),
-    .enable     (chip_enable),
+    .enable     (chip_enable & ~scan_en),
     .test_enable(1'b0),
     .reset      (1'b0),
     .gated_clk  (macro_clk)
