// ============================================================================
// rsp_ingest.sv : CIR ingest, background removal and framing
// ============================================================================

module rsp_ingest (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // Live settings
    input  logic        enable,
    input  logic [6:0]  update_every,
    input  logic [3:0]  bg_shift,

    // CIR stream
    input  logic        cir_valid,
    input  logic [31:0] cir_data,
    input  logic [1:0]  cir_ant,
    input  logic [4:0]  cir_bin,
    output logic        cir_ready,

    // Background SRAM
    output logic        background_men,
    output logic        background_wen,
    output logic        background_ren,
    output logic [7:0]  background_addr,
    output logic [47:0] background_din,
    output logic [47:0] background_bm,
    input  logic [47:0] background_dout,

    // History write
    output logic        hist_wr_valid,
    output logic [4:0]  hist_wr_bin,
    output logic [5:0]  hist_wr_slot,
    output logic [1:0]  hist_wr_ant,
    output logic [31:0] hist_wr_data,

    // Update control
    output logic        trigger_pending,
    input  logic        trigger_take,
    input  logic        update_active,
    input  logic [4:0]  window_next_bin,
    output logic        window_bad,
    output logic        update_overrun,

    // Status and events
    output logic        aligned,
    output logic        clearing,
    output logic [31:0] frame_count,
    output logic        tag_drop_event,
    output logic        frame_error_event,
    output logic        trigger_drop_event,
    output logic        overrun_event,

    // BIST
    input  logic        ingest_stop,
    input  logic        restart,
    output logic        ingest_idle
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [4:0] LAST_BIN      = 5'd19;
    localparam logic [6:0] LAST_ADDRESS  = 7'd79;
    localparam logic [6:0] WINDOW_FRAMES = 7'd64;

    // ========================================================================
    // Arithmetic
    // ========================================================================

    function automatic logic [15:0] residual_of(input logic [15:0] sample, input logic [23:0] stored);
        logic [16:0] difference;
        difference = {sample[15], sample} - {stored[23], stored[23:8]};
        if (difference[16] != difference[15]) begin
            residual_of = difference[16] ? 16'h8000 : 16'h7FFF;
        end else begin
            residual_of = difference[15:0];
        end
    endfunction

    // Computes b + ((X - b) >>> k) as b - (b >>> k) + (X >>> k) - borrow, where
    // borrow compares the bits shifted out. Only one carry chain then follows
    // the shifters, which keeps the bypass-to-write path inside one cycle.
    function automatic logic [23:0] updated_of(input logic [15:0] sample, input logic [23:0] stored,
                                               input logic [3:0] shift);
        logic signed [23:0] scaled;
        logic signed [23:0] kept;
        logic        [23:0] below;
        logic               borrow;
        scaled     = {sample, 8'd0};
        scaled     = scaled >>> shift;
        kept       = stored;
        kept       = kept >>> shift;
        below      = ~(24'hFFFFFF << shift);
        borrow     = ({sample, 8'd0} & below) < (stored & below);
        updated_of = stored + ~kept + scaled + {23'd0, ~borrow};
    endfunction

    // ========================================================================
    // Declarations
    // ========================================================================

    logic        phase;
    logic        accept;
    logic        ready_allowed;
    logic        sample_active;
    logic        sample_clock;
    logic        port_clock;
    logic        frame_clock;
    logic        frame_clock_enable;
    logic        blend_clock;
    logic        write_clock;
    logic        write_clock_enable;
    logic        history_clock;
    logic        dividend_clock;
    logic        dividend_clock_enable;

    logic        port_valid;
    logic [31:0] port_data;
    logic [1:0]  port_antenna;
    logic [4:0]  port_bin;

    logic        lookup_valid;
    logic [1:0]  lookup_antenna;
    logic [4:0]  lookup_bin;
    logic [5:0]  lookup_slot;
    logic        lookup_frame_error;

    logic        blend_valid;
    logic [31:0] blend_data;
    logic [1:0]  blend_antenna;
    logic [4:0]  blend_bin;
    logic [5:0]  blend_slot;
    logic        blend_bypass;
    logic [3:0]  blend_shift;

    logic [47:0] background_capture;
    logic [47:0] background_old;
    logic [23:0] updated_i;
    logic [23:0] updated_q;
    logic [15:0] residual_i;
    logic [15:0] residual_q;

    logic        last_valid;
    logic [6:0]  last_address;
    logic [6:0]  clear_address;

    logic        tag_ok;
    logic        frame_end;
    logic        taken;
    logic        frame_done;
    logic [6:0]  sample_index;
    logic [79:0] sample_bit;
    logic [79:0] seen;
    logic        repeat_seen;
    logic        repeated;
    logic        complete;
    logic        frame_error;
    logic [63:0] bad_slots;

    logic [6:0]  frames_stored;
    logic [6:0]  residue;
    logic [6:0]  residue_next;
    logic [6:0]  used_every;
    logic [4:0]  frames_waiting;
    logic        divide_start;
    logic        dividing;
    logic [4:0]  divide_step;
    logic [31:0] dividend;
    logic [6:0]  remainder;
    logic [6:0]  remainder_shifted;
    logic [6:0]  remainder_next;
    logic        apply;
    logic        trigger_fire;
    logic [1:0]  trigger_delay;
    logic        trigger_arrive;
    logic        tracker_active;

    logic        overrun_hit;

    // ========================================================================
    // Ready and sample clock
    // ========================================================================

    assign accept        = cir_valid & cir_ready;
    assign ready_allowed = enable & ~clearing & ~ingest_stop & ~restart;

    // cir_ready is only ever high on one phase of a free-running toggle, so
    // reads (accept edge) and writes (three edges later) never share a cycle
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase     <= 1'b0;
            cir_ready <= 1'b0;
        end else begin
            phase     <= ~phase;
            cir_ready <= ready_allowed & phase;
        end
    end

    assign tracker_active = dividing | (frames_waiting != 5'd0) | trigger_fire
                          | ((frames_stored == WINDOW_FRAMES) & (update_every != used_every));

    assign sample_active = accept | port_valid | lookup_valid | blend_valid | hist_wr_valid
                         | background_men | clearing | restart | lookup_frame_error
                         | tracker_active;

    rsp_clock_gate sample_gate (
        .clk         (clk),
        .enable      (sample_active),
        .test_enable (scan_en),
        .gated_clk   (sample_clock)
    );

    // ========================================================================
    // Port registers
    // ========================================================================

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= accept;
        end
    end

    rsp_clock_gate port_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
        port_data    <= cir_data;
        port_antenna <= cir_ant;
        port_bin     <= cir_bin;
    end

    // ========================================================================
    // Tag check and framing
    // ========================================================================

    assign tag_ok       = port_bin <= LAST_BIN;
    assign frame_end    = (port_antenna == 2'd3) & (port_bin == LAST_BIN);
    assign taken        = port_valid & tag_ok & aligned;
    assign frame_done   = taken & frame_end;
    assign sample_index = {port_bin, port_antenna};
    assign sample_bit   = 80'd1 << sample_index;
    assign repeated     = |(seen & sample_bit);
    assign complete     = &(seen | sample_bit);
    assign frame_error  = ~complete | repeat_seen | repeated;

    assign tag_drop_event    = port_valid & ~tag_ok;
    assign frame_error_event = lookup_frame_error;

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            aligned            <= 1'b0;
            lookup_frame_error <= 1'b0;
        end else if (restart) begin
            aligned            <= 1'b0;
            lookup_frame_error <= 1'b0;
        end else begin
            lookup_frame_error <= frame_done & frame_error;
            if (port_valid & tag_ok & ~aligned & frame_end) begin
                aligned <= 1'b1;
            end
        end
    end

    assign frame_clock_enable = taken | restart;

    rsp_clock_gate frame_gate (
        .clk         (clk),
        .enable      (frame_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (frame_clock)
    );

    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            seen        <= '0;
            repeat_seen <= 1'b0;
            frame_count <= '0;
            bad_slots   <= '0;
        end else if (restart) begin
            seen        <= '0;
            repeat_seen <= 1'b0;
            frame_count <= '0;
            bad_slots   <= '0;
        end else begin
            if (frame_done) begin
                seen                        <= '0;
                repeat_seen                 <= 1'b0;
                bad_slots[frame_count[5:0]] <= frame_error;
                frame_count                 <= frame_count + 32'd1;
            end else begin
                seen        <= seen | sample_bit;
                repeat_seen <= repeat_seen | repeated;
            end
        end
    end

    assign window_bad = |bad_slots;

    // ========================================================================
    // Update trigger tracker
    // ========================================================================

    // The rule is (f - 63) mod UPDATE_EVERY == 0 with the live register.
    // A residue of (stored - 64) mod UPDATE_EVERY is stepped per frame and
    // rebuilt by a serial division when the register changes. Frames that end
    // during the division wait in frames_waiting and are applied afterwards.
    assign divide_start = ~dividing & (frames_waiting == 5'd0)
                        & (frames_stored == WINDOW_FRAMES) & (update_every != used_every);
    assign apply        = ~dividing & ~divide_start & (frame_done | (frames_waiting != 5'd0));
    assign residue_next = (residue + 7'd1 == used_every) ? 7'd0 : residue + 7'd1;

    assign remainder_shifted = {remainder[5:0], dividend[31]};
    assign remainder_next    = (remainder_shifted >= used_every) ? remainder_shifted - used_every
                                                                 : remainder_shifted;

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            frames_stored  <= '0;
            residue        <= '0;
            used_every     <= 7'd1;
            frames_waiting <= '0;
            dividing       <= 1'b0;
            divide_step    <= '0;
            remainder      <= '0;
            trigger_fire   <= 1'b0;
        end else if (restart) begin
            frames_stored  <= '0;
            residue        <= '0;
            frames_waiting <= '0;
            dividing       <= 1'b0;
            trigger_fire   <= 1'b0;
        end else begin
            trigger_fire <= 1'b0;

            // Frames queued behind a division
            if (frame_done & ~apply) begin
                frames_waiting <= frames_waiting + 5'd1;
            end else if (~frame_done & apply) begin
                frames_waiting <= frames_waiting - 5'd1;
            end

            // Frame step
            if (apply) begin
                if (frames_stored == WINDOW_FRAMES - 7'd1) begin
                    frames_stored <= WINDOW_FRAMES;
                    residue       <= '0;
                    used_every    <= update_every;
                    trigger_fire  <= 1'b1;
                end else if (frames_stored == WINDOW_FRAMES) begin
                    residue      <= residue_next;
                    trigger_fire <= residue_next == 7'd0;
                end else begin
                    frames_stored <= frames_stored + 7'd1;
                end
            end

            // Residue rebuild
            if (divide_start) begin
                dividing    <= 1'b1;
                divide_step <= '0;
                remainder   <= '0;
                used_every  <= update_every;
            end else if (dividing) begin
                remainder   <= remainder_next;
                divide_step <= divide_step + 5'd1;
                if (divide_step == 5'd31) begin
                    dividing <= 1'b0;
                    residue  <= remainder_next;
                end
            end
        end
    end

    assign dividend_clock_enable = divide_start | dividing;

    rsp_clock_gate dividend_gate (
        .clk         (clk),
        .enable      (dividend_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (dividend_clock)
    );

    always_ff @(posedge dividend_clock) begin
        if (divide_start) begin
            dividend <= frame_count - 32'd64;
        end else begin
            dividend <= {dividend[30:0], 1'b0};
        end
    end

    // ========================================================================
    // Trigger hand-over and overrun
    // ========================================================================

    // The trigger waits two cycles so that the history write of the frame's last
    // sample lands before the update can start, to avoid flagging it as overrun
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            trigger_delay <= '0;
        end else if (restart) begin
            trigger_delay <= '0;
        end else begin
            trigger_delay <= {trigger_delay[0], trigger_fire};
        end
    end

    assign trigger_arrive     = trigger_delay[1];
    assign trigger_drop_event = trigger_arrive & (trigger_pending | update_active | trigger_take);
    assign overrun_hit        = hist_wr_valid & update_active & (hist_wr_bin >= window_next_bin);
    assign overrun_event      = overrun_hit;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            trigger_pending <= 1'b0;
            update_overrun  <= 1'b0;
        end else if (restart) begin
            trigger_pending <= 1'b0;
            update_overrun  <= 1'b0;
        end else begin
            // BIST entry clears a pending trigger, whose window is lost, once the frames that
            // ended before the stop have reached the tracker and given their triggers
            if (trigger_take | (ingest_stop & ingest_idle)) begin
                trigger_pending <= 1'b0;
            end else if (trigger_arrive & ~trigger_pending & ~update_active) begin
                trigger_pending <= 1'b1;
            end

            if (trigger_take) begin
                update_overrun <= 1'b0;
            end else if (overrun_hit) begin
                update_overrun <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Background lookup
    // ========================================================================

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            lookup_valid <= 1'b0;
            blend_valid  <= 1'b0;
            blend_bypass <= 1'b0;
        end else begin
            lookup_valid <= taken;
            blend_valid  <= lookup_valid;
            blend_bypass <= last_valid & (last_address == {lookup_bin, lookup_antenna});
        end
    end

    always_ff @(posedge sample_clock) begin
        lookup_antenna <= port_antenna;
        lookup_bin     <= port_bin;
        lookup_slot    <= frame_count[5:0];
        blend_antenna  <= lookup_antenna;
        blend_bin      <= lookup_bin;
        blend_slot     <= lookup_slot;
        blend_shift    <= bg_shift;
    end

    rsp_clock_gate blend_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (blend_clock)
    );

    always_ff @(posedge blend_clock) begin
        blend_data <= port_data;
    end

    // Capture straight from the macro
    always_ff @(posedge sample_clock) begin
        background_capture <= background_dout;
    end

    // ========================================================================
    // Residual and background update
    // ========================================================================

    // The previous sample's write lands one edge after this sample's read,
    // so a sample on the same address takes the value from the write register
    assign background_old = blend_bypass ? background_din : background_capture;

    assign residual_i = residual_of(blend_data[31:16], background_old[47:24]);
    assign residual_q = residual_of(blend_data[15:0], background_old[23:0]);
    assign updated_i  = updated_of(blend_data[31:16], background_old[47:24], blend_shift);
    assign updated_q  = updated_of(blend_data[15:0], background_old[23:0], blend_shift);

    // ========================================================================
    // Background SRAM port
    // ========================================================================

    assign background_bm = '1;

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            background_men  <= 1'b0;
            background_wen  <= 1'b0;
            background_ren  <= 1'b0;
            background_addr <= '0;
            clearing        <= 1'b1;
            clear_address   <= '0;
            last_valid      <= 1'b0;
            last_address    <= '0;
        end else if (restart) begin
            background_men  <= 1'b0;
            background_wen  <= 1'b0;
            background_ren  <= 1'b0;
            clearing        <= 1'b1;
            clear_address   <= '0;
            last_valid      <= 1'b0;
        end else if (clearing) begin
            background_men  <= 1'b1;
            background_wen  <= 1'b1;
            background_ren  <= 1'b0;
            background_addr <= {1'b0, clear_address};
            clear_address   <= clear_address + 7'd1;
            clearing        <= clear_address != LAST_ADDRESS;
        end else if (blend_valid) begin
            background_men  <= 1'b1;
            background_wen  <= 1'b1;
            background_ren  <= 1'b0;
            background_addr <= {1'b0, blend_bin, blend_antenna};
            last_valid      <= 1'b1;
            last_address    <= {blend_bin, blend_antenna};
        end else if (accept & (cir_bin <= LAST_BIN)) begin
            background_men  <= 1'b1;
            background_wen  <= 1'b0;
            background_ren  <= 1'b1;
            background_addr <= {1'b0, cir_bin, cir_ant};
        end else begin
            background_men  <= 1'b0;
            background_wen  <= 1'b0;
            background_ren  <= 1'b0;
        end
    end

    assign write_clock_enable = clearing | blend_valid;

    rsp_clock_gate write_gate (
        .clk         (clk),
        .enable      (write_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        if (clearing) begin
            background_din <= '0;
        end else begin
            background_din <= {updated_i, updated_q};
        end
    end

    // ========================================================================
    // History write
    // ========================================================================

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            hist_wr_valid <= 1'b0;
        end else begin
            hist_wr_valid <= blend_valid;
        end
    end

    rsp_clock_gate history_gate (
        .clk         (clk),
        .enable      (blend_valid),
        .test_enable (scan_en),
        .gated_clk   (history_clock)
    );

    always_ff @(posedge history_clock) begin
        hist_wr_bin  <= blend_bin;
        hist_wr_slot <= blend_slot;
        hist_wr_ant  <= blend_antenna;
        hist_wr_data <= {residual_i, residual_q};
    end

    // ========================================================================
    // BIST hand-shake
    // ========================================================================

    assign ingest_idle = ~cir_ready & ~port_valid & ~lookup_valid & ~blend_valid
                       & ~hist_wr_valid & ~background_men & ~clearing
                       & (frames_waiting == 5'd0) & ~trigger_fire & (trigger_delay == 2'b00);

endmodule
