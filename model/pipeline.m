-- Engine state pipeline, cycle by cycle

const
  GROUPS : 5;
  REGISTERS : 4;
  VISITS : 2;
  SYMBOL_LENGTH : 9;
  SLOT_CYCLES : 14;
  LAST_WRITE : 27;
  WRITE_STEPS : 5;
  VERSIONS : 2;
  ODD_CARRIERS : 1;

  -- Each fault is a deliberately broken rule. run_murphi.sh sets one of them
  -- with --fault to show that the checks catch it.
  FAULT_REFILL_BUSY : false;
  FAULT_BUSY_EARLY : false;
  FAULT_BUSY_LATE : false;
  FAULT_NO_SHADOW : false;
  FAULT_STALE_CHOICE : false;

type
  group_t : 0..GROUPS - 1;
  group_or_none : 0..GROUPS;
  register_t : 0..REGISTERS - 1;
  register_or_none : 0..REGISTERS;
  version_t : 0..VERSIONS - 1;
  progress_t : 0..WRITE_STEPS - 1;
  age_t : 0..LAST_WRITE;
  position_t : 0..SYMBOL_LENGTH - 1;
  field_t : enum { U01, U02, U03, U12, U13, U23, D0, D1, D2, D3 };

  -- A state register holds one group at one version. progress counts the
  -- write steps of the update in flight that have landed.
  state_t : record
    group : group_t;
    version : version_t;
    progress : progress_t;
  end;

  word_t : record
    group : group_t;
    version : version_t;
  end;

  entry_t : record
    valid : boolean;
    out_of_range : boolean;
    group : group_t;
  end;

  flight_t : record
    valid : boolean;
    out_of_range : boolean;
    register : register_t;
    group : group_t;
    base : version_t;
    age : age_t;
  end;

  request_t : record
    valid : boolean;
    write : boolean;
    init : boolean;
    address : group_t;
    register : register_t;
  end;

  read_stage_t : record
    valid : boolean;
    register : register_t;
    data : word_t;
  end;

  plan_t : record
    valid : boolean;
    write_back : boolean;
    victim : register_t;
    group : group_t;
    address : group_t;
  end;

  mode_t : enum { INIT, RUN };

var
  -- sequencer
  mode : mode_t;
  init_address : group_t;
  slot_count : 0..SLOT_CYCLES - 1;
  head : entry_t;
  next : entry_t;
  base_group : group_t;
  tag_group : array [register_t] of group_t;
  tag_valid : array [register_t] of boolean;
  tag_filling : array [register_t] of boolean;
  tag_dirty : array [register_t] of boolean;
  shadow : array [0..2] of register_or_none;
  issue : flight_t;
  listed_head : group_or_none;
  listed_next : group_or_none;
  listed_base : group_t;
  plan : plan_t;
  written_age : 0..3;
  written_group : group_t;

  -- state bank
  request : request_t;
  ram : request_t;
  write_data : state_t;
  sent : read_stage_t;
  back : read_stage_t;
  load : read_stage_t;
  memory : array [group_t] of word_t;

  -- engine
  busy_count : array [register_t] of age_t;
  flights : array [0..1] of flight_t;
  registers : array [register_t] of state_t;

  -- source and checks
  position : position_t;
  reset_used : boolean;
  odd_left : 0..ODD_CARRIERS;
  nominal : boolean;
  started : boolean;
  updates : array [group_t] of version_t;

-- Slot table

-- Offset of each field's state write and of its reads, from the slot table
-- of the engine page. A read in the cycle of the field's own write sees the
-- old value.
function write_offset(f : field_t) : age_t;
begin
  switch f
    case U01: return 24;
    case U02: return 25;
    case U03: return 27;
    case U12: return 25;
    case U13: return 26;
    case U23: return 26;
    case D0: return 21;
    case D1: return 27;
    case D2: return 26;
    case D3: return 27;
  end;
end;

function read_at(f : field_t; age : age_t) : boolean;
begin
  switch f
    case U01: return age = 0 | age = 1 | age = 12 | age = 24;
    case U02: return age = 1 | age = 3 | age = 13 | age = 25;
    case U03: return age = 0 | age = 2 | age = 27;
    case U12: return age = 1 | age = 3 | age = 12 | age = 25;
    case U13: return age = 0 | age = 1 | age = 26;
    case U23: return age = 0 | age = 2 | age = 26;
    case D0: return age = 2 | age = 3 | age = 19;
    case D1: return age = 6 | age = 7 | age = 25;
    case D2: return age = 7 | age = 10 | age = 24;
    case D3: return age = 6 | age = 8 | age = 25;
  end;
end;

-- Fields land in write steps, one for each offset that has a write. The
-- step of an offset counts the offsets with writes up to it.
function derived_write_step(age : age_t) : 0..WRITE_STEPS;
var step : 0..WRITE_STEPS;
begin
  if !(exists f : field_t do write_offset(f) = age end) then
    return 0;
  end;
  step := 0;
  for a : age_t do
    if a <= age & (exists f : field_t do write_offset(f) = a end) then
      step := step + 1;
    end;
  end;
  return step;
end;

-- Earliest write step among the fields read at an offset (0 for none)
function derived_read_limit(age : age_t) : 0..WRITE_STEPS;
var limit : 0..WRITE_STEPS;
begin
  limit := 0;
  for f : field_t do
    if read_at(f, age) then
      if limit = 0 | derived_write_step(write_offset(f)) < limit then
        limit := derived_write_step(write_offset(f));
      end;
    end;
  end;
  return limit;
end;

-- Both again as tables, because the search calls them in every state. The
-- start state checks them against the field offsets above.
function write_step(age : age_t) : 0..WRITE_STEPS;
begin
  switch age
    case 21: return 1;
    case 24: return 2;
    case 25: return 3;
    case 26: return 4;
    case 27: return 5;
  else
    return 0;
  end;
end;

function read_limit(age : age_t) : 0..WRITE_STEPS;
begin
  switch age
    case 0, 1, 12, 24: return 2;
    case 2, 3, 19: return 1;
    case 6, 8, 27: return 5;
    case 7, 10, 26: return 4;
    case 13, 25: return 3;
  else
    return 0;
  end;
end;

-- Group sequence

function symbol_group(p : position_t) : group_t;
var pair : 0..GROUPS;
begin
  pair := p / (2 * VISITS);
  if 2 * pair = GROUPS - 1 then
    return GROUPS - 1;
  end;
  return 2 * pair + p % 2;
end;

-- Sequencer signals

function slot_busy(r : register_t) : boolean;
begin
  if FAULT_BUSY_EARLY then
    return busy_count[r] > 3;
  elsif FAULT_BUSY_LATE then
    return busy_count[r] > 0;
  end;
  return busy_count[r] > 1;
end;

function busy(r : register_t) : boolean;
begin
  if FAULT_REFILL_BUSY then
    return false;
  end;
  if FAULT_NO_SHADOW then
    return slot_busy(r);
  end;
  return slot_busy(r) | shadow[0] = r | shadow[1] = r | shadow[2] = r;
end;

function held(g : group_t) : boolean;
begin
  return exists r : register_t do
    (tag_valid[r] | tag_filling[r]) & tag_group[r] = g
  end;
end;

function window_base() : group_t;
begin
  if head.valid & !head.out_of_range then
    return head.group - head.group % 2;
  end;
  return base_group;
end;

-- The fetch choice works from the list of groups registered in the
-- previous cycle and from the current tags.
function in_window(g : group_t) : boolean;
begin
  return (g + GROUPS - listed_base) % GROUPS < REGISTERS;
end;

function demanded(g : group_t) : boolean;
begin
  return listed_head = g | listed_next = g;
end;

function listed(e : entry_t) : group_or_none;
begin
  if e.valid & !e.out_of_range then
    return e.group;
  end;
  return GROUPS;
end;

function head_register() : register_or_none;
begin
  if !head.valid | head.out_of_range then
    return REGISTERS;
  end;
  for r : register_t do
    if tag_valid[r] & tag_group[r] = head.group then
      return r;
    end;
  end;
  return REGISTERS;
end;

function head_ready() : boolean;
var r : register_or_none;
begin
  if head.out_of_range then
    return true;
  end;
  r := head_register();
  return r != REGISTERS & !busy(r);
end;

function fetch_group() : group_or_none;
begin
  if listed_head != GROUPS then
    if !held(listed_head) then
      return listed_head;
    end;
  end;
  if listed_next != GROUPS then
    if !held(listed_next) then
      return listed_next;
    end;
  end;
  for k : 0..REGISTERS - 1 do
    if !held((listed_base + k) % GROUPS) then
      return (listed_base + k) % GROUPS;
    end;
  end;
  return GROUPS;
end;

function idle(r : register_t) : boolean;
begin
  return tag_valid[r] & !busy(r) & !demanded(tag_group[r]);
end;

-- A registered choice is carried out only if its register is still free, or
-- idle for the carriers waiting now, because a carrier that reached the head
-- in the cycle of the choice can issue on that register in the same cycle.
function still_free(r : register_t) : boolean;
begin
  if FAULT_STALE_CHOICE | (!tag_valid[r] & !tag_filling[r]) then
    return true;
  end;
  return tag_valid[r] & !busy(r) & listed(head) != tag_group[r] & listed(next) != tag_group[r];
end;

-- Register for the next fetch: a free one, else an idle one outside the
-- window (clean first), else for a waiting carrier any idle one (clean first).
function victim() : register_or_none;
var g : group_or_none;
begin
  g := fetch_group();
  if g = GROUPS then
    return REGISTERS;
  end;
  for r : register_t do
    if !tag_valid[r] & !tag_filling[r] then
      return r;
    end;
  end;
  for dirty : boolean do
    for r : register_t do
      if idle(r) & !in_window(tag_group[r]) & tag_dirty[r] = dirty then
        return r;
      end;
    end;
  end;
  if g = listed_head | g = listed_next then
    for dirty : boolean do
      for r : register_t do
        if idle(r) & tag_dirty[r] = dirty then
          return r;
        end;
      end;
    end;
  end;
  return REGISTERS;
end;

-- Engine checks

procedure check_read(f : flight_t);
var limit : 0..WRITE_STEPS;
begin
  limit := read_limit(f.age);
  if limit != 0 then
    assert registers[f.register].group = f.group "carrier read another group";
    assert registers[f.register].version = f.base & registers[f.register].progress < limit
      "carrier read a group whose update is pending";
  end;
end;

procedure apply_write(f : flight_t);
var step : 0..WRITE_STEPS;
begin
  step := write_step(f.age);
  if step != 0 then
    assert registers[f.register].group = f.group "update written into another group";
    assert registers[f.register].version = f.base & registers[f.register].progress = step - 1
      "update written over a changed state";
    if step = WRITE_STEPS then
      registers[f.register].version := (f.base + 1) % VERSIONS;
      registers[f.register].progress := 0;
    else
      registers[f.register].progress := step;
    end;
  end;
end;

-- Pipeline registers

procedure move_request(var target : request_t; source : request_t);
begin
  if source.valid then
    target := source;
  else
    undefine target;
    target.valid := false;
  end;
end;

procedure move_stage(var target : read_stage_t; source : read_stage_t);
begin
  if source.valid then
    target := source;
  else
    undefine target;
    target.valid := false;
  end;
end;

procedure move_entry(var target : entry_t; source : entry_t);
begin
  if source.valid then
    target := source;
  else
    undefine target;
    target.valid := false;
  end;
end;

-- Reset

procedure clear_core();
begin
  mode := INIT;
  init_address := 0;
  slot_count := 0;
  undefine head;
  head.valid := false;
  undefine next;
  next.valid := false;
  base_group := 0;
  for r : register_t do
    undefine tag_group[r];
    tag_valid[r] := false;
    tag_filling[r] := false;
    tag_dirty[r] := false;
    busy_count[r] := 0;
    undefine registers[r];
  end;
  for i : 0..2 do
    shadow[i] := REGISTERS;
  end;
  listed_head := GROUPS;
  listed_next := GROUPS;
  listed_base := 0;
  undefine plan;
  plan.valid := false;
  written_age := 0;
  undefine written_group;
  undefine issue;
  issue.valid := false;
  undefine request;
  request.valid := false;
  undefine ram;
  ram.valid := false;
  undefine write_data;
  undefine sent;
  sent.valid := false;
  undefine back;
  back.valid := false;
  undefine load;
  load.valid := false;
  undefine flights;
  flights[0].valid := false;
  flights[1].valid := false;
  for g : group_t do
    updates[g] := 0;
  end;
end;

startstate "power up"
begin
  for a : age_t do
    assert write_step(a) = derived_write_step(a) "write step table does not match the field offsets";
    assert read_limit(a) = derived_read_limit(a) "read table does not match the field offsets";
  end;
  clear_core();
  undefine memory;
  position := 0;
  reset_used := false;
  odd_left := ODD_CARRIERS;
  nominal := true;
  started := false;
end;

rule "core reset"
  !reset_used
==>
begin
  clear_core();
  reset_used := true;
  nominal := false;
end;

-- The source offers in the first cycle of a slot, or so late that the
-- carrier reaches the head in the cycle of the issue decision.
function offer_cycle() : boolean;
begin
  return mode = RUN & !next.valid & (slot_count = 0 | slot_count = SLOT_CYCLES - 2);
end;

-- One clock cycle. choice selects what the source offers in this cycle:
-- 0 nothing, 1 the next carrier in sequence, 2 an index above 5616,
-- 3 + g a carrier of group g out of sequence.
ruleset choice : 0..GROUPS + 2 do
  rule "clock"
    choice = 0 | (offer_cycle() & (choice = 1 | odd_left > 0))
  ==>
  var boundary : boolean;
  var issue_now : boolean;
  var head_slot : register_or_none;
  var fetch : group_or_none;
  var chosen : register_or_none;
  var write_back_now : boolean;
  var fetch_now : boolean;
  var offer : entry_t;
  var flight : flight_t;
  var word : word_t;
  var store : state_t;
  var offering : boolean;
  var choice_made : plan_t;
  var next_head : group_or_none;
  var next_next : group_or_none;
  var next_base : group_t;
  begin
    offering := offer_cycle();

    -- decide the issue at the end of the slot
    boundary := slot_count = SLOT_CYCLES - 1;
    issue_now := mode = RUN & boundary & head.valid & head_ready();
    head_slot := head_register();
    if nominal & started & mode = RUN & boundary & head.valid & !issue_now then
      error "slot lost in sustained traffic";
    end;

    -- carry out the choice of the last cycle, or make a new one
    write_back_now := false;
    fetch_now := false;
    if mode = RUN & plan.valid then
      if still_free(plan.victim) then
        write_back_now := plan.write_back;
        fetch_now := !plan.write_back & !(written_age != 0 & written_group = plan.group);
      end;
    end;
    fetch := fetch_group();
    chosen := victim();
    undefine choice_made;
    choice_made.valid := mode = RUN & fetch != GROUPS & chosen != REGISTERS
                         & !write_back_now & !fetch_now;
    if choice_made.valid then
      choice_made.write_back := tag_valid[chosen] & tag_dirty[chosen];
      choice_made.victim := chosen;
      choice_made.group := fetch;
      if choice_made.write_back then
        choice_made.address := tag_group[chosen];
      else
        choice_made.address := fetch;
      end;
    end;
    next_head := listed(head);
    next_next := listed(next);
    next_base := window_base();

    -- write data is taken from the register one cycle after the request,
    -- before this cycle's state writes land
    if request.valid & request.write & !request.init then
      store := registers[request.register];
    end;

    -- engine reads and writes of the state registers
    if issue.valid & !issue.out_of_range then
      check_read(issue);
    end;
    for i : 0..1 do
      if flights[i].valid & !flights[i].out_of_range then
        check_read(flights[i]);
      end;
    end;
    for i : 0..1 do
      if flights[i].valid & !flights[i].out_of_range then
        apply_write(flights[i]);
      end;
    end;

    -- load a fetched word
    if load.valid then
      if exists i : 0..1 do
           flights[i].valid & !flights[i].out_of_range & flights[i].register = load.register
         end then
        error "load into a register with an update in flight";
      end;
      assert tag_filling[load.register] "load into a register that was not filling";
      assert load.data.group = tag_group[load.register] "fetch returned another group";
      assert load.data.version = updates[load.data.group] "fetch missed the last write-back";
      registers[load.register].group := load.data.group;
      registers[load.register].version := load.data.version;
      registers[load.register].progress := 0;
      tag_valid[load.register] := true;
      tag_filling[load.register] := false;
    end;

    -- state bank: RAM access, then the read pipeline
    move_stage(load, back);
    move_stage(back, sent);
    if ram.valid & !ram.write then
      word := memory[ram.address];
      if isundefined(word.version) then
        error "fetch of a word that was never written";
      end;
      sent.valid := true;
      sent.register := ram.register;
      sent.data := word;
    else
      undefine sent;
      sent.valid := false;
    end;
    if ram.valid & ram.write then
      memory[ram.address].group := write_data.group;
      memory[ram.address].version := write_data.version;
      undefine write_data;
    end;

    -- capture the write data one cycle after the request
    if request.valid & request.write then
      if request.init then
        write_data.group := request.address;
        write_data.version := 0;
        write_data.progress := 0;
      else
        write_data := store;
        assert write_data.group = request.address "write-back of another group";
        assert write_data.progress = 0 & write_data.version = updates[request.address]
          "update lost at write-back";
      end;
    end;
    move_request(ram, request);

    -- new request
    undefine request;
    request.valid := false;
    if mode = INIT then
      request.valid := true;
      request.write := true;
      request.init := true;
      request.address := init_address;
      request.register := 0;
      if init_address = GROUPS - 1 then
        mode := RUN;
      else
        init_address := init_address + 1;
      end;
    elsif write_back_now then
      request.valid := true;
      request.write := true;
      request.init := false;
      request.address := plan.address;
      request.register := plan.victim;
      tag_valid[plan.victim] := false;
      tag_dirty[plan.victim] := false;
      undefine tag_group[plan.victim];
    elsif fetch_now then
      request.valid := true;
      request.write := false;
      request.init := false;
      request.address := plan.group;
      request.register := plan.victim;
      tag_valid[plan.victim] := false;
      tag_filling[plan.victim] := true;
      tag_dirty[plan.victim] := false;
      tag_group[plan.victim] := plan.group;
    end;

    -- hold back a fetch of a group until its write-back has reached the RAM
    if write_back_now then
      written_age := 3;
      written_group := plan.address;
    elsif written_age != 0 then
      written_age := written_age - 1;
      if written_age = 0 then
        undefine written_group;
      end;
    end;

    -- register the choice and the list
    plan := choice_made;
    listed_head := next_head;
    listed_next := next_next;
    listed_base := next_base;

    -- age the carriers in flight and take the one issued last cycle
    for i : 0..1 do
      if flights[i].valid then
        if flights[i].age = LAST_WRITE then
          undefine flights[i];
          flights[i].valid := false;
        else
          flights[i].age := flights[i].age + 1;
        end;
      end;
    end;
    for r : register_t do
      if busy_count[r] != 0 then
        busy_count[r] := busy_count[r] - 1;
      end;
    end;
    if issue.valid then
      flight := issue;
      flight.age := 1;
      assert !(flights[0].valid & flights[1].valid) "more than two carriers in flight";
      if flights[0].valid then
        flights[1] := flights[0];
      end;
      flights[0] := flight;
      if !issue.out_of_range then
        busy_count[issue.register] := LAST_WRITE;
      end;
    end;

    -- age the shadow of the last issues
    shadow[2] := shadow[1];
    shadow[1] := shadow[0];
    shadow[0] := REGISTERS;

    -- issue register
    undefine issue;
    issue.valid := false;
    if issue_now then
      started := true;
      issue.valid := true;
      issue.out_of_range := head.out_of_range;
      issue.age := 0;
      if head.out_of_range then
        issue.register := 0;
        issue.group := 0;
        issue.base := 0;
      else
        issue.register := head_slot;
        issue.group := head.group;
        issue.base := updates[head.group];
        updates[head.group] := (updates[head.group] + 1) % VERSIONS;
        tag_dirty[head_slot] := true;
        shadow[0] := head_slot;
      end;
    end;

    -- prediction base follows the head carrier
    if head.valid & !head.out_of_range then
      base_group := head.group - head.group % 2;
    end;

    -- input stage: pop on issue, then take the offered carrier
    if issue_now then
      move_entry(head, next);
      undefine next;
      next.valid := false;
    end;
    if choice != 0 then
      offer.valid := true;
      offer.out_of_range := choice = 2;
      if choice = 1 then
        offer.group := symbol_group(position);
        position := (position + 1) % SYMBOL_LENGTH;
      elsif choice = 2 then
        offer.group := 0;
        odd_left := odd_left - 1;
        nominal := false;
      else
        offer.group := choice - 3;
        odd_left := odd_left - 1;
        nominal := false;
      end;
      if head.valid then
        next := offer;
      else
        head := offer;
      end;
    elsif offering & started then
      nominal := false;
    end;

    if mode = RUN then
      slot_count := (slot_count + 1) % SLOT_CYCLES;
    end;
  end;
end;

-- Properties

invariant "a group is held by one register at most"
  forall r : register_t do forall s : register_t do
    (r != s & (tag_valid[r] | tag_filling[r]) & (tag_valid[s] | tag_filling[s]))
      -> tag_group[r] != tag_group[s]
  end end;

invariant "a register with an update in flight stays resident"
  forall i : 0..1 do
    (flights[i].valid & !flights[i].out_of_range)
      -> (tag_valid[flights[i].register] & tag_group[flights[i].register] = flights[i].group)
  end;

liveness "carriers keep issuing"
  issue.valid;
