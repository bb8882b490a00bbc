-- =============================================================================
-- ring_messages.m : ring messages, ejection, laps, pause and credits
-- =============================================================================

-- One clockwise ring of three stops. Every stop has a slice, and the first
-- CLIENTS stops also have a client. Client 0 uses TAGS tags and the others
-- one tag. One firing of "cycle" is one fclk edge of the whole fabric.
-- Slices present beats between edges in any order.

const
  STOPS          : 3;
  CLIENTS        : 2;
  TAGS           : 2;
  BANKS          : 1;
  EJECT_DEPTH    : 1;
  BUFFER_DEPTH   : 2;
  STARVE_LIMIT   : 1;
  WAIT_BOUND     : 5;
  LAP_BOUND      : 1;
  PROGRESS_BOUND : 6;
  NEW_RANK       : 2 * TAGS;

type
  stop_t         : 0..STOPS-1;
  client_t       : 0..CLIENTS-1;
  tag_t          : 0..TAGS-1;
  beat_t         : 0..1;
  lap_t          : 0..3;
  rank_t         : 0..NEW_RANK;
  count_t        : 0..STARVE_LIMIT;
  wait_t         : 0..WAIT_BOUND;
  buffer_index_t : 0..BUFFER_DEPTH-1;
  queue_index_t  : 0..EJECT_DEPTH-1;

  -- Fields other than valid are undefined in an empty entry. The rank is the
  -- age order among one client's beats between acceptance and the bank
  -- write, equal for beats accepted in one cycle, lower for older.
  flit_t : record
    valid : boolean;
    dest  : client_t;
    tag   : tag_t;
    beat  : beat_t;
    lap   : lap_t;
    rank  : rank_t;
  end;

  buffer_t : array [buffer_index_t] of flit_t;
  queue_t  : array [queue_index_t] of flit_t;

  stop_state_t : record
    -- slice port and injector
    offer       : flit_t;
    slice_ready : boolean;
    inject      : buffer_t;
    bypass      : flit_t;
    count       : count_t;
    starving    : boolean;
    waited      : wait_t;
    pause       : boolean;

    -- ring slot
    slot_a      : flit_t;
    slot_b      : flit_t;

    -- eject queue
    queue       : queue_t;
    lap_buffer  : flit_t;
  end;

  client_state_t : record
    -- reorder buffer and drain
    arrival     : array [tag_t] of array [beat_t] of boolean;
    drain_tag   : tag_t;
    drain_beat  : beat_t;
    credit      : boolean;
    credit_tag  : tag_t;

    -- client
    returned    : array [tag_t] of array [beat_t] of boolean;
    delivered   : array [tag_t] of array [beat_t] of boolean;
    next_tag    : tag_t;
    next_beat   : beat_t;
  end;

  stops_t      : array [stop_t] of stop_state_t;
  clients_t    : array [client_t] of client_state_t;
  rank_flags_t : array [rank_t] of boolean;
  rank_map_t   : array [rank_t] of rank_t;
  copies_t     : array [client_t] of array [tag_t] of array [beat_t] of 0..7;

var
  stops     : stops_t;
  clients   : clients_t;
  top_pause : boolean;


-- =============================================================================
-- Buffers and queues
-- =============================================================================

procedure clear_flit(var f : flit_t);
begin
  undefine f;
  f.valid := false;
end;

procedure push_buffer(var b : buffer_t; f : flit_t);
var
  placed : boolean;
begin
  placed := false;
  for i : buffer_index_t do
    if !placed & !b[i].valid then
      b[i] := f;
      placed := true;
    endif;
  endfor;
  assert placed "injection buffer overflow";
end;

procedure pop_buffer(var b : buffer_t);
begin
  for i : buffer_index_t do
    if i < BUFFER_DEPTH - 1 then
      b[i] := b[i + 1];
    else
      clear_flit(b[i]);
    endif;
  endfor;
end;

procedure push_queue(var q : queue_t; f : flit_t);
var
  placed : boolean;
begin
  placed := false;
  for i : queue_index_t do
    if !placed & !q[i].valid then
      q[i] := f;
      placed := true;
    endif;
  endfor;
  assert placed "eject queue overflow";
end;

procedure pop_queue(var q : queue_t);
begin
  for i : queue_index_t do
    if i < EJECT_DEPTH - 1 then
      q[i] := q[i + 1];
    else
      clear_flit(q[i]);
    endif;
  endfor;
end;

function tag_count(c : client_t) : 1..TAGS;
begin
  if c = 0 then
    return TAGS;
  endif;
  return 1;
end;

-- the entry offered to the bank arbiter, equal ranks going to the lap buffer
function offer_lap_buffer(var s : stop_state_t) : boolean;
begin
  if !s.lap_buffer.valid then
    return false;
  endif;
  if !s.queue[0].valid then
    return true;
  endif;
  return s.lap_buffer.rank <= s.queue[0].rank;
end;


-- =============================================================================
-- Age ranks
-- =============================================================================

-- Ranks are renumbered after every edge so that equal orders give equal
-- states. Only beats between acceptance and the bank write carry a rank.
procedure rank_seen(var f : flit_t;
                    var seen : array [client_t] of rank_flags_t);
begin
  if f.valid then
    seen[f.dest][f.rank] := true;
  endif;
end;

procedure rank_map(var f : flit_t; var map : array [client_t] of rank_map_t);
begin
  if f.valid then
    f.rank := map[f.dest][f.rank];
  endif;
end;

procedure renumber(var fabric : stops_t);
var
  seen : array [client_t] of rank_flags_t;
  map  : array [client_t] of rank_map_t;
  next : 0..NEW_RANK + 1;
begin
  for c : client_t do
    for r : rank_t do
      seen[c][r] := false;
    endfor;
  endfor;

  for s : stop_t do
    for i : buffer_index_t do
      rank_seen(fabric[s].inject[i], seen);
    endfor;
    rank_seen(fabric[s].bypass, seen);
    rank_seen(fabric[s].slot_a, seen);
    rank_seen(fabric[s].slot_b, seen);
    for i : queue_index_t do
      rank_seen(fabric[s].queue[i], seen);
    endfor;
    rank_seen(fabric[s].lap_buffer, seen);
  endfor;

  for c : client_t do
    next := 0;
    for r : rank_t do
      map[c][r] := next;
      if seen[c][r] then
        next := next + 1;
      endif;
    endfor;
  endfor;

  for s : stop_t do
    for i : buffer_index_t do
      rank_map(fabric[s].inject[i], map);
    endfor;
    rank_map(fabric[s].bypass, map);
    rank_map(fabric[s].slot_a, map);
    rank_map(fabric[s].slot_b, map);
    for i : queue_index_t do
      rank_map(fabric[s].queue[i], map);
    endfor;
    rank_map(fabric[s].lap_buffer, map);
  endfor;
end;


-- =============================================================================
-- Beat bookkeeping
-- =============================================================================

-- Every beat returned and not yet delivered has exactly one copy. A copy
-- left over from the tag's previous round shows up as a second copy, or as
-- a copy of a beat that is not outstanding.
procedure count_flit(var f : flit_t; var n : copies_t);
begin
  if f.valid then
    n[f.dest][f.tag][f.beat] := n[f.dest][f.tag][f.beat] + 1;
  endif;
end;

function beats_consistent() : boolean;
var
  n     : copies_t;
  want  : 0..1;
begin
  for c : client_t do
    for t : tag_t do
      for b : beat_t do
        n[c][t][b] := 0;
      endfor;
    endfor;
  endfor;

  for s : stop_t do
    count_flit(stops[s].offer, n);
    for i : buffer_index_t do
      count_flit(stops[s].inject[i], n);
    endfor;
    count_flit(stops[s].bypass, n);
    count_flit(stops[s].slot_a, n);
    count_flit(stops[s].slot_b, n);
    for i : queue_index_t do
      count_flit(stops[s].queue[i], n);
    endfor;
    count_flit(stops[s].lap_buffer, n);
  endfor;

  for c : client_t do
    for t : tag_t do
      for b : beat_t do
        if clients[c].arrival[t][b] then
          n[c][t][b] := n[c][t][b] + 1;
        endif;
        if clients[c].returned[t][b] & !clients[c].delivered[t][b] then
          want := 1;
        else
          want := 0;
        endif;
        if n[c][t][b] != want then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

-- Settled: every returned beat is in the reorder buffer or delivered, and
-- each drain waits only for a beat that no slice has returned yet.
function settled(var cl : clients_t) : boolean;
var
  t : tag_t;
begin
  for c : client_t do
    for tt : tag_t do
      for b : beat_t do
        if cl[c].returned[tt][b] & !cl[c].delivered[tt][b]
           & !cl[c].arrival[tt][b] then
          return false;
        endif;
      endfor;
    endfor;
    t := cl[c].drain_tag;
    if cl[c].drain_beat = 1 | (cl[c].arrival[t][0] & cl[c].arrival[t][1]) then
      return false;
    endif;
  endfor;
  return true;
end;

function lap_over(var f : flit_t) : boolean;
begin
  if f.valid then
    return f.lap > LAP_BOUND;
  endif;
  return false;
end;


-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  for s : stop_t do
    clear_flit(stops[s].offer);
    stops[s].slice_ready := true;
    for i : buffer_index_t do
      clear_flit(stops[s].inject[i]);
    endfor;
    clear_flit(stops[s].bypass);
    stops[s].count := 0;
    stops[s].starving := false;
    stops[s].waited := 0;
    stops[s].pause := false;
    clear_flit(stops[s].slot_a);
    clear_flit(stops[s].slot_b);
    for i : queue_index_t do
      clear_flit(stops[s].queue[i]);
    endfor;
    clear_flit(stops[s].lap_buffer);
  endfor;

  for c : client_t do
    for t : tag_t do
      for b : beat_t do
        clients[c].arrival[t][b] := false;
        clients[c].returned[t][b] := false;
        clients[c].delivered[t][b] := false;
      endfor;
    endfor;
    clients[c].drain_tag := 0;
    clients[c].drain_beat := 0;
    clients[c].credit := false;
    undefine clients[c].credit_tag;
    clients[c].next_tag := 0;
    clients[c].next_beat := 0;
  endfor;
  top_pause := false;
end;


-- =============================================================================
-- Slices
-- =============================================================================

-- Any slice may return any beat of client 0, and the last slice returns
-- those of the other clients, so they pass stop 0. Each beat is returned
-- once per round and held on the port until slice_ready takes it.
ruleset s : stop_t; c : client_t; t : tag_t; b : beat_t do
  rule "slice presents beat"
    t < tag_count(c) & (c = 0 | s = STOPS - 1)
    & !stops[s].offer.valid & !clients[c].returned[t][b]
  ==>
  begin
    stops[s].offer.valid := true;
    stops[s].offer.dest := c;
    stops[s].offer.tag := t;
    stops[s].offer.beat := b;
    stops[s].offer.lap := 0;
    undefine stops[s].offer.rank;
    clients[c].returned[t][b] := true;
  end;
end;


-- =============================================================================
-- One fclk edge
-- =============================================================================

procedure edge(var st : stops_t; var cl : clients_t; var pause : boolean;
               canonical : boolean; var progressed : boolean);
var
  accepted     : boolean;
  nx           : stops_t;
  cx           : clients_t;
  f            : flit_t;
  head         : flit_t;
  from_lap     : boolean;
  write_queue  : boolean;
  write_bypass : boolean;
  read_bank    : boolean;
  ejected      : boolean;
  injected     : boolean;
  allowed      : boolean;
  t            : tag_t;
  b            : beat_t;
begin
  nx := st;
  cx := cl;
  accepted := false;
  progressed := false;

  -- clients: credit, drain read and delivery with client_ready at 1
  for c : client_t do
    cx[c].credit := false;
    undefine cx[c].credit_tag;
    if cl[c].credit then
      t := cl[c].credit_tag;
      assert cl[c].delivered[t][0] & cl[c].delivered[t][1]
        "credit before both beats were delivered";
      for bb : beat_t do
        cx[c].returned[t][bb] := false;
        cx[c].delivered[t][bb] := false;
      endfor;
    endif;

    t := cl[c].drain_tag;
    b := cl[c].drain_beat;
    if b = 0 then
      read_bank := cl[c].arrival[t][0] & cl[c].arrival[t][1];
    else
      read_bank := true;
    endif;
    if read_bank then
      assert cl[c].arrival[t][b] "drain read of an empty reorder entry";
      assert t = cl[c].next_tag & b = cl[c].next_beat
        "beat delivered out of tag order";
      cx[c].arrival[t][b] := false;
      cx[c].delivered[t][b] := true;
      progressed := true;
      if b = 0 then
        cx[c].drain_beat := 1;
        cx[c].next_beat := 1;
      else
        cx[c].drain_beat := 0;
        cx[c].drain_tag := (t + 1) % tag_count(c);
        cx[c].next_beat := 0;
        cx[c].next_tag := (t + 1) % tag_count(c);
        cx[c].credit := true;
        cx[c].credit_tag := t;
      endif;
    endif;

    -- bank arbitration: drain first, then the older writer
    from_lap := offer_lap_buffer(st[c]);
    if from_lap then
      head := st[c].lap_buffer;
    else
      head := st[c].queue[0];
    endif;
    write_queue := head.valid;
    write_bypass := st[c].bypass.valid;
    if write_queue & read_bank then
      if head.tag % BANKS = t % BANKS then
        write_queue := false;
      endif;
    endif;
    if write_bypass & read_bank then
      if st[c].bypass.tag % BANKS = t % BANKS then
        write_bypass := false;
      endif;
    endif;
    if write_queue & write_bypass then
      if head.tag % BANKS = st[c].bypass.tag % BANKS then
        if st[c].bypass.rank < head.rank then
          write_queue := false;
        else
          write_bypass := false;
        endif;
      endif;
    endif;

    if write_queue then
      assert !cl[c].arrival[head.tag][head.beat]
        "write to a reorder entry that is still full";
      cx[c].arrival[head.tag][head.beat] := true;
      progressed := true;
      if from_lap then
        clear_flit(nx[c].lap_buffer);
      else
        pop_queue(nx[c].queue);
      endif;
    endif;
    if write_bypass then
      f := st[c].bypass;
      assert !cl[c].arrival[f.tag][f.beat]
        "write to a reorder entry that is still full";
      cx[c].arrival[f.tag][f.beat] := true;
      progressed := true;
      clear_flit(nx[c].bypass);
    endif;
  endfor;

  for i : stop_t do

    -- ring slot: eject, lap buffer or lap
    f := st[i].slot_a;
    ejected := false;
    if f.valid then
      if f.dest = i then
        if !nx[i].queue[EJECT_DEPTH - 1].valid then
          push_queue(nx[i].queue, f);
          ejected := true;
        elsif f.lap > 0 & !nx[i].lap_buffer.valid then
          nx[i].lap_buffer := f;
          ejected := true;
        else
          assert nx[i].queue[EJECT_DEPTH - 1].valid
                 & (f.lap = 0 | nx[i].lap_buffer.valid)
            "flit refused while its queue had room";
          if f.lap < 3 then
            f.lap := f.lap + 1;
          endif;
        endif;
      endif;
    endif;

    -- injection into a free slot unless paused
    head := st[i].inject[0];
    allowed := !st[i].pause | st[i].starving;
    injected := false;
    if (!f.valid | ejected) & head.valid & allowed then
      nx[i].slot_b := head;
      pop_buffer(nx[i].inject);
      injected := true;
    elsif f.valid & !ejected then
      nx[i].slot_b := f;
    else
      clear_flit(nx[i].slot_b);
    endif;

    -- starvation count, stopped while paused, starve bit held until placed
    if injected then
      nx[i].count := 0;
      nx[i].starving := false;
    elsif head.valid & allowed & !st[i].starving then
      if st[i].count = STARVE_LIMIT then
        nx[i].starving := true;
      else
        nx[i].count := st[i].count + 1;
      endif;
    endif;

    -- whole wait of the head, kept for the wait bound only
    if head.valid & !injected then
      if st[i].waited < WAIT_BOUND then
        nx[i].waited := st[i].waited + 1;
      endif;
    else
      nx[i].waited := 0;
    endif;

    -- slice port, ready from registered room
    if st[i].slice_ready & st[i].offer.valid then
      f := st[i].offer;
      f.rank := NEW_RANK;
      if f.dest = i then
        assert !nx[i].bypass.valid "bypass buffer overflow";
        nx[i].bypass := f;
      else
        push_buffer(nx[i].inject, f);
      endif;
      clear_flit(nx[i].offer);
      accepted := true;
    endif;
    nx[i].slice_ready := !nx[i].inject[BUFFER_DEPTH - 1].valid
                         & !nx[i].bypass.valid;

    -- ring link and pause registers
    nx[i].slot_a := st[(i + STOPS - 1) % STOPS].slot_b;
    nx[i].pause := pause;
  endfor;

  pause := exists i : stop_t do st[i].starving endexists;

  -- ranks are renumbered for a canonical state, and always after an
  -- acceptance so that NEW_RANK is free again
  if canonical | accepted then
    renumber(nx);
  endif;
  st := nx;
  cl := cx;
end;

rule "cycle"
  true
==>
var
  progressed : boolean;
begin
  edge(stops, clients, top_pause, true, progressed);
end;

-- Run edges with no new returns until a bank write or a delivery, or until
-- the fabric has settled.
function progresses() : boolean;
var
  st         : stops_t;
  cl         : clients_t;
  pause      : boolean;
  progressed : boolean;
begin
  st := stops;
  cl := clients;
  pause := top_pause;
  for k : 1..PROGRESS_BOUND do
    if settled(cl) then
      return true;
    endif;
    edge(st, cl, pause, false, progressed);
    if progressed then
      return true;
    endif;
  endfor;
  return false;
end;


-- =============================================================================
-- Properties
-- =============================================================================

invariant "no beat lost, duplicated or kept past its credit"
  beats_consistent();

invariant "lap bound"
  forall s : stop_t do
    !lap_over(stops[s].slot_a) & !lap_over(stops[s].slot_b)
  endforall;

invariant "injection wait bound"
  forall s : stop_t do
    stops[s].waited < WAIT_BOUND
  endforall;

-- Deadlock check. With no further returns, a settled state is reached or a
-- bank write or delivery happens within PROGRESS_BOUND edges. Each such
-- event leaves less work, and the states without new returns are closed
-- under the edge, so the fabric always settles. A beat held on a slice
-- port changes nothing until it is accepted, so the same state without it
-- is reachable and checked, and states with a held beat are skipped.
invariant "fabric makes progress"
  (exists s : stop_t do stops[s].offer.valid endexists) | progresses();
