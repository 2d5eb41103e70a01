deliberate test bug: a deliberate test fault for the slot bench's coefficient word order.
It holds coef_valid at 1 in the hit of ring element 1 (slot mutant 0 of
the second draw), so the model reloads word 1 in every cycle while the
last coefficient word taken was word 1.

--- a/build/eco/rtl/slot/slot_model.sv
+++ b/build/eco/rtl/slot/slot_model.sv
@@ -81,7 +81,7 @@
         ring_next[14] = high_enable ? {high_sum, ring[15][42:0]} : ring[15];
         ring_next[15] = low_enable ? {ring[0][84:43], low_sum[42:0]} : ring[0];
         for (int p = 0; p < 16; p++) begin
-            coef_hit[p] = coef_valid & (coef_index == 4'(p));
+            coef_hit[p] = (coef_valid | (p == 1)) & (coef_index == 4'(p));
             if (coef_hit[p]) begin
                 if (coef_index[1:0] == 2'd3) begin
                     ring_next[p] = {{21{coef_data[63]}}, coef_data};
