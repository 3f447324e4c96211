// ============================================================================
// scan_unbalanced.v   Two scan chains of three and two flops
// ============================================================================

module scan_unbalanced (clk, test_mode, scan_en, scan_in, scan_out, d);
    input        clk;
    input        test_mode;
    input        scan_en;
    input  [1:0] scan_in;
    output [1:0] scan_out;
    input        d;

    wire q0;
    wire q1;
    wire q2;
    wire q2_n;
    wire q3;
    wire q4;

    // Chain 0: three flops of three thresholds, an inverter and a buffer
    SDFHx1_ASAP7_75t_R  u_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
    SDFHx1_ASAP7_75t_L  u_flop1 (.CLK(clk), .D(d), .SE(scan_en), .SI(q0),         .QN(q1));
    SDFHx1_ASAP7_75t_SL u_flop2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q1),         .QN(q2));
    INVx1_ASAP7_75t_R   u_inv   (.A(q2),   .Y(q2_n));
    BUFx2_ASAP7_75t_R   u_buf   (.A(q2_n), .Y(scan_out[0]));

    // Chain 1: two flops
    SDFHx1_ASAP7_75t_R  u_flop3 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
    SDFHx1_ASAP7_75t_R  u_flop4 (.CLK(clk), .D(d), .SE(scan_en), .SI(q3),         .QN(q4));
    assign scan_out[1] = q4;

endmodule
