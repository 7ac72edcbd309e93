// ============================================================================
// rsp_ahb_slave.sv : AHB-Lite slave for the register and map window
// ============================================================================

module rsp_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hwdata,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // Bridge, address and write flag held here for the whole transfer
    output logic        bus_request,
    output logic        bus_write,
    output logic [12:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic        bus_error,
    input  logic [31:0] bus_rdata
);

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        SEND  = 2'd1,
        WAIT  = 2'd2,
        ERROR = 2'd3
    } state_t;

    localparam logic [2:0] SIZE_WORD = 3'd2;

    state_t state;
    logic   selected;

    // ========================================================================
    // Address phase
    // ========================================================================

    // NONSEQ and SEQ only, IDLE and BUSY get OKAY without a wait state
    assign selected = ahb_hsel & ahb_hready & ahb_htrans[1];

    always_ff @(posedge hclk) begin
        if ((state == IDLE) & selected) begin
            bus_addr  <= ahb_haddr;
            bus_write <= ahb_hwrite;
        end
    end

    // ========================================================================
    // Data phase
    // ========================================================================

    // The request leaves at the end of the first data cycle, when write data is valid
    assign bus_request = state == SEND;
    assign bus_wdata   = ahb_hwdata;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            ahb_hrdata    <= '0;
        end else begin
            case (state)
                IDLE: begin
                    ahb_hresp <= 1'b0;
                    if (selected & (ahb_hsize != SIZE_WORD)) begin
                        state         <= ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (selected) begin
                        state         <= SEND;
                        ahb_hreadyout <= 1'b0;
                    end
                end

                SEND: begin
                    state <= WAIT;
                end

                WAIT: begin
                    if (bus_done & bus_error) begin
                        state     <= ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (bus_done) begin
                        state         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                        if (!bus_write) begin
                            ahb_hrdata <= bus_rdata;
                        end
                    end
                end

                // Second cycle of the two-cycle error response
                ERROR: begin
                    state         <= IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

endmodule
