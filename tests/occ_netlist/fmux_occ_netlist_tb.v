// -----------------------------------------------------------------------------
// fmux_occ_netlist_tb.v   Capture pulse bench of the flat netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// top module of the level (fmux or fmux4)
`ifndef FMUX_TOP
`define FMUX_TOP fmux
`endif

module fmux_occ_netlist_tb;

    // capture-enable chain, positions counted from scan_in
    parameter CHAINS         = 28;
    parameter CHANNELS       = 3;
    parameter ENABLE_CHAIN   = 0;
    parameter ENABLE_LENGTH  = 3;
    parameter SAMP_POSITION  = 0;
    parameter APB_POSITION   = 1;
    parameter CELL_POSITION  = 2;

    // -------------------------------------------------------------------------
    // Clocks and tester times
    // -------------------------------------------------------------------------

    localparam real SAMP_PERIOD   = 9.1146;
    localparam real CELL_PERIOD   = 10.0;
    localparam real PCLK_PERIOD   = 40.0;
    localparam real TCLK_PERIOD   = 40.0;
    localparam real TCLK_HIGH     = 20.0;
    localparam real SAMP_START    = 1.3;
    localparam real CELL_START    = 3.77;
    localparam real PCLK_START    = 11.1;

    localparam real FALL_LOW_MIN  = 40.0;
    localparam real SCAN_LOW_MIN  = 120.0;
    localparam real RISE_LOW_MIN  = 80.0;

    localparam real TOLERANCE     = 0.02;
    localparam real WATCHDOG_NS   = 5.0e6;

    // observed clocks
    localparam SAMP_OUT = 0;
    localparam CELL_OUT = 1;
    localparam APB_OUT  = 2;
    localparam SAMP_REF = 3;
    localparam CELL_REF = 4;
    localparam PCLK_REF = 5;
    localparam TCLK_REF = 6;
    localparam CLOCKS   = 7;

    // pattern selections
    localparam SELECT_NONE = 0;
    localparam SELECT_SAMP = 1;
    localparam SELECT_CELL = 2;
    localparam SELECT_APB  = 3;

    localparam DEPTH      = 256;
    localparam ERROR_SHOW = 30;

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
    wire                clk_out_samp;
    wire                clk_out_cell;
    wire                clk_out_apb;

    integer errors;
    integer patterns;
    integer capture_pulses;
    integer matched_pulses;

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

    // The controllers are not modules in the flat netlist, so their clocks
    // are taken at the output pins of their gate cells.
    assign clk_out_samp = dut.\u_occ_samp.u_gate.u_cell .GCLK;
    assign clk_out_cell = dut.\u_occ_cell.u_gate.u_cell .GCLK;
    assign clk_out_apb  = dut.\u_pclk_gate.u_gate.u_cell .GCLK;

    // -------------------------------------------------------------------------
    // Free-running functional clocks
    // -------------------------------------------------------------------------

    // Edges are placed from absolute times, so the 1 ps rounding of each
    // delay does not accumulate into a period error.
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
            wait_until(SAMP_START + edge_count * SAMP_PERIOD / 2.0);
            clk_samp = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end

    initial begin : cell_generator
        integer edge_count;
        clk_cell = 1'b0;
        edge_count = 0;
        forever begin
            wait_until(CELL_START + edge_count * CELL_PERIOD / 2.0);
            clk_cell = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end

    initial begin : pclk_generator
        integer edge_count;
        pclk = 1'b0;
        edge_count = 0;
        forever begin
            wait_until(PCLK_START + edge_count * PCLK_PERIOD / 2.0);
            pclk = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Pulse monitor
    // -------------------------------------------------------------------------

    // Every pulse of every observed clock is kept in a ring of DEPTH entries.
    // While a clock is armed, each high time must equal one of its allowed
    // widths and each low time must be at least its shortest low time.
    real    rise_time  [0:CLOCKS*DEPTH-1];
    real    fall_time  [0:CLOCKS*DEPTH-1];
    integer pulse_count[0:CLOCKS-1];
    real    last_rise  [0:CLOCKS-1];
    real    last_fall  [0:CLOCKS-1];
    reg     armed      [0:CLOCKS-1];
    real    high_a     [0:CLOCKS-1];
    real    high_b     [0:CLOCKS-1];
    real    low_min    [0:CLOCKS-1];
    reg     level      [0:CLOCKS-1];

    task report_error;
        input [8*240-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= ERROR_SHOW)
                $display("ERROR %0.3f ns: %0s", $realtime, message);
            else if (errors == ERROR_SHOW + 1)
                $display("ERROR further errors not shown");
        end
    endtask

    function [8*8-1:0] clock_name;
        input integer id;
        begin
            case (id)
                SAMP_OUT: clock_name = "samp";
                CELL_OUT: clock_name = "cell";
                APB_OUT:  clock_name = "apb";
                SAMP_REF: clock_name = "clk_samp";
                CELL_REF: clock_name = "clk_cell";
                PCLK_REF: clock_name = "pclk";
                default:  clock_name = "tclk";
            endcase
        end
    endfunction

    function width_allowed;
        input integer id;
        input real    width;
        begin
            width_allowed = (width >= high_a[id] - TOLERANCE && width <= high_a[id] + TOLERANCE) ||
                            (width >= high_b[id] - TOLERANCE && width <= high_b[id] + TOLERANCE);
        end
    endfunction

    task observe;
        input integer id;
        input         value;
        reg [8*240-1:0] message;
        integer       slot;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                if (armed[id]) begin
                    $sformat(message, "%0s clock output is %b", clock_name(id), value);
                    report_error(message);
                end
            end else if (value === 1'b1 && level[id] !== 1'b1) begin
                if (armed[id] && $realtime - last_fall[id] < low_min[id] - TOLERANCE) begin
                    $sformat(message, "%0s low for %0.3f ns, shortest allowed %0.3f ns",
                             clock_name(id), $realtime - last_fall[id], low_min[id]);
                    report_error(message);
                end
                slot = id * DEPTH + pulse_count[id] % DEPTH;
                rise_time[slot] = $realtime;
                fall_time[slot] = -1.0;
                pulse_count[id] = pulse_count[id] + 1;
                last_rise[id] = $realtime;
            end else if (value === 1'b0 && level[id] === 1'b1) begin
                if (armed[id] && !width_allowed(id, $realtime - last_rise[id])) begin
                    $sformat(message, "%0s high for %0.3f ns from %0.3f ns, allowed %0.3f or %0.3f ns",
                             clock_name(id), $realtime - last_rise[id], last_rise[id], high_a[id], high_b[id]);
                    report_error(message);
                end
                slot = id * DEPTH + (pulse_count[id] - 1) % DEPTH;
                fall_time[slot] = $realtime;
                last_fall[id] = $realtime;
            end
            level[id] = value;
        end
    endtask

    always @(clk_out_samp) observe(SAMP_OUT, clk_out_samp);
    always @(clk_out_cell) observe(CELL_OUT, clk_out_cell);
    always @(clk_out_apb)  observe(APB_OUT,  clk_out_apb);
    always @(clk_samp)     observe(SAMP_REF, clk_samp);
    always @(clk_cell)     observe(CELL_REF, clk_cell);
    always @(pclk)         observe(PCLK_REF, pclk);
    always @(tclk)         observe(TCLK_REF, tclk);

    task arm_outputs;
        input value;
        begin
            armed[SAMP_OUT] = value;
            armed[CELL_OUT] = value;
            armed[APB_OUT]  = value;
        end
    endtask

    // -------------------------------------------------------------------------
    // Window checks
    // -------------------------------------------------------------------------

    integer window_slot [0:DEPTH-1];
    reg     window_used [0:DEPTH-1];
    integer window_size;
    integer expect_slot [0:DEPTH-1];
    integer expect_size;

    // collect the pulses of one clock that rise in [start, stop)
    task collect;
        input integer id;
        input real    start;
        input real    stop;
        input         to_expect;
        integer       index;
        integer       first;
        integer       slot;
        begin
            if (to_expect)
                expect_size = 0;
            else
                window_size = 0;
            first = pulse_count[id] > DEPTH ? pulse_count[id] - DEPTH : 0;
            for (index = first; index < pulse_count[id]; index = index + 1) begin
                slot = id * DEPTH + index % DEPTH;
                if (rise_time[slot] >= start && rise_time[slot] < stop) begin
                    if (to_expect) begin
                        expect_slot[expect_size] = slot;
                        expect_size = expect_size + 1;
                    end else begin
                        window_slot[window_size] = slot;
                        window_used[window_size] = 1'b0;
                        window_size = window_size + 1;
                    end
                end
            end
        end
    endtask

    // Every expected pulse must appear on the output with the same edges.
    // Expected pulses that rise inside (skip_start, skip_stop) are left out.
    task match_expected;
        input integer        id;
        input real           skip_start;
        input real           skip_stop;
        input [8*160-1:0]    label;
        integer              index;
        integer              candidate;
        integer              found;
        reg [8*240-1:0]      message;
        begin
            for (index = 0; index < expect_size; index = index + 1) begin
                if (!(rise_time[expect_slot[index]] > skip_start && rise_time[expect_slot[index]] < skip_stop)) begin
                    found = 0;
                    for (candidate = 0; candidate < window_size; candidate = candidate + 1) begin
                        if (!found && !window_used[candidate] &&
                            rise_time[window_slot[candidate]] >= rise_time[expect_slot[index]] - TOLERANCE &&
                            rise_time[window_slot[candidate]] <= rise_time[expect_slot[index]] + TOLERANCE &&
                            fall_time[window_slot[candidate]] >= fall_time[expect_slot[index]] - TOLERANCE &&
                            fall_time[window_slot[candidate]] <= fall_time[expect_slot[index]] + TOLERANCE) begin
                            found = 1;
                            window_used[candidate] = 1'b1;
                        end
                    end
                    if (!found) begin
                        $sformat(message, "%0s: %0s pulse %0.3f to %0.3f ns missing or cut, %0s",
                                 clock_name(id), clock_name(expect_slot[index] / DEPTH),
                                 rise_time[expect_slot[index]], fall_time[expect_slot[index]], label);
                        report_error(message);
                    end else begin
                        matched_pulses = matched_pulses + 1;
                    end
                end
            end
        end
    endtask

    task report_unmatched;
        input integer     id;
        input [8*160-1:0] label;
        integer           candidate;
        reg [8*240-1:0]   message;
        begin
            for (candidate = 0; candidate < window_size; candidate = candidate + 1) begin
                if (!window_used[candidate]) begin
                    $sformat(message, "%0s: unexpected pulse %0.3f to %0.3f ns, %0s", clock_name(id),
                             rise_time[window_slot[candidate]], fall_time[window_slot[candidate]], label);
                    report_error(message);
                end
            end
        end
    endtask

    // One fast controller over one pattern. Shift pulses must pass whole.
    // If selected, exactly two pulses of the functional clock, one period
    // apart, lie wholly inside the scan_en low window, else none.
    task check_fast;
        input integer     id;
        input             selected;
        input real        period;
        input real        start;
        input real        stop;
        input real        scan_fall;
        input real        scan_rise;
        input [8*160-1:0] label;
        integer           candidate;
        integer           count;
        real              first_rise;
        real              second_rise;
        reg [8*240-1:0]   message;
        begin
            collect(id, start, stop, 1'b0);
            collect(TCLK_REF, start, stop, 1'b1);
            match_expected(id, scan_fall, scan_rise, label);
            count = 0;
            first_rise = 0.0;
            second_rise = 0.0;
            for (candidate = 0; candidate < window_size; candidate = candidate + 1) begin
                if (!window_used[candidate]) begin
                    count = count + 1;
                    if (rise_time[window_slot[candidate]] <= scan_fall || fall_time[window_slot[candidate]] < 0.0 ||
                        fall_time[window_slot[candidate]] >= scan_rise) begin
                        $sformat(message, "%0s: capture pulse %0.3f to %0.3f ns outside scan_en low %0.3f to %0.3f ns, %0s",
                                 clock_name(id), rise_time[window_slot[candidate]], fall_time[window_slot[candidate]],
                                 scan_fall, scan_rise, label);
                        report_error(message);
                    end
                    if (count == 1)
                        first_rise = rise_time[window_slot[candidate]];
                    if (count == 2)
                        second_rise = rise_time[window_slot[candidate]];
                end
            end
            if (count != (selected ? 2 : 0)) begin
                $sformat(message, "%0s: %0d capture pulses, expected %0d, %0s", clock_name(id), count,
                         selected ? 2 : 0, label);
                report_error(message);
                report_unmatched(id, label);
            end else if (selected) begin
                capture_pulses = capture_pulses + 2;
                if (second_rise - first_rise < period - TOLERANCE || second_rise - first_rise > period + TOLERANCE) begin
                    $sformat(message, "%0s: capture pulses %0.3f ns apart, period %0.3f ns, %0s",
                             clock_name(id), second_rise - first_rise, period, label);
                    report_error(message);
                end
            end
        end
    endtask

    // The pclk test gate over one pattern. Every tclk pulse passes in shift,
    // the capture pulse only when the gate is selected.
    task check_apb;
        input             selected;
        input real        start;
        input real        stop;
        input real        scan_fall;
        input real        scan_rise;
        input [8*160-1:0] label;
        integer           index;
        begin
            collect(APB_OUT, start, stop, 1'b0);
            collect(TCLK_REF, start, stop, 1'b1);
            if (selected)
                match_expected(APB_OUT, 1.0e30, 0.0, label);
            else
                match_expected(APB_OUT, scan_fall, scan_rise, label);
            for (index = 0; index < expect_size; index = index + 1)
                if (selected && rise_time[expect_slot[index]] > scan_fall && rise_time[expect_slot[index]] < scan_rise)
                    capture_pulses = capture_pulses + 1;
            report_unmatched(APB_OUT, label);
        end
    endtask

    // -------------------------------------------------------------------------
    // Tester
    // -------------------------------------------------------------------------

    real last_tclk_fall;

    task tclk_pulse;
        input real rise_at;
        begin
            if (rise_at < $realtime - 0.0005)
                report_error("bench schedules a tclk pulse in the past");
            wait_until(rise_at);
            tclk = 1'b1;
            wait_until(rise_at + TCLK_HIGH);
            tclk = 1'b0;
            last_tclk_fall = $realtime;
        end
    endtask

    // earliest time not before `earliest' at the given phase of a clock
    function real next_phase;
        input real earliest;
        input real clock_start;
        input real period;
        input real phase;
        integer    cycles;
        begin
            cycles = $rtoi((earliest - clock_start - phase) / period);
            next_phase = clock_start + phase + cycles * period;
            while (next_phase < earliest)
                next_phase = next_phase + period;
        end
    endfunction

    // value of the capture-enable flop at a chain position for a selection
    function enable_bit;
        input integer select;
        input integer position;
        begin
            enable_bit = (position == SAMP_POSITION && select == SELECT_SAMP) ||
                         (position == APB_POSITION  && select == SELECT_APB)  ||
                         (position == CELL_POSITION && select == SELECT_CELL);
        end
    endfunction

    // scan_in changes in the middle of the low phase before its pulse
    task shift_pulse;
        input      value;
        input real rise_at;
        begin
            wait_until(rise_at - (TCLK_PERIOD - TCLK_HIGH) / 2.0);
            scan_in[ENABLE_CHAIN] = value;
            tclk_pulse(rise_at);
        end
    endtask

    function [8*8-1:0] select_name;
        input integer select;
        begin
            case (select)
                SELECT_SAMP: select_name = "samp";
                SELECT_CELL: select_name = "cell";
                SELECT_APB:  select_name = "apb";
                default:     select_name = "none";
            endcase
        end
    endfunction

    // One capture pattern. The fall and the rise of scan_en are placed at a
    // phase of the selected domain's clock (clk_samp for the pclk gate and
    // for no selection). A negative rise phase gives a scan_en low time of
    // exactly scan_low. The last shift pulse ends fall_gap before the fall,
    // and the first shift pulse after the rise starts rise_gap after it.
    // A negative capture delay gives no tclk pulse in capture. The shift
    // before the fall loads the capture-enable chain with the selection,
    // and the shift after the rise fills it with ones, so a pattern that
    // did not load its own selection selects every domain.
    task run_pattern;
        input integer select;
        input real    fall_phase;
        input real    fall_gap;
        input real    scan_low;
        input real    rise_phase;
        input real    rise_gap;
        input real    capture_delay;
        real          period;
        real          clock_start;
        real          start;
        real          earliest;
        real          scan_fall;
        real          scan_rise;
        real          stop;
        integer       shift;
        reg [8*160-1:0] label;
        reg [8*240-1:0] message;
        begin
            if (select == SELECT_CELL) begin
                period = CELL_PERIOD;
                clock_start = CELL_START;
            end else begin
                period = SAMP_PERIOD;
                clock_start = SAMP_START;
            end
            start = $realtime;
            earliest = last_tclk_fall + TCLK_PERIOD - TCLK_HIGH;
            if (earliest < start)
                earliest = start;
            scan_fall = next_phase(earliest + (ENABLE_LENGTH - 1) * TCLK_PERIOD + TCLK_HIGH + fall_gap,
                                   clock_start, period, fall_phase);
            $sformat(label, "pattern %0d (%0s, fall phase %0.3f, fall gap %0.1f, low %0.1f, rise phase %0.3f, rise gap %0.1f, capture tclk %0.1f)",
                     patterns, select_name(select), fall_phase, fall_gap, scan_low, rise_phase, rise_gap, capture_delay);

            // load the capture enables, the last position first
            for (shift = 0; shift < ENABLE_LENGTH; shift = shift + 1)
                shift_pulse(enable_bit(select, ENABLE_LENGTH - 1 - shift),
                            scan_fall - fall_gap - TCLK_HIGH - (ENABLE_LENGTH - 1 - shift) * TCLK_PERIOD);

            // capture
            wait_until(scan_fall);
            if (scan_out[ENABLE_CHAIN] !== enable_bit(select, ENABLE_LENGTH - 1)) begin
                $sformat(message, "scan_out[%0d] is %b after the load, expected %b, %0s", ENABLE_CHAIN,
                         scan_out[ENABLE_CHAIN], enable_bit(select, ENABLE_LENGTH - 1), label);
                report_error(message);
            end
            scan_en = 1'b0;
            if (rise_phase < 0.0)
                scan_rise = scan_fall + scan_low;
            else
                scan_rise = next_phase(scan_fall + scan_low, clock_start, period, rise_phase);
            if (capture_delay >= 0.0)
                tclk_pulse(scan_fall + capture_delay);
            wait_until(scan_rise);
            scan_en = 1'b1;

            // shift
            for (shift = 0; shift < 3 || shift < ENABLE_LENGTH; shift = shift + 1)
                shift_pulse(1'b1, scan_rise + rise_gap + shift * TCLK_PERIOD);
            stop = $realtime + 1.0;
            wait_until(stop);

            check_fast(SAMP_OUT, select == SELECT_SAMP, SAMP_PERIOD, start, stop, scan_fall, scan_rise, label);
            check_fast(CELL_OUT, select == SELECT_CELL, CELL_PERIOD, start, stop, scan_fall, scan_rise, label);
            check_apb(select == SELECT_APB, start, stop, scan_fall, scan_rise, label);
            patterns = patterns + 1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Sweeps
    // -------------------------------------------------------------------------

    localparam PHASE_STEPS = 100;
    localparam GAP_STEPS   = 40;

    real edge_phase [0:7];

    // Fall phases over one functional period, in fine steps, with extra
    // points at and 1 ps beside both clock edges. All tester times minimum.
    task sweep_fall_phase;
        input integer select;
        input real    period;
        integer       step;
        begin
            for (step = 0; step < PHASE_STEPS; step = step + 1)
                run_pattern(select, step * period / PHASE_STEPS, FALL_LOW_MIN, SCAN_LOW_MIN, -1.0, RISE_LOW_MIN, FALL_LOW_MIN);
            edge_phase[0] = 0.001;
            edge_phase[1] = period - 0.001;
            edge_phase[2] = period / 2.0 - 0.001;
            edge_phase[3] = period / 2.0;
            edge_phase[4] = period / 2.0 + 0.001;
            edge_phase[5] = 0.0;
            for (step = 0; step < 6; step = step + 1)
                run_pattern(select, edge_phase[step], FALL_LOW_MIN, SCAN_LOW_MIN, -1.0, RISE_LOW_MIN, FALL_LOW_MIN);
        end
    endtask

    // Gap from the last shift pulse to the fall over one tclk period.
    task sweep_fall_gap;
        input integer select;
        input real    period;
        integer       step;
        integer       phase;
        begin
            for (step = 0; step <= GAP_STEPS; step = step + 1)
                for (phase = 0; phase < 8; phase = phase + 1)
                    run_pattern(select, phase * period / 8.0 + 0.13, FALL_LOW_MIN + step * TCLK_PERIOD / GAP_STEPS,
                                SCAN_LOW_MIN, -1.0, RISE_LOW_MIN, FALL_LOW_MIN);
        end
    endtask

    // Rise phases over one functional period, for several fall phases.
    task sweep_rise_phase;
        input integer select;
        input real    period;
        integer       step;
        integer       fall;
        begin
            for (fall = 0; fall < 4; fall = fall + 1)
                for (step = 0; step < PHASE_STEPS; step = step + 1)
                    run_pattern(select, fall * period / 4.0 + 0.37, FALL_LOW_MIN, SCAN_LOW_MIN,
                                step * period / PHASE_STEPS, RISE_LOW_MIN, FALL_LOW_MIN);
            edge_phase[0] = 0.0;
            edge_phase[1] = 0.001;
            edge_phase[2] = period - 0.001;
            edge_phase[3] = period / 2.0 - 0.001;
            edge_phase[4] = period / 2.0;
            edge_phase[5] = period / 2.0 + 0.001;
            for (step = 0; step < 6; step = step + 1)
                run_pattern(select, 0.37, FALL_LOW_MIN, SCAN_LOW_MIN, edge_phase[step], RISE_LOW_MIN, FALL_LOW_MIN);
        end
    endtask

    // Gap from the rise to the first shift pulse over one tclk period.
    task sweep_rise_gap;
        input integer select;
        input real    period;
        integer       step;
        integer       phase;
        begin
            for (step = 0; step <= GAP_STEPS; step = step + 1)
                for (phase = 0; phase < 8; phase = phase + 1)
                    run_pattern(select, 0.37, FALL_LOW_MIN, SCAN_LOW_MIN, phase * period / 8.0 + 0.11,
                                RISE_LOW_MIN + step * TCLK_PERIOD / GAP_STEPS, FALL_LOW_MIN);
        end
    endtask

    task sweep_domain;
        input integer select;
        input real    period;
        integer       step;
        begin
            sweep_fall_phase(select, period);
            sweep_fall_gap(select, period);
            sweep_rise_phase(select, period);
            sweep_rise_gap(select, period);

            // long capture windows with a late tclk pulse, and no tclk pulse
            for (step = 0; step < 4; step = step + 1) begin
                run_pattern(select, step * period / 4.0, FALL_LOW_MIN, 1000.0 + step * 77.7, -1.0, RISE_LOW_MIN, 700.0 + step * 50.0);
                run_pattern(select, step * period / 4.0 + 0.2, FALL_LOW_MIN, SCAN_LOW_MIN, -1.0, RISE_LOW_MIN, -1.0);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Main sequence
    // -------------------------------------------------------------------------

    initial begin : watchdog
        #(WATCHDOG_NS);
        $display("OCC SIM FAIL: watchdog at %0.0f ns", $realtime);
        $finish;
    end

    initial begin : main
        integer id;
        integer step;

        errors = 0;
        patterns = 0;
        capture_pulses = 0;
        matched_pulses = 0;
        last_tclk_fall = 0.0;
        for (id = 0; id < CLOCKS; id = id + 1) begin
            pulse_count[id] = 0;
            last_rise[id] = 0.0;
            last_fall[id] = 0.0;
            armed[id] = 1'b0;
            level[id] = 1'b0;
        end
        high_a[SAMP_OUT]  = SAMP_PERIOD / 2.0;
        high_b[SAMP_OUT]  = TCLK_HIGH;
        low_min[SAMP_OUT] = SAMP_PERIOD / 2.0;
        high_a[CELL_OUT]  = CELL_PERIOD / 2.0;
        high_b[CELL_OUT]  = TCLK_HIGH;
        low_min[CELL_OUT] = CELL_PERIOD / 2.0;
        high_a[APB_OUT]   = PCLK_PERIOD / 2.0;
        high_b[APB_OUT]   = TCLK_HIGH;
        low_min[APB_OUT]  = PCLK_PERIOD / 2.0;
        for (id = SAMP_REF; id < CLOCKS; id = id + 1) begin
            high_a[id]  = 0.0;
            high_b[id]  = 0.0;
            low_min[id] = 0.0;
        end

        tclk       = 1'b0;
        test_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = {CHAINS{1'b0}};
        rst_samp_n = 1'b0;
        rst_cell_n = 1'b0;
        presetn    = 1'b0;

        // functional mode, in reset
        #50;
        arm_outputs(1'b1);
        #1000;
        collect(SAMP_OUT, 100.0, 900.0, 1'b0);
        collect(SAMP_REF, 100.0, 900.0, 1'b1);
        match_expected(SAMP_OUT, 1.0e30, 0.0, "functional mode");
        report_unmatched(SAMP_OUT, "functional mode");
        collect(CELL_OUT, 100.0, 900.0, 1'b0);
        collect(CELL_REF, 100.0, 900.0, 1'b1);
        match_expected(CELL_OUT, 1.0e30, 0.0, "functional mode");
        report_unmatched(CELL_OUT, "functional mode");
        collect(APB_OUT, 100.0, 900.0, 1'b0);
        collect(PCLK_REF, 100.0, 900.0, 1'b1);
        match_expected(APB_OUT, 1.0e30, 0.0, "functional mode");
        report_unmatched(APB_OUT, "functional mode");
        if (pulse_count[SAMP_REF] < 100 || pulse_count[CELL_REF] < 90 || pulse_count[PCLK_REF] < 20)
            report_error("functional clocks not running");

        // Entering test mode is a static change and is not checked for
        // glitches. The outputs are armed again once shift has settled.
        // The resets are released, so the logic behind the gates shifts and
        // captures as in a real pattern.
        arm_outputs(1'b0);
        scan_en    = 1'b1;
        test_mode  = 1'b1;
        rst_samp_n = 1'b1;
        rst_cell_n = 1'b1;
        presetn    = 1'b1;
        #300;
        for (step = 0; step < 3; step = step + 1)
            tclk_pulse($realtime + 20.0);
        #100;
        arm_outputs(1'b1);

        sweep_domain(SELECT_SAMP, SAMP_PERIOD);
        sweep_domain(SELECT_CELL, CELL_PERIOD);

        // pclk gate and patterns that select no domain
        for (step = 0; step < 10; step = step + 1) begin
            run_pattern(SELECT_APB,  step * SAMP_PERIOD / 10.0, FALL_LOW_MIN, SCAN_LOW_MIN, -1.0, RISE_LOW_MIN, FALL_LOW_MIN);
            run_pattern(SELECT_NONE, step * SAMP_PERIOD / 10.0, FALL_LOW_MIN, SCAN_LOW_MIN, -1.0, RISE_LOW_MIN, FALL_LOW_MIN);
        end
        run_pattern(SELECT_APB, 0.5, FALL_LOW_MIN + 13.0, 400.0, -1.0, RISE_LOW_MIN + 7.0, 300.0);

        // a late pulse after the last pattern
        #500;
        collect(SAMP_OUT, $realtime - 500.0, $realtime, 1'b0);
        report_unmatched(SAMP_OUT, "after the last pattern");
        collect(CELL_OUT, $realtime - 500.0, $realtime, 1'b0);
        report_unmatched(CELL_OUT, "after the last pattern");
        collect(APB_OUT, $realtime - 500.0, $realtime, 1'b0);
        report_unmatched(APB_OUT, "after the last pattern");

        $display("patterns %0d, capture pulses %0d, matched pulses %0d, errors %0d",
                 patterns, capture_pulses, matched_pulses, errors);
        if (errors == 0 && patterns > 0)
            $display("OCC SIM PASS");
        else
            $display("OCC SIM FAIL");
        $finish;
    end

endmodule
