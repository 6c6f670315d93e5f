// -----------------------------------------------------------------------------
// fmux_sched.v            Superframe scheduler and east port
// -----------------------------------------------------------------------------

module fmux_sched #(
    parameter CHANNELS = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   sfn_strobe,
    output reg                    up_valid,
    output reg  [32*CHANNELS-1:0] up_data,

    input  wire [CHANNELS-1:0]    enable,
    input  wire [29:0]            cfg_sf_period,
    input  wire [8*CHANNELS-1:0]  cfg_n_t2,
    input  wire [8*CHANNELS-1:0]  cfg_fef_interval,
    input  wire [22*CHANNELS-1:0] cfg_frame_len,
    input  wire [22*CHANNELS-1:0] cfg_fef_len,
    input  wire [16*CHANNELS-1:0] cfg_noise_gain,
    input  wire [CHANNELS-1:0]    ring_rst,

    input  wire [32*CHANNELS-1:0] fifo_data,
    input  wire [CHANNELS-1:0]    fifo_empty,
    input  wire [CHANNELS-1:0]    fifo_full,
    output wire [CHANNELS-1:0]    fifo_pop,
    input  wire [CHANNELS-1:0]    discarding,
    output reg  [CHANNELS-1:0]    realign,
    output wire [CHANNELS-1:0]    fifo_planned,
    output wire [CHANNELS-1:0]    in_step,

    input  wire [32*CHANNELS-1:0] p1_sample,
    input  wire [CHANNELS-1:0]    p1_missing,
    input  wire [CHANNELS-1:0]    p1_next_begun,
    input  wire [CHANNELS-1:0]    p1_next_first,
    input  wire [CHANNELS-1:0]    p1_next_complete,
    output wire [CHANNELS-1:0]    p1_prepare,
    output wire [CHANNELS-1:0]    p1_prepare_start,

    output reg  [3:0]             slot,
    output wire                   start,
    output wire [CHANNELS-1:0]    plan_replay,
    output wire [CHANNELS-1:0]    plan_noise,
    output wire [CHANNELS-1:0]    plan_ahead,

    input  wire [32*CHANNELS-1:0] noise_sample,
    output wire [CHANNELS-1:0]    noise_prepare,
    output wire [16*CHANNELS-1:0] noise_gain,

    output reg  [1:0]             sched_state,
    output reg  [CHANNELS-1:0]    primed,
    output reg                    strobe_window_event,
    output reg                    strobe_early_event,
    output reg  [CHANNELS-1:0]    underflow_event,
    output reg  [CHANNELS-1:0]    sample_align_event
);

    // channel modes
    localparam [2:0] OFF  = 3'd0;
    localparam [2:0] FILL = 3'd1;
    localparam [2:0] P1   = 3'd2;
    localparam [2:0] BODY = 3'd3;
    localparam [2:0] FEF  = 3'd4;
    localparam [2:0] DONE = 3'd5;

    // sample sources
    localparam [1:0] ZERO  = 2'd0;
    localparam [1:0] REPLAY = 2'd1;
    localparam [1:0] FIFO  = 2'd2;
    localparam [1:0] NOISE = 2'd3;

    // join stages before the start
    localparam [2:0] JOIN_NONE    = 3'd0;
    localparam [2:0] JOIN_PLANNED = 3'd1;
    localparam [2:0] JOIN_SHIFTED = 3'd2;
    localparam [2:0] JOIN_SECOND  = 3'd3;
    localparam [2:0] JOIN_HELD    = 3'd4;
    localparam [2:0] JOIN_READY   = 3'd5;

    localparam [3:0] PLAN_SLOT = 4'd2;
    localparam [3:0] LAST_SLOT = 4'd11;

    // -------------------------------------------------------------------------
    // SFN strobe
    // -------------------------------------------------------------------------

    wire strobe_sync;
    reg  strobe_previous;
    reg  strobe_edge;

    // Reset to high, so that a strobe already high when the reset ends is
    // not taken for an edge.
    fmux_sync #(
        .RESET_VALUE (1)
    ) u_strobe_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sfn_strobe),
        .q     (strobe_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_previous <= 1'b1;
            strobe_edge     <= 1'b0;
        end else begin
            strobe_previous <= strobe_sync;
            strobe_edge     <= strobe_sync & ~strobe_previous;
        end
    end

    // -------------------------------------------------------------------------
    // Slot and superframe timing
    // -------------------------------------------------------------------------

    reg         running;
    reg  [29:0] sf_left;
    reg         plan_boundary;
    reg         next_boundary;
    reg         current_boundary;
    reg  [3:0]  quiet;

    wire [CHANNELS-1:0] channel_ready;
    wire        all_ready;
    wire        waiting;
    wire        in_window;
    wire        strobe_error;
    wire        load;
    wire        pseudo_load;
    wire        plan_cycle;
    wire        boundary;
    wire [29:0] sf_step;

    assign all_ready    = &channel_ready;
    assign waiting      = ~running & all_ready & quiet[3] & quiet[2];
    assign start        = waiting & strobe_edge;
    assign in_window    = (next_boundary & ((slot == LAST_SLOT) | (slot == 4'd0))) |
                          (current_boundary & (slot == 4'd1));
    assign strobe_error = running & strobe_edge & ~in_window;
    assign load         = (running & (slot == 4'd0) & ~strobe_error) | start;
    assign pseudo_load  = ~running & (slot == 4'd0);
    assign plan_cycle   = (slot == PLAN_SLOT);
    assign boundary     = running & plan_cycle & (sf_left == 30'd1);
    assign sf_step      = (sf_left == 30'd1) ? cfg_sf_period : sf_left - 30'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot    <= 4'd0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (strobe_error)
                running <= 1'b0;

            if (start | (slot == LAST_SLOT))
                slot <= start ? 4'd1 : 4'd0;
            else
                slot <= slot + 4'd1;
        end
    end

    // The superframe count follows the planned sample. Before the start it
    // stands at sample 0 and the start moves it to sample 1.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sf_left <= 30'd0;
        else if (start | (running & plan_cycle))
            sf_left <= sf_step;
        else if (!running)
            sf_left <= cfg_sf_period;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_boundary    <= 1'b0;
            next_boundary    <= 1'b0;
            current_boundary <= 1'b0;
        end else if (!running & !start) begin
            plan_boundary    <= 1'b0;
            next_boundary    <= 1'b1;
            current_boundary <= 1'b0;
        end else begin
            if (plan_cycle)
                plan_boundary <= boundary;
            if (load) begin
                next_boundary    <= plan_boundary;
                current_boundary <= next_boundary;
            end
        end
    end

    // Cycles since the output stopped: a restart keeps at least one slot
    // between the last sample and the next.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quiet <= 4'd12;
        else if (running)
            quiet <= 4'd0;
        else if (!(quiet[3] & quiet[2]))
            quiet <= quiet + 4'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_state         <= 2'd0;
            strobe_window_event <= 1'b0;
            strobe_early_event  <= 1'b0;
            up_valid            <= 1'b0;
        end else begin
            sched_state         <= running ? 2'd2 : (waiting ? 2'd1 : 2'd0);
            strobe_window_event <= strobe_error;
            strobe_early_event  <= strobe_edge & ~running & ~waiting;
            up_valid            <= load;
        end
    end

    // -------------------------------------------------------------------------
    // Channels
    // -------------------------------------------------------------------------

    genvar k;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel

            reg  [2:0]  mode;
            reg  [1:0]  next_source;
            reg         plan_start;
            reg         plan_error;
            reg         next_error;
            reg  [21:0] part_left;
            reg  [7:0]  frames_left;
            reg  [7:0]  fef_left;
            reg  [21:0] frame_len;
            reg  [21:0] fef_len;
            reg  [7:0]  fef_interval;
            reg  [15:0] gain;
            reg  [2:0]  join_stage;

            wire        kill;
            wire        prime;
            wire        restart;
            wire        advance;
            wire        shift;
            wire [1:0]  plan_source;
            wire [1:0]  load_source;
            wire [31:0] load_data;
            wire        load_underflow;

            // planned state
            reg  [2:0]  new_mode;
            reg  [21:0] new_part_left;
            reg  [7:0]  new_frames_left;
            reg  [7:0]  new_fef_left;
            reg         new_start;
            reg         new_error;

            // step without a boundary
            reg  [2:0]  step_mode;
            reg  [21:0] step_part_left;
            reg  [7:0]  step_frames_left;
            reg  [7:0]  step_fef_left;
            reg         step_start;
            reg         step_error;
            reg         frame_end;
            reg         next_frame;
            reg         fef_due;

            wire        in_part;
            wire        part_last;
            wire [7:0]  cfg_frames;

            assign kill        = ~enable[k] | ring_rst[k] | strobe_error;
            // The FIFO and the discard flag follow realign one cycle late.
            assign prime       = enable[k] & ~ring_rst[k] & ~realign[k] & ~discarding[k] & fifo_full[k] &
                                 p1_next_complete[k] & p1_next_first[k];
            assign restart     = boundary | (~running & plan_cycle & (join_stage == JOIN_NONE));
            assign advance     = (running & plan_cycle) |
                                 (~running & plan_cycle & (((join_stage == JOIN_NONE) & prime) | (join_stage == JOIN_SHIFTED)));
            assign shift       = load | (pseudo_load & (join_stage == JOIN_PLANNED));
            assign in_part     = (mode == P1) | (mode == BODY) | (mode == FEF);
            assign part_last   = (part_left == 22'd1);
            assign cfg_frames  = cfg_n_t2[8*k +: 8];

            assign channel_ready[k] = ~enable[k] | (join_stage == JOIN_READY);

            assign plan_source = (mode == P1)   ? REPLAY :
                                 (mode == BODY) ? FIFO   :
                                 (mode == OFF)  ? ZERO   : NOISE;

            // step through the frame
            always @(*) begin
                step_mode        = mode;
                step_part_left   = part_left - 22'd1;
                step_frames_left = frames_left;
                step_fef_left    = fef_left;
                step_start       = 1'b0;
                step_error       = 1'b0;
                frame_end        = 1'b0;
                next_frame       = 1'b0;
                fef_due          = 1'b0;

                if (!in_part) begin
                    step_part_left = part_left;
                end else if (part_last) begin
                    if (mode == P1) begin
                        if (frame_len != 22'd0) begin
                            step_mode      = BODY;
                            step_part_left = frame_len;
                        end else begin
                            frame_end = 1'b1;
                        end
                    end else if (mode == BODY) begin
                        frame_end = 1'b1;
                    end else begin
                        next_frame = 1'b1;
                    end
                end

                if (frame_end) begin
                    if (fef_interval != 8'd0) begin
                        fef_due       = (fef_left == 8'd1);
                        step_fef_left = fef_due ? fef_interval : fef_left - 8'd1;
                    end
                    if (fef_due & (fef_len != 22'd0)) begin
                        step_mode      = FEF;
                        step_part_left = fef_len;
                    end else begin
                        next_frame = 1'b1;
                    end
                end

                if (next_frame) begin
                    if (frames_left == 8'd1) begin
                        step_mode = DONE;
                    end else if (p1_next_begun[k] & ~p1_next_first[k]) begin
                        step_mode        = P1;
                        step_part_left   = 22'd2048;
                        step_frames_left = frames_left - 8'd1;
                        step_start       = 1'b1;
                    end else begin
                        step_mode  = FILL;
                        step_error = 1'b1;
                    end
                end
            end

            // Every channel restarts at frame 0 on a boundary. One whose own
            // schedule has not ended is cut, and it goes out of step.
            always @(*) begin
                new_mode        = step_mode;
                new_part_left   = step_part_left;
                new_frames_left = step_frames_left;
                new_fef_left    = step_fef_left;
                new_start       = step_start;
                new_error       = step_error;

                if (restart) begin
                    new_start = 1'b0;
                    new_error = 1'b0;
                    if (in_part & (step_mode != DONE)) begin
                        new_mode  = FILL;
                        new_error = 1'b1;
                    end else if ((mode == DONE) | in_part | prime) begin
                        new_frames_left = cfg_frames;
                        new_fef_left    = cfg_fef_interval[8*k +: 8];
                        if (cfg_frames == 8'd0) begin
                            new_mode = DONE;
                        end else if (p1_next_begun[k] & p1_next_first[k]) begin
                            new_mode      = P1;
                            new_part_left = 22'd2048;
                            new_start     = 1'b1;
                        end else begin
                            new_mode  = FILL;
                            new_error = 1'b1;
                        end
                    end else begin
                        new_mode = OFF;
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mode         <= OFF;
                    plan_start   <= 1'b0;
                    plan_error   <= 1'b0;
                    part_left    <= 22'd0;
                    frames_left  <= 8'd0;
                    fef_left     <= 8'd0;
                    frame_len    <= 22'd0;
                    fef_len      <= 22'd0;
                    fef_interval <= 8'd0;
                    gain         <= 16'd0;
                    join_stage   <= JOIN_NONE;
                end else if (kill) begin
                    mode       <= OFF;
                    plan_start <= 1'b0;
                    plan_error <= 1'b0;
                    join_stage <= JOIN_NONE;
                end else begin
                    if (advance) begin
                        mode        <= new_mode;
                        part_left   <= new_part_left;
                        frames_left <= new_frames_left;
                        fef_left    <= new_fef_left;
                        plan_start  <= new_start;
                        plan_error  <= new_error;
                    end else if (shift) begin
                        plan_start <= 1'b0;
                        plan_error <= 1'b0;
                    end

                    if (advance & restart) begin
                        frame_len    <= cfg_frame_len[22*k +: 22];
                        fef_len      <= cfg_fef_len[22*k +: 22];
                        fef_interval <= cfg_fef_interval[8*k +: 8];
                        gain         <= cfg_noise_gain[16*k +: 16];
                    end

                    // The second sample is computed ahead of the strobe by the shared
                    // arithmetic, which needs one more slot before the channel is ready.
                    if (!running) begin
                        if (advance)
                            join_stage <= (join_stage == JOIN_NONE) ? JOIN_PLANNED : JOIN_SECOND;
                        else if (pseudo_load & (join_stage == JOIN_PLANNED))
                            join_stage <= JOIN_SHIFTED;
                        else if (pseudo_load & (join_stage == JOIN_SECOND))
                            join_stage <= JOIN_HELD;
                        else if (pseudo_load & (join_stage == JOIN_HELD))
                            join_stage <= JOIN_READY;
                    end
                end
            end

            // -----------------------------------------------------------------
            // Sample out
            // -----------------------------------------------------------------

            assign load_source    = kill ? ZERO : next_source;
            assign load_underflow = ((load_source == REPLAY) & p1_missing[k]) |
                                    ((load_source == FIFO) & fifo_empty[k]);
            assign load_data      = load_underflow           ? 32'd0                  :
                                    (load_source == REPLAY)  ? p1_sample[32*k +: 32]  :
                                    (load_source == FIFO)    ? fifo_data[32*k +: 32]  :
                                    (load_source == NOISE)   ? noise_sample[32*k +: 32] : 32'd0;

            assign fifo_pop[k]         = load & (load_source == FIFO) & ~fifo_empty[k];
            assign fifo_planned[k]     = (next_source == FIFO);
            assign in_step[k]          = (mode != OFF) & (mode != FILL);
            assign p1_prepare[k]       = shift & ~kill & (plan_source == REPLAY);
            assign p1_prepare_start[k] = plan_start;
            assign noise_prepare[k]    = shift & ~kill & (plan_source == NOISE);
            assign noise_gain[16*k +: 16] = gain;
            assign plan_replay[k]      = (plan_source == REPLAY);
            assign plan_noise[k]       = (plan_source == NOISE);
            assign plan_ahead[k]       = ~running & ((join_stage == JOIN_SECOND) | (join_stage == JOIN_HELD) |
                                                     (join_stage == JOIN_READY));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    next_source <= ZERO;
                    next_error  <= 1'b0;
                end else if (kill) begin
                    next_source <= ZERO;
                    next_error  <= 1'b0;
                end else if (shift) begin
                    next_source <= plan_source;
                    next_error  <= plan_error;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    up_data[32*k +: 32] <= 32'd0;
                else if (load)
                    up_data[32*k +: 32] <= load_data;
            end

            // Before the start a channel shows primed only once its first two
            // samples are ready, so a strobe that follows the status is not early.
            // An alignment error found by the plan is reported when its sample
            // leaves. A strobe error before then drops the sample and the error.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    realign[k]            <= 1'b1;
                    primed[k]             <= 1'b0;
                    underflow_event[k]    <= 1'b0;
                    sample_align_event[k] <= 1'b0;
                end else begin
                    realign[k]            <= kill | (advance & new_error);
                    primed[k]             <= running ? (prime | (~kill & (mode != OFF) & (mode != FILL))) :
                                                           (~kill & (join_stage == JOIN_READY));
                    underflow_event[k]    <= load & load_underflow;
                    sample_align_event[k] <= ~kill & load & next_error;
                end
            end

        end
    endgenerate

endmodule
