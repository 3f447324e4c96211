// ============================================================================
// dpr_align.v   Lane bytes rotated to their staging positions
// ============================================================================

module dpr_align #(
    parameter LANES         = 32,
    parameter FILL_SHIFT    = 5,
    parameter ALIGNED_BYTES = 32
) (
    input  wire                       clk,
    input  wire                       rst_n,

    // Beat at E4
    input  wire [8*LANES-1:0]         lane_bytes,
    input  wire                       beat_valid,
    input  wire                       beat_last,
    input  wire [5-FILL_SHIFT:0]      beat_fill,
    input  wire [6:0]                 beat_end,
    input  wire [15:0]                beat_tag,

    // Aligned beat at E5
    output reg  [8*ALIGNED_BYTES-1:0] aligned,
    output reg                        aligned_valid,
    output reg                        aligned_last,
    output reg  [5-FILL_SHIFT:0]      aligned_fill,
    output reg  [6:0]                 aligned_end,
    output reg  [15:0]                aligned_tag
);

    localparam FILL_STEP = 1 << FILL_SHIFT;
    localparam FILLS     = 64 / FILL_STEP;

    // Lane that a fill offset puts at a position, or LANES for none
    function integer lane_at;
        input integer position;
        input integer fill_index;
        integer lane;
        begin
            lane = (position - fill_index * FILL_STEP + 64) % 64;
            lane_at = (lane < LANES) ? lane : LANES;
        end
    endfunction

    // Number of fill offsets that put a lane at a position
    function integer fills_at;
        input integer position;
        integer fill_index;
        begin
            fills_at = 0;
            for (fill_index = 0; fill_index < FILLS; fill_index = fill_index + 1) begin
                if (lane_at(position, fill_index) < LANES) begin
                    fills_at = fills_at + 1;
                end
            end
        end
    endfunction

    // First fill offset that puts a lane at a position
    function integer first_fill_at;
        input integer position;
        integer fill_index;
        begin
            first_fill_at = FILLS;
            for (fill_index = FILLS - 1; fill_index >= 0; fill_index = fill_index - 1) begin
                if (lane_at(position, fill_index) < LANES) begin
                    first_fill_at = fill_index;
                end
            end
        end
    endfunction

    // Circular positions
    // Lane i lands at (fill + i) mod 64. A position reached by one lane alone
    // is a plain wire, because the staging write mask ignores it for other
    // fill offsets. Where every fill offset is a multiple of LANES, position
    // p holds lane p mod LANES, so only LANES positions are registered.
    genvar position;
    generate
        for (position = 0; position < ALIGNED_BYTES; position = position + 1) begin : g_position
            wire [7:0] rotated;

            if (fills_at(position) == 1) begin : g_wire
                assign rotated = lane_bytes[8 * lane_at(position, first_fill_at(position)) +: 8];
            end else begin : g_select
                reg [7:0] selected;
                integer   fill_index;

                always @(*) begin
                    selected = 8'h00;
                    for (fill_index = 0; fill_index < FILLS; fill_index = fill_index + 1) begin
                        if (lane_at(position, fill_index) < LANES) begin
                            selected = selected | ({8{beat_fill == fill_index[5-FILL_SHIFT:0]}} & lane_bytes[8 * (lane_at(position, fill_index) % LANES) +: 8]);
                        end
                    end
                end

                assign rotated = selected;
            end

            always @(posedge clk) begin
                aligned[8 * position +: 8] <= rotated;
            end
        end
    endgenerate

    // Beat control at E5
    always @(posedge clk) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= beat_valid;
        end
    end

    always @(posedge clk) begin
        aligned_last <= beat_last;
        aligned_fill <= beat_fill;
        aligned_end  <= beat_end;
        aligned_tag  <= beat_tag;
    end

endmodule
