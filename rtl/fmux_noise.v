// -----------------------------------------------------------------------------
// fmux_noise.v            Noise shift registers of one channel
// -----------------------------------------------------------------------------

module fmux_noise #(
    parameter CHANNEL = 0
) (
    input  wire        clk,
    input  wire        channel_clk,
    input  wire        rst_n,

    input  wire        request,
    input  wire        prepare,
    input  wire [15:0] gain,

    output wire [8:0]  u,
    output wire [8:0]  v,
    output reg  [15:0] sample_gain
);

    localparam [30:0] SEED_U = 31'h2AAAAAAA ^ CHANNEL;
    localparam [22:0] SEED_V = 23'h5A5A5A ^ (CHANNEL << 8);

    // -------------------------------------------------------------------------
    // Shift registers, nine steps per sample
    // -------------------------------------------------------------------------

    reg  [30:0] lfsr_u;
    reg  [22:0] lfsr_v;
    reg  [30:0] walk_u;
    reg  [22:0] walk_v;
    integer     i;

    always @(*) begin
        walk_u = lfsr_u;
        walk_v = lfsr_v;
        for (i = 0; i < 9; i = i + 1) begin
            walk_u = {walk_u[29:0], walk_u[30] ^ walk_u[27]};
            walk_v = {walk_v[21:0], walk_v[22] ^ walk_v[17]};
        end
    end

    // The seeds are functional reset values, so these registers stay on the
    // ungated clock and are reset even while the channel is disabled.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr_u <= SEED_U;
            lfsr_v <= SEED_V;
        end else if (prepare) begin
            lfsr_u <= walk_u;
            lfsr_v <= walk_v;
        end
    end

    // -------------------------------------------------------------------------
    // Request, ahead of the prepare
    // -------------------------------------------------------------------------

    // The tables are read in the three cycles after the request. A prepare in
    // the request cycle has stepped the registers by then, so the values are
    // taken from them directly instead of from the walk.
    reg         stepped;

    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            stepped     <= 1'b0;
            sample_gain <= 16'd0;
        end else if (request) begin
            stepped     <= prepare;
            sample_gain <= gain;
        end
    end

    assign u = stepped ? lfsr_u[8:0] : walk_u[8:0];
    assign v = stepped ? lfsr_v[8:0] : walk_v[8:0];

endmodule
