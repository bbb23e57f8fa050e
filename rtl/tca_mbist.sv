// ============================================================================
// tca_mbist.sv: March C- engine for one SRAM pair
// ============================================================================

module tca_mbist #(
    parameter int ADDR_BITS = 9
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    output logic                 busy,
    output logic [1:0]           fail,
    output logic                 bist_en,
    output logic                 bist_men,
    output logic                 bist_wen,
    output logic                 bist_ren,
    output logic [ADDR_BITS-1:0] bist_addr,
    output logic [31:0]          bist_din,
    input  logic [31:0]          dout0,
    input  logic [31:0]          dout1
);

    typedef enum logic [1:0] {
        IDLE,
        SETUP,
        RUN,
        DRAIN
    } state_t;

    localparam logic [ADDR_BITS-1:0] ADDR_LOW  = '0;
    localparam logic [ADDR_BITS-1:0] ADDR_HIGH = '1;
    localparam logic [2:0]           ELEMENT_LAST = 3'd5;

    state_t               state;
    logic                 wait_done;
    logic [2:0]           element;
    logic [ADDR_BITS-1:0] address;
    logic                 second_op;
    logic                 background;
    logic                 two_ops;
    logic                 descending;
    logic                 op_write;
    logic                 op_value;
    logic                 address_end;
    logic                 element_end;
    logic [2:0]           element_next;
    logic [1:0]           check_valid;
    logic [1:0]           check_value;

    // ------------------------------------------------------------------------
    // Operation decode
    // ------------------------------------------------------------------------

    // Elements: 0 {w0}, 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 {r0}; the background inverts every value
    assign two_ops      = (element != 3'd0) && (element != ELEMENT_LAST);
    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign op_write     = (element == 3'd0) || (two_ops && second_op);
    assign op_value     = background ^ (two_ops && (second_op ^ ((element == 3'd2) || (element == 3'd4))));
    assign address_end  = descending ? (address == ADDR_LOW) : (address == ADDR_HIGH);
    assign element_end  = address_end && (!two_ops || second_op);
    assign element_next = element + 3'd1;

    assign bist_en   = busy;
    assign bist_men  = (state == RUN);
    assign bist_wen  = (state == RUN) && op_write;
    assign bist_ren  = (state == RUN) && !op_write;
    assign bist_addr = address;
    assign bist_din  = {32{op_value}};

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // SETUP and DRAIN each last two cycles with the BIST port enabled and no
    // access, as the SRAM wrapper requires around every BIST_EN change. The
    // last read is compared in the second DRAIN cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_done  <= 1'b0;
            element    <= 3'd0;
            address    <= ADDR_LOW;
            second_op  <= 1'b0;
            background <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= SETUP;
                        wait_done  <= 1'b0;
                        element    <= 3'd0;
                        address    <= ADDR_LOW;
                        second_op  <= 1'b0;
                        background <= 1'b0;
                    end
                end

                SETUP: begin
                    wait_done <= 1'b1;
                    if (wait_done) begin
                        state     <= RUN;
                        wait_done <= 1'b0;
                    end
                end

                RUN: begin
                    if (two_ops && !second_op) begin
                        second_op <= 1'b1;
                    end else if (!element_end) begin
                        second_op <= 1'b0;
                        address   <= descending ? address - 1'b1 : address + 1'b1;
                    end else if (element != ELEMENT_LAST) begin
                        second_op <= 1'b0;
                        element   <= element_next;
                        address   <= ((element_next == 3'd3) || (element_next == 3'd4)) ? ADDR_HIGH : ADDR_LOW;
                    end else if (!background) begin
                        second_op  <= 1'b0;
                        element    <= 3'd0;
                        address    <= ADDR_LOW;
                        background <= 1'b1;
                    end else begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    wait_done <= 1'b1;
                    if (wait_done) begin
                        state     <= IDLE;
                        wait_done <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // busy leaves the lane for the register file, so it is a register that
    // follows the state register exactly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (state == IDLE) begin
            busy <= start;
        end else begin
            busy <= !((state == DRAIN) && wait_done);
        end
    end

    // ------------------------------------------------------------------------
    // Read check
    // ------------------------------------------------------------------------

    // Read data reaches dout two cycles after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 2'b00;
            check_value <= 2'b00;
        end else begin
            check_valid <= {check_valid[0], bist_ren};
            check_value <= {check_value[0], op_value};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 2'b00;
        end else if (start && !busy) begin
            fail <= 2'b00;
        end else if (check_valid[1]) begin
            if (dout0 != {32{check_value[1]}}) begin
                fail[0] <= 1'b1;
            end
            if (dout1 != {32{check_value[1]}}) begin
                fail[1] <= 1'b1;
            end
        end
    end

endmodule
