// -----------------------------------------------------------------------------
// fmux_idle_tb.sv         Idle-channel rules around the top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fmux_idle_tb;

    localparam int CHANNELS = `FMUX_CHANNELS;

    fmux_tb bench ();

    // =========================================================================
    // Design nets
    // =========================================================================

    wire                samp_clk    = bench.dut.samp_clk;
    wire                samp_rst_n  = bench.dut.samp_rst_n;
    wire                scan_en     = bench.dut.scan_en;
    wire [CHANNELS-1:0] samp_enable = bench.dut.samp_enable;
    wire [CHANNELS-1:0] enable      = bench.dut.u_samp_path.enable;
    wire [CHANNELS-1:0] request     = bench.dut.u_samp_path.request;
    wire [CHANNELS-1:0] plan_replay = bench.dut.u_samp_path.plan_replay;
    wire [CHANNELS-1:0] plan_noise  = bench.dut.u_samp_path.plan_noise;
    wire [3:0]          slot        = bench.dut.u_samp_path.slot;

    int gate_cycles   [CHANNELS];
    int request_slots [CHANNELS];
    bit reset_seen = 1'b0;

    initial begin
        if ($bits(bench.dut.samp_enable) != CHANNELS) begin
            $display("IDLE CHECK FAIL: the design has %0d channels, this check %0d", $bits(bench.dut.samp_enable), CHANNELS);
            $finish;
        end
        for (int k = 0; k < CHANNELS; k++) begin
            gate_cycles[k]   = 0;
            request_slots[k] = 0;
        end
    end

    task automatic violation(input string rule, input string message);
        $display("IDLE CHECK FAIL: %s rule, %s at %0.3f ns", rule, message, $realtime);
        $finish;
    endtask

    // Nothing is judged until clk_samp's reset has acted, because the reset synchronizer starts in
    // a random state.
    always @(negedge samp_clk)
        if (!samp_rst_n)
            reset_seen = 1'b1;

    // =========================================================================
    // Gate rule: a disabled channel's clk_samp gate passes no edge
    // =========================================================================

    generate
        for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_gate
            wire gated_clk = bench.dut.g_samp_gate[ch].u_samp_gate.clk_out;
            bit  closed    = 1'b0;

            // The conditions are taken in the low phase, while the gate's latch is open. A reset or
            // scan_en change inside that phase drops the check of the next edge, which a gate may
            // then pass.
            always @(negedge samp_clk)
                closed = reset_seen && !samp_enable[ch] && samp_rst_n && !scan_en;

            always @(samp_enable[ch] or samp_rst_n or scan_en)
                if (!samp_clk)
                    closed = 1'b0;

            always @(posedge samp_clk)
                if (closed)
                    gate_cycles[ch]++;

            always @(posedge gated_clk)
                if (closed)
                    violation("gate", $sformatf("clk_samp gate of disabled channel %0d passed an edge", ch));
        end
    endgenerate

    // =========================================================================
    // Request rule: a disabled channel never requests the shared arithmetic
    // =========================================================================

    // Requests and their terms come from flops of clk_samp, so they are read half a cycle after
    // the edge. A request slot counts when the channel's plan holds a P1 replay or noise, where a
    // request would be made if the channel were enabled.
    generate
        for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_request
            always @(negedge samp_clk) begin
                if (reset_seen && samp_rst_n && !enable[ch]) begin
                    if (request[ch])
                        violation("request", $sformatf("disabled channel %0d requested the shared arithmetic", ch));
                    if (slot == bench.dut.u_samp_path.channel[ch].REQUEST_SLOT && (plan_replay[ch] || plan_noise[ch]))
                        request_slots[ch]++;
                end
            end
        end
    endgenerate

    // =========================================================================
    // Summary
    // =========================================================================

    final begin
        string gate_line;
        string request_line;
        gate_line    = "idle gate cycles";
        request_line = "idle request slots";
        for (int k = 0; k < CHANNELS; k++) begin
            gate_line    = $sformatf("%s %0d", gate_line, gate_cycles[k]);
            request_line = $sformatf("%s %0d", request_line, request_slots[k]);
        end
        $display("%s", gate_line);
        $display("%s", request_line);
    end

endmodule
