// ============================================================================
// rsp_sram_miter.sv : Ungated against gated SRAM wrapper
// ============================================================================

// The wrapper is named by the defines RSP_SRAM and RSP_SRAM_GOLD
module rsp_sram_miter #(
    parameter int ADDR  = 6,
    parameter int WIDTH = 64
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,
    input  logic                   men,
    input  logic                   wen,
    input  logic                   ren,
    input  logic [ADDR-1:0]        addr,
    input  logic [WIDTH-1:0]       din,
    input  logic [WIDTH-1:0]       bm,
    input  logic                   bist_en,
    input  logic                   bist_men,
    input  logic                   bist_wen,
    input  logic                   bist_ren,
    input  logic [8:0]             bist_addr,
    input  logic                   bist_pattern,
    input  logic                   bist_check,
    input  logic                   bist_expect,
    input  logic                   bist_clear,
    input  logic [WIDTH-1:0]       macro_dout
);

    logic [WIDTH-1:0]       gold_dout;
    logic [WIDTH-1:0]       gate_dout;
    logic                   gold_fail;
    logic                   gate_fail;

    `RSP_SRAM_GOLD gold (
        .*,
        .dout      (gold_dout),
        .bist_fail (gold_fail)
    );

    `RSP_SRAM gate (
        .*,
        .dout      (gate_dout),
        .bist_fail (gate_fail)
    );

    // ========================================================================
    // Reset first, then compare
    // ========================================================================

    (* gclk *) logic step;
    logic            first = 1'b1;

    always_ff @(posedge step) begin
        first <= 1'b0;
    end

    // Both macros see the same inputs, so one free word stands for the read data of both
    assign gold.macro.A_DOUT = macro_dout;
    assign gate.macro.A_DOUT = macro_dout;

    // The capture registers have no reset, so both copies start from the same unknown contents
    always_comb begin
        if (first) begin
            assume (!reset_n);
            assume (gold.read_data == gate.read_data);
            assume (gold.read_expect == gate.read_expect);
        end
        assert ({gold_dout, gold_fail} == {gate_dout, gate_fail});
    end

endmodule
