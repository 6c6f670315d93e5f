// -----------------------------------------------------------------------------
// fmux_handshake_src.v    Request side of a four-phase handshake
// -----------------------------------------------------------------------------

module fmux_handshake_src (
    input  wire clk,
    input  wire rst_n,
    input  wire start,
    input  wire abandon,
    input  wire ack,
    output wire req,
    output wire acked,
    output wire idle
);

    wire ack_seen;
    reg  request;

    fmux_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // start must come only while idle, so that an acknowledge left over from
    // an abandoned request is never taken for the new one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request <= 1'b0;
        else if (abandon)
            request <= 1'b0;
        else if (start)
            request <= 1'b1;
        else if (ack_seen)
            request <= 1'b0;
    end

    assign req   = request;
    assign acked = request & ack_seen;
    assign idle  = ~request & ~ack_seen;

endmodule
