diff -ruN a/rtl/dfe_control.sv b/rtl/dfe_control.sv
--- a/rtl/dfe_control.sv
+++ b/rtl/dfe_control.sv
@@ -13,6 +13,8 @@
   // The lane's reset pin, read only by assertions: registers start unknown,
   // so the checks stay off until reset has reached the unit
   input  logic                   pin_rst_n,
+  // The clk reset as the ring node reads it, released four edges before rst_n
+  input  logic                   ring_view_rst_n,
   input  logic                   ring_clk,
   input  logic                   ring_rst_n,
   input  logic                   scan_en,
@@ -66,7 +68,7 @@
   dfe_ring_node u_node (
     .ring_clk      (ring_clk),
     .ring_rst_n    (ring_rst_n),
-    .rst_n         (rst_n),
+    .rst_n         (ring_view_rst_n),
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
+  logic                     ring_view_rst_n;
 
   logic                     lane_on;
   logic                     word_sel;
@@ -85,10 +86,11 @@
     .LEAVES (N_TILES + 1),
     .UNITS  (3)
   ) u_reset_tree (
-    .clk        (clk),
-    .sync_rst_n (sync_rst_n),
-    .leaf_rst_n (leaf_rst_n),
-    .unit_rst_n (unit_rst_n)
+    .clk             (clk),
+    .sync_rst_n      (sync_rst_n),
+    .leaf_rst_n      (leaf_rst_n),
+    .unit_rst_n      (unit_rst_n),
+    .ring_view_rst_n (ring_view_rst_n)
   );
 
   dfe_reset_sync u_ring_reset_sync (
@@ -102,6 +104,7 @@
     .clk              (clk),
     .rst_n            (leaf_rst_n[N_TILES]),
     .pin_rst_n        (rst_n),
+    .ring_view_rst_n  (ring_view_rst_n),
     .ring_clk         (ring_clk),
     .ring_rst_n       (ring_sync_rst_n),
     .scan_en          (scan_en),
diff -ruN a/rtl/dfe_reset_tree.sv b/rtl/dfe_reset_tree.sv
--- a/rtl/dfe_reset_tree.sv
+++ b/rtl/dfe_reset_tree.sv
@@ -6,10 +6,11 @@
   input  logic              clk,
   input  logic              sync_rst_n,
   output logic [LEAVES-1:0] leaf_rst_n,
-  output logic [UNITS-1:0]  unit_rst_n
+  output logic [UNITS-1:0]  unit_rst_n,
+  output logic              ring_view_rst_n
 );
 
-  // Edge 1 is the first with rst_n high: synchronizer 2, held_n 36, root 37, leaves 38, receivers 39, first word 40
+  // Edge 1 is the first with rst_n high: synchronizer 2, ring side's view 34, held_n 36, root 37, leaves 38, receivers 39, first word 40
   localparam int STRETCH = 33;
 
   logic [5:0] count;
@@ -40,6 +41,23 @@
     top_leaf_n <= root_n;
   end
 
+  // Ring side's view
+  // The ring node reads the clk domain out of reset from a register of its
+  // own that releases at edge 34, four edges before the leaves, so that a
+  // request made two cycles after the first word at 857.1 ps is answered
+  // whatever the phase of ring_clk. A request taken on this view meets the
+  // clk side's request synchronizer no earlier than 8 ns (two ring_clk
+  // periods) after edge 34, and that synchronizer first samples at edge 40,
+  // so the order holds while the clk period is under 1.33 ns. When rst_n
+  // falls, the view drops at the first edge, with held_n.
+  always_ff @(posedge clk) begin
+    if (!sync_rst_n) begin
+      ring_view_rst_n <= 1'b0;
+    end else if (count == 6'(STRETCH - 2)) begin
+      ring_view_rst_n <= 1'b1;
+    end
+  end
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
