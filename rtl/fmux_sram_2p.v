// -----------------------------------------------------------------------------
// fmux_sram_2p.v          Symbol buffer SRAM with two-cycle read capture
// -----------------------------------------------------------------------------

module fmux_sram_2p (
    input  wire        a_clk,
    input  wire        a_rst_n,
    input  wire        a_read,
    input  wire        a_write,
    input  wire [9:0]  a_addr,
    input  wire [31:0] a_wdata,
    output reg  [31:0] a_rdata,
    output reg         a_rvalid,

    input  wire        b_clk,
    input  wire        b_rst_n,
    input  wire        b_read,
    input  wire [9:0]  b_addr,
    output reg  [31:0] b_rdata,
    output reg         b_rvalid
);

    wire [31:0] a_dout;
    wire [31:0] b_dout;
    reg         a_read_q1;
    reg         a_read_q2;
    reg         b_read_q1;
    reg         b_read_q2;

    // read pipeline, port A
    always @(posedge a_clk or negedge a_rst_n) begin
        if (!a_rst_n) begin
            a_read_q1 <= 1'b0;
            a_read_q2 <= 1'b0;
            a_rvalid  <= 1'b0;
        end else begin
            a_read_q1 <= a_read;
            a_read_q2 <= a_read_q1;
            a_rvalid  <= a_read_q2;
        end
    end

    // Captured two cycles after the macro's clock edge (multicycle path 2).
    always @(posedge a_clk or negedge a_rst_n) begin
        if (!a_rst_n)
            a_rdata <= 32'd0;
        else if (a_read_q2)
            a_rdata <= a_dout;
    end

    // read pipeline, port B
    always @(posedge b_clk or negedge b_rst_n) begin
        if (!b_rst_n) begin
            b_read_q1 <= 1'b0;
            b_read_q2 <= 1'b0;
            b_rvalid  <= 1'b0;
        end else begin
            b_read_q1 <= b_read;
            b_read_q2 <= b_read_q1;
            b_rvalid  <= b_read_q2;
        end
    end

    always @(posedge b_clk or negedge b_rst_n) begin
        if (!b_rst_n)
            b_rdata <= 32'd0;
        else if (b_read_q2)
            b_rdata <= b_dout;
    end

    // multicycle read rules
    always @(posedge a_clk) begin
        if (a_rst_n) begin
            assert (!(a_read && a_write)) else $error("fmux_sram_2p: port A read and write together");
            assert (!((a_read || a_write) && a_read_q1)) else $error("fmux_sram_2p: port A access in the cycle after a read");
        end
    end

    always @(posedge b_clk) begin
        if (b_rst_n) begin
            assert (!(b_read && b_read_q1)) else $error("fmux_sram_2p: port B read in consecutive cycles");
        end
    end

    // macro
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_read | a_write),
        .A_WEN       (a_write),
        .A_REN       (a_read),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'hFFFFFFFF),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (b_clk),
        .B_MEN       (b_read),
        .B_WEN       (1'b0),
        .B_REN       (b_read),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (32'hFFFFFFFF),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
