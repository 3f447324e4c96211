// ============================================================================
// dpr_cfg_bridge.v   Core side of the AXI slave and pipe fan-out
// ============================================================================

module dpr_cfg_bridge (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         released,

    // From the AXI side, launched on axi_clk
    input  wire         axi_live,
    input  wire         req_toggle,
    input  wire         req_write,
    input  wire         req_broadcast,
    input  wire [1:0]   req_pipe,
    input  wire [10:0]  req_word,
    input  wire [31:0]  req_wdata,

    // To the AXI side
    output wire         core_live,
    output wire         rsp_toggle,
    output wire         rsp_err,
    output wire [31:0]  rsp_rdata,

    // Pipe configuration ports
    output wire [3:0]   cfg_req_valid,
    output wire         cfg_req_write,
    output wire [10:0]  cfg_req_addr,
    output wire [31:0]  cfg_req_wdata,
    input  wire [3:0]   cfg_rsp_valid,
    input  wire [3:0]   cfg_rsp_err,
    input  wire [127:0] cfg_rsp_rdata
);

    reg        live_q;
    reg        req_taken;
    reg [3:0]  pending;
    reg        orphan;
    reg        rsp_toggle_q;
    reg        rsp_err_q;
    reg [31:0] rsp_rdata_q;
    reg [3:0]  req_valid_q;
    reg        req_write_q;
    reg [10:0] req_addr_q;
    reg [31:0] req_wdata_q;

    integer p;

    // New request
    wire       idle        = (pending == 4'b0000);
    wire       new_request = live_q & axi_live & idle & (req_toggle ^ req_taken);
    wire [3:0] targets     = req_broadcast ? 4'b1111 : (4'b0001 << req_pipe);

    // Responses
    wire [3:0] answered      = cfg_rsp_valid & pending;
    wire [3:0] pending_after = pending & ~answered;
    wire       finish        = ~idle & (pending_after == 4'b0000);
    wire       answer_err    = |(answered & cfg_rsp_err);

    reg [31:0] answer_rdata;

    always @(*) begin
        answer_rdata = 32'h0000_0000;
        for (p = 0; p < 4; p = p + 1) begin
            if (answered[p]) begin
                answer_rdata = answer_rdata | cfg_rsp_rdata[32*p +: 32];
            end
        end
    end

    // Handshake state. While either side is down, the taken copy follows
    // the AXI toggle, so a toggle cleared by an AXI reset is never seen as
    // a request.
    always @(posedge clk) begin
        if (!reset_n) begin
            live_q       <= 1'b0;
            req_taken    <= req_toggle;
            pending      <= 4'b0000;
            orphan       <= 1'b0;
            rsp_toggle_q <= 1'b0;
            req_valid_q  <= 4'b0000;
        end else begin
            live_q      <= released;
            req_valid_q <= new_request ? targets : 4'b0000;

            if (new_request) begin
                pending <= targets;
            end else begin
                pending <= pending_after;
            end

            if (!live_q || !axi_live || new_request) begin
                req_taken <= req_toggle;
            end

            // A transfer whose AXI side was reset completes without a response
            if (finish) begin
                orphan <= 1'b0;
            end else if (!idle && !axi_live) begin
                orphan <= 1'b1;
            end

            if (finish && !orphan && axi_live) begin
                rsp_toggle_q <= ~rsp_toggle_q;
            end
        end
    end

    // Request fields and response collection
    always @(posedge clk) begin
        if (new_request) begin
            req_write_q <= req_write;
            req_addr_q  <= req_word;
            req_wdata_q <= req_wdata;
            rsp_err_q   <= 1'b0;
            rsp_rdata_q <= 32'h0000_0000;
        end else if (|answered) begin
            rsp_err_q   <= rsp_err_q | answer_err;
            rsp_rdata_q <= rsp_rdata_q | answer_rdata;
        end
    end

    // The AXI side sees the reset from the edge at which it reaches the
    // bridge, one edge before the live register clears.
    assign core_live     = live_q & reset_n;
    assign rsp_toggle    = rsp_toggle_q;
    assign rsp_err       = rsp_err_q;
    assign rsp_rdata     = rsp_rdata_q;
    assign cfg_req_valid = req_valid_q;
    assign cfg_req_write = req_write_q;
    assign cfg_req_addr  = req_addr_q;
    assign cfg_req_wdata = req_wdata_q;

endmodule
