// ============================================================================
// rsp_fft.sv : Update sequencer and slow-time FFT
// ============================================================================

module rsp_fft (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        run,
    input  logic        abort,
    input  logic        scan_en,

    // Update control
    input  logic        trigger_pending,
    output logic        trigger_take,
    output logic        update_active,
    output logic [4:0]  window_next_bin,
    input  logic        window_bad,
    output logic [15:0] update_number,
    output logic        update_window_bad,
    input  logic        map_write_done,
    output logic        cfar_start,
    input  logic        cfar_done,

    // Live settings
    input  logic [1:0]  breath_width,
    input  logic [23:0] loading,
    input  logic [47:0] motion_bins,
    input  logic [1:0]  cfar_guard,
    input  logic [3:0]  cfar_train,
    input  logic [15:0] cfar_offset,

    // Working settings
    output logic [1:0]  working_breath_width,
    output logic [23:0] working_loading,
    output logic [1:0]  working_cfar_guard,
    output logic [3:0]  working_cfar_train,
    output logic [15:0] working_cfar_offset,

    // History read
    output logic        hist_rd_req,
    output logic [4:0]  hist_rd_bin,
    output logic [5:0]  hist_rd_slot,
    output logic        hist_rd_pair,
    input  logic        hist_rd_grant,
    input  logic [63:0] hist_rd_data,

    // Workspace SRAM
    output logic        ws_men,
    output logic        ws_wen,
    output logic        ws_ren,
    output logic [5:0]  ws_addr,
    output logic [63:0] ws_din,
    output logic [63:0] ws_bm,
    input  logic [63:0] ws_dout,

    // X-vector buffer
    output logic        xv_write,
    output logic        xv_set,
    output logic [3:0]  xv_slot,
    output logic        xv_pair,
    output logic [63:0] xv_data,
    output logic        xv_set_full,
    output logic [4:0]  xv_range,
    input  logic [1:0]  cov_set_free
);

    // ========================================================================
    // Sequencer
    // ========================================================================

    typedef enum logic [2:0] {
        IDLE,
        BUTTERFLY,
        SET_WAIT,
        SELECT,
        MAP_WAIT,
        CFAR_WAIT
    } state_t;

    // One pass runs 160 butterflies (stages 0..4) in BUTTERFLY, then the 14
    // selected stage-5 outputs in SELECT. A step is four cycles.
    localparam logic [7:0] BUTTERFLY_LAST = 8'd163;
    localparam logic [7:0] SELECT_LAST    = 8'd17;

    state_t      state;
    logic [4:0]  range_bin;
    logic        pair;
    logic [7:0]  step;
    logic [1:0]  phase;
    logic        set_full_pulse;
    logic        cfar_start_pulse;
    logic [4:0]  full_range;
    logic        take;
    logic        stall;
    logic        advance;
    logic        engine_on;
    logic        control_clk;
    logic        settings_clk;

    assign take      = (state == IDLE) && trigger_pending && run && !abort;
    assign engine_on = (state == BUTTERFLY) || (state == SELECT);
    assign stall     = hist_rd_req && !hist_rd_grant;
    assign advance   = run && !abort && !stall;

    assign trigger_take = take;

    rsp_clock_gate control_gate (
        .clk         (clk),
        .enable      (abort || (run && (state != IDLE || trigger_pending))),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    rsp_clock_gate settings_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    // Working settings
    logic [47:0] working_motion_bins;

    always_ff @(posedge settings_clk) begin
        working_breath_width <= breath_width;
        working_loading      <= loading;
        working_motion_bins  <= motion_bins;
        working_cfar_guard   <= cfar_guard;
        working_cfar_train   <= cfar_train;
        working_cfar_offset  <= cfar_offset;
    end

    // Update number and window flag
    always_ff @(posedge settings_clk or negedge reset_n) begin
        if (!reset_n) begin
            update_number     <= 16'hFFFF;
            update_window_bad <= 1'b0;
        end else begin
            update_number     <= update_number + 16'd1;
            update_window_bad <= window_bad;
        end
    end

    // Step and state
    logic step_last;
    logic last_read;

    assign step_last = (phase == 2'd3) &&
                       (state == BUTTERFLY ? step == BUTTERFLY_LAST : step == SELECT_LAST);
    assign last_read = (state == BUTTERFLY) && pair && (step == 8'd33) && (phase == 2'd1);

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            state            <= IDLE;
            range_bin        <= '0;
            pair             <= 1'b0;
            step             <= '0;
            phase            <= '0;
            update_active    <= 1'b0;
            window_next_bin  <= '0;
            set_full_pulse   <= 1'b0;
            cfar_start_pulse <= 1'b0;
            full_range       <= '0;
        end else if (abort) begin
            state            <= IDLE;
            range_bin        <= '0;
            pair             <= 1'b0;
            step             <= '0;
            phase            <= '0;
            update_active    <= 1'b0;
            set_full_pulse   <= 1'b0;
            cfar_start_pulse <= 1'b0;
        end else if (run) begin
            set_full_pulse   <= 1'b0;
            cfar_start_pulse <= 1'b0;

            if (engine_on && advance) begin
                phase <= phase + 2'd1;
                if (phase == 2'd3) begin
                    step <= step_last ? 8'd0 : step + 8'd1;
                end
            end

            if (last_read && advance) begin
                window_next_bin <= range_bin + 5'd1;
            end

            case (state)
                IDLE: begin
                    if (trigger_pending) begin
                        state           <= BUTTERFLY;
                        range_bin       <= '0;
                        pair            <= 1'b0;
                        update_active   <= 1'b1;
                        window_next_bin <= '0;
                    end
                end

                BUTTERFLY: begin
                    if (step_last && advance) begin
                        state <= SET_WAIT;
                    end
                end

                SET_WAIT: begin
                    if (cov_set_free[range_bin[0]]) begin
                        state <= SELECT;
                    end
                end

                SELECT: begin
                    if (step_last) begin
                        pair <= !pair;
                        if (!pair) begin
                            state <= BUTTERFLY;
                        end else begin
                            set_full_pulse <= 1'b1;
                            full_range     <= range_bin;
                            if (range_bin == 5'd19) begin
                                state <= MAP_WAIT;
                            end else begin
                                state     <= BUTTERFLY;
                                range_bin <= range_bin + 5'd1;
                            end
                        end
                    end
                end

                MAP_WAIT: begin
                    if (map_write_done) begin
                        state            <= CFAR_WAIT;
                        cfar_start_pulse <= 1'b1;
                    end
                end

                CFAR_WAIT: begin
                    if (cfar_done) begin
                        state         <= IDLE;
                        update_active <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign xv_set_full = set_full_pulse;
    assign xv_range    = full_range;
    assign cfar_start  = cfar_start_pulse;

    // ========================================================================
    // Butterfly addressing
    // ========================================================================

    // Within a step the port runs: write bottom of butterfly k-2, read top of
    // k, write top of k-1, read bottom of k+2 (k = step - 2).
    logic signed [9:0] butterfly;
    logic        [7:0] index;
    logic        [2:0] stage;
    logic        [4:0] member;
    logic              use_bottom;
    logic              in_pass;
    logic              from_history;
    logic        [5:0] top_position;
    logic        [5:0] position;
    logic        [4:0] twiddle_index;
    logic        [5:0] selected_bin;
    logic        [3:0] selected_slot;

    always_comb begin
        case (phase)
            2'd0:    butterfly = $signed({2'b00, step}) - 10'sd4;
            2'd1:    butterfly = $signed({2'b00, step}) - 10'sd2;
            2'd2:    butterfly = $signed({2'b00, step}) - 10'sd3;
            default: butterfly = $signed({2'b00, step});
        endcase
    end

    assign index         = butterfly[7:0];
    assign use_bottom    = (phase == 2'd0) || (phase == 2'd3);
    assign stage         = index[7:5];
    assign member        = index[4:0];
    assign selected_slot = index[3:0];

    always_comb begin
        if (state == SELECT) begin
            in_pass = (butterfly >= 10'sd0) && (butterfly <= 10'sd13);
        end else begin
            in_pass = (butterfly >= 10'sd0) && (butterfly <= 10'sd159);
        end
    end

    assign from_history = (state == BUTTERFLY) && (stage == 3'd0);

    // Selected bins
    always_comb begin
        case (selected_slot)
            4'd0:    selected_bin = 6'd1;
            4'd1:    selected_bin = 6'd2;
            4'd2:    selected_bin = 6'd3;
            4'd3:    selected_bin = 6'd63;
            4'd4:    selected_bin = 6'd62;
            4'd5:    selected_bin = 6'd61;
            4'd6:    selected_bin = working_motion_bins[5:0];
            4'd7:    selected_bin = working_motion_bins[11:6];
            4'd8:    selected_bin = working_motion_bins[17:12];
            4'd9:    selected_bin = working_motion_bins[23:18];
            4'd10:   selected_bin = working_motion_bins[29:24];
            4'd11:   selected_bin = working_motion_bins[35:30];
            4'd12:   selected_bin = working_motion_bins[41:36];
            default: selected_bin = working_motion_bins[47:42];
        endcase
    end

    // Butterfly positions and twiddle index
    always_comb begin
        if (state == SELECT) begin
            top_position  = {1'b0, selected_bin[4:0]};
            position      = {use_bottom, selected_bin[4:0]};
            twiddle_index = selected_bin[4:0];
        end else begin
            case (stage)
                3'd0: begin
                    top_position  = {member, 1'b0};
                    twiddle_index = 5'd0;
                end
                3'd1: begin
                    top_position  = {member[4:1], 1'b0, member[0]};
                    twiddle_index = {member[0], 4'd0};
                end
                3'd2: begin
                    top_position  = {member[4:2], 1'b0, member[1:0]};
                    twiddle_index = {member[1:0], 3'd0};
                end
                3'd3: begin
                    top_position  = {member[4:3], 1'b0, member[2:0]};
                    twiddle_index = {member[2:0], 2'd0};
                end
                default: begin
                    top_position  = {member[4], 1'b0, member[3:0]};
                    twiddle_index = {member[3:0], 1'b0};
                end
            endcase
            position = top_position | (use_bottom ? (6'd1 << stage) : 6'd0);
        end
    end

    // History requests for stage 0
    logic is_read;

    assign is_read      = phase[0];
    assign hist_rd_req  = from_history && is_read && in_pass;
    assign hist_rd_bin  = range_bin;
    assign hist_rd_pair = pair;
    assign hist_rd_slot = {use_bottom, member[0], member[1], member[2], member[3], member[4]};

    // ========================================================================
    // Workspace port
    // ========================================================================

    logic ws_operation;
    logic ws_enable;
    logic ws_port_clk;

    assign ws_operation = engine_on && in_pass && advance &&
                          (is_read ? !from_history : (state == BUTTERFLY));

    // An access loaded on the last running edge waits in the port until the
    // release, so the macro takes none in a hold and the read tracking below
    // stays in step with it
    assign ws_men = ws_enable && run;

    rsp_clock_gate ws_port_gate (
        .clk         (clk),
        .enable      (ws_operation || ws_men || abort),
        .test_enable (scan_en),
        .gated_clk   (ws_port_clk)
    );

    always_ff @(posedge ws_port_clk or negedge reset_n) begin
        if (!reset_n) begin
            ws_enable <= 1'b0;
        end else begin
            ws_enable <= ws_operation && !abort;
        end
    end

    always_ff @(posedge ws_port_clk) begin
        if (ws_operation) begin
            ws_wen  <= !is_read;
            ws_ren  <= is_read;
            ws_addr <= position;
        end
    end

    assign ws_bm = '1;

    // Read capture, two cycles after issue
    logic ws_read_issued;
    logic ws_read_landing;
    logic ws_capture_clk;
    logic [63:0] ws_capture;

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            ws_read_issued  <= 1'b0;
            ws_read_landing <= 1'b0;
        end else if (abort) begin
            ws_read_issued  <= 1'b0;
            ws_read_landing <= 1'b0;
        end else if (advance) begin
            ws_read_issued  <= ws_operation && is_read;
            ws_read_landing <= ws_read_issued;
        end
    end

    rsp_clock_gate ws_capture_gate (
        .clk         (clk),
        .enable      (advance && ws_read_landing),
        .test_enable (scan_en),
        .gated_clk   (ws_capture_clk)
    );

    always_ff @(posedge ws_capture_clk) begin
        ws_capture <= ws_dout;
    end

    // ========================================================================
    // Butterfly datapath
    // ========================================================================

    // Operand registers
    logic        pipe_clk;
    logic        bottom_clk;
    logic        top_clk;
    logic        real_clk;
    logic        imag_clk;
    logic        output_clk;
    logic        hold_clk;
    logic [63:0] bottom;
    logic [63:0] top;
    logic [4:0]  twiddle_next;
    logic [31:0] twiddle;
    logic [31:0] twiddle_table;

    rsp_clock_gate pipe_gate (
        .clk         (clk),
        .enable      (advance && engine_on),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    rsp_clock_gate bottom_gate (
        .clk         (clk),
        .enable      (advance && engine_on && phase == 2'd3),
        .test_enable (scan_en),
        .gated_clk   (bottom_clk)
    );

    rsp_clock_gate top_gate (
        .clk         (clk),
        .enable      (advance && engine_on && phase == 2'd1),
        .test_enable (scan_en),
        .gated_clk   (top_clk)
    );

    rsp_clock_gate real_gate (
        .clk         (clk),
        .enable      (advance && engine_on && phase[1]),
        .test_enable (scan_en),
        .gated_clk   (real_clk)
    );

    rsp_clock_gate imag_gate (
        .clk         (clk),
        .enable      (advance && engine_on && !phase[1]),
        .test_enable (scan_en),
        .gated_clk   (imag_clk)
    );

    rsp_clock_gate output_gate (
        .clk         (clk),
        .enable      (advance && engine_on && !phase[0]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    rsp_clock_gate hold_gate (
        .clk         (clk),
        .enable      (advance && engine_on && phase == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // Bottom operand and twiddle for butterfly k+1, one step ahead
    logic bottom_from_history;

    assign bottom_from_history = (state == BUTTERFLY) && (step < 8'd33);

    always_ff @(posedge bottom_clk) begin
        bottom       <= bottom_from_history ? hist_rd_data : ws_capture;
        twiddle      <= twiddle_table;
        twiddle_next <= twiddle_index;
    end

    // Top operand for butterfly k-1
    logic top_from_history;

    assign top_from_history = (state == BUTTERFLY) && (step < 8'd35);

    always_ff @(posedge top_clk) begin
        top <= top_from_history ? hist_rd_data : ws_capture;
    end

    // Twiddle table, Q1.15 {cos, -sin}
    always_comb begin
        case (twiddle_next)
            5'd0:    twiddle_table = {16'h7FFF, 16'h0000};
            5'd1:    twiddle_table = {16'h7F62, 16'hF374};
            5'd2:    twiddle_table = {16'h7D8A, 16'hE707};
            5'd3:    twiddle_table = {16'h7A7D, 16'hDAD8};
            5'd4:    twiddle_table = {16'h7642, 16'hCF04};
            5'd5:    twiddle_table = {16'h70E3, 16'hC3A9};
            5'd6:    twiddle_table = {16'h6A6E, 16'hB8E3};
            5'd7:    twiddle_table = {16'h62F2, 16'hAECC};
            5'd8:    twiddle_table = {16'h5A82, 16'hA57E};
            5'd9:    twiddle_table = {16'h5134, 16'h9D0E};
            5'd10:   twiddle_table = {16'h471D, 16'h9592};
            5'd11:   twiddle_table = {16'h3C57, 16'h8F1D};
            5'd12:   twiddle_table = {16'h30FC, 16'h89BE};
            5'd13:   twiddle_table = {16'h2528, 16'h8583};
            5'd14:   twiddle_table = {16'h18F9, 16'h8276};
            5'd15:   twiddle_table = {16'h0C8C, 16'h809E};
            5'd16:   twiddle_table = {16'h0000, 16'h8000};
            5'd17:   twiddle_table = {16'hF374, 16'h809E};
            5'd18:   twiddle_table = {16'hE707, 16'h8276};
            5'd19:   twiddle_table = {16'hDAD8, 16'h8583};
            5'd20:   twiddle_table = {16'hCF04, 16'h89BE};
            5'd21:   twiddle_table = {16'hC3A9, 16'h8F1D};
            5'd22:   twiddle_table = {16'hB8E3, 16'h9592};
            5'd23:   twiddle_table = {16'hAECC, 16'h9D0E};
            5'd24:   twiddle_table = {16'hA57E, 16'hA57E};
            5'd25:   twiddle_table = {16'h9D0E, 16'hAECC};
            5'd26:   twiddle_table = {16'h9592, 16'hB8E3};
            5'd27:   twiddle_table = {16'h8F1D, 16'hC3A9};
            5'd28:   twiddle_table = {16'h89BE, 16'hCF04};
            5'd29:   twiddle_table = {16'h8583, 16'hDAD8};
            5'd30:   twiddle_table = {16'h8276, 16'hE707};
            default: twiddle_table = {16'h809E, 16'hF374};
        endcase
    end

    // Multiplier operands: b.r*W.r, b.i*W.i, b.r*W.i, b.i*W.r in phases 0..3
    logic signed [15:0] operand      [2];
    logic signed [15:0] coefficient;
    logic signed [31:0] product      [2];

    always_ff @(posedge pipe_clk) begin
        for (int a = 0; a < 2; a++) begin
            operand[a] <= (phase == 2'd0 || phase == 2'd2) ? bottom[32*a+16 +: 16] : bottom[32*a +: 16];
        end
        coefficient <= (phase == 2'd0 || phase == 2'd3) ? twiddle[31:16] : twiddle[15:0];
    end

    for (genvar a = 0; a < 2; a++) begin : antenna
        rsp_fft_multiplier booth (
            .clk          (pipe_clk),
            .multiplicand (operand[a]),
            .multiplier   (coefficient),
            .product      (product[a])
        );
    end

    // Accumulation and rounding
    logic signed [32:0] real_sum   [2];
    logic signed [32:0] imag_sum   [2];
    logic signed [32:0] real_saved [2];
    logic        [31:0] result     [2];

    always_ff @(posedge real_clk) begin
        for (int a = 0; a < 2; a++) begin
            if (phase == 2'd2) begin
                real_sum[a] <= 33'(product[a]);
            end else begin
                real_sum[a] <= real_sum[a] - 33'(product[a]);
            end
        end
    end

    always_ff @(posedge imag_clk) begin
        for (int a = 0; a < 2; a++) begin
            if (phase == 2'd0) begin
                imag_sum[a] <= 33'(product[a]);
            end else begin
                imag_sum[a] <= imag_sum[a] + 33'(product[a]);
            end
        end
    end

    always_ff @(posedge hold_clk) begin
        for (int a = 0; a < 2; a++) begin
            real_saved[a] <= real_sum[a];
        end
    end

    function automatic logic [15:0] round_half_even(input logic signed [33:0] value);
        logic signed [17:0] quotient;
        logic        [15:0] remainder;
        logic               increment;
        logic signed [17:0] rounded;
        quotient  = value[33:16];
        remainder = value[15:0];
        increment = remainder[15] && (|remainder[14:0] || quotient[0]);
        rounded   = quotient + 18'(increment);
        if (rounded > 18'sd32767) begin
            return 16'h7FFF;
        end else if (rounded < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return rounded[15:0];
        end
    endfunction

    // Phase 2 forms the top output, phase 0 the bottom output of the step before
    logic forming_top;

    assign forming_top = (phase == 2'd2);

    always_comb begin
        for (int a = 0; a < 2; a++) begin
            logic signed [33:0] top_real;
            logic signed [33:0] top_imag;
            logic signed [33:0] real_term;
            logic signed [33:0] imag_term;
            top_real  = 34'($signed(top[32*a+16 +: 16])) <<< 15;
            top_imag  = 34'($signed(top[32*a +: 16])) <<< 15;
            real_term = forming_top ? 34'(real_sum[a]) : ~34'(real_saved[a]);
            imag_term = forming_top ? 34'(imag_sum[a]) : ~34'(imag_sum[a]);
            result[a] = {round_half_even(top_real + real_term + 34'(!forming_top)),
                         round_half_even(top_imag + imag_term + 34'(!forming_top))};
        end
    end

    always_ff @(posedge output_clk) begin
        ws_din <= {result[1], result[0]};
    end

    // ========================================================================
    // Selected outputs
    // ========================================================================

    logic xv_take;

    assign xv_take = (state == SELECT) && advance && in_pass && !phase[0] &&
                     (phase == 2'd0 ? selected_bin[5] : !selected_bin[5]);

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            xv_write <= 1'b0;
        end else if (abort) begin
            xv_write <= 1'b0;
        end else if (run) begin
            xv_write <= xv_take;
        end
    end

    always_ff @(posedge control_clk) begin
        if (xv_take) begin
            xv_slot <= selected_slot;
        end
    end

    assign xv_set  = range_bin[0];
    assign xv_pair = pair;
    assign xv_data = ws_din;

endmodule
