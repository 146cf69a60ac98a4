=====================================================
medora-pbm Interface Specification
=====================================================

1. Interfaces and Conventions
=============================

medora-pbm has one enqueue, one dequeue request and one egress port set for
each of its four slices, an AXI4 master to the external memory controller, an
AXI4-Lite configuration slave, and clock, reset, power-good and scan ports.
The slices connect to the top through further buses, which are specified in
section 5 because the slice is delivered as a hardened block.

Ports are sampled and driven on the rising edge of core_clk, except the
AXI4-Lite ports, which belong to cfg_clk. Signals are active high, except
``core_rst_n``, ``cfg_rst_n`` and ``m_axi_aresetn``. At the top, N is the slice
number (0 to 3), and slice N serves the ports ``enqN_``, ``deqN_`` and
``egrN_``. A beat transfers on a valid and ready handshake where the port has
a ready, and on valid alone where it has none.

The parameters that set port widths are these.

==========  =====  ===============================================
Parameter   Value  Use
==========  =====  ===============================================
QUEUES      24     queues per slice, width of ``deqN_nonempty``
QW          5      queue number width, $clog2(QUEUES)
==========  =====  ===============================================

A queue number of QUEUES or more (24 to 31) is invalid.

QUEUES is set in the package ``pbm_pkg``, which the top and the hardened slices
both read. The top's parameter must equal it, and a build with any other value
stops at elaboration.

2. Top-Level Ports
==================

2.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports are on the north edge, except
``evt_pwr_good``, which is at the inner corner of the notch beside the clamps
it closes.

================  =====  =====  ========================================================
Port              Dir    Width  Description
================  =====  =====  ========================================================
core_clk          in     1      850 MHz core clock, 100 MHz in scan shift
core_rst_n        in     1      core reset, asynchronous assertion
cfg_rst_n         in     1      configuration reset, asynchronous assertion
evt_pwr_good      in     1      VDD_EVT power good from the board, asynchronous
test_mode         in     1      test mode, bypasses the divider and reset synchronizers
scan_en           in     1      scan shift enable
scan_in           in     6      chain inputs (0 to 3 slices, 4 always-on top, 5 region)
scan_out          out    6      chain outputs, same order
================  =====  =====  ========================================================

2.2 Enqueue
-----------

The enqueue ports of slice N are on the west edge.

================  =====  =====  ========================================================
Port              Dir    Width  Description
================  =====  =====  ========================================================
enqN_valid        in     1      beat offered
enqN_ready        out    1      beat accepted, low only in reset
enqN_data         in     256    beat data
enqN_queue        in     QW     queue, read on the start beat
enqN_class        in     2      class, read on the start beat (0 lowest)
enqN_sop          in     1      start of packet
enqN_eop          in     1      end of packet
================  =====  =====  ========================================================

2.3 Dequeue Requests
--------------------

The dequeue ports of slice N are on the north edge.

================  =====  ======  =======================================================
Port              Dir    Width   Description
================  =====  ======  =======================================================
deqN_valid        in     1       request for one packet
deqN_queue        in     QW      queue of the request
deqN_credit       out    1       one-cycle pulse per credit returned
deqN_nonempty     out    QUEUES  queue q holds a complete packet not yet requested
================  =====  ======  =======================================================

2.4 Egress
----------

The egress ports of slice N are on the east edge.

================  =====  =====  ========================================================
Port              Dir    Width  Description
================  =====  =====  ========================================================
egrN_valid        out    1      beat present, no back-pressure
egrN_data         out    256    beat data, single errors corrected
egrN_queue        out    QW     queue, on each beat
egrN_sop          out    1      first beat of a packet
egrN_eop          out    1      last beat of a packet
egrN_error        out    1      beat in error
================  =====  =====  ========================================================

2.5 AXI4 Master
---------------

The AXI4 master has 256-bit data and a 40-bit address. The write channels are
on the notch's west-facing edge and the read channels on its north-facing
edge. ``m_axi_aresetn`` is an always-on output, and the other outputs come
from the region through clamps. The ports are listed below.

================  =====  =====  ========================================================
Port              Dir    Width  Description
================  =====  =====  ========================================================
m_axi_aresetn     out    1      reset of the controller's AXI4 port
m_axi_awvalid     out    1      write address valid
m_axi_awready     in     1      write address ready
m_axi_awaddr      out    40     write address
m_axi_awlen       out    8      7 for a segment, 0 for a header beat
m_axi_awsize      out    3      5 (32 bytes)
m_axi_awburst     out    2      INCR
m_axi_wvalid      out    1      write data valid
m_axi_wready      in     1      write data ready
m_axi_wdata       out    256    write data
m_axi_wstrb       out    32     all ones
m_axi_wlast       out    1      last beat of a burst
m_axi_bvalid      in     1      write response valid
m_axi_bready      out    1      write response ready
m_axi_bresp       in     2      write response
m_axi_arvalid     out    1      read address valid
m_axi_arready     in     1      read address ready
m_axi_araddr      out    40     read address
m_axi_arlen       out    8      7
m_axi_arsize      out    3      5 (32 bytes)
m_axi_arburst     out    2      INCR
m_axi_rvalid      in     1      read data valid
m_axi_rready      out    1      read data ready
m_axi_rdata       in     256    read data
m_axi_rresp       in     2      read response
m_axi_rlast       in     1      last beat of a burst
================  =====  =====  ========================================================

2.6 AXI4-Lite Slave
-------------------

The AXI4-Lite slave has 32-bit data and a 12-bit byte address. Its ports,
listed below, are on the north edge.

================  =====  =====  ========================================================
Port              Dir    Width  Description
================  =====  =====  ========================================================
s_axil_awvalid    in     1      write address valid
s_axil_awready    out    1      write address ready
s_axil_awaddr     in     12     write byte address
s_axil_wvalid     in     1      write data valid
s_axil_wready     out    1      write data ready
s_axil_wdata      in     32     write data
s_axil_wstrb      in     4      byte strobes
s_axil_bvalid     out    1      write response valid
s_axil_bready     in     1      write response ready
s_axil_bresp      out    2      OKAY or SLVERR
s_axil_arvalid    in     1      read address valid
s_axil_arready    out    1      read address ready
s_axil_araddr     in     12     read byte address
s_axil_rvalid     out    1      read data valid
s_axil_rready     in     1      read data ready
s_axil_rdata      out    32     read data
s_axil_rresp      out    2      OKAY or SLVERR
s_axil_phase      out    1      toggles on each cfg_clk rising edge
================  =====  =====  ========================================================

3. Port Behaviour
=================

3.1 Enqueue
-----------

A beat transfers when ``enqN_valid`` and ``enqN_ready`` are both high.
``enqN_ready`` is low only while the slice is in reset and does not drop for
back-pressure. Queue and class are read on the start beat, and a one-beat
packet has ``enqN_sop`` and ``enqN_eop`` on the same beat. A packet is 1 to 64
beats long. The framing rules are these:

* A beat with no packet open and no start flag is discarded and counted in
  ADMIT_DROPS.
* A start beat inside an open packet ends that packet at its last stored
  beat, which is then sent with end of packet and error, and starts a new
  packet.
* A start beat with an invalid queue number starts a packet that is discarded
  whole and counted in ADMIT_DROPS.

Admission and truncation follow the specification, section 3.6. A packet
refused at admission has all its beats accepted and discarded, and counts
once in ADMIT_DROPS. A truncated packet counts in both ENQ_PKTS and
TRUNCATED.

3.2 Dequeue Requests and Credit
-------------------------------

A request (``deqN_valid`` with ``deqN_queue``) asks for one packet of that
queue, and is served with the queue's oldest complete packet not yet
requested. The scheduler keeps a credit counter for each slice, spends one
credit on each request and gains one with each ``deqN_credit`` pulse. A
credit names no queue and no request. It stands for one of the 8 request
places of the slice, and the scheduler can only count credits.

The scheduler's counter is reset to 0 with ``core_rst_n``. Once the slice
leaves reset it grants 8 credits, ``deqN_credit`` pulsing once per cycle for
8 cycles from the first cycle after the slice's synchronized reset releases,
one cycle later at the pins. A request made without a credit is outside the
protocol, and the slice ignores requests beyond 8 outstanding.
``deqN_credit`` is registered once more under the north edge, and
``deqN_nonempty`` twice on its way there.

Each request returns one credit, when it reaches the return point of its
outcome. The return points and the delay from each to the credit at
the north pins are listed below. A delay is counted in core_clk edges, from
the edge that samples the return point at the pins to the edge that samples
``deqN_credit``, and holds while no other credit is waiting.

.. list-table::
   :header-rows: 1

   * - Outcome of the request
     - Return point
     - Delay
   * - served, first beat read on chip
     - first beat at the east pins
     - 2
   * - served, first beat restored
     - last beat restored from the packet's first block, which the top sends with restore done
     - 2
   * - served, first beat restored, first block cut by the rail
     - extra beat that ends the packet
     - 3
   * - answered empty
     - request at the north pins
     - 5
   * - dropped at a stale or failed block (sections 3.4 and 7.2), or restore withdrawn or cut before its first beat
     - the request's turn in service
     - not fixed

The last row has no return point at the pins. Such a credit returns no
earlier than 5 cycles after the request, and ahead of the credit of the next
request that is served. A credit can fall due while others are waiting, or
together with another. Credits then leave one per cycle in the order they
fell due, each one cycle after the one before. At most one credit returns per
cycle.

Served and dropped requests return their credits in request order, because
the slice serves requests in order. An empty answer does not wait for
service, so its credit can return before the credits of earlier requests
that are still waiting or being sent. A request answered empty one cycle
after a request for an idle on-chip head returns its credit 5 cycles later,
several cycles before the served request's credit. Credits of different
requests may therefore return out of request order.

This is safe for the scheduler because a credit only counts free request
places. A served or dropped request leaves the slice's request FIFO before
its credit is returned, and a request answered empty never enters it. The
credits held by the scheduler and the requests held by the slice therefore
add up to at most 8, and a request made with a credit is always taken. A credit does not tell which request has ended, so the scheduler must
not take one as the end of a particular request. The egress shows which
packets have left, and ``deqN_nonempty`` which queues can be requested.

Requests are served in order per slice. Packets therefore leave in request
order, and packets of one queue in enqueue order. ``deqN_nonempty[q]`` is
high while queue q holds at least one complete packet that is not already
requested. Packets behind a stale block (section 7.2) keep it high until
they are requested and dropped.

A request for an on-chip head, with no earlier request of the slice waiting
or being sent, gives its first beat at the east pins at most 10 cycles after
the request is sampled at the north pins. The planned figure is 9 cycles.
Enqueue and eviction traffic on the slice do not lengthen it. The delay is
counted in core_clk edges, from the edge that samples ``deqN_valid`` to the
edge that samples the first ``egrN_valid``.

3.3 Egress
----------

The egress presents at most one beat per cycle and has no back-pressure. Each
beat carries its queue, ``egrN_sop`` marks a packet's first beat and
``egrN_eop`` its last. A packet held wholly on chip is sent on consecutive
cycles. ``egrN_valid`` may be low inside a packet only while a packet with
data in external memory waits for that data: while the memory controller
holds back R data, and at the boundary where a packet whose first segments
are on chip continues in a block, for the external read latency. The
receiver must therefore accept idle cycles inside such a packet. These pauses
cost dequeue rate, which falls below one beat per cycle whenever such packets
are restored (see the specification's open items). A restored packet is
followed by at least 4 idle cycles on its egress. The egress stage sets ``egrN_sop`` on a restored beat
only when no packet is open on that egress, and a restore that ends at the
end of a block sends no end of packet, the packet continuing in the next
block.

``egrN_error`` is high on these beats:

* a beat with an uncorrectable error, read on chip or restored with its
  stored flag,
* a restored beat whose read response was not OKAY,
* the last beat of a truncated packet, or of a packet ended by a start beat
  inside it,
* the extra beat that ends a restored packet cut by the rail going off. That
  beat has end of packet and zero data.

Data with a single-bit error is corrected, with ``egrN_error`` low. A beat
sent with ``egrN_error`` for an uncorrectable error carries its data as read,
uncorrected.

3.4 AXI4 Master
---------------

The master uses a single ID, and responses return in order. Bursts are INCR
with 32-byte beats and full strobes. A segment is written and read as one
8-beat burst, a header beat is written alone, and the 8 header beats of a
block are read as one burst. Block b (0 to 2047) starts at EVT_BASE + 16384b.
Its header beat h lies at offset 32h and its segment slot j (0 to 59) at
offset 256 + 256j. No burst crosses a 4 KB boundary. Header beat h holds the
entries of slots 8h to 8h+7, the entry of slot j in bits 32(j mod 8)+31 to
32(j mod 8), laid out as follows.

=======  =======================================================
Bits     Field
=======  =======================================================
31:26    0
25:18    error flag of beats 7 to 0 of the slot (uncorrectable, or the last beat of a truncated or start-ended packet)
17       cell 1 used
16:12    cell 1 fields (end of packet, beats minus one, start bank)
11:7     cell 0 fields
6:0      0
=======  =======================================================

W beats leave from a three-entry output stage. ``m_axi_wready`` is taken only
into registers, and W can carry one beat per cycle while it is high. A beat
stays on ``m_axi_wdata`` and ``m_axi_wlast`` with ``m_axi_wvalid`` high until
it is taken.

Reads are issued only into reserved space of the requesting slice's restore
partition, with at most 8 read bursts outstanding per slice and 8 in all.
``m_axi_rready`` falls only while both R input registers are full. R beats
with no read outstanding are ignored. The header of a block is read only
after every write of that block's header has been answered. A segment that
finds no open and no free block causes no AXI4 traffic. A write response other than OKAY makes
its eviction abandoned. Each B response and each R beat whose response is
not OKAY counts once in EVT_AXI_ERR.

A block fails when a write of one of its header beats is answered other than
OKAY, or when any beat of a read of its header is. A failed write marks the
block, and the block is never read. After a failed read no segment of the
block is read and none of the header data is used. The slice treats a failed
block like a stale block (section 7.2). The request that reaches it drops one
packet, counts it in RAIL_DROPS and returns its credit, with no beat sent, and
so does every later request for a packet that starts in the block. A packet
that began on chip or in an earlier block and runs into the block ends with
one extra beat carrying ``egrN_eop``, ``egrN_error`` and zero data, and counts
in RAIL_DROPS. The rest of a dropped packet is never sent, also where it
continues in a later block that did not fail, and the packets after it in that
block are served as usual. A failed block returns to the free list when the
restore that finds the failure is refused, and that restore does not count in
EVT_RESTORED. ``m_axi_bready`` is low for a few cycles while a mark is set,
and while it is tested at the start of every restore that reads a new block.

The engine follows EVT_BASE whenever all 2048 blocks are free and holds its
copy while any block is in use, so a write to EVT_BASE or a configuration
reset never moves blocks in use.

``m_axi_aresetn`` is low while the region is in reset and for at least 16
cycles after, and all valid outputs are 0 while it is low. The engine issues
nothing until it has been high for 16 cycles. It resets the controller's AXI4
port and the transactions outstanding there. The AMBA AXI and ACE Protocol
Specification, section A3.1.2 (Reset), allows that reset to be asserted
asynchronously.

3.5 AXI4-Lite Slave
-------------------

cfg_clk is core_clk divided by two, its rising edge on alternate core_clk
rising edges. ``s_axil_phase`` toggles on each cfg_clk rising edge, so a
testbench on core_clk sees which edges are cfg_clk edges. Inputs are sampled
on cfg_clk edges and must be driven from the core_clk edge at which
``s_axil_phase`` changes. After both resets have been asserted together, the
phase is set again when the first of them is released inside the block,
while ``s_axil_phase`` is still held at 0.

One write and one read can be outstanding, and the slave serves them in
turn. AW and W may arrive in either order. ``s_axil_wstrb`` is honoured per
byte, and a slice write with partial strobes is carried out as a read, a
merge and a full write. Address bits 1:0 are ignored. The response is OKAY,
or SLVERR for an access to a slice register while that slice is in reset and
for an unmapped address, which is a global offset above 0x024, a slice
offset above 0x34, or an address of 0x500 or more. A write to a read-only
register is ignored with OKAY. cfg_clk runs through both resets, so an
access during a core reset alone is still answered, and every access is
answered once.

4. Registers
============

Bits not listed read 0, and writes to them are ignored.

4.1 Global Registers
--------------------

The global registers occupy byte addresses 0x000 to 0x0FF. CTRL and EVT_BASE
are cfg_clk registers. The other registers are read from the core_clk and
region logic. EVT_FREE and the four region counters belong to the switched
region. They read 0 while the region is off, isolated or in reset, and the
counters restart from 0 after every region reset. The
registers are listed below.

======  =============  ======  ==========  ==============================================
Offset  Name           Access  Reset       Contents
======  =============  ======  ==========  ==============================================
0x000   ID             RO      0x50424D01  constant
0x004   CTRL           RW      0x00000002  [0] EVT_ISO isolation request, [1] EVICT_EN
0x008   STATUS         RO      see below   [0] power good (synchronized), [1] isolated, [2] engine idle, [3] free list ready
0x00C   EVT_BASE_LO    RW      0           [31:14] block area base bits 31:14, [13:0] read 0
0x010   EVT_BASE_HI    RW      0           [7:0] block area base bits 39:32
0x014   EVT_FREE       RO      0           free blocks in the free list
0x018   EVT_EVICTED    RO      0           segments committed to external memory
0x01C   EVT_ABANDONED  RO      0           evictions abandoned
0x020   EVT_RESTORED   RO      0           restores answered done without abort
0x024   EVT_AXI_ERR    RO      0           each B response and each R beat whose response is not OKAY counts once
======  =============  ======  ==========  ==============================================

STATUS reads the present state. Engine idle reads 1 while the region is
isolated. CTRL.EVT_ISO takes effect only once the
engine is idle, as section 7.2 describes.

4.2 Slice Registers
-------------------

Slice N occupies 0x100 x (N + 1) to 0x100 x (N + 1) + 0xFF. Its registers are
core_clk registers reached over the slice register bus. Counters wrap at 2^32.
The registers are listed below.

======  ============  ======  =====  ======================================================
Offset  Name          Access  Reset  Contents
======  ============  ======  =====  ======================================================
0x00    LOW_WATER     RW      16     [7:0] free-segment low-water mark
0x04    ERR_INJECT    RW      0      [1:0] 0 off, 1 single, 2 or 3 double, [12:8] queue
0x08    FREE_SEGS     RO      128    free segments
0x0C    ENQ_PKTS      RO      0      packets admitted
0x10    DEQ_PKTS      RO      0      egress ends of packet plus restores that end a packet
0x14    ADMIT_DROPS   RO      0      packets refused or discarded at admission, and each beat that arrives with no packet open
0x18    TAIL_DROPS    RO      0      packets removed by tail drop
0x1C    EMPTY_REQS    RO      0      requests answered empty
0x20    TRUNCATED     RO      0      packets cut at 64 beats
0x24    ECC_CORR      RO      0      beats with a corrected single error
0x28    ECC_UNCORR    RO      0      beats with an uncorrectable error
0x2C    RAIL_DROPS    RO      0      packets dropped because the rail went off or their block failed
0x30    EVICTED       RO      0      segments of this slice committed
0x34    ABANDONED     RO      0      evictions of this slice abandoned
======  ============  ======  =====  ======================================================

ERR_INJECT mode 1 inverts data bit 0 of lane 0, and modes 2 and 3 invert data
bits 0 and 1 of lane 0. The inversion is applied after encoding to the next
beat stored for the queue, and the register then clears to 0. ECC_CORR and
ECC_UNCORR count the slice's dequeue and eviction reads. A beat with a single
error in one lane and a double error in another counts only in ECC_UNCORR. A beat read by an
abandoned eviction and later by the dequeue is counted twice, and a restored
beat is not counted again.

An admitted packet is counted once more when it leaves the slice, in
DEQ_PKTS, TAIL_DROPS or RAIL_DROPS. ENQ_PKTS less those three is therefore
the number of packets held by the slice.

5. Slice Ports
==============

The slice ports ``enq_``, ``deq_`` and ``egr_`` behave as the top ports of
section 3 without the slice number. ``deq_`` reaches the slice through the
request register under the top's north edge, and ``egr_`` leaves it through
the egress register at the east edge. The slice's other ports face the top
and are listed below.

=========================  =====  =====  ==================================================
Port                       Dir    Width  Description
=========================  =====  =====  ==================================================
cfg_req                    in     1      one-cycle register request
cfg_write                  in     1      write
cfg_addr                   in     8      byte offset in the slice's window
cfg_wdata                  in     32     write data
cfg_ack                    out    1      one-cycle answer, 1 to 3 cycles after cfg_req
cfg_rdata                  out    32     read data, 0 for a write
occ_low                    out    1      free segments below LOW_WATER
occ_free_segs              out    8      free segments
occ_victim_valid           out    4      class c has a valid victim
occ_victim_queue           out    4*QW   fullest valid victim of class c at [QW*c +: QW]
occ_victim_segs            out    32     its on-chip segments at [8*c +: 8]
occ_mark_valid             out    1      a queue at its ring mark has an eligible segment
occ_mark_queue             out    QW     that queue
evict_order_valid          in     1      order offered
evict_order_ready          out    1      order taken
evict_order_queue          in     QW     victim queue
evict_order_drop_ok        in     1      tail drop allowed
evict_order_evict_ok       in     1      eviction allowed
evict_valid                out    1      eviction beat offered
evict_ready                in     1      eviction beat taken
evict_data                 out    256    corrected beat data
evict_first                out    1      beat 0 of the segment
evict_last                 out    1      beat 7 of the segment
evict_error                out    1      beat uncorrectable
evict_queue                out    QW     queue of the segment
evict_cells                out    11     [10] cell 1 used, [9:5] cell 1, [4:0] cell 0 fields
evict_resp_valid           in     1      one-cycle write response of the segment
evict_resp_ok              in     1      committable
evict_resp_block           in     11     block
evict_resp_slot            in     6      slot
evict_commit_valid         out    1      one-cycle answer, 1 to 4 cycles after the response
evict_commit_ok            out    1      committed (1) or abandoned (0)
restore_valid              out    1      restore request, held until taken
restore_ready              in     1      restore request taken
restore_queue              out    QW     queue
restore_block              out    11     block
restore_segs               out    6      segments of the queue in the block
restore_slot               out    6      slot of the packet's first cell
restore_cell               out    1      cell of the packet's first cell
restore_discard            out    1      rest of a dropped packet, not to be sent
restore_done               in     1      one-cycle answer for the packet
restore_done_abort         in     1      the rail went off first, or the block failed
restore_done_block_end     in     1      the block has no more packets
restore_done_slot          in     6      slot after the packet
restore_done_cell          in     1      cell after the packet
evt_off                    in     1      region off, isolated or in reset
=========================  =====  =====  ==================================================

The buses behave as follows.

* Register bus. Writes take effect in the cycle after ``cfg_req``. The top
  merges byte strobes, and the slice sees only whole words.
* Occupancy. ``occ_low`` and ``occ_free_segs`` are registered each cycle.
  The victim and mark outputs are refreshed once per sweep of the queues,
  four a cycle, which is 6 cycles at 24 queues. They show queue state 3 to
  8 cycles old, and every order is checked again against the live queue
  state. ``occ_victim_valid`` and ``occ_mark_valid`` are low from the
  second cycle after an order is taken until a sweep that starts when
  ``evict_order_ready`` rises again has ended, 9 cycles after the rise at
  24 queues (specification, section 4.2). A valid victim has an eligible
  segment or a droppable packet, and while ``evt_off`` is high only a
  droppable packet counts.
* Orders. The slice takes one order at a time and completes it, by a commit,
  an abandon, a tail drop or nothing, before it raises ``evict_order_ready``
  again.
* Eviction bus. A segment is 8 beats, each on a valid and ready handshake.
  ``evict_queue`` and ``evict_cells`` hold for the whole segment. Beats of an
  unused second cell carry whatever the bank holds. The top keeps the bus for
  one slice from its first beat to its last.
* Commit. ``evict_resp_valid`` pulses after the AXI4 write response of the
  segment. The slice answers with ``evict_commit_valid`` and
  ``evict_commit_ok`` by the commit rules of the specification, section 4.4.
* Restore. The slice raises ``restore_valid`` at least three cycles after
  its last bank read is issued. Once the request is taken, the top sends the
  packet on the slice's egress stream from the second cycle after, and the
  slice keeps ``egr_valid`` low. ``restore_done`` leaves with the packet's last beat.
  With ``restore_done_block_end`` the slice removes the external descriptor
  and the top frees the block. A request not yet taken is withdrawn when
  ``evt_off`` rises.
* Failed block. The top answers a request for a block whose header write
  or header read failed (section 3.4) with ``restore_done`` and
  ``restore_done_abort`` while ``evt_off`` is low, no earlier than the sixth
  cycle after the request is taken and with no beat sent, and frees the
  block. The slice then marks that head
  block stale. A request with ``restore_discard`` is restored as usual, but
  the egress stage sends none of its beats.
* Region state. ``evt_off`` is a register output, high while the region is
  isolated or in reset. The slice registers it once more and acts on it one
  cycle later. Its rising edge marks the slice's external descriptors stale.

6. Requests That Meet on One Resource
=====================================

Where two requests meet on one queue, address or resource, the outcome at the
ports is as follows.

+--------------------------------+----------------------------------------------------------------+
| Requests that meet             | Outcome                                                        |
+================================+================================================================+
| Enqueue, dequeue and eviction  | All three take effect in that cycle. The dequeue is applied    |
| on one queue in one cycle      | first, then the eviction commit or abandon, then the enqueue.  |
|                                | At the ports, packets leave in enqueue order with no beat lost |
|                                | or repeated, and EVICTED or ABANDONED counts the eviction.     |
+--------------------------------+----------------------------------------------------------------+
| Request and tail drop on one   | The request wins. A packet requested in that cycle is never    |
| queue in one cycle             | dropped, and the order does nothing if no other packet         |
|                                | qualifies.                                                     |
+--------------------------------+----------------------------------------------------------------+
| End of packet stored in the    | The order is free. Either that packet or the one before it may |
| cycle a tail drop is decided   | be dropped, provided it is the queue's last complete packet at |
|                                | that moment and starts after the packet requested or being     |
|                                | sent.                                                          |
+--------------------------------+----------------------------------------------------------------+
| End of packet stored in the    | The order is free. The request is served with that packet or   |
| cycle a request for the queue  | answered empty.                                                |
| is sampled                     |                                                                |
+--------------------------------+----------------------------------------------------------------+
| Dequeue or eviction read of a  | A dequeue read takes the beat from the holding buffer, and an  |
| beat still in the holding      | eviction read waits until the beat is written. Data, flags and |
| buffer                         | latency at the egress equal those of a bank read.              |
+--------------------------------+----------------------------------------------------------------+
| ERR_INJECT and a held beat     | The error is applied after encoding, ahead of the holding      |
|                                | buffer. A read of the held beat sees it as a bank read would.  |
+--------------------------------+----------------------------------------------------------------+
| Eviction and dequeue on one    | The dequeue does not wait. If the head has come within one     |
| segment                        | ring place of the segment when the commit is decided, the      |
|                                | eviction is abandoned and the segment is dequeued from chip.   |
|                                | A merge two or three places behind the head waits for a cycle  |
|                                | without a head advance. The top rewinds the block's append     |
|                                | point. ABANDONED and EVT_ABANDONED count it.                   |
+--------------------------------+----------------------------------------------------------------+
| Eviction and tail drop in one  | They never overlap. The slice takes one order at a time and    |
| slice                          | completes it before it takes the next.                         |
+--------------------------------+----------------------------------------------------------------+
| Restore request and eviction   | A request that continues the block being sent is served at     |
| in flight in one slice         | once. Any other request waits until the slice's commit answer  |
|                                | is taken.                                                      |
+--------------------------------+----------------------------------------------------------------+
| Restore request and the        | A request that continues the block where the last packet ended |
| slice's partition              | is served from the partition. Any other request discards the   |
|                                | partition, closes the block and reads its header again (61 to  |
|                                | 92 cycles).                                                    |
+--------------------------------+----------------------------------------------------------------+
| Restore and append on one      | Once a restore of the block is accepted (``restore_valid`` and |
| block                          | ``restore_ready``), its later write responses report not       |
|                                | committable and those evictions are abandoned. A restore       |
|                                | accepted in the cycle of a write response counts as issued     |
|                                | first. The queue's next eviction opens a new block.            |
+--------------------------------+----------------------------------------------------------------+
| Header write and read of the   | The header is read only after every write of that block's      |
| same block                     | header has been answered. The restored packet always carries   |
|                                | the flags that were written.                                   |
+--------------------------------+----------------------------------------------------------------+
| Header write answered other    | The block's mark is tested after every header write has been   |
| than OKAY and a restore of the | answered, so a restore always sees the failure. The restore is |
| same block                     | answered abort and the block dropped as section 3.4 describes. |
+--------------------------------+----------------------------------------------------------------+
| Request to an empty queue      | A request to a queue with no complete packet that is not       |
|                                | already requested gets no beat. Its credit returns 5 cycles    |
|                                | after the request (section 3.2), possibly ahead of the credits |
|                                | of earlier requests, and EMPTY_REQS counts it. A queue number  |
|                                | of QUEUES or more is treated as empty.                         |
+--------------------------------+----------------------------------------------------------------+
| Request against a stale        | Answered empty as above, because the flag is registered on its |
| ``deqN_nonempty``              | way to the pins.                                               |
+--------------------------------+----------------------------------------------------------------+
| Configuration writes during    | LOW_WATER acts on ``occ_low`` from the cycle after the write,  |
| traffic                        | and an order already given completes. ERR_INJECT acts on the   |
|                                | next beat stored for its queue and then clears. If such a beat |
|                                | is stored in the cycle the write lands, the order is free.     |
|                                | Clearing CTRL.EVICT_EN stops new evictions, and the one in     |
|                                | flight completes. Setting CTRL.EVT_ISO is described in section |
|                                | 7.2. EVT_BASE reaches the engine only while no block is in     |
|                                | use.                                                           |
+--------------------------------+----------------------------------------------------------------+
| Counter read during traffic    | A counter is sampled in one core_clk cycle, and a read cannot  |
|                                | return a torn value. Counts that change during the read may or |
|                                | may not be included.                                           |
+--------------------------------+----------------------------------------------------------------+
| AXI4-Lite read and write       | The slave serves them in turn. Which goes first is free.       |
| waiting together               |                                                                |
+--------------------------------+----------------------------------------------------------------+
| CTRL.EVT_ISO during an         | Segments that arrive while the request is pending are dropped  |
| eviction                       | and answered abandon, so ABANDONED counts them. Evictions in   |
|                                | flight complete and partly filled header beats are written     |
|                                | before the engine reports idle and the clamps close.           |
+--------------------------------+----------------------------------------------------------------+
| Unannounced rail drop during   | The slice abandons the eviction when ``evt_off`` rises. The    |
| an eviction                    | segment stays on chip, ABANDONED counts it, and tail drops go  |
|                                | on.                                                            |
+--------------------------------+----------------------------------------------------------------+
| Rail off during a restore      | The egress stage ends a restored packet already begun with one |
|                                | extra beat carrying ``egrN_eop``, ``egrN_error`` and zero      |
|                                | data, after any beats of the slice still in flight for that    |
|                                | packet. Its credit is returned and it counts in RAIL_DROPS,    |
|                                | not in DEQ_PKTS. A restore request not yet taken is withdrawn. |
+--------------------------------+----------------------------------------------------------------+

7. Resets, Rail and the First Transfer
======================================

7.1 Resets
----------

The ports behave as follows during each reset alone and in the first cycles
after it.

+----------------+--------------------+--------------------------------------------------------------+
| Reset          | Ports              | While asserted, and the first transfer after                 |
+================+====================+==============================================================+
| core_rst_n     | ``enqN_``          | ``enqN_ready`` is low. It rises at most 8 cycles after       |
|                |                    | ``core_rst_n`` rises, and a beat offered in the first cycle  |
|                |                    | with ready high is taken.                                    |
+----------------+--------------------+--------------------------------------------------------------+
|                | ``deqN_``          | No credit is returned, and the scheduler's counter is reset  |
|                |                    | to 0. The slice then grants 8 credits, one ``deqN_credit``   |
|                |                    | pulse per cycle from the first cycle after its synchronized  |
|                |                    | reset releases. A request made in the first cycle that the   |
|                |                    | scheduler holds a credit is accepted. All queues are empty,  |
|                |                    | so it is answered empty and its credit returned.             |
+----------------+--------------------+--------------------------------------------------------------+
|                | ``egrN_``          | ``egrN_valid`` is low and stays low until a packet is        |
|                |                    | dequeued.                                                    |
+----------------+--------------------+--------------------------------------------------------------+
|                | ``s_axil_``        | Global registers answer normally, and the region counters    |
|                |                    | and EVT_FREE read 0. An access that reaches a slice while    |
|                |                    | the slice is in reset gets SLVERR. An access started after   |
|                |                    | ``enqN_ready`` rose gets OKAY.                               |
+----------------+--------------------+--------------------------------------------------------------+
|                | ``m_axi_``         | ``m_axi_aresetn`` is low and all valid outputs are 0. It     |
|                |                    | rises at least 16 cycles after the region leaves reset, and  |
|                |                    | the first address is issued no earlier than 16 cycles later  |
|                |                    | and only once the free list is ready, 2048 cycles after the  |
|                |                    | region leaves reset.                                         |
+----------------+--------------------+--------------------------------------------------------------+
| cfg_rst_n      | ``s_axil_``        | ``awready``, ``wready`` and ``arready`` are low, ``bvalid``  |
|                |                    | and ``rvalid`` are low, and ``s_axil_phase`` is 0. A         |
|                |                    | transaction in progress is lost, and the master must be      |
|                |                    | reset alike. The first address is taken in the first cfg_clk |
|                |                    | cycle with ``awready`` or ``arready`` high.                  |
+----------------+--------------------+--------------------------------------------------------------+
|                | other ports        | Unaffected. Traffic, eviction and restore continue. CTRL     |
|                |                    | returns to 0x00000002 and EVT_BASE to 0.                     |
+----------------+--------------------+--------------------------------------------------------------+
| region reset   | ``m_axi_``         | As under core_rst_n. On an unannounced drop the clamps close |
|                |                    | after the second rising edge of core_clk after               |
|                |                    | ``evt_pwr_good`` falls, or after the third when the fall     |
|                |                    | lands inside the synchronizer's setup window, and            |
|                |                    | ``m_axi_aresetn`` falls by the fifth. After power good       |
|                |                    | returns, with CTRL.EVT_ISO clear, the region leaves reset on |
|                |                    | the fourth rising edge of core_clk after evt_pwr_good rises. |
+----------------+--------------------+--------------------------------------------------------------+
|                | other ports        | On-chip traffic continues. Packets that touch external data  |
|                |                    | are dropped as described in section 7.2, and victims are     |
|                |                    | tail-dropped until the free list is ready again. The region  |
|                |                    | counters read 0 and restart from 0 when it leaves reset.     |
+----------------+--------------------+--------------------------------------------------------------+

7.2 Rail Going Off and Returning
--------------------------------

An announced drop starts with CTRL.EVT_ISO set. No new eviction is ordered and
no new restore is taken, and segments that arrive are dropped and answered
abandon. Transfers in flight complete, every partly filled header beat is
written out, and the engine reports idle. The clamps then close and the
region is held in reset, STATUS shows isolated and engine idle, and the rail
may go off. On an unannounced drop the clamps close and the region is reset
as soon as the synchronized power good falls, and the rail must stay within
its limits for 4 core_clk cycles after ``evt_pwr_good`` falls.

In both cases ``evt_off`` rises at the slices. Each slice marks the external
descriptors of its queues stale and handles them at dequeue time:

* Each request that reaches a stale block drops one packet, counts it in
  RAIL_DROPS and returns its credit, with no beat sent.
* A packet that has begun at the egress and runs into a stale block, or a
  restored packet cut by the rail, ends with one extra beat carrying
  ``egrN_eop``, ``egrN_error`` and zero data, and counts in RAIL_DROPS.
* A restore request not yet taken is withdrawn, and its packet dropped and
  counted the same way.

The rest of a packet dropped or ended this way is removed without waiting for
another request. A stale block in which no later packet starts leaves the
ring, and the packet's later segments on chip are freed without being sent.
FREE_SEGS and the ring places that admission needs are back to what the slice
holds within 100 cycles of the drop or of the extra beat.

``deqN_nonempty`` stays high for a queue with packets behind a stale block
until they have been requested. Nothing held on chip alone is lost, and the
egress never shows an unknown value.

When power good returns and CTRL.EVT_ISO is clear, the region leaves reset,
``m_axi_aresetn`` rises at least 16 cycles later, the free list is rebuilt in
2048 cycles and STATUS[3] rises. Eviction resumes after that.
