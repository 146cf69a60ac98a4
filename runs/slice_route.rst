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
placed by the flow at 54% on the 250.56 x 174.96 um die (WNS -169 ps and TNS
-0.60 ns at detailed placement with ideal clocks, led by the egress error
flags, whose check-bit decode takes 16 logic levels), taken through the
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

4. First Detailed Route and Sign-Off
====================================

The router ran on twelve threads from that global route. Its first iteration
left 58,438 violations after 35 minutes, and its second 21,182 after 47
minutes, with 38 GB of memory at its peak. The first full pass stops it there
(DETAILED_ROUTE_END_ITERATION = 1) and skips antenna repair after it, so that
the slice reaches GDS and sign-off lists every open item. The violations
after the second iteration are listed below::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    579      0    222      0     49      0
    EOL                  0   1192      0    406      0    526      0     31      0      6
    Metal Spacing      199    500      0   3386      0    895      0     54      0     20
    Short                0   1406     56    864     17   1205      2     46      3     21
    eolKeepOut           0   4680      0   1315      0   2564      0    147      0     21

The routed wire is 1,337,597 um with 1,283,836 vias, and the cell area is
24,612 um2 (59% of the core). The markers gather in the queue-state strip
along the north edge, in the datapath channel between the bank rows and
along the east and west edges (``slice_routed.png``, the flow's routing
picture with its markers).

``signoff run signoff/pbm_slice.toml`` then ran in full on this database
(figures recorded in ``runs/signoff.csv``). Its results are summarized
below.

==============  ==========================================================
Check           Result
==============  ==========================================================
lock, design,   pass; mutants 26 of 30 and 14 of 20 in control caught, the slice's own draw
bench,
coverage,
mutants
equiv, size,    pass (equivalence with scan_en held at 0)
crossings,
placement,
grid, macros,
corners,
parasitics,
constrained,
sdc, power,
exceptions
structure       failed on 12 constant outputs (the top three bits of each
                class's byte of ``occ_victim_segs``) and 21 unread inputs
                (``cfg_addr[1:0]``, ``cfg_wdata[31:13]``); with these
                listed under ``[[allow]]`` with their reasons, the check
                passes on the same netlist
rtl             fails: ``enq_ready`` and 490 of 12,131 registers differ
                from the RTL over random cycles (``u_enq.in_data``, the
                queue-state mirrors, the holding-buffer selects), while
                the synthesized and final netlists are equivalent. The
                check's list of points shows names that do not meet: the
                unpacked arrays ``held_per_bank`` and ``held_victim`` are
                one flattened word in the netlist
                (``held_per_bank[0][0..19]``), and ``enq_ready``,
                ``count_evicted`` and ``move_target`` are found only in
                the RTL. Unmatched registers start apart in the random
                runs, so the names are the likely cause; not confirmed
slack           SS setup -0.592 ns (5,080 of 13,808 endpoints), worst
                ``evict_resp_valid`` to ``u_evict_src.block_follows``;
                func hold -0.090 ns at SS, 222 endpoints at FF, worst
                ``enq_queue`` into ``u_enq.in_queue``; shift hold
                -0.180 ns, 2,712 to 4,284 endpoints
electrical      2,318 pins over the slew limit at SS, worst 1.225 ns
clocks          clock-pin slew 278 ps at TT (limit 60 ps, 220 pins);
                port-register skew 137 ps at SS (limit 59 ps, 10
                registers, ``u_enq.in_queue``)
ir              VDD 0.403% and VSS 0.411% against the 0.4% share, at the
                map macros in the northwest corner
routing, drc,   the router's violations above; DRC over 94 of 468
lvs             windows, 523 M4 bends and about 900 spacing markers in
                judged rules; 940 shorts traced
gatesim         fails from all ones at the first clock edge in every run,
                on the synthesized and the final netlist: the region's
                assertion that its header read request follows its walk
                fails at 1 ns, before any reset, which points to the
                region's synchronized reset starting at 1 and arming it
                (not yet traced); the three random starts pass
==============  ==========================================================

5. Open
=======

- Setup misses by about 0.6 ns at SS with extracted parasitics, and no
  setup repair runs after the tree or at global route. Slew is unrepaired on
  2,318 pins, because repair after global route is skipped.
- The router was stopped after two iterations with 21,182 violations.
- Shift-mode hold is left to sign-off and misses on up to 4,284 endpoints.
- The netlist's difference from the RTL and the gate-level start from all
  ones are open, and the slice's tree has clock-pin slews far over 60 ps at
  TT.

6. Second Pass on the Present RTL
=================================

The slice RTL of 21cebdc (the early gate enables and the packed held-beat
arrays) was taken through the same flow on eight threads, in a build of its
own, with the first pass kept beside it for the top. The assertion guards of
later commits do not reach synthesis. The stages gave the figures below.

=============================  ============================================
Stage                          Figure
=============================  ============================================
Synthesis                      see the flow's synth_stat report
Detailed placement             WNS -283.3 ps, TNS -83.8 ns (ideal clocks),
                               ``u_evict_src.commit_queue`` into
                               ``u_qstate.g_queue[19].count_r[4]``
Clock tree, hold repair alone  setup -356 ps, hold +20 ps, 2,859 hold buffers
Global route                   0 overflow after 30 extra iterations, 42 min;
                               setup -696 ps with its parasitics
=============================  ============================================

The placement of the same RTL on four threads in an earlier build read -62
ps, and the two repair logs start from -320 and -667 ps. The global
placements differ with the thread count, so this pass's placement is not a
measure of the RTL alone. The router was killed once by the kernel when the
top's router ran beside it (signal 9 at 35.3 GB, 49 minutes in), and was run
again alone.
The router was then killed a second time, at 39.5 GB on eight threads, while
the top's router ran beside it.

7. Second Pass, Routed and Signed Off
=====================================

The second pass was routed from its global-route database alone on the
machine, on twelve threads, with the router stopped after two iterations as
in the first pass. The router peaked at 42.2 GB. The top's views were
written from the global-route database first, so that the top could start
(the netlist does not change after global route, since repair there is
skipped). Views written again from the final database gave the same three
Liberty files; the abstract differs in its obstructions, which reach into
the 2.16 um ring where the routed slice has wires (section 7 of the top's
route record).

============================  ===================================================
Stage                         Figure
============================  ===================================================
Detailed route, 2 iterations  76 minutes, 23,099 violations, 42.2 GB
Fill, final report, GDS       5 minutes
Routed picture                ``slice_routed.png`` (the flow's routing picture)
============================  ===================================================

``signoff run`` judged the layout in full (all checks, four jobs). Its
verdict is FAIL on mutants, rtl and record, with routing, ir, drc, lvs,
slack, clocks and electrical open. The figures are below.

============  =======  ============================================================
Check         Verdict  Figure
============  =======  ============================================================
rtl           pass     7 of 7 items; its pending row, kept from the first pass, made
                       the check fail, and the row is removed
gatesim       pass     22 of 22 items, from all ones and random starts
equiv         pass
bench         pass     workload beat rate 31%, eviction 60.3%, restore 45.7%
coverage      pass     98.3% of lines, 97.5% of branches
mutants       fail     25 of 30 (83.3%, limit 85%), control 14 of 20 (70%)
slack         open     func SS setup -0.825 ns on 5,025 of 13,809 endpoints
                       (``u_evict_src.commit_queue`` into ``count_r``), func hold
                       -0.024 ns (SS) and -0.053 ns (FF), shift hold -0.152 ns
electrical    open     1,400 pins over the slew limit at SS, worst 1.413 ns on the
                       queue-state clock gates' test enable pins
clocks        open     port-register skew 0.123 ns at SS (limit 0.059), clock-pin
                       slew 191 ps at TT on 272 pins
routing       open     21,633 markers, 3,700 shorts, 0 opens
drc           open     1,812 markers in judged rules
lvs           open     1,060 shorts, one of them joining VDD and VSS
ir            open     VDD 0.403%, VSS 0.411% (share 0.4%)
power         pass     140.7 mW on the workload run at TT
record        fail     figures changed from the first pass; written again in a
                       run with ``--record``
============  =======  ============================================================

The first pass's full run (RTL of 025357e) passed the mutant bars; the
frozen RTL gives another draw. The five survivors lie in the dequeue pop event, the occupancy
member count, a queue-state gate's clock, the head ring's depth test and the
segment count on an enqueue hit; three of them now have directed tests and two are equivalent at the ports (``slice_mutants.rst``: 28 of 30). Setup is 0.233 ns
worse than the first pass's routed figure (there on ``evict_resp_valid`` into
``block_follows``). The placement of this pass already missed by 0.283 ns on
the path that now leads, and no setup repair runs after the tree or at
global route.

8. Third Build, Global Route (rebuilt machine)
==============================================

The frozen RTL was built again on eight threads: detailed placement after
repair at -97.4 ps (``u_evict_src.drop_previous``), the tree at -141.9 ps
setup and +20.0 ps hold after 2,611 hold buffers. Global route with repair
enabled failed before its repair with 117 overflowed gcells after 60
iterations (M5 87, M3 24, vertical, in the datapath channel; GRT-0116). M5
now keeps 0.15 of its tracks in reserve and the stage writes its database
with any overflow left. That second run was at its last extra iteration,
with one overflowed gcell in its report, when the session ended.

9. Fourth Build, Padded Placement (rebuilt machine)
===================================================

The machine was replaced again and the frozen RTL built once more from
synthesis on eight threads (flow of 441c41f): detailed placement at -97.4 ps
and the tree at -141.9 ps setup and +20.0 ps hold after 2,611 hold buffers,
equal to section 8, so the build repeats at a fixed thread count. Its global
route, now with the incremental routes allowed the first route's overflow
(11f4859), ended with 3 overflowed gcells (M3 1, M5 2) after 30 extra
iterations in 21 minutes, at M2 61.8%, M3 58.0% and M4 59.7% of their
derated tracks. Repair after it fixed 113 slew misses and then held setup at
-125.8 ps for 30 minutes (``u_qstate.g_queue[19].first_stored``); it was
stopped. The placer's own estimate had shown 13 to 14% of its tiles
overflowed through routability-driven placement.

From the same synthesis, floorplan and I/O placement, global placement and
everything after it were run again with one site of padding on each side of
every cell (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``_DETAIL_PLACEMENT`` = 1), global placement on six threads, the tree and
global route on four:

=============================  ====================  ====================
Figure                         No padding            One site each side
=============================  ====================  ====================
Detailed placement, setup      -97.4 ps              -50.2 ps
                               (``drop_previous``)   (``u_deq.serve_onehot``)
Tree, setup / hold             -141.9 / +20.0 ps     -159.6 / +20.0 ps
Hold buffers                   2,611                 3,166
Global route overflow          3 after 30 extra      0 after 7 extra
                               iterations, 21 min    iterations, 3.5 min
Tracks used, M2 / M3 / M4      61.8 / 58.0 / 59.7%   59.5 / 52.7 / 57.7%
Global-route wire              1,567,126 um          1,488,282 um
Slew misses at global route    113                   13
Setup at repair's start        -125.8 ps             -42.1 ps
=============================  ====================  ====================

Repair after global route on the padded placement took setup from -42.1 to
-38.4 ps in 35 minutes (about 770 moves) and was stopped, so the padded
build's global-route database was written again with repair skipped, as
the committed settings have it. The stage's closing figure on that
database is -221.6 ps (FLW-0009), and a probe with placement parasitics
reads -202.5 ps: the worst endpoints are the queue-state tail gates'
enables (clock-gating checks, which repair's table does not list), reached
from ``core_rst_n`` after its 560 ps input budget through a 400 ps chain of
placement buffers, against gate clock pins at 388 ps where the launch is
referenced at 562 ps. The next worst register endpoint is
``u_map.forward_data[48]`` at -124.6 ps.

9.1 Routed and Judged
---------------------

The router ran on that database on twelve threads with the committed two
iterations: 67,003 violations after the first (26 minutes), 19,911 after the
second (67 minutes in all, 40.2 GB at its peak), against 58,438 and 23,099
in the second pass. Padding cleared global route's overflow but changed the
router's count little. Fill, the final report and the GDS followed (the
routed picture ``slice_routed.png`` is the flow's routing picture with the
router's markers, reduced to 700 pixels with ImageMagick). The markers
gather in the queue-state strip along the north edge, the datapath channel
between the bank rows and the east and west edges; few lie over the banks.

``signoff run`` judged the layout checks (``--only
equiv,slack,electrical,clocks,routing,drc,lvs,ir,power``, four jobs, flow
folder of this build); the function checks stand from section 7 and CI,
since the RTL is frozen.

============  =======  ============================================================
Check         Verdict  Figure (second pass, section 7, in brackets)
============  =======  ============================================================
equiv         pass     6 of 6 items
slack         open     func SS setup -0.291 ns on 4,488 of 13,808 endpoints,
                       ``u_enq.event_queue[0]`` into ``u_map.forward_data[30]``
                       (-0.825 ns on 5,025); TT -0.091 ns on 10 endpoints,
                       ``core_rst_n`` into the tail gates' enables; output setup
                       -0.004 ns (``evict_data[110]``); func hold -0.013 ns at FF
                       on 19 endpoints (-0.053 ns), shift hold -0.122 ns at SS on
                       2,489 of 25,983 (-0.152 ns)
electrical    open     638 pins over the slew limit at SS (1,400), worst 0.758 ns
                       on ``u_enq.u_in_gate.u_icg/SE``
clocks        open     port-register skew 0.077 ns at SS (0.123 ns), clock-pin
                       slew 102 ps at TT on 219 pins (191 ps on 272)
routing       open     18,550 markers, 3,316 shorts (21,633 and 3,700)
drc           open     1,855 markers in judged rules on 94 of the 468 windows
                       (M4 bends 729, M4 spacing 967; 1,812)
lvs           open     907 shorts, one of them joining VDD and VSS (1,060)
ir            open     VDD 0.403%, VSS 0.411% (unchanged grid; share 0.4%)
power         pass     3 of 3 items
============  =======  ============================================================

The setup figure is the slice's best routed figure so far, and the path that
leads has changed from the eviction commit's queue decode to the enqueue
event into the map's forward data. The TT miss is a clock-gating check: the
reset input's 560 ps budget plus a chain of placement buffers to the tail
gates, whose clock pins sit about 175 ps before the mean register. Neither
repair after the tree nor repair at global route ran.

10. Fifth Build: Gate Branches, Test-Control Slew, Full Route
=============================================================

10.1 Continuing the Router
--------------------------

A second router call on the fourth build's routed database (committed
as ``route_more.tcl``, ten threads) keeps the existing wires but restarts the
router's schedule at its first iteration: that iteration took 20.7 minutes
(38.6 GB) and left 19,898 of the 19,911 violations. It was stopped in its
second iteration and the script removed; the router now runs its whole
schedule in one call (up to iteration 25).

10.2 Tree
---------

The signoff timing of the fourth build (SS, its own extraction) put the
free-running registers' clock pins at 435 to 497 ps (mean 464 ps) and the
121 clock gates' branches at means of 407 to 504 ps; the worst setup path
(-0.291 ns) launched from a free register at 480 ps into a gate's branch at
411 ps. ``gate_balance.tcl`` now delays, after the tree, each gate whose
registers arrive earlier than the free registers' mean by more than half a
buffer, with BUFx12 delay buffers ahead of its clock pin
(``CTS_GATE_BALANCE = 1``). The tree hook also repairs slew with the test
controls out of case analysis, since repair skipped the constant nets and
the clock gates' test enables reached 0.758 ns of slew.

From the fourth build's padded placement (same synthesis and floorplan),
on four threads:

===============================  ====================  ====================
Figure (tree database,           Fourth build          Fifth build
placement parasitics, clock
wires at M5)
===============================  ====================  ====================
Gates delayed                    \-                    37, with 58 buffers
Hold buffers                     3,166                 2,427
Worst path, any endpoint         -159.5 ps (tail gate  -184.2 ps (tail gate
                                 enable)               enable)
Worst register path              -134.7 ps             -96.7 ps
                                 (map forward data)    (queue-state
                                                       previous word)
Setup TNS                        -77.9 ns              -71.5 ns
===============================  ====================  ====================

The clock-gating checks on the queue-state tail gates' enables got worse:
they are reached from ``core_rst_n`` through the reset's placement buffers
(about 460 ps after its 560 ps budget), and the budget's reference, the mean
register arrival, moved later with the delayed branches while the tail gates,
whose registers were already late, kept their clock.

Two trials were not kept. Sink clusters of at most 20 sinks and 30 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``) made the register tree's
leaves larger (184 clusters against 350) and raised the worst clock-pin slew
at SS from 80 to 157 ps (1,770 pins over 40 ps against 943), with setup at
-191.4 ps. Setup repair after the tree (``CTS_SETUP_PASSES = 10``) took the
worst path from -184.2 to -93.9 ps in 53 iterations and 17 minutes and did
not end; it was stopped.

Global route ended with no overflow after 13 extra iterations (8.6 minutes;
M2 61.8%, M3 56.4%, M4 58.9%, M5 29.5%, M6 47.4%), and the stage's closing
figure with its own parasitics is -307.7 ps (fourth build -221.6 ps).

10.3 ECO on the Routed Database
-------------------------------

``eco.tcl`` (``make slice-eco``) works on the router's database: parasitics
extracted from the routed wires and read for both corners, slew repair with
the test controls free, the gate branches, setup repair on the worst
``ECO_TNS_PERCENT`` of the violating endpoints, hold repair, legalization
with every unchanged cell locked, and the wires of every net on a new,
resized or moved cell removed and routed again. Its steps up to setup
repair were run on a copy of the fourth build's routed database (two router
iterations), with the router not reached:

- With the extracted parasitics the timer read -0.306 ns setup, -0.013 ns
  hold and -393.8 ns TNS, against sign-off's -0.291 ns and -0.013 ns. (The
  extraction alone does not annotate the timer; the first trial read no
  parasitics at all and found no setup violation.)
- Slew repair fixed 117 nets with 141 buffers; 27 gates took 33 delay
  buffers.
- Setup repair on 1% of the 4,541 violating endpoints (45), without a pass
  bound, took the worst path from -303.6 to -148.6 ps in about 130
  iterations (about 10 minutes) and then improved TNS only (-380.7 to
  -235.0 ns by iteration 250); with three passes an endpoint it reached
  -166.8 ps. ``-max_iterations`` did not bound it. Each of these trials
  was stopped in setup repair.
- A dry run with setup repair skipped (``ECO_SETUP_PASSES = 0``) and the
  router left out (``ECO_ROUTE_ITERATIONS = 0``) went through the rest in
  ten minutes on two threads: hold repair found 261 endpoints and added 232
  buffers (20 ps margin), legalization with the unchanged cells locked moved
  410 new or resized cells (largest move 25.5 um, HPWL +0.2%), the wires of
  349 of the 755 nets on them were removed, and the incremental global route
  ended. The router of the ECO has not run.

10.4 Router
-----------

The router ran on the fifth build's global-route database on twelve threads
with its whole schedule in one call (``DETAILED_ROUTE_END_ITERATION = 25``):

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          69,339      26.5
1          20,725      35.4
2          18,383      31.0
3          2,171       23.9
4          795         13.9
5          474         10.0
6          282         9.1
7          162         8.8
8          137         13.6
9          66          13.1
10         20          21.5
11         19          16.5
12         13          about 14
13         12          about 14
=========  ==========  =======

Peak memory was 42.1 GB. From the fifth iteration on, a few workers do the
work (about 2.5 cores busy of twelve), so the later iterations do not get
faster; from iteration 9 on, about 1.3 cores are busy and an iteration
takes 13 to 22 minutes. The router's report after iteration 5 puts 446 of its 474 markers
in the north strip (y 150 to 175 um), 241 of them at x 200 to 225 um and 161
at x 75 to 100 um, mostly M2 to M4 spacing, end-of-line keep-outs and
shorts: the queue-state strip along the north edge, where the fourth build's
markers gathered too. The run was still in iteration 14 at the end of the
session and ended with it, so no routed database of the fifth build was
written.

10.5 Routed, Finished and Judged
--------------------------------

The router ran again from the same global-route database on twelve threads,
bounded at iteration 13 on make's command line
(``DETAILED_ROUTE_END_ITERATION=13``) so that fill, the final report and a
sign-off run fit in the session. It repeated the earlier run's counts
exactly (69,339 after iteration 0, 12 after iteration 13) and wrote its
database after 4 hours 20 minutes (peak 40.9 GB). Of the 12 violations, 8
lie in the queue-state gates' patch under the north edge (x 80 to 95 um,
y 155 to 161 um, spacing and shorts between the gated branches' clock nets,
the grid and signal nets) and 3 at x 205 to 213 um, y 162 to 164 um (signal
nets against VSS on M3, one V3 cut spacing). Fill, the final report and the
GDS took about five minutes; the routed picture ``slice_routed.png`` is the
flow's routing picture of this build.

``signoff run`` judged the layout checks (``--only
equiv,slack,electrical,clocks,routing,drc,lvs,ir,power``, six jobs, flow
folder of this build, 25 minutes):

============  =======  ============================================================
Check         Verdict  Figure (fourth build, section 9, in brackets)
============  =======  ============================================================
equiv         pass     6 of 6 items
slack         open     func SS setup -0.375 ns on 4,686 of 13,808 endpoints,
                       ``core_rst_n`` into ``u_qstate.g_queue[17]`` tail gate's
                       enable (-0.291 ns on 4,488); worst register path -0.342 ns
                       (``u_enq.event_queue[1]`` into
                       ``u_qstate.g_queue[3].tail_stored[11]``); TT -0.173 ns on 69
                       endpoints, FF -0.056 ns on 6; func hold -0.025 ns at FF on
                       52 (-0.013 ns on 19), shift hold -0.091 ns at SS on 2,779
                       (-0.122 ns on 2,489)
electrical    open     900 pins over the slew limit at SS (638), worst 0.616 ns
                       on ``place21822/A``
clocks        open     port-register skew 0.081 ns at SS (0.077 ns), clock-pin
                       slew 88 ps at TT on 181 pins (102 ps on 219)
routing       open     8 markers, 2 shorts (18,550 and 3,316)
drc           fail     the judged rules pass on the 94 of 468 windows drawn
                       (1,855 markers); the check fails only because the pending
                       row for it still stood, and the row is removed
lvs           open     1 short, VDD to ``_010173_`` and a gate's branch root (907)
ir            open     VDD 0.403%, VSS 0.411% (unchanged grid; share 0.4%)
power         pass     3 of 3 items (140.8 mW)
============  =======  ============================================================

The layout is nearly clean; timing is worse than the fourth build's. The
enable checks of the tail gates lead (the reset's placement buffers, section
11.3), and the worst register path runs through 14 cells, two of them
placement buffers on fan-outs of 31 and 24. The routed database's ECO
(section 10.3) was not run in this session.

11. Sixth Build: the Tree's Non-Default Rule on the Trunk Only
==============================================================

11.1 Cause of the Last Router Violations
----------------------------------------

The router's report after iteration 10 of the fifth build (20 violations)
puts 15 of them in one patch of about 18 by 9 um at x 80 to 98 um, y 152 to
161 um, under the north edge: M2 to M4 spacing and shorts between the
gated branches' clock nets (``u_qstate.g_queue[N].first_clk``,
``clknet_0_u_qstate.g_queue[N].second_clk`` and the like), the grid and
signal nets. The other five lie at x 199 to 214 um, y 161 to 164 um
(signal nets against VSS on M1 and M3, one V3 cut spacing).

A read of the fifth build's tree database (``getNonDefaultRule`` on every
net) found 255 nets with the tree builder's non-default rule (double
spacing): the two trunks (``core_clk`` and ``core_clk_regs`` with their
roots and delay buffers, 13 nets), the outputs of the 121 clock gates and
the root nets of the 133 branches below them, since each gate roots a tree
of its own. 62 of those nets start in the patch above: 31 of the 48
queue-state gates (first and second gates of each queue) stand there with
their branch roots beside them.

11.2 Change
-----------

``flow/common/clock_ndr.tcl`` clears the rule on every net from a clock
gate's output through the buffers and inverters below it, before global
route (``CLOCK_NDR_TRUNK_ONLY = 1``, sourced by the slice's global-route
hook). On the fifth build's tree database it cleared 242 nets and kept 13,
all on the trunks. A gated branch drives about a dozen registers over a few
tens of micrometres; the trunk up to the gates keeps the wide spacing.

11.3 Global Route
-----------------

The fifth build's tree database routed globally again with the change
(three threads), against the fifth build's own global route:

==============================  ==================  ==================
Figure                          Fifth build         With the change
==============================  ==================  ==================
Extra iterations to no overflow 13                  4
Demand (of 4,571,213)           2,298,231 (50.28%)  2,257,475 (49.38%)
Vias                            870,980             840,720
Wirelength                      1,518,642 um        1,481,298 um
Worst slack (stage report, SS)  -307.7 ps           -238.6 ps
Stage time                      8.6 minutes         4.9 minutes
==============================  ==================  ==================

With the global-route parasitics the worst paths are the queue-state tail
gates' enable checks from ``core_rst_n`` (-238.6 ps): the port's 560 ps
budget, a chain of four placement buffers of the reset's fan-out (36, 38,
23 and 28 loads, 430 ps) and an INVx1 into the gate's enable with 122 ps of
slew, against a gate clocked 361 ps after the root with 81 ps of setup.
The worst register path is the enqueue event into the map's forward data
(-171.8 ps). Setup TNS is -135.3 ns. Read the same way, the fifth build's
global route gives -307.7 ps, -206.0 ns of TNS and a worst register path of
-252.8 ps (``u_deq.serve_pending``). The sixth build's router has not run;
the fifth build's router was already in its second iteration and was left
to end, so that the slice reaches a routed database in this session.

12. ECO on the Fifth Build's Routed Database
============================================

12.1 Edits
----------

``make slice-eco`` (c895b0c) ran on a copy of the fifth build's routed
database (router iterations 0 to 13), eight threads, beside the top's
router. With the extracted parasitics the timer read -403.8 ps setup,
-25.5 ps hold and -477.5 ns TNS, against sign-off's -374.5 ps and -25 ps.
Slew repair with the test controls free fixed 184 nets with 200 buffers.
Setup repair on the worst 1% of the violating endpoints (47 of 4,798), at
most three passes each, ran 3,890 seconds::

    Iter  | Removed | Resized | Inserted | Pin   | WNS      | EnTNS      | Viol
    0     |       0 |       0 |        0 |     0 | -403.800 | -477502.6  | 4798
    279   |       0 |     244 |        2 |    12 | -178.930 | -281806.1  | 4652
    1200  |       0 |     701 |        2 |    75 | -164.702 | -145024.0  | 4652
    final |       0 |    1894 |        2 |    75 | -152.030 |  -62252.6  | 2372
    [INFO RSZ-0051] Resized 1894 instances: 188 up, 2 up match, 0 down, 1704 VT

Most of the gain came from the 1,704 threshold-voltage swaps, nearly all
in the repair's closing pass; the first 1,200 iterations held the worst
path at -164.7 ps. Hold repair then added 403 buffers for 464 endpoints;
locked legalization moved 2,338 new or resized cells (largest move
23.8 um, HPWL unchanged), and the wires of 4,291 of the 4,896 nets on them
were removed before the incremental global route.

12.2 Router
-----------

The ECO's router did not complete in this session. Killed by the kernel for
memory, each time in its first iteration:

- in the edit session, beside the top's sign-off run (whose routing check's
  tiles took 11.5 GB each), at 32.3 GB;
- in a session of its own (``eco_route.tcl``, f0adf48), on a second copy
  edited without setup repair (402 hold buffers, 604 cells changed, the
  wires of 536 of 1,138 nets removed), with only a 4.6 GB edit session
  beside it: 20.2 GB at 10% and 34.3 GB at 20% of the first iteration,
  killed at 44.3 GB. The fifth build's full route held 12.5 GB and
  19.2 GB at the same points (twelve threads) and 33.4 GB at the end of
  that iteration.

The router's memory in its first iteration grows with its progress over
the die, faster on the routed database than on an empty one, so the ECO's
router cannot run on this 47 GB machine in its present form. Its guide
check passed (every one of the 1,138 unrouted nets had its guides).
``eco.tcl`` now always writes its edited database
(``5_2_route_eco_unrouted.odb``) before the router; a second edit run with
setup repair, meant to keep that database, was stopped in its setup repair
to free memory for the runs below. Fewer router threads have not been
tried.

12.3 Threshold-Voltage ECO
--------------------------

Since most of the setup gain came from swaps between a cell's R, L and SL
twins, which share their outline and pin shapes, ``eco_vt.tcl``
(``make slice-eco-vt``) repairs setup with those swaps only, on the worst
5% of the violating endpoints, and writes the routed database without a
router run. It fails on any other change (a new, removed or moved cell, or
a swap to another outline or function) and on an SLVT share over the
limit. Its first run stopped at its first swap (signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``):
the global router must be in its incremental mode for a swap, as in
``eco.tcl``; with that it ran as below.

Two faults were found on the way:

- The first run stopped at its first swap (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``):
  a swap marks the cell's nets dirty for the global router, which must be
  in its incremental mode.
- The second run ended the incremental mode after the swaps, and the
  swapped cells' nets lost their detailed wires: sign-off's lvs check on
  its finished database found 2,330 of 79,028 nets open and 10 wires
  missing from the GDS, and a count of signal nets without a wire read 0
  on the router's database and 2,330 on the ECO's. A third run, which
  left the incremental mode open and compared that count before and
  after, stopped on it (``signal nets without a wire: 2330 after the
  swaps, 0 before``): the wires go in the timer's session whether or not
  the global router's route runs. The stage now only chooses the swaps in
  that session, applies them by odb to a second copy of the routed
  database read without the timer or the routers, checks the count there
  (0 before and after) and writes that copy.

On the worst 1% of the violating endpoints (49 of 4,915), one pass each,
the repair took 186 seconds and swapped 1,165 cells, all to SLVT (SLVT
share 12.91% of 78,489 cells); with the extracted parasitics setup went
from -403.8 ps to -311.7 ps and TNS from -477.5 ns to -381.1 ns, with
4,280 endpoints violating. A run on every violating endpoint, three passes
each, had reached -267.4 ns of TNS after 1,144 iterations when it was
stopped (it carried the wire fault, and could not end in the session).

12.4 Sign-Off of the Threshold-Voltage ECO
------------------------------------------

Fill, the final report and the GDS followed (six threads), and
``signoff run`` judged the layout checks (three jobs). Against the fifth
build without the ECO (section 10.5):

==================  ===================================  ===================================
Check               Fifth build                          With the threshold-voltage ECO
==================  ===================================  ===================================
equiv               pass                                 pass
power               pass (140.8 mW)                      pass
slack, func SS      -0.375 ns on 4,686 of 13,808         -0.312 ns on 4,225 (TNS -373.8 ns),
                    (TNS -453.7 ns), core_rst_n into     u_deq.serve_onehot into
                    the tail gates' enables              u_deq.serve_pending
output setup, SS    pass (+0.009 ns, evict_data[110])    -0.007 ns on 3 (evict_data[110])
slack, func TT      -0.173 ns on 69                      -0.114 ns on 11 (core_rst_n)
slack, func FF      -0.056 ns on 6                       -0.019 ns on 4 (core_rst_n)
hold, func FF       -0.025 ns on 52                      -0.025 ns on 52
hold, shift         -0.091 ns (SS)                       -0.086 ns (SS), -0.090 ns (FF)
electrical          900 slew pins at SS                  892 slew pins at SS
routing             8 markers, 2 shorts                  the same 8 markers and 2 shorts
lvs                 1 short                              the same short
ir                  VDD 0.403%, VSS 0.411%               VDD 0.403%, VSS 0.411%
clocks              port skew 0.081 ns, clock-pin slew   the same
                    88 ps at TT on 181 pins
drc                 judged rules pass                    judged rules pass (3 of 3 items)
==================  ===================================  ===================================

The run took 54 minutes (SIGNOFF PARTIAL, 3 passed). The three output-setup misses on ``evict_data`` are new in this
run and were not traced; the enables from ``core_rst_n`` no longer lead at
SS. ``slice-gds`` now runs this ECO after
the router (``SLICE_ECO_VT = 1``).

13. Sixth Build Routed (rebuilt machine)
========================================

13.1 Build
----------

The machine was replaced, and the slice was built again from a clean
checkout of cc85180 with the committed settings (the sixth build: padded
placement, tree of 9d093c7, the tree's non-default rule on the trunk only),
six threads up to global route and twelve for the router. The stages up to
global route took 35 minutes on this machine.

================================  ===================================
Stage                             Figure
================================  ===================================
Detailed placement                73,913 cells, SLVT 11.65%
Tree                              2,620 hold buffers; setup -152.1 ps,
                                  hold +20.0 ps (stage report)
Global route                      no overflow after 12 extra
                                  iterations, 1,476,708 um, setup
                                  -231.8 ps
================================  ===================================

13.2 Router
-----------

The router ran its whole schedule in one call and reached no violation at
iteration 7, in 69 minutes, with a peak of 36.9 GB (37.8 GB for the
process). The fifth build's router needed 4 hours 20 minutes to iteration 13
and left 12 violations (section 10.5).

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          60,811      17.6
1          17,975      19.5
2          15,436      16.7
3          763         8.3
4          52          1.7
5          18          1.1
6          18          0.3
7          0           3.6
=========  ==========  =======

The threshold-voltage ECO of ``slice-gds`` followed (one pass on the worst
1% of the violating endpoints): 1,222 swaps to SLVT took its own timer from
-354.3 to -288.5 ps, SLVT 13.08% of 79,589 cells, and the count of signal
nets without a wire stayed the same. Fill, the final report and the GDS
followed. The routed picture ``slice_routed.png`` is the flow's routing
picture of this build.

13.3 Sign-Off
-------------

``signoff run`` judged the layout checks (``--only
equiv,slack,electrical,clocks,routing,drc,lvs,ir,power``, six jobs, 26
minutes). Against the fifth build with the same ECO (section 12.4):

==================  ===================================  ===================================
Check               Fifth build with the ECO             Sixth build with the ECO
==================  ===================================  ===================================
equiv               pass                                 pass
power               pass (140.8 mW)                      pass (140.8 mW)
routing             8 markers, 2 shorts                  pass, no marker (1,308,749 um)
lvs                 1 short                              pass
drc                 judged rules pass                    judged rules pass
slack, func SS      -0.312 ns on 4,225 (TNS -373.8 ns)   -0.289 ns on 4,477 (TNS -573.7 ns),
                                                         u_enq.current_select into
                                                         u_qstate.g_queue[1].count_r
slack, func TT      -0.114 ns on 11                      -0.006 ns on 3 (core_rst_n)
slack, func FF      -0.019 ns on 4                       met (+0.067 ns)
hold, func FF       -0.025 ns on 52                      -0.017 ns on 8 (u_evict_src.raw_flag)
hold, shift         -0.090 ns (FF)                       -0.086 ns (SS), -0.083 ns (FF) on
                                                         up to 4,331 of 25,983
electrical          892 slew pins at SS                  479 slew pins at SS (worst 0.669 ns)
clocks              port skew 0.081 ns, clock-pin        port skew 0.064 ns (1 of 4,471,
                    slew 88 ps at TT on 181 pins         u_enq.in_eop), clock-pin slew
                                                         156 ps at TT on 408 pins
ir                  VDD 0.403%, VSS 0.411%               VDD 0.403%, VSS 0.411%
==================  ===================================  ===================================

The verdict is FAIL on routing and lvs only because their pending rows no
longer match a miss; the rows are removed. The sixth build is the first
slice whose routing, lvs and drc checks pass. Its clock-pin slew is worse
than the fifth build's: the gated branches' nets lost the double spacing,
and the leaves of the enqueue registers now reach 156 ps at TT. This was
not traced further. The setup TNS grew while the worst path improved; the
paths were not compared path by path.

13.4 A Wider Threshold-Voltage ECO
----------------------------------

On a copy of the sixth build's routed database, the ECO ran on the worst 10%
of the violating endpoints with two passes each (``ECO_VT_TNS_PERCENT=10
ECO_VT_PASSES=2``, 470 s of repair, 2,212 swaps, its timer -354.3 to
-276.2 ps). ``signoff run --only slack`` then read:

==================  ==========================  ==========================
Figure              1%, one pass (default)      10%, two passes
==================  ==========================  ==========================
func SS setup       -0.289 ns on 4,477,         -0.276 ns on 4,258,
                    TNS -573.7 ns               TNS -500.5 ns
func TT setup       -0.006 ns on 3              met
func FF hold        -0.017 ns on 8              -0.013 ns on 7
shift hold, SS      -0.086 ns on 2,489          -0.099 ns on 2,513
==================  ==========================  ==========================

Setup gains 13 ps and 73 ns of TNS, and the faster cells cost shift hold
13 ps at SS. The default stays at 1% and one pass until hold repair on the
routed database can follow it.

14. Seventh Build: the Repaired RTL at Global Route
===================================================

14.1 Build
----------

The slice was built with the settings of the sixth build on the RTL that
carries the design repairs (stale-block dequeue, ring holes given back,
occupancy withdrawn while an order is worked, ERR_INJECT cleared, rule M5),
at its integration before the failed-header-write abort and the later
occupancy and bench changes (4d06b06), ten threads. It was built to judge
the repairs' cost in the queue-state strip, not as a slice of record.

==============================  ==========================  ==========================
Figure                          Sixth build (cc85180)       Seventh build (4d06b06)
==============================  ==========================  ==========================
Cells after synthesis           66,725                      69,356
Cells placed (SLVT share)       \-                          76,160 (11.24%)
Hold buffers in the tree        2,620                       2,326
Global route extra iterations   12                          18 (32 minutes)
Global route overflow           none                        none
Setup at global route (flow)    -231.8 ps                   -784.1 ps (TNS -770.9 ns)
==============================  ==========================  ==========================

14.2 Worst Path
---------------

The flow's report at global route names the queue-state loop, from one
queue's head pointer through the victim and hole compares into another
queue's count::

    Startpoint: u_qstate.g_queue[9].head_r[2]$_SDFF_PN0_
    Endpoint:   u_qstate.g_queue[15].count_r[1]$_SDFF_PN0_
      place21658/Y (BUFx5_ASAP7_75t_L)     fanout 12, 64.1 fF    1756.3
      _104343_/Y (OA211x2_ASAP7_75t_R)     1.4 fF, +693.9 ps     2450.2
    slack (VIOLATED)                                           -784.1

About 694 ps of the path is one wire from a buffer of fanout 12 to a single
gate, a detour of the global route through the congested strip; the logic
alone reads about -90 ps. The fifteen worst endpoints are all queue-state
registers of queues 9, 15 and 21. The detour and the six extra congestion
iterations may come from the added compares of the ring-hole repair, which
take their operands from every queue's head and tail. This was not traced
further. The router was stopped in its second iteration (69,625 violations
after the first, against 69,339 for the fifth build) to free memory for the
CI run, so this build has no routed figures.
