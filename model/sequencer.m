-- Sequencer, state bank and state register pool

const
  GROUPS : 5;
  REGISTERS : 4;
  VISITS : 2;
  SYMBOL_LENGTH : 9;
  RUN_LENGTH : 13;
  CREDIT : 4;
  QUEUE_DEPTH : 4;
  MAX_VERSION : 7;
  ACCESS_LIMIT : 9;

  -- Each fault is a deliberately broken rule. run_murphi.sh sets one of them
  -- with --fault to show that the checks catch it.
  FAULT_REFILL_BUSY : false;
  FAULT_REINIT_EARLY : false;
  FAULT_PREDICT_ONLY : false;
  FAULT_FLUSH_FILLING : false;

type
  group_t : 0..GROUPS - 1;
  group_or_none : 0..GROUPS;
  register_t : 0..REGISTERS - 1;
  register_or_none : 0..REGISTERS;
  version_t : 0..MAX_VERSION;
  sequence_t : 0..15;
  position_t : 0..SYMBOL_LENGTH - 1;

  word_t : record
    group : group_t;
    version : version_t;
  end;

  carrier_t : record
    group : group_t;
    out_of_range : boolean;
    first : boolean;
    number : sequence_t;
  end;

  tag_state_t : enum { EMPTY, FILLING, RESIDENT, WRITING };

  tag_t : record
    state : tag_state_t;
    group : group_t;
    dirty : boolean;
  end;

  pool_entry_t : record
    busy : boolean;
    data : word_t;
  end;

  request_kind_t : enum { FETCH, WRITE };

  request_t : record
    kind : request_kind_t;
    group : group_t;
    register : register_t;
    data : word_t;
  end;

  load_t : record
    register : register_t;
    data : word_t;
  end;

  flight_t : record
    carrier : carrier_t;
    register : register_t;
    age : 0..1;
  end;

  phase_t : enum { WAIT_CONFIG, INIT, RUN };
  stage_t : enum { BODY, BOUNDARY, DECIDE };

var
  -- core
  phase : phase_t;
  init_next : 0..GROUPS;
  pending_set : boolean;
  pending_reinit : boolean;
  base_group : group_t;
  stage : stage_t;

  input : array [0..1] of carrier_t;
  input_count : 0..2;

  tags : array [register_t] of tag_t;
  pool : array [register_t] of pool_entry_t;

  queue : array [0..QUEUE_DEPTH - 1] of request_t;
  queue_count : 0..QUEUE_DEPTH;
  loads : array [0..QUEUE_DEPTH - 1] of load_t;
  load_count : 0..QUEUE_DEPTH;
  memory : array [group_t] of word_t;

  flight : array [0..1] of flight_t;
  flight_count : 0..2;

  fifo : array [0..CREDIT - 1] of sequence_t;
  fifo_count : 0..CREDIT;

  -- source, sink and ring
  offered : 0..RUN_LENGTH;
  position : position_t;
  next_number : sequence_t;
  expected_number : sequence_t;
  odd_used : boolean;
  reset_used : boolean;
  commit_used : boolean;

  -- checks
  updates : array [group_t] of version_t;
  sustained : boolean;
  started : boolean;
  accesses : 0..ACCESS_LIMIT;

-- Group sequence and prediction

function symbol_group(p : position_t) : group_t;
var pair : 0..GROUPS;
begin
  pair := p / (2 * VISITS);
  if 2 * pair = GROUPS - 1 then
    return GROUPS - 1;
  end;
  return 2 * pair + p % 2;
end;

-- The prediction window is four groups from the even group of the head
-- carrier's pair, wrapping after the last group.
function window_base() : group_t;
begin
  if input_count > 0 & !input[0].out_of_range then
    return input[0].group - input[0].group % 2;
  end;
  return base_group;
end;

function in_window(g : group_t) : boolean;
begin
  return (g + GROUPS - window_base()) % GROUPS < REGISTERS;
end;

function demanded(g : group_t) : boolean;
begin
  return exists i : 0..1 do
    i < input_count & !input[i].out_of_range & input[i].group = g
  end;
end;

function held(g : group_t) : boolean;
begin
  return exists r : register_t do
    tags[r].state != EMPTY & tags[r].group = g
  end;
end;

function next_fetch() : group_or_none;
begin
  for i : 0..1 do
    if !FAULT_PREDICT_ONLY & i < input_count & !input[i].out_of_range & !held(input[i].group) then
      return input[i].group;
    end;
  end;
  for k : 0..REGISTERS - 1 do
    if !held((window_base() + k) % GROUPS) then
      return (window_base() + k) % GROUPS;
    end;
  end;
  return GROUPS;
end;

function free_register() : register_or_none;
begin
  for r : register_t do
    if tags[r].state = EMPTY then
      return r;
    end;
  end;
  return REGISTERS;
end;

-- Register for the next fetch: a free one, else an idle one outside the
-- window (clean first), else for a waiting carrier any idle one (clean first).
function idle(r : register_t) : boolean;
begin
  return tags[r].state = RESIDENT & (!pool[r].busy | FAULT_REFILL_BUSY) & !demanded(tags[r].group);
end;

function victim() : register_or_none;
begin
  if next_fetch() = GROUPS | free_register() != REGISTERS then
    return REGISTERS;
  end;
  for dirty : boolean do
    for r : register_t do
      if idle(r) & !in_window(tags[r].group) & tags[r].dirty = dirty then
        return r;
      end;
    end;
  end;
  if demanded(next_fetch()) & !FAULT_PREDICT_ONLY then
    for dirty : boolean do
      for r : register_t do
        if idle(r) & tags[r].dirty = dirty then
          return r;
        end;
      end;
    end;
  end;
  return REGISTERS;
end;

function find_register(g : group_t) : register_or_none;
begin
  for r : register_t do
    if tags[r].state = RESIDENT & tags[r].group = g then
      return r;
    end;
  end;
  return REGISTERS;
end;

function may_issue(r : register_or_none) : boolean;
begin
  return r != REGISTERS & !pool[r].busy;
end;

-- Sequencer actions

function can_fetch() : boolean;
begin
  return stage = BODY & phase = RUN & next_fetch() != GROUPS & free_register() != REGISTERS
         & queue_count < QUEUE_DEPTH;
end;

function can_evict() : boolean;
begin
  return stage = BODY & phase = RUN & victim() != REGISTERS & queue_count < QUEUE_DEPTH;
end;

function can_init_write() : boolean;
begin
  return stage = BODY & phase = INIT & init_next < GROUPS & queue_count = 0;
end;

function can_init_done() : boolean;
begin
  return stage = BODY & phase = INIT & init_next = GROUPS;
end;

function can_invalidate() : boolean;
begin
  return stage = BODY & phase = RUN & input_count > 0 & input[0].first & pending_reinit
         & (flight_count = 0 | FAULT_REINIT_EARLY)
         & (!(exists r : register_t do tags[r].state = FILLING end) | FAULT_FLUSH_FILLING);
end;

function landing_due() : boolean;
begin
  return exists i : 0..1 do i < flight_count & flight[i].age = 1 end;
end;

function quiet() : boolean;
begin
  return stage = BODY & queue_count = 0 & load_count = 0 & !landing_due()
         & !can_fetch() & !can_evict() & !can_init_write() & !can_init_done()
         & !can_invalidate();
end;

-- Queues

procedure push_input(c : carrier_t);
begin
  input[input_count] := c;
  input_count := input_count + 1;
end;

procedure pop_input();
begin
  if !input[0].out_of_range then
    base_group := input[0].group - input[0].group % 2;
  end;
  if input_count = 2 then
    input[0] := input[1];
  else
    undefine input[0];
  end;
  undefine input[1];
  input_count := input_count - 1;
end;

procedure push_request(kind : request_kind_t; g : group_t; r : register_t);
begin
  assert queue_count < QUEUE_DEPTH "bank request queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].group := g;
  queue[queue_count].register := r;
  if kind = WRITE then
    queue[queue_count].data := pool[r].data;
  end;
  queue_count := queue_count + 1;
end;

procedure pop_request();
begin
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure pop_load();
begin
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < load_count then
      loads[i] := loads[i + 1];
    else
      undefine loads[i];
    end;
  end;
  undefine loads[QUEUE_DEPTH - 1];
  load_count := load_count - 1;
end;

procedure clear_register(r : register_t);
begin
  tags[r].state := EMPTY;
  undefine tags[r].group;
  undefine tags[r].dirty;
  if !pool[r].busy then
    undefine pool[r].data;
  end;
end;

procedure clear_core();
begin
  phase := WAIT_CONFIG;
  undefine init_next;
  pending_set := false;
  pending_reinit := false;
  base_group := 0;
  stage := BODY;
  undefine input;
  input_count := 0;
  for r : register_t do
    pool[r].busy := false;
    clear_register(r);
  end;
  undefine queue;
  queue_count := 0;
  undefine loads;
  load_count := 0;
  undefine flight;
  flight_count := 0;
  undefine fifo;
  fifo_count := 0;
end;

-- Start

startstate "power up"
begin
  clear_core();
  undefine memory;
  offered := 0;
  position := 0;
  next_number := 0;
  expected_number := 0;
  odd_used := false;
  reset_used := false;
  commit_used := false;
  undefine updates;
  sustained := true;
  started := false;
  accesses := 0;
end;

-- Configuration from the ring

rule "first set arrives"
  stage = BODY & phase = WAIT_CONFIG
==>
begin
  phase := INIT;
  init_next := 0;
  for g : group_t do
    updates[g] := 0;
  end;
end;

-- Initialisation

rule "write initial word"
  can_init_write()
==>
begin
  memory[init_next].group := init_next;
  memory[init_next].version := 0;
  init_next := init_next + 1;
end;

rule "initialisation done"
  can_init_done()
==>
begin
  phase := RUN;
  undefine init_next;
  accesses := 0;
end;

-- Write-backs already requested go ahead of the initial words, so only the
-- registers still filling have to be waited for.
rule "flush pool"
  can_invalidate()
==>
begin
  for r : register_t do
    if tags[r].state != WRITING then
      clear_register(r);
    end;
  end;
  for g : group_t do
    updates[g] := 0;
  end;
  pending_set := false;
  pending_reinit := false;
  base_group := 0;
  phase := INIT;
  init_next := 0;
end;

-- Source, sink and ring at the slot boundary

function offer_allowed() : boolean;
begin
  return phase = RUN & input_count < 2 & offered < RUN_LENGTH;
end;

procedure offer(g : group_t; out_of_range : boolean; first : boolean);
var c : carrier_t;
begin
  c.group := g;
  c.out_of_range := out_of_range;
  c.first := first;
  c.number := next_number;
  push_input(c);
  offered := offered + 1;
  next_number := (next_number + 1) % 16;
end;

procedure offer_in_sequence();
begin
  offer(symbol_group(position), false, position = 0);
  position := (position + 1) % SYMBOL_LENGTH;
end;

procedure take_outputs();
begin
  for i : 0..CREDIT - 1 do
    if i < fifo_count then
      assert fifo[i] = expected_number "carrier left out of arrival order";
      expected_number := (expected_number + 1) % 16;
    end;
  end;
  undefine fifo;
  fifo_count := 0;
end;

-- Source choice: 0 none, 1 one carrier, 2 fill the input stage, then one
-- carrier out of sequence (2 + 2g + first), then one index above 5616.
ruleset choice : 0..2 * GROUPS + 3; take : boolean do
  rule "slot traffic"
    stage = BOUNDARY & (choice < 3 | (!odd_used & offer_allowed()))
  ==>
  begin
    if choice = 1 & offer_allowed() then
      offer_in_sequence();
    elsif choice = 2 then
      while offer_allowed() do
        offer_in_sequence();
      end;
    elsif choice = 2 * GROUPS + 3 then
      offer(0, true, false);
      odd_used := true;
      sustained := false;
    elsif choice >= 3 then
      offer((choice - 3) / 2, false, (choice - 3) % 2 = 1);
      odd_used := true;
      sustained := false;
    end;
    if offer_allowed() then
      sustained := false;
    end;

    if take then
      take_outputs();
    elsif fifo_count > 0 then
      sustained := false;
    end;
    stage := DECIDE;
  end;
end;

rule "core reset"
  stage = BOUNDARY & !reset_used
==>
begin
  reset_used := true;
  clear_core();
  expected_number := next_number;
  sustained := false;
  stage := DECIDE;
end;

ruleset reinit : boolean do
  rule "commit"
    stage = BOUNDARY & !commit_used & phase != WAIT_CONFIG
  ==>
  begin
    commit_used := true;
    pending_set := true;
    pending_reinit := reinit;
    sustained := false;
    stage := DECIDE;
  end;
end;

-- Slot start, with at most one issue

rule "slot start"
  stage = DECIDE
==>
var r : register_or_none;
var issued : boolean;
begin
  stage := BODY;
  issued := false;

  if phase = RUN & input_count > 0 then
    if input[0].first & pending_reinit then
      issued := false;
    elsif input[0].first & pending_set & flight_count > 0 then
      issued := false;
    elsif flight_count + fifo_count < CREDIT then
      if input[0].first & pending_set then
        pending_set := false;
      end;

      if input[0].out_of_range then
        flight[flight_count].carrier := input[0];
        undefine flight[flight_count].register;
        flight[flight_count].age := 0;
        flight_count := flight_count + 1;
        pop_input();
        issued := true;
      else
        r := find_register(input[0].group);
        if may_issue(r) then
          assert pool[r].data.group = input[0].group "carrier read another group";
          assert pool[r].data.version = updates[input[0].group] "carrier missed an update";
          assert updates[input[0].group] < MAX_VERSION "version range";
          updates[input[0].group] := updates[input[0].group] + 1;
          pool[r].busy := true;
          tags[r].dirty := true;
          flight[flight_count].carrier := input[0];
          flight[flight_count].register := r;
          flight[flight_count].age := 0;
          flight_count := flight_count + 1;
          pop_input();
          issued := true;
        end;
      end;
    end;
  end;

  if issued then
    started := true;
  elsif sustained & started & phase = RUN & input_count > 0 then
    error "slot lost in sustained traffic";
  end;
end;

-- Pool management

rule "request fetch"
  can_fetch()
==>
var g : group_t;
var r : register_t;
begin
  g := next_fetch();
  r := free_register();
  tags[r].state := FILLING;
  tags[r].group := g;
  tags[r].dirty := false;
  push_request(FETCH, g, r);
end;

rule "evict"
  can_evict()
==>
var r : register_t;
begin
  r := victim();
  if tags[r].dirty then
    tags[r].state := WRITING;
    push_request(WRITE, tags[r].group, r);
  else
    clear_register(r);
  end;
end;

-- State bank

rule "bank access"
  stage = BODY & queue_count > 0
==>
var request : request_t;
begin
  request := queue[0];
  pop_request();
  assert accesses < ACCESS_LIMIT "too many bank accesses in one slot";
  accesses := accesses + 1;
  if request.kind = WRITE then
    memory[request.group] := request.data;
    if tags[request.register].state != WRITING | tags[request.register].group != request.group then
      error "write-back done for a register that was not writing";
    end;
    clear_register(request.register);
  else
    if isundefined(memory[request.group].version) then
      error "fetch of a word that was never written";
    end;
    loads[load_count].register := request.register;
    loads[load_count].data := memory[request.group];
    load_count := load_count + 1;
  end;
end;

rule "load register"
  stage = BODY & load_count > 0
==>
var r : register_t;
begin
  r := loads[0].register;
  if tags[r].state != FILLING then
    error "load into a register that was not filling";
  end;
  if pool[r].busy then
    error "load into a busy register";
  end;
  assert loads[0].data.group = tags[r].group "fetch returned another group";
  assert loads[0].data.version = updates[tags[r].group] "fetch missed the last write-back";
  pool[r].data := loads[0].data;
  tags[r].state := RESIDENT;
  pop_load();
end;

-- Engine

rule "update lands"
  stage = BODY & flight_count > 0 & flight[0].age = 1
==>
var r : register_t;
begin
  if !flight[0].carrier.out_of_range then
    r := flight[0].register;
    if !pool[r].busy then
      error "update for a register that was not busy";
    end;
    assert pool[r].data.group = flight[0].carrier.group "update landed on another group";
    pool[r].data.version := pool[r].data.version + 1;
    pool[r].busy := false;
  end;
  assert fifo_count < CREDIT "output buffer overflow";
  fifo[fifo_count] := flight[0].carrier.number;
  fifo_count := fifo_count + 1;
  if flight_count = 2 then
    flight[0] := flight[1];
  else
    undefine flight[0];
  end;
  undefine flight[1];
  flight_count := flight_count - 1;
end;

-- Slot boundary

rule "slot boundary"
  quiet()
==>
begin
  for i : 0..1 do
    if i < flight_count then
      flight[i].age := 1;
    end;
  end;
  accesses := 0;
  stage := BOUNDARY;
end;

-- Properties

invariant "a group is held by one register at most"
  forall r : register_t do forall s : register_t do
    (r != s & tags[r].state != EMPTY & tags[s].state != EMPTY) -> tags[r].group != tags[s].group
  end end;

invariant "a busy register is resident"
  forall r : register_t do
    pool[r].busy -> tags[r].state = RESIDENT
  end;

invariant "a resident register holds its own group"
  forall r : register_t do
    tags[r].state = RESIDENT -> pool[r].data.group = tags[r].group
  end;

invariant "memory is never written with another group"
  forall g : group_t do
    !isundefined(memory[g].group) -> memory[g].group = g
  end;

liveness "every carrier leaves"
  offered = RUN_LENGTH & input_count = 0 & flight_count = 0 & fifo_count = 0;
