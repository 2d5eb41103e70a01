deliberate test bug: a deliberate test fault for the slot bench's withheld coefficient word.
It removes the reset of the model ring (slot mutant 11 of the second
draw), so a slot reset leaves the accumulators of the previous run.

--- a/build/eco/rtl/slot/slot_model.sv
+++ b/build/eco/rtl/slot/slot_model.sv
@@ -104,12 +104,8 @@
             .gated_clk   (element_clk)
         );
 
-        always_ff @(posedge element_clk or negedge rst_n) begin
-            if (!rst_n) begin
-                ring[e] <= '0;
-            end else begin
-                ring[e] <= ring_next[e];
-            end
+        always_ff @(posedge element_clk) begin
+            ring[e] <= ring_next[e];
         end
     end
 
