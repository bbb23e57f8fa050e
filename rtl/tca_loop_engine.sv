// ============================================================================
// tca_loop_engine.sv: shared carrier and code loop engine
// ============================================================================

module tca_loop_engine #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [15:0]          gain_kp,
    input  logic [15:0]          gain_ki,
    input  logic [15:0]          gain_kf,
    input  logic [15:0]          gain_kd,
    input  logic [15:0]          code_aid,
    input  logic [15:0]          lock_threshold,
    input  logic [LANES-1:0]     dump_valid,
    output logic [LANES-1:0]     dump_ready,
    input  logic [LANES*4-1:0]   dump_channel,
    input  logic [LANES-1:0]     dump_gen,
    input  logic [LANES-1:0]     dump_pilot_valid,
    input  logic [LANES*128-1:0] dump_data,
    input  logic [LANES-1:0]     start_valid,
    input  logic [LANES*4-1:0]   start_channel,
    input  logic [LANES-1:0]     start_gen,
    input  logic [LANES*32-1:0]  start_carrier,
    input  logic [LANES*31-1:0]  start_code,
    input  logic [LANES*21-1:0]  start_loop_init,
    output logic                 wb_valid,
    output logic [3:0]           wb_channel,
    output logic                 wb_gen,
    output logic [31:0]          wb_carrier,
    output logic [30:0]          wb_code,
    output logic [3*LANES-1:0]   chan_lock,
    output logic [3*LANES-1:0]   chan_bit
);

    localparam int CHANNELS = 3 * LANES;

    // ------------------------------------------------------------------------
    // Schedule, in cycles after the dump is accepted
    // ------------------------------------------------------------------------

    // Vectors enter the CORDIC in cycles 1 to 4 (early, late, pilot, data)
    // and leave it nine cycles later. The divider takes seven cycles and each
    // multiplier two.
    localparam int T_EARLY     = 10;   // |E| out
    localparam int T_LATE      = 11;   // |L| out, sum and difference
    localparam int T_PILOT     = 12;   // pilot angle, Ki * ep issued
    localparam int T_DATA      = 13;   // data angle, Kp * ep issued, angle state
    localparam int T_FLL       = 14;   // Kf * ef issued, Ki term taken
    localparam int T_PLL       = 15;   // Ki + Kp terms
    localparam int T_FILTER    = 16;   // fi, carrier, carrier - cw0
    localparam int T_AID_LOW   = 17;   // fi written, aid * low half issued
    localparam int T_AID_HIGH  = 18;   // aid * high half issued, rw0 read
    localparam int T_DLL       = 19;   // Kd * q issued, low aid term taken
    localparam int T_CODE      = 20;   // rw0 + aid term, carrier out
    localparam int T_WRITE     = 21;   // code word out, write-back valid next

    // A dump's channel and generation advance every four cycles, since no
    // two dumps are accepted closer than that. Context k holds the dump in
    // cycles 4k + 1 to 4k + 4.
    localparam int CONTEXTS    = (T_WRITE - 1) / 4 + 1;
    localparam int C_PILOT     = (T_PILOT - 1) / 4;
    localparam int C_DATA      = (T_DATA - 1) / 4;
    localparam int C_FILTER    = (T_FILTER - 1) / 4;
    localparam int C_AID_LOW   = (T_AID_LOW - 1) / 4;
    localparam int C_AID_HIGH  = (T_AID_HIGH - 1) / 4;
    localparam int C_WRITE     = (T_WRITE - 1) / 4;

    logic [T_WRITE:1] stage;
    logic [3:0]       context_channel      [CONTEXTS];
    logic             context_gen          [CONTEXTS];
    logic             context_pilot_valid  [C_PILOT+1];

    // ------------------------------------------------------------------------
    // Round-robin arbiter
    // ------------------------------------------------------------------------

    logic             engine_free_next;
    logic [LANES-1:0] last_grant;
    logic [LANES-1:0] priority_mask;
    logic [LANES-1:0] upper_request;
    logic [LANES-1:0] request;
    logic [LANES-1:0] grant_next;
    logic [LANES-1:0] grant;
    logic             accept;

    // Lanes above the last one served go first
    assign priority_mask = ~((last_grant << 1) - LANES'(1));
    assign upper_request = dump_valid & priority_mask;
    assign request       = (upper_request != '0) ? upper_request : dump_valid;
    assign grant_next    = request & (~request + LANES'(1));

    // The grant is a register, so no path runs from a lane through the
    // arbiter back into the lanes. A lane holds its dump until the grant
    // comes, and the dump is taken in the cycle that the grant is high.
    assign accept           = (grant != '0);
    assign engine_free_next = ~(accept | stage[1] | stage[2]);
    assign dump_ready       = grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant      <= '0;
            last_grant <= LANES'(1) << (LANES - 1);
        end else begin
            grant <= grant_next & {LANES{engine_free_next}};
            if (accept) begin
                last_grant <= grant;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic [127:0] select_data;
    logic [3:0]   select_channel;
    logic         select_gen;
    logic         select_pilot_valid;
    logic [127:0] dump_reg;

    always_comb begin
        select_data        = '0;
        select_channel     = '0;
        select_gen         = 1'b0;
        select_pilot_valid = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            select_data        = select_data | (dump_data[128*lane +: 128] & {128{grant[lane]}});
            select_channel     = select_channel | (dump_channel[4*lane +: 4] & {4{grant[lane]}});
            select_gen         = select_gen | (dump_gen[lane] & grant[lane]);
            select_pilot_valid = select_pilot_valid | (dump_pilot_valid[lane] & grant[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_reg <= '0;
        end else if (accept) begin
            dump_reg <= select_data;
        end
    end

    // ------------------------------------------------------------------------
    // Stage valids and dump context
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[T_WRITE-1:1], accept};
        end
    end

    // Operand selects of the multipliers
    // These repeat stage bits. They are held inverted, which keeps
    // synthesis from merging them into the stage register, and drive only
    // the operand selects.
    logic [T_FLL:T_PILOT]   carrier_skip;
    logic [T_DLL:T_AID_LOW] code_skip;
    logic [T_FLL:T_PILOT]   carrier_pick;
    logic [T_DLL:T_AID_LOW] code_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_skip <= '1;
            code_skip    <= '1;
        end else begin
            carrier_skip <= ~stage[T_FLL-1:T_PILOT-1];
            code_skip    <= ~stage[T_DLL-1:T_AID_LOW-1];
        end
    end

    assign carrier_pick = ~carrier_skip;
    assign code_pick    = ~code_skip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < CONTEXTS; k++) begin
                context_channel[k] <= '0;
                context_gen[k]     <= 1'b0;
            end
            for (int k = 0; k <= C_PILOT; k++) begin
                context_pilot_valid[k] <= 1'b0;
            end
        end else begin
            if (accept) begin
                context_channel[0]     <= select_channel;
                context_gen[0]         <= select_gen;
                context_pilot_valid[0] <= select_pilot_valid;
            end
            for (int k = 1; k < CONTEXTS; k++) begin
                if (stage[4*k]) begin
                    context_channel[k] <= context_channel[k-1];
                    context_gen[k]     <= context_gen[k-1];
                end
            end
            for (int k = 1; k <= C_PILOT; k++) begin
                if (stage[4*k]) begin
                    context_pilot_valid[k] <= context_pilot_valid[k-1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Per-channel loop state
    // ------------------------------------------------------------------------

    logic [31:0] chan_fi         [CHANNELS];
    logic [31:0] chan_cw0        [CHANNELS];
    logic [30:0] chan_rw0        [CHANNELS];
    logic [15:0] chan_pad        [CHANNELS];
    logic [3:0]  chan_lock_count [CHANNELS];
    logic        chan_data_bit   [CHANNELS];
    logic        chan_gen        [CHANNELS];

    logic [CHANNELS-1:0] start_hit;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_start
        assign start_hit[c] = start_valid[c/3] && (start_channel[4*(c/3) +: 4] == 4'(c));
        assign chan_lock[c] = chan_lock_count[c][3];
        assign chan_bit[c]  = chan_data_bit[c];
    end

    logic                angle_write;
    logic                fi_write;
    logic [CHANNELS-1:0] angle_target;
    logic [CHANNELS-1:0] fi_target;
    logic [15:0]         pad_next;
    logic [3:0]          lock_next;
    logic                bit_next;
    logic [31:0]         fi_next;

    // Write targets
    // The channel of each state write is decoded a cycle ahead, from the
    // context that holds the dump then, so the enables of one channel's
    // state hang on one register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_target <= '0;
            fi_target    <= '0;
        end else begin
            angle_target <= CHANNELS'(1) << context_channel[C_PILOT];
            fi_target    <= CHANNELS'(1) << context_channel[C_FILTER];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                chan_fi[c]         <= '0;
                chan_cw0[c]        <= '0;
                chan_rw0[c]        <= '0;
                chan_pad[c]        <= '0;
                chan_lock_count[c] <= '0;
                chan_data_bit[c]   <= 1'b0;
                chan_gen[c]        <= 1'b0;
            end
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (start_hit[c]) begin
                    chan_fi[c]         <= start_carrier[32*(c/3) +: 32];
                    chan_cw0[c]        <= start_carrier[32*(c/3) +: 32];
                    chan_rw0[c]        <= start_code[31*(c/3) +: 31];
                    chan_pad[c]        <= start_loop_init[21*(c/3) +: 16];
                    chan_data_bit[c]   <= start_loop_init[21*(c/3) + 16];
                    chan_lock_count[c] <= start_loop_init[21*(c/3) + 17 +: 4];
                    chan_gen[c]        <= start_gen[c/3];
                end else begin
                    if (angle_write && angle_target[c]) begin
                        chan_pad[c]        <= pad_next;
                        chan_data_bit[c]   <= bit_next;
                        chan_lock_count[c] <= lock_next;
                    end
                    if (fi_write && fi_target[c]) begin
                        chan_fi[c] <= fi_next;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Split adders
    // ------------------------------------------------------------------------

    // The filters' wide sums are split at bit 17. Both upper sums are kept
    // as nets and the lower carry selects one by AND and OR, so synthesis
    // does not fold them back into one carry chain. The 32-bit sums leave
    // the top two bits unused.
    localparam int ADD_FI_OFFSET = 0;
    localparam int ADD_FI        = 1;
    localparam int ADD_CARRIER   = 2;
    localparam int ADD_OFFSET    = 3;
    localparam int ADD_PARTIAL   = 4;
    localparam int ADDERS        = 5;

    logic [33:0] add_a     [ADDERS];
    logic [33:0] add_b     [ADDERS];
    logic        add_carry [ADDERS];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] add_sum   [ADDERS];
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar k = 0; k < ADDERS; k++) begin : g_adder
        logic [17:0]            low;
        (* keep *) logic [16:0] high;
        (* keep *) logic [16:0] high_carried;

        assign low          = {1'b0, add_a[k][16:0]} + {1'b0, add_b[k][16:0]} + {17'd0, add_carry[k]};
        assign high         = add_a[k][33:17] + add_b[k][33:17];
        assign high_carried = add_a[k][33:17] + add_b[k][33:17] + 17'd1;
        assign add_sum[k]   = {(high_carried & {17{low[17]}}) | (high & {17{!low[17]}}), low[16:0]};
    end

    // ------------------------------------------------------------------------
    // CORDIC
    // ------------------------------------------------------------------------

    logic signed [15:0] vector_x;
    logic signed [15:0] vector_y;
    logic        [16:0] cordic_magnitude;
    logic        [15:0] cordic_angle;

    // Dump word order is EI, EQ, PI, PQ, LI, LQ, DI, DQ from the top
    assign vector_x = (dump_reg[127:112] & {16{stage[1]}})
                    | (dump_reg[63:48]   & {16{stage[2]}})
                    | (dump_reg[95:80]   & {16{stage[3]}})
                    | (dump_reg[31:16]   & {16{stage[4]}});
    assign vector_y = (dump_reg[111:96]  & {16{stage[1]}})
                    | (dump_reg[47:32]   & {16{stage[2]}})
                    | (dump_reg[79:64]   & {16{stage[3]}})
                    | (dump_reg[15:0]    & {16{stage[4]}});

    tca_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .x_in      (vector_x),
        .y_in      (vector_y),
        .magnitude (cordic_magnitude),
        .angle     (cordic_angle)
    );

    // ------------------------------------------------------------------------
    // DLL discriminator
    // ------------------------------------------------------------------------

    logic [16:0] early_magnitude;
    logic [17:0] magnitude_sum;
    logic [17:0] early_minus_late;
    logic [17:0] late_minus_early;
    logic        both_zero;
    logic [17:0] divider_dividend;
    logic [17:0] divider_divisor;
    logic        divider_sign;
    logic [13:0] quotient;
    logic        quotient_negative;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_magnitude <= '0;
        end else if (stage[T_EARLY]) begin
            early_magnitude <= cordic_magnitude;
        end
    end

    // Sum and difference
    assign magnitude_sum    = {1'b0, early_magnitude} + {1'b0, cordic_magnitude};
    assign early_minus_late = {1'b0, early_magnitude} - {1'b0, cordic_magnitude};
    assign late_minus_early = {1'b0, cordic_magnitude} - {1'b0, early_magnitude};
    assign both_zero        = (early_magnitude == '0) && (cordic_magnitude == '0);

    // A zero sum has a zero difference, so dividing by 1 gives the q of 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_dividend <= '0;
            divider_divisor  <= '0;
            divider_sign     <= 1'b0;
        end else if (stage[T_LATE]) begin
            divider_dividend <= early_minus_late[17] ? late_minus_early : early_minus_late;
            divider_divisor  <= {magnitude_sum[17:1], magnitude_sum[0] | both_zero};
            divider_sign     <= early_minus_late[17];
        end
    end

    tca_divider #(
        .WIDTH    (18),
        .QUOTIENT (14)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .dividend (divider_dividend),
        .divisor  (divider_divisor),
        .sign_in  (divider_sign),
        .quotient (quotient),
        .sign_out (quotient_negative)
    );

    // ------------------------------------------------------------------------
    // PLL and FLL discriminators, data bit, lock
    // ------------------------------------------------------------------------

    logic signed [15:0] pilot_angle;
    logic signed [15:0] pilot_fold;
    logic signed [15:0] pll_error;
    logic signed [17:0] pll_error_wide;
    logic signed [17:0] threshold_wide;
    logic               lock_hit;
    logic signed [15:0] pilot_angle_reg;
    logic signed [15:0] pll_error_reg;
    logic               lock_hit_reg;
    logic signed [15:0] data_angle;
    // fold() of the FLL difference needs only its low 15 bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [15:0] fll_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        [15:0] bit_difference;
    logic signed [15:0] fll_error_reg;
    logic        [3:0]  lock_count;

    // fold() keeps the angle within a quarter turn: bit 15 follows bit 14
    assign pilot_angle    = cordic_angle;
    assign pilot_fold     = {cordic_angle[14], cordic_angle[14:0]};
    assign pll_error      = context_pilot_valid[C_PILOT] ? pilot_angle : pilot_fold;
    assign pll_error_wide = 18'(pll_error);
    assign threshold_wide = {2'b00, lock_threshold};
    assign lock_hit       = (pll_error_wide < threshold_wide) && (pll_error_wide + threshold_wide > 0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_angle_reg <= '0;
            pll_error_reg   <= '0;
            lock_hit_reg    <= 1'b0;
        end else if (stage[T_PILOT]) begin
            pilot_angle_reg <= pilot_angle;
            pll_error_reg   <= pll_error;
            lock_hit_reg    <= lock_hit;
        end
    end

    // Angle state of the dump's channel, picked by the write target
    logic [15:0] pad_state;
    logic        angle_gen;

    always_comb begin
        pad_state  = '0;
        lock_count = '0;
        angle_gen  = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            pad_state  = pad_state | (chan_pad[c] & {16{angle_target[c]}});
            lock_count = lock_count | (chan_lock_count[c] & {4{angle_target[c]}});
            angle_gen  = angle_gen | (chan_gen[c] & angle_target[c]);
        end
    end

    assign data_angle     = cordic_angle;
    assign fll_difference = data_angle - pad_state;
    assign bit_difference = data_angle - pilot_angle_reg;

    // Data lies a quarter turn behind the pilot for bit 0, so a positive
    // difference means bit 1
    assign bit_next    = !bit_difference[15] && (bit_difference != '0);
    assign lock_next   = !lock_hit_reg ? 4'd0 : (lock_count == 4'd15) ? 4'd15 : lock_count + 4'd1;
    assign pad_next    = data_angle;
    assign angle_write = stage[T_DATA] && (angle_gen == context_gen[C_DATA]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fll_error_reg <= '0;
        end else if (stage[T_DATA]) begin
            fll_error_reg <= {fll_difference[14], fll_difference[14:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Carrier filter
    // ------------------------------------------------------------------------

    logic signed [15:0] carrier_gain;
    logic signed [15:0] carrier_error;
    // The filter drops the low eight bits of every carrier-side product
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] carrier_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [23:0] carrier_term;
    logic signed [23:0] ki_term;
    logic signed [24:0] kikp_term;
    logic        [31:0] fi_reg;
    logic        [31:0] cw0_reg;
    logic        [31:0] fi_offset;
    logic        [31:0] fi_sum;
    logic        [31:0] carrier_sum;
    logic        [31:0] offset_sum;
    logic        [31:0] fi_new;
    logic        [31:0] carrier_word;
    logic        [31:0] carrier_offset;

    assign carrier_gain  = (gain_ki & {16{carrier_pick[T_PILOT]}})
                         | (gain_kp & {16{carrier_pick[T_DATA]}})
                         | (gain_kf & {16{carrier_pick[T_FLL]}});
    assign carrier_error = (pll_error     & {16{carrier_pick[T_PILOT]}})
                         | (pll_error_reg & {16{carrier_pick[T_DATA]}})
                         | (fll_error_reg & {16{carrier_pick[T_FLL]}});

    tca_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_carrier_multiplier (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (carrier_gain),
        .b       (carrier_error),
        .product (carrier_product)
    );

    assign carrier_term = carrier_product[31:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fi_reg  <= '0;
            cw0_reg <= '0;
        end else if (stage[T_DATA]) begin
            fi_reg  <= chan_fi[context_channel[C_DATA]];
            cw0_reg <= chan_cw0[context_channel[C_DATA]];
        end
    end

    assign add_a[ADD_FI_OFFSET]     = 34'(fi_reg);
    assign add_b[ADD_FI_OFFSET]     = 34'(~cw0_reg);
    assign add_carry[ADD_FI_OFFSET] = 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ki_term   <= '0;
            fi_offset <= '0;
        end else if (stage[T_FLL]) begin
            ki_term   <= carrier_term;
            fi_offset <= add_sum[ADD_FI_OFFSET][31:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kikp_term <= '0;
        end else if (stage[T_PLL]) begin
            kikp_term <= 25'(ki_term) + 25'(carrier_term);
        end
    end

    // New integrator, carrier word, and carrier word less its hand-over value
    logic [31:0] fi_save_sum;
    logic [31:0] fi_save_carry;
    logic [31:0] carrier_save_sum;
    logic [31:0] carrier_save_carry;
    logic [31:0] offset_save_sum;
    logic [31:0] offset_save_carry;

    tca_carry_save #(
        .WIDTH (32)
    ) u_fi_sum (
        .a     (fi_reg),
        .b     (32'(ki_term)),
        .c     (32'(carrier_term)),
        .sum   (fi_save_sum),
        .carry (fi_save_carry)
    );

    tca_carry_save #(
        .WIDTH (32)
    ) u_carrier_sum (
        .a     (fi_reg),
        .b     (32'(kikp_term)),
        .c     (32'(carrier_term)),
        .sum   (carrier_save_sum),
        .carry (carrier_save_carry)
    );

    tca_carry_save #(
        .WIDTH (32)
    ) u_offset_sum (
        .a     (fi_offset),
        .b     (32'(kikp_term)),
        .c     (32'(carrier_term)),
        .sum   (offset_save_sum),
        .carry (offset_save_carry)
    );

    assign add_a[ADD_FI]          = 34'(fi_save_sum);
    assign add_b[ADD_FI]          = 34'(fi_save_carry);
    assign add_carry[ADD_FI]      = 1'b0;
    assign add_a[ADD_CARRIER]     = 34'(carrier_save_sum);
    assign add_b[ADD_CARRIER]     = 34'(carrier_save_carry);
    assign add_carry[ADD_CARRIER] = 1'b0;
    assign add_a[ADD_OFFSET]      = 34'(offset_save_sum);
    assign add_b[ADD_OFFSET]      = 34'(offset_save_carry);
    assign add_carry[ADD_OFFSET]  = 1'b0;

    assign fi_sum      = add_sum[ADD_FI][31:0];
    assign carrier_sum = add_sum[ADD_CARRIER][31:0];
    assign offset_sum  = add_sum[ADD_OFFSET][31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fi_new         <= '0;
            carrier_word   <= '0;
            carrier_offset <= '0;
        end else if (stage[T_FILTER]) begin
            fi_new         <= fi_sum;
            carrier_word   <= carrier_sum;
            carrier_offset <= offset_sum;
        end
    end

    assign fi_next  = fi_new;
    // Generation of the dump's channel, picked by the write target
    logic fi_gen;

    always_comb begin
        fi_gen = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            fi_gen = fi_gen | (chan_gen[c] & fi_target[c]);
        end
    end

    assign fi_write = stage[T_AID_LOW] && (fi_gen == context_gen[C_AID_LOW]);

    // ------------------------------------------------------------------------
    // Code filter
    // ------------------------------------------------------------------------

    // The 32 x 16 aiding product is taken in two halves of the carrier offset:
    // (aid * offset) >>> 16 = aid * offset[31:16] + (aid * offset[15:0]) >> 16.

    logic signed [16:0] kd_negated;
    logic signed [16:0] code_a;
    logic signed [16:0] code_b;
    logic signed [33:0] code_product;
    logic        [30:0] rw0_reg;
    logic        [15:0] aid_low_term;
    logic signed [33:0] code_partial;
    logic signed [16:0] kd_signed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kd_negated <= '0;
        end else begin
            kd_negated <= -17'(signed'(gain_kd));
        end
    end

    // Kd * (-q) is taken as (-Kd) * q
    assign kd_signed = quotient_negative ? kd_negated : 17'(signed'(gain_kd));

    // The gain is taken once per update, so that a CODE_AIDING write between
    // the two halves cannot mix its old and new values
    logic [15:0] code_aid_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_aid_held <= '0;
        end else if (stage[T_AID_LOW]) begin
            code_aid_held <= code_aid;
        end
    end

    assign code_a = ({1'b0, code_aid}                      & {17{code_pick[T_AID_LOW]}})
                  | ({1'b0, code_aid_held}                 & {17{code_pick[T_AID_HIGH]}})
                  | (kd_signed                             & {17{code_pick[T_DLL]}});
    assign code_b = ({1'b0, carrier_offset[15:0]}          & {17{code_pick[T_AID_LOW]}})
                  | (17'(signed'(carrier_offset[31:16])) & {17{code_pick[T_AID_HIGH]}})
                  | ({3'b000, quotient}                    & {17{code_pick[T_DLL]}});

    tca_multiplier #(
        .A_WIDTH (17),
        .B_WIDTH (17)
    ) u_code_multiplier (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (code_a),
        .b       (code_b),
        .product (code_product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rw0_reg <= '0;
        end else if (stage[T_AID_HIGH]) begin
            rw0_reg <= chan_rw0[context_channel[C_AID_HIGH]];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aid_low_term <= '0;
        end else if (stage[T_DLL]) begin
            aid_low_term <= code_product[31:16];
        end
    end

    logic [33:0] code_save_sum;
    logic [33:0] code_save_carry;

    tca_carry_save #(
        .WIDTH (34)
    ) u_code_sum (
        .a     ({3'b000, rw0_reg}),
        .b     (code_product),
        .c     ({18'd0, aid_low_term}),
        .sum   (code_save_sum),
        .carry (code_save_carry)
    );

    assign add_a[ADD_PARTIAL]     = code_save_sum;
    assign add_b[ADD_PARTIAL]     = code_save_carry;
    assign add_carry[ADD_PARTIAL] = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_partial <= '0;
        end else if (stage[T_CODE]) begin
            code_partial <= add_sum[ADD_PARTIAL];
        end
    end

    // Code word
    // The DLL term is Kd * q shifted right by 8, with |Kd| <= 2^15 and
    // q < 2^14, so its bits from 21 up are copies of its sign. The sum is
    // split at bit 21, where the upper part is the partial sum's plus -1,
    // 0 or 1. The term's sign picks the two that a carry into bit 21 can
    // give, and each is checked against the clamp to 0 to 2^31 - 1 on its
    // own. The lower sum is split again at bit 11. The carry then selects
    // the upper bits and the clamp decisions, which it drives as nets of
    // their own.
    logic [20:0]            dll_term;
    logic                   dll_negative;
    logic [11:0]            code_low;
    (* keep *) logic [10:0] code_middle;
    (* keep *) logic [10:0] code_middle_carried;
    logic [20:0]            code_low_sum;
    logic                   code_carry;
    logic [12:0]            code_high;
    logic [12:0]            code_high_carry;
    logic [12:0]            code_high_no_carry;
    (* keep *) logic        code_zero;
    (* keep *) logic        code_ones;
    logic [9:0]             code_top;
    logic [30:0]            code_next;

    assign dll_term            = code_product[28:8];
    assign dll_negative        = code_product[33];
    assign code_low            = {1'b0, code_partial[10:0]} + {1'b0, dll_term[10:0]};
    assign code_middle         = code_partial[20:11] + dll_term[20:11];
    assign code_middle_carried = code_partial[20:11] + dll_term[20:11] + 10'd1;
    assign code_low_sum        = {(code_middle_carried[9:0] & {10{code_low[11]}})
                                  | (code_middle[9:0] & {10{!code_low[11]}}), code_low[10:0]};
    assign code_carry          = (code_middle_carried[10] & code_low[11]) | (code_middle[10] & !code_low[11]);
    assign code_high           = code_partial[33:21];
    assign code_high_carry     = dll_negative ? code_high : code_high + 13'd1;
    assign code_high_no_carry  = dll_negative ? code_high - 13'd1 : code_high;

    assign code_zero = (code_high_carry[12] & code_carry) | (code_high_no_carry[12] & !code_carry);
    assign code_ones = ((code_high_carry[11:10] != 2'b00) & code_carry)
                     | ((code_high_no_carry[11:10] != 2'b00) & !code_carry);
    assign code_top  = (code_high_carry[9:0] & {10{code_carry}}) | (code_high_no_carry[9:0] & {10{!code_carry}});
    assign code_next = code_zero ? 31'd0 : code_ones ? '1 : {code_top, code_low_sum};

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    logic write_current;

    assign write_current = stage[T_WRITE] && (chan_gen[context_channel[C_WRITE]] == context_gen[C_WRITE]);

    // The carrier word is loaded a cycle before the rest and stays until the
    // next dump's carrier word, so it is steady while wb_valid is high
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_carrier <= '0;
        end else if (stage[T_CODE]) begin
            wb_carrier <= carrier_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_valid   <= 1'b0;
            wb_channel <= '0;
            wb_gen     <= 1'b0;
            wb_code    <= '0;
        end else begin
            wb_valid <= write_current;
            if (stage[T_WRITE]) begin
                wb_channel <= context_channel[C_WRITE];
                wb_gen     <= context_gen[C_WRITE];
                wb_code    <= code_next;
            end
        end
    end

endmodule
