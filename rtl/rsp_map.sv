// ============================================================================
// rsp_map.sv : Power map writes, CFAR reads and AHB window
// ============================================================================

module rsp_map #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                run,
    input  logic                run_next,
    input  logic                abort,
    input  logic                scan_en,
    input  logic                restart,
    input  logic                map_stop,

    // Lane results
    input  logic [LANES-1:0]    lane_result_valid,
    input  logic [3*LANES-1:0]  lane_result_vector,
    input  logic [16*LANES-1:0] lane_result_power,
    input  logic [3:0]          lane_result_cell,
    input  logic [4:0]          lane_result_range,
    output logic                result_taken,
    output logic                map_write_done,
    output logic                map_valid,

    // CFAR read port
    input  logic                cfar_rd_req,
    input  logic [8:0]          cfar_rd_addr,
    output logic                cfar_rd_valid,
    output logic [63:0]         cfar_rd_data,

    // AHB map window
    input  logic                map_rd_req,
    input  logic [8:0]          map_rd_addr,
    output logic                map_rd_done,
    output logic [63:0]         map_rd_data,

    // Power map SRAM
    output logic                power_map_men,
    output logic                power_map_wen,
    output logic                power_map_ren,
    output logic [8:0]          power_map_addr,
    output logic [63:0]         power_map_din,
    output logic [63:0]         power_map_bm,
    input  logic [63:0]         power_map_dout
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int         VECTORS    = 8;
    localparam logic [3:0] LAST_CELL  = 4'd8;
    localparam logic [4:0] LAST_RANGE = 5'd19;

    // ========================================================================
    // Declarations
    // ========================================================================

    logic [2:0]          round_vector;
    logic [LANES-1:0]    lane_active;
    logic                round_ready;
    logic                round_last;
    logic                take;

    logic [63:0]         upper_powers;
    logic [1:0]          write_state;
    logic [8:0]          write_base;
    logic                write_last;
    logic                write_lower;
    logic                write_upper;
    logic [8:0]          cell_offset;
    logic                write_active;
    logic                write_clock;

    logic                processing_read;
    logic                ahb_issue;
    logic                ahb_pending;
    logic [8:0]          ahb_address;
    logic                port_processing_read;
    logic                port_ahb_read;
    logic                ahb_capture_due;
    logic                port_active;
    logic                port_clock;
    logic                ahb_active;
    logic                ahb_clock;

    logic                read_issued;
    logic                read_on_dout;
    logic                capture;
    logic                read_clock_enable;
    logic                read_clock;

    logic                dout_pending;
    logic                save;
    logic                saved_valid;
    logic [63:0]         saved_word;
    logic                save_clock;
    logic                capture_clock;
    logic                holding_clock;
    logic                macro_read;
    logic                macro_processing_read;
    logic                pending_active;
    logic                pending_clock;

    // ========================================================================
    // Lane collection
    // ========================================================================

    // Lane 0 is busy in every round, so its vector names the round and the
    // lanes whose vector would pass 7 have nothing to deliver in it
    assign round_vector = lane_result_vector[2:0];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_active
        assign lane_active[lane] = ({1'b0, round_vector} + 4'(lane)) < 4'(VECTORS);
    end

    assign round_ready  = lane_result_valid[0] & (&(lane_result_valid | ~lane_active));
    assign round_last   = ({1'b0, round_vector} + 4'(LANES)) >= 4'(VECTORS);
    assign take         = run & ~abort & (write_state == 2'd0) & round_ready;
    assign result_taken = take;

    // ========================================================================
    // Write sequence
    // ========================================================================

    // The lower half is collected straight into the SRAM data register, the
    // upper half waits in upper_powers and moves there with the second write.
    // A write due on the last running edge waits for the release, because the
    // macro would take it on the first held edge and the port must stay free
    // for AHB reads in the hold.
    assign write_lower    = run & run_next & ~abort & (write_state == 2'd1);
    assign write_upper    = run & run_next & ~abort & (write_state == 2'd2);
    assign map_write_done = write_upper & write_last;
    assign cell_offset    = {lane_result_cell, 5'd0} + {2'd0, lane_result_cell, 3'd0};
    assign write_active   = abort | restart | take | write_lower | write_upper;

    rsp_clock_gate write_gate (
        .clk         (clk),
        .enable      (write_active),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_state <= 2'd0;
            write_last  <= 1'b0;
            write_base  <= '0;
            map_valid   <= 1'b0;
        end else begin
            if (abort) begin
                write_state <= 2'd0;
            end else if (take & round_last) begin
                write_state <= 2'd1;
                write_base  <= cell_offset + {3'd0, lane_result_range, 1'b0};
                write_last  <= (lane_result_cell == LAST_CELL) & (lane_result_range == LAST_RANGE);
            end else if (write_lower) begin
                write_state <= 2'd2;
            end else if (write_upper) begin
                write_state <= 2'd0;
            end

            if (restart) begin
                map_valid <= 1'b0;
            end else if (map_write_done) begin
                map_valid <= 1'b1;
            end
        end
    end

    for (genvar vector = 0; vector < VECTORS; vector++) begin : g_slot
        localparam logic [2:0] ROUND_VECTOR = 3'((vector / LANES) * LANES);
        localparam int         LANE         = vector % LANES;

        logic        slot_enable;
        logic        slot_clock_gated;
        logic [15:0] power;

        if (vector < 4) begin : g_lower
            assign slot_enable = (take & (round_vector == ROUND_VECTOR)) | write_upper;

            rsp_clock_gate gate (
                .clk         (clk),
                .enable      (slot_enable),
                .test_enable (scan_en),
                .gated_clk   (slot_clock_gated)
            );

            always_ff @(posedge slot_clock_gated) begin
                if (write_upper) begin
                    power <= upper_powers[16*vector +: 16];
                end else begin
                    power <= lane_result_power[16*LANE +: 16];
                end
            end

            assign power_map_din[16*vector +: 16] = power;
        end else begin : g_upper
            assign slot_enable = take & (round_vector == ROUND_VECTOR);

            rsp_clock_gate gate (
                .clk         (clk),
                .enable      (slot_enable),
                .test_enable (scan_en),
                .gated_clk   (slot_clock_gated)
            );

            always_ff @(posedge slot_clock_gated) begin
                power <= lane_result_power[16*LANE +: 16];
            end

            assign upper_powers[16*(vector-4) +: 16] = power;
        end
    end

    // ========================================================================
    // SRAM port
    // ========================================================================

    // Processing accesses go first; an AHB read takes any cycle they leave
    assign processing_read = run & ~abort & cfar_rd_req & ~write_lower & ~write_upper;
    assign ahb_issue       = ahb_pending & ~map_stop & ~write_lower & ~write_upper & ~processing_read;
    assign power_map_bm    = '1;

    // Every set flag opens the gate again, so that the port returns to idle even from a state that a
    // scan load leaves behind
    assign port_active = write_lower | write_upper | processing_read | ahb_issue |
                         power_map_men | power_map_wen | power_map_ren | port_processing_read | port_ahb_read;

    rsp_clock_gate port_gate (
        .clk         (clk),
        .enable      (port_active),
        .test_enable (scan_en),
        .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock or negedge reset_n) begin
        if (!reset_n) begin
            power_map_men        <= 1'b0;
            power_map_wen        <= 1'b0;
            power_map_ren        <= 1'b0;
            power_map_addr       <= '0;
            port_processing_read <= 1'b0;
            port_ahb_read        <= 1'b0;
        end else begin
            power_map_men        <= write_lower | write_upper | processing_read | ahb_issue;
            power_map_wen        <= write_lower | write_upper;
            power_map_ren        <= processing_read | ahb_issue;
            port_processing_read <= processing_read;
            port_ahb_read        <= ahb_issue;
            if (write_lower) begin
                power_map_addr <= write_base;
            end else if (write_upper) begin
                power_map_addr <= write_base | 9'd1;
            end else if (processing_read) begin
                power_map_addr <= cfar_rd_addr;
            end else if (ahb_issue) begin
                power_map_addr <= ahb_address;
            end
        end
    end

    // ========================================================================
    // AHB map read
    // ========================================================================

    assign ahb_active = map_rd_req | ahb_issue | port_ahb_read | ahb_capture_due | map_rd_done;

    rsp_clock_gate ahb_gate (
        .clk         (clk),
        .enable      (ahb_active),
        .test_enable (scan_en),
        .gated_clk   (ahb_clock)
    );

    always_ff @(posedge ahb_clock or negedge reset_n) begin
        if (!reset_n) begin
            ahb_pending     <= 1'b0;
            ahb_address     <= '0;
            ahb_capture_due <= 1'b0;
            map_rd_done     <= 1'b0;
        end else begin
            if (map_rd_req) begin
                ahb_pending <= 1'b1;
                ahb_address <= map_rd_addr;
            end else if (ahb_issue) begin
                ahb_pending <= 1'b0;
            end
            ahb_capture_due <= port_ahb_read;
            map_rd_done     <= ahb_capture_due;
        end
    end

    rsp_clock_gate holding_gate (
        .clk         (clk),
        .enable      (ahb_capture_due),
        .test_enable (scan_en),
        .gated_clk   (holding_clock)
    );

    always_ff @(posedge holding_clock) begin
        map_rd_data <= power_map_dout;
    end

    // ========================================================================
    // Processing read pipeline
    // ========================================================================

    // Issue, macro and capture stages in processing time; they stop with run
    assign read_clock_enable = abort | (run & (cfar_rd_req | read_issued | read_on_dout | cfar_rd_valid));
    assign capture           = run & ~abort & read_on_dout;

    rsp_clock_gate read_gate (
        .clk         (clk),
        .enable      (read_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_issued   <= 1'b0;
            read_on_dout  <= 1'b0;
            cfar_rd_valid <= 1'b0;
        end else if (abort) begin
            read_issued   <= 1'b0;
            read_on_dout  <= 1'b0;
            cfar_rd_valid <= 1'b0;
        end else begin
            read_issued   <= processing_read;
            read_on_dout  <= read_issued;
            cfar_rd_valid <= read_on_dout;
        end
    end

    // ========================================================================
    // Read data across a hold
    // ========================================================================

    // A processing read word can wait on dout through a hold. An AHB read in
    // the hold would replace it, so the word is saved first and the capture
    // register takes the saved word on release.
    assign macro_read            = port_processing_read | port_ahb_read;
    assign macro_processing_read = port_processing_read & ~abort;
    assign save                  = ~abort & macro_read & dout_pending & ~capture;
    assign pending_active        = abort | macro_read | capture;

    rsp_clock_gate pending_gate (
        .clk         (clk),
        .enable      (pending_active),
        .test_enable (scan_en),
        .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock or negedge reset_n) begin
        if (!reset_n) begin
            dout_pending <= 1'b0;
            saved_valid  <= 1'b0;
        end else if (abort) begin
            dout_pending <= 1'b0;
            saved_valid  <= 1'b0;
        end else begin
            if (macro_read) begin
                dout_pending <= macro_processing_read;
            end else if (capture) begin
                dout_pending <= 1'b0;
            end

            if (save) begin
                saved_valid <= 1'b1;
            end else if (capture) begin
                saved_valid <= 1'b0;
            end
        end
    end

    rsp_clock_gate save_gate (
        .clk         (clk),
        .enable      (save),
        .test_enable (scan_en),
        .gated_clk   (save_clock)
    );

    always_ff @(posedge save_clock) begin
        saved_word <= power_map_dout;
    end

    rsp_clock_gate capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    // This is the one capture register with a multiplexer ahead of it, taken
    // when a hold has moved the word into the save register
    always_ff @(posedge capture_clock) begin
        if (saved_valid) begin
            cfar_rd_data <= saved_word;
        end else begin
            cfar_rd_data <= power_map_dout;
        end
    end

endmodule
