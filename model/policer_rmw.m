const
  -- false gives the smaller bank in which direct accesses are searched
  FULL_SIZE: true;

  BUCKETS: FULL_SIZE ? 2 : 1;
  TOKEN_MAX: FULL_SIZE ? 3 : 2;
  TIME_WRAP: 2;
  ELAPSED_MAX: 1;
  LENGTH_MAX: FULL_SIZE ? 2 : 1;
  RATE: 1;
  BURST: TOKEN_MAX;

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
  SUPERSEDED_NOT_WRITTEN: true;
  SUPERSEDED_NOT_SOURCE: true;
  REBASE_B1: true;
  REBASE_CLEARS_TOKENS: true;
  REPLAY_B1_READ: true;
  DIRECT_READ_FROM_B4: true;
  CANCEL_CAUGHT_CONFIG: true;

  -- false takes the superseded flags of b2's token sources when they are used,
  -- as specified, instead of as b2 is entered
  MATCH_AT_B2_ENTRY: true;

  -- false settles the last time in B2 instead of B1
  LAST_AT_B1: true;

  -- false looks for counterexamples made of packets alone
  CONFIG_ACCESSES: true;

  -- false leaves out the direct accesses of a frozen pipeline
  DIRECT_ACCESSES: true;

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

  -- void marks, for the reference only, a slot request already made directly
  stage_t: record
    valid: boolean;
    request: request_t;
    superseded: boolean;
    rebased: boolean;
    match1: boolean;
    match2: boolean;
    void: boolean;
  end;

  pending_t: record
    valid: boolean;
    state: bucket_state_t;
  end;

  -- a direct write waits here until the requests ahead of it have left b4
  gap_t: 1..3;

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
  pending: array [gap_t] of array [bucket_t] of pending_t;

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

-- a superseded request forwards only to another superseded one
function Source(stage: stage_t; user: stage_t): boolean;
begin
  return Writes(stage) & SameBucket(stage, user)
    & (!stage.superseded | user.superseded | !SUPERSEDED_NOT_SOURCE);
end;

-- b2 carries its token matches from b1, and a rebase clears them
function TokenSource(source: stage_t; user: stage_t; match: boolean): boolean;
begin
  if MATCH_AT_B2_ENTRY then
    return match & Writes(source);
  end;
  return Source(source, user) & !(user.rebased & REBASE_CLEARS_TOKENS);
end;

function Reads(stage: stage_t): boolean;
begin
  return stage.valid & stage.request.op != CONFIG_WRITE;
end;

-- sequential reference, applied as each request leaves b4

procedure Retire(request: request_t; result: result_t);
var
  refill: token_t;
  expect: bucket_state_t;
begin
  expect := reference[request.index];
  if b4.void then
    assert request.op != CONFIG_READ "read data that the controller does not expect";
  elsif request.op = UPDATE then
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

procedure Empty(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
  stage.superseded := false;
  stage.rebased := false;
  stage.match1 := false;
  stage.match2 := false;
  stage.void := false;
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
  write4 := Writes(b4) & !(b4.superseded & SUPERSEDED_NOT_WRITTEN);
  if b4.valid then
    Retire(b4.request, b4_result);
  end;

  -- direct writes take their place once the requests ahead have left
  for b: bucket_t do
    if pending[1][b].valid then
      reference[b] := pending[1][b].state;
    end;
  end;
  pending[1] := pending[2];
  pending[2] := pending[3];
  for b: bucket_t do
    undefine pending[3][b];
    pending[3][b].valid := false;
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
  n3.rebased := false;
  n3.match1 := false;
  n3.match2 := false;
  n3_work := b2_work;
  if Reads(b2) then
    if !LAST_AT_B1 then
      last := b2_work.last;
      hit1 := BYPASS_TIME_K1 & TokenSource(b3, b2, b2.match1);
      hit2 := BYPASS_TIME_K2 & TokenSource(b4, b2, b2.match2);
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
    hit1 := BYPASS_TOKENS_K1 & TokenSource(b3, b2, b2.match1);
    hit2 := BYPASS_TOKENS_K2 & TokenSource(b4, b2, b2.match2);
    if hit1 & (NEWEST_FIRST | !hit2) then
      tokens := n4_result.state.tokens;
    elsif hit2 then
      tokens := b4_result.state.tokens;
    end;
    n3_work.tokens := tokens;
  end;

  -- b1 to b2, read data arrives, and a rebased request takes it alone
  n2 := b1;
  if MATCH_AT_B2_ENTRY & Reads(b1) & !(b1.rebased & REBASE_CLEARS_TOKENS) then
    n2.match1 := Source(b2, b1);
    n2.match2 := Source(b3, b1);
  end;
  if Reads(b1) then
    data := read_data;
    hit3 := BYPASS_STATE_K3 & Source(b4, b1) & !b1.rebased;
    if b1_forward.valid & !b1.rebased & (!NEWEST_FIRST | !hit3) then
      data := b1_forward.state;
    elsif hit3 then
      data := b4_result.state;
    end;
    n2_work.tokens := data.tokens;
    last := data.time;
    if LAST_AT_B1 then
      hit1 := BYPASS_TIME_K1 & Source(b2, b1) & !b1.rebased;
      hit2 := BYPASS_TIME_K2 & Source(b3, b1) & !b1.rebased;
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
  if Reads(b0) then
    n_read_data := memory[b0.request.index];
    if BYPASS_STATE_K4 & Source(b4, b0) then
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
  Empty(b0);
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

-- direct accesses in a frozen cycle

-- the state that a direct read must return: the newest direct write still
-- waiting for the requests ahead of it, else the state after b4
function Committed(b: bucket_t): bucket_state_t;
var
  state: bucket_state_t;
begin
  for g := 3 to 1 by -1 do
    if pending[g][b].valid then
      return pending[g][b].state;
    end;
  end;
  state := reference[b];
  if b4.valid & !b4.void & b4.request.index = b then
    if b4.request.op = UPDATE then
      state.tokens := Spend(Refill(state.tokens, RATE * Elapsed(b4.request.time, state.time)),
                            b4.request.length);
      state.time := b4.request.time;
    elsif b4.request.op = CONFIG_WRITE then
      state.time := b4.request.time;
      state.tokens := b4.request.tokens;
    end;
  end;
  return state;
end;

procedure Supersede(var stage: stage_t; b: bucket_t);
begin
  if Writes(stage) & stage.request.index = b then
    stage.superseded := true;
  end;
end;

-- the replay reads b1's row again, or the output keeps the last row read
procedure ReadPort(b: bucket_t);
begin
  if Reads(b1) then
    if REPLAY_B1_READ then
      read_data := memory[b1.request.index];
    else
      read_data := memory[b];
    end;
  end;
end;

procedure DirectWrite(b: bucket_t; state: bucket_state_t);
begin
  memory[b] := state;
  pending[3][b].valid := true;
  pending[3][b].state := state;
  Supersede(b2, b);
  Supersede(b3, b);
  Supersede(b4, b);
  if REBASE_B1 & Reads(b1) & b1.request.index = b then
    b1.rebased := true;
  end;
  if REPLAY_B1_READ & Reads(b1) then
    read_data := memory[b1.request.index];
  end;
end;

procedure DirectRead(b: bucket_t);
var
  data: bucket_state_t;
begin
  data := memory[b];
  if DIRECT_READ_FROM_B4 & Writes(b4) & !b4.superseded & b4.request.index = b then
    data := b4_result.state;
  end;
  assert data = Committed(b) "direct read differs from the reference";
  ReadPort(b);
end;

function ConfigCaught(stage: stage_t): boolean;
begin
  return stage.valid & !stage.void & stage.request.op != UPDATE;
end;

function NoConfigCaught(): boolean;
begin
  return !ConfigCaught(b0) & !ConfigCaught(b1) & !ConfigCaught(b2) & !ConfigCaught(b3);
end;

-- a caught configuration request is masked and made directly instead
procedure Cancel(var stage: stage_t);
var
  request: request_t;
  state: bucket_state_t;
begin
  request := stage.request;
  if CANCEL_CAUGHT_CONFIG then
    Empty(stage);
  else
    stage.void := true;
  end;
  if request.op = CONFIG_WRITE then
    state.time := request.time;
    state.tokens := request.tokens;
    DirectWrite(request.index, state);
  else
    DirectRead(request.index);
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
  Empty(b0);
  Empty(b1);
  Empty(b2);
  Empty(b3);
  Empty(b4);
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
    for g: gap_t do
      undefine pending[g][b];
      pending[g][b].valid := false;
    end;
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

ruleset b: bucket_t; time: time_t; tokens: token_t do
  rule "direct write"
    DIRECT_ACCESSES & NoConfigCaught()
  ==>
  var
    state: bucket_state_t;
  begin
    state.time := time;
    state.tokens := tokens;
    DirectWrite(b, state);
  end;
end;

ruleset b: bucket_t do
  rule "direct read"
    DIRECT_ACCESSES & NoConfigCaught()
  ==>
  begin
    DirectRead(b);
  end;
end;

-- the oldest caught request first
rule "cancel a caught configuration request"
  DIRECT_ACCESSES & !NoConfigCaught()
==>
begin
  if ConfigCaught(b3) then
    Cancel(b3);
  elsif ConfigCaught(b2) then
    Cancel(b2);
  elsif ConfigCaught(b1) then
    Cancel(b1);
  else
    Cancel(b0);
  end;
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

-- rumur cannot compare a record returned by a function inside forall
function MemoryCommitted(): boolean;
var
  state: bucket_state_t;
begin
  for b: bucket_t do
    state := Committed(b);
    if memory[b] != state then
      return false;
    end;
  end;
  return true;
end;

invariant "memory equals the reference when the pipeline is empty"
  (!b0.valid & !b1.valid & !b2.valid & !b3.valid & !b4.valid) -> MemoryCommitted();

-- reached at least once, or the run fails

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
  !FULL_SIZE | (b0.valid & b1.valid & !SameBucket(b0, b1));

cover "conforming verdict"
  b4.valid & b4.request.op = UPDATE & b4_result.conform;

cover "non-conforming verdict"
  b4.valid & b4.request.op = UPDATE & !b4_result.conform;

cover "direct write with b1 rebased and its bucket superseded in b2, b3 and b4"
  !DIRECT_ACCESSES | (b1.rebased & b2.superseded & b3.superseded & b4.superseded);

cover "rebased update in b2 superseded by a second direct write"
  !DIRECT_ACCESSES | (b2.rebased & b2.superseded);

cover "superseded update right ahead of an update that is not"
  !DIRECT_ACCESSES | (b3.superseded & Reads(b2) & !b2.superseded & SameBucket(b2, b3));
