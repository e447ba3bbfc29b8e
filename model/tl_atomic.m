const
  ATOMICS: 3;
  LINES: 2;
  ENTRIES: 2;
  WRITE_VALUE: 4;   -- the plain write stores a value that no ADD can reach
  SHARED_AWID: true;  -- every atomic write uses one AWID

type
  op_t: 0..ATOMICS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..7;

  entry_state_t: enum { E_FREE, E_READ, E_FOLLOW, E_READY, E_EXECUTE, E_WRITE, E_WAIT_B };

  table_entry_t: record
    state: entry_state_t;
    op: op_t;
    line: line_t;
    source: 0..ATOMICS;           -- older atomic whose result it takes, ATOMICS on a miss
    data: value_t;                -- read data, or result once executed
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    hit: boolean;                 -- issue stage only
    source: 0..ATOMICS;
  end;

  plain_state_t: enum { P_WAITING, P_HELD, P_SENT, P_PERFORMED, P_DONE };

var
  -- INPUTS
  arrived: 0..ATOMICS;
  atomic_line: array [op_t] of line_t;
  plain_state: plain_state_t;
  plain_line: line_t;
  plain_stamp: 0..ATOMICS;          -- atomics that left the queue before it

  -- PIPELINE
  compare: stage_t;
  issue: stage_t;
  table: array [entry_t] of table_entry_t;
  execute_valid: boolean;
  execute_entry: entry_t;
  write_valid: boolean;
  write_entry: entry_t;

  -- MEMORY
  memory: array [line_t] of value_t;
  read_pending: array [entry_t] of boolean;
  write_pending: array [entry_t] of boolean;
  write_order: array [entry_t] of 0..ENTRIES;   -- issue order of atomic writes
  b_pending: array [entry_t] of boolean;
  b_order: array [entry_t] of 0..ENTRIES;       -- order of their write responses

  -- RESULTS
  old: array [op_t] of value_t;
  done: array [op_t] of boolean;

-- HELPERS

function in_flight(l: line_t): boolean;
begin
  return (compare.valid & compare.line = l)
    | (issue.valid & issue.line = l)
    | exists e: entry_t do table[e].state != E_FREE & table[e].line = l end;
end;

function entry_of(o: op_t): 0..ENTRIES;
begin
  for e: entry_t do
    if table[e].state != E_FREE then
      if table[e].op = o then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

procedure free_entry(e: entry_t);
begin
  table[e].state := E_FREE;
  undefine table[e].op;
  undefine table[e].line;
  undefine table[e].source;
  undefine table[e].data;
end;

-- INBOUND QUEUE

-- An atomic waits at the head of its queue, ahead of compare, while an
-- older plain write to its line has no write response. Waiting in compare
-- would deadlock against the held write.
ruleset l: line_t do

  rule "atomic leaves the inbound queue"
    arrived < ATOMICS & !compare.valid
    & !(plain_state != P_WAITING & plain_state != P_DONE & plain_line = l)
  ==>
  begin
    compare.valid := true;
    compare.op := arrived;
    compare.line := l;
    compare.hit := false;
    undefine compare.source;
    atomic_line[arrived] := l;
    arrived := arrived + 1;
  end;

  rule "plain write leaves the inbound queue"
    plain_state = P_WAITING
  ==>
  begin
    plain_state := P_HELD;
    plain_line := l;
    plain_stamp := arrived;
  end;

end;

-- PLAIN WRITE

rule "plain write is issued"
  plain_state = P_HELD & !in_flight(plain_line)
==>
begin
  plain_state := P_SENT;
end;

-- CLOCK EDGE

rule "clock"
  compare.valid | issue.valid | execute_valid | write_valid
  | exists e: entry_t do table[e].state = E_READY end
==>
var entry: 0..ENTRIES;
var source_entry: 0..ENTRIES;
var next_execute: 0..ENTRIES;
var value: value_t;
var issued: boolean;
var youngest: 0..ATOMICS;
var slot: 0..ENTRIES;
begin
  -- write stage
  if write_valid then
    table[write_entry].state := E_WAIT_B;
    write_pending[write_entry] := true;
    slot := 0;
    for e: entry_t do
      if write_order[e] != ENTRIES then
        slot := slot + 1;
      end;
    end;
    write_order[write_entry] := slot;
    write_valid := false;
    undefine write_entry;
  end;

  -- execute stage, result forwarded to followers
  if execute_valid then
    entry := execute_entry;
    value := table[entry].data;
    old[table[entry].op] := value;
    table[entry].data := (value + 1) % 8;
    table[entry].state := E_WRITE;
    for e: entry_t do
      if table[e].state = E_FOLLOW then
        if table[e].source = table[entry].op then
          table[e].data := table[entry].data;
          table[e].state := E_READY;
        end;
      end;
    end;
    write_valid := true;
    write_entry := entry;
    execute_valid := false;
    undefine execute_entry;
  end;

  -- pick the oldest ready entry for execute
  next_execute := ENTRIES;
  for e: entry_t do
    if table[e].state = E_READY then
      if next_execute = ENTRIES then
        next_execute := e;
      elsif table[e].op < table[next_execute].op then
        next_execute := e;
      end;
    end;
  end;

  -- issue stage takes an entry, or stalls when the table is full
  issued := false;
  if issue.valid then
    entry := ENTRIES;
    for e: entry_t do
      if entry = ENTRIES & table[e].state = E_FREE then
        entry := e;
      end;
    end;
    if entry != ENTRIES then
      issued := true;
      table[entry].op := issue.op;
      table[entry].line := issue.line;
      -- The hit registered in compare is dropped when its entry retired
      -- meanwhile, because memory then holds the result.
      source_entry := ENTRIES;
      if issue.hit then
        source_entry := entry_of(issue.source);
      end;
      if source_entry != ENTRIES then
        table[entry].source := issue.source;
        if table[source_entry].state = E_WRITE | table[source_entry].state = E_WAIT_B then
          table[entry].data := table[source_entry].data;
          table[entry].state := E_READY;
        else
          table[entry].state := E_FOLLOW;
        end;
      else
        table[entry].state := E_READ;
        table[entry].source := ATOMICS;
        read_pending[entry] := true;
      end;
    end;
  end;

  if next_execute != ENTRIES then
    execute_valid := true;
    execute_entry := next_execute;
    table[next_execute].state := E_EXECUTE;
  end;

  -- compare stage, registered into issue
  if issued | !issue.valid then
    if compare.valid then
      youngest := ATOMICS;
      for e: entry_t do
        if table[e].state != E_FREE & table[e].op != compare.op then
          if table[e].line = compare.line then
            if youngest = ATOMICS then
              youngest := table[e].op;
            elsif table[e].op > youngest then
              youngest := table[e].op;
            end;
          end;
        end;
      end;
      issue.valid := true;
      issue.op := compare.op;
      issue.line := compare.line;
      issue.hit := youngest != ATOMICS;
      if youngest != ATOMICS then
        issue.source := youngest;
      else
        undefine issue.source;
      end;
      compare.valid := false;
      undefine compare.op;
      undefine compare.line;
      undefine compare.hit;
      undefine compare.source;
    else
      issue.valid := false;
      undefine issue.op;
      undefine issue.line;
      undefine issue.hit;
      undefine issue.source;
    end;
  end;
end;

-- LOCAL MEMORY

ruleset e: entry_t do

  rule "memory answers a read"
    read_pending[e]
  ==>
  begin
    read_pending[e] := false;
    table[e].data := memory[table[e].line];
    table[e].state := E_READY;
  end;

  -- Writes with one AXI ID are performed, and answered, in issue order.
  rule "memory performs an atomic write"
    write_pending[e] & (!SHARED_AWID | write_order[e] = 0)
  ==>
  begin
    write_pending[e] := false;
    memory[table[e].line] := table[e].data;
    b_pending[e] := true;
    b_order[e] := 0;
    for f: entry_t do
      if b_pending[f] & f != e then
        b_order[e] := b_order[e] + 1;
      end;
    end;
    for f: entry_t do
      if write_order[f] != ENTRIES & write_order[f] > write_order[e] then
        write_order[f] := write_order[f] - 1;
      end;
    end;
    write_order[e] := ENTRIES;
  end;

  rule "memory returns an atomic write response"
    b_pending[e] & (!SHARED_AWID | b_order[e] = 0)
  ==>
  begin
    b_pending[e] := false;
    for f: entry_t do
      if b_order[f] != ENTRIES & b_order[f] > b_order[e] then
        b_order[f] := b_order[f] - 1;
      end;
    end;
    b_order[e] := ENTRIES;
    done[table[e].op] := true;
    free_entry(e);
  end;

end;

rule "memory performs the plain write"
  plain_state = P_SENT
==>
begin
  memory[plain_line] := WRITE_VALUE;
  plain_state := P_PERFORMED;
end;

rule "memory returns the plain write response"
  plain_state = P_PERFORMED
==>
begin
  plain_state := P_DONE;
end;

-- START

startstate
begin
  arrived := 0;
  undefine atomic_line;
  plain_state := P_WAITING;
  undefine plain_line;
  undefine plain_stamp;
  compare.valid := false;
  issue.valid := false;
  for e: entry_t do
    free_entry(e);
    read_pending[e] := false;
    write_pending[e] := false;
    write_order[e] := ENTRIES;
    b_pending[e] := false;
    b_order[e] := ENTRIES;
  end;
  execute_valid := false;
  write_valid := false;
  for l: line_t do
    memory[l] := 0;
  end;
  undefine old;
  for o: op_t do
    done[o] := false;
  end;
end;

-- PROPERTIES

-- Operations on one line take effect in the order in which they left the
-- inbound queue.
function serial(l: line_t): boolean;
var before: 0..ATOMICS;
var after: 0..ATOMICS;
begin
  before := 0;
  after := 0;
  for o: op_t do
    if atomic_line[o] = l then
      if plain_line = l & o >= plain_stamp then
        if old[o] != WRITE_VALUE + after then
          return false;
        end;
        after := after + 1;
      else
        if old[o] != before then
          return false;
        end;
        before := before + 1;
      end;
    end;
  end;
  if plain_line = l then
    return memory[l] = WRITE_VALUE + after;
  end;
  return memory[l] = before;
end;

function finished(): boolean;
begin
  return arrived = ATOMICS & plain_state = P_DONE & forall o: op_t do done[o] end;
end;

invariant "old values and memory follow inbound order"
  finished() -> forall l: line_t do serial(l) end;

liveness "every operation completes"
  finished();
