=====================================================
medora-pbm Packet Buffer Manager Specification
=====================================================

1. Design
=========

medora-pbm is the packet buffer manager of one ingress pipeline of a
deep-buffer router. It stores packets in on-chip SRAM and, when on-chip cells
run short, moves whole segments of the longest low-priority queues to an
external memory controller and brings them back for dequeue. The router holds
sixteen of these blocks.

The block is built in ASAP7 at 850 MHz as two hardened levels. The slice
``pbm_slice`` is placed four times (``u_slice0`` to ``u_slice3``). The top
``medora_pbm`` contains the slices, the victim selector, the egress stage, the
configuration block and the eviction engine. The eviction engine with its
nine SRAMs and the AXI4 master is the instance ``u_evt``, which is the
switched power domain VDD_EVT. Everything else is on the always-on supply VDD.

The main figures of the design are listed below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Core clock                     850 MHz (1.176 ns)
Queues per slice               24 (parameter ``QUEUES``, 24 to 48 accepted)
Classes                        4 (class 0 is the lowest priority)
Beat                           256 bits on all data ports
Rate per slice                 one enqueue and one dequeue beat per cycle
Rate of the block              870 Gb/s each way
Eviction rate                  218 Gb/s on the AXI4 write channel
On-chip capacity per slice     128 segments of 256 B (32 KB)
External capacity              2048 blocks of 16 KB (32 MB)
SRAM macros                    97 (22 per slice, 9 at the top)
Slice size (estimate)          67,645 cells, ceiling 48,000 (section 9.5)
=============================  ==========================================

A slice accepts packets on its enqueue port and returns them on its egress
port against credited dequeue requests from a scheduler, for 24 queues (six
ports by four classes). Packets of one queue leave in the order they arrived.
The queue count was set to 24 from trial synthesis, as the accepted value
nearest the planned 24,000 cells per slice. It is set in the package
``pbm_pkg`` only, since the slices are hardened with the package's value, and
the top and the slice refuse at elaboration a ``QUEUES`` parameter that differs
from it.

2. Data Units and Memories
==========================

2.1 Units
---------

Storage is organized in the units below.

=========  ===========  =========================================================
Unit       Size         Use
=========  ===========  =========================================================
Beat       32 B         one transfer on a data port
Cell       4 beats      row r of the four banks (r = 0 to 255)
Segment    2 cells      rows 2g and 2g+1 (g = 0 to 127), allocated and evicted whole
Block      16 KB        8 header beats and 60 segment slots in external memory
=========  ===========  =========================================================

A packet is 1 to 64 beats long and starts in a new cell. Short packets
therefore cost storage but not rate. A segment can hold the end of one packet
and the start of the next.

2.2 Macros
----------

Each macro is reached through a wrapper module. The macros are these.

=================================  ====================  =========  =====  ==================
Use                                Kit macro             Per slice  Top    Wrapper
=================================  ====================  =========  =====  ==================
Bank data, four banks of four      fakeram_256x64        16                ``sram_256x64``
Bank check bits                    fakeram7_256x32       4                 ``sram_256x32``
Location map, 1R1W                 fakeregfile_128x64    2                 ``sram_128x64_1r1w``
Staging and restore buffers        fakeram_256x64                   8      ``sram_256x64``
Free list of external blocks       fakeram7_2048x39                 1      ``sram_2048x39``
=================================  ====================  =========  =====  ==================

The total is 4 x 22 + 9 = 97 macros. The map needs ceil(QUEUES/16) macros,
which is two at 24 queues and three at 48. The fakeregfile is the only 1R1W macro of the kit, and
its shipped simulation model does not match its ports. The project keeps its
own model in ``rtl/models/``. The fakeram and fakeregfile timing views are
typical only, and figures in this document that rest on an SRAM access time
or SRAM power are estimates.

3. Slice
========

3.1 Units
---------

The slice units are listed in data-flow order.

==================  ==============================================================
Unit                Function
==================  ==============================================================
``pbm_enq``         enqueue port, admission, cell open, SEC-DED encode
``pbm_bank_sched``  bank arbitration, write holding buffer with read bypass
``pbm_bank`` x4     four 256x64 data macros and one 256x32 check macro
``pbm_qstate``      per-queue head, tail, counts and class, one-cycle update
``pbm_map``         location map macros, ring reads and rewrites
``pbm_seg_free``    128-segment free bitmap with find-first
``pbm_deq``         request FIFO, credit return, head fetch, read issue
``pbm_egress``      SEC-DED correct, egress register
``pbm_evict_src``   eviction read through a four-beat window, correct, eviction bus, tail drop
``pbm_occupancy``   fullest victim per class and free-segment count for the selector
``pbm_slice_regs``  thresholds and counters on the core_clk register bus
==================  ==============================================================

3.2 Pipeline
------------

The dequeue path is the latency-critical one. Its stages, counted from the
request at the top's north pins, are shown below.

=====  ==========================================
Cycle  Stage
=====  ==========================================
1      top request register under the north edge
2      slice request register
3      queue-in-service register
4      head lookup and read request register
5      bank request register in the scheduler
6      SRAM read
7      SEC-DED correct
8      slice egress register
9      top egress register at the east edge
=====  ==========================================

The first beat therefore reaches the east pins 9 cycles after the request is
sampled at the north pins, 1 cycle inside the limit of 10. The figure holds
for an on-chip head with no earlier request of the slice waiting or being
sent. It rests on a one-cycle SRAM read taken from a typical-only view.

The read engine keeps the queue in service as a one-hot register (cycle 3),
chosen a cycle ahead from the request FIFO or straight from the request when
the FIFO is empty, and the queue state it selects is read straight from
registers. The read engine's request crosses the slice to the bank
scheduler, so it is registered once more there (cycle 5) before the bank
compares. A drop at a
stale block (section 7.2) takes one cycle more, because its compare is
registered before it acts.

The enqueue path registers the beat at the west pins, decides admission and
opens cells from the queue state, encodes each 64-bit lane and hands the
beat to the bank scheduler. The enqueue port does not stall.

3.3 Bank Scheme and Holding Buffer
----------------------------------

Beat k of a cell with start bank s lies in bank (s + k) mod 4 at the cell's
row. The next cell of the same queue starts in bank (s + n) mod 4, where n is
the beat count of the previous cell. A queue's beats therefore rotate through
the banks across cell and packet boundaries. In each bank, lane j of a beat
(data bits 64j+63 to 64j) is held in data macro j and its check byte in bits
8j+7 to 8j of the check macro.

The first cell of a packet may start one bank later than the rotation gives.
The later bank is chosen when the natural bank carries the higher load, where
the load of a bank is its count of held beats plus one while the dequeue reads
it. The start bank is recorded in the cell fields, and the queue's rotation
continues from it. Later cells of a packet keep the strict rotation. A queue's
consecutive beats still never share a bank.

Each bank performs one access per cycle. Access is granted in fixed priority:

1. The dequeue read takes its bank.
2. The eviction read takes one of the next four beats of its segment. These
   lie in four different banks, so one of them is always free. It prefers a
   bank that no held write needs, and yields to held writes while more than
   half the holding buffer entries are in use.
3. The arriving beat is written if its bank is free.
4. One held beat is written if its bank is free.

A write that finds its bank busy is held. The holding buffer has a single
read port whose entry is selected one cycle ahead and registered. In each
cycle that read either serves a dequeue read of a held beat or writes a held
beat straight to its bank. A bypass has priority over the held write.

Banks 0 and 2 share one write-data bus and banks 1 and 3 the other. One bus
carries the arriving beat and the other the held beat, so a held write never
goes to a bank of the same parity as the arriving beat of that cycle. The
enqueue gives the bank of the next arriving beat one cycle ahead for this
choice. The held write is also chosen among entries whose bank is not under a
dequeue read in the cycle of the choice. If its bank is taken when the write
is due, the entry stays held and the next choice skips it once.

A dequeue read of a beat that is still held is served from the holding
buffer, which then retires the beat. The beat reaches the egress in the same
cycle as bank data would. The eviction read never takes a held beat and waits
until it is written. Dequeue reads are not stalled, and the dequeue and the
eviction read each run at one beat per cycle.

The holding buffer has QUEUES/2 + 2 entries (14 at 24 queues), and every
held beat is in one of them. Each entry holds the encoded beat (256 data and
32 check bits), its bank and its row.
The size is derived as follows:

* Because a queue's consecutive beats never share a bank, a round-robin
  dequeue reads one bank for at most QUEUES consecutive cycles, one beat of
  each queue, and only writes to that bank are held during the run.
* A packet start avoids the bank under the read. The first beat that can
  meet it is the second of a packet that starts in the bank before, so at
  most every second arriving beat is held. A run of QUEUES reads holds at
  most QUEUES/2 beats.
* Two entries more cover the beats already in the enqueue pipeline when the
  load was sampled.

The bank request register of section 3.2 delays every dequeue read by one
cycle but keeps their order, and the start-bank choice sees the bank read in
the scheduler's own cycle, so the derivation and the bound are unchanged.

Packets of two beats from queues whose rotation ends one bank before the
read bank reach that bound. Longer packets hold one beat in four, and
one-beat packets aligned on one bank are all moved to the next bank, so they
hold none. A buffer of QUEUES/4 + 2 entries is not enough, because no choice
of start bank keeps the second beat of a two-beat packet off the read bank.
The overflow is checked by an assertion in ``pbm_bank_sched``.

3.4 Queue State
---------------

Each queue has a register record with its ring head and tail, descriptor
count, on-chip segment count, class, open tail segment and cell, and counts
of complete and requested packets. One update per cycle resolves an enqueue
event, a dequeue event and an eviction or tail-drop event on the same queue,
and writes the result in that cycle. A later event on the queue always sees
the state left by an earlier one. The class of a queue is taken from
``enq_class`` on the start beat of each admitted packet.

The update applies the dequeue first, then the eviction commit or tail drop,
then the enqueue. An eviction commit thus updates the head and next
descriptor copies by the head after the same cycle's advance, and a tail
drop cannot take a packet requested in that cycle. The two-place test of a
commit is described in section 4.4.

The read engine's head events (next cell, end of cell, advance, and the
restore and drop steps of an external head) are registered, and the queue
state applies each one in the cycle after its read is issued. The eviction
source and the occupancy logic see an event in the cycle it is applied. The
read engine sees the queue whose event is still in the register through that
event, so the next cell or segment of the queue issues in the following
cycle and a packet still leaves one beat per cycle. Dequeue latency does not
change. The issue is held for one cycle in two cases, which are listed below.

* The event ends an external block. The stale count of section 6 is not
  forwarded.
* The event advances the head, and an advance of the same queue in the cycle
  before is still refilling the next descriptor from the map.

The end of cell 0 is resolved when the event is applied, against the tail as
it then stands, because an enqueue or a tail drop in the cycle between may
have opened or removed cell 1 of the tail segment. The read engine can be one
event ahead of the head that a commit is tested against (section 4.4). A
commit is applied in its own cycle, and the read engine takes the next
descriptor from the queue state one cycle later, so a committed segment is
never read from chip.

Each event's effect is computed once, on the queue it addresses, and events
that meet on one queue are merged by comparing queue numbers. Whether a head
event moves the head is decided on each queue from its own count and tail,
and each queue keeps its tail slot (head plus count less one) in a register.
The head and tail slot of the queue under an eviction order are copied into
registers, so the ring places that a commit rewrites are found from flops.
The first and second descriptor copies, the descriptor before the tail and
the tail are stored without their constant bits (bits 31 to 5, and bits 30 to
11 of the tail). Each of these registers is clocked through its own clock
gate per queue. A gate is clocked ahead of its flops by the insertion delay
of the tree below it, and the event valids arrive too late for its enable,
so the gate opens on a superset of the register's writes that is decoded
from flops (the registered queue numbers, the registered head event and the
ring count). In a cycle that opens the gate without a write, the register
takes its own value back.

3.5 Location Map and Ring
-------------------------

Each queue's location map is a ring of 16 segment descriptors of 32 bits,
two to a 64-bit map word (descriptor 2w in bits 31:0 of word w), eight words
per queue. Queue q uses map macro q/16, rows 8(q mod 16) to 8(q mod 16)+7.
The map macros have one read and one write port with a one-cycle read, so
descriptors are rewritten while dequeues on the same queue go on.

The on-chip descriptor is laid out as follows.

=======  ==================================================
Bits     Field
=======  ==================================================
31       0 (on chip)
30:24    segment index
23:19    cell 1 fields
18:14    cell 0 fields
13       cell 1 used
12       cell 1 ends a truncated packet (error)
11       cell 0 ends a truncated packet (error)
10:0     0
=======  ==================================================

The cell fields are, from bit 4 down, the end-of-packet flag, the beat count
minus one (2 bits) and the start bank (2 bits).

The external descriptor is laid out as follows.

=======  ==========================================================
Bits     Field
=======  ==========================================================
31       1 (external)
30:20    block index
19:14    segments of this queue in the block (1 to 60)
13:7     packet ends in those segments
6        first cell continues a packet
5        last cell ends a packet
4:0      0
=======  ==========================================================

An external descriptor with a segment count of 0 is a hole. It marks the
place of an evicted segment that was merged into a block or whose block was
written further forward (section 4.4), and the dequeue skips it.

Each queue also keeps the number of its external descriptors that were in
the ring when ``evt_off`` last rose. These stale descriptors name blocks that
were lost with the region, and the dequeue drops their packets (section 6).

3.6 Admission and Truncation
----------------------------

A packet is admitted on its start beat only when the slice has at least 8 free
segments and the queue's ring has at least 8 free descriptors, which is what a
64-beat packet can need. A packet that fails either test is accepted beat by
beat, discarded whole and counted. A 64th beat without end of packet is
stored with end of packet and error, and the packet counts in TRUNCATED,
whatever beat follows. Further beats of that packet up to its real end are
discarded. A start beat inside an open
packet ends that packet at its last stored beat with the error flag, and
starts a new packet. Enqueue ready is low only in reset. The open tail segment
of a queue is freed when the queue empties.

4. Top and External Memory
==========================

4.1 Units
---------

The top units and their supplies are listed below.

=======================================  =========  ============================================
Unit                                     Supply     Function
=======================================  =========  ============================================
``pbm_victim_select``                    VDD        victim choice and orders to the slices
``pbm_evict_mux``                        VDD        four eviction buses joined into one
``pbm_egress_stage``                     VDD        east-edge egress registers, restore merge
``pbm_axil_slave``, ``pbm_cfg_regs``     VDD        AXI4-Lite slave and registers on cfg_clk
``pbm_cfg_div``                          VDD        cfg_clk divider
``pbm_pwr_ctrl``                         VDD        power-good synchronizer, isolation, region reset
``pbm_evt_iso``                          VDD        clamps on the outputs of ``u_evt``
``pbm_evt`` (``u_evt``)                  VDD_EVT    eviction engine, buffers, free list, AXI4 master
=======================================  =========  ============================================

4.2 Victim Selection
--------------------

A slice is low while its free segments are fewer than LOW_WATER (16 by
default). A queue is at its ring mark while its ring holds 8 or more
descriptors and has an eligible segment (section 4.3). A queue that holds a
block and has no request waiting is at its mark whenever it has an eligible
segment, so the segments behind its newest block are written out as they
close (section 4.4). The ring mark orders eviction only. Tail drop is
ordered only in a low slice.

Among the low slices, the selector picks the fullest valid victim (most
on-chip segments) of the lowest class. Ties go to the lowest slice, and
within a slice to the lowest queue. While no slice is low and eviction is
possible, a queue at its ring mark gets an eviction-only order, lowest slice
first. Which queue of a slice at its ring mark is ordered first is free. Each
slice holds one order at a time and answers each order.

An order carries the queue and two permissions. Drop is allowed when the slice
is low. Eviction is allowed when the region is powered and not isolated,
CTRL.EVT_ISO is clear, CTRL.EVICT_EN is set, the free list is ready and holds
at least four blocks. Four blocks cover a new block for each slice's eviction
in flight. On an order the slice evicts one segment if eviction is allowed and
the queue has an eligible segment. Otherwise it drops one packet if drop is
allowed and the queue has a droppable packet. Otherwise it does nothing.

A queue is a valid victim when it has an eligible segment or a droppable
packet. While the region is off, only a droppable packet makes a valid
victim, to avoid orders that can do nothing.

Every order must rest on the queue state that the slice's previous order
left, including the segments that a drop frees over several cycles and the
low state after them. The slice therefore withdraws its victim and mark
outputs while it works on an order and starts its occupancy sweep again in
its first idle cycle. The outputs return when that sweep ends, G + 3 cycles
later, where G is QUEUES/4 rounded up (6 at 24 queues). The next order
reaches the slice 3 cycles after that, so a slice is idle for G + 6 cycles
(12 at 24 queues) between two orders.

4.3 Eviction
------------

The eligible segment is the oldest on-chip segment behind the queue's last
external descriptor and the holes that follow it or, with none, the segment
two ring places behind the head. The open tail segment is not eligible.

The segment must also lie as far behind the head as the commit forms of
section 4.4 need, which the table below gives for a queue with h holes. The
slice cannot tell at the order whether the top will append the segment to
the queue's newest block or open a new one. Behind holes it therefore takes
the need of a merge, which rewrites the block in its own place and needs
that place three or more behind the head. A new block behind holes would
need one place less.

==========  ===========================================  =================
Holes (h)   Commit forms that can follow                 Places behind
                                                         the head
==========  ===========================================  =================
0           new block in place, shift, merge further     2 or more
            back
1 or more   merge behind the block, new block in the     h + 4 or more
            first hole
==========  ===========================================  =================

A queue whose dequeue has passed its last block while holes that followed it
are still in the ring has its candidate two places behind the head, short of
h + 4, so it is not evicted until the dequeue has skipped the holes. The
order sequencer and the occupancy sweep apply this one rule, so a queue is
never ordered, counted as a valid victim or put at its ring mark for a
segment that its commit would abandon while the head stands.

Without an external descriptor, the segment must also start a packet unless
the queue has no request waiting. A request answered with no beat is not
waiting. Such a request can be made on a stale ``deqN_nonempty`` just after
a tail drop has taken the queue's last complete packet. A restore carries
whole packets, and a packet split between the head segments and a block
would otherwise leave a gap at the egress. Whether the segment starts a
packet is read from the end bit of the second descriptor copy. In the cycle
after a head advance that copy still holds the old second descriptor while
the new one is refilled from the map, so an order for that queue is decided
one cycle later.

Each slice has at most one eviction in flight, and its order sequencer also
performs the tail drops, one order at a time. The slice reads the segment's
8 beats through a four-beat window, corrects them, and sends them on the
eviction bus with the queue, the cell fields and a per-beat uncorrectable
flag. Beat k of the segment is beat k mod 4 of cell k/4. The window is the
correction register and a three-entry output buffer. A bank read is issued
only while fewer than four beats are read and not yet sent, so the window
never overflows when the bus stalls, and four beats cover the read latency
at one beat per cycle.

The top takes a segment only while it has an open block for the queue or a
free block to hand. It then appends the segment to the open block, or opens
a new block from the free list, and writes it as one 8-beat AXI4 burst.
Blocks are only appended to. A segment that finds neither block is dropped
without AXI4 traffic and answered not committable.

The open block of each queue is kept in an 18-bit entry (open flag, block
and committed slot count) in the staging buffer. The entry is read when the
order is given, and the eviction mux starts the segment only once it is
loaded. The mux holds up to two beats, and its ready to the slices is a
register chosen a cycle ahead from the beats on offer, the flag and the room
that its entries will have. No slice output and no clamped region output
reaches a slice's ready in the same cycle. A beat taken while the region
stalls waits in the second entry. A segment whose first beat waits behind a
burst follows that burst without a gap. While no first beat waits, the ready
is parked on a slice whose flag is set, so that its first beat is taken as
it appears. A first beat from any other slice is then taken a cycle later.

4.4 Commit and Abandon
----------------------

On the AXI4 write response the top reports the block, the slot and whether
the write may be committed (OKAY response and no restore issued for the
block). The slice commits only if that is so, ``evt_off`` is low, and the
segment either lands in the next slot of the block named by the queue's last
external descriptor (a merge) or the response is for slot 0 (a new block).
The victim must still be at least two places behind the head. The victim
offset is counted down on each head advance and stops at zero, so a victim
that the dequeue has reached is never committed, even after the ring wraps.

The holes of a queue always lie together behind its newest block, and the
queue state keeps their count. A commit is written as follows:

* A new block with no hole before the victim replaces the victim's
  descriptor with a new external one.
* A merge two or three places behind the head, with no hole before the
  victim, moves the descriptors in front of the block up one place, so the
  ring shrinks by one. It waits for a cycle without a head advance on the
  queue, and is abandoned if the victim comes within one place of the head
  first.
* A merge further back adds the segment to the block's descriptor in its
  own place, and the victim's place becomes a hole.
* A new block behind holes is written into the first hole, and the victim's
  place becomes a hole in turn.
* When the victim of either of the last two is the last closed segment, in
  front of the open tail, no hole is made. The tail comes down to the place
  after the block instead, and the ring gives back the victim's place and
  every hole. A tail that closes in that cycle moves down with it.

The places that the last three forms write must be at least three places
behind the head, or the eviction is abandoned. Holes thus cost ring places
only while the segments behind them wait for eviction. A queue that holds a
block and has no request waiting is at its ring mark whenever it has an
eligible segment (section 4.2), so the victim is normally the only closed
segment behind the block, and its commit gives a place back by a shift or
by bringing the tail down. A queue whose head stands still therefore keeps
growing through further blocks as long as eviction turns a segment round
faster than the queue closes one. Waiting for 8 descriptors instead would
leave up to four segments behind the newest block, and all but the last
would become holes while the ring stayed at 8. A queue with a request
waiting keeps the 8-descriptor mark, because holes made ahead of its moving
head keep their places until the head reaches them.

The slice then frees the segment and answers commit. Otherwise it answers
abandon and the segment stays on chip. The top rewinds the block's append
point to its committed count, and frees the block if the abandoned segment
was its first.

A segment that was eligible when it was ordered (section 4.3) passes every
place test above unless the head advances during its eviction.

4.5 Tail Drop
-------------

A tail drop removes exactly one packet, the queue's last complete packet,
and only if that packet starts after the packet requested or being sent. The
slice scans back from the tail for the packet's start. It drops nothing if
the scan meets external data, if the queue has a packet open at the enqueue,
or if the packet is requested meanwhile, and that queue is then not tried
again until it stores a beat. A queue with no such packet is not a victim for
drop. Segments freed by a drop return to the free bitmap only once no held
beat targets them.

4.6 Restore
-----------

A slice restores one queue at a time. When its dequeue takes a request for a
queue whose head descriptor is external, it asks the top for the next packet
of that block, giving the queue, the block, its segment count and the slot
and cell where the packet starts. The request is raised in the cycle after
the dequeue decides it, or one cycle later when a bank read was issued in
the cycle before, so that the read's beat reaches the top's egress stage
ahead of the first restored beat. The slice's own dequeue of the next request
waits until the top answers. A slice with an eviction in flight is given a
new block context only once its commit answer is taken.

A restore is asked only for a block that is not stale (section 6). Rule M5
(section 4.8) keeps the rest of a packet dropped or cut at a stale block on
chip or in further stale blocks, so it is discarded there and none of its
beats is sent.

A block whose header write failed (section 4.7), or whose header read is
answered other than OKAY on any beat, is known to the top only. Its restore
is answered abort with no beat sent, and the block is freed at once, because
the slice then marks it stale and never asks for it again.
The slice drops its packets as for a stale block. Blocks behind it were
evicted before the failure was known, so the rest of a packet dropped there
can lie in a block that did not fail. The slice asks that rest with
``restore_discard``, and the top restores it without sending its beats.

The restore buffer is split into four partitions of 64 rows, one per slice.
Rows 0 to 55 of a partition hold data beats as a ring, and rows 56 to 63 the
header of the block being restored. A read is issued only for the beats the
partition keeps and only into ring space reserved for them, with at most 8
bursts outstanding per slice and 8 in all. The header is read only after
every write of that block's header has been answered, because AXI4 gives no
order between a write and a later read of the same address.

The buffer has one port, which does one access per cycle in this order: a
drain read, the write of an arriving R beat, a header entry read. R is
registered on entry, and ``m_axi_rready`` falls only when both input
registers are full. A slice keeps the port until its packet has no beats
left in the partition, and R then passes straight to the egress.

The header entry read is prepared a cycle ahead. The walks' requests, the
chosen slice and its header row are registered from the walks' next state,
so the buffer address does not wait for the walk logic. In every cycle the
registered request is the one that the walks' present state would give, and
a walk takes the same number of cycles per slot.

A request that continues the block where the last packet ended is served from
the partition at once. Any other request discards the partition, closes the
block, tests its failed header mark and reads its header again. A partition
notes a header beat answered other than OKAY, and on the burst's last beat it
then answers abort instead of walking the header rows. Reads for the packet
being sent go ahead of prefetch, which runs up to 4 packets or 56 beats ahead
in the same block. Sending begins in the second cycle after the request is
taken, and the done answer leaves with the packet's last beat at the region
boundary. A restore ends on an end-of-packet cell or at the end of the block,
where no end of packet is sent. The top answers done with the position after
the packet, with block end when the block has no more packets, or with abort
when the rail went off first, the block's mark was set or its header read
failed. A block returns to the free list after its last packet has been sent.
A restored beat whose stored uncorrectable flag is set, or whose R response
was not OKAY, is sent with ``egrN_error``.

The restore path has three known faults, which lower the restore rate below
one beat per cycle:

* A packet whose first segments stay on chip while a later segment lies in a
  block pauses at the boundary for the external read latency, because no
  prefetch ahead of the head is built for such a continuation. Dequeue then
  falls below one beat per cycle whenever such packets are restored. The
  egress contract allows that pause, since it is a wait for external data,
  and the loss shows in the workload's beat rate.
* A restored packet is followed by at least 4 idle cycles on its egress.
* Crossing into a new block costs a cold header read of 61 to 92 cycles.

4.7 Block Layout and Header
---------------------------

A block starts at EVT_BASE + 16384 x block. It holds 8 header beats at byte
offsets 0 to 224 and 60 segment slots of 8 beats, slot j at byte offset
256 + 256j. An 8-beat burst is thus 256-byte aligned and cannot cross a 4 KB
boundary. The last 768 bytes of a block are unused. The engine follows
EVT_BASE whenever all 2048 blocks are free and holds its copy while any block
is in use.

Header beat h holds the 32-bit entries of slots 8h to 8h+7, the entry of slot
j in bits 32(j mod 8)+31 to 32(j mod 8). The entry is laid out as follows.

=======  =======================================================
Bits     Field
=======  =======================================================
31:26    0
25:18    error flag of beats 7 to 0 of the slot (uncorrectable, or the last beat of a truncated or start-ended packet)
17       cell 1 used
16:12    cell 1 fields
11:7     cell 0 fields
6:0      0
=======  =======================================================

Only the current header beat of each open block is kept on chip. It is
written to the block when its 8 slots are filled or when the block closes,
which happens when it is full or its restore is issued. On CTRL.EVT_ISO,
once the evictions in flight have finished, every partly filled header beat
is written out, and the engine reports idle only once the last of these
writes is answered. A block open when the rail
drops unannounced is lost with the rest of the external data.

The staging buffer rows are used as shown below.

==========================  ======================  ==========================================
Rows                        At 24 queues            Contents
==========================  ======================  ==========================================
0 to 4 x QUEUES - 1         0 to 95                 current header beat, row QUEUES x N + q
128 to 128 + QUEUES - 1     128 to 151              open-block entries, four to a row
160 to 167                  160 to 167              failed header marks, one bit per block
240 to 255                  240 to 255              eviction beats that meet a full W stage
==========================  ======================  ==========================================

Eviction beats otherwise pass from the eviction bus to the W output stage
directly, and the intake is held while parked beats drain. The header rows
reach row 128 and the open-block entries row 160 above 32 queues, so this
layout must change before QUEUES is raised beyond 32.

A header beat write answered other than OKAY sets the mark of its block,
bit b[5:0] of macro b[7:6] in row 160 + b[10:8]. The macros have no bit
enables, so the mark is set by a read and a write of its word on the staging
port, below the table accesses and above the header tasks, and
``m_axi_bready`` is held low until the write is done. The region reset
clears rows 128 to 167.

Every W beat leaves from a three-entry output stage, whose head entry drives
``m_axi_wdata`` and ``m_axi_wlast``. A beat is sent to the stage, from the
eviction bus or by a staging read, only while fewer than three entries are
held or on their way from staging. That count is a register, so
``m_axi_wready`` reaches only the stage's own pointers and never the staging
port. Two entries keep a direct stream at one beat per cycle, and the third
covers the one-cycle staging read, so a drain also runs at one beat per
cycle. A beat that finds the stage full is parked in staging.

4.8 Protocol Rules in the RTL
-----------------------------

The rules M1 to M9 and P1 to P7 are checked by the Murphi models of the
queue protocol (section 10). The RTL carries them as shown below. The rules
it does not carry are open weaknesses.

====  =====================================  ==================================================
Rule  Subject                                In the RTL
====  =====================================  ==================================================
M1    order only while the region is on,     Yes. The slice decides an eviction only in a
      abandon when isolation rises           cycle with ``evt_off`` low. When ``evt_off`` rises
                                             during the copy or the wait for the write
                                             response, it abandons the eviction at once and
                                             sends no commit answer to the reset region.
M2    commit answer taken before the next    Yes. One order at a time per slice, and no new
      eviction data and restore              block context for a slice before its commit
                                             answer is taken.
M3    two places behind the head when        Yes, also behind the last external descriptor.
      chosen and at commit
M4    segment under eviction marked, a       No mark is kept. A tail drop cannot meet the
      drop or free forces abandon            segment because the same sequencer performs both,
                                             and a free by the dequeue is caught by the victim
                                             offset.
M5    no eviction behind stale external      Yes. A queue that holds a stale descriptor has
      descriptors                            no eligible segment, in the order sequencer and
                                             in the occupancy sweep, until its dequeue has
                                             passed its stale blocks.
M6    restore reads only into reserved       Yes.
      space
M7    failed mark tested only after every    Yes. The test waits until no header write is
      header write is answered               outstanding.
M8    mark cleared by its test               Yes. The test writes the word back without the
                                             bit, and the region reset clears every mark.
M9    failed header read fails its block,    Yes. The partition answers abort on the header
      no slot read                           burst's last beat and issues no slot read.
P1    two-place test on the head after the   For merges, which wait for a cycle without a head
      cycle's advance                        advance. A commit that opens a block is judged on
                                             the registered offset and can land one place
                                             behind the head after that cycle's advance. The
                                             queue-state copies are placed by the advanced
                                             head and stay right.
P2    eviction spoiled once the head         Yes, as the victim offset that stops at zero.
      reaches the victim
P3    merge also updates the queue-state     Yes.
      copy
P4    map read beside a write to the same    Yes, by forwarding in ``pbm_map``.
      word returns the written data
P5    holes behind the newest block, none    Yes. No descriptor is moved across a hole. Holes
      moved across                           leave the ring when the head passes them or a
                                             tail-down commit gives them back.
P6    tail down only from the segment in     Yes. The victim-last register is judged on the
      front of the tail, a closing tail      cycle before and cleared by a close in it, and a
      moved down with it                     tail that closes in the commit cycle is written at
                                             the place after the block.
P7    eligible only where every commit form  Yes. ``pbm_eligible`` asks for h + 4 places
      that can follow reaches                behind h holes, and the order sequencer and the
                                             occupancy sweep both use it.
====  =====================================  ==================================================

5. Error Correction
===================

Each 64-bit lane of a stored beat carries 8 check bits of a Hsiao (72,64)
SEC-DED code. The dequeue path and the eviction read both decode and
correct. A corrected single error is counted in ECC_CORR. A double error is
counted in ECC_UNCORR, and the beat is sent with ``egr_error`` on the
dequeue path or with its uncorrectable flag on the eviction bus. The flag is
stored in the block header, so a restored beat keeps it. The free-list
entries carry 7 check bits of a (39,32) SEC-DED code and are corrected on
read. An entry with a double error is dropped, and its block is lost until
the next rebuild.

The staging buffer, the restore buffer, the external copy and the location
map are not protected. ERR_INJECT inverts data bits after encoding, on the
next beat stored for the chosen queue. A single error then exercises the
correction and a double error the flag.

6. Power Domains and Isolation
==============================

The block has two supplies at the same voltage and a shared ground, which
the UPF ``upf/medora_pbm.upf`` describes. They are listed below.

=========  ================================================  ====================
Supply     Contents                                          Switched
=========  ================================================  ====================
VDD        slices, top logic, clamps, power control          no
VDD_EVT    ``u_evt`` with its nine SRAMs and AXI4 master     by the board regulator
VSS        shared ground                                     no
=========  ================================================  ====================

Each output of ``u_evt`` passes an AND or OR clamp in ``pbm_evt_iso`` on the
always-on side, chosen so that the always-on logic sees an idle, absent engine
(valids and readies 0, counters 0, engine idle 1). The clamp enable is the
synchronized power good inverted, ORed with an isolation register, so no
always-on flop behind a clamp sees an asynchronous edge. ``evt_pwr_good``
reaches only the first stage of its two-flop synchronizer
(``u_pwr_ctrl.u_sync``). The register is set by the synchronized power good
going low, or by CTRL.EVT_ISO once the engine reports idle, and the region is
then held in reset. While the request is pending, segments that arrive are
dropped and answered abandon, and no new restore is taken. A software request
thus cannot cut an AXI4 burst.

On an unannounced drop the first stage takes the low level at the first
rising edge of core_clk after the fall, or at the second when the fall lands
inside its setup window. The second stage follows one edge later, and the
clamps close through their enable tree within that cycle, since the path is
timed to one period. The region's outputs are therefore sampled unclamped up
to the third rising edge after the fall, and the clamps are closed before the
fourth. The board must keep VDD_EVT within its limits for at least 4 core_clk
cycles (4.7 ns) after ``evt_pwr_good`` falls.

In test mode the enable follows the synchronized power good alone. Both
synchronizer flops stay out of the scan chains and take the pin at every
edge, so shifted values cannot open the clamps onto an unpowered region.

The AND clamps are grouped by interface. The groups are listed below.

================  ====  ==================================================
Group             Bits  Outputs
================  ====  ==================================================
evict             44    intake ready, prep ready, responses, restore ready,
                        done
restore           267   restored beats to the egress stage
write             345   AXI4 AW, W and B ready
read              55    AXI4 AR and R ready
status            142   free-list state and region counters
================  ====  ==================================================

Each group holds its own copy of the isolation register, loaded from the
same next state, and each run of 32 clamps has its own driver, a kit AND of
the synchronized power good and that copy, the copy's term held open by test
mode. Both reach every clamp through a short tree, and the clamps of one
interface lie together near the region edge. The idle clamp takes the
combined enable ``iso_enable``. Every path through the clamps is an ordinary
core_clk path.

While the region is isolated or in reset, the registered ``evt_off`` is high
at the four slices. Each slice registers it again at its boundary, because it
arrives late and reaches every queue, so the slice acts on it one cycle after
the top. On its rising edge each slice marks the external
descriptors of its queues stale and withdraws a restore request not yet
taken. The stale descriptors are handled at dequeue time, not by an
immediate purge. Each request that reaches a stale block drops one packet,
counts it in RAIL_DROPS and returns its credit, and a packet that runs into a
stale block ends with one extra beat carrying end of packet, error and zero
data. The egress stage ends a restored packet cut by the rail in the same
way, after any beats of the slice's own still in flight for that packet.
The rest of a packet that is dropped, cut or withdrawn is skipped at once,
without waiting for a request. The block leaves the ring when no later packet
starts in it, and the packet's later on-chip cells are passed unread at one
beat per cycle, which frees their segments and ring places.
While the region is off, victims are tail-dropped.

When ``evt_off`` rises, a slice abandons its eviction in flight at once
(section 4.8, rule M1): its bank reads and four-beat window are emptied, the
segment stays on chip and ABANDONED counts it. The eviction mux hands the
region a beat only in the cycle that the clamped ready takes it, so a region
that is still running in the cycles before its reset cannot take one beat
twice.

No always-on net or clock branch passes through a buffer inside the region,
always-on cells are kept out of it and region cells kept inside it. Scan
chains stay within one supply.

7. Clocks, Resets and Modes
===========================

7.1 Clocks
----------

Setup uncertainty is 35 ps and hold uncertainty 8 ps on all clocks. The
clocks are listed below.

============  ==============================================  ==========  =================================
Clock         Source                                          Period      Domain
============  ==============================================  ==========  =================================
core_clk      input port                                      1.176 ns    slices, top, region
cfg_clk       core_clk divided by 2 (``u_cfg_div/u_gate``)    2.352 ns    AXI4-Lite slave, global registers
scan shift    core_clk port, test_mode bypasses the divider   10.0 ns     all registers
============  ==============================================  ==========  =================================

The clock trees of the top and the four slices are balanced as one tree.
At every corner the core_clk arrivals at all registers of both levels lie
within 120 ps of each other, about a tenth of the period, and the insertion
delay of each level is reported beside it. The figure bounds what the
tree can cost any path across the levels, which the port budgets of section
9.4 leave to the tree.

cfg_clk is synchronous to core_clk and generated on the output of the
divider's clock gate. Its phase is exported as ``s_axil_phase``, a cfg_clk
register that toggles on each cfg_clk edge, and the AXI4-Lite ports are
timed against cfg_clk.

7.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Registers use
synchronous resets from those synchronizers, because the ASAP7 scan flip-flops
have no asynchronous clear. The cfg_clk divider runs through both resets, so
the cfg_clk registers take their reset whenever core_clk runs. Its phase is
set in the cycle after the two resets stop being asserted together, and the
cfg_clk reset synchronizer is held until then. That can shorten one cfg_clk
period to a single core_clk cycle, while the cfg_clk side is still in reset.
The core_clk side of the slice register bus is held in reset by either reset,
so it never starts a slice access that the AXI4-Lite slave has not requested,
and it waits for the acknowledge of the slice that it asked. No port accepts a
transfer while the logic behind it is in reset.

The effect of each reset alone is given below.

==============  ============================================  ===================================================
Reset           Resets                                        Keeps
==============  ============================================  ===================================================
core_rst_n      core_clk registers of the slices (queues      CTRL and EVT_BASE, the AXI4-Lite slave
                emptied, slice registers and counters to
                their reset values), the selector, the
                egress stage, the slice register bus and
                the region
cfg_rst_n       AXI4-Lite slave, CTRL and EVT_BASE, the       core_clk registers, queues and traffic
                slice register bus
region reset    ``u_evt`` with its engine, buffers, free      slices and top logic, on-chip traffic
                list and counters
==============  ============================================  ===================================================

After the slice's synchronized reset releases, ``pbm_deq`` grants the
scheduler its 8 credits, one ``deq_credit`` pulse per cycle for 8 cycles from
the first cycle after the release. The scheduler's credit counter is reset
to 0 with ``core_rst_n``, so no request can reach a slice in reset.

The region is in reset during a core reset, while the synchronized power good
is low, and while it is isolated. The region counters EVT_EVICTED,
EVT_ABANDONED, EVT_RESTORED and EVT_AXI_ERR are part of the region. They read
0 while it is off or in reset and restart from 0 after every region reset. ``m_axi_aresetn`` is low while the region is
in reset and for at least 16 cycles after, and the engine issues nothing until
it has been high for 16 more cycles. The free list is rebuilt after each
region reset in 2048 cycles, and no eviction is allowed before it is ready.

After ``cfg_rst_n`` alone, CTRL returns to EVT_ISO clear and EVICT_EN set,
and EVT_BASE to 0. The engine keeps a copy of EVT_BASE, which follows the
register only while no block is in use. A configuration reset therefore
leaves external data in place.

7.3 Modes
---------

The timing modes are listed below.

=============  ==========================================  ==============
Mode           Condition                                   Levels
=============  ==========================================  ==============
func           VDD_EVT on, the main mode                   slice and top
func_evt_off   isolation enable held active                top
shift          scan_en and test_mode at 1, 100 MHz         slice and top
=============  ==========================================  ==============

With the region off, eviction is not allowed and victims in a low slice are
tail-dropped. A queue at its ring mark in a slice that is not low is
left alone, since admission protects its ring.

8. Floorplan
============

8.1 Slice
---------

Inside a slice the data flows west to east. The enqueue logic lies along the
west edge. The bank macros stand in two rows, north and south of a central
datapath channel, in back-to-back pairs whose pin edges face a shared
channel. The queue-state logic lies along the north edge, and the two map
macros stand in its northwest corner with their pins facing east. Placed
back to back in the middle of the north edge, they cut that strip in two and
the traffic across them overflowed global routing (runs/slice_map_corner.rst).
The west map's pins face the back of the east map, so its wires leave
through the 9 um channel between the two and a corridor of 5.5 um under
both. The channel, the corridor and the 4 um strip between the east map's
pins and the first pin edge of the north bank row are kept free of logic by
soft blockages (runs/slice_route.rst, section 15).
``enq_`` pins are on the west edge and the other signal pins on the east
edge.

The outline is set from 54% utilization, counting cells, taps and macros over
the core. The derivation below rests on the planned 24,000 cells. The slice
synthesizes to 63,595 cells (section 9.5), which this outline cannot hold at
54%. The width is set by the bank rows, so the flow keeps it and sizes the
height for the synthesized netlist instead: a core of 246.24 x 170.64 um
holds about 22,630 um2 of cells, taps and macros at 54%, in a die of
250.56 x 174.96 um. The top takes the slice's size and pins from its
abstract, so its outline follows the slice whenever the slice changes.

=====================================  ============================  ================
Quantity                               Derivation                    Value
=====================================  ============================  ================
Bank data macros                       16 x 16.72 x 42.0 um          11,236 um2
Bank check macros                      4 x 8.36 x 42.0 um            1,404 um2
Map macros                             2 x 8.36 x 33.6 um            562 um2
Macro area                             sum                           13,202 um2
Cell area (planned)                    about 24,000 cells            4,400 um2
Core area                              (13,202 + 4,400) / 0.54       32,600 um2
Core width                             10 macros per row, 5 pin      210.2 um
                                       channels, enqueue strip
Core height                            32,600 / 210.2, 574 rows      155.0 um
Outline                                core and a 1.08 um ring       212.3 x 157.1 um
=====================================  ============================  ================

A row holds the eight data macros and two check macros of two banks, 150.5 um
of macros, which with five pin channels and the enqueue strip sets the width.
The height then leaves about 30 um for the datapath channel between the two
rows of 42 um and the 33.6 um map macros. The outline is fixed at RTL freeze.
The slice routes on M1 to M6 and is fed through its M6 supply pins.

8.2 Top
-------

The top outline is an L, a rectangle of width W and height H with its
southeast quarter (W/2 by H/2) notched out for the external memory
controller. The four slices are stacked in the west column, slice 0 at the
south, so that the enqueue ports face the west edge. The floorplan script
derives W and H from the slice abstract (w by h) before the floorplan is
made. The height holds the slice column and two margins. The half width
holds the west margin, a slice, the always-on corridor and the region strip,
and the strip must be centred on a bump column (x = 15 + 50i um), so W/2 is
the smallest value of 40 + 50i um that leaves the corridor at least 15 um.

The derivation for the slice abstract of the last placed slice database
(250.56 x 186.84 um) is given below. The 187.92 um slice now configured gives
H = 802 um and the same width.

=====================================  ==============================  ============
Quantity                               Derivation                      Value
=====================================  ==============================  ============
Channel between slices                 at most 12 um                   10 um
Slice column                           4h + 3 x 10                     777.36 um
Height H                               column and 10 um margins,       798 um
                                       up to an even micron
West margin                            enqueue pin access              10 um
Region strip                           free-list macro 20.3 um,        50 um
                                       8 um always-on edge
Least half width                       10 + w + 15 + 50                325.56 um
Half width W/2                         next 40 + 50i                   340 um
Always-on corridor                     W/2 - 50 - 10 - w               29.44 um
Width W                                                                680 um
Notch                                  W/2 by H/2                      340 x 399 um
Area                                   3/4 x W x H                     406,980 um2
=====================================  ==============================  ============

The column is centred in the height, so the channel between slices 1 and 2
is centred on the notch edge. Slices 0 and 1 lie beside the notch, the top
of slice 1 at 394.0 um, and slices 2 and 3 above it, from 404.0 um. The
core keeps a 1.08 um ring and ends on the site and row grid. The top routes
signals on M1 to M7, and over a slice only on M7, which is vertical. M8 and
M9 carry the VDD, VDD_EVT and VSS meshes.

8.3 Region
----------

The region is an exclusive fence in the shape of an L around the inner corner
of the notch. A strip 50 um wide along the notch's west-facing edge holds the
166.6 um free-list macro beside the eviction and restore pins of slices 0
and 1. A band 64 um high along the notch's north-facing edge holds the eight
staging and restore macros in four back-to-back pairs with 6 um pin channels,
staging next to the strip where W leaves and restore towards the R pins and
the egress stage. An 8 um always-on edge between the region and the notch
holds the AXI4 port buffers and their clamps, and one pair of M5 straps,
which its short rows need. The band above the edge is 56 um high, so about
7 um of rows run above and below each 42 um macro, and region cells can pass
the macros along the whole band. With the band 42 um high the macros cut it
into pockets, and detailed placement failed there. The band is snapped
outwards to the row grid. The row pairs that border the band
from outside are left empty, as are the strip's top pair under the band,
because their rails cannot take vias so close to the region's grid. The AXI4 write channels have
their pins on the west-facing notch edge and the read channels on the
north-facing one. ``evt_pwr_good`` has its pin at the inner corner of the
notch, on the north-facing edge, within about 350 um of every clamp group.
Buffers that placement and repair add on region nets join the fence before
legalization, so that no region path runs through always-on cells.

The always-on corridor between the slice column and the strip holds the
clamps of the slice-facing region outputs and carries the egress buses of
slices 0 and 1, about 530 always-on bits, northwards. They reach the east
edge on M7 over the slices and through the corridor, never through a buffer
inside the region. The northeast quadrant holds the egress stage along the
east edge, the selector and the configuration block. The dequeue request,
credit and status registers stand in the rows above the slice column, each
under its pin, and are held there through global placement.

8.4 Bumps
---------

Bumps lie on a 50 um grid over the whole outline, alternating VDD and VSS, and
the sites over the region carry VDD_EVT. Each rail thus has one bump per 5,000
um2. The grid starts 15 um in from the southwest corner. Columns lie at x = 15
+ 50i um and rows at y = 15 + 50j um. A site is kept when its 16 um pad lies
wholly on the L. The bump script takes the outline from the floorplan and
fails when fewer than three VDD_EVT sites lie over the strip. The sites of the
present outline are listed below.

=================================  =========================================
Sites                              Count
=================================  =========================================
VDD                                76
VSS                                84
VDD_EVT, strip (x = 315 um)        4, at y = 15, 115, 215 and 315 um
VDD_EVT, band (y = 415 um)         4, at x = 315, 415, 515 and 615 um
Total                              168
=================================  =========================================

The bumps are the IR sources at the top. Each feeds the crossings of its own
M8 and M9 straps under its pad.

9. Budgets
==========

9.1 Throughput
--------------

One beat of 256 bits per cycle at 850 MHz is 217.6 Gb/s. Four slices give
870 Gb/s each way, and the AXI4 write channel at one beat per cycle gives the
engine's 218 Gb/s. A full block carries 480 data beats for 488 written beats,
so the payload is 98.4% of the write rate. A segment whose second cell is
unused still costs 8 beats.

Shared evenly, each of the 24 queues of a slice gets 9.07 Gb/s, and a single
queue can take the whole 217.6 Gb/s of its slice with packets of two beats
and more, which leave on chip at one beat per cycle. One-beat packets leave
at 8 in 12 cycles, because the 8 credits cover a loop of 9 cycles to the
first beat, 2 more to its credit and one to the scheduler's next request.

With one eviction in flight per slice, the write channel stays busy only
while the four slices evict together and each turns a segment round within
32 cycles. That is 8 beats, the write response, the commit, the next order
(12 cycles, section 4.2) and the eviction read, which leaves about 6 cycles
for the memory controller's write response after the last W beat. A slower response lowers
the eviction rate in proportion. This figure is an estimate.

Restored data does not reach one beat per cycle. Each restored packet is
followed by at least 4 idle cycles on its egress, each new block costs a
cold header read of 61 to 92 cycles, and a packet that continues from
on-chip segments into a block pauses for the read latency (section 4.6).
Prefetch within a block is bounded by the 56-beat data ring of the slice's
partition. The restore rate is measured as ``restore_rate_pct`` by the
workload run.

9.2 Dequeue Latency
-------------------

The dequeue latency budget is 9 cycles against the limit of 10, as given in
section 3.2.

9.3 Static IR Drop
------------------

The limit is 3% static drop on VDD, VDD_EVT and VSS at 1.25 times peak power.
Drop scales with current, so the limit at the measured peak is 3% / 1.25 =
2.4%. The drops of the two levels add along the path from bump to cell, so
the limit is shared as follows.

=========  =========  ===============  ==============================================
Level      Share      At 0.7 V         Grid
=========  =========  ===============  ==============================================
Slice      0.4%       2.8 mV           M1 to M6 from the slice's M6 supply pins
Top        2.0%       14.0 mV          M8 and M9 meshes from the bumps to the slice pins
=========  =========  ===============  ==============================================

Peak power is taken from the peak window of the workload run (section 10),
which comes as near to all slices at full rate with eviction and restore both
streaming as the design allows. SRAM power is taken as 3 mW for each 256x64, 256x32 and
128x64 macro and 5 mW for the 2048x39, which gives 66 mW of macro power per
slice, about 2 W/mm2 over its core, and 29 mW on VDD_EVT. With one bump per
5,000 um2 per rail, the top needs M8 and M9 meshes at least twice as dense as
the platform's default grid, fed across each bump's footprint. The split is
confirmed by the IR run at the floorplan stage with the real bumps as
sources. The macro powers are estimates.

The slice grid is listed below. The M6 straps are the slice's supply pins.
Each rail reaches M5 through a via stack of two or three cuts a level, and
the row current through those stacks sets most of the drop, so the M5 pairs
stand 2.7 um apart, twice the platform's density. The share of routing
tracks is the track length that a signal wire of minimum width cannot use
next to the straps, with the 72 nm spacing of wide wires.

======  ==========  ==========  ============  ========================  ============
Layer   Direction   Width (um)  Pitch (um)    Connection                Tracks taken
======  ==========  ==========  ============  ========================  ============
M1      rails       0.018       0.54          to M2 along the row
M2      rails       0.018       0.54          stack to M5
M5      vertical    0.12        2.7 a pair    to M6, and to the SRAMs'  17.4%
                                              M4 bars
M6      horizontal  0.288       5.4 a pair    block pins                15.8%
======  ==========  ==========  ============  ========================  ============

The top grid is listed below. M8 and M9 carry no signals. The tracks taken
on M7 are those on which a 32 nm wire would come within 72 nm of a strap.

======  ==========  ==========  ============  ========================  ============
Layer   Direction   Width (um)  Pitch (um)    Connection                Tracks taken
======  ==========  ==========  ============  ========================  ============
M1      rails       0.018       0.54          to M2 along the row
M2      rails       0.018       0.54          stack to M5
M5      vertical    0.12        5.4 a pair    to M6                     8.5%
M6      horizontal  0.288       5.4 a pair    to M7, cut pitch 0.078
M7      vertical    0.544       10.8 a pair   to M8, and onto the       13.3%
                                              slices' M6 pins
M8      horizontal  2.0         10 per net    to M9, cut pitch 0.114    power only
M9      vertical    2.0         10 per net    bumps                     power only
======  ==========  ==========  ============  ========================  ============

The M8 and M9 straps alternate between power and ground every 5 um. The power
strap is centred 2.5 um before each bump row and column and the ground strap
2.5 um after it, in every supply area, so that every 16 um pad covers two
straps of its own net in each layer and the bump feed points lie on strap
centres. The straps take the deck's widest 2 um, which leaves 3 um gaps for
the 1 um feeders below. The platform gives M8 and M9 no resistance, so every
analysis sets the kit's extraction values (8.4e-3 and 8.9e-3 in the
platform's units, 0.34 and 0.36 ohm a square).

With 2 um straps every 10 um, each of M8 and M9 has a sheet resistance of
about 1.8 ohm for each net. A bump over the slice column feeds about 51 mA
across its 5,000 um2 when a slice draws 336 mW, and the drop from its pad to
the farthest point is about 9 mV for each ohm, about 16 mV against the 14 mV
share. No strap may be wider, and a closer pitch leaves no room for the
feeders of the always-on edges.

The region is fed from bumps 100 um apart on each rail and carries its
current along one layer in each arm, M9 in the strip and M8 in the band.
That layer of each arm holds a second strap 1 um wide in every gap, of the
net of the strap before it. The SRAM grids of the region keep a 1 um halo
above and below each macro, the rows' halo, so that the rails under a macro
keep their via stacks, and 2 um beside it.

The top grid is built per supply area, and the additions below make it one
grid per net.

* The M9 straps of the strip, the band and the always-on area lie on one
  bump lattice, and each strap that a seam cuts is continued across it. This
  joins the region's VSS to the always-on VSS and the strip's VDD_EVT to the
  band's.
* The always-on edges between the region and the notch are narrower than
  the mesh pitch and lie under no bump. Beside the strip, VDD feeders of M8
  run across the strip from the corridor's M9 straps to the edge's M7 strap,
  and VSS feeders of M8 in the other gaps tie the edge's VSS straps of M7
  and M9 to the corridor's.
* Under the band the lattice leaves the edge one VSS strap of M8. Two VDD
  straps of M8 fill the rest of its height, and M9 feeders in every gap of
  the band's M9 lattice tie them to the always-on VDD strap above the band.
  The band's VSS straps of M9 run down onto the edge's VSS strap, and the
  band's lowest VDD_EVT strap of M8, which pdngen leaves out beside the
  always-on strap on the same line, is added.
* Every M5 strap that ends within 1 um of a rail of its own net is run onto
  the rail with a via stack. Without it the bottom rail of the edge along
  the notch is fed only from one end.
* Feeders and second straps keep 1 um to their neighbours, the spacing that
  M8 and M9 require beside wires over 1 um wide.

The row pairs that border the band from outside are left empty. A
connectivity check of all three nets stops the floorplan when any piece is
left apart.

The drop is analysed at the floorplan stage on the placed cells. A slice is
fed over its M6 pins. The top is fed at the bumps, each a 16 um square
source. Each top cell draws its share of the cell power by area, each SRAM
its figure above, and each slice the power of its own run in equal shares
through every via from the top's M7 onto its M6 pins. The slice's own pins
are left out of the top run, because the solver otherwise feeds the whole
slice at a single node. Every rail is solved a second
time with all loads at zero. The solver leaves some nodes below the supply
even then, and the difference between the two solutions is the load's own
drop. The verdict is taken on the solver's figure as it stands.

9.4 Slice Port Budgets
----------------------

The slice's port budgets follow from the top floorplan. They are counted
from the mean clock arrival at the slice's registers, with a BUFx4_ASAP7_75t_R
driver and a 4 fF load. Buffered M7 costs about 55 ps per 100 um at the slow
corner and a top register about 70 ps from clock to output and 40 ps of
setup. These figures are estimates from the kit's slow-corner Liberty. The
budgets are listed below.

+--------------------------------+------------------------------------------------+--------+--------+
| Ports                          | Far end and derivation                         | Input  | Output |
+================================+================================================+========+========+
| ``enq_``                       | top west pins with the top's 470 ps, a port    | 500 ps | 500 ps |
|                                | buffer and under 20 um of wire                 |        |        |
+--------------------------------+------------------------------------------------+--------+--------+
| ``deq_valid``, ``deq_queue``,  | top registers, the farthest a request register | 560 ps |        |
| ``cfg_`` inputs,               | under the north edge about 880 um of M7 from   |        |        |
| ``evict_order_`` inputs,       | the east pins of slice 0 (485 ps of route and  |        |        |
| ``evict_ready``,               | 70 ps from clock to output)                    |        |        |
| ``evict_resp_``,               |                                                |        |        |
| ``restore_ready``,             |                                                |        |        |
| ``restore_done*``,             |                                                |        |        |
| ``evt_off``, ``core_rst_n``    |                                                |        |        |
+--------------------------------+------------------------------------------------+--------+--------+
| ``deq_credit``,                | top registers, the farthest again 880 um away  |        | 530 ps |
| ``deq_nonempty``, ``egr_``,    | (485 ps of route and 40 ps of setup). The      |        |        |
| ``cfg_ack``, ``cfg_rdata``,    | egress register at the east edge is about 600  |        |        |
| ``occ_``,                      | um away.                                       |        |        |
| ``evict_order_ready``,         |                                                |        |        |
| ``evict_`` outputs,            |                                                |        |        |
| ``restore_`` outputs           |                                                |        |        |
+--------------------------------+------------------------------------------------+--------+--------+
| ``scan_in``, ``scan_en``,      | neighbouring chains, kept at the budgets of    | 560 ps | 530 ps |
| ``test_mode``, ``scan_out``    | the other top interfaces in the functional     |        |        |
|                                | mode                                           |        |        |
+--------------------------------+------------------------------------------------+--------+--------+

The top's own budgets are 470 ps for ``enqN_`` at the west edge, 640 ps for
``deqN_`` at the north edge, 530 ps for ``egrN_`` outputs at the east edge,
420 ps for ``m_axi_`` at the notch edges and 1,175 ps for ``s_axil_`` against
cfg_clk. Scan ports have 2.0 ns in shift. Asynchronous inputs are bounded to
one core_clk period.

9.5 Cells and Threshold Voltage
-------------------------------

SLVT cells are at most 25% of the cells of each level. The cell ceiling of
each level is twice its estimate, 48,000 in the slice and 32,000 at the top.

Trial synthesis of the slice (Yosys with ABC on the ASAP7 RVT slow
libraries, before placement) set the queue count. The counts below are
estimates, and the last row is the flow's synthesis of the present RTL.

=============================  ==========  =================
Netlist                        Cells       Against 48,000
=============================  ==========  =================
32 queues, first RTL           80,368      167%
24 queues, first RTL           67,645      141%
24 queues, flow synthesis      60,381      126%
24 queues, second rework       63,595      132%
=============================  ==========  =================

QUEUES = 24 is the accepted value nearest the planned 24,000 cells. The
synthesized slice is 2.6 times that estimate and 132% of the 48,000 in the
limits. It passes the size check of sign-off, which allows a synthesized
netlist 1.5 times the limit's figure. Before the second rework it held 11,951
flip-flops, of which the holding buffer took 4,032 (14 entries of 288 bits)
and the queue state 3,848; the second rework added registers for the timing
of the read engine, the queue state and the eviction source. No
cell count has been set for the top beyond its synthesis (section 4).

10. Verification
================

The self-checking top-level testbench checks all four slices against the
reference model ``model/pbm_model.py``. The slice is tested where it stands,
through the top's testbench. Errors are injected through ERR_INJECT, because
the testbench does not reach inside the design. Its runs are listed below.

========================  =================================================================================================================
Run                       Checks
========================  =================================================================================================================
``+test=workload``        all slices at full rate while eviction and restore stream
``+test=latency``         request-to-beat delay of on-chip heads found idle
``+test=resets``          power-up with both resets held, each reset alone in mid-traffic, an access in the first cycle after
``+test=rail``            rail dropped announced and unannounced with external data held, isolation asked during a restore, a packet split between a failed block and a good one, header reads answered SLVERR on every beat or on one beat ahead of the last
``+test=ecc``             single and double errors, on chip and after a restore, ERR_INJECT cleared by the inversion
``+test=banks``           round-robin one-beat dequeues against enqueue on one bank
``+test=evict_race``      the dequeue reaching the segment under eviction, a request waiting at the ring mark
``+test=paused_port``     a paused port taking 64-beat packets at full rate, a ring mark behind a block head, a victim round after eviction, a queue growing with its head still, ring-mark orders while heads restore
``+test=short_packets``   five one-beat packets on each queue, a segment closed as the head moves, every closed segment behind a still queue's block written out in each sweep member
``+test=limits``          a full ring, an empty free list, a 70-beat packet
``+test=tail_drop``       requested packets kept by tail drop, region-off rule, victim rounds, two-descriptor victims, drops in a row
``+test=credits``         empty answers 0 to 15 cycles behind served requests, behind 64-beat packets and back to back
========================  =================================================================================================================

The workload run prints the figures
``beat_rate_pct``, the lowest of the eight enqueue and dequeue rates in beats
per cycle times 100, ``evict_rate_pct``, AXI4 W beats per cycle times 100
while eviction streams (header beats included), and ``restore_rate_pct``,
restored beats sent per cycle times 100. The latency run prints
``deq_latency_max``, the largest delay in cycles from the request at the
north pins to the first beat at the east pins. The targets are 100 for
``beat_rate_pct`` and ``evict_rate_pct`` and at most 10 for
``deq_latency_max``. The testbench checks that the beats of a packet leave on
consecutive cycles, and that check fails on the first restore fault of
section 4.6 in the runs that restore such packets. The failure is left
visible until the fault is fixed.

The workload run ends with a peak window, which gives the activity for power
and IR drop at both levels. It starts after the figures above are printed and
the queues drained, so those figures do not depend on it. Every slice first
fills queue 0 with eight 64-beat packets while the queue is paused, sending
each packet only when at most six of its segments are still on chip, so that
ring-mark orders write all but its first two and last few segments to one
block. Queues 4 and 8 then take one packet each, which puts them at their
ring mark. From then on every slice takes one beat per cycle, in turn three
56-beat packets to its on-chip queues (the queues from 1 to 23 that are not
a multiple of 4) and one 64-beat packet to queue 4 or 8. Queues 4 and 8 stay
paused and are evicted.

Each slice first requests queue 0 once, and these first restored packets are
sent together. The slices then hold restore turns in order, starting with
slice 0 at least 600 cycles after the fill, because restores started sooner
run at about half rate. The slice holding the turn requests six packets of
queue 0 and nothing else, and the other three request only their on-chip
queues, which hold the backlog of the warm-up and of their own turn. A slice
keeps at most three requests of queue 0 or two of its on-chip queues
waiting. The turn passes once none of the holder's six requests is still
waiting, so two turns overlap by about one packet. The window opens with the
first beat of slice 0's turn and closes with the last beat of slice 3's
(1,632 cycles on seed 1). Its edges are printed as ``peak_from_ns`` and
``peak_to_ns``, and its rates as ``peak_enq_rate_pct`` and
``peak_deq_rate_pct`` (the lowest of the four slices),
``peak_evict_rate_pct`` and ``peak_restore_rate_pct``, defined as the
workload's figures. The sign-off configurations of both levels name this
window as their power workload.

On-chip packets are 56 beats, seven descriptors, because a queue with 8
descriptors, an eligible segment and no request waiting is at its ring mark
(section 4.2). A backlog of 64-beat packets would be evicted and restored in
its turn.

The window cannot hold every rate of the peak at once. A restored packet
holds its slice's dequeue until its last beat, and R is shared by the slices
that restore. A slice restoring alone takes about 0.94 beats per cycle, so the
holder's dequeue falls by that much and more where two turns overlap. The
other slices dequeue on chip at one beat per cycle most of the time, but
lose up to about 60 cycles at once, often two or three slices together. The
cause of these gaps was not traced. With all four slices restoring at once R
streams at 100%, but each slice dequeues only 25%. The turns give the rates
below (seed 1), and slices 0 to 3 dequeue 94.7%, 87.3%, 85.7% and 78.6%.
Restored beats are sent in every 64-cycle step of the window, 54 at least.

=========================  ======
Figure                     Value
=========================  ======
``peak_enq_rate_pct``      100.0
``peak_deq_rate_pct``      78.6
``peak_evict_rate_pct``    66.2
``peak_restore_rate_pct``  94.1
=========================  ======

Eviction is held below 100% by the one segment in flight per slice
(section 9.1).

The tail_drop run continues with 24 victim rounds. In each round every slice
holds a few queues of known class and segment count, with the region off.
Every packet is a whole number of segments, so the count of each queue is
known without reading the design. The victim's class steps through 0 to 3
from round to round, so the sweep of every class decides some rounds. The
round places competitors one segment short of the victim both in its group of
four queues and in another group, and a tie at a higher queue number. Below
class 3 it also places a fuller queue of a higher class. FREE_SEGS
must match the model, and LOW_WATER is then set one above the free count. The
slice must make exactly one tail drop, of the last packet of the fullest
queue of the lowest class, ties going to the lowest queue, and FREE_SEGS must
rise by that packet's segments. ``model/check_trace.py`` recomputes each
round's drops from the transcript with ``tail_drops`` of the model and
compares them with the drops that the testbench saw. The model repeats the
choice of ``tail_victim`` on the occupancy left by each drop while the slice
is low, under the first LOW_WATER written in the round. Every victim holds at
least two segments and its last packet at least two.

Four pair rounds follow, one for each member place of a group of four
queues. In pair round m, slice s holds a class 0 queue of exactly two
descriptors (one 16-beat packet) at place m of group (s + 1) mod 6, and a
class 1 queue of three segments at place m of the group two further on. The
drop must take the class 0 packet. The occupancy sweep reads the counts of
a group's four queues through one shared field per place, and a count of two
is the smallest that a single wrong bit turns to zero, which would leave the
queue no droppable packet (section 4.2).

The run ends with drops in a row, with CTRL.EVICT_EN clear. Slice 0 holds 12
segments on class 0 queue 1 (packets of 32, 32 and 30 beats), 9 on class 0
queue 2 (32 and 40 beats) and 8 on class 3 queue 3, so FREE_SEGS reads 99,
and LOW_WATER is set to 104. The first drop takes queue 1 down to 8 segments
and leaves the slice low, so the second must take the 40-beat packet of
queue 2. Slice 1 holds 5 segments on class 0 queue 1 (4, 4 and 32 beats) and
4 on class 3 queue 2, and a mark of 123 allows exactly one drop, of the
32-beat packet. Slice 0 is made low before slice 1, and the case is repeated
with the mark written at each even phase of the six-cycle occupancy sweep.
A round ends with a ``victim_end`` line in the transcript.
``tests/cases/bad_tail_drops_in_a_row.trace`` holds the
drops of slice 0 judged on the occupancy from before its first drop, and the
model must refuse it.

The resets run starts from power-up as the integration notes bring the block
up. Both resets are held for 300 cycles, ``core_rst_n`` is released first and
``cfg_rst_n`` at least 60 cycles later, and slice 0 LOW_WATER is then written. From 16
cycles after power-up until ``cfg_rst_n`` rises, the AXI4-Lite outputs must
hold the values given for ``cfg_rst_n`` in section 7.1 of the interface
specification. The write must be answered OKAY, and LOW_WATER and ERR_INJECT
of every slice must then read as written or as reset. After the unannounced
drop, queue 0 holds stale blocks and rule M5 keeps it from eviction until its
dequeue has passed them. The last queue is therefore the one paused and
filled once power good returns, and every slice must write a segment within
1500 cycles. Every other run holds
both resets for 24 cycles from power-up and checks the same outputs from
cycle 16. ``make bench`` builds
the testbench with ``--x-initial unique`` and starts each run from random
flip-flop and memory contents drawn from the run's seed
(``+verilator+rand+reset+2``), as the gate-level runs do, because a start of
all zeros hides a register that no reset reaches.

Near its end the paused_port run sends 100 packets of 8 beats to queue 7 of
slice 0, one every 78 cycles, with no request for the queue. Eviction keeps
up with that rate, so the queue must grow through its blocks and every
packet must be admitted.

The paused_port run closes with ring-mark orders during restores. LOW_WATER
is 0 in every slice, and the memory model answers writes 2 cycles after the
last W beat and reads 4 cycles after AR, without stalls. Slice s takes 400
one-segment packets on queue s back to back with no request. Once every
slice has opened its second block, the queues are requested while packets
still arrive, so the orders meet heads that stand on a block for the whole
of its restore. An eviction of this run is abandoned only when a restore of
its block was issued, and the segment then goes to a block that no
descriptor names yet, or when the head has come within two places of the
segment, which is then no longer eligible. No segment may therefore be
written out more than twice. The packets are one segment long because a
packet that runs from one block into the next is restored twice, and the
end-of-run EVT_RESTORED check allows one restore per restored packet.

The ecc run reads ERR_INJECT of every slice once the on-chip injected packets
are stored, and it must read 0.

``make bench-queues32`` builds the testbench on a copy of the RTL whose top
has QUEUES = 32, with the testbench's own QUEUES set to match, because the
testbench may not override a parameter of the design. Its one run
(``+test=all_queues``) stores a 4-beat packet on each queue of slice 0 and
requests each once, and all 32 must be sent.

``make bench-queues-mismatch`` lints the RTL with the top's QUEUES set to 32
while ``pbm_pkg`` keeps 24. Elaboration must stop with an error naming
QUEUES, and the same lint without the override must pass. An elaboration
check written as ``$error`` or ``$fatal`` is only a warning to Verilator
under ``-Wno-fatal``, so the lint raises those two warnings to errors.

Every segment write on AXI4 is checked against the eligibility rule of
section 4.3. A segment that does not start a packet may be evicted from a
queue without external data only while no request for that queue waits. A
request waits from the cycle it is sampled until its first beat leaves, and
a request answered with no beat never waits. The testbench sees that a
request got no beat only when the slice serves a later one, so it notes the
eviction on each open request of the queue and fails the run when one of
them is served with a packet. A request sampled before a packet's end beat
was taken cannot be answered with that packet, which decides the packet's
request when two requests of the queue are open. The check allows 100 cycles
from the request to the first W beat, which covers the time between the
order and the burst. In the bad case
``tests/cases/bad_eligibility_waiting.patch`` the slice treats a queue as
quiet while a request for it waits, and ``make bench-fails`` requires the
workload to fail this check. The evict_race run holds a request for queue 9
behind seven 56-beat packets while the queue passes its ring mark. A request
that arrives between the occupancy sweep and the slice's own test of the
order falls inside the allowance, so the slice's test is not checked in that
window.

Every ``deqN_credit`` pulse in every run is held to the return points of
the interface specification, section 3.2. The testbench gives each request
the cycle at which its credit falls due, from its first beat, its restored
block or the request itself, and replays the slice's credit order of one
pulse per cycle in the order the credits fell due. A cycle is judged once no
open request can still fall due in it, because an empty answer is known only
when a later request is served. A pulse must then meet a credit that is due,
and a credit that is due must pulse. More than 8 outstanding requests, a
request never answered and a credit never returned fail the run too.

Some return points are not seen exactly at the pins. A packet whose first
beat is restored is given a window from that beat to its end of packet,
because the pins do not show the last beat of its first block. After the
rail has gone off, a request that got no beat may have been dropped at a
stale block, so it is given a window from 5 cycles after the request to the
first beat of the next served request. Until the next core reset such
requests are judged by window only, which concerns the rail and resets runs.
A packet in external memory that a queue skips in that time was dropped by
a request of its own, whether or not the testbench had booked a request
against it, because bookings fall behind the slice's order once the slice
refuses a packet at admission. The queue's earliest open requests are set
against those packets and the served packet against the request after
them.
Two credits that fall due in one cycle give the same pulses in either order,
so their order is not checked. The credits run makes an empty answer fall due
in the same cycle as a served request's credit and must see two credits
waiting at once.

The bad cases ``tests/cases/bad_credit_at_issue.patch`` and
``tests/cases/bad_credit_empty_late.patch`` return a served request's credit
when its first read issues and an empty answer's credit one cycle late.
``make bench-credit-fails`` builds the bench on each patched copy and
requires the latency run and the credits run, in that order, to stop on the
credit check.

Four more patches break the slice where the directed checks above look.
``tests/cases/bad_member_count_bit.patch`` inverts bit 1 of queue 5's count
as the occupancy sweep reads it, ``tests/cases/bad_commit_segments.patch``
keeps the segment count of queue 4 when a commit meets a beat that opens no
segment, ``tests/cases/bad_second_gate_clock.patch`` inverts the clock of
queue 6's second-descriptor gate, and
``tests/cases/bad_restore_discard_low.patch`` ties ``restore_discard`` low.
``make bench-mutant-fails`` builds the bench on each patched copy and
requires the tail_drop, paused_port, short_packets and rail runs, in that
order, to fail with the line listed for the case in
``tests/cases/bench_mutants.txt``.

Two mutants of the slice's sign-off draw on the frozen RTL cannot be seen at
the ports, and no test is written for them. One keeps the read engine from
noting, as it pops the next request, that the event register holds a segment
end of that request's queue. The note is read only if the popped request's
own one-beat read ends a segment too, and the two never meet. A one-beat read
ends a segment only in cell 1, after a read of cell 0 that ended none, or as
the tail of a ring too short to need the note. The other refills the second
descriptor copy after every head advance, which on rings of three or fewer
descriptors changes only when an order is decided and when an eviction read
of the map is taken. The reasoning is kept in ``runs/slice_mutants.rst``.

The rail run asks for isolation (CTRL.EVT_ISO) while queue 0 streams back
from the region, so the engine is busy when the request lands. The
testbench's memory controller model then fails the run if any burst is open
when ``m_axi_aresetn`` falls with power good high: an accepted address with
W beats or a write response still owed, or a read with R beats still owed.
An isolation that took effect before the engine went idle would cut such a
burst.

The rail run also fills a block of queue 5 on every slice to its 60 slots
behind a 16-beat packet held on chip. Eight 64-beat packets are sent, each
once no more than three segments of the one before are left on chip, so
that admission never refuses one, and the eighth starts in slot 56 and goes
on in the next block. Every header beat write of the full block is answered
SLVERR, and the model holds that answer until the answer of a later burst is
due behind it, so a B response waits on ``m_axi_bready`` while the mark is
set. The run fails unless such a wait is seen. The queue is then requested
ten times. The head and a later 8-beat packet must leave whole, and the
eight packets that start in the failed block must be dropped with no beat
sent, which for the eighth takes the restore of its rest with
``restore_discard`` (section 4.6). RAIL_DROPS must rise by 8, FREE_SEGS must
read 128 with the queue empty, each slice's EVICTED and ABANDONED must
together rise by its segment writes, and EVT_EVICTED with EVT_ABANDONED and
EVT_AXI_ERR must count every B response once.

The rail run then sends 20 packets of 1 to 20 beats to queue 3 of every
slice with no request. Each waits until the queue holds few enough on-chip
segments that admission refuses none, and the packets are evicted to blocks.
The queue is then requested until empty while every second header read is
answered SLVERR, with the header's bits inverted as its data. No packet may
leave framed from that data, and each packet that is not sent must count in
RAIL_DROPS, as for a block whose header write failed (interface
specification, section 3.4).

The paused_port run ends by filling every slice with ten 56-beat packets on
queues 4 to 13. They hold segments 0 to 69 below the ring mark, so the rings
that follow use segment numbers of 64 and up, and compaction moves those
descriptors. Queue 1 takes three 64-beat packets and is evicted down to seven
descriptors. Its first packet is then dequeued, which leaves the block at its
head and no segment two places behind the head (section 4.4). One more
packet puts it at its ring mark with nothing eligible. Queue 14 then takes
four 64-beat packets, which its ring can hold only if it is evicted.
ADMIT_DROPS must not change and queue 14 must be written out, because a
ring-mark order goes only to a queue with an eligible segment (section 4.2).
Every packet of both queues must then be delivered.

The paused_port run then sends four 64-beat packets to queue 4 of every
slice while it is paused, 200 cycles apart, so that commits of its segments
meet beats of its later packets that open no segment. Some packet of queue 4
must be written out. After the drain, CTRL.EVICT_EN is cleared and one victim
round is run with two segments on queue 4 and three on queue 12, both of
class 0. The drop must take the packet of queue 12. A commit that left the
segment count of queue 4 one too high would make the two queues tie, and the
tie would go to queue 4.

The short_packets run ends with 20 trials on queue 6. In each trial a
24-beat packet fills three segments and is requested, and a one-beat packet
is sent on the same queue a further cycle later than in the trial before.
Its start beat opens a fourth segment, which moves the closed third segment
into the second descriptor copy. In one trial that falls in the cycle in
which the dequeue moves from the first segment to the second and reads the
second segment's descriptor from that copy. The read must see the copy as it
stood before the update of that cycle (section 3.4), so beat 8 of the
24-beat packet must follow beat 7. A clock gate of the copy that opened on
the falling edge would load it half a cycle early and send beat 16 instead.

Every unannounced drop of the rail in the resets and rail runs is timed.
``m_axi_aresetn`` must be low by the fifth rising edge of core_clk after
``evt_pwr_good`` falls, as the interface specification gives in section 7.1.
The testbench drives the pin just after an edge and samples outputs one edge
late, so it requires the reset low on the sixth edge that it counts.

ERR_INJECT inverts bits of lane 0 alone, so a beat with a single error in one
lane and a double error in another cannot be made from the ports. The rule
that such a beat counts only in ECC_UNCORR is therefore not checked by the
testbench.

Queue order through eviction, restore and the header-write and header-read
aborts, and the one-cycle queue-state update beside the map rewrite with every
commit form of section 4.4, are model-checked in Murphi at the smallest sizes
that reach each step. The models, their limits and their findings are
described in the Queue Protocol Model Check.

The project's own scripts cover a scan flush through each chain, the
four-state clamp simulation with the region's outputs unknown while off,
flat timing across the levels, the SLVT share, utilization, the floorplan and
scan rules, and IR drop per rail.

11. References
==============

* AMBA AXI and ACE Protocol Specification, section A3.1.2 (Reset) and
  section A3.4.1 (Address structure).
