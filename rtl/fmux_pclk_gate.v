// -----------------------------------------------------------------------------
// fmux_pclk_gate.v        Test clock gate of the pclk domain
// -----------------------------------------------------------------------------

module fmux_pclk_gate (
    input  wire pclk,
    input  wire tclk,
    input  wire test_mode,
    input  wire scan_en,
    output wire clk_out
);

    wire capture_enable;
    wire mux_clock;
    wire gate_enable;
    wire gate_force;
    reg  pulse_done;

    // Placed by hand, as in the fast controllers, so that synthesis keeps a
    // flop whose functional path only holds its value.
    sg13g2_dfrbpq_1 u_capture_enable (
        .CLK     (tclk),
        .D       (capture_enable),
        .RESET_B (test_mode),
        .Q       (capture_enable)
    );

    // pulse count
    always @(posedge tclk or negedge test_mode) begin
        if (!test_mode)
            pulse_done <= 1'b0;
        else
            pulse_done <= ~scan_en;
    end

    // The first tclk edge of the capture sets pulse_done in the high phase,
    // so the gate's latch closes before the next edge and passes one pulse.
    assign gate_enable = capture_enable & ~pulse_done;
    assign gate_force  = scan_en | ~test_mode;

    fmux_clock_mux u_mux (
        .clk0    (pclk),
        .clk1    (tclk),
        .select  (test_mode),
        .clk_out (mux_clock)
    );

    fmux_clock_gate u_gate (
        .clk_in      (mux_clock),
        .enable      (gate_enable),
        .test_enable (gate_force),
        .clk_out     (clk_out)
    );

endmodule
