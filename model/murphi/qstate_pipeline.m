-- ----------------------------------------------------------------------------
-- qstate_pipeline.m  Queue-state update beside the map, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUES   : 2;
  RING     : 4;
  SEGMENTS : 4;
  BLOCKS   : 2;
  SLOTS    : 2;
  CELLS    : 16;
  NONE     : QUEUES;

type
  QueueId    : 0..QUEUES-1;
  QueueInput : 0..QUEUES;
  Slot       : 0..RING-1;
  SlotCount  : 0..RING;
  SegmentId  : 0..SEGMENTS-1;
  BlockId    : 0..BLOCKS-1;
  BlockSlot  : 0..SLOTS-1;
  CellIndex  : 0..1;
  Position   : 0..2*SLOTS-1;
  Sequence   : 0..CELLS-1;

  Cell : record
    queue    : QueueId;
    sequence : Sequence;
  end;

  SegmentCells : array [CellIndex] of Cell;

  DescKind : enum { ONCHIP, EXTERNAL };

  Descriptor : record
    kind     : DescKind;
    segment  : SegmentId;
    block    : BlockId;
    segments : 1..SLOTS;
  end;

  -- per-queue registers, updated once per cycle
  QueueState : record
    head         : Slot;
    count        : SlotCount;
    head_cell    : Position;
    head_descriptor    : Descriptor;
    next_descriptor    : Descriptor;
    next_valid   : boolean;
    tail_open    : boolean;
    tail_segment : SegmentId;
    hole_valid   : boolean;
    hole         : Slot;
    ext_valid    : boolean;
    ext_slot     : Slot;
  end;

  OpenBlock : record
    valid : boolean;
    block : BlockId;
    count : 0..SLOTS;
  end;

  Purpose : enum { PREFETCH, SELECT, COMPACT };

  ReadPort : record
    valid   : boolean;
    purpose : Purpose;
    queue   : QueueId;
    slot    : Slot;
    data    : Descriptor;
  end;

  EvictState : enum { EV_IDLE, EV_SELECT, EV_COPY, EV_COMMIT, EV_COMPACT };

  Eviction : record
    state      : EvictState;
    queue      : QueueId;
    slot       : Slot;
    read_sent  : boolean;
    read_want  : boolean;
    segment    : SegmentId;
    copy       : SegmentCells;
    block      : BlockId;
    block_slot : BlockSlot;
    ok         : boolean;
    spoiled    : boolean;
    move_valid : boolean;
    move       : Descriptor;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  qstate       : array [QueueId] of QueueState;
  map          : array [QueueId] of array [Slot] of Descriptor;
  segment_free : array [SegmentId] of boolean;
  segment_data : array [SegmentId] of SegmentCells;
  block_free   : array [BlockId] of boolean;
  block_data   : array [BlockId] of array [BlockSlot] of SegmentCells;
  block_restore: array [BlockId] of boolean;
  open         : array [QueueId] of OpenBlock;
  read         : ReadPort;
  evict        : Eviction;
  enq_next     : array [QueueId] of 0..CELLS;

-- ============================================================================
-- Ring addressing
-- ============================================================================

-- Logical place i of a queue, skipping the hole left by a merge
function SlotOf(var s : QueueState; i : 0..RING) : Slot;
var offset : 0..RING;
begin
  offset := i;
  if s.hole_valid then
    if i >= (s.hole + RING - s.head) % RING then offset := i + 1; end;
  end;
  return (s.head + offset) % RING;
end;

function PlaceOf(var s : QueueState; slot : Slot) : 0..RING-1;
var place : 0..RING-1;
begin
  place := (slot + RING - s.head) % RING;
  if s.hole_valid then
    if place > (s.hole + RING - s.head) % RING then place := place - 1; end;
  end;
  return place;
end;

function TailIsOpenAt(var s : QueueState; i : 0..RING) : boolean;
begin
  return s.tail_open & i = s.count - 1;
end;

-- ============================================================================
-- Data
-- ============================================================================

procedure CheckCell(q : QueueId; c : Cell);
begin
  assert c.queue = q & c.sequence = 0 "dequeued cell out of order";
end;

-- Renumber a queue's cells so that its next cell out is always 0
procedure Renumber(q : QueueId);
begin
  for s : SegmentId do
    if !segment_free[s] then
      for k : CellIndex do
        if !isundefined(segment_data[s][k].queue) then
          if segment_data[s][k].queue = q then
            segment_data[s][k].sequence := segment_data[s][k].sequence - 1;
          end;
        end;
      end;
    end;
  end;
  for b : BlockId do
    if !block_free[b] then
      for j : BlockSlot do
        for k : CellIndex do
          if !isundefined(block_data[b][j][k].queue) then
            if block_data[b][j][k].queue = q then
              block_data[b][j][k].sequence := block_data[b][j][k].sequence - 1;
            end;
          end;
        end;
      end;
    end;
  end;
  -- a copy that still holds a delivered cell is dead
  for k : CellIndex do
    if !isundefined(evict.copy[k].queue) then
      if evict.copy[k].queue = q then
        if evict.copy[k].sequence = 0 then
          undefine evict.copy[k];
        else
          evict.copy[k].sequence := evict.copy[k].sequence - 1;
        end;
      end;
    end;
  end;
  enq_next[q] := enq_next[q] - 1;
end;

procedure FreeSegment(s : SegmentId);
begin
  if evict.state != EV_IDLE & evict.state != EV_COMPACT & !evict.spoiled then
    if !isundefined(evict.segment) then
      if evict.segment = s then evict.spoiled := true; end;
    end;
  end;
  segment_free[s] := true;
  undefine segment_data[s];
end;

procedure FreeBlock(b : BlockId);
begin
  block_free[b] := true;
  block_restore[b] := false;
  undefine block_data[b];
end;

-- ============================================================================
-- Eviction eligibility
-- ============================================================================

function VictimPlace(var s : QueueState) : 0..RING;
var place : 0..RING;
begin
  if s.ext_valid then
    place := PlaceOf(s, s.ext_slot) + 1;
  else
    place := 2;
  end;
  return place;
end;

function BlockReady(q : QueueId) : boolean;
begin
  if open[q].valid & open[q].count < SLOTS then return true; end;
  return exists b : BlockId do block_free[b] end;
end;

function Eligible(q : QueueId) : boolean;
var place : 0..RING;
begin
  if qstate[q].hole_valid then return false; end;
  place := VictimPlace(qstate[q]);
  if place < 2 | place >= qstate[q].count then return false; end;
  if TailIsOpenAt(qstate[q], place) then return false; end;
  return BlockReady(q);
end;

-- ============================================================================
-- State reduction
-- ============================================================================

-- Ring places carry no meaning of their own, so every queue's map is turned
-- to put its head in place 0 after each cycle. This cuts the states by the
-- ring size per queue and changes no behaviour.
procedure TurnToHead(q : QueueId);
var k : Slot;
var turned : array [Slot] of Descriptor;
begin
  k := qstate[q].head;
  if k != 0 then
    for i : Slot do turned[i] := map[q][(i + k) % RING]; end;
    map[q] := turned;
    qstate[q].head := 0;
    if qstate[q].hole_valid then qstate[q].hole := (qstate[q].hole + RING - k) % RING; end;
    if qstate[q].ext_valid then qstate[q].ext_slot := (qstate[q].ext_slot + RING - k) % RING; end;
    if read.valid then
      if read.queue = q then read.slot := (read.slot + RING - k) % RING; end;
    end;
    if evict.state != EV_IDLE then
      if evict.queue = q then evict.slot := (evict.slot + RING - k) % RING; end;
    end;
  end;
end;

-- Segment numbers carry no meaning either. They are renamed in the order the
-- rings hold them, free segments last, so that states differing only in the
-- numbering are stored once.
procedure RenameSegments();
var name : array [SegmentId] of 0..SEGMENTS;
var next : 0..SEGMENTS;
var s : SegmentId;
var free : array [SegmentId] of boolean;
var data : array [SegmentId] of SegmentCells;
begin
  for t : SegmentId do name[t] := SEGMENTS; end;
  next := 0;
  for q : QueueId do
    for i : 0..RING-1 do
      if i < qstate[q].count then
        if TailIsOpenAt(qstate[q], i) then
          s := qstate[q].tail_segment;
          if name[s] = SEGMENTS then
            name[s] := next;
            next := next + 1;
          end;
        elsif map[q][SlotOf(qstate[q], i)].kind = ONCHIP then
          s := map[q][SlotOf(qstate[q], i)].segment;
          if name[s] = SEGMENTS then
            name[s] := next;
            next := next + 1;
          end;
        end;
      end;
    end;
  end;
  if !isundefined(evict.segment) then
    if name[evict.segment] = SEGMENTS then
      name[evict.segment] := next;
      next := next + 1;
    end;
  end;
  for t : SegmentId do
    if name[t] = SEGMENTS then
      name[t] := next;
      next := next + 1;
    end;
  end;

  for t : SegmentId do
    free[name[t]] := segment_free[t];
    data[name[t]] := segment_data[t];
  end;
  segment_free := free;
  segment_data := data;
  for q : QueueId do
    for i : Slot do
      if !isundefined(map[q][i].kind) then
        if map[q][i].kind = ONCHIP then map[q][i].segment := name[map[q][i].segment]; end;
      end;
    end;
    if !isundefined(qstate[q].head_descriptor.kind) then
      if qstate[q].head_descriptor.kind = ONCHIP then
        qstate[q].head_descriptor.segment := name[qstate[q].head_descriptor.segment];
      end;
    end;
    if qstate[q].next_valid then
      if qstate[q].next_descriptor.kind = ONCHIP then
        qstate[q].next_descriptor.segment := name[qstate[q].next_descriptor.segment];
      end;
    end;
    if qstate[q].tail_open then qstate[q].tail_segment := name[qstate[q].tail_segment]; end;
  end;
  if !isundefined(evict.segment) then evict.segment := name[evict.segment]; end;
  if evict.state = EV_COMPACT then
    if evict.move_valid then
      if evict.move.kind = ONCHIP then evict.move.segment := name[evict.move.segment]; end;
    end;
  end;
  if read.valid then
    if !isundefined(read.data.kind) then
      if read.data.kind = ONCHIP then read.data.segment := name[read.data.segment]; end;
    end;
  end;
end;

-- Blocks are renamed the same way
procedure RenameBlocks();
var name : array [BlockId] of 0..BLOCKS;
var next : 0..BLOCKS;
var b : BlockId;
var free : array [BlockId] of boolean;
var restore : array [BlockId] of boolean;
var data : array [BlockId] of array [BlockSlot] of SegmentCells;
begin
  for t : BlockId do name[t] := BLOCKS; end;
  next := 0;
  for q : QueueId do
    for i : 0..RING-1 do
      if i < qstate[q].count & !TailIsOpenAt(qstate[q], i) then
        if map[q][SlotOf(qstate[q], i)].kind = EXTERNAL then
          b := map[q][SlotOf(qstate[q], i)].block;
          if name[b] = BLOCKS then
            name[b] := next;
            next := next + 1;
          end;
        end;
      end;
    end;
  end;
  if !isundefined(evict.block) then
    if name[evict.block] = BLOCKS then
      name[evict.block] := next;
      next := next + 1;
    end;
  end;
  for t : BlockId do
    if name[t] = BLOCKS then
      name[t] := next;
      next := next + 1;
    end;
  end;

  for t : BlockId do
    free[name[t]] := block_free[t];
    restore[name[t]] := block_restore[t];
    data[name[t]] := block_data[t];
  end;
  block_free := free;
  block_restore := restore;
  block_data := data;
  for q : QueueId do
    for i : Slot do
      if !isundefined(map[q][i].kind) then
        if map[q][i].kind = EXTERNAL then map[q][i].block := name[map[q][i].block]; end;
      end;
    end;
    if !isundefined(qstate[q].head_descriptor.kind) then
      if qstate[q].head_descriptor.kind = EXTERNAL then
        qstate[q].head_descriptor.block := name[qstate[q].head_descriptor.block];
      end;
    end;
    if qstate[q].next_valid then
      if qstate[q].next_descriptor.kind = EXTERNAL then
        qstate[q].next_descriptor.block := name[qstate[q].next_descriptor.block];
      end;
    end;
    if open[q].valid then open[q].block := name[open[q].block]; end;
  end;
  if !isundefined(evict.block) then evict.block := name[evict.block]; end;
  if evict.state = EV_COMPACT then
    if evict.move_valid then
      if evict.move.kind = EXTERNAL then evict.move.block := name[evict.move.block]; end;
    end;
  end;
  if read.valid then
    if !isundefined(read.data.kind) then
      if read.data.kind = EXTERNAL then read.data.block := name[read.data.block]; end;
    end;
  end;
end;

-- The two queues are alike, so the one holding more is kept as queue 0
function Weight(q : QueueId) : 0..255;
begin
  return qstate[q].count * 32 +
         (qstate[q].tail_open ? 16 : 0) +
         (qstate[q].ext_valid ? 8 : 0) +
         (qstate[q].hole_valid ? 4 : 0) +
         (open[q].valid ? 2 : 0) +
         (qstate[q].next_valid ? 1 : 0);
end;

procedure SwapQueues();
var keep_state : QueueState;
var keep_map : array [Slot] of Descriptor;
var keep_open : OpenBlock;
var keep_next : 0..CELLS;
begin
  keep_state := qstate[0];
  qstate[0] := qstate[1];
  qstate[1] := keep_state;
  keep_map := map[0];
  map[0] := map[1];
  map[1] := keep_map;
  keep_open := open[0];
  open[0] := open[1];
  open[1] := keep_open;
  keep_next := enq_next[0];
  enq_next[0] := enq_next[1];
  enq_next[1] := keep_next;
  for s : SegmentId do
    for k : CellIndex do
      if !isundefined(segment_data[s][k].queue) then
        segment_data[s][k].queue := 1 - segment_data[s][k].queue;
      end;
    end;
  end;
  for b : BlockId do
    for j : BlockSlot do
      for k : CellIndex do
        if !isundefined(block_data[b][j][k].queue) then
          block_data[b][j][k].queue := 1 - block_data[b][j][k].queue;
        end;
      end;
    end;
  end;
  for k : CellIndex do
    if !isundefined(evict.copy[k].queue) then
      evict.copy[k].queue := 1 - evict.copy[k].queue;
    end;
  end;
  if evict.state != EV_IDLE then evict.queue := 1 - evict.queue; end;
  if read.valid then read.queue := 1 - read.queue; end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Input codes for the write response
const
  RESP_NONE  : 0;
  RESP_OKAY  : 1;
  RESP_ERROR : 2;

function Legal(e : QueueInput; d : QueueInput; o : QueueInput; r : 0..2) : boolean;
begin
  if e != NONE then
    if !qstate[e].tail_open then
      if !(exists s : SegmentId do segment_free[s] end) then return false; end;
      if qstate[e].count + (qstate[e].hole_valid ? 1 : 0) >= RING then return false; end;
    end;
    if enq_next[e] >= CELLS then return false; end;
  end;
  if d != NONE then
    if qstate[d].count = 0 then return false; end;
  end;
  if o != NONE then
    if evict.state != EV_IDLE | !Eligible(o) then return false; end;
  end;
  if r != RESP_NONE then
    if evict.state != EV_COPY then return false; end;
  end;
  return true;
end;

ruleset e : QueueInput; d : QueueInput; o : QueueInput; r : 0..2 do
  rule "cycle"
    Legal(e, d, o, r)
  ==>
  var old            : array [QueueId] of QueueState;
  var arriving       : ReadPort;
  var write_used     : boolean;
  var prefetch       : boolean;
  var prefetch_queue : QueueId;
  var prefetch_slot  : Slot;
  var target         : SegmentId;
  var target_cell    : CellIndex;
  var closing        : boolean;
  var c              : Cell;
  var entry          : Descriptor;
  var place          : 0..RING;
  var new_head       : Slot;
  var found          : boolean;
  var commit         : boolean;
  var merge_at       : Slot;
  var used           : array [Slot] of boolean;
  var after          : QueueState;
  begin
    old := qstate;
    arriving := read;
    undefine read;
    read.valid := false;
    write_used := false;
    prefetch := false;
    closing := false;

    -- ------------------------------------------------------------------------
    -- Map read data, one cycle after the read
    -- ------------------------------------------------------------------------
    if arriving.valid then
      switch arriving.purpose
      case PREFETCH:
        qstate[arriving.queue].next_descriptor := arriving.data;
        qstate[arriving.queue].next_valid := true;
      case SELECT:
        assert arriving.data.kind = ONCHIP "victim place holds no on-chip descriptor";
        evict.segment := arriving.data.segment;
        if segment_free[evict.segment] then
          evict.spoiled := true;
        else
          evict.copy := segment_data[evict.segment];
        end;
        evict.state := EV_COPY;
        evict.read_sent := false;
      case COMPACT:
        if evict.state = EV_COMPACT then
          evict.move := arriving.data;
          evict.move_valid := true;
          evict.read_sent := false;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Enqueue: the cell address comes from the registered state
    -- ------------------------------------------------------------------------
    if e != NONE then
      if old[e].tail_open then
        target := old[e].tail_segment;
        target_cell := 1;
        closing := true;
      else
        found := false;
        for s : SegmentId do
          if !found & segment_free[s] then
            target := s;
            found := true;
          end;
        end;
        segment_free[target] := false;
        target_cell := 0;
      end;
      segment_data[target][target_cell].queue := e;
      segment_data[target][target_cell].sequence := enq_next[e];
      enq_next[e] := enq_next[e] + 1;
    end;

    -- ------------------------------------------------------------------------
    -- Dequeue one cell and advance the head
    -- ------------------------------------------------------------------------
    if d != NONE then
      if old[d].count = 1 & old[d].tail_open then
        -- the head is the open tail
        c := segment_data[old[d].tail_segment][0];
        undefine segment_data[old[d].tail_segment][0];
        CheckCell(d, c);
        Renumber(d);
        if closing & e = d then
          cover "open tail read and closed in one cycle" true;
          qstate[d].head_cell := 1;
        else
          FreeSegment(old[d].tail_segment);
          qstate[d].count := 0;
          qstate[d].tail_open := false;
          undefine qstate[d].tail_segment;
          undefine qstate[d].head_cell;
        end;
      else
        entry := old[d].head_descriptor;
        if entry.kind = ONCHIP then
          c := segment_data[entry.segment][old[d].head_cell];
          undefine segment_data[entry.segment][old[d].head_cell];
        else
          c := block_data[entry.block][old[d].head_cell / 2][old[d].head_cell % 2];
          undefine block_data[entry.block][old[d].head_cell / 2][old[d].head_cell % 2];

          -- the first restored cell closes the block to appends
          if old[d].head_cell = 0 then
            block_restore[entry.block] := true;
            if open[d].valid & open[d].block = entry.block then
              undefine open[d];
              open[d].valid := false;
            end;
          end;
        end;
        CheckCell(d, c);
        Renumber(d);

        if (entry.kind = ONCHIP & old[d].head_cell = 1) |
           (entry.kind = EXTERNAL & old[d].head_cell = 2 * entry.segments - 1) then
          if entry.kind = ONCHIP then
            FreeSegment(entry.segment);
          else
            FreeBlock(entry.block);
          end;
          if qstate[d].ext_valid & qstate[d].ext_slot = old[d].head then
            qstate[d].ext_valid := false;
          end;
          if evict.state != EV_IDLE & evict.state != EV_COMPACT then
            if evict.queue = d & evict.slot = old[d].head then evict.spoiled := true; end;
          end;

          new_head := SlotOf(qstate[d], 1);
          if qstate[d].hole_valid & qstate[d].hole = (old[d].head + 1) % RING then
            cover "head passes the hole" true;
            qstate[d].hole_valid := false;
            undefine qstate[d].hole;
          end;
          qstate[d].head := new_head;
          qstate[d].count := qstate[d].count - 1;
          qstate[d].head_cell := 0;
          undefine qstate[d].head_descriptor;
          if qstate[d].count = 0 then
            undefine qstate[d].head_cell;
          elsif !TailIsOpenAt(qstate[d], 0) then
            assert qstate[d].next_valid "next descriptor not loaded when the head advances";
            qstate[d].head_descriptor := qstate[d].next_descriptor;
          end;
          qstate[d].next_valid := false;
          undefine qstate[d].next_descriptor;
          if qstate[d].count >= 2 & !TailIsOpenAt(qstate[d], 1) then
            prefetch := true;
            prefetch_queue := d;
            prefetch_slot := SlotOf(qstate[d], 1);
          end;
        else
          qstate[d].head_cell := old[d].head_cell + 1;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Enqueue: close or open the tail segment
    -- ------------------------------------------------------------------------
    if e != NONE then
      if closing then
        entry.kind := ONCHIP;
        undefine entry.block;
        undefine entry.segments;
        entry.segment := target;
        map[e][SlotOf(old[e], old[e].count - 1)] := entry;
        write_used := true;
        qstate[e].tail_open := false;
        undefine qstate[e].tail_segment;
        if qstate[e].count = 1 then
          qstate[e].head_descriptor := entry;
        elsif qstate[e].count = 2 then
          qstate[e].next_descriptor := entry;
          qstate[e].next_valid := true;
        end;
      else
        qstate[e].tail_open := true;
        qstate[e].tail_segment := target;
        if qstate[e].count = 0 then qstate[e].head_cell := 0; end;
        qstate[e].count := qstate[e].count + 1;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Eviction engine
    -- ------------------------------------------------------------------------
    switch evict.state
    case EV_IDLE:
      if o != NONE then
        evict.state := EV_SELECT;
        evict.queue := o;
        evict.slot := SlotOf(old[o], VictimPlace(old[o]));
        evict.read_sent := false;
        evict.read_want := false;
        evict.spoiled := false;
        evict.move_valid := false;
        if open[o].valid & open[o].count < SLOTS then
          evict.block := open[o].block;
          evict.block_slot := open[o].count;
        else
          found := false;
          for b : BlockId do
            if !found & block_free[b] then
              evict.block := b;
              found := true;
            end;
          end;
          block_free[evict.block] := false;
          evict.block_slot := 0;
        end;
      end;

    case EV_COPY:
      if r != RESP_NONE then
        evict.ok := r = RESP_OKAY & !block_restore[evict.block];
        evict.state := EV_COMMIT;
      end;

    case EV_COMMIT:
      cover "commit waits for the map write port" write_used;
      if !write_used then
        -- The head check sees this cycle's head advance. A place count alone
        -- passes again once the ring wraps, so a victim that the head has
        -- reached or whose segment was freed stays refused.
        place := PlaceOf(qstate[evict.queue], evict.slot);
        commit := evict.ok & !evict.spoiled & place >= 2 & place < qstate[evict.queue].count;
        cover "commit refused by this cycle's head advance"
          evict.ok & !evict.spoiled & PlaceOf(old[evict.queue], evict.slot) >= 2 & place < 2;
        cover "wrapped victim refused only by its spoiled mark"
          evict.ok & evict.spoiled & place >= 2 & place < qstate[evict.queue].count;
        if commit then
          if evict.block_slot = 0 then
            undefine entry;
            entry.kind := EXTERNAL;
            entry.block := evict.block;
            entry.segments := 1;
            map[evict.queue][evict.slot] := entry;
            qstate[evict.queue].ext_valid := true;
            qstate[evict.queue].ext_slot := evict.slot;
            open[evict.queue].valid := true;
            open[evict.queue].block := evict.block;
            open[evict.queue].count := 1;
            evict.state := EV_IDLE;
          else
            merge_at := qstate[evict.queue].ext_slot;
            assert qstate[evict.queue].ext_valid &
                   PlaceOf(qstate[evict.queue], evict.slot) = PlaceOf(qstate[evict.queue], merge_at) + 1
                   "merge not behind the last external descriptor";
            assert map[evict.queue][merge_at].block = evict.block &
                   map[evict.queue][merge_at].segments = evict.block_slot "merge at the wrong slot";
            map[evict.queue][merge_at].segments := evict.block_slot + 1;
            cover "merge into the next descriptor"
              qstate[evict.queue].next_valid & SlotOf(qstate[evict.queue], 1) = merge_at;
            cover "merge beside a prefetch of its descriptor"
              prefetch & prefetch_slot = merge_at;

            -- the merge write also updates the queue state's copy
            if qstate[evict.queue].next_valid & SlotOf(qstate[evict.queue], 1) = merge_at then
              qstate[evict.queue].next_descriptor.segments := evict.block_slot + 1;
            end;
            qstate[evict.queue].count := qstate[evict.queue].count - 1;
            qstate[evict.queue].hole_valid := true;
            qstate[evict.queue].hole := evict.slot;
            open[evict.queue].count := open[evict.queue].count + 1;
            if open[evict.queue].count = SLOTS then
              undefine open[evict.queue];
              open[evict.queue].valid := false;
            end;
            evict.state := EV_COMPACT;
          end;
          write_used := true;
          block_data[evict.block][evict.block_slot] := evict.copy;
          FreeSegment(evict.segment);
        else
          if evict.block_slot = 0 then FreeBlock(evict.block); end;
          evict.state := EV_IDLE;
        end;
      end;

    case EV_COMPACT:
      -- the hole closes when the dequeue has passed it
      if !qstate[evict.queue].hole_valid then
        evict.state := EV_IDLE;
      elsif evict.move_valid then
        if !write_used then
          cover "compaction moves a descriptor" true;
          map[evict.queue][qstate[evict.queue].hole] := evict.move;
          write_used := true;
          qstate[evict.queue].hole := (qstate[evict.queue].hole + 1) % RING;
          evict.move_valid := false;
          undefine evict.move;
        end;
      elsif !evict.read_sent then
        -- A tail that closes in this cycle has just been written behind the
        -- hole, so the hole may close only on the state after the enqueue.
        after := qstate[evict.queue];
        place := (after.hole + RING - after.head) % RING;
        if place >= after.count | TailIsOpenAt(after, place) then
          qstate[evict.queue].hole_valid := false;
          undefine qstate[evict.queue].hole;
          evict.state := EV_IDLE;
        else
          cover "tail behind the hole closes as the hole would close"
            TailIsOpenAt(old[evict.queue], (old[evict.queue].hole + RING - old[evict.queue].head) % RING);
          evict.read_want := true;
        end;
      end;

    else
    end;

    if evict.state = EV_IDLE then
      undefine evict;
      evict.state := EV_IDLE;
    end;

    -- ------------------------------------------------------------------------
    -- Map read port: head prefetch first, then the eviction engine
    -- ------------------------------------------------------------------------
    if prefetch then
      read.valid := true;
      read.purpose := PREFETCH;
      read.queue := prefetch_queue;
      read.slot := prefetch_slot;
    elsif evict.state = EV_SELECT & !evict.read_sent then
      read.valid := true;
      read.purpose := SELECT;
      read.queue := evict.queue;
      read.slot := evict.slot;
      evict.read_sent := true;
    elsif evict.state = EV_COMPACT & evict.read_want then
      evict.read_want := false;
      read.valid := true;
      read.purpose := COMPACT;
      read.queue := evict.queue;
      read.slot := (qstate[evict.queue].hole + 1) % RING;
      evict.read_sent := true;
    end;
    -- a read beside a write to the same word returns the written value
    if read.valid then
      read.data := map[read.queue][read.slot];
    end;

    -- ------------------------------------------------------------------------
    -- Idle fields
    -- ------------------------------------------------------------------------
    for q : QueueId do
      for i : Slot do used[i] := false; end;
      for j : 0..RING-1 do
        if j < qstate[q].count & !TailIsOpenAt(qstate[q], j) then
          used[SlotOf(qstate[q], j)] := true;
        end;
      end;
      for i : Slot do
        if !used[i] then undefine map[q][i]; end;
      end;
      if qstate[q].count = 0 then
        undefine qstate[q].head_descriptor;
        undefine qstate[q].next_descriptor;
        qstate[q].next_valid := false;
        qstate[q].ext_valid := false;
      end;
      if !qstate[q].ext_valid then undefine qstate[q].ext_slot; end;
      TurnToHead(q);
    end;
    if Weight(1) > Weight(0) then SwapQueues(); end;
    RenameSegments();
    RenameBlocks();
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for q : QueueId do
    undefine qstate[q];
    qstate[q].head := 0;
    qstate[q].count := 0;
    qstate[q].next_valid := false;
    qstate[q].tail_open := false;
    qstate[q].hole_valid := false;
    qstate[q].ext_valid := false;
    undefine map[q];
    undefine open[q];
    open[q].valid := false;
    enq_next[q] := 0;
  end;
  for s : SegmentId do
    segment_free[s] := true;
    undefine segment_data[s];
  end;
  for b : BlockId do
    block_free[b] := true;
    block_restore[b] := false;
    undefine block_data[b];
  end;
  undefine read;
  read.valid := false;
  undefine evict;
  evict.state := EV_IDLE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Descriptor at logical place i as the map holds it
function MapDescriptor(q : QueueId; i : 0..RING-1) : Descriptor;
begin
  return map[q][SlotOf(qstate[q], i)];
end;

-- Every segment and block is free, in exactly one ring, or a new block held
-- by the eviction in flight
function OwnedOnce() : boolean;
var segment_owners : array [SegmentId] of 0..QUEUES*RING;
var block_owners : array [BlockId] of 0..QUEUES*RING+1;
var d : Descriptor;
begin
  for s : SegmentId do segment_owners[s] := 0; end;
  for b : BlockId do block_owners[b] := 0; end;
  for q : QueueId do
    for i : 0..RING-1 do
      if i < qstate[q].count then
        if TailIsOpenAt(qstate[q], i) then
          d.segment := qstate[q].tail_segment;
          segment_owners[d.segment] := segment_owners[d.segment] + 1;
        else
          d := map[q][SlotOf(qstate[q], i)];
          if d.kind = ONCHIP then
            segment_owners[d.segment] := segment_owners[d.segment] + 1;
          else
            block_owners[d.block] := block_owners[d.block] + 1;
          end;
        end;
      end;
    end;
  end;
  if evict.state = EV_SELECT | evict.state = EV_COPY | evict.state = EV_COMMIT then
    if evict.block_slot = 0 then
      block_owners[evict.block] := block_owners[evict.block] + 1;
    end;
  end;
  for s : SegmentId do
    if segment_owners[s] != (segment_free[s] ? 0 : 1) then return false; end;
  end;
  for b : BlockId do
    if block_owners[b] != (block_free[b] ? 0 : 1) then return false; end;
  end;
  return true;
end;

invariant "segment and block owned by exactly one place"
  OwnedOnce();

function CopiesMatch() : boolean;
var d : Descriptor;
begin
  for q : QueueId do
    if qstate[q].count > 0 & !TailIsOpenAt(qstate[q], 0) then
      d := MapDescriptor(q, 0);
      if qstate[q].head_descriptor != d then return false; end;
    end;
    if qstate[q].next_valid then
      if qstate[q].count < 2 | TailIsOpenAt(qstate[q], 1) then return false; end;
      d := MapDescriptor(q, 1);
      if qstate[q].next_descriptor != d then return false; end;
    end;
  end;
  if read.valid & read.purpose = PREFETCH then
    if qstate[read.queue].count < 2 then return false; end;
    d := MapDescriptor(read.queue, 1);
    if read.data != d then return false; end;
  end;
  return true;
end;

invariant "head, next and prefetched descriptors match the map"
  CopiesMatch();

-- Walk the ring from the head: cells must run 0, 1, 2 ... in enqueue order
function InOrder(q : QueueId) : boolean;
var expect : 0..CELLS;
var first : Position;
var d : Descriptor;
begin
  expect := 0;
  for i : 0..RING-1 do
    if i < qstate[q].count then
      if i = 0 then
        first := qstate[q].head_cell;
      else
        first := 0;
      end;
      if TailIsOpenAt(qstate[q], i) then
        if first = 0 then
          if segment_data[qstate[q].tail_segment][0].sequence != expect then return false; end;
          expect := expect + 1;
        end;
      else
        d := MapDescriptor(q, i);
        if d.kind = ONCHIP then
          for k : CellIndex do
            if k >= first then
              if segment_data[d.segment][k].queue != q then return false; end;
              if segment_data[d.segment][k].sequence != expect then return false; end;
              expect := expect + 1;
            end;
          end;
        else
          for p : Position do
            if p >= first & p < 2 * d.segments then
              if block_data[d.block][p / 2][p % 2].queue != q then return false; end;
              if block_data[d.block][p / 2][p % 2].sequence != expect then return false; end;
              expect := expect + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return expect = enq_next[q];
end;

invariant "every queue holds its cells in order"
  forall q : QueueId do InOrder(q) end;

-- External descriptors form one run that ends at the one the queue state
-- records as the last
function ExternalRun(q : QueueId) : boolean;
var d : Descriptor;
var seen : boolean;
var ended : boolean;
begin
  seen := false;
  ended := false;
  for i : 0..RING-1 do
    if i < qstate[q].count & !TailIsOpenAt(qstate[q], i) then
      d := MapDescriptor(q, i);
      if d.kind = EXTERNAL then
        if ended then return false; end;
        seen := true;
        if !qstate[q].ext_valid then return false; end;
        if PlaceOf(qstate[q], qstate[q].ext_slot) < i then return false; end;
      elsif seen then
        ended := true;
      end;
    end;
  end;
  if qstate[q].ext_valid then
    if PlaceOf(qstate[q], qstate[q].ext_slot) >= qstate[q].count then return false; end;
    d := MapDescriptor(q, PlaceOf(qstate[q], qstate[q].ext_slot));
    if d.kind != EXTERNAL then return false; end;
  end;
  return true;
end;

invariant "external descriptors form one run"
  forall q : QueueId do ExternalRun(q) end;

liveness "both queues drain"
  qstate[0].count = 0 & qstate[1].count = 0 & evict.state = EV_IDLE;
