// ============================================================================
// tca_tb_directed.svh: directed search view, aiding and core reset cases
// ============================================================================

// Rising spi_sclk edge, after spi_cs_n falls, that samples the last data bit
// of a write
localparam realtime WRITE_EDGE_NS = SPI_PERIOD / 2.0 + 55.0 * SPI_PERIOD;

// ============================================================================
// CODE_AIDING written during loop updates
// ============================================================================

// A 128-chip code at 448 samples a period, which leaves room in every period
// for the CODE_AIDING write and the two reads of the words in use
localparam int        AIDING_CHANNEL = 4;
localparam bit [31:0] AIDING_CARRIER = 32'h0123_4567;
localparam bit [31:0] AIDING_RATE    = 32'h4924_9249;
localparam bit [31:0] AIDING_PHASE   = 32'h2000_0000;
localparam int        AIDING_LENGTH  = 128;
localparam bit [31:0] AIDING_GAINS   = {16'd2000, 16'd32767};

// Landing of each write, from the launch of the dump's last sample to the
// spi_sclk edge that completes the write, in clk cycles. The sample leaves
// the crossing about 20 cycles after its launch, which the first stream of
// the run measures, so the writes land from a few cycles before it to more
// than 40 after, one cycle apart.
localparam int        AIDING_FIRST   = 16;
localparam int        AIDING_UPDATES = 48;

int aiding_latest_new   = -1;
int aiding_earliest_old = -1;

// Launch time of the sample with a given count, past or coming
function automatic realtime launch_time(longint count);
    longint index;
    longint latest;
    index  = launch_of_count(count);
    latest = launch_count - 1;
    if (index <= latest)
        return launch_times[index % RING];
    return launch_times[latest % RING] + real'(index - latest) * 3.0 * clk_period();
endfunction

// Datapath arithmetic section 5.3 with Kd = 0
function automatic longint aided_code(logic [31:0] carrier, longint aid);
    longint offset;
    longint code;
    offset = longint'(signed'(carrier - AIDING_CARRIER));
    code   = longint'(AIDING_RATE) + ((aid * offset) >>> 16);
    if (code < 0)
        return 0;
    if (code > 64'h7FFF_FFFF)
        return 64'h7FFF_FFFF;
    return code;
endfunction

// Last sample of the next code period after the one ending at end_count.
// remainder is the code phase beyond the period's end, in 2^-32 chips. The
// ten samples after a dump still run on the rate from before its update.
function automatic void next_period_end(inout longint end_count, inout longint remainder,
                                        input longint rate_before, input longint rate_after);
    longint total;
    longint samples;
    total   = remainder;
    samples = 0;
    while (total < (longint'(AIDING_LENGTH) << 32)) begin
        samples++;
        total += (samples < CLOSURE_SAMPLES) ? rate_before : rate_after;
    end
    end_count += samples;
    remainder  = total - (longint'(AIDING_LENGTH) << 32);
endfunction

// Datapath arithmetic section 5.3 and interface specification sections 3.2
// and 6: the aiding product is exact, and an update meeting a CODE_AIDING
// write uses its old or its new value. Each write lands one cycle later against
// its dump than the one before, with 0x0001 and 0xFFFF in turn, and each
// update's words in use are read over SPI before the next dump.
task automatic aiding_sweep();
    channel_session ignored;
    longint         start;
    longint         end_count;
    longint         remainder;
    longint         rate_before;
    longint         code_old;
    longint         code_new;
    longint         aid_old;
    longint         aid_new;
    realtime        moment;
    bit [31:0]      carrier;
    bit [31:0]      code;
    int             offset;
    int             old_count;
    int             new_count;
    int             either_count;

    // Hand-over, with the channel's records ignored since its words move
    reg_write_new(REG_PLL_GAINS,     AIDING_GAINS);
    reg_write_new(REG_FLL_DLL_GAINS, 32'h0);
    reg_write_new(REG_SHIFTS,        32'h0);
    reg_write_new(REG_CODE_AIDING,   32'h1);
    reg_write_new(channel_address(AIDING_CHANNEL, CH_CONFIG),       32'h0000_0100);
    reg_write_new(channel_address(AIDING_CHANNEL, CH_CARRIER_WORD), AIDING_CARRIER);
    reg_write_new(channel_address(AIDING_CHANNEL, CH_CODE_RATE),    AIDING_RATE);
    reg_write_new(channel_address(AIDING_CHANNEL, CH_CODE_PHASE),   AIDING_PHASE);
    reg_write_new(channel_address(AIDING_CHANNEL, CH_CODE_LENGTH),  32'(AIDING_LENGTH));
    reg_write_new(channel_address(AIDING_CHANNEL, CH_SEC_LENGTH),   32'h0000_0101);
    start = count_now() + 280;
    ignored = new(AIDING_CHANNEL, SESSION_IGNORE, count_now());
    scoreboard.add(ignored);
    start_at(AIDING_CHANNEL, start);

    // Sweep
    end_count    = start - 1;
    remainder    = longint'(AIDING_PHASE);
    rate_before  = longint'(AIDING_RATE);
    next_period_end(end_count, remainder, rate_before, rate_before);
    aid_old      = 1;
    old_count    = 0;
    new_count    = 0;
    either_count = 0;
    for (int k = 0; k < AIDING_UPDATES; k++) begin
        offset  = AIDING_FIRST + k;
        aid_new = (k % 2 == 0) ? 64'hFFFF : 64'h1;
        moment  = launch_time(end_count) + (real'(offset) + 0.25) * clk_period() - WRITE_EDGE_NS;
        if (moment < $realtime) begin
            fail($sformatf("aiding: the write for the dump ending at count %0d would start %0.1f ns late",
                           end_count, $realtime - moment));
            return;
        end
        wait_until_time(moment);
        spi_align = 0;
        reg_write(REG_CODE_AIDING, 32'(aid_new));
        spi_align = 1;
        reg_read(channel_address(AIDING_CHANNEL, CH_LIVE_CARRIER), carrier);
        reg_read(channel_address(AIDING_CHANNEL, CH_LIVE_CODE), code);

        code_old = aided_code(carrier, aid_old);
        code_new = aided_code(carrier, aid_new);
        if (longint'(code) == code_old && code_old != code_new) begin
            old_count++;
            if (aiding_earliest_old < 0)
                aiding_earliest_old = offset;
        end else if (longint'(code) == code_new && code_old != code_new) begin
            new_count++;
            aiding_latest_new = offset;
        end else if (longint'(code) == code_new) begin
            either_count++;
        end else begin
            fail($sformatf("aiding: update of the dump ending at count %0d, write completing %0d cycles after the launch of its last sample: LIVE_CODE %h with LIVE_CARRIER %h, expected %h from aid %h or %h from aid %h",
                           end_count, offset, code, carrier, 32'(code_old), 16'(aid_old), 32'(code_new),
                           16'(aid_new)));
            return;
        end

        next_period_end(end_count, remainder, rate_before, longint'(code));
        rate_before = longint'(code);
        aid_old     = aid_new;
    end
    stop_channels(AIDING_CHANNEL, AIDING_CHANNEL);

    $display("aiding: %0d updates with writes landing %0d to %0d cycles after the launch of the dump's last sample: %0d took the old aid, %0d the new, %0d gave one word for both",
             AIDING_UPDATES, AIDING_FIRST, AIDING_FIRST + AIDING_UPDATES - 1, old_count, new_count, either_count);
    $display("aiding: latest write taken by its update at %0d cycles, earliest write too late for it at %0d cycles",
             aiding_latest_new, aiding_earliest_old);
    $display("FIGURE aiding_updates_checked %0d", old_count + new_count + either_count);

    // A sweep that never crossed the update proves nothing
    if (old_count == 0 || new_count == 0)
        fail($sformatf("aiding: %0d updates took the old aid and %0d the new, expected both", old_count, new_count));
endtask

// ============================================================================
// Search view of record word 0 on code periods that end with the epoch
// ============================================================================

// The search view case runs on epochs of 512 samples. The start leaves
// room for the case's 24 writes at 125 samples each and its start index
// of 652.
localparam longint SEARCH_VIEW_EPOCH   = 512;
localparam longint SEARCH_VIEW_LEAD    = 3712;
localparam int     SEARCH_VIEW_RECORDS = 8;

int search_view_mark = 0;

// First sample of an epoch at least SEARCH_VIEW_LEAD samples ahead. Before
// any stream the first epoch ends where the chip reset put it, and later
// the latest stream after the length write gives the epoch ends.
task automatic search_view_start(output longint start);
    longint reference;
    longint earliest;
    longint epochs;
    if (stream_history.size() == 0) begin
        reference = first_epoch_end();
    end else begin
        while (streams_seen < search_view_mark + 2)
            wait_streams(1);
        reference = latest_epoch_count();
    end
    earliest = count_now() + SEARCH_VIEW_LEAD;
    epochs   = (earliest > reference) ? (earliest - reference - 1 + SEARCH_VIEW_EPOCH - 1) / SEARCH_VIEW_EPOCH : 0;
    start    = reference + 1 + epochs * SEARCH_VIEW_EPOCH;
endtask

// Interface specification section 7: the search fields of word 0 are those
// that the lane used for the latest code period that ended at or before the
// epoch-ending sample, which here is the period ending on that very sample
task automatic search_view_case();
    channel_session session;
    period_t        state;
    logic [31:0]    word0;
    longint         count;
    string          message;
    int             latest;
    int             aligned;
    longint         start;
    search_view_start(start);
    case_traffic = 1;
    run_case("search_view", 0, start);
    case_traffic = 0;
    case_summary(SEARCH_VIEW_RECORDS - 2);
    session = session_of(0);
    aligned = 0;
    foreach (stream_history[i]) begin
        count = longint'(stream_history[i].epoch_count());
        if (count < session.start_count || count > session.last_count)
            continue;
        latest = session.latest_period(count);
        if (latest < 0 || session.periods[latest].end_count != count) begin
            fail($sformatf("search view: no code period of channel 0 ends on the epoch-ending sample %0d", count));
            return;
        end
        word0   = stream_history[i].words[0][0];
        state   = session.search_in_use(count);
        message = session.search_mismatch(word0, state);
        if (message != "") begin
            fail($sformatf("search view: record of count %0d, where code period %0d ends: %s", count, latest + 1,
                           message));
            return;
        end
        $display("search view: count %0d, code period %0d: word 0 %h, pilot %0d data %0d valid %b%b", count,
                 latest + 1, word0, word0[20:14], word0[13:9], word0[25], word0[24]);
        aligned++;
    end
    $display("FIGURE search_view_records %0d", aligned);
    if (aligned < SEARCH_VIEW_RECORDS)
        fail($sformatf("search view: %0d records on code period ends, expected %0d", aligned, SEARCH_VIEW_RECORDS));
endtask

// ============================================================================
// Core reset landing in a record stream
// ============================================================================

// Each write of CONTROL.core_reset completes 360 to 363 cycles after a
// strobe, one cycle later each time, within the 576 cycles of the stream
localparam int PORT_CHANNEL  = 1;
localparam int PORT_LANDINGS = 4;
localparam int PORT_LEAD     = 360;

// One landing; delay is the fall of mp_valid after the write, in half cycles
task automatic core_reset_landing(int k, output int delay);
    realtime        strobe;
    realtime        edge_time;
    realtime        fall_before;
    int             judged_before;
    int             toggles;
    logic           previous;
    delay = -1;

    // Write completing within the stream
    stream_cut_allowed = 1;
    @(stream_strobe);
    strobe    = $realtime;
    edge_time = strobe + (real'(PORT_LEAD + k) + 0.75) * clk_period();
    wait_until_time(edge_time - WRITE_EDGE_NS);
    fall_before   = valid_fall_time;
    judged_before = port_changes_judged;
    spi_align = 0;
    spi_launch(8'h02, REG_CONTROL, 32'h1 << CONTROL_CORE_RESET);
    shadow[REG_CONTROL] = 32'h1 << CONTROL_CORE_RESET;
    wait_until_time(edge_time);
    if (mp_valid !== 1'b1)
        fail($sformatf("core reset landing %0d: mp_valid %b when the write completed, expected a stream under way",
                       k, mp_valid));

    // Port low within four cycles for the write to cross, two until the
    // reset and two to the next falling clk edge with mp_clk high
    wait_until_time(edge_time + 10.0 * clk_period());
    wait_spi_idle();
    spi_align = 1;
    if (valid_fall_time == fall_before || mp_valid !== 1'b0 || mp_epoch !== 1'b0 || mp_data !== 8'h00) begin
        fail($sformatf("core reset landing %0d: mp_valid %b mp_epoch %b mp_data %h 10 cycles after the write completed, expected all low",
                       k, mp_valid, mp_epoch, mp_data));
        return;
    end
    if (port_changes_judged == judged_before)
        fail($sformatf("core reset landing %0d: the record port monitor judged no change", k));
    delay = int'((valid_fall_time - edge_time) / clk_period() * 2.0);
    $display("core reset landing %0d: write completed %0d cycles after the strobe, mp_valid fell %0.1f cycles later",
             k, PORT_LEAD + k, real'(delay) / 2.0);

    // Channels idle from the reset on
    channels_idle_from_now();

    // Port low and mp_clk running while the reset lasts, then the release
    toggles  = 0;
    previous = mp_clk;
    repeat (24) begin
        #(clk_period_ps * 1ps);
        if (mp_valid !== 1'b0 || mp_epoch !== 1'b0 || mp_data !== 8'h00)
            fail($sformatf("core reset landing %0d: mp_valid %b mp_epoch %b mp_data %h during the reset", k,
                           mp_valid, mp_epoch, mp_data));
        if (mp_clk !== previous)
            toggles++;
        previous = mp_clk;
    end
    if (toggles != 24)
        fail($sformatf("core reset landing %0d: mp_clk toggled %0d times in 24 cycles of the reset", k, toggles));
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CHANNEL_STATE, 32'h0, "first access after a core reset");
    scoreboard.allow_gap();
endtask

// Interface specification sections 1.3 and 2.2: a core reset may come at
// any time and takes the record port low, but the port still changes only
// half a clk period before mp_clk falls, which the record port monitor
// judges. The landings move by one cycle each, so they meet both mp_clk
// phases. The chip then starts a channel whose records are checked.
task automatic port_reset_landings();
    channel_session session;
    int             delay;
    int             shortest;
    int             longest;
    shortest = -1;
    longest  = -1;
    for (int k = 0; k < PORT_LANDINGS; k++) begin
        core_reset_landing(k, delay);
        if (delay < 0)
            return;
        if (shortest < 0 || delay < shortest)
            shortest = delay;
        if (delay > longest)
            longest = delay;
    end
    stream_cut_allowed = 0;
    if (shortest == longest)
        fail($sformatf("core reset landings: mp_valid fell %0d half cycles after every write, expected the landings in both mp_clk phases",
                       shortest));

    // A channel after the last reset
    start_plain(PORT_CHANNEL, session);
    wait_count(session.start_count + 16);
    expect_state(PORT_CHANNEL, STATE_RUNNING, "channel started after the core reset landings");
    wait_streams(2);
    $display("FIGURE core_reset_landings %0d", PORT_LANDINGS);
    if (session.records_checked < 2)
        fail($sformatf("core reset landings: %0d records of channel %0d checked after the resets, expected 2",
                       session.records_checked, PORT_CHANNEL));
endtask

// ============================================================================
// Directed cases and the directed run
// ============================================================================

// Running channels would meet the directed channels' dumps in the loop engine
task automatic stop_running_channels();
    bit [31:0] states;
    reg_read(REG_CHANNEL_STATE, states);
    for (int c = 0; c < CHANNELS; c++)
        if (channel_state(states, c) == STATE_RUNNING || channel_state(states, c) == STATE_ARMED)
            stop_channels(c, c);
endtask

task automatic directed_aiding(string only);
    if (only != "" && only != "aiding")
        return;
    aiding_sweep();
    if (scoreboard.errors > 0)
        return;
    stage("aiding sweep done");
endtask

// The aiding sweep needs no record, so after a chip reset it fills the first
// epoch, and after other tests it runs last on an epoch of the reset length,
// which saves the bench the record streams. The search view case comes
// before the core resets, which land in its record streams. +only=aiding,
// +only=view or +only=port runs one case alone.
task automatic directed_cases(bit aiding_first);
    string   only;
    longint  count;
    realtime read_time;
    real     read_delay;
    only = "";
    void'($value$plusargs("only=%s", only));
    if (only != "" && only != "aiding" && only != "view" && only != "port") begin
        fail($sformatf("directed: no case named %s", only));
        return;
    end
    stop_running_channels();
    set_epoch_length(SEARCH_VIEW_EPOCH);
    search_view_mark = streams_seen;
    if (aiding_first)
        directed_aiding(only);
    plain_config(PORT_CHANNEL);

    if (only == "" || only == "view") begin
        search_view_case();
        if (scoreboard.errors > 0)
            return;
        stage("search view case done");
    end else begin
        wait_streams(2);
    end

    // The sample that ends an epoch leaves the crossing 120 cycles before the strobe
    count      = latest_epoch_count();
    read_time  = stream_history[stream_history.size() - 1].strobe_time - 120.0 * clk_period();
    read_delay = (read_time - launch_time(count)) / clk_period();
    $display("directed: a sample leaves the crossing %0.1f cycles after its launch", read_delay);

    if (only == "" || only == "port") begin
        port_reset_landings();
        stage("core reset landings done");
    end

    if (!aiding_first) begin
        stop_running_channels();
        set_epoch_length(EPOCH_DEFAULT);
        directed_aiding(only);
    end
    if (aiding_latest_new >= 0)
        $display("directed: aiding writes landed %0.1f to %0.1f cycles after the dump's last sample left the crossing, taken up to %0.1f, too late from %0.1f",
                 AIDING_FIRST - read_delay, AIDING_FIRST + AIDING_UPDATES - 1 - read_delay,
                 aiding_latest_new - read_delay, aiding_earliest_old - read_delay);
endtask

// The search run holds the same cases after its own, so this run only
// isolates them from a fresh chip reset
task automatic test_directed();
    watchdog_ns = 1_600_000;
    chip_reset();
    map_samples();
    directed_cases(1);
endtask
