// ============================================================================
// rsp_hold.sv : Processing hold request and per-region run flops
// ============================================================================

module rsp_hold #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             freeze,
    input  logic [2:0]       queue_free,
    input  logic             abort,

    output logic             run_next,
    output logic             run_fft,
    output logic             run_covariance,
    output logic             run_ldl,
    output logic [LANES-1:0] run_lane,
    output logic             run_map,
    output logic             run_cfar
);

    logic             hold_request;
    logic             keep_next;
    logic             keep_fft;
    logic             keep_covariance;
    logic             keep_ldl;
    logic [LANES-1:0] keep_lane;
    logic             keep_map;
    logic             keep_cfar;

    // ========================================================================
    // Request
    // ========================================================================

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hold_request <= 1'b0;
        end else begin
            hold_request <= freeze | (queue_free <= 3'd2);
        end
    end

    // The BIST abort releases the hold, so that held units can clock themselves back to idle
    assign keep_next = ~hold_request | abort;

    // ========================================================================
    // Replicas
    // ========================================================================

    // Each replica is its own kept process so that synthesis does not merge the identical
    // flops, which are placed beside their loads.
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            keep_fft <= 1'b1;
        end else begin
            keep_fft <= keep_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            keep_covariance <= 1'b1;
        end else begin
            keep_covariance <= keep_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            keep_ldl <= 1'b1;
        end else begin
            keep_ldl <= keep_next;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        (* keep *)
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                keep_lane[l] <= 1'b1;
            end else begin
                keep_lane[l] <= keep_next;
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            keep_map <= 1'b1;
        end else begin
            keep_map <= keep_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            keep_cfar <= 1'b1;
        end else begin
            keep_cfar <= keep_next;
        end
    end

    assign run_next       = keep_next;
    assign run_fft        = keep_fft;
    assign run_covariance = keep_covariance;
    assign run_ldl        = keep_ldl;
    assign run_lane       = keep_lane;
    assign run_map        = keep_map;
    assign run_cfar       = keep_cfar;

endmodule
