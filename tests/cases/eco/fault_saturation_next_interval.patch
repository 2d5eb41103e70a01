deliberate test bug: a deliberate test fault for the saturation flag, given to the next interval.
The header takes the map flag of the bank before its own and the direct
flag of the held entry before its own, so each record carries the clamps
of the interval that closed before it.
--- a/build/eco/rtl/slot/slot_direct.sv
+++ b/build/eco/rtl/slot/slot_direct.sv
@@ -152,9 +152,9 @@
     // drain read
     always_comb begin
         case (read_entry)
-            2'd1:    read_saturated = held_saturated[1];
-            2'd2:    read_saturated = held_saturated[2];
-            default: read_saturated = held_saturated[0];
+            2'd1:    read_saturated = held_saturated[0];
+            2'd2:    read_saturated = held_saturated[1];
+            default: read_saturated = held_saturated[2];
         endcase
     end
 
--- a/build/eco/rtl/slot/slot_drain.sv
+++ b/build/eco/rtl/slot/slot_drain.sv
@@ -230,7 +230,7 @@
     // the bank).
     logic saturated;
 
-    assign saturated  = held_saturated | map_saturated[head_bank];
+    assign saturated  = held_saturated | map_saturated[head_bank - 2'd1];
     assign header     = {saturated, head.first, head.overrun, head.partial, head.count,
                          head.sequence_number, head_bank, slot};
     assign read_lag   = tag_lag[2];
