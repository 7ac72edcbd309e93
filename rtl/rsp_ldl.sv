// ============================================================================
// rsp_ldl.sv : LDL^H decomposition and 4x4 inverse
// ============================================================================

module rsp_ldl (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         run,
    input  logic         abort,
    input  logic         scan_en,

    input  logic         cov_valid,
    output logic         cov_ready,
    input  logic [287:0] cov_matrix,
    input  logic [5:0]   cov_exponent,
    input  logic [3:0]   cov_cell,
    input  logic [4:0]   cov_range,

    input  logic         lanes_idle,
    output logic         inv_publish,
    output logic [319:0] inv_matrix,
    output logic [6:0]   inv_exponent,
    output logic [3:0]   inv_cell,
    output logic [4:0]   inv_range,

    output logic         ldl_clamp_strobe,
    output logic [2:0]   ldl_clamp_count
);

    // ------------------------------------------------------------------------
    // Register names
    // ------------------------------------------------------------------------

    // L and M share words, V holds v_k and later u_10, u_20, u_21. u_30, u_31 and u_32
    // fit 20 bits and equal e30, e31 and e32, so they are written to E directly.
    localparam logic [5:0] R_L10R  = 6'd0;
    localparam logic [5:0] R_L10I  = 6'd1;
    localparam logic [5:0] R_L20R  = 6'd2;
    localparam logic [5:0] R_L20I  = 6'd3;
    localparam logic [5:0] R_L21R  = 6'd4;
    localparam logic [5:0] R_L21I  = 6'd5;
    localparam logic [5:0] R_L30R  = 6'd6;
    localparam logic [5:0] R_L30I  = 6'd7;
    localparam logic [5:0] R_L31R  = 6'd8;
    localparam logic [5:0] R_L31I  = 6'd9;
    localparam logic [5:0] R_L32R  = 6'd10;
    localparam logic [5:0] R_L32I  = 6'd11;
    localparam logic [5:0] R_V0R   = 6'd12;
    localparam logic [5:0] R_V0I   = 6'd13;
    localparam logic [5:0] R_V1R   = 6'd14;
    localparam logic [5:0] R_V1I   = 6'd15;
    localparam logic [5:0] R_V2R   = 6'd16;
    localparam logic [5:0] R_V2I   = 6'd17;
    localparam logic [5:0] R_D0    = 6'd18;
    localparam logic [5:0] R_D1    = 6'd19;
    localparam logic [5:0] R_D2    = 6'd20;
    localparam logic [5:0] R_D3    = 6'd21;
    localparam logic [5:0] R_Y0    = 6'd22;
    localparam logic [5:0] R_Y1    = 6'd23;
    localparam logic [5:0] R_Y2    = 6'd24;
    localparam logic [5:0] R_Y3    = 6'd25;
    localparam logic [5:0] R_E00   = 6'd26;
    localparam logic [5:0] R_E11   = 6'd27;
    localparam logic [5:0] R_E22   = 6'd28;
    localparam logic [5:0] R_E33   = 6'd29;
    localparam logic [5:0] R_E10R  = 6'd30;
    localparam logic [5:0] R_E10I  = 6'd31;
    localparam logic [5:0] R_E20R  = 6'd32;
    localparam logic [5:0] R_E20I  = 6'd33;
    localparam logic [5:0] R_E21R  = 6'd34;
    localparam logic [5:0] R_E21I  = 6'd35;
    localparam logic [5:0] R_E30R  = 6'd36;
    localparam logic [5:0] R_E30I  = 6'd37;
    localparam logic [5:0] R_E31R  = 6'd38;
    localparam logic [5:0] R_E31I  = 6'd39;
    localparam logic [5:0] R_E32R  = 6'd40;
    localparam logic [5:0] R_E32I  = 6'd41;
    localparam logic [5:0] R_A00   = 6'd42;
    localparam logic [5:0] R_A11   = 6'd43;
    localparam logic [5:0] R_A22   = 6'd44;
    localparam logic [5:0] R_A33   = 6'd45;
    localparam logic [5:0] R_A10R  = 6'd46;
    localparam logic [5:0] R_A10I  = 6'd47;
    localparam logic [5:0] R_A20R  = 6'd48;
    localparam logic [5:0] R_A20I  = 6'd49;
    localparam logic [5:0] R_A21R  = 6'd50;
    localparam logic [5:0] R_A21I  = 6'd51;
    localparam logic [5:0] R_A30R  = 6'd52;
    localparam logic [5:0] R_A30I  = 6'd53;
    localparam logic [5:0] R_A31R  = 6'd54;
    localparam logic [5:0] R_A31I  = 6'd55;
    localparam logic [5:0] R_A32R  = 6'd56;
    localparam logic [5:0] R_A32I  = 6'd57;
    localparam logic [5:0] R_ONE   = 6'd58;
    localparam logic [5:0] R_K14   = 6'd59;
    localparam logic [5:0] R_NONE  = 6'd63;

    // ------------------------------------------------------------------------
    // Program encoding
    // ------------------------------------------------------------------------

    localparam logic [2:0] OP_ISSUE   = 3'd0;
    localparam logic [2:0] OP_START   = 3'd1;
    localparam logic [2:0] OP_YLOAD   = 3'd2;
    localparam logic [2:0] OP_OUTWAIT = 3'd3;
    localparam logic [2:0] OP_FINISH  = 3'd4;

    // Bit 1 keeps the running sum, bit 0 subtracts the product
    localparam logic [1:0] ACC_LOAD   = 2'd0;
    localparam logic [1:0] ACC_NEG    = 2'd1;
    localparam logic [1:0] ACC_ADD    = 2'd2;
    localparam logic [1:0] ACC_SUB    = 2'd3;

    localparam logic [2:0] WB_NONE    = 3'd0;
    localparam logic [2:0] WB_D       = 3'd1;
    localparam logic [2:0] WB_V       = 3'd2;
    localparam logic [2:0] WB_N       = 3'd3;
    localparam logic [2:0] WB_L       = 3'd4;
    localparam logic [2:0] WB_M       = 3'd5;
    localparam logic [2:0] WB_W       = 3'd6;
    localparam logic [2:0] WB_E       = 3'd7;

    typedef struct packed {
        logic [2:0] kind;
        logic [5:0] source_a;
        logic [5:0] source_b;
        logic [1:0] accumulate;
        logic [2:0] writeback;
        logic [5:0] target;
    } step_t;

    function automatic step_t op_issue(
        input logic [5:0] source_a,
        input logic [5:0] source_b,
        input logic [1:0] accumulate,
        input logic [2:0] writeback,
        input logic [5:0] target
    );
        op_issue.kind       = OP_ISSUE;
        op_issue.source_a   = source_a;
        op_issue.source_b   = source_b;
        op_issue.accumulate = accumulate;
        op_issue.writeback  = writeback;
        op_issue.target     = target;
    endfunction

    function automatic step_t op_control(input logic [2:0] kind, input logic [5:0] register);
        op_control.kind       = kind;
        op_control.source_a   = register;
        op_control.source_b   = R_NONE;
        op_control.accumulate = ACC_LOAD;
        op_control.writeback  = WB_NONE;
        op_control.target     = register;
    endfunction

    // ------------------------------------------------------------------------
    // Program
    // ------------------------------------------------------------------------

    // Each group of products accumulates into one word, written by its last line.
    // M groups accumulate negated because M_ij = sat18((-acc) >> 14) floors after
    // the negation. The scoreboard stalls any line whose sources are still in flight.
    function automatic step_t step_of(input logic [7:0] pc);
        case (pc)
            // Column 0
            8'd0    : step_of = op_control(OP_START, R_D0);
            8'd1    : step_of = op_issue(R_A10R, R_K14, ACC_LOAD, WB_N, R_L10R);
            8'd2    : step_of = op_issue(R_A10I, R_K14, ACC_LOAD, WB_N, R_L10I);
            8'd3    : step_of = op_issue(R_A20R, R_K14, ACC_LOAD, WB_N, R_L20R);
            8'd4    : step_of = op_issue(R_A20I, R_K14, ACC_LOAD, WB_N, R_L20I);
            8'd5    : step_of = op_issue(R_A30R, R_K14, ACC_LOAD, WB_N, R_L30R);
            8'd6    : step_of = op_issue(R_A30I, R_K14, ACC_LOAD, WB_N, R_L30I);
            8'd7    : step_of = op_control(OP_YLOAD, R_Y0);
            8'd8    : step_of = op_issue(R_L10R, R_Y0, ACC_LOAD, WB_L, R_L10R);
            8'd9    : step_of = op_issue(R_L10I, R_Y0, ACC_LOAD, WB_L, R_L10I);
            8'd10   : step_of = op_issue(R_L20R, R_Y0, ACC_LOAD, WB_L, R_L20R);
            8'd11   : step_of = op_issue(R_L20I, R_Y0, ACC_LOAD, WB_L, R_L20I);
            8'd12   : step_of = op_issue(R_L30R, R_Y0, ACC_LOAD, WB_L, R_L30R);
            8'd13   : step_of = op_issue(R_L30I, R_Y0, ACC_LOAD, WB_L, R_L30I);
            // Column 1
            8'd14   : step_of = op_issue(R_L10R, R_D0, ACC_LOAD, WB_V, R_V0R);
            8'd15   : step_of = op_issue(R_L10I, R_D0, ACC_LOAD, WB_V, R_V0I);
            8'd16   : step_of = op_issue(R_A11, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd17   : step_of = op_issue(R_V0R, R_L10R, ACC_SUB, WB_NONE, R_NONE);
            8'd18   : step_of = op_issue(R_V0I, R_L10I, ACC_SUB, WB_D, R_D1);
            8'd19   : step_of = op_control(OP_START, R_D1);
            8'd20   : step_of = op_issue(R_A21R, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd21   : step_of = op_issue(R_V0R, R_L20R, ACC_SUB, WB_NONE, R_NONE);
            8'd22   : step_of = op_issue(R_V0I, R_L20I, ACC_SUB, WB_N, R_L21R);
            8'd23   : step_of = op_issue(R_A21I, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd24   : step_of = op_issue(R_V0R, R_L20I, ACC_SUB, WB_NONE, R_NONE);
            8'd25   : step_of = op_issue(R_V0I, R_L20R, ACC_ADD, WB_N, R_L21I);
            8'd26   : step_of = op_issue(R_A31R, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd27   : step_of = op_issue(R_V0R, R_L30R, ACC_SUB, WB_NONE, R_NONE);
            8'd28   : step_of = op_issue(R_V0I, R_L30I, ACC_SUB, WB_N, R_L31R);
            8'd29   : step_of = op_issue(R_A31I, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd30   : step_of = op_issue(R_V0R, R_L30I, ACC_SUB, WB_NONE, R_NONE);
            8'd31   : step_of = op_issue(R_V0I, R_L30R, ACC_ADD, WB_N, R_L31I);
            8'd32   : step_of = op_issue(R_L20R, R_D0, ACC_LOAD, WB_V, R_V0R);
            8'd33   : step_of = op_issue(R_L20I, R_D0, ACC_LOAD, WB_V, R_V0I);
            8'd34   : step_of = op_control(OP_YLOAD, R_Y1);
            8'd35   : step_of = op_issue(R_L21R, R_Y1, ACC_LOAD, WB_L, R_L21R);
            8'd36   : step_of = op_issue(R_L21I, R_Y1, ACC_LOAD, WB_L, R_L21I);
            8'd37   : step_of = op_issue(R_L31R, R_Y1, ACC_LOAD, WB_L, R_L31R);
            8'd38   : step_of = op_issue(R_L31I, R_Y1, ACC_LOAD, WB_L, R_L31I);
            // Column 2
            8'd39   : step_of = op_issue(R_L21R, R_D1, ACC_LOAD, WB_V, R_V1R);
            8'd40   : step_of = op_issue(R_L21I, R_D1, ACC_LOAD, WB_V, R_V1I);
            8'd41   : step_of = op_issue(R_A22, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd42   : step_of = op_issue(R_V0R, R_L20R, ACC_SUB, WB_NONE, R_NONE);
            8'd43   : step_of = op_issue(R_V0I, R_L20I, ACC_SUB, WB_NONE, R_NONE);
            8'd44   : step_of = op_issue(R_V1R, R_L21R, ACC_SUB, WB_NONE, R_NONE);
            8'd45   : step_of = op_issue(R_V1I, R_L21I, ACC_SUB, WB_D, R_D2);
            8'd46   : step_of = op_control(OP_START, R_D2);
            8'd47   : step_of = op_issue(R_A32R, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd48   : step_of = op_issue(R_V0R, R_L30R, ACC_SUB, WB_NONE, R_NONE);
            8'd49   : step_of = op_issue(R_V0I, R_L30I, ACC_SUB, WB_NONE, R_NONE);
            8'd50   : step_of = op_issue(R_V1R, R_L31R, ACC_SUB, WB_NONE, R_NONE);
            8'd51   : step_of = op_issue(R_V1I, R_L31I, ACC_SUB, WB_N, R_L32R);
            8'd52   : step_of = op_issue(R_A32I, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd53   : step_of = op_issue(R_V0R, R_L30I, ACC_SUB, WB_NONE, R_NONE);
            8'd54   : step_of = op_issue(R_V0I, R_L30R, ACC_ADD, WB_NONE, R_NONE);
            8'd55   : step_of = op_issue(R_V1R, R_L31I, ACC_SUB, WB_NONE, R_NONE);
            8'd56   : step_of = op_issue(R_V1I, R_L31R, ACC_ADD, WB_N, R_L32I);
            // Column 3
            8'd57   : step_of = op_issue(R_L30R, R_D0, ACC_LOAD, WB_V, R_V0R);
            8'd58   : step_of = op_issue(R_L30I, R_D0, ACC_LOAD, WB_V, R_V0I);
            8'd59   : step_of = op_issue(R_L31R, R_D1, ACC_LOAD, WB_V, R_V1R);
            8'd60   : step_of = op_issue(R_L31I, R_D1, ACC_LOAD, WB_V, R_V1I);
            8'd61   : step_of = op_control(OP_YLOAD, R_Y2);
            8'd62   : step_of = op_issue(R_L32R, R_Y2, ACC_LOAD, WB_L, R_L32R);
            8'd63   : step_of = op_issue(R_L32I, R_Y2, ACC_LOAD, WB_L, R_L32I);
            8'd64   : step_of = op_issue(R_L32R, R_D2, ACC_LOAD, WB_V, R_V2R);
            8'd65   : step_of = op_issue(R_L32I, R_D2, ACC_LOAD, WB_V, R_V2I);
            8'd66   : step_of = op_issue(R_A33, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd67   : step_of = op_issue(R_V0R, R_L30R, ACC_SUB, WB_NONE, R_NONE);
            8'd68   : step_of = op_issue(R_V0I, R_L30I, ACC_SUB, WB_NONE, R_NONE);
            8'd69   : step_of = op_issue(R_V1R, R_L31R, ACC_SUB, WB_NONE, R_NONE);
            8'd70   : step_of = op_issue(R_V1I, R_L31I, ACC_SUB, WB_NONE, R_NONE);
            8'd71   : step_of = op_issue(R_V2R, R_L32R, ACC_SUB, WB_NONE, R_NONE);
            8'd72   : step_of = op_issue(R_V2I, R_L32I, ACC_SUB, WB_D, R_D3);
            8'd73   : step_of = op_control(OP_START, R_D3);
            // M = L^-1
            8'd74   : step_of = op_issue(R_L10R, R_K14, ACC_NEG, WB_M, R_L10R);
            8'd75   : step_of = op_issue(R_L10I, R_K14, ACC_NEG, WB_M, R_L10I);
            8'd76   : step_of = op_issue(R_L20R, R_K14, ACC_NEG, WB_NONE, R_NONE);
            8'd77   : step_of = op_issue(R_L21R, R_L10R, ACC_SUB, WB_NONE, R_NONE);
            8'd78   : step_of = op_issue(R_L21I, R_L10I, ACC_ADD, WB_M, R_L20R);
            8'd79   : step_of = op_issue(R_L20I, R_K14, ACC_NEG, WB_NONE, R_NONE);
            8'd80   : step_of = op_issue(R_L21R, R_L10I, ACC_SUB, WB_NONE, R_NONE);
            8'd81   : step_of = op_issue(R_L21I, R_L10R, ACC_SUB, WB_M, R_L20I);
            8'd82   : step_of = op_issue(R_L21R, R_K14, ACC_NEG, WB_M, R_L21R);
            8'd83   : step_of = op_issue(R_L21I, R_K14, ACC_NEG, WB_M, R_L21I);
            8'd84   : step_of = op_issue(R_L30R, R_K14, ACC_NEG, WB_NONE, R_NONE);
            8'd85   : step_of = op_issue(R_L31R, R_L10R, ACC_SUB, WB_NONE, R_NONE);
            8'd86   : step_of = op_issue(R_L31I, R_L10I, ACC_ADD, WB_NONE, R_NONE);
            8'd87   : step_of = op_issue(R_L32R, R_L20R, ACC_SUB, WB_NONE, R_NONE);
            8'd88   : step_of = op_issue(R_L32I, R_L20I, ACC_ADD, WB_M, R_L30R);
            8'd89   : step_of = op_issue(R_L30I, R_K14, ACC_NEG, WB_NONE, R_NONE);
            8'd90   : step_of = op_issue(R_L31R, R_L10I, ACC_SUB, WB_NONE, R_NONE);
            8'd91   : step_of = op_issue(R_L31I, R_L10R, ACC_SUB, WB_NONE, R_NONE);
            8'd92   : step_of = op_issue(R_L32R, R_L20I, ACC_SUB, WB_NONE, R_NONE);
            8'd93   : step_of = op_issue(R_L32I, R_L20R, ACC_SUB, WB_M, R_L30I);
            8'd94   : step_of = op_issue(R_L31R, R_K14, ACC_NEG, WB_NONE, R_NONE);
            8'd95   : step_of = op_issue(R_L32R, R_L21R, ACC_SUB, WB_NONE, R_NONE);
            8'd96   : step_of = op_issue(R_L32I, R_L21I, ACC_ADD, WB_M, R_L31R);
            8'd97   : step_of = op_issue(R_L31I, R_K14, ACC_NEG, WB_NONE, R_NONE);
            8'd98   : step_of = op_issue(R_L32R, R_L21I, ACC_SUB, WB_NONE, R_NONE);
            8'd99   : step_of = op_issue(R_L32I, R_L21R, ACC_SUB, WB_M, R_L31I);
            8'd100  : step_of = op_issue(R_L32R, R_K14, ACC_NEG, WB_M, R_L32R);
            8'd101  : step_of = op_issue(R_L32I, R_K14, ACC_NEG, WB_M, R_L32I);
            // w and u for k < 3
            8'd102  : step_of = op_issue(R_ONE, R_Y0, ACC_LOAD, WB_W, R_Y0);
            8'd103  : step_of = op_issue(R_ONE, R_Y1, ACC_LOAD, WB_W, R_Y1);
            8'd104  : step_of = op_issue(R_ONE, R_Y2, ACC_LOAD, WB_W, R_Y2);
            8'd105  : step_of = op_issue(R_L10R, R_Y1, ACC_LOAD, WB_V, R_V0R);
            8'd106  : step_of = op_issue(R_L10I, R_Y1, ACC_LOAD, WB_V, R_V0I);
            8'd107  : step_of = op_issue(R_L20R, R_Y2, ACC_LOAD, WB_V, R_V1R);
            8'd108  : step_of = op_issue(R_L20I, R_Y2, ACC_LOAD, WB_V, R_V1I);
            8'd109  : step_of = op_issue(R_L21R, R_Y2, ACC_LOAD, WB_V, R_V2R);
            8'd110  : step_of = op_issue(R_L21I, R_Y2, ACC_LOAD, WB_V, R_V2I);
            // Last reciprocal and output words
            8'd111  : step_of = op_control(OP_YLOAD, R_Y3);
            8'd112  : step_of = op_control(OP_OUTWAIT, R_NONE);
            8'd113  : step_of = op_issue(R_ONE, R_Y3, ACC_LOAD, WB_W, R_Y3);
            8'd114  : step_of = op_issue(R_L30R, R_Y3, ACC_LOAD, WB_E, R_E30R);
            8'd115  : step_of = op_issue(R_L30I, R_Y3, ACC_LOAD, WB_E, R_E30I);
            8'd116  : step_of = op_issue(R_L31R, R_Y3, ACC_LOAD, WB_E, R_E31R);
            8'd117  : step_of = op_issue(R_L31I, R_Y3, ACC_LOAD, WB_E, R_E31I);
            8'd118  : step_of = op_issue(R_L32R, R_Y3, ACC_LOAD, WB_E, R_E32R);
            8'd119  : step_of = op_issue(R_L32I, R_Y3, ACC_LOAD, WB_E, R_E32I);
            8'd120  : step_of = op_issue(R_K14, R_Y3, ACC_LOAD, WB_E, R_E33);
            // Diagonal of e
            8'd121  : step_of = op_issue(R_K14, R_Y2, ACC_LOAD, WB_NONE, R_NONE);
            8'd122  : step_of = op_issue(R_E32R, R_L32R, ACC_ADD, WB_NONE, R_NONE);
            8'd123  : step_of = op_issue(R_E32I, R_L32I, ACC_ADD, WB_E, R_E22);
            8'd124  : step_of = op_issue(R_K14, R_Y1, ACC_LOAD, WB_NONE, R_NONE);
            8'd125  : step_of = op_issue(R_V2R, R_L21R, ACC_ADD, WB_NONE, R_NONE);
            8'd126  : step_of = op_issue(R_V2I, R_L21I, ACC_ADD, WB_NONE, R_NONE);
            8'd127  : step_of = op_issue(R_E31R, R_L31R, ACC_ADD, WB_NONE, R_NONE);
            8'd128  : step_of = op_issue(R_E31I, R_L31I, ACC_ADD, WB_E, R_E11);
            8'd129  : step_of = op_issue(R_K14, R_Y0, ACC_LOAD, WB_NONE, R_NONE);
            8'd130  : step_of = op_issue(R_V0R, R_L10R, ACC_ADD, WB_NONE, R_NONE);
            8'd131  : step_of = op_issue(R_V0I, R_L10I, ACC_ADD, WB_NONE, R_NONE);
            8'd132  : step_of = op_issue(R_V1R, R_L20R, ACC_ADD, WB_NONE, R_NONE);
            8'd133  : step_of = op_issue(R_V1I, R_L20I, ACC_ADD, WB_NONE, R_NONE);
            8'd134  : step_of = op_issue(R_E30R, R_L30R, ACC_ADD, WB_NONE, R_NONE);
            8'd135  : step_of = op_issue(R_E30I, R_L30I, ACC_ADD, WB_E, R_E00);
            // Off-diagonal of e
            8'd136  : step_of = op_issue(R_V0R, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd137  : step_of = op_issue(R_V1R, R_L21R, ACC_ADD, WB_NONE, R_NONE);
            8'd138  : step_of = op_issue(R_V1I, R_L21I, ACC_ADD, WB_NONE, R_NONE);
            8'd139  : step_of = op_issue(R_E30R, R_L31R, ACC_ADD, WB_NONE, R_NONE);
            8'd140  : step_of = op_issue(R_E30I, R_L31I, ACC_ADD, WB_E, R_E10R);
            8'd141  : step_of = op_issue(R_V0I, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd142  : step_of = op_issue(R_V1I, R_L21R, ACC_ADD, WB_NONE, R_NONE);
            8'd143  : step_of = op_issue(R_V1R, R_L21I, ACC_SUB, WB_NONE, R_NONE);
            8'd144  : step_of = op_issue(R_E30I, R_L31R, ACC_ADD, WB_NONE, R_NONE);
            8'd145  : step_of = op_issue(R_E30R, R_L31I, ACC_SUB, WB_E, R_E10I);
            8'd146  : step_of = op_issue(R_V1R, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd147  : step_of = op_issue(R_E30R, R_L32R, ACC_ADD, WB_NONE, R_NONE);
            8'd148  : step_of = op_issue(R_E30I, R_L32I, ACC_ADD, WB_E, R_E20R);
            8'd149  : step_of = op_issue(R_V1I, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd150  : step_of = op_issue(R_E30I, R_L32R, ACC_ADD, WB_NONE, R_NONE);
            8'd151  : step_of = op_issue(R_E30R, R_L32I, ACC_SUB, WB_E, R_E20I);
            8'd152  : step_of = op_issue(R_V2R, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd153  : step_of = op_issue(R_E31R, R_L32R, ACC_ADD, WB_NONE, R_NONE);
            8'd154  : step_of = op_issue(R_E31I, R_L32I, ACC_ADD, WB_E, R_E21R);
            8'd155  : step_of = op_issue(R_V2I, R_K14, ACC_LOAD, WB_NONE, R_NONE);
            8'd156  : step_of = op_issue(R_E31I, R_L32R, ACC_ADD, WB_NONE, R_NONE);
            8'd157  : step_of = op_issue(R_E31R, R_L32I, ACC_SUB, WB_E, R_E21I);
            8'd158  : step_of = op_control(OP_FINISH, R_NONE);
            default : step_of = op_control(OP_FINISH, R_NONE);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    logic        busy;
    logic [7:0]  pc;
    logic        result_full;
    logic [2:0]  clamp_count;

    logic        stage1_valid;
    logic        stage2_valid;
    logic        stage3_valid;

    logic        accept;
    logic        pipeline_busy;

    assign cov_ready     = !busy & !abort;
    assign accept        = cov_valid & cov_ready & run;
    assign pipeline_busy = stage1_valid | stage2_valid | stage3_valid;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic main_clk;
    logic capture_clk;

    rsp_clock_gate main_gate (
        .clk         (clk),
        .enable      (((busy | pipeline_busy | cov_valid | result_full) & run) | abort),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    rsp_clock_gate capture_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    logic [15:0][17:0] a_reg;
    logic [5:0]  exponent_reg;
    logic [3:0]  cell_reg;
    logic [4:0]  range_reg;
    logic [16:0] d_reg [4];
    logic [16:0] first_pivot;

    logic [17:0] first_diagonal;
    logic        first_clamp;

    // d_0 is a_00 itself, so it is clamped here and the first reciprocal starts at once
    assign first_diagonal = cov_matrix[17:0];
    assign first_clamp    = first_diagonal[17] | (first_diagonal == 18'd0);

    always_ff @(posedge capture_clk) begin
        for (int n = 0; n < 16; n++) begin
            a_reg[n] <= cov_matrix[18*n +: 18];
        end
        exponent_reg <= cov_exponent;
        cell_reg     <= cov_cell;
        range_reg    <= cov_range;
        first_pivot  <= first_clamp ? 17'd1 : first_diagonal[16:0];
    end

    assign d_reg[0] = first_pivot;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [21:0] l_reg [12];
    logic [20:0] v_reg [6];
    logic [15:0] y_reg [4];
    logic [19:0] e_reg [16];
    logic [4:0]  p_reg [4];

    step_t       step;
    logic [2:0]  stage3_writeback;
    logic [5:0]  stage3_target;
    logic [21:0] writeback_data;
    logic        writeback_fire;
    logic        start_fire;
    logic        yload_fire;
    logic [4:0]  pivot_position;
    logic [15:0] reciprocal;

    assign writeback_fire = stage3_valid & (stage3_writeback != WB_NONE) & run & !abort;

    for (genvar k = 0; k < 12; k++) begin : l_words
        logic word_clk;

        rsp_clock_gate word_gate (
            .clk         (clk),
            .enable      (writeback_fire & (stage3_target == 6'(k))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [21:0] word;

        always_ff @(posedge word_clk) begin
            word <= writeback_data;
        end

        assign l_reg[k] = word;
    end

    for (genvar k = 0; k < 6; k++) begin : v_words
        logic word_clk;

        rsp_clock_gate word_gate (
            .clk         (clk),
            .enable      (writeback_fire & (stage3_target == R_V0R + 6'(k))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [20:0] word;

        always_ff @(posedge word_clk) begin
            word <= writeback_data[20:0];
        end

        assign v_reg[k] = word;
    end

    for (genvar k = 1; k < 4; k++) begin : d_words
        logic word_clk;

        rsp_clock_gate word_gate (
            .clk         (clk),
            .enable      (writeback_fire & (stage3_target == R_D0 + 6'(k))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [16:0] word;

        always_ff @(posedge word_clk) begin
            word <= writeback_data[16:0];
        end

        assign d_reg[k] = word;
    end

    for (genvar k = 0; k < 4; k++) begin : y_words
        logic word_clk;
        logic load;

        assign load = yload_fire & (step.target == R_Y0 + 6'(k));

        rsp_clock_gate word_gate (
            .clk         (clk),
            .enable      (load | (writeback_fire & (stage3_target == R_Y0 + 6'(k)))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [15:0] word;

        always_ff @(posedge word_clk) begin
            word <= load ? reciprocal : writeback_data[15:0];
        end

        assign y_reg[k] = word;
    end

    for (genvar k = 0; k < 16; k++) begin : e_words
        logic word_clk;

        rsp_clock_gate word_gate (
            .clk         (clk),
            .enable      (writeback_fire & (stage3_target == R_E00 + 6'(k))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [19:0] word;

        always_ff @(posedge word_clk) begin
            word <= writeback_data[19:0];
        end

        assign e_reg[k] = word;
    end

    for (genvar k = 0; k < 4; k++) begin : p_words
        logic word_clk;

        rsp_clock_gate word_gate (
            .clk         (clk),
            .enable      (start_fire & (step.source_a == R_D0 + 6'(k))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [4:0] word;

        always_ff @(posedge word_clk) begin
            word <= pivot_position;
        end

        assign p_reg[k] = word;
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    logic [21:0] select_a;
    logic [17:0] select_b;

    always_comb begin
        select_a = 22'd0;
        if (step.source_a < R_V0R) begin
            select_a = l_reg[step.source_a[3:0]];
        end else if (step.source_a < R_D0) begin
            select_a = 22'($signed(v_reg[3'(step.source_a - R_V0R)]));
        end else if (step.source_a >= R_E30R && step.source_a < R_A00) begin
            select_a = 22'($signed(e_reg[4'(step.source_a - R_E00)]));
        end else if (step.source_a >= R_A00 && step.source_a < R_ONE) begin
            select_a = 22'($signed(a_reg[4'(step.source_a - R_A00)]));
        end else if (step.source_a == R_ONE) begin
            select_a = 22'd1;
        end else if (step.source_a == R_K14) begin
            select_a = 22'd16384;
        end
    end

    always_comb begin
        select_b = 18'd0;
        if (step.source_b < R_V0R) begin
            select_b = l_reg[step.source_b[3:0]][17:0];
        end else if (step.source_b >= R_D0 && step.source_b < R_D3) begin
            select_b = {1'b0, d_reg[2'(step.source_b - R_D0)]};
        end else if (step.source_b >= R_Y0 && step.source_b < R_E00) begin
            select_b = {2'b00, y_reg[2'(step.source_b - R_Y0)]};
        end else if (step.source_b == R_K14) begin
            select_b = 18'd16384;
        end
    end

    // ------------------------------------------------------------------------
    // Scoreboard and step control
    // ------------------------------------------------------------------------

    logic [1:0] stage1_accumulate;
    logic       stage2_keep;
    logic [2:0] stage1_writeback;
    logic [2:0] stage2_writeback;
    logic [5:0] stage1_target;
    logic [5:0] stage2_target;

    logic hazard;
    logic step_ready;
    logic advance;
    logic issue_fire;
    logic finish_fire;
    logic reciprocal_busy;

    function automatic logic pending(
        input logic       valid,
        input logic [2:0] writeback,
        input logic [5:0] target,
        input logic [5:0] source_a,
        input logic [5:0] source_b
    );
        pending = valid & (writeback != WB_NONE) & ((target == source_a) | (target == source_b));
    endfunction

    assign step = step_of(pc);

    assign hazard = pending(stage1_valid, stage1_writeback, stage1_target, step.source_a, step.source_b)
                  | pending(stage2_valid, stage2_writeback, stage2_target, step.source_a, step.source_b)
                  | pending(stage3_valid, stage3_writeback, stage3_target, step.source_a, step.source_b);

    always_comb begin
        case (step.kind)
            OP_ISSUE   : step_ready = !hazard;
            OP_START   : step_ready = !hazard & !reciprocal_busy;
            OP_YLOAD   : step_ready = !reciprocal_busy;
            OP_OUTWAIT : step_ready = !result_full;
            default    : step_ready = !stage1_valid & !stage2_valid;
        endcase
    end

    assign advance     = busy & run & !abort & step_ready;
    assign issue_fire  = advance & (step.kind == OP_ISSUE);
    assign start_fire  = advance & (step.kind == OP_START);
    assign yload_fire  = advance & (step.kind == OP_YLOAD);
    assign finish_fire = advance & (step.kind == OP_FINISH);

    // ------------------------------------------------------------------------
    // Pivot normalisation and reciprocal
    // ------------------------------------------------------------------------

    logic [16:0] pivot;
    logic [16:0] pivot_normalised;

    assign pivot = d_reg[2'(step.source_a - R_D0)];

    always_comb begin
        pivot_position = 5'd0;
        for (int b = 1; b < 17; b++) begin
            if (pivot[b]) begin
                pivot_position = 5'(b);
            end
        end
    end

    assign pivot_normalised = pivot << (5'd16 - pivot_position);

    rsp_reciprocal reciprocal_unit (
        .clk     (clk),
        .reset_n (reset_n),
        .run     (run),
        .abort   (abort),
        .scan_en (scan_en),
        .start   (start_fire),
        .divisor (pivot_normalised),
        .busy    (reciprocal_busy),
        .result  (reciprocal)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic clamp_event;
    logic publish;

    assign publish = result_full & lanes_idle & run & !abort;

    always_ff @(posedge main_clk or negedge reset_n) begin
        if (!reset_n) begin
            busy        <= 1'b0;
            pc          <= 8'd0;
            result_full <= 1'b0;
        end else if (abort) begin
            busy        <= 1'b0;
            pc          <= 8'd0;
            result_full <= 1'b0;
        end else begin
            if (accept) begin
                busy <= 1'b1;
                pc   <= 8'd0;
            end else if (advance) begin
                pc <= pc + 8'd1;
                if (step.kind == OP_FINISH) begin
                    busy <= 1'b0;
                end
            end

            if (finish_fire) begin
                result_full <= 1'b1;
            end else if (publish) begin
                result_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge main_clk) begin
        if (accept) begin
            clamp_count <= {2'b00, first_clamp};
        end else if (clamp_event) begin
            clamp_count <= clamp_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply pipeline
    // ------------------------------------------------------------------------

    logic signed [21:0] operand_a;
    logic signed [17:0] operand_b;
    logic        [39:0] partial_sum;
    logic        [41:0] partial_carry;
    logic signed [41:0] accumulator;

    always_ff @(posedge main_clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else if (abort) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_fire;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    // Radix-4 Booth rows. A subtracted product flips the sign of every digit, and
    // each row carries its sign as an inverted top bit with the offsets in BOOTH_BIAS.
    localparam logic [41:0] BOOTH_BIAS = 42'h355_5580_0000;

    logic [18:0] booth_bits;
    logic [41:0] booth_row [9];
    logic [41:0] booth_negate;

    assign booth_bits = {operand_b, 1'b0};

    always_comb begin
        booth_negate = 42'd0;
        for (int r = 0; r < 9; r++) begin
            logic [2:0]  window;
            logic [23:0] magnitude;
            logic [23:0] selected;
            logic        negative;
            window   = booth_bits[2*r +: 3];
            negative = (window[2] & ~(window[1] & window[0])) ^ stage1_accumulate[0];
            case (window)
                3'b001, 3'b010, 3'b101, 3'b110 : magnitude = 24'(operand_a);
                3'b011, 3'b100                 : magnitude = {operand_a[21], operand_a, 1'b0};
                default                        : magnitude = 24'd0;
            endcase
            selected        = negative ? ~magnitude : magnitude;
            booth_row[r]    = 42'({~selected[23], selected[22:0]}) << (2*r);
            booth_negate[2*r] = negative;
        end
    end

    // Carry-save adder trees, because a ripple carry across 42 bits alone nearly fills the cycle
    function automatic logic [83:0] compress(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z);
        logic [41:0] sum;
        logic [41:0] carry;
        sum      = x ^ y ^ z;
        carry    = (x & y) | (x & z) | (y & z);
        compress = {sum, carry[40:0], 1'b0};
    endfunction

    // Sklansky prefix adder for the running sum
    function automatic logic [41:0] prefix_add(input logic [41:0] x, input logic [41:0] y);
        logic [41:0] generate_bits;
        logic [41:0] propagate_bits;
        generate_bits  = x & y;
        propagate_bits = x ^ y;
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < 42; i++) begin
                if (i[level]) begin
                    generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
                    propagate_bits[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
                end
            end
        end
        prefix_add = x ^ y ^ {generate_bits[40:0], 1'b0};
    endfunction

    logic [83:0] tree_a;
    logic [83:0] tree_b;
    logic [83:0] tree_c;
    logic [83:0] tree_d;
    logic [83:0] tree_e;
    logic [83:0] tree_f;
    logic [83:0] tree_g;
    logic [83:0] tree_h;

    // Levels of 3:2 compressors from ten operands down to two
    assign tree_a = compress(booth_row[0], booth_row[1], booth_row[2]);
    assign tree_b = compress(booth_row[3], booth_row[4], booth_row[5]);
    assign tree_c = compress(booth_row[6], booth_row[7], booth_row[8]);
    assign tree_d = compress(tree_a[83:42], tree_a[41:0], tree_b[83:42]);
    assign tree_e = compress(tree_b[41:0], tree_c[83:42], tree_c[41:0]);
    assign tree_f = compress(tree_d[83:42], tree_d[41:0], tree_e[83:42]);
    assign tree_g = compress(tree_e[41:0], booth_negate | BOOTH_BIAS, tree_f[83:42]);
    assign tree_h = compress(tree_f[41:0], tree_g[83:42], tree_g[41:0]);

    always_ff @(posedge main_clk) begin
        operand_a         <= select_a;
        operand_b         <= select_b;
        stage1_accumulate <= step.accumulate;
        stage1_writeback  <= step.writeback;
        stage1_target     <= step.target;

        partial_sum       <= tree_h[81:42];
        partial_carry     <= tree_h[41:0];
        stage2_keep       <= stage1_accumulate[1];
        stage2_writeback  <= stage1_writeback;
        stage2_target     <= stage1_target;

        stage3_writeback  <= stage2_writeback;
        stage3_target     <= stage2_target;
    end

    // The running sum holds through bubbles, which stalls can insert inside a group
    logic        accumulate_clk;
    logic [83:0] accumulate_tree;

    // The Booth offsets hold the top two sum bits of the tree at one for every operand, so they are
    // not registered. Synthesis removes such flops anyway and the register comparison then loses them.
    assign accumulate_tree = compress(stage2_keep ? accumulator : 42'd0, {2'b11, partial_sum}, partial_carry);

    rsp_clock_gate accumulate_gate (
        .clk         (clk),
        .enable      (stage2_valid & run),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        accumulator <= prefix_add(accumulate_tree[83:42], accumulate_tree[41:0]);
    end

    // ------------------------------------------------------------------------
    // Writeback
    // ------------------------------------------------------------------------

    logic [4:0]         pivot_minimum;
    logic [4:0]         shift;
    logic signed [41:0] shifted;
    logic [1:0]         column;

    assign pivot_minimum = (p_reg[0] < p_reg[1] ? p_reg[0] : p_reg[1]) < (p_reg[2] < p_reg[3] ? p_reg[2] : p_reg[3])
                         ? (p_reg[0] < p_reg[1] ? p_reg[0] : p_reg[1])
                         : (p_reg[2] < p_reg[3] ? p_reg[2] : p_reg[3]);

    // The shift is chosen a stage early to keep the pivot minimum out of the writeback path
    logic [4:0] stage3_shift;

    always_comb begin
        case (stage2_target[3:1])
            3'd2    : column = 2'd1;
            3'd4    : column = 2'd1;
            3'd5    : column = 2'd2;
            default : column = 2'd0;
        endcase
    end

    always_comb begin
        case (stage2_writeback)
            WB_L    : shift = 5'd16;
            WB_N    : shift = p_reg[column];
            WB_W    : shift = p_reg[2'(stage2_target - R_Y0)] - pivot_minimum;
            default : shift = 5'd14;
        endcase
    end

    always_ff @(posedge main_clk) begin
        stage3_shift <= shift;
    end

    assign shifted = accumulator >>> stage3_shift;

    function automatic logic [21:0] saturate(input logic signed [41:0] value, input int bits);
        logic signed [41:0] high;
        logic signed [41:0] low;
        high = (42'sd1 <<< (bits - 1)) - 42'sd1;
        low  = -(42'sd1 <<< (bits - 1));
        if (value > high) begin
            saturate = 22'(high);
        end else if (value < low) begin
            saturate = 22'(low);
        end else begin
            saturate = 22'(value);
        end
    endfunction

    always_comb begin
        clamp_event = 1'b0;
        case (stage3_writeback)
            WB_D : begin
                if (shifted < 42'sd1) begin
                    writeback_data = 22'd1;
                    clamp_event    = writeback_fire;
                end else if (shifted > 42'sd131071) begin
                    writeback_data = 22'd131071;
                end else begin
                    writeback_data = 22'(shifted);
                end
            end
            WB_N    : writeback_data = saturate(shifted, 22);
            WB_L    : writeback_data = saturate(shifted, 18);
            WB_M    : writeback_data = saturate(shifted, 18);
            WB_E    : writeback_data = saturate(shifted, 20);
            default : writeback_data = 22'(shifted);
        endcase
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic result_clk;
    logic [2:0] result_clamps;

    rsp_clock_gate result_gate (
        .clk         (clk),
        .enable      (finish_fire),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        inv_exponent  <= {1'b0, exponent_reg} + {2'b00, pivot_minimum};
        inv_cell      <= cell_reg;
        inv_range     <= range_reg;
        result_clamps <= clamp_count;
    end

    for (genvar n = 0; n < 16; n++) begin : matrix_bits
        assign inv_matrix[20*n +: 20] = e_reg[n];
    end

    assign inv_publish      = publish;
    assign ldl_clamp_strobe = publish & (result_clamps != 3'd0);
    assign ldl_clamp_count  = result_clamps;

endmodule
