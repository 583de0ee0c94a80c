-- Quelea-AGG bank read-modify-write pipeline, one rule a clock cycle

const
  WAYS: 2;
  KEYS: 3;
  MEASURE_MAX: 2;
  SUM_MOD: 4;
  COUNT_MOD: 4;

type
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Measure: 1..MEASURE_MAX;
  Sum: 0..SUM_MOD-1;
  Count: 0..COUNT_MOD-1;
  OpKind: enum { UPDATE, SWEEP };
  Outcome: enum { HIT, INSERT, SPILL, SWEPT };

  Op: record
    kind: OpKind;
    key: Key;
    measure: Measure;
  end;

  Word: record
    valid: boolean;
    key: Key;
    sum: Sum;
    count: Count;
  end;

  -- B0 stage
  Stage0: record
    full: boolean;
    op: Op;
  end;

  -- A stale way was written at the edge of its read, so its SRAM data is unknown.
  Stage1: record
    full: boolean;
    op: Op;
    read: array [Way] of Word;
    stale: array [Way] of boolean;
  end;

  -- B2 stage, forward takes the sum from the write of the cycle before
  Stage2: record
    full: boolean;
    op: Op;
    outcome: Outcome;
    way: Way;
    base: Word;
    forward: boolean;
    view: array [Way] of Word;
  end;

  -- SRAM write at one edge
  Write: record
    mask: array [Way] of boolean;
    word: array [Way] of Word;
    insert_way: 0..WAYS;
  end;

var
  sram: array [Way] of Word;
  b0: Stage0;
  b1: Stage1;
  b2: Stage2;
  history: Write;

  -- checker
  reference: array [Way] of Word;
  open_sum: array [Key] of Sum;
  open_count: array [Key] of Count;

procedure invalidate(var w: Word);
begin
  w.valid := false;
  undefine w.key;
  undefine w.sum;
  undefine w.count;
end;

function same_word(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.key = b.key & a.sum = b.sum & a.count = b.count;
end;

procedure no_write(var w: Write);
begin
  for i: Way do
    w.mask[i] := false;
    undefine w.word[i];
  end;
  w.insert_way := WAYS;
end;

procedure take_out(k: Key; sum: Sum; count: Count);
begin
  open_sum[k] := (open_sum[k] + SUM_MOD - sum) % SUM_MOD;
  open_count[k] := (open_count[k] + COUNT_MOD - count) % COUNT_MOD;
end;

function sweep_in_flight(): boolean;
begin
  return (b0.full & b0.op.kind = SWEEP) | (b1.full & b1.op.kind = SWEEP)
       | (b2.full & b2.op.kind = SWEEP);
end;

-- one clk_core cycle
procedure clock(input: Stage0);
var
  write: Write;
  view: array [Way] of Word;
  next2: Stage2;
  next1: Stage1;
  sum: Sum;
  count: Count;
  hit: 0..WAYS;
  free: 0..WAYS;
  ref_way: 0..WAYS;
begin
  no_write(write);

  -- B2 accumulate and write
  if b2.full then
    if b2.op.kind = UPDATE then
      alias op: b2.op do

      -- unpipelined reference
      ref_way := WAYS;
      for w: Way do
        if reference[w].valid & ref_way = WAYS then
          if reference[w].key = op.key then
            ref_way := w;
          end;
        end;
      end;
      if ref_way < WAYS then
        assert b2.outcome = HIT & b2.way = ref_way "hit differs from reference";
      else
        for w: Way do
          if !reference[w].valid & ref_way = WAYS then
            ref_way := w;
          end;
        end;
        if ref_way < WAYS then
          assert b2.outcome = INSERT & b2.way = ref_way "insert differs from reference";
        else
          assert b2.outcome = SPILL "spill differs from reference";
        end;
      end;

      switch b2.outcome
      case HIT:
        if b2.forward then
          assert history.mask[b2.way] "forward without a write the cycle before";
          sum := history.word[b2.way].sum;
          count := history.word[b2.way].count;
        else
          sum := b2.base.sum;
          count := b2.base.count;
        end;
        write.mask[b2.way] := true;
        write.word[b2.way].valid := true;
        write.word[b2.way].key := op.key;
        write.word[b2.way].sum := (sum + op.measure) % SUM_MOD;
        write.word[b2.way].count := (count + 1) % COUNT_MOD;
      case INSERT:
        assert history.insert_way != b2.way "two new keys in one way";
        write.mask[b2.way] := true;
        write.word[b2.way].valid := true;
        write.word[b2.way].key := op.key;
        write.word[b2.way].sum := op.measure % SUM_MOD;
        write.word[b2.way].count := 1;
        write.insert_way := b2.way;
      case SPILL:
        take_out(op.key, op.measure % SUM_MOD, 1);
      else
        error "update with a sweep outcome";
      end;

      if b2.outcome != SPILL then
        reference[b2.way] := write.word[b2.way];
      end;
      end;
    else
      -- flush sweep
      assert b2.outcome = SWEPT "sweep with an update outcome";
      for w: Way do
        assert same_word(b2.view[w], reference[w]) "swept entry differs from reference";
        if b2.view[w].valid then
          take_out(b2.view[w].key, b2.view[w].sum, b2.view[w].count);
        end;
        write.mask[w] := true;
        invalidate(write.word[w]);
        invalidate(reference[w]);
      end;
      for k: Key do
        assert open_sum[k] = 0 & open_count[k] = 0 "key total after flush";
      end;
    end;
  end;

  -- B1 compare and way choice
  undefine next2;
  next2.full := false;
  if b1.full then
    for w: Way do
      if history.mask[w] then
        view[w] := history.word[w];
      else
        assert !b1.stale[w] "stale SRAM word used";
        view[w] := b1.read[w];
      end;
    end;

    -- key and valid of the write of this cycle
    if b2.full & b2.op.kind = UPDATE & b2.outcome != SPILL then
      view[b2.way].valid := true;
      view[b2.way].key := b2.op.key;
      undefine view[b2.way].sum;
      undefine view[b2.way].count;
    end;

    next2.full := true;
    next2.op := b1.op;
    if b1.op.kind = SWEEP then
      assert !b2.full "sweep behind an update";
      next2.outcome := SWEPT;
      next2.forward := false;
      next2.view := view;
    else
      hit := WAYS;
      free := WAYS;
      for w: Way do
        if view[w].valid then
          if view[w].key = b1.op.key then
            assert hit = WAYS "key in both ways";
            hit := w;
          end;
        elsif free = WAYS then
          free := w;
        end;
      end;
      if hit < WAYS then
        next2.outcome := HIT;
        next2.way := hit;
        next2.forward := b2.full & b2.op.kind = UPDATE & b2.outcome != SPILL
                         & b2.way = hit;
        if !next2.forward then
          next2.base := view[hit];
        end;
      elsif free < WAYS then
        next2.outcome := INSERT;
        next2.way := free;
        next2.forward := false;
      else
        next2.outcome := SPILL;
        next2.forward := false;
      end;
    end;
  end;

  -- B0 read at the edge of the B2 write
  undefine next1;
  next1.full := false;
  if b0.full then
    next1.full := true;
    next1.op := b0.op;
    for w: Way do
      next1.stale[w] := write.mask[w];
      if write.mask[w] then
        undefine next1.read[w];
      else
        next1.read[w] := sram[w];
      end;
    end;
  end;

  -- clock edge
  for w: Way do
    if write.mask[w] then
      sram[w] := write.word[w];
    end;
  end;
  history := write;
  b2 := next2;
  b1 := next1;
  b0 := input;
end;

startstate "after valid clear"
begin
  for w: Way do
    invalidate(sram[w]);
    invalidate(reference[w]);
  end;
  undefine b0;
  b0.full := false;
  undefine b1;
  b1.full := false;
  undefine b2;
  b2.full := false;
  no_write(history);
  for k: Key do
    open_sum[k] := 0;
    open_count[k] := 0;
  end;
end;

rule "idle cycle"
  true
==>
var input: Stage0;
begin
  undefine input;
  input.full := false;
  clock(input);
end;

ruleset k: Key; m: Measure do
  rule "update cycle"
    !sweep_in_flight()
  ==>
  var input: Stage0;
  begin
    input.full := true;
    input.op.kind := UPDATE;
    input.op.key := k;
    input.op.measure := m;
    open_sum[k] := (open_sum[k] + m) % SUM_MOD;
    open_count[k] := (open_count[k] + 1) % COUNT_MOD;
    clock(input);
  end;
end;

-- ctl_flush arrives only with every update written
rule "ctl_flush cycle"
  !b0.full & !b1.full & !b2.full
==>
var input: Stage0;
begin
  input.full := true;
  input.op.kind := SWEEP;
  undefine input.op.key;
  undefine input.op.measure;
  clock(input);
end;

invariant "SRAM matches reference"
  forall w: Way do same_word(sram[w], reference[w]) end;

invariant "key in one way"
  !(sram[0].valid & sram[1].valid & sram[0].key = sram[1].key);

invariant "every update in one place"
  forall k: Key do
    open_sum[k] = (
      (b0.full & b0.op.kind = UPDATE & b0.op.key = k ? b0.op.measure : 0)
      + (b1.full & b1.op.kind = UPDATE & b1.op.key = k ? b1.op.measure : 0)
      + (b2.full & b2.op.kind = UPDATE & b2.op.key = k ? b2.op.measure : 0)
      + (sram[0].valid & sram[0].key = k ? sram[0].sum : 0)
      + (sram[1].valid & sram[1].key = k ? sram[1].sum : 0)) % SUM_MOD
    & open_count[k] = (
      (b0.full & b0.op.kind = UPDATE & b0.op.key = k ? 1 : 0)
      + (b1.full & b1.op.kind = UPDATE & b1.op.key = k ? 1 : 0)
      + (b2.full & b2.op.kind = UPDATE & b2.op.key = k ? 1 : 0)
      + (sram[0].valid & sram[0].key = k ? sram[0].count : 0)
      + (sram[1].valid & sram[1].key = k ? sram[1].count : 0)) % COUNT_MOD
  end;
