// ============================================================================
// rsp_mbist.sv : March C- controller for the eight SRAMs
// ============================================================================

module rsp_mbist (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       scan_en,

    // Start and core handshake
    input  logic       bist_start_sync,
    input  logic       abort_record_pending,
    input  logic       ingest_idle,
    input  logic       queue_empty,
    output logic       ingest_stop,
    output logic       map_stop,
    output logic       abort,
    output logic       restart,
    output logic       bist_busy,
    output logic       bist_abort_event,

    // Collar bus, shared by all wrappers
    output logic       bist_active,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_pattern,
    output logic       bist_check,
    output logic       bist_expect,
    output logic       bist_clear,
    input  logic [7:0] macro_fail,

    // Result
    output logic       bist_done,
    output logic [7:0] bist_fail
);

    typedef enum logic [2:0] {
        IDLE   = 3'd0,
        STOP   = 3'd1,
        ABORT  = 3'd2,
        DRAIN  = 3'd3,
        ENTER  = 3'd4,
        MARCH  = 3'd5,
        FINISH = 3'd6,
        LEAVE  = 3'd7
    } state_t;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    state_t     state;
    logic       start_previous;
    logic       start_edge;
    logic       active;
    logic       bist_clock;
    logic [2:0] wait_count;
    logic       wait_over;
    logic       record_previous;

    logic [2:0] element;
    logic [8:0] address;
    logic       second_op;
    logic       paired;
    logic       descending;
    logic       read_op;
    logic       op_data;
    logic       address_last;
    logic [8:0] next_start;

    // ========================================================================
    // Start and clock gate
    // ========================================================================

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            start_previous <= 1'b0;
        end else begin
            start_previous <= bist_start_sync;
        end
    end

    assign start_edge = bist_start_sync & ~start_previous & (state == IDLE);
    // One more edge after the run ends clears the restart pulse
    assign active     = start_edge | (state != IDLE) | restart;

    rsp_clock_gate bist_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (bist_clock)
    );

    // ========================================================================
    // Sequence
    // ========================================================================

    assign wait_over = wait_count == 3'd0;

    always_ff @(posedge bist_clock or negedge reset_n) begin
        if (!reset_n) begin
            state       <= IDLE;
            wait_count  <= '0;
            ingest_stop <= 1'b0;
            map_stop    <= 1'b0;
            abort       <= 1'b0;
            restart     <= 1'b0;
            bist_busy   <= 1'b0;
            bist_active <= 1'b0;
            bist_clear  <= 1'b0;
            bist_done   <= 1'b0;
            bist_fail   <= '0;
        end else begin
            restart    <= 1'b0;
            bist_clear <= 1'b0;
            if (!wait_over) begin
                wait_count <= wait_count - 3'd1;
            end

            case (state)
                IDLE: begin
                    if (start_edge) begin
                        state       <= STOP;
                        ingest_stop <= 1'b1;
                        map_stop    <= 1'b1;
                        bist_busy   <= 1'b1;
                        bist_done   <= 1'b0;
                        bist_fail   <= '0;
                    end
                end

                // cir_ready falls, the samples in flight reach the history
                STOP: begin
                    if (ingest_idle) begin
                        state      <= ABORT;
                        abort      <= 1'b1;
                        wait_count <= 3'd3;
                    end
                end

                // CFAR flags a stopped update within two cycles of the abort
                ABORT: begin
                    if (wait_over) begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (~abort_record_pending & queue_empty) begin
                        state      <= ENTER;
                        wait_count <= 3'd3;
                    end
                end

                // Every functional enable has been low for a while, the collar takes over
                ENTER: begin
                    if (wait_over) begin
                        state       <= MARCH;
                        bist_active <= 1'b1;
                        bist_clear  <= 1'b1;
                    end
                end

                MARCH: begin
                    if ((element == LAST_ELEMENT) & address_last) begin
                        state      <= FINISH;
                        wait_count <= 3'd4;
                    end
                end

                // The last compare lands two cycles after the last read
                FINISH: begin
                    if (wait_over) begin
                        state       <= LEAVE;
                        bist_active <= 1'b0;
                        bist_fail   <= macro_fail;
                        wait_count  <= 3'd2;
                    end
                end

                LEAVE: begin
                    if (wait_over) begin
                        state       <= IDLE;
                        restart     <= 1'b1;
                        ingest_stop <= 1'b0;
                        map_stop    <= 1'b0;
                        abort       <= 1'b0;
                        bist_busy   <= 1'b0;
                        bist_done   <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Stopped updates, counted when CFAR flags the aborted closing record
    always_ff @(posedge bist_clock or negedge reset_n) begin
        if (!reset_n) begin
            record_previous  <= 1'b0;
            bist_abort_event <= 1'b0;
        end else begin
            record_previous  <= abort_record_pending;
            bist_abort_event <= abort_record_pending & ~record_previous;
        end
    end

    // ========================================================================
    // March C- steps
    // ========================================================================

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    assign paired       = (element != 3'd0) & (element != LAST_ELEMENT);
    assign descending   = (element == 3'd3) | (element == 3'd4);
    assign read_op      = (paired & ~second_op) | (element == LAST_ELEMENT);
    assign op_data      = ((element == 3'd2) | (element == 3'd4)) ^ second_op;
    assign address_last = descending ? (address == 9'd0) : (address == 9'd511);
    assign next_start   = ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;

    always_ff @(posedge bist_clock or negedge reset_n) begin
        if (!reset_n) begin
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
        end else if (state != MARCH) begin
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
        end else if (paired & ~second_op) begin
            second_op <= 1'b1;
        end else begin
            second_op <= 1'b0;
            if (address_last) begin
                element <= element + 3'd1;
                address <= next_start;
            end else if (descending) begin
                address <= address - 9'd1;
            end else begin
                address <= address + 9'd1;
            end
        end
    end

    // Collar controls, all from flops
    always_ff @(posedge bist_clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_men     <= 1'b0;
            bist_wen     <= 1'b0;
            bist_ren     <= 1'b0;
            bist_addr    <= '0;
            bist_pattern <= 1'b0;
            bist_check   <= 1'b0;
            bist_expect  <= 1'b0;
        end else begin
            bist_men     <= state == MARCH;
            bist_wen     <= (state == MARCH) & ~read_op;
            bist_ren     <= (state == MARCH) & read_op;
            bist_addr    <= address;
            bist_pattern <= op_data;
            bist_check   <= bist_men & bist_ren;
            bist_expect  <= bist_pattern;
        end
    end

endmodule
