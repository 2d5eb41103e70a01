deliberate test bug: a deliberate test fault for the burst length of the drain arbiter.
In every granted cycle bit 2 of the next burst count is inverted, so that a burst
of back-to-back words ends after 12 words instead of 16.
--- a/build/eco/rtl/top/roc_drain_arb.sv
+++ b/build/eco/rtl/top/roc_drain_arb.sv
@@ -162,12 +162,15 @@
         end else if (!buffered[grant]) begin
             granted     <= 1'b0;
             last_served <= grant;
+            burst_count <= burst_count ^ 4'd4;
         end else if (take) begin
-            burst_count <= burst_count + 4'd1;
+            burst_count <= (burst_count + 4'd1) ^ 4'd4;
             if (head[32] || burst_count == 4'(BURST_WORDS - 1)) begin
                 granted     <= 1'b0;
                 last_served <= grant;
             end
+        end else begin
+            burst_count <= burst_count ^ 4'd4;
         end
     end
 
