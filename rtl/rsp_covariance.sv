// ============================================================================
// rsp_covariance.sv : X-vector buffer and per-cell covariance
// ============================================================================

module rsp_covariance (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         run,
    input  logic         abort,
    input  logic         scan_en,

    // Working settings
    input  logic [1:0]   breath_width,
    input  logic [23:0]  loading,

    // X-vector buffer writes, slots 0..13 in order for each pair
    input  logic         xv_write,
    input  logic         xv_set,
    input  logic [3:0]   xv_slot,
    input  logic         xv_pair,
    input  logic [63:0]  xv_data,
    input  logic         xv_set_full,
    input  logic [4:0]   xv_range,
    output logic [1:0]   cov_set_free,

    // Cell to LDL
    output logic         cov_valid,
    input  logic         cov_ready,
    output logic [287:0] cov_matrix,
    output logic [5:0]   cov_exponent,
    output logic [3:0]   cov_cell,
    output logic [4:0]   cov_range
);

    typedef enum logic [2:0] {
        IDLE,
        SCAN,
        DRAIN,
        FORM,
        ADVANCE
    } state_t;

    // ========================================================================
    // Sequencer
    // ========================================================================

    // SCAN sums the four diagonal values to find the exponent, because no
    // off-diagonal value can be longer than the largest diagonal one. FORM
    // then sums all 16 values and shifts each into the output chain.
    state_t     state;
    logic       read_set;
    logic [1:0] set_ready;
    logic [4:0] set_range [2];
    logic [3:0] current_cell;
    logic [3:0] value;
    logic [2:0] position;
    logic       second;
    logic [2:0] shifts;
    logic [1:0] width;
    logic       control_clk;
    logic       issue;
    logic       in_band;
    logic       band_last;
    logic       product_last;
    logic       value_done;
    logic       rotate;
    logic       consume;
    logic       pipe_empty;
    logic       take;
    logic       tag_valid [3];
    logic       tag_first [3];
    logic       tag_last  [3];
    logic       tag_negate [3];
    logic       tag_diagonal [3];
    logic       tag_form  [3];
    logic [3:0] formed;

    assign width      = (breath_width == 2'd0) ? 2'd1 : breath_width;
    assign take       = run && cov_valid && cov_ready;
    assign pipe_empty = !tag_valid[0] && !tag_valid[1] && !tag_valid[2];

    // Cell 0 walks the six band slots by rotation, motion cells use the head
    always_comb begin
        if (current_cell == 4'd0) begin
            in_band      = (position < 3'(width)) || (position >= 3'd3 && position < 3'd3 + 3'(width));
            band_last    = (position == 3'd5);
            product_last = (position == 3'd2 + 3'(width));
        end else begin
            in_band      = 1'b1;
            band_last    = 1'b1;
            product_last = 1'b1;
        end
    end

    assign issue      = (state == SCAN || state == FORM) && in_band;
    assign value_done = band_last && (second || !in_band);
    assign rotate     = (state == SCAN || state == FORM) && (current_cell == 4'd0) && (second || !in_band);
    assign consume    = (state == ADVANCE);

    rsp_clock_gate control_gate (
        .clk         (clk),
        .enable      (abort || (run && (state != IDLE || set_ready != 2'b00 || xv_set_full ||
                                        cov_valid || !pipe_empty))),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            state        <= IDLE;
            read_set     <= 1'b0;
            set_ready    <= 2'b00;
            set_range[0] <= '0;
            set_range[1] <= '0;
            current_cell         <= '0;
            value        <= '0;
            position     <= '0;
            second       <= 1'b0;
            shifts       <= '0;
        end else if (abort) begin
            state        <= IDLE;
            read_set     <= 1'b0;
            set_ready    <= 2'b00;
            current_cell         <= '0;
            value        <= '0;
            position     <= '0;
            second       <= 1'b0;
        end else if (run) begin
            if (xv_set_full) begin
                set_ready[xv_range[0]] <= 1'b1;
                set_range[xv_range[0]] <= xv_range;
            end

            case (state)
                IDLE: begin
                    if (set_ready[read_set]) begin
                        state    <= SCAN;
                        current_cell     <= '0;
                        value    <= '0;
                        position <= '0;
                        second   <= 1'b0;
                    end
                end

                SCAN,
                FORM: begin
                    if (in_band) begin
                        second <= !second;
                    end
                    if (rotate) begin
                        position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
                    end
                    if (value_done) begin
                        value <= value + 4'd1;
                        if (state == SCAN && value == 4'd3) begin
                            state <= DRAIN;
                            value <= '0;
                        end else if (state == FORM && value == 4'd15) begin
                            state  <= ADVANCE;
                            value  <= '0;
                            shifts <= (current_cell == 4'd0) ? 3'd5 : 3'd0;
                        end
                    end
                end

                DRAIN: begin
                    if (pipe_empty && !cov_valid) begin
                        state <= FORM;
                    end
                end

                ADVANCE: begin
                    shifts <= shifts - 3'd1;
                    if (shifts == 3'd0) begin
                        if (current_cell == 4'd8) begin
                            state               <= IDLE;
                            set_ready[read_set] <= 1'b0;
                            read_set            <= !read_set;
                        end else begin
                            state <= SCAN;
                            current_cell  <= current_cell + 4'd1;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign cov_set_free = ~set_ready;

    // ========================================================================
    // X-vector buffer
    // ========================================================================

    // Each set and pair is a 14-stage chain that shifts towards the head.
    // Writes enter at the tail, so slot n sits in stage n once a pair is
    // complete. Stage 5 closes the loop over the band slots for current_cell 0.
    logic [63:0] chain_head [2][2];

    for (genvar s = 0; s < 2; s++) begin : set
        for (genvar p = 0; p < 2; p++) begin : pair
            logic write_here;
            logic reading;
            logic band_clk;
            logic motion_clk;
            logic [63:0]      band   [6];
            logic [7:0][63:0] motion;

            assign write_here = xv_write && xv_set == 1'(s) && xv_pair == 1'(p);
            assign reading    = read_set == 1'(s);

            rsp_clock_gate band_gate (
                .clk         (clk),
                .enable      (run && !abort && (write_here || (reading && (rotate || consume)))),
                .test_enable (scan_en),
                .gated_clk   (band_clk)
            );

            rsp_clock_gate motion_gate (
                .clk         (clk),
                .enable      (run && !abort && (write_here || (reading && consume))),
                .test_enable (scan_en),
                .gated_clk   (motion_clk)
            );

            always_ff @(posedge band_clk) begin
                for (int n = 0; n < 5; n++) begin
                    band[n] <= band[n + 1];
                end
                band[5] <= (reading && rotate) ? band[0] : motion[0];
            end

            always_ff @(posedge motion_clk) begin
                for (int n = 0; n < 7; n++) begin
                    motion[n] <= motion[n + 1];
                end
                motion[7] <= xv_data;
            end

            assign chain_head[s][p] = band[0];
        end
    end

    // ========================================================================
    // Products
    // ========================================================================

    // Value order: a00 a11 a22 a33, then re/im of a10 a20 a21 a30 a31 a32
    logic [1:0]   row;
    logic [1:0]   column;
    logic         diagonal;
    logic         imaginary;
    logic [127:0] head;
    logic [15:0]  operand_a;
    logic [15:0]  operand_b;
    logic         a_imaginary;

    always_comb begin
        diagonal  = value < 4'd4;
        imaginary = !diagonal && value[0];
        case (value)
            4'd0:          {row, column} = {2'd0, 2'd0};
            4'd1:          {row, column} = {2'd1, 2'd1};
            4'd2:          {row, column} = {2'd2, 2'd2};
            4'd3:          {row, column} = {2'd3, 2'd3};
            4'd4,  4'd5:   {row, column} = {2'd1, 2'd0};
            4'd6,  4'd7:   {row, column} = {2'd2, 2'd0};
            4'd8,  4'd9:   {row, column} = {2'd2, 2'd1};
            4'd10, 4'd11:  {row, column} = {2'd3, 2'd0};
            4'd12, 4'd13:  {row, column} = {2'd3, 2'd1};
            default:       {row, column} = {2'd3, 2'd2};
        endcase
    end

    assign head        = read_set ? {chain_head[1][1], chain_head[1][0]} : {chain_head[0][1], chain_head[0][0]};
    assign a_imaginary = second ^ imaginary;
    assign operand_a   = head[32*row + (a_imaginary ? 0 : 16) +: 16];
    assign operand_b   = head[32*column + (second ? 0 : 16) +: 16];

    // Multiplier operands
    logic               multiply_clk;
    logic signed [15:0] multiplicand;
    logic signed [15:0] multiplier;
    logic signed [31:0] product;

    rsp_clock_gate multiply_gate (
        .clk         (clk),
        .enable      (run && !abort && (issue || tag_valid[0])),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        multiplicand <= operand_a;
        multiplier   <= operand_b;
    end

    rsp_fft_multiplier multiply (
        .clk          (multiply_clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    // Product tags
    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int t = 0; t < 3; t++) begin
                tag_valid[t] <= 1'b0;
            end
        end else if (abort) begin
            for (int t = 0; t < 3; t++) begin
                tag_valid[t] <= 1'b0;
            end
        end else if (run) begin
            tag_valid[0] <= issue;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
        end
    end

    always_ff @(posedge control_clk) begin
        if (run) begin
            tag_first[0]    <= !second && (current_cell != 4'd0 || position == 3'd0);
            tag_last[0]     <= second && product_last;
            tag_negate[0]   <= second && imaginary;
            tag_diagonal[0] <= diagonal;
            tag_form[0]     <= (state == FORM);
            for (int t = 1; t < 3; t++) begin
                tag_first[t]    <= tag_first[t - 1];
                tag_last[t]     <= tag_last[t - 1];
                tag_negate[t]   <= tag_negate[t - 1];
                tag_diagonal[t] <= tag_diagonal[t - 1];
                tag_form[t]     <= tag_form[t - 1];
            end
        end
    end

    // ========================================================================
    // Accumulation and normalization
    // ========================================================================

    logic               sum_clk;
    logic signed [35:0] sum;
    logic signed [35:0] start;
    logic signed [35:0] term;
    logic               finish;

    rsp_clock_gate sum_gate (
        .clk         (clk),
        .enable      (run && !abort && tag_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    assign start = tag_first[1] ? (tag_diagonal[1] ? 36'(loading) : 36'sd0) : sum;
    assign term  = tag_negate[1] ? -36'(product) : 36'(product);

    always_ff @(posedge sum_clk) begin
        sum <= start + term;
    end

    assign finish = tag_valid[2] && tag_last[2];

    // Largest diagonal value, OR of the four is enough for its bit length
    logic [35:0] diagonal_or;
    logic [5:0]  length;
    logic [5:0]  exponent;

    always_ff @(posedge control_clk) begin
        if (run) begin
            if (state == IDLE || state == ADVANCE) begin
                diagonal_or <= '0;
            end else if (finish && !tag_form[2]) begin
                diagonal_or <= diagonal_or | sum;
            end
        end
    end

    always_comb begin
        length = '0;
        for (int b = 0; b < 36; b++) begin
            if (diagonal_or[b]) begin
                length = 6'(b + 1);
            end
        end
    end

    assign exponent = (length > 6'd17) ? length - 6'd17 : 6'd0;

    // Output chain, value 0 ends at the head
    logic        output_clk;
    logic [15:0][17:0] output_chain;
    logic [17:0] shifted;

    rsp_clock_gate output_gate (
        .clk         (clk),
        .enable      (run && !abort && finish && tag_form[2]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    assign shifted = 18'(sum >>> cov_exponent);

    always_ff @(posedge output_clk) begin
        for (int n = 0; n < 15; n++) begin
            output_chain[n] <= output_chain[n + 1];
        end
        output_chain[15] <= shifted;
    end

    for (genvar n = 0; n < 16; n++) begin : pack
        assign cov_matrix[18*n +: 18] = output_chain[n];
    end

    // Handshake
    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            cov_valid    <= 1'b0;
            formed       <= '0;
            cov_exponent <= '0;
            cov_cell     <= '0;
            cov_range    <= '0;
        end else if (abort) begin
            cov_valid <= 1'b0;
            formed    <= '0;
        end else if (run) begin
            if (state == DRAIN && pipe_empty && !cov_valid) begin
                cov_exponent <= exponent;
                cov_cell     <= current_cell;
                cov_range    <= set_range[read_set];
            end
            if (finish && tag_form[2]) begin
                formed <= formed + 4'd1;
                if (formed == 4'd15) begin
                    cov_valid <= 1'b1;
                end
            end else if (take) begin
                cov_valid <= 1'b0;
            end
        end
    end

endmodule
