// ============================================================================
// dpr_credit_station.v   Credit return pipeline register
// ============================================================================

module dpr_credit_station (
    input  wire clk,
    input  wire reset_n,
    input  wire in_credit,
    output wire out_credit
);

    reg credit_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= in_credit;
        end
    end

    assign out_credit = credit_q;

endmodule
