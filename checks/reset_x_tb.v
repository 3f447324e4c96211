// ============================================================================
// reset_x_tb.v   Control outputs known after a power-up reset
// ============================================================================

`timescale 1ns/1ps

`ifndef RESET_CYCLES
`define RESET_CYCLES 4
`endif

`ifndef CHECK_CYCLES
`define CHECK_CYCLES 200
`endif

module reset_x_tb;

    reg         clk;
    reg         axi_clk;
    reg         rst_n;
    reg         axi_aresetn;
    reg  [31:0] filler;
    integer     cycle;
    integer     unknown;

    wire [3:0]  phv_ready;
    wire [3:0]  bo_valid;
    wire [3:0]  bo_last;
    wire [3:0]  bo_up;
    wire        awready;
    wire        wready;
    wire        arready;
    wire        bvalid;
    wire        rvalid;

    // Valid inputs low, ready inputs high, data at a seeded value
    chixoy_dpr dut (
        .clk            (clk),
        .axi_clk        (axi_clk),
        .rst_n          (rst_n),
        .axi_aresetn    (axi_aresetn),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (awready),
        .s_axi_awaddr   (filler[15:0]),
        .s_axi_awprot   (3'b000),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (wready),
        .s_axi_wdata    (filler),
        .s_axi_wstrb    (4'b1111),
        .s_axi_bvalid   (bvalid),
        .s_axi_bready   (1'b1),
        .s_axi_bresp    (),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (arready),
        .s_axi_araddr   (filler[15:0]),
        .s_axi_arprot   (3'b000),
        .s_axi_rvalid   (rvalid),
        .s_axi_rready   (1'b1),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .phv0_valid   (1'b0),
        .phv0_ready   (phv_ready[0]),
        .phv0_last    (1'b0),
        .phv0_data    ({16{filler}}),
        .phv0_hv      (filler),
        .phv0_tenant  (filler[5:0]),
        .phv0_tag     (filler[15:0]),
        .bo0_valid    (bo_valid[0]),
        .bo0_last     (bo_last[0]),
        .bo0_bytes    (),
        .bo0_tag      (),
        .bo0_data     (),
        .bo0_up       (bo_up[0]),
        .bo0_credit   (1'b0),
        .phv1_valid   (1'b0),
        .phv1_ready   (phv_ready[1]),
        .phv1_last    (1'b0),
        .phv1_data    ({16{filler}}),
        .phv1_hv      (filler),
        .phv1_tenant  (filler[5:0]),
        .phv1_tag     (filler[15:0]),
        .bo1_valid    (bo_valid[1]),
        .bo1_last     (bo_last[1]),
        .bo1_bytes    (),
        .bo1_tag      (),
        .bo1_data     (),
        .bo1_up       (bo_up[1]),
        .bo1_credit   (1'b0),
        .phv2_valid   (1'b0),
        .phv2_ready   (phv_ready[2]),
        .phv2_last    (1'b0),
        .phv2_data    ({16{filler}}),
        .phv2_hv      (filler),
        .phv2_tenant  (filler[5:0]),
        .phv2_tag     (filler[15:0]),
        .bo2_valid    (bo_valid[2]),
        .bo2_last     (bo_last[2]),
        .bo2_bytes    (),
        .bo2_tag      (),
        .bo2_data     (),
        .bo2_up       (bo_up[2]),
        .bo2_credit   (1'b0),
        .phv3_valid   (1'b0),
        .phv3_ready   (phv_ready[3]),
        .phv3_last    (1'b0),
        .phv3_data    ({16{filler}}),
        .phv3_hv      (filler),
        .phv3_tenant  (filler[5:0]),
        .phv3_tag     (filler[15:0]),
        .bo3_valid    (bo_valid[3]),
        .bo3_last     (bo_last[3]),
        .bo3_bytes    (),
        .bo3_tag      (),
        .bo3_data     (),
        .bo3_up       (bo_up[3]),
        .bo3_credit   (1'b0)
    );

    // Core clock 709 ps; the AXI clock is half of it, rising with it
    initial clk = 1'b0;
    always #0.3545 clk = ~clk;

    initial axi_clk = 1'b0;
    always @(posedge clk) axi_clk <= ~axi_clk;

    // Control outputs, one bit each
    wire [24:0] control = {phv_ready, bo_valid, bo_last, bo_up, awready, wready, arready, bvalid, rvalid};

    task report_unknown;
        begin
            if (^phv_ready === 1'bx) $display("UNKNOWN cycle %0d phv_ready %b", cycle, phv_ready);
            if (^bo_valid === 1'bx)  $display("UNKNOWN cycle %0d bo_valid %b", cycle, bo_valid);
            if (^bo_last === 1'bx)   $display("UNKNOWN cycle %0d bo_last %b", cycle, bo_last);
            if (^bo_up === 1'bx)     $display("UNKNOWN cycle %0d bo_up %b", cycle, bo_up);
            if (^{awready, wready, arready, bvalid, rvalid} === 1'bx)
                $display("UNKNOWN cycle %0d s_axi awready %b wready %b arready %b bvalid %b rvalid %b",
                         cycle, awready, wready, arready, bvalid, rvalid);
        end
    endtask

    // Both resets from power-up for their minimum length of four of their
    // own cycles, released apart from any clock edge as asynchronous inputs
    initial begin
        filler      = $urandom;
        rst_n       = 1'b0;
        axi_aresetn = 1'b0;
        unknown     = 0;
        repeat (`RESET_CYCLES) @(posedge axi_clk);
        #0.2;
        rst_n       = 1'b1;
        axi_aresetn = 1'b1;

        for (cycle = 0; cycle < `CHECK_CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            if (^control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    report_unknown;
            end
        end
        $display("RESET_X cycles %0d unknown %0d", `CHECK_CYCLES, unknown);
        $finish;
    end

endmodule
