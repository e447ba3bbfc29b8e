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

  // CROSSINGS IN
  wire         cfg_req_sync;
  wire [5:0]   iq_rptr_sync0;
  wire [5:0]   iq_rptr_sync1;
  wire         fifo_rst;

  assign fifo_rst = rst | peer_rst;

  tl_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_sync (
    .clk (clk),
    .rst (rst),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  tl_sync #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_iq_rptr_sync0 (
    .clk (clk),
    .rst (fifo_rst),
    .d   (iq_rptr_gray0),
    .q   (iq_rptr_sync0)
  );

  tl_sync #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_iq_rptr_sync1 (
    .clk (clk),
    .rst (fifo_rst),
    .d   (iq_rptr_gray1),
    .q   (iq_rptr_sync1)
  );

  // CREDITS AND EPOCH
  // One delayed copy of peer_rst serves the epoch and the record table. Own
  // reset sets it, so a fabric reset still running when own reset ends makes
  // no edge.
  reg          peer_rst_d;
  wire [47:0]  pool_ok;
  wire         take_valid;
  wire [3:0]   take_peer;
  wire [1:0]   take_tc;
  wire         epoch_open;
  wire         send_req;
  wire [3:0]   rsp_valid;
  wire [7:0]   rsp_epoch;
  wire [3:0]   rsp_known;

  tl_credit u_credit (
    .clk          (clk),
    .rst          (rst),
    .cfg_req      (cfg_req_sync),
    .cfg_limits   (cfg_limits),
    .cfg_ack      (cfg_ack),
    .cfg_need     (cfg_need),
    .limits_valid (limits_valid),
    .take_valid   (take_valid),
    .take_peer    (take_peer),
    .take_tc      (take_tc),
    .ret_valid    (lnk_tx_credit_valid),
    .ret_peer     (lnk_tx_credit_peer),
    .ret_tc       (lnk_tx_credit_tc),
    .pool_ok      (pool_ok)
  );

  always @(posedge clk) begin
    if (rst) begin
      peer_rst_d <= 1'b1;
    end else begin
      peer_rst_d <= peer_rst;
    end
  end

  tl_epoch u_epoch (
    .clk        (clk),
    .rst        (rst),
    .peer_rst   (peer_rst),
    .peer_rst_d (peer_rst_d),
    .epoch      (epoch),
    .epoch_open (epoch_open),
    .send_valid (send_req),
    .rsp_valid  (rsp_valid),
    .rsp_epoch  (rsp_epoch),
    .rsp_known  (rsp_known)
  );

  // TRANSMIT
  wire         free_valid;
  wire [5:0]   free_idx;
  wire         answer_valid;
  wire [3:0]   answer_peer;
  wire [63:0]  answer_hdr;
  wire [1:0]   answer_beats;
  wire         answer_ready;
  wire         tx_valid;

  tl_packetizer u_packetizer (
    .clk           (clk),
    .rst           (rst),
    .peer_rst      (peer_rst),
    .oq_hdr_valid  (oq_hdr_valid),
    .oq_hdr_data   (oq_hdr_data),
    .oq_hdr_ready  (oq_hdr_ready),
    .oq_ren        (oq_ren),
    .oq_raddr      (oq_raddr),
    .oq_rdata      (oq_rdata),
    .oq_rptr_gray0 (oq_rptr_gray0),
    .oq_rptr_gray1 (oq_rptr_gray1),
    .oq_rptr_gray2 (oq_rptr_gray2),
    .err_valid     (answer_valid),
    .err_peer      (answer_peer),
    .err_hdr       (answer_hdr),
    .err_beats     (answer_beats),
    .err_ready     (answer_ready),
    .pool_ok       (pool_ok),
    .take_valid    (take_valid),
    .take_peer     (take_peer),
    .take_tc       (take_tc),
    .epoch         (epoch),
    .epoch_open    (epoch_open),
    .send_req      (send_req),
    .free_valid    (free_valid),
    .free_idx      (free_idx),
    .tx_valid      (tx_valid),
    .tx_sof        (lnk_tx_sof),
    .tx_hdr        (lnk_tx_hdr),
    .tx_poison     (lnk_tx_poison),
    .tx_peer       (lnk_tx_peer),
    .tx_tc         (lnk_tx_tc),
    .tx_data       (lnk_tx_data)
  );

  assign lnk_tx_valid = tx_valid & ~rst_async;

  // REQUEST RECORDS AND INBOUND CREDITS
  wire         alloc_valid;
  wire [3:0]   alloc_peer;
  wire [1:0]   alloc_type;
  wire [6:0]   alloc_id;
  wire [1:0]   alloc_epoch;
  wire         alloc_len;
  wire         alloc_answer;
  wire         alloc_ok;
  wire [5:0]   alloc_idx;
  wire         tc1_flit;
  wire         flit_valid;
  wire         flit_sel;
  wire [3:0]   flit_peer;
  wire         done_valid;
  wire         done_sel;
  wire [5:0]   data_used0;
  wire [5:0]   data_used1;
  wire [3:0]   staged0;
  wire [1:0]   staged1;
  wire [15:0]  swap_open;
  wire         credit_valid;
  wire         credit_err;

  tl_req_record u_record (
    .clk          (clk),
    .rst          (rst),
    .peer_rst     (peer_rst),
    .peer_rst_d   (peer_rst_d),
    .alloc_valid  (alloc_valid),
    .alloc_peer   (alloc_peer),
    .alloc_type   (alloc_type),
    .alloc_id     (alloc_id),
    .alloc_epoch  (alloc_epoch),
    .alloc_len    (alloc_len),
    .alloc_answer (alloc_answer),
    .alloc_ok     (alloc_ok),
    .alloc_idx    (alloc_idx),
    .free_valid   (free_valid),
    .free_idx     (free_idx),
    .err_valid    (answer_valid),
    .err_peer     (answer_peer),
    .err_hdr      (answer_hdr),
    .err_beats    (answer_beats),
    .err_ready    (answer_ready),
    .tc1_flit     (tc1_flit),
    .tc1_peer     (flit_peer),
    .flit_valid   (flit_valid),
    .flit_sel     (flit_sel),
    .flit_peer    (flit_peer),
    .done_valid   (done_valid),
    .done_sel     (done_sel),
    .data_used0   (data_used0),
    .data_used1   (data_used1),
    .hdr_used0    (iq_hdr_count0),
    .hdr_used1    (iq_hdr_count1),
    .staged0      (staged0),
    .staged1      (staged1),
    .swap_open    (swap_open),
    .credit_valid (credit_valid),
    .credit_peer  (lnk_rx_credit_peer),
    .credit_tc    (lnk_rx_credit_tc),
    .credit_err   (credit_err)
  );

  assign lnk_rx_credit_valid = credit_valid & ~rst_async;

  // RECEIVE
  wire         rob_valid;
  wire [6:0]   rob_tag;
  wire         rob_bank;
  wire         rob_last;
  wire [1:0]   rob_resp;
  wire [2:0]   err_rsp;
  wire [2:0]   err_stale;
  wire [2:0]   err_proto;

  tl_rx_parse u_rx_parse (
    .clk           (clk),
    .rst           (rst),
    .peer_rst      (peer_rst),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_sof    (lnk_rx_sof),
    .lnk_rx_hdr    (lnk_rx_hdr),
    .lnk_rx_poison (lnk_rx_poison),
    .lnk_rx_peer   (lnk_rx_peer),
    .lnk_rx_tc     (lnk_rx_tc),
    .lnk_rx_data   (lnk_rx_data),
    .epoch         (epoch),
    .epoch_open    (epoch_open),
    .rsp_valid     (rsp_valid),
    .rsp_epoch     (rsp_epoch),
    .rsp_known     (rsp_known),
    .alloc_valid   (alloc_valid),
    .alloc_peer    (alloc_peer),
    .alloc_type    (alloc_type),
    .alloc_id      (alloc_id),
    .alloc_epoch   (alloc_epoch),
    .alloc_len     (alloc_len),
    .alloc_answer  (alloc_answer),
    .alloc_ok      (alloc_ok),
    .alloc_idx     (alloc_idx),
    .tc1_flit      (tc1_flit),
    .flit_valid    (flit_valid),
    .flit_sel      (flit_sel),
    .flit_peer     (flit_peer),
    .done_valid    (done_valid),
    .done_sel      (done_sel),
    .data_used0    (data_used0),
    .data_used1    (data_used1),
    .staged0       (staged0),
    .staged1       (staged1),
    .swap_open     (swap_open),
    .iq_rptr0      (iq_rptr_sync0),
    .iq_rptr1      (iq_rptr_sync1),
    .iq_wen        (iq_wen),
    .iq_waddr      (iq_waddr),
    .iq_wdata      (iq_wdata),
    .iq_hdr_valid  (iq_hdr_valid),
    .iq_hdr_data   (iq_hdr_data),
    .iq_hdr_ready  (iq_hdr_ready),
    .rob_valid     (rob_valid),
    .rob_tag       (rob_tag),
    .rob_bank      (rob_bank),
    .rob_last      (rob_last),
    .rob_resp      (rob_resp),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .ack_ready     (ack_ready),
    .err_rsp       (err_rsp),
    .err_stale     (err_stale),
    .err_proto     (err_proto)
  );

  // The beat register of the inbound queue also feeds the ROB banks.
  assign rob_wdata = iq_wdata[255:0];

  tl_rob_write u_rob_write (
    .clk       (clk),
    .rst       (rst),
    .peer_rst  (peer_rst),
    .wr_valid  (rob_valid),
    .wr_tag    (rob_tag),
    .wr_bank   (rob_bank),
    .wr_last   (rob_last),
    .wr_resp   (rob_resp),
    .rob_wen   (rob_wen),
    .rob_waddr (rob_waddr),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data)
  );

  // ERROR COUNTS
  tl_err_count u_err_rsp (
    .clk        (clk),
    .rst        (rst),
    .events     (err_rsp),
    .count_gray (err_rsp_gray)
  );

  tl_err_count u_err_stale (
    .clk        (clk),
    .rst        (rst),
    .events     (err_stale),
    .count_gray (err_stale_gray)
  );

  tl_err_count u_err_proto (
    .clk        (clk),
    .rst        (rst),
    .events     (err_proto + {2'd0, credit_err}),
    .count_gray (err_proto_gray)
  );

endmodule
