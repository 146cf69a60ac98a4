==============================================
Slice Map Macros Moved to the Northwest Corner
==============================================

1. Cause
========

The CI dry run of commit 412da87 placed the slice with 15.25% of its
global-placement tiles overflowed and WNS -0.679 ns. A full global route of
that database (``global_route -allow_congestion``) had reached only its eighth
of 50 extra iterations after 35 minutes and was stopped. A short global route
(two congestion iterations) reported 3,469 overflowed gcells, almost all of
them horizontal, and summing their overflow over 10 x 10 um bins placed it in
one column above the middle of the north bank row::

    gcells 3469 overflow {'Horizontal': 11310, 'Vertical': 51}
        0    0    0 ...    0  594 1746  485    0 ...   (y 154-164 um)
        0    0    0 ...    0  462 1386  385    0 ...
        0    0    0 ...    0  450 1350  376    0 ...
        0    0    0 ...   19  413 1151  321    8 ...
        0    0    0 ...    6  228  739  220    0 ...   (y 113-123 um)
                            x 110   120   130 um

The two map macros stood back to back in the middle of the north edge,
33.6 um tall in a strip of 38 um between the north bank row and the core
edge. With the check-macro pair of the north row below them they formed a
wall from y = 82 um to the core edge, and all traffic between the two halves
of the north strip crossed it on the M6 tracks over the macros.

2. Fix
======

Both map macros now stand in the northwest corner, mirrored so that their
pins face east, with the 9 um pin channel of the bank rows between them
(flow/pbm_slice/floorplan.tcl). The north strip is one piece from x = 28 um
to the east edge. A second candidate, the map pair left in the middle with the
north bank row lowered by 8.64 um to open a logic gap under it, was placed the
same way.

3. Results
==========

Each run placed the synthesized netlist of 412da87 from its floorplan stage on
(SS, 5% derate, 35 ps uncertainty, placement parasitics, ideal clocks,
typical-only SRAM views, so every slack is an estimate).

The figures of the three floorplans are listed below.

==================================  ============  ============  ============
Figure                              Middle        Row lowered   NW corner
==================================  ============  ============  ============
Overflowed tiles, global placement  15.25%        13.29%        13.10%
Short global route, gcells          3,469         3,036         542
Short global route, overflow        11,361        7,317         about 600
WNS at detailed placement           -0.679 ns     -0.869 ns     -0.179 ns
TNS at detailed placement           -291 ns       -66 ns        -209 ns
==================================  ============  ============  ============

The short global route of the corner floorplan also reported two bins at
x = 213 um with a usage of 65,535 on a capacity of 2 to 15, which reads as a
counter's limit rather than a demand, and is left out of its figure. With the
lowered row the egress paths reached -0.869 ns, so that candidate was dropped.

The violating endpoints of the corner floorplan by start and end unit are
listed below (placed_groups, worst slack in ps)::

    u_deq -> u_deq                  36 endpoints  worst   -179.3
    u_deq -> (slice level)           3 endpoints  worst   -170.6
    u_qstate -> u_qstate          2505 endpoints  worst   -138.4
    u_deq -> u_regs                  1 endpoints  worst    -79.5
    u_qstate -> u_map              235 endpoints  worst    -76.1
    u_evict_src -> u_qstate         12 endpoints  worst    -18.5
    u_enq -> u_qstate                1 endpoints  worst    -16.9
    u_enq -> u_bank_sched            1 endpoints  worst     -3.2

The eviction source's busy check (-679 ps) and the read requests into the
banks (-528 ps) no longer violate: their cells had been spread around the
congested column by the placer's routability inflation.

4. Open
=======

- The read engine's loop and the queue-state update still miss by 138 to
  179 ps, against the target of -59 ps.
- About 60 west pins of the enqueue bus lie beside the map macros, 2.16 um
  from the edge, and must be routed past them. Detailed routing has not yet
  shown whether they can.
- The short global route is an estimate of two iterations. A full global
  route of the corner floorplan runs in the route stage.
