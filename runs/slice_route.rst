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

3. Open
=======

- The queue state's wiring in the north strip exceeds its horizontal tracks.
  The taller die of the present floorplan (174.96 um for 54% on the larger
  netlist) has not yet been routed.
- Detailed routing, GDS and sign-off of the slice are not yet reached, and
  nothing of the top is routed.
