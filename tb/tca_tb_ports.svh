// ============================================================================
// tca_tb_ports.svh: epoch, contention, BIST and sample FIFO checks
// ============================================================================

// Samples of the contention case: its channels start at index 2652 and
// their dumps end together every 256 samples from index 2906 on, so the
// records show several rounds
localparam int CONTENTION_LENGTH = 4_400;

// ============================================================================
// Helpers
// ============================================================================

function automatic realtime clk_period();
    return real'(clk_period_ps) / 1000.0;
endfunction

task automatic wait_until_time(realtime moment);
    if ($realtime < moment)
        #(moment - $realtime);
endtask

// A time after the given one in a chosen phase of the modulo-6 cadence. The
// strobes of the record port all fall in one cadence phase.
function automatic realtime cadence_time(realtime after, int phase);
    realtime base;
    realtime cadence;
    longint  turns;
    base    = stream_history[stream_history.size() - 1].strobe_time;
    cadence = 6.0 * clk_period();
    turns   = longint'((after - base) / cadence) + 1;
    return base + turns * cadence + phase * clk_period();
endfunction

function automatic longint latest_epoch_count();
    return longint'(stream_history[stream_history.size() - 1].epoch_count());
endfunction

// Hand-over words of a plain channel, with every loop gain zero so that
// its words stay the hand-over words
task automatic plain_config(int channel);
    reg_write_new(REG_PLL_GAINS,     32'h0);
    reg_write_new(REG_FLL_DLL_GAINS, 32'h0);
    reg_write_new(REG_CODE_AIDING,   32'h0);
    reg_write_new(channel_address(channel, CH_CONFIG),        32'h0000_0100);
    reg_write_new(channel_address(channel, CH_CARRIER_WORD),  32'h0123_4567 + 32'(channel));
    reg_write_new(channel_address(channel, CH_CARRIER_PHASE), 32'h89AB_CDEF);
    reg_write_new(channel_address(channel, CH_CODE_RATE),     32'h7FFF_FFFF);
    reg_write_new(channel_address(channel, CH_CODE_PHASE),    32'h4000_0000);
    reg_write_new(channel_address(channel, CH_CODE_LENGTH),   32'd128);
    reg_write_new(channel_address(channel, CH_PILOT_XA),      32'h1B00_1FFF);
    reg_write_new(channel_address(channel, CH_PILOT_XB),      32'h18ED_0669);
endtask

function automatic channel_session plain_session(int channel, longint start, int lost_expected);
    channel_session session;
    session = new(channel, SESSION_PLAIN, count_now());
    session.set_handover(32'h0123_4567 + 32'(channel), 32'h89AB_CDEF, 32'h7FFF_FFFF, 32'h4000_0000, 128);
    session.start_count   = start;
    session.lost_expected = lost_expected;
    return session;
endfunction

// A plain channel started at the given count or, when that is negative, as
// soon as its command allows
task automatic start_plain_at(int channel, longint start, output channel_session session, input int lost_expected = 0);
    plain_config(channel);
    if (start < 0)
        start = count_now() + 280;
    session = plain_session(channel, start, lost_expected);
    scoreboard.add(session);
    start_at(channel, start);
endtask

// The same, started as soon as the command allows
task automatic start_plain(int channel, output channel_session session, input int lost_expected = 0);
    start_plain_at(channel, -1, session, lost_expected);
endtask

function automatic channel_session plain_copy(channel_session source, longint from_count, int lost_expected);
    channel_session session;
    session = new(source.channel, SESSION_PLAIN, from_count);
    session.set_handover(source.carrier_word, source.carrier_phase, source.code_rate, source.code_phase,
                         source.code_length);
    session.start_count   = source.start_count;
    session.lost_expected = lost_expected;
    return session;
endfunction

// ============================================================================
// Loop contention: every channel's dump ends on one sample
// ============================================================================

// Interface specification section 4.3: with k channels ahead, the k-th
// closure of a round is within 34 + 4k cycles
task automatic contention_rounds();
    int values[$];
    int rounds;
    int most;
    rounds = 0;
    most   = 0;
    foreach (case_sessions[0].closure_seen[round]) begin
        values.delete();
        foreach (case_sessions[i])
            if (case_sessions[i].closure_seen.exists(round))
                values.push_back(case_sessions[i].closure_seen[round]);
        if (values.size() != CHANNELS)
            continue;
        values.sort();
        rounds++;
        if (rounds == 1)
            $display("contention: closures of the round ending at count %0d in samples: %p", round, values);
        foreach (values[k]) begin
            if (3 * values[k] > 3 * CLOSURE_SAMPLES + 1 + 4 * k)
                fail($sformatf("round ending at count %0d: closure with %0d channels ahead is %0d cycles, above %0d",
                               round, k, 3 * values[k], 3 * CLOSURE_SAMPLES + 1 + 4 * k));
            if (values[k] > most)
                most = values[k];
        end
    end
    $display("contention: %0d rounds of %0d aligned channels checked", rounds, CHANNELS);
    $display("FIGURE contention_closure_cycles %0d", 3 * most);
    if (rounds < 2)
        fail($sformatf("contention: %0d rounds had the closure of every channel, expected at least 2", rounds));
endtask

// ============================================================================
// Epoch strobe: one latency across resets, re-primes and lengths
// ============================================================================

// Interface specification section 2.2: during a core reset the record port
// is low while mp_clk toggles, registers keep their values, channels read
// idle and COMMAND writes are ignored
task automatic core_reset_checks();
    int   toggles;
    logic previous;
    toggles  = 0;
    @(negedge clk);
    previous = mp_clk;
    repeat (120) begin
        #(clk_period_ps * 1ps);
        if (mp_valid !== 1'b0 || mp_epoch !== 1'b0 || mp_data !== 8'h00)
            fail($sformatf("record port during a core reset: mp_valid %b mp_epoch %b mp_data %h", mp_valid,
                           mp_epoch, mp_data));
        if (mp_clk !== previous)
            toggles++;
        previous = mp_clk;
    end
    if (toggles < 110)
        fail($sformatf("mp_clk toggled %0d times in 120 cycles of a core reset", toggles));
    reg_write(REG_SCRATCH, 32'hC0DE_0000 + 32'(toggles));
    reg_expect(REG_SCRATCH, 32'hC0DE_0000 + 32'(toggles), "SCRATCH during a core reset");
    reg_expect(REG_EPOCH_LENGTH, held_value(REG_EPOCH_LENGTH), "EPOCH_LENGTH during a core reset");
    reg_expect(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE during a core reset");
    reg_write(channel_address(0, CH_START_SAMPLE), 32'(count_now() + 100000));
    channel_command(0, COMMAND_START);
    reg_expect(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after COMMAND.start during a core reset");
endtask

// Every channel idle from a core reset just written
task automatic channels_idle_from_now();
    channel_session idle;
    longint         now;
    now = count_now();
    for (int c = 0; c < CHANNELS; c++) begin
        idle = new(c, SESSION_INACTIVE, now - 160);
        idle.fuzzy_until = now;
        scoreboard.add(idle);
    end
endtask

// Core reset released in a chosen cadence phase; the first access after it
// ends is served and the next stream keeps the strobe latency
task automatic core_reset_released(int phase, bit with_checks);
    stream_cut_allowed = 1;
    reg_write(REG_CONTROL, 32'h1 << CONTROL_CORE_RESET);
    channels_idle_from_now();
    if (with_checks)
        core_reset_checks();
    spi_align = 0;
    wait_until_time(cadence_time($realtime + 50.0, phase));
    reg_write(REG_CONTROL, 32'h0);
    spi_align = 1;
    reg_expect(REG_CHANNEL_STATE, 32'h0, "first access after a core reset");
    stream_cut_allowed = 0;
    scoreboard.allow_gap();
    wait_streams(with_checks ? 2 : 1);
    $display("epoch: core reset released in cadence phase %0d, strobe latency %0d cycles", phase,
             stream_history[stream_history.size() - 1].latency);
endtask

// Sample reset released in either slot of the cadence, with channels
// running that see the missed slots
task automatic sample_reset_released(int parity, channel_session running [LANES]);
    channel_session lost;
    channel_session clean;
    foreach (running[i]) begin
        lost = plain_copy(running[i], count_now() - 200, 2);
        scoreboard.add(lost);
    end
    reg_write(REG_CONTROL, 32'h1 << CONTROL_SAMPLE_RESET);
    map_valid  = 0;
    fifo_watch = 0;
    reg_expect(REG_STATUS, 32'h0, "STATUS during a sample reset", 32'h7);
    spi_align = 0;
    wait_until_time(cadence_time($realtime + 50.0, 3 * parity));
    reg_write(REG_CONTROL, 32'h0);
    spi_align = 1;
    reg_expect(REG_STATUS, 32'h0, "first access after a sample reset", 32'h1 << STATUS_OVERFLOW);
    wait_samples(24);
    reg_expect(REG_STATUS, 32'h1 << STATUS_PRIMED, "STATUS after a sample reset", 32'h1 << STATUS_PRIMED);
    map_samples(10);
    foreach (running[i]) begin
        clean = plain_copy(running[i], count_now() + scoreboard.epoch_length + 1, 0);
        scoreboard.add(clean);
    end
    wait_streams(1);
    $display("epoch: sample reset released in slot %0d, strobe latency %0d cycles", parity,
             stream_history[stream_history.size() - 1].latency);
endtask

// Interface specification section 4.1: a sample clock that runs fast for
// 45 periods brings 15 samples more than the reads take, so the crossing
// fills and drops samples. Overflow is set without a new prime, and every
// lane marks the record of that epoch as lost. The host recovers with a
// sample reset, which follows.
task automatic sample_overflow(channel_session running [LANES]);
    channel_session lost [LANES];
    channel_session after;
    longint         boundary;
    bit [31:0]      status;
    bit [31:0]      prime;
    boundary = latest_epoch_count();
    boundary = boundary + ((count_now() - boundary) / scoreboard.epoch_length + 1) * scoreboard.epoch_length;
    wait_count(boundary + 20);
    foreach (running[i]) begin
        lost[i] = plain_copy(running[i], boundary + 1, 1);
        after   = plain_copy(running[i], boundary + scoreboard.epoch_length + 1, 2);
        scoreboard.add(lost[i]);
        scoreboard.add(after);
    end
    fifo_watch    = 0;
    smp_fast_left = 45;
    wait (smp_fast_left == 0);
    map_valid = 0;
    reg_read(REG_STATUS, status);
    reg_read(REG_PRIME_COUNT, prime);
    if (status[2:0] !== 3'b110)
        fail($sformatf("STATUS %h after the sample clock ran fast, expected overflow and still primed", status));
    if (longint'(prime) != map_prime)
        fail($sformatf("PRIME_COUNT %0d after an overflow, expected %0d: the crossing primed again", prime,
                       map_prime));
    while (latest_epoch_count() < boundary + scoreboard.epoch_length)
        wait_streams(1);
    foreach (running[i])
        if (lost[i].records_checked != 1)
            fail($sformatf("channel %0d: %0d records with lost set checked for the epoch of an overflow, expected 1",
                           running[i].channel, lost[i].records_checked));
    $display("epoch: overflow with STATUS %h, lost set in the records of channels 0, 3 and 6", status);
endtask

// A stop of the sample clock with running channels: underflow, and the
// lost flag in exactly the record of the epoch with the missed slots
task automatic sample_clock_stop(channel_session running [LANES]);
    channel_session lost [LANES];
    channel_session clean [LANES];
    longint         earlier;
    earlier = latest_epoch_count();
    while (latest_epoch_count() == earlier)
        wait_streams(1);
    earlier = latest_epoch_count() + scoreboard.epoch_length;
    wait_count(earlier + 60);
    foreach (running[i]) begin
        lost[i]  = plain_copy(running[i], earlier + 1, 1);
        clean[i] = plain_copy(running[i], earlier + scoreboard.epoch_length + 1, 0);
        scoreboard.add(lost[i]);
        scoreboard.add(clean[i]);
    end
    map_samples(10);
    wait_streams(3);
    foreach (running[i])
        if (lost[i].records_checked != 1 || clean[i].records_checked < 2)
            fail($sformatf("channel %0d: %0d records with lost set and %0d clean ones checked after the sample clock stopped, expected 1 and 2",
                           running[i].channel, lost[i].records_checked, clean[i].records_checked));
    $display("epoch: sample clock stopped, strobe latency %0d cycles", stream_history[stream_history.size() - 1].latency);
endtask

// A new length written mid-epoch applies from the next boundary on. The
// latest stream lags the count by about one epoch, so the boundary ahead is
// found from it.
task automatic epoch_change_mid(longint length);
    longint previous_length;
    longint boundary;
    longint counts [3];
    previous_length = scoreboard.epoch_length;
    boundary = latest_epoch_count();
    boundary = boundary + ((count_now() - boundary) / previous_length + 1) * previous_length;
    wait_count(boundary + previous_length / 2 - 130);
    reg_write(REG_EPOCH_LENGTH, 32'(length));
    scoreboard.change_epoch_length(length);
    while (latest_epoch_count() <= boundary)
        wait_streams(1);
    counts[0] = latest_epoch_count();
    wait_streams(1);
    counts[1] = latest_epoch_count();
    wait_streams(1);
    counts[2] = latest_epoch_count();
    if (counts[0] - boundary != previous_length || counts[1] - counts[0] != length || counts[2] - counts[1] != length)
        fail($sformatf("EPOCH_LENGTH %0d written mid-epoch: epochs of %0d, %0d, %0d samples, expected %0d, %0d, %0d",
                       length, counts[0] - boundary, counts[1] - counts[0], counts[2] - counts[1], previous_length,
                       length, length));
endtask

// Lengths below the minimum, and new lengths written mid-epoch
task automatic epoch_length_checks();
    int lengths [4] = '{EPOCH_MINIMUM, 200, EPOCH_MINIMUM - 1, 0};
    foreach (lengths[i]) begin
        set_epoch_length(lengths[i]);
        reg_expect(REG_EPOCH_LENGTH, 32'(EPOCH_MINIMUM), $sformatf("EPOCH_LENGTH after a write of %0d", lengths[i]));
    end
    wait_streams(1);
    epoch_change_mid(450);
    epoch_change_mid(EPOCH_MINIMUM);
endtask

// ============================================================================
// Memory BIST, its refusals and its blocking
// ============================================================================

task automatic bist_wait_done(output bit [31:0] status, output longint cycles);
    longint started;
    started = cycle;
    status  = 32'h1;
    while (status[BIST_BUSY] && cycle - started < 100000) begin
        wait_cycles(1000);
        reg_read(REG_BIST_STATUS, status);
    end
    cycles = cycle - started;
    if (status[BIST_BUSY])
        fail("BIST did not end within 100000 cycles");
endtask

// Interface specification section 5.4
task automatic bist_checks();
    bit [31:0]      status;
    longint         cycles;
    int             streams_before;
    realtime        strobe;
    channel_session session;

    // Refused during a record stream, which goes on unchanged
    set_epoch_length(450);
    wait_streams(2);
    @(stream_strobe);
    reg_write(REG_BIST_CONTROL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'h4, "BIST_STATUS after a start during a record stream");
    wait_streams(1);

    // Refused with a channel running
    start_plain(0, session);
    wait_count(session.start_count + 8);
    reg_write(REG_BIST_CONTROL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'h4, "BIST_STATUS after a start with a channel running");
    stop_channels(0, 0);
    wait_streams(1);

    // Accepted once the stream has ended and before the next epoch ends:
    // the write lands about 900 cycles after the strobe of a 1350-cycle
    // epoch, whose stream ends 576 cycles after the strobe
    @(stream_strobe);
    strobe = $realtime;
    spi_align = 0;
    wait_until_time(strobe + 553.0 * clk_period());
    scoreboard.allow_gap();
    reg_write(REG_BIST_CONTROL, 32'h1);
    spi_align = 1;
    streams_before = streams_seen;
    reg_expect(REG_BIST_STATUS, 32'h1, "BIST_STATUS after a start between streams", 32'h7);

    // A second start is refused, a channel start ignored, no epoch processed
    reg_write(REG_BIST_CONTROL, 32'h1);
    start_at(2, count_now() + 400);
    reg_expect(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after COMMAND.start during BIST");
    bist_wait_done(status, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    bist_macro_report(status);
    if (status !== 32'h6)
        fail($sformatf("BIST_STATUS %h after the run, expected done, refused and no failing macro", status));
    if (streams_seen != streams_before)
        fail($sformatf("%0d record streams while BIST ran", streams_seen - streams_before));
    if (cycles < 3 * 450 * 2)
        fail($sformatf("BIST took %0d cycles, too few to span two epochs", cycles));
    reg_expect(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after BIST");
    wait_streams(1);
endtask


// ============================================================================
// Sample FIFO: no overflow or new prime at any sample clock phase
// ============================================================================

// Each step moves smp_clk by a twelfth of its period against clk, so the
// steps cover the whole period, and the sample data moves across its 2 ns
// to 10 ns window
// and the last step brings it back to the phase aligned with clk
task automatic fifo_sweep();
    longint delays [4] = '{2000, 10000, 6000, 4000};
    longint phase;
    longint step_ps;
    int     clean;
    int     errors_before;
    if (!map_valid)
        map_samples();
    phase = smp_phase_ps;
    clean = 0;
    for (int step = 0; step < 12; step++) begin
        step_ps = 3 * clk_period_ps / 12 + 7;
        if (step == 11)
            step_ps = (aligned_phase_ps() - phase + 3 * 3 * clk_period_ps) % (3 * clk_period_ps);
        sample_delay_ps = (step == 11) ? edge_delay_ps(aligned_phase_ps()) : delays[step % 4];
        errors_before   = scoreboard.errors;
        map_samples(10, step_ps, 0);
        phase = (phase + step_ps) % (3 * clk_period_ps);
        fifo_check($sformatf("sample clock at phase %0d ps, data %0d ps after its edge", phase, sample_delay_ps));
        if (scoreboard.errors == errors_before)
            clean++;
    end
    $display("fifo: %0d of 12 sample clock phases primed once with no overflow or underflow", clean);
    $display("FIGURE fifo_clean_phases %0d", clean);
    if (phase != aligned_phase_ps())
        fail($sformatf("fifo sweep ended at sample clock phase %0d ps, expected %0d", phase, aligned_phase_ps()));
endtask

// ============================================================================
// epoch: resets, sample FIFO, loop contention, epoch strobe and BIST
// ============================================================================

// The chip resets come first, since each starts the first epoch again. The
// register reset values, the sample FIFO sweep, the soft resets and the
// virus hand-overs fill the first epoch, the virus and loop contention
// cases run on short epochs after it, and the global register classes and
// the epoch, reset and BIST checks on the record stream follow.
task automatic test_epoch();
    channel_session running;
    channel_session lane_running [LANES];
    watchdog_ns = 3_200_000;
    chip_reset_tests();
    stage("chip resets done");
    fifo_sweep();
    stage("fifo sweep done");
    soft_reset_tests();
    stage("soft resets done");
    virus_case();
    stop_channels(0, CHANNELS - 1);
    case_traffic = 1;
    run_case("contention", CONTENTION_LENGTH);
    case_summary(0);
    contention_rounds();
    report_closure(0);
    case_traffic = 0;
    stop_channels(0, CHANNELS - 1);
    stage("contention case done");
    register_classes(3, 1, 0);
    stage("global register tests done");
    sample_source = SOURCE_RANDOM;
    set_epoch_length(EPOCH_MINIMUM);
    wait_streams(2);

    // Core reset during a stream with a channel running, then in each
    // cadence phase
    start_plain(0, running);
    wait_count(running.start_count + 16);
    @(stream_strobe);
    core_reset_released(0, 1);
    for (int phase = 1; phase < 6; phase++)
        core_reset_released(phase, 0);

    // An overflow, sample resets in both cadence slots and a stopped sample
    // clock, with a channel running in every lane, since each lane keeps its
    // own lost flag
    for (int lane = 0; lane < LANES; lane++) begin
        start_plain(3 * lane, running);
        lane_running[lane] = running;
    end
    wait_streams(1);
    sample_overflow(lane_running);
    for (int parity = 0; parity < 2; parity++)
        sample_reset_released(parity, lane_running);
    sample_clock_stop(lane_running);
    for (int lane = 0; lane < LANES; lane++)
        stop_channels(3 * lane, 3 * lane);

    stage("resets on the record stream done");

    bist_checks();

    // A hand-over after BIST searches from cleared words, on a channel that
    // still holds its contention case registers
    restart_run(CHANNELS - 1, 4, 700);
    case_summary(0);

    // Chip reset in the middle of a record stream
    fifo_check("before the chip reset");
    @(stream_strobe);
    #(200 * clk_period());
    chip_reset(CHIP_RESET_MINIMUM_NS);
    after_reset_values();
endtask
