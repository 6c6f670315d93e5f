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
    wire [32*CHANNELS-1:0] p1_sample;
    wire [CHANNELS-1:0]    p1_missing;
    wire [CHANNELS-1:0]    p1_next_begun;
    wire [CHANNELS-1:0]    p1_next_first;
    wire [CHANNELS-1:0]    p1_next_complete;
    wire [CHANNELS-1:0]    p1_prepare;
    wire [CHANNELS-1:0]    p1_prepare_start;
    wire [32*CHANNELS-1:0] noise_sample;
    wire [CHANNELS-1:0]    noise_prepare;
    wire [16*CHANNELS-1:0] noise_gain;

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
        .discarding     (discarding)
    );

    genvar k;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel

            fmux_p1_build u_p1_build (
                .clk            (clk),
                .rotator_clk    (channel_clk[k]),
                .rst_n          (rst_n),
                .write          (p1_write[k]),
                .write_first    (p1_first),
                .write_data     (p1_data),
                .hold           (p1_hold[k]),
                .prepare        (p1_prepare[k]),
                .prepare_start  (p1_prepare_start[k]),
                .sample         (p1_sample[32*k +: 32]),
                .sample_missing (p1_missing[k]),
                .next_begun     (p1_next_begun[k]),
                .next_first     (p1_next_first[k]),
                .next_complete  (p1_next_complete[k])
            );

            fmux_noise #(
                .CHANNEL (k)
            ) u_noise (
                .clk     (channel_clk[k]),
                .rst_n   (rst_n),
                .prepare (noise_prepare[k]),
                .gain    (noise_gain[16*k +: 16]),
                .sample  (noise_sample[32*k +: 32])
            );

        end
    endgenerate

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
        .p1_sample           (p1_sample),
        .p1_missing          (p1_missing),
        .p1_next_begun       (p1_next_begun),
        .p1_next_first       (p1_next_first),
        .p1_next_complete    (p1_next_complete),
        .p1_prepare          (p1_prepare),
        .p1_prepare_start    (p1_prepare_start),
        .noise_sample        (noise_sample),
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
