# medora-pbm

medora-pbm is the packet buffer manager of one ingress pipeline of a deep-buffer router, built in ASAP7 at 850 MHz
(core clock 1.176 ns). Four hardened slices (`pbm_slice`) each take one 256-bit beat per cycle on an enqueue port and
return one beat per cycle to an egress port against credited dequeue requests, for 24 queues each, storing 128-byte
cells in four SEC-DED protected banks. The top level (`medora_pbm`) holds the slices, the victim selector, the egress
stage, the AXI4-Lite configuration slave and an eviction engine (`u_evt`) on its own switchable rail, VDD_EVT, which
moves the segments of the fullest low-priority queues to external memory through a 256-bit AXI4 master and restores
them for dequeue. The design holds 97 SRAM macros: 22 in each slice and 9 in the region.

![Top level after placement, with stand-in slice views (runs/top_placement.rst)](runs/top_placed.png)

![Slice after detailed placement at 54% (runs/slice_placement.rst)](runs/slice_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. The review table is `doc/design_review.rst`, and the protocol models are described in
`doc/model_check.rst`.

## Targets and results

The targets of the specification are listed below with the best figure measured so far. Bench figures come from
the testbench's runs at commit 1ed6162 (CI run of that commit); flow figures come from the runs recorded in `runs/`.
No level is signed off: `signoff run` has not yet been run in full on either level, and neither level is routed.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Dequeue latency, on-chip head | at most 10 cycles | 8 cycles | bench `+test=latency` | met in RTL |
| Enqueue and dequeue rate per slice | 100% (one beat per cycle) | 45.2% (lowest of eight) | bench `+test=workload` | open |
| Eviction rate on AXI4 W | 100% (218 Gb/s) | 46.2% | bench `+test=workload` | open |
| Restore rate | one beat per cycle (plan) | 37.8% | bench `+test=workload` | open |
| Setup, SS 0.63 V 100 C with OCV, all modes | slack at least 0 | slice -1.025 ns at detailed placement at 54% (24 queues, commit 9f1cf70); top -0.168 ns at placement with stand-in slices | runs/slice_placement.rst, runs/top_placement.rst | open |
| Hold, SS and FF | slack at least 0 | top +0.4 ps with ideal clocks; slice not measured | runs/top_placement.rst | open |
| SLVT share | at most 25% of cells | slice 7.0% placed (24 queues, commit 9f1cf70); top not measured | runs/slice_placement.rst | met on the slice |
| Static IR drop at 1.25 x peak | 3% (0.4% slice, 2.0% top at peak) | slice 2.97% on VDD at the floorplan, stand-in logic; top: no figure | runs/top_placement.rst | open |
| Four-state clamp simulation of the final netlist | no always-on flop captures X | not run | | open |
| Slice size | 48,000 cells (planned 24,000) | 80,303 at synthesis, 24 queues | runs/trial_synthesis.rst | open |
| Top size | 32,000 cells (planned 16,000) | 31,156 at synthesis, slices as black boxes | CI `top_synth` | met |
| SRAM macros | 97 | 97 in the RTL (22 per slice, 9 in the region) | RTL | met |
| Testbench mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 75% (15 of 20) | CI run of 71dc4c2, runs/mutants_first.rst | met |

## What is closed and what is open

Closed: the specification and interface documents, the review table with its fourteen findings and six later
cases, the Murphi models (`make model`), the full RTL of both levels with all 97 macros, the testbench (eleven runs,
all passing) with its Python reference model, the constraints of every mode, the slice flow through placement with
scan and the CI checks, the top's L floorplan with the fenced region, bumps and M8/M9 meshes, and early sign-off of the
slice's placed database and the top's synthesized netlist, and the mutant bars (26 of 30 and 15 of 20 caught).

Open, each also listed in `signoff/pending`:

- Throughput. A packet whose first segments stay on chip while a later segment lies in an external block waits at
  that boundary for the external read, and each restored packet is followed by 4 idle cycles, so the workload's
  dequeue rate is 45.2%. Prefetch ahead of the head is not built. Eviction allows one segment in flight per slice, which
  keeps W busy only 46.2% of the time.
- Size and timing. The slice synthesizes to 80,303 cells, far over its ceiling, mostly flip-flops of the per-queue
  state, the holding buffer and the 256-bit pipelines. At detailed placement at 54% it misses setup by 1.025 ns, mostly on
  the dequeue issue to queue-state path (about 50 gate levels), and 21.8% of tiles overflow at global placement. The RTL needs
  pipelining and a smaller per-queue state before routing is worth starting.
- The top has been placed only with stand-in slice views, its IR run fails the solver's connectivity check on the
  region's rails, and the slice's drop (2.97%) is far over its 0.4% share on the stock M5/M6 grid.
- Nothing is routed, so no GDS, LEF, Liberty or SPEF exists yet, and the four-state clamp simulation, the scan flush
  and flat timing have not been run.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `rumur` (Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and testbench checks of both levels, the slice through global placement, early sign-off of both levels and the floorplan check. CI runs it through `.ci/run`. |
| `make sim` | The testbench runs on the RTL through `signoff`. |
| `make bench` | The testbench runs built directly with Verilator, for quick iteration. |
| `make check-model` | The testbench transcripts replayed through the Python reference model. |
| `make model` | The two Murphi models and their wrong-rule copies (outside CI). |
| `make slice-place`, `make top-place` | Synthesis through placement of each level; databases under `build/flow/`. |
| `make ir-floorplan` | The floorplan-stage IR run of both levels with the bumps as sources. |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
