-- Directory slice protocol at message level, one line.
-- The directory entry holds the stable state and the tracker holds the transient one.
-- Every message class has its own channel, and a message that its receiver's state
-- does not expect stops the check.

const
  AGENT_COUNT : 3;
  LAG_LIMIT : 2;
  QUEUE_DEPTH : 2;

  -- Issue order among outstanding memory requests, over the bank queue, the
  -- tracker queue and the channel to memory
  AGE_LIMIT : 3 * QUEUE_DEPTH;

  -- One writeback for each MemWr outstanding or about to be sent, and one for a PutM
  WRITEBACK_DEPTH : AGE_LIMIT + 2;

  -- Fixes that make model clears one at a time to show what each one cures
  OWNER_SNOOP_STALL : true;
  OWNER_STALL_WHILE_UPGRADING : true;
  MEMWR_HOLDS_RELEASE : true;

  -- Agent behaviour that the system assumptions forbid
  STALL_EVERY_SNOOP : false;
  STALL_ON_PUTACK : false;

type
  Agent : scalarset(AGENT_COUNT);
  -- Data is tracked as the number of stores it lags the newest one, saturating
  Lag : 0..LAG_LIMIT;
  Age : 0..AGE_LIMIT-1;
  Count : 0..AGE_LIMIT;

  CacheState : enum {
    CACHE_I, CACHE_S, CACHE_E, CACHE_M,
    CACHE_IS_D, CACHE_IS_D_I, CACHE_IM_D, CACHE_SM_D,
    CACHE_SI_A, CACHE_EI_A, CACHE_MI_A, CACHE_II_A
  };
  DirState : enum { DIR_I, DIR_S, DIR_E, DIR_M };

  RequestOp : enum { REQ_NONE, GETS, GETM, PUTS, PUTE, PUTM };
  SnoopOp : enum { SNP_NONE, SNP_DATA, SNP_INV };
  ResponseOp : enum { RSP_NONE, RSP_IHITI, RSP_IHITSE, RSP_SHITSE, RSP_SFWDM, RSP_IFWDM };
  CompletionOp : enum { CMP_NONE, CMP_M, PUT_ACK };
  Grant : enum { GRANT_NONE, GRANT_S, GRANT_E, GRANT_M };
  MemoryOp : enum { MEM_RD, MEM_WR };
  Source : enum { FROM_BANK, FROM_ENTRY, FROM_EVICT };
  Phase : enum { PHASE_IDLE, PHASE_COLLECT, PHASE_MEMWR_WAIT, PHASE_RELEASE };

  CacheLine : record
    state : CacheState;
    data : Lag;
    allowed : Lag;
    writeback : array[0..WRITEBACK_DEPTH-1] of Lag;
    writebacks : 0..WRITEBACK_DEPTH;
  end;

  Request : record
    op : RequestOp;
    shared : boolean;
  end;

  Snoop : record
    op : SnoopOp;
    owner : boolean;
    forward : boolean;
    requester : Agent;
  end;

  DataMessage : record
    grant : Grant;
    data : Lag;
  end;

  MemoryRequest : record
    op : MemoryOp;
    agent : Agent;
    grant : Grant;
    source : Source;
    age : Age;
  end;

  MemoryQueue : record
    slot : array[0..QUEUE_DEPTH-1] of MemoryRequest;
    count : 0..QUEUE_DEPTH;
  end;

  Entry : record
    state : DirState;
    owner : Agent;
    sharers : array[Agent] of boolean;
    busy : boolean;
  end;

  Transaction : record
    phase : Phase;
    op : RequestOp;
    requester : Agent;
    owner : Agent;
    owner_snooped : boolean;
    requester_shared : boolean;
    response : ResponseOp;
    pending : array[Agent] of boolean;
  end;

  Eviction : record
    phase : Phase;
    owner : Agent;
    dirty : boolean;
    pending : array[Agent] of boolean;
  end;

var
  cache : array[Agent] of CacheLine;
  request : array[Agent] of Request;
  snoop : array[Agent] of Snoop;
  response : array[Agent] of ResponseOp;
  completion : array[Agent] of CompletionOp;
  data_network : array[Agent] of DataMessage;

  entry : Entry;
  txn : Transaction;
  evict : Eviction;

  bank_queue : MemoryQueue;
  tracker_queue : MemoryQueue;
  memory_channel : MemoryQueue;
  memory : Lag;

-- Cache state groups

function readable(a : Agent) : boolean;
begin
  return cache[a].state = CACHE_S | cache[a].state = CACHE_SM_D | cache[a].state = CACHE_E | cache[a].state = CACHE_M;
end;

function writable(a : Agent) : boolean;
begin
  return cache[a].state = CACHE_E | cache[a].state = CACHE_M;
end;

function waiting_for_grant(a : Agent) : boolean;
begin
  return cache[a].state = CACHE_IS_D | cache[a].state = CACHE_IM_D | cache[a].state = CACHE_SM_D;
end;

function waiting_for_putack(a : Agent) : boolean;
begin
  return cache[a].state = CACHE_SI_A | cache[a].state = CACHE_EI_A | cache[a].state = CACHE_MI_A | cache[a].state = CACHE_II_A;
end;

function stable(a : Agent) : boolean;
begin
  return cache[a].state = CACHE_I | cache[a].state = CACHE_S | cache[a].state = CACHE_E | cache[a].state = CACHE_M;
end;

-- Snoop stall rule of the agents
function snoop_stalled(a : Agent) : boolean;
begin
  if STALL_ON_PUTACK & waiting_for_putack(a) then
    return true;
  end;
  if STALL_EVERY_SNOOP then
    return waiting_for_grant(a) | cache[a].state = CACHE_IS_D_I;
  end;
  if cache[a].state = CACHE_SM_D & !OWNER_STALL_WHILE_UPGRADING then
    return false;
  end;
  return OWNER_SNOOP_STALL & snoop[a].owner & waiting_for_grant(a);
end;

-- Channel helpers

procedure send_snoop(target : Agent; op : SnoopOp; owner : boolean; forward : boolean; requester : Agent);
begin
  if snoop[target].op != SNP_NONE then
    error "second snoop in flight to one agent";
  end;
  snoop[target].op := op;
  snoop[target].owner := owner;
  snoop[target].forward := forward;
  snoop[target].requester := requester;
end;

procedure send_invalidate(target : Agent);
begin
  if snoop[target].op != SNP_NONE then
    error "second snoop in flight to one agent";
  end;
  snoop[target].op := SNP_INV;
  snoop[target].owner := false;
  snoop[target].forward := false;
  undefine snoop[target].requester;
end;

procedure clear_snoop(a : Agent);
begin
  snoop[a].op := SNP_NONE;
  undefine snoop[a].owner;
  undefine snoop[a].forward;
  undefine snoop[a].requester;
end;

procedure respond(a : Agent; op : ResponseOp);
begin
  if response[a] != RSP_NONE then
    error "second response in flight from one agent";
  end;
  response[a] := op;
end;

procedure complete(a : Agent; op : CompletionOp);
begin
  if completion[a] != CMP_NONE then
    error "second completion in flight to one agent";
  end;
  completion[a] := op;
end;

procedure send_data(a : Agent; grant : Grant; data : Lag);
begin
  if data_network[a].grant != GRANT_NONE then
    error "second data message in flight to one agent";
  end;
  data_network[a].grant := grant;
  data_network[a].data := data;
end;

-- Memory request queues

function outstanding() : Count;
var total : Count;
begin
  total := bank_queue.count + tracker_queue.count + memory_channel.count;
  return total;
end;

procedure push(var queue : MemoryQueue; op : MemoryOp; agent : Agent; grant : Grant; source : Source);
begin
  if queue.count = QUEUE_DEPTH then
    error "memory queue overflow";
  end;
  queue.slot[queue.count].op := op;
  queue.slot[queue.count].agent := agent;
  queue.slot[queue.count].grant := grant;
  queue.slot[queue.count].source := source;
  queue.slot[queue.count].age := outstanding();
  queue.count := queue.count + 1;
end;

procedure pop(var queue : MemoryQueue);
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure append(var queue : MemoryQueue; request : MemoryRequest);
begin
  queue.slot[queue.count] := request;
  queue.count := queue.count + 1;
end;

procedure younger_by_one(var queue : MemoryQueue; age : Age);
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.slot[i].age > age then
        queue.slot[i].age := queue.slot[i].age - 1;
      end;
    end;
  end;
end;

function older_write_in(queue : MemoryQueue; age : Age) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.slot[i].op = MEM_WR & queue.slot[i].age < age then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Agent writeback buffer, pulled in order by MemWr

procedure hold_writeback(a : Agent; data : Lag);
begin
  if cache[a].writebacks = WRITEBACK_DEPTH then
    error "writeback buffer overflow";
  end;
  cache[a].writeback[cache[a].writebacks] := data;
  cache[a].writebacks := cache[a].writebacks + 1;
end;

procedure drop_last_writeback(a : Agent);
begin
  cache[a].writebacks := cache[a].writebacks - 1;
  undefine cache[a].writeback[cache[a].writebacks];
end;

procedure pull_writeback(a : Agent);
begin
  if cache[a].writebacks = 0 then
    error "MemWr names an agent that holds no dirty data";
  end;
  memory := cache[a].writeback[0];
  for i : 0..WRITEBACK_DEPTH-1 do
    if i + 1 < cache[a].writebacks then
      cache[a].writeback[i] := cache[a].writeback[i + 1];
    end;
  end;
  cache[a].writebacks := cache[a].writebacks - 1;
  undefine cache[a].writeback[cache[a].writebacks];
end;

-- A store makes every other copy, message and memory one store older
function older(lag : Lag) : Lag;
begin
  if lag = LAG_LIMIT then
    return lag;
  end;
  return lag + 1;
end;

procedure store_ages_data();
begin
  memory := older(memory);
  for a : Agent do
    if !isundefined(cache[a].data) then
      cache[a].data := older(cache[a].data);
    end;
    if !isundefined(cache[a].allowed) then
      cache[a].allowed := older(cache[a].allowed);
    end;
    for i : 0..WRITEBACK_DEPTH-1 do
      if i < cache[a].writebacks then
        cache[a].writeback[i] := older(cache[a].writeback[i]);
      end;
    end;
    if data_network[a].grant != GRANT_NONE then
      data_network[a].data := older(data_network[a].data);
    end;
  end;
end;

procedure drop_copy(a : Agent; state : CacheState);
begin
  cache[a].state := state;
  undefine cache[a].data;
end;

-- Directory entry

procedure entry_invalid();
begin
  entry.state := DIR_I;
  undefine entry.owner;
  for a : Agent do
    entry.sharers[a] := false;
  end;
end;

procedure entry_owned(state : DirState; owner : Agent);
begin
  entry.state := state;
  entry.owner := owner;
  for a : Agent do
    entry.sharers[a] := false;
  end;
end;

function other_sharers(r : Agent) : boolean;
begin
  for a : Agent do
    if a != r & entry.sharers[a] then
      return true;
    end;
  end;
  return false;
end;

function no_pending(pending : array[Agent] of boolean) : boolean;
begin
  for a : Agent do
    if pending[a] then
      return false;
    end;
  end;
  return true;
end;

procedure txn_idle();
begin
  txn.phase := PHASE_IDLE;
  undefine txn.op;
  undefine txn.requester;
  undefine txn.owner;
  undefine txn.owner_snooped;
  undefine txn.requester_shared;
  undefine txn.response;
  for a : Agent do
    txn.pending[a] := false;
  end;
end;

procedure txn_start(op : RequestOp; r : Agent);
begin
  txn.phase := PHASE_COLLECT;
  txn.op := op;
  txn.requester := r;
  txn.owner_snooped := false;
  txn.requester_shared := false;
  txn.response := RSP_NONE;
  entry.busy := true;
end;

-- Bank decision at L2, atomic at this level

procedure lookup(r : Agent; op : RequestOp);
var owner : Agent;
begin
  switch op
  case GETS:
    switch entry.state
    case DIR_I:
      push(bank_queue, MEM_RD, r, GRANT_E, FROM_BANK);
      entry_owned(DIR_E, r);
    case DIR_S:
      push(bank_queue, MEM_RD, r, GRANT_S, FROM_BANK);
      entry.sharers[r] := true;
    else
      if entry.owner = r then
        error "GetS from the recorded owner";
      end;
      owner := entry.owner;
      txn_start(GETS, r);
      txn.owner := owner;
      txn.owner_snooped := true;
      txn.pending[owner] := true;
      send_snoop(owner, SNP_DATA, true, true, r);
      entry.state := DIR_S;
      undefine entry.owner;
      entry.sharers[owner] := true;
      entry.sharers[r] := true;
    end;

  case GETM:
    switch entry.state
    case DIR_I:
      push(bank_queue, MEM_RD, r, GRANT_M, FROM_BANK);
      entry_owned(DIR_M, r);
    case DIR_S:
      if !other_sharers(r) then
        complete(r, CMP_M);
        entry_owned(DIR_M, r);
      else
        txn_start(GETM, r);
        txn.requester_shared := entry.sharers[r];
        for a : Agent do
          if a != r & entry.sharers[a] then
            txn.pending[a] := true;
            send_invalidate(a);
          end;
        end;
        entry_owned(DIR_M, r);
      end;
    else
      if entry.owner = r then
        complete(r, CMP_M);
        entry_owned(DIR_M, r);
      else
        owner := entry.owner;
        txn_start(GETM, r);
        txn.owner := owner;
        txn.owner_snooped := true;
        txn.pending[owner] := true;
        send_snoop(owner, SNP_INV, true, true, r);
        entry_owned(DIR_M, r);
      end;
    end;

  case PUTS:
    if entry.state = DIR_S & entry.sharers[r] then
      entry.sharers[r] := false;
      if !other_sharers(r) then
        entry_invalid();
      end;
    end;
    complete(r, PUT_ACK);

  case PUTE:
    if (entry.state = DIR_E | entry.state = DIR_M) & entry.owner = r then
      entry_invalid();
    end;
    complete(r, PUT_ACK);

  case PUTM:
    if (entry.state = DIR_E | entry.state = DIR_M) & entry.owner = r then
      push(bank_queue, MEM_WR, r, GRANT_NONE, FROM_BANK);
      entry_invalid();
    end;
    complete(r, PUT_ACK);
  end;
end;

startstate
begin
  for a : Agent do
    cache[a].state := CACHE_I;
    undefine cache[a].data;
    undefine cache[a].allowed;
    undefine cache[a].writeback;
    cache[a].writebacks := 0;
    request[a].op := REQ_NONE;
    undefine request[a].shared;
    clear_snoop(a);
    response[a] := RSP_NONE;
    completion[a] := CMP_NONE;
    data_network[a].grant := GRANT_NONE;
    undefine data_network[a].data;
  end;
  entry_invalid();
  entry.busy := false;
  txn_idle();
  evict.phase := PHASE_IDLE;
  undefine evict.owner;
  undefine evict.dirty;
  for a : Agent do
    evict.pending[a] := false;
  end;
  bank_queue.count := 0;
  undefine bank_queue.slot;
  tracker_queue.count := 0;
  undefine tracker_queue.slot;
  memory_channel.count := 0;
  undefine memory_channel.slot;
  memory := 0;
end;

-- Agents

ruleset a : Agent do

  rule "cache sends GetS"
    cache[a].state = CACHE_I
  ==>
  begin
    request[a].op := GETS;
    request[a].shared := false;
    cache[a].state := CACHE_IS_D;
  end;

  rule "cache sends GetM from I"
    cache[a].state = CACHE_I
  ==>
  begin
    request[a].op := GETM;
    request[a].shared := false;
    cache[a].state := CACHE_IM_D;
  end;

  -- The S flag rides along, and the directory never reads it
  rule "cache sends GetM from S"
    cache[a].state = CACHE_S
  ==>
  begin
    request[a].op := GETM;
    request[a].shared := true;
    cache[a].state := CACHE_SM_D;
  end;

  rule "cache sends PutS"
    cache[a].state = CACHE_S
  ==>
  begin
    request[a].op := PUTS;
    request[a].shared := false;
    drop_copy(a, CACHE_SI_A);
  end;

  rule "cache sends PutE"
    cache[a].state = CACHE_E
  ==>
  begin
    request[a].op := PUTE;
    request[a].shared := false;
    drop_copy(a, CACHE_EI_A);
  end;

  -- The dirty data moves to the writeback buffer until memory pulls it
  rule "cache sends PutM"
    cache[a].state = CACHE_M
  ==>
  begin
    request[a].op := PUTM;
    request[a].shared := false;
    hold_writeback(a, cache[a].data);
    drop_copy(a, CACHE_MI_A);
  end;

  rule "cache stores"
    writable(a)
  ==>
  begin
    store_ages_data();
    cache[a].data := 0;
    cache[a].state := CACHE_M;
  end;

  rule "cache takes data"
    data_network[a].grant != GRANT_NONE
  ==>
  var grant : Grant;
  var data : Lag;
  begin
    grant := data_network[a].grant;
    data := data_network[a].data;
    data_network[a].grant := GRANT_NONE;
    undefine data_network[a].data;
    switch cache[a].state
    case CACHE_IS_D:
      switch grant
      case GRANT_S:
        cache[a].state := CACHE_S;
      case GRANT_E:
        cache[a].state := CACHE_E;
      else
        error "IS_D takes data with grant M";
      end;
      cache[a].data := data;
    case CACHE_IS_D_I:
      if grant != GRANT_S then
        error "IS_D_I takes data with grant E or M";
      end;
      if data > cache[a].allowed & cache[a].allowed < LAG_LIMIT then
        error "read after invalidation returns data older than the invalidation";
      end;
      cache[a].state := CACHE_I;
      undefine cache[a].allowed;
    case CACHE_IM_D:
      if grant != GRANT_M then
        error "IM_D takes data with grant S or E";
      end;
      cache[a].state := CACHE_M;
      cache[a].data := data;
    else
      error "data arrives in a state that expects none";
    end;
  end;

  rule "cache takes completion"
    completion[a] != CMP_NONE
  ==>
  begin
    switch completion[a]
    case CMP_M:
      if cache[a].state != CACHE_SM_D then
        error "CmpM arrives in a state other than SM_D";
      end;
      cache[a].state := CACHE_M;
    case PUT_ACK:
      if !waiting_for_putack(a) then
        error "PutAck arrives with no Put outstanding";
      end;
      cache[a].state := CACHE_I;
    end;
    completion[a] := CMP_NONE;
  end;

  -- Owner snoops: data forwarding and writeback
  ruleset keep : boolean do
    rule "cache takes owner snoop"
      snoop[a].op != SNP_NONE & snoop[a].owner & !snoop_stalled(a)
    ==>
    var requester : Agent;
    var op : SnoopOp;
    var forward : boolean;
    begin
      op := snoop[a].op;
      forward := snoop[a].forward;
      if forward then
        requester := snoop[a].requester;
      end;
      clear_snoop(a);

      -- Forwarded read
      if op = SNP_DATA then
        if !forward then
          error "SnpData without the forward flag";
        end;
        switch cache[a].state
        case CACHE_M:
          send_data(requester, GRANT_S, cache[a].data);
          hold_writeback(a, cache[a].data);
          if keep then
            cache[a].state := CACHE_S;
            respond(a, RSP_SFWDM);
          else
            drop_copy(a, CACHE_I);
            respond(a, RSP_IFWDM);
          end;
        case CACHE_E:
          if keep then
            cache[a].state := CACHE_S;
            respond(a, RSP_SHITSE);
          else
            drop_copy(a, CACHE_I);
            respond(a, RSP_IHITSE);
          end;
        case CACHE_MI_A:
          send_data(requester, GRANT_S, cache[a].writeback[cache[a].writebacks - 1]);
          cache[a].state := CACHE_II_A;
          respond(a, RSP_IFWDM);
        case CACHE_EI_A:
          cache[a].state := CACHE_II_A;
          respond(a, RSP_IHITSE);
        -- The waiting states answer only when the owner stall is taken out
        case CACHE_SM_D:
          respond(a, RSP_SHITSE);
        case CACHE_IS_D:
          respond(a, RSP_IHITI);
        case CACHE_IM_D:
          respond(a, RSP_IHITI);
        else
          error "owner SnpData to an agent that owns nothing";
        end;

      -- Ownership transfer
      elsif forward then
        switch cache[a].state
        case CACHE_M:
          send_data(requester, GRANT_M, cache[a].data);
          drop_copy(a, CACHE_I);
          respond(a, RSP_IFWDM);
        case CACHE_E:
          drop_copy(a, CACHE_I);
          respond(a, RSP_IHITSE);
        case CACHE_MI_A:
          send_data(requester, GRANT_M, cache[a].writeback[cache[a].writebacks - 1]);
          drop_last_writeback(a);
          cache[a].state := CACHE_II_A;
          respond(a, RSP_IFWDM);
        case CACHE_EI_A:
          cache[a].state := CACHE_II_A;
          respond(a, RSP_IHITSE);
        -- Waiting states, only without the owner stall
        case CACHE_SM_D:
          drop_copy(a, CACHE_IM_D);
          respond(a, RSP_IHITSE);
        case CACHE_IS_D:
          respond(a, RSP_IHITI);
        case CACHE_IM_D:
          respond(a, RSP_IHITI);
        else
          error "owner SnpInv to an agent that owns nothing";
        end;

      -- Back-invalidation of an evicted line
      else
        switch cache[a].state
        case CACHE_M:
          hold_writeback(a, cache[a].data);
          drop_copy(a, CACHE_I);
          respond(a, RSP_IFWDM);
        case CACHE_E:
          drop_copy(a, CACHE_I);
          respond(a, RSP_IHITSE);
        case CACHE_MI_A:
          cache[a].state := CACHE_II_A;
          respond(a, RSP_IFWDM);
        case CACHE_EI_A:
          cache[a].state := CACHE_II_A;
          respond(a, RSP_IHITSE);
        -- Waiting states, only without the owner stall
        case CACHE_SM_D:
          drop_copy(a, CACHE_IM_D);
          respond(a, RSP_IHITSE);
        case CACHE_IS_D:
          respond(a, RSP_IHITI);
        case CACHE_IM_D:
          respond(a, RSP_IHITI);
        else
          error "owner back-invalidation to an agent that owns nothing";
        end;
      end;
    end;
  end;

  -- Sharer invalidation, from a GetM or an eviction
  rule "cache takes sharer snoop"
    snoop[a].op != SNP_NONE & !snoop[a].owner & !snoop_stalled(a)
  ==>
  begin
    if snoop[a].op != SNP_INV | snoop[a].forward then
      error "sharer snoop other than SnpInv without forward";
    end;
    clear_snoop(a);
    switch cache[a].state
    case CACHE_S:
      drop_copy(a, CACHE_I);
      respond(a, RSP_IHITSE);
    case CACHE_SM_D:
      drop_copy(a, CACHE_IM_D);
      respond(a, RSP_IHITSE);
    case CACHE_SI_A:
      cache[a].state := CACHE_II_A;
      respond(a, RSP_IHITSE);
    case CACHE_IS_D:
      -- The data still to come serves the one read that waits for it
      cache[a].state := CACHE_IS_D_I;
      cache[a].allowed := 0;
      respond(a, RSP_IHITI);
    else
      error "sharer SnpInv to an agent that shares nothing";
    end;
  end;

end;

-- Directory and tracker

ruleset r : Agent do

  -- A request to a line with a live transaction or in the victim buffer waits
  rule "directory takes request"
    request[r].op != REQ_NONE & txn.phase = PHASE_IDLE & evict.phase = PHASE_IDLE & bank_queue.count < QUEUE_DEPTH
  ==>
  var op : RequestOp;
  begin
    op := request[r].op;
    request[r].op := REQ_NONE;
    undefine request[r].shared;
    lookup(r, op);
  end;

end;

ruleset a : Agent do

  rule "tracker takes response"
    response[a] != RSP_NONE
  ==>
  var op : ResponseOp;
  begin
    op := response[a];
    response[a] := RSP_NONE;

    if txn.phase = PHASE_COLLECT & txn.pending[a] then
      txn.pending[a] := false;
      if txn.op = GETS then
        txn.response := op;
      elsif txn.owner_snooped then
        if op = RSP_SHITSE | op = RSP_SFWDM then
          error "S response to an owner SnpInv";
        end;
        txn.response := op;
      else
        if op != RSP_IHITSE & op != RSP_IHITI then
          error "sharer SnpInv answered other than IHitSE or IHitI";
        end;
      end;

    elsif evict.phase = PHASE_COLLECT & evict.pending[a] then
      evict.pending[a] := false;
      if op = RSP_IFWDM then
        if isundefined(evict.owner) then
          error "forwarded data from a sharer of an evicted line";
        end;
        evict.dirty := true;
      elsif op != RSP_IHITSE & op != RSP_IHITI then
        error "back-invalidation answered with an S response";
      end;

    else
      error "response with no live tag";
    end;
  end;

end;

rule "tracker finishes transaction"
  txn.phase = PHASE_COLLECT & no_pending(txn.pending) & tracker_queue.count < QUEUE_DEPTH
==>
var memwr : boolean;
begin
  memwr := false;
  if txn.op = GETS then
    switch txn.response
    case RSP_SFWDM, RSP_IFWDM:
      push(tracker_queue, MEM_WR, txn.owner, GRANT_NONE, FROM_ENTRY);
      memwr := true;
    case RSP_SHITSE:
      push(tracker_queue, MEM_RD, txn.requester, GRANT_S, FROM_ENTRY);
    else
      push(tracker_queue, MEM_RD, txn.requester, GRANT_E, FROM_ENTRY);
    end;
  elsif txn.owner_snooped then
    if txn.response != RSP_IFWDM then
      push(tracker_queue, MEM_RD, txn.requester, GRANT_M, FROM_ENTRY);
    end;
  elsif txn.requester_shared then
    complete(txn.requester, CMP_M);
  else
    push(tracker_queue, MEM_RD, txn.requester, GRANT_M, FROM_ENTRY);
  end;

  if memwr & MEMWR_HOLDS_RELEASE then
    txn.phase := PHASE_MEMWR_WAIT;
  else
    txn.phase := PHASE_RELEASE;
  end;
end;

-- Release through the bank: correct the entry and clear busy
rule "tracker releases entry"
  txn.phase = PHASE_RELEASE
==>
begin
  if txn.op = GETS then
    switch txn.response
    case RSP_SFWDM, RSP_SHITSE:
      entry_invalid();
      entry.state := DIR_S;
      entry.sharers[txn.owner] := true;
      entry.sharers[txn.requester] := true;
    case RSP_IFWDM:
      entry_invalid();
      entry.state := DIR_S;
      entry.sharers[txn.requester] := true;
    else
      entry_owned(DIR_E, txn.requester);
    end;
  else
    entry_owned(DIR_M, txn.requester);
  end;
  entry.busy := false;
  txn_idle();
end;

-- Eviction by a lookup to another line of the set. The victim choice skips busy ways.
rule "bank evicts line"
  entry.state != DIR_I & !entry.busy & evict.phase = PHASE_IDLE
==>
begin
  evict.phase := PHASE_COLLECT;
  evict.dirty := false;
  if entry.state = DIR_S then
    undefine evict.owner;
    for a : Agent do
      if entry.sharers[a] then
        evict.pending[a] := true;
        send_invalidate(a);
      end;
    end;
  else
    evict.owner := entry.owner;
    evict.pending[entry.owner] := true;
    send_snoop(entry.owner, SNP_INV, true, false, entry.owner);
    undefine snoop[entry.owner].requester;
  end;
  entry_invalid();
end;

rule "evict slot finishes"
  evict.phase = PHASE_COLLECT & no_pending(evict.pending) & tracker_queue.count < QUEUE_DEPTH
==>
begin
  if evict.dirty then
    push(tracker_queue, MEM_WR, evict.owner, GRANT_NONE, FROM_EVICT);
  end;
  if evict.dirty & MEMWR_HOLDS_RELEASE then
    evict.phase := PHASE_MEMWR_WAIT;
  else
    evict.phase := PHASE_RELEASE;
  end;
end;

rule "evict slot releases victim entry"
  evict.phase = PHASE_RELEASE
==>
begin
  evict.phase := PHASE_IDLE;
  undefine evict.owner;
  undefine evict.dirty;
end;

-- Egress: the bank queue and the tracker queue share the memory request pins
rule "egress sends from bank queue"
  bank_queue.count > 0 & memory_channel.count < QUEUE_DEPTH
==>
begin
  append(memory_channel, bank_queue.slot[0]);
  pop(bank_queue);
end;

rule "egress sends from tracker queue"
  tracker_queue.count > 0 & memory_channel.count < QUEUE_DEPTH
==>
var sent : MemoryRequest;
begin
  sent := tracker_queue.slot[0];
  append(memory_channel, sent);
  pop(tracker_queue);
  if MEMWR_HOLDS_RELEASE & sent.op = MEM_WR then
    if sent.source = FROM_ENTRY then
      if txn.phase != PHASE_MEMWR_WAIT then
        error "memwr_sent with no entry waiting";
      end;
      txn.phase := PHASE_RELEASE;
    else
      if evict.phase != PHASE_MEMWR_WAIT then
        error "memwr_sent with no evict slot waiting";
      end;
      evict.phase := PHASE_RELEASE;
    end;
  end;
end;

-- Memory serves one line in the order it receives requests
rule "memory serves request"
  memory_channel.count > 0
==>
var head : MemoryRequest;
begin
  head := memory_channel.slot[0];
  pop(memory_channel);
  if head.op = MEM_RD then
    if older_write_in(bank_queue, head.age) | older_write_in(tracker_queue, head.age) | older_write_in(memory_channel, head.age) then
      error "MemRd reaches memory ahead of an older MemWr";
    end;
    send_data(head.agent, head.grant, memory);
  else
    pull_writeback(head.agent);
  end;
  younger_by_one(bank_queue, head.age);
  younger_by_one(tracker_queue, head.age);
  younger_by_one(memory_channel, head.age);
end;

-- Properties

invariant "single writer, multiple readers"
  forall a : Agent do
    forall b : Agent do
      (a != b & writable(a)) -> !readable(b)
    end
  end;

invariant "every readable copy holds the newest data"
  forall a : Agent do
    readable(a) -> cache[a].data = 0
  end;

-- With nothing in flight the entry must name exactly the copies the agents hold
invariant "directory agrees with the caches when quiet"
  (txn.phase = PHASE_IDLE & evict.phase = PHASE_IDLE &
   forall a : Agent do
     stable(a) & request[a].op = REQ_NONE & snoop[a].op = SNP_NONE & response[a] = RSP_NONE &
     completion[a] = CMP_NONE & data_network[a].grant = GRANT_NONE
   end)
  ->
  forall a : Agent do
    (writable(a) -> ((entry.state = DIR_E | entry.state = DIR_M) & entry.owner = a)) &
    (cache[a].state = CACHE_S -> (entry.state = DIR_S & entry.sharers[a])) &
    (cache[a].state = CACHE_I -> !(entry.sharers[a] | ((entry.state = DIR_E | entry.state = DIR_M) & entry.owner = a)))
  end;

liveness "every request completes and memory drains"
  txn.phase = PHASE_IDLE & evict.phase = PHASE_IDLE & outstanding() = 0 &
  forall a : Agent do
    stable(a) & request[a].op = REQ_NONE & snoop[a].op = SNP_NONE & response[a] = RSP_NONE &
    completion[a] = CMP_NONE & data_network[a].grant = GRANT_NONE & cache[a].writebacks = 0
  end;

-- Races that the check must reach

cover "owner snoop waits at an upgrading sharer for its CmpM"
  exists a : Agent do
    snoop[a].op = SNP_DATA & snoop[a].owner & cache[a].state = CACHE_SM_D & completion[a] = CMP_M
  end;

cover "two sharers upgrade at once"
  exists a : Agent do
    exists b : Agent do
      a != b & cache[a].state = CACHE_SM_D & cache[b].state = CACHE_SM_D & request[a].op = GETM & request[b].op = GETM
    end
  end;

cover "GetM carries the S flag after its sender lost S"
  exists a : Agent do
    request[a].op = GETM & request[a].shared & cache[a].state = CACHE_IM_D
  end;

cover "PutM crosses an owner snoop"
  exists a : Agent do
    cache[a].state = CACHE_MI_A & snoop[a].op != SNP_NONE & request[a].op = PUTM
  end;

cover "PutS crosses a sharer snoop"
  exists a : Agent do
    cache[a].state = CACHE_SI_A & snoop[a].op = SNP_INV & request[a].op = PUTS
  end;

cover "stale PutM acknowledged after its data was forwarded"
  exists a : Agent do
    cache[a].state = CACHE_II_A & completion[a] = PUT_ACK
  end;

cover "dirty owner back-invalidated without forward flag"
  exists a : Agent do
    evict.phase = PHASE_COLLECT & snoop[a].op = SNP_INV & snoop[a].owner & !snoop[a].forward & cache[a].state = CACHE_M
  end;

cover "read served after the reader was invalidated"
  exists a : Agent do
    cache[a].state = CACHE_IS_D_I & data_network[a].grant = GRANT_S
  end;

cover "MemRd follows a MemWr to memory"
  memory_channel.count = 2 & memory_channel.slot[0].op = MEM_WR & memory_channel.slot[1].op = MEM_RD;

cover "release waits for a MemWr to leave the pins"
  txn.phase = PHASE_MEMWR_WAIT & tracker_queue.count > 0;
