=====================================================
medora-pbm Design Review
=====================================================

1. Scope
========

The plan of medora-pbm was checked before design work began, against the
requirements alone, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults shown by a
failing case were kept. The plan was then fixed, and the revised plan was
checked again in the same way. Each fault below names the test or run that
covers it. Bench runs are runs of the top testbench, and the Murphi models are
run by ``make model``.

Severity is serious where data is lost, the block stops, or a target of the
specification is missed, and moderate where a margin is at risk.

2. Findings on the First Plan
=============================

The findings on the first plan are grouped by ordinary operation (O), limits,
errors and mode changes (L) and budgets (B).

+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| ID  | Failing case                    | Severity | Fix, or reason for none             | Covered by              |
+=====+=================================+==========+=====================================+=========================+
| O1  | One-beat cells of many queues   | serious  | A queue's beats continue the bank   | ``+test=banks``         |
|     | sit in one bank, and a          |          | rotation across its cells, which    |                         |
|     | round-robin dequeue reads that  |          | bounds a same-bank read run by      |                         |
|     | bank for up to QUEUES cycles. A |          | QUEUES. A packet may start one bank |                         |
|     | four-beat holding buffer        |          | later to avoid the read bank, and   |                         |
|     | overflowed after 19 beats of a  |          | the holding buffer is sized to the  |                         |
|     | 64-beat enqueue, and enqueue    |          | remaining bound (see A1).           |                         |
|     | ready fell.                     |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| O2  | Four single-port 64-bit macros  | serious  | Eviction beats go from the eviction | ``+test=workload``      |
|     | give one 256-bit access per     |          | bus to the W output stage, and      | (evict_rate_pct,        |
|     | cycle, and a beat written and   |          | the staging buffer holds beats only | restore_rate_pct)       |
|     | read again costs two. Passing   |          | while W is stalled, the slice's     |                         |
|     | all evicted and restored beats  |          | eviction read pausing while it      |                         |
|     | through the buffers capped each |          | drains. Restored beats are buffered |                         |
|     | stream at 109 Gb/s.             |          | only while ahead of the egress,     |                         |
|     |                                 |          | which drains the buffer at one beat |                         |
|     |                                 |          | per cycle while R is held, and R    |                         |
|     |                                 |          | passes straight through once it is  |                         |
|     |                                 |          | empty.                              |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| O3  | Evicting the segment behind the | serious  | The data is copied first, and the   | ``+test=evict_race``,   |
|     | head takes 17 cycles or more,   |          | queue-state update commits on the   | Murphi pipeline model   |
|     | and the dequeue reached it      |          | write response only if the segment  |                         |
|     | first, and the later commit     |          | is still at least two places behind |                         |
|     | freed or sent again unread      |          | the head and its block has no       |                         |
|     | beats. A segment added to a     |          | restore issued. Otherwise the       |                         |
|     | block whose restore was already |          | eviction is abandoned and the       |                         |
|     | issued was skipped.             |          | segment stays on chip. Blocks are   |                         |
|     |                                 |          | only appended to.                   |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| O4  | A growing queue in a slice      | serious  | A queue whose ring holds 8 or more  | ``+test=paused_port``   |
|     | above its low-water mark got no |          | descriptors asks for eviction       |                         |
|     | eviction and stopped at 16      |          | itself. Eviction takes the oldest   |                         |
|     | on-chip segments, and           |          | on-chip segment behind the last     |                         |
|     | newest-first eviction opened    |          | external block, or with none the    |                         |
|     | one block per segment.          |          | oldest at least two places behind   |                         |
|     |                                 |          | the head, appends it to that block  |                         |
|     |                                 |          | and compacts the ring.              |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| O5  | With four-cell segments, 32     | serious  | Segments are two cells, 128 per     | ``+test=short_packets`` |
|     | queues of five one-cell packets |          | slice, and an open tail segment is  |                         |
|     | held all 64 segments of a slice |          | freed when its queue empties.       |                         |
|     | for 10 KB of data, with nothing |          |                                     |                         |
|     | to evict.                       |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| L1  | The clamp enable came from      | serious  | The board drops the pin 4 core_clk  | four-state clamp        |
|     | flip-flops alone. An            |          | cycles before the rail leaves its   | simulation, scan flush  |
|     | unannounced drop passed the     |          | limits, and the enable takes the    | with the rail on,       |
|     | dying region's outputs for the  |          | synchronized power good and the     | ``+test=rail``          |
|     | synchronizer's latency, and in  |          | isolation register. The             |                         |
|     | scan, shifted values could open |          | synchronizer's flops are in no      |                         |
|     | the clamps onto an unpowered    |          | chain, so in test mode the enable   |                         |
|     | region.                         |          | follows the pin through them.       |                         |
|     |                                 |          | Software sets CTRL.EVT_ISO and sees |                         |
|     |                                 |          | the engine idle before the rail may |                         |
|     |                                 |          | go off.                             |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| L2  | After a rail cycle a queue      | serious  | The free list is rebuilt after each | ``+test=rail``,         |
|     | holding a block waited forever  |          | region reset, core reset included.  | ``+test=resets``        |
|     | for its restore, and the        |          | When the rail goes off, announced   |                         |
|     | rebuilt free list could hand    |          | or not, each slice drops the        |                         |
|     | the block to another queue. A   |          | packets that touch an external      |                         |
|     | core reset cleared the maps but |          | descriptor and counts them, and a   |                         |
|     | not the free list, cut AXI4     |          | packet in progress is ended with    |                         |
|     | bursts and lost the scheduler's |          | the error flag. The controller's    |                         |
|     | credits.                        |          | AXI4 port and the scheduler's       |                         |
|     |                                 |          | credit counter are reset with       |                         |
|     |                                 |          | ``core_rst_n``, as the integration  |                         |
|     |                                 |          | notes state.                        |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| L3  | Sixty-four one-beat packets to  | serious  | A packet is admitted on its start   | ``+test=limits``        |
|     | a paused queue filled its ring, |          | beat only with 8 free segments in   |                         |
|     | and the next packet held        |          | the slice and 8 free descriptors in |                         |
|     | enqueue ready low for all       |          | the ring. Otherwise it is accepted, |                         |
|     | queues. A packet with no end    |          | discarded whole and counted. A      |                         |
|     | could not be dropped.           |          | packet is cut at beat 64 and        |                         |
|     |                                 |          | flagged. Enqueue ready is low only  |                         |
|     |                                 |          | in reset.                           |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| L4  | The only class-0 queue held one | serious  | Tail drop takes only complete       | ``+test=tail_drop``     |
|     | packet that was being sent, and |          | packets that start after the one    |                         |
|     | the selector dropped it as the  |          | requested or being sent, and a      |                         |
|     | tail.                           |          | queue without one is not a victim   |                         |
|     |                                 |          | for drop. A request to an empty     |                         |
|     |                                 |          | queue is answered with no beat, its |                         |
|     |                                 |          | credit returned and counted.        |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| L5  | The only decoder was on the     | serious  | ``pbm_evict_src`` decodes and       | ``+test=ecc``           |
|     | dequeue path, so single errors  |          | corrects, one uncorrectable flag    |                         |
|     | were evicted uncorrected and    |          | per beat is kept in the block       |                         |
|     | double errors left without a    |          | header, and a flagged restored beat |                         |
|     | flag.                           |          | raises ``egrN_error``. The staging, |                         |
|     |                                 |          | restore and external copies are     |                         |
|     |                                 |          | otherwise unprotected, as the       |                         |
|     |                                 |          | specification states.               |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| B1  | The port rate of the staging    | serious  | The fix of O2.                      | ``+test=workload``      |
|     | and restore buffers, the        |          |                                     |                         |
|     | bandwidth side of O2.           |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| B2  | One metadata beat per 16 data   | moderate | The cell fields and error flags of  | ``+test=workload``      |
|     | beats left 205 Gb/s of payload. |          | a block's segments go in a header   |                         |
|     |                                 |          | of 8 beats, each written once. A    |                         |
|     |                                 |          | full block is then 98.4% payload.   |                         |
|     |                                 |          | ``evict_rate_pct`` counts W beats,  |                         |
|     |                                 |          | and the specification states the    |                         |
|     |                                 |          | payload share.                      |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| B3  | The top's 2.0% share of IR drop | serious  | M8 and M9 meshes at least twice as  | floorplan IR run, both  |
|     | may not close. SRAM power alone |          | dense as the platform default, fed  | levels                  |
|     | is about 2 W/mm2 in a slice and |          | across each bump's footprint. The   |                         |
|     | each rail has one bump per      |          | split between the levels is         |                         |
|     | 5,000 um2, which scales to      |          | confirmed or moved by an IR run at  |                         |
|     | about 3.3% at peak.             |          | the floorplan stage with the real   |                         |
|     |                                 |          | bumps as sources and the macro      |                         |
|     |                                 |          | power entered.                      |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| B4  | The region strip is narrower    | moderate | The strip is 50 um wide and centred | floorplan IR run,       |
|     | than the bump pitch and could   |          | on a bump column with at least      | VDD_EVT figure          |
|     | have no VDD_EVT bump, feeding   |          | three VDD_EVT sites over it. The    |                         |
|     | the free-list macro from about  |          | always-on corridor and the clamps   |                         |
|     | 175 um away, about 3.6% drop.   |          | lie beside it.                      |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+

3. Findings on the Revised Plan
===============================

The revised plan showed the following faults, each fixed before the RTL was
written.

+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| ID  | Failing case                    | Severity | Fix, or reason for none             | Covered by              |
+=====+=================================+==========+=====================================+=========================+
| A1  | 32 one-beat packets of 32       | serious  | A packet's first cell starts one    | ``+test=banks``         |
|     | queues whose next cells all     |          | bank later when the natural bank    |                         |
|     | start in bank 0 are written     |          | carries more held beats or the      |                         |
|     | while 32 round-robin dequeues   |          | dequeue read, so aligned one-beat   |                         |
|     | read bank 0. 32 beats wait,     |          | writes move to the next bank.       |                         |
|     | which overflows a holding       |          | Two-beat packets can still put      |                         |
|     | buffer of QUEUES/4 + 2.         |          | every second beat on the read bank, |                         |
|     |                                 |          | so the holding buffer has           |                         |
|     |                                 |          | QUEUES/2 + 2 entries (14 at 24      |                         |
|     |                                 |          | queues). Eviction                   |                         |
|     |                                 |          | reads yield while more than half of |                         |
|     |                                 |          | them are in use.                    |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| A2  | With the region off, a 64-beat  | serious  | The ring mark orders eviction only. | ``+test=tail_drop``     |
|     | packet was tail-dropped from an |          | Tail drop is ordered only for a     |                         |
|     | almost empty slice, because the |          | slice below its low-water mark.     |                         |
|     | ring mark made its queue a      |          |                                     |                         |
|     | victim.                         |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| A3  | Prefetched data of one queue    | serious  | Each slice has a 64-row partition   | ``+test=workload``,     |
|     | filled the restore buffer while |          | of the restore buffer, and reads    | Murphi message model    |
|     | another queue's restore waited  |          | are issued only into reserved space |                         |
|     | for space, and the slice hung.  |          | of it, so R never blocks. A slice   |                         |
|     |                                 |          | restores one queue at a time, and a |                         |
|     |                                 |          | block is freed only after its data  |                         |
|     |                                 |          | has been sent.                      |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| A4  | The headers of the open blocks  | serious  | Only the current header beat of     | ``+test=paused_port``,  |
|     | did not fit the staging buffer, |          | each open block is staged, one row  | ``+test=workload``      |
|     | and a full header of 60 entries |          | per queue. Eight header beats are   |                         |
|     | does not fit four beats.        |          | reserved at the start of each       |                         |
|     |                                 |          | block, and slots are 256-byte       |                         |
|     |                                 |          | aligned.                            |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| A5  | An abandoned eviction followed  | serious  | At most one eviction is in flight   | ``+test=evict_race``,   |
|     | by a committed one of the same  |          | per slice, so evictions of one      | Murphi message model    |
|     | queue restored the wrong        |          | queue never overlap. The Murphi     |                         |
|     | segment.                        |          | message model covers commit and     |                         |
|     |                                 |          | abandon.                            |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| A6  | After an unannounced rail drop  | serious  | The new always-on output            | ``+test=rail``,         |
|     | the memory controller was left  |          | ``m_axi_aresetn`` resets the        | four-state clamp        |
|     | in the middle of a burst.       |          | controller's AXI4 port on each      | simulation              |
|     |                                 |          | region reset and for 16 cycles      |                         |
|     |                                 |          | after, and the engine waits 16      |                         |
|     |                                 |          | cycles more before its first        |                         |
|     |                                 |          | transfer.                           |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+

4. Checked and Found Sound
==========================

The following were recomputed and need no change: the count of 97 macros,
ceil(QUEUES/16) map macros, 32-bit descriptors, the 870 Gb/s and 218 Gb/s
arithmetic, the divider bypass in shift, the pin counts on all edges, a
dequeue latency of 7 to 8 cycles at the slow corner, the scaling of 3% at
1.25 times peak to 2.4% at peak, and the cell ceilings with the macros' hold
buffers included.

Note that A1 enlarges the holding buffer from 8 to 14 entries at 24 queues,
about 1,800 flip-flops per slice, and one eviction in flight per slice (A5)
makes the 218 Gb/s eviction rate depend on the memory controller's write
response latency. Both are stated in the specification, section 9. The cell
count is open as F5 below, and the eviction rate stays open until the
workload run measures ``evict_rate_pct``.

5. Open Faults and Weaknesses
=============================

The RTL as it stands has the faults below (F), and does not carry every rule
of the Murphi models (W). The rules and how the RTL carries them are listed
in the specification, section 4.8.

+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| ID  | Failing case                    | Severity | Fix, or reason for none             | Covered by              |
+=====+=================================+==========+=====================================+=========================+
| F1  | A packet whose first segments   | serious  | None yet. Prefetch ahead of the     | ``+test=workload``      |
|     | stay on chip while a later      |          | head for such a continuation is not | (beat_rate_pct 45.2)    |
|     | segment lies in an external     |          | built.                              |                         |
|     | block pauses at the boundary    |          |                                     |                         |
|     | for the external read latency.  |          |                                     |                         |
|     | Dequeue falls below one beat    |          |                                     |                         |
|     | per cycle whenever such packets |          |                                     |                         |
|     | are restored, with a gap inside |          |                                     |                         |
|     | the packet.                     |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| F2  | A restored packet is followed   | moderate | None yet. The restore rate stays    | ``+test=workload``      |
|     | by 4 idle cycles on its egress. |          | below one beat per cycle.           | (restore_rate_pct)      |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| F3  | Crossing into a new block costs | moderate | None yet. Prefetch runs only within | ``+test=workload``      |
|     | a cold header read of 61 to 92  |          | the block being sent.               | (restore_rate_pct)      |
|     | cycles.                         |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| F4  | The restore buffer is split     | moderate | Accepted. The split keeps one       | ``+test=workload``      |
|     | into four partitions of 64      |          | slice's prefetch from blocking      |                         |
|     | rows, a 56-beat data ring and 8 |          | another (A3).                       |                         |
|     | header rows each, so prefetch   |          |                                     |                         |
|     | is bounded by 56 beats per      |          |                                     |                         |
|     | slice.                          |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| F5  | Trial synthesis maps the slice  | serious  | QUEUES was set to 24, and the queue | runs/trial_synthesis.rs |
|     | to 80,368 cells at 32 queues    |          | state, eviction source and bank     | t,                      |
|     | and 67,645 at 24, against a     |          | scheduler were reworked. The slice  | runs/slice_rework.rst   |
|     | ceiling of 48,000 (estimates    |          | now synthesizes to 60,381 cells,    |                         |
|     | before placement).              |          | inside the 1.5 times that sign-off  |                         |
|     |                                 |          | allows at synthesis but still over  |                         |
|     |                                 |          | 48,000 when placed (66,040).        |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| F6  | Above 32 queues the staging     | moderate | QUEUES is 24. The layout must       | none                    |
|     | buffer's header rows reach the  |          | change before it is raised.         |                         |
|     | open-block entries at row 128.  |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| F7  | A tail drop that cut the tail   | serious  | Fixed. The drop is given up at      | workload seeds 1 to 70, |
|     | segment back to its cell 0      |          | commit when the head has passed the | tail_drop 1 to 20       |
|     | could commit after the dequeue  |          | cell it keeps, and the next order   | (runs/slice_rework.rst) |
|     | had moved the head into cell 1  |          | scans again.                        |                         |
|     | of that segment. The head then  |          |                                     |                         |
|     | lay beyond the tail and the     |          |                                     |                         |
|     | segment was never freed         |          |                                     |                         |
|     | (workload seed 50).             |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W1  | Rule M1 was carried only in     | serious  | Fixed. The slice abandons its       | ``+test=resets`` drops  |
|     | part. An unannounced rail drop  |          | eviction when ``evt_off`` rises,    | the rail inside a W     |
|     | during an eviction copy or      |          | and the mux hands the region a beat | burst and checks that   |
|     | before its write response       |          | only when the clamped ready takes   | every slice evicts      |
|     | left the slice waiting for a    |          | it.                                 | again afterwards        |
|     | response that never comes, and  |          |                                     |                         |
|     | it took no further eviction or  |          |                                     |                         |
|     | tail-drop order.                |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W2  | Rule M4 is not carried. No mark | moderate | Safe while tail drop and eviction   | ``+test=evict_race``    |
|     | is kept on the segment under    |          | share one order sequencer per       | covers the dequeue side |
|     | eviction.                       |          | slice, and the victim offset        |                         |
|     |                                 |          | catches a free by the dequeue.      |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W3  | Rule M5 was not carried. A      | serious  | Fixed. A queue that holds a stale   | ``+test=rail``          |
|     | queue was evicted behind blocks |          | descriptor has no eligible segment, |                         |
|     | lost with the rail. The rest of |          | and no restore is asked while the   |                         |
|     | a 64-beat packet dropped at a   |          | rest of a dropped packet is         |                         |
|     | stale block was then written to |          | skipped.                            |                         |
|     | a new block and restored as a   |          |                                     |                         |
|     | packet of its own from beat 40. |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W4  | Rule P1 is carried for merges   | moderate | None yet. The queue-state copies    | none                    |
|     | only. A commit that opens a     |          | are placed by the advanced head and |                         |
|     | block is judged on the head     |          | stay right. No failing case has     |                         |
|     | before that cycle's advance,    |          | been run on the RTL.                |                         |
|     | and can land one place behind   |          |                                     |                         |
|     | the head.                       |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W5  | A merge four or more places     | serious  | Holes lie together behind the       | ``+test=paused_port``   |
|     | behind the head left a hole     |          | newest block. A commit whose victim |                         |
|     | that cost a ring place until    |          | is the last closed segment brings   |                         |
|     | the head passed it. A queue     |          | the tail down to the place after    |                         |
|     | whose head stood still took an  |          | the block and gives every hole back |                         |
|     | 8-beat packet every 78 cycles.  |          | (specification, section 4.4). A     |                         |
|     | After one block, each merge     |          | queue that holds a block and has no |                         |
|     | into the next block cost a      |          | request waiting is at its ring mark |                         |
|     | place, and admission refused    |          | whenever it has an eligible segment |                         |
|     | every packet from the 69th on.  |          | (section 4.2), so segments behind   |                         |
|     |                                 |          | the block leave as they close.      |                         |
|     |                                 |          | Holes remain only while segments    |                         |
|     |                                 |          | behind them wait for eviction.      |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W6  | The read engine applies its     | moderate | Accepted on the argument that a     | ``+test=evict_race``,   |
|     | head events one cycle late and  |          | commit is applied in its own cycle  | workload seed sweep     |
|     | reads the queue whose event is  |          | and the read engine takes the next  |                         |
|     | still in its register through   |          | descriptor a cycle later, so a      |                         |
|     | that event, so it can be one    |          | committed segment is never read     |                         |
|     | event ahead of the head that a  |          | from chip. Not model-checked.       |                         |
|     | commit is tested against. The   |          |                                     |                         |
|     | margin of the commit test is    |          |                                     |                         |
|     | then one place, not two. The    |          |                                     |                         |
|     | Murphi pipeline model still has |          |                                     |                         |
|     | the one-cycle update without    |          |                                     |                         |
|     | this register.                  |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W7  | Tail drop acted on occupancy    | serious  | Fixed. The slice withdraws its      | ``+test=tail_drop``     |
|     | from before the slice's         |          | victim and mark valids while it     | (drops in a row)        |
|     | previous order. With class 0    |          | works on an order and restarts its  |                         |
|     | queues 1 (12 segments, last     |          | sweep when it is idle again, so the |                         |
|     | packet of 4) and 2 (9 segments, |          | next order sees the last one's      |                         |
|     | last packet of 5) and LOW_WATER |          | effect and the low state after its  |                         |
|     | five above the free count,      |          | frees (specification, section 4.2). |                         |
|     | queue 1 lost two packets and    |          |                                     |                         |
|     | queue 2 none. A drop whose four |          |                                     |                         |
|     | segments ended the low state    |          |                                     |                         |
|     | was followed by a second drop   |          |                                     |                         |
|     | in the same slice.              |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| W8  | Eligibility took a victim two   | serious  | Fixed. One rule in                  | Murphi pipeline model,  |
|     | places behind the head behind   |          | ``pbm_eligible``, used by the order | wrong rule              |
|     | holes, while a merge there      |          | sequencer and the occupancy sweep,  | ``eligible_two_places_  |
|     | needs holes + 4 places and a    |          | asks for holes + 4 places behind    | behind_holes``          |
|     | new block holes + 3. With the   |          | holes, the need of a merge, since   |                         |
|     | head standing, as during the    |          | the order cannot know whether the   |                         |
|     | restore of the head block, the  |          | top appends or opens a block        |                         |
|     | commit abandoned every such     |          | (specification, section 4.3, rule   |                         |
|     | eviction and the occupancy      |          | P7).                                |                         |
|     | sweep ordered the same segment  |          |                                     |                         |
|     | again, so W carried writes that |          |                                     |                         |
|     | were all thrown away.           |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+


6. Review of the Tail-Down Commit and the Header-Write Abort
============================================================

Two protocol steps were added after the first review: the tail-down commit
with the holes kept behind the newest block (``pbm_evict_src``,
``pbm_qstate``, specification, section 4.4), and the abort of a block whose
header write failed (``pbm_evt``, ``pbm_deq``, ``pbm_egress_stage``,
specification, sections 4.6 and 4.7). They were reviewed by reading the RTL
against the specification and by bringing each step into its Murphi model as
the RTL does it. The pipeline model now takes every commit form of section
4.4 and the hole skip of the dequeue. The message model now writes block
headers, answers them OKAY or SLVERR, tests and clears the failed mark and
restores the rest of a dropped packet without sending it.

Both models pass with every cover point reached, the tail-down commit of a
merge and of a new block, beside a closing tail, included (``make model``,
Queue Protocol Model Check, section 4). No counterexample was found against
the RTL's rules. The findings below are faults of the steps that the review
can show, or parts that it did not check.

+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| ID  | Failing case                    | Severity | Fix, or reason for none             | Covered by              |
+=====+=================================+==========+=====================================+=========================+
| R1  | A shift in the cycle that a     | moderate | None, the RTL is frozen. The word   | Murphi pipeline model,  |
|     | refill lands writes the stale   |          | is never read while it lies at      | cover point ``map word  |
|     | second register to the map word |          | offset 0 or 1: the refill reads     | at offset 1 behind the  |
|     | at the new offset 1             |          | offset 2, the eviction source reads | second register``; the  |
|     | (``pbm_evict_src``,             |          | at or behind the newest block, and  | ring invariants walk    |
|     | ``moved_second``), while the    |          | a tail drop stops at external data. | the registers there     |
|     | second register takes the       |          | A new reader of the map at those    |                         |
|     | refilled descriptor. The map    |          | offsets would take a freed          |                         |
|     | then names a freed segment      |          | descriptor. Taking the moved second |                         |
|     | there until the head passes.    |          | from the refill data, as the first  |                         |
|     |                                 |          | register's advance does, would      |                         |
|     |                                 |          | remove the case.                    |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| R2  | The victim-last register is     | serious  | None needed. The register is judged | Murphi pipeline model,  |
|     | judged on the cycle before the  |          | on the cycle before and cleared by  | wrong rules             |
|     | commit. Without its clear on a  |          | a close in that cycle, and a close  | ``victim_last_without_  |
|     | close in that cycle, the tail   |          | in the commit cycle is moved down   | close_clear`` and       |
|     | came down past the segment just |          | with the tail (``after_descriptor`` | ``tail_down_without_    |
|     | closed, and without the moved   |          | and ``close_partner``).             | closing_tail``; bench   |
|     | close the closed tail was lost. |          |                                     | ``+test=paused_port``   |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| R3  | The mark test waits until no    | moderate | None yet. Not checked, since the    | none                    |
|     | header write of any block is    |          | message model has one queue. The    |                         |
|     | outstanding (``header_writes``  |          | workload run measures the restore   |                         |
|     | in ``pbm_evt``). While other    |          | rate, which would show the wait.    |                         |
|     | queues' header beats are        |          |                                     |                         |
|     | written back to back, a cold    |          |                                     |                         |
|     | restore can wait for a gap.     |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| R4  | A failed mark left set on a     | serious  | None needed. The test clears the    | Murphi message model,   |
|     | freed block would abort the     |          | mark in its read and write of the   | wrong rule              |
|     | next restore of the block when  |          | staging word, and the region reset  | ``abort_keeps_mark``    |
|     | it is reused, and drop good     |          | clears every mark.                  |                         |
|     | packets.                        |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| R5  | A mark tested before the        | serious  | None needed. The test waits for     | Murphi message model,   |
|     | block's header write is         |          | every header write to be answered.  | wrong rule ``mark_      |
|     | answered would let the block be |          |                                     | tested_before_header_   |
|     | restored and its packets sent   |          |                                     | answer``; bench rail    |
|     | although they are counted as    |          |                                     | run with header writes  |
|     | dropped.                        |          |                                     | answered SLVERR         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+
| R6  | The rest of a packet dropped at | moderate | None. The model needs 6 packets per | Murphi message model at |
|     | a failed block that lies in a   |          | run for the case, which passed once | 6 packets, run once     |
|     | later, good block is asked with |          | (4,779,021 states, 241 s) but is    |                         |
|     | ``restore_discard``. It has not |          | too slow for the wrong rules, so    |                         |
|     | been seen taken in simulation,  |          | ``make model`` runs 5.              |                         |
|     | and ``make model`` does not     |          |                                     |                         |
|     | reach it.                       |          |                                     |                         |
+-----+---------------------------------+----------+-------------------------------------+-------------------------+

The review did not check the following, and the models leave them out
(Queue Protocol Model Check, section 7):

* Two descriptors per map word, so the partner writes of a close beside a
  commit, the victim partner updated by a close and the posted write buffer.
* Closed segments of one cell. The victim offset is not counted down when
  such a segment ends, a weakness that the README lists, and the model
  cannot show it.
* The read engine's event register (W6), tail drop beside holes, and the
  rail with holes in the ring.
* A header beat that fails while its block still takes appends, a mark test
  that waits for other queues' header writes (R3), and the one-request-per-
  packet drop of a stale block.
* Timing. Neither model is cycle-accurate for the top, and no bench run was
  made for this review.
