=====================================================
medora-pbm Queue Protocol Model Check
=====================================================

1. Design
=========

The queue protocol of medora-pbm is checked with two Murphi models before its
RTL is written. The message model ``model/murphi/queue_messages.m`` follows
one queue's packets through enqueue, dequeue, eviction, restore, tail drop,
the rail going off and the failed header write and read, with every message
between the slice, the eviction engine and the memory controller as a state of
its own. The pipeline model ``model/murphi/qstate_pipeline.m`` follows the
queue-state update, the eviction source and the map of one queue cycle by
cycle, with the map's read port, its one-cycle read and the commit forms of
the specification, section 4.4. Both run under rumur with ``make model``,
outside CI.

A model fails on any assertion, invariant, liveness property, deadlock, read
of an undefined field or cover point that is never reached. The cover points
show that each collision the model was built for actually occurs.

2. Models
=========

2.1 Message Model
-----------------

The slice holds the queue's ring as a list from the head, the segment free
list, the open tail segment and the packet count. Its dequeue sends on-chip
cells, asks the engine for a restore when the head descriptor is external and
passes dropped external descriptors. Its eviction source answers selector
orders and commit reports. The engine keeps the free list of blocks, the
queue's open block with its append point, one write in flight and one restore
with a 64-beat partition scaled to one segment. It writes a block's header
when the block closes, full at a commit answer or by its first restore
request, and keeps a failed mark per block. A restore of a new block tests the
mark and reads the header in one step. The memory controller answers each data
and header write with OKAY or SLVERR, each header read with OKAY or SLVERR and
each data read with the block data. The rail can go off once per run of five
packets and come back. A scoreboard follows every packet from admission to its
last cell out, and a failed header write or header read marks the packets with
a cell in the block as lost.

The model is scaled as shown below.

=====================  =============  ==========================
Figure                 Model          Design
=====================  =============  ==========================
Queues                 1              24
Ring places            4              16
On-chip segments       4              128
Cells per segment      2              2
Packet length          1 or 2 cells   1 to 16 cells
Blocks                 2              2048
Slots per block        2              60
Restore partition      1 segment      7 segments (56-beat ring)
Header beats           1 per block    8 per block
LOW_WATER              2              16
Ring mark              2              8
Admission              1 and 1        8 and 8
Packets per run        5              unbounded
=====================  =============  ==========================

2.2 Pipeline Model
------------------

One rule is one clock cycle. Its inputs are an enqueue cell, a dequeue step,
an eviction order, a write response and a read of the map by another
queue's refill, which takes the read port in a cycle with no head event on
the modelled queue. The state is the set of tables below.

====================  ==========================================================
Table                 Contents
====================  ==========================================================
Queue state           head, count, head cell, first and second descriptor
                      registers, tail segment register with its cell count,
                      external count, last external place, hole count
Location map          one descriptor per word, read data one cycle after the
                      address, commit writes seen by a read in the same cycle
Map read register     purpose (refill, victim, prior block) and data
Eviction register     state, victim place and offset, block place and holes,
                      victim-last and prior-externals registers, copy, prior
                      descriptor, response and block compare
Segments and blocks   free marks, cell data, restore-issued marks, open block
====================  ==========================================================

The model follows ``pbm_qstate`` and ``pbm_evict_src``. The tail is a
register, written to the map when a new segment closes it. Offsets 0 and 1
are held in the first and second registers, and after a head advance the
second is refilled from the map one cycle later. The dequeue skips a hole in
one step. A commit is judged on the registered victim offset, block holes,
victim-last register and prior-externals register, with the advance of its
own cycle, and takes one of the five forms of the specification, section
4.4: a new block in place, a shift, a merge behind the newest block, a new
block in the first hole and a tail-down commit. An order is taken only for a
queue with an eligible segment (specification, section 4.3), at h + 4 or more
places behind the head when the queue has h holes.

The model has 1 queue, a ring of 8, 5 segments, 3 blocks of 2 slots and up
to 16 cells. A tail-down commit of a new block needs a hole behind two full
blocks three places behind the head, which a ring of 8 and 3 blocks just
hold. A second queue on a ring of 8 was not tried. Its port use is
covered by the refill input, and no rule of the model reads another queue's
state.

Each cell carries its queue and its place in that queue's order. After each
cycle the model renumbers cells so that the next one out is 0, turns the
ring so that its head is at place 0 and renames segments and blocks in ring
order. These steps change no behaviour.

3. Checked Properties
=====================

The properties of each model are listed below. The pipeline model walks the
ring through the first and second registers (or the refill in flight) at
offsets 0 and 1 and through the map behind them, because the RTL reads
those offsets only from the registers.

====================================  ==========  ============================================
Property                              Model       Form
====================================  ==========  ============================================
Segment owned by one place            both        invariant (free list, one ring place)
Block owned by one place              both        invariant (free list, one ring place, the
                                                  eviction in flight)
Failed mark only on a block in use    message     invariant
Packets leave whole and in order      message     scoreboard on every cell out, cut or
                                                  discarded
Cells leave in order per queue        pipeline    check on every dequeued cell
Eligible victim never abandoned       pipeline    assertion on each abandon of an OKAY
while the head stands                             write that a commit form could take, when
                                                  the head has not advanced since the order
Ring holds its cells in order         pipeline    invariant over registers, map, blocks and
                                                  head cell
External descriptors form one run     both        invariant (pipeline: on-chip, blocks,
                                                  holes, on-chip, tail, with the counts and
                                                  the last external place)
No unexpected message                 message     assertion in each receiver
No deadlock                           both        rumur stuttering check
Queues can drain                      both        liveness (queue empty, engine idle)
====================================  ==========  ============================================

4. Results
==========

Both models pass. The figures below are from ``make model`` on 2 threads.

=====================  ==========  ==============  ==========  ============
Model                  States      Rules fired     Time        State size
=====================  ==========  ==============  ==========  ============
``queue_messages``     617,868     2,298,523       31 s        436 bits
``qstate_pipeline``    30,768      277,202         14 s        361 bits
=====================  ==========  ==============  ==========  ============

A failed header read reaches only states that a failed header write already
reaches through the mark test, so it adds rules fired but no state.

The message model was also run once with 6 packets per run, the smallest
count at which the rest of a packet dropped at a failed block lies in a
later block and is restored with the discard flag. It passed with 4,779,021
states in 299 s on 2 threads on a loaded machine, too close to the time limit
for the wrong rules, which run on one thread, so ``make model`` keeps 5.

5. Findings and Rules
=====================

5.1 Message Rules
-----------------

The message model showed that the rules below are needed. Each one has a
counterexample of the same name in ``tests/cases/model_counterexamples.txt``.

====  ==========================================================  ==============================
Rule  Statement                                                   Case
====  ==========================================================  ==============================
M1    The slice takes an eviction order only while the region is  order_taken_while_isolated
      powered and not isolated in the cycle it takes it, and
      abandons its eviction in flight when isolation rises.
M2    The engine takes a slice's commit answer before that        data_before_answer,
      slice's next eviction data and before its next restore      restore_before_answer
      request.
M3    The victim is at least two ring places behind the head      commit_one_place_behind
      when it is chosen and when it commits, also when it
      follows the last external descriptor. A restore request
      for the head block can cross the write report, and the
      engine's restore test then misses it.
M4    The slice marks the segment under eviction. A tail drop     tail_drop_under_eviction
      that removes any of its cells, or a dequeue that frees it,
      makes the answer abandon even if the segment is found two
      places behind the head again.
M5    A queue whose ring holds external descriptors from before   evict_behind_dropped_blocks
      the rail went off is not evicted until its dequeue has
      passed them.
M6    Restore reads are issued only into reserved partition       read_without_space
      space.
M7    The failed mark of a block is tested only once every        mark_tested_before_header_answer
      header write has been answered.
M8    The mark test clears the mark, so a block freed by an       abort_keeps_mark
      abort enters the free list unmarked.
M9    A header read answered other than OKAY fails its block as   header_read_trusted
      a failed header write does, and no slot of the block is
      read.
====  ==========================================================  ==============================

The model also fixes the rules below, which no counterexample forced.

* A request is served only from complete packets, and a request with none is
  answered with no beat.
* A tail drop takes the last packet only when it is complete, lies wholly in
  on-chip segments and no packet of the queue is being enqueued. With a
  request outstanding or a packet being sent, the queue must hold at least two
  complete packets.
* After the rail goes off, the dequeue handles each dropped external
  descriptor when it reaches it. A packet in progress ends with one beat
  carrying eop and error, the packets ending in the block count in
  CNT_RAIL_DROP, and cells up to the next start of packet are discarded. A
  packet that starts on chip and continues into a dropped block is sent up to
  the block and ended the same way.
* An abandoned eviction that opened a block returns the block to the free
  list. One that appended rewinds the append point.
* A restore answered abort for a failed block, whether its header write or its
  header read failed, sends no beat. The egress closes a packet already begun
  with an error beat, the slice drops the block's packets as for a dropped
  block, and the rest of a packet that ends beyond the block is skipped on
  chip or restored with the discard flag and not sent. Blocks behind a failed
  block are restored as usual.

5.2 Pipeline Rules
------------------

The pipeline model is built on the structure below.

* The queue state holds the first and second descriptors and the tail
  segment in registers. The tail is written to the map once, when a new
  segment closes it.
* A head advance on a ring of four or more refills the second register
  from the map, and the refill has the read port first. A second advance in
  the next cycle takes the refill data as it lands.
* A commit's map writes are posted and are seen by a read in the same
  cycle, so a commit does not wait for an enqueue close.
* When the dequeue reads the only cell of the tail in the cycle the enqueue
  writes its second cell, the segment stays and its second cell is next.

The rules below were found with the earlier pipeline model, which
compacted the ring behind a hole, and the present model confirms them in
the form that the RTL carries.

====  ==========================================================  ==============================
Rule  Statement                                                   Case
====  ==========================================================  ==============================
P1    The commit's two-place test uses the head after that        head_check_on_registered_head
      cycle's dequeue advance. A shift waits for a cycle
      without an advance, and a new block in place may land one
      place behind the advanced head, where the copies take it.
P2    A victim that the head has reached is never committed,      victim_reused_after_wrap
      also after the ring wraps. The victim offset counts down
      on each advance and stops at zero.
P3    A merge write also updates the queue state's copy of the    merge_into_next_descriptor
      merged descriptor in the same cycle.
P4    A map read in the same cycle as a write to the same word    merge_beside_prefetch
      returns the written data.
P5    Holes lie together behind the newest block. No descriptor   tail_closes_behind_hole
      is moved across a hole, and holes leave the ring only
      when the head passes them or a tail-down commit gives
      them back.
P6    A tail-down commit is made only when the victim is the      tail_down_past_live_segment,
      segment right in front of the tail, judged on the cycle     victim_last_without_close_clear,
      before and cleared by a close in that cycle. A tail that    tail_down_without_closing_tail
      closes in the commit cycle is written at the place after
      the block, and the new tail follows it.
====  ==========================================================  ==============================

The present model also checks the rule below, which ties eligibility to the
commit forms.

====  ==========================================================  ================================
Rule  Statement                                                   Case
====  ==========================================================  ================================
P7    A queue with h holes has an eligible segment only h + 4 or  eligible_two_places_behind_holes
      more places behind the head, because the order cannot
      know whether the engine will append to the newest block
      or open one, and a merge needs its block three places
      behind the head. An eviction so ordered is abandoned on
      its place only after the head advances.
====  ==========================================================  ================================

The model also shows one behaviour that no rule forbids. A shift in the
cycle that a refill lands writes the stale second register to the map word
at the new offset 1, while the second register takes the refilled
descriptor. The word is not read while it lies at offset 1 or 0, since the
refill reads offset 2 and the eviction source reads at or behind the newest
block, which lies further back. The cover point ``map word at offset 1
behind the second register`` shows that the case occurs.

The specification, section 4.8, states which of the rules M1 to M9 and P1 to
P7 the RTL carries. Both models confirm the commit rules of the
specification (section 4.4, Commit and Abandon). A commit needs an OKAY
response, no restore issued for its block and a victim two places behind the
head (case ``commit_without_head_check``), and one eviction at a time per
slice keeps evictions of a queue from overlapping.

6. Wrong Rules
==============

Each model was run with wrong rules in place of the right ones. Every run
failed as listed, and ``make model`` repeats them.

==========================================  ==========  ==========================================
Wrong rule                                  Model       Failure
==========================================  ==========  ==========================================
Commit on the place test alone              message     packet count below zero
Commit one place behind the head            message     commit into a closed block
Evict behind dropped blocks                 message     block owned twice
Eviction data before the commit answer      message     eviction data while a write is in flight
Restore request before the commit answer    message     commit into a closed block
Read without reserved space                 message     cell out of order
Order taken while isolated                  message     liveness "queue drains" violated
Abort keeps the failed mark                 message     failed mark on a free block
Mark tested before the header answer        message     dropped packet sent whole
Failed header read trusted                  message     dropped packet sent whole
New block in place without the head check   pipeline    segment owned twice
Shift beside a head advance                 pipeline    segment owned twice
Shift without the copy update               pipeline    cells out of order
Victim offset not counted down              pipeline    segment owned twice
Tail down past a live segment               pipeline    segment owned twice
Tail down without the closing tail          pipeline    segment owned twice
Victim-last register without the close      pipeline    segment owned twice
Two places behind holes eligible            pipeline    eligible victim abandoned with the head
                                                        standing
==========================================  ==========  ==========================================

The read bypass of rule P4 was found while the earlier model was built and
has no run of its own.

7. Limits
=========

The message model leaves out the following.

* Other queues and slices. Selector order between them is not modelled, so
  the four-block reserve of the free list is not exercised, and the mark
  test never waits for header writes of other queues' blocks.
* Beats, banks and SEC-DED. A cell is the unit of data.
* Header beats filled before the block closes. With 2 slots a block has one
  header beat, written when the block closes, so a failure while the block
  still takes appends is not modelled. Header writes travel apart from data
  writes, and a write and its response are one step.
* The rest of a packet dropped at a failed block that lies in a later block,
  which needs 6 packets per run (section 4).
* The per-request drop of a stale block's packets. The slice drops all of
  them in one step.
* A header read that fails when a block is read again in mid-block. A new
  block context always starts at the block's first packet, and its header
  read is one step with the mark test, answered OKAY or SLVERR for all its
  beats.
* Cycle timing, the 16 cycles of ``m_axi_aresetn`` and more than one rail
  cycle per run of five packets.
* More than one outstanding dequeue request.

The pipeline model leaves out the following.

* Other queues, packets, admission, tail drop and the rail. The environment
  never enqueues into a full ring or with no free segment.
* Closed segments of one cell. Every closed segment holds two cells, so the
  end of a one-cell segment, which the victim offset does not count, is not
  checked.
* Two descriptors per map word. Each descriptor is a word of its own, written
  with no mask, so the partner writes of a close and a commit and the posted
  write buffer are not checked.
* The read engine's event register, which can run one event ahead of the
  head that a commit is tested against.
* The restore path. Cells of an external head are dequeued straight from the
  block.
* The eviction copy time. The write response may come in any cycle after the
  prior descriptor has been read.
* Bounds on how long a shift waits for a cycle without a head advance. A
  head advances at most every second cell, but a run of holes is skipped one
  per cycle. This bound is argued, not checked.

8. Running
==========

``make model`` needs the Debian package rumur and a C compiler and stops with
a message when either is missing. It writes the generated C, the binaries and
the logs under ``build/model/``. The C is compiled with ``-O2 -mcx16``. A model
that runs longer than 300 s fails. A model passes only when its log says
``No error found`` and gives a state count. A wrong rule counts as caught only
when its model fails with the expected message within the time limit.
