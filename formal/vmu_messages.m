-- SIZES
const
  BANKS: 2;
  LANES: 2;
  WORDS: 2;                  -- word a sits in bank a mod BANKS, one word a bank
  MAX_LEN: 3;
  MAX_BEATS: 2;
  QUEUE_DEPTH: 2;
  RECV_DEPTH: 2;
  SLOTS: 2;
  OUT_DEPTH: 3;
  REQUEST_SKID: 2;
  BEAT_SKID: 2;
  OWED_LIMIT: 2;             -- store beats the sender may owe
  KINDS: 7;                  -- request shapes, see make_request
  REQUESTS: 3;               -- requests in one run
  MUTANT: 0;                 -- 0 is the design, others are seeded faults

-- SEEDED FAULTS
-- 1 a store at a bank passes a load that waits for a receive credit
-- 2 a slot descriptor stays valid until the last beat is taken
-- 3 a bank issues loads without receive credits
-- 4 the drain waits only for the first element of each beat
-- 5 a bank returns two queue credits for a store
-- 6 a slot is freed when its last beat is read, not taken
-- 7 elements carry the next allocation slot instead of their own
-- 8 a load with an error sends no descriptor
-- 9 completion bits are cleared when a descriptor arrives, not at the drain
-- 10 a load goes ahead of a store that waits for its beat

type
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  value_t: 0..1;
  len_t: 0..MAX_LEN;
  index_t: 0..MAX_LEN-1;
  beat_t: 0..MAX_BEATS-1;
  stride_t: -1..1;
  kind_t: 0..KINDS-1;
  queue_count_t: 0..QUEUE_DEPTH;
  recv_count_t: 0..RECV_DEPTH;
  slot_count_t: 0..SLOTS;

  request_t: record
    store: boolean;
    failed: boolean;                       -- length or range error
    len: len_t;
    base: word_t;
    stride: stride_t;
    expected: array [index_t] of value_t;  -- load result by acceptance order
  end;

  store_beat_t: array [lane_t] of value_t;

  access_t: record
    store: boolean;
    slot: slot_t;
    index: index_t;
    data: value_t;
    owner: slot_t;                         -- place of the owning load in flight
    earlier: queue_count_t;                -- older accesses to the word still queued
  end;

  element_t: record
    slot: slot_t;
    index: index_t;
    data: value_t;
    owner: slot_t;
  end;

  descriptor_t: record
    valid: boolean;
    len: len_t;
    failed: boolean;
  end;

  load_t: record
    slot: slot_t;
    len: len_t;
    failed: boolean;
    expected: array [index_t] of value_t;
  end;

  out_beat_t: record
    slot: slot_t;                          -- stands for the tag
    beat: beat_t;
    last: boolean;
  end;

var
  -- REQUEST PORT AND GENERATOR
  request_count: 0..REQUEST_SKID;
  request_skid: array [0..REQUEST_SKID-1] of request_t;
  sent: 0..MAX_LEN;                        -- elements of the head request sent or dropped
  started: boolean;                        -- the head load holds its slot
  queue_credit: array [bank_t] of queue_count_t;
  free_slots: slot_count_t;
  alloc_slot: slot_t;

  -- STORE PORT
  beat_count: 0..BEAT_SKID;
  beat_skid: array [0..BEAT_SKID-1] of store_beat_t;
  ahead: 0..1;                             -- beat at the skid tail that no store has claimed
  owed_count: 0..OWED_LIMIT;
  owed: array [0..OWED_LIMIT-1] of store_beat_t;

  -- BANKS
  queue_count: array [bank_t] of queue_count_t;
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of access_t;
  queue_credit_return: array [bank_t] of queue_count_t;
  memory: array [bank_t] of value_t;
  recv_credit: array [bank_t] of recv_count_t;

  -- RETURN PATH
  recv_count: array [bank_t] of recv_count_t;
  recv_fifo: array [bank_t] of array [0..RECV_DEPTH-1] of element_t;
  recv_credit_return: array [bank_t] of recv_count_t;

  -- ELEMENT BUFFER
  descriptor_count: slot_count_t;
  descriptor_bus: array [0..SLOTS-1] of descriptor_t;
  descriptor: array [slot_t] of descriptor_t;
  descriptor_slot: slot_t;
  buffer: array [slot_t] of array [index_t] of value_t;
  done: array [slot_t] of array [index_t] of boolean;
  drain_slot: slot_t;
  drain_beat: beat_t;
  out_count: 0..OUT_DEPTH;
  out: array [0..OUT_DEPTH-1] of out_beat_t;
  slot_free_return: slot_count_t;

  -- REFERENCE
  budget: 0..REQUESTS;
  reference: array [word_t] of value_t;
  marked: boolean;                         -- the single value 1 of the run is written
  inflight_count: slot_count_t;
  inflight: array [0..SLOTS-1] of load_t;
  head_taken: beat_t;

-- REQUESTS
-- Two words allow these shapes, with every error kind and both beat counts.
procedure make_request(k: kind_t; var r: request_t);
var
  last: -MAX_LEN..WORDS+MAX_LEN;
begin
  switch k
    case 0: r.len := 0; r.base := 0; r.stride := 0;
    case 1: r.len := 1; r.base := 0; r.stride := 0;
    case 2: r.len := 1; r.base := 1; r.stride := 0;
    case 3: r.len := 2; r.base := 0; r.stride := 1;
    case 4: r.len := 2; r.base := 1; r.stride := -1;
    case 5: r.len := 3; r.base := 0; r.stride := 0;
    case 6: r.len := 3; r.base := 0; r.stride := 1;
  endswitch;
  last := r.base + (r.len - 1) * r.stride;
  r.failed := r.len = 0 | last < 0 | last > WORDS - 1;
  if r.failed then
    undefine r.base;
    undefine r.stride;
  endif;
end;

function address(r: request_t; i: index_t): word_t;
begin
  return r.base + i * r.stride;
end;

function beats_of(len: len_t): 0..MAX_BEATS;
begin
  return (len + LANES - 1) / LANES;
end;

function last_beat(len: len_t): beat_t;
begin
  if len = 0 then
    return 0;
  endif;
  return (len - 1) / LANES;
end;

-- A group holds up to LANES elements of one request, in different banks,
-- for a stride that is not a multiple of BANKS, and one element otherwise.
function group_size(r: request_t): 0..LANES;
begin
  if r.stride % BANKS = 0 then
    return 1;
  endif;
  if r.len - sent < LANES then
    return r.len - sent;
  endif;
  return LANES;
end;

-- FIFO HELPERS
procedure pop_request();
begin
  for i := 0 to REQUEST_SKID - 2 do
    request_skid[i] := request_skid[i + 1];
  endfor;
  undefine request_skid[REQUEST_SKID - 1];
  request_count := request_count - 1;
  sent := 0;
  started := false;
end;

procedure pop_beat();
begin
  for i := 0 to BEAT_SKID - 2 do
    beat_skid[i] := beat_skid[i + 1];
  endfor;
  undefine beat_skid[BEAT_SKID - 1];
  beat_count := beat_count - 1;
end;

-- Stores keep no owner, so only loads are counted here.
function owner_in_flight(k: slot_t): boolean;
begin
  for b: bank_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[b] & !queue[b][i].store & queue[b][i].owner = k then
        return true;
      endif;
    endfor;
    for i := 0 to RECV_DEPTH - 1 do
      if i < recv_count[b] & recv_fifo[b][i].owner = k then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure age_owners();
begin
  for b: bank_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[b] & !queue[b][i].store then
        queue[b][i].owner := queue[b][i].owner - 1;
      endif;
    endfor;
    for i := 0 to RECV_DEPTH - 1 do
      if i < recv_count[b] then
        recv_fifo[b][i].owner := recv_fifo[b][i].owner - 1;
      endif;
    endfor;
  endfor;
end;

-- START
-- Power-up contents are arbitrary. Every value is 0 except at most one 1 in
-- the whole run, which is enough to tell any two writes apart in a slice that
-- never looks at data.
ruleset hot: 0..WORDS do
startstate "power-up contents"
begin
  request_count := 0;
  undefine request_skid;
  sent := 0;
  started := false;
  free_slots := SLOTS;
  alloc_slot := 0;

  beat_count := 0;
  undefine beat_skid;
  ahead := 0;
  owed_count := 0;
  undefine owed;

  undefine queue;
  undefine recv_fifo;
  for b: bank_t do
    queue_credit[b] := QUEUE_DEPTH;
    queue_count[b] := 0;
    queue_credit_return[b] := 0;
    recv_credit[b] := RECV_DEPTH;
    recv_count[b] := 0;
    recv_credit_return[b] := 0;
  endfor;
  for w: word_t do
    if w = hot then
      memory[w] := 1;
    else
      memory[w] := 0;
    endif;
  endfor;

  descriptor_count := 0;
  undefine descriptor_bus;
  undefine descriptor;
  undefine buffer;
  for s: slot_t do
    descriptor[s].valid := false;
    for i: index_t do
      done[s][i] := false;
    endfor;
  endfor;
  descriptor_slot := 0;
  drain_slot := 0;
  drain_beat := 0;
  out_count := 0;
  undefine out;
  slot_free_return := 0;

  budget := REQUESTS;
  reference := memory;
  marked := hot < WORDS;
  inflight_count := 0;
  undefine inflight;
  head_taken := 0;
end;
endruleset;

-- REQUEST ACCEPTANCE
-- A store claims its beats in stream order: first a beat that the sender
-- presented ahead of the request, then beats that the sender now owes. hot
-- names the element that carries the run's value 1 (MAX_LEN for none).
function acceptable(store: boolean; k: kind_t; hot: 0..MAX_LEN): boolean;
var
  r: request_t;
begin
  if request_count = REQUEST_SKID | budget = 0 then
    return false;
  endif;
  make_request(k, r);
  if hot < MAX_LEN & (!store | r.failed | marked | hot >= r.len
                      | (ahead = 1 & hot < LANES)) then
    return false;
  endif;
  return !store | beats_of(r.len) = 0 | owed_count + beats_of(r.len) - ahead <= OWED_LIMIT;
end;

ruleset store: boolean; k: kind_t; hot: 0..MAX_LEN do
rule "accept request"
  acceptable(store, k, hot)
==>
var
  r: request_t;
begin
  make_request(k, r);
  undefine r.expected;
  r.store := store;

  if store then
    for j: beat_t do
      if j >= beats_of(r.len) then
      elsif ahead = 1 then
        ahead := 0;
      else
        for e: lane_t do
          owed[owed_count][e] := (j * LANES + e = hot) ? 1 : 0;
        endfor;
        owed_count := owed_count + 1;
      endif;
    endfor;
    if hot < MAX_LEN then
      marked := true;
    endif;
    if !r.failed then
      for i: index_t do
        if i < r.len then
          reference[address(r, i)] := (i = hot) ? 1 : 0;
        endif;
      endfor;
    endif;
  elsif !r.failed then
    for i: index_t do
      if i < r.len then
        r.expected[i] := reference[address(r, i)];
      endif;
    endfor;
  endif;

  request_skid[request_count] := r;
  request_count := request_count + 1;
  budget := budget - 1;
end;
endruleset;

-- STORE PORT
rule "store beat"
  owed_count > 0 & beat_count < BEAT_SKID
==>
begin
  beat_skid[beat_count] := owed[0];
  beat_count := beat_count + 1;
  for j := 0 to OWED_LIMIT - 2 do
    owed[j] := owed[j + 1];
  endfor;
  undefine owed[OWED_LIMIT - 1];
  owed_count := owed_count - 1;
end;

-- The sender may run one beat ahead of its requests. That beat carries
-- zeros, so only a store without the value 1 in its first beat claims it.
rule "store beat ahead of its request"
  owed_count = 0 & ahead = 0 & beat_count < BEAT_SKID & budget > 0
==>
begin
  beat_skid[beat_count][0] := 0;
  beat_skid[beat_count][1] := 0;
  beat_count := beat_count + 1;
  ahead := 1;
end;

-- GENERATOR
rule "allocate slot"
  request_count > 0 & !request_skid[0].store & !started & free_slots > 0
==>
var
  r: request_t;
  s: slot_t;
begin
  r := request_skid[0];
  s := alloc_slot;
  for k := 0 to SLOTS - 1 do
    if k < inflight_count then
      assert inflight[k].slot != s "slot reallocated before its last beat was taken";
    endif;
  endfor;

  inflight[inflight_count].slot := s;
  inflight[inflight_count].len := r.len;
  inflight[inflight_count].failed := r.failed;
  inflight[inflight_count].expected := r.expected;
  inflight_count := inflight_count + 1;

  if !(MUTANT = 8 & r.failed) then
    descriptor_bus[descriptor_count].valid := true;
    descriptor_bus[descriptor_count].len := r.len;
    descriptor_bus[descriptor_count].failed := r.failed;
    descriptor_count := descriptor_count + 1;
  endif;

  free_slots := free_slots - 1;
  alloc_slot := (s + 1) % SLOTS;
  if r.failed then
    pop_request();
  else
    started := true;
  endif;
end;

-- A group goes out only when every bank that it touches has a queue credit,
-- and a store group only when its beat has arrived.
function group_ready(): boolean;
var
  r: request_t;
begin
  if request_count = 0 then
    return false;
  endif;
  r := request_skid[0];
  if r.store then
    if r.failed | beat_count = ahead then
      return false;
    endif;
  elsif !started then
    return false;
  endif;
  for i: index_t do
    if i >= sent & i < sent + group_size(r) & queue_credit[address(r, i) % BANKS] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

rule "send group"
  group_ready()
==>
var
  r: request_t;
  n: 0..LANES;
  b: bank_t;
  a: access_t;
begin
  r := request_skid[0];
  n := group_size(r);
  for i: index_t do
    if i >= sent & i < sent + n then
      b := address(r, i) % BANKS;
      a.store := r.store;
      a.earlier := queue_count[b];
      if r.store then
        undefine a.slot;
        undefine a.index;
        undefine a.owner;
        a.data := beat_skid[0][i % LANES];
      else
        a.slot := (MUTANT = 7) ? alloc_slot : inflight[inflight_count - 1].slot;
        a.index := i;
        a.owner := inflight_count - 1;
        undefine a.data;
      endif;
      assert queue_count[b] < QUEUE_DEPTH "element request into a full queue";
      queue[b][queue_count[b]] := a;
      queue_count[b] := queue_count[b] + 1;
      queue_credit[b] := queue_credit[b] - 1;
    endif;
  endfor;

  sent := sent + n;
  if r.store & (sent % LANES = 0 | sent = r.len) then
    pop_beat();
  endif;
  if sent = r.len then
    pop_request();
  endif;
end;

rule "load passes a store that waits for its beat"
  MUTANT = 10 & request_count = 2 & request_skid[0].store & !request_skid[0].failed
  & sent = 0 & beat_count = ahead & !request_skid[1].store
==>
var
  r: request_t;
begin
  r := request_skid[0];
  request_skid[0] := request_skid[1];
  request_skid[1] := r;
end;

rule "drop the beats of a failed store"
  request_count > 0 & request_skid[0].store & request_skid[0].failed
  & (sent = request_skid[0].len | beat_count > ahead)
==>
begin
  if sent < request_skid[0].len then
    pop_beat();
    if request_skid[0].len - sent > LANES then
      sent := sent + LANES;
    else
      sent := request_skid[0].len;
    endif;
  endif;
  if sent = request_skid[0].len then
    pop_request();
  endif;
end;

ruleset b: bank_t do
rule "queue credit arrives"
  queue_credit_return[b] > 0
==>
begin
  assert queue_credit[b] < QUEUE_DEPTH "queue credit beyond the queue depth";
  queue_credit[b] := queue_credit[b] + 1;
  queue_credit_return[b] := queue_credit_return[b] - 1;
end;
endruleset;

rule "slot free arrives"
  slot_free_return > 0
==>
begin
  assert free_slots < SLOTS "slot freed twice";
  free_slots := free_slots + 1;
  slot_free_return := slot_free_return - 1;
end;

-- BANK QUEUE AND SRAM
-- The head is the oldest entry, and a load at the head without a receive
-- credit holds every entry behind it.
function issue_pick(b: bank_t): 0..QUEUE_DEPTH;
begin
  if queue_count[b] = 0 then
    return QUEUE_DEPTH;
  endif;
  if queue[b][0].store | recv_credit[b] > 0 | MUTANT = 3 then
    return 0;
  endif;
  if MUTANT = 1 then
    for i := 1 to QUEUE_DEPTH - 1 do
      if i < queue_count[b] & queue[b][i].store then
        return i;
      endif;
    endfor;
  endif;
  return QUEUE_DEPTH;
end;

ruleset b: bank_t do
rule "bank issue"
  issue_pick(b) < QUEUE_DEPTH
==>
var
  pick: 0..QUEUE_DEPTH-1;
  a: access_t;
  e: element_t;
begin
  pick := issue_pick(b);
  a := queue[b][pick];
  assert a.earlier = 0 "accesses to one word out of acceptance order";
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count[b] & i != pick & queue[b][i].earlier > 0 then
      queue[b][i].earlier := queue[b][i].earlier - 1;
    endif;
  endfor;

  if a.store then
    memory[b] := a.data;
  else
    e.slot := a.slot;
    e.index := a.index;
    e.data := memory[b];
    e.owner := a.owner;
    if recv_credit[b] > 0 then
      recv_credit[b] := recv_credit[b] - 1;
    endif;
    assert recv_count[b] < RECV_DEPTH "element into a full receive FIFO";
    recv_fifo[b][recv_count[b]] := e;
    recv_count[b] := recv_count[b] + 1;
  endif;

  for i := 0 to QUEUE_DEPTH - 2 do
    if i >= pick then
      queue[b][i] := queue[b][i + 1];
    endif;
  endfor;
  undefine queue[b][QUEUE_DEPTH - 1];
  queue_count[b] := queue_count[b] - 1;
  if MUTANT = 5 then
    -- the credit goes back twice for a store
    if a.store & queue_credit_return[b] < QUEUE_DEPTH then
      queue_credit_return[b] := queue_credit_return[b] + 1;
    endif;
  endif;
  queue_credit_return[b] := queue_credit_return[b] + 1;
end;
endruleset;

ruleset b: bank_t do
rule "receive credit arrives"
  recv_credit_return[b] > 0
==>
begin
  assert recv_credit[b] < RECV_DEPTH "receive credit beyond the FIFO depth";
  recv_credit[b] := recv_credit[b] + 1;
  recv_credit_return[b] := recv_credit_return[b] - 1;
end;
endruleset;

-- RETURN PATH
-- Any receive FIFO head may win its buffer SRAM next, which covers every
-- arbitration order.
ruleset b: bank_t do
rule "buffer write"
  recv_count[b] > 0
==>
var
  e: element_t;
begin
  e := recv_fifo[b][0];
  assert e.owner < inflight_count & inflight[e.owner].slot = e.slot
    "slot written by a load that does not own it";
  assert e.index < inflight[e.owner].len "element beyond the load length";
  assert !done[e.slot][e.index] "element written twice";
  buffer[e.slot][e.index] := e.data;
  done[e.slot][e.index] := true;
  for i := 0 to RECV_DEPTH - 2 do
    recv_fifo[b][i] := recv_fifo[b][i + 1];
  endfor;
  undefine recv_fifo[b][RECV_DEPTH - 1];
  recv_count[b] := recv_count[b] - 1;
  recv_credit_return[b] := recv_credit_return[b] + 1;
end;
endruleset;

-- ELEMENT BUFFER
rule "descriptor arrives"
  descriptor_count > 0
==>
begin
  assert !descriptor[descriptor_slot].valid "descriptor for a slot still in use";
  descriptor[descriptor_slot] := descriptor_bus[0];
  if MUTANT = 9 then
    for i: index_t do
      done[descriptor_slot][i] := false;
    endfor;
  endif;
  descriptor_slot := (descriptor_slot + 1) % SLOTS;
  for k := 0 to SLOTS - 2 do
    descriptor_bus[k] := descriptor_bus[k + 1];
  endfor;
  undefine descriptor_bus[SLOTS - 1];
  descriptor_count := descriptor_count - 1;
end;

function beat_complete(s: slot_t; k: beat_t): boolean;
begin
  if descriptor[s].failed then
    return true;
  endif;
  for i: index_t do
    if i / LANES = k & i < descriptor[s].len & !done[s][i]
       & !(MUTANT = 4 & i % LANES != 0) then
      return false;
    endif;
  endfor;
  return true;
end;

rule "drain beat"
  descriptor[drain_slot].valid & beat_complete(drain_slot, drain_beat) & out_count < OUT_DEPTH
==>
var
  s: slot_t;
  place: 0..SLOTS;
  last: boolean;
begin
  s := drain_slot;
  place := SLOTS;
  for k := 0 to SLOTS - 1 do
    if k < inflight_count & inflight[k].slot = s then
      place := k;
    endif;
  endfor;
  assert place < SLOTS "drain reads a slot that no load owns";

  for i: index_t do
    if i / LANES = drain_beat & i < descriptor[s].len & !descriptor[s].failed then
      assert !isundefined(buffer[s][i]) & buffer[s][i] = inflight[place].expected[i]
        "load data differs from the last earlier store";
      undefine buffer[s][i];
      if MUTANT != 9 then
        done[s][i] := false;
      endif;
    endif;
  endfor;

  last := drain_beat = last_beat(descriptor[s].len);
  out[out_count].slot := s;
  out[out_count].beat := drain_beat;
  out[out_count].last := last;
  out_count := out_count + 1;

  if last then
    if MUTANT != 2 then
      descriptor[s].valid := false;
      undefine descriptor[s].len;
      undefine descriptor[s].failed;
    endif;
    if MUTANT = 6 then
      slot_free_return := slot_free_return + 1;
    endif;
    drain_slot := (s + 1) % SLOTS;
    drain_beat := 0;
  else
    drain_beat := drain_beat + 1;
  endif;
end;

-- The consumer may take a beat whenever one is held.
rule "take beat"
  out_count > 0
==>
var
  o: out_beat_t;
begin
  o := out[0];
  assert inflight_count > 0 & o.slot = inflight[0].slot "load beat out of acceptance order";
  assert o.beat = head_taken "beat out of order within a load";
  assert o.last = (o.beat = last_beat(inflight[0].len)) "last flag on the wrong beat";

  for k := 0 to OUT_DEPTH - 2 do
    out[k] := out[k + 1];
  endfor;
  undefine out[OUT_DEPTH - 1];
  out_count := out_count - 1;

  if o.last then
    assert !owner_in_flight(0) "slot freed while one of its elements is in flight";
    if MUTANT = 2 then
      descriptor[o.slot].valid := false;
      undefine descriptor[o.slot].len;
      undefine descriptor[o.slot].failed;
    endif;
    for k := 0 to SLOTS - 2 do
      inflight[k] := inflight[k + 1];
    endfor;
    undefine inflight[SLOTS - 1];
    inflight_count := inflight_count - 1;
    age_owners();
    head_taken := 0;
    if MUTANT != 6 then
      slot_free_return := slot_free_return + 1;
    endif;
  else
    head_taken := head_taken + 1;
  endif;
end;

-- END OF RUN
-- The run ends when every request has completed and every credit is home.
-- A state with work left and no rule enabled is a deadlock.
function finished(): boolean;
begin
  return budget = 0 & request_count = 0 & owed_count = 0 & inflight_count = 0
    & descriptor_count = 0 & out_count = 0 & slot_free_return = 0 & free_slots = SLOTS
    & forall b: bank_t do
        queue_count[b] = 0 & recv_count[b] = 0 & queue_credit[b] = QUEUE_DEPTH
        & recv_credit[b] = RECV_DEPTH
      end;
end;

rule "run finished"
  finished()
==>
begin
end;

-- CREDITS AND SLOTS
invariant "queue credits conserved"
  forall b: bank_t do
    queue_credit[b] + queue_count[b] + queue_credit_return[b] = QUEUE_DEPTH
  end;

invariant "receive credits conserved"
  forall b: bank_t do
    recv_credit[b] + recv_count[b] + recv_credit_return[b] = RECV_DEPTH
  end;

invariant "slots conserved"
  free_slots + inflight_count + slot_free_return = SLOTS;
