`timescale 1ns/1ps

module tl_link_model (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tx_valid,
  input  wire         tx_sof,
  input  wire         tx_hdr,
  input  wire         tx_poison,
  input  wire [3:0]   tx_peer,
  input  wire [1:0]   tx_tc,
  input  wire [255:0] tx_data,
  output reg          tx_credit_valid,
  output reg  [3:0]   tx_credit_peer,
  output reg  [1:0]   tx_credit_tc,
  output reg          rx_valid,
  output reg          rx_sof,
  output reg          rx_hdr,
  output reg          rx_poison,
  output reg  [3:0]   rx_peer,
  output reg  [1:0]   rx_tc,
  output reg  [255:0] rx_data,
  input  wire         rx_credit_valid,
  input  wire [3:0]   rx_credit_peer,
  input  wire [1:0]   rx_credit_tc
);
  import tl_bench_pkg::*;
  import tl_records_pkg::*;
  import tl_ref_pkg::*;

  typedef struct {
    int peer;
    int tc;
    longint due;
  } credit_t;

  // KNOBS
  int credit_latency_min = 8;
  int credit_latency_max = 8;
  int response_latency_min[PEERS];
  int response_latency_max[PEERS];
  bit hold_credits[PEERS][3];
  bit hold_responses[PEERS];
  int rx_limit[PEERS][3];
  bit rx_enable[PEERS][3];
  int rx_flits_left[PEERS][3];          // flits a stream may still start, -1 for no bound
  int rx_idle_pct = 0;
  int ride_acks = 2;                    // write ack slots kept free in TC0 and TC2 header beats
  int rx_start_delay = 16;
  bit pack_responses = 0;               // TC1 flits wait for full header beats instead of leaving at once
  int pack_wait = 32;                   // longest hold of a partly filled TC1 flit, in link cycles
  bit [1:0] peer_epoch[PEERS];
  bit frozen = 0;                       // the model stands still and a test drives its outputs
  bit trace = 0;

  // PEER MEMORIES
  bit [255:0] peer_mem[bit [42:0]];
  bit peer_error_line[bit [42:0]];

  // STATE
  longint cycle;
  longint reset_end_cycle;
  bit in_reset;

  // TX FLITS FROM THE BLOCK
  bit tx_in_flit;
  int tx_flit_beats;
  int tx_flit_peer;
  int tx_flit_tc;
  int tx_flit_requests;
  int tx_outstanding[PEERS][3];
  tl_link_msg tx_waiting[int][$];   // headers whose data beats are still to come
  credit_t credit_queue[$];
  credit_t credit_held[$];

  // RESPONSES THE PEERS OWE
  tl_link_msg response_queue[$];
  tl_link_msg response_held[$];

  // RX FLITS TO THE BLOCK
  tl_link_msg rx_queue[int][$];
  tl_link_msg rx_pending[int][$];
  int rx_pending_beat[PEERS*3];
  int rx_outstanding[PEERS][3];
  bit rx_in_flit;
  int rx_flit_stream;
  int rx_flit_beats;
  int rx_flit_requests;
  int rx_round_robin;
  longint response_flit_end[PEERS];

  // BEAT COUNTS WHILE MEASURING
  longint rx_data_beats[3];
  longint rx_header_beats[3];
  longint rx_pad_beats[3];
  longint rx_header_slots[3];
  longint rx_idle_cycles;
  longint tx_data_beats[3];
  longint tx_header_beats[3];
  longint tx_pad_beats[3];
  longint tx_header_slots[3];
  longint tx_idle_cycles;

  // PORT EVENTS FOR DIRECTED CASES
  longint tx_beat_count;
  longint tx_write_starts[$];           // lnk_tx beat number of each write request header
  longint rx_atomics_in;                // atomics whose last beat has gone to the block

  // REMOTE REQUEST IDS
  bit tag_busy[PEERS][TAGS];
  bit slot_busy[PEERS][SLOTS];
  int next_tag[PEERS];
  int next_slot[PEERS];

  initial begin
    tx_credit_valid = 0;
    tx_credit_peer = 0;
    tx_credit_tc = 0;
    rx_valid = 0;
    rx_sof = 0;
    rx_hdr = 0;
    rx_poison = 0;
    rx_peer = 0;
    rx_tc = 0;
    rx_data = 0;
    for (int p = 0; p < PEERS; p++) begin
      response_latency_min[p] = 20;
      response_latency_max[p] = 80;
      peer_epoch[p] = 2'(p);
      for (int c = 0; c < 3; c++) begin
        rx_limit[p][c] = (c == 1) ? 8 : 0;
        rx_enable[p][c] = 1;
        rx_flits_left[p][c] = -1;
      end
    end
  end

  // PEER MEMORY
  function automatic bit [255:0] peer_read(int peer, bit [38:0] line);
    bit [42:0] key;
    key = {4'(peer), line};
    if (peer_mem.exists(key))
      return peer_mem[key];
    return model.remote_init(peer, line);
  endfunction

  function automatic void peer_write(int peer, bit [38:0] line, bit [255:0] value);
    peer_mem[{4'(peer), line}] = value;
  endfunction

  function automatic void schedule_response(int peer, tl_link_msg msg);
    msg.due = cycle + rnd_between(response_latency_min[peer], response_latency_max[peer]);
    response_queue.push_back(msg);
  endfunction

  // SERVING THE BLOCK'S REQUESTS
  function automatic void serve_request(int peer, tl_link_msg request);
    tl_link_msg response = new();
    bit [63:0] header;
    bit error;
    bit [1:0] resp;
    header = request.header;
    case (hdr_type(header))
      TYPE_READ: begin
        tl_tag_rec rec;
        rec = model.match_read(peer, header);
        if (rec == null)
          return;
        error = 0;
        for (int beat = 0; beat <= rec.len; beat++)
          if (peer_error_line.exists({4'(peer), rec.line + 39'(beat)}))
            error = 1;
        resp = error ? RESP_SLVERR : RESP_OKAY;
        response.header = response_header(TYPE_READ_RSP, hdr_epoch(header), hdr_id(header), hdr_len(header), resp);
        for (int beat = 0; beat <= rec.len; beat++) begin
          rec.data[beat] = error ? '0 : peer_read(peer, rec.line + 39'(beat));
          response.beats.push_back(rec.data[beat]);
          response.poison.push_back(0);
        end
        rec.resp = resp;
        response.rec = rec;
        if (error && !rec.dead)
          model.events_rsp++;
      end
      TYPE_WRITE: begin
        tl_txn txn;
        bit poisoned;
        txn = model.match_write(peer, header, request.beats, request.strobes, request.strobe_lost, request.poison);
        if (txn == null)
          return;
        error = 0;
        poisoned = 0;
        for (int beat = 0; beat <= int'(hdr_len(header)); beat++)
          if (peer_error_line.exists({4'(peer), hdr_line(header) + 39'(beat)}))
            error = 1;
        foreach (request.poison[i])
          poisoned |= request.poison[i] | request.strobe_lost[i];
        if (!error)
          for (int beat = 0; beat <= int'(hdr_len(header)); beat++) begin
            bit [31:0] strobes;
            bit [38:0] line;
            strobes = request.strobes[beat];
            if (request.poison[beat])
              strobes = 0;
            line = hdr_line(header) + 39'(beat);
            peer_write(peer, line, apply_strobes(peer_read(peer, line), request.beats[beat], strobes));
          end
        resp = (error || poisoned) ? RESP_SLVERR : RESP_OKAY;
        txn.ack_resp = resp;
        response.header = response_header(TYPE_WRITE_ACK, hdr_epoch(header), hdr_id(header), 4'd0, resp);
        response.txn = txn;
        if (resp != RESP_OKAY && !txn.dead)
          model.events_rsp++;
      end
      TYPE_ATOMIC: begin
        tl_txn txn;
        bit [255:0] old;
        bit [255:0] lanes;
        txn = model.match_atomic(peer, header, request.beats, request.poison);
        if (txn == null)
          return;
        error = peer_error_line.exists({4'(peer), hdr_line(header)});
        foreach (request.poison[i])
          error |= request.poison[i];
        old = peer_read(peer, hdr_line(header));
        lanes = lane_bits(hdr_mask(header));
        if (!error && !txn.dead && txn.expect_known && (old & lanes) != (txn.expect_old & lanes))
          fail($sformatf("atomic at peer %0d line %h found %h, the model expected %h (remote order broken)", peer,
                         hdr_line(header), old & lanes, txn.expect_old & lanes));
        if (!error)
          peer_write(peer, hdr_line(header), atomic_new(hdr_len(header), hdr_flag(header), hdr_mask(header), old,
                                                        request.beats[0],
                                                        (request.beats.size() > 1) ? request.beats[1] : '0));
        resp = error ? RESP_SLVERR : RESP_OKAY;
        response.header = response_header(TYPE_ATOMIC_RSP, hdr_epoch(header), hdr_id(header), 4'd0, resp);
        txn.tags[0].data[0] = error ? '0 : (old & lanes);
        txn.tags[0].resp = resp;
        response.beats.push_back(txn.tags[0].data[0]);
        response.poison.push_back(0);
        response.rec = txn.tags[0];
        if (error && !txn.dead)
          model.events_rsp++;
      end
      default: ;
    endcase
    schedule_response(peer, response);
  endfunction

  // TX BEATS
  function automatic void deliver(int peer, tl_link_msg msg);
    if (is_request(hdr_type(msg.header)))
      serve_request(peer, msg);
    else
      model.check_response(peer, msg.header, msg.beats, msg.poison);
    if (!is_request(hdr_type(msg.header))) begin
      bit [2:0] kind;
      kind = hdr_type(msg.header);
      if (kind == TYPE_WRITE_ACK)
        slot_busy[peer][hdr_id(msg.header) % SLOTS] = 0;
      else
        tag_busy[peer][hdr_id(msg.header)] = 0;
    end
  endfunction

  function automatic void tx_beat();
    int stream;
    int peer;
    int tc;
    int position;
    int data_requests;
    if (tx_sof) begin
      if (tx_in_flit)
        fail($sformatf("lnk_tx sof after %0d beats of a flit", tx_flit_beats));
      tx_in_flit = 1;
      tx_flit_beats = 0;
      tx_flit_peer = int'(tx_peer);
      tx_flit_tc = int'(tx_tc);
      tx_flit_requests = 0;
      if (tx_tc == 2'd3)
        fail($sformatf("lnk_tx flit to peer %0d in TC3", tx_peer));
      else begin
        if (tx_outstanding[tx_peer][tx_tc] >= model.limit_allowed(tx_peer, tx_tc))
          fail($sformatf("lnk_tx flit to peer %0d TC%0d with %0d flits unreturned and a limit of %0d", tx_peer, tx_tc,
                         tx_outstanding[tx_peer][tx_tc], model.limit_allowed(tx_peer, tx_tc)));
        tx_outstanding[tx_peer][tx_tc]++;
        begin
          credit_t credit;
          credit.peer = int'(tx_peer);
          credit.tc = int'(tx_tc);
          credit.due = cycle + rnd_between(credit_latency_min, credit_latency_max);
          if (hold_credits[tx_peer][tx_tc])
            credit_held.push_back(credit);
          else
            credit_queue.push_back(credit);
        end
      end
    end else if (!tx_in_flit) begin
      fail("lnk_tx beat outside a flit (no sof)");
      return;
    end else if (int'(tx_peer) != tx_flit_peer || int'(tx_tc) != tx_flit_tc) begin
      fail($sformatf("lnk_tx peer or class changed within a flit (%0d/%0d to %0d/%0d)", tx_flit_peer, tx_flit_tc,
                     tx_peer, tx_tc));
    end
    position = tx_flit_beats;
    tx_flit_beats++;
    tx_beat_count++;
    if (tx_flit_beats == 4)
      tx_in_flit = 0;
    peer = tx_flit_peer;
    tc = tx_flit_tc;
    stream = peer * 4 + tc;

    if (tx_hdr) begin
      data_requests = 0;
      if (tx_poison)
        fail("lnk_tx header beat with poison");
      if (tx_waiting[stream].size() > 0)
        fail($sformatf("lnk_tx header beat to peer %0d TC%0d while %0d messages still owe data beats", peer, tc,
                       tx_waiting[stream].size()));
      for (int slot = 0; slot < 4; slot++) begin
        bit [63:0] header;
        bit [2:0] kind;
        header = tx_data[64*slot +: 64];
        kind = hdr_type(header);
        if (kind == TYPE_EMPTY) begin
          if (header != 0)
            fail($sformatf("lnk_tx empty slot %0d is not all zeros: %h", slot, header));
          continue;
        end
        if (kind == 3'd7) begin
          fail($sformatf("lnk_tx header of reserved type in slot %0d", slot));
          continue;
        end
        if (is_request(kind)) begin
          tx_flit_requests++;
          if (tc == 1 || (tc == 0 && kind == TYPE_ATOMIC) || (tc == 2 && kind != TYPE_ATOMIC))
            fail($sformatf("lnk_tx request of type %0d in a TC%0d flit", kind, tc));
          if (tx_flit_requests > 4)
            fail($sformatf("lnk_tx TC%0d flit carries more than four request headers", tc));
          if (!model.epoch_allowed(hdr_epoch(header)))
            fail($sformatf("lnk_tx request with epoch %0d, the current epoch is %0d", hdr_epoch(header),
                           model.epoch));
          if (kind == TYPE_READ && hdr_len(header) > 1)
            fail($sformatf("lnk_tx read request with len %0d", hdr_len(header)));
          if (kind == TYPE_ATOMIC && hdr_len(header) > 9)
            fail($sformatf("lnk_tx atomic request with op %0d", hdr_len(header)));
          if (kind != TYPE_READ) begin
            data_requests++;
            if (data_requests == 2)
              fail($sformatf("lnk_tx TC%0d header beat to peer %0d holds more than one request with data", tc, peer));
          end
        end else begin
          if (kind == TYPE_READ_RSP && hdr_len(header) > 1)
            fail($sformatf("lnk_tx read response with len %0d", hdr_len(header)));
          if (tc != 1 && kind != TYPE_WRITE_ACK)
            fail($sformatf("lnk_tx response of type %0d in a TC%0d flit to peer %0d", kind, tc, peer));
        end
        if (kind == TYPE_WRITE)
          tx_write_starts.push_back(tx_beat_count);
        begin
          tl_link_msg msg = new();
          msg.header = header;
          msg.header_time = now();
          msg.strobed = kind == TYPE_WRITE && hdr_flag(header);
          if (message_beats(header) == 0)
            deliver(peer, msg);
          else
            tx_waiting[stream].push_back(msg);
        end
      end
    end else if (tx_waiting[stream].size() == 0) begin
      fail($sformatf("lnk_tx data beat to peer %0d TC%0d with no message owing data (a pad must be a header beat)",
                     peer, tc));
    end else begin
      tl_link_msg msg;
      msg = tx_waiting[stream][0];
      if (tx_poison && model.fab_reset_time < msg.header_time)
        fail($sformatf("lnk_tx poisoned beat in a message started after the last fabric reset (peer %0d TC%0d)",
                       peer, tc));

      // strobe beat
      // The first beat of a strobed write in each flit holds the strobes of the data beats that follow it there.
      if (msg.strobed && msg.flit_data == 0) begin
        int covered;
        covered = message_beats(msg.header) - msg.beats.size();
        if (covered > 3 - position)
          covered = 3 - position;
        msg.flit_data = covered;
        if (!tx_poison && (tx_data >> (32 * covered)) != 0)
          fail($sformatf("lnk_tx strobe beat to peer %0d line %h at flit beat %0d sets bits beyond its %0d data beats: %h",
                         peer, hdr_line(msg.header), position, covered, tx_data));
        for (int k = 0; k < covered; k++) begin
          msg.strobes.push_back(tx_poison ? 32'd0 : tx_data[32*k +: 32]);
          msg.strobe_lost.push_back(tx_poison);
        end
        return;
      end

      // data beat
      if (msg.strobed) begin
        msg.flit_data--;
      end else begin
        msg.strobes.push_back('1);
        msg.strobe_lost.push_back(0);
      end
      if (model.measuring && (hdr_type(msg.header) == TYPE_WRITE || hdr_type(msg.header) == TYPE_READ_RSP))
        model.out_beats++;
      msg.beats.push_back(tx_data);
      msg.poison.push_back(tx_poison);
      if (msg.beats.size() == message_beats(msg.header)) begin
        void'(tx_waiting[stream].pop_front());
        deliver(peer, msg);
      end
    end
  endfunction

  // RX BEATS
  function automatic void message_sent(tl_link_msg msg, bit last_beat);
    if (last_beat && hdr_type(msg.header) == TYPE_ATOMIC)
      rx_atomics_in++;
    if (msg.req != null) begin
      if (!last_beat)
        model.remote_sent(msg.req);
      return;
    end
    if (!last_beat)
      return;
    if (msg.txn != null)
      model.write_answered(msg.txn);
    if (msg.rec != null)
      model.read_answered(msg.rec);
  endfunction

  function automatic bit stream_busy(int stream);
    int peer;
    int tc;
    peer = stream / 3;
    tc = stream % 3;
    if (!rx_enable[peer][tc] || rx_outstanding[peer][tc] >= rx_limit[peer][tc] || rx_flits_left[peer][tc] == 0)
      return 0;
    if (rx_pending[stream].size() == 0 && rx_queue[stream].size() == 0)
      return 0;
    if (tc == 1 && pack_responses)
      return response_flit_ready(peer);
    return 1;
  endfunction

  // RESPONSE PACKING
  // Beats of the next TC1 flit that can be filled from the pending data and from header beats of four responses.
  function automatic int response_flit_fill(int stream);
    int beats;
    int data;
    int next;
    beats = 0;
    data = 0;
    for (int i = 0; i < rx_pending[stream].size(); i++)
      data += rx_pending[stream][i].beats.size();
    data -= rx_pending_beat[stream];
    next = 0;
    while (beats < 4) begin
      if (data > 0) begin
        beats++;
        data--;
      end else if (rx_queue[stream].size() - next >= 4) begin
        beats++;
        for (int i = next; i < next + 4; i++)
          data += rx_queue[stream][i].beats.size();
        next += 4;
      end else begin
        break;
      end
    end
    return beats;
  endfunction

  // A TC1 flit leaves once it can be filled without a pad or a short header beat. Otherwise it is held while
  // more responses of its peer fall due, or while a lone write ack may still ride a request flit. The hold ends
  // pack_wait link cycles after the oldest response fell due or the peer's previous TC1 flit ended, whichever
  // is later. 32 cycles is also the longest a write ack may wait for a flit to ride in.
  function automatic bit response_flit_ready(int peer);
    int stream;
    realtime waiting;
    realtime deadline;
    bit acks_only;
    stream = peer * 3 + 1;
    if (response_flit_fill(stream) == 4)
      return 1;

    waiting = (rx_pending[stream].size() > 0) ? 0 : cycle;
    for (int i = 0; i < rx_queue[stream].size(); i++)
      if (rx_queue[stream][i].due < waiting)
        waiting = rx_queue[stream][i].due;
    if (waiting < response_flit_end[peer])
      waiting = response_flit_end[peer];
    deadline = waiting + pack_wait;
    if (cycle >= deadline)
      return 1;

    // more responses of this peer on the way
    if (!hold_responses[peer])
      foreach (response_queue[i])
        if (response_queue[i].due <= deadline && response_peer(response_queue[i]) == peer)
          return 0;

    // write acks that a request flit of this peer can still carry
    acks_only = rx_pending[stream].size() == 0;
    for (int i = 0; i < rx_queue[stream].size(); i++)
      acks_only &= hdr_type(rx_queue[stream][i].header) == TYPE_WRITE_ACK;
    if (acks_only && ride_acks > 0 && (rx_queue[peer * 3].size() > 0 || rx_queue[peer * 3 + 2].size() > 0))
      return 0;
    return 1;
  endfunction

  function automatic int response_peer(tl_link_msg msg);
    return (msg.rec != null) ? msg.rec.peer : msg.txn.peer;
  endfunction

  function automatic void rx_next_beat(output bit hdr, output bit poison, output bit [255:0] data);
    int stream;
    int peer;
    int tc;
    stream = rx_flit_stream;
    peer = stream / 3;
    tc = stream % 3;
    hdr = 0;
    poison = 0;
    data = 0;
    if (rx_pending[stream].size() > 0) begin
      tl_link_msg msg;
      msg = rx_pending[stream][0];
      if (msg.strobed && msg.flit_data == 0) begin
        int covered;
        covered = msg.beats.size() - rx_pending_beat[stream];
        if (covered > 3 - rx_flit_beats)
          covered = 3 - rx_flit_beats;
        msg.flit_data = covered;
        for (int k = 0; k < covered; k++)
          data[32*k +: 32] = msg.strobes[rx_pending_beat[stream] + k];
        return;
      end
      if (msg.strobed)
        msg.flit_data--;
      data = msg.beats[rx_pending_beat[stream]];
      poison = msg.poison[rx_pending_beat[stream]];
      rx_pending_beat[stream]++;
      if (rx_pending_beat[stream] == msg.beats.size()) begin
        void'(rx_pending[stream].pop_front());
        rx_pending_beat[stream] = 0;
        message_sent(msg, 1);
      end
      return;
    end
    begin
      tl_link_msg taken[$];
      int slots;
      bit data_taken;
      slots = 0;
      if (tc != 1) begin
        // write acks of this peer ride in free header slots
        int ack_stream;
        int rides;
        ack_stream = peer * 3 + 1;
        rides = 0;
        for (int i = 0; i < rx_queue[ack_stream].size() && rides < ride_acks; i++)
          if (hdr_type(rx_queue[ack_stream][i].header) == TYPE_WRITE_ACK) begin
            taken.push_back(rx_queue[ack_stream][i]);
            rx_queue[ack_stream].delete(i);
            i--;
            rides++;
          end
        slots = rides;

        // one request with data a header beat, reads in the other slots
        // A strobed write is held back from a header beat in flit beat 2, because its strobe beat would then
        // fill the flit with none of its data.
        data_taken = 0;
        while (slots < 4 && rx_flit_requests < 4 && rx_queue[stream].size() > 0) begin
          tl_link_msg next;
          next = rx_queue[stream][0];
          if (next.beats.size() > 0 && (data_taken || (next.strobed && rx_flit_beats == 2)))
            break;
          void'(rx_queue[stream].pop_front());
          taken.push_back(next);
          data_taken |= next.beats.size() > 0;
          slots++;
          rx_flit_requests++;
        end
      end else begin
        while (slots < 4 && rx_queue[stream].size() > 0) begin
          tl_link_msg next;
          next = rx_queue[stream].pop_front();
          taken.push_back(next);
          slots++;
        end
      end
      if (taken.size() == 0) begin
        hdr = 1;
        return;
      end
      hdr = 1;
      foreach (taken[i]) begin
        data[64*i +: 64] = taken[i].header;
        message_sent(taken[i], 0);
        if (taken[i].beats.size() == 0)
          message_sent(taken[i], 1);
        else
          rx_pending[stream].push_back(taken[i]);
      end
    end
  endfunction

  // MAIN LOOP
  always @(posedge clk) begin
    cycle++;
    if (frozen) begin
      // outputs stay as the test set them
    end else if (!rst_n) begin
      // From an unknown start state, the block's own reset takes two edges to act.
      if (cycle > 2 && (tx_valid || rx_credit_valid))
        fail($sformatf("link port valid high during link reset (lnk_tx_valid %0d lnk_rx_credit_valid %0d)", tx_valid,
                       rx_credit_valid));
      if (!in_reset)
        clear_state();
      in_reset = 1;
      reset_end_cycle = cycle;
    end else begin
      in_reset = 0;

      // credits that the block returns
      if (rx_credit_valid) begin
        if (rx_credit_tc == 2'd3 || rx_outstanding[rx_credit_peer][rx_credit_tc] == 0)
          fail($sformatf("lnk_rx credit returned to peer %0d TC%0d with no flit outstanding", rx_credit_peer,
                         rx_credit_tc));
        else
          rx_outstanding[rx_credit_peer][rx_credit_tc]--;
      end

      if (tx_valid && trace)
        $display("TRACE %0.0f TX sof %0d hdr %0d poison %0d peer %0d tc %0d data %h", now() * 1000, tx_sof, tx_hdr, tx_poison,
                 tx_peer, tx_tc, tx_data);
      if (rx_credit_valid && trace)
        $display("TRACE %0.0f RX credit back peer %0d tc %0d", now() * 1000, rx_credit_peer, rx_credit_tc);
      if (tx_valid)
        tx_beat();
      if (model.measuring && tx_valid)
        count_beat(1, int'(tx_tc), tx_hdr, tx_data);
      else if (model.measuring)
        tx_idle_cycles++;

      // credits to the block
      if (tx_credit_valid)
        tx_outstanding[tx_credit_peer][tx_credit_tc]--;
      tx_credit_valid <= 0;
      foreach (credit_queue[i])
        if (credit_queue[i].due <= cycle) begin
          tx_credit_valid <= 1;
          tx_credit_peer <= 4'(credit_queue[i].peer);
          tx_credit_tc <= 2'(credit_queue[i].tc);
          credit_queue.delete(i);
          break;
        end
      for (int i = 0; i < credit_held.size(); i++)
        if (!hold_credits[credit_held[i].peer][credit_held[i].tc]) begin
          credit_held[i].due = cycle + 2;
          credit_queue.push_back(credit_held[i]);
          credit_held.delete(i);
          i--;
        end

      // responses that are due
      for (int i = 0; i < response_queue.size(); i++) begin
        tl_link_msg msg;
        int peer;
        msg = response_queue[i];
        if (msg.due > cycle)
          continue;
        peer = (msg.rec != null) ? msg.rec.peer : msg.txn.peer;
        if (hold_responses[peer]) begin
          response_held.push_back(msg);
        end else begin
          rx_queue[peer * 3 + 1].push_back(msg);
        end
        response_queue.delete(i);
        i--;
      end
      for (int i = 0; i < response_held.size(); i++) begin
        tl_link_msg msg;
        int peer;
        msg = response_held[i];
        peer = (msg.rec != null) ? msg.rec.peer : msg.txn.peer;
        if (!hold_responses[peer]) begin
          rx_queue[peer * 3 + 1].push_back(msg);
          response_held.delete(i);
          i--;
        end
      end

      // next beat to the block
      rx_valid <= 0;
      rx_sof <= 0;
      rx_hdr <= 0;
      rx_poison <= 0;
      rx_data <= '0;
      if (!rx_in_flit && cycle > reset_end_cycle + rx_start_delay) begin
        for (int i = 1; i <= PEERS * 3; i++) begin
          int stream;
          stream = (rx_round_robin + i) % (PEERS * 3);
          if (stream_busy(stream)) begin
            rx_in_flit = 1;
            rx_flit_stream = stream;
            rx_flit_beats = 0;
            rx_flit_requests = 0;
            rx_round_robin = stream;
            rx_outstanding[stream / 3][stream % 3]++;
            if (rx_flits_left[stream / 3][stream % 3] > 0)
              rx_flits_left[stream / 3][stream % 3]--;
            if (stream % 3 == 1)
              response_flit_end[stream / 3] = cycle + 4;
            break;
          end
        end
      end
      if (rx_in_flit && (rx_flit_beats == 0 || rnd(100) >= rx_idle_pct)) begin
        bit hdr;
        bit poison;
        bit [255:0] data;
        rx_next_beat(hdr, poison, data);
        if (trace)
          $display("TRACE %0.0f RX sof %0d hdr %0d poison %0d peer %0d tc %0d data %h", now() * 1000, rx_flit_beats == 0, hdr,
                   poison, rx_flit_stream / 3, rx_flit_stream % 3, data);
        rx_valid <= 1;
        rx_sof <= rx_flit_beats == 0;
        rx_hdr <= hdr;
        rx_poison <= poison;
        rx_peer <= 4'(rx_flit_stream / 3);
        rx_tc <= 2'(rx_flit_stream % 3);
        rx_data <= data;
        if (model.measuring)
          count_beat(0, rx_flit_stream % 3, hdr, data);
        rx_flit_beats++;
        if (rx_flit_beats == 4)
          rx_in_flit = 0;
      end else if (model.measuring) begin
        rx_idle_cycles++;
      end
    end
  end

  function automatic void count_beat(bit tx, int tc, bit hdr, bit [255:0] data);
    int slots;
    if (tc > 2)
      return;
    slots = 0;
    for (int slot = 0; slot < 4; slot++)
      slots += data[64*slot +: 64] != 0;
    if (!hdr) begin
      if (tx)
        tx_data_beats[tc]++;
      else
        rx_data_beats[tc]++;
    end else if (data == 0) begin
      if (tx)
        tx_pad_beats[tc]++;
      else
        rx_pad_beats[tc]++;
    end else if (tx) begin
      tx_header_beats[tc]++;
      tx_header_slots[tc] += slots;
    end else begin
      rx_header_beats[tc]++;
      rx_header_slots[tc] += slots;
    end
  endfunction

  function automatic void clear_counts();
    rx_idle_cycles = 0;
    tx_idle_cycles = 0;
    for (int c = 0; c < 3; c++) begin
      rx_data_beats[c] = 0;
      rx_header_beats[c] = 0;
      rx_pad_beats[c] = 0;
      rx_header_slots[c] = 0;
      tx_data_beats[c] = 0;
      tx_header_beats[c] = 0;
      tx_pad_beats[c] = 0;
      tx_header_slots[c] = 0;
    end
  endfunction

  function automatic void forget(tl_link_msg msg);
    if (msg.req != null && !msg.req.answered) begin
      msg.req.forgotten = 1;
      model.mark_local_unknown(msg.req);
    end
  endfunction

  function automatic void clear_state();
    for (int s = 0; s < PEERS * 3; s++) begin
      foreach (rx_queue[s][i])
        forget(rx_queue[s][i]);
      foreach (rx_pending[s][i])
        forget(rx_pending[s][i]);
    end
    tx_in_flit = 0;
    rx_in_flit = 0;
    credit_queue.delete();
    credit_held.delete();
    response_queue.delete();
    response_held.delete();
    for (int s = 0; s < PEERS * 4; s++)
      tx_waiting[s].delete();
    for (int s = 0; s < PEERS * 3; s++) begin
      rx_queue[s].delete();
      rx_pending[s].delete();
      rx_pending_beat[s] = 0;
    end
    for (int p = 0; p < PEERS; p++) begin
      response_flit_end[p] = 0;
      for (int c = 0; c < 3; c++) begin
        tx_outstanding[p][c] = 0;
        rx_outstanding[p][c] = 0;
      end
      for (int t = 0; t < TAGS; t++)
        tag_busy[p][t] = 0;
      for (int s = 0; s < SLOTS; s++)
        slot_busy[p][s] = 0;
    end
    tx_credit_valid <= 0;
    rx_valid <= 0;
  endfunction

  // REMOTE REQUESTS
  function automatic int take_tag(int peer);
    for (int i = 0; i < TAGS; i++) begin
      int tag;
      tag = (next_tag[peer] + i) % TAGS;
      if (!tag_busy[peer][tag]) begin
        tag_busy[peer][tag] = 1;
        next_tag[peer] = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic int take_slot(int peer);
    for (int i = 0; i < SLOTS; i++) begin
      int slot;
      slot = (next_slot[peer] + i) % SLOTS;
      if (!slot_busy[peer][slot]) begin
        slot_busy[peer][slot] = 1;
        next_slot[peer] = (slot + 1) % SLOTS;
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int free_tags(int peer);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      count += !tag_busy[peer][t];
    return count;
  endfunction

  function automatic int free_slots(int peer);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      count += !slot_busy[peer][s];
    return count;
  endfunction

  function automatic tl_remote_req remote_read(int peer, bit [38:0] line, int len);
    tl_remote_req req = new();
    tl_link_msg msg = new();
    int tag;
    tag = take_tag(peer);
    if (tag < 0)
      return null;
    req.peer = peer;
    req.kind = TYPE_READ;
    req.id = tag;
    req.epoch = peer_epoch[peer];
    req.line = line;
    req.len = len;
    req.data_known = 1;
    req.expect_resp = RESP_OKAY;
    for (int beat = 0; beat <= len; beat++) begin
      req.expect_data.push_back(model.local_read(line + 39'(beat)));
      if (model.local_unknown.exists(line + 39'(beat)))
        req.data_known = 0;
      if (model.local_error_line.exists(line + 39'(beat)))
        req.expect_resp = RESP_SLVERR;
    end
    msg.header = request_header(TYPE_READ, req.epoch, 7'(tag), 4'(len), 0, 8'd0, line);
    msg.req = req;
    rx_queue[peer * 3].push_back(msg);
    return req;
  endfunction

  function automatic tl_remote_req remote_write(int peer, bit [38:0] line, bit [255:0] data[$], bit [31:0] strb[$],
                                                int poison_beat, bit contested);
    tl_remote_req req = new();
    tl_link_msg msg = new();
    int slot;
    int beats;
    bit strobed;
    slot = take_slot(peer);
    if (slot < 0)
      return null;
    beats = data.size();
    strobed = 0;
    foreach (strb[i])
      if (strb[i] != 32'hFFFF_FFFF)
        strobed = 1;
    req.peer = peer;
    req.kind = TYPE_WRITE;
    req.id = slot;
    req.epoch = peer_epoch[peer];
    req.line = line;
    req.len = beats - 1;
    req.data = data;
    req.strb = strb;
    req.strobed = strobed;
    req.contested = contested;
    req.expect_resp = RESP_OKAY;
    msg.header = request_header(TYPE_WRITE, req.epoch, 7'(slot), 4'(beats - 1), strobed, 8'd0, line);
    msg.strobed = strobed;
    msg.strobes = strb;
    for (int beat = 0; beat < beats; beat++) begin
      msg.beats.push_back(data[beat]);
      msg.poison.push_back(beat == poison_beat);
      req.poison.push_back(beat == poison_beat);
      if (beat == poison_beat)
        req.expect_resp = RESP_SLVERR;
      if (model.local_error_line.exists(line + 39'(beat)))
        req.expect_resp = RESP_SLVERR;
    end
    for (int beat = 0; beat < beats; beat++) begin
      bit [38:0] target;
      target = line + 39'(beat);
      if (contested || model.local_error_line.exists(target))
        continue;
      if (beat != poison_beat)
        model.local_exp[target] = apply_strobes(model.local_read(target), data[beat], strb[beat]);
    end
    msg.req = req;
    rx_queue[peer * 3].push_back(msg);
    return req;
  endfunction

  function automatic tl_remote_req remote_atomic(int peer, bit [38:0] line, bit [3:0] op, bit wide, bit [7:0] mask,
                                                 bit [255:0] operand, bit [255:0] swap, bit contested);
    tl_remote_req req = new();
    tl_link_msg msg = new();
    int tag;
    bit [255:0] old;
    tag = take_tag(peer);
    if (tag < 0)
      return null;
    req.peer = peer;
    req.kind = TYPE_ATOMIC;
    req.id = tag;
    req.epoch = peer_epoch[peer];
    req.line = line;
    req.op = op;
    req.wide = wide;
    req.mask = mask;
    req.operand = operand;
    req.swap = swap;
    req.contested = contested;
    req.expect_resp = model.local_error_line.exists(line) ? RESP_SLVERR : RESP_OKAY;
    req.data_known = !model.local_unknown.exists(line);
    old = model.local_read(line);
    req.expect_data.push_back(old & lane_bits(mask));
    if (!contested && req.expect_resp == RESP_OKAY)
      model.local_exp[line] = atomic_new(op, wide, mask, old, operand, swap);
    msg.header = request_header(TYPE_ATOMIC, req.epoch, 7'(tag), op, wide, mask, line);
    msg.beats.push_back(operand);
    msg.poison.push_back(0);
    if (op == 4'd9) begin
      msg.beats.push_back(swap);
      msg.poison.push_back(0);
    end
    msg.req = req;
    rx_queue[peer * 3 + 2].push_back(msg);
    return req;
  endfunction

  // A raw header beat for protocol error cases.
  function automatic void remote_raw_response(int peer, bit [63:0] header);
    tl_link_msg msg = new();
    msg.header = header;
    rx_queue[peer * 3 + 1].push_back(msg);
  endfunction

  function automatic int rx_backlog(int peer, int tc);
    return rx_queue[peer * 3 + tc].size() + rx_pending[peer * 3 + tc].size();
  endfunction

  function automatic int responses_owed();
    int count;
    count = response_queue.size() + response_held.size();
    for (int p = 0; p < PEERS; p++)
      count += rx_queue[p * 3 + 1].size() + rx_pending[p * 3 + 1].size();
    return count;
  endfunction

  function automatic int rx_busy();
    int count;
    count = rx_in_flit;
    for (int s = 0; s < PEERS * 3; s++)
      count += rx_queue[s].size() + rx_pending[s].size();
    return count;
  endfunction

  function automatic int credits_unreturned();
    int count;
    count = credit_queue.size() + credit_held.size();
    for (int p = 0; p < PEERS; p++)
      for (int c = 0; c < 3; c++)
        count += rx_outstanding[p][c];
    return count;
  endfunction

endmodule
