// ============================================================================
// dpr_credit_station.v   Credit return pipeline register
// ============================================================================

module dpr_credit_station (
    input  wire clk,
    input  wire link_up,
    input  wire in_credit,
    output wire out_credit
);

    reg credit_q;

    // A credit counts only while the link is up. Link up is low through
    // every reset, so the register needs no reset of its own.
    always @(posedge clk) begin
        credit_q <= in_credit & link_up;
    end

    assign out_credit = credit_q;

endmodule
