// ============================================================================
// rsp_tb_pkg.sv : Register map and macro probes of the testbench
// ============================================================================

package rsp_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [12:0] REG_ID             = 13'h000;
    localparam logic [12:0] REG_CTRL           = 13'h004;
    localparam logic [12:0] REG_STATUS         = 13'h008;
    localparam logic [12:0] REG_IRQ_STATUS     = 13'h00C;
    localparam logic [12:0] REG_IRQ_ENABLE     = 13'h010;
    localparam logic [12:0] REG_UPDATE_EVERY   = 13'h014;
    localparam logic [12:0] REG_BG_SHIFT       = 13'h018;
    localparam logic [12:0] REG_BREATH_WIDTH   = 13'h01C;
    localparam logic [12:0] REG_LOADING        = 13'h020;
    localparam logic [12:0] REG_MOTION_BINS0   = 13'h024;
    localparam logic [12:0] REG_MOTION_BINS1   = 13'h028;
    localparam logic [12:0] REG_CFAR_CTRL      = 13'h02C;
    localparam logic [12:0] REG_CFAR_OFFSET    = 13'h030;
    localparam logic [12:0] REG_FRAME_COUNT    = 13'h034;
    localparam logic [12:0] REG_UPDATE_COUNT   = 13'h038;
    localparam logic [12:0] REG_TAG_DROP       = 13'h03C;
    localparam logic [12:0] REG_FRAME_ERROR    = 13'h040;
    localparam logic [12:0] REG_PIVOT_CLAMP    = 13'h044;
    localparam logic [12:0] REG_TRIGGER_DROP   = 13'h048;
    localparam logic [12:0] REG_BIST_STATUS    = 13'h04C;
    localparam logic [12:0] MAP_BASE           = 13'h1000;

    localparam logic [31:0] ID_VALUE           = 32'h5253_0100;

    localparam int          CTRL_ENABLE        = 0;
    localparam int          CTRL_FREEZE        = 1;

    localparam int          STATUS_FRAME_ERROR = 0;
    localparam int          STATUS_OVERRUN     = 1;
    localparam int          STATUS_PIVOT_CLAMP = 2;
    localparam int          STATUS_TRIGGER_DROP = 3;
    localparam int          STATUS_TAG_DROP    = 4;
    localparam int          STATUS_UPDATE_BUSY = 8;
    localparam int          STATUS_MAP_VALID   = 9;
    localparam int          STATUS_BIST_BUSY   = 10;
    localparam int          STATUS_ALIGNED     = 11;
    localparam int          STATUS_CLEARING    = 12;

    localparam int          IRQ_UPDATE_DONE    = 0;
    localparam int          IRQ_DETECTION      = 1;
    localparam int          IRQ_ERROR          = 2;

    localparam int          MAP_WORDS          = 360;
    localparam int          MAP_PAIRS          = 180;

    // Reset value of each word address below 0x050
    function automatic logic [31:0] reset_value(logic [12:0] address);
        case (address)
            REG_ID:           return ID_VALUE;
            REG_UPDATE_EVERY: return 32'h0000_0001;
            REG_BG_SHIFT:     return 32'h0000_0004;
            REG_BREATH_WIDTH: return 32'h0000_0002;
            REG_LOADING:      return 32'h0000_0100;
            REG_MOTION_BINS0: return 32'h100C_0804;
            REG_MOTION_BINS1: return 32'h3C38_3430;
            REG_CFAR_CTRL:    return 32'h0000_0401;
            REG_CFAR_OFFSET:  return 32'h0000_0C00;
            default:          return 32'h0000_0000;
        endcase
    endfunction

    function automatic bit is_setting(logic [12:0] address);
        return address inside {REG_CTRL, REG_IRQ_ENABLE, REG_UPDATE_EVERY, REG_BG_SHIFT,
                               REG_BREATH_WIDTH, REG_LOADING, REG_MOTION_BINS0,
                               REG_MOTION_BINS1, REG_CFAR_CTRL, REG_CFAR_OFFSET};
    endfunction

    // Value a read/write register holds after a write of data
    function automatic logic [31:0] stored_value(logic [12:0] address, logic [31:0] data);
        logic [31:0] value;
        logic [3:0]  train;
        case (address)
            REG_CTRL:         value = data & 32'h3;
            REG_IRQ_ENABLE:   value = data & 32'h7;
            REG_UPDATE_EVERY: begin
                value = data & 32'h7F;
                if (value == 0) value = 1;
                if (value > 64) value = 64;
            end
            REG_BG_SHIFT:     value = data & 32'hF;
            REG_BREATH_WIDTH: begin
                value = data & 32'h3;
                if (value == 0) value = 1;
            end
            REG_LOADING:      value = data & 32'hFF_FFFF;
            REG_MOTION_BINS0: value = data & 32'h3F3F_3F3F;
            REG_MOTION_BINS1: value = data & 32'h3F3F_3F3F;
            REG_CFAR_CTRL: begin
                train = data[11:8];
                if (train == 0) train = 1;
                if (train > 8) train = 8;
                value = {20'd0, train, 6'd0, data[1:0]};
            end
            REG_CFAR_OFFSET:  value = data & 32'hFFFF;
            default:          value = reset_value(address);
        endcase
        return value;
    endfunction

    // ========================================================================
    // Macro probes
    // ========================================================================

    realtime     clock_period   = 8.5106;
    bit          monitors_armed = 0;

    int          macro_rule_errors       = 0;
    int          bist_enable_changes [8] = '{default: 0};
    int          bist_enable_checked     = 0;

    bit          processing_stopped = 0;
    int          hold_errors        = 0;
    int          map_write_errors   = 0;
    int          load_order_errors  = 0;

    realtime     trigger_time          = 0;
    bit          update_open           = 0;
    realtime     update_trigger_time   = 0;
    int          updates_written       = 0;
    int          pairs_written         = 0;
    int          last_pair             = 0;
    realtime     last_pair_time        = 0;
    realtime     longest_cell_interval = 0;
    realtime     longest_update        = 0;
    realtime     update_written_time   = 0;
    bit [MAP_WORDS-1:0] words_written  = '0;

    realtime     last_processing_access_time = 0;
    int          history_reads [5]           = '{default: 0};
    int          loading_range_bin           = -1;

    // Every functional access with its time, for the hold tests
    typedef struct {
        realtime at;
        int      macro;
        bit      write;
        bit      read;
        int      address;
    } access_t;

    bit          access_log_on       = 0;
    access_t     access_log [$];
    realtime     last_read_time  [8] = '{default: 0};
    realtime     last_write_time [8] = '{default: 0};

    // Stuck cell that the macro models apply to every read, off while fault_macro is -1
    int          fault_macro   = -1;
    int          fault_address = 0;
    int          fault_bit     = 0;
    bit          fault_value   = 0;

    function automatic int macro_index(string path);
        string names [8] = '{"history0", "history1", "history2", "history3", "history4",
                             "workspace", "background", "power_map"};
        for (int m = 0; m < 8; m++) begin
            for (int i = 0; i + names[m].len() <= path.len(); i++) begin
                if (path.substr(i, i + names[m].len() - 1) == names[m]) return m;
            end
        end
        return -1;
    endfunction

    // Functional write into the power map: follows the update from its first pair to its last
    function automatic void note_map_write(realtime now, int address);
        int pair;
        pair = address / 2;
        if (address >= MAP_WORDS) begin
            map_write_errors++;
            $display("BENCH FAIL power map written at address %0d", address);
            return;
        end

        if (!update_open && pair == 0) begin
            update_open         = 1;
            update_trigger_time = trigger_time;
            words_written       = '0;
            pairs_written       = 0;
            last_pair           = -1;
        end
        if (!update_open) begin
            map_write_errors++;
            $display("BENCH FAIL power map word %0d written outside an update", address);
            return;
        end

        if (words_written[address]) begin
            map_write_errors++;
            $display("BENCH FAIL power map word %0d written twice in one update", address);
        end
        words_written[address] = 1;

        if (pair != last_pair) begin
            if (last_pair >= 0 && now - last_pair_time > longest_cell_interval) begin
                longest_cell_interval = now - last_pair_time;
            end
            last_pair      = pair;
            last_pair_time = now;
            pairs_written++;
        end

        if (&words_written) begin
            update_open         = 0;
            update_written_time = now;
            updates_written++;
            if (now - update_trigger_time > longest_update) begin
                longest_update = now - update_trigger_time;
            end
        end
    endfunction

    function automatic logic [63:0] stuck_word(int macro, int address, logic [63:0] word);
        if (macro == fault_macro && address == fault_address) word[fault_bit] = fault_value;
        return word;
    endfunction

    // An update stopped by BIST or a core reset leaves its map half written
    function automatic void abandon_update();
        update_open = 0;
    endfunction

    function automatic void log_access(realtime now, int macro, bit write, bit read, int address);
        if (read) last_read_time[macro] = now;
        if (write) last_write_time[macro] = now;
        if (access_log_on) access_log.push_back('{now, macro, write, read, address});
    endfunction

    // Any functional access of a processing SRAM while the bench holds processing
    function automatic void note_access(realtime now, int macro, bit write, bit read);
        if (macro != 6 && !(macro <= 4 && write && !read)) last_processing_access_time = now;
        if (macro <= 4 && read) history_reads[macro]++;
        if (!processing_stopped) return;
        if (macro == 5 || (macro <= 4 && read) || (macro == 7 && write)) begin
            hold_errors++;
            if (hold_errors <= 5) begin
                $display("BENCH FAIL macro %0d accessed (write %0d read %0d) during a hold at %0t",
                         macro, write, read, now);
            end
        end
    endfunction

    // FFT load order
    // An update reads range bin r from bank r/4, address bits [8:7] holding r mod 4, and loads range
    // bins 0 to 19 in order. A read keeps the range bin of the last one, takes the next, or starts
    // again at 0, because BIST or a core reset can stop an update part way.
    function automatic void note_history_read(realtime now, int macro, int address);
        int range_bin;
        range_bin = 4 * macro + (address >> 7) % 4;
        if (loading_range_bin >= 0 && range_bin != 0 && range_bin != loading_range_bin &&
            range_bin != loading_range_bin + 1) begin
            load_order_errors++;
            if (load_order_errors <= 5) begin
                $display("BENCH FAIL history%0d read at address %0d (range bin %0d) after a read of range bin %0d at %0t",
                         macro, address, range_bin, loading_range_bin, now);
            end
        end
        loading_range_bin = range_bin;
    endfunction

endpackage
