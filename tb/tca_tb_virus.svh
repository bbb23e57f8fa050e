// ============================================================================
// tca_tb_virus.svh: power-virus run and BIST result per macro
// ============================================================================

// Power windows of one shortest epoch each. The stopping rule of the
// specification, section 11.4, is judged on the netlist's activity outside
// the bench, which cannot see power, so the count is a plusarg.
localparam int VIRUS_WINDOWS      = 16;
localparam int VIRUS_WINDOWS_MOST = 40000 / (3 * EPOCH_MINIMUM) - 1;
localparam int VIRUS_LEAD         = 400;

// ============================================================================
// virus: every channel tracking and searching at the shortest settings
// ============================================================================

// Every channel starts within the first epoch, which keeps its reset length,
// so the first short epoch after it already has all channels running. The
// windows run from that epoch's strobe, one strobe to the next.
task automatic test_virus();
    int           windows;
    longint       last_start;
    longint       cycles;
    longint       bytes;
    longint       window_cycles;
    longint       window_bytes;
    longint       records;
    longint       prompts;
    record_stream window_streams[$];

    windows = VIRUS_WINDOWS;
    void'($value$plusargs("virus_windows=%d", windows));
    if (windows < 2 || windows > VIRUS_WINDOWS_MOST) begin
        fail($sformatf("virus: %0d windows asked for, expected 2 to %0d", windows, VIRUS_WINDOWS_MOST));
        return;
    end
    watchdog_ns = 1_600_000;
    chip_reset();

    // Case
    case_traffic        = 1;
    case_traffic_writes = 1;
    run_case("virus", 0, first_epoch_end() - VIRUS_LEAD,
             first_epoch_end() + 1 + longint'(windows + 2) * EPOCH_MINIMUM);
    case_traffic_writes = 0;
    case_summary(windows / 2);
    stage("virus case done");

    // Windows
    last_start = 0;
    foreach (case_sessions[i])
        if (case_sessions[i].start_count > last_start)
            last_start = case_sessions[i].start_count;
    foreach (stream_history[i])
        if (longint'(stream_history[i].epoch_count()) > last_start && window_streams.size() <= windows)
            window_streams.push_back(stream_history[i]);
    if (window_streams.size() < windows + 1) begin
        fail($sformatf("virus: %0d streams with every channel running, expected %0d", window_streams.size(),
                       windows + 1));
        return;
    end

    // Epoch length and record port duty in every window
    for (int w = 0; w < windows; w++) begin
        cycles = window_streams[w + 1].strobe_cycle - window_streams[w].strobe_cycle;
        bytes  = window_streams[w + 1].valid_count - window_streams[w].valid_count;
        if (cycles != 3 * EPOCH_MINIMUM)
            fail($sformatf("virus: window %0d lasts %0d cycles, expected one epoch of %0d", w, cycles,
                           3 * EPOCH_MINIMUM));
        if (bytes != STREAM_BYTES)
            fail($sformatf("virus: window %0d has mp_valid high for %0d bytes, expected %0d", w, bytes,
                           STREAM_BYTES));
    end
    window_cycles = window_streams[windows].strobe_cycle - window_streams[0].strobe_cycle;
    window_bytes  = window_streams[windows].valid_count - window_streams[0].valid_count;

    // Records checked against the model
    records = 0;
    prompts = 0;
    foreach (case_sessions[i]) begin
        records += case_sessions[i].records_checked;
        prompts += case_sessions[i].prompts_checked;
    end

    $display("virus: %0d windows of %0d cycles from count %0d, %0d records and %0d prompts checked", windows,
             3 * EPOCH_MINIMUM, window_streams[0].epoch_count(), records, prompts);
    $display("FIGURE virus_windows %0d", windows);
    $display("FIGURE virus_window_cycles %0d", window_cycles);
    $display("FIGURE virus_window_start_ns %0d", longint'(window_streams[0].strobe_time));
    $display("FIGURE virus_window_end_ns %0d", longint'(window_streams[windows].strobe_time));
    $display("FIGURE virus_window_start_ps %0d", longint'(window_streams[0].strobe_time * 1000.0));
    $display("FIGURE virus_valid_duty_permille %0d", 2000 * window_bytes / window_cycles);
    $display("FIGURE virus_records_checked %0d", records);
    $display("FIGURE virus_prompts_checked %0d", prompts);
    if (window_cycles >= 40000)
        fail($sformatf("virus: window of %0d cycles, expected fewer than 40000", window_cycles));
endtask

// ============================================================================
// BIST result per macro
// ============================================================================

// Interface specification section 5.4: fail bit 16 + 2l is lane l's
// coherent-sum SRAM, 17 + 2l its energy SRAM, then the two record banks
task automatic bist_macro_report(bit [31:0] status);
    string name;
    int    passed;
    passed = 0;
    for (int m = 0; m < MACROS; m++) begin
        if (m < 2 * LANES && m % 2 == 0)
            name = $sformatf("lane %0d coherent sums", m / 2);
        else if (m < 2 * LANES)
            name = $sformatf("lane %0d energies", m / 2);
        else
            name = $sformatf("record bank %0d", m - 2 * LANES);
        $display("bist: %-22s %s", name, status[16 + m] ? "fail" : "pass");
        if (!status[16 + m] && status[BIST_DONE])
            passed++;
    end
    $display("FIGURE bist_macros_passed %0d", passed);
    if (passed != MACROS)
        fail($sformatf("BIST: %0d of %0d macros passed", passed, MACROS));
endtask
