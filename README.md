# medora-pbm

medora-pbm is the packet buffer manager of one ingress pipeline of a deep-buffer router, built in ASAP7 at 850 MHz
(core clock 1.176 ns). Four hardened slices (`pbm_slice`) each take one 256-bit beat per cycle on an enqueue port and
return one beat per cycle to an egress port against credited dequeue requests, for 24 queues each, storing 128-byte
cells in four SEC-DED protected banks. The top level (`medora_pbm`) holds the slices, the victim selector, the egress
stage, the AXI4-Lite configuration slave and an eviction engine (`u_evt`) on its own switchable rail, VDD_EVT, which
moves the segments of the fullest low-priority queues to external memory through a 256-bit AXI4 master and restores
them for dequeue. The design holds 97 SRAM macros: 22 in each slice and 9 in the region.

![Top level after placement on the reworked slice's views, region cells in red (runs/top_real_views.rst)](runs/top_placed.png)

The slice's placed picture is `runs/slice_placed.png`, and its first routed pass, with the router's markers, is
`runs/slice_routed.png`. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. The review table is `doc/design_review.rst`, the protocol models are described in
`doc/model_check.rst`, and the project's own checks (gate-level simulations, flat timing across the levels and the
level figures) in `doc/checks.rst`.

## Targets and results

The targets of the specification are listed below with the best figure measured so far. Bench, mutant and
coverage figures come from `signoff run --only lock,design,bench,mutants,coverage` at commit 26b1552 (workload seed
1, the run that sign-off reads). Flow figures come from the runs recorded in `runs/`, each with its commit; the
first full pass of the slice is the layout of 025357e, whose slice RTL is unchanged at 26b1552; the early clock-gate
enables merged after it change the slice RTL, so that layout is older than the present RTL. No level is signed
off: `signoff run` ran in full on the slice's first pass and failed, and the top has not been routed. SRAM timing
rests on typical-only views, so every slack is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Dequeue latency, on-chip head | at most 10 cycles | 9 cycles | bench `+test=latency` | met in RTL |
| Enqueue and dequeue rate per slice | 100% (one beat per cycle) | 31.0% on seed 1 | bench `+test=workload` | open |
| Eviction rate on AXI4 W | 100% (218 Gb/s) | 60.3% on seed 1 | bench `+test=workload` | open |
| Restore rate | one beat per cycle (plan) | 45.7% on seed 1 | bench `+test=workload` | open |
| Setup, SS 0.63 V 100 C with OCV, placed | WNS no worse than -0.059 ns at placement (5% of the period) | slice -0.169 ns (TNS -0.60 ns) at detailed placement of 025357e, led by the egress error flags (+0.004 ns on d45cfea); top -0.121 ns after placement repair of 26b1552 on the slice's tree views, before legalization | runs/slice_route.rst, runs/clock_tree.rst | open on both levels |
| Setup and hold, all modes, routed | slack at least 0 | slice, first pass of 025357e with the router stopped after two iterations: setup -0.592 ns at SS on 5,080 of 13,808 endpoints, hold -0.090 ns in func and -0.180 ns in shift, 21,182 router violations, 940 traced shorts (runs/slice_route.rst, section 4); top: not routed, its region did not legalize on the slice's tree views (runs/clock_tree.rst, section 9.3) | runs/slice_route.rst | open |
| SLVT share | at most 25% of cells | slice 14.1% placed and 13.9% in the final layout of the first pass (025357e); top 8.3% placed (on the views of the slice's placed database) and 7.6% after its clock tree on the slice's tree views | flow logs of those runs, `make levels-check` | met at placement, slice met in its final layout |
| Static IR drop at 1.25 x peak | 3% (0.4% slice, 2.0% top at peak) | slice at sign-off of the first pass (025357e): VDD 0.403%, VSS 0.411%; top at the floorplan stage at 25% activity (grids of 8bfee36 on earlier placed databases): VDD 17.5%, VDD_EVT 32.5%, VSS 25.3% | runs/slice_route.rst, runs/power_grid.rst | open |
| No control output unknown after reset (Icarus, four-state) | none | none on the synthesized netlists of both levels (CI dry run of 412da87) | `make xcheck`, CI | met on synthesized netlists |
| Four-state clamp simulation of the final netlist | no always-on flop captures X | synthesized netlists of 26b1552: none in the announced and unannounced drops or with the region on (at 025357e, 28 slice flops loaded the region's unreset done fields after the rail returned; doc/checks.rst, section 8); not yet run on the final netlist | `make clamp-sim` | open |
| Scan flush through every chain | every chain shifts | the slice's one chain of 11,920 flops passes (CI dry run of 0f97c92); the top's chains not yet flushed | `make scan-flush`, CI | open at the top |
| Slice size | 48,000 cells (planned 24,000); sign-off allows 1.5 times at synthesis | 63,397 at synthesis, 68,384 placed (025357e) | flow logs | within the size check at synthesis; over 48,000 placed |
| Top size | 32,000 cells (planned 16,000); sign-off allows 1.5 times at synthesis | 34,655 at synthesis (3ce4756) | runs/top_timing.rst | within the size check; over 32,000 |
| SRAM macros | 97 | 97 in the RTL (22 per slice, 9 in the region) | RTL | met |
| Coverage | 90% of lines and branches | passes on 26b1552 at both levels (top 97.6% of lines and 97.1% of branches on 8ff9f6a) | `signoff --only coverage`, CI | met |
| Testbench mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 in control (85%) on 26b1552, and the same with the early clock-gate enables merged | `signoff --only mutants`, CI | met |

## What is closed and what is open

Closed: the specification and interface documents, the review table with its fourteen findings and six later
cases, the Murphi models (`make model`), the full RTL of both levels with all 97 macros, the testbench (eleven runs,
all passing, workload seeds 1 to 70 passing) with its Python reference model, the mutant and coverage bars, the
constraints of every mode, the slice flow through placement with scan and setup repair, the clock-tree hooks of both
levels, the slice's views for the top (LEF and a Liberty view per corner, each written in a run of its own), the
top's L floorplan derived from the slice abstract with the fenced region, bumps and M8/M9 meshes, early sign-off of
the slice's placed database and the top's synthesized netlist, the gate-level reset check and scan flush, the
four-state clamp simulation on the synthesized netlists, and coverage in CI. The slice's global route converges
(runs/slice_route.rst, section 3).

Open; every item that a sign-off check judges also stands in `signoff/pending`:

- Throughput. A packet whose first segments stay on chip while a later segment lies in an external block waits at
  that boundary for the external read, and nearly every restore reads a new block header first. Prefetch ahead of
  the head is not built, so the workload's dequeue rate is about 31%. Eviction allows one segment in flight per
  slice, which keeps W busy about 60% of the time.
- Mutants that survive. A restore-state bit that only the count of restores reads, a start-bank compare bit seen
  only with 16 held beats, the corrected-error count beside an uncorrectable lane (the error-injection register
  cannot make such a beat, so no port-level test can see it) and map word bit 94, which only block numbers above
  1023 use; in control, an enqueue advance term, a tail end bit and the occupancy winner's reset term.
- Credit order of empty answers. The interface document says that the credit of a request answered with no beat is
  returned in request order; the slice returns it at once, ahead of older requests still being served. The
  testbench counts credits without tying them to requests, so nothing checks the order.
- Timing. In the first pass the worst endpoints after the slice's tree are the enables of the queue-state and
  holding-buffer clock gates, and at global route long nets of the eviction source add up to 377 ps
  (runs/slice_route.rst). The RTL now opens each gate on an early superset of its writes, merged after the first
  pass and not yet routed: after the tree the enables then meet, but the gated flops, clocked 110 to 140 ps ahead
  of the flops that launch their writes, carry twice the TNS (runs/clock_gate_enables.rst), which the tree must
  give back. No setup repair runs after the tree or at global route.
- Routing. The slice's first full pass reached GDS and a full sign-off run with the router stopped after two
  iterations (21,182 violations, 940 traced shorts, 2,318 pins over the slew limit); setup repair after the tree
  and all repair at global route are skipped, and the rtl check finds 490 registers and `enq_ready` differing
  from the RTL over random cycles while the synthesized and final netlists are equivalent; register names that
  synthesis flattens (unpacked arrays such as `held_per_bank`) are the likely cause, not yet confirmed. The top was not routed: on the views of the slice's tree its region did not
  legalize, because the eight staging SRAMs fill the height of the region's band and cut it into pockets
  (runs/clock_tree.rst, section 9.3).
- Gate-level simulation. The slice's synthesized and final netlists pass every run from all ones and from three
  random starts, now that the region's assertions wait for a first reset (runs/gatesim_reset.rst). The assertions
  of `pbm_qstate` and `pbm_bank_sched` can still check before reset until the slice is synthesized again, so the
  top's gate-level runs, not yet made, can fail from a random start.
- Clock trees. Shift-mode hold is left to sign-off's shift mode. The top's tree builder put 41 delay buffers ahead
  of the configuration clock's gate after placement repair had cloned it; the cloning is now skipped, and the tree
  has not been built again.
- Power grid. Floorplan-stage IR estimates are over both shares. At the top the region's packed logic and an M8/M9
  mesh about 1.5 times too thin keep every rail far over 2.0%.
- Flat timing across the levels, the clamp simulation and scan flush on the final netlists, and `make signoff` end
  to end have not been run. RTL freeze has not been declared.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `rumur` (Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, mutant and coverage checks of both levels, the slice through detailed placement, early sign-off of both levels, the floorplan check, the reset check and the scan flush. CI runs it through `.ci/run`. |
| `make sim` | The testbench runs on the RTL through `signoff`. |
| `make bench` | The testbench runs built directly with Verilator, for quick iteration. `make bench-fails` builds the bench on a patched copy of the RTL that breaks the eviction eligibility rule, and requires the workload to fail. `make bench-credit-fails` does the same with two copies that break the credit return, and requires the credit check to stop each. |
| `make check-model` | The testbench transcripts replayed through the Python reference model. |
| `make model` | The two Murphi models and their wrong-rule copies (outside CI). |
| `make slice-place`, `make top-place` | Synthesis through placement of each level; databases under `build/flow/`. |
| `make ir-floorplan` | The floorplan-stage IR run of both levels with the bumps as sources. |
| `make slice-views` | The slice's abstract LEF and a Liberty view per corner, for the top. |
| `make signoff` | Both levels to GDS from a clean checkout, `signoff run` on each, and the own checks on the final netlists (outside CI; not yet run end to end). |
| `make xcheck`, `make scan-flush` | The gate-level reset check of both levels and the scan flush of the placed slice, with their bad cases (`make xcheck-fails`, `make scan-flush-fails`). |
| `make clamp-sim` | The four-state simulation of the top with the region on, dropped after an isolation request and dropped without warning, about 9 minutes on three threads, with its bad case (`make clamp-sim-fails`). |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
