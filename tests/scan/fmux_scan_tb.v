// -----------------------------------------------------------------------------
// fmux_scan_tb.v          Scan shift bench of the stitched netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// top module of the level (fmux or fmux4)
`ifndef FMUX_TOP
`define FMUX_TOP fmux
`endif

module fmux_scan_tb;

    parameter CHAINS     = 28;
    parameter MAX_LENGTH = 1024;
    parameter CHANNELS   = 3;

    // -------------------------------------------------------------------------
    // Clocks and tester times
    // -------------------------------------------------------------------------

    localparam real SAMP_PERIOD  = 9.1146;
    localparam real CELL_PERIOD  = 10.0;
    localparam real PCLK_PERIOD  = 40.0;
    localparam real TCLK_PERIOD  = 40.0;
    localparam real SAMP_START   = 1.3;
    localparam real CELL_START   = 3.77;
    localparam real PCLK_START   = 11.1;

    localparam real RESET_NS     = 600.0;
    localparam real SETTLE_NS    = 400.0;
    localparam real DRIVE_NS     = 10.0;
    localparam real SAMPLE_NS    = 30.0;
    localparam real WATCHDOG_NS  = 1.0e6;

    // The first bits of every chain carry a single one at the chain's own
    // index, so a misrouted or mis-timed chain shows where its bits come from.
    localparam WALK_BITS  = 32;
    localparam EXTRA      = 64;
    localparam SHIFTS_MAX = MAX_LENGTH + EXTRA;
    localparam MATCH_MIN  = WALK_BITS + 16;
    localparam ERROR_SHOW = 4;

    reg                 clk_samp;
    reg                 clk_cell;
    reg                 pclk;
    reg                 tclk;
    reg                 rst_samp_n;
    reg                 rst_cell_n;
    reg                 presetn;
    reg                 test_mode;
    reg                 scan_en;
    reg  [CHAINS-1:0]   scan_in;
    wire [CHAINS-1:0]   scan_out;

    reg  [15:0]         chain_length [0:CHAINS-1];
    reg                 sent         [0:CHAINS*SHIFTS_MAX-1];
    reg                 received     [0:CHAINS*SHIFTS_MAX-1];
    reg  [15:0]         signature;
    reg  [1023:0]       length_file;

    integer chain;
    integer source;
    integer shift;
    integer shifts;
    integer delay;
    integer longest;
    integer compared;
    integer mismatches;
    integer shown;
    integer matched;
    integer failed_chains;
    integer found;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    `FMUX_TOP dut (
        .clk_samp       (clk_samp),
        .clk_cell       (clk_cell),
        .pclk           (pclk),
        .tclk           (tclk),
        .rst_samp_n     (rst_samp_n),
        .rst_cell_n     (rst_cell_n),
        .presetn        (presetn),
        .cell_valid     (1'b0),
        .cell_chan      (2'd0),
        .cell_type      (2'd0),
        .cell_first     (1'b0),
        .cell_data      (28'd0),
        .cell_ready     (),
        .ifft_car_valid (),
        .ifft_car_ready ({CHANNELS{1'b0}}),
        .ifft_car_chan  (),
        .ifft_car_data  (),
        .ifft_smp_valid (1'b0),
        .ifft_smp_ready (),
        .ifft_smp_chan  (2'd0),
        .ifft_smp_p1    (1'b0),
        .ifft_smp_first (1'b0),
        .ifft_smp_data  (32'd0),
        .up_valid       (),
        .up_data        (),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_paddr      (12'd0),
        .apb_pwdata     (32'd0),
        .apb_prdata     (),
        .apb_pready     (),
        .apb_pslverr    (),
        .sfn_strobe     (1'b0),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Functional clocks
    // -------------------------------------------------------------------------

    // The controllers switch to tclk on their functional clock's edges, so
    // both fast clocks run through the whole shift.
    initial begin
        clk_samp = 1'b0;
        #(SAMP_START);
        forever #(SAMP_PERIOD / 2.0) clk_samp = ~clk_samp;
    end

    initial begin
        clk_cell = 1'b0;
        #(CELL_START);
        forever #(CELL_PERIOD / 2.0) clk_cell = ~clk_cell;
    end

    initial begin
        pclk = 1'b0;
        #(PCLK_START);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("SCAN SIM FAIL: watchdog at %0t", $time);
        $finish;
    end

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------

    // walking one, then a 16-bit LFSR seeded by the chain number
    task make_pattern;
        input integer pattern_chain;
        input integer pattern_shifts;
        integer t;
        begin
            signature = 16'hACE1 ^ (pattern_chain * 16'h0F3B);
            for (t = 0; t < pattern_shifts; t = t + 1) begin
                if (t < WALK_BITS) begin
                    sent[pattern_chain * SHIFTS_MAX + t] = (t == pattern_chain % WALK_BITS);
                end else begin
                    sent[pattern_chain * SHIFTS_MAX + t] = signature[0];
                    signature = {signature[0] ^ signature[2] ^ signature[3] ^ signature[5], signature[15:1]};
                end
            end
        end
    endtask

    // Counts the bits of chain `out_chain` that differ from those sent into
    // `in_chain` `lag` shifts earlier.
    task compare;
        input  integer out_chain;
        input  integer in_chain;
        input  integer lag;
        output integer count;
        output integer differ;
        integer k;
        begin
            count  = 0;
            differ = 0;
            for (k = lag; k <= shifts; k = k + 1) begin
                count = count + 1;
                if (received[out_chain * SHIFTS_MAX + k] !== sent[in_chain * SHIFTS_MAX + k - lag])
                    differ = differ + 1;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    initial begin
        tclk       = 1'b0;
        test_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = {CHAINS{1'b0}};
        rst_samp_n = 1'b0;
        rst_cell_n = 1'b0;
        presetn    = 1'b0;
        failed_chains = 0;

        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("SCAN SIM FAIL: no +lengths=FILE");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            chain_length[chain] = 16'd0;
        $readmemh(length_file, chain_length);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_length[chain] == 0 || chain_length[chain] > MAX_LENGTH) begin
                $display("SCAN SIM FAIL: chain %0d has length %0d", chain, chain_length[chain]);
                $finish;
            end
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
        end
        shifts = longest + EXTRA;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            make_pattern(chain, shifts);

        // Functional mode with the resets asserted clears the controllers,
        // then the tester enters shift with tclk low and the resets released.
        #(RESET_NS);
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        rst_samp_n = 1'b1;
        rst_cell_n = 1'b1;
        presetn    = 1'b1;
        #(SETTLE_NS);

        // A bit driven before rising edge k+1 leaves a chain of length L
        // after edge k+L, and scan_out is sampled after every edge.
        for (shift = 0; shift < shifts; shift = shift + 1) begin
            #(DRIVE_NS);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = sent[chain * SHIFTS_MAX + shift];
            #(TCLK_PERIOD / 2.0 - DRIVE_NS);
            tclk = 1'b1;
            #(SAMPLE_NS - TCLK_PERIOD / 2.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                received[chain * SHIFTS_MAX + shift + 1] = scan_out[chain];
            #(TCLK_PERIOD - SAMPLE_NS);
            tclk = 1'b0;
        end

        // ---------------------------------------------------------------------
        // Check
        // ---------------------------------------------------------------------

        $display("shifts %0d, tclk %0.1f ns", shifts, TCLK_PERIOD);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compare(chain, chain, chain_length[chain], compared, mismatches);
            $display("chain %2d  length %3d  compared %3d  mismatches %3d  %s",
                     chain, chain_length[chain], compared, mismatches, mismatches == 0 ? "ok" : "FAIL");
            if (mismatches != 0) begin
                failed_chains = failed_chains + 1;
                shown = 0;
                for (shift = chain_length[chain]; shift <= shifts && shown < ERROR_SHOW; shift = shift + 1) begin
                    if (received[chain * SHIFTS_MAX + shift] !== sent[chain * SHIFTS_MAX + shift - chain_length[chain]]) begin
                        $display("    shift %3d: scan_out %b, expected %b", shift,
                                 received[chain * SHIFTS_MAX + shift],
                                 sent[chain * SHIFTS_MAX + shift - chain_length[chain]]);
                        shown = shown + 1;
                    end
                end

                // where the bits at this output came from, if anywhere
                found = 0;
                for (source = 0; source < CHAINS; source = source + 1) begin
                    for (delay = 1; delay <= shifts - MATCH_MIN; delay = delay + 1) begin
                        compare(chain, source, delay, compared, matched);
                        if (matched == 0 && found < ERROR_SHOW) begin
                            $display("    scan_out[%0d] carries scan_in[%0d] after %0d shifts", chain, source, delay);
                            found = found + 1;
                        end
                    end
                end
                if (found == 0)
                    $display("    scan_out[%0d] carries no chain's bits at any delay", chain);
            end
        end

        if (failed_chains == 0)
            $display("SCAN SIM PASS");
        else
            $display("SCAN SIM FAIL: %0d of %0d chains", failed_chains, CHAINS);
        $finish;
    end

endmodule
