-- SIZES
const
  OFFSETS: 2;                       -- sectors of the one unit number
  TAGS: 2;                          -- reorder tags, one read each
  PARTS: 2;                         -- reads per sector
  SLICE_DEPTH: 2;                   -- operations from the top
  TOP_DEPTH: 2;                     -- fetch results, drops and frees to the top
  RESULT_DEPTH: 4;                  -- allocation port results

type
  Lba: scalarset(2);
  Way: scalarset(3);
  Offset: 0..OFFSETS-1;
  OffsetCount: 0..OFFSETS;
  Tag: 0..TAGS-1;
  Part: 0..PARTS-1;
  PartCount: 0..PARTS;

  WayState: enum { FREE, STAGED, STALE };

  -- host memory contents of a slot, with the checker's view of it
  Data: record
    lba: Lba;
    written: boolean;               -- the front end has written this allocation's data
    latest: boolean;                -- no later allocation of the LBA exists
  end;

  -- FRONT-END PORTS
  RequestKind: enum { REQ_ALLOC, REQ_COMMIT, REQ_SEAL };
  Status: enum { RESULT_OK, RESULT_FULL, RESULT_BUSY, RESULT_ORDER };

  AllocResult: record
    kind: RequestKind;
    status: Status;
    pending: boolean;               -- placeholder until the slice answers
    rogue: boolean;                 -- answer to a request that broke the port rules
    slot: Way;
    offset: Offset;
  end;

  -- SLICE OPERATIONS AND MESSAGES
  OpKind: enum { OP_ALLOC, OP_FETCH, OP_CREDIT, OP_RELEASE };

  -- fetch results, drops and frees share one channel, in pipeline order
  MsgKind: enum { M_FETCH_STAGED, M_FETCH_STALE, M_DROP, M_FREED };
  Msg: record
    kind: MsgKind;
    slot: Way;
  end;
  Op: record
    kind: OpKind;
    lba: Lba;
    slot: Way;
  end;


  -- TOP
  UnitState: enum { U_IDLE, U_OPEN, U_QUEUED, U_WALKING };
  SectorState: enum { S_IDLE, S_FETCHING, S_LIVE, S_STARTED, S_VOID, S_DONE };
  WalkPhase: enum { W_IDLE, W_ISSUE, W_WAIT, W_READS };
  TagState: enum { T_FREE, T_READ, T_DATA, T_MARK };
  SlotState: enum { F_NONE, F_FETCHED, F_AWAITING, F_CREDIT_SENT,
                    F_RELEASE_PENDING, F_RELEASE_SENT };

  -- SEQUENCER
  CreditState: enum { C_NONE, C_READY, C_WITHHELD };

var
  -- FRONT END
  fe_next: OffsetCount;
  fe_in_flight: boolean;            -- allocation or seal awaiting its result
  fe_closed: boolean;               -- sealed or full, next allocation opens a new instance
  fe_rogue: boolean;
  fe_slot: array [Offset] of Way;
  fe_lba: array [Offset] of Lba;
  fe_committed: array [Offset] of boolean;

  -- PORT RESULTS
  alloc_results: array [0..RESULT_DEPTH-1] of AllocResult;
  alloc_result_count: 0..RESULT_DEPTH;

  -- SLICE CHANNELS
  to_slice: array [0..SLICE_DEPTH-1] of Op;
  to_slice_count: 0..SLICE_DEPTH;
  to_top: array [0..TOP_DEPTH-1] of Msg;
  to_top_count: 0..TOP_DEPTH;

  -- SLICE
  directory: array [Way] of record
    state: WayState;
    lba: Lba;
  end;
  tracker: array [Way] of record
    valid: boolean;
    lba: Lba;
    drop: boolean;
  end;

  -- UNIT TABLE AND OFFSET TABLE
  unit_state: UnitState;
  unit_next: OffsetCount;
  unit_in_flight: boolean;
  unit_sealed: boolean;
  unit_slot: array [Offset] of Way;
  unit_lba: array [Offset] of Lba;  -- checker only
  unit_committed: array [Offset] of boolean;

  -- FETCH SCHEDULER AND STREAM CONTROL
  walk_phase: WalkPhase;
  walk_offset: OffsetCount;
  walk_reads: PartCount;
  delivering: boolean;              -- sectors of the last walk still on their way
  sector: array [Offset] of SectorState;
  delivery_slot: array [Offset] of Way;
  delivery_lba: array [Offset] of Lba;  -- checker only
  tags: array [Tag] of record
    state: TagState;
    offset: Offset;
    part: Part;
    fault: boolean;
    data: Data;
  end;
  tag_tail: Tag;
  tag_head: Tag;
  slot_state: array [Way] of SlotState;

  -- ENVIRONMENT
  host: array [Way] of Data;
  sequencer_expect: OffsetCount;
  sequencer_part: Part;
  sequencer_error: boolean;
  credits: array [Way] of record
    state: CreditState;
    lba: Lba;                       -- withheld credits only
    latest: boolean;
  end;
  nand: array [Lba] of record
    programmed: boolean;
    latest: boolean;
    fault: boolean;
  end;
  lba_written: array [Lba] of boolean;

-- CHANNEL HELPERS
procedure PushSlice(kind: OpKind);
begin
  assert to_slice_count < SLICE_DEPTH "top to slice overflow";
  to_slice[to_slice_count].kind := kind;
  to_slice_count := to_slice_count + 1;
end;

procedure PushSliceLba(kind: OpKind; lba: Lba);
begin
  PushSlice(kind);
  to_slice[to_slice_count-1].lba := lba;
end;

procedure PushSliceSlot(kind: OpKind; slot: Way);
begin
  PushSlice(kind);
  to_slice[to_slice_count-1].slot := slot;
end;

procedure PopSlice();
begin
  for i: 0..SLICE_DEPTH-2 do
    to_slice[i] := to_slice[i+1];
  endfor;
  undefine to_slice[SLICE_DEPTH-1];
  to_slice_count := to_slice_count - 1;
end;

procedure PushTop(kind: MsgKind; slot: Way);
begin
  assert to_top_count < TOP_DEPTH "slice to top overflow";
  to_top[to_top_count].kind := kind;
  to_top[to_top_count].slot := slot;
  to_top_count := to_top_count + 1;
end;

procedure PopTop();
begin
  for i: 0..TOP_DEPTH-2 do
    to_top[i] := to_top[i+1];
  endfor;
  undefine to_top[TOP_DEPTH-1];
  to_top_count := to_top_count - 1;
end;

-- results leave in request order, so a refusal queues behind a pending allocation
procedure PushResult(kind: RequestKind; status: Status; pending: boolean; rogue: boolean);
begin
  assert alloc_result_count < RESULT_DEPTH "result queue overflow";
  alloc_results[alloc_result_count].kind := kind;
  alloc_results[alloc_result_count].pending := pending;
  alloc_results[alloc_result_count].rogue := rogue;
  if !pending then alloc_results[alloc_result_count].status := status; endif;
  alloc_result_count := alloc_result_count + 1;
end;

procedure PopResult();
begin
  for i: 0..RESULT_DEPTH-2 do
    alloc_results[i] := alloc_results[i+1];
  endfor;
  undefine alloc_results[RESULT_DEPTH-1];
  alloc_result_count := alloc_result_count - 1;
end;

function PendingResult(): 0..RESULT_DEPTH;
begin
  for i: 0..RESULT_DEPTH-1 do
    if i < alloc_result_count then
      if alloc_results[i].pending then return i; endif;
    endif;
  endfor;
  return RESULT_DEPTH;
end;

-- CHECKER HELPERS
procedure Supersede(lba: Lba);
begin
  for w: Way do
    if !isundefined(host[w].lba) then
      if host[w].lba = lba then host[w].latest := false; endif;
    endif;
    if credits[w].state = C_WITHHELD then
      if credits[w].lba = lba then credits[w].latest := false; endif;
    endif;
  endfor;
  for t: Tag do
    if !isundefined(tags[t].data.lba) then
      if tags[t].data.lba = lba then tags[t].data.latest := false; endif;
    endif;
  endfor;
  nand[lba].latest := false;
end;

function MessageToTop(kind: MsgKind; slot: Way): boolean;
begin
  for i: 0..TOP_DEPTH-1 do
    if i < to_top_count then
      if to_top[i].kind = kind & to_top[i].slot = slot then return true; endif;
    endif;
  endfor;
  return false;
end;

function OffsetOfSlot(slot: Way): OffsetCount;
begin
  for o: Offset do
    if !isundefined(delivery_slot[o]) then
      if delivery_slot[o] = slot then return o; endif;
    endif;
  endfor;
  return OFFSETS;
end;

procedure TryQueue();
var ready: boolean;
begin
  if unit_state = U_OPEN & !unit_in_flight & (unit_sealed | unit_next = OFFSETS) then
    ready := true;
    for o: Offset do
      if o < unit_next & !unit_committed[o] then ready := false; endif;
    endfor;
    if ready then unit_state := U_QUEUED; endif;
  endif;
end;

procedure FreeTag(t: Tag);
begin
  undefine tags[t];
  tags[t].state := T_FREE;
  tag_head := (tag_head + 1) % TAGS;
end;

procedure VoidBeat(o: Offset);
begin
  assert sequencer_expect = o & sequencer_part = 0 "void sector out of order";
  sequencer_expect := (sequencer_expect + 1) % OFFSETS;
end;

-- FRONT END TAKES PORT RESULTS
procedure TakeResult(result: AllocResult);
begin
  if result.rogue then
    assert result.status = RESULT_ORDER | result.status = RESULT_BUSY "request against the port rules accepted";
    fe_rogue := false;
  elsif result.kind = REQ_COMMIT then
    assert result.status = RESULT_OK "commit refused";
  elsif result.kind = REQ_SEAL then
    assert result.status = RESULT_OK "seal refused";
    fe_in_flight := false;
    fe_closed := true;
  else
    assert fe_in_flight & result.offset = fe_next "allocation result out of order";
    fe_in_flight := false;
    switch result.status
    case RESULT_OK:
      fe_slot[fe_next] := result.slot;
      fe_next := fe_next + 1;
      if fe_next = OFFSETS then fe_closed := true; endif;
    case RESULT_FULL, RESULT_BUSY:
      undefine fe_lba[fe_next];
    else
      error "allocation refused with ORDER";
    endswitch;
  endif;
end;

-- results are taken as soon as they reach the head of the queue
procedure DeliverResults();
var result: AllocResult;
begin
  while alloc_result_count > 0 & !alloc_results[0].pending do
    result := alloc_results[0];
    PopResult();
    TakeResult(result);
  endwhile;
end;

-- TOP TAKES AN ALLOCATION PORT REQUEST
procedure TakeAllocation(lba: Lba; offset: Offset; rogue: boolean);
var expected: OffsetCount;
begin
  if unit_state = U_IDLE then expected := 0; else expected := unit_next; endif;
  if unit_state = U_QUEUED | unit_state = U_WALKING | (unit_state = U_OPEN & unit_sealed) then
    cover "allocation to a unit in use" true;
    PushResult(REQ_ALLOC, RESULT_BUSY, false, rogue);
  elsif unit_in_flight | offset != expected then
    cover "allocation out of order" true;
    PushResult(REQ_ALLOC, RESULT_ORDER, false, rogue);
  else
    if unit_state = U_IDLE then
      unit_state := U_OPEN;
      unit_next := 0;
      unit_sealed := false;
      undefine unit_slot;
      undefine unit_lba;
      for o: Offset do unit_committed[o] := false; endfor;
    endif;
    unit_in_flight := true;
    unit_lba[offset] := lba;
    PushSliceLba(OP_ALLOC, lba);
    PushResult(REQ_ALLOC, RESULT_OK, true, rogue);
  endif;
  alloc_results[alloc_result_count-1].offset := offset;
end;

procedure TakeSeal(rogue: boolean);
begin
  if unit_state != U_OPEN | unit_sealed then
    PushResult(REQ_SEAL, RESULT_ORDER, false, rogue);
  elsif unit_in_flight then
    PushResult(REQ_SEAL, RESULT_ORDER, false, rogue);
  else
    unit_sealed := true;
    PushResult(REQ_SEAL, RESULT_OK, false, rogue);
    TryQueue();
  endif;
end;

-- FRONT END
ruleset x: Lba do
  rule "front end allocates"
    !fe_in_flight & !fe_closed & fe_next < OFFSETS
    & alloc_result_count < RESULT_DEPTH & to_slice_count < SLICE_DEPTH
  ==>
  begin
    fe_in_flight := true;
    fe_lba[fe_next] := x;
    TakeAllocation(x, fe_next, false);
    DeliverResults();
  end;
endruleset;

ruleset x: Lba; o: Offset do
  rule "front end sends an allocation out of order"
    !fe_rogue & !fe_closed & (unit_in_flight | (!fe_in_flight & o != fe_next))
    & alloc_result_count < RESULT_DEPTH & to_slice_count < SLICE_DEPTH
  ==>
  begin
    fe_rogue := true;
    TakeAllocation(x, o, true);
    assert !alloc_results[alloc_result_count-1].pending "out-of-order allocation reached the slice";
    DeliverResults();
  end;
endruleset;

rule "front end seals while allocating"
  !fe_rogue & unit_in_flight & alloc_result_count < RESULT_DEPTH
==>
begin
  fe_rogue := true;
  TakeSeal(true);
  assert alloc_results[alloc_result_count-1].status != RESULT_OK "seal during an allocation accepted";
  DeliverResults();
end;

rule "front end seals"
  !fe_in_flight & !fe_closed & fe_next > 0 & fe_next < OFFSETS
  & alloc_result_count < RESULT_DEPTH
==>
begin
  fe_in_flight := true;
  TakeSeal(false);
  DeliverResults();
end;

ruleset o: Offset do
  rule "front end writes and commits"
    !isundefined(fe_slot[o]) & !fe_committed[o] & alloc_result_count < RESULT_DEPTH
  ==>
  begin
    assert host[fe_slot[o]].lba = fe_lba[o] "slot reused before its commit";
    host[fe_slot[o]].written := true;
    lba_written[fe_lba[o]] := true;
    fe_committed[o] := true;

    -- top
    assert unit_state = U_OPEN & o < unit_next "commit of an offset not allocated";
    unit_committed[o] := true;
    PushResult(REQ_COMMIT, RESULT_OK, false, false);
    TryQueue();
    DeliverResults();
  end;
endruleset;

rule "front end starts a new unit"
  fe_closed & !fe_in_flight
  & forall o: Offset do isundefined(fe_slot[o]) | fe_committed[o] endforall
==>
begin
  fe_closed := false;
  fe_next := 0;
  undefine fe_slot;
  undefine fe_lba;
  for o: Offset do fe_committed[o] := false; endfor;
end;

-- lookups change no state, so the pipeline answers them in the step they are sent
ruleset x: Lba do
  rule "front end looks up"
    true
  ==>
  var hit: boolean;
  begin
    hit := false;
    for w: Way do
      if directory[w].state != FREE then
        if directory[w].lba = x & directory[w].state = STAGED then
          assert !hit "lookup hit two ways";
          cover "lookup hit" true;
          hit := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- TOP: ALLOCATION RESULTS
procedure TopAllocation(ok: boolean; slot: Way);
var index: 0..RESULT_DEPTH;
begin
  assert unit_state = U_OPEN & unit_in_flight "unexpected allocation result";
  index := PendingResult();
  assert index < RESULT_DEPTH "allocation result without a request";
  alloc_results[index].pending := false;
  unit_in_flight := false;
  if ok then
    alloc_results[index].status := RESULT_OK;
    alloc_results[index].slot := slot;
    unit_slot[unit_next] := slot;
    unit_next := unit_next + 1;
  else
    cover "allocation finds the set full" true;
    alloc_results[index].status := RESULT_FULL;
    undefine unit_lba[unit_next];
  endif;
  TryQueue();
  DeliverResults();
end;

-- SLICE: ONE BANK PIPELINE, ONE OPERATION AT A TIME
ruleset victim: Way do
  rule "slice allocates"
    to_slice_count > 0 & to_slice[0].kind = OP_ALLOC & directory[victim].state = FREE
    & to_top_count < TOP_DEPTH
  ==>
  var lba: Lba;
  var matches: 0..3;
  begin
    lba := to_slice[0].lba;
    PopSlice();

    -- tracker search by LBA
    matches := 0;
    for e: Way do
      if tracker[e].valid & !tracker[e].drop then
        if tracker[e].lba = lba then matches := matches + 1; endif;
      endif;
    endfor;
    assert matches <= 1 "tracker search by LBA matched two entries";

    for w: Way do
      if directory[w].state = STAGED then
        if directory[w].lba = lba then directory[w].state := STALE; endif;
      endif;
    endfor;
    directory[victim].state := STAGED;
    directory[victim].lba := lba;
    Supersede(lba);
    host[victim].lba := lba;
    host[victim].written := false;
    host[victim].latest := true;

    for e: Way do
      if tracker[e].valid & !tracker[e].drop then
        if tracker[e].lba = lba then
          tracker[e].drop := true;
          PushTop(M_DROP, e);
        endif;
      endif;
    endfor;

    TopAllocation(true, victim);
  end;
endruleset;

rule "slice refuses an allocation"
  to_slice_count > 0 & to_slice[0].kind = OP_ALLOC
  & forall w: Way do directory[w].state != FREE endforall
==>
var none: Way;
begin
  PopSlice();
  TopAllocation(false, none);
end;

rule "slice takes an operation"
  to_slice_count > 0 & to_slice[0].kind != OP_ALLOC & to_top_count < TOP_DEPTH
==>
var op: Op;
begin
  op := to_slice[0];
  PopSlice();
  switch op.kind
  case OP_FETCH:
    assert !tracker[op.slot].valid "fetch issue of a slot already in flight";
    switch directory[op.slot].state
    case STAGED:
      tracker[op.slot].valid := true;
      tracker[op.slot].lba := directory[op.slot].lba;
      tracker[op.slot].drop := false;
      PushTop(M_FETCH_STAGED, op.slot);
    case STALE:
      cover "fetch issue of a stale slot" true;
      assert !host[op.slot].latest "sector voided that holds the latest data";
      undefine directory[op.slot];
      directory[op.slot].state := FREE;
      undefine host[op.slot];
      PushTop(M_FETCH_STALE, op.slot);
    else
      error "fetch issue of a free way";
    endswitch;

  case OP_CREDIT, OP_RELEASE:
    assert tracker[op.slot].valid "credit or release of a slot not in flight";
    assert op.kind = OP_CREDIT | tracker[op.slot].drop "release of a live entry";
    assert directory[op.slot].state != FREE "entry of a free way";
    undefine tracker[op.slot];
    tracker[op.slot].valid := false;
    undefine directory[op.slot];
    directory[op.slot].state := FREE;
    undefine host[op.slot];
    PushTop(M_FREED, op.slot);
  else
    error "unexpected operation at the slice";
  endswitch;
end;

-- TOP: FETCH RESULTS, DROPS AND FREES
rule "top takes a slice message"
  to_top_count > 0
==>
var msg: Msg;
var o: OffsetCount;
begin
  msg := to_top[0];
  PopTop();
  switch msg.kind
  case M_FETCH_STAGED, M_FETCH_STALE:
    assert walk_phase = W_WAIT "unexpected fetch result";
    assert delivery_slot[walk_offset] = msg.slot "fetch result for another slot";
    if msg.kind = M_FETCH_STAGED then
      sector[walk_offset] := S_LIVE;
      assert slot_state[msg.slot] = F_NONE "fetched slot already in flight";
      slot_state[msg.slot] := F_FETCHED;
    else
      sector[walk_offset] := S_VOID;
    endif;
    walk_phase := W_READS;
    walk_reads := 0;

  case M_FREED:
    assert slot_state[msg.slot] = F_CREDIT_SENT | slot_state[msg.slot] = F_RELEASE_SENT "unexpected free";
    slot_state[msg.slot] := F_NONE;

  case M_DROP:
    switch slot_state[msg.slot]
    case F_FETCHED:
      o := OffsetOfSlot(msg.slot);
      assert o < OFFSETS & delivering "drop of a slot outside the walk";
      switch sector[o]
      case S_LIVE:
        cover "drop voids a sector" true;
        sector[o] := S_VOID;
        slot_state[msg.slot] := F_RELEASE_PENDING;
      case S_STARTED:
        -- first beat gone, the sector stays whole
        cover "drop after the first beat" true;
      else
        error "drop of a sector in an unexpected state";
      endswitch;
    case F_AWAITING, F_CREDIT_SENT:
      cover "drop of a delivered slot" true;
    else
      error "drop of a slot that is not in flight";
    endswitch;
  endswitch;
end;

-- TOP: FETCH SCHEDULER
-- The walk takes the unit's offsets from the offset table, so the unit
-- number is free again once the last fetch is issued.
rule "scheduler starts a walk"
  unit_state = U_QUEUED & walk_phase = W_IDLE & !delivering
==>
begin
  unit_state := U_WALKING;
  walk_phase := W_ISSUE;
  walk_offset := 0;
  delivering := true;
  for o: Offset do sector[o] := S_IDLE; endfor;
  delivery_slot := unit_slot;
  delivery_lba := unit_lba;
end;

rule "scheduler issues a fetch"
  walk_phase = W_ISSUE & to_slice_count < SLICE_DEPTH
==>
begin
  if isundefined(delivery_slot[walk_offset]) then
    sector[walk_offset] := S_VOID;
    walk_phase := W_READS;
    walk_reads := 0;
  else
    sector[walk_offset] := S_FETCHING;
    PushSliceSlot(OP_FETCH, delivery_slot[walk_offset]);
    walk_phase := W_WAIT;
  endif;
end;

rule "scheduler takes a tag"
  walk_phase = W_READS & walk_reads < PARTS & tags[tag_tail].state = T_FREE
  & (sector[walk_offset] = S_LIVE | sector[walk_offset] = S_STARTED
     | (sector[walk_offset] = S_VOID & walk_reads = 0))
==>
begin
  tags[tag_tail].offset := walk_offset;
  tags[tag_tail].part := walk_reads;
  tags[tag_tail].fault := false;
  if sector[walk_offset] = S_VOID then
    -- one tag and no read
    tags[tag_tail].state := T_MARK;
    walk_reads := PARTS;
  else
    tags[tag_tail].state := T_READ;
    walk_reads := walk_reads + 1;
  endif;
  tag_tail := (tag_tail + 1) % TAGS;
end;

rule "scheduler moves to the next offset"
  walk_phase = W_READS
  & (walk_reads = PARTS
     | (walk_reads > 0 & (sector[walk_offset] = S_VOID | sector[walk_offset] = S_DONE)))
==>
begin
  walk_offset := walk_offset + 1;
  walk_reads := 0;
  if walk_offset = OFFSETS then
    -- walk ends
    walk_phase := W_IDLE;
    undefine walk_offset;
    undefine walk_reads;
    unit_state := U_IDLE;
    undefine unit_next;
    unit_in_flight := false;
    unit_sealed := false;
    undefine unit_slot;
    undefine unit_lba;
    undefine unit_committed;
  else
    walk_phase := W_ISSUE;
  endif;
end;

rule "delivery of a unit ends"
  delivering & walk_phase = W_IDLE
  & forall o: Offset do sector[o] = S_DONE endforall
  & forall t: Tag do tags[t].state = T_FREE endforall
==>
begin
  delivering := false;
  undefine sector;
  undefine delivery_slot;
  undefine delivery_lba;
end;

ruleset w: Way do
  rule "stream control sends a release"
    slot_state[w] = F_RELEASE_PENDING & to_slice_count < SLICE_DEPTH
  ==>
  begin
    slot_state[w] := F_RELEASE_SENT;
    PushSliceSlot(OP_RELEASE, w);
  end;
endruleset;

-- LINK: READS RETURN IN ANY ORDER
-- Only a sector's last read can fail. The sequencer judges the sector at
-- tlast, so an error on an earlier read leads to the same states.
ruleset t: Tag; fault: boolean do
  rule "link returns a read"
    tags[t].state = T_READ
  ==>
  begin
    tags[t].state := T_DATA;
    if sector[tags[t].offset] = S_LIVE | sector[tags[t].offset] = S_STARTED then
      tags[t].data := host[delivery_slot[tags[t].offset]];
      tags[t].fault := fault & tags[t].part = PARTS - 1;
    else
      cover "read returns for a voided sector" true;
    endif;
  end;
endruleset;

-- STREAM CONTROL AND SEQUENCER
rule "stream control delivers the head tag"
  tags[tag_head].state = T_MARK | tags[tag_head].state = T_DATA
==>
var o: Offset;
var slot: Way;
var expect_lba: Lba;
begin
  o := tags[tag_head].offset;

  if tags[tag_head].state = T_MARK then
    assert sector[o] = S_VOID "void marker of a live sector";
    VoidBeat(o);
    sector[o] := S_DONE;
  elsif sector[o] = S_VOID then
    -- dropped before its first beat
    assert tags[tag_head].part = 0 "dropped sector after its first beat";
    VoidBeat(o);
    sector[o] := S_DONE;
  elsif sector[o] = S_DONE then
    -- rest of a dropped sector, discarded
    assert tags[tag_head].part != 0 "beat of a finished sector";
  else
    slot := delivery_slot[o];
    expect_lba := delivery_lba[o];
    assert sequencer_expect = o & sequencer_part = tags[tag_head].part "beat out of order";
    assert tags[tag_head].data.lba = expect_lba "sector delivered for another LBA";
    assert tags[tag_head].data.written "sector delivered before its data was written";
    if tags[tag_head].part = 0 then
      assert sector[o] = S_LIVE "first beat of a sector already started";
      assert tags[tag_head].data.latest | MessageToTop(M_DROP, slot) "overwritten sector delivered whole";
      sector[o] := S_STARTED;
      sequencer_error := tags[tag_head].fault;
      sequencer_part := 1;
    else
      assert sector[o] = S_STARTED "last beat without the first";
      sequencer_error := sequencer_error | tags[tag_head].fault;
      sequencer_part := 0;
      sector[o] := S_DONE;
      sequencer_expect := (sequencer_expect + 1) % OFFSETS;

      -- the sequencer programs at tlast
      nand[expect_lba].programmed := true;
      nand[expect_lba].latest := tags[tag_head].data.latest;
      nand[expect_lba].fault := sequencer_error;
      assert credits[slot].state = C_NONE "second credit for one slot";
      if sequencer_error then
        credits[slot].state := C_WITHHELD;
        credits[slot].lba := expect_lba;
        credits[slot].latest := tags[tag_head].data.latest;
      else
        credits[slot].state := C_READY;
      endif;
      sequencer_error := false;
      assert slot_state[slot] = F_FETCHED "delivered slot not in flight";
      slot_state[slot] := F_AWAITING;
    endif;
  endif;
  FreeTag(tag_head);
end;

ruleset w: Way do
  rule "firmware stages an errored LBA again"
    credits[w].state = C_WITHHELD & !credits[w].latest
  ==>
  begin
    cover "errored sector credited after its LBA is staged again" true;
    undefine credits[w];
    credits[w].state := C_READY;
  end;

  rule "sequencer returns a credit"
    credits[w].state = C_READY & to_slice_count < SLICE_DEPTH
  ==>
  begin
    undefine credits[w];
    credits[w].state := C_NONE;
    assert slot_state[w] = F_AWAITING "credit for a slot not in flight";
    slot_state[w] := F_CREDIT_SENT;
    PushSliceSlot(OP_CREDIT, w);
  end;
endruleset;

-- START
startstate "reset"
begin
  fe_next := 0;
  fe_in_flight := false;
  fe_closed := false;
  fe_rogue := false;
  undefine fe_slot;
  undefine fe_lba;
  for o: Offset do fe_committed[o] := false; endfor;

  undefine alloc_results;
  alloc_result_count := 0;

  undefine to_slice;
  to_slice_count := 0;
  undefine to_top;
  to_top_count := 0;

  undefine directory;
  undefine tracker;
  undefine host;
  undefine credits;
  for w: Way do
    directory[w].state := FREE;
    tracker[w].valid := false;
    slot_state[w] := F_NONE;
    credits[w].state := C_NONE;
  endfor;

  unit_state := U_IDLE;
  undefine unit_next;
  unit_in_flight := false;
  unit_sealed := false;
  undefine unit_slot;
  undefine unit_lba;
  undefine unit_committed;

  walk_phase := W_IDLE;
  undefine walk_offset;
  undefine walk_reads;
  delivering := false;
  undefine sector;
  undefine delivery_slot;
  undefine delivery_lba;
  undefine tags;
  for t: Tag do tags[t].state := T_FREE; endfor;
  tag_tail := 0;
  tag_head := 0;

  sequencer_expect := 0;
  sequencer_part := 0;
  sequencer_error := false;
  undefine nand;
  for x: Lba do
    nand[x].programmed := false;
    lba_written[x] := false;
  endfor;
end;

-- PROPERTIES
function Quiet(): boolean;
begin
  return unit_state = U_IDLE & !delivering & !fe_in_flight & !fe_rogue
    & alloc_result_count = 0 & to_slice_count = 0 & to_top_count = 0
    & forall w: Way do
        directory[w].state = FREE & !tracker[w].valid
        & slot_state[w] = F_NONE & credits[w].state = C_NONE
      endforall;
end;

invariant "one live copy of an LBA"
  forall v: Way do forall w: Way do
    (v != w & directory[v].state = STAGED & directory[w].state = STAGED)
    -> directory[v].lba != directory[w].lba
  endforall endforall;

invariant "one live tracker entry of an LBA"
  forall v: Way do forall w: Way do
    (v != w & tracker[v].valid & tracker[w].valid & !tracker[v].drop & !tracker[w].drop)
    -> tracker[v].lba != tracker[w].lba
  endforall endforall;

invariant "tracker entry agrees with its way"
  forall w: Way do
    tracker[w].valid ->
      (directory[w].state != FREE & tracker[w].lba = directory[w].lba
       & tracker[w].drop = (directory[w].state = STALE))
  endforall;

invariant "tracker entry exactly while the slot is in flight"
  forall w: Way do
    tracker[w].valid =
      (MessageToTop(M_FETCH_STAGED, w)
       | (slot_state[w] != F_NONE & !MessageToTop(M_FREED, w)))
  endforall;

invariant "open offsets own their ways"
  forall o: Offset do
    (unit_state = U_OPEN & !isundefined(unit_slot[o]))
    -> directory[unit_slot[o]].state != FREE
  endforall;

invariant "drained NAND holds the latest data"
  Quiet() ->
    forall x: Lba do
      lba_written[x] -> (nand[x].programmed & nand[x].latest & !nand[x].fault)
    endforall;

cover "two tracker entries of one LBA"
  exists v: Way do exists w: Way do
    v != w & tracker[v].valid & tracker[w].valid & tracker[v].lba = tracker[w].lba
  endexists endexists;

cover "three copies of one LBA"
  exists u: Way do exists v: Way do exists w: Way do
    u != v & v != w & u != w
    & directory[u].state != FREE & directory[v].state != FREE & directory[w].state != FREE
    & directory[u].lba = directory[v].lba & directory[v].lba = directory[w].lba
  endexists endexists endexists;

liveness "every unit can be sealed and drained"
  Quiet();
