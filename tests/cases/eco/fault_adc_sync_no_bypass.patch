deliberate test bug: a deliberate test fault for the reset bypass of test mode.
The sample front's reset synchronizer no longer sees test_mode, so rst_adc_n low
holds the front in reset in test mode.
--- a/build/eco/rtl/top/roc_clk_rst.sv
+++ b/build/eco/rtl/top/roc_clk_rst.sv
@@ -88,7 +88,7 @@
     roc_reset_sync u_rst_adc_sync (
         .clk       (clk_adc_root),
         .rst_n_in  (rst_adc_n),
-        .test_mode (test_mode),
+        .test_mode (1'b0),
         .rst_n_out (rst_adc_sync_n)
     );
 
