// -----------------------------------------------------------------------------
// fmux_reset_sync.v       Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module fmux_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg reset_meta;
    reg reset_sync;

    // Assertion is synchronized as well as release, so that no flop that
    // drives an SRAM or feeds running logic changes between clock edges.
    always @(posedge clk) begin
        reset_meta <= rst_in_n;
        reset_sync <= reset_meta;
    end

    assign rst_out_n = test_mode ? rst_in_n : reset_sync;

endmodule
