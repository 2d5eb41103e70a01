deliberate test bug: a deliberate test fault for CFG_INTERVAL.
Bit 14 of the stored interval is always cleared.
--- a/build/eco/rtl/top/roc_slot_regs.sv
+++ b/build/eco/rtl/top/roc_slot_regs.sv
@@ -82,7 +82,7 @@
         if (!rst_n) begin
             cfg_interval <= 16'd2048;
         end else begin
-            cfg_interval <= (write_data[15:0] < 16'd32) ? 16'd32 : write_data[15:0];
+            cfg_interval <= ((write_data[15:0] < 16'd32) ? 16'd32 : write_data[15:0]) & 16'hBFFF;
         end
     end
 
