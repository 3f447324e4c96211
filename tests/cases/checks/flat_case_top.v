// ============================================================================
// flat_case_top.v   Top of the flat-timing case: four placements
// ============================================================================

module flat_case_top (clk, address, q);
    input        clk;
    input  [5:0] address;
    output [3:0] q;

    flat_case_part u_pipe0 (.clk(clk), .address(address), .q(q[0]));
    flat_case_part u_pipe1 (.clk(clk), .address(address), .q(q[1]));
    flat_case_part u_pipe2 (.clk(clk), .address(address), .q(q[2]));
    flat_case_part u_pipe3 (.clk(clk), .address(address), .q(q[3]));

endmodule
