// Reader of the inbound queue, dispatching peer requests by class.
module tl_inq_read (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,

  // INBOUND QUEUE
  output wire         iq_ren,
  output wire [5:0]   iq_raddr,
  input  wire [319:0] iq_rdata,
  input  wire [1:0]   iq_hdr_valid,
  input  wire [159:0] iq_hdr_data,
  output wire [1:0]   iq_hdr_ready,
  output wire [5:0]   iq_rptr_gray0,
  output wire [5:0]   iq_rptr_gray1,

  // PLAIN READS
  output wire         rd_valid,
  input  wire         rd_ready,
  output wire [3:0]   rd_peer,
  output wire [5:0]   rd_record,
  output wire [1:0]   rd_epoch,
  output wire [6:0]   rd_tag,
  output wire         rd_len,
  output wire [38:0]  rd_line,

  // PLAIN WRITE FRAGMENTS
  output wire         wr_valid,
  input  wire         wr_ready,
  output wire [3:0]   wr_peer,
  output wire [5:0]   wr_record,
  output wire [1:0]   wr_epoch,
  output wire [6:0]   wr_slot,
  output wire         wr_first,
  output wire         wr_last,
  output wire         wr_poison,
  output wire [1:0]   wr_len,
  output wire [38:0]  wr_first_line,
  output wire [38:0]  wr_last_line,
  output wire         wr_crosses,
  output wire         wchk_valid,
  output wire         wchk_arrive,
  output wire         wchk_pass,
  input  wire         wchk_block,
  output wire         wd_valid,
  input  wire         wd_ready,
  output wire [255:0] wd_data,
  output wire [31:0]  wd_strobe,
  output wire         wd_poison,

  // ATOMICS
  output wire         atom_hdr_valid,
  input  wire         atom_hdr_ready,
  output wire [79:0]  atom_hdr_data,
  output wire         atom_opd_valid,
  input  wire         atom_opd_ready,
  output wire [255:0] atom_opd_data
);

  wire        region_rst;
  wire [79:0] tc0_head;
  wire [79:0] tc2_head;

  assign region_rst = rst | peer_rst;
  assign tc0_head = iq_hdr_data[79:0];
  assign tc2_head = iq_hdr_data[159:80];

  // TC0 HEADER STAGE
  // Fields kept from a header entry: record, peer, first, last, poison,
  // epoch, tag or slot, len, line. Any TC0 header other than a write is
  // served as a read.
  reg         t0_valid;
  reg         t0_write;
  reg  [62:0] t0_info;
  wire        t0_load;
  wire        t0_leave;
  wire        t1_load;
  wire        t1_leave;

  assign rd_valid = t0_valid & ~t0_write & ~peer_rst;
  assign t0_leave = (rd_valid & rd_ready) | t1_load;
  assign t0_load = iq_hdr_valid[0] & (~t0_valid | t0_leave) & ~peer_rst;

  assign rd_record = t0_info[62:57];
  assign rd_peer = t0_info[56:53];
  assign rd_epoch = t0_info[49:48];
  assign rd_tag = t0_info[47:41];
  assign rd_len = t0_info[39];
  assign rd_line = t0_info[38:0];

  always @(posedge clk) begin
    if (region_rst) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= t0_load | (t0_valid & ~t0_leave);
    end
  end

  always @(posedge clk) begin
    if (t0_load) begin
      t0_write <= tc0_head[63:61] == 3'd2;
      t0_info <= {tc0_head[79:67], tc0_head[60:52], tc0_head[49:48], tc0_head[38:0]};
    end
  end

  // WRITE CHECK STAGE
  // The atomic unit answers with a registered block, so a fragment may leave
  // only from its second cycle here, once the block describes it.
  reg         t1_valid;
  reg         t1_armed;
  reg  [62:0] t1_info;
  reg  [38:0] t1_last_line;
  reg         t1_crosses;
  wire [2:0]  end_offset;
  wire [36:0] end_group;

  assign end_offset = {1'b0, t0_info[1:0]} + {1'b0, t0_info[40:39]};
  assign end_group = t0_info[38:2] + {36'd0, end_offset[2]};
  assign t1_load = t0_valid & t0_write & (~t1_valid | t1_leave) & ~peer_rst;
  assign wr_valid = t1_valid & t1_armed & ~wchk_block & ~peer_rst;
  assign t1_leave = wr_valid & wr_ready;

  always @(posedge clk) begin
    if (region_rst) begin
      t1_valid <= 1'b0;
      t1_armed <= 1'b0;
    end else begin
      t1_valid <= t1_load | (t1_valid & ~t1_leave);
      t1_armed <= t1_valid & ~t1_load;
    end
  end

  always @(posedge clk) begin
    if (t1_load) begin
      t1_info <= t0_info;
      t1_last_line <= {end_group, end_offset[1:0]};
      t1_crosses <= end_offset[2];
    end
  end

  assign wr_record = t1_info[62:57];
  assign wr_peer = t1_info[56:53];
  assign wr_first = t1_info[52];
  assign wr_last = t1_info[51];
  assign wr_poison = t1_info[50];
  assign wr_epoch = t1_info[49:48];
  assign wr_slot = t1_info[47:41];
  assign wr_len = t1_info[40:39];
  assign wr_first_line = t1_info[38:0];
  assign wr_last_line = t1_last_line;
  assign wr_crosses = t1_crosses;
  assign wchk_valid = t1_valid;
  assign wchk_arrive = t1_load;
  assign wchk_pass = t1_leave;

  // TC2 HEADERS
  // The atomic unit holds headers itself. A COMPARE has two data entries.
  wire tc2_pop;
  wire tc2_room;

  assign atom_hdr_valid = iq_hdr_valid[1] & tc2_room & ~peer_rst;
  assign atom_hdr_data = tc2_head;
  assign tc2_pop = atom_hdr_valid & atom_hdr_ready;
  assign iq_hdr_ready = {tc2_pop, t0_load};

  // DATA ENTRIES
  wire       want0;
  wire       want1;
  wire       grant0;
  wire       grant1;
  wire [4:0] offset0;
  wire [4:0] offset1;
  reg        prefer_tc2;

  assign grant0 = want0 & (~want1 | ~prefer_tc2);
  assign grant1 = want1 & ~grant0;
  assign iq_ren = grant0 | grant1;
  assign iq_raddr = grant1 ? {1'b1, offset1} : {1'b0, offset0};

  always @(posedge clk) begin
    if (rst) begin
      prefer_tc2 <= 1'b0;
    end else if (iq_ren) begin
      prefer_tc2 <= grant0;
    end
  end

  tl_inq_prefetch #(
    .WIDTH (289)
  ) u_tc0 (
    .clk         (clk),
    .rst         (region_rst),
    .add_valid   (t0_load & (tc0_head[63:61] == 3'd2)),
    .add_count   ({1'b0, tc0_head[49:48]} + 3'd1),
    .add_offset  (5'd0),
    .add_room    (),
    .want        (want0),
    .grant       (grant0),
    .read_offset (offset0),
    .rptr_gray   (iq_rptr_gray0),
    .rdata       (iq_rdata[288:0]),
    .out_valid   (wd_valid),
    .out_ready   (wd_ready),
    .out_data    ({wd_poison, wd_strobe, wd_data})
  );

  // An atomic's entry names the offset of its first operand.
  tl_inq_prefetch #(
    .WIDTH     (256),
    .ADDRESSED (1)
  ) u_tc2 (
    .clk         (clk),
    .rst         (region_rst),
    .add_valid   (tc2_pop),
    .add_count   ((tc2_head[51:48] == 4'd9) ? 3'd2 : 3'd1),
    .add_offset  ({tc2_head[69:68], tc2_head[66:64]}),
    .add_room    (tc2_room),
    .want        (want1),
    .grant       (grant1),
    .read_offset (offset1),
    .rptr_gray   (iq_rptr_gray1),
    .rdata       (iq_rdata[255:0]),
    .out_valid   (atom_opd_valid),
    .out_ready   (atom_opd_ready),
    .out_data    (atom_opd_data)
  );

endmodule
