-- one queue, since queues share no state at this level
const
  QUEUES: 1;
  RING: 8;
  SLOTS: 4;
  LANES: 2;
  MAX_BURST: 4;
  FAULT_BUDGET: 1;

-- rule choices, each true in the design
const
  RETIRE_ON_LAST_ONLY: true;
  DRAIN_WAITS_FOR_HEAD: true;
  MASK_LANES: true;
  COUNT_AFTER_EARLIER: true;
  PENDING_PER_QUEUE: true;

type
  queue_t: 0..QUEUES-1;
  entry_t: 0..1;
  index_t: 0..2*RING-1;
  count_t: 0..RING;
  slot_t: 0..SLOTS-1;
  len_t: 1..MAX_BURST;
  beat_t: 0..3;
  lane_t: 0..LANES-1;
  gen_t: 0..1;

  descriptor_t: record
    gen: gen_t;
    index: index_t;
  end;

  slot_state_t: enum { FREE, RESERVED, LANDED, VALID };
  slot_t_rec: record
    state: slot_state_t;
    owner: entry_t;
    data: descriptor_t;
  end;

  tag_state_t: enum { TAG_IDLE, TAG_ACTIVE, TAG_DISCARD };
  tag_t_rec: record
    state: tag_state_t;
    start: index_t;
    len: len_t;
    beats: beat_t;
    landed: count_t;
  end;

  read_t_rec: record
    busy: boolean;
    gen: gen_t;
    start: index_t;
    len: len_t;
    next: beat_t;
    extra: boolean;
  end;

  queue_t_rec: record
    enabled: boolean;
    stopped: boolean;
    gen: gen_t;
    tail: index_t;
    fetch: index_t;
    read: index_t;
    head: index_t;
    pending: count_t;
    valid: count_t;
    landed: count_t;
    oldest: entry_t;
    tags: array [entry_t] of tag_t_rec;
    slots: array [slot_t] of slot_t_rec;
    wb_busy: boolean;
    wb_head: index_t;
  end;

  host_t_rec: record
    running: boolean;
    gen: gen_t;
    tail: index_t;
    written_head: index_t;
    held: count_t;
    next: index_t;
  end;

  fault_t: enum { NORMAL, FAILED, FAILED_LAST, EARLY_LAST, LATE_LAST };

var
  engine: array [queue_t] of queue_t_rec;
  dma: array [queue_t] of array [entry_t] of read_t_rec;
  host: array [queue_t] of host_t_rec;
  faults: 0..FAULT_BUDGET;

function distance(origin: index_t; target: index_t): index_t;
begin
  return (target + 2*RING - origin) % (2*RING);
end;

function advance(origin: index_t; steps: count_t): index_t;
begin
  return (origin + steps) % (2*RING);
end;

function beats_of(start: index_t; len: len_t): beat_t;
begin
  return (start + len - 1) / LANES - start / LANES + 1;
end;

-- what the host ring holds at a lane's position
function ring_content(q: queue_t; gen: gen_t; position: index_t): descriptor_t;
var
  content: descriptor_t;
  last: index_t;
begin
  content.gen := gen;
  last := (host[q].tail + 2*RING - 1) % (2*RING);
  content.index := (last + 2*RING - (last + 2*RING - position) % RING) % (2*RING);
  return content;
end;

function used_slots(q: queue_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slot_t do
    if engine[q].slots[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_slot(q: queue_t; s: slot_t);
begin
  engine[q].slots[s].state := FREE;
  undefine engine[q].slots[s].owner;
  undefine engine[q].slots[s].data;
end;

procedure make_valid(q: queue_t; s: slot_t);
begin
  engine[q].slots[s].state := VALID;
  undefine engine[q].slots[s].owner;
end;

-- the other read becomes the oldest, and its landed lanes count
procedure retire(q: queue_t; e: entry_t);
var
  other: entry_t;
begin
  other := 1 - e;
  alias queue: engine[q] do
    if queue.tags[e].state = TAG_DISCARD then
      for s: slot_t do
        if queue.slots[s].state = RESERVED & queue.slots[s].owner = e then
          free_slot(q, s);
        end;
      end;
    end;

    if queue.oldest = e then
      if queue.tags[other].state != TAG_IDLE then
        queue.oldest := other;
      else
        undefine queue.oldest;
      end;
      if queue.enabled & !queue.stopped then
        if PENDING_PER_QUEUE then
          queue.valid := queue.valid + queue.landed;
          queue.landed := 0;
        elsif queue.tags[other].state != TAG_IDLE then
          queue.valid := queue.valid + queue.tags[other].landed;
          queue.landed := queue.landed - queue.tags[other].landed;
        end;
        for s: slot_t do
          if queue.slots[s].state = LANDED then
            make_valid(q, s);
          end;
        end;
      end;
    end;

    queue.tags[e].state := TAG_IDLE;
    undefine queue.tags[e].start;
    undefine queue.tags[e].len;
    undefine queue.tags[e].beats;
    undefine queue.tags[e].landed;
  end;
end;

procedure stop_queue(q: queue_t);
begin
  engine[q].stopped := true;
  for e: entry_t do
    if engine[q].tags[e].state = TAG_ACTIVE then
      engine[q].tags[e].state := TAG_DISCARD;
    end;
  end;
end;

procedure land(q: queue_t; e: entry_t; lane: index_t; data: descriptor_t);
var
  s: slot_t;
begin
  s := lane % SLOTS;
  alias slot: engine[q].slots[s] do
    assert slot.state = RESERVED & slot.owner = e "lane lands in a slot that its read does not own";
    slot.data := data;
    if engine[q].oldest = e | !COUNT_AFTER_EARLIER then
      make_valid(q, s);
      engine[q].valid := engine[q].valid + 1;
    else
      slot.state := LANDED;
      undefine slot.owner;
      engine[q].landed := engine[q].landed + 1;
      if !PENDING_PER_QUEUE then
        engine[q].tags[e].landed := engine[q].tags[e].landed + 1;
      end;
    end;
  end;
end;

-- one completion beat, as the engine takes it
procedure take_beat(q: queue_t; e: entry_t; last: boolean; failed: boolean; gen: gen_t);
var
  n: beat_t;
  lane: index_t;
  inside: boolean;
begin
  alias tag: engine[q].tags[e] do
    assert tag.state != TAG_IDLE "beat for a tag with no read outstanding";

    if tag.state = TAG_DISCARD then
      if last then
        retire(q, e);
      end;
    else
      n := beats_of(tag.start, tag.len);
      if failed then
        stop_queue(q);
        if last | !RETIRE_ON_LAST_ONLY then
          retire(q, e);
        end;
      elsif last & tag.beats < n - 1 then
        stop_queue(q);
        retire(q, e);
      elsif !last & tag.beats = n - 1 then
        stop_queue(q);
      else
        for j: lane_t do
          lane := (LANES * (tag.start / LANES + tag.beats) + j) % (2*RING);
          inside := distance(tag.start, lane) < tag.len;
          if inside | !MASK_LANES then
            land(q, e, lane, ring_content(q, gen, lane));
          end;
        end;
        tag.beats := tag.beats + 1;
        if last then
          retire(q, e);
        end;
      end;
    end;
  end;
end;

function drained(q: queue_t): boolean;
begin
  alias queue: engine[q] do
    return !queue.enabled
      & queue.tags[0].state = TAG_IDLE
      & queue.tags[1].state = TAG_IDLE
      & (!DRAIN_WAITS_FOR_HEAD | (queue.head = queue.read & queue.pending = 0 & !queue.wb_busy));
  end;
end;

procedure reset_queue(q: queue_t);
begin
  alias queue: engine[q] do
    queue.enabled := false;
    queue.stopped := false;
    queue.tail := 0;
    queue.fetch := 0;
    queue.read := 0;
    queue.head := 0;
    queue.pending := 0;
    queue.valid := 0;
    queue.landed := 0;
    undefine queue.oldest;
    for e: entry_t do
      queue.tags[e].state := TAG_IDLE;
      undefine queue.tags[e].start;
      undefine queue.tags[e].len;
      undefine queue.tags[e].beats;
      undefine queue.tags[e].landed;
    end;
    for s: slot_t do
      free_slot(q, s);
    end;
    queue.wb_busy := false;
    undefine queue.wb_head;
  end;
end;

startstate
begin
  for q: queue_t do
    reset_queue(q);
    engine[q].enabled := true;
    engine[q].gen := 0;
    for e: entry_t do
      dma[q][e].busy := false;
      undefine dma[q][e].gen;
      undefine dma[q][e].start;
      undefine dma[q][e].len;
      undefine dma[q][e].next;
      undefine dma[q][e].extra;
    end;
    host[q].running := true;
    host[q].gen := 0;
    host[q].tail := 0;
    host[q].written_head := 0;
    host[q].held := 0;
    host[q].next := 0;
  end;
  faults := 0;
end;

-- software posts descriptors and rings the doorbell
ruleset q: queue_t; count: 1..RING-1 do
  rule "doorbell"
    host[q].running & distance(host[q].written_head, host[q].tail) + count <= RING - 1
  ==>
  begin
    host[q].tail := advance(host[q].tail, count);
    assert engine[q].enabled "doorbell to a queue the host believes enabled";
    engine[q].tail := host[q].tail;
  end;
end;

-- grant with slot reservation
ruleset q: queue_t; e: entry_t do
  rule "grant"
    engine[q].enabled & !engine[q].stopped
    & engine[q].tags[e].state = TAG_IDLE
    & distance(engine[q].fetch, engine[q].tail) > 0
    & distance(engine[q].read, engine[q].fetch) < SLOTS
  ==>
  var
    len: count_t;
    s: slot_t;
  begin
    alias queue: engine[q] do
      len := SLOTS - distance(queue.read, queue.fetch);
      if distance(queue.fetch, queue.tail) < len then
        len := distance(queue.fetch, queue.tail);
      end;
      if MAX_BURST < len then
        len := MAX_BURST;
      end;
      if RING - queue.fetch % RING < len then
        len := RING - queue.fetch % RING;
      end;

      for i := 0 to len - 1 do
        s := advance(queue.fetch, i) % SLOTS;
        assert queue.slots[s].state = FREE "grant reserves a slot that is still owned";
        queue.slots[s].state := RESERVED;
        queue.slots[s].owner := e;
      end;

      if queue.tags[1 - e].state = TAG_IDLE then
        queue.oldest := e;
      end;
      queue.tags[e].state := TAG_ACTIVE;
      queue.tags[e].start := queue.fetch;
      queue.tags[e].len := len;
      queue.tags[e].beats := 0;
      queue.tags[e].landed := 0;

      assert !dma[q][e].busy "read request reuses a tag that the DMA engine still holds";
      dma[q][e].busy := true;
      dma[q][e].gen := queue.gen;
      dma[q][e].start := queue.fetch;
      dma[q][e].len := len;
      dma[q][e].next := 0;
      dma[q][e].extra := false;

      queue.fetch := advance(queue.fetch, len);
    end;
  end;
end;

-- the DMA engine returns one beat of any read, beats of one read in order
ruleset q: queue_t; e: entry_t; fault: fault_t do
  rule "completion beat"
    dma[q][e].busy
    & (fault = NORMAL | (faults < FAULT_BUDGET & !dma[q][e].extra))
    & (fault != FAILED_LAST | dma[q][e].next < beats_of(dma[q][e].start, dma[q][e].len) - 1)
    & (fault != EARLY_LAST | dma[q][e].next < beats_of(dma[q][e].start, dma[q][e].len) - 1)
    & (fault != LATE_LAST | dma[q][e].next = beats_of(dma[q][e].start, dma[q][e].len) - 1)
  ==>
  var
    n: beat_t;
    last: boolean;
    failed: boolean;
  begin
    alias read: dma[q][e] do
      n := beats_of(read.start, read.len);
      failed := fault = FAILED | fault = FAILED_LAST;
      if read.extra then
        last := true;
      elsif fault = LATE_LAST then
        last := false;
        read.extra := true;
      else
        last := fault = FAILED_LAST | fault = EARLY_LAST | read.next = n - 1;
      end;
      if fault != NORMAL then
        faults := faults + 1;
      end;

      take_beat(q, e, last, failed, read.gen);

      if last then
        read.busy := false;
        undefine read.gen;
        undefine read.start;
        undefine read.len;
        undefine read.next;
        undefine read.extra;
      else
        read.next := read.next + 1;
      end;
    end;
  end;
end;

-- scheduler request and its response
ruleset q: queue_t do
  rule "scheduler request"
    engine[q].enabled & engine[q].valid > 0
  ==>
  var
    s: slot_t;
  begin
    alias queue: engine[q] do
      s := queue.read % SLOTS;
      assert queue.slots[s].state = VALID "descriptor handed out from a slot that is not valid";
      assert queue.slots[s].data.gen = host[q].gen "descriptor handed out from an earlier ring";
      assert queue.slots[s].data.index = queue.read "descriptor handed out is not the ring's";
      assert queue.read = host[q].next "descriptor handed out of index order";
      free_slot(q, s);
      queue.read := advance(queue.read, 1);
      queue.valid := queue.valid - 1;
      host[q].next := advance(host[q].next, 1);
      host[q].held := host[q].held + 1;
    end;
  end;
end;

-- transmit-done for descriptors the scheduler holds
ruleset q: queue_t; count: 1..RING do
  rule "transmit done"
    count <= host[q].held
  ==>
  begin
    assert count <= distance(engine[q].head, engine[q].read) "transmit-done passes the read pointer";
    host[q].held := host[q].held - count;
    engine[q].head := advance(engine[q].head, count);
    engine[q].pending := engine[q].pending + count;
  end;
end;

-- threshold or timeout; the timeout may expire at any time, so the threshold is not modelled
ruleset q: queue_t do
  rule "writeback request"
    engine[q].pending > 0 & !engine[q].wb_busy
  ==>
  begin
    engine[q].wb_busy := true;
    engine[q].wb_head := engine[q].head;
    engine[q].pending := 0;
  end;

  rule "writeback taken"
    engine[q].wb_busy
  ==>
  begin
    assert distance(host[q].written_head, engine[q].wb_head) <= RING "written-back head moves backwards";
    assert distance(engine[q].wb_head, engine[q].head) <= RING "written-back head passes the consumed head";
    host[q].written_head := engine[q].wb_head;
    engine[q].wb_busy := false;
    undefine engine[q].wb_head;
  end;
end;

-- software disables a queue, waits for drained, configures and enables it
ruleset q: queue_t do
  rule "disable"
    host[q].running
  ==>
  begin
    host[q].running := false;
    alias queue: engine[q] do
      queue.enabled := false;
      for e: entry_t do
        if queue.tags[e].state = TAG_ACTIVE then
          queue.tags[e].state := TAG_DISCARD;
        end;
      end;
      for s: slot_t do
        if queue.slots[s].state = VALID | queue.slots[s].state = LANDED then
          free_slot(q, s);
        end;
      end;
      queue.valid := 0;
      queue.landed := 0;
    end;
  end;

  rule "reconfigure and enable"
    !host[q].running & drained(q)
  ==>
  begin
    assert host[q].held = 0 "queue drained while the scheduler holds its descriptors";
    reset_queue(q);
    engine[q].gen := 1 - engine[q].gen;
    engine[q].enabled := true;
    host[q].gen := engine[q].gen;
    host[q].running := true;
    host[q].tail := 0;
    host[q].written_head := 0;
    host[q].next := 0;
  end;
end;

-- every slot has one owner
invariant "ownership"
  forall q: queue_t do
    forall s: slot_t do
      engine[q].slots[s].state != RESERVED
      | engine[q].tags[engine[q].slots[s].owner].state != TAG_IDLE
    end
  end;

invariant "slots in use follow the pointers"
  forall q: queue_t do
    !engine[q].enabled | engine[q].stopped
    | used_slots(q) = distance(engine[q].read, engine[q].fetch)
  end;

invariant "valid descriptors sit at the read pointer"
  forall q: queue_t do
    forall s: slot_t do
      (engine[q].slots[s].state = VALID)
      = ((s + SLOTS - engine[q].read % SLOTS) % SLOTS < engine[q].valid)
    end
  end;

invariant "pointers in order"
  forall q: queue_t do
    distance(engine[q].head, engine[q].read) <= distance(engine[q].head, engine[q].fetch)
    & distance(engine[q].head, engine[q].fetch) <= distance(engine[q].head, engine[q].tail)
    & distance(host[q].written_head, engine[q].tail) <= RING - 1
  end;

-- from every state, every queue can come back to rest with its work handed out
liveness "no deadlock"
  forall q: queue_t do
    engine[q].enabled & !engine[q].stopped
    & engine[q].read = engine[q].tail
    & engine[q].tags[0].state = TAG_IDLE & engine[q].tags[1].state = TAG_IDLE
    & host[q].held = 0 & engine[q].pending = 0 & !engine[q].wb_busy
  end;
