// -----------------------------------------------------------------------------
// no_cells.v              Netlist without cell instances, a bad case
// -----------------------------------------------------------------------------

module no_cells (
    input  wire a,
    output wire y
);

    assign y = a;

endmodule
