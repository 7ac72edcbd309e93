// ============================================================================
// rsp_lane.sv : Steering vector power lane
// ============================================================================

module rsp_lane #(
    parameter int LANE_INDEX = 0,
    parameter int LANES      = 4
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         run,
    input  logic         abort,
    input  logic         scan_en,

    input  logic         inv_publish,
    input  logic [319:0] inv_matrix,
    input  logic [6:0]   inv_exponent,
    input  logic [3:0]   inv_cell,
    input  logic [4:0]   inv_range,

    output logic         lane_idle,
    output logic         result_valid,
    output logic [2:0]   result_vector,
    output logic [15:0]  result_power,
    output logic [3:0]   result_cell,
    output logic [4:0]   result_range,
    input  logic         result_taken
);

    // ------------------------------------------------------------------------
    // Steering coefficients
    // ------------------------------------------------------------------------

    // Off-diagonal K_v[n] for n = 4 .. 15 (e10.r .. e32.i), diagonal terms are 2^14.
    // Every magnitude is 30274, 12540 or 23170, so each vector sums its terms into
    // three groups and multiplies each group sum by shifts and adds. The table is one packed
    // vector of 32-bit fields, vector 0 first, because Icarus does not accept an unpacked array
    // parameter. coefficient() reads it like the int array [8][12], 0 outside the 12 terms.
    localparam bit [8*12*32-1:0] COEFFICIENT = {
        -32'sd30274, -32'sd12540,  32'sd23170,  32'sd23170, -32'sd30274, -32'sd12540, -32'sd12540, -32'sd30274,  32'sd23170,  32'sd23170, -32'sd30274, -32'sd12540,
        -32'sd12540, -32'sd30274, -32'sd23170,  32'sd23170, -32'sd12540, -32'sd30274,  32'sd30274,  32'sd12540, -32'sd23170,  32'sd23170, -32'sd12540, -32'sd30274,
         32'sd12540, -32'sd30274, -32'sd23170, -32'sd23170,  32'sd12540, -32'sd30274, -32'sd30274,  32'sd12540, -32'sd23170, -32'sd23170,  32'sd12540, -32'sd30274,
         32'sd30274, -32'sd12540,  32'sd23170, -32'sd23170,  32'sd30274, -32'sd12540,  32'sd12540, -32'sd30274,  32'sd23170, -32'sd23170,  32'sd30274, -32'sd12540,
         32'sd30274,  32'sd12540,  32'sd23170,  32'sd23170,  32'sd30274,  32'sd12540,  32'sd12540,  32'sd30274,  32'sd23170,  32'sd23170,  32'sd30274,  32'sd12540,
         32'sd12540,  32'sd30274, -32'sd23170,  32'sd23170,  32'sd12540,  32'sd30274, -32'sd30274, -32'sd12540, -32'sd23170,  32'sd23170,  32'sd12540,  32'sd30274,
        -32'sd12540,  32'sd30274, -32'sd23170, -32'sd23170, -32'sd12540,  32'sd30274,  32'sd30274, -32'sd12540, -32'sd23170, -32'sd23170, -32'sd12540,  32'sd30274,
        -32'sd30274,  32'sd12540,  32'sd23170, -32'sd23170, -32'sd30274,  32'sd12540, -32'sd12540,  32'sd30274,  32'sd23170, -32'sd23170, -32'sd30274,  32'sd12540
    };

    function automatic int coefficient(input logic [2:0] vector, input logic [3:0] n);
        int entry;
        entry       = 12 * int'(vector) + int'(n);
        coefficient = (n < 4'd12) ? $signed(COEFFICIENT[32 * (8 * 12 - 1 - entry) +: 32]) : 0;
    endfunction

    localparam logic [2:0] FIRST_VECTOR = 3'(LANE_INDEX);
    localparam logic [3:0] VECTOR_STEP  = 4'(LANES);
    localparam logic [4:0] LAST_STEP    = 5'd30;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic        form_busy;
    logic        normalising;
    logic        form_ready;
    logic [4:0]  form_step;
    logic [2:0]  form_vector;
    logic        reciprocal_active;
    logic        reciprocal_busy;
    logic        handoff;
    logic        complete;

    assign lane_idle = !form_busy & !normalising & !form_ready & !reciprocal_active & !result_valid;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic main_clk;
    logic copy_clk;

    rsp_clock_gate main_gate (
        .clk         (clk),
        .enable      (((!lane_idle | inv_publish) & run) | abort),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    rsp_clock_gate copy_gate (
        .clk         (clk),
        .enable      (inv_publish & run),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    // ------------------------------------------------------------------------
    // Inverse copy
    // ------------------------------------------------------------------------

    logic [19:0] element [16];
    logic [6:0]  exponent;

    always_ff @(posedge copy_clk) begin
        for (int n = 0; n < 16; n++) begin
            element[n] <= inv_matrix[20*n +: 20];
        end
        exponent     <= inv_exponent;
        result_cell  <= inv_cell;
        result_range <= inv_range;
    end

    // ------------------------------------------------------------------------
    // Step decode
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        TERM_DIAGONAL,
        TERM_GROUP,
        TERM_SCALE
    } term_t;

    term_t      term;
    logic       coefficient_negative;
    logic [3:0] term_index;
    logic       term_negate;
    logic       term_first;
    logic [3:0] term_shift;
    logic [1:0] group;
    logic [1:0] slot;

    // Groups 0 and 1 take the large and small part of e10, e21, e30 and e32
    function automatic logic [3:0] pair_base(input logic [1:0] position);
        case (position)
            2'd0    : pair_base = 4'd4;
            2'd1    : pair_base = 4'd8;
            2'd2    : pair_base = 4'd10;
            default : pair_base = 4'd14;
        endcase
    endfunction

    function automatic logic [3:0] group_index(input logic [2:0] vector, input logic [1:0] which, input logic [1:0] position);
        logic [3:0] base;
        logic       large_real;
        base       = pair_base(position);
        large_real = (coefficient(vector, base - 4'd4) == 30274) | (coefficient(vector, base - 4'd4) == -30274);
        case (which)
            2'd0    : group_index = large_real ? base : base + 4'd1;
            2'd1    : group_index = large_real ? base + 4'd1 : base;
            default : group_index = position[1] ? 4'd12 + 4'(position[0]) : 4'd6 + 4'(position[0]);
        endcase
    endfunction

    // Steps 0-3 add the diagonal, then each group is summed in four steps and scaled
    // by its signed-digit shifts: 30274 = 2^15 - 2^11 - 2^9 + 2^6 + 2^1,
    // 12540 = 2^14 - 2^12 + 2^8 - 2^2, 23170 = 2^15 - 2^13 - 2^11 + 2^9 + 2^7 + 2^1
    always_comb begin
        term        = TERM_SCALE;
        term_first  = 1'b0;
        term_negate = 1'b0;
        term_shift  = 4'd14;
        group       = 2'd0;
        slot        = form_step[1:0];
        case (form_step)
            5'd0, 5'd1, 5'd2, 5'd3 : begin
                term       = TERM_DIAGONAL;
                term_first = form_step == 5'd0;
            end
            5'd4, 5'd5, 5'd6, 5'd7 : begin
                term       = TERM_GROUP;
                term_first = form_step == 5'd4;
                group      = 2'd0;
            end
            // 30274
            5'd8    : term_shift = 4'd15;
            5'd9    : begin
                term_shift  = 4'd11;
                term_negate = 1'b1;
            end
            5'd10   : begin
                term_shift  = 4'd9;
                term_negate = 1'b1;
            end
            5'd11   : term_shift = 4'd6;
            5'd12   : term_shift = 4'd1;
            5'd13, 5'd14, 5'd15, 5'd16 : begin
                term       = TERM_GROUP;
                term_first = form_step == 5'd13;
                group      = 2'd1;
                slot       = 2'(form_step - 5'd13);
            end
            // 12540
            5'd17   : term_shift = 4'd14;
            5'd18   : begin
                term_shift  = 4'd12;
                term_negate = 1'b1;
            end
            5'd19   : term_shift = 4'd8;
            5'd20   : begin
                term_shift  = 4'd2;
                term_negate = 1'b1;
            end
            5'd21, 5'd22, 5'd23, 5'd24 : begin
                term       = TERM_GROUP;
                term_first = form_step == 5'd21;
                group      = 2'd2;
                slot       = 2'(form_step - 5'd21);
            end
            // 23170
            5'd25   : term_shift = 4'd15;
            5'd26   : begin
                term_shift  = 4'd13;
                term_negate = 1'b1;
            end
            5'd27   : begin
                term_shift  = 4'd11;
                term_negate = 1'b1;
            end
            5'd28   : term_shift = 4'd9;
            5'd29   : term_shift = 4'd7;
            default : term_shift = 4'd1;
        endcase
    end

    assign coefficient_negative = coefficient(form_vector, term_index - 4'd4) < 0;

    always_comb begin
        if (term == TERM_DIAGONAL) begin
            term_index = {2'b00, form_step[1:0]};
        end else begin
            term_index = group_index(form_vector, group, slot);
        end
    end

    // ------------------------------------------------------------------------
    // Quadratic form
    // ------------------------------------------------------------------------

    // The step decode and the element select are registered before the adders. The
    // form is summed in two 20-bit halves, the upper half one cycle behind with the
    // carry, because a 40-bit ripple adder after the shifter does not fit the cycle.
    logic               term_valid;
    logic               term_group;
    logic               term_diagonal;
    logic               term_first_reg;
    logic               term_negate_reg;
    logic [3:0]         term_shift_reg;
    logic signed [19:0] term_element;

    logic signed [21:0] group_sum;
    logic [19:0]        form_low;
    logic [19:0]        form_high;
    logic               high_valid;
    logic               high_first;
    logic               high_carry;
    logic [19:0]        high_operand;

    logic signed [39:0] form;
    logic signed [21:0] operand;
    logic [39:0]        addend;
    logic [22:0]        group_carry;
    logic [21:0]        low_carry;
    logic [20:0]        high_carry_sum;
    logic               form_settled;

    assign form         = {form_high, form_low};
    assign operand      = term_diagonal ? 22'(term_element) : group_sum;
    assign addend       = (40'(operand) <<< term_shift_reg) ^ {40{term_negate_reg}};
    assign form_settled = !term_valid & !high_valid;

    // Subtraction adds the inverted term with a carry in through an extra low bit
    assign group_carry    = {(term_first_reg ? 22'sd0 : group_sum), 1'b1} + {22'(term_element) ^ {22{term_negate_reg}}, term_negate_reg};
    assign low_carry      = {1'b0, (term_first_reg ? 20'd0 : form_low), 1'b1} + {1'b0, addend[19:0], term_negate_reg};
    assign high_carry_sum = {(high_first ? 20'd0 : form_high), 1'b1} + {high_operand, high_carry};

    // ------------------------------------------------------------------------
    // Normalisation
    // ------------------------------------------------------------------------

    // The form stays below 2^38 for any 20-bit inverse. It is shifted up in place until
    // bit 38 is set, by four bits while the top four are clear, which takes at most 12 cycles.
    logic [5:0]  length;
    logic        form_clamp;
    logic        form_normal;
    logic        form_wide_shift;
    logic [16:0] divisor;

    assign form_clamp      = form[39] | (form == 40'sd0);
    assign form_normal     = form[38];
    assign form_wide_shift = form[38:35] == 4'd0;
    assign divisor         = form[38:22];

    always_ff @(posedge main_clk) begin
        term_group      <= term == TERM_GROUP;
        term_diagonal   <= term == TERM_DIAGONAL;
        term_first_reg  <= term_first;
        term_negate_reg <= (term == TERM_GROUP) ? coefficient_negative : term_negate;
        term_shift_reg  <= term_shift;
        term_element    <= element[term_index];

        high_first      <= term_first_reg;
        high_carry      <= low_carry[21];
        high_operand    <= addend[39:20];

        if (term_valid & term_group) begin
            group_sum <= group_carry[22:1];
        end

        if (form_busy) begin
            length <= 6'd39;
        end

        if (term_valid & !term_group) begin
            form_low <= low_carry[20:1];
        end

        if (high_valid) begin
            form_high <= high_carry_sum[20:1];
        end

        if (normalising & form_settled) begin
            if (form_clamp) begin
                {form_high, form_low} <= 40'd1;
            end else if (form_wide_shift) begin
                {form_high, form_low} <= form << 4;
                length                <= length - 6'd4;
            end else if (!form_normal) begin
                {form_high, form_low} <= form << 1;
                length                <= length - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------------

    logic [15:0] reciprocal;
    logic [2:0]  reciprocal_vector;
    logic [5:0]  reciprocal_length;

    rsp_reciprocal reciprocal_unit (
        .clk     (clk),
        .reset_n (reset_n),
        .run     (run),
        .abort   (abort),
        .scan_en (scan_en),
        .start   (handoff),
        .divisor (divisor),
        .busy    (reciprocal_busy),
        .result  (reciprocal)
    );

    // ------------------------------------------------------------------------
    // Power code
    // ------------------------------------------------------------------------

    // The reciprocal never falls below 32767, so its top bit is bit 15 or bit 14
    logic [9:0]        fraction;
    logic signed [8:0] field;
    logic [15:0]       code;

    assign fraction = reciprocal[15] ? reciprocal[14:5] : reciprocal[13:4];
    assign field    = 9'sd30 + $signed({2'b00, exponent}) + (reciprocal[15] ? 9'sd16 : 9'sd15) - $signed({3'b000, reciprocal_length});

    always_comb begin
        if (field < 9'sd1) begin
            code = 16'h0000;
        end else if (field > 9'sd63) begin
            code = 16'hffff;
        end else begin
            code = {field[5:0], fraction};
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic result_free;

    assign result_free = !result_valid | result_taken;
    assign handoff     = form_ready & !reciprocal_active & run & !abort;
    assign complete    = reciprocal_active & !reciprocal_busy & result_free & run & !abort;

    always_ff @(posedge main_clk or negedge reset_n) begin
        if (!reset_n) begin
            form_busy         <= 1'b0;
            term_valid        <= 1'b0;
            high_valid        <= 1'b0;
            normalising       <= 1'b0;
            form_ready        <= 1'b0;
            form_step         <= 5'd0;
            form_vector       <= 3'd0;
            reciprocal_active <= 1'b0;
            result_valid      <= 1'b0;
        end else if (abort) begin
            form_busy         <= 1'b0;
            term_valid        <= 1'b0;
            high_valid        <= 1'b0;
            normalising       <= 1'b0;
            form_ready        <= 1'b0;
            form_step         <= 5'd0;
            reciprocal_active <= 1'b0;
            result_valid      <= 1'b0;
        end else begin
            term_valid <= form_busy;
            high_valid <= term_valid & !term_group;

            if (inv_publish) begin
                form_busy   <= 1'b1;
                form_step   <= 5'd0;
                form_vector <= FIRST_VECTOR;
            end else if (form_busy) begin
                form_step <= form_step + 5'd1;
                if (form_step == LAST_STEP) begin
                    form_busy   <= 1'b0;
                    normalising <= 1'b1;
                end
            end else if (normalising) begin
                if (form_settled & form_normal & !form_clamp) begin
                    normalising <= 1'b0;
                    form_ready  <= 1'b1;
                end
            end else if (handoff) begin
                form_ready <= 1'b0;
                if ({1'b0, form_vector} + VECTOR_STEP < 4'd8) begin
                    form_busy   <= 1'b1;
                    form_step   <= 5'd0;
                    form_vector <= 3'({1'b0, form_vector} + VECTOR_STEP);
                end
            end

            if (handoff) begin
                reciprocal_active <= 1'b1;
            end else if (complete) begin
                reciprocal_active <= 1'b0;
            end

            if (complete) begin
                result_valid <= 1'b1;
            end else if (result_taken) begin
                result_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge main_clk) begin
        if (handoff) begin
            reciprocal_vector <= form_vector;
            reciprocal_length <= length;
        end

        if (complete) begin
            result_vector <= reciprocal_vector;
            result_power  <= code;
        end
    end

endmodule
