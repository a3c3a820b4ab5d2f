deliberate test bug: the reset assertion ignores the ring side's reset

--- a/eco/release_1_5_g56.patch
+++ b/eco/release_1_5_g56.patch
@@ -12,7 +12,7 @@
    request_low_after_reset: assert property (
      @(posedge clk) disable iff (pin_rst_n !== 1'b1)
 -    (rst_n && $past(rst_n, 2) && !$past(rst_n, 3)) |-> !req_seen
-+    (rst_n && $past(rst_n, 2) && !$past(rst_n, 3) && ring_ready) |-> !req_seen
++    (rst_n && $past(rst_n, 2) && !$past(rst_n, 3)) |-> !req_seen
    );
  
  endmodule
