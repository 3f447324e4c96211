// ============================================================================
// dpr_crossbar.v   Byte-packing crossbar across all lanes
// ============================================================================

module dpr_crossbar #(
    parameter LANES = 32
) (
    input  wire               clk,
    input  wire [7*LANES-1:0] issue_source,
    input  wire [1023:0]      row,
    output wire [8*LANES-1:0] lane_bytes
);

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            dpr_crossbar_lane u_lane (
                .clk          (clk),
                .issue_source (issue_source[7 * lane +: 7]),
                .row          (row),
                .lane_byte    (lane_bytes[8 * lane +: 8])
            );
        end
    endgenerate

endmodule
