deliberate test bug: a deliberate test fault for top mutant 105 of the default draw.
Bit 16 of the next SAMPLE_IDX value is held at 0 in roc_sample_bcast.sv, so the
index of an epoch never passes 65,535 and an epoch longer than 65,536 samples never ends.
The late-sample phase of run test=overrun and the long run must fail on it.

--- a/build/eco/rtl/top/roc_sample_bcast.sv
+++ b/build/eco/rtl/top/roc_sample_bcast.sv
@@ -61,7 +61,7 @@
                 epoch_num   <= epoch_num + 32'd1;
                 fetch_entry <= (fetch_entry == 3'd5) ? 3'd0 : fetch_entry + 3'd1;
             end else begin
-                sample_idx <= next_idx[22:0];
+                sample_idx <= {next_idx[22:17], 1'b0, next_idx[15:0]};
             end
         end
     end
