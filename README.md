# medora-pbm

medora-pbm is the packet buffer manager of one ingress pipeline of a deep-buffer router, built in ASAP7 at 850 MHz
(core clock 1.176 ns). Four hardened slices (`pbm_slice`) each take one 256-bit beat per cycle on an enqueue port and
return one beat per cycle to an egress port against credited dequeue requests, for 24 queues each, storing 128-byte
cells in four SEC-DED protected banks. The top level (`medora_pbm`) holds the slices, the victim selector, the egress
stage, the AXI4-Lite configuration slave and an eviction engine (`u_evt`) on its own switchable rail, VDD_EVT, which
moves the segments of the fullest low-priority queues to external memory through a 256-bit AXI4 master and restores
them for dequeue. The design holds 97 SRAM macros: 22 in each slice and 9 in the region.

![The top routed on the slice's fifth build's views (top flow of e5ffcf1, no router violation left), the flow's routing picture (runs/top_route.rst, section 8)](runs/top_routed.png)

The top's placed picture is `runs/top_placed.png`, the slice's `runs/slice_placed.png`, and its routed picture is
`runs/slice_routed.png` (its eighth build, on the repaired RTL). The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. The review table is `doc/design_review.rst`, the protocol models are described in
`doc/model_check.rst`, and the project's own checks (gate-level simulations, flat timing across the levels and the
level figures) in `doc/checks.rst`.

## Targets and results

The targets of the specification are listed below with the best figure measured so far. Bench, mutant and
coverage figures come from `signoff run` on the RTL with the design repairs listed under RTL freeze (workload seed 1,
the run that sign-off reads; `signoff run` on a clean clone of f29b798, the same figures as CI on 5766e68). Flow
figures come from the runs recorded in `runs/`, each with its commit. The slice's routed layout is its eighth build, the
first on the repaired RTL (RTL of 1c14d97, floorplan of 6bdceca), routed to no router violation, with the
threshold-voltage ECO on its routed database, judged by `signoff run` on its layout checks (equiv, slack, electrical,
clocks, routing, drc, lvs, ir, power) with power from the workload's peak window (runs/slice_route.rst, section 15);
its function checks stand from CI. The top has not been laid out from the repaired RTL (its tenth build was stopped
in routing, runs/top_route.rst, section 10), so the top's figures below describe the RTL before 97e5563. The top's
routed layout is its ninth build (top flow of 14804cd on the slice's sixth build, grid of ab99457), whose router left no
violation after iteration 21, with the threshold-voltage ECO; it was judged by `signoff run` on equiv, slack,
electrical, clocks, routing, lvs, ir and power (runs/top_route.rst, section 9). No level is signed off. SRAM timing rests on typical-only views,
so every slack is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Dequeue latency, on-chip head | at most 10 cycles | 9 cycles | bench `+test=latency` | met in RTL |
| Enqueue and dequeue rate per slice | 100% (one beat per cycle) | 54.3% on seed 1 with the repairs (34.5% at 9a7331f); peak window: enqueue 100%, dequeue 78.6% on the slowest slice | bench `+test=workload` | open |
| Eviction rate on AXI4 W | 100% (218 Gb/s) | 33.1% on seed 1 with the repairs (62.5% at 9a7331f); 66.2% in the peak window | bench `+test=workload` | open |
| Restore rate | one beat per cycle (plan) | 29.2% on seed 1 with the repairs (47.7% at 9a7331f); 94.1% in the peak window | bench `+test=workload` | open |
| Setup, SS 0.63 V 100 C with OCV, placed | WNS no worse than -0.059 ns at placement (5% of the period) | slice -0.050 ns (TNS -1.8 ns) at detailed placement of the fourth build, with one site of padding per cell side (e884bbb; global placement on six threads), -0.097 ns without padding on the same synthesis; top -0.137 ns (TNS -61.3 ns) at detailed placement on the padded slice's global-route views (e884bbb) | runs/slice_route.rst section 9, runs/top_route.rst section 7.1 | slice met in the flow's report; top open |
| Setup and hold, all modes, routed | slack at least 0 | slice, eighth build on the repaired RTL (router to no violation) after the threshold-voltage ECO on its routed database: setup -0.272 ns at SS on 4,881 of 13,917 endpoints (TNS -447.8 ns; u_deq.head_queue into u_map.forward_data, 168 ps of it clock skew), output setup -0.076 ns, -0.041 ns at TT, hold -0.029 ns (FF) in func, -0.157 ns in shift (runs/slice_route.rst, section 15; -0.289 ns on the sixth build); top, ninth build (no router violation left, threshold-voltage ECO): func setup -0.516 ns at SS (the slice-to-slice eviction path that 97e5563 registers), hold -0.023 ns at SS and -0.065 ns at FF (runs/top_route.rst, section 9.4; -0.833 ns on the fifth build's views) | sign-off | open |
| SLVT share | at most 25% of cells | slice 15.66% routed after the threshold-voltage ECO (eighth build); top 11.15% placed (14804cd) | flow reports, `make levels-check` | met |
| Static IR drop at 1.25 x peak | 3% (0.4% slice, 2.0% top at peak) | slice at sign-off of the eighth build, judged at the workload's peak window as it stood before the restore turns (149.9 mW): VDD 0.403%, VSS 0.411%, the same as the sixth build's on the whole workload; top, sign-off of the ninth build (grid of ab99457): VDD 6.06%, VSS 6.27%, VDD_EVT within 2% (runs/top_route.rst, section 9.4); the first routed pass (grid before ab99457) read VDD 11.71%, VSS 6.96%. The top's figures rest on the whole workload's average power; the top has not been judged at the peak window | sign-off, runs/power_grid.rst | open |
| No control output unknown after reset (Icarus, four-state) | none | none on the synthesized netlists of both levels, on the slice's final netlist of the second pass, and on the top's final netlist of the first pass with the slice's first pass linked (scan outputs judged only while shifting) | `make xcheck`, CI | met on the netlists named |
| Four-state clamp simulation of the final netlist | no always-on flop captures X | none on the final netlists of the top's first pass and the slice's first pass, in all three runs (doc/checks.rst, section 8) | `make clamp-sim` | met on the first pass |
| Scan flush through every chain | every chain shifts | slice: its chain of 12,175 flops on the final database of the second pass; top: all six chains on the placed databases (runs/top_scan_flush.rst) | `make scan-flush`, `make scan-flush-top` | met |
| Slice size | 48,000 cells (planned 24,000); sign-off allows 1.5 times at synthesis | 68,713 at synthesis, 72,903 placed, 79,749 routed (eighth build) | sign-off, flow reports | within the size check at synthesis; over 48,000 placed |
| Top size | 32,000 cells (planned 16,000); sign-off allows 1.5 times at synthesis | 32,235 at synthesis (first pass), 46,721 placed (6d4eb7c); the second pass's tree added 12,133 hold buffers | sign-off, flow logs | within the size check; over 32,000 placed |
| SRAM macros | 97 | 97 in the RTL (22 per slice, 9 in the region) | RTL | met |
| Coverage | 90% of lines and branches | 98.0% of lines and 97.3% of branches at the top with the repairs (5766e68; 97.7% and 96.8% at 9a7331f); slice run of the second pass 98.3% and 97.5% | `signoff --only coverage`, CI | met |
| Testbench mutants | 85% of 30, 70% of 20 in control | top: 26 of 30 (86.7%) and 17 of 20 in control (85%) on 405c4c1, 9a7331f and, with the repairs, 5766e68 (its one new survivor, the divider's reload term, caught by a case added in 1d43dd3); slice: 28 of 30 (93.3%) and 14 of 20 in control (70%) with the bench of 0d95421 (runs/slice_mutants.rst), 25 of 30 in the full run of the second pass before those tests | `signoff --only mutants`, CI (top) | met |

## RTL freeze

The RTL is frozen at 405c4c1. The last changes before it were the packed held-beat arrays (21cebdc, so that their
flops keep their names in the netlist) and assertion guards that synthesis leaves out (a23e040, 8a217bb, 405c4c1).
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Two top-level changes followed, each for a timing report and each with the bench, mutant and coverage bars met again
(the slice's RTL is unchanged):

| Commit | Change | Reason |
|---|---|---|
| 97e5563 | The eviction mux's ready to the slices comes from a register, chosen a cycle ahead, with the ready parked on an idle slice whose open flag is set | top placement at SS: -247 ps from `u_slice3/evict_first` through the grant into `u_slice0/evict_ready`, a slice-to-slice path in one cycle that the slice port budgets cannot hold |
| 9a7331f | The region's head tag entry is kept in registers, and the restore buffer's enable is written in its reduced form | top sign-off at SS: -0.833 ns from `u_evt/tag_head` into the restore buffer's chip enable |

After both, the workload (seed 1) reads a beat rate of 34.5%, an eviction rate of 62.5% and a restore rate of 47.7%
(31.0%, 60.3% and 45.7% before), mutants catch 26 of 30 and 17 of 20 in control, and coverage reads 97.7% of lines and
96.8% of branches at the top (`signoff run --only bench,mutants,coverage`).

## Design repairs after the freeze

Simulation of the top through its ports against the interface specification found the faults below. Each is mended
at its cause, with a bench case that passes after it. Every case was seen to fail on the RTL before the repairs
except the clamp-timing one, whose failure there was hidden behind earlier failures of the same run; the cases of
the ecc and rail runs and the resets run's matching were corrected afterwards where they contradicted the
specification (commits b449065, 37dcfd8, de42f4e, c727f90, 2dc7915, e864074). They are to be laid out together in one new build of both levels, which has not run yet.

| Commit | Repair | Bench case |
|---|---|---|
| 48b7b00, 524403e | cfg_clk runs through both resets, so the AXI4-Lite slave and the cfg_clk registers are reset while both are held, and the core side of the slice register bus is reset by either reset and waits on the slice it asked | every run checks the AXI4-Lite outputs with both resets held from a random start; the resets run's bring-up writes slice 0 and reads every slice's registers |
| fbb2e6f, 73e23d2 | the occupancy valids are withdrawn while the slice works on an order and return only after a sweep begun once it is idle, so each tail drop rests on the effect of the last one | tail_drop run, drops in a row at three sweep phases |
| 6903b65, 47ccb0d | a block whose header beat write is answered other than OKAY is marked in the staging buffer; its restore is answered abort and it is treated as a stale block | rail run, header writes answered SLVERR |
| 0367268, 3a183fc | rule M5 (no eviction behind a stale block); the rest of a packet dropped or cut at a stale block is released at once and never restored | rail run, stale-block cases |
| b1bf976, 6d15bb9, 1cc4ccc | ring holes stay behind the newest block and are given back when the victim is the last closed segment; a quiet queue holding a block is at its ring mark whenever it has an eligible segment | paused_port run, 100 packets to a queue whose head stands still |
| ac445cf, 08d248c | the top and the slices take QUEUES from one package (`pbm_pkg`), so a hardened slice and its top cannot differ; the top no longer overrides the slice's parameter, which sign-off's slice bench rule forbids | `make bench-queues32` |
| 3efc754, 40a9f67, 670effb | ERR_INJECT clears its queue field; engine idle waits for the last header flush; EVT_AXI_ERR counts a B and an R error at one edge as two | ecc run, rail run |
| f1b30ac | the region's clamps close from the synchronized power good and the isolation register; the board gives 4 core_clk cycles of notice (integration notes, section 5) | rail run, an unannounced drop between clock edges |
| 6d4d543 | the slice's timing views are written from its routed wires' extracted parasitics | used by the next top build |

The workload's figures moved with the repairs (beat rate 54.3%, eviction 33.1%, restore 29.2%, against
34.5%, 62.5% and 47.7% before): the selector now waits for a fresh sweep after each order, which lowers the rate of
eviction orders, and quiet queues holding a block are evicted as soon as a segment closes. The workload run ends with
a peak window, named as the power workload of both levels (doc/spec.rst, section 10), in which every slice enqueues at
100% and dequeues at 78.6% at least, W is busy 66.2% and R 94.1% of the time, the slices restoring in turns.

## What is closed and what is open

Closed: the specification and interface documents, the review table with its fourteen findings and six later
cases, the Murphi models (`make model`), the full RTL of both levels with all 97 macros, frozen, the testbench
(twelve runs, all passing, workload seeds 1 to 70 passing, credit return checked against the interface) with its
Python reference model, the mutant and coverage bars, the constraints of every mode, the slice flow to GDS on the frozen RTL,
the slice's views for the top (LEF and a Liberty view per corner, each written in a run of its own), the top's L
floorplan with the fenced region, its two-pass legalization and its macros on the track grid, the top's tree with
the tree builder's gate clones and delay chains undone, register names kept through the top's synthesis (the rtl
check passes on the top's resynthesized netlist and on the slice's final one), the gate-level reset check, the
scan flush of both levels, gate-level simulation of both levels from all ones and random starts, the four-state
clamp simulation, the flat-timing and level-figure scripts, and coverage in CI.

Open; every item that a sign-off check judges also stands in `signoff/pending`:

- The top has not been laid out from the repaired RTL, so no top figure below describes it. On the slice's final views
  (written from its extracted parasitics) the top's placement read -44.4 ps, and its tree step stopped at the
  hold-buffer limit (16,513 buffers, RSZ-0060; runs/top_route.rst, section 10.3), whose cause is not traced yet. The slice's eighth build on the repaired RTL first overflowed global route at the
  map corner (149 overflows); with the corridor and keep-outs of 6bdceca it converged with none, at -0.221 ns
  (TNS -254.3 ns) with global-route parasitics, of which about 163 ps is clock skew between the launching
  `u_deq.head_queue` and the capturing `u_map.forward_data` registers (runs/slice_route.rst, section 15). The
  preview build before the header-write abort read -0.784 ns at global route (section 14).
- Weaknesses of the repairs, found while building them and not yet mended: the header-write mark costs three cycles
  and a short drop of `m_axi_bready` at every cold restore, and a marked block stays allocated until its first
  restore; a queue with a request waiting but a stalled head keeps the old ring-mark rule and can still be refused;
  the occupancy module does not know about ring holes; the victim offset counts down only on head advances, not when
  a one-cell segment ends; the Murphi models now carry the tail-down commit and the header-write abort and pass, but
  the discard restore into a later block is reached only at 6 packets per run, which was run once, and a shift in the
  cycle a refill lands leaves a stale map word at offset 1 that nothing reads (design review, R1 to R6); a slow SLVERR
  answer to a header write holds every slice's evictions behind it, since B responses return in order; the clamp
  enable now fans out from one synchronizer flop and has not been timed; the bench takes about 44 s in all against
  the 40 s aim, and the rail run's discard case adds about 3,800 cycles.
- Top hold in shift mode and in func_evt_off. The ninth build's sign-off report of those modes was not recorded
  (its record gives the functional figures only, and the earlier routed top's worst hold over all modes was
  -0.380 ns), and its database did not survive the machine's replacement. The next top build records every mode.

- Throughput. A packet whose first segments stay on chip while a later segment lies in an external block waits at
  that boundary for the external read, and nearly every restore reads a new block header first. Prefetch ahead of
  the head is not built, so the workload's dequeue rate is about 35%. On chip, one-beat packets leave at 8 in 12
  cycles, because the 8 credits cover a loop of 9 cycles to the first beat, 2 more to its credit and one to the
  scheduler's next request; packets of two beats and more leave at one beat per cycle. Eviction allows one segment
  in flight per slice, which keeps W busy about 60% of the time.
- Mutants that survive. A restore-state bit that only the count of restores reads, a start-bank compare bit seen
  only with 16 held beats, the corrected-error count beside an uncorrectable lane (the error-injection register
  cannot make such a beat, so no port-level test can see it) and map word bit 94, which only block numbers above
  1023 use; in control, an enqueue advance term, a tail end bit and the occupancy winner's reset term. In the
  slice's own draw, a read-engine note that no reachable state reads and a map refill on short rings that changes
  only timing, both equivalent at the ports; its six control survivors were not studied.
- Slice, eighth build, the first on the repaired RTL (runs/slice_route.rst, section 15). Its router reached no violation
  at iteration 8 in 2 hours 1 minute (38.5 GB). After the threshold-voltage ECO (1,628 swaps to SLVT), `signoff run`
  passes its equiv, routing, drc, lvs and power checks. Open: setup -0.272 ns at SS on 4,881 endpoints (TNS -447.8 ns),
  of which 168 ps is skew between the ungated register tree, which starts with six delay buffers, and a clock gate's
  shorter branch; output setup -0.076 ns; -0.041 ns at TT; func hold -0.029 ns at FF on 124 endpoints; shift hold
  -0.157 ns on up to 4,439 Q-to-SI paths; 848 pins over the slew limit at SS; port-register skew 0.099 ns on 366
  registers; clock-pin slew 238 ps at TT on 625 pins; and IR 0.403% and 0.411% against 0.4% at the peak window.
- Slice, sixth build (runs/slice_route.rst, section 13). Rebuilt from a clean checkout with the settings of cc85180, its
  router reached no violation at iteration 7 in 69 minutes (36.9 GB, twelve threads), against 4 hours 20 minutes and
  12 violations left in the fifth build. After the threshold-voltage ECO (1,222 swaps to SLVT), `signoff run` passes
  its routing, lvs, drc, equiv and power checks. Open: setup -0.289 ns at SS on 4,477 endpoints (TNS -573.7 ns, the
  enqueue selection into the queue-state counts) and -0.006 ns at TT, func hold -0.017 ns at FF on 8 endpoints, shift
  hold -0.086 ns on up to 4,331 Q-to-SI paths, 479 pins over the slew limit at SS, port-register skew 0.064 ns on one
  register, clock-pin slew 156 ps at TT on 408 pins (the gated branches no longer carry the double spacing), and IR
  0.403% and 0.411% against 0.4%. No setup repair runs after the tree, and the full ECO has not run on this build.
- Slice timing, earlier builds. With one site of padding per cell side (e884bbb), placement meets 5% of the period in the flow's
  report (-0.050 ns; -0.097 ns without padding on the same synthesis). Routed (fourth build, two router
  iterations), setup is -0.291 ns at SS on 4,488 of 13,808 endpoints (the enqueue event into the map's forward data),
  -0.091 ns at TT from `core_rst_n` into the queue-state tail gates' enables, whose clock pins sit about 175 ps
  before the mean register; func hold -0.013 ns at FF on 19 endpoints, shift hold -0.122 ns on 2,489. No setup
  repair runs after the tree or at global route; at global route it gained 4 ps in 35 minutes and was stopped.
- Slice ECO on the fifth build's routed database (runs/slice_route.rst, section 12). The full ECO (`make slice-eco`)
  ran its edits: setup repair on the worst 1% of endpoints took its own timer from -0.404 to -0.152 ns in 65 minutes,
  mostly through 1,704 threshold-voltage swaps, and hold repair added 403 buffers. Its router could not run here:
  its first iteration grew to 20 GB at 10% and 34 GB at 20% of the die and was killed by the kernel at 44 GB, alone on
  the 47 GB machine, so the router now runs in a session of its own on the edited database (`make slice-eco-route`).
  The threshold-voltage ECO (`make slice-eco-vt`, run by `slice-gds`) swaps cells between their R, L and SL twins
  only, which keeps the routed wires: 1,165 swaps to SLVT in 186 seconds took sign-off's setup at SS from -0.375 to
  -0.312 ns (TNS -453.7 to -373.8 ns) and at TT from -0.173 to -0.114 ns, with the lvs check back to the fifth build's
  one short. Its first form lost the wires of the swapped cells' nets (2,330 open nets in lvs); the swaps are now applied
  to a second copy of the database by odb, and the stage fails when the count of unwired nets changes. Hold, slew and
  the last setup paths wait for the full ECO's router.
- Slice fifth build, routed (runs/slice_route.rst, section 10.5). The router ran iterations 0 to 13 (4 hours 20
  minutes, 40.9 GB, twelve threads) and left 12 violations; sign-off's layout checks then read 8 routing markers with
  2 shorts, 1 traced short in lvs (VDD to a signal and a gate's branch root), and the judged DRC rules pass on the 94
  windows drawn. Setup is -0.375 ns at SS (the tail gates' enables from `core_rst_n`; worst register path -0.342 ns),
  -0.173 ns at TT; hold -0.025 ns at FF and -0.091 ns in shift; 900 pins over the slew limit at SS; port-register
  skew 0.081 ns; clock-pin slew 88 ps at TT on 181 pins; IR unchanged. The paragraphs below on the fourth build stand
  as its history.
- Slice routing, fourth build. The router is stopped after two iterations (19,911 violations, 67 minutes and 40 GB on twelve
  threads, fourth build), so the routing, drc and lvs checks stay open (18,550 routing markers with 3,316 shorts, 1,855 judged DRC markers in the 94 of 468 windows the deck ran on, 907 traced
  shorts, one of them joining VDD and VSS). The violations gather in the queue-state strip along the north edge,
  the datapath channel between the bank rows and the east and west edges (`runs/slice_routed.png`); padding the
  cells cleared global route's overflow but changed the router's count little (67,003 after its first iteration,
  58,438 in the second pass). 638 pins exceed the slew limit at SS, the worst on the clock gates' test enable pins.
  A second router call on the routed database restarts the router's schedule: its first iteration took 21
  minutes and removed 13 of the 19,911 violations, so the route is no longer continued in pieces.
- Slice fifth build (9d093c7, same placement as the fourth). The tree hook delays the clock gates' branches to the
  free registers' mean arrival (37 gates, 58 buffers) and repairs slew with the test controls free; at the tree the
  worst register path reads -96.7 ps against -134.7 ps and hold repair takes 2,427 buffers against 3,166, while the
  clock-gating checks on the queue-state tail gates' enables from `core_rst_n` read -184.2 ps (-159.5 ps). Global
  route ended clean. The router, now running its whole schedule in one call (up to iteration 25, twelve threads,
  42 GB), went from 69,339 violations after its first iteration to 137 after its ninth (3 hours) and 12 after its fourteenth
  (4.3 hours), each late iteration taking 13 to 22 minutes on about one busy core; those left lie in the
  queue-state strip along the north edge. A later run bounded at iteration 13 repeated those counts and was finished
  and judged (above).
- Slice ECO, first trial. `make slice-eco` works on the routed database (extracted parasitics, slew repair with the test
  controls free, gate branches, setup and hold repair, locked legalization, the changed nets routed again). On a
  copy of the fourth build's routed database its timing read -0.306 ns against sign-off's -0.291 ns, and setup
  repair on the worst 1% of endpoints reached -0.149 ns in about ten minutes. A dry run through hold repair (232
  buffers), locked legalization and the incremental global route passed (runs/slice_route.rst, section 10.3); the
  full run and its router are in the ECO paragraph above, and `slice-gds` leaves the full ECO off unless `SLICE_ECO=1`.
- Slice sixth build (4025227, same placement and tree as the fifth). The tree builder gives each clock gate's branch a
  root net with double spacing, and the fifth build's last router violations lay in one 18 by 9 um patch under the
  north edge where 31 of the 48 queue-state gates and their branch roots stand. The rule now stays on the trunk only
  (242 gated nets cleared, 13 kept). On the fifth build's tree database global route then needs 4 extra iterations
  against 13 and reads -238.6 ps against -307.7 ps (TNS -135.3 ns against -206.0 ns) (runs/slice_route.rst, section 11).
  Built in full on the rebuilt machine, it is the slice of record (first paragraph on the slice above).
- Top, ninth build (runs/top_route.rst, section 9). The routed top of section 8 had two kinds of short, both traced to
  the floorplan: 17 AXI4 read-channel pins on the notch edge stood on M5 VSS straps that the grid hook runs onto the
  edge's rail, and the band's lowest row, left whole across both region edges by an exact compare of row and arm
  edges, carried a VDD_EVT rail 18 nm from the always-on VDD rail. The pins are now moved clear of the grid, the rows are
  compared within a nanometre, and the grid stage fails on either fault (14804cd). Built on the slice's sixth build,
  the top took 4,591 hold buffers in its tree and routed to no violation after iteration 21 (1 hour 43 minutes, 37.9
  GB), and the threshold-voltage ECO (`make top-eco-vt`, 766 swaps) followed. `signoff run` on equiv, slack,
  electrical, clocks, routing, lvs, ir and power: equiv, power, lvs and routing pass (lvs traced 2 shorts on the top of
  section 8); func setup -0.516 ns at SS on 3,363 endpoints, led by the slice-to-slice path through the eviction
  mux that 97e5563 registers, hold -0.065 ns at FF on 764; output setup -0.118 ns on `m_axi_wdata`; 1,461 slew pins
  and 11 capacitance pins at SS; port-register skew 0.172 ns and clock-pin slew 207 ps at TT; IR VDD 6.06% and VSS
  6.27% on the unchanged grid. The routing check passes too (86 minutes; the routed top of section 8 had 8 shorts); drc was left out (about
  13 hours). No repair runs after global
  route at the top. The top has not been routed on the RTL of 97e5563 and 9a7331f; at placement it reads -0.138 ns
  with the first change alone and -0.165 ns with both (-0.247 ns before), now led by slice restore-request outputs
  that run into the region's partition records with no top register between them.
- Top on the fifth build's views (top flow of e5ffcf1 on c895b0c; runs/top_route.rst, section 8).
  The tree took 6,355 hold buffers and global route ended with no overflow; the router went from 20,880 violations after
  its first iteration to none after iteration 16 (1 hour 35 minutes, 38.3 GB, twelve threads), the first top routed
  clean. `signoff run` on equiv, slack, electrical, clocks, routing, lvs, ir and power: equiv and power pass; func
  setup -0.833 ns at SS on 3,018 of 8,326 endpoints (the region's restore-buffer enables lead), hold -0.136 ns at FF;
  1,732 slew pins at SS; port-register skew 0.246 ns; IR VDD 6.06% and VSS 6.27%; the routing check finds 8 shorts
  (VSS on M5 at AXI4 port pins that stand on the L outline's inner edge, and VDD to VDD_EVT on V1) and lvs traces 2;
  they were not traced further. No repair runs after global route or on the routed database at
  the top, and drc was left out (about 13 hours). The paragraph below on the earlier tops stands as their history.
- Earlier tops. The first routed pass (router stopped after two iterations, 6,652
  violations; the routing check, run alone, finds 6,386 markers and 958 shorts, lvs 307 traced shorts, and drc is
  not judged, since its 1,020 windows need about 13 hours), with setup -0.697 ns at SS on the dequeue status registers under the north edge
  and hold down to -0.158 ns; its layout is older than the synthesis that keeps register names and than the grid
  of ab99457. In the second pass the tree's hold repair added 12,133 buffers, mostly for the region's staging
  macros, whose clock pins hang on buffers of their own about 170 ps after the gated registers that launch their
  write data at the fast corner, and the router's first iteration was heading for about 140,000 violations, so it
  was stopped. Repair after global route is written (its legalization passes) but skipped, since its incremental
  route stopped on a renamed buffer. In the fourth and fifth tree passes (runs/top_route.rst, section 7) that
  repair ran through its legalization and incremental route; its timing repair crawled (-581 to -382 ps in about
  350 moves) and was stopped. The fifth top, on the padded slice's global-route views, placed at -0.137 ns, took
  5,629 hold buffers in its tree (+0.008 ns hold, -0.269 ns setup) and routed globally without overflow, but its
  router reached 67,826 violations at 20% of its first iteration and was stopped. A bounded first iteration alone
  ended with 173,125, most on M5 to M7 and V6 along the slices' north edges. The cause: the database's slice
  abstract, written at the slice's global route, leaves the slices' 2 um north and south rings free, so global route
  led nets through them, and the hook that adds the final abstract's obstructions ran only before the router. The
  obstructions are now added before global route (e5ffcf1); on the same tree the bounded first iteration ends with
  21,303 violations, like the first pass's 23,916 (runs/top_route.rst, section 7.2). That top was not routed further
  in this session.
- Clock trees. The configuration clock's gate hangs on a core leaf and arrives about 250 ps after the core
  registers that feed it. Port-register skew is 0.077 ns at the slice (fourth build) and 0.196 ns at the top (first
  pass; limit 0.059), and the slice's clock pins reach 102 ps of slew at TT on 219 pins (limit 60).
  Shift-mode hold is left to sign-off's shift mode.
  A rebuild of the top's tree on the slice's tree views clocked the four slices' pins 316 to 592 ps after the root at
  the fast corner and took 10,373 hold buffers; the tree hook now joins the slices to the register tree by arrival
  (441c41f and the fix after it), trims the pins that the wire repair left early, and joins the region's SRAMs at the
  arrival of the registers that write them (11f4859): on one placed database the slices' pins then land within 9 ps
  of their target at SS and hold repair takes 6,537 buffers, against 10,373 with the old hook (runs/top_route.rst,
  sections 6 and 7). Most that remain serve input ports timed against the mean register with a zero minimum delay,
  and the region's registers on the long gated branch.
- Power grid. The top's grid of ab99457 reads VDD 3.57%, VDD_EVT 8.08% and VSS 4.76% at placement against the
  2.0% share, with the drop where the cell power density is 11 to 19 W/mm2; the routed top carries the grid before
  it. The slice reads 0.403% and 0.411% against its 0.4% share.
- Cross-level figures. Flat timing and the level figures ran on development inputs only (the top's tree database
  with estimated parasitics): func SS setup -0.789 ns, hold -0.692 ns, and arrivals across the levels spread over
  0.47 ns against the specification's 120 ps (doc/checks.rst, sections 4 and 5).
- `make signoff` has not been run end to end. The slice's eighth build took 5 hours 28 minutes from synthesis to its
  views, 51 minutes of it waiting for memory while an early top router ran, with a global route of 41 minutes that
  overflowed and was redone, and a router of 2 hours 1 minute; the top
  takes about three hours more (routers near 38 GB each, so they run one after the other), and the two sign-off runs
  about two, so the chain does not fit a working session. Its steps were run by hand with the same targets.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `rumur` (Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, mutant and coverage checks of both levels, the slice through detailed placement, early sign-off of both levels, the floorplan check, the reset check and the scan flush. CI runs it through `.ci/run`. |
| `make sim` | The testbench runs on the RTL through `signoff`. |
| `make bench` | The testbench runs built directly with Verilator, for quick iteration, each from random flip-flop and memory contents drawn from its seed. `make bench-queues32` builds the bench on a copy of the RTL whose top has 32 queues per slice, and requires one packet on each queue of slice 0 to be stored and sent. `make bench-fails` builds the bench on a patched copy of the RTL that breaks the eviction eligibility rule, and requires the workload to fail. `make bench-credit-fails` does the same with two copies that break the credit return, and requires the credit check to stop each. `make bench-mutant-fails` builds four copies patched with faults of the slice (three surviving mutants and `restore_discard` tied low) and requires the directed check of each to fail. |
| `make check-model` | The testbench transcripts replayed through the Python reference model. |
| `make model` | The two Murphi models and their wrong-rule copies (outside CI). |
| `make slice-place`, `make top-place` | Synthesis through placement of each level; databases under `build/flow/`. |
| `make ir-floorplan` | The floorplan-stage IR run of both levels with the bumps as sources. |
| `make slice-views` | The slice's abstract LEF and a Liberty view per corner, for the top, each written in a session of its own (`-j4` writes them side by side); from a routed database the timing views take its extracted parasitics. |
| `make slice-gds`, `make top-gds` | Each level to GDS. The top is placed, its tree built and globally routed on views of the slice's tree database (`make top-grt-early`, which can run beside the slice's router: `make -j2 slice-gds top-grt-early`), with the slice's whole outline blocked until the routed abstract exists; its router, ECO and final report read the final views. |
| `make signoff` | Both levels to GDS from a clean checkout, `signoff run` on each, and the own checks on the final netlists (outside CI; not yet run end to end). |
| `make xcheck`, `make scan-flush`, `make scan-flush-top` | The gate-level reset check of both levels and the scan flush of the placed slice and of the top's six chains, with their bad cases (`make xcheck-fails`, `make scan-flush-fails`). |
| `make flat-timing`, `make levels-check` | Flat timing across the levels in sta, one session per mode and corner, and the level figures (SLVT share, slice utilization, skew across the levels, IR per rail), with their bad cases (`make flat-timing-fails`, `make levels-check-fails`). |
| `make bench-gate-fails` | The bench on copies of the RTL with one clock-gate enable term removed; the gate assertions must stop each. |
| `make clamp-sim` | The four-state simulation of the top with the region on, dropped after an isolation request and dropped without warning, about 9 minutes on three threads, with its bad case (`make clamp-sim-fails`). |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
