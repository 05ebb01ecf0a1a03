-- ============================================================================
-- slot_pipeline.m
-- Slot tracker pipeline, one rule per core clock cycle
-- ============================================================================

const
  LANES   : 2;
  SLOTS   : 2;
  SEQS    : 3;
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
  mask_t    : 0 .. 3;  -- one bit per slot

  -- Lane checker and its transmitter
  lane_r : record
    chirp   : seq_t;
    phase   : phase_t;
    header  : seq_t;
    slot    : slot_t;
    served  : boolean;
    verdict : boolean;
    vslot   : slot_t;
    vseq    : seq_t;
    pass    : boolean;
  end;

  owner_r : record
    chirp     : seq_t;
    header_ok : boolean;
    writing   : boolean;
  end;

var
  -- Tracker registers
  slot        : array [slot_t] of slot_r;
  queue       : array [slot_t] of slot_t;
  queued      : count_t;
  history     : array [0 .. HISTORY - 1] of seq_t;
  recorded    : depth_t;
  merging     : record
    valid : boolean;
    slot  : slot_t;
  end;
  service     : record
    valid : boolean;
    lane  : lane_t;
    seq   : seq_t;
  end;
  done        : record
    valid : boolean;
    lane  : lane_t;
    grant : boolean;
    slot  : slot_t;
  end;

  -- Merge engine and lanes
  engine      : record
    busy : boolean;
    slot : slot_t;
  end;
  lane        : array [lane_t] of lane_r;

  -- Observer state
  buffer        : array [slot_t] of array [lane_t] of owner_r;
  framed        : array [seq_t] of boolean;
  since         : array [seq_t] of depth_t;
  closed_before : array [slot_t] of array [slot_t] of boolean;
  closed_mask   : array [slot_t] of array [lane_t] of boolean;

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

function mask_bit(mask : mask_t; k : slot_t) : boolean;
var v : mask_t;
begin
  v := mask;
  for j : slot_t do
    if j < k then
      v := v / 2;
    endif;
  endfor;
  return v % 2 = 1;
end;

function any_passed(k : slot_t) : boolean;
begin
  return exists l : lane_t do slot[k].passed[l] end;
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

-- Header request seen by the arbiter: held, and not in service or done
function requesting(l : lane_t) : boolean;
begin
  if lane[l].phase != HEADER then
    return false;
  endif;
  if service.valid then
    if service.lane = l then
      return false;
    endif;
  endif;
  if done.valid then
    if done.lane = l then
      return false;
    endif;
  endif;
  return true;
end;

procedure clear_slot(k : slot_t);
begin
  slot[k].state := FREE;
  undefine slot[k].seq;
  undefine slot[k].passed;
  undefine slot[k].claimed;
  undefine closed_mask[k];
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
  if !isundefined(service.seq) then
    service.seq := previous_seq(service.seq);
  endif;
  for l : lane_t do
    lane[l].chirp := previous_seq(lane[l].chirp);
    if !isundefined(lane[l].header) then
      lane[l].header := previous_seq(lane[l].header);
    endif;
    if !isundefined(lane[l].vseq) then
      lane[l].vseq := previous_seq(lane[l].vseq);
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
  lane[l].served := false;
  undefine lane[l].header;
  undefine lane[l].slot;
end;

-- The verdict pulse is shown until the next edge, and the checker may
-- raise its next header in the same cycle
procedure give_verdict(l : lane_t; pass : boolean);
begin
  end_write(l, pass);
  lane[l].verdict := true;
  lane[l].vslot := lane[l].slot;
  lane[l].vseq := lane[l].header;
  lane[l].pass := pass;
  lane_done(l);
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

procedure clock(pick_valid : boolean; pick : lane_t; expired : mask_t;
                take_in : boolean; done_in : boolean; flush : boolean);
var closing      : find_t;
var close_passed : boolean;
var close_mask   : array [lane_t] of boolean;
var accept       : array [lane_t] of boolean;
var resolve      : boolean;
var hit          : find_t;
var late         : boolean;
var grant        : boolean;
var allocate     : boolean;
var target       : find_t;
var take         : boolean;
var release      : boolean;
var taken        : slot_t;
var released     : slot_t;
var seen_valid   : boolean;
var seen_lane    : lane_t;
var seen_grant   : boolean;
var seen_slot    : slot_t;
var k            : slot_t;
var s            : seq_t;
var l            : lane_t;
begin
  -- Close: lowest-numbered OPEN slot whose timer has expired or whose
  -- lanes have all passed
  closing := SLOTS;
  for j : slot_t do
    if closing = SLOTS & slot[j].state = OPEN then
      if mask_bit(expired, j) |
         (forall m : lane_t do slot[j].passed[m] end) then
        closing := j;
      endif;
    endif;
  endfor;
  close_passed := false;
  if closing != SLOTS then
    close_passed := any_passed(closing);
    for m : lane_t do
      close_mask[m] := slot[closing].passed[m];
    endfor;
  endif;

  -- Verdicts, judged on the registered table and the close
  for m : lane_t do
    accept[m] := false;
    if lane[m].verdict & !flush then
      k := lane[m].vslot;
      if slot[k].state = OPEN & k != closing then
        if slot[k].claimed[m] then
          if slot[k].seq != lane[m].vseq then
            error "claim held for another sequence number";
          endif;
          accept[m] := true;
        endif;
      endif;
      cover "late verdict at a slot reused for another chirp"
        !accept[m] & slot[k].state = OPEN & slot[k].seq != lane[m].vseq & lane[m].pass;
      cover "late verdict at a slot reopened for its own chirp"
        !accept[m] & slot[k].state = OPEN & slot[k].seq = lane[m].vseq & lane[m].pass;
      cover "verdict in the cycle its slot closes" k = closing & slot[k].claimed[m];
    endif;
  endfor;
  cover "verdicts of two lanes in one cycle"
    forall m : lane_t do lane[m].verdict end;

  -- Merge handshake
  take := take_in & !flush;
  release := done_in & !flush;
  if take then
    if queued = 0 then
      error "merge_take without merge_valid";
    endif;
    if merging.valid & !release then
      error "merge_take while a slot is MERGING";
    endif;
    taken := queue[0];
  endif;
  if release then
    if !merging.valid then
      error "merge_done with no MERGING slot";
    endif;
    released := merging.slot;
  endif;

  -- Header resolve, second cycle of the service. Closes and releases of
  -- the cycle come first: a slot closing with a passed lane is matched as
  -- late, and a slot closing empty or released by merge_done is free.
  resolve := service.valid & !flush;
  grant := false;
  allocate := false;
  target := SLOTS;
  if resolve then
    s := service.seq;
    l := service.lane;
    hit := SLOTS;
    late := false;
    for j : slot_t do
      if slot[j].state != FREE & !(j = closing & !close_passed) then
        if slot[j].seq = s then
          if slot[j].state = OPEN & j != closing then
            hit := j;
          else
            late := true;
          endif;
        endif;
      endif;
    endfor;
    cover "header matches a slot that closes in the same cycle"
      closing != SLOTS & late & slot[closing].seq = s;
    cover "header matches a slot that closes empty in the same cycle"
      closing != SLOTS & !close_passed & slot[closing].seq = s;
    cover "header and merge_done for its slot in one cycle"
      done_in & late & merging.valid & slot[merging.slot].seq = s;

    if hit != SLOTS then
      target := hit;
      grant := !slot[hit].passed[l] & !slot[hit].claimed[l];
    elsif late | in_history(s) then
      cover "late header dropped by the history" !late & s = lane[l].chirp;
      grant := false;
    else
      for j : slot_t do
        if target = SLOTS &
           (slot[j].state = FREE |
            (j = closing & !close_passed) |
            (release & j = merging.slot)) then
          target := j;
        endif;
      endfor;
      if target != SLOTS then
        grant := true;
        allocate := true;
        if engine.busy & !release then
          if engine.slot = target then
            error "slot reused while it is merged";
          endif;
        endif;
        cover "header reopens its chirp in the slot that closes empty"
          target = closing & slot[closing].seq = s;
        cover "header takes the slot released by merge_done"
          release & target = merging.slot;
      endif;
    endif;
  endif;

  -- Header done register seen by the checkers in this cycle
  seen_valid := done.valid & !flush;
  if seen_valid then
    seen_lane := done.lane;
    seen_grant := done.grant;
    if done.grant then
      seen_slot := done.slot;
    endif;
  endif;

  -- ------------------------------------------------------------------
  -- Register updates
  -- ------------------------------------------------------------------

  -- Verdicts. The data of a pass that is not accepted is never read.
  for m : lane_t do
    if accept[m] then
      k := lane[m].vslot;
      slot[k].claimed[m] := false;
      if lane[m].pass then
        slot[k].passed[m] := true;
      endif;
    elsif lane[m].verdict & lane[m].pass then
      undefine buffer[lane[m].vslot][m];
    endif;
  endfor;

  -- Release after merge_done
  if release then
    for x : seq_t do
      if framed[x] & x != slot[released].seq then
        if since[x] < HISTORY then
          since[x] := since[x] + 1;
        endif;
      endif;
    endfor;
    framed[slot[released].seq] := true;
    since[slot[released].seq] := 0;
    push_history(slot[released].seq);
    clear_slot(released);
    merging.valid := false;
    undefine merging.slot;
  endif;

  -- Take of the queue head
  if take then
    if !any_passed(taken) then
      error "frame for an empty slot";
    endif;
    for j : slot_t do
      if closed_before[j][taken] then
        error "frame leaves out of closing order";
      endif;
    endfor;
    if framed[slot[taken].seq] then
      error "second frame for one chirp";
    endif;
    for j := 0 to SLOTS - 2 do
      if isundefined(queue[j + 1]) then
        undefine queue[j];
      else
        queue[j] := queue[j + 1];
      endif;
    endfor;
    undefine queue[SLOTS - 1];
    queued := queued - 1;
    for j : slot_t do
      closed_before[taken][j] := false;
    endfor;
    slot[taken].state := MERGING;
    merging.valid := true;
    merging.slot := taken;
  endif;

  -- Flush: claims cleared, the MERGING slot released without history
  if flush then
    for j : slot_t do
      if slot[j].state = OPEN then
        for m : lane_t do
          slot[j].claimed[m] := false;
        endfor;
      endif;
    endfor;
    if merging.valid then
      cover "flush releases a MERGING slot" true;
      clear_slot(merging.slot);
      merging.valid := false;
      undefine merging.slot;
    endif;
  endif;

  -- Close, decided on the registered passed lanes
  if closing != SLOTS then
    undefine slot[closing].claimed;
    if close_passed then
      slot[closing].state := CLOSED;
      queue[queued] := closing;
      queued := queued + 1;
      for j : slot_t do
        if slot[j].state = CLOSED & j != closing then
          closed_before[j][closing] := true;
        endif;
      endfor;
      for m : lane_t do
        closed_mask[closing][m] := close_mask[m];
      endfor;
    else
      cover "slot closed with no passed lane" true;
      clear_slot(closing);
    endif;
  endif;
  -- Header resolve, after the close or release of the same slot
  if resolve then
    if allocate then
      slot[target].state := OPEN;
      slot[target].seq := s;
      for m : lane_t do
        slot[target].passed[m] := false;
        slot[target].claimed[m] := false;
      endfor;
    endif;
    if grant then
      slot[target].claimed[l] := true;
    endif;
    done.valid := true;
    done.lane := l;
    done.grant := grant;
    if grant then
      done.slot := target;
    else
      undefine done.slot;
    endif;
  else
    done.valid := false;
    undefine done.lane;
    undefine done.grant;
    undefine done.slot;
  endif;

  cover "close and merge_take in one cycle" closing != SLOTS & take;
  cover "merge_take and merge_done in one cycle" take & release;

  -- Arbiter, first cycle of the service
  cover "header picked in the cycle its lane's verdict is applied"
    pick_valid & lane[pick].verdict;
  if pick_valid then
    if lane[pick].served then
      error "header served twice";
    endif;
    lane[pick].served := true;
    service.valid := true;
    service.lane := pick;
    service.seq := lane[pick].header;
  else
    service.valid := false;
    undefine service.lane;
    undefine service.seq;
  endif;

  -- Checkers take the header_done they saw
  if seen_valid then
    if lane[seen_lane].phase != HEADER then
      error "header_done for a lane without a header";
    endif;
    if seen_grant then
      if !isundefined(buffer[seen_slot][seen_lane].writing) then
        if buffer[seen_slot][seen_lane].writing then
          error "two packets write one slot of a lane buffer";
        endif;
      endif;
      buffer[seen_slot][seen_lane].chirp := lane[seen_lane].chirp;
      buffer[seen_slot][seen_lane].header_ok :=
        (lane[seen_lane].header = lane[seen_lane].chirp);
      buffer[seen_slot][seen_lane].writing := true;
      lane[seen_lane].phase := WRITING;
      lane[seen_lane].slot := seen_slot;
    else
      lane_done(seen_lane);
    endif;
  endif;

  -- Verdict pulses end
  for m : lane_t do
    lane[m].verdict := false;
    undefine lane[m].vslot;
    undefine lane[m].vseq;
    undefine lane[m].pass;
  endfor;

  -- Merge engine
  if take then
    engine.busy := true;
    engine.slot := taken;
  elsif release then
    engine.busy := false;
    undefine engine.slot;
  endif;

  -- Checkers and merge engine held in reset by the flush
  if flush then
    for m : lane_t do
      if lane[m].phase = WRITING then
        end_write(m, false);
      endif;
      if lane[m].phase = HEADER | lane[m].phase = WRITING then
        lane_done(m);
      endif;
    endfor;
    engine.busy := false;
    undefine engine.slot;
  endif;

  forget_frames();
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
  undefine buffer;
  for k : slot_t do
    clear_slot(k);
  endfor;
  undefine queue;
  queued := 0;
  undefine history;
  recorded := 0;
  merging.valid := false;
  undefine merging.slot;
  service.valid := false;
  undefine service.lane;
  undefine service.seq;
  done.valid := false;
  undefine done.lane;
  undefine done.grant;
  undefine done.slot;
  engine.busy := false;
  undefine engine.slot;
  for l : lane_t do
    lane[l].chirp := 0;
    lane[l].phase := READY;
    undefine lane[l].header;
    undefine lane[l].slot;
    lane[l].served := false;
    lane[l].verdict := false;
    undefine lane[l].vslot;
    undefine lane[l].vseq;
    undefine lane[l].pass;
  endfor;
  for s : seq_t do
    framed[s] := false;
  endfor;
  undefine since;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Each edge picks the header to serve, the timers that expire, the merge
-- engine's take and done, and whether flush is asserted in the cycle
ruleset p : lane_t; expired : mask_t; take : boolean; done_in : boolean;
        flush : boolean do
  rule "clock edge"
    (requesting(p) | !(exists l : lane_t do requesting(l) end)) &
    (forall k : slot_t do
       mask_bit(expired, k) -> slot[k].state = OPEN
     end) &
    (take -> (queued > 0 & (!engine.busy | done_in))) &
    (done_in ->
       (engine.busy &
        forall l : lane_t do
          (lane[l].phase = HEADER & lane[l].header = lane[l].chirp) ->
            !(framed[lane[l].chirp] & since[lane[l].chirp] = HISTORY - 1)
        end))
  ==>
  begin
    clock(requesting(p) & !flush, p, expired, take, done_in, flush);
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes, between two edges
-- ----------------------------------------------------------------------------

-- A header with another number than the lane's chirp is corrupted
ruleset l : lane_t; h : seq_t do
  rule "checker raises header_valid"
    lane[l].phase = READY &
    !(framed[lane[l].chirp] & since[lane[l].chirp] = HISTORY)
  ==>
  begin
    lane[l].phase := HEADER;
    lane[l].header := h;
  end;
end;

ruleset l : lane_t do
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

  rule "checker gives a pass verdict"
    lane[l].phase = WRITING & lane[l].header = lane[l].chirp
  ==>
  begin
    give_verdict(l, true);
  end;

  rule "checker gives a fail verdict"
    lane[l].phase = WRITING
  ==>
  begin
    give_verdict(l, false);
  end;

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

invariant "merging register holds exactly the MERGING slot"
  forall k : slot_t do
    (slot[k].state = MERGING) = (merging.valid & merging.slot = k)
  end;

invariant "merge engine works on the MERGING slot"
  engine.busy = merging.valid &
  (engine.busy -> merging.slot = engine.slot);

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

invariant "frame lanes are the lanes that passed at the close"
  forall k : slot_t do
    (slot[k].state = CLOSED | slot[k].state = MERGING) ->
      forall l : lane_t do slot[k].passed[l] = closed_mask[k][l] end
  end;

invariant "a claim belongs to the packet being written"
  forall k : slot_t do
    forall l : lane_t do
      slot[k].state = OPEN ->
        (slot[k].claimed[l] ->
           (!slot[k].passed[l] &
            ((lane[l].phase = WRITING & lane[l].slot = k &
              lane[l].header = slot[k].seq) |
             (lane[l].phase = HEADER & done.valid & done.lane = l &
              done.grant & done.slot = k) |
             (lane[l].verdict & lane[l].vslot = k &
              lane[l].vseq = slot[k].seq))))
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
