-- ============================================================================
-- ring_messages.m : ring, credit, merge and fill multicast messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------
const
  SLOTS        : 3;
  CLIENTS      : 2;
  TAGS         : 2;
  LINES        : 2;
  BEATS        : 4;
  QUEUE_DEPTH  : 2;
  REQ_CREDITS  : 1;
  L2_CREDITS   : 1;
  STARVE_LIMIT : 1;

  -- Each of these is true in the design. The make target clears them one
  -- at a time to show that the checks find the fault each one prevents.
  USE_REQ_CREDITS : true;
  BAR_READ_WAY    : true;

  -- Responses of the slices left out, sent to client 1 past this slice. Off
  -- in the main run to keep its size. The run without barred ways needs
  -- them to hold a beat back long enough for a fill to land.
  OTHER_TRAFFIC   : false;

type
  slot_t   : 0..SLOTS-1;
  client_t : 0..CLIENTS-1;
  ctag_t   : 0..TAGS-1;
  line_t   : 0..LINES-1;
  beat_t   : 0..BEATS-1;
  qidx_t   : 0..QUEUE_DEPTH-1;
  qcount_t : 0..QUEUE_DEPTH;
  dir_t    : enum {CW, CCW};
  stop_t   : enum {STOP_C0, STOP_C1, STOP_SLICE, STOP_L2};
  kind_t   : enum {REQUEST, RESPONSE, MISS, FILL, CREDIT, OTHER};

  flit_t : record
    valid  : boolean;
    kind   : kind_t;
    client : client_t;
    tag    : ctag_t;
    line   : line_t;
    mask   : array [client_t] of boolean;
    tags   : array [client_t] of ctag_t;
    beat   : beat_t;
  end;

  token_t : record
    pos      : slot_t;
    reserved : boolean;
    owner    : stop_t;
  end;

  request_t : record
    client : client_t;
    tag    : ctag_t;
    line   : line_t;
  end;

  outstanding_t : record
    busy   : boolean;
    line   : line_t;
    got    : array [beat_t] of boolean;
    credit : boolean;
  end;

  client_state_t : record
    out         : array [ctag_t] of outstanding_t;
    credit      : 0..REQ_CREDITS;
  end;

  way_t : record
    valid   : boolean;
    pending : boolean;
    tag     : line_t;
    data    : array [beat_t] of line_t;
  end;

  mshr_t : record
    valid    : boolean;
    line     : line_t;
    mask     : array [client_t] of boolean;
    tags     : array [client_t] of ctag_t;
    sent     : boolean;
    written  : array [beat_t] of boolean;
    readback : boolean;
  end;

  responder_t : record
    valid : boolean;
    mask  : array [client_t] of boolean;
    tags  : array [client_t] of ctag_t;
    next  : beat_t;
    dir   : dir_t;
    fill  : boolean;
  end;

  l2_memory_t : record
    busy : boolean;
    line : line_t;
    sent : array [beat_t] of boolean;
  end;

var
  ring      : array [dir_t] of array [slot_t] of flit_t;
  token     : array [dir_t] of token_t;
  fifo      : array [stop_t] of array [dir_t] of flit_t;
  starve    : array [stop_t] of array [dir_t] of 0..STARVE_LIMIT;
  clients   : array [client_t] of client_state_t;

  queue     : array [qidx_t] of request_t;
  qcount    : qcount_t;
  way       : way_t;
  mshr      : mshr_t;
  responder : responder_t;
  l2_credit : 0..L2_CREDITS;

  l2_queue  : array [0..L2_CREDITS-1] of line_t;
  l2_count  : 0..L2_CREDITS;
  credit_due: 0..L2_CREDITS;
  l2_memory : l2_memory_t;

-- ----------------------------------------------------------------------------
-- Ring geometry
-- ----------------------------------------------------------------------------
-- Clockwise the stops are C0, S, C1 and L2. The L2 stop shares the ring
-- register of client 1 and acts after it clockwise, before it counter-
-- clockwise, which keeps three slots per direction.
function stop_pos(s: stop_t): slot_t;
begin
  switch s
  case STOP_C0:    return 0;
  case STOP_SLICE: return 1;
  else             return 2;
  end;
end;

function client_stop(k: client_t): stop_t;
begin
  if k = 0 then return STOP_C0; else return STOP_C1; endif;
end;

function request_dir(k: client_t): dir_t;
begin
  if k = 0 then return CW; else return CCW; endif;
end;

-- one client goes the short way, a multicast to both goes clockwise (tie)
function response_dir(mask: array [client_t] of boolean): dir_t;
begin
  if mask[0] & !mask[1] then return CCW; else return CW; endif;
end;

function next_pos(d: dir_t; p: slot_t): slot_t;
begin
  if d = CW then return (p + 1) % SLOTS; else return (p + SLOTS - 1) % SLOTS; endif;
end;

-- ----------------------------------------------------------------------------
-- Common procedures
-- ----------------------------------------------------------------------------
procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_outstanding(var o: outstanding_t);
begin
  undefine o;
  o.busy := false;
end;

procedure clear_mshr();
begin
  undefine mshr;
  mshr.valid := false;
end;

procedure clear_responder();
begin
  undefine responder;
  responder.valid := false;
end;

function mask_empty(mask: array [client_t] of boolean): boolean;
begin
  return forall k: client_t do !mask[k] end;
end;

function all_written(): boolean;
begin
  return forall b: beat_t do mshr.written[b] end;
end;

function reserved_for_other(d: dir_t; p: slot_t; s: stop_t): boolean;
begin
  return token[d].pos = p & token[d].reserved & token[d].owner != s;
end;

-- ----------------------------------------------------------------------------
-- Eject at the slice
-- ----------------------------------------------------------------------------
procedure slice_take(f: flit_t);
begin
  switch f.kind
  case REQUEST:
    assert qcount < QUEUE_DEPTH "request arrives at a full request queue";
    queue[qcount].client := f.client;
    queue[qcount].tag := f.tag;
    queue[qcount].line := f.line;
    qcount := qcount + 1;

  case FILL:
    assert mshr.valid & mshr.sent "fill without a miss waiting for it";
    assert !mshr.written[f.beat] "fill beat written twice";
    assert way.pending & way.tag = mshr.line "fill into a way not allocated to it";
    assert f.line = mshr.line "fill carries another line";
    way.data[f.beat] := f.line;
    mshr.written[f.beat] := true;
    if all_written() then
      way.valid := true;
      way.pending := false;
    endif;

  case CREDIT:
    assert l2_credit < L2_CREDITS "L2 credit beyond the queue depth";
    l2_credit := l2_credit + 1;

  else
    error "unexpected message at the slice";
  end;
end;

-- ----------------------------------------------------------------------------
-- Eject at a client
-- ----------------------------------------------------------------------------
procedure client_take(k: client_t; var f: flit_t);
var
  t: ctag_t;
begin
  t := f.tags[k];
  assert clients[k].out[t].busy "response for a tag that is not outstanding";
  assert !clients[k].out[t].got[f.beat] "response beat delivered twice";
  assert f.line = clients[k].out[t].line "client gets another line's data";

  clients[k].out[t].got[f.beat] := true;

  -- tag and request credit free after the last beat
  if forall b: beat_t do clients[k].out[t].got[b] end then
    if USE_REQ_CREDITS then
      assert clients[k].out[t].credit "credit returned twice";
      assert clients[k].credit < REQ_CREDITS "request credit beyond the queue depth";
      clients[k].credit := clients[k].credit + 1;
    endif;
    clear_outstanding(clients[k].out[t]);
  endif;

  f.mask[k] := false;
  undefine f.tags[k];
  if mask_empty(f.mask) then
    clear_flit(f);
  endif;
end;

-- ----------------------------------------------------------------------------
-- One stop on one slot
-- ----------------------------------------------------------------------------
procedure stop_act(s: stop_t; d: dir_t; take: array [client_t] of boolean; other: boolean);
var
  p: slot_t;
begin
  p := stop_pos(s);

  -- eject
  if ring[d][p].valid then
    switch s
    case STOP_SLICE:
      if ring[d][p].kind = REQUEST | ring[d][p].kind = FILL | ring[d][p].kind = CREDIT then
        slice_take(ring[d][p]);
        clear_flit(ring[d][p]);
      endif;
    case STOP_L2:
      if ring[d][p].kind = MISS then
        assert l2_count < L2_CREDITS "miss request at a full L2 queue";
        l2_queue[l2_count] := ring[d][p].line;
        l2_count := l2_count + 1;
        clear_flit(ring[d][p]);
      endif;
    case STOP_C0:
      if ring[d][p].kind = RESPONSE & ring[d][p].mask[0] & take[0] then
        client_take(0, ring[d][p]);
      endif;
    case STOP_C1:
      if ring[d][p].kind = RESPONSE & ring[d][p].mask[1] & take[1] then
        client_take(1, ring[d][p]);
      elsif ring[d][p].kind = OTHER & take[1] then
        clear_flit(ring[d][p]);
      endif;
    end;
  endif;

  -- An own reservation ends whenever its slot comes back empty, whether or
  -- not the owner still has a flit for it. An owner that injected into
  -- another slot meanwhile would otherwise hold the slot for nothing.
  if token[d].pos = p & token[d].reserved & token[d].owner = s & !ring[d][p].valid then
    token[d].reserved := false;
    undefine token[d].owner;
  endif;

  -- inject
  if fifo[s][d].valid then
    if !ring[d][p].valid & !reserved_for_other(d, p, s) then
      ring[d][p] := fifo[s][d];
      clear_flit(fifo[s][d]);
      starve[s][d] := 0;
    else
      if starve[s][d] < STARVE_LIMIT then
        starve[s][d] := starve[s][d] + 1;
      endif;

      -- starvation reservation
      if starve[s][d] = STARVE_LIMIT & token[d].pos = p & !token[d].reserved then
        token[d].reserved := true;
        token[d].owner := s;
      endif;
    endif;
  endif;

  -- other slices' traffic
  if other & s = STOP_C0 & d = CW & !ring[d][p].valid & !reserved_for_other(d, p, s) then
    ring[d][p].valid := true;
    ring[d][p].kind := OTHER;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for d: dir_t do
    for p: slot_t do
      clear_flit(ring[d][p]);
    end;
    token[d].pos := 0;
    token[d].reserved := false;
    undefine token[d].owner;
  end;

  for s: stop_t do
    for d: dir_t do
      clear_flit(fifo[s][d]);
      starve[s][d] := 0;
    end;
  end;

  for k: client_t do
    for t: ctag_t do
      clear_outstanding(clients[k].out[t]);
    end;
    clients[k].credit := REQ_CREDITS;
  end;

  undefine queue;
  qcount := 0;
  undefine way;
  way.valid := false;
  way.pending := false;
  clear_mshr();
  clear_responder();
  l2_credit := L2_CREDITS;

  undefine l2_queue;
  l2_count := 0;
  credit_due := 0;
  undefine l2_memory;
  l2_memory.busy := false;
end;

-- ----------------------------------------------------------------------------
-- Ring
-- ----------------------------------------------------------------------------
-- Every slot moves one hop per cycle, and stops act in ring order.
procedure ring_cycle(take: array [client_t] of boolean; other: boolean);
var
  moved : array [slot_t] of flit_t;
begin
  -- clockwise
  stop_act(STOP_C0, CW, take, other);
  stop_act(STOP_SLICE, CW, take, other);
  stop_act(STOP_C1, CW, take, other);
  stop_act(STOP_L2, CW, take, other);

  -- counter-clockwise
  stop_act(STOP_C0, CCW, take, other);
  stop_act(STOP_L2, CCW, take, other);
  stop_act(STOP_C1, CCW, take, other);
  stop_act(STOP_SLICE, CCW, take, other);

  -- shift
  for d: dir_t do
    for p: slot_t do
      moved[next_pos(d, p)] := ring[d][p];
    end;
    ring[d] := moved;
    token[d].pos := next_pos(d, token[d].pos);
  end;
end;

-- ----------------------------------------------------------------------------
-- Clients
-- ----------------------------------------------------------------------------
function can_request(k: client_t): boolean;
begin
  return !fifo[client_stop(k)][request_dir(k)].valid &
         (exists t: ctag_t do !clients[k].out[t].busy end) &
         (!USE_REQ_CREDITS | clients[k].credit > 0);
end;

procedure client_request(k: client_t; l: line_t);
var
  t: ctag_t;
begin
  -- lowest free tag
  t := TAGS-1;
  for i: ctag_t do
    if !clients[k].out[TAGS-1-i].busy then
      t := TAGS-1-i;
    endif;
  end;

  clients[k].out[t].busy := true;
  clients[k].out[t].line := l;
  for b: beat_t do
    clients[k].out[t].got[b] := false;
  end;
  if USE_REQ_CREDITS then
    clients[k].credit := clients[k].credit - 1;
    clients[k].out[t].credit := true;
  endif;

  fifo[client_stop(k)][request_dir(k)].valid := true;
  fifo[client_stop(k)][request_dir(k)].kind := REQUEST;
  fifo[client_stop(k)][request_dir(k)].client := k;
  fifo[client_stop(k)][request_dir(k)].tag := t;
  fifo[client_stop(k)][request_dir(k)].line := l;
end;

-- ----------------------------------------------------------------------------
-- Slice lookup
-- ----------------------------------------------------------------------------
function lookup_waits(): boolean;
begin
  return responder.valid & way.valid & way.tag = queue[0].line;
end;

procedure slice_lookup();
var
  r     : request_t;
  hit   : boolean;
  match : boolean;
  barred: boolean;
begin
  r := queue[0];
  hit := way.valid & way.tag = r.line;
  match := mshr.valid & !way.valid & mshr.line = r.line;
  barred := BAR_READ_WAY & responder.valid;

  -- pop the head
  for i: qidx_t do
    if i < QUEUE_DEPTH-1 then
      queue[i] := queue[i+1];
    endif;
  end;
  undefine queue[QUEUE_DEPTH-1];
  qcount := qcount - 1;

  if hit then
    responder.valid := true;
    for k: client_t do
      responder.mask[k] := (k = r.client);
    end;
    responder.tags[r.client] := r.tag;
    responder.next := 0;
    responder.dir := response_dir(responder.mask);
    responder.fill := false;

  elsif match & !mshr.mask[r.client] then
    mshr.mask[r.client] := true;
    mshr.tags[r.client] := r.tag;

  elsif !match & !mshr.valid & !way.pending & !barred then
    mshr.valid := true;
    mshr.line := r.line;
    for k: client_t do
      mshr.mask[k] := (k = r.client);
    end;
    mshr.tags[r.client] := r.tag;
    mshr.sent := false;
    for b: beat_t do
      mshr.written[b] := false;
    end;
    mshr.readback := false;
    way.valid := false;
    way.pending := true;
    way.tag := r.line;

  else
    -- requeue to the tail
    queue[qcount] := r;
    qcount := qcount + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slice miss request, read-back and response beats
-- ----------------------------------------------------------------------------
procedure slice_send();
var
  d: dir_t;
begin
  -- miss request
  if mshr.valid & !mshr.sent & l2_credit > 0 & !fifo[STOP_SLICE][CW].valid then
    l2_credit := l2_credit - 1;
    mshr.sent := true;
    fifo[STOP_SLICE][CW].valid := true;
    fifo[STOP_SLICE][CW].kind := MISS;
    fifo[STOP_SLICE][CW].line := mshr.line;
  endif;

  -- read-back
  if mshr.valid & !mshr.readback & all_written() & !responder.valid then
    mshr.readback := true;
    responder.valid := true;
    responder.mask := mshr.mask;
    responder.tags := mshr.tags;
    responder.next := 0;
    responder.dir := response_dir(mshr.mask);
    responder.fill := true;
  endif;

  -- response beat, read from the data macro as it leaves
  if responder.valid then
    d := responder.dir;
    if !fifo[STOP_SLICE][d].valid then
      fifo[STOP_SLICE][d].valid := true;
      fifo[STOP_SLICE][d].kind := RESPONSE;
      fifo[STOP_SLICE][d].mask := responder.mask;
      fifo[STOP_SLICE][d].tags := responder.tags;
      fifo[STOP_SLICE][d].beat := responder.next;
      fifo[STOP_SLICE][d].line := way.data[responder.next];

      if responder.next = BEATS-1 then
        if responder.fill then
          clear_mshr();
        endif;
        clear_responder();
      else
        responder.next := responder.next + 1;
      endif;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- L2 stop and L2
-- ----------------------------------------------------------------------------
procedure l2_accept();
begin
  l2_memory.busy := true;
  l2_memory.line := l2_queue[0];
  for b: beat_t do
    l2_memory.sent[b] := false;
  end;
  for i: 0..L2_CREDITS-1 do
    if i < L2_CREDITS-1 then
      l2_queue[i] := l2_queue[i+1];
    endif;
  end;
  undefine l2_queue[L2_CREDITS-1];
  l2_count := l2_count - 1;
  credit_due := credit_due + 1;
end;

procedure l2_fill(b: beat_t);
begin
  fifo[STOP_L2][CCW].valid := true;
  fifo[STOP_L2][CCW].kind := FILL;
  fifo[STOP_L2][CCW].line := l2_memory.line;
  fifo[STOP_L2][CCW].beat := b;
  l2_memory.sent[b] := true;
  if forall i: beat_t do l2_memory.sent[i] end then
    undefine l2_memory;
    l2_memory.busy := false;
  endif;
end;

procedure l2_credit_flit();
begin
  if credit_due > 0 & !fifo[STOP_L2][CCW].valid then
    credit_due := credit_due - 1;
    fifo[STOP_L2][CCW].valid := true;
    fifo[STOP_L2][CCW].kind := CREDIT;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- The clients and the L2 choose freely what to do in each cycle. A client
-- may request either line or nothing, and the L2 may return the next fill
-- beat or wait. The L2 takes a miss request from its queue at once and
-- returns the beats in order. A client's eject buffer also takes the
-- beats of the slices left out, so whether it can take a beat is also a
-- free choice. The slice looks up one request per cycle.
function response_waits(k: client_t): boolean;
var
  p: slot_t;
begin
  p := stop_pos(client_stop(k));
  return exists d: dir_t do
    ring[d][p].valid &
    ((ring[d][p].kind = RESPONSE & ring[d][p].mask[k]) | (ring[d][p].kind = OTHER & k = 1))
  end;
end;

const
  NO_REQUEST : LINES;

function next_fill_beat(): beat_t;
var
  n: beat_t;
begin
  n := BEATS-1;
  for i: beat_t do
    if !l2_memory.sent[BEATS-1-i] then n := BEATS-1-i; endif;
  end;
  return n;
end;

ruleset full0: boolean; full1: boolean; fill: boolean; r0: 0..LINES; r1: 0..LINES; other: boolean do
  rule "core cycle"
    (!full0 | response_waits(0)) &
    (!full1 | response_waits(1)) &
    (!fill | (l2_memory.busy & !fifo[STOP_L2][CCW].valid)) &
    (r0 = NO_REQUEST | can_request(0)) &
    (r1 = NO_REQUEST | can_request(1)) &
    (!other | OTHER_TRAFFIC)
  ==>
  var
    take: array [client_t] of boolean;
  begin
    take[0] := !full0;
    take[1] := !full1;
    ring_cycle(take, other);

    -- clients
    if r0 != NO_REQUEST then client_request(0, r0); endif;
    if r1 != NO_REQUEST then client_request(1, r1); endif;

    -- L2
    if fill then
      l2_fill(next_fill_beat());
    endif;
    if l2_count > 0 & !l2_memory.busy then
      l2_accept();
    endif;
    l2_credit_flit();

    -- slice
    if qcount > 0 & !lookup_waits() then
      slice_lookup();
    endif;
    slice_send();
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------
function flits_of(kind: kind_t): 0..12;
var
  n: 0..12;
begin
  n := 0;
  for d: dir_t do
    for p: slot_t do
      if ring[d][p].valid & ring[d][p].kind = kind then n := n + 1; endif;
    end;
    for s: stop_t do
      if fifo[s][d].valid & fifo[s][d].kind = kind then n := n + 1; endif;
    end;
  end;
  return n;
end;

function credits_held(k: client_t): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: ctag_t do
    if clients[k].out[t].busy & clients[k].out[t].credit then n := n + 1; endif;
  end;
  return n;
end;

invariant "request credits are conserved"
  !USE_REQ_CREDITS |
  forall k: client_t do clients[k].credit + credits_held(k) = REQ_CREDITS end;

invariant "L2 credits are conserved"
  l2_credit + flits_of(MISS) + l2_count + credit_due + flits_of(CREDIT) = L2_CREDITS;

invariant "a pending way belongs to the live miss"
  !way.pending | (mshr.valid & mshr.line = way.tag & !all_written());

invariant "a live miss owns its way"
  !mshr.valid | (way.tag = mshr.line & (way.pending | all_written()));

invariant "a valid way holds its own line"
  !way.valid | forall b: beat_t do way.data[b] = way.tag end;

invariant "one L2 line in flight"
  !l2_memory.busy | (mshr.valid & mshr.sent & l2_memory.line = mshr.line);

liveness "every request is answered"
  forall k: client_t do forall t: ctag_t do !clients[k].out[t].busy end end;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------
cover "two clients merged on one miss"
  mshr.valid & mshr.mask[0] & mshr.mask[1];

cover "multicast beat on the ring"
  exists d: dir_t do exists p: slot_t do
    ring[d][p].valid & ring[d][p].kind = RESPONSE & ring[d][p].mask[0] & ring[d][p].mask[1]
  end end;

cover "response passes a client that is full"
  exists k: client_t do exists p: slot_t do
    ring[CW][p].valid & ring[CW][p].kind = RESPONSE & ring[CW][p].mask[k] &
    p = next_pos(CW, stop_pos(client_stop(k)))
  end end;

cover "token reserved"
  exists d: dir_t do token[d].reserved end;

cover "reserved slot returns empty to an owner with nothing to send"
  exists d: dir_t do
    token[d].reserved &
    token[d].pos = stop_pos(token[d].owner) &
    !ring[d][token[d].pos].valid &
    !fifo[token[d].owner][d].valid
  end;

cover "request waits behind a pending way"
  qcount > 0 & way.pending & queue[0].line != way.tag;

cover "clockwise ring full"
  forall p: slot_t do ring[CW][p].valid end;
