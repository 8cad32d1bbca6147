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
  OUT_DEPTH: 3;              -- output register plus two
  REQUEST_SKID: 2;
  BEAT_SKID: 2;
  OWED_LIMIT: 2;             -- store beats the sender may owe
  KINDS: 7;                  -- request shapes, see make_request
  OFFERS: 23;                -- request choices in a cycle, see decode_offer
  REQUESTS: 3;               -- requests in one run
  LOOP_SIZED: 0;             -- 1 adds the checks that hold with credits for whole loops
  MUTANT: 0;                 -- 0 is the design, others are seeded faults

-- SEEDED FAULTS
-- 1 two-beat output buffer, the drain reads while held plus in flight is at most one
-- 2 two-beat output buffer, the drain reads while held plus in flight is at most two
-- 3 a queue credit pulse is lost when a group takes a credit in the same cycle
-- 4 the drain sees a completion bit in the cycle its element is written
-- 5 a slot descriptor stays valid until the last beat is taken
-- 6 a receive FIFO returns its credit when it is written, not when it is read
-- 7 a load with an error never leaves the decode register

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
  out_count_t: 0..OUT_DEPTH;

  request_t: record
    store: boolean;
    failed: boolean;                       -- length or range error
    len: len_t;
    base: word_t;
    stride: stride_t;
    expected: array [index_t] of value_t;  -- load result by acceptance order
  end;

  store_beat_t: array [lane_t] of value_t;

  -- request bus into a bank queue, and a queue entry
  access_t: record
    valid: boolean;
    store: boolean;
    slot: slot_t;
    index: index_t;
    data: value_t;
    owner: slot_t;                         -- place of the owning load in flight
    earlier: queue_count_t;                -- older accesses to the word not yet issued
  end;

  -- SRAM output, send register and receive FIFO entry
  element_t: record
    valid: boolean;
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

  beat_data_t: record
    valid: boolean;
    slot: slot_t;                          -- stands for the tag
    beat: beat_t;
    last: boolean;
    data: array [lane_t] of value_t;
  end;

  load_t: record
    slot: slot_t;
    len: len_t;
    failed: boolean;
    expected: array [index_t] of value_t;
  end;

var
  -- REQUEST PORT
  request_count: 0..REQUEST_SKID;
  request_skid: array [0..REQUEST_SKID-1] of request_t;
  beat_count: 0..BEAT_SKID;
  beat_skid: array [0..BEAT_SKID-1] of store_beat_t;

  -- GENERATOR
  decode_valid: boolean;
  decode: request_t;
  sent: 0..MAX_LEN;                        -- elements of the decoded request sent or dropped
  queue_credit: array [bank_t] of queue_count_t;
  free_slots: slot_count_t;
  alloc_slot: slot_t;
  slot_desc: descriptor_t;
  bank_request: array [bank_t] of access_t;

  -- BANK QUEUES AND SRAMS
  queue_count: array [bank_t] of queue_count_t;
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of access_t;
  queue_credit_pulse: array [bank_t] of boolean;
  recv_credit: array [bank_t] of recv_count_t;
  memory: array [bank_t] of value_t;
  sram_out: array [bank_t] of element_t;
  send: array [bank_t] of element_t;

  -- RETURN PATH
  recv_count: array [bank_t] of recv_count_t;
  recv_fifo: array [bank_t] of array [0..RECV_DEPTH-1] of element_t;
  recv_credit_pulse: array [bank_t] of boolean;
  priority: array [lane_t] of bank_t;      -- round-robin pointer of each buffer SRAM

  -- ELEMENT BUFFER
  descriptor: array [slot_t] of descriptor_t;
  descriptor_slot: slot_t;
  buffer: array [slot_t] of array [index_t] of value_t;
  done: array [slot_t] of array [index_t] of boolean;
  drain_slot: slot_t;
  drain_beat: beat_t;
  reading: beat_data_t;                    -- buffer read in flight
  out_count: out_count_t;
  out: array [0..OUT_DEPTH-1] of beat_data_t;
  slot_free_pulse: boolean;

  -- SENDER AND REFERENCE
  owed_count: 0..OWED_LIMIT;
  owed: array [0..OWED_LIMIT-1] of store_beat_t;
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

function out_limit(): out_count_t;
begin
  if MUTANT = 1 | MUTANT = 2 then
    return 2;
  endif;
  return OUT_DEPTH;
end;

function read_limit(): out_count_t;
begin
  if MUTANT = 1 then
    return 1;
  endif;
  return 2;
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
  beat_count := 0;
  undefine beat_skid;

  decode_valid := false;
  undefine decode;
  sent := 0;
  free_slots := SLOTS;
  alloc_slot := 0;
  undefine slot_desc;
  slot_desc.valid := false;

  undefine bank_request;
  undefine queue;
  undefine sram_out;
  undefine send;
  undefine recv_fifo;
  for b: bank_t do
    queue_credit[b] := QUEUE_DEPTH;
    bank_request[b].valid := false;
    queue_count[b] := 0;
    queue_credit_pulse[b] := false;
    recv_credit[b] := RECV_DEPTH;
    sram_out[b].valid := false;
    send[b].valid := false;
    recv_count[b] := 0;
    recv_credit_pulse[b] := false;
  endfor;
  for w: word_t do
    memory[w] := (w = hot) ? 1 : 0;
  endfor;
  for l: lane_t do
    priority[l] := 0;
  endfor;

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
  undefine reading;
  reading.valid := false;
  out_count := 0;
  undefine out;
  slot_free_pulse := false;

  owed_count := 0;
  undefine owed;
  budget := REQUESTS;
  reference := memory;
  marked := hot < WORDS;
  inflight_count := 0;
  undefine inflight;
  head_taken := 0;
end;
endruleset;

-- offer 0 means no request this cycle. Offers 1 to KINDS are loads. The
-- rest are stores, each shape once with zeros and then once for each element
-- that may carry the run's value 1, which hot names (MAX_LEN for none).
procedure decode_offer(offer: 1..OFFERS; var r: request_t; var hot: 0..MAX_LEN);
var
  code: 0..OFFERS;
  found: boolean;
  shape: request_t;
begin
  hot := MAX_LEN;
  if offer <= KINDS then
    make_request(offer - 1, r);
    r.store := false;
  else
    code := offer - KINDS - 1;
    found := false;
    for k: kind_t do
      make_request(k, shape);
      if found then
      elsif code = 0 then
        r := shape;
        found := true;
      elsif !shape.failed & code <= shape.len then
        r := shape;
        hot := code - 1;
        found := true;
      elsif shape.failed then
        code := code - 1;
      else
        code := code - 1 - shape.len;
      endif;
    endfor;
    assert found "offer beyond the table";
    r.store := true;
  endif;
  undefine r.expected;
end;

function offer_allowed(offer: 0..OFFERS): boolean;
var
  r: request_t;
  hot: 0..MAX_LEN;
begin
  if offer = 0 then
    return true;
  endif;
  if request_count = REQUEST_SKID | budget = 0 then
    return false;
  endif;
  decode_offer(offer, r, hot);
  if hot < MAX_LEN & marked then
    return false;
  endif;
  return !r.store | owed_count + beats_of(r.len) <= OWED_LIMIT;
end;

-- Store data is chosen when the store is accepted. The sender then owes its
-- beats and may present each one in any later cycle.
procedure accept_request(offer: 1..OFFERS);
var
  r: request_t;
  hot: 0..MAX_LEN;
begin
  decode_offer(offer, r, hot);
  if r.store then
    for j: beat_t do
      if j < beats_of(r.len) then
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

-- GHOST OWNERS
function owner_in_flight(k: slot_t): boolean;
begin
  for b: bank_t do
    if bank_request[b].valid & !bank_request[b].store & bank_request[b].owner = k then
      return true;
    endif;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[b] & !queue[b][i].store & queue[b][i].owner = k then
        return true;
      endif;
    endfor;
    if sram_out[b].valid & sram_out[b].owner = k then
      return true;
    endif;
    if send[b].valid & send[b].owner = k then
      return true;
    endif;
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
    if bank_request[b].valid & !bank_request[b].store then
      bank_request[b].owner := bank_request[b].owner - 1;
    endif;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count[b] & !queue[b][i].store then
        queue[b][i].owner := queue[b][i].owner - 1;
      endif;
    endfor;
    if sram_out[b].valid then
      sram_out[b].owner := sram_out[b].owner - 1;
    endif;
    if send[b].valid then
      send[b].owner := send[b].owner - 1;
    endif;
    for i := 0 to RECV_DEPTH - 1 do
      if i < recv_count[b] then
        recv_fifo[b][i].owner := recv_fifo[b][i].owner - 1;
      endif;
    endfor;
  endfor;
end;

-- CYCLE
-- The decisions read the registers as they stand before the edge. The
-- updates then run from the back of the pipe to the front, so that each one
-- still sees the registers ahead of it as they were before the edge.
ruleset offer: 0..OFFERS; beat_offered: boolean; ld_ready: boolean do
rule "clock edge"
  offer_allowed(offer) & (!beat_offered | owed_count > 0 & beat_count < BEAT_SKID)
==>
var
  take: boolean;
  taken: beat_data_t;
  grant: array [bank_t] of boolean;
  complete: boolean;
  held: 0..OUT_DEPTH+1;
  drain_go: boolean;
  read: beat_data_t;
  issue: array [bank_t] of boolean;
  issue_load: array [bank_t] of boolean;
  n: 0..LANES;
  group_go: boolean;
  group_last: boolean;
  credit_taken: array [bank_t] of boolean;
  beat_used: boolean;
  drop_go: boolean;
  decode_free: boolean;
  decode_go: boolean;
  allocate: boolean;
  slot_returned: boolean;
  descriptor_busy: boolean;
  old_recv_count: array [bank_t] of recv_count_t;
  old_queue_count: array [bank_t] of queue_count_t;
  credit: 0..QUEUE_DEPTH+RECV_DEPTH;
  b: bank_t;
  other: bank_t;
  a: access_t;
  e: element_t;
  i: index_t;
begin
  -- OUTPUT PORT
  take := out_count > 0 & ld_ready;
  undefine taken;
  if take then
    taken := out[0];
  endif;

  -- ARBITRATION
  -- Each buffer SRAM takes the FIFO head of the bank that its pointer names,
  -- or of the other bank when that one has nothing for it.
  for c: bank_t do
    grant[c] := false;
  endfor;
  for l: lane_t do
    b := priority[l];
    other := 1 - b;
    if recv_count[b] > 0 & recv_fifo[b][0].index % LANES = l then
      grant[b] := true;
    elsif recv_count[other] > 0 & recv_fifo[other][0].index % LANES = l then
      grant[other] := true;
    endif;
  endfor;

  -- DRAIN DECISION
  complete := descriptor[drain_slot].valid;
  if complete & !descriptor[drain_slot].failed then
    for j: lane_t do
      if drain_beat * LANES + j < descriptor[drain_slot].len then
        i := drain_beat * LANES + j;
        if !done[drain_slot][i] then
          complete := false;
          if MUTANT = 4 then
            for c: bank_t do
              if grant[c] & recv_fifo[c][0].slot = drain_slot & recv_fifo[c][0].index = i then
                complete := true;
              endif;
            endfor;
          endif;
        endif;
      endif;
    endfor;
  endif;
  held := out_count;
  if reading.valid then
    held := held + 1;
  endif;
  drain_go := complete & held <= read_limit();

  -- BANK ISSUE
  for c: bank_t do
    issue[c] := queue_count[c] > 0 & (queue[c][0].store | recv_credit[c] > 0);
    issue_load[c] := issue[c] & !queue[c][0].store;
  endfor;

  -- GENERATOR DECISIONS
  group_go := false;
  group_last := false;
  beat_used := false;
  drop_go := false;
  n := 0;
  for c: bank_t do
    credit_taken[c] := false;
  endfor;
  if decode_valid & !decode.failed then
    n := group_size(decode);
    group_go := !decode.store | beat_count > 0;
    for k: index_t do
      if k >= sent & k < sent + n & queue_credit[address(decode, k) % BANKS] = 0 then
        group_go := false;
      endif;
    endfor;
    if group_go then
      for k: index_t do
        if k >= sent & k < sent + n then
          credit_taken[address(decode, k) % BANKS] := true;
        endif;
      endfor;
      group_last := sent + n = decode.len;
      beat_used := decode.store & ((sent + n) % LANES = 0 | group_last);
    endif;
  elsif decode_valid & decode.store then
    drop_go := sent = decode.len | beat_count > 0;
    beat_used := drop_go & sent < decode.len;
  endif;
  -- With as many credits as each loop has cycles (4 for the queues, 5 for
  -- the receive FIFOs), no backlog forms anywhere behind the generator.
  if LOOP_SIZED = 1 then
    if decode_valid & !decode.failed & (!decode.store | beat_count > 0) then
      assert group_go "group waits for a queue credit";
    endif;
    for c: bank_t do
      assert queue_count[c] <= 1 & recv_count[c] <= 1 "backlog at a bank";
      assert queue_count[c] = 0 | issue[c] "load waits for a receive credit";
    endfor;
    for l: lane_t do
      assert !(recv_count[0] > 0 & recv_fifo[0][0].index % LANES = l
               & recv_count[1] > 0 & recv_fifo[1][0].index % LANES = l)
        "two elements for one buffer SRAM in a cycle";
    endfor;
  endif;
  decode_free := !decode_valid | group_go & group_last
                 | decode.failed & !decode.store & MUTANT != 7 | drop_go & decode.len - sent <= LANES;
  decode_go := request_count > 0 & decode_free & (request_skid[0].store | free_slots > 0);
  allocate := decode_go & !request_skid[0].store;

  slot_returned := slot_free_pulse;
  descriptor_busy := descriptor[descriptor_slot].valid;
  for c: bank_t do
    old_recv_count[c] := recv_count[c];
    old_queue_count[c] := queue_count[c];
  endfor;

  -- OUTPUT BUFFER
  if take then
    assert inflight_count > 0 & taken.slot = inflight[0].slot "load beat out of acceptance order";
    assert taken.beat = head_taken "beat out of order within a load";
    assert taken.last = (taken.beat = last_beat(inflight[0].len)) "last flag on the wrong beat";
    if !inflight[0].failed then
      for j: lane_t do
        if taken.beat * LANES + j < inflight[0].len then
          assert taken.data[j] = inflight[0].expected[taken.beat * LANES + j]
            "load data differs from the last earlier store";
        endif;
      endfor;
    endif;
    for k := 0 to OUT_DEPTH - 2 do
      out[k] := out[k + 1];
    endfor;
    undefine out[OUT_DEPTH - 1];
    out_count := out_count - 1;
  endif;
  if reading.valid then
    assert out_count < out_limit() "output buffer overflow, a beat is lost";
    out[out_count] := reading;
    out_count := out_count + 1;
  endif;

  -- SLOT FREE
  slot_free_pulse := take & taken.last;
  if take & taken.last then
    assert !owner_in_flight(0) "slot freed while one of its elements is in flight";
    for k := 0 to SLOTS - 2 do
      inflight[k] := inflight[k + 1];
    endfor;
    undefine inflight[SLOTS - 1];
    inflight_count := inflight_count - 1;
    age_owners();
    head_taken := 0;
  elsif take then
    head_taken := head_taken + 1;
  endif;

  -- DRAIN
  -- The read sees the buffer as it stands before this edge's writes.
  undefine read;
  read.valid := false;
  if drain_go then
    read.valid := true;
    read.slot := drain_slot;
    read.beat := drain_beat;
    read.last := drain_beat = last_beat(descriptor[drain_slot].len);
    for j: lane_t do
      if !descriptor[drain_slot].failed & drain_beat * LANES + j < descriptor[drain_slot].len then
        i := drain_beat * LANES + j;
        for c: bank_t do
          assert !(grant[c] & recv_fifo[c][0].slot = drain_slot & recv_fifo[c][0].index = i)
            "buffer row read in the cycle it is written";
        endfor;
        assert !isundefined(buffer[drain_slot][i]) "drain reads an element never written";
        read.data[j] := buffer[drain_slot][i];
        undefine buffer[drain_slot][i];
        done[drain_slot][i] := false;
      endif;
    endfor;
    if read.last then
      if MUTANT != 5 then
        undefine descriptor[drain_slot];
        descriptor[drain_slot].valid := false;
      endif;
      drain_slot := (drain_slot + 1) % SLOTS;
      drain_beat := 0;
    else
      drain_beat := drain_beat + 1;
    endif;
  endif;
  if MUTANT = 5 & take & taken.last then
    undefine descriptor[taken.slot];
    descriptor[taken.slot].valid := false;
  endif;
  reading := read;

  -- BUFFER WRITES
  for c: bank_t do
    if grant[c] then
      e := recv_fifo[c][0];
      assert e.owner < inflight_count & inflight[e.owner].slot = e.slot
        "slot written by a load that does not own it";
      assert e.index < inflight[e.owner].len "element beyond the load length";
      assert !done[e.slot][e.index] "element written twice";
      buffer[e.slot][e.index] := e.data;
      done[e.slot][e.index] := true;
      priority[e.index % LANES] := 1 - c;
      for k := 0 to RECV_DEPTH - 2 do
        recv_fifo[c][k] := recv_fifo[c][k + 1];
      endfor;
      undefine recv_fifo[c][RECV_DEPTH - 1];
      recv_count[c] := recv_count[c] - 1;
    endif;
  endfor;

  -- RECEIVE FIFOS AND CREDITS
  -- A FIFO never has to take an element while full, even in a cycle in which
  -- it pops, and a counter applies a returned credit and a taken one together.
  for c: bank_t do
    if send[c].valid then
      assert old_recv_count[c] < RECV_DEPTH "element into a full receive FIFO";
      recv_fifo[c][recv_count[c]] := send[c];
      recv_count[c] := recv_count[c] + 1;
    endif;
    credit := recv_credit[c];
    if recv_credit_pulse[c] then
      credit := credit + 1;
    endif;
    if issue_load[c] then
      credit := credit - 1;
    endif;
    assert credit <= RECV_DEPTH "receive credit beyond the FIFO depth";
    recv_credit[c] := credit;
    if MUTANT = 6 then
      recv_credit_pulse[c] := send[c].valid;
    else
      recv_credit_pulse[c] := grant[c];
    endif;
  endfor;

  -- SEND REGISTERS AND SRAMS
  -- A load's read data leaves the SRAM as it stood at the issuing edge.
  for c: bank_t do
    send[c] := sram_out[c];
    undefine sram_out[c];
    sram_out[c].valid := false;
    if issue[c] then
      a := queue[c][0];
      assert a.earlier = 0 "accesses to one word out of acceptance order";
      if a.store then
        memory[c] := a.data;
      else
        sram_out[c].valid := true;
        sram_out[c].slot := a.slot;
        sram_out[c].index := a.index;
        sram_out[c].data := memory[c];
        sram_out[c].owner := a.owner;
      endif;
      for k := 0 to QUEUE_DEPTH - 2 do
        queue[c][k] := queue[c][k + 1];
      endfor;
      undefine queue[c][QUEUE_DEPTH - 1];
      queue_count[c] := queue_count[c] - 1;
      for k := 0 to QUEUE_DEPTH - 1 do
        if k < queue_count[c] & queue[c][k].earlier > 0 then
          queue[c][k].earlier := queue[c][k].earlier - 1;
        endif;
      endfor;
    endif;
  endfor;

  -- QUEUE WRITES AND QUEUE CREDITS
  for c: bank_t do
    if bank_request[c].valid then
      assert old_queue_count[c] < QUEUE_DEPTH "element request into a full queue";
      a := bank_request[c];
      if issue[c] & a.earlier > 0 then
        a.earlier := a.earlier - 1;
      endif;
      queue[c][queue_count[c]] := a;
      queue_count[c] := queue_count[c] + 1;
    endif;
    credit := queue_credit[c];
    if queue_credit_pulse[c] & !(MUTANT = 3 & credit_taken[c]) then
      credit := credit + 1;
    endif;
    if credit_taken[c] then
      credit := credit - 1;
    endif;
    assert credit <= QUEUE_DEPTH "queue credit beyond the queue depth";
    queue_credit[c] := credit;
    queue_credit_pulse[c] := issue[c];
  endfor;

  -- GENERATOR OUTPUTS
  -- earlier counts the accesses that stay ahead in the queue after this edge.
  for c: bank_t do
    undefine bank_request[c];
    bank_request[c].valid := false;
  endfor;
  if group_go then
    for k: index_t do
      if k >= sent & k < sent + n then
        b := address(decode, k) % BANKS;
        bank_request[b].valid := true;
        bank_request[b].store := decode.store;
        bank_request[b].earlier := queue_count[b];
        if decode.store then
          bank_request[b].data := beat_skid[0][k % LANES];
        else
          bank_request[b].slot := inflight[inflight_count - 1].slot;
          bank_request[b].index := k;
          bank_request[b].owner := inflight_count - 1;
        endif;
      endif;
    endfor;
    sent := sent + n;
  elsif drop_go & sent < decode.len then
    if decode.len - sent > LANES then
      sent := sent + LANES;
    else
      sent := decode.len;
    endif;
  endif;
  if beat_used then
    for k := 0 to BEAT_SKID - 2 do
      beat_skid[k] := beat_skid[k + 1];
    endfor;
    undefine beat_skid[BEAT_SKID - 1];
    beat_count := beat_count - 1;
  endif;

  -- DESCRIPTOR TABLE
  if slot_desc.valid then
    assert !descriptor_busy "descriptor for a slot still in use";
    descriptor[descriptor_slot] := slot_desc;
    descriptor_slot := (descriptor_slot + 1) % SLOTS;
  endif;

  -- DECODE AND SLOT ALLOCATION
  -- The slot-free pulse reaches the count at this edge, so a load waiting
  -- for that slot decodes at the next one.
  undefine slot_desc;
  slot_desc.valid := false;
  if slot_returned then
    free_slots := free_slots + 1;
  endif;
  if decode_free then
    decode_valid := false;
    undefine decode;
    sent := 0;
  endif;
  if decode_go then
    decode_valid := true;
    decode := request_skid[0];
    for k := 0 to REQUEST_SKID - 2 do
      request_skid[k] := request_skid[k + 1];
    endfor;
    undefine request_skid[REQUEST_SKID - 1];
    request_count := request_count - 1;
    if allocate then
      for k := 0 to SLOTS - 1 do
        if k < inflight_count then
          assert inflight[k].slot != alloc_slot "slot reallocated before its last beat was taken";
        endif;
      endfor;
      inflight[inflight_count].slot := alloc_slot;
      inflight[inflight_count].len := decode.len;
      inflight[inflight_count].failed := decode.failed;
      inflight[inflight_count].expected := decode.expected;
      inflight_count := inflight_count + 1;
      slot_desc.valid := true;
      slot_desc.len := decode.len;
      slot_desc.failed := decode.failed;
      alloc_slot := (alloc_slot + 1) % SLOTS;
      free_slots := free_slots - 1;
    endif;
  endif;

  -- REQUEST AND STORE PORTS
  if offer > 0 then
    accept_request(offer);
  endif;
  if beat_offered then
    beat_skid[beat_count] := owed[0];
    beat_count := beat_count + 1;
    for k := 0 to OWED_LIMIT - 2 do
      owed[k] := owed[k + 1];
    endfor;
    undefine owed[OWED_LIMIT - 1];
    owed_count := owed_count - 1;
  endif;

  -- After a cycle with ld_ready high the output buffer never holds the drain
  -- back, so with a complete beat waiting one beat leaves every cycle.
  assert !ld_ready | out_count + (reading.valid ? 1 : 0) <= read_limit()
    "drain held back after a cycle with ld_ready high";
end;
endruleset;

-- CREDITS AND SLOTS
invariant "queue credits conserved"
  forall c: bank_t do
    queue_credit[c] + (bank_request[c].valid ? 1 : 0) + queue_count[c]
      + (queue_credit_pulse[c] ? 1 : 0) = QUEUE_DEPTH
  end;

invariant "receive credits conserved"
  forall c: bank_t do
    recv_credit[c] + (sram_out[c].valid ? 1 : 0) + (send[c].valid ? 1 : 0) + recv_count[c]
      + (recv_credit_pulse[c] ? 1 : 0) = RECV_DEPTH
  end;

invariant "slots conserved"
  free_slots + inflight_count + (slot_free_pulse ? 1 : 0) = SLOTS;

-- END OF RUN
-- A finished run starts again from an idle slice, so that the only states
-- whose every input leaves them unchanged are deadlocks.
function finished(): boolean;
begin
  return budget = 0 & request_count = 0 & !decode_valid & owed_count = 0
    & inflight_count = 0 & free_slots = SLOTS & !slot_free_pulse & out_count = 0
    & forall c: bank_t do
        queue_count[c] = 0 & recv_count[c] = 0 & queue_credit[c] = QUEUE_DEPTH
        & recv_credit[c] = RECV_DEPTH & !queue_credit_pulse[c] & !recv_credit_pulse[c]
      end;
end;

rule "run finished"
  finished()
==>
begin
  budget := REQUESTS;
end;
