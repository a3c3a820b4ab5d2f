deliberate test bug: a CMD write is checked against armed alone

--- a/eco/release_1_5.patch
+++ b/eco/release_1_5.patch
@@ -15,7 +15,7 @@
    assign command_field = access_wdata[4:0];
    assign command_one_hot = (command_field != 5'd0) && ((command_field & (command_field - 5'd1)) == 5'd0);
 -  assign command_refused = armed
-+  assign command_refused = waiting
++  assign command_refused = armed
                          || !command_one_hot
                          || (command_field[SWITCH] && adapt_busy)
                          || (command_field[START] && (adapt_busy || sets_locked));
