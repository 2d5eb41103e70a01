deliberate test bug: a deliberate test fault for APB reads while the core is in reset.
An access that finds the core in reset keeps the last read data on apb_rdata
instead of returning zero.
--- a/build/eco/rtl/top/roc_apb_slave.sv
+++ b/build/eco/rtl/top/roc_apb_slave.sv
@@ -54,11 +54,11 @@
                 IDLE: begin
                     if (apb_sel && link_settled) begin
                         if (core_running) begin
-                            state <= WAIT;
+                            state     <= WAIT;
+                            apb_rdata <= '0;
                         end else begin
                             apb_ready  <= 1'b1;
                             apb_slverr <= 1'b1;
-                            apb_rdata  <= '0;
                             state      <= DONE;
                         end
                     end
