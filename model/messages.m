const
  LINES : 2;
  SLOTS : 2;                  -- reorder buffer slots
  ENTRIES : 2;                -- store tracker entries
  REQUESTS : 6;               -- stores and loads taken at the pins
  REGISTER_WRITES : 2;        -- writes of ENABLE and TABLE_CLEAR

  -- DESIGN RULES
  OLDER_FIRST : true;         -- else a load at its port always goes ahead of a store of its line
  SEARCH_TRACKER : true;      -- admission searches the store tracker
  SEARCH_ROB : true;          -- admission searches the reorder buffer slots in flight
  ZERO_TAKES_B : false;       -- a ZERO store joins the write response queue
  RELEASE_ON_ACK : false;     -- a written store leaves the tracker on its table acknowledgement
  ADMIT_WHEN_DISABLED : true; -- a request already in its port register is admitted while disabled

type
  line_t : scalarset(LINES);
  slot_t : 0..SLOTS-1;
  entry_t : 0..ENTRIES-1;
  count_t : 0..ENTRIES;
  order_t : 0..REQUESTS;

  -- Line contents as the NPU sees them. RAW_Vn is a packed line read back as RAW,
  -- which is what a load returns after the table has been cleared.
  value_t : enum { INIT, V0, V1, V2, ZERO, RAW_V0, RAW_V1, RAW_V2, GARBAGE };
  code_t : enum { RAW, C0, C1, C2, CZERO };

  store_port_t : record
    full : boolean;
    line : line_t;
    data : value_t;
  end;

  load_port_t : record
    full : boolean;
    line : line_t;
    expect : value_t;
    order : order_t;
  end;

  entry_rec_t : record
    busy : boolean;
    line : line_t;
    data : value_t;
    update_due : boolean;
    ack_wait : boolean;
    write_due : boolean;
    response_wait : boolean;
  end;

  slot_state_t : enum { FREE, LOOKUP, READ, DONE };

  slot_rec_t : record
    state : slot_state_t;
    line : line_t;
    expect : value_t;
    order : order_t;
    code : code_t;
    result : value_t;
  end;

  update_msg_t : record
    valid : boolean;
    line : line_t;
    code : code_t;
  end;

  address_msg_t : record
    valid : boolean;
    line : line_t;
  end;

  data_msg_t : record
    valid : boolean;
    data : value_t;
  end;

  code_msg_t : record
    valid : boolean;
    code : code_t;
  end;

  write_t : record
    line : line_t;
    data : value_t;
    done : boolean;
  end;

var
  -- NPU AND PORT REGISTERS
  requests_left : 0..REQUESTS;
  writes_left : 0..REGISTER_WRITES;
  next_value : value_t;
  last_stored : array [line_t] of value_t;
  load_order : order_t;
  store_port : store_port_t;
  load_port : load_port_t;
  load_older : boolean;
  passed : 0..1;
  enable : boolean;
  clear_pending : boolean;

  -- STORE TRACKER
  entry : array [entry_t] of entry_rec_t;
  response_queue : array [entry_t] of entry_t;
  response_count : count_t;

  -- REORDER BUFFER
  slot : array [slot_t] of slot_rec_t;
  head : slot_t;
  used : 0..SLOTS;
  deliver_order : order_t;

  -- TABLE
  table : array [line_t] of code_t;
  lookup_request : array [slot_t] of address_msg_t;
  lookup_response : array [slot_t] of code_msg_t;
  update_request : array [entry_t] of update_msg_t;
  update_ack : array [entry_t] of boolean;

  -- AXI AND MEMORY
  memory : array [line_t] of value_t;
  write_queue : array [entry_t] of write_t;
  write_count : count_t;
  b_count : count_t;
  read_request : array [slot_t] of address_msg_t;
  read_data : array [slot_t] of data_msg_t;

-- CODES
function code_of(data : value_t) : code_t;
begin
  switch data
    case V0: return C0;
    case V1: return C1;
    case V2: return C2;
    case ZERO: return CZERO;
  else
    error "store of a value that the NPU never sends";
  end;
end;

function as_raw(data : value_t) : value_t;
begin
  switch data
    case V0: return RAW_V0;
    case V1: return RAW_V1;
    case V2: return RAW_V2;
  else
    return data;
  end;
end;

-- A packed code with memory written by another store gives garbage.
function decode(code : code_t; data : value_t) : value_t;
begin
  switch code
    case RAW: return as_raw(data);
    case CZERO: return ZERO;
  else
    if data != INIT & code_of(data) = code then
      return data;
    end;
    return GARBAGE;
  end;
end;

function store_value(zero : boolean) : value_t;
begin
  if zero then
    return ZERO;
  end;
  return next_value;
end;

procedure step_value();
begin
  switch next_value
    case V0: next_value := V1;
    case V1: next_value := V2;
  else
    next_value := V0;
  end;
end;

-- SEARCHES
function line_in_flight(line : line_t) : boolean;
begin
  if SEARCH_TRACKER then
    for e : entry_t do
      if entry[e].busy & entry[e].line = line then
        return true;
      end;
    end;
  end;
  if SEARCH_ROB then
    for s : slot_t do
      if (slot[s].state = LOOKUP | slot[s].state = READ) & slot[s].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function admit_enabled() : boolean;
begin
  return ADMIT_WHEN_DISABLED | (enable & !clear_pending);
end;

function store_may_go() : boolean;
begin
  if !store_port.full | !admit_enabled() | line_in_flight(store_port.line) then
    return false;
  end;
  if load_port.full & load_port.line = store_port.line & (load_older | !OLDER_FIRST) then
    return false;
  end;
  return true;
end;

function load_may_go() : boolean;
begin
  if !load_port.full | !admit_enabled() | line_in_flight(load_port.line) then
    return false;
  end;
  if OLDER_FIRST & store_port.full & store_port.line = load_port.line & !load_older then
    return false;
  end;
  return true;
end;

function free_entry_count() : count_t;
var
  count : count_t;
begin
  count := 0;
  for e : entry_t do
    if !entry[e].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function slice_idle() : boolean;
begin
  return !store_port.full & !load_port.full & free_entry_count() = ENTRIES & used = 0;
end;

-- TRACKER RELEASE
procedure try_release(e : entry_t);
begin
  if !entry[e].update_due & !entry[e].ack_wait & !entry[e].write_due
     & (!entry[e].response_wait | RELEASE_ON_ACK) then
    undefine entry[e];
    entry[e].busy := false;
  end;
end;

startstate
begin
  undefine store_port;
  store_port.full := false;
  undefine load_port;
  load_port.full := false;
  undefine load_older;
  passed := 0;
  enable := true;
  clear_pending := false;
  load_order := 0;
  requests_left := REQUESTS;
  writes_left := REGISTER_WRITES;
  next_value := V0;

  for e : entry_t do
    undefine entry[e];
    entry[e].busy := false;
    undefine response_queue[e];
    undefine update_request[e];
    update_request[e].valid := false;
    update_ack[e] := false;
    undefine write_queue[e];
  end;
  response_count := 0;

  for s : slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    undefine lookup_request[s];
    lookup_request[s].valid := false;
    undefine lookup_response[s];
    lookup_response[s].valid := false;
    undefine read_request[s];
    read_request[s].valid := false;
    undefine read_data[s];
    read_data[s].valid := false;
  end;
  head := 0;
  used := 0;
  deliver_order := 0;

  for l : line_t do
    table[l] := RAW;
    memory[l] := INIT;
    last_stored[l] := INIT;
  end;
  write_count := 0;
  b_count := 0;
end;

-- NPU
ruleset l : line_t; zero : boolean do
  rule "store accepted"
    enable & !clear_pending & !store_port.full & requests_left > 0
  ==>
  begin
    store_port.full := true;
    store_port.line := l;
    store_port.data := store_value(zero);
    last_stored[l] := store_port.data;
    step_value();
    requests_left := requests_left - 1;
    if load_port.full then
      load_older := true;
    end;
  end;
end;

ruleset l : line_t do
  rule "load accepted"
    enable & !clear_pending & !load_port.full & requests_left > 0
  ==>
  begin
    load_port.full := true;
    load_port.line := l;
    load_port.expect := last_stored[l];
    load_port.order := load_order;
    load_order := load_order + 1;
    requests_left := requests_left - 1;
    if store_port.full then
      load_older := false;
    end;
  end;
end;

-- A store and a load taken in one cycle order the load first.
ruleset sl : line_t; zero : boolean; ll : line_t do
  rule "store and load accepted together"
    enable & !clear_pending & !store_port.full & !load_port.full & requests_left > 1
  ==>
  begin
    load_port.full := true;
    load_port.line := ll;
    load_port.expect := last_stored[ll];
    load_port.order := load_order;
    load_order := load_order + 1;
    store_port.full := true;
    store_port.line := sl;
    store_port.data := store_value(zero);
    last_stored[sl] := store_port.data;
    step_value();
    requests_left := requests_left - 2;
    load_older := true;
  end;
end;

rule "load data taken"
  used > 0 & slot[head].state = DONE
==>
begin
  assert slot[head].result = slot[head].expect "load returned wrong data";
  assert slot[head].order = deliver_order "load delivered out of order";
  deliver_order := deliver_order + 1;
  undefine slot[head];
  slot[head].state := FREE;
  head := (head + 1) % SLOTS;
  used := used - 1;
end;

-- REGISTERS
rule "ENABLE written"
  writes_left > 0
==>
begin
  enable := !enable;
  writes_left := writes_left - 1;
end;

rule "TABLE_CLEAR written"
  writes_left > 0 & !clear_pending
==>
begin
  clear_pending := true;
  writes_left := writes_left - 1;
end;

rule "table clear runs"
  clear_pending & slice_idle()
==>
begin
  for l : line_t do
    table[l] := RAW;
    last_stored[l] := as_raw(memory[l]);
  end;
  clear_pending := false;
end;

-- ADMISSION
ruleset e : entry_t do
  rule "store admitted"
    store_may_go() & !entry[e].busy
    & (e = 0 | entry[0].busy)
  ==>
  var
    line : line_t;
    data : value_t;
  begin
    line := store_port.line;
    data := store_port.data;
    if load_port.full & load_port.line = line & load_older then
      passed := 1;
    end;

    entry[e].busy := true;
    entry[e].line := line;
    entry[e].data := data;
    entry[e].update_due := true;
    entry[e].ack_wait := false;
    entry[e].write_due := data != ZERO;
    entry[e].response_wait := false;
    if data = ZERO & ZERO_TAKES_B then
      response_queue[response_count] := e;
      response_count := response_count + 1;
      entry[e].response_wait := true;
    end;

    undefine store_port;
    store_port.full := false;
    undefine load_older;
  end;
end;

rule "load admitted"
  load_may_go() & used < SLOTS
==>
var
  s : slot_t;
begin
  s := (head + used) % SLOTS;
  if store_port.full & store_port.line = load_port.line & !load_older then
    passed := 1;
  end;

  slot[s].state := LOOKUP;
  slot[s].line := load_port.line;
  slot[s].expect := load_port.expect;
  slot[s].order := load_port.order;
  used := used + 1;
  lookup_request[s].valid := true;
  lookup_request[s].line := load_port.line;

  undefine load_port;
  load_port.full := false;
  undefine load_older;
end;

-- STORE PATH
ruleset e : entry_t do
  rule "table update sent"
    entry[e].busy & entry[e].update_due
  ==>
  begin
    assert !update_request[e].valid "update tag reused";
    update_request[e].valid := true;
    update_request[e].line := entry[e].line;
    update_request[e].code := code_of(entry[e].data);
    entry[e].update_due := false;
    entry[e].ack_wait := true;
  end;

  rule "AW and W sent"
    entry[e].busy & entry[e].write_due
  ==>
  begin
    write_queue[write_count].line := entry[e].line;
    write_queue[write_count].data := entry[e].data;
    write_queue[write_count].done := false;
    write_count := write_count + 1;
    response_queue[response_count] := e;
    response_count := response_count + 1;
    entry[e].write_due := false;
    entry[e].response_wait := true;
  end;

  rule "update acknowledged"
    update_ack[e]
  ==>
  begin
    assert entry[e].busy & entry[e].ack_wait "acknowledgement that no store waits for";
    update_ack[e] := false;
    entry[e].ack_wait := false;
    try_release(e);
  end;
end;

rule "B received"
  b_count > 0
==>
var
  e : entry_t;
begin
  assert response_count > 0 "B with no store waiting";
  e := response_queue[0];
  assert entry[e].busy & entry[e].response_wait "B that no store waits for";
  b_count := b_count - 1;
  for i : entry_t do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine response_queue[response_count];
  entry[e].response_wait := false;
  try_release(e);
end;

-- LOAD PATH
ruleset s : slot_t do
  rule "lookup response"
    lookup_response[s].valid
  ==>
  var
    code : code_t;
  begin
    assert slot[s].state = LOOKUP "lookup response that no load waits for";
    code := lookup_response[s].code;
    undefine lookup_response[s];
    lookup_response[s].valid := false;
    if code = CZERO then
      slot[s].state := DONE;
      slot[s].result := ZERO;
    else
      slot[s].state := READ;
      slot[s].code := code;
      read_request[s].valid := true;
      read_request[s].line := slot[s].line;
    end;
  end;

  rule "R received"
    read_data[s].valid
  ==>
  begin
    assert slot[s].state = READ "read data that no load waits for";
    slot[s].state := DONE;
    slot[s].result := decode(slot[s].code, read_data[s].data);
    undefine slot[s].code;
    undefine read_data[s];
    read_data[s].valid := false;
  end;
end;

-- TABLE
ruleset s : slot_t do
  rule "table lookup"
    lookup_request[s].valid
  ==>
  begin
    assert !lookup_response[s].valid "lookup tag reused";
    lookup_response[s].valid := true;
    lookup_response[s].code := table[lookup_request[s].line];
    undefine lookup_request[s];
    lookup_request[s].valid := false;
  end;
end;

ruleset e : entry_t do
  rule "table update"
    update_request[e].valid
  ==>
  begin
    table[update_request[e].line] := update_request[e].code;
    undefine update_request[e];
    update_request[e].valid := false;
    update_ack[e] := true;
  end;
end;

-- MEMORY
ruleset i : entry_t do
  rule "memory write"
    i < write_count & !write_queue[i].done
  ==>
  begin
    memory[write_queue[i].line] := write_queue[i].data;
    write_queue[i].done := true;
  end;
end;

rule "B sent"
  write_count > 0 & write_queue[0].done
==>
begin
  for i : entry_t do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];
  b_count := b_count + 1;
end;

ruleset s : slot_t do
  rule "memory read"
    read_request[s].valid
  ==>
  begin
    assert !read_data[s].valid "read ID reused";
    read_data[s].valid := true;
    read_data[s].data := memory[read_request[s].line];
    undefine read_request[s];
    read_request[s].valid := false;
  end;
end;

-- An idle slice keeps this rule enabled, so a state with no rule enabled is a deadlock.
-- Run with deadlock detection set to stuck.
rule "slice drained"
  slice_idle() & !clear_pending
==>
begin
end;

-- CHECKS
invariant "request admitted past an older one of its line"
  passed = 0;
