=====================================
Power Grids of the Slice and the Top
=====================================

1. Runs
=======

Both grids were rebuilt on copies of placed databases in scratch sessions
(``pdngen -ripup``, the grid scripts, ``pdngen``) and analysed with
``ir_floorplan.tcl``, so that no placement was rerun. The slice database is
the 24-queue slice at global placement (250.56 x 186.84 um), legalized in the
session. The top database is the top at global placement on the real slice
views, with its bumps. Power is the specification's: 25% activity on every
net at 850 MHz spread over the cells by area, 3 mW for each 256x64, 256x32
and 128x64 SRAM and 5 mW for the 2048x39. The slice draws 336.3 mW (270.3 mW
of cells and 66 mW of SRAM) and the top 2,189 mW, of which the four slices
take 1,345 mW. Every figure rests on the typical-only SRAM views and is an
estimate. The limits at the measured peak are 0.4% (2.8 mV) in the slice and
2.0% (14.0 mV) in the top.

2. Slice
========

2.1 Cause
---------

The first run read 3.80% on VDD at the cells of the bank scheduler in the
datapath channel::

  Worstcase IR drop: 2.66e-02 V
  Percentage drop  : 3.80 %

The worst nodes lie on single rail rows between two M5 straps 5.4 um apart.
Each rail reaches M5 through a stack of two or three cuts a level (V2, V3,
V4), one stack every 5.4 um of rail, and M5 reaches M6 through two V5 cuts.
By hand estimate the stack, the rail between stacks, the M5 strap between
M6 straps and the V5 cuts each add 0.5 to 1 mV at the median node, and all
four fall as the stacks are brought closer. M5 runs unbroken over the bank
macros, so no strap was missing there.

2.2 Zero-load Offset
--------------------

With every cell and SRAM load set to zero (the solver's total power read
0.00 W), the solver still left nodes up to 10.9 mV below the supply, at the
same nodes as the loaded worst. This offset grows with the grid's resistance (22.9 mV on the
platform's grid) and adds exactly: doubling every load changed the drop at
each node by twice the loaded figure less the offset, to within 1 uV. The
load's own drop is therefore taken as the difference between the loaded
and the unloaded solution, node by node. The verdict of the report is still
taken on the solver's figure as it stands, because sign-off reads that
figure.

2.3 Fix
-------

Four grids were compared on the same database. Widths and pitches are those
of one VDD and VSS pair. Tracks taken is the share of M5 track length that a
minimum-width wire cannot use beside the straps, with the 72 nm spacing of
wide wires. M6 is the same in all four and takes 15.8%.

=====================  =======  =======  =======  =======  ========  ========  ======
M5 pair                VDD      VSS      VDD      VDD      VDD       VSS       M5
                       worst    worst    median   zero     load      load      tracks
=====================  =======  =======  =======  =======  ========  ========  ======
0.12 um every 5.4 um   26.61    20.83    3.72     22.90    6.11      5.51      8.5%
0.216 um every 5.4 um  19.61    15.43    2.17     17.34    4.72      3.96      12.1%
0.12 um every 2.7 um   12.52    10.44    1.68     10.91    2.45      2.59      17.4%
0.216 um every 2.7 um  8.91     7.03     0.96     7.98     2.30      1.72      24.5%
=====================  =======  =======  =======  =======  ========  ========  ======

Drops are in mV. Zero is the worst VDD node with no load, and load is the
worst node of the difference. Wider straps at 5.4 um add cuts to each stack
but leave the rail current at each stack, so the load's drop stays over 2.8
mV. The 0.12 um pair every 2.7 um is the cheapest grid that holds the load's
own drop under 2.8 mV on both rails (2.45 and 2.59 mV, 0.35% and 0.37%), for
8.9 more points of M5. It is now the slice grid. The 24.5% grid buys 0.15 mV
more on VDD for 7.1 more points of M5, which the routing-bound slice cannot
spare. The solver's own figure is 1.79% on VDD and 1.49% on VSS, of which 10.9
and 9.0 mV are the zero-load offset.

On the slice database of the present configuration (250.56 x 187.92 um,
201 mW), the platform's grid read 2.45% on VDD and 1.95% on VSS, and the new
grid reads 1.46% and 1.19% as the solver gives them, of which the load's own
drop is 1.52 and 1.70 mV (0.22% and 0.24%).

3. Top
======

3.1 Causes
----------

The flow's own run on this database read 41.4% on VDD, 89.4% on VDD_EVT and
110.6% on VSS. Its maps and the runs that followed gave four causes.

* Each slice's 480 mA entered the top grid at one node, which the voltage
  file lists at the slice's centre (0.599 V for slices 2 and 3). The worst VDD
  node (290 mV) lay in the corridor beside the channel between slices 1
  and 2, and 40.6% of the VDD nodes dropped more than 1%.
* Under the band the edge's VSS strap of M8 is a 0.2 um sliver 337 um long,
  the only VSS above M7 along the band, and the clamps there read 774 mV.
* The bottom VSS rail of the same edge gets no via stack, because pdngen
  starts the M5 straps half a row above it, so the rail is fed through 350
  um of M1 and M2 from its west end.
* The edge beside the strip carries its VSS on M7 and on M9 along its
  length with no M8 between them, so its cells were fed from the band end
  alone (270 to 457 mV along the strip).

About 13,000 buffers that global placement added have no supply pins
connected in the placed database, so the flow's run drew only 1.54 W on VDD
of the 1.75 W that the power estimate gives. The runs here connect them
(all of the 2,189 mW is drawn), except the 1,464 buffers named under
``u_evt``, which the supply rule by name would put on VDD_EVT even where
they stand outside the fence.

3.2 Fixes
---------

The model and the grid were changed as follows.

* Each slice now draws its power in equal shares through the 6,486 vias
  from the top's M7 onto its M6 pins, and its own pins are left out of the
  run.
* ``pdn_join.tcl`` lays a 1.6 um VSS strap of M8 along the band's edge, runs
  the 60 VSS straps of M7 on both sides onto it and ties it to the
  always-on VSS above the band with 32 feeders of M9. It adds VSS feeders
  of M8 across the strip to the edge's VSS straps of M7 and M9, and runs
  every M5 strap that ends within 1 um of a rail of its net onto that rail
  with a via stack (349 stacks).
* Feeders were 1.6 um wide with 0.9 um to the straps beside them, below
  the 1 um that M8 and M9 require between wires over 1 um wide. They are
  now 1.4 um wide, and their vias are sized from the net's own vias.

3.3 Results
-----------

The figures before and after are listed below. The before column is the
flow's own run. Drops are listed as the solver gives them.

=========  =================  ==========  =================  ==========  ============  ===============================
Rail       Before worst       Before      After worst        After       Drawn (W)     Worst after
                              median                         median      before/after
=========  =================  ==========  =================  ==========  ============  ===============================
VDD        289.9 mV (41.4%)   4.27 mV     122.5 mV (17.5%)   12.93 mV    1.54 / 1.75   always-on edge under the band
VDD_EVT    625.9 mV (89.4%)   190.87 mV   227.8 mV (32.5%)   81.88 mV    0.42 / 0.42   north end of the strip
VSS        773.9 mV (110.6%)  28.10 mV    177.3 mV (25.3%)   17.28 mV    1.96 / 2.17   north end of the strip
=========  =================  ==========  =================  ==========  ============  ===============================

The worst drop of each area is listed below, before and after, in mV.

===============================  ============  ============  ============  ============
Area                             VDD before    VDD after     VSS before    VSS after
===============================  ============  ============  ============  ============
Slices (after: at the M6 vias)   \-            35.1          \-            27.4
Corridor                         289.9         86.3          277.1         71.2
Always-on edge under the band    72.5          122.5         773.9         157.6
Always-on edge beside the strip  108.5         72.0          457.0         82.0
Region strip                     \-            \-            581.8         177.3
Region band                      44.3          47.8          476.8         158.6
Elsewhere                        194.3         71.0          187.4         86.2
===============================  ============  ============  ============  ============

The edge beside the strip carries 4,723 loaded nodes against 3,349 before,
because the placer's buffers now draw current. Before the strip's VSS
feeders were added it read 1,437 mV, fed from the band end alone, and 82 mV
after. The zero-load solution of the VDD and VDD_EVT runs was at the supply
on every node. The VSS run with the strip's feeders was not solved at zero
load.

The worst drops of the top now lie where the estimate puts most power on
few cells. The region's logic is packed into the north end of the strip,
where 35% of its cells, about 140 mW, sit on 3,200 um2, about 43 W/mm2
against 7 W/mm2 in a slice. The always-on edges carry the AXI4 repeaters and
clamps at 25% activity. The slices read 35 mV at worst (median 15.8 mV). A
run on the detailed-placement database, whose top cells drew only 35 mW
(34,667 of its 78,789 instances, taps included, matched no Liberty cell in
the analysis), read 20.9 mV
(2.99%) at the centre of slice 3 under a VSS bump, 50 um from the nearest
VDD bumps. That drop is in the M8 and M9 mesh. With 1.6 um straps every 10
um a layer has a sheet resistance of about 2.2 ohm, and a bump that feeds
51 mA over its 5,000 um2 drops about 9 mV per ohm of sheet resistance to
the farthest point, so the mesh alone takes more than the 2.0% share.
Straps of 2.0 um, the layer's widest, every 6.25 um would halve that, but
leave 1.1 um between straps, too little for the edge feeders, which would
then have to be replaced by straps inside the edges.

A run of VDD_EVT with the M5 pairs of the top every 2.7 um, as in the
slice, read 27.0% against 32.5%. The region's lower layers are therefore not
the main limit, and the region grid keeps the 5.4 um pitch, because the band
is where global routing overflowed most.

The region's figure moved from 89.4% to 32.5% with the change of model
alone. The grid was the same, the rail drew the same 419 mW and no slice
lies in the region, so the cause of that change was not found and the
VDD_EVT figure is less certain than the others.

3.4 Track Cost
--------------

The top's M7 straps take 9.9% of the M7 track length, unchanged by the
additions here, which add 60 M7 pieces of about 4 um. M8 and M9 carry no
signals, and the straps with their 1 um spacing take 54% of their track
length.

4. Checks
=========

The connectivity check in ``pdn_join.tcl`` failed when the first version of
the edge's VSS strap was laid along the always-on VDD strap west of the
corridor instead of the one under the band::

  [WARNING PSM-0038] Unconnected shape on net VSS at (0.900um, 403.760um) - (282.500um, 405.360um), layer: M8.
  [ERROR FLW-0962] Unconnected grid pieces on VSS, listed in .../grid_*.rpt

``ir_report.py`` now reads the zero-load solution next to each loaded one
and prints the worst and median drop, the zero-load worst and the load's own
worst. It stopped with an error on a missing power file and on a voltage
line that does not parse, and returned failure on the slice's raw figures::

  ir_report: build/.../medora_pbm.power_mw is missing
  ir_report: cannot read 'u_x,VDD,M1,1.0,2.0,notanumber' in .../medora_pbm.VSS.voltage.csv
  pbm_slice    VDD          12.52      1.788       1.68    10.91     2.45     0.350         0.4     336.3  OVER

5. Not Checked
==============

* The grids were built in scratch sessions on copies of placed databases.
  The flow's floorplan and placement were not rerun with them, so the effect
  of the denser M5 on the slice's routing is not measured.
* No detailed route, DRC or LVS was run. The 1 um spacing of the feeders
  and the cut counts of the sized vias rest on the technology LEF, not on
  the deck.
* Activity is 25% on every net, spread by cell area, not the workload's.
* The cause of the change of the VDD_EVT figure with the slice model is not
  known.
* The 1,464 placer buffers named under ``u_evt`` draw no current in the top
  runs.
* The top's VSS run with the strip's feeders was not solved at zero load,
  so ``ir_report.py`` was not run over the top's final files.
* Current density was not judged.

6. Top Grid on the 64 um Band
=============================

6.1 Runs
--------

The top was built through global placement on the views of the routed
first-pass slice (``pbm_slice_p1/views_final``) with the band 64 um tall
(d10da0b). Each grid was then rebuilt on a legalized copy of
``3_3_place_gp.odb`` in a scratch session (``pdn.tcl``, ``pdngen -ripup``,
``pdngen``, ``pdn_join.tcl``) and solved with ``ir_floorplan.tcl`` at the
bumps. Power follows section 1. The slice's own run on its first-pass
placed database gave 111.2 mW (45.2 mW of cells, 66 mW of SRAM), against
336.3 mW for the 24-queue slice of section 2. The top drew 733.7 mW (260.0
mW of cells, 473.7 mW of slices and SRAMs), of which 561 mW on VDD and 172
mW on VDD_EVT::

  IR medora_pbm slice loads: 5888 vias on 4 slices
  IR medora_pbm power cells 259.97 mW, blocks 473.69 mW, total 733.66 mW

The flow's detailed placement fails on this floorplan, in ``make top-place``
and in the IR session alike::

  [ERROR DPL-0017] cannot place instance u_evt/u_restore3.u_mem.

The failure comes from the region's cells in the pocket west of the first
staging macro (x below 340 um, y from 386 to 410 um). With a third of them
moved away the legalizer passes, and 57 always-on cells deep in the band
then need more than its default reach (DPL-0036). The IR sessions therefore
moved the last 1,029 of the pocket's 3,087 region cells, by name, into the
lower strip and legalized with ``-max_displacement {2000 400}``. The corner's
load is understated by those cells. The aid is not part of the flow, and the
placement failure is left to the floorplan.

6.2 Causes
----------

On this database the committed grid read 52.7% on VDD, 15.7% on VDD_EVT
and 13.7% on VSS. The figures of section 3.3 (17.5%, 32.5% and 25.3%) belong
to the 50 um band and the 336.3 mW slice and were not rerun. The maps and
the grid gave four causes.

* pdngen centres the first strap at ``-offset``, and ``pdn.tcl`` gave it the
  lower edge. Every M8 and M9 strap stood 0.8 um off the bump lattice (the
  band's 1.0 um), and the band, started with its power strap, had no M8 for
  its lowest 9 um.
* The lattice leaves the always-on edge under the band one VSS strap of M8,
  and pdngen trims the VDD strap beside the band to a sliver (0.4 um at
  374.2 um, later 0.8 um at 380.2 um). No VDD strap of M8 was found for the
  edge feeders (FLW-0964), so the edge and the always-on column east of the
  band were fed along the sliver from its west end. The edge read 369 mV
  (median 309 mV).
* Rails within 2 um of a region SRAM got no via stack, because the SRAM
  grids' halo was 2 um while the rows stop 1 um from the macros. The last
  rail under the first staging macro was fed from its ends across 27 um and
  read 110 mV on VDD_EVT and 96 mV on VSS, against about 55 mV one row lower.
* The strip and the band are fed from bumps 100 um apart on each rail and
  carry their current along one layer (M9 in the strip, M8 in the band).
  Each of the 1.6 um M9 straps under the band's bump at (315, 415) carried
  up to 10 mA into the strip, about 20 mV over 9 um at 0.36 ohm a square. The strip's
  top, between the bumps at y = 315 and 415 um and under the region's
  densest logic (about 19 W/mm2), is the worst VDD_EVT node.

The top's logic is far denser in power than a slice, because the estimate
puts 260 mW of cell power on 5,500 um2 of cells. Near the worst nodes it is
13 W/mm2 in the corridor beside slice 2, 19 W/mm2 at the strip's top and 11
W/mm2 in the band's west corner, against 2 W/mm2 in a slice. There the rails
and the M5 to M7 stack take about half of the drop.

6.3 Fixes
---------

Each change was judged by one IR run. The grid now has the following.

* ``strap_start`` in ``pdn.tcl`` gives pdngen the strap centre and starts
  each domain with whichever net's line comes first, so all straps lie on
  the bump lattice (power 2.5 um before a bump row or column, ground 2.5 um
  after it) and the bump feed points of ``bumps.py`` fall on strap centres.
* ``pdn_join.tcl`` replaces the slivers in the edge under the band with two
  VDD straps of M8 in its free height (374.3 to 375.5 and 379.5 to 380.5
  um), runs 67 M9 feeders 1 um wide through every gap of the band's M9
  lattice from them to the always-on VDD strap above the band, runs the
  band's VSS straps of M9 down onto the edge's VSS strap, runs the VDD strap
  of M9 east of the band down onto the edge, and lays the band's lowest
  VDD_EVT strap of M8 (382.5 um), which pdngen leaves out.
* The SRAM grids take the rows' 1 um halo above and below each macro. At
  the pin edge they keep 2 um, because at 1 um the stacks of the strap
  beside the last restore macro met its obstructions (PDN-0195, 22 times).
* M8 and M9 straps are 2 um wide, the deck's widest (``MESH_WIDTH``). At 10
  um per net the 3 um gaps still hold 1 um feeders with 1 um spacing.
* Each region arm gets a second strap 1 um wide in every gap of its long
  layer, of the net of the strap before it (18 straps). pdngen laid none of
  these between the 2 um straps at widths above 0.5 um, so ``pdn_join.tcl``
  draws them and their vias.

6.4 Results
-----------

The worst drop of each rail after each change is listed below, in mV with
the share of 0.7 V. Each run is the one named in the commit.

==========================================  ========  ===============  ===============  ===============
Change                                      Commit    VDD              VDD_EVT          VSS
==========================================  ========  ===============  ===============  ===============
Committed grid                              d10da0b   368.8 (52.69%)   110.0 (15.71%)   95.6 (13.66%)
Straps centred on the lattice               245e2f3   289.8 (41.40%)   111.8 (15.97%)   85.9 (12.27%)
VDD straps and feeders in the band's edge   fbb27ce   28.5 (4.06%)     105.8 (15.12%)   85.8 (12.26%)
SRAM grids with the rows' halo              2f4787d   28.5 (4.06%)     72.5 (10.36%)    39.2 (5.60%)
Straps 2 um wide                            1f4fbcf   25.0 (3.58%)     63.2 (9.03%)     35.8 (5.11%)
Second straps along the arms                419bbf6   25.0 (3.58%)     56.6 (8.08%)     33.3 (4.76%)
Feeders in every band gap                   ab99457   25.0 (3.57%)     56.6 (8.08%)     33.3 (4.76%)
==========================================  ========  ===============  ===============  ===============

80cfc0f (the SRAM halo kept at 2 um beside the pin edges) was not run on
its own. The final run of ab99457, solved loaded and unloaded, gave the
report below::

  level        rail      worst_mV  worst_pct  median_mV  zero_mV  load_mV  load_pct  budget_pct  power_mW  verdict
  medora_pbm   VDD          25.01      3.573       3.70     0.00    25.01     3.573         2.0     733.7  OVER
  medora_pbm   VDD_EVT      56.56      8.080      21.08     0.00    56.56     8.080         2.0     733.7  OVER
  medora_pbm   VSS          33.29      4.756       5.45     0.00    33.29     4.756         2.0     733.7  OVER

The worst drop of each area before and after is listed below, in mV.

===================================  ============  ============  ============  ============  ============  ============
Area                                 VDD before    VDD after     VDD_EVT       VDD_EVT       VSS before    VSS after
                                                                 before        after
===================================  ============  ============  ============  ============  ============  ============
Slices (at their M6 vias)            13.4          10.1          \-            \-            11.1          7.7
Corridor                             29.3          25.0          \-            \-            26.5          22.5
Always-on edge under the band        368.8         19.4          \-            \-            43.5          24.4
Always-on edge beside the strip      106.8         19.7          \-            \-            35.5          21.0
Region strip                         \-            \-            71.2          56.6          39.4          32.4
Region band                          \-            \-            110.0         48.7          95.6          33.3
Elsewhere (east of the band)         201.7         21.2          \-            \-            34.9          16.7
===================================  ============  ============  ============  ============  ============  ============

No rail meets the 2.0% share. The slices, at their M6 pins, read 10.1 mV on
VDD and 7.7 mV on VSS, so the mesh over them is within the share at this
slice power. At the 336.3 mW of section 2 it would not be, since drop scales
with current. The worst VDD nodes are now the corridor beside slice 2 and the
always-on column east of the band, and the worst VDD_EVT and VSS nodes lie
at the strip's top and in the band's west corner, where the logic is
densest.

One run with the M5 pairs of the top and the region every 2.7 um, as in the
slice, on 80cfc0f read 23.2 mV (3.32%) on VDD, 51.4 mV (7.35%) on VDD_EVT
and 26.7 mV (3.82%) on VSS, and the corridor fell from 25.0 to 18.5 mV. It
would double the M5 track share of the top (8.5% to 17.4%, the figures of
section 2), in the band where global routing overflowed most, so it was not
adopted before a global route can judge it.

6.5 Track Cost
--------------

The grid's M7 is unchanged. Its straps take 13.3% of the M7 track length
over the core and 13.2% over the slices, counted as the tracks on which a
32 nm wire would come within 72 nm of a strap. The 9.9% of section 3.4 is
the straps' own width over the pitch. M8 and M9 carry no signals. The M5
and M6 pitches are unchanged.

6.6 Checks
----------

``make top-floorplan`` on ab99457 rebuilt the grid in the flow's floorplan
stage with the same warnings as before, 21 of PDN-1050 (the SRAM grid
naming free-list cells by pattern), and without FLW-0964, PDN-0179,
PDN-0195 or any error::

  [INFO FLW-0967] Edge under the band: 2 slivers replaced by 2 VDD straps, 67 feeders, 77 M9 straps run down, 39 vias; band floor strap laid
  [INFO FLW-0966] Second straps along the region's arms: 18
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VDD_EVT are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

A scratch script measured the spacing between supply shapes of different
nets on that database. No two shapes of different nets on M5 to M9 come
closer than the LEF's spacing for their widths (1 um beside wires over 1 um
wide), and no VDD shape touches a VDD_EVT shape on M1 to M3. The vias keep
the deck's cut spacing (V6 and V7 cuts 46 nm apart against 45 nm, V8 74 nm
against 57 nm), read from the via parameters.

6.7 Not Checked
---------------

* The flow's detailed placement fails on this floorplan (DPL-0017). The IR
  runs used a legalization aid that moved 1,029 region cells out of the
  band's west pocket.
* No global or detailed route, DRC or LVS was run on the new grid. Spacing
  was measured by script against the LEF, not by the deck.
* The cause of the slice's power falling from 336.3 to 111.2 mW between
  the two placed databases was not found. The top's VDD and VSS figures
  scale with it.
* Activity is 25% on every net, spread by cell area.
* The 2.7 um M5 pairs were measured but not routed.
* Current density was not judged.

7. Top Drop at the Slices in the Sign-Off Model
===============================================

7.1 Runs
--------

The sign-off run of the ninth build read VDD 6.06% (42.4 mV at
``u_slice1``) and VSS 6.27% (43.9 mV at ``u_slice3``) on the grid of
ab99457, with each slice at 140.8 mW. The grid of the twelfth build is the
same, with the pin and rail changes of 14804cd. Its placed database
(``3_place.odb``, runs/top_route.rst section 11) was copied and solved in
scratch sessions without rebuilding the grid, in two models.

* The floorplan model is that of ``ir_floorplan.tcl``. Each bump is a 16 um
  pad, each slice draws its current evenly through the M6 to M7 vias above
  it, and M8 and M9 take the kit's extraction values.
* The sign-off model is built as ``signoff run`` builds it. Each feed point
  of the configuration is a 2 um square on its M9 strap, each slice draws
  its power through its own supply pins, and every layer takes the
  resistance that sign-off uses (0.401 ohm a square on M7 to M9).

Each slice draws 149.9 mW, its sign-off power on the workload's peak window
as it stood before the restore turns (eighth build, runs/slice_route.rst
section 15.4). The power of the present window was not measured. The top's
cells draw 32.1 mW (25% activity spread by cell area, as in
``ir_floorplan.tcl``) and the region's SRAMs the specification's figures.
The comparisons of sections 7.3 and 7.4 use quick runs that keep only M6 to
M9 and the slices. Their VDD figure is within 0.03 mV of the full run.

7.2 Results
-----------

The worst node of each rail is listed below, in mV with the share of 0.7 V.
VSS in the sign-off model is the quick run, because the full run was killed
by the kernel for memory beside a router.

=========  ===============================  ===============================  ======================
Rail       Floorplan model                  Sign-off model                   Sign-off, ninth build
=========  ===============================  ===============================  ======================
VDD        7.94 (1.13%), slice 3 via at     45.14 (6.45%), ``u_slice1``      42.4 (6.06%),
           (170.5, 718.2)                   (135.3, 280.8)                   ``u_slice1``
VSS        7.69 (1.10%), slice 3 via at     46.76 (6.68%), ``u_slice3``      43.9 (6.27%),
           (111.1, 723.2)                   (135.3, 650.3)                   ``u_slice3``
VDD_EVT    8.02 (1.15%), ``u_evt/_31159_``  8.74 (1.25%), ``u_evt/_31159_``  within 2.0%
           (383.0, 391.8)                   (383.0, 391.8)
=========  ===============================  ===============================  ======================

Scaled from 140.8 to 149.9 mW, the ninth build's figures become 45.14 and
46.74 mV, so the sign-off model here reproduces the sign-off run to within
0.02 mV, although the database and the top's cell power differ. Both models
put the worst VDD and VSS nodes at the slices, but the floorplan model reads
about a sixth of the sign-off figure (7.9 against 45.1 mV on VDD). Every rail
is within the 2.0% share in the floorplan model, and VDD_EVT in both.

7.3 Cause
---------

The solver reduces each M6 rectangle of a slice pin to one node at its
centre and ties those nodes to the slice's supply terminal. Every rectangle
of the abstract spans 2.16 to 248.4 um, so all centres lie on the line
x = 135.29 um of the top. Each via from the top's M7 onto a rectangle is
joined to that centre through M6 of the pin's width (0.288 um, 1.32 ohm per
um), as the current file of the VDD run shows::

  M6,135.2860,213.2730,M6,138.0800,213.2730,5.413e-03

The vias beside the centre line therefore carry the slice. Of the 218.7 mA
through the 736 VDD vias over slice 1, the column at x = 138.08 um, 2.8 um
from the centre, takes 116.0 mA and the column at 127.28 um 54.8 mA, while
the other 21 columns take 0.1 to 13 mA each. In the floorplan model the
current is spread over all vias, which is nearer to a slice whose own grid
loads its M6 straps along their length.

Each resistance was set in turn to 1e-5 ohm in the quick VDD run, with the
worst drop below. The removed shares overlap and do not add up.

========================  ============  ============
Layer made ideal          VDD (mV)      Removed (mV)
========================  ============  ============
None                      45.17         \-
M9                        33.28         11.9
M8                        23.61         21.6
V8                        43.41         1.8
M7 and V7                 35.15         10.0
V6                        44.42         0.8
M6 (the pins' model)      2.90          42.3
========================  ============  ============

With the pins' M6 ideal the whole path from the bumps to the slice pins
drops 2.9 mV. The largest single piece is the M6 from the via column at
138.08 um to the centre, 3.7 ohm carrying 5.4 mA, about 20 mV. Most of the
rest lies in the M8 and M9 that bring about 170 mA from the bumps at
x = 115 and 165 um into that 11 um column. The VDD strap of M8 at
y = 323.4 um carries 12.5 mA from its M9 crossing at x = 123 um and drops
about 22 mV over the 15 um to the centre.

7.4 Changes Tried
-----------------

Each change was judged by the quick sign-off model. Tracks are those of M7
on which a 32 nm wire would come within 72 nm of a strap, against 3,915
tracks across a slice.

==============================================  ================  ================  ==============
Change                                          VDD               VSS               M7 tracks per
                                                                                    slice
==============================================  ================  ================  ==============
Present grid                                    45.17 (6.45%)     46.76 (6.68%)     0
M7 pair of 0.544 um on each slice's centre      30.76 (4.39%)     32.89 (4.70%)     22.5 (0.57%)
line, V6 onto every pin row, V7 at each M8
crossing
The same pair 2.0 um wide, V6 at its inner      29.29 (4.18%)     \-                68 (1.7%)
edge
The 0.544 um pair, with M8 and M9 at 0.241      22.06 (3.15%)     \-                22.5 (0.57%)
ohm a square, the densest mesh that the
spacing allows
Present grid, pin rectangles of the abstract    3.17 (0.45%)      3.08 (0.44%)      0
cut into 23 abutting pieces a row at the
midpoints between the top's M7 straps
Present grid, pin rectangles cut every 5.4 um   4.15 (0.59%)      4.22 (0.60%)      0
from their west ends
==============================================  ================  ================  ==============

A pair of straps on the centre line removes the M6 piece, but leaves the
whole slice current to enter at one line 20 to 30 um from the nearest bumps
of its rail. M8 is the only layer above a slice that runs east and west,
and at 2 um, the layer's widest, with 1 um spacing it could carry at most
1.67 times its present current for the same drop. With M8 and M9 at that
density the centre pair still reads 3.15%, so no grid of the top meets the
2.0% share in this model. Over the core's 379,000 um2, the 0.544 um pairs
would take 0.27 points of the M7 track length and the 2.0 um pairs 0.8
points. No change was adopted, and the grid and its M7 share (13.2% over the
slices, 13.3% over the core) stay those of section 6.5.

With the abstract's pin rectangles cut at the top's strap pitch, the
sign-off model spreads each slice over its vias and reads 0.45% and 0.44%
on the present grid. Cut every 5.4 um from their west ends, with no regard
to the top's straps, they read 0.59% and 0.60%. The cuts were made on the
session's copy of the slice master. The slice's views step now writes the
abstract's supply rectangles cut every 5.4 um from their west ends
(620c18a), which keeps the abstract independent of the top's strap pitch;
the top is floorplanned on those views, since the layout's abstract and
the slice's LEF must agree.

7.5 On the Slice's Segmented Views
----------------------------------

The top's fourteenth build was floorplanned and placed on the slice's tenth
build's views, whose abstract carries the segmented supply pins
(runs/top_route.rst, section 12.3). Its placed database, solved in the quick
sign-off model of section 7.1 with 150.2 mW a slice (the tenth build's
sign-off power at the peak window with the restore turns) and the top's
cells at 32.1 mW, read VDD 4.16 mV (0.59%) and VSS 4.23 mV (0.60%), as the
cut copy of section 7.4 did. These are the scratch model's figures, not a
sign-off run.

7.6 Not Checked
---------------

* No sign-off run was made. The sign-off figures of section 7.2 are the
  scratch model's, at 149.9 mW a slice.
* The top's cells draw the 25% estimate, not the workload's power, and
  VDD_EVT was not solved on the fourteenth build.
* No top has been routed and judged on the cut abstract. Why the solver
  reduces a pin rectangle to its centre was not traced in its source.
* No grid was rebuilt, routed or checked by DRC. The centre straps were
  measured only in scratch sessions.
* Current density was not judged.
