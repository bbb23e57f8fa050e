// ============================================================================
// sg13g2_IOPadTriOut16mA.v: tri-state output pad model for netlist simulation
// ============================================================================

// The model that Yosys writes from the Liberty passes the high impedance
// through an inner wire, which Verilator resolves to a driven 0, so the pad
// gets this direct model.
module sg13g2_IOPadTriOut16mA (pad, c2p, c2p_en);

    output pad;
    input  c2p;
    input  c2p_en;

    assign pad = c2p_en ? c2p : 1'bz;

endmodule
