`timescale 1ns/1ps

module seamark_tl_tb;
  import tl_bench_pkg::*;
  import tl_records_pkg::*;
  import tl_ref_pkg::*;

  localparam bit [5:0] NODE_ID = 6'd9;
  localparam realtime LNK_HIGH = 0.444;
  localparam realtime LNK_LOW = 0.445;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RESET_LENGTH = 64 * RING_PERIOD;

  // CLOCKS AND RESETS
  realtime fab_period = 1.0;
  reg clk_fab = 0;
  reg clk_lnk = 0;
  reg clk_ring = 0;
  reg clk_scan = 0;
  reg rst_fab_n = 0;
  reg rst_lnk_n = 0;
  reg rst_ring_n = 0;
  bit clocks_on = 0;

  // TEST PINS
  reg test_mode = 0;
  reg occ_go = 0;
  reg occ_sel = 0;

  // last and next transition of each clock, so that a reset never moves at one
  realtime clock_last[3] = '{-1.0, -1.0, -1.0};
  realtime clock_next[3] = '{-1.0, -1.0, -1.0};

  initial begin
    wait (clocks_on);
    forever begin
      clock_next[0] = now() + fab_period / 2;
      #(fab_period / 2) clk_fab = 1;
      clock_last[0] = now();
      clock_next[0] = now() + fab_period / 2;
      #(fab_period / 2) clk_fab = 0;
      clock_last[0] = now();
    end
  end

  initial begin
    wait (clocks_on);
    #0.3;
    forever begin
      clock_next[1] = now() + LNK_LOW;
      #(LNK_LOW) clk_lnk = 1;
      clock_last[1] = now();
      clock_next[1] = now() + LNK_HIGH;
      #(LNK_HIGH) clk_lnk = 0;
      clock_last[1] = now();
    end
  end

  initial begin
    wait (clocks_on);
    #1.1;
    forever begin
      clock_next[2] = now() + RING_PERIOD / 2;
      #(RING_PERIOD / 2) clk_ring = 1;
      clock_last[2] = now();
      clock_next[2] = now() + RING_PERIOD / 2;
      #(RING_PERIOD / 2) clk_ring = 0;
      clock_last[2] = now();
    end
  end

  // whether a clock moved just now or moves within the given time
  function automatic bit clock_near(realtime ahead);
    for (int i = 0; i < 3; i++)
      if (clock_last[i] > now() - 0.002 || (clock_next[i] > now() - 0.002 && clock_next[i] < now() + ahead))
        return 1;
    return 0;
  endfunction

  // DUT
  wire         tgt_awvalid;
  wire         tgt_awready;
  wire [5:0]   tgt_awid;
  wire [47:0]  tgt_awaddr;
  wire [7:0]   tgt_awlen;
  wire [2:0]   tgt_awsize;
  wire [1:0]   tgt_awburst;
  wire [5:0]   tgt_awuser;
  wire         tgt_wvalid;
  wire         tgt_wready;
  wire [255:0] tgt_wdata;
  wire [31:0]  tgt_wstrb;
  wire         tgt_wlast;
  wire         tgt_bvalid;
  wire         tgt_bready;
  wire [5:0]   tgt_bid;
  wire [1:0]   tgt_bresp;
  wire         tgt_arvalid;
  wire         tgt_arready;
  wire [5:0]   tgt_arid;
  wire [47:0]  tgt_araddr;
  wire [7:0]   tgt_arlen;
  wire [2:0]   tgt_arsize;
  wire [1:0]   tgt_arburst;
  wire         tgt_rvalid;
  wire         tgt_rready;
  wire [5:0]   tgt_rid;
  wire [255:0] tgt_rdata;
  wire [1:0]   tgt_rresp;
  wire         tgt_rlast;
  wire         ini_awvalid;
  wire         ini_awready;
  wire [5:0]   ini_awid;
  wire [43:0]  ini_awaddr;
  wire [7:0]   ini_awlen;
  wire [2:0]   ini_awsize;
  wire [1:0]   ini_awburst;
  wire         ini_wvalid;
  wire         ini_wready;
  wire [255:0] ini_wdata;
  wire [31:0]  ini_wstrb;
  wire         ini_wlast;
  wire         ini_bvalid;
  wire         ini_bready;
  wire [5:0]   ini_bid;
  wire [1:0]   ini_bresp;
  wire         ini_arvalid;
  wire         ini_arready;
  wire [5:0]   ini_arid;
  wire [43:0]  ini_araddr;
  wire [7:0]   ini_arlen;
  wire [2:0]   ini_arsize;
  wire [1:0]   ini_arburst;
  wire         ini_rvalid;
  wire         ini_rready;
  wire [5:0]   ini_rid;
  wire [255:0] ini_rdata;
  wire [1:0]   ini_rresp;
  wire         ini_rlast;
  wire         lnk_tx_valid;
  wire         lnk_tx_sof;
  wire         lnk_tx_hdr;
  wire         lnk_tx_poison;
  wire [3:0]   lnk_tx_peer;
  wire [1:0]   lnk_tx_tc;
  wire [255:0] lnk_tx_data;
  wire         lnk_tx_credit_valid;
  wire [3:0]   lnk_tx_credit_peer;
  wire [1:0]   lnk_tx_credit_tc;
  wire         lnk_rx_valid;
  wire         lnk_rx_sof;
  wire         lnk_rx_hdr;
  wire         lnk_rx_poison;
  wire [3:0]   lnk_rx_peer;
  wire [1:0]   lnk_rx_tc;
  wire [255:0] lnk_rx_data;
  wire         lnk_rx_credit_valid;
  wire [3:0]   lnk_rx_credit_peer;
  wire [1:0]   lnk_rx_credit_tc;
  wire         ring_in_valid;
  wire [63:0]  ring_in_data;
  wire         ring_out_valid;
  wire [63:0]  ring_out_data;
  wire [15:0]  scan_out;

  // BENCH SIDE OF THE PORTS
  // The models act at a clock edge. What they drive reaches the block a port delay after the edge, and what the
  // block drives reaches them a port delay later, so at an edge they see its outputs as they stood that long
  // before it. Neither side then depends on how many gates a clock passes inside the block.
  wire         bench_tgt_awvalid;
  wire         bench_tgt_awready;
  wire [5:0]   bench_tgt_awid;
  wire [47:0]  bench_tgt_awaddr;
  wire [7:0]   bench_tgt_awlen;
  wire [2:0]   bench_tgt_awsize;
  wire [1:0]   bench_tgt_awburst;
  wire [5:0]   bench_tgt_awuser;
  wire         bench_tgt_wvalid;
  wire         bench_tgt_wready;
  wire [255:0] bench_tgt_wdata;
  wire [31:0]  bench_tgt_wstrb;
  wire         bench_tgt_wlast;
  wire         bench_tgt_bvalid;
  wire         bench_tgt_bready;
  wire [5:0]   bench_tgt_bid;
  wire [1:0]   bench_tgt_bresp;
  wire         bench_tgt_arvalid;
  wire         bench_tgt_arready;
  wire [5:0]   bench_tgt_arid;
  wire [47:0]  bench_tgt_araddr;
  wire [7:0]   bench_tgt_arlen;
  wire [2:0]   bench_tgt_arsize;
  wire [1:0]   bench_tgt_arburst;
  wire         bench_tgt_rvalid;
  wire         bench_tgt_rready;
  wire [5:0]   bench_tgt_rid;
  wire [255:0] bench_tgt_rdata;
  wire [1:0]   bench_tgt_rresp;
  wire         bench_tgt_rlast;
  wire         bench_ini_awvalid;
  wire         bench_ini_awready;
  wire [5:0]   bench_ini_awid;
  wire [43:0]  bench_ini_awaddr;
  wire [7:0]   bench_ini_awlen;
  wire [2:0]   bench_ini_awsize;
  wire [1:0]   bench_ini_awburst;
  wire         bench_ini_wvalid;
  wire         bench_ini_wready;
  wire [255:0] bench_ini_wdata;
  wire [31:0]  bench_ini_wstrb;
  wire         bench_ini_wlast;
  wire         bench_ini_bvalid;
  wire         bench_ini_bready;
  wire [5:0]   bench_ini_bid;
  wire [1:0]   bench_ini_bresp;
  wire         bench_ini_arvalid;
  wire         bench_ini_arready;
  wire [5:0]   bench_ini_arid;
  wire [43:0]  bench_ini_araddr;
  wire [7:0]   bench_ini_arlen;
  wire [2:0]   bench_ini_arsize;
  wire [1:0]   bench_ini_arburst;
  wire         bench_ini_rvalid;
  wire         bench_ini_rready;
  wire [5:0]   bench_ini_rid;
  wire [255:0] bench_ini_rdata;
  wire [1:0]   bench_ini_rresp;
  wire         bench_ini_rlast;
  wire         bench_lnk_tx_valid;
  wire         bench_lnk_tx_sof;
  wire         bench_lnk_tx_hdr;
  wire         bench_lnk_tx_poison;
  wire [3:0]   bench_lnk_tx_peer;
  wire [1:0]   bench_lnk_tx_tc;
  wire [255:0] bench_lnk_tx_data;
  wire         bench_lnk_tx_credit_valid;
  wire [3:0]   bench_lnk_tx_credit_peer;
  wire [1:0]   bench_lnk_tx_credit_tc;
  wire         bench_lnk_rx_valid;
  wire         bench_lnk_rx_sof;
  wire         bench_lnk_rx_hdr;
  wire         bench_lnk_rx_poison;
  wire [3:0]   bench_lnk_rx_peer;
  wire [1:0]   bench_lnk_rx_tc;
  wire [255:0] bench_lnk_rx_data;
  wire         bench_lnk_rx_credit_valid;
  wire [3:0]   bench_lnk_rx_credit_peer;
  wire [1:0]   bench_lnk_rx_credit_tc;
  wire         bench_ring_in_valid;
  wire [63:0]  bench_ring_in_data;
  wire         bench_ring_out_valid;
  wire [63:0]  bench_ring_out_data;

  assign #(PORT_DELAY) tgt_awvalid               = bench_tgt_awvalid;
  assign #(PORT_DELAY) bench_tgt_awready         = tgt_awready;
  assign #(PORT_DELAY) tgt_awid                  = bench_tgt_awid;
  assign #(PORT_DELAY) tgt_awaddr                = bench_tgt_awaddr;
  assign #(PORT_DELAY) tgt_awlen                 = bench_tgt_awlen;
  assign #(PORT_DELAY) tgt_awsize                = bench_tgt_awsize;
  assign #(PORT_DELAY) tgt_awburst               = bench_tgt_awburst;
  assign #(PORT_DELAY) tgt_awuser                = bench_tgt_awuser;
  assign #(PORT_DELAY) tgt_wvalid                = bench_tgt_wvalid;
  assign #(PORT_DELAY) bench_tgt_wready          = tgt_wready;
  assign #(PORT_DELAY) tgt_wdata                 = bench_tgt_wdata;
  assign #(PORT_DELAY) tgt_wstrb                 = bench_tgt_wstrb;
  assign #(PORT_DELAY) tgt_wlast                 = bench_tgt_wlast;
  assign #(PORT_DELAY) bench_tgt_bvalid          = tgt_bvalid;
  assign #(PORT_DELAY) tgt_bready                = bench_tgt_bready;
  assign #(PORT_DELAY) bench_tgt_bid             = tgt_bid;
  assign #(PORT_DELAY) bench_tgt_bresp           = tgt_bresp;
  assign #(PORT_DELAY) tgt_arvalid               = bench_tgt_arvalid;
  assign #(PORT_DELAY) bench_tgt_arready         = tgt_arready;
  assign #(PORT_DELAY) tgt_arid                  = bench_tgt_arid;
  assign #(PORT_DELAY) tgt_araddr                = bench_tgt_araddr;
  assign #(PORT_DELAY) tgt_arlen                 = bench_tgt_arlen;
  assign #(PORT_DELAY) tgt_arsize                = bench_tgt_arsize;
  assign #(PORT_DELAY) tgt_arburst               = bench_tgt_arburst;
  assign #(PORT_DELAY) bench_tgt_rvalid          = tgt_rvalid;
  assign #(PORT_DELAY) tgt_rready                = bench_tgt_rready;
  assign #(PORT_DELAY) bench_tgt_rid             = tgt_rid;
  assign #(PORT_DELAY) bench_tgt_rdata           = tgt_rdata;
  assign #(PORT_DELAY) bench_tgt_rresp           = tgt_rresp;
  assign #(PORT_DELAY) bench_tgt_rlast           = tgt_rlast;
  assign #(PORT_DELAY) bench_ini_awvalid         = ini_awvalid;
  assign #(PORT_DELAY) ini_awready               = bench_ini_awready;
  assign #(PORT_DELAY) bench_ini_awid            = ini_awid;
  assign #(PORT_DELAY) bench_ini_awaddr          = ini_awaddr;
  assign #(PORT_DELAY) bench_ini_awlen           = ini_awlen;
  assign #(PORT_DELAY) bench_ini_awsize          = ini_awsize;
  assign #(PORT_DELAY) bench_ini_awburst         = ini_awburst;
  assign #(PORT_DELAY) bench_ini_wvalid          = ini_wvalid;
  assign #(PORT_DELAY) ini_wready                = bench_ini_wready;
  assign #(PORT_DELAY) bench_ini_wdata           = ini_wdata;
  assign #(PORT_DELAY) bench_ini_wstrb           = ini_wstrb;
  assign #(PORT_DELAY) bench_ini_wlast           = ini_wlast;
  assign #(PORT_DELAY) ini_bvalid                = bench_ini_bvalid;
  assign #(PORT_DELAY) bench_ini_bready          = ini_bready;
  assign #(PORT_DELAY) ini_bid                   = bench_ini_bid;
  assign #(PORT_DELAY) ini_bresp                 = bench_ini_bresp;
  assign #(PORT_DELAY) bench_ini_arvalid         = ini_arvalid;
  assign #(PORT_DELAY) ini_arready               = bench_ini_arready;
  assign #(PORT_DELAY) bench_ini_arid            = ini_arid;
  assign #(PORT_DELAY) bench_ini_araddr          = ini_araddr;
  assign #(PORT_DELAY) bench_ini_arlen           = ini_arlen;
  assign #(PORT_DELAY) bench_ini_arsize          = ini_arsize;
  assign #(PORT_DELAY) bench_ini_arburst         = ini_arburst;
  assign #(PORT_DELAY) ini_rvalid                = bench_ini_rvalid;
  assign #(PORT_DELAY) bench_ini_rready          = ini_rready;
  assign #(PORT_DELAY) ini_rid                   = bench_ini_rid;
  assign #(PORT_DELAY) ini_rdata                 = bench_ini_rdata;
  assign #(PORT_DELAY) ini_rresp                 = bench_ini_rresp;
  assign #(PORT_DELAY) ini_rlast                 = bench_ini_rlast;
  assign #(PORT_DELAY) bench_lnk_tx_valid        = lnk_tx_valid;
  assign #(PORT_DELAY) bench_lnk_tx_sof          = lnk_tx_sof;
  assign #(PORT_DELAY) bench_lnk_tx_hdr          = lnk_tx_hdr;
  assign #(PORT_DELAY) bench_lnk_tx_poison       = lnk_tx_poison;
  assign #(PORT_DELAY) bench_lnk_tx_peer         = lnk_tx_peer;
  assign #(PORT_DELAY) bench_lnk_tx_tc           = lnk_tx_tc;
  assign #(PORT_DELAY) bench_lnk_tx_data         = lnk_tx_data;
  assign #(PORT_DELAY) lnk_tx_credit_valid       = bench_lnk_tx_credit_valid;
  assign #(PORT_DELAY) lnk_tx_credit_peer        = bench_lnk_tx_credit_peer;
  assign #(PORT_DELAY) lnk_tx_credit_tc          = bench_lnk_tx_credit_tc;
  assign #(PORT_DELAY) lnk_rx_valid              = bench_lnk_rx_valid;
  assign #(PORT_DELAY) lnk_rx_sof                = bench_lnk_rx_sof;
  assign #(PORT_DELAY) lnk_rx_hdr                = bench_lnk_rx_hdr;
  assign #(PORT_DELAY) lnk_rx_poison             = bench_lnk_rx_poison;
  assign #(PORT_DELAY) lnk_rx_peer               = bench_lnk_rx_peer;
  assign #(PORT_DELAY) lnk_rx_tc                 = bench_lnk_rx_tc;
  assign #(PORT_DELAY) lnk_rx_data               = bench_lnk_rx_data;
  assign #(PORT_DELAY) bench_lnk_rx_credit_valid = lnk_rx_credit_valid;
  assign #(PORT_DELAY) bench_lnk_rx_credit_peer  = lnk_rx_credit_peer;
  assign #(PORT_DELAY) bench_lnk_rx_credit_tc    = lnk_rx_credit_tc;
  assign #(PORT_DELAY) ring_in_valid             = bench_ring_in_valid;
  assign #(PORT_DELAY) ring_in_data              = bench_ring_in_data;
  assign #(PORT_DELAY) bench_ring_out_valid      = ring_out_valid;
  assign #(PORT_DELAY) bench_ring_out_data       = ring_out_data;

  seamark_tl dut (
    .clk_lnk             (clk_lnk),
    .clk_fab             (clk_fab),
    .clk_ring            (clk_ring),
    .clk_scan            (clk_scan),
    .rst_lnk_n           (rst_lnk_n),
    .rst_fab_n           (rst_fab_n),
    .rst_ring_n          (rst_ring_n),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .test_occ_go         (occ_go),
    .test_occ_sel        (occ_sel),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .tgt_awvalid         (tgt_awvalid),
    .tgt_awready         (tgt_awready),
    .tgt_awid            (tgt_awid),
    .tgt_awaddr          (tgt_awaddr),
    .tgt_awlen           (tgt_awlen),
    .tgt_awsize          (tgt_awsize),
    .tgt_awburst         (tgt_awburst),
    .tgt_awuser          (tgt_awuser),
    .tgt_wvalid          (tgt_wvalid),
    .tgt_wready          (tgt_wready),
    .tgt_wdata           (tgt_wdata),
    .tgt_wstrb           (tgt_wstrb),
    .tgt_wlast           (tgt_wlast),
    .tgt_bvalid          (tgt_bvalid),
    .tgt_bready          (tgt_bready),
    .tgt_bid             (tgt_bid),
    .tgt_bresp           (tgt_bresp),
    .tgt_arvalid         (tgt_arvalid),
    .tgt_arready         (tgt_arready),
    .tgt_arid            (tgt_arid),
    .tgt_araddr          (tgt_araddr),
    .tgt_arlen           (tgt_arlen),
    .tgt_arsize          (tgt_arsize),
    .tgt_arburst         (tgt_arburst),
    .tgt_rvalid          (tgt_rvalid),
    .tgt_rready          (tgt_rready),
    .tgt_rid             (tgt_rid),
    .tgt_rdata           (tgt_rdata),
    .tgt_rresp           (tgt_rresp),
    .tgt_rlast           (tgt_rlast),
    .ini_awvalid         (ini_awvalid),
    .ini_awready         (ini_awready),
    .ini_awid            (ini_awid),
    .ini_awaddr          (ini_awaddr),
    .ini_awlen           (ini_awlen),
    .ini_awsize          (ini_awsize),
    .ini_awburst         (ini_awburst),
    .ini_wvalid          (ini_wvalid),
    .ini_wready          (ini_wready),
    .ini_wdata           (ini_wdata),
    .ini_wstrb           (ini_wstrb),
    .ini_wlast           (ini_wlast),
    .ini_bvalid          (ini_bvalid),
    .ini_bready          (ini_bready),
    .ini_bid             (ini_bid),
    .ini_bresp           (ini_bresp),
    .ini_arvalid         (ini_arvalid),
    .ini_arready         (ini_arready),
    .ini_arid            (ini_arid),
    .ini_araddr          (ini_araddr),
    .ini_arlen           (ini_arlen),
    .ini_arsize          (ini_arsize),
    .ini_arburst         (ini_arburst),
    .ini_rvalid          (ini_rvalid),
    .ini_rready          (ini_rready),
    .ini_rid             (ini_rid),
    .ini_rdata           (ini_rdata),
    .ini_rresp           (ini_rresp),
    .ini_rlast           (ini_rlast),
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
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_node_id        (NODE_ID)
  );

  // MODELS
  tl_axi_master master (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .lnk_rst_n (rst_lnk_n),
    .awvalid (bench_tgt_awvalid),
    .awready (bench_tgt_awready),
    .awid    (bench_tgt_awid),
    .awaddr  (bench_tgt_awaddr),
    .awlen   (bench_tgt_awlen),
    .awsize  (bench_tgt_awsize),
    .awburst (bench_tgt_awburst),
    .awuser  (bench_tgt_awuser),
    .wvalid  (bench_tgt_wvalid),
    .wready  (bench_tgt_wready),
    .wdata   (bench_tgt_wdata),
    .wstrb   (bench_tgt_wstrb),
    .wlast   (bench_tgt_wlast),
    .bvalid  (bench_tgt_bvalid),
    .bready  (bench_tgt_bready),
    .bid     (bench_tgt_bid),
    .bresp   (bench_tgt_bresp),
    .arvalid (bench_tgt_arvalid),
    .arready (bench_tgt_arready),
    .arid    (bench_tgt_arid),
    .araddr  (bench_tgt_araddr),
    .arlen   (bench_tgt_arlen),
    .arsize  (bench_tgt_arsize),
    .arburst (bench_tgt_arburst),
    .rvalid  (bench_tgt_rvalid),
    .rready  (bench_tgt_rready),
    .rid     (bench_tgt_rid),
    .rdata   (bench_tgt_rdata),
    .rresp   (bench_tgt_rresp),
    .rlast   (bench_tgt_rlast)
  );

  tl_axi_memory memory (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .awvalid (bench_ini_awvalid),
    .awready (bench_ini_awready),
    .awid    (bench_ini_awid),
    .awaddr  (bench_ini_awaddr),
    .awlen   (bench_ini_awlen),
    .awsize  (bench_ini_awsize),
    .awburst (bench_ini_awburst),
    .wvalid  (bench_ini_wvalid),
    .wready  (bench_ini_wready),
    .wdata   (bench_ini_wdata),
    .wstrb   (bench_ini_wstrb),
    .wlast   (bench_ini_wlast),
    .bvalid  (bench_ini_bvalid),
    .bready  (bench_ini_bready),
    .bid     (bench_ini_bid),
    .bresp   (bench_ini_bresp),
    .arvalid (bench_ini_arvalid),
    .arready (bench_ini_arready),
    .arid    (bench_ini_arid),
    .araddr  (bench_ini_araddr),
    .arlen   (bench_ini_arlen),
    .arsize  (bench_ini_arsize),
    .arburst (bench_ini_arburst),
    .rvalid  (bench_ini_rvalid),
    .rready  (bench_ini_rready),
    .rid     (bench_ini_rid),
    .rdata   (bench_ini_rdata),
    .rresp   (bench_ini_rresp),
    .rlast   (bench_ini_rlast)
  );

  tl_link_model link (
    .clk             (clk_lnk),
    .rst_n           (rst_lnk_n),
    .tx_valid        (bench_lnk_tx_valid),
    .tx_sof          (bench_lnk_tx_sof),
    .tx_hdr          (bench_lnk_tx_hdr),
    .tx_poison       (bench_lnk_tx_poison),
    .tx_peer         (bench_lnk_tx_peer),
    .tx_tc           (bench_lnk_tx_tc),
    .tx_data         (bench_lnk_tx_data),
    .tx_credit_valid (bench_lnk_tx_credit_valid),
    .tx_credit_peer  (bench_lnk_tx_credit_peer),
    .tx_credit_tc    (bench_lnk_tx_credit_tc),
    .rx_valid        (bench_lnk_rx_valid),
    .rx_sof          (bench_lnk_rx_sof),
    .rx_hdr          (bench_lnk_rx_hdr),
    .rx_poison       (bench_lnk_rx_poison),
    .rx_peer         (bench_lnk_rx_peer),
    .rx_tc           (bench_lnk_rx_tc),
    .rx_data         (bench_lnk_rx_data),
    .rx_credit_valid (bench_lnk_rx_credit_valid),
    .rx_credit_peer  (bench_lnk_rx_credit_peer),
    .rx_credit_tc    (bench_lnk_rx_credit_tc)
  );

  tl_ring_driver ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .node_id   (NODE_ID),
    .in_valid  (bench_ring_in_valid),
    .in_data   (bench_ring_in_data),
    .out_valid (bench_ring_out_valid),
    .out_data  (bench_ring_out_data)
  );

  // CYCLE COUNT AND WATCHDOG
  longint fab_cycle;
  longint watchdog_cycles = 60000;

  always @(posedge clk_fab) begin
    fab_cycle++;
    if (fab_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d fabric cycles", fab_cycle));
      finish_run();
    end
    if (errors > 40)
      finish_run();
  end

  // The fabric-side reset outputs must fall at the first moment of a reset, before any edge.
  always @(negedge rst_fab_n) begin
    #0.01;
    if (tgt_awready || tgt_wready || tgt_arready || tgt_bvalid || tgt_rvalid || ini_awvalid || ini_wvalid ||
        ini_arvalid || ini_bready || ini_rready)
      fail("fabric port ready or valid still high just after rst_fab_n fell");
  end

  always @(negedge rst_lnk_n) begin
    #0.01;
    if (lnk_tx_valid || lnk_rx_credit_valid)
      fail("link port valid still high just after rst_lnk_n fell");
  end

  always @(negedge rst_ring_n) begin
    #0.01;
    if (ring_out_valid)
      fail("ring_out_valid still high just after rst_ring_n fell");
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WAITING
  // The bench's own threads wake a port delay after an edge, once the models have acted on it.
  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
    #(PORT_DELAY);
  endtask

  task automatic lnk_cycles(int count);
    repeat (count) @(posedge clk_lnk);
    #(PORT_DELAY);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
    #(PORT_DELAY);
  endtask

  function automatic bit quiet();
    int tx_open;
    tx_open = 0;
    for (int p = 0; p < PEERS; p++)
      for (int c = 0; c < 3; c++)
        tx_open += link.tx_outstanding[p][c];
    return master.pending() == 0 && model.target_outstanding() == 0 && link.responses_owed() == 0 &&
           model.remote_open.size() == 0 && link.rx_busy() == 0 && link.credits_unreturned() == 0 && tx_open == 0 &&
           !link.tx_in_flit;
  endfunction

  task automatic drain(string label, int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      fab_cycles(1);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("%s: traffic did not drain within %0d cycles (master %0d, target %0d, owed %0d, remote %0d, rx %0d, credits %0d)",
                     label, limit, master.pending(), model.target_outstanding(), link.responses_owed(),
                     model.remote_open.size(), link.rx_busy(), link.credits_unreturned()));
      model.report_unsent();
    end
    fab_cycles(4);
  endtask

  task automatic check_memories(string label);
    int checked;
    checked = 0;
    foreach (model.remote_exp[key])
      if (!model.remote_unknown.exists(key)) begin
        bit [255:0] actual;
        actual = link.peer_read(int'(key[42:39]), key[38:0]);
        checked++;
        if (actual != model.remote_exp[key])
          fail($sformatf("%s: peer %0d line %h holds %h, expected %h", label, key[42:39], key[38:0], actual,
                         model.remote_exp[key]));
      end
    foreach (model.local_exp[line])
      if (!model.local_unknown.exists(line)) begin
        checked++;
        if (memory.line_value(line) != model.local_exp[line])
          fail($sformatf("%s: local line %h holds %h, expected %h", label, line, memory.line_value(line),
                         model.local_exp[line]));
      end
    $display("%s: %0d memory lines checked", label, checked);
  endtask

  // RING
  task automatic ring_read(bit [15:0] addr, output bit [31:0] value);
    ring.read(addr, value);
  endtask

  task automatic wait_limits_applied(string label);
    bit [31:0] status;
    int polls;
    ring.read(REG_STATUS, status);
    polls = 0;
    ring_cycles(4);
    ring.read(REG_STATUS, status);
    while (!status[2] && polls < 200) begin
      ring_cycles(4);
      ring.read(REG_STATUS, status);
      polls++;
    end
    if (!status[2])
      fail($sformatf("%s: STATUS bit 2 (credit limits applied) never rose, STATUS %h", label, status));
    else
      model.limits_confirmed();
  endtask

  task automatic set_limit(int peer, int tc0, int tc1, int tc2);
    model.limit_pending[peer][0] = tc0;
    model.limit_pending[peer][1] = tc1;
    model.limit_pending[peer][2] = tc2;
    for (int c = 0; c < 3; c++)
      model.limit_changing[peer][c] = 1;
    ring.write(REG_CREDIT_LIMIT + 16'(4 * peer), {8'd0, 8'(tc2), 8'(tc1), 8'(tc0)});
    wait_limits_applied($sformatf("limit of peer %0d", peer));
  endtask

  task automatic check_status(string label);
    bit [31:0] status;
    ring.read(REG_STATUS, status);
    if (status[1:0] != 2'b11 || status[5:4] != model.epoch)
      fail($sformatf("%s: STATUS %h, expected both sides out of reset and epoch %0d", label, status, model.epoch));
  endtask

  task automatic read_counts(output int counts[5]);
    bit [31:0] value;
    ring_cycles(10);
    for (int i = 0; i < 5; i++) begin
      ring.read(REG_ERR_TGT + 16'(4 * i), value);
      counts[i] = int'(value[15:0]);
    end
  endtask

  // RESETS
  // Assert inside a cycle, so the first edge that sees a reset is a whole edge, and release just before an
  // edge of the fabric clock, so the queued request is presented in the first cycle after the reset.
  // No reset moves at the instant of a clock edge, and none falls within two port delays before one, so the
  // block and every model meet it at the same edge.
  task automatic clear_of_clocks(realtime ahead);
    while (clock_near(ahead))
      #0.01;
  endtask

  task automatic assert_point(realtime offset);
    #(offset);
    clear_of_clocks(2 * PORT_DELAY);
  endtask

  task automatic release_before_fab_edge();
    @(posedge clk_fab);
    #(fab_period - 0.2);
    clear_of_clocks(0.002);
  endtask

  task automatic reset_fab(realtime length = RESET_LENGTH);
    assert_point(0.13);
    rst_fab_n = 0;
    model.fab_in_reset = 1;
    model.on_fab_reset(0);
    #(length);
    release_before_fab_edge();
    rst_fab_n = 1;
    model.fab_in_reset = 0;
    model.fab_release_time = now();
  endtask

  task automatic reset_lnk(realtime length = RESET_LENGTH);
    assert_point(0.17);
    rst_lnk_n = 0;
    model.on_link_reset();
    master.link_in_reset = 1;
    #(length);
    release_before_fab_edge();
    rst_lnk_n = 1;
    master.link_in_reset = 0;
    model.on_link_reset_end();
  endtask

  task automatic reset_ring(realtime length = RESET_LENGTH);
    assert_point(0.21);
    rst_ring_n = 0;
    model.on_ring_reset();
    #(length);
    release_before_fab_edge();
    rst_ring_n = 1;
  endtask

  task automatic reset_together(realtime length = RESET_LENGTH);
    assert_point(0.11);
    rst_fab_n = 0;
    rst_lnk_n = 0;
    rst_ring_n = 0;
    model.fab_in_reset = 1;
    model.on_link_reset();
    model.on_fab_reset(1);
    model.on_ring_reset();
    master.link_in_reset = 1;
    #(length);
    release_before_fab_edge();
    rst_fab_n = 1;
    rst_lnk_n = 1;
    rst_ring_n = 1;
    master.link_in_reset = 0;
    model.on_link_reset_end();
    model.fab_in_reset = 0;
    model.fab_release_time = now();
  endtask

  // ADDRESSES
  // Every transfer gets lines of its own unless a case shares them on purpose.
  bit [38:0] next_remote_line[PEERS];
  bit [38:0] next_local_line = 39'h10000;

  function automatic bit [47:0] remote_addr(int peer, int beats);
    bit [38:0] line;
    line = next_remote_line[peer];
    if ((line % 128) + 39'(beats) > 128)
      line = (line / 128 + 1) * 128;
    next_remote_line[peer] = line + 39'(beats);
    return {4'(peer), line, 5'd0};
  endfunction

  function automatic bit [38:0] local_line(int beats);
    bit [38:0] line;
    line = next_local_line;
    if ((line % 128) + 39'(beats) > 128)
      line = (line / 128 + 1) * 128;
    next_local_line = line + 39'(beats);
    return line;
  endfunction

  // TRAFFIC
  bit traffic_on;
  int traffic_peers[$];
  int tgt_read_beats = 16;
  int tgt_write_beats = 16;
  int tgt_run = 4;
  int remote_write_beats = 16;
  int remote_run = 4;
  bit partial_writes;
  bit with_atomics;
  bit with_remote_reads;

  task automatic tgt_write_stream();
    int index;
    index = 0;
    while (traffic_on) begin
      int peer;
      peer = traffic_peers[index % traffic_peers.size()];
      index++;
      for (int i = 0; i < tgt_run && traffic_on; i++) begin
        while (master.aw_queue.size() >= 4 && traffic_on)
          fab_cycles(1);
        void'(master.write(6'(rnd(ATOMIC_ID_BASE)), remote_addr(peer, tgt_write_beats), tgt_write_beats,
                           partial_writes && rnd(4) == 0));
        if (with_atomics && rnd(4) == 0)
          void'(master.atomic(6'(ATOMIC_ID_BASE + rnd(16)), remote_addr(peer, 1), 6'h20 + 6'(rnd(8)), rnd(2),
                              8'hFF, rnd_beat(), '0));
      end
    end
  endtask

  task automatic tgt_read_stream(int max_outstanding);
    int index;
    index = 0;
    while (traffic_on) begin
      int peer;
      peer = traffic_peers[index % traffic_peers.size()];
      index++;
      while ((master.ar_queue.size() >= 2 || model.r_reads.size() >= max_outstanding) && traffic_on)
        fab_cycles(1);
      if (traffic_on)
        void'(master.read(6'(rnd(ATOMIC_ID_BASE)), remote_addr(peer, tgt_read_beats), tgt_read_beats));
    end
  endtask

  task automatic remote_stream(int backlog);
    int index;
    index = 0;
    while (traffic_on) begin
      int peer;
      peer = traffic_peers[index % traffic_peers.size()];
      index++;
      for (int i = 0; i < remote_run && traffic_on; i++) begin
        bit [255:0] data[$];
        bit [31:0] strb[$];
        bit partial;
        while ((link.rx_backlog(peer, 0) >= backlog || link.free_slots(peer) < 4) && traffic_on)
          lnk_cycles(1);
        if (!traffic_on)
          break;
        partial = partial_writes && rnd(4) == 0;
        for (int beat = 0; beat < remote_write_beats; beat++) begin
          data.push_back(rnd_beat());
          strb.push_back(partial ? rnd(32'hFFFF_FFFF) : 32'hFFFF_FFFF);
        end
        void'(link.remote_write(peer, local_line(remote_write_beats), data, strb, -1, 0));
        if (with_remote_reads && rnd(3) == 0 && link.free_tags(peer) > 4)
          void'(link.remote_read(peer, local_line(2), 1));
        if (with_atomics && rnd(4) == 0 && link.free_tags(peer) > 4)
          void'(link.remote_atomic(peer, local_line(1), 4'(rnd(10)), rnd(2), rnd(2) ? 8'hFF : 8'h0F, rnd_beat(),
                                   rnd_beat(), 0));
      end
    end
  endtask

  // PAIRED RUNS
  int paired_remote_runs;               // runs queued by the peers
  int paired_local_runs;                // runs issued on tgt_

  // A peer's next run is queued once the previous run is down to its last write, so lnk_rx does not idle
  // between runs, and never more than one run ahead of the local writes.
  task automatic paired_remote_stream();
    int previous;
    previous = -1;
    while (traffic_on) begin
      int peer;
      peer = traffic_peers[paired_remote_runs % traffic_peers.size()];
      while (traffic_on && (paired_remote_runs > paired_local_runs + 1 || link.free_slots(peer) < remote_run ||
                            (previous >= 0 && link.rx_backlog(previous, 0) > 1)))
        lnk_cycles(1);
      if (!traffic_on)
        break;
      for (int i = 0; i < remote_run; i++) begin
        bit [255:0] data[$];
        bit [31:0] strb[$];
        for (int beat = 0; beat < remote_write_beats; beat++) begin
          data.push_back(rnd_beat());
          strb.push_back(32'hFFFF_FFFF);
        end
        void'(link.remote_write(peer, local_line(remote_write_beats), data, strb, -1, 0));
      end
      previous = peer;
      paired_remote_runs++;
    end
  endtask

  // The local run to a peer starts once the first write of that peer's run is in, so the ack of each remote
  // write is ready ahead of a header beat of the local run.
  task automatic paired_local_stream();
    while (traffic_on) begin
      int peer;
      peer = traffic_peers[paired_local_runs % traffic_peers.size()];
      while (traffic_on && (paired_local_runs >= paired_remote_runs || link.rx_backlog(peer, 0) >= remote_run))
        fab_cycles(1);
      for (int i = 0; i < tgt_run && traffic_on; i++) begin
        while (master.aw_queue.size() >= 4 && traffic_on)
          fab_cycles(1);
        void'(master.write(6'(rnd(ATOMIC_ID_BASE)), remote_addr(peer, tgt_write_beats), tgt_write_beats, 0));
      end
      paired_local_runs++;
    end
  endtask

  task automatic start_traffic(bit tgt_writes, bit tgt_reads, bit remote, int read_outstanding = 16);
    traffic_on = 1;
    if (tgt_writes)
      fork
        tgt_write_stream();
      join_none
    if (tgt_reads)
      fork
        tgt_read_stream(read_outstanding);
      join_none
    if (remote)
      fork
        remote_stream(8);
      join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    fab_cycles(2);
  endtask

  // Inbound limits that the peers use towards the block, within its 8 TC0 and 8 TC2 flits.
  task automatic share_inbound(int peers[$]);
    for (int p = 0; p < PEERS; p++)
      for (int c = 0; c < 3; c++)
        link.rx_limit[p][c] = (c == 1) ? 8 : 0;
    foreach (peers[i]) begin
      link.rx_limit[peers[i]][0] = 8 / peers.size();
      link.rx_limit[peers[i]][2] = 8 / peers.size();
    end
  endtask

  // START
  task automatic startup();
    bit [31:0] value;
    ring.read(REG_ID, value);
    if (value != 32'h5354_0001)
      fail($sformatf("ID reads %h", value));
    ring.read(REG_CREDIT_LIMIT + 16'h0010, value);
    if (value != 32'h0004_0404)
      fail($sformatf("CREDIT_LIMIT[4] reads %h after reset", value));
    ring.read(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads %h after reset", value));
    wait_limits_applied("startup");
    check_status("startup");
  endtask

  // CASES
  task automatic case_random_mix(int cycles, int peers[$]);
    traffic_peers = peers;
    share_inbound(peers);
    with_remote_reads = 1;
    start_traffic(1, 1, 1, 12);
    fab_cycles(cycles);
    stop_traffic();
  endtask

  task automatic case_workload();
    int peers[$];
    longint start_cycle;
    longint window;
    peers = '{1, 2};
    traffic_peers = peers;
    share_inbound(peers);
    link.credit_latency_min = 6;
    link.credit_latency_max = 10;
    link.pack_responses = 1;
    for (int p = 1; p <= 2; p++) begin
      link.response_latency_min[p] = 12;
      link.response_latency_max[p] = 40;
    end

    // paired write runs
    // Full-strobe 16-beat writes both ways in runs of four to or from one peer, the traffic that should reach
    // 1000 beats each way. Each peer writes its run to the block while the block writes a run back to it, so the
    // block's write acks ride in header slots instead of TC1 flits. Reads stay out of the window because their
    // request headers would take lnk_tx beats that the local writes need. Two peers share the inbound credits,
    // four flits each, as the reset limits assume.
    traffic_on = 1;
    fork
      paired_remote_stream();
      paired_local_stream();
    join_none
    fab_cycles(1500);
    model.out_beats = 0;
    model.in_beats = 0;
    link.clear_counts();
    model.measuring = 1;
    start_cycle = fab_cycle;
    fab_cycles(4000);
    model.measuring = 0;
    window = fab_cycle - start_cycle;
    $display("FIGURE out_beats_per_kcycle %0d", model.out_beats * 1000 / window);
    $display("FIGURE in_beats_per_kcycle %0d", model.in_beats * 1000 / window);
    for (int c = 0; c < 3; c++)
      $display("lnk_tx TC%0d: %0d data, %0d header beats with %0d headers, %0d pad beats", c, link.tx_data_beats[c],
               link.tx_header_beats[c], link.tx_header_slots[c], link.tx_pad_beats[c]);
    $display("lnk_tx idle cycles: %0d", link.tx_idle_cycles);
    for (int c = 0; c < 3; c++)
      $display("lnk_rx TC%0d: %0d data, %0d header beats with %0d headers, %0d pad beats", c, link.rx_data_beats[c],
               link.rx_header_beats[c], link.rx_header_slots[c], link.rx_pad_beats[c]);
    $display("lnk_rx idle cycles: %0d", link.rx_idle_cycles);
    stop_traffic();
    drain("workload");
    check_memories("workload");
    link.pack_responses = 0;

    // reads after the window
    // Target reads join the writes for a while, so the read paths also count in the run's activity.
    start_traffic(1, 1, 1, 4);
    fab_cycles(1000);
    stop_traffic();
    drain("workload reads");
    check_memories("workload reads");
  endtask

  task automatic case_atomic_backlog();
    int peers[$];
    int atomics;
    int issued;
    int preloaded;
    int last;
    longint issue_times[$];
    peers = '{1, 2, 3, 4};
    share_inbound(peers);
    memory.hold_ar = 1;
    atomics = 48;
    for (int i = 0; i < atomics; i++) begin
      int peer;
      peer = peers[i % 4];
      void'(link.remote_atomic(peer, local_line(1), 4'd0, 0, 8'hFF, rnd_beat(), '0, 0));
    end

    // Wait until the TC2 region stops taking flits.
    fab_cycles(600);
    memory.ar_times.delete();
    memory.hold_ar = 0;
    fab_cycles(200);
    issue_times = memory.ar_times;
    drain("atomic backlog");

    // rate over the preloaded issues
    // The eight TC2 flits that the peers may have outstanding hold two atomics each, and later ones arrive at
    // the link rate only. The issues of one atomic are counted from the whole case, so the lane group width
    // of the block need not be known.
    issued = memory.ar_times.size();
    preloaded = 16 * (issued / atomics);
    if (preloaded > 32)
      preloaded = 32;
    last = (issue_times.size() < preloaded) ? issue_times.size() - 1 : preloaded - 1;
    if (last >= 1) begin
      $display("FIGURE atomic_issues_per_kcycle %0d",
               longint'(last) * 1000 / (issue_times[last] - issue_times[0] + 1));
    end else begin
      $display("FIGURE atomic_issues_per_kcycle 0");
      fail("no atomic issued from a full TC2 region");
    end
    if (issued % atomics != 0)
      fail($sformatf("%0d atomics of eight lanes made %0d reads of local memory", atomics, issued));
  endtask

  task automatic case_read_release();
    for (int p = 1; p <= 4; p++) begin
      link.response_latency_min[p] = 10;
      link.response_latency_max[p] = 30;
    end
    for (int i = 0; i < 8; i++) begin
      void'(master.read(6'(i), remote_addr(1 + i % 4, 2), 2));
      drain("isolated read");
    end
    for (int i = 0; i < 4; i++) begin
      void'(master.read(6'(i), remote_addr(1 + i % 4, 16), 16));
      drain("read burst");
    end
    for (int i = 0; i < 16; i++)
      void'(master.read(6'(i), remote_addr(1 + i % 4, 1 + i % 2), 1 + i % 2));
    drain("read train");
    $display("FIGURE read_release_max_cycles %0d", model.release_max);
    if (model.release_count == 0)
      fail("no tag qualified for the read release figure");
  endtask

  task automatic case_all_tags();
    int peers[$];
    int max_tags;
    int waited;
    peers = '{1, 2, 3, 4};
    for (int p = 1; p <= 4; p++) begin
      link.hold_responses[p] = 1;
      link.response_latency_min[p] = 5;
      link.response_latency_max[p] = 400;
    end
    for (int i = 0; i < 80; i++)
      void'(master.read(6'(rnd(ATOMIC_ID_BASE)), remote_addr(peers[rnd(4)], 4), 4));
    waited = 0;
    while (model.tag_flight.size() < TAGS && waited < 4000) begin
      fab_cycles(1);
      waited++;
    end
    max_tags = model.tag_flight.size();
    if (max_tags < TAGS)
      fail($sformatf("only %0d tags outstanding with reads waiting, expected all %0d", max_tags, TAGS));
    for (int p = 1; p <= 4; p++)
      link.hold_responses[p] = 0;
    drain("all tags", 30000);
  endtask

  function automatic bit first_tag_sent(tl_txn txn);
    if (txn.tags.size() == 0)
      return 0;
    return txn.tags[0].sent;
  endfunction

  // All 128 tags are in flight when a 16-beat read waits for tags. The oldest tags come back first, so the
  // read alone takes the first that are freed, and an atomic with the read's ID arrives only then. Both
  // take tags as the held peers answer, and R must still carry the whole read burst before the atomic's beat.
  task automatic case_atomic_among_read_tags();
    tl_txn read;
    int waited;
    int errors_before;
    for (int p = 1; p <= 4; p++)
      link.hold_responses[p] = 1;
    link.response_latency_min[7] = 400;
    link.response_latency_max[7] = 400;
    for (int i = 0; i < TAGS / 2; i++)
      void'(master.read(6'(6 + i % 32), remote_addr((i == 0) ? 7 : 1 + i % 4, 4), 4));
    waited = 0;
    while ((model.tag_flight.size() < TAGS || master.pending() != 0) && waited < 4000) begin
      fab_cycles(1);
      waited++;
    end
    if (model.tag_flight.size() < TAGS)
      fail($sformatf("atomic among read tags: only %0d of %0d tags in flight", model.tag_flight.size(), TAGS));

    read = master.read(6'd5, remote_addr(5, 16), 16);
    waited = 0;
    while (!first_tag_sent(read) && waited < 3000) begin
      fab_cycles(1);
      waited++;
    end
    if (!first_tag_sent(read))
      fail("atomic among read tags: the read took no tag after the oldest tags came back");
    void'(master.atomic(6'd5, remote_addr(6, 1), 6'h20, 0, 8'hFF, rnd_beat(), '0));
    waited = 0;
    while (master.pending() != 0 && waited < 1000) begin
      fab_cycles(1);
      waited++;
    end
    fab_cycles(50);
    errors_before = errors;
    for (int p = 1; p <= 4; p++)
      link.hold_responses[p] = 0;
    drain("atomic among read tags", 30000);
    if (errors > errors_before)
      fail("atomic among read tags: an R beat of AWID 5 fell inside the burst of ARID 5; a read burst's beats must return together");
    link.response_latency_min[7] = 20;
    link.response_latency_max[7] = 80;
  endtask

  // Moves the held response of the oldest tag in flight to the peer's TC1 stream. Tags are counted circularly
  // from base, the tag after the one last answered, and the next base is returned.
  function automatic int answer_oldest(int base);
    tl_link_msg msg;
    int best;
    int best_distance;
    best = -1;
    best_distance = TAGS;
    foreach (link.response_held[i])
      if (link.response_held[i].rec != null && (link.response_held[i].rec.tag - base + TAGS) % TAGS < best_distance) begin
        best = i;
        best_distance = (link.response_held[i].rec.tag - base + TAGS) % TAGS;
      end
    if (best < 0)
      return base;
    msg = link.response_held[best];
    link.response_held.delete(best);
    link.rx_queue[msg.rec.peer * 3 + 1].push_back(msg);
    return (msg.rec.tag + 1) % TAGS;
  endfunction

  function automatic int tag_distance(tl_tag_rec rec, int origin);
    return (rec.tag - origin + TAGS) % TAGS;
  endfunction

  // All 128 tags are in flight and the peers answer one tag at a time. A 16-beat read R1 takes the first freed
  // tag, then 20 atomics and two 2-beat reads R2 and R3 wait behind it. Tags are taken in circular order, so
  // their numbers on lnk_tx give the order of the grants. After R1's burst, R2 must follow at most seven atomic
  // tags, and after R2 an atomic must come before R3.
  task automatic case_reads_among_atomics();
    tl_txn setup[$];
    tl_txn atomics[$];
    tl_txn first;
    tl_txn second;
    tl_txn third;
    int base;
    int origin;
    int waited;
    int answers;
    int before_second;
    int before_third;
    int errors_before;
    errors_before = errors;
    for (int p = 1; p <= 4; p++) begin
      link.hold_responses[p] = 1;
      link.response_latency_min[p] = 5;
      link.response_latency_max[p] = 20;
    end
    for (int i = 0; i < TAGS / 2; i++)
      setup.push_back(master.read(6'(6 + i % 32), remote_addr(1 + i % 4, 4), 4));
    waited = 0;
    while ((link.response_held.size() < TAGS || master.pending() != 0) && waited < 4000) begin
      fab_cycles(1);
      waited++;
    end
    if (link.response_held.size() < TAGS)
      fail($sformatf("reads among atomics: only %0d of %0d tags answered and held", link.response_held.size(),
                     TAGS));

    // R1 alone takes the first freed tag
    first = master.read(6'd5, remote_addr(5, 16), 16);
    fab_cycles(20);
    base = setup[0].tags[0].tag;
    base = answer_oldest(base);
    waited = 0;
    while (!first_tag_sent(first) && waited < 500) begin
      fab_cycles(1);
      waited++;
    end
    if (!first_tag_sent(first))
      fail("reads among atomics: R1 took no tag after the oldest tag came back");

    // backlog behind R1
    for (int i = 0; i < 20; i++)
      atomics.push_back(master.atomic(6'(ATOMIC_ID_BASE + i % 8), remote_addr(6, 1), 6'h20, 0, 8'hFF, rnd_beat(),
                                      '0));
    second = master.read(6'd5, remote_addr(7, 2), 2);
    third = master.read(6'd5, remote_addr(7, 2), 2);

    // one answer every 30 cycles, so each gap finds an atomic and a read waiting
    answers = 0;
    while (!first_tag_sent(third) && answers < 40) begin
      fab_cycles(30);
      base = answer_oldest(base);
      answers++;
    end
    for (int p = 1; p <= 4; p++) begin
      link.hold_responses[p] = 0;
      link.response_latency_min[p] = 20;
      link.response_latency_max[p] = 80;
    end
    drain("reads among atomics", 30000);

    foreach (first.tags[i])
      if (!first.tags[i].sent)
        fail($sformatf("reads among atomics: tag %0d of R1 never sent", i));
    foreach (atomics[i])
      if (!first_tag_sent(atomics[i]))
        fail($sformatf("reads among atomics: atomic %0d never sent", i));
    if (!first_tag_sent(second) || !first_tag_sent(third))
      fail("reads among atomics: R2 or R3 never sent");
    if (errors > errors_before)
      return;
    origin = first.tags[$].tag;
    before_second = 0;
    before_third = 0;
    foreach (atomics[i]) begin
      if (tag_distance(atomics[i].tags[0], origin) < tag_distance(second.tags[0], origin))
        before_second++;
      else if (tag_distance(atomics[i].tags[0], origin) < tag_distance(third.tags[0], origin))
        before_third++;
    end
    $display("reads among atomics: %0d atomic tags between R1 and R2, %0d between R2 and R3", before_second,
             before_third);
    if (before_second > 7)
      fail($sformatf("reads among atomics: R2 waited behind %0d atomic tags after R1's burst; a waiting read must follow at most seven",
                     before_second));
    if (before_third == 0)
      fail("reads among atomics: R3 took its tag before any atomic after R2; a waiting atomic must follow at most one read burst");
  endtask

  task automatic case_alternating_peers();
    int rate;
    for (int i = 0; i < 48; i++)
      void'(master.write(6'(i % 8), remote_addr(1 + i % 2, 16), 16, 0));
    fab_cycles(150);

    // The window is 28 periods of 20 link beats, so its phase does not
    // matter. The bench's link period (0.889 ns) rounds the nominal one, so
    // the figure converts link cycles at the nominal 1125 per 1000 fabric
    // cycles.
    model.out_beats = 0;
    model.measuring = 1;
    lnk_cycles(560);
    model.measuring = 0;
    rate = int'(model.out_beats * 1125 / 560);
    $display("FIGURE alt_peer_out_beats_per_kcycle %0d", rate);
    if (rate < 900)
      fail($sformatf("alternating peers: %0d data beats per 1000 fabric cycles, the plan's throughput table gives 900",
                     rate));
    drain("alternating peers");
    check_memories("alternating peers");
  endtask

  // Fetch-adds to one line from two peers, and plain writes among them.
  task automatic case_same_line(int writes);
    tl_remote_req ops[$];
    bit [38:0] line;
    bit [255:0] initial_value;
    line = local_line(1);
    initial_value = model.local_read(line);
    model.local_unknown[line] = 1;
    for (int i = 0; i < 4; i++) begin
      ops.push_back(link.remote_atomic(1, line, 4'd0, 0, 8'hFF, {8{32'(i + 1)}}, '0, 1));
      ops.push_back(link.remote_atomic(2, line, 4'd0, 0, 8'hFF, {8{32'(16 * (i + 1))}}, '0, 1));
      if (i < writes) begin
        bit [255:0] data[$];
        bit [31:0] strb[$];
        data.push_back(rnd_beat());
        strb.push_back((i % 2) ? 32'h0000_FFFF : 32'hFFFF_FFFF);
        ops.push_back(link.remote_write(3, line, data, strb, -1, 1));
      end
    end
    drain("same line");
    if (!model.serial_check(initial_value, ops, memory.line_value(line)))
      fail($sformatf("line %h: final %h and the returned old values match no serial order", line,
                     memory.line_value(line)));
  endtask

  // A plain write that meets an atomic in its issue stage, swept over the gap between them.
  task automatic case_write_meets_atomic();
    for (int gap = 0; gap < 12; gap++) begin
      tl_remote_req ops[$];
      bit [38:0] line;
      bit [255:0] initial_value;
      bit [255:0] data[$];
      bit [31:0] strb[$];
      line = local_line(1);
      initial_value = model.local_read(line);
      model.local_unknown[line] = 1;
      data.push_back(rnd_beat());
      strb.push_back(32'hFFFF_FFFF);
      if (gap % 2 == 0) begin
        ops.push_back(link.remote_atomic(1, line, 4'd0, 0, 8'hFF, {8{32'h11}}, '0, 1));
        lnk_cycles(gap / 2);
        ops.push_back(link.remote_write(2, line, data, strb, -1, 1));
      end else begin
        ops.push_back(link.remote_write(2, line, data, strb, -1, 1));
        lnk_cycles(gap / 2);
        ops.push_back(link.remote_atomic(1, line, 4'd0, 0, 8'hFF, {8{32'h11}}, '0, 1));
      end
      drain("write meets atomic");
      if (!model.serial_check(initial_value, ops, memory.line_value(line)))
        fail($sformatf("gap %0d: line %h ends as %h, which no serial order of the write and the atomic gives", gap,
                       line, memory.line_value(line)));
    end
  endtask

  task automatic case_same_id_two_peers();
    link.response_latency_min[5] = 300;
    link.response_latency_max[5] = 300;
    link.response_latency_min[6] = 5;
    link.response_latency_max[6] = 10;
    for (int i = 0; i < 6; i++)
      void'(master.write(6'd50, remote_addr((i % 2) ? 6 : 5, 2), 2, i == 3));
    drain("same ID two peers");
    link.response_latency_min[5] = 20;
    link.response_latency_max[5] = 80;
    link.response_latency_min[6] = 20;
    link.response_latency_max[6] = 80;
  endtask

  task automatic case_write_then_atomic_same_id();
    bit [47:0] addr;
    addr = remote_addr(7, 2);
    set_limit(7, 1, 4, 4);
    link.hold_credits[7][0] = 1;
    void'(master.write(6'd60, addr, 2, 0));
    void'(master.write(6'd60, addr, 1, 1));
    void'(master.atomic(6'd60, addr, 6'h20, 0, 8'hFF, {8{32'h5}}, '0));
    void'(master.write(6'd60, addr, 1, 0));
    void'(master.atomic(6'd60, addr, 6'h31, 1, 8'hFF, model.remote_read(7, addr[43:5]), rnd_beat()));
    fab_cycles(400);
    link.hold_credits[7][0] = 0;
    drain("write then atomic");
    set_limit(7, 4, 4, 4);
  endtask

  // Every operation at both widths, from the target port to a peer and from peers to local memory.
  task automatic case_atomic_ops();
    bit [5:0] codes[10] = '{6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27, 6'h30, 6'h31};
    for (int i = 0; i < 10; i++)
      for (int wide = 0; wide < 2; wide++) begin
        bit [47:0] addr;
        bit [7:0] mask;
        bit [255:0] operand;
        addr = remote_addr(1 + i % 3, 1);
        mask = wide ? 8'b1100_0011 : 8'(rnd(255) + 1);
        operand = rnd_beat();
        if (codes[i] == 6'h31 && i % 2 == 0)
          operand = model.remote_read(1 + i % 3, addr[43:5]);
        void'(master.atomic(6'(ATOMIC_ID_BASE + i), addr, codes[i], wide, mask, operand, rnd_beat()));
        void'(link.remote_atomic(1 + i % 3, local_line(1), 4'(i), wide, wide ? 8'b0011_1100 : mask, rnd_beat(),
                                 rnd_beat(), 0));
      end
    begin
      bit [38:0] line;
      line = local_line(1);
      void'(link.remote_atomic(2, line, 4'd9, 0, 8'hFF, model.local_read(line), rnd_beat(), 0));
    end
    drain("atomic operations");
    check_memories("atomic operations");
  endtask

  // Atomics from this port to one remote line go in AW order.
  task automatic case_target_chain();
    bit [47:0] addr;
    addr = remote_addr(2, 1);
    for (int i = 0; i < 6; i++)
      void'(master.atomic(6'(ATOMIC_ID_BASE + i), addr, 6'h20, i % 2, 8'hFF, {8{32'(i + 1)}}, '0));
    drain("target chain");
    check_memories("target chain");
  endtask

  task automatic case_interleaved_writes(int rounds, int idle_pct);
    link.rx_idle_pct = idle_pct;
    for (int round = 0; round < rounds; round++) begin
      for (int p = 1; p <= 2; p++) begin
        bit [255:0] data[$];
        bit [31:0] strb[$];
        for (int beat = 0; beat < 16; beat++) begin
          data.push_back(rnd_beat());
          strb.push_back((round % 3 == 1) ? rnd(32'hFFFF_FFFF) : 32'hFFFF_FFFF);
        end
        void'(link.remote_write(p, local_line(16), data, strb, (round % 4 == 3 && p == 2) ? 5 : -1, 0));
      end
    end
    drain("interleaved writes");
    for (int round = 0; round < 4; round++)
      void'(link.remote_read(1 + round % 2, next_local_line - 39'(2 + round * 2), 1));
    drain("read back");
    link.rx_idle_pct = 0;
    check_memories("interleaved writes");
  endtask

  task automatic case_credit_starvation();
    int peers[$];
    peers = '{1, 2};
    for (int c = 0; c < 3; c++)
      link.hold_credits[1][c] = 1;
    traffic_peers = peers;
    start_traffic(1, 1, 0, 8);
    fab_cycles(800);
    for (int c = 0; c < 3; c++)
      link.hold_credits[1][c] = 0;
    fab_cycles(400);
    stop_traffic();
    drain("credit starvation");
  endtask

  task automatic case_limit_change();
    int peers[$];
    bit [31:0] value;
    peers = '{1, 2, 3};
    traffic_peers = peers;
    share_inbound(peers);
    start_traffic(1, 1, 1, 8);
    fab_cycles(300);
    set_limit(1, 1, 1, 1);
    fab_cycles(300);
    set_limit(2, 7, 2, 3);
    fab_cycles(200);
    set_limit(1, 4, 4, 4);
    set_limit(2, 4, 4, 4);
    stop_traffic();
    drain("limit change");
    ring.read(REG_CREDIT_LIMIT + 16'h0008, value);
    if (value != 32'h0004_0404)
      fail($sformatf("CREDIT_LIMIT[2] reads %h", value));

    // a limit of zero blocks its class
    set_limit(3, 0, 4, 4);
    void'(master.read(6'd3, remote_addr(3, 2), 2));
    fab_cycles(300);
    if (model.exp_reads[3].size() != 1)
      fail("a read went to peer 3 whose TC0 limit is zero");
    set_limit(3, 4, 4, 4);
    drain("zero limit");
    check_memories("credits");
  endtask

  // INBOUND RECORDS
  // Four peers at TC0 and TC2 limits of two send packed flits of reads, writes of one to three beats and
  // atomics to 64 lines while local memory answers in 2 to 20 cycles. Peer 4 repeats a pair of TC0 flits:
  // the first ends with the header of a 2-beat write, whose data opens the second, followed there by a header
  // beat with a 1-beat write and three reads. Every request must be executed with its own data and answered,
  // and none may count as a protocol error.
  task automatic remote_group(int peer, int write_beats, int reads, ref tl_remote_req requests[$]);
    if (write_beats > 0) begin
      bit [255:0] data[$];
      bit [31:0] strb[$];
      for (int beat = 0; beat < write_beats; beat++) begin
        data.push_back(rnd_beat());
        strb.push_back(32'hFFFF_FFFF);
      end
      requests.push_back(link.remote_write(peer, local_line(write_beats), data, strb, -1, 0));
    end
    for (int i = 0; i < reads; i++)
      requests.push_back(link.remote_read(peer, local_line(2), 1));
  endtask

  task automatic case_record_pressure(int cycles);
    tl_remote_req requests[$];
    bit [38:0] lines[4][16];
    int counts_before[5];
    int counts_after[5];
    int ride_before;
    int pairs;
    int stage;
    longint stop_cycle;
    longint resume_cycle;
    drain("before record pressure");
    read_counts(counts_before);
    share_inbound('{1, 2, 3, 4});
    ride_before = link.ride_acks;
    link.ride_acks = 0;
    memory.latency = 2;
    memory.jitter = 18;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 16; i++)
        lines[p][i] = local_line(1);

    // The link layer holds the second flit of each pair back for up to 40 cycles.
    pairs = 0;
    stage = 0;
    stop_cycle = fab_cycle + cycles;
    while (fab_cycle < stop_cycle) begin
      // peer 4's pair, from an empty TC0 stream
      if (stage == 0 && link.rx_backlog(4, 0) == 0 && link.free_tags(4) >= 8 && link.free_slots(4) >= 4) begin
        remote_group(4, 2, 2, requests);
        remote_group(4, 2, 0, requests);
        remote_group(4, 1, 3, requests);
        link.rx_flits_left[4][0] = 1;
        pairs++;
        stage = 1;
      end else if (stage == 1 && link.rx_flits_left[4][0] == 0 && !link.rx_in_flit) begin
        resume_cycle = fab_cycle + rnd(40);
        stage = 2;
      end else if (stage == 2 && fab_cycle >= resume_cycle) begin
        link.rx_flits_left[4][0] = -1;
        stage = 0;
      end
      for (int p = 1; p <= 4; p++) begin
        if (p < 4 && link.rx_backlog(p, 0) < 4 && link.free_tags(p) >= 8 && link.free_slots(p) >= 4) begin
          int write_beats;
          write_beats = rnd(4);
          remote_group(p, write_beats, (write_beats == 0) ? 4 : 3, requests);
        end
        if (link.rx_backlog(p, 2) < 4 && link.free_tags(p) >= 8) begin
          bit [38:0] line;
          bit [3:0] op;
          line = lines[p - 1][rnd(16)];
          op = 4'(rnd(10));
          requests.push_back(link.remote_atomic(p, line, op, rnd(2), rnd(2) ? 8'hFF : 8'h0F,
                                                (op == 4'd9) ? model.local_read(line) : rnd_beat(), rnd_beat(), 0));
        end
      end
      lnk_cycles(2);
    end
    link.rx_flits_left[4][0] = -1;
    drain("record pressure", 5000);
    foreach (requests[i])
      if (requests[i] != null && !requests[i].answered)
        fail($sformatf("record pressure: request type %0d id %0d of peer %0d line %h never answered; every peer request must be recorded, executed and answered",
                       requests[i].kind, requests[i].id, requests[i].peer, requests[i].line));
    check_memories("record pressure");
    read_counts(counts_after);
    $display("record pressure: %0d requests, %0d pairs from peer 4", requests.size(), pairs);
    if (counts_after[3] != counts_before[3])
      fail($sformatf("record pressure: ERR_PROTO rose by %0d on legal flits", counts_after[3] - counts_before[3]));
    memory.latency = 4;
    memory.jitter = 0;
    link.ride_acks = ride_before;
    share_inbound('{1, 2});
  endtask

  // A peer alone with a limit of one flit sends a message that continues into its next flit: a 16-beat write
  // in TC0 from peer 3, then from every peer a compare-and-swap whose operands fall in two TC2 flits. Each
  // flit's credit must return once its entries are read out, so that the next flit can follow and the message
  // completes.
  task automatic wait_answered(tl_remote_req req, int limit);
    int waited;
    waited = 0;
    while (!req.answered && waited < limit) begin
      fab_cycles(1);
      waited++;
    end
  endtask

  task automatic case_single_credit();
    tl_remote_req write;
    bit [255:0] data[$];
    bit [31:0] strb[$];
    drain("before single credit");
    share_inbound('{3});
    link.rx_limit[3][0] = 1;
    for (int beat = 0; beat < 16; beat++) begin
      data.push_back(rnd_beat());
      strb.push_back(32'hFFFF_FFFF);
    end
    write = link.remote_write(3, local_line(16), data, strb, -1, 0);
    wait_answered(write, 2000);
    if (!write.answered)
      fail($sformatf("single credit: a 16-beat write from a peer with a TC0 limit of 1 is not answered, %0d flit credit unreturned; a flit's credit must return once its entries are read out",
                     link.rx_outstanding[3][0]));

    // split compare-and-swap from every peer
    // The atomic ahead of the swap puts its first operand in the last beat of the flit. The one behind it is
    // not split, so each peer starts with no swap open at any peer.
    for (int peer = 0; peer < PEERS; peer++) begin
      tl_remote_req swap;
      tl_remote_req after;
      bit [38:0] line;
      int waited;
      share_inbound('{peer});
      link.rx_limit[peer][2] = 1;
      line = local_line(1);
      void'(link.remote_atomic(peer, local_line(1), 4'd0, 0, 8'hFF, rnd_beat(), '0, 0));
      swap = link.remote_atomic(peer, line, 4'd9, 0, 8'hFF, model.local_read(line), rnd_beat(), 0);
      after = link.remote_atomic(peer, local_line(1), 4'd0, 0, 8'hFF, rnd_beat(), '0, 0);
      wait_answered(after, 1000);
      waited = 0;
      while (link.rx_outstanding[peer][2] != 0 && waited < 200) begin
        fab_cycles(1);
        waited++;
      end
      if (!swap.answered || !after.answered || link.rx_outstanding[peer][2] != 0) begin
        fail($sformatf("single credit: peer %0d with a TC2 limit of 1 split a compare-and-swap over two flits, swap answered %0d, next atomic answered %0d, %0d flit credit unreturned",
                       peer, swap.answered, after.answered, link.rx_outstanding[peer][2]));
        break;
      end
    end
    drain("single credit");
    check_memories("single credit");
    share_inbound('{1, 2});
  endtask

  task automatic case_link_reset_mid_traffic();
    int peers[$];
    peers = '{1, 2, 3};
    traffic_peers = peers;
    share_inbound(peers);
    with_remote_reads = 1;
    memory.latency = 12;
    start_traffic(1, 1, 1, 12);
    fab_cycles(500 + rnd(100));
    traffic_on = 0;
    void'(master.read(6'd1, remote_addr(2, 2), 2));
    void'(master.write(6'd2, remote_addr(3, 2), 2, 0));
    reset_lnk();
    drain("link reset");
    memory.latency = 4;
    check_status("after link reset");
    check_memories("link reset");
  endtask

  task automatic case_fabric_reset_stale();
    bit [47:0] addrs[$];
    int counts_before[5];
    int counts_after[5];
    int stale;
    link.hold_responses[1] = 1;
    link.hold_responses[2] = 1;
    for (int i = 0; i < 20; i++) begin
      addrs.push_back(remote_addr(1 + i % 2, 4));
      void'(master.read(6'(i), addrs[i], 4));
    end
    for (int i = 0; i < 4; i++)
      void'(master.write(6'(i), remote_addr(1 + i % 2, 2), 2, 0));
    memory.latency = 60;
    for (int i = 0; i < 3; i++) begin
      bit [255:0] data[$];
      bit [31:0] strb[$];
      data = '{rnd_beat(), rnd_beat()};
      strb = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
      void'(link.remote_write(3, local_line(2), data, strb, -1, 0));
      void'(link.remote_read(3, local_line(1), 0));
    end
    begin
      int waited;
      waited = 0;
      while (model.tag_flight.size() < 40 && waited < 3000) begin
        fab_cycles(1);
        waited++;
      end
      if (model.tag_flight.size() < 40)
        fail($sformatf("only %0d tags reached the link before the fabric reset", model.tag_flight.size()));
    end
    // keep a write message on lnk_tx when the reset falls
    for (int i = 0; i < 4; i++)
      void'(master.write(6'(i), remote_addr(4, 16), 16, 0));
    fab_cycles(30);
    reset_fab();
    memory.latency = 4;

    // the peers' lines change, so stale data would differ from fresh data
    foreach (addrs[i])
      for (int beat = 0; beat < 4; beat++) begin
        bit [38:0] line;
        bit [255:0] value;
        line = addrs[i][43:5] + 39'(beat);
        value = rnd_beat();
        link.peer_write(int'(addrs[i][47:44]), line, value);
        if (!model.remote_unknown.exists({addrs[i][47:44], line}))
          model.remote_exp[{addrs[i][47:44], line}] = value;
      end
    foreach (addrs[i])
      void'(master.read(6'(i), addrs[i], 4));
    void'(master.write(6'd9, remote_addr(1, 1), 1, 0));
    fab_cycles(300);
    read_counts(counts_before);
    stale = link.response_held.size();
    foreach (link.response_queue[i])
      if (link.response_queue[i].rec != null ? link.response_queue[i].rec.dead : link.response_queue[i].txn.dead)
        stale++;
    link.hold_responses[1] = 0;
    link.hold_responses[2] = 0;
    drain("fabric reset", 30000);
    read_counts(counts_after);
    if (counts_after[2] - counts_before[2] < 40)
      fail($sformatf("ERR_STALE rose by %0d for at least 40 stale responses", counts_after[2] - counts_before[2]));
    check_status("after fabric reset");
    check_memories("fabric reset");
  endtask

  // Four fabric resets while a slow peer still holds a request of the first epoch.
  task automatic case_epoch_wrap();
    bit [47:0] addr;
    addr = remote_addr(3, 2);
    link.hold_responses[3] = 1;
    void'(master.read(6'd7, addr, 2));
    void'(master.write(6'd7, remote_addr(3, 1), 1, 0));
    fab_cycles(200);
    for (int i = 0; i < 4; i++) begin
      reset_fab();
      void'(master.read(6'(i), remote_addr(1, 2), 2));
      void'(master.write(6'(i), remote_addr(1, 1), 1, 0));
      fab_cycles(150);
    end
    link.peer_write(3, addr[43:5], rnd_beat());
    link.peer_write(3, addr[43:5] + 1, rnd_beat());
    void'(master.read(6'd8, addr, 2));
    fab_cycles(300);
    link.hold_responses[3] = 0;
    drain("epoch wrap", 30000);
    check_status("after four fabric resets");
  endtask

  task automatic case_late_ack();
    bit [47:0] addr;
    addr = remote_addr(2, 1);
    link.hold_responses[2] = 1;
    void'(master.write(6'd11, addr, 1, 0));
    fab_cycles(150);
    reset_fab();
    link.hold_responses[2] = 0;
    link.response_latency_min[2] = 400;
    link.response_latency_max[2] = 400;
    void'(master.write(6'd11, remote_addr(2, 1), 1, 0));
    drain("late ack", 30000);
    link.response_latency_min[2] = 20;
    link.response_latency_max[2] = 80;
  endtask

  // STALE RESPONSE TAIL
  // Peer 1 answers three 2-beat reads (or four atomics) in one TC1 header beat, and the flit ends before the
  // last response's data. rst_fab_n then pulses and the new epoch's requests to peer 2 take the same tags.
  // The rest of peer 1's message arrives only after peer 2 has answered, while RREADY is low. Every new
  // request must return its own peer's data.
  function automatic int responses_held(int peer);
    int count;
    count = 0;
    foreach (link.response_held[i])
      count += link.response_peer(link.response_held[i]) == peer;
    return count;
  endfunction

  task automatic case_stale_response_tail(bit atomics);
    tl_txn fresh[$];
    string label;
    int requests;
    int stream;
    int waited;
    int errors_before;
    bit answered;
    label = atomics ? "stale atomic tail" : "stale read tail";
    requests = atomics ? 4 : 3;
    stream = 1 * 3 + 1;
    drain({"before ", label});

    // tags from the allocator's reset state, answered in tag order
    reset_fab();
    link.hold_responses[1] = 1;
    link.response_latency_min[1] = 40;
    link.response_latency_max[1] = 40;
    for (int i = 0; i < requests; i++)
      if (atomics)
        void'(master.atomic(6'(ATOMIC_ID_BASE + i), remote_addr(1, 1), 6'h20, 0, 8'hFF, rnd_beat(), '0));
      else
        void'(master.read(6'(i), remote_addr(1, 2), 2));
    waited = 0;
    while (responses_held(1) < requests && waited < 2000) begin
      fab_cycles(1);
      waited++;
    end
    link.rx_flits_left[1][1] = 1;
    link.hold_responses[1] = 0;
    link.response_latency_min[1] = 20;
    link.response_latency_max[1] = 80;
    wait_rx_idle(1, 1);
    if (link.rx_pending[stream].size() != (atomics ? 1 : 2))
      fail($sformatf("%s: %0d responses of peer 1 left open after its first TC1 flit, the case needs %0d", label,
                     link.rx_pending[stream].size(), atomics ? 1 : 2));

    // new epoch, same tags
    fab_cycles(20);
    reset_fab();
    master.ready_gap_pct = 100;
    for (int i = 0; i < requests; i++)
      if (atomics)
        fresh.push_back(master.atomic(6'(ATOMIC_ID_BASE + i), remote_addr(2, 1), 6'h20, 0, 8'hFF, rnd_beat(), '0));
      else
        fresh.push_back(master.read(6'(i), remote_addr(2, 2), 2));
    waited = 0;
    answered = 0;
    while (!answered && waited < 2000) begin
      fab_cycles(1);
      waited++;
      answered = 1;
      foreach (fresh[i])
        foreach (fresh[i].tags[j])
          answered &= fresh[i].tags[j].answered;
      answered &= fresh.size() == requests && fresh[requests - 1].tags.size() > 0;
    end
    if (!answered)
      fail({label, ": peer 2 did not answer the new requests"});
    fab_cycles(50);

    // the old tail, then R
    errors_before = errors;
    link.rx_flits_left[1][1] = -1;
    waited = 0;
    while ((link.rx_pending[stream].size() != 0 || link.rx_in_flit) && waited < 1000) begin
      lnk_cycles(1);
      waited++;
    end
    fab_cycles(50);
    master.ready_gap_pct = 0;
    drain(label, 30000);
    if (errors > errors_before)
      fail({label, ": a response of the epoch before the fabric reset reached the new requests; it must be dropped before the reorder buffer"});
  endtask

  task automatic case_ring_reset_mid_traffic();
    int peers[$];
    bit [31:0] value;
    peers = '{1, 2};
    traffic_peers = peers;
    share_inbound(peers);
    set_limit(1, 3, 3, 3);
    start_traffic(1, 1, 1, 8);
    fab_cycles(400);
    reset_ring();
    ring.read(REG_CREDIT_LIMIT + 16'h0004, value);
    if (value != 32'h0004_0404)
      fail($sformatf("CREDIT_LIMIT[1] reads %h after a ring reset", value));
    wait_limits_applied("ring reset");
    fab_cycles(300);
    stop_traffic();
    drain("ring reset");
    check_status("after ring reset");
    check_memories("ring reset");
  endtask

  // Software sets every limit of peers 1 to 4 to two flits and peer 1 withholds its TC0 credits, so its pool
  // stays full. A ring reset alone must not change the limits in force: no pool may pass two flits.
  bit watch_limits;
  int limit_most[PEERS][3];

  always @(posedge clk_lnk)
    if (watch_limits)
      for (int p = 1; p <= 4; p++)
        for (int c = 0; c < 3; c++)
          if (link.tx_outstanding[p][c] > limit_most[p][c])
            limit_most[p][c] = link.tx_outstanding[p][c];

  task automatic case_ring_reset_limits();
    int peers[$];
    int waited;
    peers = '{1, 2, 3, 4};
    drain("before ring reset limits");
    foreach (peers[i])
      set_limit(peers[i], 2, 2, 2);
    link.hold_credits[1][0] = 1;
    traffic_peers = peers;
    share_inbound(peers);
    start_traffic(1, 1, 1, 8);
    waited = 0;
    while (link.tx_outstanding[1][0] < 2 && waited < 2000) begin
      fab_cycles(1);
      waited++;
    end
    check_pool(1, 0, 2, "ring reset limits, before the reset");
    for (int p = 0; p < PEERS; p++)
      for (int c = 0; c < 3; c++)
        limit_most[p][c] = 0;
    watch_limits = 1;
    reset_ring();
    fab_cycles(800);
    watch_limits = 0;
    foreach (peers[i])
      for (int c = 0; c < 3; c++)
        if (limit_most[peers[i]][c] > 2)
          fail($sformatf("ring reset alone: %0d TC%0d flits to peer %0d in flight against the limit of 2 that software set; a ring reset alone must leave the limits and traffic undisturbed",
                         limit_most[peers[i]][c], c, peers[i]));
    link.hold_credits[1][0] = 0;
    stop_traffic();
    drain("ring reset limits");
    foreach (peers[i])
      set_limit(peers[i], 4, 4, 4);
    share_inbound('{1, 2});
    check_memories("ring reset limits");
  endtask

  // One short transfer in each direction, with a reset that falls a given number of cycles into it.
  task automatic start_burst();
    bit [255:0] data[$];
    bit [31:0] strb[$];
    void'(master.write(6'd1, remote_addr(1, 4), 4, 0));
    void'(master.read(6'd2, remote_addr(2, 4), 4));
    data = '{rnd_beat(), rnd_beat(), rnd_beat(), rnd_beat()};
    strb = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0F0F_FFFF, 32'hFFFF_FFFF};
    void'(link.remote_write(1, local_line(4), data, strb, -1, 0));
    void'(link.remote_read(2, local_line(2), 1));
  endtask

  task automatic case_reset_edges(int which, int offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      start_burst();
      case (which)
        0: begin
          fab_cycles(offset);
          reset_fab();
        end
        1: begin
          lnk_cycles(offset + 8);
          reset_lnk();
        end
        default: begin
          set_limit(1, 2 + offset % 3, 4, 4);
          ring_cycles(offset % 3);
          reset_ring();
          wait_limits_applied("ring reset edge");
        end
      endcase
      void'(master.read(6'd3, remote_addr(1, 2), 2));
      void'(master.write(6'd4, remote_addr(2, 1), 1, 0));
      drain($sformatf("reset %0d at offset %0d", which, offset));
    end
    check_memories("reset edges");
  endtask

  // A TC0 flit with a 2-beat write and a 2-beat read whose first beat is on lnk_rx at the second clk_lnk edge
  // after rst_lnk_n rises. lnk_rx has no ready, so the block must take it, answer both and return the credit.
  tl_remote_req early_write;
  tl_remote_req early_read;

  task automatic case_flit_after_link_reset();
    int waited;
    drain("before the flit after link reset");
    link.rx_start_delay = 0;
    fork
      begin
        bit [255:0] data[$];
        bit [31:0] strb[$];
        lnk_cycles(32);
        data = '{rnd_beat(), rnd_beat()};
        strb = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
        early_write = link.remote_write(1, local_line(2), data, strb, -1, 0);
        early_read = link.remote_read(1, local_line(2), 1);
      end
    join_none
    reset_lnk();
    @(posedge clk_lnk);
    @(posedge clk_lnk);
    if (!(lnk_rx_valid && lnk_rx_sof && lnk_rx_hdr))
      fail("flit after link reset: the flit's first beat is not on lnk_rx at the second clk_lnk edge after the release");
    link.rx_start_delay = 16;
    wait_limits_applied("flit after link reset");
    waited = 0;
    while (!(early_write.answered && early_read.answered && link.rx_outstanding[1][0] == 0) && waited < 2000) begin
      fab_cycles(1);
      waited++;
    end
    if (!early_write.answered || !early_read.answered)
      fail($sformatf("flit after link reset: the write was %0sanswered and the read %0sanswered; the block must take lnk_rx beats from the first cycle after a reset",
                     early_write.answered ? "" : "not ", early_read.answered ? "" : "not "));
    if (link.rx_outstanding[1][0] != 0)
      fail("flit after link reset: the flit's TC0 credit did not return");
    drain("flit after link reset");
    check_memories("flit after link reset");
  endtask

  task automatic case_all_resets(int transfers);
    for (int i = 0; i < transfers; i++) begin
      int peers[$];
      peers = '{1, 2, 3};
      traffic_peers = peers;
      share_inbound(peers);
      start_traffic(1, 1, 1, 8);
      fab_cycles(20 + rnd(200));
      traffic_on = 0;
      start_burst();
      if (i % 2 == 0)
        fab_cycles(i / 2);
      else
        lnk_cycles(i / 2);
      reset_together();
      void'(master.read(6'd5, remote_addr(3, 2), 2));
      startup();
      drain($sformatf("all resets %0d", i));
    end
    check_memories("all resets");
  endtask

  task automatic case_errors();
    int first_counts[5];
    int last_counts[5];
    bit [31:0] value;
    bit [47:0] addr;
    ring.write(REG_CONTROL, 32'h1);
    read_counts(first_counts);
    foreach (first_counts[i])
      if (first_counts[i] != 0)
        fail($sformatf("error count %0d reads %0d after ERR_CLEAR", i, first_counts[i]));
    model.events_tgt = 0;
    model.events_rsp = 0;
    model.events_mem = 0;

    // remote SLVERR on reads, writes and an atomic
    for (int i = 0; i < 3; i++) begin
      addr = remote_addr(2, 2);
      link.peer_error_line[{4'd2, addr[43:5]}] = 1;
      model.remote_unknown[{4'd2, addr[43:5]}] = 1;
      model.remote_unknown[{4'd2, addr[43:5] + 39'd1}] = 1;
      if (i == 0)
        void'(master.read(6'd1, addr, 2));
      else if (i == 1)
        void'(master.write(6'd2, addr, 2, 0));
      else
        void'(master.atomic(6'd50, addr, 6'h23, 0, 8'hFF, rnd_beat(), '0));
    end
    drain("remote errors");

    // local memory SLVERR
    for (int i = 0; i < 3; i++) begin
      bit [38:0] line;
      bit [255:0] data[$];
      bit [31:0] strb[$];
      line = local_line(1);
      memory.error_line[line] = 1;
      model.local_error_line[line] = 1;
      data = '{rnd_beat()};
      strb = '{32'hFFFF_FFFF};
      if (i == 0)
        void'(link.remote_read(1, line, 0));
      else
        void'(link.remote_write(1, line, data, strb, -1, 0));
    end
    drain("memory errors");

    // eight error acks inside one ring cycle
    link.hold_responses[2] = 1;
    for (int i = 0; i < 8; i++) begin
      addr = remote_addr(2, 1);
      link.peer_error_line[{4'd2, addr[43:5]}] = 1;
      model.remote_unknown[{4'd2, addr[43:5]}] = 1;
      void'(master.write(6'(i), addr, 1, 0));
    end
    fab_cycles(300);
    link.hold_responses[2] = 0;
    drain("error burst");

    // a poisoned beat from a peer
    begin
      bit [255:0] data[$];
      bit [31:0] strb[$];
      data = '{rnd_beat(), rnd_beat()};
      strb = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
      void'(link.remote_write(1, local_line(2), data, strb, 1, 0));
    end
    drain("poisoned write");

    // target requests outside the supported forms
    void'(master.raw_read(6'd4, remote_addr(1, 2), 1, 3'd4, 2'd1));
    void'(master.raw_read(6'd5, {4'd1, 32'd0, 12'hFE0}, 1, 3'd5, 2'd1));
    void'(master.raw_write(6'd6, remote_addr(1, 2), 1, 3'd5, 2'd0, 6'd0));
    void'(master.raw_write(6'd7, remote_addr(1, 17), 16, 3'd5, 2'd1, 6'd0));
    void'(master.raw_write(6'd55, remote_addr(1, 1), 0, 3'd2, 2'd1, 6'h2A));
    drain("unsupported requests");

    // a write ack for a slot with no write outstanding
    link.remote_raw_response(3, response_header(TYPE_WRITE_ACK, model.epoch, 7'd63, 4'd0, RESP_OKAY));
    model.events_proto++;
    fab_cycles(100);
    drain("stray ack");

    read_counts(last_counts);
    if (last_counts[0] != model.events_tgt)
      fail($sformatf("ERR_TGT reads %0d, expected %0d", last_counts[0], model.events_tgt));
    if (last_counts[1] != model.events_rsp)
      fail($sformatf("ERR_RSP reads %0d, expected %0d", last_counts[1], model.events_rsp));
    if (last_counts[2] != 0)
      fail($sformatf("ERR_STALE reads %0d, expected 0", last_counts[2]));
    if (last_counts[3] != model.events_proto)
      fail($sformatf("ERR_PROTO reads %0d, expected %0d", last_counts[3], model.events_proto));
    if (last_counts[4] != model.events_mem)
      fail($sformatf("ERR_MEM reads %0d, expected %0d", last_counts[4], model.events_mem));

    // registers
    ring.access(0, 16'h0ABC, 32'h1234_5678, value);
    if (value != 0)
      fail($sformatf("unknown ring address returned %h", value));
    ring.access(0, REG_ID, 32'hDEAD_BEEF, value, 5);
    if (value != 32'hDEAD_BEEF)
      fail("a frame for another node was changed");
    ring.write(REG_CONTROL, 32'h1);
    read_counts(last_counts);
    foreach (last_counts[i])
      if (last_counts[i] != 0)
        fail($sformatf("error count %0d reads %0d after ERR_CLEAR", i, last_counts[i]));
    ring.read(REG_CONTROL, value);
    if (value[0])
      fail("ERR_CLEAR did not clear itself");
    check_memories("errors");
  endtask

  // POOL AND COUNT CHECKS
  task automatic check_pool(int peer, int tc, int flits, string label);
    if (link.tx_outstanding[peer][tc] != flits)
      fail($sformatf("%s: %0d TC%0d flits to peer %0d hold credits, expected exactly %0d", label,
                     link.tx_outstanding[peer][tc], tc, peer, flits));
  endtask

  // The link-side counts restart from zero with a link reset.
  task automatic check_link_counts_zero(string label);
    int counts[5];
    read_counts(counts);
    for (int i = 1; i <= 3; i++)
      if (counts[i] != 0)
        fail($sformatf("%s: error count %0d reads %0d after a link reset with no error since", label, i, counts[i]));
  endtask

  task automatic set_all_limits(int tc0, int tc1, int tc2);
    for (int p = 0; p < PEERS; p++) begin
      model.limit_pending[p][0] = tc0;
      model.limit_pending[p][1] = tc1;
      model.limit_pending[p][2] = tc2;
      for (int c = 0; c < 3; c++)
        model.limit_changing[p][c] = 1;
      ring.write(REG_CREDIT_LIMIT + 16'(4 * p), {8'd0, 8'(tc2), 8'(tc1), 8'(tc0)});
    end
    wait_limits_applied("all limits");
  endtask

  // One flit in every pool: a write and an atomic to each peer, and a read response to each peer.
  task automatic one_flit_each(int first_id);
    int waited;
    bit full;
    for (int p = 0; p < PEERS; p++) begin
      void'(master.write(6'((first_id + p) % ATOMIC_ID_BASE), remote_addr(p, 1), 1, 0));
      void'(master.atomic(6'(ATOMIC_ID_BASE + p), remote_addr(p, 1), 6'h20, 0, 8'hFF, rnd_beat(), '0));
    end

    // The peers' reads go in two groups of eight, so that their inbound limits add up to eight.
    for (int group = 0; group < 2; group++) begin
      int open;
      for (int p = 0; p < PEERS; p++) begin
        link.rx_limit[p][0] = (p / 8 == group) ? 1 : 0;
        link.rx_limit[p][2] = 0;
      end
      for (int p = 8 * group; p < 8 * group + 8; p++)
        void'(link.remote_read(p, local_line(2), 1));
      waited = 0;
      open = 1;
      while (open != 0 && waited < 1000) begin
        fab_cycles(1);
        waited++;
        open = link.rx_busy();
        for (int p = 0; p < PEERS; p++)
          open += link.rx_outstanding[p][0];
      end
    end

    waited = 0;
    full = 0;
    while (!full && waited < 2000) begin
      fab_cycles(1);
      waited++;
      full = 1;
      for (int p = 0; p < PEERS; p++)
        for (int c = 0; c < 3; c++)
          full &= link.tx_outstanding[p][c] == 1;
    end
  endtask

  task automatic check_all_pools(int flits, string label);
    for (int p = 0; p < PEERS; p++)
      for (int c = 0; c < 3; c++)
        check_pool(p, c, flits, label);
  endtask

  // Peer writes, reads and atomics of every shape.
  task automatic remote_burst(int count);
    for (int i = 0; i < count; i++) begin
      int peer;
      bit [255:0] data[$];
      bit [31:0] strb[$];
      peer = 1 + i % 3;
      for (int beat = 0; beat < 3; beat++) begin
        data.push_back(rnd_beat());
        strb.push_back((i % 4 == 3) ? rnd(32'hFFFF_FFFF) : 32'hFFFF_FFFF);
      end
      void'(link.remote_write(peer, local_line(3), data, strb, -1, 0));
      if (i % 2 == 0)
        void'(link.remote_read(peer, local_line(2), 1));
      void'(link.remote_atomic(peer, local_line(1), 4'(i % 10), i % 3 == 0, (i % 2) ? 8'hFF : 8'h0F, rnd_beat(),
                               rnd_beat(), 0));
    end
  endtask

  // RESET CASES
  // An R beat that waits for RREADY when the fabric reset falls is gone after it.
  task automatic case_reset_held_r();
    int waited;
    master.ready_gap_pct = 100;
    void'(master.read(6'd12, remote_addr(2, 2), 2));
    waited = 0;
    while (!bench_tgt_rvalid && waited < 2000) begin
      fab_cycles(1);
      waited++;
    end
    if (!bench_tgt_rvalid)
      fail("held R: no R beat came for the read");
    fab_cycles(10);
    reset_fab();

    // RREADY stays low until the block's reset synchronizer has let go, so only a stale beat could leave.
    fab_cycles(10);
    if (bench_tgt_rvalid)
      fail("held R: R valid after the fabric reset with no read outstanding");
    master.ready_gap_pct = 0;
    void'(master.read(6'd13, remote_addr(2, 2), 2));
    drain("held R over fabric reset");
  endtask

  // Plain writes and atomics over all 64 write-ack slots, unanswered when the link resets. A slot's kind differs
  // from that of every slot one bit of its number away, and an atomic waits at the head of AW for a free slot.
  task automatic case_slots_at_link_reset();
    int base;
    int waited;
    base = model.aw_taken % SLOTS;
    for (int p = 1; p <= 4; p++)
      link.hold_responses[p] = 1;
    for (int i = 0; i < SLOTS; i++) begin
      int slot;
      int peer;
      slot = (base + i) % SLOTS;
      peer = 1 + i % 4;
      if ($countones(slot) % 2 == 0)
        void'(master.atomic(6'(ATOMIC_ID_BASE + i % 16), remote_addr(peer, 1), 6'h20, 0, 8'hFF, rnd_beat(), '0));
      else
        void'(master.write(6'(i % 32), remote_addr(peer, 1), 1, 0));
    end
    void'(master.atomic(6'd63, remote_addr(1, 1), 6'h23, 0, 8'h0F, rnd_beat(), '0));

    waited = 0;
    while (model.slot_flight.size() + model.tag_flight.size() < SLOTS && waited < 3000) begin
      fab_cycles(1);
      waited++;
    end
    if (model.slot_flight.size() + model.tag_flight.size() < SLOTS)
      fail($sformatf("only %0d of 64 writes and atomics reached the link",
                     model.slot_flight.size() + model.tag_flight.size()));
    fab_cycles(20);
    reset_lnk();
    for (int p = 1; p <= 4; p++)
      link.hold_responses[p] = 0;
    drain("slots at link reset");
    check_link_counts_zero("slots at link reset");
  endtask

  // Every pool holds one flit's credit when the link resets. Afterwards each must again send exactly one flit
  // at a limit of one.
  task automatic case_pools_over_link_reset();
    set_all_limits(1, 1, 1);
    for (int p = 0; p < PEERS; p++)
      for (int c = 0; c < 3; c++)
        link.hold_credits[p][c] = 1;
    one_flit_each(0);
    check_all_pools(1, "before link reset");
    reset_lnk();
    wait_limits_applied("pools after link reset");

    one_flit_each(16);
    check_all_pools(1, "after link reset");
    for (int p = 0; p < PEERS; p++)
      for (int c = 0; c < 3; c++)
        link.hold_credits[p][c] = 0;
    drain("pools over link reset");
    set_all_limits(4, 4, 4);
    share_inbound('{1, 2, 3});
  endtask

  // Peer requests held up at local memory, so that their data, headers and records are still inside when the
  // reset falls. Requests after the reset must find both inbound regions empty.
  task automatic case_reset_inbound_backlog(bit fabric);
    memory.hold_aw = 1;
    memory.read_extra = 300;
    remote_burst(24);
    fab_cycles(300);
    if (fabric)
      reset_fab();
    else
      reset_lnk();
    memory.hold_aw = 0;
    memory.read_extra = 0;
    remote_burst(12);
    drain(fabric ? "inbound backlog at fabric reset" : "inbound backlog at link reset");
    check_memories("inbound backlog");
  endtask

  // ERROR COUNT
  // Memory errors from reads, writes and atomics, read back after every few of them while ERR_MEM climbs past
  // 32. No batch adds more than 16, so some reading has bit 4 of the count set.
  task automatic case_memory_error_count();
    int counts[5];
    ring.write(REG_CONTROL, 32'h1);
    model.events_tgt = 0;
    model.events_rsp = 0;
    model.events_proto = 0;
    model.events_mem = 0;
    for (int batch = 0; batch < 8; batch++) begin
      for (int i = 0; i < 3; i++) begin
        bit [38:0] line;
        bit [255:0] data[$];
        bit [31:0] strb[$];
        line = local_line(1);
        memory.error_line[line] = 1;
        model.local_error_line[line] = 1;
        data = '{rnd_beat()};
        strb = '{32'hFFFF_FFFF};
        case (i)
          0: void'(link.remote_read(1 + batch % 2, line, 0));
          1: void'(link.remote_write(1 + batch % 2, line, data, strb, -1, 0));
          default: void'(link.remote_atomic(1 + batch % 2, line, 4'(batch), batch % 2, (batch % 4 == 1) ? 8'h0F : 8'hFF,
                                            rnd_beat(), rnd_beat(), 0));
        endcase
      end
      drain("memory error count");
      read_counts(counts);
      if (counts[4] != model.events_mem)
        fail($sformatf("ERR_MEM reads %0d after %0d memory errors", counts[4], model.events_mem));
    end
    if (model.events_mem < 32)
      fail($sformatf("only %0d memory errors, too few to carry ERR_MEM past 32", model.events_mem));
    if (counts[0] != 0 || counts[1] != 0 || counts[3] != 0)
      fail($sformatf("ERR_TGT %0d, ERR_RSP %0d, ERR_PROTO %0d after memory errors alone", counts[0], counts[1],
                     counts[3]));
  endtask

  // Enough one-beat read errors to carry ERR_MEM past 512.
  task automatic case_memory_error_wrap();
    bit [38:0] lines[$];
    int counts[5];
    for (int i = 0; i < 32; i++) begin
      lines.push_back(local_line(1));
      memory.error_line[lines[i]] = 1;
      model.local_error_line[lines[i]] = 1;
    end
    for (int i = 0; i < 520; i++) begin
      int peer;
      peer = 1 + i % 3;
      while (link.rx_backlog(peer, 0) >= 8 || link.free_tags(peer) < 8)
        lnk_cycles(1);
      void'(link.remote_read(peer, lines[i % 32], 0));
    end
    drain("memory error wrap");
    read_counts(counts);
    if (counts[4] != model.events_mem)
      fail($sformatf("ERR_MEM reads %0d after %0d memory errors", counts[4], model.events_mem));
  endtask

  // SLOT CASES
  // Plain writes over all 64 write-ack slots, then unsupported writes over all of them. Each unsupported one
  // must be answered with SLVERR whatever its slot held before.
  task automatic case_slot_responses();
    for (int i = 0; i < SLOTS; i++)
      void'(master.write(6'(i % ATOMIC_ID_BASE), remote_addr(1 + i % 4, 1), 1, 0));
    drain("plain writes over all slots");
    for (int i = 0; i < SLOTS; i++)
      void'(master.raw_write(6'(i % ATOMIC_ID_BASE), remote_addr(1 + i % 4, 1), 0, 3'd4, 2'd1, 6'd0));
    drain("unsupported writes over all slots");
  endtask

  // A write and then an atomic with its AWID, over every write-ack slot. The atomic must wait for the write's
  // ack, which the peer gives late. One lone write halfway moves the writes to the other slots.
  task automatic case_same_id_pairs();
    link.response_latency_min[4] = 60;
    link.response_latency_max[4] = 60;
    for (int i = 0; i < SLOTS; i++) begin
      if (i == SLOTS / 2)
        void'(master.write(6'd0, remote_addr(4, 1), 1, 0));
      void'(master.write(6'(ATOMIC_ID_BASE + i % 16), remote_addr(4, 1), 1, 0));
      void'(master.atomic(6'(ATOMIC_ID_BASE + i % 16), remote_addr(4, 1), 6'h20, 0, 8'hFF, rnd_beat(), '0));
    end
    drain("same-ID pairs");
    link.response_latency_min[4] = 20;
    link.response_latency_max[4] = 80;
    check_memories("same-ID pairs");
  endtask

  // ATOMIC CASES
  // One read and one write of local memory for each lane group with an enabled lane.
  task automatic case_lane_group_issues();
    bit [7:0] narrow[8] = '{8'h0F, 8'hF0, 8'h01, 8'h80, 8'hFF, 8'h18, 8'h06, 8'h60};
    bit [7:0] wide[8] = '{8'h03, 8'h0C, 8'h30, 8'hC0, 8'h0F, 8'hF0, 8'h3C, 8'hFF};
    longint reads;
    longint writes;
    int expected;
    drain("before lane groups");
    reads = memory.ar_count;
    writes = memory.aw_count;
    expected = 0;
    for (int i = 0; i < 16; i++) begin
      bit [7:0] mask;
      mask = (i < 8) ? narrow[i] : wide[i - 8];
      expected += int'(|mask[3:0]) + int'(|mask[7:4]);
      void'(link.remote_atomic(1 + i % 3, local_line(1), 4'(i % 10), i >= 8, mask, rnd_beat(), rnd_beat(), 0));
    end
    drain("lane groups");
    if (memory.ar_count - reads != expected || memory.aw_count - writes != expected)
      fail($sformatf("atomics with %0d enabled lane groups made %0d reads and %0d writes of local memory", expected,
                     memory.ar_count - reads, memory.aw_count - writes));
    check_memories("lane groups");
  endtask

  // Plain reads and atomics that queue up together for the AR channel of ini_.
  task automatic case_read_atomic_contention();
    memory.hold_ar = 1;
    memory.ready_gap_pct = 30;
    for (int i = 0; i < 16; i++) begin
      void'(link.remote_read(1 + i % 2, local_line(2), i % 2));
      void'(link.remote_atomic(1 + i % 2, local_line(1), 4'd0, 0, 8'h0F, rnd_beat(), '0, 0));
    end
    fab_cycles(200);
    memory.hold_ar = 0;
    drain("reads against atomics");
    memory.ready_gap_pct = 0;
    check_memories("reads against atomics");
  endtask

  // Local memory that makes a write visible only when its B leaves, and returns B out of ID order. A fetch-add
  // that takes its predecessor's result must not write before the predecessor's B, and an atomic must not read
  // a line while an older plain write to it has no B.
  task automatic case_late_commit();
    bit [38:0] lines[$];
    bit [255:0] initial_values[$];
    tl_remote_req ops[$];
    memory.commit_on_b = 1;
    memory.jitter = 40;

    // pairs of fetch-adds on one line, with one lone atomic between the halves to shift the table entries
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 96; i++) begin
        bit [38:0] line;
        line = local_line(1);
        void'(link.remote_atomic(1 + i % 2, line, 4'd0, 0, 8'h0F, rnd_beat(), '0, 0));
        void'(link.remote_atomic(1 + i % 2, line, 4'd0, 0, 8'h0F, rnd_beat(), '0, 0));
      end
      void'(link.remote_atomic(1, local_line(1), 4'd0, 0, 8'h0F, rnd_beat(), '0, 0));
      drain("fetch-add pairs");
    end
    check_memories("fetch-add pairs");

    // a plain write, then an atomic to its line once the write is on ini_
    memory.latency = 40;
    memory.jitter = 20;
    for (int i = 0; i < 32; i++) begin
      bit [38:0] line;
      bit [255:0] data[$];
      bit [31:0] strb[$];
      int waited;
      line = local_line((i % 8 == 7) ? 2 : 1);
      lines.push_back(line);
      initial_values.push_back(model.local_read(line));
      model.local_unknown[line] = 1;
      data = '{rnd_beat()};
      strb = '{32'hFFFF_FFFF};
      ops.push_back(link.remote_write(3, line, data, strb, -1, 1));
      waited = 0;
      while (!memory.aw_lines.exists(line) && waited < 500) begin
        fab_cycles(1);
        waited++;
      end
      ops.push_back(link.remote_atomic(1, line, 4'd0, 0, 8'hFF, rnd_beat(), '0, 1));
    end
    drain("write then atomic");
    foreach (lines[i]) begin
      tl_remote_req pair[$];
      pair = '{ops[2 * i], ops[2 * i + 1]};
      if (!model.serial_check(initial_values[i], pair, memory.line_value(lines[i])))
        fail($sformatf("line %h ends as %h, which no order of its write and atomic gives", lines[i],
                       memory.line_value(lines[i])));
    end
    memory.latency = 4;
    memory.jitter = 0;
    memory.commit_on_b = 0;
  endtask

  // Plain writes that end just short of an in-flight atomic's line, inside its group of four lines, must not wait
  // for the atomic. Read data for the atomics is held back, so all sixteen stay in the table meanwhile.
  task automatic case_write_beside_atomic();
    for (int round = 0; round < 2; round++) begin
      bit [38:0] base;
      tl_remote_req atomics[$];
      longint reads;
      int waited;
      drain("before writes beside atomics");
      memory.read_extra = 3000;
      base = local_line(72);
      base = (base + 39'd3) & ~39'd3;
      reads = memory.ar_count;
      for (int k = 0; k < 16; k++)
        atomics.push_back(link.remote_atomic(1 + k % 2, base + 39'(4 * k + 5 + round), 4'd0, 0, 8'h0F, rnd_beat(),
                                             '0, 0));
      waited = 0;
      while (memory.ar_count - reads < 16 && waited < 1000) begin
        fab_cycles(1);
        waited++;
      end
      if (memory.ar_count - reads < 16)
        fail($sformatf("only %0d of 16 atomics read local memory", memory.ar_count - reads));

      for (int k = 0; k < 16; k++) begin
        bit [255:0] data[$];
        bit [31:0] strb[$];
        tl_remote_req write;
        for (int beat = 0; beat < 2 + round; beat++) begin
          data.push_back(rnd_beat());
          strb.push_back(32'hFFFF_FFFF);
        end
        write = link.remote_write(1 + k % 2, base + 39'(4 * k + 3), data, strb, -1, 0);
        waited = 0;
        while (!write.answered && waited < 400) begin
          fab_cycles(1);
          waited++;
        end
        if (!write.answered) begin
          fail($sformatf("write to lines %h to %h waited for the atomic on line %h", write.line,
                         write.line + 39'(1 + round), write.line + 39'(2 + round)));
          break;
        end
      end
      foreach (atomics[k])
        if (atomics[k].answered)
          fail($sformatf("atomic on line %h was answered while its read data was held back", atomics[k].line));
      memory.read_extra = 0;
      drain("writes beside atomics");
    end
    check_memories("writes beside atomics");
  endtask

  // CAPTURE
  // Test pins change only while every clock that they select is low.
  task automatic clocks_low();
    while (clk_fab || clk_lnk || clk_ring || clock_near(0.05))
      #0.01;
  endtask

  task automatic capture_window();
    occ_go = 1;
    fab_cycles(8);
    occ_go = 0;
    fab_cycles(8);
  endtask

  // A capture window passes two edges to the selected domain and none to the other. The fabric side leaves its
  // reset on capture edges alone. The link side takes a credit return that is held on its port for the whole
  // capture, and must count it once for each of its two edges.
  task automatic case_capture_edges();
    int peer;
    int waited;
    int windows;
    peer = 6;
    link.hold_credits[peer][0] = 1;
    for (int i = 0; i < 4; i++)
      void'(master.write(6'(30 + i), remote_addr(peer, 3), 3, 0));
    waited = 0;
    while ((master.pending() != 0 || model.target_outstanding() != 0 || link.responses_owed() != 0 ||
            link.credits_unreturned() != 0 || link.tx_in_flit || link.rx_busy() != 0) && waited < 2000) begin
      fab_cycles(1);
      waited++;
    end
    check_pool(peer, 0, 4, "before capture");

    // fabric reset held in func
    assert_point(0.13);
    rst_fab_n = 0;
    model.fab_in_reset = 1;
    model.on_fab_reset(0);
    #(RESET_LENGTH);

    clocks_low();
    test_mode = 1;
    occ_sel = 1;
    link.frozen = 1;
    link.tx_credit_valid = 1;
    link.tx_credit_peer = 4'(peer);
    link.tx_credit_tc = 2'd0;
    clear_of_clocks(0.05);
    rst_fab_n = 1;
    fab_cycles(20);
    if (bench_tgt_arready)
      fail("tgt_arready rose in capture with no capture window");
    windows = 0;
    while (!bench_tgt_arready && windows < 8) begin
      capture_window();
      windows++;
    end
    if (!bench_tgt_arready)
      fail("fabric side still in reset after eight capture windows");

    // one window for the link side
    clocks_low();
    occ_sel = 0;
    capture_window();
    link.tx_credit_valid = 0;
    clocks_low();
    test_mode = 0;
    model.fab_in_reset = 0;
    model.fab_release_time = now();

    // The two credits are the oldest held ones of the pool.
    link.tx_outstanding[peer][0] -= 2;
    for (int taken = 0; taken < 2; taken++)
      foreach (link.credit_held[i])
        if (link.credit_held[i].peer == peer && link.credit_held[i].tc == 0) begin
          link.credit_held.delete(i);
          break;
        end
    link.frozen = 0;

    for (int i = 0; i < 4; i++)
      void'(master.write(6'(34 + i), remote_addr(peer, 3), 3, 0));
    fab_cycles(300);
    check_pool(peer, 0, 4, "after capture");
    link.hold_credits[peer][0] = 0;
    drain("capture");
    check_memories("capture");
  endtask

  // FIVE HEADERS IN ONE FLIT
  // Each TC0 flit after a peer's first ends the previous write in beat 0 and carries a 3-beat write and three
  // reads in its header beat, so it takes five inbound header entries. Both peers use the four TC0 flits of
  // credit that they hold after reset while the TC0 head cannot move, held by ini_awready or by an atomic
  // on the line of the first write, or by ini_awready falling once the stream runs, so that every flit held
  // is one of five headers. Every request must then be answered once, with its own data, and none may count
  // as a protocol error.
  task automatic case_five_header_flits(int hold);
    tl_remote_req requests[$];
    bit [38:0] first_lines[3];
    int waited;
    int ride_before;
    int groups;
    int counts_before[5];
    int counts_after[5];
    string label;
    bit atomic_hold;
    atomic_hold = hold == 1;
    label = (hold == 0) ? "ini_awready" : (hold == 1) ? "atomic" : "ini_awready mid-stream";
    groups = (hold == 2) ? 16 : 8;
    read_counts(counts_before);
    ride_before = link.ride_acks;
    link.ride_acks = 0;
    share_inbound('{1, 2});
    for (int p = 1; p <= 2; p++)
      first_lines[p] = local_line(4);

    // hold the TC0 head
    if (atomic_hold) begin
      memory.hold_ar = 1;
      for (int p = 1; p <= 2; p++)
        requests.push_back(link.remote_atomic(p, first_lines[p], 4'd0, 0, 8'h0F, rnd_beat(), '0, 0));
      waited = 0;
      while (!bench_ini_arvalid && waited < 1000) begin
        fab_cycles(1);
        waited++;
      end
      if (!bench_ini_arvalid)
        fail("five headers: the atomics never reached ini_ AR");
      fab_cycles(100);
    end else if (hold == 0) begin
      memory.hold_aw = 1;
    end

    // the flits
    for (int p = 1; p <= 2; p++)
      for (int group = 0; group < groups; group++) begin
        bit [255:0] data[$];
        bit [31:0] strb[$];
        int beats;
        beats = (group == 0) ? 4 : 3;
        for (int beat = 0; beat < beats; beat++) begin
          data.push_back(rnd_beat());
          strb.push_back(32'hFFFF_FFFF);
        end
        requests.push_back(link.remote_write(p, (group == 0) ? first_lines[p] : local_line(beats), data, strb, -1,
                                             0));
        for (int read = 0; read < 3; read++)
          requests.push_back(link.remote_read(p, local_line(2), 1));
      end
    foreach (requests[i])
      if (requests[i] == null)
        fail("five headers: the peers ran out of tags or slots");

    if (hold == 2) begin
      fab_cycles(60);
      memory.hold_aw = 1;
    end
    waited = 0;
    while (!(link.rx_outstanding[1][0] == 4 && link.rx_outstanding[2][0] == 4 && !link.rx_in_flit) && waited < 2000)
    begin
      fab_cycles(1);
      waited++;
    end
    fab_cycles(300);
    $display("five headers (%s): TC0 flits held %0d and %0d",
             label, link.rx_outstanding[1][0], link.rx_outstanding[2][0]);
    memory.hold_aw = 0;
    memory.hold_ar = 0;
    drain({"five headers behind ", label}, 30000);
    foreach (requests[i])
      if (requests[i] != null && !requests[i].answered)
        fail($sformatf("five headers: request type %0d id %0d of peer %0d line %h never answered", requests[i].kind,
                       requests[i].id, requests[i].peer, requests[i].line));
    check_memories("five headers");
    read_counts(counts_after);
    if (counts_after[3] != counts_before[3])
      fail($sformatf("five headers (%s): ERR_PROTO rose by %0d", label, counts_after[3] - counts_before[3]));
    link.ride_acks = ride_before;
  endtask

  // FABRIC RESET WITH A MESSAGE OPEN
  // No beat of a request that was answered with an error may reach local memory after that answer.
  task automatic check_no_late_write(tl_remote_req req, string label);
    int lines;
    if (req == null)
      return;
    if (!req.answered) begin
      fail($sformatf("%s: request id %0d of peer %0d was never answered", label, req.id, req.peer));
      return;
    end
    $display("%s: answered with resp %0d at %0.3f ns", label, req.got_resp, req.answer_time);
    if (req.got_resp == RESP_OKAY)
      return;
    lines = (req.kind == TYPE_WRITE) ? req.len + 1 : 1;
    for (int i = 0; i < lines; i++)
      if (memory.w_time.exists(req.line + 39'(i)) && memory.w_time[req.line + 39'(i)] > req.answer_time)
        fail($sformatf("%s: local line %h written at %0.3f ns, after the error answer at %0.3f ns", label,
                       req.line + 39'(i), memory.w_time[req.line + 39'(i)], req.answer_time));
  endtask

  task automatic wait_rx_idle(int peer, int tc);
    int waited;
    waited = 0;
    while ((link.rx_flits_left[peer][tc] != 0 || link.rx_in_flit) && waited < 2000) begin
      lnk_cycles(1);
      waited++;
    end
  endtask

  // Enough peer requests afterwards to pass through every request record entry twice.
  task automatic records_after_reset(string label);
    share_inbound('{1, 2, 3});
    for (int round = 0; round < 3; round++) begin
      remote_burst(24);
      drain(label, 30000);
    end
    check_memories(label);
    share_inbound('{1, 2});
  endtask

  // A 16-beat write whose first four flits are in and held behind ini_ when rst_fab_n pulses. The fifth flit
  // follows the reset.
  task automatic case_reset_write_tail();
    tl_remote_req write;
    bit [255:0] data[$];
    bit [31:0] strb[$];
    share_inbound('{1, 2});
    memory.hold_aw = 1;
    for (int beat = 0; beat < 16; beat++) begin
      data.push_back(rnd_beat());
      strb.push_back(32'hFFFF_FFFF);
    end
    link.rx_flits_left[1][0] = 4;
    write = link.remote_write(1, local_line(16), data, strb, -1, 0);
    wait_rx_idle(1, 0);
    fab_cycles(100);
    reset_fab();
    memory.hold_aw = 0;
    fab_cycles(300);
    $display("write tail: %s before the fifth flit", write.answered ? "answered" : "not answered");
    link.rx_flits_left[1][0] = -1;
    drain("write tail", 30000);
    fab_cycles(200);
    check_no_late_write(write, "write tail");
    records_after_reset("after write tail");
  endtask

  // A compare-and-swap whose first operand is in and whose second follows the reset.
  task automatic case_reset_swap_operand();
    tl_remote_req first;
    tl_remote_req swap;
    bit [38:0] line;
    share_inbound('{1, 2});
    memory.hold_ar = 1;
    link.rx_flits_left[1][2] = 1;
    line = local_line(1);
    first = link.remote_atomic(1, local_line(1), 4'd0, 0, 8'hFF, rnd_beat(), '0, 0);
    swap = link.remote_atomic(1, line, 4'd9, 0, 8'hFF, model.local_read(line), rnd_beat(), 0);
    wait_rx_idle(1, 2);
    if (link.rx_pending[1 * 3 + 2].size() != 1 || link.rx_pending_beat[1 * 3 + 2] != 1)
      fail("swap operand: the compare-and-swap is not open between its operands");
    fab_cycles(100);
    reset_fab();
    memory.hold_ar = 0;
    fab_cycles(300);
    $display("swap operand: %s before its second operand", swap.answered ? "answered" : "not answered");
    link.rx_flits_left[1][2] = -1;
    drain("swap operand", 30000);
    fab_cycles(200);
    check_no_late_write(first, "single-operand atomic before the swap");
    check_no_late_write(swap, "swap operand");
    records_after_reset("after swap operand");
  endtask

  // Read responses to a peer, one TC1 flit of them sent and the rest of the message waiting for a credit
  // when rst_fab_n pulses. Each read must get exactly one response.
  task automatic case_reset_response_open();
    tl_remote_req reads[$];
    int stream;
    int waited;
    share_inbound('{1, 2});
    stream = 2 * 4 + 1;
    set_limit(2, 4, 0, 4);
    for (int i = 0; i < 4; i++)
      reads.push_back(link.remote_read(2, local_line(2), 1));
    waited = 0;
    while (memory.ar_count == 0 && waited < 1000) begin
      fab_cycles(1);
      waited++;
    end
    fab_cycles(200);
    link.hold_credits[2][1] = 1;
    set_limit(2, 4, 1, 4);
    waited = 0;
    while (link.tx_outstanding[2][1] == 0 && waited < 1000) begin
      fab_cycles(1);
      waited++;
    end
    fab_cycles(50);
    $display("response open: %0d TC1 flit sent, %0d responses owe data beats", link.tx_outstanding[2][1],
             link.tx_waiting[stream].size());
    if (link.tx_waiting[stream].size() == 0)
      fail("response open: no response was in mid-message on lnk_tx before the reset");
    reset_fab();
    link.hold_credits[2][1] = 0;
    drain("response open", 30000);
    foreach (reads[i])
      if (!reads[i].answered)
        fail($sformatf("response open: read tag %0d of peer 2 never answered", reads[i].id));
    set_limit(2, 4, 4, 4);
    records_after_reset("after response open");
  endtask

  // STROBED WRITE RATE
  // Back-to-back strobed 16-beat writes to one peer. The lnk_tx beats from one write header to the next give
  // the cost of a write, measured over the steady part of the run.
  task automatic case_strobed_rate();
    longint start_cycle;
    longint window;
    int gaps[int];
    int worst;
    int rate;
    int first_write;
    set_limit(1, 8, 4, 4);
    for (int i = 0; i < 48; i++)
      void'(master.write(6'(i % 8), remote_addr(1, 16), 16, 1));
    fab_cycles(200);
    model.out_beats = 0;
    link.clear_counts();
    first_write = link.tx_write_starts.size();
    model.measuring = 1;
    start_cycle = fab_cycle;
    fab_cycles(600);
    model.measuring = 0;
    window = fab_cycle - start_cycle;
    rate = int'(model.out_beats * 1000 / window);
    worst = 0;
    for (int i = first_write + 1; i < link.tx_write_starts.size() && i < first_write + 20; i++) begin
      int gap;
      gap = int'(link.tx_write_starts[i] - link.tx_write_starts[i - 1]);
      if (gaps.exists(gap))
        gaps[gap]++;
      else
        gaps[gap] = 1;
      if (gap > worst)
        worst = gap;
    end
    foreach (gaps[gap])
      $display("strobed writes: %0d writes took %0d lnk_tx beats each", gaps[gap], gap);
    $display("lnk_tx TC0: %0d data and strobe beats, %0d header beats, %0d pad beats, %0d idle cycles",
             link.tx_data_beats[0], link.tx_header_beats[0], link.tx_pad_beats[0], link.tx_idle_cycles);
    $display("FIGURE strobed_out_beats_per_kcycle %0d", rate);
    $display("FIGURE strobed_link_beats_per_write %0d", worst);
    if (link.tx_idle_cycles * 50 > window)
      $display("NOTE: lnk_tx idle for %0d cycles of the window, so the rate is below what the packing allows",
               link.tx_idle_cycles);
    if (worst != 24)
      fail($sformatf("strobed writes: %0d link beats per 16-beat write, the plan's throughput table gives 24", worst));
    if (rate < 750)
      fail($sformatf("strobed writes: %0d data beats per 1000 fabric cycles, the plan's throughput table gives 750",
                     rate));
    drain("strobed writes");
    check_memories("strobed writes");
    set_limit(1, 4, 4, 4);
  endtask

  // TC2 BACKLOG
  // Single-operand atomics from the given peers while ini_ AR is held, so the TC2 region fills as far as the
  // credits allow. Then the issue rate over exactly that backlog.
  task automatic atomic_backlog_rate(int peers[$], string label, output int held, output int rate);
    int atomics;
    int issues;
    int backlog_issues;
    longint times[$];
    longint received;
    longint in_before;
    longint reads_before;
    share_inbound(peers);
    drain("before TC2 backlog");
    in_before = link.rx_atomics_in;
    reads_before = memory.ar_count;
    memory.hold_ar = 1;
    atomics = 64;
    for (int i = 0; i < atomics; i++)
      void'(link.remote_atomic(peers[i % peers.size()], local_line(1), 4'd0, 0, 8'hFF, rnd_beat(), '0, 0));
    fab_cycles(800);
    received = link.rx_atomics_in - in_before;
    held = int'(received);
    memory.ar_times.delete();
    memory.hold_ar = 0;
    fab_cycles(400);
    times = memory.ar_times;
    drain("TC2 backlog");
    issues = int'(received * (memory.ar_count - reads_before) / atomics);
    backlog_issues = (times.size() < issues) ? times.size() : issues;
    rate = 0;
    if (backlog_issues >= 2)
      rate = int'(longint'(backlog_issues - 1) * 1000 / (times[backlog_issues - 1] - times[0] + 1));
    $display("%s: %0d atomics in before the first issue, %0d issues at %0d per 1000 cycles",
             label, received, backlog_issues, rate);
    check_memories(label);
  endtask

  task automatic case_tc2_region();
    int held;
    int rate;
    int most;
    most = 0;
    atomic_backlog_rate('{1, 2}, "TC2 backlog, two peers", held, rate);
    most = held;
    atomic_backlog_rate('{1, 2, 3, 4}, "TC2 backlog, four peers", held, rate);
    if (held > most)
      most = held;
    $display("FIGURE tc2_region_max_atomics %0d", most);
    $display("FIGURE tc2_backlog_issues_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("%0d atomic issues per 1000 cycles on a backlog of %0d atomics, against at least 1000",
                     rate, most));
    share_inbound('{1, 2});
  endtask

  // RUNS
  string test_name;
  int seed;

  initial begin
    int peers[$];
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      fab_period = period;
    rng_seed(seed);
    if ($test$plusargs("trace")) begin
      master.trace = 1;
      link.trace = 1;
    end
    model = new();
    model.fab_period = fab_period;
    model.lnk_period = LNK_HIGH + LNK_LOW;
    for (int p = 0; p < PEERS; p++)
      next_remote_line[p] = 39'h100 * (p + 1);
    $display("run %s seed %0d, fabric period %0.3f ns", test_name, seed, fab_period);

    clocks_on = 1;
    #(RESET_LENGTH + 20);
    release_before_fab_edge();
    rst_fab_n = 1;
    rst_lnk_n = 1;
    rst_ring_n = 1;
    share_inbound('{1, 2});
    startup();

    case (test_name)
      "workload": begin
        case_workload();
        case_atomic_backlog();
        case_read_release();
        $display("FIGURE cycles %0d", fab_cycle);
      end
      "tags": begin
        case_all_tags();
        case_alternating_peers();
        case_atomic_among_read_tags();
        case_reads_among_atomics();
      end
      "atomics": begin
        share_inbound('{1, 2, 3});
        case_same_line(0);
        case_same_line(3);
        case_write_meets_atomic();
        case_atomic_ops();
        case_target_chain();
        case_same_id_two_peers();
        case_write_then_atomic_same_id();
        case_lane_group_issues();
        case_read_atomic_contention();
        case_late_commit();
        share_inbound('{1, 2});
        case_write_beside_atomic();
        case_slot_responses();
        case_same_id_pairs();
        if ($test$plusargs("w_delay="))
          case_atomic_backlog();
      end
      "five_headers": begin
        case_five_header_flits(0);
        case_five_header_flits(1);
        case_five_header_flits(2);
      end
      "reset_open": begin
        case_reset_write_tail();
        case_reset_swap_operand();
        case_reset_response_open();
      end
      "strobed_rate": case_strobed_rate();
      "tc2_region": case_tc2_region();
      "interleave": begin
        share_inbound('{1, 2});
        case_interleaved_writes(8, 0);
        case_interleaved_writes(4, 40);
        case_single_credit();
      end
      "credits": begin
        case_credit_starvation();
        case_limit_change();
        case_capture_edges();
        case_record_pressure(5000);
      end
      "reset_link": begin
        share_inbound('{1, 2, 3});
        case_slots_at_link_reset();
        case_pools_over_link_reset();
        case_reset_inbound_backlog(0);
        case_link_reset_mid_traffic();
      end
      "reset_fabric": begin
        share_inbound('{1, 2, 3});
        case_fabric_reset_stale();
        case_late_ack();
        case_stale_response_tail(0);
        case_stale_response_tail(1);
        case_epoch_wrap();
        case_reset_held_r();
        case_reset_inbound_backlog(1);
      end
      "reset_ring": begin
        case_ring_reset_mid_traffic();
        case_ring_reset_limits();
      end
      "reset_edges": begin
        share_inbound('{1, 2});
        case_reset_edges(0, 8);
        case_reset_edges(1, 8);
        case_reset_edges(2, 3);
        case_flit_after_link_reset();
      end
      "reset_all": case_all_resets(12);
      "errors": begin
        share_inbound('{1, 2, 3});
        case_errors();
        case_memory_error_count();
        case_memory_error_wrap();
      end
      "random": begin
        master.valid_gap_pct = 30;
        master.ready_gap_pct = 30;
        memory.ready_gap_pct = 20;
        memory.jitter = 6;
        link.rx_idle_pct = 20;
        link.credit_latency_min = 4;
        link.credit_latency_max = 60;
        partial_writes = 1;
        with_atomics = 1;
        tgt_read_beats = 1 + rnd(16);
        tgt_write_beats = 1 + rnd(16);
        remote_write_beats = 1 + rnd(16);
        tgt_run = 1 + rnd(4);
        peers = '{1, 2, 5, 9};
        case_random_mix(4000, peers);
        drain("random");
        check_memories("random");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    finish_run();
  end

endmodule
