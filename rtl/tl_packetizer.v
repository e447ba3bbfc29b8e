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
  reg          flit_open;
  reg  [1:0]   flit_pos;
  reg  [1:0]   flit_tc;
  reg  [3:0]   flit_peer;
  reg  [2:0]   flit_frags;
  reg          flit_had_hdr;
  reg          flit_had_strobe;
  reg          flit_padding;
  reg  [3:0]   flit_wait;

  reg          pick_valid;
  reg  [1:0]   pick_tc;
  reg  [3:0]   pick_peer;
  reg  [1:0]   last_tc;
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
  reg  [63:0]  gathered;                 // strobes of the first two beats

  // ACTIVE CLASS
  wire         opening;
  wire         active;
  wire [1:0]   act;
  wire [3:0]   act_peer;
  wire [1:0]   pos;
  wire [2:0]   frags;
  wire         had_hdr;
  wire         had_strobe;
  wire         padding;
  wire         req_class;

  assign opening = ~flit_open & pick_valid;
  assign active = flit_open | opening;
  assign act = flit_open ? flit_tc : pick_tc;
  assign act_peer = flit_open ? flit_peer : pick_peer;
  assign pos = flit_open ? flit_pos : 2'd0;
  assign frags = flit_open ? flit_frags : 3'd0;
  assign had_hdr = flit_open & flit_had_hdr;
  assign had_strobe = flit_open & flit_had_strobe;
  assign padding = flit_open & flit_padding;
  assign req_class = act != 2'd1;

  // QUEUE HEADS
  wire [73:0]  head [0:2];
  wire [73:0]  act_head;
  wire [73:0]  ack_head;
  wire         head_live;
  wire         err_here;
  wire         src_ready;
  wire         src_waiting;

  assign head[0] = oq_hdr_data[73:0];
  assign head[1] = oq_hdr_data[147:74];
  assign head[2] = oq_hdr_data[221:148];
  assign act_head = head[act];
  assign ack_head = head[1];
  assign head_live = oq_hdr_valid[act] & ~peer_rst;
  assign err_here = (act == 2'd1) & err_valid & (err_peer == act_peer);

  assign src_ready = ~poisoned[act] & (err_here | (head_live & (act_head[73:70] == act_peer) & (~req_class | epoch_open)));
  assign src_waiting = head_live | ((act == 2'd1) & err_valid);

  // CLASS SUMMARIES
  wire [2:0]   cls_data;
  wire [2:0]   cls_more;                 // another message with data follows
  wire [2:0]   cls_next_data;
  wire         fits;

  assign cls_data = {req_data_valid[1], rsp_data_count != 3'd0, req_data_valid[0]};
  assign cls_more = {1'b0, rsp_data_count > 3'd1, 1'b0};
  assign cls_next_data = {req_next_valid[1], rsp_next_count != 3'd0, req_next_valid[0]};

  // A request header beat takes one write or atomic.
  assign fits = ~req_class | ~cls_next_data[act] | ((act_head[63:61] != 3'd2) & (act_head[63:61] != 3'd3));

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
  wire         can_grow;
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

  assign req_desc = req_data_desc[act[1]];
  assign desc_zero = ~req_class & rsp_data_desc[1];
  assign desc_strobed = req_class & req_desc[4];
  assign desc_last = req_class ? req_desc[3:0] : {3'd0, rsp_data_desc[0]};
  assign beat = data_beat[act];
  assign msg_end = beat == desc_last;
  assign has_data = cls_data[act];
  assign has_hdr = next_count[act] != 3'd0;
  assign beat_poison = poisoned[act] | peer_rst;

  // A strobe beat at position 3 would have no data beat behind it in its
  // flit, so a header beat with a strobed write is not placed at position 2.
  assign next_strobed = req_class & req_next_valid[act[1]] & req_next_desc[act[1]][4];
  assign hdr_blocked = next_strobed & (pos == 2'd2);

  // A request flit holds at most four messages, counting any that continue
  // into it, so the receiver never needs more than four header entries for it.
  assign quota_ok = ~req_class | (({1'b0, frags} + {1'b0, next_reqs[act]}) <= 4'd4);

  // A header beat waits while more headers for it are ready, so messages
  // that are queued together share one header beat.
  assign can_grow = src_ready & fits & (next_count[act] != 3'd4) & (~req_class | (({1'b0, frags} + {1'b0, next_reqs[act]}) < 4'd4));

  // The strobe beat of a flit covers the write's data beats that follow it
  // there. Their entries are read once for the strobe column and again for
  // the data, so nothing wider than 64 bits is held.
  assign strobe_due = has_data & desc_strobed & ~had_strobe;
  assign beats_left = desc_last - beat;
  assign strobe_room = 2'd2 - pos;
  assign strobe_last = (beats_left < {2'd0, strobe_room}) ? beats_left[1:0] : strobe_room;
  assign gather = active & ~padding & strobe_due & ~beat_poison;
  assign issue_strobe = active & ~padding & strobe_due & (beat_poison | (gather_index == strobe_last));

  assign issue_data = active & ~padding & has_data & ~strobe_due;
  assign issue_hdr = active & ~padding & ~has_data & has_hdr & quota_ok & ~can_grow & ~hdr_blocked;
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
  assign pop = active & src_ready & fits & (next_count[act] != 3'd4) & ~issue_hdr;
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

  assign oq_hdr_ready[0] = pop_fifo & (act == 2'd0);
  assign oq_hdr_ready[1] = (pop_fifo & (act == 2'd1)) | ride;
  assign oq_hdr_ready[2] = pop_fifo & (act == 2'd2);
  assign err_ready = pop_err;
  assign send_req = pop_fifo & pop_req;
  assign free_valid = ride | (pop_fifo & (act == 2'd1) & (pop_type >= 3'd4) & (pop_type <= 3'd6));
  assign free_idx = ack_head[69:64];

  assign take_valid = opening;
  assign take_peer = pick_peer;
  assign take_tc = pick_tc;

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

        if (issue_hdr & (act == c[1:0])) begin
          data_beat[c] <= 4'd0;
          next_count[c] <= 3'd0;
          next_reqs[c] <= 3'd0;
        end else begin
          if (issue_data & (act == c[1:0])) begin
            if (msg_end) begin
              data_beat[c] <= 4'd0;
            end else begin
              data_beat[c] <= data_beat[c] + 4'd1;
            end
          end
          if (pop & (act == c[1:0])) begin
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
      end else if (issue_hdr & (act == {r[0], 1'b0})) begin
        req_data_valid[r] <= req_next_valid[r];
        req_data_desc[r] <= req_next_desc[r];
        req_next_valid[r] <= 1'b0;
      end else begin
        if (issue_data & msg_end & (act == {r[0], 1'b0})) begin
          req_data_valid[r] <= 1'b0;
        end
        if (pop & pop_has_data & (act == {r[0], 1'b0})) begin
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
    end else if (issue_hdr & (act == 2'd1)) begin
      rsp_data_desc <= rsp_next_desc;
      rsp_data_count <= rsp_next_count;
      rsp_next_count <= 3'd0;
    end else begin
      if (issue_data & msg_end & (act == 2'd1)) begin
        rsp_data_desc <= {2'd0, rsp_data_desc[7:2]};
        rsp_data_count <= rsp_data_count - 3'd1;
      end
      if (pop & pop_has_data & (act == 2'd1)) begin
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

  // The beat just issued is copied out of next_beat in the following cycle,
  // so the slots are cleared then and a new header may take slot 0 at once.
  // Slots are written through constant selects. Yosys turns a part-select
  // write at a variable offset into a read at a negative offset, and the
  // netlist then loses the write in a Verilator simulation.
  always @(posedge clk) begin
    for (c = 0; c < 3; c = c + 1) begin
      if (rst) begin
        next_beat[c] <= 256'd0;
      end else if (s1_valid & (s1_kind == KIND_HDR) & (s1_cls == c[1:0])) begin
        next_beat[c] <= (pop & (act == c[1:0])) ? {192'd0, pop_out} : 256'd0;
      end else if (pop & (act == c[1:0])) begin
        case (next_count[c][1:0])
          2'd0:    next_beat[c][63:0] <= pop_out;
          2'd1:    next_beat[c][127:64] <= pop_out;
          2'd2:    next_beat[c][191:128] <= pop_out;
          default: next_beat[c][255:192] <= pop_out;
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (opening) begin
      cls_peer[pick_tc] <= pick_peer;
    end
  end

  // READ POINTERS
  always @(posedge clk) begin
    for (c = 0; c < 3; c = c + 1) begin
      if (rst | peer_rst) begin
        rptr[c] <= 6'd0;
      end else if (issue_data & (act == c[1:0]) & msg_end & ~desc_zero & ~poisoned[c]) begin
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

  // FLIT
  always @(posedge clk) begin
    if (rst) begin
      flit_open <= 1'b0;
      flit_pos <= 2'd0;
      flit_tc <= 2'd0;
      flit_peer <= 4'd0;
      flit_frags <= 3'd0;
      flit_had_hdr <= 1'b0;
      flit_had_strobe <= 1'b0;
      flit_padding <= 1'b0;
      flit_wait <= 4'd0;
      last_tc <= 2'd0;
    end else begin
      if (opening) begin
        flit_tc <= pick_tc;
        flit_peer <= pick_peer;
        last_tc <= pick_tc;
      end
      if (issue) begin
        flit_open <= pos != 2'd3;
        flit_pos <= pos + 2'd1;
        flit_wait <= 4'd0;
      end else begin
        flit_open <= active;
        flit_pos <= pos;
        if (active) begin
          flit_wait <= flit_wait + 4'd1;
        end
      end
      if (((issue_data & ~desc_strobed) | issue_strobe) & ~had_hdr & ((pos == 2'd0) | (beat == 4'd0))) begin
        flit_frags <= frags + 3'd1;
      end else if (issue_hdr) begin
        flit_frags <= frags + next_reqs[act];
      end else begin
        flit_frags <= frags;
      end
      flit_had_hdr <= had_hdr | issue_hdr;
      flit_had_strobe <= had_strobe | issue_strobe;
      flit_padding <= padding | issue_pad;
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

  // NEXT FLIT
  // Chosen a cycle ahead by round robin over the classes, so a flit can start
  // in the cycle after the previous one ends.
  reg [2:0] cand;
  reg [2:0] committed;
  reg [3:0] cand_peer [0:2];
  reg [1:0] order;
  reg       found;
  reg [1:0] found_tc;
  reg [3:0] found_peer;
  reg [5:0] pool;
  integer   n;

  // Work left in a class once this cycle's beat has gone, so the next flit
  // is not opened for a class that has just run dry.
  always @(*) begin
    for (c = 0; c < 3; c = c + 1) begin
      if (active & (act == c[1:0]) & issue_hdr) begin
        committed[c] = cls_next_data[c];
      end else if (active & (act == c[1:0]) & issue_data & msg_end) begin
        committed[c] = cls_more[c] | (next_count[c] != 3'd0) | pop;
      end else begin
        committed[c] = cls_data[c] | (next_count[c] != 3'd0) | (pop & (act == c[1:0]));
      end
    end
  end

  always @(*) begin
    for (c = 0; c < 3; c = c + 1) begin
      if (committed[c]) begin
        cand_peer[c] = (active & (act == c[1:0])) ? act_peer : cls_peer[c];
        cand[c] = 1'b1;
      end else if (c == 1) begin
        cand_peer[c] = err_valid ? err_peer : head[1][73:70];
        cand[c] = err_valid | (oq_hdr_valid[1] & ~peer_rst & ~poisoned[1] & ((head[1][63:61] != 3'd5) | (ack_timer == 6'd32)));
      end else begin
        cand_peer[c] = head[c][73:70];
        cand[c] = oq_hdr_valid[c] & ~peer_rst & ~poisoned[c] & epoch_open;
      end
      pool = {cand_peer[c], 1'b0} + {1'b0, cand_peer[c]} + c[5:0];
      cand[c] = cand[c] & pool_ok[pool];
    end
    found = 1'b0;
    found_tc = 2'd0;
    found_peer = 4'd0;
    for (n = 2; n >= 0; n = n - 1) begin
      order = (last_tc == 2'd2) ? n[1:0] : ((last_tc == 2'd1) ? ((n == 2) ? 2'd1 : ((n == 1) ? 2'd0 : 2'd2)) : ((n == 2) ? 2'd0 : ((n == 1) ? 2'd2 : 2'd1)));
      if (cand[order]) begin
        found = 1'b1;
        found_tc = order;
        found_peer = cand_peer[order];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_tc <= 2'd0;
      pick_peer <= 4'd0;
    end else begin
      pick_valid <= found & ~(flit_open & ~(issue & (pos == 2'd3)));
      pick_tc <= found_tc;
      pick_peer <= found_peer;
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
