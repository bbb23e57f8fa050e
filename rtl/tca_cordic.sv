// ============================================================================
// tca_cordic.sv: pipelined vectoring CORDIC, angle and magnitude
// ============================================================================

module tca_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] x_in,
    input  logic signed [15:0] y_in,
    output logic        [16:0] magnitude,
    output logic        [15:0] angle
);

    localparam int STAGES  = 8;
    localparam int X_WIDTH = 17;

    localparam logic [15:0] ATAN [16] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
        16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
    };

    // The arithmetic is the 19-bit one of the datapath, held narrower. Over
    // all 2^32 inputs x stays in [0, 76314] and y before iteration i within
    // Y_WIDTH[i] signed bits (at most 32768 before iteration 0, 7912 before
    // iteration 4, 10 before iteration 16). Sums taken modulo these widths
    // are therefore exact.
    localparam int Y_WIDTH [17] = '{17, 16, 16, 15, 14, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 5, 5};

    // Stages whose first y is at least this wide take its sign from split sums
    localparam int SPLIT_WIDTH = 13;

    // ------------------------------------------------------------------------
    // Fold into the right half-plane
    // ------------------------------------------------------------------------

    logic        [X_WIDTH-1:0]    x_fold;
    logic signed [Y_WIDTH[0]-1:0] y_fold;
    logic signed [Y_WIDTH[0]-1:0] y_fold_next;
    logic        [15:0]           z_fold;
    logic                         fold_up;

    assign y_fold_next = x_in[15] ? -17'(y_in) : 17'(y_in);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_fold  <= '0;
            y_fold  <= '0;
            z_fold  <= '0;
            fold_up <= 1'b1;
        end else begin
            x_fold  <= x_in[15] ? X_WIDTH'(-17'(x_in)) : X_WIDTH'(x_in);
            y_fold  <= y_fold_next;
            z_fold  <= x_in[15] ? 16'h8000 : 16'h0000;
            fold_up <= !y_fold_next[Y_WIDTH[0]-1];
        end
    end

    // ------------------------------------------------------------------------
    // Two iterations per stage
    // ------------------------------------------------------------------------

    // Both outcomes of each iteration are formed and the direction only
    // selects, by AND and OR so that synthesis does not fold the two sums
    // back into one adder behind the select. Each outcome of the second
    // iteration takes the sign of y that selects it, so neither waits for
    // that sign. The second iteration's angle is added in the next stage
    // from a registered direction. The last stage's second angle is
    // ATAN[15] = 0, so leaving it out changes no result.

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int FIRST  = 2 * s;
        localparam int SECOND = 2 * s + 1;
        localparam int W_IN   = Y_WIDTH[FIRST];
        localparam int W_MID  = Y_WIDTH[SECOND];
        localparam int W_OUT  = Y_WIDTH[SECOND+1];

        logic        [X_WIDTH-1:0] x_start;
        logic signed [W_IN-1:0]    y_start;
        logic        [15:0]        z_start;
        logic        [15:0]        z_step;
        logic                      first_up;
        logic                      first_up_copy;
        logic signed [W_IN-1:0]    y_start_positive;
        logic signed [W_IN-1:0]    y_start_negative;
        logic                      second_up;
        logic        [X_WIDTH-1:0] x_mid;
        // The wide stages take the top bit of y from split sums instead
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [W_MID-1:0]   y_mid;
        /* verilator lint_on UNUSEDSIGNAL */
        logic signed [W_MID-1:0]   y_mid_positive;
        logic signed [W_MID-1:0]   y_mid_negative;
        logic                      y_mid_negative_sign;
        logic        [X_WIDTH-1:0] x_next;
        logic signed [W_OUT-1:0]   y_next;
        logic        [X_WIDTH-1:0] x_reg;
        logic        [15:0]        z_reg;
        logic        [X_WIDTH-1:0] x_mid_up;
        logic        [X_WIDTH-1:0] x_mid_down;
        logic signed [W_MID-1:0]   y_mid_up;
        logic signed [W_MID-1:0]   y_mid_down;

        // Outcomes of the second iteration, kept as nets so that synthesis
        // does not merge their top bits behind the select
        (* keep *) logic        [X_WIDTH-1:0] x_up;
        (* keep *) logic        [X_WIDTH-1:0] x_down;
        (* keep *) logic signed [W_OUT-1:0]   y_up;
        (* keep *) logic signed [W_OUT-1:0]   y_down;

        // The last stage's y and directions are left for synthesis to remove
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [W_OUT-1:0]   y_reg;
        logic                      next_up_reg;
        logic                      second_up_reg;
        /* verilator lint_on UNUSEDSIGNAL */

        if (s == 0) begin : g_from_fold
            assign x_start       = x_fold;
            assign y_start       = y_fold;
            assign z_start       = z_fold;
            assign first_up_copy = fold_up;
            assign z_step        = first_up_copy ? ATAN[FIRST] : -ATAN[FIRST];
        end else begin : g_from_stage
            logic previous_up;

            assign x_start       = g_stage[s-1].x_reg;
            assign y_start       = g_stage[s-1].y_reg;
            assign z_start       = g_stage[s-1].z_reg;
            assign first_up_copy = g_stage[s-1].next_up_reg;
            assign previous_up   = g_stage[s-1].second_up_reg;
            assign z_step        = (first_up_copy ? ATAN[FIRST] : -ATAN[FIRST])
                                 + (previous_up ? ATAN[FIRST-1] : -ATAN[FIRST-1]);
        end

        // Sign of the first iteration's y
        // In the wide stages the sign comes from sums split at half width,
        // each upper half formed for both carries and kept as a net, so the
        // second direction is known well before the full sum. The narrow
        // stages take the sum's top bit.
        if (W_MID >= SPLIT_WIDTH) begin : g_split_sign
            localparam int LOW  = W_MID / 2;
            localparam int HIGH = W_MID - LOW;

            logic [W_MID-1:0] operand_up;
            logic [W_MID-1:0] operand_down;
            logic [W_MID-1:0] operand_x;
            logic [LOW:0]     low_up;
            logic [LOW:0]     low_down;
            logic             sign_up;
            logic             sign_down;

            (* keep *) logic [HIGH-1:0] high_up;
            (* keep *) logic [HIGH-1:0] high_up_carried;
            (* keep *) logic [HIGH-1:0] high_down;
            (* keep *) logic [HIGH-1:0] high_down_carried;

            assign operand_up        = W_MID'(y_start_positive);
            assign operand_down      = W_MID'(y_start_negative);
            assign operand_x         = W_MID'(x_start >> FIRST);
            assign low_up            = {1'b0, operand_up[LOW-1:0]} + {1'b0, ~operand_x[LOW-1:0]} + (LOW+1)'(1);
            assign low_down          = {1'b0, operand_down[LOW-1:0]} + {1'b0, operand_x[LOW-1:0]};
            assign high_up           = operand_up[W_MID-1:LOW] + ~operand_x[W_MID-1:LOW];
            assign high_up_carried   = operand_up[W_MID-1:LOW] + ~operand_x[W_MID-1:LOW] + HIGH'(1);
            assign high_down         = operand_down[W_MID-1:LOW] + operand_x[W_MID-1:LOW];
            assign high_down_carried = operand_down[W_MID-1:LOW] + operand_x[W_MID-1:LOW] + HIGH'(1);
            assign sign_up           = (high_up_carried[HIGH-1] & low_up[LOW]) | (high_up[HIGH-1] & !low_up[LOW]);
            assign sign_down         = (high_down_carried[HIGH-1] & low_down[LOW])
                                     | (high_down[HIGH-1] & !low_down[LOW]);
            assign y_mid_negative_sign = (sign_up & first_up_copy) | (sign_down & !first_up_copy);
        end else begin : g_sum_sign
            assign y_mid_negative_sign = y_mid[W_MID-1];
        end

        // First iteration
        // Its direction is held twice, as the top bit of y and as an
        // inverted copy beside it, so that each drives about half the
        // selects. As in the second iteration, each outcome takes the sign
        // of y that selects it, so that sign is no operand of the sums.
        assign first_up         = !y_start[W_IN-1];
        assign y_start_positive = {1'b0, y_start[W_IN-2:0]};
        assign y_start_negative = {1'b1, y_start[W_IN-2:0]};
        assign x_mid_up         = x_start + X_WIDTH'(y_start_positive >>> FIRST);
        assign x_mid_down       = x_start - X_WIDTH'(y_start_negative >>> FIRST);
        assign y_mid_up         = W_MID'(y_start_positive) - W_MID'(x_start >> FIRST);
        assign y_mid_down       = W_MID'(y_start_negative) + W_MID'(x_start >> FIRST);
        assign x_mid            = (x_mid_up & {X_WIDTH{first_up_copy}}) | (x_mid_down & {X_WIDTH{!first_up_copy}});
        assign y_mid            = (y_mid_up & {W_MID{first_up}}) | (y_mid_down & {W_MID{!first_up}});

        // Second iteration
        assign second_up      = !y_mid_negative_sign;
        assign y_mid_positive = {1'b0, y_mid[W_MID-2:0]};
        assign y_mid_negative = {1'b1, y_mid[W_MID-2:0]};
        assign x_up           = x_mid + X_WIDTH'(y_mid_positive >>> SECOND);
        assign x_down         = x_mid - X_WIDTH'(y_mid_negative >>> SECOND);
        assign y_up           = W_OUT'(y_mid_positive) - W_OUT'(x_mid >> SECOND);
        assign y_down         = W_OUT'(y_mid_negative) + W_OUT'(x_mid >> SECOND);
        assign x_next         = (x_up & {X_WIDTH{second_up}}) | (x_down & {X_WIDTH{!second_up}});
        assign y_next         = (y_up & {W_OUT{second_up}}) | (y_down & {W_OUT{!second_up}});

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                x_reg         <= '0;
                y_reg         <= '0;
                z_reg         <= '0;
                next_up_reg   <= 1'b1;
                second_up_reg <= 1'b0;
            end else begin
                x_reg         <= x_next;
                y_reg         <= y_next;
                z_reg         <= z_start + z_step;
                next_up_reg   <= !y_next[W_OUT-1];
                second_up_reg <= second_up;
            end
        end
    end

    assign magnitude = g_stage[STAGES-1].x_reg;
    assign angle     = g_stage[STAGES-1].z_reg;

endmodule
