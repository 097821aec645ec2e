const
  -- false gives one time value, for the search with direct accesses
  FULL_SIZE: true;

  LANES: 2;
  BANKS: 2;
  TOKEN_MAX: 1;
  BURST: 1;
  TIME_WRAP: FULL_SIZE ? 2 : 1;
  SEQUENCE_WRAP: 2;
  CONTEXT_OFFSET: 0;
  POLICER_OFFSET: 2;
  RETURN_DELAY: 4;

  -- design switches, every one true in the checked design
  CONFIG_AT_POLICER_OFFSET: true;
  EQUAL_PATHS: true;
  COMMON_ADVANCE: true;
  START_WHEN_FROZEN: true;
  HOLD_CLEARS_TREE: true;
  CANCEL_CAUGHT_SLOT: true;
  DIRECT_BYPASSES_PLANE: true;

  -- false leaves out the direct accesses of a frozen pipeline
  DIRECT_ACCESSES: true;

type
  lane_t: 0..LANES-1;
  bank_t: scalarset(BANKS);
  token_t: 0..TOKEN_MAX;
  time_t: 0..TIME_WRAP-1;
  sequence_t: 0..SEQUENCE_WRAP-1;
  offset_t: 0..POLICER_OFFSET+1;
  ahead_t: 1..POLICER_OFFSET+1;
  age_t: 0..RETURN_DELAY-1;
  wait_t: 0..POLICER_OFFSET+1+RETURN_DELAY;
  kind_t: enum { UPDATE, CONFIG_WRITE, CONFIG_READ };
  context_t: enum { OUTER, INNER };

  -- a direct access: found in a frozen cycle, d0, then d1 to d7 taken as one
  -- frozen step
  hold_t: enum { HOLD_LOW, HOLD_D0, HOLD_D1 };

  bucket_state_t: record
    time: time_t;
    tokens: token_t;
  end;

  -- context, sequence and the expect fields are for checking only
  message_t: record
    kind: kind_t;
    lane: lane_t;
    context: context_t;
    bank: bank_t;
    time: time_t;
    tokens: token_t;
    sequence: sequence_t;
    expect_conform: boolean;
    expect_state: bucket_state_t;
    conform: boolean;
    state: bucket_state_t;
  end;

  register_t: record
    valid: boolean;
    message: message_t;
  end;

  issue_t: record
    lane: register_t;
    config: register_t;
  end;

  expect_t: record
    valid: boolean;
    context: context_t;
  end;

var
  phase: 0..1;
  next_lane: lane_t;
  advance_previous: boolean;

  timeline: array [ahead_t] of issue_t;
  lane_request: array [lane_t] of register_t;
  config_request: register_t;
  lane_station: array [lane_t] of register_t;
  lane_extra: register_t;
  config_station: register_t;
  bank_input: array [bank_t] of register_t;
  bank_output: array [bank_t] of register_t;

  bucket: array [bank_t] of bucket_state_t;
  applied: array [bank_t] of sequence_t;

  lane_expect: array [lane_t] of array [age_t] of expect_t;
  config_wait: wait_t;
  config_read: boolean;
  hold: hold_t;
  new_command: boolean;
  caught: boolean;

  reference: array [bank_t] of bucket_state_t;
  issued: array [bank_t] of sequence_t;

-- bucket arithmetic, as in the pipeline model

function Refill(state: bucket_state_t; now: time_t): token_t;
var
  elapsed: time_t;
begin
  elapsed := (now + TIME_WRAP - state.time) % TIME_WRAP;
  if state.tokens + elapsed > BURST then
    return BURST;
  end;
  return state.tokens + elapsed;
end;

procedure Apply(var state: bucket_state_t; var message: message_t; var conform: boolean);
var
  refill: token_t;
begin
  switch message.kind
  case UPDATE:
    refill := Refill(state, message.time);
    conform := refill >= 1;
    state.time := message.time;
    if conform then
      state.tokens := refill - 1;
    else
      state.tokens := refill;
    end;
  case CONFIG_WRITE:
    state.time := message.time;
    state.tokens := message.tokens;
  case CONFIG_READ:
  end;
end;

procedure Vacate(var register: register_t);
begin
  undefine register;
  register.valid := false;
end;

procedure Load(var register: register_t; message: message_t);
begin
  register.valid := true;
  register.message := message;
end;

-- the sequential reference takes a request as it enters the plane

procedure Arrive(var message: message_t);
var
  conform: boolean;
begin
  message.sequence := issued[message.bank];
  issued[message.bank] := (issued[message.bank] + 1) % SEQUENCE_WRAP;
  if message.kind = CONFIG_READ then
    message.expect_state := reference[message.bank];
  end;
  Apply(reference[message.bank], message, conform);
  if message.kind = UPDATE then
    message.expect_conform := conform;
  end;
end;

procedure AdvanceBanks();
var
  count: 0..LANES+1;
  conform: boolean;
  message: message_t;
begin
  -- bank read-modify-write, taken as one step here
  for b: bank_t do
    Vacate(bank_output[b]);
    if bank_input[b].valid then
      message := bank_input[b].message;
      assert message.bank = b "request at a bank that does not hold its bucket";
      assert message.sequence = applied[b] "bucket updates out of arrival order";
      applied[b] := (applied[b] + 1) % SEQUENCE_WRAP;
      assert message.kind = UPDATE | !caught "memory command caught by a freeze waits for its slot";
      if message.kind = CONFIG_READ then
        message.state := bucket[b];
      end;
      Apply(bucket[b], message, conform);
      if message.kind = UPDATE then
        message.conform := conform;
      end;
      Load(bank_output[b], message);
    end;
  end;

  -- policer request multiplexer at each bank, a fifth input for configuration
  for b: bank_t do
    Vacate(bank_input[b]);
    count := 0;
    for l: lane_t do
      if lane_station[l].valid then
        if lane_station[l].message.bank = b then
          count := count + 1;
          Load(bank_input[b], lane_station[l].message);
        end;
      end;
    end;
    if config_station.valid then
      if config_station.message.bank = b then
        count := count + 1;
        Load(bank_input[b], config_station.message);
      end;
    end;
    assert count <= 1 "two requests at one bank multiplexer in one cycle";
  end;
end;

procedure AdvanceReturn();
var
  count: 0..BANKS;
  message: message_t;
begin
  -- verdict multiplexer at each lane
  for l: lane_t do
    count := 0;
    for b: bank_t do
      if bank_output[b].valid then
        if bank_output[b].message.kind = UPDATE & bank_output[b].message.lane = l then
          count := count + 1;
          message := bank_output[b].message;
        end;
      end;
    end;
    assert count <= 1 "two verdicts at one lane multiplexer in one cycle";
    if count = 1 then
      assert lane_expect[l][RETURN_DELAY-1].valid "verdict that the lane does not expect";
      assert lane_expect[l][RETURN_DELAY-1].context = message.context
        "verdict taken for the wrong context";
      assert message.conform = message.expect_conform "verdict differs from the reference";
    else
      assert !lane_expect[l][RETURN_DELAY-1].valid "verdict missing";
    end;
  end;

  -- configuration read data
  count := 0;
  for b: bank_t do
    if bank_output[b].valid then
      if bank_output[b].message.kind = CONFIG_READ then
        count := count + 1;
        message := bank_output[b].message;
      end;
    end;
  end;
  assert count <= 1 "two configuration reads return in one cycle";
  if count = 1 then
    assert config_wait = 1 & config_read "read data that the controller does not expect";
    assert message.state = message.expect_state "configuration read differs from the reference";
  else
    assert !(config_wait = 1 & config_read) "read data missing";
  end;
  if config_wait > 0 then
    config_wait := config_wait - 1;
  end;
  if config_wait = 0 then
    config_read := false;
  end;
end;

procedure Issue(message: message_t);
var
  request: message_t;
begin
  request := message;
  Arrive(request);
  if request.kind = UPDATE then
    Load(lane_request[request.lane], request);
    lane_expect[request.lane][0].valid := true;
    lane_expect[request.lane][0].context := request.context;
  else
    Load(config_request, request);
  end;
end;

procedure AdvanceRequests();
begin
  -- request registers to the plane stations
  if EQUAL_PATHS then
    lane_station[1] := lane_request[1];
  else
    lane_station[1] := lane_extra;
    lane_extra := lane_request[1];
  end;
  lane_station[0] := lane_request[0];
  config_station := config_request;

  -- lane expectation lines, one entry per cycle in flight
  for l: lane_t do
    for a := RETURN_DELAY-1 to 1 by -1 do
      lane_expect[l][a] := lane_expect[l][a-1];
    end;
    undefine lane_expect[l][0];
    lane_expect[l][0].valid := false;
  end;

  -- timeline to the request registers, the earlier slot first
  for l: lane_t do
    Vacate(lane_request[l]);
  end;
  Vacate(config_request);
  if timeline[1].lane.valid then
    Issue(timeline[1].lane.message);
  end;
  if timeline[1].config.valid then
    Issue(timeline[1].config.message);
  end;
  for o := 1 to POLICER_OFFSET do
    timeline[o] := timeline[o+1];
  end;
  Vacate(timeline[POLICER_OFFSET+1].lane);
  Vacate(timeline[POLICER_OFFSET+1].config);
end;

procedure Advance();
begin
  assert hold != HOLD_D1 "the bank advances during a direct access";
  if hold = HOLD_D0 then
    hold := HOLD_D1;
  end;
  AdvanceReturn();
  if COMMON_ADVANCE | advance_previous then
    AdvanceBanks();
  end;
  AdvanceRequests();
  advance_previous := true;
  phase := 1 - phase;
end;

-- slot access of the controller's command not yet at the bank

function Caught(register: register_t): boolean;
begin
  return register.valid & register.message.kind != UPDATE;
end;

function Matches(register: register_t; kind: kind_t; b: bank_t; time: time_t; tokens: token_t): boolean;
begin
  return register.valid & register.message.kind = kind & register.message.bank = b
    & (kind = CONFIG_READ | (register.message.time = time & register.message.tokens = tokens));
end;

function SlotPending(): boolean;
begin
  return Caught(config_request) | Caught(config_station)
    | exists o: ahead_t do Caught(timeline[o].config) end
    | exists b: bank_t do Caught(bank_input[b]) end;
end;

-- a frozen cycle holds every register, but with COMMON_ADVANCE false the
-- banks see the advance one cycle late

procedure Freeze();
begin
  if !COMMON_ADVANCE then
    if advance_previous then
      AdvanceBanks();
    end;
    advance_previous := false;
  end;
  if hold = HOLD_D0 then
    hold := HOLD_D1;
  end;
end;

rule "freeze"
  hold != HOLD_D1
==>
begin
  Freeze();
  if DIRECT_ACCESSES & hold = HOLD_LOW & SlotPending() then
    hold := HOLD_D0;
    new_command := false;
  end;
end;

-- the controller that starts only when the egress request is low as well
-- can miss a freeze that the traffic manager ends at once
rule "freeze with the egress request high"
  DIRECT_ACCESSES & !START_WHEN_FROZEN & hold = HOLD_LOW
==>
begin
  if SlotPending() then
    caught := true;
  end;
  Freeze();
end;

rule "memory command in a frozen cycle"
  DIRECT_ACCESSES & hold = HOLD_LOW & config_wait = 0
==>
begin
  Freeze();
  hold := HOLD_D0;
  new_command := true;
end;

function NewMessage(kind: kind_t; b: bank_t): message_t;
var
  message: message_t;
begin
  undefine message;
  message.kind := kind;
  message.bank := b;
  return message;
end;

-- direct write at the bank: the requests that the bank has not applied yet
-- follow it

procedure Rebase(var register: register_t; b: bank_t; var state: bucket_state_t);
var
  conform: boolean;
begin
  if register.valid then
    if register.message.bank = b then
      if register.message.kind = CONFIG_READ then
        register.message.expect_state := state;
      end;
      Apply(state, register.message, conform);
      if register.message.kind = UPDATE then
        register.message.expect_conform := conform;
      end;
    end;
  end;
end;

procedure Renumber(var register: register_t; b: bank_t);
begin
  if register.valid then
    if register.message.bank = b then
      register.message.sequence := (register.message.sequence + SEQUENCE_WRAP - 1) % SEQUENCE_WRAP;
    end;
  end;
end;

-- the slot's request leaves the order, and the younger ones move up
procedure Withdraw(var register: register_t; depth: 1..3);
var
  b: bank_t;
begin
  if Caught(register) & CANCEL_CAUGHT_SLOT then
    b := register.message.bank;
    Vacate(register);
    issued[b] := (issued[b] + SEQUENCE_WRAP - 1) % SEQUENCE_WRAP;
    if depth = 3 then
      for l: lane_t do
        Renumber(lane_station[l], b);
      end;
    end;
    if depth >= 2 then
      Renumber(lane_extra, b);
      for l: lane_t do
        Renumber(lane_request[l], b);
      end;
    end;
  end;
end;

procedure Cancel();
begin
  for b: bank_t do
    Withdraw(bank_input[b], 3);
  end;
  Withdraw(config_station, 2);
  Withdraw(config_request, 1);
  for o: ahead_t do
    if Caught(timeline[o].config) & CANCEL_CAUGHT_SLOT then
      Vacate(timeline[o].config);
    end;
  end;
  config_read := false;
  caught := false;
end;

procedure DirectWrite(b: bank_t; time: time_t; tokens: token_t);
var
  state: bucket_state_t;
begin
  bucket[b].time := time;
  bucket[b].tokens := tokens;
  state := bucket[b];
  Rebase(bank_input[b], b, state);
  Rebase(config_station, b, state);
  for l: lane_t do
    Rebase(lane_station[l], b, state);
  end;
  Rebase(lane_extra, b, state);
  Rebase(config_request, b, state);
  for l: lane_t do
    Rebase(lane_request[l], b, state);
  end;
  reference[b] := state;
end;

function SlotCommand(kind: kind_t; b: bank_t; time: time_t; tokens: token_t): boolean;
begin
  return exists o: ahead_t do Matches(timeline[o].config, kind, b, time, tokens) end
    | Matches(config_request, kind, b, time, tokens)
    | Matches(config_station, kind, b, time, tokens)
    | exists c: bank_t do Matches(bank_input[c], kind, b, time, tokens) end;
end;

-- d1: every partition frozen, so the caught slot is cancelled and its
-- command made at the bank
ruleset b: bank_t; time: time_t; tokens: token_t do
  rule "direct write"
    DIRECT_ACCESSES & hold = HOLD_D1
    & (new_command | SlotCommand(CONFIG_WRITE, b, time, tokens))
  ==>
  var
    message: message_t;
  begin
    Cancel();
    if DIRECT_BYPASSES_PLANE then
      DirectWrite(b, time, tokens);
    else
      message := NewMessage(CONFIG_WRITE, b);
      message.time := time;
      message.tokens := tokens;
      Issue(message);
    end;
    hold := HOLD_LOW;
    Freeze();
  end;
end;

ruleset b: bank_t do
  rule "direct read"
    DIRECT_ACCESSES & hold = HOLD_D1
    & (new_command | SlotCommand(CONFIG_READ, b, 0, 0))
  ==>
  begin
    Cancel();
    hold := HOLD_LOW;
    Freeze();
  end;
end;

rule "slot access done at d1"
  DIRECT_ACCESSES & hold = HOLD_D1 & !new_command & !SlotPending()
==>
begin
  hold := HOLD_LOW;
  Freeze();
end;

procedure Schedule(offset: offset_t; message: message_t);
begin
  if message.kind != UPDATE then
    config_wait := offset + RETURN_DELAY;
    config_read := message.kind = CONFIG_READ;
  end;
  if offset = 0 then
    Issue(message);
  elsif message.kind = UPDATE then
    Load(timeline[offset].lane, message);
  else
    Load(timeline[offset].config, message);
  end;
end;

function ConfigOffset(): offset_t;
begin
  if CONFIG_AT_POLICER_OFFSET then
    return POLICER_OFFSET;
  end;
  return CONTEXT_OFFSET;
end;

startstate
begin
  phase := 0;
  next_lane := 0;
  advance_previous := true;
  for o: ahead_t do
    Vacate(timeline[o].lane);
    Vacate(timeline[o].config);
  end;
  for l: lane_t do
    Vacate(lane_request[l]);
    Vacate(lane_station[l]);
    for a: age_t do
      undefine lane_expect[l][a];
      lane_expect[l][a].valid := false;
    end;
  end;
  Vacate(lane_extra);
  Vacate(config_request);
  Vacate(config_station);
  for b: bank_t do
    Vacate(bank_input[b]);
    Vacate(bank_output[b]);
    bucket[b].time := 0;
    bucket[b].tokens := 0;
    reference[b] := bucket[b];
    applied[b] := 0;
    issued[b] := 0;
  end;
  config_wait := 0;
  config_read := false;
  hold := HOLD_LOW;
  new_command := false;
  caught := false;
end;

-- the dispatcher chooses the job of a slot in its first cycle

-- the hold clears every stage of the advance tree, so the partitions can
-- still advance in d0 but not from d1
function Advancing(): boolean;
begin
  return hold != HOLD_D1 | !HOLD_CLEARS_TREE;
end;

function ConfigSlot(): boolean;
begin
  return config_wait = 0 & hold = HOLD_LOW;
end;

rule "idle slot or second cycle"
  Advancing()
==>
begin
  Advance();
end;

rule "packet without rate-limit words"
  phase = 0 & Advancing()
==>
begin
  Advance();
  next_lane := (next_lane + 1) % LANES;
end;

ruleset time: time_t do
  ruleset outer: bank_t; inner: bank_t do
    rule "packet with both rate-limit words"
      phase = 0 & Advancing()
    ==>
    var
      message: message_t;
    begin
      Advance();
      message := NewMessage(UPDATE, outer);
      message.lane := next_lane;
      message.context := OUTER;
      message.time := time;
      Schedule(POLICER_OFFSET, message);
      message := NewMessage(UPDATE, inner);
      message.lane := next_lane;
      message.context := INNER;
      message.time := time;
      Schedule(POLICER_OFFSET+1, message);
      next_lane := (next_lane + 1) % LANES;
    end;
  end;

  ruleset b: bank_t; context: context_t do
    rule "packet with one rate-limit word"
      phase = 0 & Advancing()
    ==>
    var
      message: message_t;
    begin
      Advance();
      message := NewMessage(UPDATE, b);
      message.lane := next_lane;
      message.context := context;
      message.time := time;
      if context = OUTER then
        Schedule(POLICER_OFFSET, message);
      else
        Schedule(POLICER_OFFSET+1, message);
      end;
      next_lane := (next_lane + 1) % LANES;
    end;
  end;

  ruleset b: bank_t; tokens: token_t do
    rule "configuration write"
      phase = 0 & ConfigSlot() & Advancing()
    ==>
    var
      message: message_t;
    begin
      Advance();
      message := NewMessage(CONFIG_WRITE, b);
      message.time := time;
      message.tokens := tokens;
      Schedule(ConfigOffset(), message);
    end;
  end;
end;

ruleset b: bank_t do
  rule "configuration read"
    phase = 0 & ConfigSlot() & Advancing()
  ==>
  begin
    Advance();
    Schedule(ConfigOffset(), NewMessage(CONFIG_READ, b));
  end;
end;

invariant "at most one request on the policer plane"
  (lane_station[0].valid ? 1 : 0) + (lane_station[1].valid ? 1 : 0)
  + (config_station.valid ? 1 : 0) <= 1;

-- reached at least once, or the run fails

function Update(register: register_t): boolean;
begin
  return register.valid & register.message.kind = UPDATE;
end;

cover "two lanes update one bucket back to back"
  exists b: bank_t do exists l: lane_t do
    Update(bank_input[b]) & Update(lane_station[l])
    & lane_station[l].message.bank = b & bank_input[b].message.lane != l
  end end;

cover "configuration access right behind an update of its bucket"
  exists b: bank_t do
    Update(bank_input[b]) & config_station.valid & config_station.message.bank = b
  end;

cover "verdicts for both lanes back to back"
  exists b: bank_t do exists c: bank_t do
    Update(bank_output[b]) & Update(bank_input[c])
    & bank_output[b].message.lane != bank_input[c].message.lane
  end end;

cover "configuration read in flight"
  exists b: bank_t do
    bank_output[b].valid & bank_output[b].message.kind = CONFIG_READ
  end;

cover "caught slot cancelled at d1"
  !DIRECT_ACCESSES | (hold = HOLD_D1 & !new_command & SlotPending());

cover "slot access done in d0"
  !DIRECT_ACCESSES | (hold = HOLD_D1 & !new_command & !SlotPending());

cover "new command at d1 with an update of each bank in flight"
  !DIRECT_ACCESSES | (hold = HOLD_D1 & new_command
    & forall b: bank_t do exists l: lane_t do
        Update(lane_station[l]) & lane_station[l].message.bank = b | Update(bank_input[b])
      end end);

