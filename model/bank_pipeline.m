-- SIZES
const
  SETS: 1;
  WAYS: 3;

type
  SetIndex: scalarset(SETS);
  Way: scalarset(WAYS);
  Tag: scalarset(2);
  Age: 0..WAYS-1;

  WayState: enum { FREE, STAGED, STALE };
  WayData: record
    state: WayState;
    tag: Tag;                       -- undefined while FREE
    age: Age;
  end;
  SetData: array [Way] of WayData;

  Entry: record
    valid: boolean;
    drop: boolean;
    tag: Tag;
  end;
  SetEntries: array [Way] of Entry;

  OpKind: enum { OP_ALLOC, OP_LOOKUP, OP_FETCH, OP_CREDIT, OP_RELEASE };
  ResultKind: enum { R_DONE, R_FULL, R_MISS, R_STAGED, R_STALE, R_FREED, R_NOT_FOUND };
  DeltaKind: enum { D_NONE, D_INSERT, D_DROP, D_REMOVE };

  -- one pipeline register; each stage keeps only its own fields defined
  Stage: record
    valid: boolean;
    kind: OpKind;
    set: SetIndex;
    tag: Tag;                       -- allocation and lookup
    way: Way;                       -- fetch issue, credit and release
    sram_out: SetData;              -- edge 2: read data behind the SRAM
    ways: SetData;                  -- edge 3: way register; edge 4: forwarding register
    entries: SetEntries;            -- edge 3: match register
    writes: boolean;                -- edge 4: the set is written at edge 5
    delta: DeltaKind;               -- edge 4 and one edge after: tracker update
    delta_way: Way;
    delta_tag: Tag;
    expect_ways: SetData;           -- checker: the set as the reference saw it
    expect_entries: SetEntries;     -- checker: the set's entries as the reference saw them
  end;

var
  sram: array [SetIndex] of SetData;
  tracker: array [SetIndex] of SetEntries;

  stage1: Stage;                    -- slice input register
  stage2: Stage;                    -- SRAM address and search key
  stage3: Stage;                    -- way register and match register
  stage4: Stage;                    -- forwarding register
  stage5: Stage;                    -- retired at edge 5, kept for the search bypass
  write_near: record valid: boolean; set: SetIndex; ways: SetData; end;
  write_far: record valid: boolean; set: SetIndex; ways: SetData; end;

  -- sequential reference, one operation at a time in acceptance order
  reference_sets: array [SetIndex] of SetData;
  reference_tracker: array [SetIndex] of SetEntries;

-- DIRECTORY OPERATION
-- One operation on one set and its tracker entries, as the sequential
-- specification defines it. The pipeline and the reference both call it.
procedure Execute(op: Stage; var data: SetData; var entries: SetEntries;
                  var result: ResultKind; var delta: DeltaKind; var delta_way: Way; var delta_tag: Tag);
var found: boolean;
var victim: Way;
var victim_age: Age;
var matches: 0..WAYS;
begin
  delta := D_NONE;
  undefine delta_way;
  undefine delta_tag;
  switch op.kind
  case OP_ALLOC:
    -- oldest free way
    found := false;
    for w: Way do
      if data[w].state = FREE then
        if !found then
          found := true;
          victim := w;
        elsif data[w].age > data[victim].age then
          victim := w;
        endif;
      endif;
    endfor;
    if !found then
      cover "allocation finds the set full" true;
      result := R_FULL;
    else
      result := R_DONE;
      victim_age := data[victim].age;
      for w: Way do
        if data[w].state = STAGED then
          if data[w].tag = op.tag then data[w].state := STALE; endif;
        endif;
        if data[w].age < victim_age then data[w].age := data[w].age + 1; endif;
      endfor;
      data[victim].state := STAGED;
      data[victim].tag := op.tag;
      data[victim].age := 0;

      -- live entries only
      matches := 0;
      for w: Way do
        if entries[w].valid & !entries[w].drop then
          if entries[w].tag = op.tag then
            cover "allocation drops an entry" true;
            matches := matches + 1;
            entries[w].drop := true;
            delta := D_DROP;
            delta_way := w;
          endif;
        endif;
      endfor;
      assert matches <= 1 "tracker search by LBA matched two entries";
    endif;

  case OP_LOOKUP:
    result := R_MISS;
    for w: Way do
      if data[w].state = STAGED then
        if data[w].tag = op.tag then result := R_DONE; endif;
      endif;
    endfor;

  case OP_FETCH:
    if entries[op.way].valid then
      result := R_NOT_FOUND;
    else
      switch data[op.way].state
      case STAGED:
        result := R_STAGED;
        entries[op.way].valid := true;
        entries[op.way].drop := false;
        entries[op.way].tag := data[op.way].tag;
        delta := D_INSERT;
        delta_way := op.way;
        delta_tag := data[op.way].tag;
      case STALE:
        result := R_STALE;
        data[op.way].state := FREE;
        undefine data[op.way].tag;
      else
        result := R_NOT_FOUND;
      endswitch;
    endif;

  case OP_CREDIT, OP_RELEASE:
    if entries[op.way].valid then
      result := R_FREED;
      undefine entries[op.way];
      entries[op.way].valid := false;
      data[op.way].state := FREE;
      undefine data[op.way].tag;
      delta := D_REMOVE;
      delta_way := op.way;
    else
      result := R_NOT_FOUND;
    endif;
  endswitch;
end;

procedure ApplyDelta(var entries: SetEntries; delta: DeltaKind; delta_way: Way; delta_tag: Tag);
begin
  switch delta
  case D_INSERT:
    entries[delta_way].valid := true;
    entries[delta_way].drop := false;
    entries[delta_way].tag := delta_tag;
  case D_DROP:
    entries[delta_way].drop := true;
  case D_REMOVE:
    undefine entries[delta_way];
    entries[delta_way].valid := false;
  else
  endswitch;
end;

function SameWays(a: SetData; b: SetData): boolean;
begin
  for w: Way do
    if a[w].state != b[w].state | a[w].age != b[w].age then return false; endif;
    if a[w].state != FREE then
      if a[w].tag != b[w].tag then return false; endif;
    endif;
  endfor;
  return true;
end;

function SameEntries(a: SetEntries; b: SetEntries): boolean;
begin
  for w: Way do
    if a[w].valid != b[w].valid then return false; endif;
    if a[w].valid then
      if a[w].drop != b[w].drop | a[w].tag != b[w].tag then return false; endif;
    endif;
  endfor;
  return true;
end;

-- ONE CLOCK EDGE
-- Every register is loaded from the values before the edge.
procedure Clock(input: Stage);
var next2: Stage;
var next3: Stage;
var next4: Stage;
var data: SetData;
var entries: SetEntries;
var result: ResultKind;
begin
  undefine next2;
  undefine next3;
  undefine next4;
  next2.valid := false;
  next3.valid := false;
  next4.valid := false;

  -- edge 4: compare, victim choice and update from the way register or the forwarding register
  if stage3.valid then
    next4 := stage3;
    undefine next4.sram_out;
    if stage4.valid & stage4.set = stage3.set then
      cover "operation one cycle behind takes the forwarding register" stage4.writes;
      data := stage4.ways;
    else
      data := stage3.ways;
    endif;

    -- search bypass over the two operations ahead
    entries := stage3.entries;
    if stage5.valid then
      if stage5.set = stage3.set then
        cover "search bypass two operations ahead" true;
        ApplyDelta(entries, stage5.delta, stage5.delta_way, stage5.delta_tag);
      endif;
    endif;
    if stage4.valid then
      if stage4.set = stage3.set & stage4.delta != D_NONE then
        cover "search bypass one operation ahead" true;
        ApplyDelta(entries, stage4.delta, stage4.delta_way, stage4.delta_tag);
      endif;
    endif;

    assert SameWays(data, stage3.expect_ways) "operation saw a set the reference did not";
    assert SameEntries(entries, stage3.expect_entries) "operation saw tracker entries the reference did not";

    Execute(stage3, data, entries, result, next4.delta, next4.delta_way, next4.delta_tag);
    next4.ways := data;
    undefine next4.entries;
    undefine next4.expect_ways;
    undefine next4.expect_entries;
    next4.writes := (next4.kind != OP_LOOKUP & result != R_FULL & result != R_NOT_FOUND);
  endif;

  -- edge 3: way register from the SRAM or a write-pending register, match register from the CAM
  if stage2.valid then
    next3 := stage2;
    undefine next3.sram_out;
    next3.ways := stage2.sram_out;
    if write_far.valid then
      if write_far.set = stage2.set then
        cover "way register takes the write three cycles ahead" true;
        next3.ways := write_far.ways;
      endif;
    endif;
    if write_near.valid then
      if write_near.set = stage2.set then
        cover "way register takes the write two cycles ahead" true;
        next3.ways := write_near.ways;
      endif;
    endif;
    next3.entries := tracker[stage2.set];
  endif;

  -- edge 2: SRAM read; a write landing at this same edge is not seen
  if stage1.valid then
    next2 := stage1;
    next2.sram_out := sram[stage1.set];
  endif;

  -- edge 5: SRAM write and tracker update
  if stage4.valid then
    if stage4.writes then sram[stage4.set] := stage4.ways; endif;
    ApplyDelta(tracker[stage4.set], stage4.delta, stage4.delta_way, stage4.delta_tag);
  endif;

  -- write-pending registers
  write_far := write_near;
  if next4.valid & next4.writes then
    write_near.valid := true;
    write_near.set := next4.set;
    write_near.ways := next4.ways;
  else
    undefine write_near;
    write_near.valid := false;
  endif;

  -- keep only what the bypass needs of the retired operation
  undefine stage5;
  stage5.valid := false;
  if stage4.valid then
    if stage4.delta != D_NONE then
      stage5.valid := true;
      stage5.set := stage4.set;
      stage5.delta := stage4.delta;
      stage5.delta_way := stage4.delta_way;
      if !isundefined(stage4.delta_tag) then stage5.delta_tag := stage4.delta_tag; endif;
    endif;
  endif;

  -- drop the result fields that later stages do not use
  if next4.valid & next4.delta = D_NONE then
    undefine next4.delta_way;
    undefine next4.delta_tag;
  endif;

  stage4 := next4;
  stage3 := next3;
  stage2 := next2;
  stage1 := input;
end;

-- ACCEPT ONE OPERATION, OR NONE
procedure Accept(var input: Stage);
var result: ResultKind;
var delta: DeltaKind;
var delta_way: Way;
var delta_tag: Tag;
begin
  input.valid := true;
  input.expect_ways := reference_sets[input.set];
  input.expect_entries := reference_tracker[input.set];
  Execute(input, reference_sets[input.set], reference_tracker[input.set],
          result, delta, delta_way, delta_tag);
  Clock(input);
end;

ruleset s: SetIndex; t: Tag do
  rule "allocation"
    true
  ==>
  var input: Stage;
  begin
    undefine input;
    input.kind := OP_ALLOC;
    input.set := s;
    input.tag := t;
    Accept(input);
  end;

  rule "lookup"
    true
  ==>
  var input: Stage;
  begin
    undefine input;
    input.kind := OP_LOOKUP;
    input.set := s;
    input.tag := t;
    Accept(input);
  end;
endruleset;

ruleset s: SetIndex; w: Way; kind: OpKind do
  rule "fetch issue, credit or release"
    (kind = OP_FETCH & reference_sets[s][w].state != FREE & !reference_tracker[s][w].valid)
    | (kind = OP_CREDIT & reference_tracker[s][w].valid)
    | (kind = OP_RELEASE & reference_tracker[s][w].valid & reference_tracker[s][w].drop)
  ==>
  var input: Stage;
  begin
    undefine input;
    input.kind := kind;
    input.set := s;
    input.way := w;
    Accept(input);
  end;
endruleset;

rule "no operation"
  true
==>
var input: Stage;
begin
  undefine input;
  input.valid := false;
  Clock(input);
end;

-- START
startstate "cleared"
var age: Age;
begin
  for s: SetIndex do
    age := 0;
    for w: Way do
      sram[s][w].state := FREE;
      undefine sram[s][w].tag;
      sram[s][w].age := age;
      if age < WAYS - 1 then age := age + 1; endif;
      tracker[s][w].valid := false;
      undefine tracker[s][w].drop;
      undefine tracker[s][w].tag;
    endfor;
  endfor;
  reference_sets := sram;
  reference_tracker := tracker;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  undefine stage4;
  undefine stage5;
  stage1.valid := false;
  stage2.valid := false;
  stage3.valid := false;
  stage4.valid := false;
  stage5.valid := false;
  undefine write_near;
  undefine write_far;
  write_near.valid := false;
  write_far.valid := false;
end;

-- PROPERTIES
invariant "one live tracker entry of an LBA"
  forall s: SetIndex do forall v: Way do forall w: Way do
    (v != w & tracker[s][v].valid & tracker[s][w].valid
     & !tracker[s][v].drop & !tracker[s][w].drop)
    -> tracker[s][v].tag != tracker[s][w].tag
  endforall endforall endforall;

invariant "drained pipeline holds the reference state"
  (!stage1.valid & !stage2.valid & !stage3.valid & !stage4.valid)
  -> forall s: SetIndex do
       SameWays(sram[s], reference_sets[s]) & SameEntries(tracker[s], reference_tracker[s])
     endforall;
