// ============================================================================
// chixoy_dpr.v   Deparser subsystem: spine and four pipe partitions
// ============================================================================

module chixoy_dpr (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_aresetn,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // AXI4-Lite slave
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    // Pipe 0
    input  wire         phv0_valid,
    output wire         phv0_ready,
    input  wire         phv0_last,
    input  wire [511:0] phv0_data,
    input  wire [31:0]  phv0_hv,
    input  wire [5:0]   phv0_tenant,
    input  wire [15:0]  phv0_tag,
    output wire         bo0_valid,
    output wire         bo0_last,
    output wire [6:0]   bo0_bytes,
    output wire [15:0]  bo0_tag,
    output wire [511:0] bo0_data,
    output wire         bo0_up,
    input  wire         bo0_credit,

    // Pipe 1
    input  wire         phv1_valid,
    output wire         phv1_ready,
    input  wire         phv1_last,
    input  wire [511:0] phv1_data,
    input  wire [31:0]  phv1_hv,
    input  wire [5:0]   phv1_tenant,
    input  wire [15:0]  phv1_tag,
    output wire         bo1_valid,
    output wire         bo1_last,
    output wire [6:0]   bo1_bytes,
    output wire [15:0]  bo1_tag,
    output wire [511:0] bo1_data,
    output wire         bo1_up,
    input  wire         bo1_credit,

    // Pipe 2
    input  wire         phv2_valid,
    output wire         phv2_ready,
    input  wire         phv2_last,
    input  wire [511:0] phv2_data,
    input  wire [31:0]  phv2_hv,
    input  wire [5:0]   phv2_tenant,
    input  wire [15:0]  phv2_tag,
    output wire         bo2_valid,
    output wire         bo2_last,
    output wire [6:0]   bo2_bytes,
    output wire [15:0]  bo2_tag,
    output wire [511:0] bo2_data,
    output wire         bo2_up,
    input  wire         bo2_credit,

    // Pipe 3
    input  wire         phv3_valid,
    output wire         phv3_ready,
    input  wire         phv3_last,
    input  wire [511:0] phv3_data,
    input  wire [31:0]  phv3_hv,
    input  wire [5:0]   phv3_tenant,
    input  wire [15:0]  phv3_tag,
    output wire         bo3_valid,
    output wire         bo3_last,
    output wire [6:0]   bo3_bytes,
    output wire [15:0]  bo3_tag,
    output wire [511:0] bo3_data,
    output wire         bo3_up,
    input  wire         bo3_credit
);


    // ========================================================================
    // Resets
    // ========================================================================

    wire       core_reset_sync_n;
    wire       axi_reset_sync_n;
    wire [3:0] partition_reset_n;
    wire [3:0] inner_reset_n;
    wire [3:0] north_reset_n;
    wire [3:0] south_reset_n;
    wire       bridge_reset_n;
    wire       released;

    dpr_reset_sync u_core_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (core_reset_sync_n)
    );

    dpr_reset_sync u_axi_reset_sync (
        .clk           (axi_clk),
        .async_reset_n (axi_aresetn),
        .sync_reset_n  (axi_reset_sync_n)
    );

    dpr_reset_tree u_reset_tree (
        .clk               (clk),
        .reset_n           (core_reset_sync_n),
        .partition_reset_n (partition_reset_n),
        .inner_reset_n     (inner_reset_n),
        .north_reset_n     (north_reset_n),
        .south_reset_n     (south_reset_n),
        .bridge_reset_n    (bridge_reset_n),
        .released          (released)
    );

    // ========================================================================
    // AXI4-Lite slave and configuration fan-out
    // ========================================================================

    wire         axi_live;
    wire         req_toggle;
    wire         req_write;
    wire         req_broadcast;
    wire [1:0]   req_pipe;
    wire [10:0]  req_word;
    wire [31:0]  req_wdata;
    wire         core_live;
    wire         rsp_toggle;
    wire         rsp_err;
    wire [31:0]  rsp_rdata;

    wire [3:0]   bridge_req_valid;
    wire         bridge_req_write;
    wire [10:0]  bridge_req_addr;
    wire [31:0]  bridge_req_wdata;
    wire [3:0]   bridge_rsp_valid;
    wire [3:0]   bridge_rsp_err;
    wire [127:0] bridge_rsp_rdata;

    dpr_axi_slave u_axi_slave (
        .axi_clk       (axi_clk),
        .reset_n       (axi_reset_sync_n),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .axi_live      (axi_live),
        .req_toggle    (req_toggle),
        .req_write     (req_write),
        .req_broadcast (req_broadcast),
        .req_pipe      (req_pipe),
        .req_word      (req_word),
        .req_wdata     (req_wdata),
        .core_reset_n  (core_reset_sync_n),
        .core_live     (core_live),
        .rsp_toggle    (rsp_toggle),
        .rsp_err       (rsp_err),
        .rsp_rdata     (rsp_rdata)
    );

    dpr_cfg_bridge u_cfg_bridge (
        .clk           (clk),
        .reset_n       (bridge_reset_n),
        .released      (released),
        .axi_live      (axi_live),
        .req_toggle    (req_toggle),
        .req_write     (req_write),
        .req_broadcast (req_broadcast),
        .req_pipe      (req_pipe),
        .req_word      (req_word),
        .req_wdata     (req_wdata),
        .core_live     (core_live),
        .rsp_toggle    (rsp_toggle),
        .rsp_err       (rsp_err),
        .rsp_rdata     (rsp_rdata),
        .cfg_req_valid (bridge_req_valid),
        .cfg_req_write (bridge_req_write),
        .cfg_req_addr  (bridge_req_addr),
        .cfg_req_wdata (bridge_req_wdata),
        .cfg_rsp_valid (bridge_rsp_valid),
        .cfg_rsp_err   (bridge_rsp_err),
        .cfg_rsp_rdata (bridge_rsp_rdata)
    );

    // ========================================================================
    // Pipe 0
    // ========================================================================

    wire         phv0_mid_valid;
    wire         phv0_mid_ready;
    wire [566:0] phv0_mid_data;
    wire         pipe0_phv_valid;
    wire         pipe0_phv_ready;
    wire [566:0] pipe0_phv_data;

    wire         pipe0_bo_valid;
    wire         pipe0_bo_up;
    wire         pipe0_bo_last;
    wire [6:0]   pipe0_bo_bytes;
    wire [15:0]  pipe0_bo_tag;
    wire [511:0] pipe0_bo_data;
    wire         bo0_mid_valid;
    wire         bo0_mid_up;
    wire [535:0] bo0_mid_data;

    wire         credit0_mid;
    wire         pipe0_bo_credit;

    wire         pipe0_cfg_req_valid;
    wire         pipe0_cfg_req_write;
    wire [10:0]  pipe0_cfg_req_addr;
    wire [31:0]  pipe0_cfg_req_wdata;
    wire         pipe0_cfg_rsp_valid;
    wire [31:0]  pipe0_cfg_rsp_rdata;
    wire         pipe0_cfg_rsp_err;

    // PHV link: pin station, then inner station
    dpr_phv_station #(
        .GATE_CLOCKS (0)
    ) u_phv0_pin (
        .clk       (clk),
        .reset_n   (north_reset_n[0]),
        .test_mode (test_mode),
        .in_valid  (phv0_valid),
        .in_ready  (phv0_ready),
        .in_data   ({phv0_last, phv0_data, phv0_hv, phv0_tenant, phv0_tag}),
        .out_valid (phv0_mid_valid),
        .out_ready (phv0_mid_ready),
        .out_data  (phv0_mid_data)
    );

    dpr_phv_station u_phv0_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[0]),
        .test_mode (test_mode),
        .in_valid  (phv0_mid_valid),
        .in_ready  (phv0_mid_ready),
        .in_data   (phv0_mid_data),
        .out_valid (pipe0_phv_valid),
        .out_ready (pipe0_phv_ready),
        .out_data  (pipe0_phv_data)
    );

    // Burst link: inner station, then pin station
    dpr_burst_station u_bo0_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[0]),
        .test_mode (test_mode),
        .in_valid  (pipe0_bo_valid),
        .in_up     (pipe0_bo_up),
        .in_data   ({pipe0_bo_last, pipe0_bo_bytes, pipe0_bo_tag, pipe0_bo_data}),
        .out_valid (bo0_mid_valid),
        .out_up    (bo0_mid_up),
        .out_data  (bo0_mid_data)
    );

    dpr_burst_station u_bo0_pin (
        .clk       (clk),
        .reset_n   (south_reset_n[0]),
        .test_mode (test_mode),
        .in_valid  (bo0_mid_valid),
        .in_up     (bo0_mid_up),
        .in_data   (bo0_mid_data),
        .out_valid (bo0_valid),
        .out_up    (bo0_up),
        .out_data  ({bo0_last, bo0_bytes, bo0_tag, bo0_data})
    );

    // Credit return: pin station, then inner station
    dpr_credit_station u_credit0_pin (
        .clk        (clk),
        .link_up    (bo0_up),
        .in_credit  (bo0_credit),
        .out_credit (credit0_mid)
    );

    dpr_credit_station u_credit0_inner (
        .clk        (clk),
        .link_up    (1'b1),
        .in_credit  (credit0_mid),
        .out_credit (pipe0_bo_credit)
    );

    // Configuration port
    dpr_cfg_station u_cfg0 (
        .clk           (clk),
        .reset_n       (inner_reset_n[0]),
        .in_req_valid  (bridge_req_valid[0]),
        .in_req_write  (bridge_req_write),
        .in_req_addr   (bridge_req_addr),
        .in_req_wdata  (bridge_req_wdata),
        .out_req_valid (pipe0_cfg_req_valid),
        .out_req_write (pipe0_cfg_req_write),
        .out_req_addr  (pipe0_cfg_req_addr),
        .out_req_wdata (pipe0_cfg_req_wdata),
        .in_rsp_valid  (pipe0_cfg_rsp_valid),
        .in_rsp_rdata  (pipe0_cfg_rsp_rdata),
        .in_rsp_err    (pipe0_cfg_rsp_err),
        .out_rsp_valid (bridge_rsp_valid[0]),
        .out_rsp_rdata (bridge_rsp_rdata[32*0 +: 32]),
        .out_rsp_err   (bridge_rsp_err[0])
    );

    // Partition
    dpr_pipe u_pipe0 (
        .clk           (clk),
        .rst_n         (partition_reset_n[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4*0 +: 4]),
        .scan_out      (scan_out[4*0 +: 4]),
        .phv_valid     (pipe0_phv_valid),
        .phv_ready     (pipe0_phv_ready),
        .phv_last      (pipe0_phv_data[566]),
        .phv_data      (pipe0_phv_data[565:54]),
        .phv_hv        (pipe0_phv_data[53:22]),
        .phv_tenant    (pipe0_phv_data[21:16]),
        .phv_tag       (pipe0_phv_data[15:0]),
        .bo_valid      (pipe0_bo_valid),
        .bo_last       (pipe0_bo_last),
        .bo_bytes      (pipe0_bo_bytes),
        .bo_tag        (pipe0_bo_tag),
        .bo_data       (pipe0_bo_data),
        .bo_up         (pipe0_bo_up),
        .bo_credit     (pipe0_bo_credit),
        .cfg_req_valid (pipe0_cfg_req_valid),
        .cfg_req_write (pipe0_cfg_req_write),
        .cfg_req_addr  (pipe0_cfg_req_addr),
        .cfg_req_wdata (pipe0_cfg_req_wdata),
        .cfg_rsp_valid (pipe0_cfg_rsp_valid),
        .cfg_rsp_rdata (pipe0_cfg_rsp_rdata),
        .cfg_rsp_err   (pipe0_cfg_rsp_err)
    );

    // ========================================================================
    // Pipe 1
    // ========================================================================

    wire         phv1_mid_valid;
    wire         phv1_mid_ready;
    wire [566:0] phv1_mid_data;
    wire         pipe1_phv_valid;
    wire         pipe1_phv_ready;
    wire [566:0] pipe1_phv_data;

    wire         pipe1_bo_valid;
    wire         pipe1_bo_up;
    wire         pipe1_bo_last;
    wire [6:0]   pipe1_bo_bytes;
    wire [15:0]  pipe1_bo_tag;
    wire [511:0] pipe1_bo_data;
    wire         bo1_mid_valid;
    wire         bo1_mid_up;
    wire [535:0] bo1_mid_data;

    wire         credit1_mid;
    wire         pipe1_bo_credit;

    wire         pipe1_cfg_req_valid;
    wire         pipe1_cfg_req_write;
    wire [10:0]  pipe1_cfg_req_addr;
    wire [31:0]  pipe1_cfg_req_wdata;
    wire         pipe1_cfg_rsp_valid;
    wire [31:0]  pipe1_cfg_rsp_rdata;
    wire         pipe1_cfg_rsp_err;

    // PHV link: pin station, then inner station
    dpr_phv_station #(
        .GATE_CLOCKS (0)
    ) u_phv1_pin (
        .clk       (clk),
        .reset_n   (north_reset_n[1]),
        .test_mode (test_mode),
        .in_valid  (phv1_valid),
        .in_ready  (phv1_ready),
        .in_data   ({phv1_last, phv1_data, phv1_hv, phv1_tenant, phv1_tag}),
        .out_valid (phv1_mid_valid),
        .out_ready (phv1_mid_ready),
        .out_data  (phv1_mid_data)
    );

    dpr_phv_station u_phv1_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[1]),
        .test_mode (test_mode),
        .in_valid  (phv1_mid_valid),
        .in_ready  (phv1_mid_ready),
        .in_data   (phv1_mid_data),
        .out_valid (pipe1_phv_valid),
        .out_ready (pipe1_phv_ready),
        .out_data  (pipe1_phv_data)
    );

    // Burst link: inner station, then pin station
    dpr_burst_station u_bo1_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[1]),
        .test_mode (test_mode),
        .in_valid  (pipe1_bo_valid),
        .in_up     (pipe1_bo_up),
        .in_data   ({pipe1_bo_last, pipe1_bo_bytes, pipe1_bo_tag, pipe1_bo_data}),
        .out_valid (bo1_mid_valid),
        .out_up    (bo1_mid_up),
        .out_data  (bo1_mid_data)
    );

    dpr_burst_station u_bo1_pin (
        .clk       (clk),
        .reset_n   (south_reset_n[1]),
        .test_mode (test_mode),
        .in_valid  (bo1_mid_valid),
        .in_up     (bo1_mid_up),
        .in_data   (bo1_mid_data),
        .out_valid (bo1_valid),
        .out_up    (bo1_up),
        .out_data  ({bo1_last, bo1_bytes, bo1_tag, bo1_data})
    );

    // Credit return: pin station, then inner station
    dpr_credit_station u_credit1_pin (
        .clk        (clk),
        .link_up    (bo1_up),
        .in_credit  (bo1_credit),
        .out_credit (credit1_mid)
    );

    dpr_credit_station u_credit1_inner (
        .clk        (clk),
        .link_up    (1'b1),
        .in_credit  (credit1_mid),
        .out_credit (pipe1_bo_credit)
    );

    // Configuration port
    dpr_cfg_station u_cfg1 (
        .clk           (clk),
        .reset_n       (inner_reset_n[1]),
        .in_req_valid  (bridge_req_valid[1]),
        .in_req_write  (bridge_req_write),
        .in_req_addr   (bridge_req_addr),
        .in_req_wdata  (bridge_req_wdata),
        .out_req_valid (pipe1_cfg_req_valid),
        .out_req_write (pipe1_cfg_req_write),
        .out_req_addr  (pipe1_cfg_req_addr),
        .out_req_wdata (pipe1_cfg_req_wdata),
        .in_rsp_valid  (pipe1_cfg_rsp_valid),
        .in_rsp_rdata  (pipe1_cfg_rsp_rdata),
        .in_rsp_err    (pipe1_cfg_rsp_err),
        .out_rsp_valid (bridge_rsp_valid[1]),
        .out_rsp_rdata (bridge_rsp_rdata[32*1 +: 32]),
        .out_rsp_err   (bridge_rsp_err[1])
    );

    // Partition
    dpr_pipe u_pipe1 (
        .clk           (clk),
        .rst_n         (partition_reset_n[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4*1 +: 4]),
        .scan_out      (scan_out[4*1 +: 4]),
        .phv_valid     (pipe1_phv_valid),
        .phv_ready     (pipe1_phv_ready),
        .phv_last      (pipe1_phv_data[566]),
        .phv_data      (pipe1_phv_data[565:54]),
        .phv_hv        (pipe1_phv_data[53:22]),
        .phv_tenant    (pipe1_phv_data[21:16]),
        .phv_tag       (pipe1_phv_data[15:0]),
        .bo_valid      (pipe1_bo_valid),
        .bo_last       (pipe1_bo_last),
        .bo_bytes      (pipe1_bo_bytes),
        .bo_tag        (pipe1_bo_tag),
        .bo_data       (pipe1_bo_data),
        .bo_up         (pipe1_bo_up),
        .bo_credit     (pipe1_bo_credit),
        .cfg_req_valid (pipe1_cfg_req_valid),
        .cfg_req_write (pipe1_cfg_req_write),
        .cfg_req_addr  (pipe1_cfg_req_addr),
        .cfg_req_wdata (pipe1_cfg_req_wdata),
        .cfg_rsp_valid (pipe1_cfg_rsp_valid),
        .cfg_rsp_rdata (pipe1_cfg_rsp_rdata),
        .cfg_rsp_err   (pipe1_cfg_rsp_err)
    );

    // ========================================================================
    // Pipe 2
    // ========================================================================

    wire         phv2_mid_valid;
    wire         phv2_mid_ready;
    wire [566:0] phv2_mid_data;
    wire         pipe2_phv_valid;
    wire         pipe2_phv_ready;
    wire [566:0] pipe2_phv_data;

    wire         pipe2_bo_valid;
    wire         pipe2_bo_up;
    wire         pipe2_bo_last;
    wire [6:0]   pipe2_bo_bytes;
    wire [15:0]  pipe2_bo_tag;
    wire [511:0] pipe2_bo_data;
    wire         bo2_mid_valid;
    wire         bo2_mid_up;
    wire [535:0] bo2_mid_data;

    wire         credit2_mid;
    wire         pipe2_bo_credit;

    wire         pipe2_cfg_req_valid;
    wire         pipe2_cfg_req_write;
    wire [10:0]  pipe2_cfg_req_addr;
    wire [31:0]  pipe2_cfg_req_wdata;
    wire         pipe2_cfg_rsp_valid;
    wire [31:0]  pipe2_cfg_rsp_rdata;
    wire         pipe2_cfg_rsp_err;

    // PHV link: pin station, then inner station
    dpr_phv_station #(
        .GATE_CLOCKS (0)
    ) u_phv2_pin (
        .clk       (clk),
        .reset_n   (north_reset_n[2]),
        .test_mode (test_mode),
        .in_valid  (phv2_valid),
        .in_ready  (phv2_ready),
        .in_data   ({phv2_last, phv2_data, phv2_hv, phv2_tenant, phv2_tag}),
        .out_valid (phv2_mid_valid),
        .out_ready (phv2_mid_ready),
        .out_data  (phv2_mid_data)
    );

    dpr_phv_station u_phv2_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[2]),
        .test_mode (test_mode),
        .in_valid  (phv2_mid_valid),
        .in_ready  (phv2_mid_ready),
        .in_data   (phv2_mid_data),
        .out_valid (pipe2_phv_valid),
        .out_ready (pipe2_phv_ready),
        .out_data  (pipe2_phv_data)
    );

    // Burst link: inner station, then pin station
    dpr_burst_station u_bo2_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[2]),
        .test_mode (test_mode),
        .in_valid  (pipe2_bo_valid),
        .in_up     (pipe2_bo_up),
        .in_data   ({pipe2_bo_last, pipe2_bo_bytes, pipe2_bo_tag, pipe2_bo_data}),
        .out_valid (bo2_mid_valid),
        .out_up    (bo2_mid_up),
        .out_data  (bo2_mid_data)
    );

    dpr_burst_station u_bo2_pin (
        .clk       (clk),
        .reset_n   (south_reset_n[2]),
        .test_mode (test_mode),
        .in_valid  (bo2_mid_valid),
        .in_up     (bo2_mid_up),
        .in_data   (bo2_mid_data),
        .out_valid (bo2_valid),
        .out_up    (bo2_up),
        .out_data  ({bo2_last, bo2_bytes, bo2_tag, bo2_data})
    );

    // Credit return: pin station, then inner station
    dpr_credit_station u_credit2_pin (
        .clk        (clk),
        .link_up    (bo2_up),
        .in_credit  (bo2_credit),
        .out_credit (credit2_mid)
    );

    dpr_credit_station u_credit2_inner (
        .clk        (clk),
        .link_up    (1'b1),
        .in_credit  (credit2_mid),
        .out_credit (pipe2_bo_credit)
    );

    // Configuration port
    dpr_cfg_station u_cfg2 (
        .clk           (clk),
        .reset_n       (inner_reset_n[2]),
        .in_req_valid  (bridge_req_valid[2]),
        .in_req_write  (bridge_req_write),
        .in_req_addr   (bridge_req_addr),
        .in_req_wdata  (bridge_req_wdata),
        .out_req_valid (pipe2_cfg_req_valid),
        .out_req_write (pipe2_cfg_req_write),
        .out_req_addr  (pipe2_cfg_req_addr),
        .out_req_wdata (pipe2_cfg_req_wdata),
        .in_rsp_valid  (pipe2_cfg_rsp_valid),
        .in_rsp_rdata  (pipe2_cfg_rsp_rdata),
        .in_rsp_err    (pipe2_cfg_rsp_err),
        .out_rsp_valid (bridge_rsp_valid[2]),
        .out_rsp_rdata (bridge_rsp_rdata[32*2 +: 32]),
        .out_rsp_err   (bridge_rsp_err[2])
    );

    // Partition
    dpr_pipe u_pipe2 (
        .clk           (clk),
        .rst_n         (partition_reset_n[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4*2 +: 4]),
        .scan_out      (scan_out[4*2 +: 4]),
        .phv_valid     (pipe2_phv_valid),
        .phv_ready     (pipe2_phv_ready),
        .phv_last      (pipe2_phv_data[566]),
        .phv_data      (pipe2_phv_data[565:54]),
        .phv_hv        (pipe2_phv_data[53:22]),
        .phv_tenant    (pipe2_phv_data[21:16]),
        .phv_tag       (pipe2_phv_data[15:0]),
        .bo_valid      (pipe2_bo_valid),
        .bo_last       (pipe2_bo_last),
        .bo_bytes      (pipe2_bo_bytes),
        .bo_tag        (pipe2_bo_tag),
        .bo_data       (pipe2_bo_data),
        .bo_up         (pipe2_bo_up),
        .bo_credit     (pipe2_bo_credit),
        .cfg_req_valid (pipe2_cfg_req_valid),
        .cfg_req_write (pipe2_cfg_req_write),
        .cfg_req_addr  (pipe2_cfg_req_addr),
        .cfg_req_wdata (pipe2_cfg_req_wdata),
        .cfg_rsp_valid (pipe2_cfg_rsp_valid),
        .cfg_rsp_rdata (pipe2_cfg_rsp_rdata),
        .cfg_rsp_err   (pipe2_cfg_rsp_err)
    );

    // ========================================================================
    // Pipe 3
    // ========================================================================

    wire         phv3_mid_valid;
    wire         phv3_mid_ready;
    wire [566:0] phv3_mid_data;
    wire         pipe3_phv_valid;
    wire         pipe3_phv_ready;
    wire [566:0] pipe3_phv_data;

    wire         pipe3_bo_valid;
    wire         pipe3_bo_up;
    wire         pipe3_bo_last;
    wire [6:0]   pipe3_bo_bytes;
    wire [15:0]  pipe3_bo_tag;
    wire [511:0] pipe3_bo_data;
    wire         bo3_mid_valid;
    wire         bo3_mid_up;
    wire [535:0] bo3_mid_data;

    wire         credit3_mid;
    wire         pipe3_bo_credit;

    wire         pipe3_cfg_req_valid;
    wire         pipe3_cfg_req_write;
    wire [10:0]  pipe3_cfg_req_addr;
    wire [31:0]  pipe3_cfg_req_wdata;
    wire         pipe3_cfg_rsp_valid;
    wire [31:0]  pipe3_cfg_rsp_rdata;
    wire         pipe3_cfg_rsp_err;

    // PHV link: pin station, then inner station
    dpr_phv_station #(
        .GATE_CLOCKS (0)
    ) u_phv3_pin (
        .clk       (clk),
        .reset_n   (north_reset_n[3]),
        .test_mode (test_mode),
        .in_valid  (phv3_valid),
        .in_ready  (phv3_ready),
        .in_data   ({phv3_last, phv3_data, phv3_hv, phv3_tenant, phv3_tag}),
        .out_valid (phv3_mid_valid),
        .out_ready (phv3_mid_ready),
        .out_data  (phv3_mid_data)
    );

    dpr_phv_station u_phv3_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[3]),
        .test_mode (test_mode),
        .in_valid  (phv3_mid_valid),
        .in_ready  (phv3_mid_ready),
        .in_data   (phv3_mid_data),
        .out_valid (pipe3_phv_valid),
        .out_ready (pipe3_phv_ready),
        .out_data  (pipe3_phv_data)
    );

    // Burst link: inner station, then pin station
    dpr_burst_station u_bo3_inner (
        .clk       (clk),
        .reset_n   (inner_reset_n[3]),
        .test_mode (test_mode),
        .in_valid  (pipe3_bo_valid),
        .in_up     (pipe3_bo_up),
        .in_data   ({pipe3_bo_last, pipe3_bo_bytes, pipe3_bo_tag, pipe3_bo_data}),
        .out_valid (bo3_mid_valid),
        .out_up    (bo3_mid_up),
        .out_data  (bo3_mid_data)
    );

    dpr_burst_station u_bo3_pin (
        .clk       (clk),
        .reset_n   (south_reset_n[3]),
        .test_mode (test_mode),
        .in_valid  (bo3_mid_valid),
        .in_up     (bo3_mid_up),
        .in_data   (bo3_mid_data),
        .out_valid (bo3_valid),
        .out_up    (bo3_up),
        .out_data  ({bo3_last, bo3_bytes, bo3_tag, bo3_data})
    );

    // Credit return: pin station, then inner station
    dpr_credit_station u_credit3_pin (
        .clk        (clk),
        .link_up    (bo3_up),
        .in_credit  (bo3_credit),
        .out_credit (credit3_mid)
    );

    dpr_credit_station u_credit3_inner (
        .clk        (clk),
        .link_up    (1'b1),
        .in_credit  (credit3_mid),
        .out_credit (pipe3_bo_credit)
    );

    // Configuration port
    dpr_cfg_station u_cfg3 (
        .clk           (clk),
        .reset_n       (inner_reset_n[3]),
        .in_req_valid  (bridge_req_valid[3]),
        .in_req_write  (bridge_req_write),
        .in_req_addr   (bridge_req_addr),
        .in_req_wdata  (bridge_req_wdata),
        .out_req_valid (pipe3_cfg_req_valid),
        .out_req_write (pipe3_cfg_req_write),
        .out_req_addr  (pipe3_cfg_req_addr),
        .out_req_wdata (pipe3_cfg_req_wdata),
        .in_rsp_valid  (pipe3_cfg_rsp_valid),
        .in_rsp_rdata  (pipe3_cfg_rsp_rdata),
        .in_rsp_err    (pipe3_cfg_rsp_err),
        .out_rsp_valid (bridge_rsp_valid[3]),
        .out_rsp_rdata (bridge_rsp_rdata[32*3 +: 32]),
        .out_rsp_err   (bridge_rsp_err[3])
    );

    // Partition
    dpr_pipe u_pipe3 (
        .clk           (clk),
        .rst_n         (partition_reset_n[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4*3 +: 4]),
        .scan_out      (scan_out[4*3 +: 4]),
        .phv_valid     (pipe3_phv_valid),
        .phv_ready     (pipe3_phv_ready),
        .phv_last      (pipe3_phv_data[566]),
        .phv_data      (pipe3_phv_data[565:54]),
        .phv_hv        (pipe3_phv_data[53:22]),
        .phv_tenant    (pipe3_phv_data[21:16]),
        .phv_tag       (pipe3_phv_data[15:0]),
        .bo_valid      (pipe3_bo_valid),
        .bo_last       (pipe3_bo_last),
        .bo_bytes      (pipe3_bo_bytes),
        .bo_tag        (pipe3_bo_tag),
        .bo_data       (pipe3_bo_data),
        .bo_up         (pipe3_bo_up),
        .bo_credit     (pipe3_bo_credit),
        .cfg_req_valid (pipe3_cfg_req_valid),
        .cfg_req_write (pipe3_cfg_req_write),
        .cfg_req_addr  (pipe3_cfg_req_addr),
        .cfg_req_wdata (pipe3_cfg_req_wdata),
        .cfg_rsp_valid (pipe3_cfg_rsp_valid),
        .cfg_rsp_rdata (pipe3_cfg_rsp_rdata),
        .cfg_rsp_err   (pipe3_cfg_rsp_err)
    );

endmodule
