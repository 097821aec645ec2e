const
  BUCKETS: 2;
  TOKEN_MAX: 3;
  TIME_WRAP: 2;
  ELAPSED_MAX: 1;
  LENGTH_MAX: 2;
  RATE: 1;
  BURST: 3;

  -- design switches, every one true in the checked design
  -- k counts the cycles by which the older update is ahead
  BYPASS_TIME_K1: true;
  BYPASS_TIME_K2: true;
  BYPASS_STATE_K3: true;
  BYPASS_STATE_K4: true;
  BYPASS_TOKENS_K1: true;
  BYPASS_TOKENS_K2: true;
  NEWEST_FIRST: true;
  FREEZE_STOPS_SRAM: true;
  CONFIG_IN_PIPELINE: true;

  -- false settles the last time in B2 instead of B1
  LAST_AT_B1: true;

  -- false looks for counterexamples made of packets alone
  CONFIG_ACCESSES: true;

type
  bucket_t: scalarset(BUCKETS);
  token_t: 0..TOKEN_MAX;
  time_t: 0..TIME_WRAP-1;
  length_t: 1..LENGTH_MAX;
  delta_t: 0..RATE*ELAPSED_MAX;
  op_t: enum { UPDATE, CONFIG_WRITE, CONFIG_READ };
  slot_t: enum { SLOT_IDLE, SLOT_PACKET };

  bucket_state_t: record
    time: time_t;
    tokens: token_t;
  end;

  request_t: record
    op: op_t;
    index: bucket_t;
    length: length_t;
    time: time_t;
    tokens: token_t;
  end;

  forward_t: record
    valid: boolean;
    state: bucket_state_t;
  end;

  rate_work_t: record
    last: time_t;
    tokens: token_t;
    delta: delta_t;
  end;

  result_t: record
    state: bucket_state_t;
    conform: boolean;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
  end;

var
  b0: stage_t;
  b1: stage_t;
  b2: stage_t;
  b3: stage_t;
  b4: stage_t;
  b1_forward: forward_t;
  read_data: bucket_state_t;
  b2_work: rate_work_t;
  b3_work: rate_work_t;
  b4_result: result_t;

  memory: array [bucket_t] of bucket_state_t;
  reference: array [bucket_t] of bucket_state_t;

  phase: 0..1;
  slot: slot_t;
  slot_time: time_t;
  slot_length: length_t;

-- update arithmetic

function Elapsed(now: time_t; last: time_t): time_t;
var
  difference: time_t;
begin
  difference := (now + TIME_WRAP - last) % TIME_WRAP;
  if difference > ELAPSED_MAX then
    return ELAPSED_MAX;
  end;
  return difference;
end;

function Refill(tokens: token_t; delta: delta_t): token_t;
begin
  if tokens + delta > BURST then
    return BURST;
  end;
  return tokens + delta;
end;

function Spend(refill: token_t; length: length_t): token_t;
begin
  if refill >= length then
    return refill - length;
  end;
  return refill;
end;

-- with CONFIG_IN_PIPELINE false a configuration write still travels the
-- pipeline, but only to reach the reference in arrival order
function Writes(stage: stage_t): boolean;
begin
  return stage.valid
    & (stage.request.op = UPDATE
       | (stage.request.op = CONFIG_WRITE & CONFIG_IN_PIPELINE));
end;

function SameBucket(stage: stage_t; other: stage_t): boolean;
begin
  return stage.valid & other.valid & stage.request.index = other.request.index;
end;

-- sequential reference, applied as each request leaves b4

procedure Retire(request: request_t; result: result_t);
var
  refill: token_t;
  expect: bucket_state_t;
begin
  expect := reference[request.index];
  if request.op = UPDATE then
    refill := Refill(expect.tokens, RATE * Elapsed(request.time, expect.time));
    assert result.conform = (refill >= request.length) "verdict differs from the reference";
    expect.time := request.time;
    expect.tokens := Spend(refill, request.length);
    assert result.state = expect "bucket state differs from the reference";
    reference[request.index] := expect;
  elsif request.op = CONFIG_READ then
    assert result.state = expect "configuration read differs from the reference";
  else
    reference[request.index] := result.state;
  end;
end;

-- one advancing cycle

procedure Advance(arriving: boolean; request: request_t);
var
  write4: boolean;
  writes: 0..2;
  hit1: boolean;
  hit2: boolean;
  hit3: boolean;
  last: time_t;
  tokens: token_t;
  refill: token_t;
  data: bucket_state_t;
  n1: stage_t;
  n2: stage_t;
  n3: stage_t;
  n4: stage_t;
  n1_forward: forward_t;
  n_read_data: bucket_state_t;
  n2_work: rate_work_t;
  n3_work: rate_work_t;
  n4_result: result_t;
begin
  undefine n1_forward;
  n1_forward.valid := false;
  undefine n_read_data;
  undefine n2_work;
  undefine n3_work;
  undefine n4_result;

  -- b4 verdict and write
  write4 := Writes(b4);
  if b4.valid then
    Retire(b4.request, b4_result);
  end;

  -- b3 refill and spend
  n4 := b3;
  if b3.valid then
    if b3.request.op = CONFIG_WRITE then
      n4_result.state.time := b3.request.time;
      n4_result.state.tokens := b3.request.tokens;
    elsif b3.request.op = UPDATE then
      refill := Refill(b3_work.tokens, b3_work.delta);
      n4_result.conform := refill >= b3.request.length;
      n4_result.state.time := b3.request.time;
      n4_result.state.tokens := Spend(refill, b3.request.length);
    else
      n4_result.state.time := b3_work.last;
      n4_result.state.tokens := b3_work.tokens;
    end;
  end;

  -- b2 to b3, tokens of the two updates ahead
  n3 := b2;
  n3_work := b2_work;
  if b2.valid & b2.request.op != CONFIG_WRITE then
    if !LAST_AT_B1 then
      last := b2_work.last;
      hit1 := BYPASS_TIME_K1 & Writes(b3) & SameBucket(b2, b3);
      hit2 := BYPASS_TIME_K2 & write4 & SameBucket(b2, b4);
      if hit1 & (NEWEST_FIRST | !hit2) then
        last := b3.request.time;
      elsif hit2 then
        last := b4_result.state.time;
      end;
      if b2.request.op = UPDATE then
        n3_work.delta := RATE * Elapsed(b2.request.time, last);
        undefine n3_work.last;
      else
        n3_work.last := last;
      end;
    end;
    tokens := b2_work.tokens;
    hit1 := BYPASS_TOKENS_K1 & Writes(b3) & SameBucket(b2, b3);
    hit2 := BYPASS_TOKENS_K2 & write4 & SameBucket(b2, b4);
    if hit1 & (NEWEST_FIRST | !hit2) then
      tokens := n4_result.state.tokens;
    elsif hit2 then
      tokens := b4_result.state.tokens;
    end;
    n3_work.tokens := tokens;
  end;

  -- b1 to b2, read data arrives
  n2 := b1;
  if b1.valid & b1.request.op != CONFIG_WRITE then
    data := read_data;
    hit3 := BYPASS_STATE_K3 & write4 & SameBucket(b1, b4);
    if b1_forward.valid & (!NEWEST_FIRST | !hit3) then
      data := b1_forward.state;
    elsif hit3 then
      data := b4_result.state;
    end;
    n2_work.tokens := data.tokens;
    last := data.time;
    if LAST_AT_B1 then
      hit1 := BYPASS_TIME_K1 & Writes(b2) & SameBucket(b1, b2);
      hit2 := BYPASS_TIME_K2 & Writes(b3) & SameBucket(b1, b3);
      if hit1 & (NEWEST_FIRST | !hit2) then
        last := b2.request.time;
      elsif hit2 then
        last := b3.request.time;
      end;
    end;
    if LAST_AT_B1 & b1.request.op = UPDATE then
      n2_work.delta := RATE * Elapsed(b1.request.time, last);
    else
      n2_work.last := last;
    end;
  end;

  -- b0 to b1, read presented
  n1 := b0;
  if b0.valid & b0.request.op != CONFIG_WRITE then
    n_read_data := memory[b0.request.index];
    if BYPASS_STATE_K4 & write4 & SameBucket(b0, b4) then
      n1_forward.valid := true;
      n1_forward.state := b4_result.state;
    end;
  end;

  -- bucket memory, one write port
  writes := 0;
  if write4 then
    memory[b4.request.index] := b4_result.state;
    writes := writes + 1;
  end;
  if arriving & !CONFIG_IN_PIPELINE & request.op = CONFIG_WRITE then
    memory[request.index].time := request.time;
    memory[request.index].tokens := request.tokens;
    writes := writes + 1;
  end;
  assert writes <= 1 "two writes to the bucket memory in one cycle";

  -- new request into b0
  undefine b0;
  b0.valid := arriving;
  if arriving then
    b0.request := request;
  end;

  b1 := n1;
  b1_forward := n1_forward;
  read_data := n_read_data;
  b2 := n2;
  b2_work := n2_work;
  b3 := n3;
  b3_work := n3_work;
  b4 := n4;
  b4_result := n4_result;
  phase := 1 - phase;
end;

-- a frozen cycle holds every register and, in the design, the SRAM

procedure Freeze();
begin
  if !FREEZE_STOPS_SRAM then
    if b0.valid & b0.request.op != CONFIG_WRITE then
      read_data := memory[b0.request.index];
    end;
    if Writes(b4) then
      memory[b4.request.index] := b4_result.state;
    end;
  end;
end;

procedure EndSlot();
begin
  slot := SLOT_IDLE;
  undefine slot_time;
  undefine slot_length;
end;

function NoRequest(): request_t;
var
  request: request_t;
begin
  undefine request;
  return request;
end;

function Update(b: bucket_t; time: time_t; length: length_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.op := UPDATE;
  request.index := b;
  request.length := length;
  request.time := time;
  return request;
end;

startstate
begin
  undefine b0;
  undefine b1;
  undefine b2;
  undefine b3;
  undefine b4;
  b0.valid := false;
  b1.valid := false;
  b2.valid := false;
  b3.valid := false;
  b4.valid := false;
  undefine b1_forward;
  b1_forward.valid := false;
  undefine read_data;
  undefine b2_work;
  undefine b3_work;
  undefine b4_result;
  for b: bucket_t do
    memory[b].time := 0;
    memory[b].tokens := 0;
    reference[b] := memory[b];
  end;
  phase := 0;
  EndSlot();
end;

-- freeze in any cycle

rule "freeze"
  true
==>
begin
  Freeze();
end;

-- first cycle of a slot: outer update or configuration access

rule "idle slot"
  phase = 0
==>
begin
  Advance(false, NoRequest());
end;

ruleset b: bucket_t; time: time_t; tokens: token_t do
  rule "configuration write"
    phase = 0 & CONFIG_ACCESSES
  ==>
  var
    request: request_t;
  begin
    undefine request;
    request.op := CONFIG_WRITE;
    request.index := b;
    request.time := time;
    request.tokens := tokens;
    Advance(true, request);
  end;
end;

ruleset b: bucket_t do
  rule "configuration read"
    phase = 0 & CONFIG_ACCESSES
  ==>
  var
    request: request_t;
  begin
    undefine request;
    request.op := CONFIG_READ;
    request.index := b;
    Advance(true, request);
  end;
end;

ruleset time: time_t; length: length_t do
  rule "packet without outer update"
    phase = 0
  ==>
  begin
    slot := SLOT_PACKET;
    slot_time := time;
    slot_length := length;
    Advance(false, NoRequest());
  end;

  ruleset b: bucket_t do
    rule "packet with outer update"
      phase = 0
    ==>
    begin
      slot := SLOT_PACKET;
      slot_time := time;
      slot_length := length;
      Advance(true, Update(b, time, length));
    end;
  end;
end;

-- second cycle of a slot: inner update of the same packet

rule "no inner update"
  phase = 1
==>
begin
  EndSlot();
  Advance(false, NoRequest());
end;

ruleset b: bucket_t do
  rule "inner update"
    phase = 1 & slot = SLOT_PACKET
  ==>
  var
    request: request_t;
  begin
    request := Update(b, slot_time, slot_length);
    EndSlot();
    Advance(true, request);
  end;
end;

invariant "memory equals the reference when the pipeline is empty"
  (!b0.valid & !b1.valid & !b2.valid & !b3.valid & !b4.valid)
  -> forall b: bucket_t do memory[b] = reference[b] end;

-- reached at least once, or the run fails

function Reads(stage: stage_t): boolean;
begin
  return stage.valid & stage.request.op != CONFIG_WRITE;
end;

cover "b0 behind a write of its bucket in b4"
  Reads(b0) & Writes(b4) & SameBucket(b0, b4);

cover "b1 behind writes of its bucket in b2, b3 and b4"
  Reads(b1) & Writes(b2) & SameBucket(b1, b2) & Writes(b3) & SameBucket(b1, b3)
  & Writes(b4) & SameBucket(b1, b4);

cover "b1 behind a forward and a write of its bucket in b4"
  Reads(b1) & b1_forward.valid & Writes(b4) & SameBucket(b1, b4);

cover "b2 behind writes of its bucket in b3 and b4"
  Reads(b2) & Writes(b3) & SameBucket(b2, b3) & Writes(b4) & SameBucket(b2, b4);

cover "update behind a configuration write of its bucket"
  b1.valid & b1.request.op = UPDATE & b4.valid & b4.request.op = CONFIG_WRITE & SameBucket(b1, b4);

cover "configuration read behind an update of its bucket"
  b3.valid & b3.request.op = CONFIG_READ & b4.valid & b4.request.op = UPDATE & SameBucket(b3, b4);

cover "two buckets in flight"
  b0.valid & b1.valid & !SameBucket(b0, b1);

cover "conforming verdict"
  b4.valid & b4.request.op = UPDATE & b4_result.conform;

cover "non-conforming verdict"
  b4.valid & b4.request.op = UPDATE & !b4_result.conform;

