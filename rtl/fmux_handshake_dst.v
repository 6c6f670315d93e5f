// -----------------------------------------------------------------------------
// fmux_handshake_dst.v    Acknowledge side of a four-phase handshake
// -----------------------------------------------------------------------------

module fmux_handshake_dst (
    input  wire clk,
    input  wire rst_n,
    input  wire req,
    output wire ack,
    output wire take
);

    wire req_seen;
    reg  acknowledge;

    fmux_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= req_seen;
    end

    // The held data is taken in the cycle that raises the acknowledge.
    assign take = req_seen & ~acknowledge;
    assign ack  = acknowledge;

endmodule
