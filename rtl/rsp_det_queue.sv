// ============================================================================
// rsp_det_queue.sv : Detection queue and stream output stage
// ============================================================================

module rsp_det_queue (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // Push side, from CFAR
    input  logic        push_valid,
    input  logic [31:0] push_data,

    // Fill level, to the hold and BIST
    output logic [2:0]  queue_free,
    output logic        queue_empty,

    // Detection stream
    output logic        det_valid,
    output logic [31:0] det_data,
    input  logic        det_ready
);

    localparam int DEPTH    = 4;
    localparam int CAPACITY = DEPTH + 1;

    logic [1:0]              write_pointer;
    logic [1:0]              read_pointer;
    logic [2:0]              count;
    logic                    output_free;
    logic                    load_output;
    logic                    control_active;
    logic                    control_clock;
    logic [2:0]              occupancy;
    logic [DEPTH-1:0]        entry_write;
    logic [DEPTH-1:0]        entry_clock;
    logic                    output_clock;
    logic [31:0]             entry [DEPTH];

    // ========================================================================
    // Control
    // ========================================================================

    assign output_free = ~det_valid | det_ready;
    assign load_output = output_free & (count != 3'd0);

    // An accepted last word clears det_valid without a load
    assign control_active = push_valid | load_output | (det_valid & det_ready);

    rsp_clock_gate control_gate (
        .clk         (clk),
        .enable      (control_active),
        .test_enable (scan_en),
        .gated_clk   (control_clock)
    );

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            det_valid     <= 1'b0;
        end else begin
            if (push_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end

            if (load_output) begin
                read_pointer <= read_pointer + 2'd1;
            end

            if (push_valid & ~load_output) begin
                count <= count + 3'd1;
            end else if (load_output & ~push_valid) begin
                count <= count - 3'd1;
            end

            if (output_free) begin
                det_valid <= count != 3'd0;
            end
        end
    end

    // Fill level
    assign occupancy   = count + {2'd0, det_valid};
    assign queue_free  = 3'(CAPACITY) - occupancy;
    assign queue_empty = (count == 3'd0) & ~det_valid;

    // ========================================================================
    // Storage
    // ========================================================================

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        assign entry_write[i] = push_valid & (write_pointer == 2'(i));

        rsp_clock_gate entry_gate (
            .clk         (clk),
            .enable      (entry_write[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[i])
        );

        logic [31:0] stored;

        always_ff @(posedge entry_clock[i]) begin
            stored <= push_data;
        end

        assign entry[i] = stored;
    end

    // ========================================================================
    // Output stage
    // ========================================================================

    rsp_clock_gate output_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock or negedge reset_n) begin
        if (!reset_n) begin
            det_data <= '0;
        end else begin
            det_data <= entry[read_pointer];
        end
    end

endmodule
