// ============================================================================
// dpr_staging.v   Staging register and burst decisions
// ============================================================================

module dpr_staging #(
    parameter FILL_SHIFT    = 5,
    parameter ALIGNED_BYTES = 32,
    parameter STAGING_BYTES = 64
) (
    input  wire                       clk,
    input  wire                       rst_n,

    // Aligned beat at E5
    input  wire [8*ALIGNED_BYTES-1:0] aligned,
    input  wire                       aligned_valid,
    input  wire                       aligned_last,
    input  wire [5-FILL_SHIFT:0]      aligned_fill,
    input  wire [6:0]                 aligned_end,
    input  wire [15:0]                aligned_tag,

    // Staging register and bursts due, at E6
    output reg  [8*STAGING_BYTES-1:0] staging,
    output reg                        burst_due,
    output reg  [6:0]                 burst_bytes,
    output reg                        burst_last,
    output reg  [15:0]                burst_tag,
    output wire                       tail_due,
    output wire [5:0]                 tail_bytes
);

    // Bytes past position 63 that a beat can reach
    localparam OVERHANG = STAGING_BYTES - 64;

    wire [6:0] fill_wide;
    wire [6:0] fill_offset;
    wire       full;
    wire       tail;
    wire       shift;

    assign fill_wide   = {{(FILL_SHIFT + 1){1'b0}}, aligned_fill};
    assign fill_offset = fill_wide << FILL_SHIFT;
    assign full        = aligned_end[6];
    assign tail        = (OVERHANG > 0) && full && (aligned_end[5:0] != 6'd0);

    // Staging positions
    // Position p takes the beat's byte when fill <= p < end, from aligned
    // position p modulo the aligned width.
    genvar position;
    generate
        for (position = 0; position < STAGING_BYTES; position = position + 1) begin : g_position
            wire written;

            assign written = aligned_valid & (position >= fill_offset) & (position < aligned_end);

            if (position < OVERHANG) begin : g_carry
                // Carry of a full burst moves down with the stream's next beat
                always @(posedge clk) begin
                    if (written) begin
                        staging[8 * position +: 8] <= aligned[8 * (position % ALIGNED_BYTES) +: 8];
                    end else if (shift) begin
                        staging[8 * position +: 8] <= staging[8 * (position + 64) +: 8];
                    end
                end
            end else begin : g_hold
                always @(posedge clk) begin
                    if (written) begin
                        staging[8 * position +: 8] <= aligned[8 * (position % ALIGNED_BYTES) +: 8];
                    end
                end
            end
        end
    endgenerate

    // Bursts due at E7
    always @(posedge clk) begin
        if (!rst_n) begin
            burst_due <= 1'b0;
        end else begin
            burst_due <= aligned_valid & (full | aligned_last);
        end
    end

    always @(posedge clk) begin
        burst_bytes <= full ? 7'd64 : aligned_end;
        burst_last  <= aligned_last & ~tail;
        burst_tag   <= aligned_tag;
    end

    // Tail due at E8 and carry shift
    // The tail stays in positions 64 and up for one cycle. The next
    // stream's first beat starts at fill 0 and writes below position 64, so
    // it never meets the tail.
    generate
        if (OVERHANG > 0) begin : g_tail
            reg       tail_flag;
            reg [5:0] tail_count;
            reg       shift_pending;

            always @(posedge clk) begin
                if (!rst_n) begin
                    tail_flag     <= 1'b0;
                    shift_pending <= 1'b0;
                end else begin
                    tail_flag     <= aligned_valid & aligned_last & tail;
                    if (aligned_valid) begin
                        shift_pending <= full & ~aligned_last;
                    end
                end
            end

            always @(posedge clk) begin
                tail_count <= aligned_end[5:0];
            end

            assign shift      = aligned_valid & shift_pending;
            assign tail_due   = tail_flag;
            assign tail_bytes = tail_count;
        end else begin : g_no_tail
            assign shift      = 1'b0;
            assign tail_due   = 1'b0;
            assign tail_bytes = 6'd0;
        end
    endgenerate

endmodule
