// ============================================================================
// dpr_cfg_station.v   Configuration request and response pipeline register
// ============================================================================

module dpr_cfg_station (
    input  wire        clk,
    input  wire        reset_n,

    // Request, bridge to partition
    input  wire        in_req_valid,
    input  wire        in_req_write,
    input  wire [10:0] in_req_addr,
    input  wire [31:0] in_req_wdata,
    output wire        out_req_valid,
    output wire        out_req_write,
    output wire [10:0] out_req_addr,
    output wire [31:0] out_req_wdata,

    // Response, partition to bridge
    input  wire        in_rsp_valid,
    input  wire [31:0] in_rsp_rdata,
    input  wire        in_rsp_err,
    output wire        out_rsp_valid,
    output wire [31:0] out_rsp_rdata,
    output wire        out_rsp_err
);

    reg        req_valid_q;
    reg        req_write_q;
    reg [10:0] req_addr_q;
    reg [31:0] req_wdata_q;
    reg        rsp_valid_q;
    reg [31:0] rsp_rdata_q;
    reg        rsp_err_q;

    // Pulses
    always @(posedge clk) begin
        if (!reset_n) begin
            req_valid_q <= 1'b0;
            rsp_valid_q <= 1'b0;
        end else begin
            req_valid_q <= in_req_valid;
            rsp_valid_q <= in_rsp_valid;
        end
    end

    // Fields
    always @(posedge clk) begin
        req_write_q <= in_req_write;
        req_addr_q  <= in_req_addr;
        req_wdata_q <= in_req_wdata;
        rsp_rdata_q <= in_rsp_rdata;
        rsp_err_q   <= in_rsp_err;
    end

    assign out_req_valid = req_valid_q;
    assign out_req_write = req_write_q;
    assign out_req_addr  = req_addr_q;
    assign out_req_wdata = req_wdata_q;
    assign out_rsp_valid = rsp_valid_q;
    assign out_rsp_rdata = rsp_rdata_q;
    assign out_rsp_err   = rsp_err_q;

endmodule
