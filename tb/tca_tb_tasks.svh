// ============================================================================
// tca_tb_tasks.svh: waits, SPI access, chip reset and sample mapping
// ============================================================================

localparam realtime SPI_PERIOD = 50.0;

// ============================================================================
// Failures and waits
// ============================================================================

function automatic void fail(string message);
    scoreboard.report(message);
endfunction

// Progress line for the run's log
function automatic void stage(string what);
    $display("stage: %s at count %0d, cycle %0d", what, count_now(), cycle);
endfunction

task automatic wait_cycles(longint count);
    #(count * clk_period_ps * 1ps);
endtask

// Sleeps through all but the last launch before waking on each one, so the
// simulator does not resume this process every sample period
task automatic wait_launch(longint index);
    if (smp_running && index - launch_count > 2)
        #((index - launch_count - 2) * 3 * clk_period_ps * 1ps);
    while (launch_count < index)
        @(sample_launched);
endtask

task automatic wait_samples(longint count);
    wait_launch(launch_count + count);
endtask

task automatic wait_streams(int count);
    int target;
    target = streams_seen + count;
    while (streams_seen < target)
        @(stream_done);
endtask

task automatic wait_spi_idle();
    wait (!spi_request);
endtask

// SAMPLE_COUNT that the latest launched sample will carry
function automatic longint count_now();
    return map_count + (launch_count - 1 - map_launch);
endfunction

function automatic longint launch_of_count(longint count);
    return map_launch + (count - map_count);
endfunction

// Waits until the latest launched sample carries the given count
task automatic wait_count(longint count);
    wait_launch(launch_of_count(count));
endtask

// The first epoch after a chip reset keeps the reset length, so a length
// written after the reset applies only from the end of that epoch on
function automatic longint first_epoch_end();
    return longint'(EPOCH_DEFAULT) - 1;
endfunction

task automatic set_epoch_length(longint length);
    reg_write(REG_EPOCH_LENGTH, 32'(length));
    scoreboard.change_epoch_length(longint'(stored_value(REG_EPOCH_LENGTH, 32'(length))));
endtask

// ============================================================================
// SPI transfers
// ============================================================================

// Hands one transfer to the SPI host and returns at once
task automatic spi_launch(bit [7:0] command, bit [15:0] address, bit [31:0] data, int stop_after = 0);
    wait (!spi_request);
    spi_job_command = command;
    spi_job_address = address;
    spi_job_data    = data;
    spi_job_stop    = stop_after;
    spi_request     = 1;
endtask

task automatic spi_transfer(input bit [7:0] command, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input int stop_after = 0);
    spi_launch(command, address, data, stop_after);
    wait (!spi_request);
    read_data = spi_job_result;
endtask

task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    spi_transfer(8'h02, address, data, unused);
    shadow[{address[15:2], 2'b00}] = data;
endtask

task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    spi_transfer(8'h03, address, 32'h0, data);
endtask

task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: address %h read %h, expected %h (mask %h)", what, address, data, expected, mask));
endtask

// Value that an RW register holds: the latest write, or after a chip reset its reset value
function automatic bit [31:0] held_value(bit [15:0] address);
    bit [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    return shadow.exists(word_address) ? stored_value(word_address, shadow[word_address]) : reset_value(word_address);
endfunction

// Hand-over writes that would store the value the register already holds are left out
task automatic reg_write_new(bit [15:0] address, bit [31:0] data);
    if (register_access(address) == ACCESS_RW && held_value(address) == stored_value(address, data))
        return;
    reg_write(address, data);
endtask

task automatic channel_command(int channel, bit [31:0] command);
    reg_write(channel_address(channel, CH_COMMAND), command);
endtask

// ============================================================================
// Chip reset
// ============================================================================

// Interface specification section 2.2: the record port is low and spi_miso
// high impedance while the chip reset is asserted
task automatic reset_port_checks();
    bit floating;
    #(2 * clk_period_ps * 1ps);
    @(negedge clk);
    while (rst_n === 1'b0) begin
        #(clk_period_ps * 1ps);
        if (rst_n !== 1'b0)
            break;
        if (mp_clk !== 1'b0 || mp_data !== 8'h00 || mp_valid !== 1'b0 || mp_epoch !== 1'b0)
            fail($sformatf("record port during the chip reset: mp_clk %b mp_data %h mp_valid %b mp_epoch %b",
                           mp_clk, mp_data, mp_valid, mp_epoch));
        if (!spi_request && spi_cs_n === 1'b1 && $realtime - spi_cs_edge_time >= 2.0 * SPI_PERIOD) begin
            miso_floating(floating);
            if (!floating)
                fail("spi_miso driven during the chip reset, expected high impedance");
        end
    end
endtask

task automatic chip_reset_assert();
    rst_n         = 1'b0;
    port_armed    = 1'b0;
    reset_applied = 1'b1;
    fork
        reset_port_checks();
    join_none
endtask

// spi_cs_n must be high at the release. The first transfer after every chip
// reset reads ID, with its first rising edge 100 ns after the release.
task automatic chip_reset_release();
    bit [31:0] id;
    wait_spi_idle();
    rst_n = 1'b1;
    release_cycle     = cycle;
    shadow.delete();
    map_valid         = 0;
    fifo_watch        = 0;
    latency_reference = -1;
    scoreboard.clear_sessions();
    scoreboard.restart_sequence(EPOCH_DEFAULT);
    #(100ns - SPI_PERIOD / 2.0 * 1ns);
    judging   = 1;
    spi_align = 0;
    reg_read(REG_ID, id);
    spi_align = 1;
    if (id !== CHIP_ID)
        fail($sformatf("first read after the chip reset: ID %h, expected %h", id, CHIP_ID));
    port_armed = 1'b1;
endtask

task automatic chip_reset(realtime length_ns = 250.0);
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    chip_reset_assert();
    #(length_ns * 1ns);
    chip_reset_release();
endtask

// Interface specification section 1.1: with test_mode at 1 every internal
// reset follows rst_n alone. After a chip reset in test mode the crossing
// must still prime. The SPI shift reset is bypassed as well, so the check
// makes exactly one transfer before test_mode returns to 0.
task automatic test_mode_reset();
    bit [31:0] status;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    chip_reset_assert();
    test_mode = 1'b1;
    #(CHIP_RESET_MINIMUM_NS * 1ns);
    rst_n = 1'b1;
    map_valid  = 0;
    fifo_watch = 0;
    shadow.delete();
    scoreboard.clear_sessions();
    wait_samples(40);
    reg_read(REG_STATUS, status);
    if (status[3:0] !== 4'b0101)
        fail($sformatf("STATUS %h after a chip reset in test mode, expected primed with underflow", status));
    chip_reset_assert();
    #(CHIP_RESET_MINIMUM_NS * 1ns);
    test_mode = 1'b0;
    #(CHIP_RESET_MINIMUM_NS * 1ns);
    chip_reset_release();
endtask

// ============================================================================
// Sample clock and count mapping
// ============================================================================

// Stops smp_clk after a rising edge for the given number of periods, moving
// its phase by shift_ps, and resumes it.
task automatic stop_sample_clock(int periods, longint shift_ps = 0);
    fifo_watch = 0;
    @(posedge smp_clk);
    #((sample_delay_ps + 500) * 1ps);
    smp_running = 0;
    map_launch_pending = launch_count - 1;
    repeat (periods)
        @(smp_virtual_edge);
    smp_shift_ps = shift_ps;
    @(smp_virtual_edge);
    #1ns;
    smp_running = 1;
endtask

// Interface specification, section 4.1: after a stop of at least eight
// periods the sample on the pins during the stop carries PRIME_COUNT. The
// SAMPLE_COUNT read confirms that mapping, and the steps of the fifo sweep
// leave it out.
task automatic map_samples(int periods = 10, longint shift_ps = 0, bit count_check = 1);
    bit [31:0] prime;
    bit [31:0] status;
    bit [31:0] sample_count;
    longint    earlier;
    stop_sample_clock(periods, shift_ps);
    wait_samples(24);
    reg_read(REG_PRIME_COUNT, prime);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_PRIMED])
        fail($sformatf("STATUS %h after the sample clock resumed, expected primed", status));
    if (!status[STATUS_UNDERFLOW])
        fail($sformatf("STATUS %h after a stop of %0d sample periods, expected underflow", status, periods));
    if (status[STATUS_OVERFLOW])
        fail($sformatf("STATUS %h reports an overflow after priming", status));
    if (prime[0])
        fail($sformatf("PRIME_COUNT %0d is odd", prime));
    reg_write(REG_STATUS, 32'h3);
    map_launch = map_launch_pending;
    map_count  = longint'(prime);
    map_prime  = longint'(prime);
    map_valid  = 1;
    fifo_watch = 1;
    if (!count_check)
        return;
    earlier = count_now();
    reg_read(REG_SAMPLE_COUNT, sample_count);
    if (longint'(sample_count) > count_now() || longint'(sample_count) < earlier - 24)
        fail($sformatf("SAMPLE_COUNT %0d, expected from %0d to %0d after PRIME_COUNT %0d",
                       sample_count, earlier - 24, count_now(), prime));
endtask

// Interface specification, section 4.1: once primed on a locked sample
// clock the crossing neither overflows nor runs empty, so STATUS stays
// primed with both sticky bits clear and PRIME_COUNT keeps its value
task automatic fifo_check(string what);
    bit [31:0] status;
    bit [31:0] prime;
    if (!fifo_watch)
        return;
    reg_read(REG_STATUS, status);
    reg_read(REG_PRIME_COUNT, prime);
    if (status[2:0] !== 3'b100)
        fail($sformatf("%s: STATUS %h, expected primed without underflow or overflow since count %0d", what,
                       status, map_prime));
    if (longint'(prime) != map_prime)
        fail($sformatf("%s: PRIME_COUNT %0d, expected %0d: the crossing primed again", what, prime, map_prime));
endtask

task automatic fifo_final_check();
    fifo_check($sformatf("end of run %s", test_name));
endtask
