// -----------------------------------------------------------------------------
// fmux_occ.v              On-chip clock controller of one fast domain
// -----------------------------------------------------------------------------

module fmux_occ (
    input  wire clk_func,
    input  wire tclk,
    input  wire test_mode,
    input  wire scan_en,
    output wire clk_out
);

    localparam [2:0] STATE_HOLD   = 3'd0;
    localparam [2:0] STATE_SHIFT  = 3'd1;
    localparam [2:0] STATE_SWITCH = 3'd2;
    localparam [2:0] STATE_FIRST  = 3'd3;
    localparam [2:0] STATE_SECOND = 3'd4;
    localparam [2:0] STATE_DONE   = 3'd5;

    wire       functional;
    wire       capture_enable;
    wire       capture_selected;
    wire       scan_en_sync;
    wire       mux_select;
    wire       mux_clock;
    reg  [2:0] state;
    reg        gate_open;
    reg        select_request;
    reg        select_func;

    assign functional = ~test_mode;

    // -------------------------------------------------------------------------
    // Capture enable
    // -------------------------------------------------------------------------

    // A kit flop is placed by hand because synthesis removes an inferred flop
    // whose D is its own Q. Scan insertion turns it into a scan flop, and its
    // functional path holds the value that the last shift left.
    sg13g2_dfrbpq_1 u_capture_enable (
        .CLK     (tclk),
        .D       (capture_enable),
        .RESET_B (test_mode),
        .Q       (capture_enable)
    );

    // -------------------------------------------------------------------------
    // Controller
    // -------------------------------------------------------------------------

    // The capture enable only changes in shift, well before scan_en falls,
    // and is synchronized here only to keep the crossing regular.
    fmux_sync #(
        .WIDTH       (2),
        .RESET_VALUE (1)
    ) u_sync (
        .clk   (clk_func),
        .rst_n (test_mode),
        .d     ({capture_enable, scan_en}),
        .q     ({capture_selected, scan_en_sync})
    );

    // Held in STATE_HOLD while test_mode is low, so functional mode sees
    // static selects.
    always @(posedge clk_func or negedge test_mode) begin
        if (!test_mode) begin
            state          <= STATE_HOLD;
            gate_open      <= 1'b0;
            select_request <= 1'b0;
        end else begin
            case (state)
                STATE_SHIFT: begin
                    if (!scan_en_sync) begin
                        gate_open      <= 1'b0;
                        select_request <= capture_selected;
                        if (capture_selected)
                            state <= STATE_SWITCH;
                        else
                            state <= STATE_HOLD;
                    end
                end
                STATE_SWITCH: begin
                    gate_open <= 1'b1;
                    state     <= STATE_FIRST;
                end
                STATE_FIRST: begin
                    state <= STATE_SECOND;
                end
                STATE_SECOND: begin
                    gate_open <= 1'b0;
                    state     <= STATE_DONE;
                end
                STATE_DONE: begin
                    if (scan_en_sync) begin
                        select_request <= 1'b0;
                        state          <= STATE_HOLD;
                    end
                end
                STATE_HOLD: begin
                    if (scan_en_sync) begin
                        gate_open <= 1'b1;
                        state     <= STATE_SHIFT;
                    end
                end
                default: begin
                    gate_open      <= 1'b0;
                    select_request <= 1'b0;
                    state          <= STATE_HOLD;
                end
            endcase
        end
    end

    // The select changes on the falling edge, while clk_func is low and the
    // tester holds tclk low, so the mux output never sees a runt pulse.
    always @(negedge clk_func or negedge test_mode) begin
        if (!test_mode)
            select_func <= 1'b0;
        else
            select_func <= select_request;
    end

    // -------------------------------------------------------------------------
    // Clock path
    // -------------------------------------------------------------------------

    assign mux_select = select_func | functional;

    fmux_clock_mux u_mux (
        .clk0    (tclk),
        .clk1    (clk_func),
        .select  (mux_select),
        .clk_out (mux_clock)
    );

    fmux_clock_gate u_gate (
        .clk_in      (mux_clock),
        .enable      (gate_open),
        .test_enable (functional),
        .clk_out     (clk_out)
    );

endmodule
