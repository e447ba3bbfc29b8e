// Transaction layer of one scale-up link port.
module seamark_tl #(
  parameter ATOMIC_LANES = 4
) (
  // CLOCKS AND RESETS
  input wire                 clk_lnk,
  input wire                 clk_fab,
  input wire                 clk_ring,
  input wire                 clk_scan,
  input wire                 rst_lnk_n,
  input wire                 rst_fab_n,
  input wire                 rst_ring_n,

  // TEST
  input wire                 test_mode,
  input wire                 scan_en,
  input wire                 test_occ_go,
  input wire                 test_occ_sel,
  input wire   [15:0]        scan_in,
  output wire  [15:0]        scan_out,

  // AXI4 TARGET
  input wire                 tgt_awvalid,
  output wire                tgt_awready,
  input wire   [5:0]         tgt_awid,
  input wire   [47:0]        tgt_awaddr,
  input wire   [7:0]         tgt_awlen,
  input wire   [2:0]         tgt_awsize,
  input wire   [1:0]         tgt_awburst,
  input wire   [5:0]         tgt_awuser,
  input wire                 tgt_wvalid,
  output wire                tgt_wready,
  input wire   [255:0]       tgt_wdata,
  input wire   [31:0]        tgt_wstrb,
  input wire                 tgt_wlast,
  output wire                tgt_bvalid,
  input wire                 tgt_bready,
  output wire  [5:0]         tgt_bid,
  output wire  [1:0]         tgt_bresp,
  input wire                 tgt_arvalid,
  output wire                tgt_arready,
  input wire   [5:0]         tgt_arid,
  input wire   [47:0]        tgt_araddr,
  input wire   [7:0]         tgt_arlen,
  input wire   [2:0]         tgt_arsize,
  input wire   [1:0]         tgt_arburst,
  output wire                tgt_rvalid,
  input wire                 tgt_rready,
  output wire  [5:0]         tgt_rid,
  output wire  [255:0]       tgt_rdata,
  output wire  [1:0]         tgt_rresp,
  output wire                tgt_rlast,

  // AXI4 INITIATOR
  output wire                ini_awvalid,
  input wire                 ini_awready,
  output wire  [5:0]         ini_awid,
  output wire  [43:0]        ini_awaddr,
  output wire  [7:0]         ini_awlen,
  output wire  [2:0]         ini_awsize,
  output wire  [1:0]         ini_awburst,
  output wire                ini_wvalid,
  input wire                 ini_wready,
  output wire  [255:0]       ini_wdata,
  output wire  [31:0]        ini_wstrb,
  output wire                ini_wlast,
  input wire                 ini_bvalid,
  output wire                ini_bready,
  input wire   [5:0]         ini_bid,
  input wire   [1:0]         ini_bresp,
  output wire                ini_arvalid,
  input wire                 ini_arready,
  output wire  [5:0]         ini_arid,
  output wire  [43:0]        ini_araddr,
  output wire  [7:0]         ini_arlen,
  output wire  [2:0]         ini_arsize,
  output wire  [1:0]         ini_arburst,
  input wire                 ini_rvalid,
  output wire                ini_rready,
  input wire   [5:0]         ini_rid,
  input wire   [255:0]       ini_rdata,
  input wire   [1:0]         ini_rresp,
  input wire                 ini_rlast,

  // LINK LAYER
  output wire                lnk_tx_valid,
  output wire                lnk_tx_sof,
  output wire                lnk_tx_hdr,
  output wire                lnk_tx_poison,
  output wire  [3:0]         lnk_tx_peer,
  output wire  [1:0]         lnk_tx_tc,
  output wire  [255:0]       lnk_tx_data,
  input wire                 lnk_tx_credit_valid,
  input wire   [3:0]         lnk_tx_credit_peer,
  input wire   [1:0]         lnk_tx_credit_tc,
  input wire                 lnk_rx_valid,
  input wire                 lnk_rx_sof,
  input wire                 lnk_rx_hdr,
  input wire                 lnk_rx_poison,
  input wire   [3:0]         lnk_rx_peer,
  input wire   [1:0]         lnk_rx_tc,
  input wire   [255:0]       lnk_rx_data,
  output wire                lnk_rx_credit_valid,
  output wire  [3:0]         lnk_rx_credit_peer,
  output wire  [1:0]         lnk_rx_credit_tc,

  // REGISTER RING
  input wire                 ring_in_valid,
  input wire   [63:0]        ring_in_data,
  output wire                ring_out_valid,
  output wire  [63:0]        ring_out_data,
  input wire   [5:0]         ring_node_id
);

  // CLOCKS
  wire clk_lnk_tree;
  wire clk_fab_tree;
  wire clk_ring_tree;
  wire test_mode_n;

  tl_occ u_occ_lnk (
    .clk_func  (clk_lnk),
    .clk_scan  (clk_scan),
    .rst_n     (rst_lnk_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_go    (test_occ_go),
    .occ_sel   (~test_occ_sel),
    .clk_out   (clk_lnk_tree)
  );

  tl_occ u_occ_fab (
    .clk_func  (clk_fab),
    .clk_scan  (clk_scan),
    .rst_n     (rst_fab_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_go    (test_occ_go),
    .occ_sel   (test_occ_sel),
    .clk_out   (clk_fab_tree)
  );

  // The ring clock takes clk_scan in shift and capture alike. The AO22 passes
  // no runt because both inputs are low whenever test_mode changes.
  INVx1_ASAP7_75t_R u_ring_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_ring_test_mux (
    .A1 (test_mode),
    .A2 (clk_scan),
    .B1 (test_mode_n),
    .B2 (clk_ring),
    .Y  (clk_ring_tree)
  );

  // RESETS
  wire rst_lnk;
  wire rst_fab;
  wire rst_ring;
  wire fab_rst_at_lnk;                     // fabric reset as seen on the link clock
  wire lnk_rst_at_fab;                     // link reset as seen on the fabric clock
  wire lnk_rst_at_ring;
  wire fab_rst_at_ring;
  wire lnk_fifo_rst;
  wire fab_fifo_rst;

  tl_reset_sync u_rst_lnk (
    .clk      (clk_lnk_tree),
    .rst_n_in (rst_lnk_n),
    .rst      (rst_lnk)
  );

  tl_reset_sync u_rst_fab (
    .clk      (clk_fab_tree),
    .rst_n_in (rst_fab_n),
    .rst      (rst_fab)
  );

  tl_reset_sync u_rst_ring (
    .clk      (clk_ring_tree),
    .rst_n_in (rst_ring_n),
    .rst      (rst_ring)
  );

  tl_reset_sync u_peer_rst_lnk (
    .clk      (clk_lnk_tree),
    .rst_n_in (rst_fab_n),
    .rst      (fab_rst_at_lnk)
  );

  tl_reset_sync u_peer_rst_fab (
    .clk      (clk_fab_tree),
    .rst_n_in (rst_lnk_n),
    .rst      (lnk_rst_at_fab)
  );

  tl_reset_sync u_lnk_rst_ring (
    .clk      (clk_ring_tree),
    .rst_n_in (rst_lnk_n),
    .rst      (lnk_rst_at_ring)
  );

  tl_reset_sync u_fab_rst_ring (
    .clk      (clk_ring_tree),
    .rst_n_in (rst_fab_n),
    .rst      (fab_rst_at_ring)
  );

  assign lnk_fifo_rst = rst_lnk | fab_rst_at_lnk;
  assign fab_fifo_rst = rst_fab | lnk_rst_at_fab;

  // Scan chains are stitched in the flow.
  assign scan_out = 16'h0000;

  // LINK TO FABRIC NETS
  wire           oq_ren;
  wire [5:0]     oq_raddr;
  wire [319:0]   oq_rdata;
  wire [2:0]     oq_hdr_rvalid;
  wire [221:0]   oq_hdr_rdata;
  wire [2:0]     oq_hdr_rready;
  wire [5:0]     oq_rptr_gray0;
  wire [4:0]     oq_rptr_gray1;
  wire [4:0]     oq_rptr_gray2;
  wire           oq_wen;
  wire [5:0]     oq_waddr;
  wire [319:0]   oq_wdata;
  wire [2:0]     oq_hdr_wvalid;
  wire [221:0]   oq_hdr_wdata;
  wire [2:0]     oq_hdr_wready;

  wire           iq_wen;
  wire [5:0]     iq_waddr;
  wire [319:0]   iq_wdata;
  wire [1:0]     iq_hdr_wvalid;
  wire [159:0]   iq_hdr_wdata;
  wire [1:0]     iq_hdr_wready;
  wire [5:0]     iq_hdr_count0;
  wire [5:0]     iq_hdr_count1;
  wire [5:0]     iq_rptr_gray0;
  wire [5:0]     iq_rptr_gray1;
  wire           iq_ren;
  wire [5:0]     iq_raddr;
  wire [319:0]   iq_rdata;
  wire [1:0]     iq_hdr_rvalid;
  wire [159:0]   iq_hdr_rdata;
  wire [1:0]     iq_hdr_rready;

  wire [1:0]     rob_wen;
  wire [6:0]     rob_waddr;
  wire [255:0]   rob_wdata;
  wire [1:0]     rob_ren;
  wire [6:0]     rob_raddr0;
  wire [6:0]     rob_raddr1;
  wire [255:0]   rob_rdata0;
  wire [255:0]   rob_rdata1;
  wire           tt_wen;
  wire [6:0]     tt_waddr;
  wire [63:0]    tt_wdata;
  wire           tt_ren;
  wire [6:0]     tt_raddr;
  wire [63:0]    tt_rdata;

  wire           cpl_wvalid;
  wire [8:0]     cpl_wdata;
  wire           cpl_wready;
  wire           cpl_rvalid;
  wire [8:0]     cpl_rdata;
  wire           cpl_rready;
  wire           ack_wvalid;
  wire [7:0]     ack_wdata;
  wire           ack_wready;
  wire           ack_rvalid;
  wire [7:0]     ack_rdata;
  wire           ack_rready;

  wire           cfg_req;
  wire [383:0]   cfg_limits;
  wire           cfg_ack;
  wire           cfg_need;
  wire           limits_valid;
  wire [1:0]     epoch;
  wire [15:0]    err_tgt_gray;
  wire [15:0]    err_rsp_gray;
  wire [15:0]    err_stale_gray;
  wire [15:0]    err_proto_gray;
  wire [15:0]    err_mem_gray;

  // LINK SIDE
  tl_link_side u_link (
    .clk                 (clk_lnk_tree),
    .rst                 (rst_lnk),
    .rst_async           (rst_lnk),
    .peer_rst            (fab_rst_at_lnk),
    .lnk_tx_valid        (lnk_tx_valid),
    .lnk_tx_sof          (lnk_tx_sof),
    .lnk_tx_hdr          (lnk_tx_hdr),
    .lnk_tx_poison       (lnk_tx_poison),
    .lnk_tx_peer         (lnk_tx_peer),
    .lnk_tx_tc           (lnk_tx_tc),
    .lnk_tx_data         (lnk_tx_data),
    .lnk_tx_credit_valid (lnk_tx_credit_valid),
    .lnk_tx_credit_peer  (lnk_tx_credit_peer),
    .lnk_tx_credit_tc    (lnk_tx_credit_tc),
    .lnk_rx_valid        (lnk_rx_valid),
    .lnk_rx_sof          (lnk_rx_sof),
    .lnk_rx_hdr          (lnk_rx_hdr),
    .lnk_rx_poison       (lnk_rx_poison),
    .lnk_rx_peer         (lnk_rx_peer),
    .lnk_rx_tc           (lnk_rx_tc),
    .lnk_rx_data         (lnk_rx_data),
    .lnk_rx_credit_valid (lnk_rx_credit_valid),
    .lnk_rx_credit_peer  (lnk_rx_credit_peer),
    .lnk_rx_credit_tc    (lnk_rx_credit_tc),
    .oq_hdr_valid        (oq_hdr_rvalid),
    .oq_hdr_data         (oq_hdr_rdata),
    .oq_hdr_ready        (oq_hdr_rready),
    .oq_ren              (oq_ren),
    .oq_raddr            (oq_raddr),
    .oq_rdata            (oq_rdata),
    .oq_rptr_gray0       (oq_rptr_gray0),
    .oq_rptr_gray1       (oq_rptr_gray1),
    .oq_rptr_gray2       (oq_rptr_gray2),
    .iq_wen              (iq_wen),
    .iq_waddr            (iq_waddr),
    .iq_wdata            (iq_wdata),
    .iq_hdr_valid        (iq_hdr_wvalid),
    .iq_hdr_data         (iq_hdr_wdata),
    .iq_hdr_ready        (iq_hdr_wready),
    .iq_hdr_count0       (iq_hdr_count0),
    .iq_hdr_count1       (iq_hdr_count1),
    .iq_rptr_gray0       (iq_rptr_gray0),
    .iq_rptr_gray1       (iq_rptr_gray1),
    .rob_wen             (rob_wen),
    .rob_waddr           (rob_waddr),
    .rob_wdata           (rob_wdata),
    .cpl_valid           (cpl_wvalid),
    .cpl_data            (cpl_wdata),
    .cpl_ready           (cpl_wready),
    .ack_valid           (ack_wvalid),
    .ack_data            (ack_wdata),
    .ack_ready           (ack_wready),
    .cfg_req             (cfg_req),
    .cfg_limits          (cfg_limits),
    .cfg_ack             (cfg_ack),
    .cfg_need            (cfg_need),
    .limits_valid        (limits_valid),
    .epoch               (epoch),
    .err_rsp_gray        (err_rsp_gray),
    .err_stale_gray      (err_stale_gray),
    .err_proto_gray      (err_proto_gray)
  );

  // FABRIC SIDE
  tl_fabric_side #(
    .ATOMIC_LANES (ATOMIC_LANES)
  ) u_fabric (
    .clk              (clk_fab_tree),
    .rst              (rst_fab),
    .rst_async        (rst_fab),
    .peer_rst         (lnk_rst_at_fab),
    .lnk_limits_valid (limits_valid),
    .tgt_awvalid      (tgt_awvalid),
    .tgt_awready      (tgt_awready),
    .tgt_awid         (tgt_awid),
    .tgt_awaddr       (tgt_awaddr),
    .tgt_awlen        (tgt_awlen),
    .tgt_awsize       (tgt_awsize),
    .tgt_awburst      (tgt_awburst),
    .tgt_awuser       (tgt_awuser),
    .tgt_wvalid       (tgt_wvalid),
    .tgt_wready       (tgt_wready),
    .tgt_wdata        (tgt_wdata),
    .tgt_wstrb        (tgt_wstrb),
    .tgt_wlast        (tgt_wlast),
    .tgt_bvalid       (tgt_bvalid),
    .tgt_bready       (tgt_bready),
    .tgt_bid          (tgt_bid),
    .tgt_bresp        (tgt_bresp),
    .tgt_arvalid      (tgt_arvalid),
    .tgt_arready      (tgt_arready),
    .tgt_arid         (tgt_arid),
    .tgt_araddr       (tgt_araddr),
    .tgt_arlen        (tgt_arlen),
    .tgt_arsize       (tgt_arsize),
    .tgt_arburst      (tgt_arburst),
    .tgt_rvalid       (tgt_rvalid),
    .tgt_rready       (tgt_rready),
    .tgt_rid          (tgt_rid),
    .tgt_rdata        (tgt_rdata),
    .tgt_rresp        (tgt_rresp),
    .tgt_rlast        (tgt_rlast),
    .ini_awvalid      (ini_awvalid),
    .ini_awready      (ini_awready),
    .ini_awid         (ini_awid),
    .ini_awaddr       (ini_awaddr),
    .ini_awlen        (ini_awlen),
    .ini_awsize       (ini_awsize),
    .ini_awburst      (ini_awburst),
    .ini_wvalid       (ini_wvalid),
    .ini_wready       (ini_wready),
    .ini_wdata        (ini_wdata),
    .ini_wstrb        (ini_wstrb),
    .ini_wlast        (ini_wlast),
    .ini_bvalid       (ini_bvalid),
    .ini_bready       (ini_bready),
    .ini_bid          (ini_bid),
    .ini_bresp        (ini_bresp),
    .ini_arvalid      (ini_arvalid),
    .ini_arready      (ini_arready),
    .ini_arid         (ini_arid),
    .ini_araddr       (ini_araddr),
    .ini_arlen        (ini_arlen),
    .ini_arsize       (ini_arsize),
    .ini_arburst      (ini_arburst),
    .ini_rvalid       (ini_rvalid),
    .ini_rready       (ini_rready),
    .ini_rid          (ini_rid),
    .ini_rdata        (ini_rdata),
    .ini_rresp        (ini_rresp),
    .ini_rlast        (ini_rlast),
    .oq_wen           (oq_wen),
    .oq_waddr         (oq_waddr),
    .oq_wdata         (oq_wdata),
    .oq_hdr_valid     (oq_hdr_wvalid),
    .oq_hdr_data      (oq_hdr_wdata),
    .oq_hdr_ready     (oq_hdr_wready),
    .oq_rptr_gray0    (oq_rptr_gray0),
    .oq_rptr_gray1    (oq_rptr_gray1),
    .oq_rptr_gray2    (oq_rptr_gray2),
    .iq_ren           (iq_ren),
    .iq_raddr         (iq_raddr),
    .iq_rdata         (iq_rdata),
    .iq_hdr_valid     (iq_hdr_rvalid),
    .iq_hdr_data      (iq_hdr_rdata),
    .iq_hdr_ready     (iq_hdr_rready),
    .iq_rptr_gray0    (iq_rptr_gray0),
    .iq_rptr_gray1    (iq_rptr_gray1),
    .rob_ren          (rob_ren),
    .rob_raddr0       (rob_raddr0),
    .rob_raddr1       (rob_raddr1),
    .rob_rdata0       (rob_rdata0),
    .rob_rdata1       (rob_rdata1),
    .tt_wen           (tt_wen),
    .tt_waddr         (tt_waddr),
    .tt_wdata         (tt_wdata),
    .tt_ren           (tt_ren),
    .tt_raddr         (tt_raddr),
    .tt_rdata         (tt_rdata),
    .cpl_valid        (cpl_rvalid),
    .cpl_data         (cpl_rdata),
    .cpl_ready        (cpl_rready),
    .ack_valid        (ack_rvalid),
    .ack_data         (ack_rdata),
    .ack_ready        (ack_rready),
    .err_tgt_gray     (err_tgt_gray),
    .err_mem_gray     (err_mem_gray)
  );

  // MEMORIES
  tl_sram_1r1w #(
    .WIDTH  (256),
    .ADDR_W (7)
  ) u_rob0 (
    .scan_en (scan_en),
    .wclk    (clk_lnk_tree),
    .wen     (rob_wen[0]),
    .waddr   (rob_waddr),
    .wdata   (rob_wdata),
    .rclk    (clk_fab_tree),
    .ren     (rob_ren[0]),
    .raddr   (rob_raddr0),
    .rdata   (rob_rdata0)
  );

  tl_sram_1r1w #(
    .WIDTH  (256),
    .ADDR_W (7)
  ) u_rob1 (
    .scan_en (scan_en),
    .wclk    (clk_lnk_tree),
    .wen     (rob_wen[1]),
    .waddr   (rob_waddr),
    .wdata   (rob_wdata),
    .rclk    (clk_fab_tree),
    .ren     (rob_ren[1]),
    .raddr   (rob_raddr1),
    .rdata   (rob_rdata1)
  );

  tl_sram_1r1w #(
    .WIDTH  (64),
    .ADDR_W (7)
  ) u_tagtab (
    .scan_en (scan_en),
    .wclk    (clk_fab_tree),
    .wen     (tt_wen),
    .waddr   (tt_waddr),
    .wdata   (tt_wdata),
    .rclk    (clk_fab_tree),
    .ren     (tt_ren),
    .raddr   (tt_raddr),
    .rdata   (tt_rdata)
  );

  tl_sram_1r1w #(
    .WIDTH  (320),
    .ADDR_W (6)
  ) u_outq (
    .scan_en (scan_en),
    .wclk    (clk_fab_tree),
    .wen     (oq_wen),
    .waddr   (oq_waddr),
    .wdata   (oq_wdata),
    .rclk    (clk_lnk_tree),
    .ren     (oq_ren),
    .raddr   (oq_raddr),
    .rdata   (oq_rdata)
  );

  tl_sram_1r1w #(
    .WIDTH  (320),
    .ADDR_W (6)
  ) u_inq (
    .scan_en (scan_en),
    .wclk    (clk_lnk_tree),
    .wen     (iq_wen),
    .waddr   (iq_waddr),
    .wdata   (iq_wdata),
    .rclk    (clk_fab_tree),
    .ren     (iq_ren),
    .raddr   (iq_raddr),
    .rdata   (iq_rdata)
  );

  // HEADER FIFOS, FABRIC TO LINK
  tl_async_fifo #(
    .WIDTH    (74),
    .ADDR_W   (4),
    .HEAD_REG (1)
  ) u_oq_hdr0 (
    .wclk   (clk_fab_tree),
    .wrst   (fab_fifo_rst),
    .wvalid (oq_hdr_wvalid[0]),
    .wready (oq_hdr_wready[0]),
    .wdata  (oq_hdr_wdata[73:0]),
    .wcount (),
    .rclk   (clk_lnk_tree),
    .rrst   (lnk_fifo_rst),
    .rvalid (oq_hdr_rvalid[0]),
    .rready (oq_hdr_rready[0]),
    .rdata  (oq_hdr_rdata[73:0])
  );

  // Response entries are zero at bits 51:49 and 45:0, which are not stored.
  wire [24:0]    oq_rsp_wbits;
  wire [24:0]    oq_rsp_rbits;

  assign oq_rsp_wbits = {oq_hdr_wdata[147:126], oq_hdr_wdata[122:120]};
  assign oq_hdr_rdata[147:74] = {oq_rsp_rbits[24:3], 3'd0, oq_rsp_rbits[2:0], 46'd0};

  tl_async_fifo #(
    .WIDTH    (25),
    .ADDR_W   (4),
    .HEAD_REG (1)
  ) u_oq_hdr1 (
    .wclk   (clk_fab_tree),
    .wrst   (fab_fifo_rst),
    .wvalid (oq_hdr_wvalid[1]),
    .wready (oq_hdr_wready[1]),
    .wdata  (oq_rsp_wbits),
    .wcount (),
    .rclk   (clk_lnk_tree),
    .rrst   (lnk_fifo_rst),
    .rvalid (oq_hdr_rvalid[1]),
    .rready (oq_hdr_rready[1]),
    .rdata  (oq_rsp_rbits)
  );

  tl_async_fifo #(
    .WIDTH    (74),
    .ADDR_W   (4),
    .HEAD_REG (1)
  ) u_oq_hdr2 (
    .wclk   (clk_fab_tree),
    .wrst   (fab_fifo_rst),
    .wvalid (oq_hdr_wvalid[2]),
    .wready (oq_hdr_wready[2]),
    .wdata  (oq_hdr_wdata[221:148]),
    .wcount (),
    .rclk   (clk_lnk_tree),
    .rrst   (lnk_fifo_rst),
    .rvalid (oq_hdr_rvalid[2]),
    .rready (oq_hdr_rready[2]),
    .rdata  (oq_hdr_rdata[221:148])
  );

  // HEADER FIFOS, LINK TO FABRIC
  // The constant bits of the entries are not stored. A TC0 entry has zeros
  // at 66:63 and 47:39 and the inverse of bit 62 at bit 61, and a TC2 entry
  // has 3 at 63:61.
  wire [65:0]    iq_tc0_wbits;
  wire [65:0]    iq_tc0_rbits;
  wire [76:0]    iq_tc2_wbits;
  wire [76:0]    iq_tc2_rbits;

  assign iq_tc0_wbits = {iq_hdr_wdata[79:67], iq_hdr_wdata[62], iq_hdr_wdata[60:48], iq_hdr_wdata[38:0]};
  assign iq_hdr_rdata[79:0] = {iq_tc0_rbits[65:53], 4'd0, iq_tc0_rbits[52], ~iq_tc0_rbits[52], iq_tc0_rbits[51:39],
                               9'd0, iq_tc0_rbits[38:0]};
  assign iq_tc2_wbits = {iq_hdr_wdata[159:144], iq_hdr_wdata[140:80]};
  assign iq_hdr_rdata[159:80] = {iq_tc2_rbits[76:61], 3'd3, iq_tc2_rbits[60:0]};

  tl_async_fifo #(
    .WIDTH    (66),
    .ADDR_W   (5),
    .HEAD_REG (1)
  ) u_iq_hdr0 (
    .wclk   (clk_lnk_tree),
    .wrst   (lnk_fifo_rst),
    .wvalid (iq_hdr_wvalid[0]),
    .wready (iq_hdr_wready[0]),
    .wdata  (iq_tc0_wbits),
    .wcount (iq_hdr_count0),
    .rclk   (clk_fab_tree),
    .rrst   (fab_fifo_rst),
    .rvalid (iq_hdr_rvalid[0]),
    .rready (iq_hdr_rready[0]),
    .rdata  (iq_tc0_rbits)
  );

  tl_async_fifo #(
    .WIDTH    (77),
    .ADDR_W   (5),
    .HEAD_REG (1)
  ) u_iq_hdr1 (
    .wclk   (clk_lnk_tree),
    .wrst   (lnk_fifo_rst),
    .wvalid (iq_hdr_wvalid[1]),
    .wready (iq_hdr_wready[1]),
    .wdata  (iq_tc2_wbits),
    .wcount (iq_hdr_count1),
    .rclk   (clk_fab_tree),
    .rrst   (fab_fifo_rst),
    .rvalid (iq_hdr_rvalid[1]),
    .rready (iq_hdr_rready[1]),
    .rdata  (iq_tc2_rbits)
  );

  // COMPLETIONS AND WRITE ACKS, LINK TO FABRIC
  tl_async_fifo #(
    .WIDTH  (9),
    .ADDR_W (4)
  ) u_cpl_fifo (
    .wclk   (clk_lnk_tree),
    .wrst   (lnk_fifo_rst),
    .wvalid (cpl_wvalid),
    .wready (cpl_wready),
    .wdata  (cpl_wdata),
    .wcount (),
    .rclk   (clk_fab_tree),
    .rrst   (fab_fifo_rst),
    .rvalid (cpl_rvalid),
    .rready (cpl_rready),
    .rdata  (cpl_rdata)
  );

  tl_async_fifo #(
    .WIDTH  (8),
    .ADDR_W (4)
  ) u_ack_fifo (
    .wclk   (clk_lnk_tree),
    .wrst   (lnk_fifo_rst),
    .wvalid (ack_wvalid),
    .wready (ack_wready),
    .wdata  (ack_wdata),
    .wcount (),
    .rclk   (clk_fab_tree),
    .rrst   (fab_fifo_rst),
    .rvalid (ack_rvalid),
    .rready (ack_rready),
    .rdata  (ack_rdata)
  );

  // REGISTER RING
  tl_ring_node u_ring (
    .clk            (clk_ring_tree),
    .rst            (rst_ring),
    .lnk_in_reset   (lnk_rst_at_ring),
    .fab_in_reset   (fab_rst_at_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .cfg_req        (cfg_req),
    .cfg_limits     (cfg_limits),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need),
    .limits_valid   (limits_valid),
    .epoch          (epoch),
    .err_tgt_gray   (err_tgt_gray),
    .err_rsp_gray   (err_rsp_gray),
    .err_stale_gray (err_stale_gray),
    .err_proto_gray (err_proto_gray),
    .err_mem_gray   (err_mem_gray)
  );

endmodule
