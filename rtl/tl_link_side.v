// Link-domain units of the transaction layer.
module tl_link_side (
  input  wire           clk,
  input  wire           rst,               // own reset, synchronous use, active high
  input  wire           rst_async,         // own reset as asserted asynchronously, for output gating
  input  wire           peer_rst,          // fabric domain in reset, synchronized here

  // LINK LAYER
  output wire           lnk_tx_valid,
  output wire           lnk_tx_sof,
  output wire           lnk_tx_hdr,
  output wire           lnk_tx_poison,
  output wire [3:0]     lnk_tx_peer,
  output wire [1:0]     lnk_tx_tc,
  output wire [255:0]   lnk_tx_data,
  input  wire           lnk_tx_credit_valid,
  input  wire [3:0]     lnk_tx_credit_peer,
  input  wire [1:0]     lnk_tx_credit_tc,
  input  wire           lnk_rx_valid,
  input  wire           lnk_rx_sof,
  input  wire           lnk_rx_hdr,
  input  wire           lnk_rx_poison,
  input  wire [3:0]     lnk_rx_peer,
  input  wire [1:0]     lnk_rx_tc,
  input  wire [255:0]   lnk_rx_data,
  output wire           lnk_rx_credit_valid,
  output wire [3:0]     lnk_rx_credit_peer,
  output wire [1:0]     lnk_rx_credit_tc,

  // OUTBOUND QUEUE, READ SIDE
  input  wire [2:0]     oq_hdr_valid,      // header FIFO per class, first word falls through
  input  wire [221:0]   oq_hdr_data,       // class c at [74*c +: 74]
  output wire [2:0]     oq_hdr_ready,      // pop
  output wire           oq_ren,
  output wire [5:0]     oq_raddr,
  input  wire [319:0]   oq_rdata,          // the cycle after oq_ren
  output wire [5:0]     oq_rptr_gray0,     // TC0 region, 32 entries
  output wire [4:0]     oq_rptr_gray1,     // TC1 region, 16 entries
  output wire [4:0]     oq_rptr_gray2,     // TC2 region, 16 entries

  // INBOUND QUEUE, WRITE SIDE
  output wire           iq_wen,
  output wire [5:0]     iq_waddr,
  output wire [319:0]   iq_wdata,
  output wire [1:0]     iq_hdr_valid,      // push, index 0 TC0, 1 TC2
  output wire [159:0]   iq_hdr_data,       // region r at [80*r +: 80]
  input  wire [1:0]     iq_hdr_ready,      // not full
  input  wire [5:0]     iq_hdr_count0,     // entries in use, as the write side sees them
  input  wire [5:0]     iq_hdr_count1,
  input  wire [5:0]     iq_rptr_gray0,     // from the fabric side, not yet synchronized
  input  wire [5:0]     iq_rptr_gray1,

  // REORDER BUFFER, WRITE SIDE
  output wire [1:0]     rob_wen,           // bank 0 holds beat 0 of a tag, bank 1 beat 1
  output wire [6:0]     rob_waddr,
  output wire [255:0]   rob_wdata,
  output wire           cpl_valid,         // tag completion, pushed in the cycle of the last beat's write
  output wire [8:0]     cpl_data,          // {tag, resp}
  input  wire           cpl_ready,
  output wire           ack_valid,         // write ack
  output wire [7:0]     ack_data,          // {slot, resp}
  input  wire           ack_ready,

  // CREDIT LIMITS FROM THE RING
  input  wire           cfg_req,           // from the ring domain, not yet synchronized
  input  wire [383:0]   cfg_limits,        // peer p class c at [8*(3*p+c) +: 8], stable while cfg_req is high
  output wire           cfg_ack,
  output wire           cfg_need,          // limits wanted, after a link reset
  output wire           limits_valid,
  output wire [1:0]     epoch,

  // ERROR COUNTS
  output wire [15:0]    err_rsp_gray,
  output wire [15:0]    err_stale_gray,
  output wire [15:0]    err_proto_gray
);

endmodule
