deliberate test bug: HIST_SAMPLES still wraps to 0 as in release 1.2

--- a/eco/release_1_3.patch
+++ b/eco/release_1_3.patch
@@ -113,7 +113,7 @@
      if (!rst_n || sweep_now) begin
        hist_samples <= '0;
 -    end else if (write_now) begin
-+    end else if (write_now && !samples_full) begin
++    end else if (write_now) begin
        hist_samples <= hist_samples + 32'd1;
      end
    end
