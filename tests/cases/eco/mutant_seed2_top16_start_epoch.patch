deliberate test bug: a deliberate test fault for START_EPOCH.
The registered first-sample pulse is held high, so START_EPOCH follows
EPOCH_NUM in every cycle instead of keeping the epoch of the run start.
--- a/build/eco/rtl/top/roc_slot_sts.sv
+++ b/build/eco/rtl/top/roc_slot_sts.sv
@@ -43,7 +43,7 @@
             ready      <= sts_ready & slot_on;
             active     <= sts_active & slot_on;
             idle       <= sts_idle & slot_on;
-            first      <= sts_first & slot_on;
+            first      <= 1'b1;
             overrun    <= sts_overrun & slot_on;
             drop_valid <= sts_drop_valid & slot_on;
             pass_valid <= sts_pass_valid & slot_on;
