// ============================================================================
// dpr_fetch.v   Sideband read, dispatch and emit-graph fetch
// ============================================================================

module dpr_fetch (
    input  wire         clk,
    input  wire         rst_n,

    // Stored PHVs and the sideband bank read port
    input  wire         phv_stored,
    output reg          sideband_read_enable,
    output reg  [5:0]   sideband_read_address,
    input  wire [63:0]  sideband_read_data,

    // Tenant registers
    input  wire [191:0] tenant_state,
    input  wire         tenant_write,
    input  wire [5:0]   tenant_write_index,

    // Room in the beat planner
    input  wire         plan_space,
    output wire         dispatch,

    // Node access from the configuration port
    input  wire         node_pending,
    input  wire         node_force,
    input  wire         node_write,
    input  wire [9:0]   node_address,
    input  wire [33:0]  node_code,
    output wire         node_grant,
    output reg          node_read_valid,
    output reg  [26:0]  node_read_data,
    output reg          node_read_corrected,
    output reg          node_read_uncorrectable,

    // Graph memories
    output reg  [3:0]   graph_enable,
    output reg  [3:0]   graph_write,
    output reg  [31:0]  graph_address,
    output reg  [33:0]  graph_wdata,
    input  wire [135:0] graph_rdata,

    // Walk launch
    output reg          launch_valid,
    output reg  [31:0]  launch_hv,
    output reg  [1:0]   launch_groups,
    output reg  [5:0]   launch_slot,
    output reg  [15:0]  launch_tag,
    output reg          launch_drop,
    output reg  [399:0] graph_nodes,
    output reg  [15:0]  graph_errors,

    // Counter events
    output reg          drop_disabled_event,
    output reg  [2:0]   ecc_corrected_count
);

    localparam NODE_BITS   = 25;
    localparam FIFO_DEPTH  = 4;

    genvar j;

    // ========================================================================
    // Sideband read in ring order
    // ========================================================================

    reg  [6:0]  stored_count;
    reg  [5:0]  head_slot;
    reg  [2:0]  read_tokens;
    reg         capture;
    reg  [5:0]  capture_slot;
    wire        read_start;
    wire        r2_load;

    assign read_start = ((stored_count != 7'd0) || phv_stored) && (read_tokens != FIFO_DEPTH);

    always @(posedge clk) begin
        if (!rst_n) begin
            stored_count         <= 7'd0;
            head_slot            <= 6'd0;
            read_tokens          <= 3'd0;
            sideband_read_enable <= 1'b0;
            capture              <= 1'b0;
        end else begin
            stored_count         <= stored_count + {6'd0, phv_stored} - {6'd0, read_start};
            head_slot            <= head_slot + {5'd0, read_start};
            read_tokens          <= read_tokens + {2'd0, read_start} - {2'd0, r2_load};
            sideband_read_enable <= read_start;
            capture              <= sideband_read_enable;
        end
    end

    always @(posedge clk) begin
        sideband_read_address <= head_slot;
        capture_slot          <= sideband_read_address;
    end

    // ========================================================================
    // Sideband queue
    // ========================================================================

    reg  [5:0]  fifo_slot   [0:FIFO_DEPTH-1];
    reg  [31:0] fifo_hv     [0:FIFO_DEPTH-1];
    reg  [5:0]  fifo_tenant [0:FIFO_DEPTH-1];
    reg  [15:0] fifo_tag    [0:FIFO_DEPTH-1];
    reg  [1:0]  fifo_write_pointer;
    reg  [1:0]  fifo_read_pointer;
    reg  [2:0]  fifo_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer  <= 2'd0;
            fifo_count         <= 3'd0;
        end else begin
            fifo_write_pointer <= fifo_write_pointer + {1'b0, capture};
            fifo_read_pointer  <= fifo_read_pointer + {1'b0, r2_load};
            fifo_count         <= fifo_count + {2'd0, capture} - {2'd0, r2_load};
        end
    end

    always @(posedge clk) begin
        if (capture) begin
            fifo_slot[fifo_write_pointer]   <= capture_slot;
            fifo_hv[fifo_write_pointer]     <= sideband_read_data[63:32];
            fifo_tenant[fifo_write_pointer] <= sideband_read_data[31:26];
            fifo_tag[fifo_write_pointer]    <= sideband_read_data[25:10];
        end
    end

    // ========================================================================
    // Dispatch register with its tenant lookup
    // ========================================================================

    reg         r2_valid;
    reg  [5:0]  r2_slot;
    reg  [31:0] r2_hv;
    reg  [5:0]  r2_tenant;
    reg  [15:0] r2_tag;
    reg         r2_enable;
    reg  [1:0]  r2_groups;

    wire [5:0]  head_tenant = fifo_tenant[fifo_read_pointer];
    wire [2:0]  head_state  = tenant_state[3*head_tenant +: 3];
    wire [2:0]  own_state   = tenant_state[3*r2_tenant +: 3];

    assign r2_load = (fifo_count != 3'd0) && (!r2_valid || dispatch);

    always @(posedge clk) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
        end else if (r2_load) begin
            r2_valid <= 1'b1;
        end else if (dispatch) begin
            r2_valid <= 1'b0;
        end
    end

    // The lookup is repeated every cycle, so a waiting PHV sees a tenant write
    always @(posedge clk) begin
        if (r2_load) begin
            r2_slot   <= fifo_slot[fifo_read_pointer];
            r2_hv     <= fifo_hv[fifo_read_pointer];
            r2_tenant <= head_tenant;
            r2_tag    <= fifo_tag[fifo_read_pointer];
            r2_enable <= head_state[0];
            r2_groups <= head_state[2:1];
        end else begin
            r2_enable <= own_state[0];
            r2_groups <= own_state[2:1];
        end
    end

    // ========================================================================
    // Dispatch decision and memory arbitration
    // ========================================================================

    reg         held_valid;
    reg  [5:0]  held_tenant;
    reg  [1:0]  fetch_remaining;
    reg  [1:0]  fetch_group;
    reg  [5:0]  fetch_tenant;
    reg  [31:0] fetch_hv;
    reg  [1:0]  fetch_groups;
    reg  [5:0]  fetch_slot;
    reg  [15:0] fetch_tag;
    reg         fa_fetch;

    wire        r2_hit        = held_valid && (held_tenant == r2_tenant);
    wire        fetch_busy    = (fetch_remaining != 2'd0);
    wire        pass_dispatch = r2_valid && (!r2_enable || r2_hit) && plan_space && !fetch_busy && !fa_fetch;
    wire        fetch_want    = r2_valid && r2_enable && !r2_hit && plan_space && !fetch_busy;
    wire        walker_wants  = fetch_want || fetch_busy;
    wire        fetch_start   = fetch_want && !node_grant;
    wire        fetch_next    = fetch_busy && !node_grant;
    wire        walker_issue  = fetch_start || fetch_next;

    assign node_grant = node_pending && (node_force || !walker_wants);
    assign dispatch   = pass_dispatch || fetch_start;

    // Group issued this cycle
    wire [5:0]  issue_tenant = fetch_start ? r2_tenant : fetch_tenant;
    wire [1:0]  issue_group  = fetch_start ? 2'd0 : fetch_group;
    wire        issue_last   = fetch_start ? (r2_groups == 2'd0) : (fetch_remaining == 2'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_remaining <= 2'd0;
        end else if (fetch_start) begin
            fetch_remaining <= r2_groups;
        end else if (fetch_next) begin
            fetch_remaining <= fetch_remaining - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (fetch_start) begin
            fetch_group  <= 2'd1;
            fetch_tenant <= r2_tenant;
            fetch_hv     <= r2_hv;
            fetch_groups <= r2_groups;
            fetch_slot   <= r2_slot;
            fetch_tag    <= r2_tag;
        end else if (fetch_next) begin
            fetch_group  <= fetch_group + 2'd1;
        end
    end

    // Held graph: set when its fetch starts, cleared by any write to that tenant
    wire [5:0]  held_next_tenant = fetch_start ? r2_tenant : held_tenant;
    wire        held_write_node  = node_grant && node_write && (node_address[9:4] == held_next_tenant);
    wire        held_write_reg   = tenant_write && (tenant_write_index == held_next_tenant);

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (held_write_node || held_write_reg) begin
            held_valid <= 1'b0;
        end else if (fetch_start) begin
            held_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        held_tenant <= held_next_tenant;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_disabled_event <= 1'b0;
        end else begin
            drop_disabled_event <= pass_dispatch && !r2_enable;
        end
    end

    // ========================================================================
    // Graph memory inputs
    // ========================================================================

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_memory_input
            always @(posedge clk) begin
                if (!rst_n) begin
                    graph_enable[j] <= 1'b0;
                    graph_write[j]  <= 1'b0;
                end else begin
                    graph_enable[j] <= walker_issue || (node_grant && (node_address[1:0] == j));
                    graph_write[j]  <= node_grant && node_write && (node_address[1:0] == j);
                end
            end

            always @(posedge clk) begin
                graph_address[8*j +: 8] <= node_grant ? {node_address[9:4], node_address[3:2]} : {issue_tenant, issue_group};
            end
        end
    endgenerate

    always @(posedge clk) begin
        graph_wdata <= node_code;
    end

    // ========================================================================
    // Fetch marker pipeline: address, memory, read register, graph register
    // ========================================================================

    reg         fa_last;
    reg  [1:0]  fa_group;
    reg         fa_read;
    reg  [1:0]  fa_read_memory;
    reg  [31:0] fa_hv;
    reg  [1:0]  fa_groups;
    reg  [5:0]  fa_slot;
    reg  [15:0] fa_tag;

    reg         fb_fetch;
    reg         fb_last;
    reg  [1:0]  fb_group;
    reg         fb_pass;
    reg         fb_drop;
    reg         fb_read;
    reg  [1:0]  fb_read_memory;
    reg  [31:0] fb_hv;
    reg  [1:0]  fb_groups;
    reg  [5:0]  fb_slot;
    reg  [15:0] fb_tag;

    reg         fc_fetch;
    reg         fc_last;
    reg  [1:0]  fc_group;
    reg         fc_pass;
    reg         fc_drop;
    reg         fc_read;
    reg  [1:0]  fc_read_memory;
    reg  [31:0] fc_hv;
    reg  [1:0]  fc_groups;
    reg  [5:0]  fc_slot;
    reg  [15:0] fc_tag;
    reg  [135:0] fc_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            fa_fetch <= 1'b0;
            fa_read  <= 1'b0;
            fb_fetch <= 1'b0;
            fb_pass  <= 1'b0;
            fb_read  <= 1'b0;
            fc_fetch <= 1'b0;
            fc_pass  <= 1'b0;
            fc_read  <= 1'b0;
        end else begin
            fa_fetch <= walker_issue;
            fa_read  <= node_grant && !node_write;
            fb_fetch <= fa_fetch;
            fb_pass  <= pass_dispatch;
            fb_read  <= fa_read;
            fc_fetch <= fb_fetch;
            fc_pass  <= fb_pass;
            fc_read  <= fb_read;
        end
    end

    always @(posedge clk) begin
        fa_last        <= issue_last;
        fa_group       <= issue_group;
        fa_read_memory <= node_address[1:0];
        fa_hv          <= fetch_start ? r2_hv : fetch_hv;
        fa_groups      <= fetch_start ? r2_groups : fetch_groups;
        fa_slot        <= fetch_start ? r2_slot : fetch_slot;
        fa_tag         <= fetch_start ? r2_tag : fetch_tag;
    end

    always @(posedge clk) begin
        fb_last        <= fa_last;
        fb_group       <= fa_group;
        fb_drop        <= !r2_enable;
        fb_read_memory <= fa_read_memory;
        fb_hv          <= pass_dispatch ? r2_hv : fa_hv;
        fb_groups      <= pass_dispatch ? r2_groups : fa_groups;
        fb_slot        <= pass_dispatch ? r2_slot : fa_slot;
        fb_tag         <= pass_dispatch ? r2_tag : fa_tag;
    end

    always @(posedge clk) begin
        fc_last        <= fb_last;
        fc_group       <= fb_group;
        fc_drop        <= fb_pass && fb_drop;
        fc_read_memory <= fb_read_memory;
        fc_hv          <= fb_hv;
        fc_groups      <= fb_groups;
        fc_slot        <= fb_slot;
        fc_tag         <= fb_tag;
    end

    // Memory outputs are registered before the decoders
    always @(posedge clk) begin
        if (fb_fetch || fb_read) begin
            fc_data <= graph_rdata;
        end
    end

    // ========================================================================
    // Correction and the graph register
    // ========================================================================

    wire [26:0] decoded       [0:3];
    wire [3:0]  corrected;
    wire [3:0]  uncorrectable;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_decode
            dpr_node_decode u_decode (
                .code          (fc_data[34*j +: 34]),
                .data          (decoded[j]),
                .corrected     (corrected[j]),
                .uncorrectable (uncorrectable[j])
            );
        end
    endgenerate

    // Node 4g+j of the group comes from memory j
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            always @(posedge clk) begin
                if (fc_fetch && fc_group == g) begin
                    graph_nodes[4*NODE_BITS*g +: 4*NODE_BITS] <= {decoded[3][NODE_BITS-1:0], decoded[2][NODE_BITS-1:0],
                                                                  decoded[1][NODE_BITS-1:0], decoded[0][NODE_BITS-1:0]};
                    graph_errors[4*g +: 4]                    <= uncorrectable;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            ecc_corrected_count <= 3'd0;
        end else if (fc_fetch) begin
            ecc_corrected_count <= {2'd0, corrected[0]} + {2'd0, corrected[1]} + {2'd0, corrected[2]} + {2'd0, corrected[3]};
        end else begin
            ecc_corrected_count <= 3'd0;
        end
    end

    // Configuration readback
    always @(posedge clk) begin
        if (!rst_n) begin
            node_read_valid <= 1'b0;
        end else begin
            node_read_valid <= fc_read;
        end
    end

    always @(posedge clk) begin
        node_read_data          <= decoded[fc_read_memory];
        node_read_corrected     <= corrected[fc_read_memory];
        node_read_uncorrectable <= uncorrectable[fc_read_memory];
    end

    // Walk launch after the last group, or for a PHV that needs no fetch
    always @(posedge clk) begin
        if (!rst_n) begin
            launch_valid <= 1'b0;
        end else begin
            launch_valid <= (fc_fetch && fc_last) || fc_pass;
        end
    end

    always @(posedge clk) begin
        launch_hv     <= fc_hv;
        launch_groups <= fc_groups;
        launch_slot   <= fc_slot;
        launch_tag    <= fc_tag;
        launch_drop   <= fc_drop;
    end

endmodule
