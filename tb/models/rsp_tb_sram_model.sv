// ============================================================================
// rsp_tb_sram_model.sv : Behaviour of the single-port BIST SRAM macros
// ============================================================================

module rsp_tb_sram_model
    import rsp_tb_pkg::*;
#(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS    = 64
) (
    input  logic                    clock,
    input  logic                    memory_enable,
    input  logic                    write_enable,
    input  logic                    read_enable,
    input  logic [ADDRESS_BITS-1:0] address,
    input  logic [DATA_BITS-1:0]    write_data,
    input  logic [DATA_BITS-1:0]    bit_mask,
    output logic [DATA_BITS-1:0]    read_data,
    input  logic                    bist_clock,
    input  logic                    bist_enable,
    input  logic                    bist_memory_enable,
    input  logic                    bist_write_enable,
    input  logic                    bist_read_enable,
    input  logic [ADDRESS_BITS-1:0] bist_address,
    input  logic [DATA_BITS-1:0]    bist_write_data,
    input  logic [DATA_BITS-1:0]    bist_bit_mask
);

    logic [DATA_BITS-1:0]    memory [2**ADDRESS_BITS];
    logic                    port_clock;
    logic                    port_enable;
    logic                    port_write;
    logic                    port_read;
    logic [ADDRESS_BITS-1:0] port_address;
    logic [DATA_BITS-1:0]    port_data;
    logic [DATA_BITS-1:0]    port_mask;
    logic [DATA_BITS-1:0]    merged;
    int                      macro = -1;

    // BIST port selection
    assign port_clock   = bist_enable ? bist_clock         : clock;
    assign port_enable  = bist_enable ? bist_memory_enable : memory_enable;
    assign port_write   = bist_enable ? bist_write_enable  : write_enable;
    assign port_read    = bist_enable ? bist_read_enable   : read_enable;
    assign port_address = bist_enable ? bist_address       : address;
    assign port_data    = bist_enable ? bist_write_data    : write_data;
    assign port_mask    = bist_enable ? bist_bit_mask      : bit_mask;

    assign merged = (memory[port_address] & ~port_mask) | (port_data & port_mask);

    initial macro = macro_index($sformatf("%m"));

    // A write with the read enable also high returns the merged word
    always @(posedge port_clock) begin
        if (port_enable && port_write) begin
            memory[port_address] <= merged;
            if (port_read) read_data <= DATA_BITS'(stuck_word(macro, int'(port_address), 64'(merged)));
        end else if (port_enable && port_read) begin
            read_data <= DATA_BITS'(stuck_word(macro, int'(port_address), 64'(memory[port_address])));
        end
    end

    // Datasheet rule and probes
    rsp_tb_macro_monitor monitor (
        .clock         (clock),
        .core_clock    (bist_clock),
        .memory_enable (memory_enable),
        .write_enable  (write_enable),
        .read_enable   (read_enable),
        .address       (9'(address)),
        .bist_enable   (bist_enable)
    );

endmodule
