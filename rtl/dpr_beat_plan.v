// ============================================================================
// dpr_beat_plan.v   Plan queue, beat sequencer and row-read issue
// ============================================================================

module dpr_beat_plan #(
    parameter LANES = 32,
    parameter DEPTH = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // Admission
    input  wire                 dispatch,
    output reg                  plan_space,

    // Stream plan
    input  wire                 plan_valid,
    input  wire [179:0]         plan_start,
    input  wire [111:0]         plan_base,
    input  wire [11:0]          plan_total,
    input  wire [5:0]           plan_slot,
    input  wire [15:0]          plan_tag,
    input  wire                 plan_drop,
    input  wire                 plan_last,
    input  wire [1:0]           plan_bursts,

    // Credits and burst-link cycles
    input  wire                 allow_one,
    input  wire                 allow_two,
    output wire [1:0]           fire_bursts,

    // Row-read issue
    output reg                  slot_release,
    output reg                  issue_valid,
    output reg  [5:0]           issue_slot,
    output reg  [7*LANES-1:0]   issue_source,
    output reg  [LANES-1:0]     issue_lane_valid,
    output reg  [5:0]           issue_count,
    output reg  [5:0]           issue_fill,
    output reg                  issue_first,
    output reg                  issue_last,
    output reg  [15:0]          issue_tag
);

    localparam ENTRY_BITS   = 180 + 112 + 12 + 6 + 16 + 1 + 1 + 2;
    localparam POINTER_BITS = $clog2(DEPTH);
    localparam COUNT_BITS   = $clog2(DEPTH + 1);
    localparam [5:0]  LANES_6  = LANES;
    localparam [6:0]  LANES_7  = LANES;
    localparam [12:0] LANES_13 = LANES;

    integer m;
    integer i;

    // ========================================================================
    // Admission: a dispatched PHV holds a queue entry until the sequencer takes it
    // ========================================================================

    reg  [COUNT_BITS-1:0] occupancy;
    wire [COUNT_BITS-1:0] occupancy_next;
    wire                  pop;

    assign occupancy_next = occupancy + {{(COUNT_BITS-1){1'b0}}, dispatch} - {{(COUNT_BITS-1){1'b0}}, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy  <= {COUNT_BITS{1'b0}};
            plan_space <= 1'b0;
        end else begin
            occupancy  <= occupancy_next;
            plan_space <= (occupancy_next < DEPTH);
        end
    end

    // ========================================================================
    // Plan queue
    // ========================================================================

    reg  [ENTRY_BITS-1:0]   entry [0:DEPTH-1];
    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [COUNT_BITS-1:0]   queued;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            queued        <= {COUNT_BITS{1'b0}};
        end else begin
            if (plan_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer  <= (read_pointer == DEPTH - 1) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            end
            queued        <= queued + {{(COUNT_BITS-1){1'b0}}, plan_valid} - {{(COUNT_BITS-1){1'b0}}, pop};
        end
    end

    always @(posedge clk) begin
        if (plan_valid) begin
            entry[write_pointer] <= {plan_start, plan_base, plan_total, plan_slot, plan_tag, plan_drop, plan_last, plan_bursts};
        end
    end

    wire [ENTRY_BITS-1:0] head = entry[read_pointer];
    wire [179:0]          head_start  = head[ENTRY_BITS-1 -: 180];
    wire [111:0]          head_base   = head[ENTRY_BITS-181 -: 112];
    wire [11:0]           head_total  = head[ENTRY_BITS-293 -: 12];
    wire [5:0]            head_slot   = head[25:20];
    wire [15:0]           head_tag    = head[19:4];
    wire                  head_drop   = head[3];
    wire                  head_last   = head[2];
    wire [1:0]            head_bursts = head[1:0];

    // ========================================================================
    // Beat sequencer: one beat of the head stream a cycle
    // ========================================================================

    reg          seq_valid;
    reg          seq_drop;
    reg  [5:0]   seq_slot;
    reg  [15:0]  seq_tag;
    reg  [12:0]  seq_relative [1:15];
    reg  [12:0]  seq_remaining;
    reg  [6:0]   seq_base [0:15];
    reg  [5:0]   seq_fill;
    reg  [12:0]  seq_sum;
    reg          seq_first;
    reg          seq_last;
    reg  [1:0]   seq_bursts;

    wire fire = seq_valid && ((seq_bursts == 2'd0) || ((seq_bursts == 2'd1) && allow_one) || ((seq_bursts == 2'd2) && allow_two));

    assign pop         = (queued != {COUNT_BITS{1'b0}}) && (!seq_valid || (fire && seq_last));
    assign fire_bursts = fire ? seq_bursts : 2'd0;

    // Next beat: the fill offset wraps when this beat fills staging byte 63
    wire [5:0]   fill_next  = seq_fill + LANES_6;
    wire         wrap       = ({1'b0, seq_fill} + LANES_7) >= 7'd64;
    wire         wrap_next  = ({1'b0, fill_next} + LANES_7) >= 7'd64;
    wire [12:0]  sum_next   = wrap ? (seq_sum - 13'd64) : seq_sum;
    wire         last_next  = (seq_remaining <= {LANES_13[11:0], 1'b0});
    wire [1:0]   bursts_next = last_next ? ((sum_next > 13'd64) ? 2'd2 : 2'd1) : {1'b0, wrap_next};

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_valid <= 1'b0;
        end else if (pop) begin
            seq_valid <= 1'b1;
        end else if (fire && seq_last) begin
            seq_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            seq_drop      <= head_drop;
            seq_slot      <= head_slot;
            seq_tag       <= head_tag;
            seq_remaining <= {1'b0, head_total};
            seq_fill      <= 6'd0;
            seq_sum       <= {1'b0, head_total};
            seq_first     <= 1'b1;
            seq_last      <= head_last;
            seq_bursts    <= head_bursts;
            for (m = 1; m < 16; m = m + 1) begin
                seq_relative[m] <= {1'b0, head_start[12*(m-1) +: 12]};
            end
            for (m = 0; m < 16; m = m + 1) begin
                seq_base[m] <= head_base[7*m +: 7];
            end
        end else if (fire) begin
            seq_remaining <= seq_remaining - LANES_13;
            seq_fill      <= fill_next;
            seq_sum       <= sum_next;
            seq_first     <= 1'b0;
            seq_last      <= last_next;
            seq_bursts    <= bursts_next;
            for (m = 1; m < 16; m = m + 1) begin
                seq_relative[m] <= seq_relative[m] - LANES_13;
            end
            for (m = 0; m < 16; m = m + 1) begin
                seq_base[m] <= seq_base[m] + LANES_7;
            end
        end
    end

    // ========================================================================
    // Lane selection: lane i takes the last span whose start is at or below it
    // ========================================================================

    reg  [7*LANES-1:0] lane_base;
    reg  [16:0]        at_or_below;
    reg  [6:0]         selected;

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            at_or_below[0]  = 1'b1;
            for (m = 1; m < 16; m = m + 1) begin
                at_or_below[m] = ($signed(seq_relative[m]) <= i);
            end
            at_or_below[16] = ($signed(seq_remaining) <= i);
            selected = 7'd0;
            for (m = 0; m < 16; m = m + 1) begin
                if (at_or_below[m] && !at_or_below[m+1]) begin
                    selected = selected | seq_base[m];
                end
            end
            lane_base[7*i +: 7] = selected;
        end
    end

    reg                 beat_valid;
    reg                 beat_release;
    reg  [7*LANES-1:0]  beat_lane_base;
    reg  [5:0]          beat_count;
    reg  [5:0]          beat_fill;
    reg                 beat_first;
    reg                 beat_last;
    reg  [5:0]          beat_slot;
    reg  [15:0]         beat_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid   <= 1'b0;
            beat_release <= 1'b0;
        end else begin
            beat_valid   <= fire && !seq_drop;
            beat_release <= fire && seq_last;
        end
    end

    always @(posedge clk) begin
        beat_lane_base <= lane_base;
        beat_count     <= seq_last ? seq_remaining[5:0] : LANES_6;
        beat_fill      <= seq_fill;
        beat_first     <= seq_first;
        beat_last      <= seq_last;
        beat_slot      <= seq_slot;
        beat_tag       <= seq_tag;
    end

    // ========================================================================
    // Issue registers
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            slot_release <= 1'b0;
        end else begin
            issue_valid  <= beat_valid;
            slot_release <= beat_release;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < LANES; i = i + 1) begin
            issue_source[7*i +: 7] <= beat_lane_base[7*i +: 7] + i[6:0];
            issue_lane_valid[i]    <= (i < beat_count);
        end
        issue_count <= beat_count;
        issue_fill  <= beat_fill;
        issue_first <= beat_first;
        issue_last  <= beat_last;
        issue_slot  <= beat_slot;
        issue_tag   <= beat_tag;
    end

endmodule
