# medora-pbm

medora-pbm is the packet buffer manager of one ingress pipeline of a deep-buffer router, built in ASAP7 at 850 MHz
(core clock 1.176 ns). Four hardened slices (`pbm_slice`) each take one 256-bit beat per cycle on an enqueue port and
return one beat per cycle to an egress port against credited dequeue requests, for 24 queues each, storing 128-byte
cells in four SEC-DED protected banks. The top level (`medora_pbm`) holds the slices, the victim selector, the egress
stage, the AXI4-Lite configuration slave and an eviction engine (`u_evt`) on its own switchable rail, VDD_EVT, which
moves the segments of the fullest low-priority queues to external memory through a 256-bit AXI4 master and restores
them for dequeue. The design holds 97 SRAM macros: 22 in each slice and 9 in the region.

![Top level after placement on the reworked slice's views, region cells in red (runs/top_real_views.rst)](runs/top_placed.png)

The slice's placed picture is `runs/slice_placed.png`. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. The review table is `doc/design_review.rst`, the protocol models are described in
`doc/model_check.rst`, and the project's own gate-level checks in `doc/checks.rst`.

## Targets and results

The targets of the specification are listed below with the best figure measured so far. Bench figures come from
`make bench` at commit d45cfea (workload seed 1, the run that sign-off reads); coverage and mutant figures name
their commit. Flow figures come from the runs recorded in `runs/`, each with its commit. No level is signed
off: `signoff run` has not yet passed in full on either level. SRAM timing rests on typical-only views, so every slack
is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Dequeue latency, on-chip head | at most 10 cycles | 9 cycles (8 before the read request took a register at the bank scheduler) | bench `+test=latency` | met in RTL |
| Enqueue and dequeue rate per slice | 100% (one beat per cycle) | 30.9% on seed 1 (40.8% on 8ff9f6a; the same fall with 8ff9f6a's testbench, so it comes with the restore request's drain cycle, by a mechanism not yet traced) | bench `+test=workload` | open |
| Eviction rate on AXI4 W | 100% (218 Gb/s) | 61.8% on seed 1 | bench `+test=workload` | open |
| Restore rate | one beat per cycle (plan) | 45.5% on seed 1 | bench `+test=workload` | open |
| Setup, SS 0.63 V 100 C with OCV, placed | WNS no worse than -0.059 ns at placement (5% of the period) | slice +0.004 ns, TNS 0, at detailed placement through the flow with its setup repair (CI dry run of d45cfea, 250.56 x 174.96 um die); top -0.048 ns at detailed placement (3ce4756, slice views of 7e18b51) | runs/slice_timing.rst, runs/top_timing.rst | met at placement on both levels |
| Setup and hold, all modes, routed | slack at least 0 | the slice's global route did not converge (runs/slice_route.rst); the top's global route stopped at pin access (runs/clock_tree.rst) | | open |
| SLVT share | at most 25% of cells | slice 12.3% placed (CI dry run of d45cfea); top 8.8% placed (3ce4756) | flow logs of those runs | met at placement |
| Static IR drop at 1.25 x peak | 3% (0.4% slice, 2.0% top at peak) | floorplan-stage estimate at 25% activity, grids of 8bfee36 rebuilt on earlier placed databases: slice 1.79% on VDD (the load's own drop 0.35%); top VDD 17.5%, VDD_EVT 32.5%, VSS 25.3% | runs/power_grid.rst | open |
| No control output unknown after reset (Icarus, four-state) | none | none on the synthesized netlists of both levels (CI dry run of 412da87) | `make xcheck`, CI | met on synthesized netlists |
| Four-state clamp simulation of the final netlist | no always-on flop captures X | synthesized netlists of 26b1552: none in the announced and unannounced drops or with the region on (at 025357e, 28 slice flops loaded the region's unreset done fields after the rail returned; doc/checks.rst, section 6); not yet run on the final netlist | `make clamp-sim` | open |
| Scan flush through every chain | every chain shifts | the slice's one chain of 11,920 flops passes (CI dry run of 0f97c92); the top's chains not yet flushed | `make scan-flush`, CI | open at the top |
| Slice size | 48,000 cells (planned 24,000); sign-off allows 1.5 times at synthesis | 63,613 at synthesis, 68,509 placed (CI dry run of d45cfea) | flow logs, runs/slice_timing.rst | within the size check at synthesis; over 48,000 placed |
| Top size | 32,000 cells (planned 16,000); sign-off allows 1.5 times at synthesis | 34,655 at synthesis (3ce4756) | runs/top_timing.rst | within the size check; over 32,000 |
| SRAM macros | 97 | 97 in the RTL (22 per slice, 9 in the region) | RTL | met |
| Coverage | 90% of lines and branches | top 97.6% of lines, 97.1% of branches (8ff9f6a); slice 98.0% and 97.4% (CI dry run of 412da87) | `signoff --only coverage`, CI | met |
| Testbench mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30) on 8ff9f6a and again on d45cfea (CI dry run), with another draw; control passes | `signoff --only mutants`, CI | open |

## What is closed and what is open

Closed: the specification and interface documents, the review table with its fourteen findings and six later
cases, the Murphi models (`make model`), the full RTL of both levels with all 97 macros, the testbench (eleven runs,
all passing) with its Python reference model, the constraints of every mode, the slice flow through placement with
scan and setup repair, the clock-tree hooks of both levels, the slice's views for the top (LEF and a Liberty view per
corner, each written in a run of its own, with the clock propagated once a tree exists), the top's L floorplan
derived from the slice abstract with the fenced region, bumps and M8/M9 meshes, early sign-off of the slice's placed
database and the top's synthesized netlist, the gate-level reset check and scan flush, and coverage in CI. Placed
timing is within 5% of the period on both levels.

Open; every item that a sign-off check judges also stands in `signoff/pending`:

- Throughput. A packet whose first segments stay on chip while a later segment lies in an external block waits at
  that boundary for the external read. Prefetch ahead of the head is not built, so the workload's dequeue rate is
  about 41%. Eviction allows one segment in flight per slice, which keeps W busy about 59% of the time.
- Mutants. On the merged RTL of 8ff9f6a six of 30 survived: a start-bank compare bit seen only with 16 held
  beats, an occupancy key bit, the eligibility offset test, the corrected-error count beside an uncorrectable lane
  (the error-injection register cannot make such a beat, so no port-level test can see it), a map bit that only
  block numbers above 1023 use, and the region idle flag's clamp. The testbench now checks that an isolation request
  made while the engine is busy cuts no burst, and its victim rounds reach class 3.
- Routing. The slice's first global route, from its repaired placement, did not converge in two hours (22,232
  horizontal tracks over in its last report, in the queue-state strip; runs/slice_route.rst).
  The top's first global route stopped at pin access for three slices' cfg_ack (DRT-0073). Putting the slices'
  origins on the track grid moved the region's free-list macro so that detailed placement failed on it, and was
  taken back.
- Clock trees. Shift-mode hold is left to sign-off's shift mode: repairing it in the flow across gated branches
  and the divided clock did not converge. Clock gates below 32 flops are no longer inferred.
- Power grid. Floorplan-stage IR estimates are over both shares. At the top the region's packed logic and an M8/M9
  mesh about 1.5 times too thin keep every rail far over 2.0%.
- The clamp simulation has run on the synthesized netlists only, and fails after the rail returns: the slices load
  two region registers that have no reset in every cycle. Flat timing across the levels has not been run, and
  `make signoff` has not been run end to end.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `rumur` (Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, mutant and coverage checks of both levels, the slice through detailed placement, early sign-off of both levels, the floorplan check, the reset check and the scan flush. CI runs it through `.ci/run`. |
| `make sim` | The testbench runs on the RTL through `signoff`. |
| `make bench` | The testbench runs built directly with Verilator, for quick iteration. `make bench-fails` builds the bench on a patched copy of the RTL that breaks the eviction eligibility rule, and requires the workload to fail. |
| `make check-model` | The testbench transcripts replayed through the Python reference model. |
| `make model` | The two Murphi models and their wrong-rule copies (outside CI). |
| `make slice-place`, `make top-place` | Synthesis through placement of each level; databases under `build/flow/`. |
| `make ir-floorplan` | The floorplan-stage IR run of both levels with the bumps as sources. |
| `make slice-views` | The slice's abstract LEF and a Liberty view per corner, for the top. |
| `make signoff` | Both levels to GDS from a clean checkout, `signoff run` on each, and the own checks on the final netlists (outside CI; not yet run end to end). |
| `make xcheck`, `make scan-flush` | The gate-level reset check of both levels and the scan flush of the placed slice, with their bad cases (`make xcheck-fails`, `make scan-flush-fails`). |
| `make clamp-sim` | The four-state simulation of the top with the region on, dropped after an isolation request and dropped without warning, about 9 minutes on three threads, with its bad case (`make clamp-sim-fails`). |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
