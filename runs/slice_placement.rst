===========================
Slice Placement, First Pass
===========================

1. Run
======

The slice was taken through detailed placement with the project's flow
(synthesis with inferred clock gates, scan swap after the floorplan, chains
stitched after global placement, six threads). The run used the slice RTL as
it stood before the queue count was set to 24 and the holding buffer was cut
(32 queues, 34 holding entries). The CI run of commit 1ed6162 took the
24-queue RTL through global placement on the same die, and the CI run of
commit 71dc4c2 took it through global placement on the die resized for 54%
(250.56 x 186.84 um), and a run of commit 9f1cf70 (setup repair left out)
continued that database through detailed placement. The 1ed6162 figures come
from global placement only (the worst slack is the timing-driven placer's
estimate).

2. Results
==========

The figures of both runs are listed below (SS corner, 5% derate, 35 ps setup
uncertainty, placement parasitics; all SRAM timing rests on typical-only
views, so every slack is an estimate).

==============================  ==================  ==================  ==================
Figure                          32 queues           24 queues           24 queues, 54%
==============================  ==================  ==================  ==================
Cells at synthesis              104,126             80,303              80,303
Flip-flops                      20,834              13,546              13,546
Die (um)                        274.32 x 203.04     274.32 x 203.04     250.56 x 186.84
Utilization, floorplan/placed   53.1% / 57.5%       45.2% / 48%         53% / 58%
SLVT share, synthesis/placed    13.3% / 6.5%        not measured        placed 7.0%
WNS / TNS at placement          -0.839 / -3,697 ns  -0.609 ns (global)  -1.025 / -3,681 ns
Overflowed tiles at placement   17.6%               12.15%              21.82%
==============================  ==================  ==================  ==================

3. Diagnosis
============

The worst paths run from the dequeue request FIFO read (``u_deq.fifo_read``)
into the per-queue descriptor copies (``u_qstate.first`` and ``second``) and
the map forwarding data (``u_map.forward_data``), about 50 gate levels
(-484 ps before placement). Letting synthesis map to SLVT brought that to
-212 ps before placement, and that setting was kept. Repair after placement
gained about 1 ps per iteration and was stopped after about 40 iterations.
The cause is in the RTL: the dequeue issue and the queue-state update need a
pipeline stage between the request lookup and the per-queue update.

Crowding lies in the central datapath channel, the north strip by the map
macros and the east logic area. At the specification's starting utilization
of 54% the overflow rose to 21.8% of tiles, so this netlist is bound by its
wiring before its area: the 256-bit buses and the 24-way per-queue selection
need fewer wires, or the outline must grow, before global routing can pass.
Setup repair after global placement gained about 1 ps an iteration from
-0.807 ns and was taken out of the flow (flow/common/asap7.mk). Global
routing was not started.

4. Open
=======

- Pipeline the dequeue issue and queue-state update paths in the RTL.
- Refreeze the outline for the 24-queue slice (about 250 x 184 um at 54%).
- Hold, the fast corner and the slice's IR drop were not examined here.
