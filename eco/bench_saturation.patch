Testbenches for header bit 31, the saturation flag of release 1.3.

The reference model in roc_ref_pkg notes every clamp of an interval, and the
scoreboard and the slot bench compare bit 31 of every header with it. New
phases of the allclose, backpressure and stopmid runs clamp sums of every
kind, discard a clamped interval, and stop and restart slots around the end
of one. The slot bench sweeps a stop over every cycle around such an end.

--- a/tb/caerleon_roc_tb.sv
+++ b/tb/caerleon_roc_tb.sv
@@ -225,6 +225,7 @@
     // exact core release (specification 8.1): rising edges seen last, and
     // the first clk_adc edge whose decimated sample the front may send
     real last_core_rise = 0.0;
+    real last_pclk_rise = 0.0;
     real last_adc_rise  = -1.0e9;
     bit  exact_on       = 1'b0;
     real exact_cutoff   = 0.0;
@@ -386,8 +387,9 @@
                 #(pclk_low_ns);
                 pclk_tick_left = 1'b0;
             end
-            pclk     = 1'b1;
-            test_clk = test_clocking;
+            pclk           = 1'b1;
+            last_pclk_rise = $realtime;
+            test_clk       = test_clocking;
             #(pclk_half);
             pclk     = 1'b0;
             test_clk = 1'b0;
@@ -1536,6 +1538,8 @@
         for (int s = 0; s < 4; s++)
             if (sb.records_checked[s] < 20)
                 fail($sformatf("slot %0d: only %0d records checked", s, sb.records_checked[s]));
+        if (pressure)
+            check_clamp_overrun();
     endtask
 
     // Bursts after a long res_tready hold, when every slot has words buffered:
@@ -1631,6 +1635,7 @@
                 fail($sformatf("slot %0d: only %0d records checked", s, sb.records_checked[s]));
         check_counters("end of run");
         check_start_epochs();
+        check_clamp_kinds();
     endtask
 
     // Three records waiting in every slot, then a slow drain with the front
@@ -2142,6 +2147,7 @@
         check_direct_stops();
         if (sb.records_checked[3] < 2 || sb.records_checked[0] < 4)
             fail("slots 0 and 3 sent too few records");
+        check_edge_stops();
     endtask
 
     // First clk_core edge after a time, from the bench's own clock, or -1
@@ -2314,6 +2320,375 @@
                  stopped[0]);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Saturation flag
+    // ------------------------------------------------------------------------
+
+    // A steady ADC input of -8 on both rails gives decimated samples of -98,
+    // which a mixer at zero phase turns into -98 in-phase and -74 quadrature.
+    // An input of 7 and -8 gives 85 and -98, and +62 and -97 after mixing.
+    // At -98 a sample, a sum that every sample of an interval feeds clamps
+    // in sample 335 and not before. Runs of the edge rounds restart at the
+    // next epoch start, which must come after the stops and the drain of up
+    // to eight records.
+    localparam int KIND_INTERVAL = 348;
+    localparam int EDGE_LENGTH   = 335;
+    localparam int EDGE_EPOCH    = EDGE_LENGTH + 32;
+    localparam int EDGE_ROUNDS   = 3;
+
+    // Steady ADC levels, held until the decimator has settled on them
+    task automatic set_level(int level_i, int level_q);
+        stim_mode = 2;
+        dc_i      = level_i;
+        dc_q      = level_q;
+        wait_formed(front_formed + 6);
+    endtask
+
+    // Core reset with the front paused: the next sample is sample 0 of
+    // epoch 0, and interval k of a run that starts there uses entry k.
+    task automatic fresh_epochs(int epoch_len);
+        adc_pause();
+        core_assert();
+        #(RESET_NS);
+        core_release();
+        settle_counters("saturation runs, core reset");
+        set_epoch_len(epoch_len);
+    endtask
+
+    // Sets every run bit with one write and waits for READY
+    task automatic start_all();
+        roc_run run;
+        for (int s = 0; s < 4; s++) begin
+            run = sb.new_run(s, cfg_prn_image[s], cfg_interval_image[s], cfg_step_image[s]);
+            run.start_request = $realtime;
+        end
+        run_bits = 4'hF;
+        write_run_bits();
+        for (int s = 0; s < 4; s++) begin
+            wait_status(s, ST_READY, 2000.0);
+            run = sb.latest_run(s);
+            run.ready_seen = $realtime;
+            pending_start[s].push_back(run);
+        end
+    endtask
+
+    // Clears every run bit with one write and waits for OFF
+    task automatic stop_together();
+        roc_run run;
+        for (int s = 0; s < 4; s++) begin
+            run = sb.latest_run(s);
+            run.stopped    = 1'b1;
+            run.stop_begin = $realtime;
+        end
+        run_bits = '0;
+        write_run_bits();
+        for (int s = 0; s < 4; s++) begin
+            run = sb.latest_run(s);
+            run.stop_end = $realtime;
+        end
+        for (int s = 0; s < 4; s++)
+            wait_status(s, ST_OFF, 400000.0);
+    endtask
+
+    task automatic wait_started(int slot);
+        roc_run run;
+        run = sb.latest_run(slot);
+        while (!run.start_known && !run.aborted)
+            @(formed_event);
+    endtask
+
+    // Index of the saturation note of one interval of a run, or -1
+    function automatic int note_of(int slot, int run, int interval);
+        for (int k = sb.notes.size() - 1; k >= 0; k--)
+            if (sb.notes[k].slot == slot && sb.notes[k].run == run && sb.notes[k].interval == interval)
+                return k;
+        return -1;
+    endfunction
+
+    // The clamps that a record held must be those planned for its interval
+    function automatic void expect_kinds(int slot, int run, int interval, bit [7:0] planned, string what);
+        int k;
+        k = note_of(slot, run, interval);
+        if (k < 0) begin
+            fail($sformatf("bench: %s: no record of slot %0d run %0d interval %0d was checked", what, slot, run,
+                           interval));
+            return;
+        end
+        if (sb.notes[k].kinds != planned)
+            fail($sformatf("bench: %s: slot %0d run %0d interval %0d clamped kinds %02h, planned %02h", what, slot, run,
+                           interval, sb.notes[k].kinds, planned));
+        else if (planned != 0 && sb.notes[k].clamp_last != sb.notes[k].count - 1)
+            fail($sformatf("bench: %s: slot %0d run %0d interval %0d last clamped in sample %0d of %0d", what, slot,
+                           run, interval, sb.notes[k].clamp_last, sb.notes[k].count));
+    endfunction
+
+    // Clamps of every kind in four slots that close intervals together.
+    // Interval 0 clamps in-phase sums in all four slots, a direct lag
+    // alone in slot 0 and a map word alone in slot 1, at -32768 in slots 0
+    // and 2 and at +32767 in slots 1 and 3. Interval 1 clamps quadrature
+    // sums in slot 3 alone, the other three run clean, and interval 2 is a
+    // clean partial one. A code of chip 1 reverses the sums, and a mixer
+    // turning a quarter cycle a sample keeps them near zero.
+    task automatic check_clamp_kinds();
+        int          prns [4];
+        bit          chips [4][3];
+        bit [31:0]   direct_turns [4][3];
+        bit [31:0]   spec_turns [4][3];
+        bit [7:0]    planned [4][3];
+        int          runs [4];
+        int          k;
+        coef_entry_t words [6];
+        prns         = '{1, 6, 12, 27};
+        chips        = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 0, 0}, '{1, 0, 0}};
+        direct_turns = '{'{0, QUARTER_TURN, QUARTER_TURN}, '{QUARTER_TURN, QUARTER_TURN, QUARTER_TURN},
+                         '{0, QUARTER_TURN, QUARTER_TURN}, '{0, 0, QUARTER_TURN}};
+        spec_turns   = '{'{QUARTER_TURN, QUARTER_TURN, QUARTER_TURN}, '{0, QUARTER_TURN, QUARTER_TURN},
+                         '{0, QUARTER_TURN, QUARTER_TURN}, '{0, 0, QUARTER_TURN}};
+        planned      = '{'{8'h01, 8'h00, 8'h00}, '{8'h20, 8'h00, 8'h00}, '{8'h11, 8'h00, 8'h00},
+                         '{8'h22, 8'h44, 8'h00}};
+
+        set_level(-8, -8);
+        fresh_epochs(KIND_INTERVAL);
+        for (int s = 0; s < 4; s++) begin
+            for (int e = 0; e < 6; e++) begin
+                k        = e > 2 ? 2 : e;
+                words[e] = saturation_entry(prns[s], chips[s][k], direct_turns[s][k], chips[s][k], -1,
+                                            spec_turns[s][k]);
+            end
+            load_entries(s, 0, 6, words);
+            configure_slot(s, prns[s], KIND_INTERVAL, 32'h0);
+        end
+        start_all();
+        for (int s = 0; s < 4; s++)
+            runs[s] = sb.latest_run(s).number;
+        adc_resume();
+
+        // in-phase over interval 0, quadrature from interval 1
+        wait_samples(KIND_INTERVAL);
+        dc_i = 7;
+        dc_q = -8;
+        wait_samples(2 * KIND_INTERVAL + 12);
+        stop_together();
+        drain_wait(2000.0);
+        sb.finish_all();
+        stim_mode = 0;
+
+        for (int s = 0; s < 4; s++)
+            for (int i = 0; i < 3; i++)
+                expect_kinds(s, runs[s], i, planned[s][i], "clamp kinds");
+    endtask
+
+    // Stops around the end of an interval whose last map word (bin 3 lag
+    // 31) alone clamps, in its last sample. Slots 0, 1 and 3 are stopped
+    // between the start of that pass and the start of the second pass of
+    // the next interval. In slot 2 the first map word (bin 0 lag 0) clamps
+    // instead, one sample before the interval ends, and the stop comes
+    // around that word's write at count 3, so that it closes a partial
+    // interval before the next sample arrives. Counts are those of the pass
+    // of sample n, and the slots restart after their clamps in each round.
+    task automatic check_edge_stops();
+        int          prns [4];
+        int          order [4];
+        int          target [EDGE_ROUNDS][4];
+        int          reached [EDGE_ROUNDS][4];
+        int          runs [EDGE_ROUNDS][4];
+        int          n;
+        int          k;
+        bit [31:0]   value;
+        coef_entry_t words [6];
+        string       what;
+        prns   = '{3, 8, 13, 30};
+        order  = '{2, 0, 1, 3};
+        target = '{'{1, 33, 66, 100}, '{4, 36, 70, 130}, '{7, 64, 97, 136}};
+
+        set_level(-8, -8);
+        fresh_epochs(EDGE_EPOCH);
+        for (int s = 0; s < 4; s++) begin
+            for (int e = 0; e < 6; e++)
+                words[e] = s == 2 ? saturation_entry(prns[s], 1'b0, QUARTER_TURN, 1'b1, -1, 2 * QUARTER_TURN)
+                                  : saturation_entry(prns[s], 1'b0, QUARTER_TURN, 1'b0, EDGE_LENGTH - 31,
+                                                     -QUARTER_TURN);
+            load_entries(s, 0, 6, words);
+            configure_slot(s, prns[s], s == 2 ? EDGE_LENGTH + 1 : EDGE_LENGTH, QUARTER_TURN);
+        end
+
+        for (int round = 0; round < EDGE_ROUNDS; round++) begin
+            start_all();
+            if (round == 0)
+                adc_resume();
+
+            // registers fed by the slots, after a restart that follows clamps
+            for (int s = 0; s < 4 && round > 0; s++) begin
+                reg_read(slot_reg(s, STATUS), value);
+                if ((value & 32'h5) != 32'h1)
+                    fail($sformatf("edge stops: slot %0d STATUS %08h after its restart, expected READY and not OFF", s,
+                                   value));
+                reg_read(slot_reg(s, PASS_MAX), value);
+                if (value != 64)
+                    fail($sformatf("edge stops: slot %0d PASS_MAX %0d after its restart, expected 64", s, value));
+            end
+            for (int s = 0; s < 4; s++) begin
+                runs[round][s] = sb.latest_run(s).number;
+                wait_started(s);
+            end
+            n = sb.latest_run(0).start_n + EDGE_LENGTH - 1;
+            for (int s = 1; s < 4; s++)
+                if (sb.latest_run(s).start_n != n - EDGE_LENGTH + 1)
+                    fail($sformatf("bench: edge stops: slot %0d started at sample %0d, slot 0 at %0d", s,
+                                   sb.latest_run(s).start_n, n - EDGE_LENGTH + 1));
+            wait_samples(n);
+            align_sample(n, target[round][0]);
+            for (int j = 0; j < 4; j++)
+                stop_near(order[j], n, target[round][j], reached[round][order[j]]);
+            if (reached[round][2] != target[round][0])
+                fail($sformatf("bench: edge stops round %0d: slot 2 stopped at count %0d, aligned for %0d", round,
+                               reached[round][2], target[round][0]));
+            for (int s = 0; s < 4; s++)
+                wait_status(s, ST_OFF, 100000.0);
+        end
+        drain_wait(2000.0);
+        sb.finish_all();
+        check_counters("after the edge stops");
+        stim_mode = 0;
+
+        // what each stop closed
+        for (int round = 0; round < EDGE_ROUNDS; round++) begin
+            for (int s = 0; s < 4; s++) begin
+                what = $sformatf("edge stops round %0d slot %0d, count %0d", round, s, reached[round][s]);
+                $display("%s", what);
+                k = note_of(s, runs[round][s], 0);
+                if (k < 0) begin
+                    fail($sformatf("bench: %s: no record of the clamped interval", what));
+                    continue;
+                end
+                if (s == 2) begin
+                    if (sb.notes[k].count != EDGE_LENGTH || !sb.notes[k].partial || sb.notes[k].kinds != 8'h20 ||
+                        sb.notes[k].clamp_last != EDGE_LENGTH - 1)
+                        fail($sformatf("bench: %s: closed %0d samples, partial %0d, kinds %02h, last clamp in sample %0d; planned a partial interval of %0d that clamps in its last sample",
+                                       what, sb.notes[k].count, sb.notes[k].partial, sb.notes[k].kinds,
+                                       sb.notes[k].clamp_last, EDGE_LENGTH));
+                end else if (!sb.notes[k].last_word_only || sb.notes[k].count != EDGE_LENGTH) begin
+                    fail($sformatf("bench: %s: the interval did not close with its last map word alone clamped in its last sample",
+                                   what));
+                end
+            end
+        end
+    endtask
+
+    // Holds the front back so that sample n, the next to form, forms in the
+    // middle of a clk_core cycle from which a stop launched at a later
+    // rising pclk edge reaches its pass at exactly count target
+    task automatic align_sample(int n, int target);
+        int     edges;
+        real    earliest;
+        real    launch;
+        real    formed;
+        longint sample_edge;
+        adc_pause();
+        edges = 1;
+        while (!forms_at(edges))
+            edges++;
+        earliest = $realtime + (2 * edges - 1) * adc_half + 1.0;
+        launch   = last_pclk_rise + 2.0 * pclk_half *
+                   $ceil((earliest + (STOP_LEAD + target) * core_period - last_pclk_rise) / (2.0 * pclk_half));
+        forever begin
+            sample_edge = core_edge_after(launch + 2.0 * pclk_half) - STOP_LEAD - target;
+            formed      = last_core_rise + (sample_edge - core_cycles - 0.5) * core_period;
+            if (formed >= earliest)
+                break;
+            launch += 2.0 * pclk_half;
+        end
+        #(formed - (2 * edges - 1) * adc_half - $realtime);
+        adc_resume();
+        if (sb.samples.size() != n)
+            fail($sformatf("bench: sample %0d was to form next, but %0d have formed", n, sb.samples.size()));
+    endtask
+
+    // Stops a slot at the first rising pclk edge whose stop reaches the pass
+    // of sample n at count target or later
+    task automatic stop_near(input int slot, input int n, input int target, output int reached);
+        longint launch_edge;
+        int     count;
+        reached = STOP_NONE;
+        forever begin
+            @(posedge pclk);
+            if (apbq.requests.size() != 0 || apb_sel !== 1'b0 || sb.samples.size() <= n)
+                continue;
+            launch_edge = core_edge_after($realtime + 2.0 * pclk_half);
+            count       = stop_pass_count(n, launch_edge);
+            if (count != STOP_NONE && count >= target) begin
+                reached = count;
+                break;
+            end
+        end
+        slot_stop(slot, 1'b0);
+    endtask
+
+    // Three records of clamped intervals wait while res_tready is low, and
+    // a fourth clamped interval is discarded. The code alternates between
+    // a step from chip 0 to 1 and one from 1 to 0, so that the last map
+    // word alone clamps in the last sample of every interval, at -32768
+    // and +32767 in turn. The next record, of a clean partial interval,
+    // carries the overrun flag and not the discarded interval's clamp.
+    task automatic check_clamp_overrun();
+        int          prns [4];
+        int          runs [4];
+        int          k;
+        bit          chip;
+        coef_entry_t words [6];
+        prns = '{2, 9, 19, 31};
+
+        // records wait for four intervals, far beyond the drain bound
+        drain_limit = 0.0;
+        set_level(-8, -8);
+        fresh_epochs(EDGE_LENGTH);
+        for (int s = 0; s < 4; s++) begin
+            for (int e = 0; e < 6; e++) begin
+                chip     = e[0];
+                words[e] = e < 4 ? saturation_entry(prns[s], 1'b0, QUARTER_TURN, chip, EDGE_LENGTH - 31,
+                                                    -QUARTER_TURN)
+                                 : saturation_entry(prns[s], 1'b0, QUARTER_TURN, 1'b0, -1, QUARTER_TURN / 2);
+            end
+            load_entries(s, 0, 6, words);
+            configure_slot(s, prns[s], EDGE_LENGTH, QUARTER_TURN);
+        end
+        waiting_on = 1'b0;
+        ready_mode = 2;
+        start_all();
+        for (int s = 0; s < 4; s++)
+            runs[s] = sb.latest_run(s).number;
+        adc_resume();
+
+        // interval 3 is discarded at its close, after its last sample
+        wait_samples(4 * EDGE_LENGTH + 3);
+        ready_mode = 0;
+        wait_samples(4 * EDGE_LENGTH + 60);
+        stop_together();
+        drain_wait(2000.0);
+        sb.finish_all();
+        check_counters("after the clamped overrun");
+        stim_mode  = 0;
+        waiting_on = 1'b1;
+
+        for (int s = 0; s < 4; s++) begin
+            for (int i = 0; i < 3; i++) begin
+                k = note_of(s, runs[s], i);
+                if (k < 0 || !sb.notes[k].last_word_only || sb.notes[k].kinds != (i[0] ? 8'h20 : 8'h10))
+                    fail($sformatf("bench: clamped overrun: slot %0d interval %0d did not clamp its last map word alone, at %s",
+                                   s, i, i[0] ? "+32767" : "-32768"));
+            end
+            if (note_of(s, runs[s], 3) >= 0)
+                fail($sformatf("clamped overrun: slot %0d sent a record of interval 3, which three waiting banks should have discarded",
+                               s));
+            k = note_of(s, runs[s], 4);
+            if (k < 0)
+                fail($sformatf("bench: clamped overrun: slot %0d sent no record of interval 4", s));
+            else if (!sb.notes[k].overrun || !sb.notes[k].partial)
+                fail($sformatf("clamped overrun: slot %0d interval 4 overrun %0d partial %0d, expected both set", s,
+                               sb.notes[k].overrun, sb.notes[k].partial));
+        end
+    endtask
+
     // registers, masks, clamps and the through bus
     task automatic test_regs();
         bit [31:0] value;
@@ -3579,12 +3954,12 @@
                 test_sustained(1'b0);
             end
             "backpressure": begin
-                watchdog_ns = 900000.0;
+                watchdog_ns = 1700000.0;
                 ready_stream.state = ready_stream.state ^ 32'h0000_0025;
                 test_sustained(1'b1);
             end
             "allclose": begin
-                watchdog_ns = 500000.0;
+                watchdog_ns = 900000.0;
                 test_allclose();
             end
             "xstart": begin
@@ -3612,7 +3987,7 @@
                 test_overrun();
             end
             "stopmid": begin
-                watchdog_ns = 1200000.0;
+                watchdog_ns = 2000000.0;
                 test_stopmid();
             end
             "regs": begin
--- a/tb/roc_ref_pkg.sv
+++ b/tb/roc_ref_pkg.sv
@@ -14,6 +14,11 @@
     localparam int BINS      = 4;
     localparam int MAP_WORDS = BINS * SPEC_LAGS;
 
+    // Kinds of clamp, one bit each at index map * 4 + quadrature * 2 + upper
+    localparam int CLAMP_UPPER      = 1;
+    localparam int CLAMP_QUADRATURE = 2;
+    localparam int CLAMP_MAP        = 4;
+
     // Phase selector taps of the G2 register, PRN 1 to 32
     localparam int G2_TAP_A [32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                      1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
@@ -237,6 +242,14 @@
 
         int position;
 
+        // clamps of the interval in progress
+        bit       saturated;
+        bit [7:0] clamp_kinds;
+        int       clamp_first;
+        int       clamp_last;
+        int       clamp_count;
+        bit       clamp_word [MAX_LAGS + MAP_WORDS];
+
         function new(int prn_number, int interval_len, bit [31:0] step, int direct_lags);
             if (!ca_ready)
                 build_codes();
@@ -267,6 +280,45 @@
                 poly_second[k] = '0;
                 poly_third[k]  = '0;
             end
+            clear_clamps();
+        endfunction
+
+        function void clear_clamps();
+            saturated   = 1'b0;
+            clamp_kinds = '0;
+            clamp_first = -1;
+            clamp_last  = -1;
+            clamp_count = 0;
+            foreach (clamp_word[w])
+                clamp_word[w] = 1'b0;
+        endfunction
+
+        // One addition into a sum. The load of an interval's first sample
+        // never clamps; any later sum outside 16 bits clamps and is noted
+        // against its word of the record (direct lags first, then the map).
+        function int add(int sum, int term, bit load, int word, bit quadrature, int offset);
+            int exact;
+            if (load)
+                return term;
+            exact = sum + term;
+            if (exact > 32767 || exact < -32768) begin
+                saturated = 1'b1;
+                clamp_kinds[(word >= lags ? CLAMP_MAP : 0) + (quadrature ? CLAMP_QUADRATURE : 0) +
+                            (exact > 0 ? CLAMP_UPPER : 0)] = 1'b1;
+                if (clamp_first < 0)
+                    clamp_first = offset;
+                clamp_last = offset;
+                if (!clamp_word[word])
+                    clamp_count++;
+                clamp_word[word] = 1'b1;
+            end
+            return sat16(exact);
+        endfunction
+
+        // The last map word alone clamped, and only in the interval's last sample
+        function bit last_word_only(int count);
+            return saturated && clamp_count == 1 && clamp_word[lags + MAP_WORDS - 1] &&
+                   clamp_first == count - 1 && clamp_last == count - 1;
         endfunction
 
         function void load(coef_entry_t words);
@@ -290,6 +342,7 @@
             int        cos_value;
             int        sin_value;
             bit        first;
+            int        offset;
 
             if (epoch_start)
                 load(words);
@@ -304,7 +357,10 @@
                 spec_line[l] = spec_line[l - 1];
             spec_line[0] = chip_spec;
 
-            first = (position % interval) == 0;
+            offset = position % interval;
+            first  = offset == 0;
+            if (first)
+                clear_clamps();
 
             // direct lags
             cos_value  = COS_TABLE[phase_direct[31:28]];
@@ -314,8 +370,8 @@
             for (int l = 0; l < lags; l++) begin
                 term_i = direct_line[l] ? -mixed_i : mixed_i;
                 term_q = direct_line[l] ? -mixed_q : mixed_q;
-                direct_i[l] = first ? term_i : sat16(direct_i[l] + term_i);
-                direct_q[l] = first ? term_q : sat16(direct_q[l] + term_q);
+                direct_i[l] = add(direct_i[l], term_i, first, l, 1'b0, offset);
+                direct_q[l] = add(direct_q[l], term_q, first, l, 1'b1, offset);
             end
 
             // map
@@ -327,8 +383,8 @@
                 for (int l = 0; l < SPEC_LAGS; l++) begin
                     term_i = spec_line[l] ? -mixed_i : mixed_i;
                     term_q = spec_line[l] ? -mixed_q : mixed_q;
-                    map_i[b][l] = first ? term_i : sat16(map_i[b][l] + term_i);
-                    map_q[b][l] = first ? term_q : sat16(map_q[b][l] + term_q);
+                    map_i[b][l] = add(map_i[b][l], term_i, first, lags + b * SPEC_LAGS + l, 1'b0, offset);
+                    map_q[b][l] = add(map_q[b][l], term_q, first, lags + b * SPEC_LAGS + l, 1'b1, offset);
                 end
             end
 
--- a/tb/roc_sb_pkg.sv
+++ b/tb/roc_sb_pkg.sv
@@ -25,6 +25,22 @@
         bit          uncertain;
     } sample_t;
 
+    // Saturation of one checked record, with the clamps that the model saw
+    typedef struct {
+        int       slot;
+        int       run;
+        int       interval;
+        int       count;
+        bit       partial;
+        bit       overrun;
+        bit       seen;
+        bit       expected;
+        bit [7:0] kinds;
+        int       clamp_last;
+        bit       last_word_only;
+        real      checked;
+    } saturation_note_t;
+
     // ------------------------------------------------------------------------
     // One record as seen on the result stream
     // ------------------------------------------------------------------------
@@ -129,6 +145,8 @@
         longint records_checked [4];
         longint samples_checked [4];
 
+        saturation_note_t notes [$];
+
         function new();
             errors      = 0;
             shown       = 0;
@@ -412,8 +430,6 @@
                 fail($sformatf("%s: %0d words, expected %0d", where, words.size(), 1 + lags + MAP_WORDS));
                 return;
             end
-            if (header[31])
-                fail($sformatf("%s: reserved header bit set", where));
             if (int'(header[1:0]) != run.slot)
                 fail($sformatf("%s: slot field %0d", where, header[1:0]));
             if (run.ended) begin
@@ -448,6 +464,10 @@
 
             if (!advance(run, interval * run.interval + count))
                 return;
+            if (header[31] != run.model.saturated)
+                fail($sformatf("%s: interval %0d saturated bit %0d, expected %0d", where, interval, header[31],
+                               run.model.saturated));
+            note_saturation(run, interval, count, header);
             run.model.record_words(expected);
             mismatches = 0;
             for (int w = 0; w < expected.size(); w++) begin
@@ -472,6 +492,23 @@
             end
         endfunction
 
+        function void note_saturation(roc_run run, int interval, int count, bit [31:0] header);
+            saturation_note_t note;
+            note.slot           = run.slot;
+            note.run            = run.number;
+            note.interval       = interval;
+            note.count          = count;
+            note.partial        = header[28];
+            note.overrun        = header[29];
+            note.seen           = header[31];
+            note.expected       = run.model.saturated;
+            note.kinds          = run.model.clamp_kinds;
+            note.clamp_last     = run.model.clamp_last;
+            note.last_word_only = run.model.last_word_only(count);
+            note.checked        = $realtime;
+            notes.push_back(note);
+        endfunction
+
         // The samples that the records hold must fit the time of the stop
         function void finish_run(roc_run run);
             int  low;
--- a/tb/roc_slot_tb.sv
+++ b/tb/roc_slot_tb.sv
@@ -25,6 +25,24 @@
     localparam int        MARGIN     = 25;
     localparam real       RESET_NS   = 300.0;
 
+    // Clamp at an interval's end. With both rails at -128 and the carrier of
+    // bin 3 standing still, every sample adds -128 to the in-phase sums of
+    // bin 3. Lag 31 sees no step of the specular code in the interval, so
+    // it reaches exactly -32768 after 256 samples and clamps in sample 257
+    // alone; lag 30 sees one stepped chip and ends 256 short. Every other
+    // mixer turns a quarter cycle a sample, so no other sum comes near.
+    // A sum that grows by +128 would clamp at 32,768 already, so the runs
+    // that clamp both ways use -127 and 259 samples.
+    localparam int        EDGE_LENGTH  = 257;
+    localparam int        EDGE_LEVEL   = -128;
+    localparam int        TURN_LENGTH  = 259;
+    localparam int        TURN_LEVEL   = -127;
+    localparam int        EDGE_SPACING = 68;
+    localparam int        EDGE_EPOCH   = 1000;
+    localparam int        EDGE_CLOSE   = 0;
+    localparam int        EDGE_PARTIAL = 1;
+    localparam int        EDGE_DISCARD = 2;
+
     // ------------------------------------------------------------------------
     // Ports of the slot
     // ------------------------------------------------------------------------
@@ -147,11 +165,30 @@
     bit [31:0] last_word   = '0;
     int        fresh_count = 0;
 
+    // saturation phases
+    bit          level_on      = 1'b0;
+    int          edge_level    = EDGE_LEVEL;
+    int          edge_length   = EDGE_LENGTH;
+    bit          entry_fixed   = 1'b0;
+    coef_entry_t fixed_words [2];
+    int          fixed_next    = 0;
+    bit          discards_on   = 1'b0;
+    int          overruns_seen = 0;
+    int          ready_credit  = 0;
+    int          epoch_len     = EPOCH_LEN;
+    int          spacing_extra = 3;
+    longint      stop_at       = -1;
+    int          gap_after     = -1;
+    longint      pass_seen     = -1;
+    int          pass_length   = 0;
+    int          edge_records  = 0;
+
     // expected records of the current run
     roc_slot_model model;
     int            run_first    = -1;
     int            run_next     = 0;
     int            run_interval = INTERVAL;
+    bit [31:0]     run_bin_step = BIN_STEP;
     int            last_bank    = 3;
     bit            run_ended    = 1'b0;
     bit            run_open     = 1'b0;
@@ -186,6 +223,8 @@
     // ------------------------------------------------------------------------
 
     function automatic int sample_value();
+        if (level_on)
+            return edge_level;
         return rng.range(-98, 98);
     endfunction
 
@@ -206,7 +245,8 @@
                 entry.epoch_start = (epoch_index == 0);
                 entry.cycle       = cycle;
                 if (entry.epoch_start) begin
-                    epoch_words.push_back(rng.entry(0, PRN));
+                    epoch_words.push_back(entry_fixed ? fixed_words[fixed_next % 2] : rng.entry(0, PRN));
+                    fixed_next++;
                     epoch_count = epoch_words.size();
                     coef_cycle  = cycle + COEF_DELAY;
                     coef_order.delete();
@@ -226,8 +266,13 @@
                 smp_i           = 8'(entry.sample_i);
                 smp_q           = 8'(entry.sample_q);
                 smp_epoch_start = entry.epoch_start;
-                epoch_index     = (epoch_index + 1) % EPOCH_LEN;
-                next_sample     = cycle + SPACING + rng.range(0, 3);
+                epoch_index     = (epoch_index + 1) % epoch_len;
+                if (samples.size() - 1 == gap_after)
+                    next_sample = cycle + 2 * EDGE_SPACING;
+                else if (spacing_extra == 0)
+                    next_sample = cycle + EDGE_SPACING;
+                else
+                    next_sample = cycle + SPACING + rng.range(0, spacing_extra);
                 -> sample_event;
             end else begin
                 smp_i = 8'(rng.next());
@@ -247,7 +292,7 @@
                 start_request = 1'b0;
                 start_cycle   = cycle;
             end
-            if (stop_request) begin
+            if (stop_request || cycle == stop_at) begin
                 ctl_stop     = 1'b1;
                 stop_request = 1'b0;
                 stop_cycle   = cycle;
@@ -257,6 +302,11 @@
             case (ready_mode)
                 1: drn_ready = (rng.next() & 3) != 0;
                 2: drn_ready = 1'b0;
+                3: begin
+                    drn_ready = ready_credit > 0;
+                    if (drn_ready)
+                        ready_credit--;
+                end
                 default: drn_ready = 1'b1;
             endcase
             ready_hist[0] = drn_ready;
@@ -288,12 +338,18 @@
             idle_seen = 1'b1;
         end
 
-        if (sts_overrun)
+        if (sts_overrun && !discards_on)
             fail("sts_overrun pulsed, but no bank ever waited behind a full queue");
-        if (sts_drop_valid)
+        if (sts_overrun)
+            overruns_seen++;
+        if (sts_drop_valid && !(discards_on && sts_drop_count == 16'(run_interval)))
             fail($sformatf("sts_drop_valid pulsed with count %0d, but no sample came early", sts_drop_count));
         if (sts_first)
             firsts++;
+        if (sts_pass_valid === 1'b1) begin
+            pass_seen   = cycle;
+            pass_length = int'(sts_pass_cycles);
+        end
 
         // drain outputs from a reset to the first word
         if (drain_fresh && !drn_valid) begin
@@ -348,6 +404,8 @@
         int        bank;
         int        seq;
         int        mismatches;
+        int        gap;
+        int        interval;
         string     where;
         header = words[0];
         count  = int'(header[27:12]);
@@ -373,12 +431,16 @@
         end
         if (header[1:0] != SLOT_ID)
             fail($sformatf("%s: slot field %0d, cfg_slot %0d", where, header[1:0], SLOT_ID));
-        if (header[31] || header[29])
-            fail($sformatf("%s: reserved or overrun bit set", where));
-        if (seq != run_next)
+
+        // discarded intervals show as a gap in the sequence
+        gap      = (seq - run_next) & 255;
+        interval = run_next + gap;
+        if (gap != 0 && !discards_on)
             fail($sformatf("%s: sequence %0d, expected %0d", where, seq, run_next));
-        if (header[30] != (run_next == 0))
-            fail($sformatf("%s: first flag %0d on interval %0d", where, header[30], run_next));
+        if (header[29] != (gap != 0))
+            fail($sformatf("%s: overrun bit %0d after %0d discarded intervals", where, header[29], gap));
+        if (header[30] != (interval == 0))
+            fail($sformatf("%s: first flag %0d on interval %0d", where, header[30], interval));
         if (bank != (last_bank + 1) % 4)
             fail($sformatf("%s: bank %0d after bank %0d", where, bank, last_bank));
         if (count < 1 || count > run_interval) begin
@@ -388,9 +450,13 @@
         if (header[28] != (count < run_interval))
             fail($sformatf("%s: partial flag %0d with count %0d", where, header[28], count));
         if (model == null)
-            model = new(PRN, run_interval, BIN_STEP, lags);
-        if (!advance(run_next * run_interval + count))
+            model = new(PRN, run_interval, run_bin_step, lags);
+        if (!advance(interval * run_interval + count))
             return;
+        if (header[31] != model.saturated)
+            fail($sformatf("%s: saturated bit %0d, expected %0d", where, header[31], model.saturated));
+        if (model.last_word_only(count))
+            edge_records++;
         model.record_words(expected);
         mismatches = 0;
         for (int w = 0; w < expected.size(); w++) begin
@@ -403,7 +469,7 @@
         if (mismatches > 4)
             fail($sformatf("%s: %0d words differ from the model in all", where, mismatches));
         last_bank = bank;
-        run_next++;
+        run_next  = interval + 1;
         if (count < run_interval)
             run_ended = 1'b1;
     endfunction
@@ -537,6 +603,209 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Saturation at an interval's end
+    // ------------------------------------------------------------------------
+
+    function automatic bit outputs_known();
+        return !$isunknown({scan_out, drn_valid, drn_data, drn_last, sts_ready, sts_active, sts_idle, sts_first,
+                            sts_overrun, sts_drop_valid, sts_drop_count, sts_pass_valid, sts_pass_cycles});
+    endfunction
+
+    // Starts a run at the next sample, which the bench makes an epoch start
+    task automatic begin_edge_run();
+        int n;
+        model      = null;
+        run_next   = 0;
+        run_ended  = 1'b0;
+        run_open   = 1'b1;
+        stop_cycle = 0;
+        stop_at    = -1;
+        quiet_point();
+        start_request = 1'b1;
+        epoch_index   = 0;
+        fixed_next    = 0;
+        @(negedge clk);
+        #(0.1);
+        n = samples.size();
+        while (samples.size() <= n)
+            @(sample_event);
+        run_first = n;
+        if (!samples[n].epoch_start || samples[n].cycle <= start_cycle)
+            fail($sformatf("bench: edge run does not start at sample %0d", n));
+    endtask
+
+    // Lets exactly count words leave the slot, one drn_ready cycle each
+    task automatic release_words(int count);
+        longint target;
+        target     = drain_words + count;
+        ready_mode = 3;
+        while (drain_words < target) begin
+            ready_credit = 1;
+            while (ready_credit > 0 || ready_hist[0])
+                @(negedge clk);
+            repeat (3)
+                @(negedge clk);
+        end
+    endtask
+
+    // One run, stopped offset cycles after the bench sends the last sample
+    // of the clamped interval. For a partial close the next sample is held
+    // back two sample periods, past the end of the clamping pass. For a
+    // discard the clamped interval is the fourth, and three records wait
+    // in front of it. The drain is held until all but 17 words of the first
+    // record have left, so that with the 16-word FIFO full its last map
+    // word is still unread, and is let go when sts_overrun pulses. The bank
+    // then frees at once, and a partial interval after the stop is kept.
+    task automatic edge_run(input int offset, input int variant, input string where, output int sent);
+        int records_before;
+        int edge_before;
+        int overruns_before;
+        int clamped;
+        int total;
+        int expected_records;
+        records_before  = records;
+        edge_before     = edge_records;
+        overruns_before = overruns_seen;
+        clamped         = variant == EDGE_DISCARD ? 4 : 1;
+        if (variant == EDGE_DISCARD)
+            ready_mode = 2;
+        begin_edge_run();
+        if (variant == EDGE_PARTIAL)
+            gap_after = run_first + edge_length - 1;
+        if (variant == EDGE_DISCARD) begin
+            while (samples.size() < run_first + 3 * edge_length + 3)
+                @(sample_event);
+            release_words(lags + MAP_WORDS - 16);
+            ready_mode = 2;
+        end
+        while (samples.size() < run_first + clamped * edge_length)
+            @(sample_event);
+        stop_at = samples[run_first + clamped * edge_length - 1].cycle + offset;
+        while (cycle <= stop_at || (variant == EDGE_DISCARD && overruns_seen == overruns_before)) begin
+            @(negedge clk);
+            if (cycle > stop_at + 1000)
+                break;
+        end
+        ready_mode       = 0;
+        total            = run_samples();
+        expected_records = records_before + (total + run_interval - 1) / run_interval -
+                           (variant == EDGE_DISCARD ? 1 : 0);
+        wait_records(expected_records, 4000, where);
+        sent = records - records_before;
+        if (edge_records != edge_before + (variant == EDGE_DISCARD ? 3 : 1))
+            fail($sformatf("bench: %s: %0d records of the run held a clamp of the last map word alone in the last sample, planned %0d",
+                           where, edge_records - edge_before, variant == EDGE_DISCARD ? 3 : 1));
+        if (variant == EDGE_DISCARD && overruns_seen != overruns_before + 1)
+            fail($sformatf("bench: %s: sts_overrun pulsed %0d times, planned once", where,
+                           overruns_seen - overruns_before));
+        run_open  = 1'b0;
+        stop_at   = -1;
+        gap_after = -1;
+    endtask
+
+    // Stops in every stride-th cycle from a little before the first read of
+    // the pass of the clamped interval's last sample up to the first read of
+    // the pass two samples later, or to the end of the clamping pass for
+    // partial closes. The pass timing is taken from sts_pass_valid and
+    // sts_pass_cycles of a run's first sample.
+    task automatic edge_sweep(int variant, int stride, string name);
+        int        delay;
+        int        first;
+        int        last;
+        int        sent;
+        int        stops;
+        int        counts [5];
+        string     where;
+        edge_length    = variant == EDGE_DISCARD ? TURN_LENGTH : EDGE_LENGTH;
+        edge_level     = variant == EDGE_DISCARD ? TURN_LEVEL : EDGE_LEVEL;
+        run_interval   = variant == EDGE_PARTIAL ? edge_length + 1 : edge_length;
+        cfg_interval   = 16'(run_interval);
+        run_bin_step   = QUARTER_TURN;
+        cfg_bin_step   = QUARTER_TURN;
+        fixed_words[0] = saturation_entry(PRN, 1'b0, QUARTER_TURN, 1'b0, edge_length - 31, -QUARTER_TURN);
+        fixed_words[1] = saturation_entry(PRN, 1'b0, QUARTER_TURN, variant == EDGE_DISCARD, edge_length - 31,
+                                          -QUARTER_TURN);
+        entry_fixed    = 1'b1;
+        level_on       = 1'b1;
+        discards_on    = variant == EDGE_DISCARD;
+        epoch_len      = variant == EDGE_DISCARD ? edge_length : EDGE_EPOCH;
+        repeat (3)
+            @(sample_event);
+        spacing_extra = 0;
+
+        // pass timing of a run's first sample
+        begin_edge_run();
+        pass_seen = -1;
+        while (pass_seen < samples[run_first].cycle)
+            @(negedge clk);
+        delay = int'(pass_seen - samples[run_first].cycle);
+        $display("%0.1f ns: %s: sts_pass_valid %0d cycles after the sample, pass of %0d cycles", $realtime, name,
+                 delay, pass_length);
+        if (pass_length != 64)
+            fail($sformatf("%s: sts_pass_cycles %0d, expected 64", name, pass_length));
+        pulse_stop();
+        wait_records(records + 1, 4000, {name, ", timing run"});
+        run_open = 1'b0;
+
+        first  = delay - pass_length - 3;
+        last   = variant == EDGE_PARTIAL ? delay + 3 : delay - pass_length + 2 * EDGE_SPACING + 1;
+        counts = '{0, 0, 0, 0, 0};
+        stops  = 0;
+        for (int offset = first; offset <= last; offset += stride) begin
+            where = $sformatf("%s, stop %0d cycles after the last sample", name, offset);
+            edge_run(offset, variant, where, sent);
+            if (sent >= 0 && sent < 5)
+                counts[sent]++;
+            stops++;
+        end
+        $display("%0.1f ns: %s: %0d stops from %0d to %0d cycles after the last sample, ending in 1 to 4 records: %0d %0d %0d %0d",
+                 $realtime, name, stops, first, last, counts[1], counts[2], counts[3], counts[4]);
+        case (variant)
+            EDGE_PARTIAL: if (counts[1] != stops)
+                fail($sformatf("bench: %s: only %0d of %0d stops closed a partial interval alone", name, counts[1],
+                               stops));
+            EDGE_DISCARD: if (counts[3] == 0 || counts[4] == 0)
+                fail($sformatf("bench: %s: %0d stops sent no record after the discard, %0d sent one", name,
+                               counts[3], counts[4]));
+            default: if (counts[1] == 0 || counts[2] == 0)
+                fail($sformatf("bench: %s: %0d stops ended in one record and %0d in two", name, counts[1], counts[2]));
+        endcase
+
+        spacing_extra = 3;
+        level_on      = 1'b0;
+        entry_fixed   = 1'b0;
+        discards_on   = 1'b0;
+        epoch_len     = EPOCH_LEN;
+    endtask
+
+    // A slot reset after a clamped run, then a clean run of 32 samples
+    task automatic reset_after_clamp();
+        int records_before;
+        quiet_point();
+        rst_n = 1'b0;
+        #(RESET_NS);
+        run_interval = INTERVAL;
+        cfg_interval = 16'(INTERVAL);
+        run_bin_step = BIN_STEP;
+        cfg_bin_step = BIN_STEP;
+        last_bank    = 3;
+        @(negedge clk);
+        rst_n = 1'b1;
+        repeat (40) begin
+            @(negedge clk);
+            if (!outputs_known()) begin
+                fail("slot output unknown after the reset that followed a clamped run");
+                break;
+            end
+        end
+        records_before = records;
+        stopped_run(INTERVAL + 4, "run after the reset that followed a clamped run");
+        if (records != records_before + 2)
+            fail($sformatf("%0d records after the reset that followed a clamped run, expected 2",
+                           records - records_before));
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
 
@@ -555,8 +824,8 @@
     endtask
 
     initial begin : watchdog
-        #(4.0e6);
-        fail("watchdog: slot bench still running after 4 ms");
+        #(3.0e7);
+        fail("watchdog: slot bench still running after 30 ms");
         finish_bench();
     end
 
@@ -650,6 +919,22 @@
             fail($sformatf("%0d records in all, expected 6", records));
         if (fresh_count == 0)
             fail("drn_data was never checked after a reset that followed a nonzero drain word");
+
+        // 7. stops around an interval whose last map word alone clamps in its
+        // last sample. Odd seeds close it at that sample and sweep the stop
+        // over every cycle to the second pass of the next interval. Even
+        // seeds make the interval one sample longer, so that each stop in
+        // the clamping pass closes it as a partial interval, and then sweep
+        // every tenth cycle with the clamped interval discarded.
+        if (seed % 2 == 1) begin
+            edge_sweep(EDGE_CLOSE, 1, "edge sweep");
+        end else begin
+            edge_sweep(EDGE_PARTIAL, 1, "partial edge sweep");
+            edge_sweep(EDGE_DISCARD, 10, "discarded edge sweep");
+        end
+
+        // 8. a slot reset after the clamped runs
+        reset_after_clamp();
         finish_bench();
     end
 
--- a/tb/roc_tb_pkg.sv
+++ b/tb/roc_tb_pkg.sv
@@ -94,6 +94,50 @@
     endclass
 
     // ------------------------------------------------------------------------
+    // Coefficients for saturation tests
+    // ------------------------------------------------------------------------
+
+    localparam bit [31:0] QUARTER_TURN = 32'h4000_0000;
+
+    // First code index at or after 100 whose chip is value, and whose next
+    // chip is the other value when flip is set
+    function automatic int find_chip(int prn, bit value, bit flip);
+        int index;
+        if (!ca_ready)
+            build_codes();
+        index = 100;
+        while (ca_chip[prn][index] != value || (flip && ca_chip[prn][index + 1] == value))
+            index++;
+        return index;
+    endfunction
+
+    // Each code holds a chip of the value given, for the whole epoch. The
+    // specular code steps to the other chip value at sample spec_flip of
+    // the epoch instead, when that is 0 to 511: it advances 1/512 chip a
+    // sample and crosses the chip edge 1/2^20 chip after that sample starts.
+    // Doppler words are the carrier steps, in cycles times 2^32 per sample.
+    function automatic coef_entry_t saturation_entry(int prn, bit direct_chip, bit [31:0] direct_turn,
+                                                     bit spec_chip, int spec_flip, bit [31:0] spec_turn);
+        coef_entry_t words;
+        int          index;
+        for (int w = 0; w < 16; w++)
+            words[w] = '0;
+        index    = find_chip(prn, direct_chip, 1'b0);
+        words[0] = {32'(index), 32'h8000_0000};
+        if (spec_flip >= 0 && spec_flip < 512) begin
+            index    = find_chip(prn, spec_chip, 1'b1);
+            words[4] = {32'(index + 1), 32'h0} - 64'(spec_flip) * 64'h80_0000 + 64'h1000;
+            words[5] = 64'h1 << 44;
+        end else begin
+            index    = find_chip(prn, spec_chip, 1'b0);
+            words[4] = {32'(index), 32'h8000_0000};
+        end
+        words[8]  = {32'h0, direct_turn};
+        words[12] = {32'h0, spec_turn};
+        return words;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // APB requests, served in order by the bench's driver
     // ------------------------------------------------------------------------
 
