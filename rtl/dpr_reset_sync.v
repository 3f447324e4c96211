// ============================================================================
// dpr_reset_sync.v   Two-stage synchronizer for an asynchronous reset
// ============================================================================

module dpr_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire sync_reset_n
);

    reg first_stage;
    reg second_stage;

    // The first stage is the only flop that may go metastable; it stays off the scan chains
    always @(posedge clk) begin
        first_stage  <= async_reset_n;
        second_stage <= first_stage;
    end

    assign sync_reset_n = second_stage;

endmodule
