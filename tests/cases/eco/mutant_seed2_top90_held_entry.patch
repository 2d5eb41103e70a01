deliberate test bug: a deliberate test fault for the held direct-lag entries of a slot.
Entry 0 loads at every close, so a record waiting in entry 0 behind another
record takes the direct lags of a later interval.
--- a/build/eco/rtl/slot/slot_direct.sv
+++ b/build/eco/rtl/slot/slot_direct.sv
@@ -118,7 +118,7 @@
         logic entry_load;
         logic entry_clk;
 
-        assign entry_load = hold & (hold_entry == 2'(e));
+        assign entry_load = hold & ((hold_entry == 2'(e)) | (e == 0));
 
         roc_clock_gate u_gate_entry (
             .clk         (clk),
