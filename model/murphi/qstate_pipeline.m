-- ----------------------------------------------------------------------------
-- qstate_pipeline.m  Queue-state update beside the map, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUES   : 1;
  RING     : 8;
  SEGMENTS : 5;
  BLOCKS   : 3;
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

  -- a hole is the external descriptor with a segment count of 0
  DescKind : enum { ONCHIP, EXTERNAL, HOLE };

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
    first        : Descriptor;
    second       : Descriptor;
    tail_segment : SegmentId;
    tail_cells   : 1..2;
    externals    : SlotCount;
    ext_last     : Slot;
    holes        : SlotCount;
  end;

  OpenBlock : record
    valid : boolean;
    block : BlockId;
    count : 0..SLOTS;
  end;

  Purpose : enum { REFILL, VICTIM, PRIOR };

  ReadPort : record
    valid   : boolean;
    purpose : Purpose;
    queue   : QueueId;
    slot    : Slot;
    data    : Descriptor;
  end;

  EvictState : enum { EV_IDLE, EV_VICTIM, EV_PRIOR, EV_COPY, EV_COMMIT };

  Eviction : record
    state         : EvictState;
    queue         : QueueId;
    victim        : Slot;
    block_place   : Slot;
    block_holes   : SlotCount;
    victim_offset : SlotCount;
    head_moved    : boolean;
    victim_last   : boolean;
    had_externals : boolean;
    read_sent     : boolean;
    segment       : SegmentId;
    copy          : SegmentCells;
    prior         : Descriptor;
    block         : BlockId;
    block_slot    : BlockSlot;
    ok            : boolean;
    follows       : boolean;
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

function SlotOf(var s : QueueState; i : 0..RING) : Slot;
begin
  return (s.head + i) % RING;
end;

function PlaceOf(var s : QueueState; slot : Slot) : 0..RING-1;
begin
  return (slot + RING - s.head) % RING;
end;

function RefillPending(q : QueueId) : boolean;
begin
  if read.valid then
    if read.purpose = REFILL & read.queue = q then return true; end;
  end;
  return false;
end;

-- Offsets 0 and 1 are read from the first and second registers, or from the
-- refill in flight, and never from the map. The map word at offset 1 can
-- lag the register after a shift, so the properties walk these views.
function RingDescriptor(q : QueueId; i : 0..RING-1) : Descriptor;
begin
  if i = 0 then return qstate[q].first; end;
  if i = 1 then
    if RefillPending(q) then return read.data; end;
    return qstate[q].second;
  end;
  return map[q][SlotOf(qstate[q], i)];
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
begin
  if s.externals > 0 then return PlaceOf(s, s.ext_last) + 1; end;
  return 2;
end;

function BlockReady(q : QueueId) : boolean;
begin
  if open[q].valid & open[q].count < SLOTS then return true; end;
  return exists b : BlockId do block_free[b] end;
end;

-- The order cannot know whether the engine will append or open a block, so
-- behind holes the victim must lie where a merge commits, holes + 4 places
-- behind the head. Holes left after the head passed the last block fall
-- short of that as well, so such a queue waits until they are skipped.
function Reach(var s : QueueState) : 0..RING+4;
begin
  if s.holes = 0 then return 2; end;
  return s.holes + 4;
end;

function Eligible(q : QueueId) : boolean;
var place : 0..RING;
begin
  if RefillPending(q) then return false; end;
  place := VictimPlace(qstate[q]);
  if place < Reach(qstate[q]) | place + 2 > qstate[q].count then return false; end;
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
    if !isundefined(qstate[q].ext_last) then qstate[q].ext_last := (qstate[q].ext_last + RING - k) % RING; end;
    if read.valid then
      if read.queue = q then read.slot := (read.slot + RING - k) % RING; end;
    end;
    if evict.state != EV_IDLE then
      if evict.queue = q then
        evict.victim := (evict.victim + RING - k) % RING;
        evict.block_place := (evict.block_place + RING - k) % RING;
      end;
    end;
  end;
end;

procedure RenameSegmentIn(var d : Descriptor; var name : array [SegmentId] of 0..SEGMENTS);
begin
  if !isundefined(d.kind) then
    if d.kind = ONCHIP then d.segment := name[d.segment]; end;
  end;
end;

procedure RenameBlockIn(var d : Descriptor; var name : array [BlockId] of 0..BLOCKS);
begin
  if !isundefined(d.kind) then
    if d.kind = EXTERNAL then d.block := name[d.block]; end;
  end;
end;

-- Segment numbers carry no meaning either. They are renamed in the order the
-- rings hold them, free segments last, so that states differing only in the
-- numbering are stored once.
procedure RenameSegments();
var name : array [SegmentId] of 0..SEGMENTS;
var next : 0..SEGMENTS;
var s : SegmentId;
var d : Descriptor;
var free : array [SegmentId] of boolean;
var data : array [SegmentId] of SegmentCells;
begin
  for t : SegmentId do name[t] := SEGMENTS; end;
  next := 0;
  for q : QueueId do
    for i : 0..RING-1 do
      if i + 1 < qstate[q].count then
        d := RingDescriptor(q, i);
        if d.kind = ONCHIP then
          s := d.segment;
          if name[s] = SEGMENTS then
            name[s] := next;
            next := next + 1;
          end;
        end;
      elsif i + 1 = qstate[q].count then
        s := qstate[q].tail_segment;
        if name[s] = SEGMENTS then
          name[s] := next;
          next := next + 1;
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
    for i : Slot do RenameSegmentIn(map[q][i], name); end;
    RenameSegmentIn(qstate[q].first, name);
    RenameSegmentIn(qstate[q].second, name);
    if qstate[q].count > 0 then qstate[q].tail_segment := name[qstate[q].tail_segment]; end;
  end;
  if !isundefined(evict.segment) then evict.segment := name[evict.segment]; end;
  RenameSegmentIn(evict.prior, name);
  if read.valid then RenameSegmentIn(read.data, name); end;
end;

-- Blocks are renamed the same way
procedure RenameBlocks();
var name : array [BlockId] of 0..BLOCKS;
var next : 0..BLOCKS;
var b : BlockId;
var d : Descriptor;
var free : array [BlockId] of boolean;
var restore : array [BlockId] of boolean;
var data : array [BlockId] of array [BlockSlot] of SegmentCells;
begin
  for t : BlockId do name[t] := BLOCKS; end;
  next := 0;
  for q : QueueId do
    for i : 0..RING-1 do
      if i + 1 < qstate[q].count then
        d := RingDescriptor(q, i);
        if d.kind = EXTERNAL then
          b := d.block;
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
    for i : Slot do RenameBlockIn(map[q][i], name); end;
    RenameBlockIn(qstate[q].first, name);
    RenameBlockIn(qstate[q].second, name);
    if open[q].valid then open[q].block := name[open[q].block]; end;
  end;
  if !isundefined(evict.block) then evict.block := name[evict.block]; end;
  RenameBlockIn(evict.prior, name);
  if read.valid then RenameBlockIn(read.data, name); end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Input codes for the write response
const
  RESP_NONE  : 0;
  RESP_OKAY  : 1;
  RESP_ERROR : 2;

function NeedsSegment(q : QueueId) : boolean;
begin
  return qstate[q].count = 0 | qstate[q].tail_cells = 2;
end;

-- The busy input stands for another queue's refill, which holds the read
-- port in a cycle with no head event on this queue.
function Legal(e : QueueInput; d : QueueInput; o : QueueInput; r : 0..2; busy : boolean) : boolean;
begin
  if e != NONE then
    if NeedsSegment(e) then
      if !(exists s : SegmentId do segment_free[s] end) then return false; end;
      if qstate[e].count >= RING then return false; end;
    end;
    if enq_next[e] >= CELLS then return false; end;
  end;
  if d != NONE then
    if qstate[d].count = 0 then return false; end;
  end;
  if busy & d != NONE then return false; end;
  if o != NONE then
    if evict.state != EV_IDLE | !Eligible(o) then return false; end;
  end;
  if r != RESP_NONE then
    if evict.state != EV_COPY then return false; end;
  end;
  return true;
end;

ruleset e : QueueInput; d : QueueInput; o : QueueInput; r : 0..2; busy : boolean do
  rule "cycle"
    Legal(e, d, o, r, busy)
  ==>
  var old           : array [QueueId] of QueueState;
  var arriving      : ReadPort;
  var refill        : boolean;
  var refill_queue  : QueueId;
  var refill_slot   : Slot;
  var advanced      : array [QueueId] of boolean;
  var target        : SegmentId;
  var into_cell1    : boolean;
  var closing       : boolean;
  var c             : Cell;
  var entry         : Descriptor;
  var found         : boolean;
  var q             : QueueId;
  var h             : Slot;
  var merge         : boolean;
  var fresh         : boolean;
  var allowed       : boolean;
  var shift_near    : boolean;
  var shift         : boolean;
  var merge_behind  : boolean;
  var fresh_behind  : boolean;
  var in_place      : boolean;
  var tail_down     : boolean;
  var place         : Slot;
  var after         : Slot;
  var written       : Descriptor;
  var used          : array [Slot] of boolean;
  var ordered       : boolean;
  begin
    old := qstate;
    arriving := read;
    undefine read;
    read.valid := false;
    refill := false;
    into_cell1 := false;
    closing := false;
    ordered := false;
    for k : QueueId do advanced[k] := false; end;

    -- ------------------------------------------------------------------------
    -- Map read data, one cycle after the read
    -- ------------------------------------------------------------------------
    if arriving.valid then
      switch arriving.purpose
      case REFILL:
        qstate[arriving.queue].second := arriving.data;
      case VICTIM:
        assert arriving.data.kind = ONCHIP "eviction of a descriptor that is not on chip";
        evict.segment := arriving.data.segment;
        evict.copy := segment_data[evict.segment];
        evict.read_sent := false;
        evict.state := EV_PRIOR;
      case PRIOR:
        evict.prior := arriving.data;
        evict.read_sent := false;
        evict.state := EV_COPY;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Enqueue: the cell goes to the tail segment or opens a new one
    -- ------------------------------------------------------------------------
    if e != NONE then
      if NeedsSegment(e) then
        found := false;
        for s : SegmentId do
          if !found & segment_free[s] then
            target := s;
            found := true;
          end;
        end;
        segment_free[target] := false;
        segment_data[target][0].queue := e;
        segment_data[target][0].sequence := enq_next[e];
        closing := old[e].count != 0;
      else
        into_cell1 := true;
        segment_data[old[e].tail_segment][1].queue := e;
        segment_data[old[e].tail_segment][1].sequence := enq_next[e];
      end;
      enq_next[e] := enq_next[e] + 1;
    end;

    -- ------------------------------------------------------------------------
    -- Dequeue one cell, or skip a hole, and advance the head
    -- ------------------------------------------------------------------------
    if d != NONE then
      if old[d].count = 1 then
        -- the head is the tail register
        c := segment_data[old[d].tail_segment][old[d].head_cell];
        undefine segment_data[old[d].tail_segment][old[d].head_cell];
        CheckCell(d, c);
        Renumber(d);
        if old[d].head_cell = 0 & (old[d].tail_cells = 2 | (into_cell1 & e = d)) then
          cover "tail cell read as its second cell is written" into_cell1 & e = d;
          qstate[d].head_cell := 1;
        else
          FreeSegment(old[d].tail_segment);
          advanced[d] := true;
        end;
      else
        entry := old[d].first;
        switch entry.kind
        case ONCHIP:
          c := segment_data[entry.segment][old[d].head_cell];
          undefine segment_data[entry.segment][old[d].head_cell];
          CheckCell(d, c);
          Renumber(d);
          if old[d].head_cell = 1 then
            FreeSegment(entry.segment);
            advanced[d] := true;
          else
            qstate[d].head_cell := 1;
          end;
        case EXTERNAL:
          c := block_data[entry.block][old[d].head_cell / 2][old[d].head_cell % 2];
          undefine block_data[entry.block][old[d].head_cell / 2][old[d].head_cell % 2];
          CheckCell(d, c);
          Renumber(d);

          -- the first restored cell closes the block to appends
          if old[d].head_cell = 0 then
            block_restore[entry.block] := true;
            if open[d].valid & open[d].block = entry.block then
              undefine open[d];
              open[d].valid := false;
            end;
          end;
          if old[d].head_cell = 2 * entry.segments - 1 then
            FreeBlock(entry.block);
            qstate[d].externals := qstate[d].externals - 1;
            advanced[d] := true;
          else
            qstate[d].head_cell := old[d].head_cell + 1;
          end;
        case HOLE:
          cover "dequeue skips a hole" true;
          qstate[d].holes := qstate[d].holes - 1;
          advanced[d] := true;
        end;
      end;

      if advanced[d] then
        qstate[d].head := (old[d].head + 1) % RING;
        qstate[d].count := old[d].count - 1;
        qstate[d].head_cell := 0;
        if old[d].count >= 3 then
          qstate[d].first := qstate[d].second;
        end;
        if old[d].count >= 4 then
          refill := true;
          refill_queue := d;
          refill_slot := (old[d].head + 2) % RING;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Eviction commit, after the dequeue and ahead of the enqueue
    -- ------------------------------------------------------------------------
    if evict.state = EV_COMMIT then
      q := evict.queue;
      h := qstate[q].head;
      merge := evict.had_externals & evict.follows;
      fresh := evict.block_slot = 0;
      allowed := evict.ok & (merge | fresh);
      shift_near := merge & evict.block_holes = 0 & (evict.victim_offset = 2 | evict.victim_offset = 3);
      shift := shift_near & !advanced[q];
      merge_behind := merge & evict.victim_offset >= evict.block_holes + 4;
      fresh_behind := !merge & evict.block_holes != 0 & evict.victim_offset >= evict.block_holes + 3;
      in_place := !merge & evict.block_holes = 0 & evict.victim_offset >= 2;
      tail_down := evict.victim_last & (merge_behind | fresh_behind);

      if merge then
        written := evict.prior;
        written.segments := evict.prior.segments + 1;
      else
        undefine written;
        written.kind := EXTERNAL;
        written.block := evict.block;
        written.segments := 1;
      end;

      if allowed & (shift | merge_behind | fresh_behind | in_place) then
        if shift then
          -- The entries in front of the block move up one place and the
          -- ring loses the victim's place.
          cover "shift commit" true;
          cover "shift in the cycle a refill lands" arriving.valid & arriving.purpose = REFILL & arriving.queue = q;
          map[q][(h + 1) % RING] := old[q].first;
          if evict.victim != (h + 2) % RING then
            map[q][(h + 2) % RING] := old[q].second;
          end;
          map[q][evict.victim] := written;
          if evict.victim = (h + 2) % RING then qstate[q].second := written; end;
          qstate[q].head := (h + 1) % RING;
          qstate[q].count := qstate[q].count - 1;
          qstate[q].ext_last := evict.victim;
          qstate[q].holes := 0;
        elsif merge_behind | fresh_behind then
          if merge then
            place := evict.block_place;
          else
            place := (evict.block_place + 1) % RING;
          end;
          map[q][place] := written;
          if tail_down then
            cover "tail-down commit of a merge" merge;
            cover "tail-down commit of a new block" !merge;
            cover "tail-down commit beside a closing tail" closing & e = q;
            after := (place + 1) % RING;
            if e = q & closing then
              undefine entry;
              entry.kind := ONCHIP;
              entry.segment := old[q].tail_segment;
              map[q][after] := entry;
            end;
            qstate[q].count := PlaceOf(qstate[q], place) + 2;
            qstate[q].ext_last := place;
            qstate[q].holes := 0;
          else
            cover "merge behind leaves a hole" merge;
            cover "new block written into a hole" !merge;
            undefine entry;
            entry.kind := HOLE;
            map[q][evict.victim] := entry;
            qstate[q].ext_last := evict.victim;
            qstate[q].holes := evict.block_holes + (merge ? 1 : 0);
          end;
        else
          cover "new block lands one place behind the advanced head"
            PlaceOf(qstate[q], evict.victim) = 1;
          map[q][evict.victim] := written;
          if PlaceOf(qstate[q], evict.victim) = 1 then
            qstate[q].second := written;
          end;
          qstate[q].ext_last := evict.victim;
          qstate[q].holes := 0;
        end;
        if !merge then qstate[q].externals := qstate[q].externals + 1; end;

        -- segment out, block in, open block of the engine
        block_data[evict.block][evict.block_slot] := evict.copy;
        FreeSegment(evict.segment);
        if fresh then
          open[q].valid := true;
          open[q].block := evict.block;
          open[q].count := 1;
        else
          open[q].count := open[q].count + 1;
        end;
        if open[q].count = SLOTS then
          undefine open[q];
          open[q].valid := false;
        end;
        evict.state := EV_IDLE;
      elsif allowed & shift_near then
        cover "shift waits for a cycle without a head advance" true;
      else
        cover "abandon on a good write" evict.ok;
        assert !allowed | evict.head_moved "eligible victim abandoned with the head standing";
        if fresh then FreeBlock(evict.block); end;
        evict.state := EV_IDLE;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Enqueue: a new segment closes the tail into the map
    -- ------------------------------------------------------------------------
    if e != NONE then
      if into_cell1 then
        qstate[e].tail_cells := 2;
      else
        if closing then
          undefine entry;
          entry.kind := ONCHIP;
          entry.segment := old[e].tail_segment;
          map[e][(old[e].head + old[e].count - 1) % RING] := entry;
          if old[e].count = (advanced[e] ? 2 : 1) then
            qstate[e].first := entry;
          elsif old[e].count = (advanced[e] ? 3 : 2) then
            qstate[e].second := entry;
          end;
        end;
        if qstate[e].count = 0 then qstate[e].head_cell := 0; end;
        qstate[e].count := qstate[e].count + 1;
        qstate[e].tail_segment := target;
        qstate[e].tail_cells := 1;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Eviction engine: order, map reads and write response
    -- ------------------------------------------------------------------------
    switch evict.state
    case EV_IDLE:
      if o != NONE then
        ordered := true;
        evict.state := EV_VICTIM;
        evict.queue := o;
        evict.victim := SlotOf(old[o], VictimPlace(old[o]));
        evict.victim_offset := VictimPlace(old[o]) - (advanced[o] ? 1 : 0);
        evict.head_moved := advanced[o];
        evict.block_place := (evict.victim + RING - old[o].holes - 1) % RING;
        evict.block_holes := old[o].holes;
        evict.read_sent := false;

        -- the engine appends to the open block or hands a free one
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
        -- a prior place that the head has passed reads as undefined
        evict.follows := false;
        if !isundefined(evict.prior.kind) then
          evict.follows := evict.prior.kind = EXTERNAL & evict.prior.block = evict.block &
                           evict.prior.segments = evict.block_slot;
        end;
        evict.state := EV_COMMIT;
      end;

    else
    end;

    -- registered views of the queue under eviction
    if evict.state != EV_IDLE then
      q := evict.queue;
      if advanced[q] & evict.victim_offset != 0 & !ordered then
        evict.victim_offset := evict.victim_offset - 1;
      end;
      if advanced[q] then evict.head_moved := true; end;
      evict.victim_last := (evict.victim + 2) % RING = (old[q].head + old[q].count) % RING & !(closing & e = q);
      evict.had_externals := old[q].externals > 0;
    end;

    if evict.state = EV_IDLE then
      undefine evict;
      evict.state := EV_IDLE;
    end;

    -- ------------------------------------------------------------------------
    -- Map read port: head refill first, then the eviction source
    -- ------------------------------------------------------------------------
    if refill then
      read.valid := true;
      read.purpose := REFILL;
      read.queue := refill_queue;
      read.slot := refill_slot;
    elsif !busy & (evict.state = EV_VICTIM | evict.state = EV_PRIOR) & !evict.read_sent then
      read.valid := true;
      read.queue := evict.queue;
      if evict.state = EV_VICTIM then
        read.purpose := VICTIM;
        read.slot := evict.victim;
      else
        read.purpose := PRIOR;
        read.slot := evict.block_place;
      end;
      evict.read_sent := true;
    end;

    -- posted commit writes are seen by a read in the same cycle
    if read.valid then
      read.data := map[read.queue][read.slot];
    end;

    -- ------------------------------------------------------------------------
    -- Idle fields
    -- ------------------------------------------------------------------------
    for k : QueueId do
      for i : Slot do used[i] := false; end;
      for j : 0..RING-1 do
        if j + 1 < qstate[k].count then
          used[SlotOf(qstate[k], j)] := true;
        end;
      end;
      for i : Slot do
        if !used[i] then undefine map[k][i]; end;
      end;
      if qstate[k].count < 2 then undefine qstate[k].first; end;
      if qstate[k].count < 3 then undefine qstate[k].second; end;
      if qstate[k].count = 0 then
        undefine qstate[k].head_cell;
        undefine qstate[k].tail_segment;
        undefine qstate[k].tail_cells;
      end;
      if qstate[k].externals = 0 then undefine qstate[k].ext_last; end;
      TurnToHead(k);
    end;
    if read.valid then
      if read.purpose = REFILL & qstate[read.queue].count < 3 then
        undefine read;
        read.valid := false;
      end;
    end;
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
    qstate[q].externals := 0;
    qstate[q].holes := 0;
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

-- Every segment and block is free, in exactly one ring place, or a new block
-- held by the eviction in flight
function OwnedOnce() : boolean;
var segment_owners : array [SegmentId] of 0..QUEUES*RING;
var block_owners : array [BlockId] of 0..QUEUES*RING+1;
var d : Descriptor;
begin
  for s : SegmentId do segment_owners[s] := 0; end;
  for b : BlockId do block_owners[b] := 0; end;
  for q : QueueId do
    for i : 0..RING-1 do
      if i + 1 < qstate[q].count then
        d := RingDescriptor(q, i);
        switch d.kind
        case ONCHIP:
          segment_owners[d.segment] := segment_owners[d.segment] + 1;
        case EXTERNAL:
          block_owners[d.block] := block_owners[d.block] + 1;
        else
        end;
      elsif i + 1 = qstate[q].count then
        segment_owners[qstate[q].tail_segment] := segment_owners[qstate[q].tail_segment] + 1;
      end;
    end;
  end;
  if evict.state != EV_IDLE then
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

-- The map at offset 1 may lag the second register only after a shift, and
-- only until the head passes it.
function MapBehind(q : QueueId) : boolean;
begin
  if qstate[q].count >= 3 & !RefillPending(q) then
    return map[q][SlotOf(qstate[q], 1)] != qstate[q].second;
  end;
  return false;
end;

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
      if i + 1 = qstate[q].count then
        for k : CellIndex do
          if k >= first & k < qstate[q].tail_cells then
            if segment_data[qstate[q].tail_segment][k].queue != q then return false; end;
            if segment_data[qstate[q].tail_segment][k].sequence != expect then return false; end;
            expect := expect + 1;
          end;
        end;
      else
        d := RingDescriptor(q, i);
        switch d.kind
        case ONCHIP:
          for k : CellIndex do
            if k >= first then
              if segment_data[d.segment][k].queue != q then return false; end;
              if segment_data[d.segment][k].sequence != expect then return false; end;
              expect := expect + 1;
            end;
          end;
        case EXTERNAL:
          for p : Position do
            if p >= first & p < 2 * d.segments then
              if block_data[d.block][p / 2][p % 2].queue != q then return false; end;
              if block_data[d.block][p / 2][p % 2].sequence != expect then return false; end;
              expect := expect + 1;
            end;
          end;
        case HOLE:
          if first != 0 then return false; end;
        end;
      end;
    end;
  end;
  return expect = enq_next[q];
end;

invariant "every queue holds its cells in order"
  forall q : QueueId do InOrder(q) end;

-- From the head: on-chip segments, the blocks, the holes behind the newest
-- block, on-chip segments and the tail. Once the head has passed every block,
-- only holes may lead. The counts and the last external place must agree.
function RingShape(q : QueueId) : boolean;
var phase : 0..4;
var externals : SlotCount;
var holes : SlotCount;
var last : 0..RING;
var d : Descriptor;
begin
  phase := 0;
  externals := 0;
  holes := 0;
  last := RING;
  for i : 0..RING-1 do
    if i + 1 < qstate[q].count then
      d := RingDescriptor(q, i);
      switch d.kind
      case ONCHIP:
        if phase = 0 | phase = 1 then
          phase := 1;
        else
          phase := 4;
        end;
      case EXTERNAL:
        if phase >= 3 then return false; end;
        phase := 2;
        externals := externals + 1;
        last := i;
      case HOLE:
        if phase = 1 | phase = 4 then return false; end;
        phase := 3;
        holes := holes + 1;
        if externals > 0 then last := i; end;
      end;
    end;
  end;
  if externals != qstate[q].externals | holes != qstate[q].holes then return false; end;
  if externals > 0 then
    if PlaceOf(qstate[q], qstate[q].ext_last) != last then return false; end;
  end;
  return true;
end;

invariant "blocks and holes keep their order in the ring"
  forall q : QueueId do RingShape(q) end;

cover "map word at offset 1 behind the second register"
  exists q : QueueId do MapBehind(q) end;

liveness "queue drains"
  forall q : QueueId do qstate[q].count = 0 end & evict.state = EV_IDLE;
