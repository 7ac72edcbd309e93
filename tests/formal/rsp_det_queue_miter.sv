// ============================================================================
// rsp_det_queue_miter.sv : Ungated against gated detection queue
// ============================================================================

module rsp_det_queue_miter (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        push_valid,
    input  logic [31:0] push_data,
    input  logic        det_ready
);

    // ========================================================================
    // Outputs of both
    // ========================================================================

    typedef struct packed {
        logic [2:0]  queue_free;
        logic        queue_empty;
        logic        det_valid;
        logic [31:0] det_data;
    } outputs_t;

    outputs_t gold_out;
    outputs_t gate_out;

    rsp_det_queue_gold gold (
        .*,
        .queue_free  (gold_out.queue_free),
        .queue_empty (gold_out.queue_empty),
        .det_valid   (gold_out.det_valid),
        .det_data    (gold_out.det_data)
    );

    rsp_det_queue gate (
        .*,
        .queue_free  (gate_out.queue_free),
        .queue_empty (gate_out.queue_empty),
        .det_valid   (gate_out.det_valid),
        .det_data    (gate_out.det_data)
    );

    // ========================================================================
    // Reset first, then compare
    // ========================================================================

    (* gclk *) logic step;
    logic            first = 1'b1;

    always_ff @(posedge step) begin
        first <= 1'b0;
    end

    // The entries have no reset, so both copies start from the same unknown contents
    logic [31:0] gold_stored [4];
    logic [31:0] gate_stored [4];

    for (genvar index = 0; index < 4; index++) begin : g_entry
        assign gold_stored[index] = gold.g_entry[index].stored;
        assign gate_stored[index] = gate.g_entry[index].stored;
    end

    always_comb begin
        if (first) begin
            assume (!reset_n);
            assume (gold_stored == gate_stored);
        end
        assert (gold_out == gate_out);
    end

endmodule
