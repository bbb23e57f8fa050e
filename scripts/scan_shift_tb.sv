// ============================================================================
// scan_shift_tb.sv: every scan chain shifted through end to end
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 4;

    // ------------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------------

    logic             shift_clock = 1'b0;
    logic             rst_n       = 1'b0;
    logic [CHAINS-1:0] scan_in    = '0;
    wire  [CHAINS-1:0] scan_out;
    wire              spi_miso;
    wire              mp_clk;
    wire  [7:0]       mp_data;
    wire              mp_valid;
    wire              mp_epoch;

    tca_chip u_chip (
        .clk       (shift_clock),
        .rst_n     (rst_n),
        .smp_clk   (shift_clock),
        .smp_a_i   (3'b000),
        .smp_a_q   (3'b000),
        .smp_b_i   (3'b000),
        .smp_b_q   (3'b000),
        .spi_sclk  (shift_clock),
        .spi_cs_n  (1'b0),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .mp_clk    (mp_clk),
        .mp_data   (mp_data),
        .mp_valid  (mp_valid),
        .mp_epoch  (mp_epoch),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chains from the database
    // ------------------------------------------------------------------------

    int traced_length [CHAINS];
    int output_of     [CHAINS];

    task automatic read_chains(string file_name);
        int    file;
        int    fields;
        int    chain;
        int    output_index;
        int    length;
        string line;
        bit    seen [CHAINS];

        file = $fopen(file_name, "r");
        if (file == 0) begin
            $display("FAIL  check-scan     cannot open %s", file_name);
            $fatal(1);
        end
        while ($fgets(line, file) > 0) begin
            fields = $sscanf(line, "%d %d %d", chain, output_index, length);
            if (fields != 3 || chain < 0 || chain >= CHAINS || output_index < 0
                || output_index >= CHAINS || length < 1 || seen[chain]) begin
                $display("FAIL  check-scan     unparsed line in %s: %s", file_name, line);
                $fatal(1);
            end
            seen[chain]          = 1'b1;
            traced_length[chain] = length;
            output_of[chain]     = output_index;
        end
        $fclose(file);
        foreach (seen[chain]) begin
            if (!seen[chain]) begin
                $display("FAIL  check-scan     %s has no line for scan_in[%0d]", file_name, chain);
                $fatal(1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Tester cycle
    // ------------------------------------------------------------------------

    // One 50 ns cycle: the clock rises at 0 and falls at 25, the tester
    // drives scan_in at 30 and strobes scan_out at 45. Driving after the
    // falling edge lets a falling-edge register at a chain's head take a
    // bit of its own, so every chain of N registers shows exactly N cycles
    // from scan_in to scan_out. A falling-edge register behind a rising-edge
    // one holds its neighbour's bit and shortens the chain by one.
    task automatic shift_cycle(input logic [CHAINS-1:0] drive, output logic [CHAINS-1:0] strobe);
        shift_clock = 1'b1;
        #25ns;
        shift_clock = 1'b0;
        #5ns;
        scan_in = drive;
        #15ns;
        strobe = scan_out;
        #5ns;
    endtask

    // ------------------------------------------------------------------------
    // Shift test
    // ------------------------------------------------------------------------

    // Registers without a reset keep the random value they started with, so
    // each chain is first flushed with zeros for twice its traced length.
    // Its stream then goes on with a 1, so the number of cycles until that 1
    // leaves the chain is the chain's length, and then with a second chain
    // length of random bits. Every bit of the first chain length after the
    // flush must come out in order.
    initial begin
        string             chain_file;
        int                seed;
        int                cycles;
        int                failures;
        logic [CHAINS-1:0] drive;
        logic [CHAINS-1:0] strobe;
        bit                stream      [CHAINS][$];
        int                start       [CHAINS];
        int                first_one   [CHAINS];
        int                mismatches  [CHAINS];

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("FAIL  check-scan     no +chains= file given");
            $fatal(1);
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        read_chains(chain_file);
        void'($urandom(seed));

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            start[chain] = 2 * traced_length[chain];
            for (int bit_index = 0; bit_index < start[chain]; bit_index++) begin
                stream[chain].push_back(1'b0);
            end
            stream[chain].push_back(1'b1);
            for (int bit_index = 1; bit_index < 2 * traced_length[chain] + 8; bit_index++) begin
                stream[chain].push_back(1'($urandom));
            end
            cycles           = (stream[chain].size() > cycles) ? stream[chain].size() : cycles;
            first_one[chain] = -1;
        end

        // Reset, with the clock running
        for (int cycle = 0; cycle < 4; cycle++) begin
            shift_cycle('0, strobe);
        end
        rst_n = 1'b1;
        #50ns;

        // Flush and shift
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                drive[chain] = (cycle < stream[chain].size()) ? stream[chain][cycle] : 1'b0;
            end
            shift_cycle(drive, strobe);

            // The strobe of cycle k shows the bit driven in cycle k - N
            for (int chain = 0; chain < CHAINS; chain++) begin
                int length;
                int offset;
                bit seen_bit;
                length   = traced_length[chain];
                offset   = cycle - start[chain];
                seen_bit = strobe[output_of[chain]];
                if (offset >= 0 && seen_bit && first_one[chain] < 0) begin
                    first_one[chain] = offset;
                end
                if (offset >= length && offset < 2 * length && seen_bit != stream[chain][cycle - length]) begin
                    mismatches[chain]++;
                end
            end
        end

        // Verdict
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit passed;
            passed = first_one[chain] == traced_length[chain] && mismatches[chain] == 0;
            $display("%s  chain %0d        scan_in[%0d] -> scan_out[%0d]: %0d registers in the database, %s, %0d of %0d random bits wrong",
                passed ? "PASS" : "FAIL", chain, chain, output_of[chain], traced_length[chain],
                first_one[chain] < 0 ? "no marker came out" : $sformatf("%0d cycles measured", first_one[chain]),
                mismatches[chain], traced_length[chain]);
            failures += passed ? 0 : 1;
        end
        if (failures > 0) begin
            $display("FAIL  check-scan     %0d of %0d chains wrong", failures, CHAINS);
            $fatal(1);
        end
        $display("PASS  check-scan     %0d chains, every length and every bit as traced", CHAINS);
        $finish;
    end

endmodule
