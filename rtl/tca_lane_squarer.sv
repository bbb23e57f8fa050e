// ============================================================================
// tca_lane_squarer.sv: two-stage pipelined 16-bit squarer
// ============================================================================

module tca_lane_squarer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] value,
    output logic [30:0] square
);

    logic [14:0] low_bits;
    logic [6:0]  high;
    logic [7:0]  low;
    logic [13:0] high_high;
    logic [14:0] high_low;
    logic [15:0] low_low;
    logic [14:0] correction;

    // Sign and low bits
    // With value = u - 2^15 s, the square is u^2 + s (2^30 - 2^16 u), so
    // the products take the low bits as they are and the sign only picks
    // a correction. The sums wrap at 2^31, which the square never reaches.
    assign low_bits = value[14:0];
    assign high     = low_bits[14:8];
    assign low      = low_bits[7:0];

    // Partial squares and correction
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_high  <= 14'd0;
            high_low   <= 15'd0;
            low_low    <= 16'd0;
            correction <= 15'd0;
        end else begin
            high_high  <= high * high;
            high_low   <= high * low;
            low_low    <= low * low;
            correction <= value[15] ? 15'd16384 - low_bits : 15'd0;
        end
    end

    // Sum of partial squares
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square <= 31'd0;
        end else begin
            square <= {1'b0, high_high, 16'd0} + {7'd0, high_low, 9'd0} + {15'd0, low_low} + {correction, 16'd0};
        end
    end

endmodule
