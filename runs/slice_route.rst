=========================
Slice: First Global Route
=========================

1. Run
======

The merged slice RTL of 8ff9f6a, placed on the corner-map floorplan at the
earlier die height of 164.16 um and repaired for setup (runs/slice_timing.rst,
WNS -0.005 ns), was taken through the clock tree with hold repair alone
(CTS_HOLD_ONLY: 1,003 hold buffers after 1,039 hold misses) and into the
flow's global route, with incremental repair skipped.

2. Result
=========

Global route did not converge. After its 30 extra iterations it began a
second round, and it was stopped after about two hours, in that round's
seventh iteration. Summing the overflow of its congestion reports over
10 x 10 um bins gives the figures below, with the worst bins lying at
y = 133 to 143 um, x = 90 to 130 um, in the middle of the strip above the
north bank row, and a second group beside the map macros' pin channel in the
northwest corner::

    congestion-25.rpt  gcells 4034  overflow {'Horizontal': 34945, 'Vertical': 4330}
        ...   394 6259 7665 9905 5445 ...   (y 133-143 um, x 80-130 um)
    congestion-5.rpt (second round)  gcells 3350  overflow {'Horizontal': 22232, 'Vertical': 4188}

The strip holds the queue state, which the second rework took from 17,841 to
about 22,500 cells with per-queue copies, and the placement of that netlist
overflowed 16.12% of tiles against 13.10% for 412da87 in the same floorplan.

3. Second Global Route
======================

The slice of 025357e (the eligibility and restore-drain fixes merged) was
placed by the flow at 54% on the 250.56 x 174.96 um die, taken through the
tree with hold repair alone (2,248 hold buffers, hold +20 ps, setup -270 ps
with placement parasitics) and routed globally with M4 and M6 keeping a
tenth of their tracks in reserve instead of the platform's quarter
(``flow/pbm_slice/grt.tcl``). The first global route had overflowed about
eight times more on horizontal tracks than on vertical ones, and M4 and M6
carry the long horizontal runs. M2 keeps its quarter for pin access.

The resources that the router reported are listed below::

    Layer     Direction    Resources     Derated      Reduction (%)
    M2         Horizontal    1082909       779108          28.05%
    M4         Horizontal    1068396       899523          15.81%
    M6         Horizontal    1052004       922301          12.33%

Summing the congestion reports, the overflow fell as shown below, against
the run on d45cfea with the stock reserve, which was stopped unconverged.

=========  ==========================  ============================
Iteration  d45cfea, 0.25 on M2 to M6   025357e, 0.10 on M4 and M6
=========  ==========================  ============================
5          1,033                       136 (33 H, 103 V)
10         734                         60
15         831                         22
20         2,239                       3
25         stopped                     2
end        not reached                 0, after 26 minutes
=========  ==========================  ============================

The remaining hot spot to the end was the map macros' channel in the
northwest corner (x 20 to 40 um, y 120 to 140 um). The total wire length is
1,509,523 um. With global-route parasitics the worst setup slack is
-528 ps (TNS -726 ns) and the worst hold slack -102 ps. The worst endpoints
are the enables of the queue state's second gates (-528 ps) and the eviction
source's ``drop_previous`` and ``scan_descriptor`` registers (-510 ps). On
the latter a 49 fF net of about 250 um adds 377 ps at its first load, and the
clock reaches the launching flop 68 ps after the capturing one::

    534.2  534.2   clock network delay (propagated)
     48.0  658.6 ^ place22607/Y (BUFx3_ASAP7_75t_L)       49.0 fF
    376.7 1035.3 ^ _098370_/Y (OA22x2_ASAP7_75t_R)
    ...
            2131.5   data arrival time
            1621.2   data required time
            -510.3   slack (VIOLATED)

Setup repair at global route was skipped (SKIP_INCREMENTAL_REPAIR), as in
the first run, so these figures go unchanged into detailed routing.

4. Open
=======

- The queue state's wiring in the north strip exceeds its horizontal tracks.
  The taller die of the present floorplan (174.96 um for 54% on the larger
  netlist) has not yet been routed.
- Detailed routing, GDS and sign-off of the slice are not yet reached, and
  nothing of the top is routed.
