// ============================================================================
// dpr_reset_tree.v   Registered distribution of the core reset
// ============================================================================

module dpr_reset_tree (
    input  wire       clk,
    input  wire       reset_n,

    output wire [3:0] partition_reset_n,
    output wire [3:0] inner_reset_n,
    output wire [3:0] north_reset_n,
    output wire [3:0] south_reset_n,
    output wire       bridge_reset_n,
    output wire       released
);

    reg       root_q;
    reg [3:0] partition_q;
    reg [3:0] inner_q;
    reg [3:0] north_q;
    reg [3:0] south_q;
    reg       bridge_q;
    reg       released_q;

    // Spine centre
    always @(posedge clk) begin
        root_q   <= reset_n;
        bridge_q <= root_q;
    end

    // Release order: partitions, inner stations, pin stations, then the
    // AXI slave. The pin stations take their assertion from the root, so
    // the pins stop accepting in the same cycle as the partitions enter
    // reset.
    always @(posedge clk) begin
        partition_q <= {4{root_q}};
        inner_q     <= partition_q;
        north_q     <= inner_q & {4{root_q}};
        south_q     <= inner_q & {4{root_q}};
        released_q  <= (&north_q) & (&south_q);
    end

    assign partition_reset_n = partition_q;
    assign inner_reset_n     = inner_q;
    assign north_reset_n     = north_q;
    assign south_reset_n     = south_q;
    assign bridge_reset_n    = bridge_q;
    assign released          = released_q;

endmodule
