-- ============================================================================
-- txr_pipeline.m  Cycle model of the slice pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  QUEUES           : 2;
  TAGS             : 1;
  SLOTS            : 2;
  LOG_CREDITS      : 2;
  OUT_DEPTH        : 2;
  OUT_CREDITS      : 2;
  REFETCH_CREDITS  : 2;
  EPOCHS           : 8;
  GUARD_LIMIT      : 5;
  HISTORY          : 4;

  -- The two halves meet at the slice output register, and each stands in for
  -- the other with what the other is checked to guarantee there.
  SLICE            : 1;
  TOP              : 2;
  HALF             : SLICE;
  INVALIDATIONS    : false;
  PAIRS            : true;
  CHECK_DEADLOCK   : true;

  BUFFER_DEPTH     : OUT_CREDITS;

  LOG_STALL        : true;
  READ_AT_SELECT   : true;
  FILTER_COMPARE   : true;
  QUEUE_FROM_READ  : true;
  BYPASS_WHEN_EMPTY: true;
  ROOM_COUNTS_READ : true;

  NONE             : QUEUES;
  NO_FILL          : TAGS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  queue_t   : 0..QUEUES-1;
  invalid_t : 0..QUEUES;
  tag_t     : 0..TAGS-1;
  fill_t    : 0..TAGS;
  slot_t    : 0..SLOTS-1;
  age_t     : 0..EPOCHS-1;
  id_t      : enum { plain, first, second };

  entry_t : record
    valid  : boolean;
    queue  : queue_t;
    tag    : tag_t;
    wait   : boolean;
    marked : boolean;
    id     : id_t;
    stale  : boolean;
  end;

  -- epoch kept as the distance from the queue's epoch
  token_t : record
    age    : age_t;
    id     : id_t;
    stale  : boolean;
  end;

  read_t : record
    valid  : boolean;
    queue  : queue_t;
    slot   : slot_t;
    forced : boolean;
    token  : token_t;
  end;

  out_t : record
    valid       : boolean;
    queue       : queue_t;
    retranslate : boolean;
    id          : id_t;
    stale       : boolean;
  end;

  queue_state_t : record
    head     : slot_t;
    tail     : slot_t;
    count    : 0..SLOTS;
    waiting  : boolean;
    wait_tag : tag_t;
    guard    : 0..GUARD_LIMIT;
    ready    : boolean;
    mask     : boolean;
  end;

  state_t : record
    -- slice, log stage
    log_credits     : 0..LOG_CREDITS;
    log_return      : boolean;
    inv_slice       : invalid_t;
    log_count       : 0..LOG_CREDITS;
    log_fifo        : array [0..LOG_CREDITS-1] of entry_t;
    log_credit      : boolean;

    -- slice, queue state and ring memory
    queue           : array [queue_t] of queue_state_t;
    ring            : array [queue_t] of array [slot_t] of token_t;

    -- slice, read pipeline
    grant           : invalid_t;
    macro           : read_t;
    read            : read_t;

    -- slice, output
    out_count       : 0..OUT_DEPTH;
    out_fifo        : array [0..OUT_DEPTH-1] of out_t;
    room            : boolean;
    out_reg         : out_t;
    slice_credits   : 0..OUT_CREDITS;
    credit_in       : boolean;

    -- top, merger
    history         : array [1..HISTORY] of invalid_t;
    return_reg      : out_t;
    buffer_count    : 0..BUFFER_DEPTH;
    buffer          : array [0..BUFFER_DEPTH-1] of out_t;
    credit_reg      : boolean;
    credit_spine    : boolean;
    channel_credits : 0..REFETCH_CREDITS;
    credit_port     : boolean;
    refetch         : out_t;
    owed            : 0..REFETCH_CREDITS;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  s           : state_t;

  -- ghost: a chosen pair of tokens of one queue
  first_live  : boolean;
  second_live : boolean;
  pair_queue  : queue_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_out(var o : out_t);
begin
  undefine o;
  o.valid := false;
end;

function tagged(i : id_t) : boolean;
begin
  return i != plain;
end;

function names(v : invalid_t; q : queue_t) : boolean;
begin
  if v = NONE then return false; end;
  return v = q;
end;

procedure stale_token(var t : token_t);
begin
  if !isundefined(t.id) then
    if tagged(t.id) then t.stale := true; end;
  end;
end;

procedure stale_out(var o : out_t; q : queue_t);
begin
  if o.valid then
    if o.queue = q & tagged(o.id) then o.stale := true; end;
  end;
end;

-- Ghost marks of the slice half. The invalidation in the slice register
-- reaches every token that is in the slice, apart from the output register,
-- and each of them must leave the slice with retranslate set.
procedure mark_slice(var c : state_t; q : queue_t);
begin
  for i := 0 to LOG_CREDITS-1 do
    if i < c.log_count then
      if c.log_fifo[i].queue = q & tagged(c.log_fifo[i].id) then
        c.log_fifo[i].stale := true;
      end;
    end;
  end;
  for k : slot_t do stale_token(c.ring[q][k]); end;
  if c.macro.valid then
    if c.macro.queue = q then stale_token(c.macro.token); end;
  end;
  if c.read.valid then
    if c.read.queue = q then stale_token(c.read.token); end;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < c.out_count then stale_out(c.out_fifo[i], q); end;
  end;
end;

-- Ghost marks of the top half. The invalidation port register reaches every
-- token between the slice output register and the merger buffer, and the
-- refetch register, already on the pins, is left alone.
procedure mark_top(var c : state_t; q : queue_t);
begin
  stale_out(c.out_reg, q);
  stale_out(c.return_reg, q);
  for i := 0 to BUFFER_DEPTH-1 do
    if i < c.buffer_count then stale_out(c.buffer[i], q); end;
  end;
end;

-- Checks on a chosen token as it leaves the half.
procedure leave(o : out_t; from_slice : boolean);
begin
  if o.valid then
    if tagged(o.id) then
      if o.stale & !o.retranslate then
        if from_slice then
          error "token left the slice without retranslate";
        else
          error "token left on the refetch pins without retranslate";
        end;
      end;
      if o.queue != pair_queue then
        error "token left with the number of another queue";
      end;
      if o.id = second & first_live then
        error "tokens of a queue left out of log order";
      end;
      if o.id = first then first_live := false; end;
      if o.id = second then second_live := false; end;
      if !first_live & !second_live then undefine pair_queue; end;
    end;
  end;
end;

procedure choose(i : id_t; q : queue_t);
begin
  if i = first then
    first_live := true;
    pair_queue := q;
  end;
  if i = second then second_live := true; end;
end;

function count_out(o : out_t; i : id_t) : 0..1;
begin
  if o.valid then
    if o.id = i then return 1; end;
  end;
  return 0;
end;

function count_token(t : token_t; i : id_t) : 0..1;
begin
  if !isundefined(t.id) then
    if t.id = i then return 1; end;
  end;
  return 0;
end;

function copies(i : id_t) : 0..32;
var n : 0..32;
begin
  n := count_out(s.out_reg, i);
  if HALF = SLICE then
    for k := 0 to LOG_CREDITS-1 do
      if k < s.log_count then
        if s.log_fifo[k].id = i then n := n + 1; end;
      end;
    end;
    for q : queue_t do
      for k : slot_t do n := n + count_token(s.ring[q][k], i); end;
    end;
    if s.macro.valid then n := n + count_token(s.macro.token, i); end;
    if s.read.valid then n := n + count_token(s.read.token, i); end;
    for k := 0 to OUT_DEPTH-1 do
      if k < s.out_count then n := n + count_out(s.out_fifo[k], i); end;
    end;
  else
    n := n + count_out(s.return_reg, i) + count_out(s.refetch, i);
    for k := 0 to BUFFER_DEPTH-1 do
      if k < s.buffer_count then n := n + count_out(s.buffer[k], i); end;
    end;
  end;
  return n;
end;

function waits() : boolean;
begin
  for k := 0 to LOG_CREDITS-1 do
    if k < s.log_count then
      if s.log_fifo[k].wait then return true; end;
    end;
  end;
  for q : queue_t do
    if s.queue[q].waiting then return true; end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Slice half
-- ----------------------------------------------------------------------------

-- The log input stands for the slice log pins. An entry there left the miss
-- port two cycles before and was compared on its way out with the
-- invalidation that is now in spine stage B, which is the inv input of the
-- same cycle. Nothing compares it in the spine, so the spine is not modelled.
procedure slice_cycle(var c : state_t; log_queue : invalid_t; log_tag : tag_t;
                      log_wait : boolean; log_id : id_t; fill : fill_t;
                      inv : invalid_t; credit : boolean);
var e        : entry_t;
    q        : queue_t;
    g        : invalid_t;
    logged   : boolean;
    log_q    : queue_t;
    log_e    : entry_t;
    filtered : out_t;
    loaded   : boolean;
    picked   : 0..3;
    total    : 0..SLOTS+1;
begin
  -- ghost marks and checks
  if c.inv_slice != NONE then mark_slice(c, c.inv_slice); end;
  if log_queue != NONE then choose(log_id, log_queue); end;
  leave(c.out_reg, true);

  -- log pins and log credits
  clear_entry(e);
  if log_queue != NONE then
    e.valid  := true;
    e.queue  := log_queue;
    e.tag    := log_tag;
    e.wait   := log_wait;
    e.marked := names(inv, log_queue);
    e.id     := log_id;
    e.stale  := false;
  end;
  s.log_credits := c.log_credits - (e.valid ? 1 : 0) + (c.log_return ? 1 : 0);
  s.log_return := c.log_credit;
  s.inv_slice := inv;

  -- log FIFO compares
  for i := 0 to LOG_CREDITS-1 do
    if i < c.log_count then
      if c.log_fifo[i].wait & fill != NO_FILL then
        if c.log_fifo[i].tag = fill then c.log_fifo[i].wait := false; end;
      end;
      if names(c.inv_slice, c.log_fifo[i].queue) then
        c.log_fifo[i].marked := true;
      end;
    end;
  end;

  -- log stage
  logged := false;
  clear_entry(log_e);
  if c.log_count > 0 then
    log_e := c.log_fifo[0];
    log_q := log_e.queue;
    logged := c.queue[log_q].count < SLOTS | !LOG_STALL;
  end;
  s.log_count := c.log_count;
  s.log_fifo := c.log_fifo;
  if logged then
    for i := 0 to LOG_CREDITS-1 do
      if i + 1 < c.log_count then s.log_fifo[i] := c.log_fifo[i+1]; end;
    end;
    s.log_count := c.log_count - 1;
    clear_entry(s.log_fifo[s.log_count]);
  end;
  if e.valid then
    if s.log_count = LOG_CREDITS then
      error "log FIFO overflow";
    end;
    s.log_fifo[s.log_count] := e;
    s.log_count := s.log_count + 1;
  end;
  s.log_credit := logged;

  -- pick
  g := NONE;
  if c.room then
    for k : queue_t do
      if g = NONE & c.queue[k].ready & c.queue[k].mask then g := k; end;
    end;
    for k : queue_t do
      if g = NONE & c.queue[k].ready then g := k; end;
    end;
  end;
  s.grant := g;

  -- head select and macro read
  s.ring := c.ring;
  clear_read(s.macro);
  if c.grant != NONE then
    q := c.grant;
    s.macro.valid  := true;
    s.macro.queue  := q;
    s.macro.forced := c.queue[q].guard = GUARD_LIMIT;
    if READ_AT_SELECT then
      s.macro.token := c.ring[q][c.queue[q].head];
      undefine s.ring[q][c.queue[q].head];
    else
      s.macro.slot := c.queue[q].head;
    end;
  end;

  -- read register
  s.read := c.macro;
  if c.macro.valid & !READ_AT_SELECT then
    s.read.token := c.ring[c.macro.queue][c.macro.slot];
    undefine s.ring[c.macro.queue][c.macro.slot];
  end;

  -- epoch filter
  clear_out(filtered);
  if c.read.valid then
    q := c.read.queue;
    filtered.valid := true;
    filtered.queue := q;
    if !QUEUE_FROM_READ & c.grant != NONE then
      filtered.queue := c.grant;
    end;
    filtered.retranslate := c.read.forced | c.read.token.age != 0
                            | (FILTER_COMPARE & names(c.inv_slice, q));
    filtered.id := c.read.token.id;
    filtered.stale := c.read.token.stale;
  end;

  -- queue state
  for k : queue_t do
    alias before : c.queue[k]; after : s.queue[k] do
      total := before.count + ((logged & log_q = k) ? 1 : 0)
               - ((g != NONE & g = k) ? 1 : 0);
      -- without the log stall a write to a full ring replaces its oldest token
      if total > SLOTS then total := SLOTS; end;
      after.count := total;
      if logged & log_q = k & before.count = 0 then
        after.waiting := log_e.wait;
      elsif before.waiting & fill != NO_FILL then
        after.waiting := before.wait_tag != fill;
      end;
      if after.waiting then
        if logged & log_q = k & before.count = 0 then
          after.wait_tag := log_e.tag;
        end;
      else
        undefine after.wait_tag;
      end;
      if logged & log_q = k & log_e.marked then
        after.guard := GUARD_LIMIT;
      elsif before.count = 0 then
        after.guard := ((logged & log_q = k & names(c.inv_slice, k)) ? 1 : 0);
      elsif names(c.inv_slice, k) & before.guard < GUARD_LIMIT then
        after.guard := before.guard + 1;
      end;
      after.ready := after.count != 0 & !after.waiting;
      if c.grant != NONE & c.grant = k then
        after.head := (before.head + 1) % SLOTS;
      end;
      if logged & log_q = k then
        after.tail := (before.tail + 1) % SLOTS;
      end;
      if g != NONE then
        after.mask := k > g;
      end;
    end;
  end;

  -- epochs
  if c.inv_slice != NONE then
    q := c.inv_slice;
    for j : slot_t do
      if !isundefined(s.ring[q][j].age) then
        s.ring[q][j].age := (s.ring[q][j].age + 1) % EPOCHS;
      end;
    end;
    if s.macro.valid & !isundefined(s.macro.token.age) then
      if s.macro.queue = q then
        s.macro.token.age := (s.macro.token.age + 1) % EPOCHS;
      end;
    end;
    if s.read.valid then
      if s.read.queue = q then
        s.read.token.age := (s.read.token.age + 1) % EPOCHS;
      end;
    end;
  end;

  -- ring write
  if logged then
    alias slot : s.ring[log_q][c.queue[log_q].tail] do
      slot.age := (names(c.inv_slice, log_q) ? 1 : 0);
      slot.id := log_e.id;
      slot.stale := log_e.stale;
    end;
  end;

  -- Only a chosen token has its retranslate bit checked, and no epoch,
  -- forced flag or retranslate bit steers anything else, so they are cleared
  -- where they can no longer matter: on other tokens, on forced tokens, and
  -- in a ring whose saturated guard will force every token it holds.
  for k : queue_t do
    for j : slot_t do
      if !isundefined(s.ring[k][j].age) then
        if s.ring[k][j].id = plain
           | (s.queue[k].guard = GUARD_LIMIT & READ_AT_SELECT) then
          s.ring[k][j].age := 0;
        end;
      end;
    end;
  end;
  if s.macro.valid & READ_AT_SELECT then
    if s.macro.token.id = plain then s.macro.forced := false; end;
    if s.macro.forced | s.macro.token.id = plain then
      s.macro.token.age := 0;
    end;
  end;
  if s.read.valid then
    if s.read.token.id = plain then s.read.forced := false; end;
    if s.read.forced | s.read.token.id = plain then s.read.token.age := 0; end;
  end;

  -- An empty ring with no read on its way is turned back to slot 0. Nothing
  -- in the base revision depends on where a ring starts.
  for k : queue_t do
    if s.queue[k].count = 0 & READ_AT_SELECT
       & !(s.grant != NONE & s.grant = k) then
      s.queue[k].head := 0;
      s.queue[k].tail := 0;
    end;
  end;

  -- output FIFO, bypass and output register
  for i := 0 to OUT_DEPTH-1 do
    if i < c.out_count then
      if names(c.inv_slice, c.out_fifo[i].queue) then
        c.out_fifo[i].retranslate := true;
      end;
    end;
  end;
  loaded := false;
  clear_out(s.out_reg);
  s.out_fifo := c.out_fifo;
  s.out_count := c.out_count;
  if c.slice_credits > 0 then
    if c.out_count > 0 & (BYPASS_WHEN_EMPTY | !filtered.valid) then
      s.out_reg := c.out_fifo[0];
      for i := 0 to OUT_DEPTH-1 do
        if i + 1 < c.out_count then s.out_fifo[i] := c.out_fifo[i+1]; end;
      end;
      s.out_count := c.out_count - 1;
      clear_out(s.out_fifo[s.out_count]);
      loaded := true;
    elsif filtered.valid then
      s.out_reg := filtered;
      loaded := true;
      clear_out(filtered);
    end;
  end;
  if filtered.valid then
    if s.out_count = OUT_DEPTH then
      error "output FIFO overflow";
    end;
    s.out_fifo[s.out_count] := filtered;
    s.out_count := s.out_count + 1;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < s.out_count then
      if s.out_fifo[i].id = plain then s.out_fifo[i].retranslate := false; end;
    end;
  end;
  if s.out_reg.valid then
    if s.out_reg.id = plain then s.out_reg.retranslate := false; end;
  end;

  -- slice credits
  s.slice_credits := c.slice_credits - (loaded ? 1 : 0)
                     + (c.credit_in ? 1 : 0);
  s.credit_in := credit;

  -- room flag for the next cycle
  picked := (g != NONE ? 1 : 0) + (s.macro.valid ? 1 : 0)
            + ((ROOM_COUNTS_READ & s.read.valid) ? 1 : 0);
  s.room := s.out_count + picked <= OUT_DEPTH - 1;
end;

-- ----------------------------------------------------------------------------
-- Top half
-- ----------------------------------------------------------------------------

-- The out input stands for the slice output register of the next cycle.
-- The slice half shows that a token there has retranslate set for every
-- invalidation that the invalidation port held four or more cycles before,
-- so only the three latest are marked on the ghost here.
procedure top_cycle(var c : state_t; out_queue : invalid_t;
                    out_retranslate : boolean; out_id : id_t;
                    inv : invalid_t; credit : boolean);
var o      : out_t;
    popped : boolean;
begin
  -- ghost marks and checks at the pins
  if inv != NONE then mark_top(c, inv); end;
  if out_queue != NONE then choose(out_id, out_queue); end;
  leave(c.refetch, false);

  -- slice output register and slice credits
  clear_out(o);
  if out_queue != NONE then
    o.valid := true;
    o.queue := out_queue;
    o.retranslate := out_retranslate;
    o.id := out_id;
    o.stale := tagged(out_id)
               & (names(inv, out_queue) | names(c.history[1], out_queue)
                  | names(c.history[2], out_queue));
  end;
  s.out_reg := o;
  if c.slice_credits - (o.valid ? 1 : 0) + (c.credit_in ? 1 : 0)
     > OUT_CREDITS then
    error "slice credit counter above OUT_CREDITS";
  end;
  s.slice_credits := c.slice_credits - (o.valid ? 1 : 0)
                     + (c.credit_in ? 1 : 0);

  -- history
  s.history[1] := inv;
  for i := 2 to HISTORY do s.history[i] := c.history[i-1]; end;

  -- return register and merger buffer
  s.return_reg := c.out_reg;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < c.buffer_count then
      if names(inv, c.buffer[i].queue) then
        c.buffer[i].retranslate := true;
      end;
    end;
  end;
  popped := false;
  clear_out(s.refetch);
  s.buffer := c.buffer;
  s.buffer_count := c.buffer_count;
  if c.buffer_count > 0 & c.channel_credits > 0 then
    s.refetch := c.buffer[0];
    for i := 0 to BUFFER_DEPTH-1 do
      if i + 1 < c.buffer_count then s.buffer[i] := c.buffer[i+1]; end;
    end;
    s.buffer_count := c.buffer_count - 1;
    clear_out(s.buffer[s.buffer_count]);
    popped := true;
  end;
  if c.return_reg.valid then
    o := c.return_reg;
    if names(inv, o.queue) then o.retranslate := true; end;
    for i := 1 to HISTORY do
      if names(c.history[i], o.queue) then o.retranslate := true; end;
    end;
    if s.buffer_count = BUFFER_DEPTH then
      error "merger buffer overflow";
    end;
    s.buffer[s.buffer_count] := o;
    s.buffer_count := s.buffer_count + 1;
  end;

  -- credits
  s.credit_reg := popped;
  s.credit_spine := c.credit_reg;
  s.credit_in := c.credit_spine;
  s.credit_port := credit;
  if c.channel_credits - (popped ? 1 : 0) + (c.credit_port ? 1 : 0)
     > REFETCH_CREDITS then
    error "channel credit counter above REFETCH_CREDITS";
  end;
  s.channel_credits := c.channel_credits - (popped ? 1 : 0)
                       + (c.credit_port ? 1 : 0);
  s.owed := c.owed + (c.refetch.valid ? 1 : 0) - (credit ? 1 : 0);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  clear_out(s.out_reg);
  s.slice_credits := OUT_CREDITS;
  s.credit_in := false;
  if HALF = SLICE then
    s.log_credits := LOG_CREDITS;
    s.log_return := false;
    s.inv_slice := NONE;
    s.log_count := 0;
    s.log_credit := false;
    for q : queue_t do
      s.queue[q].head    := 0;
      s.queue[q].tail    := 0;
      s.queue[q].count   := 0;
      s.queue[q].waiting := false;
      s.queue[q].guard   := 0;
      s.queue[q].ready   := false;
      s.queue[q].mask    := false;
    end;
    s.grant := NONE;
    clear_read(s.macro);
    clear_read(s.read);
    s.out_count := 0;
    s.room := true;
  else
    for i := 1 to HISTORY do s.history[i] := NONE; end;
    clear_out(s.return_reg);
    s.buffer_count := 0;
    s.credit_reg := false;
    s.credit_spine := false;
    s.channel_credits := REFETCH_CREDITS;
    s.credit_port := false;
    clear_out(s.refetch);
    s.owed := 0;
  end;
  first_live := false;
  second_live := false;
  undefine pair_queue;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

ruleset log_queue : invalid_t; log_tag : tag_t; log_wait : boolean;
        log_id : id_t; fill : fill_t; inv : invalid_t; credit : boolean do

  rule "slice cycle"
    HALF = SLICE
    & (log_queue = NONE -> log_tag = 0 & !log_wait & log_id = plain)
    & (log_queue != NONE -> s.log_credits > 0)
    & (!log_wait -> log_tag = 0)
    & (log_queue != NONE & log_queue != 0 -> !log_wait)
    & (log_id = first -> !first_live & !second_live & log_queue = 0)
    & (log_id = second -> PAIRS & first_live & !second_live & log_queue = 0)
    & (PAIRS & first_live & !second_live & log_queue = 0 -> log_id = second)
    & (inv != NONE -> INVALIDATIONS)
    & (fill != NO_FILL -> waits())
    & (credit -> s.slice_credits + (s.credit_in ? 1 : 0) < OUT_CREDITS)
  ==>
  var c : state_t;
  begin
    c := s;
    slice_cycle(c, log_queue, log_tag, log_wait, log_id, fill, inv, credit);
  end;

end;

ruleset out_queue : invalid_t; out_retranslate : boolean; out_id : id_t;
        inv : invalid_t; credit : boolean do

  rule "top cycle"
    HALF = TOP
    & (out_queue = NONE -> !out_retranslate & out_id = plain)
    & (out_queue != NONE -> s.slice_credits > 0)
    & (out_id = first -> !first_live & !second_live & out_queue = 0)
    & (out_id = second -> PAIRS & first_live & !second_live & out_queue = 0)
    & (PAIRS & first_live & !second_live & out_queue = 0 -> out_id = second)
    & (inv != NONE -> INVALIDATIONS)
    & (credit -> s.owed > 0)
  ==>
  var c : state_t;
  begin
    c := s;
    top_cycle(c, out_queue, out_retranslate, out_id, inv, credit);
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "each chosen token in exactly one place"
  copies(first) = (first_live ? 1 : 0)
  & copies(second) = (second_live ? 1 : 0);

-- scenarios that must be reached in the halves that have them
cover "entry waits at the log FIFO head for a full ring"
  HALF = TOP
  | exists q : queue_t do
      s.log_count > 0 & s.log_fifo[0].queue = q & s.queue[q].count = SLOTS
    end;

cover "chosen token reaches the filter two invalidations past its guard"
  HALF = TOP | !INVALIDATIONS
  | (s.read.valid & s.read.token.id = first & !s.read.forced
     & s.read.token.age = GUARD_LIMIT + 1);

cover "invalidation meets the chosen token in the filter stage"
  HALF = TOP | !INVALIDATIONS
  | (s.read.valid & s.read.token.id = first
     & names(s.inv_slice, s.read.queue));

cover "invalidation meets a chosen token held in the merger without credits"
  HALF = SLICE
  | (s.buffer_count > 0 & s.channel_credits = 0 & tagged(s.buffer[0].id)
     & names(s.history[1], s.buffer[0].queue));

cover "only the oldest history register names the chosen token"
  HALF = SLICE
  | (s.return_reg.valid & tagged(s.return_reg.id)
     & !s.return_reg.retranslate
     & names(s.history[HISTORY], s.return_reg.queue)
     & forall i : 1..HISTORY-1 do
         !names(s.history[i], s.return_reg.queue)
       end);

-- Invalidations never steer a token, so runs with them may leave the
-- deadlock check to the runs without them.
liveness "every chosen token leaves"
  !CHECK_DEADLOCK | !first_live;
