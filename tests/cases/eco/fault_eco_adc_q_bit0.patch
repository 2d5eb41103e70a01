deliberate test bug: a deliberate test fault for the Q sign at capture.
Bit 0 of adc_q is left uninverted ahead of the capture flops, so x_q is the
complement of adc_q with its least significant bit flipped back.
--- a/build/eco/rtl/top/roc_adc_capture.sv
+++ b/build/eco/rtl/top/roc_adc_capture.sv
@@ -18,7 +18,7 @@
             sample_q <= '0;
         end else begin
             sample_i <= adc_i;
-            sample_q <= ~adc_q;
+            sample_q <= {~adc_q[3:1], adc_q[0]};
         end
     end
 
