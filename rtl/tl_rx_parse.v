// Parses received flits, one beat per cycle, into responses and inbound requests.
module tl_rx_parse (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,

  // LINK
  input  wire         lnk_rx_valid,
  input  wire         lnk_rx_sof,
  input  wire         lnk_rx_hdr,
  input  wire         lnk_rx_poison,
  input  wire [3:0]   lnk_rx_peer,
  input  wire [1:0]   lnk_rx_tc,
  input  wire [255:0] lnk_rx_data,

  // EPOCH
  input  wire [1:0]   epoch,
  input  wire         epoch_open,          // current epoch is neither closed nor about to advance
  output reg  [3:0]   rsp_valid,           // one bit per header slot
  output wire [7:0]   rsp_epoch,
  input  wire [3:0]   rsp_known,

  // REQUEST RECORDS AND CREDITS
  output wire         alloc_valid,
  output wire [3:0]   alloc_peer,
  output wire [1:0]   alloc_type,
  output wire [6:0]   alloc_id,
  output wire [1:0]   alloc_epoch,
  output wire         alloc_len,
  output wire         alloc_answer,
  input  wire         alloc_ok,
  input  wire [5:0]   alloc_idx,
  output wire         tc1_flit,
  output wire         flit_valid,
  output wire         flit_sel,
  output wire [3:0]   flit_peer,
  output wire         done_valid,
  output wire         done_sel,
  output reg  [5:0]   data_used0,
  output reg  [5:0]   data_used1,
  output wire [3:0]   staged0,             // fragment headers waiting for the header FIFO
  output wire [1:0]   staged1,
  output reg  [15:0]  swap_open,           // by peer, a compare-and-swap waits for its second operand's flit

  // INBOUND QUEUE
  input  wire [5:0]   iq_rptr0,            // synchronized Gray pointers
  input  wire [5:0]   iq_rptr1,
  output reg          iq_wen,
  output reg  [5:0]   iq_waddr,
  output reg  [319:0] iq_wdata,
  output reg  [1:0]   iq_hdr_valid,
  output wire [159:0] iq_hdr_data,
  input  wire [1:0]   iq_hdr_ready,

  // RESPONSES
  output wire         rob_valid,
  output wire [6:0]   rob_tag,
  output wire         rob_bank,
  output wire         rob_last,
  output wire [1:0]   rob_resp,
  output reg          ack_valid,
  output reg  [7:0]   ack_data,
  input  wire         ack_ready,

  // ERROR EVENTS
  output wire [2:0]   err_rsp,
  output wire [2:0]   err_stale,
  output wire [2:0]   err_proto
);

  // INPUT REGISTER
  // The valid bits have no reset, because the synchronized reset ends two or
  // three edges after the pin while a beat may arrive in the first cycle
  // after it. A beat parsed while rst is still high meets only state that
  // rst clears.
  reg          rx_valid;
  reg          rx_sof;
  reg          rx_hdr;
  reg          rx_poison;
  reg  [3:0]   rx_peer;
  reg  [15:0]  rx_hot;                     // peer, one-hot
  reg  [1:0]   rx_tc;
  reg  [255:0] rx_data;

  always @(posedge clk) begin
    rx_valid <= lnk_rx_valid;
    rx_sof <= lnk_rx_sof;
    rx_hdr <= lnk_rx_hdr;
    rx_poison <= lnk_rx_poison;
    rx_peer <= lnk_rx_peer;
    rx_hot <= 16'd1 << lnk_rx_peer;
    rx_tc <= lnk_rx_tc;
    rx_data <= lnk_rx_data;
  end

  // PARSE REGISTER
  reg          in_valid;
  reg          in_sof;
  reg          in_hdr;
  reg          in_poison;
  reg  [3:0]   in_peer;
  reg  [1:0]   in_tc;
  reg  [255:0] in_data;

  always @(posedge clk) begin
    in_valid <= rx_valid;
    in_sof <= rx_sof;
    in_hdr <= rx_hdr;
    in_poison <= rx_poison;
    in_peer <= rx_peer;
    in_tc <= rx_tc;
    in_data <= rx_data;
  end

  // FLIT TRACKING
  // A flit's stream state is read into the parse register with its beat and
  // written back to its table entry on every beat, because flits never
  // interleave below a whole flit.
  reg  [1:0]   flit_pos;
  reg          flit_open;
  reg  [1:0]   open_tc;
  wire [1:0]   beat_idx;
  wire         in_last;
  wire         in_stray;
  wire         in_cut;
  wire         beat_valid;

  assign beat_idx = in_sof ? 2'd0 : flit_pos;
  assign in_last = beat_idx == 2'd3;
  assign in_stray = in_valid & ~in_sof & ~flit_open;
  assign in_cut = in_valid & in_sof & flit_open;
  assign beat_valid = in_valid & ~in_stray & (in_tc != 2'd3);

  always @(posedge clk) begin
    if (rst) begin
      flit_pos <= 2'd0;
      flit_open <= 1'b0;
    end else if (in_valid & ~in_stray) begin
      flit_pos <= beat_idx + 2'd1;
      flit_open <= ~in_last;
    end
  end

  always @(posedge clk) begin
    if (in_valid & in_sof) begin
      open_tc <= in_tc;
    end
  end

  assign tc1_flit = in_valid & in_sof & (in_tc == 2'd1);
  assign flit_valid = in_valid & in_sof & ~in_tc[0];
  assign flit_sel = in_tc[1];
  assign flit_peer = in_peer;

  // A cut flit never reaches its last beat, so its reservation is released here.
  wire cut_done;

  assign cut_done = in_cut & ~open_tc[0];
  assign done_valid = (beat_valid & in_last & ~in_tc[0]) | cut_done;
  assign done_sel = cut_done ? open_tc[1] : in_tc[1];

  // REQUEST STREAMS (TC0 AND TC2)
  // One open request with data for each peer and class.
  // TC0 holds writes, TC2 atomics, so each table keeps only its own fields.
  reg  [54:0]   write_table  [0:15];       // epoch, slot, strobed, line, left, first, poison
  reg  [63:0]   atomic_table [0:15];       // epoch, tag, op, wide, mask, line, left, poison
  reg  [4:0]    operand_entry [0:15];      // region offset of the first operand
  reg  [54:0]   write_entry;
  reg  [63:0]   atomic_entry;
  reg  [4:0]    operand_first;
  reg           active_entry;
  reg           disc_entry;
  reg  [31:0]   q_active;
  reg  [31:0]   q_disc;
  wire [4:0]    in_stream;

  wire          wq_active;
  wire          wq_disc;
  wire          wq_atomic;
  wire [1:0]    wq_epoch;
  wire [6:0]    wq_id;
  wire [3:0]    wq_op;
  wire          wq_wide;                   // write: strobed, atomic: 64-bit lanes
  wire [7:0]    wq_mask;
  wire [38:0]   wq_line;                   // first line of the current fragment
  wire [4:0]    wq_left;                   // data beats still to come
  wire          wq_first;
  wire          wq_poison;

  reg           nq_active;
  reg           nq_disc;
  reg  [1:0]    nq_epoch;
  reg  [6:0]    nq_id;
  reg  [3:0]    nq_op;
  reg           nq_wide;
  reg  [7:0]    nq_mask;
  reg  [38:0]   nq_line;
  reg  [4:0]    nq_left;
  reg           nq_first;
  reg           nq_poison;

  assign in_stream = {in_peer, in_tc[1]};
  assign wq_active = active_entry;
  assign wq_disc = disc_entry | peer_rst;
  assign wq_atomic = in_tc[1];
  assign wq_epoch = in_tc[1] ? atomic_entry[63:62] : write_entry[54:53];
  assign wq_id = in_tc[1] ? atomic_entry[61:55] : {1'b0, write_entry[52:47]};
  assign wq_op = in_tc[1] ? atomic_entry[54:51] : 4'd0;
  assign wq_wide = in_tc[1] ? atomic_entry[50] : write_entry[46];
  assign wq_mask = in_tc[1] ? atomic_entry[49:42] : 8'd0;
  assign wq_line = in_tc[1] ? atomic_entry[41:3] : write_entry[45:7];
  assign wq_left = in_tc[1] ? {3'd0, atomic_entry[2:1]} : write_entry[6:2];
  assign wq_first = in_tc[1] | write_entry[1];
  assign wq_poison = in_tc[1] ? atomic_entry[0] : write_entry[0];

  // RESPONSE STREAMS (TC1)
  // The data-carrying responses of one header beat for each peer, by slot.
  localparam RW = 46;
  reg  [RW-1:0] r_table [0:15];
  reg  [63:0]   r_pend;
  reg  [15:0]   r_old;                     // opened before the last fabric reset
  reg  [RW-1:0] rsp_entry;
  reg  [3:0]    pend_entry;
  reg           old_entry;

  wire [3:0]    wr_pend;
  wire [27:0]   wr_tag;
  wire [3:0]    wr_len;                    // two beats
  wire [7:0]    wr_resp;
  wire [3:0]    wr_drop;
  wire          wr_beat;
  wire          wr_poison;

  reg  [3:0]    nr_pend;
  reg           nr_old;
  reg  [27:0]   nr_tag;
  reg  [3:0]    nr_len;
  reg  [7:0]    nr_resp;
  reg  [3:0]    nr_drop;
  reg           nr_beat;
  reg           nr_poison;

  assign wr_pend = pend_entry;
  assign {wr_tag, wr_len, wr_resp, wr_drop, wr_beat, wr_poison} = rsp_entry;

  // FLIT STATE
  reg  [2:0]   f_reqs;                     // request headers so far
  reg  [1:0]   f_beats;                    // data beats of the current fragment so far
  reg          f_strobe_due;
  reg  [95:0]  f_strobes;
  wire [2:0]   cur_reqs;
  wire [1:0]   cur_beats;
  wire         cur_strobe_due;
  reg  [2:0]   nf_reqs;
  reg  [1:0]   nf_beats;
  reg          nf_strobe_due;
  reg  [95:0]  nf_strobes;

  // A strobed write that continues into a new flit starts it with a strobe beat.
  assign cur_reqs = in_sof ? 3'd0 : f_reqs;
  assign cur_beats = in_sof ? 2'd0 : f_beats;
  assign cur_strobe_due = in_sof ? (wq_active & ~wq_atomic & wq_wide) : f_strobe_due;

  // HEADER BEAT
  reg  [2:0]   kind      [0:3];
  reg  [3:0]   rd_ok;
  reg  [3:0]   ack_set;
  reg  [3:0]   slot_bad;
  reg  [3:0]   slot_stale;
  reg  [3:0]   slot_ack_err;
  reg  [3:0]   desc_valid;
  reg  [3:0]   desc_drop;
  reg          data_taken;
  reg  [1:0]   data_slot;
  reg  [2:0]   reqs_run;
  reg          class_ok;
  reg          is_req;
  reg          is_rsp;
  reg          rsp_here;
  reg          over;
  wire         hdr_beat;
  wire [63:0]  data_hdr;
  wire [4:0]   data_beats;
  integer      s;
  integer      d;
  integer      j;
  integer      a;
  integer      b;
  integer      c;
  integer      u;
  integer      v;

  assign hdr_beat = beat_valid & in_hdr;

  always @(*) begin
    reqs_run = cur_reqs;
    data_taken = 1'b0;
    data_slot = 2'd0;
    for (s = 0; s < 4; s = s + 1) begin
      kind[s] = in_data[64*s+61 +: 3];
      is_req = (kind[s] != 3'd0) & (kind[s] <= 3'd3);
      is_rsp = (kind[s] >= 3'd4) & (kind[s] <= 3'd6);
      class_ok = ~in_tc[0] & ((kind[s] == 3'd3) == in_tc[1]);
      over = reqs_run == 3'd4;

      // Requests
      rd_ok[s] = hdr_beat & is_req & class_ok & ~over & (kind[s] == 3'd1);
      slot_bad[s] = hdr_beat & is_req & (~class_ok | over | ((kind[s] != 3'd1) & data_taken));
      if (hdr_beat & is_req & class_ok & ~over & (kind[s] != 3'd1) & ~data_taken) begin
        data_taken = 1'b1;
        data_slot = s[1:0];
      end
      if (hdr_beat & is_req & class_ok & ~over) begin
        reqs_run = reqs_run + 3'd1;
      end

      // Responses
      rsp_here = (kind[s] == 3'd5) | (in_tc[0] & is_rsp);
      rsp_valid[s] = hdr_beat & rsp_here & rsp_known[s] & ~((kind[s] == 3'd5) & in_data[64*s+58]);
      slot_stale[s] = rsp_valid[s] & ((in_data[64*s+59 +: 2] != epoch) | ~epoch_open);
      ack_set[s] = rsp_valid[s] & ~slot_stale[s] & (kind[s] == 3'd5);
      slot_ack_err[s] = ack_set[s] & (in_data[64*s+46 +: 2] != 2'b00);
      desc_valid[s] = hdr_beat & in_tc[0] & ((kind[s] == 3'd4) | (kind[s] == 3'd6));
      desc_drop[s] = ~rsp_valid[s] | slot_stale[s];
      slot_bad[s] = slot_bad[s] | (hdr_beat & ((kind[s] == 3'd7) | (is_rsp & ~rsp_here) | (rsp_here & ~rsp_valid[s])))
                  | (desc_valid[s] & (kind[s] == 3'd4) & (in_data[64*s+49 +: 3] != 3'd0));
    end
  end

  assign rsp_epoch = {in_data[252:251], in_data[188:187], in_data[124:123], in_data[60:59]};
  assign data_hdr = in_data[64*data_slot +: 64];

  tl_msg_beats u_beats (
    .hdr        (data_hdr),
    .data_beats (data_beats)
  );

  // DATA BEAT OF A REQUEST
  wire         q_data;
  wire         q_strobe;
  wire         q_write;
  wire         q_end;
  wire         q_frag_end;
  wire         q_keep;
  wire [31:0]  q_strobe_word;
  wire         q_poison;
  wire         region_full;
  wire         frag_push;
  wire         opd_pair;
  wire         opd_second;

  assign q_data = beat_valid & ~in_hdr & ~in_tc[0] & wq_active;
  assign q_strobe = q_data & cur_strobe_due;
  assign q_write = q_data & ~cur_strobe_due;
  assign q_end = wq_left == 5'd1;
  assign q_frag_end = q_end | (in_last & ~wq_atomic);
  assign q_poison = wq_poison | in_poison;
  assign q_strobe_word = cur_beats[1] ? (cur_beats[0] ? 32'd0 : f_strobes[95:64]) : (cur_beats[0] ? f_strobes[63:32] : f_strobes[31:0]);
  assign q_keep = q_write & ~wq_disc & ~peer_rst & ~region_full;
  assign frag_push = q_write & q_frag_end & (~(wq_disc | peer_rst) | wq_first);

  // COMPARE operands
  // The second operand may come in a later flit, after atomics of other
  // peers. Both entries are therefore taken with the first operand, and the
  // header names the first entry, so every atomic reads its own operands.
  assign opd_pair = wq_atomic & wq_left[1];
  assign opd_second = wq_atomic & (wq_op == 4'd9) & ~wq_left[1];

  // DATA BEAT OF A RESPONSE
  // Responses still open when the fabric side resets belong to the old
  // epoch, and their tags are taken again in the new one, so their remaining
  // beats are dropped and counted as stale at their last beat.
  reg  [1:0]   rsel;
  wire         r_data;
  wire         r_end;
  wire         r_stale;
  wire         r_keep;
  wire         r_late;
  wire [1:0]   r_final;

  always @(*) begin
    rsel = 2'd3;
    if (wr_pend[2]) begin
      rsel = 2'd2;
    end
    if (wr_pend[1]) begin
      rsel = 2'd1;
    end
    if (wr_pend[0]) begin
      rsel = 2'd0;
    end
  end

  assign r_data = beat_valid & ~in_hdr & in_tc[0] & (wr_pend != 4'd0);
  assign r_end = ~wr_len[rsel] | wr_beat;
  assign r_stale = old_entry | peer_rst;
  assign r_keep = r_data & ~wr_drop[rsel] & ~r_stale;
  assign r_late = r_data & ~wr_drop[rsel] & r_stale & r_end;
  assign r_final = (wr_poison | in_poison) ? 2'b10 : wr_resp[2*rsel +: 2];

  assign rob_valid = r_keep;
  assign rob_tag = wr_tag[7*rsel +: 7];
  assign rob_bank = wr_beat;
  assign rob_last = r_end;
  assign rob_resp = r_final;

  // NEXT STREAM AND FLIT STATE
  wire         stray_data;
  wire         reopen;

  assign stray_data = beat_valid & ~in_hdr & ~(in_tc[0] ? (wr_pend != 4'd0) : wq_active);
  assign reopen = hdr_beat & (in_tc[0] ? (wr_pend != 4'd0) : wq_active) & (in_tc[0] ? (desc_valid != 4'd0) : data_taken);

  always @(*) begin
    nq_active = wq_active;
    nq_disc = wq_disc | peer_rst;
    nq_epoch = wq_epoch;
    nq_id = wq_id;
    nq_op = wq_op;
    nq_wide = wq_wide;
    nq_mask = wq_mask;
    nq_line = wq_line;
    nq_left = wq_left;
    nq_first = wq_first;
    nq_poison = wq_poison;
    nf_reqs = reqs_run;
    nf_beats = cur_beats;
    nf_strobe_due = cur_strobe_due;
    nf_strobes = f_strobes;

    // New request with data
    if (hdr_beat & data_taken) begin
      nq_active = 1'b1;
      nq_disc = peer_rst;
      nq_epoch = data_hdr[60:59];
      nq_id = data_hdr[58:52];
      nq_op = data_hdr[51:48];
      nq_wide = data_hdr[47];
      nq_mask = data_hdr[46:39];
      nq_line = data_hdr[38:0];
      nq_left = data_beats;
      nq_first = 1'b1;
      nq_poison = 1'b0;
      nf_beats = 2'd0;
      nf_strobe_due = ~data_hdr[61] & data_hdr[47];
    end

    // A lost strobe beat leaves its data beats with no strobes.
    if (q_strobe) begin
      nf_strobe_due = 1'b0;
      nf_strobes = in_poison ? 96'd0 : in_data[95:0];
      nq_poison = q_poison;
    end

    if (q_write) begin
      nf_beats = cur_beats + 2'd1;
      nq_left = wq_left - 5'd1;
      nq_poison = q_poison;
      if (q_end) begin
        nq_active = 1'b0;
      end
      if (q_frag_end) begin
        nf_beats = 2'd0;
        nq_first = 1'b0;
        nq_poison = 1'b0;
        nq_line = wq_line + {37'd0, cur_beats} + 39'd1;
      end
    end

    nr_pend = wr_pend;
    nr_old = old_entry | peer_rst;
    nr_tag = wr_tag;
    nr_len = wr_len;
    nr_resp = wr_resp;
    nr_drop = wr_drop;
    nr_beat = wr_beat;
    nr_poison = wr_poison;

    if (hdr_beat & in_tc[0] & (desc_valid != 4'd0)) begin
      nr_pend = desc_valid;
      nr_old = 1'b0;
      nr_beat = 1'b0;
      nr_poison = 1'b0;
    end
    for (d = 0; d < 4; d = d + 1) begin
      if (hdr_beat & in_tc[0] & (desc_valid != 4'd0)) begin
        nr_tag[7*d +: 7] = in_data[64*d+52 +: 7];
        nr_len[d] = ~kind[d][1] & in_data[64*d+48];
        nr_resp[2*d +: 2] = in_data[64*d+46 +: 2];
        nr_drop[d] = desc_drop[d];
      end
    end

    if (r_data) begin
      nr_beat = 1'b1;
      nr_poison = wr_poison | in_poison;
      if (r_end) begin
        nr_pend[rsel] = 1'b0;
        nr_beat = 1'b0;
        nr_poison = 1'b0;
      end
    end
  end

  // STREAM TABLES
  wire [54:0]   write_next;
  wire [63:0]   atomic_next;
  wire [RW-1:0] rsp_next;
  wire          write_now;
  wire          atomic_now;
  wire          rsp_now;
  wire          operand_now;
  wire          same_peer;
  wire          same_stream;
  integer       x;

  assign write_next = {nq_epoch, nq_id[5:0], nq_wide, nq_line, nq_left, nq_first, nq_poison};
  assign atomic_next = {nq_epoch, nq_id, nq_op, nq_wide, nq_mask, nq_line, nq_left[1:0], nq_poison};
  assign rsp_next = {nr_tag, nr_len, nr_resp, nr_drop, nr_beat, nr_poison};
  assign write_now = beat_valid & (in_tc == 2'd0);
  assign atomic_now = beat_valid & (in_tc == 2'd2);
  assign rsp_now = beat_valid & in_tc[0];
  assign operand_now = q_write & in_tc[1] & ~opd_second;

  always @(posedge clk) begin
    if (write_now) begin
      write_table[in_peer] <= write_next;
    end
    if (atomic_now) begin
      atomic_table[in_peer] <= atomic_next;
    end
    if (rsp_now) begin
      r_table[in_peer] <= rsp_next;
    end
  end

  // A fabric reset abandons every request in progress.
  always @(posedge clk) begin
    for (x = 0; x < 32; x = x + 1) begin
      if (rst) begin
        q_active[x] <= 1'b0;
        q_disc[x] <= 1'b0;
      end else if (beat_valid & ~in_tc[0] & (in_stream == x[4:0])) begin
        q_active[x] <= nq_active;
        q_disc[x] <= nq_disc;
      end else if (peer_rst) begin
        q_disc[x] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (u = 0; u < 16; u = u + 1) begin
      if (rst) begin
        r_pend[4*u +: 4] <= 4'd0;
        r_old[u] <= 1'b0;
      end else if (beat_valid & in_tc[0] & (in_peer == u[3:0])) begin
        r_pend[4*u +: 4] <= nr_pend;
        r_old[u] <= nr_old;
      end else if (peer_rst) begin
        r_old[u] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (beat_valid) begin
      f_reqs <= nf_reqs;
      f_beats <= nf_beats;
      f_strobe_due <= nf_strobe_due;
      f_strobes <= nf_strobes;
    end
  end

  // INBOUND DATA
  reg  [5:0]   wptr0;
  reg  [5:0]   wptr1;
  wire [5:0]   rbin0;
  wire [5:0]   rbin1;
  wire [5:0]   used0;
  wire [5:0]   used1;
  wire         keep0;
  wire         keep1;
  wire [5:0]   take1;

  assign rbin0 = iq_rptr0 ^ {1'b0, iq_rptr0[5:1]} ^ {2'd0, iq_rptr0[5:2]} ^ {3'd0, iq_rptr0[5:3]} ^ {4'd0, iq_rptr0[5:4]} ^ {5'd0, iq_rptr0[5]};
  assign rbin1 = iq_rptr1 ^ {1'b0, iq_rptr1[5:1]} ^ {2'd0, iq_rptr1[5:2]} ^ {3'd0, iq_rptr1[5:3]} ^ {4'd0, iq_rptr1[5:4]} ^ {5'd0, iq_rptr1[5]};
  assign used0 = wptr0 - rbin0;
  assign used1 = wptr1 - rbin1;
  assign region_full = in_tc[1] ? ~opd_second & ((used1 + {5'd0, opd_pair}) >= 6'd32) : used0[5];
  assign keep0 = q_keep & ~in_tc[1];
  assign keep1 = q_keep & in_tc[1] & ~opd_second;
  assign take1 = {4'd0, keep1 & opd_pair, keep1 & ~opd_pair};

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      wptr0 <= 6'd0;
      wptr1 <= 6'd0;
      iq_wen <= 1'b0;
      data_used0 <= 6'd0;
      data_used1 <= 6'd0;
    end else begin
      wptr0 <= wptr0 + {5'd0, keep0};
      wptr1 <= wptr1 + take1;
      iq_wen <= q_keep;
      data_used0 <= used0 + {5'd0, keep0};
      data_used1 <= used1 + take1;
    end
  end

  // A compare-and-swap whose first operand ends a flit has taken both entries,
  // and its second operand comes with the peer's next TC2 flit.
  integer      g;

  always @(posedge clk) begin
    for (g = 0; g < 16; g = g + 1) begin
      if (rst | peer_rst) begin
        swap_open[g] <= 1'b0;
      end else if (atomic_now & (in_peer == g[3:0])) begin
        swap_open[g] <= keep1 & opd_pair & in_last;
      end
    end
  end

  always @(posedge clk) begin
    iq_waddr <= in_tc[1] ? {1'b1, opd_second ? operand_first + 5'd1 : wptr1[4:0]} : {1'b0, wptr0[4:0]};
    if (operand_now) begin
      operand_entry[in_peer] <= wptr1[4:0];
    end
    iq_wdata <= {31'd0, in_poison, in_poison ? 32'd0 : (wq_wide & ~wq_atomic) ? q_strobe_word : 32'hffff_ffff, in_data};
  end

  // ENTRY READ
  // The next beat's entries are read from the input register's peer, a
  // cycle ahead of its parse. An entry that the current beat writes lands in
  // the table at the same edge, so it is forwarded instead. Own reset clears
  // the stream flags at the same edge, so their entries clear with them.
  reg  [54:0]   write_read;
  reg  [63:0]   atomic_read;
  reg  [RW-1:0] rsp_read;
  reg  [3:0]    pend_read;
  reg           old_read;
  reg  [4:0]    operand_read;
  reg           active_read;
  reg           disc_read;
  integer       p;

  always @(*) begin
    write_read = 55'd0;
    atomic_read = 64'd0;
    rsp_read = {RW{1'b0}};
    pend_read = 4'd0;
    old_read = 1'b0;
    operand_read = 5'd0;
    active_read = 1'b0;
    disc_read = 1'b0;
    for (p = 0; p < 16; p = p + 1) begin
      write_read = write_read | (write_table[p] & {55{rx_hot[p]}});
      atomic_read = atomic_read | (atomic_table[p] & {64{rx_hot[p]}});
      rsp_read = rsp_read | (r_table[p] & {RW{rx_hot[p]}});
      pend_read = pend_read | (r_pend[4*p +: 4] & {4{rx_hot[p]}});
      old_read = old_read | (r_old[p] & rx_hot[p]);
      operand_read = operand_read | (operand_entry[p] & {5{rx_hot[p]}});
      active_read = active_read | (rx_hot[p] & q_active[2*p + rx_tc[1]]);
      disc_read = disc_read | (rx_hot[p] & q_disc[2*p + rx_tc[1]]);
    end
  end

  assign same_peer = in_peer == rx_peer;
  assign same_stream = same_peer & (in_tc[1] == rx_tc[1]);

  always @(posedge clk) begin
    write_entry <= (write_now & same_peer) ? write_next : write_read;
    atomic_entry <= (atomic_now & same_peer) ? atomic_next : atomic_read;
    rsp_entry <= (rsp_now & same_peer) ? rsp_next : rsp_read;
    operand_first <= (operand_now & same_peer) ? wptr1[4:0] : operand_read;
  end

  always @(posedge clk) begin
    if (rst) begin
      pend_entry <= 4'd0;
      old_entry <= 1'b0;
      active_entry <= 1'b0;
      disc_entry <= 1'b0;
    end else begin
      pend_entry <= (rsp_now & same_peer) ? nr_pend : pend_read;
      old_entry <= (rsp_now & same_peer) ? nr_old : old_read | peer_rst;
      if (beat_valid & ~in_tc[0] & same_stream) begin
        active_entry <= nq_active;
        disc_entry <= nq_disc;
      end else begin
        active_entry <= active_read;
        disc_entry <= disc_read | peer_rst;
      end
    end
  end

  // TC0 HEADER STAGING
  // Up to four read requests arrive in one header beat and a flit can owe
  // five headers, while the header FIFO takes one a cycle. The staged
  // entries are counted against the credits (see tl_req_record).
  // Entry: {answer, peer, write, first, last, poison, epoch, id, len, line}.
  // The staging is four lanes of three rows, so the items of one cycle land
  // in different lanes and each lane needs only one input.
  localparam SW0 = 61;
  reg  [SW0-1:0] stage0 [0:11];            // row in bits 3:2 of the index, lane in bits 1:0
  reg  [3:0]     s0_wptr;
  reg  [3:0]     s0_rptr;
  reg  [3:0]     s0_count;
  reg  [SW0-1:0] lane_in [0:3];
  reg  [3:0]     lane_we;
  reg  [1:0]     lane_row [0:3];
  reg  [2:0]     s0_n;
  reg  [1:0]     rank;
  reg  [1:0]     slot_lane [0:3];
  reg  [1:0]     item;
  wire [1:0]     next_row;
  wire [SW0-1:0] s0_frag;
  wire           s0_over;
  wire           s0_pop;
  wire [SW0-1:0] s0_head;
  integer        k;
  integer        y;

  assign s0_frag = {wq_disc | peer_rst, in_peer, 1'b1, wq_first, q_end, q_poison, wq_epoch, wq_id, 2'b00, cur_beats, wq_line};
  assign next_row = (s0_wptr[3:2] == 2'd2) ? 2'd0 : s0_wptr[3:2] + 2'd1;

  // Reads in slot order, or the one fragment
  always @(*) begin
    rank = 2'd0;
    s0_n = {2'd0, frag_push & ~in_tc[1]};
    for (j = 0; j < 4; j = j + 1) begin
      slot_lane[j] = s0_wptr[1:0] + rank;
      if (rd_ok[j]) begin
        rank = rank + 2'd1;
        s0_n = s0_n + 3'd1;
      end
    end
    for (k = 0; k < 4; k = k + 1) begin
      lane_in[k] = s0_frag;
      for (j = 0; j < 4; j = j + 1) begin
        if (rd_ok[j] & (slot_lane[j] == k[1:0])) begin
          lane_in[k] = {peer_rst, in_peer, 3'b011, 1'b0, in_data[64*j+59 +: 2], in_data[64*j+52 +: 7], in_data[64*j+48 +: 4], in_data[64*j +: 39]};
        end
      end
      item = k[1:0] - s0_wptr[1:0];
      lane_we[k] = ~s0_over & ({1'b0, item} < s0_n);
      lane_row[k] = (k[1:0] < s0_wptr[1:0]) ? next_row : s0_wptr[3:2];
    end
  end

  assign s0_over = ({1'b0, s0_count} + {2'd0, s0_n}) > 5'd12;

  always @(posedge clk) begin
    for (y = 0; y < 12; y = y + 1) begin
      if (lane_we[y[1:0]] & (lane_row[y[1:0]] == y[3:2])) begin
        stage0[y] <= lane_in[y[1:0]];
      end
    end
  end

  wire [3:0] s0_wsum;
  wire [3:0] s0_rnext;

  assign s0_wsum = s0_wptr + {1'b0, s0_n};
  assign s0_rnext = (s0_rptr == 4'd11) ? 4'd0 : s0_rptr + 4'd1;

  always @(posedge clk) begin
    if (rst) begin
      s0_wptr <= 4'd0;
      s0_rptr <= 4'd0;
      s0_count <= 4'd0;
    end else begin
      if (~s0_over) begin
        s0_wptr <= (s0_wsum >= 4'd12) ? s0_wsum - 4'd12 : s0_wsum;
      end
      if (s0_pop) begin
        s0_rptr <= s0_rnext;
      end
      s0_count <= s0_count + (s0_over ? 4'd0 : {1'b0, s0_n}) - {3'd0, s0_pop};
    end
  end

  assign s0_head = stage0[s0_rptr];
  assign staged0 = s0_count;

  // TC2 HEADER STAGING
  // At most one atomic ends in a cycle and two in a flit.
  // Entry: {answer, peer, poison, epoch, id, op, wide, mask, line}.
  localparam SW1 = 67;
  reg  [SW1-1:0] stage1 [0:1];
  reg  [4:0]     stage1_entry [0:1];      // offset of the first operand
  reg  [1:0]     s1_wptr;
  reg  [1:0]     s1_rptr;
  wire           s1_push;
  wire           s1_over;
  wire           s1_pop;
  wire           s1_valid;
  wire [SW1-1:0] s1_head;
  wire [4:0]     s1_entry;

  assign s1_push = frag_push & in_tc[1];
  assign s1_over = s1_push & (s1_wptr[0] == s1_rptr[0]) & (s1_wptr[1] != s1_rptr[1]);
  assign s1_valid = s1_wptr != s1_rptr;
  assign s1_head = stage1[s1_rptr[0]];
  assign s1_entry = stage1_entry[s1_rptr[0]];
  assign staged1 = s1_wptr - s1_rptr;

  always @(posedge clk) begin
    if (s1_push & ~s1_over) begin
      stage1[s1_wptr[0]] <= {wq_disc | peer_rst, in_peer, q_poison, wq_epoch, wq_id, wq_op, wq_wide, wq_mask, wq_line};
      stage1_entry[s1_wptr[0]] <= opd_second ? operand_first : wptr1[4:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      s1_wptr <= 2'd0;
      s1_rptr <= 2'd0;
    end else begin
      if (s1_push & ~s1_over) begin
        s1_wptr <= s1_wptr + 2'd1;
      end
      if (s1_pop) begin
        s1_rptr <= s1_rptr + 2'd1;
      end
    end
  end

  // HEADER PUSH AND RECORD ALLOCATION
  // Atomics take the single allocation port first, and a request that needs
  // a record leaves the staging only while one is offered. The credits keep
  // a record for every staged request, but with one left the offer skips
  // every other cycle. A request staged while the fabric side was in reset,
  // or popped during one, gets an error answer instead of a header. An atomic's entry carries the region offset of its
  // first operand in place of the first and last flags and the zero bits.
  reg  [5:0] write_rec [0:15];             // record of each peer's open TC0 write
  wire       h0_answer;
  wire [3:0] h0_peer;
  wire       h0_write;
  wire       h0_first;
  wire       h0_last;
  wire       h0_poison;
  wire       h0_alloc;
  wire       h0_drop;
  wire       h1_drop;
  wire       s0_ready;
  wire       s1_ready;
  wire [5:0] h0_rec;

  assign {h0_answer, h0_peer, h0_write, h0_first, h0_last, h0_poison} = s0_head[SW0-1:SW0-9];
  assign h0_alloc = ~h0_write | h0_first;
  assign h0_drop = h0_answer | peer_rst;
  assign h1_drop = s1_head[SW1-1] | peer_rst;
  assign s1_ready = h1_drop | ~iq_hdr_valid[1] | iq_hdr_ready[1];
  assign s0_ready = h0_drop | ~iq_hdr_valid[0] | iq_hdr_ready[0];
  assign s1_pop = s1_valid & s1_ready & alloc_ok;
  assign s0_pop = (s0_count != 4'd0) & s0_ready & ~(h0_alloc & (s1_pop | ~alloc_ok));
  assign h0_rec = h0_alloc ? alloc_idx : write_rec[h0_peer];

  assign alloc_valid = s1_pop | (s0_pop & h0_alloc);
  assign alloc_peer = s1_pop ? s1_head[65:62] : h0_peer;
  assign alloc_type = s1_pop ? 2'd3 : {h0_write, ~h0_write};
  assign alloc_id = s1_pop ? s1_head[58:52] : s0_head[49:43];
  assign alloc_epoch = s1_pop ? s1_head[60:59] : s0_head[51:50];
  assign alloc_len = ~s1_pop & s0_head[39];
  assign alloc_answer = s1_pop ? h1_drop : h0_drop;

  always @(posedge clk) begin
    if (s0_pop & h0_write & h0_first) begin
      write_rec[h0_peer] <= alloc_idx;
    end
  end

  wire push0;
  wire push1;

  assign push0 = s0_pop & ~h0_drop;
  assign push1 = s1_pop & ~h1_drop;

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      iq_hdr_valid <= 2'b00;
    end else begin
      iq_hdr_valid[0] <= push0 | (iq_hdr_valid[0] & ~iq_hdr_ready[0]);
      iq_hdr_valid[1] <= push1 | (iq_hdr_valid[1] & ~iq_hdr_ready[1]);
    end
  end

  // Only the bits that vary are stored. A TC0 entry has zeros at 66:63 and
  // 47:39 and the inverse of bit 62 at bit 61, and a TC2 entry has 3 at
  // 63:61. The header FIFOs store the same bits.
  reg  [65:0] hdr0_bits;
  reg  [76:0] hdr1_bits;

  always @(posedge clk) begin
    if (push0) begin
      hdr0_bits <= {h0_rec, h0_peer, h0_first | ~h0_write, h0_last | ~h0_write, h0_poison,
                    h0_write, s0_head[51:39], s0_head[38:0]};
    end
    if (push1) begin
      hdr1_bits <= {alloc_idx, s1_head[65:62], s1_entry[4:3], s1_head[61], s1_entry[2:0], s1_head[60:0]};
    end
  end

  assign iq_hdr_data[79:0] = {hdr0_bits[65:53], 4'd0, hdr0_bits[52], ~hdr0_bits[52], hdr0_bits[51:39], 9'd0,
                              hdr0_bits[38:0]};
  assign iq_hdr_data[159:80] = {hdr1_bits[76:61], 3'd3, hdr1_bits[60:0]};

  // WRITE ACKS
  // Up to four acks arrive in one header beat, and at most 64 can be owed,
  // so they wait as one pending bit per slot and leave one a cycle.
  reg  [63:0]  ack_pend;
  reg  [127:0] ack_resp;
  reg  [63:0]  ack_hit;
  reg  [127:0] ack_resp_next;
  reg  [5:0]   ack_pick;
  reg  [1:0]   ack_pick_resp;
  reg          ack_any;
  wire         ack_load;

  assign ack_load = ~ack_valid | ack_ready;

  // Lowest pending slot
  always @(*) begin
    ack_pick = 6'd0;
    ack_pick_resp = 2'b00;
    ack_any = 1'b0;
    for (a = 63; a >= 0; a = a - 1) begin
      if (ack_pend[a]) begin
        ack_pick = a[5:0];
        ack_pick_resp = ack_resp[2*a +: 2];
        ack_any = 1'b1;
      end
    end
  end

  // Slots named in this header beat
  always @(*) begin
    for (b = 0; b < 64; b = b + 1) begin
      ack_hit[b] = 1'b0;
      ack_resp_next[2*b +: 2] = ack_resp[2*b +: 2];
      for (c = 0; c < 4; c = c + 1) begin
        if (ack_set[c] & (in_data[64*c+52 +: 6] == b[5:0])) begin
          ack_hit[b] = 1'b1;
          ack_resp_next[2*b +: 2] = in_data[64*c+46 +: 2];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      ack_pend <= 64'd0;
      ack_valid <= 1'b0;
    end else begin
      for (v = 0; v < 64; v = v + 1) begin
        ack_pend[v] <= ack_hit[v] | (ack_pend[v] & ~(ack_load & (ack_pick == v[5:0])));
      end
      if (ack_load) begin
        ack_valid <= ack_any;
      end
    end
  end

  always @(posedge clk) begin
    ack_resp <= ack_resp_next;
    if (ack_load) begin
      ack_data <= {ack_pick, ack_pick_resp};
    end
  end

  // ERROR EVENTS
  wire [2:0] bad_slots;
  wire [2:0] stale_slots;
  wire [2:0] ack_errors;
  wire       beat_bad;
  wire       stage_bad;

  assign bad_slots = {2'd0, slot_bad[0]} + {2'd0, slot_bad[1]} + {2'd0, slot_bad[2]} + {2'd0, slot_bad[3]};
  assign stale_slots = {2'd0, slot_stale[0]} + {2'd0, slot_stale[1]} + {2'd0, slot_stale[2]} + {2'd0, slot_stale[3]};
  assign ack_errors = {2'd0, slot_ack_err[0]} + {2'd0, slot_ack_err[1]} + {2'd0, slot_ack_err[2]} + {2'd0, slot_ack_err[3]};
  assign beat_bad = (beat_valid & stray_data) | reopen | (q_write & ~wq_disc & ~peer_rst & region_full)
                  | s0_over | s1_over;
  assign stage_bad = (in_valid & (in_stray | in_cut)) | (in_valid & in_sof & (in_tc == 2'd3));

  assign err_proto = bad_slots + {2'd0, beat_bad} + {2'd0, stage_bad};
  assign err_stale = stale_slots + {2'd0, r_late};
  assign err_rsp = ack_errors + {2'd0, r_keep & r_end & (r_final != 2'b00)};

endmodule
