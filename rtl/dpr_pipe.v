// ============================================================================
// dpr_pipe.v   Deparser partition for one egress pipe
// ============================================================================

module dpr_pipe #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    // PHV link
    input  wire         phv_valid,
    output wire         phv_ready,
    input  wire         phv_last,
    input  wire [511:0] phv_data,
    input  wire [31:0]  phv_hv,
    input  wire [5:0]   phv_tenant,
    input  wire [15:0]  phv_tag,

    // Burst link
    output wire         bo_valid,
    output wire         bo_last,
    output wire [6:0]   bo_bytes,
    output wire [15:0]  bo_tag,
    output wire [511:0] bo_data,
    output wire         bo_up,
    input  wire         bo_credit,

    // Configuration port
    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    input  wire [10:0]  cfg_req_addr,
    input  wire [31:0]  cfg_req_wdata,
    output wire         cfg_rsp_valid,
    output wire [31:0]  cfg_rsp_rdata,
    output wire         cfg_rsp_err
);

    // Scan chains are stitched in the layout
    assign scan_out = 4'b0000;

endmodule
