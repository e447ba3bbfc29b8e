// AXI4 target port: request checks, read splitting and the write data path.
module tl_axi_target (
  input  wire           clk,
  input  wire           rst,
  input  wire           peer_rst,
  input  wire           limits_ok,         // link credit limits applied, synchronized

  // AXI4 TARGET, AW W AR
  input  wire           awvalid,
  output wire           awready,
  input  wire [5:0]     awid,
  input  wire [47:0]    awaddr,
  input  wire [7:0]     awlen,
  input  wire [2:0]     awsize,
  input  wire [1:0]     awburst,
  input  wire [5:0]     awuser,
  input  wire           wvalid,
  output wire           wready,
  input  wire [255:0]   wdata,
  input  wire [31:0]    wstrb,
  input  wire           wlast,
  input  wire           arvalid,
  output wire           arready,
  input  wire [5:0]     arid,
  input  wire [47:0]    araddr,
  input  wire [7:0]     arlen,
  input  wire [2:0]     arsize,
  input  wire [1:0]     arburst,

  // TAG ALLOCATOR
  output wire           rd_req,
  input  wire           rd_gnt,
  output wire [5:0]     rd_id,
  output wire [3:0]     rd_peer,
  output wire [38:0]    rd_line,
  output wire           rd_two,
  output wire           rd_last,
  output wire           rd_err,
  output wire           at_req,
  input  wire           at_gnt,
  input  wire [6:0]     at_tag,
  output wire [5:0]     at_id,
  output wire [5:0]     at_slot,
  output wire           at_err,

  // WRITE TRACKER
  input  wire           slot_free,
  input  wire [5:0]     alloc_slot,
  output wire           alloc,
  output wire [5:0]     alloc_id,
  output wire           alloc_atomic,
  output wire [5:0]     query_id,
  output wire           query_atomic,
  input  wire           conflict,
  output wire           issue,
  output wire           issue_err,

  // OUTBOUND QUEUE WRITER
  output wire           wr_valid,
  input  wire           wr_ready,
  output wire           wr_tc2,
  output wire [319:0]   wr_entry,
  output wire           wr_hdr_push,
  output wire [73:0]    wr_hdr,

  output wire [15:0]    err_tgt_gray
);

  wire halt;
  wire stop;

  assign halt = rst | peer_rst;
  assign stop = halt | ~limits_ok;

  // AW CHECK
  wire       aw_atomic;
  wire       aw_crosses;
  wire       aw_plain_ok;
  wire       aw_code_ok;
  wire       aw_atomic_ok;
  wire       aw_err;
  wire [3:0] aw_op;

  assign aw_atomic = |awuser;
  assign aw_crosses = awaddr[11:5] > {3'b111, ~awlen[3:0]};
  assign aw_plain_ok = (awburst == 2'b01) & (awsize == 3'd5) & (awaddr[4:0] == 5'd0) & (awlen[7:4] == 4'd0) & ~aw_crosses;
  assign aw_code_ok = (awuser[5:3] == 3'b100) | (awuser[5:1] == 5'b11000);
  assign aw_atomic_ok = aw_code_ok & (awsize[2:1] == 2'b01) & (awaddr[4:0] == 5'd0) & (awlen == {7'd0, awuser[0] & awuser[4]});
  assign aw_err = aw_atomic ? ~aw_atomic_ok : ~aw_plain_ok;
  assign aw_op = awuser[4] ? {3'b100, awuser[0]} : {1'b0, awuser[2:0]};

  // AR CHECK
  wire       ar_crosses;
  wire       ar_err;

  assign ar_crosses = araddr[11:5] > {3'b111, ~arlen[3:0]};
  assign ar_err = ~((arburst == 2'b01) & (arsize == 3'd5) & (araddr[4:0] == 5'd0) & (arlen[7:4] == 4'd0) & ~ar_crosses);

  // INPUT BUFFERS
  wire        aw_valid;
  wire        aw_take;
  wire [59:0] aw_fields;
  wire        w_valid;
  wire        w_pop;
  wire [288:0] w_fields;
  wire        ar_valid;
  wire        ar_take;
  wire [57:0] ar_fields;

  tl_skid_buffer #(
    .WIDTH (60)
  ) u_aw_buffer (
    .clk       (clk),
    .rst       (rst),
    .stop      (stop),
    .in_valid  (awvalid),
    .in_ready  (awready),
    .in_data   ({awid, awaddr[47:44], awaddr[43:5], awlen[3:0], aw_err, aw_atomic, aw_op, awsize[0]}),
    .out_valid (aw_valid),
    .out_ready (aw_take),
    .out_data  (aw_fields)
  );

  tl_skid_buffer #(
    .WIDTH (289)
  ) u_w_buffer (
    .clk       (clk),
    .rst       (rst),
    .stop      (stop),
    .in_valid  (wvalid),
    .in_ready  (wready),
    .in_data   ({wlast, wstrb, wdata}),
    .out_valid (w_valid),
    .out_ready (w_pop),
    .out_data  (w_fields)
  );

  tl_skid_buffer #(
    .WIDTH (58)
  ) u_ar_buffer (
    .clk       (clk),
    .rst       (rst),
    .stop      (stop),
    .in_valid  (arvalid),
    .in_ready  (arready),
    .in_data   ({arid, araddr[47:44], araddr[43:5], arlen, ar_err}),
    .out_valid (ar_valid),
    .out_ready (ar_take),
    .out_data  (ar_fields)
  );

  // READ SPLITTER
  reg         split_valid;
  reg  [5:0]  split_id;
  reg  [3:0]  split_peer;
  reg  [38:0] split_line;
  reg  [8:0]  split_left;                  // beats still to be given a tag
  reg         split_err;
  wire        split_final;

  assign split_final = split_left <= 9'd2;
  assign ar_take = ar_valid & (~split_valid | (rd_gnt & split_final));

  always @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else if (ar_take) begin
      split_valid <= 1'b1;
    end else if (rd_gnt & split_final) begin
      split_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (ar_take) begin
      split_id <= ar_fields[57:52];
      split_peer <= ar_fields[51:48];
      split_line <= ar_fields[47:9];
      split_left <= {1'b0, ar_fields[8:1]} + 9'd1;
      split_err <= ar_fields[0];
    end else if (rd_gnt) begin
      split_line <= split_line + 39'd2;
      split_left <= split_left - 9'd2;
    end
  end

  assign rd_req = split_valid;
  assign rd_id = split_id;
  assign rd_peer = split_peer;
  assign rd_line = split_line;
  assign rd_two = split_left != 9'd1;
  assign rd_last = split_final;
  assign rd_err = split_err;

  // AW FIELDS
  wire [5:0]  aw_id;
  wire [3:0]  aw_peer;
  wire [38:0] aw_line;
  wire [3:0]  aw_len;
  wire        aw_local;
  wire        aw_is_atomic;
  wire [3:0]  aw_opcode;
  wire        aw_wide;

  assign aw_id = aw_fields[59:54];
  assign aw_peer = aw_fields[53:50];
  assign aw_line = aw_fields[49:11];
  assign aw_len = aw_fields[10:7];
  assign aw_local = aw_fields[6];
  assign aw_is_atomic = aw_fields[5];
  assign aw_opcode = aw_fields[4:1];
  assign aw_wide = aw_fields[0];

  // WRITE START
  // A write or atomic takes its slot here, once no earlier request of the
  // other kind with the same AWID is open.
  reg         next_valid;
  reg  [5:0]  next_id;
  reg  [3:0]  next_peer;
  reg  [38:0] next_line;
  reg  [3:0]  next_len;
  reg         next_err;
  reg         next_atomic;
  reg  [3:0]  next_op;
  reg         next_wide;
  reg  [5:0]  next_slot;
  reg         next_tagged;
  reg  [6:0]  next_tag;
  wire        next_go;
  wire        next_move;
  wire        cur_room;

  assign query_id = aw_id;
  assign query_atomic = aw_is_atomic;
  assign next_go = next_valid & (~next_atomic | next_tagged | at_gnt);
  assign next_move = next_go & cur_room;
  assign aw_take = aw_valid & ~halt & slot_free & ~conflict & (~next_valid | next_move);

  always @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (aw_take) begin
      next_valid <= 1'b1;
    end else if (next_move) begin
      next_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (aw_take) begin
      next_id <= aw_id;
      next_peer <= aw_peer;
      next_line <= aw_line;
      next_len <= aw_len;
      next_atomic <= aw_is_atomic;
      next_op <= aw_opcode;
      next_wide <= aw_wide;
      next_slot <= alloc_slot;
    end
  end

  always @(posedge clk) begin
    if (aw_take) begin
      next_err <= aw_local;
      next_tagged <= 1'b0;
    end else begin
      if (peer_rst) begin
        next_err <= 1'b1;
      end
      if (at_gnt) begin
        next_tagged <= 1'b1;
        next_tag <= at_tag;
      end
    end
  end

  assign alloc = aw_take;
  assign alloc_id = aw_id;
  assign alloc_atomic = aw_is_atomic;
  assign at_req = next_valid & next_atomic & ~next_tagged;
  assign at_id = next_id;
  assign at_slot = next_slot;
  assign at_err = next_err;

  // CURRENT BURST
  reg         cur_valid;
  reg  [3:0]  cur_peer;
  reg  [38:0] cur_line;
  reg  [3:0]  cur_len;
  reg         cur_err;
  reg         cur_atomic;
  reg  [3:0]  cur_op;
  reg         cur_wide;
  reg  [5:0]  cur_slot;
  reg  [6:0]  cur_tag;
  reg  [3:0]  cur_beat;
  reg         cur_strobes;                 // writing the strobe entries
  reg         cur_group;
  reg         cur_partial;                 // a beat so far had a strobe clear
  reg  [7:0]  cur_mask;
  wire [255:0] w_data;
  wire [31:0] w_strb;
  wire        w_last;
  wire        data_phase;
  wire        last_data;
  wire        partial;
  wire        item_hdr;
  wire        drain;
  wire        finish;
  wire        to_strobes;

  assign w_last = w_fields[288];
  assign w_strb = w_fields[287:256];
  assign w_data = w_fields[255:0];

  assign data_phase = cur_valid & ~cur_strobes;
  assign last_data = cur_beat == cur_len;
  assign partial = cur_partial | ~&w_strb;
  assign item_hdr = cur_strobes ? (cur_group == cur_len[3]) : (last_data & (cur_atomic | ~partial));
  assign drain = data_phase & cur_err & w_valid & ~halt;
  assign w_pop = (data_phase & wr_ready) | drain;
  assign to_strobes = data_phase & wr_ready & last_data & ~cur_atomic & partial;
  assign finish = (wr_ready & item_hdr) | (drain & w_last) | (cur_valid & cur_strobes & cur_err & ~halt);
  assign cur_room = ~cur_valid | finish;

  always @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (next_move) begin
      cur_valid <= 1'b1;
    end else if (finish) begin
      cur_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (next_move) begin
      cur_peer <= next_peer;
      cur_line <= next_line;
      cur_len <= next_len;
      cur_atomic <= next_atomic;
      cur_op <= next_op;
      cur_wide <= next_wide;
      cur_slot <= next_slot;
      cur_tag <= next_tagged ? next_tag : at_tag;
    end
  end

  always @(posedge clk) begin
    if (next_move) begin
      cur_err <= next_err | peer_rst;
      cur_beat <= 4'd0;
      cur_strobes <= 1'b0;
      cur_group <= 1'b0;
      cur_partial <= 1'b0;
    end else begin
      if (peer_rst) begin
        cur_err <= 1'b1;
      end
      if (data_phase & wr_ready) begin
        cur_beat <= cur_beat + 4'd1;
        cur_partial <= partial;
      end
      if (to_strobes) begin
        cur_strobes <= 1'b1;
      end
      if (cur_strobes & wr_ready) begin
        cur_group <= 1'b1;
      end
    end
  end

  // ATOMIC LANE MASK
  // A 64-bit lane is enabled when all eight of its strobes are set, and
  // enables both of its 32-bit mask bits.
  reg  [7:0]  lane_mask;
  wire [7:0]  atomic_mask;
  integer     lane;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (cur_wide) begin
        lane_mask[lane] = &w_strb[8 * (lane / 2) +: 8];
      end else begin
        lane_mask[lane] = &w_strb[4 * lane +: 4];
      end
    end
  end

  assign atomic_mask = (cur_beat == 4'd0) ? lane_mask : cur_mask;

  always @(posedge clk) begin
    if (data_phase & wr_ready & (cur_beat == 4'd0)) begin
      cur_mask <= lane_mask;
    end
  end

  // STROBE ENTRIES
  // Beat k of a group sits in bits [32k+31:32k]. Positions past the last
  // beat are sent as zero.
  reg  [511:0] strobe_store;
  reg  [255:0] strobe_entry;
  integer      pos;

  always @(posedge clk) begin
    for (pos = 0; pos < 16; pos = pos + 1) begin
      if (data_phase & wr_ready & ~cur_atomic & (cur_beat == pos[3:0])) begin
        strobe_store[32 * pos +: 32] <= w_strb;
      end
    end
  end

  always @(*) begin
    for (pos = 0; pos < 8; pos = pos + 1) begin
      if ((cur_group != cur_len[3]) | (pos <= cur_len[2:0])) begin
        strobe_entry[32 * pos +: 32] = strobe_store[256 * cur_group + 32 * pos +: 32];
      end else begin
        strobe_entry[32 * pos +: 32] = 32'd0;
      end
    end
  end

  // ENTRIES AND HEADERS
  wire [63:0] write_header;
  wire [63:0] atomic_header;

  assign write_header = {3'd2, 2'd0, 1'b0, cur_slot, cur_len, cur_strobes, 8'd0, cur_line};
  assign atomic_header = {3'd3, 2'd0, cur_tag, cur_op, cur_wide, atomic_mask, cur_line};

  assign wr_valid = cur_valid & ~cur_err & (cur_strobes | w_valid);
  assign wr_tc2 = cur_atomic;
  assign wr_entry = cur_strobes ? {64'd0, strobe_entry} : {32'd0, w_strb, w_data};
  assign wr_hdr_push = item_hdr;
  assign wr_hdr = {cur_peer, 6'd0, cur_atomic ? atomic_header : write_header};

  assign issue = finish;
  assign issue_err = cur_err & ~cur_atomic;

  // ERROR COUNT
  // Two requests can fail in one cycle, but the Gray count may only step by
  // one, so a second counter follows the total one step at a time.
  reg         aw_fail;
  reg         ar_fail;
  reg  [15:0] err_total;
  reg  [15:0] err_shown;
  reg  [15:0] err_gray;

  always @(posedge clk) begin
    if (rst) begin
      aw_fail <= 1'b0;
      ar_fail <= 1'b0;
      err_total <= 16'd0;
      err_shown <= 16'd0;
      err_gray <= 16'd0;
    end else begin
      aw_fail <= awvalid & awready & aw_err;
      ar_fail <= arvalid & arready & ar_err;
      err_total <= err_total + {15'd0, aw_fail} + {15'd0, ar_fail};
      err_shown <= err_shown + {15'd0, err_shown != err_total};
      err_gray <= err_shown ^ {1'b0, err_shown[15:1]};
    end
  end

  assign err_tgt_gray = err_gray;

endmodule
