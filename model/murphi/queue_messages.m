-- ----------------------------------------------------------------------------
-- queue_messages.m  One queue's packets through eviction and restore
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- LOW_WATER, RING_MARK and ADMIT stand for 16, 8 and 8 at full size
const
  SEGMENTS  : 4;
  RING      : 4;
  BLOCKS    : 2;
  SLOTS     : 2;
  PACKETS   : 5;
  LOW_WATER : 2;
  RING_MARK : 2;
  ADMIT     : 1;

type
  SegmentId   : 0..SEGMENTS-1;
  BlockId     : 0..BLOCKS-1;
  PacketId    : 0..PACKETS-1;
  CellIndex   : 0..1;
  RingIndex   : 0..RING-1;
  RingCount   : 0..RING;
  RingSearch  : -1..RING-1;
  SlotIndex   : 0..SLOTS-1;
  SlotCount   : 0..SLOTS;
  EopCount    : 0..2*SLOTS;
  PacketCount : 0..PACKETS;

  Cell : record
    packet : PacketId;
    index  : CellIndex;
    eop    : boolean;
  end;

  Segment : record
    used : 0..2;
    cell : array [CellIndex] of Cell;
  end;

  DescKind : enum { ONCHIP, EXTERNAL };

  -- eops and last_end are the external descriptor's fields [13:7] and [5]
  Descriptor : record
    kind     : DescKind;
    segment  : SegmentId;
    block    : BlockId;
    segments : 1..SLOTS;
    eops     : EopCount;
    last_end : boolean;
  end;

  PacketState : enum { NOT_YET, QUEUED, SENT, DROPPED, RAIL_DROP, HEADER_DROP };
  WriteState  : enum { WRITE_IDLE, WRITE_BUSY, WRITE_REPORTED };
  Partition   : enum { PART_FREE, PART_RESERVED, PART_FULL };
  DoneKind    : enum { DONE_PACKET, DONE_BLOCK_END, DONE_ABORTED, DONE_FAILED };

  OrderMsg   : record valid : boolean; drop_ok : boolean; evict_ok : boolean; end;
  EvictMsg   : record valid : boolean; data : Segment; end;
  ReportMsg  : record valid : boolean; ok : boolean; block : BlockId; slot : SlotIndex; end;
  AnswerMsg  : record valid : boolean; commit : boolean; end;
  RestoreMsg : record valid : boolean; block : BlockId; segments : 1..SLOTS; position : EopCount; discard : boolean; end;
  DoneMsg    : record valid : boolean; kind : DoneKind; end;
  WriteMsg   : record valid : boolean; block : BlockId; slot : SlotIndex; data : Segment; end;
  BrespMsg   : record valid : boolean; ok : boolean; end;
  ReadMsg    : record valid : boolean; block : BlockId; slot : SlotIndex; end;
  RdataMsg   : record valid : boolean; data : Segment; end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- slice queue state and map
  ring         : array [RingIndex] of Descriptor;
  count        : RingCount;
  segment_free : array [SegmentId] of boolean;
  segment_data : array [SegmentId] of Segment;
  packets      : PacketCount;
  head_cell    : CellIndex;
  block_done   : EopCount;
  external_dead: boolean;
  head_failed  : boolean;

  -- slice dequeue
  request      : boolean;
  sending      : boolean;
  waiting      : boolean;
  discarding   : boolean;

  -- slice enqueue
  enq_busy     : boolean;
  enq_packet   : PacketId;
  enq_keep     : boolean;

  -- slice eviction source
  evict_busy   : boolean;
  evict_segment: SegmentId;
  evict_spoiled: boolean;
  evict_eops   : 0..2;
  evict_end    : boolean;

  -- top, always-on
  order        : OrderMsg;
  rail         : boolean;
  rail_used    : boolean;

  -- top, VDD_EVT region
  block_free   : array [BlockId] of boolean;
  block_data   : array [BlockId] of array [SlotIndex] of Segment;
  block_restore: array [BlockId] of boolean;
  header_due   : array [BlockId] of boolean;
  block_failed : array [BlockId] of boolean;
  open_valid   : boolean;
  open_block   : BlockId;
  open_count   : SlotCount;
  write_state  : WriteState;
  write_block  : BlockId;
  write_slot   : SlotIndex;
  write_new    : boolean;
  restore_busy : boolean;
  restore_serve: boolean;
  restore_tested : boolean;
  restore_discard: boolean;
  restore_block: BlockId;
  restore_segments : 1..SLOTS;
  restore_read : SlotCount;
  restore_slot : SlotIndex;
  restore_cell : CellIndex;
  restore_done : EopCount;
  partition    : Partition;
  partition_data    : Segment;

  -- messages between slice, top and memory controller
  evict_msg    : EvictMsg;
  report_msg   : ReportMsg;
  answer_msg   : AnswerMsg;
  restore_msg  : RestoreMsg;
  done_msg     : DoneMsg;
  aw_msg       : WriteMsg;
  b_msg        : BrespMsg;
  ar_msg       : ReadMsg;
  r_msg        : RdataMsg;

  -- scoreboard
  packet_state : array [PacketId] of PacketState;
  next_packet  : PacketCount;
  out_busy     : boolean;
  out_packet   : PacketId;
  out_index    : CellIndex;
  out_next     : PacketCount;

-- ============================================================================
-- Scoreboard
-- ============================================================================

-- packet whose rest the rail or a failed header took
function Lost(p : PacketId) : boolean;
begin
  return packet_state[p] = RAIL_DROP | packet_state[p] = HEADER_DROP;
end;

procedure OutputCell(c : Cell);
begin
  if out_busy then
    assert c.packet = out_packet & c.index = out_index + 1 "cell out of order";
  else
    assert c.index = 0 "packet sent without its start";
    assert c.packet >= out_next "packet sent out of order";
    for p : PacketId do
      if p >= out_next & p < c.packet then
        assert packet_state[p] = DROPPED | Lost(p) "queued packet skipped";
      end;
    end;
    assert packet_state[c.packet] = QUEUED | Lost(c.packet) "packet sent twice";
    out_next := c.packet + 1;
  end;
  if c.eop then
    assert packet_state[c.packet] = QUEUED "dropped packet sent whole";
    packet_state[c.packet] := SENT;
    out_busy := false;
    undefine out_packet;
    undefine out_index;
  else
    out_busy := true;
    out_packet := c.packet;
    out_index := c.index;
  end;
end;

-- Error beat that closes a packet cut by the rail going off or a failed block
procedure OutputCut();
begin
  assert out_busy "error end outside a packet";
  assert Lost(out_packet) "packet cut that was not lost";
  out_busy := false;
  undefine out_packet;
  undefine out_index;
end;

procedure DiscardCell(c : Cell);
begin
  assert Lost(c.packet) "cell of a live packet discarded";
end;

-- A failed block loses every packet with a cell in its committed slots.
procedure LoseBlockPackets(b : BlockId);
var c : Cell;
var held : SlotCount;
begin
  held := 0;
  for i : RingIndex do
    if i < count then
      if ring[i].kind = EXTERNAL then
        if ring[i].block = b then held := ring[i].segments; end;
      end;
    end;
  end;
  assert held > 0 "failed block outside the ring";
  for j : SlotIndex do
    if j < held then
      for k : CellIndex do
        if k < block_data[b][j].used then
          c := block_data[b][j].cell[k];
          if packet_state[c.packet] = QUEUED then packet_state[c.packet] := HEADER_DROP; end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Ring functions
-- ============================================================================

-- head block already freed by the engine
function HeadBlockGone() : boolean;
begin
  if head_failed then return true; end;
  if done_msg.valid then
    return done_msg.kind = DONE_BLOCK_END | done_msg.kind = DONE_FAILED;
  end;
  return false;
end;

function FreeSegments() : 0..SEGMENTS;
var n : 0..SEGMENTS;
begin
  n := 0;
  for s : SegmentId do
    if segment_free[s] then n := n + 1; end;
  end;
  return n;
end;

function LastExternal() : RingSearch;
var last : RingSearch;
begin
  last := -1;
  for i : RingIndex do
    if i < count then
      if ring[i].kind = EXTERNAL then last := i; end;
    end;
  end;
  return last;
end;

function FindSegment(s : SegmentId) : RingSearch;
var at : RingSearch;
begin
  at := -1;
  for i : RingIndex do
    if i < count then
      if ring[i].kind = ONCHIP then
        if ring[i].segment = s then at := i; end;
      end;
    end;
  end;
  return at;
end;

procedure RemoveAt(at : RingIndex);
begin
  for i : RingIndex do
    if i >= at & i < count - 1 then ring[i] := ring[i + 1]; end;
  end;
  count := count - 1;
  undefine ring[count];
  if count = 0 then undefine head_cell; end;
end;

procedure FreeSegment(s : SegmentId);
begin
  if evict_busy & s = evict_segment then evict_spoiled := true; end;
  segment_free[s] := true;
  undefine segment_data[s];
end;

procedure PopHead();
begin
  RemoveAt(0);
  undefine head_cell;
  undefine block_done;
  if count > 0 then
    if ring[0].kind = ONCHIP then
      head_cell := 0;
    else
      block_done := 0;
    end;
  end;
  if LastExternal() < 0 then external_dead := false; end;
end;

function EopsIn(d : Segment) : EopCount;
var n : EopCount;
begin
  n := 0;
  for k : CellIndex do
    if d.cell[k].eop then n := n + 1; end;
  end;
  return n;
end;

-- ============================================================================
-- Enqueue
-- ============================================================================

procedure WriteCell(c : Cell);
var s : SegmentId;
var found : boolean;
begin
  if count > 0 & ring[count - 1].kind = ONCHIP & segment_data[ring[count - 1].segment].used = 1 then
    s := ring[count - 1].segment;
    segment_data[s].cell[1] := c;
    segment_data[s].used := 2;
  else
    assert count < RING "ring overflow after admission";
    found := false;
    for t : SegmentId do
      if !found & segment_free[t] then
        s := t;
        found := true;
      end;
    end;
    assert found "no free segment after admission";
    segment_free[s] := false;
    segment_data[s].used := 1;
    segment_data[s].cell[0] := c;
    ring[count].kind := ONCHIP;
    ring[count].segment := s;
    if count = 0 then head_cell := 0; end;
    count := count + 1;
  end;
end;

ruleset length : 1..2 do
  rule "enqueue start of packet"
    !enq_busy & next_packet < PACKETS
  ==>
  var c : Cell;
  begin
    c.packet := next_packet;
    c.index := 0;
    c.eop := length = 1;
    next_packet := next_packet + 1;
    if FreeSegments() >= ADMIT & RING - count >= ADMIT then
      packet_state[c.packet] := QUEUED;
      WriteCell(c);
      if length = 1 then
        packets := packets + 1;
      else
        enq_busy := true;
        enq_packet := c.packet;
        enq_keep := true;
      end;
    else
      packet_state[c.packet] := DROPPED;
      if length = 2 then
        enq_busy := true;
        enq_packet := c.packet;
        enq_keep := false;
      end;
    end;
  end;
end;

rule "enqueue end of packet"
  enq_busy
==>
var c : Cell;
begin
  c.packet := enq_packet;
  c.index := 1;
  c.eop := true;
  if enq_keep then
    WriteCell(c);
    packets := packets + 1;
  end;
  enq_busy := false;
  undefine enq_packet;
  undefine enq_keep;
end;

-- ============================================================================
-- Dequeue
-- ============================================================================

rule "scheduler request"
  !request
==>
begin
  request := true;
end;

rule "dequeue request to an empty queue"
  request & !sending & !waiting & packets = 0
==>
begin
  request := false;
end;

rule "dequeue on-chip cell"
  count > 0 & ring[0].kind = ONCHIP & !waiting &
  (discarding | sending | (request & packets > 0))
==>
var s : SegmentId;
var c : Cell;
begin
  s := ring[0].segment;
  c := segment_data[s].cell[head_cell];
  if discarding then
    cover "cell discarded" true;
    DiscardCell(c);
    if c.eop then
      discarding := false;
      packets := packets - 1;
    end;
  else
    OutputCell(c);
    sending := !c.eop;
    if c.eop then
      request := false;
      packets := packets - 1;
    end;
  end;

  if head_cell = 0 & segment_data[s].used = 2 then
    head_cell := 1;
  else
    -- an open tail whose cells are all read is freed, so the queue empties
    if segment_data[s].used = 1 then assert count = 1 "open segment ahead of the tail"; end;
    FreeSegment(s);
    PopHead();
  end;
end;

-- The rest of a packet dropped at a failed block can lie in a later block
-- that did not fail. It is restored with the discard flag and not sent.
rule "dequeue external head"
  count > 0 & ring[0].kind = EXTERNAL & !external_dead & !head_failed & !waiting &
  (discarding | sending | (request & packets > 0)) & !restore_msg.valid
==>
begin
  restore_msg.valid := true;
  restore_msg.block := ring[0].block;
  restore_msg.segments := ring[0].segments;
  restore_msg.position := block_done;
  restore_msg.discard := discarding;
  cover "restore continues a packet begun on chip" sending;
  waiting := true;
end;

-- Blocks held when the rail went off, and a head block whose header write
-- failed, are dropped with their packets.
rule "dequeue dropped block"
  count > 0 & ring[0].kind = EXTERNAL & (external_dead | head_failed) & !waiting
==>
begin
  if sending then
    cover "slice cuts a packet at a dropped block" true;
    OutputCut();
    sending := false;
    request := false;
  end;
  packets := packets - (ring[0].eops - block_done);
  discarding := !ring[0].last_end;
  head_failed := false;
  PopHead();
end;

rule "slice restore done"
  done_msg.valid
==>
begin
  assert waiting "restore done without a request";
  switch done_msg.kind
  case DONE_PACKET:
    packets := packets - 1;
    block_done := block_done + 1;
    if discarding then
      discarding := false;
    else
      sending := false;
      request := false;
    end;
  case DONE_BLOCK_END:
    if ring[0].last_end then
      packets := packets - 1;
      if discarding then
        discarding := false;
      else
        sending := false;
        request := false;
      end;
    elsif !discarding then
      sending := true;
    end;
    PopHead();
  case DONE_ABORTED:
    if !discarding then
      sending := false;
      request := false;
    end;
  case DONE_FAILED:
    -- the egress closes a packet already begun
    if sending then
      cover "egress cuts a packet at a failed block" true;
      OutputCut();
    end;
    if !discarding then
      sending := false;
      request := false;
    end;
    head_failed := true;
  end;
  waiting := false;
  undefine done_msg;
  done_msg.valid := false;
end;

-- ============================================================================
-- Victim selection, eviction source and tail drop
-- ============================================================================

function EvictOk() : boolean;
begin
  if !rail then return false; end;
  if open_valid & open_count < SLOTS then return true; end;
  return exists b : BlockId do block_free[b] end;
end;

function Victim() : RingSearch;
var last : RingSearch;
var at : 0..RING;
begin
  last := LastExternal();
  if last >= 0 then
    at := last + 1;
  else
    at := 2;
  end;

  -- one place behind the head can never commit, so it is not taken
  if at < 2 | at >= count then return -1; end;
  if ring[at].kind != ONCHIP then return -1; end;
  if segment_data[ring[at].segment].used != 2 then return -1; end;
  return at;
end;

-- Tail drop takes the last packet only when it is complete, lies wholly on
-- chip and starts after the packet requested or being sent.
function Droppable() : boolean;
var c : Cell;
var at : RingIndex;
begin
  if enq_busy then return false; end;
  if request | sending | waiting | discarding then
    if packets < 2 then return false; end;
  else
    if packets < 1 then return false; end;
  end;
  at := count - 1;
  if ring[at].kind != ONCHIP then return false; end;
  c := segment_data[ring[at].segment].cell[segment_data[ring[at].segment].used - 1];
  if c.index = 0 then return true; end;
  if segment_data[ring[at].segment].used = 2 then return true; end;
  if at = 0 then return false; end;
  return ring[at - 1].kind = ONCHIP;
end;

procedure TailDrop();
var s : SegmentId;
var c : Cell;
var last : boolean;
begin
  last := false;
  while !last do
    s := ring[count - 1].segment;
    c := segment_data[s].cell[segment_data[s].used - 1];
    if evict_busy & s = evict_segment then evict_spoiled := true; end;
    undefine segment_data[s].cell[segment_data[s].used - 1];
    segment_data[s].used := segment_data[s].used - 1;
    if segment_data[s].used = 0 then
      FreeSegment(s);
      RemoveAt(count - 1);
    end;
    last := c.index = 0;
  end;
  assert packet_state[c.packet] = QUEUED "tail drop of a packet not queued";
  packet_state[c.packet] := DROPPED;
  packets := packets - 1;

  -- the head segment may now be an open tail that was read already
  if count = 1 & ring[0].kind = ONCHIP then
    if head_cell >= segment_data[ring[0].segment].used then
      FreeSegment(ring[0].segment);
      PopHead();
    end;
  end;
end;

rule "selector order"
  !order.valid & (FreeSegments() < LOW_WATER | count >= RING_MARK)
==>
begin
  order.valid := true;
  order.drop_ok := FreeSegments() < LOW_WATER;
  order.evict_ok := EvictOk();
end;

rule "slice order"
  order.valid
==>
var at : RingSearch;
begin
  at := Victim();

  -- The region may have gone off since the order was sent, and a block opened
  -- now would join the run of blocks that the rail dropped.
  if order.evict_ok & rail & !evict_busy & !external_dead & at >= 0 then
    assert !evict_msg.valid "eviction bus busy";
    evict_busy := true;
    evict_spoiled := false;
    evict_segment := ring[at].segment;
    evict_eops := EopsIn(segment_data[evict_segment]);
    evict_end := segment_data[evict_segment].cell[1].eop;
    evict_msg.valid := true;
    evict_msg.data := segment_data[evict_segment];
  elsif order.drop_ok & Droppable() then
    cover "tail drop beside an eviction in flight" evict_busy;
    TailDrop();
  end;
  undefine order;
  order.valid := false;
end;

-- Commit only on a good write whose segment is still two places behind the
-- head. A position alone is not enough, because a dropped segment can be
-- reused behind the head, so any drop or free of it spoils the eviction.
function CommitAllowed() : boolean;
var at : RingSearch;
begin
  if !report_msg.ok | evict_spoiled then return false; end;
  at := FindSegment(evict_segment);
  return at >= 2;
end;

rule "slice eviction report"
  report_msg.valid
==>
var at : RingSearch;
var last : RingSearch;
var commit : boolean;
begin
  assert evict_busy "eviction report with no eviction in flight";
  commit := CommitAllowed();
  if commit then
    at := FindSegment(evict_segment);
    if report_msg.slot = 0 then
      cover "commit into a new block" true;
      undefine ring[at];
      ring[at].kind := EXTERNAL;
      ring[at].block := report_msg.block;
      ring[at].segments := 1;
      ring[at].eops := evict_eops;
      ring[at].last_end := evict_end;
    else
      last := at - 1;
      assert ring[last].kind = EXTERNAL "merge with no external descriptor ahead";
      assert ring[last].block = report_msg.block "merge into another block";
      assert ring[last].segments = report_msg.slot "merge at the wrong slot";
      cover "commit merged into the last block" true;
      ring[last].segments := ring[last].segments + 1;
      ring[last].eops := ring[last].eops + evict_eops;
      ring[last].last_end := evict_end;
      RemoveAt(at);
    end;
    FreeSegment(evict_segment);
  end;
  cover "abandon on a good write" report_msg.ok & !commit;
  answer_msg.valid := true;
  answer_msg.commit := commit;
  evict_busy := false;
  undefine evict_segment;
  undefine evict_spoiled;
  undefine evict_eops;
  undefine evict_end;
  undefine report_msg;
  report_msg.valid := false;
end;

-- ============================================================================
-- Eviction engine (VDD_EVT)
-- ============================================================================

-- A commit answer is taken before the slice's later eviction data and restore
-- requests, so the append point is settled before either uses it.
rule "engine eviction data"
  rail & evict_msg.valid & !aw_msg.valid & !answer_msg.valid
==>
var found : boolean;
begin
  assert write_state = WRITE_IDLE "eviction data while a write is in flight";
  if open_valid & open_count < SLOTS then
    write_block := open_block;
    write_slot := open_count;
    write_new := false;
  else
    found := false;
    for b : BlockId do
      if !found & block_free[b] then
        write_block := b;
        found := true;
      end;
    end;
    assert found "eviction data with no block to take it";
    block_free[write_block] := false;
    write_slot := 0;
    write_new := true;
  end;
  aw_msg.valid := true;
  aw_msg.block := write_block;
  aw_msg.slot := write_slot;
  aw_msg.data := evict_msg.data;
  write_state := WRITE_BUSY;
  undefine evict_msg;
  evict_msg.valid := false;
end;

rule "engine write response"
  rail & b_msg.valid & !report_msg.valid
==>
begin
  assert write_state = WRITE_BUSY "write response with no write in flight";
  report_msg.valid := true;
  report_msg.ok := b_msg.ok & !block_restore[write_block];
  report_msg.block := write_block;
  report_msg.slot := write_slot;
  write_state := WRITE_REPORTED;
  undefine b_msg;
  b_msg.valid := false;
end;

rule "engine commit answer"
  rail & answer_msg.valid
==>
begin
  assert write_state = WRITE_REPORTED "commit answer with no report";
  if answer_msg.commit then
    assert write_new | (open_valid & open_block = write_block) "commit into a closed block";
    if write_new then
      open_valid := true;
      open_block := write_block;
      open_count := 1;
    else
      open_count := open_count + 1;
    end;
    if open_count = SLOTS then
      header_due[write_block] := true;
      open_valid := false;
      undefine open_block;
      undefine open_count;
    end;
  else
    undefine block_data[write_block][write_slot];
    if write_new then block_free[write_block] := true; end;
  end;
  write_state := WRITE_IDLE;
  undefine write_block;
  undefine write_slot;
  undefine write_new;
  undefine answer_msg;
  answer_msg.valid := false;
end;

-- ============================================================================
-- Restore engine (VDD_EVT)
-- ============================================================================

rule "engine restore request"
  rail & restore_msg.valid & !answer_msg.valid
==>
begin
  if !restore_busy then
    assert restore_msg.position = 0 "restore request in mid-block with no restore open";
    restore_busy := true;
    restore_tested := false;
    restore_block := restore_msg.block;
    restore_segments := restore_msg.segments;
    restore_read := 0;
    restore_slot := 0;
    restore_cell := 0;
    restore_done := 0;
    partition := PART_FREE;
    block_restore[restore_block] := true;
    if open_valid & open_block = restore_block then
      header_due[restore_block] := true;
      open_valid := false;
      undefine open_block;
      undefine open_count;
    end;
  else
    cover "restore continues a prefetched block" true;
    assert !restore_serve "restore request while one is served";
    assert restore_msg.block = restore_block & restore_msg.segments = restore_segments &
           restore_msg.position = restore_done "restore request does not follow the last";
  end;
  restore_serve := true;
  restore_discard := restore_msg.discard;
  undefine restore_msg;
  restore_msg.valid := false;
end;

procedure EndRestore();
begin
  restore_busy := false;
  restore_serve := false;
  restore_tested := false;
  restore_discard := false;
  undefine restore_block;
  undefine restore_segments;
  undefine restore_read;
  undefine restore_slot;
  undefine restore_cell;
  undefine restore_done;
  undefine partition;
end;

-- abort answer for a failed block, which is freed
procedure FailRestore();
begin
  done_msg.valid := true;
  done_msg.kind := DONE_FAILED;
  block_free[restore_block] := true;
  block_restore[restore_block] := false;
  undefine block_data[restore_block];
  EndRestore();
end;

-- The mark of a new block context is tested, and cleared, only once every
-- header write has been answered, because AXI4 does not order that write
-- against the header read. A marked block is answered abort and freed.
rule "engine header mark test"
  rail & restore_busy & !restore_tested & !done_msg.valid &
  !(exists b : BlockId do header_due[b] end)
==>
begin
  if block_failed[restore_block] then
    cover "restore of a failed block" true;
    block_failed[restore_block] := false;
    FailRestore();
  else
    restore_tested := true;
  end;
end;

-- The header read follows a mark test that finds no mark, and the two are
-- one step here, so the test's own rule stands for a read answered OKAY. A
-- read answered other than OKAY gives no entries to frame the block's
-- packets from. The block fails as a marked one does, and none of its slots
-- is read.
rule "memory header read fails"
  rail & restore_busy & !restore_tested & !done_msg.valid &
  !(exists b : BlockId do header_due[b] end) & !block_failed[restore_block]
==>
begin
  cover "header read fails" true;
  cover "header read fails under a packet begun before the block" out_busy;
  LoseBlockPackets(restore_block);
  FailRestore();
end;

-- AR is issued only into reserved partition space, so R never waits
rule "engine read address"
  rail & restore_busy & restore_tested & restore_read < restore_segments &
  partition = PART_FREE & !ar_msg.valid
==>
begin
  ar_msg.valid := true;
  ar_msg.block := restore_block;
  ar_msg.slot := restore_read;
  restore_read := restore_read + 1;
  partition := PART_RESERVED;
end;

rule "engine read data"
  rail & r_msg.valid
==>
begin
  assert restore_busy & partition = PART_RESERVED "read data with no reserved place";
  partition_data := r_msg.data;
  partition := PART_FULL;
  undefine r_msg;
  r_msg.valid := false;
end;

rule "engine restored cell to egress"
  rail & restore_busy & restore_serve & partition = PART_FULL & !done_msg.valid
==>
var c : Cell;
var block_end : boolean;
begin
  c := partition_data.cell[restore_cell];
  if restore_discard then
    DiscardCell(c);
  else
    OutputCell(c);
  end;
  block_end := restore_cell = 1 & restore_slot = restore_segments - 1;
  if restore_cell = 1 then
    partition := PART_FREE;
    undefine partition_data;
    if !block_end then restore_slot := restore_slot + 1; end;
    restore_cell := 0;
  else
    restore_cell := 1;
  end;

  if block_end then
    done_msg.valid := true;
    done_msg.kind := DONE_BLOCK_END;
    block_free[restore_block] := true;
    block_restore[restore_block] := false;
    undefine block_data[restore_block];
    EndRestore();
  elsif c.eop then
    done_msg.valid := true;
    done_msg.kind := DONE_PACKET;
    restore_done := restore_done + 1;
    restore_serve := false;
  end;
end;

-- ============================================================================
-- Memory controller
-- ============================================================================

ruleset okay : boolean do
  rule "memory write"
    rail & aw_msg.valid & !b_msg.valid
  ==>
  begin
    if okay then block_data[aw_msg.block][aw_msg.slot] := aw_msg.data; end;
    b_msg.valid := true;
    b_msg.ok := okay;
    undefine aw_msg;
    aw_msg.valid := false;
  end;
end;

-- A failed header write loses every packet with a cell in the block's
-- committed slots.
ruleset b : BlockId; okay : boolean do
  rule "memory header write"
    rail & header_due[b]
  ==>
  begin
    header_due[b] := false;
    if !okay then
      cover "header write fails while the block is restored" restore_busy & restore_block = b;
      block_failed[b] := true;
      LoseBlockPackets(b);
    end;
  end;
end;

rule "memory read"
  rail & ar_msg.valid & !r_msg.valid
==>
begin
  r_msg.valid := true;
  r_msg.data := block_data[ar_msg.block][ar_msg.slot];
  undefine ar_msg;
  ar_msg.valid := false;
end;

-- ============================================================================
-- Rail
-- ============================================================================

procedure ClearRegion();
begin
  undefine block_free;
  undefine block_data;
  undefine block_restore;
  for b : BlockId do
    header_due[b] := false;
    block_failed[b] := false;
  end;
  open_valid := false;
  undefine open_block;
  undefine open_count;
  write_state := WRITE_IDLE;
  undefine write_block;
  undefine write_slot;
  undefine write_new;
  EndRestore();
  undefine partition_data;
  undefine evict_msg;
  evict_msg.valid := false;
  undefine report_msg;
  report_msg.valid := false;
  undefine answer_msg;
  answer_msg.valid := false;
  undefine restore_msg;
  restore_msg.valid := false;
  undefine aw_msg;
  aw_msg.valid := false;
  undefine b_msg;
  b_msg.valid := false;
  undefine ar_msg;
  ar_msg.valid := false;
  undefine r_msg;
  r_msg.valid := false;
end;

rule "rail off"
  rail & !rail_used
==>
var c : Cell;
begin
  -- every queued packet with an unsent cell in a block is lost
  for i : RingIndex do
    if i < count then
      if ring[i].kind = EXTERNAL then
        for j : SlotIndex do
          if j < ring[i].segments & !(i = 0 & HeadBlockGone()) then
            for k : CellIndex do
              c := block_data[ring[i].block][j].cell[k];
              if packet_state[c.packet] = QUEUED &
                 !(out_busy & c.packet = out_packet & c.index <= out_index) then
                packet_state[c.packet] := RAIL_DROP;
              end;
            end;
          end;
        end;
        undefine ring[i].block;
        undefine ring[i].segments;
        external_dead := true;
      end;
    end;
  end;

  -- egress stage closes a restored packet and answers the slice
  if waiting & !done_msg.valid then
    cover "egress cuts a restored packet" out_busy;
    if out_busy then OutputCut(); end;
    done_msg.valid := true;
    done_msg.kind := DONE_ABORTED;
  end;

  -- the slice abandons its eviction in flight
  evict_busy := false;
  undefine evict_segment;
  undefine evict_spoiled;
  undefine evict_eops;
  undefine evict_end;

  ClearRegion();
  rail := false;
  rail_used := true;
end;

rule "rail on"
  !rail
==>
begin
  -- the region leaves reset with no record of inputs sent while it was off
  undefine evict_msg;
  evict_msg.valid := false;
  undefine answer_msg;
  answer_msg.valid := false;
  undefine restore_msg;
  restore_msg.valid := false;
  rail := true;
  for b : BlockId do
    block_free[b] := true;
    block_restore[b] := false;
  end;
end;

-- ============================================================================
-- Runs
-- ============================================================================

function Quiet() : boolean;
begin
  return count = 0 & !enq_busy & !request & !sending & !waiting & !discarding & !head_failed &
         !(exists b : BlockId do header_due[b] end) &
         !evict_busy & !order.valid & !restore_busy & write_state = WRITE_IDLE &
         !evict_msg.valid & !report_msg.valid & !answer_msg.valid &
         !restore_msg.valid & !done_msg.valid & !aw_msg.valid & !b_msg.valid &
         !ar_msg.valid & !r_msg.valid & !out_busy;
end;

rule "next run"
  Quiet() & next_packet = PACKETS
==>
begin
  assert packets = 0 "packet count left over";
  for p : PacketId do
    assert packet_state[p] != QUEUED "queued packet never sent";
    packet_state[p] := NOT_YET;
  end;
  next_packet := 0;
  out_next := 0;
  rail_used := false;
end;

startstate "reset"
begin
  for i : RingIndex do undefine ring[i]; end;
  count := 0;
  for s : SegmentId do segment_free[s] := true; undefine segment_data[s]; end;
  packets := 0;
  undefine head_cell;
  undefine block_done;
  external_dead := false;
  head_failed := false;
  request := false;
  sending := false;
  waiting := false;
  discarding := false;
  enq_busy := false;
  undefine enq_packet;
  undefine enq_keep;
  evict_busy := false;
  undefine evict_segment;
  undefine evict_spoiled;
  undefine evict_eops;
  undefine evict_end;
  order.valid := false;
  ClearRegion();
  rail := true;
  rail_used := false;
  for b : BlockId do
    block_free[b] := true;
    block_restore[b] := false;
  end;
  undefine done_msg;
  done_msg.valid := false;
  for p : PacketId do packet_state[p] := NOT_YET; end;
  next_packet := 0;
  out_busy := false;
  undefine out_packet;
  undefine out_index;
  out_next := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "segment owned by exactly one place"
  forall s : SegmentId do
    segment_free[s] =
      !(exists i : RingIndex do i < count & ring[i].kind = ONCHIP & ring[i].segment = s end)
  end &
  forall i : RingIndex do
    forall j : RingIndex do
      (i < j & j < count & ring[i].kind = ONCHIP & ring[j].kind = ONCHIP) ->
        ring[i].segment != ring[j].segment
    end
  end;

function BlockOwners(b : BlockId) : 0..3;
var n : 0..3;
begin
  n := 0;
  if block_free[b] then n := n + 1; end;
  if write_state != WRITE_IDLE & write_new & write_block = b &
     !(answer_msg.valid & answer_msg.commit) then
    n := n + 1;
  end;
  for i : RingIndex do
    if i < count & ring[i].kind = EXTERNAL & !external_dead then
      if ring[i].block = b & !(i = 0 & HeadBlockGone()) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "block owned by exactly one place"
  rail -> forall b : BlockId do BlockOwners(b) = 1 end;

invariant "external descriptors form one run"
  forall i : RingIndex do
    forall j : RingIndex do
      forall k : RingIndex do
        (i < j & j < k & k < count & ring[i].kind = EXTERNAL & ring[k].kind = EXTERNAL) ->
          ring[j].kind = EXTERNAL
      end
    end
  end;

invariant "failed mark only on a block in use"
  rail -> forall b : BlockId do block_failed[b] -> !block_free[b] end;

invariant "restore reads a block that is held"
  (rail & restore_busy) -> !block_free[restore_block];

liveness "queue drains"
  Quiet();
