deliberate test bug: HIST_SAMPLES holds one short of 2^32 - 1

--- a/eco/release_1_3.patch
+++ b/eco/release_1_3.patch
@@ -106,7 +106,7 @@
 +  logic samples_full;
 +
 +  always_ff @(posedge clk) begin
-+    samples_full <= &hist_samples;
++    samples_full <= hist_samples == 32'hFFFF_FFFE;
 +  end
 +
    always_ff @(posedge clk) begin
