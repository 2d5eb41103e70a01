deliberate test bug: a deliberate test fault for top mutant 95 of the default draw.
The interval position is not cleared when a stop's close ends, so a slot
stopped again with no slot reset between closes a partial record of the
stale count. Only test mode, which holds the slot reset inactive, lets the
run sequencer stop a slot twice without a reset.
--- a/build/eco/rtl/slot/slot_ctrl.sv
+++ b/build/eco/rtl/slot/slot_ctrl.sv
@@ -96,8 +96,6 @@
             position    <= last_now ? 16'd0 : position_now + 16'd1;
             front_first <= (position_now == 16'd0);
             front_last  <= last_now;
-        end else if (closing & ~front_busy & ~map_busy) begin
-            position    <= 16'd0;
         end
     end
 
