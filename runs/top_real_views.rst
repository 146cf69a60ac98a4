==============================================
Top on Real Slice Views, Placement and IR Drop
==============================================

1. Run
======

The slice views were written from the slice database at detailed placement
(250.56 x 186.84 um, 24 queues, 80,303 cells at synthesis) with placement
parasitics and ideal clocks. They are placement-stage views, and every
figure below that rests on them, or on the typical-only SRAM views, is an
estimate. The top was then synthesized against them, floorplanned with the
outline derived from the slice abstract, placed with one to three threads,
and run through the floorplan-stage IR analysis with the bumps as sources.

The views are listed below.

==========================  ==========================================  ==================
View                        Contents                                    Figure
==========================  ==========================================  ==================
``pbm_slice.lef``           abstract, M6 VDD and VSS straps as pins     250.56 x 186.84 um
``pbm_slice_slow.lib``      SS, 0.63 V, 100 C                           egr_valid 131 ps
``pbm_slice_fast.lib``      FF, 0.77 V, 0 C                             egr_valid 66 ps
``pbm_slice_typical.lib``   TT, 0.70 V, 25 C                            for power
==========================  ==========================================  ==================

The figure is the clock-to-output at the smallest load. Each view was
written in an OpenROAD session of its own, from the slice SDC without its
``set_driving_cell``. The slice's ``scan_en`` pin reads 18.7 pF in the
views, because the slice database had no buffer tree on its scan enable
yet.

2. Outline
==========

The floorplan derives the outline from the abstract: a 777.36 um column and
two 10 um margins give H = 798 um, and the strip centred on the bump column
at x = 315 um gives W/2 = 340 um, which leaves a 29.44 um corridor. The die
grew from 580 x 680 um to 680 x 798 um, and the bump sites from 126 to 168
(4 VDD_EVT over the strip and 4 over the band).

3. Placement
============

3.1 Failures on the Way
-----------------------

The first placement stopped in the timing-driven global placement::

  [CRITICAL RSZ-2008] buffering pin input1532/Y: wire step options empty

``input1532`` is the port buffer of ``scan_en``, which drives 5,405 scan
flops of both rails. The scan enable and ``test_mode`` are now held out of
global placement and given their trees by the repair that follows it.

The rebuild after the grid fix stopped in legalization::

  [INFO DPL-0035]  wire41508
  [ERROR DPL-0036] Detailed placement failed.

Global placement leaves about 1,200 cells over the notch, where there are
no rows, and the legalizer searches only 27 um. ``wire41508`` stood 28.5 um
inside it. Each such cell is now moved to the nearer notch edge before
legalization, which also cut the largest move from 211 um to 93 um.

3.2 Results
-----------

The figures of the last run are listed below (SS, 5% OCV, 35 ps setup
uncertainty, placement parasitics, ideal clocks).

========================================  ======================================
Figure                                    Value
========================================  ======================================
Die                                       680 x 798 um, south-east 340 x 399 um notched
Top cells at synthesis (slices excluded)  31,156
Placed standard-cell area                 6,980 um2
Utilization (cells and macros)            37.7% of the rectangle, 50.3% of the L
SLVT share                                3.8% of 44,109 cells
WNS / TNS at global placement             -0.870 / -597.7 ns
WNS / TNS at detailed placement           -0.782 / -453.8 ns
Hold, ideal clocks                        -2.5 ps
Largest legalization move                 93 um
Global route overflow, 3 iterations       30,501 (54% band, 36% slice tiles, 9% notch)
========================================  ======================================

3.3 Diagnosis
-------------

The failing endpoints fall into the four groups below, none of which a
placement setting can close. The target of -0.059 ns is missed by more than
0.7 ns.

==================================================  ===========  =====================================
Group                                               Worst (ns)   Cause
==================================================  ===========  =====================================
Top logic into slice pins ``restore_done``,         -0.782       the slice view's own setup arcs of
``restore_ready``, ``evt_off``                                   1,170 to 1,315 ps for these pins
``deq0_nonempty`` from slice 0 to the north pins    -0.489       unregistered, about 700 um of wire
Restore walk to restore SRAM address                -0.384       ``walk_slot`` through 12 levels and
                                                                 200 um (as with the stand-in views)
``m_axi_wready`` to staging SRAM write data         -0.350       14 levels after a 420 ps budget
AXI4-Lite read data to ``resp_rdata``               +0.151       met
==================================================  ===========  =====================================

The report lines of the two worst groups are these::

  u_slice0/restore_done (pbm_slice)     -28.70  561.77 -590.48 (VIOLATED)
  u_slice0/evt_off (pbm_slice)         -173.91  348.00 -521.91 (VIOLATED)
  u_evt/u_restore3.u_mem/addr_in[0] (fakeram_256x64) 1091.00 1474.85 -383.85 (VIOLATED)

A required time below zero means that the slice needs more than the cycle
inside itself. The slice's SDC leaves these pins 616 ps, so the slice must
meet its own input budgets before the top can close. The other three groups
call for a register in the RTL. Setup repair after placement was tried on
the first placement and stayed at -0.665 ns after 160 moves, because it
works on the slice pins first, so it was stopped and left out.

The global route overflow lies in the band, where the region logic gathers
at the corner between the free-list macro and the staging macros, and in
tiles over the slices and the notch, which have no tracks below M7.

4. IR Drop at the Floorplan Stage
=================================

4.1 Cause and Fix
-----------------

The grid check of the floorplan found the region's grids apart from the
rest::

  [ERROR PSM-0069] Check connectivity failed on VDD_EVT.
  [ERROR PSM-0069] Check connectivity failed on VSS.

pdngen clips each domain's grid to its own area and ends each strap at its
last crossing, so the M9 straps of the strip, the band and the always-on
grid stop 8 to 19 um short of one another on the same track. The band's
whole VDD_EVT grid and the VSS of both region arms were islands. A script
run after the grid generator (``pdn_join.tcl``) now closes each such gap on
M9 (47 pieces) and checks all three nets, and the floorplan stops when a
net is left in pieces. The rows that border the band from outside lost
their rail vias to pdngen's spacing rule near the band, and the macro halos
cut them into 30 pieces that reached no strap. Those row pairs are now
removed along the band, as the strip's top pair already was.

The first drop run on the joined grid showed a second fault. The always-on
edge between the region and the notch is 8 um wide, so it holds no VDD
strap of M8 or M9 and lies under no bump. It was fed only along its own
0.5 um M7 strap, 400 um from the nearest strap above the band, and its
cells read 336% of drop, a node voltage of -1.65 V. The same script now
lays 72 VDD feeders midway between the region's VDD_EVT and VSS straps, on
M9 across the band and on M8 across the strip, with vias at both ends.

The pieces that the grid check reported are listed below.

=========  ===================================  =====
Net        Before                               After
=========  ===================================  =====
VDD        30 rail pieces beside the band       0
VDD_EVT    band grid apart (8,180 shapes)       0
VSS        strip and band grids apart           0
=========  ===================================  =====

4.2 Drop
--------

Power is 25% activity on every net at 850 MHz, spread over the cells by
area, with the specification's macro power. Each slice draws the 336 mW of
its own run (270 mW of cells and 66 mW of SRAM), and the top draws 2,189 mW
in all, 1,540 mW on VDD and 419 mW on VDD_EVT. The worst drop of each rail
is listed below against its share of the limit.

===========  ========  ==============  ===================  =======  ==========================================
Level        Rail      Joined grid     With edge feeders    Share    Where the worst lies
===========  ========  ==============  ===================  =======  ==========================================
pbm_slice    VDD       3.75%           3.75%                0.4%     slice grid, own M6 pins as sources
pbm_slice    VSS       2.89%           2.89%                0.4%     slice grid
medora_pbm   VDD       336%            41.4%                2.0%     corridor by the eviction mux registers
medora_pbm   VDD_EVT   89.4%           89.4%                2.0%     region logic at the strip's north end
medora_pbm   VSS       130.9%          110.6%               2.0%     always-on edge under the band
===========  ========  ==============  ===================  =======  ==========================================

The split of 0.4% in the slice and 2.0% in the top does not hold, and the
run does not show whether it could. On VDD the median node drops 0.61% and
the north-east quadrant 7.6%, but 27.8% of the nodes drop more than 2%.
The worst drops lie where the placer gathered logic: the eviction mux and
dequeue registers in the corridor beside the channel between slices 1 and
2, and the region's 19,900 cells at the corner of the strip and the band,
where 87.7% of the VDD_EVT nodes drop more than 2%. There the estimate puts
about 0.12 mW on each um2 of cells, because the 814 mW of top cell power
(mostly the switching of long buses at 25%) falls on 7,000 um2 of cells, and
the platform's M5 and M6 pitch below the mesh cannot carry it. Each slice's
480 mA also enters its instance at one node, which reads 14.5%.

VSS has the fault that the feeders mended on VDD. Along the band the
edge's VSS strap of M8 is cut to a 0.2 um sliver by the band's clearance,
so its clamps reach VSS through that sliver and M7, and they read 110.6%.
The feeders need a VSS set, between the region's VSS and VDD_EVT straps,
landing on straps of M7 and M8 in the edge.

The next runs need the activity of the workload run in place of 25% on
every net, a density limit for the region and the corridor, and straps on
M5 and M6 under the clusters. The slice's own 3.75% calls for straps between
its bank macros.

5. Early Sign-off
=================

The early run of the top on the placed database (``signoff run
signoff/medora_pbm.toml --early``, on one thread) gave its best verdict::

  PASS  placement    2 of 2 items passed, 39 s
  PASS  exceptions   3 of 3 items passed, 416 s
  PASS  constrained  26 of 26 items passed, 418 s
  PASS  sdc          32 of 32 items passed, 425 s
  SIGNOFF PARTIAL medora_pbm (not signed off): 4 passed; not applicable: lock

It timed 42,629 endpoints, 5,020 of them under the 11 exceptions. The lock
check had no locked limits to compare with.

6. Second Run on the Reworked Slice
===================================

The slice views were written again from the reworked slice placed at 54%
(runs/slice_rework.rst, 250.56 x 164.16 um), and the top of commit 402c3ec
(the registered W stage and restore address, and ``deqN_nonempty`` through
two registers) was placed on them with four threads. The run was stopped
after detailed placement, before the flow's final copy, and its figures come
from ``3_5_place_dp.odb`` with the floorplan's constraints.

========================================  ======================================
Figure                                    Value
========================================  ======================================
Die                                       680 x 708 um
Utilization (cells and macros)            38% of the rectangle
SLVT share                                4.9% of 44,576 cells
WNS / TNS at detailed placement           -0.268 / -128.9 ns
========================================  ======================================

The slice inputs, ``deqN_nonempty`` and the two region paths are gone from the
violators. What is left starts at the region's power-good and reset logic::

  u_pwr_ctrl -> u_evt              533 endpoints
  evt_pwr_good -> u_evt            366
  evt_pwr_good -> u_egress_stage   351
  u_evt -> u_evt                   145

The worst path runs from the asynchronous ``evt_pwr_good`` pin, bounded at
1.176 ns, to a staging SRAM of the region. The region's reset and isolation
fan out to every register and clamp, so they need a buffer tree planned
with the always-on rules of the region, or a register stage nearer their
loads. The top's grid went on without its edge VSS strap on this outline
(FLW-0964 as a warning), and no IR run was made on it.

7. Not Checked
==============

- Clock tree, routing, extraction and hold with real clocks were not run.
- The views carry the slice's placement-stage timing, so the slice pin
  arcs above will change with the slice being reduced.
- Setup repair was not kept in the top flow.
- The early sign-off ran on the same placement before the edge feeders were
  added, which change only M8 and M9 above the cells.
- The drop run legalizes the global placement in its own session, so its
  cells lie within a few microns of the flow's detailed placement.
