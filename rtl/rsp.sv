// ============================================================================
// rsp.sv : Cabin-presence radar signal processor, top level
// ============================================================================

module rsp #(
    parameter  int LANES       = 2,
    localparam int SCAN_CHAINS = 18
) (
    // Clocks and resets
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   hclk,
    input  logic                   hresetn,

    // AHB-Lite slave
    input  logic                   ahb_hsel,
    input  logic [12:0]            ahb_haddr,
    input  logic [1:0]             ahb_htrans,
    input  logic                   ahb_hwrite,
    input  logic [2:0]             ahb_hsize,
    input  logic [2:0]             ahb_hburst,
    input  logic [3:0]             ahb_hprot,
    input  logic                   ahb_hmastlock,
    input  logic                   ahb_hready,
    input  logic [31:0]            ahb_hwdata,
    output logic [31:0]            ahb_hrdata,
    output logic                   ahb_hreadyout,
    output logic                   ahb_hresp,
    output logic                   irq,

    // CIR stream
    input  logic                   cir_valid,
    input  logic [31:0]            cir_data,
    input  logic [1:0]             cir_ant,
    input  logic [4:0]             cir_bin,
    output logic                   cir_ready,

    // Detection stream
    output logic                   det_valid,
    output logic [31:0]            det_data,
    input  logic                   det_ready,

    // Test
    input  logic                   scan_en,
    input  logic                   test_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,
    input  logic                   bist_start,
    output logic                   bist_done,
    output logic [7:0]             bist_fail
);

    // ========================================================================
    // Signals
    // ========================================================================

    logic                 reset_n;

    // Hold and abort
    logic                 run_next;
    logic                 run_fft;
    logic                 run_covariance;
    logic                 run_ldl;
    logic [LANES-1:0]     run_lane;
    logic                 run_map;
    logic                 run_cfar;
    logic                 abort;

    // Live settings
    logic                 enable;
    logic                 freeze;
    logic [6:0]           update_every;
    logic [3:0]           bg_shift;
    logic [1:0]           breath_width;
    logic [23:0]          loading;
    logic [47:0]          motion_bins;
    logic [1:0]           cfar_guard;
    logic [3:0]           cfar_train;
    logic [15:0]          cfar_offset;

    // Working settings
    logic [1:0]           working_breath_width;
    logic [23:0]          working_loading;
    logic [1:0]           working_cfar_guard;
    logic [3:0]           working_cfar_train;
    logic [15:0]          working_cfar_offset;

    // Update control
    logic                 trigger_pending;
    logic                 trigger_take;
    logic                 update_active;
    logic [4:0]           window_next_bin;
    logic                 window_bad;
    logic                 update_overrun;
    logic [15:0]          update_number;
    logic                 update_window_bad;
    logic                 map_write_done;
    logic                 map_valid;
    logic                 cfar_start;
    logic                 cfar_done;

    // Ingest status and events
    logic                 aligned;
    logic                 clearing;
    logic [31:0]          frame_count;
    logic                 tag_drop_event;
    logic                 frame_error_event;
    logic                 trigger_drop_event;
    logic                 overrun_event;

    // History
    logic                 hist_wr_valid;
    logic [4:0]           hist_wr_bin;
    logic [5:0]           hist_wr_slot;
    logic [1:0]           hist_wr_ant;
    logic [31:0]          hist_wr_data;
    logic                 hist_rd_req;
    logic [4:0]           hist_rd_bin;
    logic [5:0]           hist_rd_slot;
    logic                 hist_rd_pair;
    logic                 hist_rd_grant;
    logic [63:0]          hist_rd_data;

    // X-vector buffer
    logic                 xv_write;
    logic                 xv_set;
    logic [3:0]           xv_slot;
    logic                 xv_pair;
    logic [63:0]          xv_data;
    logic                 xv_set_full;
    logic [4:0]           xv_range;
    logic [1:0]           cov_set_free;

    // Covariance to LDL
    logic                 cov_valid;
    logic                 cov_ready;
    logic [287:0]         cov_matrix;
    logic [5:0]           cov_exponent;
    logic [3:0]           cov_cell;
    logic [4:0]           cov_range;

    // Inverse broadcast
    logic                 lanes_idle;
    logic                 inv_publish;
    logic [319:0]         inv_matrix;
    logic [6:0]           inv_exponent;
    logic [3:0]           inv_cell;
    logic [4:0]           inv_range;
    logic                 ldl_clamp_strobe;
    logic [2:0]           ldl_clamp_count;

    // Lane results
    logic [LANES-1:0]     lane_idle;
    logic [LANES-1:0]     lane_result_valid;
    logic [3*LANES-1:0]   lane_result_vector;
    logic [16*LANES-1:0]  lane_result_power;
    logic [4*LANES-1:0]   lane_result_cell;
    logic [5*LANES-1:0]   lane_result_range;
    logic                 result_taken;

    // CFAR and detection queue
    logic                 cfar_rd_req;
    logic [8:0]           cfar_rd_addr;
    logic                 cfar_rd_valid;
    logic [63:0]          cfar_rd_data;
    logic                 push_valid;
    logic [31:0]          push_data;
    logic [2:0]           queue_free;
    logic                 queue_empty;
    logic                 abort_record_pending;
    logic                 detection_event;
    logic                 update_done_event;

    // Register access
    logic                 bus_request;
    logic                 bus_write;
    logic [12:0]          bus_addr;
    logic [31:0]          bus_wdata;
    logic                 bus_done;
    logic                 bus_error;
    logic [31:0]          bus_rdata;
    logic                 reg_req;
    logic                 reg_write;
    logic [12:0]          reg_addr;
    logic [31:0]          reg_wdata;
    logic                 reg_ack;
    logic [31:0]          reg_rdata;
    logic                 reg_error;
    logic                 map_rd_req;
    logic [8:0]           map_rd_addr;
    logic                 map_rd_done;
    logic [63:0]          map_rd_data;
    logic                 irq_level;

    // BIST
    logic                 bist_start_sync;
    logic                 bist_busy;
    logic                 bist_abort_event;
    logic                 ingest_stop;
    logic                 ingest_idle;
    logic                 map_stop;
    logic                 restart;
    logic                 bist_active;
    logic                 bist_men;
    logic                 bist_wen;
    logic                 bist_ren;
    logic [8:0]           bist_addr;
    logic                 bist_pattern;
    logic                 bist_check;
    logic                 bist_expect;
    logic                 bist_clear;
    logic [7:0]           macro_fail;

    // SRAM ports
    logic [4:0]           history_men;
    logic [4:0]           history_wen;
    logic [4:0]           history_ren;
    logic [44:0]          history_addr;
    logic [319:0]         history_din;
    logic [319:0]         history_bm;
    logic [319:0]         history_dout;
    logic                 workspace_men;
    logic                 workspace_wen;
    logic                 workspace_ren;
    logic [5:0]           workspace_addr;
    logic [63:0]          workspace_din;
    logic [63:0]          workspace_bm;
    logic [63:0]          workspace_dout;
    logic                 background_men;
    logic                 background_wen;
    logic                 background_ren;
    logic [7:0]           background_addr;
    logic [47:0]          background_din;
    logic [47:0]          background_bm;
    logic [47:0]          background_dout;
    logic                 power_map_men;
    logic                 power_map_wen;
    logic                 power_map_ren;
    logic [8:0]           power_map_addr;
    logic [63:0]          power_map_din;
    logic [63:0]          power_map_bm;
    logic [63:0]          power_map_dout;

    // Chains are stitched by the flow after placement
    assign scan_out = '0;

    // ========================================================================
    // Resets and synchronizers
    // ========================================================================

    rsp_reset_sync core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (reset_n)
    );

    rsp_sync bist_start_sync_stage (
        .clk      (clk),
        .reset_n  (reset_n),
        .async_in (bist_start),
        .sync_out (bist_start_sync)
    );

    rsp_sync irq_sync (
        .clk      (hclk),
        .reset_n  (hresetn),
        .async_in (irq_level),
        .sync_out (irq)
    );

    // ========================================================================
    // Bus interface and registers
    // ========================================================================

    rsp_ahb_slave ahb_slave (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .bus_request   (bus_request),
        .bus_write     (bus_write),
        .bus_addr      (bus_addr),
        .bus_wdata     (bus_wdata),
        .bus_done      (bus_done),
        .bus_error     (bus_error),
        .bus_rdata     (bus_rdata)
    );

    rsp_bus_bridge bus_bridge (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .bus_request (bus_request),
        .bus_write   (bus_write),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_done    (bus_done),
        .bus_error   (bus_error),
        .bus_rdata   (bus_rdata),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .reg_error   (reg_error)
    );

    rsp_regs regs (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .reg_error          (reg_error),
        .enable             (enable),
        .freeze             (freeze),
        .update_every       (update_every),
        .bg_shift           (bg_shift),
        .breath_width       (breath_width),
        .loading            (loading),
        .motion_bins        (motion_bins),
        .cfar_guard         (cfar_guard),
        .cfar_train         (cfar_train),
        .cfar_offset        (cfar_offset),
        .tag_drop_event     (tag_drop_event),
        .frame_error_event  (frame_error_event),
        .trigger_drop_event (trigger_drop_event),
        .overrun_event      (overrun_event),
        .ldl_clamp_strobe   (ldl_clamp_strobe),
        .ldl_clamp_count    (ldl_clamp_count),
        .detection_event    (detection_event),
        .update_done_event  (update_done_event),
        .bist_abort_event   (bist_abort_event),
        .update_active      (update_active),
        .map_valid          (map_valid),
        .aligned            (aligned),
        .clearing           (clearing),
        .frame_count        (frame_count),
        .bist_busy          (bist_busy),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .map_rd_req         (map_rd_req),
        .map_rd_addr        (map_rd_addr),
        .map_rd_done        (map_rd_done),
        .map_rd_data        (map_rd_data),
        .irq_level          (irq_level)
    );

    // ========================================================================
    // Processing hold
    // ========================================================================

    rsp_hold #(
        .LANES (LANES)
    ) hold (
        .clk            (clk),
        .reset_n        (reset_n),
        .freeze         (freeze),
        .queue_free     (queue_free),
        .abort          (abort),
        .run_next       (run_next),
        .run_fft        (run_fft),
        .run_covariance (run_covariance),
        .run_ldl        (run_ldl),
        .run_lane       (run_lane),
        .run_map        (run_map),
        .run_cfar       (run_cfar)
    );

    // ========================================================================
    // Ingest and history
    // ========================================================================

    rsp_ingest ingest (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .enable             (enable),
        .update_every       (update_every),
        .bg_shift           (bg_shift),
        .cir_valid          (cir_valid),
        .cir_data           (cir_data),
        .cir_ant            (cir_ant),
        .cir_bin            (cir_bin),
        .cir_ready          (cir_ready),
        .background_men     (background_men),
        .background_wen     (background_wen),
        .background_ren     (background_ren),
        .background_addr    (background_addr),
        .background_din     (background_din),
        .background_bm      (background_bm),
        .background_dout    (background_dout),
        .hist_wr_valid      (hist_wr_valid),
        .hist_wr_bin        (hist_wr_bin),
        .hist_wr_slot       (hist_wr_slot),
        .hist_wr_ant        (hist_wr_ant),
        .hist_wr_data       (hist_wr_data),
        .trigger_pending    (trigger_pending),
        .trigger_take       (trigger_take),
        .update_active      (update_active),
        .window_next_bin    (window_next_bin),
        .window_bad         (window_bad),
        .update_overrun     (update_overrun),
        .aligned            (aligned),
        .clearing           (clearing),
        .frame_count        (frame_count),
        .tag_drop_event     (tag_drop_event),
        .frame_error_event  (frame_error_event),
        .trigger_drop_event (trigger_drop_event),
        .overrun_event      (overrun_event),
        .ingest_stop        (ingest_stop),
        .restart            (restart),
        .ingest_idle        (ingest_idle)
    );

    rsp_history history (
        .clk           (clk),
        .reset_n       (reset_n),
        .run           (run_fft),
        .run_next      (run_next),
        .abort         (abort),
        .scan_en       (scan_en),
        .hist_wr_valid (hist_wr_valid),
        .hist_wr_bin   (hist_wr_bin),
        .hist_wr_slot  (hist_wr_slot),
        .hist_wr_ant   (hist_wr_ant),
        .hist_wr_data  (hist_wr_data),
        .hist_rd_req   (hist_rd_req),
        .hist_rd_bin   (hist_rd_bin),
        .hist_rd_slot  (hist_rd_slot),
        .hist_rd_pair  (hist_rd_pair),
        .hist_rd_grant (hist_rd_grant),
        .hist_rd_valid (),
        .hist_rd_data  (hist_rd_data),
        .bank_men      (history_men),
        .bank_wen      (history_wen),
        .bank_ren      (history_ren),
        .bank_addr     (history_addr),
        .bank_din      (history_din),
        .bank_bm       (history_bm),
        .bank_dout     (history_dout)
    );

    // ========================================================================
    // Update: FFT, covariance, LDL, lanes
    // ========================================================================

    rsp_fft fft (
        .clk                  (clk),
        .reset_n              (reset_n),
        .run                  (run_fft),
        .abort                (abort),
        .scan_en              (scan_en),
        .trigger_pending      (trigger_pending & ~ingest_stop),
        .trigger_take         (trigger_take),
        .update_active        (update_active),
        .window_next_bin      (window_next_bin),
        .window_bad           (window_bad),
        .update_number        (update_number),
        .update_window_bad    (update_window_bad),
        .map_write_done       (map_write_done),
        .cfar_start           (cfar_start),
        .cfar_done            (cfar_done),
        .breath_width         (breath_width),
        .loading              (loading),
        .motion_bins          (motion_bins),
        .cfar_guard           (cfar_guard),
        .cfar_train           (cfar_train),
        .cfar_offset          (cfar_offset),
        .working_breath_width (working_breath_width),
        .working_loading      (working_loading),
        .working_cfar_guard   (working_cfar_guard),
        .working_cfar_train   (working_cfar_train),
        .working_cfar_offset  (working_cfar_offset),
        .hist_rd_req          (hist_rd_req),
        .hist_rd_bin          (hist_rd_bin),
        .hist_rd_slot         (hist_rd_slot),
        .hist_rd_pair         (hist_rd_pair),
        .hist_rd_grant        (hist_rd_grant),
        .hist_rd_data         (hist_rd_data),
        .ws_men               (workspace_men),
        .ws_wen               (workspace_wen),
        .ws_ren               (workspace_ren),
        .ws_addr              (workspace_addr),
        .ws_din               (workspace_din),
        .ws_bm                (workspace_bm),
        .ws_dout              (workspace_dout),
        .xv_write             (xv_write),
        .xv_set               (xv_set),
        .xv_slot              (xv_slot),
        .xv_pair              (xv_pair),
        .xv_data              (xv_data),
        .xv_set_full          (xv_set_full),
        .xv_range             (xv_range),
        .cov_set_free         (cov_set_free)
    );

    rsp_covariance covariance (
        .clk          (clk),
        .reset_n      (reset_n),
        .run          (run_covariance),
        .abort        (abort),
        .scan_en      (scan_en),
        .breath_width (working_breath_width),
        .loading      (working_loading),
        .xv_write     (xv_write),
        .xv_set       (xv_set),
        .xv_slot      (xv_slot),
        .xv_pair      (xv_pair),
        .xv_data      (xv_data),
        .xv_set_full  (xv_set_full),
        .xv_range     (xv_range),
        .cov_set_free (cov_set_free),
        .cov_valid    (cov_valid),
        .cov_ready    (cov_ready),
        .cov_matrix   (cov_matrix),
        .cov_exponent (cov_exponent),
        .cov_cell     (cov_cell),
        .cov_range    (cov_range)
    );

    rsp_ldl ldl (
        .clk              (clk),
        .reset_n          (reset_n),
        .run              (run_ldl),
        .abort            (abort),
        .scan_en          (scan_en),
        .cov_valid        (cov_valid),
        .cov_ready        (cov_ready),
        .cov_matrix       (cov_matrix),
        .cov_exponent     (cov_exponent),
        .cov_cell         (cov_cell),
        .cov_range        (cov_range),
        .lanes_idle       (lanes_idle),
        .inv_publish      (inv_publish),
        .inv_matrix       (inv_matrix),
        .inv_exponent     (inv_exponent),
        .inv_cell         (inv_cell),
        .inv_range        (inv_range),
        .ldl_clamp_strobe (ldl_clamp_strobe),
        .ldl_clamp_count  (ldl_clamp_count)
    );

    assign lanes_idle = &lane_idle;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        rsp_lane #(
            .LANE_INDEX (l),
            .LANES      (LANES)
        ) lane (
            .clk           (clk),
            .reset_n       (reset_n),
            .run           (run_lane[l]),
            .abort         (abort),
            .scan_en       (scan_en),
            .inv_publish   (inv_publish),
            .inv_matrix    (inv_matrix),
            .inv_exponent  (inv_exponent),
            .inv_cell      (inv_cell),
            .inv_range     (inv_range),
            .lane_idle     (lane_idle[l]),
            .result_valid  (lane_result_valid[l]),
            .result_vector (lane_result_vector[3*l +: 3]),
            .result_power  (lane_result_power[16*l +: 16]),
            .result_cell   (lane_result_cell[4*l +: 4]),
            .result_range  (lane_result_range[5*l +: 5]),
            .result_taken  (result_taken)
        );
    end

    // ========================================================================
    // Power map, CFAR and detection queue
    // ========================================================================

    rsp_map #(
        .LANES (LANES)
    ) map (
        .clk                (clk),
        .reset_n            (reset_n),
        .run                (run_map),
        .run_next           (run_next),
        .abort              (abort),
        .scan_en            (scan_en),
        .restart            (restart),
        .map_stop           (map_stop),
        .lane_result_valid  (lane_result_valid),
        .lane_result_vector (lane_result_vector),
        .lane_result_power  (lane_result_power),
        .lane_result_cell   (lane_result_cell[3:0]),
        .lane_result_range  (lane_result_range[4:0]),
        .result_taken       (result_taken),
        .map_write_done     (map_write_done),
        .map_valid          (map_valid),
        .cfar_rd_req        (cfar_rd_req),
        .cfar_rd_addr       (cfar_rd_addr),
        .cfar_rd_valid      (cfar_rd_valid),
        .cfar_rd_data       (cfar_rd_data),
        .map_rd_req         (map_rd_req),
        .map_rd_addr        (map_rd_addr),
        .map_rd_done        (map_rd_done),
        .map_rd_data        (map_rd_data),
        .power_map_men      (power_map_men),
        .power_map_wen      (power_map_wen),
        .power_map_ren      (power_map_ren),
        .power_map_addr     (power_map_addr),
        .power_map_din      (power_map_din),
        .power_map_bm       (power_map_bm),
        .power_map_dout     (power_map_dout)
    );

    rsp_cfar cfar (
        .clk                  (clk),
        .reset_n              (reset_n),
        .run                  (run_cfar),
        .run_next             (run_next),
        .abort                (abort),
        .scan_en              (scan_en),
        .cfar_start           (cfar_start),
        .cfar_done            (cfar_done),
        .cfar_guard           (working_cfar_guard),
        .cfar_train           (working_cfar_train),
        .cfar_offset          (working_cfar_offset),
        .update_number        (update_number),
        .update_window_bad    (update_window_bad),
        .update_overrun       (update_overrun),
        .update_active        (update_active),
        .cfar_rd_req          (cfar_rd_req),
        .cfar_rd_addr         (cfar_rd_addr),
        .cfar_rd_valid        (cfar_rd_valid),
        .cfar_rd_data         (cfar_rd_data),
        .push_valid           (push_valid),
        .push_data            (push_data),
        .queue_free           (queue_free),
        .abort_record_pending (abort_record_pending),
        .detection_event      (detection_event),
        .update_done_event    (update_done_event)
    );

    rsp_det_queue det_queue (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .push_valid  (push_valid),
        .push_data   (push_data),
        .queue_free  (queue_free),
        .queue_empty (queue_empty),
        .det_valid   (det_valid),
        .det_data    (det_data),
        .det_ready   (det_ready)
    );

    // ========================================================================
    // BIST controller
    // ========================================================================

    rsp_mbist mbist (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .bist_start_sync      (bist_start_sync),
        .abort_record_pending (abort_record_pending),
        .ingest_idle          (ingest_idle),
        .queue_empty          (queue_empty),
        .ingest_stop          (ingest_stop),
        .map_stop             (map_stop),
        .abort                (abort),
        .restart              (restart),
        .bist_busy            (bist_busy),
        .bist_abort_event     (bist_abort_event),
        .bist_active          (bist_active),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_pattern         (bist_pattern),
        .bist_check           (bist_check),
        .bist_expect          (bist_expect),
        .bist_clear           (bist_clear),
        .macro_fail           (macro_fail),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail)
    );

    // ========================================================================
    // SRAMs
    // ========================================================================

    rsp_sram_512x64 history0 (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (history_men[0]),
        .wen          (history_wen[0]),
        .ren          (history_ren[0]),
        .addr         (history_addr[8:0]),
        .din          (history_din[63:0]),
        .bm           (history_bm[63:0]),
        .dout         (history_dout[63:0]),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[0])
    );

    rsp_sram_512x64 history1 (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (history_men[1]),
        .wen          (history_wen[1]),
        .ren          (history_ren[1]),
        .addr         (history_addr[17:9]),
        .din          (history_din[127:64]),
        .bm           (history_bm[127:64]),
        .dout         (history_dout[127:64]),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[1])
    );

    rsp_sram_512x64 history2 (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (history_men[2]),
        .wen          (history_wen[2]),
        .ren          (history_ren[2]),
        .addr         (history_addr[26:18]),
        .din          (history_din[191:128]),
        .bm           (history_bm[191:128]),
        .dout         (history_dout[191:128]),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[2])
    );

    rsp_sram_512x64 history3 (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (history_men[3]),
        .wen          (history_wen[3]),
        .ren          (history_ren[3]),
        .addr         (history_addr[35:27]),
        .din          (history_din[255:192]),
        .bm           (history_bm[255:192]),
        .dout         (history_dout[255:192]),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[3])
    );

    rsp_sram_512x64 history4 (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (history_men[4]),
        .wen          (history_wen[4]),
        .ren          (history_ren[4]),
        .addr         (history_addr[44:36]),
        .din          (history_din[319:256]),
        .bm           (history_bm[319:256]),
        .dout         (history_dout[319:256]),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[4])
    );

    rsp_sram_64x64 workspace (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (workspace_men),
        .wen          (workspace_wen),
        .ren          (workspace_ren),
        .addr         (workspace_addr),
        .din          (workspace_din),
        .bm           (workspace_bm),
        .dout         (workspace_dout),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[5])
    );

    rsp_sram_256x48 background (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (background_men),
        .wen          (background_wen),
        .ren          (background_ren),
        .addr         (background_addr),
        .din          (background_din),
        .bm           (background_bm),
        .dout         (background_dout),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[6])
    );

    rsp_sram_512x64 power_map (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .men          (power_map_men),
        .wen          (power_map_wen),
        .ren          (power_map_ren),
        .addr         (power_map_addr),
        .din          (power_map_din),
        .bm           (power_map_bm),
        .dout         (power_map_dout),
        .bist_en      (bist_active),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (macro_fail[7])
    );

endmodule
