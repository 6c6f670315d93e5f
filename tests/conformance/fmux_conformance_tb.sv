// -----------------------------------------------------------------------------
// fmux_conformance_tb.sv  Carrier capture for the conformance test
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The level's top is fmux unless FMUX_TOP names another. The bench's
// parameters must be set to that top's own defaults.
`ifndef FMUX_TOP
`define FMUX_TOP fmux
`endif

module fmux_conformance_tb #(
    parameter int CHANNELS    = 3,
    parameter int SCAN_CHAINS = 28
);

    localparam logic [11:0] REG_CFG_LOAD = 12'h00C;
    localparam logic [11:0] REG_STATUS   = 12'h010;

    // =========================================================================
    // Clocks, pins and the design
    // =========================================================================

    logic                   clk_samp    = 1'b0;
    logic                   clk_cell    = 1'b0;
    logic                   pclk        = 1'b0;
    logic                   tclk        = 1'b0;
    logic                   rst_samp_n  = 1'b0;
    logic                   rst_cell_n  = 1'b0;
    logic                   presetn     = 1'b0;

    logic                   cell_valid  = 1'b0;
    wire  [CHANNELS-1:0]    cell_ready;
    logic [1:0]             cell_chan   = 2'd0;
    logic [1:0]             cell_type   = 2'd0;
    logic                   cell_first  = 1'b0;
    logic [27:0]            cell_data   = 28'd0;

    wire                    ifft_car_valid;
    logic [CHANNELS-1:0]    ifft_car_ready = '1;
    wire  [1:0]             ifft_car_chan;
    wire  [31:0]            ifft_car_data;

    wire  [CHANNELS-1:0]    ifft_smp_ready;
    wire                    up_valid;
    wire  [32*CHANNELS-1:0] up_data;

    logic                   apb_psel    = 1'b0;
    logic                   apb_penable = 1'b0;
    logic                   apb_pwrite  = 1'b0;
    logic [11:0]            apb_paddr   = 12'd0;
    logic [31:0]            apb_pwdata  = 32'd0;
    wire  [31:0]            apb_prdata;
    wire                    apb_pready;
    wire                    apb_pslverr;

    wire  [SCAN_CHAINS-1:0] scan_out;

    always #4.5573 clk_samp = ~clk_samp;
    always #5.0    clk_cell = ~clk_cell;
    always #20.0   pclk     = ~pclk;
    always #20.0   tclk     = ~tclk;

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
        .ifft_smp_valid (1'b0),
        .ifft_smp_ready (ifft_smp_ready),
        .ifft_smp_chan  (2'd0),
        .ifft_smp_p1    (1'b0),
        .ifft_smp_first (1'b0),
        .ifft_smp_data  (32'd0),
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
        .sfn_strobe     (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        ({SCAN_CHAINS{1'b0}}),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Run settings
    // =========================================================================

    string  script_path;
    string  output_path;
    int     wanted   [CHANNELS];
    int     captured [CHANNELS];
    int     output_file;
    bit     running  = 1'b0;
    real    idle_limit_us = 200.0;
    real    last_carrier_ns = 0.0;

    function automatic void stop(string message);
        $display("HARNESS %s at %0.3f us", message, $realtime / 1000.0);
        if (output_file != 0)
            $fclose(output_file);
        $finish;
    endfunction

    // =========================================================================
    // APB master
    // =========================================================================

    // Signals change on the falling edge of pclk. The slave's outputs are read
    // 10 ns before the rising edge, where they hold the values it samples.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        int waits;
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        #10.0;
        while (apb_pready !== 1'b1) begin
            waits++;
            if (waits > 10000)
                stop($sformatf("ERROR APB access to 0x%03h never completes", address));
            @(negedge pclk);
            #10.0;
        end
        rdata = apb_prdata;
        if (apb_pslverr === 1'b1)
            stop($sformatf("ERROR APB access to 0x%03h ends with apb_pslverr", address));
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic wait_idle(input logic [11:0] address, input logic [31:0] mask, input string what);
        logic [31:0] value;
        for (int poll = 0; poll < 1000; poll++) begin
            apb_transfer(1'b0, address, 32'd0, value);
            if ((value & mask) == 32'd0)
                return;
        end
        stop($sformatf("ERROR %s never clears", what));
    endtask

    // Script lines are "address data" in hex, APB writes in order. A write to
    // CFG_LOAD waits for the load to finish.
    task automatic run_script();
        int          fd;
        string       line;
        int          address;
        int          data;
        logic [31:0] unused;
        fd = $fopen(script_path, "r");
        if (fd == 0)
            stop($sformatf("ERROR no script %s", script_path));
        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            if (line.len() < 2 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%h %h", address, data) != 2)
                stop($sformatf("ERROR unreadable script line: %s", line));
            apb_transfer(1'b1, address[11:0], data, unused);
            if (address[11:0] == REG_CFG_LOAD)
                wait_idle(REG_CFG_LOAD, 32'h1, "CFG_LOAD busy");
        end
        $fclose(fd);
    endtask

    // =========================================================================
    // Cell source
    // =========================================================================

    // Cell n of a channel has Q = n mod 8191 + 1, which is never 0, and
    // I = n / 8191, so that the checker can tell cells from pilots and count them.
    int cell_index [CHANNELS];
    int turn = 0;

    always @(negedge clk_cell) begin : cell_source
        int chosen;
        chosen = -1;
        if (running)
            for (int step = 0; step < CHANNELS; step++) begin
                int k;
                k = (turn + step) % CHANNELS;
                if (chosen < 0 && wanted[k] > 0 && cell_ready[k] === 1'b1)
                    chosen = k;
            end
        if (chosen < 0) begin
            cell_valid = 1'b0;
        end else begin
            cell_valid = 1'b1;
            cell_chan  = chosen[1:0];
            cell_type  = 2'd0;
            cell_first = cell_index[chosen] == 0;
            cell_data  = {14'(cell_index[chosen] % 8191 + 1), 14'(cell_index[chosen] / 8191)};
            cell_index[chosen]++;
            turn = (chosen + 1) % CHANNELS;
        end
    end

    // =========================================================================
    // Carrier capture
    // =========================================================================

    always @(negedge clk_samp) begin
        if (running && ifft_car_valid === 1'b1) begin
            int k;
            k = int'(ifft_car_chan);
            last_carrier_ns = $realtime;
            if (k >= CHANNELS || wanted[k] == 0)
                stop($sformatf("ERROR carrier on channel %0d, which is not under test", k));
            if (captured[k] < wanted[k]) begin
                $fwrite(output_file, "%0d %08h\n", k, ifft_car_data);
                captured[k]++;
            end
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        bit done;
        if (!$value$plusargs("script=%s", script_path))
            stop("ERROR no +script");
        if (!$value$plusargs("out=%s", output_path))
            stop("ERROR no +out");
        for (int k = 0; k < CHANNELS; k++) begin
            wanted[k]     = 0;
            captured[k]   = 0;
            cell_index[k] = 0;
        end
        for (int k = 0; k < CHANNELS; k++)
            void'($value$plusargs($sformatf("carriers%0d=%%d", k), wanted[k]));
        output_file = $fopen(output_path, "w");
        if (output_file == 0)
            stop($sformatf("ERROR cannot write %s", output_path));

        #600;
        presetn    = 1'b1;
        rst_cell_n = 1'b1;
        rst_samp_n = 1'b1;
        wait_idle(REG_STATUS, 32'h3, "STATUS in-reset bits");

        run_script();
        $display("HARNESS script done at %0.3f us", $realtime / 1000.0);
        last_carrier_ns = $realtime;
        running = 1'b1;

        done = 1'b0;
        while (!done) begin
            #1000;
            done = 1'b1;
            for (int k = 0; k < CHANNELS; k++)
                if (captured[k] < wanted[k])
                    done = 1'b0;
            if (!done && $realtime - last_carrier_ns > idle_limit_us * 1000.0)
                stop($sformatf("TIMEOUT captured %s of %s carriers after %s cells",
                               counts(captured), counts(wanted), counts(cell_index)));
        end
        stop($sformatf("DONE captured %s carriers", counts(captured)));
    end

    function automatic string counts(input int values [CHANNELS]);
        string text;
        text = "";
        for (int k = 0; k < CHANNELS; k++)
            text = {text, k == 0 ? "" : " ", $sformatf("%0d", values[k])};
        return text;
    endfunction

endmodule
