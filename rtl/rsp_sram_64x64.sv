// ============================================================================
// rsp_sram_64x64.sv : 64x64 SRAM wrapper with BIST collar
// ============================================================================

module rsp_sram_64x64 (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,

    // Functional port
    input  logic              men,
    input  logic              wen,
    input  logic              ren,
    input  logic [5:0]        addr,
    input  logic [63:0]       din,
    input  logic [63:0]       bm,
    output logic [63:0]       dout,

    // BIST collar
    input  logic              bist_en,
    input  logic              bist_men,
    input  logic              bist_wen,
    input  logic              bist_ren,
    input  logic [8:0]        bist_addr,
    input  logic              bist_pattern,
    input  logic              bist_check,
    input  logic              bist_expect,
    input  logic              bist_clear,
    output logic              bist_fail
);

    logic              in_range;
    logic              bist_access;
    logic              read_issued;
    logic              compare_pending;
    logic              capture_clk;
    logic              result_active;
    logic              result_clk;
    logic [63:0]       read_data;
    logic              read_expect;

    // Address range of this macro
    assign in_range    = (bist_addr[8:6] == 3'd0);
    assign bist_access = bist_men & in_range;

    // Macro
    RM_IHPSG13_1P_64x64_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[5:0]),
        .A_BIST_DIN  ({64{bist_pattern}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Read capture
    // A_DOUT is registered before the compare, because the macro's clock-to-output leaves
    // too little of the period for the compare tree behind it.
    rsp_clock_gate capture_gate (
        .clk         (clk),
        .enable      (bist_check & read_issued),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data   <= dout;
        read_expect <= bist_expect;
    end

    // Sticky result
    assign result_active = bist_en | bist_clear | read_issued | compare_pending;

    rsp_clock_gate result_gate (
        .clk         (clk),
        .enable      (result_active),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            read_issued     <= 1'b0;
            compare_pending <= 1'b0;
            bist_fail       <= 1'b0;
        end else begin
            read_issued     <= bist_en & bist_access & bist_ren & ~bist_wen;
            compare_pending <= bist_check & read_issued;
            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (compare_pending & |(read_data ^ {64{read_expect}})) begin
                bist_fail <= 1'b1;
            end
        end
    end

endmodule
