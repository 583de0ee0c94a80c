-- Quelea-AGG messages between lanes, allocator, banks, spill chain and collector

const
  LANES: 2;
  DEPTH: 2;
  BANKS: 2;
  WAYS: 2;
  CREDITS: 2;
  SPILL_CREDITS: 1;
  KEYS: 4;
  BUDGET: 5;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Amount: 0..BUDGET;
  Tally: 0..4*BUDGET;
  Kind: enum { PARTIAL, ENTRY, TRAILER };
  Phase: enum { RUNNING, DRAINING, FLUSHING };

  Update: record
    key: Key;
    count: Amount;
  end;

  -- a trailer counts its bank's entries
  Beat: record
    kind: Kind;
    bank: Bank;
    key: Key;
    count: Amount;
  end;

  Holder: record
    full: boolean;
    beat: Beat;
  end;

  LaneFifo: record
    used: 0..DEPTH;
    entry: array [0..DEPTH-1] of Key;
  end;

  UpdateBus: record
    used: 0..CREDITS;
    entry: array [0..CREDITS-1] of Update;
  end;

  SpillQueue: record
    used: 0..CREDITS;
    entry: array [0..CREDITS-1] of Beat;
  end;

  TableWay: record
    valid: boolean;
    key: Key;
    count: Amount;
  end;

  -- sweep_next steps through the ways, then is WAYS for the trailer and WAYS+1 until it has left
  BankUnit: record
    table: array [Way] of TableWay;
    queue: SpillQueue;
    spill_credits: 0..SPILL_CREDITS;
    owed: 0..CREDITS;
    sweeping: boolean;
    sweep_next: 0..WAYS+1;
    swept: 0..WAYS;
  end;

  ChainStage: record
    buffer: Holder;
    output: Holder;
  end;

var
  -- top
  phase: Phase;
  lanes: array [Lane] of LaneFifo;
  credits: array [Bank] of 0..CREDITS;
  bus: array [Bank] of UpdateBus;
  flush_pulse: array [Bank] of boolean;

  -- wires back from the banks, one pulse a cycle each
  credit_wire: array [Bank] of 0..CREDITS;
  spill_credit_wire: array [Bank] of 0..SPILL_CREDITS;

  -- banks and spill path
  banks: array [Bank] of BankUnit;
  spill_wire: array [Bank] of Holder;
  stages: array [Bank] of ChainStage;
  collector: Holder;

  -- checker
  taken: Amount;
  sent: array [Key] of Amount;
  delivered: array [Key] of Amount;
  flush_seen: boolean;
  trailer_seen: array [Bank] of boolean;
  entries_seen: array [Bank] of 0..WAYS;

-- keys 0 to 2 meet in bank 0, which has two ways, so one of them spills
function bank_of(k: Key): Bank;
begin
  if k = KEYS-1 then
    return 1;
  else
    return 0;
  end;
end;

procedure clear_holder(var h: Holder);
begin
  h.full := false;
  undefine h.beat;
end;

procedure fill_holder(var h: Holder; b: Beat);
begin
  assert !h.full "beat into an occupied register";
  h.full := true;
  h.beat := b;
end;

procedure lane_remove(var f: LaneFifo; slot: 0..DEPTH-1);
begin
  for i: 0..DEPTH-2 do
    if i >= slot & i+1 < f.used then
      f.entry[i] := f.entry[i+1];
    end;
  end;
  f.used := f.used - 1;
  undefine f.entry[f.used];
end;

procedure queue_push(var q: SpillQueue; b: Beat);
begin
  assert q.used < CREDITS "spill queue overflow";
  q.entry[q.used] := b;
  q.used := q.used + 1;
end;

procedure queue_pop(var q: SpillQueue);
begin
  for i: 0..CREDITS-2 do
    if i+1 < q.used then
      q.entry[i] := q.entry[i+1];
    end;
  end;
  q.used := q.used - 1;
  undefine q.entry[q.used];
end;

function queued_partials(q: SpillQueue): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  for i: 0..CREDITS-1 do
    if i < q.used then
      if q.entry[i].kind = PARTIAL then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function find_way(b: Bank; k: Key): 0..WAYS;
begin
  for w: Way do
    if banks[b].table[w].valid then
      if banks[b].table[w].key = k then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function free_way(b: Bank): 0..WAYS;
begin
  for w: Way do
    if !banks[b].table[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

-- update credits of one bank that are away from the allocator
function credits_away(b: Bank): 0..4*CREDITS;
begin
  return credit_wire[b] + bus[b].used + banks[b].owed + queued_partials(banks[b].queue);
end;

function holder_count(h: Holder; k: Key): Amount;
begin
  if h.full then
    if h.beat.kind != TRAILER then
      if h.beat.key = k then
        return h.beat.count;
      end;
    end;
  end;
  return 0;
end;

-- every copy of key k between a lane and the output FIFO
function in_flight(k: Key): Tally;
var n: Tally;
begin
  n := holder_count(collector, k);
  for l: Lane do
    for i: 0..DEPTH-1 do
      if i < lanes[l].used then
        if lanes[l].entry[i] = k then
          n := n + 1;
        end;
      end;
    end;
  end;
  for b: Bank do
    for i: 0..CREDITS-1 do
      if i < bus[b].used then
        if bus[b].entry[i].key = k then
          n := n + bus[b].entry[i].count;
        end;
      end;
      if i < banks[b].queue.used then
        if banks[b].queue.entry[i].kind != TRAILER then
          if banks[b].queue.entry[i].key = k then
            n := n + banks[b].queue.entry[i].count;
          end;
        end;
      end;
    end;
    for w: Way do
      if banks[b].table[w].valid then
        if banks[b].table[w].key = k then
          n := n + banks[b].table[w].count;
        end;
      end;
    end;
    n := n + holder_count(spill_wire[b], k) + holder_count(stages[b].buffer, k)
           + holder_count(stages[b].output, k);
  end;
  return n;
end;

function bank_idle(b: Bank): boolean;
begin
  return !banks[b].sweeping & banks[b].queue.used = 0
         & banks[b].spill_credits = SPILL_CREDITS;
end;

-- ctl_idle also waits for the spill credits, because a partial between
-- the bank's port and its chain stage must hold the flush back.
function drained(): boolean;
begin
  return (forall l: Lane do lanes[l].used = 0 end)
       & (forall b: Bank do
            credits[b] = CREDITS & bank_idle(b)
            & !stages[b].buffer.full & !stages[b].output.full
          end)
       & !collector.full;
end;

startstate "reset"
begin
  phase := RUNNING;
  for l: Lane do
    lanes[l].used := 0;
    undefine lanes[l].entry;
  end;
  for b: Bank do
    credits[b] := CREDITS;
    bus[b].used := 0;
    undefine bus[b].entry;
    flush_pulse[b] := false;
    credit_wire[b] := 0;
    spill_credit_wire[b] := 0;
    for w: Way do
      banks[b].table[w].valid := false;
      undefine banks[b].table[w].key;
      undefine banks[b].table[w].count;
    end;
    banks[b].queue.used := 0;
    undefine banks[b].queue.entry;
    banks[b].spill_credits := SPILL_CREDITS;
    banks[b].owed := 0;
    banks[b].sweeping := false;
    undefine banks[b].sweep_next;
    undefine banks[b].swept;
    clear_holder(spill_wire[b]);
    clear_holder(stages[b].buffer);
    clear_holder(stages[b].output);
    trailer_seen[b] := false;
    entries_seen[b] := 0;
  end;
  clear_holder(collector);
  taken := 0;
  for k: Key do
    sent[k] := 0;
    delivered[k] := 0;
  end;
  flush_seen := false;
end;

-- row updates into the lanes
ruleset l: Lane; k: Key do
  rule "lane takes update"
    phase = RUNNING & lanes[l].used < DEPTH & taken < BUDGET
  ==>
  begin
    lanes[l].entry[lanes[l].used] := k;
    lanes[l].used := lanes[l].used + 1;
    taken := taken + 1;
    sent[k] := sent[k] + 1;
  end;
end;

rule "configuration beat with flush"
  phase = RUNNING
==>
begin
  phase := DRAINING;
end;

-- allocator, one cycle
rule "allocator grants"
  exists l: Lane do
    (lanes[l].used > 0 & credits[bank_of(lanes[l].entry[0])] > 0)
    | (lanes[l].used = DEPTH & credits[bank_of(lanes[l].entry[1])] > 0
       & bank_of(lanes[l].entry[1]) != bank_of(lanes[l].entry[0]))
  end
==>
var
  granted: array [Bank] of boolean;
  grant: array [Bank] of Update;
  oldest_sent: array [Lane] of boolean;
  second_sent: array [Lane] of boolean;
  target: Bank;
begin
  for b: Bank do
    granted[b] := false;
    undefine grant[b];
  end;

  -- oldest entries, lowest lane first, equal keys merge
  for l: Lane do
    oldest_sent[l] := false;
    second_sent[l] := false;
    if lanes[l].used > 0 then
      target := bank_of(lanes[l].entry[0]);
      if credits[target] > 0 then
        if !granted[target] then
          granted[target] := true;
          grant[target].key := lanes[l].entry[0];
          grant[target].count := 1;
          oldest_sent[l] := true;
        elsif grant[target].key = lanes[l].entry[0] then
          grant[target].count := grant[target].count + 1;
          oldest_sent[l] := true;
        end;
      end;
    end;
  end;

  -- second entries of losing lanes into banks nobody took
  for l: Lane do
    if lanes[l].used = DEPTH & !oldest_sent[l] then
      target := bank_of(lanes[l].entry[1]);
      if target != bank_of(lanes[l].entry[0]) & !granted[target]
         & credits[target] > 0 then
        granted[target] := true;
        grant[target].key := lanes[l].entry[1];
        grant[target].count := 1;
        second_sent[l] := true;
      end;
    end;
  end;

  for b: Bank do
    if granted[b] then
      assert bus[b].used < CREDITS "update sent without a credit";
      bus[b].entry[bus[b].used] := grant[b];
      bus[b].used := bus[b].used + 1;
      credits[b] := credits[b] - 1;
    end;
  end;
  for l: Lane do
    if second_sent[l] then
      lane_remove(lanes[l], 1);
    end;
    if oldest_sent[l] then
      lane_remove(lanes[l], 0);
    end;
  end;
end;

ruleset b: Bank do
  rule "update credit reaches allocator"
    credit_wire[b] > 0
  ==>
  begin
    assert credits[b] < CREDITS "credit returned twice";
    credit_wire[b] := credit_wire[b] - 1;
    credits[b] := credits[b] + 1;
  end;
end;

-- flush once drained
rule "flush starts"
  phase = DRAINING & drained()
==>
begin
  phase := FLUSHING;
  for b: Bank do
    flush_pulse[b] := true;
  end;
end;

-- bank control
ruleset b: Bank do
  rule "bank takes ctl_flush"
    flush_pulse[b]
  ==>
  begin
    assert bus[b].used = 0 & banks[b].owed = 0 & credit_wire[b] = 0
           "ctl_flush with an update in flight";
    assert bank_idle(b) "ctl_flush to a busy bank";
    flush_pulse[b] := false;
    banks[b].sweeping := true;
    banks[b].sweep_next := 0;
    banks[b].swept := 0;
  end;
end;

-- A bank cycle takes one update, sends one spill beat and pulses
-- upd_credit once, so two credits can fall due together.
ruleset b: Bank do
  rule "bank cycle"
    bus[b].used > 0
    | (banks[b].queue.used > 0 & banks[b].spill_credits > 0)
    | banks[b].owed > 0
    | (banks[b].sweeping & banks[b].sweep_next < WAYS+1 & banks[b].queue.used < CREDITS)
  ==>
  var
    due: 0..2;
    way: 0..WAYS;
    head: Update;
    beat: Beat;
  begin
    alias unit: banks[b] do
    due := 0;

    -- update through the pipeline
    if bus[b].used > 0 then
      assert !unit.sweeping "update during a flush sweep";
      head := bus[b].entry[0];
      for i: 0..CREDITS-2 do
        if i+1 < bus[b].used then
          bus[b].entry[i] := bus[b].entry[i+1];
        end;
      end;
      bus[b].used := bus[b].used - 1;
      undefine bus[b].entry[bus[b].used];
      assert bank_of(head.key) = b "update in the wrong bank";

      way := find_way(b, head.key);
      if way = WAYS then
        way := free_way(b);
        if way < WAYS then
          unit.table[way].valid := true;
          unit.table[way].key := head.key;
          unit.table[way].count := 0;
        end;
      end;
      if way < WAYS then
        unit.table[way].count := unit.table[way].count + head.count;
        due := due + 1;
      else
        beat.kind := PARTIAL;
        beat.bank := b;
        beat.key := head.key;
        beat.count := head.count;
        queue_push(unit.queue, beat);
      end;
    end;

    -- flush sweep, one way a cycle
    if unit.sweeping & unit.sweep_next < WAYS+1 & unit.queue.used < CREDITS then
      if unit.sweep_next < WAYS then
        if unit.table[unit.sweep_next].valid then
          beat.kind := ENTRY;
          beat.bank := b;
          beat.key := unit.table[unit.sweep_next].key;
          beat.count := unit.table[unit.sweep_next].count;
          queue_push(unit.queue, beat);
          unit.swept := unit.swept + 1;
          unit.table[unit.sweep_next].valid := false;
          undefine unit.table[unit.sweep_next].key;
          undefine unit.table[unit.sweep_next].count;
        end;
      else
        beat.kind := TRAILER;
        beat.bank := b;
        undefine beat.key;
        beat.count := unit.swept;
        queue_push(unit.queue, beat);
      end;
      unit.sweep_next := unit.sweep_next + 1;
    end;

    -- spill port
    if unit.queue.used > 0 & unit.spill_credits > 0 then
      beat := unit.queue.entry[0];
      queue_pop(unit.queue);
      fill_holder(spill_wire[b], beat);
      unit.spill_credits := unit.spill_credits - 1;
      if beat.kind = PARTIAL then
        due := due + 1;
      elsif beat.kind = TRAILER then
        unit.sweeping := false;
        undefine unit.sweep_next;
        undefine unit.swept;
      end;
    end;

    -- owed credits, one pulse a cycle
    assert unit.owed + due <= CREDITS "owed credits overflow";
    unit.owed := unit.owed + due;
    if unit.owed > 0 then
      unit.owed := unit.owed - 1;
      credit_wire[b] := credit_wire[b] + 1;
    end;
    end;
  end;
end;

ruleset b: Bank do
  rule "spill credit reaches bank"
    spill_credit_wire[b] > 0
  ==>
  begin
    assert banks[b].spill_credits < SPILL_CREDITS "spill credit returned twice";
    spill_credit_wire[b] := spill_credit_wire[b] - 1;
    banks[b].spill_credits := banks[b].spill_credits + 1;
  end;
end;

-- chain stages, bank 0 upstream
function upstream_full(b: Bank): boolean;
begin
  if b = 0 then
    return false;
  end;
  return stages[b-1].output.full;
end;

ruleset b: Bank do
  rule "chain stage buffer takes spill beat"
    spill_wire[b].full
  ==>
  begin
    fill_holder(stages[b].buffer, spill_wire[b].beat);
    clear_holder(spill_wire[b]);
  end;

  rule "chain stage forwards own bank"
    stages[b].buffer.full & !stages[b].output.full
  ==>
  begin
    fill_holder(stages[b].output, stages[b].buffer.beat);
    clear_holder(stages[b].buffer);
    assert spill_credit_wire[b] < SPILL_CREDITS "spill credit pulse lost";
    spill_credit_wire[b] := spill_credit_wire[b] + 1;
  end;

  rule "chain stage forwards upstream"
    upstream_full(b) & !stages[b].output.full
  ==>
  begin
    fill_holder(stages[b].output, stages[b-1].output.beat);
    clear_holder(stages[b-1].output);
  end;
end;

rule "collector takes chain"
  stages[BANKS-1].output.full & !collector.full
==>
begin
  fill_holder(collector, stages[BANKS-1].output.beat);
  clear_holder(stages[BANKS-1].output);
end;

-- output FIFO write, with the order and total checks
rule "collector writes FIFO"
  collector.full
==>
var
  beat: Beat;
begin
  beat := collector.beat;
  clear_holder(collector);
  switch beat.kind
  case PARTIAL:
    assert !flush_seen "partial after a beat of the flush";
    delivered[beat.key] := delivered[beat.key] + beat.count;
  case ENTRY:
    assert phase = FLUSHING "entry outside a flush";
    assert !trailer_seen[beat.bank] "entry after its trailer";
    assert bank_of(beat.key) = beat.bank "entry in the wrong bank";
    flush_seen := true;
    entries_seen[beat.bank] := entries_seen[beat.bank] + 1;
    delivered[beat.key] := delivered[beat.key] + beat.count;
  case TRAILER:
    assert phase = FLUSHING "trailer outside a flush";
    assert !trailer_seen[beat.bank] "second trailer";
    assert beat.count = entries_seen[beat.bank] "trailer count";
    flush_seen := true;
    trailer_seen[beat.bank] := true;
  end;

  -- last trailer ends the period
  if forall b: Bank do trailer_seen[b] end then
    for k: Key do
      assert delivered[k] = sent[k] "key total after flush";
      sent[k] := 0;
      delivered[k] := 0;
    end;
    for b: Bank do
      assert forall w: Way do !banks[b].table[w].valid end "entry left after flush";
      trailer_seen[b] := false;
      entries_seen[b] := 0;
    end;
    flush_seen := false;
    taken := 0;
    phase := RUNNING;
  end;
end;

invariant "update credits conserved"
  forall b: Bank do credits[b] + credits_away(b) = CREDITS end;

invariant "spill credits conserved"
  forall b: Bank do
    banks[b].spill_credits + spill_credit_wire[b]
    + (spill_wire[b].full ? 1 : 0) + (stages[b].buffer.full ? 1 : 0) = SPILL_CREDITS
  end;

invariant "every update counted once"
  forall k: Key do sent[k] = in_flight(k) + delivered[k] end;

invariant "key in one way"
  forall b: Bank do
    !(banks[b].table[0].valid & banks[b].table[1].valid
      & banks[b].table[0].key = banks[b].table[1].key)
  end;

liveness "flush completes"
  phase = RUNNING & taken = 0;
