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

endmodule
