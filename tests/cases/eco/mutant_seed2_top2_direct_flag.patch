deliberate test bug: a deliberate test fault for the direct saturation flag near a limit.
The clamp test of the direct lags reads bit 7 of the accumulator inverted, as
survivor 2 of the second mutant draw does in slot 3. A lag sum that passes a
limit by less than 128 from an accumulator within 128 of it is then not
flagged.
--- a/build/eco/rtl/slot/slot_direct.sv
+++ b/build/eco/rtl/slot/slot_direct.sv
@@ -95,7 +95,7 @@
         logic signed [9:0]  addend;
         logic signed [16:0] sum;
         addend = negate ? -10'(term) : 10'(term);
-        sum    = 17'(load ? 16'sd0 : acc) + 17'(addend);
+        sum    = 17'((load ? 16'sd0 : acc) ^ 16'sh0080) + 17'(addend);
         return (sum > 17'sd32767) || (sum < -17'sd32768);
     endfunction
 
