// ============================================================================
// reset_x_chixoy_dpr.v   Subsystem ports with one flop left unreset
// ============================================================================

// Every output is held low except bo0_valid, which comes from a flop that
// no reset clears, so it stays unknown after reset.
module chixoy_dpr (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_aresetn,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire           s_axi_awvalid,
    output wire           s_axi_awready,
    input  wire [15:0]    s_axi_awaddr,
    input  wire [2:0]     s_axi_awprot,
    input  wire           s_axi_wvalid,
    output wire           s_axi_wready,
    input  wire [31:0]    s_axi_wdata,
    input  wire [3:0]     s_axi_wstrb,
    output wire           s_axi_bvalid,
    input  wire           s_axi_bready,
    output wire [1:0]     s_axi_bresp,
    input  wire           s_axi_arvalid,
    output wire           s_axi_arready,
    input  wire [15:0]    s_axi_araddr,
    input  wire [2:0]     s_axi_arprot,
    output wire           s_axi_rvalid,
    input  wire           s_axi_rready,
    output wire [31:0]    s_axi_rdata,
    output wire [1:0]     s_axi_rresp,
    input  wire           phv0_valid,
    output wire           phv0_ready,
    input  wire           phv0_last,
    input  wire [511:0]   phv0_data,
    input  wire [31:0]    phv0_hv,
    input  wire [5:0]     phv0_tenant,
    input  wire [15:0]    phv0_tag,
    output wire           bo0_valid,
    output wire           bo0_last,
    output wire [6:0]     bo0_bytes,
    output wire [15:0]    bo0_tag,
    output wire [511:0]   bo0_data,
    output wire           bo0_up,
    input  wire           bo0_credit,
    input  wire           phv1_valid,
    output wire           phv1_ready,
    input  wire           phv1_last,
    input  wire [511:0]   phv1_data,
    input  wire [31:0]    phv1_hv,
    input  wire [5:0]     phv1_tenant,
    input  wire [15:0]    phv1_tag,
    output wire           bo1_valid,
    output wire           bo1_last,
    output wire [6:0]     bo1_bytes,
    output wire [15:0]    bo1_tag,
    output wire [511:0]   bo1_data,
    output wire           bo1_up,
    input  wire           bo1_credit,
    input  wire           phv2_valid,
    output wire           phv2_ready,
    input  wire           phv2_last,
    input  wire [511:0]   phv2_data,
    input  wire [31:0]    phv2_hv,
    input  wire [5:0]     phv2_tenant,
    input  wire [15:0]    phv2_tag,
    output wire           bo2_valid,
    output wire           bo2_last,
    output wire [6:0]     bo2_bytes,
    output wire [15:0]    bo2_tag,
    output wire [511:0]   bo2_data,
    output wire           bo2_up,
    input  wire           bo2_credit,
    input  wire           phv3_valid,
    output wire           phv3_ready,
    input  wire           phv3_last,
    input  wire [511:0]   phv3_data,
    input  wire [31:0]    phv3_hv,
    input  wire [5:0]     phv3_tenant,
    input  wire [15:0]    phv3_tag,
    output wire           bo3_valid,
    output wire           bo3_last,
    output wire [6:0]     bo3_bytes,
    output wire [15:0]    bo3_tag,
    output wire [511:0]   bo3_data,
    output wire           bo3_up,
    input  wire           bo3_credit
);

    reg stale;

    always @(posedge clk) begin
        stale <= stale;
    end

    assign bo0_valid = stale;
    assign s_axi_awready = {$bits(s_axi_awready){1'b0}};
    assign s_axi_wready = {$bits(s_axi_wready){1'b0}};
    assign s_axi_bvalid = {$bits(s_axi_bvalid){1'b0}};
    assign s_axi_bresp = {$bits(s_axi_bresp){1'b0}};
    assign s_axi_arready = {$bits(s_axi_arready){1'b0}};
    assign s_axi_rvalid = {$bits(s_axi_rvalid){1'b0}};
    assign s_axi_rdata = {$bits(s_axi_rdata){1'b0}};
    assign s_axi_rresp = {$bits(s_axi_rresp){1'b0}};
    assign phv0_ready = {$bits(phv0_ready){1'b0}};
    assign bo0_last = {$bits(bo0_last){1'b0}};
    assign bo0_bytes = {$bits(bo0_bytes){1'b0}};
    assign bo0_tag = {$bits(bo0_tag){1'b0}};
    assign bo0_data = {$bits(bo0_data){1'b0}};
    assign bo0_up = {$bits(bo0_up){1'b0}};
    assign phv1_ready = {$bits(phv1_ready){1'b0}};
    assign bo1_valid = {$bits(bo1_valid){1'b0}};
    assign bo1_last = {$bits(bo1_last){1'b0}};
    assign bo1_bytes = {$bits(bo1_bytes){1'b0}};
    assign bo1_tag = {$bits(bo1_tag){1'b0}};
    assign bo1_data = {$bits(bo1_data){1'b0}};
    assign bo1_up = {$bits(bo1_up){1'b0}};
    assign phv2_ready = {$bits(phv2_ready){1'b0}};
    assign bo2_valid = {$bits(bo2_valid){1'b0}};
    assign bo2_last = {$bits(bo2_last){1'b0}};
    assign bo2_bytes = {$bits(bo2_bytes){1'b0}};
    assign bo2_tag = {$bits(bo2_tag){1'b0}};
    assign bo2_data = {$bits(bo2_data){1'b0}};
    assign bo2_up = {$bits(bo2_up){1'b0}};
    assign phv3_ready = {$bits(phv3_ready){1'b0}};
    assign bo3_valid = {$bits(bo3_valid){1'b0}};
    assign bo3_last = {$bits(bo3_last){1'b0}};
    assign bo3_bytes = {$bits(bo3_bytes){1'b0}};
    assign bo3_tag = {$bits(bo3_tag){1'b0}};
    assign bo3_data = {$bits(bo3_data){1'b0}};
    assign bo3_up = {$bits(bo3_up){1'b0}};
    assign scan_out = 16'h0000;

endmodule
