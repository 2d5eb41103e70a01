deliberate test bug: a deliberate test fault for the slot bench's idle check.
It drops ~active from sts_idle (slot mutant 5 of the second draw), so the
slot reports idle while it is started and has no sample in flight.

--- a/build/eco/rtl/slot/slot_ctrl.sv
+++ b/build/eco/rtl/slot/slot_ctrl.sv
@@ -140,7 +140,7 @@
             late_pending <= 1'b0;
         end else begin
             ready <= 1'b1;
-            idle  <= ~active & ~closing & ~front_busy & ~map_busy & drain_idle;
+            idle  <= ~closing & ~front_busy & ~map_busy & drain_idle;
             first <= run_init;
             if (discard) begin
                 drop_valid   <= 1'b1;
