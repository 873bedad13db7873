-- Directory bank pipeline, cycle by cycle, with the tracker's issue and evict slots.
-- One set, so every lookup collides with the ones around it. Each rule is one clock
-- cycle, and its parameters are what the agents and the egress do in that cycle.

const
  AGENT_COUNT : 2;
  LINE_COUNT : 2;
  WAY_COUNT : 1;
  VICTIM_COUNT : 2;

  -- Writes that L2 takes in place of the SRAM data: L3 and the two before it
  BYPASS_WRITES : 3;

  -- Fixes that make model clears one at a time to show what each one cures
  VICTIM_INSERT_VISIBLE : true;
  VICTIM_REMOVAL_VISIBLE : true;
  RETRY_COUNTS_RELEASES : true;

  -- Compare what L2 uses with the entries and victims as last decided
  CHECK_L2_VIEW : true;

  -- The two-way and three-line runs leave out the liveness proof, which costs four
  -- to five times the search, and the cycles in which both lanes deliver
  CHECK_LIVENESS : true;
  PAIRED_ARRIVALS : true;

type
  Agent : scalarset(AGENT_COUNT);
  Line : scalarset(LINE_COUNT);
  Way : 0..WAY_COUNT-1;
  Slot : 0..VICTIM_COUNT-1;

  DirState : enum { DIR_I, DIR_S, DIR_E, DIR_M };

  -- Owners are taken as dirty, so every owner snoop forwards data
  Hold : enum { HOLD_I, HOLD_S, HOLD_O };
  Op : enum { GETS, GETM, PUTS, PUTM };
  SnoopKind : enum { SNP_NONE, SNP_DATA, SNP_INV };

  Entry : record
    state : DirState;
    line : Line;
    owner : Agent;
    sharers : array[Agent] of boolean;
    busy : boolean;
  end;

  Write : record
    valid : boolean;
    way : Way;
    data : Entry;
  end;

  Victim : record
    valid : boolean;
    line : Line;
  end;

  Kind : enum { LK_NONE, LK_REQUEST, LK_RELEASE, LK_VICTIM_RELEASE };
  Result : enum { RS_DONE, RS_SNOOP, RS_RETRY, RS_RELEASED };

  -- A release carries its own line and entry, because its tracker entry retires at issue
  Lookup : record
    kind : Kind;
    agent : Agent;
    slot : Slot;
    moved : boolean;
    line : Line;
    data : Entry;
    read : array[Way] of Entry;
  end;

  Decision : record
    kind : Kind;
    agent : Agent;
    slot : Slot;
    moved : boolean;
    result : Result;
    grant : Hold;
    write : Write;
    insert : boolean;
    insert_slot : Slot;
    victim : Entry;
    found : Entry;
  end;

  Phase : enum {
    PHASE_FREE, PHASE_NEW, PHASE_PARKED, PHASE_REPLAY, PHASE_IN_PIPE, PHASE_RETRY_WAIT,
    PHASE_COLLECT, PHASE_MEMWR_WAIT, PHASE_RELEASE, PHASE_RELEASING
  };

  -- One request per agent at a time, so tracker entry a belongs to agent a
  TrackerEntry : record
    phase : Phase;
    line : Line;
    op : Op;
    behind : Agent;
    owner : Agent;
    owner_kept : boolean;
    pending : array[Agent] of boolean;
    release : Entry;
  end;

  EvictSlot : record
    phase : Phase;
    line : Line;
    dirty : boolean;
    pending : array[Agent] of boolean;
  end;

var
  -- Bank
  sram : array[Way] of Entry;
  l0 : Lookup;
  l1 : Lookup;
  l2 : Lookup;
  l3 : Decision;
  history : array[0..1] of Write;
  victims : array[Slot] of Victim;

  -- Entries and victims as decided at L2, in order
  decided : array[Way] of Entry;
  decided_victims : array[Slot] of Victim;

  -- Tracker
  tracker : array[Agent] of TrackerEntry;
  evict : array[Slot] of EvictSlot;

  -- Agents
  hold : array[Agent] of array[Line] of Hold;
  snoop : array[Agent] of array[Line] of SnoopKind;

-- Entry helpers

procedure clear_entry(var e : Entry);
begin
  e.state := DIR_I;
  undefine e.line;
  undefine e.owner;
  for a : Agent do
    e.sharers[a] := false;
  end;
  e.busy := false;
end;

function same_entry(x : Entry; y : Entry) : boolean;
begin
  if x.state != y.state | x.busy != y.busy then
    return false;
  end;
  if x.state = DIR_I then
    return true;
  end;
  if x.line != y.line then
    return false;
  end;
  if x.state = DIR_S then
    for a : Agent do
      if x.sharers[a] != y.sharers[a] then
        return false;
      end;
    end;
    return true;
  end;
  return x.owner = y.owner;
end;

function holds_line(e : Entry; line : Line) : boolean;
begin
  return e.state != DIR_I & e.line = line;
end;

function records(e : Entry; a : Agent; line : Line) : boolean;
begin
  if !holds_line(e, line) then
    return false;
  end;
  if e.state = DIR_S then
    return e.sharers[a];
  end;
  return e.owner = a;
end;

procedure clear_lookup(var x : Lookup);
begin
  x.kind := LK_NONE;
  undefine x.agent;
  undefine x.slot;
  undefine x.moved;
  undefine x.line;
  undefine x.data;
  undefine x.read;
end;

procedure clear_decision(var d : Decision);
begin
  d.kind := LK_NONE;
  undefine d.agent;
  undefine d.slot;
  undefine d.moved;
  undefine d.result;
  undefine d.grant;
  d.write.valid := false;
  undefine d.write.way;
  undefine d.write.data;
  d.insert := false;
  undefine d.insert_slot;
  undefine d.victim;
  undefine d.found;
end;

-- L2 view of one way: the newest of L3, the two writes before it, and the SRAM data
function way_view(w : Way) : Entry;
begin
  if l3.kind != LK_NONE & l3.write.valid & l3.write.way = w then
    return l3.write.data;
  end;
  if history[0].valid & history[0].way = w then
    return history[0].data;
  end;
  if BYPASS_WRITES = 3 & history[1].valid & history[1].way = w then
    return history[1].data;
  end;
  return l2.read[w];
end;

-- L2 view of one victim entry
function victim_view(k : Slot) : boolean;
begin
  if VICTIM_REMOVAL_VISIBLE & l3.kind = LK_VICTIM_RELEASE & l3.slot = k then
    return false;
  end;
  if VICTIM_INSERT_VISIBLE & l3.kind != LK_NONE & l3.insert & l3.insert_slot = k then
    return true;
  end;
  return victims[k].valid;
end;

function victim_line_view(k : Slot) : Line;
begin
  if l3.kind != LK_NONE & l3.insert & l3.insert_slot = k then
    return l3.victim.line;
  end;
  return victims[k].line;
end;

function victim_hit(line : Line) : boolean;
begin
  for k : Slot do
    if victim_view(k) then
      if victim_line_view(k) = line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The free count always counts the entry that L3 is taking
function victim_free(k : Slot) : boolean;
begin
  if l3.kind != LK_NONE & l3.insert & l3.insert_slot = k then
    return false;
  end;
  return !victim_view(k);
end;

function decided_victim_hit(line : Line) : boolean;
begin
  for k : Slot do
    if decided_victims[k].valid then
      if decided_victims[k].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Protocol decision of L2 for a request that hits
procedure decide_hit(var d : Decision; w : Way; e : Entry; r : Agent; op : Op);
var n : Entry;
var others : boolean;
begin
  n := e;
  d.found := e;
  d.result := RS_DONE;
  d.write.valid := true;
  d.write.way := w;
  switch op
  case GETS:
    if e.state = DIR_S then
      n.sharers[r] := true;
      d.grant := HOLD_S;
    elsif e.owner = r then
      error "GetS from the recorded owner";
    else
      d.result := RS_SNOOP;
      n.state := DIR_S;
      undefine n.owner;
      n.sharers[e.owner] := true;
      n.sharers[r] := true;
      n.busy := true;
    end;
  case GETM:
    others := false;
    if e.state = DIR_S then
      for a : Agent do
        if a != r & e.sharers[a] then
          others := true;
        end;
      end;
    else
      others := e.owner != r;
    end;
    n.state := DIR_M;
    n.owner := r;
    for a : Agent do
      n.sharers[a] := false;
    end;
    if others then
      d.result := RS_SNOOP;
      n.busy := true;
    else
      d.grant := HOLD_O;
    end;
  case PUTS:
    d.grant := HOLD_I;
    if e.state = DIR_S & e.sharers[r] then
      n.sharers[r] := false;
      others := false;
      for a : Agent do
        if n.sharers[a] then
          others := true;
        end;
      end;
      if !others then
        clear_entry(n);
      end;
    else
      d.write.valid := false;
    end;
  case PUTM:
    d.grant := HOLD_I;
    if (e.state = DIR_E | e.state = DIR_M) & e.owner = r then
      clear_entry(n);
    else
      d.write.valid := false;
    end;
  end;
  if d.write.valid then
    d.write.data := n;
  else
    undefine d.write.way;
  end;
end;

-- L2 decision for a request, with allocation and eviction on a miss
procedure decide_request(var d : Decision; view : array[Way] of Entry; r : Agent);
var line : Line;
var op : Op;
var hit : boolean;
var way : Way;
var invalid : boolean;
var evictable : boolean;
var free : boolean;
var slot : Slot;
var n : Entry;
begin
  line := tracker[r].line;
  op := tracker[r].op;

  hit := false;
  for w : Way do
    if holds_line(view[w], line) then
      hit := true;
      way := w;
    end;
  end;

  if hit then
    if view[way].busy then
      error "request lookup meets a busy entry";
    end;
    decide_hit(d, way, view[way], r, op);

  elsif victim_hit(line) then
    d.result := RS_RETRY;

  elsif op = PUTS | op = PUTM then
    d.result := RS_DONE;
    d.grant := HOLD_I;

  else
    -- Allocate: the lowest invalid way, else the lowest way that is not busy
    invalid := false;
    evictable := false;
    for w : Way do
      if !invalid & view[w].state = DIR_I then
        invalid := true;
        way := w;
      end;
    end;
    if !invalid then
      for w : Way do
        if !evictable & !view[w].busy then
          evictable := true;
          way := w;
        end;
      end;
    end;
    free := false;
    for k : Slot do
      if !free & victim_free(k) then
        free := true;
        slot := k;
      end;
    end;

    if !invalid & (!evictable | !free) then
      d.result := RS_RETRY;
    else
      if !invalid then
        d.insert := true;
        d.insert_slot := slot;
        d.victim := view[way];
      end;
      clear_entry(n);
      n.line := line;
      n.owner := r;
      if op = GETS then
        n.state := DIR_E;
      else
        n.state := DIR_M;
      end;
      clear_entry(d.found);
      d.result := RS_DONE;
      d.grant := HOLD_O;
      d.write.valid := true;
      d.write.way := way;
      d.write.data := n;
    end;
  end;
end;

-- L2 decision for a release: correct the entry and clear busy
procedure decide_release(var d : Decision; view : array[Way] of Entry);
var found : boolean;
begin
  found := false;
  d.result := RS_RELEASED;
  for w : Way do
    if holds_line(view[w], l2.line) then
      if !view[w].busy then
        error "release meets an entry that is not busy";
      end;
      found := true;
      d.write.valid := true;
      d.write.way := w;
      d.write.data := l2.data;
    end;
  end;
  if !found then
    error "release finds no entry";
  end;
end;

-- L2 stage: decide, and record the decision as the reference for the next lookups
procedure stage_l2(var d : Decision);
var view : array[Way] of Entry;
begin
  clear_decision(d);
  if l2.kind = LK_NONE then
    return;
  end;

  for w : Way do
    view[w] := way_view(w);
    if CHECK_L2_VIEW & !same_entry(view[w], decided[w]) then
      error "L2 reads a stale entry";
    end;
  end;

  d.kind := l2.kind;
  switch l2.kind
  case LK_REQUEST:
    d.agent := l2.agent;
    d.moved := l2.moved;
    if CHECK_L2_VIEW then
      if victim_hit(tracker[l2.agent].line) != decided_victim_hit(tracker[l2.agent].line) then
        error "L2 reads a stale victim buffer";
      end;
      for k : Slot do
        if victim_free(k) = decided_victims[k].valid then
          error "L2 reads a stale victim free count";
        end;
      end;
    end;
    decide_request(d, view, l2.agent);
  case LK_RELEASE:
    d.agent := l2.agent;
    decide_release(d, view);
  case LK_VICTIM_RELEASE:
    d.slot := l2.slot;
    d.result := RS_RELEASED;
  end;

  if d.write.valid then
    decided[d.write.way] := d.write.data;
  end;
  if d.insert then
    if decided_victims[d.insert_slot].valid then
      error "eviction into a victim entry that is in use";
    end;
    decided_victims[d.insert_slot].valid := true;
    decided_victims[d.insert_slot].line := d.victim.line;
  end;
  if d.kind = LK_VICTIM_RELEASE then
    decided_victims[d.slot].valid := false;
    undefine decided_victims[d.slot].line;
  end;
end;

-- Tracker: wake the entries parked behind a retiring one
procedure retire(r : Agent);
begin
  tracker[r].phase := PHASE_FREE;
  undefine tracker[r].line;
  undefine tracker[r].op;
  undefine tracker[r].behind;
  undefine tracker[r].owner;
  undefine tracker[r].owner_kept;
  undefine tracker[r].release;
  for a : Agent do
    tracker[r].pending[a] := false;
    if tracker[a].phase = PHASE_PARKED then
      if tracker[a].behind = r then
        tracker[a].phase := PHASE_REPLAY;
        undefine tracker[a].behind;
      end;
    end;
  end;
end;

procedure send_snoop(a : Agent; line : Line; kind : SnoopKind);
begin
  if snoop[a][line] != SNP_NONE then
    error "second snoop to one agent for one line";
  end;
  if hold[a][line] = HOLD_I then
    error "snoop to an agent that holds nothing";
  end;
  snoop[a][line] := kind;
end;

-- Tracker takes the bank's result at L3
procedure take_result();
var r : Agent;
var e : Entry;
begin
  if l3.kind = LK_REQUEST then
    r := l3.agent;
    switch l3.result
    case RS_DONE:
      hold[r][tracker[r].line] := l3.grant;
      retire(r);
    case RS_RETRY:
      if l3.moved & RETRY_COUNTS_RELEASES then
        tracker[r].phase := PHASE_REPLAY;
      else
        tracker[r].phase := PHASE_RETRY_WAIT;
      end;
    case RS_SNOOP:
      e := l3.found;
      tracker[r].phase := PHASE_COLLECT;
      if tracker[r].op = GETS then
        tracker[r].owner := e.owner;
        tracker[r].pending[e.owner] := true;
        send_snoop(e.owner, e.line, SNP_DATA);
      elsif e.state = DIR_S then
        for a : Agent do
          if a != r & e.sharers[a] then
            tracker[r].pending[a] := true;
            send_snoop(a, e.line, SNP_INV);
          end;
        end;
      else
        tracker[r].pending[e.owner] := true;
        send_snoop(e.owner, e.line, SNP_INV);
      end;
    else
      error "request lookup returns released";
    end;
  end;

  -- Victim release back, so its slot can take the entry's next victim
  if l3.kind = LK_VICTIM_RELEASE then
    if evict[l3.slot].phase != PHASE_RELEASING then
      error "victim release result for a slot that is not releasing";
    end;
    evict[l3.slot].phase := PHASE_FREE;
  end;

  -- Victim to its evict slot, in the same cycle as the result
  if l3.kind != LK_NONE & l3.insert then
    if evict[l3.insert_slot].phase != PHASE_FREE then
      error "victim handed to a busy evict slot";
    end;
    e := l3.victim;
    evict[l3.insert_slot].phase := PHASE_COLLECT;
    evict[l3.insert_slot].line := e.line;
    evict[l3.insert_slot].dirty := false;
    if e.state = DIR_S then
      for a : Agent do
        if e.sharers[a] then
          evict[l3.insert_slot].pending[a] := true;
          send_snoop(a, e.line, SNP_INV);
        end;
      end;
    else
      evict[l3.insert_slot].pending[e.owner] := true;
      send_snoop(e.owner, e.line, SNP_INV);
    end;
  end;
end;

function none_pending(pending : array[Agent] of boolean) : boolean;
begin
  for a : Agent do
    if pending[a] then
      return false;
    end;
  end;
  return true;
end;

-- Tracker finishes a transaction once every response is in
procedure finish();
var n : Entry;
begin
  for r : Agent do
    if tracker[r].phase = PHASE_COLLECT & none_pending(tracker[r].pending) then
      clear_entry(n);
      n.line := tracker[r].line;
      if tracker[r].op = GETS then
        hold[r][tracker[r].line] := HOLD_S;
        n.state := DIR_S;
        n.sharers[r] := true;
        if tracker[r].owner_kept then
          n.sharers[tracker[r].owner] := true;
        end;
        tracker[r].phase := PHASE_MEMWR_WAIT;
      else
        hold[r][tracker[r].line] := HOLD_O;
        n.state := DIR_M;
        n.owner := r;
        tracker[r].phase := PHASE_RELEASE;
      end;
      tracker[r].release := n;
    end;
  end;
  for k : Slot do
    if evict[k].phase = PHASE_COLLECT & none_pending(evict[k].pending) then
      if evict[k].dirty then
        evict[k].phase := PHASE_MEMWR_WAIT;
      else
        evict[k].phase := PHASE_RELEASE;
      end;
    end;
  end;
end;

-- Tracker issue: victim releases, releases, replays, then new requests. The pick
-- parameter stands for the arbiter among entries of one class.
procedure issue(pick : Agent; var next : Lookup);
var chosen : boolean;
var class : Phase;
var stage_ready : boolean;
begin
  clear_lookup(next);

  -- In the cycle after a victim release, a release or replay that is ready goes
  -- ahead of the next victim release, so that it can take the victim entry just freed
  stage_ready := false;
  if l0.kind = LK_VICTIM_RELEASE then
    for a : Agent do
      if tracker[a].phase = PHASE_RELEASE | tracker[a].phase = PHASE_REPLAY then
        stage_ready := true;
      end;
    end;
  end;

  chosen := false;
  if !stage_ready then
    for k : Slot do
      if !chosen & evict[k].phase = PHASE_RELEASE then
        chosen := true;
        next.kind := LK_VICTIM_RELEASE;
        next.slot := k;
        evict[k].phase := PHASE_RELEASING;
        undefine evict[k].line;
        undefine evict[k].dirty;
      end;
    end;
  end;

  if !chosen then
    for c : 0..2 do
      if !chosen then
        switch c
        case 0:
          class := PHASE_RELEASE;
        case 1:
          class := PHASE_REPLAY;
        else
          class := PHASE_NEW;
        end;
        if tracker[pick].phase = class then
          chosen := true;
          next.agent := pick;
        else
          for a : Agent do
            if !chosen & tracker[a].phase = class then
              chosen := true;
              next.agent := a;
            end;
          end;
        end;
      end;
    end;
    if chosen then
      if tracker[next.agent].phase = PHASE_RELEASE then
        next.kind := LK_RELEASE;
        next.line := tracker[next.agent].line;
        next.data := tracker[next.agent].release;
      else
        next.kind := LK_REQUEST;
        next.moved := false;
        tracker[next.agent].phase := PHASE_IN_PIPE;
      end;
    end;
  end;

  -- A release wakes every waiting retry and marks the requests in flight,
  -- including a retry that arrived in this cycle
  if next.kind = LK_RELEASE | next.kind = LK_VICTIM_RELEASE then
    for a : Agent do
      if tracker[a].phase = PHASE_RETRY_WAIT then
        tracker[a].phase := PHASE_REPLAY;
      end;
    end;
  end;
  if next.kind = LK_RELEASE then
    retire(next.agent);
  end;

  -- A new request that can't go straight to the bank waits in its entry and is
  -- picked later, as a replay is
  for a : Agent do
    if tracker[a].phase = PHASE_NEW then
      tracker[a].phase := PHASE_REPLAY;
    end;
  end;
end;

-- One clock edge of the bank and the tracker
procedure clock(pick : Agent);
var next_l1 : Lookup;
var next_l3 : Decision;
var next_l0 : Lookup;
begin
  -- L2 decides on the current state
  stage_l2(next_l3);

  -- L0 reads the SRAM, which returns the old data under a write to the same address
  next_l1 := l0;
  if l0.kind != LK_NONE then
    for w : Way do
      next_l1.read[w] := sram[w];
    end;
  end;

  -- L3 writes the SRAM and the victim buffer
  if l3.kind != LK_NONE then
    if l3.write.valid then
      sram[l3.write.way] := l3.write.data;
    end;
    if l3.insert then
      victims[l3.insert_slot].valid := true;
      victims[l3.insert_slot].line := l3.victim.line;
    end;
    if l3.kind = LK_VICTIM_RELEASE then
      victims[l3.slot].valid := false;
      undefine victims[l3.slot].line;
    end;
  end;
  history[1] := history[0];
  if l3.kind != LK_NONE & l3.write.valid then
    history[0] := l3.write;
  else
    history[0].valid := false;
    undefine history[0].way;
    undefine history[0].data;
  end;

  -- Tracker
  take_result();
  finish();
  issue(pick, next_l0);

  if next_l0.kind = LK_RELEASE | next_l0.kind = LK_VICTIM_RELEASE then
    if next_l1.kind = LK_REQUEST then
      next_l1.moved := true;
    end;
    if l1.kind = LK_REQUEST then
      l1.moved := true;
    end;
    if next_l3.kind = LK_REQUEST then
      next_l3.moved := true;
    end;
  end;

  l3 := next_l3;
  l2 := l1;
  l1 := next_l1;
  l0 := next_l0;
end;

-- Agent requests, matched against the entries live after this cycle's retirements
function valid_op(a : Agent; line : Line; op : Op) : boolean;
begin
  switch hold[a][line]
  case HOLD_I:
    return op = GETS | op = GETM;
  case HOLD_S:
    return op = GETM | op = PUTS;
  else
    return op = PUTM;
  end;
end;

procedure arrive(a : Agent; line : Line; op : Op);
begin
  tracker[a].line := line;
  tracker[a].op := op;
  tracker[a].owner_kept := false;
  tracker[a].phase := PHASE_NEW;
  for b : Agent do
    if b != a & tracker[b].phase != PHASE_FREE then
      if tracker[b].line = line then
        tracker[a].phase := PHASE_PARKED;
        tracker[a].behind := b;
      end;
    end;
  end;
end;

-- Agent answers a snoop, and the response reaches the tracker in the same cycle.
-- An agent that is putting the line back never keeps a copy.
procedure answer(a : Agent; line : Line; keep : boolean);
var taken : boolean;
var dirty : boolean;
var kept : boolean;
var putting : boolean;
begin
  dirty := hold[a][line] = HOLD_O;
  kept := false;
  putting := false;
  if tracker[a].phase != PHASE_FREE then
    putting := tracker[a].line = line & (tracker[a].op = PUTS | tracker[a].op = PUTM);
  end;
  if snoop[a][line] = SNP_DATA then
    if !dirty then
      error "SnpData to an agent that does not own the line";
    end;
    if keep & !putting then
      hold[a][line] := HOLD_S;
      kept := true;
    else
      hold[a][line] := HOLD_I;
    end;
  else
    hold[a][line] := HOLD_I;
  end;
  snoop[a][line] := SNP_NONE;

  taken := false;
  for r : Agent do
    if tracker[r].phase = PHASE_COLLECT & tracker[r].pending[a] then
      if tracker[r].line = line then
        tracker[r].pending[a] := false;
        tracker[r].owner_kept := kept;
        taken := true;
      end;
    end;
  end;
  for k : Slot do
    if evict[k].phase = PHASE_COLLECT & evict[k].pending[a] then
      if evict[k].line = line then
        if taken then
          error "response matches an entry and an evict slot";
        end;
        evict[k].pending[a] := false;
        if dirty then
          evict[k].dirty := true;
        end;
        taken := true;
      end;
    end;
  end;
  if !taken then
    error "response with no live tag";
  end;
end;

startstate
begin
  for w : Way do
    clear_entry(sram[w]);
    clear_entry(decided[w]);
  end;
  clear_lookup(l0);
  clear_lookup(l1);
  clear_lookup(l2);
  clear_decision(l3);
  for i : 0..1 do
    history[i].valid := false;
    undefine history[i].way;
    undefine history[i].data;
  end;
  for k : Slot do
    victims[k].valid := false;
    undefine victims[k].line;
    decided_victims[k].valid := false;
    undefine decided_victims[k].line;
    evict[k].phase := PHASE_FREE;
    undefine evict[k].line;
    undefine evict[k].dirty;
    for a : Agent do
      evict[k].pending[a] := false;
    end;
  end;
  for a : Agent do
    tracker[a].phase := PHASE_FREE;
    undefine tracker[a].line;
    undefine tracker[a].op;
    undefine tracker[a].behind;
    undefine tracker[a].owner;
    undefine tracker[a].owner_kept;
    undefine tracker[a].release;
    for b : Agent do
      tracker[a].pending[b] := false;
    end;
    for l : Line do
      hold[a][l] := HOLD_I;
      snoop[a][l] := SNP_NONE;
    end;
  end;
end;

-- Clock cycles, one for each thing the agents and the egress can do in a cycle

ruleset pick : Agent do

  rule "cycle"
    true
  ==>
  begin
    clock(pick);
  end;

  ruleset a : Agent; line : Line; op : Op do
    rule "cycle with a request"
      tracker[a].phase = PHASE_FREE & valid_op(a, line, op)
    ==>
    begin
      clock(pick);
      arrive(a, line, op);
    end;
  end;

  -- Both lanes deliver in one cycle, and the address match orders them
  ruleset a : Agent; line_a : Line; op_a : Op; line_b : Line; op_b : Op do
    rule "cycle with two requests"
      PAIRED_ARRIVALS & forall b : Agent do tracker[b].phase = PHASE_FREE end & valid_op(a, line_a, op_a) &
      forall b : Agent do b = a | valid_op(b, line_b, op_b) end
    ==>
    begin
      clock(pick);
      arrive(a, line_a, op_a);
      for b : Agent do
        if b != a then
          arrive(b, line_b, op_b);
        end;
      end;
    end;
  end;

  ruleset a : Agent; line : Line; keep : boolean do
    rule "cycle with a snoop response"
      snoop[a][line] != SNP_NONE
    ==>
    begin
      clock(pick);
      answer(a, line, keep);
    end;
  end;

  ruleset r : Agent do
    rule "cycle with the MemWr of an entry leaving the pins"
      tracker[r].phase = PHASE_MEMWR_WAIT
    ==>
    begin
      clock(pick);
      tracker[r].phase := PHASE_RELEASE;
    end;
  end;

  ruleset k : Slot do
    rule "cycle with the MemWr of an evict slot leaving the pins"
      evict[k].phase = PHASE_MEMWR_WAIT
    ==>
    begin
      clock(pick);
      evict[k].phase := PHASE_RELEASE;
    end;
  end;

end;

-- Properties

invariant "single owner, and no sharer beside an owner"
  forall l : Line do
    forall a : Agent do
      forall b : Agent do
        (a != b & hold[a][l] = HOLD_O) -> hold[b][l] = HOLD_I
      end
    end
  end;

-- Every copy is recorded by an entry as decided, by the result in L3 that will
-- snoop it, or by a snoop on its way, unless its holder is putting it back
invariant "every copy is tracked"
  forall l : Line do
    forall a : Agent do
      hold[a][l] != HOLD_I ->
        (snoop[a][l] != SNP_NONE |
         (tracker[a].phase != PHASE_FREE & tracker[a].line = l & (tracker[a].op = PUTS | tracker[a].op = PUTM)) |
         (l3.kind = LK_REQUEST & l3.result = RS_SNOOP & records(l3.found, a, l)) |
         (l3.kind != LK_NONE & l3.insert & records(l3.victim, a, l)) |
         exists w : Way do records(decided[w], a, l) end)
    end
  end;

liveness "every request completes"
  !CHECK_LIVENESS | forall a : Agent do tracker[a].phase = PHASE_FREE end;

-- Collisions that the check must reach

cover "lookup meets the write of the lookup just ahead"
  l2.kind != LK_NONE & l3.kind != LK_NONE & l3.write.valid;

cover "lookup meets the oldest bypassed write"
  l2.kind = LK_REQUEST & history[1].valid & l3.kind != LK_NONE & !l3.write.valid & !history[0].valid;

cover "lookup of a line whose eviction is in L3"
  l2.kind = LK_REQUEST & l3.kind != LK_NONE & l3.insert & tracker[l2.agent].line = l3.victim.line;

cover "lookup of a line whose victim release is in L3"
  l2.kind = LK_REQUEST & l3.kind = LK_VICTIM_RELEASE & tracker[l2.agent].line = victims[l3.slot].line;

cover "victim choice passes over a busy way"
  WAY_COUNT = 1 | (l3.kind = LK_REQUEST & l3.insert & exists w : Way do decided[w].busy end);

-- Two victim releases can wait at once only with two victim entries and two lines
-- that no way holds
cover "a release or replay goes ahead of a waiting victim release"
  VICTIM_COUNT = 1 | LINE_COUNT <= WAY_COUNT + 1 |
  (l0.kind = LK_VICTIM_RELEASE & exists k : Slot do evict[k].phase = PHASE_RELEASE end &
   exists a : Agent do tracker[a].phase = PHASE_RELEASE | tracker[a].phase = PHASE_REPLAY end);

cover "retry arrives after a release was issued"
  l3.kind = LK_REQUEST & l3.result = RS_RETRY & l3.moved;

cover "request parked behind a live entry"
  exists a : Agent do tracker[a].phase = PHASE_PARKED end;

cover "release waits for its MemWr"
  exists a : Agent do tracker[a].phase = PHASE_MEMWR_WAIT end;
