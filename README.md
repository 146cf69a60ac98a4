# medora-pbm

medora-pbm is the packet buffer manager of one ingress pipeline of a deep-buffer router, built in ASAP7 at 850 MHz
(core clock 1.176 ns). Four hardened slices (`pbm_slice`) each take one 256-bit beat per cycle on an enqueue port and
return one beat per cycle to an egress port against credited dequeue requests, for 24 queues each, storing 128-byte
cells in four SEC-DED protected banks. The top level (`medora_pbm`) holds the slices, the victim selector, the egress
stage, the AXI4-Lite configuration slave and an eviction engine (`u_evt`) on its own switchable rail, VDD_EVT, which
moves the segments of the fullest low-priority queues to external memory through a 256-bit AXI4 master and restores
them for dequeue. The design holds 97 SRAM macros: 22 in each slice and 9 in the region.

![The top's fourteenth build, on the present RTL and the slice's tenth build's views (top flow of 21bc404, no router violation left), the flow's routing picture (runs/top_route.rst, section 13)](runs/top_routed.png)

The top's placed picture is `runs/top_placed.png`, the slice's `runs/slice_placed.png`, and its routed picture is
`runs/slice_routed.png` (its tenth build, on the present RTL). The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. The review table is `doc/design_review.rst`, the protocol models are described in
`doc/model_check.rst`, and the project's own checks (gate-level simulations, flat timing across the levels and the
level figures) in `doc/checks.rst`.

## Targets and results

The targets of the specification are listed below with the best figure measured so far. Bench, mutant and
coverage figures come from `signoff run --only lock,design,bench,mutants,coverage` (workload seed 1, the run that
sign-off reads), in the CI dry run on a clean clone of 21bc404 (RTL of f80f297). Flow
figures come from the runs recorded in `runs/`, each with its commit. The slice's routed layout is its tenth build, on
the present RTL (RTL of f80f297, slice flow of f91612b, views of 620c18a), routed to no router violation, with the
threshold-voltage ECO on its routed database, judged by `signoff run` on its layout checks (equiv, slack, electrical,
clocks, routing, drc, lvs, ir, power) with power from the workload's peak window (runs/slice_route.rst, section 17);
its function checks stand from CI. The top's routed layout is its fourteenth build, on the present RTL (top flow of
21bc404 on the slice's tenth build's views, grid of ab99457), whose router left no violation after iteration 25, with
the threshold-voltage ECO; it was judged by `signoff run` on equiv, slack, electrical, clocks, routing, lvs, ir and
power with power from the same peak window (runs/top_route.rst, section 13). No level is signed off. SRAM timing rests on typical-only views,
so every slack is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Dequeue latency, on-chip head | at most 10 cycles | 9 cycles | bench `+test=latency` | met in RTL |
| Enqueue and dequeue rate per slice | 100% (one beat per cycle) | 54.3% on seed 1; peak window: enqueue 100%, dequeue 78.6% on the slowest slice | bench `+test=workload` | open |
| Eviction rate on AXI4 W | 100% (218 Gb/s) | 33.1% on seed 1; 66.2% in the peak window | bench `+test=workload` | open |
| Restore rate | one beat per cycle (plan) | 29.2% on seed 1; 94.1% in the peak window | bench `+test=workload` | open |
| Setup, SS 0.63 V 100 C with OCV, placed | WNS no worse than -0.059 ns at placement (5% of the period) | slice +0.020 ns at placement of the tenth build, whose setup repair aims 60 ps above zero (f91612b), in the flow's report (runs/slice_route.rst, section 17); top -0.137 ns (TNS -61.3 ns) at detailed placement on the padded slice's global-route views (e884bbb) | runs/slice_route.rst section 17, runs/top_route.rst section 7.1 | slice met in the flow's report; top open |
| Setup and hold, all modes, routed | slack at least 0 | slice, tenth build on the present RTL (router to no violation) after the threshold-voltage ECO on its routed database: setup -0.243 ns at SS on 4,279 of 13,917 endpoints (TNS -363.2 ns; u_evict_src.commit_queue into the queue state), output setup -0.132 ns, -0.092 ns at TT and -0.054 ns at FF (core_rst_n into the queue state), hold -0.032 ns (FF) in func, -0.082 ns in shift (runs/slice_route.rst, section 17); top, fourteenth build (no router violation left, threshold-voltage ECO): func setup -0.588 ns at SS on 3,150 of 8,520 endpoints (TNS -535.4 ns; inside the region, launched from a late register-tree leaf), -0.206 ns at TT, -0.098 ns at FF, output setup -0.241 ns (`m_axi_wdata`); func hold -0.124 ns at SS, -0.154 ns at FF; func_evt_off as func; shift hold -0.330 ns at SS, -0.245 ns at FF, shift removal -0.107 ns, shift output hold -0.042 ns (runs/top_route.rst, section 13.2) | sign-off | open |
| SLVT share | at most 25% of cells | slice 12.38% routed after the threshold-voltage ECO (tenth build); top 9.67% routed after the threshold-voltage ECO (fourteenth build) | flow reports, `make levels-check` | met |
| Static IR drop at 1.25 x peak | 3% (0.4% slice, 2.0% top at peak) | slice at sign-off of the tenth build, judged at the workload's peak window with the restore turns (150.2 mW): VDD 0.403%, VSS 0.433%; top, sign-off of the fourteenth build on the slice's segmented supply pins (grid of ab99457), at the same window: VDD 2.99% (a strip 7 um wide beside the region's column), VSS 1.72%, VDD_EVT 1.37% (runs/top_route.rst, section 13.2) | sign-off, runs/power_grid.rst | open |
| No control output unknown after reset (Icarus, four-state) | none | none on the synthesized netlists of both levels, on the slice's final netlist of the second pass, and on the top's final netlist of the first pass with the slice's first pass linked (scan outputs judged only while shifting) | `make xcheck`, CI | met on the netlists named |
| Four-state clamp simulation of the final netlist | no always-on flop captures X | none on the final netlists of the top's first pass and the slice's first pass, in all three runs (doc/checks.rst, section 8) | `make clamp-sim` | met on the first pass |
| Scan flush through every chain | every chain shifts | slice: its chain of 12,175 flops on the final database of the second pass; top: all six chains on the placed databases (runs/top_scan_flush.rst) | `make scan-flush`, `make scan-flush-top` | met |
| Slice size | 48,000 cells (planned 24,000); sign-off allows 1.5 times at synthesis | 69,414 at synthesis, 74,804 placed, 80,681 routed (tenth build) | sign-off, flow reports | within the size check at synthesis; over 48,000 placed |
| Top size | 32,000 cells (planned 16,000); sign-off allows 1.5 times at synthesis | 32,235 at synthesis (first pass), 46,721 placed (6d4eb7c); 58,051 routed (fourteenth build, whose tree added 8,533 hold buffers) | sign-off, flow logs | within the size check; over 32,000 placed |
| SRAM macros | 97 | 97 in the RTL (22 per slice, 9 in the region) | RTL | met |
| Coverage | 90% of lines and branches | 98.2% of lines and 97.8% of branches at the top, 98.7% and 98.0% in the slice's own run (21bc404) | `signoff --only coverage`, CI | met |
| Testbench mutants | 85% of 30, 70% of 20 in control | top: 26 of 30 (86.7%) and 17 of 20 in control on 21bc404 (CI dry run), after checks for the sweep's victim offset and a header read failed on an early beat; slice: 28 of 30 (93.3%) and 14 of 20 in control (70%) with the bench of 0d95421, on the RTL before the later repairs (runs/slice_mutants.rst) | `signoff --only mutants`, CI (top) | met |

## RTL freeze

The RTL is frozen at 405c4c1. The last changes before it were the packed held-beat arrays (21cebdc, so that their
flops keep their names in the netlist) and assertion guards that synthesis leaves out (a23e040, 8a217bb, 405c4c1).
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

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

- Top timing on the present RTL. The fourteenth build (runs/top_route.rst, section 13) carries the repairs that
  followed the slice's eighth build: the order sequencer and the occupancy sweep take a victim behind ring holes only
  where every commit form can take it (holes + 4 places behind the head, specification 4.3), a header read answered
  other than OKAY fails its block as a failed header write does (interface 3.4), and the top and the slice stop at
  elaboration when QUEUES differs from `pbm_pkg` (`make bench-queues-mismatch`); each has a bench case that fails on
  the RTL before it. Its global route converged once the flow moved every cell with a connection across a slice into
  the channel east of the slice column (d382f3b, section 12). Its setup misses are led by the region: one register-tree
  net there (`clkbuf_5_7_0_core_clk_regs`) reaches fourteen leaves over about 300 um of M4 and M5, up to 120 um from
  its driver, so its far leaves clock their flops about 0.3 ns late, which costs setup where they launch and hold where
  they capture; and flops and gates in the region drive long wires at slews up to 0.63 ns. No repair runs after global
  route at the top: a trial of it at global route took setup from -0.621 to -0.446 ns and hold from -0.197 to
  -0.169 ns, and then its legalizer found no room in the region's fence for 167 of its buffers (section 13.3). The
  tree's leaves for the region were also pushed out of its fence by the legalizer; the flow now
  lets clock buffers whose every load lies in the region join the fence (164e47d). A sixteenth build with that and the
  SI checks of the next item, from the fourteenth build's placement, read -0.590 ns (TNS -614.4 ns) at global route,
  against -0.594 ns for the fourteenth build, led by slice 0 and the eviction mux into the region and by the level-5
  tree net above, whose driver stays outside the fence (runs/top_route.rst, section 13.4); it has no routed figure.
- Weaknesses of the repairs, found while building them and not yet mended: the header-write mark costs three cycles
  and a short drop of `m_axi_bready` at every cold restore, and a marked block stays allocated until its first
  restore; a queue with a request waiting but a stalled head keeps the old ring-mark rule and can still be refused;
  the victim offset counts down only on head advances, not when
  a one-cell segment ends; the Murphi models now carry the tail-down commit and the header-write abort and pass, but
  the discard restore into a later block is reached only at 6 packets per run, which was run once, and a shift in the
  cycle a refill lands leaves a stale map word at offset 1 that nothing reads (design review, R1 to R6); a slow SLVERR
  answer to a header write holds every slice's evictions behind it, since B responses return in order; the clamp
  enable now fans out from one synchronizer flop and has not been timed; the bench takes 45 s in sign-off's run against
  the 40 s aim (42 s in the CI dry run of 21bc404). Of the later repairs: a failed header read, even a passing one, drops every packet that starts in its
  block, with no retry, as a failed write does; the eligibility rule gives up a new-block eviction at exactly holes + 3
  places (when the block two places ahead is full), so such a queue waits instead, which was not measured; the
  paused_port case for repeated evictions reproduces the loop only with no ready stalls and its requests timed as
  written, so a change of bench timing could let a bad RTL pass it; the bench's end-of-run EVT_RESTORED check allows
  one restore per restored packet, while a packet that runs into a second block counts two (seen only in trial
  traffic). In the peak window dequeue and restore cannot both run at full rate, because a restored packet holds its
  slice's dequeue until its last beat; slices that are not restoring lose up to about 60 dequeue cycles at a time,
  which was not traced; and an on-chip backlog of full-size packets with no request waiting reaches its ring mark
  and is evicted.
- Top hold in shift mode. The fourteenth build misses shift hold by 0.330 ns at SS (0.245 ns at FF on 1,512 SI pins),
  shift removal by 0.107 ns (core_rst_n into the core reset synchronizer) and shift output hold by 0.042 ns: the
  configuration registers shift on core_clk through the open divider gate about 0.42 ns before the core registers, and
  the functional SDC that the flow repairs with removed every SI check. The flow now keeps the SI checks and holds the
  AXI4-Lite outputs to core_clk's reference as well (`FLOW_SHIFT_HOLD`, section 13.3); a build with it took 15,667
  hold buffers at the tree and read -0.174 ns of hold at global route, with the region's SI links at -0.156 ns. The reset ports keep their hold exception in the flow, so the
  removal miss stays. func_evt_off reads as func at every corner.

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
- Slice, tenth build, on the present RTL (runs/slice_route.rst, section 17). Setup repair at placement aims 60 ps above
  zero, which took global route from -0.395 ns (ninth build) to -0.230 ns. Its router reached no violation at iteration
  9 in 2 hours 11 minutes (38.2 GB). After the threshold-voltage ECO (1,068 swaps to SLVT), `signoff run` passes its
  equiv, routing, drc, lvs and power checks. Open: setup -0.243 ns at SS on 4,279 endpoints (TNS -363.2 ns); output
  setup -0.132 ns on 19; -0.092 ns at TT and -0.054 ns at FF on the reset paths into the queue state; func hold -0.032
  ns at FF on 9 endpoints; shift hold -0.082 ns on up to 4,409 Q-to-SI paths; 519 pins over the slew limit at SS;
  port-register skew 0.080 ns on 19 registers; clock-pin slew 171 ps at TT on 285 pins; and IR 0.403% and 0.433%
  against 0.4% at the peak window.
- Top of record, fourteenth build (runs/top_route.rst, section 13), top flow of 21bc404 on the slice's tenth build's
  views. Its tree took 8,533 hold buffers, the router reached no violation after iteration 25 (2 hours 15 minutes,
  38.2 GB), and the threshold-voltage ECO (`make top-eco-vt`, 584 swaps) followed. `signoff run` on equiv, slack,
  electrical, clocks, routing, lvs, ir and power: equiv, power, lvs and routing pass; func setup -0.588 ns at SS on 3,150
  endpoints; func hold -0.154 ns at FF on 420; output setup -0.241 ns on `m_axi_wdata`; 1,954 slew pins and 10
  capacitance pins at SS; port-register skew 0.211 ns and clock-pin slew 214 ps at TT; IR VDD 2.99% (VSS and VDD_EVT
  within 2%). drc was left out (about 13 hours).
- Clock trees. The configuration clock's gate hangs on a core leaf and arrives about 250 ps after the core
  registers that feed it, and the configuration registers about 0.42 ns before the core registers in shift. The top's
  tree has a net in the region whose far leaves are up to 120 um from its driver (above). The top's tree hook joins the slices to
  the register tree by arrival against their views' insertion delay, trims the pins that the wire repair left early,
  and joins the region's SRAMs at the arrival of the registers that write them (runs/top_route.rst, sections 6 and 7).
- Power grid. The routed fourteenth build, on the slice's views with their M6 supply rectangles cut every 5.4 um
  (620c18a), reads VDD 2.99%, VSS 1.72% and VDD_EVT 1.37% at sign-off against the top's 2.0% share; the ninth build, on
  whole rectangles, read 6.06% and 6.27%, because the check joins each rectangle at one node in its centre
  (runs/power_grid.rst, section 7). The 2,319 VDD nodes over 2% lie in a strip 7 um wide beside the region's column
  (x 333 to 340 um, y 284 to 375 um), the column's east margin, fed by one M5 strap, where the M9 VDD straps stop at
  the notch's top edge. The column's VDD straps of M8 widened from 1 to 3 and 5 um in copies of the check's session read
  2.45% and 2.39%, so most of the strip's drop lies in its local feed (runs/top_route.rst, section 13.2). The project's
  own floorplan-stage IR runs spread each
  slice's current over its vias and read about a sixth of the sign-off figure, so they do not stand in for it. The
  slice reads 0.403% and 0.433% against its 0.4% share. Its worst VDD node is a map macro's own load node, where the
  check joins the macro's M4 supply rectangles at their centres, about 1 um from the grid's nearest M5 vias; the
  cells' worst node reads 0.23% (runs/slice_route.rst, section 17.3).
- Cross-level figures. Flat timing and the level figures ran on development inputs only (the top's tree database
  with estimated parasitics): func SS setup -0.789 ns, hold -0.692 ns, and arrivals across the levels spread over
  0.47 ns against the specification's 120 ps (doc/checks.rst, sections 4 and 5).
- `make signoff` has not been run end to end. The slice's tenth build took 3 hours 14 minutes from global placement to
  its views (synthesis and floorplan came from the ninth build), with a router of 2 hours 11 minutes; the top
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
| `make bench` | The testbench runs built directly with Verilator, for quick iteration, each from random flip-flop and memory contents drawn from its seed. `make bench-queues32` builds the bench on a copy of the RTL whose top has 32 queues per slice, and requires one packet on each queue of slice 0 to be stored and sent. `make bench-queues-mismatch` lints the RTL with the top's QUEUES at 32 against the package's 24 and requires elaboration to stop with an error naming QUEUES. `make bench-fails` builds the bench on a patched copy of the RTL that breaks the eviction eligibility rule, and requires the workload to fail. `make bench-credit-fails` does the same with two copies that break the credit return, and requires the credit check to stop each. `make bench-mutant-fails` builds six copies patched with faults (five mutants that once survived, in the slice and the region, and `restore_discard` tied low) and requires the directed check of each to fail. `make bench-queues-mismatch` lints the top with QUEUES set apart from `pbm_pkg` and requires the elaboration stop. |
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
