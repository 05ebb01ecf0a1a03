-- ============================================================================
-- slot_message.m
-- Slot ordering protocol at message level
-- ============================================================================

const
  LANES   : 2;
  SLOTS   : 2;
  SEQS    : 4;
  HISTORY : 2;

type
  lane_t    : scalarset(LANES);
  slot_t    : 0 .. SLOTS - 1;
  find_t    : 0 .. SLOTS;
  seq_t     : 0 .. SEQS - 1;
  count_t   : 0 .. SLOTS;
  depth_t   : 0 .. HISTORY;
  state_t   : enum { FREE, OPEN, CLOSED, MERGING };
  phase_t   : enum { READY, HEADER, WRITING, DONE };

  -- Tracker table entry
  slot_r : record
    state   : state_t;
    seq     : seq_t;
    passed  : array [lane_t] of boolean;
    claimed : array [lane_t] of boolean;
  end;

  -- Lane: transmitter and checker together
  lane_r : record
    chirp   : seq_t;
    enabled : boolean;
    phase   : phase_t;
    header  : seq_t;
    slot    : slot_t;
  end;

  -- Packet held by one (slot, lane) of a lane buffer
  owner_r : record
    chirp     : seq_t;
    header_ok : boolean;
    writing   : boolean;
  end;

var
  slot      : array [slot_t] of slot_r;
  queue     : array [slot_t] of slot_t;
  queued    : count_t;
  history   : array [0 .. HISTORY - 1] of seq_t;
  recorded  : depth_t;
  engine    : record
    busy : boolean;
    slot : slot_t;
  end;
  lane      : array [lane_t] of lane_r;
  buffer    : array [slot_t] of array [lane_t] of owner_r;

  -- Observer state
  framed        : array [seq_t] of boolean;
  closed_before : array [slot_t] of array [slot_t] of boolean;
  since         : array [seq_t] of depth_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ahead(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function next_seq(a : seq_t) : seq_t;
begin
  return (a + 1) % SEQS;
end;

function previous_seq(a : seq_t) : seq_t;
begin
  return (a + SEQS - 1) % SEQS;
end;

function any_passed(k : slot_t) : boolean;
begin
  return exists l : lane_t do slot[k].passed[l] end;
end;

function find_open(s : seq_t) : find_t;
begin
  for k : slot_t do
    if slot[k].state = OPEN & slot[k].seq = s then
      return k;
    endif;
  endfor;
  return SLOTS;
end;

function held_closed(s : seq_t) : boolean;
begin
  return exists k : slot_t do
    (slot[k].state = CLOSED | slot[k].state = MERGING) & slot[k].seq = s
  end;
end;

function in_history(s : seq_t) : boolean;
begin
  for h : 0 .. HISTORY - 1 do
    if h < recorded then
      if history[h] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function lowest_free() : find_t;
begin
  for k : slot_t do
    if slot[k].state = FREE then
      return k;
    endif;
  endfor;
  return SLOTS;
end;

procedure clear_slot(k : slot_t);
begin
  slot[k].state := FREE;
  undefine slot[k].seq;
  undefine slot[k].passed;
  undefine slot[k].claimed;
  for j : slot_t do
    closed_before[j][k] := false;
    closed_before[k][j] := false;
  endfor;
  for l : lane_t do
    if !isundefined(buffer[k][l].writing) then
      if !buffer[k][l].writing then
        undefine buffer[k][l];
      endif;
    endif;
  endfor;
end;

-- A chirp that no lane is on and no slot holds can get no further frame
-- before its number is used again, so its mark is dropped
procedure forget_frames();
begin
  for s : seq_t do
    if !(exists l : lane_t do lane[l].chirp = s end) &
       !(exists k : slot_t do slot[k].state != FREE & slot[k].seq = s end) then
      framed[s] := false;
      undefine since[s];
    endif;
  endfor;
end;

-- Sequence numbers are kept relative to the chirp of the last lane, so
-- states that differ by a constant offset of every number are one state
procedure rotate();
var marks : array [seq_t] of boolean;
var ages  : array [seq_t] of depth_t;
begin
  for k : slot_t do
    if !isundefined(slot[k].seq) then
      slot[k].seq := previous_seq(slot[k].seq);
    endif;
    for l : lane_t do
      if !isundefined(buffer[k][l].chirp) then
        buffer[k][l].chirp := previous_seq(buffer[k][l].chirp);
      endif;
    endfor;
  endfor;
  for h : 0 .. HISTORY - 1 do
    if !isundefined(history[h]) then
      history[h] := previous_seq(history[h]);
    endif;
  endfor;
  for l : lane_t do
    lane[l].chirp := previous_seq(lane[l].chirp);
    if !isundefined(lane[l].header) then
      lane[l].header := previous_seq(lane[l].header);
    endif;
  endfor;
  for x : seq_t do
    marks[x] := framed[next_seq(x)];
    if isundefined(since[next_seq(x)]) then
      undefine ages[x];
    else
      ages[x] := since[next_seq(x)];
    endif;
  endfor;
  for x : seq_t do
    framed[x] := marks[x];
    if isundefined(ages[x]) then
      undefine since[x];
    else
      since[x] := ages[x];
    endif;
  endfor;
end;

procedure push_history(s : seq_t);
var h : depth_t;
begin
  h := HISTORY - 1;
  while h > 0 do
    if isundefined(history[h - 1]) then
      undefine history[h];
    else
      history[h] := history[h - 1];
    endif;
    h := h - 1;
  end;
  history[0] := s;
  if recorded < HISTORY then
    recorded := recorded + 1;
  endif;
end;

-- The packet of a lane ends: its (slot, lane) is no longer written
procedure end_write(l : lane_t; keep : boolean);
var k : slot_t;
begin
  k := lane[l].slot;
  assert buffer[k][l].writing "a packet ends that was not writing";
  buffer[k][l].writing := false;
  if !keep then
    undefine buffer[k][l];
  endif;
end;

procedure lane_done(l : lane_t);
begin
  lane[l].phase := DONE;
  undefine lane[l].header;
  undefine lane[l].slot;
end;

-- ----------------------------------------------------------------------------
-- Tracker: header
-- ----------------------------------------------------------------------------

procedure serve_header(l : lane_t);
var s : seq_t;
var k : find_t;
var grant : boolean;
begin
  s := lane[l].header;
  grant := false;

  -- A lane holds at most one packet, so it cannot hold a claim here
  for j : slot_t do
    if slot[j].state = OPEN then
      if slot[j].claimed[l] then
        error "header from a lane that still holds a claim";
      endif;
    endif;
  endfor;

  k := find_open(s);
  if k != SLOTS then
    if !slot[k].passed[l] & !slot[k].claimed[l] then
      grant := true;
    else
      cover "header dropped at a lane that has passed" slot[k].passed[l];
    endif;
  elsif held_closed(s) then
    cover "late header dropped at a CLOSED slot" true;
    grant := false;
  elsif in_history(s) then
    cover "late header dropped by the history" s = lane[l].chirp;
    grant := false;
  else
    k := lowest_free();
    if k != SLOTS then
      slot[k].state := OPEN;
      slot[k].seq := s;
      for m : lane_t do
        slot[k].passed[m] := false;
        slot[k].claimed[m] := false;
      endfor;
      if engine.busy then
        if engine.slot = k then
          error "slot reused while it is merged";
        endif;
      endif;
      grant := true;
    else
      cover "header dropped with no free slot" true;
    endif;
  endif;

  if grant then
    slot[k].claimed[l] := true;
    if !isundefined(buffer[k][l].writing) then
      if buffer[k][l].writing then
        error "two packets write one slot of a lane buffer";
      endif;
    endif;
    buffer[k][l].chirp := lane[l].chirp;
    buffer[k][l].header_ok := (lane[l].header = lane[l].chirp);
    buffer[k][l].writing := true;
    lane[l].phase := WRITING;
    lane[l].slot := k;
  else
    -- The packet runs on without writing and gives no verdict
    lane_done(l);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Tracker: verdict
-- ----------------------------------------------------------------------------

procedure serve_verdict(l : lane_t; pass : boolean);
var k : slot_t;
var s : seq_t;
var accepted : boolean;
begin
  k := lane[l].slot;
  s := lane[l].header;
  accepted := false;

  if slot[k].state = OPEN then
    if slot[k].claimed[l] then
      if slot[k].seq != s then
        error "claim held for another sequence number";
      endif;
      accepted := true;
    endif;
  endif;

  -- A verdict that is not accepted is ignored
  cover "late verdict at a slot reused for another chirp"
    !accepted & slot[k].state = OPEN & slot[k].seq != s & pass;
  cover "late verdict at a slot reopened for its own chirp"
    !accepted & slot[k].state = OPEN & slot[k].seq = s & pass;
  cover "late verdict at a closed slot"
    !accepted & (slot[k].state = CLOSED | slot[k].state = MERGING);
  if accepted then
    slot[k].claimed[l] := false;
    if pass then
      slot[k].passed[l] := true;
    endif;
  endif;

  end_write(l, accepted & pass);
  lane_done(l);
end;

-- ----------------------------------------------------------------------------
-- Tracker: close and release
-- ----------------------------------------------------------------------------

procedure close_slot(k : slot_t);
begin
  undefine slot[k].claimed;
  if any_passed(k) then
    slot[k].state := CLOSED;
    queue[queued] := k;
    queued := queued + 1;
    for j : slot_t do
      if slot[j].state = CLOSED & j != k then
        closed_before[j][k] := true;
      endif;
    endfor;
  else
    cover "slot closed with no passed lane" true;
    clear_slot(k);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for k : slot_t do
    for j : slot_t do
      closed_before[k][j] := false;
    endfor;
  endfor;
  for k : slot_t do
    clear_slot(k);
    undefine queue[k];
  endfor;
  queued := 0;
  undefine history;
  recorded := 0;
  engine.busy := false;
  undefine engine.slot;
  for l : lane_t do
    lane[l].chirp := 0;
    lane[l].enabled := true;
    lane[l].phase := READY;
    undefine lane[l].header;
    undefine lane[l].slot;
  endfor;
  undefine buffer;
  for s : seq_t do
    framed[s] := false;
  endfor;
  undefine since;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

-- A lane sends its packet of a chirp before HISTORY further frames have
-- left after the chirp's own frame (the lateness that the history covers)
ruleset l : lane_t; h : seq_t do
  rule "lane sends a header"
    lane[l].phase = READY & lane[l].enabled &
    !(framed[lane[l].chirp] & since[lane[l].chirp] = HISTORY)
  ==>
  begin
    lane[l].phase := HEADER;
    lane[l].header := h;
  end;
end;

ruleset l : lane_t do
  -- A lane moves on to the next chirp after its packet or without one.
  -- Lanes stay within one chirp of each other, and a chirp number is
  -- used again only after every frame of its earlier use has left.
  rule "lane moves to the next chirp"
    (lane[l].phase = READY | lane[l].phase = DONE) &
    (forall m : lane_t do ahead(next_seq(lane[l].chirp), lane[m].chirp) <= 1 end) &
    ((exists m : lane_t do lane[m].chirp = next_seq(lane[l].chirp) end) |
     (forall k : slot_t do
        slot[k].state = FREE |
        slot[k].seq != next_seq(lane[l].chirp) |
        !any_passed(k)
      end))
  ==>
  var c : seq_t;
  begin
    c := next_seq(lane[l].chirp);
    if !(exists m : lane_t do lane[m].chirp = c end) then
      framed[c] := false;
      undefine since[c];
    endif;
    lane[l].chirp := c;
    lane[l].phase := READY;
    forget_frames();
    if forall m : lane_t do lane[m].chirp != 0 end then
      rotate();
    endif;
  end;

  rule "tracker serves a header"
    lane[l].phase = HEADER
  ==>
  begin
    serve_header(l);
  end;

  rule "verdict pass"
    lane[l].phase = WRITING & lane[l].header = lane[l].chirp
  ==>
  begin
    serve_verdict(l, true);
  end;

  rule "verdict fail"
    lane[l].phase = WRITING
  ==>
  begin
    serve_verdict(l, false);
  end;

  rule "lane enable changes"
    true
  ==>
  begin
    lane[l].enabled := !lane[l].enabled;
  end;
end;

-- ----------------------------------------------------------------------------
-- Closing
-- ----------------------------------------------------------------------------

ruleset k : slot_t do
  rule "timeout"
    slot[k].state = OPEN
  ==>
  begin
    close_slot(k);
    forget_frames();
  end;

  rule "every enabled lane passed"
    slot[k].state = OPEN &
    (forall l : lane_t do slot[k].passed[l] | !lane[l].enabled end)
  ==>
  begin
    close_slot(k);
    forget_frames();
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge engine
-- ----------------------------------------------------------------------------

rule "merge take"
  !engine.busy & queued > 0
==>
var k : slot_t;
begin
  k := queue[0];
  if slot[k].state != CLOSED then
    error "merge_valid shows a slot that is not CLOSED";
  endif;
  if !any_passed(k) then
    error "frame for an empty slot";
  endif;
  for j : slot_t do
    if closed_before[j][k] then
      error "frame leaves out of closing order";
    endif;
  endfor;
  if framed[slot[k].seq] then
    error "second frame for one chirp";
  endif;

  for i := 0 to SLOTS - 2 do
    if isundefined(queue[i + 1]) then
      undefine queue[i];
    else
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[SLOTS - 1];
  queued := queued - 1;
  for j : slot_t do
    closed_before[k][j] := false;
  endfor;

  slot[k].state := MERGING;
  engine.busy := true;
  engine.slot := k;
end;

rule "merge done"
  engine.busy &
  (forall l : lane_t do
     (lane[l].phase = HEADER & lane[l].header = lane[l].chirp) ->
       !(framed[lane[l].chirp] & since[lane[l].chirp] = HISTORY - 1)
   end)
==>
var k : slot_t;
begin
  k := engine.slot;
  if slot[k].state != MERGING then
    error "merge_done for a slot that is not MERGING";
  endif;
  for s : seq_t do
    if framed[s] & s != slot[k].seq then
      if since[s] < HISTORY then
        since[s] := since[s] + 1;
      endif;
    endif;
  endfor;
  framed[slot[k].seq] := true;
  since[slot[k].seq] := 0;
  push_history(slot[k].seq);
  clear_slot(k);
  engine.busy := false;
  undefine engine.slot;
  forget_frames();
end;

-- ----------------------------------------------------------------------------
-- Board soft reset
-- ----------------------------------------------------------------------------

rule "flush"
  true
==>
begin
  for k : slot_t do
    if slot[k].state = OPEN then
      for l : lane_t do
        slot[k].claimed[l] := false;
      endfor;
    endif;
  endfor;

  -- The merge engine abandons its frame
  cover "flush during a merge" engine.busy;
  if engine.busy then
    clear_slot(engine.slot);
    engine.busy := false;
    undefine engine.slot;
  endif;

  -- Packets in progress are lost
  for l : lane_t do
    if lane[l].phase = WRITING then
      end_write(l, false);
    endif;
    if lane[l].phase = HEADER | lane[l].phase = WRITING then
      lane_done(l);
    endif;
  endfor;
  forget_frames();
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "queue holds exactly the CLOSED slots"
  forall k : slot_t do
    (slot[k].state = CLOSED) =
      (exists i : slot_t do i < queued & queue[i] = k end)
  end &
  forall i : slot_t do
    forall j : slot_t do
      (i < queued & j < queued & i != j) -> queue[i] != queue[j]
    end
  end;

invariant "merge engine holds exactly the MERGING slot"
  forall k : slot_t do
    (slot[k].state = MERGING) = (engine.busy & engine.slot = k)
  end;

invariant "no two slots hold one sequence number"
  forall j : slot_t do
    forall k : slot_t do
      (j != k & slot[j].state != FREE & slot[k].state != FREE) ->
        slot[j].seq != slot[k].seq
    end
  end;

invariant "a closed slot has a passed lane"
  forall k : slot_t do
    (slot[k].state = CLOSED | slot[k].state = MERGING) -> any_passed(k)
  end;

invariant "a claim belongs to the packet being written"
  forall k : slot_t do
    forall l : lane_t do
      slot[k].state = OPEN ->
        (slot[k].claimed[l] ->
           (lane[l].phase = WRITING & lane[l].slot = k &
            lane[l].header = slot[k].seq & !slot[k].passed[l]))
    end
  end;

invariant "a passed lane holds its own packet of the chirp"
  forall k : slot_t do
    forall l : lane_t do
      slot[k].state != FREE ->
        (slot[k].passed[l] ->
           (!isundefined(buffer[k][l].chirp) &
            buffer[k][l].chirp = slot[k].seq &
            buffer[k][l].header_ok &
            !buffer[k][l].writing))
    end
  end;

liveness "every slot can return to FREE"
  forall k : slot_t do slot[k].state = FREE end;
