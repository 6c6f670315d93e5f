// -----------------------------------------------------------------------------
// fmux_p1_build.v         P1 buffer and replay addressing
// -----------------------------------------------------------------------------

module fmux_p1_build (
    input  wire        clk,
    input  wire        channel_clk,
    input  wire        rst_n,

    input  wire        write,
    input  wire        write_first,
    input  wire [31:0] write_data,
    output wire        hold,

    input  wire        request,
    input  wire        plan_start,
    input  wire        prepare,
    input  wire        prepare_start,

    output wire [31:0] word,
    output reg  [9:0]  phase,
    output reg         rotate,
    output reg         available,

    output wire        next_begun,
    output wire        next_first,
    output wire        next_complete
);

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    reg  [10:0] write_count;
    reg         symbol_first;
    reg         unclaimed;
    reg         read_current;

    wire        new_symbol;
    wire [9:0]  write_address;

    // The first write after reset also opens a symbol, so a stray sample
    // never lands at a random address.
    assign new_symbol    = write_first | write_count[10] | (write_count == 11'd0);
    assign write_address = new_symbol ? 10'd0 : write_count[9:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count  <= 11'd0;
            symbol_first <= 1'b0;
        end else if (write) begin
            if (new_symbol) begin
                write_count  <= 11'd1;
                symbol_first <= write_first;
            end else begin
                write_count <= write_count + 11'd1;
            end
        end
    end

    // A new symbol overwrites the buffer, so the replay loses its own.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unclaimed    <= 1'b0;
            read_current <= 1'b0;
        end else if (write & new_symbol) begin
            unclaimed    <= 1'b1;
            read_current <= 1'b0;
        end else if (prepare & prepare_start) begin
            unclaimed    <= 1'b0;
            read_current <= unclaimed;
        end
    end

    assign next_begun    = unclaimed;
    assign next_first    = symbol_first;
    assign next_complete = unclaimed & write_count[10];

    // -------------------------------------------------------------------------
    // Replay index
    // -------------------------------------------------------------------------

    reg  [10:0] index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            index <= 11'd0;
        else if (prepare & prepare_start)
            index <= 11'd0;
        else if (prepare)
            index <= index + 11'd1;
    end

    // -------------------------------------------------------------------------
    // Request, ahead of the prepare
    // -------------------------------------------------------------------------

    // The request sees the planned sample before the scheduler commits it, so
    // index and read_current are taken as the prepare will leave them.
    reg  [10:0] request_index;
    reg         request_current;
    reg         address_stage;
    reg         read_stage;
    reg  [9:0]  read_address;

    wire        main_part;
    wire [9:0]  main_offset;
    wire [9:0]  source_address;

    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_index   <= 11'd0;
            request_current <= 1'b0;
        end else if (request) begin
            request_index   <= plan_start ? 11'd0 : index + 11'd1;
            request_current <= plan_start ? unclaimed : read_current;
        end
    end

    // Prefix n = 0..541 and postfix n = 1566..2047 both read A(n mod 1024)
    // at phase n mod 1024.
    assign main_part      = (request_index >= 11'd542) & (request_index < 11'd1566);
    assign main_offset    = request_index[9:0] - 10'd542;
    assign source_address = main_part ? main_offset : request_index[9:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_stage <= 1'b0;
            read_stage    <= 1'b0;
        end else begin
            address_stage <= request;
            read_stage    <= address_stage;
        end
    end

    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 10'd0;
            phase        <= 10'd0;
            rotate       <= 1'b0;
            available    <= 1'b0;
        end else if (address_stage) begin
            read_address <= source_address;
            phase        <= request_index[9:0];
            rotate       <= ~main_part;
            available    <= request_current & ({1'b0, source_address} < write_count);
        end
    end

    // Ready on the north bus is low for the two bus cycles whose words would
    // be written in the read cycle or the cycle after it.
    assign hold = request | address_stage;

    // -------------------------------------------------------------------------
    // P1 buffer
    // -------------------------------------------------------------------------

    wire sram_read;

    assign sram_read = read_stage & available;

    fmux_sram_1p u_buffer (
        .clk    (clk),
        .rst_n  (rst_n),
        .read   (sram_read),
        .write  (write),
        .addr   (write ? write_address : read_address),
        .wdata  (write_data),
        .rdata  (word),
        .rvalid ()
    );

endmodule
