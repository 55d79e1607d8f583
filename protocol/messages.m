-- Snoop filter message model

-- Cores 0 and 1 form pair 0, which can lock and unlock. Core 2, where present,
-- stays split.
const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  QUEUE_DEPTH: 2;
  CREDITS: 1;
  RACE_ENTRIES: 2;
  SNOOP_QUEUE_DEPTH: 2;
  START_LOCKED: false;
  PAIRING_CHANGES: true;
  SWITCH_WAITS_FOR_PAIR: true;
  DRAIN_CHECK: true;

type
  core_t: 0..CORE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  way_t: 0..1;
  race_t: 0..RACE_ENTRIES-1;
  request_op: enum { READ_SHARED, READ_UNIQUE, EVICT };
  snoop_op: enum { SNP_SHARED, SNP_INVALIDATE, BACK_INVAL, GRANT };
  line_state: enum { INVALID, SHARED, UNIQUE };
  read_state: enum { NO_READ, WANT_SHARED, WANT_UNIQUE };
  change_state: enum { STEADY, WALKING, SWITCHING };
  vector_t: array [core_t] of boolean;

  request_t: record
    valid: boolean;
    op: request_op;
    line: line_t;
  end;

  bank_queue_t: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of request_t;
  end;

  entry_t: record
    state: line_state;
    tag: line_t;
    sharers: vector_t;
  end;

  race_entry_t: record
    valid: boolean;
    line: line_t;
    pending: vector_t;
  end;

  snoop_entry_t: record
    op: snoop_op;
    line: line_t;
    targets: vector_t;
    grant: boolean;
    requester: core_t;
  end;

  message_t: record
    op: snoop_op;
    line: line_t;
    requester: core_t;
  end;

  channel_t: record
    count: 0..CREDITS;
    slot: array [0..CREDITS-1] of message_t;
  end;

  cache_t: record
    state: line_state;
    read: read_state;
    granted: boolean;
    filled: boolean;
    ack_owed: boolean;
    ack_on_fill: boolean;
    invalidate_on_fill: boolean;
    downgrade_on_fill: boolean;
    respond_on_fill: vector_t;
  end;

  home_t: record
    pending: boolean;
    fill_state: line_state;
    waiting: vector_t;
  end;

var
  locked: boolean;
  change: change_state;
  directory: array [way_t] of entry_t;
  race: array [race_t] of race_entry_t;
  snoop_count: 0..SNOOP_QUEUE_DEPTH;
  snoop_queue: array [0..SNOOP_QUEUE_DEPTH-1] of snoop_entry_t;
  ingress: array [core_t] of request_t;
  bank_queue: array [core_t] of bank_queue_t;
  staged: array [core_t] of array [line_t] of request_t;
  snoop_channel: array [core_t] of channel_t;
  cache: array [core_t] of array [line_t] of cache_t;
  home: array [core_t] of array [line_t] of home_t;
  home_count: array [line_t] of 0..CORE_COUNT;
  home_order: array [line_t] of array [core_t] of core_t;

-- Channel roles

function active(c: core_t): boolean;
begin
  return !(locked & c = 1);
end;

function node(c: core_t): core_t;
begin
  if locked & c = 1 then
    return 0;
  end;
  return c;
end;

function group(c: core_t): way_t;
begin
  if locked & c <= 1 then
    return 0;
  end;
  return 1;
end;

function empty_vector(v: vector_t): boolean;
begin
  return forall c: core_t do !v[c] endforall;
end;

-- Directory access

procedure clear_entry(w: way_t);
begin
  directory[w].state := INVALID;
  undefine directory[w].tag;
  undefine directory[w].sharers;
end;

function holds(w: way_t; l: line_t): boolean;
begin
  return directory[w].state != INVALID & directory[w].tag = l;
end;

function owner_of(w: way_t): core_t;
begin
  for c: core_t do
    if directory[w].sharers[c] then
      return c;
    end;
  end;
  error "unique entry without a sharer";
  return 0;
end;

-- Race table access

function race_free(): 0..RACE_ENTRIES;
var n: 0..RACE_ENTRIES;
begin
  n := 0;
  for e: race_t do
    if !race[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function blocked(l: line_t): boolean;
begin
  return exists e: race_t do race[e].valid & race[e].line = l endexists;
end;

function pending_for(l: line_t; c: core_t): boolean;
begin
  return exists e: race_t do race[e].valid & race[e].line = l & race[e].pending[c] endexists;
end;

procedure add_race(l: line_t; targets: vector_t);
begin
  for e: race_t do
    if !race[e].valid then
      race[e].valid := true;
      race[e].line := l;
      race[e].pending := targets;
      return;
    end;
  end;
  error "race table overflow";
end;

procedure clear_race(e: race_t);
begin
  race[e].valid := false;
  undefine race[e].line;
  undefine race[e].pending;
end;

-- Snoop queue access

procedure push_snoop(op: snoop_op; l: line_t; targets: vector_t; grant: boolean; requester: core_t);
begin
  assert snoop_count < SNOOP_QUEUE_DEPTH "snoop queue overflow";
  snoop_queue[snoop_count].op := op;
  snoop_queue[snoop_count].line := l;
  snoop_queue[snoop_count].targets := targets;
  snoop_queue[snoop_count].grant := grant;
  if grant then
    snoop_queue[snoop_count].requester := requester;
  end;
  snoop_count := snoop_count + 1;
end;

procedure pop_snoop();
begin
  for i := 0 to SNOOP_QUEUE_DEPTH - 1 do
    if i >= 1 & i < snoop_count then
      snoop_queue[i - 1] := snoop_queue[i];
    end;
  end;
  undefine snoop_queue[SNOOP_QUEUE_DEPTH - 1];
  snoop_count := snoop_count - 1;
end;

procedure send_message(c: core_t; op: snoop_op; l: line_t; requester: core_t);
var n: 0..CREDITS;
begin
  n := snoop_channel[c].count;
  assert n < CREDITS "snoop sent without a credit";
  snoop_channel[c].slot[n].op := op;
  snoop_channel[c].slot[n].line := l;
  if op = SNP_SHARED | op = SNP_INVALIDATE then
    snoop_channel[c].slot[n].requester := requester;
  end;
  snoop_channel[c].count := n + 1;
end;

procedure pop_message(c: core_t);
begin
  for i := 0 to CREDITS - 1 do
    if i >= 1 & i < snoop_channel[c].count then
      snoop_channel[c].slot[i - 1] := snoop_channel[c].slot[i];
    end;
  end;
  undefine snoop_channel[c].slot[CREDITS - 1];
  snoop_channel[c].count := snoop_channel[c].count - 1;
end;

-- Bank queue access

procedure pop_request(c: core_t);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i >= 1 & i < bank_queue[c].count then
      bank_queue[c].slot[i - 1] := bank_queue[c].slot[i];
    end;
  end;
  bank_queue[c].slot[QUEUE_DEPTH - 1].valid := false;
  undefine bank_queue[c].slot[QUEUE_DEPTH - 1].op;
  undefine bank_queue[c].slot[QUEUE_DEPTH - 1].line;
  bank_queue[c].count := bank_queue[c].count - 1;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.op;
  undefine r.line;
end;

-- Home agent response

procedure respond(r: core_t; l: line_t; c: core_t);
begin
  assert home[r][l].pending & home[r][l].waiting[c] "snoop response without a waiting read";
  home[r][l].waiting[c] := false;
end;

-- Acknowledge at the ingress register

procedure take_acknowledge(c: core_t; l: line_t);
var matched: boolean;
begin
  matched := false;
  for e: race_t do
    if race[e].valid & race[e].line = l & race[e].pending[c] then
      matched := true;
      race[e].pending[c] := false;
      if empty_vector(race[e].pending) then
        clear_race(e);
      end;
    end;
  end;
  if !matched then
    error "BI_ACK matches no race entry";
  end;
end;

-- Eviction at issue

procedure issue_evict(c: core_t; l: line_t);
var id: core_t;
var w: way_t;
begin
  id := node(c);
  w := group(c);

  -- Drop when the directory no longer counts this core
  if change != STEADY & c <= 1 then
    return;
  end;
  if pending_for(l, id) then
    return;
  end;

  -- Clear the sharer bit
  if holds(w, l) then
    directory[w].sharers[id] := false;
    if empty_vector(directory[w].sharers) then
      clear_entry(w);
    end;
  end;
end;

-- Read at issue

function can_issue_read(l: line_t): boolean;
begin
  return change = STEADY & !blocked(l) & race_free() >= 1 & SNOOP_QUEUE_DEPTH - snoop_count >= 2;
end;

procedure issue_read(c: core_t; l: line_t; op: request_op);
var id: core_t;
var own: way_t;
var other: way_t;
var targets: vector_t;
var victims: vector_t;
var victim_line: line_t;
var victim_valid: boolean;
var snoop: snoop_op;
begin
  id := node(c);
  own := group(c);
  other := 1 - own;
  for k: core_t do
    targets[k] := false;
  end;
  victim_valid := false;
  undefine victim_line;
  undefine victims;

  -- Snoop other holders
  if op = READ_SHARED then
    snoop := SNP_SHARED;
    if holds(own, l) & directory[own].state = UNIQUE & !directory[own].sharers[id] then
      targets[owner_of(own)] := true;
      directory[own].state := SHARED;
    end;
    if holds(other, l) & directory[other].state = UNIQUE then
      targets[owner_of(other)] := true;
      directory[other].state := SHARED;
    end;
  else
    snoop := SNP_INVALIDATE;
    for w: way_t do
      if holds(w, l) then
        for k: core_t do
          if directory[w].sharers[k] & k != id then
            targets[k] := true;
          end;
        end;
      end;
    end;
    if holds(other, l) then
      clear_entry(other);
    end;
  end;

  -- Allocate on a miss
  if !holds(own, l) then
    if directory[own].state != INVALID then
      victim_valid := true;
      victim_line := directory[own].tag;
      victims := directory[own].sharers;
    end;
    directory[own].tag := l;
    for k: core_t do
      directory[own].sharers[k] := false;
    end;
  end;

  -- Record the requester
  if op = READ_SHARED then
    directory[own].state := SHARED;
  else
    directory[own].state := UNIQUE;
    for k: core_t do
      directory[own].sharers[k] := false;
    end;
  end;
  directory[own].sharers[id] := true;

  -- Queue snoops with the grant, then the victim
  push_snoop(snoop, l, targets, true, id);
  if victim_valid then
    push_snoop(BACK_INVAL, victim_line, victims, false, id);
    add_race(victim_line, victims);
  end;

  -- Open the completion at the home agent
  assert !home[id][l].pending "second read of one line from one core";
  home_order[l][home_count[l]] := id;
  home_count[l] := home_count[l] + 1;
  home[id][l].pending := true;
  home[id][l].waiting := targets;
  if op = READ_SHARED then
    home[id][l].fill_state := SHARED;
  else
    home[id][l].fill_state := UNIQUE;
  end;
end;

-- Pairing change walk step

function walk_done(): boolean;
begin
  if !locked then
    return !(directory[1].state != INVALID & (directory[1].sharers[0] | directory[1].sharers[1]));
  end;
  return directory[0].state = INVALID;
end;

procedure walk_step();
var bits: vector_t;
var l: line_t;
var moved: line_state;
begin
  for k: core_t do
    bits[k] := false;
  end;

  if !locked then
    -- Fold the pair into the lock ways
    l := directory[1].tag;
    moved := directory[1].state;
    bits[0] := directory[1].sharers[0];
    bits[1] := directory[1].sharers[1];
    directory[1].sharers[0] := false;
    directory[1].sharers[1] := false;
    if empty_vector(directory[1].sharers) then
      clear_entry(1);
    end;
    if holds(0, l) then
      directory[0].sharers[0] := true;
    elsif directory[0].state = INVALID then
      directory[0].state := moved;
      directory[0].tag := l;
      for k: core_t do
        directory[0].sharers[k] := false;
      end;
      directory[0].sharers[0] := true;
    else
      push_snoop(BACK_INVAL, l, bits, false, 0);
      add_race(l, bits);
    end;
  else
    -- Unfold the pair into the split ways
    l := directory[0].tag;
    moved := directory[0].state;
    clear_entry(0);
    bits[0] := true;
    if moved = UNIQUE then
      push_snoop(BACK_INVAL, l, bits, false, 0);
      add_race(l, bits);
    elsif holds(1, l) then
      directory[1].sharers[0] := true;
      directory[1].sharers[1] := true;
    elsif directory[1].state = INVALID then
      directory[1].state := SHARED;
      directory[1].tag := l;
      for k: core_t do
        directory[1].sharers[k] := k <= 1;
      end;
    else
      push_snoop(BACK_INVAL, l, bits, false, 0);
      add_race(l, bits);
    end;
  end;
end;

-- Pair drained of requests, snoops and acknowledges

function pair_quiet(): boolean;
begin
  for c := 0 to 1 do
    if ingress[c].valid | bank_queue[c].count > 0 | snoop_channel[c].count > 0 then
      return false;
    end;
    for l: line_t do
      if staged[c][l].valid | pending_for(l, c) | home[c][l].pending then
        return false;
      end;
    end;
    for i := 0 to SNOOP_QUEUE_DEPTH - 1 do
      if i < snoop_count & (snoop_queue[i].targets[c] | (snoop_queue[i].grant & snoop_queue[i].requester = c)) then
        return false;
      end;
    end;
  end;
  return true;
end;

function pair_idle(): boolean;
begin
  return forall l: line_t do
    cache[0][l].read = NO_READ & (locked | cache[1][l].read = NO_READ)
  endforall;
end;

-- Cache mirror at the switch

procedure clear_cache(c: core_t; l: line_t);
begin
  cache[c][l].state := INVALID;
  cache[c][l].read := NO_READ;
  cache[c][l].granted := false;
  cache[c][l].filled := false;
  cache[c][l].ack_owed := false;
  cache[c][l].ack_on_fill := false;
  cache[c][l].invalidate_on_fill := false;
  cache[c][l].downgrade_on_fill := false;
  for k: core_t do
    cache[c][l].respond_on_fill[k] := false;
  end;
end;

procedure switch_pairing();
begin
  locked := !locked;
  change := STEADY;
  for l: line_t do
    if locked then
      -- Merge the redundant cache into the pair
      if cache[1][l].state = UNIQUE then
        cache[0][l].state := UNIQUE;
      elsif cache[1][l].state = SHARED & cache[0][l].state = INVALID then
        cache[0][l].state := SHARED;
      end;
      undefine cache[1][l];
    else
      -- Copy the pair into the redundant cache
      cache[1][l] := cache[0][l];
    end;
  end;
end;

-- Completion of a read in the cache

procedure finish_read(c: core_t; l: line_t);
begin
  if cache[c][l].granted & cache[c][l].filled then
    cache[c][l].read := NO_READ;
    cache[c][l].granted := false;
    cache[c][l].filled := false;
  end;
end;

function cache_reading(c: core_t): boolean;
begin
  return exists l: line_t do cache[c][l].read != NO_READ endexists;
end;

function waiting_fill(c: core_t; l: line_t): boolean;
begin
  return cache[c][l].read != NO_READ & cache[c][l].granted & !cache[c][l].filled;
end;

startstate
begin
  locked := START_LOCKED;
  change := STEADY;
  for w: way_t do
    clear_entry(w);
  end;
  for e: race_t do
    clear_race(e);
  end;
  snoop_count := 0;
  undefine snoop_queue;
  for c: core_t do
    clear_request(ingress[c]);
    bank_queue[c].count := 0;
    for i := 0 to QUEUE_DEPTH - 1 do
      clear_request(bank_queue[c].slot[i]);
    end;
    snoop_channel[c].count := 0;
    undefine snoop_channel[c].slot;
    for l: line_t do
      home_count[l] := 0;
      undefine home_order[l];
      clear_request(staged[c][l]);
      clear_cache(c, l);
      if !active(c) then
        undefine cache[c][l];
      end;
      home[c][l].pending := false;
      undefine home[c][l].fill_state;
      undefine home[c][l].waiting;
    end;
  end;
end;

-- Cache requests

ruleset c: core_t; l: line_t do

  rule "cache reads shared"
    active(c) & !(change != STEADY & c <= 1) & !ingress[c].valid
    & !cache_reading(c) & cache[c][l].state = INVALID
  ==>
  begin
    cache[c][l].read := WANT_SHARED;
    ingress[c].valid := true;
    ingress[c].op := READ_SHARED;
    ingress[c].line := l;
  end;

  rule "cache reads unique"
    active(c) & !(change != STEADY & c <= 1) & !ingress[c].valid
    & !cache_reading(c) & cache[c][l].state != UNIQUE
  ==>
  begin
    cache[c][l].read := WANT_UNIQUE;
    ingress[c].valid := true;
    ingress[c].op := READ_UNIQUE;
    ingress[c].line := l;
  end;

  rule "cache evicts"
    active(c) & !ingress[c].valid
    & cache[c][l].read = NO_READ & cache[c][l].state != INVALID
  ==>
  begin
    cache[c][l].state := INVALID;
    ingress[c].valid := true;
    ingress[c].op := EVICT;
    ingress[c].line := l;
  end;

  -- The ingress register consumes an acknowledge in the cycle it arrives, so
  -- it goes straight to the race table whenever the register is free.
  rule "cache acknowledges"
    active(c) & !ingress[c].valid & cache[c][l].ack_owed
  ==>
  begin
    cache[c][l].ack_owed := false;
    take_acknowledge(c, l);
  end;

  rule "home agent fills"
    active(c) & home[c][l].pending & empty_vector(home[c][l].waiting)
    & home_count[l] > 0 & home_order[l][0] = c
  ==>
  begin
    for i := 0 to CORE_COUNT - 1 do
      if i >= 1 & i < home_count[l] then
        home_order[l][i - 1] := home_order[l][i];
      end;
    end;
    undefine home_order[l][CORE_COUNT - 1];
    home_count[l] := home_count[l] - 1;

    assert cache[c][l].read != NO_READ & !cache[c][l].filled "fill without a read";
    cache[c][l].state := home[c][l].fill_state;
    cache[c][l].filled := true;
    home[c][l].pending := false;
    undefine home[c][l].fill_state;
    undefine home[c][l].waiting;

    -- Apply the snoops held for the fill
    if cache[c][l].downgrade_on_fill & cache[c][l].state = UNIQUE then
      cache[c][l].state := SHARED;
    end;
    if cache[c][l].invalidate_on_fill then
      cache[c][l].state := INVALID;
    end;
    for r: core_t do
      if cache[c][l].respond_on_fill[r] then
        respond(r, l, c);
        cache[c][l].respond_on_fill[r] := false;
      end;
    end;
    if cache[c][l].ack_on_fill then
      cache[c][l].ack_owed := true;
    end;
    cache[c][l].ack_on_fill := false;
    cache[c][l].invalidate_on_fill := false;
    cache[c][l].downgrade_on_fill := false;
    finish_read(c, l);
  end;

end;

-- Cache takes one snoop

ruleset c: core_t do
  rule "cache takes snoop"
    active(c) & snoop_channel[c].count > 0
  ==>
  var m: message_t;
  begin
    m := snoop_channel[c].slot[0];
    pop_message(c);
    alias line: cache[c][m.line] do
      switch m.op
      case GRANT:
        if line.read = NO_READ | line.granted then
          error "GRANT without an outstanding read";
        end;
        line.granted := true;
        finish_read(c, m.line);

      case BACK_INVAL:
        if line.ack_owed | line.ack_on_fill then
          error "second BACK_INVAL before the acknowledge";
        end;
        if waiting_fill(c, m.line) then
          line.ack_on_fill := true;
          line.invalidate_on_fill := true;
        else
          line.state := INVALID;
          line.ack_owed := true;
        end;

      case SNP_SHARED:
        if waiting_fill(c, m.line) then
          line.downgrade_on_fill := true;
          line.respond_on_fill[m.requester] := true;
        else
          if line.state = UNIQUE then
            line.state := SHARED;
          end;
          respond(m.requester, m.line, c);
        end;

      case SNP_INVALIDATE:
        if waiting_fill(c, m.line) then
          line.invalidate_on_fill := true;
          line.respond_on_fill[m.requester] := true;
        else
          line.state := INVALID;
          respond(m.requester, m.line, c);
        end;
      endswitch;
    endalias;
  end;
end;

-- Ingress register

ruleset c: core_t do
  rule "ingress takes request"
    ingress[c].valid & bank_queue[c].count < QUEUE_DEPTH
  ==>
  begin
    bank_queue[c].slot[bank_queue[c].count] := ingress[c];
    bank_queue[c].count := bank_queue[c].count + 1;
    clear_request(ingress[c]);
  end;
end;

-- Bank issue

ruleset c: core_t do
  rule "bank issues queued request"
    bank_queue[c].count > 0
  ==>
  var r: request_t;
  begin
    r := bank_queue[c].slot[0];
    pop_request(c);
    if r.op = EVICT then
      issue_evict(c, r.line);
    elsif can_issue_read(r.line) then
      issue_read(c, r.line, r.op);
    else
      assert !staged[c][r.line].valid "staging slot taken";
      staged[c][r.line] := r;
    end;
  end;
end;

ruleset c: core_t; l: line_t do
  rule "bank issues staged read"
    staged[c][l].valid & can_issue_read(l)
  ==>
  begin
    issue_read(c, l, staged[c][l].op);
    clear_request(staged[c][l]);
  end;
end;

-- Snoop queue head

rule "snoop queue sends"
  snoop_count > 0
  & (forall k: core_t do
       !(snoop_queue[0].targets[k] | (snoop_queue[0].grant & snoop_queue[0].requester = k))
       | !active(k) | snoop_channel[k].count < CREDITS
     endforall)
==>
begin
  for k: core_t do
    if snoop_queue[0].targets[k] & active(k) then
      if snoop_queue[0].op = BACK_INVAL then
        send_message(k, BACK_INVAL, snoop_queue[0].line, k);
      else
        send_message(k, snoop_queue[0].op, snoop_queue[0].line, snoop_queue[0].requester);
      end;
    end;
  end;
  if snoop_queue[0].grant & active(snoop_queue[0].requester) then
    send_message(snoop_queue[0].requester, GRANT, snoop_queue[0].line, snoop_queue[0].requester);
  end;
  pop_snoop();
end;

-- Pairing change

rule "pairing change starts"
  PAIRING_CHANGES & change = STEADY & pair_idle()
==>
begin
  change := WALKING;
end;

rule "walk step"
  change = WALKING & race_free() >= 1 & SNOOP_QUEUE_DEPTH - snoop_count >= 1
==>
begin
  if walk_done() then
    change := SWITCHING;
  else
    walk_step();
  end;
end;

rule "pairing switches"
  change = SWITCHING & (!SWITCH_WAITS_FOR_PAIR | pair_quiet())
==>
begin
  switch_pairing();
end;

-- Properties

invariant "at most one unique owner"
  forall l: line_t do
    forall a: core_t do
      forall b: core_t do
        (active(a) & active(b) & a != b & cache[a][l].state = UNIQUE)
        -> cache[b][l].state = INVALID
      endforall
    endforall
  endforall;

function invalidation_in_flight(c: core_t; l: line_t): boolean;
begin
  if cache[c][l].invalidate_on_fill | cache[c][l].ack_on_fill then
    return true;
  end;
  for i := 0 to CREDITS - 1 do
    if i < snoop_channel[c].count & snoop_channel[c].slot[i].line = l
       & (snoop_channel[c].slot[i].op = BACK_INVAL | snoop_channel[c].slot[i].op = SNP_INVALIDATE) then
      return true;
    end;
  end;
  for i := 0 to SNOOP_QUEUE_DEPTH - 1 do
    if i < snoop_count & snoop_queue[i].line = l & snoop_queue[i].targets[c]
       & (snoop_queue[i].op = BACK_INVAL | snoop_queue[i].op = SNP_INVALIDATE) then
      return true;
    end;
  end;
  return false;
end;

-- A walk step moves the pair as one sharer before the switch
function tracked(c: core_t; l: line_t): boolean;
begin
  return exists w: way_t do
    holds(w, l)
    & (directory[w].sharers[node(c)]
       | (c <= 1 & change != STEADY & (directory[w].sharers[0] | directory[w].sharers[1])))
  endexists;
end;

invariant "every cached copy is tracked"
  forall c: core_t do
    forall l: line_t do
      (active(c) & cache[c][l].state != INVALID)
      -> (tracked(c, l) | invalidation_in_flight(node(c), l))
    endforall
  endforall;

function acknowledge_tokens(c: core_t; l: line_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to SNOOP_QUEUE_DEPTH - 1 do
    if i < snoop_count & snoop_queue[i].op = BACK_INVAL & snoop_queue[i].line = l & snoop_queue[i].targets[c] then
      n := n + 1;
    end;
  end;
  for i := 0 to CREDITS - 1 do
    if i < snoop_channel[c].count & snoop_channel[c].slot[i].op = BACK_INVAL & snoop_channel[c].slot[i].line = l then
      n := n + 1;
    end;
  end;
  if !isundefined(cache[c][l].state) & (cache[c][l].ack_owed | cache[c][l].ack_on_fill) then
    n := n + 1;
  end;
  return n;
end;

invariant "no lost BI_ACK"
  forall e: race_t do
    race[e].valid ->
      forall c: core_t do
        race[e].pending[c] -> (active(c) & acknowledge_tokens(c, race[e].line) = 1)
      endforall
  endforall;

liveness "traffic can always drain"
  !DRAIN_CHECK
  | snoop_count = 0 & race_free() = RACE_ENTRIES & change = STEADY
  & forall c: core_t do
      forall l: line_t do
        !active(c) | cache[c][l].read = NO_READ
      endforall
    endforall;
