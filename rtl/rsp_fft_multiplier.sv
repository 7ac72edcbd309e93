// ============================================================================
// rsp_fft_multiplier.sv : Radix-4 Booth 16x16 multiplier, partial sums registered
// ============================================================================

module rsp_fft_multiplier (
    input  logic               clk,
    input  logic signed [15:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic signed [31:0] product
);

    logic        [16:0] recode;
    logic signed [17:0] positive;
    logic signed [17:0] negative;
    logic signed [25:0] low_rows  [4];
    logic signed [25:0] high_rows [4];
    logic signed [25:0] low_sum;
    logic signed [25:0] high_sum;

    assign recode   = {multiplier, 1'b0};
    assign positive = 18'(multiplicand);
    assign negative = -18'(multiplicand);

    // Booth rows
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic signed [17:0] row;
            case (recode[2*k +: 3])
                3'b001,
                3'b010:  row = positive;
                3'b011:  row = positive <<< 1;
                3'b100:  row = negative <<< 1;
                3'b101,
                3'b110:  row = negative;
                default: row = '0;
            endcase
            if (k < 4) begin
                low_rows[k] = 26'(row) <<< (2 * k);
            end else begin
                high_rows[k - 4] = 26'(row) <<< (2 * (k - 4));
            end
        end
    end

    // Partial sums
    always_ff @(posedge clk) begin
        low_sum  <= low_rows[0] + low_rows[1] + low_rows[2] + low_rows[3];
        high_sum <= high_rows[0] + high_rows[1] + high_rows[2] + high_rows[3];
    end

    assign product = (32'(high_sum) <<< 8) + 32'(low_sum);

endmodule
