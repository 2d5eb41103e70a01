deliberate test bug: a deliberate test fault for the held direct-lag copies.
It inverts hold in the load enable of held entry 2 (slot_direct.sv, line 121),
as top-level mutant 17 of run s04 does in slot 3, so that entry loads the
accumulators in every cycle except the close cycle while the next close is
to write it, and again once three banks wait with entry 2 at their head.
--- a/build/eco/rtl/slot/slot_direct.sv
+++ b/build/eco/rtl/slot/slot_direct.sv
@@ -118,7 +118,7 @@
         logic entry_load;
         logic entry_clk;
 
-        assign entry_load = hold & (hold_entry == 2'(e));
+        assign entry_load = ((e == 2) ? ~hold : hold) & (hold_entry == 2'(e));
 
         roc_clock_gate u_gate_entry (
             .clk         (clk),
