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

    wire               sideband_write_enable;
    wire [5:0]         sideband_write_address;
    wire [63:0]        sideband_write_data;
    wire               phv_stored;
    wire               beat_discard_event;
    wire               burst_sent_event;

    wire               slot_release;
    wire               issue_valid;
    wire [5:0]         issue_slot;
    wire [7*LANES-1:0] issue_source;
    wire [LANES-1:0]   issue_lane_valid;
    wire [5:0]         issue_count;
    wire [5:0]         issue_fill;
    wire               issue_first;
    wire               issue_last;
    wire [15:0]        issue_tag;

    // Scan chains are stitched in the layout
    assign scan_out = 4'b0000;

    // Store, crossbar and burst output
    dpr_datapath #(
        .LANES (LANES)
    ) u_datapath (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .phv_valid              (phv_valid),
        .phv_ready              (phv_ready),
        .phv_last               (phv_last),
        .phv_data               (phv_data),
        .phv_hv                 (phv_hv),
        .phv_tenant             (phv_tenant),
        .phv_tag                (phv_tag),
        .bo_valid               (bo_valid),
        .bo_last                (bo_last),
        .bo_bytes               (bo_bytes),
        .bo_tag                 (bo_tag),
        .bo_data                (bo_data),
        .sideband_write_enable  (sideband_write_enable),
        .sideband_write_address (sideband_write_address),
        .sideband_write_data    (sideband_write_data),
        .phv_stored             (phv_stored),
        .beat_discard_event     (beat_discard_event),
        .burst_sent_event       (burst_sent_event),
        .slot_release           (slot_release),
        .issue_valid            (issue_valid),
        .issue_slot             (issue_slot),
        .issue_source           (issue_source),
        .issue_count            (issue_count),
        .issue_fill             (issue_fill),
        .issue_last             (issue_last),
        .issue_tag              (issue_tag)
    );

    // Graph walk, beat planning, credits and configuration
    dpr_walker #(
        .LANES (LANES)
    ) u_walker (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .sideband_write_enable  (sideband_write_enable),
        .sideband_write_address (sideband_write_address),
        .sideband_write_data    (sideband_write_data),
        .phv_stored             (phv_stored),
        .beat_discard_event     (beat_discard_event),
        .burst_sent_event       (burst_sent_event),
        .slot_release           (slot_release),
        .issue_valid            (issue_valid),
        .issue_slot             (issue_slot),
        .issue_source           (issue_source),
        .issue_lane_valid       (issue_lane_valid),
        .issue_count            (issue_count),
        .issue_fill             (issue_fill),
        .issue_first            (issue_first),
        .issue_last             (issue_last),
        .issue_tag              (issue_tag),
        .bo_up                  (bo_up),
        .bo_credit              (bo_credit),
        .cfg_req_valid          (cfg_req_valid),
        .cfg_req_write          (cfg_req_write),
        .cfg_req_addr           (cfg_req_addr),
        .cfg_req_wdata          (cfg_req_wdata),
        .cfg_rsp_valid          (cfg_rsp_valid),
        .cfg_rsp_rdata          (cfg_rsp_rdata),
        .cfg_rsp_err            (cfg_rsp_err)
    );

endmodule
