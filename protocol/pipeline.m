-- Filter bank pipeline model

-- Lines 0 and 1 share set 0 and line 2 sits alone in set 1. Each set has one
-- way, so every miss on a valid entry chooses a victim.
const
  CORE_COUNT: 2;
  LINE_COUNT: 3;
  SET_COUNT: 2;
  HOLD_SLOTS: 4;
  VICTIM_HOLD: 8;
  FORWARD_ENABLED: true;

type
  core_t: 0..CORE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  set_t: 0..SET_COUNT-1;
  stage_t: 0..5;
  hold_t: 0..HOLD_SLOTS-1;
  lookup_op: enum { READ_SHARED, EVICT };
  line_state: enum { INVALID, SHARED, UNIQUE };
  vector_t: array [core_t] of boolean;

  entry_t: record
    state: line_state;
    tag: line_t;
    sharers: vector_t;
  end;

  -- Stage 0 to 4 are L0 to L4, stage 5 is the bank result register
  lookup_t: record
    valid: boolean;
    op: lookup_op;
    core: core_t;
    line: line_t;
    forward: boolean;
    data: entry_t;
    retry: boolean;
    victim_valid: boolean;
    victim_line: line_t;
    victim_sharers: vector_t;
  end;

  update_t: record
    valid: boolean;
    set: set_t;
    data: entry_t;
  end;

  hold_entry_t: record
    valid: boolean;
    set: set_t;
    line: line_t;
    remaining: 0..VICTIM_HOLD;
  end;

var
  issue_phase: boolean;
  stage: array [stage_t] of lookup_t;
  macro: array [set_t] of entry_t;
  update: update_t;
  hold: array [hold_t] of hold_entry_t;
  race_pending: array [line_t] of vector_t;
  staged: array [core_t] of array [line_t] of boolean;
  staged_op: array [core_t] of array [line_t] of lookup_op;
  reading: array [core_t] of array [line_t] of boolean;
  holds: array [core_t] of array [line_t] of boolean;
  golden: array [set_t] of entry_t;
  victimized: array [line_t] of vector_t;

-- Address split

function set_of(l: line_t): set_t;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function empty_vector(v: vector_t): boolean;
begin
  return forall c: core_t do !v[c] endforall;
end;

procedure clear_lookup(var s: lookup_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.core;
  undefine s.line;
  undefine s.forward;
  undefine s.data;
  undefine s.retry;
  undefine s.victim_valid;
  undefine s.victim_line;
  undefine s.victim_sharers;
end;

procedure clear_entry(var e: entry_t);
begin
  e.state := INVALID;
  undefine e.tag;
  undefine e.sharers;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = INVALID then
    return true;
  end;
  return a.tag = b.tag & a.sharers = b.sharers;
end;

function held_victim(s: set_t; l: line_t): boolean;
begin
  return exists h: hold_t do
    hold[h].valid & hold[h].set = s & hold[h].line = l
  endexists;
end;

-- Lookup at L3

procedure lookup_l3(var s: lookup_t);
var e: entry_t;
var set: set_t;
begin
  set := set_of(s.line);

  -- Take the forwarded update or the corrected macro data
  if s.forward & FORWARD_ENABLED then
    e := update.data;
  else
    e := s.data;
  end;
  assert same_entry(e, golden[set]) "lookup reads a stale set";

  s.retry := false;
  s.victim_valid := false;

  -- Retry a read of a victim still held in the bank
  if s.op != EVICT & held_victim(set, s.line) then
    s.retry := true;

  -- Clear the sharer of an eviction
  elsif s.op = EVICT then
    if e.state != INVALID & e.tag = s.line then
      e.sharers[s.core] := false;
      if empty_vector(e.sharers) then
        clear_entry(e);
      end;
    end;

  -- Record a read
  else
    assert empty_vector(victimized[s.line])
      "read of a victim line recorded while its back-invalidation is outstanding";

    -- Choose the victim on a miss
    if !(e.state != INVALID & e.tag = s.line) then
      if e.state != INVALID then
        s.victim_valid := true;
        s.victim_line := e.tag;
        s.victim_sharers := e.sharers;
        for c: core_t do
          victimized[e.tag][c] := victimized[e.tag][c] | e.sharers[c];
        end;
      end;
      e.tag := s.line;
      for c: core_t do
        e.sharers[c] := false;
      end;
    end;

    -- Add the requester
    e.state := SHARED;
    e.sharers[s.core] := true;
    holds[s.core][s.line] := true;
  end;

  if !s.victim_valid then
    undefine s.victim_line;
    undefine s.victim_sharers;
  end;

  -- Load the update register
  update.valid := true;
  update.set := set;
  update.data := e;
  golden[set] := e;
end;

-- Victim hold window

procedure age_holds();
begin
  for h: hold_t do
    if hold[h].valid then
      if hold[h].remaining = 1 then
        hold[h].valid := false;
        undefine hold[h].set;
        undefine hold[h].line;
        undefine hold[h].remaining;
      else
        hold[h].remaining := hold[h].remaining - 1;
      end;
    end;
  end;
end;

procedure add_hold(s: set_t; l: line_t);
begin
  for h: hold_t do
    if !hold[h].valid then
      hold[h].valid := true;
      hold[h].set := s;
      hold[h].line := l;
      hold[h].remaining := VICTIM_HOLD;
      return;
    end;
  end;
  error "victim hold overflow";
end;

-- Choice decode

function cache_reading(c: core_t): boolean;
begin
  return exists l: line_t do reading[c][l] endexists;
end;

function choice_core(i: 1..CORE_COUNT*LINE_COUNT*3): core_t;
begin
  return ((i - 1) / 3) / LINE_COUNT;
end;

function choice_line(i: 1..CORE_COUNT*LINE_COUNT*3): line_t;
begin
  return ((i - 1) / 3) % LINE_COUNT;
end;

function choice_kind(i: 1..CORE_COUNT*LINE_COUNT*3): 0..2;
begin
  return (i - 1) % 3;
end;

function issue_allowed(i: 0..CORE_COUNT*LINE_COUNT*3): boolean;
var c: core_t;
var l: line_t;
begin
  if i = 0 then
    return true;
  end;
  if !issue_phase then
    return false;
  end;
  c := choice_core(i);
  l := choice_line(i);
  switch choice_kind(i)
  case 0:
    return !cache_reading(c) & !holds[c][l];
  case 1:
    return holds[c][l] & !reading[c][l];
  else
    return staged[c][l] & empty_vector(race_pending[l]);
  endswitch;
end;

function ack_allowed(a: 0..CORE_COUNT*LINE_COUNT): boolean;
begin
  if a = 0 then
    return true;
  end;
  return race_pending[(a - 1) % LINE_COUNT][(a - 1) / LINE_COUNT];
end;

startstate
begin
  issue_phase := true;
  for k: stage_t do
    clear_lookup(stage[k]);
  end;
  for s: set_t do
    clear_entry(macro[s]);
    clear_entry(golden[s]);
  end;
  update.valid := false;
  undefine update.set;
  undefine update.data;
  for h: hold_t do
    hold[h].valid := false;
    undefine hold[h].set;
    undefine hold[h].line;
    undefine hold[h].remaining;
  end;
  for l: line_t do
    for c: core_t do
      race_pending[l][c] := false;
      victimized[l][c] := false;
      staged[c][l] := false;
      undefine staged_op[c][l];
      reading[c][l] := false;
      holds[c][l] := false;
    end;
  end;
end;

-- One core_clk cycle

ruleset i: 0..CORE_COUNT*LINE_COUNT*3; a: 0..CORE_COUNT*LINE_COUNT do
  rule "cycle"
    issue_allowed(i) & ack_allowed(a)
  ==>
  var old: array [stage_t] of lookup_t;
  var visible: array [line_t] of vector_t;
  var next: lookup_t;
  var c: core_t;
  var l: line_t;
  var op: lookup_op;
  begin
    old := stage;
    visible := race_pending;

    -- Keep reads and writes of the single-port macro on separate edges
    assert !(old[1].valid & old[4].valid) "macro read and write on one edge";

    -- Read the macro at the end of L1
    next := old[1];
    if next.valid then
      next.data := macro[set_of(next.line)];
    end;
    stage[2] := next;

    -- Write the macro at the end of L4
    if old[4].valid then
      assert update.valid & update.set = set_of(old[4].line) "write without its update";
      macro[update.set] := update.data;
    end;
    stage[5] := old[4];

    -- Compare, update and choose the victim in L3
    next := old[3];
    if next.valid then
      lookup_l3(next);
    end;
    stage[4] := next;
    stage[3] := old[2];

    -- Compare the set in L0 with the lookup two stages ahead
    next := old[0];
    if next.valid then
      next.forward := old[2].valid & set_of(old[2].line) = set_of(next.line);
    end;
    stage[1] := next;

    -- Age the hold window, then add the new victim
    age_holds();
    if stage[4].valid & stage[4].victim_valid then
      add_hold(set_of(stage[4].line), stage[4].victim_line);
    end;

    -- Take the acknowledge
    if a != 0 then
      c := (a - 1) / LINE_COUNT;
      l := (a - 1) % LINE_COUNT;
      race_pending[l][c] := false;
      victimized[l][c] := false;
      holds[c][l] := false;
    end;

    -- Register the bank result in the top
    if old[5].valid & old[5].op != EVICT then
      if old[5].retry then
        staged[old[5].core][old[5].line] := true;
        staged_op[old[5].core][old[5].line] := old[5].op;
      else
        reading[old[5].core][old[5].line] := false;
      end;
      if old[5].victim_valid then
        race_pending[old[5].victim_line] := old[5].victim_sharers;
      end;
    end;

    -- Issue a new lookup against the race table of this cycle
    clear_lookup(next);
    if i != 0 then
      c := choice_core(i);
      l := choice_line(i);
      switch choice_kind(i)
      case 0:
        op := READ_SHARED;
      case 1:
        op := EVICT;
      else
        op := staged_op[c][l];
        staged[c][l] := false;
        undefine staged_op[c][l];
      endswitch;

      if op = EVICT then
        holds[c][l] := false;
      else
        reading[c][l] := true;
      end;

      -- Park a read whose line waits for acknowledges, drop a crossing eviction
      if op != EVICT & !empty_vector(visible[l]) then
        staged[c][l] := true;
        staged_op[c][l] := op;
      elsif !(op = EVICT & visible[l][c]) then
        next.valid := true;
        next.op := op;
        next.core := c;
        next.line := l;
      end;
    end;
    stage[0] := next;

    issue_phase := !issue_phase;
  end;
end;

-- Properties

invariant "every held line is tracked or being invalidated"
  forall c: core_t do
    forall l: line_t do
      holds[c][l] ->
        ((golden[set_of(l)].state != INVALID & golden[set_of(l)].tag = l & golden[set_of(l)].sharers[c])
         | victimized[l][c])
    endforall
  endforall;

liveness "parked reads can issue"
  forall c: core_t do
    forall l: line_t do
      !staged[c][l]
    endforall
  endforall;
