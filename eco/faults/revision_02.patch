deliberate test bug: ID keeps release 1.2's revision

--- a/eco/release_1_3.patch
+++ b/eco/release_1_3.patch
@@ -140,7 +140,7 @@
    localparam logic [31:0] REFUSED_BUSY = 32'd1;
    localparam logic [31:0] REFUSED_ERROR = 32'd2;
 -  localparam logic [31:0] ID_VALUE = 32'h4446_0002 | (32'(N_TAIL) << 8);
-+  localparam logic [31:0] ID_VALUE = 32'h4446_0003 | (32'(N_TAIL) << 8);
++  localparam logic [31:0] ID_VALUE = 32'h4446_0002 | (32'(N_TAIL) << 8);
    localparam logic [3:0] DRAIN_WORDS = 4'd10;
    localparam logic [4:0] COEF_COUNT = 5'(N_COEF);
  
