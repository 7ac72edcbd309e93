// ============================================================================
// rsp_reciprocal.sv : Seeded Newton reciprocal, serial radix-8 multiplier
// ============================================================================

module rsp_reciprocal (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        run,
    input  logic        abort,
    input  logic        scan_en,
    input  logic        start,
    input  logic [16:0] divisor,
    output logic        busy,
    output logic [15:0] result
);

    // ------------------------------------------------------------------------
    // Seed table
    // ------------------------------------------------------------------------

    function automatic logic [15:0] seed(input logic [5:0] index);
        case (index)
            6'd0    : seed = 16'd65028;
            6'd1    : seed = 16'd64035;
            6'd2    : seed = 16'd63072;
            6'd3    : seed = 16'd62138;
            6'd4    : seed = 16'd61231;
            6'd5    : seed = 16'd60350;
            6'd6    : seed = 16'd59494;
            6'd7    : seed = 16'd58662;
            6'd8    : seed = 16'd57852;
            6'd9    : seed = 16'd57065;
            6'd10   : seed = 16'd56299;
            6'd11   : seed = 16'd55554;
            6'd12   : seed = 16'd54828;
            6'd13   : seed = 16'd54120;
            6'd14   : seed = 16'd53431;
            6'd15   : seed = 16'd52759;
            6'd16   : seed = 16'd52103;
            6'd17   : seed = 16'd51464;
            6'd18   : seed = 16'd50840;
            6'd19   : seed = 16'd50231;
            6'd20   : seed = 16'd49637;
            6'd21   : seed = 16'd49056;
            6'd22   : seed = 16'd48489;
            6'd23   : seed = 16'd47935;
            6'd24   : seed = 16'd47393;
            6'd25   : seed = 16'd46864;
            6'd26   : seed = 16'd46346;
            6'd27   : seed = 16'd45839;
            6'd28   : seed = 16'd45344;
            6'd29   : seed = 16'd44859;
            6'd30   : seed = 16'd44384;
            6'd31   : seed = 16'd43919;
            6'd32   : seed = 16'd43464;
            6'd33   : seed = 16'd43019;
            6'd34   : seed = 16'd42582;
            6'd35   : seed = 16'd42154;
            6'd36   : seed = 16'd41734;
            6'd37   : seed = 16'd41323;
            6'd38   : seed = 16'd40920;
            6'd39   : seed = 16'd40525;
            6'd40   : seed = 16'd40137;
            6'd41   : seed = 16'd39756;
            6'd42   : seed = 16'd39383;
            6'd43   : seed = 16'd39017;
            6'd44   : seed = 16'd38657;
            6'd45   : seed = 16'd38304;
            6'd46   : seed = 16'd37958;
            6'd47   : seed = 16'd37617;
            6'd48   : seed = 16'd37283;
            6'd49   : seed = 16'd36954;
            6'd50   : seed = 16'd36631;
            6'd51   : seed = 16'd36314;
            6'd52   : seed = 16'd36003;
            6'd53   : seed = 16'd35696;
            6'd54   : seed = 16'd35395;
            6'd55   : seed = 16'd35099;
            6'd56   : seed = 16'd34808;
            6'd57   : seed = 16'd34521;
            6'd58   : seed = 16'd34239;
            6'd59   : seed = 16'd33962;
            6'd60   : seed = 16'd33689;
            6'd61   : seed = 16'd33421;
            6'd62   : seed = 16'd33157;
            default : seed = 16'd32897;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;

    rsp_clock_gate gate (
        .clk         (clk),
        .enable      (((busy | start) & run) | abort),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Every product takes six digit steps and one step that forms the next operands
    logic [2:0]  step;
    logic [1:0]  product;
    logic [16:0] divisor_reg;
    logic [15:0] estimate;
    logic [16:0] multiplier;
    logic        guard;
    logic [17:0] high;
    logic [2:0]  tail;
    logic        tail_sticky;

    // ------------------------------------------------------------------------
    // Radix-8 Booth step
    // ------------------------------------------------------------------------

    logic [16:0] multiplicand;
    logic [18:0] triple;
    logic [3:0]  window;
    logic [19:0] magnitude;
    logic        negative;
    logic [21:0] sum_carry;
    logic [20:0] sum;

    // Odd products are estimate * error, even products divisor * estimate
    assign multiplicand = product[0] ? {1'b0, estimate} : divisor_reg;
    assign triple       = {2'b00, multiplicand} + {1'b0, multiplicand, 1'b0};
    assign window       = {multiplier[2:0], guard};

    always_comb begin
        case (window)
            4'b0001, 4'b0010 : magnitude = {3'b000, multiplicand};
            4'b0011, 4'b0100 : magnitude = {2'b00, multiplicand, 1'b0};
            4'b0101, 4'b0110 : magnitude = {1'b0, triple};
            4'b0111, 4'b1000 : magnitude = {1'b0, multiplicand, 2'b00};
            4'b1001, 4'b1010 : magnitude = {1'b0, triple};
            4'b1011, 4'b1100 : magnitude = {2'b00, multiplicand, 1'b0};
            4'b1101, 4'b1110 : magnitude = {3'b000, multiplicand};
            default          : magnitude = 20'd0;
        endcase
    end

    // Subtraction adds the inverted multiple with a carry in through an extra low bit
    assign negative  = window[3];
    assign sum_carry = {{3{high[17]}}, high, 1'b1} + {{1'b0, magnitude} ^ {21{negative}}, negative};
    assign sum       = sum_carry[21:1];

    // ------------------------------------------------------------------------
    // Operands of the next product
    // ------------------------------------------------------------------------

    logic [16:0] scaled;
    logic        sticky;
    logic [16:0] error;

    // The Newton terms use the product shifted right by 16, so of the bits shifted
    // out only the last three are kept and the earlier ones fold into a sticky bit
    assign scaled = {high[14:0], tail[2:1]};
    assign sticky = tail_sticky | tail[0];
    assign error  = 17'h1ffff - scaled + {16'd0, ~sticky};

    // ------------------------------------------------------------------------
    // Sequencer and datapath
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            busy    <= 1'b0;
            step    <= 3'd0;
            product <= 2'd0;
        end else if (abort) begin
            busy    <= 1'b0;
            step    <= 3'd0;
            product <= 2'd0;
        end else if (start) begin
            busy    <= 1'b1;
            step    <= 3'd0;
            product <= 2'd0;
        end else if (busy) begin
            if (step == 3'd6) begin
                step    <= 3'd0;
                product <= product + 2'd1;
                if (product == 2'd3) begin
                    busy <= 1'b0;
                end
            end else begin
                step <= step + 3'd1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            divisor_reg <= divisor;
            estimate    <= seed(divisor[15:10]);
            multiplier  <= {1'b0, seed(divisor[15:10])};
            guard       <= 1'b0;
            high        <= 18'd0;
            tail        <= 3'd0;
            tail_sticky <= 1'b0;
        end else if (step == 3'd6) begin
            guard       <= 1'b0;
            high        <= 18'd0;
            tail        <= 3'd0;
            tail_sticky <= 1'b0;
            if (product[0]) begin
                estimate   <= scaled[15:0];
                multiplier <= {1'b0, scaled[15:0]};
            end else begin
                multiplier <= error;
            end
        end else begin
            high        <= sum[20:3];
            tail        <= sum[2:0];
            tail_sticky <= tail_sticky | (|tail);
            multiplier  <= {3'b000, multiplier[16:3]};
            guard       <= multiplier[2];
        end
    end

    // Exhaustively over every divisor the result stays below 2^16, so 16 bits are kept
    assign result = estimate;

endmodule
