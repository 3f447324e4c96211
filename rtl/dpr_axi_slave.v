// ============================================================================
// dpr_axi_slave.v   AXI4-Lite slave, AXI clock side
// ============================================================================

module dpr_axi_slave (
    input  wire         axi_clk,
    input  wire         reset_n,

    // AXI4-Lite
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    // To the core side
    output wire         axi_live,
    output wire         req_toggle,
    output wire         req_write,
    output wire         req_broadcast,
    output wire [1:0]   req_pipe,
    output wire [10:0]  req_word,
    output wire [31:0]  req_wdata,

    // From the core side, launched on clk
    input  wire         core_reset_n,
    input  wire         core_live,
    input  wire         rsp_toggle,
    input  wire         rsp_err,
    input  wire [31:0]  rsp_rdata
);

    localparam RESP_OKAY   = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    reg        live_q;
    reg        aw_held;
    reg        w_held;
    reg        ar_held;
    reg        aw_lost;
    reg        w_lost;
    reg        ar_lost;
    reg [15:2] aw_addr;
    reg [31:0] w_data;
    reg        w_strb_full;
    reg [15:2] ar_addr;
    reg        awready_q;
    reg        wready_q;
    reg        arready_q;
    reg        serving;
    reg        serve_write;
    reg        waiting;
    reg        req_toggle_q;
    reg        rsp_seen;
    reg        bvalid_q;
    reg        rvalid_q;
    reg [1:0]  bresp_q;
    reg [1:0]  rresp_q;
    reg [31:0] rdata_q;

    // Channel handshakes
    wire aw_take = s_axi_awvalid & awready_q;
    wire w_take  = s_axi_wvalid & wready_q;
    wire ar_take = s_axi_arvalid & arready_q;
    wire b_done  = bvalid_q & s_axi_bready;
    wire r_done  = rvalid_q & s_axi_rready;

    // Service start, a complete write ahead of a read
    wire start_write = ~serving & aw_held & w_held;
    wire start_read  = ~serving & ~(aw_held & w_held) & ar_held;
    wire start       = start_write | start_read;
    wire local_error = start_write ? ~w_strb_full : ar_addr[15];
    wire start_lost  = start_write ? (aw_lost | w_lost) : ar_lost;
    wire start_core  = start & ~local_error & ~start_lost & core_live;
    wire start_reply = start & ~start_core;

    // Core answer; a core reset ends the transfer with SLVERR
    wire core_answer = waiting & core_live & (rsp_toggle ^ rsp_seen);
    wire core_lost   = waiting & ~core_live;
    wire reply       = start_reply | core_answer | core_lost;
    wire reply_write = start ? start_write : serve_write;
    wire reply_err   = start_reply | core_lost | (core_answer & rsp_err);

    // Next channel state
    wire serving_next = (serving | start) & ~(b_done | r_done);
    wire aw_held_next = (aw_held | aw_take) & ~b_done;
    wire w_held_next  = (w_held | w_take) & ~b_done;
    wire ar_held_next = (ar_held | ar_take) & ~r_done;

    // The readies close on the synchronized core reset, two edges ahead of
    // the partitions, so that no address or data is taken at or after the
    // edge at which a partition enters reset.
    wire accept_next  = core_reset_n & core_live & ~serving_next;

    // An item held while the core side is down belongs to a transfer that
    // the reset ended, so its transfer is answered with SLVERR when it starts.
    wire aw_lost_next = aw_held_next & (aw_lost | ~core_live);
    wire w_lost_next  = w_held_next & (w_lost | ~core_live);
    wire ar_lost_next = ar_held_next & (ar_lost | ~core_live);

    // Reset distribution register of the AXI domain
    always @(posedge axi_clk) begin
        live_q <= reset_n;
    end

    // Control
    always @(posedge axi_clk) begin
        rsp_seen <= rsp_toggle;
        if (!live_q) begin
            aw_held      <= 1'b0;
            w_held       <= 1'b0;
            ar_held      <= 1'b0;
            aw_lost      <= 1'b0;
            w_lost       <= 1'b0;
            ar_lost      <= 1'b0;
            awready_q    <= 1'b0;
            wready_q     <= 1'b0;
            arready_q    <= 1'b0;
            serving      <= 1'b0;
            waiting      <= 1'b0;
            req_toggle_q <= 1'b0;
            bvalid_q     <= 1'b0;
            rvalid_q     <= 1'b0;
        end else begin
            aw_held   <= aw_held_next;
            w_held    <= w_held_next;
            ar_held   <= ar_held_next;
            aw_lost   <= aw_lost_next;
            w_lost    <= w_lost_next;
            ar_lost   <= ar_lost_next;
            awready_q <= accept_next & ~aw_held_next;
            wready_q  <= accept_next & ~w_held_next;
            arready_q <= accept_next & ~ar_held_next;
            serving   <= serving_next;

            if (start_core) begin
                waiting      <= 1'b1;
                req_toggle_q <= ~req_toggle_q;
            end else if (core_answer || core_lost) begin
                waiting <= 1'b0;
            end

            if (reply && reply_write) begin
                bvalid_q <= 1'b1;
            end else if (b_done) begin
                bvalid_q <= 1'b0;
            end

            if (reply && !reply_write) begin
                rvalid_q <= 1'b1;
            end else if (r_done) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    // Captured channel fields
    always @(posedge axi_clk) begin
        if (aw_take) begin
            aw_addr <= s_axi_awaddr[15:2];
        end
        if (w_take) begin
            w_data      <= s_axi_wdata;
            w_strb_full <= &s_axi_wstrb;
        end
        if (ar_take) begin
            ar_addr <= s_axi_araddr[15:2];
        end
        if (start) begin
            serve_write <= start_write;
        end
    end

    // Response fields
    always @(posedge axi_clk) begin
        if (reply) begin
            bresp_q <= reply_err ? RESP_SLVERR : RESP_OKAY;
            rresp_q <= reply_err ? RESP_SLVERR : RESP_OKAY;
            rdata_q <= (reply_write || reply_err) ? 32'h0000_0000 : rsp_rdata;
        end
    end

    assign s_axi_awready = awready_q;
    assign s_axi_wready  = wready_q;
    assign s_axi_arready = arready_q;
    assign s_axi_bvalid  = bvalid_q;
    assign s_axi_bresp   = bresp_q;
    assign s_axi_rvalid  = rvalid_q;
    assign s_axi_rresp   = rresp_q;
    assign s_axi_rdata   = rdata_q;

    assign axi_live      = live_q;
    assign req_toggle    = req_toggle_q;
    assign req_write     = serve_write;
    assign req_broadcast = serve_write & aw_addr[15];
    assign req_pipe      = serve_write ? aw_addr[14:13] : ar_addr[14:13];
    assign req_word      = serve_write ? aw_addr[12:2] : ar_addr[12:2];
    assign req_wdata     = w_data;

endmodule
