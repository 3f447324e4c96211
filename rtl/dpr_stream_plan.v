// ============================================================================
// dpr_stream_plan.v   Span offsets of the stream by prefix sum
// ============================================================================

module dpr_stream_plan #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst_n,

    // Walk result
    input  wire         walk_valid,
    input  wire [5:0]   walk_slot,
    input  wire [15:0]  walk_tag,
    input  wire         walk_drop,
    input  wire [15:0]  walk_visited,
    input  wire [127:0] walk_length,
    input  wire [79:0]  walk_first,
    input  wire [15:0]  walk_errors,

    // Stream plan
    output reg          plan_valid,
    output reg  [179:0] plan_start,
    output reg  [111:0] plan_base,
    output reg  [11:0]  plan_total,
    output reg  [5:0]   plan_slot,
    output reg  [15:0]  plan_tag,
    output reg          plan_drop,
    output reg          plan_last,
    output reg  [1:0]   plan_bursts,
    output reg          drop_ecc_event
);

    integer b;
    integer m;

    // ========================================================================
    // Span lengths and prefix sums within each block of four
    // ========================================================================

    reg  [7:0]   length [0:15];
    reg  [159:0] local_prefix;
    reg  [39:0]  block_total;
    wire         ecc_hit = |(walk_visited & walk_errors);

    always @(*) begin
        for (m = 0; m < 16; m = m + 1) begin
            length[m] = walk_visited[m] ? walk_length[8*m +: 8] : 8'd0;
        end
        for (b = 0; b < 4; b = b + 1) begin
            local_prefix[10*(4*b)   +: 10] = 10'd0;
            local_prefix[10*(4*b+1) +: 10] = {2'b00, length[4*b]};
            local_prefix[10*(4*b+2) +: 10] = {2'b00, length[4*b]} + {2'b00, length[4*b+1]};
            local_prefix[10*(4*b+3) +: 10] = {2'b00, length[4*b]} + {2'b00, length[4*b+1]} + {2'b00, length[4*b+2]};
            block_total[10*b +: 10]        = {2'b00, length[4*b]} + {2'b00, length[4*b+1]} + {2'b00, length[4*b+2]} + {2'b00, length[4*b+3]};
        end
    end

    reg          sum_valid;
    reg  [5:0]   sum_slot;
    reg  [15:0]  sum_tag;
    reg          sum_drop;
    reg  [159:0] sum_prefix;
    reg  [39:0]  sum_total;
    reg  [79:0]  sum_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid      <= 1'b0;
            drop_ecc_event <= 1'b0;
        end else begin
            sum_valid      <= walk_valid;
            drop_ecc_event <= walk_valid && !walk_drop && ecc_hit;
        end
    end

    always @(posedge clk) begin
        sum_slot   <= walk_slot;
        sum_tag    <= walk_tag;
        sum_drop   <= walk_drop || ecc_hit;
        sum_prefix <= local_prefix;
        sum_total  <= block_total;
        sum_first  <= walk_first;
    end

    // ========================================================================
    // Block offsets and the row base of each span before the offset
    // ========================================================================

    reg  [35:0]  block_offset;
    reg  [11:0]  stream_total;
    reg  [111:0] base_before;

    always @(*) begin
        block_offset[11:0]  = {2'b00, sum_total[9:0]};
        block_offset[23:12] = {2'b00, sum_total[9:0]} + {2'b00, sum_total[19:10]};
        block_offset[35:24] = {2'b00, sum_total[9:0]} + {2'b00, sum_total[19:10]} + {2'b00, sum_total[29:20]};
        stream_total        = {2'b00, sum_total[9:0]} + {2'b00, sum_total[19:10]} + {2'b00, sum_total[29:20]} + {2'b00, sum_total[39:30]};
        for (m = 0; m < 16; m = m + 1) begin
            base_before[7*m +: 7] = {sum_first[5*m +: 5], 2'b00} - sum_prefix[10*m +: 7];
        end
    end

    reg          offset_valid;
    reg  [5:0]   offset_slot;
    reg  [15:0]  offset_tag;
    reg          offset_drop;
    reg  [159:0] offset_prefix;
    reg  [35:0]  offset_block;
    reg  [11:0]  offset_total;
    reg  [111:0] offset_base;

    always @(posedge clk) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        offset_slot   <= sum_slot;
        offset_tag    <= sum_tag;
        offset_drop   <= sum_drop;
        offset_prefix <= sum_prefix;
        offset_block  <= block_offset;
        offset_total  <= stream_total;
        offset_base   <= base_before;
    end

    // ========================================================================
    // Span starts in the stream and the first beat's flags
    // ========================================================================

    reg  [179:0] span_start;
    reg  [111:0] span_base;
    reg  [11:0]  offset;

    always @(*) begin
        span_start = 180'd0;
        for (m = 0; m < 16; m = m + 1) begin
            offset = (m < 4) ? 12'd0 : offset_block[12*(m/4-1) +: 12];
            if (m > 0) begin
                span_start[12*(m-1) +: 12] = offset + {2'b00, offset_prefix[10*m +: 10]};
            end
            span_base[7*m +: 7] = offset_base[7*m +: 7] - offset[6:0];
        end
    end

    wire first_last = (offset_total <= LANES);

    always @(posedge clk) begin
        if (!rst_n) begin
            plan_valid <= 1'b0;
        end else begin
            plan_valid <= offset_valid;
        end
    end

    // A stream's first beat starts at fill 0, and LANES is below 64, so it
    // completes a burst only when it is also the last beat
    always @(posedge clk) begin
        plan_start  <= span_start;
        plan_base   <= span_base;
        plan_total  <= offset_total;
        plan_slot   <= offset_slot;
        plan_tag    <= offset_tag;
        plan_drop   <= offset_drop;
        plan_last   <= first_last || offset_drop;
        plan_bursts <= (first_last && !offset_drop) ? 2'd1 : 2'd0;
    end

endmodule
