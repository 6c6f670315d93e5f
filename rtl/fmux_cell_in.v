// -----------------------------------------------------------------------------
// fmux_cell_in.v          West cell port and per-channel cell FIFOs
// -----------------------------------------------------------------------------

module fmux_cell_in #(
    parameter CHANNELS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire                     cell_valid,
    input  wire [1:0]               cell_chan,
    input  wire [1:0]               cell_type,
    input  wire                     cell_first,
    input  wire [27:0]              cell_data,
    output reg  [CHANNELS-1:0]      cell_ready,

    input  wire [CHANNELS-1:0]      enable,
    input  wire [CHANNELS-1:0]      ring_rst,

    output wire [CHANNELS-1:0]      cf_valid,
    output wire [28*CHANNELS-1:0]   cf_data,
    output wire [2*CHANNELS-1:0]    cf_type,
    output wire [CHANNELS-1:0]      cf_first,
    input  wire [CHANNELS-1:0]      cf_pop
);

    // -------------------------------------------------------------------------
    // Input register slice
    // -------------------------------------------------------------------------

    reg                 in_valid;
    reg [1:0]           in_chan;
    reg [1:0]           in_type;
    reg                 in_first;
    reg [27:0]          in_data;
    reg [CHANNELS-1:0]  in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_chan  <= 2'd0;
            in_type  <= 2'd0;
            in_first <= 1'b0;
            in_data  <= 28'd0;
            in_ready <= {CHANNELS{1'b0}};
        end else begin
            in_valid <= cell_valid;
            in_chan  <= cell_chan;
            in_type  <= cell_type;
            in_first <= cell_first;
            in_data  <= cell_data;
            in_ready <= cell_ready;
        end
    end

    // -------------------------------------------------------------------------
    // Channel FIFOs
    // -------------------------------------------------------------------------

    wire [30:0] in_word = {in_first, in_type, in_data};

    genvar k;
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel
            reg  [30:0] word [0:3];
            reg  [1:0]  write_ptr;
            reg  [1:0]  read_ptr;
            reg  [2:0]  count;
            wire        push = in_valid && in_ready[k] && (in_chan == k);
            wire        pop  = cf_pop[k];
            wire [2:0]  committed = count + {2'd0, push} + {2'd0, cell_ready[k]};
            integer     i;

            // storage
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (i = 0; i < 4; i = i + 1)
                        word[i] <= 31'd0;
                end else if (push) begin
                    word[write_ptr] <= in_word;
                end
            end

            // Flushed while the channel is disabled, so that stale cells of a
            // stopped stream never start a superframe after the next enable.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr <= 2'd0;
                    read_ptr  <= 2'd0;
                    count     <= 3'd0;
                end else if (!enable[k]) begin
                    write_ptr <= 2'd0;
                    read_ptr  <= 2'd0;
                    count     <= 3'd0;
                end else begin
                    if (push)
                        write_ptr <= write_ptr + 2'd1;
                    if (pop)
                        read_ptr <= read_ptr + 2'd1;
                    count <= count + {2'd0, push} - {2'd0, pop};
                end
            end

            // The ready of the next cycle leaves room for the cell in the
            // slice and for one taken in this cycle, since both still arrive.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    cell_ready[k] <= 1'b0;
                else
                    cell_ready[k] <= enable[k] && !ring_rst[k] && (committed <= 3'd3);
            end

            // FIFO head
            assign cf_valid[k]           = (count != 3'd0);
            assign cf_data[28*k +: 28]   = word[read_ptr][27:0];
            assign cf_type[2*k +: 2]     = word[read_ptr][29:28];
            assign cf_first[k]           = word[read_ptr][30];

            // FIFO rules
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(pop && (count == 3'd0))) else $error("fmux_cell_in: pop of an empty FIFO");
                    assert (!(push && !pop && (count == 3'd4))) else $error("fmux_cell_in: FIFO overflow");
                end
            end
        end
    endgenerate

endmodule
