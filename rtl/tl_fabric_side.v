// Fabric-domain units of the transaction layer.
module tl_fabric_side #(
  parameter ATOMIC_LANES = 8
) (
  input  wire           clk,
  input  wire           rst,               // own reset, synchronous use, active high
  input  wire           rst_async,         // own reset as asserted asynchronously, for output gating
  input  wire           peer_rst,          // link domain in reset, synchronized here
  input  wire           lnk_limits_valid,  // from the link domain, not yet synchronized

  // AXI4 TARGET
  input  wire           tgt_awvalid,
  output wire           tgt_awready,
  input  wire [5:0]     tgt_awid,
  input  wire [47:0]    tgt_awaddr,
  input  wire [7:0]     tgt_awlen,
  input  wire [2:0]     tgt_awsize,
  input  wire [1:0]     tgt_awburst,
  input  wire [5:0]     tgt_awuser,
  input  wire           tgt_wvalid,
  output wire           tgt_wready,
  input  wire [255:0]   tgt_wdata,
  input  wire [31:0]    tgt_wstrb,
  input  wire           tgt_wlast,
  output wire           tgt_bvalid,
  input  wire           tgt_bready,
  output wire [5:0]     tgt_bid,
  output wire [1:0]     tgt_bresp,
  input  wire           tgt_arvalid,
  output wire           tgt_arready,
  input  wire [5:0]     tgt_arid,
  input  wire [47:0]    tgt_araddr,
  input  wire [7:0]     tgt_arlen,
  input  wire [2:0]     tgt_arsize,
  input  wire [1:0]     tgt_arburst,
  output wire           tgt_rvalid,
  input  wire           tgt_rready,
  output wire [5:0]     tgt_rid,
  output wire [255:0]   tgt_rdata,
  output wire [1:0]     tgt_rresp,
  output wire           tgt_rlast,

  // AXI4 INITIATOR
  output wire           ini_awvalid,
  input  wire           ini_awready,
  output wire [5:0]     ini_awid,
  output wire [43:0]    ini_awaddr,
  output wire [7:0]     ini_awlen,
  output wire [2:0]     ini_awsize,
  output wire [1:0]     ini_awburst,
  output wire           ini_wvalid,
  input  wire           ini_wready,
  output wire [255:0]   ini_wdata,
  output wire [31:0]    ini_wstrb,
  output wire           ini_wlast,
  input  wire           ini_bvalid,
  output wire           ini_bready,
  input  wire [5:0]     ini_bid,
  input  wire [1:0]     ini_bresp,
  output wire           ini_arvalid,
  input  wire           ini_arready,
  output wire [5:0]     ini_arid,
  output wire [43:0]    ini_araddr,
  output wire [7:0]     ini_arlen,
  output wire [2:0]     ini_arsize,
  output wire [1:0]     ini_arburst,
  input  wire           ini_rvalid,
  output wire           ini_rready,
  input  wire [5:0]     ini_rid,
  input  wire [255:0]   ini_rdata,
  input  wire [1:0]     ini_rresp,
  input  wire           ini_rlast,

  // OUTBOUND QUEUE, WRITE SIDE
  output wire           oq_wen,
  output wire [5:0]     oq_waddr,
  output wire [319:0]   oq_wdata,
  output wire [2:0]     oq_hdr_valid,      // push, after the message's data entries are written
  output wire [221:0]   oq_hdr_data,       // class c at [74*c +: 74]
  input  wire [2:0]     oq_hdr_ready,      // not full
  input  wire [5:0]     oq_rptr_gray0,     // from the link side, not yet synchronized
  input  wire [4:0]     oq_rptr_gray1,
  input  wire [4:0]     oq_rptr_gray2,

  // INBOUND QUEUE, READ SIDE
  output wire           iq_ren,
  output wire [5:0]     iq_raddr,
  input  wire [319:0]   iq_rdata,          // the cycle after iq_ren
  input  wire [1:0]     iq_hdr_valid,      // index 0 TC0, 1 TC2, first word falls through
  input  wire [159:0]   iq_hdr_data,
  output wire [1:0]     iq_hdr_ready,      // pop
  output wire [5:0]     iq_rptr_gray0,
  output wire [5:0]     iq_rptr_gray1,

  // REORDER BUFFER AND TAG TABLE
  output wire [1:0]     rob_ren,
  output wire [6:0]     rob_raddr0,
  output wire [6:0]     rob_raddr1,
  input  wire [255:0]   rob_rdata0,
  input  wire [255:0]   rob_rdata1,
  output wire           tt_wen,
  output wire [6:0]     tt_waddr,
  output wire [63:0]    tt_wdata,
  output wire           tt_ren,
  output wire [6:0]     tt_raddr,
  input  wire [63:0]    tt_rdata,
  input  wire           cpl_valid,         // tag completions, first word falls through
  input  wire [8:0]     cpl_data,          // {tag, resp}
  output wire           cpl_ready,
  input  wire           ack_valid,         // write acks
  input  wire [7:0]     ack_data,          // {slot, resp}
  output wire           ack_ready,

  // ERROR COUNTS
  output wire [15:0]    err_tgt_gray,
  output wire [15:0]    err_mem_gray
);

  // CROSSINGS
  wire        limits_ok;
  wire [5:0]  rptr_gray0;
  wire [4:0]  rptr_gray1;
  wire [4:0]  rptr_gray2;

  tl_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_limits_sync (
    .clk (clk),
    .rst (rst),
    .d   (lnk_limits_valid),
    .q   (limits_ok)
  );

  tl_sync #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_rptr0_sync (
    .clk (clk),
    .rst (rst | peer_rst),
    .d   (oq_rptr_gray0),
    .q   (rptr_gray0)
  );

  tl_sync #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_rptr1_sync (
    .clk (clk),
    .rst (rst | peer_rst),
    .d   (oq_rptr_gray1),
    .q   (rptr_gray1)
  );

  tl_sync #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_rptr2_sync (
    .clk (clk),
    .rst (rst | peer_rst),
    .d   (oq_rptr_gray2),
    .q   (rptr_gray2)
  );

  // TARGET PORT
  wire         awready;
  wire         wready;
  wire         arready;
  wire         rd_req;
  wire         rd_gnt;
  wire [5:0]   rd_id;
  wire [3:0]   rd_peer;
  wire [38:0]  rd_line;
  wire         rd_two;
  wire         rd_last;
  wire         rd_err;
  wire         at_req;
  wire         at_gnt;
  wire [6:0]   at_tag;
  wire [5:0]   at_id;
  wire [5:0]   at_slot;
  wire         at_err;
  wire         slot_free;
  wire [5:0]   alloc_slot;
  wire         alloc;
  wire [5:0]   alloc_id;
  wire         alloc_atomic;
  wire [5:0]   query_id;
  wire         query_atomic;
  wire         conflict;
  wire         issue;
  wire         issue_err;
  wire         wr_valid;
  wire         wr_ready;
  wire         wr_tc2;
  wire [319:0] wr_entry;
  wire         wr_hdr_push;
  wire [73:0]  wr_hdr;

  tl_axi_target u_axi_target (
    .clk          (clk),
    .rst          (rst),
    .peer_rst     (peer_rst),
    .limits_ok    (limits_ok),
    .awvalid      (tgt_awvalid),
    .awready      (awready),
    .awid         (tgt_awid),
    .awaddr       (tgt_awaddr),
    .awlen        (tgt_awlen),
    .awsize       (tgt_awsize),
    .awburst      (tgt_awburst),
    .awuser       (tgt_awuser),
    .wvalid       (tgt_wvalid),
    .wready       (wready),
    .wdata        (tgt_wdata),
    .wstrb        (tgt_wstrb),
    .wlast        (tgt_wlast),
    .arvalid      (tgt_arvalid),
    .arready      (arready),
    .arid         (tgt_arid),
    .araddr       (tgt_araddr),
    .arlen        (tgt_arlen),
    .arsize       (tgt_arsize),
    .arburst      (tgt_arburst),
    .rd_req       (rd_req),
    .rd_gnt       (rd_gnt),
    .rd_id        (rd_id),
    .rd_peer      (rd_peer),
    .rd_line      (rd_line),
    .rd_two       (rd_two),
    .rd_last      (rd_last),
    .rd_err       (rd_err),
    .at_req       (at_req),
    .at_gnt       (at_gnt),
    .at_tag       (at_tag),
    .at_id        (at_id),
    .at_slot      (at_slot),
    .at_err       (at_err),
    .slot_free    (slot_free),
    .alloc_slot   (alloc_slot),
    .alloc        (alloc),
    .alloc_id     (alloc_id),
    .alloc_atomic (alloc_atomic),
    .query_id     (query_id),
    .query_atomic (query_atomic),
    .conflict     (conflict),
    .issue        (issue),
    .issue_err    (issue_err),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_tc2       (wr_tc2),
    .wr_entry     (wr_entry),
    .wr_hdr_push  (wr_hdr_push),
    .wr_hdr       (wr_hdr),
    .err_tgt_gray (err_tgt_gray)
  );

  // TAGS
  wire [7:0]   free_ptr;
  wire [7:0]   alloc_ptr;
  wire [7:0]   written_ptr;
  wire         rh_valid;
  wire         rh_ready;
  wire [73:0]  rh_data;

  tl_tag_alloc u_tag_alloc (
    .clk         (clk),
    .rst         (rst),
    .peer_rst    (peer_rst),
    .halt        (rst | peer_rst),
    .rd_req      (rd_req),
    .rd_gnt      (rd_gnt),
    .rd_id       (rd_id),
    .rd_peer     (rd_peer),
    .rd_line     (rd_line),
    .rd_two      (rd_two),
    .rd_last     (rd_last),
    .rd_err      (rd_err),
    .at_req      (at_req),
    .at_gnt      (at_gnt),
    .at_tag      (at_tag),
    .at_id       (at_id),
    .at_slot     (at_slot),
    .at_err      (at_err),
    .free_ptr    (free_ptr),
    .alloc_ptr   (alloc_ptr),
    .written_ptr (written_ptr),
    .tt_wen      (tt_wen),
    .tt_waddr    (tt_waddr),
    .tt_wdata    (tt_wdata),
    .rh_valid    (rh_valid),
    .rh_ready    (rh_ready),
    .rh_data     (rh_data)
  );

  // COMPLETION AND ACK INPUTS
  // One ready register serves both FIFOs from the link side.
  reg          take_ready;

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      take_ready <= 1'b0;
    end else begin
      take_ready <= 1'b1;
    end
  end

  // READ RELEASE
  wire         atomic_done;
  wire [5:0]   atomic_slot;
  wire [1:0]   atomic_resp;
  wire         rvalid;

  tl_rob_release u_rob_release (
    .clk         (clk),
    .rst         (rst),
    .peer_rst    (peer_rst),
    .alloc_ptr   (alloc_ptr),
    .written_ptr (written_ptr),
    .free_ptr    (free_ptr),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_ready   (take_ready),
    .tt_ren      (tt_ren),
    .tt_raddr    (tt_raddr),
    .tt_rdata    (tt_rdata),
    .rob_ren     (rob_ren),
    .rob_raddr0  (rob_raddr0),
    .rob_raddr1  (rob_raddr1),
    .rob_rdata0  (rob_rdata0),
    .rob_rdata1  (rob_rdata1),
    .atomic_done (atomic_done),
    .atomic_slot (atomic_slot),
    .atomic_resp (atomic_resp),
    .r_valid     (rvalid),
    .r_ready     (tgt_rready),
    .r_id        (tgt_rid),
    .r_data      (tgt_rdata),
    .r_resp      (tgt_rresp),
    .r_last      (tgt_rlast)
  );

  // WRITE SLOTS
  wire         bvalid;

  tl_write_track u_write_track (
    .clk          (clk),
    .rst          (rst),
    .peer_rst     (peer_rst),
    .slot_free    (slot_free),
    .alloc_slot   (alloc_slot),
    .alloc        (alloc),
    .alloc_id     (alloc_id),
    .alloc_atomic (alloc_atomic),
    .query_id     (query_id),
    .query_atomic (query_atomic),
    .conflict     (conflict),
    .issue        (issue),
    .issue_err    (issue_err),
    .ack_valid    (ack_valid),
    .ack_data     (ack_data),
    .ack_ready    (take_ready),
    .atomic_done  (atomic_done),
    .atomic_slot  (atomic_slot),
    .atomic_resp  (atomic_resp),
    .b_valid      (bvalid),
    .b_ready      (tgt_bready),
    .b_id         (tgt_bid),
    .b_resp       (tgt_bresp)
  );

  // INBOUND PATH
  wire         rsp_valid;
  wire         rsp_ready;
  wire [73:0]  rsp_entry;
  wire [511:0] rsp_data;

  tl_fab_remote #(
    .ATOMIC_LANES (ATOMIC_LANES)
  ) u_fab_remote (
    .clk           (clk),
    .rst           (rst),
    .rst_async     (rst_async),
    .peer_rst      (peer_rst),
    .ini_awvalid   (ini_awvalid),
    .ini_awready   (ini_awready),
    .ini_awid      (ini_awid),
    .ini_awaddr    (ini_awaddr),
    .ini_awlen     (ini_awlen),
    .ini_awsize    (ini_awsize),
    .ini_awburst   (ini_awburst),
    .ini_wvalid    (ini_wvalid),
    .ini_wready    (ini_wready),
    .ini_wdata     (ini_wdata),
    .ini_wstrb     (ini_wstrb),
    .ini_wlast     (ini_wlast),
    .ini_bvalid    (ini_bvalid),
    .ini_bready    (ini_bready),
    .ini_bid       (ini_bid),
    .ini_bresp     (ini_bresp),
    .ini_arvalid   (ini_arvalid),
    .ini_arready   (ini_arready),
    .ini_arid      (ini_arid),
    .ini_araddr    (ini_araddr),
    .ini_arlen     (ini_arlen),
    .ini_arsize    (ini_arsize),
    .ini_arburst   (ini_arburst),
    .ini_rvalid    (ini_rvalid),
    .ini_rready    (ini_rready),
    .ini_rid       (ini_rid),
    .ini_rdata     (ini_rdata),
    .ini_rresp     (ini_rresp),
    .ini_rlast     (ini_rlast),
    .iq_ren        (iq_ren),
    .iq_raddr      (iq_raddr),
    .iq_rdata      (iq_rdata),
    .iq_hdr_valid  (iq_hdr_valid),
    .iq_hdr_data   (iq_hdr_data),
    .iq_hdr_ready  (iq_hdr_ready),
    .iq_rptr_gray0 (iq_rptr_gray0),
    .iq_rptr_gray1 (iq_rptr_gray1),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_entry     (rsp_entry),
    .rsp_data      (rsp_data),
    .err_mem_gray  (err_mem_gray)
  );

  // OUTBOUND QUEUE
  wire [2:0]   hdr_valid;

  tl_outq_write u_outq_write (
    .clk         (clk),
    .rst         (rst),
    .peer_rst    (peer_rst),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_tc2      (wr_tc2),
    .wr_entry    (wr_entry),
    .wr_hdr_push (wr_hdr_push),
    .wr_hdr      (wr_hdr),
    .rh_valid    (rh_valid),
    .rh_ready    (rh_ready),
    .rh_data     (rh_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_entry   (rsp_entry),
    .rsp_data    (rsp_data),
    .rptr_gray0  (rptr_gray0),
    .rptr_gray1  (rptr_gray1),
    .rptr_gray2  (rptr_gray2),
    .oq_wen      (oq_wen),
    .oq_waddr    (oq_waddr),
    .oq_wdata    (oq_wdata),
    .hdr_valid   (hdr_valid),
    .hdr_data    (oq_hdr_data),
    .hdr_ready   (oq_hdr_ready)
  );

  // PORT GATING
  // Ready and valid outputs drop at the first moment of the reset, before
  // the synchronous reset has cleared their registers.
  assign tgt_awready = awready & ~rst_async;
  assign tgt_wready = wready & ~rst_async;
  assign tgt_arready = arready & ~rst_async;
  assign tgt_rvalid = rvalid & ~rst_async;
  assign tgt_bvalid = bvalid & ~rst_async;
  assign cpl_ready = take_ready & ~rst_async;
  assign ack_ready = take_ready & ~rst_async;
  assign oq_hdr_valid = hdr_valid & {3{~rst_async}};

endmodule
