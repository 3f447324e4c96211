// ============================================================================
// dpr_credit.v   Burst credits, link-up and burst-link reservation
// ============================================================================

module dpr_credit (
    input  wire       clk,
    input  wire       rst_n,

    // Burst link
    output reg        bo_up,
    input  wire       bo_credit,

    // Beats started and what they may start
    input  wire [1:0] fire_bursts,
    output wire       allow_one,
    output wire       allow_two,

    // Status
    output reg  [4:0] credit_level,
    output reg        credit_overflow_event
);

    // Link-up two edges after the reset is released
    reg up_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            up_pending <= 1'b0;
            bo_up      <= 1'b0;
        end else begin
            up_pending <= 1'b1;
            bo_up      <= up_pending;
        end
    end

    // Credit input register, closed while the link is down
    reg credit_return;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= bo_credit && bo_up;
        end
    end

    // Counter: bursts are taken before a returned credit is added, and a
    // beat never takes more than the level, so the sum lies in 0 to 32
    wire [5:0] level_sum = {1'b0, credit_level} - {4'd0, fire_bursts} + {5'd0, credit_return};
    wire       overflow  = level_sum[5];

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_level          <= 5'd0;
            credit_overflow_event <= 1'b0;
        end else begin
            credit_level          <= overflow ? 5'd31 : level_sum[4:0];
            credit_overflow_event <= overflow;
        end
    end

    // A beat that completes two bursts holds the next link cycle for the tail
    reg tail_reserved;

    always @(posedge clk) begin
        if (!rst_n) begin
            tail_reserved <= 1'b0;
        end else begin
            tail_reserved <= (fire_bursts == 2'd2);
        end
    end

    assign allow_one = (credit_level != 5'd0) && !tail_reserved;
    assign allow_two = (credit_level[4:1] != 4'd0) && !tail_reserved;

endmodule
