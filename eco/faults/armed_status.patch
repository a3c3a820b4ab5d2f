deliberate test bug: STATUS shows armed alone

--- a/eco/release_1_5.patch
+++ b/eco/release_1_5.patch
@@ -33,7 +33,7 @@
      case (access_address)
        ADDRESS_ID:           read_value = ID_VALUE;
 -      ADDRESS_STATUS:       read_value = {25'd0, lane_on, hist_sweeping, adapt_running, late, armed, draining, word_sel};
-+      ADDRESS_STATUS:       read_value = {25'd0, lane_on, hist_sweeping, adapt_running, late, waiting, draining, word_sel};
++      ADDRESS_STATUS:       read_value = {25'd0, lane_on, hist_sweeping, adapt_running, late, armed, draining, word_sel};
        ADDRESS_CYCLE:        read_value = cycle_count;
        ADDRESS_WORDS:        read_value = word_count;
        ADDRESS_CMD_TIME:     read_value = command_time;
