// -----------------------------------------------------------------------------
// fmux_tb.sv              Self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// =============================================================================
// Level
// =============================================================================

// fmux unless a level header among the bench files comes first and sets them
`ifndef FMUX_TOP
`define FMUX_TOP          fmux
`endif
`ifndef FMUX_CHANNELS
`define FMUX_CHANNELS     3
`endif
`ifndef FMUX_SCAN_CHAINS
`define FMUX_SCAN_CHAINS  28
`endif
`ifndef FMUX_CASES
`define FMUX_CASES        "tests/cases"
`endif

module fmux_tb;

    // =========================================================================
    // Constants
    // =========================================================================

    localparam int CHANNELS    = `FMUX_CHANNELS;
    localparam int SCAN_CHAINS = `FMUX_SCAN_CHAINS;

    // Arrays of queues get a power-of-two size. Verilator 5.046 gives every element of a
    // non-power-of-two array one shared queue when push_back is called through a variable index.
    localparam int QUEUE_ROWS  = 1 << $clog2(CHANNELS);

    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_CTRL       = 12'h004;
    localparam logic [11:0] REG_SF_PERIOD  = 12'h008;
    localparam logic [11:0] REG_CFG_LOAD   = 12'h00C;
    localparam logic [11:0] REG_STATUS     = 12'h010;
    localparam logic [11:0] REG_ERROR      = 12'h014;
    localparam logic [11:0] REG_UNMAPPED   = 12'h018;
    localparam logic [11:0] REG_CHANNEL    = 12'h100;
    localparam logic [11:0] CHANNEL_STRIDE = 12'h040;

    localparam logic [11:0] OFS_CARRIERS   = 12'h000;
    localparam logic [11:0] OFS_PILOTS     = 12'h004;
    localparam logic [11:0] OFS_SYMBOLS    = 12'h008;
    localparam logic [11:0] OFS_FRAMES     = 12'h00C;
    localparam logic [11:0] OFS_FRAME_LEN  = 12'h010;
    localparam logic [11:0] OFS_FEF_LEN    = 12'h014;
    localparam logic [11:0] OFS_AMP_SP_CP  = 12'h018;
    localparam logic [11:0] OFS_AMP_P2_P1  = 12'h01C;
    localparam logic [11:0] OFS_BALANCE    = 12'h020;
    localparam logic [11:0] OFS_TABLE_ADDR = 12'h024;
    localparam logic [11:0] OFS_TABLE_DATA = 12'h028;

    localparam logic [31:0] ID_VALUE       = 32'h464D5558;

    localparam int KIND_P1    = 0;
    localparam int KIND_BODY  = 1;
    localparam int KIND_NOISE = 2;

    localparam int  TABLE_WORDS     = 512;
    localparam int  SLOT_CYCLES     = 12;
    localparam int  LATENCY_LIMIT   = 12;
    localparam real RESET_MIN_NS    = 500.0;
    localparam real STROBE_EDGE_NS  = 0.05;
    localparam real APB_SAMPLE_NS   = 10.0;
    localparam int  SWEEP_STEPS     = 48;
    localparam int  P1_CARRIERS     = 853;

    // =========================================================================
    // Clocks, pins and the design
    // =========================================================================

    logic                       clk_samp    = 1'b0;
    logic                       clk_cell    = 1'b0;
    logic                       pclk        = 1'b0;
    logic                       tclk        = 1'b0;
    logic                       rst_samp_n  = 1'b0;
    logic                       rst_cell_n  = 1'b0;
    logic                       presetn     = 1'b0;

    logic                       cell_valid  = 1'b0;
    wire  [CHANNELS-1:0]        cell_ready;
    logic [1:0]                 cell_chan   = 2'd0;
    logic [1:0]                 cell_type   = 2'd0;
    logic                       cell_first  = 1'b0;
    logic [27:0]                cell_data   = 28'd0;

    wire                        ifft_car_valid;
    logic [CHANNELS-1:0]        ifft_car_ready = '0;
    wire  [1:0]                 ifft_car_chan;
    wire  [31:0]                ifft_car_data;

    logic                       ifft_smp_valid = 1'b0;
    wire  [CHANNELS-1:0]        ifft_smp_ready;
    logic [1:0]                 ifft_smp_chan  = 2'd0;
    logic                       ifft_smp_p1    = 1'b0;
    logic                       ifft_smp_first = 1'b0;
    logic [31:0]                ifft_smp_data  = 32'd0;

    wire                        up_valid;
    wire  [32*CHANNELS-1:0]     up_data;

    logic                       apb_psel    = 1'b0;
    logic                       apb_penable = 1'b0;
    logic                       apb_pwrite  = 1'b0;
    logic [11:0]                apb_paddr   = 12'd0;
    logic [31:0]                apb_pwdata  = 32'd0;
    wire  [31:0]                apb_prdata;
    wire                        apb_pready;
    wire                        apb_pslverr;

    logic                       sfn_strobe  = 1'b0;
    logic                       test_mode   = 1'b0;
    logic                       scan_en     = 1'b0;
    logic [SCAN_CHAINS-1:0]     scan_in     = '0;
    wire  [SCAN_CHAINS-1:0]     scan_out;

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

    // =========================================================================
    // Run settings, random numbers, verdict
    // =========================================================================

    string          test_name   = "workload";
    string          tests [$];
    int             test_seeds [$];
    int             test_index  = 0;
    string          case_name   = "";
    string          case_dir    = "";
    int             seed        = 1;
    int             verbose     = 0;
    real            samp_half_ns;
    real            samp_period_ns;
    int unsigned    rng_state   = 32'h1;
    bit             failed      = 1'b0;
    real            watchdog_us = 0.0;
    int             error_limit = 1;
    int             error_count = 0;

    longint         samp_cycle  = 0;

    // The test-mode run stops pclk and tclk and drives every port itself.
    bit             pclk_free   = 1'b1;
    bit             tclk_free   = 1'b1;
    bit             test_manual = 1'b0;

    // The port-level runs drive the sample bus from streams of their own and check the east
    // port against them, without the case files.
    bit             smp_direct  = 1'b0;
    bit             east_direct = 1'b0;

    // Set while the scan chains may hold shifted data rather than a state the design can reach.
    // The east monitor then only records up_valid, for the test-mode run to judge.
    bit             chain_data  = 1'b0;
    bit             chain_valid = 1'b0;

    function automatic int unsigned rnd();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int rnd_range(int low, int high);
        return low + int'(rnd() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(rnd() % 100) < percent;
    endfunction

    function automatic void fail(string message);
        $display("BENCH FAIL %s (test %s, %0.3f ns, clk_samp cycle %0d)", message, test_name, $realtime, samp_cycle);
        failed = 1'b1;
        $finish;
    endfunction

    // Data mismatches stop the run at once unless +errors=N asks for more evidence first.
    function automatic void mismatch(string message);
        error_count++;
        if (error_count >= error_limit)
            fail(message);
        else
            $display("MISMATCH %s (%0.3f ns)", message, $realtime);
    endfunction

    function automatic void note(string message);
        $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // cycle counters
    always @(posedge clk_samp) samp_cycle = samp_cycle + 1;

    // =========================================================================
    // Case data
    // =========================================================================

    logic [63:0]    read_buffer [$];

    logic [43:0]    config_list [2][$];
    logic [31:0]    config_regs [2][1024];
    bit             config_seen [2][1024];
    int             config_sets = 0;
    int             config_switch_sf = 1 << 30;

    logic [31:0]    table_word  [CHANNELS][TABLE_WORDS];
    bit             table_known [CHANNELS][TABLE_WORDS];

    logic [63:0]    cells       [QUEUE_ROWS][$];
    logic [63:0]    carriers    [QUEUE_ROWS][$];
    logic [63:0]    samples     [QUEUE_ROWS][$];
    logic [63:0]    easts       [QUEUE_ROWS][$];
    logic [31:0]    noise_seq   [QUEUE_ROWS][$];

    int             cell_sf_start   [QUEUE_ROWS][$];
    int             car_common      [CHANNELS];
    int             car_sf_start    [QUEUE_ROWS][$];
    int             smp_sf_start    [QUEUE_ROWS][$];

    int             sf_period;
    logic [CHANNELS-1:0] case_enable;

    // stream file: comment line, entry count, entries
    task automatic read_hex(input string path, input bit required, output bit found);
        int          fd;
        int          count;
        int          line_number;
        string       line;
        logic [63:0] value;
        read_buffer.delete();
        found = 1'b0;
        count = -1;
        line_number = 0;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            if (required)
                fail($sformatf("case file %s is missing", path));
            return;
        end
        found = 1'b1;
        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            line_number++;
            if (line.len() == 0 || line.substr(0, 0) == "/" || line.substr(0, 0) == "\n" || line.substr(0, 0) == "\r")
                continue;
            if ($sscanf(line, "%h", value) != 1)
                continue;
            if (count < 0)
                count = int'(value);
            else
                read_buffer.push_back(value);
        end
        $fclose(fd);
        if (count < 0)
            fail($sformatf("case file %s has no entry count", path));
        if (read_buffer.size() != count)
            fail($sformatf("case file %s holds %0d entries, its count says %0d", path, read_buffer.size(), count));
    endtask

    function automatic logic [31:0] cfg(int set, logic [11:0] address);
        return config_regs[set][address[11:2]];
    endfunction

    function automatic logic [11:0] channel_reg(int k, logic [11:0] offset);
        return REG_CHANNEL + CHANNEL_STRIDE * k[11:0] + offset;
    endfunction

    function automatic int config_set_of(int superframe);
        return (superframe >= config_switch_sf && config_sets > 1) ? 1 : 0;
    endfunction

    // kind of sample at a superframe position
    function automatic int schedule_kind(int set, int k, int pos);
        logic [31:0] frames;
        int          frame_count;
        int          fef_interval;
        int          frame_len;
        int          fef_len;
        int          start;
        frames       = cfg(set, channel_reg(k, OFS_FRAMES));
        frame_count  = int'(frames[7:0]);
        fef_interval = int'(frames[15:8]);
        frame_len    = int'(cfg(set, channel_reg(k, OFS_FRAME_LEN)) & 32'h3FFFFF);
        fef_len      = int'(cfg(set, channel_reg(k, OFS_FEF_LEN)) & 32'h3FFFFF);
        start        = 0;
        for (int f = 0; f < frame_count; f++) begin
            if (pos < start + 2048)
                return KIND_P1;
            start += 2048;
            if (pos < start + frame_len)
                return KIND_BODY;
            start += frame_len;
            if (fef_interval != 0 && ((f + 1) % fef_interval) == 0) begin
                if (pos < start + fef_len)
                    return KIND_NOISE;
                start += fef_len;
            end
        end
        return KIND_NOISE;
    endfunction

    task automatic read_config(input string path, input int set);
        bit          found;
        logic [11:0] address;
        logic [31:0] data;
        int          k;
        int          table_address [CHANNELS];
        read_hex(path, 1'b1, found);
        for (int i = 0; i < CHANNELS; i++)
            table_address[i] = 0;
        foreach (read_buffer[i]) begin
            address = read_buffer[i][43:32];
            data    = read_buffer[i][31:0];
            config_list[set].push_back(read_buffer[i][43:0]);
            if (address >= REG_CHANNEL && address < REG_CHANNEL + CHANNEL_STRIDE * CHANNELS) begin
                k = int'((address - REG_CHANNEL) / CHANNEL_STRIDE);
                if (address - channel_reg(k, 0) == OFS_TABLE_ADDR) begin
                    table_address[k] = int'(data[8:0]);
                end else if (address - channel_reg(k, 0) == OFS_TABLE_DATA) begin
                    table_word[k][table_address[k]]  = data;
                    table_known[k][table_address[k]] = 1'b1;
                    table_address[k] = (table_address[k] + 1) % TABLE_WORDS;
                    continue;
                end
            end
            config_regs[set][address[11:2]] = data;
            config_seen[set][address[11:2]] = 1'b1;
        end
        if (read_buffer.size() == 0 || read_buffer[read_buffer.size() - 1][43:32] != REG_CFG_LOAD)
            fail($sformatf("%s does not end with the CFG_LOAD write", path));
    endtask

    // case streams, superframe starts, noise values
    task automatic load_case();
        bit found;
        for (int set = 0; set < 2; set++)
            for (int i = 0; i < 1024; i++) begin
                config_regs[set][i] = 32'd0;
                config_seen[set][i] = 1'b0;
            end
        for (int k = 0; k < CHANNELS; k++)
            for (int i = 0; i < TABLE_WORDS; i++) begin
                table_word[k][i]  = 32'd0;
                table_known[k][i] = 1'b0;
            end
        read_config({case_dir, "/config.hex"}, 0);
        config_sets = 1;
        read_hex({case_dir, "/config_next.hex"}, 1'b0, found);
        if (found) begin
            read_config({case_dir, "/config_next.hex"}, 1);
            config_sets      = 2;
            config_switch_sf = 1;
            for (int i = 0; i < 1024; i++)
                if (!config_seen[1][i]) config_regs[1][i] = config_regs[0][i];
        end
        sf_period   = int'(cfg(0, REG_SF_PERIOD) & 32'h3FFFFFFF);
        case_enable = cfg(0, REG_CTRL);
        if (sf_period <= 0)
            fail("case has no SF_PERIOD");
        if (config_sets > 1 && int'(cfg(1, REG_SF_PERIOD) & 32'h3FFFFFFF) != sf_period)
            fail("config_next.hex changes SF_PERIOD, which the bench does not follow");

        for (int k = 0; k < CHANNELS; k++) begin
            read_hex($sformatf("%s/cells_%0d.hex", case_dir, k), 1'b1, found);
            cells[k] = read_buffer;
            read_hex($sformatf("%s/carriers_%0d.hex", case_dir, k), 1'b1, found);
            carriers[k] = read_buffer;
            read_hex($sformatf("%s/samples_%0d.hex", case_dir, k), 1'b1, found);
            samples[k] = read_buffer;
            read_hex($sformatf("%s/east_%0d.hex", case_dir, k), 1'b1, found);
            easts[k] = read_buffer;

            foreach (cells[k][i])
                if (cells[k][i][30]) cell_sf_start[k].push_back(i);
            foreach (carriers[k][i])
                if (carriers[k][i][31:30] == 2'd3) car_sf_start[k].push_back(i);
            foreach (samples[k][i])
                if (samples[k][i][33]) smp_sf_start[k].push_back(i);

            // carriers ahead of a superframe's first cell (its P1 and leading pilots) do not
            // depend on the superframe: their count is the prefix two superframes share
            car_common[k] = P1_CARRIERS + 1;
            for (int a = 0; a + 1 < car_sf_start[k].size(); a++)
                for (int b = a + 1; b < car_sf_start[k].size(); b++)
                    if (config_set_of(a) == config_set_of(b)) begin
                        int common;
                        common = 0;
                        while (car_sf_start[k][b] + common < carriers[k].size() &&
                               car_sf_start[k][a] + common < car_sf_start[k][a + 1] &&
                               carriers[k][car_sf_start[k][a] + common] == carriers[k][car_sf_start[k][b] + common])
                            common++;
                        car_common[k] = common;
                    end

            if (case_enable[k]) begin
                if (cell_sf_start[k].size() == 0 || cell_sf_start[k][0] != 0)
                    fail($sformatf("cells_%0d.hex does not start with a first cell", k));
                if (car_sf_start[k].size() == 0 || car_sf_start[k][0] != 0)
                    fail($sformatf("carriers_%0d.hex does not start with a marker-3 carrier", k));
                if (smp_sf_start[k].size() == 0 || smp_sf_start[k][0] != 0)
                    fail($sformatf("samples_%0d.hex does not start with a first sample", k));
                if (car_sf_start[k].size() > cell_sf_start[k].size())
                    fail($sformatf("carriers_%0d.hex holds more superframes than cells_%0d.hex", k, k));
            end

            for (int m = 0; m * sf_period < easts[k].size(); m++)
                for (int pos = 0; pos < sf_period && m * sf_period + pos < easts[k].size(); pos++)
                    if (schedule_kind(config_set_of(m), k, pos) == KIND_NOISE)
                        noise_seq[k].push_back(easts[k][m * sf_period + pos][31:0]);

            note($sformatf("channel %0d: %0d cells (%0d superframes), %0d carriers, %0d samples, %0d east, %0d noise",
                           k, cells[k].size(), cell_sf_start[k].size(), carriers[k].size(), samples[k].size(),
                           easts[k].size(), noise_seq[k].size()));
        end
    endtask

    // =========================================================================
    // Reset pins and reset-time checks
    // =========================================================================

    int cell_reset_edges = 0;
    int samp_reset_edges = 0;
    int apb_reset_edges  = 0;

    always @(posedge clk_cell) cell_reset_edges = rst_cell_n ? 0 : (cell_reset_edges < 1000 ? cell_reset_edges + 1 : 1000);
    always @(posedge clk_samp) samp_reset_edges = rst_samp_n ? 0 : (samp_reset_edges < 1000 ? samp_reset_edges + 1 : 1000);
    always @(posedge pclk)     apb_reset_edges  = presetn    ? 0 : (apb_reset_edges  < 1000 ? apb_reset_edges  + 1 : 1000);

    // ports of a domain in reset
    always @(negedge clk_samp) begin
        if (!rst_samp_n && samp_reset_edges >= 3) begin
            if (ifft_smp_ready !== '0)
                fail($sformatf("ifft_smp_ready %b during rst_samp_n", ifft_smp_ready));
            if (ifft_car_valid !== 1'b0)
                fail("ifft_car_valid high during rst_samp_n");
            if (up_valid !== 1'b0)
                fail("up_valid high during rst_samp_n");
        end
    end

    always @(negedge pclk) begin
        if (!presetn && apb_reset_edges >= 3) begin
            if (apb_pslverr !== 1'b0)
                fail("apb_pslverr high during presetn");
            if (apb_psel && apb_penable && apb_pready === 1'b1)
                fail("an APB access completes during presetn");
        end
    end

    // =========================================================================
    // APB master
    // =========================================================================

    bit apb_lock   = 1'b0;
    bit apb_active = 1'b0;

    // rising pclk edges since presetn rose, and the edges of the last transfer's phases
    int apb_release_edges = 0;
    int apb_setup_edge    = 0;
    int apb_done_edge     = 0;

    always @(posedge pclk) apb_release_edges = !presetn ? 0 : (apb_release_edges < 1000 ? apb_release_edges + 1 : 1000);

    always @(negedge pclk) begin
        if (!apb_active) begin
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = rnd() % 2 == 0;
            apb_paddr   = rnd();
            apb_pwdata  = rnd();
        end
    end

    // An access whose setup phase falls in the two pclk cycles in which the APB logic leaves
    // reset takes a wait state.
    function automatic bit may_wait(logic [11:0] address);
        if (address == REG_CFG_LOAD || address == REG_ERROR)
            return 1'b1;
        if (apb_setup_edge <= 2)
            return 1'b1;
        for (int k = 0; k < CHANNELS; k++)
            if (address == channel_reg(k, OFS_TABLE_DATA))
                return 1'b1;
        return 1'b0;
    endfunction

    // One transfer. Signals change on the falling edge of pclk, and the slave's outputs are read
    // 10 ns later, where they hold the values of the next rising edge.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output int waits);
        while (apb_lock)
            @(negedge pclk);
        apb_lock = 1'b1;
        @(negedge pclk);
        apb_access(write, address, wdata, rdata, error, waits);
        apb_lock = 1'b0;
    endtask

    // The setup phase starts at once and is taken by the next rising edge of pclk.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
        apb_active  = 1'b1;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = write ? wdata : rnd();
        apb_setup_edge = apb_release_edges + 1;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        #(APB_SAMPLE_NS);
        while (apb_pready !== 1'b1) begin
            @(negedge pclk);
            waits++;
            if (waits > 4000)
                fail($sformatf("APB %s of 0x%03h never completes", write ? "write" : "read", address));
            #(APB_SAMPLE_NS);
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_done_edge = apb_release_edges + 1;
        @(posedge pclk);
        apb_active = 1'b0;
        if (verbose > 1)
            note($sformatf("APB %s 0x%03h data 0x%08h err %0d waits %0d", write ? "write" : "read", address,
                           write ? wdata : rdata, error, waits));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        apb_transfer(1'b1, address, data, rdata, error, waits);
        if (error)
            fail($sformatf("APB write of 0x%08h to 0x%03h ends with apb_pslverr", data, address));
        if (waits != 0 && !may_wait(address))
            fail($sformatf("APB write to 0x%03h takes %0d wait states", address, waits));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        int waits;
        apb_transfer(1'b0, address, 32'd0, data, error, waits);
        if (error)
            fail($sformatf("APB read of 0x%03h ends with apb_pslverr", address));
        if (waits != 0 && !may_wait(address))
            fail($sformatf("APB read of 0x%03h takes %0d wait states", address, waits));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
        logic [31:0] data;
        apb_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                           expected, mask));
    endtask

    function automatic logic [31:0] field_mask(logic [11:0] address);
        logic [11:0] offset;
        if (address == REG_CTRL)      return (32'd1 << CHANNELS) - 1;
        if (address == REG_SF_PERIOD) return 32'h3FFFFFFF;
        if (address < REG_CHANNEL || address >= REG_CHANNEL + CHANNEL_STRIDE * CHANNELS)
            return 32'd0;
        offset = (address - REG_CHANNEL) % CHANNEL_STRIDE;
        case (offset)
            OFS_CARRIERS:   return 32'h11FF7FFF;
            OFS_PILOTS:     return 32'h000F1F1F;
            OFS_SYMBOLS:    return 32'h0FFF001F;
            OFS_FRAMES:     return 32'h0000FFFF;
            OFS_FRAME_LEN:  return 32'h003FFFFF;
            OFS_FEF_LEN:    return 32'h003FFFFF;
            OFS_AMP_SP_CP:  return 32'h3FFF3FFF;
            OFS_AMP_P2_P1:  return 32'h3FFF3FFF;
            OFS_BALANCE:    return 32'hFFFF1FFF;
            OFS_TABLE_ADDR: return 32'h000001FF;
            default:        return 32'd0;
        endcase
    endfunction

    function automatic bit is_config_register(logic [11:0] address);
        logic [11:0] offset;
        if (address == REG_CTRL || address == REG_SF_PERIOD)
            return 1'b1;
        if (address < REG_CHANNEL || address >= REG_CHANNEL + CHANNEL_STRIDE * CHANNELS)
            return 1'b0;
        offset = (address - REG_CHANNEL) % CHANNEL_STRIDE;
        return offset <= OFS_BALANCE;
    endfunction

    task automatic read_status(output logic [31:0] status);
        apb_read(REG_STATUS, status);
    endtask

    task automatic wait_load_done(input string what);
        logic [31:0] data;
        for (int i = 0; i < 400; i++) begin
            apb_read(REG_CFG_LOAD, data);
            if (!data[0]) begin
                apb_expect(REG_STATUS, 32'h1000, 32'h0, "STATUS load busy after the load");
                return;
            end
        end
        fail($sformatf("CFG_LOAD stays busy (%s)", what));
    endtask

    task automatic clear_errors(input logic [31:0] bits);
        apb_write(REG_ERROR, bits);
        apb_expect(REG_ERROR, bits, 32'd0, "ERROR after its write-1-to-clear");
    endtask

    // =========================================================================
    // Configuration
    // =========================================================================

    logic [CHANNELS-1:0] bench_enable     = '0;
    logic [CHANNELS-1:0] cell_off_checked = '0;
    logic [CHANNELS-1:0] smp_off_checked  = '0;

    // configuration replay, CTRL masked, tables optional
    task automatic load_config(input int set, input logic [CHANNELS-1:0] ctrl_mask,
                               input logic [CHANNELS-1:0] skip_tables, input bit with_tables, input bit do_load);
        logic [11:0] address;
        logic [31:0] data;
        int          k;
        foreach (config_list[set][i]) begin
            address = config_list[set][i][43:32];
            data    = config_list[set][i][31:0];
            if (address >= REG_CHANNEL && address < REG_CHANNEL + CHANNEL_STRIDE * CHANNELS) begin
                k = int'((address - REG_CHANNEL) / CHANNEL_STRIDE);
                if (address - channel_reg(k, 0) == OFS_TABLE_ADDR || address - channel_reg(k, 0) == OFS_TABLE_DATA) begin
                    if (skip_tables[k] || !with_tables)
                        continue;
                end
            end
            if (address == REG_CTRL)
                data = data & ctrl_mask;
            if (address == REG_CFG_LOAD) begin
                if (!do_load)
                    continue;
                apb_write(address, data);
                wait_load_done("configuration load");
                bench_enable = cfg(set, REG_CTRL) & ctrl_mask;
                continue;
            end
            apb_write(address, data);
        end
    endtask

    task automatic check_config_readback(input int set, input logic [CHANNELS-1:0] ctrl_mask);
        logic [11:0] address;
        logic [31:0] expected;
        for (int i = 0; i < 1024; i++) begin
            address = 12'(i * 4);
            if (!config_seen[set][i] || !is_config_register(address))
                continue;
            expected = config_regs[set][i];
            if (address == REG_CTRL)
                expected = expected & ctrl_mask;
            apb_expect(address, field_mask(address), expected, "configuration read-back");
        end
    endtask

    task automatic check_reset_values();
        apb_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
        apb_expect(REG_CTRL, field_mask(REG_CTRL), 32'd0, "CTRL reset value");
        apb_expect(REG_SF_PERIOD, field_mask(REG_SF_PERIOD), 32'd0, "SF_PERIOD reset value");
        for (int k = 0; k < CHANNELS; k++)
            for (int offset = 0; offset <= int'(OFS_TABLE_ADDR); offset += 4)
                apb_expect(channel_reg(k, 12'(offset)), field_mask(channel_reg(k, 12'(offset))), 32'd0,
                           "channel register reset value");
    endtask

    // Every configuration register of every channel, written with a pattern and its inverse and
    // read back after all of them were written, then returned to reset values. No load is made.
    function automatic logic [31:0] register_pattern(int index, int pass);
        logic [31:0] value;
        value = 32'h9E3779B9 * (index + 1) ^ 32'h5A5AC3C3;
        return pass == 0 ? value : ~value;
    endfunction

    task automatic check_register_patterns();
        logic [11:0] registers [$];
        registers.push_back(REG_CTRL);
        registers.push_back(REG_SF_PERIOD);
        for (int k = 0; k < CHANNELS; k++)
            for (int offset = 0; offset <= int'(OFS_TABLE_ADDR); offset += 4)
                registers.push_back(channel_reg(k, 12'(offset)));
        for (int pass = 0; pass < 2; pass++) begin
            foreach (registers[i])
                apb_write(registers[i], register_pattern(i, pass));
            foreach (registers[i])
                apb_expect(registers[i], field_mask(registers[i]), register_pattern(i, pass), "register read-back");
        end
        foreach (registers[i])
            apb_write(registers[i], 32'd0);
        check_reset_values();
    endtask

    // =========================================================================
    // West source of cells
    // =========================================================================

    int     west_ptr       [CHANNELS];
    int     west_sf_next   [CHANNELS];
    int     west_limit     [CHANNELS];
    bit     west_hold      [CHANNELS];
    bit     west_nofirst   [CHANNELS];
    bit     west_jump      [CHANNELS];
    bit     west_resume    [CHANNELS];
    bit     west_keep      [CHANNELS];
    int     west_since_first [CHANNELS];
    bit     west_wrap      = 1'b1;
    int     west_seq       [QUEUE_ROWS][$];
    longint west_count     [CHANNELS];
    bit     west_on        = 1'b0;
    int     west_idle_pct  = 20;
    int     west_blind_pct = 15;
    int     west_prio      = -1;
    int     west_prio_low  = 0;
    bit     west_prio_done = 1'b0;

    // The case writer emits whole superframes only, so every one of them can be resumed.
    function automatic int complete_superframes(int starts);
        return starts > 0 ? starts : 1;
    endfunction

    function automatic void west_do_jump(int k);
        int last;
        int target;
        last   = west_sf_next[k] - 1;
        target = (last + 1) % complete_superframes(cell_sf_start[k].size());
        west_ptr[k]     = cell_sf_start[k][target];
        west_sf_next[k] = target;
        if (verbose > 0)
            note($sformatf("west: channel %0d resumes at superframe %0d", k, target));
    endfunction

    function automatic bit west_can_offer(int k);
        if (west_hold[k] || west_ptr[k] >= cells[k].size() || west_ptr[k] >= west_limit[k])
            return 1'b0;
        if (west_nofirst[k] && cells[k][west_ptr[k]][30])
            return 1'b0;
        return 1'b1;
    endfunction

    always @(negedge clk_cell) if (!test_manual) begin : west_source
        logic [CHANNELS-1:0] ready;
        int                  chosen;
        int                  options [$];
        int                  ready_options [$];
        logic [63:0]         entry;

        ready = cell_ready;

        if (!rst_cell_n && cell_reset_edges >= 3 && ready !== '0)
            fail($sformatf("cell_ready %b during rst_cell_n", ready));
        if (rst_cell_n && (ready & cell_off_checked) != '0)
            fail($sformatf("cell_ready %b for a disabled channel (disabled %b)", ready, cell_off_checked));

        for (int k = 0; k < CHANNELS; k++) begin
            if (west_jump[k]) begin
                west_do_jump(k);
                west_jump[k]    = 1'b0;
                west_nofirst[k] = 1'b0;
            end
            // After a ring reset the mapper drops cells up to the next first cell. A first cell
            // sent just before an rst_samp_n may still wait in the kept cell FIFO and restart the
            // mapper, so the source then carries on; otherwise it skips to the next superframe.
            if (west_resume[k]) begin
                if (!(west_keep[k] && west_since_first[k] <= 8))
                    west_do_jump(k);
                west_resume[k]  = 1'b0;
                west_nofirst[k] = 1'b0;
            end
        end

        // start-up with one channel first
        if (west_prio >= 0 && west_on) begin
            west_prio_low = ready[west_prio] ? 0 : west_prio_low + 1;
            if (west_prio_low >= 32) begin
                for (int k = 0; k < CHANNELS; k++)
                    if (k != west_prio && bench_enable[k] && rst_cell_n && ready[k] !== 1'b1)
                        fail($sformatf("cell_ready[%0d] low while channel %0d is full", k, west_prio));
                note($sformatf("west: channel %0d full, the others ready (%b)", west_prio, ready));
                west_prio      = -1;
                west_prio_done = 1'b1;
            end
        end

        chosen = -1;
        options.delete();
        ready_options.delete();
        if (west_on && !chance(west_idle_pct)) begin
            for (int k = 0; k < CHANNELS; k++)
                if (west_can_offer(k) && (west_prio < 0 || k == west_prio)) begin
                    options.push_back(k);
                    if (ready[k] === 1'b1)
                        ready_options.push_back(k);
                end
            if (ready_options.size() > 0 && !chance(west_blind_pct))
                chosen = ready_options[rnd() % ready_options.size()];
            else if (options.size() > 0)
                chosen = options[rnd() % options.size()];
        end

        // An idle cycle may offer a word on channel number CHANNELS, which has no ready bit
        // and must never be taken.
        if (chosen < 0) begin
            cell_valid = west_on && CHANNELS < 4 && chance(5);
            cell_chan  = cell_valid ? 2'(CHANNELS) : 2'(rnd());
            cell_type  = rnd();
            cell_first = rnd();
            cell_data  = rnd();
        end else begin
            entry      = cells[chosen][west_ptr[chosen]];
            cell_valid = 1'b1;
            cell_chan  = chosen[1:0];
            cell_first = entry[30];
            cell_type  = entry[29:28];
            cell_data  = entry[27:0];
            if (ready[chosen] === 1'b1) begin
                west_since_first[chosen]++;
                if (west_sf_next[chosen] < cell_sf_start[chosen].size() &&
                    west_ptr[chosen] == cell_sf_start[chosen][west_sf_next[chosen]]) begin
                    west_seq[chosen].push_back(west_sf_next[chosen]);
                    west_sf_next[chosen]++;
                    west_since_first[chosen] = 0;
                end
                west_ptr[chosen]++;
                west_count[chosen]++;
                if (west_ptr[chosen] >= cells[chosen].size() && west_wrap) begin
                    west_ptr[chosen]     = 0;
                    west_sf_next[chosen] = 0;
                end
            end
        end
    end

    // =========================================================================
    // IFFT stand-in: carriers in, samples out
    // =========================================================================

    typedef enum int {CAR_SEQ, CAR_CONT, CAR_WAIT, CAR_LOOSE} carrier_mode_t;

    carrier_mode_t car_mode     [CHANNELS];
    int            car_seq      [CHANNELS];
    int            car_off      [CHANNELS];
    longint        car_cont_end [CHANNELS];
    int            car_cand_lo  [CHANNELS];
    int            car_floor    [CHANNELS];
    logic [31:0]   car_cand     [CHANNELS];
    longint        car_count    [CHANNELS];
    int            car_ready_pct[CHANNELS];
    bit            car_hold     [CHANNELS];
    real           car_tokens   [CHANNELS];
    real           car_rate     [CHANNELS];
    bit            car_pace     = 1'b0;
    longint        ring_reset_cycle = -1;

    function automatic int car_sf_length(int k, int j);
        if (j + 1 < car_sf_start[k].size())
            return car_sf_start[k][j + 1] - car_sf_start[k][j];
        return carriers[k].size() - car_sf_start[k][j];
    endfunction

    // File superframe behind west_seq entry s. A running mapper starts the next superframe's P1
    // before that superframe's first cell arrives, even past the end of the file; those P1 carriers
    // are the same in every superframe of one configuration, so the last one stands in for them.
    function automatic int car_superframe(int k, int s, output bit p1_only);
        p1_only = 1'b0;
        if (s < west_seq[k].size())
            return west_seq[k][s];
        p1_only = 1'b1;
        if (s == 0)
            return 0;
        if (s - 1 < west_seq[k].size() && west_seq[k][s - 1] + 1 < car_sf_start[k].size())
            return west_seq[k][s - 1] + 1;
        if (s - 1 < west_seq[k].size())
            return west_seq[k][s - 1];
        return -1;
    endfunction

    function automatic void carrier_mismatch(int k, logic [31:0] data, logic [31:0] expected, int j, int offset,
                                             string what);
        mismatch($sformatf("%s: channel %0d carrier %0d of superframe %0d is 0x%08h, expected 0x%08h (marker %0d, I %0d, Q %0d)",
                       what, k, offset, j, data, expected, expected[31:30], $signed(expected[14:0]),
                       $signed(expected[29:15])));
    endfunction

    function automatic void carrier_taken(int k, logic [31:0] data);
        int          j;
        int          index;
        logic [31:0] expected;
        int          remaining;
        int          first;
        bit          same;
        bit          p1_only;
        car_count[k]++;

        if (car_mode[k] == CAR_CONT && samp_cycle > car_cont_end[k])
            car_mode[k] = CAR_WAIT;

        // after a cell alignment error the old superframe may go on until the new one starts
        if (car_mode[k] == CAR_LOOSE && car_seq[k] >= 0) begin
            j = car_superframe(k, car_seq[k], p1_only);
            if (j >= 0 && car_off[k] >= car_sf_length(k, j)) begin
                car_seq[k]++;
                car_off[k] = 0;
                j = car_superframe(k, car_seq[k], p1_only);
            end
            index = j >= 0 ? car_sf_start[k][j] + car_off[k] : 0;
            if (j >= 0 && index < carriers[k].size() && carriers[k][index][31:0] === data) begin
                car_off[k]++;
                return;
            end
            car_mode[k]  = CAR_WAIT;
            car_floor[k] = car_seq[k] + 1 < west_seq[k].size() ? car_seq[k] + 1 : west_seq[k].size();
            if (verbose > 0)
                note($sformatf("carriers: channel %0d leaves superframe %0d at carrier %0d", k, j, car_off[k]));
        end

        if (car_mode[k] == CAR_WAIT) begin
            // restart candidates
            car_cand_lo[k] = car_floor[k] < west_seq[k].size() ? car_floor[k] : west_seq[k].size();
            car_cand[k]    = '0;
            for (int s = car_cand_lo[k]; s < west_seq[k].size() && s < car_cand_lo[k] + 32; s++)
                car_cand[k][s - car_cand_lo[k]] = 1'b1;
            car_off[k]  = 0;
            car_mode[k] = CAR_SEQ;
            car_seq[k]  = -1;
            if (car_cand[k] == '0)
                fail($sformatf("channel %0d sends carrier 0x%08h after a ring reset before any new first cell (superframe entry %0d, first cells sent %0d)",
                               k, data, car_floor[k], west_seq[k].size()));
        end

        if (car_seq[k] < 0) begin
            // Candidates stay open until the carriers tell them apart. The source repeats its file,
            // so candidates of the same file superframe are equivalent and the earliest is taken.
            remaining = 0;
            first     = -1;
            same      = 1'b1;
            for (int i = 0; i < 32; i++)
                if (car_cand[k][i]) begin
                    j     = west_seq[k][car_cand_lo[k] + i];
                    index = car_sf_start[k][j] + car_off[k];
                    if (car_off[k] >= car_sf_length(k, j) || carriers[k][index][31:0] !== data)
                        car_cand[k][i] = 1'b0;
                    else begin
                        remaining++;
                        if (first < 0)
                            first = i;
                        else if (j != west_seq[k][car_cand_lo[k] + first])
                            same = 1'b0;
                    end
                end
            if (remaining > 1 && same)
                remaining = 1;
            if (remaining == 0)
                fail($sformatf("channel %0d carrier %0d after a ring reset is 0x%08h: stale, repeated or wrong (%0d clk_samp cycles after the reset)",
                               k, car_off[k], data, samp_cycle - ring_reset_cycle));
            car_off[k]++;
            if (remaining == 1) begin
                car_seq[k] = car_cand_lo[k] + first;
                if (verbose > 0)
                    note($sformatf("carriers: channel %0d restarted on superframe %0d", k, west_seq[k][car_seq[k]]));
            end
            return;
        end

        j = car_superframe(k, car_seq[k], p1_only);
        if (j >= 0 && car_off[k] >= car_sf_length(k, j)) begin
            car_seq[k]++;
            car_off[k] = 0;
            j = car_superframe(k, car_seq[k], p1_only);
        end
        if (j < 0 || (p1_only && car_off[k] >= car_common[k]))
            fail($sformatf("channel %0d sends carrier %0d of a superframe whose first cell was never sent", k,
                           car_off[k]));
        index = car_sf_start[k][j] + car_off[k];
        if (index >= carriers[k].size())
            fail($sformatf("channel %0d sends more carriers than carriers_%0d.hex holds", k, k));
        expected = carriers[k][index][31:0];
        if (data !== expected) begin
            if (car_mode[k] == CAR_CONT)
                carrier_mismatch(k, data, expected, j, car_off[k], "carrier right after a ring reset");
            else
                carrier_mismatch(k, data, expected, j, car_off[k], "carrier");
        end
        car_off[k]++;
    endfunction

    int     smp_ptr       [CHANNELS];
    int     smp_sf_next   [CHANNELS];
    bit     smp_hold      [CHANNELS];
    bit     smp_nofirst   [CHANNELS];
    bit     smp_jump      [CHANNELS];
    int     smp_seq       [QUEUE_ROWS][$];
    longint smp_count     [CHANNELS];
    int     ch_pending    [CHANNELS];
    bit     smp_on        = 1'b0;
    int     smp_idle_pct  = 20;
    int     smp_blind_pct = 10;
    int     smp_prio      = -1;
    int     smp_prio_low  = 0;
    bit     smp_prio_done = 1'b0;

    function automatic void smp_do_jump(int k);
        int last;
        int target;
        last   = smp_sf_next[k] - 1;
        target = (last + 1) % complete_superframes(smp_sf_start[k].size());
        smp_ptr[k]     = smp_sf_start[k][target];
        smp_sf_next[k] = target;
        ch_pending[k]  = smp_seq[k].size();
        if (verbose > 0)
            note($sformatf("IFFT: channel %0d resumes at superframe %0d", k, target));
    endfunction

    function automatic bit smp_can_offer(int k);
        if (smp_hold[k] || smp_ptr[k] >= samples[k].size())
            return 1'b0;
        if (smp_nofirst[k] && samples[k][smp_ptr[k]][33])
            return 1'b0;
        return 1'b1;
    endfunction

    always @(negedge clk_samp) if (!test_manual) begin : ifft_standin
        logic [CHANNELS-1:0] ready;
        logic [CHANNELS-1:0] car_ready_next;
        int                  chosen;
        int                  options [$];
        int                  ready_options [$];
        logic [63:0]         entry;

        // carriers: ready for the coming edge, and the word on offer now
        for (int k = 0; k < CHANNELS; k++) begin
            if (car_pace) begin
                if (car_tokens[k] < 8.0)
                    car_tokens[k] = car_tokens[k] + car_rate[k];
                car_ready_next[k] = !car_hold[k] && car_tokens[k] >= 1.0 && chance(90);
            end else begin
                car_ready_next[k] = !car_hold[k] && chance(car_ready_pct[k]);
            end
        end
        ifft_car_ready = car_ready_next;
        if (rst_samp_n && ifft_car_valid === 1'b1 && int'(ifft_car_chan) >= CHANNELS)
            fail($sformatf("carrier word 0x%08h offered on channel %0d", ifft_car_data, ifft_car_chan));
        if (rst_samp_n && ifft_car_valid === 1'b1 && car_ready_next[ifft_car_chan] === 1'b1) begin
            if (car_pace)
                car_tokens[ifft_car_chan] = car_tokens[ifft_car_chan] - 1.0;
            carrier_taken(int'(ifft_car_chan), ifft_car_data);
        end

        // samples, unless the run drives the sample bus itself
        if (!smp_direct) begin
            ready = ifft_smp_ready;
            if (rst_samp_n && (~ready & smp_off_checked) != '0)
                fail($sformatf("ifft_smp_ready %b low for a disabled channel (disabled %b)", ready, smp_off_checked));
            for (int k = 0; k < CHANNELS; k++)
                if (smp_jump[k]) begin
                    smp_do_jump(k);
                    smp_jump[k]    = 1'b0;
                    smp_nofirst[k] = 1'b0;
                end

            if (smp_prio >= 0 && smp_on) begin
                smp_prio_low = ready[smp_prio] ? 0 : smp_prio_low + 1;
                if (smp_prio_low >= 32) begin
                    for (int k = 0; k < CHANNELS; k++)
                        if (k != smp_prio && bench_enable[k] && rst_samp_n && ready[k] !== 1'b1)
                            fail($sformatf("ifft_smp_ready[%0d] low while channel %0d is full", k, smp_prio));
                    note($sformatf("IFFT: channel %0d full, the others ready (%b)", smp_prio, ready));
                    smp_prio      = -1;
                    smp_prio_done = 1'b1;
                end
            end

            chosen = -1;
            options.delete();
            ready_options.delete();
            if (smp_on && !chance(smp_idle_pct)) begin
                for (int k = 0; k < CHANNELS; k++)
                    if (smp_can_offer(k) && (smp_prio < 0 || k == smp_prio)) begin
                        options.push_back(k);
                        if (ready[k] === 1'b1)
                            ready_options.push_back(k);
                    end
                if (ready_options.size() > 0 && !chance(smp_blind_pct))
                    chosen = ready_options[rnd() % ready_options.size()];
                else if (options.size() > 0)
                    chosen = options[rnd() % options.size()];
            end

            // idle cycles may offer a word on channel number CHANNELS
            if (chosen < 0) begin
                ifft_smp_valid = smp_on && CHANNELS < 4 && chance(5);
                ifft_smp_chan  = ifft_smp_valid ? 2'(CHANNELS) : 2'(rnd());
                ifft_smp_p1    = rnd();
                ifft_smp_first = rnd();
                ifft_smp_data  = rnd();
            end else begin
                entry          = samples[chosen][smp_ptr[chosen]];
                ifft_smp_valid = 1'b1;
                ifft_smp_chan  = chosen[1:0];
                ifft_smp_first = entry[33];
                ifft_smp_p1    = entry[32];
                ifft_smp_data  = entry[31:0];
                if (ready[chosen] === 1'b1) begin
                    if (smp_sf_next[chosen] < smp_sf_start[chosen].size() &&
                        smp_ptr[chosen] == smp_sf_start[chosen][smp_sf_next[chosen]]) begin
                        smp_seq[chosen].push_back(smp_sf_next[chosen]);
                        smp_sf_next[chosen]++;
                    end
                    smp_ptr[chosen]++;
                    smp_count[chosen]++;
                end
            end
        end
    end

    // =========================================================================
    // IFFT samples of the port-level runs
    // =========================================================================

    // Each channel's stream holds {ifft_smp_first, ifft_smp_p1, data} words, sent in order.
    // Superframes are listed by the index of their first word and of their frame 0, and frames by
    // the index of their P1 (-1 where it is left out) and of their body.
    logic [33:0] direct_words     [QUEUE_ROWS][$];
    int          direct_sf_first  [QUEUE_ROWS][$];
    int          direct_sf_frame0 [QUEUE_ROWS][$];
    int          direct_p1_at     [QUEUE_ROWS][$];
    int          direct_body_at   [QUEUE_ROWS][$];
    int          direct_ptr       [CHANNELS];
    int          direct_turn      = 0;
    int          direct_ptr_strobe [CHANNELS];

    function automatic logic [31:0] sample_value();
        logic [31:0] value;
        do
            value = rnd();
        while (value == 32'd0);
        return value;
    endfunction

    // P1 symbol with or without ifft_smp_first, then body samples; returns the P1's index
    function automatic int direct_frame(int k, bit first, int body);
        int at;
        at = direct_words[k].size();
        for (int n = 0; n < 1024; n++)
            direct_words[k].push_back({first && n == 0, 1'b1, sample_value()});
        for (int n = 0; n < body; n++)
            direct_words[k].push_back({2'b00, sample_value()});
        return at;
    endfunction

    // whole superframe; frame `missing` is sent without its P1
    function automatic void direct_superframe(int k, int frames, int body, int missing);
        direct_sf_first[k].push_back(direct_words[k].size());
        direct_sf_frame0[k].push_back(direct_p1_at[k].size());
        for (int f = 0; f < frames; f++) begin
            if (f == missing) begin
                direct_p1_at[k].push_back(-1);
            end else begin
                direct_p1_at[k].push_back(direct_frame(k, f == 0, 0));
            end
            direct_body_at[k].push_back(direct_words[k].size());
            for (int n = 0; n < body; n++)
                direct_words[k].push_back({2'b00, sample_value()});
        end
    endfunction

    // The bus offers a word only for a channel whose ready bit is high, channels in turn.
    always @(negedge clk_samp) if (smp_direct) begin : direct_source
        int chosen;
        int k;
        chosen = -1;
        for (int i = 0; i < CHANNELS && chosen < 0; i++) begin
            k = (direct_turn + i) % CHANNELS;
            if (direct_ptr[k] < direct_words[k].size() && ifft_smp_ready[k] === 1'b1)
                chosen = k;
        end
        if (chosen < 0) begin
            ifft_smp_valid = 1'b0;
            ifft_smp_chan  = 2'(rnd());
            ifft_smp_p1    = rnd();
            ifft_smp_first = rnd();
            ifft_smp_data  = rnd();
        end else begin
            ifft_smp_valid = 1'b1;
            ifft_smp_chan  = chosen[1:0];
            {ifft_smp_first, ifft_smp_p1, ifft_smp_data} = direct_words[chosen][direct_ptr[chosen]];
            direct_ptr[chosen]++;
            direct_turn = chosen + 1;
        end
    end

    always @(posedge sfn_strobe)
        for (int k = 0; k < CHANNELS; k++)
            direct_ptr_strobe[k] = direct_ptr[k];

    // -------------------------------------------------------------------------
    // Expected east samples
    // -------------------------------------------------------------------------

    // What a channel sends in each east period: a stream superframe, all noise, or nothing
    // checked. Noise may also start at a given position of a played superframe.
    localparam int PLAY_NONE  = -1;
    localparam int PLAY_NOISE = -2;

    int          direct_plan       [QUEUE_ROWS][$];
    int          direct_plan_noise [QUEUE_ROWS][$];
    int          direct_play       [CHANNELS];
    int          direct_noise_from [CHANNELS];
    int          direct_frames     [CHANNELS];
    int          direct_frame_len  [CHANNELS];
    logic [15:0] direct_gain       [CHANNELS];
    bit          direct_noise_check = 1'b0;
    string       direct_rule        = "";
    longint      direct_checked     = 0;

    int          ln_table   [512];
    int          sine_table [512];
    int          rotation_cos [1024];
    int          rotation_sin [1024];
    logic [30:0] noise_u    [CHANNELS];
    logic [22:0] noise_v    [CHANNELS];

    // Tables from their formulas. Both floors and rounds lie far from an integer or a half.
    function automatic void direct_tables();
        real pi;
        real angle;
        pi = 3.14159265358979323846;
        for (int i = 0; i < 512; i++) begin
            ln_table[i]   = int'($floor(64.0 * $sqrt(-2.0 * $ln((i + 0.5) / 512.0))));
            sine_table[i] = int'($floor(128.0 * $sin(2.0 * pi * (i + 0.5) / 512.0)));
        end
        for (int p = 0; p < 1024; p++) begin
            angle = 2.0 * pi * p / 1024.0;
            rotation_cos[p] = (p == 256 || p == 768) ? 0 : int'($floor(32767.0 * $cos(angle) + 0.5));
            rotation_sin[p] = (p == 0 || p == 512) ? 0 : int'($floor(32767.0 * $sin(angle) + 0.5));
        end
    endfunction

    function automatic void noise_seed(int k);
        noise_u[k] = 31'h2AAAAAAA ^ 31'(k);
        noise_v[k] = 23'h5A5A5A ^ 23'(k << 8);
    endfunction

    function automatic logic [31:0] noise_next(int k);
        int          u;
        int          v;
        longint      n1;
        longint      n2;
        logic [15:0] real_part;
        logic [15:0] imaginary_part;
        for (int i = 0; i < 9; i++) begin
            noise_u[k] = {noise_u[k][29:0], noise_u[k][30] ^ noise_u[k][27]};
            noise_v[k] = {noise_v[k][21:0], noise_v[k][22] ^ noise_v[k][17]};
        end
        u  = int'(noise_u[k][8:0]);
        v  = int'(noise_v[k][8:0]);
        n1 = longint'(ln_table[u] * sine_table[(v + 128) % 512]) * longint'(direct_gain[k]);
        n2 = longint'(ln_table[u] * sine_table[v]) * longint'(direct_gain[k]);
        real_part      = 16'(n1 >>> 16);
        imaginary_part = 16'(n2 >>> 16);
        return {imaginary_part, real_part};
    endfunction

    function automatic logic [31:0] rotate(logic [31:0] word, int phase);
        longint real_part;
        longint imaginary_part;
        longint rotated [2];
        real_part      = longint'($signed(word[15:0]));
        imaginary_part = longint'($signed(word[31:16]));
        rotated[0] = (real_part * rotation_cos[phase] - imaginary_part * rotation_sin[phase] + 16384) >>> 15;
        rotated[1] = (real_part * rotation_sin[phase] + imaginary_part * rotation_cos[phase] + 16384) >>> 15;
        for (int i = 0; i < 2; i++)
            rotated[i] = rotated[i] > 32767 ? 32767 : (rotated[i] < -32768 ? -32768 : rotated[i]);
        return {16'(rotated[1]), 16'(rotated[0])};
    endfunction

    // Expected P1 or body sample at a position of stream superframe s; returns KIND_NOISE past
    // the channel's schedule.
    function automatic int direct_expected(int k, int s, int pos, output logic [31:0] expected, output string what);
        int frame_span;
        int frame;
        int offset;
        int index;
        int at;
        frame_span = 2048 + direct_frame_len[k];
        frame      = pos / frame_span;
        offset     = pos % frame_span;
        expected   = 32'd0;
        what       = "";
        if (frame >= direct_frames[k])
            return KIND_NOISE;
        index = direct_sf_frame0[k][s] + frame;
        if (offset >= 2048) begin
            expected = direct_words[k][direct_body_at[k][index] + offset - 2048][31:0];
            what     = $sformatf("body sample %0d of frame %0d", offset - 2048, frame);
            return KIND_BODY;
        end
        at = direct_p1_at[k][index];
        if (at < 0)
            fail($sformatf("bench plan: channel %0d has no P1 for frame %0d of superframe %0d", k, frame, s));
        if (offset < 542)
            expected = rotate(direct_words[k][at + offset][31:0], offset);
        else if (offset < 1566)
            expected = direct_words[k][at + offset - 542][31:0];
        else
            expected = rotate(direct_words[k][at + offset - 1024][31:0], offset - 1024);
        what = $sformatf("P1 sample %0d of frame %0d", offset, frame);
        return KIND_P1;
    endfunction

    function automatic void direct_period();
        for (int k = 0; k < CHANNELS; k++) begin
            direct_play[k]       = PLAY_NONE;
            direct_noise_from[k] = 1 << 30;
            if (direct_plan[k].size() > 0) begin
                direct_play[k]       = direct_plan[k].pop_front();
                direct_noise_from[k] = direct_plan_noise[k].pop_front();
            end
        end
    endfunction

    function automatic void direct_east(int k, int pos, logic [31:0] got);
        logic [31:0] expected;
        string       what;
        int          kind;
        if (direct_play[k] == PLAY_NONE)
            return;
        if (direct_play[k] == PLAY_NOISE || pos >= direct_noise_from[k])
            kind = KIND_NOISE;
        else
            kind = direct_expected(k, direct_play[k], pos, expected, what);
        if (kind == KIND_NOISE) begin
            if (!direct_noise_check)
                return;
            expected = noise_next(k);
            what     = "noise sample";
        end
        direct_checked++;
        if (got !== expected)
            mismatch($sformatf("channel %0d sends 0x%08h at position %0d, expected 0x%08h (%s of superframe %0d): %s",
                               k, got, pos, expected, what, direct_play[k], direct_rule));
    endfunction

    // =========================================================================
    // East monitor
    // =========================================================================

    typedef enum int {EAST_IDLE, EAST_RUN, EAST_STOP} east_state_t;
    typedef enum int {CH_OFF, CH_RUN, CH_TRANS, CH_DROP, CH_OUT} channel_mode_t;

    east_state_t   east_state       = EAST_IDLE;
    string         idle_rule        = "";
    channel_mode_t ch_mode          [CHANNELS];
    int            ch_seq           [CHANNELS];
    longint        ch_trans_end     [CHANNELS];
    int            noise_index      [CHANNELS];
    logic [CHANNELS-1:0] samp_enable = '0;
    int            east_pos         = 0;
    longint        east_samples     = 0;
    longint        east_starts      = 0;
    longint        last_valid_cycle = -1;
    longint        stop_end_cycle   = 0;
    bit            start_armed      = 1'b0;
    longint        strobe_cycle     = -1000;
    int            latency_worst    = -1;
    int            interval_min     = 1 << 30;
    int            interval_max     = 0;

    function automatic logic [31:0] east_expected(int k, int s, int pos, output int kind);
        int m;
        if (s >= smp_seq[k].size())
            fail($sformatf("channel %0d plays superframe entry %0d, but only %0d first samples were sent", k, s,
                           smp_seq[k].size()));
        m    = smp_seq[k][s];
        kind = schedule_kind(config_set_of(m), k, pos);
        if (kind == KIND_NOISE) begin
            if (noise_index[k] >= noise_seq[k].size())
                fail($sformatf("case too short: channel %0d needs noise value %0d", k, noise_index[k]));
            return noise_seq[k][noise_index[k]];
        end
        if (m * sf_period + pos >= easts[k].size())
            fail($sformatf("case too short: east_%0d.hex has no sample %0d of superframe %0d", k, pos, m));
        return easts[k][m * sf_period + pos][31:0];
    endfunction

    function automatic string kind_name(int kind);
        return kind == KIND_P1 ? "P1" : (kind == KIND_BODY ? "body" : "noise");
    endfunction

    function automatic void east_channel(int k, logic [31:0] got);
        logic [31:0] expected;
        int          kind;
        if (ch_mode[k] == CH_TRANS && samp_cycle > ch_trans_end[k])
            ch_mode[k] = CH_OUT;
        case (ch_mode[k])
            CH_OFF: begin
                if (got !== 32'd0)
                    fail($sformatf("disabled channel %0d sends 0x%08h", k, got));
            end
            CH_RUN: begin
                expected = east_expected(k, ch_seq[k], east_pos, kind);
                if (got !== expected)
                    mismatch($sformatf("channel %0d east sample %0d (%s) of superframe %0d is 0x%08h, expected 0x%08h",
                                       k, east_pos, kind_name(kind), smp_seq[k][ch_seq[k]], got, expected));
                if (kind == KIND_NOISE)
                    noise_index[k]++;
            end
            CH_TRANS: begin
                expected = east_expected(k, ch_seq[k], east_pos, kind);
                if (got === expected) begin
                    if (kind == KIND_NOISE)
                        noise_index[k]++;
                end else if (got !== 32'd0) begin
                    fail($sformatf("channel %0d east sample %0d going out of step is 0x%08h, expected 0x%08h or 0",
                                   k, east_pos, got, expected));
                end
            end
            // Disabled while running: samples go on until the first 0, which was prepared a slot
            // earlier, so a noise sample lost there has still stepped the shift registers.
            CH_DROP: begin
                expected = east_expected(k, ch_seq[k], east_pos, kind);
                if (got === expected && samp_cycle <= ch_trans_end[k]) begin
                    if (kind == KIND_NOISE)
                        noise_index[k]++;
                end else if (got === 32'd0) begin
                    if (kind == KIND_NOISE)
                        noise_index[k]++;
                    ch_mode[k] = CH_OUT;
                    note($sformatf("east: channel %0d stops at %s sample %0d", k, kind_name(kind), east_pos));
                end else begin
                    fail($sformatf("disabled channel %0d sends 0x%08h at %s sample %0d, expected 0x%08h before the disable, then 0",
                                   k, got, kind_name(kind), east_pos, expected));
                end
            end
            CH_OUT: begin
                if (got !== 32'd0) begin
                    if (east_pos != 0)
                        fail($sformatf("out-of-step channel %0d sends 0x%08h at position %0d", k, got, east_pos));
                    expected = east_expected(k, ch_pending[k], 0, kind);
                    if (got !== expected)
                        fail($sformatf("channel %0d rejoins with 0x%08h, expected first sample 0x%08h of superframe %0d",
                                       k, got, expected, smp_seq[k][ch_pending[k]]));
                    ch_mode[k] = CH_RUN;
                    ch_seq[k]  = ch_pending[k];
                    note($sformatf("east: channel %0d rejoins on superframe %0d", k, smp_seq[k][ch_seq[k]]));
                end
            end
        endcase
    endfunction

    always @(negedge clk_samp) begin : east_monitor
        longint interval;

        if (east_state == EAST_RUN && last_valid_cycle >= 0 && samp_cycle - last_valid_cycle > SLOT_CYCLES)
            fail($sformatf("up_valid missing: %0d cycles since the last sample while running",
                           samp_cycle - last_valid_cycle));
        if (east_state == EAST_STOP && samp_cycle > stop_end_cycle && samp_cycle - last_valid_cycle > SLOT_CYCLES) begin
            east_state = EAST_IDLE;
            for (int k = 0; k < CHANNELS; k++)
                ch_mode[k] = CH_OUT;
            if (verbose > 0)
                note("east: output stopped");
        end

        if (up_valid === 1'b1 && chain_data)
            chain_valid = 1'b1;
        if (up_valid === 1'b1 && rst_samp_n && !chain_data) begin
            interval = (last_valid_cycle >= 0) ? samp_cycle - last_valid_cycle : -1;
            case (east_state)
                EAST_IDLE: begin
                    int latency;
                    if (!start_armed)
                        fail({"up_valid rises without a valid strobe", idle_rule});
                    if (interval >= 0 && interval < SLOT_CYCLES)
                        fail($sformatf("restart shortens an output interval to %0d cycles", interval));
                    latency = int'(samp_cycle - strobe_cycle);
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("SFN latency %0d clk_samp cycles, limit %0d", latency, LATENCY_LIMIT));
                    if (latency > latency_worst)
                        latency_worst = latency;
                    note($sformatf("east: superframe starts %0d cycles after the strobe", latency));
                    east_state  = EAST_RUN;
                    east_pos    = 0;
                    start_armed = 1'b0;
                    for (int k = 0; k < CHANNELS; k++) begin
                        if (samp_enable[k]) begin
                            ch_mode[k] = CH_RUN;
                            ch_seq[k]  = ch_pending[k];
                        end else begin
                            ch_mode[k] = CH_OFF;
                        end
                    end
                    east_starts++;
                end
                default: begin
                    if (interval != SLOT_CYCLES)
                        fail($sformatf("output interval of %0d cycles while running", interval));
                    if (interval < interval_min) interval_min = int'(interval);
                    if (interval > interval_max) interval_max = int'(interval);
                    if (east_state == EAST_STOP && samp_cycle > stop_end_cycle)
                        fail("output goes on after the strobe error or reset");
                    east_pos++;
                    if (east_pos == sf_period) begin
                        east_pos = 0;
                        for (int k = 0; k < CHANNELS; k++)
                            if (ch_mode[k] == CH_RUN || ch_mode[k] == CH_TRANS || ch_mode[k] == CH_DROP)
                                ch_seq[k]++;
                    end
                end
            endcase
            if (east_direct) begin
                if (east_pos == 0)
                    direct_period();
                for (int k = 0; k < CHANNELS; k++)
                    direct_east(k, east_pos, up_data[32*k +: 32]);
            end else begin
                for (int k = 0; k < CHANNELS; k++)
                    east_channel(k, up_data[32*k +: 32]);
            end
            last_valid_cycle = samp_cycle;
            east_samples++;
        end
    end

    // =========================================================================
    // SFN strobe
    // =========================================================================

    real    strobe_hold_ns   = 30.0;
    real    strobe_offset    = 0.0;
    longint base_cycle       = 0;
    real    base_frac        = 0.0;
    bit     boundary_strobes = 1'b0;
    int     boundary_next    = 1;
    real    boundary_shift   [$];

    always @(posedge sfn_strobe) begin
        #(strobe_hold_ns);
        sfn_strobe = 1'b0;
    end

    task automatic strobe_pulse();
        strobe_hold_ns = samp_period_ns * (2.2 + (rnd() % 300) / 100.0);
        sfn_strobe     = 1'b1;
        strobe_cycle   = samp_cycle;
        if (verbose > 0)
            note($sformatf("strobe at cycle %0d", samp_cycle));
    endtask

    // Raises the strobe at offset (ns) after rising edge number cycle, normalised into one period.
    task automatic strobe_at(input longint cycle, input real offset);
        while (offset < 0.0) begin
            offset += samp_period_ns;
            cycle--;
        end
        while (offset >= samp_period_ns) begin
            offset -= samp_period_ns;
            cycle++;
        end
        if (offset < STROBE_EDGE_NS) offset = STROBE_EDGE_NS;
        if (offset > samp_period_ns - STROBE_EDGE_NS) offset = samp_period_ns - STROBE_EDGE_NS;
        while (sfn_strobe)
            @(negedge clk_samp);
        if (samp_cycle >= cycle)
            fail($sformatf("strobe for cycle %0d scheduled too late (now %0d)", cycle, samp_cycle));
        wait (samp_cycle == cycle);
        #(offset);
        strobe_offset = offset;
        strobe_pulse();
    endtask

    // strobes at the superframe boundaries, shifted by less than a cycle, absorbed by the design
    always @(negedge clk_samp) begin : boundary_strober
        longint nominal;
        real    shift;
        if (boundary_strobes && east_state == EAST_RUN) begin
            nominal = base_cycle + longint'(boundary_next) * sf_period * SLOT_CYCLES;
            if (samp_cycle >= nominal - 4) begin
                if (boundary_shift.size() > 0)
                    shift = boundary_shift.pop_front();
                else
                    shift = samp_period_ns * (rnd_range(-60, 60) / 100.0);
                note($sformatf("boundary strobe %0d, shifted %0.2f ns", boundary_next, shift));
                strobe_at(nominal, base_frac + shift);
                boundary_next++;
            end
        end
    end

    // =========================================================================
    // Sequencing helpers
    // =========================================================================

    task automatic samp_cycles(input int count);
        repeat (count) @(negedge clk_samp);
    endtask

    task automatic wait_samples(input longint count);
        longint target;
        longint limit;
        target = east_samples + count;
        limit  = samp_cycle + (count + 4) * SLOT_CYCLES + 100;
        while (east_samples < target) begin
            @(negedge clk_samp);
            if (samp_cycle > limit)
                fail($sformatf("east samples stop (%0d of %0d)", east_samples - target + count, count));
        end
    endtask

    task automatic wait_carriers(input int k, input longint count);
        longint limit;
        limit = samp_cycle + 10 * count + 5000;
        while (car_count[k] < count) begin
            @(negedge clk_samp);
            if (samp_cycle > limit)
                fail($sformatf("channel %0d carriers stop at %0d of %0d", k, car_count[k], count));
        end
    endtask

    task automatic wait_primed(input logic [CHANNELS-1:0] mask, input string what);
        logic [31:0] status;
        longint      limit;
        limit = samp_cycle + 400000;
        forever begin
            read_status(status);
            if ((status[7:4] & mask) == mask && status[3:2] != 2'd2)
                break;
            if (samp_cycle > limit)
                fail($sformatf("channels %b never primed (%s), STATUS 0x%08h", mask, what, status));
            samp_cycles(20);
        end
        if (verbose > 0)
            note($sformatf("primed (%s), STATUS 0x%08h", what, status));
    endtask

    // Starts a superframe with a strobe at slot phase `phase` (cycle count modulo 12), just before
    // (side 0) or just after (side 1) a rising edge of clk_samp.
    task automatic start_superframe(input int phase, input int side, input bit with_boundaries);
        longint cycle;
        longint starts;
        longint limit;
        real    offset;
        cycle  = samp_cycle + 24;
        cycle  = cycle + (phase - int'(cycle % SLOT_CYCLES) + SLOT_CYCLES) % SLOT_CYCLES;
        if (side == 0) begin
            cycle  = cycle - 1;
            offset = samp_period_ns - STROBE_EDGE_NS * 2;
        end else begin
            offset = STROBE_EDGE_NS * 2;
        end
        starts = east_starts;
        start_armed   = 1'b1;
        samp_enable   = bench_enable;
        boundary_next = 1;
        strobe_at(cycle, offset);
        base_cycle = strobe_cycle;
        base_frac  = strobe_offset;
        limit = samp_cycle + 40;
        while (east_starts == starts) begin
            @(negedge clk_samp);
            if (samp_cycle > limit)
                fail("no output after the first strobe");
        end
        boundary_strobes = with_boundaries;
    endtask

    // strobe outside the window
    task automatic strobe_error_at(input longint cycle, input real offset, input string what);
        logic [31:0] status;
        boundary_strobes = 1'b0;
        start_armed      = 1'b0;
        strobe_at(cycle, offset);
        for (int k = 0; k < CHANNELS; k++)
            smp_nofirst[k] = 1'b1;
        east_state     = EAST_STOP;
        stop_end_cycle = strobe_cycle + 16;
        note($sformatf("strobe error: %s", what));
        samp_cycles(40);
        if (east_state != EAST_IDLE)
            fail($sformatf("output does not stop after %s", what));
        apb_expect(REG_ERROR, 32'hFFFF, 32'h1, what);
        read_status(status);
        if (status[3:2] == 2'd2)
            fail($sformatf("STATUS still shows the scheduler running after %s (0x%08h)", what, status));
        clear_errors(32'h1);
        for (int k = 0; k < CHANNELS; k++)
            if (smp_sf_start[k].size() > 0)
                smp_jump[k] = 1'b1;
    endtask

    // strobe before priming
    task automatic strobe_before_primed(input string what);
        logic [31:0] status;
        read_status(status);
        if ((status[7:4] & bench_enable) == bench_enable)
            fail($sformatf("channels already primed before the early strobe (%s)", what));
        start_armed = 1'b0;
        strobe_at(samp_cycle + 3, samp_period_ns / 2.0);
        samp_cycles(40);
        apb_expect(REG_ERROR, 32'hFFFF, 32'h2, {"early-strobe flag after ", what});
        clear_errors(32'h2);
        if (east_state != EAST_IDLE)
            fail("output started on a strobe before priming");
    endtask

    // ring reset bookkeeping
    task automatic ring_reset_begin(input bit samp);
        ring_reset_cycle = samp_cycle;
        for (int k = 0; k < CHANNELS; k++) begin
            west_nofirst[k] = 1'b1;
            smp_nofirst[k]  = 1'b1;
            // Superframes sent after the one in progress may restart the carriers, and that one too
            // while its first cell can still wait in the cell FIFO (rst_samp_n keeps the FIFO).
            if (car_seq[k] >= 0) begin
                car_floor[k] = car_off[k] <= car_common[k] ? car_seq[k] : car_seq[k] + 1;
                if (car_floor[k] > west_seq[k].size())
                    car_floor[k] = west_seq[k].size();
            end
            // words already on their way may still arrive for a few cycles, also from a restart
            // whose superframe is not settled yet
            if (car_mode[k] != CAR_WAIT) begin
                car_mode[k]     = CAR_CONT;
                car_cont_end[k] = samp_cycle + 16;
            end
        end
        if (samp) begin
            start_armed      = 1'b0;
            boundary_strobes = 1'b0;
            if (east_state == EAST_RUN) begin
                east_state     = EAST_STOP;
                stop_end_cycle = samp_cycle + 5;
            end
        end else begin
            for (int k = 0; k < CHANNELS; k++)
                if (ch_mode[k] == CH_RUN) begin
                    ch_mode[k]      = CH_TRANS;
                    ch_trans_end[k] = samp_cycle + 40;
                end
        end
    endtask

    task automatic sources_resume(input bit samp_reset, input bit cells_kept);
        for (int k = 0; k < CHANNELS; k++) begin
            if (samp_reset)
                noise_index[k] = 0;
            if (cell_sf_start[k].size() > 0) begin
                west_keep[k]   = cells_kept;
                west_resume[k] = 1'b1;
            end
            if (!smp_hold[k] && smp_sf_start[k].size() > 0)
                smp_jump[k] = 1'b1;
        end
        samp_cycles(4);
    endtask

    task automatic pulse_resets(input bit cell_side, input bit samp_side, input bit apb_side, input real length_ns);
        if (cell_side || samp_side)
            ring_reset_begin(samp_side);
        if (cell_side) rst_cell_n = 1'b0;
        if (samp_side) rst_samp_n = 1'b0;
        if (apb_side)  presetn    = 1'b0;
        if (verbose > 0)
            note($sformatf("reset%s%s%s for %0.1f ns", cell_side ? " rst_cell_n" : "", samp_side ? " rst_samp_n" : "",
                           apb_side ? " presetn" : "", length_ns));
        #(length_ns);
        if (cell_side) rst_cell_n = 1'b1;
        if (samp_side) rst_samp_n = 1'b1;
        if (apb_side)  presetn    = 1'b1;
    endtask

    task automatic wait_rejoined(input logic [CHANNELS-1:0] mask, input string what);
        longint limit;
        bit     all;
        limit = samp_cycle + longint'(sf_period) * SLOT_CYCLES * 3 + 2000;
        forever begin
            all = 1'b1;
            for (int k = 0; k < CHANNELS; k++)
                if (mask[k] && ch_mode[k] != CH_RUN)
                    all = 1'b0;
            if (all && east_state == EAST_RUN)
                break;
            if (samp_cycle > limit)
                fail($sformatf("channels %b never rejoin (%s)", mask, what));
            @(negedge clk_samp);
        end
    endtask

    // Issues an access from the first pclk cycle after a fast-domain reset; while STATUS still shows
    // the domain in reset it may end with apb_pslverr, then it must be served.
    task automatic access_after_fast_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                           input logic [31:0] expected, input string what);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        for (int attempt = 0; attempt < 16; attempt++) begin
            apb_transfer(write, address, data, rdata, error, waits);
            if (!error) begin
                if (!write && rdata !== expected)
                    fail($sformatf("%s: first read after the reset gives 0x%08h, expected 0x%08h", what, rdata, expected));
                return;
            end
        end
        fail($sformatf("%s: accesses still end with apb_pslverr 16 transfers after the reset", what));
    endtask

    function automatic int scratch_word(int k);
        return table_known[k][TABLE_WORDS - 1] ? -1 : TABLE_WORDS - 1;
    endfunction

    task automatic check_table_word(input int k, input int word, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_write(channel_reg(k, OFS_TABLE_ADDR), word);
        apb_read(channel_reg(k, OFS_TABLE_DATA), data);
        if (data !== expected)
            fail($sformatf("%s: channel %0d table word %0d reads 0x%08h, expected 0x%08h", what, k, word, data, expected));
    endtask

    task automatic wait_carrier_flow(input int count, input string what);
        longint start_count [CHANNELS];
        longint limit;
        bit     flowing;
        for (int k = 0; k < CHANNELS; k++)
            start_count[k] = car_count[k];
        limit = samp_cycle + 30000;
        forever begin
            flowing = 1'b1;
            for (int k = 0; k < CHANNELS; k++)
                if (bench_enable[k] && car_count[k] < start_count[k] + count && west_ptr[k] < cells[k].size())
                    flowing = 1'b0;
            if (flowing)
                break;
            if (samp_cycle > limit)
                fail($sformatf("carriers do not flow again (%s)", what));
            @(negedge clk_samp);
        end
    endtask

    // Resets one fast domain while carriers stream, at sub-cycle steps across one clock period,
    // so that every phase of the ring pointer crossing is hit.
    task automatic ring_reset_sweep(input bit samp_side, input int points);
        real period;
        period = samp_side ? samp_period_ns : 10.0;
        for (int i = 0; i < points; i++) begin
            wait_carrier_flow(64, "before a ring reset");
            if (samp_side)
                @(posedge clk_samp);
            else
                @(posedge clk_cell);
            #(i * period / points + 0.01);
            pulse_resets(!samp_side, samp_side, 1'b0, RESET_MIN_NS);
            access_after_fast_reset(1'b1, REG_CFG_LOAD, 1, 0, samp_side ? "rst_samp_n on the ring" : "rst_cell_n on the ring");
            wait_load_done("after a ring reset");
            sources_resume(samp_side, samp_side);
        end
        wait_carrier_flow(64, "after the ring reset sweep");
    endtask

    // =========================================================================
    // Run start and end
    // =========================================================================

    task automatic traffic_defaults();
        for (int k = 0; k < CHANNELS; k++) begin
            car_ready_pct[k] = 70;
            car_hold[k]      = 1'b0;
            west_limit[k]    = 1 << 30;
        end
        west_idle_pct  = 20;
        west_blind_pct = 15;
        smp_idle_pct   = 20;
        smp_blind_pct  = 10;
    endtask

    // Releases the resets held from time 0, at reset_ns exactly or spread over 30 ns after it.
    task automatic bring_up(input real reset_ns, input bit spread);
        #(reset_ns);
        $asserton;
        if (spread) begin
            fork
                begin #(rnd_range(0, 30)); rst_cell_n = 1'b1; end
                begin #(rnd_range(0, 30)); rst_samp_n = 1'b1; end
                begin #(rnd_range(0, 30)); presetn    = 1'b1; end
            join
        end else begin
            rst_cell_n = 1'b1;
            rst_samp_n = 1'b1;
            presetn    = 1'b1;
        end
        repeat (4) @(negedge pclk);
    endtask

    task automatic traffic_on();
        west_on = 1'b1;
        smp_on  = 1'b1;
    endtask

    task automatic finish_run(input logic [31:0] error_expected, input bit running);
        logic [31:0] data;
        longint      minimum;
        apb_expect(REG_ERROR, 32'hFFFF, error_expected, "ERROR at the end of the run");
        if (running) begin
            read_status(data);
            if (data[3:2] != 2'd2)
                fail($sformatf("STATUS does not show the scheduler running at the end (0x%08h)", data));
            if ((data[11:8] & bench_enable) != bench_enable)
                fail($sformatf("STATUS does not show every enabled mapper running (0x%08h)", data));
        end
        for (int k = 0; k < CHANNELS; k++) begin
            minimum = carriers[k].size() < 2000 ? carriers[k].size() : 2000;
            if (bench_enable[k] && car_count[k] < minimum)
                fail($sformatf("only %0d carriers of channel %0d were checked", car_count[k], k));
            note($sformatf("channel %0d: %0d cells sent, %0d carriers checked, %0d samples sent", k, west_count[k],
                           car_count[k], smp_count[k]));
        end
        if (error_count > 0)
            fail($sformatf("%0d data mismatches", error_count));
        note($sformatf("%0d east samples checked in %0d superframe starts", east_samples, east_starts));
        run_passed();
    endtask

    // The last run of a sequence prints the figures and the verdict.
    task automatic run_passed();
        if (test_index + 1 < tests.size())
            return;
        if (latency_worst >= 0)
            $display("FIGURE sfn_latency_cycles %0d", latency_worst);
        $display("FIGURE cycles %0d", samp_cycle);
        if (!failed) begin
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // Ends one run of a sequence. The sources stop and every reset is asserted, so that the next
    // run starts from reset as at time 0.
    task automatic bench_restart();
        west_on          = 1'b0;
        smp_on           = 1'b0;
        smp_direct       = 1'b0;
        east_direct      = 1'b0;
        boundary_strobes = 1'b0;
        idle_rule        = "";
        wait (sfn_strobe === 1'b0);
        ring_reset_begin(1'b1);
        rst_cell_n = 1'b0;
        rst_samp_n = 1'b0;
        presetn    = 1'b0;
        bench_enable     = '0;
        samp_enable      = '0;
        cell_off_checked = '0;
        smp_off_checked  = '0;
        for (int k = 0; k < CHANNELS; k++) begin
            ch_mode[k] = CH_OFF;
            direct_plan[k].delete();
            direct_plan_noise[k].delete();
            direct_words[k].delete();
            direct_sf_first[k].delete();
            direct_sf_frame0[k].delete();
            direct_p1_at[k].delete();
            direct_body_at[k].delete();
        end
        traffic_defaults();
        samp_cycles(40);
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // sustained traffic, throughput figures, power activity
    task automatic run_workload();
        real carriers_per_sf;
        bring_up(600.0, 1'b1);
        check_reset_values();
        load_config(0, '1, '0, 1'b1, 1'b1);
        check_config_readback(0, '1);
        for (int k = 0; k < CHANNELS; k++) begin
            carriers_per_sf = car_sf_start[k].size() > 1 ? car_sf_length(k, 0) : 853.0;
            car_rate[k]     = 1.3 * carriers_per_sf / (real'(sf_period) * SLOT_CYCLES);
            car_tokens[k]   = 520.0;
        end
        car_pace = 1'b1;
        traffic_on();
        wait_primed(bench_enable, "start");
        boundary_shift.push_back(samp_period_ns * 0.6);
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        wait_samples(sf_period + 240);
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
        $display("FIGURE sample_interval_min_cycles %0d", interval_min);
        $display("FIGURE sample_interval_max_cycles %0d", interval_max);
        finish_run(32'd0, 1'b1);
    endtask

    function automatic longint cells_sent_except(int skipped);
        longint total;
        total = 0;
        for (int k = 0; k < CHANNELS; k++)
            if (k != skipped)
                total += west_count[k];
        return total;
    endfunction

    // mixed FFT sizes, one channel filling first, rings full and empty
    task automatic run_mixed();
        longint others;
        int     slow;
        bit     ready_low_seen;
        int     low_run;
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        west_prio = 0;
        smp_prio  = 0;
        car_hold[0] = 1'b1;
        traffic_on();
        while (!west_prio_done || !smp_prio_done) begin
            @(negedge clk_samp);
            if (samp_cycle > 100000)
                fail($sformatf("channel 0 never fills at start-up (cells %0d, samples %0d)", west_count[0], smp_count[0]));
        end
        car_hold[0] = 1'b0;
        wait_primed(bench_enable, "start with channel 0 first");
        boundary_shift.push_back(-samp_period_ns * 0.6);
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(200);

        // ring full: channel 1's IFFT side slows down
        slow = 1;
        car_ready_pct[slow] = 1;
        others = cells_sent_except(slow);
        ready_low_seen = 1'b0;
        low_run = 0;
        repeat (6000) begin
            @(negedge clk_cell);
            low_run = cell_ready[slow] ? 0 : low_run + 1;
            if (low_run > 200) ready_low_seen = 1'b1;
        end
        if (!ready_low_seen && west_ptr[slow] < cells[slow].size())
            fail("channel 1's ring never fills with a slow IFFT");
        if (cells_sent_except(slow) == others)
            fail("a full ring on channel 1 stops the other channels' cells");

        // ring empty: fast IFFT, slow source
        car_ready_pct[slow] = 100;
        west_idle_pct = 90;
        repeat (3000) @(negedge clk_cell);
        traffic_defaults();
        wait_samples(longint'(sf_period) - east_pos + 200);
        finish_run(32'd0, 1'b1);
    endtask

    // first strobe at every slot phase and on both sides of an edge; early, late and repeated strobes
    task automatic run_strobe();
        int     starts;
        longint nominal;
        starts = 24;
        void'($value$plusargs("starts=%d", starts));
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        traffic_on();
        samp_cycles(200);
        strobe_before_primed("a strobe during priming");
        wait_primed(bench_enable, "start");
        for (int i = 0; i < starts; i++) begin
            start_superframe(i % SLOT_CYCLES, (i / SLOT_CYCLES) % 2, 1'b0);
            if (i == 0) begin
                // late: the boundary passes without a strobe, one comes 4 cycles after it
                nominal = base_cycle + longint'(sf_period) * SLOT_CYCLES;
                wait (samp_cycle >= nominal - 20);
                strobe_error_at(nominal + 4, base_frac, "a strobe 4 cycles after the boundary");
            end else if (i == 1) begin
                wait_samples(2);
                strobe_error_at(samp_cycle + 6, samp_period_ns / 3.0, "a second strobe soon after the first");
            end else if (i == 2) begin
                // early: 3 cycles before the boundary
                nominal = base_cycle + longint'(sf_period) * SLOT_CYCLES;
                wait (samp_cycle >= nominal - 60);
                strobe_error_at(nominal - 3, base_frac, "a strobe 3 cycles before the boundary");
            end else begin
                wait_samples(rnd_range(4, 30));
                strobe_error_at(samp_cycle + rnd_range(2, 30), samp_period_ns * rnd_range(5, 95) / 100.0,
                                "a strobe in mid-superframe");
            end
            if (i == 3) begin
                samp_cycles(100);
                strobe_before_primed("a strobe while priming again");
            end
            wait_primed(bench_enable, "restart");
        end
        start_superframe(rnd_range(0, 11), 1, 1'b0);
        wait_samples(100);
        finish_run(32'd0, 1'b1);
    endtask

    // rst_cell_n alone, on the ring and across the table and load handshakes
    task automatic run_reset_cell();
        int          scratch;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] status;
        bit          error;
        int          waits;
        int          word;
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        traffic_on();
        wait_primed(bench_enable, "start");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(150);

        // alone, mid-traffic, minimum length; the scheduler runs on
        apb_write(channel_reg(0, OFS_TABLE_ADDR), 0);
        #(rnd_range(0, 9999) / 1000.0);
        // The clk_cell shadows return to 0, so cell_ready stays low until the next load.
        pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
        cell_off_checked = '1;
        access_after_fast_reset(1'b0, channel_reg(0, OFS_TABLE_DATA), 0, table_word[0][0], "rst_cell_n");
        apb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS in-reset bits after rst_cell_n");
        check_config_readback(0, '1);
        cell_off_checked = '0;
        apb_write(REG_CFG_LOAD, 1);
        wait_load_done("after rst_cell_n");
        sources_resume(1'b0, 1'b0);
        ring_reset_sweep(1'b0, 12);

        // across a table write, a table read and a load, one clk_cell step at a time
        scratch = scratch_word(1);
        for (int d = 0; d < SWEEP_STEPS; d++) begin
            word      = scratch >= 0 ? scratch : 0;
            old_value = scratch >= 0 ? 32'hA5A50000 + d : table_word[1][0];
            new_value = scratch >= 0 ? 32'h5A5A0000 + d : table_word[1][0];
            apb_write(channel_reg(1, OFS_TABLE_ADDR), word);
            apb_write(channel_reg(1, OFS_TABLE_DATA), old_value);
            apb_write(channel_reg(1, OFS_TABLE_ADDR), word);
            fork
                apb_transfer(1'b1, channel_reg(1, OFS_TABLE_DATA), new_value, data, error, waits);
                begin
                    @(negedge pclk);
                    #(d * 10.0 + rnd_range(0, 999) / 1000.0);
                    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
                end
            join
            repeat (6) @(negedge pclk);
            apb_expect(REG_STATUS, 32'h1, 32'h0, "STATUS after rst_cell_n");
            apb_write(channel_reg(1, OFS_TABLE_ADDR), word);
            apb_read(channel_reg(1, OFS_TABLE_DATA), data);
            if (!error && data !== new_value)
                fail($sformatf("table write completed but the word reads 0x%08h, expected 0x%08h (step %0d)", data,
                               new_value, d));
            if (error && data !== new_value && data !== old_value)
                fail($sformatf("table write cut by rst_cell_n leaves 0x%08h (step %0d)", data, d));
            check_table_word(1, 1, table_word[1][1], "neighbour word after a cut write");
        end
        for (int d = 0; d < SWEEP_STEPS; d++) begin
            apb_write(channel_reg(2, OFS_TABLE_ADDR), 1);
            fork
                apb_transfer(1'b0, channel_reg(2, OFS_TABLE_DATA), 0, data, error, waits);
                begin
                    @(negedge pclk);
                    #(d * 10.0 + rnd_range(0, 999) / 1000.0);
                    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
                end
            join
            if (!error && data !== table_word[2][1])
                fail($sformatf("table read cut by rst_cell_n returns 0x%08h, expected 0x%08h (step %0d)", data,
                               table_word[2][1], d));
            repeat (6) @(negedge pclk);
        end
        for (int d = 0; d < SWEEP_STEPS; d++) begin
            fork
                apb_transfer(1'b1, REG_CFG_LOAD, 1, data, error, waits);
                begin
                    @(negedge pclk);
                    #(d * 10.0 + rnd_range(0, 999) / 1000.0);
                    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
                end
            join
            repeat (6) @(negedge pclk);
            wait_load_done("load cut by rst_cell_n");
        end
        clear_errors(32'h4);
        check_config_readback(0, '1);

        // recovery
        apb_write(REG_CFG_LOAD, 1);
        wait_load_done("recovery");
        sources_resume(1'b0, 1'b0);
        wait_rejoined(bench_enable, "after the rst_cell_n sweep");
        wait_samples(100);
        finish_run(32'd0, 1'b1);
    endtask

    // rst_samp_n alone, on the ring and across the load handshake
    task automatic run_reset_samp();
        logic [31:0] data;
        bit          error;
        int          waits;
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        traffic_on();
        wait_primed(bench_enable, "start");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(150);

        #(rnd_range(0, 9999) / 1000.0);
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
        access_after_fast_reset(1'b1, REG_CFG_LOAD, 1, 0, "rst_samp_n");
        wait_load_done("after rst_samp_n");
        apb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS in-reset bits after rst_samp_n");
        check_config_readback(0, '1);
        sources_resume(1'b1, 1'b1);
        ring_reset_sweep(1'b1, 12);
        wait_primed(bench_enable, "after rst_samp_n");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(150);

        for (int d = 0; d < SWEEP_STEPS; d++) begin
            fork
                apb_transfer(1'b1, REG_CFG_LOAD, 1, data, error, waits);
                begin
                    @(negedge pclk);
                    #(d * samp_period_ns + rnd_range(0, 999) / 1000.0);
                    pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
                end
            join
            repeat (6) @(negedge pclk);
            wait_load_done("load cut by rst_samp_n");
        end
        clear_errors(32'h4);
        apb_write(REG_CFG_LOAD, 1);
        wait_load_done("recovery");
        sources_resume(1'b1, 1'b1);
        wait_primed(bench_enable, "after the rst_samp_n sweep");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(200);
        finish_run(32'd0, 1'b1);
    endtask

    task automatic restore_registers();
        for (int i = 0; i < 1024; i++)
            if (config_seen[0][i] && is_config_register(12'(i * 4)))
                apb_write(12'(i * 4), config_regs[0][i]);
    endtask

    // presetn alone: channels run on, registers reset, no load
    task automatic run_reset_apb();
        logic [31:0] data;
        bit          error;
        int          waits;
        int          scratch;
        int          last;
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        traffic_on();
        wait_primed(bench_enable, "start");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(150);

        // alone in mid-traffic; first access in the first cycle after the domain leaves reset
        #(rnd_range(0, 39999) / 1000.0);
        pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
        @(posedge pclk);
        @(posedge pclk);
        apb_write(REG_CTRL, cfg(0, REG_CTRL));
        apb_expect(REG_CTRL, field_mask(REG_CTRL), cfg(0, REG_CTRL), "first write after presetn");
        apb_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after presetn");
        apb_expect(REG_SF_PERIOD, field_mask(REG_SF_PERIOD), 32'd0, "SF_PERIOD after presetn");
        for (int k = 0; k < CHANNELS; k++)
            apb_expect(channel_reg(k, OFS_CARRIERS), field_mask(channel_reg(k, OFS_CARRIERS)), 32'd0,
                       "CARRIERS after presetn");
        restore_registers();
        wait_samples(100);

        // An access made during presetn and held across it ends after the reset, without effect.
        fork
            begin
                @(negedge pclk);
                pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
            end
            begin
                repeat (5) @(negedge pclk);
                apb_transfer(1'b0, REG_STATUS, 0, data, error, waits);
                if (!presetn || apb_done_edge <= 2)
                    fail("an access held across presetn completes while the APB logic is in reset");
                if (error || data !== 32'd0)
                    fail($sformatf("an access held across presetn ends with apb_prdata 0x%08h and apb_pslverr %0d, expected 0 and 0",
                                   data, error));
            end
        join
        restore_registers();

        // across a load and a table access, one clk_cell step at a time; the channels must run on
        last    = CHANNELS - 1;
        scratch = scratch_word(last);
        for (int d = 0; d < SWEEP_STEPS; d++) begin
            fork
                apb_transfer(1'b1, REG_CFG_LOAD, 1, data, error, waits);
                begin
                    @(negedge pclk);
                    #(d * 10.0 + rnd_range(0, 999) / 1000.0);
                    pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
                end
            join
            repeat (3) @(negedge pclk);
            wait_load_done("load cut by presetn");
            apb_expect(REG_CTRL, field_mask(REG_CTRL), 32'd0, "CTRL after presetn");
            restore_registers();
        end
        wait_samples(50);
        for (int d = 0; d < SWEEP_STEPS; d++) begin
            if (scratch >= 0) begin
                apb_write(channel_reg(last, OFS_TABLE_ADDR), scratch);
                apb_write(channel_reg(last, OFS_TABLE_DATA), 32'hB0B00000 + d);
            end
            apb_write(channel_reg(last, OFS_TABLE_ADDR), scratch >= 0 ? scratch : 2);
            fork
                apb_transfer(scratch >= 0 ? 1'b1 : 1'b0, channel_reg(last, OFS_TABLE_DATA), 32'hC0DE0000 + d, data,
                             error, waits);
                begin
                    @(negedge pclk);
                    #(d * 10.0 + rnd_range(0, 999) / 1000.0);
                    pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
                end
            join
            repeat (3) @(negedge pclk);
            if (scratch >= 0) begin
                apb_write(channel_reg(last, OFS_TABLE_ADDR), scratch);
                apb_read(channel_reg(last, OFS_TABLE_DATA), data);
                if (data !== 32'hC0DE0000 + d && data !== 32'hB0B00000 + d)
                    fail($sformatf("table write cut by presetn leaves 0x%08h (step %0d)", data, d));
            end
            check_table_word(last, 0, table_word[last][0], "table word 0 after presetn");
            check_table_word(last, 2, table_word[last][2], "table word 2 after presetn");
            restore_registers();
        end
        apb_write(REG_CFG_LOAD, 1);
        wait_load_done("final load");
        wait_samples(longint'(sf_period) - east_pos + 100);
        finish_run(32'd0, 1'b1);
    endtask

    // all resets at minimum length, together and overlapping
    task automatic run_reset_all();
        bring_up(RESET_MIN_NS, 1'b0);
        load_config(0, '1, '0, 1'b1, 1'b1);
        traffic_on();
        wait_primed(bench_enable, "start");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(150);

        // together
        #(rnd_range(0, 9999) / 1000.0);
        pulse_resets(1'b1, 1'b1, 1'b1, RESET_MIN_NS);
        repeat (3) @(negedge pclk);
        check_reset_values();
        load_config(0, '1, '0, 1'b0, 1'b0);
        access_after_fast_reset(1'b1, REG_CFG_LOAD, 1, 0, "all resets");
        wait_load_done("after all resets");
        sources_resume(1'b1, 1'b0);
        wait_primed(bench_enable, "after all resets");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(150);

        // overlapping: rst_cell_n first, rst_samp_n inside it, then rst_samp_n outlasting it
        ring_reset_begin(1'b0);
        rst_cell_n = 1'b0;
        #(200.0 + rnd_range(0, 999) / 100.0);
        ring_reset_begin(1'b1);
        rst_samp_n = 1'b0;
        #(RESET_MIN_NS - 100.0);
        rst_cell_n = 1'b1;
        #(RESET_MIN_NS);
        rst_samp_n = 1'b1;
        access_after_fast_reset(1'b1, REG_CFG_LOAD, 1, 0, "overlapping resets");
        wait_load_done("after overlapping resets");
        sources_resume(1'b1, 1'b0);
        wait_primed(bench_enable, "after overlapping resets");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(200);
        finish_run(32'd0, 1'b1);
    endtask

    // stopped-channel tables, table access while running, accesses into a domain in reset
    task automatic run_table();
        logic [CHANNELS-1:0] first_mask;
        logic [31:0]         data;
        logic [31:0]         value [TABLE_WORDS];
        bit                  error;
        int                  waits;
        int                  late;
        late       = CHANNELS - 1;
        first_mask = ~(1 << late);
        bring_up(600.0, 1'b1);
        apb_expect(REG_UNMAPPED, 32'hFFFFFFFF, 32'd0, "unmapped address");
        apb_write(REG_UNMAPPED, 32'hFFFFFFFF);
        apb_expect(REG_UNMAPPED, 32'hFFFFFFFF, 32'd0, "unmapped address after a write");
        check_register_patterns();
        load_config(0, first_mask, 1 << late, 1'b1, 1'b1);
        cell_off_checked = 1 << late;
        smp_hold[late]   = 1'b1;
        traffic_on();
        wait_primed(first_mask, $sformatf("start without channel %0d", late));
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(60);

        // every word of the stopped channel's table
        for (int i = 0; i < TABLE_WORDS; i++)
            value[i] = table_known[late][i] ? table_word[late][i] : rnd();
        apb_write(channel_reg(late, OFS_TABLE_ADDR), 0);
        for (int i = 0; i < TABLE_WORDS; i++)
            apb_write(channel_reg(late, OFS_TABLE_DATA), value[i]);
        apb_expect(channel_reg(late, OFS_TABLE_ADDR), 32'h1FF, 32'd0, "TABLE_ADDR after 512 writes");
        for (int i = 0; i < TABLE_WORDS; i++) begin
            apb_read(channel_reg(late, OFS_TABLE_DATA), data);
            if (data !== value[i])
                fail($sformatf("stopped channel %0d table word %0d reads 0x%08h, written 0x%08h", late, i, data,
                               value[i]));
        end
        apb_expect(channel_reg(late, OFS_TABLE_ADDR), 32'h1FF, 32'd0, "TABLE_ADDR after 512 reads");

        // Enable it with a second load written while the first is busy, which waits for it. The
        // channel starts at the next superframe.
        apb_write(REG_CTRL, cfg(0, REG_CTRL));
        cell_off_checked = '0;
        apb_write(REG_CFG_LOAD, 1);
        apb_transfer(1'b1, REG_CFG_LOAD, 1, data, error, waits);
        if (error || waits == 0)
            fail($sformatf("CFG_LOAD written while a load is busy: apb_pslverr %0d after %0d wait states", error, waits));
        wait_load_done("enable");
        bench_enable       = cfg(0, REG_CTRL);
        samp_enable        = bench_enable;
        smp_hold[late]     = 1'b0;
        ch_mode[late]      = CH_OUT;
        ch_pending[late]   = 0;

        // Table reads of channels 0 and 1 in turn, and same-value writes, while the mappers write
        // their rings, so that table reads and ring writes meet on port A.
        apb_write(channel_reg(0, OFS_TABLE_ADDR), 0);
        apb_write(channel_reg(1, OFS_TABLE_ADDR), 0);
        for (int i = 0; i < TABLE_WORDS; i++) begin
            int k;
            int word;
            k    = i % 2;
            word = i / 2;
            apb_read(channel_reg(k, OFS_TABLE_DATA), data);
            if (table_known[k][word] && data !== table_word[k][word])
                fail($sformatf("running channel %0d table word %0d reads 0x%08h, expected 0x%08h", k, word, data,
                               table_word[k][word]));
        end
        apb_write(channel_reg(0, OFS_TABLE_ADDR), 0);
        for (int i = 0; i < 96; i++)
            apb_write(channel_reg(0, OFS_TABLE_DATA), table_word[0][i]);
        wait_rejoined(bench_enable, $sformatf("channel %0d enabled", late));
        wait_samples(100);
        apb_expect(REG_ERROR, 32'hFFFF, 32'd0, "ERROR before the reset accesses");

        // accesses into each fast domain during its reset end at once with apb_pslverr
        apb_write(channel_reg(0, OFS_TABLE_ADDR), 5);
        fork
            pulse_resets(1'b1, 1'b0, 1'b0, 2000.0);
            begin
                data = 0;
                while (!data[0])
                    read_status(data);
                apb_transfer(1'b1, channel_reg(0, OFS_TABLE_DATA), 32'hDEAD0005, data, error, waits);
                if (!error || waits != 0)
                    fail("TABLE_DATA write during rst_cell_n does not end at once with apb_pslverr");
                apb_transfer(1'b0, channel_reg(0, OFS_TABLE_DATA), 0, data, error, waits);
                if (!error || waits != 0)
                    fail("TABLE_DATA read during rst_cell_n does not end at once with apb_pslverr");
                apb_transfer(1'b1, REG_CFG_LOAD, 1, data, error, waits);
                if (!error || waits != 0)
                    fail("CFG_LOAD write during rst_cell_n does not end at once with apb_pslverr");
                apb_expect(REG_CFG_LOAD, 32'h1, 32'h0, "CFG_LOAD busy after a refused load");
                apb_expect(channel_reg(0, OFS_TABLE_ADDR), 32'h1FF, 32'd5, "TABLE_ADDR after refused accesses");
            end
        join
        check_table_word(0, 5, table_word[0][5], "word after a refused write");
        fork
            pulse_resets(1'b0, 1'b1, 1'b0, 2000.0);
            begin
                data = 0;
                while (!data[1])
                    read_status(data);
                apb_transfer(1'b1, REG_CFG_LOAD, 1, data, error, waits);
                if (!error || waits != 0)
                    fail("CFG_LOAD write during rst_samp_n does not end at once with apb_pslverr");
                apb_expect(REG_CFG_LOAD, 32'h1, 32'h0, "CFG_LOAD busy after a refused load");
                check_table_word(1, 7, table_word[1][7], "table read during rst_samp_n");
            end
        join
        repeat (8) @(negedge pclk);
        apb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS in-reset bits at the end");
        apb_write(REG_CFG_LOAD, 1);
        wait_load_done("after the reset accesses");
        finish_run(32'd0, 1'b0);
    endtask

    // configuration change while running
    task automatic run_cfgchange();
        if (config_sets < 2)
            fail("case has no config_next.hex");
        west_wrap = 1'b0;
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        for (int k = 0; k < CHANNELS; k++)
            west_limit[k] = cell_sf_start[k].size() > 1 ? cell_sf_start[k][1] - 1 : 1 << 30;
        traffic_on();
        wait_primed(bench_enable, "start");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(50);
        load_config(1, '1, '0, 1'b0, 1'b1);
        check_config_readback(1, '1);
        for (int k = 0; k < CHANNELS; k++)
            west_limit[k] = 1 << 30;
        wait_samples(longint'(sf_period) - east_pos + 300);
        finish_run(32'd0, 1'b1);
    endtask

    // bias balancing, saturation, cell alignment error
    task automatic run_bias();
        longint aligned;
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        for (int k = 0; k < CHANNELS; k++)
            car_ready_pct[k] = 90;
        west_idle_pct = 5;
        traffic_on();

        // the first P2 symbols carry the saturated sums and the clamped balancing cells
        for (int k = 0; k < CHANNELS; k++)
            if (bench_enable[k] && car_sf_start[k].size() > 0)
                wait_carriers(k, P1_CARRIERS + 2 * (cfg(0, channel_reg(k, OFS_CARRIERS)) & 32'h7FFF));
        wait_primed(bench_enable, "start");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);
        wait_samples(300);
        apb_expect(REG_ERROR, 32'hFFFF, 32'd0, "ERROR before the alignment test");

        // a first cell in mid-superframe: cell alignment error, the mapper starts over at that cell
        for (int k = 0; k < CHANNELS; k++)
            if (bench_enable[k] && cell_sf_start[k].size() > 1) begin
                aligned = car_count[k];
                car_mode[k]  = CAR_LOOSE;
                west_jump[k] = 1'b1;
                wait_carriers(k, aligned + 3000);
                if (car_mode[k] == CAR_LOOSE)
                    fail($sformatf("channel %0d never restarts after a misplaced first cell", k));
                apb_expect(REG_ERROR, 32'hF000, 32'h1000 << k, "cell alignment error");
                clear_errors(32'h1000 << k);
            end
        finish_run(32'd0, 1'b1);
    endtask

    // =========================================================================
    // Disable with work planned
    // =========================================================================

    // Waits for a pclk falling edge in half-cycle bin `bin` of a 12-cycle window of clk_samp, then
    // writes CFG_LOAD. The enables reach clk_samp a fixed number of edges after that write, so the
    // 24 bins move the change through every cycle of the slot.
    task automatic timed_load(input int bin);
        real position;
        forever begin
            @(negedge pclk);
            position = ($realtime - samp_half_ns) / samp_period_ns;
            position = position - SLOT_CYCLES * $floor(position / SLOT_CYCLES);
            if (int'($floor(2.0 * position)) == bin)
                break;
        end
        apb_write(REG_CFG_LOAD, 1);
    endtask

    // A disabled channel keeps its sample ready bit, lowers cell_ready and is not primed.
    task automatic disabled_checks(input int k, input logic [1:0] state, input string what);
        logic [31:0] status;
        smp_off_checked[k]  = 1'b1;
        cell_off_checked[k] = 1'b1;
        read_status(status);
        if (status[4 + k] !== 1'b0)
            fail($sformatf("STATUS shows disabled channel %0d primed (%s, 0x%08h)", k, what, status));
        if (status[3:2] !== state)
            fail($sformatf("STATUS scheduler state %0d after disabling channel %0d (%s), expected %0d", status[3:2], k,
                           what, state));
    endtask

    task automatic disable_channel(input int k, input int bin, input string what);
        bench_enable[k] = 1'b0;
        apb_write(REG_CTRL, 32'(bench_enable));
        if (bin >= 0)
            timed_load(bin);
        else
            apb_write(REG_CFG_LOAD, 1);
        wait_load_done(what);
    endtask

    // The channel discards samples up to the next superframe's first one, so the IFFT stand-in
    // resumes there.
    task automatic enable_channel(input int k, input string what);
        smp_off_checked[k]  = 1'b0;
        cell_off_checked[k] = 1'b0;
        bench_enable[k]     = 1'b1;
        apb_write(REG_CTRL, 32'(bench_enable));
        apb_write(REG_CFG_LOAD, 1);
        wait_load_done(what);
        if (smp_sf_start[k].size() > 0)
            smp_jump[k] = 1'b1;
    endtask

    // While running, the east monitor takes samples up to the first 0, and every sample after the
    // load has ended must be 0. Carriers of the dropped superframe still in the ring may follow.
    task automatic disable_running(input int k, input int kind, input string what);
        if (car_seq[k] < 0 || car_mode[k] != CAR_SEQ)
            fail($sformatf("channel %0d carriers not in step before the disable (%s)", k, what));
        if (schedule_kind(0, k, east_pos) != kind || schedule_kind(0, k, east_pos + 4) != kind)
            fail($sformatf("channel %0d is not in a %s part at sample %0d (%s)", k, kind_name(kind), east_pos, what));
        car_mode[k]     = CAR_LOOSE;
        ch_mode[k]      = CH_DROP;
        ch_trans_end[k] = samp_cycle + 1000000;
        disable_channel(k, -1, what);
        ch_trans_end[k] = samp_cycle + 2;
        disabled_checks(k, 2'd2, what);
    endtask

    function automatic int first_noise(int k);
        for (int position = 0; position < sf_period; position++)
            if (schedule_kind(0, k, position) == KIND_NOISE)
                return position;
        return -1;
    endfunction

    task automatic wait_position(input int position, input string what);
        if (position <= east_pos)
            fail($sformatf("sample %0d already passed (%s)", position, what));
        wait_samples(longint'(position - east_pos));
    endtask

    // channel disabled while its plan holds P1 replay or noise: before the start, with the replay's
    // request made in every slot, and while running, in a P1 replay and in an FEF part
    task automatic run_disable();
        int noise_start;
        noise_start = first_noise(0);
        if (noise_start < 0)
            fail("case has no noise on channel 0");
        bring_up(600.0, 1'b1);
        load_config(0, '1, '0, 1'b1, 1'b1);
        if (bench_enable != '1)
            fail("case does not enable every channel");

        // Channel 0 takes no cells before the start, so its ring stays empty through the disables.
        west_hold[0] = 1'b1;
        car_hold[0]  = 1'b1;
        traffic_on();
        wait_primed(bench_enable, "start");

        // before the start
        for (int bin = 0; bin < 2 * SLOT_CYCLES; bin++) begin
            disable_channel(0, bin, "before the start");
            disabled_checks(0, 2'd1, "before the start");
            samp_cycles(rnd_range(0, 24));
            enable_channel(0, "before the start");
            wait_primed(bench_enable, "enabled again before the start");
        end
        apb_expect(REG_ERROR, 32'hFFFF, 32'd0, "ERROR after the disables before the start");
        west_hold[0] = 1'b0;
        car_hold[0]  = 1'b0;
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b1);

        // channel 1 in its P1 replay
        wait_samples(rnd_range(300, 600));
        disable_running(1, KIND_P1, "P1 replay");
        wait_samples(rnd_range(10, 40));
        enable_channel(1, "after the P1 replay");

        // channel 0 in its FEF part
        wait_position(noise_start + rnd_range(8, 40), "FEF part of channel 0");
        disable_running(0, KIND_NOISE, "FEF part");
        wait_samples(rnd_range(10, 20));
        enable_channel(0, "after the FEF part");
        apb_expect(REG_ERROR, 32'hFFFF, 32'd0, "ERROR after the disables while running");

        // Both come back at a boundary. Channel 0's noise then goes on from the samples it prepared.
        wait_rejoined(bench_enable, "after the disables");
        wait_position(noise_start + 64, "noise of channel 0 after it rejoined");
        finish_run(32'd0, 1'b1);
    endtask

    // =========================================================================
    // Test mode
    // =========================================================================

    // Outputs of clk_samp, clk_cell and pclk flops. In test mode they may change only on a rising
    // edge of tclk, because every domain runs on tclk in shift and none gets a clock in a capture
    // whose capture-enable flops are clear.
    wire [3*CHANNELS+2+32+1+32*CHANNELS+32+2-1:0] flop_outputs = {
        cell_ready, ifft_car_valid, ifft_car_chan, ifft_car_data, ifft_smp_ready, up_valid, up_data,
        apb_prdata, apb_pready, apb_pslverr};

    bit  test_watch    = 1'b0;
    real tclk_rise_ns  = -1.0;
    int  tclk_pulses   = 0;

    always @(flop_outputs) begin
        if (test_watch && $realtime != tclk_rise_ns)
            fail($sformatf("an output changes %0.3f ns after the last rising edge of tclk", $realtime - tclk_rise_ns));
    end

    // One tclk pulse of 20 ns in a 40 ns period. Edges stay 2.5 ns away from clk_cell edges, so
    // an output that moves with clk_cell is never mistaken for one that moves with tclk.
    task automatic tclk_pulse();
        #10.0;
        @(posedge clk_cell);
        #2.5;
        tclk_rise_ns = $realtime;
        tclk         = 1'b1;
        tclk_pulses++;
        #20.0;
        tclk = 1'b0;
    endtask

    // APB transfer clocked by tclk in shift. Signals change while tclk is low.
    task automatic tclk_apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        tclk_pulse();
        apb_penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1) begin
            tclk_pulse();
            waits++;
            if (waits > 200)
                fail($sformatf("APB %s of 0x%03h on tclk never completes", write ? "write" : "read", address));
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        tclk_pulse();
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic tclk_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        tclk_apb(1'b1, address, data, rdata, error, waits);
        if (error)
            fail($sformatf("APB write to 0x%03h on tclk ends with apb_pslverr", address));
    endtask

    task automatic tclk_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input string what);
        logic [31:0] rdata;
        bit          error;
        int          waits;
        tclk_apb(1'b0, address, 0, rdata, error, waits);
        if (error || (rdata & mask) !== (expected & mask))
            fail($sformatf("%s: 0x%03h reads 0x%08h (apb_pslverr %0d) on tclk, expected 0x%08h under mask 0x%08h",
                           what, address, rdata, error, expected, mask));
    endtask

    // A cell of channel 0 on the west port for the next edge
    task automatic offer_cell(input bit first);
        cell_valid = 1'b1;
        cell_chan  = 2'd0;
        cell_first = first;
        cell_type  = 2'd0;
        cell_data  = rnd();
    endtask

    task automatic west_idle();
        cell_valid = 1'b0;
        cell_first = 1'b0;
    endtask

    // Capture window with no capture enable set: scan_en low for 160 ns, one tclk pulse inside it,
    // tclk low 40 ns around the fall of scan_en, 80 ns before and 100 ns after its rise. An APB
    // write, a cell and a carrier bus ready for every channel wait at the ports throughout, so that
    // any domain that sees a clock changes an output or a register.
    task automatic capture_window(input logic [31:0] period_value, input string what);
        logic [$bits(flop_outputs)-1:0] held;
        held = flop_outputs;
        apb_psel       = 1'b1;
        apb_penable    = 1'b1;
        apb_pwrite     = 1'b1;
        apb_paddr      = REG_SF_PERIOD;
        apb_pwdata     = ~period_value;
        offer_cell(1'b0);
        ifft_car_ready = '1;
        #40.0;
        scan_en = 1'b0;
        #40.0;
        tclk_rise_ns = $realtime;
        tclk = 1'b1;
        tclk_pulses++;
        #20.0;
        tclk = 1'b0;
        #100.0;
        scan_en = 1'b1;
        #30.0;
        if (flop_outputs !== held)
            fail($sformatf("outputs change in a capture with no capture enable (%s)", what));
        apb_psel       = 1'b0;
        apb_penable    = 1'b0;
        ifft_car_ready = '0;
        west_idle();
        #70.0;
    endtask

    task automatic tclk_load(input string what);
        logic [31:0] data;
        bit          error;
        int          waits;
        data = 32'd3;
        for (int i = 0; i < 20 && data[1:0] != 2'd0; i++)
            tclk_apb(1'b0, REG_STATUS, 0, data, error, waits);
        tclk_write(REG_CFG_LOAD, 1);
        data = 32'd1;
        for (int i = 0; i < 20 && data[0]; i++)
            tclk_apb(1'b0, REG_CFG_LOAD, 0, data, error, waits);
        if (data[0])
            fail($sformatf("CFG_LOAD stays busy in shift (%s)", what));
        repeat (2) tclk_pulse();
    endtask

    // =========================================================================
    // Scan chains at the ports
    // =========================================================================

    // The chain length limit is the specification's. A probe of CHAIN_LIMIT + PATTERN_BITS shifts
    // compares at least PATTERN_BITS + 1 bits of every chain.
    localparam int CHAIN_LIMIT   = 300;
    localparam int PATTERN_BITS  = 64;
    localparam int PROBE_SHIFTS  = CHAIN_LIMIT + PATTERN_BITS;
    localparam int SHIFTS_MAX    = PROBE_SHIFTS + PATTERN_BITS;

    wire [CHANNELS-1:0]             cell_outputs = cell_ready;
    wire [3+32+CHANNELS+1+32*CHANNELS-1:0] samp_outputs = {
        ifft_car_valid, ifft_car_chan, ifft_car_data, ifft_smp_ready, up_valid, up_data};
    wire [33:0]                     apb_outputs  = {apb_prdata, apb_pready, apb_pslverr};

    logic [$bits(cell_outputs)-1:0] cell_reset_value;
    logic [$bits(samp_outputs)-1:0] samp_reset_value;
    logic [$bits(apb_outputs)-1:0]  apb_reset_value;

    logic [SCAN_CHAINS-1:0] chain_in    [SHIFTS_MAX+1];
    logic [SCAN_CHAINS-1:0] chain_out   [SHIFTS_MAX+1];
    logic [SCAN_CHAINS-1:0] chain_image [SHIFTS_MAX+1];
    int                     chain_length [SCAN_CHAINS];
    int                     chain_longest = 0;
    bit                     chains_stitched = 1'b0;

    // scan_out record and watch
    bit  scan_record = 1'b0;
    bit  scan_seen   = 1'b0;
    bit  scan_tied   = 1'b0;

    always @(scan_out) begin
        if (scan_record && scan_out !== '0)
            scan_seen = 1'b1;
        if (scan_tied && scan_out !== '0)
            fail($sformatf("scan_out 0x%h on a design without stitched chains", scan_out));
        if (test_watch && $realtime != tclk_rise_ns)
            fail($sformatf("scan_out changes %0.3f ns after the last rising edge of tclk", $realtime - tclk_rise_ns));
    end

    // One shift. scan_in changes while tclk is low, and scan_out is read after the rising edge.
    task automatic scan_shift(input logic [SCAN_CHAINS-1:0] bits, output logic [SCAN_CHAINS-1:0] seen);
        scan_in = bits;
        tclk_pulse();
        seen = scan_out;
    endtask

    // A bit driven before edge e leaves a chain of L flops after edge e + L - 1.
    function automatic bit chain_matches(int k, int length, int shifts);
        for (int e = length; e <= shifts; e++)
            if (chain_out[e][k] !== chain_in[e - length + 1][k])
                return 1'b0;
        return 1'b1;
    endfunction

    // Random bits for the first `random` shifts, zeros after them
    task automatic chain_pattern(input int shifts, input int random);
        for (int e = 1; e <= shifts; e++)
            chain_in[e] = (e <= random) ? SCAN_CHAINS'(rnd()) : '0;
    endtask

    task automatic check_outputs_reset(input string what);
        if (cell_outputs !== cell_reset_value)
            fail($sformatf("cell_ready %b, not its reset value, %s", cell_ready, what));
        if (samp_outputs !== samp_reset_value)
            fail($sformatf("clk_samp outputs not at their reset values %s", what));
        if (apb_outputs !== apb_reset_value)
            fail($sformatf("APB outputs not at their reset values %s", what));
    endtask

    // Resets straight from the pins with tclk low. The domains in reset show their reset values at
    // once, the others hold, and nothing moves when the resets end between tclk edges.
    task automatic pin_resets(input bit samp_side, input bit cell_side, input bit apb_side, input string what);
        logic [$bits(cell_outputs)-1:0] cell_expected;
        logic [$bits(samp_outputs)-1:0] samp_expected;
        logic [$bits(apb_outputs)-1:0]  apb_expected;
        cell_expected = cell_side ? cell_reset_value : cell_outputs;
        samp_expected = samp_side ? samp_reset_value : samp_outputs;
        apb_expected  = apb_side  ? apb_reset_value  : apb_outputs;
        test_watch = 1'b0;
        #5.0;
        if (samp_side) rst_samp_n = 1'b0;
        if (cell_side) rst_cell_n = 1'b0;
        if (apb_side)  presetn    = 1'b0;
        for (int step = 0; step < 3; step++) begin
            if (step == 0)
                #1.0;
            else if (step == 1)
                #(RESET_MIN_NS);
            else begin
                rst_samp_n = 1'b1;
                rst_cell_n = 1'b1;
                presetn    = 1'b1;
                #5.0;
            end
            if (cell_outputs !== cell_expected)
                fail($sformatf("cell_ready %b, expected %b (%s)", cell_ready, cell_expected, what));
            if (samp_outputs !== samp_expected)
                fail($sformatf("clk_samp outputs 0x%h, expected 0x%h (%s)", samp_outputs, samp_expected, what));
            if (apb_outputs !== apb_expected)
                fail($sformatf("APB outputs 0x%h, expected 0x%h (%s)", apb_outputs, apb_expected, what));
        end
        test_watch = 1'b1;
    endtask

    // Every reset from its pin with tclk pulses while they are held, as at the entry to test mode
    task automatic reenter_reset(input string what);
        test_watch = 1'b0;
        #5.0;
        rst_samp_n = 1'b0;
        rst_cell_n = 1'b0;
        presetn    = 1'b0;
        #(RESET_MIN_NS);
        check_outputs_reset($sformatf("in a reset from the pins (%s)", what));
        repeat (4) tclk_pulse();
        check_outputs_reset($sformatf("after tclk edges in reset (%s)", what));
        #5.0;
        rst_samp_n = 1'b1;
        rst_cell_n = 1'b1;
        presetn    = 1'b1;
        #5.0;
        check_outputs_reset($sformatf("out of reset (%s)", what));
        test_watch = 1'b1;
    endtask

    // A pattern shifted in with the flops out of reset reaches scan_out only through stitched
    // chains, because the RTL ties scan_out low.
    task automatic probe_chains();
        chain_data  = 1'b1;
        chain_valid = 1'b0;
        chain_pattern(PROBE_SHIFTS, PROBE_SHIFTS);
        for (int e = 1; e <= PROBE_SHIFTS; e++)
            scan_shift(chain_in[e], chain_out[e]);
        scan_in = '0;
        chains_stitched = scan_seen;
        for (int e = 1; e <= PROBE_SHIFTS; e++)
            if (chain_out[e] !== '0)
                chains_stitched = 1'b1;
        if (!chains_stitched) begin
            if (chain_valid)
                fail("up_valid rises without a valid strobe in shift");
            chain_data = 1'b0;
            scan_tied  = 1'b1;
            note($sformatf("no stitched chains, scan_out stays low over %0d shifts", PROBE_SHIFTS));
            return;
        end
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            chain_length[k] = 0;
            for (int length = 1; length <= CHAIN_LIMIT && chain_length[k] == 0; length++)
                if (chain_matches(k, length, PROBE_SHIFTS))
                    chain_length[k] = length;
            if (chain_length[k] == 0)
                fail($sformatf("scan_out[%0d] shows no shift register of at most %0d flops from scan_in[%0d]",
                               k, CHAIN_LIMIT, k));
            if (chain_length[k] > chain_longest)
                chain_longest = chain_length[k];
        end
    endtask

    // A second flush shows every chain at the same length again and leaves every chain flop at 0,
    // which clears the capture-enable flops that the probe set.
    task automatic flush_chains();
        int shifts;
        shifts = chain_longest + PATTERN_BITS;
        chain_pattern(shifts, PATTERN_BITS);
        for (int e = 1; e <= shifts; e++)
            scan_shift(chain_in[e], chain_out[e]);
        scan_in = '0;
        for (int k = 0; k < SCAN_CHAINS; k++)
            if (!chain_matches(k, chain_length[k], shifts))
                fail($sformatf("scan_out[%0d] does not repeat the chain length %0d in a second flush", k, chain_length[k]));
    endtask

    // The chains unloaded with zeros shifted in
    task automatic unload_chains(input bit reference);
        for (int e = 1; e <= chain_longest; e++) begin
            if (reference)
                scan_shift('0, chain_image[e]);
            else
                scan_shift('0, chain_out[e]);
        end
    endtask

    // =========================================================================
    // Test-mode run
    // =========================================================================

    // Register writes and reads on tclk in shift, and the port traffic behind them, work only
    // where scan_en reaches nothing but the clock controllers and clock-gate test enables.
    task automatic scan_registers();
        int first_capture;

        // the first tclk edge out of reset sets the sample ready bits
        tclk_pulse();
        if (ifft_smp_ready !== '1)
            fail($sformatf("ifft_smp_ready %b after the first tclk edge out of reset", ifft_smp_ready));
        if (cell_ready !== '0 || ifft_car_valid !== 1'b0 || up_valid !== 1'b0)
            fail("cell_ready, ifft_car_valid or up_valid high out of reset");
        repeat (6) tclk_pulse();

        // registers written and read back on tclk, with pclk stopped
        tclk_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID in shift");
        tclk_expect(REG_STATUS, 32'h3, 32'h0, "STATUS in-reset bits in shift");
        tclk_write(REG_SF_PERIOD, 32'h0000_1234);
        tclk_write(channel_reg(CHANNELS - 1, OFS_AMP_SP_CP), 32'h1357_2468);
        tclk_write(REG_CTRL, 32'hFFFF_FFFF);
        tclk_expect(REG_SF_PERIOD, field_mask(REG_SF_PERIOD), 32'h0000_1234, "SF_PERIOD in shift");
        tclk_expect(channel_reg(CHANNELS - 1, OFS_AMP_SP_CP), field_mask(channel_reg(CHANNELS - 1, OFS_AMP_SP_CP)),
                    32'h1357_2468, "AMP_SP_CP in shift");
        tclk_expect(REG_CTRL, field_mask(REG_CTRL), 32'hFFFF_FFFF, "CTRL in shift");

        // a load crosses into clk_cell and clk_samp, both on tclk
        tclk_load("enable");
        if (cell_ready !== '1)
            fail($sformatf("cell_ready %b after enabling every channel in shift", cell_ready));

        // Channel 0's sample FIFO is filled, then rst_samp_n alone is pulsed at its pin. The FIFO
        // restarts empty, so every ready bit is high after the first tclk edge out of reset.
        ifft_smp_valid = 1'b1;
        ifft_smp_chan  = 2'd0;
        ifft_smp_p1    = 1'b1;
        ifft_smp_first = 1'b1;
        ifft_smp_data  = rnd();
        tclk_pulse();
        ifft_smp_p1    = 1'b0;
        ifft_smp_first = 1'b0;
        for (int i = 0; i < 40 && ifft_smp_ready[0] === 1'b1; i++) begin
            ifft_smp_data = rnd();
            tclk_pulse();
        end
        ifft_smp_valid = 1'b0;
        repeat (3) tclk_pulse();
        if (ifft_smp_ready !== {{(CHANNELS - 1){1'b1}}, 1'b0})
            fail($sformatf("ifft_smp_ready %b with channel 0's sample FIFO full", ifft_smp_ready));
        // The reset is asynchronous at the pin, so it acts with tclk held low throughout.
        test_watch = 1'b0;
        #5.0;
        rst_samp_n = 1'b0;
        #(RESET_MIN_NS);
        rst_samp_n = 1'b1;
        test_watch = 1'b1;
        tclk_pulse();
        if (ifft_smp_ready !== '1)
            fail($sformatf("ifft_smp_ready %b after the first tclk edge out of rst_samp_n", ifft_smp_ready));
        tclk_load("after rst_samp_n");

        // Channel 0 takes its first cell and one more. The first cell waits at the head of the FIFO
        // while the mapper writes the P1 symbol, so one more cell taken lowers cell_ready[0].
        offer_cell(1'b1);
        tclk_pulse();
        offer_cell(1'b0);
        tclk_pulse();
        west_idle();
        ifft_car_ready = CHANNELS'(1);
        for (int i = 0; i < 200 && ifft_car_valid !== 1'b1; i++)
            tclk_pulse();
        ifft_car_ready = '0;
        if (ifft_car_valid !== 1'b1)
            fail("no carrier offered while the mapper writes the P1 symbol in shift");
        if (cell_ready[0] !== 1'b1)
            fail("cell_ready[0] low with two cells in the FIFO");

        // Two capture windows with an odd count of tclk edges from the first to the second
        first_capture = tclk_pulses;
        capture_window(32'h0000_1234, "first pattern");
        tclk_expect(REG_SF_PERIOD, field_mask(REG_SF_PERIOD), 32'h0000_1234, "SF_PERIOD after a capture");
        if ((tclk_pulses - first_capture) % 2 == 0)
            tclk_pulse();
        capture_window(32'h0000_1234, "second pattern");
        tclk_expect(REG_SF_PERIOD, field_mask(REG_SF_PERIOD), 32'h0000_1234, "SF_PERIOD after the second capture");

        // the FIFO still holds two cells: one more lowers ready
        offer_cell(1'b0);
        tclk_pulse();
        west_idle();
        repeat (3) tclk_pulse();
        if (cell_ready[0] !== 1'b0)
            fail("cell_ready[0] stays high with three cells in the FIFO");
    endtask

    // With stitched chains the capture windows are checked on every flop. The chains are unloaded
    // after the two windows, and again after a reset and the same shifts without the windows. A
    // window that passed a clock to any domain leaves the two images different.
    task automatic scan_captures();
        int shifts;
        // two capture windows with an odd count of tclk edges from the first to the second
        shifts = 7;
        repeat (shifts) tclk_pulse();
        capture_window(32'h0000_1234, "first pattern");
        repeat (2) tclk_pulse();
        shifts += 2;
        capture_window(32'h0000_1234, "second pattern");
        unload_chains(1'b0);

        // reference image
        reenter_reset("reference unload");
        repeat (shifts) tclk_pulse();
        unload_chains(1'b1);
        for (int k = 0; k < SCAN_CHAINS; k++)
            for (int e = 1; e <= chain_length[k]; e++)
                if (chain_out[e][k] !== chain_image[e][k])
                    fail($sformatf("flop %0d from the end of chain %0d changed in a capture with no capture enable",
                                   e, k));
    endtask

    // shift and capture on tclk, resets straight from the pins
    task automatic run_scan();
        test_manual = 1'b1;
        pclk_free   = 1'b0;
        tclk_free   = 1'b0;
        scan_in     = '0;

        // test mode entered while the resets are held
        #200.0;
        test_mode = 1'b1;
        #100.0;
        scan_en = 1'b1;
        #100.0;
        repeat (4) tclk_pulse();
        $asserton;
        scan_record = 1'b1;
        if (scan_out !== '0)
            scan_seen = 1'b1;

        // Resets end between tclk edges. Until the first edge every output keeps its reset value.
        #5.0;
        rst_samp_n = 1'b1;
        rst_cell_n = 1'b1;
        presetn    = 1'b1;
        #5.0;
        if (cell_ready !== '0 || ifft_car_valid !== 1'b0 || up_valid !== 1'b0 || ifft_smp_ready !== '0)
            fail("cell_ready, ifft_car_valid, up_valid or ifft_smp_ready high out of reset");
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
            fail($sformatf("apb_pready %b, apb_pslverr %b out of reset, expected both low", apb_pready, apb_pslverr));
        cell_reset_value = cell_outputs;
        samp_reset_value = samp_outputs;
        apb_reset_value  = apb_outputs;
        test_watch = 1'b1;

        probe_chains();

        // each reset alone from its pin
        pin_resets(1'b1, 1'b0, 1'b0, "rst_samp_n alone");
        pin_resets(1'b0, 1'b1, 1'b0, "rst_cell_n alone");
        pin_resets(1'b0, 1'b0, 1'b1, "presetn alone");
        if (chains_stitched)
            flush_chains();

        // Every domain leaves reset on its pin in test mode, so the first tclk edge starts the
        // functional logic where scan_en reaches only the clock controllers.
        reenter_reset("after the probe");
        if (chains_stitched) begin
            string lengths;
            lengths = "";
            for (int k = 0; k < SCAN_CHAINS; k++)
                lengths = {lengths, $sformatf(" %0d", chain_length[k])};
            note($sformatf("stitched chains of%s flops", lengths));
            note("register and port checks in shift skipped, because every flop shifts scan_in on this design");
            scan_captures();
        end else begin
            scan_registers();
        end
        test_watch = 1'b0;
        note($sformatf("%0d tclk pulses in test mode", tclk_pulses));
        $display("BENCH PASS");
        $finish;
    endtask

    // =========================================================================
    // Port-level runs
    // =========================================================================

    // Scheduler registers of one channel. The mapper gets no cells, so it stays idle.
    task automatic direct_channel(input int k, input int frames, input int frame_len, input logic [15:0] gain);
        apb_write(channel_reg(k, OFS_FRAMES), frames);
        apb_write(channel_reg(k, OFS_FRAME_LEN), frame_len);
        apb_write(channel_reg(k, OFS_FEF_LEN), 0);
        apb_write(channel_reg(k, OFS_BALANCE), {gain, 16'd0});
        direct_frames[k]    = frames;
        direct_frame_len[k] = frame_len;
        direct_gain[k]      = gain;
    endtask

    task automatic direct_load(input int period, input logic [CHANNELS-1:0] enable);
        apb_write(REG_SF_PERIOD, period);
        apb_write(REG_CTRL, 32'(enable));
        apb_write(REG_CFG_LOAD, 1);
        wait_load_done("configuration of the run");
        bench_enable = enable;
        sf_period    = period;
    endtask

    // plan of one east period of a channel
    function automatic void direct_expect(int k, int play, int noise_from);
        direct_plan[k].push_back(play);
        direct_plan_noise[k].push_back(noise_from);
    endfunction

    // The streams are written before the sample bus starts.
    task automatic direct_begin();
        direct_tables();
        for (int k = 0; k < CHANNELS; k++) begin
            noise_seed(k);
            direct_ptr[k]  = 0;
            direct_play[k] = PLAY_NONE;
        end
        east_direct = 1'b1;
        smp_direct  = 1'b1;
    endtask

    task automatic direct_finish(input logic [31:0] error_expected);
        if (error_count > 0)
            fail($sformatf("%0d data mismatches", error_count));
        apb_expect(REG_ERROR, 32'hFFFF, error_expected, "ERROR at the end of the run");
        note($sformatf("%0d east samples in %0d superframe starts, %0d channel samples compared", east_samples,
                       east_starts, direct_checked));
        run_passed();
    endtask

    // Before the start every channel takes a first P1 and a few body samples, as after a restart
    // of the mapper, then a second first P1 and whole superframes.
    task automatic run_stale_body();
        int extra [4] = '{4, 7, 1, 5};
        bring_up(600.0, 1'b1);
        for (int k = 0; k < CHANNELS; k++)
            direct_channel(k, 2, 40, 16'h4000 + 16'(k) * 16'h0C00);
        direct_load(2 * (2048 + 40) + 24, '1);
        for (int k = 0; k < CHANNELS; k++) begin
            void'(direct_frame(k, 1'b1, extra[k]));
            for (int s = 0; s < 2; s++) begin
                direct_superframe(k, 2, 40, -1);
                direct_expect(k, s, 1 << 30);
            end
        end
        direct_noise_check = 1'b1;
        direct_rule = "a superframe carries only body samples taken after its first P1 (FMUX specification, section 7.1)";
        direct_begin();
        wait_primed(bench_enable, "after two first P1 symbols");
        start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b0);
        wait_samples(longint'(sf_period) + 24);
        direct_finish(32'd0);
    endtask

    // An access whose setup phase is the first, second or third pclk cycle after presetn rises,
    // with presetn released at a random point of a pclk cycle.
    task automatic run_apb_release();
        string       kinds [5] = '{"ID read", "TABLE_DATA read", "TABLE_DATA write", "SF_PERIOD write",
                                   "CFG_LOAD write"};
        string       what;
        logic [31:0] data;
        logic [31:0] old_word;
        logic [31:0] value;
        logic [11:0] address;
        bit          write;
        bit          error;
        int          waits;
        int          k;
        int          count;
        logic        ready_in_reset;
        bring_up(600.0, 1'b1);
        count = 0;
        for (int kind = 0; kind < 5; kind++)
            for (int delay = 0; delay < 3; delay++) begin
                k        = count % CHANNELS;
                old_word = rnd();
                value    = rnd();
                what     = $sformatf("%s in pclk cycle %0d after presetn", kinds[kind], delay + 1);
                write    = kind >= 2;
                case (kind)
                    0:       address = REG_ID;
                    1, 2:    address = channel_reg(k, OFS_TABLE_DATA);
                    3:       address = REG_SF_PERIOD;
                    default: address = REG_CFG_LOAD;
                endcase

                // Table word 0 is known. For the load, every channel is enabled in its shadows, which
                // presetn keeps, so a load after the reset with CTRL at 0 lowers cell_ready.
                if (kind == 1 || kind == 2) begin
                    apb_write(channel_reg(k, OFS_TABLE_ADDR), 0);
                    apb_write(channel_reg(k, OFS_TABLE_DATA), old_word);
                end
                if (kind == 3)
                    value = value & field_mask(REG_SF_PERIOD);
                if (kind == 4) begin
                    value = 1;
                    apb_write(REG_CTRL, (32'd1 << CHANNELS) - 1);
                    apb_write(REG_CFG_LOAD, 1);
                    wait_load_done("enable before presetn");
                    repeat (8) @(negedge clk_cell);
                    if (cell_ready !== '1)
                        fail($sformatf("cell_ready %b with every channel enabled", cell_ready));
                end

                // presetn alone, nothing in flight
                while (apb_lock)
                    @(negedge pclk);
                apb_lock = 1'b1;
                @(negedge pclk);
                presetn = 1'b0;
                #(RESET_MIN_NS);
                @(negedge pclk);
                ready_in_reset = apb_pready;
                #(rnd_range(1, 3999) / 100.0);
                presetn = 1'b1;
                @(posedge pclk);
                repeat (delay + 1) @(negedge pclk);
                apb_access(write, address, value, data, error, waits);
                apb_lock = 1'b0;

                // the outcome of the same access at any other time
                if (error)
                    fail($sformatf("%s ends with apb_pslverr: the first access after a reset is served normally (FMUX interface, section 5)",
                                   what));
                if (apb_done_edge <= 2)
                    fail($sformatf("%s completes at rising edge %0d of pclk after presetn, while the APB logic is still in reset (FMUX interface, section 5)",
                                   what, apb_done_edge));
                case (kind)
                    0: if (data !== ID_VALUE)
                           fail($sformatf("%s gives 0x%08h, expected 0x%08h: the first access after a reset is served normally (FMUX interface, section 5)",
                                          what, data, ID_VALUE));
                    1: begin
                           if (data !== old_word)
                               fail($sformatf("%s of channel %0d gives 0x%08h, expected table word 0 = 0x%08h: the first access after a reset is served normally (FMUX interface, section 5)",
                                              what, k, data, old_word));
                           apb_expect(channel_reg(k, OFS_TABLE_ADDR), 32'h1FF, 32'd1, {"TABLE_ADDR after the ", what});
                       end
                    2: begin
                           apb_expect(channel_reg(k, OFS_TABLE_ADDR), 32'h1FF, 32'd1, {"TABLE_ADDR after the ", what});
                           apb_write(channel_reg(k, OFS_TABLE_ADDR), 0);
                           apb_read(channel_reg(k, OFS_TABLE_DATA), data);
                           if (data !== value)
                               fail($sformatf("%s of 0x%08h to channel %0d is lost, word 0 reads 0x%08h: the first access after a reset is served normally (FMUX interface, section 5)",
                                              what, value, k, data));
                       end
                    3: begin
                           apb_read(REG_SF_PERIOD, data);
                           if ((data & field_mask(REG_SF_PERIOD)) !== value)
                               fail($sformatf("%s of 0x%08h is lost, SF_PERIOD reads 0x%08h: the first access after a reset is served normally (FMUX interface, section 5)",
                                              what, value, data));
                       end
                    default: begin
                           wait_load_done(what);
                           repeat (8) @(negedge clk_cell);
                           if (cell_ready !== '0)
                               fail($sformatf("%s is lost, cell_ready %b with CTRL at 0: the first access after a reset is served normally (FMUX interface, section 5)",
                                              what, cell_ready));
                       end
                endcase
                if (ready_in_reset !== 1'b0)
                    fail("apb_pready high during presetn: apb_pready is low while the APB logic is in reset (FMUX interface, section 5)");
                count++;
            end
        note($sformatf("%0d accesses after presetn served", count));
        direct_finish(32'd0);
    endtask

    // Strobe errors 16 to 27 cycles before a boundary, one slot phase each, while the next
    // superframe's first P1 is complete and the FIFO full. Closer to the boundary the scheduler
    // has already planned that P1's first sample.
    task automatic run_error_reprime();
        int                  rounds;
        int                  offset;
        int                  played;
        int                  restart;
        int                  threshold;
        longint              nominal;
        logic [CHANNELS-1:0] mask;
        logic [31:0]         status;
        rounds = SLOT_CYCLES;
        void'($value$plusargs("rounds=%d", rounds));
        mask = 1;
        bring_up(600.0, 1'b1);
        direct_channel(0, 1, 40, 16'h4000);
        direct_load(2048 + 40 + 130, mask);
        for (int s = 0; s < 2 * rounds + 3; s++)
            direct_superframe(0, 1, 40, -1);
        direct_expect(0, 0, 1 << 30);
        direct_rule = "after a strobe error a channel primes only on a first P1 taken after the error (FMUX specification, section 7.1)";
        direct_begin();
        wait_primed(mask, "start");
        start_superframe(rnd_range(0, 11), 1, 1'b0);
        played = 0;
        for (int round = 0; round < rounds; round++) begin
            offset  = 16 + round % SLOT_CYCLES;
            nominal = base_cycle + longint'(sf_period) * SLOT_CYCLES;
            wait (samp_cycle >= nominal - offset - 30);
            if (direct_ptr[0] != direct_sf_first[0][played + 1] + 1024 + 8)
                fail($sformatf("bench: channel 0 has taken %0d words before the strobe error, expected %0d, up to the next P1 and 8 body samples",
                               direct_ptr[0], direct_sf_first[0][played + 1] + 1024 + 8));
            strobe_error_at(nominal - offset, base_frac, $sformatf("a strobe %0d cycles before the boundary", offset));

            // The restart takes the first superframe whose first P1 came after the error. STATUS
            // must not show the channel primed before that P1 and a full FIFO were taken.
            restart = played + 1;
            while (direct_sf_first[0][restart] < direct_ptr_strobe[0])
                restart++;
            threshold = direct_sf_first[0][restart] + 1024 + 8;
            forever begin
                int taken;
                taken = direct_ptr[0];
                read_status(status);
                if (status[4] && taken < threshold)
                    fail($sformatf("STATUS 0x%08h shows channel 0 primed %0d cycles after a strobe error %0d cycles before the boundary, with %0d of the 1032 words of the new P1 and a full FIFO taken: %s",
                                   status, samp_cycle - strobe_cycle, offset,
                                   taken > direct_sf_first[0][restart] ? taken - direct_sf_first[0][restart] : 0, direct_rule));
                if (status[4] && status[3:2] != 2'd2)
                    break;
                if (samp_cycle > strobe_cycle + 200000)
                    fail($sformatf("channel 0 never primed after the strobe error, STATUS 0x%08h", status));
                samp_cycles(8);
            end
            direct_expect(0, restart, 1 << 30);
            played = restart;
            start_superframe(rnd_range(0, 11), 1, 1'b0);
        end
        wait_samples(2048 + 40 + 8);
        direct_finish(32'd0);
    endtask

    // Three channels break the superframe plan in each round, and the roles move on by one channel
    // a round. A P1 left out in frame 1 meets frame 0's P1, whose first flag fails the check. A P1
    // left out in frame 0 of a one-frame schedule meets the last superframe's P1, which has the
    // right flag but was sent already, and only the rule that a P1 is sent once can fail it. The
    // third schedule is longer than the superframe, and at four channels the fourth runs in step.
    task automatic run_plan_failure();
        int          period;
        int          whole_len;
        int          cut_len;
        int          left_out;
        int          replayed;
        int          cut;
        logic [31:0] errors;
        period    = 2 * (2048 + 40) + 20;
        whole_len = period - 2048;
        cut_len   = period - 2048 + 50;
        direct_rule = "a P1 check fails on a P1 already sent or with the wrong first flag, the sample planned before a failed check or a cut schedule is still sent, and noise starts at the P1 slot or the boundary (FMUX specification, section 8.1)";
        for (int round = 0; round < CHANNELS; round++) begin
            left_out = round;
            replayed = (round + 1) % CHANNELS;
            cut      = (round + 2) % CHANNELS;
            errors   = (32'h100 << left_out) | (32'h100 << replayed) | (32'h100 << cut);
            if (round > 0)
                bench_restart();
            note($sformatf("round %0d: channel %0d leaves out frame 1's P1, channel %0d the next superframe's P1, channel %0d is cut",
                           round, left_out, replayed, cut));
            bring_up(600.0, 1'b1);
            for (int k = 0; k < CHANNELS; k++)
                if (k == left_out)
                    direct_channel(k, 2, 40, 16'h5000);
                else if (k == replayed)
                    direct_channel(k, 1, whole_len, 16'h5800);
                else if (k == cut)
                    direct_channel(k, 1, cut_len, 16'h6000);
                else
                    direct_channel(k, 2, 40, 16'h4000 + 16'(k) * 16'h0800);
            direct_load(period, '1);

            // frame 1's P1 missing, rejoin on the next superframe
            direct_superframe(left_out, 2, 40, 1);
            direct_superframe(left_out, 2, 40, -1);
            direct_expect(left_out, 0, 2048 + 40);
            direct_expect(left_out, 1, 1 << 30);

            // The body fills the superframe. Its last sample is planned just before the check fails
            // at the boundary, and the next superframe is all noise.
            direct_superframe(replayed, 1, whole_len, -1);
            direct_superframe(replayed, 1, whole_len, 0);
            direct_superframe(replayed, 1, whole_len, -1);
            direct_expect(replayed, 0, 1 << 30);
            direct_expect(replayed, PLAY_NOISE, 0);

            // cut at the boundary, noise through the next superframe
            for (int s = 0; s < 2; s++)
                direct_superframe(cut, 1, cut_len, -1);
            direct_expect(cut, 0, 1 << 30);
            direct_expect(cut, PLAY_NOISE, 0);

            // channels in step
            for (int k = 0; k < CHANNELS; k++)
                if (k != left_out && k != replayed && k != cut)
                    for (int s = 0; s < 2; s++) begin
                        direct_superframe(k, 2, 40, -1);
                        direct_expect(k, s, 1 << 30);
                    end

            direct_noise_check = 1'b1;
            direct_begin();
            wait_primed(bench_enable, $sformatf("round %0d", round));
            start_superframe(rnd_range(0, 11), rnd_range(0, 1), 1'b0);
            wait_samples(longint'(period) + 40);

            // alignment errors of the three failing channels, and no underflow
            if (round + 1 < CHANNELS) begin
                if (error_count > 0)
                    fail($sformatf("%0d data mismatches", error_count));
                apb_expect(REG_ERROR, 32'hFFFF, errors, $sformatf("ERROR at the end of round %0d", round));
            end
        end
        direct_finish(errors);
    endtask

    // The strobe rises before rst_samp_n (round 0) or during it (round 1) and is still high when
    // the reset ends. Channel 0 is enabled but never primed.
    task automatic run_strobe_held();
        logic [31:0] status;
        real         rise_ns;
        bring_up(600.0, 1'b1);
        direct_channel(0, 1, 40, 16'h4000);
        direct_load(200, 1);
        idle_rule = ": a strobe already high when rst_samp_n ends is no rising edge (FMUX interface, section 3)";
        for (int round = 0; round < 2; round++) begin
            // The strobe falls about 1.5 us after the reset ends.
            if (round == 0) begin
                strobe_hold_ns = 2500.0;
                sfn_strobe     = 1'b1;
                strobe_cycle   = samp_cycle;
                samp_cycles(40);
                apb_expect(REG_ERROR, 32'h3, 32'h2, "early strobe before rst_samp_n");
                #(rnd_range(0, 999) / 100.0);
                rst_samp_n = 1'b0;
                #(RESET_MIN_NS);
            end else begin
                rise_ns    = 200.0 + rnd_range(0, 9999) / 100.0;
                rst_samp_n = 1'b0;
                #(rise_ns);
                strobe_hold_ns = RESET_MIN_NS - rise_ns + 1500.0;
                sfn_strobe     = 1'b1;
                strobe_cycle   = samp_cycle;
                #(RESET_MIN_NS - rise_ns);
            end
            if (sfn_strobe !== 1'b1)
                fail("bench: the strobe fell before the end of rst_samp_n");
            rst_samp_n = 1'b1;
            note($sformatf("rst_samp_n ends with sfn_strobe high (round %0d)", round));
            wait (sfn_strobe === 1'b0);
            samp_cycles(40);
            read_status(status);
            if (status[3:2] == 2'd2)
                fail($sformatf("STATUS 0x%08h shows the scheduler running after rst_samp_n%s", status, idle_rule));
            apb_expect(REG_ERROR, 32'h1, 32'h0, {"strobe error after rst_samp_n", idle_rule});
            clear_errors(32'h2);

            // The clk_samp shadows returned to 0. After a load the next rising edge is early.
            apb_write(REG_CFG_LOAD, 1);
            wait_load_done("after rst_samp_n");
            strobe_before_primed($sformatf("rst_samp_n with the strobe high (round %0d)", round));
        end
        direct_finish(32'd0);
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    function automatic void split_list(string text, ref string items [$]);
        int start;
        items.delete();
        start = 0;
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text.substr(i, i) == ",") begin
                if (i > start)
                    items.push_back(text.substr(start, i - 1));
                start = i + 1;
            end
    endfunction

    // Watchdog share of a port-level run; 0 for a run on case files
    function automatic real port_budget_us(string name);
        int rounds;
        rounds = SLOT_CYCLES;
        void'($value$plusargs("rounds=%d", rounds));
        case (name)
            "stale_body":    return 2000.0;
            "apb_release":   return 500.0;
            "error_reprime": return 2000.0 + 400.0 * rounds;
            "plan_failure":  return 1000.0 * CHANNELS;
            "strobe_held":   return 500.0;
            default:         return 0.0;
        endcase
    endfunction

    task automatic start_clocks();
        real period;
        real cell_phase;
        real pclk_phase;
        real tclk_phase;
        if (!$value$plusargs("period_ns=%f", period))
            period = 9.1146;
        samp_half_ns   = $floor(period * 500.0 + 0.5) / 1000.0;
        samp_period_ns = 2.0 * samp_half_ns;
        cell_phase = rnd_range(0, 9999) / 1000.0;
        pclk_phase = rnd_range(0, 39999) / 1000.0;
        tclk_phase = rnd_range(0, 39999) / 1000.0;
        // pclk and tclk stop low when a run takes them over
        fork
            forever #(samp_half_ns) clk_samp = ~clk_samp;
            begin #(cell_phase); forever #5.0 clk_cell = ~clk_cell; end
            begin #(pclk_phase); forever begin #20.0; if (pclk_free || pclk) pclk = ~pclk; end end
            begin #(tclk_phase); forever begin #20.0; if (tclk_free || tclk) tclk = ~tclk; end end
        join_none
    endtask

    initial begin : watchdog
        #1;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run longer than %0.0f us", watchdog_us));
    end

    // The reset synchronizers start in a random state, so the design's assertions are off
    // until every reset pin has been low long enough for them to act.
    initial begin : main
        $assertoff;
        for (int k = 0; k < CHANNELS; k++) begin
            west_ptr[k]     = 0;
            west_sf_next[k] = 0;
            west_hold[k]    = 1'b0;
            west_nofirst[k] = 1'b0;
            west_jump[k]    = 1'b0;
            west_resume[k]  = 1'b0;
            west_keep[k]    = 1'b0;
            west_since_first[k] = 0;
            west_count[k]   = 0;
            car_mode[k]     = CAR_WAIT;
            car_seq[k]      = -1;
            car_off[k]      = 0;
            car_cand[k]     = '0;
            car_cand_lo[k]  = 0;
            car_floor[k]    = 0;
            car_count[k]    = 0;
            car_tokens[k]   = 0.0;
            car_rate[k]     = 0.0;
            smp_ptr[k]      = 0;
            smp_sf_next[k]  = 0;
            smp_hold[k]     = 1'b0;
            smp_nofirst[k]  = 1'b0;
            smp_jump[k]     = 1'b0;
            smp_count[k]    = 0;
            ch_pending[k]   = 0;
            ch_mode[k]      = CH_OFF;
            ch_seq[k]       = 0;
            noise_index[k]  = 0;
        end
        traffic_defaults();

        // +test and +seed may list several runs, separated by commas. Only port-level runs, which
        // need no case files, may follow the first.
        begin
            string text;
            if (!$value$plusargs("test=%s", text))
                text = test_name;
            split_list(text, tests);
            text = "1";
            void'($value$plusargs("seed=%s", text));
            test_seeds.delete();
            begin
                string items [$];
                split_list(text, items);
                foreach (items[i])
                    test_seeds.push_back(items[i].atoi());
            end
            while (test_seeds.size() < tests.size())
                test_seeds.push_back(test_seeds[test_seeds.size() - 1] + 1);
        end
        test_name = tests[0];
        seed      = test_seeds[0];
        rng_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
        if (rng_state == 0)
            rng_state = 1;
        start_clocks();
        void'($value$plusargs("verbose=%d", verbose));
        void'($value$plusargs("errors=%d", error_limit));
        if (!$value$plusargs("case=%s", case_name))
            case (test_name)
                "workload", "mixed", "cfgchange", "bias": case_name = test_name;
                default:                                  case_name = "strobe";
            endcase
        case_dir = {`FMUX_CASES, "/", case_name};
        note($sformatf("test %s, case %s, seed %0d", test_name, case_name, seed));
        load_case();
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
            watchdog_us = port_budget_us(tests[0]);
            if (watchdog_us == 0.0)
                watchdog_us = 2000.0 + 6.0 * sf_period * SLOT_CYCLES * samp_period_ns / 1000.0;
            for (int i = 1; i < tests.size(); i++)
                watchdog_us += port_budget_us(tests[i]);
        end
        for (int i = 1; i < tests.size(); i++)
            if (port_budget_us(tests[i]) == 0.0 || tests[0] == "scan")
                fail($sformatf("test %s cannot follow %s in one run", tests[i], tests[i - 1]));

        for (test_index = 0; test_index < tests.size(); test_index++) begin
            if (test_index > 0) begin
                bench_restart();
                test_name = tests[test_index];
                seed      = test_seeds[test_index];
                rng_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
                if (rng_state == 0)
                    rng_state = 1;
                note($sformatf("test %s, seed %0d", test_name, seed));
            end
            case (test_name)
                "workload":      run_workload();
                "mixed":         run_mixed();
                "strobe":        run_strobe();
                "reset_cell":    run_reset_cell();
                "reset_samp":    run_reset_samp();
                "reset_apb":     run_reset_apb();
                "reset_all":     run_reset_all();
                "table":         run_table();
                "cfgchange":     run_cfgchange();
                "bias":          run_bias();
                "scan":          run_scan();
                "disable":       run_disable();
                "stale_body":    run_stale_body();
                "apb_release":   run_apb_release();
                "error_reprime": run_error_reprime();
                "plan_failure":  run_plan_failure();
                "strobe_held":   run_strobe_held();
                default:         fail($sformatf("unknown test %s", test_name));
            endcase
        end
    end

endmodule
