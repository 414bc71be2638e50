const
  PORTS : 2;
  WORDS : 2;
  DEPTH : 2;                  -- entries in each port queue
  REQUESTS : 4;               -- requests sent by each port
  WAIT_LIMIT : 3;             -- cycles an issuable request may wait

  -- DESIGN RULES
  FORWARD : true;             -- merge takes the pending write-back word when the words match
  OLDEST_FIRST : true;        -- a queue never issues past an older request to the same bank
  ROUND_ROBIN : true;         -- else port 0 always wins
  UPDATE_STALL : true;        -- an update holds the arbiter for its write-back cycle

type
  port_t : 0..PORTS-1;
  word_t : 0..WORDS-1;
  nibble_t : 0..PORTS-1;      -- port p owns nibble p of every word
  code_t : 0..3;
  depth_t : 0..DEPTH;
  word_data_t : array [nibble_t] of code_t;

  kind_t : enum { LOOKUP, UPDATE, OTHER };
  choice_t : enum { NONE, LOOKUP_0, LOOKUP_1, UPDATE_0, UPDATE_1, OTHER_BANK };

  request_t : record
    kind : kind_t;
    word : word_t;
    value : code_t;           -- code of an update, expected code of a lookup
  end;

  stage_t : record
    valid : boolean;
    port : port_t;
    request : request_t;
    read_data : word_data_t;
  end;

  write_back_t : record
    valid : boolean;
    port : port_t;
    word : word_t;
    data : word_data_t;
  end;

var
  -- PORT QUEUES
  queue : array [port_t] of array [0..DEPTH-1] of request_t;
  queue_count : array [port_t] of depth_t;
  requests_left : array [port_t] of 0..REQUESTS;
  next_code : array [port_t] of code_t;
  latest : array [port_t] of array [word_t] of code_t;
  outstanding : array [port_t] of 0..DEPTH+3;

  -- BANK
  priority : port_t;
  skips : array [port_t] of 0..PORTS;
  waiting : array [port_t] of 0..WAIT_LIMIT+1;
  read_stage : stage_t;
  merge_stage : stage_t;
  write_back : write_back_t;
  sram : array [word_t] of word_data_t;

-- QUEUES
function issuable(p : port_t) : 0..DEPTH;
begin
  if OLDEST_FIRST then
    for i : 0..DEPTH-1 do
      if i < queue_count[p] then
        if queue[p][i].kind != OTHER then
          return i;
        end;
      end;
    end;
  else
    for i := DEPTH-1 to 0 by -1 do
      if i < queue_count[p] then
        if queue[p][i].kind != OTHER then
          return i;
        end;
      end;
    end;
  end;
  return DEPTH;
end;

function oldest_other(p : port_t) : 0..DEPTH;
begin
  for i : 0..DEPTH-1 do
    if i < queue_count[p] then
      if queue[p][i].kind = OTHER then
        return i;
      end;
    end;
  end;
  return DEPTH;
end;

procedure remove(p : port_t; position : 0..DEPTH-1);
begin
  for i : 0..DEPTH-2 do
    if i >= position & i + 1 < queue_count[p] then
      queue[p][i] := queue[p][i + 1];
    end;
  end;
  queue_count[p] := queue_count[p] - 1;
  undefine queue[p][queue_count[p]];
end;

procedure answer(p : port_t);
begin
  assert outstanding[p] > 0 "answer that no request waits for";
  outstanding[p] := outstanding[p] - 1;
end;

-- SLICE SIDE
procedure arrive(p : port_t; choice : choice_t);
var
  request : request_t;
begin
  undefine request;
  switch choice
    case NONE:
      return;
    case LOOKUP_0, LOOKUP_1:
      request.kind := LOOKUP;
      request.word := (choice = LOOKUP_0) ? 0 : 1;
      request.value := latest[p][request.word];
    case UPDATE_0, UPDATE_1:
      request.kind := UPDATE;
      request.word := (choice = UPDATE_0) ? 0 : 1;
      request.value := next_code[p];
      latest[p][request.word] := next_code[p];
      next_code[p] := (next_code[p] = 3) ? 1 : next_code[p] + 1;
    case OTHER_BANK:
      request.kind := OTHER;
  end;
  if request.kind != OTHER then
    outstanding[p] := outstanding[p] + 1;
  end;
  queue[p][queue_count[p]] := request;
  queue_count[p] := queue_count[p] + 1;
  requests_left[p] := requests_left[p] - 1;
end;

function may_send(p : port_t; choice : choice_t) : boolean;
begin
  return choice = NONE | (requests_left[p] > 0 & queue_count[p] < DEPTH);
end;

function bank_idle() : boolean;
begin
  for p : port_t do
    if issuable(p) != DEPTH then
      return false;
    end;
  end;
  return !read_stage.valid & !merge_stage.valid & !write_back.valid;
end;

startstate
begin
  for p : port_t do
    for i : 0..DEPTH-1 do
      undefine queue[p][i];
    end;
    queue_count[p] := 0;
    requests_left[p] := REQUESTS;
    next_code[p] := 1;
    outstanding[p] := 0;
    skips[p] := 0;
    waiting[p] := 0;
    for w : word_t do
      latest[p][w] := 0;
    end;
  end;
  for w : word_t do
    for n : nibble_t do
      sram[w][n] := 0;
    end;
  end;
  priority := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine merge_stage;
  merge_stage.valid := false;
  undefine write_back;
  write_back.valid := false;
end;

-- One rule is one bank cycle. The choices are what each port sends and whether
-- the other bank takes the oldest request that a port holds for it.
ruleset send_0 : choice_t; send_1 : choice_t; other_0 : boolean; other_1 : boolean do
  rule "bank cycle"
    may_send(0, send_0) & may_send(1, send_1)
    & (!other_0 | oldest_other(0) != DEPTH)
    & (!other_1 | oldest_other(1) != DEPTH)
  ==>
  var
    base : word_data_t;
    next_read : stage_t;
    next_merge : stage_t;
    next_write : write_back_t;
    granted : 0..PORTS;
    candidate : 0..DEPTH;
    p : port_t;
  begin
    -- WRITE BACK
    undefine next_write;
    next_write.valid := false;
    if write_back.valid then
      assert !read_stage.valid "SRAM read and write in one cycle";
      answer(write_back.port);
    end;

    -- MERGE
    if merge_stage.valid then
      base := merge_stage.read_data;
      if FORWARD & write_back.valid then
        if write_back.word = merge_stage.request.word then
          base := write_back.data;
        end;
      end;
      p := merge_stage.port;
      if merge_stage.request.kind = LOOKUP then
        assert base[p] = merge_stage.request.value "lookup missed an earlier update of its port";
        answer(p);
      else
        base[p] := merge_stage.request.value;
        next_write.valid := true;
        next_write.port := p;
        next_write.word := merge_stage.request.word;
        next_write.data := base;
      end;
    end;

    -- READ
    undefine next_merge;
    next_merge.valid := false;
    if read_stage.valid then
      next_merge := read_stage;
      next_merge.read_data := sram[read_stage.request.word];
    end;
    if write_back.valid then
      sram[write_back.word] := write_back.data;
    end;

    -- ARBITRATE
    undefine next_read;
    next_read.valid := false;
    granted := PORTS;
    if !(UPDATE_STALL & merge_stage.valid & merge_stage.request.kind = UPDATE) then
      for offset : 0..PORTS-1 do
        p := ROUND_ROBIN ? (priority + offset) % PORTS : offset;
        if granted = PORTS & issuable(p) != DEPTH then
          granted := p;
        end;
      end;
    end;
    for q : port_t do
      if issuable(q) = DEPTH | granted = q then
        skips[q] := 0;
        waiting[q] := 0;
      else
        waiting[q] := waiting[q] + 1;
        if granted != PORTS then
          skips[q] := skips[q] + 1;
        end;
      end;
    end;
    if granted != PORTS then
      candidate := issuable(granted);
      next_read.valid := true;
      next_read.port := granted;
      next_read.request := queue[granted][candidate];
      remove(granted, candidate);
      priority := (granted + 1) % PORTS;
    end;

    -- OTHER BANK
    if other_0 then
      remove(0, oldest_other(0));
    end;
    if other_1 then
      remove(1, oldest_other(1));
    end;

    -- ARRIVALS
    arrive(0, send_0);
    arrive(1, send_1);

    read_stage := next_read;
    merge_stage := next_merge;
    write_back := next_write;
  end;
end;

-- CHECKS
invariant "port skipped twice by round-robin"
  forall p : port_t do skips[p] < PORTS end;

invariant "request waited too long"
  forall p : port_t do waiting[p] <= WAIT_LIMIT end;

invariant "update lost"
  bank_idle() ->
    forall w : word_t do forall p : port_t do sram[w][p] = latest[p][w] end end;

invariant "request not answered"
  bank_idle() -> forall p : port_t do outstanding[p] = 0 end;
