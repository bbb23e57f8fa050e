// ============================================================================
// tca_lfsr.sv: code generator register step with short cycle
// ============================================================================

module tca_lfsr #(
    parameter bit SHORT_CYCLE = 1'b1
) (
    input  logic [13:0] state,
    input  logic [13:0] taps,
    input  logic [13:0] init,
    input  logic        stages14,
    input  logic [13:0] count,
    input  logic [13:0] short_count,
    input  logic        period_wrap,
    output logic [13:0] advanced_state,
    output logic [13:0] advanced_count
);

    logic        feedback;
    logic [13:0] stepped;
    logic        short_reload;

    assign feedback = ^(state & taps);
    assign stepped  = stages14 ? {state[12:0], feedback} : {1'b0, state[11:0], feedback};

    // Short cycle
    // The count runs down from the short-cycle length, so the register is
    // reloaded on the step that would have been its S-th since the last load.
    if (SHORT_CYCLE) begin : g_short
        assign short_reload   = (count == 14'd1);
        assign advanced_count = (period_wrap || short_reload) ? short_count
                              : (count == 14'd0)              ? 14'd0
                              :                                 count - 14'd1;
    end else begin : g_no_short
        assign short_reload   = 1'b0;
        assign advanced_count = 14'd0;
    end

    assign advanced_state = (period_wrap || short_reload) ? init : stepped;

endmodule
