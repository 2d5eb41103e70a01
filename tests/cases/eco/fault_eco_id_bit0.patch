deliberate test bug: a deliberate test fault for the revision in ID.
Bit 0 of ID stays at 1, so ID reads 0x524F_4303.
--- a/build/eco/rtl/top/roc_regs.sv
+++ b/build/eco/rtl/top/roc_regs.sv
@@ -52,7 +52,7 @@
     output logic [3:0][31:0] cfg_bin_step
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h524F_4302;
+    localparam logic [31:0] ID_VALUE = 32'h524F_4303;
 
     localparam logic [3:0] REG_ID         = 4'd0;
     localparam logic [3:0] REG_EPOCH_LEN  = 4'd1;
