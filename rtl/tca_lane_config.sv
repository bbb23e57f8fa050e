// ============================================================================
// tca_lane_config.sv: configuration registers of one channel
// ============================================================================

module tca_lane_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write,
    input  logic [4:0]  write_offset,
    input  logic [31:0] write_data,
    input  logic        read,
    input  logic [4:0]  read_offset,
    output logic [31:0] read_data,
    output logic        band,
    output logic [4:0]  int_length,
    output logic [31:0] carrier_word,
    output logic [31:0] carrier_phase,
    output logic [30:0] code_rate,
    output logic [31:0] code_phase,
    output logic [13:0] code_length,
    output logic [3:0]  lfsr_stages14,
    output logic [3:0][13:0] lfsr_taps,
    output logic [3:0][13:0] lfsr_init,
    output logic [13:0] short_pilot,
    output logic [13:0] short_data,
    output logic [6:0]  sec_length_pilot,
    output logic [4:0]  sec_length_data,
    output logic [19:0] sec_data,
    output logic [20:0] loop_init,
    output logic [31:0] start_sample,
    output logic [99:0] sec_pilot
);

    // ------------------------------------------------------------------------
    // Register offsets (word index)
    // ------------------------------------------------------------------------

    localparam logic [4:0] OFFSET_CONFIG        = 5'd1;
    localparam logic [4:0] OFFSET_CARRIER_WORD  = 5'd2;
    localparam logic [4:0] OFFSET_CARRIER_PHASE = 5'd3;
    localparam logic [4:0] OFFSET_CODE_RATE     = 5'd4;
    localparam logic [4:0] OFFSET_CODE_PHASE    = 5'd5;
    localparam logic [4:0] OFFSET_CODE_LENGTH   = 5'd6;
    localparam logic [4:0] OFFSET_PILOT_XA      = 5'd7;
    localparam logic [4:0] OFFSET_PILOT_XB      = 5'd8;
    localparam logic [4:0] OFFSET_DATA_XA       = 5'd9;
    localparam logic [4:0] OFFSET_DATA_XB       = 5'd10;
    localparam logic [4:0] OFFSET_SHORT_CYCLE   = 5'd11;
    localparam logic [4:0] OFFSET_SEC_LENGTH    = 5'd12;
    localparam logic [4:0] OFFSET_SEC_DATA      = 5'd13;
    localparam logic [4:0] OFFSET_LOOP_INIT     = 5'd14;
    localparam logic [4:0] OFFSET_START_SAMPLE  = 5'd15;
    localparam logic [4:0] OFFSET_SEC_PILOT0    = 5'd16;
    localparam logic [4:0] OFFSET_SEC_PILOT1    = 5'd17;
    localparam logic [4:0] OFFSET_SEC_PILOT2    = 5'd18;
    localparam logic [4:0] OFFSET_SEC_PILOT3    = 5'd19;

    // ------------------------------------------------------------------------
    // Clamped write values
    // ------------------------------------------------------------------------

    logic [4:0]  int_length_write;
    logic [13:0] code_length_write;
    logic [6:0]  sec_length_pilot_write;
    logic [4:0]  sec_length_data_write;

    assign int_length_write = (write_data[12:8] == 5'd0) ? 5'd1
                            : (write_data[12:8] > 5'd20) ? 5'd20
                            :                              write_data[12:8];

    assign code_length_write = (write_data[13:0] < 14'd128) ? 14'd128 : write_data[13:0];

    assign sec_length_pilot_write = (write_data[6:0] == 7'd0)   ? 7'd1
                                  : (write_data[6:0] > 7'd100)  ? 7'd100
                                  :                               write_data[6:0];

    assign sec_length_data_write = (write_data[12:8] == 5'd0)  ? 5'd1
                                 : (write_data[12:8] > 5'd20)  ? 5'd20
                                 :                               write_data[12:8];

    // ------------------------------------------------------------------------
    // Register bank
    // ------------------------------------------------------------------------

    // Each register has its own clock gate, opened only by an accepted write
    // to its offset, so the flops need no hold multiplexer.
    logic [19:1] load;

    for (genvar offset = 1; offset < 20; offset++) begin : g_load
        assign load[offset] = write && (write_offset == 5'(offset));
    end

    tca_gated_register #(
        .WIDTH       (6),
        .RESET_VALUE ({5'd1, 1'b0})
    ) u_config (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_CONFIG]),
        .d       ({int_length_write, write_data[0]}),
        .q       ({int_length, band})
    );

    tca_gated_register #(
        .WIDTH (32)
    ) u_carrier_word (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_CARRIER_WORD]),
        .d       (write_data),
        .q       (carrier_word)
    );

    tca_gated_register #(
        .WIDTH (32)
    ) u_carrier_phase (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_CARRIER_PHASE]),
        .d       (write_data),
        .q       (carrier_phase)
    );

    tca_gated_register #(
        .WIDTH       (31),
        .RESET_VALUE (31'h4000_0000)
    ) u_code_rate (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_CODE_RATE]),
        .d       (write_data[30:0]),
        .q       (code_rate)
    );

    tca_gated_register #(
        .WIDTH (32)
    ) u_code_phase (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_CODE_PHASE]),
        .d       (write_data),
        .q       (code_phase)
    );

    tca_gated_register #(
        .WIDTH       (14),
        .RESET_VALUE (14'd10230)
    ) u_code_length (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_CODE_LENGTH]),
        .d       (code_length_write),
        .q       (code_length)
    );

    for (genvar i = 0; i < 4; i++) begin : g_lfsr
        tca_gated_register #(
            .WIDTH (29)
        ) u_lfsr (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .load    (load[OFFSET_PILOT_XA + i]),
            .d       ({write_data[31], write_data[29:16], write_data[13:0]}),
            .q       ({lfsr_stages14[i], lfsr_taps[i], lfsr_init[i]})
        );
    end

    tca_gated_register #(
        .WIDTH (28)
    ) u_short_cycle (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_SHORT_CYCLE]),
        .d       ({write_data[29:16], write_data[13:0]}),
        .q       ({short_data, short_pilot})
    );

    tca_gated_register #(
        .WIDTH       (12),
        .RESET_VALUE ({5'd1, 7'd1})
    ) u_sec_length (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_SEC_LENGTH]),
        .d       ({sec_length_data_write, sec_length_pilot_write}),
        .q       ({sec_length_data, sec_length_pilot})
    );

    tca_gated_register #(
        .WIDTH (20)
    ) u_sec_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_SEC_DATA]),
        .d       (write_data[19:0]),
        .q       (sec_data)
    );

    tca_gated_register #(
        .WIDTH (21)
    ) u_loop_init (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_LOOP_INIT]),
        .d       (write_data[20:0]),
        .q       (loop_init)
    );

    tca_gated_register #(
        .WIDTH (32)
    ) u_start_sample (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_START_SAMPLE]),
        .d       (write_data),
        .q       (start_sample)
    );

    for (genvar i = 0; i < 3; i++) begin : g_sec_pilot
        tca_gated_register #(
            .WIDTH (32)
        ) u_sec_pilot (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .load    (load[OFFSET_SEC_PILOT0 + i]),
            .d       (write_data),
            .q       (sec_pilot[32*i +: 32])
        );
    end

    tca_gated_register #(
        .WIDTH (4)
    ) u_sec_pilot3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[OFFSET_SEC_PILOT3]),
        .d       (write_data[3:0]),
        .q       (sec_pilot[99:96])
    );

    // ------------------------------------------------------------------------
    // Read back
    // ------------------------------------------------------------------------

    // A channel that is not read returns 0, so the lane can OR the channels
    always_comb begin
        read_data = 32'd0;
        case (read_offset)
            OFFSET_CONFIG:        read_data = {19'd0, int_length, 7'd0, band};
            OFFSET_CARRIER_WORD:  read_data = carrier_word;
            OFFSET_CARRIER_PHASE: read_data = carrier_phase;
            OFFSET_CODE_RATE:     read_data = {1'b0, code_rate};
            OFFSET_CODE_PHASE:    read_data = code_phase;
            OFFSET_CODE_LENGTH:   read_data = {18'd0, code_length};
            OFFSET_PILOT_XA:      read_data = {lfsr_stages14[0], 1'b0, lfsr_taps[0], 2'd0, lfsr_init[0]};
            OFFSET_PILOT_XB:      read_data = {lfsr_stages14[1], 1'b0, lfsr_taps[1], 2'd0, lfsr_init[1]};
            OFFSET_DATA_XA:       read_data = {lfsr_stages14[2], 1'b0, lfsr_taps[2], 2'd0, lfsr_init[2]};
            OFFSET_DATA_XB:       read_data = {lfsr_stages14[3], 1'b0, lfsr_taps[3], 2'd0, lfsr_init[3]};
            OFFSET_SHORT_CYCLE:   read_data = {2'd0, short_data, 2'd0, short_pilot};
            OFFSET_SEC_LENGTH:    read_data = {19'd0, sec_length_data, 1'b0, sec_length_pilot};
            OFFSET_SEC_DATA:      read_data = {12'd0, sec_data};
            OFFSET_LOOP_INIT:     read_data = {11'd0, loop_init};
            OFFSET_START_SAMPLE:  read_data = start_sample;
            OFFSET_SEC_PILOT0:    read_data = sec_pilot[31:0];
            OFFSET_SEC_PILOT1:    read_data = sec_pilot[63:32];
            OFFSET_SEC_PILOT2:    read_data = sec_pilot[95:64];
            OFFSET_SEC_PILOT3:    read_data = {28'd0, sec_pilot[99:96]};
            default:              read_data = 32'd0;
        endcase
        if (!read) begin
            read_data = 32'd0;
        end
    end

endmodule
