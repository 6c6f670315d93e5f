// -----------------------------------------------------------------------------
// fmux_samp_path.v        Sample path of all channels
// -----------------------------------------------------------------------------

module fmux_samp_path #(
    parameter CHANNELS = 4
) (
    input  wire                   clk,
    input  wire [CHANNELS-1:0]    channel_clk,
    input  wire                   rst_n,

    input  wire                   ifft_smp_valid,
    output wire [CHANNELS-1:0]    ifft_smp_ready,
    input  wire [1:0]             ifft_smp_chan,
    input  wire                   ifft_smp_p1,
    input  wire                   ifft_smp_first,
    input  wire [31:0]            ifft_smp_data,

    input  wire                   sfn_strobe,
    output wire                   up_valid,
    output wire [32*CHANNELS-1:0] up_data,

    input  wire [CHANNELS-1:0]    enable,
    input  wire [29:0]            cfg_sf_period,
    input  wire [8*CHANNELS-1:0]  cfg_n_t2,
    input  wire [8*CHANNELS-1:0]  cfg_fef_interval,
    input  wire [22*CHANNELS-1:0] cfg_frame_len,
    input  wire [22*CHANNELS-1:0] cfg_fef_len,
    input  wire [16*CHANNELS-1:0] cfg_noise_gain,
    input  wire [CHANNELS-1:0]    ring_rst,

    output wire [1:0]             sched_state,
    output wire [CHANNELS-1:0]    primed,
    output wire                   strobe_window_event,
    output wire                   strobe_early_event,
    output wire [CHANNELS-1:0]    underflow_event,
    output wire [CHANNELS-1:0]    sample_align_event
);

    wire [CHANNELS-1:0]    p1_write;
    wire                   p1_first;
    wire [31:0]            p1_data;
    wire [CHANNELS-1:0]    p1_hold;
    wire [32*CHANNELS-1:0] fifo_data;
    wire [CHANNELS-1:0]    fifo_empty;
    wire [CHANNELS-1:0]    fifo_full;
    wire [CHANNELS-1:0]    fifo_pop;
    wire [CHANNELS-1:0]    realign;
    wire [CHANNELS-1:0]    discarding;
    wire [CHANNELS-1:0]    fifo_planned;
    wire [CHANNELS-1:0]    in_step;
    wire [CHANNELS-1:0]    p1_next_begun;
    wire [CHANNELS-1:0]    p1_next_first;
    wire [CHANNELS-1:0]    p1_next_complete;
    wire [CHANNELS-1:0]    p1_prepare;
    wire [CHANNELS-1:0]    p1_prepare_start;
    wire [CHANNELS-1:0]    noise_prepare;
    wire [16*CHANNELS-1:0] noise_gain;
    wire [3:0]             slot;
    wire                   start;
    wire [CHANNELS-1:0]    plan_replay;
    wire [CHANNELS-1:0]    plan_noise;
    wire [CHANNELS-1:0]    plan_ahead;
    wire [CHANNELS-1:0]    request;
    wire [32*CHANNELS-1:0] p1_word;
    wire [10*CHANNELS-1:0] p1_phase;
    wire [CHANNELS-1:0]    p1_rotate;
    wire [CHANNELS-1:0]    p1_available;
    wire [9*CHANNELS-1:0]  noise_u;
    wire [9*CHANNELS-1:0]  noise_v;
    wire [16*CHANNELS-1:0] noise_sample_gain;
    wire [32*CHANNELS-1:0] sample;
    wire [CHANNELS-1:0]    sample_missing;

    fmux_smp_in #(
        .CHANNELS (CHANNELS)
    ) u_smp_in (
        .clk            (clk),
        .rst_n          (rst_n),
        .ifft_smp_valid (ifft_smp_valid),
        .ifft_smp_ready (ifft_smp_ready),
        .ifft_smp_chan  (ifft_smp_chan),
        .ifft_smp_p1    (ifft_smp_p1),
        .ifft_smp_first (ifft_smp_first),
        .ifft_smp_data  (ifft_smp_data),
        .p1_write       (p1_write),
        .p1_first       (p1_first),
        .p1_data        (p1_data),
        .p1_hold        (p1_hold),
        .fifo_data      (fifo_data),
        .fifo_empty     (fifo_empty),
        .fifo_full      (fifo_full),
        .fifo_pop       (fifo_pop),
        .realign        (realign),
        .fifo_planned   (fifo_planned),
        .in_step        (in_step),
        .discarding     (discarding)
    );

    // -------------------------------------------------------------------------
    // Channels
    // -------------------------------------------------------------------------

    genvar k;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel

            // Requests lie three slots apart from slot 3, just after the plan,
            // so the shared arithmetic serves one channel at a time and every
            // result is written after the load of the sample before it.
            localparam [3:0] REQUEST_SLOT = (3 * k + 3) % 12;

            assign request[k] = (slot == REQUEST_SLOT) & enable[k] & (plan_replay[k] | plan_noise[k]);

            fmux_p1_build u_p1_build (
                .clk           (clk),
                .channel_clk   (channel_clk[k]),
                .rst_n         (rst_n),
                .write         (p1_write[k]),
                .write_first   (p1_first),
                .write_data    (p1_data),
                .hold          (p1_hold[k]),
                .request       (request[k] & plan_replay[k]),
                .plan_start    (p1_prepare_start[k]),
                .prepare       (p1_prepare[k]),
                .prepare_start (p1_prepare_start[k]),
                .word          (p1_word[32*k +: 32]),
                .phase         (p1_phase[10*k +: 10]),
                .rotate        (p1_rotate[k]),
                .available     (p1_available[k]),
                .next_begun    (p1_next_begun[k]),
                .next_first    (p1_next_first[k]),
                .next_complete (p1_next_complete[k])
            );

            fmux_noise #(
                .CHANNEL (k)
            ) u_noise (
                .clk         (clk),
                .channel_clk (channel_clk[k]),
                .rst_n       (rst_n),
                .request     (request[k] & plan_noise[k]),
                .prepare     (noise_prepare[k]),
                .gain        (noise_gain[16*k +: 16]),
                .u           (noise_u[9*k +: 9]),
                .v           (noise_v[9*k +: 9]),
                .sample_gain (noise_sample_gain[16*k +: 16])
            );

        end
    endgenerate

    // -------------------------------------------------------------------------
    // Shared arithmetic
    // -------------------------------------------------------------------------

    fmux_samp_arith #(
        .CHANNELS (CHANNELS)
    ) u_arith (
        .clk            (clk),
        .channel_clk    (channel_clk),
        .rst_n          (rst_n),
        .request        (request),
        .request_noise  (plan_noise),
        .request_ahead  (plan_ahead),
        .start          (start),
        .p1_word        (p1_word),
        .p1_phase       (p1_phase),
        .p1_rotate      (p1_rotate),
        .p1_available   (p1_available),
        .noise_u        (noise_u),
        .noise_v        (noise_v),
        .noise_gain     (noise_sample_gain),
        .sample         (sample),
        .sample_missing (sample_missing)
    );

    // -------------------------------------------------------------------------
    // Scheduler
    // -------------------------------------------------------------------------

    fmux_sched #(
        .CHANNELS (CHANNELS)
    ) u_sched (
        .clk                 (clk),
        .rst_n               (rst_n),
        .sfn_strobe          (sfn_strobe),
        .up_valid            (up_valid),
        .up_data             (up_data),
        .enable              (enable),
        .cfg_sf_period       (cfg_sf_period),
        .cfg_n_t2            (cfg_n_t2),
        .cfg_fef_interval    (cfg_fef_interval),
        .cfg_frame_len       (cfg_frame_len),
        .cfg_fef_len         (cfg_fef_len),
        .cfg_noise_gain      (cfg_noise_gain),
        .ring_rst            (ring_rst),
        .fifo_data           (fifo_data),
        .fifo_empty          (fifo_empty),
        .fifo_full           (fifo_full),
        .fifo_pop            (fifo_pop),
        .discarding          (discarding),
        .realign             (realign),
        .fifo_planned        (fifo_planned),
        .in_step             (in_step),
        .p1_sample           (sample),
        .p1_missing          (sample_missing),
        .p1_next_begun       (p1_next_begun),
        .p1_next_first       (p1_next_first),
        .p1_next_complete    (p1_next_complete),
        .p1_prepare          (p1_prepare),
        .p1_prepare_start    (p1_prepare_start),
        .slot                (slot),
        .start               (start),
        .plan_replay         (plan_replay),
        .plan_noise          (plan_noise),
        .plan_ahead          (plan_ahead),
        .noise_sample        (sample),
        .noise_prepare       (noise_prepare),
        .noise_gain          (noise_gain),
        .sched_state         (sched_state),
        .primed              (primed),
        .strobe_window_event (strobe_window_event),
        .strobe_early_event  (strobe_early_event),
        .underflow_event     (underflow_event),
        .sample_align_event  (sample_align_event)
    );

endmodule
