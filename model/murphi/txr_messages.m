-- ============================================================================
-- txr_messages.m  Message model of the replay protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  QUEUES             : 2;
  TAGS               : 2;
  SLOTS              : 2;
  OUTSTANDING        : 2;
  WINDOW             : 2;
  LOG_DEPTH          : 2;
  OUT_DEPTH          : 2;
  CREDITS            : 2;
  EPOCHS             : 8;
  GUARD_LIMIT        : 5;
  READ_INVALIDATIONS : 2;
  INVALIDATED        : 1;

  SENDER_RULE_4      : true;
  OVERFLOW_STALL     : true;
  TAG_FROM_ENTRY     : true;
  MARK_SATURATES     : true;
  FORCED_AT_PICK     : true;
  LOST_COMPLETIONS   : true;
  RELEASES           : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  queue_t  : 0..QUEUES-1;
  tag_t    : scalarset(TAGS);
  offset_t : 0..WINDOW-1;
  age_t    : 0..EPOCHS-1;
  phase_t  : enum { normal, holding, relogging };

  entry_t : record
    queue  : queue_t;
    index  : offset_t;
    tag    : tag_t;
    wait   : boolean;
    marked : boolean;
    stale  : boolean;
  end;

  token_t : record
    index  : offset_t;
    tag    : tag_t;
    age    : age_t;
    stale  : boolean;
  end;

  refetch_t : record
    queue       : queue_t;
    index       : offset_t;
    tag         : tag_t;
    retranslate : boolean;
    stale       : boolean;
  end;

  logged_t : record
    index  : offset_t;
    tag    : tag_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- miss path up to the log stage
  log_count     : 0..LOG_DEPTH;
  log_fifo      : array [0..LOG_DEPTH-1] of entry_t;

  -- queue state and rings
  ring_count    : array [queue_t] of 0..SLOTS;
  ring          : array [queue_t] of array [0..SLOTS-1] of token_t;
  waiting       : array [queue_t] of boolean;
  wait_tag      : array [queue_t] of tag_t;
  guard         : array [queue_t] of 0..GUARD_LIMIT;

  -- read pipeline
  read_full     : boolean;
  read_queue    : queue_t;
  read_token    : token_t;
  read_forced   : boolean;
  read_seen     : 0..READ_INVALIDATIONS;

  -- output FIFO, return path and merger buffer
  out_count     : 0..OUT_DEPTH;
  out_fifo      : array [0..OUT_DEPTH-1] of refetch_t;
  credits       : 0..CREDITS;

  -- refetch channel
  refetch_count : 0..CREDITS;
  refetches     : array [0..CREDITS-1] of refetch_t;

  -- fetcher
  fetched       : array [queue_t] of 0..WINDOW;
  phase         : array [queue_t] of phase_t;
  sent_count    : array [queue_t] of 0..OUTSTANDING;
  sent          : array [queue_t] of array [0..OUTSTANDING-1] of logged_t;
  held_count    : array [queue_t] of 0..WINDOW;
  held          : array [queue_t] of array [0..WINDOW-1] of offset_t;

  -- translation agent
  pending       : array [tag_t] of boolean;

-- ----------------------------------------------------------------------------
-- Ownership count
-- ----------------------------------------------------------------------------

-- Counts every copy of every descriptor in one pass and compares the count
-- with the fetcher's window.
function owned_once() : boolean;
var n : array [queue_t] of array [offset_t] of 0..16;
begin
  for q : queue_t do
    for d : offset_t do n[q][d] := 0; end;
  end;
  for i := 0 to LOG_DEPTH-1 do
    if i < log_count then
      n[log_fifo[i].queue][log_fifo[i].index] :=
        n[log_fifo[i].queue][log_fifo[i].index] + 1;
    end;
  end;
  for q : queue_t do
    for i := 0 to SLOTS-1 do
      if i < ring_count[q] then
        n[q][ring[q][i].index] := n[q][ring[q][i].index] + 1;
      end;
    end;
    for i := 0 to WINDOW-1 do
      if i < held_count[q] then
        n[q][held[q][i]] := n[q][held[q][i]] + 1;
      end;
    end;
  end;
  if read_full then
    n[read_queue][read_token.index] := n[read_queue][read_token.index] + 1;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count then
      n[out_fifo[i].queue][out_fifo[i].index] :=
        n[out_fifo[i].queue][out_fifo[i].index] + 1;
    end;
  end;
  for i := 0 to CREDITS-1 do
    if i < refetch_count then
      n[refetches[i].queue][refetches[i].index] :=
        n[refetches[i].queue][refetches[i].index] + 1;
    end;
  end;
  for q : queue_t do
    for d : offset_t do
      if n[q][d] != (d < fetched[q] ? 1 : 0) then return false; end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Fetcher actions
-- ----------------------------------------------------------------------------

-- Descriptors are numbered from the oldest one not yet transmitted, so every
-- number of the queue moves down by one when that descriptor leaves.
procedure renumber(q : queue_t);
begin
  for i := 0 to LOG_DEPTH-1 do
    if i < log_count then
      if log_fifo[i].queue = q then
        log_fifo[i].index := log_fifo[i].index - 1;
      end;
    end;
  end;
  for i := 0 to SLOTS-1 do
    if i < ring_count[q] then ring[q][i].index := ring[q][i].index - 1; end;
  end;
  if read_full then
    if read_queue = q then read_token.index := read_token.index - 1; end;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count then
      if out_fifo[i].queue = q then
        out_fifo[i].index := out_fifo[i].index - 1;
      end;
    end;
  end;
  for i := 0 to CREDITS-1 do
    if i < refetch_count then
      if refetches[i].queue = q then
        refetches[i].index := refetches[i].index - 1;
      end;
    end;
  end;
  for i := 0 to OUTSTANDING-1 do
    if i < sent_count[q] then sent[q][i].index := sent[q][i].index - 1; end;
  end;
  for i := 0 to WINDOW-1 do
    if i < held_count[q] then held[q][i] := held[q][i] - 1; end;
  end;
end;

procedure transmit(q : queue_t; d : offset_t);
begin
  if d != 0 then
    error "descriptor transmitted out of order";
  end;
  fetched[q] := fetched[q] - 1;
  renumber(q);
end;

-- An entry for a descriptor that translated is logged for order only and
-- carries no tag.
procedure send_miss(q : queue_t; d : offset_t; miss : boolean; t : tag_t);
var e : entry_t;
begin
  assert log_count < LOG_DEPTH "miss sent without miss_ready";
  assert sent_count[q] < OUTSTANDING "more tokens outstanding than allowed";
  e.queue  := q;
  e.index  := d;
  e.wait   := miss;
  e.marked := false;
  e.stale  := false;
  sent[q][sent_count[q]].index := d;
  if miss then
    e.tag := t;
    sent[q][sent_count[q]].tag := t;
    pending[t] := true;
  else
    undefine e.tag;
  end;
  log_fifo[log_count] := e;
  log_count := log_count + 1;
  sent_count[q] := sent_count[q] + 1;
end;

-- Held descriptors are kept in descriptor order, whatever order they come
-- back in.
procedure hold(q : queue_t; d : offset_t);
var placed : boolean;
begin
  placed := false;
  for i := WINDOW-1 to 1 by -1 do
    if !placed & i <= held_count[q] then
      if held[q][i-1] > d then
        held[q][i] := held[q][i-1];
      else
        held[q][i] := d;
        placed := true;
      end;
    end;
  end;
  if !placed then held[q][0] := d; end;
  held_count[q] := held_count[q] + 1;
end;

function unhold(q : queue_t) : offset_t;
var d : offset_t;
begin
  d := held[q][0];
  for i := 0 to WINDOW-1 do
    if i + 1 < held_count[q] then
      held[q][i] := held[q][i+1];
    end;
  end;
  held_count[q] := held_count[q] - 1;
  undefine held[q][held_count[q]];
  return d;
end;

-- ----------------------------------------------------------------------------
-- Engine actions
-- ----------------------------------------------------------------------------

procedure fill(t : tag_t);
begin
  for i := 0 to LOG_DEPTH-1 do
    if i < log_count then
      if log_fifo[i].wait then
        if log_fifo[i].tag = t then log_fifo[i].wait := false; end;
      end;
    end;
  end;
  for q : queue_t do
    if waiting[q] then
      if wait_tag[q] = t then
        waiting[q] := false;
        undefine wait_tag[q];
      end;
    end;
  end;
end;

-- Once the guard saturates, every token of the ring is forced at its pick and
-- its epoch no longer matters. The ages are cleared, which merges states that
-- differ only there.
procedure forget_ages(q : queue_t);
begin
  if FORCED_AT_PICK & guard[q] = GUARD_LIMIT then
    for i := 0 to SLOTS-1 do
      if i < ring_count[q] then ring[q][i].age := 0; end;
    end;
  end;
end;

-- Token epochs are kept as their distance from the queue's epoch, which is
-- all the filter compares, so the queue's own epoch is not stored.
procedure invalidate(q : queue_t);
begin
  for i := 0 to LOG_DEPTH-1 do
    if i < log_count then
      if log_fifo[i].queue = q then
        log_fifo[i].marked := true;
        log_fifo[i].stale := true;
      end;
    end;
  end;

  for i := 0 to SLOTS-1 do
    if i < ring_count[q] then
      ring[q][i].age := (ring[q][i].age + 1) % EPOCHS;
      ring[q][i].stale := true;
    end;
  end;
  if read_full then
    if read_queue = q then
      if !read_forced then
        read_token.age := (read_token.age + 1) % EPOCHS;
      end;
      read_token.stale := true;
      read_seen := read_seen + 1;
    end;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count then
      if out_fifo[i].queue = q then
        out_fifo[i].retranslate := true;
        out_fifo[i].stale := true;
      end;
    end;
  end;

  if ring_count[q] != 0 & guard[q] < GUARD_LIMIT then
    guard[q] := guard[q] + 1;
  end;
  forget_ages(q);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  log_count := 0;
  undefine log_fifo;
  undefine ring;
  undefine wait_tag;
  read_full := false;
  undefine read_queue;
  undefine read_token;
  undefine read_forced;
  undefine read_seen;
  out_count := 0;
  undefine out_fifo;
  credits := CREDITS;
  refetch_count := 0;
  undefine refetches;
  undefine sent;
  undefine held;
  for q : queue_t do
    ring_count[q] := 0;
    waiting[q]    := false;
    guard[q]      := 0;
    fetched[q]    := 0;
    phase[q]      := normal;
    sent_count[q] := 0;
    held_count[q] := 0;
  end;
  for t : tag_t do pending[t] := false; end;
end;

-- ----------------------------------------------------------------------------
-- Fetcher rules
-- ----------------------------------------------------------------------------

ruleset q : queue_t; miss : boolean; t : tag_t do

  -- A descriptor that translates while nothing of its queue is outstanding
  -- is transmitted at once and never reaches the engine, so it is left out.
  rule "fetch"
    fetched[q] < WINDOW
    & (phase[q] = normal
       -> log_count < LOG_DEPTH & sent_count[q] < OUTSTANDING
          & (sent_count[q] > 0 | miss))
    & (phase[q] != normal -> !miss)
  ==>
  var d : offset_t;
  begin
    d := fetched[q];
    fetched[q] := fetched[q] + 1;
    if phase[q] = normal then
      send_miss(q, d, miss, t);
    else
      hold(q, d);
    end;
  end;

  rule "relog"
    held_count[q] > 0 & log_count < LOG_DEPTH & sent_count[q] < OUTSTANDING
    & (phase[q] = relogging | (phase[q] = holding & sent_count[q] = 0))
  ==>
  begin
    send_miss(q, unhold(q), miss, t);
    phase[q] := (held_count[q] = 0 ? normal : relogging);
  end;

end;

ruleset hit : boolean do

  rule "refetch"
    refetch_count > 0
  ==>
  var r : refetch_t;
      q : queue_t;
  begin
    r := refetches[0];
    for i := 0 to CREDITS-1 do
      if i + 1 < refetch_count then refetches[i] := refetches[i+1]; end;
    end;
    refetch_count := refetch_count - 1;
    undefine refetches[refetch_count];
    q := r.queue;

    -- checks against the log
    if sent_count[q] = 0 then
      error "refetch of a queue with nothing outstanding";
    end;
    if r.index != sent[q][0].index then
      error "refetch out of log order";
    end;
    if isundefined(r.tag) != isundefined(sent[q][0].tag) then
      error "refetch data differs from the logged entry";
    elsif !isundefined(r.tag) then
      if r.tag != sent[q][0].tag then
        error "refetch data differs from the logged entry";
      end;
    end;
    for i := 0 to OUTSTANDING-1 do
      if i + 1 < sent_count[q] then sent[q][i] := sent[q][i+1]; end;
    end;
    sent_count[q] := sent_count[q] - 1;
    undefine sent[q][sent_count[q]];

    -- credit return
    if credits = CREDITS then
      error "credit returned with the counter full";
    end;
    credits := credits + 1;

    -- descriptor re-read
    switch phase[q]
    case normal:
      if hit then
        transmit(q, r.index);
      else
        hold(q, r.index);
        phase[q] := (SENDER_RULE_4 ? holding : relogging);
      end;
    case holding:
      hold(q, r.index);
    case relogging:
      if hit then
        transmit(q, r.index);
      else
        hold(q, r.index);
        phase[q] := (SENDER_RULE_4 ? holding : relogging);
      end;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Translation agent and CSR rules
-- ----------------------------------------------------------------------------

ruleset t : tag_t do

  rule "completion"
    pending[t]
  ==>
  begin
    pending[t] := false;
    fill(t);
  end;

  rule "completion lost"
    LOST_COMPLETIONS & pending[t]
  ==>
  begin
    pending[t] := false;
  end;

end;

-- Invalidations go to queue 0 only. They change nothing of another queue, so
-- queue 1 stands for every queue they leave alone, and what holds for queue 0
-- holds for either queue.
ruleset q : 0..INVALIDATED-1 do

  -- The read pipeline lets at most two invalidations of the queue change the
  -- epoch between head select and filter. A third one meets the token in the
  -- filter stage or later, which the output path compare stands for here.
  rule "invalidation"
    !(read_full & read_queue = q & read_seen = READ_INVALIDATIONS)
  ==>
  begin
    cover "invalidation meets a token held for want of credits"
      credits = 0 & out_count > 0 & out_fifo[0].queue = q;
    invalidate(q);
  end;

end;

ruleset q : queue_t do

  rule "release"
    RELEASES
  ==>
  begin
    waiting[q] := false;
    undefine wait_tag[q];
  end;

end;

-- ----------------------------------------------------------------------------
-- Engine rules
-- ----------------------------------------------------------------------------

-- A queue that holds more tokens than its ring stalls the log stage, and so
-- every entry behind it, until a pick makes room.
rule "log"
  log_count > 0
  & (OVERFLOW_STALL -> ring_count[log_fifo[0].queue] < SLOTS)
==>
var e : entry_t;
    q : queue_t;
    t : token_t;
begin
  e := log_fifo[0];
  q := e.queue;

  for i := 0 to LOG_DEPTH-1 do
    if i + 1 < log_count then log_fifo[i] := log_fifo[i+1]; end;
  end;
  log_count := log_count - 1;
  undefine log_fifo[log_count];

  if ring_count[q] = SLOTS then
    for i := 0 to SLOTS-1 do
      if i + 1 < SLOTS then ring[q][i] := ring[q][i+1]; end;
    end;
    ring_count[q] := SLOTS - 1;
  end;

  t.index := e.index;
  if !TAG_FROM_ENTRY & waiting[q] then
    t.tag := wait_tag[q];
  elsif isundefined(e.tag) then
    undefine t.tag;
  else
    t.tag := e.tag;
  end;
  t.age   := 0;
  t.stale := e.stale;
  ring[q][ring_count[q]] := t;

  if ring_count[q] = 0 then
    waiting[q] := e.wait;
    if e.wait then wait_tag[q] := e.tag; else undefine wait_tag[q]; end;
  end;
  if e.marked & MARK_SATURATES then
    guard[q] := GUARD_LIMIT;
  end;
  ring_count[q] := ring_count[q] + 1;
  forget_ages(q);

  cover "marked entry logged to an empty ring"
    e.marked & ring_count[q] = 1;
end;

ruleset q : queue_t do

  rule "pick"
    !read_full & out_count < OUT_DEPTH & ring_count[q] > 0 & !waiting[q]
  ==>
  begin
    read_full   := true;
    read_queue  := q;
    read_token  := ring[q][0];
    read_forced := FORCED_AT_PICK & guard[q] = GUARD_LIMIT;
    read_seen   := 0;
    for i := 0 to SLOTS-1 do
      if i + 1 < ring_count[q] then ring[q][i] := ring[q][i+1]; end;
    end;
    ring_count[q] := ring_count[q] - 1;
    undefine ring[q][ring_count[q]];
    if ring_count[q] = 0 then
      guard[q] := 0;
    end;
  end;

end;

rule "filter"
  read_full
==>
var r : refetch_t;
    q : queue_t;
begin
  q := read_queue;
  assert out_count < OUT_DEPTH "output path overflow";
  r.queue       := q;
  r.index       := read_token.index;
  if isundefined(read_token.tag) then
    undefine r.tag;
  else
    r.tag := read_token.tag;
  end;
  r.stale       := read_token.stale;
  r.retranslate := read_forced | read_token.age != 0
                   | (!FORCED_AT_PICK & guard[q] = GUARD_LIMIT);
  out_fifo[out_count] := r;
  out_count := out_count + 1;

  cover "last token forced"
    read_forced & ring_count[q] = 0;

  read_full := false;
  undefine read_queue;
  undefine read_token;
  undefine read_forced;
  undefine read_seen;
end;

rule "pop"
  out_count > 0 & credits > 0
==>
var r : refetch_t;
begin
  r := out_fifo[0];
  for i := 0 to OUT_DEPTH-1 do
    if i + 1 < out_count then out_fifo[i] := out_fifo[i+1]; end;
  end;
  out_count := out_count - 1;
  undefine out_fifo[out_count];

  if r.stale & !r.retranslate then
    error "token left after an invalidation without retranslate";
  end;
  assert refetch_count < CREDITS "refetch sent without a credit";
  refetches[refetch_count] := r;
  refetch_count := refetch_count + 1;
  credits := credits - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every descriptor in exactly one place"
  owned_once();

invariant "credits conserved"
  credits + refetch_count = CREDITS;

cover "re-missed descriptor held behind outstanding tokens"
  exists q : queue_t do phase[q] = holding & sent_count[q] > 0 end;

liveness "every descriptor transmitted"
  forall q : queue_t do fetched[q] = 0 end;
