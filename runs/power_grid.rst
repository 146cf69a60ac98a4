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
