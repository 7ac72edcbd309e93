// ============================================================================
// cell_models.v : Clock gate models missing from read_liberty
// ============================================================================

// Yosys read_liberty builds no model of a clock_gating_integrated_cell, so these stand in for the kit's gates

module sg13g2_lgcp_1 (
    input  CLK,
    input  GATE,
    output GCLK
);

    reg enable_latched;

    always @(CLK or GATE) begin
        if (!CLK) begin
            enable_latched = GATE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
