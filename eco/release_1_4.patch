diff -ruN a/rtl/dfe_control.sv b/rtl/dfe_control.sv
--- a/rtl/dfe_control.sv
+++ b/rtl/dfe_control.sv
@@ -13,6 +13,8 @@
   // The lane's reset pin, read only by assertions: registers start unknown,
   // so the checks stay off until reset has reached the unit
   input  logic                   pin_rst_n,
+  // The clk reset as the ring node reads it, released two edges before rst_n
+  input  logic                   ready_n,
   input  logic                   ring_clk,
   input  logic                   ring_rst_n,
   input  logic                   scan_en,
@@ -66,7 +68,7 @@
   dfe_ring_node u_node (
     .ring_clk      (ring_clk),
     .ring_rst_n    (ring_rst_n),
-    .rst_n         (rst_n),
+    .rst_n         (ready_n),
     .ring_i        (ring_i),
     .ring_o        (ring_o),
     .cross_req     (cross_req),
diff -ruN a/rtl/dfe_lane.sv b/rtl/dfe_lane.sv
--- a/rtl/dfe_lane.sv
+++ b/rtl/dfe_lane.sv
@@ -33,6 +33,7 @@
   logic                     ring_sync_rst_n;
   logic [N_TILES:0]         leaf_rst_n;
   logic [2:0]               unit_rst_n;
+  logic                     ready_n;
 
   logic                     lane_on;
   logic                     word_sel;
@@ -88,7 +89,8 @@
     .clk        (clk),
     .sync_rst_n (sync_rst_n),
     .leaf_rst_n (leaf_rst_n),
-    .unit_rst_n (unit_rst_n)
+    .unit_rst_n (unit_rst_n),
+    .ready_n    (ready_n)
   );
 
   dfe_reset_sync u_ring_reset_sync (
@@ -102,6 +104,7 @@
     .clk              (clk),
     .rst_n            (leaf_rst_n[N_TILES]),
     .pin_rst_n        (rst_n),
+    .ready_n          (ready_n),
     .ring_clk         (ring_clk),
     .ring_rst_n       (ring_sync_rst_n),
     .scan_en          (scan_en),
diff -ruN a/rtl/dfe_reset_tree.sv b/rtl/dfe_reset_tree.sv
--- a/rtl/dfe_reset_tree.sv
+++ b/rtl/dfe_reset_tree.sv
@@ -6,10 +6,12 @@
   input  logic              clk,
   input  logic              sync_rst_n,
   output logic [LEAVES-1:0] leaf_rst_n,
-  output logic [UNITS-1:0]  unit_rst_n
+  output logic [UNITS-1:0]  unit_rst_n,
+  output logic              ready_n
 );
 
   // Edge 1 is the first with rst_n high: synchronizer 2, held_n 36, root 37, leaves 38, receivers 39, first word 40
+  // The ring side's copy (ready_n) is held_n itself, so it releases at edge 36.
   localparam int STRETCH = 33;
 
   logic [5:0] count;
@@ -40,6 +42,19 @@
     top_leaf_n <= root_n;
   end
 
+  // Ring side's view of the reset
+  // The ring node reads the clk domain out of reset from the end of the
+  // stretch, two edges before the leaves, so that it answers a request
+  // made soon after the first word at 857.1 ps. Its two-flop synchronizer
+  // and the taken request's register put at least 8 ns (two ring_clk
+  // periods) between edge 36 and a request on the crossing. The clk side
+  // samples the request line first at edge 40, so no request meets a unit
+  // still in reset while the clk period is under 2 ns. When rst_n falls,
+  // ready_n falls at the first edge and the units enter reset at the fourth,
+  // so they are in reset before the node can abort a request (4 ns later)
+  // while the clk period is under 1.33 ns.
+  assign ready_n = held_n;
+
   // The top's own units take this extra stage where tiles and the control
   // unit have their input register, so every unit leaves reset at edge 39.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/dfe_ring_port.sv b/rtl/dfe_ring_port.sv
--- a/rtl/dfe_ring_port.sv
+++ b/rtl/dfe_ring_port.sv
@@ -138,4 +138,13 @@
     access_done |-> (state == PORT_EXECUTE)
   );
 
+  // The ring side takes no request while this side is in reset: the first
+  // synchronized sample after the release reads the request line low. The
+  // release is seen at the first edge with rst_n high, and that edge's
+  // sample of cross_req reaches req_seen two edges later.
+  request_low_after_reset: assert property (
+    @(posedge clk) disable iff (pin_rst_n !== 1'b1)
+    (rst_n && $past(rst_n, 2) && !$past(rst_n, 3)) |-> !req_seen
+  );
+
 endmodule
