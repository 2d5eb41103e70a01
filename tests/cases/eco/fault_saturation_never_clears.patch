deliberate test bug: a deliberate test fault for the saturation flag, which never clears.
The map flag of a bank and the direct flag are set by a clamp and never
cleared by the first sample of the next interval, so every later interval
of the same bank, or of the same run for the direct lags, reads 1.
--- a/build/eco/rtl/slot/slot_direct.sv
+++ b/build/eco/rtl/slot/slot_direct.sv
@@ -105,8 +105,6 @@
     always_ff @(posedge step_clk or negedge rst_n) begin
         if (!rst_n) begin
             saturated <= 1'b0;
-        end else if (first) begin
-            saturated <= 1'b0;
         end else begin
             saturated <= saturated | clamped(acc_i[0], mix_i, replica, first)
                                    | clamped(acc_q[0], mix_q, replica, first);
--- a/build/eco/rtl/slot/slot_map.sv
+++ b/build/eco/rtl/slot/slot_map.sv
@@ -232,9 +232,7 @@
         if (!rst_n) begin
             saturated <= 4'd0;
         end else if (write_load) begin
-            if (first) begin
-                saturated[pass_bank] <= 1'b0;
-            end else if (clamp) begin
+            if (clamp) begin
                 saturated[pass_bank] <= 1'b1;
             end
         end
