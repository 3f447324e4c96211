// ============================================================================
// unshared_case_top.v   Top of the unshared-clock case: a long top branch
// ============================================================================

module unshared_case_top (clk, d, q);
    input        clk;
    input        d;
    output [3:0] q;

    wire        clk_root;
    wire [13:0] branch;
    wire        launch_q;
    wire [3:0]  part_q;
    wire [3:0]  sink_q;

    // The partitions take the root, the top registers fourteen buffers down
    BUFx2_ASAP7_75t_R u_root     (.A(clk),        .Y(clk_root));
    BUFx2_ASAP7_75t_R u_clkbuf0  (.A(clk_root),   .Y(branch[0]));
    BUFx2_ASAP7_75t_R u_clkbuf1  (.A(branch[0]),  .Y(branch[1]));
    BUFx2_ASAP7_75t_R u_clkbuf2  (.A(branch[1]),  .Y(branch[2]));
    BUFx2_ASAP7_75t_R u_clkbuf3  (.A(branch[2]),  .Y(branch[3]));
    BUFx2_ASAP7_75t_R u_clkbuf4  (.A(branch[3]),  .Y(branch[4]));
    BUFx2_ASAP7_75t_R u_clkbuf5  (.A(branch[4]),  .Y(branch[5]));
    BUFx2_ASAP7_75t_R u_clkbuf6  (.A(branch[5]),  .Y(branch[6]));
    BUFx2_ASAP7_75t_R u_clkbuf7  (.A(branch[6]),  .Y(branch[7]));
    BUFx2_ASAP7_75t_R u_clkbuf8  (.A(branch[7]),  .Y(branch[8]));
    BUFx2_ASAP7_75t_R u_clkbuf9  (.A(branch[8]),  .Y(branch[9]));
    BUFx2_ASAP7_75t_R u_clkbuf10 (.A(branch[9]),  .Y(branch[10]));
    BUFx2_ASAP7_75t_R u_clkbuf11 (.A(branch[10]), .Y(branch[11]));
    BUFx2_ASAP7_75t_R u_clkbuf12 (.A(branch[11]), .Y(branch[12]));
    BUFx2_ASAP7_75t_R u_clkbuf13 (.A(branch[12]), .Y(branch[13]));

    DFFHQNx1_ASAP7_75t_R u_launch (.CLK(branch[13]), .D(d), .QN(launch_q));

    unshared_case_part u_pipe0 (.clk(clk_root), .d(launch_q), .q(part_q[0]));
    unshared_case_part u_pipe1 (.clk(clk_root), .d(launch_q), .q(part_q[1]));
    unshared_case_part u_pipe2 (.clk(clk_root), .d(launch_q), .q(part_q[2]));
    unshared_case_part u_pipe3 (.clk(clk_root), .d(launch_q), .q(part_q[3]));

    DFFHQNx1_ASAP7_75t_R u_sink0 (.CLK(branch[13]), .D(part_q[0]), .QN(sink_q[0]));
    INVx1_ASAP7_75t_R    u_out0  (.A(sink_q[0]), .Y(q[0]));
    DFFHQNx1_ASAP7_75t_R u_sink1 (.CLK(branch[13]), .D(part_q[1]), .QN(sink_q[1]));
    INVx1_ASAP7_75t_R    u_out1  (.A(sink_q[1]), .Y(q[1]));
    DFFHQNx1_ASAP7_75t_R u_sink2 (.CLK(branch[13]), .D(part_q[2]), .QN(sink_q[2]));
    INVx1_ASAP7_75t_R    u_out2  (.A(sink_q[2]), .Y(q[2]));
    DFFHQNx1_ASAP7_75t_R u_sink3 (.CLK(branch[13]), .D(part_q[3]), .QN(sink_q[3]));
    INVx1_ASAP7_75t_R    u_out3  (.A(sink_q[3]), .Y(q[3]));

endmodule
