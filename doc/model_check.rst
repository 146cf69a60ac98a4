=====================================================
medora-pbm Queue Protocol Model Check
=====================================================

1. Design
=========

The queue protocol of medora-pbm is checked with two Murphi models before its
RTL is written. The message model ``model/murphi/queue_messages.m`` follows
one queue's packets through enqueue, dequeue, eviction, restore, tail drop and
the rail going off, with every message between the slice, the eviction engine
and the memory controller as a state of its own. The pipeline model
``model/murphi/qstate_pipeline.m`` follows the queue-state update and the map
of two queues cycle by cycle, with the map's single read and write port and
its one-cycle read. Both run under rumur with ``make model``, outside CI.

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
queue's open block with its append point, one write in flight and one
restore with a 64-beat partition scaled to one segment. The memory controller
answers each write with OKAY or SLVERR and each read with the block data. The
rail can go off once per run of five packets and come back. A scoreboard
follows every packet from admission to its last cell out.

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
LOW_WATER              2              16
Ring mark              2              8
Admission              1 and 1        8 and 8
Packets per run        5              unbounded
=====================  =============  ==========================

2.2 Pipeline Model
------------------

One rule is one clock cycle. Its inputs are an enqueue cell for either queue,
a dequeue cell for either queue, an eviction order and a write response. The
state is the set of tables below.

====================  ==========================================================
Table                 Contents
====================  ==========================================================
Queue state           head, count, head cell, head and next descriptor copies,
                      open tail segment, hole, last external place
Location map          one descriptor per word, one read and one write a cycle,
                      read data one cycle after the address
Map read register     purpose (prefetch, victim select, compaction) and data
Eviction register     state, victim place and segment, block and slot, copy,
                      response, spoiled mark, descriptor being moved
Segments and blocks   free marks, cell data, restore-issued marks, open blocks
====================  ==========================================================

The model has 2 queues, a ring of 4, 4 segments, 2 blocks of 2 slots and up to
16 cells per queue. A ring of 4 is the smallest in which a merge leaves a
descriptor behind the hole to move.

Each cell carries its queue and its place in that queue's order. After each
cycle the model renumbers cells so that the next one out is 0, turns each
ring so that its head is at place 0, renames segments and blocks in ring
order and puts the fuller queue first. These steps change no behaviour.
Without the renaming and the queue order, the search passed 1.6 million
states without finishing in 10 minutes.

3. Checked Properties
=====================

The properties of each model are listed below.

====================================  ==========  ============================================
Property                              Model       Form
====================================  ==========  ============================================
Segment owned by one place            both        invariant (free list, one ring)
Block owned by one place              both        invariant (free list, one ring, the eviction
                                                  in flight)
Packets leave whole and in order      message     scoreboard on every cell out, cut or
                                                  discarded
Cells leave in order per queue        pipeline    check on every dequeued cell
Ring holds its cells in order         pipeline    invariant over map, blocks and head cell
External descriptors form one run     both        invariant
Queue-state copies match the map      pipeline    invariant (head, next, prefetch in flight)
No unexpected message                 message     assertion in each receiver
Head descriptor ready on advance      pipeline    assertion
No deadlock                           both        rumur stuttering check
Queues can drain                      both        liveness (queue empty, engine idle)
====================================  ==========  ============================================

4. Results
==========

Both models pass. The figures below are from ``make model`` on 2 threads.

=====================  ==========  ==============  ==========  ============
Model                  States      Rules fired     Time        State size
=====================  ==========  ==============  ==========  ============
``queue_messages``     469,118     1,718,411       16 s        419 bits
``qstate_pipeline``    89,953      973,249         56 s        376 bits
=====================  ==========  ==============  ==========  ============

The liveness proof after the search takes about half of the pipeline model's
time. The whole ``make model`` target, with the compiles and the wrong rules
of section 6, takes about 7 minutes.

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

5.2 Pipeline Rules
------------------

The pipeline model is built on the structure below.

* The queue state holds copies of the head and next descriptors and the open
  tail segment. The open tail is written to the map once, when its segment
  closes.
* The head prefetch, a map read of the new next descriptor on every head
  advance, has the read port first. The next descriptor is then always loaded
  before the head advances again, so the dequeue never waits.
* An enqueue close has the write port first. A commit waits for a cycle with
  no close and is decided in that cycle.
* A merge leaves a hole at the victim's ring place. Ring places are counted
  past the hole, so the dequeue and enqueue never see it. The compaction moves
  one descriptor per read and write behind the hole, yielding both ports. The
  eviction stays in flight until the hole is gone.
* When the dequeue reads the only cell of an open tail in the cycle the
  enqueue closes it, the segment stays and its second cell is next.

The pipeline model showed that the rules below are needed.

====  ==========================================================  ==============================
Rule  Statement                                                   Case
====  ==========================================================  ==============================
P1    The commit's two-place test uses the head after that        head_check_on_registered_head
      cycle's dequeue advance.
P2    The eviction is marked spoiled once the head reaches the    victim_reused_after_wrap
      victim's place or its segment is freed, and a spoiled
      eviction is abandoned. After the ring wraps, the place
      count alone passes again.
P3    A merge write also updates the queue state's copy of the    merge_into_next_descriptor
      merged descriptor in the same cycle.
P4    A map read in the same cycle as a write to the same word    merge_beside_prefetch
      returns the written data.
P5    The hole closes only when no closed descriptor follows it,  tail_closes_behind_hole
      judged on the queue state after that cycle's enqueue, or
      when the head passes it.
====  ==========================================================  ==============================

The specification, section 4.8, states which of the rules M1 to M6 and P1 to
P5 the RTL carries. Both models confirm the commit rules of the
specification (section 4.4, Commit and Abandon). A commit needs an OKAY response, no restore issued for
its block and a victim two places behind the head (case
``commit_without_head_check``), and one eviction at a time per slice keeps
evictions of a queue from overlapping.

6. Wrong Rules
==============

Each model was run with wrong rules in place of the right ones. Every run
failed as listed, and ``make model`` repeats them.

========================================  ==========  ==========================================
Wrong rule                                Model       Failure
========================================  ==========  ==========================================
Commit on the place test alone            message     packet count below zero
Commit one place behind the head          message     commit into a closed block
Evict behind dropped blocks               message     block owned twice
Eviction data before the commit answer    message     eviction data while a write is in flight
Restore request before the commit answer  message     commit into a closed block
Read without reserved space               message     cell out of order
Order taken while isolated                message     liveness "queue drains" violated
Commit without the head check             pipeline    queue-state copy differs from the map
Head check on the registered head         pipeline    queue-state copy differs from the map
Commit on the place test alone            pipeline    segment owned twice
Merge without the copy update             pipeline    queue-state copy differs from the map
Hole closed on the registered state       pipeline    ring place maps to an empty map word
========================================  ==========  ==========================================

The read bypass of rule P4 was found while the model was built and has no
run of its own.

7. Limits
=========

The message model leaves out the following.

* Other queues and slices. Selector order between them is not modelled, so
  the four-block reserve of the free list is not exercised.
* Beats, banks and SEC-DED. A cell is the unit of data.
* Block headers and the ordering of a header write against its read.
* Cycle timing, the 16 cycles of ``m_axi_aresetn`` and more than one rail
  cycle per run of five packets.
* More than one outstanding dequeue request.

The pipeline model leaves out the following.

* Packets, admission, tail drop and the rail. The environment never enqueues
  into a full ring or with no free segment.
* Two descriptors per map word. Each descriptor is a word of its own, written
  with no mask.
* The restore path. Cells of an external head are dequeued straight from the
  block.
* The eviction copy time. The write response may come in any cycle after the
  victim has been read.
* Bounds on how long a commit or a compaction waits for a port. A queue
  closes a segment or advances its head at most every second cell, so with
  16 queues per map macro enqueue closes and head prefetches hold a port at
  most 16 cycles in a row. This bound is argued, not checked.

8. Running
==========

``make model`` needs the Debian package rumur and a C compiler and stops with
a message when either is missing. It writes the generated C, the binaries and
the logs under ``build/model/``. The C is compiled with ``-O2 -mcx16``. A model
that runs longer than 300 s fails. A model passes only when its log says
``No error found`` and gives a state count. A wrong rule counts as caught only
when its model fails with the expected message within the time limit.
