// ============================================================================
// rsp_history.sv : History bank arbitration and addressing
// ============================================================================

module rsp_history (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         run,
    input  logic         run_next,
    input  logic         abort,
    input  logic         scan_en,

    // Ingest write
    input  logic         hist_wr_valid,
    input  logic [4:0]   hist_wr_bin,
    input  logic [5:0]   hist_wr_slot,
    input  logic [1:0]   hist_wr_ant,
    input  logic [31:0]  hist_wr_data,

    // FFT read
    input  logic         hist_rd_req,
    input  logic [4:0]   hist_rd_bin,
    input  logic [5:0]   hist_rd_slot,
    input  logic         hist_rd_pair,
    output logic         hist_rd_grant,
    output logic         hist_rd_valid,
    output logic [63:0]  hist_rd_data,

    // Bank SRAMs, bank b in slice b
    output logic [4:0]   bank_men,
    output logic [4:0]   bank_wen,
    output logic [4:0]   bank_ren,
    output logic [44:0]  bank_addr,
    output logic [319:0] bank_din,
    output logic [319:0] bank_bm,
    input  logic [319:0] bank_dout
);

    logic [2:0] write_bank;
    logic [2:0] read_bank;
    logic       conflict;
    logic [4:0] write_hit;
    logic [4:0] read_hit;

    assign write_bank = hist_wr_bin[4:2];
    assign read_bank  = hist_rd_bin[4:2];
    assign conflict   = hist_wr_valid && (write_bank == read_bank);

    // Ingest writes win, the FFT read retries next cycle. It also retries
    // after the last running edge, because a read granted there would reach
    // the bank on the first held edge.
    assign hist_rd_grant = hist_rd_req && run && run_next && !abort && !conflict;

    // ========================================================================
    // Bank ports
    // ========================================================================

    for (genvar b = 0; b < 5; b++) begin : bank
        logic        port_clk;
        logic        enable;
        logic        write;
        logic        read;
        logic [8:0]  address;
        logic        low_half;
        logic        high_half;
        logic [31:0] data;

        assign write_hit[b] = hist_wr_valid && (write_bank == 3'(b));
        assign read_hit[b]  = hist_rd_grant && (read_bank == 3'(b));

        rsp_clock_gate port_gate (
            .clk         (clk),
            .enable      (write_hit[b] || read_hit[b] || enable),
            .test_enable (scan_en),
            .gated_clk   (port_clk)
        );

        always_ff @(posedge port_clk or negedge reset_n) begin
            if (!reset_n) begin
                enable <= 1'b0;
            end else begin
                enable <= write_hit[b] || read_hit[b];
            end
        end

        always_ff @(posedge port_clk) begin
            if (write_hit[b]) begin
                write     <= 1'b1;
                read      <= 1'b0;
                address   <= {hist_wr_bin[1:0], hist_wr_slot, hist_wr_ant[1]};
                data      <= hist_wr_data;
                low_half  <= !hist_wr_ant[0];
                high_half <= hist_wr_ant[0];
            end else if (read_hit[b]) begin
                write     <= 1'b0;
                read      <= 1'b1;
                address   <= {hist_rd_bin[1:0], hist_rd_slot, hist_rd_pair};
            end
        end

        assign bank_men[b]          = enable;
        assign bank_wen[b]          = write;
        assign bank_ren[b]          = read;
        assign bank_addr[9*b +: 9]  = address;
        assign bank_din[64*b +: 64] = {data, data};
        assign bank_bm[64*b +: 64]  = {{32{high_half}}, {32{low_half}}};
    end

    // ========================================================================
    // Read return
    // ========================================================================

    // The return path pauses while an FFT read waits, because the FFT holds
    // its operand loads in that cycle and would otherwise miss the word.
    logic       read_advance;
    logic       read_issued;
    logic       read_landing;
    logic [2:0] issued_bank;
    logic [2:0] landing_bank;
    logic [2:0] captured_bank;

    assign read_advance = run && !(hist_rd_req && (conflict || !run_next));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_issued   <= 1'b0;
            read_landing  <= 1'b0;
            hist_rd_valid <= 1'b0;
            issued_bank   <= '0;
            landing_bank  <= '0;
            captured_bank <= '0;
        end else if (abort) begin
            read_issued   <= 1'b0;
            read_landing  <= 1'b0;
            hist_rd_valid <= 1'b0;
        end else if (read_advance) begin
            read_issued   <= hist_rd_grant;
            read_landing  <= read_issued;
            hist_rd_valid <= read_landing;
            if (hist_rd_grant) begin
                issued_bank <= read_bank;
            end
            if (read_issued) begin
                landing_bank <= issued_bank;
            end
            if (read_landing) begin
                captured_bank <= landing_bank;
            end
        end
    end

    // Capture registers, one per bank
    logic [63:0] captured [5];

    for (genvar b = 0; b < 5; b++) begin : capture
        logic        capture_clk;
        logic [63:0] word;

        rsp_clock_gate capture_gate (
            .clk         (clk),
            .enable      (read_advance && read_landing && landing_bank == 3'(b)),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            word <= bank_dout[64*b +: 64];
        end

        assign captured[b] = word;
    end

    always_comb begin
        case (captured_bank)
            3'd0:    hist_rd_data = captured[0];
            3'd1:    hist_rd_data = captured[1];
            3'd2:    hist_rd_data = captured[2];
            3'd3:    hist_rd_data = captured[3];
            default: hist_rd_data = captured[4];
        endcase
    end

endmodule
