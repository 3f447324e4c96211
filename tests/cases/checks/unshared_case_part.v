// ============================================================================
// unshared_case_part.v   Partition of the unshared-clock case: one register
// ============================================================================

module unshared_case_part (clk, d, q);
    input  clk;
    input  d;
    output q;

    wire clk_leaf;
    wire stage_q;

    BUFx2_ASAP7_75t_R    u_clkbuf (.A(clk),          .Y(clk_leaf));
    DFFHQNx1_ASAP7_75t_R u_stage  (.CLK(clk_leaf),   .D(d), .QN(stage_q));
    INVx1_ASAP7_75t_R    u_out    (.A(stage_q),      .Y(q));

endmodule
