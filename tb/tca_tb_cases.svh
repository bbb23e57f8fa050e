// ============================================================================
// tca_tb_cases.svh: model case loading, hand-over and stream placement
// ============================================================================

// ============================================================================
// Case files
// ============================================================================

function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
        return 0;
    $fclose(descriptor);
    return 1;
endfunction

task automatic load_case(string name, output bit loaded);
    string folder;
    string key;
    int    value;
    int    descriptor;
    int    fields;
    string parts [5] = '{"meta.txt", "writes.hex", "starts.hex", "dumps.hex", "search.hex"};
    folder = {"tests/cases/", name, "/"};
    loaded = 0;
    foreach (parts[i])
        if (!file_exists({folder, parts[i]})) begin
            fail($sformatf("case %s: %s%s is missing", name, folder, parts[i]));
            return;
        end
    if (!file_exists({folder, "samples.hex"})) begin
        fail($sformatf("case %s: samples.hex is missing", name));
        return;
    end

    // Settings
    meta.delete();
    descriptor = $fopen({folder, "meta.txt"}, "r");
    while (!$feof(descriptor)) begin
        fields = $fscanf(descriptor, "%s %d\n", key, value);
        if (fields == 2)
            meta[key] = value;
    end
    $fclose(descriptor);
    if (!meta.exists("samples") || meta["samples"] > CASE_SAMPLES_MOST || meta["samples"] < 1) begin
        fail($sformatf("case %s: sample count missing or above %0d", name, CASE_SAMPLES_MOST));
        return;
    end

    // Tables, each ended by all ones
    foreach (case_writes[i])
        case_writes[i] = '1;
    foreach (case_starts[i])
        case_starts[i] = '1;
    foreach (case_dumps[i])
        case_dumps[i] = '1;
    foreach (case_periods[i])
        case_periods[i] = '1;
    $readmemh({folder, "writes.hex"}, case_writes);
    $readmemh({folder, "starts.hex"}, case_starts);
    $readmemh({folder, "dumps.hex"}, case_dumps);
    $readmemh({folder, "search.hex"}, case_periods);
    $readmemh({folder, "samples.hex"}, case_sample_memory, 0, meta["samples"] - 1);
    case_name         = name;
    case_sample_count = meta["samples"];
    loaded            = 1;
endtask

// ============================================================================
// Case hand-over and run
// ============================================================================

typedef struct {
    int     channel;
    longint start;
    int     first_write;
    int     write_count;
    longint stop_due;
    int     previous;
    longint next_start;
} case_run_t;

case_run_t case_run_list[$];

// Runs of the loaded case and their channel write blocks, in file order
task automatic parse_case_runs(output bit parsed);
    case_run_t run;
    int        block_channel;
    int        run_index;
    parsed = 0;
    case_run_list.delete();
    case_write_count = 0;
    while (case_write_count < $size(case_writes) && case_writes[case_write_count] !== '1)
        case_write_count++;
    for (int i = 0; i < $size(case_starts) && case_starts[i] !== '1; i++) begin
        run.channel     = int'(case_starts[i][39:32]);
        run.start       = longint'(case_starts[i][31:0]);
        run.first_write = -1;
        run.write_count = 0;
        run.stop_due    = -1;
        run.previous    = -1;
        run.next_start  = 64'h7FFF_FFFF_FFFF_FFFF;
        if (case_run_list.size() > 0 && run.start < case_run_list[case_run_list.size() - 1].start) begin
            fail($sformatf("case %s: starts are not in time order", case_name));
            return;
        end
        foreach (case_run_list[j])
            if (case_run_list[j].channel == run.channel)
                run.previous = j;
        if (run.previous >= 0)
            case_run_list[run.previous].next_start = run.start;
        case_run_list.push_back(run);
    end
    // Every group of channel writes begins with the channel's CONFIG write
    run_index = -1;
    for (int i = 0; i < case_write_count; i++) begin
        if (case_writes[i][47:32] < 16'h0100)
            continue;
        block_channel = int'((case_writes[i][47:32] - CHANNEL_BASE) / CHANNEL_STRIDE);
        if (case_writes[i][38:32] == CH_CONFIG) begin
            run_index++;
            if (run_index >= case_run_list.size() || case_run_list[run_index].channel != block_channel) begin
                fail($sformatf("case %s: write group %0d for channel %0d has no matching start", case_name,
                               run_index, block_channel));
                return;
            end
            case_run_list[run_index].first_write = i;
        end else if (run_index < 0 || case_run_list[run_index].channel != block_channel) begin
            fail($sformatf("case %s: write %0d for channel %0d outside its group", case_name, i, block_channel));
            return;
        end
        case_run_list[run_index].write_count++;
    end
    if (run_index != case_run_list.size() - 1) begin
        fail($sformatf("case %s: %0d write groups for %0d starts", case_name, run_index + 1, case_run_list.size()));
        return;
    end
    parsed = 1;
endtask

task automatic write_run_block(int r);
    for (int i = case_run_list[r].first_write; i < case_run_list[r].first_write + case_run_list[r].write_count; i++)
        reg_write_new(case_writes[i][47:32], case_writes[i][31:0]);
endtask

// The session of run r with the stream placed at offset, ending at case index stream_end
function automatic channel_session build_session(int r, longint offset, longint stream_end);
    channel_session session;
    logic [31:0]    values [bit [15:0]];
    longint         end_index;
    longint         latest_end;
    longint         next_period;
    longint         fastest;
    case_run_t      run;
    run     = case_run_list[r];
    session = new(run.channel, SESSION_CASE, 0);
    session.start_count    = run.start + offset;
    session.lock_threshold = meta["lock_threshold"];

    // Register values as the model sees them, block after block
    foreach (case_run_list[j])
        if (j <= r && case_run_list[j].channel == run.channel)
            for (int i = case_run_list[j].first_write; i < case_run_list[j].first_write + case_run_list[j].write_count; i++)
                values[case_writes[i][47:32] & 16'h007F] = stored_value(case_writes[i][47:32], case_writes[i][31:0]);
    session.set_handover(values.exists(CH_CARRIER_WORD)  ? values[CH_CARRIER_WORD]  : 32'h0,
                         values.exists(CH_CARRIER_PHASE) ? values[CH_CARRIER_PHASE] : 32'h0,
                         values.exists(CH_CODE_RATE)     ? values[CH_CODE_RATE]     : 32'h4000_0000,
                         values.exists(CH_CODE_PHASE)    ? values[CH_CODE_PHASE]    : 32'h0,
                         values.exists(CH_CODE_LENGTH)   ? int'(values[CH_CODE_LENGTH]) : 10230);
    session.lock_initial     = values.exists(CH_LOOP_INIT) ? int'(values[CH_LOOP_INIT][20:17]) : 0;
    session.data_bit_initial = values.exists(CH_LOOP_INIT) ? values[CH_LOOP_INIT][16] : 1'b0;

    // Dumps and period ends of this run
    latest_end = -1;
    fastest    = longint'(session.code_rate);
    for (int i = 0; i < $size(case_dumps) && case_dumps[i] !== '1; i++) begin
        end_index = longint'(case_dumps[i][135:104]);
        if (int'(case_dumps[i][143:136]) != run.channel || end_index < run.start || end_index >= run.next_start)
            continue;
        session.dumps.push_back('{end_count:       end_index + offset,
                                  pilot_valid:     case_dumps[i][96],
                                  exact:           case_dumps[i][98],
                                  contention_free: case_dumps[i][97],
                                  data_bit:        case_dumps[i][99],
                                  prompt_i:        case_dumps[i][95:80],
                                  prompt_q:        case_dumps[i][79:64],
                                  carrier:         case_dumps[i][63:32],
                                  code:            case_dumps[i][31:0]});
        if (longint'(case_dumps[i][30:0]) > fastest)
            fastest = longint'(case_dumps[i][30:0]);
        latest_end = end_index;
    end
    next_period = -1;
    latest_end  = (latest_end < 0) ? run.start : latest_end;
    for (int i = 0; i < $size(case_periods) && case_periods[i] !== '1; i++) begin
        end_index = longint'(case_periods[i][55:24]);
        if (int'(case_periods[i][63:56]) != run.channel || end_index < run.start || end_index >= run.next_start)
            continue;
        if (end_index >= stream_end) begin
            if (next_period < 0)
                next_period = end_index;
            continue;
        end
        session.periods.push_back('{end_count:  end_index + offset,
                                    best_pilot: case_periods[i][22:16],
                                    flags:      case_periods[i][11:8],
                                    best_data:  case_periods[i][4:0]});
    end
    case_run_list[r].stop_due = latest_end + CLOSURE_MOST + 8;

    // Records stay predictable after the stream until the next code period ends
    if (next_period < 0) begin
        next_period = (session.periods.size() > 0) ? session.periods[session.periods.size() - 1].end_count - offset
                                                   : run.start;
        next_period += ((longint'(session.code_length) << 32) / (fastest + 1)) * 9 / 10;
    end
    session.last_count = offset + ((next_period > stream_end) ? next_period - 1 : stream_end - 1);
    return session;
endfunction

// Stream placement that leaves two transfers of about 120 samples per start
function automatic longint case_lead(int first, int last);
    longint lead;
    lead = 8;
    for (int r = first; r <= last; r++)
        if (case_run_list[r].previous < 0 || r == first)
            if ((r - first + 1) * 250 + 64 - case_run_list[r].start > lead)
                lead = (r - first + 1) * 250 + 64 - case_run_list[r].start;
    return lead;
endfunction

task automatic start_run(int r, channel_session session, longint offset, int phase);
    reg_write(channel_address(case_run_list[r].channel, CH_START_SAMPLE), 32'(case_run_list[r].start + offset));
    if (case_first_launch + case_run_list[r].start - launch_count < START_LEAD_MINIMUM + 140)
        fail($sformatf("case %s: the bench reached the start of run %0d too late", case_name, r));
    spi_phase_ps = (phase % 6) * clk_period_ps + (phase * 1357) % clk_period_ps;
    channel_command(case_run_list[r].channel, COMMAND_START);
    spi_phase_ps = 0;
endtask

// Global settings, and unless interleaved the first group of every channel
task automatic write_case_setup(bit interleaved);
    for (int i = 0; i < case_write_count; i++)
        if (case_writes[i][47:32] < 16'h0100) begin
            reg_write_new(case_writes[i][47:32], case_writes[i][31:0]);
            if (case_writes[i][47:32] == REG_EPOCH_LENGTH)
                scoreboard.change_epoch_length(longint'(stored_value(REG_EPOCH_LENGTH, case_writes[i][31:0])));
        end
    if (!interleaved)
        foreach (case_run_list[r])
            if (case_run_list[r].previous < 0)
                write_run_block(r);
endtask

// Transfers that a group costs after a chip reset: writes of reset values are left out
function automatic int group_transfers(int r);
    int count;
    count = 0;
    for (int i = case_run_list[r].first_write; i < case_run_list[r].first_write + case_run_list[r].write_count; i++)
        if (stored_value(case_writes[i][47:32], case_writes[i][31:0]) != reset_value(case_writes[i][47:32]))
            count++;
    return count;
endfunction

// Stream placement that leaves 125 samples per transfer when each first
// group is written just before its start
function automatic longint case_lead_interleaved();
    longint lead;
    longint spent;
    lead  = 8;
    spent = 64;
    foreach (case_run_list[r])
        if (case_run_list[r].previous < 0) begin
            spent += 125 * (group_transfers(r) + 2);
            if (spent - case_run_list[r].start > lead)
                lead = spent - case_run_list[r].start;
        end
    return lead;
endfunction

// Runs a case: global writes, channel groups, starts, stops between runs of
// one channel, and the sample stream up to sample_limit or to the count
// end_count. The stream is placed so that the first start falls on
// first_start, or as soon as the writes allow. Interleaved, each first group
// is written just before its start, else every first group comes before the
// first start. The COMMAND.start of run r is delayed by r clk cycles and a
// fraction, so the starts land at different phases of the sample cadence.
longint case_offset = 0;
longint case_limit  = 0;

task automatic run_case(string name, int sample_limit = 0, longint first_start = -1, longint end_count = -1,
                        bit interleaved = 0, bit finish = 1);
    bit             loaded;
    longint         offset;
    longint         wait_until;
    longint         high;
    longint         earliest;
    channel_session sessions[$];

    load_case(name, loaded);
    if (!loaded)
        return;
    parse_case_runs(loaded);
    if (!loaded)
        return;
    if (sample_limit == 0 || sample_limit > case_sample_count)
        sample_limit = case_sample_count;
    if (!map_valid)
        map_samples();
    write_case_setup(interleaved);

    // Stream placement and sessions
    earliest          = launch_count + (interleaved ? case_lead_interleaved() : case_lead(0, case_run_list.size() - 1));
    case_first_launch = launch_of_count(first_start) - case_run_list[0].start;
    if (first_start < 0 || case_first_launch < earliest)
        case_first_launch = earliest;
    offset            = map_count + case_first_launch - map_launch;
    if (end_count >= 0 && end_count - offset < sample_limit)
        sample_limit = int'(end_count - offset);
    case_stream_end   = case_first_launch + sample_limit;
    sample_source     = SOURCE_CASE;
    foreach (case_run_list[r])
        sessions.push_back(build_session(r, offset, sample_limit));
    case_sessions = sessions;
    if (first_start >= 0)
        case_traffic_until(case_first_launch - case_lead(0, case_run_list.size() - 1));

    // Starts and stops in time order
    foreach (case_run_list[r]) begin
        if (case_run_list[r].previous >= 0) begin
            wait_until = case_first_launch + case_run_list[case_run_list[r].previous].stop_due + 8;
            case_traffic_until(wait_until);
            channel_command(case_run_list[r].channel, COMMAND_STOP);
            high = count_now();
            sessions[case_run_list[r].previous].last_count = high;
            sessions[r].from_count  = high - 32;
            sessions[r].fuzzy_until = high;
            write_run_block(r);
        end else begin
            if (interleaved)
                write_run_block(r);
            sessions[r].from_count = count_now();
        end
        scoreboard.add(sessions[r]);
        start_run(r, sessions[r], offset, r);
    end
    $display("case %s: offset %0d, first start at count %0d", name, offset, case_run_list[0].start + offset);
    case_offset = offset;
    case_limit  = sample_limit;
    if (finish)
        finish_case();
endtask

// Streams the running case to its end and waits for the first record after it
task automatic finish_case();
    case_traffic_until(case_stream_end);
    while (scoreboard.previous_count < case_offset + case_limit - 1)
        wait_streams(1);
endtask

// Restarts run r of the loaded case on its channel, with its global and
// channel registers written again where they changed since, and the stream
// placed so that the start comes soon; runs it for length samples.
task automatic restart_run(int r, int phase, longint length);
    longint         offset;
    longint         high;
    channel_session session;
    channel_command(case_run_list[r].channel, COMMAND_STOP);
    high = count_now();
    for (int i = 0; i < case_write_count; i++)
        if (case_writes[i][47:32] < 16'h0100 && case_writes[i][47:32] != REG_EPOCH_LENGTH)
            reg_write_new(case_writes[i][47:32], case_writes[i][31:0]);
    for (int j = 0; j <= r; j++)
        if (case_run_list[j].channel == case_run_list[r].channel)
            write_run_block(j);
    case_first_launch = launch_count + 450 - case_run_list[r].start;
    case_stream_end   = case_first_launch + case_run_list[r].start + length;
    offset            = map_count + case_first_launch - map_launch;
    sample_source     = SOURCE_CASE;
    session = build_session(r, offset, case_run_list[r].start + length);
    session.from_count  = high - 32;
    session.fuzzy_until = high;
    scoreboard.add(session);
    start_run(r, session, offset, phase);
    case_sessions.delete();
    case_sessions.push_back(session);
    case_traffic_until(case_stream_end);
    while (scoreboard.previous_count < offset + case_run_list[r].start + length - 1)
        wait_streams(1);
endtask

// Counts at which the latest read reached the core: the sample then read
// is at most the latest launched one and lags it by the fill of the crossing
function automatic longint fetch_low();
    return spi_job_fetch - 16;
endfunction

function automatic longint fetch_high();
    return spi_job_fetch + 1;
endfunction

// Register views of the running case sessions, one read a turn
int traffic_turn = 0;

task automatic case_traffic_read();
    bit [31:0]      data;
    bit             checked;
    string          message;
    channel_session session;
    int             pick;
    int             view;
    session = null;
    pick    = -1;
    view    = 0;
    // A session past its first write-back without a view after it comes
    // first, then the one with the fewest views; each session cycles
    // through its carrier word, code word and search status
    if (traffic_turn % 6 >= 2 && traffic_turn % 6 <= 4) begin
        foreach (case_sessions[i])
            if (case_sessions[i].kind == SESSION_CASE && count_now() > case_sessions[i].start_count + 16
                && count_now() < case_sessions[i].last_count - 200) begin
                if (pick < 0 || case_sessions[i].views_tried < case_sessions[pick].views_tried)
                    pick = i;
                if (case_sessions[i].lives_after_dump == 0 && case_sessions[i].dumps.size() > 0
                    && count_now() > case_sessions[i].dumps[0].end_count + CLOSURE_MOST + 24) begin
                    pick = i;
                    break;
                end
            end
        if (pick >= 0) begin
            session = case_sessions[pick];
            view    = session.views_tried % 3;
            session.views_tried++;
            if (session.lives_after_dump == 0 && session.dumps.size() > 0
                && count_now() > session.dumps[0].end_count + CLOSURE_MOST + 24)
                view = session.views_tried % 2;
        end
    end
    case (traffic_turn % 6)
        0: begin
            reg_read(REG_SAMPLE_COUNT, data);
            if (map_valid && (longint'(data) < fetch_low() || longint'(data) > fetch_high()))
                fail($sformatf("SAMPLE_COUNT %0d, expected from %0d to %0d", data, fetch_low(), fetch_high()));
        end
        1: begin
            if (fifo_watch)
                reg_expect(REG_STATUS, 32'h4, "STATUS while a case runs", 32'h7);
            else
                reg_read(REG_STATUS, data);
        end
        2, 3, 4: begin
            if (session == null)
                reg_read(REG_CHANNEL_STATE, data);
            else if (view < 2) begin
                reg_read(channel_address(session.channel, (view == 1) ? CH_LIVE_CODE : CH_LIVE_CARRIER), data);
                message = session.check_live(fetch_low(), fetch_high(), data, view == 1, checked);
                if (message != "")
                    fail($sformatf("channel %0d: %s", session.channel, message));
                if (checked)
                    session.lives_checked++;
            end else begin
                reg_read(channel_address(session.channel, CH_SEARCH_STATUS), data);
                message = session.check_search_status(fetch_low(), fetch_high(), data, checked);
                if (message != "")
                    fail($sformatf("channel %0d: %s", session.channel, message));
                if (checked)
                    session.statuses_checked++;
            end
        end
        default: begin
            if (case_traffic_writes) begin
                reg_write(REG_SCRATCH, traffic_turn[3] ? 32'hAAAA_AAAA : 32'h5555_5555);
                reg_expect(REG_SCRATCH, traffic_turn[3] ? 32'hAAAA_AAAA : 32'h5555_5555, "SCRATCH while a case runs");
            end
            reg_read(REG_CHANNEL_STATE, data);
            foreach (case_sessions[i])
                if (fetch_low() > case_sessions[i].start_count + 2 && fetch_high() < case_sessions[i].last_count
                    && case_sessions[i].kind != SESSION_INACTIVE
                    && channel_state(data, case_sessions[i].channel) != STATE_RUNNING)
                    fail($sformatf("CHANNEL_STATE %h: channel %0d not running at count %0d", data,
                                   case_sessions[i].channel, fetch_low()));
        end
    endcase
    traffic_turn++;
endtask

// Waits for the stream to reach a launch index, with register reads of the
// running case meanwhile
task automatic case_traffic_until(longint launch_index);
    while (launch_count < launch_index - 150) begin
        if (!case_traffic)
            break;
        case_traffic_read();
    end
    wait_launch(launch_index);
endtask

// Summary of the case just run. A session that lasts into the records must
// have records and prompts checked, and one that ends within the first
// epoch register views of its words in use.
task automatic case_summary(int prompts_least = 1);
    foreach (case_sessions[i]) begin
        $display("case %s channel %0d start %0d: records %0d, prompts %0d, phases %0d, searches %0d, live words %0d (%0d after a dump), search status %0d, closure %0d",
                 case_name, case_sessions[i].channel, case_sessions[i].start_count, case_sessions[i].records_checked,
                 case_sessions[i].prompts_checked, case_sessions[i].phases_checked,
                 case_sessions[i].searches_checked, case_sessions[i].lives_checked,
                 case_sessions[i].lives_after_dump, case_sessions[i].statuses_checked,
                 case_sessions[i].closure_free_most);
        if (case_sessions[i].last_count > first_epoch_end() + 64) begin
            if (case_sessions[i].searches_checked == 0)
                fail($sformatf("case %s channel %0d: no running record was checked", case_name,
                               case_sessions[i].channel));
            if (case_sessions[i].dumps.size() > 0 && case_sessions[i].prompts_checked < prompts_least)
                fail($sformatf("case %s channel %0d: %0d prompts checked, expected at least %0d", case_name,
                               case_sessions[i].channel, case_sessions[i].prompts_checked, prompts_least));
        end else if (case_sessions[i].lives_checked == 0)
            fail($sformatf("case %s channel %0d start %0d: no register view of its words was checked", case_name,
                           case_sessions[i].channel, case_sessions[i].start_count));
    end
endtask

// Stops the given channels and expects inactive records from then on
task automatic stop_channels(int first = 0, int last = CHANNELS - 1);
    channel_session session;
    longint         now;
    for (int c = first; c <= last; c++) begin
        channel_command(c, COMMAND_STOP);
        now     = count_now();
        session = new(c, SESSION_INACTIVE, now - 32);
        session.fuzzy_until = now;
        scoreboard.add(session);
    end
endtask
