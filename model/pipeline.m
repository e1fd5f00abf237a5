-- one rule firing is one core_clk edge
const
  QUEUES: 1;
  SLOTS: 4;
  BANKS: 2;
  LANES: 2;
  MAX_BURST: 2;
  HOLD_DEPTH: 3;
  READY_LIMIT: 0;
  OTHERS: true;
  PROBE: false;
  COUNT_AGE: 2;

-- the queues not modelled appear only as traffic on the banks, under this word
const
  OTHER: QUEUES*SLOTS/BANKS;

-- rule choices, each true in the design
const
  DRAIN_IN_ORDER: true;
  PARK_BEHIND_PARKED: true;
  BYPASS_NEWEST: true;

type
  queue_t: 0..QUEUES-1;
  entry_t: 0..1;
  value_t: 0..2*SLOTS-1;
  count_t: 0..SLOTS;
  bank_t: 0..BANKS-1;
  word_t: 0..QUEUES*SLOTS/BANKS;
  lane_t: 0..LANES-1;
  group_t: 0..2*SLOTS/LANES-1;
  beat_t: 0..MAX_BURST/LANES+1;
  depth_t: 0..HOLD_DEPTH;
  hold_t: 0..HOLD_DEPTH-1;
  age_t: 0..COUNT_AGE;

  tag_rec: record
    busy: boolean;
    start: value_t;
    len: count_t;
    beats: beat_t;
  end;

  queue_rec: record
    fetch: value_t;
    read: value_t;
    valid: count_t;
    landed: count_t;
    oldest: entry_t;
    tags: array [entry_t] of tag_rec;
  end;

  read_rec: record
    busy: boolean;
    next: beat_t;
  end;

  parked_rec: record
    word: word_t;
    value: value_t;
  end;

  holding_rec: record
    count: depth_t;
    entries: array [hold_t] of parked_rec;
  end;

  -- completion stages
  taken_rec: record
    valid: boolean;
    other: boolean;
    queue: queue_t;
    entry: entry_t;
  end;

  steer_rec: record
    valid: boolean;
    other: boolean;
    queue: queue_t;
    entry: entry_t;
    group: group_t;
    mask: array [lane_t] of boolean;
    last: boolean;
    oldest: boolean;
  end;

  -- scheduler stages
  request_rec: record
    valid: boolean;
    other: boolean;
    queue: queue_t;
    bank: bank_t;
  end;

  lookup_rec: record
    valid: boolean;
    empty: boolean;
    expected: value_t;
    bank: bank_t;
    word: word_t;
  end;

  probe_rec: record
    armed: boolean;
    queue: queue_t;
    index: value_t;
    age: age_t;
  end;

var
  engine: array [queue_t] of queue_rec;
  dma: array [queue_t] of array [entry_t] of read_rec;
  banks: array [bank_t] of array [word_t] of value_t;
  holding: array [bank_t] of holding_rec;
  cpl_ready: boolean;
  taken: taken_rec;
  steer: steer_rec;
  request: request_rec;
  lookup: lookup_rec;
  probe: probe_rec;

function bank_of(q: queue_t; index: value_t): bank_t;
begin
  return (index % SLOTS + q) % BANKS;
end;

function word_of(q: queue_t; index: value_t): word_t;
begin
  return q * (SLOTS / BANKS) + (index % SLOTS) / BANKS;
end;

function beats_of(start: value_t; len: count_t): beat_t;
begin
  return (start + len - 1) / LANES - start / LANES + 1;
end;

function used(q: queue_t): count_t;
begin
  return (engine[q].fetch + 2*SLOTS - engine[q].read) % (2*SLOTS);
end;

function may_grant(q: queue_t): boolean;
begin
  return (!engine[q].tags[0].busy | !engine[q].tags[1].busy) & used(q) < SLOTS;
end;

-- a word holds at most one descriptor not yet read, so every write finds it empty
procedure write_bank(b: bank_t; w: word_t; h: hold_t);
begin
  if w != OTHER then
    assert isundefined(banks[b][w]) "lane lands over a descriptor not yet read";
    if !isundefined(holding[b].entries[h].value) then
      banks[b][w] := holding[b].entries[h].value;
    end;
  end;
end;

procedure write_new(b: bank_t; w: word_t; v: value_t);
begin
  if w != OTHER then
    assert isundefined(banks[b][w]) "lane lands over a descriptor not yet read";
    banks[b][w] := v;
  end;
end;

procedure pop_holding(b: bank_t);
begin
  alias h: holding[b] do
    for i: hold_t do
      if i + 1 < h.count then
        h.entries[i] := h.entries[i + 1];
      end;
    end;
    h.count := h.count - 1;
    undefine h.entries[h.count];
  end;
end;

procedure push_holding(b: bank_t; w: word_t; v: value_t);
begin
  alias h: holding[b] do
    assert h.count < HOLD_DEPTH "holding buffer overflows";
    h.entries[h.count].word := w;
    if w = OTHER then
      undefine h.entries[h.count].value;
    else
      h.entries[h.count].value := v;
    end;
    h.count := h.count + 1;
  end;
end;

procedure retire(q: queue_t; e: entry_t; oldest: boolean);
begin
  alias queue: engine[q] do
    if oldest then
      queue.valid := queue.valid + queue.landed;
      queue.landed := 0;
    end;
    if queue.oldest = e then
      if queue.tags[1 - e].busy then
        queue.oldest := 1 - e;
      else
        undefine queue.oldest;
      end;
    end;
    queue.tags[e].busy := false;
    undefine queue.tags[e].start;
    undefine queue.tags[e].len;
    undefine queue.tags[e].beats;
  end;
end;

startstate
begin
  for q: queue_t do
    engine[q].fetch := 0;
    engine[q].read := 0;
    engine[q].valid := 0;
    engine[q].landed := 0;
    undefine engine[q].oldest;
    for e: entry_t do
      engine[q].tags[e].busy := false;
      undefine engine[q].tags[e].start;
      undefine engine[q].tags[e].len;
      undefine engine[q].tags[e].beats;
      dma[q][e].busy := false;
      undefine dma[q][e].next;
    end;
  end;
  for b: bank_t do
    for w: word_t do
      undefine banks[b][w];
    end;
    holding[b].count := 0;
    undefine holding[b].entries;
  end;
  cpl_ready := true;
  undefine taken;
  undefine steer;
  undefine request;
  undefine lookup;
  taken.valid := false;
  steer.valid := false;
  request.valid := false;
  lookup.valid := false;
  probe.armed := false;
  undefine probe.queue;
  undefine probe.index;
  undefine probe.age;
end;

-- beat: 0 none, 2*QUEUES+1 a beat of another queue, else a read of queue (beat - 1) / 2, entry (beat - 1) % 2
-- ask: 0 none, above QUEUES another queue's read of bank ask - QUEUES - 1, else a request for queue ask - 1
-- grant: 0 none, else a grant to queue grant - 1, whose burst limit from posted work and the wrap is burst
-- arm: follow the first lane of a beat of queue 0 taken at this edge
ruleset beat: 0..2*QUEUES+1; ask: 0..QUEUES+BANKS; grant: 0..QUEUES; burst: 1..MAX_BURST; arm: boolean do
  rule "edge"
    (beat = 0 | (cpl_ready & (beat = 2*QUEUES+1 | dma[(beat - 1) / 2][(beat - 1) % 2].busy)))
    & (OTHERS | (beat != 2*QUEUES+1 & ask <= QUEUES))
    & (grant = 0 | may_grant(grant - 1))
    & (grant != 0 | burst = MAX_BURST)
    & (ask = 0 | ask > QUEUES | PROBE | engine[ask - 1].valid > 0)
    & (!arm | (PROBE & beat != 0 & beat != 2*QUEUES+1 & (beat - 1) / 2 = 0 & !probe.armed))
  ==>
  var
    valid_before: array [queue_t] of count_t;
    read_before: array [queue_t] of value_t;
    busy_before: array [queue_t] of array [entry_t] of boolean;
    bank_busy: array [bank_t] of boolean;
    incoming: array [bank_t] of boolean;
    arriving: array [bank_t] of parked_rec;
    q: queue_t;
    e: entry_t;
    index: value_t;
    b: bank_t;
    w: word_t;
    n: beat_t;
    lanes: 0..LANES;
    hit: boolean;
    data: value_t;
    match: hold_t;
    limit: depth_t;
    start: value_t;
    len: count_t;
    first: value_t;
  begin
    for i: queue_t do
      valid_before[i] := engine[i].valid;
      read_before[i] := engine[i].read;
      for j: entry_t do
        busy_before[i][j] := engine[i].tags[j].busy;
      end;
    end;

    -- scheduler edge 2: bank address and bypass compare, checked here since edge 3 only muxes
    for i: bank_t do
      bank_busy[i] := lookup.valid & !lookup.empty & lookup.bank = i;
    end;
    if lookup.valid & !lookup.empty & lookup.word != OTHER then
      hit := false;
      alias h: holding[lookup.bank] do
        for i: hold_t do
          if i < h.count then
            if h.entries[i].word = lookup.word & (BYPASS_NEWEST | !hit) then
              hit := true;
              match := i;
            end;
          end;
        end;
        -- a lane taken by bypass still drains, as a placeholder
        if hit then
          assert !isundefined(h.entries[match].value) "bypass takes a lane already read";
          data := h.entries[match].value;
          undefine h.entries[match].value;
        end;
      end;
      if !hit then
        assert !isundefined(banks[lookup.bank][lookup.word]) "scheduler reads a word never written";
        data := banks[lookup.bank][lookup.word];
        undefine banks[lookup.bank][lookup.word];
      end;
      assert data = lookup.expected "scheduler receives a stale descriptor";
    end;

    -- completion edge 2: lanes to their banks, counted at the same edge
    for i: bank_t do
      incoming[i] := false;
    end;
    lanes := 0;
    if steer.valid & steer.other then
      for i: bank_t do
        incoming[i] := true;
        arriving[i].word := OTHER;
        undefine arriving[i].value;
      end;
    elsif steer.valid then
      for j: lane_t do
        if steer.mask[j] then
          index := (steer.group * LANES + j) % (2*SLOTS);
          b := bank_of(steer.queue, index);
          incoming[b] := true;
          arriving[b].word := word_of(steer.queue, index);
          arriving[b].value := index;
          lanes := lanes + 1;
        end;
      end;
    end;

    -- parked lanes go first unless the scheduler reads the bank
    for i: bank_t do
      if bank_busy[i] then
        if incoming[i] then
          push_holding(i, arriving[i].word, arriving[i].value);
        end;
      elsif holding[i].count > 0 & (PARK_BEHIND_PARKED | !incoming[i]) then
        if DRAIN_IN_ORDER then
          write_bank(i, holding[i].entries[0].word, 0);
          pop_holding(i);
        else
          write_bank(i, holding[i].entries[holding[i].count - 1].word, holding[i].count - 1);
          holding[i].count := holding[i].count - 1;
          undefine holding[i].entries[holding[i].count];
        end;
        if incoming[i] then
          push_holding(i, arriving[i].word, arriving[i].value);
        end;
      elsif incoming[i] then
        write_new(i, arriving[i].word, arriving[i].value);
      end;
    end;

    if steer.valid & !steer.other then
      q := steer.queue;
      e := steer.entry;
      if steer.oldest then
        engine[q].valid := engine[q].valid + lanes;
      else
        engine[q].landed := engine[q].landed + lanes;
      end;
      if steer.last then
        retire(q, e, steer.oldest);
      end;
    end;

    -- scheduler edge 1: read pointer, valid count, consume
    if request.valid & request.other then
      lookup.valid := true;
      lookup.empty := false;
      undefine lookup.expected;
      lookup.bank := request.bank;
      lookup.word := OTHER;
    elsif request.valid then
      q := request.queue;
      lookup.valid := true;
      if valid_before[q] > 0 then
        if probe.armed & probe.queue = q & probe.index = read_before[q] then
          probe.armed := false;
          undefine probe.queue;
          undefine probe.index;
          undefine probe.age;
        end;
        lookup.empty := false;
        lookup.expected := read_before[q];
        lookup.bank := bank_of(q, read_before[q]);
        lookup.word := word_of(q, read_before[q]);
        engine[q].read := (read_before[q] + 1) % (2*SLOTS);
        engine[q].valid := engine[q].valid - 1;
      else
        assert !(probe.armed & probe.queue = q & probe.index = read_before[q] & probe.age = COUNT_AGE)
          "descriptor not counted within the bound after its beat";
        lookup.empty := true;
        undefine lookup.expected;
        undefine lookup.bank;
        undefine lookup.word;
      end;
    else
      lookup.valid := false;
      undefine lookup.empty;
      undefine lookup.expected;
      undefine lookup.bank;
      undefine lookup.word;
    end;

    -- completion edge 1: tag lookup and lane mask
    if taken.valid & taken.other then
      steer.valid := true;
      steer.other := true;
      undefine steer.queue;
      undefine steer.entry;
      undefine steer.group;
      undefine steer.mask;
      undefine steer.last;
      undefine steer.oldest;
    elsif taken.valid then
      q := taken.queue;
      e := taken.entry;
      alias tag: engine[q].tags[e] do
        n := beats_of(tag.start, tag.len);
        steer.valid := true;
        steer.other := false;
        steer.queue := q;
        steer.entry := e;
        steer.group := (tag.start / LANES + tag.beats) % (2*SLOTS/LANES);
        for j: lane_t do
          index := ((tag.start / LANES + tag.beats) * LANES + j) % (2*SLOTS);
          steer.mask[j] := (index + 2*SLOTS - tag.start) % (2*SLOTS) < tag.len;
        end;
        steer.last := tag.beats = n - 1;
        tag.beats := tag.beats + 1;
      end;
      -- the beat ahead has already retired above, as the design forwards its event to this lookup
      steer.oldest := !engine[q].tags[1 - e].busy | engine[q].oldest = e;
    else
      steer.valid := false;
      undefine steer.other;
      undefine steer.queue;
      undefine steer.entry;
      undefine steer.group;
      undefine steer.mask;
      undefine steer.last;
      undefine steer.oldest;
    end;

    -- edge 0: beat and request taken at the pins
    if beat = 2*QUEUES+1 then
      taken.valid := true;
      taken.other := true;
      undefine taken.queue;
      undefine taken.entry;
    elsif beat != 0 then
      taken.other := false;
      q := (beat - 1) / 2;
      e := (beat - 1) % 2;
      taken.valid := true;
      taken.queue := q;
      taken.entry := e;
      alias tag: engine[q].tags[e] do
        start := tag.start;
        len := tag.len;
      end;
      if arm then
        first := ((start / LANES + dma[q][e].next) * LANES) % (2*SLOTS);
        if (first + 2*SLOTS - start) % (2*SLOTS) >= len then
          first := start;
        end;
        if engine[q].oldest = e | !dma[q][1 - e].busy then
          probe.armed := true;
          probe.queue := q;
          probe.index := first;
          probe.age := 0;
        end;
      end;
      if dma[q][e].next = beats_of(start, len) - 1 then
        dma[q][e].busy := false;
        undefine dma[q][e].next;
      else
        dma[q][e].next := dma[q][e].next + 1;
      end;
    else
      taken.valid := false;
      undefine taken.other;
      undefine taken.queue;
      undefine taken.entry;
    end;

    if ask > QUEUES then
      request.valid := true;
      request.other := true;
      undefine request.queue;
      request.bank := ask - QUEUES - 1;
    elsif ask != 0 then
      request.valid := true;
      request.other := false;
      request.queue := ask - 1;
      undefine request.bank;
    else
      request.valid := false;
      undefine request.other;
      undefine request.queue;
      undefine request.bank;
    end;

    -- grant with slot reservation, from the registered counts
    if grant != 0 then
      q := grant - 1;
      alias queue: engine[q] do
        if (!busy_before[q][0] | !busy_before[q][1])
          & (queue.fetch + 2*SLOTS - read_before[q]) % (2*SLOTS) < SLOTS then
          if !busy_before[q][0] then
            e := 0;
          else
            e := 1;
          end;
          len := SLOTS - (queue.fetch + 2*SLOTS - read_before[q]) % (2*SLOTS);
          if burst < len then
            len := burst;
          end;
          if !queue.tags[1 - e].busy then
            queue.oldest := e;
          end;
          queue.tags[e].busy := true;
          queue.tags[e].start := queue.fetch;
          queue.tags[e].len := len;
          queue.tags[e].beats := 0;
          dma[q][e].busy := true;
          dma[q][e].next := 0;
          queue.fetch := (queue.fetch + len) % (2*SLOTS);
        end;
      end;
    end;

    -- completion ready, registered
    limit := 0;
    for i: bank_t do
      if holding[i].count > limit then
        limit := holding[i].count;
      end;
    end;
    cpl_ready := limit <= READY_LIMIT;

    if probe.armed & !arm then
      if probe.age < COUNT_AGE then
        probe.age := probe.age + 1;
      end;
    end;
  end;
end;

invariant "slots in use follow the pointers"
  forall q: queue_t do
    engine[q].valid + engine[q].landed <= used(q)
    & used(q) <= SLOTS
  end;
