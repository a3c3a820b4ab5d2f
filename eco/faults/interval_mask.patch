deliberate test bug: the interval mask keeps k + 1 low bits of the word number instead of k + 2

--- a/build/dfe_lane_eco/source/rtl/dfe_registers.sv
+++ b/build/dfe_lane_eco/source/rtl/dfe_registers.sv
@@ -335,7 +335,7 @@
   logic [11:0] interval_mask;
   logic        interval_due;
 
-  assign interval_mask = ~(12'hFFF << (hist_interval + 4'd2));
+  assign interval_mask = ~(12'hFFF << (hist_interval + 4'd1));
   assign interval_due = (word_count[11:0] & interval_mask) == 12'd0;
 
   always_ff @(posedge clk) begin
