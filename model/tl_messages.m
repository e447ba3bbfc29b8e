-- Cut down to finish within five minutes. Left out: atomics and TC2 (an
-- atomic holds a tag and a slot, as a read and a write do here), flits in
-- flight (a flit is parsed in the step that sends it, so TC1 credits return
-- at once and are not counted), strobe and poisoned beats, more than one
-- message per flit apart from riding write acks, requests to this port from
-- more than one peer, the synchronizer delays of a reset, and resets of a
-- peer. Tag and slot n always go to peer n mod 2. Each peer holds one of
-- our requests or its response at a time. The local memory is taken to be
-- reset with the fabric domain.

const
  PEERS: 2;
  TAGS: 2;
  SLOTS: 2;
  RECORDS: 1;
  REQUESTERS: 1;   -- peers that send requests to this port
  PEER_IDS: 1;     -- requests one peer may have outstanding to this port
  LIMIT: 1;        -- flits of every pool
  EPOCHS: 4;
  GHOSTS: 2;
  HELD: 1;         -- responses a peer holds for this port

type
  peer_t: 0..PEERS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  record_t: 0..RECORDS-1;
  peer_id_t: 0..PEER_IDS-1;
  epoch_t: 0..EPOCHS-1;
  ghost_t: 0..GHOSTS-1;
  id_t: 0..3;
  class_t: 0..1;   -- TC0 requests, TC1 responses
  pool_t: 0..LIMIT;
  count_t: 0..8;
  kind_t: enum { RD_REQ, WR_REQ, RD_RSP, WR_ACK };

  message_t: record
    kind: kind_t;
    id: id_t;
    epoch: epoch_t;
    ghost: ghost_t;  -- stands for the data and identity of a request
    slverr: boolean;
  end;

  flit_t: record
    class: class_t;
    head: message_t;
    rides: boolean;  -- a write ack in a free header slot of a TC0 flit
    ride: message_t;
  end;

  held_t: record
    count: 0..HELD;
    message: array [0..HELD-1] of message_t;
  end;

  entry_state_t: enum { FREE, QUEUED, SENT, DONE };

  entry_t: record                     -- read tag or write-ack slot
    state: entry_state_t;
    peer: peer_t;
    ghost: ghost_t;
    slverr: boolean;
  end;

  record_state_t: enum { R_FREE, R_QUEUED, R_SERVICE, R_ANSWER, R_ERROR };

  request_record_t: record
    state: record_state_t;
    peer: peer_t;
    kind: kind_t;
    id: peer_id_t;
  end;

  service_t: record                   -- memory operations by record index
    live: boolean;
    orphan: boolean;                  -- started before a link reset
  end;

  peer_request_t: enum { P_IDLE, P_READ, P_WRITE };

  remote_t: record
    inbox: held_t;                    -- requests from this port, one per credit
    outbox: held_t;                   -- their responses, not yet sent
    request: array [peer_id_t] of peer_request_t;
    pool: pool_t;                     -- TC0 flits towards this port
  end;

var
  -- FABRIC SIDE
  tag: array [tag_t] of entry_t;
  tag_head: tag_t;
  tag_tail: tag_t;
  slot: array [slot_t] of entry_t;
  slot_head: slot_t;
  slot_tail: slot_t;
  read_issue: ghost_t;
  read_release: ghost_t;
  write_issue: ghost_t;
  write_release: ghost_t;
  service: array [record_t] of service_t;

  -- LINK SIDE
  epoch: epoch_t;
  epoch_hold: boolean;
  pending: array [epoch_t] of count_t;
  pool: array [peer_t] of pool_t;    -- TC0 flits towards each peer
  request_record: array [record_t] of request_record_t;
  queued: array [peer_t] of pool_t;   -- inbound flits in the inbound queue
  owed: array [peer_t] of pool_t;     -- inbound flits read out, credit not returned

  -- PEERS
  remote: array [peer_t] of remote_t;

  resets_over: boolean;

-- PEER STORES

procedure hold(var h: held_t; m: message_t);
begin
  assert h.count < HELD "peer store overflow";
  h.message[h.count] := m;
  h.count := h.count + 1;
end;

procedure drop(var h: held_t; i: 0..HELD-1);
begin
  for j: 0..HELD-1 do
    if j >= i & j + 1 < h.count then
      h.message[j] := h.message[j + 1];
    end;
  end;
  h.count := h.count - 1;
  undefine h.message[h.count];
end;

function message(k: kind_t; id: id_t; e: epoch_t; g: ghost_t; err: boolean): message_t;
var m: message_t;
begin
  m.kind := k;
  m.id := id;
  m.epoch := e;
  m.ghost := g;
  m.slverr := err;
  return m;
end;

function records_used(): count_t;
var n: count_t;
begin
  n := 0;
  for r: record_t do
    if request_record[r].state != R_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Records that requests already sent or still allowed by credit may need.
function records_promised(): count_t;
var n: count_t;
begin
  n := 0;
  for q: peer_t do
    if q < REQUESTERS then
      n := n + LIMIT - owed[q] - queued[q];
    end;
  end;
  return n;
end;

procedure free_record(r: record_t);
begin
  request_record[r].state := R_FREE;
  undefine request_record[r].peer;
  undefine request_record[r].kind;
  undefine request_record[r].id;
end;

function answer(r: record_t): message_t;
var k: kind_t;
begin
  if request_record[r].kind = RD_REQ then
    k := RD_RSP;
  else
    k := WR_ACK;
  end;
  return message(k, request_record[r].id, 0, 0, request_record[r].state = R_ERROR);
end;

-- RESPONSES ARRIVING AT THIS PORT

procedure take_response(p: peer_t; m: message_t);
begin
  assert pending[m.epoch] > 0 "response for no request of its epoch";
  pending[m.epoch] := pending[m.epoch] - 1;

  -- An epoch that has come round again stays closed until its old
  -- responses have drained, and a response of a closed epoch is stale too.
  if m.epoch != epoch | epoch_hold then
    return;
  end;

  if m.kind = RD_RSP then
    assert tag[m.id].state = SENT & tag[m.id].peer = p "unexpected read response";
    assert m.ghost = tag[m.id].ghost "read data of another request";
    tag[m.id].state := DONE;
    tag[m.id].slverr := m.slverr;
  elsif m.kind = WR_ACK then
    assert slot[m.id].state = SENT & slot[m.id].peer = p "unexpected write ack";
    assert m.ghost = slot[m.id].ghost "write ack of another request";
    slot[m.id].state := DONE;
    slot[m.id].slverr := m.slverr;
  else
    error "request where a response was expected";
  end;
end;

-- RESPONSES ARRIVING AT A PEER

procedure peer_take_response(p: peer_t; m: message_t);
begin
  if m.kind = RD_RSP then
    assert remote[p].request[m.id] = P_READ "peer got an unexpected read response";
  elsif m.kind = WR_ACK then
    assert remote[p].request[m.id] = P_WRITE "peer got an unexpected write ack";
  else
    error "peer got a request where a response was expected";
  end;
  remote[p].request[m.id] := P_IDLE;
end;

-- RECEIVE PARSE

procedure port_receives(p: peer_t; f: flit_t);
var found: boolean;
begin
  if f.class = 1 then
    take_response(p, f.head);
  else
    assert f.head.kind = RD_REQ | f.head.kind = WR_REQ "response in a request slot";
    found := false;
    for r: record_t do
      if !found & request_record[r].state = R_FREE then
        found := true;
        request_record[r].state := R_QUEUED;
        request_record[r].peer := p;
        request_record[r].kind := f.head.kind;
        request_record[r].id := f.head.id;
      end;
    end;
    assert found "no request record for a credited flit";
    queued[p] := queued[p] + 1;
    if f.rides then
      take_response(p, f.ride);
    end;
  end;
end;

-- PEER RECEIVE

procedure peer_receives(p: peer_t; f: flit_t);
begin
  if f.class = 1 then
    peer_take_response(p, f.head);
  else
    assert f.head.kind = RD_REQ | f.head.kind = WR_REQ "peer got a response in a request slot";
    assert remote[p].inbox.count < LIMIT "peer got a flit beyond its credit";
    hold(remote[p].inbox, f.head);
    if f.rides then
      peer_take_response(p, f.ride);
    end;
  end;
end;

-- REQUESTS FROM THE FABRIC

ruleset p: peer_t do

  rule "fabric issues a read"
    tag[tag_head].state = FREE & tag_head % PEERS = p
  ==>
  begin
    tag[tag_head].state := QUEUED;
    tag[tag_head].peer := p;
    tag[tag_head].ghost := read_issue;
    tag[tag_head].slverr := false;
    read_issue := (read_issue + 1) % GHOSTS;
    tag_head := (tag_head + 1) % TAGS;
  end;

  rule "fabric issues a write"
    slot[slot_head].state = FREE & slot_head % PEERS = p
  ==>
  begin
    slot[slot_head].state := QUEUED;
    slot[slot_head].peer := p;
    slot[slot_head].ghost := write_issue;
    slot[slot_head].slverr := false;
    write_issue := (write_issue + 1) % GHOSTS;
    slot_head := (slot_head + 1) % SLOTS;
  end;

end;

-- RELEASE IN REQUEST ORDER

rule "fabric releases the oldest read"
  tag[tag_tail].state = DONE
==>
begin
  assert tag[tag_tail].ghost = read_release "read released out of order";
  read_release := (read_release + 1) % GHOSTS;
  tag[tag_tail].state := FREE;
  undefine tag[tag_tail].peer;
  undefine tag[tag_tail].ghost;
  undefine tag[tag_tail].slverr;
  tag_tail := (tag_tail + 1) % TAGS;
end;

rule "fabric releases the oldest write"
  slot[slot_tail].state = DONE
==>
begin
  assert slot[slot_tail].ghost = write_release "write acknowledged out of order";
  write_release := (write_release + 1) % GHOSTS;
  slot[slot_tail].state := FREE;
  undefine slot[slot_tail].peer;
  undefine slot[slot_tail].ghost;
  undefine slot[slot_tail].slverr;
  slot_tail := (slot_tail + 1) % SLOTS;
end;

-- PACKETIZER

-- A request leaves only while its pool has credit and, after an epoch
-- change, only once no response of the new epoch can still arrive.
ruleset id: id_t; r: 0..RECORDS do

  rule "link sends a read request"
    id < TAGS & tag[id].state = QUEUED
    & pool[tag[id].peer] < LIMIT
    & !(epoch_hold & pending[epoch] > 0)
    & (r = RECORDS
       | ((request_record[r].state = R_ANSWER | request_record[r].state = R_ERROR)
          & request_record[r].peer = tag[id].peer & request_record[r].kind = WR_REQ))
  ==>
  var f: flit_t;
  begin
    epoch_hold := false;
    f.class := 0;
    f.head := message(RD_REQ, id, epoch, tag[id].ghost, false);
    f.rides := r < RECORDS;
    if r < RECORDS then
      f.ride := answer(r);
      free_record(r);
    end;
    pool[tag[id].peer] := pool[tag[id].peer] + 1;
    pending[epoch] := pending[epoch] + 1;
    tag[id].state := SENT;
    peer_receives(tag[id].peer, f);
  end;

  rule "link sends a write request"
    id < SLOTS & slot[id].state = QUEUED
    & pool[slot[id].peer] < LIMIT
    & !(epoch_hold & pending[epoch] > 0)
    & (r = RECORDS
       | ((request_record[r].state = R_ANSWER | request_record[r].state = R_ERROR)
          & request_record[r].peer = slot[id].peer & request_record[r].kind = WR_REQ))
  ==>
  var f: flit_t;
  begin
    epoch_hold := false;
    f.class := 0;
    f.head := message(WR_REQ, id, epoch, slot[id].ghost, false);
    f.rides := r < RECORDS;
    if r < RECORDS then
      f.ride := answer(r);
      free_record(r);
    end;
    pool[slot[id].peer] := pool[slot[id].peer] + 1;
    pending[epoch] := pending[epoch] + 1;
    slot[id].state := SENT;
    peer_receives(slot[id].peer, f);
  end;

end;

ruleset r: record_t do

  rule "link sends a response in a TC1 flit"
    (request_record[r].state = R_ANSWER | request_record[r].state = R_ERROR)
  ==>
  var f: flit_t;
  var p: peer_t;
  begin
    f.class := 1;
    f.head := answer(r);
    f.rides := false;
    p := request_record[r].peer;
    free_record(r);
    peer_receives(p, f);
  end;

end;

-- INBOUND CREDIT

ruleset p: peer_t do

  -- The credit goes back only when the records that credited flits may
  -- still need stay available after it.
  rule "link returns an inbound credit"
    owed[p] > 0 & records_used() + records_promised() + 1 <= RECORDS
  ==>
  begin
    owed[p] := owed[p] - 1;
    remote[p].pool := remote[p].pool - 1;
  end;

end;

-- LOCAL MEMORY

ruleset r: record_t do

  -- An orphan of the same index must finish first, because the initiator
  -- reuses its AXI ID.
  rule "fabric reads a request from the inbound queue"
    request_record[r].state = R_QUEUED & !service[r].orphan
  ==>
  begin
    request_record[r].state := R_SERVICE;
    queued[request_record[r].peer] := queued[request_record[r].peer] - 1;
    owed[request_record[r].peer] := owed[request_record[r].peer] + 1;
    service[r].live := true;
  end;

  rule "memory completes a request"
    service[r].live
  ==>
  begin
    assert request_record[r].state = R_SERVICE "memory response for a record not in service";
    request_record[r].state := R_ANSWER;
    service[r].live := false;
  end;

  rule "memory completes an orphan"
    service[r].orphan
  ==>
  begin
    service[r].orphan := false;
  end;

end;

-- REMOTE PEERS

ruleset p: peer_t do

  rule "peer sends a response in a TC1 flit"
    remote[p].outbox.count > 0
  ==>
  var f: flit_t;
  begin
    f.class := 1;
    f.head := remote[p].outbox.message[0];
    f.rides := false;
    drop(remote[p].outbox, 0);
    pool[p] := pool[p] - 1;
    port_receives(p, f);
  end;

end;

ruleset p: peer_t; i: 0..LIMIT-1 do

  -- The peer keeps the credit until the response has left.
  rule "peer serves a request from this port"
    i < remote[p].inbox.count & remote[p].outbox.count < HELD
  ==>
  var m: message_t;
  begin
    m := remote[p].inbox.message[i];
    drop(remote[p].inbox, i);
    if m.kind = RD_REQ then
      m.kind := RD_RSP;
    else
      m.kind := WR_ACK;
    end;
    hold(remote[p].outbox, m);
  end;

end;

ruleset p: peer_t; id: peer_id_t; write: boolean; ride: boolean do

  rule "peer sends a request"
    p < REQUESTERS & remote[p].request[id] = P_IDLE & remote[p].pool < LIMIT
    & (!ride | (remote[p].outbox.count > 0 & remote[p].outbox.message[0].kind = WR_ACK))
  ==>
  var f: flit_t;
  begin
    f.class := 0;
    if write then
      f.head := message(WR_REQ, id, 0, 0, false);
      remote[p].request[id] := P_WRITE;
    else
      f.head := message(RD_REQ, id, 0, 0, false);
      remote[p].request[id] := P_READ;
    end;
    f.rides := ride;
    if ride then
      f.ride := remote[p].outbox.message[0];
      drop(remote[p].outbox, 0);
      pool[p] := pool[p] - 1;
    end;
    remote[p].pool := remote[p].pool + 1;
    port_receives(p, f);
  end;

end;

-- RESETS

-- The master on the fabric side is reset too, so its outstanding requests
-- are abandoned. Their responses must be dropped by epoch.
rule "fabric reset alone"
  !resets_over
==>
begin
  for t: tag_t do
    tag[t].state := FREE;
    undefine tag[t].peer;
    undefine tag[t].ghost;
    undefine tag[t].slverr;
  end;
  for w: slot_t do
    slot[w].state := FREE;
    undefine slot[w].peer;
    undefine slot[w].ghost;
    undefine slot[w].slverr;
  end;
  tag_head := 0;
  tag_tail := 0;
  slot_head := 0;
  slot_tail := 0;
  read_release := read_issue;
  write_release := write_issue;

  for r: record_t do
    service[r].live := false;
    service[r].orphan := false;
  end;

  -- link side answers every accepted request with an error
  for r: record_t do
    if request_record[r].state != R_FREE then
      request_record[r].state := R_ERROR;
    end;
  end;
  for q: peer_t do
    owed[q] := owed[q] + queued[q];
    queued[q] := 0;
  end;

  epoch := (epoch + 1) % EPOCHS;
  epoch_hold := true;
end;

-- The link layer re-initializes the peers together with this port, so
-- nothing in flight survives and each peer ends its own requests with an
-- error.
rule "link reset alone"
  !resets_over
==>
begin
  for t: tag_t do
    if tag[t].state != FREE & tag[t].state != DONE then
      tag[t].state := DONE;
      tag[t].slverr := true;
    end;
  end;
  for w: slot_t do
    if slot[w].state != FREE & slot[w].state != DONE then
      slot[w].state := DONE;
      slot[w].slverr := true;
    end;
  end;

  -- started memory operations finish and their responses are dropped
  for r: record_t do
    if service[r].live then
      service[r].live := false;
      service[r].orphan := true;
    end;
  end;

  for r: record_t do
    free_record(r);
  end;
  for e: epoch_t do
    pending[e] := 0;
  end;
  epoch_hold := false;

  for q: peer_t do
    queued[q] := 0;
    owed[q] := 0;
    pool[q] := 0;
    remote[q].inbox.count := 0;
    remote[q].outbox.count := 0;
    undefine remote[q].inbox.message;
    undefine remote[q].outbox.message;
    for id: peer_id_t do
      remote[q].request[id] := P_IDLE;
    end;
    remote[q].pool := 0;
  end;
end;

-- Liveness is checked in the copy of each state from which no reset follows.
rule "no more resets"
  !resets_over
==>
begin
  resets_over := true;
end;

-- START

startstate
begin
  for t: tag_t do
    tag[t].state := FREE;
    undefine tag[t].peer;
    undefine tag[t].ghost;
    undefine tag[t].slverr;
  end;
  for w: slot_t do
    slot[w].state := FREE;
    undefine slot[w].peer;
    undefine slot[w].ghost;
    undefine slot[w].slverr;
  end;
  tag_head := 0;
  tag_tail := 0;
  slot_head := 0;
  slot_tail := 0;
  read_issue := 0;
  read_release := 0;
  write_issue := 0;
  write_release := 0;
  for r: record_t do
    service[r].live := false;
    service[r].orphan := false;
  end;

  epoch := 0;
  epoch_hold := false;
  for e: epoch_t do
    pending[e] := 0;
  end;
  for r: record_t do
    free_record(r);
  end;
  for q: peer_t do
    queued[q] := 0;
    owed[q] := 0;
    pool[q] := 0;
    remote[q].inbox.count := 0;
    remote[q].outbox.count := 0;
    undefine remote[q].inbox.message;
    undefine remote[q].outbox.message;
    for id: peer_id_t do
      remote[q].request[id] := P_IDLE;
    end;
    remote[q].pool := 0;
  end;
  resets_over := false;
end;

-- PROPERTIES

invariant "outbound credits match flits held"
  forall q: peer_t do
    pool[q] = remote[q].inbox.count + remote[q].outbox.count
  end;

invariant "inbound credits match flits held"
  forall q: peer_t do
    remote[q].pool = queued[q] + owed[q]
  end;

invariant "records never short"
  records_used() + records_promised() <= RECORDS;

function in_flight(e: epoch_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: peer_t do
    for i: 0..HELD-1 do
      if i < remote[q].inbox.count then
        if remote[q].inbox.message[i].epoch = e then
          n := n + 1;
        end;
      end;
      if i < remote[q].outbox.count then
        if remote[q].outbox.message[i].epoch = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "epoch counts match requests in flight"
  forall e: epoch_t do pending[e] = in_flight(e) end;

liveness "every request can complete"
  forall t: tag_t do tag[t].state = FREE end
  & forall w: slot_t do slot[w].state = FREE end
  & forall q: peer_t do forall id: peer_id_t do remote[q].request[id] = P_IDLE end end;
