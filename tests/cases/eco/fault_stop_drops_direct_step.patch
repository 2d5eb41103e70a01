deliberate test bug: a deliberate test fault for a stop that meets a direct-lag step.
The step enable of the direct-lag accumulators is cleared in the cycle that
ctl_stop reaches the slot, so a stop within the first DIRECT_LAGS counts of a
pass loses one step and leaves the lags out of turn.
--- a/build/eco/rtl/slot/roc_slot.sv
+++ b/build/eco/rtl/slot/roc_slot.sv
@@ -362,7 +362,7 @@
         .clk            (clk),
         .rst_n          (reset_n),
         .scan_en        (scan_en),
-        .step           (direct_step),
+        .step           (direct_step & ~ctl_stop_q),
         .step_lag       (direct_lag),
         .first          (map_first),
         .taps           (taps_direct),
