// ============================================================================
// rsp_tb_macro_monitor.sv : Pin monitor inside each SRAM macro model
// ============================================================================

module rsp_tb_macro_monitor
    import rsp_tb_pkg::*;
(
    input logic       clock,
    input logic       core_clock,
    input logic       memory_enable,
    input logic       write_enable,
    input logic       read_enable,
    input logic [8:0] address,
    input logic       bist_enable
);

    timeunit 1ns;
    timeprecision 1ps;

    int   macro         = -1;
    logic enable_before = 1'b0;
    logic bist_before   = 1'b0;

    initial begin
        macro = macro_index($sformatf("%m"));
        if (macro < 0) begin
            $display("BENCH FAIL macro monitor bound to an unknown instance %m");
        end
    end

    // Functional accesses
    always @(posedge clock) begin
        if (monitors_armed && macro >= 0 && bist_enable === 1'b0 && memory_enable === 1'b1) begin
            note_access($realtime, macro, write_enable === 1'b1, read_enable === 1'b1);
            log_access($realtime, macro, write_enable === 1'b1, read_enable === 1'b1, int'(address));
            if (macro <= 4 && read_enable === 1'b1) note_history_read($realtime, macro, int'(address));

            // A write with A_REN high is the kit's write-through, which puts the written word on
            // A_DOUT. The design relies on a write leaving A_DOUT with the last read word.
            if (write_enable === 1'b1 && read_enable !== 1'b0) begin
                macro_rule_errors++;
                if (macro_rule_errors <= 5) begin
                    $display("BENCH FAIL macro %0d: A_REN %b during a write at address %0d at %0t",
                             macro, read_enable, address, $realtime);
                end
            end

            if (macro == 7 && write_enable === 1'b1) begin
                note_map_write($realtime, int'(address));
            end
        end
    end

    // A_BIST_EN rule
    // The pins are sampled on the falling edge of the core clock, so each sample is the value
    // that the macro sees at the next rising edge whether or not its own clock is gated.
    always @(negedge core_clock) begin
        if (monitors_armed && macro >= 0 && bist_enable !== 1'bx && bist_before !== 1'bx && bist_enable !== bist_before) begin
            bist_enable_changes[macro]++;
            bist_enable_checked++;
            if (memory_enable !== 1'b0 || enable_before !== 1'b0) begin
                macro_rule_errors++;
                $display("BENCH FAIL macro %0d: A_MEN %b then %b around an A_BIST_EN change to %b at %0t",
                         macro, enable_before, memory_enable, bist_enable, $realtime);
            end
        end
        enable_before = memory_enable;
        bist_before   = bist_enable;
    end

endmodule
