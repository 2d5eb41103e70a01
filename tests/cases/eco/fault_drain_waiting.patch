deliberate test bug: a deliberate test fault for the core reset of running slots
in test=reset_all. The bank-queue count of the slot drain loses its reset, so a
core reset that falls while a record drains leaves a waiting bank behind.

--- a/build/eco/rtl/slot/slot_drain.sv
+++ b/build/eco/rtl/slot/slot_drain.sv
@@ -75,7 +75,6 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bank            <= 2'd0;
-            waiting         <= 2'd0;
             write_entry     <= 2'd0;
             read_entry      <= 2'd0;
             sequence_number <= 8'd0;
