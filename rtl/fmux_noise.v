// -----------------------------------------------------------------------------
// fmux_noise.v            Noise filler of one channel
// -----------------------------------------------------------------------------

module fmux_noise #(
    parameter CHANNEL = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        prepare,
    input  wire [15:0] gain,
    output reg  [31:0] sample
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
    // Tables, one lookup per cycle
    // -------------------------------------------------------------------------

    reg  [3:0]  step;
    reg  [8:0]  rom_address;
    reg  [8:0]  radius;
    reg  [8:0]  cosine;
    reg  [8:0]  sine;

    wire [8:0]  rom_sqrt_log;
    wire [8:0]  rom_sine;

    always @(*) begin
        case (step)
            4'd1:    rom_address = lfsr_u[8:0];
            4'd2:    rom_address = lfsr_v[8:0] + 9'd128;
            default: rom_address = lfsr_v[8:0];
        endcase
    end

    fmux_noise_rom u_rom (
        .address  (rom_address),
        .sqrt_log (rom_sqrt_log),
        .sine     (rom_sine)
    );

    // -------------------------------------------------------------------------
    // Box-Muller pair and gain on one multiplier
    // -------------------------------------------------------------------------

    reg  signed [15:0] operand_a;
    reg  signed [16:0] operand_b;
    reg  signed [32:0] product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product <= 33'sd0;
        else
            product <= operand_a * operand_b;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step      <= 4'd0;
            radius    <= 9'd0;
            cosine    <= 9'd0;
            sine      <= 9'd0;
            operand_a <= 16'sd0;
            operand_b <= 17'sd0;
            sample    <= 32'd0;
        end else begin
            case (step)
                4'd0: begin
                    if (prepare)
                        step <= 4'd1;
                end
                4'd1: begin
                    radius <= rom_sqrt_log;
                    step   <= 4'd2;
                end
                4'd2: begin
                    cosine <= rom_sine;
                    step   <= 4'd3;
                end
                4'd3: begin
                    sine      <= rom_sine;
                    operand_a <= {7'd0, radius};
                    operand_b <= {{8{cosine[8]}}, cosine};
                    step      <= 4'd4;
                end
                4'd4: begin
                    operand_a <= {7'd0, radius};
                    operand_b <= {{8{sine[8]}}, sine};
                    step      <= 4'd5;
                end
                4'd5: begin
                    operand_a <= product[15:0];
                    operand_b <= {1'b0, gain};
                    step      <= 4'd6;
                end
                4'd6: begin
                    operand_a <= product[15:0];
                    step      <= 4'd7;
                end
                4'd7: begin
                    sample[15:0] <= product[31:16];
                    step         <= 4'd8;
                end
                default: begin
                    sample[31:16] <= product[31:16];
                    step          <= 4'd0;
                end
            endcase
        end
    end

    // Table values keep every product within 32 bits.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (product[32] == product[31]) else $error("fmux_noise: product out of range");
        end
    end

endmodule
