// ============================================================================
// dpr_walker.v   Emit-graph walker and beat planner
// ============================================================================

module dpr_walker #(
    parameter LANES = 32
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,

    // From the datapath
    input  wire                 sideband_write_enable,
    input  wire [5:0]           sideband_write_address,
    input  wire [63:0]          sideband_write_data,
    input  wire                 phv_stored,
    input  wire                 beat_discard_event,
    input  wire                 burst_sent_event,

    // To the datapath
    output wire                 slot_release,
    output wire                 issue_valid,
    output wire [5:0]           issue_slot,
    output wire [7*LANES-1:0]   issue_source,
    output wire [LANES-1:0]     issue_lane_valid,
    output wire [5:0]           issue_count,
    output wire [5:0]           issue_fill,
    output wire                 issue_first,
    output wire                 issue_last,
    output wire [15:0]          issue_tag,

    // Burst link control
    output wire                 bo_up,
    input  wire                 bo_credit,

    // Configuration port
    input  wire                 cfg_req_valid,
    input  wire                 cfg_req_write,
    input  wire [10:0]          cfg_req_addr,
    input  wire [31:0]          cfg_req_wdata,
    output wire                 cfg_rsp_valid,
    output wire [31:0]          cfg_rsp_rdata,
    output wire                 cfg_rsp_err
);

    // Configuration
    wire [191:0] tenant_state;
    wire         tenant_write;
    wire [5:0]   tenant_write_index;
    wire         node_pending;
    wire         node_force;
    wire         node_write;
    wire [9:0]   node_address;
    wire [33:0]  node_code;
    wire         node_grant;
    wire         node_read_valid;
    wire [26:0]  node_read_data;
    wire         node_read_corrected;
    wire         node_read_uncorrectable;

    // Memories
    wire         sideband_read_enable;
    wire [5:0]   sideband_read_address;
    wire [63:0]  sideband_read_data;
    wire [3:0]   graph_enable;
    wire [3:0]   graph_write;
    wire [31:0]  graph_address;
    wire [33:0]  graph_wdata;
    wire [135:0] graph_rdata;

    // Walk launch
    wire         plan_space;
    wire         dispatch;
    wire         launch_valid;
    wire [31:0]  launch_hv;
    wire [1:0]   launch_groups;
    wire [5:0]   launch_slot;
    wire [15:0]  launch_tag;
    wire         launch_drop;
    wire [399:0] graph_nodes;
    wire [15:0]  graph_errors;

    // Walk result
    wire         walk_valid;
    wire [5:0]   walk_slot;
    wire [15:0]  walk_tag;
    wire         walk_drop;
    wire [15:0]  walk_visited;
    wire [127:0] walk_length;
    wire [79:0]  walk_first;
    wire [15:0]  walk_errors;

    // Stream plan
    wire         plan_valid;
    wire [179:0] plan_start;
    wire [111:0] plan_base;
    wire [11:0]  plan_total;
    wire [5:0]   plan_slot;
    wire [15:0]  plan_tag;
    wire         plan_drop;
    wire         plan_last;
    wire [1:0]   plan_bursts;

    // Credits and events
    wire         allow_one;
    wire         allow_two;
    wire [1:0]   fire_bursts;
    wire [4:0]   credit_level;
    wire         credit_overflow_event;
    wire         drop_disabled_event;
    wire         drop_ecc_event;
    wire [2:0]   ecc_corrected_count;

    // ========================================================================
    // Sideband bank and graph memories
    // ========================================================================

    dpr_store_ram u_bank16 (
        .clk           (clk),
        .read_enable   (sideband_read_enable),
        .read_address  (sideband_read_address),
        .read_data     (sideband_read_data),
        .write_enable  (sideband_write_enable),
        .write_address (sideband_write_address),
        .write_data    (sideband_write_data)
    );

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_graph
            dpr_graph_ram u_graph (
                .clk          (clk),
                .enable       (graph_enable[j]),
                .write_enable (graph_write[j]),
                .address      (graph_address[8*j +: 8]),
                .write_data   (graph_wdata),
                .read_data    (graph_rdata[34*j +: 34])
            );
        end
    endgenerate

    // ========================================================================
    // Units
    // ========================================================================

    dpr_config u_config (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .cfg_req_valid           (cfg_req_valid),
        .cfg_req_write           (cfg_req_write),
        .cfg_req_addr            (cfg_req_addr),
        .cfg_req_wdata           (cfg_req_wdata),
        .cfg_rsp_valid           (cfg_rsp_valid),
        .cfg_rsp_rdata           (cfg_rsp_rdata),
        .cfg_rsp_err             (cfg_rsp_err),
        .tenant_state            (tenant_state),
        .tenant_write            (tenant_write),
        .tenant_write_index      (tenant_write_index),
        .node_pending            (node_pending),
        .node_force              (node_force),
        .node_write              (node_write),
        .node_address            (node_address),
        .node_code               (node_code),
        .node_grant              (node_grant),
        .node_read_valid         (node_read_valid),
        .node_read_data          (node_read_data),
        .node_read_corrected     (node_read_corrected),
        .node_read_uncorrectable (node_read_uncorrectable),
        .phv_stored              (phv_stored),
        .burst_sent_event        (burst_sent_event),
        .beat_discard_event      (beat_discard_event),
        .drop_disabled_event     (drop_disabled_event),
        .drop_ecc_event          (drop_ecc_event),
        .ecc_corrected_count     (ecc_corrected_count),
        .credit_overflow_event   (credit_overflow_event),
        .credit_level            (credit_level)
    );

    dpr_fetch u_fetch (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .phv_stored              (phv_stored),
        .sideband_read_enable    (sideband_read_enable),
        .sideband_read_address   (sideband_read_address),
        .sideband_read_data      (sideband_read_data),
        .tenant_state            (tenant_state),
        .tenant_write            (tenant_write),
        .tenant_write_index      (tenant_write_index),
        .plan_space              (plan_space),
        .dispatch                (dispatch),
        .node_pending            (node_pending),
        .node_force              (node_force),
        .node_write              (node_write),
        .node_address            (node_address),
        .node_code               (node_code),
        .node_grant              (node_grant),
        .node_read_valid         (node_read_valid),
        .node_read_data          (node_read_data),
        .node_read_corrected     (node_read_corrected),
        .node_read_uncorrectable (node_read_uncorrectable),
        .graph_enable            (graph_enable),
        .graph_write             (graph_write),
        .graph_address           (graph_address),
        .graph_wdata             (graph_wdata),
        .graph_rdata             (graph_rdata),
        .launch_valid            (launch_valid),
        .launch_hv               (launch_hv),
        .launch_groups           (launch_groups),
        .launch_slot             (launch_slot),
        .launch_tag              (launch_tag),
        .launch_drop             (launch_drop),
        .graph_nodes             (graph_nodes),
        .graph_errors            (graph_errors),
        .drop_disabled_event     (drop_disabled_event),
        .ecc_corrected_count     (ecc_corrected_count)
    );

    dpr_walk u_walk (
        .clk           (clk),
        .rst_n         (rst_n),
        .launch_valid  (launch_valid),
        .launch_hv     (launch_hv),
        .launch_groups (launch_groups),
        .launch_slot   (launch_slot),
        .launch_tag    (launch_tag),
        .launch_drop   (launch_drop),
        .graph_nodes   (graph_nodes),
        .graph_errors  (graph_errors),
        .walk_valid    (walk_valid),
        .walk_slot     (walk_slot),
        .walk_tag      (walk_tag),
        .walk_drop     (walk_drop),
        .walk_visited  (walk_visited),
        .walk_length   (walk_length),
        .walk_first    (walk_first),
        .walk_errors   (walk_errors)
    );

    dpr_stream_plan #(
        .LANES (LANES)
    ) u_stream_plan (
        .clk            (clk),
        .rst_n          (rst_n),
        .walk_valid     (walk_valid),
        .walk_slot      (walk_slot),
        .walk_tag       (walk_tag),
        .walk_drop      (walk_drop),
        .walk_visited   (walk_visited),
        .walk_length    (walk_length),
        .walk_first     (walk_first),
        .walk_errors    (walk_errors),
        .plan_valid     (plan_valid),
        .plan_start     (plan_start),
        .plan_base      (plan_base),
        .plan_total     (plan_total),
        .plan_slot      (plan_slot),
        .plan_tag       (plan_tag),
        .plan_drop      (plan_drop),
        .plan_last      (plan_last),
        .plan_bursts    (plan_bursts),
        .drop_ecc_event (drop_ecc_event)
    );

    dpr_beat_plan #(
        .LANES (LANES)
    ) u_beat_plan (
        .clk              (clk),
        .rst_n            (rst_n),
        .dispatch         (dispatch),
        .plan_space       (plan_space),
        .plan_valid       (plan_valid),
        .plan_start       (plan_start),
        .plan_base        (plan_base),
        .plan_total       (plan_total),
        .plan_slot        (plan_slot),
        .plan_tag         (plan_tag),
        .plan_drop        (plan_drop),
        .plan_last        (plan_last),
        .plan_bursts      (plan_bursts),
        .allow_one        (allow_one),
        .allow_two        (allow_two),
        .fire_bursts      (fire_bursts),
        .slot_release     (slot_release),
        .issue_valid      (issue_valid),
        .issue_slot       (issue_slot),
        .issue_source     (issue_source),
        .issue_lane_valid (issue_lane_valid),
        .issue_count      (issue_count),
        .issue_fill       (issue_fill),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_tag        (issue_tag)
    );

    dpr_credit u_credit (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .bo_up                 (bo_up),
        .bo_credit             (bo_credit),
        .fire_bursts           (fire_bursts),
        .allow_one             (allow_one),
        .allow_two             (allow_two),
        .credit_level          (credit_level),
        .credit_overflow_event (credit_overflow_event)
    );

endmodule
