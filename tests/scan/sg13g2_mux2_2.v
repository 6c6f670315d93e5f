// -----------------------------------------------------------------------------
// sg13g2_mux2_2.v         Clock multiplexer model for netlist simulation
// -----------------------------------------------------------------------------

module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule
