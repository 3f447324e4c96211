// ============================================================================
// flat_case_part.v   Partition of the flat-timing case: one bank
// ============================================================================

module flat_case_part (clk, address, q);
    input        clk;
    input  [5:0] address;
    output       q;

    wire [63:0] read_data;
    wire        rd_q;

    fakeregfile_64x64 \u_row_read.g_bank[0].u_ram  (
        .rclk      (clk),
        .ren_in    (1'b1),
        .raddr_in  (address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (1'b0),
        .waddr_in  (address),
        .wdata_in  (64'b0),
        .wmask_in  (64'b0)
    );

    DFFHQNx1_ASAP7_75t_R \u_rd.row_reg  (.CLK(clk), .D(read_data[0]), .QN(rd_q));
    INVx1_ASAP7_75t_R    u_out          (.A(rd_q),  .Y(q));

endmodule
