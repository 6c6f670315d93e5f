// -----------------------------------------------------------------------------
// fmux_p1_build.v         P1 buffer and replay with the f_SH shift
// -----------------------------------------------------------------------------

module fmux_p1_build (
    input  wire        clk,
    input  wire        rotator_clk,
    input  wire        rst_n,

    input  wire        write,
    input  wire        write_first,
    input  wire [31:0] write_data,
    output wire        hold,

    input  wire        prepare,
    input  wire        prepare_start,
    output reg  [31:0] sample,
    output reg         sample_missing,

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
    // Replay address
    // -------------------------------------------------------------------------

    reg  [10:0] index;
    reg         address_stage;
    reg         read_stage;
    reg  [9:0]  read_address;
    reg  [9:0]  phase;
    reg         rotate;
    reg         available;
    reg  [2:0]  fetch_pipe;
    reg  [2:0]  missing_pipe;
    reg  [2:0]  rotate_pipe;

    wire        main_part;
    wire [9:0]  main_offset;
    wire [9:0]  source_address;

    // Prefix n = 0..541 and postfix n = 1566..2047 both read A(n mod 1024)
    // at phase n mod 1024.
    assign main_part      = (index >= 11'd542) & (index < 11'd1566);
    assign main_offset    = index[9:0] - 10'd542;
    assign source_address = main_part ? main_offset : index[9:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            index <= 11'd0;
        else if (prepare & prepare_start)
            index <= 11'd0;
        else if (prepare)
            index <= index + 11'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_stage <= 1'b0;
            read_stage    <= 1'b0;
            read_address  <= 10'd0;
            phase         <= 10'd0;
            rotate        <= 1'b0;
            available     <= 1'b0;
        end else begin
            address_stage <= prepare;
            read_stage    <= address_stage;
            if (address_stage) begin
                read_address <= source_address;
                phase        <= index[9:0];
                rotate       <= ~main_part;
                available    <= read_current & ({1'b0, source_address} < write_count);
            end
        end
    end

    // Ready on the north bus is low for the two bus cycles whose words would
    // be written in the read cycle or the cycle after it.
    assign hold = prepare | address_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pipe   <= 3'd0;
            missing_pipe <= 3'd0;
            rotate_pipe  <= 3'd0;
        end else begin
            fetch_pipe   <= {fetch_pipe[1:0], read_stage};
            missing_pipe <= {missing_pipe[1:0], ~available};
            rotate_pipe  <= {rotate_pipe[1:0], rotate};
        end
    end

    // -------------------------------------------------------------------------
    // P1 buffer
    // -------------------------------------------------------------------------

    wire        sram_read;
    wire [31:0] read_data;
    wire        read_valid;

    assign sram_read = read_stage & available;

    fmux_sram_1p u_buffer (
        .clk    (clk),
        .rst_n  (rst_n),
        .read   (sram_read),
        .write  (write),
        .addr   (write ? write_address : read_address),
        .wdata  (write_data),
        .rdata  (read_data),
        .rvalid (read_valid)
    );

    // -------------------------------------------------------------------------
    // Rotator
    // -------------------------------------------------------------------------

    wire signed [15:0] rom_cosine;
    wire signed [15:0] rom_sine;

    fmux_rotator_rom u_rom (
        .phase  (phase),
        .cosine (rom_cosine),
        .sine   (rom_sine)
    );

    reg  signed [15:0] cosine;
    reg  signed [15:0] sine;
    reg  signed [15:0] operand_a;
    reg  signed [15:0] operand_b;
    reg  signed [31:0] product;
    reg  signed [32:0] sum;
    reg         [2:0]  step;

    wire               data_stage;
    wire               data_missing;
    wire               data_rotate;
    wire signed [15:0] data_i;
    wire signed [15:0] data_q;
    wire signed [32:0] product_wide;
    wire signed [32:0] rounding;

    assign data_stage   = fetch_pipe[2];
    assign data_missing = missing_pipe[2];
    assign data_rotate  = rotate_pipe[2];
    assign data_i       = read_data[15:0];
    assign data_q       = read_data[31:16];
    assign product_wide = {product[31], product};
    assign rounding     = 33'sd16384;

    always @(posedge rotator_clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= 16'sd0;
            sine   <= 16'sd0;
        end else if (read_stage) begin
            cosine <= rom_cosine;
            sine   <= rom_sine;
        end
    end

    // Multiply stage alone: product of the operands loaded one cycle earlier
    always @(posedge rotator_clk or negedge rst_n) begin
        if (!rst_n)
            product <= 32'sd0;
        else
            product <= operand_a * operand_b;
    end

    // Products in order I*c, Q*s, I*s, Q*c, one multiplier for all four
    always @(posedge rotator_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a      <= 16'sd0;
            operand_b      <= 16'sd0;
            sum            <= 33'sd0;
            step           <= 3'd0;
            sample         <= 32'd0;
            sample_missing <= 1'b0;
        end else begin
            case (step)
                3'd0: begin
                    if (data_stage) begin
                        if (data_missing) begin
                            sample         <= 32'd0;
                            sample_missing <= 1'b1;
                        end else if (!data_rotate) begin
                            sample         <= read_data;
                            sample_missing <= 1'b0;
                        end else begin
                            operand_a <= data_i;
                            operand_b <= cosine;
                            step      <= 3'd1;
                        end
                    end
                end
                3'd1: begin
                    operand_a <= data_q;
                    operand_b <= sine;
                    step      <= 3'd2;
                end
                3'd2: begin
                    sum       <= product_wide + rounding;
                    operand_a <= data_i;
                    operand_b <= sine;
                    step      <= 3'd3;
                end
                3'd3: begin
                    sum       <= sum - product_wide;
                    operand_a <= data_q;
                    operand_b <= cosine;
                    step      <= 3'd4;
                end
                3'd4: begin
                    sample[15:0] <= saturate(sum[32:15]);
                    sum          <= product_wide + rounding;
                    step         <= 3'd5;
                end
                3'd5: begin
                    sum  <= sum + product_wide;
                    step <= 3'd6;
                end
                default: begin
                    sample[31:16]  <= saturate(sum[32:15]);
                    sample_missing <= 1'b0;
                    step           <= 3'd0;
                end
            endcase
        end
    end

    // sum >> 15 limited to 16 bits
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

    always @(posedge clk) begin
        if (rst_n) begin
            assert (read_valid == (data_stage & ~data_missing)) else $error("fmux_p1_build: read data out of step");
        end
    end

endmodule
