deliberate test bug: a deliberate test fault for the core reset sweep of test=resets.
The valid flop of the sample crossing's core half loses its reset assignment,
so a core reset that falls while it is high leaves one sample too many.

--- a/build/eco/rtl/top/roc_sample_cdc.sv
+++ b/build/eco/rtl/top/roc_sample_cdc.sv
@@ -96,7 +96,6 @@
     always_ff @(posedge clk_core or negedge rst_core_n) begin
         if (!rst_core_n) begin
             request_prev <= 1'b0;
-            out_valid    <= 1'b0;
         end else begin
             request_prev <= request_sync;
             out_valid    <= take;
