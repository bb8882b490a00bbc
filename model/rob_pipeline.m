-- =============================================================================
-- rob_pipeline.m : reorder buffer, bank arbiter and drain, cycle by cycle
-- =============================================================================

-- One stop's back end with two writers, two banks and four tags. One firing
-- of "cycle" is one fclk edge, with every client_ready value tried. Beats
-- reach the writers between edges in any order and with any age relation.

const
  BANKS          : 2;
  TAGS           : 4;
  WRITERS        : 2;
  FIFO_DEPTH     : 4;
  ROWS           : TAGS / BANKS;
  PROGRESS_BOUND : 3;

type
  bank_t       : 0..BANKS-1;
  tag_t        : 0..TAGS-1;
  beat_t       : 0..1;
  round_t      : 0..1;
  writer_t     : 0..WRITERS-1;
  address_t    : 0..2*ROWS-1;
  fifo_index_t : 0..FIFO_DEPTH-1;
  in_flight_t  : 0..FIFO_DEPTH;
  operation_t  : enum { IDLE, WRITE, READ };

  -- Writers hold equal ages or one is older. The order is undefined unless
  -- both writers hold a beat.
  order_t      : enum { SAME_AGE, FIRST_OLDER, SECOND_OLDER };

  -- Data is the identity of the beat that was written, so a wrong or stale
  -- read shows at the client. Idle fields are undefined.
  data_t : record
    tag   : tag_t;
    beat  : beat_t;
    round : round_t;
  end;

  entry_t : record
    valid : boolean;
    data  : data_t;
  end;

  -- registered bank input stage: address, enables and write data
  stage_t : record
    operation : operation_t;
    address   : address_t;
    data      : data_t;
  end;

  fifo_t : array [fifo_index_t] of entry_t;

  state_t : record
    -- writers and their age order
    writer       : array [writer_t] of entry_t;
    order        : order_t;

    -- banks
    stage        : array [bank_t] of stage_t;
    memory       : array [bank_t] of array [address_t] of data_t;
    read_out     : array [bank_t] of entry_t;
    arrival      : array [tag_t] of array [beat_t] of boolean;

    -- drain
    drain_tag    : tag_t;
    drain_beat   : beat_t;
    capture      : boolean;
    capture_bank : bank_t;
    in_flight    : in_flight_t;
    fifo         : fifo_t;
    credit       : boolean;
    credit_tag   : tag_t;

    -- client and slices
    round        : array [tag_t] of round_t;
    returned     : array [tag_t] of array [beat_t] of boolean;
    delivered    : array [tag_t] of array [beat_t] of boolean;
    next_tag     : tag_t;
    next_beat    : beat_t;
  end;

var
  rob : state_t;


-- =============================================================================
-- Addresses and entries
-- =============================================================================

function bank_of(t : tag_t) : bank_t;
begin
  return t % BANKS;
end;

function address_of(t : tag_t; b : beat_t) : address_t;
begin
  return (t / BANKS) * 2 + b;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.operation := IDLE;
end;

function fifo_count(var q : fifo_t) : in_flight_t;
var
  n : in_flight_t;
begin
  n := 0;
  for i : fifo_index_t do
    if q[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- writer w wins a bank against the other writer, equal ages going to
-- writer 0 (the clockwise queue)
function older_writer(var st : state_t; w : writer_t) : boolean;
begin
  if st.order = SECOND_OLDER then
    return w = 1;
  endif;
  return w = 0;
end;


-- =============================================================================
-- One fclk edge
-- =============================================================================

procedure edge(var st : state_t; ready : boolean; var progressed : boolean);
var
  nx          : state_t;
  head        : entry_t;
  read_grant  : boolean;
  read_bank   : bank_t;
  granted     : array [writer_t] of boolean;
  candidate   : array [writer_t] of boolean;
  winner      : writer_t;
  found       : boolean;
  t           : tag_t;
  b           : beat_t;
  count       : in_flight_t;
begin
  nx := st;
  progressed := false;

  -- client handshake, one beat from the FIFO head register
  nx.credit := false;
  undefine nx.credit_tag;
  head := st.fifo[0];
  if ready & head.valid then
    assert head.data.tag = st.next_tag & head.data.beat = st.next_beat
      "beat delivered out of tag order";
    assert head.data.round = st.round[head.data.tag]
      "stale beat delivered";
    nx.delivered[head.data.tag][head.data.beat] := true;
    for i : fifo_index_t do
      if i < FIFO_DEPTH - 1 then
        nx.fifo[i] := st.fifo[i + 1];
      else
        clear_entry(nx.fifo[i]);
      endif;
    endfor;
    progressed := true;
    if head.data.beat = 1 then
      nx.credit := true;
      nx.credit_tag := head.data.tag;
      nx.next_tag := (head.data.tag + 1) % TAGS;
      nx.next_beat := 0;
    else
      nx.next_beat := 1;
    endif;
  endif;

  -- credit seen, tag requested again
  if st.credit then
    t := st.credit_tag;
    assert st.delivered[t][0] & st.delivered[t][1]
      "credit before both beats were delivered";
    nx.round[t] := 1 - st.round[t];
    for bb : beat_t do
      nx.returned[t][bb] := false;
      nx.delivered[t][bb] := false;
    endfor;
  endif;

  -- drain request for the next edge, limited by FIFO plus reads in flight
  t := st.drain_tag;
  b := st.drain_beat;
  count := fifo_count(st.fifo);
  read_grant := false;
  if count + st.in_flight < FIFO_DEPTH then
    if b = 0 then
      read_grant := st.arrival[t][0] & st.arrival[t][1];
    else
      read_grant := true;
    endif;
  endif;
  read_bank := bank_of(t);

  -- arbiter, one cycle ahead: the drain read wins, then the older writer
  for w : writer_t do
    granted[w] := false;
  endfor;
  for k : bank_t do
    clear_stage(nx.stage[k]);
    if read_grant & read_bank = k then
      nx.stage[k].operation := READ;
      nx.stage[k].address := address_of(t, b);
    else
      found := false;
      for w : writer_t do
        candidate[w] := false;
        if st.writer[w].valid then
          candidate[w] := bank_of(st.writer[w].data.tag) = k;
        endif;
      endfor;
      for w : writer_t do
        if candidate[w] & !found then
          if !candidate[1 - w] then
            winner := w;
            found := true;
          elsif older_writer(st, w) then
            winner := w;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        granted[winner] := true;
        nx.stage[k].operation := WRITE;
        nx.stage[k].address := address_of(st.writer[winner].data.tag,
                                          st.writer[winner].data.beat);
        nx.stage[k].data := st.writer[winner].data;
      endif;
    endif;
  endfor;

  for w : writer_t do
    if granted[w] then
      clear_entry(nx.writer[w]);
      undefine nx.order;
    endif;
  endfor;

  -- read grant: clear the arrival bit and advance the drain
  if read_grant then
    assert st.arrival[t][b] "drain read of an entry that has not arrived";
    nx.arrival[t][b] := false;
    if b = 0 then
      nx.drain_beat := 1;
    else
      nx.drain_beat := 0;
      nx.drain_tag := (t + 1) % TAGS;
    endif;
  endif;

  -- capture of the read data from the last SRAM edge into the FIFO
  if st.capture then
    assert st.read_out[st.capture_bank].valid
      "capture of an SRAM output that was not read";
    assert !nx.fifo[FIFO_DEPTH - 1].valid "output FIFO overflow";
    found := false;
    for i : fifo_index_t do
      if !found & !nx.fifo[i].valid then
        nx.fifo[i] := st.read_out[st.capture_bank];
        found := true;
      endif;
    endfor;
    progressed := true;
  endif;

  -- SRAM edge: a loaded stage always performs its access
  nx.capture := false;
  undefine nx.capture_bank;
  for k : bank_t do
    clear_entry(nx.read_out[k]);
    if st.stage[k].operation = WRITE then
      t := st.stage[k].data.tag;
      b := st.stage[k].data.beat;
      assert !st.arrival[t][b] "write to a reorder entry that is still full";
      nx.memory[k][st.stage[k].address] := st.stage[k].data;
      nx.arrival[t][b] := true;
      progressed := true;
    elsif st.stage[k].operation = READ then
      assert !isundefined(st.memory[k][st.stage[k].address].tag)
        "read of a reorder entry never written";
      nx.read_out[k].valid := true;
      nx.read_out[k].data := st.memory[k][st.stage[k].address];
      nx.capture := true;
      nx.capture_bank := k;
    endif;
  endfor;

  -- reads in flight: granted and not yet in the FIFO
  nx.in_flight := st.in_flight + (read_grant ? 1 : 0) - (st.capture ? 1 : 0);

  st := nx;
end;


-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  for w : writer_t do
    clear_entry(rob.writer[w]);
  endfor;
  undefine rob.order;
  for k : bank_t do
    clear_stage(rob.stage[k]);
    for a : address_t do
      undefine rob.memory[k][a];
    endfor;
    clear_entry(rob.read_out[k]);
  endfor;
  for t : tag_t do
    for b : beat_t do
      rob.arrival[t][b] := false;
      rob.returned[t][b] := false;
      rob.delivered[t][b] := false;
    endfor;
    rob.round[t] := 0;
  endfor;
  rob.drain_tag := 0;
  rob.drain_beat := 0;
  rob.capture := false;
  undefine rob.capture_bank;
  rob.in_flight := 0;
  for i : fifo_index_t do
    clear_entry(rob.fifo[i]);
  endfor;
  rob.credit := false;
  undefine rob.credit_tag;
  rob.next_tag := 0;
  rob.next_beat := 0;
end;


-- =============================================================================
-- Writers
-- =============================================================================

-- A returned beat reaches an empty writer. Its age against a beat held by
-- the other writer can be anything.
ruleset w : writer_t; t : tag_t; b : beat_t; order : order_t do
  rule "beat reaches writer"
    !rob.writer[w].valid & !rob.returned[t][b]
    & (rob.writer[1 - w].valid | order = SAME_AGE)
  ==>
  begin
    rob.writer[w].valid := true;
    rob.writer[w].data.tag := t;
    rob.writer[w].data.beat := b;
    rob.writer[w].data.round := rob.round[t];
    rob.returned[t][b] := true;
    if rob.writer[1 - w].valid then
      rob.order := order;
    endif;
  end;
end;


-- =============================================================================
-- Clock
-- =============================================================================

ruleset ready : boolean do
  rule "cycle"
    true
  ==>
  var
    progressed : boolean;
  begin
    edge(rob, ready, progressed);
  end;
end;


-- =============================================================================
-- Properties
-- =============================================================================

-- every returned beat that the client has not taken has exactly one copy:
-- in a writer, a write stage, the arrival bits, the read path or the FIFO
function copies(t : tag_t; b : beat_t) : 0..8;
var
  n : 0..8;
begin
  n := 0;
  for w : writer_t do
    if rob.writer[w].valid then
      if rob.writer[w].data.tag = t & rob.writer[w].data.beat = b then
        n := n + 1;
      endif;
    endif;
  endfor;
  for k : bank_t do
    if rob.stage[k].operation = WRITE then
      if rob.stage[k].data.tag = t & rob.stage[k].data.beat = b then
        n := n + 1;
      endif;
    elsif rob.stage[k].operation = READ then
      if bank_of(t) = k & rob.stage[k].address = address_of(t, b) then
        n := n + 1;
      endif;
    endif;
  endfor;
  if rob.arrival[t][b] then
    n := n + 1;
  endif;
  if rob.capture then
    if rob.read_out[rob.capture_bank].data.tag = t
       & rob.read_out[rob.capture_bank].data.beat = b then
      n := n + 1;
    endif;
  endif;
  for i : fifo_index_t do
    if rob.fifo[i].valid then
      if rob.fifo[i].data.tag = t & rob.fifo[i].data.beat = b then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "no beat lost or duplicated"
  forall t : tag_t do forall b : beat_t do
    copies(t, b) = (rob.returned[t][b] & !rob.delivered[t][b] ? 1 : 0)
  endforall endforall;

invariant "arrival bit means the SRAM holds the current beat"
  forall t : tag_t do forall b : beat_t do
    !rob.arrival[t][b]
    | (!isundefined(rob.memory[bank_of(t)][address_of(t, b)].tag)
       & rob.memory[bank_of(t)][address_of(t, b)].round = rob.round[t])
  endforall endforall;

invariant "reads in flight match the read path"
  rob.in_flight = (rob.capture ? 1 : 0)
                  + (exists k : bank_t do rob.stage[k].operation = READ
                     endexists ? 1 : 0);

invariant "FIFO plus reads in flight within four"
  fifo_count(rob.fifo) + rob.in_flight <= FIFO_DEPTH;

-- settled: nothing moving, and the drain waits for a beat not yet returned
function settled(var st : state_t) : boolean;
begin
  return !st.writer[0].valid & !st.writer[1].valid
         & st.stage[0].operation = IDLE & st.stage[1].operation = IDLE
         & !st.capture & !st.fifo[0].valid & st.drain_beat = 0
         & !(st.arrival[st.drain_tag][0] & st.arrival[st.drain_tag][1]);
end;

function progresses() : boolean;
var
  st         : state_t;
  progressed : boolean;
begin
  st := rob;
  for k : 1..PROGRESS_BOUND do
    if settled(st) then
      return true;
    endif;
    edge(st, true, progressed);
    if progressed then
      return true;
    endif;
  endfor;
  return false;
end;

-- Deadlock check. With client_ready held at 1 and no further returns, the
-- pipeline has settled or a bank write, a capture or a delivery happens
-- within PROGRESS_BOUND edges. Each such event moves one beat one step on,
-- and those states are closed under the edge, so the pipeline settles.
invariant "pipeline makes progress"
  progresses();
