// ============================================================================
// tca_chip_tb.sv: self-checking top-level testbench of the TUMUT-TCA chip
// ============================================================================

`timescale 1ns / 1ps

module tca_chip_tb;

    import tca_tb_pkg::*;
    import tca_tb_check_pkg::*;

    // ========================================================================
    // Chip pins
    // ========================================================================

    logic       clk;
    logic       rst_n;
    logic       smp_clk;
    logic [2:0] smp_a_i;
    logic [2:0] smp_a_q;
    logic [2:0] smp_b_i;
    logic [2:0] smp_b_q;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire        spi_miso;
    wire        mp_clk;
    wire  [7:0] mp_data;
    wire        mp_valid;
    wire        mp_epoch;
    wire  [3:0] scan_out;
    logic       test_mode = 1'b0;

    // A weak driver shows whether spi_miso is high impedance
    logic       miso_probe;
    assign (weak0, weak1) spi_miso = miso_probe;

    tca_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_clk   (smp_clk),
        .smp_a_i   (smp_a_i),
        .smp_a_q   (smp_a_q),
        .smp_b_i   (smp_b_i),
        .smp_b_q   (smp_b_q),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .mp_clk    (mp_clk),
        .mp_data   (mp_data),
        .mp_valid  (mp_valid),
        .mp_epoch  (mp_epoch),
        .scan_en   (1'b0),
        .test_mode (test_mode),
        .scan_in   (4'h0),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    localparam int RING              = 65536;
    localparam int CASE_SAMPLES_MOST = 131072;

    localparam int SOURCE_RANDOM = 0;
    localparam int SOURCE_CASE   = 1;

    string          test_name       = "workload";
    int             show_channel    = -1;
    record_checker  scoreboard      = new();
    longint         clk_period_ps   = 8145;
    longint         clk_low_ps      = 4072;
    longint         smp_high_ps     = 12217;
    longint         smp_low_ps      = 12218;
    longint         smp_phase_ps    = 0;
    longint         smp_shift_ps    = 0;
    int             smp_fast_left   = 0;
    longint         sample_delay_ps = 6000;
    bit             smp_running     = 0;
    event           smp_virtual_edge;
    event           sample_launched;
    event           stream_done;
    event           stream_strobe;
    bit             clocks_ready    = 0;
    longint         cycle           = 0;
    longint         watchdog_ns     = 2_000_000;

    // Samples
    longint         launch_count    = 0;
    realtime        launch_times [RING];
    int             sample_source   = SOURCE_RANDOM;
    bit [31:0]      sample_seed     = 32'h1234_5678;
    logic [11:0]    case_sample_memory [CASE_SAMPLES_MOST];
    longint         case_first_launch = 0;
    longint         case_stream_end   = 0;

    // Count mapping
    bit             map_valid          = 0;
    longint         map_launch         = 0;
    longint         map_count          = 0;
    longint         map_launch_pending = 0;
    longint         map_prime          = -1;
    bit             fifo_watch         = 0;

    // Case tables
    string          case_name         = "";
    int             case_sample_count = 0;
    int             case_write_count  = 0;
    bit             case_traffic      = 0;
    bit             case_traffic_writes = 0;
    int             meta [string];
    logic [47:0]    case_writes  [1024];
    logic [39:0]    case_starts  [64];
    logic [143:0]   case_dumps   [4096];
    logic [63:0]    case_periods [8192];
    channel_session case_sessions[$];

    // SPI host, one transfer at a time
    bit [31:0]      shadow [bit [15:0]];
    bit             spi_request       = 0;
    bit [7:0]       spi_job_command   = 8'h00;
    bit [15:0]      spi_job_address   = 16'h0000;
    bit [31:0]      spi_job_data      = 32'h0;
    int             spi_job_stop      = 0;
    bit [31:0]      spi_job_result    = 32'h0;
    longint         spi_job_fetch     = 0;
    bit             spi_align         = 1;
    longint         spi_phase_ps      = 0;
    longint         spi_mosi_delay_ps = 0;
    longint         spi_cs_delay_ps   = 0;
    realtime        spi_gap_ns        = 100.0;
    int             spi_transfers     = 0;
    realtime        spi_cs_edge_time  = -1.0e6;
    realtime        sclk_rise_time    = -1.0;

    // Record port
    bit             reset_applied        = 0;
    bit             judging              = 0;
    bit             stream_cut_allowed   = 0;
    bit             port_armed           = 0;
    bit             collecting           = 0;
    int             byte_index           = 0;
    int             streams_seen         = 0;
    longint         release_cycle        = 0;
    longint         latency_reference    = -1;
    longint         latency_first        = -1;
    longint         valid_cycles         = 0;
    int             port_changes_judged  = 0;
    realtime        valid_fall_time      = -1.0;
    record_stream   current_stream;
    record_stream   stream_history[$];

    `include "tb/tca_tb_tasks.svh"
    `include "tb/tca_tb_cases.svh"
    `include "tb/tca_tb_tracking.svh"
    `include "tb/tca_tb_ports.svh"
    `include "tb/tca_tb_access.svh"
    `include "tb/tca_tb_virus.svh"
    `include "tb/tca_tb_directed.svh"

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin : core_clock
        clk = 1'b0;
        wait (clocks_ready);
        forever begin
            #(clk_low_ps * 1ps);
            clk = 1'b1;
            #((clk_period_ps - clk_low_ps) * 1ps);
            clk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // smp_clk at three clk periods from the same time base, so the two stay
    // locked in frequency. While stopped, its edges still pass as virtual
    // edges, and a shift moves the phase of every later edge. Each fast
    // period is one clk period short, which fills the crossing.
    initial begin : sample_clock
        bit launching;
        smp_clk = 1'b0;
        wait (clocks_ready);
        #((clk_low_ps + smp_phase_ps) * 1ps);
        forever begin
            -> smp_virtual_edge;
            launching = smp_running;
            if (launching) begin
                smp_clk = 1'b1;
                launch_times[launch_count % RING] = $realtime;
            end
            #(sample_delay_ps * 1ps);
            if (launching) begin
                {smp_a_i, smp_a_q, smp_b_i, smp_b_q} = sample_value(launch_count);
                launch_count++;
                -> sample_launched;
            end
            #((smp_high_ps - sample_delay_ps) * 1ps);
            smp_clk = 1'b0;
            #((smp_low_ps + smp_shift_ps - ((smp_fast_left > 0) ? clk_period_ps : 0)) * 1ps);
            smp_shift_ps = 0;
            if (smp_fast_left > 0)
                smp_fast_left--;
        end
    end

    // Sample data change on the first clk edge from 2 ns after the smp_clk
    // edge on, within the 2 ns to 10 ns window, which saves the simulator a
    // time step per sample
    function automatic longint edge_delay_ps(longint phase);
        longint best;
        longint offset;
        best = 6000;
        for (longint m = 0; m < 5; m++) begin
            offset = m * clk_period_ps - phase;
            if (offset >= 2000 && offset <= 10000 && (best == 6000 || offset < best))
                best = offset;
            offset = m * clk_period_ps + (clk_period_ps - clk_low_ps) - phase;
            if (offset >= 2000 && offset <= 10000 && (best == 6000 || offset < best))
                best = offset;
        end
        return best;
    endfunction

    function automatic logic [11:0] sample_value(longint index);
        case (sample_source)
            SOURCE_CASE:
                if (index >= case_first_launch && index < case_stream_end)
                    return case_sample_memory[index - case_first_launch];
            default:
                ;
        endcase
        return mix32(sample_seed ^ 32'(index))[11:0];
    endfunction

    // ========================================================================
    // SPI host
    // ========================================================================

    // The spi_miso paths from spi_cs_n are timed as multicycle and false
    // paths, so the host never looks at spi_miso within two spi_sclk periods
    // of either edge of spi_cs_n
    always @(spi_cs_n)
        spi_cs_edge_time = $realtime;

    function automatic logic miso_look();
        assert ($realtime - spi_cs_edge_time >= 2.0 * SPI_PERIOD)
            else fail($sformatf("spi_miso looked at %0.3f ns after an spi_cs_n edge", $realtime - spi_cs_edge_time));
        return spi_miso;
    endfunction

    // spi_miso follows the weak bench driver both ways only when the chip does not drive it
    task automatic miso_floating(output bit floating);
        miso_probe = 1'b0;
        #1ps;
        floating = (miso_look() === 1'b0);
        miso_probe = 1'b1;
        #1ps;
        floating = floating && (miso_look() === 1'b1);
    endtask

    // The same probe inside the two spi_sclk periods after spi_cs_n falls,
    // where the host itself never looks
    task automatic miso_probe_early(output bit floating, output logic value);
        miso_probe = 1'b0;
        #1ps;
        floating = (spi_miso === 1'b0);
        value    = spi_miso;
        miso_probe = 1'b1;
        #1ps;
        floating = floating && (spi_miso === 1'b1);
    endtask

    // func.sdc gives the path from spi_cs_n to spi_miso two spi_sclk
    // periods, so the pin must be driven, at 0, by the second rising edge
    // after spi_cs_n falls
    task automatic miso_settled_check(int bit_index);
        bit   floating;
        logic value;
        miso_probe_early(floating, value);
        if (judging && rst_n === 1'b1 && (floating || value !== 1'b0))
            fail($sformatf("spi_miso %s at cycle %0d before rising spi_sclk edge %0d after spi_cs_n fell, expected driven at 0 within two spi_sclk periods",
                           floating ? "high impedance" : $sformatf("driven %b", value), cycle, bit_index + 1));
        miso_probe = 1'b1;
    endtask

    // func.sdc takes the path from clk to spi_miso as false, which holds
    // only while the driver enable changes with spi_cs_n high or in reset.
    // The weak bench driver is high during a transfer and the chip drives 0
    // outside the read data, so an enable change shows as a change of the pin
    // at a time other than a rising spi_sclk edge or an spi_cs_n edge.
    always @(spi_miso) begin
        if (judging && rst_n === 1'b1 && spi_cs_n === 1'b0 && $realtime != sclk_rise_time
            && $realtime != spi_cs_edge_time)
            fail($sformatf("spi_miso changed to %b at cycle %0d with spi_cs_n low, %0.3f ns after the latest rising spi_sclk edge: the driver enable changed while spi_cs_n was low",
                           spi_miso, cycle, $realtime - sclk_rise_time));
    end

    // One transfer in mode 0 for each request. Bits beyond spi_job_stop are
    // not sent: the chip select rises after that many rising edges.
    initial begin : spi_host
        bit [63:0] frame;
        int        total;
        bit        is_read;
        bit        floating;
        bit [31:0] received;
        forever begin
            wait (spi_request);
            is_read  = (spi_job_command == 8'h03);
            total    = is_read ? 64 : 56;
            frame    = is_read ? {spi_job_command, spi_job_address, 40'h0}
                               : {spi_job_command, spi_job_address, spi_job_data, 8'h0};
            received = 32'h0;
            if (spi_job_stop > 0 && spi_job_stop < total)
                total = spi_job_stop;
            if (spi_align) begin
                @(posedge clk);
                #(spi_phase_ps * 1ps);
            end

            // Chip select and the first bit
            miso_probe       = 1'b1;
            spi_cs_edge_time = $realtime;
            spi_cs_n         = 1'b0;
            spi_mosi   = frame[63];
            #(SPI_PERIOD / 2.0);

            for (int b = 0; b < total; b++) begin
                if (b == 1)
                    miso_settled_check(b);
                if (judging && is_read && b >= 2 && b < 32 && miso_look() !== 1'b0)
                    fail($sformatf("spi_miso %b before the read data of address %h (bit %0d)", spi_miso,
                                   spi_job_address, b));
                if (is_read && b >= 32)
                    received = {received[30:0], miso_look()};
                sclk_rise_time = $realtime;
                spi_sclk       = 1'b1;
                if (b == 23)
                    spi_job_fetch = count_now();
                #(SPI_PERIOD / 2.0);
                spi_sclk = 1'b0;
                if (b == total - 1)
                    break;
                if (spi_mosi_delay_ps > 0)
                    #(spi_mosi_delay_ps * 1ps);
                spi_mosi = frame[62 - b];
                #(SPI_PERIOD / 2.0 - spi_mosi_delay_ps / 1000.0);
            end

            // Chip select high for the gap
            if (spi_cs_delay_ps > 0)
                #(spi_cs_delay_ps * 1ps);
            spi_cs_edge_time = $realtime;
            spi_cs_n         = 1'b1;
            spi_mosi = 1'b0;
            spi_transfers++;
            #(spi_gap_ns * 1ns);
            miso_floating(floating);
            if (judging && !floating)
                fail("spi_miso driven with spi_cs_n high, expected high impedance");
            spi_job_result = received;
            spi_request    = 0;
        end
    end

    // ========================================================================
    // Record port
    // ========================================================================

    // Interface specification section 1.3: the outputs change only half a
    // clk period before mp_clk falls, that is at a falling clk edge with
    // mp_clk high, which the multicycle path from clk to the record outputs
    // relies on
    realtime    clk_fall_time = -1.0;
    logic [9:0] port_previous = 10'h0;

    always @(negedge clk)
        clk_fall_time = $realtime;

    // A netlist starts from random flop values, so nothing is judged until
    // the first chip reset has been asserted
    always @(mp_data or mp_valid or mp_epoch) begin
        if ({mp_data, mp_valid, mp_epoch} !== port_previous) begin
            if (reset_applied && rst_n === 1'b1) begin
                port_changes_judged++;
                assert ($realtime == clk_fall_time && mp_clk === 1'b1)
                    else fail($sformatf("record port changed to data %h valid %b epoch %b at cycle %0d, %0.3f ns after the latest clk fall, mp_clk %b; expected a change only at the falling clk edge after mp_clk rises",
                                        mp_data, mp_valid, mp_epoch, cycle, $realtime - clk_fall_time, mp_clk));
            end
            if (port_previous[1] === 1'b1 && mp_valid === 1'b0)
                valid_fall_time = $realtime;
            port_previous = {mp_data, mp_valid, mp_epoch};
        end
    end

    always @(posedge mp_clk) begin
        if (port_armed) begin
            if (mp_valid)
                valid_cycles <= valid_cycles + 1;
            if (mp_epoch) begin
                if (collecting)
                    fail($sformatf("mp_epoch high at byte %0d of a stream", byte_index));
                if (!mp_valid)
                    fail("mp_epoch high with mp_valid low");
                -> stream_strobe;
                current_stream              = new();
                current_stream.strobe_time  = $realtime;
                current_stream.strobe_cycle = cycle;
                current_stream.valid_count  = valid_cycles;
                collecting = 1;
                byte_index = 0;
            end
            if (collecting) begin
                if (!mp_valid) begin
                    if (!stream_cut_allowed)
                        fail($sformatf("mp_valid fell after %0d bytes of a %0d-byte stream", byte_index, STREAM_BYTES));
                    collecting = 0;
                end else begin
                    current_stream.words[byte_index / 32][(byte_index / 4) % 8][31 - 8 * (byte_index % 4) -: 8] = mp_data;
                    byte_index++;
                    if (byte_index == STREAM_BYTES) begin
                        collecting = 0;
                        process_stream(current_stream);
                    end
                end
            end else if (mp_valid && !mp_epoch)
                fail("mp_valid high outside a record stream");
        end else
            collecting = 0;
    end

    // Interface specification section 4.4: the strobe comes exactly 120 clk
    // cycles after the epoch-ending sample left the crossing, and slot n
    // leaves it 3n cycles after slot 0. Slot 0 follows the chip reset within
    // the reset synchronizer and one cadence turn.
    function automatic void process_stream(record_stream stream);
        longint latency;
        latency = stream.strobe_cycle - release_cycle - 3 * longint'(stream.epoch_count());
        stream.latency = latency;
        if (latency_first < 0)
            latency_first = latency;
        if (latency_reference < 0) begin
            latency_reference = latency;
            if (latency < 120 + 1 || latency > 120 + 12)
                fail($sformatf("strobe %0d cycles after the chip reset and 3 * %0d, expected 120 plus one to twelve",
                               latency, stream.epoch_count()));
        end else if (latency != latency_reference)
            fail($sformatf("strobe latency %0d cycles for the epoch ending at count %0d, earlier %0d",
                           latency, stream.epoch_count(), latency_reference));
        if (show_channel >= 0 && show_channel < CHANNELS)
            $display("record %0t channel %0d: %h %h %h %h %h %h %h %h", $realtime, show_channel,
                     stream.words[show_channel][0], stream.words[show_channel][1], stream.words[show_channel][2],
                     stream.words[show_channel][3], stream.words[show_channel][4], stream.words[show_channel][5],
                     stream.words[show_channel][6], stream.words[show_channel][7]);
        scoreboard.check_stream(stream);
        stream_history.push_back(stream);
        if (stream_history.size() > 400)
            void'(stream_history.pop_front());
        streams_seen++;
        -> stream_done;
    endfunction

    // ========================================================================
    // Run control
    // ========================================================================

    // smp_clk rises on a falling clk edge and falls on a rising one, and the
    // sample data change on clk edges too, so the sample clock adds no time
    // steps to the simulation. The sweep of the fifo behaviour moves it
    // through the other phases.
    function automatic longint aligned_phase_ps();
        return clk_period_ps - clk_low_ps;
    endfunction

    task automatic finish_run();
        $display("run %s: %0d record port changes judged", test_name, port_changes_judged);
        if (streams_seen > 0 && port_changes_judged == 0)
            fail("the record port monitor judged no change in a run with record streams");
        $display("FIGURE cycles %0d", cycle);
        if (latency_first >= 0)
            $display("FIGURE epoch_latency_cycles %0d", latency_first);
        for (int c = 0; c < CHANNELS; c++)
            if (scoreboard.channel_errors[c] > 0)
                $display("run %s: %0d records of channel %0d failed", test_name, scoreboard.channel_errors[c], c);
        $display("run %s: %0d streams checked, %0d SPI transfers, %0d errors", test_name,
                 scoreboard.streams_checked, spi_transfers, scoreboard.errors);
        if (scoreboard.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", scoreboard.errors);
        $finish;
    endtask

    initial begin : main
        real    period;
        longint phase;
        rst_n      = 1'b0;
        spi_cs_n   = 1'b1;
        spi_sclk   = 1'b0;
        spi_mosi   = 1'b0;
        miso_probe = 1'b1;
        {smp_a_i, smp_a_q, smp_b_i, smp_b_q} = 12'h0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("show=%d", show_channel));
        if ($value$plusargs("period_ns=%f", period)) begin
            clk_period_ps = longint'(period * 1000.0);
            clk_low_ps    = clk_period_ps / 2;
            smp_high_ps   = (3 * clk_period_ps) / 2;
            smp_low_ps    = 3 * clk_period_ps - smp_high_ps;
        end
        smp_phase_ps = aligned_phase_ps();
        if ($value$plusargs("smp_phase_ps=%d", phase))
            smp_phase_ps = phase % (3 * clk_period_ps);
        sample_delay_ps = edge_delay_ps(smp_phase_ps);
        smp_running  = 1;
        clocks_ready = 1;
        $display("run %s: clk %0d ps, smp_clk %0d ps at phase %0d ps", test_name, clk_period_ps,
                 3 * clk_period_ps, smp_phase_ps);

        fork
            begin
                while ($realtime < watchdog_ns)
                    #10us;
                fail($sformatf("watchdog: run %s did not end within %0d ns", test_name, watchdog_ns));
                finish_run();
            end
        join_none

        case (test_name)
            "workload": test_workload();
            "epoch":    test_epoch();
            "search":   test_search();
            "virus":    test_virus();
            "directed": test_directed();
            default:    fail($sformatf("no run named %s", test_name));
        endcase
        fifo_final_check();
        finish_run();
    end

endmodule
