-- ---------------------------------------------------------------------
-- miss_protocol.m  Miss, fill, replay, invalidate and clear messages
-- ---------------------------------------------------------------------

-- Both keys share the one cache set, which has one way, so a fill of
-- one key evicts the other. Packets 0 and 1 belong to message 0 and
-- packet 2 to message 1. A version number stands for the physical page:
-- every invalidate follows a new mapping of both keys, and a page is
-- current when its version equals the global one. The responder may
-- answer any request with an error, and software may clear either
-- message once in each run of traffic.

-- Message 0 is 2 units long and message 1 is one unit. Every packet is
-- one unit long, the packets of a message lie at consecutive offsets,
-- and every header carries its message's length. With OVERRUN_CASES
-- packet 0 forms message 1 and packets 1 and 2 form message 0, and
-- packet 1 may be sent past the end of its message, which is an overrun
-- and leaves the context errored. Without it no overrun can occur and
-- the errored rules never fire, so the model checks what it did before
-- the errored state.

const
  KEY_COUNT        : 2;
  ENTRY_COUNT      : 3;
  PACKET_COUNT     : 3;
  MESSAGE_COUNT    : 2;
  PIPE_DEPTH       : 2;
  INVALIDATE_LIMIT : 2;
  STRAY_LIMIT      : 1;
  OVERRUN_CASES    : false;

type
  key_t     : 0 .. KEY_COUNT - 1;
  entry_t   : 0 .. ENTRY_COUNT - 1;
  packet_t  : 0 .. PACKET_COUNT - 1;
  message_t : 0 .. MESSAGE_COUNT - 1;
  version_t : 0 .. INVALIDATE_LIMIT;
  length_t  : 0 .. PACKET_COUNT;

  -- The page field of an error response is not valid, and its key and
  -- version stay undefined
  page_rec : record
    valid   : boolean;
    key     : key_t;
    version : version_t;
  end;

  packet_state_t : enum { ARRIVING, LOOKED_UP, HELD, PLACED, DROPPED };

  -- A packet between lookup and decision sits in L2 or D3. The clear
  -- fields are defined only while a clear is pending or done. Field
  -- before_clear records admission before the clear write, and draining
  -- is the packet's bit in the drain mask. Field beyond puts the packet
  -- past the end of its message, and orphan marks a packet still to be
  -- decided when an overrun completed its message.
  packet_rec : record
    state        : packet_state_t;
    key          : key_t;
    seen         : version_t;
    hit          : boolean;
    filled       : boolean;
    page         : page_rec;
    before_clear : boolean;
    draining     : boolean;
    beyond       : boolean;
    orphan       : boolean;
  end;

  entry_state_t : enum { FREE, WAITING, READY };

  entry_rec : record
    state  : entry_state_t;
    packet : packet_t;
    key    : key_t;
    tag    : entry_t;
    marked : boolean;
    drop   : boolean;
    page   : page_rec;
  end;

  request_state_t : enum { IDLE, QUEUED, SENT, ANSWERED };

  -- Responder side of one tag
  request_rec : record
    state  : request_state_t;
    key    : key_t;
  end;

  clear_state_t : enum { NO_CLEAR, CLEAR_DRAINING, CLEAR_DONE };

  outcome_t : enum { COUNTED, OVERRUN, ERRORED };

var
  packets        : array [packet_t] of packet_rec;
  entries        : array [entry_t] of entry_rec;
  requests       : array [entry_t] of request_rec;

  request_queue  : array [entry_t] of entry_t;
  queue_length   : 0 .. ENTRY_COUNT;

  response_valid : boolean;
  response_tag   : entry_t;
  response_error : boolean;
  response_page  : page_rec;

  cache_valid    : boolean;
  cache_key      : key_t;
  cache_page     : page_rec;

  version        : version_t;
  invalidates    : 0 .. INVALIDATE_LIMIT;
  dropped_fills  : 0 .. STRAY_LIMIT;

  -- Context table, idle when count and length are both zero and
  -- errored when only the length is zero
  counts         : array [message_t] of length_t;
  lengths        : array [message_t] of length_t;
  overrun_flag   : boolean;

  clear_state    : clear_state_t;
  clear_message  : message_t;

  -- Reference state. A message is failed from its overrun until the
  -- clear of its ID is carried out, and fresh from that clear until the
  -- next packet of the ID reads the context. With OVERRUN_CASES a packet
  -- decided after the clear can complete a new message with the same
  -- ID, so the clear also resets the completion of its ID.
  completions    : array [message_t] of 0 .. 1;
  failed         : array [message_t] of boolean;
  fresh          : array [message_t] of boolean;
  overrun_seen   : boolean;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

-- Packet 0 comes first and always misses, so with OVERRUN_CASES it fills
-- a key that the first packet of message 0 can then hit
function message_of(p : packet_t) : message_t;
begin
  if OVERRUN_CASES then
    if p = 0 then
      return 1;
    end;
    return 0;
  end;
  if p < 2 then
    return 0;
  end;
  return 1;
end;

function message_length(m : message_t) : length_t;
begin
  if m = 0 then
    return 2;
  end;
  return PACKET_COUNT - 2;
end;

function packet_offset(p : packet_t) : length_t;
var offset : length_t;
begin
  if packets[p].beyond then
    return message_length(message_of(p));
  end;
  offset := 0;
  for q : packet_t do
    if q < p & message_of(q) = message_of(p) then
      offset := offset + 1;
    end;
  end;
  return offset;
end;

function next_arrival() : packet_t;
begin
  for p : packet_t do
    if packets[p].state = ARRIVING then
      return p;
    end;
  end;
  return 0;
end;

function first_of(m : message_t) : packet_t;
begin
  for p : packet_t do
    if message_of(p) = m then
      return p;
    end;
  end;
  error "message without packets";
end;

function errored(m : message_t) : boolean;
begin
  return lengths[m] = 0 & counts[m] != 0;
end;

function pending(p : packet_t) : boolean;
begin
  return packets[p].state = LOOKED_UP | packets[p].state = HELD;
end;

function free_entries() : 0 .. ENTRY_COUNT;
var n : 0 .. ENTRY_COUNT;
begin
  n := 0;
  for e : entry_t do
    if entries[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_pipe() : 0 .. PACKET_COUNT;
var n : 0 .. PACKET_COUNT;
begin
  n := 0;
  for p : packet_t do
    if packets[p].state = LOOKED_UP then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting_on(t : entry_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state = WAITING & entries[e].tag = t
  end;
end;

function current_page(k : key_t) : page_rec;
var g : page_rec;
begin
  g.valid := true;
  g.key := k;
  g.version := version;
  return g;
end;

procedure clear_entry(e : entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].packet;
  undefine entries[e].key;
  undefine entries[e].tag;
  undefine entries[e].marked;
  undefine entries[e].drop;
  undefine entries[e].page;
end;

procedure clear_request(t : entry_t);
begin
  requests[t].state := IDLE;
  undefine requests[t].key;
end;

procedure clear_response();
begin
  response_valid := false;
  undefine response_tag;
  undefine response_error;
  undefine response_page;
end;

procedure reset_all();
begin
  for p : packet_t do
    packets[p].state := ARRIVING;
    undefine packets[p].key;
    undefine packets[p].seen;
    undefine packets[p].hit;
    undefine packets[p].filled;
    undefine packets[p].page;
    undefine packets[p].before_clear;
    undefine packets[p].draining;
    undefine packets[p].beyond;
    undefine packets[p].orphan;
  end;
  for e : entry_t do
    clear_entry(e);
    clear_request(e);
    undefine request_queue[e];
  end;
  queue_length := 0;
  clear_response();
  cache_valid := false;
  undefine cache_key;
  undefine cache_page;
  version := 0;
  invalidates := 0;
  dropped_fills := 0;
  for m : message_t do
    counts[m] := 0;
    lengths[m] := 0;
    completions[m] := 0;
    failed[m] := false;
    fresh[m] := false;
  end;
  overrun_flag := false;
  overrun_seen := false;
  clear_state := NO_CLEAR;
  undefine clear_message;
end;

-- A packet leaves the drain mask when it is placed or dropped
procedure finish(p : packet_t; state : packet_state_t);
begin
  packets[p].state := state;
  undefine packets[p].hit;
  undefine packets[p].filled;
  undefine packets[p].before_clear;
  undefine packets[p].beyond;
  undefine packets[p].orphan;
  if clear_state = CLEAR_DRAINING then
    packets[p].draining := false;
  end;
end;

-- Placement is the write request, which also counts the packet. An
-- idle context takes its length from the header.
procedure place(p : packet_t; page : page_rec);
var m : message_t;
begin
  assert packets[p].state != DROPPED "dropped packet is placed";
  assert packets[p].state != PLACED "packet placed twice";
  assert page.valid "packet placed with the page field of an error response";
  assert page.key = packets[p].key "packet placed with the page of another key";
  assert page.version >= packets[p].seen "packet placed with a page older than its lookup";
  m := message_of(p);
  assert !packets[p].orphan "packet held before an overrun is placed after its completion";
  assert !failed[m] "packet written into the buffer of an errored message";
  if clear_state = CLEAR_DONE & clear_message = m then
    assert !packets[p].before_clear "packet admitted before the clear is counted after it";
    cover "packet of a cleared message opens it again" true;
  end;

  finish(p, PLACED);
  packets[p].page := page;
  if counts[m] = 0 then
    lengths[m] := message_length(m);
  end;
  counts[m] := counts[m] + 1;
  if counts[m] = lengths[m] then
    for q : packet_t do
      if message_of(q) = m then
        assert packets[q].state = PLACED "completion before every packet is written";
      end;
    end;
    assert completions[m] = 0 "second completion of one message";
    completions[m] := 1;
    counts[m] := 0;
    lengths[m] := 0;
  end;
end;

-- A dropped packet is neither written nor counted, and its slots are
-- released by the discard path
procedure discard(p : packet_t);
begin
  finish(p, DROPPED);
  undefine packets[p].page;
end;

procedure drop(p : packet_t);
begin
  assert packets[p].state = HELD "drop of a packet that is not held";
  discard(p);
end;

-- The overrun completes its message with status 1 and leaves the
-- context errored, with the count after the add, which is never zero
procedure overrun(p : packet_t);
var m : message_t;
begin
  m := message_of(p);
  assert completions[m] = 0 "second completion of one message";
  assert !packets[p].orphan "packet held before an overrun is counted after its completion";
  if clear_state = CLEAR_DONE & clear_message = m then
    assert !packets[p].before_clear "packet admitted before the clear is counted after it";
  end;

  completions[m] := 1;
  failed[m] := true;
  overrun_seen := true;
  for q : packet_t do
    if q != p & message_of(q) = m & pending(q) then
      packets[q].orphan := true;
    end;
  end;

  counts[m] := counts[m] + 1;
  lengths[m] := 0;
  overrun_flag := true;
  discard(p);
end;

-- The first packet to read a context after its clear must find it idle
procedure check_fresh(m : message_t);
begin
  if fresh[m] then
    assert counts[m] = 0 & lengths[m] = 0 "first packet after a clear finds the context in use";
    fresh[m] := false;
  end;
end;

-- Count update at D3 of a hit or of a replay that is not a drop
procedure update(p : packet_t; page : page_rec);
var m : message_t;
var expected : length_t;
var outcome : outcome_t;
begin
  m := message_of(p);
  if counts[m] = 0 then
    expected := message_length(m);
  else
    expected := lengths[m];
  end;
  if errored(m) then
    outcome := ERRORED;
  elsif packet_offset(p) + 1 > expected then
    outcome := OVERRUN;
  else
    outcome := COUNTED;
  end;

  -- Errored cases, met at once when there are none
  cover "overrun opens the context"
    !OVERRUN_CASES | (outcome = OVERRUN & counts[m] = 0);
  cover "overrun of an open context"
    !OVERRUN_CASES | (outcome = OVERRUN & counts[m] != 0);
  cover "overrun of a hit"
    !OVERRUN_CASES | (outcome = OVERRUN & packets[p].state = LOOKED_UP);
  cover "overrun at a replay"
    !OVERRUN_CASES | (outcome = OVERRUN & packets[p].state = HELD);
  cover "hit dropped on an errored context"
    !OVERRUN_CASES | (outcome = ERRORED & packets[p].state = LOOKED_UP);
  cover "packet held before an overrun dropped at its replay"
    !OVERRUN_CASES | (outcome = ERRORED & packets[p].state = HELD & packets[p].orphan);
  cover "new message after the clear of an errored one"
    !OVERRUN_CASES | (fresh[m] & overrun_seen);
  cover "overrun during the drain of a clear"
    !OVERRUN_CASES | (outcome = OVERRUN & clear_state = CLEAR_DRAINING);

  check_fresh(m);
  switch outcome
  case ERRORED:
    discard(p);
  case OVERRUN:
    overrun(p);
  else
    place(p, page);
  end;
end;

startstate "reset"
begin
  reset_all();
end;

-- ---------------------------------------------------------------------
-- Header lookup and decision
-- ---------------------------------------------------------------------

-- Admission reserves a holding entry for every header between lookup
-- and decision, so the decision always finds a free entry. Packets are
-- looked up in order, and only the first of message 0 can be sent past
-- the end of its message. With OVERRUN_CASES software writes a clear
-- only once no packet of its message can still arrive, and sends the
-- next message with that ID after the clear.
ruleset k : key_t; beyond : boolean do
  rule "lookup"
    exists p : packet_t do packets[p].state = ARRIVING end
    & in_pipe() < PIPE_DEPTH
    & free_entries() > in_pipe()
    & (beyond -> (OVERRUN_CASES & next_arrival() = first_of(0)))
    & !(OVERRUN_CASES & clear_state = CLEAR_DRAINING
        & message_of(next_arrival()) = clear_message)
  ==>
  var p : packet_t;
  begin
    p := 0;
    while packets[p].state != ARRIVING do
      p := p + 1;
    end;
    packets[p].state := LOOKED_UP;
    packets[p].key := k;
    packets[p].seen := version;
    packets[p].filled := false;
    packets[p].beyond := beyond;
    packets[p].orphan := false;
    packets[p].hit := cache_valid & cache_key = k;
    if packets[p].hit then
      assert cache_page.valid & cache_page.key = k & cache_page.version = version
        "stale mapping hit";
      packets[p].page := cache_page;
    end;
    if clear_state != NO_CLEAR then
      packets[p].before_clear := false;
    end;
    if clear_state = CLEAR_DRAINING then
      packets[p].draining := false;
    end;
  end;
end;

rule "decide"
  in_pipe() > 0
==>
var p : packet_t;
var e : entry_t;
var k : key_t;
begin
  p := 0;
  while packets[p].state != LOOKED_UP do
    p := p + 1;
  end;
  k := packets[p].key;

  -- A miss is held whatever its context, and checked at its replay
  cover "miss held on an errored context"
    !OVERRUN_CASES | (!packets[p].hit & errored(message_of(p)));

  if packets[p].hit then
    cover "hit placed" true;
    update(p, packets[p].page);
  else
    assert free_entries() > 0 "no holding entry for a miss";
    e := 0;
    while entries[e].state != FREE do
      e := e + 1;
    end;
    packets[p].state := HELD;
    entries[e].packet := p;
    entries[e].key := k;

    -- Fill during the decision, merge, or new request. A marked request
    -- may carry an old mapping, so a miss never joins one.
    if packets[p].filled then
      cover "miss served by a fill during its decision" true;
      entries[e].state := READY;
      entries[e].drop := false;
      entries[e].page := packets[p].page;
    else
      entries[e].state := WAITING;
      entries[e].marked := false;
      entries[e].tag := e;
      for w : entry_t do
        if entries[w].state = WAITING & entries[w].key = k & !entries[w].marked & w != e then
          entries[e].tag := entries[w].tag;
        end;
      end;
      if entries[e].tag != e then
        cover "miss merged" true;
      else
        cover "miss beside a marked request sends its own"
          exists w : entry_t do
            entries[w].state = WAITING & entries[w].key = k & entries[w].marked
          end;
        assert requests[e].state = IDLE "tag reused while its request is outstanding";
        requests[e].state := QUEUED;
        requests[e].key := k;
        request_queue[queue_length] := e;
        queue_length := queue_length + 1;
      end;
    end;
    undefine packets[p].hit;
    undefine packets[p].filled;
    undefine packets[p].page;
  end;
end;

-- ---------------------------------------------------------------------
-- Miss port and responder
-- ---------------------------------------------------------------------

rule "request accepted"
  queue_length > 0
==>
var t : entry_t;
begin
  t := request_queue[0];
  assert requests[t].state = QUEUED "queued request in wrong state";
  requests[t].state := SENT;
  for i : entry_t do
    if i + 1 < queue_length then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  queue_length := queue_length - 1;
  undefine request_queue[queue_length];
end;

-- The responder answers outstanding requests in any order, each with
-- the current page or with an error
ruleset t : entry_t; errored : boolean do
  rule "respond"
    requests[t].state = SENT & !response_valid
  ==>
  begin
    requests[t].state := ANSWERED;
    response_valid := true;
    response_tag := t;
    response_error := errored;
    if errored then
      response_page.valid := false;
    else
      response_page := current_page(requests[t].key);
    end;
  end;
end;

-- The responder must never answer a live tag unasked, since the block
-- cannot tell that from the real fill. Only a fill naming no waiting
-- entry is modelled, and it is dropped and counted.
ruleset t : entry_t do
  rule "unsolicited fill"
    dropped_fills < STRAY_LIMIT & !waiting_on(t) & requests[t].state = IDLE
  ==>
  begin
    dropped_fills := dropped_fills + 1;
    cover "unsolicited fill dropped" true;
  end;
end;

rule "fill"
  response_valid
==>
var t : entry_t;
var k : key_t;
var errored : boolean;
var page : page_rec;
var marked : boolean;
begin
  t := response_tag;
  errored := response_error;
  page := response_page;

  -- The block would drop this fill and count it, but an answered
  -- request whose entries are gone means packets were lost.
  if !waiting_on(t) then
    error "fill of an answered request names no waiting entry";
  end;
  assert requests[t].state = ANSWERED "fill for a request that was not answered";
  k := entries[t].key;
  marked := entries[t].marked;

  -- Cache write
  cover "marked fill served its packets" marked & !errored;
  cover "error response on a marked request" marked & errored;
  if !marked & !errored then
    cover "fill evicts the other key" cache_valid;
    assert !(cache_valid & cache_key = k) "second fill of a mapping already cached";
    cache_valid := true;
    cache_key := k;
    cache_page := page;
  end;

  -- Entries of this request, then misses not yet decided
  for e : entry_t do
    if entries[e].state = WAITING & entries[e].tag = t then
      entries[e].state := READY;
      entries[e].drop := errored;
      if !errored then
        entries[e].page := page;
      end;
      undefine entries[e].tag;
      undefine entries[e].marked;
    end;
  end;

  for p : packet_t do
    if !marked & !errored & packets[p].state = LOOKED_UP & !packets[p].hit & packets[p].key = k then
      packets[p].filled := true;
      packets[p].page := page;
    end;
  end;
  cover "error response while a miss on its key is being decided"
    errored & exists p : packet_t do
      packets[p].state = LOOKED_UP & !packets[p].hit & packets[p].key = k
    end;

  clear_request(t);
  clear_response();
end;

-- ---------------------------------------------------------------------
-- Replay and invalidate
-- ---------------------------------------------------------------------

ruleset e : entry_t do
  rule "replay"
    entries[e].state = READY
  ==>
  var p : packet_t;
  begin
    p := entries[e].packet;
    assert packets[p].state = HELD "replay of a packet that is not held";
    if entries[e].drop then
      cover "held packet dropped" true;
      drop(p);
    else
      update(p, entries[e].page);
    end;
    clear_entry(e);
  end;
end;

-- Software changes the mapping of every key and then invalidates. The
-- sweep of the single set is taken as one step.
rule "invalidate"
  invalidates < INVALIDATE_LIMIT
==>
begin
  invalidates := invalidates + 1;
  version := version + 1;
  cache_valid := false;
  undefine cache_key;
  undefine cache_page;
  for e : entry_t do
    if entries[e].state = WAITING then
      entries[e].marked := true;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Clear
-- ---------------------------------------------------------------------

-- The drain mask takes every packet admitted and not yet placed or
-- dropped, whether still being decided or held
ruleset m : message_t do
  rule "clear write"
    clear_state = NO_CLEAR
  ==>
  begin
    cover "clear written while a packet held before the overrun waits"
      !OVERRUN_CASES | (errored(m) & exists p : packet_t do
                          pending(p) & packets[p].orphan
                        end);
    clear_state := CLEAR_DRAINING;
    clear_message := m;
    for p : packet_t do
      packets[p].draining := pending(p);
      if pending(p) then
        packets[p].before_clear := true;
      end;
    end;
  end;
end;

rule "clear"
  clear_state = CLEAR_DRAINING
  & forall p : packet_t do !packets[p].draining end
==>
begin
  assert forall p : packet_t do pending(p) -> !packets[p].before_clear end
    "clear carried out before its drain ended";
  cover "clear of an errored context" !OVERRUN_CASES | errored(clear_message);
  cover "clear after a drop" exists p : packet_t do
    message_of(p) = clear_message & packets[p].state = DROPPED
  end;
  cover "clear while a later packet is held" exists p : packet_t do
    packets[p].state = HELD
  end;
  counts[clear_message] := 0;
  lengths[clear_message] := 0;
  failed[clear_message] := false;
  if OVERRUN_CASES then
    completions[clear_message] := 0;
    fresh[clear_message] := true;
  end;
  clear_state := CLEAR_DONE;
  for p : packet_t do
    undefine packets[p].draining;
  end;
end;

-- ---------------------------------------------------------------------
-- End of traffic
-- ---------------------------------------------------------------------

-- Restart, so that the end of traffic is not a deadlock. A message
-- with a dropped packet stays open, and one that was cleared may have
-- lost the count of its earlier packets.
rule "traffic done"
  forall p : packet_t do packets[p].state = PLACED | packets[p].state = DROPPED end
  & clear_state != CLEAR_DRAINING
==>
begin
  for m : message_t do
    if (forall p : packet_t do message_of(p) = m -> packets[p].state = PLACED end)
       & !(clear_state = CLEAR_DONE & clear_message = m) then
      assert completions[m] = 1 "message never completed";
    end;
  end;
  for e : entry_t do
    assert entries[e].state = FREE "holding entry left after the traffic";
    assert requests[e].state = IDLE "request left after the traffic";
  end;
  reset_all();
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "one packet per entry"
  forall e : entry_t do
    entries[e].state != FREE ->
      (packets[entries[e].packet].state = HELD
       & forall f : entry_t do
           (f != e & entries[f].state != FREE) -> entries[f].packet != entries[e].packet
         end)
  end;

invariant "every held packet has an entry"
  forall p : packet_t do
    packets[p].state = HELD ->
      exists e : entry_t do entries[e].state != FREE & entries[e].packet = p end
  end;

invariant "a tag names one outstanding request"
  forall t : entry_t do
    requests[t].state != IDLE ->
      (entries[t].state = WAITING & entries[t].tag = t & entries[t].key = requests[t].key)
  end;

invariant "every waiting entry has its request"
  forall e : entry_t do
    entries[e].state = WAITING ->
      (requests[entries[e].tag].state != IDLE
       & requests[entries[e].tag].key = entries[e].key)
  end;

invariant "one live request per key"
  forall s : entry_t do forall t : entry_t do
    (s != t & requests[s].state != IDLE & requests[t].state != IDLE
     & requests[s].key = requests[t].key)
    -> (entries[s].marked | entries[t].marked)
  end end;

invariant "errored until cleared"
  forall m : message_t do failed[m] -> errored(m) end;

invariant "overrun flag is sticky"
  overrun_flag = overrun_seen;

invariant "cached mapping is current"
  cache_valid ->
    (cache_page.valid & cache_page.key = cache_key & cache_page.version = version);

liveness "every packet is placed or dropped"
  forall p : packet_t do packets[p].state = PLACED | packets[p].state = DROPPED end;

liveness "every clear is carried out"
  clear_state != CLEAR_DRAINING;
