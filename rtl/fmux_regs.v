// -----------------------------------------------------------------------------
// fmux_regs.v             APB registers, shadows, table access and status
// -----------------------------------------------------------------------------

module fmux_regs #(
    parameter CHANNELS = 4
) (
    // APB, pclk domain
    input  wire                       apb_clk,
    input  wire                       apb_rst_n,
    input  wire                       apb_psel,
    input  wire                       apb_penable,
    input  wire                       apb_pwrite,
    input  wire [11:0]                apb_paddr,
    input  wire [31:0]                apb_pwdata,
    output wire [31:0]                apb_prdata,
    output wire                       apb_pready,
    output wire                       apb_pslverr,

    // table handshake to the symbol buffers
    output wire [CHANNELS-1:0]        tbl_req,
    output wire                       tbl_write,
    output wire [8:0]                 tbl_addr,
    output wire [31:0]                tbl_wdata,
    input  wire [CHANNELS-1:0]        tbl_ack,
    input  wire [32*CHANNELS-1:0]     tbl_rdata,

    // clk_cell domain
    input  wire                       cell_clk,
    input  wire                       cell_rst_n,
    output wire [CHANNELS-1:0]        cell_enable,
    output wire [15*CHANNELS-1:0]     cfg_carriers,
    output wire [9*CHANNELS-1:0]      cfg_k_ext,
    output wire [CHANNELS-1:0]        cfg_extended,
    output wire [5*CHANNELS-1:0]      cfg_dx,
    output wire [5*CHANNELS-1:0]      cfg_dy,
    output wire [4*CHANNELS-1:0]      cfg_p2_step,
    output wire [5*CHANNELS-1:0]      cfg_n_p2,
    output wire [12*CHANNELS-1:0]     cfg_n_data,
    output wire [8*CHANNELS-1:0]      cfg_n_t2_cell,
    output wire [14*CHANNELS-1:0]     cfg_amp_sp,
    output wire [14*CHANNELS-1:0]     cfg_amp_cp,
    output wire [14*CHANNELS-1:0]     cfg_amp_p2,
    output wire [14*CHANNELS-1:0]     cfg_amp_p1,
    output wire [13*CHANNELS-1:0]     cfg_bb_limit,
    input  wire [CHANNELS-1:0]        running,
    input  wire [CHANNELS-1:0]        align_event,

    // clk_samp domain
    input  wire                       samp_clk,
    input  wire                       samp_rst_n,
    output wire [CHANNELS-1:0]        samp_enable,
    output wire [29:0]                cfg_sf_period,
    output wire [8*CHANNELS-1:0]      cfg_n_t2_samp,
    output wire [8*CHANNELS-1:0]      cfg_fef_interval,
    output wire [22*CHANNELS-1:0]     cfg_frame_len,
    output wire [22*CHANNELS-1:0]     cfg_fef_len,
    output wire [16*CHANNELS-1:0]     cfg_noise_gain,
    input  wire [1:0]                 sched_state,
    input  wire [CHANNELS-1:0]        primed,
    input  wire                       strobe_window_event,
    input  wire                       strobe_early_event,
    input  wire [CHANNELS-1:0]        underflow_event,
    input  wire [CHANNELS-1:0]        sample_align_event
);

    localparam       C             = CHANNELS;
    localparam       SAMP_FLAGS    = 2 + 2 * CHANNELS;
    localparam [31:0] ID_VALUE     = 32'h464D5558;

    // register words
    localparam [5:0] WORD_ID         = 6'd0;
    localparam [5:0] WORD_CTRL       = 6'd1;
    localparam [5:0] WORD_SF_PERIOD  = 6'd2;
    localparam [5:0] WORD_CFG_LOAD   = 6'd3;
    localparam [5:0] WORD_STATUS     = 6'd4;
    localparam [5:0] WORD_ERROR      = 6'd5;
    localparam [3:0] WORD_CARRIERS   = 4'd0;
    localparam [3:0] WORD_PILOTS     = 4'd1;
    localparam [3:0] WORD_SYMBOLS    = 4'd2;
    localparam [3:0] WORD_FRAMES     = 4'd3;
    localparam [3:0] WORD_FRAME_LEN  = 4'd4;
    localparam [3:0] WORD_FEF_LEN    = 4'd5;
    localparam [3:0] WORD_AMP_SP_CP  = 4'd6;
    localparam [3:0] WORD_AMP_P2_P1  = 4'd7;
    localparam [3:0] WORD_BALANCE    = 4'd8;
    localparam [3:0] WORD_TABLE_ADDR = 4'd9;
    localparam [3:0] WORD_TABLE_DATA = 4'd10;

    // APB states
    localparam [2:0] APB_IDLE        = 3'd0;
    localparam [2:0] APB_TABLE_WAIT  = 3'd1;
    localparam [2:0] APB_TABLE_REQ   = 3'd2;
    localparam [2:0] APB_LOAD_WAIT   = 3'd3;
    localparam [2:0] APB_CLEAR_WAIT  = 3'd4;
    localparam [2:0] APB_CLEAR_REQ   = 3'd5;

    // -------------------------------------------------------------------------
    // Declarations
    // -------------------------------------------------------------------------

    // APB access
    wire                  setup;
    wire                  access;
    wire                  take;
    wire                  cut;
    wire                  complete;
    wire                  write_complete;
    wire                  global_page;
    wire                  channel_page;
    wire [5:0]            global_word;
    wire [1:0]            channel_index;
    wire [3:0]            channel_word;
    wire                  channel_valid;
    wire                  select_ctrl;
    wire                  select_sf_period;
    wire                  select_cfg_load;
    wire                  select_error;
    wire                  select_table_data;
    wire                  reject;
    wire                  start_table;
    wire                  start_load;
    wire                  start_clear;
    wire [SAMP_FLAGS-1:0] clear_samp_mask;
    wire [C-1:0]          clear_cell_mask;
    reg  [31:0]           read_value;
    wire [32*C-1:0]       channel_read;
    reg  [2:0]            apb_state;
    reg                   pready_q;
    reg                   setup_seen;
    reg                   dropped;
    reg                   pslverr_q;
    reg  [31:0]           prdata_q;
    reg  [1:0]            access_channel;
    reg                   access_write;
    reg  [3:0]            holdoff;
    wire                  holdoff_done;

    // global registers
    reg  [C-1:0]          ctrl_enable;
    reg  [29:0]           sf_period;
    reg                   error_load;

    // handshakes, pclk side
    wire                  table_start;
    wire                  table_done;
    wire                  table_idle_all;
    wire [C-1:0]          table_acked;
    wire [C-1:0]          table_idle;
    wire [C-1:0]          table_step;
    wire [9*C-1:0]        table_addr;
    reg                   table_write_hold;
    reg  [8:0]            table_addr_hold;
    reg  [31:0]           table_wdata_hold;
    wire                  load_ready;
    wire                  load_now;
    wire                  load_start;
    wire                  load_abandon;
    wire                  load_cell_acked;
    wire                  load_samp_acked;
    wire                  load_cell_idle;
    wire                  load_samp_idle;
    wire                  load_busy;
    wire                  error_clear;
    reg  [C-1:0]          hold_enable;
    reg  [29:0]           hold_sf_period;
    wire                  clear_start;
    wire                  clear_cell_idle;
    wire                  clear_samp_idle;
    wire                  clear_cell_unused;
    wire                  clear_samp_unused;
    reg  [C-1:0]          hold_clear_cell;
    reg  [SAMP_FLAGS-1:0] hold_clear_samp;

    // status into pclk
    wire                  cell_up;
    wire                  samp_up;
    wire                  cell_in_reset;
    wire                  samp_in_reset;
    wire [1:0]            sched_sync;
    wire [C-1:0]          primed_sync;
    wire [C-1:0]          running_sync;
    wire [C-1:0]          cell_flags_sync;
    wire [SAMP_FLAGS-1:0] samp_flags_sync;
    reg  [1:0]            sched_previous;
    reg  [1:0]            sched_status;
    wire [3:0]            primed_field;
    wire [3:0]            running_field;
    wire [3:0]            underflow_field;
    wire [3:0]            sample_align_field;
    wire [3:0]            cell_align_field;
    wire [31:0]           status_word;
    wire [31:0]           error_word;

    // clk_cell domain
    wire                  cell_load_req;
    wire                  cell_load_ack;
    wire                  cell_load_take;
    wire                  cell_clear_req;
    wire                  cell_clear_ack;
    wire                  cell_clear_take;
    reg  [C-1:0]          cell_enable_q;
    reg  [C-1:0]          cell_flags;

    // clk_samp domain
    wire                  samp_load_req;
    wire                  samp_load_ack;
    wire                  samp_load_take;
    wire                  samp_clear_req;
    wire                  samp_clear_ack;
    wire                  samp_clear_take;
    wire [SAMP_FLAGS-1:0] samp_events;
    reg  [C-1:0]          samp_enable_q;
    reg  [29:0]           sf_period_q;
    reg  [SAMP_FLAGS-1:0] samp_flags;

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    assign setup          = apb_psel & ~apb_penable;
    assign access         = apb_psel & apb_penable;
    assign complete       = access & pready_q;

    // pready is low in reset. An access whose setup phase fell in the reset
    // synchronizer's last cycles is taken in its access phase, and one that
    // the master held across the reset is ended without effect.
    assign take           = setup | (access & ~pready_q & setup_seen);
    assign cut            = (apb_state == APB_IDLE) & access & ~pready_q & ~setup_seen;
    assign write_complete = complete & apb_pwrite & ~dropped;

    // A byte address that is not word aligned is unmapped.
    assign global_page   = (apb_paddr[11:8] == 4'h0) & (apb_paddr[1:0] == 2'd0);
    assign channel_page  = (apb_paddr[11:8] == 4'h1) & (apb_paddr[1:0] == 2'd0);
    assign global_word   = apb_paddr[7:2];
    assign channel_index = apb_paddr[7:6];
    assign channel_word  = apb_paddr[5:2];
    assign channel_valid = channel_page & ({30'd0, channel_index} < CHANNELS);

    assign select_ctrl       = global_page & (global_word == WORD_CTRL);
    assign select_sf_period  = global_page & (global_word == WORD_SF_PERIOD);
    assign select_cfg_load   = global_page & (global_word == WORD_CFG_LOAD);
    assign select_error      = global_page & (global_word == WORD_ERROR);
    assign select_table_data = channel_valid & (channel_word == WORD_TABLE_DATA);

    assign clear_samp_mask = {apb_pwdata[8 +: C], apb_pwdata[4 +: C], apb_pwdata[1:0]};
    assign clear_cell_mask = apb_pwdata[12 +: C];

    // Accesses that need a target domain end at once while it shows reset.
    assign reject      = (select_table_data & cell_in_reset)
                       | (select_cfg_load & apb_pwrite & (cell_in_reset | samp_in_reset));
    assign start_table = select_table_data & ~reject;
    assign start_load  = select_cfg_load & apb_pwrite & apb_pwdata[0] & ~reject;
    assign start_clear = select_error & apb_pwrite & ((|clear_samp_mask) | (|clear_cell_mask));

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    // status and error fields are four bits wide for any channel count
    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : field
            if (f < C) begin : used
                assign primed_field[f]       = primed_sync[f];
                assign running_field[f]      = running_sync[f];
                assign underflow_field[f]    = samp_flags_sync[2 + f];
                assign sample_align_field[f] = samp_flags_sync[2 + C + f];
                assign cell_align_field[f]   = cell_flags_sync[f];
            end else begin : spare
                assign primed_field[f]       = 1'b0;
                assign running_field[f]      = 1'b0;
                assign underflow_field[f]    = 1'b0;
                assign sample_align_field[f] = 1'b0;
                assign cell_align_field[f]   = 1'b0;
            end
        end
    endgenerate

    assign status_word = {19'd0, load_busy, running_field, primed_field, sched_status, samp_in_reset, cell_in_reset};
    assign error_word  = {16'd0, cell_align_field, sample_align_field, underflow_field, 1'b0, error_load,
                          samp_flags_sync[1:0]};

    always @(*) begin
        read_value = 32'd0;
        if (global_page) begin
            case (global_word)
                WORD_ID:         read_value = ID_VALUE;
                WORD_CTRL:       read_value[C-1:0] = ctrl_enable;
                WORD_SF_PERIOD:  read_value[29:0] = sf_period;
                WORD_CFG_LOAD:   read_value[0] = load_busy;
                WORD_STATUS:     read_value = status_word;
                WORD_ERROR:      read_value = error_word;
                default:         read_value = 32'd0;
            endcase
        end else if (channel_valid) begin
            read_value = channel_read[32 * channel_index +: 32];
        end
    end

    // -------------------------------------------------------------------------
    // APB control
    // -------------------------------------------------------------------------

    // No handshake starts in the first four cycles after presetn, so that an
    // acknowledge still pending from before the reset has drained.
    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            holdoff <= 4'd0;
        else
            holdoff <= {holdoff[2:0], 1'b1};
    end

    assign holdoff_done = holdoff[3];

    assign table_idle_all = &table_idle;
    assign table_start    = (apb_state == APB_TABLE_WAIT) & ~cell_in_reset & holdoff_done & table_idle_all;
    assign table_done     = (apb_state == APB_TABLE_REQ) & table_acked[access_channel];

    // A load runs in the background, and CFG_LOAD reads busy until both of
    // its handshakes are idle again. Only a load written while busy waits.
    assign load_ready     = holdoff_done & load_cell_idle & load_samp_idle;
    assign load_now       = (apb_state == APB_IDLE) & take & start_load & load_ready;
    assign load_start     = load_now
                          | ((apb_state == APB_LOAD_WAIT) & ~cell_in_reset & ~samp_in_reset & load_ready);

    assign clear_start    = (apb_state == APB_CLEAR_WAIT) & holdoff_done & clear_cell_idle & clear_samp_idle;
    assign load_busy      = ~load_cell_idle | ~load_samp_idle;

    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_state      <= APB_IDLE;
            pready_q       <= 1'b0;
            pslverr_q      <= 1'b0;
            prdata_q       <= 32'd0;
            access_channel <= 2'd0;
            access_write   <= 1'b0;
        end else begin
            case (apb_state)
                APB_TABLE_WAIT: begin
                    if (cell_in_reset) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        apb_state <= APB_IDLE;
                    end else if (table_start) begin
                        apb_state <= APB_TABLE_REQ;
                    end
                end
                APB_TABLE_REQ: begin
                    if (table_done) begin
                        if (!access_write)
                            prdata_q <= tbl_rdata[32 * access_channel +: 32];
                        pready_q  <= 1'b1;
                        apb_state <= APB_IDLE;
                    end else if (cell_in_reset) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        apb_state <= APB_IDLE;
                    end
                end
                APB_LOAD_WAIT: begin
                    if (cell_in_reset || samp_in_reset) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        apb_state <= APB_IDLE;
                    end else if (load_start) begin
                        pready_q  <= 1'b1;
                        apb_state <= APB_IDLE;
                    end
                end
                APB_CLEAR_WAIT: begin
                    if (clear_start)
                        apb_state <= APB_CLEAR_REQ;
                end
                APB_CLEAR_REQ: begin
                    if (clear_cell_idle && clear_samp_idle) begin
                        pready_q  <= 1'b1;
                        apb_state <= APB_IDLE;
                    end
                end
                default: begin
                    if (take) begin
                        access_channel <= channel_index;
                        access_write   <= apb_pwrite;
                        pslverr_q      <= reject;
                        pready_q       <= ~(start_table | (start_load & ~load_ready) | start_clear);
                        if (apb_pwrite)
                            prdata_q <= 32'd0;
                        else
                            prdata_q <= read_value;
                        if (start_table)
                            apb_state <= APB_TABLE_WAIT;
                        else if (start_load && !load_ready)
                            apb_state <= APB_LOAD_WAIT;
                        else if (start_clear)
                            apb_state <= APB_CLEAR_WAIT;
                        else
                            apb_state <= APB_IDLE;
                    end else if (cut) begin
                        pready_q <= 1'b1;
                    end else if (complete) begin
                        pslverr_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // not reset, so that it shows a setup phase in the reset's last cycle
    always @(posedge apb_clk)
        setup_seen <= setup;

    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            dropped <= 1'b0;
        else if (setup)
            dropped <= 1'b0;
        else if (cut)
            dropped <= 1'b1;
    end

    // ERROR[2]: a load request dropped because its target domain went into
    // reset before acknowledging. A new abandonment wins over a clear.
    assign load_abandon = (cell_load_req & cell_in_reset & ~load_cell_acked)
                        | (samp_load_req & samp_in_reset & ~load_samp_acked);
    assign error_clear  = write_complete & select_error & apb_pwdata[2];

    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            error_load <= 1'b0;
        else if (load_abandon)
            error_load <= 1'b1;
        else if (error_clear)
            error_load <= 1'b0;
    end

    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata  = prdata_q;

    // -------------------------------------------------------------------------
    // Global registers
    // -------------------------------------------------------------------------

    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            ctrl_enable <= {C{1'b0}};
            sf_period   <= 30'd0;
        end else if (write_complete) begin
            if (select_ctrl)
                ctrl_enable <= apb_pwdata[C-1:0];
            if (select_sf_period)
                sf_period <= apb_pwdata[29:0];
        end
    end

    // -------------------------------------------------------------------------
    // Holding registers
    // -------------------------------------------------------------------------

    // Holding registers have no reset. They are loaded only when a request
    // starts, so a request that the other side saw before a reset of this
    // side still carries intact data.
    always @(posedge apb_clk) begin
        if (load_start) begin
            hold_enable    <= ctrl_enable;
            hold_sf_period <= sf_period;
        end
    end

    always @(posedge apb_clk) begin
        if (table_start) begin
            table_write_hold <= access_write;
            table_addr_hold  <= table_addr[9 * access_channel +: 9];
            table_wdata_hold <= apb_pwdata;
        end
    end

    always @(posedge apb_clk) begin
        if (clear_start) begin
            hold_clear_cell <= clear_cell_mask;
            hold_clear_samp <= clear_samp_mask;
        end
    end

    assign tbl_write = table_write_hold;
    assign tbl_addr  = table_addr_hold;
    assign tbl_wdata = table_wdata_hold;

    // -------------------------------------------------------------------------
    // Handshake requests
    // -------------------------------------------------------------------------

    fmux_handshake_src u_load_cell (
        .clk     (apb_clk),
        .rst_n   (apb_rst_n),
        .start   (load_start),
        .abandon (cell_in_reset),
        .ack     (cell_load_ack),
        .req     (cell_load_req),
        .acked   (load_cell_acked),
        .idle    (load_cell_idle)
    );

    fmux_handshake_src u_load_samp (
        .clk     (apb_clk),
        .rst_n   (apb_rst_n),
        .start   (load_start),
        .abandon (samp_in_reset),
        .ack     (samp_load_ack),
        .req     (samp_load_req),
        .acked   (load_samp_acked),
        .idle    (load_samp_idle)
    );

    fmux_handshake_src u_clear_cell (
        .clk     (apb_clk),
        .rst_n   (apb_rst_n),
        .start   (clear_start & (|clear_cell_mask)),
        .abandon (cell_in_reset),
        .ack     (cell_clear_ack),
        .req     (cell_clear_req),
        .acked   (clear_cell_unused),
        .idle    (clear_cell_idle)
    );

    fmux_handshake_src u_clear_samp (
        .clk     (apb_clk),
        .rst_n   (apb_rst_n),
        .start   (clear_start & (|clear_samp_mask)),
        .abandon (samp_in_reset),
        .ack     (samp_clear_ack),
        .req     (samp_clear_req),
        .acked   (clear_samp_unused),
        .idle    (clear_samp_idle)
    );

    // -------------------------------------------------------------------------
    // Status synchronizers
    // -------------------------------------------------------------------------

    // These stages are not reset and run on through presetn, so the first
    // access after it already reads the state of the other domains.
    fmux_sync #(
        .WIDTH       (2)
    ) u_reset_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     ({samp_rst_n, cell_rst_n}),
        .q     ({samp_up, cell_up})
    );

    assign cell_in_reset = ~cell_up;
    assign samp_in_reset = ~samp_up;

    fmux_sync #(
        .WIDTH       (2 + 2 * C)
    ) u_status_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     ({running, primed, sched_state}),
        .q     ({running_sync, primed_sync, sched_sync})
    );

    fmux_sync #(
        .WIDTH       (C + SAMP_FLAGS)
    ) u_flag_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     ({cell_flags, samp_flags}),
        .q     ({cell_flags_sync, samp_flags_sync})
    );

    // The two state bits are synchronized apart, so a code is taken only
    // after two equal samples to hide a mixed code between states.
    always @(posedge apb_clk) begin
        sched_previous <= sched_sync;
        if (sched_sync == sched_previous)
            sched_status <= sched_sync;
    end

    // -------------------------------------------------------------------------
    // clk_cell domain
    // -------------------------------------------------------------------------

    fmux_handshake_dst u_cell_load (
        .clk   (cell_clk),
        .rst_n (cell_rst_n),
        .req   (cell_load_req),
        .ack   (cell_load_ack),
        .take  (cell_load_take)
    );

    fmux_handshake_dst u_cell_clear (
        .clk   (cell_clk),
        .rst_n (cell_rst_n),
        .req   (cell_clear_req),
        .ack   (cell_clear_ack),
        .take  (cell_clear_take)
    );

    always @(posedge cell_clk or negedge cell_rst_n) begin
        if (!cell_rst_n)
            cell_enable_q <= {C{1'b0}};
        else if (cell_load_take)
            cell_enable_q <= hold_enable;
    end

    // An event in the cycle of a clear wins, so no event is lost.
    always @(posedge cell_clk or negedge cell_rst_n) begin
        if (!cell_rst_n)
            cell_flags <= {C{1'b0}};
        else if (cell_clear_take)
            cell_flags <= (cell_flags & ~hold_clear_cell) | align_event;
        else
            cell_flags <= cell_flags | align_event;
    end

    assign cell_enable = cell_enable_q;

    // -------------------------------------------------------------------------
    // clk_samp domain
    // -------------------------------------------------------------------------

    fmux_handshake_dst u_samp_load (
        .clk   (samp_clk),
        .rst_n (samp_rst_n),
        .req   (samp_load_req),
        .ack   (samp_load_ack),
        .take  (samp_load_take)
    );

    fmux_handshake_dst u_samp_clear (
        .clk   (samp_clk),
        .rst_n (samp_rst_n),
        .req   (samp_clear_req),
        .ack   (samp_clear_ack),
        .take  (samp_clear_take)
    );

    always @(posedge samp_clk or negedge samp_rst_n) begin
        if (!samp_rst_n) begin
            samp_enable_q <= {C{1'b0}};
            sf_period_q   <= 30'd0;
        end else if (samp_load_take) begin
            samp_enable_q <= hold_enable;
            sf_period_q   <= hold_sf_period;
        end
    end

    assign samp_events = {sample_align_event, underflow_event, strobe_early_event, strobe_window_event};

    always @(posedge samp_clk or negedge samp_rst_n) begin
        if (!samp_rst_n)
            samp_flags <= {SAMP_FLAGS{1'b0}};
        else if (samp_clear_take)
            samp_flags <= (samp_flags & ~hold_clear_samp) | samp_events;
        else
            samp_flags <= samp_flags | samp_events;
    end

    assign samp_enable   = samp_enable_q;
    assign cfg_sf_period = sf_period_q;

    // -------------------------------------------------------------------------
    // Channel registers
    // -------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < C; k = k + 1) begin : channel
            wire        selected;
            wire        write_word;
            wire        table_channel_start;
            reg  [31:0] read_word;

            // pclk registers
            reg  [14:0] carriers;
            reg  [8:0]  k_ext;
            reg         extended;
            reg  [4:0]  dx;
            reg  [4:0]  dy;
            reg  [3:0]  p2_step;
            reg  [4:0]  n_p2;
            reg  [11:0] n_data;
            reg  [7:0]  n_t2;
            reg  [7:0]  fef_interval;
            reg  [21:0] frame_len;
            reg  [21:0] fef_len;
            reg  [13:0] amp_sp;
            reg  [13:0] amp_cp;
            reg  [13:0] amp_p2;
            reg  [13:0] amp_p1;
            reg  [12:0] bb_limit;
            reg  [15:0] noise_gain;
            reg  [8:0]  address;

            // holding registers
            reg  [14:0] hold_carriers;
            reg  [8:0]  hold_k_ext;
            reg         hold_extended;
            reg  [4:0]  hold_dx;
            reg  [4:0]  hold_dy;
            reg  [3:0]  hold_p2_step;
            reg  [4:0]  hold_n_p2;
            reg  [11:0] hold_n_data;
            reg  [7:0]  hold_n_t2;
            reg  [7:0]  hold_fef_interval;
            reg  [21:0] hold_frame_len;
            reg  [21:0] hold_fef_len;
            reg  [13:0] hold_amp_sp;
            reg  [13:0] hold_amp_cp;
            reg  [13:0] hold_amp_p2;
            reg  [13:0] hold_amp_p1;
            reg  [12:0] hold_bb_limit;
            reg  [15:0] hold_noise_gain;

            // clk_cell shadows
            reg  [14:0] cell_carriers;
            reg  [8:0]  cell_k_ext;
            reg         cell_extended;
            reg  [4:0]  cell_dx;
            reg  [4:0]  cell_dy;
            reg  [3:0]  cell_p2_step;
            reg  [4:0]  cell_n_p2;
            reg  [11:0] cell_n_data;
            reg  [7:0]  cell_n_t2;
            reg  [13:0] cell_amp_sp;
            reg  [13:0] cell_amp_cp;
            reg  [13:0] cell_amp_p2;
            reg  [13:0] cell_amp_p1;
            reg  [12:0] cell_bb_limit;

            // clk_samp shadows
            reg  [7:0]  samp_n_t2;
            reg  [7:0]  samp_fef_interval;
            reg  [21:0] samp_frame_len;
            reg  [21:0] samp_fef_len;
            reg  [15:0] samp_noise_gain;

            assign selected   = channel_valid & (channel_index == k);
            assign write_word = write_complete & selected;

            // register writes
            always @(posedge apb_clk or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    carriers     <= 15'd0;
                    k_ext        <= 9'd0;
                    extended     <= 1'b0;
                    dx           <= 5'd0;
                    dy           <= 5'd0;
                    p2_step      <= 4'd0;
                    n_p2         <= 5'd0;
                    n_data       <= 12'd0;
                    n_t2         <= 8'd0;
                    fef_interval <= 8'd0;
                    frame_len    <= 22'd0;
                    fef_len      <= 22'd0;
                    amp_sp       <= 14'd0;
                    amp_cp       <= 14'd0;
                    amp_p2       <= 14'd0;
                    amp_p1       <= 14'd0;
                    bb_limit     <= 13'd0;
                    noise_gain   <= 16'd0;
                end else if (write_word) begin
                    case (channel_word)
                        WORD_CARRIERS: begin
                            carriers <= apb_pwdata[14:0];
                            k_ext    <= apb_pwdata[24:16];
                            extended <= apb_pwdata[28];
                        end
                        WORD_PILOTS: begin
                            dx      <= apb_pwdata[4:0];
                            dy      <= apb_pwdata[12:8];
                            p2_step <= apb_pwdata[19:16];
                        end
                        WORD_SYMBOLS: begin
                            n_p2   <= apb_pwdata[4:0];
                            n_data <= apb_pwdata[27:16];
                        end
                        WORD_FRAMES: begin
                            n_t2         <= apb_pwdata[7:0];
                            fef_interval <= apb_pwdata[15:8];
                        end
                        WORD_FRAME_LEN: begin
                            frame_len <= apb_pwdata[21:0];
                        end
                        WORD_FEF_LEN: begin
                            fef_len <= apb_pwdata[21:0];
                        end
                        WORD_AMP_SP_CP: begin
                            amp_sp <= apb_pwdata[13:0];
                            amp_cp <= apb_pwdata[29:16];
                        end
                        WORD_AMP_P2_P1: begin
                            amp_p2 <= apb_pwdata[13:0];
                            amp_p1 <= apb_pwdata[29:16];
                        end
                        WORD_BALANCE: begin
                            bb_limit   <= apb_pwdata[12:0];
                            noise_gain <= apb_pwdata[31:16];
                        end
                        default: begin
                        end
                    endcase
                end
            end

            // table address, stepped after every completed table access
            assign table_channel_start = table_start & (access_channel == k);

            always @(posedge apb_clk or negedge apb_rst_n) begin
                if (!apb_rst_n)
                    address <= 9'd0;
                else if (table_step[k])
                    address <= address + 9'd1;
                else if (write_word && channel_word == WORD_TABLE_ADDR)
                    address <= apb_pwdata[8:0];
            end

            assign table_step[k]       = table_done & (access_channel == k);
            assign table_addr[9*k +: 9] = address;

            fmux_handshake_src u_table (
                .clk     (apb_clk),
                .rst_n   (apb_rst_n),
                .start   (table_channel_start),
                .abandon (cell_in_reset),
                .ack     (tbl_ack[k]),
                .req     (tbl_req[k]),
                .acked   (table_acked[k]),
                .idle    (table_idle[k])
            );

            // read data
            always @(*) begin
                read_word = 32'd0;
                case (channel_word)
                    WORD_CARRIERS: begin
                        read_word[14:0]  = carriers;
                        read_word[24:16] = k_ext;
                        read_word[28]    = extended;
                    end
                    WORD_PILOTS: begin
                        read_word[4:0]   = dx;
                        read_word[12:8]  = dy;
                        read_word[19:16] = p2_step;
                    end
                    WORD_SYMBOLS: begin
                        read_word[4:0]   = n_p2;
                        read_word[27:16] = n_data;
                    end
                    WORD_FRAMES: begin
                        read_word[7:0]  = n_t2;
                        read_word[15:8] = fef_interval;
                    end
                    WORD_FRAME_LEN: begin
                        read_word[21:0] = frame_len;
                    end
                    WORD_FEF_LEN: begin
                        read_word[21:0] = fef_len;
                    end
                    WORD_AMP_SP_CP: begin
                        read_word[13:0]  = amp_sp;
                        read_word[29:16] = amp_cp;
                    end
                    WORD_AMP_P2_P1: begin
                        read_word[13:0]  = amp_p2;
                        read_word[29:16] = amp_p1;
                    end
                    WORD_BALANCE: begin
                        read_word[12:0]  = bb_limit;
                        read_word[31:16] = noise_gain;
                    end
                    WORD_TABLE_ADDR: begin
                        read_word[8:0] = address;
                    end
                    default: begin
                        read_word = 32'd0;
                    end
                endcase
            end

            assign channel_read[32*k +: 32] = read_word;

            // holding registers, loaded with the request
            always @(posedge apb_clk) begin
                if (load_start) begin
                    hold_carriers     <= carriers;
                    hold_k_ext        <= k_ext;
                    hold_extended     <= extended;
                    hold_dx           <= dx;
                    hold_dy           <= dy;
                    hold_p2_step      <= p2_step;
                    hold_n_p2         <= n_p2;
                    hold_n_data       <= n_data;
                    hold_n_t2         <= n_t2;
                    hold_fef_interval <= fef_interval;
                    hold_frame_len    <= frame_len;
                    hold_fef_len      <= fef_len;
                    hold_amp_sp       <= amp_sp;
                    hold_amp_cp       <= amp_cp;
                    hold_amp_p2       <= amp_p2;
                    hold_amp_p1       <= amp_p1;
                    hold_bb_limit     <= bb_limit;
                    hold_noise_gain   <= noise_gain;
                end
            end

            // clk_cell shadows
            always @(posedge cell_clk or negedge cell_rst_n) begin
                if (!cell_rst_n) begin
                    cell_carriers <= 15'd0;
                    cell_k_ext    <= 9'd0;
                    cell_extended <= 1'b0;
                    cell_dx       <= 5'd0;
                    cell_dy       <= 5'd0;
                    cell_p2_step  <= 4'd0;
                    cell_n_p2     <= 5'd0;
                    cell_n_data   <= 12'd0;
                    cell_n_t2     <= 8'd0;
                    cell_amp_sp   <= 14'd0;
                    cell_amp_cp   <= 14'd0;
                    cell_amp_p2   <= 14'd0;
                    cell_amp_p1   <= 14'd0;
                    cell_bb_limit <= 13'd0;
                end else if (cell_load_take) begin
                    cell_carriers <= hold_carriers;
                    cell_k_ext    <= hold_k_ext;
                    cell_extended <= hold_extended;
                    cell_dx       <= hold_dx;
                    cell_dy       <= hold_dy;
                    cell_p2_step  <= hold_p2_step;
                    cell_n_p2     <= hold_n_p2;
                    cell_n_data   <= hold_n_data;
                    cell_n_t2     <= hold_n_t2;
                    cell_amp_sp   <= hold_amp_sp;
                    cell_amp_cp   <= hold_amp_cp;
                    cell_amp_p2   <= hold_amp_p2;
                    cell_amp_p1   <= hold_amp_p1;
                    cell_bb_limit <= hold_bb_limit;
                end
            end

            assign cfg_carriers[15*k +: 15] = cell_carriers;
            assign cfg_k_ext[9*k +: 9]      = cell_k_ext;
            assign cfg_extended[k]          = cell_extended;
            assign cfg_dx[5*k +: 5]         = cell_dx;
            assign cfg_dy[5*k +: 5]         = cell_dy;
            assign cfg_p2_step[4*k +: 4]    = cell_p2_step;
            assign cfg_n_p2[5*k +: 5]       = cell_n_p2;
            assign cfg_n_data[12*k +: 12]   = cell_n_data;
            assign cfg_n_t2_cell[8*k +: 8]  = cell_n_t2;
            assign cfg_amp_sp[14*k +: 14]   = cell_amp_sp;
            assign cfg_amp_cp[14*k +: 14]   = cell_amp_cp;
            assign cfg_amp_p2[14*k +: 14]   = cell_amp_p2;
            assign cfg_amp_p1[14*k +: 14]   = cell_amp_p1;
            assign cfg_bb_limit[13*k +: 13] = cell_bb_limit;

            // clk_samp shadows
            always @(posedge samp_clk or negedge samp_rst_n) begin
                if (!samp_rst_n) begin
                    samp_n_t2         <= 8'd0;
                    samp_fef_interval <= 8'd0;
                    samp_frame_len    <= 22'd0;
                    samp_fef_len      <= 22'd0;
                    samp_noise_gain   <= 16'd0;
                end else if (samp_load_take) begin
                    samp_n_t2         <= hold_n_t2;
                    samp_fef_interval <= hold_fef_interval;
                    samp_frame_len    <= hold_frame_len;
                    samp_fef_len      <= hold_fef_len;
                    samp_noise_gain   <= hold_noise_gain;
                end
            end

            assign cfg_n_t2_samp[8*k +: 8]     = samp_n_t2;
            assign cfg_fef_interval[8*k +: 8]  = samp_fef_interval;
            assign cfg_frame_len[22*k +: 22]   = samp_frame_len;
            assign cfg_fef_len[22*k +: 22]     = samp_fef_len;
            assign cfg_noise_gain[16*k +: 16]  = samp_noise_gain;
        end
    endgenerate

endmodule
