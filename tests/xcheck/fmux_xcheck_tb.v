// -----------------------------------------------------------------------------
// fmux_xcheck_tb.v        Four-state reset check of the block
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// fmux unless the level header, compiled first, sets these
`ifndef FMUX_TOP
`define FMUX_TOP          fmux
`endif
`ifndef FMUX_CHANNELS
`define FMUX_CHANNELS     3
`endif
`ifndef FMUX_SCAN_CHAINS
`define FMUX_SCAN_CHAINS  28
`endif

module fmux_xcheck_tb;

    localparam CHANNELS    = `FMUX_CHANNELS;
    localparam SCAN_CHAINS = `FMUX_SCAN_CHAINS;

    localparam real SAMP_PERIOD = 9.1146;
    localparam real CELL_PERIOD = 10.0;
    localparam real PCLK_PERIOD = 40.0;
    localparam real TCLK_PERIOD = 40.0;
    localparam real RESET_HOLD  = 500.0;
    localparam real SETTLE      = 1000.0;
    localparam real WATCHDOG_NS = 100000.0;

    localparam APB_TIMEOUT = 200;
    localparam ERROR_SHOW  = 30;

    // register addresses
    localparam [11:0] ADDR_ID       = 12'h000;
    localparam [11:0] ADDR_CTRL     = 12'h004;
    localparam [11:0] ADDR_CFG_LOAD = 12'h00C;
    localparam [11:0] ADDR_STATUS   = 12'h010;
    localparam [11:0] ADDR_ERROR    = 12'h014;
    localparam [11:0] ADDR_CARRIERS = 12'h100;

    reg                       clk_samp;
    reg                       clk_cell;
    reg                       pclk;
    reg                       tclk;
    reg                       rst_samp_n;
    reg                       rst_cell_n;
    reg                       presetn;
    reg                       cell_valid;
    wire [CHANNELS-1:0]       cell_ready;
    reg  [1:0]                cell_chan;
    reg  [1:0]                cell_type;
    reg                       cell_first;
    reg  [27:0]               cell_data;
    wire                      ifft_car_valid;
    reg  [CHANNELS-1:0]       ifft_car_ready;
    wire [1:0]                ifft_car_chan;
    wire [31:0]               ifft_car_data;
    reg                       ifft_smp_valid;
    wire [CHANNELS-1:0]       ifft_smp_ready;
    reg  [1:0]                ifft_smp_chan;
    reg                       ifft_smp_p1;
    reg                       ifft_smp_first;
    reg  [31:0]               ifft_smp_data;
    wire                      up_valid;
    wire [32*CHANNELS-1:0]    up_data;
    reg                       apb_psel;
    reg                       apb_penable;
    reg                       apb_pwrite;
    reg  [11:0]               apb_paddr;
    reg  [31:0]               apb_pwdata;
    wire [31:0]               apb_prdata;
    wire                      apb_pready;
    wire                      apb_pslverr;
    reg                       sfn_strobe;
    reg                       test_mode;
    reg                       scan_en;
    reg  [SCAN_CHAINS-1:0]    scan_in;
    wire [SCAN_CHAINS-1:0]    scan_out;

    integer errors;
    integer checks;
    reg     watching;
    reg [8*100-1:0] step_name;

    `FMUX_TOP dut (
        .clk_samp       (clk_samp),
        .clk_cell       (clk_cell),
        .pclk           (pclk),
        .tclk           (tclk),
        .rst_samp_n     (rst_samp_n),
        .rst_cell_n     (rst_cell_n),
        .presetn        (presetn),
        .cell_valid     (cell_valid),
        .cell_ready     (cell_ready),
        .cell_chan      (cell_chan),
        .cell_type      (cell_type),
        .cell_first     (cell_first),
        .cell_data      (cell_data),
        .ifft_car_valid (ifft_car_valid),
        .ifft_car_ready (ifft_car_ready),
        .ifft_car_chan  (ifft_car_chan),
        .ifft_car_data  (ifft_car_data),
        .ifft_smp_valid (ifft_smp_valid),
        .ifft_smp_ready (ifft_smp_ready),
        .ifft_smp_chan  (ifft_smp_chan),
        .ifft_smp_p1    (ifft_smp_p1),
        .ifft_smp_first (ifft_smp_first),
        .ifft_smp_data  (ifft_smp_data),
        .up_valid       (up_valid),
        .up_data        (up_data),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .sfn_strobe     (sfn_strobe),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    // Edges are placed from absolute times with unrelated offsets, so the
    // four clocks keep drifting against each other.
    task wait_until;
        input real target;
        begin
            if (target > $realtime)
                #(target - $realtime);
        end
    endtask

    initial begin : samp_generator
        integer edge_count;
        clk_samp = 1'b0;
        edge_count = 0;
        forever begin
            wait_until(1.3 + edge_count * SAMP_PERIOD / 2.0);
            clk_samp = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end

    initial begin : cell_generator
        integer edge_count;
        clk_cell = 1'b0;
        edge_count = 0;
        forever begin
            wait_until(3.77 + edge_count * CELL_PERIOD / 2.0);
            clk_cell = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end

    initial begin : pclk_generator
        integer edge_count;
        pclk = 1'b0;
        edge_count = 0;
        forever begin
            wait_until(11.1 + edge_count * PCLK_PERIOD / 2.0);
            pclk = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end

    initial begin : tclk_generator
        integer edge_count;
        tclk = 1'b0;
        edge_count = 0;
        forever begin
            wait_until(17.9 + edge_count * TCLK_PERIOD / 2.0);
            tclk = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Unknown-value watch
    // -------------------------------------------------------------------------

    task report_error;
        input [8*200-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= ERROR_SHOW)
                $display("ERROR %0.3f ns: %0s", $realtime, message);
            else if (errors == ERROR_SHOW + 1)
                $display("ERROR further errors not shown");
        end
    endtask

    // An X or Z in any bit makes the reduction XOR unknown.
    task check_known;
        input [8*40-1:0]  name;
        input             reduced;
        input [8*100-1:0] label;
        reg [8*200-1:0]   message;
        begin
            checks = checks + 1;
            if (reduced !== 1'b0 && reduced !== 1'b1) begin
                $sformat(message, "%0s unknown %0s", name, label);
                report_error(message);
            end
        end
    endtask

    task check_outputs;
        input [8*100-1:0] label;
        begin
            check_known("cell_ready",     ^cell_ready,     label);
            check_known("ifft_car_valid", ^ifft_car_valid, label);
            check_known("ifft_smp_ready", ^ifft_smp_ready, label);
            check_known("up_valid",       ^up_valid,       label);
            check_known("apb_pready",     ^apb_pready,     label);
            check_known("apb_pslverr",    ^apb_pslverr,    label);
            check_known("scan_out",       ^scan_out,       label);
        end
    endtask

    // Checked on every change and at every edge of every clock.
    always @(cell_ready or ifft_car_valid or ifft_smp_ready or up_valid or apb_pready or apb_pslverr or scan_out or
             posedge clk_samp or posedge clk_cell or posedge pclk)
        if (watching)
            check_outputs(step_name);

    // The specification gives the data outputs no reset value, so an
    // unknown one is listed but not counted as an error.
    task note_data;
        begin
            if (^up_data !== 1'b0 && ^up_data !== 1'b1)
                $display("NOTE up_data unknown %0s", step_name);
            if (^{ifft_car_chan, ifft_car_data} !== 1'b0 && ^{ifft_car_chan, ifft_car_data} !== 1'b1)
                $display("NOTE ifft_car_chan or ifft_car_data unknown %0s", step_name);
        end
    endtask

    // -------------------------------------------------------------------------
    // APB
    // -------------------------------------------------------------------------

    task apb_access;
        input             write;
        input [11:0]      address;
        input [31:0]      write_data;
        output [31:0]     read_data;
        output            slave_error;
        integer           wait_cycles;
        reg [8*200-1:0]   message;
        begin
            @(posedge pclk);
            #1;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = write;
            apb_paddr   = address;
            apb_pwdata  = write_data;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && wait_cycles < APB_TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            read_data = apb_prdata;
            slave_error = apb_pslverr;
            if (wait_cycles >= APB_TIMEOUT) begin
                $sformat(message, "APB access to %h never completed", address);
                report_error(message);
            end
            #1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
        end
    endtask

    // Register reads after a reset return known data, and the registers
    // that have not been written read their reset value.
    task read_registers;
        input [8*100-1:0] label;
        input [31:0]      ctrl_expected;
        reg [31:0]        data;
        reg               slave_error;
        reg [8*200-1:0]   message;
        begin
            apb_access(1'b0, ADDR_ID, 32'd0, data, slave_error);
            if (data !== 32'h464D5558 || slave_error !== 1'b0) begin
                $sformat(message, "ID reads %h, error %b, %0s", data, slave_error, label);
                report_error(message);
            end
            apb_access(1'b0, ADDR_CTRL, 32'd0, data, slave_error);
            if (data !== ctrl_expected || slave_error !== 1'b0) begin
                $sformat(message, "CTRL reads %h, expected %h, error %b, %0s", data, ctrl_expected, slave_error, label);
                report_error(message);
            end
            apb_access(1'b0, ADDR_CARRIERS, 32'd0, data, slave_error);
            if (data !== 32'd0 || slave_error !== 1'b0) begin
                $sformat(message, "CARRIERS reads %h, error %b, %0s", data, slave_error, label);
                report_error(message);
            end
            apb_access(1'b0, ADDR_STATUS, 32'd0, data, slave_error);
            check_known("STATUS", ^data, label);
            if (data[1:0] !== 2'b00) begin
                $sformat(message, "STATUS reads %h with a domain still in reset, %0s", data, label);
                report_error(message);
            end
            apb_access(1'b0, ADDR_ERROR, 32'd0, data, slave_error);
            check_known("ERROR", ^data, label);
        end
    endtask

    // Loads the channel enables through CFG_LOAD and waits until the load
    // is no longer busy.
    task enable_channels;
        input [CHANNELS-1:0] enable;
        reg [31:0]           data;
        reg                  slave_error;
        integer              polls;
        begin
            apb_access(1'b1, ADDR_CTRL, enable, data, slave_error);
            apb_access(1'b1, ADDR_CFG_LOAD, 32'd1, data, slave_error);
            if (slave_error !== 1'b0)
                report_error("CFG_LOAD write ended with an error");
            polls = 0;
            data = 32'd1;
            while (data[0] !== 1'b0 && polls < 50) begin
                apb_access(1'b0, ADDR_CFG_LOAD, 32'd0, data, slave_error);
                polls = polls + 1;
            end
            if (data[0] !== 1'b0)
                report_error("CFG_LOAD stays busy");
        end
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task hold_reset;
        input samp_domain;
        input cell_domain;
        input apb_domain;
        real  release_at;
        begin
            release_at = $realtime + RESET_HOLD;
            if (samp_domain)
                rst_samp_n = 1'b0;
            if (cell_domain)
                rst_cell_n = 1'b0;
            if (apb_domain)
                presetn = 1'b0;
            wait_until(release_at);
            rst_samp_n = 1'b1;
            rst_cell_n = 1'b1;
            presetn = 1'b1;
            #(SETTLE);
            note_data;
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin : watchdog
        #(WATCHDOG_NS);
        $display("XCHECK FAIL: watchdog at %0.0f ns", $realtime);
        $finish;
    end

    initial begin : main
        errors = 0;
        checks = 0;
        watching = 1'b0;
        step_name = "in or after the power-up reset";

        // idle inputs
        cell_valid = 1'b0;
        cell_chan = 2'd0;
        cell_type = 2'd0;
        cell_first = 1'b0;
        cell_data = 28'd0;
        ifft_car_ready = {CHANNELS{1'b1}};
        ifft_smp_valid = 1'b0;
        ifft_smp_chan = 2'd0;
        ifft_smp_p1 = 1'b0;
        ifft_smp_first = 1'b0;
        ifft_smp_data = 32'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        sfn_strobe = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = {SCAN_CHAINS{1'b0}};

        // Power-up: every reset together from the first instant. The watch
        // starts at the end of the hold.
        fork
            hold_reset(1'b1, 1'b1, 1'b1);
            begin
                wait_until(RESET_HOLD - 1.0);
                watching = 1'b1;
                check_outputs(step_name);
            end
        join
        read_registers(step_name, 32'd0);

        // every reset alone, with the channels stopped
        step_name = "in or after rst_samp_n alone";
        hold_reset(1'b1, 1'b0, 1'b0);
        read_registers(step_name, 32'd0);
        step_name = "in or after rst_cell_n alone";
        hold_reset(1'b0, 1'b1, 1'b0);
        read_registers(step_name, 32'd0);
        step_name = "in or after presetn alone";
        hold_reset(1'b0, 1'b0, 1'b1);
        read_registers(step_name, 32'd0);

        // every reset alone and together, with the channels enabled
        step_name = "with the channels enabled";
        enable_channels({CHANNELS{1'b1}});
        step_name = "in or after rst_samp_n alone, channels enabled";
        hold_reset(1'b1, 1'b0, 1'b0);
        read_registers(step_name, {CHANNELS{1'b1}});
        enable_channels({CHANNELS{1'b1}});
        step_name = "in or after rst_cell_n alone, channels enabled";
        hold_reset(1'b0, 1'b1, 1'b0);
        read_registers(step_name, {CHANNELS{1'b1}});
        step_name = "in or after presetn alone, channels enabled";
        hold_reset(1'b0, 1'b0, 1'b1);
        read_registers(step_name, 32'd0);
        step_name = "in or after every reset together";
        hold_reset(1'b1, 1'b1, 1'b1);
        read_registers(step_name, 32'd0);

        $display("output checks %0d, errors %0d", checks, errors);
        if (errors == 0 && checks > 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
