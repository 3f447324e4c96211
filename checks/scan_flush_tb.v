// ============================================================================
// scan_flush_tb.v   Shift-mode flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam CHAINS = `SCAN_CHAINS;

    reg               clk;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg  [CHAINS-1:0] history [0:`SCAN_LIMIT];
    reg  [CHAINS-1:0] base;
    reg  [CHAINS-1:0] seen;
    reg  [31:0]       length [0:CHAINS-1];
    reg  [31:0]       errors [0:CHAINS-1];
    reg  [31:0]       lfsr;
    integer           cycle;
    integer           chain;
    integer           longest;

    // Both clock ports take the scan clock in shift mode
    `SCAN_TOP dut (
        .clk       (clk),
`ifdef SCAN_AXI_CLOCK
        .axi_clk   (clk),
`endif
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Scan clock, 100 MHz
    initial clk = 1'b0;
    always #5 clk = ~clk;

    initial begin
        scan_in = {CHAINS{1'b0}};
        seen    = {CHAINS{1'b0}};
        lfsr    = 32'h1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            errors[chain] = 0;
        end

        // Fill every chain with zeros; the output then shows its inversion
        for (cycle = 0; cycle < `SCAN_LIMIT; cycle = cycle + 1)
            @(posedge clk);
        #1;
        base = scan_out;

        // Length: edges from a single one at the input to a change at the output
        @(negedge clk);
        scan_in = {CHAINS{1'b1}};
        @(negedge clk);
        scan_in = {CHAINS{1'b0}};
        for (cycle = 1; cycle <= `SCAN_LIMIT && seen != {CHAINS{1'b1}}; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (!seen[chain] && scan_out[chain] != base[chain]) begin
                    seen[chain]   = 1'b1;
                    length[chain] = cycle;
                end
            end
            @(negedge clk);
        end

        // Flush a pseudo-random pattern and compare it at each output
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (length[chain] > longest)
                longest = length[chain];
        for (cycle = 1; cycle <= longest + 256 && cycle <= `SCAN_LIMIT; cycle = cycle + 1) begin
            @(negedge clk);
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in = lfsr[CHAINS-1:0] ^ lfsr[31:32-CHAINS];
            history[cycle] = scan_in;
            @(posedge clk);
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (seen[chain] && cycle >= length[chain]) begin
                    if (scan_out[chain] !== (history[cycle - length[chain] + 1][chain] ^ base[chain]))
                        errors[chain] = errors[chain] + 1;
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("CHAIN %0d length %0d inverted %0d errors %0d found %0d",
                     chain, length[chain], base[chain], errors[chain], seen[chain]);
        $display("FLUSH DONE");
        $finish;
    end

endmodule
