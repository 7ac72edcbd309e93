// ============================================================================
// rsp_regs.sv : Bad input of the gate proofs, a counter event missing
// ============================================================================

module rsp_regs (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // Access from the bridge
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [12:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    // Live settings
    output logic        enable,
    output logic        freeze,
    output logic [6:0]  update_every,
    output logic [3:0]  bg_shift,
    output logic [1:0]  breath_width,
    output logic [23:0] loading,
    output logic [47:0] motion_bins,
    output logic [1:0]  cfar_guard,
    output logic [3:0]  cfar_train,
    output logic [15:0] cfar_offset,

    // Events, each already qualified by its source
    input  logic        tag_drop_event,
    input  logic        frame_error_event,
    input  logic        trigger_drop_event,
    input  logic        overrun_event,
    input  logic        ldl_clamp_strobe,
    input  logic [2:0]  ldl_clamp_count,
    input  logic        detection_event,
    input  logic        update_done_event,
    input  logic        bist_abort_event,

    // Status levels
    input  logic        update_active,
    input  logic        map_valid,
    input  logic        aligned,
    input  logic        clearing,
    input  logic [31:0] frame_count,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic [7:0]  bist_fail,

    // Map window
    output logic        map_rd_req,
    output logic [8:0]  map_rd_addr,
    input  logic        map_rd_done,
    input  logic [63:0] map_rd_data,

    // Interrupt, before the hclk synchronizer
    output logic        irq_level
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [9:0]  ID                 = 10'h000;
    localparam logic [9:0]  CTRL               = 10'h001;
    localparam logic [9:0]  STATUS             = 10'h002;
    localparam logic [9:0]  IRQ_STATUS         = 10'h003;
    localparam logic [9:0]  IRQ_ENABLE         = 10'h004;
    localparam logic [9:0]  UPDATE_EVERY       = 10'h005;
    localparam logic [9:0]  BG_SHIFT           = 10'h006;
    localparam logic [9:0]  BREATH_WIDTH       = 10'h007;
    localparam logic [9:0]  LOADING            = 10'h008;
    localparam logic [9:0]  MOTION_BINS0       = 10'h009;
    localparam logic [9:0]  MOTION_BINS1       = 10'h00A;
    localparam logic [9:0]  CFAR_CTRL          = 10'h00B;
    localparam logic [9:0]  CFAR_OFFSET        = 10'h00C;
    localparam logic [9:0]  FRAME_COUNT        = 10'h00D;
    localparam logic [9:0]  UPDATE_COUNT       = 10'h00E;
    localparam logic [9:0]  TAG_DROP_COUNT     = 10'h00F;
    localparam logic [9:0]  FRAME_ERROR_COUNT  = 10'h010;
    localparam logic [9:0]  PIVOT_CLAMP_COUNT  = 10'h011;
    localparam logic [9:0]  TRIGGER_DROP_COUNT = 10'h012;
    localparam logic [9:0]  BIST_STATUS        = 10'h013;

    localparam logic [31:0] ID_VALUE           = 32'h5253_0100;
    localparam logic [15:0] COUNT_MAX          = 16'hFFFF;

    logic [9:0]  word;
    logic        map_access;
    logic        register_write;
    logic        register_read;
    logic        access_load;
    logic        access_clock;
    logic        config_clock;
    logic        read_load;
    logic        read_clock;
    logic [31:0] read_value;

    logic [2:0]  irq_enable;
    logic [4:0]  status_sticky;
    logic [2:0]  irq_status;
    logic [15:0] update_count;
    logic [15:0] tag_drop_count;
    logic [15:0] frame_error_count;
    logic [15:0] pivot_clamp_count;
    logic [15:0] trigger_drop_count;
    logic [15:0] bist_abort_count;
    logic [4:0]  status_set;
    logic [4:0]  status_clear;
    logic [2:0]  irq_set;
    logic [2:0]  irq_clear;
    logic        irq_pending;
    logic        status_load;
    logic        status_clock;
    logic [16:0] pivot_clamp_sum;
    logic        count_event;
    logic        count_clock;

    // ========================================================================
    // Access decode
    // ========================================================================

    assign word           = reg_addr[11:2];
    assign map_access     = reg_addr[12];
    assign register_write = reg_req & reg_write & ~map_access;
    assign register_read  = reg_req & ~reg_write & ~map_access;

    // Each of these flops holds a one-cycle pulse, so a set flop opens the gate again to clear itself
    assign access_load = reg_req | map_rd_done | reg_ack | reg_error | map_rd_req;

    rsp_clock_gate access_gate (
        .clk         (clk),
        .enable      (access_load),
        .test_enable (scan_en),
        .gated_clk   (access_clock)
    );

    always_ff @(posedge access_clock or negedge reset_n) begin
        if (!reset_n) begin
            reg_ack    <= 1'b0;
            reg_error  <= 1'b0;
            map_rd_req <= 1'b0;
        end else begin
            reg_ack    <= (reg_req & ~(map_access & ~reg_write)) | map_rd_done;
            reg_error  <= reg_req & map_access & reg_write;
            map_rd_req <= reg_req & map_access & ~reg_write;
        end
    end

    assign map_rd_addr = reg_addr[11:3];

    // ========================================================================
    // Settings
    // ========================================================================

    rsp_clock_gate config_gate (
        .clk         (clk),
        .enable      (register_write),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    always_ff @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
            enable       <= 1'b0;
            freeze       <= 1'b0;
            irq_enable   <= '0;
            update_every <= 7'd1;
            bg_shift     <= 4'd4;
            breath_width <= 2'd2;
            loading      <= 24'h000100;
            motion_bins  <= {6'd60, 6'd56, 6'd52, 6'd48, 6'd16, 6'd12, 6'd8, 6'd4};
            cfar_guard   <= 2'd1;
            cfar_train   <= 4'd4;
            cfar_offset  <= 16'h0C00;
        end else if (register_write) begin
            case (word)
                CTRL: begin
                    enable <= reg_wdata[0];
                    freeze <= reg_wdata[1];
                end

                IRQ_ENABLE: begin
                    irq_enable <= reg_wdata[2:0];
                end

                UPDATE_EVERY: begin
                    if (reg_wdata[6:0] == 7'd0) begin
                        update_every <= 7'd1;
                    end else if (reg_wdata[6:0] > 7'd64) begin
                        update_every <= 7'd64;
                    end else begin
                        update_every <= reg_wdata[6:0];
                    end
                end

                BG_SHIFT: begin
                    bg_shift <= reg_wdata[3:0];
                end

                BREATH_WIDTH: begin
                    if (reg_wdata[1:0] == 2'd0) begin
                        breath_width <= 2'd1;
                    end else begin
                        breath_width <= reg_wdata[1:0];
                    end
                end

                LOADING: begin
                    loading <= reg_wdata[23:0];
                end

                MOTION_BINS0: begin
                    motion_bins[23:0] <= {reg_wdata[29:24], reg_wdata[21:16], reg_wdata[13:8], reg_wdata[5:0]};
                end

                MOTION_BINS1: begin
                    motion_bins[47:24] <= {reg_wdata[29:24], reg_wdata[21:16], reg_wdata[13:8], reg_wdata[5:0]};
                end

                CFAR_CTRL: begin
                    cfar_guard <= reg_wdata[1:0];
                    if (reg_wdata[11:8] == 4'd0) begin
                        cfar_train <= 4'd1;
                    end else if (reg_wdata[11:8] > 4'd8) begin
                        cfar_train <= 4'd8;
                    end else begin
                        cfar_train <= reg_wdata[11:8];
                    end
                end

                CFAR_OFFSET: begin
                    cfar_offset <= reg_wdata[15:0];
                end

                default: begin
                end
            endcase
        end
    end

    // ========================================================================
    // Status and interrupt
    // ========================================================================

    // Sticky bits: FRAME_ERROR, OVERRUN, PIVOT_CLAMP, TRIGGER_DROP, TAG_DROP
    assign status_set   = {tag_drop_event, trigger_drop_event, ldl_clamp_strobe, overrun_event, frame_error_event};
    assign status_clear = (register_write & (word == STATUS)) ? reg_wdata[4:0] : 5'd0;

    // Interrupts: UPDATE_DONE, DETECTION, ERROR
    assign irq_set   = {frame_error_event | overrun_event, detection_event, update_done_event};
    assign irq_clear = (register_write & (word == IRQ_STATUS)) ? reg_wdata[2:0] : 3'd0;

    // irq_level follows the pending interrupts one edge later, so a difference between the two opens the gate
    assign irq_pending = |(irq_status & irq_enable);
    assign status_load = (|{status_set, status_clear, irq_set, irq_clear}) | (irq_pending != irq_level);

    rsp_clock_gate status_gate (
        .clk         (clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_clock)
    );

    // A new event wins over a clear in the same cycle, so that no event is lost
    always_ff @(posedge status_clock or negedge reset_n) begin
        if (!reset_n) begin
            status_sticky <= '0;
            irq_status    <= '0;
            irq_level     <= 1'b0;
        end else begin
            status_sticky <= (status_sticky & ~status_clear) | status_set;
            irq_status    <= (irq_status & ~irq_clear) | irq_set;
            irq_level     <= irq_pending;
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    assign pivot_clamp_sum = {1'b0, pivot_clamp_count} + {14'd0, ldl_clamp_count};

    // bist_abort_event is missing, so BIST_STATUS counts no abort
    assign count_event = update_done_event | tag_drop_event | frame_error_event | ldl_clamp_strobe |
                         trigger_drop_event;

    rsp_clock_gate count_gate (
        .clk         (clk),
        .enable      (count_event),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge reset_n) begin
        if (!reset_n) begin
            update_count       <= '0;
            tag_drop_count     <= '0;
            frame_error_count  <= '0;
            pivot_clamp_count  <= '0;
            trigger_drop_count <= '0;
            bist_abort_count   <= '0;
        end else begin
            if (update_done_event) begin
                update_count <= update_count + 16'd1;
            end

            if (tag_drop_event & (tag_drop_count != COUNT_MAX)) begin
                tag_drop_count <= tag_drop_count + 16'd1;
            end

            if (frame_error_event & (frame_error_count != COUNT_MAX)) begin
                frame_error_count <= frame_error_count + 16'd1;
            end

            if (ldl_clamp_strobe & pivot_clamp_sum[16]) begin
                pivot_clamp_count <= COUNT_MAX;
            end else if (ldl_clamp_strobe) begin
                pivot_clamp_count <= pivot_clamp_sum[15:0];
            end

            if (trigger_drop_event & (trigger_drop_count != COUNT_MAX)) begin
                trigger_drop_count <= trigger_drop_count + 16'd1;
            end

            if (bist_abort_event & (bist_abort_count != COUNT_MAX)) begin
                bist_abort_count <= bist_abort_count + 16'd1;
            end
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    always_comb begin
        case (word)
            ID:                 read_value = ID_VALUE;
            CTRL:               read_value = {30'd0, freeze, enable};
            STATUS:             read_value = {19'd0, clearing, aligned, bist_busy, map_valid, update_active,
                                              3'd0, status_sticky};
            IRQ_STATUS:         read_value = {29'd0, irq_status};
            IRQ_ENABLE:         read_value = {29'd0, irq_enable};
            UPDATE_EVERY:       read_value = {25'd0, update_every};
            BG_SHIFT:           read_value = {28'd0, bg_shift};
            BREATH_WIDTH:       read_value = {30'd0, breath_width};
            LOADING:            read_value = {8'd0, loading};
            MOTION_BINS0:       read_value = {2'd0, motion_bins[23:18], 2'd0, motion_bins[17:12],
                                              2'd0, motion_bins[11:6], 2'd0, motion_bins[5:0]};
            MOTION_BINS1:       read_value = {2'd0, motion_bins[47:42], 2'd0, motion_bins[41:36],
                                              2'd0, motion_bins[35:30], 2'd0, motion_bins[29:24]};
            CFAR_CTRL:          read_value = {20'd0, cfar_train, 6'd0, cfar_guard};
            CFAR_OFFSET:        read_value = {16'd0, cfar_offset};
            FRAME_COUNT:        read_value = frame_count;
            UPDATE_COUNT:       read_value = {16'd0, update_count};
            TAG_DROP_COUNT:     read_value = {16'd0, tag_drop_count};
            FRAME_ERROR_COUNT:  read_value = {16'd0, frame_error_count};
            PIVOT_CLAMP_COUNT:  read_value = {16'd0, pivot_clamp_count};
            TRIGGER_DROP_COUNT: read_value = {16'd0, trigger_drop_count};
            BIST_STATUS:        read_value = {bist_abort_count, 6'd0, bist_busy, bist_done, bist_fail};
            default:            read_value = 32'd0;
        endcase
    end

    assign read_load = register_read | map_rd_done;

    rsp_clock_gate read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    // The map half is chosen by address bit 2, held by the fabric half until the acknowledge
    always_ff @(posedge read_clock or negedge reset_n) begin
        if (!reset_n) begin
            reg_rdata <= '0;
        end else if (map_rd_done) begin
            reg_rdata <= reg_addr[2] ? map_rd_data[63:32] : map_rd_data[31:0];
        end else begin
            reg_rdata <= read_value;
        end
    end

endmodule
