Shift checks: the RTL's assertions are not checked from an edge in scan shift until the next reset.
make applies this patch to every copy of the frozen RTL, after ECO 1's patches where they apply.

--- a/rtl/prach_banks.sv
+++ b/rtl/prach_banks.sv
@@ -70,11 +70,22 @@
 
   // Two requesters on one SRAM would mean that the sequencer let the lane read a pair that
   // the canceller still owns.
+  // No check is made from an edge in scan shift until the next reset: shift steps every unit
+  // with its register clock gates open, into states that functional operation never reaches.
+  // The checks and this flag are for simulation alone and stay out of synthesis.
+`ifndef SYNTHESIS
+  logic shifted;
+
+  always_ff @(posedge clk) begin
+    shifted <= scan_en | (shifted & ~rst);
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && !scan_en && !shifted) begin
       assert ((lane_hit & cancel_hit) == 4'b0);
     end
   end
+`endif
 
   // PORT MUXES
   always_comb begin
--- a/rtl/prach_combiner.sv
+++ b/rtl/prach_combiner.sv
@@ -267,8 +267,18 @@
   // Bins arrive in order, the read port belongs to the peak picker while it reads, a parked
   // word leaves before the next one completes, and antenna 0 writes only words that the peak
   // picker has taken.
+  // No check is made from an edge in scan shift until the next reset: shift steps every unit
+  // with its register clock gates open, into states that functional operation never reaches.
+  // The checks and this flag are for simulation alone and stay out of synthesis.
+`ifndef SYNTHESIS
+  logic shifted;
+
+  always_ff @(posedge clk) begin
+    shifted <= scan_en | (shifted & ~rst);
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && !scan_en && !shifted) begin
       assert (!lane_valid || lane_bin == bin);
       assert (!(prefetch && (peak_rd_req || pick_active)));
       assert (!(park && parked));
@@ -277,5 +287,6 @@
       assert (!(unpark && guard) || (pick_active && parked_word < pick_word));
     end
   end
+`endif
 
 endmodule
--- a/rtl/prach_peak.sv
+++ b/rtl/prach_peak.sv
@@ -660,12 +660,23 @@
   // CHECKS
   // A root arrives only after the previous one has been read, the threshold is ready before
   // the first decision of a root, and no occasion cancels more than three passes.
+  // No check is made from an edge in scan shift until the next reset: shift steps every unit
+  // with its register clock gates open, into states that functional operation never reaches.
+  // The checks and this flag are for simulation alone and stay out of synthesis.
+`ifndef SYNTHESIS
+  logic shifted;
+
+  always_ff @(posedge clk) begin
+    shifted <= scan_en | (shifted & ~rst);
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && !scan_en && !shifted) begin
       assert (!root_ready || (!pending && !pick_active));
       assert (!decision_valid || multiply_count == 5'd0);
       assert (!cancel_mark || occasion_start || mark_count != 2'd3);
     end
   end
+`endif
 
 endmodule
--- a/rtl/prach_report.sv
+++ b/rtl/prach_report.sv
@@ -72,11 +72,22 @@
   end
 
   // A push is only made with room, so a full FIFO takes one only on the edge that pops it.
+  // No check is made from an edge in scan shift until the next reset: shift steps every unit
+  // with its register clock gates open, into states that functional operation never reaches.
+  // The checks and this flag are for simulation alone and stay out of synthesis.
+`ifndef SYNTHESIS
+  logic shifted;
+
+  always_ff @(posedge clk) begin
+    shifted <= scan_en | (shifted & ~rst);
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (!rst && !scan_en && !shifted) begin
       assert (!push || room || pop);
     end
   end
+`endif
 
   // BUFFER
   assign push_entry = {push_last, push_data[63:32], push_data[27:0]};
