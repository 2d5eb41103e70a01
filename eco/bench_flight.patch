Release 1.5 in the top-level testbench: the flight front end's Q sign and revision 2.

The reference CIC takes x_q as the complement of adc_q, and the DC stimulus
drives adc_q with the complement of the level that the capture register is
to form, so the saturation phases keep their signs. ID reads 0x524F4302, and
the vector runs read the ECO's own files in tests/cases/eco.

ID is read between EPOCH_LEN, an unlisted address of index 0 and writes to
0x000 in test=regs. From the first pclk cycle after a reset ends, ID is read
back to back until it is answered without apb_slverr, and every answer with
apb_slverr must read zero. This follows both core releases of test=regs,
every rst_core_n alone in test=resets and the release of every reset in
test=reset_all. After each presetn alone in test=resets, ID and SCRATCH are
read from the first cycle on.

In test mode, test=regs stops slot 0 twice with no slot reset between, the
second time before the run's first sample, and no word may follow. This
catches survivor 95 of the default mutant draw.

The limit phase of test=allclose gains two rounds on the direct lags alone,
in-phase and quadrature. Lag 0 of slots 1 to 3 ends exactly on a limit and
that of slot 0 one step beyond +32,767, so the direct sums of every slot pass
through the last 128 codes before a limit. This catches survivor 2 of the
second mutant draw, a clamp test that reads bit 7 of slot 3's direct
accumulator inverted.

--- a/tb/roc_ref_pkg.sv
+++ b/tb/roc_ref_pkg.sv
@@ -171,8 +171,9 @@
             int  v1, v2, v3, v4, v5;
             int  c1, c2, c3, c4, c5;
             bit  formed;
+            // x_q is the complement of adc_q
             inputs[0]  = in_i;
-            inputs[1]  = in_q;
+            inputs[1]  = -1 - in_q;
             outputs[0] = 0;
             outputs[1] = 0;
             formed     = (phase == 9);
--- a/tb/roc_tb_pkg.sv
+++ b/tb/roc_tb_pkg.sv
@@ -160,6 +160,9 @@
         bit        ok;
         int        cycles;
         bit        completed;
+        bit [31:0] id_rdata;
+        bit        id_error;
+        bit        id_ok;
     } apb_reply_t;
 
     class roc_apb_queue;
--- a/tb/caerleon_roc_tb.sv
+++ b/tb/caerleon_roc_tb.sv
@@ -68,7 +68,7 @@
     localparam int RESTART_MAX  = 'h1C;
     localparam int START_EPOCH  = 'h20;
 
-    localparam bit [31:0] ID_VALUE = 32'h524F4301;
+    localparam bit [31:0] ID_VALUE = 32'h524F4302;
 
     localparam int ST_READY    = 0;
     localparam int ST_ACTIVE   = 1;
@@ -459,9 +459,12 @@
                 value_i = draw[3:0];
                 value_q = draw[7:4];
             end
+            // dc_i and dc_q are the levels that the capture register
+            // forms. adc_q carries the complement of dc_q, so that the
+            // saturation plans keep their signs.
             2: begin
                 value_i = 4'(dc_i);
-                value_q = 4'(dc_q);
+                value_q = ~4'(dc_q);
             end
             default: begin
                 draw    = adc_stream.next();
@@ -744,9 +747,19 @@
                     end
                     reply.cycles = int'(xfer_done_core - write_done);
                 end
+                // ID and SCRATCH read back to back from the first cycle
+                // after the release, poll_addr first
                 REQ_RESET: begin
                     apb_reset_in_phase(request, reply.completed);
-                    apb_xfer(1'b0, REG_SCRATCH, '0, reply.rdata, reply.error, reply.ok);
+                    if (request.poll_addr == REG_ID) begin
+                        apb_xfer(1'b0, REG_ID, '0, reply.id_rdata, reply.id_error, reply.id_ok);
+                        @(negedge pclk);
+                        apb_xfer(1'b0, REG_SCRATCH, '0, reply.rdata, reply.error, reply.ok);
+                    end else begin
+                        apb_xfer(1'b0, REG_SCRATCH, '0, reply.rdata, reply.error, reply.ok);
+                        @(negedge pclk);
+                        apb_xfer(1'b0, REG_ID, '0, reply.id_rdata, reply.id_error, reply.id_ok);
+                    end
                 end
                 default: begin
                     apb_xfer(request.write, request.addr, request.wdata, reply.rdata, reply.error, reply.ok);
@@ -2778,10 +2791,19 @@
     // their sums near zero, and the fourth bin clamps alone in the last
     // sample. Chip 1 gives r = -1, but lag l sees +1 in the first l samples
     // of a run, so only lag 0 of slots 0 and 2 takes the whole sum.
-    localparam int LIMIT_EPOCH       = 400;
-    localparam bit LIMIT_CHIPS   [4] = '{1, 0, 1, 0};
-    localparam int LIMIT_TURNS   [4] = '{201, 230, 230, 259};
-    localparam int LIMIT_LENGTHS [4] = '{374, 373, 373, 372};
+    //
+    // Two more rounds take the direct lags alone, with every map carrier
+    // turning a quarter cycle a sample. Each slot runs the row of the table
+    // that LIMIT_DIRECT_ROWS names, so that lag 0 of slot 0 clamps one step
+    // beyond +32,767 and every other slot ends exactly on a limit. On its
+    // way there the sum passes through the last 128 codes before the limit,
+    // where a clamp test that misreads bit 7 of the accumulator flags a
+    // clamp that did not happen.
+    localparam int LIMIT_EPOCH           = 400;
+    localparam bit LIMIT_CHIPS       [4] = '{1, 0, 1, 0};
+    localparam int LIMIT_TURNS       [4] = '{201, 230, 230, 259};
+    localparam int LIMIT_LENGTHS     [4] = '{374, 373, 373, 372};
+    localparam int LIMIT_DIRECT_ROWS [4] = '{2, 1, 0, 1};
 
     // Front reset at a steady ADC level, then a core reset. At levels -8,
     // -2 and 2 the decimator, started from zero, holds its output from its
@@ -2804,8 +2826,11 @@
     endfunction
 
     // The record of interval 0 must hold the limit in every planned word,
-    // and clamp only as planned. lone_bin is the bin that clamps, or -1.
-    function automatic void expect_limits(int slot, int run, bit quadrature, int lone_bin, string what);
+    // and clamp only as planned. row is the line of the table that the slot
+    // ran, and lone_bin the bin that clamps, BINS for the direct lags, or
+    // -1. A direct round plans no map word.
+    function automatic void expect_limits(int slot, int run, int row, bit quadrature, bit direct, int lone_bin,
+                                          string what);
         saturation_note_t note;
         int               k;
         int               limit;
@@ -2816,18 +2841,19 @@
         bit               beyond;
         bit [7:0]         planned;
         k       = note_of(slot, run, 0);
-        limit   = LIMIT_CHIPS[slot] ? 32767 : -32768;
+        limit   = LIMIT_CHIPS[row] ? 32767 : -32768;
         beyond  = lone_bin >= 0;
         planned = '0;
         if (beyond)
-            planned[CLAMP_MAP + (quadrature ? CLAMP_QUADRATURE : 0) + (limit > 0 ? CLAMP_UPPER : 0)] = 1'b1;
+            planned[(direct ? 0 : CLAMP_MAP) + (quadrature ? CLAMP_QUADRATURE : 0) +
+                    (limit > 0 ? CLAMP_UPPER : 0)] = 1'b1;
         expect_kinds(slot, run, 0, planned, what);
         if (k < 0)
             return;
         note = sb.notes[k];
-        if (note.count != LIMIT_LENGTHS[slot] || note.seen != beyond)
+        if (note.count != LIMIT_LENGTHS[row] || note.seen != beyond)
             fail($sformatf("%s: %0d samples with saturated bit %0d, planned %0d samples with bit %0d", what,
-                           note.count, note.seen, LIMIT_LENGTHS[slot], beyond));
+                           note.count, note.seen, LIMIT_LENGTHS[row], beyond));
         if (beyond && (note.clamp_first != note.count - 1 || note.clamp_excess != 1 ||
                        note.clamped_bins != 5'(1 << lone_bin)))
             fail($sformatf("bench: %s: clamped in samples %0d to %0d, up to %0d beyond the limit, in bins %05b (bit 4 direct lags); planned bin %0d alone, one step beyond, in the last sample",
@@ -2839,11 +2865,11 @@
         off = 0;
         for (int w = 0; w < MAP_WORDS + sb.lags; w++) begin
             if (w < MAP_WORDS) begin
-                if ((beyond && w / SPEC_LAGS != lone_bin) || (LIMIT_CHIPS[slot] && w % SPEC_LAGS != 0))
+                if (direct || (beyond && w / SPEC_LAGS != lone_bin) || (LIMIT_CHIPS[row] && w % SPEC_LAGS != 0))
                     continue;
                 word = 1 + sb.lags + w;
             end else begin
-                if (beyond || (LIMIT_CHIPS[slot] && w != MAP_WORDS))
+                if ((beyond && !direct) || (LIMIT_CHIPS[row] && w != MAP_WORDS))
                     continue;
                 word = 1 + w - MAP_WORDS;
             end
@@ -2862,30 +2888,44 @@
     endfunction
 
     // In-phase sums, with bins 3 and 0 clamping alone, then quadrature
-    // sums, with bins 1 and 2
+    // sums, with bins 1 and 2, then the direct lags alone in both lanes
     task automatic check_limit_sums();
         int          levels [2][2];
-        int          lone [2][2];
+        int          lone [4][4];
+        int          rows [4];
         int          prns [4];
         int          runs [4];
+        int          row;
         bit [31:0]   turn;
+        bit          quadrature;
+        bit          direct;
         coef_entry_t words [6];
         string       lane;
         levels = '{'{-8, -2}, '{2, -8}};
-        lone   = '{'{3, 0}, '{1, 2}};
+        lone   = '{'{-1, -1, 3, 0}, '{-1, -1, 1, 2}, '{BINS, -1, -1, -1}, '{BINS, -1, -1, -1}};
         prns   = '{4, 14, 20, 26};
 
-        for (int round = 0; round < 2; round++) begin
-            lane = round == 0 ? "in-phase" : "quadrature";
-            fresh_level(levels[round][0], levels[round][1], LIMIT_EPOCH);
+        for (int round = 0; round < 4; round++) begin
+            quadrature = round[0];
+            direct     = round[1];
+            lane       = quadrature ? "quadrature" : "in-phase";
+            if (direct)
+                lane = {"direct lags, ", lane};
+            fresh_level(levels[quadrature][0], levels[quadrature][1], LIMIT_EPOCH);
             for (int s = 0; s < 4; s++) begin
-                turn = 32'((32'h1000_0000 + LIMIT_TURNS[s] - 1) / LIMIT_TURNS[s]);
-                if (s < 2) begin
+                row     = direct ? LIMIT_DIRECT_ROWS[s] : s;
+                rows[s] = row;
+                turn    = 32'((32'h1000_0000 + LIMIT_TURNS[row] - 1) / LIMIT_TURNS[row]);
+                if (direct) begin
+                    words[0] = saturation_entry(prns[s], LIMIT_CHIPS[row], turn, LIMIT_CHIPS[row], -1,
+                                                QUARTER_TURN);
+                    configure_slot(s, prns[s], LIMIT_LENGTHS[row], 32'h0);
+                end else if (s < 2) begin
                     words[0] = saturation_entry(prns[s], LIMIT_CHIPS[s], turn, LIMIT_CHIPS[s], -1, turn);
                     configure_slot(s, prns[s], LIMIT_LENGTHS[s], 32'h0);
                 end else begin
                     words[0] = saturation_entry(prns[s], LIMIT_CHIPS[s], QUARTER_TURN, LIMIT_CHIPS[s], -1,
-                                                turn - 32'(lone[round][s - 2] - 2) * QUARTER_TURN);
+                                                turn - 32'(lone[round][s] - 2) * QUARTER_TURN);
                     configure_slot(s, prns[s], LIMIT_LENGTHS[s], QUARTER_TURN);
                 end
                 load_entries(s, 0, 1, words);
@@ -2903,7 +2943,7 @@
             stim_mode = 0;
 
             for (int s = 0; s < 4; s++)
-                expect_limits(s, runs[s], round == 1, s < 2 ? -1 : lone[round][s - 2],
+                expect_limits(s, runs[s], rows[s], quadrature, direct, lone[round][s],
                               $sformatf("limit sums, %s, slot %0d", lane, s));
         end
     endtask
@@ -2932,6 +2972,7 @@
         expect_error(1'b0, REG_ID, '0, "read with the core in reset");
         expect_error(1'b1, REG_SCRATCH, 32'h1234, "write with the core in reset");
         core_release();
+        id_after_release("first core release", 2048000);
         #(200.0);
         monitor_on = 1'b1;
 
@@ -2957,6 +2998,19 @@
             step_expect(slot_reg(s, START_EPOCH), 0, "reset value");
         end
 
+        // ID between other reads, and writes to ID
+        step_expect(REG_ID, ID_VALUE, "ID");
+        step_expect(REG_EPOCH_LEN, 2048000, "EPOCH_LEN right after ID");
+        step_expect(REG_ID, ID_VALUE, "ID right after EPOCH_LEN");
+        step_error(1'b0, 12'h040, "unlisted read of index 0 right after ID");
+        step_expect(REG_ID, ID_VALUE, "ID right after an unlisted read");
+        step_write(REG_ID, ~ID_VALUE);
+        step_expect(REG_ID, ID_VALUE, "ID after a write of its complement");
+        step_write(REG_ID, 32'hFFFF_FFFF);
+        step_expect(REG_ID, ID_VALUE, "ID after a write of all ones");
+        step_expect(REG_EPOCH_LEN, 2048000, "EPOCH_LEN after writes to ID");
+        step_expect(REG_SCRATCH, 0, "SCRATCH after writes to ID");
+
         // every writable bit set
         for (int s = 0; s < 4; s++) begin
             step_write(slot_reg(s, CFG_PRN), 32'h0000_001F);
@@ -3204,6 +3258,40 @@
         check_reset_read();
     endtask
 
+    // Reads ID back to back from the first pclk cycle after a reset ends. The
+    // APB half learns of a core release through its own synchronizer, so the
+    // first reads can still be answered with apb_slverr, and those read zero.
+    // The first answer without apb_slverr reads ID, and EPOCH_LEN read right
+    // after it keeps its bits 1:0.
+    task automatic id_after_release(input string where, input bit [31:0] epoch_len);
+        bit [31:0] rdata;
+        bit        error;
+        bit        ok;
+        int        refused;
+        refused = 0;
+        forever begin
+            apb_access(1'b0, REG_ID, '0, rdata, error, ok);
+            if (!ok) begin
+                fail($sformatf("%s: ID read did not complete", where));
+                return;
+            end
+            if (!error)
+                break;
+            if (rdata !== '0)
+                fail($sformatf("%s: ID read answered with apb_slverr returned %08h", where, rdata));
+            refused++;
+            if (refused == 16) begin
+                fail($sformatf("%s: ID read still answered with apb_slverr after %0d reads", where, refused));
+                return;
+            end
+        end
+        if (rdata !== ID_VALUE)
+            fail($sformatf("%s: ID reads %08h after %0d reads with apb_slverr, expected %08h", where, rdata,
+                           refused, ID_VALUE));
+        $display("%s: %0d ID reads with apb_slverr before the first ID", where, refused);
+        expect_read(REG_EPOCH_LEN, epoch_len, {where, ": EPOCH_LEN right after ID"});
+    endtask
+
     // A read while the core is in reset returns zero, whatever the last
     // read returned. The core reset is held long enough for the APB half to
     // see it before the access starts.
@@ -3218,6 +3306,7 @@
         expect_error(1'b0, REG_SCRATCH, '0, "read of SCRATCH with the core in reset");
         expect_error(1'b0, REG_ID, '0, "read of ID with the core in reset");
         core_release();
+        id_after_release("core reset at the end of the register run", 2048000);
         #(200.0);
         expect_read(REG_ID, ID_VALUE, "ID after the core reset");
         expect_read(REG_SCRATCH, 0, "SCRATCH after the core reset");
@@ -3344,6 +3433,7 @@
                            {nav_out_data, nav_out_be, nav_out_valid}, second_word));
 
         check_test_resets();
+        check_test_restart();
 
         // back to the functional clocks: the slots are off again
         clocks_low();
@@ -3403,6 +3493,65 @@
             @(negedge pclk);
     endtask
 
+    // Slot 0 stopped twice with no slot reset between, which only test mode
+    // allows. The first run is stopped within an interval and closes it as a
+    // partial record. The second is stopped before its first sample, in an
+    // epoch made too long to end, so it closes nothing and sends no word.
+    task automatic check_test_restart();
+        bit [31:0] header;
+        bit [31:0] first_header;
+        int        words;
+        int        first_words;
+        bit        at_header;
+        bit        watch_done;
+        words      = 0;
+        header     = '0;
+        at_header  = 1'b1;
+        watch_done = 1'b0;
+        fork
+            while (!watch_done) begin
+                @(negedge pclk);
+                if (res_tvalid === 1'b1) begin
+                    words++;
+                    if (at_header)
+                        header = res_tdata;
+                    at_header = (res_tlast === 1'b1);
+                end
+            end
+            begin
+                reg_write(REG_EPOCH_LEN, 16);
+                reg_write(slot_reg(0, CFG_INTERVAL), 64);
+                reg_write(REG_SLOT_RUN, 32'h1);
+                wait_status(0, ST_READY, 20000.0);
+                repeat (600)
+                    @(negedge pclk);
+                reg_write(REG_SLOT_RUN, 32'h0);
+                wait_status(0, ST_OFF, 400000.0);
+                repeat (64)
+                    @(negedge pclk);
+                first_words  = words;
+                first_header = header;
+
+                reg_write(REG_EPOCH_LEN, 32'h007F_FFFF);
+                reg_write(REG_SLOT_RUN, 32'h1);
+                wait_status(0, ST_READY, 20000.0);
+                reg_write(REG_SLOT_RUN, 32'h0);
+                wait_status(0, ST_OFF, 400000.0);
+                repeat (200)
+                    @(negedge pclk);
+                watch_done = 1'b1;
+            end
+        join
+        $display("test mode restart: first run closed with header %08h in %0d words", first_header, first_words);
+        if (first_words == 0 || !first_header[28] || first_header[27:12] == 0)
+            fail($sformatf("bench: test mode restart: the first run closed no partial interval (header %08h)",
+                           first_header));
+        if (words != first_words)
+            fail($sformatf("test mode restart: slot 0 sent %0d words after a run stopped before its first sample",
+                           words - first_words));
+        reg_write(REG_EPOCH_LEN, 16);
+    endtask
+
     // ------------------------------------------------------------------------
     // Reset runs
     // ------------------------------------------------------------------------
@@ -3416,7 +3565,8 @@
         end
     endtask
 
-    // presetn alone in one APB phase, then an access in the first cycle after release
+    // presetn alone in one APB phase, then reads of ID and SCRATCH from the
+    // first cycle after release, ID first in case 0
     task automatic apb_reset_case(int phase, int parity, bit coef);
         bit [31:0]  value;
         bit [31:0]  addr_before;
@@ -3432,10 +3582,16 @@
         reg_read(REG_COEF_ADDR, addr_before);
         reg_read(REG_SCRATCH, scratch_before);
         value = rng.next();
-        apb_submit(REQ_RESET, 1'b1, coef ? REG_COEF_HI : REG_SCRATCH, value, '0, phase, reply);
+        apb_submit(REQ_RESET, 1'b1, coef ? REG_COEF_HI : REG_SCRATCH, value, parity ? REG_SCRATCH : REG_ID,
+                   phase, reply);
         scratch_after = reply.rdata;
         if (!reply.ok || reply.error)
-            fail($sformatf("%s: first access after the release failed (slverr %b)", where, reply.error));
+            fail($sformatf("%s: SCRATCH read after the release failed (slverr %b)", where, reply.error));
+        if (!reply.id_ok || reply.id_error)
+            fail($sformatf("%s: ID read after the release failed (slverr %b)", where, reply.id_error));
+        else if (reply.id_rdata !== ID_VALUE)
+            fail($sformatf("%s: ID read after the release returned %08h, expected %08h", where, reply.id_rdata,
+                           ID_VALUE));
         if (reply.completed)
             $display("note: %s: the access completed before the reset", where);
         if (scratch_after != scratch_before && !(phase > 0 && !coef && scratch_after == value))
@@ -3549,11 +3705,18 @@
             if ($realtime < asserted + RESET_NS)
                 #(asserted + RESET_NS - $realtime);
             core_release();
-            apb_access(1'b0, REG_EPOCH_LEN, '0, rdata, error, ok);
-            if (!ok)
-                fail("access in the first cycle after the core release did not complete");
-            else if (!error && rdata != 2048000)
-                fail($sformatf("EPOCH_LEN %0d after core reset", rdata));
+            if (parity == 0) begin
+                id_after_release($sformatf("rst_core_n at offset %0d cycles", k), 2048000);
+            end else begin
+                apb_access(1'b0, REG_EPOCH_LEN, '0, rdata, error, ok);
+                if (!ok)
+                    fail("access in the first cycle after the core release did not complete");
+                else if (!error && rdata != 2048000)
+                    fail($sformatf("EPOCH_LEN %0d after core reset", rdata));
+                else if (error && rdata !== '0)
+                    fail($sformatf("EPOCH_LEN read answered with apb_slverr after core reset returned %08h", rdata));
+                id_after_release($sformatf("rst_core_n at offset %0d cycles, EPOCH_LEN first", k), 2048000);
+            end
             expect_read(REG_SCRATCH, 0, "SCRATCH after core reset");
             expect_read(REG_COEF_ADDR, 0, "COEF_ADDR after core reset");
             wait_formed(front_formed + 3);
@@ -3836,6 +3999,7 @@
             apb_reset_release();
             sys_reset_release();
         join
+        id_after_release("every reset together", 2048000);
         records_ignored = 1'b0;
         waiting_on      = 1'b1;
         #(200.0);
@@ -3994,8 +4158,8 @@
         steps = '{32'h0040_0000, 32'h0020_0000, 32'h0100_0000, 32'h0008_0000};
         foreach (vec_records[k])
             vec_records[k] = 32'hDEAD_0BAD;
-        $readmemh("tests/cases/vectors_basic_coef.hex", vec_coef);
-        $readmemh("tests/cases/vectors_basic_records.hex", vec_records);
+        $readmemh("tests/cases/eco/vectors_basic_coef.hex", vec_coef);
+        $readmemh("tests/cases/eco/vectors_basic_records.hex", vec_records);
         stim_mode = 1;
         junk_zero = 1'b1;
         bring_up();
@@ -4060,7 +4224,7 @@
         if (!$value$plusargs("samples=%d", samples))
             samples = LONG_RUN;
         watchdog_ns = 2.0e6 + 1.5 * SAMPLE_NS * samples;
-        $readmemh("tests/cases/vectors_basic_coef.hex", vec_coef);
+        $readmemh("tests/cases/eco/vectors_basic_coef.hex", vec_coef);
         stim_mode = 1;
         junk_zero = 1'b1;
 
@@ -4178,7 +4342,7 @@
                 test_sustained(1'b1);
             end
             "allclose": begin
-                watchdog_ns = 2200000.0;
+                watchdog_ns = 2700000.0;
                 test_allclose();
             end
             "xstart": begin
