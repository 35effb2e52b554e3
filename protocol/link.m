-- ============================================================================
-- link.m  --  L2 link messages between the block and the L2
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and link rules
-- ----------------------------------------------------------------------------
-- Each rule below is one that the block or the L2 must keep. The model passes
-- with all of them on, and the make fragment also checks a copy with each one
-- turned off, which must fail.

const
  LINES                    : 2;
  META_LINES               : 1;
  OTHER_LINES              : 1;
  FILL_CREDITS             : 4;
  WB_CREDITS               : 4;
  WB_LINES                 : 2;

  -- requests the L2 can hold, and whether its registered ready is modelled
  L2_REQUEST_ROOM          : 2;
  READY_LAG                : false;

  MISS_WAITS_FOR_WB_CREDIT : true;
  MISS_PROBES_OTHER_CACHE  : true;
  BINV_AFTER_LAST_CREDIT   : true;
  FILL_CREDITS_IN_ORDER    : true;
  WB_SENT_IN_ORDER         : true;
  REQUEST_READY_AHEAD      : true;
  MISS_WAITS_FOR_BINV      : true;
  REQUEST_LOADS_AT_BINV_READY_LOW : true;

type
  line_t       : 0..LINES-1;
  value_t      : 0..1;
  cache_t      : enum { DATA, META };
  beat_t       : 0..1;
  beat_count_t : 0..2;

  miss_state_t : enum { MISS_IDLE, MISS_PROBE, MISS_WAIT_WB, MISS_REQUEST,
                        MISS_PICKED, MISS_PRESENTED, MISS_SENT, MISS_BEAT0 };
  access_t     : enum { ACCESS_LOAD, ACCESS_STORE };
  wb_kind_t    : enum { WB_VICTIM, WB_ANSWER_DATA, WB_ANSWER_EMPTY };
  owner_t      : enum { OWNER_NONE, OWNER_BLOCK, OWNER_OTHER };
  l2_state_t   : enum { L2_IDLE, L2_GRANTING, L2_RECALL };
  quiesce_t    : enum { Q_RUN, Q_DRAIN, Q_WRITEBACK };

  cache_line_t : record
    valid : boolean;
    dirty : boolean;
    value : value_t;
  end;

  miss_entry_t : record
    state       : miss_state_t;
    access      : access_t;
    fill_value  : value_t;
    behind      : boolean;
    held_credit : boolean;
  end;

  wb_line_t : record
    kind     : wb_kind_t;
    line     : line_t;
    value    : value_t;
    sent     : beat_count_t;
    credited : beat_count_t;
  end;

  request_t : record
    line  : line_t;
    cache : cache_t;
  end;

  fill_beat_t : record
    line  : line_t;
    cache : cache_t;
    beat  : beat_t;
    value : value_t;
  end;

  wb_beat_t : record
    kind  : wb_kind_t;
    line  : line_t;
    beat  : beat_t;
    value : value_t;
    last  : boolean;
  end;

  directory_t : record
    owner       : owner_t;
    state       : l2_state_t;
    memory      : value_t;
    other_value : value_t;
    grant_cache : cache_t;
    grant_value : value_t;
    beats_left  : beat_count_t;
  end;

  request_index_t : 0..LINES-1;
  request_count_t : 0..LINES;
  binv_count_t    : 0..LINES;
  fill_index_t    : 0..FILL_CREDITS-1;
  fill_count_t    : 0..FILL_CREDITS;
  wb_index_t      : 0..WB_CREDITS-1;
  wb_count_t      : 0..WB_CREDITS;
  wb_line_index_t : 0..WB_LINES-1;
  wb_line_count_t : 0..WB_LINES;

var
  -- block
  cache            : array [cache_t] of array [line_t] of cache_line_t;
  miss             : array [cache_t] of array [line_t] of miss_entry_t;
  wb_line          : array [wb_line_index_t] of wb_line_t;
  wb_line_count    : wb_line_count_t;
  wb_credits       : wb_count_t;
  quiesce          : quiesce_t;
  flush_data       : boolean;

  -- channels
  request_queue    : array [request_index_t] of request_t;
  request_count    : request_count_t;
  l2_req_ready     : boolean;
  req_ready_in     : boolean;
  -- back-invalidates presented by the L2, oldest first; the first
  -- binv_accepted of them have been accepted by the block and not yet answered
  binv_queue       : array [request_index_t] of line_t;
  binv_count       : binv_count_t;
  binv_accepted    : binv_count_t;
  fill_queue       : array [fill_index_t] of fill_beat_t;
  fill_count       : fill_count_t;
  fill_credit_queue: array [fill_index_t] of fill_beat_t;
  fill_credit_count: fill_count_t;
  wb_queue         : array [wb_index_t] of wb_beat_t;
  wb_count         : wb_count_t;
  wb_credit_count  : wb_count_t;

  -- L2
  directory        : array [line_t] of directory_t;
  l2_fill_credits  : fill_count_t;
  grant_log        : array [fill_index_t] of fill_beat_t;
  grant_log_count  : fill_count_t;

  -- last value written to each line by anyone, in the order of the writes
  last_written     : array [line_t] of value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function other_cache(c : cache_t) : cache_t;
begin
  if c = DATA then
    return META;
  else
    return DATA;
  end;
end;

function beats_of(k : wb_kind_t) : beat_count_t;
begin
  if k = WB_ANSWER_EMPTY then
    return 1;
  else
    return 2;
  end;
end;

function line_in_wb(l : line_t) : boolean;
begin
  for i : wb_line_index_t do
    if i < wb_line_count & wb_line[i].line = l then
      return true;
    end;
  end;
  return false;
end;

-- A back-invalidate of the line that the block has accepted and not yet
-- answered, and one that the L2 presents and the block has not yet accepted.
function line_binv_accepted(l : line_t) : boolean;
begin
  for i : request_index_t do
    if i < binv_accepted & binv_queue[i] = l then
      return true;
    end;
  end;
  return false;
end;

function line_binv_presented(l : line_t) : boolean;
begin
  for i : request_index_t do
    if i >= binv_accepted & i < binv_count & binv_queue[i] = l then
      return true;
    end;
  end;
  return false;
end;

-- An answer to a back-invalidate of the line in a write-back line, from its
-- forming until the credit of its last beat has returned.
function line_answer_in_wb(l : line_t) : boolean;
begin
  for i : wb_line_index_t do
    if i < wb_line_count & wb_line[i].line = l & wb_line[i].kind != WB_VICTIM then
      return true;
    end;
  end;
  return false;
end;

-- The request pins hold one request at a time, from the edge that loads it
-- until the L2 takes it.
function request_pins_busy() : boolean;
begin
  return exists c : cache_t do exists l : line_t do
    miss[c][l].state = MISS_PICKED | miss[c][l].state = MISS_PRESENTED
  end end;
end;

function request_picked() : boolean;
begin
  return exists c : cache_t do exists l : line_t do
    miss[c][l].state = MISS_PICKED
  end end;
end;

procedure clear_miss(c : cache_t; l : line_t);
begin
  miss[c][l].state := MISS_IDLE;
  undefine miss[c][l].access;
  undefine miss[c][l].fill_value;
  miss[c][l].behind := false;
  miss[c][l].held_credit := false;
  miss[other_cache(c)][l].behind := false;
end;

procedure drop_line(c : cache_t; l : line_t);
begin
  cache[c][l].valid := false;
  cache[c][l].dirty := false;
  undefine cache[c][l].value;
end;

procedure push_wb_line(k : wb_kind_t; l : line_t; v : value_t);
begin
  assert wb_line_count < WB_LINES "write-back line overflow";
  wb_line[wb_line_count].kind := k;
  wb_line[wb_line_count].line := l;
  if k = WB_ANSWER_EMPTY then
    undefine wb_line[wb_line_count].value;
  else
    wb_line[wb_line_count].value := v;
  end;
  wb_line[wb_line_count].sent := 0;
  wb_line[wb_line_count].credited := 0;
  wb_line_count := wb_line_count + 1;
end;

procedure pop_wb_line();
begin
  for i : wb_line_index_t do
    if i + 1 < wb_line_count then
      wb_line[i] := wb_line[i + 1];
    end;
  end;
  wb_line_count := wb_line_count - 1;
  undefine wb_line[wb_line_count];
end;

procedure push_fill_credit(b : fill_beat_t);
begin
  assert fill_credit_count < FILL_CREDITS "fill credit overflow";
  fill_credit_queue[fill_credit_count] := b;
  fill_credit_count := fill_credit_count + 1;
end;

-- The L2 drives l2_req_ready for the edge after next, since the block
-- registers it first. A request may still come on the ready that the block
-- holds now, so that one is counted as taken. Without READY_LAG the L2 has
-- room for every request and ready stays high.
function l2_ready_for_next_cycle() : boolean;
begin
  if !READY_LAG then
    return true;
  elsif REQUEST_READY_AHEAD then
    return request_count + (req_ready_in ? 1 : 0) < L2_REQUEST_ROOM;
  else
    return request_count < L2_REQUEST_ROOM;
  end;
end;

-- One clock edge on the request channel: the block registers the L2's ready
-- and the L2 drives it again from its room after the edge.
procedure request_edge();
begin
  req_ready_in := l2_req_ready;
  l2_req_ready := l2_ready_for_next_cycle();
end;

procedure grant_other(l : line_t);
begin
  assert directory[l].memory = last_written[l] "other core granted a stale line";
  directory[l].owner := OWNER_OTHER;
  directory[l].other_value := directory[l].memory;
  directory[l].state := L2_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for c : cache_t do
    for l : line_t do
      cache[c][l].valid := false;
      cache[c][l].dirty := false;
      undefine cache[c][l].value;
      clear_miss(c, l);
    end;
  end;
  undefine wb_line;
  wb_line_count := 0;
  wb_credits := WB_CREDITS;
  quiesce := Q_RUN;
  flush_data := false;

  undefine request_queue;
  request_count := 0;
  req_ready_in := !READY_LAG;
  l2_req_ready := true;
  undefine binv_queue;
  binv_count := 0;
  binv_accepted := 0;
  undefine fill_queue;
  fill_count := 0;
  undefine fill_credit_queue;
  fill_credit_count := 0;
  undefine wb_queue;
  wb_count := 0;
  wb_credit_count := 0;

  for l : line_t do
    directory[l].owner := OWNER_NONE;
    directory[l].state := L2_IDLE;
    directory[l].memory := 0;
    undefine directory[l].other_value;
    undefine directory[l].grant_cache;
    undefine directory[l].grant_value;
    directory[l].beats_left := 0;
    last_written[l] := 0;
  end;
  l2_fill_credits := FILL_CREDITS;
  undefine grant_log;
  grant_log_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Block: accesses from the pipes
-- ----------------------------------------------------------------------------
-- A hit completes at once. A miss takes the line's miss entry and completes
-- when the fill's last beat is written.

ruleset c : cache_t; l : line_t; a : access_t do
  rule "block access"
    quiesce = Q_RUN & miss[c][l].state = MISS_IDLE & !miss[c][l].held_credit &
    (c = DATA | l < META_LINES)
  ==>
  begin
    if cache[c][l].valid then
      if a = ACCESS_LOAD then
        assert cache[c][l].value = last_written[l] "load hit returned a stale value";
      else
        cache[c][l].value := 1 - last_written[l];
        cache[c][l].dirty := true;
        last_written[l] := cache[c][l].value;
      end;
    else
      miss[c][l].state := MISS_PROBE;
      miss[c][l].access := a;
      miss[c][l].behind := miss[other_cache(c)][l].state != MISS_IDLE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block: victim eviction
-- ----------------------------------------------------------------------------
-- Any line may be picked as a victim. Clean lines are dropped without a
-- message, dirty ones go to a write-back line.

ruleset c : cache_t; l : line_t do
  rule "block evicts a line"
    cache[c][l].valid & (!cache[c][l].dirty | wb_line_count < WB_LINES)
  ==>
  begin
    if cache[c][l].dirty then
      push_wb_line(WB_VICTIM, l, cache[c][l].value);
    end;
    drop_line(c, l);
  end;
end;

-- ----------------------------------------------------------------------------
-- Block: miss entry steps
-- ----------------------------------------------------------------------------

ruleset c : cache_t; l : line_t do

  -- Misses of both caches to one physical line are serialized in allocation
  -- order, and the other cache's copy leaves before the request, so the block
  -- never holds two. The younger miss waits for the older one to finish.
  rule "miss probes the other cache"
    miss[c][l].state = MISS_PROBE &
    (!miss[c][l].behind | miss[other_cache(c)][l].state = MISS_IDLE) &
    (!MISS_PROBES_OTHER_CACHE | !cache[other_cache(c)][l].dirty |
     wb_line_count < WB_LINES)
  ==>
  begin
    if MISS_PROBES_OTHER_CACHE & cache[other_cache(c)][l].valid then
      if cache[other_cache(c)][l].dirty then
        push_wb_line(WB_VICTIM, l, cache[other_cache(c)][l].value);
      end;
      drop_line(other_cache(c), l);
    end;
    miss[c][l].state := MISS_WAIT_WB;
  end;

  rule "miss waits for the line's write-back credit"
    miss[c][l].state = MISS_WAIT_WB &
    (!MISS_WAITS_FOR_WB_CREDIT | !line_in_wb(l))
  ==>
  begin
    miss[c][l].state := MISS_REQUEST;
  end;

  -- From the acceptance of a back-invalidate of its line until the credit of
  -- the answer's last beat has returned, a miss loads no request onto the
  -- pins. The pick stands for the cycle before the loading edge: it sees
  -- every acceptance up to the edge before, and the block holds
  -- l2_binv_ready low in that cycle, so that nothing is accepted at the
  -- loading edge itself, which the pick could not see.
  rule "miss picks its request"
    miss[c][l].state = MISS_REQUEST & !request_pins_busy() &
    (!MISS_WAITS_FOR_BINV | (!line_binv_accepted(l) & !line_answer_in_wb(l)))
  ==>
  begin
    miss[c][l].state := MISS_PICKED;
  end;

  -- The edge that loads the request onto the pins. The L2 sees it presented
  -- and holds it against the back-invalidates that it has handed over: one
  -- of that line accepted by the block and not yet answered forbids it. A
  -- request already presented when its line's back-invalidate is accepted
  -- stays on the pins.
  rule "request is loaded onto the pins"
    miss[c][l].state = MISS_PICKED
  ==>
  begin
    if directory[l].state = L2_RECALL & !line_binv_presented(l) then
      error "request presented for a line whose back-invalidate is not answered";
    end;
    miss[c][l].state := MISS_PRESENTED;
  end;

  -- A request is taken at an edge where the block's registered ready is
  -- high, one cycle after the L2 drove it.
  rule "L2 takes the request on the pins"
    miss[c][l].state = MISS_PRESENTED & req_ready_in
  ==>
  begin
    if request_count >= L2_REQUEST_ROOM then
      error "request taken while the L2 has no room";
    end;
    request_queue[request_count].line := l;
    request_queue[request_count].cache := c;
    request_count := request_count + 1;
    miss[c][l].state := MISS_SENT;
    request_edge();
  end;

  -- Only used when credits are returned per line rather than per beat.
  rule "miss returns its held beat credits"
    miss[c][l].held_credit & fill_credit_count + 2 <= FILL_CREDITS
  ==>
  var b : fill_beat_t;
  begin
    b.line := l;
    b.cache := c;
    b.value := miss[c][l].fill_value;
    b.beat := 0;
    push_fill_credit(b);
    b.beat := 1;
    push_fill_credit(b);
    clear_miss(c, l);
  end;

end;

-- An edge at which no request is taken. Only edges that change the ready
-- registers are explored.
rule "request channel clock edge"
  READY_LAG &
  (req_ready_in != l2_req_ready | l2_req_ready != l2_ready_for_next_cycle())
==>
begin
  request_edge();
end;

-- ----------------------------------------------------------------------------
-- Block: fill beats
-- ----------------------------------------------------------------------------
-- Beats are written in arrival order. A beat's credit goes back once the beat
-- is in the banks, and the last beat's once the line is valid, so credits
-- return in the order in which the beats arrived.

rule "block takes a fill beat"
  fill_count > 0
==>
var b : fill_beat_t;
begin
  b := fill_queue[0];
  for i : fill_index_t do
    if i + 1 < fill_count then
      fill_queue[i] := fill_queue[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];

  alias m : miss[b.cache][b.line] do
    if b.beat = 0 then
      if m.state != MISS_SENT then
        error "fill beat 0 for a line with no request outstanding";
      end;
      m.state := MISS_BEAT0;
      m.fill_value := b.value;
      if FILL_CREDITS_IN_ORDER then
        push_fill_credit(b);
      end;
    else
      if m.state != MISS_BEAT0 then
        error "fill beat 1 without beat 0";
      end;
      if cache[other_cache(b.cache)][b.line].valid then
        error "line valid in both caches";
      end;
      assert b.value = last_written[b.line] "fill returned a stale line";
      cache[b.cache][b.line].valid := true;
      cache[b.cache][b.line].dirty := false;
      cache[b.cache][b.line].value := b.value;

      -- the waiting access completes before the line can leave again
      if m.access = ACCESS_LOAD then
        assert cache[b.cache][b.line].value = last_written[b.line] "load miss returned a stale value";
      else
        cache[b.cache][b.line].value := 1 - last_written[b.line];
        cache[b.cache][b.line].dirty := true;
        last_written[b.line] := cache[b.cache][b.line].value;
      end;

      if FILL_CREDITS_IN_ORDER then
        push_fill_credit(b);
        clear_miss(b.cache, b.line);
      else
        m.state := MISS_IDLE;
        m.behind := false;
        miss[other_cache(b.cache)][b.line].behind := false;
        undefine m.access;
        m.held_credit := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block: back-invalidates
-- ----------------------------------------------------------------------------
-- The block accepts back-invalidates in the order presented, at edges where
-- l2_binv_ready was high, which it is not in the cycle in which a request
-- is picked for the pins.

rule "block accepts a back-invalidate"
  binv_accepted < binv_count &
  !(REQUEST_LOADS_AT_BINV_READY_LOW & request_picked())
==>
begin
  binv_accepted := binv_accepted + 1;
end;

-- Both caches are probed. The answer takes a write-back line, so an
-- accepted back-invalidate waits while both are busy.

rule "block answers a back-invalidate"
  binv_accepted > 0 & wb_line_count < WB_LINES
==>
var l : line_t;
    answered : boolean;
begin
  l := binv_queue[0];
  for i : request_index_t do
    if i + 1 < binv_count then
      binv_queue[i] := binv_queue[i + 1];
    end;
  end;
  binv_count := binv_count - 1;
  binv_accepted := binv_accepted - 1;
  undefine binv_queue[binv_count];

  answered := false;
  for c : cache_t do
    if miss[c][l].state = MISS_BEAT0 | miss[c][l].held_credit then
      error "back-invalidate for a line whose fill is still arriving";
    end;
    if cache[c][l].valid then
      if cache[c][l].dirty then
        push_wb_line(WB_ANSWER_DATA, l, cache[c][l].value);
      else
        push_wb_line(WB_ANSWER_EMPTY, l, 0);
      end;
      drop_line(c, l);
      answered := true;
    end;
  end;

  -- not held, or a miss outstanding with no beat yet
  if !answered then
    push_wb_line(WB_ANSWER_EMPTY, l, 0);
  end;
end;

-- ----------------------------------------------------------------------------
-- Block: write-back beats and credits
-- ----------------------------------------------------------------------------

ruleset i : wb_line_index_t do
  rule "block sends a write-back beat"
    i < wb_line_count & wb_credits > 0 & wb_count < WB_CREDITS &
    wb_line[i].sent < beats_of(wb_line[i].kind) &
    (!WB_SENT_IN_ORDER | i = 0 | wb_line[i - 1].sent = beats_of(wb_line[i - 1].kind))
  ==>
  var b : wb_beat_t;
  begin
    b.kind := wb_line[i].kind;
    b.line := wb_line[i].line;
    b.beat := wb_line[i].sent;
    b.last := wb_line[i].sent + 1 = beats_of(wb_line[i].kind);
    if wb_line[i].kind = WB_ANSWER_EMPTY then
      undefine b.value;
    else
      b.value := wb_line[i].value;
    end;
    wb_queue[wb_count] := b;
    wb_count := wb_count + 1;
    wb_credits := wb_credits - 1;
    wb_line[i].sent := wb_line[i].sent + 1;
  end;
end;

-- Credits come back in beat order, so the oldest line with a beat sent and
-- not yet credited takes the credit.
rule "block takes a write-back credit"
  wb_credit_count > 0
==>
var taken : boolean;
begin
  wb_credit_count := wb_credit_count - 1;
  wb_credits := wb_credits + 1;
  taken := false;
  for i : wb_line_index_t do
    if !taken & i < wb_line_count then
      if wb_line[i].credited < wb_line[i].sent then
        wb_line[i].credited := wb_line[i].credited + 1;
        taken := true;
      end;
    end;
  end;
  if !taken then
    error "write-back credit with no beat outstanding";
  end;
  while wb_line_count > 0 & wb_line[0].credited = beats_of(wb_line[0].kind) do
    pop_wb_line();
  end;
end;

-- ----------------------------------------------------------------------------
-- Block: flush and configuration commit
-- ----------------------------------------------------------------------------
-- The pipes stop, every miss finishes, dirty metadata lines are written back
-- and, for a flush, both caches are emptied. Back-invalidates are answered
-- throughout.

ruleset data_too : boolean do
  rule "ring asks for a flush or commit"
    quiesce = Q_RUN
  ==>
  begin
    quiesce := Q_DRAIN;
    flush_data := data_too;
  end;
end;

rule "commit waits for the misses"
  quiesce = Q_DRAIN &
  forall c : cache_t do forall l : line_t do
    miss[c][l].state = MISS_IDLE & !miss[c][l].held_credit
  end end
==>
begin
  quiesce := Q_WRITEBACK;
end;

ruleset c : cache_t; l : line_t do
  rule "commit writes back a line"
    quiesce = Q_WRITEBACK & (c = META | flush_data) &
    cache[c][l].valid & (!cache[c][l].dirty | wb_line_count < WB_LINES)
  ==>
  begin
    if cache[c][l].dirty then
      push_wb_line(WB_VICTIM, l, cache[c][l].value);
    end;
    drop_line(c, l);
  end;
end;

rule "commit applies the new configuration"
  quiesce = Q_WRITEBACK &
  forall l : line_t do
    !cache[META][l].valid & (!flush_data | !cache[DATA][l].valid)
  end
==>
begin
  quiesce := Q_RUN;
  flush_data := false;
end;

-- ----------------------------------------------------------------------------
-- L2: requests, grants and fill beats
-- ----------------------------------------------------------------------------
-- One transaction per line at a time, requests taken in order.

rule "L2 grants a request"
  request_count > 0 & directory[request_queue[0].line].state = L2_IDLE
==>
var r : request_t;
begin
  r := request_queue[0];
  for i : request_index_t do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_queue[request_count];

  alias d : directory[r.line] do
    if d.owner = OWNER_OTHER then
      d.memory := d.other_value;
      undefine d.other_value;
    end;
    d.owner := OWNER_BLOCK;
    d.state := L2_GRANTING;
    d.grant_cache := r.cache;
    d.grant_value := d.memory;
    d.beats_left := 2;
  end;
end;

ruleset l : line_t do
  rule "L2 sends a fill beat"
    directory[l].state = L2_GRANTING & directory[l].beats_left > 0 &
    l2_fill_credits > 0
  ==>
  var b : fill_beat_t;
  begin
    b.line := l;
    b.cache := directory[l].grant_cache;
    b.beat := 2 - directory[l].beats_left;
    b.value := directory[l].grant_value;
    fill_queue[fill_count] := b;
    fill_count := fill_count + 1;
    grant_log[grant_log_count] := b;
    grant_log_count := grant_log_count + 1;
    l2_fill_credits := l2_fill_credits - 1;
    directory[l].beats_left := directory[l].beats_left - 1;
  end;
end;

-- The L2 counts credits against the beats it sent, in order, to learn when
-- the last beat of a grant is in the block.
rule "L2 takes a fill credit"
  fill_credit_count > 0
==>
var b : fill_beat_t;
    expected : fill_beat_t;
begin
  b := fill_credit_queue[0];
  for i : fill_index_t do
    if i + 1 < fill_credit_count then
      fill_credit_queue[i] := fill_credit_queue[i + 1];
    end;
  end;
  fill_credit_count := fill_credit_count - 1;
  undefine fill_credit_queue[fill_credit_count];

  expected := grant_log[0];
  for i : fill_index_t do
    if i + 1 < grant_log_count then
      grant_log[i] := grant_log[i + 1];
    end;
  end;
  grant_log_count := grant_log_count - 1;
  undefine grant_log[grant_log_count];
  l2_fill_credits := l2_fill_credits + 1;

  if expected.line != b.line | expected.cache != b.cache | expected.beat != b.beat then
    error "fill credit does not match the oldest beat the L2 sent";
  end;
  if expected.beat = 1 & directory[expected.line].state = L2_GRANTING then
    directory[expected.line].state := L2_IDLE;
    undefine directory[expected.line].grant_cache;
    undefine directory[expected.line].grant_value;
  end;
end;

-- ----------------------------------------------------------------------------
-- L2: the other core
-- ----------------------------------------------------------------------------

ruleset l : line_t do
  rule "other core asks for a line"
    l < OTHER_LINES & directory[l].owner != OWNER_OTHER &
    (directory[l].state = L2_IDLE |
     (!BINV_AFTER_LAST_CREDIT & directory[l].state = L2_GRANTING &
      directory[l].beats_left = 0)) &
    (directory[l].owner = OWNER_NONE | binv_count < LINES)
  ==>
  begin
    if directory[l].owner = OWNER_NONE then
      grant_other(l);
    else
      binv_queue[binv_count] := l;
      binv_count := binv_count + 1;
      directory[l].state := L2_RECALL;
    end;
  end;

  rule "other core stores"
    directory[l].owner = OWNER_OTHER
  ==>
  begin
    directory[l].other_value := 1 - last_written[l];
    last_written[l] := directory[l].other_value;
  end;

  rule "other core releases a line"
    directory[l].owner = OWNER_OTHER & directory[l].state = L2_IDLE
  ==>
  begin
    directory[l].memory := directory[l].other_value;
    undefine directory[l].other_value;
    directory[l].owner := OWNER_NONE;
  end;
end;

-- ----------------------------------------------------------------------------
-- L2: write-back beats
-- ----------------------------------------------------------------------------
-- Every beat is absorbed on arrival and its credit returned without waiting
-- for any request or fill.

rule "L2 takes a write-back beat"
  wb_count > 0
==>
var b : wb_beat_t;
begin
  b := wb_queue[0];
  for i : wb_index_t do
    if i + 1 < wb_count then
      wb_queue[i] := wb_queue[i + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb_queue[wb_count];
  wb_credit_count := wb_credit_count + 1;

  alias d : directory[b.line] do
    switch b.kind
    case WB_VICTIM:
      -- The block may evict a line before the L2 has seen the credit of its
      -- last fill beat, so a victim can arrive while the grant is still open.
      if d.owner != OWNER_BLOCK | (d.state = L2_GRANTING & d.beats_left > 0) then
        error "victim write-back of a line the block does not own";
      end;
      if b.last then
        d.memory := b.value;
        if d.state != L2_RECALL then
          d.owner := OWNER_NONE;
        end;
      end;
    case WB_ANSWER_DATA:
      if d.state != L2_RECALL then
        error "back-invalidate answer with no back-invalidate";
      end;
      if b.last then
        d.memory := b.value;
        grant_other(b.line);
      end;
    case WB_ANSWER_EMPTY:
      if d.state != L2_RECALL then
        error "back-invalidate answer with no back-invalidate";
      end;
      grant_other(b.line);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one copy of a line in the block"
  forall l : line_t do
    !(cache[DATA][l].valid & cache[META][l].valid)
  end;

invariant "block holds only lines the L2 gave it"
  forall c : cache_t do forall l : line_t do
    cache[c][l].valid -> directory[l].owner = OWNER_BLOCK
  end end;

invariant "cached copies hold the last value written"
  forall c : cache_t do forall l : line_t do
    cache[c][l].valid -> cache[c][l].value = last_written[l]
  end end;

invariant "the other core holds the last value written"
  forall l : line_t do
    directory[l].owner = OWNER_OTHER -> directory[l].other_value = last_written[l]
  end;

invariant "memory is current when no copy is dirty"
  forall l : line_t do
    (directory[l].owner != OWNER_OTHER &
     !(exists c : cache_t do cache[c][l].dirty end) &
     !(exists i : wb_line_index_t do i < wb_line_count & wb_line[i].line = l &
                                      wb_line[i].kind != WB_ANSWER_EMPTY end))
    -> directory[l].memory = last_written[l]
  end;

liveness "every transaction can finish"
  quiesce = Q_RUN & request_count = 0 & binv_count = 0 & fill_count = 0 &
  fill_credit_count = 0 & wb_count = 0 & wb_credit_count = 0 &
  wb_line_count = 0 &
  forall c : cache_t do forall l : line_t do
    miss[c][l].state = MISS_IDLE & !miss[c][l].held_credit
  end end &
  forall l : line_t do directory[l].state = L2_IDLE end;
