// ============================================================================
// dpr_walk.v   Emit-graph walk evaluation, four nodes a stage
// ============================================================================

module dpr_walk (
    input  wire         clk,
    input  wire         rst_n,

    // Walk launch and the graph register
    input  wire         launch_valid,
    input  wire [31:0]  launch_hv,
    input  wire [1:0]   launch_groups,
    input  wire [5:0]   launch_slot,
    input  wire [15:0]  launch_tag,
    input  wire         launch_drop,
    input  wire [399:0] graph_nodes,
    input  wire [15:0]  graph_errors,

    // Walk result
    output wire         walk_valid,
    output wire [5:0]   walk_slot,
    output wire [15:0]  walk_tag,
    output wire         walk_drop,
    output wire [15:0]  walk_visited,
    output wire [127:0] walk_length,
    output wire [79:0]  walk_first,
    output wire [15:0]  walk_errors
);

    localparam NODE_BITS = 25;
    localparam STAGES    = 5;

    // Stage registers: stage 0 holds the per-node terms, stage s the visits of block s-1
    reg         stage_valid   [0:STAGES-1];
    reg  [5:0]  stage_slot    [0:STAGES-1];
    reg  [15:0] stage_tag     [0:STAGES-1];
    reg         stage_drop    [0:STAGES-1];
    reg  [63:0] stage_next    [0:STAGES-1];
    reg  [15:0] stage_next_ok [0:STAGES-1];
    reg  [127:0] stage_length [0:STAGES-1];
    reg  [79:0] stage_first   [0:STAGES-1];
    reg  [15:0] stage_errors  [0:STAGES-1];
    reg  [15:0] stage_visited [0:STAGES-1];

    // ========================================================================
    // Per-node terms
    // ========================================================================

    reg  [63:0]  node_next;
    reg  [15:0]  node_next_ok;
    reg  [127:0] node_length;
    reg  [79:0]  node_first;

    reg  [24:0]  node;
    reg          taken;
    reg  [3:0]   successor;
    reg  [4:0]   span;
    integer      n;

    always @(*) begin
        for (n = 0; n < 16; n = n + 1) begin
            node                    = graph_nodes[NODE_BITS*n +: NODE_BITS];
            taken                   = launch_hv[node[4:0]];
            successor               = taken ? node[20:17] : node[24:21];
            span                    = node[14:10] - node[9:5];
            node_next[4*n +: 4]     = successor;
            node_next_ok[n]         = (successor > n) && (successor <= {launch_groups, 2'b11});
            node_length[8*n +: 8]   = (taken && (node[14:10] >= node[9:5])) ? ({1'b0, span, node[16:15]} + 8'd1) : 8'd0;
            node_first[5*n +: 5]    = node[9:5];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid[0] <= 1'b0;
        end else begin
            stage_valid[0] <= launch_valid;
        end
    end

    always @(posedge clk) begin
        stage_slot[0]    <= launch_slot;
        stage_tag[0]     <= launch_tag;
        stage_drop[0]    <= launch_drop;
        stage_next[0]    <= node_next;
        stage_next_ok[0] <= node_next_ok;
        stage_length[0]  <= node_length;
        stage_first[0]   <= node_first;
        stage_errors[0]  <= graph_errors;
        stage_visited[0] <= 16'b0;
    end

    // ========================================================================
    // Visits: node m is visited when a visited node n < m names it
    // ========================================================================

    genvar s;
    generate
        for (s = 1; s < STAGES; s = s + 1) begin : g_block
            reg [15:0] visited;
            integer    target;
            integer    source;

            always @(*) begin
                visited = stage_visited[s-1];
                for (target = 4*(s-1); target < 4*s; target = target + 1) begin
                    visited[target] = (target == 0);
                    for (source = 0; source < target; source = source + 1) begin
                        if (visited[source] && stage_next_ok[s-1][source] && (stage_next[s-1][4*source +: 4] == target)) begin
                            visited[target] = 1'b1;
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    stage_valid[s] <= 1'b0;
                end else begin
                    stage_valid[s] <= stage_valid[s-1];
                end
            end

            always @(posedge clk) begin
                stage_slot[s]    <= stage_slot[s-1];
                stage_tag[s]     <= stage_tag[s-1];
                stage_drop[s]    <= stage_drop[s-1];
                stage_next[s]    <= stage_next[s-1];
                stage_next_ok[s] <= stage_next_ok[s-1];
                stage_length[s]  <= stage_length[s-1];
                stage_first[s]   <= stage_first[s-1];
                stage_errors[s]  <= stage_errors[s-1];
                stage_visited[s] <= visited;
            end
        end
    endgenerate

    assign walk_valid   = stage_valid[STAGES-1];
    assign walk_slot    = stage_slot[STAGES-1];
    assign walk_tag     = stage_tag[STAGES-1];
    assign walk_drop    = stage_drop[STAGES-1];
    assign walk_visited = stage_visited[STAGES-1];
    assign walk_length  = stage_length[STAGES-1];
    assign walk_first   = stage_first[STAGES-1];
    assign walk_errors  = stage_errors[STAGES-1];

endmodule
