=================================================
Slice Timing: Second RTL Rework and Placed Repair
=================================================

1. Cause
========

With the map macros in the northwest corner (runs/slice_map_corner.rst) the
slice of 412da87 placed at -0.179 ns, and on the middle-map floorplan the
worst pairs were the read engine's loop (-661 ps), the read requests into the
banks (-528 ps), the eviction source's busy check (-679 ps), and the queue
state's per-queue update (1,881 endpoints at -200 ps).

2. Fix
======

Read side (pbm_deq, pbm_bank_sched, pbm_egress, pbm_secded_dec):

- The queue in service is a registered one-hot and binary copy, chosen a
  cycle ahead from the next active flag, the FIFO pop and the FIFO's next
  head, so the 24-way state select reads registers. The pending-event and
  refill compares are registered, and the stale-block drop after a rail-off
  takes two steps.
- The dequeue read request is registered once more at the bank scheduler,
  ahead of every bank compare. The dequeue latency of an on-chip head becomes
  9 cycles (limit 10). The holding-buffer bound and the start-bank rule are
  unchanged.
- The egress registers its lane error flags before the ECC counters, and the
  decoder takes its corrected flag from a table of the 72 single-error
  syndromes.

Eviction and queue state (pbm_evict_src, pbm_qstate, pbm_map, pbm_enq):

- The segment under the busy check comes from a register loaded a cycle
  ahead. The merge test and the drop abort use registered counts.
- Each queue decides its own head move from its count and tail, keeps its
  tail slot in a register, and the commit queue's head and tail slot are
  copied into registers, each copy checked by an assertion.
- The map holds the source of its read word one-hot in flops, and the
  enqueue holds its packet's queue as a register with a one-hot select.

Flow: setup repair now runs after the resizer, ahead of legalization
(flow/common/place_repair.tcl, POST_RESIZE_TCL), with at most 10 passes over
the worst 5% of endpoints.

3. Results
==========

Each change was placed alone on the middle-map floorplan, and the merged RTL
(commit 8ff9f6a) on the corner floorplan (SS, 5% derate, 35 ps uncertainty,
placement parasitics, ideal clocks, typical-only SRAM views, so every slack is
an estimate). The figures are listed below.

========================================  ===============  ===============  ===============
Figure                                    Read side        Eviction side    Merged, corner
========================================  ===============  ===============  ===============
Cells at synthesis                        62,429           61,563           63,595
WNS / TNS at detailed placement           -184 / -9.0 ns   -250 / -11.7 ns  -222 / -140 ns
Overflowed tiles, global placement        \-               \-               16.12%
========================================  ===============  ===============  ===============

The merged RTL's violating endpoints at detailed placement, by start and end
unit (worst slack in ps)::

    u_evict_src -> u_map          255 endpoints  worst  -222.2
    u_evict_src -> u_qstate      2136 endpoints  worst  -147.0
    u_evict_src -> u_evict_src     80 endpoints  worst  -123.6
    (slice level) -> u_occupancy    2 endpoints  worst   -50.1
    u_deq -> u_deq                 19 endpoints  worst   -48.3

The worst of them ran from the eviction source's external count through
slow OR cells (OR4x1 at 141 ps) into the map's candidate word, on cells that
placement had left at their first size. Setup repair on that placed database,
followed by legalization, gave the figures below.

==============================  ==============  ==============
Figure                          Placed          Repaired
==============================  ==============  ==============
WNS                             -0.222 ns       -0.005 ns
TNS                             -140.3 ns       -0.012 ns
Cells changed                   \-              168 Vt swaps, 37 upsized, 3 buffers
Repair time                     \-              246 s
==============================  ==============  ==============

The repaired figure is within the target of -0.059 ns. It comes from the
repair script run by hand on the placed database. The CI dry run of d45cfea
then ran the whole flow from synthesis on a clean clone, with the repair after
the resizer and the die grown to 250.56 x 174.96 um for 54% at the floorplan:

==============================  ==========================
Figure                          CI dry run of d45cfea
==============================  ==========================
Cells at synthesis / placed     63,613 / 68,509
Repair after the resizer        410 cells resized (339 Vt), 17 buffers, 98 s
WNS / TNS, detailed placement   +0.004 ns / 0
SLVT share                      12.3%
Overflowed tiles, placement     19.24%
==============================  ==========================

4. Open
=======

- The merged RTL's dequeue rate on the workload rises to 40.8% (seed 1) and
  the dequeue latency to 9 cycles.
- 16.12% of global-placement tiles overflow, against 13.10% for the 412da87
  netlist in the same floorplan. The route stage's global route judges it.
- The register copies added to the queue state take it from 17,841 to about
  22,500 cells, and the slice synthesizes to 63,595 cells against the 48,000
  of the limits (the size check allows 1.5 times at synthesis).
- The read engine's stale-count compare, deq_nonempty's reset and the
  queue-quiet path are known to reach -50 to -180 ps in some placements.

5. Workload Faults of the Merged RTL
====================================

5.1 Eligibility
---------------

On aa16c3a (the RTL of d45cfea) the workload run failed the eligibility
check on seeds 17, 30, 40 and 54 of 1 to 70. Seed 34 passed. The failing
lines read::

    seed 54  CHECK FAIL cycle 4170: slice 2 queue 16 evicted a segment starting at packet 1 beat 8 while a request waited
    seed 17  CHECK FAIL cycle 9527: slice 0 queue 0 evicted a segment starting at packet 28 beat 16 while a request waited

The failures have two causes, found by printing the order decision of the
eviction source and the request path of the read engine in a debug build
under ``build/``.

In seed 54 the order for queue 16 was decided in the cycle after the read
engine moved the head to slot 6. The second descriptor copy is refilled from
the map one cycle after an advance, so in that cycle it still held slot 6,
which ends packet 0. The segment in slot 8, the middle of packet 1, was
taken as starting a packet while the request for packet 1 had waited 100
cycles. The eviction source now holds the order in its decide state while
the queue state's registered refill flag names the order's queue, and
decides in the next cycle. The added logic is a compare of two registers and
an AND on the two choose terms.

In the other failures the request had been answered with no beat. The
queue's complete packets were tail-dropped while the request was on its way
on a stale ``deqN_nonempty``, and the slice answered empty in the cycle after
the request arrived (seed 17: request at cycle 9316, empty answer at 9317,
order decided at 9513 with no request in the slice). The testbench keeps
such a request in its list until a later packet of the slice starts, so its
check still counts it as waiting. This is a testbench fault, and the
specification now states that an answered request does not wait. After the
fix the same check fails seeds 43, 45 and 47, each on a request that the
slice answered empty in the cycle after it arrived.

Those three seeds fail on the testbench fault as well. In each the request
was made on a stale ``deqN_nonempty`` after tail drops, the slice answered it
empty in the cycle after it arrived, and the request was never in the
slice's request FIFO. The slice's empty answers and eviction decisions,
printed in a debug build under ``build/``, read as follows for seed 43
(slice 2, queue 8)::

    T 19191 R 2 8
    P2 19192 empty_answer q=8
    P2 19549 decide_evict q=8 quiet=1 front_ends=0 has_ext=0 waiting=000eec
    T 19558 S 2 8 187 0

At the decision the FIFO held requests for queues 2, 3, 5 to 7 and 9 to 11.
Seed 45 answered at 15053 a request made at 15052 and decided at 15472, and
seed 47 answered at 8592 a request made at 8591 and decided at 8991.

The check now notes an eviction on each open request of the queue and fails
the run only when one of those requests is later served with a packet. A
packet answers the oldest open request of its queue that was sampled no
earlier than the packet's end beat, and every request ahead of it got no
beat. That rule moved 277 matches in 80 runs (workload seeds 1 to 70 and the
other ten runs), where packets refused at admission had left the testbench
expecting packets that the slice never stored. No packet was served to a
request sampled before its end beat. The results on the RTL of 025357e are
shown below.

==================================  =========================  ===============
Run                                 Previous check             Corrected check
==================================  =========================  ===============
Workload, seeds 1 to 70             67 pass (43, 45, 47 fail)  70 pass
``make bench``, eleven runs         not run                    11 pass
``make check-model``                not run                    pass
``make bench-fails``, seeds 1 to 3  not run                    3 fail
==================================  =========================  ===============

The bad case of ``make bench-fails`` removes the FIFO term from the slice's
quiet flag, and each seed then fails the check on a request served with the
packet that the eviction split. The figures of workload seed 1 did not
change (``beat_rate_pct`` 31.0, ``evict_rate_pct`` 60.3,
``restore_rate_pct`` 45.7), and its transcript is the same line for line. A
request still open at a core reset is forgotten with the queue state and is
not judged.

5.2 Dequeue Rate and the Drain Cycle
------------------------------------

The drain state costs one cycle per restore request, 74 cycles of the
16,000-cycle window on slice 3 of seed 1. Nearly every request opens a new
block context in the region (411 of 427 requests of seed 1), and the slice's
read engine waits about 150 to 170 cycles from its request to the done
answer. The slices therefore spend 75 to 80% of the window waiting for
restores, and the order of evictions and requests decides how many packets
are split between chip and block. The per-request figures of seed 1 are
listed below for aa16c3a, the same RTL without the drain cycle, and this
change.

=====================================  ==========  ==============  ===========
Figure, seed 1                         aa16c3a     without drain   this change
=====================================  ==========  ==============  ===========
Restore requests in the window         296         280             296
Requests continuing a packet           162         146             159
Cycles in restore, slice 3             12,740      10,849          12,657
Packets started, slice 3               142         200             142
beat_rate_pct                          30.9        38.9            31.0
=====================================  ==========  ==============  ===========

Without the drain cycle only 9 of seeds 1 to 20 pass. The rest stop on the
egress stage's assertion that a restored beat and a slice beat meet. The
beat rate of seed 1 is the lowest of the 70 seeds in both versions, and the
mean over seeds 1 to 70 is 40.0 in both. The fall on seed 1 therefore comes
from a different sequence of evictions, not from the cost of the cycle.

The drain cycle is now taken only when a bank read was issued in the cycle
before the request, the one case in which the two beats can meet. The
requests that follow a done answer skip it, 62 of 421 in seed 1.

5.3 Results
-----------

The figures before and after both fixes are listed below.

=====================================  ===============  ===============
Figure                                 aa16c3a          this change
=====================================  ===============  ===============
Workload seeds 1 to 70 passing         66               67
Eligibility failures, design cause     1 (seed 54)      0
Eligibility failures, empty answers    4                3 (43, 45, 47)
beat_rate_pct, seed 1                  30.9             31.0
beat_rate_pct, seeds 1 to 70           40.0 mean        40.0 mean
                                       (30.9 to 53.5)   (31.0 to 51.5)
evict_rate_pct, mean of 1 to 70        56.3             55.7
restore_rate_pct, mean of 1 to 70      43.3             43.0
deq_latency_max                        9                9
Slice cells at synthesis               63,613           63,397
=====================================  ===============  ===============

The eleven listed bench runs, tail_drop seeds 1 to 20, and evict_race, rail,
paused_port and resets seeds 1 to 10 pass, as do ``make check-model`` and
``make xcheck`` on netlists synthesized from this change. The 63,613 cells
are from the CI dry run of d45cfea. The change adds about 37 generic gates
(24 in pbm_evict_src, 13 in pbm_deq), so the difference at synthesis is
variation of the mapping. Placement and timing were not run on this change.
The dequeue rate stays far below its target because each restore request
blocks the read engine while the region reads a block header again, and that
is not changed here.
