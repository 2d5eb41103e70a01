deliberate test bug: a deliberate test fault for the saturation flag at the limits.
The clamp test of the map flag reads bit 0 of the quadrature addend of macro 1
(bins 2 and 3) as 1. A sum that ends on +32767 with an even last addend then
sets the flag, and one that ends on -32769 does not.
--- a/build/eco/rtl/slot/slot_map.sv
+++ b/build/eco/rtl/slot/slot_map.sv
@@ -226,7 +226,7 @@
     assign clamp = clamped(a_capture[0][15:0], addend_i[0], first)
                  | clamped(a_capture[0][31:16], addend_q[0], first)
                  | clamped(a_capture[1][15:0], addend_i[1], first)
-                 | clamped(a_capture[1][31:16], addend_q[1], first);
+                 | clamped(a_capture[1][31:16], addend_q[1] | 10'd1, first);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
