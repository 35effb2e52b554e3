-- ============================================================================
-- pipeline.m  --  store queue, waiting slots and miss entries by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------
const
  LINES                       : 2;
  WAYS                        : 2;
  SQ_ENTRIES                  : 2;
  SLOTS                       : 1;
  MISS_ENTRIES                : 2;
  DRAIN_PATIENCE              : 1;

  -- off only in runs cut down to five minutes
  SHADOW_WRITES               : true;
  FILL_ERRORS                 : true;
  CHECK_LIVENESS              : true;

  -- Every rule below is one of the design's. The model passes with all of
  -- them on, and the make fragment checks a copy with each one off, which
  -- must fail.
  LOAD_WAITS_FOR_CHECK        : true;
  TAIL_MARK                   : true;
  DRAIN_BLOCK                 : true;
  ENTRY_KEPT_FOR_HEAD         : true;
  VICTIM_REFETCH              : true;
  VICTIM_WAITS_FOR_DRAIN      : true;
  STORE_LOOKUP_SEES_PICK      : true;
  SLOT_SEES_DRAIN             : true;
  MISS_WAITS_FOR_WB_CREDIT    : true;
  REFETCH_FAILURE_KEEPS_ENTRY : true;

type
  line_t     : scalarset(LINES);
  way_t      : 0..WAYS-1;
  bit_t      : 0..1;
  sq_index_t : 0..SQ_ENTRIES-1;
  sq_count_t : 0..SQ_ENTRIES;
  slot_t     : 0..SLOTS-1;
  miss_t     : 0..MISS_ENTRIES-1;
  patience_t : 0..DRAIN_PATIENCE;

  way_rec_t : record
    valid        : boolean;
    fill_pending : boolean;
    dirty        : boolean;
    tag          : line_t;
    data         : bit_t;
  end;

  kind_t  : enum { STORE, SHADOW };
  check_t : enum { CHECK_S2, CHECK_S3, CHECK_DONE };

  -- held, seen and prior are kept for stores only. prior is the line's value
  -- in program order before the store, and is undefined for a store that
  -- program order drops (failed check or failed first fill).
  entry_t : record
    kind    : kind_t;
    line    : line_t;
    value   : bit_t;
    check   : check_t;
    pass    : boolean;
    has_way : boolean;
    way     : way_t;
    held    : boolean;
    seen    : boolean;
    prior   : bit_t;
  end;

  -- expected_* are the results in program order, set when the load is taken
  load_t : record
    valid          : boolean;
    line           : line_t;
    mark           : sq_count_t;
    expected_data  : bit_t;
    expected_fault : boolean;
    replay         : boolean;
    slot           : slot_t;
    hit            : boolean;
    way            : way_t;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_NEEDS_ENTRY, SLOT_WAIT_LINE,
                        SLOT_READY, SLOT_REPLAYING };

  slot_rec_t : record
    state          : slot_state_t;
    line           : line_t;
    mark           : sq_count_t;
    expected_data  : bit_t;
    expected_fault : boolean;
    captured       : boolean;
    data           : bit_t;
    failed         : boolean;
  end;

  miss_state_t : enum { MISS_IDLE, MISS_VICTIM, MISS_COPY, MISS_WAIT_WB,
                        MISS_REQUEST, MISS_BEAT0 };

  miss_rec_t : record
    state : miss_state_t;
    line  : line_t;
    way   : way_t;
  end;

  drain_state_t : enum { DRAIN_IDLE, DRAIN_READ, DRAIN_WRITE };

  wb_state_t : enum { WB_IDLE, WB_FULL, WB_CREDIT };

var
  way          : array [way_t] of way_rec_t;
  meta_valid   : array [line_t] of boolean;
  memory       : array [line_t] of bit_t;

  queue        : array [sq_index_t] of entry_t;
  queue_count  : sq_count_t;

  load_l1      : load_t;
  load_l2      : load_t;
  slot         : array [slot_t] of slot_rec_t;
  miss         : array [miss_t] of miss_rec_t;

  drain_state  : drain_state_t;
  drain_count  : sq_count_t;
  drain_way    : way_t;
  drain_wait   : patience_t;

  wb_state     : wb_state_t;
  wb_line      : line_t;
  wb_data      : bit_t;

  -- architectural state in program order
  program_data : array [line_t] of bit_t;
  program_meta : array [line_t] of boolean;
  store_lost   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_load(var l : load_t);
begin
  l.valid := false;
  undefine l.line;
  undefine l.mark;
  undefine l.expected_data;
  undefine l.expected_fault;
  undefine l.replay;
  undefine l.slot;
  undefine l.hit;
  undefine l.way;
end;

procedure clear_slot(s : slot_t);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].line;
  undefine slot[s].mark;
  undefine slot[s].expected_data;
  undefine slot[s].expected_fault;
  slot[s].captured := false;
  undefine slot[s].data;
  undefine slot[s].failed;
end;

procedure clear_miss(m : miss_t);
begin
  miss[m].state := MISS_IDLE;
  undefine miss[m].line;
  undefine miss[m].way;
end;

function free_misses() : 0..MISS_ENTRIES;
var n : 0..MISS_ENTRIES;
begin
  n := 0;
  for m : miss_t do
    if miss[m].state = MISS_IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function miss_for(x : line_t) : boolean;
begin
  for m : miss_t do
    if miss[m].state != MISS_IDLE then
      if miss[m].line = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].state = SLOT_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function cached_way_valid(x : line_t) : boolean;
begin
  for w : way_t do
    if way[w].valid then
      if way[w].tag = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function cached_way(x : line_t) : way_t;
begin
  for w : way_t do
    if way[w].valid then
      if way[w].tag = x then
        return w;
      end;
    end;
  end;
  error "no way holds the line";
end;

function drain_on(w : way_t) : boolean;
begin
  if drain_state != DRAIN_IDLE then
    if !isundefined(drain_way) then
      return drain_way = w;
    end;
  end;
  return false;
end;

-- A younger entry that overlaps a waiting load must not drain before it.
function drain_blocked(i : sq_index_t) : boolean;
begin
  if !DRAIN_BLOCK then
    return false;
  end;
  for s : slot_t do
    if slot[s].state != SLOT_FREE then
      if slot[s].line = queue[i].line & i >= slot[s].mark then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Allocate or merge. The last free entry is kept for the queue head.
procedure request_line(x : line_t; for_head : boolean; var done : boolean);
var taken : boolean;
begin
  done := false;
  if miss_for(x) then
    done := true;
  elsif free_misses() >= 2 | (free_misses() = 1 & (for_head | !ENTRY_KEPT_FOR_HEAD)) then
    taken := false;
    for m : miss_t do
      if !taken & miss[m].state = MISS_IDLE then
        miss[m].state := MISS_VICTIM;
        miss[m].line := x;
        taken := true;
      end;
    end;
    done := true;
  end;
end;

-- True when no store that program order keeps lies on line x between queue
-- index i and a load's mark.
function store_follows(i : sq_index_t; x : line_t; mark : sq_count_t) : boolean;
begin
  if mark <= i then
    return false;
  end;
  for j : sq_index_t do
    if j > i & j < mark & j < queue_count then
      if queue[j].kind = STORE & queue[j].line = x & !isundefined(queue[j].prior) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A store dropped for a fill error leaves program order, so the next store
-- of its line and the loads up to it fall back to its prior value. A store
-- that a load has seen stays in program order, so that the checks below
-- report the lost store.
procedure drop_store(i : sq_index_t);
var next : boolean;
begin
  alias d : queue[i] do
    if !d.seen & !isundefined(d.prior) then
      next := false;
      for j : sq_index_t do
        if !next & j > i & j < queue_count then
          if queue[j].kind = STORE & queue[j].line = d.line & !isundefined(queue[j].prior) then
            queue[j].prior := d.prior;
            next := true;
          end;
        end;
      end;
      if !next then
        program_data[d.line] := d.prior;
      end;
      if load_l1.valid then
        if load_l1.line = d.line & store_follows(i, d.line, load_l1.mark) then
          load_l1.expected_data := d.prior;
        end;
      end;
      for s : slot_t do
        if slot[s].state != SLOT_FREE then
          if slot[s].line = d.line & store_follows(i, d.line, slot[s].mark) then
            slot[s].expected_data := d.prior;
          end;
        end;
      end;
    end;
    d.check := CHECK_DONE;
    d.pass := false;
    undefine d.prior;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for w : way_t do
    way[w].valid := false;
    way[w].fill_pending := false;
    way[w].dirty := false;
    undefine way[w].tag;
    undefine way[w].data;
  end;
  for x : line_t do
    meta_valid[x] := true;
    memory[x] := 0;
    program_data[x] := 0;
    program_meta[x] := true;
  end;
  store_lost := false;
  undefine queue;
  queue_count := 0;
  clear_load(load_l1);
  clear_load(load_l2);
  for s : slot_t do
    clear_slot(s);
  end;
  for m : miss_t do
    clear_miss(m);
  end;
  drain_state := DRAIN_IDLE;
  drain_count := 0;
  undefine drain_way;
  drain_wait := 0;
  wb_state := WB_IDLE;
  undefine wb_line;
  undefine wb_data;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- Inputs: a load (or none), a store or shadow write (or none), a fill beat for
-- one miss entry and whether a last beat carries an error, the write-back
-- credit and write-back acceptance, a bank lost by the drain to a load, the
-- preferred victim way, and a store check held back by a metadata miss while
-- a load is in flight. Every read below uses the state at the start of the
-- cycle (old_*), every write lands at its end. An error is given on the last
-- beat only, because a fill with an error on either beat is not installed
-- and ends only after its last beat.

ruleset load_in : 0..LINES; store_in : 0..2*LINES; beat_in : 0..MISS_ENTRIES;
        fill_error : boolean; link_in : 0..1; bank_lost : boolean;
        victim_pick : way_t; check_late : boolean do
rule "clock"
  (load_in = 0 | free_slots() > (load_l1.valid & !load_l1.replay ? 1 : 0) +
                                 (load_l2.valid & !load_l2.replay ? 1 : 0)) &
  (store_in = 0 | queue_count < SQ_ENTRIES) &
  (store_in <= LINES | SHADOW_WRITES) &
  (beat_in = 0 | miss[beat_in - 1].state = MISS_REQUEST |
                 miss[beat_in - 1].state = MISS_BEAT0) &
  (!fill_error | (FILL_ERRORS & beat_in != 0 & miss[beat_in - 1].state = MISS_BEAT0)) &
  (link_in = 0 | wb_state != WB_IDLE) &
  (!bank_lost | (drain_state = DRAIN_IDLE & queue_count > 0 & drain_wait < DRAIN_PATIENCE &
                 load_l1.valid)) &
  (victim_pick = 0 | exists m : miss_t do miss[m].state = MISS_VICTIM end) &
  (!check_late | ((load_l1.valid | load_l2.valid) &
                  exists i : sq_index_t do i < queue_count & queue[i].check = CHECK_S3 end))
==>
var old_way     : array [way_t] of way_rec_t;
    old_meta    : array [line_t] of boolean;
    old_queue   : array [sq_index_t] of entry_t;
    old_count   : sq_count_t;
    retire      : sq_count_t;
    fill_done   : boolean;
    fill_way    : way_t;
    fill_line   : line_t;
    picked      : boolean;
    picked_way  : way_t;
    data        : bit_t;
    meta        : boolean;
    must_wait   : boolean;
    done        : boolean;
    new_load    : load_t;
    this_pick   : boolean;
    replayed    : boolean;
    found       : boolean;
    x           : line_t;
    k           : 0..LINES;
    entry       : entry_t;
    fault       : boolean;
    source      : sq_index_t;
begin
  old_way := way;
  old_meta := meta_valid;
  old_queue := queue;
  old_count := queue_count;
  retire := 0;
  fill_done := false;
  picked := false;
  undefine fill_way;
  undefine fill_line;
  undefine picked_way;

  -- --------------------------------------------------------------------------
  -- Load stage 2: bank read, queue snapshot, check, result or waiting slot
  -- --------------------------------------------------------------------------
  -- A load whose own fill failed returns code 4 at once, without waiting for
  -- older entries, because code 4 carries no data and older stores would not
  -- change it.
  if load_l2.valid & load_l2.replay then
    if slot[load_l2.slot].failed then
      clear_slot(load_l2.slot);
      clear_load(load_l2);
    end;
  end;

  if load_l2.valid then
    alias l : load_l2 do
      must_wait := false;
      found := false;
      undefine source;

      -- data: captured fill, else the bank
      if l.replay & slot[l.slot].captured then
        data := slot[l.slot].data;
        found := true;
      elsif l.hit then
        data := old_way[l.way].data;
        found := true;
      else
        undefine data;
      end;
      meta := old_meta[l.line];

      -- forward from older entries, youngest last
      for i : sq_index_t do
        if i < old_count & (i < l.mark | !TAIL_MARK) then
          if old_queue[i].line = l.line then
            if old_queue[i].check != CHECK_DONE then
              if LOAD_WAITS_FOR_CHECK then
                must_wait := true;
              end;
            elsif old_queue[i].kind = SHADOW then
              meta := old_queue[i].value = 1;
            elsif old_queue[i].pass then
              if old_queue[i].has_way then
                data := old_queue[i].value;
                found := true;
                source := i;
              else
                -- no forwarding before the line is held
                must_wait := true;
                undefine source;
              end;
            end;
          end;
        end;
      end;

      fault := !meta;
      if !must_wait & (found | fault) then
        -- result
        if fault then
          assert l.expected_fault "load returned data where program order faults";
        else
          assert !l.expected_fault "load faulted where program order does not";
          assert data = l.expected_data "load returned a value out of program order";
          if !isundefined(source) then
            queue[source].seen := true;
          end;
        end;
        if l.replay then
          clear_slot(l.slot);
        end;
      else
        -- waiting slot
        if !l.replay then
          done := false;
          for s : slot_t do
            if !done & slot[s].state = SLOT_FREE then
              slot[s].line := l.line;
              slot[s].mark := l.mark;
              slot[s].expected_data := l.expected_data;
              slot[s].expected_fault := l.expected_fault;
              slot[s].captured := false;
              slot[s].failed := false;
              undefine slot[s].data;
              l.slot := s;
              done := true;
            end;
          end;
          assert done "load accepted without a free waiting slot";
        end;
        if must_wait | found then
          slot[l.slot].state := SLOT_READY;
        else
          request_line(l.line, false, done);
          if done then
            slot[l.slot].state := SLOT_WAIT_LINE;
          else
            slot[l.slot].state := SLOT_NEEDS_ENTRY;
          end;
        end;
      end;
    end;
    clear_load(load_l2);
  end;

  -- --------------------------------------------------------------------------
  -- Store pipe: check in stages 2 and 3
  -- --------------------------------------------------------------------------
  for i : sq_index_t do
    if i < old_count then
      if old_queue[i].check = CHECK_S3 then
        if !check_late then
          queue[i].check := CHECK_DONE;
        end;
      elsif old_queue[i].check = CHECK_S2 & old_queue[i].kind = SHADOW then
        -- misalignment only, never metadata
        queue[i].pass := true;
        queue[i].check := CHECK_S3;
      elsif old_queue[i].check = CHECK_S2 then
        meta := old_meta[old_queue[i].line];
        for j : sq_index_t do
          if j < i then
            if old_queue[j].line = old_queue[i].line & old_queue[j].kind = SHADOW then
              meta := old_queue[j].value = 1;
            end;
          end;
        end;
        queue[i].pass := meta;
        queue[i].check := CHECK_S3;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Drain
  -- --------------------------------------------------------------------------
  if drain_state = DRAIN_WRITE then
    for i : sq_index_t do
      if i < drain_count then
        if old_queue[i].kind = SHADOW then
          meta_valid[old_queue[i].line] := old_queue[i].value = 1;
        else
          way[drain_way].data := old_queue[i].value;
          way[drain_way].dirty := true;
        end;
        -- waiting loads older than the entry keep their fill copy current
        if SLOT_SEES_DRAIN & old_queue[i].kind = STORE then
          for s : slot_t do
            if slot[s].state != SLOT_FREE & slot[s].captured then
              if slot[s].line = old_queue[i].line & i < slot[s].mark then
                slot[s].data := old_queue[i].value;
              end;
            end;
          end;
        end;
      end;
    end;
    retire := drain_count;
    drain_state := DRAIN_IDLE;
    drain_count := 0;
    undefine drain_way;
  elsif drain_state = DRAIN_READ then
    drain_state := DRAIN_WRITE;
  elsif old_count > 0 & old_queue[0].check = CHECK_DONE then
    alias head : old_queue[0] do
      if !head.pass then
        -- dropped and counted
        retire := 1;
        if head.kind = STORE then
          if head.seen then
            store_lost := true;
          end;
        end;
      elsif drain_blocked(0) then
        -- waits for the older load
      elsif head.kind = STORE & !head.has_way then
        -- refetch: look the line up again, else ask for it
        if cached_way_valid(head.line) then
          queue[0].has_way := true;
          queue[0].way := cached_way(head.line);
          queue[0].held := true;
        else
          request_line(head.line, true, done);
        end;
      elsif bank_lost & drain_wait < DRAIN_PATIENCE then
        drain_wait := drain_wait + 1;
      else
        drain_wait := 0;
        drain_state := DRAIN_READ;
        drain_count := 1;
        if head.kind = STORE then
          drain_way := head.way;
        end;
        -- combine the next checked entry to the same row
        if old_count > 1 then
          if old_queue[1].check = CHECK_DONE & old_queue[1].pass &
             old_queue[1].kind = head.kind & old_queue[1].line = head.line &
             !drain_blocked(1) &
             (head.kind = SHADOW | (old_queue[1].has_way & old_queue[1].way = head.way)) then
            drain_count := 2;
          end;
        end;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Write-back line and link
  -- --------------------------------------------------------------------------
  if link_in = 1 then
    if wb_state = WB_FULL then
      -- the L2 takes the beats
      memory[wb_line] := wb_data;
      wb_state := WB_CREDIT;
    else
      -- last credit back
      wb_state := WB_IDLE;
      undefine wb_line;
      undefine wb_data;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Miss entries
  -- --------------------------------------------------------------------------
  for m : miss_t do
    alias e : miss[m] do
      switch e.state
      case MISS_VICTIM:
        -- one pick a cycle, and fill-pending ways are never picked
        this_pick := false;
        if !picked then
          if !way[victim_pick].fill_pending then
            this_pick := true;
            picked_way := victim_pick;
          elsif WAYS > 1 & !way[1 - victim_pick].fill_pending then
            this_pick := true;
            picked_way := 1 - victim_pick;
          end;
        end;
        if this_pick then
          picked := true;
          e.way := picked_way;
          way[picked_way].valid := false;
          way[picked_way].fill_pending := true;
          if VICTIM_REFETCH then
            for i : sq_index_t do
              if i < queue_count then
                if queue[i].kind = STORE & queue[i].has_way & queue[i].way = picked_way then
                  queue[i].has_way := false;
                  undefine queue[i].way;
                end;
              end;
            end;
          end;
          -- The old line stays readable until the first beat lands. A drain
          -- started up to this cycle still writes the victim, so the victim
          -- counts as dirty and is copied after that write.
          if way[picked_way].dirty | (VICTIM_WAITS_FOR_DRAIN & drain_on(picked_way)) then
            e.state := MISS_COPY;
          else
            e.state := MISS_WAIT_WB;
          end;
        end;
      case MISS_COPY:
        if wb_state = WB_IDLE & !drain_on(e.way) then
          wb_state := WB_FULL;
          wb_line := way[e.way].tag;
          wb_data := way[e.way].data;
          way[e.way].dirty := false;
          e.state := MISS_WAIT_WB;
        end;
      case MISS_WAIT_WB:
        -- the line may still be in a write-back line, or dirty in a victim
        -- way that waits for one
        if !MISS_WAITS_FOR_WB_CREDIT |
           ((wb_state = WB_IDLE | wb_line != e.line) &
            !(exists n : miss_t do miss[n].state = MISS_COPY & way[miss[n].way].tag = e.line end)) then
          e.state := MISS_REQUEST;
        end;
      case MISS_REQUEST:
        if beat_in = m + 1 then
          way[e.way].data := memory[e.line];
          e.state := MISS_BEAT0;
        end;
      case MISS_BEAT0:
        if beat_in = m + 1 & fill_error then
          -- not installed, so the line misses again
          way[e.way].fill_pending := false;
          way[e.way].dirty := false;
          undefine way[e.way].tag;
          undefine way[e.way].data;
          for s : slot_t do
            if slot[s].state = SLOT_WAIT_LINE & slot[s].line = e.line then
              slot[s].failed := true;
              slot[s].state := SLOT_READY;
            end;
          end;

          -- A passed store that has held its line may have been seen by a
          -- load, so it keeps its place and asks again as the head. The
          -- status is taken at the start of the cycle, so an entry whose check
          -- passes in the cycle of the error is dropped. No load has seen it.
          -- The count in FAULT_BUS is not kept here.
          for i : sq_index_t do
            if i < queue_count then
              if queue[i].kind = STORE & queue[i].line = e.line & !queue[i].has_way then
                if !(REFETCH_FAILURE_KEEPS_ENTRY & queue[i].held &
                     old_queue[i].check = CHECK_DONE & old_queue[i].pass) then
                  drop_store(i);
                end;
              end;
            end;
          end;
          clear_miss(m);
        elsif beat_in = m + 1 then
          -- valid only after both beats
          way[e.way].valid := true;
          way[e.way].fill_pending := false;
          way[e.way].dirty := false;
          way[e.way].tag := e.line;
          way[e.way].data := memory[e.line];
          fill_done := true;
          fill_way := e.way;
          fill_line := e.line;
          for s : slot_t do
            if slot[s].state = SLOT_WAIT_LINE & slot[s].line = e.line then
              slot[s].captured := true;
              slot[s].data := memory[e.line];
              slot[s].state := SLOT_READY;
            end;
          end;
          for i : sq_index_t do
            if i < queue_count then
              if queue[i].kind = STORE & queue[i].line = e.line & !queue[i].has_way then
                queue[i].has_way := true;
                queue[i].way := e.way;
                queue[i].held := true;
              end;
            end;
          end;
          clear_miss(m);
        end;
      else
      end;
    end;
  end;

  -- slots that could not get an entry try again
  for s : slot_t do
    if slot[s].state = SLOT_NEEDS_ENTRY then
      request_line(slot[s].line, false, done);
      if done then
        slot[s].state := SLOT_WAIT_LINE;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Retire drained entries
  -- --------------------------------------------------------------------------
  for r : sq_index_t do
    if r < retire then
      for i : sq_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      for s : slot_t do
        if slot[s].state != SLOT_FREE then
          if slot[s].mark > 0 then
            slot[s].mark := slot[s].mark - 1;
          end;
        end;
      end;
      if load_l1.valid then
        if load_l1.mark > 0 then
          load_l1.mark := load_l1.mark - 1;
        end;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Load stage 1: replay or new load, tag lookup
  -- --------------------------------------------------------------------------
  load_l2 := load_l1;
  if load_l2.valid then
    if !(load_l2.replay & slot[load_l2.slot].captured) then
      load_l2.hit := false;
      undefine load_l2.way;
      for w : way_t do
        if old_way[w].valid then
          if old_way[w].tag = load_l2.line then
            load_l2.hit := true;
            load_l2.way := w;
          end;
        end;
      end;
    end;
  end;

  clear_load(load_l1);
  replayed := false;
  for s : slot_t do
    if !replayed & slot[s].state = SLOT_READY then
      slot[s].state := SLOT_REPLAYING;
      load_l1.valid := true;
      load_l1.line := slot[s].line;
      load_l1.mark := slot[s].mark;
      load_l1.expected_data := slot[s].expected_data;
      load_l1.expected_fault := slot[s].expected_fault;
      load_l1.replay := true;
      load_l1.slot := s;
      replayed := true;
    end;
  end;

  -- a new load is older than a store taken in the same cycle
  if !replayed & load_in > 0 then
    k := 0;
    for y : line_t do
      if k = load_in - 1 then
        x := y;
      end;
      k := k + 1;
    end;
    load_l1.valid := true;
    load_l1.line := x;
    load_l1.mark := queue_count;
    load_l1.expected_data := program_data[x];
    load_l1.expected_fault := !program_meta[x];
    load_l1.replay := false;
  end;

  -- --------------------------------------------------------------------------
  -- Store pipe stage 1: allocation and tag lookup
  -- --------------------------------------------------------------------------
  if store_in > 0 then
    k := 0;
    for y : line_t do
      if k = (store_in - 1) % LINES then
        x := y;
      end;
      k := k + 1;
    end;
    if store_in <= LINES then
      entry.kind := STORE;
      entry.value := 1 - program_data[x];
      entry.check := CHECK_S2;
      undefine entry.pass;
      entry.seen := false;
      if program_meta[x] then
        entry.prior := program_data[x];
        program_data[x] := entry.value;
      else
        undefine entry.prior;
      end;
    else
      entry.kind := SHADOW;
      entry.value := (program_meta[x] ? 0 : 1);
      entry.check := CHECK_S2;
      undefine entry.pass;
      undefine entry.seen;
      undefine entry.prior;
      program_meta[x] := !program_meta[x];
    end;
    entry.line := x;
    entry.has_way := false;
    undefine entry.way;
    if entry.kind = STORE then
      for w : way_t do
        if old_way[w].valid then
          if old_way[w].tag = x then
            entry.has_way := true;
            entry.way := w;
          end;
        end;
      end;
      -- a victim picked in this cycle is not the store's way
      if STORE_LOOKUP_SEES_PICK & picked & entry.has_way then
        if entry.way = picked_way then
          entry.has_way := false;
          undefine entry.way;
        end;
      end;
      entry.held := entry.has_way;
    else
      undefine entry.held;
    end;
    queue[queue_count] := entry;
    queue_count := queue_count + 1;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every store that a load has seen reaches the cache"
  !store_lost;

invariant "a line is in at most one way"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].tag != way[w].tag
  end end;

invariant "a fill-pending way is not valid"
  forall w : way_t do
    way[w].fill_pending -> !way[w].valid
  end;

invariant "one miss entry a line"
  forall m : miss_t do forall n : miss_t do
    (m != n & miss[m].state != MISS_IDLE & miss[n].state != MISS_IDLE) ->
      miss[m].line != miss[n].line
  end end;

invariant "one miss entry a way"
  forall m : miss_t do forall n : miss_t do
    (m != n & miss[m].state != MISS_IDLE & miss[n].state != MISS_IDLE &
     miss[m].state != MISS_VICTIM & miss[n].state != MISS_VICTIM) ->
      miss[m].way != miss[n].way
  end end;

invariant "stores drain only into their own line"
  forall i : sq_index_t do
    (i < queue_count & i < drain_count & drain_state != DRAIN_IDLE) ->
      (queue[i].kind = SHADOW |
       (way[drain_way].fill_pending & way[drain_way].tag = queue[i].line) |
       (way[drain_way].valid & way[drain_way].tag = queue[i].line))
  end;

invariant "memory and cache hold the program's data when idle"
  (queue_count = 0 & drain_state = DRAIN_IDLE) ->
  forall x : line_t do
    (meta_valid[x] = program_meta[x]) &
    (exists w : way_t do way[w].valid & way[w].tag = x end
       ? forall w : way_t do (way[w].valid & way[w].tag = x) -> way[w].data = program_data[x] end
       : ((wb_state = WB_FULL & wb_line = x) ? wb_data = program_data[x]
          : (exists w : way_t do way[w].fill_pending & way[w].dirty & way[w].tag = x end
               | memory[x] = program_data[x])))
  end;

-- An idle state must stay reachable. A fill can always succeed, so an L2 that
-- fails every refetch is a livelock that this check does not report.
liveness "every load and store can finish"
  !CHECK_LIVENESS |
  queue_count = 0 & !load_l1.valid & !load_l2.valid &
  forall s : slot_t do slot[s].state = SLOT_FREE end &
  forall m : miss_t do miss[m].state = MISS_IDLE end;
