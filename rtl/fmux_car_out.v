// -----------------------------------------------------------------------------
// fmux_car_out.v          North carrier port, rings served in turn
// -----------------------------------------------------------------------------

module fmux_car_out #(
    parameter CHANNELS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,

    output reg                      ifft_car_valid,
    output reg  [1:0]               ifft_car_chan,
    output reg  [31:0]              ifft_car_data,
    input  wire [CHANNELS-1:0]      ifft_car_ready,

    input  wire [CHANNELS-1:0]      ring_ready,
    input  wire [CHANNELS-1:0]      ring_valid,
    input  wire [32*CHANNELS-1:0]   ring_data,
    output wire [CHANNELS-1:0]      ring_read,
    input  wire [CHANNELS-1:0]      ring_rst
);

    // -------------------------------------------------------------------------
    // Port registers
    // -------------------------------------------------------------------------

    reg  [CHANNELS-1:0]    ready_seen;
    reg  [CHANNELS-1:0]    offered;
    wire [CHANNELS-1:0]    offer_now;
    wire [CHANNELS-1:0]    taken = offered & ready_seen;
    wire [CHANNELS-1:0]    eligible;
    wire [32*CHANNELS-1:0] candidate;

    // The fate of a word offered in one cycle is known in the next, from the
    // registered ready of the channel it was offered on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= {CHANNELS{1'b0}};
            offered    <= {CHANNELS{1'b0}};
        end else begin
            ready_seen <= ifft_car_ready;
            offered    <= offer_now & ~ring_rst;
        end
    end

    // -------------------------------------------------------------------------
    // Channel hold buffers
    // -------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel
            reg  [31:0] word [0:1];
            reg         write_ptr;
            reg         read_ptr;
            reg  [1:0]  count;
            reg  [2:0]  in_flight;
            wire        push = ring_valid[k] && in_flight[2];
            wire        pop  = taken[k];
            wire [1:0]  flight_count = {1'b0, in_flight[0]} + {1'b0, in_flight[1]} + {1'b0, in_flight[2]};
            wire [2:0]  committed    = {1'b0, count} + {1'b0, flight_count} - {2'd0, pop};

            assign offer_now[k] = ifft_car_valid && (ifft_car_chan == k);

            // A channel holds at most two words, counting reads in flight.
            assign ring_read[k] = ring_ready[k] && !ring_rst[k] && (committed < 3'd2);

            // Reads in flight are dropped by a ring reset, as are held words.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    in_flight <= 3'd0;
                else if (ring_rst[k])
                    in_flight <= 3'd0;
                else
                    in_flight <= {in_flight[1:0], ring_read[k]};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    word[0] <= 32'd0;
                    word[1] <= 32'd0;
                end else if (push) begin
                    word[write_ptr] <= ring_data[32*k +: 32];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr <= 1'b0;
                    read_ptr  <= 1'b0;
                    count     <= 2'd0;
                end else if (ring_rst[k]) begin
                    write_ptr <= 1'b0;
                    read_ptr  <= 1'b0;
                    count     <= 2'd0;
                end else begin
                    if (push)
                        write_ptr <= !write_ptr;
                    if (pop)
                        read_ptr <= !read_ptr;
                    count <= count + {1'b0, push} - {1'b0, pop};
                end
            end

            // The word on the port now has an unknown fate, so its channel
            // sits out one turn. A word taken last cycle is already skipped.
            // A channel whose ready was low is passed over, so that a stalled
            // channel leaves the bus to the others.
            assign eligible[k]  = ready_seen[k] && !ring_rst[k] && !offer_now[k] && (count > {1'b0, pop});
            assign candidate[32*k +: 32] = word[read_ptr ^ pop];

            // ring rules
            always @(posedge clk) begin
                if (rst_n && !ring_rst[k]) begin
                    assert (ring_valid[k] == in_flight[2]) else $error("fmux_car_out: ring data out of step with its read");
                    assert (!(push && !pop && (count == 2'd2))) else $error("fmux_car_out: hold buffer overflow");
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Round-robin choice
    // -------------------------------------------------------------------------

    reg [1:0] last_chan;
    reg [1:0] next_chan;
    reg       next_valid;
    integer   step;
    integer   index;

    always @(*) begin
        next_chan  = last_chan;
        next_valid = 1'b0;
        for (step = 1; step <= CHANNELS; step = step + 1) begin
            index = step + {30'd0, last_chan};
            if (index >= CHANNELS)
                index = index - CHANNELS;
            if (!next_valid && eligible[index]) begin
                next_valid = 1'b1;
                next_chan  = index[1:0];
            end
        end
    end

    // output registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ifft_car_valid <= 1'b0;
            ifft_car_chan  <= 2'd0;
            ifft_car_data  <= 32'd0;
            last_chan      <= 2'd0;
        end else begin
            ifft_car_valid <= next_valid;
            if (next_valid) begin
                ifft_car_chan <= next_chan;
                ifft_car_data <= candidate[32*next_chan +: 32];
                last_chan     <= next_chan;
            end
        end
    end

endmodule
