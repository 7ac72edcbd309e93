// ============================================================================
// rsp_sram_64x64.sv : 64x64 SRAM wrapper with BIST collar
// ============================================================================

module rsp_sram_64x64 (
    input  logic              clk,
    input  logic              reset_n,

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

    localparam int SLICES = 8;

    logic              in_range;
    logic              bist_access;
    logic              read_issued;
    logic              compare_pending;
    logic [SLICES-1:0] slice_mismatch;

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

    // Compare slices
    // The read data is reduced in byte slices straight at the pins and the slices are OR-ed a
    // cycle later, because the macro's clock-to-output leaves about 1 ns for any logic behind it.
    always_ff @(posedge clk) begin
        if (bist_check) begin
            for (int s = 0; s < SLICES; s++) begin
                slice_mismatch[s] <= |(dout[8*s +: 8] ^ {8{bist_expect}});
            end
        end
    end

    // Sticky result
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_issued     <= 1'b0;
            compare_pending <= 1'b0;
            bist_fail       <= 1'b0;
        end else begin
            read_issued     <= bist_en & bist_access & bist_ren & ~bist_wen;
            compare_pending <= bist_check & read_issued;
            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (compare_pending & |slice_mismatch) begin
                bist_fail <= 1'b1;
            end
        end
    end

endmodule
