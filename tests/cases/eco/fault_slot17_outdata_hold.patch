deliberate test bug: a deliberate test fault for the drain output check of the slot
bench. The drain word register loses its reset assignment, so drn_data keeps the
last word of the run before a slot reset.

--- a/build/eco/rtl/slot/slot_drain.sv
+++ b/build/eco/rtl/slot/slot_drain.sv
@@ -306,7 +306,6 @@
 
     always_ff @(posedge out_clk or negedge rst_n) begin
         if (!rst_n) begin
-            out_data <= 32'd0;
             out_last <= 1'b0;
         end else begin
             out_data <= fifo[fifo_read][31:0];
