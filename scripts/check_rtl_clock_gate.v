// ============================================================================
// check_rtl_clock_gate.v: clock gate cell as logic for equivalence
// ============================================================================

// The cell's latch holds the enable while CLK is high. Both sides of the
// equivalence check share this model, so only the enable logic is compared.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    assign GCLK = CLK & (GATE | SCE);

endmodule
