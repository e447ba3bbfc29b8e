// Packs outbound messages into flits of one peer and class and drives the link transmit port.
module tl_packetizer (
  input  wire         clk,
  input  wire         rst,
  input  wire         peer_rst,

  // OUTBOUND QUEUE
  input  wire [2:0]   oq_hdr_valid,
  input  wire [221:0] oq_hdr_data,
  output wire [2:0]   oq_hdr_ready,
  output wire         oq_ren,
  output wire [5:0]   oq_raddr,
  input  wire [319:0] oq_rdata,
  output reg  [5:0]   oq_rptr_gray0,
  output reg  [4:0]   oq_rptr_gray1,
  output reg  [4:0]   oq_rptr_gray2,

  // ERROR ANSWERS
  input  wire         err_valid,
  input  wire [3:0]   err_peer,
  input  wire [63:0]  err_hdr,
  input  wire [1:0]   err_beats,
  output wire         err_ready,

  // CREDITS, EPOCH AND RECORDS
  input  wire [47:0]  pool_ok,
  output wire         take_valid,
  output wire [3:0]   take_peer,
  output wire [1:0]   take_tc,
  input  wire [1:0]   epoch,
  input  wire         epoch_open,
  output wire         send_req,
  output wire         free_valid,
  output wire [5:0]   free_idx,

  // LINK
  output reg          tx_valid,
  output reg          tx_sof,
  output reg          tx_hdr,
  output reg          tx_poison,
  output reg  [3:0]   tx_peer,
  output reg  [1:0]   tx_tc,
  output reg  [255:0] tx_data
);

  localparam KIND_SRAM = 2'd0;
  localparam KIND_ZERO = 2'd1;
  localparam KIND_HDR  = 2'd2;
  localparam KIND_PAD  = 2'd3;

  // CLASS STATE
  // A request header beat holds one message with data, described by
  // {strobed, last beat}. A response header beat holds up to four, each
  // described by {zero, two beats}.
  reg  [3:0]   cls_peer   [0:2];
  reg  [255:0] next_beat  [0:2];         // header beat being assembled
  reg  [2:0]   next_count [0:2];
  reg  [2:0]   next_reqs  [0:2];
  reg  [1:0]   req_next_valid;
  reg  [4:0]   req_next_desc [0:1];
  reg  [1:0]   req_data_valid;           // message whose header has gone
  reg  [4:0]   req_data_desc [0:1];
  reg  [7:0]   rsp_next_desc;
  reg  [2:0]   rsp_next_count;
  reg  [7:0]   rsp_data_desc;
  reg  [2:0]   rsp_data_count;
  reg  [3:0]   data_beat  [0:2];
  reg  [5:0]   rptr       [0:2];         // region read pointer with wrap bit
  reg  [2:0]   poisoned;

  // FLIT STATE
  reg          flit_open;                // a flit is open in this cycle
  reg          flit_first;
  reg  [1:0]   flit_pos;
  reg  [1:0]   flit_tc;
  reg  [2:0]   flit_cls;                 // flit_tc one-hot
  reg  [3:0]   flit_peer;
  reg  [3:0]   pop_peer;                 // peer whose headers the class takes
  reg  [2:0]   flit_frags;
  reg          flit_had_hdr;
  reg          flit_had_strobe;
  reg          flit_padding;
  reg  [3:0]   flit_wait;
  reg  [1:0]   take_tc_q;                // flit_tc copy for the credit pools
  reg  [3:0]   take_peer_q;

  reg  [5:0]   ack_timer;

  // ISSUE STAGE REGISTERS
  reg          s1_valid;
  reg          s1_sof;
  reg  [1:0]   s1_kind;
  reg          s1_poison;
  reg  [1:0]   s1_cls;
  reg  [3:0]   s1_peer;
  reg          s1_ride;
  reg  [63:0]  s1_ack;
  reg  [1:0]   s1_slot;
  reg          s1_strobe;
  reg          s1_gather;
  reg  [1:0]   s1_index;

  // STROBE GATHER
  reg  [1:0]   gather_index;
  reg          gather_end;               // next index ends the gather
  reg  [63:0]  gathered;                 // strobes of the first two beats

  // ACTIVE CLASS
  wire         active;
  wire [1:0]   act;
  wire [3:0]   act_peer;
  wire [1:0]   pos;
  wire [2:0]   frags;
  wire         had_hdr;
  wire         had_strobe;
  wire         padding;
  wire         req_class;

  assign active = flit_open;
  assign act = flit_tc;
  assign act_peer = flit_peer;
  assign pos = flit_pos;
  assign frags = flit_frags;
  assign had_hdr = flit_had_hdr;
  assign had_strobe = flit_had_strobe;
  assign padding = flit_padding;
  assign req_class = ~flit_cls[1];

  // QUEUE HEADS
  wire [73:0]  head [0:2];
  wire [73:0]  act_head;
  wire [73:0]  ack_head;
  wire         head_live;
  wire         err_here;
  wire         src_ready;
  wire         src_waiting;
  wire [2:0]   head_match;
  wire         err_match;

  assign head[0] = oq_hdr_data[73:0];
  assign head[1] = oq_hdr_data[147:74];
  assign head[2] = oq_hdr_data[221:148];
  assign act_head = head[act];
  assign ack_head = head[1];
  assign head_live = |(flit_cls & oq_hdr_valid) & ~peer_rst;
  assign err_here = flit_cls[1] & err_valid & (err_peer == pop_peer);

  // Per class, then selected one-hot, because the pop decision hangs on it.
  assign head_match[0] = oq_hdr_valid[0] & ~poisoned[0] & (head[0][73:70] == pop_peer) & epoch_open;
  assign head_match[1] = oq_hdr_valid[1] & ~poisoned[1] & (head[1][73:70] == pop_peer);
  assign head_match[2] = oq_hdr_valid[2] & ~poisoned[2] & (head[2][73:70] == pop_peer) & epoch_open;
  assign err_match = flit_cls[1] & err_valid & ~poisoned[1] & (err_peer == pop_peer);
  assign src_ready = err_match | (~peer_rst & (|(flit_cls & head_match)));
  assign src_waiting = head_live | (flit_cls[1] & err_valid);

  // CLASS SUMMARIES
  wire [2:0]   cls_data;
  wire [2:0]   cls_more;                 // another message with data follows
  wire [2:0]   cls_next_data;
  wire [2:0]   head_fits;

  assign cls_data = {req_data_valid[1], rsp_data_count != 3'd0, req_data_valid[0]};
  assign cls_more = {1'b0, rsp_data_count > 3'd1, 1'b0};
  assign cls_next_data = {req_next_valid[1], rsp_next_count != 3'd0, req_next_valid[0]};

  // A request header beat takes one write or atomic.
  assign head_fits[0] = ~cls_next_data[0] | ((head[0][63:61] != 3'd2) & (head[0][63:61] != 3'd3));
  assign head_fits[1] = 1'b1;
  assign head_fits[2] = ~cls_next_data[2] | ((head[2][63:61] != 3'd2) & (head[2][63:61] != 3'd3));

  // BEAT CHOICE
  wire [4:0]   req_desc;
  wire         desc_zero;
  wire         desc_strobed;
  wire [3:0]   desc_last;
  wire [3:0]   beat;
  wire         msg_end;
  wire         has_data;
  wire         has_hdr;
  wire         next_strobed;
  wire         hdr_blocked;
  wire         quota_ok;
  wire         room;
  wire         can_pop;
  wire         can_grow;
  wire         hdr_due;
  wire         strobe_due;
  wire [3:0]   beats_left;
  wire [1:0]   strobe_room;
  wire [1:0]   strobe_last;
  wire         gather;
  wire         issue_strobe;
  wire         issue_data;
  wire         issue_hdr;
  wire         issue_pad;
  wire         issue_gap;
  wire         issue;
  wire         beat_poison;
  wire [5:0]   offset;
  wire [2:0]   act_reqs;

  assign req_desc = flit_cls[2] ? req_data_desc[1] : req_data_desc[0];
  assign desc_zero = ~req_class & rsp_data_desc[1];
  assign desc_strobed = req_class & req_desc[4];
  assign desc_last = req_class ? req_desc[3:0] : {3'd0, rsp_data_desc[0]};
  assign beat = ({4{flit_cls[0]}} & data_beat[0]) | ({4{flit_cls[1]}} & data_beat[1]) | ({4{flit_cls[2]}} & data_beat[2]);
  assign msg_end = beat == desc_last;
  assign has_data = |(flit_cls & cls_data);
  assign has_hdr = |(flit_cls & {next_count[2] != 3'd0, next_count[1] != 3'd0, next_count[0] != 3'd0});
  assign beat_poison = |(flit_cls & poisoned) | peer_rst;
  assign act_reqs = ({3{flit_cls[0]}} & next_reqs[0]) | ({3{flit_cls[1]}} & next_reqs[1]) | ({3{flit_cls[2]}} & next_reqs[2]);

  // A strobe beat at position 3 would have no data beat behind it in its
  // flit, so a header beat with a strobed write is not placed at position 2.
  assign next_strobed = (flit_cls[0] & req_next_valid[0] & req_next_desc[0][4]) | (flit_cls[2] & req_next_valid[1] & req_next_desc[1][4]);
  assign hdr_blocked = next_strobed & (pos == 2'd2);

  // A request flit holds at most four messages, counting any that continue
  // into it, so the receiver never needs more than four header entries for it.
  assign quota_ok = ~req_class | (({1'b0, frags} + {1'b0, act_reqs}) <= 4'd4);

  // A header beat waits while more headers for it are ready, so messages
  // that are queued together share one header beat.
  assign room = ~req_class | (({1'b0, frags} + {1'b0, act_reqs}) < 4'd4);
  assign can_pop = active & (err_match | (~peer_rst & (|(flit_cls & head_match & head_fits)))) &
                   ~(|(flit_cls & {next_count[2][2], next_count[1][2], next_count[0][2]}));
  assign can_grow = can_pop & room;

  // The strobe beat of a flit covers the write's data beats that follow it
  // there. Their entries are read once for the strobe column and again for
  // the data, so nothing wider than 64 bits is held.
  assign strobe_due = has_data & desc_strobed & ~had_strobe;
  assign beats_left = desc_last - beat;
  assign strobe_room = 2'd2 - pos;
  assign strobe_last = (beats_left < {2'd0, strobe_room}) ? beats_left[1:0] : strobe_room;
  assign gather = active & ~padding & strobe_due & ~beat_poison;

  // The end of a gather is registered one index ahead, which holds because
  // the beat, position and descriptor stay put while a strobe beat gathers.
  // The first index ends it when strobe_last is 0, that is msg_end or pos 2.
  assign issue_strobe = active & ~padding & strobe_due &
                        (beat_poison | ((gather_index == 2'd0) ? (msg_end | (pos == 2'd2)) : gather_end));

  assign issue_data = active & ~padding & has_data & ~strobe_due;
  assign hdr_due = active & ~padding & ~has_data & has_hdr & quota_ok & ~hdr_blocked;
  assign issue_hdr = hdr_due & ~can_grow;
  assign issue_pad = active & ~has_data & (padding | (has_hdr & ~quota_ok) | (~has_hdr & src_waiting & ~src_ready) | (~has_hdr & ~src_waiting & (flit_wait == 4'd8)));
  assign issue_gap = active & ~padding & ~has_data & has_hdr & quota_ok & hdr_blocked;
  assign issue = issue_data | issue_hdr | issue_pad | issue_gap | issue_strobe;

  assign offset = rptr[act] + {2'd0, beat} + {4'd0, gather_index};

  assign oq_ren = (issue_data & ~desc_zero & ~beat_poison) | gather;
  assign oq_raddr = (act == 2'd0) ? {1'b0, offset[4:0]} : {1'b1, act[1], offset[3:0]};

  // RIDING WRITE ACK
  wire         ride;
  wire [1:0]   ride_slot;

  assign ride_slot = issue_hdr ? next_count[act][1:0] : 2'd0;
  assign ride = (issue_hdr | issue_pad | issue_gap) & req_class & oq_hdr_valid[1] & ~peer_rst & (ack_head[63:61] == 3'd5) & (ack_head[73:70] == act_peer) & (~issue_hdr | (next_count[act] != 3'd4));

  // ASSEMBLY
  wire         pop;
  wire         pop_err;
  wire         pop_fifo;
  wire [63:0]  pop_hdr;
  wire [2:0]   pop_type;
  wire [3:0]   pop_len;
  wire         pop_req;
  reg          pop_has_data;
  reg  [3:0]   pop_last;
  wire         pop_strobed;
  wire [63:0]  pop_out;

  // This is can_pop & ~issue_hdr, spelled out so that the pop does not wait
  // for issue_hdr.
  assign pop = can_pop & (room | ~hdr_due);
  assign pop_err = pop & err_here;
  assign pop_fifo = pop & ~err_here;
  assign pop_hdr = err_here ? err_hdr : act_head[63:0];
  assign pop_type = pop_hdr[63:61];
  assign pop_len = pop_hdr[51:48];
  assign pop_req = ~err_here & (pop_type != 3'd0) & (pop_type <= 3'd3);
  assign pop_out = pop_req ? {pop_hdr[63:61], epoch, pop_hdr[58:0]} : pop_hdr;
  assign pop_strobed = (pop_type == 3'd2) & pop_hdr[47];

  // Atomic operation code 9 (COMPARE) carries two operand beats.
  always @(*) begin
    pop_has_data = 1'b1;
    pop_last = 4'd0;
    if (err_here) begin
      pop_has_data = err_beats != 2'd0;
      pop_last = {3'd0, err_beats[1]};
    end else if (pop_type == 3'd2) begin
      pop_last = pop_len;
    end else if (pop_type == 3'd3) begin
      pop_last = {3'd0, pop_len == 4'd9};
    end else if (pop_type == 3'd4) begin
      pop_last = {3'd0, pop_len[0]};
    end else if (pop_type != 3'd6) begin
      pop_has_data = 1'b0;
    end
  end

  assign oq_hdr_ready[0] = pop_fifo & flit_cls[0];
  assign oq_hdr_ready[1] = (pop_fifo & flit_cls[1]) | ride;
  assign oq_hdr_ready[2] = pop_fifo & flit_cls[2];
  assign err_ready = pop_err;
  assign send_req = pop_fifo & pop_req;
  assign free_valid = ride | (pop_fifo & flit_cls[1] & (head[1][63:61] >= 3'd4) & (head[1][63:61] <= 3'd6));
  assign free_idx = ack_head[69:64];

  assign take_valid = flit_first;
  assign take_peer = take_peer_q;
  assign take_tc = take_tc_q;

  // CLASS UPDATE
  integer c;

  always @(posedge clk) begin
    for (c = 0; c < 3; c = c + 1) begin
      if (rst) begin
        next_count[c] <= 3'd0;
        next_reqs[c] <= 3'd0;
        data_beat[c] <= 4'd0;
        poisoned[c] <= 1'b0;
      end else begin
        if (peer_rst & (cls_data[c] | (next_count[c] != 3'd0))) begin
          poisoned[c] <= 1'b1;
        end else if (~cls_data[c] & (next_count[c] == 3'd0)) begin
          poisoned[c] <= 1'b0;
        end

        if (issue_hdr & flit_cls[c]) begin
          data_beat[c] <= 4'd0;
          next_count[c] <= 3'd0;
          next_reqs[c] <= 3'd0;
        end else begin
          if (issue_data & flit_cls[c]) begin
            if (msg_end) begin
              data_beat[c] <= 4'd0;
            end else begin
              data_beat[c] <= data_beat[c] + 4'd1;
            end
          end
          if (pop & flit_cls[c]) begin
            next_count[c] <= next_count[c] + 3'd1;
            next_reqs[c] <= next_reqs[c] + {2'd0, pop_req};
          end
        end
      end
    end
  end

  // REQUEST DESCRIPTORS
  integer r;

  always @(posedge clk) begin
    for (r = 0; r < 2; r = r + 1) begin
      if (rst) begin
        req_next_valid[r] <= 1'b0;
        req_data_valid[r] <= 1'b0;
      end else if (issue_hdr & flit_cls[2 * r]) begin
        req_data_valid[r] <= req_next_valid[r];
        req_data_desc[r] <= req_next_desc[r];
        req_next_valid[r] <= 1'b0;
      end else begin
        if (issue_data & msg_end & flit_cls[2 * r]) begin
          req_data_valid[r] <= 1'b0;
        end
        if (pop & pop_has_data & flit_cls[2 * r]) begin
          req_next_valid[r] <= 1'b1;
          req_next_desc[r] <= {pop_strobed, pop_last};
        end
      end
    end
  end

  // RESPONSE DESCRIPTORS
  always @(posedge clk) begin
    if (rst) begin
      rsp_next_count <= 3'd0;
      rsp_data_count <= 3'd0;
    end else if (issue_hdr & flit_cls[1]) begin
      rsp_data_desc <= rsp_next_desc;
      rsp_data_count <= rsp_next_count;
      rsp_next_count <= 3'd0;
    end else begin
      if (issue_data & msg_end & flit_cls[1]) begin
        rsp_data_desc <= {2'd0, rsp_data_desc[7:2]};
        rsp_data_count <= rsp_data_count - 3'd1;
      end
      if (pop & pop_has_data & flit_cls[1]) begin
        case (rsp_next_count[1:0])
          2'd0:    rsp_next_desc[1:0] <= {err_here, pop_last[0]};
          2'd1:    rsp_next_desc[3:2] <= {err_here, pop_last[0]};
          2'd2:    rsp_next_desc[5:4] <= {err_here, pop_last[0]};
          default: rsp_next_desc[7:6] <= {err_here, pop_last[0]};
        endcase
        rsp_next_count <= rsp_next_count + 3'd1;
      end
    end
  end

  // A popped header is written into next_beat a cycle after the pop, to keep
  // the pop off the enables of the wide beat registers. A header beat is
  // issued at the earliest in the cycle after its last pop and copied out in
  // the cycle after that, so the late write is always in time. The fill
  // takes its class from s1_cls, which holds act of the cycle before.
  reg          fill_valid;
  reg  [1:0]   fill_slot;
  reg  [63:0]  fill_hdr;

  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= pop;
    end
    fill_slot <= next_count[act][1:0];
    fill_hdr <= pop_out;
  end

  // The beat just issued is copied out of next_beat in the following cycle,
  // so the slots are cleared then and a new header may take slot 0 at once.
  // Slots are written through constant selects. Yosys turns a part-select
  // write at a variable offset into a read at a negative offset, and the
  // netlist then loses the write in a Verilator simulation.
  always @(posedge clk) begin
    for (c = 0; c < 3; c = c + 1) begin
      if (rst) begin
        next_beat[c] <= 256'd0;
      end else begin
        if (s1_valid & (s1_kind == KIND_HDR) & (s1_cls == c[1:0])) begin
          next_beat[c] <= 256'd0;
        end
        if (fill_valid & (s1_cls == c[1:0])) begin
          case (fill_slot)
            2'd0:    next_beat[c][63:0] <= fill_hdr;
            2'd1:    next_beat[c][127:64] <= fill_hdr;
            2'd2:    next_beat[c][191:128] <= fill_hdr;
            default: next_beat[c][255:192] <= fill_hdr;
          endcase
        end
      end
    end
  end

  always @(posedge clk) begin
    if (flit_open) begin
      cls_peer[flit_tc] <= pop_peer;
    end
  end

  // READ POINTERS
  always @(posedge clk) begin
    for (c = 0; c < 3; c = c + 1) begin
      if (rst | peer_rst) begin
        rptr[c] <= 6'd0;
      end else if (issue_data & flit_cls[c] & msg_end & ~desc_zero & ~poisoned[c]) begin
        rptr[c] <= rptr[c] + {2'd0, desc_last} + 6'd1;
      end
    end
  end

  // An entry is returned to the writer as soon as its data beat has been
  // read, not at the end of its message, so a region can refill while a long
  // write drains and the Gray pointer steps by at most one a cycle. Zero and
  // poisoned beats read nothing and return nothing.
  wire [5:0]   freed0;
  wire [5:0]   freed1;
  wire [5:0]   freed2;

  assign freed0 = rptr[0] + (poisoned[0] ? 6'd0 : {2'd0, data_beat[0]});
  assign freed1 = rptr[1] + ((poisoned[1] | rsp_data_desc[1]) ? 6'd0 : {2'd0, data_beat[1]});
  assign freed2 = rptr[2] + (poisoned[2] ? 6'd0 : {2'd0, data_beat[2]});

  always @(posedge clk) begin
    if (rst | peer_rst) begin
      oq_rptr_gray0 <= 6'd0;
      oq_rptr_gray1 <= 5'd0;
      oq_rptr_gray2 <= 5'd0;
    end else begin
      oq_rptr_gray0 <= freed0 ^ {1'b0, freed0[5:1]};
      oq_rptr_gray1 <= freed1[4:0] ^ {1'b0, freed1[4:1]};
      oq_rptr_gray2 <= freed2[4:0] ^ {1'b0, freed2[4:1]};
    end
  end

  // NEXT FLIT
  // Chosen in the last beat of a flit by round robin over the classes, so
  // the next flit starts in the following cycle. The class of the current
  // flit comes last, so only its own work is decided late.
  reg  [2:0]   held;                     // class has work under way
  reg  [2:0]   held_ok;
  reg  [2:0]   head_ok;
  reg  [3:0]   head_peer [0:2];
  reg  [2:0]   cand;
  reg  [3:0]   cand_peer [0:2];
  reg  [15:0]  pool_cls  [0:2];
  integer      p;

  always @(*) begin
    for (c = 0; c < 3; c = c + 1) begin
      for (p = 0; p < 16; p = p + 1) begin
        pool_cls[c][p] = pool_ok[3 * p + c];
      end
      held[c] = cls_data[c] | (next_count[c] != 3'd0);
      held_ok[c] = pool_cls[c][cls_peer[c]];
      if (c == 1) begin
        head_peer[c] = err_valid ? err_peer : head[1][73:70];
        head_ok[c] = err_valid | (oq_hdr_valid[1] & ~peer_rst & ~poisoned[1] & ((head[1][63:61] != 3'd5) | (ack_timer == 6'd32)));
      end else begin
        head_peer[c] = head[c][73:70];
        head_ok[c] = oq_hdr_valid[c] & ~peer_rst & ~poisoned[c] & epoch_open;
      end
      head_ok[c] = head_ok[c] & pool_cls[c][head_peer[c]];
      cand[c] = held[c] ? held_ok[c] : head_ok[c];
      cand_peer[c] = held[c] ? cls_peer[c] : head_peer[c];
    end
  end

  // Work left in the current class once this cycle's beat has gone, so the
  // next flit is not opened for a class that has just run dry. In the else
  // branch pop equals can_pop.
  wire         data_stays;
  wire         act_held;
  wire         act_ok;
  wire [3:0]   act_head_peer;
  wire [2:0]   act_pool;
  wire [1:0]   first_tc;
  wire [1:0]   second_tc;
  wire [2:0]   first_cls;
  wire [2:0]   second_cls;
  wire         first_ok;
  wire         second_ok;
  wire [3:0]   first_peer;
  wire [3:0]   second_peer;
  wire         found;
  wire [1:0]   found_tc;
  wire [2:0]   found_cls;
  wire [3:0]   found_peer;

  assign data_stays = (issue_data & msg_end) ? |(flit_cls & cls_more) : has_data;
  assign act_held = issue_hdr ? |(flit_cls & cls_next_data) : (data_stays | has_hdr | can_pop);
  assign act_head_peer = ({4{flit_cls[0]}} & head_peer[0]) | ({4{flit_cls[1]}} & head_peer[1]) | ({4{flit_cls[2]}} & head_peer[2]);
  assign act_pool = {pool_cls[2][pop_peer], pool_cls[1][pop_peer], pool_cls[0][pop_peer]};
  assign act_ok = act_held ? |(flit_cls & act_pool) : |(flit_cls & head_ok);

  // Round robin in one-hot form
  assign first_tc = (act == 2'd2) ? 2'd0 : act + 2'd1;
  assign second_tc = (act == 2'd0) ? 2'd2 : act - 2'd1;
  assign first_cls = {flit_cls[1], flit_cls[0], flit_cls[2]};
  assign second_cls = {flit_cls[0], flit_cls[2], flit_cls[1]};
  assign first_ok = |(first_cls & cand);
  assign second_ok = |(second_cls & cand);
  assign first_peer = ({4{first_cls[0]}} & cand_peer[0]) | ({4{first_cls[1]}} & cand_peer[1]) | ({4{first_cls[2]}} & cand_peer[2]);
  assign second_peer = ({4{second_cls[0]}} & cand_peer[0]) | ({4{second_cls[1]}} & cand_peer[1]) | ({4{second_cls[2]}} & cand_peer[2]);

  assign found = first_ok | second_ok | act_ok;
  assign found_tc = first_ok ? first_tc : (second_ok ? second_tc : act);
  assign found_cls = first_ok ? first_cls : (second_ok ? second_cls : flit_cls);
  assign found_peer = first_ok ? first_peer : (second_ok ? second_peer : (act_held ? pop_peer : act_head_peer));

  // FLIT
  wire         flit_on;

  assign flit_on = active & (~issue | (pos != 2'd3));

  // HEADERS FOR THE NEXT PEER
  // Once a flit can carry nothing more for its own peer, the class takes
  // the headers of the peer at its queue head in the flit's last beats, so
  // that the next flit starts with its header beat. The flit then pads to
  // its end or ends with the class's last data beat at position 3. The
  // choice is made a cycle ahead in pop_peer to keep the pop compare on
  // flops.
  wire         dry_after;
  wire         other_head;
  wire         retarget;

  assign dry_after = issue_data & ~(|(flit_cls & cls_more)) & (msg_end | ((pos == 2'd2) & (beats_left == 4'd1)));
  assign other_head = |(flit_cls & head_ok) & (act_head_peer != act_peer);
  assign retarget = (issue_pad | dry_after) & ~has_hdr & ~can_pop & other_head;

  // The pools get their own copy of the class and peer, loaded every cycle
  // and valid with take_valid, to keep them off the fanout of flit_tc.
  always @(posedge clk) begin
    take_tc_q <= found_tc;
    take_peer_q <= found_peer;
  end

  always @(posedge clk) begin
    if (rst) begin
      flit_open <= 1'b0;
      flit_first <= 1'b0;
      flit_pos <= 2'd0;
      flit_tc <= 2'd0;
      flit_cls <= 3'b001;
      flit_peer <= 4'd0;
      pop_peer <= 4'd0;
      flit_frags <= 3'd0;
      flit_had_hdr <= 1'b0;
      flit_had_strobe <= 1'b0;
      flit_padding <= 1'b0;
      flit_wait <= 4'd0;
    end else if (flit_on) begin
      flit_first <= 1'b0;
      if (issue) begin
        flit_pos <= pos + 2'd1;
        flit_wait <= 4'd0;
      end else begin
        flit_wait <= flit_wait + 4'd1;
      end
      if (((issue_data & ~desc_strobed) | issue_strobe) & ~had_hdr & ((pos == 2'd0) | (beat == 4'd0))) begin
        flit_frags <= frags + 3'd1;
      end else if (issue_hdr) begin
        flit_frags <= frags + act_reqs;
      end
      flit_had_hdr <= had_hdr | issue_hdr;
      flit_had_strobe <= had_strobe | issue_strobe;
      flit_padding <= padding | issue_pad | (retarget & msg_end);
      if (retarget) begin
        pop_peer <= act_head_peer;
      end
    end else begin
      flit_open <= found;
      flit_first <= found;
      flit_pos <= 2'd0;
      flit_frags <= 3'd0;
      flit_had_hdr <= 1'b0;
      flit_had_strobe <= 1'b0;
      flit_padding <= 1'b0;
      flit_wait <= 4'd0;

      // The class is loaded without waiting for found, because found_tc and
      // found_cls keep the current class when nothing is found.
      flit_tc <= found_tc;
      flit_cls <= found_cls;
      if (found) begin
        flit_peer <= found_peer;
        pop_peer <= found_peer;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ack_timer <= 6'd0;
    end else if (~oq_hdr_valid[1] | (ack_head[63:61] != 3'd5) | oq_hdr_ready[1]) begin
      ack_timer <= 6'd0;
    end else if (ack_timer != 6'd32) begin
      ack_timer <= ack_timer + 6'd1;
    end
  end

  // ISSUE REGISTER
  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
    s1_sof <= pos == 2'd0;
    s1_cls <= act;
    s1_peer <= act_peer;
    s1_ride <= ride;
    s1_ack <= ack_head[63:0];
    s1_slot <= ride_slot;
    s1_strobe <= issue_strobe & ~beat_poison;
    s1_gather <= gather & ~issue_strobe;
    s1_index <= gather_index;
    if (issue_strobe) begin
      s1_kind <= KIND_ZERO;
      s1_poison <= 1'b0;
    end else if (issue_data) begin
      s1_kind <= (desc_zero | beat_poison) ? KIND_ZERO : KIND_SRAM;
      s1_poison <= ~desc_zero & beat_poison;
    end else begin
      s1_kind <= issue_hdr ? KIND_HDR : KIND_PAD;
      s1_poison <= 1'b0;
    end
  end

  // STROBE GATHER
  always @(posedge clk) begin
    if (rst | issue_strobe) begin
      gather_index <= 2'd0;
    end else if (gather) begin
      gather_index <= gather_index + 2'd1;
    end
    gather_end <= (gather_index + 2'd1) == strobe_last;
  end

  always @(posedge clk) begin
    if (s1_gather & ~s1_index[0]) begin
      gathered[31:0] <= oq_rdata[287:256];
    end
    if (s1_gather & s1_index[0]) begin
      gathered[63:32] <= oq_rdata[287:256];
    end
  end

  // OUTPUT REGISTER
  wire [255:0] ride_beat;
  reg  [95:0]  strobe_beat;

  assign ride_beat = s1_ride ? ({192'd0, s1_ack} << {s1_slot, 6'd0}) : 256'd0;

  always @(*) begin
    case (s1_index)
      2'd0:    strobe_beat = {64'd0, oq_rdata[287:256]};
      2'd1:    strobe_beat = {32'd0, oq_rdata[287:256], gathered[31:0]};
      default: strobe_beat = {oq_rdata[287:256], gathered};
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= s1_valid;
    end
    tx_sof <= s1_sof;
    tx_hdr <= s1_kind[1];
    tx_peer <= s1_peer;
    tx_tc <= s1_cls;
    tx_poison <= s1_poison | ((s1_kind == KIND_SRAM) & oq_rdata[288]);
    if (s1_strobe) begin
      tx_data <= {160'd0, strobe_beat};
    end else begin
      case (s1_kind)
        KIND_SRAM: tx_data <= oq_rdata[255:0];
        KIND_HDR:  tx_data <= next_beat[s1_cls] | ride_beat;
        KIND_PAD:  tx_data <= ride_beat;
        default:   tx_data <= 256'd0;
      endcase
    end
  end

endmodule
