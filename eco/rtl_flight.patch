Release 1.5 at the top: the flight front end's Q sign and revision 2.

roc_adc_capture forms x_q as the bitwise complement of adc_q, -1 - adc_q as
a signed 4-bit number, ahead of the capture flops, whose reset value stays
0. roc_regs reads ID as 0x524F_4302; the low byte is the silicon revision.

--- a/rtl/top/roc_adc_capture.sv
+++ b/rtl/top/roc_adc_capture.sv
@@ -18,7 +18,7 @@
             sample_q <= '0;
         end else begin
             sample_i <= adc_i;
-            sample_q <= adc_q;
+            sample_q <= ~adc_q;
         end
     end
 
--- a/rtl/top/roc_regs.sv
+++ b/rtl/top/roc_regs.sv
@@ -52,7 +52,7 @@
     output logic [3:0][31:0] cfg_bin_step
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h524F_4301;
+    localparam logic [31:0] ID_VALUE = 32'h524F_4302;
 
     localparam logic [3:0] REG_ID         = 4'd0;
     localparam logic [3:0] REG_EPOCH_LEN  = 4'd1;
