// Records of accepted peer requests, error answers after a fabric reset, and inbound credit returns.
module tl_req_record (
  input  wire        clk,
  input  wire        rst,
  input  wire        peer_rst,
  input  wire        peer_rst_d,           // peer_rst a cycle later, set by rst

  // ALLOCATION FROM THE PARSER
  input  wire        alloc_valid,
  input  wire [3:0]  alloc_peer,
  input  wire [1:0]  alloc_type,           // 1 read, 2 write, 3 atomic
  input  wire [6:0]  alloc_id,
  input  wire [1:0]  alloc_epoch,
  input  wire        alloc_len,            // read of two beats
  input  wire        alloc_answer,         // answer with an error at once
  output reg         alloc_ok,
  output reg  [5:0]  alloc_idx,

  // RESPONSE SENT
  input  wire        free_valid,
  input  wire [5:0]  free_idx,

  // ERROR ANSWERS TO THE PACKETIZER
  output wire        err_valid,
  output reg  [3:0]  err_peer,
  output reg  [63:0] err_hdr,
  output reg  [1:0]  err_beats,
  input  wire        err_ready,

  // INBOUND CREDITS
  input  wire        tc1_flit,             // a TC1 flit arrived
  input  wire [3:0]  tc1_peer,
  input  wire        flit_valid,           // a TC0 or TC2 flit arrived
  input  wire        flit_sel,             // 0 TC0, 1 TC2
  input  wire [3:0]  flit_peer,
  input  wire        done_valid,           // its last beat has been parsed
  input  wire        done_sel,
  input  wire [5:0]  data_used0,           // inbound data entries in use
  input  wire [5:0]  data_used1,
  input  wire [5:0]  hdr_used0,            // inbound header entries in use
  input  wire [5:0]  hdr_used1,
  input  wire [3:0]  staged0,              // headers waiting for the header FIFO
  input  wire [1:0]  staged1,
  input  wire [15:0] swap_open,            // by peer, a compare-and-swap waits for its next TC2 flit
  output reg         credit_valid,
  output reg  [3:0]  credit_peer,
  output reg  [1:0]  credit_tc,
  output wire        credit_err            // a flit arrived beyond the credits given
);

  // RECORD TABLE
  reg  [63:0] rec_valid;
  reg  [63:0] rec_answer;
  reg  [3:0]  rec_peer  [0:63];
  reg  [1:0]  rec_type  [0:63];
  reg  [6:0]  rec_id    [0:63];
  reg  [1:0]  rec_epoch [0:63];
  reg  [63:0] rec_len;
  reg  [6:0]  used;
  reg         alloc_d;                     // an allocation not yet in used
  reg  [1:0]  release_d;                   // releases not yet in used

  reg  [63:0] valid_base;
  reg  [63:0] answer_base;
  reg  [63:0] valid_next;
  reg  [63:0] answer_next;
  reg         free_q;
  reg  [5:0]  free_idx_q;
  reg  [5:0]  free_pick;
  reg         free_any;
  reg  [5:0]  answer_pick;
  reg         answer_any;
  reg  [5:0]  answer_idx;
  reg         answer_ok;
  wire        do_alloc;
  wire        do_load;
  wire        answer_live;
  integer     r;

  // A sent response frees its record a cycle later. An error answer is not
  // loaded for a record whose response left in the last cycle, and one
  // loaded in the cycle in which its response left is withdrawn before it
  // can be taken, so the packetizer's free stays out of the load.
  reg         err_held;
  reg         err_fresh;                   // loaded in the last cycle
  reg  [5:0]  err_idx;
  wire        err_cancel;

  assign do_alloc = alloc_valid & alloc_ok;
  assign answer_live = answer_ok & rec_valid[answer_idx] & ~(free_q & (free_idx_q == answer_idx));
  assign do_load = answer_live & ~err_held;
  assign err_cancel = err_fresh & free_q & (free_idx_q == err_idx);
  assign err_valid = err_held & ~err_cancel;

  always @(posedge clk) begin
    if (rst) begin
      free_q <= 1'b0;
    end else begin
      free_q <= free_valid;
    end
    free_idx_q <= free_idx;
  end

  always @(*) begin
    valid_base = rec_valid;
    answer_base = rec_answer;
    if (peer_rst & ~peer_rst_d) begin
      answer_base = answer_base | rec_valid;
    end
    if (free_q) begin
      valid_base[free_idx_q] = 1'b0;
      answer_base[free_idx_q] = 1'b0;
    end
    valid_next = valid_base;
    answer_next = answer_base;
    if (do_alloc) begin
      valid_next[alloc_idx] = 1'b1;
      answer_next[alloc_idx] = alloc_answer;
    end
    if (do_load) begin
      valid_next[answer_idx] = 1'b0;
      answer_next[answer_idx] = 1'b0;
    end
  end

  // Lowest free entry and lowest entry to answer, found one cycle ahead from
  // the registered table only. The entry offered now is left out of both
  // picks, whether or not it is taken, so the parser's allocation and the
  // answer load stay out of this path. An entry being answered or freed in
  // this cycle still counts as used, and one freed may be offered for an
  // answer once more, which the load refuses because it is no longer valid.
  always @(*) begin
    free_pick = 6'd0;
    free_any = 1'b0;
    answer_pick = 6'd0;
    answer_any = 1'b0;
    for (r = 63; r >= 0; r = r - 1) begin
      if (~rec_valid[r] & ~(alloc_ok & (alloc_idx == r[5:0]))) begin
        free_pick = r[5:0];
        free_any = 1'b1;
      end
      if ((rec_answer[r] | (peer_rst & ~peer_rst_d & rec_valid[r])) & ~(answer_ok & (answer_idx == r[5:0]))) begin
        answer_pick = r[5:0];
        answer_any = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rec_valid <= 64'd0;
      rec_answer <= 64'd0;
      alloc_ok <= 1'b0;
      alloc_idx <= 6'd0;
      answer_ok <= 1'b0;
      answer_idx <= 6'd0;
      used <= 7'd0;
      alloc_d <= 1'b0;
      release_d <= 2'd0;
    end else begin
      rec_valid <= valid_next;
      rec_answer <= answer_next;
      alloc_ok <= free_any;
      alloc_idx <= free_pick;
      answer_ok <= answer_any;
      answer_idx <= answer_pick;
      alloc_d <= do_alloc;
      release_d <= {1'b0, do_load} + {1'b0, free_q & rec_valid[free_idx_q]};
      used <= used + {6'd0, alloc_d} - {5'd0, release_d};
    end
  end

  always @(posedge clk) begin
    if (do_alloc) begin
      rec_peer[alloc_idx] <= alloc_peer;
      rec_type[alloc_idx] <= alloc_type;
      rec_id[alloc_idx] <= alloc_id;
      rec_epoch[alloc_idx] <= alloc_epoch;
      rec_len[alloc_idx] <= alloc_len;
    end
  end

  // ERROR ANSWER
  // Read response with zero beats, write ack or atomic response, all SLVERR.
  always @(posedge clk) begin
    if (rst) begin
      err_fresh <= 1'b0;
    end else begin
      err_fresh <= do_load;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      err_held <= 1'b0;
    end else if (do_load) begin
      err_held <= 1'b1;
    end else if (err_ready | err_cancel) begin
      err_held <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (do_load) begin
      err_idx <= answer_idx;
      err_peer <= rec_peer[answer_idx];
      err_hdr <= {rec_type[answer_idx] + 3'd3, rec_epoch[answer_idx], rec_id[answer_idx],
                  3'd0, rec_len[answer_idx] & (rec_type[answer_idx] == 2'd1), 2'b10, 46'd0};
      if (rec_type[answer_idx] == 2'd1) begin
        err_beats <= {rec_len[answer_idx], ~rec_len[answer_idx]};
      end else if (rec_type[answer_idx] == 2'd3) begin
        err_beats <= 2'd1;
      end else begin
        err_beats <= 2'd0;
      end
    end
  end

  // INBOUND CREDITS
  // The record count takes its events a cycle late to keep the parser and
  // packetizer paths short. An allocation is counted at once through
  // alloc_d, and a late release only holds a credit back for a cycle.
  // The peers' limits are not known here, so they are taken to hold eight
  // credits in each of TC0 and TC2 between them. Each credit held by a peer,
  // and each flit still being parsed, stands for what one flit can take:
  // four data entries, five header entries in TC0 and four in TC2, and the
  // records of the requests that it completes. A staged request takes its
  // record only when it leaves the staging, so the staging counts as taken.
  // A TC0 flit completes at most four requests and the first fragment of a
  // write whose header ended the peer's previous flit, so five records, and
  // a TC2 flit at most two atomics. Eight flits of each class take 56 of the
  // 64 records, which leaves one for the open write of each of the eight
  // peers that can hold TC0 credits.
  // A compare-and-swap whose first operand ends a flit holds both of its
  // entries until the peer's next flit, which then takes at most two more.
  // The credit of a peer that owes such an operand is therefore returned
  // against two entries fewer, or the peer could never send it.
  // A TC0 credit also waits until the staging has drained to one entry,
  // because a flit of five headers leaves one more behind at the FIFO's rate
  // of one a cycle, and eight such flits then fill the staging.
  reg  [3:0] out0;
  reg  [3:0] out1;
  reg  [2:0] parsing0;
  reg  [2:0] parsing1;
  reg  [2:0] done_delay;
  reg  [2:0] done_sel_delay;
  reg        ok0;
  reg        ok1;
  reg        turn;
  wire       done_now;
  wire       done_sel_now;
  wire       pend_valid0;
  wire       pend_valid1;
  wire       pend_valid_tc1;
  wire [3:0] pend_peer0;
  wire [3:0] pend_peer1;
  wire [3:0] pend_peer_tc1;
  wire       give_tc1;
  wire       give0;
  wire       give1;
  wire       arrive0;
  wire       arrive1;
  reg  [3:0] out0_next;
  reg  [3:0] out1_next;
  reg  [2:0] parsing0_next;
  reg  [2:0] parsing1_next;
  reg  [4:0] sum0;
  reg  [4:0] sum1;
  reg  [7:0] claim0;
  reg  [7:0] claim1;
  reg  [7:0] claim_hdr0;
  reg  [4:0] held0;
  reg  [4:0] held1;
  reg  [7:0] claim_rec;
  reg  [7:0] hdr_free0;
  reg  [7:0] hdr_free1;
  reg  [7:0] data_free1;
  reg  [8:0] rec_free;                    // negative when staged fragments hold records already
  reg  [8:0] rec_room0;
  reg  [8:0] rec_room1;
  wire       swap_head;

  assign arrive0 = flit_valid & ~flit_sel;
  assign arrive1 = flit_valid & flit_sel;
  assign credit_err = (arrive0 & (out0 == 4'd0)) | (arrive1 & (out1 == 4'd0));

  // The parser's last write reaches the entry counts two cycles after its
  // last beat, so the reservation is released a little later.
  assign done_now = done_delay[2];
  assign done_sel_now = done_sel_delay[2];

  always @(posedge clk) begin
    if (rst) begin
      done_delay <= 3'd0;
    end else begin
      done_delay <= {done_delay[1:0], done_valid};
    end
    done_sel_delay <= {done_sel_delay[1:0], done_sel};
  end

  tl_peer_fifo u_pend0 (
    .clk       (clk),
    .rst       (rst),
    .push      (arrive0),
    .push_peer (flit_peer),
    .pop       (give0),
    .valid     (pend_valid0),
    .peer      (pend_peer0)
  );

  tl_peer_fifo u_pend1 (
    .clk       (clk),
    .rst       (rst),
    .push      (arrive1),
    .push_peer (flit_peer),
    .pop       (give1),
    .valid     (pend_valid1),
    .peer      (pend_peer1)
  );

  tl_peer_fifo u_pend_tc1 (
    .clk       (clk),
    .rst       (rst),
    .push      (tc1_flit),
    .push_peer (tc1_peer),
    .pop       (give_tc1),
    .valid     (pend_valid_tc1),
    .peer      (pend_peer_tc1)
  );

  assign give_tc1 = pend_valid_tc1;
  assign give0 = ~give_tc1 & pend_valid0 & ok0 & (~turn | ~(pend_valid1 & ok1));
  assign give1 = ~give_tc1 & pend_valid1 & ok1 & (turn | ~(pend_valid0 & ok0));

  always @(*) begin
    out0_next = out0 + {3'd0, give0} - {3'd0, arrive0 & (out0 != 4'd0)};
    out1_next = out1 + {3'd0, give1} - {3'd0, arrive1 & (out1 != 4'd0)};
    parsing0_next = parsing0 + {2'd0, arrive0} - {2'd0, done_now & ~done_sel_now & (parsing0 != 3'd0)};
    parsing1_next = parsing1 + {2'd0, arrive1} - {2'd0, done_now & done_sel_now & (parsing1 != 3'd0)};
    held0 = {1'b0, out0_next} + {2'd0, parsing0_next};
    held1 = {1'b0, out1_next} + {2'd0, parsing1_next};
    sum0 = held0 + 5'd1;
    sum1 = held1 + 5'd1;
    claim0 = {1'b0, sum0, 2'b00};
    claim1 = {1'b0, sum1, 2'b00};
    claim_hdr0 = {3'd0, sum0} + {1'b0, sum0, 2'b00};
    claim_rec = {1'b0, held0, 2'b00} + {3'd0, held0} + {2'd0, held1, 1'b0};
    data_free1 = 8'd32 - {2'd0, data_used1};
    rec_free = 9'd64 - {2'd0, used} - {8'd0, alloc_d} - {5'd0, staged0} - {7'd0, staged1};
    rec_room0 = rec_free - 9'd5;
    rec_room1 = rec_free - 9'd2;
    hdr_free0 = 8'd44 - {2'd0, hdr_used0} - {4'd0, staged0};
    hdr_free1 = 8'd34 - {2'd0, hdr_used1} - {6'd0, staged1};
  end

  // The head flit's peer stays the same into the next cycle unless its
  // credit goes now.
  assign swap_head = pend_valid1 & ~give1 & swap_open[pend_peer1];

  always @(posedge clk) begin
    if (rst) begin
      out0 <= 4'd8;
      out1 <= 4'd8;
      parsing0 <= 3'd0;
      parsing1 <= 3'd0;
      ok0 <= 1'b0;
      ok1 <= 1'b0;
      turn <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      out0 <= out0_next;
      out1 <= out1_next;
      parsing0 <= parsing0_next;
      parsing1 <= parsing1_next;
      ok0 <= (claim0 <= (8'd32 - {2'd0, data_used0})) & (claim_hdr0 <= hdr_free0) & (staged0 <= 4'd1) & ~rec_room0[8]
           & (claim_rec <= rec_room0[7:0]);
      ok1 <= ((claim1 <= data_free1) | (swap_head & (claim1 <= data_free1 + 8'd2))) & (claim1 <= hdr_free1)
           & ~rec_room1[8] & (claim_rec <= rec_room1[7:0]);
      if (give0 | give1) begin
        turn <= give0;
      end
      credit_valid <= give_tc1 | give0 | give1;
    end
  end

  always @(posedge clk) begin
    if (give_tc1) begin
      credit_peer <= pend_peer_tc1;
      credit_tc <= 2'd1;
    end else if (give1) begin
      credit_peer <= pend_peer1;
      credit_tc <= 2'd2;
    end else begin
      credit_peer <= pend_peer0;
      credit_tc <= 2'd0;
    end
  end

endmodule
