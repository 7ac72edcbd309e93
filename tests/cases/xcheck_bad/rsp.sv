// ============================================================================
// rsp.sv : Bad input of the X check, a register that keeps X after reset
// ============================================================================

// The ports of rsp. The ID read answers, so the only fault is irq, which comes from a
// register without a reset that only reloads itself and so stays unknown.
module rsp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic        ahb_hmastlock,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hwdata,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        irq,
    input  logic        cir_valid,
    input  logic [31:0] cir_data,
    input  logic [1:0]  cir_ant,
    input  logic [4:0]  cir_bin,
    output logic        cir_ready,
    output logic        det_valid,
    output logic [31:0] det_data,
    input  logic        det_ready,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [17:0] scan_in,
    output logic [17:0] scan_out,
    input  logic        bist_start,
    output logic        bist_done,
    output logic [7:0]  bist_fail
);

    logic pending;

    // The fault: no reset term
    always_ff @(posedge clk) begin
        pending <= pending;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cir_ready <= 1'b0;
            det_valid <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 8'd0;
        end else begin
            cir_ready <= 1'b1;
        end
    end

    assign irq           = pending;
    assign det_data      = 32'd0;
    assign scan_out      = 18'd0;
    assign ahb_hrdata    = 32'h52530100;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

endmodule
