deliberate test bug: a deliberate test fault for a write to the read-only ID.
The SCRATCH load decodes the register index without address bit 5, so a
write to ID (0x000) stores its data in SCRATCH. ID itself still reads
0x524F_4302.
--- a/build/eco/rtl/top/roc_regs.sv
+++ b/build/eco/rtl/top/roc_regs.sv
@@ -199,7 +199,7 @@
     logic scratch_load;
     logic scratch_clk;
 
-    assign scratch_load = !rst_n | (global_write & (reg_index == REG_SCRATCH));
+    assign scratch_load = !rst_n | (global_write & (reg_index[2:0] == 3'd0));
 
     roc_clock_gate u_gate_scratch (
         .clk         (clk),
