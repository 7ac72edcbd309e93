// ============================================================================
// power_tb.sv : Activity dump of the testbench's power window
// ============================================================================

// The bench itself writes no files, so this wrapper around it opens the SAIF dump over the power window and ends
// the run when the window closes. The bench's verdict after the window is not needed here.
module power_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int WINDOW_START = 1_000;
    localparam int WINDOW_END   = 41_000;

    rsp_tb bench ();

    initial begin
        string dump;
        if (!$value$plusargs("saif=%s", dump)) dump = "activity.saif";
        while (bench.triggers == 0) @(negedge bench.clk);
        while ($realtime < bench.first_trigger_time + WINDOW_START * bench.clock_period_ns) @(negedge bench.clk);
        $display("POWER window from %0d ns", longint'($realtime));
        $dumpfile(dump);
        $dumpvars(0, bench.dut);
        while ($realtime < bench.first_trigger_time + WINDOW_END * bench.clock_period_ns) @(negedge bench.clk);
        $display("POWER window to %0d ns", longint'($realtime));
        $dumpflush;
        $finish;
    end

endmodule
