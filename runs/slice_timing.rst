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

========================================  ==============  ==============  ==============
Figure                                    Read side       Eviction side   Merged, corner
========================================  ==============  ==============  ==============
Cells at synthesis                        62,429          61,563          63,595
WNS / TNS at detailed placement           -184 / -9.0 ns  -250 / -11.7 ns -222 / -140 ns
Overflowed tiles, global placement        \-              \-              16.12%
========================================  ==============  ==============  ==============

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
