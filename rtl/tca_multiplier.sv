// ============================================================================
// tca_multiplier.sv: two-stage pipelined signed multiplier
// ============================================================================

module tca_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int P_WIDTH = A_WIDTH + B_WIDTH;
    localparam int ROWS    = B_WIDTH + 2;
    localparam int LEVELS  = levels_to_two(ROWS);
    localparam int LOW     = P_WIDTH / 2;
    localparam int HIGH    = P_WIDTH - LOW;

    // Each level compresses every group of three rows into two
    function automatic int rows_at(input int level);
        int rows;
        rows = ROWS;
        for (int l = 0; l < level; l++) begin
            rows = rows - rows / 3;
        end
        return rows;
    endfunction

    function automatic int levels_to_two(input int rows);
        int count;
        int left;
        count = 0;
        left  = rows;
        while (left > 2) begin
            left  = left - left / 3;
            count = count + 1;
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Row j is a * b[j], and the top row is -a * b[B-1], taken as ~a plus
    // b[B-1] in a row of its own. Each row's sign bit is inverted and the
    // constant row takes back 2^(A-1) per row, so no row is sign-extended.
    localparam logic [P_WIDTH-1:0] SIGN_OFFSET =
        ~(((P_WIDTH'(1) << B_WIDTH) - P_WIDTH'(1)) << (A_WIDTH - 1)) + P_WIDTH'(1);

    logic [P_WIDTH-1:0] partial [ROWS];

    for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
        logic [A_WIDTH-1:0] row;

        if (j < B_WIDTH - 1) begin : g_positive
            assign row = a & {A_WIDTH{b[j]}};
        end else begin : g_negative
            assign row = ~a & {A_WIDTH{b[j]}};
        end

        assign partial[j] = P_WIDTH'({~row[A_WIDTH-1], row[A_WIDTH-2:0]}) << j;
    end

    assign partial[B_WIDTH]   = SIGN_OFFSET;
    assign partial[B_WIDTH+1] = P_WIDTH'(b[B_WIDTH-1]) << (B_WIDTH - 1);

    // ------------------------------------------------------------------------
    // Carry-save tree
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int IN     = rows_at(l);
        localparam int OUT    = rows_at(l + 1);
        localparam int GROUPS = IN / 3;

        logic [P_WIDTH-1:0] source [IN];
        logic [P_WIDTH-1:0] rows   [OUT];

        if (l == 0) begin : g_from_partial
            assign source = partial;
        end else begin : g_from_level
            assign source = g_level[l-1].rows;
        end

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            tca_carry_save #(
                .WIDTH (P_WIDTH)
            ) u_compress (
                .a     (source[3*g]),
                .b     (source[3*g+1]),
                .c     (source[3*g+2]),
                .sum   (rows[2*g]),
                .carry (rows[2*g+1])
            );
        end

        for (genvar k = 3 * GROUPS; k < IN; k++) begin : g_pass
            assign rows[k-GROUPS] = source[k];
        end
    end

    logic [P_WIDTH-1:0] save_sum;
    logic [P_WIDTH-1:0] save_carry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            save_sum   <= '0;
            save_carry <= '0;
        end else begin
            save_sum   <= g_level[LEVELS-1].rows[0];
            save_carry <= g_level[LEVELS-1].rows[1];
        end
    end

    // ------------------------------------------------------------------------
    // Final addition
    // ------------------------------------------------------------------------

    // The upper half is added for both carries from the lower half, so the
    // carry chain is half the product width. Both upper sums are kept as
    // nets and the carry selects one by AND and OR, so synthesis does not
    // fold them back into one carry chain.
    logic [LOW:0]               low_sum;
    (* keep *) logic [HIGH-1:0] high_sum;
    (* keep *) logic [HIGH-1:0] high_sum_carried;

    assign low_sum          = {1'b0, save_sum[LOW-1:0]} + {1'b0, save_carry[LOW-1:0]};
    assign high_sum         = save_sum[P_WIDTH-1:LOW] + save_carry[P_WIDTH-1:LOW];
    assign high_sum_carried = save_sum[P_WIDTH-1:LOW] + save_carry[P_WIDTH-1:LOW] + HIGH'(1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= {(high_sum_carried & {HIGH{low_sum[LOW]}}) | (high_sum & {HIGH{!low_sum[LOW]}}),
                        low_sum[LOW-1:0]};
        end
    end

endmodule
