`timescale 1ns/1ps

package tl_ref_pkg;
  import tl_bench_pkg::*;
  import tl_records_pkg::*;

  class tl_ref_model;

    // EPOCH AND RESETS
    bit [1:0] epoch;
    int generation;
    bit [1:0] generation_epoch[int];
    int open_requests[int];           // per generation, sent and not answered
    realtime fab_reset_time = -1.0e9;
    realtime fab_release_time = -1.0e9;
    bit fab_in_reset;
    realtime fab_period = 1.0;
    realtime lnk_period = 0.889;

    // TARGET PORT
    int seq_next;
    int accepted;
    tl_tag_rec live_tags[$];
    tl_txn r_reads[$];
    tl_txn r_atomics[$];
    tl_txn b_order[$];
    tl_txn same_id[int][$];
    int aw_taken;                     // AW handshakes since the last fabric reset, one write-ack slot each

    // REQUESTS THE BLOCK SHOULD SEND
    tl_tag_rec exp_reads[int][$];
    tl_txn exp_writes[int][$];
    tl_txn exp_atomics[int][$];
    tl_tag_rec dead_reads[int][$];
    tl_txn dead_writes[int][$];
    tl_txn dead_atomics[int][$];
    tl_tag_rec tag_flight[int];
    tl_txn slot_flight[int];

    // MEMORY SHADOWS
    bit [255:0] remote_exp[bit [42:0]];
    bit remote_unknown[bit [42:0]];
    bit [255:0] local_exp[bit [38:0]];
    bit local_unknown[bit [38:0]];
    bit local_error_line[bit [38:0]];

    // REMOTE REQUESTS
    tl_remote_req remote_open[int];
    int remote_order;

    // CREDIT LIMITS TOWARDS THE PEERS
    int limit_applied[PEERS][3];
    int limit_pending[PEERS][3];
    bit limit_changing[PEERS][3];

    // ERROR EVENTS
    int events_tgt;
    int events_rsp;
    int events_proto;
    int events_mem;

    // FIGURES
    bit measuring;
    longint out_beats;
    longint in_beats;
    int release_max;
    int release_count;

    function new();
      for (int p = 0; p < PEERS; p++)
        for (int c = 0; c < 3; c++) begin
          limit_applied[p][c] = 0;
          limit_pending[p][c] = 4;
          limit_changing[p][c] = 1;
        end
      generation_epoch[0] = 0;
    endfunction

    // INITIAL MEMORY CONTENTS
    function bit [255:0] remote_init(int peer, bit [38:0] line);
      return hash_line({21'd2, 4'(peer), line});
    endfunction

    function bit [255:0] local_init(bit [38:0] line);
      return hash_line({25'd3, line});
    endfunction

    function bit [42:0] remote_key(int peer, bit [38:0] line);
      return {4'(peer), line};
    endfunction

    function bit [255:0] remote_read(int peer, bit [38:0] line);
      bit [42:0] key;
      key = remote_key(peer, line);
      if (remote_exp.exists(key))
        return remote_exp[key];
      return remote_init(peer, line);
    endfunction

    function bit [255:0] local_read(bit [38:0] line);
      if (local_exp.exists(line))
        return local_exp[line];
      return local_init(line);
    endfunction

    // TARGET PORT REQUESTS
    function bit supported_rw(tl_txn txn);
      if (txn.size != 3'd5 || txn.burst != 2'd1 || txn.len > 15)
        return 0;
      if (txn.addr[4:0] != 0)
        return 0;
      if ((txn.addr[11:0] + (txn.len + 1) * 32) > 4096)
        return 0;
      return 1;
    endfunction

    function bit supported_atomic(tl_txn txn);
      if (!code_supported(txn.user))
        return 0;
      if (txn.addr[4:0] != 0 || txn.burst != 2'd1)
        return 0;
      if (txn.size != 3'd2 && txn.size != 3'd3)
        return 0;
      if (txn.len != ((txn.user == 6'h31) ? 1 : 0))
        return 0;
      return 1;
    endfunction

    function tl_tag_rec new_tag(tl_txn txn, bit [38:0] line, int len, bit atomic);
      tl_tag_rec rec = new();
      rec.seq = seq_next++;
      rec.peer = txn.peer;
      rec.line = line;
      rec.len = len;
      rec.atomic = atomic;
      rec.owner = txn;
      rec.generation = generation;
      live_tags.push_back(rec);
      return rec;
    endfunction

    function void on_ar(tl_txn txn);
      txn.kind = 0;
      txn.order = accepted++;
      txn.peer = int'(txn.addr[47:44]);
      txn.local_error = !supported_rw(txn);
      txn.generation = generation;
      txn.seq = seq_next;
      if (txn.local_error) begin
        events_tgt++;
      end else begin
        for (int beat = 0; beat <= txn.len; beat += 2) begin
          tl_tag_rec rec;
          rec = new_tag(txn, txn.addr[43:5] + 39'(beat), (beat < txn.len) ? 1 : 0, 0);
          txn.tags.push_back(rec);
          exp_reads[txn.peer].push_back(rec);
        end
      end
      r_reads.push_back(txn);
    endfunction

    function void on_aw(tl_txn txn);
      bit [42:0] key;
      aw_taken++;
      txn.order = accepted++;
      txn.peer = int'(txn.addr[47:44]);
      txn.generation = generation;
      txn.seq = seq_next;
      if (txn.user != 0) begin
        txn.kind = 2;
        txn.local_error = !supported_atomic(txn);
        txn.wide = txn.size == 3'd3;
        txn.mask = strobe_mask(txn.strb[0], txn.wide);
        txn.op = code_to_op(txn.user);
        if (txn.local_error) begin
          events_tgt++;
        end else begin
          tl_tag_rec rec;
          rec = new_tag(txn, txn.line(), 0, 1);
          txn.tags.push_back(rec);
          exp_atomics[txn.peer].push_back(txn);
          key = remote_key(txn.peer, txn.line());
          txn.expect_known = !remote_unknown.exists(key);
          txn.expect_old = remote_read(txn.peer, txn.line());
          remote_exp[key] = atomic_new(txn.op, txn.wide, txn.mask, txn.expect_old, txn.data[0],
                                       (txn.op == 9) ? txn.data[1] : '0);
        end
        r_atomics.push_back(txn);
      end else begin
        txn.kind = 1;
        txn.local_error = !supported_rw(txn);
        if (txn.local_error) begin
          events_tgt++;
        end else begin
          exp_writes[txn.peer].push_back(txn);
          for (int beat = 0; beat <= txn.len; beat++) begin
            key = remote_key(txn.peer, txn.line() + 39'(beat));
            remote_exp[key] = apply_strobes(remote_read(txn.peer, txn.line() + 39'(beat)), txn.data[beat],
                                            txn.strb[beat]);
          end
        end
      end
      b_order.push_back(txn);
      same_id[txn.id].push_back(txn);
    endfunction

    // R AND B AT THE TARGET PORT
    function void check_tag_beat(tl_tag_rec rec, int beat, bit [255:0] data, bit [1:0] resp, bit [255:0] lanes,
                                 string label);
      bit error_ok;
      error_ok = (resp == RESP_SLVERR) && (data == 0);
      if (!rec.answered) begin
        if (!(rec.may_fail && error_ok))
          fail($sformatf("%s: R beat for tag %0d (line %h) before its response was sent, resp %0d", label,
                         rec.tag, rec.line, resp));
      end else if (rec.resp != RESP_OKAY || rec.poisoned) begin
        if (!error_ok)
          fail($sformatf("%s: tag %0d came back with an error but R has resp %0d data %h", label, rec.tag,
                         resp, data));
      end else if (!(rec.may_fail && error_ok)) begin
        if (resp != RESP_OKAY)
          fail($sformatf("%s: R resp %0d for tag %0d answered OKAY", label, resp, rec.tag));
        else if ((data & lanes) != (rec.data[beat] & lanes) || (data & ~lanes) != 0)
          fail($sformatf("%s: R data for tag %0d beat %0d is %h, expected %h", label, rec.tag, beat, data,
                         rec.data[beat] & lanes));
      end
    endfunction

    function void release_tag(tl_tag_rec rec);
      int cycles;
      rec.released = 1;
      if (rec.eligible && !rec.atomic) begin
        cycles = int'($ceil(($realtime - rec.arrive_time) / fab_period - 0.01));
        release_count++;
        if (cycles > release_max)
          release_max = cycles;
      end
      while (live_tags.size() > 0 && live_tags[0].released)
        void'(live_tags.pop_front());
    endfunction

    function void check_r(bit [5:0] rid, bit [255:0] data, bit [1:0] resp, bit last);
      tl_txn txn;
      int beat;
      bit atomic_id;
      bit read_open;
      bit read_match;
      bit atomic_match;

      // A read and an atomic may share an ID. A read burst that has started takes every beat of its ID up to
      // its RLAST. Before that, a beat with RLAST belongs to the atomic unless the read has a single beat, and
      // then the older of the two goes first.
      read_open = 0;
      read_match = 0;
      atomic_match = 0;
      if (r_reads.size() > 0) begin
        read_open = r_reads[0].r_beats > 0;
        read_match = r_reads[0].id == rid;
      end
      if (r_atomics.size() > 0)
        atomic_match = r_atomics[0].id == rid;
      if (read_open && read_match)
        atomic_id = 0;
      else if (read_match && atomic_match)
        atomic_id = (r_reads[0].len > 0) ? last : r_atomics[0].order < r_reads[0].order;
      else if (read_match || atomic_match)
        atomic_id = atomic_match;
      else
        atomic_id = rid >= ATOMIC_ID_BASE;
      if (atomic_id ? r_atomics.size() == 0 : r_reads.size() == 0) begin
        fail($sformatf("R beat with RID %0d and nothing expected", rid));
        return;
      end
      txn = atomic_id ? r_atomics[0] : r_reads[0];
      beat = txn.r_beats;
      if (rid != txn.id)
        fail($sformatf("RID %0d, expected %0d (R must follow AR order)", rid, txn.id));
      if (last != (beat == (txn.kind == 2 ? 0 : txn.len)))
        fail($sformatf("RLAST %0d on beat %0d of a burst of %0d (RID %0d): the beats of a read burst return together, with RLAST on the last",
                       last, beat, txn.len + 1, rid));
      if (txn.local_error) begin
        if (resp != RESP_SLVERR || data != 0)
          fail($sformatf("unsupported request RID %0d answered with resp %0d data %h", rid, resp, data));
      end else if (txn.kind == 2) begin
        check_tag_beat(txn.tags[0], 0, data, resp, lane_bits(txn.mask), "atomic");
        release_tag(txn.tags[0]);
      end else begin
        check_tag_beat(txn.tags[beat / 2], beat % 2, data, resp, '1, "read");
        if (beat % 2 == 1 || beat == txn.len)
          release_tag(txn.tags[beat / 2]);
      end
      txn.r_beats++;
      if (last || txn.r_beats > txn.len) begin
        if (atomic_id)
          void'(r_atomics.pop_front());
        else
          void'(r_reads.pop_front());
      end
    endfunction

    function void check_b(bit [5:0] bid, bit [1:0] resp);
      tl_txn txn;
      bit answered;
      bit [1:0] answer;
      if (b_order.size() == 0) begin
        fail($sformatf("B with BID %0d and nothing expected", bid));
        return;
      end
      txn = b_order.pop_front();
      if (bid != txn.id)
        fail($sformatf("BID %0d, expected %0d (B must follow AW order)", bid, txn.id));
      if (txn.local_error) begin
        if (resp != RESP_SLVERR)
          fail($sformatf("unsupported AW with ID %0d answered with BRESP %0d", bid, resp));
      end else begin
        answered = (txn.kind == 2) ? txn.tags[0].answered : txn.acked;
        answer = (txn.kind == 2) ? (txn.tags[0].poisoned ? RESP_SLVERR : txn.tags[0].resp) : txn.ack_resp;
        if (!answered) begin
          if (!(txn.may_fail && resp == RESP_SLVERR))
            fail($sformatf("B for AWID %0d line %h before its ack was sent", bid, txn.line()));
        end else if (answer != RESP_OKAY) begin
          if (resp == RESP_OKAY)
            fail($sformatf("B OKAY for AWID %0d whose ack carried %0d", bid, answer));
        end else if (resp != RESP_OKAY && !txn.may_fail) begin
          fail($sformatf("BRESP %0d for AWID %0d whose ack was OKAY", resp, bid));
        end
      end
      txn.b_done = 1;
      for (int i = 0; i < same_id[txn.id].size(); i++)
        if (same_id[txn.id][i] == txn) begin
          same_id[txn.id].delete(i);
          break;
        end
    endfunction

    // REQUESTS SEEN ON LNK_TX
    function bit epoch_allowed(bit [1:0] value);
      if (value == epoch)
        return 1;
      return ($realtime - fab_reset_time) < 40.0 * lnk_period && value == epoch - 2'd1;
    endfunction

    function void open_request(bit [1:0] value);
      int gen;
      gen = (value == epoch) ? generation : generation - 1;
      foreach (open_requests[g])
        if (g < gen && open_requests[g] > 0 && generation_epoch[g] == value)
          fail($sformatf("request with epoch %0d while %0d requests of an earlier use of that epoch are unanswered",
                         value, open_requests[g]));
      if (!open_requests.exists(gen))
        open_requests[gen] = 0;
      open_requests[gen]++;
    endfunction

    function void close_request(int gen);
      if (open_requests.exists(gen) && open_requests[gen] > 0)
        open_requests[gen]--;
    endfunction

    function tl_tag_rec match_read(int peer, bit [63:0] header);
      tl_tag_rec rec;
      bit live;
      int key;
      live = hdr_epoch(header) == epoch;
      for (int i = 0; i < (live ? exp_reads[peer].size() : dead_reads[peer].size()); i++) begin
        tl_tag_rec candidate;
        candidate = live ? exp_reads[peer][i] : dead_reads[peer][i];
        if (candidate.line == hdr_line(header) && candidate.len == int'(hdr_len(header))) begin
          rec = candidate;
          if (live)
            exp_reads[peer].delete(i);
          else
            dead_reads[peer].delete(i);
          break;
        end
      end
      if (rec == null)
        for (int i = 0; i < (live ? dead_reads[peer].size() : exp_reads[peer].size()); i++) begin
          tl_tag_rec candidate;
          candidate = live ? dead_reads[peer][i] : exp_reads[peer][i];
          if (candidate.may_fail && candidate.line == hdr_line(header) && candidate.len == int'(hdr_len(header))) begin
            rec = candidate;
            if (live)
              dead_reads[peer].delete(i);
            else
              exp_reads[peer].delete(i);
            break;
          end
        end
      if (rec == null) begin
        fail($sformatf("read request to peer %0d line %h len %0d epoch %0d that no AR asked for", peer,
                       hdr_line(header), hdr_len(header), hdr_epoch(header)));
        return null;
      end
      key = int'(hdr_epoch(header)) * TAGS + int'(hdr_id(header));
      if (tag_flight.exists(key))
        fail($sformatf("tag %0d epoch %0d sent again while outstanding", hdr_id(header), hdr_epoch(header)));
      rec.sent = 1;
      rec.tag = int'(hdr_id(header));
      rec.epoch = hdr_epoch(header);
      rec.generation = (hdr_epoch(header) == epoch) ? generation : generation - 1;
      tag_flight[key] = rec;
      open_request(rec.epoch);
      return rec;
    endfunction

    function void check_same_id_order(tl_txn txn, string label);
      foreach (same_id[txn.id][i]) begin
        tl_txn older;
        older = same_id[txn.id][i];
        if (older == txn)
          break;
        if (older.local_error || older.dead || older.kind == txn.kind)
          continue;
        if (older.kind == 1 && !older.acked)
          fail($sformatf("%s with AWID %0d sent before the ack of an earlier write with that AWID", label,
                         txn.id));
        if (older.kind == 2 && !older.tags[0].answered)
          fail($sformatf("%s with AWID %0d sent before the response of an earlier atomic with that AWID", label,
                         txn.id));
      end
    endfunction

    function tl_txn match_write(int peer, bit [63:0] header, bit [255:0] beats[$], bit [31:0] strobes[$],
                               bit strobe_lost[$], bit poison[$]);
      tl_txn txn;
      bit live;
      int key;
      int index;
      bit strobed;
      live = hdr_epoch(header) == epoch;
      index = -1;
      for (int i = 0; i < (live ? exp_writes[peer].size() : dead_writes[peer].size()); i++) begin
        tl_txn candidate;
        candidate = live ? exp_writes[peer][i] : dead_writes[peer][i];
        if (candidate.line() == hdr_line(header) && candidate.len == int'(hdr_len(header))) begin
          txn = candidate;
          index = i;
          break;
        end
      end
      if (txn == null)
        for (int i = 0; i < (live ? dead_writes[peer].size() : exp_writes[peer].size()); i++) begin
          tl_txn candidate;
          candidate = live ? dead_writes[peer][i] : exp_writes[peer][i];
          if (candidate.may_fail && candidate.line() == hdr_line(header) && candidate.len == int'(hdr_len(header))) begin
            txn = candidate;
            index = i;
            live = !live;
            break;
          end
        end
      if (txn == null) begin
        fail($sformatf("write request to peer %0d line %h len %0d epoch %0d that no AW asked for", peer,
                       hdr_line(header), hdr_len(header), hdr_epoch(header)));
        return null;
      end
      for (int i = 0; i < index; i++)
        if ((live ? exp_writes[peer][i].id : dead_writes[peer][i].id) == txn.id)
          fail($sformatf("write with AWID %0d to peer %0d overtook an earlier one with that AWID", txn.id, peer));
      if (live)
        exp_writes[peer].delete(index);
      else
        dead_writes[peer].delete(index);

      // strobes and data
      strobed = 0;
      foreach (txn.strb[i])
        if (txn.strb[i] != 32'hFFFF_FFFF)
          strobed = 1;
      if (hdr_flag(header) != strobed)
        fail($sformatf("write to line %h has strobed bit %0d, expected %0d", txn.line(), hdr_flag(header),
                       strobed));
      for (int beat = 0; beat <= txn.len; beat++) begin
        if (beat >= beats.size())
          break;
        if (poison[beat])
          continue;
        if (hdr_flag(header) && !strobe_lost[beat] && strobes[beat] != txn.strb[beat])
          fail($sformatf("write to line %h beat %0d carries strobes %h, expected %h", txn.line(), beat, strobes[beat],
                         txn.strb[beat]));
        if (txn.dead)
          continue;
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (txn.strb[beat][byte_index] && beats[beat][8*byte_index +: 8] != txn.data[beat][8*byte_index +: 8]) begin
            fail($sformatf("write to line %h beat %0d carries %h, expected %h", txn.line(), beat, beats[beat],
                           txn.data[beat]));
            break;
          end
      end
      if (!txn.dead && !txn.may_fail)
        check_same_id_order(txn, "write");
      key = int'(hdr_epoch(header)) * SLOTS + int'(hdr_id(header));
      if (hdr_id(header) >= SLOTS)
        fail($sformatf("write request with slot %0d", hdr_id(header)));
      if (slot_flight.exists(key))
        fail($sformatf("write slot %0d epoch %0d sent again while outstanding", hdr_id(header), hdr_epoch(header)));
      slot_flight[key] = txn;
      txn.sent = 1;
      txn.slot = int'(hdr_id(header));
      txn.epoch = hdr_epoch(header);
      txn.generation = (hdr_epoch(header) == epoch) ? generation : generation - 1;
      open_request(txn.epoch);
      return txn;
    endfunction

    function tl_txn match_atomic(int peer, bit [63:0] header, bit [255:0] beats[$], bit poison[$]);
      tl_txn txn;
      bit live;
      int key;
      int index;
      bit [255:0] lanes;
      live = hdr_epoch(header) == epoch;
      index = -1;
      for (int i = 0; i < (live ? exp_atomics[peer].size() : dead_atomics[peer].size()); i++) begin
        tl_txn candidate;
        candidate = live ? exp_atomics[peer][i] : dead_atomics[peer][i];
        if (candidate.line() == hdr_line(header)) begin
          txn = candidate;
          index = i;
          break;
        end
      end
      if (txn == null)
        for (int i = 0; i < (live ? dead_atomics[peer].size() : exp_atomics[peer].size()); i++) begin
          tl_txn candidate;
          candidate = live ? dead_atomics[peer][i] : exp_atomics[peer][i];
          if (candidate.may_fail && candidate.line() == hdr_line(header)) begin
            txn = candidate;
            index = i;
            live = !live;
            break;
          end
        end
      if (txn == null) begin
        fail($sformatf("atomic request to peer %0d line %h epoch %0d that no AW asked for", peer, hdr_line(header),
                       hdr_epoch(header)));
        return null;
      end
      if (live)
        exp_atomics[peer].delete(index);
      else
        dead_atomics[peer].delete(index);
      if (hdr_len(header) != txn.op || hdr_flag(header) != txn.wide || hdr_mask(header) != txn.mask)
        fail($sformatf("atomic to line %h sent as op %0d wide %0d mask %h, expected op %0d wide %0d mask %h",
                       txn.line(), hdr_len(header), hdr_flag(header), hdr_mask(header), txn.op, txn.wide, txn.mask));
      lanes = lane_bits(txn.mask);
      for (int beat = 0; beat < beats.size() && beat < txn.data.size(); beat++)
        if (!poison[beat] && (beats[beat] & lanes) != (txn.data[beat] & lanes))
          fail($sformatf("atomic to line %h operand beat %0d is %h, expected %h", txn.line(), beat, beats[beat],
                         txn.data[beat]));
      if (!txn.dead && !txn.may_fail)
        check_same_id_order(txn, "atomic");
      key = int'(hdr_epoch(header)) * TAGS + int'(hdr_id(header));
      if (tag_flight.exists(key))
        fail($sformatf("tag %0d epoch %0d sent again while outstanding", hdr_id(header), hdr_epoch(header)));
      tag_flight[key] = txn.tags[0];
      txn.tags[0].sent = 1;
      txn.tags[0].tag = int'(hdr_id(header));
      txn.tags[0].epoch = hdr_epoch(header);
      txn.tags[0].generation = (hdr_epoch(header) == epoch) ? generation : generation - 1;
      open_request(hdr_epoch(header));
      return txn;
    endfunction

    // Called when the last beat of a response has been driven on lnk_rx, one link cycle before the block takes it.
    function void read_answered(tl_tag_rec rec);
      rec.answered = 1;
      rec.arrive_time = $realtime + lnk_period;
      if (!rec.dead && live_tags.size() > 0 && live_tags[0] == rec)
        rec.eligible = 1;
      tag_flight.delete(int'(rec.epoch) * TAGS + rec.tag);
      close_request(rec.generation);
    endfunction

    function void write_answered(tl_txn txn);
      txn.acked = 1;
      slot_flight.delete(int'(txn.epoch) * SLOTS + txn.slot);
      close_request(txn.generation);
    endfunction

    // REMOTE REQUESTS AND THEIR RESPONSES
    function int remote_key_of(int peer, bit [2:0] kind, int id);
      return peer * 256 + ((kind == TYPE_WRITE) ? 128 : 0) + id;
    endfunction

    // A request that meets a fabric reset on its way in may be answered with an error.
    function void remote_sent(tl_remote_req req);
      req.order = remote_order++;
      if (fab_in_reset || ($realtime - fab_release_time) < 64.0 * lnk_period) begin
        req.may_fail = 1;
        mark_local_unknown(req);
      end
      remote_open[remote_key_of(req.peer, req.kind, req.id)] = req;
    endfunction

    function void check_response(int peer, bit [63:0] header, bit [255:0] beats[$], bit poison[$]);
      tl_remote_req req;
      bit [2:0] kind;
      int key;
      bit [1:0] resp;
      bit [255:0] lanes;
      kind = hdr_type(header) == TYPE_WRITE_ACK ? TYPE_WRITE : (hdr_type(header) == TYPE_READ_RSP ? TYPE_READ
                                                                                                  : TYPE_ATOMIC);
      key = remote_key_of(peer, kind, int'(hdr_id(header)));
      if (!remote_open.exists(key)) begin
        fail($sformatf("response type %0d id %0d to peer %0d that no request of that peer is waiting for",
                       hdr_type(header), hdr_id(header), peer));
        return;
      end
      req = remote_open[key];
      remote_open.delete(key);
      if (req.kind != kind)
        fail($sformatf("response type %0d to a request of type %0d", hdr_type(header), req.kind));
      if (hdr_epoch(header) != req.epoch)
        fail($sformatf("response to peer %0d id %0d echoes epoch %0d, request had %0d", peer, req.id,
                       hdr_epoch(header), req.epoch));
      resp = hdr_resp(header);
      req.answered = 1;
      req.got_resp = resp;
      req.answer_time = $realtime;

      // A response that was on lnk_tx when the fabric side reset is finished with poisoned beats.
      foreach (poison[i])
        if (poison[i]) begin
          if (req.may_fail) begin
            req.got_resp = RESP_SLVERR;
            return;
          end
          fail($sformatf("poisoned beat in a response to peer %0d id %0d", peer, req.id));
        end
      if (kind == TYPE_READ && int'(hdr_len(header)) != req.len)
        fail($sformatf("read response to peer %0d tag %0d has len %0d, expected %0d", peer, req.id,
                       hdr_len(header), req.len));
      if (resp != RESP_OKAY && req.may_fail)
        return;
      if (resp != req.expect_resp && !(resp == RESP_DECERR && req.expect_resp == RESP_SLVERR)) begin
        fail($sformatf("response type %0d to peer %0d id %0d has resp %0d, expected %0d", hdr_type(header), peer,
                       req.id, resp, req.expect_resp));
        return;
      end
      if (kind == TYPE_READ) begin
        for (int beat = 0; beat <= req.len && beat < beats.size(); beat++) begin
          if (resp != RESP_OKAY && beats[beat] != 0)
            fail($sformatf("error read response to peer %0d tag %0d carries non-zero data", peer, req.id));
          else if (resp == RESP_OKAY && req.data_known && beats[beat] != req.expect_data[beat])
            fail($sformatf("read response to peer %0d tag %0d beat %0d is %h, expected %h", peer, req.id, beat,
                           beats[beat], req.expect_data[beat]));
        end
      end
      if (kind == TYPE_ATOMIC && beats.size() > 0) begin
        lanes = lane_bits(req.mask);
        req.got_data = beats[0] & lanes;
        if (resp == RESP_OKAY && req.data_known && !req.contested && (beats[0] & lanes) != (req.expect_data[0] & lanes))
          fail($sformatf("atomic response to peer %0d tag %0d old value %h, expected %h", peer, req.id,
                         beats[0] & lanes, req.expect_data[0] & lanes));
      end
    endfunction

    // RESETS
    function void mark_remote_unknown(tl_txn txn);
      for (int beat = 0; beat <= txn.len; beat++)
        remote_unknown[remote_key(txn.peer, txn.line() + 39'(beat))] = 1;
    endfunction

    function void mark_local_unknown(tl_remote_req req);
      int lines;
      lines = (req.kind == TYPE_WRITE) ? req.len + 1 : 1;
      if (req.kind == TYPE_READ)
        return;
      for (int i = 0; i < lines; i++)
        local_unknown[req.line + 39'(i)] = 1;
    endfunction

    function void retire_txn(tl_txn txn, bit kill);
      if (txn.local_error)
        return;
      if (txn.kind != 0 && !txn.b_done)
        mark_remote_unknown(txn);
      foreach (txn.tags[i])
        if (!txn.tags[i].released) begin
          txn.tags[i].may_fail = 1;
          txn.tags[i].dead |= kill;
        end
      if (!txn.b_done) begin
        txn.may_fail = 1;
        txn.dead |= kill;
      end
    endfunction

    function void on_fab_reset(bit together);
      foreach (r_reads[i])
        retire_txn(r_reads[i], 1);
      foreach (r_atomics[i])
        retire_txn(r_atomics[i], 1);
      foreach (b_order[i])
        retire_txn(b_order[i], 1);
      r_reads.delete();
      r_atomics.delete();
      b_order.delete();
      live_tags.delete();
      for (int id = 0; id < 64; id++)
        same_id[id].delete();
      for (int p = 0; p < PEERS; p++) begin
        dead_reads[p] = exp_reads[p];
        dead_writes[p] = exp_writes[p];
        dead_atomics[p] = exp_atomics[p];
        exp_reads[p].delete();
        exp_writes[p].delete();
        exp_atomics[p].delete();
      end
      foreach (remote_open[key]) begin
        remote_open[key].may_fail = 1;
        mark_local_unknown(remote_open[key]);
      end
      aw_taken = 0;
      generation++;
      epoch = together ? 2'd0 : epoch + 2'd1;
      generation_epoch[generation] = epoch;
      fab_reset_time = $realtime;
    endfunction

    function void on_link_reset();
      foreach (r_reads[i])
        retire_txn(r_reads[i], 0);
      foreach (r_atomics[i])
        retire_txn(r_atomics[i], 0);
      foreach (b_order[i])
        retire_txn(b_order[i], 0);
      // Requests not yet sent may still leave after the reset, with either outcome.
      for (int p = 0; p < PEERS; p++) begin
        foreach (exp_reads[p][i])
          dead_reads[p].push_back(exp_reads[p][i]);
        foreach (exp_writes[p][i])
          dead_writes[p].push_back(exp_writes[p][i]);
        foreach (exp_atomics[p][i])
          dead_atomics[p].push_back(exp_atomics[p][i]);
        exp_reads[p].delete();
        exp_writes[p].delete();
        exp_atomics[p].delete();
      end
      tag_flight.delete();
      slot_flight.delete();
      open_requests.delete();
      foreach (remote_open[key]) begin
        remote_open[key].forgotten = 1;
        mark_local_unknown(remote_open[key]);
      end
      remote_open.delete();
    endfunction

    // Requests accepted while the link side was in reset may never be sent.
    function void on_link_reset_end();
      for (int p = 0; p < PEERS; p++) begin
        for (int i = 0; i < exp_reads[p].size(); i++)
          if (exp_reads[p][i].may_fail) begin
            dead_reads[p].push_back(exp_reads[p][i]);
            exp_reads[p].delete(i);
            i--;
          end
        for (int i = 0; i < exp_writes[p].size(); i++)
          if (exp_writes[p][i].may_fail) begin
            dead_writes[p].push_back(exp_writes[p][i]);
            exp_writes[p].delete(i);
            i--;
          end
        for (int i = 0; i < exp_atomics[p].size(); i++)
          if (exp_atomics[p][i].may_fail) begin
            dead_atomics[p].push_back(exp_atomics[p][i]);
            exp_atomics[p].delete(i);
            i--;
          end
      end
    endfunction

    function void on_ring_reset();
      for (int p = 0; p < PEERS; p++)
        for (int c = 0; c < 3; c++) begin
          limit_pending[p][c] = 4;
          limit_changing[p][c] = 1;
        end
    endfunction

    function int limit_allowed(int peer, int tc);
      if (limit_changing[peer][tc])
        return (limit_applied[peer][tc] > limit_pending[peer][tc]) ? limit_applied[peer][tc]
                                                                   : limit_pending[peer][tc];
      return limit_applied[peer][tc];
    endfunction

    function void limits_confirmed();
      for (int p = 0; p < PEERS; p++)
        for (int c = 0; c < 3; c++) begin
          limit_applied[p][c] = limit_pending[p][c];
          limit_changing[p][c] = 0;
        end
    endfunction

    // QUIET STATE
    function int target_outstanding();
      return r_reads.size() + r_atomics.size() + b_order.size();
    endfunction

    function void report_unsent();
      for (int p = 0; p < PEERS; p++) begin
        foreach (exp_reads[p][i])
          if (!exp_reads[p][i].may_fail)
            fail($sformatf("read of peer %0d line %h was never sent", p, exp_reads[p][i].line));
        foreach (exp_writes[p][i])
          if (!exp_writes[p][i].may_fail)
            fail($sformatf("write of peer %0d line %h was never sent", p, exp_writes[p][i].line()));
        foreach (exp_atomics[p][i])
          if (!exp_atomics[p][i].may_fail)
            fail($sformatf("atomic of peer %0d line %h was never sent", p, exp_atomics[p][i].line()));
      end
      foreach (r_reads[i])
        fail($sformatf("read ARID %0d address %h got no R", r_reads[i].id, r_reads[i].addr));
      foreach (r_atomics[i])
        fail($sformatf("atomic AWID %0d address %h got no R", r_atomics[i].id, r_atomics[i].addr));
      foreach (b_order[i])
        fail($sformatf("write AWID %0d address %h got no B", b_order[i].id, b_order[i].addr));
      foreach (remote_open[key])
        fail($sformatf("request type %0d id %0d of peer %0d got no response", remote_open[key].kind,
                       remote_open[key].id, remote_open[key].peer));
    endfunction

    // Serial order check for requests to one line: some interleaving that keeps each peer's order within a class
    // must give every returned old value and the final contents.
    function bit serial_check(bit [255:0] initial_value, tl_remote_req ops[$], bit [255:0] final_value);
      tl_remote_req streams[int][$];
      int stream_count;
      int stream_key[4];
      int positions[$];
      bit [255:0] values[$];
      foreach (ops[i]) begin
        int key;
        int found;
        key = ops[i].peer * 4 + ((ops[i].kind == TYPE_WRITE) ? 0 : 2);
        found = -1;
        for (int s = 0; s < stream_count; s++)
          if (stream_key[s] == key)
            found = s;
        if (found < 0) begin
          found = stream_count;
          stream_key[stream_count] = key;
          stream_count++;
        end
        streams[found].push_back(ops[i]);
      end
      for (int s = 0; s < 4; s++)
        positions.push_back(0);
      values.push_back(initial_value);
      while (positions.size() > 0) begin
        int position[4];
        bit [255:0] value;
        bit done;
        for (int s = 3; s >= 0; s--)
          position[s] = positions.pop_back();
        value = values.pop_back();
        done = 1;
        for (int s = 0; s < stream_count; s++) begin
          tl_remote_req op;
          bit [255:0] next;
          int next_position[4];
          if (position[s] >= streams[s].size())
            continue;
          done = 0;
          op = streams[s][position[s]];
          if (op.kind == TYPE_ATOMIC) begin
            if ((value & lane_bits(op.mask)) != op.got_data)
              continue;
            next = atomic_new(op.op, op.wide, op.mask, value, op.operand, op.swap);
          end else begin
            next = apply_strobes(value, op.data[0], op.strb[0]);
          end
          next_position = position;
          next_position[s]++;
          for (int k = 0; k < 4; k++)
            positions.push_back(next_position[k]);
          values.push_back(next);
        end
        if (done && value == final_value)
          return 1;
      end
      return 0;
    endfunction

  endclass

  tl_ref_model model;

endpackage
