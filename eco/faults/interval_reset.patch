deliberate test bug: HIST_INTERVAL keeps its value over a clk reset

--- a/build/dfe_lane_eco/source/rtl/dfe_registers.sv
+++ b/build/dfe_lane_eco/source/rtl/dfe_registers.sv
@@ -309,7 +309,6 @@
       adapt_window <= 12'd256;
       adapt_every <= '0;
       adapt_limit <= '0;
-      hist_interval <= '0;
     end else if (write_access && write_ok) begin
       case (access_address)
         ADDRESS_CMD_TIME:     command_time <= access_wdata;
