// ============================================================================
// rsp_map_miter.sv : Ungated against gated power map control
// ============================================================================

module rsp_map_miter #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                run,
    input  logic                run_next,
    input  logic                abort,
    input  logic                scan_en,
    input  logic                restart,
    input  logic                map_stop,
    input  logic [LANES-1:0]    lane_result_valid,
    input  logic [3*LANES-1:0]  lane_result_vector,
    input  logic [16*LANES-1:0] lane_result_power,
    input  logic [3:0]          lane_result_cell,
    input  logic [4:0]          lane_result_range,
    input  logic                cfar_rd_req,
    input  logic [8:0]          cfar_rd_addr,
    input  logic                map_rd_req,
    input  logic [8:0]          map_rd_addr,
    input  logic [63:0]         power_map_dout
);

    // ========================================================================
    // Outputs of both
    // ========================================================================

    typedef struct packed {
        logic        result_taken;
        logic        map_write_done;
        logic        map_valid;
        logic        cfar_rd_valid;
        logic [63:0] cfar_rd_data;
        logic        map_rd_done;
        logic [63:0] map_rd_data;
        logic        power_map_men;
        logic        power_map_wen;
        logic        power_map_ren;
        logic [8:0]  power_map_addr;
        logic [63:0] power_map_din;
        logic [63:0] power_map_bm;
    } outputs_t;

    outputs_t gold_out;
    outputs_t gate_out;

    rsp_map_gold #(
        .LANES (LANES)
    ) gold (
        .*,
        .result_taken   (gold_out.result_taken),
        .map_write_done (gold_out.map_write_done),
        .map_valid      (gold_out.map_valid),
        .cfar_rd_valid  (gold_out.cfar_rd_valid),
        .cfar_rd_data   (gold_out.cfar_rd_data),
        .map_rd_done    (gold_out.map_rd_done),
        .map_rd_data    (gold_out.map_rd_data),
        .power_map_men  (gold_out.power_map_men),
        .power_map_wen  (gold_out.power_map_wen),
        .power_map_ren  (gold_out.power_map_ren),
        .power_map_addr (gold_out.power_map_addr),
        .power_map_din  (gold_out.power_map_din),
        .power_map_bm   (gold_out.power_map_bm)
    );

    rsp_map #(
        .LANES (LANES)
    ) gate (
        .*,
        .result_taken   (gate_out.result_taken),
        .map_write_done (gate_out.map_write_done),
        .map_valid      (gate_out.map_valid),
        .cfar_rd_valid  (gate_out.cfar_rd_valid),
        .cfar_rd_data   (gate_out.cfar_rd_data),
        .map_rd_done    (gate_out.map_rd_done),
        .map_rd_data    (gate_out.map_rd_data),
        .power_map_men  (gate_out.power_map_men),
        .power_map_wen  (gate_out.power_map_wen),
        .power_map_ren  (gate_out.power_map_ren),
        .power_map_addr (gate_out.power_map_addr),
        .power_map_din  (gate_out.power_map_din),
        .power_map_bm   (gate_out.power_map_bm)
    );

    // ========================================================================
    // Reset first, then compare
    // ========================================================================

    (* gclk *) logic step;
    logic            first = 1'b1;

    always_ff @(posedge step) begin
        first <= 1'b0;
    end

    // The data registers have no reset, so both copies start from the same unknown contents
    logic [15:0] gold_power [8];
    logic [15:0] gate_power [8];

    for (genvar vector = 0; vector < 8; vector++) begin : g_slot
        assign gold_power[vector] = gold.g_slot[vector].power;
        assign gate_power[vector] = gate.g_slot[vector].power;
    end

    always_comb begin
        if (first) begin
            assume (!reset_n);
            assume (gold_out.cfar_rd_data == gate_out.cfar_rd_data);
            assume (gold_out.map_rd_data == gate_out.map_rd_data);
            assume (gold.saved_word == gate.saved_word);
            assume (gold_power == gate_power);
        end
        assert (gold_out == gate_out);
    end

endmodule
