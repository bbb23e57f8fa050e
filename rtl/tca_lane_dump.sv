// ============================================================================
// tca_lane_dump.sv: dump holding registers and round-robin output
// ============================================================================

module tca_lane_dump #(
    parameter int LANE = 0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              load,
    input  logic [1:0]        load_channel,
    input  logic [127:0]      load_data,
    input  logic              load_gen,
    input  logic              load_pilot_valid,
    output logic [2:0][31:0]  held_prompt,
    output logic              dump_valid,
    input  logic              dump_ready,
    output logic [3:0]        dump_channel,
    output logic              dump_gen,
    output logic              dump_pilot_valid,
    output logic [127:0]      dump_data
);

    logic [2:0]        hold_valid;
    logic [2:0][127:0] hold_data;
    logic [2:0]        hold_gen;
    logic [2:0]        hold_pilot_valid;
    logic [2:0]        hold_valid_next;
    logic [1:0]        last_channel;
    logic [1:0]        last_channel_next;
    logic [1:0]        pick;
    logic [1:0]        select;
    logic              transfer;

    // ------------------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------------------

    for (genvar m = 0; m < 3; m++) begin : g_hold
        logic hold_clk;

        tca_clock_gate u_hold_gate (
            .clk     (clk),
            .enable  ((load && load_channel == 2'(m)) || !rst_n),
            .scan_en (scan_en),
            .gclk    (hold_clk)
        );

        logic [127:0] data_q;
        logic         gen_q;
        logic         pilot_valid_q;

        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                data_q        <= 128'd0;
                gen_q         <= 1'b0;
                pilot_valid_q <= 1'b0;
            end else begin
                data_q        <= load_data;
                gen_q         <= load_gen;
                pilot_valid_q <= load_pilot_valid;
            end
        end

        assign hold_data[m]        = data_q;
        assign hold_gen[m]         = gen_q;
        assign hold_pilot_valid[m] = pilot_valid_q;

        // Pilot prompt of the channel's latest dump, for the records
        assign held_prompt[m] = hold_data[m][95:64];
    end

    // ------------------------------------------------------------------------
    // Round-robin output
    // ------------------------------------------------------------------------

    // The engine's grant comes from a flop and the dump is taken in the cycle
    // it is high. dump_valid and select are therefore registers, chosen from
    // the next holding state, and a presented dump stays selected until it
    // is taken.
    assign transfer = dump_valid && dump_ready;

    always_comb begin
        hold_valid_next   = hold_valid;
        last_channel_next = last_channel;
        if (transfer) begin
            hold_valid_next[select] = 1'b0;
            last_channel_next       = select;
        end
        if (load) begin
            hold_valid_next[load_channel] = 1'b1;
        end
    end

    always_comb begin
        pick = 2'd0;
        for (int step = 3; step >= 1; step--) begin
            logic [2:0] channel;
            channel = {1'b0, last_channel_next} + 3'(step);
            if (channel >= 3'd3) begin
                channel = channel - 3'd3;
            end
            if (hold_valid_next[channel[1:0]]) begin
                pick = channel[1:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid   <= 3'd0;
            last_channel <= 2'd2;
            dump_valid   <= 1'b0;
            select       <= 2'd0;
        end else begin
            hold_valid   <= hold_valid_next;
            last_channel <= last_channel_next;
            if (!dump_valid || transfer) begin
                dump_valid <= (hold_valid_next != 3'd0);
                select     <= pick;
            end
        end
    end

    assign dump_channel     = 4'(3 * LANE) + {2'd0, select};
    assign dump_gen         = hold_gen[select];
    assign dump_pilot_valid = hold_pilot_valid[select];
    assign dump_data        = hold_data[select];

endmodule
