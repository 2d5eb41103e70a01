deliberate test bug: a deliberate test fault for the core reset of running slots
in test=reset_all. The fold flop of the slot's code generator loses its reset
assignment, so it holds through a reset that falls while it is high and starts
a chip step just after the slot's restart.

--- a/build/eco/rtl/slot/slot_code.sv
+++ b/build/eco/rtl/slot/slot_code.sv
@@ -123,7 +123,6 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            fold_step    <= 1'b0;
             power_active <= 1'b0;
             power_count  <= 4'd0;
             chip_step    <= 1'b0;
