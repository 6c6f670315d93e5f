// -----------------------------------------------------------------------------
// fmux_bias_bal.v         L1 bias-balancing sums and cell values
// -----------------------------------------------------------------------------

module fmux_bias_bal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        in_valid,
    input  wire        in_clear,
    input  wire        in_cell,
    input  wire [1:0]  in_type,
    input  wire [27:0] in_data,
    input  wire [12:0] limit,
    output wire [27:0] out_data
);

    localparam [1:0] TYPE_L1      = 2'd1;
    localparam [1:0] TYPE_BALANCE = 2'd3;

    wire add_cell     = in_valid & in_cell & (in_type == TYPE_L1);
    wire balance_cell = in_valid & in_cell & (in_type == TYPE_BALANCE);
    wire clear_sums   = flush | (in_valid & in_clear);

    // -------------------------------------------------------------------------
    // One sum per component, I in bits 13:0, Q in bits 27:14
    // -------------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : component

            reg  [23:0] sum;
            reg  [13:0] value;

            wire [13:0] part      = in_data[14*c +: 14];
            wire [24:0] sum_wide  = {sum[23], sum};
            wire [24:0] bound     = {12'd0, limit};

            // L1 cell, saturating add
            wire [24:0] total     = sum_wide + {{11{part[13]}}, part};
            wire        overflow  = total[24] ^ total[23];
            wire [23:0] saturated = total[24] ? 24'h800000 : 24'h7FFFFF;
            wire [23:0] added     = overflow ? saturated : total[23:0];

            // Balancing cell. v = clamp(-S, -L, L), and S + v is S - L above
            // the window, S + L below it and 0 inside, so neither can overflow.
            wire [24:0] above_sum = sum_wide - bound;
            wire [24:0] below_sum = sum_wide + bound;
            wire        above     = ~above_sum[24] & (|above_sum[23:0]);
            wire        below     = below_sum[24];
            wire [13:0] negated   = ~sum[13:0] + 14'd1;
            wire [13:0] limit_pos = {1'b0, limit};
            wire [13:0] limit_neg = ~{1'b0, limit} + 14'd1;

            wire [23:0] balanced  = above ? above_sum[23:0] :
                                    below ? below_sum[23:0] :
                                            24'd0;
            wire [13:0] balance   = above ? limit_neg :
                                    below ? limit_pos :
                                            negated;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    sum <= 24'd0;
                else if (clear_sums)
                    sum <= 24'd0;
                else if (add_cell)
                    sum <= added;
                else if (balance_cell)
                    sum <= balanced;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 14'd0;
                else if (balance_cell)
                    value <= balance;
                else if (in_valid && in_cell)
                    value <= part;
            end

            assign out_data[14*c +: 14] = value;

        end
    endgenerate

endmodule
