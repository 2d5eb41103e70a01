deliberate test bug: a deliberate test fault for the direct flags of the held entries.
A record read from held entry 0 takes the direct flag of entry 2, as if
the case item of entry 2 matched entry 0 as well. Entry 0's record then
reads 1 after a direct clamp in entry 2 and 0 while entry 2 is clean.
--- a/build/eco/rtl/slot/slot_direct.sv
+++ b/build/eco/rtl/slot/slot_direct.sv
@@ -154,7 +154,7 @@
         case (read_entry)
             2'd1:    read_saturated = held_saturated[1];
             2'd2:    read_saturated = held_saturated[2];
-            default: read_saturated = held_saturated[0];
+            default: read_saturated = held_saturated[2];
         endcase
     end
 
