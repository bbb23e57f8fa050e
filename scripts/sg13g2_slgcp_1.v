// ============================================================================
// sg13g2_slgcp_1.v: scan clock gate model for netlist simulation
// ============================================================================

// Yosys builds the other cell models from the kit's Liberty, but it skips
// this cell, whose latch is given only as a state table. The latch is open
// while CLK is low and holds GATE or SCE.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
