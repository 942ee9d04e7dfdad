-- ============================================================================
-- slice_pipeline.m : slice lookup, MSHR and fill pipeline by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------
const
  CLIENTS       : 2;
  LINES         : 3;
  WAYS          : 1;
  BEATS         : 2;
  MSHR_DEPTH    : 1;
  REQ_CREDITS   : 2;
  TAGS          : REQ_CREDITS;
  QUEUE_DEPTH   : CLIENTS * REQ_CREDITS;
  OVERTAKE_LIMIT: QUEUE_DEPTH - 1;
  HIT_WAIT_LIMIT: 2;
  STALL_LIMIT   : 12;

  -- cover points that need a third miss or a second way
  RESERVATION_REACHABLE : REQ_CREDITS > 1;
  TWO_WAYS              : WAYS > 1;

  -- Each of these is true in the design. The make target clears them one
  -- at a time to show that the checks find the fault each one prevents.
  BAR_READ_WAY     : true;
  STALE_NO_MERGE   : true;
  OLDEST_RESERVES  : true;
  RESERVE_IN_ORDER : true;
  FORWARD_WRITES   : true;
  HOLD_HITS        : true;
  KEEP_NEEDS       : true;

type
  client_t : scalarset(CLIENTS);
  ctag_t   : 0..TAGS-1;
  line_t   : scalarset(LINES);
  way_t    : 0..WAYS-1;
  beat_t   : 0..BEATS-1;
  entry_t  : 0..MSHR_DEPTH-1;
  qidx_t   : 0..QUEUE_DEPTH-1;
  qcount_t : 0..QUEUE_DEPTH;
  epoch_t  : 0..1;

  request_t : record
    client : client_t;
    tag    : ctag_t;
    line   : line_t;
  end;

  way_state_t : record
    valid   : boolean;
    pending : boolean;
    tag     : line_t;
  end;

  -- tag read kept for the run without forwarding
  slot_t : record
    valid : boolean;
    req   : request_t;
    seen  : array [way_t] of way_state_t;
  end;

  word_t : record
    line  : line_t;
    epoch : epoch_t;
  end;

  mshr_t : record
    valid    : boolean;
    line     : line_t;
    way      : way_t;
    epoch    : epoch_t;
    mask     : array [client_t] of boolean;
    tags     : array [client_t] of ctag_t;
    written  : array [beat_t] of boolean;
    stale    : boolean;
    readback : boolean;
  end;

  -- one line read through the data macro
  read_t : record
    valid : boolean;
    fill  : boolean;
    entry : entry_t;
    way   : way_t;
    line  : line_t;
    mask  : array [client_t] of boolean;
    tags  : array [client_t] of ctag_t;
    next  : beat_t;
  end;

  hit_t : record
    valid : boolean;
    way   : way_t;
    req   : request_t;
  end;

  refused_t : record
    req        : request_t;
    need_way   : boolean;
    need_entry : boolean;
  end;

  outstanding_t : record
    busy     : boolean;
    line     : line_t;
    epoch    : epoch_t;
    got      : array [beat_t] of boolean;
  end;

  -- one refused miss, picked freely, whose overtaking is counted
  watch_t : record
    valid     : boolean;
    req       : request_t;
    overtaken : 0..OVERTAKE_LIMIT;
  end;

var
  queue     : array [qidx_t] of request_t;
  qcount    : qcount_t;
  lookup    : slot_t;
  ways      : array [way_t] of way_state_t;
  data      : array [way_t] of array [beat_t] of word_t;
  mshr      : array [entry_t] of mshr_t;
  hit_queue : hit_t;
  reading   : read_t;
  injector  : 0..BEATS;
  refused   : array [qidx_t] of refused_t;
  rcount    : qcount_t;
  clients   : array [client_t] of record
                out    : array [ctag_t] of outstanding_t;
                credit : 0..REQ_CREDITS;
              end;
  epoch     : epoch_t;
  watch     : watch_t;
  hit_seen  : boolean;
  hit_waits : 0..HIT_WAIT_LIMIT;
  quiesce   : boolean;
  stall     : 0..STALL_LIMIT;
  progress  : boolean;

-- ----------------------------------------------------------------------------
-- Common procedures
-- ----------------------------------------------------------------------------
procedure clear_mshr(e: entry_t);
begin
  undefine mshr[e];
  mshr[e].valid := false;
end;

procedure clear_read();
begin
  undefine reading;
  reading.valid := false;
end;

procedure clear_hit();
begin
  undefine hit_queue;
  hit_queue.valid := false;
end;

function same_request(a: request_t; b: request_t): boolean;
begin
  return a.client = b.client & a.tag = b.tag;
end;

function listed(r: request_t): boolean;
begin
  return exists i: qidx_t do i < rcount & same_request(refused[i].req, r) end;
end;

-- drop a miss from the refused list, keeping the order of the rest
procedure unlist(r: request_t);
var
  j: qcount_t;
begin
  if rcount > 0 & same_request(refused[0].req, r) then
    hit_seen := false;
    hit_waits := 0;
  endif;

  j := 0;
  for i: qidx_t do
    if i < rcount & !same_request(refused[i].req, r) then
      refused[j] := refused[i];
      j := j + 1;
    endif;
  end;
  for i: qidx_t do
    if i >= j then
      undefine refused[i];
    endif;
  end;
  rcount := j;
end;

function all_written(e: entry_t): boolean;
begin
  return forall b: beat_t do mshr[e].written[b] end;
end;

function entries_live(): 0..MSHR_DEPTH;
var
  n: 0..MSHR_DEPTH;
begin
  n := 0;
  for e: entry_t do
    if mshr[e].valid then n := n + 1; endif;
  end;
  return n;
end;

-- A way with an accepted hit read or a fill read-back that has not left the
-- data macro must not be chosen as a victim.
function way_barred(w: way_t): boolean;
begin
  return (reading.valid & reading.way = w) |
         (hit_queue.valid & hit_queue.way = w) |
         (exists e: entry_t do mshr[e].valid & mshr[e].readback & mshr[e].way = w end);
end;

function way_free(w: way_t): boolean;
begin
  return !BAR_READ_WAY | !way_barred(w);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  undefine queue;
  qcount := 0;
  undefine lookup;
  lookup.valid := false;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].pending := false;
  end;
  undefine data;
  for e: entry_t do
    clear_mshr(e);
  end;
  clear_hit();
  clear_read();
  injector := 0;
  undefine refused;
  rcount := 0;
  for k: client_t do
    for t: ctag_t do
      undefine clients[k].out[t];
      clients[k].out[t].busy := false;
    end;
    clients[k].credit := REQ_CREDITS;
  end;
  epoch := 0;
  undefine watch;
  watch.valid := false;
  hit_seen := false;
  hit_waits := 0;
  quiesce := false;
  stall := 0;
  progress := false;
end;

-- ----------------------------------------------------------------------------
-- Data macro read: one beat per cycle
-- ----------------------------------------------------------------------------
procedure deliver(k: client_t; t: ctag_t; b: beat_t; w: word_t);
begin
  assert clients[k].out[t].busy "response for a tag that is not outstanding";
  assert !clients[k].out[t].got[b] "response beat delivered twice";
  assert w.line = clients[k].out[t].line "client gets another line's data";
  assert w.epoch >= clients[k].out[t].epoch "client asked after invalidate-all and gets old data";
  clients[k].out[t].got[b] := true;
  if forall i: beat_t do clients[k].out[t].got[i] end then
    undefine clients[k].out[t];
    clients[k].out[t].busy := false;
    clients[k].credit := clients[k].credit + 1;
  endif;
end;

procedure read_beat();
var
  w: word_t;
begin
  w := data[reading.way][reading.next];
  for k: client_t do
    if reading.mask[k] then
      deliver(k, reading.tags[k], reading.next, w);
    endif;
  end;
  injector := injector + 1;
  progress := true;

  if reading.next = BEATS-1 then
    if reading.fill then
      clear_mshr(reading.entry);
    endif;
    clear_read();
  else
    reading.next := reading.next + 1;
  endif;
end;

-- Read-backs go ahead of hits. A read starts only when the injector has room
-- for all its beats.
procedure start_read();
var
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & mshr[e].valid & mshr[e].readback then
      found := true;
      reading.valid := true;
      reading.fill := true;
      reading.entry := e;
      reading.way := mshr[e].way;
      reading.line := mshr[e].line;
      reading.mask := mshr[e].mask;
      reading.tags := mshr[e].tags;
      reading.next := 0;
      mshr[e].readback := false;
    endif;
  end;

  if !found & hit_queue.valid then
    reading.valid := true;
    reading.fill := false;
    reading.way := hit_queue.way;
    reading.line := hit_queue.req.line;
    for k: client_t do
      reading.mask[k] := (k = hit_queue.req.client);
    end;
    reading.tags[hit_queue.req.client] := hit_queue.req.tag;
    reading.next := 0;
    clear_hit();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Fill write
-- ----------------------------------------------------------------------------
procedure fill_write(e: entry_t; b: beat_t);
var
  w: way_t;
begin
  assert mshr[e].valid & !mshr[e].written[b] "fill beat that no miss waits for";
  w := mshr[e].way;
  assert ways[w].pending & ways[w].tag = mshr[e].line "fill into a way not allocated to it";

  data[w][b].line := mshr[e].line;
  data[w][b].epoch := mshr[e].epoch;
  mshr[e].written[b] := true;
  progress := true;

  if all_written(e) then
    ways[w].pending := false;
    if mshr[e].stale then
      ways[w].valid := false;
      undefine ways[w].tag;
    else
      ways[w].valid := true;
    endif;
    mshr[e].readback := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Lookup stage
-- ----------------------------------------------------------------------------
procedure requeue(r: request_t);
begin
  assert qcount < QUEUE_DEPTH "request queue overflow";
  queue[qcount] := r;
  qcount := qcount + 1;
end;

-- a wait of another kind ends the refusals of a miss
procedure requeue_other(r: request_t);
begin
  if watch.valid & same_request(watch.req, r) then
    undefine watch;
    watch.valid := false;
  endif;
  unlist(r);
  requeue(r);
end;

procedure refuse(r: request_t; no_way: boolean; no_entry: boolean; watch_it: boolean);
var
  watched : boolean;
  count   : 0..OVERTAKE_LIMIT;
begin
  watched := watch.valid & same_request(watch.req, r);
  count := 0;
  if watched then
    count := watch.overtaken;
  endif;

  -- Refused misses are listed in the order of their first refusal. With
  -- RESERVE_IN_ORDER cleared only one is held, the first to be refused
  -- while none is held. A listed miss keeps its earlier needs until it
  -- leaves the list, so the oldest cannot give up its way while it waits
  -- for an entry.
  if OLDEST_RESERVES then
    if listed(r) then
      for i: qidx_t do
        if i < rcount & same_request(refused[i].req, r) then
          refused[i].need_way := no_way | (KEEP_NEEDS & refused[i].need_way);
          refused[i].need_entry := no_entry | (KEEP_NEEDS & refused[i].need_entry);
        endif;
      end;
    elsif RESERVE_IN_ORDER | rcount = 0 then
      refused[rcount].req := r;
      refused[rcount].need_way := no_way;
      refused[rcount].need_entry := no_entry;
      rcount := rcount + 1;
    endif;
  endif;
  requeue(r);

  if watched | (watch_it & !watch.valid) then
    watch.valid := true;
    watch.req := r;
    watch.overtaken := count;
  endif;
end;
procedure placed(r: request_t);
begin
  progress := true;
  if watch.valid & same_request(watch.req, r) then
    undefine watch;
    watch.valid := false;
  endif;
  unlist(r);
end;

-- Every decision reads the tables as they stand at the start of the cycle.
-- The caller runs this first, so a tag or way-state write of the previous
-- cycle is seen, which is the forwarding path.
procedure lookup_stage(next_epoch: epoch_t; watch_it: boolean);
var
  r            : request_t;
  hit          : boolean;
  hit_way      : way_t;
  match        : boolean;
  hit_entry    : entry_t;
  has_entry    : boolean;
  free_e       : entry_t;
  has_way      : boolean;
  victim       : way_t;
  other        : boolean;
  blocked_way  : boolean;
  blocked_entry: boolean;
  held         : boolean;
  seen         : array [way_t] of way_state_t;
begin
  r := lookup.req;
  if FORWARD_WRITES then
    seen := ways;
  else
    seen := lookup.seen;
  endif;

  -- tag compare
  hit := false;
  for w: way_t do
    if seen[w].valid & seen[w].tag = r.line then
      hit := true;
      hit_way := w;
    endif;
  end;

  -- MSHR match
  match := false;
  for e: entry_t do
    if mshr[e].valid & mshr[e].line = r.line then
      match := true;
      hit_entry := e;
    endif;
  end;

  -- free entry, lowest first
  has_entry := false;
  for i: entry_t do
    if !has_entry & !mshr[i].valid then
      has_entry := true;
      free_e := i;
    endif;
  end;

  -- victim: an invalid way first, then the lowest free one
  has_way := false;
  for w: way_t do
    if !has_way & way_free(w) & !seen[w].valid & !seen[w].pending then
      has_way := true;
      victim := w;
    endif;
  end;
  for w: way_t do
    if !has_way & way_free(w) & !seen[w].pending then
      has_way := true;
      victim := w;
    endif;
  end;

  -- what the oldest refused miss keeps from others
  other := rcount > 0 & !same_request(refused[0].req, r);
  blocked_way := other & refused[0].need_way;
  blocked_entry := other & refused[0].need_entry;

  -- A hit waits while the oldest refused miss needs a way, so that the reads
  -- that bar its way drain. A waiting hit that is listed keeps its place.
  held := HOLD_HITS & blocked_way;

  if hit & held then
    if listed(r) then
      refuse(r, true, !has_entry | blocked_entry, false);
    else
      requeue(r);
    endif;

  elsif hit then
    if hit_queue.valid then
      requeue_other(r);
    else
      hit_queue.valid := true;
      hit_queue.way := hit_way;
      hit_queue.req := r;
      if rcount > 0 then
        hit_seen := true;
      endif;
      placed(r);
    endif;

  elsif match then
    if (STALE_NO_MERGE & mshr[hit_entry].stale) | mshr[hit_entry].mask[r.client] then
      requeue_other(r);
    else
      mshr[hit_entry].mask[r.client] := true;
      mshr[hit_entry].tags[r.client] := r.tag;
      placed(r);
    endif;

  else
    if has_entry & has_way & !blocked_way & !blocked_entry then
      mshr[free_e].valid := true;
      mshr[free_e].line := r.line;
      mshr[free_e].way := victim;
      mshr[free_e].epoch := next_epoch;
      for k: client_t do
        mshr[free_e].mask[k] := (k = r.client);
      end;
      mshr[free_e].tags[r.client] := r.tag;
      for b: beat_t do
        mshr[free_e].written[b] := false;
      end;
      mshr[free_e].stale := false;
      mshr[free_e].readback := false;
      ways[victim].valid := false;
      ways[victim].pending := true;
      ways[victim].tag := r.line;

      -- the old line is dead once no read of it is left
      if BAR_READ_WAY then
        undefine data[victim];
      endif;
      placed(r);

      -- the watched miss is overtaken
      if watch.valid & watch.overtaken < OVERTAKE_LIMIT then
        watch.overtaken := watch.overtaken + 1;
      endif;

    else
      -- hits since its last lookup keep the oldest refused miss out of a way
      if rcount > 0 & same_request(refused[0].req, r) then
        if !has_way & hit_seen & hit_waits < HIT_WAIT_LIMIT then
          hit_waits := hit_waits + 1;
        endif;
        hit_seen := false;
      endif;
      refuse(r, !has_way | blocked_way, !has_entry | blocked_entry, watch_it);
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Invalidate-all
-- ----------------------------------------------------------------------------
procedure invalidate_all(live: array [entry_t] of boolean);
begin
  for w: way_t do
    if ways[w].valid then
      ways[w].valid := false;
      undefine ways[w].tag;
    endif;
  end;
  for e: entry_t do
    if live[e] & mshr[e].valid then
      mshr[e].stale := true;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- The environment chooses, each cycle, one of: a new request (client and
-- line), a fill beat for a live entry, invalidate-all, or nothing. It also
-- chooses whether the ring takes a beat from the injector. One
-- invalidate-all is modelled, which moves memory to its second contents.
const
  NO_FILL    : MSHR_DEPTH * BEATS;

function fill_ready(e: entry_t; b: beat_t): boolean;
begin
  return mshr[e].valid & !mshr[e].written[b];
end;

procedure core_cycle(fill: 0..NO_FILL; drain: boolean; inval: boolean; watch_it: boolean);
var
  live   : array [entry_t] of boolean;
  before : array [way_t] of way_state_t;
begin
  for e: entry_t do
    live[e] := mshr[e].valid;
  end;
  before := ways;

  -- lookup on the start-of-cycle tables
  if lookup.valid then
    if inval then
      lookup_stage(1, watch_it);
    else
      lookup_stage(epoch, watch_it);
    endif;
    undefine lookup;
    lookup.valid := false;
  endif;

  -- fill write has the data macro, otherwise one read beat
  if fill != NO_FILL then
    fill_write(fill / BEATS, fill % BEATS);
  elsif reading.valid then
    read_beat();
  elsif injector = 0 then
    start_read();
    if reading.valid then
      read_beat();
    endif;
  endif;

  if drain then
    injector := injector - 1;
  endif;

  -- request queue head to tag read
  if qcount > 0 then
    lookup.valid := true;
    lookup.req := queue[0];
    -- the tag read does not see this cycle's writes
    if !FORWARD_WRITES then
      lookup.seen := before;
    endif;
    for i: qidx_t do
      if i < QUEUE_DEPTH-1 then
        queue[i] := queue[i+1];
      endif;
    end;
    undefine queue[QUEUE_DEPTH-1];
    qcount := qcount - 1;
  endif;

  if inval then
    invalidate_all(live);
    epoch := 1;
  endif;
end;

-- new request, lowest free tag
procedure arrival(k: client_t; l: line_t);
var
  t : ctag_t;
  r : request_t;
begin
  t := TAGS-1;
  for i: ctag_t do
    if !clients[k].out[TAGS-1-i].busy then
      t := TAGS-1-i;
    endif;
  end;
  clients[k].credit := clients[k].credit - 1;
  clients[k].out[t].busy := true;
  clients[k].out[t].line := l;
  clients[k].out[t].epoch := epoch;
  for b: beat_t do
    clients[k].out[t].got[b] := false;
  end;
  r.client := k;
  r.tag := t;
  r.line := l;
  requeue(r);
end;

function cycle_allowed(drain: boolean; watch_it: boolean): boolean;
begin
  return !quiesce &
         (!drain | injector > 0) &
         (!watch_it | (lookup.valid & !watch.valid));
end;

ruleset drain: boolean; watch_it: boolean do
  rule "core cycle"
    cycle_allowed(drain, watch_it)
  ==>
  begin
    core_cycle(NO_FILL, drain, false, watch_it);
    progress := false;
  end;

  rule "core cycle with invalidate-all"
    epoch = 0 & cycle_allowed(drain, watch_it)
  ==>
  begin
    core_cycle(NO_FILL, drain, true, watch_it);
    progress := false;
  end;

  ruleset fill: 0..NO_FILL-1 do
    rule "core cycle with a fill beat"
      fill_ready(fill / BEATS, fill % BEATS) & cycle_allowed(drain, watch_it)
    ==>
    begin
      core_cycle(fill, drain, false, watch_it);
      progress := false;
    end;
  end;

  ruleset k: client_t; l: line_t do
    rule "core cycle with a request"
      clients[k].credit > 0 & cycle_allowed(drain, watch_it)
    ==>
    begin
      core_cycle(NO_FILL, drain, false, watch_it);
      arrival(k, l);
      progress := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain to idle
-- ----------------------------------------------------------------------------
-- At any point the environment may stop: no more requests or invalidates,
-- every fill beat returned at once and the injector drained every cycle.
-- From then on some request must make progress within STALL_LIMIT cycles,
-- which rules out deadlock and livelock of the requeue loop.
function idle(): boolean;
begin
  return forall k: client_t do forall t: ctag_t do !clients[k].out[t].busy end end;
end;

function first_fill(): 0..NO_FILL;
var
  n: 0..NO_FILL;
begin
  n := NO_FILL;
  for e: entry_t do
    for b: beat_t do
      if n = NO_FILL & fill_ready(e, b) then
        n := e * BEATS + b;
      endif;
    end;
  end;
  return n;
end;

rule "traffic stops"
  !quiesce
==>
begin
  quiesce := true;
end;

rule "core cycle while draining"
  quiesce & !idle()
==>
begin
  progress := false;
  core_cycle(first_fill(), injector > 0, false, false);
  if progress then
    stall := 0;
  elsif stall < STALL_LIMIT then
    stall := stall + 1;
  endif;
  progress := false;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------
invariant "a pending way has exactly one filling entry"
  forall w: way_t do
    !ways[w].pending |
    (exists e: entry_t do
       mshr[e].valid & mshr[e].way = w & !all_written(e) & mshr[e].line = ways[w].tag
     end &
     forall e: entry_t do forall f: entry_t do
       e = f | !(mshr[e].valid & mshr[f].valid & mshr[e].way = w & mshr[f].way = w &
                 !all_written(e) & !all_written(f))
     end end)
  end;

invariant "a filling entry owns a pending way"
  forall e: entry_t do
    !mshr[e].valid | all_written(e) |
    (ways[mshr[e].way].pending & ways[mshr[e].way].tag = mshr[e].line)
  end;

invariant "no line in two ways"
  forall v: way_t do forall w: way_t do
    v = w | !((ways[v].valid | ways[v].pending) & (ways[w].valid | ways[w].pending) &
              ways[v].tag = ways[w].tag)
  end end;

invariant "a valid way holds its own line"
  forall w: way_t do
    !ways[w].valid | forall b: beat_t do data[w][b].line = ways[w].tag end
  end;

function tags_busy(k: client_t): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: ctag_t do
    if clients[k].out[t].busy then n := n + 1; endif;
  end;
  return n;
end;

invariant "request credits are conserved"
  forall k: client_t do clients[k].credit + tags_busy(k) = REQ_CREDITS end;

invariant "a refused miss is not overtaken without bound"
  !watch.valid | watch.overtaken < OVERTAKE_LIMIT;

invariant "the oldest refused miss waits on hits without bound"
  hit_waits < HIT_WAIT_LIMIT;

invariant "every request is answered once traffic stops"
  stall < STALL_LIMIT;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------
cover "every MSHR entry live"
  entries_live() = MSHR_DEPTH;

cover "two clients merged"
  exists e: entry_t do mshr[e].valid & forall k: client_t do mshr[e].mask[k] end end;

cover "read-back waits on a valid way"
  exists e: entry_t do mshr[e].valid & mshr[e].readback & ways[mshr[e].way].valid end;

cover "stale entry filling"
  exists e: entry_t do mshr[e].valid & mshr[e].stale & !all_written(e) end;

cover "reservation held for a way"
  !RESERVATION_REACHABLE | (rcount > 0 & refused[0].need_way);

cover "reservation held for an entry"
  !RESERVATION_REACHABLE | (rcount > 0 & refused[0].need_entry);

cover "hit read while a fill writes the other way"
  !TWO_WAYS | reading.valid & !reading.fill & exists w: way_t do ways[w].pending end;

function will_hit(r: request_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = r.line end;
end;

cover "hit held for the oldest refused miss"
  !RESERVATION_REACHABLE |
  (lookup.valid & rcount > 0 & refused[0].need_way & !same_request(refused[0].req, lookup.req) &
   will_hit(lookup.req));

cover "listed hit held in its place"
  !RESERVATION_REACHABLE |
  (lookup.valid & rcount > 0 & refused[0].need_way & !same_request(refused[0].req, lookup.req) &
   will_hit(lookup.req) & listed(lookup.req));
