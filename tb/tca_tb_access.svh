// ============================================================================
// tca_tb_access.svh: register port and reset checks
// ============================================================================

// ============================================================================
// Register port: reset values, register classes, back-to-back transfers
// ============================================================================

task automatic rw_check(bit [15:0] address, bit [31:0] data, string what);
    reg_write(address, data);
    reg_expect(address, stored_value(address, data), what);
endtask

task automatic register_reset_values();
    bit [15:0] unmapped [5] = '{16'h0040, 16'h00FC, 16'h0800, 16'h1600, 16'hFFFC};
    bit [31:0] data;
    bit [31:0] previous_count;

    // Global registers
    for (bit [15:0] address = 0; address < 16'h0040; address += 4) begin
        case (address)
            REG_SAMPLE_COUNT: begin
                reg_read(address, data);
                if (data == 0)
                    fail("SAMPLE_COUNT reads 0 after the reset");
                previous_count = data;
            end
            REG_STATUS:
                reg_expect(address, 32'h0, "STATUS after the reset", 32'hFFFF_FFF2);
            REG_PRIME_COUNT: begin
                reg_read(address, data);
                if (data > 64)
                    fail($sformatf("PRIME_COUNT %0d after the reset, expected one of the first slots", data));
            end
            default:
                reg_expect(address, reset_value(address), "reset value");
        endcase
    end
    reg_expect(REG_SAMPLE_COUNT, previous_count, "SAMPLE_COUNT advancing", 32'h0);
    reg_read(REG_SAMPLE_COUNT, data);
    if (data <= previous_count)
        fail($sformatf("SAMPLE_COUNT %0d did not advance from %0d", data, previous_count));

    // Unmapped addresses and the ignored address bits
    foreach (unmapped[i])
        reg_expect(unmapped[i], 32'h0, "unmapped address");
    reg_expect(16'h0001, CHIP_ID, "ID at a byte address");
    reg_expect(16'h0037, 32'h0, "SCRATCH at a byte address");

    // CONFIG of every channel
    for (int c = 0; c < CHANNELS; c++)
        reg_expect(channel_address(c, CH_CONFIG), reset_value(channel_address(c, CH_CONFIG)),
                   $sformatf("reset value of channel %0d", c));
endtask

// Every register of channel c and the unmapped rest of its block, while
// nothing has written the channel since the chip reset
task automatic channel_reset_values(int c);
    for (bit [15:0] offset = 0; offset <= CH_SEARCH_STATUS; offset += 4)
        reg_expect(channel_address(c, offset), reset_value(channel_address(c, offset)),
                   $sformatf("reset value of channel %0d", c));
    reg_expect(channel_address(c, CH_SEARCH_STATUS + 4), 32'h0, "unmapped channel address");
    reg_expect(channel_address(c, CHANNEL_STRIDE - 4), 32'h0, "unmapped channel address");
endtask

// EPOCH_LENGTH values that no epoch may take, written within the first
// epoch after the chip reset, whose length they cannot change
task automatic epoch_length_register();
    if (count_now() > first_epoch_end() - 2000)
        fail("EPOCH_LENGTH register check placed too late in the first epoch");
    rw_check(REG_EPOCH_LENGTH, 32'd201, "EPOCH_LENGTH below the minimum");
    rw_check(REG_EPOCH_LENGTH, 32'd1001, "EPOCH_LENGTH odd");
    rw_check(REG_EPOCH_LENGTH, 32'hFFFF_FFFF, "EPOCH_LENGTH all ones");
    rw_check(REG_EPOCH_LENGTH, 32'(EPOCH_DEFAULT), "EPOCH_LENGTH default");
endtask

// Register classes: the global read and write registers, and the channel
// c registers, read-only and write-only registers and words in use. The
// channel part leaves every other channel alone, so it runs beside a case.
task automatic register_classes(int c, bit with_globals, bit with_channel);
    bit [31:0]      data;
    bit [31:0]      earlier;
    channel_session session;

    // Read and write, global
    if (with_globals) begin
        rw_check(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
        rw_check(REG_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
        rw_check(REG_CONTROL, 32'hFFFF_FFFC, "CONTROL reserved bits");
        rw_check(REG_PLL_GAINS, 32'h8001_7FFF, "PLL_GAINS");
        rw_check(REG_FLL_DLL_GAINS, 32'h7FFF_8001, "FLL_DLL_GAINS");
        rw_check(REG_CODE_AIDING, 32'hFFFF_FFFF, "CODE_AIDING reserved bits");
        rw_check(REG_SHIFTS, 32'hFFFF_FFFF, "SHIFTS reserved bits");
        rw_check(REG_LOCK_THRESHOLD, 32'hFFFF_FFFF, "LOCK_THRESHOLD reserved bits");
    end
    if (!with_channel)
        return;

    // Read and write, channel, with the stored ranges
    rw_check(channel_address(c, CH_CONFIG), 32'h0000_0001, "CONFIG with int_length 0");
    rw_check(channel_address(c, CH_CONFIG), 32'hFFFF_FFFF, "CONFIG all ones");
    rw_check(channel_address(c, CH_CODE_RATE), 32'hFFFF_FFFF, "CODE_RATE bit 31");
    rw_check(channel_address(c, CH_CODE_LENGTH), 32'd100, "CODE_LENGTH below the minimum");
    rw_check(channel_address(c, CH_CODE_LENGTH), 32'hFFFF_FFFF, "CODE_LENGTH all ones");
    rw_check(channel_address(c, CH_PILOT_XA), 32'hFFFF_FFFF, "PILOT_XA reserved bits");
    rw_check(channel_address(c, CH_DATA_XB), 32'h7FFF_FFFF, "DATA_XB reserved bits");
    rw_check(channel_address(c, CH_SHORT_CYCLE), 32'hFFFF_FFFF, "SHORT_CYCLE reserved bits");
    rw_check(channel_address(c, CH_SEC_LENGTH), 32'h0000_0000, "SEC_LENGTH zero");
    rw_check(channel_address(c, CH_SEC_LENGTH), 32'hFFFF_FFFF, "SEC_LENGTH all ones");
    rw_check(channel_address(c, CH_SEC_DATA), 32'hFFFF_FFFF, "SEC_DATA reserved bits");
    rw_check(channel_address(c, CH_LOOP_INIT), 32'hFFFF_FFFF, "LOOP_INIT reserved bits");
    rw_check(channel_address(c, CH_SEC_PILOT3), 32'hFFFF_FFFF, "SEC_PILOT3 reserved bits");
    rw_check(channel_address(c, CH_CARRIER_WORD), 32'h8765_4321, "CARRIER_WORD");
    rw_check(channel_address(c, CH_START_SAMPLE), 32'hFEDC_BA98, "START_SAMPLE");

    // Read only
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, CHIP_ID, "ID after a write");
    reg_read(REG_CHANNEL_STATE, earlier);
    reg_write(REG_CHANNEL_STATE, ~earlier);
    reg_expect(REG_CHANNEL_STATE, earlier, "CHANNEL_STATE after a write");
    reg_read(REG_PRIME_COUNT, earlier);
    reg_write(REG_PRIME_COUNT, ~earlier);
    reg_expect(REG_PRIME_COUNT, earlier, "PRIME_COUNT after a write");
    reg_read(REG_SAMPLE_COUNT, earlier);
    reg_write(REG_SAMPLE_COUNT, 32'h0);
    reg_read(REG_SAMPLE_COUNT, data);
    if (data <= earlier)
        fail($sformatf("SAMPLE_COUNT %0d after a write of 0, earlier %0d", data, earlier));
    reg_read(channel_address(c, CH_LIVE_CARRIER), earlier);
    reg_write(channel_address(c, CH_LIVE_CARRIER), ~earlier);
    reg_expect(channel_address(c, CH_LIVE_CARRIER), earlier, "LIVE_CARRIER after a write");
    reg_read(channel_address(c, CH_SEARCH_STATUS), earlier);
    reg_write(channel_address(c, CH_SEARCH_STATUS), ~earlier);
    reg_expect(channel_address(c, CH_SEARCH_STATUS), earlier, "SEARCH_STATUS after a write");
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write");

    // Write only
    reg_write(REG_BIST_CONTROL, 32'h0);
    reg_expect(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL read");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write of 0 to BIST_CONTROL");
    reg_write(channel_address(c, CH_COMMAND), 32'h0);
    reg_expect(channel_address(c, CH_COMMAND), 32'h0, "COMMAND read");

    // Words in use of a running channel
    quiet_config(c);
    session = quiet_session(c, count_now() + 280);
    scoreboard.add(session);
    start_at(c, session.start_count);
    wait_count(session.start_count + 40);
    reg_expect(channel_address(c, CH_LIVE_CARRIER), session.carrier_word, "LIVE_CARRIER of a running channel");
    reg_expect(channel_address(c, CH_LIVE_CODE), session.code_rate, "LIVE_CODE of a running channel");
    expect_state(c, STATE_RUNNING, "CHANNEL_STATE with the channel running");
    stop_channels(c, c);
    expect_state(c, STATE_IDLE, "CHANNEL_STATE after a stop");
endtask

// The sticky status bits clear only on a write of 1 to their own bit
task automatic status_write_one_to_clear();
    stop_sample_clock(10);
    map_valid = 0;
    wait_samples(24);
    reg_expect(REG_STATUS, 32'h1 << STATUS_UNDERFLOW, "STATUS after a stop of the sample clock", 32'h3);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1 << STATUS_UNDERFLOW, "STATUS after a write of 0", 32'h3);
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_STATUS, 32'h1 << STATUS_UNDERFLOW, "STATUS after a write of 1 to other bits", 32'h3);
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write of 1 to underflow", 32'h3);
    map_samples();
endtask

// Writes at the shortest chip select gap, with chip select rising 0 to 20 ns
// after the last falling edge, data changing 0 to 20 ns after each falling
// edge, and the start drifting against clk by 0.27 cycle per transfer.
// The targets and sentinels are SCRATCH and registers of the idle channel c,
// so the writes leave every other channel and the loop settings alone
task automatic back_to_back_writes(int c);
    bit [15:0] targets [10];
    bit [15:0] sentinels [3];
    bit [31:0] expected [bit [15:0]];
    bit [31:0] value;
    targets[0] = REG_SCRATCH;
    targets[1] = channel_address(c, CH_SEC_DATA);
    targets[2] = channel_address(c, CH_LOOP_INIT);
    targets[3] = channel_address(c, CH_SEC_PILOT2);
    targets[4] = channel_address(c, CH_CARRIER_WORD);
    targets[5] = channel_address(c, CH_CARRIER_PHASE);
    targets[6] = channel_address(c, CH_CODE_PHASE);
    targets[7] = channel_address(c, CH_START_SAMPLE);
    targets[8] = channel_address(c, CH_SEC_PILOT0);
    targets[9] = channel_address(c, CH_SEC_PILOT1);
    sentinels[0] = channel_address(c, CH_DATA_XA);
    sentinels[1] = channel_address(c, CH_SHORT_CYCLE);
    sentinels[2] = channel_address(c, CH_SEC_PILOT3);
    foreach (sentinels[i]) begin
        reg_write(sentinels[i], 32'h0000_0303 + 32'(i));
        expected[sentinels[i]] = stored_value(sentinels[i], 32'h0000_0303 + 32'(i));
    end

    spi_align = 0;
    for (int k = 0; k < 15; k++) begin
        spi_cs_delay_ps   = (k % 5) * 5000;
        spi_mosi_delay_ps = ((k / 5) % 3) * 10000;
        spi_gap_ns        = 100.0 + real'((k * 1357) % clk_period_ps) / 1000.0;
        value             = mix32(32'(k) ^ 32'h00C0_FFEE);
        reg_write(targets[k % 10], value);
        expected[targets[k % 10]] = stored_value(targets[k % 10], value);
    end
    foreach (expected[address])
        reg_expect(address, expected[address], "register after back-to-back writes");
    reg_expect(REG_ID, CHIP_ID, "ID after back-to-back writes");

    // Each read directly follows a write to its address
    for (int k = 0; k < 4; k++) begin
        spi_cs_delay_ps   = (k % 5) * 5000;
        spi_mosi_delay_ps = (k % 3) * 10000;
        value             = mix32(32'(k) ^ 32'h0BAD_CAFE);
        rw_check(targets[k % 10], value, "read after a write to the same address");
    end
    spi_align         = 1;
    spi_cs_delay_ps   = 0;
    spi_mosi_delay_ps = 0;
    spi_gap_ns        = 100.0;
endtask

// ============================================================================
// Resets: each alone, in mid-traffic, at its minimum, and together
// ============================================================================

// Register traffic and samples before any reset, so the chip starts from
// whatever state that leaves
task automatic random_start();
    bit [31:0] seed;
    bit [31:0] unused;
    rst_n = 1'b1;
    judging = 0;
    seed = 32'h5EED_0001;
    for (int k = 0; k < 8; k++) begin
        seed = mix32(seed);
        spi_transfer((k % 3 == 2) ? 8'h03 : 8'h02, (seed[0] ? 16'h1000 : 16'h0000) | 16'(seed[15:4] & 12'h3FC),
                     mix32(seed), unused);
    end
endtask

task automatic after_reset_values();
    bit [15:0] addresses [10] = '{REG_CONTROL, REG_SCRATCH, REG_EPOCH_LENGTH, REG_PLL_GAINS, REG_LOCK_THRESHOLD,
                                  REG_CHANNEL_STATE, REG_BIST_STATUS, 16'h1004, 16'h1598, 16'h12D0};
    foreach (addresses[i])
        reg_expect(addresses[i], reset_value(addresses[i]), "register after a chip reset");
endtask

// Chip reset during an SPI write with a channel running; the write is ignored
task automatic chip_reset_mid_traffic();
    channel_session session;
    reg_write(REG_SCRATCH, 32'h0BAD_0BAD);
    start_plain(3, session);
    wait_count(session.start_count + 40);
    spi_align = 0;
    spi_launch(8'h02, REG_SCRATCH, 32'h1111_2222);
    #1000ns;
    chip_reset_assert();
    wait_spi_idle();
    #(CHIP_RESET_MINIMUM_NS * 1ns);
    chip_reset_release();
    spi_align = 1;
    after_reset_values();
endtask

// Chip reset at each clk cycle of an SPI write crossing and of a sample crossing
task automatic chip_reset_in_crossings();
    spi_align = 0;
    for (int j = 0; j < 6; j++) begin
        spi_launch(8'h02, REG_SCRATCH, 32'h5A5A_0000 + 32'(j));
        repeat (56)
            @(posedge spi_sclk);
        #(j * clk_period());
        chip_reset_assert();
        wait_spi_idle();
        #(CHIP_RESET_MINIMUM_NS * 1ns);
        chip_reset_release();
        reg_expect(REG_SCRATCH, 32'h0, $sformatf("SCRATCH after a chip reset %0d cycles into its write crossing", j));
    end
    for (int j = 0; j < 6; j++) begin
        @(posedge smp_clk);
        #(j * clk_period() + 0.5);
        chip_reset(CHIP_RESET_MINIMUM_NS);
        wait_samples(24);
        reg_expect(REG_STATUS, 32'h1 << STATUS_PRIMED,
                   $sformatf("STATUS after a chip reset %0d cycles after a sample edge", j), 32'h1 << STATUS_PRIMED);
    end
    spi_align = 1;
    map_samples();
endtask

// Chip select high ends a transfer: a write needs all 32 data bits
task automatic spi_shift_resets();
    int        cut [4] = '{8, 24, 40, 55};
    bit [31:0] unused;
    reg_write(REG_SCRATCH, 32'h1234_5678);
    foreach (cut[i]) begin
        spi_transfer(8'h02, REG_SCRATCH, 32'hDEAD_0000 + 32'(cut[i]), unused, cut[i]);
        reg_expect(REG_SCRATCH, 32'h1234_5678, $sformatf("SCRATCH after a write cut after %0d bits", cut[i]));
    end
    spi_transfer(8'h03, REG_ID, 32'h0, unused, 48);
    reg_expect(REG_ID, CHIP_ID, "ID after a read cut in its data");
    for (int j = 0; j < 3; j++) begin
        spi_cs_delay_ps = j * clk_period_ps;
        rw_check(REG_SCRATCH, 32'h0F0F_0000 + 32'(j), "SCRATCH with chip select rising late");
    end
    spi_cs_delay_ps = 0;
endtask

// Core reset with a channel running and an SPI write crossing into the core
task automatic core_reset_mid_traffic();
    channel_session session;
    start_plain(0, session);
    wait_count(session.start_count + 40);
    expect_state(0, STATE_RUNNING, "channel before a core reset");
    reg_write(REG_CONTROL, 32'h1 << CONTROL_CORE_RESET);
    core_reset_checks();
    reg_expect(channel_address(0, CH_CODE_LENGTH), 32'd128, "CODE_LENGTH during a core reset");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CHANNEL_STATE, 32'h0, "first access after a core reset");
    start_plain(0, session);
    wait_count(session.start_count + 40);
    expect_state(0, STATE_RUNNING, "channel started after a core reset");
endtask

// Sample reset asserted in each clk cycle of a sample period, channel running
task automatic sample_reset_mid_traffic();
    spi_align = 0;
    for (int j = 0; j < 3; j++) begin
        @(posedge smp_clk);
        #(j * clk_period() + 0.5);
        reg_write(REG_CONTROL, 32'h1 << CONTROL_SAMPLE_RESET);
        map_valid  = 0;
        fifo_watch = 0;
        reg_expect(REG_STATUS, 32'h0, "STATUS during a sample reset", 32'h7);
        reg_expect(REG_SCRATCH, shadow[REG_SCRATCH], "SCRATCH during a sample reset");
        reg_expect(REG_CHANNEL_STATE, 32'(STATE_RUNNING), "CHANNEL_STATE during a sample reset");
        reg_write(REG_CONTROL, 32'h0);
        reg_expect(REG_STATUS, 32'h0, "first access after a sample reset", 32'h1 << STATUS_OVERFLOW);
        wait_samples(24);
        reg_expect(REG_STATUS, 32'h1 << STATUS_PRIMED, "STATUS after a sample reset", 32'h1 << STATUS_PRIMED);
    end
    spi_align = 1;
    map_samples();
endtask

// Core and sample resets together, each for the shortest time a host can
// hold them: one transfer
task automatic core_and_sample_reset();
    channel_session session;
    reg_write(REG_CONTROL, 32'h3);
    map_valid  = 0;
    fifo_watch = 0;
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "first access after core and sample resets");
    reg_expect(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after core and sample resets");
    map_samples();
    start_plain(0, session);
    wait_count(session.start_count + 40);
    expect_state(0, STATE_RUNNING, "channel started after core and sample resets");
endtask

// Every reset at once; afterwards the global registers and each channel's
// CONFIG read their reset values, and a channel starts and runs
task automatic all_resets_together();
    channel_session session;
    reg_write(REG_CONTROL, 32'h3);
    spi_cs_n = 1'b1;
    chip_reset(CHIP_RESET_MINIMUM_NS);
    register_reset_values();
    map_samples();
    start_plain(1, session);
    wait_count(session.start_count + 40);
    reg_expect(REG_CHANNEL_STATE, 32'(STATE_RUNNING) << 2, "CHANNEL_STATE after all resets and a start");
endtask

// Every chip reset comes first, since each starts the first epoch again;
// the last one is asserted together with the soft resets
task automatic chip_reset_tests();
    random_start();
    chip_reset(CHIP_RESET_MINIMUM_NS);
    after_reset_values();
    chip_reset_in_crossings();
    chip_reset_mid_traffic();
    all_resets_together();
endtask

// The soft resets need no record stream, so they run in the first epoch
task automatic soft_reset_tests();
    status_write_one_to_clear();
    core_reset_mid_traffic();
    sample_reset_mid_traffic();
    core_and_sample_reset();
    stop_channels(0, 1);
endtask
