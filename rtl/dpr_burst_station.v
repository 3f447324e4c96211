// ============================================================================
// dpr_burst_station.v   Burst link and link-up pipeline register
// ============================================================================

module dpr_burst_station #(
    parameter WIDTH = 536
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             test_mode,

    input  wire             in_valid,
    input  wire             in_up,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    output wire             out_up,
    output wire [WIDTH-1:0] out_data
);

    reg             valid_q;
    reg             up_q;
    reg [WIDTH-1:0] data_q;

    wire            data_clk;

    // Valid and link up
    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
            up_q    <= 1'b0;
        end else begin
            valid_q <= in_valid;
            up_q    <= in_up;
        end
    end

    // Burst fields, clocked only with a burst
    dpr_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= in_data;
    end

    // Outputs are gated with the station's reset, so they fall in the cycle
    // in which the reset reaches the station. The top data bit is the
    // stream's last flag, held low without a burst.
    assign out_valid = valid_q & reset_n;
    assign out_up    = up_q & reset_n;
    assign out_data  = {data_q[WIDTH-1] & valid_q & reset_n, data_q[WIDTH-2:0]};

endmodule
