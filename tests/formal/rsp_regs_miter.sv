// ============================================================================
// rsp_regs_miter.sv : Ungated against gated register file
// ============================================================================

module rsp_regs_miter (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [12:0] reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        tag_drop_event,
    input  logic        frame_error_event,
    input  logic        trigger_drop_event,
    input  logic        overrun_event,
    input  logic        ldl_clamp_strobe,
    input  logic [2:0]  ldl_clamp_count,
    input  logic        detection_event,
    input  logic        update_done_event,
    input  logic        bist_abort_event,
    input  logic        update_active,
    input  logic        map_valid,
    input  logic        aligned,
    input  logic        clearing,
    input  logic [31:0] frame_count,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic [7:0]  bist_fail,
    input  logic        map_rd_done,
    input  logic [63:0] map_rd_data
);

    // ========================================================================
    // Outputs of both
    // ========================================================================

    typedef struct packed {
        logic        reg_ack;
        logic [31:0] reg_rdata;
        logic        reg_error;
        logic        enable;
        logic        freeze;
        logic [6:0]  update_every;
        logic [3:0]  bg_shift;
        logic [1:0]  breath_width;
        logic [23:0] loading;
        logic [47:0] motion_bins;
        logic [1:0]  cfar_guard;
        logic [3:0]  cfar_train;
        logic [15:0] cfar_offset;
        logic        map_rd_req;
        logic [8:0]  map_rd_addr;
        logic        irq_level;
    } outputs_t;

    outputs_t gold_out;
    outputs_t gate_out;

    rsp_regs_gold gold (
        .*,
        .reg_ack      (gold_out.reg_ack),
        .reg_rdata    (gold_out.reg_rdata),
        .reg_error    (gold_out.reg_error),
        .enable       (gold_out.enable),
        .freeze       (gold_out.freeze),
        .update_every (gold_out.update_every),
        .bg_shift     (gold_out.bg_shift),
        .breath_width (gold_out.breath_width),
        .loading      (gold_out.loading),
        .motion_bins  (gold_out.motion_bins),
        .cfar_guard   (gold_out.cfar_guard),
        .cfar_train   (gold_out.cfar_train),
        .cfar_offset  (gold_out.cfar_offset),
        .map_rd_req   (gold_out.map_rd_req),
        .map_rd_addr  (gold_out.map_rd_addr),
        .irq_level    (gold_out.irq_level)
    );

    rsp_regs gate (
        .*,
        .reg_ack      (gate_out.reg_ack),
        .reg_rdata    (gate_out.reg_rdata),
        .reg_error    (gate_out.reg_error),
        .enable       (gate_out.enable),
        .freeze       (gate_out.freeze),
        .update_every (gate_out.update_every),
        .bg_shift     (gate_out.bg_shift),
        .breath_width (gate_out.breath_width),
        .loading      (gate_out.loading),
        .motion_bins  (gate_out.motion_bins),
        .cfar_guard   (gate_out.cfar_guard),
        .cfar_train   (gate_out.cfar_train),
        .cfar_offset  (gate_out.cfar_offset),
        .map_rd_req   (gate_out.map_rd_req),
        .map_rd_addr  (gate_out.map_rd_addr),
        .irq_level    (gate_out.irq_level)
    );

    // ========================================================================
    // Reset first, then compare
    // ========================================================================

    (* gclk *) logic step;
    logic            first = 1'b1;

    always_ff @(posedge step) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!reset_n);
        end
        assert (gold_out == gate_out);
    end

endmodule
