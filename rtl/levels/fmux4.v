// -----------------------------------------------------------------------------
// fmux4.v                 FMUX top, 4 channels
// -----------------------------------------------------------------------------

// Written by scripts/make_level_top from rtl/fmux.v; do not edit.

module fmux4 #(
    parameter CHANNELS    = 4,
    parameter SCAN_CHAINS = 37
) (
    // clocks and resets
    input  wire                     clk_samp,
    input  wire                     clk_cell,
    input  wire                     pclk,
    input  wire                     tclk,
    input  wire                     rst_samp_n,
    input  wire                     rst_cell_n,
    input  wire                     presetn,

    // west, cells from the frame builder
    input  wire                     cell_valid,
    output wire [CHANNELS-1:0]      cell_ready,
    input  wire [1:0]               cell_chan,
    input  wire [1:0]               cell_type,
    input  wire                     cell_first,
    input  wire [27:0]              cell_data,

    // north, carriers to the IFFT
    output wire                     ifft_car_valid,
    input  wire [CHANNELS-1:0]      ifft_car_ready,
    output wire [1:0]               ifft_car_chan,
    output wire [31:0]              ifft_car_data,

    // north, samples from the IFFT
    input  wire                     ifft_smp_valid,
    output wire [CHANNELS-1:0]      ifft_smp_ready,
    input  wire [1:0]               ifft_smp_chan,
    input  wire                     ifft_smp_p1,
    input  wire                     ifft_smp_first,
    input  wire [31:0]              ifft_smp_data,

    // east, samples to the upconverter
    output wire                     up_valid,
    output wire [32*CHANNELS-1:0]   up_data,

    // south, APB
    input  wire                     apb_psel,
    input  wire                     apb_penable,
    input  wire                     apb_pwrite,
    input  wire [11:0]              apb_paddr,
    input  wire [31:0]              apb_pwdata,
    output wire [31:0]              apb_prdata,
    output wire                     apb_pready,
    output wire                     apb_pslverr,

    // south, SFN strobe and test
    input  wire                     sfn_strobe,
    input  wire                     test_mode,
    input  wire                     scan_en,
    input  wire [SCAN_CHAINS-1:0]   scan_in,
    output wire [SCAN_CHAINS-1:0]   scan_out
);

    // -------------------------------------------------------------------------
    // Clock controllers and resets
    // -------------------------------------------------------------------------

    wire samp_clk;
    wire cell_clk;
    wire apb_clk;
    wire samp_rst_n;
    wire cell_rst_n;
    wire apb_rst_n;

    fmux_occ u_occ_samp (
        .clk_func  (clk_samp),
        .tclk      (tclk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (samp_clk)
    );

    fmux_occ u_occ_cell (
        .clk_func  (clk_cell),
        .tclk      (tclk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (cell_clk)
    );

    fmux_pclk_gate u_pclk_gate (
        .pclk      (pclk),
        .tclk      (tclk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (apb_clk)
    );

    fmux_reset_sync u_samp_reset (
        .clk       (samp_clk),
        .rst_in_n  (rst_samp_n),
        .test_mode (test_mode),
        .rst_out_n (samp_rst_n)
    );

    fmux_reset_sync u_cell_reset (
        .clk       (cell_clk),
        .rst_in_n  (rst_cell_n),
        .test_mode (test_mode),
        .rst_out_n (cell_rst_n)
    );

    fmux_reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // -------------------------------------------------------------------------
    // Shadows and status
    // -------------------------------------------------------------------------

    wire [CHANNELS-1:0]      cell_enable;
    wire [15*CHANNELS-1:0]   cfg_carriers;
    wire [9*CHANNELS-1:0]    cfg_k_ext;
    wire [CHANNELS-1:0]      cfg_extended;
    wire [5*CHANNELS-1:0]    cfg_dx;
    wire [5*CHANNELS-1:0]    cfg_dy;
    wire [4*CHANNELS-1:0]    cfg_p2_step;
    wire [5*CHANNELS-1:0]    cfg_n_p2;
    wire [12*CHANNELS-1:0]   cfg_n_data;
    wire [8*CHANNELS-1:0]    cfg_n_t2_cell;
    wire [14*CHANNELS-1:0]   cfg_amp_sp;
    wire [14*CHANNELS-1:0]   cfg_amp_cp;
    wire [14*CHANNELS-1:0]   cfg_amp_p2;
    wire [14*CHANNELS-1:0]   cfg_amp_p1;
    wire [13*CHANNELS-1:0]   cfg_bb_limit;
    wire [CHANNELS-1:0]      mapper_running;
    wire [CHANNELS-1:0]      cell_align_event;

    wire [CHANNELS-1:0]      samp_enable;
    wire [29:0]              cfg_sf_period;
    wire [8*CHANNELS-1:0]    cfg_n_t2_samp;
    wire [8*CHANNELS-1:0]    cfg_fef_interval;
    wire [22*CHANNELS-1:0]   cfg_frame_len;
    wire [22*CHANNELS-1:0]   cfg_fef_len;
    wire [16*CHANNELS-1:0]   cfg_noise_gain;
    wire [1:0]               sched_state;
    wire [CHANNELS-1:0]      primed;
    wire                     strobe_window_event;
    wire                     strobe_early_event;
    wire [CHANNELS-1:0]      underflow_event;
    wire [CHANNELS-1:0]      sample_align_event;

    wire [CHANNELS-1:0]      tbl_req;
    wire                     tbl_write;
    wire [8:0]               tbl_addr;
    wire [31:0]              tbl_wdata;
    wire [CHANNELS-1:0]      tbl_ack;
    wire [32*CHANNELS-1:0]   tbl_rdata;

    fmux_regs #(
        .CHANNELS (CHANNELS)
    ) u_regs (
        .apb_clk             (apb_clk),
        .apb_rst_n           (apb_rst_n),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .tbl_req             (tbl_req),
        .tbl_write           (tbl_write),
        .tbl_addr            (tbl_addr),
        .tbl_wdata           (tbl_wdata),
        .tbl_ack             (tbl_ack),
        .tbl_rdata           (tbl_rdata),
        .cell_clk            (cell_clk),
        .cell_rst_n          (cell_rst_n),
        .cell_enable         (cell_enable),
        .cfg_carriers        (cfg_carriers),
        .cfg_k_ext           (cfg_k_ext),
        .cfg_extended        (cfg_extended),
        .cfg_dx              (cfg_dx),
        .cfg_dy              (cfg_dy),
        .cfg_p2_step         (cfg_p2_step),
        .cfg_n_p2            (cfg_n_p2),
        .cfg_n_data          (cfg_n_data),
        .cfg_n_t2_cell       (cfg_n_t2_cell),
        .cfg_amp_sp          (cfg_amp_sp),
        .cfg_amp_cp          (cfg_amp_cp),
        .cfg_amp_p2          (cfg_amp_p2),
        .cfg_amp_p1          (cfg_amp_p1),
        .cfg_bb_limit        (cfg_bb_limit),
        .running             (mapper_running),
        .align_event         (cell_align_event),
        .samp_clk            (samp_clk),
        .samp_rst_n          (samp_rst_n),
        .samp_enable         (samp_enable),
        .cfg_sf_period       (cfg_sf_period),
        .cfg_n_t2_samp       (cfg_n_t2_samp),
        .cfg_fef_interval    (cfg_fef_interval),
        .cfg_frame_len       (cfg_frame_len),
        .cfg_fef_len         (cfg_fef_len),
        .cfg_noise_gain      (cfg_noise_gain),
        .sched_state         (sched_state),
        .primed              (primed),
        .strobe_window_event (strobe_window_event),
        .strobe_early_event  (strobe_early_event),
        .underflow_event     (underflow_event),
        .sample_align_event  (sample_align_event)
    );

    // -------------------------------------------------------------------------
    // Cell path
    // -------------------------------------------------------------------------

    wire [CHANNELS-1:0]      ring_rst_cell;
    wire [CHANNELS-1:0]      ring_rst_samp;
    wire [CHANNELS-1:0]      cf_valid;
    wire [28*CHANNELS-1:0]   cf_data;
    wire [2*CHANNELS-1:0]    cf_type;
    wire [CHANNELS-1:0]      cf_first;
    wire [CHANNELS-1:0]      cf_pop;
    wire [CHANNELS-1:0]      ring_ready;
    wire [CHANNELS-1:0]      ring_read;
    wire [CHANNELS-1:0]      ring_valid;
    wire [32*CHANNELS-1:0]   ring_data;

    fmux_cell_in #(
        .CHANNELS (CHANNELS)
    ) u_cell_in (
        .clk        (cell_clk),
        .rst_n      (cell_rst_n),
        .cell_valid (cell_valid),
        .cell_chan  (cell_chan),
        .cell_type  (cell_type),
        .cell_first (cell_first),
        .cell_data  (cell_data),
        .cell_ready (cell_ready),
        .enable     (cell_enable),
        .ring_rst   (ring_rst_cell),
        .cf_valid   (cf_valid),
        .cf_data    (cf_data),
        .cf_type    (cf_type),
        .cf_first   (cf_first),
        .cf_pop     (cf_pop)
    );

    genvar ch;
    generate
        for (ch = 0; ch < CHANNELS; ch = ch + 1) begin : g_channel
            wire        mapper_clk;
            wire        mapper_busy;
            wire        ring_wr_ready;
            wire        ring_wr;
            wire [31:0] ring_wr_data;
            wire        tbl_rd_ready;
            wire        tbl_rd;
            wire [8:0]  tbl_rd_addr;
            wire        tbl_rd_valid;
            wire [31:0] tbl_rd_data;

            // The gate stays open during reset, so that the gated flops see
            // clock edges while their synchronous reset is asserted.
            fmux_clock_gate u_mapper_gate (
                .clk_in      (cell_clk),
                .enable      (mapper_busy | ~cell_rst_n),
                .test_enable (scan_en),
                .clk_out     (mapper_clk)
            );

            fmux_carrier_map u_mapper (
                .clk           (mapper_clk),
                .rst_n         (cell_rst_n),
                .enable        (cell_enable[ch]),
                .busy          (mapper_busy),
                .ring_rst      (ring_rst_cell[ch]),
                .cf_valid      (cf_valid[ch]),
                .cf_data       (cf_data[28*ch +: 28]),
                .cf_type       (cf_type[2*ch +: 2]),
                .cf_first      (cf_first[ch]),
                .cf_pop        (cf_pop[ch]),
                .ring_wr_ready (ring_wr_ready),
                .ring_wr       (ring_wr),
                .ring_wr_data  (ring_wr_data),
                .tbl_rd_ready  (tbl_rd_ready),
                .tbl_rd        (tbl_rd),
                .tbl_rd_addr   (tbl_rd_addr),
                .tbl_rd_valid  (tbl_rd_valid),
                .tbl_rd_data   (tbl_rd_data),
                .cfg_carriers  (cfg_carriers[15*ch +: 15]),
                .cfg_k_ext     (cfg_k_ext[9*ch +: 9]),
                .cfg_extended  (cfg_extended[ch]),
                .cfg_dx        (cfg_dx[5*ch +: 5]),
                .cfg_dy        (cfg_dy[5*ch +: 5]),
                .cfg_p2_step   (cfg_p2_step[4*ch +: 4]),
                .cfg_n_p2      (cfg_n_p2[5*ch +: 5]),
                .cfg_n_data    (cfg_n_data[12*ch +: 12]),
                .cfg_n_t2      (cfg_n_t2_cell[8*ch +: 8]),
                .cfg_amp_sp    (cfg_amp_sp[14*ch +: 14]),
                .cfg_amp_cp    (cfg_amp_cp[14*ch +: 14]),
                .cfg_amp_p2    (cfg_amp_p2[14*ch +: 14]),
                .cfg_amp_p1    (cfg_amp_p1[14*ch +: 14]),
                .cfg_bb_limit  (cfg_bb_limit[13*ch +: 13]),
                .running       (mapper_running[ch]),
                .align_event   (cell_align_event[ch])
            );

            fmux_sym_buf u_sym_buf (
                .cell_clk      (cell_clk),
                .cell_rst_n    (cell_rst_n),
                .samp_clk      (samp_clk),
                .samp_rst_n    (samp_rst_n),
                .ring_rst_cell (ring_rst_cell[ch]),
                .ring_rst_samp (ring_rst_samp[ch]),
                .ring_wr_ready (ring_wr_ready),
                .ring_wr       (ring_wr),
                .ring_wr_data  (ring_wr_data),
                .tbl_rd_ready  (tbl_rd_ready),
                .tbl_rd        (tbl_rd),
                .tbl_rd_addr   (tbl_rd_addr),
                .tbl_rd_valid  (tbl_rd_valid),
                .tbl_rd_data   (tbl_rd_data),
                .tbl_req       (tbl_req[ch]),
                .tbl_write     (tbl_write),
                .tbl_addr      (tbl_addr),
                .tbl_wdata     (tbl_wdata),
                .tbl_ack       (tbl_ack[ch]),
                .tbl_rdata     (tbl_rdata[32*ch +: 32]),
                .ring_ready    (ring_ready[ch]),
                .ring_read     (ring_read[ch]),
                .ring_valid    (ring_valid[ch]),
                .ring_data     (ring_data[32*ch +: 32])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Sample path
    // -------------------------------------------------------------------------

    wire [CHANNELS-1:0] samp_channel_clk;

    generate
        for (ch = 0; ch < CHANNELS; ch = ch + 1) begin : g_samp_gate
            fmux_clock_gate u_samp_gate (
                .clk_in      (samp_clk),
                .enable      (samp_enable[ch] | ~samp_rst_n),
                .test_enable (scan_en),
                .clk_out     (samp_channel_clk[ch])
            );
        end
    endgenerate

    fmux_car_out #(
        .CHANNELS (CHANNELS)
    ) u_car_out (
        .clk            (samp_clk),
        .rst_n          (samp_rst_n),
        .ifft_car_valid (ifft_car_valid),
        .ifft_car_chan  (ifft_car_chan),
        .ifft_car_data  (ifft_car_data),
        .ifft_car_ready (ifft_car_ready),
        .ring_ready     (ring_ready),
        .ring_valid     (ring_valid),
        .ring_data      (ring_data),
        .ring_read      (ring_read),
        .ring_rst       (ring_rst_samp)
    );

    fmux_samp_path #(
        .CHANNELS (CHANNELS)
    ) u_samp_path (
        .clk                 (samp_clk),
        .channel_clk         (samp_channel_clk),
        .rst_n               (samp_rst_n),
        .ifft_smp_valid      (ifft_smp_valid),
        .ifft_smp_ready      (ifft_smp_ready),
        .ifft_smp_chan       (ifft_smp_chan),
        .ifft_smp_p1         (ifft_smp_p1),
        .ifft_smp_first      (ifft_smp_first),
        .ifft_smp_data       (ifft_smp_data),
        .sfn_strobe          (sfn_strobe),
        .up_valid            (up_valid),
        .up_data             (up_data),
        .enable              (samp_enable),
        .cfg_sf_period       (cfg_sf_period),
        .cfg_n_t2            (cfg_n_t2_samp),
        .cfg_fef_interval    (cfg_fef_interval),
        .cfg_frame_len       (cfg_frame_len),
        .cfg_fef_len         (cfg_fef_len),
        .cfg_noise_gain      (cfg_noise_gain),
        .ring_rst            (ring_rst_samp),
        .sched_state         (sched_state),
        .primed              (primed),
        .strobe_window_event (strobe_window_event),
        .strobe_early_event  (strobe_early_event),
        .underflow_event     (underflow_event),
        .sample_align_event  (sample_align_event)
    );

    // -------------------------------------------------------------------------
    // Scan ports
    // -------------------------------------------------------------------------

    // The flow stitches the chains and drives these outputs.
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
