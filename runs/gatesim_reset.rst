==========================================
Gate-Level Simulation: Checks Before Reset
==========================================

1. Cause
========

The slice's gatesim check failed on all 22 items (eleven runs, on the
synthesized netlist of d10da0b and on the final netlist of the first pass,
025357e) from the all-ones start, and passed from the three random starts.
Every run stopped at the first rising edge of core_clk (0.588 ns, printed
as 1 ns)::

    INFO test workload seed 1 period 1.176 ns
    [1000] %Error: pbm_evt.sv:2141: Assertion failed in medora_pbm_tb.dut.u_evt.g_partition[0]:
        header entry read request of slice 0 out of step with its walk

The region's ``rst_n`` is ``evt_rst_n``, a register of ``pbm_pwr_ctrl``
that takes the core reset on a clock edge. From all ones it reads 1 until
that first edge, so the region's assertions sample its unreset state there
(``read_request`` all ones against a walk state of all ones). An RTL build
of the testbench with an all-ones start that does not stop at the first
error also shows lines 2143 and 2160 (the registered step and the W output
stage) failing at that edge, and no region assertion failing later. No
logic is at fault. Every register behind these assertions takes the
region's reset in the next cycle.

The slice's assertions and the egress stage's take ``core_rst_sync_n``
from ``reset_sync``, whose flops the falling reset pin clears. A simulation
that starts with the pin already low sees no edge, so the synchronizer
keeps its start value up to the first clock edge. A probe of
``reset_sync`` alone kept it released at that edge in 1 of 8 random
starts. The slices are netlists in their own gatesim, but the top's
gatesim will run their RTL. The same RTL runs also showed that the eviction
source's check on ``freed_count`` fails from 17 ns, the first cycle after
reset, in every start but zeros, because the count has no reset and is cleared only
when a tail drop begins.

2. Fix
======

Each assertion block of this kind now sits in an ``ifndef SYNTHESIS``
region with a ``reset_seen`` flag. The flag is set by the first edge that
samples the reset asserted, and the assertions check from the next edge.
The ``freed_count`` check also waits for ``freed_loaded``, which is set when
a tail drop first clears the count. The flow reads the RTL with
``SYNTHESIS`` defined, and the design check accepts such a region because
it holds assertions. The blocks are listed below.

========================  ==========================================  ============
Module                    Blocks                                      Changed
========================  ==========================================  ============
``pbm_evt``               restore partitions, region checks           yes
``pbm_egress_stage``      restore and slice beat on one egress        yes
``pbm_deq``, ``pbm_enq``  invariants                                  yes
``pbm_evict_src``         invariants, ``freed_count`` from its load   yes
``pbm_map``,              invariants                                  yes
``pbm_seg_free``
``pbm_qstate``            per-queue gate checks, invariants           no, see 5
``pbm_bank_sched``        invariants                                  no, see 5
========================  ==========================================  ============

3. Netlists
===========

The slice was synthesized by ``make slice-synth`` from d10da0b and from the
change, on one thread each. Both netlists have MD5 8e77745d, as does the
netlist of the layout run in progress, and the canonical RTLIL is the same
byte for byte.

The top's synthesized netlist (``make top-netlist``) is not identical.
Yosys-slang numbers internal cells in elaboration order, and an assertion
block takes numbers even though the flow ignores its assertions, so taking
a block out renames later cells and ABC maps them in another order. The two
canonical RTLIL files were proved equivalent with Yosys (flatten,
``memory_map``, ``async2sync``, ``equiv_make``, ``equiv_simple``,
``equiv_induct``), and all 10,493 equivalence points were proven. The
figures are listed below.

========================  ============  ============
Top netlist               d10da0b       a23e040
========================  ============  ============
Cells, slices excluded    36,290        36,321
Area (um2)                13,346.8      13,335.1
``pbm_evt`` area (um2)    11,826.4      11,817.5
========================  ============  ============

4. Results
==========

The gatesim runs were made with ``signoff run --only gatesim`` on three
cores, with a copy of ``signoff/pbm_slice.toml`` outside the repository
that names the synthesized netlist of d10da0b and the first pass's
``6_final.odb``. The RTL runs are a Verilator build of the testbench with
``--x-initial unique``, which does not fill the memories as gatesim does.

=======================================  ==============  ==============
Run                                      d10da0b         8a217bb
=======================================  ==============  ==============
gatesim, synthesized, from all ones      0 of 11         11 of 11
gatesim, final, from all ones            0 of 11         11 of 11
gatesim, both, three random starts       66 of 66        66 of 66
``make bench``                           11 of 11        11 of 11
RTL, from zeros                          11 of 11        11 of 11
RTL, from all ones                       0 of 11         11 of 11
RTL, random starts 1 to 3                0 of 33         33 of 33
RTL, random starts 4 to 15               not run         88 of 132
=======================================  ==============  ==============

The guards still catch a real fault after reset. Two one-line faults were
built into copies of the RTL and run from zeros, all ones and a random
start, and each stopped every run at the same point.

============================================  ===========  ====================================
Fault                                         Run          First failure
============================================  ===========  ====================================
walk request no longer dropped on its grant   workload     3,777 ns, ``pbm_evt.sv:2154``,
(``read_request_next``, ``pbm_evt``)                       read request out of step with walk
``freed_count`` cleared to 9                  tail_drop    4,001 ns, ``pbm_evict_src.sv:1018``,
(``pbm_evict_src``)                                        freed more than nine segments
============================================  ===========  ====================================

5. Open
=======

The blocks of ``pbm_qstate`` and ``pbm_bank_sched`` were guarded the same
way in a trial, and the slice's canonical RTLIL then changed, so they wait
for the slice's next synthesis. Until then, in the RTL runs, 4 of 15 random
starts (seeds 4, 5, 7 and 13) fail every run at 1 ns on
``pbm_qstate.sv:866`` (ring count above 16) and on the held-beat counts of
``pbm_bank_sched``, and all of them pass with the trial's guards. The top's
gatesim will see this. It has not been run because the top is not routed.
Coverage and mutants were not run after the change.
