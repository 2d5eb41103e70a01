// ----------------------------------------------------------------------------
// roc_drain_pkg.sv
// Cycle model of the record drain and result stream
// ----------------------------------------------------------------------------

package roc_drain_pkg;

    import roc_ref_pkg::*;
    import roc_sb_pkg::*;

    // ------------------------------------------------------------------------
    // Timing as specified
    // ------------------------------------------------------------------------

    // Map pass, in cycles after clk_core edge S of its sample
    localparam int PASS_START  = 62;
    localparam int BOTH_FIRST  = 3;
    localparam int BOTH_LAST   = 63;
    localparam int FULL_CLOSE  = 64;
    localparam int PASS_COUNTS = 67;

    // Slot drain
    localparam int HEADER_WAIT = 2;
    localparam int PUSH_WAIT   = 3;
    localparam int FIFO_WORDS  = 16;

    // Arbiter and output stage
    localparam int READY_WORDS = 2;
    localparam int BURST_WORDS = 16;
    localparam int STAGE_WORDS = 2;

    // A first synchronizer flop that resolves late moves S one edge later,
    // and with it the close and the header of the interval's last sample.
    // The check allows that one cycle.
    localparam int TOLERANCE = 1;

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    typedef struct {
        int     run;
        int     interval;
        bit     partial;
        longint closed;
        int     issued;
        longint finish;
    } drain_record_t;

    // A full record seen on res_, waiting for its model figure
    typedef struct {
        int  number;
        int  run;
        int  interval;
        real finished;
        real begin_time;
    } drain_claim_t;

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    class roc_drain_model;
        roc_scoreboard sb;
        real           period;
        real           sample_ns;
        int            spacing;
        int            hold_back;

        // clock and stimulus
        bit     timed;
        longint base_edge;
        real    base_time;
        longint first_cycle;
        bit     ready_log [$];
        longint sample_edges [$];
        int     ties;
        int     pass_sample;
        longint cycle;

        // runs
        int     run_index     [4];
        int     next_interval [4];
        bit     run_done      [4];
        bit     total_seen    [4];
        longint open_until    [4];

        // slot drains
        drain_record_t records [4][$];
        int     record_base   [4];
        int     head          [4];
        int     done          [4];
        longint last_issue    [4];
        bit [PUSH_WAIT-1:0] flight [4];
        int     fifo          [4];
        bit     word_last     [4][$];
        bit     ready_copy    [4];
        bit     drn_ready     [4];
        bit     drn_valid     [4];
        bit     in_valid      [4];
        int     buffer        [4];
        int     discarded     [4];

        // records that a longer rest between records would delay
        bit     behind        [4];
        longint header_cycle  [4];
        int     streak        [4];
        int     tight_starts;
        int     tight_row;

        // arbiter and output stage
        bit     granted;
        int     grant;
        int     last_served;
        int     burst;
        int     stage_slot [$];
        bit     stage_last [$];

        // measured records and the comparison
        longint       measured [4][$];
        drain_claim_t claims   [4][$];
        int     compared;
        int     diff_low;
        int     diff_high;
        int     all_compared;
        int     all_low;
        int     all_high;
        real    worst      [4];
        real    worst_limit [4];
        int     worst_record [4];
        real    largest_limit;

        function new();
            sb = null;
        endfunction

        function void start(roc_scoreboard board, real core_period, real sample_period, int first_record [4]);
            sb          = board;
            period      = core_period;
            sample_ns   = sample_period;
            spacing     = int'($ceil(sample_period / core_period)) + 1;
            hold_back   = 2 * spacing;
            timed       = 1'b0;
            ties        = 0;
            pass_sample = -1;
            cycle       = 0;
            ready_log.delete();
            sample_edges.delete();
            granted     = 1'b0;
            grant       = 0;
            last_served = 3;
            burst       = 0;
            stage_slot.delete();
            stage_last.delete();
            compared     = 0;
            diff_low     = 0;
            diff_high    = 0;
            all_compared = 0;
            all_low      = 0;
            all_high     = 0;
            largest_limit = 0.0;
            tight_starts  = 0;
            tight_row     = 0;
            for (int s = 0; s < 4; s++) begin
                run_index[s]     = sb.runs[s].size();
                next_interval[s] = 0;
                run_done[s]      = 1'b0;
                total_seen[s]    = 1'b0;
                open_until[s]    = -1;
                records[s].delete();
                record_base[s]   = first_record[s];
                head[s]          = 0;
                done[s]          = 0;
                last_issue[s]    = -1000;
                flight[s]        = '0;
                fifo[s]          = 0;
                word_last[s].delete();
                ready_copy[s]    = 1'b1;
                drn_ready[s]     = 1'b1;
                drn_valid[s]     = 1'b0;
                in_valid[s]      = 1'b0;
                buffer[s]        = 0;
                discarded[s]     = 0;
                behind[s]        = 1'b0;
                header_cycle[s]  = 0;
                streak[s]        = 0;
                measured[s].delete();
                claims[s].delete();
                worst[s]         = 0.0;
                worst_limit[s]   = 0.0;
                worst_record[s]  = -1;
            end
        endfunction

        function void error(string text);
            sb.fail($sformatf("%0.1f ns: drain model: %s", $realtime, text));
        endfunction

        // --------------------------------------------------------------------
        // Clock edges
        // --------------------------------------------------------------------

        // First edge after a time. A time on an edge is taken at the later
        // edge, which can only lengthen the model's drain.
        function longint edge_after(real when);
            real edges;
            edges = (when - base_time) / period;
            if ($ceil(edges) - edges < 1.0e-6 || edges - $floor(edges) < 1.0e-6)
                return base_edge + longint'($floor(edges + 0.5)) + 1;
            return base_edge + longint'($floor(edges)) + 1;
        endfunction

        function longint sample_edge(int n);
            real edges;
            while (sample_edges.size() <= n) begin
                edges = (sb.samples[sample_edges.size()].formed - base_time) / period;
                if ($ceil(edges) - edges < 1.0e-6 || edges - $floor(edges) < 1.0e-6)
                    ties++;
                sample_edges.push_back(edge_after(sb.samples[sample_edges.size()].formed));
            end
            return sample_edges[n];
        endfunction

        // One call in each clk_core cycle, just before its closing edge
        function void tick(longint edges_seen, real edge_time, logic ready, logic valid, logic last, logic [1:0] id);
            if (!timed) begin
                timed       = 1'b1;
                first_cycle = edges_seen;
                cycle       = edges_seen;
            end

            // before the first edge there is no edge to count from
            if (edges_seen > 0) begin
                base_edge = edges_seen;
                base_time = edge_time;
            end
            if (first_cycle + ready_log.size() != edges_seen)
                error($sformatf("clk_core cycle %0d was not seen", first_cycle + ready_log.size()));
            ready_log.push_back(ready === 1'b1);
            if (valid === 1'b1 && ready === 1'b1 && last === 1'b1)
                measured[int'(id)].push_back(edges_seen + 1);
            if (ready_log.size() % 16 == 0)
                advance(1'b0);
        endfunction

        // --------------------------------------------------------------------
        // Runs as the bench knows them
        // --------------------------------------------------------------------

        // Samples that a run accepted, or -1 while its stop is unknown. The
        // count of a stopped run is the one its records carry.
        function int run_total(roc_run run);
            if (run.ended || run.finished)
                return run.accounted();
            return -1;
        endfunction

        function bit run_skipped(roc_run run);
            return run.aborted || run.expect_empty;
        endfunction

        // The model takes a running slot's samples as accepted. Once the
        // stop's count is known, no cycle after the last accepted sample's
        // full close may have been modelled that way.
        function void check_stop(int s);
            roc_run run;
            int     total;
            if (run_index[s] >= sb.runs[s].size() || total_seen[s])
                return;
            run = sb.runs[s][run_index[s]];
            if (run_skipped(run) || !run.start_known)
                return;
            total = run_total(run);
            if (total < 0)
                return;
            total_seen[s] = 1'b1;
            if (total > 0 && open_until[s] > sample_edge(run.start_n + total - 1) + PASS_START + FULL_CLOSE)
                error($sformatf("slot %0d run %0d: its stop was known only after cycle %0d had been modelled", s,
                                run.number, open_until[s]));
        endfunction

        // Last cycle that the model can take on for one slot. A running
        // slot may already have a stop on its way, which cannot act within
        // two sample periods. A stopped slot is certain up to the close of
        // a sample formed a sample period before the stop was asked for.
        function longint slot_horizon(int s, longint now);
            roc_run run;
            int     total;
            int     n;
            for (int r = run_index[s]; r < sb.runs[s].size(); r++) begin
                run = sb.runs[s][r];
                if (run_skipped(run))
                    continue;
                if (!run.start_known)
                    return edge_after(run.start_request) - 1;
                total = run_total(run);
                if (total >= 0)
                    continue;
                if (!run.stopped)
                    return now - hold_back;
                n = sb.formed_before(run.stop_begin - sample_ns, 0) - 1;
                if (n < run.start_n)
                    return cycle - 1;
                return sample_edge(n) + PASS_START + FULL_CLOSE;
            end
            return now;
        endfunction

        // --------------------------------------------------------------------
        // One cycle
        // --------------------------------------------------------------------

        function int record_words();
            return 1 + sb.lags + MAP_WORDS;
        endfunction

        // Both ports held by the pass of a sample that the slot's run accepted
        function bit map_busy(int s, longint t);
            roc_run run;
            int     total;
            int     n;
            n = pass_sample;
            if (n < 0 || run_index[s] >= sb.runs[s].size())
                return 1'b0;
            run = sb.runs[s][run_index[s]];
            if (run_skipped(run) || !run.start_known || n < run.start_n)
                return 1'b0;
            total = run_total(run);
            if (total >= 0 && n >= run.start_n + total)
                return 1'b0;
            if ((n - run.start_n) % run.interval == 0)
                return 1'b0;
            return t <= sample_edge(n) + PASS_START + BOTH_LAST;
        endfunction

        // Interval closes of the slot's run in cycle t
        function void close_intervals(int s, longint t);
            roc_run run;
            int     total;
            int     n;
            int     waiting;
            bit     partial;
            longint closes;
            drain_record_t record;
            while (run_index[s] < sb.runs[s].size()) begin
                run = sb.runs[s][run_index[s]];
                if (!run_skipped(run) && !run_done[s])
                    break;
                run_index[s]++;
                next_interval[s] = 0;
                run_done[s]      = 1'b0;
                total_seen[s]    = 1'b0;
                open_until[s]    = -1;
            end
            if (run_index[s] >= sb.runs[s].size())
                return;
            run = sb.runs[s][run_index[s]];
            if (!run.start_known)
                return;
            total = run_total(run);
            if (total < 0)
                open_until[s] = t;
            if (total >= 0 && next_interval[s] * run.interval >= total) begin
                run_done[s] = 1'b1;
                return;
            end

            // full close in count 64, a stop's close after count 66
            partial = total >= 0 && (next_interval[s] + 1) * run.interval > total;
            if (partial) begin
                n      = run.start_n + total - 1;
                closes = sample_edge(n) + PASS_START + PASS_COUNTS;
            end else begin
                n = run.start_n + (next_interval[s] + 1) * run.interval - 1;
                if (n >= sb.samples.size())
                    return;
                closes = sample_edge(n) + PASS_START + FULL_CLOSE;
            end
            if (t < closes)
                return;
            if (t > closes)
                error($sformatf("slot %0d run %0d: interval %0d closed in cycle %0d, modelled only in %0d", s,
                                run.number, next_interval[s], closes, t));

            // The stop must have reached the slot before that pass ended,
            // which samples at their usual spacing make certain.
            if (partial && (n + 1 >= sb.samples.size() || sample_edge(n + 1) > sample_edge(n) + spacing))
                error($sformatf("slot %0d run %0d: no sample followed the last one that the stop let in", s,
                                run.number));

            // a bank stays waiting until its last map word is read
            waiting = records[s].size() - head[s];
            if (waiting >= 3) begin
                discarded[s]++;
            end else begin
                record.run      = run.number;
                record.interval = next_interval[s];
                record.partial  = partial;
                record.closed   = t;
                record.issued   = 0;
                record.finish   = -1;
                records[s].push_back(record);
            end
            next_interval[s]++;
            if (partial || (total >= 0 && next_interval[s] * run.interval >= total))
                run_done[s] = 1'b1;
        endfunction

        // A record's word count is known once the bench has checked one
        // record, and the model waits for it.
        function bit can_step();
            if (sb.lags != 0)
                return 1'b1;
            for (int s = 0; s < 4; s++)
                if (head[s] < records[s].size() && records[s][head[s]].issued > 0)
                    return 1'b0;
            return 1'b1;
        endfunction

        // Records whose header follows the previous record's last word by
        // exactly HEADER_WAIT cycles and whose first map word is read in the
        // cycle after the lags. A longer rest between records would cost
        // each of them a map read.
        function void note_start(int s, longint t, drain_record_t record, int word);
            if (word == 0) begin
                behind[s]       = record.closed <= last_issue[s] && t == last_issue[s] + HEADER_WAIT;
                header_cycle[s] = t;
                if (!behind[s])
                    streak[s] = 0;
            end else if (word == sb.lags + 1) begin
                if (behind[s] && t == header_cycle[s] + 1 + sb.lags) begin
                    tight_starts++;
                    streak[s]++;
                    if (streak[s] > tight_row)
                        tight_row = streak[s];
                end else begin
                    streak[s] = 0;
                end
            end
        endfunction

        function void step(longint t);
            bit  ready;
            bit  issue [4];
            bit  push  [4];
            bit  pop   [4];
            bit  take  [4];
            bit  found;
            bit  last;
            bit  taken_last;
            int  word;
            int  fill;
            int  slot;
            drain_record_t record;

            ready = ready_log[t - first_cycle];
            while (pass_sample + 1 < sb.samples.size() &&
                   sample_edge(pass_sample + 1) + PASS_START + BOTH_FIRST <= t)
                pass_sample++;

            // closes, issue and FIFO of each slot
            for (int s = 0; s < 4; s++) begin
                close_intervals(s, t);
                issue[s] = 1'b0;
                push[s]  = flight[s][PUSH_WAIT-1];
                pop[s]   = fifo[s] > 0 && ready_copy[s];
                fill     = fifo[s] + $countones(flight[s]);
                if (head[s] < records[s].size() && fill < FIFO_WORDS) begin
                    record = records[s][head[s]];
                    word   = record.issued;
                    if (word == 0)
                        issue[s] = t >= record.closed + HEADER_WAIT && t >= last_issue[s] + HEADER_WAIT;
                    else if (word <= sb.lags)
                        issue[s] = 1'b1;
                    else
                        issue[s] = !map_busy(s, t);
                end
                if (issue[s]) begin
                    note_start(s, t, record, word);
                    last = records[s][head[s]].issued == record_words() - 1;
                    records[s][head[s]].issued++;
                    word_last[s].push_back(last);
                    if (last) begin
                        last_issue[s] = t;
                        head[s]++;
                    end
                end
            end

            // grant, burst end or a word into the output stage
            for (int s = 0; s < 4; s++)
                take[s] = 1'b0;
            if (!granted) begin
                found = 1'b0;
                for (int k = 1; k <= 4 && !found; k++) begin
                    slot = (last_served + k) % 4;
                    if (buffer[slot] > 0) begin
                        found   = 1'b1;
                        granted = 1'b1;
                        grant   = slot;
                        burst   = 0;
                    end
                end
            end else if (buffer[grant] == 0) begin
                granted     = 1'b0;
                last_served = grant;
            end else if (stage_slot.size() < STAGE_WORDS) begin
                take[grant] = 1'b1;
                taken_last  = word_last[grant].pop_front();
                burst++;
                if (taken_last || burst == BURST_WORDS) begin
                    granted     = 1'b0;
                    last_served = grant;
                end
            end

            // output stage
            if (stage_slot.size() > 0 && ready) begin
                slot = stage_slot.pop_front();
                if (stage_last.pop_front()) begin
                    if (done[slot] < records[slot].size())
                        records[slot][done[slot]].finish = t + 1;
                    else
                        error($sformatf("slot %0d: a record left that the model never closed", slot));
                    done[slot]++;
                end
            end
            for (int s = 0; s < 4; s++) begin
                if (take[s]) begin
                    stage_slot.push_back(s);
                    stage_last.push_back(taken_last);
                end
            end

            // registers at the closing edge
            for (int s = 0; s < 4; s++) begin
                ready_copy[s] = drn_ready[s];
                drn_ready[s]  = buffer[s] <= READY_WORDS;
                buffer[s]     = buffer[s] + in_valid[s] - take[s];
                in_valid[s]   = drn_valid[s];
                drn_valid[s]  = pop[s];
                fifo[s]       = fifo[s] + push[s] - pop[s];
                flight[s]     = {flight[s][PUSH_WAIT-2:0], issue[s]};
            end
        endfunction

        // --------------------------------------------------------------------
        // Progress and the check
        // --------------------------------------------------------------------

        function void advance(bit all);
            longint now;
            longint limit;
            if (!timed)
                return;
            now   = first_cycle + ready_log.size() - 1;
            limit = now;
            for (int s = 0; s < 4; s++)
                check_stop(s);
            if (!all)
                for (int s = 0; s < 4; s++)
                    if (slot_horizon(s, now) < limit)
                        limit = slot_horizon(s, now);
            while (cycle <= limit && can_step()) begin
                step(cycle);
                cycle++;
            end
            settle();
        endfunction

        function void claim(int s, int number, int run, int interval, real finished, real begin_time);
            drain_claim_t entry;
            entry.number     = number;
            entry.run        = run;
            entry.interval   = interval;
            entry.finished   = finished;
            entry.begin_time = begin_time;
            claims[s].push_back(entry);
            settle();
        endfunction

        // Compares every claim whose record the model has finished
        function void settle();
            drain_claim_t  entry;
            drain_record_t record;
            int     k;
            int     diff;
            longint seen;
            real    periods;
            real    limit;
            for (int s = 0; s < 4; s++) begin
                while (claims[s].size() > 0) begin
                    entry = claims[s][0];
                    k     = entry.number - record_base[s];
                    if (k >= records[s].size() || records[s][k].finish < 0)
                        break;
                    void'(claims[s].pop_front());
                    record = records[s][k];
                    if (record.run != entry.run || record.interval != entry.interval || record.partial) begin
                        error($sformatf("slot %0d record %0d is interval %0d of run %0d, the model's is interval %0d of run %0d",
                                        s, entry.number, entry.interval, entry.run, record.interval, record.run));
                        continue;
                    end
                    seen    = edge_after(entry.finished);
                    diff    = int'(seen - record.finish);
                    periods = (entry.finished - entry.begin_time) / sample_ns;
                    limit   = (entry.finished + real'(record.finish + TOLERANCE - seen) * period - entry.begin_time) /
                              sample_ns;
                    if (compared == 0 || diff < diff_low)
                        diff_low = diff;
                    if (compared == 0 || diff > diff_high)
                        diff_high = diff;
                    compared++;
                    if (limit > largest_limit)
                        largest_limit = limit;
                    if (worst_record[s] < 0 || periods > worst[s]) begin
                        worst[s]        = periods;
                        worst_limit[s]  = limit;
                        worst_record[s] = entry.number;
                    end
                    if (diff > TOLERANCE)
                        sb.fail($sformatf("%0.1f ns: slot %0d record %0d: drained %0.1f sample periods after its interval closed, limit %0.1f (model), %0d core cycles after the model",
                                          $realtime, s, entry.number, periods, limit, diff));
                end
            end
        endfunction

        // Runs the model to the last cycle seen, once every run has ended
        // and its records are checked, and prints the figures
        function void finish(string what);
            int diff;
            advance(1'b1);
            for (int s = 0; s < 4; s++) begin
                if (claims[s].size() > 0)
                    error($sformatf("slot %0d: %0d records drained with no model figure, the first record %0d", s,
                                    claims[s].size(), claims[s][0].number));
                if (records[s].size() != measured[s].size())
                    error($sformatf("slot %0d: %0d records left on res_, the model drained %0d", s, measured[s].size(),
                                    records[s].size()));
                for (int k = 0; k < records[s].size() && k < measured[s].size(); k++) begin
                    if (records[s][k].finish < 0)
                        continue;
                    diff = int'(measured[s][k] - records[s][k].finish);
                    if (all_compared == 0 || diff < all_low)
                        all_low = diff;
                    if (all_compared == 0 || diff > all_high)
                        all_high = diff;
                    all_compared++;
                end
            end
            for (int s = 0; s < 4; s++)
                $display("%sslot %0d: longest drain %0.1f sample periods (record %0d), limit %0.1f (model), %0d intervals discarded",
                         what, s, worst[s], worst_record[s], worst_limit[s], discarded[s]);
            $display("%sdrain model: %0d full records compared, measured minus model %0d to %0d core cycles, tolerance %0d",
                     what, compared, diff_low, diff_high, TOLERANCE);
            $display("%sdrain model: %0d records of all kinds, measured minus model %0d to %0d core cycles",
                     what, all_compared, all_low, all_high);
            $display("%sdrain model: %0d records started right behind the one before with a map read after their lags, at most %0d in a row",
                     what, tight_starts, tight_row);
            if (ties > 0)
                $display("note: drain model: %0d samples formed on a clk_core edge, taken at the later edge", ties);
            if (compared == 0)
                error("no record compared");
        endfunction
    endclass

endpackage
