// ============================================================================
// tca_lane.sv: three-channel correlator lane with search
// ============================================================================

module tca_lane #(
    parameter int LANE = 0
) (
    input  logic         clk,
    input  logic         rst_cfg_n,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         smp_valid,
    input  logic [11:0]  smp_data,
    input  logic         smp_lost,
    input  logic [31:0]  sample_count,
    input  logic         epoch_end,
    input  logic         cfg_wr,
    input  logic         cfg_rd,
    input  logic [15:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    input  logic [4:0]   acc_shift,
    input  logic [4:0]   search_shift,
    input  logic [4:0]   energy_shift,
    input  logic         bist_active,
    input  logic         bist_start,
    output logic         bist_busy,
    output logic [1:0]   bist_fail,
    output logic [5:0]   chan_state,
    output logic         search_busy,
    input  logic [2:0]   chan_lock,
    input  logic [2:0]   chan_bit,
    output logic         dump_valid,
    input  logic         dump_ready,
    output logic [3:0]   dump_channel,
    output logic         dump_gen,
    output logic         dump_pilot_valid,
    output logic [127:0] dump_data,
    output logic         start_valid,
    output logic [3:0]   start_channel,
    output logic         start_gen,
    output logic [31:0]  start_carrier,
    output logic [30:0]  start_code,
    output logic [20:0]  start_loop_init,
    input  logic         wb_valid,
    input  logic [3:0]   wb_channel,
    input  logic         wb_gen,
    input  logic [31:0]  wb_carrier,
    input  logic [30:0]  wb_code,
    input  logic         rec_rd,
    input  logic [1:0]   rec_channel,
    input  logic [2:0]   rec_word,
    output logic [31:0]  rec_rdata
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [1:0] STATE_IDLE    = 2'd0;
    localparam logic [1:0] STATE_ARMED   = 2'd1;
    localparam logic [1:0] STATE_RUNNING = 2'd2;
    localparam logic [1:0] STATE_LATE    = 2'd3;

    localparam logic [8:0] CHANNEL_BLOCK = 9'(32 + 3 * LANE);
    localparam logic [3:0] FIRST_CHANNEL = 4'(3 * LANE);

    localparam logic [4:0] OFFSET_COMMAND       = 5'd0;
    localparam logic [4:0] OFFSET_SEC_PILOT3    = 5'd19;
    localparam logic [4:0] OFFSET_LIVE_CARRIER  = 5'd20;
    localparam logic [4:0] OFFSET_LIVE_CODE     = 5'd21;
    localparam logic [4:0] OFFSET_SEARCH_STATUS = 5'd22;

    // Write-back use starts this many samples after the dump's last sample
    localparam logic [7:0] CLOSURE_SAMPLES = 8'd11;

    // Sum order, as in the dump word: EI EQ PI PQ LI LQ DI DQ
    localparam int SUM_PI = 2;
    localparam int SUM_PQ = 3;
    localparam int SUM_DI = 6;
    localparam int SUM_DQ = 7;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // sat_16(value >>> shift). The result overflows when a bit from
    // value[15 + shift] up to value[30] differs from the sign, so only the
    // low 16 bits of the shifter are built.
    function automatic logic [15:0] shift_saturate(input logic [31:0] value, input logic [4:0] shift);
        logic [30:0] level4;
        logic [22:0] level3;
        logic [18:0] level2;
        logic [16:0] level1;
        logic [15:0] level0;
        logic [15:0] differs_above;
        logic        overflow;

        // Arithmetic shift, built only as wide as the 16 result bits need
        for (int i = 0; i < 16; i++) begin
            level4[i] = shift[4] ? value[i+16] : value[i];
        end
        for (int i = 16; i < 31; i++) begin
            level4[i] = shift[4] ? value[31] : value[i];
        end
        for (int i = 0; i < 23; i++) begin
            level3[i] = shift[3] ? level4[i+8] : level4[i];
        end
        for (int i = 0; i < 19; i++) begin
            level2[i] = shift[2] ? level3[i+4] : level3[i];
        end
        for (int i = 0; i < 17; i++) begin
            level1[i] = shift[1] ? level2[i+2] : level2[i];
        end
        for (int i = 0; i < 16; i++) begin
            level0[i] = shift[0] ? level1[i+1] : level1[i];
        end

        // Overflow
        differs_above[15] = value[30] ^ value[31];
        for (int j = 14; j >= 0; j--) begin
            differs_above[j] = differs_above[j+1] || (value[15+j] ^ value[31]);
        end
        overflow = !shift[4] && differs_above[shift[3:0]];

        return overflow ? {value[31], {15{!value[31]}}} : level0;
    endfunction

    // Carrier cosine table; the sine table is the same one moved by eight
    // entries, sin_t[p] = cos_t[p - 8].
    function automatic logic [4:0] carrier_cos(input logic [4:0] index);
        case (index)
            5'd0, 5'd31:  return 5'sd15;
            5'd1, 5'd30:  return 5'sd14;
            5'd2, 5'd29:  return 5'sd13;
            5'd3, 5'd28:  return 5'sd12;
            5'd4, 5'd27:  return 5'sd10;
            5'd5, 5'd26:  return 5'sd7;
            5'd6, 5'd25:  return 5'sd4;
            5'd7, 5'd24:  return 5'sd1;
            5'd8, 5'd23:  return -5'sd1;
            5'd9, 5'd22:  return -5'sd4;
            5'd10, 5'd21: return -5'sd7;
            5'd11, 5'd20: return -5'sd10;
            5'd12, 5'd19: return -5'sd12;
            5'd13, 5'd18: return -5'sd13;
            5'd14, 5'd17: return -5'sd14;
            default:      return -5'sd15;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Channel configuration
    // ------------------------------------------------------------------------

    logic [8:0]             cfg_block;
    logic [4:0]             cfg_offset;
    logic [2:0]             cfg_hit;
    logic [2:0]             cfg_write;
    logic [2:0]             cfg_command;
    logic [2:0][1:0]        state;
    logic [2:0][1:0]        state_next;
    logic [2:0]             gen;
    logic [2:0]             gen_next;
    logic [2:0]             wb_pending;
    logic [2:0]             wb_pending_next;
    logic [2:0]             start_hit;
    logic [2:0]             start_hit_next;
    logic [2:0]             chan_start;
    logic [2:0]             chan_apply;

    logic [2:0][31:0]       cfg_read_data;
    logic [2:0]             cfg_band;
    logic [2:0][4:0]        cfg_int_length;
    logic [2:0][31:0]       cfg_carrier_word;
    logic [2:0][31:0]       cfg_carrier_phase;
    logic [2:0][30:0]       cfg_code_rate;
    logic [2:0][31:0]       cfg_code_phase;
    logic [2:0][13:0]       cfg_code_length;
    logic [2:0][3:0]        cfg_lfsr_stages14;
    logic [2:0][3:0][13:0]  cfg_lfsr_taps;
    logic [2:0][3:0][13:0]  cfg_lfsr_init;
    logic [2:0][13:0]       cfg_short_pilot;
    logic [2:0][13:0]       cfg_short_data;
    logic [2:0][6:0]        cfg_sec_length_pilot;
    logic [2:0][4:0]        cfg_sec_length_data;
    logic [2:0][19:0]       cfg_sec_data;
    logic [2:0][20:0]       cfg_loop_init;
    logic [2:0][31:0]       cfg_start_sample;
    logic [2:0][99:0]       cfg_sec_pilot;

    assign cfg_block   = cfg_addr[15:7];
    assign cfg_offset  = cfg_addr[6:2];

    for (genvar m = 0; m < 3; m++) begin : g_channel
        logic writable;

        assign cfg_hit[m]     = (cfg_block == CHANNEL_BLOCK + 9'(m));
        assign writable       = (state[m] == STATE_IDLE) || (state[m] == STATE_LATE);
        assign cfg_write[m]   = cfg_wr && cfg_hit[m] && writable
                                && (cfg_offset != OFFSET_COMMAND) && (cfg_offset <= OFFSET_SEC_PILOT3);
        assign cfg_command[m] = cfg_wr && cfg_hit[m] && (cfg_offset == OFFSET_COMMAND);

        tca_lane_config u_config (
            .clk              (clk),
            .rst_n            (rst_cfg_n),
            .scan_en          (scan_en),
            .write            (cfg_write[m]),
            .write_offset     (cfg_offset),
            .write_data       (cfg_wdata),
            .read             (cfg_rd && cfg_hit[m]),
            .read_offset      (cfg_offset),
            .read_data        (cfg_read_data[m]),
            .band             (cfg_band[m]),
            .int_length       (cfg_int_length[m]),
            .carrier_word     (cfg_carrier_word[m]),
            .carrier_phase    (cfg_carrier_phase[m]),
            .code_rate        (cfg_code_rate[m]),
            .code_phase       (cfg_code_phase[m]),
            .code_length      (cfg_code_length[m]),
            .lfsr_stages14    (cfg_lfsr_stages14[m]),
            .lfsr_taps        (cfg_lfsr_taps[m]),
            .lfsr_init        (cfg_lfsr_init[m]),
            .short_pilot      (cfg_short_pilot[m]),
            .short_data       (cfg_short_data[m]),
            .sec_length_pilot (cfg_sec_length_pilot[m]),
            .sec_length_data  (cfg_sec_length_data[m]),
            .sec_data         (cfg_sec_data[m]),
            .loop_init        (cfg_loop_init[m]),
            .start_sample     (cfg_start_sample[m]),
            .sec_pilot        (cfg_sec_pilot[m])
        );
    end

    // ------------------------------------------------------------------------
    // Sample input and slots
    // ------------------------------------------------------------------------

    // The sample is held for three cycles while channels 0, 1 and 2 take it
    // into stage A, two to four cycles after its smp_valid pulse.
    logic        in_valid;
    logic [11:0] in_data;
    logic        in_lost;
    logic        in_epoch;
    logic [31:0] in_count;
    logic [11:0] cur_data;
    logic        cur_lost;
    logic        cur_epoch;
    logic [31:0] epoch_count_next;
    logic [2:0]  present;
    logic [1:0]  slot_a;
    logic [1:0]  slot_b;
    logic [1:0]  slot_c;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid         <= 1'b0;
            in_data          <= 12'd0;
            in_lost          <= 1'b0;
            in_epoch         <= 1'b0;
            in_count         <= 32'd0;
            cur_data         <= 12'd0;
            cur_lost         <= 1'b0;
            cur_epoch        <= 1'b0;
            epoch_count_next <= 32'd0;
            start_hit        <= 3'd0;
            present          <= 3'd0;
            slot_a           <= 2'd0;
            slot_b           <= 2'd0;
            slot_c           <= 2'd0;
        end else begin
            in_valid <= smp_valid;
            if (smp_valid) begin
                in_data  <= smp_data;
                in_lost  <= smp_lost;
                in_epoch <= epoch_end;
                in_count <= sample_count;
            end
            if (in_valid) begin
                cur_data  <= in_data;
                cur_lost  <= in_lost;
                cur_epoch <= in_epoch;
            end
            if (in_valid && in_epoch) begin
                epoch_count_next <= in_count + 32'd1;
            end
            start_hit <= start_hit_next;

            // A held sample is taken by the three channels once only
            present <= {present[1:0], in_valid};
            slot_a  <= (in_valid || slot_a == 2'd2) ? 2'd0 : slot_a + 2'd1;
            slot_b  <= slot_a;
            slot_c  <= slot_b;
        end
    end

    // ------------------------------------------------------------------------
    // Channel selects
    // ------------------------------------------------------------------------

    // One-hot copies of the three slots, one copy for each group of fields,
    // so that no select drives more than about 32 multiplexer inputs. Each
    // copy is its own register with keep, or synthesis merges them.
    localparam int SELECT_B_PROMPT = 0;
    localparam int SELECT_B_STATE  = 1;
    localparam int SELECT_B_CODE   = 2;
    localparam int SELECT_B_COPIES = 3;

    localparam int SELECT_C_PHASE        = 0;
    localparam int SELECT_C_CARRIER      = 1;
    localparam int SELECT_C_CODE_PHASE   = 2;
    localparam int SELECT_C_CODE_RATE    = 3;
    localparam int SELECT_C_PILOT_INIT   = 4;
    localparam int SELECT_C_DATA_INIT    = 5;
    localparam int SELECT_C_PILOT_TAPS   = 6;
    localparam int SELECT_C_DATA_TAPS    = 7;
    localparam int SELECT_C_SHORT        = 8;
    localparam int SELECT_C_WB_CARRIER   = 9;
    localparam int SELECT_C_WB_CODE      = 10;
    localparam int SELECT_C_START_SAMPLE = 11;
    localparam int SELECT_C_ANNOUNCE     = 12;
    localparam int SELECT_C_SEARCH       = 13;
    localparam int SELECT_C_SECONDARY    = 14;
    localparam int SELECT_C_COPIES       = 22;

    logic [2:0]                      select_a;
    logic [SELECT_B_COPIES-1:0][2:0] select_b;
    logic [SELECT_C_COPIES-1:0][2:0] select_c;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_a <= 3'b001;
        end else if (in_valid || select_a[2]) begin
            select_a <= 3'b001;
        end else begin
            select_a <= {select_a[1:0], 1'b0};
        end
    end

    for (genvar copy = 0; copy < SELECT_B_COPIES; copy++) begin : g_select_b
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                select_b[copy] <= 3'b001;
            end else begin
                select_b[copy] <= select_a;
            end
        end
    end

    for (genvar copy = 0; copy < SELECT_C_COPIES; copy++) begin : g_select_c
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                select_c[copy] <= 3'b001;
            end else begin
                select_c[copy] <= select_b[SELECT_B_STATE];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Channel commands
    // ------------------------------------------------------------------------

    // The command is registered first and its start sample compared in the
    // next cycle, so the new state shows from the third cycle after the
    // write. The low half of the lead is taken for each channel in the
    // write cycle itself, when no other write can change the start sample.
    logic [2:0]  command_write_select;
    logic        command_write_start;
    logic        command_write_stop;
    logic [2:0][16:0] channel_lead_low;
    logic [16:0] command_lead_low;
    logic [15:0] command_start_high;
    logic [15:0] command_write_low;
    logic        command_write_carry;
    logic [15:0] command_write_high;
    logic [15:0] command_count_high;
    logic [2:0]  command_select;
    logic        command_start;
    logic        command_stop;
    logic [31:0] command_lead;
    logic        command_late;
    logic [2:0]  chan_cancel;

    for (genvar m = 0; m < 3; m++) begin : g_lead
        assign channel_lead_low[m] = {1'b0, cfg_start_sample[m][15:0]} + {1'b0, ~sample_count[15:0]} + 17'd1;
    end

    always_comb begin
        command_lead_low   = 17'd0;
        command_start_high = 16'd0;
        for (int m = 0; m < 3; m++) begin
            command_lead_low   |= cfg_hit[m] ? channel_lead_low[m] : 17'd0;
            command_start_high |= cfg_hit[m] ? cfg_start_sample[m][31:16] : 16'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write_select <= 3'd0;
            command_write_start  <= 1'b0;
            command_write_stop   <= 1'b0;
            command_write_low    <= 16'd0;
            command_write_carry  <= 1'b0;
            command_write_high   <= 16'd0;
            command_count_high   <= 16'd0;
            command_select       <= 3'd0;
            command_start        <= 1'b0;
            command_stop         <= 1'b0;
            command_lead         <= 32'd0;
        end else begin
            command_write_select <= cfg_command;
            command_write_start  <= cfg_wdata[0] && !bist_active;
            command_write_stop   <= cfg_wdata[1];
            command_write_low    <= command_lead_low[15:0];
            command_write_carry  <= command_lead_low[16];
            command_write_high   <= command_start_high;
            command_count_high   <= sample_count[31:16];

            command_select       <= command_write_select;
            command_start        <= command_write_start;
            command_stop         <= command_write_stop;
            command_lead[31:16]  <= command_write_high + ~command_count_high + {15'd0, command_write_carry};
            command_lead[15:0]   <= command_write_low;
        end
    end

    assign command_late = command_lead[31] || (command_lead[30:4] == 27'd0);
    assign chan_cancel  = (command_start || command_stop) ? command_select : 3'd0;

    // ------------------------------------------------------------------------
    // Write-back input
    // ------------------------------------------------------------------------

    logic        wb_in_valid;
    logic [3:0]  wb_in_channel;
    logic        wb_in_gen;
    logic [31:0] wb_in_carrier;
    logic [30:0] wb_in_code;
    logic [2:0]  wb_accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_in_valid   <= 1'b0;
            wb_in_channel <= 4'd0;
            wb_in_gen     <= 1'b0;
            wb_in_carrier <= 32'd0;
            wb_in_code    <= 31'd0;
        end else begin
            wb_in_valid   <= wb_valid;
            wb_in_channel <= wb_channel;
            wb_in_gen     <= wb_gen;
            wb_in_carrier <= wb_carrier;
            wb_in_code    <= wb_code;
        end
    end

    logic [2:0][31:0] wb_carrier_word;
    logic [2:0][30:0] wb_code_rate;

    for (genvar m = 0; m < 3; m++) begin : g_accept
        assign wb_accept[m] = wb_in_valid && (wb_in_channel == FIRST_CHANNEL + 4'(m))
                              && (state[m] == STATE_RUNNING) && (wb_in_gen == gen[m]);

        tca_gated_register #(
            .WIDTH (63)
        ) u_wb_words (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .load    (wb_accept[m]),
            .d       ({wb_in_carrier, wb_in_code}),
            .q       ({wb_carrier_word[m], wb_code_rate[m]})
        );
    end

    // ------------------------------------------------------------------------
    // Search engine
    // ------------------------------------------------------------------------

    logic              search_period_end;
    logic [15:0]       search_pilot_i;
    logic [15:0]       search_pilot_q;
    logic [15:0]       search_data_i;
    logic [15:0]       search_data_q;
    logic [2:0]        search_start;
    logic [2:0]        search_cancel;
    logic [2:0]        pilot_valid;
    logic [2:0]        data_valid;
    logic [2:0]        pilot_frozen;
    logic [2:0]        data_frozen;
    logic [2:0][6:0]   pilot_best;
    logic [2:0][4:0]   data_best;
    logic [2:0][4:0]   data_pointer;
    logic [2:0]        pilot_chip;
    logic [2:0]        data_chip;

    logic              coherent_men;
    logic              coherent_wen;
    logic              coherent_ren;
    logic [8:0]        coherent_addr;
    logic [31:0]       coherent_din;
    logic [31:0]       coherent_dout;
    logic              energy_men;
    logic              energy_wen;
    logic              energy_ren;
    logic [8:0]        energy_addr;
    logic [31:0]       energy_din;
    logic [31:0]       energy_dout;

    // Start and cancel reach the search one cycle late: they come from the
    // end of the ring and would otherwise run straight into its job choice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start  <= 3'd0;
            search_cancel <= 3'd0;
        end else begin
            search_start  <= chan_start;
            search_cancel <= chan_cancel;
        end
    end

    tca_search u_search (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .energy_shift     (energy_shift),
        .sec_length_pilot (cfg_sec_length_pilot),
        .sec_length_data  (cfg_sec_length_data),
        .sec_pilot        (cfg_sec_pilot),
        .sec_data         (cfg_sec_data),
        .chan_start       (search_start),
        .chan_cancel      (search_cancel),
        .period_end       (search_period_end),
        .period_channel   (slot_a),
        .pilot_i          (search_pilot_i),
        .pilot_q          (search_pilot_q),
        .data_i           (search_data_i),
        .data_q           (search_data_q),
        .pilot_valid      (pilot_valid),
        .data_valid       (data_valid),
        .pilot_frozen     (pilot_frozen),
        .data_frozen      (data_frozen),
        .pilot_best       (pilot_best),
        .data_best        (data_best),
        .data_pointer     (data_pointer),
        .pilot_chip       (pilot_chip),
        .data_chip        (data_chip),
        .busy             (search_busy),
        .coherent_men     (coherent_men),
        .coherent_wen     (coherent_wen),
        .coherent_ren     (coherent_ren),
        .coherent_addr    (coherent_addr),
        .coherent_din     (coherent_din),
        .coherent_dout    (coherent_dout),
        .energy_men       (energy_men),
        .energy_wen       (energy_wen),
        .energy_ren       (energy_ren),
        .energy_addr      (energy_addr),
        .energy_din       (energy_din),
        .energy_dout      (energy_dout)
    );

    // ------------------------------------------------------------------------
    // Correlator ring
    // ------------------------------------------------------------------------

    // Each channel's state passes through banks A, B and C on consecutive
    // cycles, so every recurrence below has three cycles to close. The bank
    // names give the stage that reads them; slot_a, slot_b and slot_c name
    // the channel in each stage.
    //
    // No carry runs through more than 16 bits in one stage. The phase
    // adders take their low half in stage A and their high half in stage B,
    // the accumulators their low half in stage B and their high half in
    // stage C, and the integrations their low half in stage C and their high
    // half in stage A. The chip advance follows the phase carry in stage C.
    // Controls that a stage needs early are computed in the stage before it
    // and enter the bank with the channel.

    // Copies of the controls, each for about 32 loads at most
    localparam int RUNNING_THETA  = 0;
    localparam int RUNNING_PHI    = 1;
    localparam int RUNNING_COPIES = 2;

    localparam int ADVANCE_K      = 0;
    localparam int ADVANCE_PILOT  = 1;
    localparam int ADVANCE_DATA   = 2;
    localparam int ADVANCE_COUNT  = 3;
    localparam int ADVANCE_COPIES = 4;

    localparam int WRAP_K        = 0;
    localparam int WRAP_PILOT_XA = 1;
    localparam int WRAP_DATA_XA  = 2;
    localparam int WRAP_XB       = 3;
    localparam int WRAP_COPIES   = 4;

    localparam int START_PHASE      = 0;
    localparam int START_CARRIER    = 1;
    localparam int START_CODE_PHASE = 2;
    localparam int START_CODE_RATE  = 3;
    localparam int START_PILOT      = 4;
    localparam int START_DATA       = 5;
    localparam int START_COUNT      = 6;
    localparam int START_RING       = 7;
    localparam int START_STATE      = 8;
    localparam int START_COPIES     = 9;

    localparam int APPLY_CARRIER = 0;
    localparam int APPLY_CODE    = 1;
    localparam int APPLY_STATE   = 2;
    localparam int APPLY_COPIES  = 3;

    // Bank A
    logic [31:0]       ra_theta;
    logic [31:0]       ra_cw;
    logic [31:0]       ra_phi;
    logic [30:0]       ra_rate;
    logic [13:0]       ra_k;
    logic [3:0][13:0]  ra_lfsr;
    logic [1:0][13:0]  ra_count;
    logic              ra_prev;
    logic [7:0][31:0]  ra_sum;
    logic [7:0][31:0]  ra_integ;
    logic [7:0]        ra_integ_carry;
    logic [7:0]        ra_period_end;
    logic [7:0]        ra_sum_clear;
    logic              ra_dump;
    logic              ra_clear;
    logic              ra_dump_pilot_valid;
    logic [5:0]        ra_sec_pilot;
    logic [1:0]        ra_sec_data;
    logic              ra_prompt_capture;
    logic              ra_prompt_running;
    logic [RUNNING_COPIES-1:0] ra_running;
    logic [7:0]        ra_since;
    logic [4:0]        ra_integ_count;
    logic [7:0]        ra_closure;
    logic              ra_lost_epoch;
    logic [14:0]       ra_period_status;
    logic              ra_dumped;

    // Bank B
    logic [31:0]       rb_theta;
    logic              rb_theta_carry;
    logic              rb_theta_step;
    logic [31:0]       rb_cw;
    logic [31:0]       rb_phi;
    logic              rb_phi_carry;
    logic              rb_phi_step;
    logic [30:0]       rb_rate;
    logic [13:0]       rb_k;
    logic [3:0][13:0]  rb_lfsr;
    logic [1:0][13:0]  rb_count;
    logic              rb_prev;
    logic [7:0][31:0]  rb_sum;
    logic [7:0][31:0]  rb_integ;
    logic              rb_dump;
    logic [7:0]        rb_integ_clear;
    logic              rb_dump_pilot_valid;
    logic              rb_prompt_capture;
    logic              rb_prompt_running;
    logic [3:0]        rb_chips;
    logic [9:0]        rb_i;
    logic [9:0]        rb_q;
    logic              rb_present;
    logic              rb_lost;
    logic              rb_epoch;
    logic [7:0]        rb_since;
    logic [4:0]        rb_integ_count;
    logic [7:0]        rb_closure;
    logic              rb_lost_epoch;
    logic [14:0]       rb_period_status;
    logic              rb_dumped;

    // Bank C
    logic [31:0]       rc_theta;
    logic [31:0]       rc_cw;
    logic [31:0]       rc_phi;
    logic [30:0]       rc_rate;
    logic [13:0]       rc_k;
    logic [3:0][13:0]  rc_lfsr;
    logic [1:0][13:0]  rc_count;
    logic              rc_prev;
    logic              rc_chip_p;
    logic [7:0][31:0]  rc_sum;
    logic [7:0]        rc_sum_carry;
    logic [7:0]        rc_sum_sign;
    logic [7:0][31:0]  rc_integ;
    logic              rc_lost;
    logic              rc_epoch;
    logic [7:0]        rc_since;
    logic [4:0]        rc_integ_count;
    logic [7:0]        rc_closure;
    logic              rc_lost_epoch;
    logic [14:0]       rc_period_status;
    logic              rc_dumped;
    logic              rc_running;
    logic              rc_period_end;
    logic [7:0]        rc_integ_update;
    logic              rc_count_hit;
    logic [15:0]       rc_samples;
    logic              rc_samples_borrow;
    logic [ADVANCE_COPIES-1:0] rc_advance;
    logic [WRAP_COPIES-1:0]    rc_k_last;
    logic [START_COPIES-1:0]   rc_start;
    logic [APPLY_COPIES-1:0]   rc_apply_ready;

    // Chip order in rb_chips: early, prompt, late, data
    localparam int CHIP_E = 3;
    localparam int CHIP_P = 2;
    localparam int CHIP_L = 1;
    localparam int CHIP_D = 0;

    // ------------------------------------------------------------------------
    // Stage A: chips, carrier wipe-off, phase low halves, integration
    // ------------------------------------------------------------------------

    logic              a_band;
    logic [13:0]       a_code_length;
    logic [3:0]        a_stages14;
    logic [1:0]        a_init_chip;
    logic [2:0]        a_code_i;
    logic [2:0]        a_code_q;
    logic signed [9:0] a_si;
    logic signed [9:0] a_sq;
    logic signed [9:0] a_cos;
    logic signed [9:0] a_sin;
    logic [9:0]        a_i;
    logic [9:0]        a_q;
    logic [16:0]       a_theta_low;
    logic [16:0]       a_phi_low;
    logic              a_k_last;
    logic [3:0]        a_lfsr_chip;
    logic [1:0]        a_lfsr_next_chip;
    logic              a_chip_p;
    logic              a_chip_next;
    logic              a_chip_e;
    logic              a_chip_l;
    logic              a_chip_d;
    logic [7:0][15:0]  a_integ_high;
    logic [1:0][2:0]   init_chip;

    // Output stage of each pilot code register at its initial state
    for (genvar m = 0; m < 3; m++) begin : g_init_chip
        for (genvar i = 0; i < 2; i++) begin : g_register
            assign init_chip[i][m] = cfg_lfsr_stages14[m][i] ? cfg_lfsr_init[m][i][13] : cfg_lfsr_init[m][i][12];
        end
    end

    // Configuration of the channel in stage A
    always_comb begin
        a_band        = 1'b0;
        a_code_length = 14'd0;
        a_stages14    = 4'd0;
        a_init_chip   = 2'd0;
        for (int m = 0; m < 3; m++) begin
            a_band        |= select_a[m] && cfg_band[m];
            a_code_length |= select_a[m] ? cfg_code_length[m] : 14'd0;
            a_stages14    |= select_a[m] ? cfg_lfsr_stages14[m] : 4'd0;
            a_init_chip   |= select_a[m] ? {init_chip[1][m], init_chip[0][m]} : 2'd0;
        end
    end

    // Sample of the channel's band, wiped off
    assign a_code_i = a_band ? cur_data[5:3] : cur_data[11:9];
    assign a_code_q = a_band ? cur_data[2:0] : cur_data[8:6];
    assign a_si     = cur_lost ? 10'sd0 : 10'($signed({1'b0, a_code_i, 1'b0} - 5'd7));
    assign a_sq     = cur_lost ? 10'sd0 : 10'($signed({1'b0, a_code_q, 1'b0} - 5'd7));
    assign a_cos    = 10'($signed(carrier_cos(ra_theta[31:27])));
    assign a_sin    = 10'($signed(carrier_cos(ra_theta[31:27] - 5'd8)));
    assign a_i      = a_si * a_cos + a_sq * a_sin;
    assign a_q      = a_sq * a_cos - a_si * a_sin;

    // Phase low halves
    assign a_theta_low = {1'b0, ra_theta[15:0]} + {1'b0, ra_cw[15:0]};
    assign a_phi_low   = {1'b0, ra_phi[15:0]} + {1'b0, ra_rate[15:0]};

    // Chips of the code state before this sample's advance, with a
    // one-chip lookahead for the early chip
    assign a_k_last = ({1'b0, ra_k} + 15'd1 == {1'b0, a_code_length});

    for (genvar i = 0; i < 4; i++) begin : g_chip
        assign a_lfsr_chip[i] = a_stages14[i] ? ra_lfsr[i][13] : ra_lfsr[i][12];
    end

    for (genvar i = 0; i < 2; i++) begin : g_next_chip
        logic reload;

        assign reload              = a_k_last || ((i == 0) && (ra_count[0] == 14'd1));
        assign a_lfsr_next_chip[i] = reload        ? a_init_chip[i]
                                   : a_stages14[i] ? ra_lfsr[i][12]
                                   :                 ra_lfsr[i][11];
    end

    // Early, prompt and late chips, half a chip apart
    assign a_chip_p    = a_lfsr_chip[0] ^ a_lfsr_chip[1];
    assign a_chip_next = a_lfsr_next_chip[0] ^ a_lfsr_next_chip[1];
    assign a_chip_e    = ra_phi[31] ? a_chip_next : a_chip_p;
    assign a_chip_l    = ra_phi[31] ? a_chip_p : ra_prev;
    assign a_chip_d    = a_lfsr_chip[2] ^ a_lfsr_chip[3];

    // Integration high half, with the carry of the low half from stage C
    for (genvar i = 0; i < 8; i++) begin : g_integ
        logic        secondary;
        logic [16:0] total;

        if (i >= SUM_DI) begin : g_data
            assign secondary = ra_sec_data[i - SUM_DI];
        end else begin : g_pilot
            assign secondary = ra_sec_pilot[i];
        end

        assign total           = {1'b0, ra_integ[i][31:16]} + {1'b0, ra_sum[i][31:16] ^ {16{secondary}}}
                                 + {16'd0, ra_integ_carry[i]};
        assign a_integ_high[i] = total[15:0];
    end

    // Search inputs of the code period that ended
    assign search_period_end = ra_period_end[0] && ra_running[RUNNING_THETA];
    assign search_pilot_i    = shift_saturate(ra_sum[SUM_PI], search_shift);
    assign search_pilot_q    = shift_saturate(ra_sum[SUM_PQ], search_shift);
    assign search_data_i     = shift_saturate(ra_sum[SUM_DI], search_shift);
    assign search_data_q     = shift_saturate(ra_sum[SUM_DQ], search_shift);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_theta            <= 32'd0;
            rb_theta_carry      <= 1'b0;
            rb_theta_step       <= 1'b0;
            rb_cw               <= 32'd0;
            rb_phi              <= 32'd0;
            rb_phi_carry        <= 1'b0;
            rb_phi_step         <= 1'b0;
            rb_rate             <= 31'd0;
            rb_k                <= 14'd0;
            rb_lfsr             <= '0;
            rb_count            <= '0;
            rb_prev             <= 1'b0;
            rb_sum              <= '0;
            rb_integ            <= '0;
            rb_dump             <= 1'b0;
            rb_dump_pilot_valid <= 1'b0;
            rb_prompt_capture   <= 1'b0;
            rb_prompt_running   <= 1'b0;
            rb_chips            <= 4'd0;
            rb_i                <= 10'd0;
            rb_q                <= 10'd0;
            rb_present          <= 1'b0;
            rb_lost             <= 1'b0;
            rb_epoch            <= 1'b0;
            rb_since            <= 8'd0;
            rb_integ_count      <= 5'd0;
            rb_closure          <= 8'd0;
            rb_lost_epoch       <= 1'b0;
            rb_period_status    <= '0;
            rb_dumped           <= 1'b0;
        end else begin
            rb_theta[31:16]     <= ra_theta[31:16];
            rb_theta[15:0]      <= ra_running[RUNNING_THETA] ? a_theta_low[15:0] : ra_theta[15:0];
            rb_theta_carry      <= ra_running[RUNNING_THETA] && a_theta_low[16];
            rb_theta_step       <= ra_running[RUNNING_THETA];
            rb_cw               <= ra_cw;
            rb_phi[31:16]       <= ra_phi[31:16];
            rb_phi[15:0]        <= ra_running[RUNNING_PHI] ? a_phi_low[15:0] : ra_phi[15:0];
            rb_phi_carry        <= ra_running[RUNNING_PHI] && a_phi_low[16];
            rb_phi_step         <= ra_running[RUNNING_PHI];
            rb_rate             <= ra_rate;
            rb_k                <= ra_k;
            rb_lfsr             <= ra_lfsr;
            rb_count            <= ra_count;
            rb_prev             <= ra_prev;
            rb_dump             <= ra_dump && ra_running[RUNNING_THETA];
            rb_dump_pilot_valid <= ra_dump_pilot_valid;
            rb_prompt_capture   <= ra_prompt_capture;
            rb_prompt_running   <= ra_prompt_running;
            rb_chips            <= {a_chip_e, a_chip_p, a_chip_l, a_chip_d};
            rb_i                <= a_i;
            rb_q                <= a_q;
            rb_present          <= (present != 3'd0);
            rb_lost             <= cur_lost;
            rb_epoch            <= cur_epoch && (present != 3'd0);
            rb_since            <= ra_since;
            rb_integ_count      <= ra_integ_count;
            rb_closure          <= ra_closure;
            rb_lost_epoch       <= ra_lost_epoch;
            rb_period_status    <= ra_period_status;
            rb_dumped           <= ra_dumped;
            for (int i = 0; i < 8; i++) begin
                rb_sum[i]          <= ra_sum_clear[i] ? 32'd0 : ra_sum[i];
                rb_integ[i][31:16] <= ra_period_end[i] ? a_integ_high[i] : ra_integ[i][31:16];
                rb_integ[i][15:0]  <= ra_integ[i][15:0];
            end
        end
    end

    // The clear of each sum's integration has its own copy of the flag
    for (genvar i = 0; i < 8; i++) begin : g_integ_clear
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rb_integ_clear[i] <= 1'b0;
            end else begin
                rb_integ_clear[i] <= (ra_dump && ra_running[RUNNING_PHI]) || ra_clear;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage B: phase high halves, accumulator low halves, dump
    // ------------------------------------------------------------------------

    logic [16:0]        b_theta_high;
    logic [16:0]        b_phi_high;
    logic               b_advance;
    logic [13:0]        b_code_length;
    logic               b_k_last;
    logic [7:0][16:0]   b_sum_low;
    logic [7:0]         b_sum_sign;
    logic [127:0]       b_dump_data;
    logic [31:0]        b_prompt;
    logic [2:0][31:0]   held_prompt;
    logic [31:0]        b_held_prompt;
    logic               b_gen;
    logic [31:0]        b_start_sample;
    logic [16:0]        b_samples_low;

    // The chip advances when the fraction carries out of bit 31
    assign b_theta_high = {1'b0, rb_theta[31:16]} + {1'b0, rb_theta_step ? rb_cw[31:16] : 16'd0}
                          + {16'd0, rb_theta_carry};
    assign b_phi_high   = {1'b0, rb_phi[31:16]} + {2'b00, rb_phi_step ? rb_rate[30:16] : 15'd0}
                          + {16'd0, rb_phi_carry};
    assign b_advance    = b_phi_high[16];

    // Accumulator low halves; the high half takes the carry and the sign
    for (genvar i = 0; i < 8; i++) begin : g_sum
        localparam int CHIP = (i < 2) ? CHIP_E : (i < 4) ? CHIP_P : (i < 6) ? CHIP_L : CHIP_D;

        logic [9:0] product;
        logic [9:0] inverted_product;

        // Negation folded into the adder as an inverted operand and a carry
        assign product          = (i % 2 == 0) ? rb_i : rb_q;
        assign inverted_product = product ^ {10{rb_chips[CHIP]}};
        assign b_sum_low[i]     = {1'b0, rb_sum[i][15:0]} + {1'b0, {6{inverted_product[9]}}, inverted_product}
                                  + {16'd0, rb_chips[CHIP]};
        assign b_sum_sign[i]    = inverted_product[9];
    end

    for (genvar i = 0; i < 8; i++) begin : g_dump_word
        assign b_dump_data[127 - 16*i -: 16] = shift_saturate(rb_integ[i], acc_shift);
    end

    always_comb begin
        b_held_prompt  = 32'd0;
        b_gen          = 1'b0;
        b_code_length  = 14'd0;
        b_start_sample = 32'd0;
        for (int m = 0; m < 3; m++) begin
            b_held_prompt  |= select_b[SELECT_B_PROMPT][m] ? held_prompt[m] : 32'd0;
            b_gen          |= select_b[SELECT_B_STATE][m] && gen[m];
            b_code_length  |= select_b[SELECT_B_CODE][m] ? cfg_code_length[m] : 14'd0;
            b_start_sample |= select_b[SELECT_B_CODE][m] ? cfg_start_sample[m] : 32'd0;
        end
    end

    assign b_k_last = ({1'b0, rb_k} + 15'd1 == {1'b0, b_code_length});

    // Samples since the start, low half. The epoch count changes only after
    // an epoch-ending read, at least 216 samples after the one before, so
    // stages B and C of a capture see the same count.
    assign b_samples_low = {1'b0, epoch_count_next[15:0]} + {1'b0, ~b_start_sample[15:0]} + 17'd1;

    // Pilot prompt of the latest dump, as it stands after the epoch-ending
    // sample, which may itself end a dump
    assign b_prompt = !rb_prompt_running ? 32'd0
                    : rb_dump            ? b_dump_data[95:64]
                    : rb_dumped          ? b_held_prompt
                    :                      32'd0;

    // Dump holding registers
    tca_lane_dump #(
        .LANE (LANE)
    ) u_dump (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .load             (rb_dump),
        .load_channel     (slot_b),
        .load_data        (b_dump_data),
        .load_gen         (b_gen),
        .load_pilot_valid (rb_dump_pilot_valid),
        .held_prompt      (held_prompt),
        .dump_valid       (dump_valid),
        .dump_ready       (dump_ready),
        .dump_channel     (dump_channel),
        .dump_gen         (dump_gen),
        .dump_pilot_valid (dump_pilot_valid),
        .dump_data        (dump_data)
    );

    // Stage C controls of the channel that enters stage C next. Every update
    // that the channel's state takes at the end of this cycle is forwarded
    // through the next-state values, so stage C acts exactly as if it
    // decoded the state itself.
    logic [1:0] b_state;
    logic       b_start_hit;
    logic       b_wb_pending;
    logic       b_command;
    logic [4:0] b_int_length;
    logic       b_running;
    logic       b_period_end;
    logic [7:0] b_since;
    logic       b_start;
    logic       b_apply_ready;

    always_comb begin
        b_state      = 2'd0;
        b_start_hit  = 1'b0;
        b_wb_pending = 1'b0;
        b_command    = 1'b0;
        b_int_length = 5'd0;
        for (int m = 0; m < 3; m++) begin
            b_state      |= select_b[SELECT_B_STATE][m] ? state_next[m] : 2'd0;
            b_start_hit  |= select_b[SELECT_B_STATE][m] && start_hit_next[m];
            b_wb_pending |= select_b[SELECT_B_STATE][m] && wb_pending_next[m];
            b_command    |= select_b[SELECT_B_STATE][m] && command_write_select[m];
            b_int_length |= select_b[SELECT_B_STATE][m] ? cfg_int_length[m] : 5'd0;
        end
    end

    assign b_running     = (b_state == STATE_RUNNING) && rb_present;
    assign b_period_end  = b_advance && b_k_last && b_running;
    assign b_since       = (rb_since == 8'hFF) ? 8'hFF : rb_since + 8'd1;
    assign b_start       = b_start_hit && (b_state == STATE_ARMED) && !b_command;
    assign b_apply_ready = b_running && b_wb_pending && (b_since >= CLOSURE_SAMPLES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rc_theta          <= 32'd0;
            rc_cw             <= 32'd0;
            rc_phi            <= 32'd0;
            rc_rate           <= 31'd0;
            rc_k              <= 14'd0;
            rc_lfsr           <= '0;
            rc_count          <= '0;
            rc_prev           <= 1'b0;
            rc_chip_p         <= 1'b0;
            rc_sum            <= '0;
            rc_sum_carry      <= 8'd0;
            rc_sum_sign       <= 8'd0;
            rc_integ          <= '0;
            rc_lost           <= 1'b0;
            rc_epoch          <= 1'b0;
            rc_since          <= 8'd0;
            rc_integ_count    <= 5'd0;
            rc_closure        <= 8'd0;
            rc_lost_epoch     <= 1'b0;
            rc_period_status  <= '0;
            rc_dumped         <= 1'b0;
            rc_running        <= 1'b0;
            rc_count_hit      <= 1'b0;
            rc_samples        <= 16'd0;
            rc_samples_borrow <= 1'b0;
        end else begin
            rc_theta          <= {b_theta_high[15:0], rb_theta[15:0]};
            rc_cw             <= rb_cw;
            rc_phi            <= {b_phi_high[15:0], rb_phi[15:0]};
            rc_rate           <= rb_rate;
            rc_k              <= rb_k;
            rc_lfsr           <= rb_lfsr;
            rc_count          <= rb_count;
            rc_prev           <= rb_prev;
            rc_chip_p         <= rb_chips[CHIP_P];
            rc_lost           <= rb_lost;
            rc_epoch          <= rb_epoch;
            rc_since          <= b_running ? b_since : rb_since;
            rc_integ_count    <= b_period_end ? rb_integ_count + 5'd1 : rb_integ_count;
            rc_closure        <= rb_closure;
            rc_lost_epoch     <= rb_lost_epoch;
            rc_period_status  <= rb_period_status;
            rc_dumped         <= rb_dumped || rb_dump;
            rc_running        <= b_running;
            rc_count_hit      <= (rb_integ_count + 5'd1 == b_int_length);
            rc_samples        <= b_samples_low[15:0];
            rc_samples_borrow <= !b_samples_low[16];
            for (int i = 0; i < 8; i++) begin
                rc_sum[i]       <= {rb_sum[i][31:16], b_sum_low[i][15:0]};
                rc_sum_carry[i] <= b_sum_low[i][16];
                rc_sum_sign[i]  <= b_sum_sign[i];
                rc_integ[i]     <= rb_integ_clear[i] ? 32'd0 : rb_integ[i];
            end
        end
    end

    // Copies of the stage C controls
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rc_period_end <= 1'b0;
        end else begin
            rc_period_end <= b_period_end;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_integ_update
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rc_integ_update[i] <= 1'b0;
            end else begin
                rc_integ_update[i] <= b_period_end;
            end
        end
    end

    for (genvar copy = 0; copy < ADVANCE_COPIES; copy++) begin : g_advance
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rc_advance[copy] <= 1'b0;
            end else begin
                rc_advance[copy] <= b_advance;
            end
        end
    end

    for (genvar copy = 0; copy < WRAP_COPIES; copy++) begin : g_k_last
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rc_k_last[copy] <= 1'b0;
            end else begin
                rc_k_last[copy] <= b_k_last;
            end
        end
    end

    for (genvar copy = 0; copy < START_COPIES; copy++) begin : g_start
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rc_start[copy] <= 1'b0;
            end else begin
                rc_start[copy] <= b_start;
            end
        end
    end

    for (genvar copy = 0; copy < APPLY_COPIES; copy++) begin : g_apply_ready
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rc_apply_ready[copy] <= 1'b0;
            end else begin
                rc_apply_ready[copy] <= b_apply_ready;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage C: accumulator high halves, chip advance, start and write-back
    // ------------------------------------------------------------------------

    logic              c_running;
    logic              c_period_end;
    logic              c_pilot_valid;
    logic              c_search_dump;
    logic              c_dump;
    logic [5:0]        c_sec_pilot;
    logic [1:0]        c_sec_data;
    logic [APPLY_COPIES-1:0] c_apply;
    logic              c_start;
    logic              c_init_chip;
    logic [7:0][31:0]  c_sum;
    logic [7:0][16:0]  c_integ_low;
    logic [26:0]       c_status;
    logic [14:0]       c_period_status;
    logic [14:0]       c_period_status_next;
    logic              c_lock;
    logic              c_bit;
    logic              c_gen;
    logic              c_state_running;
    logic [31:0]       c_start_phase;
    logic [31:0]       c_start_carrier;
    logic [31:0]       c_start_code_phase;
    logic [30:0]       c_start_code_rate;
    logic [3:0][13:0]  c_start_lfsr;
    logic [1:0][13:0]  c_start_count;
    logic [3:0][13:0]  c_taps;
    logic [3:0]        c_stages14;
    logic [20:0]       c_start_loop_init;
    logic [15:0]       c_start_sample_high;
    logic [31:0]       c_wb_carrier;
    logic [30:0]       c_wb_code;
    logic [3:0][13:0]  c_lfsr_advanced;
    logic [1:0][13:0]  c_count_advanced;
    logic [13:0]       c_k;
    logic [2:0]        search_dump;

    // The search results are taken here, in stage C itself, so the lane
    // follows them exactly whenever the search engine updates them.
    for (genvar m = 0; m < 3; m++) begin : g_search_dump
        assign search_dump[m] = !pilot_valid[m] || !data_valid[m]
                                || ({1'b0, data_pointer[m]} + 6'd1 == {1'b0, cfg_sec_length_data[m]});
    end

    // Channel values selected for stage C
    always_comb begin
        c_start_phase       = 32'd0;
        c_start_carrier     = 32'd0;
        c_start_code_phase  = 32'd0;
        c_start_code_rate   = 31'd0;
        c_start_lfsr        = '0;
        c_taps              = '0;
        c_stages14          = 4'd0;
        c_start_count       = '0;
        c_init_chip         = 1'b0;
        c_wb_carrier        = 32'd0;
        c_wb_code           = 31'd0;
        c_start_sample_high = 16'd0;
        c_start_loop_init   = 21'd0;
        c_gen               = 1'b0;
        c_lock              = 1'b0;
        c_bit               = 1'b0;
        c_state_running     = 1'b0;
        c_search_dump       = 1'b0;
        c_pilot_valid       = 1'b0;
        c_sec_pilot         = 6'd0;
        c_sec_data          = 2'd0;
        c_period_status     = '0;
        for (int m = 0; m < 3; m++) begin
            c_start_phase       |= select_c[SELECT_C_PHASE][m] ? cfg_carrier_phase[m] : 32'd0;
            c_start_carrier     |= select_c[SELECT_C_CARRIER][m] ? cfg_carrier_word[m] : 32'd0;
            c_start_code_phase  |= select_c[SELECT_C_CODE_PHASE][m] ? cfg_code_phase[m] : 32'd0;
            c_start_code_rate   |= select_c[SELECT_C_CODE_RATE][m] ? cfg_code_rate[m] : 31'd0;
            c_start_lfsr[1:0]   |= select_c[SELECT_C_PILOT_INIT][m] ? cfg_lfsr_init[m][1:0] : '0;
            c_start_lfsr[3:2]   |= select_c[SELECT_C_DATA_INIT][m] ? cfg_lfsr_init[m][3:2] : '0;
            c_taps[1:0]         |= select_c[SELECT_C_PILOT_TAPS][m] ? cfg_lfsr_taps[m][1:0] : '0;
            c_taps[3:2]         |= select_c[SELECT_C_DATA_TAPS][m] ? cfg_lfsr_taps[m][3:2] : '0;
            c_stages14[1:0]     |= select_c[SELECT_C_PILOT_TAPS][m] ? cfg_lfsr_stages14[m][1:0] : 2'd0;
            c_stages14[3:2]     |= select_c[SELECT_C_DATA_TAPS][m] ? cfg_lfsr_stages14[m][3:2] : 2'd0;
            c_start_count       |= select_c[SELECT_C_SHORT][m] ? {cfg_short_data[m], cfg_short_pilot[m]} : '0;
            c_init_chip         |= select_c[SELECT_C_SHORT][m] && (init_chip[0][m] ^ init_chip[1][m]);
            c_wb_carrier        |= select_c[SELECT_C_WB_CARRIER][m] ? wb_carrier_word[m] : 32'd0;
            c_wb_code           |= select_c[SELECT_C_WB_CODE][m] ? wb_code_rate[m] : 31'd0;
            c_start_sample_high |= select_c[SELECT_C_START_SAMPLE][m] ? cfg_start_sample[m][31:16] : 16'd0;
            c_start_loop_init   |= select_c[SELECT_C_ANNOUNCE][m] ? cfg_loop_init[m] : 21'd0;
            c_gen               |= select_c[SELECT_C_ANNOUNCE][m] && gen[m];
            c_lock              |= select_c[SELECT_C_ANNOUNCE][m] && chan_lock[m];
            c_bit               |= select_c[SELECT_C_ANNOUNCE][m] && chan_bit[m];
            c_state_running     |= select_c[SELECT_C_ANNOUNCE][m] && (state_next[m] == STATE_RUNNING);
            c_search_dump       |= select_c[SELECT_C_SEARCH][m] && search_dump[m];
            c_pilot_valid       |= select_c[SELECT_C_SEARCH][m] && pilot_valid[m];
            c_period_status     |= select_c[SELECT_C_SEARCH][m]
                                   ? {pilot_valid[m], data_valid[m], pilot_frozen[m] || data_frozen[m],
                                      pilot_best[m], data_best[m]}
                                   : '0;
            for (int i = 0; i < 6; i++) begin
                c_sec_pilot[i] |= select_c[SELECT_C_SECONDARY + i][m] && pilot_chip[m];
            end
            for (int i = 0; i < 2; i++) begin
                c_sec_data[i] |= select_c[SELECT_C_SECONDARY + 6 + i][m] && data_chip[m];
            end
        end
    end

    assign c_running    = rc_running;
    assign c_period_end = rc_period_end;
    assign c_start      = rc_start[START_STATE];

    // Integration end: one code period until both best phases are valid,
    // then int_length periods, cut at the data symbol boundary
    assign c_dump = c_period_end && (rc_count_hit || c_search_dump);

    // Search view after this cycle, for the ring and the record alike
    assign c_period_status_next = c_start ? '0 : c_period_end ? c_period_status : rc_period_status;

    // Write-back use, never on the sample of a dump
    for (genvar copy = 0; copy < APPLY_COPIES; copy++) begin : g_apply
        assign c_apply[copy] = rc_apply_ready[copy] && !c_dump;
    end

    // Accumulator high halves and integration low halves. The integration
    // of a code period uses the secondary chip taken here, at its end.
    for (genvar i = 0; i < 8; i++) begin : g_sum_high
        logic        secondary;
        logic [15:0] high;

        if (i >= SUM_DI) begin : g_data
            assign secondary = c_sec_data[i - SUM_DI];
        end else begin : g_pilot
            assign secondary = c_sec_pilot[i];
        end

        assign high           = rc_sum[i][31:16] + {16{rc_sum_sign[i]}} + {15'd0, rc_sum_carry[i]};
        assign c_sum[i]       = {high, rc_sum[i][15:0]};
        assign c_integ_low[i] = {1'b0, rc_integ[i][15:0]} + {1'b0, rc_sum[i][15:0] ^ {16{secondary}}}
                                + {16'd0, secondary};
    end

    // Chip advance
    for (genvar i = 0; i < 4; i += 2) begin : g_lfsr
        tca_lfsr #(
            .SHORT_CYCLE (1'b1)
        ) u_lfsr_xa (
            .state          (rc_lfsr[i]),
            .taps           (c_taps[i]),
            .init           (c_start_lfsr[i]),
            .stages14       (c_stages14[i]),
            .count          (rc_count[i/2]),
            .short_count    (c_start_count[i/2]),
            .period_wrap    (rc_k_last[(i == 0) ? WRAP_PILOT_XA : WRAP_DATA_XA]),
            .advanced_state (c_lfsr_advanced[i]),
            .advanced_count (c_count_advanced[i/2])
        );

        tca_lfsr #(
            .SHORT_CYCLE (1'b0)
        ) u_lfsr_xb (
            .state          (rc_lfsr[i+1]),
            .taps           (c_taps[i+1]),
            .init           (c_start_lfsr[i+1]),
            .stages14       (c_stages14[i+1]),
            .count          (14'd0),
            .short_count    (14'd0),
            .period_wrap    (rc_k_last[WRAP_XB]),
            .advanced_state (c_lfsr_advanced[i+1]),
            .advanced_count ()
        );
    end

    assign c_k = !rc_advance[ADVANCE_K] ? rc_k : rc_k_last[WRAP_K] ? 14'd0 : rc_k + 14'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ra_theta            <= 32'd0;
            ra_cw               <= 32'd0;
            ra_phi              <= 32'd0;
            ra_rate             <= 31'd0;
            ra_k                <= 14'd0;
            ra_lfsr             <= '0;
            ra_count            <= '0;
            ra_prev             <= 1'b0;
            ra_sum              <= '0;
            ra_integ            <= '0;
            ra_integ_carry      <= 8'd0;
            ra_dump             <= 1'b0;
            ra_clear            <= 1'b0;
            ra_dump_pilot_valid <= 1'b0;
            ra_prompt_capture   <= 1'b0;
            ra_prompt_running   <= 1'b0;
            ra_since            <= 8'd0;
            ra_integ_count      <= 5'd0;
            ra_closure          <= 8'd0;
            ra_lost_epoch       <= 1'b0;
            ra_period_status    <= '0;
            ra_dumped           <= 1'b0;
        end else begin
            // Sums of a channel that is not running are never used, and
            // they are cleared on the way to stage B at its start.
            ra_sum              <= c_sum;
            ra_clear            <= c_start;
            ra_prompt_capture   <= rc_epoch;
            ra_prompt_running   <= c_running;
            ra_dump_pilot_valid <= c_pilot_valid;
            ra_dump             <= c_dump;
            for (int i = 0; i < 8; i++) begin
                ra_integ[i][31:16] <= rc_integ[i][31:16];
                ra_integ[i][15:0]  <= rc_integ_update[i] ? c_integ_low[i][15:0] : rc_integ[i][15:0];
                ra_integ_carry[i]  <= c_integ_low[i][16];
            end

            // Start words, write-back words and the advanced code state
            ra_theta <= rc_start[START_PHASE] ? c_start_phase : rc_theta;
            ra_cw    <= rc_start[START_CARRIER] ? c_start_carrier
                      : c_apply[APPLY_CARRIER]  ? c_wb_carrier
                      :                           rc_cw;
            ra_phi   <= rc_start[START_CODE_PHASE] ? c_start_code_phase : rc_phi;
            ra_rate  <= rc_start[START_CODE_RATE] ? c_start_code_rate
                      : c_apply[APPLY_CODE]       ? c_wb_code
                      :                             rc_rate;
            ra_k     <= rc_start[START_RING] ? 14'd0 : c_k;
            ra_prev  <= rc_start[START_RING]      ? c_init_chip
                      : rc_advance[ADVANCE_K]     ? rc_chip_p
                      :                             rc_prev;
            ra_lfsr[1:0] <= rc_start[START_PILOT]        ? c_start_lfsr[1:0]
                          : rc_advance[ADVANCE_PILOT]    ? c_lfsr_advanced[1:0]
                          :                                rc_lfsr[1:0];
            ra_lfsr[3:2] <= rc_start[START_DATA]         ? c_start_lfsr[3:2]
                          : rc_advance[ADVANCE_DATA]     ? c_lfsr_advanced[3:2]
                          :                                rc_lfsr[3:2];
            ra_count     <= rc_start[START_COUNT]        ? c_start_count
                          : rc_advance[ADVANCE_COUNT]    ? c_count_advanced
                          :                                rc_count;

            // Channel state that travels with the ring
            ra_since         <= c_start ? 8'd0 : c_dump ? 8'd1 : rc_since;
            ra_integ_count   <= (c_start || c_dump) ? 5'd0 : rc_integ_count;
            ra_closure       <= c_start ? 8'd0 : c_apply[APPLY_STATE] ? rc_since : rc_closure;
            ra_lost_epoch    <= (c_start || rc_epoch) ? 1'b0 : (c_running && rc_lost) || rc_lost_epoch;
            ra_period_status <= c_period_status_next;
            ra_dumped        <= !c_start && rc_dumped;
        end
    end

    // Bank A controls with copies: the running flag of the channel that
    // enters stage A, which is the one leaving stage C, the period end, and
    // the secondary chips of the sums
    for (genvar copy = 0; copy < RUNNING_COPIES; copy++) begin : g_running
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ra_running[copy] <= 1'b0;
            end else begin
                ra_running[copy] <= c_state_running && ({present[1:0], in_valid} != 3'd0);
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_period_end_a
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ra_period_end[i] <= 1'b0;
                ra_sum_clear[i]  <= 1'b0;
            end else begin
                ra_period_end[i] <= c_period_end;
                ra_sum_clear[i]  <= c_period_end || rc_start[START_RING];
            end
        end
    end

    for (genvar i = 0; i < 6; i++) begin : g_sec_pilot
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ra_sec_pilot[i] <= 1'b0;
            end else begin
                ra_sec_pilot[i] <= c_sec_pilot[i];
            end
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_sec_data
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ra_sec_data[i] <= 1'b0;
            end else begin
                ra_sec_data[i] <= c_sec_data[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            chan_start[m] = c_start && select_c[SELECT_C_ANNOUNCE][m];
            chan_apply[m] = c_apply[APPLY_STATE] && select_c[SELECT_C_ANNOUNCE][m];

            state_next[m]      = state[m];
            gen_next[m]        = gen[m];
            wb_pending_next[m] = wb_pending[m];
            start_hit_next[m]  = start_hit[m];

            if (smp_valid) begin
                start_hit_next[m] = (state[m] == STATE_ARMED) && (cfg_start_sample[m] == sample_count);
            end

            // Stage C of the channel in slot C
            if (chan_start[m]) begin
                state_next[m] = STATE_RUNNING;
                gen_next[m]   = !gen[m];
            end
            if (chan_apply[m]) begin
                wb_pending_next[m] = 1'b0;
            end

            // Accepted write-backs wait for their first sample
            if (wb_accept[m]) begin
                wb_pending_next[m] = 1'b1;
            end

            // Commands
            if (command_select[m]) begin
                if (command_stop) begin
                    state_next[m]      = STATE_IDLE;
                    wb_pending_next[m] = 1'b0;
                end else if (command_start) begin
                    state_next[m]      = command_late ? STATE_LATE : STATE_ARMED;
                    wb_pending_next[m] = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= '0;
            gen        <= 3'd0;
            wb_pending <= 3'd0;
        end else begin
            state      <= state_next;
            gen        <= gen_next;
            wb_pending <= wb_pending_next;
        end
    end

    for (genvar m = 0; m < 3; m++) begin : g_state
        assign chan_state[2*m +: 2] = state[m];
    end

    // ------------------------------------------------------------------------
    // Start announcement
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_valid <= 1'b0;
        end else begin
            start_valid <= c_start;
        end
    end

    tca_gated_register #(
        .WIDTH (89)
    ) u_start_words (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (c_start),
        .d       ({FIRST_CHANNEL + {2'd0, slot_c}, !c_gen, c_start_carrier, c_start_code_rate, c_start_loop_init}),
        .q       ({start_channel, start_gen, start_carrier, start_code, start_loop_init})
    );

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    logic [31:0] c_samples;

    assign c_samples = {epoch_count_next[31:16] + ~c_start_sample_high + {15'd0, !rc_samples_borrow}, rc_samples};
    assign c_status  = {rc_lost_epoch || rc_lost, c_period_status_next[14:13], c_lock, c_bit,
                        c_period_status_next[12:0], 1'b0, rc_closure};

    tca_lane_record #(
        .LANE (LANE)
    ) u_record (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .capture               (rc_epoch),
        .capture_channel       (slot_c),
        .capture_running       (c_running),
        .capture_status        (c_status),
        .capture_samples       (c_samples),
        .capture_carrier_phase (rc_theta),
        .capture_code_phase    ({c_k, rc_phi[31:14]}),
        .capture_carrier_word  (rc_cw),
        .capture_code_rate     (rc_rate),
        .prompt_capture        (rb_prompt_capture),
        .prompt_channel        (slot_b),
        .prompt_value          (b_prompt),
        .count_capture         (in_valid && in_epoch),
        .count_value           (in_count),
        .rec_rd                (rec_rd),
        .rec_channel           (rec_channel),
        .rec_word              (rec_word),
        .rec_rdata             (rec_rdata)
    );

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    // Values are taken in the cycle of cfg_rd, so an update in that cycle is
    // not seen, and returned two cycles later. Each source has its own
    // select, qualified by cfg_rd, for at most 32 bits.
    logic             read_bank_a;
    logic             read_bank_b;
    logic [2:0]       read_carrier;
    logic [2:0]       read_code;
    logic [2:0]       read_status;
    logic [31:0]      read_value;
    logic             read_valid;
    logic [31:0]      read_data;

    assign read_bank_a = (cfg_hit & select_a) != 3'd0;
    assign read_bank_b = (cfg_hit & select_b[SELECT_B_STATE]) != 3'd0;

    // Live words from the bank that holds the channel
    for (genvar bank = 0; bank < 3; bank++) begin : g_read_bank
        logic in_bank;

        if (bank == 0) begin : g_a
            assign in_bank = read_bank_a;
        end else if (bank == 1) begin : g_b
            assign in_bank = !read_bank_a && read_bank_b;
        end else begin : g_c
            assign in_bank = (cfg_hit != 3'd0) && !read_bank_a && !read_bank_b;
        end

        assign read_carrier[bank] = cfg_rd && (cfg_offset == OFFSET_LIVE_CARRIER) && in_bank;
        assign read_code[bank]    = cfg_rd && (cfg_offset == OFFSET_LIVE_CODE) && in_bank;
    end

    for (genvar m = 0; m < 3; m++) begin : g_read_status
        assign read_status[m] = cfg_rd && cfg_hit[m] && (cfg_offset == OFFSET_SEARCH_STATUS);
    end

    always_comb begin
        read_value = cfg_read_data[0] | cfg_read_data[1] | cfg_read_data[2];
        read_value |= read_carrier[0] ? ra_cw : 32'd0;
        read_value |= read_carrier[1] ? rb_cw : 32'd0;
        read_value |= read_carrier[2] ? rc_cw : 32'd0;
        read_value |= read_code[0] ? {1'b0, ra_rate} : 32'd0;
        read_value |= read_code[1] ? {1'b0, rb_rate} : 32'd0;
        read_value |= read_code[2] ? {1'b0, rc_rate} : 32'd0;
        for (int m = 0; m < 3; m++) begin
            read_value |= read_status[m]
                          ? {14'd0, chan_bit[m], chan_lock[m], data_frozen[m], pilot_frozen[m],
                             data_valid[m], data_best[m], pilot_valid[m], pilot_best[m]}
                          : 32'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            read_valid <= 1'b0;
            read_data  <= 32'd0;
            cfg_rdata  <= 32'd0;
        end else begin
            read_valid <= cfg_rd;
            read_data  <= read_value;
            cfg_rdata  <= read_valid ? read_data : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Search SRAMs and their BIST
    // ------------------------------------------------------------------------

    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [31:0] bist_din;

    tca_sram_512x32 u_sram_coherent (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (coherent_men),
        .wen       (coherent_wen),
        .ren       (coherent_ren),
        .addr      (coherent_addr),
        .din       (coherent_din),
        .dout      (coherent_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tca_sram_512x32 u_sram_energy (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (energy_men),
        .wen       (energy_wen),
        .ren       (energy_ren),
        .addr      (energy_addr),
        .din       (energy_din),
        .dout      (energy_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tca_mbist #(
        .ADDR_BITS (9)
    ) u_mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (bist_start),
        .busy      (bist_busy),
        .fail      (bist_fail),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .dout0     (coherent_dout),
        .dout1     (energy_dout)
    );

endmodule
