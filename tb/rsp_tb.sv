// ============================================================================
// rsp_tb.sv : Self-checking top-level testbench of Bittern-RSP
// ============================================================================

module rsp_tb;

    import rsp_tb_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Clocks and ports
    // ========================================================================

    localparam realtime HCLK_PERIOD      = 20.8333;
    localparam realtime CORE_RESET_MIN   = 83.4;
    localparam realtime FABRIC_RESET_MIN = 83.4;
    localparam int      MAX_SAMPLES      = 65536;
    localparam int      MAX_DETECTIONS   = 8192;
    localparam int      MAX_SETUP        = 256;
    localparam int      RESULT_SLOTS     = 16384;
    localparam int      READY_EDGES      = 84;

    realtime     clock_period_ns = 8.5106;

    logic        clk  = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n;
    logic        hresetn;

    logic        ahb_hsel;
    logic [12:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [2:0]  ahb_hburst;
    logic [3:0]  ahb_hprot;
    logic        ahb_hmastlock;
    logic        ahb_hready;
    logic [31:0] ahb_hwdata;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        irq;

    logic        cir_valid;
    logic [31:0] cir_data;
    logic [1:0]  cir_ant;
    logic [4:0]  cir_bin;
    logic        cir_ready;

    logic        det_valid;
    logic [31:0] det_data;
    logic        det_ready;

    logic        scan_en;
    logic        test_mode;
    logic        bist_start;
    logic        bist_done;
    logic [7:0]  bist_fail;

    // The interconnect has this slave alone, so the bus HREADY is its own HREADYOUT
    assign ahb_hready = ahb_hreadyout;

    always #(clock_period_ns / 2.0) clk = ~clk;

    initial begin
        #3.1;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    rsp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hmastlock (ahb_hmastlock),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .cir_valid     (cir_valid),
        .cir_data      (cir_data),
        .cir_ant       (cir_ant),
        .cir_bin       (cir_bin),
        .cir_ready     (cir_ready),
        .det_valid     (det_valid),
        .det_data      (det_data),
        .det_ready     (det_ready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ('0),
        .scan_out      (),
        .bist_start    (bist_start),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // ========================================================================
    // Verdict
    // ========================================================================

    string       test_name       = "";
    int          errors          = 0;
    int          error_limit     = 20;
    longint      cycle           = 0;
    longint      watchdog_cycles = 800_000;

    // Nothing is printed once the verdict is out, because the calling process runs on until it waits
    bit          finished = 0;

    function automatic void fail(string message);
        if (finished) return;
        errors++;
        $display("BENCH FAIL %s: %s (%0t)", test_name, message, $realtime);
        if (errors >= error_limit) finish_run();
    endfunction

    function automatic void note(string message);
        if (!finished) $display("NOTE %s: %s", test_name, message);
    endfunction

    function automatic void figure(string name, longint value);
        if (!finished) $display("FIGURE %s %0d", name, value);
    endfunction

    function automatic void finish_run();
        int probe_errors;
        if (finished) return;
        probe_errors = macro_rule_errors + hold_errors + map_write_errors + load_order_errors;
        figure("cycles", cycle);
        finished = 1;
        if (errors == 0 && probe_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors, %0d from the SRAM monitors", test_name, errors, probe_errors);
        end
        $finish;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == watchdog_cycles) begin
            fail($sformatf("watchdog after %0d cycles: line %0d of %0d, %0d samples taken, %0d of %0d words, cir_ready %b",
                           cycle, line_index, sample_lines, samples_accepted, words_received, expected_words, cir_ready));
            finish_run();
        end
    end

    // ========================================================================
    // Case files
    // ========================================================================

    logic [63:0] samples     [MAX_SAMPLES];
    logic [31:0] detections  [MAX_DETECTIONS];
    logic [31:0] masks       [MAX_DETECTIONS];
    logic [79:0] final_registers [20];
    logic [63:0] map_words   [MAP_WORDS];
    logic [47:0] setup_words [MAX_SETUP];
    logic [31:0] counts      [16];
    int          sample_lines     = 0;
    int          expected_words   = 0;
    int          expected_updates = 0;
    int          setup_count      = 0;

    task automatic load_case(string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < MAX_SETUP; i++) setup_words[i] = '1;
        for (int i = 0; i < 16; i++) counts[i] = '1;
        for (int i = 0; i < 20; i++) final_registers[i] = '1;
        $readmemh({folder, "counts.hex"}, counts);
        $readmemh({folder, "setup.hex"}, setup_words);
        $readmemh({folder, "samples.hex"}, samples);
        $readmemh({folder, "detections.hex"}, detections);
        $readmemh({folder, "mask.hex"}, masks);
        $readmemh({folder, "registers.hex"}, final_registers);
        $readmemh({folder, "map.hex"}, map_words);

        sample_lines     = int'(counts[0]);
        expected_words   = int'(counts[1]);
        expected_updates = int'(counts[2]);
        setup_count      = 0;
        while (setup_count < MAX_SETUP && setup_words[setup_count] !== '1) setup_count++;

        if (counts[5] === '1 || final_registers[19] === '1 || sample_lines <= 0 || sample_lines > MAX_SAMPLES
            || expected_words < 0 || expected_words > MAX_DETECTIONS) begin
            fail($sformatf("case %s unreadable: counts %h %h %h", name, counts[0], counts[1], counts[2]));
            finish_run();
        end
        note($sformatf("case %s: %0d lines, %0d setup writes, %0d detection words, %0d updates",
                       name, sample_lines, setup_count, expected_words, expected_updates));
    endtask

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    typedef struct {
        bit          write;
        logic [12:0] address;
        logic [31:0] data;
        logic [2:0]  size;
        int          idle_before;
        bit          busy_idle;
        bit          deselected;
        bit          sequential;
        int          tag;
    } ahb_request_t;

    ahb_request_t ahb_queue [$];
    ahb_request_t address_phase;
    ahb_request_t data_phase;
    bit          address_valid         = 0;
    bit          data_valid            = 0;
    bit          bus_advance           = 0;
    bit          error_first           = 0;
    bit          cancel_on_error       = 0;
    bit          hresetn_release       = 0;
    bit          core_release          = 0;
    realtime     core_release_delay    = 0;
    int          ahb_next_tag          = 0;
    int          transfers_since_reset = 0;

    bit          result_done      [RESULT_SLOTS];
    bit          result_error     [RESULT_SLOTS];
    bit          result_cut       [RESULT_SLOTS];
    logic [31:0] result_data      [RESULT_SLOTS];

    // Register model of what a read must return, kept by the tasks below
    logic [31:0] register_model   [32];

    function automatic void drive_idle();
        ahb_hsel      = $urandom_range(0, 1);
        ahb_htrans    = 2'b00;
        ahb_haddr     = 13'($urandom);
        ahb_hwrite    = $urandom_range(0, 1);
        ahb_hsize     = 3'b010;
        ahb_hburst    = 3'($urandom);
        ahb_hprot     = 4'($urandom);
        ahb_hmastlock = 1'b0;
    endfunction

    function automatic void drive_address(ahb_request_t request);
        ahb_hsel      = !request.deselected;
        ahb_htrans    = request.sequential ? 2'b11 : 2'b10;
        ahb_haddr     = request.address;
        ahb_hwrite    = request.write;
        ahb_hsize     = request.size;
        ahb_hburst    = request.sequential ? 3'b001 : 3'($urandom);
        ahb_hprot     = 4'($urandom);
        ahb_hmastlock = $urandom_range(0, 7) == 0;
    endfunction

    function automatic void finish_transfer(int tag, bit error, logic [31:0] data);
        result_done[tag % RESULT_SLOTS]  = 1;
        result_error[tag % RESULT_SLOTS] = error;
        result_data[tag % RESULT_SLOTS]  = data;
    endfunction

    function automatic void cut_transfer(int tag);
        result_done[tag % RESULT_SLOTS] = 1;
        result_cut[tag % RESULT_SLOTS]  = 1;
    endfunction

    // Inputs change and outputs are sampled on the falling edge of hclk. A response seen with
    // HREADYOUT high completes at the next rising edge, which also takes the address phase.
    always @(negedge hclk) begin
        if (hresetn === 1'b0 && hresetn_release) begin
            hresetn         = 1'b1;
            hresetn_release = 0;
            bus_advance     = 1;
        end
        if (core_release) begin
            core_release = 0;
            fork
                begin
                    #(core_release_delay);
                    rst_n = 1'b1;
                end
            join_none
        end

        if (hresetn !== 1'b1) begin
            if (address_valid) cut_transfer(address_phase.tag);
            if (data_valid) cut_transfer(data_phase.tag);
            address_valid         = 0;
            data_valid            = 0;
            error_first           = 0;
            bus_advance           = 1;
            transfers_since_reset = 0;
            drive_idle();
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
                if (checks_armed) fail("AHB outputs not idle during hresetn");
            end
        end else begin
            if (bus_advance) begin
                data_valid = address_valid;
                data_phase = address_phase;
                ahb_hwdata = (data_valid && data_phase.write) ? data_phase.data : $urandom;
                address_valid = 0;
                if (ahb_queue.size() > 0 && ahb_queue[0].idle_before > 0) begin
                    drive_idle();
                    if (ahb_queue[0].busy_idle) begin
                        ahb_hsel   = 1'b1;
                        ahb_htrans = 2'b01;
                    end
                    ahb_queue[0].idle_before--;
                end else if (ahb_queue.size() > 0) begin
                    address_phase = ahb_queue.pop_front();
                    address_valid = 1;
                    drive_address(address_phase);
                end else begin
                    drive_idle();
                end
            end

            if (data_valid && !data_phase.deselected) begin
                if (ahb_hreadyout === 1'b1) begin
                    if (ahb_hresp === 1'b1 && !error_first) fail("ERROR response without its first cycle");
                    if (ahb_hresp === 1'b0 && error_first) fail("ERROR response ended with OKAY");
                    finish_transfer(data_phase.tag, ahb_hresp === 1'b1, ahb_hrdata);
                    if (ahb_hresp === 1'b0) transfers_since_reset++;
                    error_first = 0;
                end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
                    if (error_first) fail("ERROR response longer than two cycles");
                    error_first = 1;
                    if (cancel_on_error && address_valid) begin
                        cut_transfer(address_phase.tag);
                        address_valid = 0;
                        drive_idle();
                    end
                end
            end else begin
                if (checks_armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                    fail("IDLE, BUSY or deselected data phase not answered OKAY without wait");
                end
                if (data_valid) finish_transfer(data_phase.tag, 0, 32'd0);
            end
            bus_advance = ahb_hreadyout === 1'b1;
        end
    end

    function automatic int ahb_post(bit write, logic [12:0] address, logic [31:0] data,
                                     logic [2:0] size = 3'b010, int idle_before = 0,
                                     bit sequential = 0, bit busy_idle = 0, bit deselected = 0);
        ahb_request_t request;
        request.write       = write;
        request.address     = address;
        request.data        = data;
        request.size        = size;
        request.idle_before = idle_before;
        request.busy_idle   = busy_idle;
        request.deselected  = deselected;
        request.sequential  = sequential;
        request.tag         = ahb_next_tag;
        result_done[request.tag % RESULT_SLOTS]  = 0;
        result_error[request.tag % RESULT_SLOTS] = 0;
        result_cut[request.tag % RESULT_SLOTS]   = 0;
        ahb_next_tag++;
        ahb_queue.push_back(request);
        return request.tag;
    endfunction

    task automatic ahb_wait(int tag);
        int waited;
        waited = 0;
        while (!result_done[tag % RESULT_SLOTS]) begin
            @(negedge hclk);
            waited++;
            if (waited == 4000) begin
                fail($sformatf("AHB transfer %0d never completed", tag));
                finish_run();
            end
        end
    endtask

    // Outcome of one transfer: 0 OKAY, 1 ERROR, 2 cut by hresetn
    task automatic ahb_access(bit write, logic [12:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output int outcome);
        int tag;
        tag = ahb_post(write, address, data);
        ahb_wait(tag);
        read_data = result_data[tag % RESULT_SLOTS];
        outcome   = result_cut[tag % RESULT_SLOTS] ? 2 : result_error[tag % RESULT_SLOTS] ? 1 : 0;
    endtask

    // A write that sets CTRL.FREEZE arms the SRAM monitors' hold check once it has acted
    task automatic reg_write(logic [12:0] address, logic [31:0] data);
        logic [31:0] ignored;
        int          outcome;
        if (address == REG_CTRL && !data[CTRL_FREEZE]) processing_stopped = 0;
        ahb_access(1, address, data, ignored, outcome);
        if (outcome != 0) fail($sformatf("write of %h to %h ended with outcome %0d", data, address, outcome));
        if (is_setting(address)) register_model[address[6:2]] = stored_value(address, data);
        if (address == REG_UPDATE_EVERY) update_every = int'(stored_value(address, data));
        if (address == REG_CTRL && data[CTRL_FREEZE] && outcome == 0) begin
            fork
                begin
                    repeat (4) @(negedge clk);
                    processing_stopped = register_model[REG_CTRL[6:2]][CTRL_FREEZE];
                end
            join_none
        end
    endtask

    task automatic reg_read(logic [12:0] address, output logic [31:0] data);
        int outcome;
        ahb_access(0, address, 32'd0, data, outcome);
        if (outcome != 0) fail($sformatf("read of %h ended with outcome %0d", address, outcome));
    endtask

    task automatic reg_expect(logic [12:0] address, logic [31:0] expected, logic [31:0] mask = '1);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
        end
    endtask

    function automatic void reset_register_model();
        for (int i = 0; i < 32; i++) register_model[i] = reset_value(13'(i * 4));
        update_every = 1;
    endfunction

    // Every setting register against the model
    task automatic check_settings();
        logic [12:0] address;
        for (int i = 1; i < 13; i++) begin
            address = 13'(i * 4);
            if (is_setting(address)) reg_expect(address, register_model[i]);
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    bit checks_armed = 0;

    task automatic release_fabric_reset();
        hresetn_release = 1;
        while (hresetn !== 1'b1) @(posedge hclk);
    endtask

    task automatic release_core_reset(realtime delay);
        core_release_delay = delay;
        core_release       = 1;
        while (rst_n !== 1'b1) @(posedge hclk);
    endtask

    // Both resets fall from high after some clock edges. Flops behind an idle clock gate are
    // reset by the falling edge alone, which a reset synchronizer starting at 0 would hide.
    task automatic reset_both();
        monitors_armed = 0;
        rst_n   = 1'b1;
        hresetn = 1'b1;
        #(4 * HCLK_PERIOD);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        core_reset_state();
        #(CORE_RESET_MIN + 200.0);
        release_fabric_reset();
        release_core_reset(2.0);
        checks_armed   = 1;
        monitors_armed = 1;
    endtask

    // State that a core reset returns to, as the bench sees it
    function automatic void core_reset_state();
        abandon_update();
        aligned           = 0;
        frames            = 0;
        frame_seen        = '0;
        frame_repeat      = 0;
        update_running    = 0;
        reset_register_model();
    endfunction

    // Transfers end with ERROR until the bridge sees the core out of reset
    task automatic wait_core_ready();
        logic [31:0] data;
        int          outcome;
        for (int retry = 0; retry < 50; retry++) begin
            ahb_access(0, REG_ID, 32'd0, data, outcome);
            if (outcome == 0) break;
        end
        if (outcome != 0 || data !== ID_VALUE) fail("bridge never recovered from a core reset");
    endtask

    task automatic pulse_core_reset(realtime length);
        rst_n = 1'b0;
        core_reset_state();
        #(length);
        rst_n = 1'b1;
    endtask

    // ========================================================================
    // CIR stream and framing
    // ========================================================================

    int          update_every       = 0;
    bit          aligned            = 0;
    int          frames             = 0;
    bit [79:0]   frame_seen         = '0;
    bit          frame_repeat       = 0;
    int          frame_errors_seen  = 0;
    int          tag_drops_seen     = 0;
    int          triggers           = 0;
    int          triggers_dropped   = 0;
    bit          update_running     = 0;
    realtime     first_trigger_time = 0;
    int          samples_accepted   = 0;

    function automatic bit completes_trigger(logic [1:0] antenna, logic [4:0] bin);
        return aligned && antenna == 3 && bin == 19 && frames >= 63 && (frames - 63) % update_every == 0;
    endfunction

    function automatic void note_sample(logic [1:0] antenna, logic [4:0] bin, realtime now);
        samples_accepted++;
        if (bin > 19) begin
            tag_drops_seen++;
            return;
        end
        if (!aligned) begin
            if (antenna == 3 && bin == 19) aligned = 1;
            return;
        end
        if (frame_seen[bin * 4 + antenna]) frame_repeat = 1;
        frame_seen[bin * 4 + antenna] = 1;
        if (antenna == 3 && bin == 19) begin
            if (!(&frame_seen) || frame_repeat) frame_errors_seen++;
            if (frames >= 63 && (frames - 63) % update_every == 0) begin
                if (update_running) begin
                    triggers_dropped++;
                end else begin
                    if (triggers == 0) first_trigger_time = now;
                    trigger_time   = now;
                    update_running = 1;
                end
                triggers++;
            end
            frames++;
            frame_seen   = '0;
            frame_repeat = 0;
        end
    endfunction

    task automatic offer_sample(logic [1:0] antenna, logic [4:0] bin, logic [31:0] data);
        cir_valid = 1'b1;
        cir_ant   = antenna;
        cir_bin   = bin;
        cir_data  = data;
        while (!feed_stop) begin
            if (cir_ready === 1'b1 && rst_n === 1'b1) begin
                note_sample(antenna, bin, $realtime + clock_period_ns / 2.0);
                @(negedge clk);
                break;
            end
            @(negedge clk);
        end
        cir_valid = 1'b0;
    endtask

    task automatic idle_cycles(int count);
        cir_valid = 1'b0;
        repeat (count) @(negedge clk);
    endtask

    // ========================================================================
    // Detection stream
    // ========================================================================

    typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_LOW} ready_mode_t;

    ready_mode_t ready_mode       = READY_ALWAYS;
    int          detection_index  = 0;
    int          words_received   = 0;
    int          closing_received = 0;
    realtime     longest_cfar     = 0;
    int          aborts_received  = 0;
    logic [31:0] offered_word;
    bit          offered              = 0;
    bit          offered_taken        = 0;
    int          overrun_records      = 0;
    int          detections_in_update = 0;
    int          cut_closing          = -1;

    // Expected position of the first closing record, for runs that cut an update short
    function automatic int first_closing_index();
        for (int i = 0; i < expected_words; i++) if (detections[i][31]) return i;
        return expected_words;
    endfunction

    function automatic void check_format(logic [31:0] word);
        if (word[31]) begin
            if (word[27:16] != 0) fail($sformatf("closing record %h has reserved bits set", word));
        end else begin
            if (word[29:26] > 8 || word[22:18] > 19 || word[17:16] != 0) begin
                fail($sformatf("detection word %h out of range", word));
            end
        end
    endfunction

    task automatic accept_word(logic [31:0] word);
        logic [31:0] expected;
        logic [31:0] mask;
        words_received++;
        check_format(word);

        if (detection_index >= expected_words) begin
            fail($sformatf("extra detection word %h", word));
            return;
        end
        expected = detections[detection_index];
        mask     = masks[detection_index];

        // An update that BIST cuts short ends with its closing record, at index cut_closing, in
        // place of the detection words that were never pushed
        if (word[31] && !expected[31] && cut_closing >= 0 && detection_index < cut_closing) begin
            detection_index = cut_closing;
            expected        = detections[detection_index];
            mask            = masks[detection_index];
        end

        // Detections of an update that the model cannot predict are skipped, but they carry the flag
        if (!word[31] && expected[31] && mask != 32'hFFFF_FFFF) begin
            detections_in_update++;
            if (!word[30]) fail($sformatf("detection %h of an unpredictable update lacks the flag", word));
            return;
        end

        if ((word & mask) !== (expected & mask)) begin
            fail($sformatf("detection word %0d is %h, expected %h under mask %h", detection_index, word, expected, mask));
        end
        if (word[31]) begin
            if (!word[28] && update_written_time > 0 && $realtime - update_written_time > longest_cfar) begin
                longest_cfar = $realtime - update_written_time;
            end
            update_running = 0;
            closing_received++;
            if (word[28]) aborts_received++;
            if (word[30]) overrun_records++;
        end
        detection_index++;
    endtask

    always @(negedge clk) begin
        case (ready_mode)
            READY_ALWAYS: det_ready = 1'b1;
            READY_RANDOM: det_ready = $urandom_range(0, 3) != 0;
            READY_TOGGLE: det_ready = !det_ready;
            READY_LOW:    det_ready = 1'b0;
        endcase

        if (checks_armed && rst_n !== 1'b1) begin
            if (det_valid !== 1'b0 || cir_ready !== 1'b0) begin
                fail($sformatf("det_valid %b cir_ready %b while the core is in reset", det_valid, cir_ready));
            end
            offered = 0;
        end else if (checks_armed) begin
            if (offered && !offered_taken && (det_valid !== 1'b1 || det_data !== offered_word)) begin
                fail($sformatf("offered word %h withdrawn or changed to %b %h", offered_word, det_valid, det_data));
            end
            offered       = det_valid === 1'b1;
            offered_word  = det_data;
            offered_taken = det_valid === 1'b1 && det_ready === 1'b1;
            if (offered_taken) accept_word(det_data);
        end
    end

    task automatic wait_words(int count, longint limit);
        longint start;
        start = cycle;
        while (words_received < count) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("only %0d of %0d detection words after %0d cycles", words_received, count, limit));
                finish_run();
            end
        end
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    bit          feed_stop              = 0;
    bit          hold_at_trigger        = 0;
    int          hold_at_trigger_cycles = 0;
    bit          bist_seen              = 0;

    task automatic apply_setup();
        for (int i = 0; i < setup_count; i++) begin
            reg_write(setup_words[i][44:32], setup_words[i][31:0]);
        end
    endtask

    task automatic set_freeze(bit freeze);
        logic [31:0] control;
        control = register_model[REG_CTRL[6:2]];
        control[CTRL_FREEZE] = freeze;
        reg_write(REG_CTRL, control);
        if (freeze) repeat (5) @(negedge clk);
    endtask

    task automatic wait_quiet(longint limit);
        logic [31:0] status;
        longint      start;
        start = cycle;
        repeat (64) @(negedge clk);
        forever begin
            if (det_valid === 1'b0 && $realtime - last_processing_access_time > 200 * clock_period_ns) begin
                reg_read(REG_STATUS, status);
                if (!status[STATUS_UPDATE_BUSY] && det_valid === 1'b0) break;
            end
            repeat (100) @(negedge clk);
            if (cycle - start > limit) begin
                fail("update never went idle");
                finish_run();
            end
        end
    endtask

    task automatic run_bist(logic [7:0] expected_fail = 8'h00);
        longint start;
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        start = cycle;
        while (cir_ready !== 1'b0) begin
            @(negedge clk);
            if (cycle - start > 8) fail("cir_ready still high after bist_start");
        end
        repeat (50) @(negedge clk);
        reg_expect(REG_STATUS, 32'h400, 32'h400);
        while (bist_done !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > 200_000) begin
                fail("bist_done never rose");
                finish_run();
            end
        end
        if (bist_fail !== expected_fail) fail($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail));
        note($sformatf("BIST took %0d cycles", cycle - start));
        aligned        = 0;
        frames         = 0;
        frame_seen     = '0;
        frame_repeat   = 0;
        update_running = 0;
        bist_seen      = 1;
        abandon_update();
        reg_expect(REG_STATUS, 32'h0, 32'h0000_0E00);
        reg_expect(REG_FRAME_COUNT, 32'd0);
        reg_expect(REG_BIST_STATUS, {23'd0, 1'b1, expected_fail}, 32'h3FF);
    endtask

    // The case writes its setup again after a core reset
    task automatic do_event(logic [63:0] line);
        if (line[46:40] != 7'd4) idle_cycles(int'(line[63:48]));
        case (line[46:40])
            7'd1: begin
                check_frame_counters();
                pulse_core_reset(CORE_RESET_MIN + $urandom_range(0, 40));
                wait_core_ready();
            end
            7'd2: run_bist();
            7'd3: wait_quiet(400_000);
            7'd4: reg_write(line[60:48], line[31:0]);
            default: fail($sformatf("unknown event %h", line));
        endcase
    endtask

    bit feeding    = 0;
    int line_index = 0;

    event feed_request;

    // The feeder is its own process rather than a fork, because Verilator's
    // tracing builds fail on a fork inside this task
    task automatic start_feed();
        feeding = 1;
        ->feed_request;
    endtask

    initial begin
        forever begin
            @(feed_request);
            play_case();
            feeding = 0;
        end
    end

    task automatic wait_feed();
        while (feeding) @(negedge clk);
    endtask

    task automatic play_case();
        logic [63:0] line;
        @(negedge clk);
        for (int i = 0; i < sample_lines && !feed_stop; i++) begin
            line       = samples[i];
            line_index = i;
            if (line[47]) begin
                do_event(line);
            end else begin
                idle_cycles(int'(line[63:48]));
                if (hold_at_trigger && completes_trigger(line[41:40], line[36:32])) begin
                    set_freeze(1);
                    offer_sample(line[41:40], line[36:32], line[31:0]);
                    repeat (hold_at_trigger_cycles) @(negedge clk);
                    set_freeze(0);
                    hold_at_trigger = 0;
                end else begin
                    offer_sample(line[41:40], line[36:32], line[31:0]);
                end
            end
        end
    endtask

    task automatic check_frame_counters();
        reg_expect(REG_FRAME_COUNT, frames);
        reg_expect(REG_FRAME_ERROR, frame_errors_seen);
        reg_expect(REG_STATUS, {20'd0, aligned, 11'd0}, 32'h800);
        frame_errors_seen = 0;
    endtask

    task automatic compare_map();
        int          tags [2 * MAP_WORDS];
        logic [63:0] word;
        int          mismatches;
        mismatches = 0;
        for (int a = 0; a < MAP_WORDS; a++) begin
            tags[2 * a]     = ahb_post(0, MAP_BASE + 13'(8 * a), 32'd0, 3'b010, 0, a > 0);
            tags[2 * a + 1] = ahb_post(0, MAP_BASE + 13'(8 * a + 4), 32'd0, 3'b010, 0, 1);
        end
        for (int a = 0; a < MAP_WORDS; a++) begin
            ahb_wait(tags[2 * a]);
            ahb_wait(tags[2 * a + 1]);
            word = {result_data[tags[2 * a + 1] % RESULT_SLOTS], result_data[tags[2 * a] % RESULT_SLOTS]};
            if (result_error[tags[2 * a] % RESULT_SLOTS] || result_error[tags[2 * a + 1] % RESULT_SLOTS]) begin
                fail($sformatf("map word %0d read with ERROR", a));
            end else if (word !== map_words[a]) begin
                mismatches++;
                if (mismatches <= 5) fail($sformatf("map word %0d is %h, expected %h", a, word, map_words[a]));
            end
        end
        if (mismatches > 5) fail($sformatf("%0d map words differ", mismatches));
    endtask

    // Registers once the stream has settled, against the model's values and compare masks
    task automatic check_registers();
        for (int i = 0; i < 20; i++) begin
            reg_expect(final_registers[i][76:64], final_registers[i][31:0], final_registers[i][63:32]);
        end
        reg_expect(REG_FRAME_COUNT, counts[3]);
        reg_expect(REG_TAG_DROP, counts[4]);
        reg_expect(REG_FRAME_ERROR, counts[5]);
        if (counts[6] !== '1) reg_expect(REG_PIVOT_CLAMP, counts[6]);
    endtask

    // Every expected word arrives, then nothing more
    task automatic finish_stream(longint limit);
        while (detection_index < expected_words) begin
            wait_words(words_received + 1, limit);
        end
        repeat (2000) @(negedge clk);
    endtask

    task automatic start_run(string case_name);
        load_case(case_name);
        reset_both();
        repeat (20) @(negedge clk);
        apply_setup();
    endtask

    task automatic print_update_figures();
        if (updates_written == 0) begin
            fail("no complete update was written to the power map");
            return;
        end
        figure("update_cycles", longint'(longest_update / clock_period_ns + 0.5));
        figure("cell_interval_cycles", longint'(longest_cell_interval / clock_period_ns + 0.5));
        note($sformatf("CFAR time from the last map write to the closing record: %0d cycles at most",
                       longint'(longest_cfar / clock_period_ns + 0.5)));
    endtask

    // The power window starts after the first trigger and carries the same ingest traffic in
    // the workload and idle runs, so it is fixed in cycles rather than ended by the update.
    task automatic print_power_window();
        figure("power_from_ns", longint'(first_trigger_time + 1_000 * clock_period_ns));
        figure("power_to_ns", longint'(first_trigger_time + 41_000 * clock_period_ns));
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_workload();
        start_run("workload");
        play_case();
        finish_stream(150_000);
        compare_map();
        check_registers();
        if (irq !== 1'b0) fail("irq high with IRQ_ENABLE at 0");
        reg_write(REG_IRQ_ENABLE, 32'h3);
        repeat (8) @(negedge hclk);
        if (irq !== 1'b1) fail("irq low with UPDATE_DONE and DETECTION pending and enabled");
        reg_write(REG_IRQ_STATUS, 32'h7);
        repeat (8) @(negedge hclk);
        if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");
        print_update_figures();
        print_power_window();
        if (updates_written != expected_updates) begin
            fail($sformatf("%0d updates written to the power map, expected %0d", updates_written, expected_updates));
        end
    endtask

    // The case holds CTRL.FREEZE from its setup and releases it after the traffic
    task automatic run_idle();
        start_run("idle");
        if (!processing_stopped) fail("case idle does not start frozen");
        fork
            begin
                while (triggers == 0 || $realtime < first_trigger_time + 41_000 * clock_period_ns) @(negedge clk);
                if (!processing_stopped) fail("freeze released inside the power window");
                if (words_received != 0) fail("detection words during the hold");
                if (updates_written != 0) fail("power map written during the hold");
                print_power_window();
            end
        join_none
        play_case();
        finish_stream(150_000);
        compare_map();
        check_registers();
    endtask

    // Waits until det_valid offers a word
    task automatic wait_offered(string where);
        longint start;
        start = cycle;
        while (det_valid !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > 400_000) begin
                fail($sformatf("%s: no detection word offered", where));
                finish_run();
            end
        end
    endtask

    // The queue fills to its hold point with det_ready low, and the hold must stop processing
    task automatic run_backpressure();
        logic [31:0] status;
        int first_words;
        start_run("workload");
        first_words = first_closing_index() + 1;
        ready_mode = READY_LOW;
        start_feed();
        wait_offered("backpressure");
        repeat (1500) @(negedge clk);
        reg_read(REG_STATUS, status);
        if (first_words > 6 && !status[STATUS_UPDATE_BUSY]) fail("update finished although the queue was full");
        if (first_words <= 6) note($sformatf("only %0d words in the first update, the queue never fills", first_words));
        processing_stopped = first_words > 6;
        repeat (1500) @(negedge clk);
        processing_stopped = 0;
        if (words_received != 0) fail("word taken while det_ready was low");
        ready_mode = READY_TOGGLE;
        wait_words(first_words, 100_000);
        ready_mode = READY_RANDOM;
        finish_stream(150_000);
        wait_feed();
        compare_map();
        check_registers();
    endtask

    // BIST aborts an update after some of its detection words were pushed. With det_ready low the
    // queue fills to its hold point during the first update's CFAR pass, and the update holds with
    // words queued. BIST then aborts it: the closing record with the aborted bit set must follow
    // the queued detection words, pushed once the queue has room, and BIST waits for the queue
    // to drain. The closing record carries update number 0 and the model's flags.
    task automatic run_bist_after_detections();
        string       where;
        logic [31:0] status;
        int          closing;
        where            = "BIST after detection words";
        detection_index  = 0;
        words_received   = 0;
        closing_received = 0;
        aborts_received  = 0;
        feed_stop        = 0;
        start_run("workload");
        closing = first_closing_index();
        if (closing < 6 || closing >= expected_words) begin
            fail($sformatf("%s: the first update has %0d detection words, too few to fill the queue", where, closing));
            return;
        end
        ready_mode = READY_LOW;
        start_feed();
        wait_offered(where);
        repeat (1500) @(negedge clk);
        feed_stop = 1;
        wait_feed();
        reg_read(REG_STATUS, status);
        if (!status[STATUS_UPDATE_BUSY]) fail($sformatf("%s: the update finished with det_ready low", where));
        if (words_received != 0) fail($sformatf("%s: word taken while det_ready was low", where));

        detections[closing] = detections[closing] | 32'h1000_0000;
        masks[closing]      = '1;
        expected_words      = closing + 1;
        cut_closing         = closing;
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        repeat (2000) @(negedge clk);
        if (bist_done !== 1'b0) fail($sformatf("%s: bist_done rose with words queued and det_ready low", where));
        reg_read(REG_STATUS, status);
        if (!status[STATUS_BIST_BUSY] || status[STATUS_UPDATE_BUSY]) begin
            fail($sformatf("%s: STATUS %h while BIST waits for the queue, expected BIST_BUSY and no UPDATE_BUSY",
                           where, status));
        end
        if (words_received != 0) fail($sformatf("%s: word taken while det_ready was low", where));

        ready_mode = READY_RANDOM;
        finish_bist(where);
        note($sformatf("%0d detection words before the aborted closing record", words_received - closing_received));
        if (closing_received != 1 || aborts_received != 1) begin
            fail($sformatf("%s: %0d closing records, %0d aborted, after %0d words; expected 1 aborted closing record",
                           where, closing_received, aborts_received, words_received));
        end
        if (words_received - closing_received < 1) fail($sformatf("%s: no detection word came before the abort", where));
        if (detection_index != expected_words) begin
            fail($sformatf("%s: the stream ended at word %0d, expected %0d", where, detection_index, expected_words));
        end
        field_expect(where, "BIST_STATUS", REG_BIST_STATUS, 32'h0001_0100);
        field_expect(where, "UPDATE_COUNT", REG_UPDATE_COUNT, 32'd1);
        field_expect(where, "IRQ_STATUS", REG_IRQ_STATUS, 32'h3, 32'h3);
        cut_closing = -1;
        feed_stop   = 0;
        ready_mode  = READY_ALWAYS;
    endtask

    // Freezes during the cells and during CFAR, each with map reads while held
    task automatic freeze_once(int offset, bit compare_written);
        int          tags [4];
        int          addresses [4];
        logic [63:0] word;
        repeat (offset) @(negedge clk);
        set_freeze(1);
        for (int k = 0; k < 2; k++) begin
            addresses[k] = $urandom_range(0, MAP_WORDS - 1);
            tags[2 * k]     = ahb_post(0, MAP_BASE + 13'(8 * addresses[k]), 32'd0);
            tags[2 * k + 1] = ahb_post(0, MAP_BASE + 13'(8 * addresses[k] + 4), 32'd0, 3'b010, 0, 1);
        end
        for (int k = 0; k < 2; k++) begin
            ahb_wait(tags[2 * k]);
            ahb_wait(tags[2 * k + 1]);
            word = {result_data[tags[2 * k + 1] % RESULT_SLOTS], result_data[tags[2 * k] % RESULT_SLOTS]};
            if (result_error[tags[2 * k] % RESULT_SLOTS]) fail("map read during a hold ended with ERROR");
            if (compare_written && words_written[addresses[k]] && word !== map_words[addresses[k]]) begin
                fail($sformatf("map word %0d read during a hold is %h, expected %h",
                               addresses[k], word, map_words[addresses[k]]));
            end
        end
        repeat ($urandom_range(0, 30)) @(negedge clk);
        set_freeze(0);
    endtask

    task automatic run_freeze_map();
        int  freezes;
        bit  last;
        bit  load_frozen;
        int  reads;
        start_run("workload");
        ready_mode = READY_RANDOM;
        start_feed();
        freezes = 0;
        for (int u = 0; u < expected_updates; u++) begin
            last = u == expected_updates - 1;

            // During the cells
            // One gap ends early at the first FFT read of history4, so that a hold meets
            // reads in flight to a bank whose captured word is still waiting to be used.
            while (!update_open) @(negedge clk);
            load_frozen = 0;
            while (update_open && pairs_written < 170) begin
                freeze_once(0, last);
                freezes++;
                reads = history_reads[4];
                repeat (4000 + $urandom_range(0, 17)) begin
                    @(negedge clk);
                    if (!load_frozen && history_reads[4] != reads) break;
                end
                if (history_reads[4] != reads) load_frozen = 1;
            end

            // During CFAR, one cycle later each time
            while (update_open) @(negedge clk);
            for (int k = 0; closing_received <= u && k < 12; k++) begin
                freeze_once(k % 6, last);
                freezes++;
            end
        end
        wait_feed();
        finish_stream(150_000);
        note($sformatf("%0d freezes", freezes));
        compare_map();
        check_registers();
    endtask

    task automatic run_ahb();
        logic [31:0] data;
        logic [31:0] value;
        int          outcome;
        int          tags [24];
        logic [31:0] expected_reads [24];
        int          tag;
        logic [12:0] address;
        logic [12:0] rw_registers [10] = '{REG_CTRL, REG_IRQ_ENABLE, REG_UPDATE_EVERY, REG_BG_SHIFT,
                                            REG_BREATH_WIDTH, REG_LOADING, REG_MOTION_BINS0,
                                            REG_MOTION_BINS1, REG_CFAR_CTRL, REG_CFAR_OFFSET};
        logic [31:0] patterns [8] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                                      32'h0000_0041, 32'h0000_0F00, 32'h0000_0900, 32'h0000_0002};

        load_case("workload");
        reset_both();
        repeat (300) @(negedge clk);

        // Reset values
        for (int i = 0; i < 20; i++) reg_expect(13'(i * 4), reset_value(13'(i * 4)));
        reg_expect(REG_STATUS, 32'h0);
        foreach (rw_registers[i]) reg_expect(rw_registers[i], reset_value(rw_registers[i]));
        reg_expect(13'h050, 32'h0);
        reg_expect(13'h0FC, 32'h0);
        reg_expect(13'hFFC, 32'h0);

        // Read and write, with clamps
        foreach (rw_registers[i]) begin
            foreach (patterns[p]) begin
                value = (rw_registers[i] == REG_CTRL) ? patterns[p] & 32'h2 : patterns[p];
                reg_write(rw_registers[i], value);
                reg_expect(rw_registers[i], stored_value(rw_registers[i], value));
            end
            value = $urandom;
            if (rw_registers[i] == REG_CTRL) value = value & 32'h2;
            reg_write(rw_registers[i], value);
        end
        check_settings();

        // Read-only and unlisted words ignore writes
        for (int i = 0; i < 20; i++) begin
            address = 13'(i * 4);
            if (!is_setting(address) && address != REG_STATUS && address != REG_IRQ_STATUS) begin
                reg_write(address, 32'hFFFF_FFFF);
                reg_expect(address, reset_value(address));
            end
        end
        reg_write(13'h050, 32'hFFFF_FFFF);
        reg_expect(13'h050, 32'h0);
        reg_write(13'hFFC, 32'hFFFF_FFFF);
        reg_expect(13'hFFC, 32'h0);
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_expect(REG_STATUS, 32'h0);
        check_settings();

        // Back-to-back transfers with IDLE and BUSY cycles between some of them
        for (int i = 0; i < 24; i++) begin
            address = rw_registers[1 + i % 9];
            if (i % 2 == 0) begin
                value = $urandom;
                tags[i] = ahb_post(1, address, value, 3'b010, (i % 6 == 4) ? 1 : 0, i % 3 != 0, i % 12 == 4);
                register_model[address[6:2]] = stored_value(address, value);
            end else begin
                tags[i] = ahb_post(0, address, 32'd0, 3'b010, (i % 7 == 3) ? 2 : 0, 1);
                expected_reads[i] = register_model[address[6:2]];
            end
        end
        for (int i = 0; i < 24; i++) begin
            ahb_wait(tags[i]);
            if (result_error[tags[i] % RESULT_SLOTS]) fail($sformatf("burst transfer %0d ended with ERROR", i));
            address = rw_registers[1 + i % 9];
            if (i % 2 == 1 && result_data[tags[i] % RESULT_SLOTS] !== expected_reads[i]) begin
                fail($sformatf("burst read %0d of %h is %h, expected %h", i, address,
                               result_data[tags[i] % RESULT_SLOTS], expected_reads[i]));
            end
        end
        update_every = int'(register_model[REG_UPDATE_EVERY[6:2]]);
        check_settings();

        // Transfers for another slave
        for (int i = 0; i < 6; i++) begin
            tag = ahb_post(1, REG_LOADING, $urandom, 3'b010, 0, 0, 0, 1);
            ahb_wait(tag);
        end
        check_settings();

        // ERROR responses, with the next transfer kept and then cancelled
        for (int c = 0; c < 2; c++) begin
            cancel_on_error = c;
            for (int size = 0; size < 8; size++) begin
                if (size == 2) continue;
                tags[0] = ahb_post(1, REG_LOADING, $urandom, 3'(size));
                tags[1] = ahb_post(0, REG_LOADING, 32'd0, 3'(size), 0, 1);
                tags[2] = ahb_post(0, REG_ID, 32'd0);
                for (int k = 0; k < 3; k++) ahb_wait(tags[k]);
                if (!result_error[tags[0] % RESULT_SLOTS]) fail($sformatf("size %0d write not answered ERROR", size));
                if (!c && !result_error[tags[1] % RESULT_SLOTS]) fail($sformatf("size %0d read not answered ERROR", size));
                if (!result_cut[tags[2] % RESULT_SLOTS]
                    && (result_error[tags[2] % RESULT_SLOTS] || result_data[tags[2] % RESULT_SLOTS] !== ID_VALUE)) begin
                    fail("transfer after an ERROR response went wrong");
                end
            end
            tags[0] = ahb_post(1, MAP_BASE + 13'h010, 32'h1234_5678);
            tags[1] = ahb_post(1, MAP_BASE + 13'hFFC, 32'h1234_5678);
            tags[2] = ahb_post(0, MAP_BASE + 13'h010, 32'd0);
            for (int k = 0; k < 3; k++) ahb_wait(tags[k]);
            if (!result_error[tags[0] % RESULT_SLOTS]) fail("map write not answered ERROR");
            if (!c && !result_error[tags[1] % RESULT_SLOTS]) fail("map write not answered ERROR");
            if (!result_cut[tags[2] % RESULT_SLOTS] && result_error[tags[2] % RESULT_SLOTS]) fail("map read answered ERROR");
        end
        cancel_on_error = 0;
        check_settings();

        // Write and read back in the first cycle after hresetn rises
        for (int k = 0; k < 4; k++) begin
            @(posedge hclk);
            #($urandom_range(1, 15));
            hresetn = 1'b0;
            #(FABRIC_RESET_MIN + $urandom_range(0, 20));
            value = $urandom;
            tags[0] = ahb_post(1, REG_CFAR_OFFSET, value);
            tags[1] = ahb_post(0, REG_CFAR_OFFSET, 32'd0, 3'b010, 0, 1);
            release_fabric_reset();
            ahb_wait(tags[0]);
            ahb_wait(tags[1]);
            if (result_error[tags[0] % RESULT_SLOTS] || result_error[tags[1] % RESULT_SLOTS]) begin
                fail("first transfer after hresetn answered ERROR");
            end else if (result_data[tags[1] % RESULT_SLOTS] !== (value & 32'hFFFF)) begin
                fail($sformatf("first write after hresetn reads back %h, expected %h",
                               result_data[tags[1] % RESULT_SLOTS], value & 32'hFFFF));
            end
            register_model[REG_CFAR_OFFSET[6:2]] = value & 32'hFFFF;
        end
        check_settings();

        // Sticky status bits, interrupt and clear by writing one
        reg_write(REG_IRQ_ENABLE, 32'h4);
        reg_write(REG_CTRL, 32'h1);
        @(negedge clk);
        offer_sample(2'd3, 5'd19, 32'h0100_0100);
        offer_sample(2'd1, 5'd25, 32'h0100_0100);
        offer_sample(2'd0, 5'd0, 32'h0100_0100);
        offer_sample(2'd3, 5'd19, 32'h0100_0100);
        repeat (20) @(negedge clk);
        reg_expect(REG_STATUS, 32'h0000_0811, 32'h0000_081F);
        reg_expect(REG_TAG_DROP, 32'd1);
        reg_expect(REG_FRAME_ERROR, 32'd1);
        reg_expect(REG_FRAME_COUNT, 32'd1);
        reg_expect(REG_IRQ_STATUS, 32'h4, 32'h7);
        repeat (6) @(negedge hclk);
        if (irq !== 1'b1) fail("irq low with IRQ_STATUS.ERROR enabled");
        reg_write(REG_IRQ_ENABLE, 32'h0);
        repeat (6) @(negedge hclk);
        if (irq !== 1'b0) fail("irq high with every source disabled");
        reg_write(REG_IRQ_ENABLE, 32'h4);
        reg_write(REG_STATUS, 32'h0000_0000);
        reg_expect(REG_STATUS, 32'h0000_0011, 32'h0000_001F);
        reg_write(REG_STATUS, 32'h0000_0010);
        reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_001F);
        reg_write(REG_STATUS, 32'h0000_0001);
        reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_001F);
        reg_write(REG_IRQ_STATUS, 32'h0000_0004);
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
        repeat (6) @(negedge hclk);
        if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");
        reg_expect(REG_TAG_DROP, 32'd1);
        reg_expect(REG_FRAME_ERROR, 32'd1);

        // Map reads with no update behind them answer OKAY
        for (int a = 0; a < 16; a++) begin
            ahb_access(0, MAP_BASE + 13'(a * 4), 32'd0, data, outcome);
            if (outcome != 0) fail("map read answered ERROR");
        end
        check_settings();
    endtask

    // Reset of one domain during a transfer through the bridge
    task automatic reset_during_transfer(bit core, bit write, bit parity, int step);
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] data;
        int          outcome;
        int          tag;
        int          tags [2];
        realtime     length;

        // Known state and toggle parity
        reg_read(REG_LOADING, old_value);
        if (old_value !== register_model[REG_LOADING[6:2]]) fail($sformatf("LOADING %h before the reset, expected %h", old_value, register_model[REG_LOADING[6:2]]));
        if ((transfers_since_reset % 2) != parity) reg_read(REG_ID, data);

        value = {8'd0, 24'($urandom)};
        @(negedge hclk);
        tag = ahb_post(write, REG_LOADING, value);
        @(negedge hclk);
        #(step * clock_period_ns + $urandom_range(0, 7));
        length = core ? CORE_RESET_MIN : FABRIC_RESET_MIN;
        if (core) begin
            rst_n = 1'b0;
            transfers_since_reset = 0;
        end else begin
            hresetn = 1'b0;
        end
        #(length + $urandom_range(0, 3));

        // Access in the first cycle after the reset ends
        tags[0] = ahb_post(1, REG_CFAR_OFFSET, 32'h0000_0ABC ^ step);
        tags[1] = ahb_post(0, REG_CFAR_OFFSET, 32'd0, 3'b010, 0, 1);
        if (core) begin
            core_reset_state();
            @(posedge hclk);
            release_core_reset($urandom_range(1, 9));
        end else begin
            release_fabric_reset();
        end
        ahb_wait(tag);
        ahb_wait(tags[0]);
        ahb_wait(tags[1]);

        if (core) begin
            // The register file is back at reset, whatever the cut transfer did
            if (!result_error[tags[0] % RESULT_SLOTS]) register_model[REG_CFAR_OFFSET[6:2]] = (32'h0000_0ABC ^ step);
            if (!result_error[tags[1] % RESULT_SLOTS]
                && result_data[tags[1] % RESULT_SLOTS] !== register_model[REG_CFAR_OFFSET[6:2]]) begin
                fail($sformatf("first read after core reset (step %0d) is %h, expected %h", step,
                               result_data[tags[1] % RESULT_SLOTS], register_model[REG_CFAR_OFFSET[6:2]]));
            end
            if (!write && !result_error[tag % RESULT_SLOTS] && !result_cut[tag % RESULT_SLOTS]
                && result_data[tag % RESULT_SLOTS] !== old_value) begin
                fail($sformatf("read cut by core reset returned %h with OKAY", result_data[tag % RESULT_SLOTS]));
            end
            for (int retry = 0; retry < 50; retry++) begin
                ahb_access(0, REG_ID, 32'd0, data, outcome);
                if (outcome == 0) break;
                repeat (2) @(negedge hclk);
            end
            if (outcome != 0 || data !== ID_VALUE) fail($sformatf("no access after core reset (step %0d)", step));
        end else begin
            // The core kept running, and the cut write may or may not have landed
            if (result_error[tags[0] % RESULT_SLOTS] || result_error[tags[1] % RESULT_SLOTS]) begin
                fail($sformatf("first transfer after hresetn (step %0d) answered ERROR", step));
            end else begin
                register_model[REG_CFAR_OFFSET[6:2]] = 32'h0000_0ABC ^ step;
                if (result_data[tags[1] % RESULT_SLOTS] !== register_model[REG_CFAR_OFFSET[6:2]]) begin
                    fail($sformatf("first write after hresetn (step %0d) reads back %h", step, result_data[tags[1] % RESULT_SLOTS]));
                end
            end
            if (write) begin
                reg_read(REG_LOADING, data);
                if (data !== old_value && data !== value) fail($sformatf("LOADING %h after a cut write of %h over %h", data, value, old_value));
                register_model[REG_LOADING[6:2]] = data;
            end
        end

        // No transfer from before the reset surfaces later
        repeat (40) @(negedge hclk);
        check_settings();
        repeat (2) begin
            value = {8'd0, 24'($urandom)};
            reg_write(REG_LOADING, value);
            reg_expect(REG_LOADING, value);
        end
        repeat (40) @(negedge hclk);
        reg_expect(REG_LOADING, register_model[REG_LOADING[6:2]]);
    endtask

    task automatic both_resets_from_random_start(int round);
        int          tag;
        int          tags [2];
        logic [31:0] data;
        int          outcome;
        realtime     start;

        // A random transfer in flight, then both resets at their minimum length
        repeat ($urandom_range(0, 400)) @(negedge clk);
        tag = ahb_post($urandom_range(0, 1), REG_LOADING, $urandom);
        #($urandom_range(0, 200));
        start = $realtime;
        rst_n   = 1'b0;
        #($urandom_range(0, 3));
        hresetn = 1'b0;
        core_reset_state();
        #(CORE_RESET_MIN);
        tags[0] = ahb_post(1, REG_BG_SHIFT, 32'h9);
        tags[1] = ahb_post(0, REG_BG_SHIFT, 32'd0, 3'b010, 0, 1);
        release_fabric_reset();
        release_core_reset($urandom_range(1, 9));
        ahb_wait(tag);
        ahb_wait(tags[0]);
        ahb_wait(tags[1]);
        if (!result_error[tags[0] % RESULT_SLOTS]) register_model[REG_BG_SHIFT[6:2]] = 32'h9;
        if (!result_error[tags[1] % RESULT_SLOTS] && result_data[tags[1] % RESULT_SLOTS] !== register_model[REG_BG_SHIFT[6:2]]) begin
            fail($sformatf("round %0d: first read after both resets is %h", round, result_data[tags[1] % RESULT_SLOTS]));
        end
        for (int retry = 0; retry < 50; retry++) begin
            ahb_access(0, REG_ID, 32'd0, data, outcome);
            if (outcome == 0) break;
        end
        if (outcome != 0) fail("no access after both resets");
        repeat (300) @(negedge clk);
        for (int i = 0; i < 20; i++) begin
            if (13'(i * 4) != REG_STATUS && !is_setting(13'(i * 4))) reg_expect(13'(i * 4), reset_value(13'(i * 4)));
        end
        reg_expect(REG_STATUS, 32'h0);
        check_settings();
        if (det_valid !== 1'b0) fail("det_valid after both resets");
    endtask

    // rst_n rises at a falling clk edge to avoid a race with the first rising edge, which counts as 1.
    // CTRL.ENABLE is written during the background clear, because it must not be what holds cir_ready low.
    task automatic check_release_latency();
        int edges;
        int enabled;

        rst_n = 1'b0;
        core_reset_state();
        #(CORE_RESET_MIN);
        @(negedge clk);
        rst_n   = 1'b1;
        edges   = 0;
        enabled = -1;
        fork
            begin
                do begin
                    @(posedge clk);
                    edges++;
                    @(negedge clk);
                end while (cir_ready !== 1'b1 && edges < 4 * READY_EDGES);
            end
            begin
                wait_core_ready();
                reg_write(REG_CTRL, 32'h1);
                enabled = edges;
            end
        join

        if (enabled < 0 || enabled >= READY_EDGES - 4) begin
            fail($sformatf("CTRL.ENABLE written at clk edge %0d, too late to time the reset release", enabled));
        end else if (edges != READY_EDGES) begin
            fail($sformatf("cir_ready rose at clk edge %0d after rst_n, expected %0d", edges, READY_EDGES));
        end
    endtask

    task automatic run_resets();
        int       steps;
        longint   start;
        realtime  began;
        int       tag;
        int       prefix;
        int       first_words;

        load_case("workload");
        reset_both();
        repeat (300) @(negedge clk);

        // Length of one bridge transfer, in core cycles
        began = $realtime;
        tag = ahb_post(1, REG_LOADING, 32'h55);
        ahb_wait(tag);
        register_model[REG_LOADING[6:2]] = 32'h55;
        steps = int'(($realtime - began) / clock_period_ns) + 4;
        note($sformatf("bridge write takes %0d core cycles", steps - 4));

        // Each reset alone in every cycle of a read and a write, at both toggle parities
        for (int core = 0; core < 2; core++) begin
            for (int write = 0; write < 2; write++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    for (int step = 0; step < steps; step++) begin
                        reset_during_transfer(core, write, parity, step);
                    end
                end
            end
        end

        // Fabric reset alone in mid-update: the core goes on and its results stay exact
        reset_both();
        repeat (20) @(negedge clk);
        apply_setup();
        ready_mode = READY_RANDOM;
        start_feed();
        while (triggers == 0) @(negedge clk);
        repeat (20_000) @(negedge clk);
        #($urandom_range(0, 20));
        hresetn = 1'b0;
        #(FABRIC_RESET_MIN);
        tag = ahb_post(0, REG_CTRL, 32'd0);
        release_fabric_reset();
        ahb_wait(tag);
        if (result_error[tag % RESULT_SLOTS] || result_data[tag % RESULT_SLOTS] !== register_model[REG_CTRL[6:2]]) begin
            fail("CTRL lost or unreadable after a fabric reset alone");
        end
        check_settings();

        // Core reset alone while detection words wait in the queue
        first_words = first_closing_index() + 1;
        while (updates_written == 0) @(negedge clk);
        ready_mode = READY_RANDOM;
        while (words_received < first_words / 2) @(negedge clk);
        ready_mode = READY_LOW;
        repeat (500) @(negedge clk);
        prefix = words_received;
        feed_stop = 1;
        #($urandom_range(0, 9));
        pulse_core_reset(CORE_RESET_MIN);
        @(negedge clk);
        if (det_valid !== 1'b0 || cir_ready !== 1'b0) fail("ports active just after a core reset");
        ready_mode = READY_ALWAYS;
        repeat (3000) @(negedge clk);
        if (words_received != prefix) fail("detection words after a core reset emptied the queue");
        if (detection_index != prefix) fail("words before the core reset differ from the model");
        wait_feed();
        feed_stop = 0;
        reg_expect(REG_STATUS, 32'h0, 32'h0000_1FFF);
        reg_expect(REG_FRAME_COUNT, 32'd0);
        reg_expect(REG_UPDATE_COUNT, 32'd0);
        check_settings();

        // After the clear the core realigns on the first (3, 19)
        reg_write(REG_CTRL, 32'h1);
        @(negedge clk);
        start = cycle;
        for (int i = 0; i < 240; i++) begin
            offer_sample(2'(i % 4), 5'((i / 4) % 20), $urandom);
        end
        reg_expect(REG_FRAME_COUNT, 32'd2);
        reg_expect(REG_FRAME_ERROR, 32'd0);
        reg_expect(REG_STATUS, 32'h800, 32'h0000_1FFF);

        // Core reset release to cir_ready
        check_release_latency();

        // Both resets together at their minimum length from a random start
        for (int round = 0; round < 4; round++) begin
            feed_stop = 0;
            feeding   = 1;
            fork
                begin
                    @(negedge clk);
                    for (int i = 0; i < 400 && !feed_stop; i++) begin
                        offer_sample(2'(i % 4), 5'((i / 4) % 20), $urandom);
                    end
                    feeding = 0;
                end
            join_none
            if (round > 0) reg_write(REG_CTRL, 32'h1);
            both_resets_from_random_start(round);
            feed_stop = 1;
            wait_feed();
            feed_stop = 0;
        end
    endtask

    task automatic run_framing();
        start_run("framing");
        ready_mode = READY_RANDOM;
        play_case();
        finish_stream(150_000);
        check_frame_counters();
        if (expected_updates > 0) compare_map();
        check_registers();
    endtask

    // Frames straight after the trigger overwrite range bin 0 before its load
    task automatic run_overrun();
        logic [31:0] status;
        start_run("overrun");
        ready_mode = READY_RANDOM;
        play_case();
        finish_stream(150_000);
        compare_map();
        check_registers();
        note($sformatf("%0d detections of the overrun update, %0d closing records flagged",
                       detections_in_update, overrun_records));
        if (overrun_records == 0) fail("no closing record carries the overrun flag");
        reg_read(REG_STATUS, status);
        if (!status[STATUS_OVERRUN]) fail("STATUS.OVERRUN not set");
        reg_write(REG_STATUS, 32'h0000_0002);
        reg_expect(REG_STATUS, status & ~32'h2, 32'h1F);
        reg_write(REG_STATUS, 32'h0000_001F);
        reg_expect(REG_STATUS, 32'h0, 32'h1F);
        reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
        reg_write(REG_IRQ_STATUS, 32'h0000_0004);
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
    endtask

    task automatic run_zero_loading();
        start_run("zero_loading");
        play_case();
        finish_stream(150_000);
        compare_map();
        check_registers();
        reg_expect(REG_STATUS, {29'd0, counts[6] != 0, 2'd0}, 32'h4);
        reg_write(REG_STATUS, 32'h4);
        reg_expect(REG_STATUS, 32'h0, 32'h4);
        reg_expect(REG_PIVOT_CLAMP, counts[6]);
    endtask

    task automatic run_bist_case();
        logic [31:0] status;
        start_run("bist");
        ready_mode = READY_RANDOM;
        play_case();
        finish_stream(150_000);
        compare_map();
        check_registers();
        if (bist_done !== 1'b1 || bist_fail !== 8'h00) fail($sformatf("bist_done %b bist_fail %b", bist_done, bist_fail));
        if (!bist_seen) fail("the case has no BIST");
        for (int m = 0; m < 8; m++) begin
            if (bist_enable_changes[m] != 2) begin
                fail($sformatf("macro %0d saw %0d A_BIST_EN changes, expected 2", m, bist_enable_changes[m]));
            end
        end
        note($sformatf("A_BIST_EN rule checked at %0d changes, %0d aborted updates", bist_enable_checked, aborts_received));
    endtask

    task automatic run_settings();
        start_run("settings");
        hold_at_trigger        = 1;
        hold_at_trigger_cycles = 3000;
        ready_mode = READY_RANDOM;
        play_case();
        finish_stream(150_000);
        compare_map();
        check_registers();
        check_settings();
    endtask

    // One stuck cell per BIST, then a clean BIST that must clear every fail bit
    task automatic run_bist_fault();
        // Macro, address, bit, stuck value
        // The background gets one fault in every byte slice of its compare, at bit 5 of each.
        int faults [16][4] = '{
            '{ 0,   0,  0, 1},
            '{ 1, 511, 63, 0},
            '{ 2, 200, 31, 1},
            '{ 3,  77, 32, 0},
            '{ 4, 300, 17, 1},
            '{ 5,  63, 40, 0},
            '{ 5,   0,  5, 1},
            '{ 6,   0,  5, 1},
            '{ 6, 255, 13, 0},
            '{ 6,  79, 21, 1},
            '{ 6, 128, 29, 0},
            '{ 6,   1, 37, 1},
            '{ 6, 254, 45, 0},
            '{ 7, 359, 47, 1},
            '{ 7, 511,  8, 0},
            '{-1,   0,  0, 0}
        };
        start_run("bist");
        repeat (200) @(negedge clk);
        foreach (faults[f]) begin
            fault_macro   = faults[f][0];
            fault_address = faults[f][1];
            fault_bit     = faults[f][2];
            fault_value   = faults[f][3];
            run_bist(fault_macro < 0 ? 8'h00 : 8'(1 << fault_macro));
        end
        fault_macro = -1;
        reg_expect(REG_BIST_STATUS, 32'h100);
        reg_expect(REG_STATUS, 32'h0, 32'h0000_0E00);
    endtask

    // ========================================================================
    // Counters across holds, BIST and resets
    // ========================================================================

    // Closing records and BIST aborts that the counter tests expect since the last core reset
    int          closing_expected = 0;
    int          aborts_expected  = 0;
    bit          stream_stop      = 0;

    // A register field by name, so that a failure says which one and where. A read ends on an
    // hclk edge, which may fall on a rising clk edge, so the task returns on a falling clk edge,
    // where the stream tasks drive their samples.
    task automatic field_expect(string where, string name, logic [12:0] address, logic [31:0] expected,
                                logic [31:0] mask = '1);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: %s reads %h, expected %h under mask %h", where, name, data, expected, mask));
        end
        @(negedge clk);
    endtask

    task automatic counter_write(logic [12:0] address, logic [31:0] data);
        reg_write(address, data);
        @(negedge clk);
    endtask

    // FRAME_COUNT, the six counters of the register file and the BIST abort count, against the
    // events that the bench caused. A count of -1 is not predicted and left out.
    task automatic counters_expect(string where, int clamps = 0, bit frames_known = 1);
        if (frames_known) field_expect(where, "FRAME_COUNT", REG_FRAME_COUNT, frames);
        field_expect(where, "UPDATE_COUNT", REG_UPDATE_COUNT, closing_expected);
        field_expect(where, "TAG_DROP_COUNT", REG_TAG_DROP, tag_drops_seen);
        field_expect(where, "FRAME_ERROR_COUNT", REG_FRAME_ERROR, frame_errors_seen);
        if (clamps >= 0) field_expect(where, "PIVOT_CLAMP_COUNT", REG_PIVOT_CLAMP, clamps);
        field_expect(where, "TRIGGER_DROP_COUNT", REG_TRIGGER_DROP, triggers_dropped);
        field_expect(where, "BIST_STATUS aborts", REG_BIST_STATUS, aborts_expected << 16, 32'hFFFF_0000);
    endtask

    // STATUS under a mask, CLEARING aside unless asked for, and IRQ_STATUS whole
    task automatic status_expect(string where, logic [31:0] status, logic [2:0] irq_status,
                                 logic [31:0] mask = 32'h0FFF);
        field_expect(where, "STATUS", REG_STATUS, status, mask);
        field_expect(where, "IRQ_STATUS", REG_IRQ_STATUS, {29'd0, irq_status});
    endtask

    // irq follows a change of IRQ_STATUS or IRQ_ENABLE within 4 hclk periods
    task automatic irq_expect(string where, logic level);
        repeat (5) @(negedge hclk);
        if (irq !== level) fail($sformatf("%s: irq is %b, expected %b", where, irq, level));
        @(negedge clk);
    endtask

    function automatic void clear_event_models();
        tag_drops_seen    = 0;
        frame_errors_seen = 0;
        triggers          = 0;
        triggers_dropped  = 0;
        closing_expected  = 0;
        aborts_expected   = 0;
    endfunction

    // Both resets, then ingest enabled, with no case loaded: any detection word is extra
    task automatic counter_test_start();
        fault_macro     = -1;
        ready_mode      = READY_ALWAYS;
        feed_stop       = 0;
        stream_stop     = 0;
        expected_words   = 0;
        detection_index  = 0;
        words_received   = 0;
        closing_received = 0;
        aborts_received  = 0;
        reset_both();
        clear_event_models();
        repeat (20) @(negedge clk);
        counter_write(REG_CTRL, 32'h1);
    endtask

    // A tag above 19 is counted as a tag drop and does nothing else. A lone (3, 19) aligns, or
    // ends a frame that lacks its other samples, which is a frame error.
    task automatic offer_tag_drop();
        offer_sample(2'($urandom), 5'($urandom_range(20, 31)), $urandom);
    endtask

    task automatic offer_frame_end();
        offer_sample(2'd3, 5'd19, $urandom);
    endtask

    // A complete frame of zero samples, in order
    task automatic offer_zero_frame();
        for (int i = 0; i < 80; i++) offer_sample(2'(i % 4), 5'(i / 4), 32'd0);
    endtask

    // Samples back to back, each one an event, one accepted every second clk edge until stream_stop
    task automatic event_stream(int phase);
        @(negedge clk);
        for (int i = phase; !stream_stop; i++) begin
            if (i % 2) offer_frame_end();
            else offer_tag_drop();
        end
    endtask

    // One freeze raised and released while the stream puts an event on every second clk edge.
    // The passes shift the CTRL write against the stream, so that across them events land on the
    // edges before, at and after the write, the hold request and its replicas, at both parities.
    // With an update running every lone (3, 19) is also a dropped trigger.
    task automatic hold_pass(int pass, bit update_first);
        string where;
        string kind;
        kind = update_first ? "update running" : "no update";
        counter_test_start();
        offer_frame_end();
        if (update_first) begin
            while (frames < 64) offer_frame_end();
            repeat (4) @(negedge clk);
            field_expect($sformatf("hold pass %0d (%s), before the freeze", pass, kind),
                         "STATUS.UPDATE_BUSY", REG_STATUS, 32'h100, 32'h100);
        end
        idle_cycles(pass % 2);

        where = $sformatf("hold pass %0d (%s), events around the freeze raise", pass, kind);
        stream_stop = 0;
        fork
            event_stream(pass);
            begin
                repeat (pass) @(negedge clk);
                set_freeze(1);
                repeat (4) @(negedge clk);
                stream_stop = 1;
            end
        join
        if (!update_first && frames >= 63) fail($sformatf("%s: frame 63 reached before the hold", where));
        counters_expect(where, update_first ? -1 : 0);
        if (update_first) status_expect(where, 32'h91B, 3'b100, 32'h1FFB);
        else status_expect(where, 32'h811, 3'b100, 32'h1FFF);

        // Held with no update: the trigger of frame 63 stays pending and the later ones are dropped
        if (!update_first) begin
            where = $sformatf("hold pass %0d (%s), trigger pending in the hold", pass, kind);
            while (frames < 66) offer_frame_end();
            repeat (4) @(negedge clk);
            counters_expect(where, 0);
            status_expect(where, 32'h819, 3'b100, 32'h1FFF);
        end

        where = $sformatf("hold pass %0d (%s), events around the freeze release", pass, kind);
        stream_stop = 0;
        fork
            event_stream(pass + 1);
            begin
                repeat (pass) @(negedge clk);
                set_freeze(0);
                repeat (40) @(negedge clk);
                stream_stop = 1;
            end
        join
        counters_expect(where, -1);
        status_expect(where, 32'h91B, 3'b100, 32'h1FFB);
    endtask

    task automatic run_hold_counters();
        for (int pass = 0; pass < 6; pass++) begin
            hold_pass(pass, 0);
            hold_pass(pass, 1);
        end
    endtask

    // BIST with its status during and after. The entry of a BIST that aborts an update pushes the
    // closing record that the caller put in detections. A tag drop offered once bist_done rises
    // is taken on the first edge after the clear that follows BIST, and counted.
    task automatic counted_bist(string where, logic [7:0] expected_fail, bit aborts_update,
                                logic [4:0] sticky, logic [2:0] irq_status, int clamps = 0);
        longint start;
        longint done_cycle;
        int      drops_before;
        if (aborts_update) begin
            closing_expected++;
            aborts_expected++;
        end
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        start = cycle;
        while (cir_ready !== 1'b0 && cycle - start <= 8) @(negedge clk);
        if (cir_ready !== 1'b0) fail($sformatf("%s: cir_ready still high after bist_start", where));
        while (words_received < expected_words && cycle - start <= 2000) @(negedge clk);
        if (words_received < expected_words) fail($sformatf("%s: no aborted closing record", where));
        repeat (50) @(negedge clk);

        status_expect({where, ", during BIST"}, {21'd0, 3'b100, 3'd0, sticky}, irq_status, 32'h071F);
        field_expect({where, ", during BIST"}, "BIST_STATUS", REG_BIST_STATUS, {16'(aborts_expected), 16'h0200},
                     32'hFFFF_0300);
        counters_expect({where, ", during BIST"}, clamps, 0);

        while (bist_done !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > 200_000) begin
                fail($sformatf("%s: bist_done never rose", where));
                finish_run();
            end
        end
        done_cycle = cycle;
        if (bist_fail !== expected_fail) fail($sformatf("%s: bist_fail %b, expected %b", where, bist_fail, expected_fail));
        aligned        = 0;
        frames         = 0;
        frame_seen     = '0;
        frame_repeat   = 0;
        update_running = 0;
        bist_seen      = 1;
        abandon_update();

        drops_before = tag_drops_seen;
        offer_tag_drop();
        if (tag_drops_seen != drops_before + 1) fail($sformatf("%s: the tag drop after BIST was not taken", where));
        if (cycle - done_cycle < 80) begin
            fail($sformatf("%s: sample taken %0d cycles after bist_done, inside the background clear", where,
                           cycle - done_cycle));
        end
        field_expect({where, ", after BIST"}, "BIST_STATUS", REG_BIST_STATUS,
                     {16'(aborts_expected), 6'd0, 1'b0, 1'b1, expected_fail});
        if (bist_done !== 1'b1) fail($sformatf("%s: bist_done fell before the next start", where));
    endtask

    task automatic run_bist_counters();
        string where;
        counter_test_start();
        counter_write(REG_IRQ_ENABLE, 32'h7);
        offer_frame_end();
        repeat (3) offer_tag_drop();
        repeat (10) offer_frame_end();

        // BIST under a freeze with a trigger pending, which BIST clears without an update
        where = "BIST under a freeze with a trigger pending";
        set_freeze(1);
        while (frames < 66) offer_frame_end();
        repeat (4) @(negedge clk);
        counters_expect({where, ", before BIST"});
        status_expect({where, ", before BIST"}, 32'h819, 3'b100, 32'h1FFF);
        irq_expect({where, ", before BIST"}, 1'b1);
        counted_bist(where, 8'h00, 0, 5'h19, 3'b100);
        field_expect({where, ", after BIST (no update may start from the cleared trigger)"}, "STATUS.UPDATE_BUSY",
                     REG_STATUS, 32'h0, 32'h100);
        counters_expect({where, ", after BIST"});
        status_expect({where, ", after BIST"}, 32'h019, 3'b100, 32'h1FFF);
        irq_expect({where, ", after BIST"}, 1'b1);
        set_freeze(0);
        repeat (50) @(negedge clk);
        status_expect({where, ", after the release"}, 32'h019, 3'b100, 32'h1FFF);

        // BIST under a freeze with a held update, which BIST aborts. Its closing record is pushed
        // in the hold and carries the overrun of the three frame ends after the start, the bad
        // window and update number 0. Both resets first keep a fault of the case above to itself.
        // A stuck power-map cell gives a result that the clean BIST after it must clear.
        where = "BIST under a freeze with a held update";
        counter_test_start();
        counter_write(REG_IRQ_ENABLE, 32'h7);
        offer_frame_end();
        repeat (2) offer_tag_drop();
        while (frames < 64) offer_frame_end();
        repeat (4) @(negedge clk);
        field_expect({where, ", before the freeze"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h100, 32'h100);
        repeat (3) offer_frame_end();
        set_freeze(1);
        counters_expect({where, ", before BIST"});
        status_expect({where, ", before BIST"}, 32'h91B, 3'b100, 32'h1FFF);
        expected_words = 1;
        detections[0]  = 32'hF000_0000;
        masks[0]       = '1;
        fault_macro    = 7;
        fault_address  = 100;
        fault_bit      = 9;
        fault_value    = 1;
        counted_bist(where, 8'h80, 1, 5'h1B, 3'b101);
        fault_macro    = -1;
        counters_expect({where, ", after BIST"});
        status_expect({where, ", after BIST"}, 32'h01B, 3'b101, 32'h1FFF);
        irq_expect({where, ", after BIST"}, 1'b1);
        set_freeze(0);
        repeat (50) @(negedge clk);
        status_expect({where, ", after the release"}, 32'h01B, 3'b101, 32'h1FFF);
        counter_write(REG_STATUS, 32'h1F);
        counter_write(REG_IRQ_STATUS, 32'h7);
        status_expect({where, ", flags cleared"}, 32'h0, 3'b000, 32'h1FFF);
        irq_expect({where, ", flags cleared"}, 1'b0);

        // BIST while processing runs, which aborts the running update, number 1
        where = "BIST while processing runs";
        offer_frame_end();
        while (frames < 64) offer_frame_end();
        repeat (4) @(negedge clk);
        status_expect({where, ", before BIST"}, 32'h901, 3'b100, 32'h1FFF);
        expected_words = 2;
        detections[1]  = 32'hB000_0001;
        masks[1]       = '1;
        counted_bist(where, 8'h00, 1, 5'h01, 3'b101);
        counters_expect({where, ", after BIST"});
        status_expect({where, ", after BIST"}, 32'h011, 3'b101, 32'h1FFF);

        // Events after BIST count on from the kept values, FRAME_COUNT from 0
        where = "events after BIST";
        offer_frame_end();
        repeat (2) offer_frame_end();
        offer_tag_drop();
        repeat (4) @(negedge clk);
        counters_expect(where);
        status_expect(where, 32'h811, 3'b101, 32'h1FFF);
        field_expect(where, "BIST_STATUS", REG_BIST_STATUS, 32'h0002_0100);
        if (closing_received != 2 || aborts_received != 2) begin
            fail($sformatf("%s: %0d closing records, %0d aborted, expected 2 and 2", where, closing_received, aborts_received));
        end
    endtask

    // The counters before and after each reset, with events on the first edges that can take one
    task automatic run_reset_counters();
        string   where;
        logic [31:0] clamps;
        realtime asserted;
        int      edges;
        int      enabled;
        int      drops_before;

        // Both resets, after whatever the run did before: every count at zero
        where = "after both resets";
        counter_test_start();
        counters_expect(where);
        status_expect(where, 32'h0, 3'b000, 32'h0FFF);
        field_expect(where, "BIST_STATUS", REG_BIST_STATUS, 32'h0);

        // Every counter away from zero. An all-zero window with zero loading clamps the first
        // pivot of the first cell. Three frame ends after the start are dropped triggers that
        // overrun the update, which BIST then aborts; its window was good.
        where = "counters set";
        counter_write(REG_LOADING, 32'h0);
        counter_write(REG_IRQ_ENABLE, 32'h7);
        offer_frame_end();
        repeat (2) offer_tag_drop();
        repeat (64) offer_zero_frame();
        clamps = 0;
        for (int i = 0; i < 400 && clamps == 0; i++) begin
            repeat (50) @(negedge clk);
            reg_read(REG_PIVOT_CLAMP, clamps);
        end
        @(negedge clk);
        if (clamps == 0) fail($sformatf("%s: no pivot clamp on an all-zero window with zero loading", where));
        repeat (3) offer_frame_end();
        expected_words = 1;
        detections[0]  = 32'hD000_0000;
        masks[0]       = '1;
        counted_bist(where, 8'h00, 1, 5'h1F, 3'b101, -1);
        reg_read(REG_PIVOT_CLAMP, clamps);
        @(negedge clk);
        offer_frame_end();
        repeat (2) offer_frame_end();
        counters_expect(where, clamps);
        status_expect(where, 32'h81F, 3'b101, 32'h1FFF);
        field_expect(where, "BIST_STATUS", REG_BIST_STATUS, 32'h0001_0100);
        irq_expect(where, 1'b1);

        // hresetn alone keeps the core and its counts, and events go on through it and on the first
        // clk edges after its release
        where = "hresetn alone";
        stream_stop = 0;
        fork
            event_stream(0);
            begin
                repeat (3) @(negedge clk);
                #($urandom_range(0, 8));
                hresetn = 1'b0;
                #(FABRIC_RESET_MIN);
                release_fabric_reset();
                repeat (6) @(negedge clk);
                stream_stop = 1;
            end
        join
        irq_expect(where, 1'b1);
        counters_expect(where, clamps);
        status_expect(where, 32'h81F, 3'b101, 32'h1FFF);
        field_expect(where, "BIST_STATUS", REG_BIST_STATUS, 32'h0001_0100);
        check_settings();

        // The core reset pulse at its minimum length, asynchronous to both clocks, with events up
        // to it. irq falls within 4 hclk periods. A tag drop held from the release is taken on the
        // first edge after the clear and counted, and every other count is zero.
        where = "core reset pulse";
        stream_stop = 0;
        fork
            event_stream(1);
            begin
                repeat (5) @(negedge clk);
                #($urandom_range(0, 8));
                asserted    = $realtime;
                stream_stop = 1;
                feed_stop   = 1;
                pulse_core_reset(CORE_RESET_MIN);
            end
            begin
                @(negedge rst_n);
                #(4 * HCLK_PERIOD + 0.1);
                if (irq !== 1'b0) fail($sformatf("%s: irq still high 4 hclk periods after rst_n fell", where));
            end
        join
        feed_stop = 0;
        core_reset_state();
        clear_event_models();
        fork
            offer_tag_drop();
            begin
                wait_core_ready();
                counter_write(REG_CTRL, 32'h1);
            end
        join
        repeat (4) @(negedge clk);
        if (tag_drops_seen != 1) fail($sformatf("%s: the held tag drop was not taken", where));
        counters_expect(where);
        status_expect(where, 32'h010, 3'b000, 32'h1FFF);
        field_expect(where, "BIST_STATUS", REG_BIST_STATUS, 32'h0);
        if (bist_done !== 1'b0 || bist_fail !== 8'h00) fail($sformatf("%s: bist_done %b bist_fail %b", where, bist_done, bist_fail));
        check_settings();

        // rst_n held, released at a falling clk edge. CTRL.ENABLE is written during the clear, so
        // cir_ready rises at the 84th edge and a held tag drop is taken at the 85th.
        where = "rst_n";
        offer_frame_end();
        repeat (3) offer_tag_drop();
        while (frames < 64) offer_frame_end();
        repeat (2) offer_frame_end();
        counter_write(REG_IRQ_ENABLE, 32'h7);
        irq_expect({where, ", before"}, 1'b1);
        #($urandom_range(0, 8));
        rst_n = 1'b0;
        core_reset_state();
        #(4 * HCLK_PERIOD + 0.1);
        if (irq !== 1'b0) fail($sformatf("%s: irq still high 4 hclk periods after rst_n fell", where));
        #(CORE_RESET_MIN);
        clear_event_models();
        @(negedge clk);
        rst_n   = 1'b1;
        edges   = 0;
        enabled = -1;
        drops_before = tag_drops_seen;
        fork
            offer_tag_drop();
            begin
                do begin
                    @(posedge clk);
                    edges++;
                    @(negedge clk);
                end while (tag_drops_seen == drops_before && edges < 4 * READY_EDGES);
            end
            begin
                wait_core_ready();
                counter_write(REG_CTRL, 32'h1);
                enabled = edges;
            end
        join
        if (enabled < 0 || enabled >= READY_EDGES - 4) begin
            fail($sformatf("%s: CTRL.ENABLE written at clk edge %0d, too late to time the release", where, enabled));
        end else if (edges != READY_EDGES) begin
            // The sample is noted on the falling edge before the rising edge that takes it
            fail($sformatf("%s: held tag drop taken at clk edge %0d after the release, expected %0d", where, edges + 1,
                           READY_EDGES + 1));
        end
        offer_frame_end();
        offer_frame_end();
        repeat (4) @(negedge clk);
        counters_expect(where);
        status_expect(where, 32'h811, 3'b100, 32'h1FFF);
        field_expect(where, "BIST_STATUS", REG_BIST_STATUS, 32'h0);
        if (irq !== 1'b0) fail($sformatf("%s: irq high with IRQ_ENABLE back at 0", where));
        check_settings();
    endtask

    // ========================================================================
    // Design review cases 16 and 17
    // ========================================================================

    // The bridge latency is not specified, so this offset was set for the present bridge. It counts
    // clk edges from the first edge after the data phase of a CTRL write begins to the edge at which
    // the hold replicas take its change (edge 1 of the specified release timing). The sweep of case
    // 16 checks that processing runs two edges later.
    localparam int RELEASE_EDGE = 6;

    int          start_latency = 0;

    // Samples of antenna 0 that end no frame, one every second clk edge until stream_stop
    task automatic sample_stream();
        @(negedge clk);
        for (int i = 0; !stream_stop; i++) offer_sample(2'd0, 5'(i % 20), 32'($urandom));
    endtask

    // bist_start rises at the falling clk edge with the given cycle. BIST starts at the edge where
    // bist_done falls, which the task returns.
    task automatic raise_bist_start(longint raise_cycle, output longint started);
        while (cycle < raise_cycle) @(negedge clk);
        if (cycle != raise_cycle) fail($sformatf("bist_start raised at cycle %0d, planned %0d", cycle, raise_cycle));
        bist_start = 1'b1;
        started    = cycle;
        while (bist_done !== 1'b0 && cycle - started < 20) @(negedge clk);
        if (bist_done !== 1'b0) fail("bist_done did not fall after bist_start rose");
        started    = cycle;
        bist_start = 1'b0;
    endtask

    // Waits for bist_done and returns the bench to the state that the core has after BIST
    task automatic finish_bist(string where);
        longint start;
        start = cycle;
        while (bist_done !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > 200_000) begin
                fail($sformatf("%s: bist_done never rose", where));
                finish_run();
            end
        end
        aligned        = 0;
        frames         = 0;
        frame_seen     = '0;
        frame_repeat   = 0;
        update_running = 0;
        bist_seen      = 1;
        abandon_update();
        repeat (100) @(negedge clk);
    endtask

    // Clears FREEZE and starts BIST at the given edge after the write's address phase, with samples
    // draining. Returns that reference edge and the start edge.
    task automatic release_with_bist(int planned, output longint reference, output longint started);
        logic [31:0] control;
        int          tag;
        control = register_model[REG_CTRL[6:2]];
        control[CTRL_FREEZE] = 1'b0;
        register_model[REG_CTRL[6:2]] = control;
        processing_stopped = 0;
        stream_stop = 0;
        fork
            sample_stream();
            begin
                repeat (6) @(negedge clk);
                tag = ahb_post(1, REG_CTRL, control);
                do @(posedge hclk);
                while (!(ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans === 2'b10
                         && ahb_hwrite === 1'b1 && ahb_haddr === REG_CTRL));
                @(posedge hclk);
                @(posedge clk);
                @(negedge clk);
                reference = cycle;
                raise_bist_start(reference + planned - start_latency, started);
                stream_stop = 1;
                feed_stop   = 1;
                ahb_wait(tag);
                if (result_error[tag % RESULT_SLOTS]) fail("the CTRL write that clears FREEZE ended with ERROR");
            end
        join
        feed_stop = 0;
    endtask

    // Case 16. A trigger pending in a freeze when BIST starts is cleared. The start is placed on
    // each edge from two before to two after edge 1 of the release, with samples draining. Up to
    // edge 1 processing has not run since the trigger, so no update may start. At edge 2 the first
    // running cycle and the start coincide and either outcome is accepted. Later the update must
    // start, and BIST aborts it. An update that BIST aborts at the end shows the next number.
    task automatic run_review_case16();
        int          offsets [5] = '{-2, -1, 0, 1, 2};
        string       where;
        longint      raise;
        longint      reference;
        longint      started;
        int          number;
        int          closing_before;

        counter_test_start();
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        finish_bist("first BIST");

        // Start latency, from the fall of bist_done
        raise = cycle + 2;
        raise_bist_start(raise, started);
        start_latency = int'(started - raise);
        finish_bist("second BIST");
        number = 0;

        foreach (offsets[i]) begin
            where = $sformatf("BIST started %0d edges after edge 1 of the freeze release", offsets[i]);

            // Trigger of frame 63 pending in the freeze
            offer_frame_end();
            while (frames < 63) offer_frame_end();
            set_freeze(1);
            offer_frame_end();
            repeat (8) @(negedge clk);
            field_expect({where, ", trigger pending"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h0, 32'h100);
            counter_write(REG_STATUS, 32'h1F);
            counter_write(REG_IRQ_STATUS, 32'h7);

            // A closing record is allowed for, so that its absence or presence is told below
            expected_words++;
            detections[expected_words - 1] = {1'b1, 2'b00, 1'b1, 12'd0, 16'(number)};
            masks[expected_words - 1]      = 32'h9FFF_FFFF;
            closing_before = closing_received;

            release_with_bist(RELEASE_EDGE + offsets[i], reference, started);
            if (started - reference != RELEASE_EDGE + offsets[i]) begin
                fail($sformatf("%s: BIST started %0d edges after the CTRL write, planned %0d", where,
                               started - reference, RELEASE_EDGE + offsets[i]));
            end
            finish_bist(where);

            if (closing_received > closing_before) begin
                if (offsets[i] <= 0) begin
                    fail($sformatf("%s: the trigger pending at the start was taken as update %0d and aborted",
                                   where, number));
                end
                note($sformatf("%s: update %0d taken and aborted", where, number));
                number++;
                closing_expected++;
                aborts_expected++;
            end else begin
                if (offsets[i] >= 2) begin
                    fail($sformatf("%s: no update although processing ran before the start", where));
                end
                note($sformatf("%s: trigger cleared", where));
                expected_words--;
            end
            if (offsets[i] <= 0) begin
                field_expect({where, ", after BIST"}, "STATUS.OVERRUN", REG_STATUS, 32'h0, 32'h2);
            end
            field_expect({where, ", after BIST"}, "BIST_STATUS aborts", REG_BIST_STATUS, aborts_expected << 16,
                         32'hFFFF_0000);
            field_expect({where, ", after BIST"}, "UPDATE_COUNT", REG_UPDATE_COUNT, closing_expected);
            field_expect({where, ", after BIST"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h0, 32'h100);
        end

        // Next update number, from an update that BIST aborts
        where = "update after the sweep";
        offer_frame_end();
        while (frames < 64) offer_frame_end();
        repeat (8) @(negedge clk);
        field_expect(where, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h100, 32'h100);
        expected_words++;
        detections[expected_words - 1] = {1'b1, 2'b00, 1'b1, 12'd0, 16'(number)};
        masks[expected_words - 1]      = 32'h9FFF_FFFF;
        closing_expected++;
        aborts_expected++;
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        finish_bist(where);
        if (words_received != expected_words) begin
            fail($sformatf("%s: %0d closing records, expected %0d", where, words_received, expected_words));
        end
        field_expect(where, "BIST_STATUS aborts", REG_BIST_STATUS, aborts_expected << 16, 32'hFFFF_0000);
        field_expect(where, "UPDATE_COUNT", REG_UPDATE_COUNT, closing_expected);
    endtask

    // Case 17. Update 0 runs when UPDATE_EVERY changes from 64 to 4 eight samples before the end of
    // frame 67, so frame 67 triggers while the residue is rebuilt. BIST starts after its last
    // sample. The frame ended during the update, so its trigger is dropped and counted, BIST
    // aborts update 0, and no update starts after BIST.
    task automatic run_review_case17();
        string where;
        int    tag;
        where = "frame 67 ended in update 0, BIST after its last sample";
        counter_test_start();
        counter_write(REG_UPDATE_EVERY, 32'd64);
        offer_frame_end();
        while (frames < 64) offer_frame_end();
        repeat (4) @(negedge clk);
        field_expect({where, ", before"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h100, 32'h100);
        while (frames < 67) offer_frame_end();

        // The write is issued eight samples before the frame end and completes before it
        for (int i = 0; i < 72; i++) offer_sample(2'(i % 4), 5'(i / 4), 32'd0);
        tag = ahb_post(1, REG_UPDATE_EVERY, 32'd4);
        register_model[REG_UPDATE_EVERY[6:2]] = 32'd4;
        update_every = 4;
        for (int i = 72; i < 79; i++) offer_sample(2'(i % 4), 5'(i / 4), 32'd0);
        ahb_wait(tag);
        if (result_error[tag % RESULT_SLOTS]) fail($sformatf("%s: the UPDATE_EVERY write ended with ERROR", where));
        @(negedge clk);
        offer_frame_end();
        if (frames != 68 || triggers_dropped != 1) begin
            fail($sformatf("%s: %0d frames and %0d dropped triggers in the bench model, expected 68 and 1", where,
                           frames, triggers_dropped));
        end

        expected_words = 1;
        detections[0]  = 32'h9000_0000;
        masks[0]       = 32'h9FFF_FFFF;
        closing_expected++;
        aborts_expected++;
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        finish_bist(where);
        if (words_received != 1) fail($sformatf("%s: %0d closing records, expected 1", where, words_received));

        field_expect({where, ", after BIST"}, "TRIGGER_DROP_COUNT", REG_TRIGGER_DROP, triggers_dropped);
        field_expect({where, ", after BIST"}, "STATUS.TRIGGER_DROP", REG_STATUS, 32'h8, 32'h8);
        field_expect({where, ", after BIST"}, "BIST_STATUS aborts", REG_BIST_STATUS, aborts_expected << 16,
                     32'hFFFF_0000);
        field_expect({where, ", after BIST"}, "UPDATE_COUNT", REG_UPDATE_COUNT, closing_expected);
        repeat (500) @(negedge clk);
        field_expect({where, ", after BIST"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h0, 32'h100);
        if (words_received != 1) fail($sformatf("%s: %0d words after BIST, expected none", where, words_received - 1));
    endtask

    // First clk edge after the hclk edge that takes the address phase of a write to the address
    task automatic address_phase_edge(logic [12:0] address, output longint found);
        do @(posedge hclk);
        while (!(ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1
                 && ahb_hwrite === 1'b1 && ahb_haddr === address));
        @(posedge clk);
        @(negedge clk);
        found = cycle;
    endtask

    // Case 17 under a freeze. The trigger of frame 63 is pending with no update, and UPDATE_EVERY
    // goes from 64 to 4 eight samples before the end of frame 67, so frame 67 triggers late, behind
    // the residue rebuild. BIST starts after its last sample and the trigger arrives in entry step 1,
    // where it is dropped and counted. The pending trigger is cleared without a count and starts no
    // update, so the first update after BIST and the release is number 0.
    task automatic run_review_case17b();
        string  where;
        int     tag;
        longint written;
        longint frame_end;
        longint started;

        where = "frame 67 ended in a freeze with frame 63 pending, BIST after its last sample";
        counter_test_start();

        // bist_done must be high before, so that its fall marks the start edge
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        finish_bist("first BIST");

        // Trigger of frame 63 pending in the freeze, frames 64 to 66 without a trigger
        counter_write(REG_UPDATE_EVERY, 32'd64);
        offer_frame_end();
        while (frames < 63) offer_frame_end();
        set_freeze(1);
        offer_frame_end();
        while (frames < 67) offer_frame_end();
        repeat (8) @(negedge clk);
        field_expect({where, ", before"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h0, 32'h100);
        counters_expect({where, ", before"});
        status_expect({where, ", before"}, 32'h801, 3'b100, 32'h1FFF);

        // Frame 67, with the write issued eight samples before its end and complete before it
        for (int i = 0; i < 72; i++) offer_sample(2'(i % 4), 5'(i / 4), 32'd0);
        tag = ahb_post(1, REG_UPDATE_EVERY, 32'd4);
        register_model[REG_UPDATE_EVERY[6:2]] = 32'd4;
        update_every = 4;
        fork
            address_phase_edge(REG_UPDATE_EVERY, written);
            for (int i = 72; i < 79; i++) offer_sample(2'(i % 4), 5'(i / 4), 32'd0);
        join
        ahb_wait(tag);
        if (result_error[tag % RESULT_SLOTS]) fail($sformatf("%s: the UPDATE_EVERY write ended with ERROR", where));
        @(negedge clk);
        offer_frame_end();
        frame_end = cycle;
        raise_bist_start(cycle, started);
        if (frames != 68 || triggers_dropped != 1) begin
            fail($sformatf("%s: %0d frames and %0d dropped triggers in the bench model, expected 68 and 1", where,
                           frames, triggers_dropped));
        end

        // The rebuild alone keeps the trigger at least 34 edges behind the address phase of the write.
        // A later start could let it arrive before BIST as an ordinary drop, which misses the case.
        note($sformatf("%s: address phase at edge %0d, frame end at %0d, BIST start at %0d", where,
                       written, frame_end, started));
        if (started - written > 32) begin
            fail($sformatf("%s: BIST started %0d edges after the address phase of the UPDATE_EVERY write, so the trigger may come before it",
                           where, started - written));
        end

        finish_bist(where);
        if (words_received != 0) fail($sformatf("%s: %0d detection words, expected none", where, words_received));
        field_expect({where, ", after BIST"}, "TRIGGER_DROP_COUNT", REG_TRIGGER_DROP, triggers_dropped);
        field_expect({where, ", after BIST"}, "STATUS.TRIGGER_DROP", REG_STATUS, 32'h8, 32'h8);
        field_expect({where, ", after BIST"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h0, 32'h100);
        counters_expect({where, ", after BIST"});

        // The cleared trigger starts nothing at the release
        set_freeze(0);
        repeat (200) @(negedge clk);
        field_expect({where, ", after the release"}, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h0, 32'h100);
        if (words_received != 0) fail($sformatf("%s: %0d detection words after the release, expected none", where,
                                                words_received));

        // Next update, aborted by BIST for its closing record
        where = "first update after BIST";
        offer_frame_end();
        while (frames < 64) offer_frame_end();
        repeat (8) @(negedge clk);
        field_expect(where, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h100, 32'h100);
        expected_words = 1;
        detections[0]  = 32'h9000_0000;
        masks[0]       = 32'h9FFF_FFFF;
        closing_expected++;
        aborts_expected++;
        bist_start = 1'b1;
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
        finish_bist(where);
        if (words_received != 1) fail($sformatf("%s: %0d closing records, expected 1", where, words_received));
        counters_expect(where, -1);
    endtask

    // ========================================================================
    // Overrun repeated in a held update
    // ========================================================================

    // STATUS.OVERRUN, IRQ_STATUS.ERROR and irq, all at the given level
    task automatic overrun_flags_expect(string when, bit level);
        logic [31:0] status;
        logic [31:0] irq_status;
        reg_read(REG_STATUS, status);
        reg_read(REG_IRQ_STATUS, irq_status);
        if (status[STATUS_OVERRUN] !== level) begin
            fail($sformatf("STATUS.OVERRUN %b %s (STATUS %h), expected %b", status[STATUS_OVERRUN], when,
                           status, level));
        end
        if (irq_status[IRQ_ERROR] !== level) begin
            fail($sformatf("IRQ_STATUS.ERROR %b %s (IRQ_STATUS %h), expected %b", irq_status[IRQ_ERROR], when,
                           irq_status, level));
        end
        repeat (5) @(negedge hclk);
        if (irq !== level) fail($sformatf("irq %b %s with IRQ_ENABLE 0x4, expected %b", irq, when, level));
        @(negedge clk);
    endtask

    // Update 1 is held in the load of range bin 0, where window_next_bin is 0, so every history
    // write of a held frame overruns. The flags are cleared between two held frames, and the second
    // frame must set them again. Zero samples keep both updates free of detections and clamps.
    task automatic run_overrun_repeat();
        string where;
        int    reads;
        int    flagged;

        counter_test_start();
        counter_write(REG_BG_SHIFT, 32'h0);
        counter_write(REG_IRQ_ENABLE, 32'h4);
        expected_words = 2;
        detections[0]  = 32'h8000_0000;
        detections[1]  = 32'hC000_0001;
        masks[0]       = '1;
        masks[1]       = '1;
        flagged        = overrun_records;

        // Update 0 on a window of zero frames
        where = "after update 0";
        offer_frame_end();
        while (frames < 64) offer_zero_frame();
        closing_expected++;
        wait_words(1, 150_000);
        repeat (20) @(negedge clk);
        counters_expect(where);
        status_expect(where, 32'hA00, 3'b001, 32'h1FFF);
        irq_expect(where, 1'b0);

        // Update 1, frozen in the load of range bin 0
        // That load reads all 128 words of history0 with range bin 0, so fewer reads mean it has not ended.
        where = "in the hold";
        offer_zero_frame();
        reads = history_reads[0];
        repeat (110) @(negedge clk);
        set_freeze(1);
        field_expect(where, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h100, 32'h100);
        note($sformatf("%0d history0 reads of update 1 before the hold", history_reads[0] - reads));
        if (history_reads[0] - reads >= 128) begin
            fail($sformatf("%0d history0 reads before the hold took effect, expected fewer than the 128 of range bin 0",
                           history_reads[0] - reads));
        end

        // First held frame
        where = "after the first held frame";
        offer_zero_frame();
        repeat (4) @(negedge clk);
        overrun_flags_expect(where, 1'b1);
        counters_expect(where);
        status_expect(where, 32'hB0A, 3'b101, 32'h1FFF);

        // Acknowledge
        where = "after the acknowledge";
        counter_write(REG_STATUS, 32'h2);
        counter_write(REG_IRQ_STATUS, 32'h4);
        overrun_flags_expect(where, 1'b0);

        // Second held frame
        where = "after the second held frame";
        offer_zero_frame();
        repeat (4) @(negedge clk);
        overrun_flags_expect(where, 1'b1);
        field_expect(where, "STATUS.UPDATE_BUSY", REG_STATUS, 32'h100, 32'h100);
        counters_expect(where);

        // Release and closing record
        where = "after update 1";
        set_freeze(0);
        closing_expected++;
        finish_stream(150_000);
        if (overrun_records - flagged != 1) begin
            fail($sformatf("%0d closing records with the overrun flag, expected 1", overrun_records - flagged));
        end
        counters_expect(where);
        status_expect(where, 32'hA0A, 3'b101, 32'h1FFF);
        irq_expect(where, 1'b1);

        // Flags cleared
        where = "after the flags were cleared";
        counter_write(REG_STATUS, 32'h1F);
        counter_write(REG_IRQ_STATUS, 32'h7);
        status_expect(where, 32'hA00, 3'b000, 32'h1FFF);
        irq_expect(where, 1'b0);
    endtask

    // ========================================================================
    // Holds at the end of FFT loads
    // ========================================================================

    // Edges carry the cycle count that the falling edge after them sees. A load reads one history
    // word per slot, and a read after a full load or a long pause starts the next.
    localparam int LOAD_READS   = 64;
    localparam int UPDATE_LOADS = 40;
    localparam int LOAD_PAUSE   = 300;
    localparam int EDGE_RING    = 1024;

    bit      edges_watched   = 0;
    realtime clk_rise_time   = 0;
    realtime clk_step        = 0;
    realtime hclk_fall_time  = 0;
    realtime hclk_step       = 0;
    bit      edge_access [EDGE_RING];
    bit      edge_write  [EDGE_RING];
    realtime edge_time   [EDGE_RING];
    longint  load_read_edges [LOAD_READS];
    int      load_reads      = 0;
    int      loads_seen      = 0;
    longint  last_read_edge  = -1000;
    realtime latency_low     = 0;
    realtime latency_high    = 0;
    bit      latency_known   = 0;

    always @(posedge clk) begin
        if (clk_rise_time > 0) clk_step = $realtime - clk_rise_time;
        clk_rise_time = $realtime;
    end

    always @(negedge hclk) begin
        if (hclk_fall_time > 0) hclk_step = $realtime - hclk_fall_time;
        hclk_fall_time = $realtime;
    end

    always @(negedge clk) begin
        if (edges_watched) note_edge();
    end

    // Processing accesses and history writes of the last rising edge
    function automatic void note_edge();
        int slot;
        bit read;
        slot = int'(cycle % EDGE_RING);
        read = 0;
        edge_write[slot] = 0;
        for (int m = 0; m < 5; m++) begin
            if (last_read_time[m] == clk_rise_time) read = 1;
            if (last_write_time[m] == clk_rise_time) edge_write[slot] = 1;
        end
        edge_time[slot]   = clk_rise_time;
        edge_access[slot] = read || last_read_time[5] == clk_rise_time || last_write_time[5] == clk_rise_time
                            || last_read_time[7] == clk_rise_time || last_write_time[7] == clk_rise_time;

        if (read) begin
            if (load_reads >= LOAD_READS || cycle - last_read_edge > LOAD_PAUSE) begin
                loads_seen++;
                load_reads = 0;
            end
            if (load_reads < LOAD_READS) load_read_edges[load_reads] = cycle;
            load_reads++;
            last_read_edge = cycle;
        end
    endfunction

    function automatic bit accessed(longint number);
        return edge_access[int'(number % EDGE_RING)];
    endfunction

    // First edge at or after a time
    function automatic longint edge_from(realtime at);
        return cycle + longint'($ceil((at - clk_rise_time) / clk_step));
    endfunction

    // The delay from the falling hclk edge that drives a CTRL write to the first clk edge that the
    // write holds or runs is learnt from the holds seen so far. The first guess only has to place
    // the first hold where the SRAM accesses show its edges.
    function automatic longint effect_edge(realtime driven);
        if (!latency_known) return edge_from(driven + 12 * clk_step);
        return edge_from(driven + (latency_low + latency_high) / 2.0);
    endfunction

    function automatic void learn_latency(realtime driven, longint held);
        realtime low;
        realtime high;
        low  = edge_time[int'((held - 1) % EDGE_RING)] - driven;
        high = edge_time[int'(held % EDGE_RING)] - driven;
        if (latency_known && low < latency_high && high > latency_low) begin
            if (low > latency_low) latency_low = low;
            if (high < latency_high) latency_high = high;
        end else begin
            latency_low  = low;
            latency_high = high;
        end
        latency_known = 1;
    endfunction

    // The write is posted just after a falling hclk edge, so the master drives it on the next
    task automatic freeze_write(bit freeze, int falls, output realtime driven);
        logic [31:0] control;
        repeat (falls) @(negedge hclk);
        #1;
        driven  = hclk_fall_time + hclk_step;
        control = register_model[REG_CTRL[6:2]];
        control[CTRL_FREEZE] = freeze;
        reg_write(REG_CTRL, control);
    endtask

    // Falls to wait before the write whose effect edge comes nearest the target, or the first whose
    // effect edge lies an odd number of edges after the target
    function automatic int falls_for(longint target, bit odd_after);
        longint effect;
        longint distance;
        longint best_distance;
        int     best;
        best          = 1;
        best_distance = 1_000_000;
        for (int falls = 1; falls < 400; falls++) begin
            effect   = effect_edge(hclk_fall_time + (falls + 1) * hclk_step);
            distance = effect > target ? effect - target : target - effect;
            if (odd_after) begin
                if (effect > target && distance % 2 == 1) return falls;
            end else if (distance < best_distance) begin
                best          = falls;
                best_distance = distance;
            end
        end
        return best;
    endfunction

    // Holds aimed two edges past the SRAM access of one of the last two history reads of a load,
    // where no read follows two edges later. A read return that changes state on held edges hands
    // the FFT a stale word after such a hold when it has an odd number of held edges, and the
    // detections and the map then differ from the model.
    task automatic run_freeze_loads();
        longint      first;
        longint      target;
        longint      planned;
        longint      held;
        longint      length;
        longint      last_read [2];
        realtime     raised;
        realtime     released;
        string       unclear;
        int          offset [2];
        int          hits;
        int          last_hits;
        int          attempts;
        int          seen;
        int          pick;
        int          update;
        bit          valid;
        longint      start;

        start_run("workload");
        edges_watched = 1;
        start_feed();
        offset    = '{1_000_000, 1_000_000};
        hits      = 0;
        last_hits = 0;
        attempts  = 0;

        while (loads_seen < UPDATE_LOADS * expected_updates) begin
            seen  = loads_seen;
            start = cycle;
            while (loads_seen == seen && cycle - start < 100_000) @(negedge clk);
            if (loads_seen == seen) break;
            first  = load_read_edges[0];
            update = (loads_seen - 1) / UPDATE_LOADS;

            // Offsets of reads 63 and 64 from a load with no hold before them
            if (offset[1] == 1_000_000) begin
                while (load_reads < LOAD_READS && cycle - first < 1000) @(negedge clk);
                if (load_reads >= LOAD_READS) begin
                    offset[0] = int'(load_read_edges[LOAD_READS - 2] - first);
                    offset[1] = int'(load_read_edges[LOAD_READS - 1] - first);
                end
                continue;
            end

            // Raise
            pick   = attempts % 2;
            target = first + offset[pick] + 2;
            attempts++;
            @(negedge hclk);
            #1;
            freeze_write(1'b1, falls_for(target, 0), raised);
            planned = effect_edge(raised);

            // Release, after the monitors' hold check has armed
            repeat (5) @(negedge clk);
            @(negedge hclk);
            #1;
            freeze_write(1'b0, falls_for(planned, 1), released);
            repeat (24) @(negedge clk);

            // First edge of the hold and its length, from the SRAM accesses
            held = edge_from(raised);
            while (held < cycle - 4 && (accessed(held) || accessed(held + 1) || accessed(held + 2) || accessed(held + 3))) begin
                held++;
            end
            length = 0;
            while (held + length < cycle && !accessed(held + length)) length++;
            valid = held < cycle - 4 && held + length < cycle && accessed(held - 1) && accessed(held - 2)
                    && accessed(held - 3) && !edge_write[int'(held % EDGE_RING)];
            if (valid) learn_latency(raised, held);

            last_read[0] = load_read_edges[LOAD_READS - 2];
            last_read[1] = load_read_edges[LOAD_READS - 1];
            if (valid && load_reads >= LOAD_READS && length % 2 == 1
                && (held == last_read[0] + 2 || held == last_read[1] + 2)) begin
                hits++;
                if (update == expected_updates - 1) last_hits++;
            end
            if (load_reads >= LOAD_READS && held > last_read[1]) begin
                if (last_read[0] - first < offset[0]) offset[0] = int'(last_read[0] - first);
                if (last_read[1] - first < offset[1]) offset[1] = int'(last_read[1] - first);
            end
            unclear = valid ? "" : " (unclear)";
            note($sformatf("load %0d: aimed at edge %0d, held from edge %0d for %0d edges%s, reads 63 and 64 at edges %0d and %0d",
                           loads_seen, target - first, held - first, length, unclear, last_read[0] - first,
                           last_read[1] - first));
        end
        edges_watched = 0;
        note($sformatf("%0d holds, %0d of them started two edges past one of the last reads with odd lengths, %0d in the last update",
                       attempts, hits, last_hits));
        if (last_hits == 0) begin
            fail("no hold in the last update started two edges past one of the last reads of a load with an odd length");
        end

        wait_feed();
        finish_stream(150_000);
        compare_map();
        check_registers();
    endtask

`ifdef RSP_TB_HOLD_EDGES
    // ========================================================================
    // SRAM accesses in a processing hold
    // ========================================================================

    // Edges are counted from the hold request. The CTRL.FREEZE flop changes at edge -1, the request
    // at edge 0 and the replicas at edge 1, the last running edge. A read issued at edge t is the one
    // that the macro takes with men high at edge t, so a processing access may fall on macro edge 1
    // and none may fall on edge 2 or later. At the release the replicas rise at edge 1', and the
    // macros may see processing again from edge 2'. Release edges carry a prime.
    // No port shows the edge at which a bridge write lands, so the test reads the CTRL.FREEZE flop
    // inside the design. The sign-off bench also runs on the netlist, so the test is built only with
    // +define+RSP_TB_HOLD_EDGES.

    localparam int FIRST_HELD_EDGE = 2;
    localparam int HISTORY_READ    = 0;
    localparam int WORKSPACE       = 1;
    localparam int MAP_WRITE       = 2;

    string   kind_names [3]  = '{"history read", "workspace access", "map write"};
    string   macro_names [8] = '{"history0", "history1", "history2", "history3", "history4",
                                 "workspace", "background", "power_map"};
    int      holds_caught [3] = '{default: 0};
    longint  latency_sum      = 0;
    int      latency_count    = 0;

    function automatic int access_kind(access_t access);
        if (access.macro <= 4 && access.read) return HISTORY_READ;
        if (access.macro == 5) return WORKSPACE;
        if (access.macro == 7 && access.write) return MAP_WRITE;
        return -1;
    endfunction

    // History writes and the background belong to ingest, and power-map reads above the processing
    // words are the test's own AHB reads
    function automatic bit processing_access(access_t access);
        if (access.macro <= 4) return access.read;
        if (access.macro == 5) return 1;
        if (access.macro == 7) return !(access.read && !access.write && access.address >= MAP_WORDS);
        return 0;
    endfunction

    function automatic longint edges_between(realtime from, realtime to);
        return longint'($floor((to - from) / clock_period_ns + 0.5));
    endfunction

    // One hold raised after the delay and kept for the length in cycles, with an AHB read of a map
    // word that processing never uses
    task automatic hold_once(int number, string what, int delay, int length);
        logic [31:0] control;
        realtime     posted;
        realtime     raised;
        realtime     released;
        int          tags [2];
        int          word;
        int          raise_edge;
        int          release_edge;
        int          kind;
        int          at_first;
        int          later;
        int          served;
        int          last_before [3];
        int          first_after [3];
        longint      latency;
        string       first_bad;
        string       operation;
        string       summary;

        repeat (delay) @(negedge clk);
        access_log.delete();
        posted  = $realtime;
        control = register_model[REG_CTRL[6:2]];
        control[CTRL_FREEZE] = 1'b1;
        fork
            reg_write(REG_CTRL, control);
            begin
                @(posedge dut.freeze);
                raised = $realtime;
            end
        join
        latency = edges_between(posted, raised - clock_period_ns / 2.0) + 1;
        latency_sum += latency;
        latency_count++;

        word    = MAP_WORDS + number;
        tags[0] = ahb_post(0, MAP_BASE + 13'(8 * word), 32'd0);
        tags[1] = ahb_post(0, MAP_BASE + 13'(8 * word + 4), 32'd0, 3'b010, 0, 1);
        ahb_wait(tags[0]);
        ahb_wait(tags[1]);
        if (result_error[tags[0] % RESULT_SLOTS] || result_error[tags[1] % RESULT_SLOTS]) begin
            fail($sformatf("hold %0d (%s): map read of word %0d ended with ERROR", number, what, word));
        end
        while ($realtime < raised + length * clock_period_ns) @(negedge clk);

        control[CTRL_FREEZE] = 1'b0;
        fork
            reg_write(REG_CTRL, control);
            begin
                @(negedge dut.freeze);
                released = $realtime;
            end
        join
        repeat (12) @(negedge clk);

        // Accesses before, inside and after the held window
        at_first  = 0;
        later     = 0;
        served    = 0;
        first_bad = "";
        foreach (last_before[k]) last_before[k] = -1_000_000;
        foreach (first_after[k]) first_after[k] = 1_000_000;
        foreach (access_log[i]) begin
            raise_edge   = int'(edges_between(raised, access_log[i].at)) - 1;
            release_edge = int'(edges_between(released, access_log[i].at)) - 1;
            kind         = access_kind(access_log[i]);
            if (raise_edge >= FIRST_HELD_EDGE && release_edge < FIRST_HELD_EDGE) begin
                if (access_log[i].macro == 7 && access_log[i].read && access_log[i].address == word) served++;
                if (processing_access(access_log[i])) begin
                    if (raise_edge == FIRST_HELD_EDGE) at_first++;
                    else later++;
                    if (first_bad == "") begin
                        operation = "read";
                        if (access_log[i].write) operation = "write";
                        first_bad = $sformatf("%s %s at address %0d on edge %0d",
                                              macro_names[access_log[i].macro], operation,
                                              access_log[i].address, raise_edge);
                    end
                end
            end else if (raise_edge < FIRST_HELD_EDGE) begin
                if (kind >= 0) last_before[kind] = raise_edge;
            end else if (kind >= 0 && first_after[kind] == 1_000_000) begin
                first_after[kind] = release_edge;
            end
        end

        // A kind is caught held when it is due again within four edges of the release
        summary = "";
        for (int k = 0; k < 3; k++) begin
            if (first_after[k] - FIRST_HELD_EDGE < 4) holds_caught[k]++;
            summary = {summary, $sformatf(", %s last at edge %0d, again at edge %0d'", kind_names[k],
                                          last_before[k], first_after[k])};
        end
        note($sformatf("hold %0d (%s): FREEZE %0d edges after the post, %0d edges held%s", number, what,
                       latency, edges_between(raised, released), summary));

        if (at_first + later > 0) begin
            fail($sformatf("hold %0d (%s): %0d processing SRAM accesses on edge %0d and %0d from edge %0d to edge %0d', first %s",
                           number, what, at_first, FIRST_HELD_EDGE, later, FIRST_HELD_EDGE + 1, FIRST_HELD_EDGE - 1,
                           first_bad));
        end
        if (served == 0) fail($sformatf("hold %0d (%s): the AHB read of map word %0d was not served in the hold",
                                         number, what, word));
    endtask

    function automatic realtime latest_history_read();
        realtime last;
        last = 0;
        for (int b = 0; b < 5; b++) if (last_read_time[b] > last) last = last_read_time[b];
        return last;
    endfunction

    // Next history read after a pause of at least the given cycles
    task automatic wait_history_burst(int pause);
        realtime previous;
        realtime last;
        previous = latest_history_read();
        forever begin
            @(negedge clk);
            last = latest_history_read();
            if (last != previous) begin
                if (last - previous >= pause * clock_period_ns) break;
                previous = last;
            end
        end
    endtask

    // Workspace in use with no history read for the given cycles, which is a butterfly stage
    task automatic wait_butterflies(int pause);
        realtime recent;
        forever begin
            @(negedge clk);
            recent = $realtime - 2 * clock_period_ns;
            if ((last_read_time[5] > recent || last_write_time[5] > recent)
                && latest_history_read() < $realtime - pause * clock_period_ns) break;
        end
    endtask

    // Lower word of the next map pair, as a time
    task automatic wait_map_pair(output realtime at);
        realtime seen;
        seen = last_write_time[7];
        while (last_write_time[7] == seen || last_write_time[7] - seen < 10 * clock_period_ns) @(negedge clk);
        at = last_write_time[7];
    endtask

    // Holds in FFT loads, in butterfly stages and at map writes. The map holds aim the FREEZE edge a few
    // edges before the next pair, from the pair interval and the mean write latency so far.
    task automatic run_hold_sram_reads();
        realtime first_pair;
        realtime second_pair;
        realtime aim;
        int      number;

        start_run("workload");
        ready_mode    = READY_RANDOM;
        access_log_on = 1;
        start_feed();
        while (triggers == 0) @(negedge clk);
        number = 0;

        wait_history_burst(30);
        hold_once(++number, "FFT load from history", 0, 300);
        wait_history_burst(30);
        hold_once(++number, "FFT load from history", 40, 340);
        wait_butterflies(30);
        hold_once(++number, "FFT butterflies", 0, 260);
        wait_butterflies(30);
        hold_once(++number, "FFT butterflies", 100, 380);

        for (int j = 0; j < 4; j++) begin
            wait_map_pair(first_pair);
            wait_map_pair(second_pair);
            aim = 2 * second_pair - first_pair - (4 + j + real'(latency_sum) / latency_count) * clock_period_ns;
            note($sformatf("map pairs %0d cycles apart", edges_between(first_pair, second_pair)));
            hold_once(++number, $sformatf("map write, FREEZE aimed %0d edges ahead", 4 + j),
                      int'(edges_between($realtime, aim)), 300 + 20 * j);
        end
        access_log_on = 0;
        access_log.delete();

        for (int k = 0; k < 3; k++) begin
            if (holds_caught[k] == 0) fail($sformatf("no hold caught a %s in flight", kind_names[k]));
        end
        note($sformatf("holds caught in flight: %0d history reads, %0d workspace accesses, %0d map writes",
                       holds_caught[HISTORY_READ], holds_caught[WORKSPACE], holds_caught[MAP_WRITE]));

        wait_feed();
        finish_stream(150_000);
        compare_map();
        check_registers();
    endtask
`endif

`ifdef RSP_TB_SCAN_STATE
    // Design review case 13. A scan load can leave the power-map port flags power_map_ren and
    // port_ahb_read set with power_map_men clear. Both hold one-cycle pulses, so their gate is open
    // while they are set and they clear on the next clk edge, and map_rd_done pulses at most once.
    // The case reaches inside the design, which the sign-off bench may not, so it is built only with
    // +define+RSP_TB_SCAN_STATE and run as +test=scan_state.
    task automatic run_scan_state();
        int run;
        int longest;
        counter_test_start();
        repeat (100) @(negedge clk);
        dut.map.power_map_men = 1'b0;
        dut.map.power_map_ren = 1'b1;
        dut.map.port_ahb_read = 1'b1;
        #0.1;
        if (dut.map.power_map_men !== 1'b0 || dut.map.power_map_ren !== 1'b1 || dut.map.port_ahb_read !== 1'b1) begin
            fail("the scan-load state could not be set");
        end
        @(negedge clk);
        if (dut.map.power_map_ren !== 1'b0 || dut.map.port_ahb_read !== 1'b0) begin
            fail($sformatf("power_map_ren %b and port_ahb_read %b one clk edge after a scan load set them with power_map_men clear, expected 0 and 0",
                           dut.map.power_map_ren, dut.map.port_ahb_read));
        end
        run     = 0;
        longest = 0;
        repeat (16) begin
            run = dut.map.map_rd_done === 1'b1 ? run + 1 : 0;
            if (run > longest) longest = run;
            @(negedge clk);
        end
        if (longest > 1 || dut.map.map_rd_done !== 1'b0) begin
            fail($sformatf("map_rd_done held at 1 for %0d clk edges after the scan load, now %b, expected one pulse at most",
                           longest, dut.map.map_rd_done));
        end
    endtask
`endif

    // ========================================================================
    // Main
    // ========================================================================

    string test_list = "";

    initial begin
        real period;
        int  seed;
        int  first;

        rst_n         = 1'b1;
        hresetn       = 1'b1;
        cir_valid     = 1'b0;
        cir_data      = 32'd0;
        cir_ant       = 2'd0;
        cir_bin       = 5'd0;
        det_ready     = 1'b0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        bist_start    = 1'b0;
        ahb_hwdata    = 32'd0;
        drive_idle();
        ahb_hsel      = 1'b0;
        cycle         = 0;
        errors        = 0;
        ready_mode    = READY_ALWAYS;
        reset_register_model();

        if ($value$plusargs("period_ns=%f", period)) clock_period_ns = period;
        clock_period = clock_period_ns;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
        void'($value$plusargs("error_limit=%d", error_limit));
        first = 0;

        // A run may name several tests, separated by commas, which run in turn
        for (int i = 0; i <= test_list.len(); i++) begin
            if (i < test_list.len() && test_list[i] != ",") continue;
            test_name = test_list.substr(first, i - 1);
            first     = i + 1;
            run_test();
        end

        if (macro_rule_errors + hold_errors + map_write_errors + load_order_errors > 0) begin
            fail("SRAM monitor errors");
        end
        finish_run();
    end

    task automatic run_test();
        case (test_name)
            "workload":       run_workload();
            "idle":           run_idle();
            "backpressure":   run_backpressure();
            "freeze_map":     run_freeze_map();
            "freeze_loads":   run_freeze_loads();
            "ahb":            run_ahb();
            "resets":         run_resets();
            "framing":        run_framing();
            "overrun":        run_overrun();
            "overrun_repeat": run_overrun_repeat();
            "zero_loading":   run_zero_loading();
            "bist":           run_bist_case();
            "bist_fault":     run_bist_fault();
            "bist_after_detections": run_bist_after_detections();
            "settings":       run_settings();
            "hold_counters":  run_hold_counters();
            "bist_counters":  run_bist_counters();
            "reset_counters": run_reset_counters();
            "review_case16":  run_review_case16();
            "review_case17":  run_review_case17();
            "review_case17b": run_review_case17b();
`ifdef RSP_TB_HOLD_EDGES
            "hold_sram_reads": run_hold_sram_reads();
`endif
`ifdef RSP_TB_SCAN_STATE
            "scan_state":     run_scan_state();
`endif
            default:          fail($sformatf("unknown test %s", test_name));
        endcase
    endtask

endmodule
