// ============================================================================
// dpr_burst_out.v   Burst output register at the partition edge
// ============================================================================

module dpr_burst_out #(
    parameter STAGING_BYTES = 64
) (
    input  wire                       clk,
    input  wire                       rst_n,

    // Staging register and bursts due, at E6
    input  wire [8*STAGING_BYTES-1:0] staging,
    input  wire                       burst_due,
    input  wire [6:0]                 burst_bytes,
    input  wire                       burst_last,
    input  wire [15:0]                burst_tag,
    input  wire                       tail_due,
    input  wire [5:0]                 tail_bytes,

    // Burst link
    output wire                       bo_valid,
    output wire                       bo_last,
    output reg  [6:0]                 bo_bytes,
    output reg  [15:0]                bo_tag,
    output wire [511:0]               bo_data,
    output wire                       burst_sent_event
);

    localparam OVERHANG = STAGING_BYTES - 64;

    reg         valid;
    reg         last;
    wire        tail_wait;
    wire [5:0]  tail_count;
    reg  [7:0]  data [0:63];

    // Tail held one cycle
    generate
        if (OVERHANG > 0) begin : g_tail
            reg       wait_flag;
            reg [5:0] wait_count;

            always @(posedge clk) begin
                if (!rst_n) begin
                    wait_flag <= 1'b0;
                end else begin
                    wait_flag <= tail_due;
                end
            end

            always @(posedge clk) begin
                wait_count <= tail_bytes;
            end

            assign tail_wait  = wait_flag;
            assign tail_count = wait_count;
        end else begin : g_no_tail
            assign tail_wait  = 1'b0;
            assign tail_count = 6'd0;
        end
    endgenerate

    // Burst valid, length and last
    // The length and last are reset so that no control output of the link is
    // unknown after reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid    <= 1'b0;
            last     <= 1'b0;
            bo_bytes <= 7'd0;
        end else begin
            valid    <= burst_due | tail_wait;
            last     <= tail_wait | (burst_due & burst_last);
            bo_bytes <= tail_wait ? {1'b0, tail_count} : burst_bytes;
        end
    end

    // Tag, held for the tail
    always @(posedge clk) begin
        if (!tail_wait) begin
            bo_tag <= burst_tag;
        end
    end

    // Burst bytes
    // Staging position p is burst byte p, or tail byte p - 64 in the cycle
    // after a full burst.
    genvar position;
    generate
        for (position = 0; position < 64; position = position + 1) begin : g_position
            if (position < OVERHANG) begin : g_tail
                always @(posedge clk) begin
                    data[position] <= tail_wait ? staging[8 * (position + 64) +: 8] : staging[8 * position +: 8];
                end
            end else begin : g_burst
                always @(posedge clk) begin
                    data[position] <= staging[8 * position +: 8];
                end
            end

            assign bo_data[511 - 8 * position -: 8] = data[position];
        end
    endgenerate

    // The registers still hold their burst in the first cycle of a reset, so
    // bo_valid and bo_last are gated with rst_n.
    assign bo_valid         = valid & rst_n;
    assign bo_last          = last & rst_n;
    assign burst_sent_event = bo_valid;

endmodule
