Header bit 31 of each record becomes the saturation flag.

slot_map keeps a clamp flag for each bank, cleared by the writes of an
interval's first sample and set by any later write that clamps a sum.
slot_direct keeps a clamp flag for the accumulating interval, cleared by the
steps of its first sample, and copies it with the lags into the held entry.
slot_drain puts the OR of the held entry's flag and the bank's flag into
bit 31 of the header. roc_slot wires the three together.

diff --git a/rtl/slot/roc_slot.sv b/rtl/slot/roc_slot.sv
index f180292..7bca859 100644
--- a/rtl/slot/roc_slot.sv
+++ b/rtl/slot/roc_slot.sv
@@ -266,6 +266,7 @@ module roc_slot #(
     logic [31:0]                    b_read_data [2];
     logic [31:0]                    a_capture [2];
     logic [31:0]                    b_capture [2];
+    logic [3:0]                     map_saturated;
 
     slot_map #(
         .DIRECT_LAGS (DIRECT_LAGS)
@@ -303,7 +304,8 @@ module roc_slot #(
         .b_data        (b_data),
         .b_read_data   (b_read_data),
         .a_capture     (a_capture),
-        .b_capture     (b_capture)
+        .b_capture     (b_capture),
+        .saturated     (map_saturated)
     );
 
     // bins 0 and 1
@@ -349,6 +351,7 @@ module roc_slot #(
     logic [1:0] read_entry;
     logic [$clog2(DIRECT_LAGS)-1:0] read_lag;
     logic [31:0] held_word;
+    logic        held_saturated;
 
     assign close       = map_close | stop_close;
     assign close_count = map_close ? cfg_interval_q : stop_count;
@@ -356,54 +359,57 @@ module roc_slot #(
     slot_direct #(
         .DIRECT_LAGS (DIRECT_LAGS)
     ) u_direct (
-        .clk        (clk),
-        .rst_n      (reset_n),
-        .scan_en    (scan_en),
-        .step       (direct_step),
-        .step_lag   (direct_lag),
-        .first      (map_first),
-        .taps       (taps_direct),
-        .mix_i      (mix_i[0]),
-        .mix_q      (mix_q[0]),
-        .hold       (hold),
-        .hold_entry (hold_entry),
-        .read_entry (read_entry),
-        .read_lag   (read_lag),
-        .read_word  (held_word)
+        .clk            (clk),
+        .rst_n          (reset_n),
+        .scan_en        (scan_en),
+        .step           (direct_step),
+        .step_lag       (direct_lag),
+        .first          (map_first),
+        .taps           (taps_direct),
+        .mix_i          (mix_i[0]),
+        .mix_q          (mix_q[0]),
+        .hold           (hold),
+        .hold_entry     (hold_entry),
+        .read_entry     (read_entry),
+        .read_lag       (read_lag),
+        .read_word      (held_word),
+        .read_saturated (held_saturated)
     );
 
     slot_drain #(
         .DIRECT_LAGS (DIRECT_LAGS)
     ) u_drain (
-        .clk           (clk),
-        .rst_n         (reset_n),
-        .scan_en       (scan_en),
-        .run_init      (run_init),
-        .slot          (cfg_slot_q),
-        .close         (close),
-        .close_count   (close_count),
-        .close_partial (stop_close),
-        .bank          (bank),
-        .discard       (discard),
-        .hold          (hold),
-        .hold_entry    (hold_entry),
-        .read_entry    (read_entry),
-        .read_lag      (read_lag),
-        .held_word     (held_word),
-        .a_free        (a_free),
-        .b_free        (b_free),
-        .read_a        (drain_a),
-        .read_b        (drain_b),
-        .read_macro    (drain_macro),
-        .read_address  (drain_address),
-        .a_capture     (a_capture),
-        .b_capture     (b_capture),
-        .ready         (drn_ready_q),
-        .out_valid     (drn_valid),
-        .out_data      (drn_data),
-        .out_last      (drn_last),
-        .overrun       (sts_overrun),
-        .idle          (drain_idle)
+        .clk            (clk),
+        .rst_n          (reset_n),
+        .scan_en        (scan_en),
+        .run_init       (run_init),
+        .slot           (cfg_slot_q),
+        .close          (close),
+        .close_count    (close_count),
+        .close_partial  (stop_close),
+        .bank           (bank),
+        .discard        (discard),
+        .hold           (hold),
+        .hold_entry     (hold_entry),
+        .read_entry     (read_entry),
+        .read_lag       (read_lag),
+        .held_word      (held_word),
+        .held_saturated (held_saturated),
+        .map_saturated  (map_saturated),
+        .a_free         (a_free),
+        .b_free         (b_free),
+        .read_a         (drain_a),
+        .read_b         (drain_b),
+        .read_macro     (drain_macro),
+        .read_address   (drain_address),
+        .a_capture      (a_capture),
+        .b_capture      (b_capture),
+        .ready          (drn_ready_q),
+        .out_valid      (drn_valid),
+        .out_data       (drn_data),
+        .out_last       (drn_last),
+        .overrun        (sts_overrun),
+        .idle           (drain_idle)
     );
 
 endmodule
diff --git a/rtl/slot/slot_direct.sv b/rtl/slot/slot_direct.sv
index 1e776a8..62847c4 100644
--- a/rtl/slot/slot_direct.sv
+++ b/rtl/slot/slot_direct.sv
@@ -19,7 +19,8 @@ module slot_direct #(
     input  logic [1:0]             hold_entry,
     input  logic [1:0]             read_entry,
     input  logic [$clog2(DIRECT_LAGS)-1:0] read_lag,
-    output logic [31:0]            read_word
+    output logic [31:0]            read_word,
+    output logic                   read_saturated
 );
 
     // The accumulators rotate once round during a pass, lag 0 at the adder
@@ -82,6 +83,36 @@ module slot_direct #(
         end
     end
 
+    // Direct saturation flag of the accumulating interval. The steps of the
+    // interval's first sample clear it, and every later step that clamps
+    // the in-phase or quadrature sum of a lag sets it.
+    function automatic logic clamped(
+        input logic signed [15:0] acc,
+        input logic signed [8:0]  term,
+        input logic               negate,
+        input logic               load
+    );
+        logic signed [9:0]  addend;
+        logic signed [16:0] sum;
+        addend = negate ? -10'(term) : 10'(term);
+        sum    = 17'(load ? 16'sd0 : acc) + 17'(addend);
+        return (sum > 17'sd32767) || (sum < -17'sd32768);
+    endfunction
+
+    logic saturated;
+    logic held_saturated [3];
+
+    always_ff @(posedge step_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated <= 1'b0;
+        end else if (first) begin
+            saturated <= 1'b0;
+        end else begin
+            saturated <= saturated | clamped(acc_i[0], mix_i, replica, first)
+                                   | clamped(acc_q[0], mix_q, replica, first);
+        end
+    end
+
     // held copy at the close of an interval, one gate for each entry
     for (genvar e = 0; e < 3; e++) begin : g_entry
         logic entry_load;
@@ -107,9 +138,26 @@ module slot_direct #(
                 end
             end
         end
+
+        // the direct flag travels with the held lags of its entry
+        always_ff @(posedge entry_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                held_saturated[e] <= 1'b0;
+            end else begin
+                held_saturated[e] <= saturated;
+            end
+        end
     end
 
     // drain read
+    always_comb begin
+        case (read_entry)
+            2'd1:    read_saturated = held_saturated[1];
+            2'd2:    read_saturated = held_saturated[2];
+            default: read_saturated = held_saturated[0];
+        endcase
+    end
+
     always_comb begin
         read_word = '0;
         for (int l = 0; l < DIRECT_LAGS; l++) begin
diff --git a/rtl/slot/slot_drain.sv b/rtl/slot/slot_drain.sv
index bffba1c..16f055f 100644
--- a/rtl/slot/slot_drain.sv
+++ b/rtl/slot/slot_drain.sv
@@ -21,6 +21,8 @@ module slot_drain #(
     output logic [1:0]  read_entry,
     output logic [$clog2(DIRECT_LAGS)-1:0] read_lag,
     input  logic [31:0] held_word,
+    input  logic        held_saturated,
+    input  logic [3:0]  map_saturated,
     input  logic        a_free,
     input  logic        b_free,
     output logic        read_a,
@@ -223,7 +225,13 @@ module slot_drain #(
     logic [31:0] header;
     logic [31:0] push_data;
 
-    assign header     = {1'b0, head.first, head.overrun, head.partial, head.count,
+    // Header bit 31: a sum of the record was clamped, in a direct lag (the
+    // flag held with the lags of the entry) or in a map word (the flag of
+    // the bank).
+    logic saturated;
+
+    assign saturated  = held_saturated | map_saturated[head_bank];
+    assign header     = {saturated, head.first, head.overrun, head.partial, head.count,
                          head.sequence_number, head_bank, slot};
     assign read_lag   = tag_lag[2];
 
diff --git a/rtl/slot/slot_map.sv b/rtl/slot/slot_map.sv
index cd8faa5..e081161 100644
--- a/rtl/slot/slot_map.sv
+++ b/rtl/slot/slot_map.sv
@@ -39,7 +39,8 @@ module slot_map #(
     output logic [31:0]       b_data [2],
     input  logic [31:0]       b_read_data [2],
     output logic [31:0]       a_capture [2],
-    output logic [31:0]       b_capture [2]
+    output logic [31:0]       b_capture [2],
+    output logic [3:0]        saturated
 );
 
     // Count c of the pass issues the read of word c (lag c mod 32 of local
@@ -204,6 +205,41 @@ module slot_map #(
         return sum[15:0];
     endfunction
 
+    // true when the sum of saturate_add falls outside the 16-bit range
+    function automatic logic clamped(
+        input logic [15:0]       word,
+        input logic signed [9:0] addend,
+        input logic              load
+    );
+        logic signed [16:0] sum;
+        sum = 17'($signed(load ? 16'd0 : word)) + 17'(addend);
+        return (sum > 17'sd32767) || (sum < -17'sd32768);
+    endfunction
+
+    // Map saturation flag of each bank. A write of the first sample of an
+    // interval clears the flag of the pass's bank, and every later write
+    // that clamps an in-phase or quadrature sum of either macro sets it. The
+    // last write of the interval's last pass is done before the drain reads
+    // the bank's header.
+    logic clamp;
+
+    assign clamp = clamped(a_capture[0][15:0], addend_i[0], first)
+                 | clamped(a_capture[0][31:16], addend_q[0], first)
+                 | clamped(a_capture[1][15:0], addend_i[1], first)
+                 | clamped(a_capture[1][31:16], addend_q[1], first);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated <= 4'd0;
+        end else if (write_load) begin
+            if (first) begin
+                saturated[pass_bank] <= 1'b0;
+            end else if (clamp) begin
+                saturated[pass_bank] <= 1'b1;
+            end
+        end
+    end
+
     // port B, map writes first
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
