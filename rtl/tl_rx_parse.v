// Parses received flits into responses for the reorder buffer and write tracker and requests for the inbound queue.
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
  output wire         rsp_valid,
  output wire [1:0]   rsp_epoch,
  input  wire         rsp_known,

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
  output reg  [5:0]   held,                // request messages with a record, still arriving

  // INBOUND QUEUE
  input  wire [5:0]   iq_rptr0,            // synchronized Gray pointers
  input  wire [5:0]   iq_rptr1,
  output reg          iq_wen,
  output reg  [5:0]   iq_waddr,
  output reg  [319:0] iq_wdata,
  output reg  [1:0]   iq_hdr_valid,
  output reg  [159:0] iq_hdr_data,
  input  wire [1:0]   iq_hdr_ready,

  // RESPONSES
  output wire         rob_valid,
  output wire [6:0]   rob_tag,
  output wire         rob_bank,
  output wire [255:0] rob_data,
  output wire         rob_last,
  output wire [1:0]   rob_resp,
  input  wire         rob_busy,
  output reg          ack_valid,
  output reg  [7:0]   ack_data,
  input  wire         ack_ready,

  // ERROR EVENTS
  output wire         err_rsp,
  output wire         err_stale,
  output wire         err_proto
);

  // INPUT REGISTER
  reg          in_valid;
  reg          in_sof;
  reg          in_hdr;
  reg          in_poison;
  reg  [3:0]   in_peer;
  reg  [1:0]   in_tc;
  reg  [255:0] in_data;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lnk_rx_valid;
    end
    in_sof <= lnk_rx_sof;
    in_hdr <= lnk_rx_hdr;
    in_poison <= lnk_rx_poison;
    in_peer <= lnk_rx_peer;
    in_tc <= lnk_rx_tc;
    in_data <= lnk_rx_data;
  end

  // FLIT TRACKING
  // Flits do not interleave on the port, so one beat counter serves all.
  reg  [1:0]   flit_pos;
  reg          flit_open;
  reg  [2:0]   flit_reqs;
  wire [1:0]   beat_idx;
  wire         in_last;
  wire         in_pad;
  wire         in_stray;
  wire         in_cut;
  wire         in_tc3;
  reg  [3:0]   in_drop;
  reg  [2:0]   reqs_run;
  reg          slot_live;
  integer      s;

  assign beat_idx = in_sof ? 2'd0 : flit_pos;
  assign in_last = beat_idx == 2'd3;
  assign in_pad = in_hdr & (in_data[63:61] == 3'd0);
  assign in_stray = in_valid & ~in_sof & ~flit_open;
  assign in_cut = in_valid & in_sof & flit_open;
  assign in_tc3 = in_valid & in_sof & (in_tc == 2'd3);

  // Request headers past the fourth of a flit are dropped.
  always @(*) begin
    reqs_run = in_sof ? 3'd0 : flit_reqs;
    slot_live = 1'b1;
    in_drop = 4'd0;
    for (s = 0; s < 4; s = s + 1) begin
      slot_live = slot_live & (in_data[64*s+61 +: 3] != 3'd0);
      if (in_hdr & slot_live & (in_data[64*s+61 +: 3] <= 3'd3) & (in_tc != 2'd1)) begin
        if (reqs_run == 3'd4) begin
          in_drop[s] = 1'b1;
        end else begin
          reqs_run = reqs_run + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      flit_pos <= 2'd0;
      flit_open <= 1'b0;
      flit_reqs <= 3'd0;
    end else if (in_valid & ~in_stray) begin
      flit_pos <= beat_idx + 2'd1;
      flit_open <= ~in_last;
      flit_reqs <= reqs_run;
    end
  end

  assign tc1_flit = in_valid & in_sof & (in_tc == 2'd1);
  assign flit_valid = in_valid & in_sof & ~in_tc[0];
  assign flit_sel = in_tc[1];
  assign flit_peer = in_peer;

  // BEAT FIFO
  // Header-only messages past the first of a header beat take a cycle each,
  // so a few beats are buffered. Pads are dropped unless they end a flit.
  localparam FW = 269;
  reg  [FW-1:0] fifo [0:3];
  reg  [2:0]    fifo_wptr;
  reg  [2:0]    fifo_rptr;
  wire          fifo_push;
  wire          fifo_full;
  wire          fifo_valid;
  wire          fifo_pop;
  wire          fifo_over;
  wire [FW-1:0] head;

  assign fifo_full = (fifo_wptr[1:0] == fifo_rptr[1:0]) & (fifo_wptr[2] != fifo_rptr[2]);
  assign fifo_valid = fifo_wptr != fifo_rptr;
  assign fifo_push = in_valid & ~in_stray & (in_tc != 2'd3) & ~(in_pad & ~in_last) & ~fifo_full;
  assign fifo_over = in_valid & ~in_stray & (in_tc != 2'd3) & ~(in_pad & ~in_last) & fifo_full;
  assign head = fifo[fifo_rptr[1:0]];

  always @(posedge clk) begin
    if (rst) begin
      fifo_wptr <= 3'd0;
    end else if (fifo_push) begin
      fifo_wptr <= fifo_wptr + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_wptr[1:0]] <= {in_drop, in_last, in_hdr, in_poison, in_peer, in_tc, in_data};
    end
  end

  // PARSE STAGE REGISTERS
  reg          b_valid;
  reg          b_job;                      // a header-only slot of the same stream, no beat
  reg          b_pad_end;                  // the pad that ends this flit was taken early
  reg  [3:0]   b_drop;
  reg          b_last;
  reg          b_hdr;
  reg          b_poison;
  reg  [3:0]   b_peer;
  reg  [1:0]   b_tc;
  reg  [255:0] b_data;
  wire [5:0]   b_ctx;

  assign b_ctx = {b_peer, 1'b0} + {1'b0, b_peer} + {4'd0, b_tc};

  // STREAM STATE, ONE PER PEER AND CLASS
  reg          ctx_hv     [0:47];          // a header beat is held
  reg  [2:0]   ctx_hidx   [0:47];
  reg  [1:0]   ctx_slot   [0:47];
  reg          ctx_started[0:47];          // current message's header is processed
  reg  [4:0]   ctx_beat   [0:47];
  reg  [4:0]   ctx_dstart [0:47];          // data beats before the current fragment
  reg          ctx_fpois  [0:47];
  reg          ctx_mpois  [0:47];
  reg  [5:0]   ctx_rec    [0:47];
  reg          ctx_disc   [0:47];          // skip the rest of the message
  reg  [2:0]   ctx_sidx0  [0:47];
  reg  [2:0]   ctx_sidx1  [0:47];
  reg          ctx_sv0    [0:47];
  reg          ctx_sv1    [0:47];

  reg          wk_hv;
  reg  [2:0]   wk_hidx;
  reg  [1:0]   wk_slot;
  reg          wk_started;
  reg  [4:0]   wk_beat;
  reg  [4:0]   wk_dstart;
  reg          wk_fpois;
  reg          wk_mpois;
  reg  [5:0]   wk_rec;
  reg          wk_disc;
  reg  [2:0]   wk_sidx0;
  reg  [2:0]   wk_sidx1;
  reg          wk_sv0;
  reg          wk_sv1;

  // BEAT STORE
  // Header beats whose messages still wait for data, and strobe beats,
  // are held here across flits of other streams.
  reg  [255:0] store      [0:7];
  reg  [3:0]   store_drop [0:7];
  reg  [7:0]   store_used;
  reg  [2:0]   store_free;
  reg          store_any;
  integer      e;

  always @(*) begin
    store_free = 3'd0;
    store_any = 1'b0;
    for (e = 7; e >= 0; e = e - 1) begin
      if (~store_used[e]) begin
        store_free = e[2:0];
        store_any = 1'b1;
      end
    end
  end

  // CURRENT MESSAGE
  wire         new_beat;                   // header beat arriving now
  wire         in_pad_b;
  wire         beat_ok;
  wire [63:0]  cur_hdr;
  wire         cur_dropped;
  wire [2:0]   cur_type;
  wire [3:0]   cur_len;
  wire [4:0]   cur_data;
  wire [1:0]   cur_strobes;
  wire [4:0]   cur_total;
  wire [1:0]   next_slot;
  wire [63:0]  next_hdr;
  wire [4:0]   next_data;
  wire [1:0]   next_strobes;
  wire         next_exists;

  assign new_beat = ~b_job & b_hdr;
  assign in_pad_b = new_beat & (b_data[63:61] == 3'd0);
  assign beat_ok = new_beat & ~in_pad_b & store_any;
  assign cur_hdr = new_beat ? b_data[63:0] : store[wk_hidx][64*wk_slot +: 64];
  assign cur_dropped = new_beat ? b_drop[0] : store_drop[wk_hidx][wk_slot];
  assign cur_type = cur_hdr[63:61];
  assign cur_len = cur_hdr[51:48];
  assign cur_total = cur_data + {3'd0, cur_strobes};
  assign next_slot = new_beat ? 2'd1 : wk_slot + 2'd1;
  assign next_hdr = new_beat ? b_data[127:64] : store[wk_hidx][64*next_slot +: 64];
  assign next_exists = (new_beat | (wk_slot != 2'd3)) & (next_hdr[63:61] != 3'd0);

  tl_msg_beats u_cur_beats (
    .hdr          (cur_hdr),
    .data_beats   (cur_data),
    .strobe_beats (cur_strobes)
  );

  tl_msg_beats u_next_beats (
    .hdr          (next_hdr),
    .data_beats   (next_data),
    .strobe_beats (next_strobes)
  );

  // CHECKS
  wire         is_req;
  wire         is_rsp;
  wire         bad_class;
  wire         bad;
  wire         stale;
  wire         deliver;

  assign is_req = (cur_type != 3'd0) & (cur_type <= 3'd3);
  assign is_rsp = (cur_type >= 3'd4) & (cur_type <= 3'd6);
  assign bad_class = is_req & ((b_tc == 2'd1) | ((cur_type == 3'd3) != (b_tc == 2'd2)));
  assign bad = cur_dropped | (cur_type == 3'd7) | bad_class
             | (is_rsp & ((cur_data != 5'd0) & (b_tc != 2'd1)))
             | (is_rsp & ~rsp_known)
             | ((cur_type == 3'd5) & cur_hdr[58])
             | ((cur_type == 3'd4) & (cur_len[3:1] != 3'd0));
  assign stale = is_rsp & ~bad & ((cur_hdr[60:59] != epoch) | ~epoch_open);
  assign deliver = ~bad & ~stale;

  // ACTION
  // Each cycle the parse stage either starts a header beat (and handles its
  // first slot if that message has no data), handles one data beat, or
  // handles one further header-only slot of the same stream.
  wire         is_data_beat;
  wire         has_msg;
  wire         starting;
  wire         msg_disc;
  wire [4:0]   beat;
  wire         msg_end;
  wire         in_strobe;
  wire [4:0]   dbeat;
  wire         strobe_beat;
  wire         poison_now;
  wire         header_only;
  wire         act_read;
  wire         act_ack;
  wire         act_write;
  wire         act_atomic;
  wire         act_rsp_data;
  wire         frag_end;
  wire         need_alloc;
  wire         push0;
  wire         push1;
  wire         push_ack;
  wire         need_cpl;
  wire         stall;
  wire         commit;
  wire         msg_done;
  wire         job_next;
  wire         stray_data;
  wire         store_miss;
  wire         strobe_miss;
  wire         region_full0;
  wire         region_full1;
  reg  [5:0]   wptr0;
  reg  [5:0]   wptr1;
  wire [5:0]   rbin0;
  wire [5:0]   rbin1;
  wire [5:0]   used0;
  wire [5:0]   used1;
  wire [31:0]  strobe_word;
  wire [31:0]  strobes;
  wire [1:0]   final_resp;
  wire         fpois_now;
  wire [3:0]   frag_len;
  wire         msg_start;
  wire         strobed;
  wire         mpois_now;
  wire [4:0]   dstart_now;
  wire [5:0]   rec_now;

  assign is_data_beat = ~b_job & ~b_hdr;
  assign has_msg = wk_hv & (cur_total != 5'd0);
  assign starting = ~wk_started;
  assign msg_disc = starting ? (~deliver | (is_req & (peer_rst | ~alloc_ok))) : (wk_disc | peer_rst);
  assign beat = starting ? 5'd0 : wk_beat;
  assign msg_end = beat == (cur_total - 5'd1);
  assign in_strobe = beat < {3'd0, cur_strobes};
  assign dbeat = beat - {3'd0, cur_strobes};
  assign strobe_beat = is_data_beat & has_msg & ~msg_disc & in_strobe;
  assign mpois_now = ~starting & wk_mpois;
  assign dstart_now = starting ? 5'd0 : wk_dstart;
  assign rec_now = starting ? alloc_idx : wk_rec;
  assign poison_now = b_poison | mpois_now;
  assign stray_data = is_data_beat & ~has_msg;

  // Header-only message handled in this action.
  assign header_only = (beat_ok | b_job) & (cur_total == 5'd0);
  assign msg_start = header_only | (is_data_beat & has_msg & starting);
  assign act_read = header_only & (cur_type == 3'd1) & ~bad;
  assign act_ack = header_only & (cur_type == 3'd5) & deliver;

  // Data beat of a message handled in this action.
  assign act_write = is_data_beat & has_msg & ~msg_disc & ~in_strobe & (cur_type == 3'd2);
  assign act_atomic = is_data_beat & has_msg & ~msg_disc & (cur_type == 3'd3);
  assign act_rsp_data = is_data_beat & has_msg & ~msg_disc & is_rsp;

  assign frag_end = msg_end | b_last;
  assign need_alloc = (act_read | (is_data_beat & has_msg & starting & is_req & ~bad));
  assign push0 = (act_read & ~peer_rst & alloc_ok) | (act_write & frag_end & ~region_full0);
  assign push1 = act_atomic & msg_end & ~region_full1;
  assign push_ack = act_ack;
  assign need_cpl = act_rsp_data & msg_end;

  assign stall = (push0 & iq_hdr_valid[0] & ~iq_hdr_ready[0])
               | (push1 & iq_hdr_valid[1] & ~iq_hdr_ready[1])
               | (push_ack & ack_valid & ~ack_ready)
               | (need_cpl & rob_busy);
  assign commit = b_valid & ~stall;

  assign msg_done = header_only | (is_data_beat & has_msg & msg_end);
  assign job_next = msg_done & next_exists & (next_data == 5'd0) & (next_strobes == 2'd0);

  // A header beat or strobe beat that finds the store full is dropped.
  assign store_miss = new_beat & ~in_pad_b & ~store_any;
  assign strobe_miss = strobe_beat & ~store_any;

  // Inbound regions
  assign rbin0 = iq_rptr0 ^ {1'b0, iq_rptr0[5:1]} ^ {2'd0, iq_rptr0[5:2]} ^ {3'd0, iq_rptr0[5:3]} ^ {4'd0, iq_rptr0[5:4]} ^ {5'd0, iq_rptr0[5]};
  assign rbin1 = iq_rptr1 ^ {1'b0, iq_rptr1[5:1]} ^ {2'd0, iq_rptr1[5:2]} ^ {3'd0, iq_rptr1[5:3]} ^ {4'd0, iq_rptr1[5:4]} ^ {5'd0, iq_rptr1[5]};
  assign used0 = wptr0 - rbin0;
  assign used1 = wptr1 - rbin1;
  assign region_full0 = used0[5];
  assign region_full1 = used1[5];

  assign strobed = (cur_type == 3'd2) & cur_hdr[47];
  assign strobe_word = strobed ? store[dbeat[3] ? wk_sidx1 : wk_sidx0][32*dbeat[2:0] +: 32] : 32'hffff_ffff;
  assign strobes = poison_now ? 32'd0 : strobe_word;
  assign fpois_now = (~starting & wk_fpois) | poison_now;
  assign frag_len = dbeat[3:0] - dstart_now[3:0];
  assign final_resp = poison_now ? 2'b10 : cur_hdr[47:46];

  // SIDE EFFECTS
  assign rsp_valid = commit & is_rsp & msg_start;
  assign rsp_epoch = cur_hdr[60:59];

  assign alloc_valid = commit & need_alloc;
  assign alloc_peer = b_peer;
  assign alloc_type = cur_type[1:0];
  assign alloc_id = cur_hdr[58:52];
  assign alloc_epoch = cur_hdr[60:59];
  assign alloc_len = cur_len[0];
  assign alloc_answer = peer_rst;

  assign done_valid = commit & ((~b_job & b_last) | b_pad_end) & (b_tc != 2'd1);
  assign done_sel = b_tc[1];

  assign rob_valid = commit & act_rsp_data;
  assign rob_tag = cur_hdr[58:52];
  assign rob_bank = dbeat[0];
  assign rob_data = b_data;
  assign rob_last = msg_end;
  assign rob_resp = final_resp;

  assign err_rsp = (commit & act_rsp_data & msg_end & (final_resp != 2'b00)) | (commit & act_ack & (cur_hdr[47:46] != 2'b00));
  assign err_stale = commit & stale & msg_start;
  assign err_proto = (in_valid & (in_stray | in_cut)) | in_tc3 | fifo_over | (in_valid & (in_drop != 4'd0))
                   | (commit & bad & msg_start)
                   | (commit & (stray_data | store_miss | strobe_miss))
                   | (commit & need_alloc & ~alloc_ok)
                   | (commit & new_beat & ~in_pad_b & wk_hv)
                   | (commit & ((act_write & region_full0) | (act_atomic & region_full1)));

  // NEXT STREAM STATE
  reg          n_hv;
  reg  [2:0]   n_hidx;
  reg  [1:0]   n_slot;
  reg          n_started;
  reg  [4:0]   n_beat;
  reg  [4:0]   n_dstart;
  reg          n_fpois;
  reg          n_mpois;
  reg  [5:0]   n_rec;
  reg          n_disc;
  reg  [2:0]   n_sidx0;
  reg  [2:0]   n_sidx1;
  reg          n_sv0;
  reg          n_sv1;
  reg  [7:0]   n_store_used;

  always @(*) begin
    n_hv = wk_hv;
    n_hidx = wk_hidx;
    n_slot = wk_slot;
    n_started = wk_started;
    n_beat = wk_beat;
    n_dstart = wk_dstart;
    n_fpois = wk_fpois;
    n_mpois = wk_mpois;
    n_rec = wk_rec;
    n_disc = wk_disc | peer_rst;
    n_sidx0 = wk_sidx0;
    n_sidx1 = wk_sidx1;
    n_sv0 = wk_sv0;
    n_sv1 = wk_sv1;
    n_store_used = store_used;

    if (new_beat & ~in_pad_b) begin
      // A new header beat abandons whatever the old one still held.
      if (wk_hv) begin
        n_store_used[wk_hidx] = 1'b0;
      end
      if (wk_sv0) begin
        n_store_used[wk_sidx0] = 1'b0;
      end
      if (wk_sv1) begin
        n_store_used[wk_sidx1] = 1'b0;
      end
      n_sv0 = 1'b0;
      n_sv1 = 1'b0;
      n_hv = store_any;
      n_hidx = store_free;
      n_slot = 2'd0;
      n_started = 1'b0;
      n_beat = 5'd0;
      n_dstart = 5'd0;
      n_fpois = 1'b0;
      n_mpois = 1'b0;
      n_disc = 1'b0;
      if (store_any) begin
        n_store_used[store_free] = 1'b1;
      end
    end

    if (is_data_beat & has_msg) begin
      if (starting) begin
        n_started = 1'b1;
        n_disc = msg_disc;
        n_rec = alloc_idx;
        n_mpois = 1'b0;
        n_fpois = 1'b0;
        n_dstart = 5'd0;
      end
      n_beat = beat + 5'd1;
      // A lost strobe beat leaves its data beats with no strobes.
      if (b_poison & (is_rsp | in_strobe)) begin
        n_mpois = 1'b1;
      end
      if (strobe_beat) begin
        if (store_any & ~b_poison) begin
          n_store_used[store_free] = 1'b1;
          if (beat[0]) begin
            n_sidx1 = store_free;
            n_sv1 = 1'b1;
          end else begin
            n_sidx0 = store_free;
            n_sv0 = 1'b1;
          end
        end else begin
          n_mpois = 1'b1;
        end
      end
      if (act_write) begin
        if (frag_end) begin
          n_dstart = dbeat + 5'd1;
          n_fpois = 1'b0;
        end else begin
          n_fpois = fpois_now;
        end
      end
      if (act_atomic) begin
        n_fpois = fpois_now;
      end
    end

    if (msg_done) begin
      if (n_sv0) begin
        n_store_used[n_sidx0] = 1'b0;
      end
      if (n_sv1) begin
        n_store_used[n_sidx1] = 1'b0;
      end
      n_sv0 = 1'b0;
      n_sv1 = 1'b0;
      n_started = 1'b0;
      n_beat = 5'd0;
      n_dstart = 5'd0;
      n_fpois = 1'b0;
      n_mpois = 1'b0;
      if (next_exists) begin
        n_slot = next_slot;
      end else begin
        n_hv = 1'b0;
        n_store_used[n_hidx] = 1'b0;
      end
    end
  end

  // PARSE STAGE
  wire       take;
  wire [5:0] head_ctx;
  wire       head_same;

  assign take = fifo_valid & (~b_valid | (commit & ~job_next));

  // A pad that ends the flit of the beat in the parse stage is popped at once
  // and ends the flit with that beat, so it costs no parse cycle.
  wire       head_pad;
  wire       pad_merge;

  assign head_pad = head[263] & (head[63:61] == 3'd0);
  assign pad_merge = fifo_valid & head_pad & b_valid & ~b_last & ~b_pad_end & ~take;
  assign fifo_pop = take | pad_merge;
  assign head_ctx = {head[261:258], 1'b0} + {1'b0, head[261:258]} + {4'd0, head[257:256]};
  assign head_same = b_valid & commit & (head_ctx == b_ctx);

  always @(posedge clk) begin
    if (rst) begin
      fifo_rptr <= 3'd0;
    end else if (fifo_pop) begin
      fifo_rptr <= fifo_rptr + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      b_pad_end <= 1'b0;
    end else if (pad_merge) begin
      b_pad_end <= 1'b1;
    end else if (take | commit) begin
      b_pad_end <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_job <= 1'b0;
    end else if (take) begin
      b_valid <= 1'b1;
      b_job <= 1'b0;
    end else if (commit) begin
      b_valid <= job_next;
      b_job <= job_next;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      {b_drop, b_last, b_hdr, b_poison, b_peer, b_tc, b_data} <= head;
    end
  end

  // Working copy of the stream state: taken from this cycle's result when
  // the next beat is of the same stream, otherwise from the table.
  always @(posedge clk) begin
    if (rst) begin
      wk_hv <= 1'b0;
      wk_started <= 1'b0;
      wk_sv0 <= 1'b0;
      wk_sv1 <= 1'b0;
    end else if (take & ~head_same) begin
      wk_hv <= ctx_hv[head_ctx];
      wk_hidx <= ctx_hidx[head_ctx];
      wk_slot <= ctx_slot[head_ctx];
      wk_started <= ctx_started[head_ctx];
      wk_beat <= ctx_beat[head_ctx];
      wk_dstart <= ctx_dstart[head_ctx];
      wk_fpois <= ctx_fpois[head_ctx];
      wk_mpois <= ctx_mpois[head_ctx];
      wk_rec <= ctx_rec[head_ctx];
      wk_disc <= ctx_disc[head_ctx] | peer_rst;
      wk_sidx0 <= ctx_sidx0[head_ctx];
      wk_sidx1 <= ctx_sidx1[head_ctx];
      wk_sv0 <= ctx_sv0[head_ctx];
      wk_sv1 <= ctx_sv1[head_ctx];
    end else if (commit) begin
      wk_hv <= n_hv;
      wk_hidx <= n_hidx;
      wk_slot <= n_slot;
      wk_started <= n_started;
      wk_beat <= n_beat;
      wk_dstart <= n_dstart;
      wk_fpois <= n_fpois;
      wk_mpois <= n_mpois;
      wk_rec <= n_rec;
      wk_disc <= n_disc;
      wk_sidx0 <= n_sidx0;
      wk_sidx1 <= n_sidx1;
      wk_sv0 <= n_sv0;
      wk_sv1 <= n_sv1;
    end else begin
      wk_disc <= wk_disc | peer_rst;
    end
  end

  // A fabric reset ends every request and response in progress.
  integer x;

  always @(posedge clk) begin
    for (x = 0; x < 48; x = x + 1) begin
      if (rst) begin
        ctx_hv[x] <= 1'b0;
        ctx_started[x] <= 1'b0;
        ctx_disc[x] <= 1'b0;
        ctx_sv0[x] <= 1'b0;
        ctx_sv1[x] <= 1'b0;
      end else if (commit & (b_ctx == x[5:0])) begin
        ctx_hv[x] <= n_hv;
        ctx_started[x] <= n_started;
        ctx_disc[x] <= n_disc;
        ctx_sv0[x] <= n_sv0;
        ctx_sv1[x] <= n_sv1;
      end else if (peer_rst) begin
        ctx_disc[x] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      ctx_hidx[b_ctx] <= n_hidx;
      ctx_slot[b_ctx] <= n_slot;
      ctx_beat[b_ctx] <= n_beat;
      ctx_dstart[b_ctx] <= n_dstart;
      ctx_fpois[b_ctx] <= n_fpois;
      ctx_mpois[b_ctx] <= n_mpois;
      ctx_rec[b_ctx] <= n_rec;
      ctx_sidx0[b_ctx] <= n_sidx0;
      ctx_sidx1[b_ctx] <= n_sidx1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      store_used <= 8'd0;
    end else if (commit) begin
      store_used <= n_store_used;
    end
  end

  always @(posedge clk) begin
    if (commit & beat_ok) begin
      store[store_free] <= b_data;
      store_drop[store_free] <= b_drop;
    end else if (commit & strobe_beat & store_any & ~b_poison) begin
      store[store_free] <= b_data;
    end
  end

  // A request message that continues into a later flit keeps its record
  // meanwhile. Its next flit brings at most three new requests.
  wire held_start;
  wire held_end;

  assign held_start = commit & is_data_beat & has_msg & starting & is_req & ~bad;
  assign held_end = commit & is_data_beat & has_msg & msg_end & is_req & ~bad;

  always @(posedge clk) begin
    if (rst) begin
      held <= 6'd0;
    end else begin
      held <= held + {5'd0, held_start} - {5'd0, held_end};
    end
  end

  // INBOUND DATA
  always @(posedge clk) begin
    if (rst | peer_rst) begin
      wptr0 <= 6'd0;
      wptr1 <= 6'd0;
      iq_wen <= 1'b0;
      data_used0 <= 6'd0;
      data_used1 <= 6'd0;
    end else begin
      if (commit & act_write & ~region_full0) begin
        wptr0 <= wptr0 + 6'd1;
      end
      if (commit & act_atomic & ~region_full1) begin
        wptr1 <= wptr1 + 6'd1;
      end
      iq_wen <= commit & ((act_write & ~region_full0) | (act_atomic & ~region_full1));
      data_used0 <= used0 + {5'd0, commit & act_write & ~region_full0};
      data_used1 <= used1 + {5'd0, commit & act_atomic & ~region_full1};
    end
  end

  always @(posedge clk) begin
    iq_waddr <= act_atomic ? {1'b1, wptr1[4:0]} : {1'b0, wptr0[4:0]};
    iq_wdata <= {31'd0, b_poison, strobes, b_data};
  end

  // INBOUND HEADERS
  // Fragment header: {record, peer, first, last, poison, 3'b000, header}.
  wire [63:0] frag_hdr;

  assign frag_hdr = {cur_hdr[63:52], frag_len, 1'b0, cur_hdr[46:39], cur_hdr[38:0] + {34'd0, dstart_now}};

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      iq_hdr_valid <= 2'b00;
    end else begin
      if (commit & push0) begin
        iq_hdr_valid[0] <= 1'b1;
      end else if (iq_hdr_ready[0]) begin
        iq_hdr_valid[0] <= 1'b0;
      end
      if (commit & push1) begin
        iq_hdr_valid[1] <= 1'b1;
      end else if (iq_hdr_ready[1]) begin
        iq_hdr_valid[1] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (commit & push0) begin
      if (act_read) begin
        iq_hdr_data[79:0] <= {alloc_idx, b_peer, 1'b1, 1'b1, 1'b0, 3'b000, cur_hdr};
      end else begin
        iq_hdr_data[79:0] <= {rec_now, b_peer, dstart_now == 5'd0, msg_end, fpois_now, 3'b000, frag_hdr};
      end
    end
    if (commit & push1) begin
      iq_hdr_data[159:80] <= {rec_now, b_peer, 1'b1, 1'b1, fpois_now, 3'b000, cur_hdr};
    end
  end

  // WRITE ACKS
  always @(posedge clk) begin
    if (rst | peer_rst) begin
      ack_valid <= 1'b0;
    end else if (commit & push_ack) begin
      ack_valid <= 1'b1;
    end else if (ack_ready) begin
      ack_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (commit & push_ack) begin
      ack_data <= {cur_hdr[57:52], cur_hdr[47:46]};
    end
  end

endmodule
