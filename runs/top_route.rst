=====================================
First Full Pass of the Top
=====================================

1. Region Legalization
======================

1.1 Runs
--------

The top of d10da0b was placed on the views of the slice's routed first pass
(025357e, views written from its final database, one corner per session).
The region's band was raised from 42.66 to 56.7 um above the 8 um edge
(REGION_BAND = 64), so that rows run above and below the eight staging and
restore macros. Detailed placement still failed::

    [ERROR DPL-0017] cannot place instance u_evt/u_restore3.u_mem.

The failing cells were read from the resized database in scratch sessions,
each legalizing it again after the stage's own hook. The figures are listed
below.

=============================================  ==========================================  ===================
Legalization of 3_4_place_resized              Result                                      HPWL after
=============================================  ==========================================  ===================
Stock, macros in the fence's group             DPL-0017 on a staging macro                 \-
Macros out of the group                        DPL-0017 on ``u_evt/tag_keep[3][0]``        \-
Strip and band as two fences                   DPL-0017 on ``u_evt/w_data_fifo[0][110]``   \-
Cells pushed off macros and arm edges          DPL-0017 on ``u_evt/_37169_``               \-
Pushed at a random depth of up to 6 um         DPL-0017 on ``u_evt/_23205_``               \-
Pads of the grid's supply areas removed        DPL-0017 on ``u_evt/tag_keep[3][0]``        \-
Macros out of the group, 80 um displacement    legal, 9.7 um mean displacement             +37%, WNS -820 ps
Two passes under blockages (the fix)           legal, 0.2 um mean in the region            +1%, WNS -165 ps
=============================================  ==========================================  ===================

1.2 Diagnosis
-------------

The failing cells stood in rows of the band with free sites within a few
microns (``u_evt/tag_keep[3][0]`` at 408.7, 401.1 um, 263 um2 of cells on
1,795 um2 of rows within 27 um). After the run at 80 um the region's cells
had moved from the middle of the band to its west end (9,390 cells between
x = 280 and 320 um against 2,301 before) and to its east end. The legalizer
places a fence's group cell by cell, and once one cell finds no site it
stacks the whole group at the corners of the fence's rectangles and spreads
it from there. On the L-shaped fence that cost 37% of HPWL and 655 ps.
Global placement also leaves about 1,900 region cells in the always-on edge
between the region and the notch and about 1,700 over the region's macros,
which the stage's hook pulls inside the fence.

1.3 Fix
-------

``flow/medora_pbm/region_legalize.tcl`` takes the fence down for
legalization. The region's cells are legalized with placement blockages over
everything outside the L and all other cells fixed, and then the other
cells with the L blocked and the region fixed. Always-on cells that stand
inside the L move just past its nearest edge first (1,101 cells), because
the middle of the band lies 28 um from its edges, beyond the legalizer's
reach. The fence and its group are restored afterwards for the later stages.
The placement stage's hook and the tree stage's region hook define it, so
every legalization of the top runs in two passes.

The tree stage also legalizes right after building the tree, before any
hook, and 22 tree buffers below the region's clock gate found no site in
the band (DPL-0036). ``cts_pre.tcl`` now runs the region's joins right
after the tree is built, so those buffers join the fence first.

1.4 Placement of 6d4eb7c
------------------------

The region's macros were then moved onto the track grid (section 3.1), and
the top was placed again from its floorplan on the same slice views, with
the two-pass legalization. Slack was read with OpenSTA on the detailed
placement at the SS corner, ideal clocks and placement parasitics.

===========================  ======================================
Figure                       Placement of 6d4eb7c
===========================  ======================================
Legalization                 0 failures in both passes, HPWL +1%
Always-on cells moved out    1,186
Setup WNS                    -168.7 ps (``u_evt/g_partition[3].reserved[1]``)
Setup TNS                    -72.0 ns
Worst always-on endpoint     egress stage, +87.6 ps (path delay group)
===========================  ======================================

The worst paths end in the region's partition and walk state, within 6%
of the period, but TNS is spread over the region's engine.

2. Clock Tree
=============

2.1 Gate Clones and Delay Chains
--------------------------------

The first tree on the legalized placement ended with hold at -919 ps after
6,940 hold buffers, on the AXI4-Lite read data. The path shows the cause::

    461.7 ^ clone_1_u_cfg_div.u_gate.u_icg/GCLK   (launch, timed as core_clk)
    561.1 ^ u_axil_slave.s_axil_rdata[3]$_DFFE_PP_/CLK
    ...
   1492.3 ^ delaybuf_34_core_clk/Y                (35 delay buffers ahead)
   1614.9 ^ u_cfg_div.u_gate.u_icg/GCLK           (capture, cfg_clk)
   -969.4   slack (VIOLATED)

No clone existed in any database up to the placed one (checked in
1_synth to 3_place). The tree builder itself makes it: it splits the
configuration clock's gate into one copy for the three synthesized gates
below it and one for its 55 registers (``CTS-0011 Clock net
"clonenet_1_cfg_clk" for macros has 3 sinks``). The copy carries no
generated clock. The latency balancer then found no path to the registers of
the generated clock (68 warnings ``CTS-0179 No paths found for pin
u_axil_slave.req_wdata[0]$_DFFE_PP_/CLK``) and put its delay buffers ahead of
the configuration clock's gate. The record of section 9.1 of the clock-tree
record, which blamed placement repair for the clone, is corrected by this.

``cts_post.tcl`` now moves the loads of every gate clone back to its gate and
deletes the clone, and takes the balancer's delay buffers out of the clock
input of every generated clock's gate, before the port budgets are set and
timing is repaired.

=================================  ===============  =================  ===========  ===============
Tree of 90a011a                    Setup WNS (ps)   Hold WNS (ps)      Hold bufs    Worst hold
=================================  ===============  =================  ===========  ===============
Stock                              -434             -919               6,940        s_axil_rdata
Clone merged                       -723             -1,400             \-           \-
Clone merged, chain removed        -427             -311               10,128       cfg resp_rdata
=================================  ===============  =================  ===========  ===============

The configuration clock still arrives about 250 ps after the core registers
that feed it (its gate hangs on a core leaf, and the merged clone's root
buffer stands where the tree builder put it, 363 ps of wire away at the fast
corner), so hold repair stopped at -311 ps on the configuration read data. The
tree's placement of the configuration gate is open.

On the placement of 6d4eb7c the same hooks gave setup -387.9 ps
(``u_slice3/evict_ready``) and hold -325.1 ps on the configuration read data
after 1,752 hold buffers.

3. Routing
==========

3.1 Macros off the Track Grid
-----------------------------

Global route of 90a011a converged with no overflow in 10 minutes. The
router then stopped in its first iteration, within seven minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net u_evt/u_stage1.rdata\[11\]
      in worker of routeBox ( 383040 391020 ) ( 387030 395010 ).
    Failed to find a path between pin u_evt/u_stage1.u_mem/wd_in[52] and source aps:

All six failures were pins of one staging macro. Every pin of the nine
region macros had drawn DRT-0419 (no routing track through its centre). The
macros' origins were placed by their arithmetic alone: at y = 389.13 um the
first M4 pin's centre stood 6 nm off the M4 tracks (offset 12 nm, pitch
48 nm). The floorplan now moves each region macro by less than half a track
so that its first M4 pin stands on an M4 and an M5 track, as the slices'
origins already were. The top was placed again from its floorplan (6d4eb7c),
and global route converged with no overflow in 11 minutes, 1,828,483 um of
wire.

3.2 Detailed Route
------------------

The first router run on 6d4eb7c was bounded at twelve iterations and was
stopped in its second, because it could not end within the session and its
32 GB kept the slice's router from running beside it. It was run again
bounded at two iterations on fourteen threads::

    [INFO DRT-0199]   Number of violations = 23916.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 6652.    (iteration 1)
    Total wire length = 1707197 um.
    Elapsed time: 41:21.84, peak memory 39.4 GB

Antenna repair after the router is skipped in this pass. The router's
markers gather at the inner corner of the region, where the strip meets the
band, and along the band's west end (``top_routed.png``, the flow's routing
picture with its markers).

4. Sign-Off
===========

The routed top was judged by ``signoff run`` in three partial runs side by
side (the function checks ran on the frozen RTL in a run of their own), so
that the long checks overlapped. The slice macro is the first pass's layout
and views. The figures are listed below.

==============  ==========  ===============================================================
Check           Verdict     Figure
==============  ==========  ===============================================================
size            pass
equiv           pass        synthesized and final netlists equivalent
placement       pass
gatesim         pass        24 of 24 items, from all ones and random starts
macros          pass
parasitics      pass
corners         pass
power           pass
structure       fail        29 constant AXI4 outputs and 5 unread inputs unlisted; passes
                            with them listed (separate run)
crossings       fail        reset, static and power-good crossings unlisted; passes with
                            them listed (separate run)
rtl             fail        3,544 of 5,694 registers and 42 outputs differ over random cycles
grid            fail        no supply feed points in the configuration of that run; passes
                            (9 of 9) in a run of its own with the bumps' feed points
clocks          fail        port-register skew 0.196 ns at SS (limit 0.059), clock-pin slew
                            176 ps at TT on 13 pins
sdc             pass
constrained     pass
exceptions      pass
levels          open        the slice has no passing sign-off run
ir              open        VDD 11.71% (always-on restore clamps under the band), VSS 6.96%
                            (slice 3), VDD_EVT within the 2.0% share; grid before ab99457
lvs             fail        307 shorts, among them one that joins VDD, VDD_EVT and VSS, from
                            the router's unfinished iterations
electrical      fail        1,428 pins over the slew limit at SS (worst 1.496 ns)
slack           open        func SS setup -0.697 ns on 3,333 of 8,354 endpoints, hold
                            -0.148 ns (SS) and -0.158 ns (FF)
==============  ==========  ===============================================================

The routing check's run (routing and ir) was killed by the kernel for memory
(13.9 GB) while the other runs went on beside it; ir ran again in a run of
its own with the feed points listed. Routing was judged later, alone on the
machine (58 minutes): 6,386 markers and 958 shorts, one of them VDD to
VDD_EVT on V1, and no open net of 61,058. The drc check cuts the top into
1,020 windows; 26 ended in 20 minutes on two jobs, so the run was stopped
and drc is not judged.

The worst setup path runs between the two register stages of the dequeue
status under the north edge (``deq_nonempty_mid`` into ``deq0_nonempty``),
whose placement the port registers fix. The worst hold paths leave the
slices (``u_slice3/deq_nonempty``) and the configuration registers into the
slices, where the slice views' clock latency and the late configuration
clock meet. The clamp simulation passed on the final netlists in all three
runs. The timing run wrote its figures to ``signoff.csv`` (setup -0.697 ns, hold
-0.395 ns over all modes, 634.5 mW); its goals check errs because the bench
figures came from the function run. The drc run had not ended when the
records were written, so drc is not judged in this pass.

5. Second Pass
==============

5.1 Register Names in Synthesis
-------------------------------

The rtl check of the first pass differed on 3,544 of 5,694 registers. The
top synthesized again with the flow of 3f95fae gave the same result, so the
layout's age was not the cause. The check's list of points not proved showed
three causes, each found by synthesizing the top in a scratch build and
running ``signoff run --only rtl`` on it:

- The memory passes merged the words of the region's small register arrays
  (``record_count``, four words of 3 bits, became two words of 6 bits), so
  677 of the RTL's registers had no partner. ``flow/common/synth.tcl`` now
  maps arrays to registers word by word before those passes where a level
  sets ``SYNTH_MAP_ARRAYS_EARLY``; the top sets it.
- The FSM pass recoded the configuration and sweep state registers. The top
  synthesizes with ``-nofsm``.
- The top's configuration held only ``scan_en`` in the comparison, while the
  clock gates that synthesis adds take ``test_mode`` as their test enable, as
  at the slice. ``test_mode`` is now held at 0 there too (``[[inserted]]``,
  stage synthesis).

The region's AR length register has no reset and loads only the constant 7,
so synthesis folds it into that constant. It is listed under ``[[retimed]]``
with that reason, and its three output bits rest on random cycles.

================================  ==========================================
Netlist                           rtl check
================================  ==========================================
Stock synthesis                   3,554 of 5,692 registers differ
Arrays word by word               2,408 of 6,317 differ (FSMs, test mode)
Also -nofsm and test_mode held    3 outputs differ through ``evt_arlen``
Also ``[[retimed]]`` entry        pass, 7 of 7 items (20 of 22,712 points
                                  on random cycles)
================================  ==========================================

The slice's second-pass netlist passes the same check unchanged (7 of 7
items, 1,100 of 38,859 points on random cycles).

5.2 Placement and Tree
----------------------

The top was rebuilt from synthesis on the grid of ab99457 and on the views of
the slice's second pass. The feed points that ``scripts/bumps.py`` writes for
the new outline equal those in the sign-off configuration.

===========================  ==================================================
Figure                       Second pass
===========================  ==================================================
Detailed placement           setup -148.5 ps, TNS -72.4 ns
                             (``u_evt/g_partition[2].records[1][5]``)
Tree, after repair           setup -429.3 ps (``u_slice3/evict_ready``), hold
                             -93.0 ps after 12,133 hold buffers
                             (``u_cfg_regs.resp_rdata``)
Global route                 0 overflow after 20 extra iterations, 15 minutes
===========================  ==================================================

5.3 Repair after Global Route
-----------------------------

A hook now runs the region's joins and the two-pass legalization at each
legalizer call of the global-route stage (``grt_pre.tcl``). repair_design
fixed 814 slew and 14 capacitance misses with 1,443 buffers in 26 minutes,
and the legalization passed. The incremental route then stopped::

    [ERROR DRT-0297] inst u_evt_iso/u_write/wire53181 not found in db

The supply names of ``region_supply.tcl`` had renamed that buffer into the
region, and the router's pin access, run at the start of the stage, keeps
instance names. Within that repair the names now wait for the final stage,
which renames by location. That form has not been run, so the second pass
skips the repair, as the first did.

5.4 Slice Obstructions
----------------------

The top was floorplanned on the abstract written from the slice's
global-route database, whose obstructions on M1 to M6 cover the slice's core
only. The routed slice also has wires in its 2.16 um ring, and the abstract
written from its final database blocks 0.085 to 174.479 um of its height. A
hook before the router (``drt_pre.tcl``) adds routing obstructions over
each slice. Its first form added each final rectangle whole, over the whole
slice, which also covered the slices' signal pins on their edges: the
router's first iteration ended with 138,806 violations (23,916 on the first
pass), and the run was stopped. The hook now adds only the parts outside the
database's copy, 48 strips in the slices' rings (four slices, M1 to M6, south
and north), and none when the views are the final ones. No signal pin of the
slice lies in those strips.

5.5 Detailed Route, Stopped
---------------------------

The router ran on fourteen threads from the global-route database, with the
strips of section 5.4, and was stopped in its first iteration at 80% of the
worker boxes, with 111,871 violations, against 15,078 at the same point of
the first pass. The run before it, with whole-slice obstructions, had ended
that iteration with 138,806. The strips therefore do not explain the
difference.

The grid of ab99457 adds straps on M8 and M9 only, above the top's highest
routing layer (M7); its wiring on M1 to M7 equals the first pass's within 2%
(``4_cts.odb`` of both passes read by script). The netlist differs most in
the tree's hold repair: 12,133 hold buffers against 1,752 in the first pass,
whose repair stopped at -325 ps. The second pass's repair started at -500
ps on the write data of the region's staging macros, whose clock pins hang
on leaf buffers of their own (``clkbuf_sram_6`` at 796 ps at the fast
corner, against 628 ps at the evict multiplexer's gated registers that
launch the data). The buffers crowd the region's strip and the corridor
beside the slices, where the router's workers start. The crowding is the
likely cause; it is not confirmed, since the router writes its markers only
when an iteration ends.

The second pass is therefore recorded at global route. The routed top of
record stays the first pass (section 4), whose layout is older than the
synthesis of section 5.1 and than the grid of ab99457. The next pass needs
the SRAM clock pins balanced against their launching registers before hold
repair, so that hold repair returns to about 2,000 buffers.

6. Third Pass, Tree (rebuilt machine)
=====================================

The top was rebuilt from synthesis on views of the slice's tree database
(``4_cts.odb`` of the slice's third build, eight threads). Detailed placement
ended at +5.4 ps (five endpoints at -74 ps before repair, on ``egr3_sop``).
With the tree hook of the second pass, hold repair added 10,373 buffers for
2,092 endpoints, and the stage ended at setup -474.9 ps and hold -131.4 ps.
A probe of the tree database read the slices' clock pins at 316 to 592 ps
at the fast corner (460 to 816 ps slow): the tree builder's macro tree put
the slices on legs that its wire repair buffered afterwards (three buffers
on the leg to ``u_slice0``, about 350 ps at the slow corner), and its
latency balancer put nine delay buffers ahead of the register tree. The
worst hold endpoints were ``deq_nonempty_mid`` and ``deq_queue`` (slice
outputs into top registers, -123 ps at the fast corner) and the
configuration slave's registers (-130 ps, on the configuration clock's two
branches below its gate, one of them behind five delay buffers).

The hook now parks the slices' clock pins with the SRAMs' and joins each to
the register tree at the depth that balances its view's insertion delay
(``cts_post.tcl``, ``CTS_BLOCK_BALANCE``). Its first two forms stopped: no
tap within 60 um, then within 400 um, reached the target of 641 ps at the
slow corner for ``u_slice0``. The form that takes the earliest tap in that
case stopped once more in the clock-net repair on stale parasitics
(EST-0104), and ran once they were estimated again. Its figures, on the same
placed database and views:

===============================  ==================  ==================
Figure                           Hook of 5.2         Slices by arrival
===============================  ==================  ==================
Slice clock pins, slow corner    460 to 816 ps       550 to 639 ps
Slice clock pins, fast corner    316 to 592 ps       337 to 383 ps
Hold endpoints before repair     2,092               1,930
Hold buffers                     10,373              8,008
Setup after the stage            -474.9 ps           -348.1 ps
Hold after the stage             -131.4 ps           -3.8 ps
===============================  ==================  ==================

The target of the pins was 641 ps at the slow corner (registers' median
899.8 ps less the view's insertion delay of 258.8 ps). ``u_slice0`` lies
farthest from the root and reached it from the earliest tap; slices 1 and 3
arrive 68 to 91 ps early, since the hook's wire estimate of 0.8 ps per um
overstates the buffered wire. The remaining hold buffers have not been
sorted by cause; the configuration clock's two branches and the region's
SRAMs are the known candidates.

7. Fourth Pass, Tree and Global Route (rebuilt machine)
=======================================================

The machine was replaced again and the top rebuilt from synthesis on views of
the unpadded slice's tree database (slice third build, section 8 of the
slice's record), six threads, flow of 441c41f with the tree hook of
11f4859. Detailed placement ended at -152.7 ps
(``u_evt/g_partition[0].reserved[5]``), against +5.4 ps in the third pass
on views of the same kind; the two synthesis runs were not compared.

The hook gained two steps. After the clock-net repair buffers a slice's long
wire, the pins' arrivals are read again, and a pin early by more than half a
buffer gets delay buffers ahead of its own. And with ``CTS_SRAM_BY_ARRIVAL``
the SRAMs are no longer hung beside the nearest register leaf: each is
joined like a slice, with the target set to the median arrival of the
registers in the fan-in of its inputs (``get_fanin -startpoints_only``)
less its 50 ps input hold time. A probe of the third pass's tree had the
restore SRAMs clocked at 797 ps at the fast corner, after their launching
registers behind the region's gate at 616 ps, with eleven hold buffers on a
write-data bit.

==============================  =================  =====================
Figure                          Third pass hook    With trim and SRAMs
==============================  =================  =====================
Slice clock pins, slow          550 to 639 ps      636 to 645 ps
Slice clock pins, fast          337 to 383 ps      365 to 388 ps
Region SRAM pins, slow          not read           847 to 915 ps
                                                   (targets 856 to 869)
Hold endpoints before repair    2,012              1,870
Hold buffers                    8,019              6,537
Setup after the stage           -310.4 ps          -310.4 ps
Hold after the stage            -3.8 ps            -6.7 ps
==============================  =================  =====================

Both columns are on this pass's placed database (the third pass's hook was
run on it first). By their final loads, the hold buffers of the second
column serve input ports (342 chains ending on input buffers, mostly
``m_axi_rdata`` into ``u_evt/r_spare_data``), the region's read-data and task
registers (about 550), the restore SRAMs' write data (255) and the
configuration slave and registers (93). A probe of one restore write-data
bit after the change: the SRAM's clock pin at 703 ps against its launching
register at 616 ps at the fast corner (early launch against late capture,
with 19.5 ps of common path credited), six hold buffers where there were
eleven. The input ports are timed against the mean register arrival (the
signoff tool's ``at_mean_arrival``) with a minimum delay of zero, so every
input register on a branch later than the mean, or on a long branch, takes
hold buffers at the fast corner.

Global route of that tree converged with no overflow after about 20 extra
iterations (12 minutes, 1,815,292 um, M2 15.5% used). Repair after global
route ran on the top with the names left to the final stage: repair_design
fixed 650 slew and 7 capacitance misses with 1,130 buffers in 19 minutes,
and its legalization and incremental route passed (the router itself, where
the second pass met DRT-0297, did not run). repair_timing started from
-580.6 ps (``u_slice0/deq_queue[2]``, 3,112 endpoints), reached -382.3 ps
after about 350 moves, and was stopped, since the slice's views were about
to change to the padded slice's. No database was written.

7.1 On the Padded Slice's Views
-------------------------------

The top was built again from synthesis on views written from the padded
slice's global-route database (slice record, section 9), with the settings
of e884bbb, on four threads through placement and three for the tree. The
slice's views now carry 1,693 clock-tree buffers in their insertion delay.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Detailed placement              -137.5 ps, TNS -61.3 ns
                                (``u_evt/g_partition[1].records[1][13]``)
Slice clock pins, slow / fast   482 to 490 ps / 287 to 305 ps
                                (target 478 ps slow)
Region SRAM pins, slow          686 to 774 ps (targets 689 to 727 ps)
Hold endpoints before repair    1,621
Hold buffers                    5,629
Tree, setup / hold              -268.6 ps / +8.0 ps
Global route                    0 overflow, 11.7 minutes, 1,801,516 um
==============================  ==========================================

Repair after global route is skipped as committed. The router then ran on
eight threads, beside the slice's sign-off run, with the slice's final
abstract for the ring obstructions (48 strips added by ``drt_pre.tcl``). At
20% of its first iteration it had 67,826 violations, where the first pass
ended that whole iteration with 23,916, so it was stopped. The cause is not
found. This tree has 5,629 hold buffers against 12,133 in the second pass,
whose router showed the same growth, so the hold buffers' crowding, the
second pass's candidate, is not enough to explain it; the grid of ab99457
(M8 and M9 mesh, with its M7 to M8 connections) is the other difference
from the first pass and has not been tested alone.

A bounded run of the first iteration alone (``DETAILED_ROUTE_END_ITERATION
= 0`` on the command line, twelve threads, 22 minutes, 35.9 GB) ended with
173,125 violations. Most lie on the upper layers: shorts 16,063 on M7, 8,462
on V6, 9,298 on M6 and 6,370 on M5; V6 cut spacing 11,555; end-of-line
keep-out 25,177 on M7, 26,444 on M6 and 17,662 on M5; M2 to M4 carry about
a fifth of the total. Of the 54,833 markers in the written report, those on
M6, V6 and M7 are between signal nets (24,390, and 879 against an
obstruction) and gather at the east edge of the slice column (x 200 to 300
um, y 300 to 800 um, about 16,000) and over the north-west corner (x 0 to
100 um, y above 700 um, about 4,300); the first shorts listed join buffer
nets of repair at one point in the channel between slices 2 and 3. Global
route had shown M6 at 4.5% and M7 at 3.9% of their tracks with no overflow,
so the router meets limits that global route does not model there: the
end-of-line keep-outs beside the M6 and M7 straps and the V6 cut-spacing
table. The first pass, on the same straps below M8, did not show this; its
slices' pins and the nets that repair made at their edges differ, and were
not compared in this session.

7.2 The Slices' Rings at Global Route
-------------------------------------

The bounded first iteration's markers were read again by position against
the slices' outlines. The densest 10 um bins lie at x 250 to 260 um and
y 360, 550 and 730 um, the north edges of slices 1 to 3 (slice 3 spans y
563.95 to 738.91 um), and over slice 3's north-west corner. In the densest
bin, stacks of V3 to V6 cuts of up to seven signal nets
(``deq_nonempty[75]`` to ``[92]`` and repair buffers' nets) sit on one
point at x 258.4, y 737.3 um, on the border of an obstruction that
``drt_pre.tcl`` had added.

The database's slice abstract was written at the slice's global route, so
its obstructions on M1 to M6 end 2.1 um inside the slice's north and south
edges (y 2.137 to 172.823 um of the abstract), while the final abstract's
reach y 0.053 to 174.515 um. Global route therefore led the top's nets
along the slices' north and south rings, and the hook then covered those
strips (48 obstructions) only for the router, whose guides ran into them.
The first pass, whose database carried the final abstract, had no such
strips.

The obstructions are now added by ``slice_obs.tcl``, sourced by the
global-route hook before pin access and global route; the router's hook
finds them recorded on the block and adds nothing. On the same tree
database (section 7.1):

===============================  ====================  ====================
Figure                           Strips at the router  Strips at global
                                 only                  route
===============================  ====================  ====================
Global route                     0 overflow,           0 overflow,
                                 11.7 minutes,         13.7 minutes,
                                 1,801,516 um          1,804,976 um
First router iteration           173,125 violations    21,303 violations
                                 (12 threads, 22 min)  (10 threads, 26 min,
                                                       35.7 GB)
===============================  ====================  ====================

The 21,303 lie mostly on M2 and M3 (eol keep-out 5,115 on M2, shorts
1,913 on M2, recheck 2,437 on M2), like the first pass's 23,916 after its
first iteration. The router was bounded to that iteration
(``DETAILED_ROUTE_END_ITERATION = 0`` on the command line); the top was not
routed further in this session, since the slice's router held the memory.

8. Routed on the Fifth Build's Views
====================================

8.1 Build and Router
--------------------

The top was built from synthesis to global route on the slice's fifth build
(its final database's views, each corner written in a session of its own),
with the top flow of e5ffcf1 on c895b0c, four threads up to global route:
the tree took 6,355 hold buffers, global route ended with no overflow
(1,826,783 um). The router then ran on twelve threads, bounded on make's
command line at iteration 30 (the committed bound is now 30, f0adf48)::

    iteration   0      1     2     3    4    5    6    7    8 ... 11   12   13 ... 15   16
    violations  20880  4556  3700  588  319  144  96   47   43 ... 39   2    1  ...  1    0
    Total wire length = 1707979 um.   Total number of vias = 613063.
    Elapsed time: 1:35:13, peak memory 38.3 GB

This is the first routed top with no router violation left. Fill, the final
report and the GDS followed on four threads. The routing picture
(``top_routed.png``) replaces the first pass's.

8.2 Sign-Off
------------

``signoff run`` on equiv, slack, electrical, clocks, routing, lvs, ir and
power (drc left out: its 1,020 windows need about 13 hours), four jobs. A
first run beside the slice's ECO was stopped after 57 minutes in its
routing check, whose tiles took 11.5 GB each while the ECO's router beside
them was killed by the kernel for memory; a second run with the same
checks ended in 94 minutes (SIGNOFF PARTIAL, 2 passed), with the figures
below (the first run's figures were the same):

==============  ==========  ===============================================================
Check           Verdict     Figure
==============  ==========  ===============================================================
equiv           pass        6 of 6 items (compared with scan_en = 0)
power           pass        3 of 3 items (each slice with its own run's 140.8 mW)
slack           open        func SS setup -0.833 ns on 3,018 of 8,326 endpoints
                            (``u_evt/tag_head[0]`` into ``u_evt/u_restore3.u_mem/ce_in``),
                            TT -0.421 ns, FF -0.190 ns; output setup -0.117 ns
                            (``m_axi_wdata[190]``); hold -0.045 ns at SS
                            (``cfg_addr[3]`` into ``u_slice0``), -0.102 ns at TT and
                            -0.136 ns at FF on 259 endpoints (``u_evt/tag_tail[0]`` into
                            ``u_evt/tag_slice``); output hold -0.014 ns at FF; func_evt_off
                            alike; the worst hold over all modes is -0.380 ns (report)
electrical      open        1,732 pins over the slew limit at SS (worst 1.305 ns on
                            ``deq2_nonempty[5]``), 20 over capacitance (60.7 fF against
                            46.1 on ``u_evt/w_data_fifo[0][190]``)
clocks          open        port-register skew 0.246 ns at SS (``u_evt/r_spare_valid``
                            0.912 ns against a mean of 0.666), clock-pin slew 193 ps at TT
                            on 16 pins (``u_evt/merge_word``)
ir              open        VDD 6.06% (42.4 mV at ``u_slice1``), VSS 6.27% (43.9 mV at
                            ``u_slice3``), VDD_EVT within the 2.0% share
lvs             open        2 shorts: VSS to ``m_axi_araddr[17]``, ``m_axi_rdata[101]``
                            and ``m_axi_rdata[127]``; VDD to VDD_EVT
routing         open        8 shorts: VDD to VDD_EVT on V1 at 289.5, 382.1 um; VSS to
                            ``m_axi_rdata[127]``, ``[44]``, ``[101]``, ``[184]`` and three
                            more on M5 along y = 374.2 um; 1,708,000 um of wire
==============  ==========  ===============================================================

Against the first pass (section 4) the router's shorts are gone (307 traced
in lvs then), while setup is worse (-0.833 ns against -0.697 ns) and the
slew misses more (1,732 against 1,428): repair after global route and on
the routed database is still skipped at the top, and the region's restore
buffers' enables now lead. The AXI4 shorts lie on M5 along y = 374.2 um,
the L outline's inner horizontal edge, where those ports' M5 pins stand
(y 374.0 to 374.2 um, read from the final database); the router's log names ``m_axi_araddr[17]`` among the 333 terms
with no routing track through their centre (DRT-0422). They and the V1
short between VDD and VDD_EVT were not traced further in this session.

9. Floorplan Shorts and the Ninth Build (rebuilt machine)
=========================================================

9.1 Cause
---------

The two kinds of short that the routed top of section 8 left were traced on
the floorplan database of the committed flow (slice views of the slice's
placed database, this machine).

- VSS to AXI4 read-channel ports on M5. The pins of ``m_axi_ar*`` and
  ``m_axi_r*`` stand on the notch's north edge (y 374.0 to 374.2 um), which
  is also the lower edge of the always-on rows east of the region. The grid
  hook runs each M5 strap that ends within 1 um of a rail of its own net
  onto that rail, with a via stack, so the VSS straps reach the edge. Every
  pin on such a strap's track, or within the 72 nm that wide metal needs to
  a minimum wire, touched VSS: 17 pins, among them ``m_axi_araddr[17]``,
  ``m_axi_rdata[44]``, ``[101]``, ``[127]`` and ``[184]`` of the sign-off
  report.
- VDD to VDD_EVT on V1 at (289.5, 382.1). The floorplan splits every row
  that crosses a region edge, comparing row edges from database units with
  arm edges summed from pitches. The band's lowest row (y 381.78 um) read as
  starting a fraction below the band and stayed whole from 261.6 to
  678.9 um, so pdngen gave it a VDD_EVT rail from 289.458 to 670.500 um,
  18 nm from the always-on VDD rail on the same line at both ends.

9.2 Fix
-------

The grid hook now moves each signal pin that is on or beside a supply shape
of its layer along its edge to the nearest clear track (``pin_clear.tcl``),
and the row split compares edges within a nanometre. Two checks in the grid
stage stop the flow on either fault: a pin on or within 80 nm of a supply
shape of its layer, and rail ends of different supplies within 0.5 um on one
line (``rail_apart.tcl``). Each was run alone on the floorplan database of
the flow before the fix and failed there::

    [INFO FLW-0971] Signal pins on or beside a supply shape of their layer: 17
    pin_clear: m_axi_araddr[17] on M5 at 363.218 374.100
    [ERROR FLW-0972] 17 signal pins clash with the supply grid
    rail_apart: VDD and VDD_EVT on M1 at x 289.458, y 382.041 um, 0.018 um apart
    rail_apart: VDD_EVT and VDD on M1 at x 670.518, y 382.041 um, 0.018 um apart
    [ERROR FLW-0976] 4 rail ends of different supplies meet on one line

(The message numbers have since changed to FLW-0983 to FLW-0988.) On the
floorplan with the fix, both read 0 and 17 pins were moved. The rows differ
from the old floorplan's in row 1410 alone, now cut into three pieces, and
the grid hook runs the same 371 straps onto their rails.

The routing check has not yet run on a routed top with the fix, so these
shorts count as found and removed at the floorplan only.

9.3 Ninth Build, Routed
-----------------------

The top was built from synthesis on the same machine with the fix (flow of
14804cd, four threads up to global route, twelve for the router), on the
slice's sixth build: placement and the tree on views of the slice's global
route, global route and the router on views of its final database (each
corner in a session of its own; the Liberty views of the two gave the same
stage figures).

================================  ===================================
Stage                             Figure
================================  ===================================
Detailed placement                -247.1 ps (TNS -100.7 ns),
                                  u_slice3/evict_first into
                                  u_slice0/evict_ready; SLVT 11.15%
Tree                              4,591 hold buffers; setup -331.7 ps
                                  (u_slice3/evict_ready), hold +12.5 ps
Global route                      no overflow after 19 extra
                                  iterations (14 minutes)
Router                            no violation after iteration 21
                                  (1 hour 43 minutes, 37.9 GB),
                                  1,699,829 um, 598,360 vias
Threshold-voltage ECO             766 swaps to SLVT in 27 s, its timer
                                  -608.9 to -515.8 ps (SLVT 13.74%)
================================  ===================================

The router's violations went 21,540, 4,680, 3,410, 737, 441 and so on to
none, much as on the fifth build's views (section 8.1). It warns again
(DRT-0422) that no routing track passes through the centre of 332 AXI4 pins
on the notch edges and of ``evt_pwr_good``; they are routed. In the ECO's
session seven region-output nets whose names hold a '/' lose their extracted
parasitics when the SPEF is read back (STA-1650), so their delays there are
estimates without wire; sign-off extracts on its own.

9.4 Sign-Off
------------

``signoff run`` judged equiv, slack, electrical, clocks, routing, lvs, ir and
power (four jobs; drc left out as in section 8). Against the top of
section 8:

==============  ====================================  ====================================
Check           Top of section 8                      Ninth build
==============  ====================================  ====================================
equiv           pass                                  pass
power           pass                                  pass
slack, SS       -0.833 ns on 3,018 (restore buffer    -0.516 ns on 3,363 (u_slice0/evict_first
                enable)                               into u_slice3/evict_ready)
slack, TT, FF   -0.421 ns, -0.190 ns                  -0.226 ns, -0.122 ns (deq_nonempty_mid
                                                      into deq0_nonempty)
output setup    -0.117 ns (m_axi_wdata)               -0.118 ns on 23 (m_axi_wdata)
hold            -0.045 ns SS, -0.136 ns FF on 259     -0.023 ns SS, -0.065 ns FF on 764
electrical      1,732 slew pins, 20 capacitance       1,461 slew pins (worst 1.498 ns), 11
                                                      capacitance (61.8 fF, u_evict_mux)
==============  ====================================  ====================================

The other checks read as follows:

==============  ====================================  ====================================
Check           Top of section 8                      Ninth build
==============  ====================================  ====================================
lvs             2 shorts (VSS to AXI4 ports; VDD to   pass; its pending row is removed
                VDD_EVT)
clocks          port skew 0.246 ns, clock-pin slew    port skew 0.172 ns at SS (deq0_credit
                193 ps at TT on 16 pins               0.843 ns against a mean of 0.670),
                                                      clock-pin slew 207 ps at TT on 25
                                                      pins (u_evt/tag_tail)
ir              VDD 6.06%, VSS 6.27%                  VDD 6.06%, VSS 6.27% (grid unchanged)
routing         8 shorts                              pass; its pending row is removed
==============  ====================================  ====================================

The worst hold miss at the fast corner runs from ``u_cfg_regs.ctrl_evt_iso``
into ``u_evt/stop_seen``; the 764 misses were not sorted by cause. Setup,
hold and slew repair after global route are skipped at the top.

The routing check ended after 86 minutes and passes. Its first pass kept
one tile (x about 275 to 370 um, y 386 to 405 um, the band's southwest
corner above the always-on edge), whose parts listed corner-spacing and
metal-spacing markers on M3 and M4 between the region's signal nets (for
example ``evt_wdata[57]`` against ``u_evt/u_stage2.rdata[6]`` at y 386.9
um); the check's verdict does not count them, and they were not studied
further. The run ended SIGNOFF FAIL on routing and lvs only because their
pending rows no longer match a miss.

The eviction mux of 97e5563 takes the region's clamped ``slice_open``
straight into its ready register's next state, where the old form took it
through a register first; at placement that path does not lead, but it
crosses from the region to the mux in one cycle.

9.5 The Two RTL Changes at Placement
------------------------------------

The two top-level RTL changes (97e5563, the eviction mux's ready from a
register; 9a7331f, the region's head tag in registers) were judged at
detailed placement in a separate build folder, with the same flow and the
slice's sixth-build views (placement probe at SS, ideal clocks):

=========================  ===================  ==================================
RTL                        WNS, TNS             Worst endpoint
=========================  ===================  ==================================
Before (as routed above)   -247.1 ps, -100.7 ns u_slice0/evict_ready
With 97e5563               -137.9 ps, -34.3 ns  u_evt/g_partition[2].reserved[5]
With 97e5563 and 9a7331f   -164.6 ps, -64.3 ns  u_evt/g_partition[2].reserved[5]
=========================  ===================  ==================================

The slice-to-slice path is gone. The paths that lead now start at a
slice's restore request outputs (``u_slice0/restore_block``, 417 ps from
the clock in the slice's view) and run through the region's comparators into
its partition records with no register in between, which the slice's output
budget of 530 ps (route and a top register's setup) does not allow. The
second change's placement reads worse than the first's alone on the same
paths; the two syntheses and placements differ, and it was not traced. The
top has not been routed on the new RTL.

10. Tenth Build on the Repaired RTL, Stopped in Routing
=======================================================

10.1 Synthesis with the Slice's Views
-------------------------------------

With the slice's views present, the top's synthesis stopped in the
SystemVerilog frontend: the slice RTL, read for its ports since ac445cf,
gave the instances parameters that the slice's Liberty cell does not have,
and the slice's SRAM wrappers in ``rtl/common`` named macros whose Liberty
files were left out. CI never met either, because it synthesizes the top
without views. The top now reads the slice RTL only when no views exist,
and always reads the Liberty files of the slice's macros (424c3cc).

10.2 Early Flow on the Slice's Tree Views
-----------------------------------------

The top was built on views of the tree database of the slice's eighth build,
first route (section 15.1 of the slice's record), so that it could run
beside the slice, with the flow of 424c3cc and the grid of ab99457. Since
the routed slice has wires in the ring strips along its north and south
edges, where the early abstract has no obstruction, the slice's whole
outline was blocked on M1 to M6 for global route and the router (48
obstructions, ``SLICE_OBS_OUTLINE``).

==========================  =============================
Figure                      Tenth build (flow)
==========================  =============================
Area after synthesis        112,092.6 um2 (slices included)
Cells placed (SLVT share)   47,463 (9.39%)
Setup at placement          -222.3 ps (TNS -97.4 ns), u_evt partition records
Hold buffers in the tree    7,659
Setup, hold after the tree  -334.8 ps, +14.6 ps
Global route                no overflow, 19 extra iterations (18 minutes), 1,854,609 um
Router iteration 0          22,839 violations (64 minutes, ten threads)
==========================  =============================

The router was stopped after its first iteration, because the slice's
router could not run beside it and the slice was the longer path to a
signed-off level. A second start on eight threads was killed by the kernel
at 32.2 GB, 21 minutes in, beside the slice's sign-off and a CI run. The top
has therefore no routed figure on the repaired RTL, and its sign-off, with
the shift and func_evt_off figures that the pending row asks for, is still
to run. The top's placement and tree were repaired against views of a
slice database that the final slice does not match (its floorplan moved
the north bank row), so the next top build starts again from the final
views.

10.3 Eleventh Build on the Final Views, Stopped in the Tree
-----------------------------------------------------------

Once the slice's eighth build had its final views (extracted parasitics),
the top was started again on them with the same flow, synthesis included,
which also ran the top's synthesis in its form with views (424c3cc).
Placement ended at -44.4 ps (SLVT 9.30% of 47,510 cells), against -222.3
ps on the tree views of 10.2. The tree step then stopped: its hold repair
found 3,064 endpoints, reached the buffer limit at 16,513 hold buffers
(RSZ-0060) and left -57.8 ps at the region's staging macro
(``u_evt/u_stage1.u_mem/wd_in``); on the tree views it had needed 7,659.
The cause was not traced. A first suspect is the slices' clock latency in
the final views against the latency to which the top's tree is balanced
(``cts_post.tcl``). The next top build starts there.
