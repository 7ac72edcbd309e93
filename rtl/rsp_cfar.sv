// ============================================================================
// rsp_cfar.sv : Cell-averaging CFAR over range on the power map
// ============================================================================

module rsp_cfar (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        run,
    input  logic        run_next,
    input  logic        abort,
    input  logic        scan_en,

    // Update control and working settings
    input  logic        cfar_start,
    output logic        cfar_done,
    input  logic [1:0]  cfar_guard,
    input  logic [3:0]  cfar_train,
    input  logic [15:0] cfar_offset,
    input  logic [15:0] update_number,
    input  logic        update_window_bad,
    input  logic        update_overrun,
    input  logic        update_active,

    // Power map read port
    output logic        cfar_rd_req,
    output logic [8:0]  cfar_rd_addr,
    input  logic        cfar_rd_valid,
    input  logic [63:0] cfar_rd_data,

    // Detection queue
    output logic        push_valid,
    output logic [31:0] push_data,
    input  logic [2:0]  queue_free,
    output logic        abort_record_pending,

    // Events
    output logic        detection_event,
    output logic        update_done_event
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [4:0] LAST_RANGE = 5'd19;
    localparam logic [3:0] LAST_CELL  = 4'd8;
    localparam logic [8:0] CELL_WORDS = 9'd40;
    localparam logic [2:0] LAST_STEP  = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        SCAN,
        DRAIN,
        EVALUATE,
        CLOSE,
        FINISH
    } state_type;

    // ========================================================================
    // Declarations
    // ========================================================================

    state_type   state;
    logic        active;
    logic        cfar_clock;

    logic [3:0]  cell_index;
    logic        half;
    logic [4:0]  range_bin;
    logic [8:0]  cell_base;

    logic [4:0]  span;
    logic [2:0]  guard_plus;
    logic        left_open;
    logic [4:0]  left_last;
    logic [5:0]  right_first;
    logic [5:0]  right_limit;
    logic [4:0]  window_low;
    logic [4:0]  window_high;
    logic [4:0]  probe;
    logic        probe_last;
    logic [4:0]  probe_next;

    logic [2:0]  tag_valid;
    logic [2:0]  tag_center;
    logic [2:0]  tag_last;
    logic        consume;
    logic        sum_clock_enable;
    logic        sum_clock;
    logic        power_clock_enable;
    logic        power_clock;

    logic [19:0] sum [4];
    logic [15:0] power [4];
    logic [4:0]  count;

    logic [2:0]  step;
    logic [1:0]  lane;
    logic [15:0] factor;
    logic [19:0] product;
    logic [19:0] product_next;
    logic [19:0] scaled_offset;
    logic [20:0] threshold;
    logic        hit;

    logic        push_pending;
    logic        push_closing;
    logic [3:0]  push_cell;
    logic [2:0]  push_vector;
    logic [4:0]  push_range;
    logic [15:0] push_code;
    logic        normal_push;
    logic        abort_push;
    logic        record_sent;

    // ========================================================================
    // Clock gate
    // ========================================================================

    assign active = abort | (run & ((state != IDLE) | cfar_start));

    rsp_clock_gate cfar_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (cfar_clock)
    );

    // ========================================================================
    // Training window
    // ========================================================================

    assign span        = {3'd0, cfar_guard} + {1'b0, cfar_train};
    assign guard_plus  = {1'b0, cfar_guard} + 3'd1;
    assign left_open   = range_bin >= {2'd0, guard_plus};
    assign left_last   = range_bin - {2'd0, guard_plus};
    assign right_first = {1'b0, range_bin} + {3'd0, guard_plus};
    assign right_limit = {1'b0, range_bin} + {1'b0, span};
    assign window_low  = (range_bin >= span) ? range_bin - span : 5'd0;
    assign window_high = (right_limit > {1'b0, LAST_RANGE}) ? LAST_RANGE : right_limit[4:0];

    // Guard cells are stepped over, the cell under test is read in between
    assign probe_last = (probe == window_high)
                      | ((probe == range_bin) & (right_first > {1'b0, LAST_RANGE}));

    always_comb begin
        if (left_open & (probe == left_last)) begin
            probe_next = range_bin;
        end else if (probe == range_bin) begin
            probe_next = right_first[4:0];
        end else begin
            probe_next = probe + 5'd1;
        end
    end

    // The scan skips the last running edge and reads that probe after the
    // release, because the map would take the read on the first held edge
    assign cfar_rd_req  = (state == SCAN) & run_next;
    assign cfar_rd_addr = cell_base + {3'd0, probe, half};

    // ========================================================================
    // Sequence
    // ========================================================================

    always_ff @(posedge cfar_clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
        end else if (abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (cfar_start) begin
                        state <= SETUP;
                    end
                end
                SETUP: begin
                    state <= SCAN;
                end
                SCAN: begin
                    if (probe_last & cfar_rd_req) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (consume & tag_last[2]) begin
                        state <= EVALUATE;
                    end
                end
                EVALUATE: begin
                    if (step == LAST_STEP) begin
                        if ((cell_index == LAST_CELL) & half & (range_bin == LAST_RANGE)) begin
                            state <= CLOSE;
                        end else begin
                            state <= SETUP;
                        end
                    end
                end
                CLOSE: begin
                    state <= FINISH;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge cfar_clock) begin
        case (state)
            IDLE: begin
                cell_index <= '0;
                half       <= 1'b0;
                range_bin  <= '0;
                cell_base  <= '0;
            end
            SETUP: begin
                probe <= left_open ? window_low : range_bin;
            end
            SCAN: begin
                if (cfar_rd_req) begin
                    probe <= probe_next;
                end
            end
            EVALUATE: begin
                if (step == LAST_STEP) begin
                    if (range_bin != LAST_RANGE) begin
                        range_bin <= range_bin + 5'd1;
                    end else if (!half) begin
                        range_bin <= '0;
                        half      <= 1'b1;
                    end else begin
                        range_bin  <= '0;
                        half       <= 1'b0;
                        cell_index <= cell_index + 4'd1;
                        cell_base  <= cell_base + CELL_WORDS;
                    end
                end
            end
            default: begin
            end
        endcase
    end

    // ========================================================================
    // Read tags and sums
    // ========================================================================

    // Tags follow each read through the map's three processing stages
    assign consume = cfar_rd_valid & tag_valid[2];

    always_ff @(posedge cfar_clock or negedge reset_n) begin
        if (!reset_n) begin
            tag_valid <= '0;
        end else if (abort) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], cfar_rd_req};
        end
    end

    always_ff @(posedge cfar_clock) begin
        tag_center <= {tag_center[1:0], probe == range_bin};
        tag_last   <= {tag_last[1:0], probe_last};
    end

    assign sum_clock_enable   = run & ((state == SETUP) | (consume & ~tag_center[2]));
    assign power_clock_enable = run & consume & tag_center[2];

    rsp_clock_gate sum_gate (
        .clk         (clk),
        .enable      (sum_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    rsp_clock_gate power_gate (
        .clk         (clk),
        .enable      (power_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (power_clock)
    );

    always_ff @(posedge sum_clock) begin
        if (state == SETUP) begin
            count <= '0;
            for (int i = 0; i < 4; i++) begin
                sum[i] <= '0;
            end
        end else begin
            count <= count + 5'd1;
            for (int i = 0; i < 4; i++) begin
                sum[i] <= sum[i] + {4'd0, cfar_rd_data[16*i +: 16]};
            end
        end
    end

    always_ff @(posedge power_clock) begin
        for (int i = 0; i < 4; i++) begin
            power[i] <= cfar_rd_data[16*i +: 16];
        end
    end

    // ========================================================================
    // Threshold test
    // ========================================================================

    // Step 0 scales the offset, steps 1 to 4 scale the four powers, and each
    // product is compared one step later against its sum plus the offset
    assign lane         = 2'(step - 3'd2);
    assign factor       = (step == 3'd0) ? cfar_offset : power[2'(step - 3'd1)];
    assign product_next = ({20{count[0]}} & {4'd0, factor})
                        + ({20{count[1]}} & {3'd0, factor, 1'd0})
                        + ({20{count[2]}} & {2'd0, factor, 2'd0})
                        + ({20{count[3]}} & {1'd0, factor, 3'd0})
                        + ({20{count[4]}} & {factor, 4'd0});
    assign threshold    = {1'b0, sum[lane]} + {1'b0, scaled_offset};
    assign hit          = {1'b0, product} >= threshold;

    always_ff @(posedge cfar_clock) begin
        if (state != EVALUATE) begin
            step <= '0;
        end else begin
            step    <= step + 3'd1;
            product <= product_next;
            if (step == 3'd1) begin
                scaled_offset <= product;
            end
        end
    end

    // ========================================================================
    // Detection words and closing record
    // ========================================================================

    always_ff @(posedge cfar_clock or negedge reset_n) begin
        if (!reset_n) begin
            push_pending <= 1'b0;
            push_closing <= 1'b0;
        end else if (abort) begin
            push_pending <= 1'b0;
            push_closing <= 1'b0;
        end else begin
            push_pending <= ((state == EVALUATE) & (step >= 3'd2) & hit) | (state == CLOSE);
            push_closing <= state == CLOSE;
        end
    end

    always_ff @(posedge cfar_clock) begin
        push_cell   <= cell_index;
        push_vector <= {half, lane};
        push_range  <= range_bin;
        push_code   <= power[lane];
    end

    // An update stopped by BIST still ends with a closing record, sent when
    // the queue has room because the abort overrides the hold
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            abort_record_pending <= 1'b0;
            record_sent          <= 1'b0;
        end else begin
            if (abort & update_active & ~record_sent) begin
                abort_record_pending <= 1'b1;
            end else if (abort_push) begin
                abort_record_pending <= 1'b0;
            end

            if (normal_push & push_closing) begin
                record_sent <= 1'b1;
            end else if (~update_active) begin
                record_sent <= 1'b0;
            end
        end
    end

    assign normal_push = run & ~abort & push_pending;
    assign abort_push  = abort_record_pending & (queue_free != 3'd0);
    assign push_valid  = normal_push | abort_push;

    always_comb begin
        if (abort_record_pending) begin
            push_data = {1'b1, update_overrun, update_window_bad, 1'b1, 12'd0, update_number};
        end else if (push_closing) begin
            push_data = {1'b1, update_overrun, update_window_bad, 1'b0, 12'd0, update_number};
        end else begin
            push_data = {1'b0, update_window_bad | update_overrun, push_cell, push_vector, push_range,
                         2'd0, push_code};
        end
    end

    assign detection_event   = normal_push & ~push_closing;
    assign update_done_event = (normal_push & push_closing) | abort_push;
    assign cfar_done         = normal_push & push_closing;

endmodule
