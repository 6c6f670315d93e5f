// -----------------------------------------------------------------------------
// fmux_samp_arith.v       Rotator and noise arithmetic shared by all channels
// -----------------------------------------------------------------------------

module fmux_samp_arith #(
    parameter CHANNELS = 4
) (
    input  wire                   clk,
    input  wire [CHANNELS-1:0]    channel_clk,
    input  wire                   rst_n,

    input  wire [CHANNELS-1:0]    request,
    input  wire [CHANNELS-1:0]    request_noise,
    input  wire [CHANNELS-1:0]    request_ahead,
    input  wire                   start,

    input  wire [32*CHANNELS-1:0] p1_word,
    input  wire [10*CHANNELS-1:0] p1_phase,
    input  wire [CHANNELS-1:0]    p1_rotate,
    input  wire [CHANNELS-1:0]    p1_available,

    input  wire [9*CHANNELS-1:0]  noise_u,
    input  wire [9*CHANNELS-1:0]  noise_v,
    input  wire [16*CHANNELS-1:0] noise_gain,

    output wire [32*CHANNELS-1:0] sample,
    output wire [CHANNELS-1:0]    sample_missing
);

    // -------------------------------------------------------------------------
    // Request pipeline
    // -------------------------------------------------------------------------

    // Requests come at least three cycles apart, so every stage below serves
    // one channel at a time. A tag follows each request through stages 1 to 9.
    localparam DEPTH = 9;

    reg  [1:0]  request_id;
    integer     c;
    integer     d;

    always @(*) begin
        request_id = 2'd0;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            if (request[c])
                request_id = c[1:0];
        end
    end

    reg  [DEPTH:1] stage_valid;
    reg  [DEPTH:1] stage_noise;
    reg  [DEPTH:1] stage_ahead;
    reg  [1:0]     stage_id [1:DEPTH];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {DEPTH{1'b0}};
            stage_noise <= {DEPTH{1'b0}};
            stage_ahead <= {DEPTH{1'b0}};
            for (d = 1; d <= DEPTH; d = d + 1)
                stage_id[d] <= 2'd0;
        end else begin
            stage_valid <= {stage_valid[DEPTH-1:1], |request};
            stage_noise <= {stage_noise[DEPTH-1:1], |(request & request_noise)};
            stage_ahead <= {stage_ahead[DEPTH-1:1], |(request & request_ahead)};
            stage_id[1] <= request_id;
            for (d = 2; d <= DEPTH; d = d + 1)
                stage_id[d] <= stage_id[d-1];
        end
    end

    // -------------------------------------------------------------------------
    // Table lookups, stages 1 to 4
    // -------------------------------------------------------------------------

    reg  [8:0]  noise_address;
    reg  [9:0]  rotator_phase;
    reg  [8:0]  radius;
    reg  [8:0]  noise_cosine;
    reg  [8:0]  noise_sine;

    wire [8:0]  u_1;
    wire [8:0]  v_2;
    wire [8:0]  v_3;
    wire [9:0]  phase_3;
    wire [8:0]  rom_sqrt_log;
    wire [8:0]  rom_sine;

    assign u_1     = noise_u[9*stage_id[1] +: 9];
    assign v_2     = noise_v[9*stage_id[2] +: 9];
    assign v_3     = noise_v[9*stage_id[3] +: 9];
    assign phase_3 = p1_phase[10*stage_id[3] +: 10];

    // Addresses u, v + 128 and v in turn
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_address <= 9'd0;
            rotator_phase <= 10'd0;
        end else begin
            if (stage_valid[1])
                noise_address <= u_1;
            else if (stage_valid[2])
                noise_address <= v_2 + 9'd128;
            else if (stage_valid[3])
                noise_address <= v_3;
            if (stage_valid[3])
                rotator_phase <= phase_3;
        end
    end

    fmux_noise_rom u_noise_rom (
        .address  (noise_address),
        .sqrt_log (rom_sqrt_log),
        .sine     (rom_sine)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            radius       <= 9'd0;
            noise_cosine <= 9'd0;
            noise_sine   <= 9'd0;
        end else begin
            if (stage_valid[2])
                radius <= rom_sqrt_log;
            if (stage_valid[3])
                noise_cosine <= rom_sine;
            if (stage_valid[4])
                noise_sine <= rom_sine;
        end
    end

    wire signed [15:0] rom_cosine;
    wire signed [15:0] rom_rotator_sine;
    reg  signed [15:0] cosine;
    reg  signed [15:0] sine;

    fmux_rotator_rom u_rotator_rom (
        .phase  (rotator_phase),
        .cosine (rom_cosine),
        .sine   (rom_rotator_sine)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= 16'sd0;
            sine   <= 16'sd0;
        end else if (stage_valid[4]) begin
            cosine <= rom_cosine;
            sine   <= rom_rotator_sine;
        end
    end

    // -------------------------------------------------------------------------
    // Multipliers, stages 5 to 8
    // -------------------------------------------------------------------------

    // P1 products I*c and Q*s, then I*s and Q*c. Noise products LN*cos and
    // LN*sin, then both times the gain.
    reg  signed [16:0] operand_a0;
    reg  signed [16:0] operand_b0;
    reg  signed [16:0] operand_a1;
    reg  signed [16:0] operand_b1;
    reg  signed [33:0] product_0;
    reg  signed [33:0] product_1;

    wire [31:0] word_5;
    wire [31:0] word_6;
    wire [15:0] gain_7;

    assign word_5 = p1_word[32*stage_id[5] +: 32];
    assign word_6 = p1_word[32*stage_id[6] +: 32];
    assign gain_7 = noise_gain[16*stage_id[7] +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a0 <= 17'sd0;
            operand_b0 <= 17'sd0;
            operand_a1 <= 17'sd0;
            operand_b1 <= 17'sd0;
        end else if (stage_valid[5] & stage_noise[5]) begin
            operand_a0 <= {8'd0, radius};
            operand_b0 <= {{8{noise_cosine[8]}}, noise_cosine};
            operand_a1 <= {8'd0, radius};
            operand_b1 <= {{8{noise_sine[8]}}, noise_sine};
        end else if (stage_valid[5]) begin
            operand_a0 <= {word_5[15], word_5[15:0]};
            operand_b0 <= {cosine[15], cosine};
            operand_a1 <= {word_5[31], word_5[31:16]};
            operand_b1 <= {sine[15], sine};
        end else if (stage_valid[6]) begin
            operand_a0 <= {word_6[15], word_6[15:0]};
            operand_b0 <= {sine[15], sine};
            operand_a1 <= {word_6[31], word_6[31:16]};
            operand_b1 <= {cosine[15], cosine};
        end else if (stage_valid[7]) begin
            operand_a0 <= product_0[16:0];
            operand_b0 <= {1'b0, gain_7};
            operand_a1 <= product_1[16:0];
            operand_b1 <= {1'b0, gain_7};
        end
    end

    // Multiply stage alone
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_0 <= 34'sd0;
            product_1 <= 34'sd0;
        end else begin
            product_0 <= operand_a0 * operand_b0;
            product_1 <= operand_a1 * operand_b1;
        end
    end

    // -------------------------------------------------------------------------
    // Rounding and saturation, stages 7 to 9
    // -------------------------------------------------------------------------

    reg  signed [33:0] sum;
    reg         [15:0] real_part;

    wire        [18:0] sum_rounded;
    wire        [15:0] sum_limited;

    // Adding 2^14 before the shift only carries into bit 15 when bit 14 is
    // set, so the rounding is an increment here instead of a third operand.
    assign sum_rounded = sum[33:15] + {18'd0, sum[14]};
    assign sum_limited = saturate(sum_rounded[17:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum       <= 34'sd0;
            real_part <= 16'd0;
        end else begin
            if (stage_valid[7])
                sum <= product_0 - product_1;
            else if (stage_valid[8])
                sum <= product_0 + product_1;
            if (stage_valid[8])
                real_part <= sum_limited;
        end
    end

    // Rounded sum limited to 16 bits
    function [15:0] saturate;
        input [17:0] value;
        begin
            if (value[17] & ~(&value[16:15]))
                saturate = 16'h8000;
            else if (~value[17] & (|value[16:15]))
                saturate = 16'h7FFF;
            else
                saturate = value[15:0];
        end
    endfunction

    reg  [31:0] result;
    reg         result_missing;

    wire [1:0]  id_9;
    wire [31:0] word_9;

    assign id_9   = stage_id[9];
    assign word_9 = p1_word[32*id_9 +: 32];

    always @(*) begin
        result_missing = 1'b0;
        if (stage_noise[9])
            result = {product_1[31:16], product_0[31:16]};
        else if (!p1_available[id_9]) begin
            result         = 32'd0;
            result_missing = 1'b1;
        end else if (p1_rotate[id_9])
            result = {sum_limited, real_part};
        else
            result = word_9;
    end

    // -------------------------------------------------------------------------
    // Results of each channel
    // -------------------------------------------------------------------------

    genvar k;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel

            reg  [31:0] current;
            reg         current_missing;
            reg  [31:0] ahead;
            reg         ahead_missing;

            wire        done;

            assign done = stage_valid[9] & (id_9 == k);

            // Before the strobe the second sample waits in the ahead register,
            // and the start moves it on while the first one leaves.
            always @(posedge channel_clk[k] or negedge rst_n) begin
                if (!rst_n) begin
                    current         <= 32'd0;
                    current_missing <= 1'b0;
                    ahead           <= 32'd0;
                    ahead_missing   <= 1'b0;
                end else begin
                    if (start) begin
                        current         <= ahead;
                        current_missing <= ahead_missing;
                    end else if (done & ~stage_ahead[9]) begin
                        current         <= result;
                        current_missing <= result_missing;
                    end
                    if (done & stage_ahead[9]) begin
                        ahead         <= result;
                        ahead_missing <= result_missing;
                    end
                end
            end

            assign sample[32*k +: 32] = current;
            assign sample_missing[k]  = current_missing;

        end
    endgenerate

endmodule
