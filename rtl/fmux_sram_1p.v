// -----------------------------------------------------------------------------
// fmux_sram_1p.v          P1 buffer SRAM with two-cycle read capture
// -----------------------------------------------------------------------------

module fmux_sram_1p (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read,
    input  wire        write,
    input  wire [9:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata,
    output reg         rvalid
);

    wire [31:0] dout;
    reg         read_q1;
    reg         read_q2;

    // read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q1 <= 1'b0;
            read_q2 <= 1'b0;
            rvalid  <= 1'b0;
        end else begin
            read_q1 <= read;
            read_q2 <= read_q1;
            rvalid  <= read_q2;
        end
    end

    // Captured two cycles after the macro's clock edge (multicycle path 2).
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rdata <= 32'd0;
        else if (read_q2)
            rdata <= dout;
    end

    // multicycle read rules
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(read && write)) else $error("fmux_sram_1p: read and write together");
            assert (!((read || write) && read_q1)) else $error("fmux_sram_1p: access in the cycle after a read");
        end
    end

    // macro
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (32'hFFFFFFFF),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
