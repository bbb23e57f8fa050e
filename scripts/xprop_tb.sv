// ============================================================================
// xprop_tb.sv: chip outputs known after reset, four-state simulation
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    // ------------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------------

    localparam realtime CLK_HALF   = 4.0725;
    localparam realtime SMP_HALF   = 12.2185;
    localparam realtime SPI_HALF   = 25.0;
    localparam realtime RESET_TIME = 300.0;
    localparam realtime CHECK_FROM = 50.0;

    // The first epoch runs at the reset value of EPOCH_LENGTH, the next ones
    // at the minimum
    localparam int      FIRST_EPOCH_SAMPLES = 40920;
    localparam int      SHORT_EPOCH_SAMPLES = 216;

    logic       clk       = 1'b0;
    logic       smp_clk   = 1'b0;
    logic       rst_n     = 1'b0;
    logic [2:0] smp_a_i   = 3'b000;
    logic [2:0] smp_a_q   = 3'b000;
    logic [2:0] smp_b_i   = 3'b000;
    logic [2:0] smp_b_q   = 3'b000;
    logic       spi_sclk  = 1'b0;
    logic       spi_cs_n  = 1'b1;
    logic       spi_mosi  = 1'b0;
    wire        spi_miso;
    wire        mp_clk;
    wire  [7:0] mp_data;
    wire        mp_valid;
    wire        mp_epoch;
    wire  [3:0] scan_out;

    always #(CLK_HALF) clk = ~clk;
    always #(SMP_HALF) smp_clk = ~smp_clk;

    // Samples change 5 ns after the rising edge of smp_clk
    always @(posedge smp_clk) begin
        #5.0;
        {smp_a_i, smp_a_q, smp_b_i, smp_b_q} = 12'($urandom);
    end

    tca_chip u_chip (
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
        .test_mode (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    // Every output is strobed 1 ns after each edge of clk. spi_miso may float
    // only while spi_cs_n is high, and no other output may ever be X or Z.
    localparam int OUTPUTS = 6;

    string   output_name [OUTPUTS] = '{"mp_clk", "mp_valid", "mp_epoch", "mp_data", "scan_out", "spi_miso"};
    int      unknown     [OUTPUTS];
    realtime first_seen  [OUTPUTS];
    int      strobes;
    int      port_clock_edges;
    bit      checking = 1'b0;

    task automatic strobe_output(int index, bit is_unknown);
        if (is_unknown) begin
            if (unknown[index] == 0) begin
                first_seen[index] = $realtime;
            end
            unknown[index]++;
        end
    endtask

    always @(posedge mp_clk) begin
        if (checking && rst_n) begin
            port_clock_edges++;
        end
    end

    always @(clk) begin
        #1.0;
        if (checking) begin
            strobes++;
            strobe_output(0, $isunknown(mp_clk));
            strobe_output(1, $isunknown(mp_valid));
            strobe_output(2, $isunknown(mp_epoch));
            strobe_output(3, $isunknown(mp_data));
            strobe_output(4, $isunknown(scan_out));
            strobe_output(5, spi_cs_n ? (spi_miso === 1'bx) : $isunknown(spi_miso));
        end
    end

    // ------------------------------------------------------------------------
    // SPI host, mode 0
    // ------------------------------------------------------------------------

    // The host changes spi_mosi after each falling edge of spi_sclk and
    // reads spi_miso at each rising edge, where the chip samples spi_mosi.
    task automatic spi_transfer(input int bits, input logic [95:0] send, output logic [95:0] received);
        received = '0;
        spi_cs_n = 1'b0;
        for (int i = bits - 1; i >= 0; i--) begin
            spi_mosi = send[i];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            received = {received[94:0], spi_miso};
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #200.0;
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] data);
        logic [95:0] received;
        spi_transfer(56, {40'h0, 8'h02, address, data}, received);
    endtask

    task automatic register_read(input logic [15:0] address, output logic [31:0] data);
        logic [95:0] received;
        spi_transfer(64, {32'h0, 8'h03, address, 8'h00, 32'h0}, received);
        data = received[31:0];
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The short run ends at +run_us. With +streams=N it runs on until N
    // record streams have ended, the first of them after the long first
    // epoch.
    initial begin
        logic [31:0] id;
        int          run_us;
        int          streams_wanted;
        int          streams;
        realtime     timeout;
        bit          passed;

        if (!$value$plusargs("run_us=%d", run_us)) begin
            run_us = 20;
        end
        if (!$value$plusargs("streams=%d", streams_wanted)) begin
            streams_wanted = 0;
        end

        // Chip reset from the unknown power-up state, with the clocks running
        #(CHECK_FROM);
        checking = 1'b1;
        #(RESET_TIME - CHECK_FROM);
        rst_n = 1'b1;
        #200.0;

        // Register port
        register_read(16'h0000, id);
        $display("INFO  check-xprop    ID reads 0x%08h", id);
        register_write(16'h000C, SHORT_EPOCH_SAMPLES);

        // Record streams, or the rest of the short run
        streams = 0;
        if (streams_wanted == 0) begin
            #(run_us * 1000.0 - $realtime);
        end else begin
            timeout = (FIRST_EPOCH_SAMPLES + streams_wanted * SHORT_EPOCH_SAMPLES) * 6.0 * CLK_HALF + 20000.0;
            fork
                while (streams < streams_wanted) begin
                    @(posedge mp_valid);
                    @(negedge mp_valid);
                    streams++;
                    $display("INFO  check-xprop    record stream %0d ended at %0.1f us", streams, $realtime / 1000.0);
                end
                #(timeout);
            join_any
            disable fork;
        end
        checking = 1'b0;

        // Verdict
        passed = streams == streams_wanted && port_clock_edges >= 100;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0) begin
                $display("PASS  %-13s  known at all %0d strobes", output_name[index], strobes);
            end else begin
                $display("FAIL  %-13s  unknown at %0d of %0d strobes, first at %0.1f ns",
                    output_name[index], unknown[index], strobes, first_seen[index]);
                passed = 1'b0;
            end
        end
        if (port_clock_edges < 100) begin
            $display("FAIL  check-xprop    mp_clk rose %0d times after the reset", port_clock_edges);
        end
        if (streams != streams_wanted) begin
            $display("FAIL  check-xprop    %0d of %0d record streams seen by %0.1f us", streams, streams_wanted, $realtime / 1000.0);
        end
        if (!passed) begin
            $display("FAIL  check-xprop    an output was unknown after the reset, or the port did not run");
            $fatal(1);
        end
        $display("PASS  check-xprop    no output unknown from %0.0f ns to %0.1f us, %0d mp_clk edges, %0d record streams",
            CHECK_FROM, $realtime / 1000.0, port_clock_edges, streams);
        $finish;
    end

endmodule
