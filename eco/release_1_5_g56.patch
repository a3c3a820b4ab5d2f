diff -ru ga/rtl/dfe_ring_port.sv gb/rtl/dfe_ring_port.sv
--- ga/rtl/dfe_ring_port.sv	2026-12-21 23:56:53.299366984 +0000
+++ gb/rtl/dfe_ring_port.sv	2026-12-21 23:56:53.473203951 +0000
@@ -141,10 +141,12 @@
   // The ring side takes no request while this side is in reset: the first
   // synchronized sample after the release reads the request line low. The
   // release is seen at the first edge with rst_n high, and that edge's
-  // sample of cross_req reaches req_seen two edges later.
+  // sample of cross_req reaches req_seen two edges later. While the ring
+  // side reads as in reset its request register may still hold its
+  // power-up value, and capture is off, so the check waits for ring_ready.
   request_low_after_reset: assert property (
     @(posedge clk) disable iff (pin_rst_n !== 1'b1)
-    (rst_n && $past(rst_n, 2) && !$past(rst_n, 3)) |-> !req_seen
+    (rst_n && $past(rst_n, 2) && !$past(rst_n, 3) && ring_ready) |-> !req_seen
   );
 
 endmodule
