// ============================================================================
// xcheck_tb.sv : Unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

    localparam realtime CLK_PERIOD  = 8.5106;
    localparam realtime HCLK_PERIOD = 20.8333;
    localparam realtime RESET_TIME  = 4 * HCLK_PERIOD;
    localparam realtime CHECK_TIME  = 2000.0;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n;
    logic        hresetn;

    logic        ahb_hsel = 1'b0;
    logic [1:0]  ahb_htrans = 2'd0;

    logic        cir_ready;
    logic        det_valid;
    logic [31:0] det_data;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        irq;
    logic        bist_done;
    logic [7:0]  bist_fail;
    wire  [`SCAN_WIDTH-1:0] scan_out;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;

    // Inputs other than clocks, resets and the AHB select are held at known idle values
    rsp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (13'd0),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hmastlock (1'b0),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hwdata    (32'd0),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .cir_valid     (1'b0),
        .cir_data      (32'd0),
        .cir_ant       (2'd0),
        .cir_bin       (5'd0),
        .cir_ready     (cir_ready),
        .det_valid     (det_valid),
        .det_data      (det_data),
        .det_ready     (1'b1),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out),
        .bist_start    (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    int samples;
    int unknown;

    task automatic check_outputs(string edge_name);
        samples++;
        if ((^{cir_ready, det_valid, ahb_hreadyout, ahb_hresp, irq, bist_done, bist_fail, scan_out}) === 1'bx) begin
            unknown++;
            if (unknown <= 10) begin
                $display("UNKNOWN at %0t (%s): cir_ready %b det_valid %b ahb_hreadyout %b ahb_hresp %b irq %b bist_done %b bist_fail %b scan_out %b",
                         $realtime, edge_name, cir_ready, det_valid, ahb_hreadyout, ahb_hresp, irq, bist_done, bist_fail,
                         scan_out);
            end
        end
    endtask

    // +plant_fault never asserts rst_n, to see the check fail
    initial begin
        rst_n   = $test$plusargs("plant_fault") ? 1'b1 : 1'b0;
        hresetn = 1'b0;
        #(RESET_TIME);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        fork
            forever @(negedge clk) check_outputs("clk");
            forever @(negedge hclk) check_outputs("hclk");
        join_none
        check_outputs("release");
        #(CHECK_TIME);
        $display("XCHECK samples %0d unknown %0d", samples, unknown);
        read_id();
        $finish;
    end

    // ========================================================================
    // ID read
    // ========================================================================

    // A read of the ID register shows that the cell models clock and reset at all. Without it a netlist whose
    // models drive nothing would still pass.
    task automatic read_id();
        @(negedge hclk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'd2;
        for (int k = 0; k < 400 && ahb_hreadyout !== 1'b1; k++) begin
            @(negedge hclk);
        end
        @(posedge hclk);
        @(negedge hclk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'd0;
        for (int k = 0; k < 400; k++) begin
            if (ahb_hreadyout === 1'b1) break;
            @(negedge hclk);
        end
        $display("XCHECK id %h", ahb_hrdata);
    endtask

endmodule
