// ============================================================================
// tca_tb_tracking.svh: tracking runs against the model's cases
// ============================================================================

// Case lengths. The first epoch after a chip reset is 40,920 samples
// whatever EPOCH_LENGTH holds, so the hand-over case fills it and the
// workload and virus cases follow on short epochs. The workload length
// leaves every channel at least 12 checked prompts after its start.
localparam int     WORKLOAD_LENGTH = 7_300;
localparam int     VIRUS_LENGTH    = 6_400;
localparam longint HANDOVER_END    = 41_300;

// ============================================================================
// Figures from the records
// ============================================================================

// Channel-samples per lane per 1000 clk cycles between the first and the
// last stream in which every channel of the case runs
task automatic report_throughput();
    record_stream first;
    record_stream last;
    longint       from;
    longint       to;
    longint       count;
    longint       samples;
    longint       cycles;
    longint       figure;
    from = 0;
    to   = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (case_sessions[i]) begin
        if (case_sessions[i].start_count > from)
            from = case_sessions[i].start_count;
        if (case_sessions[i].last_count < to)
            to = case_sessions[i].last_count;
    end
    foreach (stream_history[i]) begin
        count = longint'(stream_history[i].epoch_count());
        if (count > from && count <= to) begin
            if (first == null)
                first = stream_history[i];
            last = stream_history[i];
        end
    end
    if (first == null || first == last) begin
        fail("throughput: fewer than two streams with every channel running");
        return;
    end
    samples = 0;
    for (int c = 0; c < CHANNELS; c++)
        samples += longint'(last.words[c][1]) - longint'(first.words[c][1]);
    cycles = last.strobe_cycle - first.strobe_cycle;
    figure = (1000 * samples + LANES * cycles / 2) / (LANES * cycles);
    $display("throughput: %0d channel-samples in %0d cycles from count %0d to %0d", samples, cycles,
             first.epoch_count(), last.epoch_count());
    $display("FIGURE lane_samples_per_kcycle %0d", figure);
    $display("FIGURE workload_window_start_ns %0d", longint'(first.strobe_time));
    $display("FIGURE workload_window_end_ns %0d", longint'(last.strobe_time));
    if (figure != 1000)
        fail($sformatf("throughput %0d channel-samples per lane per 1000 cycles, expected 1000", figure));
endtask

// Longest contention-free closure of the running case, in samples
function automatic int closure_most();
    int most;
    most = 0;
    foreach (case_sessions[i])
        if (case_sessions[i].closure_free_most > most)
            most = case_sessions[i].closure_free_most;
    return most;
endfunction

// Longest contention-free closure that the records gave, in clk cycles,
// counting an earlier case's longest in samples
task automatic report_closure(bit required, int earlier = 0);
    int most;
    most = closure_most();
    if (earlier > most)
        most = earlier;
    if (most == 0) begin
        if (required)
            fail("no record gave the closure of a contention-free loop update");
        return;
    end
    $display("FIGURE loop_closure_cycles %0d", 3 * most);
    if (3 * most > 40)
        fail($sformatf("loop closure %0d cycles without contention, above 40", 3 * most));
endtask

// ============================================================================
// workload: every channel tracking and searching
// ============================================================================

// The hand-over case fills the first epoch, and the workload case follows
// on short epochs. The SPI shift resets touch only SCRATCH and ID, so they
// run beside the workload case.
task automatic test_workload();
    int handover_most;
    watchdog_ns = 2_200_000;
    chip_reset();
    case_traffic = 1;
    run_case("handover_codes", 0, -1, HANDOVER_END, 1);
    case_summary(1);
    codes_checked();
    handovers_checked();
    handover_most = closure_most();
    if (handover_most == 0)
        fail("handover: no record gave the closure of a contention-free loop update");
    stop_channels(0, CHANNELS - 1);
    stage("hand-over case done");
    run_case("workload", WORKLOAD_LENGTH, -1, -1, 0, 0);
    spi_shift_resets();
    stage("SPI shift resets done");
    finish_case();
    case_summary(10);
    report_throughput();
    report_closure(1, handover_most);
endtask

// ============================================================================
// virus: highest activity with register traffic
// ============================================================================

// The window spans the streams of the short epochs once every channel runs
task automatic virus_case();
    record_stream first;
    longint       last_start;
    longint       window_cycles;
    longint       duty;
    case_traffic        = 1;
    case_traffic_writes = 1;
    run_case("virus", VIRUS_LENGTH);
    case_traffic_writes = 0;
    case_summary(5);
    stage("virus case done");
    last_start = 0;
    foreach (case_sessions[i])
        if (case_sessions[i].start_count > last_start)
            last_start = case_sessions[i].start_count;
    foreach (stream_history[i])
        if (first == null && longint'(stream_history[i].epoch_count()) > last_start)
            first = stream_history[i];
    if (first == null) begin
        fail("virus: no record stream with every channel running");
        return;
    end
    window_cycles = cycle - first.strobe_cycle;
    duty = (valid_cycles - first.valid_count) * 200 / window_cycles;
    $display("FIGURE virus_window_cycles %0d", window_cycles);
    $display("FIGURE virus_window_start_ns %0d", longint'(first.strobe_time));
    $display("FIGURE virus_window_end_ns %0d", longint'($realtime));
    $display("FIGURE virus_valid_duty_percent %0d", duty);
    if (window_cycles >= 40000)
        fail($sformatf("virus window of %0d cycles, expected fewer than 40000", window_cycles));
    if (window_cycles < 4 * 3 * EPOCH_MINIMUM)
        fail($sformatf("virus window of %0d cycles holds fewer than four epochs", window_cycles));
    if (duty < 80)
        fail($sformatf("mp_valid high for %0d%% of the virus window, expected at least 80%%", duty));
endtask

// ============================================================================
// search: secondary-code search, saturation, aligned integrations
// ============================================================================

function automatic channel_session session_of(int channel);
    foreach (case_sessions[i])
        if (case_sessions[i].channel == channel)
            return case_sessions[i];
    return null;
endfunction

// The latest record of a channel in a session's count range
function automatic int latest_record(channel_session session);
    for (int i = stream_history.size() - 1; i >= 0; i--)
        if (longint'(stream_history[i].epoch_count()) <= session.last_count
            && longint'(stream_history[i].epoch_count()) > session.start_count)
            return i;
    return -1;
endfunction

// Channel of the search case with the four-chip data code 1110, handed
// over on its chip 2 with random data
localparam int SHORT_DATA_CHANNEL = 3;

// Each channel's last record holds the phases that the signal was built with
task automatic search_found_phases();
    channel_session session;
    logic [31:0]    word0;
    int             index;
    for (int c = 0; c < CHANNELS; c++) begin
        if (!meta.exists($sformatf("pilot_phase_%0d", c)))
            continue;
        session = session_of(c);
        index   = (session == null) ? -1 : latest_record(session);
        if (index < 0) begin
            fail($sformatf("search: no record of channel %0d", c));
            continue;
        end
        word0 = stream_history[index].words[c][0];
        if (word0[25] && int'(word0[20:14]) != meta[$sformatf("pilot_phase_%0d", c)])
            fail($sformatf("search: channel %0d best pilot phase %0d at count %0d, the signal has %0d", c,
                           word0[20:14], stream_history[index].epoch_count(), meta[$sformatf("pilot_phase_%0d", c)]));
        if (word0[24] && int'(word0[13:9]) != meta[$sformatf("data_phase_%0d", c)])
            fail($sformatf("search: channel %0d best data phase %0d at count %0d, the signal has %0d", c,
                           word0[13:9], stream_history[index].epoch_count(), meta[$sformatf("data_phase_%0d", c)]));
        if (!word0[25] || (!word0[24] && c != 4))
            fail($sformatf("search: channel %0d record word 0 %h at count %0d: phases not valid", c, word0,
                           stream_history[index].epoch_count()));
        $display("search: channel %0d at count %0d: pilot phase %0d valid %0d, data phase %0d valid %0d", c,
                 stream_history[index].epoch_count(), word0[20:14], word0[25], word0[13:9], word0[24]);
        if (c == SHORT_DATA_CHANNEL)
            $display("FIGURE short_data_code_phase %0d", word0[13:9]);
    end
endtask

// Datapath arithmetic section 4: once an energy saturates, the best phase and
// valid flag of that code hold and the frozen flag stays set until the next
// start, which clears it
task automatic search_saturation(int channel);
    channel_session session;
    longint         frozen_at;
    int             frozen_records;
    logic [6:0]     held;
    logic [31:0]    word0;
    bit [31:0]      status;
    period_t        last;
    int             r;
    session   = session_of(channel);
    frozen_at = -1;
    foreach (session.periods[p])
        if (session.periods[p].flags[2] && frozen_at < 0)
            frozen_at = session.periods[p].end_count;
    if (frozen_at < 0) begin
        fail($sformatf("search: the case never saturates channel %0d", channel));
        return;
    end
    frozen_records = 0;
    foreach (stream_history[i]) begin
        if (longint'(stream_history[i].epoch_count()) < frozen_at + SEARCH_SETTLE
            || longint'(stream_history[i].epoch_count()) > session.last_count)
            continue;
        word0 = stream_history[i].words[channel][0];
        if (!word0[21] || !word0[25])
            fail($sformatf("search: channel %0d record at count %0d after saturation: word 0 %h, expected frozen and valid",
                           channel, stream_history[i].epoch_count(), word0));
        if (frozen_records == 0)
            held = word0[20:14];
        else if (word0[20:14] != held)
            fail($sformatf("search: channel %0d best pilot phase moved from %0d to %0d while frozen", channel, held,
                           word0[20:14]));
        frozen_records++;
    end
    $display("search: channel %0d froze at count %0d, %0d frozen records with best pilot phase %0d", channel,
             frozen_at, frozen_records, held);
    $display("FIGURE frozen_records %0d", frozen_records);
    if (frozen_records < 2)
        fail($sformatf("search: %0d records of channel %0d after it froze, expected at least 2", frozen_records,
                       channel));

    // Each code's own frozen flag, and the phase it holds
    reg_read(channel_address(channel, CH_SEARCH_STATUS), status);
    last = session.periods[session.periods.size() - 1];
    if (status[14] !== last.flags[2] || status[15] !== last.flags[3] || !status[7]
        || int'(status[6:0]) != meta[$sformatf("pilot_phase_%0d", channel)])
        fail($sformatf("search: SEARCH_STATUS %h of channel %0d after saturation, expected pilot frozen %0d, data frozen %0d, pilot phase %0d valid",
                       status, channel, last.flags[2], last.flags[3], meta[$sformatf("pilot_phase_%0d", channel)]));

    // A new hand-over starts the search again; the other channels run on,
    // past the end of their sessions
    r = -1;
    foreach (case_run_list[i])
        if (case_run_list[i].channel == channel)
            r = i;
    restart_run(r, 1, 700);
    reg_read(channel_address(channel, CH_SEARCH_STATUS), status);
    if (status[15:14] != 2'b00 || status[7] || status[13])
        fail($sformatf("search: SEARCH_STATUS %h after a new hand-over of channel %0d, expected neither frozen nor valid",
                       status, channel));
    word0 = stream_history[stream_history.size() - 1].words[channel][0];
    if (word0[21] || word0[25] || word0[24])
        fail($sformatf("search: record word 0 %h after a new hand-over of channel %0d, expected neither frozen nor valid",
                       word0, channel));
endtask

// Interface specification section 4.3: once both phases are valid an
// integration lasts int_length code periods, or ends early where the data
// secondary code returns to chip 0. Records must have shown the prompt of
// an integration cut short at a symbol boundary and of a full one.
task automatic search_aligned_integrations(int channel, int int_length);
    channel_session session;
    longint         valid_end;
    longint         previous;
    int             length;
    int             short_seen;
    int             full_seen;
    session   = session_of(channel);
    valid_end = -1;
    foreach (session.periods[i])
        if (valid_end < 0 && session.periods[i].flags[0] && session.periods[i].flags[1])
            valid_end = session.periods[i].end_count;
    short_seen = 0;
    full_seen  = 0;
    previous   = -1;
    foreach (session.dumps[d]) begin
        if (valid_end >= 0 && previous >= valid_end) begin
            length = 0;
            foreach (session.periods[i])
                if (session.periods[i].end_count > previous && session.periods[i].end_count <= session.dumps[d].end_count)
                    length++;
            if (length > int_length)
                fail($sformatf("search: channel %0d integration of %0d code periods ending at %0d, longer than %0d",
                               channel, length, session.dumps[d].end_count, int_length));
            if (session.prompt_seen.exists(d)) begin
                if (length < int_length)
                    short_seen++;
                else
                    full_seen++;
            end
        end
        previous = session.dumps[d].end_count;
    end
    $display("search: channel %0d integrations checked in records: %0d cut at a symbol boundary, %0d of %0d periods",
             channel, short_seen, full_seen, int_length);
    $display("FIGURE symbol_cut_integrations %0d", short_seen);
    if (short_seen == 0 || full_seen == 0)
        fail($sformatf("search: channel %0d: records checked %0d integrations cut at a symbol boundary and %0d full ones, expected both",
                       channel, short_seen, full_seen));
endtask

// Datapath arithmetic sections 3 and 4 with search_shift 0: channel 0 in
// lane 0 saturates its search input and its energies and freezes, channel 6
// in lane 2 stays below the 16-bit search input, and a negative FLL gain
// drives the loop. The records are checked against the model throughout,
// so the frozen flag must appear exactly when the model sets it. The chip
// reset that follows stops both channels.
task automatic saturation_case();
    channel_session session;
    int             frozen_records;

    stop_running_channels();
    case_traffic = 1;
    run_case("saturation");
    case_traffic = 0;
    case_summary(8);
    session = session_of(0);
    frozen_records = 0;
    foreach (stream_history[i])
        if (longint'(stream_history[i].epoch_count()) > session.start_count
            && longint'(stream_history[i].epoch_count()) <= session.last_count
            && stream_history[i].words[0][0][21])
            frozen_records++;
    $display("saturation: %0d records of channel 0 show its search frozen", frozen_records);
    $display("FIGURE saturation_frozen_records %0d", frozen_records);
    if (frozen_records < 2)
        fail($sformatf("saturation: %0d records of channel 0 show its search frozen, expected at least 2",
                       frozen_records));
    fifo_check("end of the saturation case");
endtask

// The reset values, register classes, back-to-back writes and late starts
// use channel 5, which the search case leaves free, and the epoch length
// checks change only the record timing, so they all run alongside the case:
// the register tests in the first epoch, the others once it has ended. The
// EPOCH_LENGTH values written in the first epoch cannot change its length,
// and the case's own length is written back before it ends. The directed
// cases follow the saturation case.
task automatic test_search();
    watchdog_ns = 3_000_000;
    chip_reset();
    case_traffic = 1;
    run_case("search", 0, -1, -1, 1, 0);
    channel_reset_values(5);
    register_classes(5, 0, 1);
    back_to_back_writes(5);
    epoch_length_register();
    reg_write(REG_EPOCH_LENGTH, 32'(meta["epoch_length"]));
    stage("register tests done");
    case_traffic_until(launch_of_count(first_epoch_end() + 300));
    stage("search case past its first epoch");
    test_late_starts(5);
    stage("late starts done");
    epoch_length_checks();
    stage("epoch length checks done");
    finish_case();
    case_summary(10);
    report_closure(1);
    search_found_phases();
    search_aligned_integrations(2, 4);
    search_saturation(4);
    stage("search case done");
    saturation_case();
    stage("saturation case done");
    directed_cases(0);
    test_mode_reset();
endtask

// ============================================================================
// handover: hand-overs at every cadence phase, codes, late starts
// ============================================================================

// Expected START_SAMPLE window of a COMMAND that follows one START_SAMPLE write
task automatic command_landing(output longint low, output longint high);
    high = count_now() + 240;
    low  = high - 32;
endtask

task automatic start_at(int channel, longint start, bit [31:0] command = COMMAND_START);
    reg_write(channel_address(channel, CH_START_SAMPLE), 32'(start));
    channel_command(channel, command);
endtask

task automatic expect_state(int channel, int state, string what);
    bit [31:0] states;
    reg_read(REG_CHANNEL_STATE, states);
    if (channel_state(states, channel) != state)
        fail($sformatf("%s: channel %0d state %0d, expected %0d (CHANNEL_STATE %h)", what, channel,
                       channel_state(states, channel), state, states));
endtask

// Samples from the count before a START_SAMPLE write to the core count at
// which a COMMAND written right after it takes effect. A write takes effect
// with its last data bit, 32 bits after the address, and a read of
// SAMPLE_COUNT gives the core count at its own last address bit, so the
// offset follows from two dummy writes and one read, without the chip's
// start logic.
task automatic command_offset(output longint offset);
    bit [31:0] count;
    longint    earlier;
    longint    fetch;
    earlier = count_now();
    reg_write(REG_SCRATCH, 32'h0000_5A5A);
    reg_write(REG_SCRATCH, 32'h0000_A5A5);
    fetch = spi_job_fetch;
    reg_read(REG_SAMPLE_COUNT, count);
    offset = fetch - earlier + longint'(32.0 * SPI_PERIOD * 1000.0 / real'(3 * clk_period_ps))
             + longint'(count) - spi_job_fetch;
    $display("late starts: a command lands %0d samples after the count taken before its START_SAMPLE write", offset);
endtask

// A channel on the longest code at a quarter chip per sample, which ends no
// code period for 65,532 samples, so it sends the loop engine and the
// search engine nothing while the other channels of a case run
task automatic quiet_config(int channel);
    reg_write_new(channel_address(channel, CH_CONFIG),        32'h0000_0100);
    reg_write_new(channel_address(channel, CH_CARRIER_WORD),  32'h0123_4567 + 32'(channel));
    reg_write_new(channel_address(channel, CH_CARRIER_PHASE), 32'h89AB_CDEF);
    reg_write_new(channel_address(channel, CH_CODE_RATE),     32'h3FFF_FFFF);
    reg_write_new(channel_address(channel, CH_CODE_PHASE),    32'h4000_0000);
    reg_write_new(channel_address(channel, CH_CODE_LENGTH),   32'd16383);
endtask

function automatic channel_session quiet_session(int channel, longint start);
    channel_session session;
    session = new(channel, SESSION_PLAIN, count_now());
    session.set_handover(32'h0123_4567 + 32'(channel), 32'h89AB_CDEF, 32'h3FFF_FFFF, 32'h4000_0000, 16383);
    session.start_count = start;
    return session;
endfunction

// Interface specification section 4.2: the start is matched against the
// free-running 32-bit SAMPLE_COUNT. A start less than 16 samples ahead of
// the command, or behind it in modulo arithmetic, leaves the channel late
// for good; a start further ahead than an epoch, or than 16 bits reach, waits
// for exactly that count.
task automatic test_late_starts(int channel);
    longint         low;
    longint         high;
    longint         ahead [4] = '{8, -1, -64'sh7FFF_0000, -1000};
    longint         offset;
    longint         now;
    longint         start;
    channel_session session;
    channel_session plain;
    int             refused;
    int             errors_before;
    channel_command(channel, COMMAND_STOP);
    now     = count_now();
    session = new(channel, SESSION_INACTIVE, now - 32);
    session.fuzzy_until = now;
    scoreboard.add(session);

    // Within 16 samples ahead, which leaves three samples either side for the
    // offset, just behind, half the count range behind, and 1000 behind
    command_offset(offset);
    refused = 0;
    foreach (ahead[i]) begin
        errors_before = scoreboard.errors;
        start_at(channel, count_now() + offset + ahead[i]);
        expect_state(channel, STATE_LATE, $sformatf("start %0d samples from the command", ahead[i]));
        if (scoreboard.errors == errors_before)
            refused++;
    end
    $display("late starts: %0d of 4 starts already passed or too close were refused", refused);
    $display("FIGURE late_starts_refused %0d", refused);
    wait_samples(2 * scoreboard.epoch_length + 64);
    wait_streams(1);
    expect_state(channel, STATE_LATE, "two epochs after a start 1000 samples behind the command");

    // Configuration accepted while late, ignored while armed
    reg_write(channel_address(channel, CH_CARRIER_PHASE), 32'h1234_5678);
    reg_expect(channel_address(channel, CH_CARRIER_PHASE), 32'h1234_5678, "CARRIER_PHASE written while late");
    command_landing(low, high);
    start_at(channel, high + 64'h7FFF_0000);
    expect_state(channel, STATE_ARMED, "start far ahead");
    reg_write(channel_address(channel, CH_CARRIER_PHASE), 32'h0BAD_F00D);
    shadow[channel_address(channel, CH_CARRIER_PHASE)] = 32'h1234_5678;
    reg_expect(channel_address(channel, CH_CARRIER_PHASE), 32'h1234_5678, "CARRIER_PHASE written while armed");
    channel_command(channel, COMMAND_START | COMMAND_STOP);
    expect_state(channel, STATE_IDLE, "start and stop in one command");

    // Far enough ahead by three samples more than the offset's margin
    quiet_config(channel);
    start = count_now() + offset + START_LEAD_MINIMUM + 6;
    plain = quiet_session(channel, start);
    scoreboard.add(plain);
    start_at(channel, start);
    wait_samples(64);
    expect_state(channel, STATE_RUNNING, "start 22 samples ahead of the command");
    channel_command(channel, COMMAND_STOP);
    now     = count_now();
    session = new(channel, SESSION_INACTIVE, now - 32);
    session.fuzzy_until = now;
    scoreboard.add(session);

    // 65,536 and three epochs further on: armed until exactly that count
    command_landing(low, high);
    start = high + 65536 + 3 * scoreboard.epoch_length + 40;
    start_at(channel, start);
    wait_samples(3 * scoreboard.epoch_length + 200);
    expect_state(channel, STATE_ARMED, "three epochs before a start 65,536 samples further on");
    channel_command(channel, COMMAND_STOP);
    start = count_now() + 4 * scoreboard.epoch_length + 600;
    plain = quiet_session(channel, start);
    scoreboard.add(plain);
    start_at(channel, start);
    wait_count(start + scoreboard.epoch_length + 64);
    wait_streams(2);
    expect_state(channel, STATE_RUNNING, "a start four epochs ahead");
    if (plain.records_checked < 2)
        fail($sformatf("late starts: %0d records of the channel started four epochs ahead were checked",
                       plain.records_checked));
    stop_channels(channel, channel);
endtask

// Every first dump of a code channel must have reached a record
task automatic codes_checked();
    int seen;
    seen = 0;
    foreach (case_sessions[i])
        if (case_sessions[i].channel != 7) begin
            if (case_sessions[i].dumps.size() == 0 || !case_sessions[i].prompt_seen.exists(0))
                fail($sformatf("codes: the prompt of channel %0d's code period was not checked",
                               case_sessions[i].channel));
            else
                seen++;
        end
    $display("codes: %0d full code periods checked in records", seen);
endtask

// Interface specification section 4.2: every hand-over of channel 7 must
// have shown its words in use after its first dump
task automatic handovers_checked();
    foreach (case_sessions[i])
        if (case_sessions[i].channel == 7 && case_sessions[i].lives_after_dump == 0)
            fail($sformatf("handover: no words in use after the first dump of the hand-over at count %0d",
                           case_sessions[i].start_count));
endtask
