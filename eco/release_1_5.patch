diff -ru a/rtl/dfe_registers.sv b/rtl/dfe_registers.sv
--- a/rtl/dfe_registers.sv	2026-12-22 01:53:50.257949531 +0000
+++ b/rtl/dfe_registers.sv	2026-12-22 01:53:50.407160643 +0000
@@ -90,6 +90,8 @@
   logic [31:0] command_time;
   logic [4:0]  command;
   logic        armed;
+  logic        armed_before;
+  logic        waiting;
   logic        late;
   logic [3:0]  drain_count;
   logic        coef_done;
@@ -136,7 +138,7 @@
 
   assign command_field = access_wdata[4:0];
   assign command_one_hot = (command_field != 5'd0) && ((command_field & (command_field - 5'd1)) == 5'd0);
-  assign command_refused = armed
+  assign command_refused = waiting
                         || !command_one_hot
                         || (command_field[SWITCH] && adapt_busy)
                         || (command_field[START] && (adapt_busy || sets_locked));
@@ -147,7 +149,7 @@
   always_comb begin
     write_ok = 1'b0;
     case (access_address)
-      ADDRESS_CMD_TIME:     write_ok = !armed;
+      ADDRESS_CMD_TIME:     write_ok = !waiting;
       ADDRESS_CMD:          write_ok = !command_refused;
       ADDRESS_SAMPLE:       write_ok = access_wdata[5:0] < 6'd48;
       ADDRESS_ADAPT_WINDOW: write_ok = !adapt_busy && (access_wdata[11:0] != 12'd0);
@@ -167,11 +169,11 @@
     read_ok = 1'b1;
     case (access_address)
       ADDRESS_ID:           read_value = ID_VALUE;
-      ADDRESS_STATUS:       read_value = {25'd0, lane_on, hist_sweeping, adapt_running, late, armed, draining, word_sel};
+      ADDRESS_STATUS:       read_value = {25'd0, lane_on, hist_sweeping, adapt_running, late, waiting, draining, word_sel};
       ADDRESS_CYCLE:        read_value = cycle_count;
       ADDRESS_WORDS:        read_value = word_count;
       ADDRESS_CMD_TIME:     read_value = command_time;
-      ADDRESS_CMD:          read_value = {27'd0, armed ? command : 5'd0};
+      ADDRESS_CMD:          read_value = {27'd0, waiting ? command : 5'd0};
       ADDRESS_SAMPLE:       read_value = {26'd0, sample_index};
       ADDRESS_ADAPT_WINDOW: read_value = {20'd0, adapt_window};
       ADDRESS_ADAPT_COMMIT: read_value = {8'd0, adapt_limit, 8'd0, adapt_every};
@@ -256,6 +258,16 @@
     end
   end
 
+  // A command leaves armed at E(C-1) but acts only at E(C), so it still
+  // counts as waiting in the cycle between: STATUS, the CMD readback and
+  // the CMD and CMD_TIME write checks read it through armed_before. It
+  // needs no reset of its own, as armed is 0 from the first edge in reset.
+  always_ff @(posedge clk) begin
+    armed_before <= armed;
+  end
+
+  assign waiting = armed || armed_before;
+
   // Lane and set selector
   logic flip;
 
