-- ---------------------------------------------------------------------
-- header_pipeline.m  Header stages I0 to D3, cycle by cycle
-- ---------------------------------------------------------------------

-- One rule firing is one clock cycle. Each request ID fixes the fields
-- of its packet, so a repeated ID is a retransmission:
--
--   ID   filter set   message   length   key
--   0    0            0         1        0
--   1    1            0         2        1
--   2    0            1         1        1
--   3    0            1         2        0
--
-- Both messages are 3 long. Filter set 0 holds three IDs in two ways, so
-- it evicts. Both keys share the one cache set of one way.

const
  ID_COUNT       : 4;
  MESSAGE_LENGTH : 3;
  COUNT_LIMIT    : 4;
  MISS_DEPTH     : 1;
  HOLD_COUNT     : MISS_DEPTH + 4;

type
  id_t      : 0 .. ID_COUNT - 1;
  arrival_t : 0 .. ID_COUNT;
  message_t : 0 .. 1;
  set_t     : 0 .. 1;
  way_t     : 0 .. 1;
  key_t     : 0 .. 1;
  answer_t  : 0 .. 2;
  count_t   : 0 .. COUNT_LIMIT - 1;
  length_t  : 0 .. MESSAGE_LENGTH;
  held_t    : 0 .. HOLD_COUNT;
  slot_t    : 0 .. HOLD_COUNT - 1;

  op_t : enum { NONE, HEADER, REPLAY, FILL };

  context_word : record
    count  : count_t;
    length : length_t;
  end;

  way_rec : record
    valid : boolean;
    id    : id_t;
  end;

  set_word : record
    ways    : array [way_t] of way_rec;
    pointer : way_t;
  end;

  request_t : enum { NOT_SENT, OUTSTANDING, ANSWERED, FILLING };

var
  -- Ingress register
  i0_valid   : boolean;
  i0_id      : id_t;
  i0_waited  : boolean;

  -- Lookup stage
  l1_op      : op_t;
  l1_id      : id_t;
  l1_key     : key_t;

  -- Data stage, with the macro outputs
  l2_op      : op_t;
  l2_id      : id_t;
  l2_key     : key_t;
  l2_context : context_word;
  l2_set     : set_word;
  l2_hit     : boolean;

  -- Decision stage
  d3_op      : op_t;
  d3_id      : id_t;
  d3_sum     : count_t;
  d3_length  : length_t;
  d3_dup     : boolean;
  d3_set     : set_word;
  d3_hit     : boolean;

  -- Second bypass registers, holding the word written at the last edge
  context_hold_valid : boolean;
  context_hold_row   : message_t;
  context_hold_word  : context_word;
  set_hold_valid     : boolean;
  set_hold_index     : set_t;
  set_hold_word      : set_word;

  -- Macros
  context_mem : array [message_t] of context_word;
  filter_mem  : array [set_t] of set_word;
  cache_valid : boolean;
  cache_key   : key_t;

  -- Holding store: waiting entries counted by ID, ready entries in the
  -- order they became ready, and the request of each key
  waiting       : array [id_t] of held_t;
  ready         : array [slot_t] of id_t;
  ready_count   : held_t;
  requests      : array [key_t] of request_t;

  -- Sequential reference
  reference_context : array [message_t] of context_word;
  reference_filter  : array [set_t] of set_word;

-- ---------------------------------------------------------------------
-- Packet fields
-- ---------------------------------------------------------------------

function set_of(id : id_t) : set_t;
begin
  if id = 1 then
    return 1;
  end;
  return 0;
end;

function message_of(id : id_t) : message_t;
begin
  if id < 2 then
    return 0;
  end;
  return 1;
end;

function length_of(id : id_t) : length_t;
begin
  if id = 0 | id = 2 then
    return 1;
  end;
  return 2;
end;

function key_of(id : id_t) : key_t;
begin
  if id = 0 | id = 3 then
    return 0;
  end;
  return 1;
end;

-- ---------------------------------------------------------------------
-- Table words
-- ---------------------------------------------------------------------

function idle_word() : context_word;
var w : context_word;
begin
  w.count := 0;
  w.length := 0;
  return w;
end;

function empty_set() : set_word;
var w : set_word;
begin
  for v : way_t do
    w.ways[v].valid := false;
    undefine w.ways[v].id;
  end;
  w.pointer := 0;
  return w;
end;

function contains(w : set_word; id : id_t) : boolean;
begin
  return exists v : way_t do w.ways[v].valid & w.ways[v].id = id end;
end;

-- The new ID replaces the way at the pointer, which then moves on
function inserted(w : set_word; id : id_t) : set_word;
var n : set_word;
begin
  n := w;
  n.ways[w.pointer].valid := true;
  n.ways[w.pointer].id := id;
  n.pointer := 1 - w.pointer;
  return n;
end;

-- An idle entry opens with the header's length
function counted(w : context_word; id : id_t) : context_word;
var n : context_word;
begin
  if w.count = 0 & w.length = 0 then
    n.count := length_of(id);
    n.length := MESSAGE_LENGTH;
  else
    n.count := (w.count + length_of(id)) % COUNT_LIMIT;
    n.length := w.length;
  end;
  return n;
end;

-- A count that reaches the length completes and returns to idle
function closed(w : context_word) : context_word;
begin
  if w.count = w.length then
    return idle_word();
  end;
  return w;
end;

-- ---------------------------------------------------------------------
-- Stage D3 outputs
-- ---------------------------------------------------------------------

function d3_counts() : boolean;
begin
  return d3_op = REPLAY | (d3_op = HEADER & !d3_dup & d3_hit);
end;

function d3_inserts() : boolean;
begin
  return d3_op = HEADER & !d3_dup;
end;

function d3_holds() : boolean;
begin
  return d3_op = HEADER & !d3_dup & !d3_hit;
end;

function d3_context_word() : context_word;
var w : context_word;
begin
  w.count := d3_sum;
  w.length := d3_length;
  return closed(w);
end;

-- ---------------------------------------------------------------------
-- Read during write
-- ---------------------------------------------------------------------

function context_collides() : boolean;
begin
  return (l1_op = HEADER | l1_op = REPLAY)
         & d3_counts()
         & message_of(d3_id) = message_of(l1_id);
end;

function set_collides() : boolean;
begin
  return l1_op = HEADER
         & d3_inserts()
         & set_of(d3_id) = set_of(l1_id);
end;

-- The macro returns an undefined word for a row written on the same
-- edge. The model leaves the output undefined, so any use of it is an
-- error whatever value it would have taken.
function context_read() : context_word;
var w : context_word;
begin
  if context_collides() then
    undefine w;
    cover "context read during write" true;
    return w;
  end;
  return context_mem[message_of(l1_id)];
end;

function set_read() : set_word;
var w : set_word;
begin
  if set_collides() then
    undefine w;
    cover "filter read during write" true;
    return w;
  end;
  return filter_mem[set_of(l1_id)];
end;

-- ---------------------------------------------------------------------
-- Holding store
-- ---------------------------------------------------------------------

function held_count() : held_t;
var n : held_t;
begin
  n := 0;
  for i : id_t do
    n := n + waiting[i];
  end;
  return n + ready_count;
end;

procedure make_ready(id : id_t);
begin
  ready[ready_count] := id;
  ready_count := ready_count + 1;
end;

procedure replay_oldest();
begin
  for h : slot_t do
    if h + 1 < ready_count then
      ready[h] := ready[h + 1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready[ready_count];
end;

function waiting_on(k : key_t) : boolean;
begin
  return exists i : id_t do waiting[i] > 0 & key_of(i) = k end;
end;

-- ---------------------------------------------------------------------
-- Inputs
-- ---------------------------------------------------------------------

function headers_in_flight() : held_t;
var n : held_t;
begin
  n := 0;
  if i0_valid then n := n + 1; end;
  if l1_op = HEADER then n := n + 1; end;
  if l2_op = HEADER then n := n + 1; end;
  if d3_op = HEADER then n := n + 1; end;
  return n;
end;

-- L1 slot: a header that waited once goes next, then fill, replay and
-- header
function next_slot() : op_t;
begin
  if i0_valid & i0_waited then
    return HEADER;
  elsif requests[0] = ANSWERED | requests[1] = ANSWERED then
    return FILL;
  elsif ready_count > 0 then
    return REPLAY;
  elsif i0_valid then
    return HEADER;
  end;
  return NONE;
end;

-- A header is admitted only when every header in I0 to D3 after this
-- edge has a holding entry
function admits() : boolean;
var slot : op_t;
var held_after : held_t;
var headers_after : held_t;
begin
  slot := next_slot();
  if i0_valid & slot != HEADER then
    return false;
  end;
  held_after := held_count();
  if slot = REPLAY then
    held_after := held_after - 1;
  end;
  if d3_holds() then
    held_after := held_after + 1;
  end;
  headers_after := 1;
  if slot = HEADER then headers_after := headers_after + 1; end;
  if l1_op = HEADER then headers_after := headers_after + 1; end;
  if l2_op = HEADER then headers_after := headers_after + 1; end;
  return held_after + headers_after <= HOLD_COUNT;
end;

function answer_allowed(answer : answer_t) : boolean;
begin
  if answer = 2 then
    return true;
  end;
  return requests[answer] = OUTSTANDING
         & !exists k : key_t do requests[k] = ANSWERED end;
end;

procedure clear_stage_l1();
begin
  l1_op := NONE;
  undefine l1_id;
  undefine l1_key;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  i0_valid := false;
  undefine i0_id;
  i0_waited := false;
  clear_stage_l1();
  l2_op := NONE;
  undefine l2_id;
  undefine l2_key;
  undefine l2_context;
  undefine l2_set;
  undefine l2_hit;
  d3_op := NONE;
  undefine d3_id;
  undefine d3_sum;
  undefine d3_length;
  undefine d3_dup;
  undefine d3_set;
  undefine d3_hit;
  context_hold_valid := false;
  undefine context_hold_row;
  undefine context_hold_word;
  set_hold_valid := false;
  undefine set_hold_index;
  undefine set_hold_word;
  for m : message_t do
    context_mem[m] := idle_word();
    reference_context[m] := idle_word();
  end;
  for s : set_t do
    filter_mem[s] := empty_set();
    reference_filter[s] := empty_set();
  end;
  cache_valid := false;
  undefine cache_key;
  for i : id_t do
    waiting[i] := 0;
  end;
  for h : slot_t do
    undefine ready[h];
  end;
  ready_count := 0;
  for k : key_t do
    requests[k] := NOT_SENT;
  end;
end;

-- ---------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------

-- arrival: request ID admitted at ingress, or ID_COUNT for none.
-- answer: key whose outstanding request the responder answers, or 2.
ruleset arrival : arrival_t; answer : answer_t do
rule "cycle"
  answer_allowed(answer)
  & (arrival = ID_COUNT | admits())
==>
var
  counts         : boolean;
  inserts        : boolean;
  holds          : boolean;
  write_word     : context_word;
  reference_word : context_word;
  reference_dup  : boolean;
  base_context   : context_word;
  base_set       : set_word;
  fill_key       : key_t;
  fill_matches   : boolean;
  next_op        : op_t;
  replay         : id_t;
  new_context    : context_word;
  l2_dup         : boolean;
  l2_counts      : boolean;
  read_context   : context_word;
  read_set       : set_word;
  read_hit       : boolean;
begin
  -- D3 outputs
  next_op := next_slot();
  counts := d3_counts();
  inserts := d3_inserts();
  holds := d3_holds();
  if counts then
    write_word := d3_context_word();
  end;

  -- Reference, one packet at a time
  if d3_op = HEADER then
    reference_dup := contains(reference_filter[set_of(d3_id)], d3_id);
    assert d3_dup = reference_dup "duplicate decision differs from the reference";
    if !reference_dup then
      reference_filter[set_of(d3_id)] := inserted(reference_filter[set_of(d3_id)], d3_id);
    end;
  end;
  if d3_op = REPLAY | (d3_op = HEADER & !reference_dup & d3_hit) then
    assert counts "counted packet without a context write";
    reference_word := counted(reference_context[message_of(d3_id)], d3_id);
    assert d3_sum = reference_word.count & d3_length = reference_word.length
      "context count differs from the sum of counted lengths";
    assert (d3_sum = d3_length) = (reference_word.count = reference_word.length)
      "completion differs from the reference";
    cover "completion" d3_sum = d3_length;
    cover "retransmission past the filter counted twice"
      reference_context[message_of(d3_id)].length != 0
      & reference_context[message_of(d3_id)].count + length_of(d3_id) > MESSAGE_LENGTH;
    reference_context[message_of(d3_id)] := closed(reference_word);
  else
    assert !counts "context write for a packet that is not counted";
  end;
  cover "duplicate dropped" d3_op = HEADER & d3_dup;

  -- L2 bypass muxes, first from the write in flight, then from the
  -- register holding the word written at the last edge. The count is
  -- taken only for a packet that will be counted, so a header that is
  -- dropped or held may read an undefined word.
  fill_matches := false;
  l2_counts := l2_op = REPLAY;
  if l2_op = HEADER then
    if inserts & set_of(d3_id) = set_of(l2_id) then
      base_set := d3_set;
      cover "filter bypass from D3" true;
    elsif set_hold_valid & set_hold_index = set_of(l2_id) then
      base_set := set_hold_word;
      cover "filter bypass from the hold register" true;
    else
      base_set := l2_set;
    end;
    l2_dup := contains(base_set, l2_id);
    l2_counts := !l2_dup & l2_hit;
  end;
  if l2_counts then
    if counts & message_of(d3_id) = message_of(l2_id) then
      base_context := write_word;
      cover "context bypass from D3" true;
    elsif context_hold_valid & context_hold_row = message_of(l2_id) then
      base_context := context_hold_word;
      cover "context bypass from the hold register" true;
    else
      base_context := l2_context;
    end;
    new_context := counted(base_context, l2_id);
  end;

  -- The oldest ready entry replays, and leaves the holding store as it
  -- enters L1
  if next_op = REPLAY then
    replay := ready[0];
    replay_oldest();
  end;

  -- Fill match, one cycle after the cache write, when the header in D3
  -- is the last one that read the cache before the write
  if l2_op = FILL then
    fill_key := l2_key;
    fill_matches := true;
    for i : id_t do
      if key_of(i) = fill_key then
        while waiting[i] > 0 do
          make_ready(i);
          waiting[i] := waiting[i] - 1;
        end;
      end;
    end;
    assert requests[fill_key] = FILLING "fill without an answered request";
    requests[fill_key] := NOT_SENT;
  end;

  -- D3 hold, joined by a fill on its key in the same cycle
  if holds then
    assert held_count() < HOLD_COUNT "no holding entry for a miss";
    if fill_matches & key_of(d3_id) = fill_key then
      make_ready(d3_id);
      cover "miss decided with its fill" true;
    elsif waiting_on(key_of(d3_id)) then
      assert requests[key_of(d3_id)] != NOT_SENT "waiting entry without a request";
      waiting[d3_id] := waiting[d3_id] + 1;
      cover "miss merged" true;
    else
      assert requests[key_of(d3_id)] = NOT_SENT "second request for one key";
      assert !(cache_valid & cache_key = key_of(d3_id)) "request for a key already cached";
      requests[key_of(d3_id)] := OUTSTANDING;
      waiting[d3_id] := waiting[d3_id] + 1;
    end;
  end;

  -- Macro reads and the fill write at L1
  if l1_op = HEADER | l1_op = REPLAY then
    read_context := context_read();
  end;
  if l1_op = HEADER then
    read_set := set_read();
    read_hit := cache_valid & cache_key = key_of(l1_id);
  end;
  if l1_op = FILL then
    assert !(cache_valid & cache_key = l1_key) "second fill of a key already cached";
    cover "fill evicts the other key" cache_valid;
    cache_valid := true;
    cache_key := l1_key;
  end;

  -- Macro writes and the second bypass registers. A hold register is
  -- read only by the operation entering L2, so without one its content
  -- is left undefined.
  if counts then
    context_mem[message_of(d3_id)] := write_word;
  end;
  if counts & (l1_op = HEADER | l1_op = REPLAY) then
    context_hold_valid := true;
    context_hold_row := message_of(d3_id);
    context_hold_word := write_word;
  else
    context_hold_valid := false;
    undefine context_hold_row;
    undefine context_hold_word;
  end;
  if inserts then
    filter_mem[set_of(d3_id)].ways[1 - d3_set.pointer] := d3_set.ways[1 - d3_set.pointer];
    filter_mem[set_of(d3_id)].pointer := d3_set.pointer;
  end;
  if inserts & l1_op = HEADER then
    set_hold_valid := true;
    set_hold_index := set_of(d3_id);
    set_hold_word := d3_set;
  else
    set_hold_valid := false;
    undefine set_hold_index;
    undefine set_hold_word;
  end;

  -- L2 to D3
  d3_op := NONE;
  undefine d3_id;
  undefine d3_sum;
  undefine d3_length;
  undefine d3_dup;
  undefine d3_set;
  undefine d3_hit;
  if l2_op = HEADER | l2_op = REPLAY then
    d3_op := l2_op;
    d3_id := l2_id;
  end;
  if l2_counts then
    d3_sum := new_context.count;
    d3_length := new_context.length;
  end;
  if l2_op = HEADER then
    d3_dup := l2_dup;
    if !l2_dup then
      d3_hit := l2_hit;
      d3_set := inserted(base_set, l2_id);
    end;
  end;

  -- L1 to L2
  l2_op := NONE;
  undefine l2_id;
  undefine l2_key;
  undefine l2_context;
  undefine l2_set;
  undefine l2_hit;
  if l1_op = HEADER | l1_op = REPLAY then
    l2_op := l1_op;
    l2_id := l1_id;
    l2_context := read_context;
  end;
  if l1_op = HEADER then
    l2_set := read_set;
    l2_hit := read_hit;
  end;
  if l1_op = FILL then
    l2_op := FILL;
    l2_key := l1_key;
  end;

  -- Into L1
  clear_stage_l1();
  if next_op = HEADER then
    l1_op := HEADER;
    l1_id := i0_id;
  elsif next_op = FILL then
    l1_op := FILL;
    if requests[0] = ANSWERED then
      l1_key := 0;
    else
      l1_key := 1;
    end;
    requests[l1_key] := FILLING;
  elsif next_op = REPLAY then
    l1_op := REPLAY;
    l1_id := replay;
    cover "replay while a header waits" i0_valid;
  end;

  -- Responder
  if answer < 2 then
    requests[answer] := ANSWERED;
  end;

  -- Ingress
  if i0_valid & next_op != HEADER then
    assert !i0_waited "header waited more than two cycles in I0";
    i0_waited := true;
  else
    i0_valid := false;
    undefine i0_id;
    i0_waited := false;
  end;
  if arrival < ID_COUNT then
    i0_valid := true;
    i0_id := arrival;
  end;
end;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

cover "miss held while four headers are in flight"
  held_count() = MISS_DEPTH & headers_in_flight() = 4;

invariant "holding store within its credits"
  held_count() + headers_in_flight() <= HOLD_COUNT;

invariant "every waiting entry has a request"
  forall k : key_t do
    waiting_on(k) -> requests[k] != NOT_SENT
  end;

invariant "one request per key"
  forall k : key_t do
    requests[k] != NOT_SENT -> (waiting_on(k) | l1_op = FILL & l1_key = k | l2_op = FILL & l2_key = k)
  end;

