// ============================================================================
// rsp_bus_bridge.sv : Register access bridge from hclk into clk
// ============================================================================

module rsp_bus_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // Fabric half, from the AHB slave (address and write flag held by the slave)
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [12:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_done,
    output logic        bus_error,
    output logic [31:0] bus_rdata,

    // Core half, to the register file
    output logic        reg_req,
    output logic        reg_write,
    output logic [12:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error
);

    // Fabric half
    logic        core_ready_early;
    logic        core_ready;
    logic        request_toggle;
    logic        pending;
    logic        acknowledge_sync;
    logic        acknowledge_seen;
    logic        wdata_load;
    logic        wdata_clock;
    logic [31:0] wdata_hold;

    // Core half
    logic        fabric_ready_early;
    logic        fabric_ready;
    logic        fabric_previous;
    logic        request_sync;
    logic        request_seen;
    logic        acknowledge_toggle;
    logic        armed;
    logic        busy;
    logic        drop;
    logic        start;
    logic        rdata_clock;
    logic [31:0] rdata_hold;
    logic        error_hold;

    // ========================================================================
    // Fabric half
    // ========================================================================

    // Core-ready flag
    // The first pair is cleared by the core reset at once. The second pair keeps the
    // asynchronous fall away from the hclk logic and is set by hresetn, so that a
    // transfer in the first cycle after hresetn is taken.
    rsp_sync core_ready_reset_stage (
        .clk      (hclk),
        .reset_n  (reset_n),
        .async_in (1'b1),
        .sync_out (core_ready_early)
    );

    rsp_sync #(
        .RESET_VALUE (1'b1)
    ) core_ready_stage (
        .clk      (hclk),
        .reset_n  (hresetn),
        .async_in (core_ready_early),
        .sync_out (core_ready)
    );

    // Acknowledge toggle, one flop longer than the flag
    rsp_sync acknowledge_stage (
        .clk      (hclk),
        .reset_n  (hresetn),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_sync)
    );

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_sync;
        end
    end

    // Request and completion
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request_toggle <= 1'b0;
            pending        <= 1'b0;
            bus_done       <= 1'b0;
            bus_error      <= 1'b0;
        end else begin
            bus_done  <= 1'b0;
            bus_error <= 1'b0;

            if (!core_ready) begin
                request_toggle <= 1'b0;
                pending        <= 1'b0;
                if (pending | bus_request) begin
                    bus_done  <= 1'b1;
                    bus_error <= 1'b1;
                end
            end else if (bus_request) begin
                request_toggle <= ~request_toggle;
                pending        <= 1'b1;
            end else if (pending & (acknowledge_seen == request_toggle)) begin
                pending   <= 1'b0;
                bus_done  <= 1'b1;
                bus_error <= error_hold;
            end
        end
    end

    // Write data holding register
    assign wdata_load = bus_request & bus_write;

    rsp_clock_gate wdata_gate (
        .clk         (hclk),
        .enable      (wdata_load),
        .test_enable (scan_en),
        .gated_clk   (wdata_clock)
    );

    always_ff @(posedge wdata_clock) begin
        wdata_hold <= bus_wdata;
    end

    // Read data crosses with the acknowledge toggle
    assign bus_rdata = rdata_hold;

    // ========================================================================
    // Core half
    // ========================================================================

    // Fabric-ready flag, the mirror of the core-ready flag
    rsp_sync fabric_ready_reset_stage (
        .clk      (clk),
        .reset_n  (hresetn),
        .async_in (1'b1),
        .sync_out (fabric_ready_early)
    );

    rsp_sync fabric_ready_stage (
        .clk      (clk),
        .reset_n  (reset_n),
        .async_in (fabric_ready_early),
        .sync_out (fabric_ready)
    );

    // Request toggle, one flop longer than the flag
    // The chain resets to 1, so a request is taken only after a real 0 has passed through it.
    rsp_sync #(
        .RESET_VALUE (1'b1)
    ) request_stage (
        .clk      (clk),
        .reset_n  (reset_n),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_seen    <= 1'b1;
            fabric_previous <= 1'b0;
        end else begin
            request_seen    <= request_sync;
            fabric_previous <= fabric_ready;
        end
    end

    // Service
    assign start = fabric_ready & armed & ~busy & (request_seen != acknowledge_toggle);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            armed              <= 1'b0;
            busy               <= 1'b0;
            drop               <= 1'b0;
            reg_req            <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            reg_req <= start;

            // A request seen before a fabric reset was completed is stale until the toggle reads 0
            if (!request_seen) begin
                armed <= 1'b1;
            end else if (fabric_previous & ~fabric_ready) begin
                armed <= 1'b0;
            end

            if (start) begin
                busy <= 1'b1;
                drop <= 1'b0;
            end else if (reg_ack) begin
                busy <= 1'b0;
            end else if (busy & ~fabric_ready) begin
                drop <= 1'b1;
            end

            if (!fabric_ready) begin
                acknowledge_toggle <= 1'b0;
            end else if (reg_ack & ~drop) begin
                acknowledge_toggle <= ~acknowledge_toggle;
            end
        end
    end

    // Register access, held by the fabric half until the acknowledge returns
    assign reg_write = bus_write;
    assign reg_addr  = bus_addr;
    assign reg_wdata = wdata_hold;

    // Read data holding register
    rsp_clock_gate rdata_gate (
        .clk         (clk),
        .enable      (reg_ack),
        .test_enable (scan_en),
        .gated_clk   (rdata_clock)
    );

    always_ff @(posedge rdata_clock) begin
        rdata_hold <= reg_rdata;
        error_hold <= reg_error;
    end

endmodule
