deliberate test bug: a deliberate test fault for the burst length of the drain arbiter.
A new grant keeps the burst count of the previous burst instead of clearing it,
so that a burst after one cut by a record's last word ends early.
--- a/build/eco/rtl/top/roc_drain_arb.sv
+++ b/build/eco/rtl/top/roc_drain_arb.sv
@@ -157,7 +157,6 @@
             if (candidate_found) begin
                 granted     <= 1'b1;
                 grant       <= candidate;
-                burst_count <= '0;
             end
         end else if (!buffered[grant]) begin
             granted     <= 1'b0;
