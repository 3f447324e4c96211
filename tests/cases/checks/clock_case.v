// ============================================================================
// clock_case.v   Unbalanced clock tree for the clock checks
// ============================================================================

module clock_case (clk, d, q);
    input  clk;
    input  d;
    output q;

    wire [7:0] branch;
    wire       near_q;
    wire       far_q;

    // One flop on the root, the other eight buffers down
    BUFx2_ASAP7_75t_R u_clkbuf0 (.A(clk),       .Y(branch[0]));
    BUFx2_ASAP7_75t_R u_clkbuf1 (.A(branch[0]), .Y(branch[1]));
    BUFx2_ASAP7_75t_R u_clkbuf2 (.A(branch[1]), .Y(branch[2]));
    BUFx2_ASAP7_75t_R u_clkbuf3 (.A(branch[2]), .Y(branch[3]));
    BUFx2_ASAP7_75t_R u_clkbuf4 (.A(branch[3]), .Y(branch[4]));
    BUFx2_ASAP7_75t_R u_clkbuf5 (.A(branch[4]), .Y(branch[5]));
    BUFx2_ASAP7_75t_R u_clkbuf6 (.A(branch[5]), .Y(branch[6]));
    BUFx2_ASAP7_75t_R u_clkbuf7 (.A(branch[6]), .Y(branch[7]));

    DFFHQNx1_ASAP7_75t_R u_near (.CLK(clk),       .D(d),      .QN(near_q));
    DFFHQNx1_ASAP7_75t_R u_far  (.CLK(branch[7]), .D(near_q), .QN(far_q));
    INVx1_ASAP7_75t_R    u_out  (.A(far_q),       .Y(q));

endmodule
