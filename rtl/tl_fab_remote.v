// Fabric-side path that serves requests from remote peers on local memory.
module tl_fab_remote #(
  parameter ATOMIC_LANES = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_async,
  input  wire         peer_rst,            // link domain in reset, synchronized here

  // AXI4 INITIATOR
  output wire         ini_awvalid,
  input  wire         ini_awready,
  output wire [5:0]   ini_awid,
  output wire [43:0]  ini_awaddr,
  output wire [7:0]   ini_awlen,
  output wire [2:0]   ini_awsize,
  output wire [1:0]   ini_awburst,
  output wire         ini_wvalid,
  input  wire         ini_wready,
  output wire [255:0] ini_wdata,
  output wire [31:0]  ini_wstrb,
  output wire         ini_wlast,
  input  wire         ini_bvalid,
  output wire         ini_bready,
  input  wire [5:0]   ini_bid,
  input  wire [1:0]   ini_bresp,
  output wire         ini_arvalid,
  input  wire         ini_arready,
  output wire [5:0]   ini_arid,
  output wire [43:0]  ini_araddr,
  output wire [7:0]   ini_arlen,
  output wire [2:0]   ini_arsize,
  output wire [1:0]   ini_arburst,
  input  wire         ini_rvalid,
  output wire         ini_rready,
  input  wire [5:0]   ini_rid,
  input  wire [255:0] ini_rdata,
  input  wire [1:0]   ini_rresp,
  input  wire         ini_rlast,

  // INBOUND QUEUE, READ SIDE
  output wire         iq_ren,
  output wire [5:0]   iq_raddr,
  input  wire [319:0] iq_rdata,            // the cycle after iq_ren
  input  wire [1:0]   iq_hdr_valid,        // index 0 TC0, 1 TC2, first word falls through
  input  wire [159:0] iq_hdr_data,
  output wire [1:0]   iq_hdr_ready,        // pop
  output wire [5:0]   iq_rptr_gray0,
  output wire [5:0]   iq_rptr_gray1,

  // RESPONSES TO THE OUTBOUND TC1 QUEUE
  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire [73:0]  rsp_entry,
  output wire [511:0] rsp_data,            // beat 0 in [255:0], beat 1 in [511:256]

  output wire [15:0]  err_mem_gray
);

  // PLAIN REQUESTS
  wire         rd_valid;
  wire         rd_ready;
  wire [3:0]   rd_peer;
  wire [5:0]   rd_record;
  wire [1:0]   rd_epoch;
  wire [6:0]   rd_tag;
  wire         rd_len;
  wire [38:0]  rd_line;
  wire         wr_valid;
  wire         wr_ready;
  wire [3:0]   wr_peer;
  wire [5:0]   wr_record;
  wire [1:0]   wr_epoch;
  wire [6:0]   wr_slot;
  wire         wr_first;
  wire         wr_last;
  wire         wr_poison;
  wire [1:0]   wr_len;
  wire [38:0]  wr_first_line;
  wire [38:0]  wr_last_line;
  wire         wr_crosses;
  wire         wchk_valid;
  wire         wchk_arrive;
  wire         wchk_pass;
  wire         wchk_block;
  wire         wd_valid;
  wire         wd_ready;
  wire [255:0] wd_data;
  wire [31:0]  wd_strobe;
  wire         wd_poison;

  // ATOMICS
  wire         atom_hdr_valid;
  wire         atom_hdr_ready;
  wire [79:0]  atom_hdr_data;
  wire         atom_opd_valid;
  wire         atom_opd_ready;
  wire [255:0] atom_opd_data;
  wire [38:0]  probe_h_line;
  wire [38:0]  probe_c_line;
  wire         probe_h_hit;
  wire         probe_c_hit;
  wire         atom_ar_valid;
  wire         atom_ar_ready;
  wire [38:0]  atom_ar_line;
  wire         atom_r_valid;
  wire         atom_r_ready;
  wire [255:0] atom_r_data;
  wire [1:0]   atom_r_resp;
  wire         atom_w_valid;
  wire         atom_w_ready;
  wire [3:0]   atom_w_index;
  wire [38:0]  atom_w_line;
  wire [255:0] atom_w_data;
  wire [31:0]  atom_w_strobe;
  wire         atom_b_valid;
  wire [3:0]   atom_b_index;
  wire [1:0]   atom_b_resp;
  wire         atom_rsp_valid;
  wire         atom_rsp_ready;
  wire [73:0]  atom_rsp_entry;
  wire [255:0] atom_rsp_data;

  tl_inq_read u_inq_read (
    .clk             (clk),
    .rst             (rst),
    .peer_rst        (peer_rst),
    .iq_ren          (iq_ren),
    .iq_raddr        (iq_raddr),
    .iq_rdata        (iq_rdata),
    .iq_hdr_valid    (iq_hdr_valid),
    .iq_hdr_data     (iq_hdr_data),
    .iq_hdr_ready    (iq_hdr_ready),
    .iq_rptr_gray0   (iq_rptr_gray0),
    .iq_rptr_gray1   (iq_rptr_gray1),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_peer         (rd_peer),
    .rd_record       (rd_record),
    .rd_epoch        (rd_epoch),
    .rd_tag          (rd_tag),
    .rd_len          (rd_len),
    .rd_line         (rd_line),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_peer         (wr_peer),
    .wr_record       (wr_record),
    .wr_epoch        (wr_epoch),
    .wr_slot         (wr_slot),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .wr_poison       (wr_poison),
    .wr_len          (wr_len),
    .wr_first_line   (wr_first_line),
    .wr_last_line    (wr_last_line),
    .wr_crosses      (wr_crosses),
    .wchk_valid      (wchk_valid),
    .wchk_arrive     (wchk_arrive),
    .wchk_pass       (wchk_pass),
    .wchk_block      (wchk_block),
    .wd_valid        (wd_valid),
    .wd_ready        (wd_ready),
    .wd_data         (wd_data),
    .wd_strobe       (wd_strobe),
    .wd_poison       (wd_poison),
    .atom_hdr_valid  (atom_hdr_valid),
    .atom_hdr_ready  (atom_hdr_ready),
    .atom_hdr_data   (atom_hdr_data),
    .atom_opd_valid  (atom_opd_valid),
    .atom_opd_ready  (atom_opd_ready),
    .atom_opd_data   (atom_opd_data)
  );

  tl_atomic #(
    .ATOMIC_LANES (ATOMIC_LANES)
  ) u_atomic (
    .clk             (clk),
    .rst             (rst),
    .peer_rst        (peer_rst),
    .atom_hdr_valid  (atom_hdr_valid),
    .atom_hdr_ready  (atom_hdr_ready),
    .atom_hdr_data   (atom_hdr_data),
    .atom_opd_valid  (atom_opd_valid),
    .atom_opd_ready  (atom_opd_ready),
    .atom_opd_data   (atom_opd_data),
    .wchk_valid      (wchk_valid),
    .wchk_first_line (wr_first_line),
    .wchk_last_line  (wr_last_line),
    .wchk_crosses    (wr_crosses),
    .wchk_arrive     (wchk_arrive),
    .wchk_pass       (wchk_pass),
    .wchk_block      (wchk_block),
    .probe_h_line    (probe_h_line),
    .probe_c_line    (probe_c_line),
    .probe_h_hit     (probe_h_hit),
    .probe_c_hit     (probe_c_hit),
    .atom_ar_valid   (atom_ar_valid),
    .atom_ar_ready   (atom_ar_ready),
    .atom_ar_line    (atom_ar_line),
    .atom_r_valid    (atom_r_valid),
    .atom_r_ready    (atom_r_ready),
    .atom_r_data     (atom_r_data),
    .atom_r_resp     (atom_r_resp),
    .atom_w_valid    (atom_w_valid),
    .atom_w_ready    (atom_w_ready),
    .atom_w_index    (atom_w_index),
    .atom_w_line     (atom_w_line),
    .atom_w_data     (atom_w_data),
    .atom_w_strobe   (atom_w_strobe),
    .atom_b_valid    (atom_b_valid),
    .atom_b_index    (atom_b_index),
    .atom_b_resp     (atom_b_resp),
    .atom_rsp_valid  (atom_rsp_valid),
    .atom_rsp_ready  (atom_rsp_ready),
    .atom_rsp_entry  (atom_rsp_entry),
    .atom_rsp_data   (atom_rsp_data)
  );

  tl_axi_initiator u_initiator (
    .clk             (clk),
    .rst             (rst),
    .rst_async       (rst_async),
    .peer_rst        (peer_rst),
    .ini_awvalid     (ini_awvalid),
    .ini_awready     (ini_awready),
    .ini_awid        (ini_awid),
    .ini_awaddr      (ini_awaddr),
    .ini_awlen       (ini_awlen),
    .ini_awsize      (ini_awsize),
    .ini_awburst     (ini_awburst),
    .ini_wvalid      (ini_wvalid),
    .ini_wready      (ini_wready),
    .ini_wdata       (ini_wdata),
    .ini_wstrb       (ini_wstrb),
    .ini_wlast       (ini_wlast),
    .ini_bvalid      (ini_bvalid),
    .ini_bready      (ini_bready),
    .ini_bid         (ini_bid),
    .ini_bresp       (ini_bresp),
    .ini_arvalid     (ini_arvalid),
    .ini_arready     (ini_arready),
    .ini_arid        (ini_arid),
    .ini_araddr      (ini_araddr),
    .ini_arlen       (ini_arlen),
    .ini_arsize      (ini_arsize),
    .ini_arburst     (ini_arburst),
    .ini_rvalid      (ini_rvalid),
    .ini_rready      (ini_rready),
    .ini_rid         (ini_rid),
    .ini_rdata       (ini_rdata),
    .ini_rresp       (ini_rresp),
    .ini_rlast       (ini_rlast),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_peer         (rd_peer),
    .rd_record       (rd_record),
    .rd_epoch        (rd_epoch),
    .rd_tag          (rd_tag),
    .rd_len          (rd_len),
    .rd_line         (rd_line),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_peer         (wr_peer),
    .wr_record       (wr_record),
    .wr_epoch        (wr_epoch),
    .wr_slot         (wr_slot),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .wr_poison       (wr_poison),
    .wr_len          (wr_len),
    .wr_first_line   (wr_first_line),
    .wr_last_line    (wr_last_line),
    .wr_crosses      (wr_crosses),
    .wd_valid        (wd_valid),
    .wd_ready        (wd_ready),
    .wd_data         (wd_data),
    .wd_strobe       (wd_strobe),
    .wd_poison       (wd_poison),
    .probe_h_line    (probe_h_line),
    .probe_c_line    (probe_c_line),
    .probe_h_hit     (probe_h_hit),
    .probe_c_hit     (probe_c_hit),
    .atom_ar_valid   (atom_ar_valid),
    .atom_ar_ready   (atom_ar_ready),
    .atom_ar_line    (atom_ar_line),
    .atom_r_valid    (atom_r_valid),
    .atom_r_ready    (atom_r_ready),
    .atom_r_data     (atom_r_data),
    .atom_r_resp     (atom_r_resp),
    .atom_w_valid    (atom_w_valid),
    .atom_w_ready    (atom_w_ready),
    .atom_w_index    (atom_w_index),
    .atom_w_line     (atom_w_line),
    .atom_w_data     (atom_w_data),
    .atom_w_strobe   (atom_w_strobe),
    .atom_b_valid    (atom_b_valid),
    .atom_b_index    (atom_b_index),
    .atom_b_resp     (atom_b_resp),
    .atom_rsp_valid  (atom_rsp_valid),
    .atom_rsp_ready  (atom_rsp_ready),
    .atom_rsp_entry  (atom_rsp_entry),
    .atom_rsp_data   (atom_rsp_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_entry       (rsp_entry),
    .rsp_data        (rsp_data),
    .err_mem_gray    (err_mem_gray)
  );

endmodule
