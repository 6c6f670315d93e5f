// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.v        Clock gate model for netlist simulation
// -----------------------------------------------------------------------------

// Yosys read_liberty gives no model for the kit's integrated clock gates.
// The latch is open while CLK is low and holds GATE or SCE for the high phase.

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
