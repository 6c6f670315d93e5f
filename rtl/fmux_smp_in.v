// -----------------------------------------------------------------------------
// fmux_smp_in.v           North sample bus and sample FIFOs
// -----------------------------------------------------------------------------

module fmux_smp_in #(
    parameter CHANNELS = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   ifft_smp_valid,
    output wire [CHANNELS-1:0]    ifft_smp_ready,
    input  wire [1:0]             ifft_smp_chan,
    input  wire                   ifft_smp_p1,
    input  wire                   ifft_smp_first,
    input  wire [31:0]            ifft_smp_data,

    output wire [CHANNELS-1:0]    p1_write,
    output wire                   p1_first,
    output wire [31:0]            p1_data,
    input  wire [CHANNELS-1:0]    p1_hold,

    output wire [32*CHANNELS-1:0] fifo_data,
    output wire [CHANNELS-1:0]    fifo_empty,
    output wire [CHANNELS-1:0]    fifo_full,
    input  wire [CHANNELS-1:0]    fifo_pop,

    input  wire [CHANNELS-1:0]    realign,
    input  wire [CHANNELS-1:0]    fifo_planned,
    input  wire [CHANNELS-1:0]    in_step,
    output wire [CHANNELS-1:0]    discarding
);

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    reg         bus_take;
    reg  [1:0]  bus_chan;
    reg         bus_p1;
    reg         bus_first;
    reg  [31:0] bus_data;

    reg         chan_ready;
    integer     i;

    always @(*) begin
        chan_ready = 1'b0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (ifft_smp_chan == i[1:0])
                chan_ready = ifft_smp_ready[i];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_take  <= 1'b0;
            bus_chan  <= 2'd0;
            bus_p1    <= 1'b0;
            bus_first <= 1'b0;
            bus_data  <= 32'd0;
        end else begin
            bus_take <= ifft_smp_valid & chan_ready;
            if (ifft_smp_valid) begin
                bus_chan  <= ifft_smp_chan;
                bus_p1    <= ifft_smp_p1;
                bus_first <= ifft_smp_first;
                bus_data  <= ifft_smp_data;
            end
        end
    end

    assign p1_first = bus_first;
    assign p1_data  = bus_data;

    // -------------------------------------------------------------------------
    // Channels
    // -------------------------------------------------------------------------

    genvar k;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel

            reg  [255:0] storage;
            integer      entry;
            reg  [2:0]   write_pointer;
            reg  [2:0]   read_pointer;
            reg  [3:0]   count;
            reg          discard;
            reg          ready;

            wire         hit;
            wire         owed;
            wire         accept;
            wire         push;
            wire         pop;
            wire         superframe_start;
            wire         flush;
            wire         keep_head;
            wire [4:0]   reserved;

            assign hit    = bus_take & (bus_chan == k);
            // A channel that goes out of step still takes the one body sample
            // that the scheduler planned before, if it has not arrived yet.
            assign owed   = fifo_planned[k] & (count == 4'd0) & ~bus_p1;
            assign accept = hit & ~realign[k] & (~discard | (bus_p1 & bus_first) | owed);
            assign push   = accept & ~bus_p1;
            assign pop    = fifo_pop[k] & (count != 4'd0);

            // A superframe that starts while the channel is off or out of step
            // takes no body sample from before its first P1. A flush keeps a
            // sample that the scheduler has already planned.
            assign superframe_start = accept & bus_p1 & bus_first & ~in_step[k];
            assign flush            = realign[k] | superframe_start;
            assign keep_head        = fifo_planned[k] & (count != 4'd0) & ~pop;

            assign p1_write[k]       = accept & bus_p1;
            assign discarding[k]     = discard;
            assign ifft_smp_ready[k] = ready;

            // out of step until the first sample of a superframe
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    discard <= 1'b1;
                else if (realign[k])
                    discard <= 1'b1;
                else if (hit & bus_p1 & bus_first)
                    discard <= 1'b0;
            end

            // FIFO
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    storage       <= 256'd0;
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                    count         <= 4'd0;
                end else if (flush & keep_head) begin
                    write_pointer <= read_pointer + 3'd1;
                    count         <= 4'd1;
                end else if (flush) begin
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                    count         <= 4'd0;
                end else begin
                    // A decoded write, because a variable part-select on the
                    // left-hand side does not survive some netlist writers.
                    for (entry = 0; entry < 8; entry = entry + 1) begin
                        if (push && (write_pointer == entry))
                            storage[32*entry +: 32] <= bus_data;
                    end
                    if (push)
                        write_pointer <= write_pointer + 3'd1;
                    if (pop)
                        read_pointer <= read_pointer + 3'd1;
                    if (push & ~pop)
                        count <= count + 4'd1;
                    else if (pop & ~push)
                        count <= count - 4'd1;
                end
            end

            assign fifo_data[32*k +: 32] = storage[32*read_pointer +: 32];
            assign fifo_empty[k]         = (count == 4'd0);
            assign fifo_full[k]          = count[3];

            // Ready counts the word in the input register and a word that may
            // be on the bus now, so the FIFO never overflows. It also falls
            // for the two bus cycles whose words would meet a P1 buffer read.
            assign reserved = {1'b0, count} + {4'd0, push} + {4'd0, ready};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ready <= 1'b0;
                else
                    ready <= (reserved <= 5'd7) & ~p1_hold[k];
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(push && count[3] && !pop)) else $error("fmux_smp_in: sample FIFO overflow");
                end
            end

        end
    endgenerate

endmodule
