// ============================================================================
// dpr_datapath.v   PHV store, crossbar, alignment and burst output
// ============================================================================

module dpr_datapath #(
    parameter LANES = 32
) (
    input  wire               clk,
    input  wire               rst_n,

    // PHV link
    input  wire               phv_valid,
    output wire               phv_ready,
    input  wire               phv_last,
    input  wire [511:0]       phv_data,
    input  wire [31:0]        phv_hv,
    input  wire [5:0]         phv_tenant,
    input  wire [15:0]        phv_tag,

    // Burst link
    output wire               bo_valid,
    output wire               bo_last,
    output wire [6:0]         bo_bytes,
    output wire [15:0]        bo_tag,
    output wire [511:0]       bo_data,

    // To the walker
    output wire               sideband_write_enable,
    output wire [5:0]         sideband_write_address,
    output wire [63:0]        sideband_write_data,
    output wire               phv_stored,
    output wire               beat_discard_event,
    output wire               burst_sent_event,

    // From the walker
    input  wire               slot_release,
    input  wire               issue_valid,
    input  wire [5:0]         issue_slot,
    input  wire [7*LANES-1:0] issue_source,
    input  wire [5:0]         issue_count,
    input  wire [5:0]         issue_fill,
    input  wire               issue_last,
    input  wire [15:0]        issue_tag
);

    // Trailing zero bits of LANES, which every fill offset shares
    function integer fill_shift_of;
        input integer lanes;
        integer bit_index;
        begin
            fill_shift_of = 0;
            for (bit_index = 1; bit_index < 6; bit_index = bit_index + 1) begin
                if ((lanes % (1 << bit_index)) == 0) begin
                    fill_shift_of = bit_index;
                end
            end
        end
    endfunction

    localparam FILL_SHIFT    = fill_shift_of(LANES);
    localparam STAGING_BYTES = 64 + LANES - (1 << FILL_SHIFT);
    localparam ALIGNED_BYTES = ((1 << FILL_SHIFT) == LANES) ? LANES : 64;

    wire                         low_write_enable;
    wire                         high_write_enable;
    wire [5:0]                   write_address;
    wire [511:0]                 write_data;
    wire [1023:0]                row;
    wire [8*LANES-1:0]           lane_bytes;

    wire                         beat_valid;
    wire                         beat_last;
    wire [5-FILL_SHIFT:0]        beat_fill;
    wire [6:0]                   beat_end;
    wire [15:0]                  beat_tag;

    wire [8*ALIGNED_BYTES-1:0]   aligned;
    wire                         aligned_valid;
    wire                         aligned_last;
    wire [5-FILL_SHIFT:0]        aligned_fill;
    wire [6:0]                   aligned_end;
    wire [15:0]                  aligned_tag;

    wire [8*STAGING_BYTES-1:0]   staging;
    wire                         burst_due;
    wire [6:0]                   burst_bytes;
    wire                         burst_last;
    wire [15:0]                  burst_tag;
    wire                         tail_due;
    wire [5:0]                   tail_bytes;

    // PHV input
    dpr_phv_input u_phv_input (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .phv_valid              (phv_valid),
        .phv_ready              (phv_ready),
        .phv_last               (phv_last),
        .phv_data               (phv_data),
        .phv_hv                 (phv_hv),
        .phv_tenant             (phv_tenant),
        .phv_tag                (phv_tag),
        .low_write_enable       (low_write_enable),
        .high_write_enable      (high_write_enable),
        .write_address          (write_address),
        .write_data             (write_data),
        .sideband_write_enable  (sideband_write_enable),
        .sideband_write_address (sideband_write_address),
        .sideband_write_data    (sideband_write_data),
        .phv_stored             (phv_stored),
        .beat_discard_event     (beat_discard_event),
        .slot_release           (slot_release)
    );

    // Container store and row registers, E0 and E1
    dpr_row_read u_row_read (
        .clk               (clk),
        .low_write_enable  (low_write_enable),
        .high_write_enable (high_write_enable),
        .write_address     (write_address),
        .write_data        (write_data),
        .read_enable       (issue_valid),
        .read_address      (issue_slot),
        .row               (row)
    );

    // Crossbar, E2 to E4
    dpr_crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk          (clk),
        .issue_source (issue_source),
        .row          (row),
        .lane_bytes   (lane_bytes)
    );

    dpr_beat_control #(
        .FILL_SHIFT (FILL_SHIFT)
    ) u_beat_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .issue_valid (issue_valid),
        .issue_count (issue_count),
        .issue_fill  (issue_fill),
        .issue_last  (issue_last),
        .issue_tag   (issue_tag),
        .beat_valid  (beat_valid),
        .beat_last   (beat_last),
        .beat_fill   (beat_fill),
        .beat_end    (beat_end),
        .beat_tag    (beat_tag)
    );

    // Alignment, E5
    dpr_align #(
        .LANES         (LANES),
        .FILL_SHIFT    (FILL_SHIFT),
        .ALIGNED_BYTES (ALIGNED_BYTES)
    ) u_align (
        .clk           (clk),
        .rst_n         (rst_n),
        .lane_bytes    (lane_bytes),
        .beat_valid    (beat_valid),
        .beat_last     (beat_last),
        .beat_fill     (beat_fill),
        .beat_end      (beat_end),
        .beat_tag      (beat_tag),
        .aligned       (aligned),
        .aligned_valid (aligned_valid),
        .aligned_last  (aligned_last),
        .aligned_fill  (aligned_fill),
        .aligned_end   (aligned_end),
        .aligned_tag   (aligned_tag)
    );

    // Staging, E6
    dpr_staging #(
        .FILL_SHIFT    (FILL_SHIFT),
        .ALIGNED_BYTES (ALIGNED_BYTES),
        .STAGING_BYTES (STAGING_BYTES)
    ) u_staging (
        .clk           (clk),
        .rst_n         (rst_n),
        .aligned       (aligned),
        .aligned_valid (aligned_valid),
        .aligned_last  (aligned_last),
        .aligned_fill  (aligned_fill),
        .aligned_end   (aligned_end),
        .aligned_tag   (aligned_tag),
        .staging       (staging),
        .burst_due     (burst_due),
        .burst_bytes   (burst_bytes),
        .burst_last    (burst_last),
        .burst_tag     (burst_tag),
        .tail_due      (tail_due),
        .tail_bytes    (tail_bytes)
    );

    // Burst output, E7 and E8
    dpr_burst_out #(
        .STAGING_BYTES (STAGING_BYTES)
    ) u_burst_out (
        .clk              (clk),
        .rst_n            (rst_n),
        .staging          (staging),
        .burst_due        (burst_due),
        .burst_bytes      (burst_bytes),
        .burst_last       (burst_last),
        .burst_tag        (burst_tag),
        .tail_due         (tail_due),
        .tail_bytes       (tail_bytes),
        .bo_valid         (bo_valid),
        .bo_last          (bo_last),
        .bo_bytes         (bo_bytes),
        .bo_tag           (bo_tag),
        .bo_data          (bo_data),
        .burst_sent_event (burst_sent_event)
    );

endmodule
