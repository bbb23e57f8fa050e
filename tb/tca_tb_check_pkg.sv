// ============================================================================
// tca_tb_check_pkg.sv: expected channel records and the record scoreboard
// ============================================================================

package tca_tb_check_pkg;

    import tca_tb_pkg::*;

    // Samples after a code period end by which its search pass has ended
    localparam int SEARCH_SETTLE = 250;

    // Samples from leaving the crossing to the period end in the search unit
    localparam int SEARCH_PERIOD_LAG = 4;

    typedef enum int {
        SESSION_INACTIVE,
        SESSION_CASE,
        SESSION_PLAIN,
        SESSION_IGNORE
    } session_kind_t;

    // ========================================================================
    // Channel session
    // ========================================================================

    // What one channel's records must show over a range of epochs. A case
    // session follows the model's dumps and period ends. A plain session is a
    // running channel whose words never change (all loop gains zero).
    class channel_session;
        int            channel;
        session_kind_t kind;
        longint        from_count;
        longint        fuzzy_until;

        longint        start_count;
        longint        last_count;
        logic [31:0]   carrier_word;
        logic [31:0]   carrier_phase;
        logic [31:0]   code_rate;
        logic [31:0]   code_phase;
        int            code_length;
        int            lock_initial;
        bit            data_bit_initial;
        int            lock_threshold;
        int            lost_expected;

        dump_t         dumps[$];
        period_t       periods[$];

        // Results
        int            records_checked;
        int            prompts_checked;
        int            phases_checked;
        int            searches_checked;
        int            lives_checked;
        int            lives_after_dump;
        int            statuses_checked;
        int            views_tried;
        bit            prompt_seen[int];
        int            closure_free_most;
        longint        latest_checked;
        int            closure_seen[longint];

        function new(int channel, session_kind_t kind, longint from_count);
            this.channel           = channel;
            this.kind              = kind;
            this.from_count        = from_count;
            this.fuzzy_until       = from_count - 1;
            this.start_count       = 0;
            this.last_count        = 64'h7FFF_FFFF_FFFF_FFFF;
            this.code_length       = 10230;
            this.lock_initial      = 0;
            this.data_bit_initial  = 0;
            this.lock_threshold    = 0;
            this.lost_expected     = 0;
            this.records_checked   = 0;
            this.prompts_checked   = 0;
            this.phases_checked    = 0;
            this.searches_checked  = 0;
            this.lives_checked     = 0;
            this.lives_after_dump  = 0;
            this.statuses_checked  = 0;
            this.views_tried       = 0;
            this.closure_free_most = 0;
            this.latest_checked    = -1;
        endfunction

        function void set_handover(logic [31:0] carrier_word, logic [31:0] carrier_phase,
                                   logic [31:0] code_rate, logic [31:0] code_phase,
                                   int code_length);
            this.carrier_word  = carrier_word;
            this.carrier_phase = carrier_phase;
            this.code_rate     = {1'b0, code_rate[30:0]};
            this.code_phase    = code_phase;
            this.code_length   = code_length;
        endfunction

        // --------------------------------------------------------------------
        // Code and carrier state after the sample count
        // --------------------------------------------------------------------

        // Integrates the words in use from the start; 0 when a write-back time is uncertain
        function bit nco_state(longint count, output logic [31:0] theta, output logic [31:0] code_word);
            longint      segment;
            longint      length;
            logic [31:0] carrier;
            logic [30:0] rate;
            logic [63:0] total;
            longint      chip;
            segment = start_count;
            carrier = carrier_word;
            rate    = code_rate[30:0];
            theta   = carrier_phase;
            total   = {32'h0, code_phase};
            foreach (dumps[i]) begin
                if (dumps[i].end_count + CLOSURE_SAMPLES > count)
                    break;
                if (!dumps[i].contention_free || !dumps[i].exact)
                    return 0;
                length  = dumps[i].end_count + CLOSURE_SAMPLES - segment;
                theta   = theta + 32'(64'(carrier) * 64'(length));
                total   = total + 64'(rate) * 64'(length);
                carrier = dumps[i].carrier;
                rate    = dumps[i].code[30:0];
                segment = dumps[i].end_count + CLOSURE_SAMPLES;
            end
            length    = count + 1 - segment;
            theta     = theta + 32'(64'(carrier) * 64'(length));
            total     = total + 64'(rate) * 64'(length);
            chip      = longint'(total >> 32) % longint'(code_length);
            code_word = {14'(chip), total[31:14]};
            return 1;
        endfunction

        // --------------------------------------------------------------------
        // Record checks
        // --------------------------------------------------------------------

        function string check_inactive(longint count, logic [31:0] words [RECORD_WORDS]);
            if (words[0] !== {4'(channel), 28'h0})
                return $sformatf("word 0 %h, expected an inactive record %h", words[0], {4'(channel), 28'h0});
            for (int i = 1; i < RECORD_WORDS; i++) begin
                if (i == 2)
                    continue;
                if (words[i] !== 32'h0)
                    return $sformatf("word %0d %h, expected 0 in an inactive record", i, words[i]);
            end
            return "";
        endfunction

        function string check_common(longint count, logic [31:0] words [RECORD_WORDS]);
            if (words[0][31:28] !== 4'(channel) || words[0][27] !== 1'b1)
                return $sformatf("word 0 %h, expected channel %0d running", words[0], channel);
            if (lost_expected != 2 && words[0][26] !== 1'(lost_expected))
                return $sformatf("lost flag %0d, expected %0d", words[0][26], lost_expected);
            if (words[0][8] !== 1'b0)
                return $sformatf("reserved bit 8 of word 0 set (%h)", words[0]);
            if (words[1] !== 32'(count - start_count + 1))
                return $sformatf("word 1 (samples since start) %0d, expected %0d", words[1], count - start_count + 1);
            return "";
        endfunction

        function string check_plain(longint count, logic [31:0] words [RECORD_WORDS]);
            string       message;
            logic [31:0] theta;
            logic [31:0] code_word;
            message = check_common(count, words);
            if (message != "")
                return message;
            void'(nco_state(count, theta, code_word));
            if (words[3] !== theta)
                return $sformatf("word 3 (carrier phase) %h, expected %h", words[3], theta);
            if (words[4] !== code_word)
                return $sformatf("word 4 (code phase) %h, expected %h", words[4], code_word);
            if (words[5] !== carrier_word)
                return $sformatf("word 5 (carrier word) %h, expected %h", words[5], carrier_word);
            if (words[6] !== code_rate)
                return $sformatf("word 6 (code rate) %h, expected %h", words[6], code_rate);
            phases_checked++;
            return "";
        endfunction

        // Search state before the channel's first pass
        function period_t no_search();
            return '{end_count: start_count, best_pilot: 0, best_data: 0, flags: 0};
        endfunction

        // Index of the latest code period that ended by the count, -1 if none
        function int latest_period(longint count);
            int latest;
            latest = -1;
            foreach (periods[i]) begin
                if (periods[i].end_count > count)
                    break;
                latest = i;
            end
            return latest;
        endfunction

        // Search state that the lane used for the code period holding the
        // count: the results of the pass of the period before it
        function period_t search_in_use(longint count);
            int latest;
            latest = latest_period(count);
            if (latest <= 0)
                return no_search();
            return periods[latest - 1];
        endfunction

        // Search state after the latest pass that ended by the count; a pass
        // that may still run gives the state before it as well
        function void search_after(longint count, output period_t state, output period_t earlier);
            int latest;
            latest = latest_period(count);
            state  = (latest < 0) ? no_search() : periods[latest];
            earlier = state;
            if (latest >= 0 && count - periods[latest].end_count < SEARCH_SETTLE)
                earlier = (latest == 0) ? no_search() : periods[latest - 1];
        endfunction

        // Phases are compared only where the model's search inputs are exact.
        // The closure comes off the period end, because with no uncertain dump
        // the bound is the largest longint and adding to it would wrap.
        function bit search_exact(period_t state);
            return state.end_count - CLOSURE_SAMPLES < first_uncertain_end();
        endfunction

        function string search_mismatch(logic [31:0] word0, period_t state);
            bit frozen;
            frozen = state.flags[2] | state.flags[3];
            if (word0[25] !== state.flags[0] || word0[24] !== state.flags[1] || word0[21] !== frozen
                || (search_exact(state) && (word0[20:14] !== state.best_pilot || word0[13:9] !== state.best_data)))
                return $sformatf("word 0 %h: search fields (pilot %0d valid %0d, data %0d valid %0d, frozen %0d), expected pilot %0d valid %0d, data %0d valid %0d, frozen %0d from the pass ending at %0d",
                                 word0, word0[20:14], word0[25], word0[13:9], word0[24], word0[21],
                                 state.best_pilot, state.flags[0], state.best_data, state.flags[1], frozen,
                                 state.end_count);
            return "";
        endfunction

        // End of the first dump whose write-back time is uncertain
        function longint first_uncertain_end();
            foreach (dumps[i])
                if (!dumps[i].contention_free)
                    return dumps[i].end_count;
            return 64'h7FFF_FFFF_FFFF_FFFF;
        endfunction

        function string check_case(longint count, logic [31:0] words [RECORD_WORDS]);
            string       message;
            logic [31:0] theta;
            logic [31:0] code_word;
            int          latest_dump;
            int          applied;
            int          lock_count;
            int          lock_before;
            bit          data_bit;
            bit          data_bit_before;
            bit          lock_known;
            bit          lock_fuzzy;
            int          closure;
            logic [31:0] carrier_now;
            logic [31:0] code_now;
            logic [31:0] carrier_before;
            logic [31:0] code_before;
            bit          words_known;
            bit          words_fuzzy;

            if (count < start_count)
                return check_inactive(count, words);
            message = check_common(count, words);
            if (message != "")
                return message;

            // Latest dump, latest write-back, lock count
            latest_dump = -1;
            applied     = -1;
            lock_count      = lock_initial;
            lock_before     = lock_initial;
            data_bit        = data_bit_initial;
            data_bit_before = data_bit_initial;
            lock_known      = 1;
            lock_fuzzy  = 0;
            foreach (dumps[i]) begin
                if (dumps[i].end_count > count)
                    break;
                latest_dump = i;
                if (!dumps[i].exact)
                    lock_known = 0;
                lock_before     = lock_count;
                lock_count      = next_lock_count(lock_count, dumps[i].prompt_i, dumps[i].prompt_q,
                                                  dumps[i].pilot_valid, lock_threshold);
                data_bit_before = data_bit;
                data_bit        = dumps[i].data_bit;
                lock_fuzzy  = count < dumps[i].end_count + (dumps[i].contention_free ? CLOSURE_SAMPLES : CLOSURE_MOST);
                if (dumps[i].end_count + CLOSURE_SAMPLES <= count)
                    applied = i;
            end

            // Word 7, prompt of the latest dump
            if (latest_dump >= 0 && dumps[latest_dump].exact) begin
                if (words[7] !== {dumps[latest_dump].prompt_i, dumps[latest_dump].prompt_q})
                    return $sformatf("word 7 (pilot prompt) %h, expected %h from the dump ending at %0d",
                                     words[7], {dumps[latest_dump].prompt_i, dumps[latest_dump].prompt_q},
                                     dumps[latest_dump].end_count);
                prompts_checked++;
                prompt_seen[latest_dump] = 1;
            end else if (latest_dump < 0 && words[7] !== 32'h0)
                return $sformatf("word 7 (pilot prompt) %h before the first dump since the start at %0d, expected 0",
                                 words[7], start_count);

            // Lock and data bit, taken before the engine handles a dump ending at the snapshot
            if (lock_known) begin
                if (words[0][23] != (lock_count >= 8) && !(lock_fuzzy && words[0][23] == (lock_before >= 8)))
                    return $sformatf("lock %0d, expected %0d (lock count %0d)", words[0][23], lock_count >= 8, lock_count);
                if (words[0][22] != data_bit && !(lock_fuzzy && words[0][22] == data_bit_before))
                    return $sformatf("data bit %0d, expected %0d", words[0][22], data_bit);
            end

            // Words 5 and 6, the words in use
            words_known    = 1;
            words_fuzzy    = 0;
            carrier_now    = carrier_word;
            code_now       = code_rate;
            carrier_before = carrier_word;
            code_before    = code_rate;
            if (applied >= 0) begin
                words_known = dumps[applied].exact;
                carrier_now = dumps[applied].carrier;
                code_now    = {1'b0, dumps[applied].code[30:0]};
                if (!dumps[applied].contention_free && count < dumps[applied].end_count + CLOSURE_MOST) begin
                    words_fuzzy = 1;
                    if (applied > 0) begin
                        words_known    = words_known && dumps[applied - 1].exact;
                        carrier_before = dumps[applied - 1].carrier;
                        code_before    = {1'b0, dumps[applied - 1].code[30:0]};
                    end
                end
            end
            if (words_known) begin
                if (!((words[5] === carrier_now && words[6] === code_now)
                      || (words_fuzzy && words[5] === carrier_before && words[6] === code_before)))
                    return $sformatf("words 5/6 (words in use) %h %h, expected %h %h", words[5], words[6],
                                     carrier_now, code_now);
            end

            // Words 3 and 4, carrier and code phase
            if (nco_state(count, theta, code_word)) begin
                if (words[3] !== theta)
                    return $sformatf("word 3 (carrier phase) %h, expected %h", words[3], theta);
                if (words[4] !== code_word)
                    return $sformatf("word 4 (code phase) %h, expected %h", words[4], code_word);
                phases_checked++;
            end

            // Closure of the latest loop update
            if (applied >= 0) begin
                closure = int'(words[0][7:0]);
                if (dumps[applied].contention_free) begin
                    if (closure != CLOSURE_SAMPLES)
                        return $sformatf("closure %0d samples after a contention-free dump, expected %0d",
                                         closure, CLOSURE_SAMPLES);
                    if (closure > closure_free_most)
                        closure_free_most = closure;
                end else if (count >= dumps[applied].end_count + CLOSURE_MOST) begin
                    if (closure < CLOSURE_SAMPLES || closure > CLOSURE_MOST)
                        return $sformatf("closure %0d samples, outside %0d to %0d", closure,
                                         CLOSURE_SAMPLES, CLOSURE_MOST);
                    closure_seen[dumps[applied].end_count] = closure;
                end
            end

            // Search: best phases, valid and frozen flags
            message = search_mismatch(words[0], search_in_use(count));
            if (message != "")
                return message;
            searches_checked++;
            return "";
        endfunction

        // --------------------------------------------------------------------
        // Register views while the channel runs
        // --------------------------------------------------------------------

        // Words in use at the count; 0 when a write-back time or value is uncertain there
        function bit words_at(longint count, output logic [31:0] carrier, output logic [31:0] code);
            carrier = carrier_word;
            code    = code_rate;
            if (kind != SESSION_CASE)
                return 1;
            foreach (dumps[i]) begin
                if (dumps[i].end_count + CLOSURE_SAMPLES > count) begin
                    if (!dumps[i].contention_free && dumps[i].end_count <= count)
                        return 0;
                    break;
                end
                if (!dumps[i].exact)
                    return 0;
                if (!dumps[i].contention_free && count < dumps[i].end_count + CLOSURE_MOST)
                    return 0;
                carrier = dumps[i].carrier;
                code    = {1'b0, dumps[i].code[30:0]};
            end
            return 1;
        endfunction

        // LIVE_CARRIER or LIVE_CODE fetched at a count from low to high
        function string check_live(longint low, longint high, logic [31:0] value, bit is_code, output bit checked);
            logic [31:0] carrier_low;
            logic [31:0] code_low;
            logic [31:0] carrier_high;
            logic [31:0] code_high;
            logic [31:0] expected;
            checked = 0;
            if (low < start_count || high > last_count)
                return "";
            if (!words_at(low, carrier_low, code_low) || !words_at(high, carrier_high, code_high))
                return "";
            if (carrier_low !== carrier_high || code_low !== code_high)
                return "";
            checked  = 1;
            if (dumps.size() > 0 && low >= dumps[0].end_count + CLOSURE_SAMPLES)
                lives_after_dump++;
            expected = is_code ? code_low : carrier_low;
            if (value !== expected)
                return $sformatf("%s %h at count %0d to %0d, expected %h", is_code ? "LIVE_CODE" : "LIVE_CARRIER",
                                 value, low, high, expected);
            return "";
        endfunction

        // SEARCH_STATUS fetched at a count from low to high
        function string check_search_status(longint low, longint high, logic [31:0] status, output bit checked);
            period_t     state;
            period_t     earlier;
            period_t     unused;
            logic [15:0] expected;
            logic [15:0] passing;
            logic [15:0] other;
            bit          before_end;
            int          lock_count;
            bit          data_bit;
            bit          known;
            checked = 0;
            if (kind != SESSION_CASE || low < start_count || high > last_count)
                return "";
            search_after(high, state, unused);
            search_after(low, unused, earlier);
            expected = {state.flags[3], state.flags[2], state.flags[1], state.best_data, state.flags[0],
                        state.best_pilot};
            passing  = {earlier.flags[3], earlier.flags[2], state.flags[1], earlier.best_data, state.flags[0],
                        earlier.best_pilot};
            other    = {earlier.flags[3], earlier.flags[2], earlier.flags[1], earlier.best_data, earlier.flags[0],
                        earlier.best_pilot};
            if (!search_exact(state) || !search_exact(earlier)) begin
                expected = expected & 16'hE080;
                passing  = passing & 16'hE080;
                other    = other & 16'hE080;
                status   = status & 32'hFFFF_E080;
            end

            // The valid flags change at the period end, the phases and frozen
            // flags when its pass scores, so the state before the period
            // end is allowed only if the read can have come before it
            before_end = low < state.end_count + SEARCH_PERIOD_LAG;
            checked    = 1;
            if (status[15:0] !== expected && status[15:0] !== passing && !(before_end && status[15:0] === other))
                return $sformatf("SEARCH_STATUS %h at count %0d to %0d, expected %h, or %h while a pass runs%s",
                                 status, low, high, expected, passing,
                                 before_end ? $sformatf(", or %h before the period end", other) : "");

            // Lock and data bit after every dump whose engine update has surely landed
            lock_count = lock_initial;
            data_bit   = data_bit_initial;
            known      = 1;
            foreach (dumps[i]) begin
                if (dumps[i].end_count > low - CLOSURE_MOST && dumps[i].end_count <= high)
                    return "";
                if (dumps[i].end_count > high)
                    break;
                if (!dumps[i].exact)
                    known = 0;
                lock_count = next_lock_count(lock_count, dumps[i].prompt_i, dumps[i].prompt_q,
                                             dumps[i].pilot_valid, lock_threshold);
                data_bit   = dumps[i].data_bit;
            end
            if (known && (status[16] !== (lock_count >= 8) || status[17] !== data_bit))
                return $sformatf("SEARCH_STATUS %h at count %0d to %0d: lock %0d and data bit %0d, expected %0d and %0d",
                                 status, low, high, status[16], status[17], lock_count >= 8, data_bit);
            return "";
        endfunction

        function string check(longint count, logic [31:0] words [RECORD_WORDS]);
            string message;
            case (kind)
                SESSION_INACTIVE:
                    message = check_inactive(count, words);
                SESSION_PLAIN:
                    message = (count < start_count) ? check_inactive(count, words) : check_plain(count, words);
                SESSION_CASE:
                    message = (count > last_count) ? "" : check_case(count, words);
                default:
                    message = "";
            endcase
            if (message == "" && kind != SESSION_IGNORE && count <= last_count) begin
                records_checked++;
                if (count > latest_checked)
                    latest_checked = count;
            end
            return message;
        endfunction
    endclass

    // ========================================================================
    // Record scoreboard
    // ========================================================================

    class record_checker;
        channel_session sessions [CHANNELS][$];
        int             errors;
        int             channel_errors [CHANNELS];
        int             streams_checked;
        longint         previous_count;
        bit             sequence_open;
        longint         epoch_length;
        longint         epoch_length_next;
        bit             epoch_change_pending;
        bit             gap_allowed;
        bit             sequence_checked;

        function new();
            errors               = 0;
            channel_errors       = '{default: 0};
            streams_checked      = 0;
            previous_count       = 0;
            sequence_open        = 0;
            epoch_length         = EPOCH_DEFAULT;
            epoch_length_next    = EPOCH_DEFAULT;
            epoch_change_pending = 0;
            gap_allowed          = 0;
            sequence_checked     = 1;
            clear_sessions();
        endfunction

        // The run ends at its first error, so that a failing run costs
        // little time when many are repeated
        function void report(string message);
            errors++;
            $display("ERROR: %0.1f ns: %s", $realtime, message);
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        endfunction

        // A new session from an epoch count on; the previous one may still
        // hold until fuzzy_until. Verilator 5.046 keeps only the latest
        // element when push_back acts on one queue of this array in place,
        // so each queue is copied, extended and written back.
        function void clear_sessions();
            channel_session session;
            channel_session list[$];
            for (int c = 0; c < CHANNELS; c++) begin
                session = new(c, SESSION_IGNORE, 0);
                list.delete();
                list.push_back(session);
                sessions[c] = list;
            end
        endfunction

        function void add(channel_session session);
            channel_session list[$];
            list = sessions[session.channel];
            list.push_back(session);
            sessions[session.channel] = list;
        endfunction

        function channel_session current(int channel);
            return sessions[channel][sessions[channel].size() - 1];
        endfunction

        // Restarts the epoch sequence, after a chip reset or when the length is rewritten
        function void restart_sequence(longint length);
            sequence_open        = 0;
            epoch_length         = length;
            epoch_change_pending = 0;
        endfunction

        // The next step may span several epochs, after a core reset or a BIST run
        function void allow_gap();
            gap_allowed = 1;
        endfunction

        function void change_epoch_length(longint length);
            epoch_length_next    = length;
            epoch_change_pending = (length != epoch_length);
        endfunction

        function void check_stream(record_stream stream);
            longint count;
            longint step;
            int     index;
            string  message;
            string  other;
            count = longint'(stream.epoch_count());
            streams_checked++;

            // Epoch sequence
            if (sequence_open && sequence_checked) begin
                step = (count - previous_count) & 64'hFFFF_FFFF;
                if (epoch_change_pending && step == epoch_length_next) begin
                    epoch_length         = epoch_length_next;
                    epoch_change_pending = 0;
                end else if (step == epoch_length)
                    ;
                else if (gap_allowed && step > 0 && step % epoch_length == 0)
                    gap_allowed = 0;
                else
                    report($sformatf("epoch ending at count %0d follows %0d by %0d samples, expected %0d",
                                     count, previous_count, step, epoch_length));
            end
            previous_count = count;
            sequence_open  = 1;

            // Records
            for (int c = 0; c < CHANNELS; c++) begin
                if (stream.words[c][2] !== 32'(count)) begin
                    report($sformatf("channel %0d record word 2 %0d, expected the stream's epoch count %0d",
                                     c, stream.words[c][2], count));
                    continue;
                end
                index = -1;
                foreach (sessions[c][i])
                    if (sessions[c][i].from_count <= count)
                        index = i;
                if (index < 0)
                    continue;
                message = sessions[c][index].check(count, stream.words[c]);
                if (message != "" && index > 0 && count <= sessions[c][index].fuzzy_until) begin
                    other = sessions[c][index - 1].check(count, stream.words[c]);
                    if (other == "")
                        message = "";
                    else
                        message = {message, "; for the session before: ", other};
                end
                if (message != "") begin
                    channel_errors[c]++;
                    report($sformatf("channel %0d epoch count %0d: %s", c, count, message));
                end
            end
        endfunction
    endclass

endpackage
