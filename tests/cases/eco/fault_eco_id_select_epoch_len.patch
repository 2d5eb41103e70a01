deliberate test bug: a deliberate test fault for the ID select of the revision change.
The register file keeps release 1.4's ID and inverts bits 1:0 of the read data
at the response register, selected by a term that decodes the register index
without address bit 2. ID reads 0x524F_4302, and EPOCH_LEN (0x004) reads with
its bits 1:0 inverted.
--- a/build/eco/rtl/top/roc_regs.sv
+++ b/build/eco/rtl/top/roc_regs.sv
@@ -52,7 +52,7 @@
     output logic [3:0][31:0] cfg_bin_step
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h524F_4302;
+    localparam logic [31:0] ID_VALUE = 32'h524F_4301;
 
     localparam logic [3:0] REG_ID         = 4'd0;
     localparam logic [3:0] REG_EPOCH_LEN  = 4'd1;
@@ -315,8 +315,12 @@
         .gated_clk   (response_clk)
     );
 
+    logic id_select;
+
+    assign id_select = !cmd_write & global_hit & (reg_index[3:1] == 3'd0);
+
     always_ff @(posedge response_clk) begin
-        rsp_rdata  <= read_data;
+        rsp_rdata  <= read_data ^ {30'd0, {2{id_select}}};
         rsp_slverr <= !legal;
     end
 
