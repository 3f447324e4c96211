// ============================================================================
// dpr_graph_ram.v   Emit-graph memory, 256 x 34, single port
// ============================================================================

module dpr_graph_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [33:0] write_data,
    output wire [33:0] read_data
);

    fakeram7_256x34 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
