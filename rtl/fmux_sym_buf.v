// -----------------------------------------------------------------------------
// fmux_sym_buf.v          Symbol buffer with carrier ring and tables
// -----------------------------------------------------------------------------

module fmux_sym_buf (
    input  wire        cell_clk,
    input  wire        cell_rst_n,
    input  wire        samp_clk,
    input  wire        samp_rst_n,

    output reg         ring_rst_cell,
    output reg         ring_rst_samp,

    output reg         ring_wr_ready,
    input  wire        ring_wr,
    input  wire [31:0] ring_wr_data,

    output reg         tbl_rd_ready,
    input  wire        tbl_rd,
    input  wire [8:0]  tbl_rd_addr,
    output wire        tbl_rd_valid,
    output wire [31:0] tbl_rd_data,

    input  wire        tbl_req,
    input  wire        tbl_write,
    input  wire [8:0]  tbl_addr,
    input  wire [31:0] tbl_wdata,
    output reg         tbl_ack,
    output reg  [31:0] tbl_rdata,

    output reg         ring_ready,
    input  wire        ring_read,
    output wire        ring_valid,
    output wire [31:0] ring_data
);

    // ring pointers, binary and Gray
    reg  [9:0] write_bin;
    reg  [9:0] write_gray;
    reg  [9:0] read_bin;
    reg  [9:0] read_gray;
    wire [9:0] read_gray_seen;
    wire [9:0] write_gray_seen;

    // -------------------------------------------------------------------------
    // Ring reset
    // -------------------------------------------------------------------------

    wire samp_rst_seen_n;
    wire cell_rst_seen_n;

    // Each reset reaches the other domain through a synchronizer that resets
    // to "in reset", so a side leaves ring reset only after both have ended.
    fmux_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_samp_rst_sync (
        .clk   (cell_clk),
        .rst_n (cell_rst_n),
        .d     (samp_rst_n),
        .q     (samp_rst_seen_n)
    );

    fmux_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_cell_rst_sync (
        .clk   (samp_clk),
        .rst_n (samp_rst_n),
        .d     (cell_rst_n),
        .q     (cell_rst_seen_n)
    );

    always @(posedge cell_clk or negedge cell_rst_n) begin
        if (!cell_rst_n)
            ring_rst_cell <= 1'b1;
        else
            ring_rst_cell <= !samp_rst_seen_n;
    end

    always @(posedge samp_clk or negedge samp_rst_n) begin
        if (!samp_rst_n)
            ring_rst_samp <= 1'b1;
        else
            ring_rst_samp <= !cell_rst_seen_n;
    end

    // -------------------------------------------------------------------------
    // Write pointer (clk_cell)
    // -------------------------------------------------------------------------

    wire [9:0] write_bin_inc  = write_bin + 10'd1;
    wire [9:0] write_gray_inc = write_bin_inc ^ (write_bin_inc >> 1);
    wire [9:0] full_gray      = {~read_gray_seen[9:8], read_gray_seen[7:0]};
    wire       full_next      = ring_wr ? (write_gray_inc == full_gray) : (write_gray == full_gray);

    always @(posedge cell_clk or negedge cell_rst_n) begin
        if (!cell_rst_n) begin
            write_bin  <= 10'd0;
            write_gray <= 10'd0;
        end else if (ring_rst_cell) begin
            write_bin  <= 10'd0;
            write_gray <= 10'd0;
        end else if (ring_wr) begin
            write_bin  <= write_bin_inc;
            write_gray <= write_gray_inc;
        end
    end

    fmux_sync #(
        .WIDTH       (10),
        .RESET_VALUE (0)
    ) u_read_ptr_sync (
        .clk   (cell_clk),
        .rst_n (cell_rst_n),
        .d     (read_gray),
        .q     (read_gray_seen)
    );

    // -------------------------------------------------------------------------
    // Table handshake (clk_cell)
    // -------------------------------------------------------------------------

    wire tbl_req_seen;
    reg  table_go;
    reg  table_read_q1;
    reg  table_read_q2;
    reg  table_read_q3;

    fmux_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_tbl_req_sync (
        .clk   (cell_clk),
        .rst_n (cell_rst_n),
        .d     (tbl_req),
        .q     (tbl_req_seen)
    );

    wire table_busy    = table_go || table_read_q1 || table_read_q2 || table_read_q3;
    wire table_pending = tbl_req_seen && !tbl_ack && !table_busy;

    // -------------------------------------------------------------------------
    // Port A arbitration
    // -------------------------------------------------------------------------

    // APB access first, then the mapper's table read or ring write. No
    // access follows a read in the next cycle.
    wire        port_a_read  = table_go ? !tbl_write : tbl_rd;
    wire        port_a_write = table_go ?  tbl_write : ring_wr;
    wire [9:0]  port_a_addr  = table_go ? {1'b1, tbl_addr} :
                               tbl_rd   ? {1'b1, tbl_rd_addr} :
                                          {1'b0, write_bin[8:0]};
    wire [31:0] port_a_wdata = table_go ? tbl_wdata : ring_wr_data;
    wire [31:0] port_a_rdata;
    wire        port_a_rvalid;
    wire        port_a_free  = !port_a_read && !table_pending;

    always @(posedge cell_clk or negedge cell_rst_n) begin
        if (!cell_rst_n) begin
            table_go      <= 1'b0;
            table_read_q1 <= 1'b0;
            table_read_q2 <= 1'b0;
            table_read_q3 <= 1'b0;
            tbl_rd_ready  <= 1'b0;
            ring_wr_ready <= 1'b0;
        end else begin
            table_go      <= table_pending && !port_a_read;
            table_read_q1 <= table_go && !tbl_write;
            table_read_q2 <= table_read_q1;
            table_read_q3 <= table_read_q2;
            tbl_rd_ready  <= port_a_free;
            ring_wr_ready <= port_a_free && samp_rst_seen_n && !full_next;
        end
    end

    // acknowledge and read data
    always @(posedge cell_clk or negedge cell_rst_n) begin
        if (!cell_rst_n)
            tbl_ack <= 1'b0;
        else if (!tbl_req_seen)
            tbl_ack <= 1'b0;
        else if ((table_go && tbl_write) || table_read_q3)
            tbl_ack <= 1'b1;
    end

    // Not reset, as the data of every handshake: an acknowledge already on
    // its way to pclk when rst_cell_n strikes still carries intact data.
    always @(posedge cell_clk) begin
        if (table_read_q3)
            tbl_rdata <= port_a_rdata;
    end

    assign tbl_rd_valid = port_a_rvalid && !table_read_q3;
    assign tbl_rd_data  = port_a_rdata;

    // mapper rules
    always @(posedge cell_clk) begin
        if (cell_rst_n) begin
            assert (!(ring_wr && !ring_wr_ready)) else $error("fmux_sym_buf: ring write while not ready");
            assert (!(tbl_rd && !tbl_rd_ready)) else $error("fmux_sym_buf: table read while not ready");
            assert (!(ring_wr && tbl_rd)) else $error("fmux_sym_buf: ring write and table read together");
        end
    end

    // -------------------------------------------------------------------------
    // Read pointer (clk_samp)
    // -------------------------------------------------------------------------

    wire [9:0] read_bin_inc  = read_bin + 10'd1;
    wire [9:0] read_gray_inc = read_bin_inc ^ (read_bin_inc >> 1);

    fmux_sync #(
        .WIDTH       (10),
        .RESET_VALUE (0)
    ) u_write_ptr_sync (
        .clk   (samp_clk),
        .rst_n (samp_rst_n),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    always @(posedge samp_clk or negedge samp_rst_n) begin
        if (!samp_rst_n) begin
            read_bin  <= 10'd0;
            read_gray <= 10'd0;
        end else if (ring_rst_samp) begin
            read_bin  <= 10'd0;
            read_gray <= 10'd0;
        end else if (ring_read) begin
            read_bin  <= read_bin_inc;
            read_gray <= read_gray_inc;
        end
    end

    // Ready falls for the cycle after every read, so port B is never read
    // in two consecutive cycles.
    always @(posedge samp_clk or negedge samp_rst_n) begin
        if (!samp_rst_n)
            ring_ready <= 1'b0;
        else
            ring_ready <= cell_rst_seen_n && !ring_rst_samp && !ring_read && (read_gray != write_gray_seen);
    end

    // reader rules
    always @(posedge samp_clk) begin
        if (samp_rst_n) begin
            assert (!(ring_read && !ring_ready)) else $error("fmux_sym_buf: ring read while not ready");
        end
    end

    // -------------------------------------------------------------------------
    // SRAM
    // -------------------------------------------------------------------------

    fmux_sram_2p u_sram (
        .a_clk    (cell_clk),
        .a_rst_n  (cell_rst_n),
        .a_read   (port_a_read),
        .a_write  (port_a_write),
        .a_addr   (port_a_addr),
        .a_wdata  (port_a_wdata),
        .a_rdata  (port_a_rdata),
        .a_rvalid (port_a_rvalid),
        .b_clk    (samp_clk),
        .b_rst_n  (samp_rst_n),
        .b_read   (ring_read),
        .b_addr   ({1'b0, read_bin[8:0]}),
        .b_rdata  (ring_data),
        .b_rvalid (ring_valid)
    );

endmodule
