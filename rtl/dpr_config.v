// ============================================================================
// dpr_config.v   Configuration port, tenant registers and counters
// ============================================================================

module dpr_config (
    input  wire         clk,
    input  wire         rst_n,

    // Configuration port
    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    input  wire [10:0]  cfg_req_addr,
    input  wire [31:0]  cfg_req_wdata,
    output reg          cfg_rsp_valid,
    output reg  [31:0]  cfg_rsp_rdata,
    output reg          cfg_rsp_err,

    // Tenant registers, three bits a tenant: groups minus one and enable
    output wire [191:0] tenant_state,
    output reg          tenant_write,
    output reg  [5:0]   tenant_write_index,

    // Node access through the graph memories
    output reg          node_pending,
    output wire         node_force,
    output reg          node_write,
    output reg  [9:0]   node_address,
    output reg  [33:0]  node_code,
    input  wire         node_grant,
    input  wire         node_read_valid,
    input  wire [26:0]  node_read_data,
    input  wire         node_read_corrected,
    input  wire         node_read_uncorrectable,

    // Counter events
    input  wire         phv_stored,
    input  wire         burst_sent_event,
    input  wire         beat_discard_event,
    input  wire         drop_disabled_event,
    input  wire         drop_ecc_event,
    input  wire [2:0]   ecc_corrected_count,
    input  wire         credit_overflow_event,
    input  wire [4:0]   credit_level
);

    // Register map
    localparam [10:0] ADDRESS_TENANT     = 11'h400;
    localparam [10:0] ADDRESS_COUNTER    = 11'h440;
    localparam [10:0] ADDRESS_CREDIT     = 11'h447;
    localparam [10:0] ADDRESS_ERR_INJECT = 11'h448;
    localparam        COUNTERS           = 7;
    localparam        FORCE_WAIT         = 3'd4;

    // Request register
    reg         request_valid;
    reg         request_write;
    reg  [10:0] request_address;
    reg  [31:0] request_wdata;
    reg         busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_req_valid && !busy;
        end
    end

    always @(posedge clk) begin
        if (cfg_req_valid && !busy) begin
            request_write   <= cfg_req_write;
            request_address <= cfg_req_addr;
            request_wdata   <= cfg_req_wdata;
        end
    end

    // Address decode
    wire        hit_node       = (request_address[10] == 1'b0);
    wire        hit_tenant     = (request_address[10:6] == ADDRESS_TENANT[10:6]);
    wire        hit_counter    = (request_address[10:3] == ADDRESS_COUNTER[10:3]) && (request_address[2:0] != 3'd7);
    wire        hit_credit     = (request_address == ADDRESS_CREDIT);
    wire        hit_err_inject = (request_address == ADDRESS_ERR_INJECT);
    wire [2:0]  counter_index  = request_address[2:0];
    wire [5:0]  tenant_index   = request_address[5:0];

    wire        register_access = request_valid && !hit_node;
    wire        register_error  = !(hit_tenant || hit_counter || hit_err_inject || (hit_credit && !request_write));
    wire        register_write  = register_access && request_write && !register_error;

    // Tenant registers
    reg  [63:0] tenant_enable;
    reg  [1:0]  tenant_groups [0:63];

    genvar t;
    generate
        for (t = 0; t < 64; t = t + 1) begin : g_tenant
            always @(posedge clk) begin
                if (!rst_n) begin
                    tenant_enable[t] <= 1'b0;
                    tenant_groups[t] <= 2'd0;
                end else if (register_write && hit_tenant && (tenant_index == t)) begin
                    tenant_enable[t] <= request_wdata[0];
                    tenant_groups[t] <= request_wdata[5:4];
                end
            end
            assign tenant_state[3*t +: 3] = {tenant_groups[t], tenant_enable[t]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            tenant_write <= 1'b0;
        end else begin
            tenant_write <= register_write && hit_tenant;
        end
    end

    always @(posedge clk) begin
        tenant_write_index <= tenant_index;
    end

    // Error injection
    reg  [5:0]  inject_position_a;
    reg         inject_enable_a;
    reg  [5:0]  inject_position_b;
    reg         inject_enable_b;
    wire [15:0] inject_readback = {inject_enable_b, 1'b0, inject_position_b, inject_enable_a, 1'b0, inject_position_a};
    wire        inject_clear    = node_grant && node_write;

    always @(posedge clk) begin
        if (!rst_n || inject_clear) begin
            inject_position_a <= 6'd0;
            inject_enable_a   <= 1'b0;
            inject_position_b <= 6'd0;
            inject_enable_b   <= 1'b0;
        end else if (register_write && hit_err_inject) begin
            inject_position_a <= request_wdata[5:0];
            inject_enable_a   <= request_wdata[7];
            inject_position_b <= request_wdata[13:8];
            inject_enable_b   <= request_wdata[15];
        end
    end

    // Counters
    reg  [31:0] counter [0:COUNTERS-1];
    wire [2:0]  counter_increment [0:COUNTERS-1];

    assign counter_increment[0] = {2'b00, phv_stored};
    assign counter_increment[1] = {2'b00, burst_sent_event};
    assign counter_increment[2] = {2'b00, drop_disabled_event};
    assign counter_increment[3] = {2'b00, drop_ecc_event};
    assign counter_increment[4] = ecc_corrected_count;
    assign counter_increment[5] = {2'b00, credit_overflow_event};
    assign counter_increment[6] = {2'b00, beat_discard_event};

    genvar c;
    generate
        for (c = 0; c < COUNTERS; c = c + 1) begin : g_counter
            always @(posedge clk) begin
                if (!rst_n) begin
                    counter[c] <= 32'd0;
                end else if (register_write && hit_counter && (counter_index == c)) begin
                    counter[c] <= 32'd0;
                end else begin
                    counter[c] <= counter[c] + {29'd0, counter_increment[c]};
                end
            end
        end
    endgenerate

    // Register readback
    reg  [31:0] register_rdata;
    integer     k;

    always @(*) begin
        register_rdata = 32'd0;
        if (hit_tenant) begin
            register_rdata = {26'd0, tenant_groups[tenant_index], 3'b000, tenant_enable[tenant_index]};
        end
        for (k = 0; k < COUNTERS; k = k + 1) begin
            if (hit_counter && (counter_index == k)) begin
                register_rdata = counter[k];
            end
        end
        if (hit_credit) begin
            register_rdata = {27'd0, credit_level};
        end
        if (hit_err_inject) begin
            register_rdata = {16'd0, inject_readback};
        end
        if (request_write || register_error) begin
            register_rdata = 32'd0;
        end
    end

    // Node request: the stored code word takes the injected flips
    wire [33:0] encoded;
    reg  [33:0] inject_mask;

    dpr_node_encode u_encode (
        .data (request_wdata[26:0]),
        .code (encoded)
    );

    always @(*) begin
        for (k = 0; k < 34; k = k + 1) begin
            inject_mask[k] = (inject_enable_a && (inject_position_a == k)) ^ (inject_enable_b && (inject_position_b == k));
        end
    end

    reg [2:0] wait_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            node_pending <= 1'b0;
        end else if (request_valid && hit_node) begin
            node_pending <= 1'b1;
        end else if (node_grant) begin
            node_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (request_valid && hit_node) begin
            node_write   <= request_write;
            node_address <= request_address[9:0];
            node_code    <= encoded ^ inject_mask;
        end
    end

    always @(posedge clk) begin
        if (!node_pending || node_grant) begin
            wait_count <= 3'd0;
        end else if (wait_count != FORCE_WAIT) begin
            wait_count <= wait_count + 3'd1;
        end
    end

    assign node_force = node_pending && (wait_count == FORCE_WAIT);

    // Completion
    reg         write_granted;
    reg         done_valid;
    reg  [31:0] done_rdata;
    reg         done_err;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_granted <= 1'b0;
            done_valid    <= 1'b0;
        end else begin
            write_granted <= node_grant && node_write;
            done_valid    <= register_access || write_granted || node_read_valid;
        end
    end

    always @(posedge clk) begin
        if (register_access) begin
            done_rdata <= register_rdata;
            done_err   <= register_error;
        end else begin
            done_rdata <= {node_read_uncorrectable, node_read_corrected, 3'b000, node_read_data};
            done_err   <= 1'b0;
        end
        if (write_granted) begin
            done_rdata <= 32'd0;
        end
    end

    // Response
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_rsp_valid <= 1'b0;
            busy          <= 1'b0;
        end else begin
            cfg_rsp_valid <= done_valid;
            if (cfg_req_valid && !busy) begin
                busy <= 1'b1;
            end else if (done_valid) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        cfg_rsp_rdata <= done_valid ? done_rdata : 32'd0;
        cfg_rsp_err   <= done_valid && done_err;
    end

endmodule
