// ============================================================================
// dpr_beat_control.v   Beat control carried from issue to alignment
// ============================================================================

module dpr_beat_control #(
    parameter FILL_SHIFT = 5
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // Issue registers of the walker
    input  wire                  issue_valid,
    input  wire [5:0]            issue_count,
    input  wire [5:0]            issue_fill,
    input  wire                  issue_last,
    input  wire [15:0]           issue_tag,

    // Beat at E4
    output wire                  beat_valid,
    output wire                  beat_last,
    output wire [5-FILL_SHIFT:0] beat_fill,
    output wire [6:0]            beat_end,
    output wire [15:0]           beat_tag
);

    reg                  valid      [0:4];
    reg                  last       [0:4];
    reg [5-FILL_SHIFT:0] fill       [0:4];
    reg [15:0]           tag        [0:4];
    reg [6:0]            end_offset [1:4];
    reg [5:0]            count;

    wire [6:0]           fill_wide;
    wire [6:0]           fill_offset;

    integer stage;

    // Valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            for (stage = 0; stage <= 4; stage = stage + 1) begin
                valid[stage] <= 1'b0;
            end
        end else begin
            valid[0] <= issue_valid;
            for (stage = 1; stage <= 4; stage = stage + 1) begin
                valid[stage] <= valid[stage - 1];
            end
        end
    end

    // Issue capture at E0
    // Only the fill bits above FILL_SHIFT can be set, since the fill offset
    // is a multiple of LANES modulo 64.
    always @(posedge clk) begin
        last[0] <= issue_last;
        fill[0] <= issue_fill[5:FILL_SHIFT];
        tag[0]  <= issue_tag;
        count   <= issue_count;
    end

    // End of the beat's bytes at E1
    assign fill_wide   = {{(FILL_SHIFT + 1){1'b0}}, fill[0]};
    assign fill_offset = fill_wide << FILL_SHIFT;

    always @(posedge clk) begin
        end_offset[1] <= fill_offset + {1'b0, count};
    end

    // Stages E1 to E4
    always @(posedge clk) begin
        for (stage = 1; stage <= 4; stage = stage + 1) begin
            last[stage] <= last[stage - 1];
            fill[stage] <= fill[stage - 1];
            tag[stage]  <= tag[stage - 1];
        end
        for (stage = 2; stage <= 4; stage = stage + 1) begin
            end_offset[stage] <= end_offset[stage - 1];
        end
    end

    assign beat_valid = valid[4];
    assign beat_last  = last[4];
    assign beat_fill  = fill[4];
    assign beat_end   = end_offset[4];
    assign beat_tag   = tag[4];

endmodule
