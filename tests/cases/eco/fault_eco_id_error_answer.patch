deliberate test bug: a deliberate test fault for an ID change made at the APB side.
The register file keeps release 1.4's ID, and the APB slave inverts bits 1:0
of every answer to a read of 0x000, the apb_slverr answers included. ID reads
0x524F_4302, but a read of ID while the core is in reset, or in the first
cycles after its release, returns 3 with apb_slverr.
--- a/build/eco/rtl/top/roc_regs.sv
+++ b/build/eco/rtl/top/roc_regs.sv
@@ -52,7 +52,7 @@
     output logic [3:0][31:0] cfg_bin_step
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h524F_4302;
+    localparam logic [31:0] ID_VALUE = 32'h524F_4301;
 
     localparam logic [3:0] REG_ID         = 4'd0;
     localparam logic [3:0] REG_EPOCH_LEN  = 4'd1;
--- a/build/eco/rtl/top/roc_apb_slave.sv
+++ b/build/eco/rtl/top/roc_apb_slave.sv
@@ -37,6 +37,10 @@
 
     state_t state;
 
+    logic [31:0] id_bits;
+
+    assign id_bits = {30'd0, {2{!apb_write && apb_addr[11:2] == 10'd0}}};
+
     // The access is sent from the setup phase on.
     assign request       = (state == IDLE) & apb_sel & link_settled & core_running;
     assign request_addr  = apb_addr[11:2];
@@ -58,7 +62,7 @@
                         end else begin
                             apb_ready  <= 1'b1;
                             apb_slverr <= 1'b1;
-                            apb_rdata  <= '0;
+                            apb_rdata  <= id_bits;
                             state      <= DONE;
                         end
                     end
@@ -68,12 +72,12 @@
                     if (response) begin
                         apb_ready  <= 1'b1;
                         apb_slverr <= response_slverr;
-                        apb_rdata  <= response_rdata;
+                        apb_rdata  <= response_rdata ^ id_bits;
                         state      <= DONE;
                     end else if (!core_running) begin
                         apb_ready  <= 1'b1;
                         apb_slverr <= 1'b1;
-                        apb_rdata  <= '0;
+                        apb_rdata  <= id_bits;
                         state      <= DONE;
                     end
                 end
