# medora-pbm

medora-pbm is the packet buffer manager of one ingress pipeline of a deep-buffer router, built in ASAP7 at 850 MHz
(core clock 1.176 ns). Four hardened slices (`pbm_slice`) each take one 256-bit beat per cycle on an enqueue port and
return one beat per cycle to an egress port against credited dequeue requests, for 24 queues each, storing 128-byte
cells in four SEC-DED protected banks. The top level (`medora_pbm`) holds the slices, the victim selector, the egress
stage, the AXI4-Lite configuration slave and an eviction engine (`u_evt`) on its own switchable rail, VDD_EVT, which
moves the segments of the fullest low-priority queues to external memory through a 256-bit AXI4 master and restores
them for dequeue. The design holds 97 SRAM macros: 22 in each slice and 9 in the region.

![The top's first routed pass (6d4eb7c), the flow's routing picture with the router's markers (runs/top_route.rst)](runs/top_routed.png)

The top's placed picture is `runs/top_placed.png`, the slice's `runs/slice_placed.png`, and its first routed pass, with the router's markers, is
`runs/slice_routed.png`. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. The review table is `doc/design_review.rst`, the protocol models are described in
`doc/model_check.rst`, and the project's own checks (gate-level simulations, flat timing across the levels and the
level figures) in `doc/checks.rst`.

## Targets and results

The targets of the specification are listed below with the best figure measured so far. Bench, mutant and
coverage figures come from `signoff run --only lock,design,bench,mutants,coverage` on the RTL frozen at 405c4c1
(workload seed 1, the run that sign-off reads). Flow figures come from the runs recorded in `runs/`, each with its
commit. The slice's routed layout is its first full pass (RTL of 025357e, older than the frozen RTL by the early
clock-gate enables and the packed held-beat arrays); its second pass on the frozen slice RTL reached global route.
The top's first full pass (flow of 6d4eb7c and later, frozen top RTL less simulation-only assertion guards) stands on
the views of the slice's first pass. No level is signed off. SRAM timing rests on typical-only views, so every
slack is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Dequeue latency, on-chip head | at most 10 cycles | 9 cycles | bench `+test=latency` | met in RTL |
| Enqueue and dequeue rate per slice | 100% (one beat per cycle) | 31.0% on seed 1 | bench `+test=workload` | open |
| Eviction rate on AXI4 W | 100% (218 Gb/s) | 60.3% on seed 1 | bench `+test=workload` | open |
| Restore rate | one beat per cycle (plan) | 45.7% on seed 1 | bench `+test=workload` | open |
| Setup, SS 0.63 V 100 C with OCV, placed | WNS no worse than -0.059 ns at placement (5% of the period) | slice -0.283 ns (TNS -83.8 ns) at detailed placement of 21cebdc on eight threads, -0.062 ns on four threads in an earlier build of the same slice RTL, +0.004 ns on d45cfea; top -0.169 ns (TNS -72.0 ns) at detailed placement of 6d4eb7c | runs/slice_route.rst section 6, runs/top_route.rst section 1.4 | open on both levels |
| Setup and hold, all modes, routed | slack at least 0 | slice, first pass of 025357e: setup -0.592 ns at SS on 5,080 of 13,808 endpoints, hold -0.090 ns in func and -0.180 ns in shift, 21,182 router violations (runs/slice_route.rst, section 4); top, first routed pass of 6d4eb7c with the router stopped after two iterations (6,652 violations): func setup -0.697 ns at SS on 3,333 of 8,354 endpoints, hold -0.148 ns at SS and -0.158 ns at FF, 1,428 pins over the slew limit (runs/top_route.rst, section 4) | runs/slice_route.rst, runs/top_route.rst | open |
| SLVT share | at most 25% of cells | slice 13.9% in the final layout of the first pass; top 9.6% placed (6d4eb7c) | flow logs, `make levels-check` | met |
| Static IR drop at 1.25 x peak | 3% (0.4% slice, 2.0% top at peak) | slice at sign-off of the first pass (025357e): VDD 0.403%, VSS 0.411%; top, sign-off of the first routed pass (grid before ab99457): VDD 11.71%, VSS 6.96%, VDD_EVT within 2%; with the grid of ab99457 on the placed database: VDD 3.57%, VDD_EVT 8.08%, VSS 4.76% (runs/power_grid.rst, section 6) | runs/slice_route.rst, runs/power_grid.rst | open |
| No control output unknown after reset (Icarus, four-state) | none | none on the synthesized netlists of both levels (CI dry run of 412da87) | `make xcheck`, CI | met on synthesized netlists |
| Four-state clamp simulation of the final netlist | no always-on flop captures X | synthesized netlists of 26b1552: none in the announced and unannounced drops or with the region on (doc/checks.rst, section 8); on the final netlists (top of 6d4eb7c, slice's first pass): none, in all three runs | `make clamp-sim` | met on the final netlists |
| Scan flush through every chain | every chain shifts | slice: its one chain of 12,175 flops; top: all six chains (four through the slices of 12,175 flops, 2,300 always-on and 4,035 region flops) on the placed databases of this pass (runs/top_scan_flush.rst) | `make scan-flush`, `make scan-flush-top` | met on placed databases |
| Slice size | 48,000 cells (planned 24,000); sign-off allows 1.5 times at synthesis | 66,747 at synthesis of 21cebdc, 68,384 placed (025357e) | flow logs | within the size check at synthesis; over 48,000 placed |
| Top size | 32,000 cells (planned 16,000); sign-off allows 1.5 times at synthesis | 36,290 at synthesis, 46,721 placed (6d4eb7c) | flow logs | within the size check; over 32,000 |
| SRAM macros | 97 | 97 in the RTL (22 per slice, 9 in the region) | RTL | met |
| Coverage | 90% of lines and branches | 97.7% of lines and 97.1% of branches at the top, on 405c4c1 | `signoff --only coverage`, CI | met |
| Testbench mutants | 85% of 30, 70% of 20 in control | top: 26 of 30 (86.7%) and 17 of 20 in control (85%) on 405c4c1; slice: 28 of 30 (93.3%) and 14 of 20 in control (70%) with the bench of 0d95421 (runs/slice_mutants.rst) | `signoff --only mutants`, CI | met |

## RTL freeze

The RTL is frozen at 405c4c1. The last changes before it were the packed held-beat arrays (21cebdc, so that their
flops keep their names in the netlist) and assertion guards that synthesis leaves out (a23e040, 8a217bb, 405c4c1).
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## What is closed and what is open

Closed: the specification and interface documents, the review table with its fourteen findings and six later
cases, the Murphi models (`make model`), the full RTL of both levels with all 97 macros, frozen, the testbench
(twelve runs, all passing, workload seeds 1 to 70 passing, credit return checked against the interface) with its
Python reference model, the mutant and coverage bars, the constraints of every mode, the slice flow to GDS, the
slice's views for the top (LEF and a Liberty view per corner, each written in a run of its own), the top's L
floorplan with the fenced region, its two-pass legalization and its macros on the track grid, the top's tree with
the tree builder's gate clones and delay chains undone, the gate-level reset check, the scan flush of both levels,
gate-level simulation of the slice from all ones and random starts, the four-state clamp simulation on the
synthesized netlists, the flat-timing and level-figure scripts, and coverage in CI.

Open; every item that a sign-off check judges also stands in `signoff/pending`:

- Throughput. A packet whose first segments stay on chip while a later segment lies in an external block waits at
  that boundary for the external read, and nearly every restore reads a new block header first. Prefetch ahead of
  the head is not built, so the workload's dequeue rate is about 31%. Eviction allows one segment in flight per
  slice, which keeps W busy about 60% of the time.
- Mutants that survive. A restore-state bit that only the count of restores reads, a start-bank compare bit seen
  only with 16 held beats, the corrected-error count beside an uncorrectable lane (the error-injection register
  cannot make such a beat, so no port-level test can see it) and map word bit 94, which only block numbers above
  1023 use; in control, an enqueue advance term, a tail end bit and the occupancy winner's reset term. In the
  slice's own draw, a read-engine note that no reachable state reads and a map refill on short rings that changes
  only timing, both equivalent at the ports; its six control survivors were not studied.
- Slice timing. Placement misses 5% of the period on the frozen RTL (-0.283 ns on eight threads), led by the
  eviction commit's queue decode into the queue counts; the global placement, and with it the figure, changes with
  the thread count. After the tree the gated flops' skew and long eviction-source nets dominate. No setup repair
  runs after the tree or at global route.
- Slice routing. The second pass on the frozen RTL reached global route (0 overflow); its router was killed twice
  by the kernel for memory (39.5 GB on eight threads) while the top ran beside it, so the routed slice is still the
  first pass (21,182 router violations, 940 traced shorts, 2,318 pins over the slew limit) and its layout is older
  than the RTL.
- Top timing and routing. The first routed top (router stopped after two iterations, 6,652 violations, 307 traced
  shorts, one of them joining VDD, VDD_EVT and VSS) misses setup
  by 0.697 ns at SS on the dequeue status registers under the north edge and hold by up to 0.158 ns on slice outputs
  and configuration data; repair after global route is skipped, so 1,428 pins exceed the slew limit. Its grid is the
  one before ab99457. The rtl check differs on 3,544 registers, where the kept region module's registers carry
  generated names in the netlist (likely the cause, not confirmed). Structure and crossings pass once the top's
  constant AXI4 outputs, unread address bits and reset, static and power-good crossings are listed; the power-good
  entry is a stated weakness taken on its reason (an unannounced drop closes the clamps asynchronously).
- Clock trees. The configuration clock's gate hangs on a core leaf and arrives about 250 ps after the core
  registers that feed it, so hold repair stops at about -0.3 ns on the configuration read data. Shift-mode hold is
  left to sign-off's shift mode.
- Power grid. The top's grid of ab99457 (straps on the bump lattice, 2 um wide, second straps along the region's
  arms, edge straps and feeders under the band) reads VDD 3.57%, VDD_EVT 8.08% and VSS 4.76% at placement against
  the 2.0% share, with the drop where the cell power density is 11 to 19 W/mm2 (the corridor beside slice 2, the
  top of the strip, the band's west corner). The routed top of this pass carries the grid before it. The slice's
  power in the IR run fell from 336 to 111 mW between runs, and the cause was not found (runs/power_grid.rst).
- Cross-level figures. Flat timing and the level figures ran on development inputs only (the top's tree database
  with estimated parasitics): func SS setup -0.789 ns, hold -0.692 ns, and arrivals across the levels spread over
  0.47 ns against the specification's 120 ps (doc/checks.rst, sections 4 and 5).
- `make signoff` has not been run end to end.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `rumur` (Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, mutant and coverage checks of both levels, the slice through detailed placement, early sign-off of both levels, the floorplan check, the reset check and the scan flush. CI runs it through `.ci/run`. |
| `make sim` | The testbench runs on the RTL through `signoff`. |
| `make bench` | The testbench runs built directly with Verilator, for quick iteration. `make bench-fails` builds the bench on a patched copy of the RTL that breaks the eviction eligibility rule, and requires the workload to fail. `make bench-credit-fails` does the same with two copies that break the credit return, and requires the credit check to stop each. `make bench-mutant-fails` builds three copies patched as surviving mutants of the slice and requires the directed check of each to fail. |
| `make check-model` | The testbench transcripts replayed through the Python reference model. |
| `make model` | The two Murphi models and their wrong-rule copies (outside CI). |
| `make slice-place`, `make top-place` | Synthesis through placement of each level; databases under `build/flow/`. |
| `make ir-floorplan` | The floorplan-stage IR run of both levels with the bumps as sources. |
| `make slice-views` | The slice's abstract LEF and a Liberty view per corner, for the top. |
| `make signoff` | Both levels to GDS from a clean checkout, `signoff run` on each, and the own checks on the final netlists (outside CI; not yet run end to end). |
| `make xcheck`, `make scan-flush`, `make scan-flush-top` | The gate-level reset check of both levels and the scan flush of the placed slice and of the top's six chains, with their bad cases (`make xcheck-fails`, `make scan-flush-fails`). |
| `make flat-timing`, `make levels-check` | Flat timing across the levels in sta, one session per mode and corner, and the level figures (SLVT share, slice utilization, skew across the levels, IR per rail), with their bad cases (`make flat-timing-fails`, `make levels-check-fails`). |
| `make bench-gate-fails` | The bench on copies of the RTL with one clock-gate enable term removed; the gate assertions must stop each. |
| `make clamp-sim` | The four-state simulation of the top with the region on, dropped after an isolation request and dropped without warning, about 9 minutes on three threads, with its bad case (`make clamp-sim-fails`). |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
