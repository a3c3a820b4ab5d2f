deliberate test bug: HIST_INTERVAL refuses k = 10, the largest legal value

--- a/build/dfe_lane_eco/source/rtl/dfe_registers.sv
+++ b/build/dfe_lane_eco/source/rtl/dfe_registers.sv
@@ -153,7 +153,7 @@
       ADDRESS_ADAPT_WINDOW: write_ok = !adapt_busy && (access_wdata[11:0] != 12'd0);
       ADDRESS_ADAPT_COMMIT: write_ok = !adapt_busy;
       ADDRESS_ADAPT_STOP:   write_ok = 1'b1;
-      ADDRESS_HIST_INTERVAL: write_ok = access_wdata[3:0] <= INTERVAL_MAX;
+      ADDRESS_HIST_INTERVAL: write_ok = access_wdata[3:0] < INTERVAL_MAX;
       default:              write_ok = is_set && !coef_refused;
     endcase
   end
