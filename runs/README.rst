=====================
medora-pbm Run Record
=====================

1. Run Table
============

Each run that decided something is listed below, newest last. Slack is at
the SS corner (0.63 V, 100 C) with 5% OCV and the 35 ps setup uncertainty,
from the flow's own reports unless the record says otherwise. Timing of the
SRAM macros rests on their typical-only views, so every slack is an estimate.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 10 10 10 10 10 12

   * - Run
     - Stage reached
     - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial_synthesis
     - synthesis
     - pbm_slice
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - holding_buffer
     - synthesis
     - pbm_slice
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - slice_placement (32 queues)
     - detailed placement
     - pbm_slice
     - -0.839
     - -3,697
     - \-
     - 17.6% of tiles
     - \-
     - 27,237 incl. macros
   * - slice_placement (24 queues, CI 1ed6162)
     - global placement
     - pbm_slice
     - -0.609
     - \-
     - \-
     - 12.15% of tiles
     - \-
     - 26,005 incl. macros
   * - slice_placement (24 queues, 54%, 71dc4c2 and 9f1cf70)
     - detailed placement
     - pbm_slice
     - -1.025
     - -3,681
     - \-
     - 21.82% of tiles
     - \-
     - 26,148 incl. macros
   * - top_placement (stand-in slices)
     - detailed placement
     - medora_pbm
     - -0.168
     - -21.2
     - +0.0004 (FF, ideal)
     - \-
     - \-
     - 148,612
   * - top_real_views (slice views from the 80,303-cell slice, 141f667)
     - detailed placement
     - medora_pbm
     - -0.782
     - -453.8
     - -0.0025 (ideal clocks)
     - 30,501 at global route, 3 iterations
     - \-
     - 6,980 cells, 37.7% of the rectangle
   * - slice_rework (24 queues, 54%, RTL 7e18b51, die 8f0a235)
     - detailed placement
     - pbm_slice
     - -0.507
     - -336
     - \-
     - 13.74% of tiles
     - \-
     - 23,433 incl. macros

   * - slice_rework, CI dry run (412da87, M5 every 2.7 um)
     - detailed placement
     - pbm_slice
     - -0.679
     - -291
     - \-
     - 15.25% of tiles
     - \-
     - 23,447 incl. macros
   * - top_real_views, second run (views of the reworked slice, 402c3ec)
     - detailed placement
     - medora_pbm
     - -0.268
     - -128.9
     - \-
     - \-
     - \-
     - 38% of the rectangle
   * - slice_map_corner (412da87 netlist, map macros in the northwest corner)
     - detailed placement
     - pbm_slice
     - -0.179
     - -209
     - \-
     - 13.10% of tiles; short global route 542 gcells
     - \-
     - 23,279 incl. macros
   * - top_timing (clamp groups and region enables, 3ce4756, slice views of 7e18b51)
     - detailed placement
     - medora_pbm
     - -0.048
     - -0.131
     - \-
     - \-
     - \-
     - 180,516
   * - slice_timing (merged RTL 8ff9f6a, map macros in the corner)
     - detailed placement
     - pbm_slice
     - -0.222
     - -140.3
     - \-
     - 16.12% of tiles
     - \-
     - 22,641 incl. macros
   * - slice_timing, setup repair on that database
     - detailed placement
     - pbm_slice
     - -0.005
     - -0.012
     - \-
     - \-
     - \-
     - \-
   * - slice_timing, CI dry run of d45cfea (flow with repair, 174.96 um die)
     - detailed placement
     - pbm_slice
     - +0.004
     - 0
     - \-
     - 19.24% of tiles
     - \-
     - \-
   * - slice_route (8ff9f6a repaired placement, 164.16 um die)
     - global route, stopped
     - pbm_slice
     - \-
     - \-
     - \-
     - 22,232 H + 4,188 V tracks in 3,350 gcells after two hours
     - \-
     - \-
   * - power_grid (grids rebuilt on placed databases, 8bfee36)
     - floorplan-stage IR
     - both
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice VDD 1.79%, top VDD 17.5%, VDD_EVT 32.5%, VSS 25.3%
   * - clock_gate_enables (9d961a8, early gate enables)
     - detailed placement
     - pbm_slice
     - -0.062
     - -0.25
     - \-
     - \-
     - \-
     - 10,869 standard cells
   * - clock_gate_enables, tree with hold repair alone
     - clock tree
     - pbm_slice
     - -0.164
     - -171.6
     - +0.020
     - \-
     - \-
     - \-
   * - slice_route, second global route (025357e, M4 and M6 at 0.10)
     - global route
     - pbm_slice
     - -0.528
     - -726
     - -0.102
     - 0 after 26 minutes
     - \-
     - 68,384 standard cells placed
   * - slice_route, first detailed route and sign-off (025357e, two router iterations)
     - GDS, signoff run in full
     - pbm_slice
     - -0.592 (SS, extracted)
     - -916
     - -0.090 func, -0.180 shift
     - \-
     - 21,182 router violations
     - 11,222 (standard cells, sign-off)
   * - clock_tree 9 (top of 025357e on the slice's tree views, hold repair alone)
     - clock tree
     - medora_pbm
     - -0.894
     - \-
     - -1.047, 7,156 hold buffers
     - \-
     - \-
     - \-
   * - clock_tree 9.3 (top of 26b1552 on the same views)
     - detailed placement, failed (DPL-0017)
     - medora_pbm
     - -0.121 before legalization
     - \-
     - \-
     - \-
     - \-
     - \-
   * - gatesim_reset (assertions before the first reset, 8a217bb)
     - gate-level simulation
     - pbm_slice
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22,154 at synthesis, netlist unchanged
   * - top_scan_flush (placed databases of both levels, check of cfc8bfc)
     - scan shift simulation
     - medora_pbm
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - slice_route 6 (21cebdc, eight threads, second pass)
     - global route (router killed twice for memory)
     - pbm_slice
     - -0.283 placed, -0.356 tree, -0.696 global route
     - -83.8 placed
     - +0.020 tree, 2,859 hold buffers
     - 0 after 42 minutes
     - \-
     - \-
   * - top_route 1 (d10da0b, region legalized in two passes)
     - detailed placement
     - medora_pbm
     - -0.165
     - -69.1
     - \-
     - \-
     - \-
     - HPWL +1% in legalization, against +37% and -0.820 ns at 80 um
   * - top_route 1.4 and 2 (6d4eb7c, macros on the track grid)
     - clock tree, global route
     - medora_pbm
     - -0.169 placed, -0.388 tree
     - -72.0 placed
     - -0.325 tree, 1,752 hold buffers
     - 0 after 11 minutes
     - \-
     - 46,721 cells placed
   * - power_grid, second pass (64 um band, slice views of the first pass, ab99457)
     - global placement (legalized in the IR session only)
     - medora_pbm
     - \-
     - \-
     - \-
     - \-
     - \-
     - top VDD 3.57%, VDD_EVT 8.08%, VSS 4.76% (from 52.7%, 15.7%, 13.7%)
   * - slice_route, second pass routed (frozen RTL, 21cebdc netlist)
     - GDS, signoff run in full
     - pbm_slice
     - -0.825 routed (sign-off)
     - \-
     - -0.024 func, -0.152 shift
     - 0
     - 23,099 router violations; 1,812 judged DRC markers
     - 11,614
   * - top_route, second pass (names kept in synthesis, grid of ab99457, slice views of the second pass)
     - global route; router stopped in its first iteration
     - medora_pbm
     - -0.148 placed, -0.429 tree
     - -72.4 placed
     - -0.093 tree, 12,133 hold buffers
     - 0 after 20 extra iterations
     - 111,871 at 80% of the first iteration
     - \-

   * - slice_route 8 (third build, eight threads, M5 at 0.15)
     - global route
     - pbm_slice
     - -0.097 placed, -0.142 tree
     - \-
     - +0.020 tree, 2,611 hold buffers
     - 117 (M5 at 0.25), then 3
     - \-
     - \-
   * - top_route 6 (third tree pass, slices joined by arrival, ff08945)
     - clock tree
     - medora_pbm
     - +0.005 placed, -0.348 tree
     - \-
     - -0.004 tree, 8,008 hold buffers
     - \-
     - \-
     - \-
   * - slice_route 9, no padding (fourth build, 11f4859)
     - global route, repair stopped
     - pbm_slice
     - -0.097 placed, -0.126 global route
     - \-
     - +0.020 tree, 2,611 hold buffers
     - 3 after 30 extra iterations
     - \-
     - \-
   * - slice_route 9, one site of padding (e884bbb)
     - GDS, signoff run on the layout checks
     - pbm_slice
     - -0.050 placed, -0.042 global route (repair's table), -0.291 routed (sign-off)
     - -1.8 placed
     - -0.013 func FF, -0.122 shift (sign-off)
     - 0 after 7 extra iterations
     - 19,911 router violations; 18,550 routing markers; 1,855 judged DRC markers
     - \-
   * - top_route 7 (fourth tree pass, SRAMs by arrival, 11f4859, slice tree views)
     - global route, repair stopped
     - medora_pbm
     - -0.153 placed, -0.310 tree, -0.581 global route
     - \-
     - -0.007 tree, 6,537 hold buffers
     - 0
     - \-
     - \-
   * - top_route 7, on the padded slice's global-route views
     - global route; router stopped at 20% of its first iteration
     - medora_pbm
     - -0.137 placed, -0.269 tree
     - -61.3 placed
     - +0.008 tree, 5,629 hold buffers
     - 0
     - 67,826 router violations at 20% of the first iteration
     - \-
   * - top_route 7.2, slices' final obstructions at global route (e5ffcf1)
     - first router iteration (bounded)
     - medora_pbm
     - -0.269 tree (same tree)
     - \-
     - +0.008 tree
     - 0 after 13.7 minutes
     - 21,303 router violations after the first iteration (173,125 with the obstructions at the router only)
     - \-

   * - slice_route 10.5, fifth build routed (tree of 9d093c7, router iterations 0 to 13)
     - GDS, signoff run on the layout checks
     - pbm_slice
     - -0.308 global route (stage report), -0.375 routed (sign-off)
     - -453.7 routed (sign-off)
     - -0.025 func FF, -0.091 shift (sign-off)
     - 0 after 13 extra iterations
     - 12 router violations; 8 routing markers, 2 shorts; judged DRC rules pass on 94 windows
     - \-
   * - slice_route 11, trunk-only clock rule (4025227, fifth build's tree)
     - global route
     - pbm_slice
     - -0.239 global route (stage report)
     - -135.3 global route
     - \-
     - 0 after 4 extra iterations
     - \-
     - \-
   * - top_route 8, on the fifth build's final views (top flow of e5ffcf1 on c895b0c)
     - GDS, signoff run without drc
     - medora_pbm
     - -0.833 routed (sign-off)
     - \-
     - -0.136 func FF (sign-off)
     - 0
     - 0 router violations after iteration 16; routing check 8 shorts; lvs 2 shorts
     - \-
   * - slice_route 12, full ECO on the fifth build's routed database (c895b0c, f0adf48)
     - edits; router killed for memory
     - pbm_slice
     - -0.404 extracted, -0.152 after setup repair (ECO's timer)
     - -477.5 extracted, -62.3 after repair
     - 403 hold buffers
     - \-
     - router killed at 32 GB and 44 GB in its first iteration
     - \-
   * - slice_route 12.3, threshold-voltage ECO on the fifth build's routed database (355f717)
     - GDS, signoff run on the layout checks
     - pbm_slice
     - -0.312 routed (sign-off)
     - -373.8 routed (sign-off)
     - -0.025 func FF, -0.090 shift (sign-off)
     - \-
     - 1,165 swaps to SLVT; 8 routing markers and 1 lvs short as before; judged DRC rules pass
     - \-
   * - slice_route 13, sixth build routed on the rebuilt machine (cc85180)
     - GDS, signoff run on the layout checks
     - pbm_slice
     - -0.289 routed (sign-off)
     - -573.7 routed (sign-off)
     - -0.017 func FF, -0.086 shift (sign-off)
     - none (12 extra iterations)
     - router 0 at iteration 7 (69 min); routing, lvs and judged DRC pass
     - \-
   * - top_route 9, floorplan shorts traced (14804cd)
     - floorplan, detailed placement, tree
     - medora_pbm
     - -0.247 placed, -0.332 tree (flow)
     - -100.7 placed (flow)
     - +0.013 tree (flow)
     - \-
     - 17 pin clashes and 4 rail ends found on the old floorplan, 0 after
     - \-
   * - slice_route 14, seventh build on the repaired RTL (4d06b06), preview
     - global route
     - pbm_slice
     - -0.784 global route (flow)
     - -770.9 global route (flow)
     - +0.020 tree (flow), 2,326 hold buffers
     - none (18 extra iterations)
     - \-
     - \-

   * - slice_route 15.1, eighth build on the repaired RTL, first route (1c14d97)
     - global route (stopped, EST-0005)
     - pbm_slice
     - -0.195 tree (flow)
     - \-
     - +0.020 tree (flow), 1,939 hold buffers
     - 149 (30 extra iterations)
     - \-
     - \-
   * - slice_route 15, eighth build routed (map corner of 6bdceca)
     - GDS, signoff run on the layout checks
     - pbm_slice
     - -0.221 global route (flow), -0.272 routed (sign-off)
     - -447.8 routed (sign-off)
     - -0.029 func FF, -0.157 shift (sign-off)
     - none (15 extra iterations)
     - router 0 at iteration 8 (2 h 1 min); routing, lvs and judged DRC pass
     - \-
   * - slice_route 16, ninth build on the later repairs (f80f297)
     - detailed route, stopped in iteration 8
     - pbm_slice
     - -0.130 tree, -0.395 global route (flow)
     - -357.0 global route (flow)
     - +0.020 tree (flow), 2,884 hold buffers
     - none (13 extra iterations)
     - 46 router violations after iteration 7
     - \-
   * - slice_route 17, tenth build, setup margin at placement (f91612b on RTL f80f297)
     - GDS, signoff run on the layout checks
     - pbm_slice
     - +0.020 placed, -0.136 tree, -0.230 global route (flow), -0.243 routed (sign-off)
     - -363.2 routed (sign-off)
     - -0.032 func FF, -0.082 shift (sign-off)
     - none (12 extra iterations)
     - router 0 at iteration 9 (2 h 11 min); equiv, lvs and routing pass
     - \-
   * - top_route 10, tenth build on the repaired RTL (424c3cc), early views
     - global route, router stopped
     - medora_pbm
     - -0.222 placed, -0.335 tree (flow)
     - -97.4 placed (flow)
     - +0.015 tree (flow)
     - none (19 extra iterations)
     - 22,839 router violations after iteration 0
     - \-
   * - top_route 10.3, eleventh build on the slice's final views (c0d80fb)
     - tree (stopped, RSZ-0060)
     - medora_pbm
     - -0.044 placed (flow)
     - \-
     - -0.058 tree (flow), 16,513 hold buffers at the limit
     - \-
     - \-
     - \-
   * - top_route 11, twelfth build, gates balanced in the tree (e1ea9b5)
     - global route (stopped unconverged)
     - medora_pbm
     - -0.247 tree (flow)
     - -185.3 tree (flow)
     - -0.036 tree (flow), 10,031 hold buffers
     - 4,188 gcells (second round of iterations)
     - \-
     - \-
   * - top_route 12, thirteenth build, cells moved off the slices (d382f3b), slice's eighth views
     - global route
     - medora_pbm
     - -0.257 tree (flow), -0.527 global route (timer session)
     - -380.9 global route (timer session)
     - -0.024 tree (flow), 7,955 hold buffers
     - none (18 extra iterations)
     - \-
     - \-
   * - top_route 12.3, fourteenth build (21bc404), slice's tenth views
     - global route
     - medora_pbm
     - -0.461 tree (flow), -0.594 global route (timer session)
     - -647.0 global route (timer session)
     - -0.065 tree (flow), 8,533 hold buffers
     - none (17 extra iterations)
     - \-
     - \-
   * - top_route 13, fourteenth build routed, threshold-voltage ECO, sign-off
     - sign-off (drc left out)
     - medora_pbm
     - -0.588 (sign-off)
     - -535.4 (sign-off)
     - func -0.154 FF, shift -0.330 SS (sign-off)
     - \-
     - 0 router violations
     - \-
   * - top_route 13.3, fifteenth build, SI checks kept in the flow (FLOW_SHIFT_HOLD)
     - global route
     - medora_pbm
     - -0.461 tree (flow), -0.745 global route (timer session)
     - -631.7 global route (timer session)
     - -0.065 tree (flow), 15,667 hold buffers; -0.174 global route (timer session)
     - none (21 extra iterations)
     - \-
     - \-
   * - top_route 13.3, fifteenth build with repair after global route
     - global route (stopped in legalization, DPL-0036)
     - medora_pbm
     - -0.621 before repair, -0.446 after setup repair (flow)
     - -488.5 before, -375.3 after (flow)
     - -0.169 after hold repair (flow)
     - \-
     - \-
     - \-
   * - top_route 13.4, sixteenth build, the region's clock buffers inside its fence (164e47d)
     - global route
     - medora_pbm
     - -0.444 tree (flow), -0.590 global route (timer session)
     - -614.4 global route (timer session)
     - -0.067 tree (flow), 15,754 hold buffers; -0.156 global route (timer session)
     - none (20 extra iterations)
     - \-
     - \-
   * - top_route 13.5, trial: leaf-driving tree buffers at their leaves' centre (CTS_RECENTER)
     - global route
     - medora_pbm
     - -0.444 tree (flow), -0.632 global route (timer session)
     - -578.9 global route (timer session)
     - -0.063 tree (flow), 13,889 hold buffers; -0.129 global route (timer session)
     - none (19 extra iterations)
     - \-
     - \-

2. Records
==========

The records below give cause, fix and figures for each run.

- `trial_synthesis.rst`: cell counts at 32 and 24 queues, and the queue count chosen.
- `holding_buffer.rst`: the start-bank rule and the holding-buffer size.
- `slice_placement.rst`: the slice's first placements, its critical path and crowding.
- `top_placement.rst`: the top's L floorplan, placement and the floorplan-stage IR runs.
- `mutants_first.rst`: the first mutant run and what its survivors showed.
- `top_real_views.rst`: the top on views written from the slice database, its outline, placement and IR runs.
- `slice_rework.rst`: the queue-state, eviction-source and bank-scheduler rework, and the slice placed again at 54%.
- `power_grid.rst`: the slice's M5 pitch, the top's VSS straps and feeders, the top grid on the 64 um band against the IR shares, and the top's drop at the slices in the sign-off model (section 7).
- `top_timing.rst`: the top's power-good and region fan-out cut into clamp groups and registers inside the region.
- `slice_timing.rst`: the second slice RTL rework (read side, eviction side) and setup repair at placement.
- `slice_route.rst`: the slice's first global route, stopped unconverged, the second, converged, the first detailed route, the second pass on the frozen RTL routed and signed off, the fourth build with padded placement, routed and judged, the fifth build's ECOs, the sixth build routed to no router violation (section 13), the seventh build on the repaired RTL at global route (section 14), the eighth build, its map corner at global route, routed and judged (section 15), the ninth build on the later repairs, its global route and its router stopped (section 16), and the tenth build with a setup margin at placement, routed and judged (section 17).
- `clock_tree.rst`: the clock-tree hooks of both levels and the views for the top's tree.
- `slice_map_corner.rst`: the slice's map macros moved out of the middle of the north edge, against routing overflow.
- `clock_gate_enables.rst`: the queue-state and holding-buffer gates opened on early supersets of their writes.
- `gatesim_reset.rst`: region and slice assertions that checked before the first reset, and the gate-level runs from all ones.
- `top_scan_flush.rst`: the top's scan ports driven through assignments that the flush's shift cone did not follow.
- `top_route.rst`: the top's first full pass (region legalization in two passes, macros on the track grid, the tree builder's gate clones and delay chains, routing and sign-off) and its second pass (register names kept in synthesis, repair after global route, the slice abstract's obstructions, the router stopped), the slices' rings at global route (section 7.2), the top on the fifth build's views routed (section 8), the floorplan's port-pin and rail shorts traced and removed (section 9), the tenth build on the repaired RTL, synthesized with the slice's views and stopped in routing (section 10), the twelfth build's tree with the clock gates' branches balanced, slice 0's late clock pin and its unconverged global route (section 11), the thirteenth build, whose cells were moved off the slices' crossings until global route converged (section 12), the fourteenth build routed and judged in every mode (section 13), the fifteenth build with the chains' SI checks kept in the flow (section 13.3), the sixteenth build with the region's clock buffers inside its fence (section 13.4), and a trial with the leaf-driving tree buffers at their leaves' centre (section 13.5).
- `slice_mutants.rst`: the slice's mutant survivors on the frozen RTL, three directed checks that catch them, and two that no port-level test can see.

The pictures ``slice_placed.png`` (the reworked slice at 54% with the map
macros in the northwest corner, detailed placement) and ``top_placed.png`` (the top's fourteenth build on the slice's tenth
build's views, detailed placement, region cells in red, the cells moved off
the slices' crossings in the band east of the slice column) are drawn by ``scripts/layout_png.py``.
