-- one rule firing is one core_clk cycle and the edge that ends it
const
  SLOTS: 4;
  RING: 8;
  MAX_BURST: 2;
  REST: 3;
  REFRESH_STAGES: 1;

-- rule choices, each true in the design
const
  SIT_OUT_GRANTED: true;
  SIT_OUT_REFRESHED: true;
  NO_GRANT_BEFORE_SLOT: true;
  NO_GRANT_IN_SLOT: true;
  WRAP_LIMIT: true;
  FREE_LIMIT: true;
  GRANT_KEEPS_CONSUME: true;

-- one queue is modelled, the others appear only as requests, grants and doorbells
type
  index_t: 0..RING-1;
  span_t: 0..RING;
  count_t: 0..SLOTS;
  limit_t: 0..MAX_BURST;
  entry_t: 0..1;
  stage_t: 1..REFRESH_STAGES;
  rest_t: 0..REST;
  owner_t: enum { NOBODY, OWN, OTHER };

  slot_state_t: enum { SLOT_IDLE, SLOT_HOLD, SLOT_SELECT, SLOT_WAIT_A, SLOT_WAIT_B };

  queue_rec: record
    tail: index_t;
    fetch: index_t;
    read: index_t;
    free: count_t;
    free_nonzero: boolean;
    busy: array [entry_t] of boolean;
    fetchable: limit_t;
    fetchable_nonzero: boolean;
  end;

  refresh_rec: record
    valid: boolean;
    tail_write: boolean;
    select: owner_t;
    tail: index_t;
    fetchable: limit_t;
    nonzero: boolean;
  end;

var
  queue: queue_rec;
  grant_q: owner_t;
  last_winner: owner_t;
  refresh: array [stage_t] of refresh_rec;
  slot: slot_state_t;
  slot_queue: owner_t;
  slot_tail: index_t;
  rest: rest_t;
  room: boolean;
  host_tail: index_t;
  quiet: boolean;

function distance(origin: index_t; target: index_t): index_t;
begin
  return (target + RING - origin) % RING;
end;

function smaller(left: span_t; right: span_t): span_t;
begin
  if left < right then
    return left;
  end;
  return right;
end;

function burst_limit(tail: index_t; fetch: index_t): limit_t;
var
  limit: span_t;
begin
  limit := smaller(distance(fetch, tail), MAX_BURST);
  if WRAP_LIMIT then
    limit := smaller(limit, smaller(RING - fetch, MAX_BURST));
  end;
  return limit;
end;

startstate
begin
  queue.tail := 0;
  queue.fetch := 0;
  queue.read := 0;
  queue.free := SLOTS;
  queue.free_nonzero := true;
  queue.busy[0] := false;
  queue.busy[1] := false;
  queue.fetchable := 0;
  queue.fetchable_nonzero := false;
  grant_q := NOBODY;
  last_winner := NOBODY;
  for i: stage_t do
    refresh[i].valid := false;
    refresh[i].tail_write := false;
    refresh[i].select := NOBODY;
    undefine refresh[i].tail;
    undefine refresh[i].fetchable;
    undefine refresh[i].nonzero;
  end;
  slot := SLOT_IDLE;
  slot_queue := NOBODY;
  undefine slot_tail;
  rest := 0;
  room := true;
  host_tail := 0;
  quiet := false;
end;

-- ring: 0 none, 1 a doorbell of another queue, RING+2 software rings this queue no more,
-- else a doorbell of this queue that posts ring - 2 descriptors
-- others: 0 none, else another queue requests, 1 behind this queue in the round-robin order, 2 ahead of it
-- ask: the scheduler asks this queue for a descriptor
-- done: 0 none, else the last beat of entry done - 1
-- full: the request buffer leaves no room for the next cycle
ruleset ring: 0..RING+2; others: 0..2; ask: boolean; done: 0..2; full: boolean do
  rule "cycle"
    (ring = 0 | ring = RING+2 | (slot = SLOT_IDLE & rest = 0))
    & (ring < 2 | !quiet)
    & (ring < 2 | ring = RING+2 | distance(queue.read, host_tail) + ring - 2 <= RING - 1)
    & (others != 1 | last_winner != OWN)
    & (done = 0 | queue.busy[done - 1])
  ==>
  var
    before: queue_rec;
    own_request: boolean;
    other_request: boolean;
    winner: owner_t;
    doorbell: boolean;
    chosen: owner_t;
    tail: index_t;
    next: refresh_rec;
    len: limit_t;
    entry: entry_t;
    consume: boolean;
  begin
    before := queue;

    -- access mux, one queue from the grant register or the slot
    doorbell := slot = SLOT_SELECT;
    chosen := grant_q;
    if doorbell then
      assert grant_q = NOBODY "access slot meets the refresh of a grant";
      chosen := slot_queue;
    end;

    -- shared burst limit from the muxed fields
    next.valid := chosen != NOBODY;
    next.tail_write := doorbell;
    next.select := chosen;
    if chosen = OWN then
      if doorbell then
        tail := slot_tail;
      else
        tail := before.tail;
      end;
      next.tail := tail;
      next.fetchable := burst_limit(tail, before.fetch);
      next.nonzero := distance(before.fetch, tail) != 0;
    else
      undefine next.tail;
      undefine next.fetchable;
      undefine next.nonzero;
    end;

    -- eligibility from the queue's own registers
    own_request := before.fetchable_nonzero & before.free_nonzero & !(before.busy[0] & before.busy[1])
      & (!SIT_OUT_GRANTED | grant_q != OWN) & (!SIT_OUT_REFRESHED | refresh[1].select != OWN) & room;
    other_request := others != 0 & room;

    -- round-robin, every other queue ahead of this one after its win
    winner := NOBODY;
    if own_request & (!other_request | others = 1) then
      winner := OWN;
    elsif other_request then
      winner := OTHER;
    end;
    if winner != NOBODY then
      last_winner := winner;
    end;

    -- consume, which frees a slot only
    consume := ask & SLOTS - before.free > 0;
    if consume then
      queue.free := queue.free + 1;
      queue.read := (queue.read + 1) % RING;
    end;

    if done != 0 then
      queue.busy[done - 1] := false;
    end;

    -- grant with slot reservation, from the registers before the edge
    if winner = OWN then
      len := before.fetchable;
      if FREE_LIMIT & before.free < len then
        len := before.free;
      end;
      assert len <= distance(before.fetch, before.tail) "read request fetches past the tail";
      assert len <= RING - before.fetch "read request crosses the wrap of the ring";
      assert len <= before.free "read request reserves a slot that is not free";
      entry := 0;
      if before.busy[0] then
        entry := 1;
      end;
      queue.fetch := (before.fetch + len) % RING;
      queue.free := queue.free - len;
      if !GRANT_KEEPS_CONSUME then
        queue.free := before.free - len;
      end;
      queue.busy[entry] := true;
    end;
    queue.free_nonzero := queue.free != 0;

    -- the meetings that the design must survive, each of which must occur
    cover winner = OWN & consume & ring > 1 & ring != RING+2
      "grant, consume and doorbell of the queue at one edge";
    cover consume & refresh[REFRESH_STAGES].valid & refresh[REFRESH_STAGES].tail_write
        & refresh[REFRESH_STAGES].select = OWN
      "doorbell's limit written while the queue consumes";
    cover winner = OWN & before.free < before.fetchable
      "burst held to the free slots";
    cover winner = OWN & RING - before.fetch < smaller(distance(before.fetch, before.tail), MAX_BURST)
      "burst held to the wrap";

    -- refresh written back from the last stage
    alias last: refresh[REFRESH_STAGES] do
      if last.valid & last.select = OWN then
        queue.fetchable := last.fetchable;
        queue.fetchable_nonzero := last.nonzero;
        if last.tail_write then
          queue.tail := last.tail;
        end;
      end;
    end;
    for i: stage_t do
      if i < REFRESH_STAGES then
        refresh[REFRESH_STAGES + 1 - i] := refresh[REFRESH_STAGES - i];
      end;
    end;
    refresh[1] := next;
    grant_q := winner;

    -- configuration slot, and the request buffer's room for the next cycle
    room := !full & (!NO_GRANT_BEFORE_SLOT | !(slot = SLOT_IDLE & ring != 0 & ring != RING+2))
      & (!NO_GRANT_IN_SLOT | slot != SLOT_HOLD) & slot != SLOT_SELECT;
    switch slot
    case SLOT_IDLE:
      if rest > 0 then
        rest := rest - 1;
      end;
      if ring = 1 then
        slot := SLOT_HOLD;
        slot_queue := OTHER;
      elsif ring > 1 & ring != RING+2 then
        host_tail := (host_tail + ring - 2) % RING;
        slot := SLOT_HOLD;
        slot_queue := OWN;
        slot_tail := host_tail;
      end;
    case SLOT_HOLD:
      slot := SLOT_SELECT;
    case SLOT_SELECT:
      slot := SLOT_WAIT_A;
    case SLOT_WAIT_A:
      slot := SLOT_WAIT_B;
    case SLOT_WAIT_B:
      slot := SLOT_IDLE;
      slot_queue := NOBODY;
      undefine slot_tail;
      rest := REST;
    end;
    if ring = RING+2 then
      quiet := true;
    end;
  end;
end;

invariant "free slots follow the pointers"
  queue.free = SLOTS - distance(queue.read, queue.fetch);

-- once software stops ringing, every descriptor that it posted is fetched
liveness "posted descriptors are fetched"
  !quiet | queue.fetch = host_tail;
