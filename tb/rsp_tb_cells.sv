// ============================================================================
// rsp_tb_cells.sv : Kit cell models for benches built outside sign-off
// ============================================================================

// Latch-based clock gate of sg13g2_slgcp_1, transparent while CLK is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
