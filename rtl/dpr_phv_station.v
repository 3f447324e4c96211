// ============================================================================
// dpr_phv_station.v   PHV link skid-buffer station with registered ready
// ============================================================================

module dpr_phv_station #(
    parameter WIDTH       = 567,
    parameter GATE_CLOCKS = 1
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             test_mode,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg             skid_valid;
    reg             ready_q;
    reg [WIDTH-1:0] main_data;
    reg [WIDTH-1:0] skid_data;


    // Handshake
    wire take      = in_valid & ready_q;
    wire main_free = ~main_valid | out_ready;
    wire main_load = main_free & (skid_valid | take);
    wire skid_load = take & ~main_free;

    wire main_valid_next = main_free ? (skid_valid | take) : 1'b1;
    wire skid_valid_next = main_free ? 1'b0 : (skid_valid | take);

    // Control registers
    always @(posedge clk) begin
        if (!reset_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q    <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            ready_q    <= ~skid_valid_next;
        end
    end

    // Data registers, clocked only when they load. A station at the pins
    // loads through enables instead: its load follows the input valid,
    // which arrives too late for a clock gate near the root of the tree.
    generate
        if (GATE_CLOCKS) begin : g_gated
            wire main_clk;
            wire skid_clk;

            dpr_clock_gate u_main_gate (
                .clk         (clk),
                .enable      (main_load),
                .test_enable (test_mode),
                .gated_clk   (main_clk)
            );

            dpr_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (skid_load),
                .test_enable (test_mode),
                .gated_clk   (skid_clk)
            );

            always @(posedge main_clk) begin
                main_data <= skid_valid ? skid_data : in_data;
            end

            always @(posedge skid_clk) begin
                skid_data <= in_data;
            end
        end else begin : g_enabled
            always @(posedge clk) begin
                if (main_load) begin
                    main_data <= skid_valid ? skid_data : in_data;
                end
            end

            always @(posedge clk) begin
                if (skid_load) begin
                    skid_data <= in_data;
                end
            end
        end
    endgenerate

    // Ready is gated with the station's reset, so that no beat is taken in
    // the cycle in which the reset reaches the station.
    assign in_ready  = ready_q & reset_n;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
